# kemnay-sbd

kemnay-sbd is the superblock decomposer of an 8K AV1 decoder core. It sits
between the entropy decoder and the 64x64 reconstruction pipeline, takes one
128-bit mode-info record per coded block, places each block in its 64x64 and
128x128 superblock through all ten partition types, cuts every inter block
into one fragment per 64x64 unit, asks motion-compensation fetch for each
fragment, collects the predicted samples in an eight-bank store and sends
each finished unit to reconstruction in Z order. It is one flat block with
eleven SRAM macros in a 4:1 strip, built for ASAP7 at 1.0 GHz.

![Placed design, west (AXI, clocks, scan) on the left](doc/layout.png)

The picture is the placed database at `SEQ_ENTRIES` = 56, drawn by
`make picture`: the eight prediction banks in facing pairs along the middle,
the fragment queue east of them, and the two record macros turned and
stacked at the east end.

## Status

The RTL, testbench, protocol models and constraints are in, and the design
is placed. It has not been routed to GDS, so nothing here is signed off:
no run of `signoff run signoff/sbd.toml` has given SIGNOFF PASS.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Unit rate, all-inter workload | at most 768 cycles a unit | 768.0 | bench run `test=workload` in `make function`, clean clone of commit cf30e51 |
| Unit rate, all-4x4 inter stream | at most 768 cycles a unit | 768.0 | bench run `test=review`, same run |
| Record to first request | within 8 cycles | held by an assertion (at most 8) in every run | every bench run, same run |
| Bench | every run passes | 11 of 11 | same run |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | same run |
| Cell count | about 50,000 | 49,804 at synthesis | run record *Cell count against SEQ_ENTRIES* |
| Core clock at SS with OCV | 1.0 GHz | +100.3 ps worst setup slack, placed, ideal clocks | `make place`, commit cf30e51 |
| SLVT share | at most 28% of cells | 3.0% of placed cells | `make place`, commit cf30e51 |
| Outline | 4:1 strip, 52% start | 359.3 x 89.9 um, 52% target | `make place`, commit cf30e51 |
| Hold, both revisions | 5 ps (A0), 10 ps (B0) | not measured: no clock tree yet | open |
| Max transition | 100 ps clock, 150 ps (A0) / 100 ps (B0) data | not measured after the tree | open |
| Static IR drop | 3% per rail | not run | open |
| Hold buffers | under 8% of cell area | not run | open |
| Scan | 12 chains | 12 chains stitched after global placement | `make place`, commit cf30e51 |
| Control outputs after reset | never unknown | known from the fourth core edge of reset | `make fourstate` (Icarus), run record *Four-state simulation after reset* |

Figures that rest on the SRAM macros carry a 10% derate on a typical-only
view, so they are estimates.

## What is open

- Clock trees, routing, GDS and a full `signoff run` in both modes
  (`func`, `shift`) are not done. The A0 and B0 sign-off and the B0 ECO
  follow from them.
- Coverage has not been measured, and RTL freeze is not declared.
- The scan shift simulation and the other own checks of the sign-off plan
  (SLVT share, hold-buffer share, starting utilization against 52%) are not
  written yet; the four-state simulation is (`make fourstate`).
- Pin orders for the neighbours are not generated yet.
- Review finding R5 is only partly closed. With the kit's abstract of the
  256x128 macro the router reaches no pin of a turned record macro, so the
  flow uses a run-time copy of that abstract with M4 cleared for 0.1 um along
  the pin edge. That assumes the macro's own M4 stops there, which must be
  confirmed (run record *Trial route of the first floorplan*).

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
| `make signoff` | the flow to GDS, then `signoff run` on A0 (`signoff/sbd.toml`) and on B0's configuration, B0's count of changes and the own checks (hours) |
| `make own-checks` | scan shift through every chain, SLVT share, hold-buffer area, starting utilization and the four-state simulation, with their misses merged into `signoff/pending` |
| `make b0-count` | the repairs B0 needs, made in a scratch session on A0's routed database and counted |
| `make pin-order`, `make power-sources` | the neighbours' pin orders in `doc/`, and sign-off's supply feed points, from the layout |
| `make trial-route` | the trial global and detailed route of the placed design, for macro pin access |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | `doc/layout.png` from the placed database |
| `make fourstate` | the four-state simulation of reset in Icarus |

`build/` holds every result and is not committed. `.ci/run` installs what it
uses and runs `make ci`, which takes about 27 minutes (run record *CI in a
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
