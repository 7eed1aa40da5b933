.. ===========================================================================
.. route_eighth.rst  Clock-tree repair bound, ECO rerouting, merged mends
.. ===========================================================================

=================================================================
Run route_eighth: repair bound, ECO reroute, layout of the mends
=================================================================

Three flow changes were made on the routed database of aff5110 (run
``route_seventh``), and the merged mends of run ``bench_eighth`` were then
laid out to the clock trees. The figures are the flow's own at the slow
corner with the project's wire RC. No sign-off has run.

1 Clock-tree repair bound
=========================

The setup repair after the trees stopped at 300 iterations with -0.593 ns.
Its log shows why: the repair spends its first 700 or so iterations (marked
``*``) on the total slack of the worst tenth of the endpoints, and only then
turns to the worst path (marked ``+``). The same balanced trees of aff5110
(``4_0_balanced.odb``) were repaired again with other bounds:

.. code-block:: text

        Iter | ... |   WNS   |  StTNS | Viol
        706* | ... |  -0.593 |  -19.1 | 3005
        720+ | ... |  -0.587 |  -18.9 |  321
        820+ | ... |  -0.410 |   -9.3 |  321
        882+ | ... |  -0.286 |   -2.8 |  321
       final | ... |  -0.286 |   -1.2 |   41

.. list-table:: Setup after the clock trees, aff5110
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bound
     - WNS (ns)
     - TNS (ns)
     - Repair time
   * - 300 iterations
     - -0.593
     - -25.4
     - 128 s
   * - 800 iterations
     - -0.451
     - -11.0
     - not taken
   * - 2,000 iterations
     - -0.286
     - -1.2
     - 231 s

Matching cell footprints or not made no difference at 2,000. The bound is
now 2,000 (ddaf687).

2 ECO round 1: stale guides
===========================

The routing of ECO round 1 left 154 violations on ``fft_out_im[1]``. Its
guides were those of the routed input: they went round ``u_cap_b``'s SRAM
to the net's old loads, while the hold repair had replaced those loads by
delay cells on the far side of the macro, so the detailed router crossed the
macro on Metal4. The incremental global router reads pin positions when its
window opens, after the repair sessions had moved them, so reconnecting a
pin inside the window showed it no change. A scratch session counted the
changed nets with a pin more than a GCell off their guides after the old
and the new procedure:

.. code-block:: text

   old (pin reconnected):           384 of 4,602 changed nets
   new (every changed net renewed):   0 of 4,602

The stage now makes every changed net anew inside the window, and
``flow/eco_guides.tcl`` stops it when a rerouted net has a pin more than a
GCell off its guides. Run on the old procedure's routed result, the check
fails (``[ERROR FLW-0077] 384 rerouted nets have a pin off their guides``).

The round was then routed again with ``make eco THREADS=6`` (28a8872):

.. list-table:: ECO round 1 routing of aff5110
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - Guide check
     - 0 of 4,602 nets, then 0 of 35, 3 and 1 in the antenna rounds
   * - Detailed route
     - 10,817, 3,090, 2,965, 13 and 0 violations by pass (95 at the end
       before the change)
   * - Antenna rounds
     - 35, 3, 1 and 0 nets, each rerouted to 0 violations
   * - Time
     - about 2 h 10 min for the route stage on six threads, 10 to 15 min for each antenna round
   * - Timing after fill and extraction
     - setup -1.106 ns in ``func`` at ``u_chest_b/u_search/scratch[29]``,
       hold +0.014 ns at the fast corner in ``capture``

The round's repair sessions had ended at +0.050 ns on their own estimate,
so about 1.16 ns was lost to the routing of the changes. Round 2 was to
patch it.

3 ECO round 2: stale access points
==================================

Round 2 stopped on the new guide check with two nets,
``u_chest_b/u_metrics/add_result[22]`` and ``u_chest_b/u_metrics/net22194``.
Each has a buffer that the patch round had resized (``sg13g2_buf_8`` to
``sg13g2_buf_16``) and moved. The database kept the preferred access point
of the old master, which lies 9 um from the new pin, and the global router
takes it as the pin's position. Deleting the nets' guides and routing them
in a second window gave the same guides. With the preferred access points
of every pin of a renewed net cleared, the guides reach the new pins and
the check passes (c0c99e5). The round was not routed further, because the
merged mends replace this layout.

4 Global route: a detour after the antenna repair
=================================================

The global-route step's last estimate of aff5110 read -2.291 ns, after
-0.780 ns at the end of its repairs, and the routed chip read -2.310 ns at
the same endpoint, ``u_fft/u_window_loader/write_second[11]``. Its driver,
an ``sg13g2_o21ai_1``, drove 0.448 pF with a 4.3 ns edge. The antenna
repair had put a diode on that net and rerouted it. Its guides before and
after:

.. code-block:: text

   5_1_3_grt_setup.odb  30 guides, x 1,339.2 to 1,569.6 um, y 1,231.2 to 1,519.2 um
   5_1_grt.odb          90 guides, x   655.2 to 1,548.0 um, y 1,144.8 to 1,598.4 um
   u_cap_b SRAM         x 717.6 to 1,502.1 um, y 1,257.3 to 1,448.6 um

The net went round the west end of the SRAM in place of the east end. The
ECO round repairs such a net on the extraction, but the step's own figure
is wrong by it. This was not mended.

5 Layout of the merged mends
============================

The mends of run ``bench_eighth`` (1e698e7), with the freeze's outline
(0c0efe6), were run with ``make grt THREADS=8``. Synthesis counts 88,529
logic cells and the floorplan fills 53.7% of the core less the keep-out.

.. code-block:: text

   0* | ... | -6.016 | -858.2 | -1461.0 | 1797 | u_chest_b/u_metrics/remainder[31]/D
   final | ... | -1.805 | -238.7 | -275.2 | 1078 | u_chest_b/u_metrics/rate_limited/D
   hold final | ... | 0.101 | 0.000 | u_fft/u_work_ram/u_macro/A_DIN[16]

Setup after the trees is -1.805 ns, against -0.286 ns for aff5110 with the
same bound and -0.41 ns in the target. The worst endpoints after repair all
lie in the shared arithmetic of the channel estimators:

.. code-block:: text

   u_chest_b/u_metrics/rate_limited/D     -1.88
   u_chest_b/u_metrics/remainder[30]/D    -1.72
   u_chest_b/u_metrics/wide[30]/D         -1.68
   u_chest_b/u_search/metric[20]/D        -1.57
   u_chest_b/u_search/bound[20]/D         -1.54
   u_chest_a/u_hist1_ram/address_q[0]/D   -1.22
   u_chest_a/u_multiplier/held_a[6]/D     -1.15

Before repair the worst path ran from ``select_a_q[6]`` through four
``sg13g2_buf_1`` fanout stages (2.4 ns), the 36-bit adder and, for
``rate_limited``, the compare of the rounded rate with 511 after the adder,
whose ``sg13g2_nand4_1`` and ``sg13g2_nand3_1`` drove 0.10 and 0.13 pF in
1.65 and 1.55 ns. The mend added that compare's new selects and the swapped
quotient to the pass. The search paths, which the mends did not change,
also read about 0.9 ns worse than on aff5110, so the denser core is a
second suspect. Neither was settled in this run, and a run of the same RTL
with the larger outline was started to tell them apart.
