.. ===========================================================================
.. bench_fourth.rst  Mutant check on the fifth RTL round
.. ===========================================================================

=========================================================
Run bench_fourth: mutant survivors of the fifth RTL round
=========================================================

1 What was run
==============

The RTL changed in two rounds after run ``bench_third``, and the bench
gained the run ``freq_range`` with ``+lead_b_ns=50000``, so the mutant check
was repeated on commit 985169c with the bench and coverage checks beside
it. The mutant run read a copy of the committed files. The machine was
loaded heavily by other jobs, and the three runs shared three processor
cores between them. The commands are listed below.

.. list-table:: Sign-off runs
   :header-rows: 1
   :widths: 44 12 26 18

   * - Command
     - Commit
     - Out folder
     - Result
   * - ``signoff run ... --only mutants -j 2``
     - 985169c
     - ``/var/cache/mut-work/m0``
     - see section 2
   * - ``signoff run ... --only lock,design,bench -j 1``
     - 985169c
     - ``/var/cache/mut-work/bench_before``
     - 9 of 9 runs pass, see section 4
   * - ``signoff run ... --only coverage -j 1``
     - 985169c
     - ``/var/cache/mut-work/cov0``
     - see section 5

The survivors were then studied on the mutant check's own mutated netlist.
A copy of the bench that prints every frame's bytes was built on it, each
survivor's stream run was repeated with its mutant switched on, and the
bytes were compared with the same run without a mutant. That print is not
part of the committed bench.

2 Mutant figures
================

Sign-off's lines for the run are below.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 11319 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The draw comes from each expression's own text, so most mutants of 4e23785
were drawn again. The numbers 1 to 15 moved up by one, because a new
mutant took number 1. The figures before and after are given below.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Bar
     - 4e23785 (8 runs)
     - 985169c (9 runs)
   * - All modules
     - 26 of 30
     - 20 of 30
     - 22 of 30
   * - Control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20 (passes)

The gain has two causes. Mutant 11 (number 10 of ``bench_third``, branch
B's pilot sign of carrier 357) is caught by the new ``freq_range`` run with
``+lead_b_ns=50000``, whose first frame carries branch B alone at 15 dB.
The wrong sign inverts the estimate at 357 and spoils it at the
neighbours, which now count because their CSI is 12.

.. code-block:: text

   wrong carrier 356 expected CSI 12 got 5
   wrong carrier 357 expected CSI 12 got 15
   wrong carrier 358 expected CSI 12 got 4
   BENCH FAIL symbol 14: hard decisions right on 165 of 168 carriers

The capture buffer's survivor (number 25 of ``bench_third``) is no longer
drawn, because the expression changed with the buffer's ready. Number 25
is now the interpolator's ``issue && last_branch`` stuck at 0, which
``freq_beyond`` catches. The time filter's mutant of the old draw (16,
caught) gave way to one of its pilot age (1), which ``window_move``
catches.

3 Survivors
===========

On the carriers with CSI of 8 or more, the chip's soft bytes differ from
the reference model's by 4.6 to 8.2 steps on average in each frame of the
workload, and by up to 64, because the model
equalizes with the true channel and the chip with its own estimate. A
mutant that moves a soft or CSI byte by a few steps is therefore below
what any comparison with the model can judge, and the bench has no
bit-true model of the transform, estimator or combiner. The byte
comparison of each survivor with the unmutated run is given below.

.. list-table:: Bytes changed by each arithmetic survivor
   :header-rows: 1
   :widths: 12 20 24 22 22

   * - No.
     - Run
     - Soft bytes changed (of 13,824)
     - CSI bytes changed (of 6,912)
     - Largest change
   * - 2
     - ``workload``
     - 919
     - 180
     - 1
   * - 3
     - ``workload``
     - 251
     - 8
     - 2
   * - 4
     - ``workload``, ``freq_range``
     - 0
     - 0
     - 0
   * - 12
     - ``workload``
     - 642
     - 257
     - 1
   * - 18
     - ``workload``
     - 1,171
     - 472
     - 2
   * - 24
     - ``workload``
     - 4,530
     - 1,443
     - 4
   * - 28
     - ``resets``
     - 0
     - 0
     - 0

No survivor changes the sign of any soft byte. Each survivor and its answer
are listed below.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 40 52

   * - No.
     - Mutant
     - Answer
   * - 2
     - ``mrc_divider.sv:38``, remainder bit 4 stuck at 1
     - Out of reach. Every divisor is normalized to 2^14 or more or is the
       larger noise power, which is over 11,000 in every paired frame of
       the bench, so the quotient moves by under 0.3%, one step of a byte
       at most
   * - 3
     - ``chest_metrics.sv:839``, drift denominator bit 19 stuck at 1
     - Out of reach. The denominator lies near 2^31, so the bit moves the
       drift rate by 0.03%
   * - 4
     - ``chest_offset_search.sv:689``, bit 0 of a held offset-search term
       stuck at 1
     - Out of reach. It adds one LSB to a 20-bit sum, which changes a
       decision only when two metrics tie within that LSB. No byte
       changed, also in ``freq_range``, where corrections of 3 carriers
       are applied
   * - 12
     - ``combiner_demapper.sv:580``, branch A weight bit 3 stuck at 1
     - Out of reach. It moves the weighted estimate by 8 LSB, and x = z / c
       takes the same weight in z and c
   * - 18
     - ``fft_multiplier.sv:17``, partial product bit 0 stuck at 1
     - Out of reach. It adds 2^8 to a product rounded by 2^15, so a
       transform output moves by one LSB at most
   * - 23
     - ``tmcc_decoder.sv:204``, ``counted_any`` set whenever branch B holds
       a reference
     - Out of reach. It emits a bit for the first symbol after a reset,
       which has no reference. The bit is 0 like the register's reset
       content, so TMCC_BITS is unchanged, and only the symbol index of
       TMCC_STATUS before frame sync is one higher (0x0001 against 0x0000
       after the first frame of the ``+lead_b_ns`` run). The interface
       specification gives no index before frame sync. A symbol of branch
       A alone right after one of branch B alone would insert a wrong bit,
       but no run has that order, which needs branch A to lock again
       (about 11 ms)
   * - 24
     - ``fft_stage.sv:205``, twiddle exponent bit 0 stuck at 1
     - Out of reach. It turns W^0 into W^1 (0.35 degree) on some
       butterflies. Soft bytes move by 4 steps at most and no hard
       decision changes, even in 16QAM
   * - 28
     - ``decimator.sv:181``, ring of decimator B not reset
     - Out of reach. Only the first seven outputs after a reset differ,
       and they fall before the first transform window. No byte changed
       in ``resets``, whose front-end B resets land while samples flow
   * - 92
     - ``sram_512x64.sv:125``, ``read_done`` stuck at 1
     - Out of reach. The macro holds ``A_DOUT`` between reads, so loading
       it every cycle gives the same read data
   * - 101
     - ``chest_history.sv:361``, peak bits gathered on idle cycles
     - Out of reach. It changes only the block scaling of the drift
       measurement's products, whose ratio is kept
   * - 108
     - ``gi_correlator.sv:424``, branch A's loop gear set to 1/16 at the
       first tracking decision
     - Out of reach. The gain-1 step at lock removes the offset, and the
       slower gain after it moves FREQ by less than the estimate's own
       scatter of about 5 LSB
   * - 109
     - ``gi_correlator.sv:509``, ``angle_gear`` loaded while idle
     - Out of reach. ``gear`` changes only in the cycle that starts an
       angle, so the angle loads the same gain either way

The answers to 92, 101, 108 and 109 are those of run ``bench_third``. Their
lines did not change, apart from the correlator's line numbers.

4 Bench run time
================

No test was changed, so the figures below stand both before and after
this run. Sign-off's line is given first.

.. code-block:: text

   985169c  PASS  bench  16 of 16 items passed, 687 s
            note: the runs took 546 s in all; over 40 s makes gatesim and mutants slow

The simulated and processor time of each run is listed below.

.. list-table:: Simulated and processor time per run (985169c)
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Simulated (ms)
     - Processor (s)
   * - ``workload``
     - 28.97
     - 122.1
   * - ``resets`` (seed 7)
     - 16.89
     - 78.3
   * - ``window_move``
     - 17.42
     - 70.1
   * - ``freq_range``
     - 16.49
     - 70.7
   * - ``freq_range`` with ``+lead_b_ns=50000``
     - 17.55
     - 73.3
   * - ``freq_beyond``
     - 12.23
     - 54.5
   * - ``noisy_branch``
     - 15.46
     - 68.3
   * - ``bist_fault`` (seed 3)
     - 1.48
     - 6.8
   * - ``spi``
     - 0.31
     - 1.8
   * - Total
     - 126.80
     - 545.9

Against the 109.2 ms of ``bench_third`` the new ``freq_range`` run adds
17.55 ms. The aim of 40 s is still not met.

5 Coverage
==========

The coverage check on 985169c passes both bars without any exclusion.

.. code-block:: text

   lines     98.325 % (at least 90), 4051 of 4120 covered
   branches  97.073 % (at least 90), 2156 of 2221 covered

6 What failed or was not run
============================

The bar for all modules is not met, with 22 of 30 against 26. All eight
survivors there are out of reach of a short run for the reasons in
section 3. Four of them would have to be caught to reach the bar, and the
six arithmetic ones need a bit-true model of the transform, estimator and
combiner, which the project does not have. No check was added to the
bench, so no second mutant run followed. Gate-level simulation was not
run.
