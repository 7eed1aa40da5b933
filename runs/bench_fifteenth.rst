.. ===========================================================================
.. bench_fifteenth.rst  Both timing mends together, bench and size
.. ===========================================================================

=====================================================================
Run bench_fifteenth: the RTL with both timing mends
=====================================================================

The leading-edge window placement with its strong-peak acquisition test
(run ``bench_thirteenth``) and the rule on common rotations (run
``bench_fourteenth``) were merged at 249e639, with the testbench cases that
judge them in the bench's run list. This record gives the bench, the clean
acquisition, coverage and the size of that RTL. The RTL of 68bd950 is the
same.

1 Bench
=======

The run list holds the four static echo starts after ``spi``, ``early_peak``
after the first ``freq_range`` run and ``bist_reacquire`` after the second.

.. code-block:: text

   signoff run signoff/noni_demod.toml --only lock,design,bench -j 4 --out build/bench4

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        19 of 19 items passed, 842 s
           note: the runs took 2685 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_symbol_cycles=47043

   echo_start_1: 5 frames, symbols 10 to 14, 2 sent before the first paired frame
   echo_start_2: 6 frames, symbols 11 to 16, 3 sent before the first paired frame
   echo_start_3: 8 frames, symbols 10 to 17, 5 sent before the first paired frame
   early_peak: 6 frames, symbols 10 to 15, 3 sent before the first paired frame
   bist_reacquire: BIST started 2055535 cycles after power-up
   bist_reacquire: 6 frames, symbols 26 to 31, 3 sent before the first paired frame

2 Clean acquisition
===================

Interface specification 3.3, four seeds a modulation (12 cases, 72 branch
acquisitions, 36 first paired frames):

.. code-block:: text

   python3 scripts/measure_acquisition.py --threads 3 --seeds 4 --work build/measure2

   timing_lock    72, within  9:   72 (100.00%)   3:2 4:56 5:6 6:7 7:1
   lock           72, within 14:   72 (100.00%)   6:50 7:12 8:9 10:1
   frame          36, within 15:   36 (100.00%)   10:1 11:18 12:12 13:5
   paired         36, within 18:   36 (100.00%)   10:1 11:20 12:10 13:4 15:1
   Starts over a limit of the table: none
   measure_acquisition: PASS

With eight seeds a modulation (24 cases, 144 branch acquisitions, 72 first
paired frames):

.. code-block:: text

   python3 scripts/measure_acquisition.py --threads 5 --seeds 8 --work build/measure8

   timing_lock   144, within  9:  144 (100.00%)   3:4 4:118 5:10 6:11 7:1
   lock          144, within 14:  144 (100.00%)   6:109 7:21 8:13 10:1
   frame          72, within 15:   72 (100.00%)   10:2 11:41 12:24 13:5
   paired         72, within 18:   72 (100.00%)   10:1 11:49 12:13 13:6 14:2 15:1
   Starts over a limit of the table: none
   measure_acquisition: PASS

Against the leading-edge mend alone with the strong-peak test (run
``bench_thirteenth``: frame 10:18 11:13 12:5), the first frame comes about
one symbol later, from the window without a step of the word that the
estimator now waits for. Eight seeds a modulation are still too few to
judge the 97% and 99% shares of interface specification 3.3.

3 Coverage
==========

.. code-block:: text

   signoff run signoff/noni_demod.toml --only coverage -j 3 --out build/coverage

   PASS  coverage     3 of 3 items passed, 1669 s
           note: lines: 98.4% by the design's own bench alone, which is what binds at a release
           note: branches: 97.7% by the design's own bench alone, which is what binds at a release

The landed tree of 8f55885 gave 98.4% and 97.4% (run ``bench_twelfth``).

4 Size
======

Synthesis of 249e639 in the flow (run ``route_twelfth``), counted by
``scripts/count_cells.py`` and by sign-off:

.. list-table:: Cells and utilization
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 8f55885
     - 249e639
     - Target
   * - Logic cells
     - 89,275
     - 92,689
     - about 86,000
   * - Flops
     - 15,832
     - 17,109
     -
   * - Each correlator (cells, um2)
     - 3,314, 50,191
     - 4,877, 87,410
     -
   * - Sign-off ``size``, buffers and ties aside
     - not run
     - 92,663, pass
     - at most 96,000
   * - Starting utilization, synthesis
     - 53.9%
     - 55.8%
     - 53% within one point
   * - Starting utilization, floorplan
     - 54.0%
     - 55.9%
     - 53% within one point

The profile of the leading-edge placement holds 45 smoothed 12-bit values in
each correlator, so each grew by 597 flops. The core is held at 2,358.72 um
by the die-area goal, so the starting utilization misses its target by 1.9
points. It stands in ``signoff/pending`` as row ``starting_utilization``.
``scripts/check_floorplan.py`` and ``scripts/check_utilization.py`` report
that figure as the listed miss, and fail on any other figure or when the
target is met while the row is listed:

.. code-block:: text

   check_utilization.py on the floorplan of 249e639:
   LISTED starting utilization 55.9% on the floorplan, the target is 53% within 1 point (signoff/pending row starting_utilization)
   check_utilization: PASS with the listed miss, starting utilization 55.9%

   check_utilization.py on the floorplan of 8f55885, with the row listed:
   check_utilization: FAIL starting utilization 54.0% on the floorplan, the target is 53% within 1 point, but signoff/pending still lists row starting_utilization

   tests/cases/utilization_bad/run.sh on 249e639:
   check_utilization: FAIL starting utilization 65.9% on the floorplan, the target is 53% within 1 point
   cases: the utilization check refused the bad floorplans, as it must

A cheaper profile, for example the edge found per symbol against the
extremes of the symbol before and smoothed as a position, or a profile of
fewer positions and bits, was not tried. Either changes the decisions that
the echo starts and the clean acquisition judge, and needs those runs
again.

5 What failed or was not run
============================

- The mutant check and gate-level simulation were not run on this RTL.
- The 32 drawn echo starts of run ``bench_eleventh`` were not run again.
- The starting utilization misses its target (section 4).
