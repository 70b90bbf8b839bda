Retire hold seen by an internal check
=====================================

The bank writer holds a fragment's retire until every write queued before
the fragment's last beat has left its column queue. The hold cannot be seen
at the ports, because a queued write of unit u waits only for reads of unit
u-2 in its slot, and those end at least 768 cycles before the drain reaches
unit u. To confirm this we deleted the hold in a copy of the RTL under the
build folder (never in ``rtl/``), with this one line in ``bank_writer``::

    -  assign retire_direct = beat_retire && retires == '0 && column_clear == 4'hf;
    +  assign retire_direct = beat_retire;

The bench of record passed on that copy exactly as on the frozen RTL
(``signoff run signoff/sbd.toml -j 2 --only design,bench``)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 61 s
    figures: bench_unit_cycles=768

We then wrote ``retire_order_check``, bound into every ``bank_writer``. It
counts the writes that enter and leave each column queue
(``column_push``, ``column_pop``). At the last beat of a tag (``beat_valid``
with ``beat_last``) it notes how many writes each column has taken so far,
and when that tag appears on ``ret_valid`` it fails if any column has written
fewer. Because ``ret_valid`` is registered, only writes that left up to the
cycle before it are counted. It also fails on a retire with no last beat.

The first attempt put the ``bind`` inside ``sbd_tb``. The bench passed, but
the design check refused it::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/sbd_tb.sv:118 bind bank_writer
    PASS  bench        15 of 15 items passed, 64 s

Sign-off's bench may not reach inside the design, because the same bench runs
on the netlists, which have no ``bank_writer``. The check therefore stands in
its own file, ``tb/retire_order_check.sv``, which is not among the bench files
of ``design.json``, and it is compiled with the bench by Verilator directly,
from the project root, with the RTL and bench files of ``design.json`` in
their order::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --Mdir BUILD/obj -o bench --top-module sbd_tb -Itb -Irtl -Irtl/macros \
      RTL_FILES tb/sbd_model.sv tb/sbd_tb.sv tb/retire_order_check.sv
    BUILD/obj/bench +test=NAME +period_ns=1

On the copy without the hold the check failed in ten of the eleven runs, for
example in ``review``::

    [6122000] %Error: retire_order_check.sv:42: Assertion failed in sbd_tb.dut.u_pred_write.writer.retire_order.unnamedblk3: bank_writer: tag 3 retired with 1 older writes still queued in column 0
    %Error: tb/retire_order_check.sv:42: Verilog $stop

On the frozen RTL all eleven runs end in ``BENCH PASS`` with the check in
place, and the check's last line gives how many retires it saw and how many
of them had to wait for queued writes.

=================== ========== ============= ==================================
Run                 Retires    Held behind   Copy without the hold, first
                    checked    queued writes failure
=================== ========== ============= ==================================
``workload``        199        1             14,019 ns, tag 48, column 1
``partitions``      188        66            3,226 ns, tag 1, column 1
``edges``           125        58            2,256 ns, tag 2, column 3
``subgroups``       567        111           1,670 ns, tag 53, column 1
``backpressure``    59         19            2,629 ns, tag 0, column 3
``badtags``         44         13            3,518 ns, tag 4, column 1
``core_reset``      66         11            1,643 ns, tag 4, column 3
``axi``             53         2             2,894 ns, tag 0, column 0
``review``          3,231      1,200         6,122 ns, tag 3, column 0
``intra``           39         17            2,063 ns, tag 7, column 1
``counterexamples`` 14         0             passes (no retire waits)
=================== ========== ============= ==================================

=================================== ====================== ===================
Configuration                       Frozen RTL             Copy without hold
=================================== ====================== ===================
Bench of record (sign-off)          15 of 15 items pass    15 of 15 items pass
Bench with ``retire_order_check``   11 of 11 runs pass     10 of 11 runs fail
=================================== ====================== ===================

All runs are on the working tree of commit cb22396 with the frozen RTL. The
sign-off bench of the final tree (``--only lock,design,bench``, with
``sbd_tb`` unchanged) passed lock, design and bench, 15 of 15 items, with
``bench_unit_cycles`` at 768.

Not checked: the check does not run inside sign-off's bench, its gate-level
runs or its mutant runs. The mutant runs simulate a flattened ``sbd_top``
written by Yosys, which instantiates no ``bank_writer``, so a mutant that
deletes the hold would still survive there. The current draw has no mutant in
the retire queue.
