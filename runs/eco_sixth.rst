.. ===========================================================================
.. eco_sixth.rst  Patch rounds on the extraction, and the ECO's delay cells
.. ===========================================================================

=====================================================================
Run eco_sixth: patch rounds timed on the extraction, and the rebuild
=====================================================================

1 What was run
==============

Run ``eco_fifth`` left its third repair round at -0.183 ns of setup at the
slow corner (11 endpoints), with one slew and two load pins over, and the
rebuild of ``make signoff`` from a clean checkout in its ECO. This run:

- wrote a patch round (``flow/eco_patch.tcl``) that only resizes cells,
  makes delay cells on failing paths buffers and buffers pads, timed on the
  extraction with no placement estimate, and tried it on run
  ``eco_fifth``'s third-round result in that run's build (``noni-build-h``),
  as flow variant ``eco4``, from the dry run of ``make eco`` at commit
  15fd0db with four threads: survey sessions, the patch session, routing of
  the changed nets with antenna rounds, fill, extraction, the eco report,
  and the final report, seal ring and GDS fill (section 2);
- let the rebuild (``noni-build-i``, eight threads) run its second repair
  round, found why its setup got worse once routed (section 3), stopped it,
  changed the repair round and the patch round, and started ``make eco``
  again from the first round at commit 63ee81c (sections 4 and 6);
- tried the changed patch round on the rebuild's second repair round, in a
  scratch variant (``patchtest``) of the rebuild's build, with up to three
  threads (section 4);
- ran sign-off's ``decks`` on the rebuild's routed chip before the ECO
  (``make final``, variant ``base``), the first GDS with the via-array step
  of run ``eco_fifth`` (section 5).

Sign-off ran by group with its own ``--out``. The commands of each part
are given in its section.

2 Patch round on the third repair round's result (trial)
========================================================

Commands: the dry run of ``make eco`` at 15fd0db for round 4 (at that
commit the patch was round 4), run by hand in ``noni-build-h``; then the
dry run of the final layout for that variant; then::

    signoff run signoff/noni_demod.toml -D variant=eco4 --only timing,logic,layout --out build/so4 -j 4

The fast-corner surveys read the worst hold slack as 0.060 ns (func and
mbist), 0.058 ns (shift) and 0.075 ns (capture) over 335,925 pins and
4,465 delay cells. The patch session (its log, ``6_0_eco_1_slow_func``):

.. list-table:: Patch session on the third round's result, slow corner, func
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What the log gives
   * - before
     - setup -0.183 ns, TNS -1.251 ns; hold at the slow corner +0.149 ns
   * - slew and load
     - ``u_pad_scan_clk/p2c`` buffered by an ``sg13g2_buf_16`` beside the
       pad; ``fanout22022`` and ``fanout22034`` from ``sg13g2_buf_1`` to
       ``sg13g2_buf_4``; the output pads' own ports left to sign-off's
       board-load rule
   * - delay cell
     - ``u_chest_a/hold23638`` made an ``sg13g2_buf_4``: -0.183 to
       -0.145 ns, TNS -1.251 to -0.887 ns
   * - resizing, 7 passes
     - 21 cells resized in all (fanout and rebuffer cells of
       ``u_chest_a/u_search`` to ``sg13g2_buf_8`` and ``sg13g2_buf_16``);
       after pass 6 setup +0.003 ns, TNS 0; five paths stay under the
       0.05 ns margin
   * - legalization
     - 0 cells moved back; every resized cell was placed by the session in
       its own row

A first version of the session let legalization place the resized cells:
it moved some by up to 194 um in the search logic, and once those went
back to their old masters setup read -0.121 ns. The session now widens a
cell only where its row has room and places it there itself.

The routed result, by the flow's eco report on its own extraction:

.. list-table:: Trial round 4, routed (flow's eco report)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Round 3 (run ``eco_fifth``)
     - Patch round (this run)
   * - Nets routed again
     - n/a
     - 263, one antenna round of 1 net; the router's last report holds 100
       violations, all on ``scan_clk_core`` (below)
   * - Setup, slow, func and mbist
     - -0.183 ns
     - +0.003 ns (the session's own figure)
   * - Setup, slow, capture
     - +0.303 ns
     - +0.244 ns
   * - Hold, fast, func / capture / shift
     - +0.060 / +0.075 / +0.058 ns
     - +0.064 / +0.075 / +0.058 ns
   * - Worst shift link, fast, within a group
     - +0.058 ns
     - +0.058 ns
   * - Slew and load pins over, slow, the output pads' ports left out
     - 1 and 2 (``u_pad_scan_clk/p2c``; ``fanout22022``, ``fanout22034``)
     - 0 and 0

The session's +0.003 ns and the routed +0.003 ns agree, since every net but
the pad buffer's two kept its routed wire.

The pad buffer made the result unusable as a chip. Legalization put the new
``sg13g2_buf_16`` at (743, 2517) um, about 190 um from the ``scan_clk``
pad's core pin, and the router left 100 violations on the pad's core net
``scan_clk_core``: shorts to VSS and VDD on Metal4 and Via4 and spacing on
Metal4 and Metal5, between x = 712 and 736 um and y = 2,620 and 2,663 um,
between the core's edge and ``u_cap_a``'s SRAM. ``eco_route.tcl`` reported
them in ``6_0_eco_drc.rpt`` and did not stop, and the earlier rounds' records
read the router's figure from the log. Sign-off's ``routing`` group fails on
them (below). The patch rounds no longer buffer a pad's core output, and a
round's route now stops when that report is not empty; the check was run on
this report (fails: 100 violations) and on the third repair round's
(passes, empty).

Sign-off on this result (``build/so4``, groups ``timing``, ``logic`` and
``layout``), excerpt of the groups that had ended when this was written:

.. code-block:: text

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    13 of 13 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid         11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   37 of 38 items passed
            fail pending/*: nothing fails under the pending row noni_demod:electrical: remove the row
    FAIL  slack        72 of 73 items passed
            fail pending/*: nothing fails under the pending row noni_demod:slack: remove the row
    PASS  corners      18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  clocks       50 of 50 items passed
    PASS  sdc          42 of 42 items passed

Every slack and electrical item passes; the one failing item of each group
is the pending row, which sign-off asks to remove. The rows stay, because
the chip that ``make signoff`` builds has not been judged yet, and because
the electrical pass of this trial rests on the pad buffer whose net the
router shorted:

.. code-block:: text

    FAIL  routing      3 of 8 items passed, 3374 s
            fail rules/Metal_Spacing/Metal4: 3 ... inst:u_cap_a/u_ram/u_macro and scan_clk_core at 712.965 2661.750 um ...
            fail rules/Metal_Spacing/Metal5: 20 ... VDD and scan_clk_core at 712.800 2660.480 um ...
            fail rules/Short/Metal4: 44 ... VDD and scan_clk_core at 717.600 2622.060 um ...
            fail shorts: 2 shorts: VSS to scan_clk_core on Via4 at 712.737 2660.280 um, VDD to scan_clk_core on Via4 at 717.600 2622.060 um
            fail top_layer: 42 nets above Metal5: adc_a_clk on TopMetal2 at 105.000 2263.000 um, ... [open: tool: ...]

The ``tool:`` row was tried again here with sign-off 1.6d: the item still
counts the same 42 bond-pad ports on TopMetal2.

The rest of ``layout`` and the run's figures:

.. code-block:: text

    PASS  power        6 of 6 items passed, 5612 s
    PASS  ir           2 of 2 items passed, 6190 s
    figures: synth_cells=92460 die_area_um2=9.514e+06 core_area_um2=5.5636e+06
      cell_area_um2=2.0744e+06 wire_length_um=7.0801e+06 power_mw=106.28
      period_ns=8.203 setup_slack_ns=0.003295 hold_slack_ns=0.058023
      timed_endpoints=91687 exceptions=23 excepted_endpoints=60667 max_delays_ns=36.406
    SIGNOFF FAIL noni_demod (not signed off): 17 passed; failed: routing, slack, electrical

Sign-off's worst setup is +0.0033 ns at the slow corner in func
(``u_chest_a/u_search/sum_hit`` to ``best_take_q``), the flow's +0.003 ns;
worst hold +0.058 ns. Power 106.3 mW with the ten-frame workload; static IR
at that power, fed from the core supply pads: VDD 0.367% (4.4 mV at
``route_balance_223_017093``), VSS 0.302% (3.62 mV), against 1.6%.

Two faults of this version were found afterwards and are fixed in the
committed round (section 4); neither shows in the routed figures above:

- The survey files were written as plain text, and reading them back took
  the database's escapes out of every register's name
  (``read_data\[24\]``), so no register pin had a hold figure. Registers
  were then never resized, and the delay cell's check skipped the scan
  inputs behind it as if they had no hold path. Hold after routing stayed
  at or above +0.058 ns at the fast corner in every mode. The files are now
  written as Tcl lists, and a delay cell is judged first by the worst hold
  slack through its own output.
- Names that the timer reports were looked up in the database as written,
  without its escapes, which missed every register; they are now found
  through the timer (``sta::sta_to_db_pin``).

3 The rebuild's repair rounds and their delay cells
===================================================

The rebuild at 86d3fdb ran its first and second repair rounds. Both read
well in their sessions and badly once routed:

.. list-table:: Rebuild repair rounds (flow's figures)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Round 1
     - Round 2
   * - Setup at the start, slow, on the extraction
     - -1.089 ns (TNS -81.681 ns)
     - -2.502 ns
   * - Setup at the session's end
     - +0.053 ns
     - +0.054 ns, after three passes on the re-read extraction
   * - Setup routed, slow, func
     - -2.502 ns
     - -2.580 ns (TNS -53.663 ns)
   * - Hold routed, fast, func / capture / shift
     - +0.058 / +0.018 / +0.064 ns
     - +0.058 / +0.082 / +0.079 ns
   * - Delay cells used as fanout buffers
     - 29
     - 47
   * - Slew and load pins over, slow, the output pads' ports left out
     - not counted
     - 38 and 11, and 3 fanout pins

The worst path after round 2 ran from ``u_fft/u_window_loader``
``read_position[1]`` to ``write_second[16]`` through ``fanout21876`` and
``fanout23299``, both ``sg13g2_dlygate4sd3_1``; the second drove 384 fF in
2.314 ns. With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, the repair took
the delay cells as the smallest buffers left. The trial rounds of run
``eco_fifth`` started from C, whose first round still had ``sg13g2_buf_1``,
and their third round held one such cell.

The repair round now bars the three delay cells from ``repair_design`` and
setup repair and frees them for hold repair. In the shift constraints it
mends hold by delay cells on the failing scan inputs alone, in up to four
steps. The rebuild was stopped in its third round and ``make eco`` started
again at 63ee81c; rounds 2 and 3 are now patch rounds.

4 Patch round on the rebuild's second repair round (scratch)
============================================================

The patch session ran on the rebuild's round-2 result (-2.580 ns) in the
scratch variant ``patchtest``, from the round's own commands with the paths
changed, once at each change of the script:

.. list-table:: Patch sessions on the rebuild's round 2, slow corner, func
   :header-rows: 1
   :widths: 40 30 30

   * - Version
     - Setup, worst / total
     - Cells changed
   * - resizing and delay cells (registers' names lost, section 2)
     - -0.248 / -1.637 ns
     - 101 resized
   * - the same, survey names kept, 24 neighbours pushed
     - -0.248 / -1.637 ns
     - 105 resized
   * - weak drivers buffered beside them, the wire's parasitics handed to
       the buffer (f6caf75 but for 12 passes)
     - -0.082 / -0.315 ns
     - 113 resized, 18 drivers buffered

The worst path left after resizing alone ran through
``u_chest_a/u_search/_3488_``, an ``sg13g2_nand4_1`` (the only nand4) that
took 0.764 ns into 38 fF of routed wire, which no resizing can mend. A
driver of such a stage (0.45 ns or more, with no stronger cell or no room
for one) now gets an ``sg13g2_buf_4`` beside it in its row; the driver's
pin moves to a new net that reaches the buffer's input, and the buffer
drives the old wire, whose section of the extraction
``flow/eco_spef_move.py`` hands to the buffer's output net before it is read
again. The last session was still gaining when it reached its limit of 12
passes, so the limit is now 20.

The last session's result is being routed with the round's own commands
(three threads); it had not ended when this was written, so the routed
slack of a buffered weak driver is not yet known.

5 Decks on the rebuild's GDS with the via-array step
=====================================================

``make final`` built the rebuild's routed chip before the ECO with the seal
ring and fill (variant ``base``). Sign-off's ``decks`` group ran on it with
the configuration's files pointed at that variant, two cores::

    signoff run signoff/trial_base.toml --only decks --out /var/cache/noni-scratch/decks_base -j 2

(``trial_base.toml`` was a copy of the configuration with the two files
changed, not committed.) Excerpt:

.. code-block:: text

    PASS  lvs          25 of 25 items passed, 5350 s
    OPEN  drc          3 of 5 items passed, 6692 s
            fail rule/AFil.g2: 3 of '5.6. AFil.g2: Min. Activ coverage ratio for any
                800.0 x 800.0 µm2 chip area [%]: 25.00.' at (2000.00, 2400.00),
                (2400.00, 2000.00), (2400.00, 2400.00)
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler
                coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
                at (2400.00, 2400.00)

The TopVia1 width and space and TopVia2 space faults of run ``eco_fifth``
are gone: the grid step's removal of overlapping via arrays works on a GDS.
What remains are the density windows over the empty keep-out, which run
``fill_second`` showed out of reach with the keep-out empty.

6 The rebuild at 63ee81c
========================

``make eco THREADS=8`` in the rebuild's worktree, fast-forwarded to each
commit of the patch round before the round starts:

- Round 1 (repair): at the start -1.089 ns on the extraction (TNS
  -81.681 ns); its five sessions ended at +0.053 ns (slow, merged), capture
  hold from -1.127 to +0.120 ns (slow) and from -0.010 to +0.100 ns (fast),
  merged hold from -0.088 to +0.100 ns (fast), and in shift 26 scan inputs
  given a delay cell for hold from +0.029 to +0.100 ns (fast). It was
  routed with antenna rounds of 105, 13 and 2 nets and then none, and the
  router's last report is empty (read by hand). The flow's eco report on its
  routed extraction: setup -1.100 ns at the slow corner in func and mbist
  (-2.502 ns with the delay cells as buffers, section 3), capture +0.089 ns;
  hold +0.058 ns (func), +0.012 ns (capture) and +0.072 ns (shift) at the
  fast corner, the worst shift link within a group +0.072 ns fast and
  +0.131 ns slow, and every link across a group boundary above +5.4 ns; at
  the slow corner no slew pin over and 5 load pins over, the output pads'
  ports left out.
- The make that runs round 1 was started at 63ee81c, before the patch
  rounds' input list named ``flow/eco_spef_move.py`` and before the route
  stopped on router violations. A script in the build's scratch folder waits
  for round 1's stamp, stops that make and starts ``make eco THREADS=8``
  again at the newest commit, so that rounds 2 and 3 run and are stamped
  under the current Makefile; round 1's router report is then to be read by
  hand, since its route was stamped without the check.
- Round 2 (patch) was in its survey sessions, under the restarted make,
  when this was written; round 3 and the sign-off run not reached.
