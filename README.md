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

The picture is the routed database of the first full pass before filler
cells, drawn by `make picture`: the eight prediction banks in facing pairs
along the middle, the fragment queue east of them, and the two record
macros turned and stacked at the east end. The cells are densest at the west
end (AXI registers, crossings and scan entry) and along the north edge under
the `mi` and `pred` pins, and the east end beside the record macros is
nearly empty.

## Status

The RTL is frozen at commit a639193 (see the specification, section RTL
freeze). The RTL before it, commit dea1331's, has been taken to GDS once at
full size (the first full pass, run record *First full pass to GDS*): 63,765
cells and 11 macros, detailed routing with no violation. Nothing here is
signed off. No run of `signoff run signoff/sbd.toml` has given SIGNOFF PASS,
and the full run of both modes on this GDS is not complete. What the
sign-off groups and the own checks found on it is below and in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Unit rate, all-inter workload | at most 768 cycles a unit | 768.0 | bench run `test=workload` in `make function`, CI in a clean clone of commit ad437a7 |
| Unit rate, all-4x4 inter stream | at most 768 cycles a unit | 768.0 | bench run `test=review`, same run |
| Record to first request | within 8 cycles | held by an assertion (at most 8) in every run | every bench run, same run |
| Bench | every run passes | 11 of 11 | same run |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20 (one new survivor since the reset change, listed in `tb/README.rst`) | same run |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | `make coverage`, same run |
| Cell count | about 50,000 | 49,804 at synthesis, 63,765 routed (7,867 hold buffers) | run records *Cell count against SEQ_ENTRIES*, *First full pass to GDS* |
| Core clock at SS with OCV | 1.0 GHz, 30 ps setup uncertainty | setup met in both modes: +9.6 ps (`func`, SS), +23.7 ps (`shift`, SS) | `signoff run --only timing` on the first pass |
| Hold | 5 ps (A0), 10 ps (B0) uncertainty | A0 -11.7 ps on 33 endpoints (clk to axi_clk into `s_axi_rdata`); B0 -16.7 ps on 92 at FF | same run, and the B0 configuration on A0's database |
| Max transition | 100 ps clock, 150 ps (A0) / 100 ps (B0) data | A0: 20 data pins over at SS, worst `rc_mi_data[93]` 208 ps; B0: 228 pins over at SS; clock pins at TT up to 90.2 ps against sign-off's 60 ps on 87 pins | same runs |
| B0 changes | at most 3% of instances | 195 (175 added, 20 resized), 0.13% of A0's instances | `make b0-count` on the first pass |
| Static IR drop | 3% per rail | 1.46% (9.2 mV) at 79.5 mW, fed at the 132 M7 points of each rail (estimate: macro views are typical only) | `signoff run --only power,ir` on a copy of the first pass with 24 net names repaired |
| SLVT share | at most 28% of cells | 2.96% of routed cells | `make check-layout` on the first pass |
| Hold buffers | under 8% of cell area | 6.49% (7,867 buffers); 2.15% at global route of the second pass | `make check-layout`, run record *Scan chains stitched again after the tree* |
| Outline | 4:1 strip, 52% start | 359.3 x 89.9 um, 51.98% at the floorplan | `make check-layout` on the first pass |
| Routing | M1 to M7, no violation | 0 router violations, 0 overflow, M7 top; sign-off routing, DRC and LVS pass | `make route` and `signoff run --only layout` / `--only decks`, first pass |
| Scan | 12 chains, within 10% | 12 chains of 839 and 840 | `make place`; shift simulation in *What is open* |
| Control outputs after reset | never unknown | known from the fourth core edge of reset | `make fourstate` (Icarus), run record *Four-state simulation after reset* |

Figures that rest on the SRAM macros carry a 10% derate on a typical-only
view, so they are estimates.

Flat timing across a hierarchy does not apply: the block is one flat level,
and sign-off times it whole.

## What is open

The full `signoff run` of both modes on a GDS has not been completed and
recorded. On the first full pass the sign-off groups were run one by one
(`--only timing`, `layout`, `decks`, `logic`, `gatesim`, each with its own
`--out`). These passed: placement, macros, grid, routing (no router
violation, no open or short), DRC (65 of the die's 324 windows, markers only
in rules that stock blocks break too), LVS, corners, the constraint checks
and the synthesized-netlist gate simulation. What failed is listed with its
figure in `signoff/pending`:

- The clock-tree hook named the output net of each buffer it adds after the
  buffer. Sign-off's extraction leaves those 24 nets unannotated, and Yosys,
  Verilator and Icarus refuse the written netlist, so equivalence, the
  netlist-against-RTL check, gate simulation of the final netlist, power,
  IR drop and the scan shift simulation could not run. On a copy with those
  nets renamed, equivalence, the RTL check and all 22 gate-simulation runs
  passed, and power (79.5 mW) and IR drop (1.46%) were measured. The hook
  names the nets `NAME_out` now.
- On that copy the crossings check found the first stage of each reset
  synchroniser feeding two flops. The RTL is corrected (commit a639193) and
  frozen there; the layout has not been rebuilt from it.
- Hold misses by 11.7 ps on 33 crossing endpoints from `clk` to `axi_clk`
  (sign-off sees `axi_clk` 42 ps later than `clk` at the registers, where
  the flow saw 10 ps), 20 output pins exceed the 150 ps data slew (worst
  `rc_mi_data[93]`, 208 ps), and 87 clock pins exceed sign-off's 60 ps clock
  slew at the typical corner (up to 90.2 ps). B0's figures add 59 hold
  endpoints and 208 slew pins.
- The second pass, with the chains stitched again after the tree, has been
  taken through global routing only (the tree and global-route steps added
  2,402 hold buffers in place of 7,633,
  0 overflow, setup +2.6 ps). Detailed routing of the first pass took three
  hours on twelve threads.
- The B0 ECO itself is not written. `make b0-count` makes B0's repairs in a
  scratch session on A0's routed database and counts them.
- Review finding R5 is only partly closed. With the kit's abstract of the
  256x128 macro the router reaches no pin of a turned record macro, so the
  flow uses a run-time copy of that abstract with M4 cleared for 0.1 um along
  the pin edge, and sign-off reads that copy. That assumes the macro's own
  M4 stops there, which must be confirmed (run record *Trial route of the
  first floorplan*).
- The four flops of the reset synchronisers that are set asynchronously are
  not scanned, because the kit has no scan flop with an asynchronous set.

## Running it

The project needs the `signoff` command of the machine (its checks are the
project's sign-off), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator and, for the models only,
rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: `make function`, `make fourstate`, then the flow through placement with its checks (`flow-ci`), then `make early` |
| `make function` | `signoff run signoff/sbd.toml --only lock,design,bench,mutants,coverage` |
| `make bench`, `make coverage` | the testbench's eleven runs, or their coverage, only |
| `make model` | both Murphi models with rumur (outside CI, about two minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow by stage, in `build/flow` |
| `make eco` | the timing and slew ECO on the routed database, on extracted parasitics, into the flow variant `eco` (not yet in sign-off's path: its detailed route did not converge, see *What is open*) |
| `make signoff` | the flow to GDS, then `signoff run` on A0 (`signoff/sbd.toml`) and on B0's configuration, B0's count of changes and the own checks (hours) |
| `make own-checks` | scan shift through every chain, SLVT share, hold-buffer area, starting utilization and the four-state simulation, with their misses merged into `signoff/pending` |
| `make b0-count` | the repairs B0 needs, made in a scratch session on A0's routed database and counted |
| `make pin-order`, `make power-sources` | the neighbours' pin orders in `doc/`, and sign-off's supply feed points, from the layout |
| `make trial-route` | the trial global and detailed route of the placed design, for macro pin access |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | `doc/layout.png` from the final database |
| `make fourstate` | the four-state simulation of reset in Icarus |

`build/` holds every result and is not committed. `.ci/run` installs what it
uses and runs `make ci`, which took 21 minutes in a clean clone of ad437a7 (run record *CI in a
clean clone*).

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
