.. ===========================================================================
.. route_eleventh.rst  The mended RTL routed, and the first ECO round
.. ===========================================================================

=====================================================================
Run route_eleventh: the mended RTL through detailed routing and ECO 1
=====================================================================

The RTL of d144382 (every mend since release 1.0 and the ADC clock gap mend;
the static echo fault is not mended) was laid out with ``make eco`` from a
clean build folder: ``THREADS=8`` through global routing, then stopped and
started again with ``THREADS=14`` from detailed routing on, to save time.
The flow is that of d144382 with the ECO changes of 0a271e9: the patch
round's first legalization change and the electrical summary lines below.
The second ECO round stopped in its patch session (section 5), so no
sign-off has run.

1 Synthesis to global routing
=============================

Synthesis, placement, the clock trees and global routing gave the figures
of run ``route_tenth`` (89,275 logic cells, 15,832 flops, 53.9% of the core
less the keep-out; no overflow, 27.93% of Metal2 to Metal5 in use). The
global-route stage ends as there (``5_1_repair.log``):

.. code-block:: text

   after the setup repairs and the full reroute   worst slack max -2.569, TNS -171.350
   hold repair                                     676 endpoints, 609 hold buffers
   after the antenna repair                        worst slack max -3.488, min -0.237

2 Detailed routing
==================

``detailed_route`` ended with 0 violations after 2,651 s on 14 threads
(``5_2_route.log``), followed by fill and the flow's filled database, from
which the ECO stage starts.

3 ECO round 1: repair sessions
==============================

Each session's figures on sign-off's extraction of the routed chip, with
its changed nets timed from placement (``6_0_eco_*.log``). The electrical
lines are those that ``flow/electrical.tcl`` prints:

.. code-block:: text

   session          before: setup   hold     after: setup   hold
   1 slow flow              -2.913  -0.434          -1.442  +0.101
   2 slow capture           +1.387  -1.185          +1.387  +0.102
   3 fast flow              +2.255  -0.348          +1.748  +0.100
   4 fast capture           +2.853  -0.216          +2.853  +0.046
   5 fast shift             +8.855  -0.123          +8.855  +0.100

   session 1, before:
   electrical fanout: 7 over the limit as the timer counts, 7 of them only with antenna diodes, 0 over it without them
   electrical max_slew: 12 at pads' pins to their ports, ..., 28 elsewhere
   electrical max_capacitance: 12 at pads' pins to their ports, ..., 7 elsewhere
   session 5, after:
   electrical fanout: 0 over the limit as the timer counts, 0 of them only with antenna diodes, 0 over it without them
   electrical max_slew: 12 at pads' pins to their ports, ..., 0 elsewhere
   electrical max_capacitance: 12 at pads' pins to their ports, ..., 1 elsewhere: u_hop_bin_b/_234_/Y

Session 1 took out 6 rebuffer cells and 36 diodes of the ``scan_clk`` pad,
and its setup repair stalled at -1.43 to -1.49 ns over its three passes
with the unchanged nets extracted again. Session 5 gave 124 scan inputs a
delay cell. Setup at the slow corner is missed by 1.442 ns after the round,
against sign-off's bar of no negative slack.

The fanout misses that the timer reports are all antenna diodes on nets of
eight loads or fewer; the same held on the global routes before repair,
where 9 of 9 were so (a probe session on ``5_1_0_grt.odb``), and on the
clock-tree database the timer found none. The slew and load misses at the
12 pads' pins to their ports are those that the sign-off configuration
holds to the pads' tables at the board load.

4 ECO round 1: routing
======================

6,136 nets changed; the router's antenna rounds ended with 0 violations
(``6_0_eco_route.log``), so the round's route stamp passed its check that
the router's last report is empty.

The round's fill, extraction and reports (``make`` stamp ``eco1``, one
session a mode and corner on the flow's extraction, ``6_2_eco_report_*.log``):

.. code-block:: text

   eco report func slow: setup -8.619 ns, hold -0.295 ns
   eco report mbist slow: setup -8.619 ns, hold -0.295 ns
   eco report capture slow: setup 3.332 ns, hold 0.084 ns
   eco report shift slow: setup 5.828 ns, hold -0.078 ns
   eco report func fast: setup 1.086 ns, hold -0.244 ns
   eco report mbist fast: setup 1.086 ns, hold -0.244 ns
   eco report capture fast: setup 4.033 ns, hold -0.036 ns
   eco report shift fast: setup 9.854 ns, hold -0.053 ns
   electrical fanout (every session): 9 or 10 over the limit as the timer counts, all only with antenna diodes
   electrical max_slew, slow: 3 besides the 12 pads' pins to ports (u_hop_bin_b/out_data[28]$_DFF_PN0_/D,
                              u_hop_bin_b/_234_/Y, u_pad_scan_clk/p2c); fast: 0
   electrical max_capacitance: 1 besides them (u_hop_bin_b/_234_/Y)

Routed, the round's result misses setup by 8.619 ns at the slow corner,
against -1.442 ns in its repair session, which timed the 6,136 changed
nets from placement; hold is missed in every mode at both corners but
capture at the slow one. The paths behind these figures are read in run
``eco_eighth``.

5 ECO round 2: the patch round's legalization
=============================================

The second round's surveys and patch session ran with the legalization of
0a271e9. The patch took setup at the slow corner to -2.512 ns (TNS -154.6)
on the round's input extraction, with 548 cells resized, 2 scan inputs
given a hold cell and 67 weak drivers buffered, and no resized cell moved
more than 10 um in legalization. ``check_placement`` then stopped the round:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (5).
    route_balance_86_443204
    u_chest_a/u_search/_4228_
    u_chest_a/u_search/_4321_
    u_chest_a/u_search/place29733
    u_chest_b/u_filter/_4643_
   [ERROR DPL-0033] detailed placement checks failed.

These were neighbours that resizes had pushed along their rows and that the
legalization had locked. A probe session on the written
``6_0_eco_1_failed.odb`` locked only the cells with their old master at
their old place and legalized once: the five moved by 7.6 um at most and
``check_placement`` passed. The flow now locks only such cells.

6 ECO round 2 run again
=======================

``make signoff THREADS=8`` was started on the same build folder with the
flow of 223376f, which ran the second round again from its surveys. The
patch session gave the same repair (548 cells resized, 2 scan inputs given a
hold cell, 67 weak drivers buffered, setup -8.619 to -2.512 ns on the
round's input extraction), legalization moved a cell 10.5 um at most, and
``check_placement`` passed, so DPL-0033 no longer stops the round. Its
routing of 5,185 changed nets took 3 h 23 min on 8 threads and ended with 0
violations after two antenna rounds (39 nets, then 1). The round's reports on
the flow's extraction:

.. code-block:: text

   eco report func slow: setup -5.479 ns, hold 0.053 ns
   eco report mbist slow: setup -5.479 ns, hold 0.053 ns
   eco report capture slow: setup 3.581 ns, hold 0.092 ns
   eco report shift slow: setup 5.771 ns, hold 0.076 ns
   eco report func fast: setup 2.311 ns, hold -0.304 ns
   eco report mbist fast: setup 2.311 ns, hold -0.304 ns
   eco report capture fast: setup 4.102 ns, hold -0.143 ns
   eco report shift fast: setup 10.008 ns, hold -0.087 ns
   electrical fanout (func slow): 15 over the limit as the timer counts, all only with antenna diodes
   electrical max_slew (func slow): 53 besides the 12 pads' pins to ports, most in u_chest_a/u_search
   electrical max_capacitance (func slow): 11 besides them

Routed, the patch round reads -5.479 ns against -2.512 ns in its session.
The run was stopped during the third round's surveys to free the machine
for the layout of the RTL with the echo mend, so the third round, the final
layout and ``make signoff`` did not run. The cause of the -8.619 ns of
round 1 is read in run ``eco_eighth``.

7 What was not run
==================

- ECO round 3, the final layout, ``make signoff``, the shift record and the
  hand-off views.

8 The patch round's legalization
================================

In the flow now, only cells with their old master at their old place are
locked at legalization; cells that a resize pushed along their row, new
cells, resized cells and cells given their old master back are legalized.
A resized cell that legalization moves more than 10 um gets its old master
back and is legalized again; every attempt ends with a legalization; a
resized cell still more than 10 um away after the third attempt is kept
where it is and listed; and a failed ``check_placement`` writes the
session's database as ``*_failed.odb`` before the round stops.
