.. ===========================================================================
.. shift_record_first.rst  First shift-mode record, on pass D
.. ===========================================================================

=========================================================
Run shift_record_first: the shift-mode record on pass D
=========================================================

1 What was run
==============

``make shift-record`` writes the specification's section on shift-mode
results (``doc/shift_signoff.rst``) from a routed database, sign-off's own
extraction of each corner and sign-off's power and IR outputs. It was run on
pass D, the fifth RTL round's routed chip (run ``route_third``), first with
every session on one thread, since sign-off's power run held the other.
Two later runs on two threads, after that run had ended, redid only the
three corner sessions, because the script that holds them had changed in
the text it writes. The last of them wrote the committed section:

.. code-block:: text

   make shift-record SHIFT_RECORD_THREADS=2 \
     SHIFT_RECORD_ODB=/var/cache/noni-build-g/flow/results/ihp-sg13g2/noni_demod/base/6_final.odb \
     SHIFT_RECORD_TIMING=/var/cache/so-d-timing SHIFT_RECORD_LAYOUT=/var/cache/wt-shift2-so-ir \
     SHIFT_RECORD_RUN=shift_record_first \
     "SHIFT_RECORD_CHIP=pass D, the fifth RTL round's routed chip (run route_third)"

The sessions below ran one after the other, each reading pass D's
``6_final.odb`` with sign-off's SPEF of its corner
(``/var/cache/so-d-timing/parasitics``).

.. list-table:: Sessions of the record
   :header-rows: 1
   :widths: 34 26 40

   * - Session
     - Corners
     - Result
   * - ``scripts/shift_record.py``, one a corner
     - slow, typical, fast
     - 14,870 links traced and timed at each corner, 0 faults, about 2.5 minutes each
   * - ``make check-group-skew``
     - slow, typical, fast
     - fails: G2 at every corner, G0 and G1 at slow and typical
   * - ``make check-scan-en``
     - slow, fast
     - passes, 15,066 SCE pins
   * - ``make check-shift-ir``
     - typical
     - passes, VSS 1.052% at 1.25 times 88.9 mW
   * - ``make check-supply-sources``
     - none
     - fails on pass D (section 4)
   * - ``signoff run signoff/noni_demod.toml --only power,ir -j 1 --out /var/cache/wt-shift2-so-ir``
     - typical
     - both pass on their items (section 3)

Sign-off's timing run on pass D (``/var/cache/so-d-timing``) has no IR
outputs, and its layout run (``/var/cache/so-d-layout``) did not run the
power and IR checks. They were therefore run here on pass D, with the
configuration's ten-frame workload, into a folder of their own. The
configuration's ``[files]`` names the ECO result, so the build folder's
``eco/6_final.odb`` and ``6_final.gds`` were links to pass D's files for
that run.

2 The chain links
=================

The record traces each chain from its scan input pad with
``scripts/scan_chains.py`` and times every link at its SCD pin through
``flow/chain_links.tcl``, the procedure that ``flow/eco_report.tcl`` now
sources as well. Each link's worst path must start at the flop before it on
the chain, or the record fails. The worst links of each kind equal those
of run ``eco_second`` to the picosecond:

.. code-block:: text

   shift_record: slow_1p08V_125C, 14870 links, 0 faults
   shift_record: typ_1p20V_25C, 14870 links, 0 faults
   shift_record: fast_1p32V_m40C, 14870 links, 0 faults

.. list-table:: Worst chain link by kind on pass D, hold slack in ns
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Kind
     - Slow
     - Failing, slow
     - Fast
     - Failing, fast
   * - within G3
     - 0.149
     - 0
     - 0.056
     - 0
   * - within G2
     - -0.385
     - 23
     - -0.395
     - 127
   * - within G1
     - 0.039
     - 0
     - -0.117
     - 27
   * - within G0
     - 0.050
     - 0
     - -0.187
     - 18
   * - G3 to G2
     - 14.017
     - 0
     - 5.701
     - 0
   * - G2 to G1
     - 8.616
     - 0
     - 15.325
     - 0
   * - G1 to G0
     - 13.016
     - 0
     - 5.308
     - 0

Every miss is a link within one group, and 172 of the 14,870 links miss at
the fast corner. The ECO stage's hold repair (run ``eco_second``) is aimed at
these, and its rerouting has not converged yet.

3 Stagger, shift current and IR
===============================

The stagger achieved on pass D differs from a quarter period at the slow and
fast corners, because the delay line D scales with the corner while the
inversion of G2 and G3 does not:

.. code-block:: text

   corner   G0     G1     G2     G3      G0-G1  G1-G2  G2-G3  G3-G0   (mean arrival, ns)
   slow     4.87  18.98  27.26  42.01    14.10   8.28  14.76   2.86
   typical  3.23  11.99  24.95  34.05     8.76  12.96   9.10   9.18
   fast     2.29   8.21  23.59  29.62     5.93  15.38   6.03  12.66

At the slow corner G3's edge comes 2.86 ns before the next G0 edge, so two
groups switch within 3 ns of each other once a cycle. The current estimate
is made at the typical corner only, where the steps lie between 8.8 and
13.0 ns.

The shift current estimate takes the IR check's own shift power
(``shift_timing`` and ``shift_activity``, now functions of
``scripts/check_shift_ir.py``) cell by cell. With sign-off's extraction the
IR check reads 88.9 mW, of which 12.4 mW is in the pad cells. The per-cell
sum without the pads (76.49 mW) agrees with ``report_power`` to within 1%,
which the record checks. The peak 1 ns current is 361 mA staggered and
1,275 mA with the four groups aligned, a factor of 3.53, against a mean of
63.7 mA.

The refactored IR check was rerun once on pass D with wires estimated from
placement, as in run ``ir_second``, and gave that run's figures exactly
(86.862 mW, VDD 0.727% and VSS 1.083% at 1.25 times shift power).

The functional drop of sign-off at the workload's power is well below the
estimate of run ``ir_second``, which took OpenSTA's default activity and
twice the power. Sign-off's power and IR checks ran on pass D with the configuration's
ten-frame workload, on one core, in 4,473 s for power and 733 s more for
the grid and the drop:

.. code-block:: text

   FAIL  power        6 of 7 items passed, 4473 s
           fail pending/*: nothing fails under the pending row noni_demod:power: remove the row
   FAIL  ir           2 of 3 items passed, 5206 s
           fail pending/*: nothing fails under the pending row noni_demod:ir: remove the row
           note: static, with ideal supplies: VSS at the 15 points of power.sources; VDD at the 15 points of power.sources
   drop/VSS  pass  0.54792 % (at most 1.6), 6.58 mV at clkbuf_5_6_0_u_finterp/pipe_clk (1571.76, 1308.27)
   drop/VDD  pass  0.534 % (at most 1.6), 6.41 mV at clkload792 (1568.88, 1447.23)
   figures: power_mw=102.58

Both checks fail only on their rows in ``signoff/pending``, under which
nothing fails on pass D. The rows were left as they are, because pass D is
not the chip that sign-off is to judge. The ten-frame power (102.58 mW)
is within 0.4% of the four-frame figure of run ``bench_fifth`` (102.97 mW).

.. list-table:: Static drop of the core rails on pass D, at 1.25 times the power
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode, source
     - Power
     - VDD
     - VSS
     - Limit
   * - ``func``, sign-off (this run)
     - 102.6 mW
     - 0.668%
     - 0.685%
     - 2%
   * - ``func``, estimate at OpenSTA's default activity (run ``ir_second``)
     - 219 mW
     - 2.48%
     - 2.29%
     - 2%
   * - ``shift``, ``make check-shift-ir`` with sign-off's extraction
     - 88.9 mW
     - 0.741%
     - 1.052%
     - 2%
   * - ``shift``, with wires estimated from placement (run ``ir_second``)
     - 86.9 mW
     - 0.727%
     - 1.083%
     - 2%

The drop maps are ``runs/shift_record_first_func_ir.png`` and
``runs/shift_record_first_shift_ir.png``.

4 Feed points of sign-off's IR check
====================================

``make check-supply-sources`` fails on pass D:

.. code-block:: text

   VDD  TopMetal1    339.380  1197.000  MISSING, generated here but not listed
   VDD  TopMetal1    338.380  1197.000  listed but not generated from this database
   supply_sources: FAIL signoff/noni_demod.toml against 6_final.odb

Every one of the 30 listed points lies on pass D's core ring beside a core
supply pad. The 15 VSS points are the ones that pass D gives, and the 15
VDD points lie 1 um from them, across the ring, since they were placed from
the rebuild's wider ring. Sign-off therefore fed pass D from its ten core
supply pads alone, and the record says so. On the final chip the check
must pass as it stands.

5 What failed or was not checked
================================

- The shift current is an estimate from static power and arrival times,
  not a transient simulation. A logic cell's charge is put at its output's
  latest arrival, and the 146 pC of logic that no clock times is spread over
  the cycle. The figure depends on the 1 ns bin, while the ratio between
  aligned and staggered clocking depends on it far less.
- The pad cells (12.4 mW) are left out of the current estimate.
- The record's bad input (``tests/cases/shift_record_bad``) damages copies of
  this run's outputs: one link removed, one skew row garbled and the shift IR
  log removed. Each made the record fail with its own reason.
- ``make check-bad-inputs-routed`` was not run as a whole. Its new case was
  run alone on this run's outputs.
- Sign-off's ``power`` and ``ir`` checks fail on pass D only because their
  rows in ``signoff/pending`` cover nothing that fails there. The rows stand
  until the chip that sign-off judges has been through both checks.
- The generated section describes pass D, not a signed-off chip. The record
  must be run again on the final chip after ``make signoff``, which now runs
  it.
