# kemnay-sbd

kemnay-sbd is the superblock decomposer of an 8K AV1 decoder core. It sits
between the entropy decoder and the 64x64 reconstruction pipeline, takes one
128-bit mode-info record per coded block, places each block in its 64x64 and
128x128 superblock through all ten partition types, cuts every inter block
into one fragment per 64x64 unit, asks motion-compensation fetch for each
fragment, collects the predicted samples in an eight-bank store and sends
each finished unit to reconstruction in Z order. It is one flat block with
eleven SRAM macros in a 4:1 strip, built for ASAP7 at 1.0 GHz.

![Routed design, west (AXI, clocks, scan) on the left](doc/layout.png)

The picture is A0's database signed off in the work folder at commit
7221e25 (below), with the filler cells left out, drawn by `make picture`:
the eight prediction banks in facing pairs along the middle, the fragment
queue east of them, and the two record macros upright side by side at the
east edge. The yellow bars on the north and south edges are the pin groups,
each over the registers that drive or take it.

## Release 1.1

Release 1.1 is tagged `1.1`. **A0 and B0 are both signed off (SIGNOFF
PASS), from a clean checkout.** It keeps release 1.0's RTL, pins, pin
orders, outline and macro places, and changes the clock tree and the ECO
stages:

- the tree is balanced in delay at the tree stage, and the tree stage and
  global route write a clock report at SS, TT and FF (run records *Clock
  tree of release 1.0, step by step* and *Clock tree balanced at the tree
  stage*);
- the tree stage and global route repair setup to 50 ps instead of 10, and
  A0's ECO stage repairs to 25 ps (run record *Setup margin at the output
  FIFOs' clock gates*);
- A0's ECO stage no longer edits the clock: it repairs data slew, hold and
  setup in one detailed route, and sign-off's frozen check holds the clock
  tree, logic, pins, their order and the outline to the base flow's routed
  database;
- B0's ECO stage leaves the clock gates free of dont_touch, as A0's does,
  and B0's frozen check keeps placement as well;
- both ECO stages run their round again in a new session when the detailed
  router stops on a pin without access (DRT-1231), with that pin's net
  routed again too (run record *Release 1.1*).

The release run was one uninterrupted
`make signoff FLOW_THREADS=12 SIGNOFF_THREADS=8` in a fresh clone with an
empty build folder and the locked limits beside it, at commit 9224fcb,
whose flow, constraints and sign-off configurations equal 1.1's (run
record *Release 1.1*). It ended with exit status 0 in 121 minutes:

- A0 was built from the RTL to GDS, through the ECO stage, and its
  sign-off ended **SIGNOFF PASS sbd** with 30 groups passed, the lock,
  frozen and record checks included: setup +44.3 ps, hold +9.2 ps, port
  skew 39.3 ps at SS against 50. The ECO stage's first round stopped on a
  pin without access and its second round routed with 0 violations;
- the B0 ECO added 2 slew buffers and 1 hold buffer (0.0051% of A0's
  instances), resized and removed nothing and routed 5 nets again with 0
  violations, and B0's sign-off ended **SIGNOFF PASS sbd_b0** with 30
  groups passed, frozen 6 of 6 with placement;
- the own checks passed.

On the same databases, sign-off with `--release`, which requires that
nothing is open, passed for both revisions, and sign-off with `--record`
wrote `runs/signoff.csv` again with no change. The pending list is empty.
Every margin that the release aims at is met, and none is worse than
1.0's (below).

| Target | Specification | 1.1 A0 | 1.1 B0 | 1.0 A0 / B0 |
|---|---|---|---|---|
| Unit rate, all-inter workload | at most 768 cycles a unit | 768.0 (bench run `test=workload`) | same RTL | 768.0 / same RTL |
| Unit rate, all-4x4 inter stream | at most 768 cycles a unit | 768.0 (bench run `test=review`) | same RTL | 768.0 / same RTL |
| Record to first request | within 8 cycles | held by an assertion in every bench run | same RTL | the same |
| Bench, RTL and gate level | every run passes | 11 of 11 on the RTL; 22 of 22 gate-level runs (synthesis and final netlists), each from four starting states | 22 of 22 gate-level runs (synthesis and B0's final netlist) | the same |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20 (survivors listed in `tb/README.rst`) | same RTL | the same |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | same RTL | the same |
| Cell count | about 50,000 as placed | 50,373 at synthesis; 59,032 placed, 18% over, since the trees, repairs and hold buffers add 8,659 | 59,035 placed (A0's and 3 buffers) | 59,406 / 59,518 |
| Core clock at SS with OCV | 1.0 GHz, 30 ps setup uncertainty | met in both modes, +44.3 ps worst | met, +47.1 ps worst | +12.6 / +11.4 ps |
| Hold | 5 ps (A0), 10 ps (B0) uncertainty, at FF | met, +9.2 ps worst | met, +5.1 ps worst | +5.7 / +5.0 ps |
| Data slew | 150 ps (A0), 100 ps (B0) | met, 100.3 ps worst at SS | met, 99.97 ps worst at SS | 99.9 / 99.9 ps |
| Clock-pin slew | 100 ps; sign-off holds 60 ps at TT | 51.2 ps at TT | 51.2 ps at TT | 53.2 / 53.2 ps |
| Port skew | sign-off's 50 ps at each corner | 39.3, 32.4 and 27.7 ps at SS, TT and FF; `axi_clk` 2.9, 3.1 and 3.2 ps | A0's tree | 48.2, 41.1, 36.8 ps |
| B0 changes | at most 3% of A0's instances | n/a | 3 added (2 slew buffers, 1 hold buffer), 0 resized or removed (0.0051%) | n/a / 112 added (0.19%) |
| Frozen | B0: clock tree, macros, pins, order, outline, logic | clock tree, logic, pins, order, outline against the routed base: 5 of 5 | 6 of 6, placement included | n/a / 5 of 5 |
| Static IR drop | 3% per rail | 1.37% (8.6 mV), fed at 132 points of each rail | 1.37% | 1.37% / 1.37% |
| Power | from the workload | 79.6 mW at SS (macros 67.5 mW from their views) | 79.6 mW | 79.6 / 79.6 mW |
| SLVT share | at most 28% of cells | 3.29% (1,942 of 59,032) | A0's and 3 buffers | 3.23% / the same |
| Hold buffers | under 8% of cell area | 1.96% (2,270 buffers) | 1.96% and 1 more | 2.39% (2,784) / 112 more |
| Outline | 4:1 strip, 52% start, die at most 32,400 um2 | 359.3 x 89.9 um (32,306 um2), 51.95% at the floorplan | same outline | the same |
| Routing | M1 to M7, no violation | 0 router violations; routing, DRC (on sign-off's 65 of 324 windows) and LVS pass | 0 router violations; DRC and LVS pass | the same |
| Scan | 12 chains, within 10% | 12 chains of 839 and 840, each shifted through in simulation | same chains | 12 chains, shifted through |
| Control outputs after reset | never unknown | known from the fourth core edge of reset (four-state simulation) | same RTL | the same |
| Pass to GDS | fits well inside a session | A0 to its routed database in 67 minutes, ECO stage 16 minutes (two rounds), on twelve threads; the whole release run 121 minutes | B0 ECO 12 minutes | 84 + 40.5 min / 17 min; 173 min in all |

All figures are from the release run (run record *Release 1.1*), read from
the sign-off reports of each revision and from `make own-checks`. Figures
that rest on the SRAM macros carry a 10% derate on a typical-only view, so
they are estimates. Flat timing across a hierarchy does not apply: the
block is one flat level, and sign-off times it whole.

### Margins against release 1.0

These are the block's own margins, read from each revision's sign-off
report of the release run. They are not written into sign-off, whose
limits stay as locked.

| Margin | Aim | 1.1 | 1.0 |
|---|---|---|---|
| Port skew, SS / TT / FF | at most 40 ps | 39.3 / 32.4 / 27.7 ps | 48.2 / 41.1 / 36.8 ps |
| `axi_clk` mean less `clk` mean, SS / TT / FF | within 10 ps | -6.6 / -6.8 / -9.3 ps | +81 ps at SS |
| Setup at SS, A0 | at least +20 ps | +44.3 ps | +12.6 ps |
| Setup at SS, B0 | at least +15 ps | +47.1 ps | +11.4 ps |
| Hold at FF, A0 (5 ps uncertainty) | 0 or more | +9.2 ps | +5.7 ps |
| Hold at FF, B0 (10 ps uncertainty) | 0 or more | +5.1 ps | +5.0 ps |
| Hold buffers, A0 / added by B0 | reported | 2,270 / 1 | 2,784 / 112 |
| Clock-tree buffers and gates, A0 | reported | 1,605 buffers (354.7 um2) and 145 gates (38.1 um2) | not recorded |
| Clock power, A0, workload at SS | reported | 3.81 mW | not recorded |
| `clk` mean insertion delay, SS / TT / FF | reported | 432.0 / 320.8 / 257.7 ps | 444 / 329 / 264 ps |
| `axi_clk` mean insertion delay, SS / TT / FF | reported | 425.4 / 314.0 / 248.4 ps | 525 / 388 / 306 ps |
| ECO stage, A0, to GDS | reported | 16 min (two rounds) | 40.5 min |

B0's worst setup path is A0's (from `rc_mi_ready` to the enable of
`u_packer.u_output_fifo.entry[3].gate`). It reads 2.8 ps better in B0's
sign-off because that run took another register as the reference for the
input budgets (launch clock at 459.6 against 462.4 ps), so A0's
+44.3 ps is the margin that both revisions have; read back from the
hand-off views, whose constraints fix the reference register once for both
corners, the path has +44.0 ps in both. Port skew at SS meets its aim with
0.7 ps to spare.

## After release 1.1: mends, spares, revision ID and B1 (not released)

Release 1.1 is still the release, and it carries three RTL defects that
main's head mends: reference origins lose 8192 samples from x or y = 8192
on, STATUS.busy reads 0 while a unit is live (run record *Reference
origins, STATUS.busy and the SRAM check derate*), and a CTRL or FRAME_SIZE
write handshaken 3 cycles before a frame's first record, or an AXI reset
edge 1 cycle before it, walks the frame on two configurations (run record
*Configuration copies at the opening edge*). Main's head also adds the
provision for a late fix and a third revision. A0 and B0, laid out again
from the mended RTL, are signed off in a work folder. B1 is not made on
them, and release 1.2 waits for B1 and for its release run from a clean
checkout:

- The 4-sample block position keeps all 12 bits from the walker to the
  reference origin in x and in y, and STATUS.busy is high from a unit's
  first record until its last beat and its last record have been sent,
  or while the walker holds a record.
- The walker keeps the configuration copies that a frame's first record
  was opened on until the frame's end, so every frame takes one CTRL and
  FRAME_SIZE whole.
- The SRAM macros' own setup and hold checks carry the 10% derate of
  their typical-only view, as their arcs do, in both modes, so the 50 ps
  hold at their inputs is met as 55 ps.
- The scan shift, SLVT share and hold-buffer area are checked on the
  final database of each revision (`make own-checks`), each revision's
  misses under its own keys.
- A0's base layers carry 620 spare cells in 32 groups of one recipe
  (73.0 um2, 1.0% of the placed cells, 12 of them flops), placed fixed
  after global placement on a lattice that is denser at the control ends
  (specification, *Spare cells*). `make check-spares` compares every spare
  and ID tie cell with the placement stage after each stage.
- ID's revision byte comes from one tie cell a bit, with a tie cell of the
  other value beside each, so a revision can set its ID in metal. A0 and
  B0 read 0x5342_4401.
- B1 is a metal-only revision of B0 from spares alone: a write to
  BAD_TAGS or RECORD_ERRORS clears that counter and answers OKAY, and ID
  reads 0x5342_4402 (specification, *Registers* and *Revisions*). Its RTL
  and bench changes are patches in `eco/`, and `make b1` maps the patch by
  hand onto named spares and routes it with every other net held.
- The floorplan keeps the outline of the RTL freeze (core 356.616 by
  87.210 um), which the netlist fills to 52.0%, and the pin hook puts
  the north and south pins where the pin orders in `doc/` place them.

![A0 with its spare groups, west on the left](doc/spare_map.png)

The picture is an earlier work-folder A0 with the same spare plan, drawn
by `make spare-picture`: each red box is a spare group with its number,
and the lattice is denser at the two control ends than along the bank
row.

The work-folder build ran `make eco` with `FLOW_THREADS=14` at 7221e25,
from synthesis in an empty build folder, and `make b0` on it, each
followed by `signoff run --record` with 13 and 14 jobs, which wrote A0's
and B0's rows of `runs/signoff.csv`, and the own checks of both (run
record *Configuration copies at the opening edge*). Both revisions carry
the walker's mend and are signed off there:

| Figure | Aim | 1.1 A0 / B0 | A0 | B0 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS / PASS | PASS, 29 groups | PASS, 29 groups, frozen 6 of 6 with placement |
| Bench on the RTL | every run passes | 11 of 11 runs | sign-off's bench group 15 of 15 items, with the lock's checks of origins from 8192 samples, of STATUS.busy and of a CTRL write and an AXI reset swept across a frame's first record | same RTL |
| Setup at SS | +20 (A0), +15 ps (B0) | +44.3 / +47.1 | +48.0 | +48.0 |
| Hold at FF, SRAM checks derated | at least 0 | +9.2 / +5.1, checks not derated | +9.3 | +5.0 |
| Data slew at SS | 150 (A0), 100 ps (B0) | met | 99.8 ps worst | 99.8 ps worst |
| Clock-net slew at SS | 100 ps | met | 81.7 ps worst (`make clock-slew-a0`) | 81.7 ps worst (`make clock-slew-b0`) |
| Port skew SS / TT / FF | at most 40 ps | 39.3 / 32.4 / 27.7 | 29.9 / 21.9 / 17.7 | A0's tree |
| `axi_clk` port skew, SS | reported | 2.9 | 2.4 | A0's tree |
| Placed cells | reported | 59,032 / 59,035 | 59,901 (620 spares) | 59,907 (6 added, 0.010%) |
| Hold buffers | under 8% of cell area | 2,270 / +1 | 2,555 (2.18%) | 2,561 (2.19%) |
| SLVT share | at most 28% of cells | 3.29% | 3.13% | 3.13% |
| Power, workload at SS | reported | 79.6 mW | 79.5 mW | 79.5 mW |
| Static IR drop | 3% per rail | 1.37% | 1.37% | 1.37% |
| Scan | 12 chains within 10%, shifted through | 12 chains of 839 and 840 | 12 chains of 841 and 842, each shifted through in simulation | the same 12 chains, each shifted through in simulation on B0's database |
| Pins | 1.1's pin orders | handed over | equal on all edges | equal on all edges |

A0 meets 1.1's margin aims: port skew at SS is 10.1 ps under its aim,
and setup +48.0 ps. `make b0` on this A0 added 6 hold buffers, resized
and removed nothing, routed 13 nets again with no clock net among them,
and kept frozen 6 of 6 with placement.
B1's function passes its bench, mutants and coverage on the patched copy
of the mended RTL (`make b1-checks`), and CI runs them.

## Release 1.0

Release 1.0 is commit 163e4cb, tagged `1.0`; the tag is unchanged and
holds 1.0's own files. Its release run (`make signoff` in a fresh clone,
173 minutes) signed off both revisions: setup +12.6 ps and hold +5.7 ps in
A0, port skew 48.2 ps at SS against 50, and a B0 of 112 hold buffers (run
record *Release 1.0*). Its ECO stage edited the clock tree after routing
and routed the die three times. A release run of commit 53e1e88 between
the two releases signed off A0 but failed B0 on data slew (run record
*Release run at 53e1e88*).

## What is open

- Release 1.2 is not made. A0 and B0 with the mends pass sign-off in a
  work folder and `runs/signoff.csv` holds their figures, but B1 has no
  sign-off run and no row there. No `make signoff` has run from a clean
  checkout of main's head, no `--release` run has been made, and the tag
  `1.2` is not set. Until then release 1.1, with the three RTL defects
  that main's head mends, is the release.
- B1 has not been made on main's B0, and its stage's last run was on
  an earlier B0.
- `make b1` stops on B0 at its own slew check (run record *A0, B0 and B1
  with the pins put back*). With a buffer after the clear flop and each
  counter's reset pins split between two BUFx6f, the clear net and the
  reset pins are within 100 ps, but each delay cell now drives two
  buffers (up to 224.8 ps), bit 0 of the write word reads 104.2 ps and
  three nets that the route moved 103.5 ps. The next mapping buffers the
  delay cells' outputs and the word bit. Until then `make signoff` fails
  at `make b1`. The stage's list of pins through
  the patch also misses pins with bracketed names, so its patch-path
  slack leaves some moved nets out.
- B1's route may use M1 to M6 (`B1_LAYERS`), chosen on the previous B0,
  where a reset net that the patch takes over ran on M6. On this B0 the
  patch needs M1 to M4, and the route changed M5 and M6 on nets let go.
  The frozen table holds V6 and up.
- The trial ECO on A0 (`make b1-trial`) ran on the spare build's A0, not on
  the current one.
- B1's clear of a saturated counter is checked on the RTL only
  (`make b1-saturation`), since a counter cannot be brought to saturation
  from the ports in a bench run. B1's clear timing is specified and checked
  on an idle block only.
- The worst setup paths of A0 and B0 run from the bank writer's
  `beat_slot` register to the return FIFO's `head_shadow` registers
  (+48.0 to +52.1 ps), with 54.6 ps of clock skew against them (run
  record *Configuration copies at the opening edge*).
- A0's ECO stage redrew the wires of three clock nets beside new wires
  (`clknet_3_6_0_u_drain.u_output_fifo.entry[0].entry_clk`,
  `clknet_4_1__leaf_u_packer.u_output_fifo.entry[2].entry_clk` and
  `clknet_leaf_64_clk_regs`), and B0's none (run record *Configuration
  copies at the opening edge*). Their cells and sinks are unchanged,
  which is what sign-off's frozen check holds, and sign-off timed the
  redrawn nets.
- The placed cell count is 20% over the planned 50,000 (59,901 in A0 on
  main's head, 620 of them spares; 59,032 in 1.1). Synthesis gives 50,472
  cells with `SEQ_ENTRIES` at its default of 56 (the specification's
  section on the sequencer gives why 56 and not the plan's 64), and the
  trees, repairs, hold buffers and spares add 9,429.
- Release 1.0's clock-tree cells and clock power were not recorded and its
  databases were not kept, so they cannot be compared.
- Sign-off's DRC deck runs on 65 of the die's 324 windows, and its
  markers in rules that stock blocks break too (30,189 in A0 on main's
  head, 30,094 in 1.1) are not judged. The kit has
  no LVS deck, so LVS traces the GDS's metal to the cells' pins only.
- The SRAM macros have typical-only views: every timing path through them
  carries a 10% derate on the macros' arcs and on their own setup and hold
  checks, and power and IR drop are estimates.
- The four flops of the reset synchronisers that are set asynchronously
  are not scanned, because the kit has no scan flop with an asynchronous
  set.
- The bench's AXI reset cases compare the readies only while `axi_rst_n`
  is low. A ready that rose during the synchroniser's three release edges
  would show only through the first transfer after the reset, which would
  then get no response (run record *AXI reset during a transfer*).
- Survivors of the mutant runs (2 of 30 and 2 of 20) are listed with their
  reasons in `tb/README.rst`.

## Hand-off views

`make handoff` writes each revision's views from the database that it is
signed off on, into `build/handoff/a0`, `build/handoff/b0` and
`build/handoff/b1`, and reads each back before it succeeds (none is
committed). B1's views carry B0's figures:

| View | File | Made by |
|---|---|---|
| Layout | `sbd_top.gds` | the flow's final GDS, copied |
| Abstract | `sbd_top.lef` | `flow/handoff/abstract.tcl` (OpenROAD `write_abstract_lef`) |
| Netlist | `sbd_top.v` | the flow's final netlist, copied |
| Parasitics | `sbd_top_SS.spef`, `sbd_top_FF.spef` | `flow/handoff/extract.tcl`, extracted as sign-off extracts |
| Constraints | `sbd_top_func.sdc`, `sbd_top_shift.sdc` | `flow/handoff/sdc.tcl`, each mode with the revision's figures written in |
| Timing models | `sbd_top_SS.lib`, `sbd_top_FF.lib` | `flow/handoff/timing_model.tcl`, one session for each corner |

The readback compares the abstract and both models with the routed block,
times the netlist with its parasitics and each mode's SDC at SS and FF, reads
the GDS against the abstract, and checks that the FF model's clock-to-output
is well under the SS model's (a model written with both corners loaded gets
the slow delays). The integration notes say what the SoC must provide.

## Running it

The project needs the `signoff` command of the machine (its checks are the
project's sign-off), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and, for
the models only, rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: `make function`, the retire-order check, `make fourstate`, then the flow through placement with its checks (`flow-ci`) and `make early`, with B1's function checks (`b1-checks`) beside them (1,244 s in a clean clone of 80e2687 with HOME unset) |
| `make function` | `signoff run signoff/sbd.toml --only lock,design,bench,mutants,coverage` |
| `make bench`, `make coverage` | the testbench's eleven runs, or their coverage, only |
| `make retire-check` | the bench runs with the bank writer's retire-order assertion bound in (Verilator) |
| `make model` | both Murphi models with rumur (outside CI, about two minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow by stage, in `build/flow` |
| `make eco` | A0's ECO stage on the routed database (data slew, hold, and setup to 25 ps, with every clock cell and net frozen), into the flow variant `eco`, which A0's sign-off reads; the round runs again, at most four times, when the router stops on a pin without access; `ECO_NULL=1` makes the null round |
| `make b0` | the B0 ECO on A0's signed-off database and A0's sign-off parasitics, into the flow variant `b0` |
| `make b1-sources`, `make b1-function`, `make b1-saturation` | B1's patched copy of `rtl/` and `tb/` in `build/b1`, its bench, mutants and coverage, and the clear of a saturated counter on its RTL |
| `make b1-synth` | B1's synthesis, the reference for its equivalence check |
| `make b1`, `make signoff-b1` | the B1 metal-only ECO on B0's database into the flow variant `b1`, and its sign-off; `make b1-plan` prints the mapping and layer plan only, `make b1-trial` runs the patch on A0's database |
| `make check-spares`, `make spare-picture` | the spare and ID tie cells of every stage's database against the placement stage's; a layout picture with the groups marked |
| `make signoff` | A0's flow and ECO to GDS, `signoff run` on A0, the B0 ECO, `signoff run` on B0, B1's synthesis, the B1 ECO, `signoff run` on B1 and the own checks (release 1.1's A0 and B0 took 121 minutes with `FLOW_THREADS=12` and `SIGNOFF_THREADS=8`) |
| `make own-checks` | scan shift through every chain, SLVT share, hold-buffer area and clock-net slew (on the revision's sign-off parasitics) on each revision's final database (`OWN_REVISIONS`, by default `a0 b0 b1`; keys of B0 and B1 carry `b0_` and `b1_`), starting utilization, the spare check and the four-state simulation, with their misses merged into `signoff/pending`; `make scan-shift-a0`, `check-layout-b0` or `clock-slew-a0` runs one |
| `make handoff` | the hand-off views of A0, B0 and B1 (above) |
| `make pin-order` | the pin orders of A0, B0 and B1 written from their databases and compared with the ones in `doc/`, which went to the neighbours with release 1.0; `make pin-order-doc` writes `doc/` again from A0 |
| `make clock-report` | the clock report (both clocks' mean insertion delay, register spread, port registers by branch, clock gates, SRAM table) of a routed database on extracted parasitics at SS, TT and FF, by default A0's signed-off one |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF in `func`, with their launch and capture clock arrivals, re-timed from the inputs of a sign-off run (`WORST_PATHS_RUN`, by default A0's) |
| `make power-sources` | sign-off's supply feed points, from the layout |
| `make trial-route` | the trial global and detailed route of the placed design, for macro pin access |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | `doc/layout.png` from A0's final database |
| `make fourstate` | the four-state simulation of reset in Icarus |

`build/` holds every result and is not committed. `.ci/run` installs what it
uses and runs `make ci`, which took 12 minutes (718 s) in a clean clone
of 565838d with `HOME` unset (run record *Release 1.1*).

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the project's own models of the three macros in `rtl/macros/` |
| `tb/` | the reference model and the self-checking testbench (see `tb/README.rst`) |
| `models/` | the Murphi models of the unit protocol |
| `doc/` | the specification, ports and registers, integration notes, pin orders and review table |
| `flow/` | constraints by mode, the ORFS configuration and hooks, the ECO scripts and the hand-off scripts |
| `scripts/` | the project's own checks (flow, floorplan, layout targets, scan shift, four-state reset) and the pin-order and feed-point generators |
| `signoff/` | the sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
