Mutants and their survivors
===========================

The sign-off command's mutant check (``make function``) draws 30 mutants
over all modules and 20 in control logic. Its first run on the full RTL
caught 24 of 30 (the bar is 26) and passed the control draw. The six
survivors that a legal input can reveal were answered with new vectors
and one bench option, and no RTL was changed:

=====  ==============================================  ==========================================================
Draw   Survivor                                        Caught now by
=====  ==============================================  ==========================================================
21     LL histogram bit 8 stuck at 0                   ``+cases=short,counts``: LL code 12 reaches 256
27     ML histogram bit 6 stuck at 0                   same run: ML code 4 reaches 512
23     ML cumulate select of symbol 18, bit 7          same run: ML code 18 normalized to 170
24     reciprocal of the OF table, bit 7 stuck at 1    same run: OF blocks whose scaled count lies 1/n below an integer
99     block length sum cleared on any idle beat       ``+cases=config,accumulate``: error 5 across configuration beats
110    sequence count advancing on idle cycles         same run, and ``+test=status +open_gap=40``
=====  ==============================================  ==========================================================

After the RTL freeze the run of commit d1682ab gives 27 of 30 and 19 of
20. These survive, each with the reason that no test is added:

- 20 and 91 (``next_slot`` cleared at the wrong address in reset, and the
  LL transform token not reset): every filler start reloads all 48 slot
  entries, and a new start overwrites the token, before either is read.
  A bench of a reset in mid-fill passed with each mutant on.
- 29 (an OF cumulative start cleared to 2): every normalizer run rewrites
  all 17 entries before the fill reads them.
- 26 (the ML table's ``Correct`` state code with bit 0 inverted): the
  table spends one more cycle in ``Merge`` and then goes on, so the
  normalizer finishes a cycle later with the same result. The bench checks
  the output stream and not its cycle timing, which the specification
  leaves free.

When this was first written, the sign-off command's proofs on these hit
their time limit. Later runs of the command report them differently (see
below).

Survivor 26 was answered later with a timing check, again without an RTL
change. The bench now times every section whose block closes with nothing
left to send, from the accepted closing beat to the first cycle in which its
header is offered, against the latency of Microarchitecture, sections
normalizer, table_builder and block_control. The normalizer case opens with
a block whose ML table has an excess of 40, so that ML is the last table to
finish. The mutant (bit 0 of the next state after ``state <= Correct;``
inverted, which keeps the table in ``Merge`` for a second cycle) makes that
header one cycle late, in a copy of the RTL changed by hand as in the
sign-off command's own run of draw 26:

.. code-block:: text

   test=normalizer,seed=5: BENCH FAIL block 0 section header offered 275 cycles after its closing beat, the schedule gives 274 (stream normalizer, cycle 1020)

``make function`` on the new bench reports 26 as caught by
``+test=normalizer +seed=5``:

=============  ========  ========
Draw           Before    After
=============  ========  ========
all modules    27 of 30  28 of 30
control logic  19 of 20  19 of 20
=============  ========  ========

20, 29 and 91 still survive, for the reasons above. In run 14, the release
run of release 1.2, the command printed these lines for the two draws, and
named 20 and 29 (all modules) and 91 (control) as its survivors in its
notes:

.. code-block:: text

   mutants all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   mutants control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The command thus reports the three survivors as proved equivalent, which
the reasons above agree with: each mutant changes only state that is
rewritten before it is read. The project keeps them listed as survivors,
because no test of its own shows their equivalence.

The sign-off run of run 14 also ran gate simulation with the current bench,
the normalizer case with its latency check among its 12 runs, on both the
synthesized and the final netlist, and all 24 passed. Until then gate
simulation had not run with that bench.
