.. ===========================================================================
.. bench_twelfth.rst  Early lock peak case, echo starts in the run list
.. ===========================================================================

=====================================================================
Run bench_twelfth: the early lock peak case, and the echo starts back
=====================================================================

At timing lock the correlator takes the first common rotation that the
channel estimator passes with gain 1. That rotation is measured between the
first and the second window after lock, and the first window holds samples
from both sides of the fractional correction made at lock unless the lock
peak lies late in its 1,056-sample correlation period. The rotation then
carries part of the correction's step, and the frequency word is set off by
up to 1/16 turn a symbol (64 LSB, 62 Hz) until the second rotation is
taken. The trial mend of 3ae5c6d (``gi_correlator.sv``
alone) skips one rotation after lock and two after each integer
correction. This run adds a bench case that fails without that mend and
passes with it, and puts the static echo starts back into the run list.
The RTL of this branch is that of 223376f.

1 Early lock peak case
======================

The case ``early_peak`` uses the channel of the fault report: one static
path a branch without noise, 482.2 ns at 0.51 rad and -402.6 Hz on branch
A, 1,652.7 ns at 0.88 rad and +1,175.0 Hz on branch B, 64QAM at CSI shift 3,
and both ADC clocks from power-up. The generator now takes the ADC sample of
symbol 0's guard per case, and this case puts it at 2,376 instead of 2,000,
so that branch A's lock peak lies 594 samples into its period and the
correction lands 437 samples into the first window. The other cases
regenerate byte for byte. The test (``tb/tests_echo.svh``, ``lock_start``)
is the echo starts' power-up with CONTROL taken from the case, every frame
from the first judged with every decision and sign byte right, until two
frames after the first paired one. It follows the first ``freq_range`` run
(``+early_peak``) and runs alone as ``+test=early_peak``.

The run with and without the mend gave the lines below (same bench,
``+verilator+seed+1``; the mend's file copied into a scratch tree).

.. code-block:: text

   223376f:
   [27736438.9 ns] ERROR symbol 9: hard decisions right on 383 of 384 carriers
   BENCH FAIL symbol 9: hard decisions right on 383 of 384 carriers

   223376f, +keep_going:
   [34072900.5 ns] early_peak: 7 frames, symbols 9 to 15, 4 sent before the first paired frame
   BENCH FAIL 1 errors

   3ae5c6d's gi_correlator.sv:
   [34108468.7 ns] early_peak: 7 frames, symbols 9 to 15, 4 sent before the first paired frame
   BENCH PASS

A scratch copy of the bench that prints the correlator's lock position,
frequency word and the rotations that it takes (not in the repository)
showed the cause on branch A. The word and the rotations are given below in
LSB of 1/1024 carrier and 1/16384 turn a symbol, with a true offset of
-415.6.

.. list-table:: Branch A of ``early_peak`` after timing lock
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - 223376f
     - 3ae5c6d's correlator
   * - Word after the lock peak (position 594)
     - -425
     - -425
   * - Rotation of the first and second windows
     - -703, taken
     - -703, skipped
   * - Word over the next three symbols
     - -469 to -462
     - -425 to -411
   * - Word at the first frame (symbol 9)
     - -406
     - -415

The probe also showed when the fault shows. The rotation across the
correction is passed only when the second window's offset search decides
d = 0 and the rotation lies within 1/16 turn. With the peak earlier than
about 570 the rotation was mostly too large to measure, and the first
rotation passed was that of the second and third windows, which is clean.
The frequency error that a taken rotation leaves lasts about three symbols
before the second rotation, while the first pilots are stored, so a wrong
decision needs a large error and a data pattern that it reaches. The starts
tried on the RTL of 223376f are listed below (data seeds 14100 to 14800).

.. list-table:: Starts tried, branch A
   :header-rows: 1
   :widths: 18 14 40 28

   * - Guard at ADC sample
     - Lock position
     - Rotation across the correction
     - Frames
   * - 1,500 to 2,200
     - 371 to 546
     - passed in 1 of 14 starts (-909 at 418, word -412 to -469)
     - right in 13, CSI low in 1
   * - 2,296
     - 574 to 578
     - taken in 4 of 4 (-559 to -791)
     - 1 wrong carrier in 1
   * - 2,376
     - 594 to 598
     - taken in 3 of 3 (-481 to -703)
     - 1 wrong carrier in 1 (``early_peak``)
   * - 2,536 to 3,016
     - 630 to 750
     - taken in 11 of 11 (-216 to -967)
     - right

The start at 418 matches the report's rotation and word (-904, and -415 to
-471 there) with every frame right, so the report's wrong bits came from its
own data. The start that failed on CSI had NOISE_A at 1,757 in its first
frame on a noise-free channel, because the noise power is loaded from the
first symbol transformed after reset, before the fractional correction.
With the mend it fails the same way (NOISE_A 1,754, symbols 9 and 10), so
this is a second fault or a gap in the specification, not the rotation. The
``early_peak`` case does not show it.

2 Static echo starts in the run list
====================================

The echo starts (``echo_start_1`` to ``echo_start_3``) follow the ``spi``
run with ``+echo_starts``. The ``freq_beyond`` run, which plays the other
static echo cases, already takes about seven minutes, and the
``bist_fault`` run, the other short one, is replayed on the routed netlist
by ``make check-bist-gates``. The ``spi`` run's own part takes 2 s. It
fails on the RTL of 223376f, as it must until the echo mend lands:

.. code-block:: text

   [11827311.0 ns] ERROR symbol 9: 7 wrong sign bytes of 768 in frame 0 (flags 0xc8)
   BENCH FAIL symbol 9: 7 wrong sign bytes of 768 in frame 0 (flags 0xc8)

``make check-echo-starts`` and its script are kept until the mend lands.

3 Wall time
===========

The times below are Verilator's wall times on one core each. The times
before the change come from the bench of 223376f run alone on a lightly
loaded machine. The times after come from the sign-off run of section 4,
with the machine shared at a load of about 15, which slowed every run by
about half (``workload`` took 141 s there against 88 s before).

.. list-table:: Wall time of the changed runs
   :header-rows: 1
   :widths: 46 18 36

   * - Run
     - Before
     - After
   * - ``freq_range ... +frames=1 +early_peak``
     - 81 s
     - 205 s, failing at symbol 9 of ``early_peak``; 203 s passing with
       the mend, run alone
   * - ``spi +echo_starts``
     - 2 s
     - 83 s, failing in the first start; about 230 s estimated once all
       three starts play to their end, at 70 to 80 s a start

With ``+keep_going`` the ``spi +echo_starts`` run played ``echo_start_1`` to
its end (15.8 ms simulated) and stopped at 20 errors in ``echo_start_2``
after 213 s, so its full length with passing starts was not measured.

4 Bench sign-off
================

On b1c64c9, the tree of this run:

.. code-block:: text

   signoff run signoff/noni_demod.toml --only lock,design,bench --out build/bench_signoff -j 3

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   FAIL  bench        17 of 19 items passed, 1402 s
           fail run/test=spi,echo_starts: BENCH FAIL symbol 9: 7 wrong sign bytes of 768 in frame 0 (flags 0xc8)
           fail run/test=freq_range,...,frames=1,early_peak: BENCH FAIL symbol 9: hard decisions right on 383 of 384 carriers
           note: the runs took 3092 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_symbol_cycles=48275

Both failures are the expected ones: the first until the echo mend lands,
the second until the rotation skip of 3ae5c6d is merged. The other ten
runs pass, with ``bench_symbol_cycles`` unchanged from run ``bench_tenth``.
The longest runs are ``reset_edges`` (617 s), ``window_move`` (579 s) and
``freq_beyond`` (533 s) at that load. With both failing runs in the list,
sign-off's coverage and mutant checks cannot run on this branch until both
mends are in. No row of ``signoff/pending`` covers the two runs.

5 The rotation skip in the whole bench
=====================================

On 223376f's RTL with the skip of 3ae5c6d, the whole bench (``signoff run
--only lock,design,bench -j 2``, before the run list changes of this run)
failed one run, in its second static echo case:

.. code-block:: text

   FAIL  bench        18 of 19 items passed, 1435 s
           fail run/test=freq_beyond: BENCH FAIL symbol 12: hard decisions right on 383 of 384 carriers

``static_echo_2`` reads NOISE 702 and 3,688 in its first frames there
(28 to 31 in ``static_echo``), which suggests that its windows take in
samples of the next symbol (row ``echo_start_decisions``); the run without
the skip was not printed beside it. The symbol that the skip adds before the
first taken rotation then tips one carrier over.

6 With the echo mend
====================

The branches were then merged with the echo mend of run ``bench_eleventh``
and the whole bench run on the merge (the same sign-off command, ``-j 3``).
With the rotation skip of 3ae5c6d the ``spi`` run failed in its first
start:

.. code-block:: text

   FAIL  bench        18 of 19 items passed, 1633 s
           fail run/test=spi,echo_starts: BENCH FAIL symbol 9: hard decisions right on 381 of 384 carriers

A scratch tree of the same merge without the skip passed all three echo
starts in the ``spi +echo_starts`` run and failed ``early_peak`` as on
223376f (symbol 9, 383 of 384). With the echo mend the first stored pilots
come from the fourth window after lock, and with the skip the first taken
rotation lands inside that window, a symbol later than without it. The skip
was therefore taken out (ee32d2e), the ``early_peak`` case left the
``freq_range`` run, and ``make check-early-peak`` plays it alone as a
listed miss. On the merge with the echo mend's last RTL (88e05aa):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        19 of 19 items passed, 1024 s
           note: the runs took 2567 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_symbol_cycles=48279

   check_early_peak: early_peak: 1 errors, the first: symbol 9: hard decisions right on 383 of 384 carriers
   check_early_peak: early_peak: 7 frames, symbols 9 to 15, 4 sent before the first paired frame
   check_early_peak: listed miss: the early lock peak case fails with wrong hard decisions, as signoff/pending row early_peak_rotation says

The fault is therefore open. A mend must keep the rotation across the
lock's correction out of the word without delaying the first clean one
into the first stored pilots, for example by leaving the window that spans
the correction out of the estimator, at the cost of a symbol of
acquisition; that was not tried.

7 Coverage
==========

On the landed tree (d8f7f4a: the RTL of 223376f, the bench of this run):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 912 s
           note: lines: 98.4% by the design's own bench alone, which is what binds at a release
           note: branches: 97.4% by the design's own bench alone, which is what binds at a release

8 Not run
=========

Mutants and gate-level simulation were not run. The rotation skip was run
in the whole bench only as sections 5 and 6 give.
The case fails on one carrier of one frame, so the check is weak: another
data seed, start or random sequence of the bench can hide the fault, and
gate-level simulation, which reseeds ``$urandom``, moves the ADC clocks'
start by up to 100 ns. The report's own case, a lock after a BIST run,
was not built as a bench case.
