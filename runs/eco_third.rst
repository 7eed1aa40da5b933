.. ===========================================================================
.. eco_third.rst  ECO on the routed rebuild, and the RTL checks
.. ===========================================================================

================================================================
Run eco_third: the ECO on the routed rebuild, and the RTL checks
================================================================

1 What was run
==============

The ECO stage (``make eco``, 12 threads) was run on the routed and filled
rebuild of run ``route_fifth`` (build ``noni-build-h``, same synthesis,
placement, clock trees, global and detailed routing). Its input, sign-off's
figures before it, and the first ECO attempt are in that run's record. The
changes below were made to the ECO stage, each for a miss that the record
names.

.. list-table:: ECO changes in this run
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Cause
   * - The scan clock gets a buffer at its pad and one at the middle of its
       loads, and each group clock driver of the test controller one beside
       it (``sg13g2_buf_16``); the 36 diodes on the pad's net come out
     - The pad's core output drove 845 fF over about 3 mm (2.335 ns against
       1.2 ns), and the inverter that makes G2 drove 441 fF with a 1.77 ns
       input slew (2.75 ns). These nets lie ahead of the roots of the clock
       trees, so no tree and no repair reached them. The slow input slews
       put 6.14 ns of latency into G3 against 4.60 ns into G1, which made
       the capture setup miss at ``spi_cs_n``
   * - Each SRAM input still over its slew limit after ``repair_design``
       gets a ``sg13g2_buf_4`` beside the pin
     - ``repair_design`` on the extracted wires judged these nets by their
       pins (EST-0027) and left ``A_BIST_REN`` of ``u_cap_b`` at 0.827 ns
       against 0.595 ns
   * - The slow capture session repairs setup too, keeping buffers
     - Capture setup stayed at -0.290 ns, since only the first session
       repaired setup
   * - A hold endpoint left below zero by ``repair_timing`` gets a delay cell
       on its own data pin, where its setup slack in the session exceeds 2 ns
     - RSZ-0064 left fast capture hold at -0.072 ns
   * - The cells of a session are listed before any edit
     - The scan clock buffers were listed as old cells, locked, and left off
       the sites (DPL-0033)
   * - Diode names are made contiguous before each antenna repair
     - ``repair_antennas`` numbers new diodes from the count of diodes and
       crashed in ``setDiodeLoc`` (signal 11) once the scan clock's diodes
       had left gaps
   * - The repair sessions and the routing are stamped apart
     - A change to the routing redid the repair sessions

2 Repair sessions
=================

The four sessions gave the figures below, on sign-off's extraction of the
unchanged nets with the changed nets estimated from placement. Session 1
also took out the 58 rebuffer chain cells, added the four scan clock
buffers and took out the 36 diodes.

.. list-table:: ECO repair sessions
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Session
     - Setup before, ns
     - Setup after, ns
     - Hold before, ns
     - Hold after, ns
   * - slow, merged constraints
     - -0.328
     - +0.059
     - -0.000
     - +0.101
   * - slow, capture
     - +0.276
     - +0.455
     - -1.198
     - +0.102
   * - fast, merged constraints
     - +2.173
     - +2.173
     - -0.113
     - +0.100
   * - fast, capture
     - +1.531
     - +1.531
     - -0.004
     - +0.100

The worst setup path before session 1 was a recovery check at
``u_corr_b/u_delay_ram/read_data[29]`` (RESET_B), which 11 resized cells
and 2 buffers closed. ``repair_design`` inserted 34 buffers in 75 nets, and
the three SRAM inputs over their limit got a buffer at the pin
(``A_BIST_REN`` of ``u_cap_b``, ``A_ADDR[4]`` and ``A_DIN[32]`` of
``u_chest_a/u_hist0_ram``). The capture offset came out at 1.113 ns
(8 stages of ``sg13g2_buf_4``), from group means of 4.585, 3.383, 24.874 and
23.851 ns at the slow corner, against 6.310, 5.123, 28.351 and 26.352 ns
before the scan clock buffers (run ``route_fifth``). The capture setup at
``spi_cs_n`` was met before the session began, so its new setup repair had
nothing to do. The sessions inserted 14, 16, 82 and 3 hold buffers, no
endpoint was left for a delay cell, and 2,642 nets changed in all.

3 Rerouting
===========

The stage reroutes the changed nets inside an incremental global route,
then runs antenna rounds of diodes and detailed routing. No attempt reached
the stage's result in this session. Each stopped at a fault, and the next
changed the stage as listed below.

.. list-table:: Routing attempts
   :header-rows: 1
   :widths: 34 66

   * - Attempt
     - Outcome and change
   * - Buffer at the scan clock pad, first routing
     - 30 passes ended at 39 violations, every one a short or spacing
       between ``scan_clk_core`` and the Metal4 supply pins of the SRAM that
       lies below the pad. The buffer had been legalized 250 um below the
       pad, beyond the macro. The buffer at the pad was dropped, so the pad
       drives the buffer at the middle of its loads.
   * - Antenna round 1
     - ``repair_antennas`` crashed (signal 11 in
       ``grt::RepairAntennas::setDiodeLoc``). It names a new diode from the
       count of diodes, and the 36 diodes taken off the scan clock left
       ANTENNA_13 to ANTENNA_48 free, so the first new name was taken. The
       names are now closed up before each round.
   * - Antenna round 1, again
     - 97 nets over the ratio and 218 diodes, then DRT-0206
       (checkConnectivity) after the first pass, on
       ``u_chest_a/u_hist0_ram/net6788`` and
       ``u_chest_a/hist0_read_data[11]``, both "pin not visited". The nets
       of new diodes now lose their wires and get new global routes before
       the detailed router runs.
   * - Antenna round 1, nets of new diodes routed again
     - The same DRT-0206 on the same two nets. The stage now also routes
       again every net of a cell that the diode legalization moved, but it
       found none moved.
   * - Antenna round 1, nets of new and moved cells routed again
     - The same DRT-0206 on the same two nets, at 16:35. The stage now
       writes its database where the router stops.
   * - Antenna round 1, database written
     - The same DRT-0206. In the written database the unvisited pins are
       the input of the new buffer at ``A_ADDR[4]`` and the input of
       ``u_chest_a/u_filter/_3934_`` (``sg13g2_inv_1``). A new diode abuts
       each cell on the side of that pin (``ANTENNA_412`` at 1,126.08 um
       beside the buffer, whose pin ends at 1,125.39 um, and
       ``ANTENNA_414`` beside the inverter). Diodes now keep one site free
       on both sides (``set_placement_padding``).
   * - Antenna round 1, diodes padded
     - DRT-0206 at 18:06 on two other nets, ``derotated_i_b[9]`` and
       ``noise_power_b[9]``, whose unvisited pins are the new diodes
       ``ANTENNA_401`` and ``ANTENNA_406`` themselves, with free sites
       beside them. In both databases that were read, every unvisited pin
       belongs to a new diode numbered 401 to 436 or abuts one, and those are the
       names that the renaming had freed after the first detailed route of
       the same session. The names are now closed up before any routing.

Without the buffer at the pad the first routing reached 0 violations in
17 minutes each time. ``net6788`` joins ``wire6789`` to the buffer that
this ECO put 12 um below the ``A_ADDR[4]`` pin of ``u_chest_a/u_hist0_ram``.
``hist0_read_data[11]`` is the output of that SRAM's read data register,
and its unvisited pin lies about 900 um away at ``u_filter``, so the fault
is the abutting diode and not the SRAM's edge. The previous ECO on the same
input reached its second routing pass after its diodes (run
``route_fifth``), where this stage now stopped in the first.

4 Bench, coverage and mutants
=============================

The RTL-level checks were run beside the ECO on the RTL and bench of
fd555b9, unchanged since (``signoff run ... --only lock,design,bench,coverage
-j 3`` and ``--only mutants -j 3``).

.. code-block:: text

   PASS  bench        18 of 18 items passed, 662 s
           note: the runs took 612 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 750 s
           note: lines: 98.3% by the design's own bench alone, which is what binds at a release
           note: branches: 97.0% by the design's own bench alone, which is what binds at a release
   OPEN  mutants      1 of 2 items passed, 8202 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   figures: bench_symbol_cycles=45254

The bench run ``alternate`` now catches survivor 23 in the mutant check, as
run ``tests_second`` found by hand, so 23 of 30 are caught against 26, and
16 of 20 in control logic against 14. The seven survivors over all modules
are those of run ``bench_fourth`` (2, 3, 4, 12, 18, 24 and 28). The
``--record`` run of the mutant check also printed ``ERROR record``, because
that check gives no figure to record.

5 Not reached
=============

The run with the names closed up before routing started at 18:07. Its
antenna round passed the first routing pass at 18:46 (2,710 violations,
then the second pass), where every earlier try had stopped, which bears
out the cause above. Its end was not read, so there is no sign-off figure, GDS,
extraction, hand-off view, gate-level scan or BIST run, shift-mode record
or IR map of the ECO's chip. Sign-off's figures on the routed rebuild
before the ECO stand in run ``route_fifth``.
