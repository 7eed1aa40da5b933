.. ===========================================================================
.. bench_thirteenth.rst  False timing lock of the leading-edge mend, clean case
.. ===========================================================================

======================================================================
Run bench_thirteenth: the false timing lock behind the clean-case miss
======================================================================

The leading-edge timing mend (run ``bench_eleventh``) passed the bench and
every echo start, but in the clean case ``clean_qpsk_1005`` timing lock was
lost about 4.7 symbols after it was taken and three acquisition limits of
interface specification 3.3 were missed. This record gives the cause, the
mend in ``gi_correlator.sv`` and the runs on it. The RTL is that of
c9df4dd, which puts the leading-edge mend back, and the mend is f96bb72.

1 Cause
=======

A scratch copy of the RTL printed every acquisition period, lock and
tracking decision of both correlators. In the reset start, branch B took
timing lock on two peaks exactly eight samples apart, 472 samples after the
true peak at position 268 of its period (some fields left out):

.. code-block:: text

   u_corr_b ACQ best=740 above=1 metric=189 prev=268 pabove=0 close=0 dist=472
   u_corr_b ACQ best=748 above=1 metric=151 prev=740 pabove=1 close=1 dist=8
   u_corr_b LOCK at best=748 newpos=308 frac=0
   u_corr_b DECIDE best_pos=1048 above=1 metric=130 energy=232 misses=0 cnt=1 edge=27 min=15 max=65 move=0
   u_corr_b DECIDE best_pos=7 above=0 metric=109 energy=136 misses=0 cnt=2 edge=0 min=33 max=72 move=0
   u_corr_b DECIDE best_pos=4 above=0 metric=41 energy=192 misses=1 cnt=3 edge=0 min=44 max=92 move=-29
   u_corr_b DECIDE best_pos=1053 above=0 metric=108 energy=248 misses=2 cnt=1 edge=28 min=3 max=54 move=0
   u_corr_b LOST

The search around the false peak finds no valid peak, the profile has no
leading edge (edge index 0, largest value 92 against 220 to 350 on a true
lock), so the first move is the limit of -29 samples, and the fourth miss
drops the lock. After the loss the branch locked on the true peak
(positions 604 and 608 of its shifted period). In the late start, branch B
locked on 787 and 795 and branch A on 428 and 436, again eight samples
apart. The tracking did what the rules say in every case, so the fault lies
in the acquisition test.

The two-bit metric of the case, worked out from the model's decimated
samples in a scratch script, gives the same pairs: in the case's symbols 2
to 4 the data raises the metric over about 30 samples some 470 samples
after the true peak on both branches, while the true peaks there are weak
(136 to 208 against 200 to 330 later). Acquisition within eight samples,
widened from four by the mend for the echo's plateau, takes such a pair.
The first peak of each false pair had a metric of 0.71 of the guard's
energy and the second 0.54 to 0.61, barely over the 0.5 that a valid peak
needs. A true peak on a path without echo reaches 0.86 or more in nine
pairs of ten.

2 Mend
======

Peaks within four samples lock as before the leading-edge mend. Peaks five
to eight samples apart lock only when both are strong, with 16M >= 11E at
the peak (design specification, sections 2.3 and 2.7). The correlator keeps
one flag with the best peak of each period and one with the previous
period's peak.

The same scratch script played the acquisition rules over 48 clean cases
(16 seeds a modulation), the echo and other bench cases and 20 drawn echo
channels, eight starts a branch near the start of each case. A lock more
than 24 samples from the first path's peak counts as false. Branch B of
``static_echo_3`` and of one drawn channel are left out, because the script
did not find their first path's peak. The results are given below, with
times in periods from the release.

.. list-table:: Acquisition rules in the scratch model
   :header-rows: 1
   :widths: 28 24 24 24

   * - Rule
     - Clean, 800 starts
     - Echo cases, 88 starts
     - Drawn echoes, 312 starts
   * - Within 4
     - no false lock, mean 4.45, worst 11
     - no false lock, mean 7.31, worst 21
     - no false lock, mean 6.67, 2 without lock
   * - Within 8
     - 4 false locks (``clean_qpsk_1005``), mean 4.13, worst 8
     - no false lock, mean 5.50, worst 16
     - no false lock, mean 5.60, worst 18
   * - Within 4, or 8 when both strong
     - no false lock, mean 4.15, worst 8
     - no false lock, mean 5.50, worst 16
     - no false lock, mean 5.64, worst 18

A threshold of 3/4 delayed branch B of ``echo_start_3`` from the ninth
period to the sixteenth, the lock of 17.7 ms that four samples gave in run
``bench_eleventh``, because its locking pair reaches 0.73 and 0.76.

3 Results
=========

The clean acquisition measurement of interface specification 3.3, on
c9df4dd and on f96bb72 with four seeds a modulation, gave the lines below.

.. code-block:: text

   python3 scripts/measure_acquisition.py --threads 4 --seeds 4 --work build/measure

   c9df4dd:
   timing_lock    72, within  9:   72 (100.00%), share over at most  4.08% (95%)  3:2 4:58 5:7 6:5
   lock           72, within 14:   71 ( 98.61%), share over at most  6.42% (95%)  6:49 7:13 8:7 13:2 14:1
   frame          36, within 15:   35 ( 97.22%), share over at most 12.51% (95%)  10:18 11:13 12:4 17:1
   paired         36, within 18:   35 ( 97.22%), share over at most 12.51% (95%)  10:19 11:12 12:3 17:1 18:1
   FAULT clean_qpsk_1005: lost: reset branch B timing_lock
   FAULT clean_qpsk_1005: lost: late branch B timing_lock
   FAULT clean_qpsk_1005: lost: late branch A timing_lock
   measure_acquisition: FAIL

   f96bb72:
   timing_lock    72, within  9:   72 (100.00%), share over at most  4.08% (95%)  3:2 4:55 5:7 6:7 7:1
   lock           72, within 14:   72 (100.00%), share over at most  4.08% (95%)  6:49 7:13 8:9 10:1
   frame          36, within 15:   36 (100.00%), share over at most  7.98% (95%)  10:18 11:13 12:5
   paired         36, within 18:   36 (100.00%), share over at most  7.98% (95%)  10:19 11:12 12:4 14:1
   measure_acquisition: PASS

The run on c9df4dd repeats the figures and FAULT lines of run
``bench_eleventh`` exactly (the three lines of missed limits are left out
above). On f96bb72 the worst
timing lock is 7.02 symbols and the worst paired frame 14.23, both in the
late start of ``clean_qpsk_1005``, where branch A now locks on the true
peak at 7.02 symbols. The same measurement with eight seeds a modulation
(24 cases) also passes, as given below.

.. code-block:: text

   timing_lock   144, within  9:  144 (100.00%), share over at most  2.06% (95%)  3:4 4:118 5:10 6:11 7:1
   lock          144, within 14:  144 (100.00%), share over at most  2.06% (95%)  6:109 7:21 8:13 10:1
   frame          72, within 15:   72 (100.00%), share over at most  4.08% (95%)  10:41 11:26 12:5
   paired         72, within 18:   72 (100.00%), share over at most  4.08% (95%)  10:48 11:15 12:6 13:2 14:1
   measure_acquisition: PASS

The three echo starts pass alone, so the listed-miss check fails as it was
written to, and they send the same frames as on dea0577 (symbols 9 to 13,
10 to 15 and 9 to 16):

.. code-block:: text

   python3 scripts/check_echo_starts.py --work build/echo_starts --threads 3

   check_echo_starts: echo_start_1: BENCH PASS
   check_echo_starts: echo_start_2: BENCH PASS
   check_echo_starts: echo_start_3: BENCH PASS
   check_echo_starts: FAIL: every echo start passes; remove the listed miss and put the starts back into the bench's run list

The bench passes on f96bb72:

.. code-block:: text

   signoff run signoff/noni_demod.toml --only lock,design,bench -j 4 --out build/bench

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        19 of 19 items passed, 703 s
   figures: bench_symbol_cycles=48279 bench_steady_start_ns=1.1182e+07 bench_steady_end_ns=2.0612e+07

4 What failed or was not run
============================

- ``make check-echo-starts`` fails, because every start passes. The row
  ``echo_start_decisions`` of ``signoff/pending``, the check, the README
  and the bench's run list are left as they are.
- The 32 drawn echo starts of run ``bench_eleventh`` were not played again.
  The scratch model of the acquisition covered 20 other drawn echo
  channels.
- Coverage, mutants, gate-level simulation, chip synthesis and layout were
  not run. The change adds two flops, an adder and a comparator a
  branch.
- Eight seeds a modulation are still too few to judge the 97% and 99%
  shares of interface specification 3.3.
- False peaks that reach 11/16 of the energy on both sides of a pair five
  to eight samples apart would still lock. None did in the scratch model,
  where single false peaks up to 0.78 were seen on an echo channel.
- With eight starts a branch drawn anywhere in the cases instead of near
  their start, the scratch model gave no false lock in the clean and echo
  cases under the strong-peak rule (worst locks 9 and 20 periods) and one
  in 312 drawn echo starts, on two peaks two samples apart at 0.53 and
  0.57 of the energy, which the near test takes under every rule above.
