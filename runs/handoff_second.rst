.. ===========================================================================
.. handoff_second.rst  Output bus arcs in the Liberty views of pass D
.. ===========================================================================

=======================================================
Run handoff_second: output bus arcs in the timing views
=======================================================

The hand-off views were built again from the routed fifth-round chip
(pass D, run ``route_third``). The slow and fast Liberty views now carry a
clock-to-output arc from ``clk`` for ``out_data[7:0]`` and ``out_valid``,
and these arcs give the flat netlist's figures within 0.5 ps at both
corners. ``make check-handoff`` passes 19 of 19 read-backs, against 17 of
19 in run ``handoff_first``. The extraction now runs the ECO stage's own
script, and its SPEF is unchanged. The chip itself was not changed. With
every read-back passing, the ``handoff_views`` row of the sign-off's open
items was removed.

1 What was run
==============

Pass D is not the base flow's own result in this checkout, so the results
folder was named on the command line. The bad-input case was run by hand,
because the target that holds it (``make check-bad-inputs-routed``)
rebuilds the routed chip first.

.. code-block:: text

   make handoff HANDOFF_RESULTS=/var/cache/noni-build-g/flow/results/ihp-sg13g2/noni_demod/base
   make check-handoff
   tests/cases/handoff_bad/run.sh

The read-back that ``make handoff`` runs last passed 19 of 19. Its
summary line of the bus comparison was then reworded, and ``make
check-handoff`` and the bad-input case were run again on the same views,
with the same figures. The lines quoted below are from that second
read-back. The steps of ``make handoff`` and their times, from the file
times of the run, are listed below.

.. list-table:: Steps of make handoff on pass D
   :header-rows: 1
   :widths: 46 30 24

   * - Step
     - Tool
     - Time (s)
   * - Copy of GDS and constraints
     - cp
     - 1
   * - Names made plain (``flow/handoff_names.tcl``)
     - OpenROAD
     - 14
   * - Extraction (``flow/eco_extract.tcl``)
     - OpenROAD, OpenRCX
     - 84
   * - Netlist and LEF (``flow/handoff_views.tcl``)
     - OpenROAD
     - 27
   * - SPEF at three corners
     - sed
     - 4
   * - Liberty, slow corner, with the bus arcs
     - OpenROAD
     - 121
   * - Liberty, fast corner, with the bus arcs
     - OpenROAD
     - 144
   * - Read-back, 19 items (``make check-handoff``)
     - OpenROAD, OpenSTA, KLayout
     - 541

The recipe writes each Liberty view in its own OpenROAD session, which
reads that corner's cell, pad and SRAM views and that corner's SPEF alone.
The read-back holds every fast figure below the slow one, which would fail
if a fast view took the slow delays.

2 Cause
=======

In run ``handoff_first`` the pin groups of the bus came out of
``write_timing_model`` empty:

.. code-block:: text

   pin("out_valid") {
     direction : output;
     capacitance : 0.0000;
   }

The tool finds a register's output arcs from the clock edge of each path
to the output, and it gives an arc only where a source pin of that clock
is a port of the block. The bus registers are clocked by ``out_reg_clk``,
which ``constraints/func.sdc`` creates on ``u_clkrst/u_inv_out/u_cell/Y``
after the divider, so the tool has no port to relate them to. Their real
clock path starts at ``clk`` and runs through the divider flop
``u_clkrst/divider[1]``, whose clock-to-output no clock can propagate
through. Without derating, the generated clock's source latency is
5.27 ns at the slow corner:

.. code-block:: text

   Clock out_reg_clk
   rise -> rise
       min     max
    5.2672  5.2731 source latency

The clock was first re-created, in the writer session only, as a clock on
both the ``clk`` port and the inverter output, with that source latency
set on the inverter pin and its propagation stopped at the port. The tool
then wrote an arc from ``clk``, but without the source latency
(``out_data[0]`` 4.255 ns at 1 pF against 9.528 ns), and the ``clk`` pin
lost its clock-tree insertion arcs, which the tool writes only for a port
that carries one clock. That route was dropped.

3 Fix
=====

``flow/handoff_liberty.tcl`` lets ``write_timing_model`` write the view as
before and then adds the bus arcs from timing reports of the same session.
At each load of the view's table (1, 3, 7, 9, 12 and 15 pF, the axis of
the tool's own ``out_clk`` arc), the bus ports get that load, and the
latest rising and falling arrival at each port is read with
``report_checks``, less the time of the launching ``out_reg_clk`` edge.
The arrival holds the generated clock's propagated path from ``clk``
through the divider, so the arc is a ``rising_edge`` arc from ``clk``
with the real clock-to-output of that corner. Derating is left out, as the
tool leaves it out. The session stops with an error where a path is
launched by another clock or edge, or where the tool has already written
an arc for a bus port.

The arcs are checked against a flat timing report in the read-back. Each
functional timing session of ``make check-handoff`` reads the hand-off
netlist, the corner's SPEF and ``func.sdc`` in OpenSTA, and reports the
clock-to-output of the nine ports with ``report_checks`` without
derating, at the 10 pF board load of ``func.sdc``. The Liberty read-back
then fails on any bus port whose arc at 10 pF differs from that by more
than 5 ps. The figures of pass D are given below (ns).

.. list-table:: Bus clock-to-output at 10 pF, view against flat netlist (ns)
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Output
     - Slow view
     - Slow flat
     - Fast view
     - Fast flat
   * - ``out_valid``
     - 10.944
     - 10.9440
     - 4.596
     - 4.5963
   * - ``out_data[0]``
     - 11.193
     - 11.1933
     - 4.713
     - 4.7132
   * - ``out_data[1]``
     - 11.705
     - 11.7047
     - 4.870
     - 4.8705
   * - ``out_data[2]``
     - 11.494
     - 11.4944
     - 4.800
     - 4.8004
   * - ``out_data[3]``
     - 11.179
     - 11.1785
     - 4.698
     - 4.6975
   * - ``out_data[4]``
     - 11.286
     - 11.2862
     - 4.731
     - 4.7308
   * - ``out_data[5]``
     - 11.316
     - 11.3155
     - 4.741
     - 4.7411
   * - ``out_data[6]``
     - 11.558
     - 11.5577
     - 4.828
     - 4.8277
   * - ``out_data[7]``
     - 11.290
     - 11.2900
     - 4.747
     - 4.7468

At the typical corner the flat figures are 6.744 to 7.203 ns. There is no
typical Liberty view to compare them with.

The transitions of the bus arcs are read at the port, where OpenSTA gives
them in the 20 to 80% thresholds that the view declares. The tool's own
arcs (``irq``, ``out_clk``, ``spi_miso``) carry the pad's 10 to 90%
transition in the same view, which is 4/3 of the 20 to 80% figure
(0.771 ns against 0.578 ns at 1 pF, slow). This errs on the slow side
and was left as the tool writes it.

4 Extraction
============

``flow/handoff_extract.tcl`` held its own copy of the cut resistances and
the extraction call of ``flow/eco_extract.tcl``. The hand-off now makes
the names plain and writes the database in ``flow/handoff_names.tcl``, and
runs ``flow/eco_extract.tcl`` on that database. The ECO stage's files were
not changed. The nominal SPEF of this run equals run ``handoff_first``'s
line for line except ``*DATE``, and the netlist is byte for byte the same.

5 Read-back
===========

The summary lines of ``make check-handoff`` on the views of this run
follow, with the timing sessions of the other modes cut short.

.. code-block:: text

   PASS spef slow (0 s)            C_UNIT 1.12 PF, divider |
   PASS spef typ (0 s)             C_UNIT 1 PF, divider |
   PASS spef fast (0 s)            C_UNIT 0.88 PF, divider |
   PASS design (10 s)
     lef macro noni_demod 3084.48 by 3084.48 um, 42 signal pins, supplies IOVDD IOVSS VDD VSS, pin shapes on TopMetal2
     netlist 108402 instances of 58 cells, 9 macros, 42 pad cells, 107737 nets, 42 ports
   PASS gds (26 s)
   PASS liberty slow (0 s)
     liberty outputs 12 with a clock-to-output arc, 0 without
     clock-to-output irq 10.905 ns
     clock-to-output out_clk 9.686 ns
     clock-to-output out_valid 10.944 ns
     clock-to-output spi_miso 7.105 ns
     clock-to-output out_data[7] 11.290 ns ... out_data[0] 11.193 ns
     liberty inputs 23 with a setup check, 0 without
     bus against the flat netlist: 9 of 9 outputs compared, at most 0.5 ps apart
   PASS liberty fast (0 s)
     liberty outputs 12 with a clock-to-output arc, 0 without
     clock-to-output irq 4.558 ns
     clock-to-output out_clk 4.125 ns
     clock-to-output out_valid 4.596 ns
     clock-to-output spi_miso 2.972 ns
     clock-to-output out_data[7] 4.747 ns ... out_data[0] 4.713 ns
     liberty inputs 23 with a setup check, 0 without
     bus against the flat netlist: 9 of 9 outputs compared, at most 0.5 ps apart
   PASS timing func slow (105 s)
     annotation 107737 nets, 0 loaded drivers unannotated, 42 bond-pad nets and 904 unloaded drivers without wire
     slack 6 clocks, setup worst -2.852 total -838.925, hold worst -0.255 total -3.173 ns
     clock-to-output out_data[7] 11.2900 ns ... out_valid 10.9440 ns
   ...
   PASS 19 of 19 read-backs pass

The slack of every mode and corner is the same as in run
``handoff_first``. The outcome is summarized below.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run ``handoff_first``
     - This run
   * - Read-backs that pass
     - 17 of 19
     - 19 of 19
   * - Outputs with an arc, slow and fast views
     - 3 of 12
     - 12 of 12
   * - Bus arcs against the flat netlist at 10 pF
     - not compared
     - within 0.5 ps at both corners
   * - Copies of the extraction step
     - two (ECO stage, hand-off)
     - one
   * - Nominal SPEF
     - 107,695 nets
     - the same but for ``*DATE``

6 Bad input
===========

``tests/cases/handoff_bad/run.sh`` now also removes the arcs of the eight
``out_data`` ports from the slow Liberty view, beside the lost net of the
slow SPEF and the cut LEF, and runs the design, slow Liberty and slow
``func`` read-backs. All three fail, as they must (about 110 s):

.. code-block:: text

   cases: removed the arcs of 8 out_data outputs from the slow Liberty view
   FAIL liberty slow (0 s)
     liberty outputs 4 with a clock-to-output arc, 8 without
     no arc to output out_data[7]
     ...
     bus against the flat netlist: 1 of 9 outputs compared, at most 0.0 ps apart
     problem: FAIL incomplete timing view
     problem: no arc to out_data[0], which the flat netlist times
   FAIL timing func slow (82 s)
     unannotated _12_/Y
   FAIL 3 of 6 read-backs pass
   cases: the hand-off read-back refused the bad views, as it must

7 Open and unchecked
====================

- The views are of pass D, which is not signed off. The ECO stage's
  database was not used.
- The bus arcs give the latest arrival alone, as ``write_timing_model``
  does for every output. The view holds no minimum clock-to-output for a
  hold check at the host.
- ``out_clk``'s arc is the tool's own and was not compared with a flat
  report. The flat session has no path to that port, because
  ``func.sdc`` creates a clock on it.
- An arc from ``clk`` cannot say that the bus changes on every fourth
  edge only. The bus must still be timed against ``out_clk`` with the
  budget of the interface specification.
- The arcs come from a step of the project's own after
  ``write_timing_model``. A later tool that writes these arcs itself
  makes the step stop with an error, and the step must then be removed.

8 Proposed text for the integration notes
=========================================

The following replaces the third paragraph of section 9 (Hand-off views)
of the integration notes, and the last sentence of its read-back
paragraph.

.. code-block:: rst

   Each Liberty view is written in an OpenROAD session with its own corner
   and its own SPEF alone, because with several corners loaded the fast view
   takes the slow clock-to-output. ``out_clk`` is given as a clock-to-output
   arc from ``clk``. The output registers run on ``out_reg_clk``, which
   ``write_timing_model`` cannot relate to a port, so the arcs of
   ``out_data`` and ``out_valid`` are added from timing reports of the same
   session. Each is a ``rising_edge`` arc from ``clk`` that includes the
   divided clock's path through the divider, at every load of the view's
   table. The arcs hold the latest arrival only. Because the bus changes on
   every fourth ``clk`` edge alone, it must still be timed against
   ``out_clk`` with the budget of the interface specification, section 6.
   The four supplies appear in the views as plain input pins.

   A net is exempt from annotation only where its driver has no load (the
   tree builder's dummy loads), or where it joins a port to its pad cell's
   pad pin, on which the bond pad is drawn. On pass D every other net was
   annotated at every corner, and all 19 read-backs passed (run
   ``handoff_second``). The bus arcs of both views agree with the flat
   netlist and SPEF within 0.5 ps at 10 pF. The project's fill consists of
   Activ, GatPoly and metal top-up fill, which lies outside every cell,
   macro and pad and outside the keep-out.

The Liberty row of the read-back table would add: "The clock-to-output
of ``out_data`` and ``out_valid`` at 10 pF must be within 5 ps of the flat
netlist's at the same corner." The open item "Timing views" of section 10
would be removed.
