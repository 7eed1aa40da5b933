.. ===========================================================================
.. bench_ninth.rst  Clean-signal acquisition after the static echo mend
.. ===========================================================================

==============================================================
Run bench_ninth: acquisition on a clean signal, clean starts
==============================================================

The static echo mend of run ``bench_eighth`` made lock and the first paired
frame on a clean signal come up to nine symbols later, past the limits of
interface specification 3.3 (lock 14 symbols, first paired frame 18). A
bench test of clean starts was added, and the two causes were mended in
the RTL (b4509f1). Both were merged at d755849, and the bench was run on
the merge with ``signoff run signoff/noni_demod.toml --only
lock,design,bench -j 4``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        19 of 19 items passed, 416 s
           note: the runs took 1088 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_symbol_cycles=48275

Coverage was run on the same merge with ``signoff run
signoff/noni_demod.toml --only coverage -j 3``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 642 s
           note: lines: 98.4% by the design's own bench alone, which is what binds at a release
           note: branches: 97.4% by the design's own bench alone, which is what binds at a release

The mutant check and the gate-level simulation were not run in this
record.

1 Test
======

The ``reset_edges`` run goes on to six clean starts (``+test=clean_starts``
plays them alone), since the bench already holds the twelve runs that
sign-off allows. Each start has one static path a branch with no noise and
no offset, QPSK, CONTROL at its reset value 0x0213 and a pad reset of 2 us.
Starts 1 to 4 take the path delays, phases and ADC clock starts of four
slow starts found on the static echo mend, and starts 5 and 6 are the two
misses of 16 random starts. STATUS is read every 1/16 symbol, each branch
is timed from the release or its own first ADC clock edge, whichever is
later, and the first paired frame from the later branch's start. Lock over
14 symbols or a first paired frame over 18 fails.

On aacb0dc the run stops at the first start:

.. code-block:: text

   clean_start_1: timing lock A 4.07 B 4.03, lock A 15.69 B 12.03 (limit 14), first paired frame 18.15 (limit 18) symbols
   BENCH FAIL clean_start_1: branch A locked at 15.69 symbols, beyond 14

2 Causes and fixes
==================

- Window moves cost offset decisions. After a window move of w samples,
  each product of the integer offset search carries a phase ramp across
  the band, so the 13 terms of an offset no longer add and that symbol's
  decision was invalid. Lock needs two valid decisions of d = 0 in a row,
  so every move before lock cost at least two symbols. The metrics unit
  now turns each product back by the ramp on the time filter's rotator and
  multiplier, which are idle during the write-back, and a symbol with a
  move decides like any other. The drift rate, which left such symbols out
  for the same reason, now takes them.
- The pull-back in the first eight tracking decisions after lock acted on
  a single peak four or more samples early, which the two-bit correlator
  gives about once in twelve decisions on a channel without echo. It now
  acts only when the previous peak was that early too.

Design specification 2.3, 2.5 and 2.7 state the rules.

3 Results
=========

The table gives the six starts in symbols, from the bench's own lines.

.. list-table:: Clean starts, lock A / lock B / first paired frame
   :header-rows: 1
   :widths: 16 42 42

   * - Start
     - aacb0dc
     - d755849
   * - 1
     - 15.69 / 12.03 / 18.15
     - 6.63 / 7.15 / 11.15
   * - 2
     - 10.69 / 10.63 / 14.75
     - 6.63 / 6.75 / 10.75
   * - 3
     - 9.14 / 9.69 / 13.22
     - 6.14 / 6.75 / 10.27
   * - 4
     - 6.69 / 15.57 / 19.63
     - 6.69 / 7.51 / 11.64
   * - 5
     - 11.69 / 16.91 / 21.03
     - 6.63 / 10.91 / 15.04
   * - 6
     - 9.63 / 17.92 / 21.98
     - 6.63 / 8.98 / 12.97

Start 4 fails on bb1a7a9, before the static echo mend, as it does on
aacb0dc, and starts 1, 5 and 6 pass there. In a trial harness outside the
repository, 28 clean starts (the four above with other data and 24 random
ones) missed a limit in 2 starts on bb1a7a9, 5 on aacb0dc and none on
b4509f1. In the same harness, 25 noise-free 64QAM static echo cases of 15
to 20 samples at 0.6 to 0.7, and the bench's three, each with two seeds,
gave no wrong sign byte.

4 Size
======

Synthesis of d755849 (``make synth``) gives 89,086 logic cells and 15,816
flops against 88,529 and 15,790 on 1e698e7, and 94,675 cells in the
synthesized netlist against the size check's 96,000. With the freeze's
outline the starting utilization is 53.9% of the core less the keep-out:

.. code-block:: text

   total           89086   15816     1429144       9
   buffers 5469 (57551 um2), ties 51, pads 60, macro area 1149694 um2
   core 2358.72 um square, die 3084.48 um, utilization 53.9% of the core less the keep-out

5 Weaknesses and what was not run
=================================

- In 5 of the 28 trial starts the first frame of a branch came 0.1 to 0.27
  symbol later than on bb1a7a9, because the other branch now locks sooner
  and the symbol waits for its partner, as interface specification 7.1
  lets it.
- On one seed of one echo case at 20 samples and 0.7, the first frame,
  sent by branch A alone, had 4 carriers with a wrong magnitude bit and low
  CSI. aacb0dc sent no frame at all in that run.
- ``bench_symbol_cycles`` rose from 45,702 to 48,275 (limit 126,720). The
  cause was not traced.
- The run takes 295 s of the bench's 1,088 s, and it stops at the first
  failing start.
- The first-frame limit and timing lock are printed but not judged.

After the measurement harness of run ``acquisition_third`` was merged, the
bench was run again on ccc6215 with ``-j 8``: lock 2 of 2, design 14 of 14 and
bench 19 of 19, the runs taking 850 s in all, with ``bench_symbol_cycles``
still 48,275. The generator, run into a scratch folder, gave every committed
case file unchanged.
