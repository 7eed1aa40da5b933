.. ===========================================================================
.. eco_eighth.rst  Fast-corner hold repair against slow-corner setup
.. ===========================================================================

===================================================================
Run eco_eighth: fast-corner hold repair against slow-corner setup
===================================================================

The first ECO round of run ``route_eleventh`` (RTL of d144382) read setup
-1.442 ns at the slow corner after its slow flow session, and -8.619 ns at
the slow corner in function once routed. This run read the paths behind the
routed figure and probed a change to the round's fast sessions on the
round's own databases. The round itself was not run again.

1 The routed result's worst paths
=================================

The five worst setup paths of the routed result (``6_2_eco_func_slow``,
sign-off's extraction) run inside branch A's offset search, from
``u_search/best[*]`` to ``merged_total[*]``. The worst carries 12
``sg13g2_dlygate4sd3_1`` cells of 0.62 to 0.73 ns each, about 8.2 ns of the
path:

.. code-block:: text

   u_chest_a/u_search/best[1]$_DFF_PN0_/CLK              7.281
   u_chest_a/u_search/hold47881/X (sg13g2_dlygate4sd3_1)  0.685   10.078
   u_chest_a/u_search/hold47882/X (sg13g2_dlygate4sd3_1)  0.714   11.568
   ...
   u_chest_a/u_search/hold47382/X (sg13g2_dlygate4sd3_1)  0.635   21.679
   u_chest_a/u_search/merged_total[25]$_DFF_PN0_/D                21.917
   data required time                                              13.298
   slack (VIOLATED)                                                -8.619

Ten of the twelve (``hold47380`` to ``hold47884``) are first found in the
output of session 3 (fast flow), the other two in that of session 4 (fast
capture); none is in the outputs of sessions 1 and 2. Session 3 added 2,346
delay cells (3,728 instances named ``hold`` before, 6,074 after). Each fast
session loads the fast corner alone, so its hold repair keeps setup only at
that corner, where the session ended at +1.748 ns.

The launch clock of this path arrives 1.69 ns after the capture clock
(7.281 ns against 13.792 - 8.203 = 5.589 ns), through ``u_mux_g0`` (0.962 ns
with 1.077 ns of slew on 0.338 pF) and a 10-cell ``clock_balance_19`` chain.
That skew was not changed in this run.

2 Fix
=====

Fast sessions now load the slow corner as well (``CORNERS="slow fast"``),
read each corner's extraction, and repair hold with
``-setup_margin`` ``ECO_HOLD_SETUP_MARGIN`` (0.1 ns). With two corners
loaded, the divided clocks read the slow latency up to their divider at both
corners, and the crossings between ``clk`` and ``out_reg_clk`` read hold
misses that neither corner alone has:

.. code-block:: text

   two corners   u_out/write_pointer[1] -> u_out/read_pointer[0]   -4.796 (VIOLATED)
   fast alone    u_out/write_pointer[2] -> u_out/read_pointer[0]   +0.107 (MET)

A two-corner session therefore leaves every path of ``out_reg_clk`` and
``out_clk`` out of its repair, and a fast session of their own follows
(``HOLD_SCOPE=divided``, ``flow/hold_scope.tcl``), in which hold between
any other two clocks is set false. Both scopes were timed on the same input
(``6_0_eco_2.odb``): with two corners the worst hold is
``u_chest_b/u_metrics/held[20]`` at -0.348 ns and no ``u_out`` crossing is
listed; at the fast corner alone with the divided scope the hold paths listed
are the ``u_out`` crossings (``read_pointer[0]`` +0.110 ns), the output
ports and the removal checks.

The tree stage repaired hold in the same way as the first ECO round's fast
sessions, with the fast corner alone, and setup after the trees read
-1.162 ns through such delay cells (run ``route_tenth``). Its hold step
(``flow/cts_hold.tcl``) now runs twice in the same way: with both corners
and the divided clocks left out, then at the fast corner for the divided
clocks alone.

3 Probe
=======

Session 3 was run again with the change on its own input
(``6_0_eco_2.odb`` of ``route_eleventh``, with the changed-net list of
sessions 1 and 2) in a scratch flow variant. Both outputs were then timed
one corner at a time under the flow constraints, the nets that sessions 1
to 3 changed from placement and the rest from sign-off's extraction of the
routed input:

.. list-table:: Session 3 output, one corner at a time
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Session 3
     - Slow setup (ns)
     - Slow TNS (ns)
     - Fast hold (ns)
     - Delay cells
   * - fast corner alone (as routed)
     - -6.996
     - -766.4
     - -0.085
     - 6,074
   * - slow and fast, divided clocks left out
     - -4.056
     - -329.3
     - -0.038
     - 6,064

The new session's own report read setup -3.519 ns before its repair and
-3.520 ns after it, and hold -0.348 ns before and -0.019 ns after, with 4
endpoints in branch A's offset search left below zero because a delay cell
there would break setup. The worst slow path after it, ``u_search/total[2]`` to
``others[23]``, launches 2.45 ns after its capture clock (8.860 against
6.407 ns) and holds four delay cells of sessions 1 and 3.

A first probe without the divided clocks left out chased the -4.796 ns
crossings and ended at -4.796 ns hold.

4 The tree stage with the change
================================

``make grt THREADS=8`` was started on the build folder of run
``route_eleventh``, whose synthesis, floorplan and placement stamps held
(the RTL is that of d144382), so the clock-tree stage ran again from the
placed database with the new hold step. The two-corner hold session found
1,753 endpoints under the margin and inserted 1,397 hold buffers, ending at
+0.100 ns; the session for the divided clocks at the fast corner found 7
endpoints, all ``u_out`` crossings, and inserted 22, ending at +0.150 ns.
``4_cts.odb`` timed one corner at a time with the functional constraints
(``4_0_func.sdc``), propagated clocks and placement parasitics, with the
flow's wire RC:

.. list-table:: After the clock trees, functional constraints
   :header-rows: 1
   :widths: 34 22 22 22

   * - Hold step
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast hold (ns)
   * - fast corner alone (run ``route_tenth``)
     - -1.162 (TNS -28.210)
     - +0.131
     - +0.099
   * - both corners, then the divided clocks
     - -0.191 (TNS -1.421)
     - +0.131
     - +0.099

Fast setup reads +2.219 ns in both. The four failing endpoints are in
branch A's offset search (``single_others_pass`` -0.191,
``merged_others_pass`` -0.165, ``merged_spread_pass`` -0.155 ns), with no
delay cell on the worst path. The target of -0.41 ns after the trees is met
on this run. Its first global route then ran all 30 extra iterations and
stopped with one track of overflow on Metal3 (``5_1_grt``, 28 min on 8
threads):

.. code-block:: text

   Metal3          993141        386785           38.95%             1 /  0 /  1
   Total          4497244       1259072           28.00%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

With the fast-corner hold step the same placement routed with no overflow
at these layer capacities (run ``route_tenth``). Where the overflow lies was
not read.

5 Open
======

- The ECO probe was not routed, so the routed figure of the change is not
  known, and sessions 4 and 5 were not probed. The tree stage's result has
  not been routed: its global routing stops on one track of overflow.
- Hold repair still adds about 2,340 delay cells in session 3, for 2,760
  endpoints under the 0.1 ns margin at the fast corner after detailed
  routing. The clock skews in section 1 and 3, of 1.7 and 2.45 ns within
  one unit, were not traced to their cause.
