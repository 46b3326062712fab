Run 13: R and C fitted to the setup paths
=========================================

Run 13 built RTL cb73df0 from an empty build folder with the flow of
commit ea02608 on the branch ``run13``: the per-layer R and C of the
global-route estimate fitted to the worst setup paths of run 12's routed
database (``make rc-fit-paths``), and the global-route margin derived again
for that estimate (10 ps in place of 29). It stopped at the end of
placement on the flow's own drop check.

The fit
-------

Run 12's check had 385 of its 500 worst endpoints more than 15 ps off,
with the estimate 23.1 ps optimistic on average, while the total
capacitance was within 1.1%. A least-squares fit of every net's total R and
C lets the many short nets decide. The new script measures each endpoint's
slack sensitivity to every layer's R and C (a 20% step on each, 13
estimates in about 15 minutes on the routed database) and solves a damped
least squares on the slack differences, with the total capacitance held to
the extraction's. Its own check of the result, an estimate on the fitted
values, matched the linear prediction:

.. code-block:: text

   fit_rc_paths: base less extracted: mean +23.1 ps, largest +44.5 ps, 385 of 500 over 15 ps
   fit_rc_paths: capacitance estimated 85.28 pF, extracted 84.34 pF
   fit_rc_paths: predicted less extracted: mean +1.9 ps, largest -31.7 ps, 37 of 500 over 15 ps
   fit_rc_paths: fitted less extracted: mean +0.2 ps, largest -32.0 ps, 37 of 500 over 15 ps

=====  ===============  ===============
Layer  Run 11's fit     Path fit
       (ohm/um, fF/um)  (ohm/um, fF/um)
=====  ===============  ===============
M2     16.13, 0.0976    20.31, 0.0590
M3     36.23, 0.1502    63.95, 0.2010
M4     18.15, 0.1641    25.23, 0.1343
M5     19.23, 0.1744    24.80, 0.1378
M6     13.76, 0.1629    13.91, 0.2317
M7     12.37, 0.1899    13.72, 0.1995
=====  ===============  ===============

Without damping M7's capacitance fitted below zero, and the script stops on
that. With 0.3% and 3% damping the count stayed at 37 and 38, and with 10%
it rose to 88. The fit check, ``scripts/check_rc_fit.tcl`` run by hand with
``RC_FITTED`` pointed at the path fit in the ``run13`` checkout and then at
run 11's per-net fit, on run 11's routed database, which the path fit has
not seen:

.. code-block:: text

   rc fit: slack from /work/r13/flow/settings/rc_fitted.tcl less extracted: largest -51.8 ps at u_table_builder.u_filler_ml.next_slot[8][7]$_DFFE_PP_/D, 163 of 500 over 15 ps
   rc fit: wire capacitance estimated 84.5 pF, extracted 84.5 pF (-0.0%, limit 5%)
   rc fit: slack from /work/main/flow/settings/rc_fitted.tcl less extracted: largest +44.1 ps at u_table_builder.u_transform_ll.transform[310]$_SDFFE_PN0P_/D, 287 of 500 over 15 ps
   rc fit: wire capacitance estimated 85.5 pF, extracted 84.5 pF (+1.2%, limit 5%)

The path fit thus carries to another placement better than a per-net fit
does on its own run (163 against 287), but neither meets the bar. The
endpoints left over 15 ps on run 12 miss by up to 32 ps in both directions,
which per-layer values cannot follow.

The stop
--------

Placement reached +57.6 ps, as in run 12, since the Steiner estimate of
the placement did not change. Its drop check then failed:

.. code-block:: text

   drop: place VDD drop 18.50 mV, 2.643% of 0.70 V, 59.50 mW set on top of Liberty power
   drop: place VSS drop 13.00 mV, 1.857% of 0.70 V, 59.50 mW set on top of Liberty power
   drop: place worst 2.643%, over the 2.5% limit
   Error: place.tcl, 99 drop: place is over the limit

Run 12 read 2.486% there. ``set_layer_rc`` sets the layer resistance that
the drop analysis reads as well as the estimate's, so the grid's rails and
straps were solved at the path fit's values, and M3 went up by 77%. The
grid stage also moved, from 1.49% to 1.543%. A commit on the same branch
(385d96d) solves the drop at each metal's sheet resistance as sign-off
takes it (M2 0.832 ohm a square, where the fits gave 0.290 and 0.366). A
probe with it on run 13's legalized global placement read 3.09% on VDD and
2.19% on VSS. The placement check sets the plan's 40 mW of logic by cell
area, and the solver adds each cell's own timer power at SS on top, where
the workload's logic draws 9.6 mW at TT in sign-off. A second probe left
the 40 mW out, so that only the timer's power and the memories'
specified power were drawn: it read 2.79% on VDD and 2.03% on VSS, with
``report_power`` giving 44.7 mW of logic at SS on the placed cells at the
flow's default activity (14.9 mW on the grid stage's unplaced cells). Run
12's placement check passed at 2.49% only because the fitted M2 value was
a third of the sheet value. That commit has not run as a stage.

Not done: the clock tree and later stages of run 13, so the path fit has no
check on a run that used it. The next run needs the placement check's
logic power settled first, for example with the workload's activity in
place of the default, and the grid stage's and placement's figures derived
again with the sheet values.
