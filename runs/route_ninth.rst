.. ===========================================================================
.. route_ninth.rst  Timing-driven placement and the mutant check of the mends
.. ===========================================================================

=====================================================================
Run route_ninth: timing-driven placement, mutants of the merged mends
=====================================================================

The merged mends of run ``bench_eighth`` (RTL of 1e698e7) were laid out
again with a larger outline and with timing-driven global placement, and
the mutant check was run on them. Layout figures are the flow's own at the
slow corner with the project's wire RC. No sign-off has run on a layout.

1 Mutant check of the merged mends
==================================

``signoff run signoff/noni_demod.toml --only mutants -j 6`` on the RTL of
1e698e7 with the bench of 0f2ff6b took 5,681 s:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 5681 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 22 (all): rtl/tmcc_decoder.sv:253: u_tmcc.correlator_start stuck at 1
                 as the condition of 'if (correlator_start) begin', in the logic of u_tmcc.counted_any
           note: survivor 28 (all): rtl/tmcc_frame_sync.sv:78: bit 5 of the value after
                 'if (match) begin' stuck at 0 in 'if (match) begin', in the logic of
                 u_tmcc.u_frame_sync.frame_index

Survivors 1, 3, 16, 18 and 27 are those of run ``route_seventh``. Survivors
22 and 28 are new and lie in the logic that the TMCC count mend changed, so
they call for better tests. The pending row ``noni_demod:mutants:all`` gives
the count.

Survivor 28 drops 32 from any index of 32 to 63 while frame sync is not
found, and no run reached index 32 before sync. The bench now checks that
the TMCC_STATUS index steps by one between the frames of consecutive
symbols of a branch out of sync, and the ``tmcc_hold`` case starts its frame
at symbol 28, so that sync comes at symbol 44. Built with the check's own
mutant (``+signoff_mutant=28``), the ``tmcc_hold`` run stops with:

.. code-block:: text

   ERROR TMCC_STATUS 0x0000 after 0x001f out of sync, from symbol 40 to 41

Unmutated it passes in 101 ms of simulated time (84 ms before). The run is
in the extra bench, so the design's own bench, which a release counts,
still misses 28. Survivor 22 sets ``counted_any`` in frames where no TMCC
carrier has a reference, whose decoded bit is 0 either way. In debug runs
of ``alternate`` and ``tmcc_hold`` every register line matched the
unmutated design. What it does reach is the count of decided bits that can
drop sync at B16 of the frame after sync, at least 204 symbols on, and the
skipping of single-branch frames, which the specification does not define,
so no check was added for it. The mutant check was not run again.

2 A larger outline
==================

To tell the denser core from the mends as the cause of the -1.805 ns after
the trees in run ``route_eighth``, the same netlist was laid out to the
trees with the outline rule from before 0c0efe6, a die of 3,114.72 um
(core 2,388.96 um) against 3,084.48 um. Setup after the trees' repair read
-0.465 ns (TNS -26.2), worst at ``u_chest_a/u_search/held_im[6]``. That die
is 9,701,481 um2, over the die-area goal of 9,520,000 um2, so it cannot
serve. Both runs had the placement's repair add over 11,500 buffers
(+3.3% and +3.4% of area), so the wire-length placement left the shared
arithmetic spread on either outline, and where it landed decided the slack.

3 Timing-driven global placement
================================

The flow had global placement driven by wire length alone, since the
timing-driven mode once stopped in OpenSTA's required-time search. On the
installed OpenROAD it ran through on the same netlist and the freeze's
outline (``GPL_TIMING_DRIVEN = 1``, 62f3e44):

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 79749.87 (+4.51%)
   [INFO GPL-1014] Final placement area: 1874944.91 (+5.98%)
   Took 316 seconds: global_placement -density 0.62 ... -routability_driven -timing_driven

.. list-table:: Same netlist (1e698e7), freeze outline
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Wire-length placement (``route_eighth``)
     - Timing-driven placement
   * - Buffers added by placement's repair
     - 11,505 (+3.3% area)
     - 121 (+0.1% area)
   * - Setup after the trees, before repair
     - -6.016 ns (TNS -858.2)
     - -0.567 ns (TNS -2.9)
   * - Setup after the trees' repair
     - -1.805 ns (TNS -238.7)
     - -0.011 ns (TNS -0.0)
   * - Hold after repair (fast corner)
     - +0.101 ns
     - +0.100 ns

Placement and the trees took 13 minutes on four threads.

4 Clock balance on the global routes
====================================

The global-route step on the timing-driven placement stopped in the third
round of the shift groups' clock balance:

.. code-block:: text

   [ERROR GRT-0183] Net route_balance_247_net38942: heap underflow during 3D maze routing.
   Error: grt_balance.tcl, 71 GRT-0183

The net joins the two stages of a chain ahead of the clock pins of
``u_chest_b/u_hist0_ram`` and ``u_chest_b/u_hist1_ram``. The chain was
placed at the centre of those pins, at (1550.4, 718.2) um, inside the 80 um
channel between the two SRAMs (x 1502.08 to 1582.08 um, y 699.30 to
890.64 um). A first fix routed the placement in full after the error, in
the same session, and that route stopped with ``GRT-0171`` (invalid index
for position (216, 99)), so it was dropped. The balance now moves a chain
whose centre lies inside a macro's row and within 100 um of the macro to
4 um below the row, the side that the macros' pins face. Run alone on the
same database, the five rounds then routed through:

.. code-block:: text

   clock balance before    G0 1.433/0.872  G1 0.831/0.548  G2 1.491/0.946  G3 0.376/0.237 ns (slow/fast spread)
   clock balance round 5   G0 0.318/0.249  G1 0.318/0.341  G2 0.319/0.368  G3 0.327/0.229 ns (slow/fast spread)
   clock balance: 1018 stages in 270 chains

5 Global routes of the timing-driven placement
==============================================

With the balance fix, the global-route step on 1e698e7 ran on to the
repair on the global routes. Its first setup repair, on the incremental
routes, ended at -0.319 ns (TNS -11.3). The full route that the step then
makes, kept from aff5110 where the incremental router had stopped on
overflow, stopped after 30 iterations with GRT-0116 at the macros' edges.
The same placement before the repairs routes in full with no overflow
(0 of 4,190,256 resources, 26.6% in use). The full route may now take 100
iterations and leave overflow to the incremental routes of the repairs
after it, which stop on any that is left (b410c29). Rerun so, the step
read after the full route and its repairs:

.. code-block:: text

   final | ... | -0.694 | -54.4 | -65.4 | 373 | u_chest_b/u_search/re_larger/D
   tns max -59.594
   worst slack max -0.814
   hold final | ... | 0.100 | 0.000 | u_chest_b/u_stream/stream_h_im[1]/D

The full route costs about 0.5 ns against the incremental routes, as it
did on aff5110. A script edited under the running session then stopped it
before the antenna repair, so this run has no routed database.

A trial copy of the repair script then made the full route conditional on
the incremental route's overflow. On the same database the incremental
route after the first setup repair ended with none, so no full route was
made, and the step read:

.. code-block:: text

   setup repair: the incremental route ended with no overflow
   tns max -31.954
   worst slack max -0.881
   hold final | ... | 0.102 | 0.000 | u_corr_b/u_delay_ram/read_done/SCD
   [INFO GRT-0012] Found 252 antenna violations.
   [INFO GRT-0302] Inserted 231 jumpers for 181 nets.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -1.481
   worst slack min 0.092

The repair's own view of -0.319 ns read -0.881 ns once the changed nets
were routed, and the antenna repair's jumpers and diodes took it to -1.481
ns, as the detour after the antenna repair did in run ``route_eighth``.
Neither was traced further in this run, and the conditional full route was
not committed.

6 Layout of the mended RTL
==========================

The RTL of d755849 (run ``bench_ninth``) was run with ``make grt
THREADS=4`` on the timing-driven placement and the freeze's outline.

.. code-block:: text

   3_4 repair final | +0.1% | 38 | 109 | 108 | 0
   0*    | ... | -0.754 | -5.8 | -20.2 | 84 | u_chest_a/u_search/held_re[19]/D
   final | ... |  0.024 |  0.0 |   0.0 |  2 | u_chest_a/u_search/held_re[17]/D
   hold final (slow) | 0 | 247 | 0 | +0.6% | -1.836 | -20.119 | u_out/read_pointer[3]/RESET_B
   hold final (fast) | 0 | 1944 | 0 | +1.0% | 0.100 | 0.000 | u_finterp/u_history_b/window[142]/SCD

Setup after the trees meets the target. The slow corner's hold repair left
the removal checks of 13 ``u_out`` registers from the core reset
(``u_clkrst/u_sync_core/release_q``) at up to -1.836 ns. The output
register clock arrives 6.814 ns after its edge there, against 3.286 ns for
the synchronizer's clk, and the same reset path has 0.892 ns of recovery
slack in shift, from ``scan_clk'`` to ``scan_clk``, so no delay on the
path can meet both. On the timing-driven placement of 1e698e7 the output
clock arrived at 5.805 ns against 3.739 ns and the removal met by 1.027
ns. The cause, the output clock's latency against clk, was not mended in
this run.

The global-route step then stopped in the reset-tree rebuild:

.. code-block:: text

   reset tree rst_mrc_n                  929 sinks,  158 buffers taken out
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: grt_repair.tcl, 31 GRT-0703

``insert_buffer`` under global-route parasitics looked up the route of a
reset net whose buffers had just been taken out. The trees are now built on
placement parasitics, and the repair step was started again on the same
database. The trees were then built, and the first setup repair on the
global routes ended far from the target, on the recovery checks of a reset
tree:

.. code-block:: text

   final | 3 | 145 | 61 | 0 | 2 | +0.1% | -3.620 | -43.2 | -4983.1 | 1919 | u_corr_a/u_delay_ram/read_data[12]/RESET_B

On 1e698e7 the same repair had started near -0.95 ns with the trees built
under global-route parasitics. Whether the parasitics of the rebuild or the
placement of the mended RTL caused this was not settled, and the step had
not ended when this record was written, so the mended RTL has no global-route
figure.

The CI's flow through global placement on this RTL (``make place-global
THREADS=2``, ``make check-floorplan-global``, ``make early-global``) passed
the floorplan's 162 checks, and the early sign-off failed ``exceptions``:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 134 s
           fail paths: 2 of 23 exceptions match no path in any mode: set_max_delay at
           constraints/func.sdc:123 from constraints/func.sdc:122, set_false_path at
           constraints/func.sdc:124 from constraints/func.sdc:122

The chains are stitched by position, and on this placement one pair of
the ADC and SPI clocks has no chain link. Grouping the two ADC clocks in
one exception each way still failed, in one direction. Each exception
between the ADC and SPI clocks now also takes the crossing to or from clk,
with which it shares the bound and the hold waiver, so that every placement
leaves it a path.

With that change the same CI flow, run again from a clean build folder at
two threads, passed:

.. code-block:: text

   check_floorplan: 162 passed, 0 failed
   PASS  constrained  33 of 33 items passed, 92 s
   PASS  sdc          42 of 42 items passed, 92 s
   PASS  exceptions   3 of 3 items passed, 92 s
