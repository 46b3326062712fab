# lustenau-fse

`fse_encoder` is the Zstandard sequences-section encoder of one compression
engine in an SSD controller. It takes the sequences of a 4 KiB block on a
64-bit stream, builds the block's three FSE tables (literal lengths,
offsets, match lengths) and sends the sequences section (header, table
descriptions and bitstream, as in Zstandard Compression Format, section
Sequences_Section) on a 64-bit output stream, at two cycles a sequence.
It is built for ASAP7 at 900 MHz as one flat block with nine SRAMs, by the
project's own Yosys and OpenROAD flow.

![Final block of run 12: the nine memories labelled by function, the standard cells coloured by unit, the M7 to M9 power straps and the stream pins on the south edge](runs/layout.png)

The sign-off command passes on run 12's final database (`SIGNOFF PASS`),
and every own check passes on it but one: the fit of the wire estimates to
the extraction, which four attempts have missed. `make signoff` therefore
ends with `signoff: failed: check-rc-fit`, and the release run was not
made. See [Status](#status).

## Targets and results

Figures come from run 12 (`runs/r12_margins.rst`), which built RTL cb73df0
from an empty build folder with the flow of commit 819ae64, release 1.1
(its ECO stage run a second time on the routed database after the hold
margin was raised), and from `make signoff` on its final database (both
modes, recorded in `runs/signoff.csv` at that commit), unless the last
column names another source.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup +17.8 ps (`func`); +5.54 ns in `scan_shift` | sign-off `slack` |
| Hold at SS and FF, every mode | >= 0 | +6.7 ps (FF), +11.7 ps (SS), in both modes | sign-off `slack` |
| Port registers to mean clock arrival | within 55.5 ps | 22.1 ps (SS), 21.3 ps (FF) | sign-off `clocks` |
| Block period, 1,024-sequence blocks | <= 3,500 cycles | 2,580 cycles (`bench_block_cycles`) | sign-off `bench` |
| Encoding rate | 2 cycles a sequence | 2,043 to 2,046 cycles for 1,024 sequences | bench `+test=workload` |
| Placed cells | about 50,000 | 70,436 at placement; 66,974 logic cells in the final netlist, buffers and ties aside; 74,032 synthesized | run 12, sign-off `size` |
| Die | 259.74 x 129.87 um (locked goals) | 259.74 x 129.87 um, 33,732 um2 | sign-off `goals` |
| SLVT share | <= 28% | 75 of 77,595 cells (0.1%) | `make slvt-share` |
| Static IR drop | <= 2.5% per rail | 10.6 mV (1.51%) VDD, 6.39 mV (0.91%) VSS, fed at 16 um bumps 50 um apart | sign-off `ir`; `make ir` reads 1.50% and 0.70% |
| Power at TT, workload | reported | 64.2 mW, of which 54.6 mW in the nine macros | sign-off `power` |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; power mesh on M8 and M9 with M7 straps beneath the M9 straps (see Status) | sign-off `routing` |
| DRC | 0 | router 0; the kit's deck passes on the filled GDS (68 windows) | sign-off `drc` |
| LVS | pass | 7 of 7 | sign-off `lvs` |
| Placement, grid, macros, corners, parasitics, electrical, clocks, constraints | pass | pass | sign-off |
| Equivalence, structure, crossings, gate simulation, netlist against RTL | pass | pass | sign-off |
| Bench, coverage | all runs, 90% lines and branches | 15 of 15 items, 99.2% lines, 98.2% branches | sign-off `bench`, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (2 equivalent), 19 of 20 (1 equivalent) | sign-off `mutants` |
| RC fit to extraction | within 15 ps on 500 endpoints, 5% capacitance | **fail**: capacitance +1.1%; 385 of 500 endpoints over 15 ps (largest +44.5 ps). A path-delay fit gives 37 of 500 on run 12 and 163 on run 11, offline | `make check-rc-fit`; `runs/r13_path_fit.rst` |
| Stage margins | each within 30 ps below sign-off | pass: every stage within -12.2 to +17.8 ps | `make check-margins` |
| Scan chains | 8, every flop flushed | 8 chains of 1,330 and 1,331 flops, all flush on the final netlist | `make scan-flush` |
| Four-state reset | no control output unknown | 20 of 20 on the RTL and the synthesized netlist | `make xcheck` |
| Hand-off views read back | pass | pass: port budgets within 8.6 ps of the block (tolerance 12.1 ps); netlist, abstract, pins and corners | `make check-views` |

## Status

Run 12 is the signing run. It ran every stage from an empty build folder,
and its ECO stage was run again on its routed database once the stage
repaired hold to a 10 ps margin. That ECO found 174 endpoints under the
margin, inserted 172 buffers and rerouted the whole block, with one retry
after the router met a pin without an access point (DRT-1231). Sign-off
then passed, and the port path that had failed by 3.4 ps no longer sets
the hold figure. The stages before the ECO keep the content of this
commit's inputs, so `make final` rebuilds the same database.

Closed on run 12:
- Setup, hold, port skew, drop, DRC and LVS at sign-off, in both modes.
- Stage margins: every stage's slack less its margin lies inside the window below the signed-off +17.8 ps.
- The hand-off views' port budgets. `write_timing_model` had counted the outputs' 10 fF load twice (30 ps at SS); the models are now written without `set_load`, and the read-back passes.
- The flow's own drop analysis on the final block (`make ir`): it had read 32% because the solver adds every cell's Liberty power to the set power. It now reads 1.50% against sign-off's 1.51%.
- `make signoff` runs end to end, the views' read-back and `make ir` included.

Open:
- The RC fit (listed in `signoff/pending`): four fits have missed the slack bar while the capacitance is within 5%. Run 12 used run 11's per-net fit (385 of 500 over 15 ps). A fit of the path delays (`make rc-fit-paths`) leaves 37 of 500 on run 12 and 163 on run 11's database, offline. Run 13 used it on the branch `run13` and stopped at placement, because the drop analysis reads the same layer resistances (`runs/r13_path_fit.rst`).
- The grid and placement stages' drop analyses count each cell's timer power on top of the set power and solve the rails at the estimates' fitted resistance (M2 at a third of its sheet value). Run 12's placement check passed at 2.49% only through that. With sign-off's sheet values, probes of run 13's placement read 3.09%, and 2.79% on the timer's default-activity power alone (44.7 mW of logic at SS, against the workload's 9.6 mW at TT), so the placement check needs the workload's activity before the path fit can be used. Sign-off's drop (1.51%) is not affected.
- The power mesh adds straps on M7 beneath the M9 straps, a departure from power on M8 and M9 alone, for the reason given in the specification (DR-26).
- Placed cell count is 41% above the plan's 50,000. No function was cut.
- The reset synchronizer's two flops are not on a scan chain, so that its first stage feeds only its second.
- Mutants 20 and 29 of the all-module draw and 91 of the control draw survive (`runs/v01_mutants.rst`).
- With a random initial state, the framer's handshake assertions can fire in the cycles before the synchronous reset reaches the units. The bench runs from a zero state, and the netlist runs have no assertions.

## Release 1.1

Release 1.1 is the commit named in the last line of this section, with
the figures of run 12's final database. The sign-off command passes on
it, but the release bars were not applied (`signoff run --release` was not
run), because the RC fit stays open. Build the views with `make final
views` and read them back with `make check-views`. Release 1.0 was commit
8180bec, with run 11's figures (`doc/release_notes.rst`).

Release 1.1: commit 819ae64, with the figures of run 12's final database and the open items above.

## RTL freeze

The RTL was frozen at commit d1682ab. It has changed since for these
reasons, each from a review or a report:

| Commit | Change | Reason |
|---|---|---|
| a307567 | `reset_sync` samples `rst_n` as data | DR-18, an asynchronous assertion reached the unit reset registers' data inputs |
| cb73df0 | block-start flag (error 6), header beats with `out_bytes` 0 | DR-17, a reset of the block alone in mid-block went unnoticed at both streams |

The outline, computed from the first full synthesis at 52% starting
utilization and fixed in `flow/settings/outline.tcl`, is unchanged:

| | Width | Height |
|---|---|---|
| Die | 259.74 um | 129.87 um |
| Core | 248.94 um | 124.47 um (x margin 5.40 um, y margin 2.70 um) |

## Using it

You need the installed tools: `signoff` (the sign-off command), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python
3.11 with the `zstandard` and `pytest` packages, and the ASAP7 platform in
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, bench, coverage and mutants through `signoff`, the flow through global placement with its checks, the early sign-off, the four-state reset check |
| `make place` | synthesis, floorplan, power grid (with its drop check at the bumps) and placement into `build/flow/` |
| `make final views` | clock tree, routing, ECO, finish and the hand-off views in `build/views/` |
| `make signoff` | the whole flow, `signoff run`, and the project's own checks, the views' read-back and `make ir` included |
| `make scan-flush` | shifts a pattern through all eight scan chains of a netlist |
| `make xcheck` | four-state reset simulation of the RTL and the synthesized netlist |
| `make gated-timing` | checks that every register behind a clock gate has a hold check in scan shift |
| `make rc-fit`, `make rc-fit-paths`, `make rc-split`, `make check-rc-fit` | fits per-layer and clock R and C to the routed block's extraction, net by net or to the worst setup paths, splits the slack differences by part, and compares the fit with the extraction |
| `make check-margins` | holds each stage's worst slack less its margin against the signed-off slack |
| `make check-views` | reads the views back as integration will and holds them to the database and the port budgets |
| `make layout-picture` | draws `runs/layout.png` from a stage's database |
| `make power-sources`, `make ir` | copies the grid stage's bump feed points into the sign-off configuration; solves the final block's drop at the workload's power |

Each `*-demo` target next to a check (`scan-flush-demo`, `xcheck-demo`,
`gated-timing-demo`, `check-views-demo`) runs it on a broken input and
must see it fail.

`build/` holds every result and is rebuilt from the committed files.
Each stage reruns only when the content of its inputs changes.

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Documents

- `doc/specification.rst`: the design, sizes, schedule, floorplan, clocking, budgets and the power mesh
- `doc/interface.rst`: ports, packets, section contents, reset
- `doc/microarchitecture.rst`: the units, their signals and their latencies
- `doc/design_review.rst`: the reviews of the plan and the power section, and what covers each finding
- `doc/integration.rst`: notes for placing the block in the engine, with the views, pins, timing, supply feed, reset and scan
- `doc/flow.rst`: a guide to the flow for the next blocks on this node
- `doc/release_notes.rst`: releases 1.1 and 1.0, what they hold and what stays open
- `runs/`: the run table and a record of each run that decided something
