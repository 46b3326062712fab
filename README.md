# lustenau-fse

`fse_encoder` is the Zstandard sequences-section encoder of one compression
engine in an SSD controller. It takes the sequences of a 4 KiB block on a
64-bit stream, builds the block's three FSE tables (literal lengths,
offsets, match lengths) and sends the sequences section (header, table
descriptions and bitstream, as in Zstandard Compression Format, section
Sequences_Section) on a 64-bit output stream, at two cycles a sequence.
It is built for ASAP7 at 900 MHz as one flat block with nine SRAMs, by the
project's own Yosys and OpenROAD flow.

![Routed block, run 10: the four sequence-buffer SRAMs across the north-west, the three state-table regfiles in the middle of the north half, the two scratch regfiles on the east edge, the stream pins on the south edge](runs/route.png)

The block is **not signed off**. See [Status](#status).

## Targets and results

Figures come from run 10 (`runs/r10_full_pass.rst`), which built RTL
cb73df0 with the flow of commit db46118 (its finish stage from 169957f),
and from the sign-off command's whole run on that final database
(`runs/signoff.csv`), unless the last column names another source. The
committed flow differs from run 10's in the flow constraints (a12fa0c,
an input delay on `rst_n`), so `make` reruns from the floorplan.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup slack +22.0 ps (`func`, SS); +3.79 ns in `scan_shift` | sign-off |
| Hold at SS and FF, every mode | >= 0 | `func`: +17.1 ps SS, +0.6 ps FF. `scan_shift`: -78.0 ps SS, -62.1 ps FF on the `rst_n` paths (see Status) | sign-off |
| Port registers to mean clock arrival | within 55.5 ps | 27.1 ps at SS, 20.9 ps at FF (`func`) | sign-off |
| Block period, 1,024-sequence blocks | <= 3,500 cycles | 2,580 cycles (`bench_block_cycles`) | sign-off |
| Encoding rate | 2 cycles a sequence | 2,043 to 2,046 cycles for 1,024 sequences | bench `+test=workload` |
| Placed cells | about 50,000 | 70,893 at placement, 66,511 logic cells signed off (73,600 synthesized) | run 10, sign-off |
| Cells, sign-off ceiling | <= 100,000 | 73,600 synthesized | sign-off |
| Die | 2:1 | 259.74 x 129.87 um, core 248.94 x 124.47 um | sign-off |
| Starting utilization | 52% | 52% synthesized (outline), 54.0% placed, 56.5% final | run 10, sign-off |
| SLVT share | <= 28% | 0.1% (65 of 79,198 cells) | `make slvt-share` |
| Static IR drop | <= 2.5% per rail | 39.1% VDD, 19.0% VSS, fed at 16 um bumps 50 um apart (flow estimate fed along every M9 strap: 1.63% and 1.49%) | sign-off; run 10 placement |
| Power at TT, workload | reported | 63.9 mW, of which 54.6 mW in the nine macros | sign-off |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, M9 straps with stacks through M8 | run 10 |
| Routed DRC | 0 | router 0; sign-off deck 11,238 V6.S.1-2-3 markers in the grid's via stacks | run 10, sign-off |
| LVS, routing, placement, grid, macros | pass | pass | sign-off |
| RC fit to extraction | within 15 ps on 500 endpoints, 5% capacitance | 176 of 500 over 15 ps (largest +54.3 ps); capacitance +3.5% | `make check-rc-fit` |
| Stage margins | each within 30 ps below sign-off | all but global route (-8.2 ps against a window down to -8.0 ps) | `make check-margins` |
| Bench, coverage | all runs, 90% lines and branches | 12 of 12, 99.2% lines, 98.3% branches | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | sign-off |
| Equivalence, structure, crossings, gate simulation | pass | pass on the final netlist | sign-off |
| Netlist against RTL (`rtl`) | pass | open: 2,461 of 10,451 registers differ (see Status) | sign-off |
| Scan chains | 8, every flop flushed | 8 chains of 1,314 and 1,315 flops, all flush on the final netlist | `make scan-flush` |
| Shift paths behind clock gates | every one timed | 12,902 of 12,902 inputs have a hold check | `make gated-timing` |
| Four-state reset | no control output unknown | 20 of 20 on the RTL and the synthesized netlist | `make xcheck` |

## Status

Closed:
- Specification, interface, unit signals and the design-review table in `doc/`, with the three cases of the second review (DR-16 to DR-18) fixed and covered.
- Reference model, checked by decoding its sections with the `zstandard` package (235 tests).
- Full-size RTL (every unit, nine SRAMs, both modes) passing the bench, coverage and mutants in sign-off.
- A routed, filled GDS of the whole block (run 10): the router ends with 0 markers, and sign-off passes LVS, routing, placement, grid, macros, equivalence, structure, crossings, gate simulation on the final netlist, electrical checks, clocks and port skew, constraints, exceptions and power, in both modes.
- Setup at SS in both modes, and hold in `func` at SS and FF, on sign-off's own extraction.
- The project's own checks on the final database: all eight scan chains flush, the four-state reset check, every shift path behind a clock gate timed, the SLVT share and the floorplan's scan, pin and macro checks.

Open (each listed in `signoff/pending` with its figure):
- Static IR drop is 39.1% on VDD and 19.0% on VSS when the supplies are fed at 16 um bumps 50 um apart (`signoff/power_sources.toml`). The grid has vertical M9 straps and no horizontal strap above M2, so a strap that no bump covers is fed only through the M1 and M2 rails. The grid needs horizontal M8 straps, which pdngen refused earlier because they cut the rails off from M9 (PDN-0179), or a bump on every strap.
- The kit's DRC deck finds 11,238 V6.S.1-2-3 markers (via6 spacing), all in the power grid's via stacks. The grid's `add_pdn_connect` needs a wider `-cut_pitch` for V6, which changes the grid and reruns the flow from the power grid.
- Hold in `scan_shift` fails on the paths from `rst_n` (-78.0 ps at SS to the synchronizer's first stage, -14 ps to `u_table_builder.reset`), because the flow constraints treat `rst_n` as asynchronous and no stage repairs these paths. An ECO round that timed them fixed hold, but put 200 ps of buffers on the `rst_n` trunk and broke the functional one-period bound on `rst_n` by 179 ps, so it was taken back (`runs/r10_full_pass.rst`). The constraints need the scan-shift hold check on `rst_n` from placement on, and a functional bound that does not count the clock latency twice.
- The sign-off `rtl` check is open. Keeping the unit reset registers apart cut the differing registers from 9,561 of 9,972 to 2,461 of 10,451, but synthesis still merges registers that hold equal values in two units (the OF transform's token with the LL one, the two spreaders' `double_step`).
- The RC fit meets the capacitance bar (+3.5%) but not the slack bar (176 of 500 endpoints more than 15 ps off). The fitted values (`flow/settings/rc_fitted.tcl`, from run 10) are not yet used by the stages before routing, because that reruns the flow from the floorplan.
- The stage-margin check misses at global route by 0.2 ps.
- The flow constraints of run 10 gave `rst_n` no input delay, so the floorplan check found one unconstrained endpoint on that run. The committed flow constraints have the delay, and the next run from the floorplan takes it.
- Placed cell count is 42% above the plan's 50,000, at every normalizer lane setting (see `doc/specification.rst`). No function was cut.
- The reset synchronizer's two flops are not on a scan chain, so that its first stage feeds only its second.
- Three mutants of the all-module draw and one of the control draw survive (`runs/v01_mutants.rst`).
- With a random initial state, the framer's handshake assertions can fire in the cycles before the synchronous reset reaches the units. The bench runs from a zero state, and the netlist runs have no assertions.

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
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make final views` | clock tree, routing, ECO, finish and the hand-off views |
| `make signoff` | the whole flow, `signoff run`, and the project's own checks |
| `make scan-flush` | shifts a pattern through all eight scan chains of a netlist |
| `make xcheck` | four-state reset simulation of the RTL and the synthesized netlist |
| `make gated-timing` | checks that every register behind a clock gate has a hold check in scan shift |
| `make rc-fit`, `make check-rc-fit` | fits per-layer R and C to the routed block's extraction, and compares the fit with it |
| `make check-margins` | holds each stage's worst slack less its margin against the signed-off slack |

`build/` holds every result and is rebuilt from the committed files.
Each stage reruns only when the content of its inputs changes.

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Documents

- `doc/specification.rst`: the design, sizes, schedule, floorplan, clocking and budgets
- `doc/interface.rst`: ports, packets, section contents, reset
- `doc/microarchitecture.rst`: the units and their signals
- `doc/design_review.rst`: the reviews of the plan and what covers each finding
- `doc/integration.rst`: notes for placing the block in the engine
- `runs/`: the run table and a record of each run that decided something
