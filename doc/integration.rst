.. ===========================================================================
.. integration.rst  Notes for the board and the chip integration
.. ===========================================================================

==============================
Noni-DEMOD integration notes
==============================

1 Supplies and pads
===================

The chip is fed by five VDD and five VSS pads for the core (1.2 V) and four
IOVDD and four IOVSS pads for the pad ring (3.3 V), spread over all four
sides. Every core supply pad must be bonded, because the static drop budget
of 2% per rail assumes that the core ring is fed from all ten. The signal pads
and their order are given in the interface specification, section 2.

Every output is specified to drive 10 pF and every input to see a 1 ns
transition. The outputs use the kit's 16 mA pads. The output bus data counts
from the forwarded ``out_clk`` pin, whose pad has the same load, so the two
pad delays largely cancel, and the output registers and ``out_clk`` keep
short functional clock trees for this reason.

2 Clocks and resets
===================

``clk`` must run before ``rst_n`` is released and whenever a soft reset is
used. The ADC clocks may stop at any time. A stopped clock is detected within
2,048 core cycles, and its branch is then dropped from the output. ``rst_n``
must be held low for at least 2 us. ``out_clk`` is held low during the pad
reset.

3 Test pins
===========

``test_mode`` and ``scan_en`` must be tied low on the board in normal use,
and ``scan_clk`` held low. In test mode ``adc_a_data[7:0]`` carry the scan
inputs and ``out_data[7:0]`` the scan outputs, with the timing of the
interface specification, section 8.

4 Hand-off views
================

``make handoff`` writes the final GDS (seal ring and fill included), the
abstract LEF, one Liberty view for the slow and one for the fast corner,
each written with that corner alone loaded, the final netlist, the SPEF and
the constraints of the four modes into ``build/flow/handoff``. The views
have not been produced from a routed database yet (see the README).

The final GDS carries the kit's metal and top-metal fill and the project's
own Activ, GatPoly and metal top-up fill (``flow/fill_density.py``). Activ
and GatPoly fill lie outside every cell, macro and pad, and no fill lies in
the process-control keep-out.
