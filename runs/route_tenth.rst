.. ===========================================================================
.. route_tenth.rst  Layout of the ADC clock gap mend through global routing
.. ===========================================================================

==================================================================
Run route_tenth: the RTL with the gap mend, placed, treed, routed
==================================================================

The RTL of df1a287 (every mend since release 1.0 and the ADC clock gap
mend; the static echo fault is not mended, run ``bench_tenth``) was laid
out with ``make grt THREADS=8`` from a clean build folder, with the flow of
that commit: the output register's removal exception from the core reset
on the release net, and the reset trees rebuilt after the clock trees.
Detailed routing, the ECO rounds and ``make signoff`` did not run, so this
run gives no sign-off figure.

1 Synthesis and placement
=========================

.. code-block:: text

   total           89275   15832     1430902       9
   buffers 5466 (57816 um2), ties 51, pads 60, macro area 1149694 um2
   core 2358.72 um square, die 3084.48 um, utilization 53.9% of the core less the keep-out

   make check-utilization
   check_utilization: PASS starting utilization 54.0%

The gap mend adds 189 logic cells and 16 flops to the 89,086 and 15,816 of
d755849 (run ``bench_ninth``). The placed picture (``runs/placed.png``)
is of this placement.

2 Clock trees
=============

The tree step balanced the four shift groups in two rounds (slow/fast
spread G0 0.339/0.433, G1 0.306/0.242, G2 0.325/0.304, G3 0.316/0.209 ns),
rebuilt the reset trees (3,832 buffers in 11 trees), repaired setup, and
repaired hold with 432 buffers at the slow corner and 1,663 at the fast
corner. Timing of ``4_cts.odb`` with placement parasitics, read with the
functional constraints (``4_0_func.sdc``) and with the flow's constraints
(``4_cts.sdc``), one corner at a time:

.. code-block:: text

   corner  constraints   setup      hold
   slow    4_0_func     -1.162     +0.131   (TNS -28.210)
   slow    4_cts        -1.162     +0.131
   fast    4_0_func     +2.219     +0.099
   fast    4_cts        +2.219     +0.082

Hold, recovery and removal are met at both corners; the removal checks of
``u_out`` from the core reset, which missed by up to 1.836 ns on d755849,
are the exception's (its proof in ``make check-proofs``). Setup misses by
1.162 ns at the slow corner. The worst path runs
from ``u_chest_a/u_search/sum_hit`` to ``merged_total[21]`` through three
delay cells of the fast-corner hold repair (1.063, 0.671 and 0.681 ns), the
first two on the launching flop's output net, which feeds short paths as
well. The other failing endpoints are in the same offset search of branch
A (``single_others_pass``, ``merged_others_pass``, ``others[23]`` at -0.73
to -0.76 ns); branch B's worst is +0.456 ns. The fast corner's hold repair
does not see slow-corner setup, so its delay cells land on paths that are
critical there. This is not mended.

3 Global routing
================

With the layer capacities of df1a287 (Metal3 0.50, Metal5 0.15)
the first global route of ``make grt`` ended with overflow after 30 extra
iterations, the tree's rule taken off one clock net, and 22 more:

.. code-block:: text

   Metal3          909097        392863           43.21%             1 /  0 /  5
   Metal5         1541172        452850           29.38%             2 /  0 / 61
   Total          4190256       1311570           31.30%             4 /  0 / 67
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow was one track in one 7.2 um tile, horizontal, in a channel
at x 700 to 790 um, y 1,450 to 1,815 um, in three columns 36 um apart
(705.6, 741.6 and 777.6 um), with the nets of branch A's estimator, the
transform, the capture buffer of branch B and the TMCC decoder crossing it.
With Metal5 at 0.10, 3 tracks were left in three tiles of the 741.6 um
column. With Metal3 at 0.45 and Metal5 at 0.05 (07a1c56) the route ends
with none:

.. code-block:: text

   Metal2          504305        198929           39.45%             0 /  0 /  0
   Metal3          993141        386411           38.91%             0 /  0 /  0
   Metal4         1235682        228057           18.46%             0 /  0 /  0
   Metal5         1764116        442699           25.09%             0 /  0 /  0
   Total          4497244       1256096           27.93%             0 /  0 /  0

The balance on the global routes took five rounds, to a slow/fast spread
of G0 0.314/0.370, G1 0.367/0.214, G2 0.344/0.281 and G3 0.296/0.220 ns.
The repair on the global routes, slow corner loaded (``5_1_grt.log``):

.. code-block:: text

   before repair                        worst slack max -12.383, min -0.090
   after the first setup repair         -0.738 ns  (TNS -42.3, u_chest_a/u_search/others[23])
   after the full route and repair      -2.530 ns  (TNS -191.6, u_chest_a/u_search/others[29])
   after the hold repair                609 hold buffers, hold +0.100
   after the antenna repair             worst slack max -3.488, min -0.237

The incremental route after the first setup repair ended with congestion,
so the stage routed the whole design again, and setup fell from -0.738 to
-2.530 ns on that route, as it did on aff5110 (-2.390 against -0.718, in
the stage's own comment). The antenna repair (144 violations, 82 jumpers,
102 diodes) then took setup to -3.488 ns and hold to -0.237 ns. The worst
endpoints stay in branch A's offset search, behind the delay cells of the
tree step's fast-corner hold repair (section 2). No detailed routing was
started on this result.

4 What was not run, and weaknesses
==================================

- Detailed routing, the ECO rounds, ``make signoff``, the shift record
  and the hand-off views did not run. No sign-off figure of this RTL
  exists; the last finished layout is the release 1.0 chip of c8c621f.
- The scan pad budgets were not judged on this layout.
- Timing after the tree step was read with placement parasitics, one
  corner at a time; the global-route figures are the stage's own, at the
  slow corner alone. Fast-corner hold on the global routes was not read.
- Two causes are open: the fast-corner hold repair of the tree step puts
  delay cells on slow-corner critical paths, and the full reroute after an
  incremental route with congestion lengthens nets that the repair had
  timed.
