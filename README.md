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

The picture is A0's signed-off database from the release run, with the
filler cells left out, drawn by `make picture`: the eight prediction banks
in facing pairs along the middle, the fragment queue east of them, and the
two record macros upright side by side at the east edge. The yellow bars on
the north and south edges are the pin groups, each over the registers that
drive or take it.

## Release 1.0

Release 1.0 is commit 163e4cb, tagged `1.0`. **A0 and B0 are both signed
off (SIGNOFF PASS).** The release run was one uninterrupted
`make signoff FLOW_THREADS=12 SIGNOFF_THREADS=8` in a fresh clone with an
empty build folder, at commit 82b9926, whose RTL, flow, constraints and
sign-off configurations equal 1.0's (run record *Release 1.0*). It ended
with exit status 0 in 173 minutes:

- A0 was built from the RTL to GDS, through the ECO stage, and its
  sign-off ended **SIGNOFF PASS sbd** with 29 groups passed, the lock and
  record checks included: setup +12.6 ps, hold +5.7 ps, port skew 48.2 ps
  against 50;
- the B0 ECO added 112 hold buffers (0.19% of A0's cells) and routed with
  0 violations, and B0's sign-off ended **SIGNOFF PASS sbd_b0** with 30
  groups passed;
- the own checks passed.

Every database of the run equals byte for byte the one of the first release
run on eight threads (the GDS files differ only in time stamps), so the
flow repeats exactly. Sign-off with `--release`, which requires that
nothing is open, passed for both revisions on the same databases. The
pending list is empty.

| Target | Specification | A0 | B0 |
|---|---|---|---|
| Unit rate, all-inter workload | at most 768 cycles a unit | 768.0 (bench run `test=workload`) | same RTL |
| Unit rate, all-4x4 inter stream | at most 768 cycles a unit | 768.0 (bench run `test=review`) | same RTL |
| Record to first request | within 8 cycles | held by an assertion in every bench run | same RTL |
| Bench, RTL and gate level | every run passes | 11 of 11 on the RTL; 22 of 22 gate-level runs (synthesis and final netlists), and again with the AXI reset cases added after the release (run record *AXI reset during a transfer*) | 22 of 22 gate-level runs (synthesis and B0's final netlist), and again with the AXI reset cases |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20 (survivors listed in `tb/README.rst`) | same RTL |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | same RTL |
| Cell count | about 50,000 as placed | 50,373 at synthesis; 59,406 placed, 19% over, since the trees, repairs and hold buffers add 9,033 | 59,518 placed (A0's and 112 hold buffers) |
| Core clock at SS with OCV | 1.0 GHz, 30 ps setup uncertainty | met in both modes, +12.6 ps worst | met, +11.4 ps worst |
| Hold | 5 ps (A0), 10 ps (B0) uncertainty, at FF | met, +5.7 ps worst | met, +5.0 ps worst |
| Data slew | 150 ps (A0), 100 ps (B0) | met, 99.9 ps worst at SS | met, 99.9 ps worst at SS |
| Clock-pin slew | 100 ps; sign-off holds 60 ps at TT | 53.2 ps at TT | 53.2 ps at TT |
| Port skew | sign-off's 50 ps at each corner | 48.2 ps at SS, 41.1 at TT, 36.8 at FF; `axi_clk` 4.3 ps | 48.2 ps at SS |
| B0 changes | at most 3% of A0's instances | n/a | 112 added, 0 resized (0.19%) |
| Frozen in B0 | clock tree, macros, pins, order, outline, logic | n/a | sign-off's frozen check passes (5 of 5) |
| Static IR drop | 3% per rail | 1.37% (8.6 mV), fed at 132 points of each rail | 1.37% |
| Power | from the workload | 79.6 mW at SS (macros 67.4 mW from their views) | 79.6 mW |
| SLVT share | at most 28% of cells | 3.23% (1,921 of 59,406) | A0's, unchanged |
| Hold buffers | under 8% of cell area | 2.39% (2,784 buffers) | 2.39% and 112 more |
| Outline | 4:1 strip, 52% start, die at most 32,400 um2 | 359.3 x 89.9 um (32,306 um2), 51.95% at the floorplan | same outline |
| Routing | M1 to M7, no violation | 0 router violations; routing, DRC (on sign-off's 65 of 324 windows) and LVS pass | 0 router violations; DRC and LVS pass |
| Scan | 12 chains, within 10% | 12 chains of 839 and 840, each shifted through in simulation | same chains |
| Control outputs after reset | never unknown | known from the fourth core edge of reset (four-state simulation) | same RTL |
| Pass to GDS | fits well inside a session | A0 to its routed database in 84 minutes, ECO stage 40.5 minutes, on twelve threads; the whole release run 173 minutes | B0 ECO 17 minutes |

All figures are from the release run (run record *Release 1.0*), read from
the sign-off reports of each revision and from `make own-checks`. Figures
that rest on the SRAM macros carry a 10% derate on a typical-only view, so
they are estimates. Flat timing across a hierarchy does not apply: the
block is one flat level, and sign-off times it whole.

## What main's head builds

Release 1.0 stays the released design. Main's head keeps 1.0's RTL, pins,
pin orders, outline and macro places and changes the clock tree and the
ECO stage:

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
  and B0's frozen check keeps placement as well.

A release run of commit 53e1e88, which also had the output FIFOs' gates
drive their leaf buffers directly, built both revisions from a clean
checkout (run record *Release run at 53e1e88*):

- A0 passed every check but the record check, whose 1.0 figure its setup
  had left behind, and then passed sign-off with `--record`: setup
  +49.9 ps at SS (1.0: +12.6), hold +8.6 ps at FF (1.0: +5.7), port skew
  36.6, 30.2 and 25.8 ps at SS, TT and FF (1.0: 48.2, 41.1, 36.8), the two
  clock means within 9 ps at every corner (1.0: 81 ps apart at SS), and
  frozen passed.
- B0 added 2 hold buffers and resized nothing, and its frozen check with
  placement passed, but B0 failed on data slew: the nets from the packer's
  clock gates to their leaf buffers reached 112.7 ps at SS against B0's
  100 ps.

The direct-drive gates gave no setup, so main's head (a6175cf) takes them
out again. Its tree stage, run on the placed database of the run at 53e1e88, gave a
`4_cts.odb` byte-identical to that of 53e1e88's flow with the gate list
left empty: +53.7 ps of setup after repair, 128 hold buffers, and at global
route the worst port register at +48.0, 39.9 and 34.1 ps at SS, TT and FF,
as on tree D. It was routed in a work folder with 0 violations (the ECO
stage's own timing read +74.1 ps of setup before its repairs), but its ECO
stage then stopped in the detailed route with DRT-1231, a pin without an
access point (`u_drain.side_word[2].word[3]$_DFFE_PP_/D`), after adding
199 cells. So main's head has no signed-off A0 or B0 yet.

## What is open

- Release 1.1 is not made. Main's head has not been run from a clean
  checkout through both sign-offs, so B0's data slew on it is a
  prediction (the gates drive one buffer again, as in release 1.0, whose
  B0 passed at 99.9 ps).
- On main's head the ECO stage's detailed route stopped with DRT-1231 on
  a register's data pin that the repairs did not touch. The kit notes
  describe the same stop and its cure (destroy those nets' wires too and
  route again), which the ECO stage does not do yet.
- The worst setup paths run from `rc_mi_ready` and `rc_px_ready` (400 ps
  budgets) to the enables of the output FIFOs' clock gates, which are
  clocked 70 to 130 ps before the `clk` mean. The ECO stage's hold repair
  puts a 21 ps buffer on `rc_mi_ready` ahead of the branch to the gates. A
  registered ready in the packer and the drain would take these paths off
  the gates, but this work changes no RTL.
- The tree stage's hold repair stops at -39.8 ps on one scan input
  (RSZ-0064), which global route and the ECO stage then repair. The split
  leaves' copied drivers are the latest port registers (+36.6 ps at SS in
  the run at 53e1e88).
- Release 1.0's clock-tree cells and clock power were not recorded and its
  databases were not kept, so they cannot be compared.
- Sign-off's DRC deck runs on 65 of the die's 324 windows, and its 30,057
  markers in rules that stock blocks break too are not judged. The kit has
  no LVS deck, so LVS traces the GDS's metal to the cells' pins only.
- The SRAM macros have typical-only views: every timing path through them
  carries a 10% derate, and power and IR drop are estimates.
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
signed off on, into `build/handoff/a0` and `build/handoff/b0`, and reads
each back before it succeeds (none is committed):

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
| `make ci` | the test command of CI: `make function`, the retire-order check, `make fourstate`, then the flow through placement with its checks (`flow-ci`), then `make early` |
| `make function` | `signoff run signoff/sbd.toml --only lock,design,bench,mutants,coverage` |
| `make bench`, `make coverage` | the testbench's eleven runs, or their coverage, only |
| `make retire-check` | the bench runs with the bank writer's retire-order assertion bound in (Verilator) |
| `make model` | both Murphi models with rumur (outside CI, about two minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow by stage, in `build/flow` |
| `make eco` | A0's ECO stage on the routed database (data slew, hold, and setup to 25 ps, with every clock cell and net frozen), into the flow variant `eco`, which A0's sign-off reads; `ECO_NULL=1` makes the null round |
| `make b0` | the B0 ECO on A0's signed-off database and A0's sign-off parasitics, into the flow variant `b0` |
| `make signoff` | A0's flow and ECO to GDS, `signoff run` on A0, the B0 ECO, `signoff run` on B0 and the own checks (173 minutes with `FLOW_THREADS=12` and `SIGNOFF_THREADS=8` in the release run) |
| `make own-checks` | scan shift through every chain, SLVT share, hold-buffer area, starting utilization and the four-state simulation, with their misses merged into `signoff/pending` |
| `make handoff` | the hand-off views of both revisions (above) |
| `make pin-order` | the neighbours' pin orders in `doc/` from A0's database, and B0's compared with them |
| `make clock-report` | the clock report (both clocks' mean insertion delay, register spread, port registers by branch, clock gates, SRAM table) of a routed database on extracted parasitics at SS, TT and FF, by default A0's signed-off one |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF in `func`, with their launch and capture clock arrivals, re-timed from the inputs of a sign-off run (`WORST_PATHS_RUN`, by default A0's) |
| `make power-sources` | sign-off's supply feed points, from the layout |
| `make trial-route` | the trial global and detailed route of the placed design, for macro pin access |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | `doc/layout.png` from A0's final database |
| `make fourstate` | the four-state simulation of reset in Icarus |

`build/` holds every result and is not committed. `.ci/run` installs what it
uses and runs `make ci`, which took 16 minutes in a clean clone of 7cb3f08
(run record *CI in a clean clone*).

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
