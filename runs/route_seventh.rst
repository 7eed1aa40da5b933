.. ===========================================================================
.. route_seventh.rst  Drift pass timing and global routing of aff5110
.. ===========================================================================

==================================================
Run route_seventh: drift pass timing, global route
==================================================

Two changes to ``chest_metrics`` took the shared adder's sign out of the
drift pass's control logic, and the global-route step was changed so that
it ends with no overflow when its incremental router does not. The flow
was run from synthesis to global routing on each RTL with
``make cts THREADS=8`` and ``make grt THREADS=10``, and aff5110 was routed with ``make eco
THREADS=11``. The figures are the flow's own, at the slow corner with the
project's wire RC unless stated. Detailed routing ended with no violation,
and the first ECO round repaired every session, but the routing of its
changes left 154 violations on one net. No sign-off has run.

1 Causes and fixes
==================

On 1ed2048 synthesis built the numerator and denominator gate enables from
the drift pass's next-state nets, which rest on the adder's sign (run
``route_sixth``). In 09fc7a1 every gate enable of the drift registers is a
register, set in the step before its load, and the sums are cleared in the
first cycle of each pass from a flag set as the pass starts. The clock-tree
repair then reached -0.765 ns, and the gate enables left the worst paths.

The global routes of 09fc7a1 showed the next cause. The first divide step
ends the pass when the adder's sign says that the quotient is out of range,
so the next state, and the adder's operand selects and subtract flag that
are decoded from it, waited for the carry chain:

.. code-block:: text

   0* | ... | -4.561 | -575.8 | -928.9 | 1708 | u_chest_b/u_metrics/select_a_q[6]/D
   final | ... | -2.110 | -116.6 | -186.0 | 680 | u_chest_b/u_metrics/select_a_q[6]/D
   Startpoint: u_chest_b/u_multiplier/product[23]
   Endpoint: u_chest_b/u_metrics/add_subtract              -2.501 (VIOLATED)

In aff5110 the sign is registered in the first divide step and ends the pass
in the second. A zero denominator still ends it at once. The next state and
the selects now come from registers alone.

Both changes were run through the whole bench
(``signoff run signoff/noni_demod.toml --only lock,design,bench``) and
compared line by line with 3846241. 09fc7a1 prints the same lines in all
twelve runs. aff5110 prints the same lines in eleven. In ``resets``, frame 3
leaves 4 cycles later, with the same checksum, flags and counts:

.. code-block:: text

   3846241: frame 3: symbol 25, counter 6, flags 0xe0 (paired), hard 356/356, CSI 355/356, 45166 cycles, checksum 148a9713
   aff5110: frame 3: symbol 25, counter 6, flags 0xe0 (paired), hard 356/356, CSI 355/356, 45170 cycles, checksum 148a9713

``bench_symbol_cycles`` stays 45,338 and all 19 items pass. The runs took
479 s in all on aff5110.

2 Flow results
==============

Synthesis of aff5110 gives 87,718 logic cells and 93,143 cells in the
netlist (5,307 buffers, 49 ties, 60 pads, 9 macros), with the 2,358.72 um
core and a utilization of 53.5% of the core less the keep-out.

The following table gives setup at each step.

.. list-table:: Setup through the clock-tree and global-route steps
   :header-rows: 1
   :widths: 14 26 14 18 28

   * - RTL
     - Step
     - WNS before repair, ns
     - WNS after repair, ns
     - Worst endpoint after repair
   * - 09fc7a1
     - clock trees, slow repair
     - -3.887
     - -0.765 (TNS -38.5)
     - ``u_chest_a/u_filter/partial_re[18]``
   * - 09fc7a1
     - global routes, setup repair
     - -4.561
     - -2.110 (TNS -116.6)
     - ``u_chest_b/u_metrics/select_a_q[6]``
   * - aff5110
     - clock trees, slow repair
     - -3.531
     - -0.593 (TNS -25.4)
     - ``u_chest_a/u_multiplier/held_a[12]``
   * - aff5110
     - global routes, setup repair
     - -2.565
     - -0.718 (TNS -25.7)
     - ``u_chest_b/u_search/scratch[29]``
   * - aff5110
     - second repair on a full route, then incremental routes
     - -2.390
     - -0.780 (TNS -40.4)
     - n/a

The first global route of each RTL ended with no overflow (aff5110: 25.87%
of Metal2 to Metal5 in use). Hold was repaired to +0.100 ns on the global
routes. After the antenna repair (92 diodes and 73 jumpers) the step's last
estimate read -2.291 ns of setup and -0.138 ns of hold. The same rise after
the antennas was seen on 1ed2048 (-2.212 ns, run ``route_sixth``); the ECO
stage repairs on the routed wires.

The step's result was timed again in a separate OpenSTA session at the slow
corner, with wire parasitics estimated from its written guides
(``read_guides``). Setup there reads -0.112 ns at
``u_chest_b/u_search/merged_total[13]``, whose path holds a chain of eleven
``rebuffer`` cells (1.2 ns), the pattern that the ECO stage takes out:

.. code-block:: text

   u_chest_b/u_search/merged_total[13]$_DFF_PN0_/D   11.883   11.996   -0.112 (VIOLATED)
   u_chest_b/u_search/total[13]$_DFF_PN0_/D          11.913   11.996   -0.082 (VIOLATED)
   u_chest_a/u_filter/partial_re[18]$_DFF_PN0_/D     11.895   11.899   -0.004 (VIOLATED)

Why the step's own last estimate reads 2.2 ns worse was not traced.

3 Global routing after the repair
=================================

On aff5110 the incremental route after the setup repair stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.
   Error: grt_repair.tcl, 56 GRT-0116

The repaired placement was routed in full in a separate session
(``global_route -congestion_iterations 30`` with the project's layer
adjustments). It ended with no overflow (26.91% in use), but the timing on
those routes read -2.390 ns (TNS -938.0) at
``u_fft/u_output_buffer/fifo[86]``. The net ``u_fft/net8949`` there has its
pins between x = 1,789 and 2,070 um and y = 1,164 and 1,470 um, while its
guides reach x = 2,707 um, a detour round the transform's SRAM. Its buffer
then drives 0.503 pF with a 3.2 ns edge. A full route with 10% of the nets
marked critical gave the same -2.390 ns.

The step now repairs slew, load and setup a second time on the full route
(500 iterations), and the incremental router then takes that smaller
change with no overflow (b8ca1cb). The first incremental route may end with
overflow, since the full route follows it at once.

4 Detailed routing and the first ECO round
==========================================

Detailed routing of aff5110 started from the step's result with ``make eco
THREADS=11`` and ended after 29 minutes 46 seconds with no violation. The
router's counts after each pass were:

.. code-block:: text

   34738 7614 6837 196 25 17 16 16 0

The routed chip holds 1,434,607 um of wire on Metal2, 2,411,180 um on
Metal3, 1,587,372 um on Metal4 and 2,643,304 um on Metal5, none above it,
with 837,845 vias.

The first ECO round extracts the filled database and repairs it by session.
Its first session (slow corner, flow constraints) read -2.310 ns of setup
(TNS -31.4) and -0.166 ns of hold before any change. It took out 96
``rebuffer`` cells in chains and ended its setup passes at +0.017 ns, timed
with the unchanged nets extracted again:

.. code-block:: text

   eco before, slow corner, flow constraints:
   worst slack max -2.310
   eco: 96 rebuffer cells in chains taken out
   eco: setup -0.406 ns with the unchanged nets extracted again, pass 2
   final | ... | 0.017 | 0.0 | 0.0 | 2 | u_chest_b/u_search/merged_others_pass/D

The round's five sessions ended as follows, each timed on the extraction
with its own nets changed:

.. list-table:: First ECO round, after each session
   :header-rows: 1
   :widths: 34 22 22 22

   * - Session
     - Setup, ns
     - Hold, ns
     - Nets changed
   * - slow corner, flow constraints
     - +0.050
     - +0.101
     - 1,043
   * - slow corner, capture constraints
     - +1.135
     - +0.101
     - 35
   * - fast corner, flow constraints
     - +2.273
     - +0.100
     - 3,197
   * - fast corner, capture constraints
     - +2.760
     - +0.100
     - 112
   * - fast corner, shift constraints
     - +8.528
     - +0.100
     - 147

The routing of the round's changes ended its first detailed route after
9 minutes 11 seconds and two antenna rounds (26 nets, then 2), and then
failed the stage's check of the router's last report:

.. code-block:: text

   eco: the router left 154 violations, see .../eco/6_0_eco_drc.rpt

All 154 are on one net, ``fft_out_im[1]``: 133 shorts, 18 Metal spacing and
3 cut spacing, on Metal4 over ``u_cap_b/u_ram/u_macro`` (near x = 1,208 um,
y = 1,311 um) against the macro and the VDD and VSS straps. Why the net was
routed there was not found. The round's extraction, reports and GDS, the
two patch rounds and sign-off had not run.

5 Mutants and coverage
======================

``signoff run signoff/noni_demod.toml --only coverage -j 2`` on aff5110
passed in 596 s with 98.6% of lines and 97.5% of branches by the design's
own bench, as on 231929e.

``signoff run signoff/noni_demod.toml --only mutants -j 4`` on aff5110
took 4,126 s. 25 of 30 were caught over all modules (at least 26 needed) and
19 of 20 in control logic. The survivors are 1, 3, 16, 18 and 27 of the
draw of run ``route_sixth``, and 94 in control logic (``read_done`` of
``u_chest_a.u_hist1_ram`` stuck at 1). The TMCC survivor of that run is now
caught by ``alternate``.

The mutated bench was run again on survivors 3, 18 and 27 (``mirror``,
``freq_range`` with branch B ahead and ``noisy_branch`` for 3,
``noisy_branch`` for 18, ``resets`` for 27). Every frame checksum and every
STATUS, OFFSET, NOISE and FREQ line equalled those of the run without a
mutant. Survivors 1 and 16 moved soft bytes by one step near rounding
edges, and NOISE by a few counts (1,409 to 1,401 in ``window_move``), which
the specification does not fix to the LSB and the floating-point model
cannot judge. No bench check was added for them, and the item stays in
``signoff/pending``.

The flow part of CI (``make place-global THREADS=2``, ``make
check-floorplan-global``, ``make early-global``) passed on 8310752 from an
empty build folder: ``check_floorplan: 162 passed, 0 failed``, ``lock``,
``exceptions`` (3 of 3), ``constrained`` (33 of 33) and ``sdc`` (42 of 42).

6 Not checked
=============

The ECO rounds and sign-off had not ended when this record was written,
so no figure here is sign-off's, and the ECO figures are the flow's own on
its extraction. The paths of
the step's own final estimate (-2.291 ns) were not read, and hold was not
timed at the fast corner outside the flow. The location of
the overflow that the first incremental route left was not found, since
the incremental router writes no congestion report.
