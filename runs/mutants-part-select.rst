Mutant check: the netlist lost side lanes
=========================================

The first ``signoff run signoff/sbd.toml --only design,bench,mutants``
passed the bench on the RTL and then stopped before drawing any mutant::

    ERROR mutants  0 of 1 items passed, 157 s
      error run: with no mutant on, run test=workload of sbd_tb does not pass
      on the RTL as Yosys reads it: BENCH FAIL (13822 errors), after: ERROR
      cycle 930: rc_px unit 0 beat 4 (region 0, k 4): ... upper 8 bits of
      each sample match beat 4 of descriptor 0 (unit 0)

Beats 0 to 3 of every side word were right and the others wrong. We swapped
one module at a time for its Yosys version (the check's own passes, then
``write_verilog``) inside the RTL bench: ``pred_write`` failed, and within it
``side_buffer``. A random-stimulus comparison of that module alone showed
that the Yosys version wrote every lane to lane 0. The cause is the indexed
part-select ``lanes[16*pending_lane +: 16]``: after the check's ``wreduce``
the product ``16*pending_lane`` is kept too narrow, so its upper bits are
lost. Verilator reads the RTL correctly, so the RTL bench never saw it.

We rewrote the lane writes and reads in ``side_buffer`` and the one in
``drain`` as loops with constant bases. The same comparison then found no
difference in 30,000 random cycles, and the full check passed:

======== ======================== ===========================
Check    Before                   After (commit 91b9dcb)
======== ======================== ===========================
bench    15 of 15                 15 of 15
mutants  error, no mutant drawn   2 of 2, 5 survivors listed
======== ======================== ===========================

The survivors are listed in the testbench notes.
