Clock trees of the first full pass
==================================

``make cts`` (eight threads, commit e99c4a5, 12 minutes) builds the trees on
the placed database of commit dea1331's tree, then runs the flow's own hook
before any timing repair. The stock step of the earlier session, which
repaired timing without reading the constraints again, stopped at -214 ps on
``pred_ready``: the port budgets still counted from an ideal clock at 0 ps
while the registers were clocked about 430 ps later.

The hook prints::

    axi_clk root: 1 stages, clk arrives 279.8 ps after axi_clk (299.9 before)
    axi_clk root: 13 stages, clk arrives -10.3 ps after axi_clk (299.9 before)
    clk tree: 261 ungated buffered nets
    SRAM clock u_pred_store.bank\[0\].u_sram.u_macro  target 403.9 ps reached 406.7 ps
    SRAM clock u_pred_store.bank\[7\].u_sram.u_macro  target 439.7 ps reached 455.7 ps
    worst slack max -87.55      (constraints read again, before repair)
    worst slack min -72.52
    [INFO RSZ-0046] Found 4570 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7092 hold buffers.
    worst slack max 6.64        (after repair and legalisation)
    worst slack min 3.07

The SRAM targets are the mean clock arrival of the registers in each macro's
input cone less 25 ps. Nine macros land within 9 ps of it, and banks 5 to 7
within 16 to 24 ps, because the nearest tree net one buffer earlier is that
much off. The setup misses before repair are on clock-gate enables
(``u_packer.u_output_fifo.entry[2].gate.u_icg/ENA``), which 18 resizes and
four buffer removals fixed.

Hold buffers
------------

Of the 7,326 hold buffers on the database after the tree, 5,346 end at a scan
input (SI), 1,352 and 254 at A and B inputs of logic, 145 at SRAM inputs and
111 at flop D pins. They take 6.07% of the cell area against the
specification's 8% (``scripts/check_layout.tcl`` on ``4_cts.odb``). The shift
paths need them because the chains are stitched before the tree exists, so
consecutive flops hang on different branches. At the fast corner a gated
branch can be clocked 80 ps before a free register::

    u_pred_write.writer.beat_main_word[56]  clock at 211.7 ps (behind beat_gate)
    u_drain.request_main_select[2]          clock at 294.5 ps (free register)
    slack -45.8 ps on SI, before repair

Three other trees were tried on the same placed database, each timed with
the functional constraints read after the tree (hold uncertainty 10 ps,
``scan_en`` free, placement parasitics, no ``axi_clk`` or SRAM step):

========================================== =============== ==============
Tree                                       Hold violators  Hold TNS (ns)
========================================== =============== ==============
stock options (kept)                       2,596           -31.9
``-balance_levels``                        2,707           -32.3
``-no_insertion_delay``                    3,736           -90.1
stock, with buffers ahead of early gates   3,059           -33.4
to bring each gate's registers to the
mean of the free registers
========================================== =============== ==============

Lifting the early gated branches (174 buffers, gate means from 371 to 470 ps
brought to 443 to 476 ps at the slow corner) made more paths fail in the
other direction, so it was dropped. Restitching each chain by clock branch
after the tree is the next step.
