Port skew
=========

Sign-off holds every port register within 50 ps of the mean clock arrival
of all registers on ``clk`` (5% of the period in this kit), at each corner.
A port register is one that a data or scan data port reaches or is reached
from. The closing run of A0 (commit ef71d85) missed it by 16.1 ps at SS on
10 of 1,871 port registers, and two attempts in the ECO stage had already
been made (run record *Closing run of A0*). This record gives the cause that
was left and the two attempts made since.

Cause
-----

We read the clock path of every port register more than 45 ps off the mean
on the closing database, with sign-off's parasitics. All of them hang on
split leaves: the tree hook cuts a leaf net wider than 45 um in two, each
half behind a new ``BUFx12`` below the old leaf driver, so those registers
get one stage more than their neighbours. Two such leaves were already late
because their drivers stood 31 to 46 um from their parent::

    u_drain.pop_delayed/CLK        510.7 ps   <- sbd_leaf_split_12_0 510.2
                                              <- clkbuf_leaf_142_clk_regs 480.4
                                              <- clkbuf_4_2__f_clk_regs 432.7
    u_axi_regs.err_record_q/CLK    502.3 ps   <- sbd_leaf_split_19_0 501.4
                                              <- clkbuf_leaf_146_clk_regs 470.4
                                              <- clkbuf_4_3__f_clk_regs 431.8

The mean was 444.5 ps. The ECO stage did not see these registers for three
reasons. It took its mean over the port registers alone (454.3 ps on the
base database, against 450.8 over every register), it left out the scan
data ports, which sign-off counts (``err_record_q`` sits at one end of a
scan chain), and its
rule only moved branches below a chain of single-load buffers. The early
side was never the problem: the most negative port registers are the
``mi`` skid buffer's, 44.9 ps before the mean, behind their clock gate.

Third attempt: late leaves hung on other tree nets
--------------------------------------------------

The ECO stage was changed to take the mean and the port registers as
sign-off does, and to hang any late tree buffer, like the chain roots, on
the tree net that brings it to 20 ps after the mean. On the closing base
database it moved three split buffers, by 64 to 78 um, onto
``clknet_4_3__leaf_clk_regs`` and ``clknet_leaf_11_clk``. Sign-off of the
result (``--only slack,clocks,electrical``, build folder only) read::

    fail port_skew/func/SS/clk: 0.077856 ns (at most 0.05), u_axi_regs.err_record_q$_SDFF_PP0_/CLK at 0.5217, mean 0.4439; 7 of 1871 port registers over
    fail hold/func/FF: -0.01486 ns (at least 0), u_drain.u_output_fifo.entry[4].data[29]$_DFFE_PP_/QN to u_drain.u_output_fifo.write_pointer[0]$_SDFFE_PP0P_/SI; 5 of 21235 endpoints miss

The two extra loads and 130 um of wire on ``clknet_4_3__leaf_clk_regs``
made its other leaves later (``err_record_q`` went from 502.3 to 521.7 ps),
and the moved split buffers gained only 10 ps of the 40 estimated. Hold
failed because the repairs ran on the first extraction, in which the moved
clock nets had no parasitics, so the registers below them looked earlier
than they were.

Fourth attempt: the extra stage taken out
-----------------------------------------

A tree buffer whose loads are all tree buffers, and whose port registers are
still more than 40 ps late, is now deleted and its loads go onto its input
net. For a split leaf this removes the stage that the split added, and no
other branch gets more than the one extra load that replaces the buffer.
Moved clock nets are routed alone first, the result is extracted again, and
only then do the repairs run. On the closing base database the stage
printed::

    ECO: 1871 port registers of 9967 registers on clk, mean arrival 450.8 ps at SS
    ECO: port registers below sbd_far_load_0 98.1 ps after the mean; delaybuf_21_clk moved to delaynet_17_clk (about 312.2 ps with the wire, target 316.2, 49.0 um away) and sbd_far_load_0 delaybuf_20_clk taken out
    ECO: port registers below clkbuf_leaf_146_clk_regs 47.0 ps after the mean; it is taken out and its loads go onto clknet_4_3__leaf_clk_regs (about 22.8, 34.8 ps earlier)
    ECO: port registers below clkbuf_leaf_142_clk_regs 55.7 ps after the mean; it is taken out and its loads go onto clknet_4_2__leaf_clk_regs (about 31.0, 45.1 ps earlier)
    ECO: port registers below clkbuf_leaf_143_clk_regs 49.4 ps after the mean; it is taken out and its loads go onto clknet_4_2__leaf_clk_regs (about 36.3, 41.4 ps earlier)

That run had the detailed route replaced by a stub, to try the two-step
mechanism while another run's router held the memory. The real round was
the ECO stage of the first ``make signoff`` run in a clean clone (run
record *Release 1.0*), at commit 8901f04. Its router left 0 violations and
sign-off of A0 passed every group but one::

    FAIL  clocks       15 of 16 items passed, 371 s
            fail port_skew/func/SS/clk: 0.060591 ns (at most 0.05), u_record_store.wdata[77]$_DFFE_PP_/CLK at 0.3829, mean 0.4435; 4 of 1871 port registers over

Port skew at TT now passed. Sign-off's own arrival table (``sta.tsv`` and
``audit.tsv`` of the run) shows what was left: one early register, the
record store's ``wdata[77]`` at -60.6 ps, behind the record store's clock
gate, and three drain registers at +51.8 to +53.1 ps below
``sbd_leaf_split_13_1``, whose stage had been taken out but gained less
than estimated. Every other port register was within 46.6 ps. The early
register had been 61.6 ps early on the closing run as well, hidden behind
the late ones, because the check reports only the worst.

Fifth attempt: single registers measured on the extracted clock
---------------------------------------------------------------

Both leftovers are single registers, and both can be seen only once the
moved clock nets are routed and extracted. The ECO stage (commit 333b8cc)
therefore measures again after the branch moves, on their extraction,
and then makes two small moves before routing and extracting once more:

* a port register more than 45 ps off the mean, on a leaf of the
  free-register tree, moves to the nearest such leaf within 25 um that
  brings it within 30 ps, estimated at that leaf's nearest register plus
  0.4 ps a um;
* a clock gate whose port registers average more than 40 ps early gets
  ``BUFx2`` buffers at its clock pin until they are within 30 ps, each
  timed without wire.

With the router stubbed on the closing base database, the second step
measured the record store's gate 55.4 ps early and put two buffers
(45.9 ps) in front of it.

The release run's third invocation ran this stage at commit 163e4cb, with
the single-register step relaxed to the leaf that brings a register at
least 5 ps closer and within 42 ps, because the free-register leaves around
the three late drain registers were all 40 to 47 ps late. The stage
printed::

    ECO: 1871 port registers of 9967 registers on clk, mean arrival 443.0 ps at SS, port registers -60.1 to 49.1 ps off it
    ECO: u_drain.u_output_fifo.stored\[3\]$_SDFFE_PP0P_/CLK is 49.1 ps off the mean; moved from sbd_leaf_split_13_1_out to sbd_leaf_split_13_0_out (about 40.1 ps off, 2.2 um away)
    ECO: u_drain.u_output_fifo.write_pointer\[1\]$_SDFFE_PP0P_/CLK is 49.0 ps off the mean; moved from sbd_leaf_split_13_1_out to sbd_leaf_split_13_0_out (about 39.8 ps off, 1.6 um away)
    ECO: u_drain.unit_done$_SDFF_PP0_/CLK is 47.8 ps off the mean, and no leaf within 25 um brings it within 42 ps
    ECO: port registers below u_mi_in.port_buffer.skid_data_gate.u_icg 41.5 ps before the mean; 1 buffers at its clock pin add 23.1 ps
    ECO: port registers below u_record_store.wdata_gate.u_icg 60.1 ps before the mean; 2 buffers at its clock pin add 45.9 ps
    ECO: 1871 port registers of 9967 registers on clk, mean arrival 443.8 ps at SS, port registers -39.4 to 44.1 ps off it

and A0's sign-off passed every group::

    PASS  clocks       16 of 16 items passed, 463 s
    SIGNOFF PASS sbd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

============================== ============ ============== ==============
Run                            Port skew SS Worst register Setup, hold
============================== ============ ============== ==============
Closing run (ef71d85)          66.1 ps      +66.1 drain    +23.0, +6.2
Third attempt (trial)          77.9 ps      +77.9 AXI      +13.9, -14.9
Fourth attempt (8901f04)       60.6 ps      -60.6 record   +6.4, +5.9
Fifth attempt (163e4cb)        48.2 ps      +48.2 drain    +12.6, +5.7
============================== ============ ============== ==============

Port registers now lie between -39.8 ps (the ``mi`` input buffer's output
registers) and +48.2 ps (``u_drain.unit_done``) of the mean at SS, in
sign-off's own table. The late side has 1.8 ps to spare. The stage's own
measure read 44.1 ps for the same register before the repairs, against
sign-off's 48.2 ps after them, and that difference was not traced. The
margin rests on the
free-register leaves around the drain's output FIFO, which the tree builder
and the wide-leaf split leave 40 to 47 ps late, and a tree that balanced
those leaves would give it back. Setup came down from +23.0 to +12.6 ps,
because the drain's branch and its clock gates now arrive earlier.
