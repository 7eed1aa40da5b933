.. ===========================================================================
.. bench_eleventh.rst  Symbol timing from the leading edge, static echo starts
.. ===========================================================================

=====================================================================
Run bench_eleventh: symbol timing from the leading edge of the metric
=====================================================================

On a noise-free static echo in 64QAM the frames sent right after lock
carried wrong hard decisions (run ``bench_tenth``). This record gives the
cause, a mend (04f8666, dea0577, 35c7fa9) and the runs that judge it: the
three echo starts of the bench, 32 drawn echo starts, the bench, and the
acquisition on a clean signal. The mend passes the bench and every echo
start but fails the clean acquisition measurement, so it was taken out of
the RTL again (7e6f2df) and the fault stays open.

1 Cause
=======

The window was placed from single correlation peaks. With an echo D
samples after the first path the metric is a plateau from the first path's
peak to the echo's, and the peak of a single symbol lands anywhere on it.
The window is clear of both neighbouring symbols only while the predicted
peak lies from D - 24 to 8 samples after the first path's peak, so a lock on
the late part of the plateau takes in samples of the next symbol. A scratch
copy of the RTL that printed every lock and decision showed the starts
locking on the late part of the plateau and the pull-back moving the window
one or two samples at a time up to the first frames and beyond, as the four
trial mends of run ``bench_tenth`` had found. A model of the two-bit metric over 60
drawn echo channels and 60 single paths (a scratch script, not kept) showed
why no rule on single peaks can settle in time: the metric of one symbol
scatters by 15 to 20% of its peak, about as much as the plateau falls.

2 Mend
======

The window is now placed from the leading edge of the metric (design
specification, sections 2.3 and 2.7). The correlator keeps the metric at the
45 positions from 36 samples before to 8 samples after the predicted peak,
smoothed over symbols, and takes as edge the first position that reaches
three quarters of the way from the profile's smallest to its largest value.
In the model the edge lay from 12 samples before to 1 after the first
path's peak with an echo (5 before on average) and 2 to 15 before without
(7 on average), so tracking holds it seven samples before the predicted
peak. The first move comes from three symbols and is applied in one step
with the window of the fourth symbol after lock, which is the earliest
symbol whose pilots the estimator stores. Later moves are of one sample,
after two decisions on the same side. The first moves on the repository's
starts were -11 to -16 samples on five of their six branches.

Three further changes were needed:

- Window moves of up to -29 samples travel to the transform and the
  estimators, so the move is now six bits wide through ``fft``,
  ``channel_estimator``, ``chest_metrics`` and ``chest_time_filter``.
- The windows before the first move still take in samples of the next
  symbol, and the noise power kept that for many symbols, which gave CSI
  below half its expected value in the frames sent alone by all three
  echo starts with the edge alone. The first symbol that stores pilots now
  loads its own noise mean.
- Acquisition accepts two peaks within eight samples instead of four.
  Branch B of ``echo_start_3`` scatters its peaks over 10 to 20 samples and
  locked only 17.7 ms after power-up, too late for a paired frame in its
  case. Twelve samples were tried first (04f8666) and locked branch A of a
  drawn start on false peaks that recurred about 230 samples from the true
  one, after which lock was lost and the start failed.

Synthesis of ``gi_correlator`` alone (Yosys with the typical Liberty, a
scratch script) gives 4,073 cells and 79,181 um2 against 2,977 cells and
45,848 um2 before, 588 more flops a branch, almost all of them the profile.
The two branches add about 2,200 cells and 0.067 mm2, about 1.3% of the
core's usable area. The chip has not been synthesized with the mend.

3 Results
=========

The bench on dea0577, with the echo starts outside its run list as
before:

.. code-block:: text

   signoff run signoff/noni_demod.toml --only lock,design,bench --out build/bench_signoff8 -j 3

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        19 of 19 items passed, 1039 s
           note: the runs took 2245 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_symbol_cycles=48279 bench_steady_start_ns=1.1182e+07 bench_steady_end_ns=2.0612e+07

The same command on 04f8666 also passed 19 of 19. Before the mend the
bench passed 19 of 19 on the same test files (run ``bench_tenth``,
``bench_symbol_cycles=48275``). The run times are not comparable with that
run's, since the machine was shared with a layout run.

The listed-miss check plays the three echo starts alone. On dea0577 every
start passes, so the check now fails as it was written to:

.. code-block:: text

   python3 scripts/check_echo_starts.py --work build/echo_starts --threads 1

   check_echo_starts: echo_start_1: BENCH PASS
   check_echo_starts: echo_start_2: BENCH PASS
   check_echo_starts: echo_start_3: BENCH PASS
   check_echo_starts: FAIL: every echo start passes; remove the listed miss and put the starts back into the bench's run list

Before the mend the same check listed all three as failing (run
``bench_tenth``), with ``echo_start_1``'s first error ``symbol 9: 7 wrong
sign bytes of 768 in frame 0 (flags 0xc8)``. On dea0577 ``echo_start_1``
sends symbols 9 to 13 with every decision right, two of them alone, and
``echo_start_3`` sends symbols 9 to 16, five alone. With the edge placement
but before the noise reload, the same starts gave ``symbol 9: CSI above half
the expected value on 266 of 384 strong carriers`` with every hard decision
right.

The 32 drawn starts were written with ``echo_start()`` into a scratch
folder, each with one delay drawn over the whole symbol for both branches
plus 0 to 1,000 ns a branch, a phase a branch, and an echo a branch of 15
to 20 samples at 0.6 to 0.7 with any phase. The model's reference receiver
places its window from the path delays counted from 0, so for delays past
the guard it gave expected CSI of 0 and the bench stopped on its own check.
The drawn cases were therefore written by a scratch copy of the model whose
reference window starts from the first path, with a longer tail. Each start
was played like the bench's echo starts, with ``+test=echo_starts``. The
results are given below.

.. list-table:: Echo starts, every frame checked from the first
   :header-rows: 1
   :widths: 34 22 22 22

   * - Starts
     - 223376f (before)
     - 04f8666 (spread 12)
     - dea0577
   * - ``echo_start_1`` to ``echo_start_3``
     - 0 of 3 pass
     - 3 of 3 pass
     - 3 of 3 pass
   * - Drawn, 32
     - 30 of 32 pass
     - 31 of 32 pass
     - 32 of 32 pass
   * - Drawn with a wrong hard decision
     - 0
     - 0
     - 0
   * - Drawn without a paired frame in the case
     - 2 (``drawn_12``, ``drawn_29``)
     - 1 (``drawn_04``)
     - 0

None of the drawn starts gave a wrong decision before the mend, against two
of 32 in the fault report. Their failures before the mend are slow
acquisition of one branch on the echo (``no paired frame in 2 frames, the
last of symbol 21 of 22``). Over the 62 branch locks of the drawn starts on
dea0577, the first move ranged from -11 to +9 samples (+9 is its limit,
reached once).

The clean acquisition measurement of interface specification 3.3, with
four seeds a modulation (12 cases, 72 branch acquisitions and 36 first
paired frames), on the RTL before the mend (223376f) and on dea0577, whose
correlator is that of 35c7fa9:

.. code-block:: text

   python3 scripts/measure_acquisition.py --threads 2 --seeds 4 --work build/measure

   223376f:
   timing_lock    72, within  9:   72 (100.00%), share over at most  4.08% (95%)  3:1 4:48 5:9 6:10 7:3 8:1
   lock           72, within 14:   72 (100.00%), share over at most  4.08% (95%)  6:42 7:13 8:13 9:2 10:2
   frame          36, within 15:   36 (100.00%), share over at most  7.98% (95%)  10:15 11:12 12:9
   paired         36, within 18:   36 (100.00%), share over at most  7.98% (95%)  10:19 11:9 12:4 13:2 14:2
   measure_acquisition: PASS

   dea0577:
   timing_lock    72, within  9:   72 (100.00%), share over at most  4.08% (95%)  3:2 4:58 5:7 6:5
   lock           72, within 14:   71 ( 98.61%), share over at most  6.42% (95%)  6:49 7:13 8:7 13:2 14:1
   frame          36, within 15:   35 ( 97.22%), share over at most 12.51% (95%)  10:18 11:13 12:4 17:1
   paired         36, within 18:   35 ( 97.22%), share over at most 12.51% (95%)  10:19 11:12 12:3 17:1 18:1
   FAULT clean_qpsk_1005: lost: reset branch B timing_lock
   FAULT clean_qpsk_1005: lost: late branch B timing_lock
   FAULT clean_qpsk_1005: lost: late branch A timing_lock
   FAULT not met, interface specification 3.3: clean_qpsk_1005  late  A   lock    14.08 missed
   FAULT not met, interface specification 3.3: clean_qpsk_1005  late  either frame 17.82 missed
   FAULT not met, interface specification 3.3: clean_qpsk_1005  late  AB  paired  18.25 missed
   measure_acquisition: FAIL

**The mend fails the clean acquisition measurement.** In case
``clean_qpsk_1005`` (one path a branch, delays 1.32 and 14.89 samples, no
noise) timing lock was lost about 4.7 symbols after it was taken, in two of
the case's four starts and on both branches, which is four tracking
decisions without a valid peak after the first move. Lock and the first
frames then came four to seven symbols late. The cause was not traced
before the end of this run; the scratch model of the metric had shown no
such loss on 60 single paths. Timing lock itself came earlier than before
(at most 6.03 symbols against 8.x). The other eleven cases read within a
few hundredths of a symbol of the RTL before the mend.

Because the mend does not pass everything, it was taken out of the RTL
again (7e6f2df). The branch keeps 04f8666, dea0577 and 35c7fa9 in its
history, so the attempt can be taken up from there.

4 What failed or was not run
============================

- ``make check-echo-starts`` fails, because every start passes. The row
  ``echo_start_decisions`` of ``signoff/pending``, the check itself and the
  bench's run list, from whose ``freq_beyond`` run the starts were taken out
  in run ``bench_tenth``, are left as they are.
- Coverage, mutants, gate-level simulation, chip synthesis and layout were
  not run on the mend. The size in design specification 2.8 is not updated.
- The clean acquisition measurement failed on ``clean_qpsk_1005`` (above),
  and it used four seeds a modulation, too few to judge the 97% and 99%
  shares of interface specification 3.3 in any case.
- The drawn starts needed a scratch copy of the model (section 3). The
  model in the repository gives wrong expected values for a first path
  later than the guard.
- The edge placement at low SNR, on fading channels and with sampling
  offset was examined only in the scratch model of the metric, where at
  3 dB the window scattered by 6.5 samples (8.7 with the old tracking). The
  bench's ``noisy_branch`` (3 dB) and ``window_move`` (200 ppm) runs pass.
- The frequency loop still takes the angle of the lock peak with gain 1.
  On the false lock of ``drawn_04`` at a spread of twelve it took the word
  to -333 LSB (a third of a carrier). This was not examined further.
- The window-move width is a change between units, and it has not been
  through the design review that such changes get.
