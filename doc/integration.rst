Integration notes
=================

These notes are for the owner of the compression engine that places
``fse_encoder``. The controller carries eight copies of the block, one per
match finder, each between its match finder on the input side and the frame
writer on the output side. Figures name the run that gave them. Release
1.2.1 has the RTL and flow of releases 1.1 and 1.2, and most figures below
are still run 12's (release 1.1), which runs 14 and 15 move by a few ps
(setup +13.7 ps, port registers 22.6 ps from the mean at SS on run 14).
One of the project's own checks is open, the fit of the wire estimates
(see :doc:`release_notes`).

Views
-----

``make views`` writes the hand-off views of the finished block into
``build/views``:

========================================================  =================================================================
File                                                      Contents
========================================================  =================================================================
``fse_encoder.gds``                                       layout, with the memories as empty cells (the kit ships no layout
                                                          for them)
``fse_encoder.lef``                                       abstract, with every layer that the block uses blocked over its
                                                          whole area
``fse_encoder.v``                                         netlist without fill and taps
``fse_encoder_SS.lib``, ``_TT.lib``, ``_FF.lib``          timing model of each corner, with the clock tree's latency inside
                                                          the arcs
``fse_encoder_SS.spef``, ``_TT.spef``, ``_FF.spef``       extraction of each corner
``fse_encoder_func.sdc``, ``fse_encoder_scan_shift.sdc``  constraints of each mode, as the built tree resolves them
``fse_encoder_model.sdc``                                 the functional constraints without ``set_driving_cell`` and
                                                          ``set_load``, from which the models were written
========================================================  =================================================================

The models leave out the clock port's driving cell and the outputs' 10 fF
load, because ``write_timing_model`` would fold the driver into every arc
and count the load twice. They carry no derate, so apply your own OCV
derates to them. Time the engine with the model of each corner as it is,
load each output as it is loaded in the engine, and do not add the block's
clock latency again. No top-level route or timing run has used these views
yet.

On run 14's final database, the SS model's ports agree with the block's
own timing without derates within 10.1 ps (``make check-views``, tolerance
12.0 ps). The difference is the spread of the clock arrival at the register
that the constraints count the port delays from. The SS model's clock-to-output of ``in_ready`` is 582.9 ps at 10
fF. Views written before commit 9ca759d counted the load twice and were up
to 46 ps pessimistic on the outputs.

Placement in the engine
-----------------------

The die is 259.74 x 129.87 um, a 2:1 rectangle that fits its slot with the
long side south. The abstract blocks every layer that the block uses over
its whole area, M1 to M9, so you cannot route over the block. Every pin is a
shape on M5, 0.024 um wide and 0.288 um long, at the die edge, and every pin
sits on an M5 track.

=====  =====================================================================================  =======================
Edge   Pins, west to east                                                                     Spacing
=====  =====================================================================================  =======================
south  ``in_valid``, ``in_ready``, ``in_data[0]`` to ``in_data[63]``, ``out_data[0]`` to      137 pins spread over
       ``out_data[63]``, ``out_bytes[0]`` to ``out_bytes[3]``, ``out_last``, ``out_valid``,   the core width, about
       ``out_ready``                                                                          1.82 um apart
north  ``scan_enable``, ``scan_in[7]`` to ``scan_in[0]``, ``clk``, ``scan_mode``, ``rst_n``,  2.016 um apart, ``clk``
       ``scan_out[0]`` to ``scan_out[7]``                                                     at the centre
east   none
west   none
=====  =====================================================================================  =======================

The match finder abuts the input pins, and the frame writer sits across a
routing channel from the output pins, as the port budgets below assume. The
order is set in ``flow/settings/floorplan.tcl``, and the abstract gives the
exact coordinates.

The block's supply pins are its M9 straps. They run north to south over the
whole height, 1.2 um wide, with a VDD and a VSS strap in every 6.48 um.

Timing at the boundary
----------------------

Every stream port is registered inside the block, and no input reaches an
output in the same cycle, except ``rst_n`` in release 1.2.1-eco1, which
reaches ``in_ready`` and ``out_valid`` through one gate each. The block was
timed with these assumptions (``constraints/func.sdc`` and
``constraints/scan_shift.sdc``):

========================  ================================================================================
Item                      Value
========================  ================================================================================
clock                     ``clk``, 1.111 ns in ``func``, 10 ns in ``scan_shift``
uncertainty               35 ps for setup, 8 ps for hold
on-chip variation         5% early and late on cells and wires, 10% on the memories
inputs                    at most 420 ps and at least 0 ps of the period used outside, from the mean
                          clock arrival (``in_valid``, ``in_data``, ``out_ready``, ``scan_in``, ``rst_n``)
outputs                   at most 480 ps and at least 0 ps of the period used outside, from the mean
                          clock arrival (``in_ready``, ``out_valid``, ``out_data``, ``out_bytes``,
                          ``out_last``, ``scan_out``)
driver and load           ``BUFx2_ASAP7_75t_R`` on every input, 10 fF on every output
test enables in ``func``  ``scan_enable`` and ``scan_mode`` held at 0
``scan_shift``            3 ns in and out on every port, ``scan_mode`` held at 1, ``scan_enable`` free
========================  ================================================================================

Inside the block, that leaves an input 1,111 - 420 - 35 = 656 ps less setup
to its first register, and a register 1,111 - 480 - 35 = 596 ps to its
output (:doc:`specification`, section Timing budgets). Your side of each
stream path must therefore fit in 420 ps into an input and 480 ps from an
output, counted from the mean clock arrival at the block's registers. Clock
your boundary registers at that same time. Drive every input from a cell at
least as strong as ``BUFx2_ASAP7_75t_R``, and keep the load on every output,
wire included, within 10 fF. Otherwise time the boundary again with the
models.

``rst_n`` may come from an asynchronous source in functional use, because
the block samples it as data in two flops. The constraints give it the same
420 ps input delay as the other inputs, bound its wire inside the block to
one period and check no hold in ``func``. In ``scan_shift`` it is timed like
any other test input. In release 1.2.1-eco1 its path to ``in_ready`` and
``out_valid`` is bounded to 596 ps from pin to pin in ``func``, and keeps
its hold check there too. In ``scan_shift`` that path runs through the
synchronizer's bypass as well and is timed within the shift period. The
views of release 1.2.1 have no arc from ``rst_n`` to either port, so time
that path with the views of the ECO's own database (``make eco1-views``),
whose SS model has both arcs.

The clock tree of run 12, at sign-off:

==============================================  =======================
Figure                                          Run 12, sign-off
==============================================  =======================
mean clock arrival at the registers, SS / FF    323.7 / 192.0 ps
port registers from the mean clock arrival, SS  22.1 ps (limit 55.5 ps)
port registers from the mean clock arrival, FF  21.3 ps (limit 55.5 ps)
setup slack, ``func`` at SS                     +17.8 ps
hold slack, ``func`` at SS / FF                 +11.7 / +6.7 ps
==============================================  =======================

The limit on the port registers is 5% of the period.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. Hold it low for at
least 16 cycles with ``clk`` running. On its way to every unit it passes
three flops: the two stages of ``u_reset_sync``, which sample it as data,
and the reset register of the unit. Each unit therefore enters and leaves
reset three cycles after the pin, at the third rising edge of ``clk`` that
samples the new level. A first stage that goes metastable can add one edge,
and it adds it for every unit alike, because every unit takes the same
synchronizer output.

========================================  ==========================================================
Edge of ``clk``                           Effect
========================================  ==========================================================
first to sample ``rst_n`` low             ``u_reset_sync.stage_first`` takes the reset
second                                    ``stage_second`` takes it
third                                     every unit enters reset, so ``in_ready`` and ``out_valid``
                                          fall, ``out_bytes`` is 0 and ``out_last`` is low
16 cycles after ``rst_n`` fell, at least  ``rst_n`` may rise
third to sample ``rst_n`` high            every unit leaves reset
fourth                                    ``in_ready`` rises, so the first beat can be taken at the fifth
========================================  ==========================================================

Both streams close in the first cycle in which the logic behind them is in
reset. ``out_valid`` can rise once the output logic has left reset.
``in_ready`` opens one edge after the input logic leaves reset, because the
input buffer's ready register leaves reset one edge after its unit.
``out_data`` is not cleared, so read it only with ``out_valid``. An output
packet in flight is cut without ``out_last``, so the frame writer must drop
a packet that has not ended when the next header beat (``out_bytes`` = 0)
arrives. Input beats that were accepted before the units entered reset are
lost with their block. If the match finder is not reset with the block, it
must restart at a block boundary with the block-start flag set, because the
tail of a cut block is reported as a block with error 6. :doc:`interface`,
section Reset, gives the full behaviour.

After power-up
~~~~~~~~~~~~~~

The synchronizer and the unit reset registers power up at random, like
every other flop. Until the third rising edge of ``clk`` with ``rst_n`` low,
a unit whose reset register powered up low runs on its random state.

In release 1.2.1, ``in_ready``, ``out_valid``, ``out_bytes`` and ``out_last``
can be high or low in any cycle until that edge, with any value on
``out_data``. From that edge on, every control output is known (``make
xcheck``, on the RTL and on run 11's synthesized netlist). To stay clear of
this window:

- Hold ``rst_n`` low from power-up, and run ``clk`` for at least 16 cycles
  before you release it.
- Keep ``in_valid`` low until the block has left reset and ``in_ready`` is
  high. A beat that the block takes in the window is lost.
- Keep ``out_ready`` low while the block is in reset, or drop every beat
  taken before the block has left reset. A beat taken in the window is not
  part of any packet, and it can look like a header or a last beat.

The simplest way is to hold both neighbours in reset with the block and to
start the match finder on the first cycle of ``in_ready`` after release.

In release 1.2.1-eco1, ``rst_n`` closes ``in_ready`` and ``out_valid``
itself, within 596 ps at the pins, so both handshakes are low from the
moment ``rst_n`` is low, whatever the flops hold. ``make eco-xcheck``
checks this from the first edge on the patched RTL and its synthesized
netlist. ``out_bytes``, ``out_last`` and ``out_data`` still follow the
random state until the third edge, but they mean nothing while
``out_valid`` is low. No beat is taken or offered while ``rst_n`` is low,
so at power-up the neighbours need not hold ``in_valid`` or ``out_ready``
low:

- Hold ``rst_n`` low from power-up, and run ``clk`` for at least 16 cycles
  before you release it, as in release 1.1. If ``rst_n`` is high at
  power-up, both ports follow the random state until it falls, and a beat
  that crosses them before then is part of no block or packet.
- Count a beat only at an edge at which valid and ready are both high.
  The neighbours' registers see both ports low at every edge that comes at
  least one period after ``rst_n`` falls at the block's pin, because the
  596 ps leave the 480 ps outside budget and the 35 ps of uncertainty
  within 1.111 ns.
- Start the match finder on the first cycle of ``in_ready`` after release,
  as in release 1.1.
- Drive ``rst_n`` as :doc:`interface`, section Reset, requires. In release
  1.2.1-eco1 a short pulse or a glitch can leave a packet that ends normally
  with a beat missing, or a beat taken twice, without any reset.

A reset of the block alone in mid-traffic closes both ports in the same
way, at the fall of ``rst_n`` rather than at the third edge of the table
above. The ports then fall at any point of the cycle, so the match finder
and the frame writer must not transfer across the fall. Have the reset
controller stop both of them, ``in_valid`` and ``out_ready`` low, before it
lowers ``rst_n``, and keep them stopped for the edges that
:doc:`interface`, section Reset, names. Release 1.2.1 needed no such window,
because its ports moved only on clock edges. The same section gives what
happens to a beat that the ports no longer show and to a pulse shorter than
16 cycles.

In both releases, if you simulate the block's RTL from a random initial
state, note that the framer's handshake assertions can fire in those first
cycles, because their guard is the unit reset register, which is still
random. Start the simulation from a zero state, as the block's bench does,
or turn the assertions on after the third edge of reset.

Scan mode
~~~~~~~~~

With ``scan_mode`` high, ``rst_n`` bypasses the synchronizer and drives the
unit reset registers directly, so the units enter and leave reset at the
first rising edge of ``clk`` after the pin. The tester must then drive
``rst_n`` on its clock, within the 3 ns of ``scan_shift``. Hold
``scan_mode`` low in functional use, where an asynchronous ``rst_n`` would
otherwise reach the units without a synchronizer.

Power
-----

The block's sign-off limit is the whole 2.5% of the supply (17.5 mV of
0.70 V) on each rail, with the supplies fed at bumps on its M9 straps.
Sign-off's feed points (``signoff/power_sources.toml``) are written by the
grid stage from ``flow/settings/drop.tcl``:

====  ======================  =====================  ========  =====
Rail  First bump centre (um)  Pitch in x and y (um)  Pad (um)  Bumps
====  ======================  =====================  ========  =====
VDD   (25, 15)                50                     16        15
VSS   (50, 15)                50                     16        15
====  ======================  =====================  ========  =====

Under each bump, every M9 strap of the rail is fed at the bump's centre row
and at its two edges. If the chip's bumps over the block sit farther apart
or are offset from these, the drop inside the block grows, and the block
must be analysed again at the real bump positions.

Sign-off adds the specification's memory power to each memory's own
Liberty power, and the flow's drop checks do the same:

======================  =====  =================
Memory                  Count  Added power, each
======================  =====  =================
``fakeram_256x128``     4      3.0 mW
``fakeregfile_128x64``  5      1.5 mW
======================  =====  =================

That is 19.5 mW in all. On the workload of run 12 the nine memories drew
54.6 mW of the block's 64.2 mW at TT, about 92 mA at 0.7 V, or about 6 mA a
bump (:doc:`specification`, section Power).

The block's signed-off drop on run 12's final database, fed at the bumps
above, is 10.6 mV (1.51% of 0.7 V) on VDD and 6.39 mV (0.91%) on VSS.
Budget the engine's share on each rail as 2.5% less the block's drop on
that rail, which leaves about 1.0% on VDD and 1.6% on VSS.

Test
----

The block has full scan in eight chains of the kit's SDFH flops, stitched
after placement by location, each from ``scan_in[i]`` to ``scan_out[i]`` on
the north edge. SDFH flops have only an inverted output, so every stage
inverts, and a chain with an odd number of stages inverts end to end.
Before layout, ``scan_out`` is tied low.

=====  ==============  ===============  ======  ======
Chain  Input           Output           Run 10  Run 11
=====  ==============  ===============  ======  ======
0      ``scan_in[0]``  ``scan_out[0]``  1,314   1,330
1      ``scan_in[1]``  ``scan_out[1]``  1,314   1,330
2      ``scan_in[2]``  ``scan_out[2]``  1,314   1,331
3      ``scan_in[3]``  ``scan_out[3]``  1,314   1,330
4      ``scan_in[4]``  ``scan_out[4]``  1,314   1,330
5      ``scan_in[5]``  ``scan_out[5]``  1,314   1,331
6      ``scan_in[6]``  ``scan_out[6]``  1,314   1,330
7      ``scan_in[7]``  ``scan_out[7]``  1,315   1,331
=====  ==============  ===============  ======  ======

Run 10 put 10,513 flops on the chains, every flop of the block but two, and
all eight chains of its final netlist flush a pattern in gate simulation
(``make scan-flush``). Run 11, whose synthesis keeps every register apart,
swapped 10,643 flops for scan flops, and all eight of its chains flush on
its final netlist. Run 12's chains have run 11's lengths, and all eight
flush on its final netlist too.

=================  ==================================================================
Pin                Use
=================  ==================================================================
``scan_mode``      high in every test mode (shift and capture), where it bypasses the
                   reset synchronizer, and low in functional use
``scan_enable``    high to shift, low to capture and in functional use, and the test
                   enable of every clock gate, so every gated register shifts
``scan_in[7:0]``   chain inputs, 3 ns input delay at 10 ns
``scan_out[7:0]``  chain outputs, 3 ns output delay at 10 ns
=================  ==================================================================

The two flops of the reset synchronizer (``u_reset_sync.stage_first`` and
``stage_second``) are kept off the chains, so that the first stage feeds
only the second, as a synchronizer must. Scan therefore neither loads nor
observes them, and in test modes the bypass takes them out of the reset
path. The memories have no test logic of their own.

Run 12's sign-off met setup in ``scan_shift`` with +5.54 ns and hold with
+6.7 ps, the paths from ``rst_n`` included, and every data and scan input
behind a clock gate has a hold check (``make gated-timing``).
