.. ===========================================================================
.. runs.rst  Table of the runs that decided something
.. ===========================================================================

====
Runs
====

Each run that decided something is listed below, with its record beside this
file. Timing is at the slow corner (1.08 V, 125 C) with 5% derating and 250 ps
of setup uncertainty. Before the clock tree the clocks are ideal, and
parasitics are estimated from placement.

.. list-table:: Runs
   :header-rows: 1
   :widths: 16 14 10 10 10 9 7 14 10

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Commit
   * - ``synth_first``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.539
     - 58b9d8a
   * - ``synth_taps6``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.460
     - 58b9d8a with INTERP_TAPS = 6
   * - ``synth_second``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.345
     - 3b9ada2
   * - ``place_first``
     - detailed placement
     - -7.65
     - -2,134
     - -0.667
     - not routed
     - not run
     - 1.625
     - b3538dd
   * - ``place_second``
     - detailed placement
     - -5.46 (clk: -2.74)
     - -1,563
     - -0.666
     - not routed
     - not run
     - 1.626
     - 5b75770
   * - ``synth_third``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.355
     - cdf9460
   * - ``synth_fourth``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.367
     - ce4f1fb
   * - ``scan_cts_first``
     - clock trees, repair
     - -1.854
     - -256.9
     - 0.101 slow, repaired fast
     - not routed
     - not run
     - 1.915
     - b4a6351
   * - ``scan_cts_first``
     - global route
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 1.915
     - b4a6351
   * - ``group_skew_first``
     - clock trees, repair
     - -0.770
     - -70.0
     - 0.100 slow, 0.100 fast (repair)
     - not routed
     - not run
     - 1.940
     - 663884e
   * - ``synth_fifth``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.367
     - 4d1ca76
   * - ``route_first``
     - final GDS, sign-off (extracted)
     - -8.41
     - -2,795
     - -9.17 shift, -1.61 func
     - 0
     - 0 router, 7 antenna
     - 1.925
     - 6684747
   * - ``route_second`` (pass B)
     - detailed routing
     - -0.920 (trees)
     - -30.4
     - 0.100 slow, 0.100 fast (repair)
     - 0
     - 0 router before antenna repair
     - n/a
     - 16fad29
   * - ``route_second`` (pass D)
     - global routing
     - -4.26 (-0.093 after the trees)
     - -314.4
     - -0.56 slow, -0.44 fast
     - 0
     - not routed
     - n/a
     - 738053a
   * - ``route_third`` (pass D)
     - final GDS, sign-off (extracted)
     - -2.85
     - -837.1
     - -0.89 capture, -0.43 shift, -0.35 func
     - 0
     - 0 router, 0 antenna
     - 1.960
     - 738053a, d6ef3f5
   * - ``group_skew_second`` (pass D, balanced)
     - global route, shift-group balance and repair
     - -0.976
     - -59.1
     - -0.707 fast, flow constraints
     - not read
     - n/a
     - 1.975
     - 4ce33cb
   * - ``group_skew_second`` (new grt step from pass D's trees)
     - global route, balance, repair
     - -0.425
     - -10.4
     - -0.869 fast, flow constraints
     - not read
     - n/a
     - not read
     - 08ced72
   * - ``eco_second`` (pass D)
     - ECO sessions, detailed routing not ended
     - -0.007 (ECO's own, estimated changed nets)
     - -0.007
     - +0.10 every session
     - n/a
     - 229 router after 25 passes
     - 2.040
     - 68ea9d0
   * - ``route_fourth`` (rebuild, sign-off RC)
     - global route, balance, functional alignment, repair
     - -0.832
     - -206.6 (repaired tenth)
     - +0.004 slow, flow constraints
     - 0
     - n/a
     - 1.958 after the trees
     - ce47853
   * - ``route_fourth`` (reset trees before the repair)
     - global route, setup repair (hold repair not read)
     - -0.471
     - -70.6 (repaired tenth)
     - -0.716 before hold repair
     - 0
     - n/a
     - 1.958 after the trees
     - b21a648
   * - ``route_fifth`` (rebuild routed)
     - global route, repair, detailed route; sign-off timing before the ECO
     - -0.402 (sign-off)
     - -8.76
     - -0.131 func fast, -0.133 shift fast, -1.157 capture slow
     - 0
     - 0 router
     - 1.958 after the trees
     - fdc63cf, efd09eb
   * - ``route_fifth`` (ECO sessions)
     - four repair sessions on sign-off's extraction, rerouting
     - +0.023
     - 0.0
     - +0.100 or better, fast capture -0.072
     - n/a
     - not ended
     - n/a
     - efd09eb
   * - ``eco_third`` (rebuild, ECO sessions)
     - four repair sessions with the scan clock buffered; rerouting stopped
       in the antenna round (DRT-0206)
     - +0.059
     - 0.0
     - +0.100 or better, every session
     - n/a
     - 0 router before the antenna round
     - n/a
     - f49893d
   * - ``eco_fourth`` (ECO result, C)
     - ECO routed with antenna rounds, filled, GDS; sign-off by group
     - -1.143
     - -52.49
     - -0.023 (shift, fast)
     - n/a
     - 0 router, 0 antenna
     - 2.071
     - 4955963
   * - ``eco_fifth`` (second ECO round on C)
     - five repair sessions on C's extraction, rerouted, filled, GDS;
       sign-off by group, decks and gate simulation
     - -0.483
     - -5.178
     - +0.060 (shift, fast), every hold item met
     - n/a
     - 0 router, 0 antenna; LVS clean
     - 2.073
     - f020054
   * - ``eco_fifth`` (third ECO round)
     - the same on the second round's result, ``sg13g2_buf_2`` barred too;
       sign-off timing, logic and layout
     - -0.183
     - -1.251
     - +0.058 (shift, fast), every hold item met
     - n/a
     - 0 router, 0 antenna
     - 2.074
     - 7b5080a
   * - ``eco_sixth`` (rebuild, second repair round)
     - ``make eco`` at ac6fcd8 from a clean checkout, eight threads; repair
       rounds routed with delay cells as fanout buffers (stopped in round 3)
     - -2.580
     - -53.663
     - +0.058 (func, fast), every mode met by the flow's report
     - n/a
     - 0 router, 0 antenna
     - n/a
     - ac6fcd8
   * - ``eco_sixth`` (rebuild before the ECO)
     - ``make final``: seal ring and fill; sign-off decks
     - not read
     - not read
     - not read
     - n/a
     - AFil.g2 in 3, M1Fil.h in 1 window over the keep-out; LVS clean
     - n/a
     - ac6fcd8
   * - ``eco_sixth`` (patch round on the third repair round)
     - one patch round on the extraction, rerouted, filled, GDS; sign-off
       timing, logic and layout
     - +0.003
     - 0.0
     - +0.058 (shift, fast), every hold item met
     - n/a
     - 100 router (pad buffer's net), 0 antenna
     - 2.074
     - 15fd0db
   * - ``eco_seventh`` (rebuild, make signoff)
     - ``make eco`` then ``make signoff`` at 2994d3d from a clean checkout:
       two patch rounds, final layout, sign-off in full
     - +0.053 (flow's report)
     - 0.0
     - +0.011 (capture, fast), every slack item met at sign-off
     - n/a
     - 0 router, 0 antenna; LVS clean; DRC only the keep-out's windows
     - not read
     - 2994d3d
   * - ``eco_seventh`` (patch rounds with the SRAM output buffered)
     - ``make eco`` at 01c7772 from the rebuild's first round; sign-off
       timing
     - +0.037 (flow's report)
     - 0.0
     - +0.011 (capture, fast), every slack and electrical item met at
       sign-off
     - n/a
     - 0 router, 0 antenna
     - not read
     - 01c7772
   * - ``release_first`` (release 1.0, make signoff)
     - ``make signoff THREADS=8`` and ``signoff run --release`` at c8c621f,
       the chip of 01c7772: sign-off in full and the project's own checks
     - +0.037 (sign-off)
     - 0.0
     - +0.011 (capture, fast), every slack and electrical item met at
       sign-off; every chain link met at both corners
     - n/a
     - 0 router, 0 antenna; LVS clean; DRC only the keep-out's windows
     - 2.071
     - c8c621f
   * - ``handoff_third`` (ECO at 01c7772)
     - hand-off views, 19 of 19 read-backs
     - +0.037 (hand-off netlist and SPEF)
     - 0.0
     - +0.011 (capture, fast)
     - n/a
     - n/a
     - n/a
     - 01c7772
   * - ``handoff_second`` (pass D)
     - hand-off views, 19 of 19 read-backs
     - -2.852 (hand-off netlist and SPEF)
     - -838.9
     - -0.891 capture, -0.431 shift, -0.354 func, every corner
     - n/a
     - n/a
     - n/a
     - e1e150a
   * - ``shift_record_first`` (pass D)
     - shift-mode record on sign-off's extraction
     - not read
     - not read
     - -0.385 slow, -0.395 fast, shift chain links
     - n/a
     - n/a
     - not read
     - e3bff8b, 8e2c920
   * - ``tests_second`` (pass D, CI's stop)
     - global placement, floorplan and early checks
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - 1.594 before resizing
     - b8d17ad
   * - ``scan_capture_first`` (pass D, 16 patterns)
     - final netlist, scan shift and capture (time-out in pattern 15)
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - b7f3952
   * - ``scan_capture_first`` (pass D, 8 patterns, BIST)
     - final netlist, scan shift and capture, BIST on gates
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - 6363d1a
   * - ``bench_sixth`` (RTL)
     - bench, coverage and mutant checks with the run ``mirror``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 889554b
   * - ``acquisition_first`` (RTL)
     - acquisition time and equalized error, clean cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 88418cb
   * - ``bench_seventh`` (RTL)
     - bench with the tests of eight mended faults, 19 of 19 items
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - b56a24f
   * - ``synth_sixth``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.410 (1.464 at b56a24f)
     - 231929e
   * - ``route_sixth``
     - global route, setup and hold repair
     - -0.574 (b56a24f); -3.518 (231929e); -1.848 (1ed2048)
     - -9.3; -561.3; -237.4
     - +0.101 after repair
     - 0
     - not routed
     - n/a
     - b56a24f, 231929e, 1ed2048
   * - ``route_seventh``
     - detailed route; first ECO round's repair sessions
     - -2.110 (09fc7a1, global routes); -0.780 (aff5110, global routes); -2.310 routed, +0.050 after the ECO session
     - -116.6; -40.4; -31.4
     - +0.100 after repair
     - 0
     - 0 (router)
     - 1.412 (aff5110, synthesis)
     - 09fc7a1, aff5110, b8ca1cb
   * - ``bench_eighth`` (RTL)
     - bench on the merged mends, synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.423 (1e698e7, synthesis)
     - 1e698e7, 116af8d
   * - ``route_eighth``
     - aff5110: ECO round 1 routed, round 2 stopped; 1e698e7: clock trees
     - -0.286 (aff5110, trees, bound 2,000); -1.106 (aff5110, ECO round 1 routed); -1.805 (1e698e7, trees)
     - -1.2; n/a; -238.7
     - +0.101 after repair; +0.014 (ECO round 1)
     - n/a
     - 0 (router, ECO round 1)
     - 1.423 (1e698e7, synthesis)
     - aff5110, ddaf687, 28a8872, c0c99e5, 0c0efe6
   * - ``bench_ninth`` (RTL)
     - bench on the acquisition mend, synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.429 (d755849, synthesis)
     - b4509f1, d755849
   * - ``route_ninth``
     - 1e698e7: global routes with the antenna repair (trial); d755849: clock trees, repair on the global routes
     - -0.011 (1e698e7, trees); -0.814 (1e698e7, global routes); -1.481 (1e698e7, antenna repair, trial); +0.024 (d755849, trees)
     - -0.0; -59.6; n/a; 0.0
     - +0.100 (1e698e7); -1.836 removal at the slow corner (d755849, u_out)
     - 0 (1e698e7, full route before repair)
     - n/a
     - 1.423 (1e698e7, synthesis); 1.429 (d755849, synthesis)
     - 62f3e44, a86e9a3, b410c29, 3b9e760, 9044f31
   * - ``acquisition_second`` (RTL)
     - acquisition time and equalized error on the repaired RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - b56a24f, 1b96d7e
   * - ``acquisition_third`` (RTL)
     - acquisition time, equalized error and Doppler class on the mended offset search
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - b4509f1, 8ea3c57 (merged at 29e5a85)
   * - ``bench_tenth`` (RTL)
     - bench, coverage and mutants on the ADC clock gap mend; echo starts as a listed miss
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6ae4ecb, 3cbf26e, dd2e7b7, df1a287, c4bfc19
   * - ``route_tenth``
     - df1a287: clock trees, global routes
     - -1.162 (trees)
     - -28.2 (trees)
     - +0.131 slow, +0.099 fast (trees)
     - 0 (Metal3 0.45, Metal5 0.05); 67 and 3 before
     - n/a
     - 1.431 (synthesis)
     - df1a287, 07a1c56
   * - ``route_eleventh``
     - d144382: detailed routing, ECO rounds 1 and 2
     - -5.479 (ECO 2 routed; -2.512 in its session; ECO 1 routed -8.619)
     - n/a
     - +0.053 slow, -0.304 fast (ECO 2 routed)
     - 0
     - 0 (router)
     - 1.431 (synthesis)
     - d144382
   * - ``eco_eighth``
     - probe of ECO round 1's fast flow session with the slow corner loaded
     - -4.056 (session output, estimate; -6.996 as routed)
     - -329.3 (-766.4)
     - -0.038 fast (-0.085)
     - n/a
     - n/a
     - n/a
     - b7c7c34
   * - ``eco_eighth`` (tree stage)
     - d144382's RTL, clock trees with the two-corner hold step
     - -0.191 (after the trees; -1.162 before the change)
     - -1.421
     - +0.131 slow, +0.099 fast
     - n/a
     - n/a
     - n/a
     - 37f5aba
   * - ``bench_eleventh`` (RTL)
     - bench, echo starts and clean acquisition on the leading-edge timing mend (taken out again)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 04f8666, dea0577, 35c7fa9, 7e6f2df
   * - ``bench_twelfth`` (RTL)
     - bench with the early lock peak case; with the rotation skip and the echo mend, and without either
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 943fd8b, b1c64c9, 88e05aa
   * - ``bench_thirteenth`` (RTL)
     - clean acquisition, echo starts and bench with the strong-peak acquisition test on the leading-edge mend
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - f96bb72
   * - ``bench_fourteenth`` (RTL)
     - rotations only across windows without a step of the word; TMCC guide kept over a frame of unknown place; bench 19 of 19
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 698224c, 2b7e6a9
   * - ``bench_fifteenth`` (RTL)
     - both timing mends: bench 19 of 19, clean acquisition 12 of 12 cases, coverage 3 of 3, size passes, starting utilization 55.8% (listed miss)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.511 (synthesis, logic and flops)
     - 249e639
   * - ``route_twelfth``
     - 249e639's RTL, tree stage with the groups aligned and rebuffer chains taken out; first global route; setup repair on the global routes
     - -0.384 (tree stage; -2.231 before); -2.633 (global routes, after the balance)
     - -9.910 (tree stage); -268.9 (global routes)
     - +0.093 slow (tree stage)
     - 0 (first route)
     - n/a
     - n/a
     - 72a0181

The bench runs are recorded under runs ``bench_first``, ``bench_second`` and
``bench_third``, the second with the first answered mutant check and the
third with the merged runs and the first coverage figures. The mutant check
of the fifth RTL round is recorded under run ``bench_fourth``.
The speed of the bench on both netlists, the gate model change that made
the final netlist nine times faster, and the shorter workload are recorded
under run ``bench_fifth``.

The bench run ``reset_edges``, which covers SPI frames across the end of the
pad reset and the edges of every reset, is recorded under run
``tests_first``.

The bench run ``alternate``, which catches the TMCC decoder's survivor, and
the CI that stops at global placement with its pieces side by side, are
recorded under run ``tests_second``.

The bench run ``mirror``, in which both branches send each symbol from the
same samples and the noise-free case ``quiet`` holds the noise floor, is
recorded under run ``bench_sixth``.

The acquisition times and the equalized error on clean static cases, which
the test ``measure`` gives outside the bench runs, are recorded under run
``acquisition_first``.

The eight faults of release 1.0 that were mended in the RTL, each with its
bench test, the merge that failed ``mirror`` and its cause, and the
weaknesses found on the way are recorded under run ``bench_seventh``. The
same measurement on the repaired RTL, from which the interface
specification takes its acquisition limits and its equalized error, is
recorded under run ``acquisition_second``.

The same measurement over path delays, path phases, ADC data delays and an
ADC clock that starts after the pad reset, on the RTL with window moves
taken out of the offset search, is recorded under run
``acquisition_third``. It gives the interface specification's typical
times, the share of timing locks within their limit, the 16QAM error
figure and the Doppler class of a static channel, and it lists the three
events that miss the specification's limits.

The size of the repaired RTL, over the size check and the die-area goal,
and the changes that took it back under both are recorded under run
``synth_sixth``.

The layout runs of the repaired RTL, each stopped by a change of the RTL,
the path from the shared adder's sign into the drift sums' clock gates and
its fix, and the checks run beside them are recorded under run
``route_sixth``.

The drift pass's gate enables and division exit taken from registers, the
global-route step that repairs again on a full route when its incremental
router stops on overflow, and the mutant check of aff5110 are recorded
under run ``route_seventh``.

The static echo and TMCC count mends with their tests, the bench's window
backoff, and the size of the merged RTL with the freeze's outline are
recorded under run ``bench_eighth``.

The clock-tree repair's iteration bound, the ECO round's stale guides and
access points and their fixes, the global-route detour after the antenna
repair, and the clock trees of the merged mends are recorded under run
``route_eighth``.

The clean-signal acquisition mend with the six clean starts of the bench,
and the size of the mended RTL, are recorded under run ``bench_ninth``.

The mutant check of the merged mends and the tests for its new survivors,
the trial of a larger outline, timing-driven global placement, the balance
chain in a macro channel and the layout of the mended RTL are recorded
under run ``route_ninth``.

The ADC clock gap mend and its test, the static echo starts, their run
outside the bench's run list, and four trial mends of the static echo
fault are recorded under run ``bench_tenth``.

The layout of the RTL with every mend through the clock trees and global
routing, and the layer capacities that took its global routes to no
overflow, are recorded under run ``route_tenth``.

The same RTL through detailed routing and the first ECO round, the ECO
sessions' electrical summary and the patch round's legalization are
recorded under run ``route_eleventh``.

A mend of the wrong decisions after lock on a static echo, symbol timing
from the leading edge of the metric, which passed the bench and every echo
start but lost timing lock on one clean case and was taken out again, is
recorded under run ``bench_eleventh``. The early lock peak case of the
frequency loop, and what became of its trial mend and of the echo starts'
place in the run list, are recorded under run ``bench_twelfth``. The false
timing lock that made the leading-edge mend miss the clean acquisition
limits, and the acquisition test that mends it, are recorded under run
``bench_thirteenth``.

The first run of the ``scan_en`` check, on the clock-tree database of the
third RTL round, is recorded under run ``scan_en_first``.

The clock-pin slew at the typical corner on the first routed chip, and the
tree step that keeps leaf nets off the far side of the macros, are
recorded under run ``clock_slew_first``.

The first routed chip and its sign-off groups are recorded under run
``route_first``, and the two passes that followed under run
``route_second``. Their timing comes from different sources: sign-off's
extracted parasitics for ``route_first``, the flow's repair log after the
trees, and OpenSTA on the global routes for pass D.

The fifth round's routed chip, its sign-off groups, the first ECO repair
and the decks of pass B are recorded under run ``route_third``. Its figures
come from sign-off's extracted parasitics. ``signoff.csv`` holds the figures
that ``signoff run --record`` wrote in that run's groups.

The ECO stage with sign-off's extraction, rebuilt reset trees, the
capture clock offset and sessions at the slow and fast corners is recorded
under run ``eco_second``. Its figures are the ECO's own, with the changed
nets estimated from placement, since its routing had not ended.

The first runs of the gate-level BIST check, on a routed netlist and on the
fifth round's synthesized netlist, are recorded under run
``bist_gates_first``.

The project's Activ, GatPoly and metal top-up fill on an earlier round's
routed chip, its densities before and after, and the kit's main deck on two
clips of it are recorded under run ``fill_first``. The denser fill in the
density windows over the keep-out, its effect on pass D and the best
density that each failing window can reach with the keep-out empty are
recorded under run ``fill_second``.

The synthesis setting that keeps state encodings and unmerged flops
(``flow/synth_keep.tcl``), and the ``rtl`` check that then passes on the
synthesized netlist, are recorded under run ``rtl_check_first``.

The hand-off views of pass D and their read-back by OpenROAD, OpenSTA and
KLayout are recorded under run ``handoff_first``. The output bus arcs
added to the Liberty views, their comparison with the flat netlist and the
extraction shared with the ECO stage are recorded under run
``handoff_second``.

The static drop of the core rails fed from the core supply pads on pass D,
the wider top straps and pad straps that followed, sign-off's feed points
and the shift check with the pad ring's bus are recorded under run
``ir_second``.

The shift-group skew of pass D with sign-off's extraction of each corner,
the comparison of the estimates against it, and the balance on the global
routes are recorded under run ``group_skew_second``. Its row gives the
flow constraints on the global routes with the platform's RC after the
balance and the repair that now follows it, first on pass D's repaired
global routes and then through the whole new grt step. With the clock RC
calibrated to the extraction, the two read -2.887 and -2.997 ns of setup
against -2.973 ns before the balance.

The rebuild with the wire RC matched to sign-off, the synthesis that keeps
every register, the new grid and rows, and the shift balance and functional
clock alignment on the global routes is recorded under run
``route_fourth``. It was judged at global routing and not routed. The same
rebuild taken through the new global-route stage, detailed routing, sign-off
timing before the ECO and the ECO's repair sessions is recorded under run
``route_fifth``.

The first shift-mode record of the specification (``make shift-record``) on
pass D, with chain-link hold, group skew, the achieved stagger, the shift
current with and without the stagger, static IR in both modes and the
``scan_en`` rule, is recorded under run ``shift_record_first``.

The capture test of the scan simulation, its first run on pass D's netlist
with the time-out that followed, its bad input, and the gate-level BIST
check on pass D's ``6_final.v`` are recorded under run
``scan_capture_first``.

The second and third ECO rounds, run as trials on the first round's result
C, the comparison of each round's estimate of its changed nets with their
routed extraction, the estimate scaling and other repairs that were tried
and dropped, and the gate-level simulation on the second round's netlist
are recorded under run ``eco_fifth``.

The patch round, tried on the third repair round of run ``eco_fifth`` and
on the rebuild's second repair round, the rebuild's delay cells used as
fanout buffers and the changes that followed, and the decks on the
rebuild's GDS with the via-array step are recorded under run
``eco_sixth``.

The rebuild's patch rounds, its first sign-off run from ``make
signoff``, the SRAM output over its load limit and its fix, and the patch
rounds run again with that fix are recorded under run ``eco_seventh``.

The hand-off views of the ECO at 01c7772 and what each read-back reported
are recorded under run ``handoff_third``.

The release commit's ``make signoff`` and ``--release`` runs, the renewed
figures file, the gate-level BIST check, the shift-mode record and the scan
capture case run beside it, with the shift-mode and functional figures, are
recorded under run ``release_first``.

The rule that no common rotation measured across a step of the frequency
word is added, and the TMCC decoder's guide over a frame of unknown place,
are recorded under run ``bench_fourteenth``. The RTL with both timing mends,
its bench, clean acquisition, coverage and size, and the listed miss of the
starting utilization, are recorded under run ``bench_fifteenth``.

The first global route in a script of its own, the tree stage's functional
alignment and rebuffer chains, and the global routes of 249e639 are
recorded under run ``route_twelfth``.
