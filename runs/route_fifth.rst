.. ===========================================================================
.. route_fifth.rst  Rebuild routed, with the ECO stage
.. ===========================================================================

==============================================================
Run route_fifth: the rebuild from global routing to the ECO
==============================================================

1 What was run
==============

The rebuild of run ``route_fourth`` (same synthesis, floorplan, placement
and clock trees, build ``noni-build-h``) was taken from its clock-tree
database through a new global-route stage (``make grt``, 8 threads),
detailed routing (``make route``, 10 threads) and the ECO stage
(``make eco``). The changes since run ``route_fourth`` are listed below.

.. list-table:: Changes before this run
   :header-rows: 1
   :widths: 36 64

   * - Change
     - Cause
   * - Setup and hold repaired apart on the global routes, setup bound
       raised from 500 to 1,500 iterations, setup result and its worst
       paths saved
     - The repair was still gaining at 557 iterations (-0.553 ns at 200,
       -0.471 ns at 557), and its hold repair was never read
   * - Antenna margin 30% at global routing (was 20%)
     - Pass D left 21 nets over the ratio after detailed routing
   * - No antenna rounds after detailed routing
       (``SKIP_ANTENNA_REPAIR_POST_DRT``)
     - Each round took about 45 minutes on pass D, and the ECO stage has
       antenna rounds of its own on the final wires
   * - Global and detailed routing settings hashed apart
     - A detailed-routing setting no longer redoes global routing
   * - ECO starts from the filled database (``fill`` stamp)
     - It waited about 40 minutes for the routed chip's own reports and GDS
   * - ECO keeps the reset trees that global routing built
     - Rebuilding them after detailed routing rerouted 8,949 nets on pass D
   * - ECO estimates the nets it changes with the project's RC
     - It loaded the platform's RC, whose Metal5 capacitance is 2.5 times
       low
   * - ECO takes out rebuffer chains before its repair
     - Section 3

2 Global routing
================

Global routing ended with no overflow, as in run ``route_fourth``, and the
stage's steps gave the figures below (slow corner, global-route estimate,
merged functional and shift constraints).

.. list-table:: Worst setup and hold slack through the global-route stage
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step
     - Setup WNS, ns
     - Setup TNS, ns
     - Hold WNS, ns
   * - Reset trees rebuilt (3,923 buffers in 11 trees), slew and load
       repaired (699 buffers, 310 resized)
     - -2.366
     - -866.7
     -
   * - Setup repair, 1,200 iterations in 646 s (154 buffers in, 10 out,
       465 resized, 85 pin swaps)
     - -0.318
     - -7.2
     -
   * - Legalized, routes updated
     - -0.443
     - -11.57
     -
   * - Hold repair (61 buffers, 307 s), antenna diodes, final
     - -0.424
     -
     - +0.077

The antenna repair at 30% margin inserted 156 and then 13 diodes and left
no net over the ratio on the global routes. The setup repair left 124
endpoints failing of the 1,457 that it started with.

3 Cause of the setup left
=========================

Every one of the 40 worst setup paths of the saved result ends in
``u_chest_a/u_search``, from ``sum_hit`` or from
``u_chest_a/u_hist1_ram`` read data bits 47 and 53. The worst path
(``sum_hit`` to ``merged_total[10]``, -0.443 ns) passes through 17
single-sink ``rebuffer`` cells in a row, 16 of them ``sg13g2_buf_1`` or
``buf_2``, which add about 2.1 ns:

.. code-block:: text

   u_chest_a/u_search/rebuffer21927/X (sg13g2_buf_1)   0.159   10.429
   u_chest_a/u_search/rebuffer21926/X (sg13g2_buf_1)   0.134   10.564
   ...
   u_chest_a/u_search/rebuffer13219/X (sg13g2_buf_2)   0.137   12.485

A scan of the saved database found 58 ``rebuffer`` cells whose one load is
another ``rebuffer`` cell, 57 of them in ``u_chest_a/u_search``, in chains
up to 16 long. The repair strings them on a side path and then stalls on
it, as the sign-off command's notes on closing describe. The global-route
stage was not run again for this, because its inputs would then change
under the routed build, so the ECO stage takes the chains out, keeping the
last cell of each, in its first session before any repair, and lets the
repair on sign-off's extraction work on the shortened paths.
``remove_buffers`` inside an incremental global route crashed
(``grt::GlobalRouter::removeNet``, signal 11) in a trial, so it runs
outside one, as the ECO session does.

The reset trees of the saved database hold 3,923 buffers, every one placed
by the tree builder, so the ECO keeps all 11 trees.

4 Detailed routing
==================

Detailed routing started at 05:50 on 10 threads from the stage's result
(``make route``), with the machine shared and at times loaded to 30, so its
times are not those of an idle machine. The router's violation counts after
each pass were:

.. code-block:: text

   47845 16974 15062 1073 494 281 121 96 87 76 67 55 55 27 20 20 14 54

Passes 0 to 3 took 30 to 45 minutes each and the later ones 1 to 20
minutes. From the sixth pass on, the violations left are Metal2 spacing and
shorts beside the clock nets of the clock gates in ``u_chest_a/u_search``
and ``u_chest_b/u_search`` (``clknet_0_u_chest_a/u_search/others_clk``,
``.../magnitude_clk``, ``clknet_0_u_chest_b/u_search/metric_clk``), whose
non-default rule doubles the spacing, in the same crowded unit as the
setup paths of section 3 (router report after pass 10,
``5_route_drc.rpt-10.rpt``: 39 spacing and 28 shorts).

5 CI flow on the current RTL
============================

The flow part of the new CI (``make place-global THREADS=2``,
``make check-floorplan-global``, ``make early-global``) was run once from an
empty build of the current main branch. It took 14 minutes: synthesis,
floorplan and global placement, then ``check_floorplan: 162 passed, 0
failed`` and the early sign-off run with lock, constrained (33 of 33),
exceptions (3 of 3) and sdc (42 of 42) passing. The floorplan database came
out identical to that of this build, so the placement inputs' stamp matched
byte for byte. The bench, mutant and coverage parts of CI were not run
here.

6 Sign-off on the routed chip, before the ECO
=============================================

Sign-off's timing group was run on the routed and filled database
(``base/6_1_fill.odb``) with a scratch copy of the configuration that names
it, which was not committed (``signoff run ... --only timing``, sign-off's
own extraction). Against pass D (run ``route_third``) it gives:

.. list-table:: Sign-off timing before the ECO, pass D against this run
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Pass D
     - This run
   * - Setup, ``func``, slow
     - -2.852 ns, 1,038 endpoints
     - -0.402 ns, 48 endpoints, -8.76 ns in all
   * - Hold, ``func``, fast
     - -0.354 ns
     - -0.131 ns, 49 endpoints
   * - Hold, ``shift``, fast
     - -0.431 ns
     - -0.133 ns, 67 endpoints
   * - Hold, ``capture``, slow
     - -0.891 ns
     - -1.157 ns, 46 endpoints
   * - Setup, ``capture``, slow
     - met
     - -0.515 ns, 1 endpoint
   * - Recovery and removal
     - -0.245 and -0.136 ns
     - met
   * - Slew and load misses, slow
     - 1,492 and 525
     - 19 and 3
   * - Slack items passed
     - 54 of 72
     - 59 of 72

The worst setup path is the offset search's (``u_chest_a/u_hist1_ram``
read data to ``u_search/merged_total[10]``), the one whose rebuffer chain
the ECO takes out. The new capture setup miss runs from ``spi_cs_n`` to its
synchronizer's first stage, through a 0.73 ns ``sg13g2_dlygate4sd3_1`` that
the hold repair on the global routes put at the pad for the removal check
of ``u_spi``'s shift register. The worst slew is the ``scan_clk`` pad's
core output (``u_pad_scan_clk/p2c``, 2.335 ns against 1.2 ns, 845 fF over
42 loads), which no repair touches because it is a clock net, and the next
is an SRAM's ``A_BIST_REN`` (0.827 ns against 0.595 ns).

7 ECO
=====

The ECO stage started at 08:57 on the filled database (``make eco``, 12
threads). Its four repair sessions gave, on sign-off's extraction of the
unchanged nets:

.. list-table:: ECO repair sessions
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Session
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - slow, merged constraints
     - -0.130
     - +0.023
     - -0.006
     - +0.101
   * - slow, capture
     - -0.515
     - -0.290
     - -1.157
     - +0.104
   * - fast, merged constraints
     - +2.173
     - +2.173
     - -0.113
     - +0.100
   * - fast, capture
     - +1.304
     - +1.304
     - -0.215
     - -0.072

The first session took out the 58 chain cells, and with them the worst
path read -0.130 ns instead of -0.402 ns before any repair. The capture
offset came out at 1.593 ns (11 stages of ``sg13g2_buf_4``), from group
means of 6.310, 5.123, 28.351 and 26.352 ns at the slow corner. The
sessions inserted 20, 16 and 114 hold buffers, and 3,061 nets changed in
all, against 8,949 on pass D. The setup repair needed one resized cell once
the chains were out. The fast capture session inserted nothing and stopped
with RSZ-0064 at -0.072 ns (``u_hop_bin_b/skid_data[14]``). The capture setup miss is left, since only the
first session repairs setup.

8 Shift-group skew on the routed chip
=====================================

``make check-group-skew`` was run on the routed and filled database with
sign-off's extraction of each corner (the timing run of section 6). Every
group is within the specification's 0.6 ns at every corner:

.. list-table:: Spread of register clock arrivals in shift mode, ns
   :header-rows: 1
   :widths: 25 25 25 25

   * - Group
     - Slow
     - Typical
     - Fast
   * - G0
     - 0.481
     - 0.261
     - 0.236
   * - G1
     - 0.407
     - 0.256
     - 0.226
   * - G2
     - 0.406
     - 0.262
     - 0.234
   * - G3
     - 0.317
     - 0.219
     - 0.186

At the slow corner the groups' latest arrivals are 6.542, 20.396, 28.569
and 42.521 ns, so the stagger steps from G0 to G1, G1 to G2 and G2 to G3
are at least 13.4, 7.8 and 13.6 ns. Pass D had G2 at 1.237 ns (run
``group_skew_second``). The ECO's result has not been checked.

9 scan_en rule on the routed chip
=================================

``make check-scan-en`` on the same database and extraction passes at the
slow and the fast corner, at every SCE pin of the four groups and at the
stagger muxes. The worst margins are 20.663 ns of hold (G3, change into
capture, slow) and 35.032 ns of setup (G1, change into capture, slow); at
the fast corner 31.724 ns and 37.910 ns.

10 ECO routing, and what was not run
====================================

The ECO's routing destroyed and rerouted the 3,061 changed nets, and the
router went from 5,041 violations after its first pass to 2,195, 2,140 and
then 0 (the last passes 22, 1, 1, 0) by 09:54, where on pass D it had
stayed above 100 for 25 passes. The first antenna check then found 100 nets
over the ratio, as expected now that the route stage leaves antennas to the
ECO, and the ECO's next routing round was running when this record was
written. The ECO's GDS, its final extraction and reports, and sign-off on
its result were therefore not reached in this run, and neither were
``make signoff``, DRC, LVS, the gate-level checks or the hand-off on the
rebuild.

Weaknesses and open points found in this run:

- Slow capture setup (-0.290 ns after the ECO's session, ``spi_cs_n``
  through the hold cell at its pad) is not repaired, because only the
  first ECO session repairs setup.
- The ``scan_clk`` pad's core output drives 42 loads directly (845 fF,
  2.335 ns of slew against 1.2 ns). It is a clock net, so neither repair
  touches it, and it needs a buffer of its own.
- Fast capture hold stayed at -0.072 ns (RSZ-0064), where a delay cell
  inserted by name would be needed.
- The global-route stage still strings rebuffer chains. It was not changed
  in this run, so that the routed build stayed valid; the ECO takes them
  out instead.
- The scan capture bad case repeats about 30 lines of the scan shift bad
  case's netlist damage script, left as it is because each case takes
  about 45 minutes to rerun.
