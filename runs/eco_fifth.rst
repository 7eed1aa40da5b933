.. ===========================================================================
.. eco_fifth.rst  Second and third ECO rounds on the routed ECO result
.. ===========================================================================

==================================================================
Run eco_fifth: the ECO repeated on its own routed extraction
==================================================================

1 What was run
==============

Run ``eco_fourth`` left its routed result C at -1.143 ns of setup
(115 endpoints), with 15 slew and 12 load misses, all on fanout buffers that
the first repair session had estimated from placement. This run repeats the
ECO on C's own extraction, in the build of run ``eco_fourth``
(``noni-build-h``), with four threads:

- **Round 2** (flow variant ``eco2``) ran the commands that ``make eco``
  gives for the second round at commit f020054: C's ``6_1_fill.odb``
  extracted as sign-off extracts it, five repair sessions (slow corner
  under the merged functional and shift constraints and under capture, fast
  corner under the same two and under shift), the routing of the changed
  nets with antenna rounds, the fill, the flow's final report, seal ring,
  GDS fill, extraction and the eco report at both corners in every mode.
  No repair could use ``sg13g2_buf_1``.
- **Round 3** (``eco3``) ran in the same way on round 2's result, first with
  the estimate of the changed nets scaled at the slow corner (commit
  547514c), which was stopped after its first session, and then with
  ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred (commit 7b5080a).

The commands were run from the dry run of ``make eco`` rather than through
make, because the first round's script changed at the same commits (the
cells it may use), so make would have redone round 1 in this build; the
rounds here start from C, which round 1 made before that change. Sign-off
ran by group with its own ``--out`` on round 2's result (``timing``,
``logic``, ``layout``, ``decks``) and on round 3's (section 6).

2 Round 2
=========

.. list-table:: Repair sessions of round 2 (flow's figures on C's extraction)
   :header-rows: 1
   :widths: 24 76

   * - Session
     - What the log gives
   * - slow, merged
     - before: setup -1.143 ns, TNS -52.49 ns; repair_design found 28
       slew, 13 fanout and 33 load violations (12 of them the output pads'
       board load), resized 10 cells and inserted 24 buffers on 65 nets;
       repair_timing found 128 endpoints within the 0.05 ns margin, removed
       1 buffer, inserted 11, sized 11 up and swapped pins on 3, and could
       not reach the margin (RSZ-0062). After: +0.047 ns on the estimate,
       62 nets changed
   * - slow, capture
     - setup +0.303 ns, hold +0.135 ns; nothing to repair, 0 nets changed
   * - fast, merged
     - hold -0.023 ns before; 91 endpoints under the 0.1 ns margin,
       27 hold buffers; +0.100 ns after, 140 nets changed
   * - fast, capture
     - hold +0.038 ns before; 29 endpoints under the margin; +0.100 ns
       after, 39 nets changed
   * - fast, shift
     - hold +0.050 ns before; 10 endpoints under the margin, no cell
       inserted or sized, +0.100 ns on the session's own re-estimate

Routing took 59 minutes: 296 changed nets, 2,591 router violations after
the first pass down to 0, then an antenna round of 4 nets and a second
round with none. No signal net was left without a wire. The flow's report
on the extraction of the result:

.. code-block:: text

   eco report capture fast: setup 1.424 ns, hold 0.076 ns
   eco report capture slow: setup 0.302 ns, hold 0.215 ns
   eco report func fast: setup 2.173 ns, hold 0.062 ns
   eco report func slow: setup -0.483 ns, hold 0.149 ns
   eco report mbist fast: setup 2.173 ns, hold 0.062 ns
   eco report mbist slow: setup -0.483 ns, hold 0.149 ns
   eco report shift fast: setup 15.141 ns, hold 0.060 ns
   eco report shift slow: setup 8.800 ns, hold 0.143 ns

3 Sign-off on round 2
=====================

.. list-table:: Sign-off timing on round 2, against C (run eco_fourth)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - C
     - Round 2
   * - Setup, func and mbist, slow
     - -1.143 ns, 115 endpoints, -52.49 ns in all
     - -0.483 ns, 39 of 16,381 endpoints, -5.178 ns in all
   * - Hold, shift, fast
     - -0.023 ns, 2 endpoints
     - +0.060 ns
   * - Hold, func and mbist, fast
     - +0.060 ns
     - +0.062 ns
   * - Hold, capture, fast / slow
     - +0.038 / +0.215 ns
     - +0.076 / +0.215 ns
   * - Setup, capture, slow (``spi_cs_n``)
     - +0.303 ns
     - +0.302 ns
   * - Slew pins over, slow
     - 15, worst 2.807 ns
     - 9, worst 2.818 ns at ``u_chest_b/u_hist1_ram/bist_address_q[8]`` D
   * - Load pins over, slow / typical / fast
     - 12 / 9 / 2, worst 401 fF against 300 fF
     - 3 / 2 / 1, worst ``fanout23443`` 782.9 fF against 600 fF
   * - Slack items passed
     - 69 of 72
     - 70 of 72

Every hold item now passes in every mode at every corner, the two shift
links of C included. ``corners``, ``parasitics``, ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` pass. ``logic`` passed in full again
(``rtl`` 6 of 6 items, 92,460 synthesised cells counted).

``layout`` passed every item but the ``tool:`` row of the bond pads'
TopMetal2 ports (tried again, the same 42 ports): placement, antenna, grid,
macros, 0 opens of 112,534 signal nets, 0 rule violations, 0 shorts; power
106.28 mW on the ten-frame workload (clock 62.59 mW), IR drop 0.366% on VDD
and 0.302% on VSS against 1.6%; cell area 2.073 mm2, utilization 57.9%.

``decks`` took 8,221 s on two threads. LVS passed every item (the one
failing item is the pending row, which no longer has a miss under it and is
removed). DRC failed AFil.g2 in 3 and M1Fil.h in 1 of the windows over the
empty keep-out, which run ``fill_second`` shows out of reach with the
keep-out empty, and TopVia1 width (130) and space (117) at (1,505, 794) um
and TopVia2 space (312) at the north VSS pad, as on B: round 2 keeps C's
grid. Those two come from two grids drawing via arrays on each other, on
cut grids of their own: the SRAM grid's Metal5 straps reach past the
macros' halo to the TopMetal1 straps, where the core grid's stack from the
rows' Metal1 rails lands too, and the pad straps' TopVia2 arrays cover
pdngen's vias at the ring. The grid step now takes out the smaller of two
arrays whose cuts overlap (commit f020054); it took out 29 on the
``eco_fourth`` database in a test session, leaving 0, and 29 in the
rebuild's floorplan. No GDS with that step has been through the decks.

The 39 setup misses have three causes, read from the flow's own timing of
every failing endpoint on the same extraction (the largest stage delay on
each path):

.. list-table:: Worst stage of each failing setup path after round 2
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Endpoints
     - What it is
   * - ``fanout23455``
     - 28
     - an ``sg13g2_buf_2`` that round 2 put on ``u_chest_a/u_hist1_ram``
       read data, 0.492 ns, driving ``net23454``: 226 fF of wire routed
       against 150 fF estimated in the session
   * - ``fanout22024``
     - 6
     - an ``sg13g2_buf_1`` of round 1, 1.171 ns, whose net round 2 changed
       and so estimated from placement (``net22023``: 220 fF routed against
       105 fF estimated in round 1)
   * - ``u_chest_b/u_search/_2977_``
     - 5
     - an ``sg13g2_a221oi_1``, 0.517 ns, on an unchanged net

4 Estimate against extraction on the changed nets
=================================================

For every net that a round changed, the placement estimate with the
project's RC (the session's own estimate) was set beside the wire
capacitance of the round's routed extraction at the slow corner, in an
OpenROAD session on each round's ``6_1_fill.odb``.

.. list-table:: Routed over estimated wire capacitance, nets of 20 fF or more
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Round
     - Nets
     - Median
     - 90th pct
     - 95th pct
     - Worst
   * - 1 (C)
     - 324
     - 1.03
     - 1.71
     - 2.48
     - 4.83
   * - 2
     - 58
     - 1.11
     - 1.70
     - 2.10
     - 2.51
   * - Both
     - 382
     - 1.05
     - 1.70
     - 2.34
     - 4.83

Most changed nets are estimated well, and a few, taken round the SRAMs,
are not. The worst path after each round ran through the smallest buffer
that the round could use on such a net (``sg13g2_buf_1`` in round 1,
``sg13g2_buf_2`` in round 2).

Three ways to carry that error into the repair were tried:

- **Scaled estimate.** The signal wire R and C of the estimate at the slow
  corner were multiplied by 2.34, the 95th percentile; unchanged nets keep
  the extraction. Round 3's first session then found 165 endpoints within
  the margin, inserted 382 buffers and ended at -3.037 ns and -233.6 ns of
  TNS on its own estimate, with 556 nets changed. The run was stopped and
  the scaling dropped (commit 7b5080a).
- **Global-route estimate.** In a test session on round 2's result, the
  guides kept in the database gave the detoured nets close to their routed
  value (``net23442`` 776 fF against 764 fF extracted, ``net23454`` 293
  against 226) but were stale on nets that an earlier round had changed
  (over 1,000 EST-0026 "missing route" warnings, 95th percentile of
  routed over estimate 1.35, worst 1,131 times), and ``repair_design``
  then stopped with EST-0104 (inconsistent parasitics state). Not pursued.
- **Sizing only.** ``repair_timing`` with buffering, cloning and buffer
  removal skipped, on the extraction alone, crashed with signal 11 in the
  global router's callback of ``swapMaster``; with the placement estimate
  loaded first and the fillers removed it stopped with EST-0104. Not
  pursued.

What the rounds use instead: no new or resized cell is an ``sg13g2_buf_1``
or ``sg13g2_buf_2``, so that the same error costs a stronger driver less.

5 Round 3
=========

Round 3 ran on round 2's result with ``sg13g2_buf_1`` and ``sg13g2_buf_2``
barred, the script of commit 7b5080a. The extraction re-read of commit
8535d82 came after it and is not in this round (see below).

.. list-table:: Repair sessions of round 3
   :header-rows: 1
   :widths: 24 76

   * - Session
     - What the log gives
   * - slow, merged
     - before: setup -0.483 ns; repair_design resized 2 cells and inserted
       8 buffers on 48 nets; repair_timing found 165 endpoints within the
       margin, removed 4 buffers, inserted 15, sized 11 up and swapped pins
       on 8; +0.053 ns after on the estimate, 52 nets changed
   * - slow, capture
     - setup +0.302 ns, hold +0.215 ns; nothing to repair
   * - fast, merged
     - hold +0.060 ns before; 25 endpoints under the 0.1 ns margin, 8 hold
       buffers; 20 nets changed
   * - fast, capture
     - hold +0.076 ns before; 2 endpoints under the margin, 0 nets changed
   * - fast, shift
     - hold +0.060 ns before; 7 endpoints under the margin, 0 nets changed

Routing took 76 minutes beside the other runs of the machine: 84 changed
nets, 1,161 router violations after the first pass down to 0, an antenna
round of 2 nets (51 violations down to 0) and a second round with none. The
flow's report on the extraction of the result:

.. code-block:: text

   eco report capture fast: setup 1.424 ns, hold 0.075 ns
   eco report capture slow: setup 0.303 ns, hold 0.215 ns
   eco report func fast: setup 2.173 ns, hold 0.060 ns
   eco report func slow: setup -0.183 ns, hold 0.149 ns
   eco report mbist fast: setup 2.173 ns, hold 0.060 ns
   eco report mbist slow: setup -0.183 ns, hold 0.149 ns
   eco report shift fast: setup 15.139 ns, hold 0.058 ns
   eco report shift slow: setup 8.800 ns, hold 0.143 ns

The flow's timing of the 11 endpoints that still miss, on the same
extraction, gives two causes:

.. list-table:: Worst stage of each failing setup path after round 3
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Endpoints
     - What it is
   * - ``u_chest_a/u_search/_3488_``
     - 7
     - an ``sg13g2_nand4_1``, 0.696 ns, on the ``best_take_q`` family of
       paths
   * - ``u_chest_a/hold23638``
     - 4
     - an ``sg13g2_dlygate4sd3_1``, 0.731 ns, that round 3's hold repair at
       the fast corner put on a path to ``held_im[16]`` and ``held_re[16]``
       whose setup at the slow corner it cannot see

The second cause is a weakness of the session order: the hold repairs at
the fast corner come after the setup repair at the slow corner and check
setup only at their own corner. In round 2 the same kind of cell did not
reach a failing path. Not fixed in this run.

**Extraction read again after the setup repair.** In a test session on
round 2's result (flow variant ``eco3t``, the first session alone), the
first ``repair_timing`` pass made the same changes as round 3's first
session, which ended at +0.053 ns on the estimate. With the extraction read
again for every net whose pins had not changed, that database read
-0.072 ns (9 endpoints), and a second pass, which sized one cell up and
swapped the pins of one, reached +0.053 ns. The session estimate of a resized cell's net is thus part of the
gap between a session's figure and the routed result. Commit 8535d82 puts
that re-read into the setup repair; it was not routed in this run.

6 Sign-off on round 3
=====================

Sign-off ran by group on round 3's result: ``--only timing --record`` on
four threads (its seven figures are in ``runs/signoff.csv``), ``logic`` and
``layout``.

.. list-table:: Sign-off timing by round
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - C (round 1)
     - Round 2
     - Round 3
   * - Setup, func and mbist, slow
     - -1.143 ns, 115 endpoints
     - -0.483 ns, 39 endpoints
     - -0.183 ns, 11 endpoints, -1.251 ns in all
   * - Hold, shift, fast
     - -0.023 ns
     - +0.060 ns
     - +0.058 ns
   * - Hold, func and mbist, fast
     - +0.060 ns
     - +0.062 ns
     - +0.060 ns
   * - Hold, capture, fast / slow
     - +0.038 / +0.215 ns
     - +0.076 / +0.215 ns
     - +0.075 / +0.215 ns
   * - Slew pins over, slow
     - 15
     - 9
     - 1 (``u_pad_scan_clk/p2c``, 1.287 ns against 1.2 ns)
   * - Load pins over, slow / typical / fast
     - 12 / 9 / 2
     - 3 / 2 / 1
     - 2 / 0 / 0 (``fanout22034`` 311.4 fF, ``fanout22022`` 302.2 fF,
       both first-round ``sg13g2_buf_1``, against 300 fF)
   * - Slack items passed
     - 69 of 72
     - 70 of 72
     - 70 of 72
   * - Electrical items passed
     - 21 of 37
     - 21 of 37
     - 29 of 37

The worst setup path is ``u_chest_a/u_hist1_ram/read_data[24]`` to
``u_search/held_im[16]`` through ``hold23638`` (section 5). ``logic``
passed again on round 3's netlist. ``layout`` on round 3 passed every
item but the ``tool:`` row of the 42 bond-pad ports: 0 of 112,564 signal
nets open, 0 rule violations, 0 shorts; power 106.28 mW (clock 62.60 mW);
IR drop 0.367% on VDD and 0.302% on VSS against 1.6%; cell area
2.074 mm2.

7 Gate-level simulation
=======================

``signoff run --only gatesim`` (three threads) ran on round 2's netlist and
on the synthesized netlist, every bench run from three random starts and
from all ones. It took 8,009 s. Every one of the 12 runs passed on both
netlists from all four starts, ``mirror`` included, which had not run on a
netlist before; the one failing item is the pending row, which no longer
has a miss under it and is removed. Memory BIST and the scan test on the
routed netlist were last run on C (run ``eco_fourth``).

8 Not reached
=============

- The third round's two causes: a hold cell of a fast-corner session on a
  slow setup path, and ``u_search/_3488_``. The flow does not yet check
  setup at the slow corner after the fast-corner hold sessions.
- Routing a round with the extraction re-read of commit 8535d82, except as
  part of ``make signoff`` from a clean checkout, which was started at
  9bcde94 and had reached the ECO's first round when this was recorded.
- The ECO stamps hash the files and ``flow/config.mk`` but not the session
  list of each round, which lies in the Makefile.
- Decks on a GDS with the grid step that takes out overlapping via arrays;
  decks, the shift-mode record, ``check-scan`` and ``check-bist-gates`` on
  round 3's result; ``make handoff`` from it.
