.. ===========================================================================
.. bench_fourteenth.rst  Common rotations and steps of the frequency word
.. ===========================================================================

=====================================================================
Run bench_fourteenth: no rotation measured across a step of the word
=====================================================================

On a carrier offset acquired with the lock peak early in its correlation
period, the first common rotation after lock was measured between a window
that held the lock's fractional correction and the next one, and was added
to the frequency word with gain 1 (case ``early_peak``, run
``bench_twelfth``). This record gives the cause, the mend (698224c), a
fault of the TMCC decoder that the mend's later first frames brought out
(2b7e6a9), and the runs that judge both. The leading-edge timing mend of
item 1 is in the same RTL (c9df4dd).

1 Cause
=======

The estimator measures the common rotation between two consecutive windows.
At timing lock the correlator cleared its skip count, so the first rotation
passed after lock was taken, although the first window after lock holds
samples from both sides of the lock's correction unless the lock peak lies
in the last 25 samples of its period. An integer correction set two more
rotations to take and left the skip count, so a rotation across an integer
step could be taken as well, and the fixed count of two skipped rotations
after a taken one covered the step only while the next window was not held
in the transform queue.

A second path to the same error lay in the loop itself. Skipping only the
first rotation after lock (3ae5c6d, run ``bench_twelfth``) let the third
peak's angle update the word at gain 1/2 before the estimator's rotation of
the second and third windows arrived, and that rotation, measured before
the update, was then added in full.

2 Mend
======

Each window now carries a two-bit index and a flag that is set when the
word changed during the window, through the transform to its estimator
(``fft``, ``noni_demod``, ``channel_estimator``). The estimator returns the
index with each rotation. The correlator keeps, for each of the last four
windows, whether the word has held still since two samples before its first
sample, and adds a rotation only while that holds for the earlier of its
two windows. A rotation is therefore never added when the lock's
correction, an integer correction, a rotation taken before or any loop
update lies between the start of its earlier window and the moment it is
taken. The skip count is gone.

So that the first rotation can pass, the loop skips the angles of three
peaks after lock (two before), after each integer correction (one or two
before) and after a taken rotation that another will follow. The first
rotation added is then normally that of the second and third windows, and
its step lands in the fourth. The estimator stores its first pilots from
the first window after its own lock whose flag is clear, so the first
stored pilots come after that step. This costs one symbol of the first
frame in most starts.

The bench's ``alternate`` run then failed with ``TMCC_BITS held in both
frames of one symbol period, symbols 11 and 9``: the branch that runs
ahead now sent symbol 10 first, followed by the other branch's first frame
(symbol 8). Neither carried a bit, and the second cleared the first
branch's guide, so symbol 11's bit was decided but not placed, and symbol
9, following a decided bit, was taken as the same symbol. A counted frame
whose place is unknown moves no index, so it now leaves the other branch's
guide as it was (``tmcc_decoder``, interface specification 7.1). A
scratch copy with prints at each decision showed the bits placed from
symbol 11 on, one a symbol period.

3 Results
=========

On 698224c, the ``early_peak`` case played alone with the bench's
``+test=early_peak``:

.. code-block:: text

   frame 0: symbol 10, counter 0, flags 0xc8 (A only), hard 384/384, CSI 0/0
   frame 3: symbol 13, counter 3, flags 0xe8 (paired), hard 384/384, CSI 0/0
   early_peak: 6 frames, symbols 10 to 15, 3 sent before the first paired frame
   BENCH PASS

The three echo starts of the repository, each played alone, gave
``BENCH PASS``. The bench on 698224c, with the run list of 8f55885, passed
18 of 19 items and failed ``alternate`` as above. On 2b7e6a9:

.. code-block:: text

   signoff run signoff/noni_demod.toml --only lock,design,bench -j 3 --out build/bench

   PASS  bench        19 of 19 items passed, 924 s
   figures: bench_symbol_cycles=47043

The clean acquisition measurement on 698224c (``measure_acquisition.py
--threads 3 --seeds 4``), beside the same measurement on dea0577, whose
timing is that of c9df4dd, from run ``bench_eleventh``:

.. code-block:: text

   698224c:
   timing_lock    72, within  9:   72 (100.00%)   3:2 4:59 5:6 6:5
   lock           72, within 14:   71 ( 98.61%)   6:50 7:12 8:7 13:2 14:1
   frame          36, within 15:   35 ( 97.22%)   10:1 11:18 12:12 13:4 18:1
   paired         36, within 18:   34 ( 94.44%)   10:1 11:20 12:10 13:3 18:1 19:1

   dea0577:
   frame          36, within 15:   35 ( 97.22%)   10:18 11:13 12:4 17:1
   paired         36, within 18:   35 ( 97.22%)   10:19 11:12 12:3 17:1 18:1

Every miss is in case ``clean_qpsk_1005``, whose false timing lock belongs
to the leading-edge mend (run ``bench_thirteenth``). The first frame came
one symbol later than on dea0577 in most starts, and the first paired frame
in about half of them.

The testbench cases that judge the mend were written from the fault report
and the specification, and each fails on the RTL of 8f55885 and passes on
the branch: ``echo_start_4`` (``symbol 9: 1 wrong sign bytes of 768 in frame
0`` on 8f55885) and ``bist_reacquire``, the ``early_peak`` channel acquired
again after a memory BIST with CONTROL 0x031B parked during the run
(``symbol 25: hard decisions right on 383 of 384 carriers``, the first frame
after the BIST, on 8f55885). They run in the bench's run list with the echo
starts and ``early_peak``.

4 What failed or was not run
============================

- The size of the change was not measured by synthesis in this run. The
  window record grows by three bits through the transform's queue and the
  bins' stream registers, and each correlator by a four-bit record, a
  window count and its compare.
- After a BIST run the ``bist_reacquire`` seeds read NOISE of 700 to 1,600
  in their first frame on a noise-free channel on 8f55885, and one seed of
  the ``echo_start_4`` channel (12304) sent no paired frame before symbol
  20 on the branch. Neither is judged by a check.
- The loop's updates at gain 1/16 after the second rotation are steps of the
  word as well, so no third rotation could be added after them. The loop
  takes two rotations after lock and after each integer correction only.
