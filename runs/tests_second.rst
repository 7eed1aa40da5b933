.. ===========================================================================
.. tests_second.rst  Bench run for a TMCC survivor, and CI time
.. ===========================================================================

=====================================================================
Run tests_second: alternate branches for the TMCC survivor, CI time
=====================================================================

1 Mutant draw
=============

The mutant check of run ``bench_fourth`` (985169c) caught 22 of 30 mutants
over all modules against the bar of 26, and 16 of 20 in control logic
against 14. The draw is fixed by sign-off's default seed and by the text of
each expression, so a commit that leaves an expression alone draws the same
mutant at the same number. Since 985169c only ``spi_slave.sv`` changed. The
check was started again on fdc63cf (section 5), and its 30 mutants over
all modules ended their runs with the verdicts of 985169c, the same eight
survivors included.

Each survivor was reproduced by hand in a copy of the RTL that is not
committed. The change of the mutant was written into the copy behind a
plusarg (``+hand_mutant_N``), the bench was built once with Verilator as
sign-off builds it, and single runs were repeated with and without the
plusarg. Survivor 23 passes the existing run ``noisy_branch`` with
``+lead_b_ns=50000`` in that copy, as in sign-off's check.

2 Survivor 23 and the new run
=============================

Survivor 23 sets the TMCC decoder's count of referenced carriers whenever
branch B holds a reference, so a symbol that has no reference of its own
still emits a bit of 0. That happens when a symbol of branch A alone follows
one of branch B alone, an order that no run had. The interface
specification says that TMCC_BITS shift by one place with every decoded
bit, at most once per symbol, and the specification sends a symbol alone
when its partner's end lies more than a quarter symbol away. A bit of 0 for
a symbol whose TMCC bit is 1 is then a wrong decoded bit that a test can
judge.

The new run ``alternate`` gives branch B the samples of branch A (case
``noisy_branch``, branch A at 25 dB) and starts B 2.6 ms, two and a half
symbols, ahead of A. B sends symbols 9 and 10 alone and decodes the bit of
10, then A sends symbol 8, and from there the branches send each symbol
alone in turn, half a symbol apart. After every frame the run reads
TMCC_BITS, which must either hold or shift by one place with the TMCC bit
sent in the frame's symbol (B0 aside). The frame order check accepts a
symbol that follows the one two frames back, and every frame must be sent
alone. All other frame and register checks of the stream runs apply.

The run on the RTL and on the copy with survivor 23 gave the lines below.

.. code-block:: text

   RTL       [12478347.1 ns]   STATUS 0x003f SYMBOLS 2 TMCC 0x00000001/0x0001 ...
             [15073218.5 ns]   STATUS 0x003f SYMBOLS 7 TMCC 0x00000001/0x0001 ...
             BENCH PASS
   mutant 23 [14557085.7 ns]   STATUS 0x003f SYMBOLS 6 TMCC 0x00000010/0x0006 ...
             [15059618.5 ns] ERROR TMCC bit of symbol 10 (frame position 202) decoded as 0, sent 1
             BENCH FAIL TMCC bit of symbol 10 (frame position 202) decoded as 0, sent 1

The RTL decodes no bit once the branches alternate, since neither branch
then has its own previous symbol, while the mutant shifts in a 0 at every
frame. The mutant is caught at the third frame of branch A, the first whose
symbol carries a 1. Sign-off's bench check on 92ca6b0 passes with the new
run.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 692 s
         note: the runs took 551 s in all; over 40 s makes gatesim and mutants slow

3 Branch symmetry, tried and dropped
====================================

The same run was first written to compare the two copies of each symbol
byte for byte, which would have judged survivors 3, 4 and 12 (each in one
branch only). On the RTL the copies differ in most bytes, so no such check
can hold.

.. code-block:: text

   ERROR symbol 9: branch A's copy differs from branch B's in 1104 bytes, first at data carrier 0 byte 0 (156 against 147)
   [10919525.6 ns]   STATUS 0x003f SYMBOLS 1 ... NOISE 3485 3765 FREQ 52 53

The branches lock at different symbols of the same samples (B at 9 and A at
8 in the final run), so their frequency words, noise powers and estimator
histories differ, and the specification gives no rule that would make two
branches agree bit for bit. Holding both generators at one phase and
starting A exactly 2,112 sample pairs after B did not change this. The
comparison was removed before the commit.

4 Survivors
===========

Each survivor and its answer are listed below. Only 23 is caught.

.. list-table:: Survivors of bench_fourth and their tests
   :header-rows: 1
   :widths: 8 34 40 18

   * - No.
     - Mutant
     - Answer
     - By hand
   * - 23
     - TMCC decoder, ``counted_any`` set while branch B holds a reference
     - Run ``alternate``, TMCC_BITS step check
     - RTL passes, mutant fails
   * - 12
     - combiner, branch A weight bit 3 stuck at 1
     - No test. Moves soft and CSI bytes by one step (run
       ``bench_fourth``), and the branch comparison of section 3 cannot
       hold
     - passes ``alternate``
   * - 3, 4
     - branch A drift denominator bit 19, offset search term bit 0
     - No test, for the reasons of run ``bench_fourth`` and section 3
     - both pass ``alternate``
   * - 2, 18, 24
     - divider remainder, transform product, twiddle exponent
     - No test. Shared by both branches, so a comparison of branches
       cannot see them either. A bit-true model of the transform and
       combiner would be needed
     - not run
   * - 28
     - decimator B ring not reset
     - No test. The first seven outputs after a reset fall before any
       transform window (run ``tests_first``)
     - not run
   * - 92, 101, 108, 109
     - control survivors (read data register, peak bits, correlator gears)
     - No test. Control logic passes its bar with 16 of 20
     - not run

With 23 caught the count over all modules would be 23 of 30, still short of
26, so the ``noni_demod:mutants`` row stays open.

5 Mutant check on fdc63cf
=========================

The mutant check was started on fdc63cf, before the new run, in a copy of
the committed files (``signoff run ... --only mutants -j 2``), beside the
work of this run on a machine loaded by other jobs. It judges the bench of
run ``tests_first`` with the current SPI target, and not the new run.

The check had not ended when this record was written (3 h 22 min after
its start), so it gave no sign-off line, and the figures below are the last
run of each mutant as its own log shows it. A mutant whose last run passed
may still be replaced as proved or set aside by the check's analysis.

.. list-table:: Mutants on fdc63cf, last run of each
   :header-rows: 1
   :widths: 30 20 50

   * - Class
     - Failed their last run
     - Passed their last run
   * - All modules
     - 22 of 30
     - 2, 3, 4, 12, 18, 23, 24, 28
   * - Control logic, 18 of 20 ended
     - 15
     - 92, 100, 107 (108 and 109 still running)

Over all modules the figure equals that of run ``bench_fourth``. Numbers 90
to 109 of the control draw were not compared with 985169c's, whose 101 was
a survivor and whose 100 and 107 were caught, since the check's table of
mutants is written only at its end.

6 Bench time
============

The bench on 92ca6b0 under sign-off (one core of the loaded machine) took
the times below.

.. list-table:: Bench runs on 92ca6b0
   :header-rows: 1
   :widths: 60 20 20

   * - Run
     - Simulated (ms)
     - Processor (s)
   * - ``alternate`` (new)
     - 15.1
     - 55.3
   * - the ten runs before
     - 117.8
     - 495.0
   * - Total
     - 132.9
     - 550.3

The new run adds 10% to the bench. Each surviving mutant repeats it, so it
also adds about 80 s of processor time a survivor to the mutant check.

7 CI time
=========

The requirements ask CI for the bench, mutant and coverage checks, and for
the flow through global placement with its checks on constraints, macros and
supplies, the early sign-off run and the floorplan script. CI on the last
landing took 2,978 s against the aim of 20 minutes. It ran the bench check
alone first, then the mutant and coverage checks beside ``make place``, which
went on to detailed placement, and after it the early run, the floorplan
script and every bad-input case, one after the other. No log of that CI run
was kept, so the pieces were timed from their own runs, listed below.

.. list-table:: Pieces of CI
   :header-rows: 1
   :widths: 46 18 36

   * - Piece
     - Time (s)
     - Source
   * - Bench check, one core
     - 694
     - this run, 92ca6b0 (build 124, runs 551)
   * - Coverage check, one core
     - 798
     - run ``bench_fourth``, 985169c
   * - Mutant check, two shared cores
     - 11,319
     - run ``bench_fourth``, 985169c
   * - Synthesis
     - 295
     - pass D's logs (stages 1_1 to 1_synth)
   * - Floorplan
     - 56
     - pass D's logs (2_1 to 2_4)
   * - Global placement, scan stitching and the flow's checks
     - 359
     - pass D's logs (3_1 to 3_3)
   * - Resizing and detailed placement
     - 448
     - pass D's logs (3_4, 3_5), no longer in CI
   * - Floorplan script on the globally placed database, one thread
     - 51
     - this run, pass D's 3_3_place_gp.odb
   * - Early run on the globally placed database, one core
     - 1,023
     - this run; its three checks run one after another at ``-j 1``
   * - Bad-input cases
     - not timed
     - hold a scan shift simulation with time-outs of 900 s a step, no
       longer in CI

The changes are these.

- The bench, mutant and coverage checks start together, so the bench's
  694 s no longer come before the rest.
- The mutant check gets all cores but two (``-j``), and the bench and
  coverage checks two each.
- The flow stops at global placement (``make place-global``). Its step
  stitches the scan chains and runs ``flow/place.tcl``, which holds the
  checks that the requirements name, and the floorplan script and the early
  run read its database (``make check-floorplan-global``,
  ``make early-global``). On pass D's database the floorplan script passes
  all 162 checks, as on the detailed placement.
- The bad-input cases move to ``make signoff``. The requirements ask that
  each check be shown once to fail on a bad input, not in every CI run.

The early run was made on pass D's globally placed database and, for
comparison, on its detailed placement, with the constraints of fdc63cf.
Both give the same verdict and figures.

.. code-block:: text

   3_3_place_gp.odb  FAIL  exceptions   2 of 3 items passed, 1019 s
                       fail paths: 2 of 23 exceptions match no path in any mode:
                       set_max_delay at constraints/func.sdc:93, set_false_path at constraints/func.sdc:94
                     PASS  constrained  33 of 33 items passed, 1020 s
                     PASS  sdc          42 of 42 items passed, 1020 s
                     figures: timed_endpoints=91487 exceptions=23 excepted_endpoints=60499
   placed.odb        FAIL  exceptions   2 of 3 items passed, 1087 s (same two lines)
                     figures: timed_endpoints=91487 exceptions=23 excepted_endpoints=60499

The two exceptions bound ``spi_cs_n`` into the core domain, a path that the
SPI target gained after pass D's RTL, so they fail on either database of
pass D and say nothing about the stop at global placement. A build of the
current RTL was not placed in this run.

The CI time after the change is bounded by the mutant check. Its processor
time is about 22,600 s (11,319 s on two cores in run ``bench_fourth``). The
new run adds about 80 s for each of the 13 full repetitions of the bench
(two without a mutant and 11 survivors), about 1,040 s or 5%. Survivor 23
now fails, but only in the new run, after it has run the others. Given 13 of 15 cores from the start it needs at least
22,600 / 13 = 1,740 s, and the flow's 1,784 s (synthesis to the early run
at one core, which CI gives more) run beside it. The mutant check of the
last landing, which started after the bench, took at most 2,978 - 694 =
2,284 s. The expected CI time is therefore about 1,750 to 2,300 s (29 to
38 minutes), against 2,978 s before. The aim of 20 minutes needs the mutant
check under about 15,600 s of processor time on 13 cores, which means a
shorter bench, since every survivor repeats all of its runs.

8 Not run or open
=================

- The mutant check has no sign-off figure, neither on fdc63cf (not ended)
  nor with the new run (not started), see section 5.
- Survivors 2, 3, 4, 12, 18, 24 and 28 have no test. Catching four of them
  needs a bit-true model of the transform, estimator and combiner.
- The whole of CI was not run. Section 7 is built from the pieces' own
  times.

9 Proposed text
===============

The following text is proposed for files that this run did not edit.

For the specification, section 10, a row of the table of testbench runs
after ``freq_range`` with ``+lead_b_ns=50000``:

.. code-block:: rst

   * - ``alternate``
     - Branch B gets branch A's samples 2.6 ms ahead of A, so that no symbol
       finds a partner and the branches send each symbol alone in turn.
       TMCC_BITS must hold or take in the sent bit of each frame's symbol

In the paragraph after that table, "The run list holds nine runs" becomes
"The run list holds eleven runs".

For the README, in the table of targets, the bench row becomes "11 of 11,
with the new run ``alternate`` (symbols sent alone by both branches in
turn)" against runs ``tests_first``, ``bench_fifth`` and ``tests_second``,
and the mutant row adds "the run ``alternate`` catches survivor 23 by hand
(run ``tests_second``)". In the open items the CI sentence becomes "CI took
2,978 s on the last landing. It now runs its checks side by side and stops
the flow at global placement, and is expected at 29 to 38 minutes, bounded
by the mutant check (run ``tests_second``)."
