# lustenau-fse

`fse_encoder` is the Zstandard sequences-section encoder of one compression
engine in an SSD controller. It takes the sequences of a 4 KiB block on a
64-bit stream, builds the block's three FSE tables (literal lengths,
offsets, match lengths) and sends the sequences section (header, table
descriptions and bitstream, as in Zstandard Compression Format, section
Sequences_Section) on a 64-bit output stream, at two cycles a sequence.
It is built for ASAP7 at 900 MHz as one flat block with nine SRAMs, by the
project's own Yosys and OpenROAD flow.

![Final block of run 14: the nine memories labelled by function, the standard cells coloured by unit, the M7 to M9 power straps and the stream pins on the south edge](runs/layout.png)

Release 1.2.1 (commit 8158d39) was built from a clean checkout in run 15:
`make signoff` in a fresh clone with an empty build folder, started again in
the same folder after the kernel stopped its ECO stage for lack of memory.
The sign-off command passed on it (`SIGNOFF PASS`, 28 checks) with release 1.2's figures to the last digit, and `make signoff` failed only on the fit of the wire estimates to the extraction, which stays listed in `signoff/pending`. See [Status](#status).

ECO 1 keeps `in_ready` and `out_valid` closed while `rst_n` is low. It is
laid out on release 1.2's database (run 16) with 6 cells and 11 rerouted
nets, and its own sign-off run fails the routing check on three corner-spacing markers between rerouted and held nets (see [ECO 1](#eco-1)).

## Targets and results

Figures come from run 15 (`runs/r15_release.rst`), the release run of
commit 8158d39, and from the sign-off command and the own checks of its
`make signoff` (both modes), unless the last column names another source.
The figures that it wrote to `runs/signoff.csv` are run 14's to the last
digit.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup +13.7 ps (`func`); +5.54 ns in `scan_shift` | sign-off `slack` |
| Hold at SS and FF, every mode | >= 0 | +5.4 ps (FF), +14.7 ps (SS), in both modes | sign-off `slack` |
| Port registers to mean clock arrival | within 55.5 ps | 22.6 ps (SS), 21.9 ps (FF) | sign-off `clocks` |
| Block period, 1,024-sequence blocks | <= 3,500 cycles | 2,580 cycles (`bench_block_cycles`) | sign-off `bench` |
| Encoding rate | 2 cycles a sequence | 2,043 to 2,046 cycles for 1,024 sequences | bench `+test=workload` |
| Placed cells | about 50,000 | 70,436 at placement, 78,007 final; 66,974 logic cells in the final netlist, buffers and ties aside; 74,032 synthesized | run 15, sign-off `size` |
| Die | 259.74 x 129.87 um (locked goals) | 259.74 x 129.87 um, 33,732 um2 | sign-off `goals` |
| SLVT share | <= 28% | 74 of 78,007 cells (0.1%) | `make slvt-share` |
| Static IR drop | <= 2.5% per rail | 10.6 mV (1.51%) VDD, 6.39 mV (0.91%) VSS, fed at 16 um bumps 50 um apart | sign-off `ir`; `make ir` reads 1.54% and 0.95% at the kit's sheet resistances |
| Drop before routing | <= 2.5% per rail | grid stage 1.514% (memories only), placement 1.571% (with 20 mW of logic), at the kit's sheet resistances | `make pdn`, `make place`; `make drop-demo` fails both at 1% |
| Power at TT, workload | reported | 64.2 mW, of which 54.6 mW in the nine macros | sign-off `power` |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; power mesh on M8 and M9 with M7 straps beneath the M9 straps (see Status) | sign-off `routing` |
| DRC | 0 | router 0; the kit's deck passes on the filled GDS (68 windows) | sign-off `drc` |
| LVS | pass | 7 of 7 | sign-off `lvs` |
| Placement, grid, macros, corners, parasitics, electrical, clocks, constraints | pass | pass | sign-off |
| Equivalence, structure, crossings, gate simulation, netlist against RTL | pass | pass; gate simulation ran the current bench's 12 runs on the synthesized and the final netlist | sign-off |
| Bench, coverage | all runs, 90% lines and branches | 15 of 15 items, 99.2% lines, 98.2% branches | sign-off `bench`, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; the command reports the survivors (20 and 29, and 91) as proved equivalent | sign-off `mutants` |
| RC fit to extraction | within 15 ps on 500 endpoints, 5% capacitance | **fail**: capacitance +0.1%; 27 of 500 endpoints over 15 ps (largest -30.8 ps), with the path fit (run 12: 385) | `make check-rc-fit` (same on runs 14 and 15); `make rc-routed` on run 14 |
| Stage margins | each within 30 ps below sign-off | pass: every stage within -16.3 to +13.7 ps, global route with its new 10 ps margin | `make check-margins` |
| Scan chains | 8, every flop flushed | 8 chains of 1,330 and 1,331 flops, all flush on the final netlist | `make scan-flush` |
| Four-state reset | no control output unknown | 20 of 20 on the RTL and the synthesized netlist | `make xcheck` |
| Gated registers in scan shift | every input has a hold check | 12,902 inputs, 0 without | `make gated-timing` |
| Hand-off views read back | pass | pass: every port's model slack within 10.1 ps of the block's nominal slack (tolerance 12.0 ps); netlist, abstract, pins and corners pass | `make check-views` |

## Status

Run 15 is the release run of release 1.2.1. It built RTL cb73df0 from an
empty build folder with the flow of commit 8158d39, on 12 threads, and its
placement, clock tree and routes gave run 14's figures. Runs 14 and 15 are
the same design and flow, and their databases differ by one cell that
detailed placement mirrored.

Closed on run 15:
- Setup, hold, port skew, drop, power, DRC and LVS at sign-off, in both
  modes (`SIGNOFF PASS fse_encoder: 28 passed`), with the record check left
  out by `--record`. The figures written to `runs/signoff.csv` are run 14's
  to the last digit.
- Every own check of `make signoff` but the RC fit: scan flush, four-state
  reset, gated timing, SLVT share, floorplan, stage margins, drop and the
  views' read-back.
- The views' read-back. Run 14's miss came from the check, which chose its
  own reference register (7.9 ps either side of the mean clock arrival)
  instead of the constraints' (10.0 ps). With the constraints' register
  every port lies within 10.1 ps of the block against a 12.0 ps tolerance.
- The grid and placement stages' drop checks: 1.514% and 1.571%, at the
  kit's sheet resistances with the logic's power counted once, as in run
  14.
- CI time: the landing of commit 0b07f1f passed CI in 1,941 s (32 minutes),
  against about 38 minutes before the bench and the flow ran side by side.
  The aim of 20 minutes is not met.

Open:
- The RC fit (listed in `signoff/pending`). Five fits have missed the slack
  bar. The best on a signing run is run 14's: 27 of 500 endpoints over 15 ps
  (largest -30.8 ps), capacitance +0.1%, with the path fit of run 12. The
  cause is measured on run 14 (`make rc-routed`): the fitted values on the
  detailed routes read the same endpoints 27.4 ps slow on average, so the
  per-layer values carry a mean difference of about 26 ps between the global
  and the detailed routes, and the 27 endpoints left over are the spread of
  single paths about it, up to 31 ps, which per-layer values cannot follow.
- Run 15 was not one uninterrupted run. Its ECO stage was stopped by the
  kernel's out-of-memory killer when another clone's ECO checks took memory
  beside it, and `make signoff` was started again in the same folder, which
  redid the ECO stage and everything after it.
- ECO 1 (see below) is signed off on release 1.2's database, not on release
  1.2.1's, and `make signoff`, which now builds the release and then the
  ECO on it, has not run from a clean checkout.
- The power mesh adds straps on M7 beneath the M9 straps, a departure from
  power on M8 and M9 alone, for the reason given in the specification
  (DR-26).
- Placed cell count is 41% above the plan's 50,000. No function was cut.
- The reset synchronizer's two flops are not on a scan chain, so that its
  first stage feeds only its second.
- Mutants 20 and 29 of the all-module draw and 91 of the control draw
  survive (`runs/v01_mutants.rst`).
- The bench times section headers only for blocks with sequences and one
  normalizer lane. The header of a block with no sequences (11 edges) and
  the normalizer's run with more lanes were measured by probe runs on the
  RTL only (`runs/v02_interface_rules.rst`).
- With a random initial state, the framer's handshake assertions can fire
  in the cycles before the synchronous reset reaches the units. The bench
  runs from a zero state, and the netlist runs have no assertions.
- The release's ECO stage loses a few ps of its hold buffers in its
  reroute, and its retry after DRT-1231 destroys the wires of five nets, a
  clock leaf among them, on the same pin in runs 12 and 14. The reroute
  mends them to 0 markers.

## ECO 1

ECO 1 (specification, ECO 1) ANDs `in_ready` and `out_valid` with `rst_n`
and the inverse of the synchronizer's output, so that both handshakes are
low whenever `rst_n` is low, from power-up on. The frozen RTL, bench and
scripts stay as they are, and `make eco1` applies `eco/eco1.patch` (RTL and
constraints), `eco/eco1_bench.patch` and `eco/eco1_xcheck.patch` to a copy.
`make eco1-layout` makes the change on the released routed database: six
cells placed with no other cell moved, and the 11 changed nets routed in an
OpenROAD session of their own with every other wire held.

Run 16 made it on run 14's final database (`runs/r16_eco1.rst`):

| Check | Result |
|---|---|
| Cells added, nets rerouted | 6 (goal at most 8), 11 (goal at most 13); router 0 markers |
| `rst_n` to each port in `func`, pin to pin at SS | 277.9 and 277.6 ps (bound 596 ps) |
| Synchronizer to each port at SS | 413.6 and 407.2 ps (bound 420 ps) |
| Setup, hold (flow's own, extraction) | +13.7 ps at SS, +7.7 ps at FF, as in run 14 |
| Reset bench, power-up and mid-traffic | patched RTL 20 of 20 and 16 of 16; final netlist 4 of 4 and 4 of 4; frozen RTL fails 13 of 20 and 16 of 16 |
| Bench, coverage, mutants on the patched copy | 12 of 12 runs, 99.2% lines, 98.2% branches, 28 of 30 and 19 of 20 (`make eco-function`) |
| Scan flush on the final netlist | 8 chains flush |
| Views with both `rst_n` arcs | `make eco1-check-views` passes, arcs 256.0 and 255.8 ps at 10 fF |
| `signoff run signoff/fse_encoder_eco1.toml`, frozen table in both modes | **fail**: `routing` finds 3 corner-spacing markers on M3 between rerouted nets and held neighbours; frozen (both modes' database against release 1.2's), crossings, equiv, lvs, slack, gatesim 24 of 24 and every other check that had ended passed; drc, mutants and goals were still running when this landed |

Two changes were made to the plan after layout, both in the
specification. The inverter of `reset` now sits at the nearest branch pin,
because beside the gate its input wire slowed the synchronizer-to-port
path to 464 ps. The 596 ps bound now holds in `func` only: through the
synchronizer's bypass, which only `scan_mode` opens, `rst_n` reaches the
ports in 647 ps behind the release's hold buffers, and the tester times
that path on the 10 ns shift clock. The port use of `rst_n` is listed as a
comment in the ECO's configuration, because the crossing check follows
asynchronous inputs to registers and an entry for it matched nothing.

Open for ECO 1: the router of the held session did not keep the new wires
to the corner-spacing rule against the held wires, which the sign-off's
routing check found at three places (`runs/r16_eco1.rst`). Its database
is made on release 1.2 (run 14), while release
1.2.1 (run 15) differs by one mirrored cell, so the ECO release 1.2.1-eco1
exists only once `make signoff` has built both from a clean checkout. The
review's pulse runs keep four failing runs by design (1-cycle pulses and
glitches, which the interface forbids, DR-28 and DR-29).

## Releases

Release 1.2.1 is commit 8158d39, with the figures of run 15. `make signoff` failed on the RC fit alone, so `signoff run --release` was not run: the RC fit stays in `signoff/pending`.
Release 1.2 was commit d45264f (run 14), whose `make signoff` failed the
views' read-back through the check's own fault. Release 1.1 was commit
819ae64 (run 12) and release 1.0 commit 8180bec (run 11)
(`doc/release_notes.rst`).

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
| `make ci` | the test command: model checks; bench, coverage and mutants through `signoff` beside the flow through global placement with its checks; the early sign-off; the four-state reset check |
| `make place` | synthesis, floorplan, power grid (with its drop check at the bumps) and placement into `build/flow/` |
| `make final views` | clock tree, routing, ECO, finish and the hand-off views in `build/views/` |
| `make signoff` | the whole flow, `signoff run` and the project's own checks on the release (`make signoff-release`), then ECO 1 on it with its own sign-off and checks (`make signoff-eco1`) |
| `make scan-flush` | shifts a pattern through all eight scan chains of a netlist |
| `make xcheck` | four-state reset simulation of the RTL and the synthesized netlist |
| `make gated-timing` | checks that every register behind a clock gate has a hold check in scan shift |
| `make rc-fit`, `make rc-fit-paths`, `make rc-split`, `make check-rc-fit` | fits per-layer and clock R and C to the routed block's extraction, net by net or to the worst setup paths, splits the slack differences by part, and compares the fit with the extraction |
| `make check-margins` | holds each stage's worst slack less its margin against the signed-off slack |
| `make check-views` | reads the views back as integration will and holds them to the database and the port budgets |
| `make layout-picture` | draws `runs/layout.png` from a stage's database |
| `make power-sources`, `make ir` | copies the grid stage's bump feed points into the sign-off configuration; solves the final block's drop at the workload's power |
| `make drop-demo` | runs the grid's and placement's drop checks with a 1% limit, and passes only if both fail |
| `make rc-routed` | times the 500 worst endpoints on the global-route estimate and on the detailed routes at the fitted values |
| `make eco1`, `make eco-reset`, `make eco-review`, `make eco1-layout`, `make eco1-views`, `make eco1-check-views` | ECO 1: the patched copy's synthesis and checks, its reset bench, the review's pulse runs (4 of 18 fail, on the 1-cycle pulse and the glitches that the interface forbids, DR-28 and DR-29), the layout on the released database, and the ECO's views with their read-back |

Each `*-demo` target next to a check (`scan-flush-demo`, `xcheck-demo`,
`gated-timing-demo`, `check-views-demo`, `eco1-check-views-demo`, `eco1-ports-demo`) runs it on a broken input and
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
- `doc/release_notes.rst`: releases 1.2.1, 1.2, 1.1 and 1.0, what they hold and what stays open
- `runs/`: the run table and a record of each run that decided something
