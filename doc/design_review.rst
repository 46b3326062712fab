Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each row gives a failing case that the review
showed, the fix taken into the plan, and the test or run that covers it.
DR-16 to DR-18 come from a second reading of the plan and the requirements
after the first layout runs, DR-19 from a check of the bench's status
scenarios against the interface, and DR-20 to DR-27 from a reading of the
power section of the specification against the requirements alone, with
hand calculations and the kit's deck run on small test cells. DR-28 to
DR-33 come from the review of ECO 1, in the section below.
Bench runs are named by their plusargs (see ``design.json``), model tests
by their file under ``tests/model/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A lowered ML ceiling of 5 with 33 ML codes present has no valid
       table. With 17 rare LL codes and two heavy ones at accuracy log 5
       the slots sum to 47 against 32, and one correction on the largest
       leaves it at 0 or below. Rounding to nearest fails with 33 ML codes
       once each.
     - critical
     - An accuracy-log floor that gives every present symbol a slot,
       truncating scale, and the excess taken one unit at a time from the
       largest normalized count above 1.
     - ``test_model_tables.py`` (sweep of every sequence count at every
       ceiling), ``test_model_decode.py`` (the three cases decoded with
       zstandard), bench ``+test=normalizer``, normalizer unit test
   * - DR-2
     - Block 1's first sequences count into the histograms while the
       normalizer still reads block 0's counts.
     - critical
     - The next block's first beat waits until the normalizer has taken
       the counts.
     - bench ``+test=short`` (back-to-back short blocks from idle),
       ``+test=random +seed=2``
   * - DR-3
     - Normalize N+1 rewrites the counts and starts that fill N and N's
       descriptions read, and spread N+1 overwrites scratch that fill N
       reads. A long output stall makes the descriptions of N+2 leave under
       the header of N+1.
     - critical
     - Normalize N+1 starts after fill N and N's descriptions, spread N+1
       after fill N.
     - bench ``+test=stalls`` (output stalls of hundreds to over 1,200
       cycles at every phase), ``+test=random +seed=3``
   * - DR-4
     - Beats handshake at the edges after ``rst_n`` falls, while the unit
       behind the port is already in reset, and are lost.
     - major
     - ``in_ready`` and ``out_valid`` are ANDed with the inverse of their
       unit's reset register. The discard and packet cut are specified.
     - bench ``+test=reset +stalled=1`` and ``+stalled=0`` (reset in
       mid-traffic with ``in_valid`` high and the output busy, then an
       access in the first cycle after reset)
   * - DR-5
     - A configuration beat in the middle of block k+1 reaches block k+1's
       normalizer, so the result depends on the source's pacing.
     - major
     - The configuration is captured per block at its first beat and
       travels with the block.
     - bench ``+test=config``, ``test_model_packets.py``
   * - DR-6
     - A reset while a clock gate is closed never reaches the gated flops.
     - major
     - Each unit's reset is ORed into its clock gates' enables.
     - sign-off gate simulation from random starts, bench reset runs
   * - DR-7
     - The kit's memory models OR each write into the old word, and its
       regfile model has one port.
     - major
     - The wrappers carry the project's own models with the LEF's pins and
       replacing writes.
     - ``tests/unit/wrappers``, bench ``+test=workload`` (more blocks
       than buffer halves), sign-off gate simulation with the project's
       models
   * - DR-8
     - A packer that takes one 26-bit field a cycle cannot carry a
       sequence with 28 extra bits and 26 state bits in two cycles.
     - major
     - The packer takes up to 40 bits a cycle.
     - bench ``+test=workload`` (rate measured at the ports), the
       encoder's two-cycle assertion, encoder unit test
   * - DR-9
     - With ``scan_enable`` held at 1, registers behind a clock gate get no
       clock in the timer, so shift hold behind the gates gets no repair.
     - major
     - The flow's constraints leave ``scan_enable`` and ``scan_mode``
       free. Only the sign-off modes hold them.
     - ``signoff run`` hold in ``scan_shift`` at SS and FF
   * - DR-10
     - The cells limit of 100,000 lets a netlist of three times the
       stated size pass.
     - major, no change
     - None. The stated count is an estimate of placed cells. The locked
       limit is a ceiling at twice the estimate.
     - cell counts at synthesis and placement in the README
   * - DR-11
     - The block's grid is sized against the whole 2.5% while the
       controller's grid adds its own drop.
     - major, no change
     - None in the limit. The integration notes give the block's drop and
       feed points so that the controller can budget its share.
     - ``signoff run`` ir check, :doc:`integration`
   * - DR-12
     - A core with equal margins misses the 2:1 slot.
     - minor
     - The die is 2:1 and the core follows, with the x margin twice the y
       margin.
     - ``scripts/check_floorplan.tcl`` in CI
   * - DR-13
     - Tables sized for 121 symbols leave about 1,370 dead flops.
     - minor
     - Tables sized for 32, 48 and 17 symbols. Larger codes are range
       errors.
     - bench ``+test=edges`` (largest legal and first illegal values)
   * - DR-14
     - Hold planned at FF only, while SRAM-launched paths have the least
       hold margin at SS when a macro tree clocks the SRAMs early.
     - minor
     - Hold repaired and signed off at both corners. The SRAM clock pins
       hang on the register tree.
     - ``signoff run`` hold at SS and FF
   * - DR-15
     - (6,500 + 7,022) / (226 x 113) is 53%, not 52%.
     - minor
     - Core about 228 x 114 um, set from the first synthesis. Synthesized
       and placed utilization are both reported.
     - ``scripts/check_floorplan.tcl`` in CI, README
   * - DR-16
     - In ``scan_shift`` sign-off held ``scan_enable`` at 1, and the timer
       passes no clock edge through a clock gate whose test enable is 1.
       The 6,451 registers behind the gates had no shift path timed, so a
       hold miss on a chain after routing would have passed.
     - major
     - The ``scan_shift`` constraints hold only ``scan_mode`` and leave
       ``scan_enable`` free with a 3 ns input delay, so every gated
       register gets its setup and hold checks.
     - ``make gated-timing`` (every data and scan input behind a gate has
       a hold check), ``make gated-timing-demo`` (fails with the old
       constraint), ``signoff run`` timing in ``scan_shift``
   * - DR-17
     - A reset of the block alone in mid-block lets the match finder send
       the rest of the block, which became a new block with a valid
       section. On the output a cut packet and the next header could not
       be told apart.
     - major
     - A block-start flag in bit 57 of every block beat. A wrong flag is
       error 6, so the tail of a cut block sends only a status packet.
       Header beats have ``out_bytes`` = 0, where the frame writer drops a
       packet that has not ended.
     - bench ``+test=reset`` (the tail after reset closes with error 6),
       ``+test=edges`` (every error-6 case), ``test_model_packets.py``
   * - DR-18
     - The reset synchronizer asserted its output asynchronously into the
       data inputs of the unit reset registers. A reset edge near a clock
       edge could put units into reset in different cycles or leave a
       register metastable next to a handshake output.
     - major
     - ``reset_sync`` samples ``rst_n`` as data in two plain flops, so
       assertion and release both reach the units on a clock edge, three
       cycles after the pin.
     - ``tests/unit/reset_sync`` (output changes only on a clock edge,
       fails on the asynchronous version), ``signoff run`` crossings
   * - DR-19
     - A status request inside an open block, and a second one before that
       block's end, had neither a stated order nor a test. While the first
       request is held behind an earlier block, the second waits in the input
       buffer and stops the input, and the order of the two requests and the
       open block's packets was left to the RTL.
     - minor, no change
     - None in the RTL. :doc:`interface`, section Packet order, states that
       a requested-status packet leaves after every packet of the blocks
       closed before the request was accepted and before any packet of a
       block closed after it. Because a second request waits until the first
       one's packet has been queued, both leave ahead of the open block's
       section, in the order they were asked.
     - bench ``+test=status +seed=7 +open_gap=40`` (two requests after ten
       sequences of an open block behind a 300-sequence block, closed once
       by the end flag and once by an end-of-block packet after a
       configuration between the requests, with ``out_ready`` held low at
       every requested-status header and in the section before it). Every
       run checks each requested status against the input for its block
       number, configuration and place in the stream, and this run fails
       unless a second request had to wait.
   * - DR-20
     - The mesh term was derived for even current, 6.1 mA a bump. The
       memories draw 78 of the 91 mA, and the five regfiles 46 mA from
       about 1,400 um\ :sup:`2`. In a two-dimensional solve of the M8 and M9
       mesh alone, a regfile cluster in the strip beyond the last VDD bump
       column drew 34 to 36 mA from one bump and dropped 21 to 25 mV.
     - major
     - The specification no longer bounds the mesh by hand where the
       memories concentrate the current. The grid stage solves both rails
       on the grid itself, at the bumps, with every memory at its Liberty
       power plus the specification's, in its placed position, and fails
       over 2.5%. Two regfiles sit beyond the last VDD bump column in this
       floorplan.
     - grid stage of run 11: 10.40 mV (1.49%) on VDD, 4.76 mV on VSS;
       placement stage with 40 mW of logic: 2.29%; ``signoff run`` ir on
       run 11's routed database: 10.60 mV (1.51%)
   * - DR-21
     - The memory stack term assumed five M8 crossings of a regfile and M5
       straps fed from both ends. Four crossings and 7 um end spans fed from
       one side give 4.1 and 3.6 to 3.9 mV, and an M7 strap of the other net
       over an M5 strap takes all of its stacks (14% of positions).
     - major
     - The specification takes the worst case (12 stacks, 5.4 mV, and 3.9
       mV along the M5 ends), and the grid stage's solve includes the stacks
       as built.
     - grid stage of run 11
   * - DR-22
     - The budget was derived with 9 mW of logic from run 10, while the
       placement stage checks the plan's 40 mW, at which the block draws
       135 mA.
     - major
     - The specification derives the budget at 40 mW, and cites no run for
       a plan figure.
     - placement stage of run 11
   * - DR-23
     - The voltage and corner of the drop limit were not stated. At 0.63 V
       the limit would be 15.75 mV and the current 11% higher.
     - major
     - The limit is 2.5% of the typical corner's 0.7 V, the corner at which
       sign-off's power and drop checks run.
     - ``signoff run`` power and ir
   * - DR-24
     - Arrays of square cuts under wide metal break the deck's rules that a
       cut span its metal's width (V2, V4, V5, V6 AUX.2), and every V7 breaks
       V7.M8.AUX.2, the kit's own VIA78 included. The rail stacks' pad widths
       on M3 to M6 were not given, and a pad as wide as the M7 strap would
       break M5.W.2.
     - major
     - No change to the cuts. Sign-off's drc on the grid alone, streamed
       from the grid stage, counts these markers in the five rules that
       stock blocks break too and does not judge them. The one judged rule
       that failed, M6.W.2 on the memory stacks' M6 pads (1.54 um against
       640 nm), was fixed with six rows of cuts. The rail stacks keep four
       columns, so no M5 pad is wider than 480 nm.
     - ``signoff run --only drc`` on the grid alone: 209 M6.W.2 markers,
       then none (68 windows, twice with different draws)
   * - DR-25
     - The bump grid's origin was not stated, so 15 bumps a rail was not
       guaranteed. A grid starting at (2, 0) leaves VDD eight bumps.
     - major
     - The specification places the first VDD bump at (25, 15) um and the
       first VSS bump at (50, 15) um from the die's origin, fixed with the
       outline, and the integration notes give the same grid.
     - ``signoff/power_sources.toml``, which the grid stage writes and
       compares
   * - DR-26
     - The M7 and M5 straps depart from the requirement of power on M8 and
       M9, and the section did not say why.
     - minor
     - The specification gives the reason: with stacks through M8, a rail
       under an M8 strap of the other net would have no stack along its
       length. Signals keep M1 to M7, and the M7 straps take 21% of its
       tracks.
     - ``signoff run`` routing (no signal above M7)
   * - DR-27
     - Resistances, cut counts, the strap offsets, the rail stacks' term and
       the track losses on M4 and M6 were missing, and the activity source,
       the typical-only memory views and the controller's share of the
       drop were not mentioned.
     - minor
     - The specification states them, marks the drop as an estimate on
       typical-only memory views, and points to the integration notes for
       the controller's share (DR-11).
     - review of the text

ECO 1: handshakes closed in reset
---------------------------------

ECO 1 (:doc:`specification`, section ECO 1: handshakes closed in reset) was
reviewed from its patch, its constraints, its sign-off configuration and the
changed sections of :doc:`interface` and :doc:`integration`. The review's
bench drives the patched copy in RTL without delays, acting as both
neighbours, and judges the packets that a frame writer would accept: every
packet that ends with ``out_last`` must be one of the model's packets. Its
targets are in ``eco/review.mk``:

=========================  ======================================================================
Target                     Runs
=========================  ======================================================================
``eco-review``             every run on the patched copy: pulses of 1 to 15 cycles, glitches
                           with and without a delay between the two branches of ``rst_n``,
                           falls 5 ps before and after an edge, ``scan_mode`` pulses, power-up
                           with ``rst_n`` high and the output stalled across reset and release
``eco-review-frozen``      the pulse and glitch runs on release 1.1, which must keep every
                           packet whole, and two runs that must fail its closed-port check
``eco-review-timing``      the hold check and pin-to-pin delay of both port paths from ``rst_n``
                           in every mode at SS and FF, on the patched copy's netlist
=========================  ======================================================================

These checks found nothing to change. Power-up with random flops and
``rst_n`` high, then a reset at a random point, closed both ports 10 ps
after the fall and ran ``short`` in full. An output stalled through the
reset and 40 edges past release, with the input offered throughout, lost
nothing, and the reset handshake tests passed on the patched copy (``make
eco-reset``, 20 and 16 runs). Pulses of 3 to 15 cycles, full resets falling
5 ps before or after an edge, and pulses and glitches in ``scan_mode`` left
every packet whole. In the synthesized netlist each port is an
``AND3x1_ASAP7_75t_R`` with ``rst_n`` on one input and the other two from
the ``skid_ready``, ``slot_valid[0]`` and unit reset flops through an
inverter or a buffer, and the two gates drive nothing but the ports, so
they cannot upset scan shift or capture. The timer takes the new bound in
every mode (1,496 ps in ``func`` and ``flow``, 6,596 ps in ``scan_shift``,
before the mean arrival), the reference-pin latency of the output delay
does not enter the required time, and the 4-cycle limit holds, because the
units take the reset at most 691 + 3 x 1,111 ps after the fall plus the
flop's sampling window. A later rise of ``rst_n`` can then raise a port
only for part of the cycle after that edge, within the output budget that
the neighbours allow for. The crossing entries are in the order that the
sign-off tool's rules need, but whether an output port can be named in
``to`` and whether the ``reset`` scheme accepts the two gates can only be
seen on the ECO's database, which does not exist yet.

The review read the patch with two-input gates, so the figures above are
those of that patch. Each item below names the commits that fixed it and
the rerun that covers it, or the reason it was accepted. The proposed gate
with the synchronizer's output is now part of ``eco/eco1.patch``, so ``make
eco-review`` runs it and its separate target is gone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-28
     - A low pulse of ``rst_n`` of 1 or 2 cycles in mid-traffic. The ports
       close at once, but ``framer`` pops the offered beat on its own
       handshake, and the ports reopen before the units take the reset.
       The frame writer then takes a packet that ends with ``out_last`` but
       lacks a beat or ends with the next packet's tail, for example ``cut
       5: packet of 2 beats from taken beat 4 ended with out_last but is not
       the model's (model packet 2 has 3 beats)``. 8 of 97 cuts go wrong for
       1 cycle, 35 of 97 for 2 cycles and 8 of 97 for a 300 ps glitch across
       an edge. Release 1.1 keeps every packet whole in the same runs. The
       interface's remedy, a later reset of the block and both neighbours,
       cannot recall a packet that the frame writer has already taken.
     - major
     - Fixed in commit 8c3b3f4. ``eco/eco1.patch`` ANDs both gates with
       ``~reset`` as well, which holds the ports closed from the edge after
       the first one that samples the pulse. The specification (commit
       b4cfe31, section ECO 1, Beats at the ports) shows that a pulse of 3
       cycles or more is safe with a metastable first stage, and 2 cycles
       without one. :doc:`interface` (commit 58c5b5b) gives 3 cycles and
       still requires ``rst_n`` to be free of shorter pulses, which the
       gate cannot make safe.
     - ``make eco-review``: ``pulse-2: PASS`` with ``97 cuts run, 97 with a
       unit reset, 0 with a packet that ended but is not the model's``.
       ``pulse-1`` and ``glitch`` still fail with ``6 with a packet that
       ended but is not the model's``. ``make eco1``, ``make eco-reset``
       and ``make eco-function ECO_SKIP=test=reset`` pass.
   * - DR-29
     - A glitch that the synchronizer does not sample. The constraints bound
       the two branches of ``rst_n`` only from above (691 ps to
       ``stage_first``, 596 ps to the ports), so a 300 ps glitch can cover
       an edge at the ports and miss it at ``stage_first``. With the
       synchronizer's branch 400 ps longer, no unit ever enters reset. At the
       output 48 of 97 cuts leave a packet that ends with a beat missing. At
       the input all 40 cuts take a beat twice, for example a section of
       24 beats where the model has 23 (``cut 24``), and the block goes on
       with the wrong block. Release 1.1 ignores the glitch in all 137 cuts.
     - major, no change
     - Accepted. No RTL change removes this while ``rst_n`` closes the ports
       without a clock edge, which the ECO needs at power-up, and the gate
       of DR-28 does not help, because the synchronizer never samples the
       glitch. :doc:`interface`, section Reset, states once that ``rst_n``
       must be free of glitches and short pulses, driven from a register or
       from a reset controller whose output cannot glitch (commit 58c5b5b),
       and the integration notes point to it. Checking the engine's reset
       tree for a gate after its last register is left to the engine.
     - ``make eco-review``: ``glitch-skew`` still leaves ``48 with a packet
       that ended but is not the model's`` of 97 cuts and
       ``glitch-skew-input`` 40 of 40, as before the gate
   * - DR-30
     - A reset of the block alone in mid-traffic. The ports now fall at any
       point of the cycle, and ``func`` sets no minimum on the path, so a
       neighbour register can take a falling port inside its setup and hold
       window and go metastable, or two of its registers can take different
       values. Neither is one of the two outcomes that :doc:`interface`
       calls consistent. If ``rst_n`` comes from a register on ``clk`` with
       the 420 ps input budget, a port falls up to 420 + 596 = 1,016 ps
       after the launching edge, while a neighbour needs it by 596 ps. The
       synthesized path takes 110.5 ps at SS without wires, 65.5 ps inside
       the 176 ps that this leaves, and the plan's own figures for a routed
       branch (about 250 um, 40 fF and 5.6 kohm) add wire delay of the same
       order. Release 1.1's ports moved only on clock edges.
     - major
     - Fixed in commit 58c5b5b with the proposed rule. For a reset of the
       block alone, :doc:`interface` requires ``in_valid`` and
       ``out_ready`` low at every edge from the last one before ``rst_n``
       falls to the fourth after it, and :doc:`integration` says that only
       power-up needs no such window. The specification follows in commit
       b4cfe31. The bound of 176 ps was not taken, because it would need
       ``rst_n`` from a register on ``clk``, and the path already takes
       110.5 ps without wires in ``func`` and 219.7 ps through the bypass
       in ``flow``, before a routed branch of about 250 um.
     - ``make eco-review-timing``: ``reset-paths: as constrained in_ready:
       219.7 ps pin to pin, -43.7 ps inside the 176 ps left by a
       synchronous rst_n`` in ``flow`` at SS
   * - DR-31
     - In ``func`` the waiver ``set_false_path -hold -from [get_ports
       rst_n]``, whose comment says that ``rst_n`` enters only the
       synchronizer, now also removes the hold check of both port paths.
       ``make eco-review-timing`` prints ``no hold check`` for ``in_ready``
       and ``out_valid`` in ``func`` at SS and FF. A waiver on the registers
       alone keeps both checks, which pass with 63.5 ps at SS and 26.7 ps at
       FF on the synthesized netlist, as they do in ``scan_shift`` and
       ``flow``.
     - minor
     - Fixed in commit e39b6c1 as proposed. The patch's ``func.sdc`` waives
       hold from ``rst_n`` to register data pins only, and its comment says
       that the port paths keep their hold check. The specification's table
       marks the hold of ``func.sdc`` as checked (commit b4cfe31).
     - ``make eco-review-timing`` in ``func`` at SS: ``reset-paths: as
       constrained in_ready: 110.5 ps pin to pin, 65.5 ps inside the 176 ps
       left by a synchronous rst_n, hold slack 62.7 ps``, and 50.8 ps for
       ``out_valid``. At FF 26.1 and 22.9 ps. Every one of the six runs
       ends with ``every port path from rst_n has its hold check``.
   * - DR-32
     - :doc:`interface` and :doc:`integration` said that no input reaches an
       output in the same cycle, and the views of release 1.1 have no arc
       from ``rst_n`` to ``in_ready`` or ``out_valid``. The plan writes no
       new views, so the engine would time its neighbours without the new
       path.
     - minor
     - Fixed in the plan, commit b4cfe31. Both documents name ``rst_n`` as
       the exception. The physical ECO writes the views again from
       ``build/eco1/final.odb`` with the patched constraints and reads them
       back as ``make check-views`` does, and the SS model must have both
       arcs within 596 ps. ``make views`` is not used there, because with
       ``OUT=build/eco1`` it would rebuild the database through the whole
       flow. ``scripts/check_views.tcl`` counts any input-to-output arc as a
       fault, so the ECO's copy of it must expect the two arcs.
     - none until the ECO database exists
   * - DR-33
     - ``make eco-timing`` checks that ``rst_n`` enters one input of one
       cell on ``build/eco1/synth.v``, where each port is an ``AND3x1``. The
       physical ECO inserts two-input ANDs into the routed database
       instead, and nothing checks on that database that ``rst_n`` enters a
       single input. The equivalence check ties the two by function only.
     - minor
     - Fixed in commit 040ae40. ``ECO_TIMING_NETLIST`` points ``make
       eco-timing`` at another netlist in all three modes, and the plan
       (commit b4cfe31) runs it on ``build/eco1/views/fse_encoder.v``,
       written from the ECO's final database. ``eco/timing.tcl`` now traces
       ``rst_n`` with ``scan_mode`` low (commit 8c3b3f4), because the
       bypass reaches the new gates a second time in test modes.
     - ``make eco-timing ECO_TIMING_NETLIST=build/eco1/views/fse_encoder.v``
       stops with ``No rule to make target`` until the database exists.
       ``make eco-timing-demo`` still fails on a gate that takes ``rst_n``
       twice: ``FAIL in_ready: rst_n enters 1 of the cells _136211_
       (AND3x1_ASAP7_75t_R) on more than one input``
