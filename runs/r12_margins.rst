Run 12: RC refit, fitted clock wires, margins from run 11
=========================================================

Run 12 built RTL cb73df0 with the flow of commit 245a4ab from synthesis to
GDS in an empty build folder. It is the first run with the R and C fitted
to run 11's extraction, with the clock wires' estimate fitted from their
own extraction in place of M5's values, and with stage margins set from
run 11's losses (specification, section Stage margins: 55, 37, 29, 10, 10
and 10 ps from placement to finish, against 30, 20, 10, 5, 5 and 2 ps).
Synthesis gave the same netlist as run 11's, byte for byte.

Stages
------

=================  =========  ==========  ============  ==========  ==========
Figure             Placement  Clock tree  Global route  Route       Run 11
                                                                    route
=================  =========  ==========  ============  ==========  ==========
setup at SS (ps)   +57.6      +46.2       +34.0         +17.6       -7.3
margin (ps)        55         37          29            10          5
hold SS / FF (ps)  n/a        +11.4/+2.6  +11.7/+9.3    +12.1/+1.6  +10.4/+2.7
port skew (ps)     n/a        20.2        20.3          22.0        31.2
cells              70,436     76,780      77,423        n/a         n/a
area (um2)         n/a        10,102      10,148        10,148      10,141
=================  =========  ==========  ============  ==========  ==========

Every repairing stage reached its margin. The clock tree added 5,578 hold
buffers (run 11: 5,639) and global route 643. Global route ended without
overflow on 657,191 um, and detailed routing took 106 minutes on 8
threads to 0 markers (20,222, 2,526, 1,755, 76, 9, 9, 0 after its passes).
The routed block met setup with 17.6 ps at SS on its extraction, so the ECO
stage had nothing to repair:

.. code-block:: text

   eco: setup 17.6 ps at SS, hold 1.6 ps, 0 slew and capacitance violations
   eco: mode none

Placement's drop check read 2.486% on VDD with the plan's 40 mW of logic on
top of the cells' Liberty power, 0.014 points under the flow's 2.5% limit
(run 11: 2.29%), so the check passes with almost nothing to spare. The
cause of the rise was not looked into.

Sign-off
--------

The whole sign-off run (both modes, ``-j 7``) ran on the final database
from run 12's own checkout. Its ``lock`` check was not applicable there,
since that checkout has no locked copy beside it to compare; the limits
file is the same as the one that ``lock`` passes in the main checkout.

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 525 s
           fail hold/func/FF: -0.003386 ns (at least 0), scan_in[0] to u_ingest.histogram_of[169]$_SDFFE_PP0P_/SI; 1 of 22428 endpoints miss, by 0.003386 ns in all
           fail hold/scan_shift/FF: -0.003386 ns (at least 0), scan_in[0] to u_ingest.histogram_of[169]$_SDFFE_PP0P_/SI; 1 of 33090 endpoints miss, by 0.003386 ns in all
   PASS  lvs          7 of 7 items passed, 578 s
   PASS  ir           2 of 2 items passed, 1635 s
   PASS  drc          3 of 3 items passed, 2034 s
   SIGNOFF FAIL fse_encoder (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

One port path misses hold by 3.4 ps at FF. The flow's own report of the
same path, after the finish stage, gives +1.6 ps. Both reports agree on
every delay of the path and on the capture clock (211.4 ps). They differ
only in the input delay's reference: 179.9 ps in the flow, and 174.9 ps in
sign-off, whose report names ``u_ingest.histogram_of[153]``. Since the two
agree on the tree's delays, the flow, which loads SS and FF in one session,
has most likely taken another register as the one nearest the mean. This
was not traced further. The input buffer on the path is
already RVT, so no in-place swap can slow it, and the ECO stage repaired
hold only below zero. The stage now repairs hold up to its margin, which is
raised from 5 to 10 ps, and reroutes for it. That change has not run yet.

==========================================  ==========  ==========
Figure                                      Run 12      Run 11
==========================================  ==========  ==========
setup, ``func`` at SS                       +17.6 ps    +5.9 ps
hold, worst mode and corner                 -3.4 ps     +2.7 ps
port registers from the mean, SS            22.0 ps     30.9 ps
static drop, VDD                            1.51%       1.51%
power at TT, workload                       64.2 mW     64.2 mW
standard-cell area                          10,148 um2  10,141 um2
==========================================  ==========  ==========

Own checks
----------

==================  ===========================================================================
Check               Result
==================  ===========================================================================
scan flush          all 8 chains flush on the final netlist
gated timing        12,902 inputs, 0 without a hold check
floorplan check     pass on ``final.odb``
SLVT share          75 of 77,423 cells
stage margins       pass, against the sign-off run's setup figure of +17.6 ps
RC fit              fail: capacitance +1.1%, 385 of 500 endpoints over 15 ps (largest +44.5 ps)
views read-back     fail on the outputs' port budgets, as in run 11 (up to 45.3 ps)
==================  ===========================================================================

``make check-margins``:

.. code-block:: text

   check_margins: signed-off setup slack 17.6 ps from build/signoff/fse_encoder/report.json
   stage       slack   margin     less   window -12.4 to 17.6 ps
   place        57.6     55.0      2.6   ok
   cts          46.2     37.0      9.2   ok
   groute       34.0     29.0      5.0   ok
   route        17.6     10.0      7.6   ok
   eco          17.6     10.0      7.6   ok
   final        17.6     10.0      7.6   ok
   check_margins: PASS

The margins derived from run 11 hold on run 12. Note that the sign-off run
they are held to failed on hold, so this is not yet a pass on a signed run.

The refit made the RC check worse on the run that used it. The
capacitance now agrees within 1.1%, but the estimate's data paths are
optimistic by more than before:

.. code-block:: text

   rc fit: slack from flow/settings/rc_fitted.tcl less extracted: largest +44.5 ps at u_table_builder.u_transform_ml.transform[339]$_SDFFE_PN0P_/D, 385 of 500 over 15 ps
   rc fit: wire capacitance estimated 85.3 pF, extracted 84.3 pF (+1.1%, limit 5%)
   rc split: mean of 510 endpoints, estimate less extraction: launch clock +31.7 ps, required +29.6 ps, clock part -2.1 ps, data part +23.6 ps
   rc split: of 395 endpoints over 15 ps, the clock part is the larger at 10 and the data part at 385

This is the third fit (run 10's values, run 11's values with the clock
on M5, and run 11's refit with fitted clock wires), and each has missed the
slack bar while meeting the capacitance bar. The fit matches each net's
total R and C by least squares over all 78,000 nets, most of which are
short and off the critical paths, and on run 11's database a uniform
change of every layer's R or C moved the mean of the 500 worst endpoints
without bringing most of them within 15 ps (resistance 1.3 times: mean
+3.8 ps, 281 over; capacitance 1.1 times: mean -9.1 ps, 168 over; from a
one-off session outside the flow). A next fit would weight the nets of the
worst paths, or fit the path delays themselves, rather than the totals.

``make ir``, the flow's own drop analysis at the workload's power, ran for
the first time on a final database and failed far from sign-off's figure:

.. code-block:: text

   ir: 210146 instances draw 64.18 mW
   drop: final VDD drop 225.00 mV, 32.143% of 0.70 V, 64.20 mW set on top of Liberty power
   drop: final VSS drop 270.00 mV, 38.571% of 0.70 V, 64.20 mW set on top of Liberty power

Sign-off's ``ir`` reads 1.51% on the same database, and the grid stage's
own analysis 1.49%. Both solves report the same 64.2 mW in all. A copy of
the script that also read the functional constraints gave 2.89% on VDD
and 1.99% on VSS, and a copy that also sourced ``flow/settings/rc.tcl``
gave the 32.1% again, so the timer's state changes the result while the
total power does not. The cause was not found, the script was left as it
is, and the check stays listed as failing.

Not run on run 12 before its ECO: ``make xcheck`` (its synthesized netlist
is byte for byte run 11's, on which the check passed) and the demo targets.

ECO with the hold margin, and sign-off
--------------------------------------

The ECO stage was then run again on run 12's routed database with the flow
of commit 405c153, which repairs hold up to a 10 ps margin at SS and FF and
reroutes. The stages before it kept their content hashes, so ``make final``
redid only the ECO and the finish. The first attempt stopped in its retry:
the router met a pin without an access point, and the stage looked the
cell up without the escapes that the database keeps in its names.

.. code-block:: text

   [ERROR DRT-1231] Pin u_normalizer.u_table_ml.normalized\[426\]$_SDFFE_PN0P_/SE does not have access point
   Error: eco.tcl, 204 eco: no cell for the pin u_normalizer.u_table_ml.normalized\[426\]$_SDFFE_PN0P_/SE

With the name passed as the router prints it, the second attempt took the
path that had never run:

.. code-block:: text

   eco: setup 17.6 ps at SS, hold 1.6 ps, 0 slew and capacitance violations
   [INFO RSZ-0046] Found 174 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 172 hold buffers.
   eco: the repair left 77935 of 78107 nets with their wires
   eco: unrouted 100 more nets
   [ERROR DRT-1231] Pin u_normalizer.u_table_ml.normalized\[426\]$_SDFFE_PN0P_/SE does not have access point
   eco: destroyed the wires of clknet_leaf_32_u_normalizer.u_table_ml.table_clock at u_normalizer.u_table_ml.normalized\[426\]$_SDFFE_PN0P_/SE
   ...
   eco: mode reroute
   metrics: eco wns_ss=17.8 tns_ss=0.0 wns_ff=339.8 tns_ff=0.0 hold_ss=11.7 hold_ff=6.7 port_skew=22.1 overflow=na drc=0 area=10161.0 runtime=4250

The router stopped on the same pin as in the first attempt, which no
repair had touched. The stage destroyed the wires of that cell's five nets,
a clock leaf net among them, and the second detailed route passed over the
whole block in 54 minutes (26, 23, 2 and 2 minutes for its four passes, 458,
137, 125 and 0 markers, 31 GB at most on 8 threads). The hold buffers were
placed for 10.0 ps on the global-route estimate, and the extraction after
the route gave 6.7 ps at FF.

``make signoff`` then ran the whole sign-off in both modes and the own
checks on the finished block. The sign-off command had also run once
before on the same database, by mistake under ``make -n``, which executes a
recipe that calls ``$(MAKE)``; its figures were the same to the last digit.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 330 s
   PASS  ir           2 of 2 items passed, 1960 s
   PASS  drc          3 of 3 items passed, 1918 s
   SIGNOFF PASS fse_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ==========  ==========  ==========
Figure                                      After ECO   Before ECO  Run 11
==========================================  ==========  ==========  ==========
setup, ``func`` at SS                       +17.8 ps    +17.6 ps    +5.9 ps
setup, ``scan_shift`` at SS                 +5.54 ns    +5.54 ns    +5.40 ns
hold at FF, both modes                      +6.7 ps     -3.4 ps     +2.7 ps
hold at SS, both modes                      +11.7 ps    +1.4 ps     +10.4 ps
port registers from the mean, SS            22.1 ps     22.0 ps     30.9 ps
static drop, VDD                            1.51%       1.51%       1.51%
static drop, VSS                            0.91%       0.91%       0.91%
power at TT, workload                       64.2 mW     64.2 mW     64.2 mW
standard-cell area                          10,161 um2  10,148 um2  10,141 um2
==========================================  ==========  ==========  ==========

The worst hold path is now inside the block, from
``u_table_builder.u_filler_ml.written_entry[1]`` at FF. ``scan_in[0]``, the
port path that failed, no longer sets the figure.


The own checks, run by ``make signoff`` on the same final database:

==================  ===========================================================================
Check               Result after the ECO
==================  ===========================================================================
scan flush          all 8 chains flush on the final netlist
four-state reset    20 of 20 on the RTL and the synthesized netlist
gated timing        12,902 inputs behind 18 clock gates, 0 without a hold check
floorplan check     pass on ``final.odb``
SLVT share          75 of 77,595 cells (0.1%)
stage margins       pass, within -12.2 to +17.8 ps (place +2.6, cts +9.2, groute +5.0, route +7.6,
                    eco and final +7.8)
RC fit              fail, unchanged by the ECO: 385 of 500 endpoints over 15 ps, capacitance +1.1%
views read-back     pass: budgets within 8.6 ps of the block's nominal slack (tolerance 12.1 ps)
flow's drop         ``make ir``: 1.500% VDD, 0.699% VSS, within 2.5%
==================  ===========================================================================

.. code-block:: text

   signoff: failed: check-rc-fit

The views and ``make ir`` pass after two fixes of commit 9ca759d, found on
run 12 before its ECO. ``write_timing_model`` timed each output with the
constraints' 10 fF load and then added the output driver's delay from no
load up to the table's load, so the load was counted twice: ``in_ready``'s
model read 614.5 ps at 10 fF, 30 ps above the block without derates, and
the same with or without the derates in its constraints. Written without
``set_load`` it reads 579.8 ps against 581.0 ps. The same check on an SS
model written the old way fails against the final database, as it must:

.. code-block:: text

   FAIL budgets_SS: 219 port checks, at most 50.8 ps from the block's nominal slack in_ready output -40.1 ps from the block, ...

``make ir`` read 32% because the solver adds each cell's Liberty power
(3.18 W without a clock) to the power that the script sets, and reports
only the set total. The script now reads no Liberty, and sets the units
that ``set_layer_rc`` assumes, without which M8 and M9 are solved as near
shorts (0.50% VDD). Its figure now agrees with sign-off's VDD drop within
0.1 points. Its VSS figure is 0.2 points below sign-off's, because the
database carries the estimate's fitted M2 resistance (0.290 ohm a square,
against sign-off's 0.832). A copy of the script with the limit at 1.0% failed
as it must. These were found with one-off probe sessions outside the flow.

The demo targets ran on the same final database afterwards, and each check
failed on its broken input as it must:

.. code-block:: text

   gated-timing-demo: the check failed with scan_enable held at 1, as it must
   xcheck-demo: the check flagged out_valid in the netlist without its reset, as it must
   scan-flush-demo: the check failed on chain 3 of the broken netlist, as it must
   check-views-demo: the check failed on the abstract with out_last moved, as it must
