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

The picture is the routed database of the third pass with its filler cells
left out, drawn by `make picture`: the eight prediction banks in facing pairs
along the middle, the fragment queue east of them, and the two record
macros turned and stacked at the east end. The cells are densest at the west
end (AXI registers, crossings and scan entry) and along the north and south
bands of the bank row, and the east end beside the record macros is nearly
empty.

## Status

The RTL is frozen at commit a639193 (see the specification, section RTL
freeze). The third pass took it from synthesis to GDS at full size (run
record *Third pass to GDS, from the frozen RTL*): 59,614 cells and 11
macros, detailed routing with no violation. A full `signoff run
signoff/sbd.toml --record` of both modes was made on it at commit 769ef3c,
and failed eight groups only on pending rows left from the first pass. With
those rows removed, a second full run at commit 215e1b7 ended SIGNOFF OPEN:
26 groups pass, its figures equal the record, and hold, clock slew and data
slew are open, with their figures in `signoff/pending`. Nothing is signed
off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Unit rate, all-inter workload | at most 768 cycles a unit | 768.0 | bench run `test=workload`, in the full sign-off run of 215e1b7 |
| Unit rate, all-4x4 inter stream | at most 768 cycles a unit | 768.0 | bench run `test=review`, same run |
| Record to first request | within 8 cycles | held by an assertion (at most 8) in every run | every bench run, same run |
| Bench | every run passes | 11 of 11 | same run |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20 (the four survivors are listed with their reasons in `tb/README.rst`) | same run |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | same run |
| Cell count | about 50,000 | 50,373 at synthesis, 59,614 routed | same run; `make check-layout` on the third pass |
| Core clock at SS with OCV | 1.0 GHz, 30 ps setup uncertainty | setup met in both modes, +17.5 ps worst | same run |
| Hold | 5 ps (A0), 10 ps (B0) uncertainty | A0 -4.5 ps on 25 endpoints (bank 7's SRAM data inputs); B0 -9.5 ps on 91 | same run, and `signoff run signoff/sbd_b0.toml --only timing` on the same database |
| Max transition | 100 ps clock (60 ps at TT in sign-off), 150 ps (A0) / 100 ps (B0) data | A0: 91 pins over at SS, worst `rc_mi_data[32]` 298 ps; B0: 259 pins over; clock pins at TT up to 118.9 ps on 50 pins | same runs |
| B0 changes | at most 3% of instances | 94 (93 added, 1 resized), 0.06% of A0's instances, a lower bound: the 151 slew nets are not buffered by the repair | `make b0-count` on the third pass, run record *B0's changes counted on A0's first full pass* |
| Static IR drop | 3% per rail | 1.46% (9.2 mV), fed at the 132 M7 points of each rail (estimate: macro views are typical only) | full sign-off run of 215e1b7 |
| Power | from the workload | 79.6 mW | same run |
| SLVT share | at most 28% of cells | 3.30% of routed cells | `make check-layout` on the third pass |
| Hold buffers | under 8% of cell area | 2.82% | same |
| Outline | 4:1 strip, 52% start | 359.3 x 89.9 um, 51.95% at the floorplan | same |
| Routing | M1 to M7, no violation | 0 router violations, 0 overflow, M7 top; sign-off routing, DRC (65 of 324 windows) and LVS pass | `make route`, full sign-off run of 215e1b7 |
| Scan | 12 chains, within 10% | 12 chains of 839 and 840, each shifted through in simulation | `make own-checks` on the third pass |
| Control outputs after reset | never unknown | known from the fourth core edge of reset | `make fourstate` (Icarus), run record *Four-state simulation after reset* |

Figures that rest on the SRAM macros carry a 10% derate on a typical-only
view, so they are estimates.

Flat timing across a hierarchy does not apply: the block is one flat level,
and sign-off times it whole.

## What is open

- Hold misses by 4.5 ps at FF on 25 endpoints, 23 of them SRAM data inputs
  of banks 7 and 6. The buffer that hangs bank 7's clock on the register
  tree is a BUFx4 driving 25 fF, so the macro is clocked 40 ps after its
  write-data registers at FF instead of 25 ps before.
- 50 clock pins exceed sign-off's 60 ps clock slew at TT (up to 118.9 ps).
  The leaf buffers of the writer's beat clock were legalised in a channel
  between two banks, about 60 um from their registers.
- 91 data pins exceed 150 ps at SS, all but a few of them `rc_mi` outputs
  (worst `rc_mi_data[32]`, 298 ps). Their pins lie under the middle of the
  bank row, about 126 um from the packer's output registers, and no repair
  of the flow buffers a net that ends on an output port.
- The ECO stage (`make eco`) repairs slew and hold on extracted parasitics
  and routes the changed nets again. On this pass both of its runs were
  stopped when the detailed router reported about 805,000 violations at 30%
  of its first pass, the second with guides kept on the changed nets only.
  The cause is not found. Sign-off therefore reads the base variant.
- The B0 ECO itself is not written. `make b0-count` makes B0's repairs in a
  scratch session on A0's routed database and counts them.
- Detailed routing took 200 minutes on twelve threads, about nine of them
  busy, so a pass to GDS takes about four and a half hours.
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
