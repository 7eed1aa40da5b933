.. ===========================================================================
.. route_third.rst  Fifth RTL round routed, with sign-off in groups
.. ===========================================================================

==================================================================
Run route_third: the fifth RTL round routed and signed off in part
==================================================================

1 What was run
==============

Pass D of run ``route_second`` was taken to the final GDS in its own build
(8 threads throughout). Synthesis through global routing ran at 0defaf8,
whose flow files equal those of 985169c, detailed routing at 985169c and the
final stage at 4bc48f8, which adds the project's density fill (run
``fill_first``). The RTL is the frozen fifth round (738053a).

Sign-off ran on the final database in four groups, each with its own out
folder, from a checkout of d6ef3f5, which holds the test-mode constraints of
run ``sdc_test_first``. Those constraints are read by sign-off only, so the
layout was repaired against the earlier ones.

.. code-block:: text

   signoff run signoff/noni_demod.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4 --record
   signoff run signoff/noni_demod.toml --only placement,macros,grid,routing,antenna -j 2 --record
   signoff run signoff/noni_demod.toml --only size,equiv,rtl,structure,crossings,frozen,rebuilt,levels,goals,faults -j 3 --record
   signoff run signoff/noni_demod.toml --only drc,lvs -j 3 --record

The decks were also run on pass B (the fourth RTL round) with the GDS that
run ``fill_first`` filled, since the decks take longer than this record
allowed on the fifth round's chip. Power, IR and gate simulation were not
run on the fifth round (section 5). The bench, coverage and mutants are in
runs ``bench_third`` and ``bench_fourth``.

2 Routing
=========

Global routing ended with no overflow (23% of the Metal2 to Metal5
capacity in use), and its repair brought the slow corner from -4.64 ns to
-0.142 ns with its 0.05 ns margin, and hold to +0.100 ns. Detailed routing
took 7,134 s for its first run and 3 h 20 min for the stage.

.. code-block:: text

   0th optimization 31743; 1st 7657; 2nd 7040; 3rd 207; 4th 52; 5th 16; ... 11th 4; 13th 2; 16th stubborn 0
   [INFO GRT-0012] Found 21 antenna violations.   [INFO GRT-0015] Inserted 40 diodes.
   [INFO GRT-0012] Found 6 antenna violations.    [INFO GRT-0015] Inserted 21 diodes.
   [INFO GRT-0012] Found 3 antenna violations.    [INFO GRT-0015] Inserted 3 diodes.
   [INFO ANT-0002] Found 0 net violations.

Each antenna round reran the router's first passes (about 20 minutes each)
and ended with no violation. The last four violations, Metal2 shorts
between ``u_chest_a/u_search`` nets and the non-default-rule clock net
``held_im_clk`` beside a 16x clock buffer, took nine iterations to clear.
The final stage took 45 minutes, of which the project's fill took 8.

3 Sign-off on the fifth round
=============================

The table below compares the first routed chip (run ``route_first``, third
RTL round, earlier constraints) with this one.

.. list-table:: Sign-off checks, first routed chip against pass D
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - ``route_first``
     - Pass D
   * - slack
     - setup -8.41 ns, shift hold -9.17 ns
     - 54 of 72 items; setup -2.852 ns (1,038 endpoints), hold -0.255 to
       -0.891 ns, recovery -0.245 ns, removal -0.136 ns
   * - electrical
     - 2,107 slew and 678 load misses (slow)
     - 13 of 37 items; 1,492 slew (worst 5.28 ns), 525 load (612 fF) at slow
   * - clocks
     - 235 clock pins over 150 ps
     - 47 of 48 items, clock slew 58.9 ps; the one failure is the old
       pending row
   * - sdc
     - test-mode port budgets off
     - 42 of 43 items; the one failure is the old pending row
   * - constrained, exceptions, corners, parasitics
     - pass
     - pass
   * - antenna
     - 7 nets
     - pass
   * - routing
     - 0 violations; ``top_layer`` (tool row)
     - the same
   * - placement, macros, grid
     - pass
     - pass
   * - size, structure, equiv, crossings
     - pass
     - pass (crossings 12 of 12)
   * - rtl
     - 218 registers
     - 2,581 registers (see below)

Every check that failed here stands in ``signoff/pending``. Each group also
failed on the rows of ``clocks``, ``sdc`` and ``antenna`` (nothing fails
under them any more), which are now removed. The ``goals`` check errors in a
group run, because ``bench_symbol_cycles`` comes only from the bench.

Setup misses at the slow corner only, worst in the time filter of branch
B:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.8524 ns, u_chest_b/u_filter/pilot_index[0]$_DFFE_PN0P_/Q to u_chest_b/u_filter/shift_moves[3]$_DFFE_PN0P_/D; 1038 of 16346 endpoints miss, by 837.1 ns in all
   fail hold/capture/slow_1p08V_125C: -0.89097 ns, u_spi/read_hold[0]$_DFFE_PN0P_/Q to u_spi/shift_out[0]$_DFF_PN0_/D; 43 of 15013 endpoints miss
   fail slew/func/slow_1p08V_125C: 1492 pins over; worst u_chest_a/u_hist1_ram/write_data_q[19]$_DFF_PN0_/D 5.282 ns (at most 2.507)

The flow's last repair was on the global routes with its own wire
estimates. Sign-off extracts the routed wires and times the slow corner at
1.12 times their capacitance, so the nets that detailed routing lengthened
round the SRAMs come out over the slew and load limits, and their paths
slow by 2 to 3 ns. ``flow/eco_repair.tcl`` repairs slew, load, setup and
hold on the routed database with the extracted parasitics and 20% and 15%
margins, and routes only the nets that it touched. Its first run, in a
flow variant of its own, brought the flow's slow-corner slack from -2.14 ns
to -1.15 ns and hold from -0.32 ns to +0.15 ns, with 101 buffers, 341
resized cells and 195 hold buffers; 3,831 nets were ripped up. Its
detailed routing went from 15,577 violations to 0 in five passes, and one
antenna round (206 diodes) left 6 nets. The run took 74 minutes on 8
threads. Sign-off timing on the ECO database (same constraints, its own out
folder) gave the figures below. The final GDS was not made again from it.

.. list-table:: Slow corner in func, before and after the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Pass D
     - After the ECO
   * - Setup WNS, failing endpoints, TNS
     - -2.852 ns, 1,038, -837.1 ns
     - -1.308 ns, 327, -124.2 ns
   * - Hold WNS at slow, at fast
     - -0.255 ns, -0.354 ns
     - -0.200 ns (2 endpoints), -0.342 ns
   * - Pins over the slew limit, over the load limit
     - 1,492, 525
     - 130, 144
   * - Antenna nets
     - 0
     - 6 (worst ratio 477 on ``rst_finterp_n``)

The ECO's hold repair ran at the slow corner alone, so the fast corner's
hold is unchanged, and its single antenna round was not enough. Both need a
second round at the fast corner and more antenna rounds before the ECO can
replace the routed chip.

The ``rtl`` check compares the same RTL as the layout. Outputs, clocks,
resets and macro inputs pass, and ``equiv`` proves the final netlist equal
to the synthesized one. The registers fail as below (``points.txt``):

.. code-block:: text

   793 differs registers     1788 unmatched registers     49 undecided registers
   91 only in one netlist, such as u_chest_a.u_filter.state[0..12]

The time filters' state registers are re-encoded by synthesis and have no
partner, and most unmatched registers (``u_finterp`` histories,
``u_chest_*`` metrics and search) lie behind them or behind merged
registers. Synthesis that keeps state encodings and register names is the
next step; it was not tried here.

4 Project checks on the fifth round
===================================

.. list-table:: The project's checks on the final database and GDS
   :header-rows: 1
   :widths: 30 35 35

   * - Command
     - Target
     - Result
   * - ``make check-top-layer``
     - no signal wire above Metal5
     - pass, 0 of 107,695 routed nets
   * - ``make check-scan`` on the final database
     - every chain shifts its traced length
     - pass: 8 of 8 chains, 1,859 and 1,860 flops, with the staggered
       group clocks, two random seeds and a four-state run (638 s)
   * - ``make check-bist-gates`` on the final netlist
     - ``bist`` and ``bist_fault`` pass on gates
     - pass: 4 of 4 runs (each from a random start and from all ones),
       1,162 s after a 744 s build
   * - ``make check-hold-area``
     - under 8% of cell area
     - pass, 2.85% (55,782 of 1,959,518 um2)
   * - ``make check-keepout``
     - nothing in the keep-out
     - fail: no fill, but row cells reach 0.22 um into its south edge and
       0.24 um into its west edge
   * - ``make check-group-skew`` with the flow's extracted wires
     - 0.6 ns within each group at every corner
     - fail: G2 1.135, 1.000 and 0.896 ns (slow, typical, fast), G0 0.765
       and G1 0.778 ns at slow; G3 0.382 ns at most
   * - ``make check-shift-ir``
     - 2% per rail at 1.25 times shift power
     - pass: VDD 0.631%, VSS 0.940% at 1.25 times 86.9 mW

Shift power comes from OpenSTA at the typical corner with every scan flop's
Q and D at 0.5 toggles a cycle of the 40 ns ``scan_clk`` and the macros
held, wires estimated from placement. The drop is solved on the routed grid,
fed only at the core ring's top-layer nodes along each core supply pad:

.. code-block:: text

   Total                47.077        39.754      0.0319    86.862
   VDD     86.90     6.06     0.505      7.58      0.631  u_mrc/u_multiplier/_3063_ (2179.4, 1651.5)
   VSS     86.90     9.02     0.752     11.27      0.940  FILLER_363_3865 (2218.6, 1738.8)

The group spreads were at most 0.394 ns on the clock-tree database with
placement parasitics (run ``clock_slew_first``). Extracted, the routed
leaf nets in the south half (G2) spread by over twice that. The balance
step has to run again on extracted wires, or on the global routes, before
the spread can be judged.

5 Decks on pass B, and what was not run
=======================================

DRC with the main rules (the extra rules left out as at a release) took
5,209 s on pass B's filled GDS and passed 3 of 9 items:

.. code-block:: text

   fail rule/AFil.g2: 5 of 'Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area: 25.00' at (2400.00, 2000.00) ...
   fail rule/GFil.i: 4 of 'Max. GatPoly:nofill area is 400.0 um x 400.0 um' at (2279.16, 2279.34) ...
   fail rule/M1Fil.h, M2Fil.h, M5Fil.h: 1 each at (2400.00, 2400.00)
   fail rule/TM2.bR: 1 of 'Min. space of TopMetal2 lines ... parallel run more than 50.0 um is 5.0 um' at (1234.32, 2724.09)
   note: not counted: 741 markers inside black boxes, where a bond pad meets its I/O cell

The density windows lie over the empty keep-out. The GatPoly no-fill marker
is no longer drawn on the fifth round's chip. The TopMetal2 marker lies
where the north VDD pad's supply strap meets the core ring and is not
traced yet. LVS on pass B passed every item in 8,585 s, its only failure
being the old pending row:

.. code-block:: text

   FAIL  lvs          25 of 26 items passed, 8585 s
         fail pending/*: nothing fails under the pending row noni_demod:lvs: remove the row

The decks on the fifth round's chip had started when this record was
written.

The workload's activity run on the first routed chip's final netlist,
repeated without the check's 40-minute limit from its own command line,
had not ended after 4.4 hours on one core, so power, IR and gate
simulation were not run on the fifth round. The flow's own final report
gives 219 mW and 2.14% (VDD) and 1.76% (VSS) of drop with its default
activity and feed points, which are not the specification's conditions.
