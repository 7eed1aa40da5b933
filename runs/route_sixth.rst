.. ===========================================================================
.. route_sixth.rst  First layout runs of the repaired RTL
.. ===========================================================================

===========================================
Run route_sixth: layout of the repaired RTL
===========================================

``make eco THREADS=10`` was started from an empty build folder three times
on the repaired RTL, each run stopped when the RTL changed under it. The
figures are the flow's own, at the slow corner with the project's wire RC,
estimated from placement at the clock-tree step and from the global routes
after it. No run reached detailed routing's end, and no sign-off ran.

1 Runs
======

.. list-table:: Setup through the clock-tree and global-route steps
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - RTL
     - Step
     - WNS before repair, ns
     - WNS after repair, ns
     - Worst endpoint after repair
   * - b56a24f
     - clock trees, slow repair
     - -3.135
     - -0.725 (TNS -49.9)
     - ``u_chest_b/u_metrics/remainder[19]``
   * - b56a24f
     - global routes, setup repair
     - -2.362
     - -0.574 (TNS -9.3)
     - ``u_chest_a/u_search/held_im[1]``
   * - 231929e
     - clock trees, slow repair
     - -3.892
     - -1.165 (TNS -122.3)
     - ``u_chest_a/u_search/u_metric_gate`` enable
   * - 231929e
     - global routes, setup repair
     - -6.391
     - -3.518 (TNS -561.3)
     - ``u_chest_b/u_metrics/noise_sum[7]``
   * - 1ed2048
     - clock trees, slow repair
     - -3.996
     - -1.411 (TNS -163.5)
     - ``u_chest_b/u_metrics/u_numerator_gate`` enable
   * - 1ed2048
     - global routes, setup repair
     - -3.549
     - -1.848 (TNS -237.4)
     - ``u_chest_b/u_metrics/u_numerator_gate`` enable

Global routing ended with no overflow in all three runs (231929e: Metal2
and Metal3 36% in use, 25.8% over Metal2 to Metal5), and hold was repaired
to +0.101 ns at the global-route step in each. After the antenna repair the
step's last estimate read -1.509 ns (b56a24f) and -2.212 ns (1ed2048) of
setup.

2 Cause
=======

After the setup repair on the global routes of b56a24f, the flow's final
estimate read -1.509 ns. Its path holds a chain of 41 ``rebuffer`` cells that
the repair strung on ``u_chest_a/u_metrics/remainder[5]``, the known
pattern that the ECO stage takes out before its own repair.

On 231929e the repair started 4 ns worse. Its worst paths run from the
estimator's multiplier through the shared adder of ``chest_metrics`` to
the sign that ends a division step, and from that sign into the enables of
the clock gates of the drift sums, which clear the sums at the end of the
drift pass for the common-rotation pass:

.. code-block:: text

   0* | ... | -6.391 | -829.0 | -1520.2 | 1750 | u_chest_b/u_metrics/u_numerator_gate/u_cell/GATE

The clear was moved to the first cycle of the common pass, taken from
registers alone (1ed2048). Every frame and cycle count of the bench is the
same as before.

3 Run on 1ed2048
================

Synthesis of 1ed2048 gives 87,643 logic cells and 93,050 cells in the
netlist, with the 2,358.72 um core of the freeze. The clear from registers
did not remove the path. Timed on the clock-tree
database of 1ed2048 (OpenSTA, slow corner, placement parasitics), the
numerator gate's enable still reads -1.580 ns, from the adder's operand
select ``select_a_q[3]`` through the 36-bit carry chain:

.. code-block:: text

   Startpoint: u_chest_b/u_metrics/select_a_q[3]$_DFF_PN0_
   Endpoint: u_chest_b/u_metrics/u_numerator_gate/u_cell
     ...   12.189   data arrival time
           10.610   data required time
           -1.580   slack (VIOLATED)

In the synthesized netlist the enable ``numerator_load`` is built from the
nets ``drift_state_next[1]``, ``drift_step_next[0]`` and
``drift_step_next[2]``, although the RTL forms it from registers alone:
the area-driven mapping shares the next-state logic, which rests on the
adder's sign, and the timer then sees the adder in front of the clock gate.
The enable must be kept apart from the next-state logic, for example by a
register of its own set one cycle ahead. That change was not made when
this record was written. The run went on, and its global-route repair
started at -3.549 ns, against -6.391 ns on 231929e, and ended at -1.848 ns
on the same enable; detailed routing had started when this record was
written.

4 Checks beside the runs
========================

The placement of 231929e passed ``make check-floorplan`` (``check_floorplan:
162 passed, 0 failed``, the four shift groups at 25.0% each, chains of 1,942
and 1,943 flops) and ``make early`` (``constrained`` 33 of 33, ``sdc`` 42 of
42, ``exceptions`` 3 of 3). ``signoff run signoff/noni_demod.toml --only
coverage -j 1`` on 231929e passed with 98.6% of lines and 97.5% of
branches by the design's own bench, in 613 s.

``signoff run signoff/noni_demod.toml --only mutants -j 4`` on 231929e
failed after 3,998 s: 24 of 30 mutants caught over all modules (at least
26 needed) and 18 of 20 in control logic.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3998 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivor 18 (all): rtl/chest_time_filter.sv:364: bit 1 of a constant inverted in '3'd2: mult_b = 16'sd9324;'
           note: survivor 22 (all): rtl/tmcc_decoder.sv:223: u_tmcc.correlator_start stuck at 1 as the condition of 'if (correlator_start) begin', in the logic of u_tmcc.counted_any

Survivors 1, 3, 16 and 27 are the kinds that survived before the repairs
(run ``bench_sixth``). Survivor 18 turns the Doppler class limit of
noise x 333 x 28 from 9324 into 9326, a boundary that moves by 0.02%, which
no case reaches. Survivor 22 sits in the TMCC decoder's rule for branches
that send in turn, and shows only in the first frame after a reset, where
it decodes a bit without a reference. The runs ``alternate`` and
``mirror`` now judge each TMCC step by the TMCC_STATUS index (96a4841), and
both fail on it (``ERROR TMCC bit decoded in symbol 9, the first frame since
the reset, which has no reference``) while the bench passes without it.
That makes 25 of 30 on this draw, still one short; the check was not run
again. The item stands in ``signoff/pending``.

5 Not checked
=============

The paths of the clock-tree step of 231929e other than the worst one were
not read, and no run of this record reached the ECO stage, where the
rebuffer chains are taken out, so the figures above overstate what
routing and the ECO would leave.
