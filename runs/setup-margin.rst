Setup margin at the output FIFOs' clock gates
=============================================

With tree D (run record *Clock tree balanced at the tree stage*) A0 passed
sign-off at only +5.4 ps of setup at SS, against the +20 ps that the block
keeps and 1.0's +12.6. All the worst paths end at the enable of an output
FIFO's clock gate and start at a ready input with a 400 ps budget
(``rc_px_ready``, ``rc_mi_ready``) or at ``frag_ready``. We rebuilt tree D
from main's head (commit baada69, ``make route`` on twelve threads), read
the paths on its global-route database and tried four changes, each at the
tree stage and global route in a work folder of its own on four threads,
from working copies of the flow between baada69 and 53e1e88 that differ
from 53e1e88 as each attempt says, and one in the ECO stage on D's routed
database.

Cause
-----

A gate takes its enable at its own clock pin, which leads its registers by
the whole gated subtree. The builder gave each of the packer's gates
(129 registers) an ``ICGx1`` driving one ``BUFx12``, then 8 more, then 16
leaf buffers, and each of the drain's gates (81 registers) an ``ICGx1``,
one ``BUFx12`` and 8 leaf buffers. So at global route the packer's gates
sat 128 to 132 ps before the ``clk`` mean at SS and the drain's 75 ps
before it. The worst path at global route on D, on placement parasitics,
with the input budget counted from the mean (reference pin at 532.6 ps)::

    400.0  932.6 v input external delay
     32.1  966.8 v input246/Y (BUFx2_ASAP7_75t_L)            rc_mi_ready
    ...           v _66473_/Y (OR3x4_ASAP7_75t_L), place18931, place18929 (fanout 6, 8, 15)
     27.1 1244.5 ^ _88312_/Y (NAND2x2_ASAP7_75t_SL)
          1247.9 ^ u_packer.u_output_fifo.entry[1].gate.u_icg/ENA
          1356.6 ^ u_packer.u_output_fifo.entry[1].gate.u_icg/CLK  (clk edge at 1000)
    -30.0         clock uncertainty
    -48.6         library setup time
                  30.0 slack (MET)

The logic from the ready to the enable is the FIFO's pop, head-open and
store decisions, whose nets also select the 129-bit head register's input,
so their buffers carry 8 and 15 loads.

On D's routed database the ECO stage also lost setup there: its hold
repair put a ``BUFx2`` (``hold27868``, 21 ps at SS) on ``rc_mi_ready``
right behind the input buffer, ahead of the branch to the gates, because
the same input reaches port registers with a 0 ps hold budget.

Attempts
--------

U, useful skew at the gates: a gate whose enable read under 60 ps got
``BUFx2`` delay buffers at its clock pin, up to 60 ps, unless one of its
registers is on a port path, which would move port skew. Every gate that
mattered has such registers (the drain's entries 81 of 88, the packer's
129 of 133, the fragment queue's 64 of 70), because the FIFO entries take
their data straight from a port. Only three gates outside the FIFOs
qualified, none on a critical path, so U was dropped.

W, shallow gated trees: the buffers between each FIFO gate and its leaf
buffers are removed, the gate drives the leaf buffers itself, and the
balance step then puts delay back at the gate's clock pin to bring its
registers to the mean, which moves the gate later. W used ``ICGx8DC`` for
the drive. The packer's gates got four ``BUFx2`` each, but the ``DC``
gate's setup at the enable is 88.2 ps against 48.6 for ``ICGx1`` at SS,
so the packer's enables gained nothing. The leaf check stopped the tree
stage twice (FLW-0952) until leaf drivers made after the leaf step were
placed as well and measured from the nearest legal spot, since one
driver's sinks' centre lay on an SRAM.

V2, W with the tree stage and global route repairing setup to 50 ps
instead of 10: the repair cost 47 resized cells and 40 buffers at the tree
stage and 50 resized cells and 6 buffers at global route.

D with the ECO stage repairing setup to 25 ps instead of 10, on D's routed
database (``make eco`` of commit 53e1e88's ECO script, sign-off groups
slack and clocks): the stage's own timing read +38.7 ps before its
repairs and +18.3 ps after the slew and hold repairs, and two Vt swaps
took it to +25.5 ps. Sign-off read +11.9 ps.

============================== ========= ========= ========= ===============
Enable setup at SS, ps         D         W         V2        D, ECO to 25
============================== ========= ========= ========= ===============
Packer ``entry[3]``, GRT       +31.7     +22.1     +55.5     n/a
Packer ``entry[1]``, GRT       +30.0     +27.6     +65.7     n/a
Drain ``entry[3]``, GRT        +47.4     +61.4     over 80   n/a
Fragment queue, GRT            +45.5     +34.2     +76.3     n/a
Worst at sign-off              +5.4      n/a       n/a       +11.9
Port register, GRT, SS/TT/FF   48.0/39.9 29.3/26.3 29.3      n/a
                               /34.1     /23.2
Hold buffers, tree stage       128       417       417       n/a
============================== ========= ========= ========= ===============

The global-route figures are read on placement parasitics of the
global-route database, one openroad session, at SS.

Kept
----

Commit 53e1e88 kept V2 with ``ICGx5``, whose enable setup is that of
``ICGx1`` and whose drive is near that of the ``DC`` gates, the 50 ps
repair at the tree stage and global route, and the 25 ps repair in the
ECO stage. Its release run (run record *Release run at 53e1e88*) signed
A0 off at +49.9 ps of setup. The worst enable's gate clock pin stood at
289.0 ps at SS, where tree D had it (288.7 ps), so the shallow trees gave
nothing: an ``ICGx5`` that drives 16 leaf buffers across the FIFO entry is
about as slow as the stages that it replaced. The gain came from the 50 ps
repair, which took the logic from the ready to the enable from 330 to
292 ps (``OR3x4`` and the two fan-out buffers went to SLVT and larger
sizes). The shallow trees also failed B0: the nets from the packer's gates
to their leaf buffers reached 112.7 ps of slew at SS, which passes A0's
150 ps and misses B0's 100 ps. So main's head takes the shallow gated
trees out again and keeps the rest.

The leaf check with its new measure was run once on a bad input: a copy of
the tree hook, outside the repository, that moves one held leaf driver
30 um along the row just before the check, on the release run's placed
database. The stage stopped as it should::

    leaf drivers after repair: worst 30.3 um from its sinks' centre or the nearest legal spot (sbd_sram_clock_10)
    [ERROR FLW-0952] Leaf driver sbd_sram_clock_10 is 30.261 um from its sinks.

Not checked
-----------

W and V2 were not routed. The hold buffers at the tree stage rose from 128
to 417, and we did not trace which paths took them. A registered
``rc_px_ready`` and ``rc_mi_ready`` would take these paths off the gates'
enables, but this job changes no RTL.
