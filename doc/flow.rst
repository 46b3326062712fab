Layout flow
===========

The layout flow takes ``fse_encoder`` from its RTL to a filled GDS and the
hand-off views on the ASAP7 kit. Yosys synthesizes the block, OpenROAD
places, routes and times it, and KLayout streams the GDS. Every stage is a
make target that reads the checkpoint of the stage before it from
``build/flow`` and writes its own, so you can stop after any stage, read its
reports and go on. The flow was written for this block. This guide
explains how it works and what you must change to bring up another block on
it.

Figures in this guide come from the run records in ``runs/`` and name their
run. Run 10 (``runs/r10_full_pass.rst``) is the only run that went from
synthesis to GDS and through sign-off.

Before you start
----------------

You need the tools that the README lists, ``FLOW_HOME`` set to the
installation that holds ``platforms/asap7``, and ``PDK_ROOT`` set to the
ASAP7 PDK.

``build/`` holds every result and is rebuilt from the committed files, so it
is never committed. Make it a symbolic link to a folder on a cache or
scratch disk before the first run. The checkpoints, extractions and GDS of a
full run are large, and a trial in a build folder of its own (as run 9 was)
doubles them.

The Makefile exports ``TOP``, ``KIT``, ``OUT``, ``SDC``, ``OUTLINE`` and
``RTL_FILES``, and ``flow/back_end.mk`` adds ``VIEWS`` and ``RC_FITTED``.
You can set any of them on the command line, for example
``make place OUT=build/trial`` for a trial that leaves ``build/flow`` alone.
The sign-off configuration (``signoff/fse_encoder.toml``) reads its netlist,
database and GDS from ``build/flow``.

Technology set-up
-----------------

``make setup`` runs ``scripts/setup_kit.py``, which reads the installed kit
and writes ``build/kit/kit.tcl``. Every stage takes its technology from that
file, and no stage names a kit path of its own. The script also writes
``build/kit/dont_use.txt``, which gives the reason for each barred cell.

The script collects the technology LEF (``asap7_tech_1x_201209.lef``), the
cell LEF and GDS of the LVT, RVT and SLVT libraries, the NLDM Liberty of the
AO, INVBUF, OA, SIMPLE and SEQ groups at SS, TT and FF, the LEF and Liberty
of the two memories and the platform's OpenRCX rules. It unzips the Liberty
into ``build/kit/lib``, because ABC reads no gzip. A cell is known only when
it appears in both the Liberty and the LEF. The script stops when a kit file
is missing, when the SS Liberty is not at 0.63 V and 100 C, when a barred
pattern matches no known cell, or when a named cell is missing from the LEF.

===============  =================================================  ============================================================================
Item             Value                                              Reason
===============  =================================================  ============================================================================
corners          SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C     stages time SS and FF, the views are written for all three
signal routing   M2 to M7                                           M1 holds the cell pins and the rails
clock routing    M4 to M7
power            M8 and M9 (with M1, M2 rails and M7 straps)        the grid of ``flow/pdn.tcl``
pin layers       M5 on the north and south edges, M4 east and west  this block has no pins east or west
barred cells     ``*x1p*``, ``*xp*``                                the kit's own bar, to ease congestion
barred cells     ``DFFHQx4_*``                                      no scan twin, so it could never join a chain
barred cells     ``DFFLQ*``, ``SDFL*``, ``DHL*``, ``DLL*``          falling-edge flops and latches, which the design has no use for
barred cells     RVT ``XOR2x*`` and ``XNOR2x*``                     the kit's FF view of RVT SIMPLE is a later release whose arcs don't match SS
barred cells     ``ICG*`` except ``ICGx1_ASAP7_75t_R``              the scan checks expect this one clock gate
held back        ``SDFH*``                                          scan flops come in only by the swap after global placement
tie cells        ``TIEHIx1``, ``TIELOx1`` (LVT)
tap and end cap  ``TAPCELL_ASAP7_75t_L``, 25 um apart
fill             ``DECAPx10`` to ``DECAPx1``, ``FILLER``,           the finish stage offers each in LVT, RVT and SLVT, so
                 ``FILLERxp5``                                      a filler matches the implant of its neighbours
clock tree       ``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f``
                 (LVT), root ``BUFx16f``
clock inverters  ``CKINVDCx8``, ``x12``, ``x16`` (LVT)              written to ``kit.tcl``, not passed to the tree builder
port buffer      ``BUFx2_ASAP7_75t_L``                              inserted by synthesis on every port
SLVT             barred except in setup repair, at most 28% of
                 the cells
===============  =================================================  ============================================================================

Synthesis maps to LVT and RVT only. The stages bar SLVT with the rest of the
barred cells (``bar_cells`` in ``flow/common.tcl``), free it only around
``repair_timing -setup`` in placement, clock tree, global route and ECO, and
bar it again afterwards. Every stage ends with ``check_slvt_share``, which
fails the stage when SLVT passes the cap, and ``make slvt-share`` counts the
netlist view the same way. Run 5 placed 22 SLVT cells of 71,427, and run 10
ended with 65 of 79,198 (0.1%).

The memories (``fakeram_256x128`` and ``fakeregfile_128x64``) and the clock
gate are named in ``scripts/setup_kit.py``. Everything else in the table is
a choice about the kit and carries over to another block. Note that the
set-up stamp covers only ``scripts/setup_kit.py``, so a kit installed again
at the same paths is not read again. Delete ``build/kit`` after a kit update.

Stages
------

A new block uses the stages in this order. ``make place`` runs synthesis to
placement, ``make final`` runs on to the finished database, and
``make back-end`` adds the views.

=========  =================================================  =========================  ===========================================================
Target     Scripts                                            Settings                   Writes into ``build/flow``
=========  =================================================  =========================  ===========================================================
setup      ``scripts/setup_kit.py``                                                      ``build/kit/kit.tcl``
synth      ``flow/synth.tcl`` (Yosys)                         ``synth.tcl``              ``synth.v``, ``reports/synth_stat.txt``
floorplan  ``flow/floorplan.tcl``, ``scripts/pin_order.tcl``  ``floorplan.tcl``,         ``floorplan.odb``
                                                              ``outline.tcl``
pdn        ``flow/pdn.tcl``, ``flow/drop.tcl``                ``pdn.tcl``, ``drop.tcl``  ``pdn.odb``, ``power_sources.toml``,
                                                                                         ``reports/pdn_drop.txt``
place      ``flow/place.tcl``, ``scan_swap.tcl``,             ``place.tcl``,             ``place_global.odb``, ``place.odb``,
           ``scan_stitch.tcl``                                ``margins.tcl``            ``reports/place_*``
cts        ``flow/cts.tcl``                                   ``cts.tcl``                ``cts.odb``, ``reports/cts.metrics``
groute     ``flow/groute.tcl``                                ``groute.tcl``             ``groute.odb``, ``reports/groute_congestion.rpt``
route      ``flow/droute.tcl``                                ``droute.tcl``             ``route.odb``, ``route.spef``, ``reports/route_drc.rpt``
eco        ``flow/eco.tcl``                                   ``eco.tcl``                ``eco.odb``, ``eco.spef``
final      ``flow/finish.tcl``, ``scripts/stream_gds.py``     ``finish.tcl``             ``final.odb``, ``final.def``, ``final.gds``, ``final.spef``
views      ``flow/views/*.tcl``                                                          ``build/views/``
=========  =================================================  =========================  ===========================================================

Settings files are in ``flow/settings``. The back-end stages from the clock
tree on also read ``flow/back_end.tcl`` and ``flow/settings/extract.tcl``,
and they run one OpenROAD session at a time on 8 threads, under a lock on
``build/flow/back_end.lock``.

Every stage from the clock tree on ends with ``report_stage``, which writes
``reports/STAGE.timing`` and a metrics line in ``reports/STAGE.metrics``.
The line gives setup and hold slack at SS and FF, the spread of the port
registers' clock arrival around the mean, the global-route overflow, the
router's markers, the standard-cell area and the run time.
``flow/place_report.tcl`` writes the same line for the placement when
``make check-margins`` asks for it. Run 10's detailed route, for example:

.. code-block:: text

   metrics: route wns_ss=22.0 tns_ss=0.0 wns_ff=314.6 tns_ff=0.0 hold_ss=17.1 hold_ff=0.6 port_skew=27.5 overflow=na drc=0 area=10367.3

Synthesis
~~~~~~~~~

Synthesis reads the RTL with ``read_slang``, keeps the ``clock_gate``
wrapper as a black box and maps it to the ICG cell. It maps register arrays
to flops before it optimizes, so that every flop keeps the name of its array
element, which sign-off's register-by-register comparison with the RTL
matches on. It maps each unit's reset register (``u_*.reset``) to a flop of
its own, and it keeps every register during elaboration, so that
``opt_merge`` folds no two registers of different units into one. ABC maps
the logic at SS against the full 1,111 ps period, with ``BUFx2`` driving
every input and 3.898 fF on every output. The stage fails on any problem
that ``check -assert -mapped`` finds.

Floorplan
~~~~~~~~~

The outline is sized once. When ``flow/settings/outline.tcl`` is missing,
the floorplan stage computes the core from the synthesized cell and macro
area at the starting utilization (52%), the aspect ratio (2:1) and the core
margins, and writes the file. Commit it, so that later runs keep the same
outline, and delete it only to size the outline again. This block's die is
259.74 x 129.87 um with a 248.94 x 124.47 um core (run 10).

The stage then places the macros, the pins and the taps and cuts the rows
around each macro's halo. The macro placement is written out in
``flow/floorplan.tcl`` for this block's nine memories, and the pin order is
set by ``flow/settings/floorplan.tcl`` and placed by ``scripts/pin_order.tcl``.

Placement
~~~~~~~~~

Placement swaps every ``DFFHQNx*`` flop for the SDFH scan flop of the same
drive and flavour, leaves the two flops of the reset synchronizer alone,
and fails when any other plain flop is left. It places globally with timing
at 0.55 target density and one site of padding each side of a cell, then
stitches ``place(chains)`` chains by location and saves
``place_global.odb``, where CI stops. It then buffers the ports, spreads
the tie cells, repairs slew, capacitance and fanout, and repairs setup to
its margin. Before it ends, it estimates congestion with a global route
that is not kept, and it checks the static drop (see `Power grid and
drop`_). Run 10's placement gave +35.2 ps of setup slack at SS with an
ideal clock.

Clock tree
~~~~~~~~~~

The memories' clock pins are taken off the clock net before the tree is
built. Left on it, the tree builder gives the memories a tree of their own
that clocks them well before the registers, which costs hold buffers on
every memory input. After the tree is built, each memory is hung on the
register tree where the nearest leaf buffer is fed, through a tap buffer
there and a drive buffer 3 um from its pins. A memory that lands more than
40 ps after the registers' mean at SS is then tapped a level higher, up to
three levels. The stage then repairs setup to its margin and hold to 10 ps
past zero at both corners. In run 10 the tap buffers were never inserted,
because the drive buffer was looked up by a name that ``insert_buffer`` had
numbered. In run 11 the memories landed 130 to 150 ps late before the fix,
and -11 to +35 ps after it, and the stage ended at +19.9 ps of setup and
+11.5 / +6.7 ps of hold (SS / FF).

Global and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~

Global route holds back capacity on each layer (M2 0.65 to M7 0.10), which
moved a quarter of the M2 and M3 demand up to M5 and M6 in run 9, and fails
on any overflow. It repairs on the routed estimate, setup to its margin and
hold to 10 ps. The kit's technology LEF has no antenna rules and the kit has
no diode cell, so the antenna check finds nothing.

Detailed route runs up to 64 passes and fails on any marker left. It saves
the database before extraction, because extraction drops the router's
patches. It extracts with OpenRCX and the cut resistances of
``flow/settings/extract.tcl``, as sign-off does, writes ``route.spef`` and
times on that file read back, because timing on the extraction held in the
session read more setup slack than the same SPEF read back. Run 10
converged to 0 markers in 88 minutes.

ECO and finish
~~~~~~~~~~~~~~

The ECO stage times on ``route.spef`` and repairs only what is left. Setup
below the ECO margin is first repaired in place. The stage takes the
slowest cell of the worst path, swaps it to its SLVT twin through the
database and times again, until the margin is met or no cell on the worst
path has a twin left (at most ``eco(swap_limit)`` swaps). An SLVT cell has
the same outline and pins as its RVT and LVT twins, which the stage checks
before each swap, so every wire stays and the route stage's extraction
still holds. The swap is not left to the resizer, because its incremental
global route rips up every net that it touches and so forces a detailed
route of the whole block. In run 11, three swaps took setup from -7.3 to
+5.9 ps and every one of the 77,958 routed nets kept its wires.

Only negative setup after the swaps, hold below ``eco(hold_margin)`` (10
ps), or slew and capacitance misses make the stage repair with the
resizer and route again. Hold is repaired up to its margin rather than
only below zero, because the flow, which times SS and FF in one session,
read a port path's hold 5.0 ps above sign-off in run 12.
Note that the router then passes over the whole block (about 25 minutes a
pass in run 11). When it stops on a pin without an access point
(DRT-1231), which can happen on a net that no repair touched, the stage
destroys the wires of that cell's nets and routes again, up to
``eco(route_attempts)`` times. In run 12 the stage repaired 174 endpoints
with 172 hold buffers, the router stopped once on the scan-enable pin of a
flop that no repair had touched, and the second route, after the wires of
that flop's five nets were destroyed, ended with no markers in 54 minutes.
The hold buffers were placed for 10 ps on the global-route estimate, and
the extraction after the route read 6.7 ps at FF.

The finish stage fills the rows, writes the database and the DEF, streams
the GDS through KLayout with the memories as black boxes (the kit ships no
layout for them), and extracts and times the block once more. The router's
DRC check of the whole block was taken out of this stage after it ran out
of memory at 49 GB in run 10, so the fill is judged by the kit's DRC deck in
sign-off only.

Views
~~~~~

``make views`` writes the hand-off views into ``build/views``. Each
corner's Liberty model and SPEF come from a session with only that corner
loaded, because a second corner would lend its clock-to-output to the view.
The model is written from the functional constraints without
``set_driving_cell`` and ``set_load``. ``write_timing_model`` folds the
clock port's driving cell into every arc, and it times each output at the
constraints' load and then adds the output driver's delay from no load up
to the table's load, so a load left in the constraints is counted twice
(30 ps at SS on ``in_ready`` with 10 fF). The top level would count the
driving cell twice too. The tree's latency is inside the arcs. The views are listed in
:doc:`integration`.

Checks
------

===================  =============================================================  =================================  =====================
Target               What it checks                                                 Reads                              Bad-input target
===================  =============================================================  =================================  =====================
``ci``               model, vectors, ``function``, ``ci-flow``, ``early``,          the committed files
                     ``xcheck``, in that order
``function``         sign-off's bench, coverage and mutants                         RTL, bench, ``design.json``
``ci-flow``          ``scripts/check_floorplan.tcl`` on the globally placed block   ``place_global.odb``
``early``            sign-off's constraint and tap checks on that block             ``place_global.odb``
``check-floorplan``  constraints, outline, utilization, macros, keep-outs, pins,    ``place.odb``                      run 10 (constraints)
                     layers, supplies, scan chains, SLVT cap
``xcheck``           no control output is X or Z from the fourth edge of reset on,  RTL, ``synth.v``                   ``xcheck-demo``
                     in four-state simulation
``scan-flush``       a pattern shifts through each of the eight chains              a netlist (``NETLIST``)            ``scan-flush-demo``
``gated-timing``     every D and SI pin behind a clock gate has a hold check in     ``final.odb``                      ``gated-timing-demo``
                     ``scan_shift``
``rc-fit``           fits per-layer R and C to the routed block's extraction        ``route.odb``, ``route.spef``
``check-rc-fit``     the fit against that extraction                                ``route.odb``, ``route.spef``      run 10
``check-margins``    each stage's slack less its margin against sign-off            metrics, sign-off's report         run 10 (global route)
``slvt-share``       SLVT share of the netlist view                                 ``build/views/fse_encoder.v``
``power-sources``    copies the grid's bump feed points into ``signoff/``           ``build/flow/power_sources.toml``
``ir``               static drop at the workload's power                            ``final.odb``, sign-off's power
``signoff``          the whole flow, ``signoff run``, then ``scan-flush`` on the    ``final.odb``
                     final netlist, ``xcheck``, ``gated-timing``,
                     ``check-rc-fit``, ``check-margins``, ``slvt-share`` and the
                     floorplan check on the final database
===================  =============================================================  =================================  =====================

``make signoff`` runs every step even when one fails, and fails at the end
with the list of the steps that failed. Each bad-input target writes a
broken copy of the check's input (a chain with one SI pin moved, the flop
behind ``out_valid`` without its reset, ``scan_enable`` held at 1) and
passes only when the check fails on it. Of these, only the gated-timing
case is in a run record (run 9). ``check-rc-fit``, ``check-margins`` and the
floorplan check's constraints item failed on run 10's real results.
``slvt-share`` and the floorplan check's other items have never been seen
to fail.

The own checks on the final databases of runs 11 and 12 gave these
results:

===============  ==========================================  ============================================
Check            Run 11                                      Run 12, after its ECO
===============  ==========================================  ============================================
scan flush       all 8 chains flush                          all 8 chains flush
gated timing     pass                                        pass, 12,902 inputs
SLVT share       16 of 77,271 cells, cap 28%                 75 of 77,595 cells
RC fit           +4.0%, 298 of 500 endpoints over 15 ps      +1.1%, 385 of 500 endpoints over 15 ps
stage margins    fail at placement (8.3 against up to 5.9)   pass (window -12.2 to +17.8 ps)
floorplan check  pass                                        pass
views read-back  fail on the outputs (up to 46 ps)           pass (within 8.6 ps, tolerance 12.1)
``make ir``      not run                                     1.50% VDD, 0.70% VSS
===============  ==========================================  ============================================

Reruns and the build folder
---------------------------

Each stage has a stamp, ``build/flow/STAGE.hash``. The stamp's rule always
runs, and it calls ``scripts/stamp.py`` with the stage's inputs, which hashes
the name and content of every input in a fixed order and rewrites the stamp
only when the hash has moved. Make reruns a stage only when its stamp is
newer than its checkpoint. As a result:

- A stage reruns when the content of any of its inputs changes, and the
  stages after it rerun when its checkpoint changes.
- Touching a file, or a checkout that changes only its date, reruns
  nothing.
- A missing input stops make with ``stamp: missing input PATH``.
- A stage that fails leaves no checkpoint (``.DELETE_ON_ERROR`` with
  ``pipefail``), so the next ``make`` runs it again.
- To force a stage, delete its stamp.

============  ===========================================================================================
Stage         Inputs besides the checkpoint before it
============  ===========================================================================================
synth         ``flow/synth.tcl``, its settings, ``flow/clock_gate_map.v``, ``flow/reset_flop_map.v``,
              ``kit.tcl``, the RTL
floorplan     ``flow/floorplan.tcl``, its settings, ``scripts/pin_order.tcl``, ``outline.tcl``, common
pdn           ``flow/pdn.tcl``, ``flow/drop.tcl``, their settings, ``signoff/power_sources.toml``, common
place         ``flow/place.tcl``, ``scan_swap.tcl``, ``scan_stitch.tcl``, ``flow/drop.tcl``, the place,
              margins and drop settings, common
cts to final  the stage's script and settings, ``flow/back_end.tcl``, ``extract.tcl``, common (the ECO
              also reads ``route.spef``, the finish ``scripts/stream_gds.py``)
views         ``flow/views/*.tcl``, ``flow/back_end.tcl``, ``extract.tcl``, ``constraints/func.sdc``,
              ``constraints/scan_shift.sdc``, ``kit.tcl``
============  ===========================================================================================

The common inputs are ``flow/common.tcl``, ``flow/settings/rc.tcl``,
``flow/settings/rc_fitted.tcl``, the flow constraints and ``kit.tcl``. A
change to any of them reruns everything from the floorplan on, but not
synthesis. After run 10, for example, the flow constraints gave ``rst_n``
an input delay, so the next ``make`` reruns from the floorplan.

Wire parasitics before routing
------------------------------

The stages before detailed route estimate their wires. Placement and the
clock tree estimate every signal net from its Steiner tree with one
resistance and capacitance per micron, and global route estimates from its
routes with values per layer. ``flow/settings/rc.tcl`` takes both from ``flow/settings/rc_fitted.tcl``,
which was fitted to OpenRCX extraction of this block, in place of the
platform's ``setRC.tcl``. The clock wires get a line of their own, fitted
from the clock nets' extraction (run 12 on; run 11 and earlier estimated
them on M5, because the platform's average of 51 ohm/um overstates the
tree's insertion delay). It also gives M8 and M9 the extraction rules' resistance, because the kit gives
them none and the drop analysis stops without it (PSM-0021).

``make rc-fit`` runs ``scripts/fit_rc.tcl`` on the routed database. The
estimate is linear in each layer's values, so an estimate with one layer at
1 fF/um and the others at almost nothing gives every net's global-route
length on that layer. The script does that for M1 to M7, measures the
estimate's via resistance at the extraction's cut values, and measures the
placement's Steiner lengths the same way. ``scripts/fit_rc.py`` then pairs
each net with its extraction in ``route.spef`` and solves for the per-layer
capacitance and resistance by least squares, with the via resistance taken
out of the extracted resistance. A layer that carries under 0.5% of the
wire, or whose value fits to zero or less, keeps its value. The placement
values are the extracted totals of the signal nets over their Steiner
length, and the clock nets, which are routed with wider spacing, get their
own values the same way. ``make rc-split`` splits each endpoint's slack
difference between the extraction and the fitted estimate into the clock
part (the capture clock less the launch clock, which move together) and
the data part, so that you can see which part to fit.

The net-by-net values below were fitted to run 11, on 77,958 nets and
597,873 um of global route, and run 12 used them. Run 14 uses the path fit
described further down:

=====  =====  ======================  ======================
Layer  Share  Run 10's fit            Run 11's fit
               (ohm/um, fF/um)        (ohm/um, fF/um)
=====  =====  ======================  ======================
M2     29.4%  24.62, 0.1225           16.13, 0.0976
M3     22.3%  32.77, 0.1410           36.23, 0.1502
M4     21.0%  17.01, 0.1573           18.15, 0.1641
M5     12.6%  18.81, 0.1782           19.23, 0.1744
M6     13.1%  14.12, 0.1607           13.76, 0.1629
M7     1.6%   12.55, 0.1873           12.37, 0.1899
clock         M5                      24.08, 0.1542
=====  =====  ======================  ======================

``make check-rc-fit`` takes the 500 worst setup endpoints on the extracted
parasitics, times them again on the fitted estimate, and fails when any of
them moves by more than 15 ps or the total wire capacitance differs from
the extraction by more than 5%. On run 10 the capacitance was within the bar
(90.7 pF against 87.6 pF extracted, +3.5%), but 176 of the 500 endpoints
were more than 15 ps off, the largest by +54.3 ps, with the fit compared
to the same extraction it was fitted to. Run 11 used run 10's fit (298 of
500 over, +4.0%) and run 12 used run 11's (385 of 500 over, +1.1%). On both,
the data part carries the difference (run 12: 23.6 ps optimistic on
average, clock part -2.1 ps). A least-squares fit of every net's totals
lets the many short nets decide the values, so it matches the capacitance
but not the critical paths.

``make rc-fit-paths`` fits the path delays instead. ``scripts/fit_rc_paths.tcl``
takes the 500 worst setup endpoints on the extraction, as the check does,
times them on the estimate with the values in use, and again with each
layer's R and then its C raised by 20% (M2 to M7, 13 estimates in about 15
minutes). ``scripts/fit_rc_paths.py`` then solves a damped least squares
for the relative change of each value that brings the estimated slacks to
the extracted ones, with the total wire capacitance held to the
extraction's. The damping (1% of the mean squared sensitivity) keeps the
values finite, and without it M7's capacitance fits below zero. The script
times the endpoints once more on the fitted values and reports the result.
Like ``make rc-fit``, it writes ``flow/settings/rc_fitted.tcl`` unless
``RC_FITTED=`` names another file.

=================================  ========  =================  ===========
Fit, checked on                    Largest   Over 15 ps of 500  Capacitance
=================================  ========  =================  ===========
run 11's fit, run 12 (as used)     +44.5 ps  385                +1.1%
path fit from run 12, run 12       -32.0 ps  37                 0.0%
run 11's fit, run 11               +44.1 ps  287                +1.2%
path fit from run 12, run 11       -51.8 ps  163                0.0%
path fit from run 12, run 14       -30.8 ps  27                 +0.1%
=================================  ========  =================  ===========

On run 12 the mean difference fell from +23.1 to +0.2 ps. Run 11's
database was not used for the path fit, so its row shows how the fit
carries to another placement of the block. Run 14 used the fit from
placement on, and its row is the check on the run's own routes.

The path fit moves the values far from a wire's physical R and C (M2's
capacitance -40%, M3's resistance +77%), because it also absorbs the
difference between the global routes and the detailed routes on each
layer. Run 14 is the first routed run that used it (global route from
placement on, with a margin of 10 ps). ``make rc-routed`` splits the
difference that is left on such a run. ``scripts/rc_routed.tcl`` times the
500 worst endpoints of the routed database on the global-route estimate at
the fitted values, and again on the detailed routes' own wires extracted
with the kit's rules scaled layer by layer by the fit's change from the
net-by-net fit (M2 to M7, coupling, fringe and resistance). The net-by-net
fit matched the extraction on this block, so the scaled rules give the
detailed routes the fitted values, with the rules' dependence on the
neighbours kept. On run 14's routed database, before its ECO:

=============================================  =========  ========  =================
Timing of the same 500 endpoints               Mean       Largest   Over 15 ps of 500
=============================================  =========  ========  =================
global-route estimate, fitted values           -1.0 ps    -30.8 ps  27
detailed routes, fitted values                 -27.4 ps   -49.9 ps  398
detailed routes, extraction (reference)        0          0         0
=============================================  =========  ========  =================

Both extractions give the block the same wire capacitance (84.1 and 84.3
pF). The fitted values on the detailed wires read the paths 27.4 ps slow,
and the global routes at the same values read them 26.4 ps faster than
that. The per-layer values therefore carry a mean difference between the
global and the detailed routes of about 26 ps, mostly through the raised
resistance of M2 to M5, and they are right only for the global routes.
What they cannot carry is the spread about that mean on single paths, up
to 31 ps either way on 27 endpoints, and that is what the stage margins
must carry. On run 14 the worst slack moved only 1.9 ps from global to
detailed route.

To fit a new block:

#. Run the flow to ``make route`` with the values in the repository, which
   are this block's and serve only as a start.
#. Run ``make rc-fit``, which rewrites ``flow/settings/rc_fitted.tcl``
   (``RC_FITTED=`` writes it elsewhere), and ``make check-rc-fit``.
#. Commit the fitted file. It is an input of every stage from the
   floorplan on, so the next ``make`` reruns from the floorplan.
#. When that run has routed, run ``make check-rc-fit`` again, which now
   tests the fit on a placement that used it. Fit again if it fails.

Stage margins
-------------

Each stage that repairs setup does so to a margin above zero, which stands
for what the stage's estimate misses against sign-off. The margins are set
in ps as ``margins(STAGE)`` in the stage's settings file, except the
placement's, which is in ``flow/settings/margins.tcl``:

======  ======  ===========================================================
Stage   Margin  Covers
======  ======  ===========================================================
place   55      the 45.6 ps that run 11 lost from placement to sign-off
cts     37      the 27.2 ps lost from the clock tree
groute  29      the 19.3 ps lost from global route
route   10      nothing lost, since the stage times on sign-off's extraction
eco     10      nothing lost, as for the route
final   10      nothing lost, as for the route
======  ======  ===========================================================

Each margin is the loss plus a guard of 10 ps, so that a stage's slack less
its margin predicts the signed-off slack 10 ps low (:doc:`specification`,
section Stage margins). Run 11 used the earlier margins (30, 20, 10, 5, 5
and 2 ps).

``make check-margins`` runs ``scripts/check_margins.py``, which reads every
margin (and fails on one set twice), each stage's worst setup slack over SS
and FF from its metrics line, and the signed-off setup slack from
``build/signoff/fse_encoder/report.json``. A stage passes when its slack
less its margin lies between the signed-off slack and 30 ps below it. Put
the other way, each margin must lie between the stage's measured
difference to sign-off (its slack less the signed-off slack) and 30 ps
more. A margin below that range lets the stage pass paths that sign-off
fails, and one above it makes the stage repair paths that sign-off would
pass.

Run 11 was signed off at +5.9 ps, so the window was -24.1 to +5.9 ps:

======  ===========  ======  =================  ==============
Stage   Stage slack  Margin  Slack less margin  Margin allowed
======  ===========  ======  =================  ==============
place   +38.3        30      +8.3               32.4 to 62.4
cts     +19.9        20      -0.1               14.0 to 44.0
groute  +12.0        10      +2.0               6.1 to 36.1
route   -7.3         5       -12.3              -13.2 to 16.8
eco     +5.9         5       +0.9               0.0 to 30.0
final   +5.9         2       +3.9               0.0 to 30.0
======  ===========  ======  =================  ==============

Placement missed by 2.4 ps. Run 10 (signed off at +22.0 ps) missed at
global route by 0.2 ps. Run 12, with the margins above, was signed off at
+17.8 ps, and every stage fell inside its window of -12.2 to +17.8 ps:

======  ===========  ======  =================  ==============
Stage   Stage slack  Margin  Slack less margin  Margin allowed
======  ===========  ======  =================  ==============
place   +57.6        55      +2.6               39.8 to 69.8
cts     +46.2        37      +9.2               28.4 to 58.4
groute  +34.0        29      +5.0               16.2 to 46.2
route   +17.6        10      +7.6               -0.2 to 29.8
eco     +17.8        10      +7.8               0.0 to 30.0
final   +17.8        10      +7.8               0.0 to 30.0
======  ===========  ======  =================  ==============

To set the margins of a new block, start from these values, run to
``make final``, sign off and run ``make check-margins``. Move each margin
that falls outside into its range. A new margin changes what the stage repairs
and so its own slack, so run the flow and the check once more. The settings
file is an input of its stage, so the run restarts there.

Power grid and drop
-------------------

``flow/pdn.tcl`` builds a mesh on M7 to M9 over the M1 and M2 rails, and a
grid of its own over each memory. :doc:`specification`, section Power,
derives its sizes from the bump current and the drop budget.

===============  ===  ==========  ==========  ===========================================
Layer            Dir  Width (um)  Pitch (um)  Connects
===============  ===  ==========  ==========  ===========================================
M1, M2 rails     H    0.018       row         M2 to M7 stacks under each M7 strap
M5 (memories)    V    0.216       1.92        every M4 supply pin of the memory, up to M8
M7               V    0.544       6.48        under each M9 strap of the same net
M8               H    1.6         6.48        M7 and M9 at every crossing of its net
M9 (block pins)  V    1.2         6.48        M8, and the bumps
===============  ===  ==========  ==========  ===========================================

V1 to V7 use a cut pitch of 78 nm and V8 one of 114 nm, because pdngen's
own arrays put V6 cuts 34 nm apart against the deck's 45 nm. The stage
checks both nets with ``check_power_grid``.

Bump feed points
~~~~~~~~~~~~~~~~

``flow/drop.tcl`` lays out each rail's bump grid from
``flow/settings/drop.tcl`` (16 um pads on a 50 um grid, VDD from (25, 15),
VSS from (50, 15)). Under each bump, every M9 strap of that net gets three
feed points, at the bump's centre row and at its two edges. A bump with no
strap of its net under it stops the stage. The grid stage writes the points
for sign-off into ``build/flow/power_sources.toml`` and for OpenROAD into
``reports/bumps_VDD.vsrc`` and ``reports/bumps_VSS.vsrc``.

The stage then compares its file with ``signoff/power_sources.toml`` and
fails when they differ, so that sign-off never feeds a grid other than the
one built. After a change of the grid or the bumps, run ``make pdn``, let it
fail, run ``make power-sources`` to copy the new points into ``signoff/``
and run ``make pdn`` again. The copied file is an input of the grid stage,
so the stage runs again and passes.

Drop check
~~~~~~~~~~

The grid stage and the placement stage solve both rails fed at the bumps
and fail when either drops more than 2.5% of 0.70 V (17.5 mV). Each stage
writes a power table in the columns of sign-off's instance power
(``reports/pdn_drop_power.tsv``, ``reports/place_drop_power.tsv``) and
runs ``flow/ir.tcl`` on its saved database in an OpenROAD session of its
own, which reads no Liberty. ``make ir`` runs the same script on the final
database with sign-off's power table after sign-off's power run.

- The grid stage's table holds the memories at their Liberty power, and
  the solve adds 3 mW for each 256 x 128 and 1.5 mW for each 128 x 64.
- Placement adds 20 mW of logic spread by cell area, which
  :doc:`specification`, section Power, derives from the workload.
- Every metal takes the kit's resistance at its minimum width, read from
  the platform's ``setRC.tcl`` as sign-off takes it, and M8 and M9 take
  0.401 ohm a square. The solve prints the sheet resistance of every
  layer as the solver reads it.

The solve's session must not read Liberty, because the solver adds every
cell's own timer power to the power set on it (3.2 W without a clock) and
reports only the set total. The solve fails when its total differs from
the table's. Without Liberty it also sets the command units (kohm, um) that
``set_layer_rc`` assumes, or the resistances would be taken 1e9 times too
low. The stage's own session keeps the estimate's fitted per-layer values,
and placement reports its setup slack before and after the solve and fails
if they differ.

``make drop-demo`` runs both checks on a copy of the settings with a 1%
limit and passes only if each of them fails.

Until run 14 the stages solved in their own session. The solver then
counted each cell's timer power at SS on top of the set power, and M1 to
M7 at the estimate's fitted values (M2 at 0.290 ohm a square, where the
kit gives 0.832). Run 12's placement check passed at 2.49% only because of
the low M2 value. A probe of run 13's placement with the kit's values read
3.09%, and 2.79% without the plan's 40 mW, since the timer's own logic
power at the default activity was 44.7 mW at SS against the workload's
9.6 mW at TT.

==========================================  =====  =====
Analysis                                    VDD    VSS
==========================================  =====  =====
run 1, placement, 1.6 um straps at 10.8 um  2.56%  2.73%
run 10, placement, fed along every strap    1.63%  1.49%
run 10, sign-off, fed at the bumps          39.1%  19.0%
run 11, grid stage, memories only           1.49%  0.68%
run 11, placement, 40 mW of logic on top    2.29%  1.77%
run 11, sign-off on the routed database     1.51%
run 12, ``make ir`` on the final database   1.50%  0.70%
run 12, sign-off on the final database      1.51%  0.91%
run 14, grid stage, own session             1.51%  0.69%
run 14, placement, 20 mW of logic           1.57%  0.76%
run 14, ``make ir`` on the final database   1.54%  0.95%
run 14, sign-off on the final database      1.51%  0.91%
==========================================  =====  =====

Run 10's grid had no strap above M2 running east to west, so a strap that
no bump covered was fed only through the rails, and the flow's own analysis
could not see it because it fed every strap. That is why the flow now feeds
the grid at the bumps from the grid stage on, and why the grid gained the
M8 straps. Sign-off reports the worse rail only.

Bringing up another block
-------------------------

These parts carry over to another block on ASAP7 unchanged:

- ``scripts/setup_kit.py`` with its barred cells, layers, corners and SLVT
  cap, apart from the memory list
- the make targets, the stamps and the build link
- ``flow/common.tcl``, ``flow/back_end.tcl``, the extraction, the metrics
  lines and the views
- the stage scripts from global route to finish
- the structure of the mesh, its cut pitches, the bump writer and the drop
  check
- the scan swap and stitch (which expect ports named ``scan_enable``,
  ``scan_in`` and ``scan_out``), the RC fit and the margin and SLVT checks

You must redo these for the block:

- ``TOP``, ``RTL_FILES`` and the three constraint files
- the memory list in ``scripts/setup_kit.py`` and ``finish(black_boxes)``
- the unit reset registers in ``flow/synth.tcl``, which asserts that at
  least 8 registers named ``u_*.reset`` exist
- the outline (delete ``flow/settings/outline.tcl``), with the utilization,
  aspect and margins in ``flow/settings/floorplan.tcl``
- the macro placement in ``flow/floorplan.tcl``, which expects 4 banks, 3
  state tables and 2 scratch regfiles by name
- the pin order and sides in ``flow/settings/floorplan.tcl`` and
  ``scripts/pin_order.tcl``
- the grid pitch, which must stay below a memory's pin span less one strap
  so that straps of both nets cross every memory, and the memory grid over
  the block's own memories
- the bump grid, from the chip's bump plan, and the memories' power in
  ``flow/settings/drop.tcl`` and the sign-off limits
- the memory clock pins and buffers in ``flow/settings/cts.tcl``
- the number of chains and the flops kept off them (``u_reset_sync.*`` in
  ``flow/scan_swap.tcl``)
- the global-route reserve, the fitted RC and the stage margins, each
  measured on the block's own runs
- the targets of ``scripts/check_floorplan.tcl``, and the ports and chain
  count in ``tests/xcheck`` and ``scripts/scan_flush.py``

Plan on these run times and sizes from this block's runs:

==============================  ===================================  =====
Step                            Time or size                         Run
==============================  ===================================  =====
placement                       30 to 31 min, 20 of it global place  2, 5
clock tree                      9.2 min                              6
global route                    12.5 min                             7
detailed route                  88 min, 25 GB at 8 threads           10, 8
ECO that reroutes the block     60 min                               10
ECO by SLVT swaps in place      2 min                                11
sign-off, both modes, ``-j 6``  40 min                               10
scan flush of a placed netlist  697 s                                8
==============================  ===================================  =====
