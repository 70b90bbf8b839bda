B1 metal-only ECO
=================

B1 is B0's routed database with a hand-written patch made from spare cells:
a write to BAD_TAGS or RECORD_ERRORS clears that counter and answers OKAY,
and ID reads 0x5342_4402. ``make b1`` runs ``flow/eco/b1_eco.tcl`` on B0's
``6_final.odb``. The script finds the signals by query (the core reset tree
into each counter's next state and clock-gate enable, the write word and
pending registers, the response flop's D, the ID tie cells), maps the rows
of ``flow/eco/b1_patch.tcl`` onto the nearest free spares, and routes only
the nets whose pins changed. The router runs in a session of its own on a
DEF in which every other net is special wiring (``flow/eco/b1_def.py``),
so it cannot move them, and the new wiring is copied back into the
database. The stage fails on a redrawn clock net, on a changed shape on a
held layer, on any cell added, removed, moved or resized, and on a setup,
hold or slew miss at the patch's pins on its own extraction.

The patch
---------

The core reset enters each counter at 33 pins (32 registers and the gate
enable). In this netlist all of BAD_TAGS's are active low, and RECORD_ERRORS
has one active-high pin, which takes an inverter of the new net. The
mapping below is from the trial on A0 and is the same on both A0 databases
of the day. Each register output that the patch reads feeds one spare,
because the SDFHx1's QN is weak and the nearest groups stand 8 to 18 um
from the AXI write registers. The netlist already inverts ``write_word[0]``
(``_24923_``), so that inverter is used in place of a spare.

========================= ===== ========= ============== ==============================================
Spare                     Group Type      Function       Nets (inputs, then output)
========================= ===== ========= ============== ==============================================
``spare_g00_nand4``       g00   NAND4xp75 word_high      word 9 to 6 QN; ``b1_word_high_n``
``spare_g00_nand3``       g00   NAND3x1   word_mid       word 5 to 3 QN; ``b1_word_mid_n``
``spare_g00_nand2``       g00   NAND2x1   word_low       word 1 QN, AXI reset (active low); ``b1_word_low_n``
``spare_g00_nor4``        g00   NOR4xp75  word_hit       the three above, word 2 QN; ``b1_word_hit``
``spare_g00_inv0``        g00   INVx2     word_miss      ``b1_word_hit``; ``b1_word_miss``
``spare_g02_nor2``        g02   NOR2x1    clear_decode   ``b1_word_miss``, write_pending QN; ``b1_counter_clear_d``
``spare_g02_inv1``        g02   INVx2     clear_invert   ``b1_counter_clear_d``; ``b1_counter_clear_d_n``
``spare_g02_flop1``       g02   DFFHQNx1  counter_clear  ``b1_counter_clear_d``; ``b1_counter_clear_n`` (axi_clk)
``spare_g02_and2``        g02   AND2x2    response       old response D, ``b1_counter_clear_d_n``; response flop D
``spare_g02_inv0``        g02   INVx2     word0_again    ``_24923_`` (word 0); ``b1_word0_n``
``spare_g02_ao22``        g02   AO22x1    bad_tags_or    core reset (active low), ``b1_counter_clear_n``, ``_24923_``
``spare_g00_delay1``      g00   HB1xp67   bad_tags_delay ``b1_bad_tags_keep``; ``b1_bad_tags_slow``
``spare_g00_delay3``      g00   HB3xp67   bad_tags_hold  ``b1_bad_tags_slow``; ``b1_bad_tags_late``
``spare_g00_buf6``        g00   BUFx6f    bad_tags_buf   ``b1_bad_tags_late``; ``b1_bad_tags_reset_n`` (33 loads)
``spare_g04_ao22``        g04   AO22x1    record_or      core reset (active low), ``b1_counter_clear_n``, ``b1_word0_n``
``spare_g02_delay1``      g02   HB1xp67   record_delay   ``b1_record_errors_keep``; ``b1_record_errors_slow``
``spare_g02_delay3``      g02   HB3xp67   record_hold    ``b1_record_errors_slow``; ``b1_record_errors_late``
``spare_g02_buf6``        g02   BUFx6f    record_buf     ``b1_record_errors_late``; ``b1_record_errors_reset_n`` (32 loads)
``spare_g00_inv1``        g00   INVx2     record_high    ``b1_record_errors_reset_n``; ``b1_record_errors_reset`` (1 load)
========================= ===== ========= ============== ==============================================

The ID re-tie moves ``_80154_/A`` from bit 0's TIEHI net to its TIELO net
and ``_80148_/B`` from bit 1's TIELO net to its TIEHI net.

The patch uses 19 of the 620 spares: NAND4xp75, NAND3x1, NAND2x1,
NOR4xp75, NOR2x1, AND2x2 and DFFHQNx1 one each, AO22x1, BUFx6f, HB1xp67 and
HB3xp67 two each, and INVx2 four. Left free are 31 of each gate type that
was used once, 30 of each used twice, 60 INVx2 and 11 DFFHQNx1, and all 32
of AOI21x1, OAI21x1, OR2x2, NOR3x1, XOR2x1 and BUFx4.

Layers
------

The layer plan is printed by ``make b1-plan`` (and ``make b1-trial-plan``)
before the run. Every patch net is routed again in full, so the patch may use
M1 up to the highest metal that a patch net's present wires reach, and at
least M3 (M4 for a net longer than 20 um). On A0 the patch nets reach M5
(the longest, the AXI reset copy ``net23962``, spans 39.7 um), so
``B1_LAYERS`` is M1 to M5 with V1 to V4, and ``signoff/sbd_b1.toml`` holds
V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad.

The first try of the route, with every other net held, left five spacing
violations on M2 between the ID bit 1 TIEHI net and ``_43040_``, which the
router could not move::

    B1: route 1 left 5 violations with 1 held nets: _43040_
    B1: 0 routing violations
    B1: 1 nets outside the patch have new wires (0 routed again after a stop, 1 let go), 0 clock nets

The stage now lets such a net go in the next try, as a routed net that the
router redraws only where it must, lists it with the nets outside the
patch, and stops if the net is a clock net.

Trial on A0
-----------

``make b1-trial`` ran the patch on A0's ECO database (4 threads), first on
the database written at 15:05 and again on the one written at 15:45, with
the same mapping and figures both times::

    B1: patch nets' wire length 300.6 um before, 670.3 um after, 369.7 um added
    B1: route 331 s, stage 376 s so far
    B1: 179839 cells, none added, removed, moved or resized
    B1 timing on this stage's extraction: setup +61.5 ps, hold +4.5 ps in the design
    B1 paths through the patch: setup +308.5 ps, hold +24.6 ps; 0 slew or load misses at its pins

The clear's worst hold path between the clocks, from ``spare_g02_flop1``
through ``spare_g02_ao22``, the two delay cells and ``spare_g00_buf6`` to
``bad_tags[29]``, has +77.6 ps at FF with the 20 ps of uncertainty between
``axi_clk`` and ``clk``. The two delay cells give about 46 ps of that. The
counters are clocked behind their gates 36 ps after the clear register.

In the first trial a spare inverter 17 um away read ``write_word[0]``'s
QN, and that net reached 100.6 to 100.8 ps of slew on the stage's
extraction. Reading bit 0 through the netlist's own inverter took the miss
away.

Sign-off's checks on the trial database, with a copy of
``signoff/sbd_b1.toml`` whose start was A0's database:

- ``--only frozen``: PASS, 16 of 16 (the six kept kinds and the ten held
  layers), ``nets_rerouted`` = 45, no cell added, removed, resized or moved.
- ``--only parasitics,slack,electrical``: setup +64.6 ps at SS and hold
  +4.5 ps at FF at B0's figures. Data slew failed on five pins of A0's own
  (``place24407/A`` 113.7 ps, ``place24164/A`` 106.1 ps), which B0's repairs
  cover. None is a patch pin.

Shapes changed by layer (removed, added), from the stage::

    M1 182 200   V1 182 200   M2 907 1285   V2 360 607   M3 713 1384
    V3  68 242   M4 115 398   V4   5   16   M5   8   24

The spare plan carries the patch: every row found a spare within 21 um,
the 33-load nets are driven by BUFx6f, and hold between the clocks is met
by the delay spares.

Checks seen to fail
-------------------

On a development copy of release 1.1's B0 with hand-placed stand-in spares
(not kept), the stage stopped on its own checks as intended: with the allowed
layers ending at M4 while patch nets had M5 and M6 wires
(``B1: shapes changed on held layers V4 M5 V5 M6``), and with one clock
leaf and one data net redrawn on purpose after the splice
(``B1: 1 clock nets have new wires``). Sign-off's frozen check on that copy,
holding V4 and above, failed on V4, M5, V5 and M6, which also showed that
it reads the layer names of the list.

B1 on B0
--------

``make b1`` ran on the work folder's B0 (the database that ``make b0``
wrote and the report and GDS steps finished by hand, run record *Spare
cells in A0*) with the same mapping as the trial. The stage ended after 7
minutes::

    B1: 179850 cells, none added, removed, moved or resized
    B1 timing on this stage's extraction: setup +61.5 ps, hold +4.7 ps in the design
    B1 paths through the patch: setup +308.6 ps, hold +24.6 ps; 0 slew or load misses at its pins

``make signoff-b1`` (6 threads) then ended with SIGNOFF FAIL sbd_b1: 27
checks passed, frozen (every kept kind and the held layers, 0 changes),
equiv and rtl (B1's synthesis and B1's RTL), goals (no cell added,
removed, resized or moved), bench and gate-level bench, slack and
electrical among them. Setup was +64.6 ps at SS and hold +5.0 ps at FF at
B0's figures. Three checks failed::

    routing  rules/Corner_Spacing/M2: 1, net18191 and spare_g04_low at 31.889 44.685 um
    routing  rules/Corner_Spacing/M3: 12, _06827_ and net26366 at 2.043 39.593 um,
             _07852_ and spare_g02_low at 10.287 44.580 um, _08000_ and b1_record_errors_reset_n ...
    drc      rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (28.00, 45.39) ...
    record   runs/signoff.csv has no row for sbd_b1

The router in the scratch session saw the held nets as special wiring,
and corner-to-corner spacing against special wiring is not checked the
way it is against routed wires, so the spliced patch wires sit 13 times
too close to neighbours, three of them the groups' own tie nets. The
stage's own checks do not run a DRC of the spliced result, so they passed.
A fix is either a second detailed route in the database with only the
patch nets and their offending neighbours free, or a spacing check of the
splice against every neighbour before it is accepted. Neither was made.
