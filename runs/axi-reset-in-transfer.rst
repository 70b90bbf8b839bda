AXI reset during a transfer
===========================

Review finding R8 is an AXI reset that clears the slave at the edge where the
registered ``awready`` completes a write handshake, so the master sees its
write taken and never gets a response. The registered ``arready`` has the
same hazard for a read. The fix gives both ready registers ``rst_ready``,
which is asserted one edge before ``rst``. Until now the ``axi`` run applied
its AXI reset only after a read had been taken, so neither side of the fix
was exercised.

*kemnay-sbd ports and registers* (Resets) now says for the AXI reset that the
readies are already low at the reset edge, so no request is taken at it, and
that ``bvalid`` and ``rvalid`` are low after the reset edge, while a response
presented before it can still be taken at that edge.

The cases
---------

The ``axi`` run first times a write and a read without reset (both are taken
at the second AXI edge after the offer) and then offers four writes and four
reads into an AXI reset, placed from those figures. In the first two of each
kind ``axi_rst_n`` falls with the offer or 0.2 ns before the ready would
rise, so the reset edge is the edge at which the transfer would be taken. In
the other two the transfer is taken one or two edges before the reset edge.
A transfer that is not taken stays offered through the reset, and ``bready``
and ``rready`` stay high. Every offered write and read goes to FRAME_SIZE,
which holds 0x0010_0020 beforehand.

At the ports the bench checks that the readies are low from the reset edge
on, that no transfer is taken inside the reset and that no B or R appears
after the reset edge. A response presented before the reset edge and taken at
it must be OKAY, and a read must return 0x0010_0020 there. FRAME_SIZE must
then hold its reset value. A write to CTRL offered in the first cycle after
the reset must be taken and answered OKAY, and a read of FRAME_SIZE offered
there must be taken and return 0x0087_00F0. Writes and reads go through the
same task in the bench.

Bad copies
----------

We copied ``rtl/`` outside the repository twice. In the first copy both AXI
ready registers in ``axi_regs`` take the logic reset, and in the second only
the read ready register does::

    -    if (axi_rst_ready) begin
    +    if (axi_rst) begin

The bench was built with the Verilator command of sign-off's bench, from the
project root, with the copy's RTL files in the order of ``design.json``::

    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --Mdir BUILD/obj --cc --main --exe --prefix Vbench --top-module sbd_tb -o bench \
      --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
      -Itb -ICOPY/rtl -ICOPY/rtl/macros COPY_RTL_FILES tb/sbd_model.sv tb/sbd_tb.sv
    make -s -C BUILD/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
    BUILD/obj/bench +verilator+seed+1 +test=axi +period_ns=1

The bench of commit 82b9926 passes on both copies, and the bench with the
write cases alone still passes on the read-ready copy. The new bench fails
on the read-ready copy in both read cases whose reset edge is the handshake
edge. The read is taken at the reset edge and no R follows::

    ERROR cycle 923: reset in read, reset edge at the handshake, reset with the offer: arready 1 at reset edge +0
    ERROR cycle 923: reset in read, reset edge at the handshake, reset with the offer: read taken at reset edge +0, inside the reset
    ERROR cycle 923: AXI reset: awready 0 wready 0 arready 1
    ERROR cycle 961: reset in read, reset edge at the handshake, reset before the ready: arready 1 at reset edge +0
    ERROR cycle 961: reset in read, reset edge at the handshake, reset before the ready: read taken at reset edge +0, inside the reset
    ERROR cycle 961: AXI reset: awready 0 wready 0 arready 1
    BENCH FAIL (6 errors)

The third line of each group comes from the bench's AXI reset monitor, which
had never seen a read offered at that edge. On the copy with both readies on
``axi_rst`` the new bench fails in the same two read cases and in the
matching two write cases (12 errors), for example::

    ERROR cycle 685: reset in write, reset edge at the handshake, reset with the offer: awready 1 wready 1 at reset edge +0
    ERROR cycle 685: reset in write, reset edge at the handshake, reset with the offer: write taken at reset edge +0, inside the reset
    ERROR cycle 685: AXI reset: awready 1 wready 1 arready 0

Passing run
-----------

On the RTL the same build passes, and every case prints where its edges fell::

    NOTE reset in write, reset edge at the handshake, reset with the offer: axi_rst_n low 0.2 ns after the offer edge, reset edge 2, write taken at none, B at none, next write taken 5 edges after the reset
    NOTE reset in write, reset edge at the handshake, reset before the ready: axi_rst_n low 1.8 ns after the offer edge, reset edge 2, write taken at none, B at none, next write taken 5 edges after the reset
    NOTE reset in write, handshake one edge before the reset edge: axi_rst_n low 3.0 ns after the offer edge, reset edge 3, write taken at 2, B at none, next write taken 5 edges after the reset
    NOTE reset in write, handshake two edges before the reset edge: axi_rst_n low 4.2 ns after the offer edge, reset edge 4, write taken at 2, B at 4, next write taken 5 edges after the reset
    NOTE reset in read, reset edge at the handshake, reset with the offer: axi_rst_n low 0.2 ns after the offer edge, reset edge 2, read taken at none, R at none, next read taken 5 edges after the reset
    NOTE reset in read, reset edge at the handshake, reset before the ready: axi_rst_n low 1.8 ns after the offer edge, reset edge 2, read taken at none, R at none, next read taken 5 edges after the reset
    NOTE reset in read, handshake one edge before the reset edge: axi_rst_n low 3.0 ns after the offer edge, reset edge 3, read taken at 2, R at none, next read taken 5 edges after the reset
    NOTE reset in read, handshake two edges before the reset edge: axi_rst_n low 4.2 ns after the offer edge, reset edge 4, read taken at 2, R at 4, next read taken 5 edges after the reset
    SUMMARY test axi seed 1: 10687 cycles, 10 units, 64 records, 53 descriptors, 6 bad beats, 7 record errors, 2 bound checks, 0 errors
    BENCH PASS

In the last case of each kind the response is presented before the reset
edge and taken at it, which the interface allows. The eight cases add 346
cycles to the run (10341 cycles at 82b9926). All eleven runs pass with the
new bench. Sign-off's bench group passed on the working tree
(``signoff run signoff/sbd.toml -j 2 --only lock,design,bench``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 68 s
    figures: bench_unit_cycles=768

Before the read cases were added, we also built the bench with the write
cases alone, with the same command, on the flattened final netlist of A0's
ECO database and its cell models, as written by the gate-level check of A0's
latest sign-off run, in place of the RTL. The ``axi`` run passed there with
two random initial states (``+verilator+rand+reset+2``, seeds 1 and 2) and
printed the four write NOTE lines above.

With the read cases, sign-off's gate-level check ran the bench of commit
7cb3f08 on the synthesis netlist and on each revision's final netlist from
the release run (run record *Release 1.0*), with
``signoff run signoff/sbd.toml -j 2 --only lock,design,bench,gatesim`` and
the same for ``signoff/sbd_b0.toml``::

    PASS  gatesim      22 of 22 items passed, 565 s      (A0)
    PASS  gatesim      22 of 22 items passed, 562 s      (B0)

Every gate-level ``axi`` run printed all eight NOTE lines.

=============================== ============= ================ ====================
Design                          Bench of      Bench, write     Bench, write and
                                82b9926       cases alone      read cases
=============================== ============= ================ ====================
RTL                             ``PASS``      ``PASS``         ``PASS``
Copy, both readies on axi_rst   ``PASS``      ``FAIL`` (6)     ``FAIL`` (12)
Copy, read ready on axi_rst     ``PASS``      ``PASS``         ``FAIL`` (6)
Final netlist, gate level       not run       ``PASS``         ``PASS``
=============================== ============= ================ ====================

Not checked
-----------

The readies are compared only while ``axi_rst_n`` is low. The synchroniser
holds the logic in reset for three more edges after it rises, which is not
seen at the ports, so a ready that rose early there is caught only through
the transfer after the reset, which would then get no response.
