.. ===========================================================================
.. sdc_test_first.rst  Test-mode port budgets and scan mux exceptions
.. ===========================================================================

=====================================================================
Run sdc_test_first: test-mode port budgets and scan mux exceptions
=====================================================================

1 What was run
==============

``signoff run signoff/noni_demod.toml --only sdc,exceptions,constrained,slack
-j 2`` on the routed database of the third RTL round, with the constraints
of this branch. Parasitics were extracted afresh by each run. The figures
before come from the full timing sign-off of the same database with the
constraints of commit 12c8ad9. The run was repeated after the first form of
the functional exception failed the crossings check (section 3), and a
second form was stopped unfinished, because its ``func`` timing runs were
still going after 35 minutes against 4 in the first run. The first and last
runs took about 41 and 48 minutes on two cores.

2 Cause
=======

The test-mode pads were timed against ``scan_clk`` at its pad. Sign-off
restates each budget against the edge of the clock that captures or
launches the port at that clock's pin, which for a group clock is its root
mux, and the roots lie 1 to 16 ns behind the pad.

.. code-block:: text

   fail input_delay/shift adc_a_data[0], adc_a_data[1], adc_a_data[2] and 8 more: [-15.12, 0.8751] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 16)
   fail output_delay/shift irq, out_clk, out_data[0] and 9 more: [3.207, 23.21] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 20)

The kit's scan flop checks both D and SCD against its clock whatever SCE
selects. With ``scan_en`` held at 0 (``func``, ``mbist``, ``capture``) the
chain links were timed into SCD, and in ``shift`` the functional paths were
timed into D, between groups whose edges lie up to 20 ns apart.

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -1.6089 ns (at least 0), u_out/write_pointer[0]$_DFFE_PN0P_/Q to u_out/read_pointer[2]$_DFFE_PN0N_/SCD
   fail setup/func/fast_1p32V_m40C: -0.57292 ns (at least 0), u_adc_a/capture_i[0]$_DFF_PN0_/Q to u_spi/command_address[5]$_DFFE_PN0P_/SCD
   fail hold/shift/slow_1p08V_125C: -9.1669 ns (at least 0), u_mrc/active_b$_DFFE_PN0P_/Q to u_hop_tmcc/q[1]$_DFF_PN0_/D; 587 of 29251 endpoints miss

3 Fix
=====

Each tester input is timed against ``scan_g3`` (branch A pads, which carry
the scan inputs, and the SPI inputs) or ``scan_g2`` (branch B pads), and
every output against ``scan_g0``, with the specification's 16 ns and 20 ns.
No reference pin is given, because the scan budgets are pin budgets. The
interface specification now states the tester timing by group with the root
delays of this run.

In every mode, the paths to the scan mux input that SCE does not select are
cut, for each flop whose SCE the case analysis holds at the mode's level.
The structure behind it is the one that the ``scan_en`` check holds: every
SCE pin hangs on the ``scan_en`` pad through buffers alone (run
``scan_en_first``). The first run cut every path to SCD in ``func`` and
``mbist``, which also removed the one-period bound from the chain links that
cross between ``clk`` and the ADC and SPI domains.

.. code-block:: text

   fail crossings/func: clk to adc_a_clk: no bound on the paths to u_adc_a/capture_i[9]$_DFF_PN0_/SCD, u_adc_a/capture_q[3]$_DFF_PN0_/SCD and 16 more; ...

A bound of one core period on every register path to SCD, clock latency
aside, kept the crossings, but it slowed the search at the register clock
pins about a hundredfold (more than 15 minutes against 4 seconds for the
latencies that sign-off reads, in a separate OpenROAD run). The last run
cuts a flop's SCD only where its chain link starts at a pad or inside the
flop's own clock family (``clk`` with its divided clocks, or one ADC or SPI
clock). The 83 links that cross between domains keep the crossing bounds of
the functional constraints, which now also cover the ADC and SPI clocks
against each other, because they meet only at such links.

4 Results
=========

The items that changed are given below (worst slack in ns, with the count of
failing endpoints).

.. list-table:: Sign-off items before and after
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Before (commit 12c8ad9)
     - After (this branch)
   * - ``sdc``
     - 38 of 42 passed
     - 42 of 42 passed
   * - ``input_delay/shift``
     - [-15.12, 0.8751] ns at ``adc_a_data``
     - pass
   * - ``output_delay/shift``
     - [3.207, 23.21] ns at 12 outputs
     - pass
   * - ``input_delay/capture``, ``output_delay/capture``
     - [-5.462, 10.54] ns, [3.207, 23.21] ns
     - pass
   * - ``hold/func/slow``
     - -1.609 (174), at SCD
     - -0.404 (102), at ``A_DIN`` and D
   * - ``hold/func/fast``
     - -0.779 (459), at SCD
     - -0.358 (248), at D and the macro inputs
   * - ``setup/func/fast``
     - -0.573 (2), at SCD
     - +2.840
   * - ``setup/shift/slow``
     - -4.835 (24), at D
     - +21.587
   * - ``hold/shift/slow``
     - -9.167 (587), at D
     - -0.553 (50), chain links at SCD
   * - ``hold/shift/fast``
     - -3.981 (807), at D
     - -0.424 (187), chain links at SCD
   * - ``hold/capture/slow``
     - -1.129 (73), at SCD
     - -0.301 (18), at D
   * - ``hold/capture/fast``
     - -0.787 (388), at SCD
     - -0.357 (193), at D
   * - ``constrained``
     - 33 of 33 passed
     - 33 of 33 passed (first form: 31 of 33)
   * - ``exceptions``
     - 3 of 3 passed, 17 exceptions
     - 2 of 3 passed, 21 exceptions (see below)

``output_setup/func/slow`` went from -0.882 ns to +0.355 ns through the
earlier change of the ``irq`` bound on the main line, not through this
branch. The last run failed the reasons item of ``exceptions``:

.. code-block:: text

   fail reasons: 1 of 21 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_false_path at constraints/func.sdc:156

The false path in ``func.sdc`` stood below a blank line with its reason
above the loop that builds its pin list. A label now stands directly above
it. ``signoff run ... --only sdc,exceptions,constrained`` was run again on
the same database with commit 1e68324 (out folder ``/var/cache/so-sdc-v``,
30 minutes) and passed all three checks.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1792 s
   PASS  constrained  33 of 33 items passed, 1794 s
   PASS  sdc          42 of 42 items passed, 1795 s
   figures: timed_endpoints=91033 exceptions=21 excepted_endpoints=59605 max_delays_ns=8.203

The exceptions check lists the cuts at ``func.sdc:158``,
``test_modes.sdc:49`` and ``test_modes.sdc:99`` as false paths inside one
clock that need the project's own proof. They rest on the ``scan_en`` check
named above, which shows that every SCE and test-enable pin hangs on the
``scan_en`` pad through buffers alone.

5 Not fixed here
================

The remaining misses are faults of the design or its repair, not of the
constraints:

- Reset recovery at the slow corner, -3.69 ns from ``u_rst_fft/release_q``
  over 2,344 endpoints. The specification has the units of one reset leave
  it in the same cycle, so no multicycle path applies.
- Setup in ``func`` and ``mbist`` (-8.41 ns at the slow corner) and clock
  gate enables (-4.79 ns).
- Hold in ``func`` and ``capture`` on D pins and on the macro inputs
  (-0.40 ns at ``A_DIN`` at the slow corner).
- Hold on the chain links in ``shift`` (-0.55 ns slow, -0.42 ns fast), for
  example ``u_chest_b/u_history/hist0_write_data[62]`` to
  ``u_chest_b/u_search/merged_best_spread[10]``.

The flow's merged constraints still time the tester pads against
``scan_clk`` at its pad, so timing repair does not see the new input hold
against the group roots. The checks clocks, electrical, corners and
parasitics were not run, nor any check other than the four named.
