B1 metal-only ECO
=================

B1 is B0's routed database with a hand-written patch made from spare cells.
A write to BAD_TAGS or RECORD_ERRORS clears that counter and answers OKAY,
and ID reads 0x5342_4402. ``make b1`` runs ``flow/eco/b1_eco.tcl`` on B0's
``6_final.odb``. The script finds the signals by query (the core reset
tree into each counter's next state and clock-gate enable, the write word
and pending registers, the response flop's D and the ID tie cells), maps
the rows of ``flow/eco/b1_patch.tcl`` onto the nearest free spares, and
routes only the nets whose pins changed. The router runs in a session of
its own on a DEF in which every other net is special wiring
(``flow/eco/b1_def.py``), so it cannot move them, and the new wiring is
copied back into the database. The stage fails on a redrawn clock net, on a
changed shape on a held layer, on any cell added, removed, moved or
resized, and on a setup, hold or slew miss at the patch's pins on its own
extraction.

The patch
---------

The core reset enters each counter at 33 pins (32 registers and the gate
enable). All of BAD_TAGS's are active low. RECORD_ERRORS has one active-high
pin, which takes an inverter of the new net. Each register output that the
patch reads feeds one spare, because the SDFHx1's QN is weak and the
nearest groups stand 8 to 18 um from the AXI write registers. The netlist
already inverts ``write_word[0]`` (``_24923_``), so that inverter is used
in place of a spare. The mapping is the same on A0 and on B0.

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

The core reset inputs take ``net23891``, and the AXI reset input takes
``net23962``. The ID re-tie moves ``_80154_/A`` from bit 0's TIEHI net to
its TIELO net and ``_80148_/B`` from bit 1's TIELO net to its TIEHI net.

The patch uses 19 of the 620 spares: NAND4xp75, NAND3x1, NAND2x1,
NOR4xp75, NOR2x1, AND2x2 and DFFHQNx1 one each, AO22x1, BUFx6f, HB1xp67 and
HB3xp67 two each, and INVx2 four. Left free are 31 of each gate type used
once, 30 of each used twice, 60 INVx2, 11 DFFHQNx1, and all 32 of AOI21x1,
OAI21x1, OR2x2, NOR3x1, XOR2x1 and BUFx4.

Layers
------

``make b1-plan`` (and ``make b1-trial-plan``) prints the layer plan before
the run. Every patch net is routed again in full, so the patch may use M1
up to the highest metal that a patch net's present wires reach, and at
least M3 (M4 for a net longer than 20 um). On A0 and B0 the patch nets
reach M5 (the longest, the AXI reset copy ``net23962``, spans 39.7 um), so
``B1_LAYERS`` is M1 to M5 with V1 to V4, and ``signoff/sbd_b1.toml`` holds
V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad.

Route
-----

With every other net held, the first route left five spacing violations
on M2 between the ID bit 1 TIEHI net and ``_43040_``, which the router
could not move. The stage then let that net go: it stays a routed net, and
the router redraws it only where it must. That round routed clean, but
B1's first sign-off failed routing on 13 corner-spacing misses on M2 and M3
between patch nets and held nets (``_06827_ and net26366 at 2.043 39.593
um`` and 12 more), and the deck's M3.S.6 at six of the same places. The
router does not check corner spacing against special wiring. The stage
now runs the router's own check (``drt::check_drc``) on the merged wiring,
every net regular, over the area of the patch nets and of the nets let go
with 2 um around it, and lets go every held net that shares a violation
with them. A second sign-off still failed on one miss just outside the
checked area (``_08799_ and net18191 at 34.866 46.809 um``), because the
area did not yet include the nets let go. With that, the round on B0
settled in four tries::

    B1: route 1: 5 violations at the patch, 1 held nets in them
    B1: route 2: 12 violations at the patch, 12 held nets in them
    B1: route 3: 3 violations at the patch, 3 held nets in them
    B1: route 4: 0 violations at the patch, 0 held nets in them
    B1: 3 nets outside the patch have new wires (0 routed again after a stop, 16 let go), 0 clock nets
    B1: changed nets' wire length 337.5 um before, 710.6 um after, 373.1 um added
    B1: route 855 s, stage 903 s so far

Of the 16 nets let go, three were redrawn (``_08679_``, ``net18191``,
``_43040_``) and 13 kept their wires. No clock net changed. Shapes changed
by layer (removed, added)::

    M1 189 206   V1 189 206   M2 932 1303   V2 368 609   M3 727 1378
    V3  68 241   M4 118  394  V4   7   14   M5  11   21

``make b1`` took 18.4 minutes on four threads, 15 of them in the stage
(14.3 in the four routes and their checks) and the rest in the report and
GDS.

Timing
------

On the stage's extraction the paths through the patch have +308.6 ps of
setup and +24.6 ps of hold, with no slew or load miss at its pins. The
clear's worst hold path between the clocks, from ``spare_g02_flop1``
through ``spare_g02_ao22``, the two delay cells and ``spare_g00_buf6`` to
``bad_tags[29]``, has +79.8 ps at FF with the 20 ps of uncertainty between
``axi_clk`` and ``clk``. The counters are clocked behind their gates about
36 ps after the clear register, and the two delay cells give about 46 ps.

In the first trial a spare inverter 17 um away read ``write_word[0]``'s
QN, and that net reached 100.6 to 100.8 ps of slew on the stage's
extraction. Reading bit 0 through the netlist's own inverter took the miss
away.

Sign-off
--------

``make signoff-b1`` (``-j 6``) on the final database, 18.6 minutes::

    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sbd_b1: run once with --record, and commit it
    SIGNOFF FAIL sbd_b1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

=========================== ===================== =====================
Figure                      B0                    B1
=========================== ===================== =====================
Setup at SS                 +63.8 ps              +64.0 ps
Hold at FF (10 ps, 20 ps    +5.0 ps               +5.0 ps
between the clocks)
Worst data slew at SS       99.7 ps               99.7 ps
Port skew at SS, ``clk``    42.8 ps               42.8 ps
Cells added, removed,       8, 0, 1, 0 (from A0)  0, 0, 0, 0 (from B0)
resized, moved
Nets rerouted               13                    47
Wire length                 428,605 um            428,978 um
Vias                        647,022               647,460
Power, workload             79.82 mW              79.82 mW
=========================== ===================== =====================

The B0 column is from B0's sign-off run of the same build. B1's worst
setup and hold paths are B0's (``u_pred_store.bank[5].addr[1]`` to
``scan_out[8]``, and ``u_sequencer.entry[15].geom[13]`` to
``entry[24].geom[8]``), and no worst path runs through the patch.

Trial on A0
-----------

``make b1-trial`` ran the patch on A0's ECO database of the same build
(4 threads), first on the database written at 15:05 and again on the one
written at 15:45, with the same mapping and figures: no clock net changed,
one held net let go (``_43040_``), paths through the patch at +308.5 ps of
setup and +24.6 ps of hold, and no slew miss at its pins. Sign-off's checks
on that database, with a copy of the configuration whose start was A0's
database, passed ``frozen`` (16 of 16, no cell changed) and ``slack``
(setup +64.6 ps, hold +4.5 ps at B0's figures). ``electrical`` failed on
five pins of A0's own (``place24407/A`` 113.7 ps), which B0's repairs
cover, and none of them is a patch pin. Those runs came before the
router's check, so their wiring had the corner-spacing misses described
above.

With the final script the trial settled in four tries (15 nets let go,
the same three redrawn, no clock net) in 16.5 minutes, and sign-off's
``frozen`` and ``routing`` passed on it. The spare plan carries the patch:
every row found a spare within 21 um, the 33-load nets are driven by
BUFx6f, and the delay spares meet hold between the clocks.

Checks seen to fail
-------------------

On a development copy of release 1.1's B0 with hand-placed stand-in spares
(not kept), the stage stopped on its own checks: with the allowed layers
ending at M4 while patch nets had M5 and M6 wires (``B1: shapes changed on
held layers V4 M5 V5 M6``), and with one clock leaf and one data net
redrawn on purpose after the splice (``B1: 1 clock nets have new wires``).
Sign-off's frozen check on that copy, holding V4 and above, failed on V4,
M5, V5 and M6.

What is open
------------

- The record check needs a ``--record`` run that writes B1's row into
  ``runs/signoff.csv``. That run was not made, so B1 has every check
  passed but is not yet SIGNOFF PASS.
- ``slack`` and ``electrical`` were not run again on the final trial
  database.
