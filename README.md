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

The picture is A0's routed database after its ECO stage, with the filler
cells left out, drawn by `make picture` at commit 9244033: the eight
prediction banks in facing pairs along the middle, the fragment queue east
of them, and the two record macros upright side by side at the east edge.
The yellow bars on the north and south edges are the pin groups, each over
the registers that drive or take it.

## Status

The RTL is frozen at commit a639193 (see the specification, section RTL
freeze). The closing pass took it from an empty build folder to GDS, ran
the ECO stage on the routed database and ran the full sign-off of A0 on the
result at commit ef71d85 (run record *Closing run of A0*). It ended
**SIGNOFF OPEN**: 27 groups pass, and port skew at SS and TT is open (66.1 ps
against 50 ps on 10 of 1,871 port registers). A0 is therefore not signed
off. Setup, hold, data slew and clock-pin slew, which failed on the third
pass, pass now. B0 is described below its targets.

| Target | Specification | A0, closing run (ef71d85) | Run |
|---|---|---|---|
| Unit rate, all-inter workload | at most 768 cycles a unit | 768.0 | bench run `test=workload` in the closing sign-off run |
| Unit rate, all-4x4 inter stream | at most 768 cycles a unit | 768.0 | bench run `test=review`, same run |
| Record to first request | within 8 cycles | held by an assertion (at most 8) in every run | every bench run, same run |
| Bench | every run passes | 11 of 11 | same run |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20 (survivors listed in `tb/README.rst`) | same run |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | same run |
| Cell count | about 50,000 | 50,373 at synthesis, 59,282 placed | same run |
| Core clock at SS with OCV | 1.0 GHz, 30 ps setup uncertainty | met in both modes, +23.0 ps worst | same run |
| Hold | 5 ps (A0), 10 ps (B0) uncertainty | A0 met, +6.2 ps worst (FF) | same run |
| Max transition | 100 ps clock (60 ps at TT in sign-off), 150 ps (A0) / 100 ps (B0) data | met; clock pins 53.3 ps at TT; every port group under 54 ps at SS in the flow's report | same run, and `5_1_slew.rpt` of `make grt` |
| Clock and port skew | sign-off's limits | register skew passes (135 ps); port skew 66.1 ps at SS against 50 on 10 registers (**open**) | same run |
| B0 changes | at most 3% of instances | see B0 below | `make b0` |
| Static IR drop | 3% per rail | 1.37% (8.6 mV), fed at the 132 M7 points of each rail (estimate: macro views are typical only) | same run |
| Power | from the workload | 79.6 mW | same run |
| SLVT share | at most 28% of cells | 3.24% (1,921 of 59,282) | `make own-checks` on the ECO database |
| Hold buffers | under 8% of cell area | 2.29% (2,660 buffers) | same |
| Outline | 4:1 strip, 52% start, die at most 32,400 um2 | 359.3 x 89.9 um (32,306 um2), 51.95% at the floorplan | same, and the closing sign-off run |
| Routing | M1 to M7, no violation | 0 router violations, 0 overflow; sign-off routing, DRC (65 of 324 windows) and LVS pass | `make route`, `make eco`, the closing sign-off run |
| Scan | 12 chains, within 10% | 12 chains of 839 and 840, each shifted through in simulation | `make own-checks` on the ECO database |
| Control outputs after reset | never unknown | known from the fourth core edge of reset | `make fourstate` (Icarus), same |
| Pass to GDS | fits well inside a session | 150 minutes to GDS, detailed route 93 minutes (200 on the third pass) | run record *Detailed routing time* |

Figures that rest on the SRAM macros carry a 10% derate on a typical-only
view, so they are estimates. Flat timing across a hierarchy does not
apply: the block is one flat level, and sign-off times it whole.

### B0

B0 is A0's ECO database with `make b0` run on it (run record *B0 ECO on
A0's routed database*): 56 hold buffers added, nothing resized or removed,
0.09% of A0's 59,282 cells against 3%, no data net needing a slew repair,
and 0 router violations with no clock net redrawn. Its sign-off run at
commit 9244033 passed setup at SS (+23.3 ps), hold at FF with 10 ps
(+4.3 ps), data slew at 100 ps, the frozen checks (logic, clock tree, pins,
pin order and outline as A0 left them), equivalence and the comparison with
the RTL, and the 3% goal (`b0_changed_pct` = 0.094). It failed only on the
two third-pass pending rows that nothing fails under any more (removed) and
on the missing B0 row of `runs/signoff.csv`. A second run with `--record`
at the same commit ended **SIGNOFF OPEN**: 28 groups pass, and A0's port
skew, on the same clock tree, is open. B0 is therefore not signed off
either.

| Target | B0 specification | B0 (9244033) |
|---|---|---|
| Hold | 10 ps uncertainty, FF | met, +4.3 ps |
| Setup | SS with OCV | met, +23.3 ps |
| Data slew | 100 ps | met |
| Changes | at most 3% of A0's instances | 56 added, 0 resized (0.09%) |
| Frozen | clock tree, macros, pins, outline | sign-off's frozen check passes (5 of 5) |
| Port skew | 50 ps | 66.1 ps at SS on 10 registers (**open**, as A0) |

## What is open

- **Port skew of A0** (`sbd:clocks`): 66.1 ps at SS and 54.5 ps at TT
  against 50 ps on 10 drain registers on split leaves of the free-register
  tree. The tree hook's moves left the drain's branch 95 ps late, and two
  attempts in the ECO stage brought it to this figure (run record *Closing
  run of A0*). A third, measuring and correcting port-register arrivals in
  the tree hook itself, is not made yet.
- **Port skew of B0** (`sbd_b0:clocks`): the same 10 registers, since B0
  keeps A0's tree.
- The ECO stage needs two whole-die passes of the detailed router (about
  16 minutes on twelve threads) however small the change, because the
  router has no option that limits it to the changed nets (run record *ECO
  on the routed database*).
- The closing pass was made stage by stage in one build folder, not by a
  single `make signoff` from a clean checkout; the commits of each stage are
  in its record.
- The hand-off views were made from the closing databases (`make handoff`,
  both revisions) and read back: abstract 359.316 x 89.91 um with 634
  signal pins, both Liberty models with every port, SPEF with each mode's
  SDC at SS (A0 setup +23.5 ps against sign-off's +23.0), and the GDS. The
  readback's own timing is at SS only, so the FF view was not compared with
  sign-off's hold figure.
- The four flops of the reset synchronisers that are set asynchronously are
  not scanned, because the kit has no scan flop with an asynchronous set.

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
| `make eco` | A0's ECO stage on the routed database (late clock branch, slew, hold and setup), into the flow variant `eco`, which A0's sign-off reads; `ECO_NULL=1` makes the null round |
| `make b0` | the B0 ECO on A0's signed-off database and A0's sign-off parasitics, into the flow variant `b0` |
| `make signoff` | A0's flow and ECO to GDS, `signoff run` on A0, the B0 ECO, `signoff run` on B0 and the own checks (hours) |
| `make own-checks` | scan shift through every chain, SLVT share, hold-buffer area, starting utilization and the four-state simulation, with their misses merged into `signoff/pending` |
| `make handoff` | the hand-off views of both revisions in `build/handoff/{a0,b0}`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF at each corner and each mode's SDC with the revision's figures |
| `make pin-order`, `make power-sources` | the neighbours' pin orders in `doc/`, and sign-off's supply feed points, from the layout |
| `make trial-route` | the trial global and detailed route of the placed design, for macro pin access |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | `doc/layout.png` from A0's final database |
| `make fourstate` | the four-state simulation of reset in Icarus |

`build/` holds every result and is not committed. `.ci/run` installs what it
uses and runs `make ci`, which took 25 minutes in a clean clone of ce35ef2
(run record *CI in a clean clone*).

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the project's own models of the three macros in `rtl/macros/` |
| `tb/` | the reference model and the self-checking testbench (see `tb/README.rst`) |
| `models/` | the Murphi models of the unit protocol |
| `doc/` | the specification, ports and registers, integration notes and review table |
| `flow/` | constraints by mode and the ORFS configuration and hooks |
| `scripts/` | the project's own checks (flow, floorplan, layout targets, scan shift, four-state reset) and the pin-order and feed-point generators |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
