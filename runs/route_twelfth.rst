.. ===========================================================================
.. route_twelfth.rst  Layout of the RTL with both timing mends
.. ===========================================================================

=====================================================================
Run route_twelfth: first global route and tree stage of 249e639
=====================================================================

The layout of the RTL with every repair (249e639) was started from a clean
build with ``make grt THREADS=8``. Beside it, the grt stage of the earlier
layout (8f55885's RTL, two-corner hold step) was run again to read the
overflow that stopped it in run ``eco_eighth``. This record gives that
overflow and its mend, two faults of the tree stage that the new layout
showed, and how far the layout got: through the tree stage, the first
global route and the setup repair on the global routes.

1 First global route
====================

The stock grt step stopped on one track of Metal3 overflow after its 30
extra iterations, on the placement of 8f55885, as in run ``eco_eighth``. Two
runs left the track in the same column of tiles, x 1,497.6 to 1,504.8 um,
on the east edge of ``u_chest_a``'s history SRAMs, where the tiles' Metal3
capacity is 0:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:clknet_1_1_0_u_chest_a\/u_search\/bound_clk
     comment: capacity:0 usage:1 overflow:1
     bbox = (1497.6000, 1886.4000) - (1504.8000, 1893.6000) on Layer -

   violation type: Horizontal congestion
     srcs: net:u_chest_a/u_search/net42336
     comment: capacity:0 usage:1 overflow:1
     bbox = (1497.6000, 1908.0000) - (1504.8000, 1915.2000) on Layer -

The channel beside that edge holds a column of the offset search's clock
buffers (``sg13g2_buf_16``) against the macro's halo at x 1,506.24 um. Neither
net has a pin in the overflowing tile. Why the router left one route in it
was not traced. With ``-allow_congestion`` on the first route alone the stock
step then stopped in its own next incremental route. The first route is
therefore a script of its own (``flow/grt_first.tcl``): pin access and a
global route that may end with overflow. The shift-group balance, the
functional alignment and the repair's first incremental route take the
overflow on, and the repair's full route of 100 iterations, written for
such leftovers at the macros' edges, works it off. Its incremental routes
after that are strict, so the grt stage still ends with no overflow. On
8f55885's placement the full route and the strict routes after it passed
with no overflow warning, and the grt stage ran to its end:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.   (first route, allowed)
   [WARNING GRT-0115] Global routing finished with congestion.   (after the setup repair, allowed)
   (full route of 100 iterations and every strict incremental route after it: no warning)
   worst slack max -6.844
   worst slack min -1.100
   touch .../stamps/grt.done

Its timing is that of the tree stage's old order (section 2) and was not
carried further; that layout was not routed.

2 Tree stage
============

The tree stage of 249e639 read -2.231 ns (TNS -148.2) at the slow corner on
its placement wires (``report_checks`` on ``4_cts.odb`` with ``4_cts.sdc``).
The worst path ran from a history read register of ``u_chest_a``, clocked
in G0 at 5.28 ns behind ten balance stages, to the offset search's
``held_im`` register in G3 at 3.05 ns, and 28 single-sink ``sg13g2_buf_1``
rebuffer cells of the setup repair lay on it in a row:

.. code-block:: text

   4.442 ^ clkbuf_leaf_2_clk_g0/X (sg13g2_buf_16)
   5.285 ^ u_chest_a/u_hist1_ram/read_data[63]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   8.824 ^ u_chest_a/u_search/rebuffer41902/X (sg13g2_buf_1)
   ...    (27 more sg13g2_buf_1 rebuffer cells)
  11.996 ^ u_chest_a/u_search/place25965/X (sg13g2_buf_1)
  12.977 ^ u_chest_a/u_search/held_im[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  11.252 ^ u_chest_a/u_search/held_im[4]$_DFF_PN0_/CLK (capture, less 8.203)
  -2.231   slack (VIOLATED)

The shift-group balance evens out each group for shift alone, and the four
groups' functional clocks were aligned only on the global routes, so the
tree stage's setup repair worked across groups up to 2.2 ns apart. The
alignment (``flow/func_align.tcl``, formerly ``grt_func_align.tcl``) now runs
after the tree stage's balance as well, on placement wires:

.. code-block:: text

   func align before: G0 3.674 G1 2.585 G2 2.634 G3 2.170 ns
   func align G1: offset 1.088 ns, 8 stages
   func align G2: offset 1.040 ns, 7 stages
   func align G3: offset 1.504 ns, 10 stages

With it the tree stage's setup repair ended at -0.454 ns (TNS -13.8)
against -1.661 ns (TNS -135.0), and the tree stage read -0.806 ns (TNS
-21.1) after its hold steps. The same path then still carried 26 rebuffer
cells in a row, about 2.9 ns. The links of such chains are now taken out
after the setup repair, as the first ECO round does, and setup is repaired
once more with ``-skip_buffering`` (``flow/rebuffer_links.tcl``). On 72a0181
the repair took 32 links out and ended at -0.446 ns (TNS -12.3), and the
tree stage read -0.384 ns (TNS -9.910) after its hold steps, within the
target of -0.41 ns. The worst path still launches from a history read
register of G0 at 5.29 ns into the offset search in G3 at 4.16 ns: the
alignment evens out the groups' means, not their registers. The hold steps
put in 1,802 delay cells with both corners loaded, ending at the 0.1 ns
margin, and 9 for the divided clocks at the fast corner (+0.158 ns).

.. code-block:: text

   cts: 32 rebuffer cells in chains taken out
   repair_timing ... -setup -max_iterations 500 -skip_buffering -verbose
       final |  0 |  3 | 57 |  0 |  9 | +0.0% | -0.446 | -5.3 | -12.3 | 53 | u_chest_a/u_search/merged_total\[25\]$_DFF_PN0_/D

   report on 4_cts.odb, slow corner, placement wires:
   worst slack max -0.384
   tns max -9.910
   worst slack min 0.093

3 Global routes of 249e639
==========================

The first route of 249e639 ended with no overflow after 30 extra iterations,
a second 19 with the clock net ``net37509``'s rule dropped (``GRT-0273``),
29.23% of Metal2 to Metal5 in use. The shift-group balance on the global
routes then put in 1,564 stages in 385 chains:

.. code-block:: text

   clock balance before    G0 1.208/0.910  G1 1.301/0.817  G2 1.968/1.307  G3 0.328/0.189 ns (slow/fast spread)
   clock balance round 5   G0 0.455/0.459  G1 0.307/0.330  G2 0.334/0.251  G3 0.309/0.153 ns (slow/fast spread)
   func align before: G0 6.838 G1 7.820 G2 8.840 G3 5.749 ns
   func align G0: offset 2.001 ns, 14 stages
   func align G3: offset 3.091 ns, 21 stages

With the groups' functional clocks 5.7 to 8.8 ns deep before the alignment,
the setup repair on the global routes ended at -2.633 ns (TNS -268.9, 395
endpoints) on the offset search's ``merged_total[25]``. The repair's full
route of 100 iterations after it ended with no overflow warning. The balance that
evens out each group for shift on the global routes therefore undoes the
tree stage's result, and it was not mended in this run.

4 Results
=========

.. list-table:: Tree stage of 249e639, slow corner, placement wires
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - Stock order (balance, repair, hold)
     - -2.231
     - -148.2
     - +0.047
   * - Groups aligned before the repair
     - -0.806
     - -21.1
     - +0.093
   * - Aligned, rebuffer chains taken out
     - -0.384
     - -9.910
     - +0.093

5 What failed or was not run
============================

- The grt stage of 249e639 was still running (full route of the repair,
  hold and antenna repair) when this was written, and detailed routing, the
  ECO rounds, the final GDS and ``make signoff`` have not run on it. A
  ``make signoff THREADS=8`` was left to follow the grt stage.
- Why the router left one route in a zero-capacity tile (section 1) was not
  traced.
- The fast corner after the trees was read only by the hold steps' repair.
- The shift-group balance on the global routes (section 3) was not mended.
