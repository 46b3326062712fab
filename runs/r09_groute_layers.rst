Run 9: global-route layer reserve, and timing of the gated registers in scan shift
=================================================================================

Run 9 starts from the clock-tree database of run 6 (RTL d1682ab) in a
separate build folder, to try a new global-route reserve before the next
full run and to probe two cases of the second plan review.

Layer reserve
-------------

Run 8's detailed route spent its first three passes (88 minutes) on M2 and
M3, where most of its 22,379 first-pass markers were end-of-line keep-outs
and shorts. Global routing had put 450 of 535 mm of wire on M2 to M4 and
left M5 to M7 under 10%. Run 9 reserved more of the lower layers
(``flow/settings/groute.tcl``):

.. code-block:: text

   run 7:  M2 0.50  M3 0.30  M4 0.25  M5 0.25  M6 0.20  M7 0.20
   run 9:  M2 0.65  M3 0.55  M4 0.45  M5 0.20  M6 0.15  M7 0.10

==========  ============  ============
Layer       Run 7 demand  Run 9 demand
==========  ============  ============
M2          220,994       157,489
M3          315,089       242,128
M4          220,420       218,142
M5          74,684        141,667
M6          63,270        128,003
M7          2,673         19,097
==========  ============  ============

Overflow stayed at 0, and the estimated wire grew from 668 to 677 mm. The
flow's timing after the global-route repairs:

.. code-block:: text

   run 7: groute wns_ss=13.4 tns_ss=0.0 hold_ss=11.4 hold_ff=9.5 port_skew=53.7 overflow=0 area=10336.9
   run 9: groute wns_ss=12.0 tns_ss=0.0 hold_ss=11.5 hold_ff=10.0 port_skew=56.8 overflow=0 area=10351.4

The port skew in these lines counted every register reached from
``scan_enable`` and ``scan_mode``, which is every register. Measured from the
stream and scan ports only, as the functional mode times them, the run-6
clock tree gives 44.4 ps. The report now leaves the two test enables out.
The new reserve is taken into the flow.

Gated registers in scan shift
-----------------------------

A script (``scripts/check_gated_timing.tcl``) finds every register behind a
clock gate and asks the timer for the hold slack at its D and SI pins. On
the run-6 clock-tree database:

.. code-block:: text

   scan_enable held at 1 (committed scan_shift constraints until now):
   gated timing: 18 clock gates, 6451 registers behind them
   gated timing: no hold check at u_encoder.block_half$_DFF_P_/D
   gated timing: 12902 inputs, 12902 without a hold check

   scan_enable free, 3 ns input delay:
   gated timing: 18 clock gates, 6451 registers behind them
   gated timing: 12902 inputs, 0 without a hold check

With the enable free, the shift path into ``u_encoder.block_half`` has
8.2 ps of hold slack at FF on estimated wires. The ``scan_shift``
constraints now leave ``scan_enable`` free (DR-16), and ``make gated-timing``
is part of ``make signoff``.
