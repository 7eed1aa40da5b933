.. ===========================================================================
.. bench_eighth.rst  Static echo acquisition and TMCC count across lost symbols
.. ===========================================================================

=====================================================================
Run bench_eighth: static echo after lock, TMCC after an output hold
=====================================================================

Two faults left by the repairs of run ``bench_seventh`` were mended in the
RTL, each with a bench test that fails on bb1a7a9. Both were merged at
1e698e7, and the bench was run on the merge with
``signoff run signoff/noni_demod.toml --only lock,design,bench -j 6``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        20 of 20 items passed, 326 s
           note: the runs took 772 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_symbol_cycles=45702

The 20 items hold the twelve runs and the pending row of the echo starts,
which the merge made pass and which was then removed. Coverage and the
mutant check were not run in this record.

1 Static echo in the first frames after lock
============================================

1.1 Test
--------

The ``freq_beyond`` run now plays three static echo starts after a pad
reset each, 64QAM through a noise-free two-path channel: ``static_echo``
(18 samples at 0.65), ``static_echo_2`` (18 samples at 0.7) and
``static_echo_3`` (17 samples at 0.65). Each start judges eight frames from
the first after lock, frames sent alone included, on every hard decision
and on every sign byte of all 384 data carriers. The starts were picked from
twelve trial cases over 15 to 20 samples and 0.6 to 0.7 played on bb1a7a9,
of which two failed at bench seed 1. On bb1a7a9 the run stops at the first
frame of the second start:

.. code-block:: text

   [45196007.6 ns] ERROR symbol 12: 6 wrong sign bytes of 768 in frame 0 (flags 0xe8)
   BENCH FAIL symbol 12: 6 wrong sign bytes of 768 in frame 0 (flags 0xe8)

With the stop raised, the second start gave 6, 1, 3, 2 and 2 wrong sign
bytes in the frames of symbols 12 to 16 with FREQ_B at -6 or -7, and the
third 5, 1 and 1 in frames sent by branch A alone. At bench seeds 2 and 3
the first start failed its first frame as well.

1.2 Causes and fixes
--------------------

Three changes mend the two causes.

- The common rotation is measured as the arctangent of the pilot sum, with
  the sums swapped where the imaginary part exceeds the real one, in place
  of (Im Q / Re Q) / 4. It reads rotations up to 1/16 turn a symbol, a
  residual of up to 0.06 carrier, where the old measure read 15% high at
  0.15 rad and nothing from 1/32 turn (dc9044a, 3eeb2e1). The pilot
  rotation and the Doppler class use the same measure.
- The window ends eight samples before the peak in place of four, and in
  the first eight tracking decisions after lock a peak four or more samples
  early moves the window at once, so that a lock taken on the late end of
  the echo's plateau is pulled back (6c3c5f2).
- The estimator hands its common rotation to the branch's correlator when
  the offset search has decided d = 0 and no symbol was lost. The first two
  such rotations after lock and after each integer correction are added to
  the frequency word, and the correlator's own gain drops to 1/16
  (873c753).

In private trials of 30 noise-free starts (not committed), every frame
checked from the first after lock, the wrong sign bytes fell from 241 in 23
of 370 frames to none in 354 frames. FREQ read -3 to +2 at every frame after
the corrections, against -13 to +12 when the first rotation was measured.

1.3 Weaknesses left
-------------------

- A lock 11 to 20 samples late on the plateau is pulled back over several
  symbols. In ``static_echo_2`` branch B's NOISE reads 3,100 to 4,773 over
  all eight frames, and the frames are right because the combiner weights B
  down. In a model of the correlator's arithmetic 6 of 172 locks still give
  a bad window from the fourth symbol after lock, against 30 before.
- One trial start (18 samples at 0.7) has branch B decide a false integer
  offset of +1 and then -1, before and after the mend. That is a fault of
  the offset search on a noise-free echo and was not mended here.
- Two trial starts took 22 symbols to timing lock on branch B, before and
  after the mend.
- The first frame comes up to four symbols later in 6 of 27 trial starts
  and earlier in 5.

2 TMCC index and information after an output hold
=================================================

2.1 Test
--------

The extra bench ``tmcc_hold`` plays an 82-symbol case in 5 Hz fading, holds
the output with RESET[3] for 2.8 to 3.9 symbols once B17 is decoded and
frame sync found, and then checks TMCC_STATUS after every frame and
TMCC_INFO and IRQ_STATUS[4] at B67. It runs 84 ms of simulated time, 256 to
280 s in Verilator, and sign-off runs it with the long workload for the
coverage and mutant checks only, since the run list holds its twelve runs.
On bb1a7a9 it fails after the hold:

.. code-block:: text

   symbol 36 at B24: TMCC_STATUS 0x0113, ...
   BENCH FAIL TMCC_STATUS 0x0113 after the output hold, with symbol 36 at B24 the newest decoded

With that stop turned into a print, the index stayed five behind to B67 and
19 of the 43 judged TMCC_INFO bits were wrong.

2.2 Cause and fix
-----------------

The estimators counted lost symbols but the TMCC decoder did not. Each
estimator now counts the broadcast symbols since its previous streamed
symbol, lost, held back and released ones included, and marks the count
unknown after a loss of 12 or more, at 64 or more, or while unlocked. The
decoder takes a branch's stored values as reference only at a step of one,
moves the frame index by the step, and the frame sync shifts in a 0 for
each lost symbol and for a symbol without a reference (638df7f, caed031).
The interface specification says so under TMCC_BITS_LO.

On the mend the run passes, with TMCC_STATUS 0x0118 at B24 and 0x0143 at
B67. In ``resets`` three TMCC lines after its two output holds change (index
4, 6, 7 before, 8, 16, 17 after), every other line of the bench prints as
on bb1a7a9.

2.3 Weaknesses left
-------------------

No bench case reaches a loss of 12 or more symbols, a step of 64 or more,
or a frame in which no branch was in the previous counted frame. While
trying a longer workload case, the 20 Hz channel of seed 1000 gave frames
of symbols 46 to 51 with CSI within 3 dB on only 304 to 343 carriers on
bb1a7a9, without any hold. Its cause was not looked for.

3 Other lines changed
=====================

Against bb1a7a9 the mends change checksums, NOISE values and cycle counts
of every stream run, because the window is four samples earlier. The
workload's FREQ_A reads 49 to 50 against 52 (true value 51.6), and
``freq_range`` reads 773 and -771 against 772 and -774 (true 774). In
``noisy_branch`` branch B is reset with symbol 13 pending in place of 14.

The bench dates each symbol's capture end by the window's backoff, which it
held at four samples. At eight, ``bench_symbol_cycles`` reads 45,702
(45,338 on bb1a7a9), against the limit of 126,720.

4 Size
======

Synthesis of 1e698e7 (``make synth``) gives 88,529 logic cells and 15,790
flops against 87,718 and 15,624 on aff5110, and 94,026 cells in the
synthesized netlist against the 96,000 of sign-off's size check. The logic
area of 1,423,431 um2 with 229,195 um2 of scan flops put the core's sizing
rule 0.2% past its grid step, which would have grown the die to 3,114.72 um
and 9,701,481 um2, past the goal of 9,520,000 um2. The core now keeps the
freeze's side of 2,358.72 um, and the starting utilization rises to 53.7%,
inside the 53% target's room of one point (``scripts/count_cells.py``).
