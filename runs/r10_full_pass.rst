Run 10: the reviewed RTL from synthesis to GDS
==============================================

Run 10 builds RTL cb73df0 with the flow of commit db46118. Against run 8
it carries the three fixes of the second plan review (DR-16 to DR-18), the
synthesis that keeps each unit's reset register and the RTL's array names,
and the new global-route reserve of run 9.

A first attempt was stopped during global route. With the synchronizer now
built from plain flops, the scan swap had taken both of its flops into the
chains, and sign-off's crossings check on the placed database failed:

.. code-block:: text

   fail reset/rst_n: rst_n to u_reset_sync.stage_first: stage 1 of 2 (u_reset_sync.stage_first)
        must feed one flip-flop of its own clock and nothing else, and feeds scan_out[2], u_reset_sync.stage_second

The scan swap now leaves the two synchronizer flops alone (db46118), and
the run was restarted from placement.

Synthesis and placement
-----------------------

Synthesis gives 73,609 cells (run 5: 74,286). The nine unit reset registers
are separate flops, and 10,515 flops are swapped for scan flops, all but
the synchronizer's two, in eight chains of 1,314 and 1,315.

===============================  ===========  ===========  ============
Figure                           Placement    Clock tree   Global route
===============================  ===========  ===========  ============
WNS / TNS at SS (ps)             +35.2 / 0    +18.0 / 0    +1.8 / 0
hold SS / FF (ps)                n/a          +11.7 / +2.5 +16.8 / +8.3
port-register skew to mean (ps)  n/a          31.7         33.3
overflow                                                   0
standard-cell area (um2)                      10,309       10,367
cells                            70,893
===============================  ===========  ===========  ============

The worst path after global route is the ML state loop, from
``u_encoder.state[2][2]`` to the address of ``u_table_builder.u_state_ml``.
Before repair the tree left setup at -79.1 ps and hold at -78.0 / -100.3 ps
(SS / FF). The SRAM clock pins arrive 35 to 110 ps after the registers'
mean at SS. The flow's drop estimate after placement is 11.4 mV on VDD and
10.4 mV on VSS (1.63% and 1.49% of 0.70 V).

The flow's check of the placed database found one endpoint without a
constraint, ``u_reset_sync.stage_first/D``: rst_n now reaches a data pin
and had no input delay. The functional constraints got the input delay in
bd8cfa8; the flow constraints of this run still lack it.

Detailed route, ECO and finish
------------------------------

Detailed routing converged in 88 minutes (run 8 had not converged after
110):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19089.
   [INFO DRT-0199]   Number of violations = 2268.
   [INFO DRT-0199]   Number of violations = 1469.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   metrics: route wns_ss=22.0 tns_ss=0.0 wns_ff=314.6 tns_ff=0.0 hold_ss=17.1 hold_ff=0.6 port_skew=27.5 overflow=na drc=0 area=10367.3

The ECO stage found nothing to repair on the flow constraints. The finish
stage was then killed by the kernel at 49 GB, in the router's DRC check
of the whole block before fill:

.. code-block:: text

   Out of memory: Killed process 1306 (openroad.bin) total-vm:50028328kB, anon-rss:49001692kB

The check was taken out (169957f), and fill is judged by the kit's DRC
deck in sign-off. The finish stage then wrote the filled database, DEF
and GDS:

.. code-block:: text

   metrics: final wns_ss=22.0 tns_ss=0.0 wns_ff=314.6 tns_ff=0.0 hold_ss=17.1 hold_ff=0.6 port_skew=27.5 overflow=na drc=na area=10367.3

Sign-off
--------

``signoff run signoff/fse_encoder.toml -j 6 --record`` on that database
(both modes, 40 minutes):

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 524 s
           fail hold/scan_shift/SS: -0.078005 ns (at least 0), rst_n to u_reset_sync.stage_first$_DFF_P_/D; 1 of 32700 endpoints miss
   FAIL  ir           0 of 2 items passed, 1364 s
           fail drop/VDD: 39.141 % (at most 2.5), 274 mV at u_table_builder.u_scratch_b.u_macro (250.15, 109.824)
           fail drop/VSS: 18.981 % (at most 2.5), 133 mV at u_table_builder.u_state_ll.u_macro (116.5, 109.44)
   FAIL  drc          3 of 4 items passed, 2294 s
           fail rule/V6.S.1-2-3: 11238 of 'Min. spacing between V6 : 45nm' at (36.42, 27.81) in fse_encoder ...
   OPEN  rtl          3 of 6 items passed, 2372 s
   SIGNOFF FAIL fse_encoder (not signed off): 24 passed; failed: ir, drc, slack; open: rtl

Passed: lock, design, bench, coverage, mutants, gatesim (synthesized and
final netlists), size, equiv, structure, crossings, placement, macros,
grid, routing, power, lvs, corners, parasitics, electrical, clocks, sdc,
constrained, exceptions, goals. Not applicable: frozen, antenna (no rules
in the kit), rebuilt, levels, faults, record (first recording).

================================  =========================
Figure                            Sign-off
================================  =========================
setup slack, func SS              +22.0 ps
hold slack, func SS / FF          +17.1 / +0.6 ps
hold slack, scan_shift SS / FF    -78.0 / -62.1 ps
port skew, func SS                27.1 ps (limit 55.5)
clock latency SS                  335 ps
power, TT workload                63.9 mW
logic cells / synthesized cells   66,511 / 73,600
utilization                       56.5%
wire length                       534.6 mm
================================  =========================

The scan-shift hold misses are on the paths from ``rst_n``, which the flow
constraints treat as asynchronous with no hold check. In ``scan_shift`` the
tester drives ``rst_n`` on the clock, and the first stage of the
synchronizer is clocked 60 ps after the mean. The ECO stage now times
``rst_n`` for hold before deciding what to repair.

The drop comes from the grid, not from the bump pitch alone. Its M9
straps run north to south and nothing above M2 runs east to west, so a
strap that no bump covers is fed only through the M1 and M2 rails. The
V6 markers all lie in the grid's via stacks. Both need a change of the
power grid and a run from there.

Own checks on the same database
-------------------------------

.. code-block:: text

   scan_flush: passed, all 8 chains flush
   gated timing: 12902 inputs, 0 without a hold check
   slvt_share: SLVT 0.1% of cells, cap 28%
   rc fit: slack from flow/settings/rc_fitted.tcl less extracted: largest +54.3 ps at u_description_writer.count_zero$_DFFE_PP_/D, 176 of 500 over 15 ps
   rc fit: wire capacitance estimated 90.7 pF, extracted 87.6 pF (+3.5%, limit 5%)
   check_margins: FAIL for groute (slack 1.8, margin 10.0, less -8.2; window -8.0 to 22.0 ps)
   FAIL constraints: check_setup found 1 lines of problems (u_reset_sync.stage_first/D, flow constraints)
   PASS scan: 8 chains of 1314 1314 1314 1314 1314 1314 1314 1315 flops, 10513 of 10513 flops on chains

The RC fit ran on this run's routed database, so its values
(``flow/settings/rc_fitted.tcl``) can only be used by the next run. They
lower M2 from 46.2 to 24.6 ohm/um and 0.185 to 0.122 fF/um.

The flow constraints now give ``rst_n`` the same input delay as the
functional ones. With them the floorplan check passes its constraints item
on the placed database of this run:

.. code-block:: text

   PASS constraints: check_setup found 0 lines of problems

Every stage from the floorplan on reruns with that change.

ECO round on rst_n, taken back
------------------------------

To repair the scan-shift hold misses, the ECO stage was given the hold
check on ``rst_n`` that ``scan_shift`` makes (``unset_path_exceptions -hold``
and a minimum input delay of 0). The round inserted 33 hold buffers, and
its detailed route rerouted the whole block in 60 minutes to 0 markers:

.. code-block:: text

   eco: setup 22.0 ps at SS, hold -75.0 ps, 0 slew and capacitance violations
   [INFO RSZ-0032] Inserted 33 hold buffers.
   metrics: eco wns_ss=22.1 tns_ss=0.0 wns_ff=313.7 tns_ff=0.0 hold_ss=17.1 hold_ff=4.4 port_skew=27.2 overflow=na drc=0 area=10369.7

The finish stage, run on that database with the flow constraints that
now give ``rst_n`` an input delay, then found the functional bound on
``rst_n`` missed by 179 ps:

.. code-block:: text

   metrics: final wns_ss=-178.8 tns_ss=-1100.0 wns_ff=228.3 tns_ff=0.0 hold_ss=17.1 hold_ff=4.8 port_skew=27.7

Seven of the hold buffers went on the ``rst_n`` trunk ahead of the split
between the synchronizer and the scan-mode bypass, about 200 ps in all.
The input delay of ``rst_n`` counts from the mean clock arrival (370 ps
at SS) while its one-period bound ignores the capture clock's latency, so
that bound leaves only about 320 ps for the wire. The functional
constraints of sign-off carry the same input delay, so sign-off would see
the same miss. The ``rst_n`` lines were taken out of the ECO stage again,
and no sign-off run was made on that database. The hold misses of
``rst_n`` in ``scan_shift`` stay open. They need constraints that give the
flow the scan-shift hold check on ``rst_n`` from placement on, and a bound
for the functional mode that does not count the clock latency twice.
