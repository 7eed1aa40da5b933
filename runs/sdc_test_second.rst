.. ===========================================================================
.. sdc_test_second.rst  Scan pad budgets from the scan_clk pad
.. ===========================================================================

================================================================
Run sdc_test_second: scan pad budgets from the scan_clk pad
================================================================

1 What was run
==============

``make cts THREADS=4`` built the main line (19ca652) through the clock
trees, and again with the changes of this run (fb4f8e9). Each clock-tree
database was timed in OpenSTA, in one ``openroad -exit -no_init -threads 1``
session for each of the four cases (shift and capture, slow and fast
corners). A session read the cell, pad and SRAM Liberty of its corner, the
database, ``flow/set_rc.tcl`` and ``constraints/shift.sdc`` or
``constraints/capture.sdc``, set every clock propagated and estimated the
wires from placement. It then reported the worst setup and hold path from
each tester input (``report_checks -from``) and to each output
(``report_checks -to``), and the arrivals at every group-root mux.

On the second database, ``make check-floorplan``, ``make check-group-skew``
and ``signoff run signoff/noni_demod.toml --early`` on ``4_cts.odb`` were run
with the new constraints, and the ECO's capture-offset procedure was run
against the first database under both the old and the new constraints.
Routing, the ECO and a whole sign-off run were not repeated.

2 Cause
=======

The test-mode constraints created ``scan_g0`` to ``scan_g3`` at the
group-root muxes and timed every pad against them (run
``sdc_test_first``). Sign-off counts a pin budget from the pin of the clock
that captures or launches the port, so the 16 ns and 20 ns counted from roots
that lie 1.4 to 22.3 ns behind the ``scan_clk`` pad, which the tester does
not see. The arrivals at the roots of the second database, after the edge of
``scan_clk`` that each group uses, are given below.

.. list-table:: Root delays from the scan_clk pad (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Shift, slow
     - Shift, fast
     - Capture, slow
     - Capture, fast
   * - G0 (rising)
     - 2.42 to 5.40
     - 1.61 to 2.91
     - 2.42 to 5.40
     - 1.61 to 2.91
   * - G1 (rising)
     - 15.99 to 17.68
     - 7.24 to 8.01
     - 2.35 to 2.60
     - 1.36 to 1.51
   * - G2 (falling)
     - 4.75 to 7.21
     - 3.00 to 4.11
     - 4.75 to 7.21
     - 3.00 to 4.11
   * - G3 (falling)
     - 18.97 to 22.26
     - 8.74 to 10.16
     - 4.48 to 6.24
     - 2.66 to 3.44

With ``scan_clk`` the only clock and every pad timed against it at its pad,
the first database met every budget but one:

.. code-block:: text

   Startpoint: spi_cs_n (input port clocked by scan_clk)
   Endpoint: u_spi/u_sync_cs/stage$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by scan_clk)
        2    0.107    0.366    1.768    2.141 ^ u_test/u_mux_g1/u_cell/X (sg13g2_mux2_2)
        2    0.043    0.179    0.471    2.611 ^ u_clkrst/u_mux_g1/u_cell/X (sg13g2_mux2_2)
                                       -3.336   slack (VIOLATED)

The core-clock side of the chip-select synchronizer reads ``spi_cs_n`` at D,
and the regions had put it in G1. In capture G1 takes the rising edge on
which the tester changes the pad, 4.4 ns later at the slow corner. The
constraints at the roots had hidden this, because they timed ``spi_cs_n``
from the G3 root, half a period away.

3 Fix
=====

``constraints/test_modes.sdc`` creates no clock at a group root. ``scan_clk``
is propagated from its pad through the delay line, the inversions and the
root muxes, and every tester input and output is timed against its rising
edge with the specification's 16 ns and 20 ns. The scan stitching keeps every
flop that reads a tester input pad at D in G3, as it keeps every flop that
drives an output pad in G0, so every input is read on the falling edge. The
ECO's capture-offset step finds its groups from their roots instead of the
clock names, and gave the same means to 1 ps (G0 5.560, G1 4.339, G2 27.329,
G3 26.504 ns at the slow corner, offset 1.023 ns).

4 Results
=========

The worst figures of each case on the second database are given below, from
the rising edge of ``scan_clk`` at its pad. An input may change anywhere in
its window, which is -hold slack to 16 ns plus setup slack. Outputs change
within the window of their data arrivals at the pad.

.. list-table:: Tester windows on the second database
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Case
     - Input setup, hold slack (ns)
     - Inputs may change (ns)
     - Output setup, hold slack (ns)
     - Outputs change (ns)
   * - Shift, slow
     - +17.769, +1.260
     - -1.26 to 33.77
     - +7.028, +9.803
     - 9.85 to 12.72
   * - Shift, fast
     - +9.976, +11.307
     - -11.31 to 25.98
     - +13.566, +4.522
     - 4.57 to 6.18
   * - Capture, slow
     - +3.063, +14.525
     - -14.53 to 19.06
     - +7.028, +9.803
     - 9.85 to 12.72
   * - Capture, fast
     - +3.870, +16.870
     - -16.87 to 19.87
     - +13.566, +4.522
     - 4.57 to 6.18

The worst paths are the scan inputs' hold in shift at the slow corner
(``adc_a_data[2]`` to the G3 flop ``u_adc_a/capture_i[2]``, whose clock
arrives 2.3 ns after the next rising edge, so 3.6 ns of delay on the input
holds it), the branch B inputs' setup in capture (``adc_b_data[9]`` to
``u_adc_b/capture_q[9]``, 22.907 ns against 25.971 ns), and ``out_data[7]``
at 12.722 ns against 19.750 ns. The synchronizer's hold went from -3.336 to
+14.525 ns at the slow corner and from -1.752 to +16.870 ns at the fast one.
Every other worst figure moved by less than 0.03 ns, and single pads by up to
0.63 ns, because the rebuild placed and repaired afresh.

The checks passed: ``check-floorplan`` 162 of 162 (groups of 3,728, 3,726,
3,728 and 3,728 flops, chains of 1,863 and 1,864), ``check-group-skew``
within 0.535 ns at three corners, and the early sign-off run ``sdc`` 42 of
42, ``constrained`` 33 of 33 and ``exceptions`` 3 of 3.

5 Not run or open
=================

- Sign-off's ``slack``, ``clocks`` and ``sdc`` items judge the new
  constraints only on a routed chip. On the clock-tree database sign-off
  stopped at extraction (no routed net). The port-register spread of
  ``clocks`` is the one item that the change may move, since the ports'
  registers are now all on ``scan_clk``.
- The figures rest on wires estimated from placement. The ECO's buffers on
  the ``scan_clk`` pad net and its capture delay on G1 and G3 move the roots
  after routing.
