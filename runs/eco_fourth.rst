.. ===========================================================================
.. eco_fourth.rst  ECO routed to its GDS, and sign-off on it
.. ===========================================================================

===================================================
Run eco_fourth: the ECO routed, filled and signed off
===================================================

1 What was run
==============

The ECO stage (``make eco``, 12 threads) was resumed at its routing from
the four repair sessions of run ``eco_third``, whose database and figures
are unchanged (build ``noni-build-h``). Three routings were run. The first
two were identical up to the antenna rounds, and each stopped on a fault
that the next fixed. Sign-off ran by group on the second result, and again
on the third.

2 Routing
=========

The table gives each routing, what stopped it and the change that followed.

.. list-table:: Routing attempts
   :header-rows: 1
   :widths: 18 82

   * - Attempt
     - Outcome and change
   * - A
     - The first detailed route ended at 0 violations in 16.5 minutes. The
       antenna rounds then found 97 nets (218 diodes), 7 nets (7 diodes)
       and 0 nets, each round routed without DRT-0206. The stage then
       stopped at ``check_placement`` after the fill::

         [WARNING DPL-0011] Padding check failed (325).
         [ERROR DPL-0033] detailed placement checks failed.

       The padding of one site that each new diode gets during the rounds
       was held against the neighbours of the 400 older diodes. The fill
       now runs in a session of its own with no padding
       (``flow/eco_fill.tcl``), stamped apart from the routing, which writes
       ``6_0_eco_5.odb``.
   * - B
     - Routed as A, filled and checked clean, and taken to its GDS. Sign-off
       then found 1,333 of 112,368 loaded nets with no parasitics
       (``parasitics``) and the same 1,333 nets open (``routing``), for
       example ``u_corr_b/net23059`` from ``hold23060`` and
       ``scan_clk_middle_net21996``. Every one is a net that the repair
       sessions created, and none has a guide or a wire. In a test session
       on ``6_0_eco_5.odb``, the incremental global router gave guides to 0
       of the 1,333 nets after their pins were disconnected and connected
       again, and to 1,333 of 1,333 when each net was made anew inside the
       incremental window with its pins moved across. The stage now does the
       latter for every changed net that has neither wire nor guide, and
       fails with FLW-0075 when any signal net of two or more pins is left
       without a wire. On B's saved database that check stopped as it must:
       ``[ERROR FLW-0075] 1333 signal nets have no wire``.
   * - C
     - The 2,641 changed nets, the 1,333 new ones among them, routed from
       7,978 violations after the first pass to 0 in 21.7 minutes. The
       antenna rounds found 102 nets (222 diodes), 5 nets (9 diodes) and
       0 nets, and no signal net was left without a wire. The fill checked
       clean, and the stage went on to its GDS.

3 Sign-off on B
===============

Sign-off ran by group on B (``--only timing``, ``logic`` and ``layout``,
and ``decks``). Its timing figures read the 1,333 open nets without wire
load, so they are an optimistic bound, and they are kept only to show what
the repair sessions reached. Hold was met in every mode at every corner for
the first time, and setup missed at 9 endpoints of one path family.

.. list-table:: Sign-off on B, against the rebuild before the ECO (run route_fifth)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before the ECO
     - B
   * - Setup, func and mbist, slow
     - -0.402 ns, 48 endpoints
     - -0.165 ns, 9 endpoints
   * - Hold, func, fast
     - -0.131 ns
     - +0.019 ns
   * - Hold, shift, fast
     - -0.133 ns
     - +0.063 ns
   * - Hold, capture, slow
     - -1.157 ns
     - +0.205 ns
   * - Setup, capture, slow (``spi_cs_n``)
     - -0.515 ns
     - +0.487 ns
   * - Slew misses, slow
     - 19 pins, worst 2.335 ns at ``u_pad_scan_clk/p2c``
     - 1 pin, 1.287 ns at ``u_pad_scan_clk/p2c`` (limit 1.2 ns)
   * - Load misses, slow
     - 3
     - 0
   * - Slack items passed
     - 59 of 72
     - 70 of 72

The setup path starts at ``u_chest_a/u_hist1_ram/read_data[53]``, whose
``sg13g2_sdfrbpq_2`` drives 319 fF over 8 loads with a 1.02 ns slew
(0.98 ns clock to output), and runs through 38 cells of ``u_search`` to
``best_take_q``. The repair sessions estimated that net from placement, and
its routed load is what the path lacks.

``logic`` passed in full on B's netlist: ``rtl`` proves all 14,954
registers' next states, 14,910 clocks and resets, 12 outputs and 2,296
macro inputs equal to the RTL, so its pending row is removed. ``equiv``,
``structure``, ``crossings`` and ``size`` (87,053 cells against 96,000)
pass. In ``layout``, ``placement``, ``antenna``, ``grid`` and ``macros``
passed, ``routing`` failed on the 1,333 open nets and on the ``tool:`` row
of the bond pads' TopMetal2 ports (42 nets, tried again as the row asks),
``power`` read 106.2 mW on the ten-frame workload (clock 62.6 mW) and
``ir`` 0.366% on VDD and 0.300% on VSS against 1.6%, so those two pending
rows are removed. The decks on B's GDS are in section 5.

4 Sign-off on C
===============

Sign-off ran by group on C (``--only timing --record``, ``logic`` and
``layout``). Every loaded net now carries extracted parasitics, and the
flow's own report on its extraction (``eco report`` lines of the stage)
gave the same worst setup and shift hold as sign-off, -1.143 ns and
-0.023 ns.

.. list-table:: Sign-off timing on C, against B and the rebuild before the ECO
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - route_fifth
     - B (open nets)
     - C
   * - Setup, func and mbist, slow
     - -0.402 ns, 48 endpoints
     - -0.165 ns, 9
     - -1.143 ns, 115 (-52.49 ns in all)
   * - Hold, func, fast
     - -0.131 ns
     - +0.019 ns
     - +0.060 ns
   * - Hold, shift, fast
     - -0.133 ns
     - +0.063 ns
     - -0.023 ns, 2 endpoints
   * - Hold, capture, slow
     - -1.157 ns
     - +0.205 ns
     - +0.215 ns
   * - Setup, capture, slow
     - -0.515 ns
     - +0.487 ns
     - +0.303 ns
   * - Slew pins over, slow
     - 19
     - 1
     - 15, worst 2.807 ns against 2.507 ns
   * - Load pins over, slow, typical, fast
     - 3 at the slow corner
     - 0
     - 12, 9 and 2, worst 401.3 fF against 300 fF
   * - Slack items passed
     - 59 of 72
     - 70 of 72
     - 69 of 72

The worst setup path now runs from ``u_chest_a/u_hist1_ram/read_data[27]``
through ``fanout22015``, an ``sg13g2_buf_1`` that drives 282.7 fF with a
1.79 ns slew (1.26 ns of delay), to ``u_search/best_take_q``::

     8  282.7010    1.7903    1.2643    7.2885 ^ fanout22015/X (sg13g2_buf_1)

That buffer and the other ``fanout`` buffers on the failing slew and load
pins (``u_fft/fanout22018`` at 401.3 fF, ``fanout22031`` at 384.9 fF) were
inserted by ``repair_design`` in the first repair session, which split nets
of more than 8 loads. It chose the smallest buffer against the placement
estimate of the new nets, but their loads lie 400 to 560 um apart
(``fanout22015`` reaches from (1,912, 1,799) to (1,685, 2,219) um, and
``fanout22031`` serves ``u_hop_bin_a`` and ``u_hop_bin_b`` 560 um apart), so
the routed wires and their antenna diodes carried far more load than the
session saw. In B these nets had no wire, which is why B read better. The
next round must repair on the routed nets' extraction, a second ECO pass on
this database, and keep ``sg13g2_buf_1`` out of the repair sessions' fanout
buffers. The two shift hold endpoints (``u_chest_b/u_search/best_index[2]``
to ``merged_index[2]``) miss by 23 ps. Their paths were not read.

``logic`` passed in full on C as on B. In ``layout`` every item passed
but the ``tool:`` row of the bond pads' TopMetal2 ports: 0 of 112,410
signal nets open, 0 rule violations and 0 shorts, 0 antenna violations,
power 106.27 mW on the ten-frame workload and IR drop 0.366% on VDD and
0.300% on VSS against 1.6%, from the ten core supply pads.

5 Own checks and decks
======================

The project's checks ran on C's database, netlist and GDS, with sign-off's
extraction of C where they take one.

.. list-table:: Own checks on C
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make check-scan``
     - 8 of 8 chains shift their traced length and capture as the deposited
       patterns do: 116,962 of 119,280 bits compared, 0 mismatches, 2,318
       bits that rest on SRAM state left out (2,723 s on three threads)
   * - ``make check-group-skew``
     - G0 to G3 0.569, 0.402, 0.392 and 0.320 ns at the slow corner, 0.295 ns
       or less at the typical and 0.254 ns or less at the fast corner,
       against 0.6 ns
   * - ``make check-scan-en``
     - met at every SCE pin at the slow and fast corners
   * - ``make check-shift-ir``
     - VDD 0.352% and VSS 0.315% at 1.25 times 92.4 mW of shift power,
       against 2%
   * - ``make shift-record``
     - chain-link hold met on every link at the slow corner (worst
       0.144 ns); at the fast corner 2 of 14,902 links within G2 miss,
       worst -0.023 ns, and the links across groups keep 5.520 ns or more
   * - ``make check-hold-area``
     - hold cells 3.45% of cell area, against 8%
   * - ``make check-top-layer``
     - 0 of 112,368 routed signal nets above Metal5
   * - ``make check-keepout``
     - the box holds no shape but no-fill markers and the die outline
   * - ``make check-bist-gates``
     - `bist` and `bist_fault` pass on C's `6_final.v` from a random start and from all ones, 4 of 4 (1,000 s after a 761 s build, four threads)

``signoff run --only decks`` ran on B's GDS, whose 1,333 new nets had no
wire, and took 8,658 s. LVS passed 24 of 25 items, the other being the
opens of exactly those nets. DRC found, besides the density windows over
the empty keep-out (AFil.g2 in 3, M1Fil.h in 1, out of reach as run
``fill_second`` shows), TopVia1 width (130) and space (117) at
(1,506, 794) um and TopVia2 space (312) at the north VSS pad at
(370, 2,732) um. These lie in the grid and the pad connections, which the
routing of C does not change. The decks were not run on C's GDS.

6 Not reached
=============

- A second ECO pass on C's extraction, to resize or replace the
  ``sg13g2_buf_1`` fanout buffers and close setup, slew, load and the two
  shift hold endpoints.
- The TopVia1 and TopVia2 spacing of the grid and pad connections.
- DRC and LVS on C's GDS, ``gatesim``, ``make handoff`` on C, and
  ``make signoff`` from a clean checkout.
