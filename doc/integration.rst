Integration notes
=================

These notes are for the team that places ``fse_encoder`` in the
compression engine. The block is delivered as GDS, LEF, Liberty for the
SS, TT and FF corners, a gate-level netlist, SPEF and the SDC of each mode
(``make views``).

Placement in the engine
-----------------------

The block fills a 2:1 slot with its long side south. Both streams have
their pins on the south edge, in this order from west to east:
``in_valid``, ``in_ready``, ``in_data[0]`` to ``in_data[63]``,
``out_data[0]`` to ``out_data[63]``, ``out_bytes[0]`` to ``out_bytes[3]``,
``out_last``, ``out_valid``, ``out_ready``. The match finder abuts the
input pins, and the frame writer sits across a routing channel from the
output pins. ``clk``, ``rst_n`` and the scan pins are on the north edge,
with ``clk`` at its center.

Signals use M1 to M7 inside the block, so you can route over it on M8 and
M9 only where the block's power straps leave room. The block's supply pins
are its M9 straps.

Timing at the boundary
----------------------

==========================  =============================================
Item                        Value
==========================  =============================================
clock                       ``clk``, 1.111 ns in ``func``, 10 ns in ``scan_shift``
input budget                420 ps of the period used outside, from the mean clock arrival
output budget               480 ps of the period used outside, from the mean clock arrival
driver and load assumed     ``BUFx2_ASAP7_75t_R``, 10 fF on every port
scan ports                  3 ns in and out, at 10 ns
==========================  =============================================

Every stream port is registered inside the block, and no combinational
path runs from an input to an output. The measured clock latency and port
skew of the signed-off run are given in the README.

Reset
-----

``rst_n`` is asynchronous at the pin. Hold it low for at least 16 cycles
with the clock running. Both streams close in the first cycle in which the
logic behind them is in reset, and reopen when it leaves reset. An output
packet in flight is cut without ``out_last``, so the frame writer must drop
a packet that has not ended when the next header beat (``out_bytes`` = 0)
arrives. Input beats that were accepted before the reset are lost with
their block. If the match finder is not reset with the block, it must
restart at a block boundary with the block-start flag set, because the tail
of a cut block is reported as a block with error 6.

Power
-----

The block's static IR drop is signed off against the whole 2.5% of the
supply. Sign-off feeds each supply through bumps 16 um across on a 50 um
grid for each rail, the VSS grid offset by 25 um in x, at the M9 straps
under each bump (``signoff/power_sources.toml``, written by ``make
power-sources``). If the controller's bumps sit farther apart, the drop
inside the block grows. The controller's grid adds its own drop on top, so
budget the share of the top level against the block's measured drop, which
the README gives. Sign-off adds 3 mW per 256 x 128 SRAM and 1.5 mW per
128 x 64 regfile (19.5 mW in all) to the macros' own Liberty power. On the
workload of run 10 the nine macros draw 54.6 mW of the block's 63.9 mW.

Test
----

The block has full scan in eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``) of SDFH flops, which have only an inverted output, so
each chain inverts at every stage. Hold ``scan_mode`` high in every test
mode, which bypasses the reset synchronizer, and drive ``scan_enable`` high
to shift. ``scan_enable`` is also the test enable of the clock gates, so
every gated register shifts. The memories have no test logic of their own.
