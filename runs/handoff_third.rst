.. ===========================================================================
.. handoff_third.rst  Hand-off views of the ECO at 01c7772
.. ===========================================================================

=====================================================
Run handoff_third: hand-off views of the ECO's result
=====================================================

1 What was run
==============

``make handoff THREADS=2`` in the worktree at 01c7772 whose ECO is recorded
in run ``eco_seventh`` (section 5), on that ECO's final chip (variant
``eco3``, the default of ``HANDOFF_RESULTS``). The ECO stage was up to date,
so ``make`` went straight to the views, and then ran ``make check-handoff``.
Each Liberty view was written in a session of its own, with only its
corner's views loaded. The whole target took about ten minutes beside two
other runs. The views are in the build folder and are not committed. The
bad-input case (``tests/cases/handoff_bad``) was not run on these views.

2 What each read-back reported
==============================

``make check-handoff`` passed 19 of 19 read-backs. Excerpts:

.. code-block:: text

    PASS spef slow (0 s)
      C_UNIT 1.12 PF, divider |
    PASS spef typ (0 s)
      C_UNIT 1 PF, divider |
    PASS spef fast (0 s)
      C_UNIT 0.88 PF, divider |
    PASS design (6 s)
      lef macro noni_demod 3084.48 by 3084.48 um, 42 signal pins, supplies IOVDD IOVSS VDD VSS, pin shapes on TopMetal2
      netlist 113406 instances of 58 cells, 9 macros, 42 pad cells, 112310 nets, 42 ports
    PASS gds (8 s)
      gds top cells noni_demod
      gds bounding box 0.00 0.00 3084.48 3084.48 um, 3084.48 by 3084.48 um
      gds 65 layers drawn, 9 of them fill (...), 347 cells, seal ring cells sealring sealring_top
    PASS liberty slow (0 s)
      liberty outputs 12 with a clock-to-output arc, 0 without
      clock-to-output out_data[0] 12.321 ns, out_valid 11.806 ns, spi_miso 7.326 ns
    PASS liberty fast (0 s)
      liberty outputs 12 with a clock-to-output arc, 0 without
      clock-to-output out_data[0] 5.200 ns, out_valid 4.998 ns, spi_miso 3.083 ns
    PASS timing func slow (66 s)
      annotation 112310 nets, 0 loaded drivers unannotated, 42 bond-pad nets and 924 unloaded drivers without wire
      slack 6 clocks, setup worst 0.037 total 0.000, hold worst 0.113 total 0.000 ns
    PASS timing func fast (64 s)
      slack 6 clocks, setup worst 2.161 total 0.000, hold worst 0.058 total 0.000 ns
    PASS timing shift fast (55 s)
      slack 5 clocks, setup worst 15.167 total 0.000, hold worst 0.073 total 0.000 ns
    PASS timing capture fast (49 s)
      slack 5 clocks, setup worst 1.366 total 0.000, hold worst 0.011 total 0.000 ns
    PASS 19 of 19 read-backs pass

The timing read-backs of the netlist, the SPEF and each mode's SDC give the
flow's eco report on the same chip to the picosecond (setup +0.037 ns at the
slow corner, hold +0.011 ns in capture at the fast corner, run
``eco_seventh``). The fast Liberty view's clock-to-output figures are the
fast corner's own (5.200 ns for ``out_data[0]``, against 12.321 ns in the
slow view), so no slow delay leaks into it.

3 Open
======

The views are of the ECO at 01c7772, whose ``make signoff`` had not ended
when this was written; they are not yet views of a signed-off chip.
