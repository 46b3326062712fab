Reset handshake tests
=====================

The testbench ``reset_eco_tb.sv`` takes ``fse_encoder`` through resets and
checks that ``in_ready`` and ``out_valid`` are low whenever ``rst_n`` is low,
and stay low until the units have left reset. The bench models the three
flops between ``rst_n`` and each unit, as Integration notes, section
Reset, lists them, and checks both ports at every rising and falling
edge of ``clk`` while they must be closed. It checks them once more 10 ps
after each fall of ``rst_n``, before the next edge, so a port that waits for
the synchronizer fails.

After each release the bench offers the first beat so that it is taken in
the first cycle in which ``in_ready`` is high, and fails if it is not. It
then runs a case from ``tests/cases`` to its end, compares every output beat
with the case's expected beats, and waits 2,000 cycles for stray output.
The expected beats come from a model that starts from reset, so a block
number or configuration that survives the reset shows as a mismatch.

Running
-------

Run both targets on the RTL in ``rtl/`` with ``make eco-reset``, or one of
them:

=====================  ========================================================================
Target                 Run
=====================  ========================================================================
``eco-reset-powerup``  20 seeds. Every flop and memory word starts at a random value, and
                       ``rst_n`` is low from time zero for 16 to 40 rising edges. Odd seeds
                       offer the first beat of ``short`` from time zero, even seeds raise
                       ``in_valid`` in the first cycle in which ``in_ready`` is high.
                       ``out_ready`` is high throughout.
``eco-reset-traffic``  16 runs. After a first reset, a first case streams until ``rst_n``
                       falls inside a section packet, at a random point of the cycle. After
                       16 to 40 rising edges ``rst_n`` rises, and a second case runs.
=====================  ========================================================================

The traffic run cuts the first case in four ways:

===========  ====================================================================  ===========
Cut          State when ``rst_n`` falls                                            First case
===========  ====================================================================  ===========
``stalled``  ``out_ready`` held low for 1 to 12 edges, ``in_valid`` high           ``reset_a``
``input``    ``out_ready`` low, ``in_valid`` and ``in_ready`` high                 ``random``
``output``   ``out_valid`` and ``out_ready`` high, ``in_valid`` high               ``reset_a``
``both``     all four handshake signals high                                       ``random``
===========  ====================================================================  ===========

In every cut a packet is in flight, with ``out_valid`` high on a beat that
is not its last. Each cut runs four times, followed by ``short`` or by
``reset_b``, with the first beat offered during the reset or once
``in_ready`` is high. The input keeps offering a beat while ``rst_n`` is
low. When the second case is ``short``, whose first beat is a whole block, a
beat taken behind a low ``in_ready`` shows as an extra block in the output.
The first reset of a traffic run is judged only from the third edge, as the
released design specifies, because power-up is the other target's subject.

The runner builds the bench once for each design and reuses the build while
no source changes. Set these variables to test another design or to change
the runs:

=======================  ===================  =============================================
Variable                 Default              Use
=======================  ===================  =============================================
``ECO_TB_RTL_DIR``       empty                folder of RTL files, used instead of ``rtl/``
``ECO_TB_RTL_FILES``     ``RTL_FILES``        RTL file list, when no folder is given
``ECO_TB_MODELS``        ``rtl/models/*.sv``  memory models, for RTL runs
``ECO_TB_TOP``           ``fse_encoder``      module name of the design
``ECO_TB_NETLIST``       empty                gate netlist, used instead of the RTL
``ECO_TB_SIM``           ``verilator``        ``icarus`` to run RTL in Icarus
``ECO_TB_POWERUP_RUNS``  20                   seeds of the power-up run
``ECO_TB_TRAFFIC_RUNS``  16                   runs of the traffic run
``ECO_TB_JOBS``          1                    simulations at a time
``ECO_TB_TIMEOUT``       600                  seconds for one simulation
``ECO_TB_SETTLE_NS``     0.010                check time in ns after each fall of ``rst_n``
``ECO_TB_WORK``          ``build/eco_tb``     builds and logs
=======================  ===================  =============================================

For example, ``make eco-reset ECO_TB_RTL_DIR=build/eco1/src/rtl ECO_TB_JOBS=3``
tests a patched copy of the RTL.

Results
-------

Each simulation ends with ``RESULT PASS`` or ``RESULT FAIL``, and every
fault is printed as a ``RESET FAIL`` line with its stream, cycle and time.
The runner prints one ``PASS`` or ``FAIL`` line for each run with the faults
below it, and closes with ``N passed, N failed``. A run that cannot build,
that ends without a result line or that times out counts as failed. The
logs are in ``build/eco_tb``, one folder for each build.

Gate netlists
-------------

With ``ECO_TB_NETLIST`` set, the runner maps the netlist onto the kit's RVT
cell models, as ``make scan-flush`` does, and runs it in Icarus. It needs
``FLOW_HOME``. Flops start unknown instead of random there, so the power-up
run checks that the ports are 0 and not X while ``rst_n`` is low. One
power-up seed of the synthesized netlist takes about 3 minutes, so set
``ECO_TB_POWERUP_RUNS`` and ``ECO_TB_TRAFFIC_RUNS`` low for a gate run.

Limits
------

The simulations have no delays. The ports are checked at the clock edges
and 10 ps after each fall of ``rst_n``, not against the time limit that the
specification sets for that fall, which needs timing analysis or an
annotated netlist. A glitch between those times is not seen. Metastability
in the synchronizer, ``scan_mode`` and a fall of ``rst_n`` within 10 ps of a
clock edge are not covered.
