.. ===========================================================================
.. release_first.rst  make signoff and the release run at c8c621f
.. ===========================================================================

=====================================================================
Run release_first: make signoff and the release run of release 1.0
=====================================================================

1 What was run
==============

The release commit is c8c621f. Its flow inputs are those of 01c7772, the
ECO patch round that buffers SRAM outputs over their limits; the commits
after 01c7772 change only documents, run records and ``signoff/pending``.
The worktree ``wt-fix`` was checked out at c8c621f, with ``git status``
clean, and its build folder (``noni-build-j``) was the one of run
``eco_seventh`` section 5: the rebuild's stages up to its first ECO round,
built by ``make`` from a folder that started empty at 9bcde94, and the two
patch rounds and the final layout built by ``make eco THREADS=8`` at
01c7772. Every stage is stamped by the content of its inputs, and ``make``
found all of them up to date at c8c621f, so no stage ran again.

This run:

- ran ``make signoff THREADS=8`` at c8c621f: ``signoff run
  signoff/noni_demod.toml -j 8`` on the final chip (variant ``eco3``),
  then the project's own checks (sections 2 and 3);
- ran ``signoff run signoff/noni_demod.toml --release -j 6 --out
  build/signoff-release`` at c8c621f on the same build (section 4);
- ran ``signoff run signoff/noni_demod.toml --only placement,slack,power
  --record -j 4 --out build/so-record`` in a second worktree at c8c621f on
  the same build, to renew ``runs/signoff.csv`` (section 5).

A first release run, started beside ``make signoff``, was ended by the
kernel's out-of-memory killer after 1,707 s (its coverage group had
passed): each sign-off run holds about 14 GB, and with the decks of both
runs at once the machine's 48 GB ran out. Its out-of-memory score had been
raised so that it, and not ``make signoff``, would be ended. It was started
again once the decks of ``make signoff`` had ended, and that second run is
the one of section 4.

2 make signoff: sign-off
========================

Sign-off's lines, shortened (``/var/cache`` log of ``make signoff``; the
report is ``build/signoff/noni_demod/report.json``):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  crossings    13 of 13 items passed, 484 s
    PASS  coverage     3 of 3 items passed, 523 s
    PASS  rtl          6 of 6 items passed, 744 s
    PASS  bench        19 of 19 items passed, 1646 s
    PASS  placement    3 of 3 items passed, 3336 s
    PASS  antenna      1 of 1 items passed, 3884 s
    PASS  parasitics   3 of 3 items passed, 4728 s
    PASS  electrical   37 of 37 items passed, 4729 s
    PASS  slack        72 of 72 items passed, 4743 s
    PASS  corners      18 of 18 items passed, 4746 s
    PASS  lvs          25 of 25 items passed, 4843 s
    PASS  grid         11 of 11 items passed, 5075 s
    PASS  power        6 of 6 items passed, 5584 s
    PASS  macros       11 of 11 items passed, 5998 s
    PASS  exceptions   3 of 3 items passed, 6013 s
    PASS  constrained  33 of 33 items passed, 6014 s
    PASS  clocks       50 of 50 items passed, 6015 s
    PASS  sdc          42 of 42 items passed, 6015 s
    PASS  gatesim      24 of 24 items passed, 6143 s
    OPEN  drc          3 of 5 items passed, 6181 s
            fail rule/AFil.g2: 3 of '5.6. AFil.g2: Min. Activ coverage ratio for any
                800.0 x 800.0 um2 chip area [%]: 25.00.' at (2000.00, 2400.00),
                (2400.00, 2000.00), (2400.00, 2400.00)
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: ...' at (2400.00, 2400.00)
    PASS  ir           2 of 2 items passed, 6267 s
    OPEN  routing      5 of 6 items passed, 6757 s
            fail top_layer: 42 nets above Metal5: adc_a_clk on TopMetal2 at
                105.000 2263.000 um, adc_a_data[0] on TopMetal2 at 105.000 1813.000 um,
                ... and 37 more
    PASS  mutants      2 of 2 items passed, 9659 s
            note: all: 86.7% by the design's own bench alone
            note: control: 90.0% by the design's own bench alone
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       14 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
            fail cell_area_um2: 2.0709e+06, recorded as 1.9595e+06 (within 3.92e+04)
            fail setup_slack_ns: 0.036938, recorded as -0.18292 (within 0.164)
    SIGNOFF FAIL noni_demod (not signed off): 27 passed; failed: record; open: routing, drc;
        not applicable: frozen, rebuilt, levels, faults

The verdict is **SIGNOFF FAIL**, on ``record`` alone. ``runs/signoff.csv``
at c8c621f held the figures of an earlier chip (cell area 1.9595 mm2,
setup -0.183 ns) and no power figure; nothing renewed it when the ECO
changed the chip. Every other group passes, or fails only on its pending
row (``drc`` on the keep-out's density windows, ``routing`` on the
``tool:`` row). Section 5 renews the file with sign-off's ``--record``.

The figures line of the run::

    bench_symbol_cycles=45254 synth_cells=92460 die_area_um2=9.514e+06
    core_area_um2=5.5636e+06 cell_area_um2=2.0709e+06 wire_length_um=7.0687e+06
    power_mw=105.76 period_ns=8.203 setup_slack_ns=0.036938 hold_slack_ns=0.011292
    timed_endpoints=91687 exceptions=23 excepted_endpoints=60667 max_delays_ns=36.406

Worst slack of each kind, mode and corner (``report.json``, ``slack``
items; func and mbist read the same paths):

.. list-table:: Worst paths at sign-off, ns
   :header-rows: 1
   :widths: 16 10 10 64

   * - Mode, check
     - Corner
     - Slack
     - Path
   * - func, setup
     - slow
     - +0.037
     - ``u_chest_a/u_hist1_ram/read_data[46]$_DFF_P_/Q`` to
       ``u_chest_a/u_search/best_take_q$_DFF_PN0_/D``
   * - func, setup
     - typ / fast
     - +3.033 / +4.648
     - ``u_finterp/phase[0]$_DFFE_PN0P_/Q`` to ``u_finterp/s0_y[16]$_DFF_PN0_/D``
   * - func, hold
     - slow
     - +0.113
     - ``u_finterp/out_h_im[7]$_DFF_PN0_/Q`` to ``u_mrc/h_b_im[7]$_DFF_PN0_/D``
   * - func, hold
     - typ / fast
     - +0.092 / +0.058
     - ``u_corr_a/u_delay_ram/write_data_q[28]$_DFF_PN0_/Q`` to
       ``u_corr_a/u_delay_ram/u_macro/A_DIN[28]``
   * - func, recovery
     - slow / typ / fast
     - +2.026 / +4.312 / +5.534
     - ``u_rst_front_b/release_q`` to ``u_cap_b/u_ram/bist_address_q[4]``
       (slow, typ); ``u_rst_chest_a/release_q`` to
       ``u_chest_a/u_hist1_ram/bist_address_q[0]`` (fast)
   * - func, removal
     - slow / typ / fast
     - +0.744 / +0.417 / +0.254
     - ``u_rst_finterp/release_q$_DFF_PN0_/Q`` to
       ``u_finterp/s0_y[23]$_DFF_PN0_/RESET_B``
   * - shift, setup
     - slow / typ / fast
     - +17.590 / +19.623 / +20.786
     - ``adc_a_data[4]`` to ``u_adc_a/capture_i[4]$_DFF_PN0_/SCD``
   * - shift, hold
     - slow / typ
     - +0.131 / +0.134
     - ``u_chest_b/u_metrics/numerator_magnitude[6]$_DFF_PN0_/Q`` to
       ``u_chest_b/u_metrics/held[6]$_DFF_PN0_/SCD``
   * - shift, hold
     - fast
     - +0.073
     - ``u_fft/u_work_ram/bist_address_q[4]$_DFF_PN0_/Q`` to
       ``u_fft/u_work_ram/bist_address_q[7]$_DFF_PN0_/SCD``
   * - capture, setup
     - slow / typ / fast
     - +0.076 / +0.827 / +1.366
     - ``spi_cs_n`` to ``u_spi/u_sync_cs/stage$_DFF_PN0_/D``
   * - capture, hold
     - slow / typ
     - +0.113 / +0.122
     - ``u_finterp/out_h_im[7]$_DFF_PN0_/Q`` to ``u_mrc/h_b_im[7]$_DFF_PN0_/D``
   * - capture, hold
     - fast
     - +0.011
     - ``u_adc_b/entry1[4]$_DFFE_PN0P_/Q`` to ``u_adc_b/sample_i[4]$_DFFE_PN0P_/D``

Power at the workload is 105.76 mW (``power_mw``); the drop from
sign-off's own analysis at that power, fed from the 15 points of
``power.sources`` at the core supply pads, is 0.35% on VDD (4.18 mV worst)
and 0.28% on VSS (3.40 mV worst) (``ir/VDD.log``, ``ir/VSS.log``).

The ``ir`` check's own log gives 102 mW of total power for the same
activity (``ir/VDD.log``), against the 105.76 mW of the ``power`` group;
the project's shift-mode record below takes the latter for its functional
rows.

3 make signoff: the project's own checks
========================================

``make signoff`` then runs ``check-floorplan``, ``check-targets``,
``shift-record`` and the bad-input cases on the final chip (variant
``eco3``: ``6_final.odb``, ``6_final.v``, ``6_final.gds`` and the ECO's
extraction ``6_1_fill.spef``). Their results as far as they had run when
this was written:

.. list-table:: Own checks of make signoff at c8c621f
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - ``check-floorplan``
     - 162 passed, 0 failed; groups of 3,728, 3,726, 3,728 and 3,728
       flops; chains of 1,863 and 1,864 flops
   * - ``check-unknowns``
     - 0 of 12 outputs unknown after reset, 400 cycles on ``6_final.v``
   * - ``check-utilization``
     - starting utilization 52.8% (61.3% once routed)
   * - ``check-hold-area``
     - hold cells 3.45% of the standard-cell area (3,737 hold buffers,
       627 delay cells on SRAM inputs, 26 other delay cells), against 8%
   * - ``check-group-skew`` (ECO's extraction)
     - G0 to G3 0.501, 0.345, 0.437, 0.305 ns at the slow corner, 0.342 ns
       or less at the typical and 0.329 ns or less at the fast corner,
       against 0.6 ns
   * - ``check-scan``
     - 8 of 8 chains shift the pattern through their traced length (1,992
       shift cycles at 40 ns); 8 random patterns loaded, one capture cycle
       and unloaded: 116,962 of 119,280 bits compared with the same netlist
       with the state deposited in the flops and the capture clocks
       applied, 27,004 of them changed by the capture, 0 mismatches; 2,318
       bits of 674 flops that rest on SRAM state left out and counted;
       3,742 s on three threads
   * - ``check-shift-ir``
     - worst rail 0.355% at 1.25 times shift power, against 2%
   * - ``check-scan-en``
     - every SCE pin meets the rule at the slow and fast corners
   * - ``check-top-layer``
     - 0 of 112,268 routed signal nets with a wire above Metal5
   * - ``check-bist-gates``
     - ``bist`` and ``bist_fault`` pass from a random start and from all
       ones on ``6_final.v``, 4 of 4 BIST runs end in BENCH PASS (1,664 s
       after a 1,067 s build, three threads); the same check run beside it
       (section 6) gave the same
   * - ``check-keepout``
     - the box (2131.68, 2131.92) to (2721.6, 2721.6) um holds no shape but
       no-fill markers and the die outline
   * - ``check-supply-sources``
     - the configuration's feed points match the core ring of
       ``2_floorplan.odb``
   * - ``shift-record``, ``check-bad-inputs``, ``check-bad-inputs-routed``
     - ``make signoff``'s own ``shift-record`` read every input and wrote the
       same figures as the one of section 6 (run name ``shift_record``,
       14,902 links at each corner, 0 faults); its document is not the one
       committed, which names this run. Of ``check-bad-inputs``, the
       floorplan, flow, four-state, utilization, hold-area and group-skew
       cases refused their bad inputs, as they must, and so did the scan
       shift case on the final chip; the cases after it and
       ``check-bad-inputs-routed`` had not ended when this was written

The verdict of ``make signoff`` as a whole is a failure, since sign-off
gives SIGNOFF FAIL; its own checks' exit status had not been reached when
this was written.

4 The release run
=================

``signoff run signoff/noni_demod.toml --release -j 6 --out
build/signoff-release`` at c8c621f on the same final chip (the second
start, section 1). Its lines, shortened:

.. code-block:: text

    PASS  lock, design, size, structure, equiv, placement, bench, crossings,
          coverage, antenna, rtl, grid, parasitics, electrical (37 of 37),
          slack (72 of 72), corners, lvs (25 of 25), power, ir, macros,
          exceptions, constrained, clocks (50 of 50), sdc (42 of 42)
    FAIL  drc          3 of 5 items passed, 7783 s
            fail rule/AFil.g2: 3 of the 800 um windows over the keep-out
            fail rule/M1Fil.h: 1 of the 800 um windows over the keep-out
    FAIL  routing      5 of 6 items passed, 9734 s
            fail top_layer: 42 nets above Metal5: adc_a_clk on TopMetal2 ... and 37 more
    PASS  gatesim      24 of 24 items passed, 10272 s
    PASS  mutants      2 of 2 items passed, 13516 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       14 of 17 items passed, 0 s
            (the same three items as in section 2)
    SIGNOFF FAIL noni_demod (not signed off): 27 passed; failed: routing, drc, record;
        not applicable: frozen, rebuilt, levels, faults

The release verdict is **SIGNOFF FAIL**. At a release nothing may be open,
so ``drc`` and ``routing`` fail on the items that their pending rows name,
and ``record`` fails on the stale figures file as in section 2. Every
figure equals that of section 2, and the mutant and coverage bars, which at
a release count the design's own bench alone, pass (86.7% of all and 90.0%
of control mutants; 98.3% of lines and 97.0% of branches). The run took
13,516 s on six threads, beside the own checks of ``make signoff``.

5 The figures file
==================

Sign-off's ``record`` group holds the run's main figures to
``runs/signoff.csv``. Two runs in a second worktree at c8c621f, on the
same build folder, renewed the file with sign-off's own ``--record``::

    signoff run signoff/noni_demod.toml --only placement,slack,power --record -j 4 --out build/so-record
    signoff run signoff/noni_demod.toml --only size --record -j 2 --out build/so-record-size

.. code-block:: text

    PASS  placement    3 of 3 items passed, 100 s
    PASS  slack        72 of 72 items passed, 1040 s
    PASS  power        6 of 6 items passed, 5104 s
    figures: die_area_um2=9.514e+06 core_area_um2=5.5636e+06 cell_area_um2=2.0709e+06
        power_mw=105.76 period_ns=8.203 setup_slack_ns=0.036938 hold_slack_ns=0.011292
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=92460

The renewed file is committed after the release commit. It now holds the
figures of this chip: cell area 2.07087 mm2, setup +0.036938 ns, hold
+0.011292 ns, power 105.764 mW and 92,460 synthesized cells. The wire
length (6.9368e+06 um recorded, 7.0687e+06 um measured, 1.9% apart) was
within its 2% and was not renewed. No ``make signoff`` has run with the
renewed file, so whether ``record`` then passes is not measured.

6 Checks run beside make signoff
================================

To have their results before the serial own checks of ``make signoff``
reached them, some of those checks and bad-input cases were run in the
second worktree at c8c621f on the same final chip, with work folders of
their own (``/var/cache/par-work`` and temporary folders):

- ``make check-bist-gates NETLIST_FINAL=.../eco3/6_final.v CHECK_THREADS=3``:

  .. code-block:: text

      check_bist_gates: Verilator build 1078 s
      bist run +test=bist from random start: 130 s, exit 0: pass
      bist run +test=bist from ones start: 161 s, exit 0: pass
      bist run +test=bist_fault +seed=3 from random start: 520 s, exit 0: pass
      bist run +test=bist_fault +seed=3 from ones start: 459 s, exit 0: pass
      check_bist_gates: PASS 4 of 4 BIST runs end in BENCH PASS on the netlist

- ``make shift-record`` with ``SHIFT_RECORD_ODB`` the final chip's
  ``6_final.odb``, ``SHIFT_RECORD_TIMING`` and ``SHIFT_RECORD_LAYOUT`` the
  folder of the sign-off run of section 2 and ``SHIFT_RECORD_RUN=release_first``.
  It wrote the specification's shift-mode section (``doc/shift_signoff.rst``)
  and the drop maps ``runs/release_first_func_ir.png`` and
  ``runs/release_first_shift_ir.png``, and read every input. Its figures
  are summarized in section 7.
- ``tests/cases/scan_capture_bad/run.sh`` with ``SCAN_ODB`` the final
  chip's ``6_final.odb``: the check passes the shift test on all 8 chains of
  the damaged netlist and fails its capture on exactly the two damaged
  chains (chain 3, two flops swapped: 2 mismatches; chain 6, a D input
  left open: 4 bits unknown with the macros at 0), and the case ends
  "cases: the scan capture check refused the damaged netlist, as it must"
  (2,370 s, two threads).
- ``tests/cases/handoff_bad/run.sh`` on the hand-off views of run
  ``handoff_third`` (the chip of 01c7772, which is this chip): with the
  first net's parasitics removed from the slow SPEF, the LEF cut to 226 of
  its 453 lines and the arcs of the 8 ``out_data`` outputs removed from the
  slow Liberty view, the read-back gives "FAIL 3 of 6 read-backs pass" and
  the case ends "the hand-off read-back refused the bad views, as it must".
- ``tests/cases/top_layer_bad/run.sh`` on the final chip's ``6_final.odb``:
  a net given a TopMetal1 wire gives "FAIL 1 signal nets routed above
  Metal5", as it must.
- ``tests/cases/shift_record_bad/run.sh`` on the outputs of the shift-mode
  record above: each damaged input is refused (a skew log without a row
  for G2, a missing shift IR log and the others of the case), as it must.
- ``tests/cases/bist_gates_bad/run.sh`` on the synthesized netlist:
  with the first 256x32 macro's BIST enable tied low, the BIST run from a
  random start ends "BENCH FAIL BIST, BIST_STATUS: register 0x21 read
  0x0401, expected 0x0c00", the check gives "FAIL 1 of 1 BIST runs did not
  end in BENCH PASS", and the case ends "the gate-level BIST check refused
  the damaged netlist, as it must" (1,085 s with the build).

7 The shift-mode and functional figures
=======================================

From the shift-mode record (sign-off's extraction of each corner, each
corner in an OpenROAD session of its own):

.. list-table:: Chain-link hold in shift, worst link of each kind, ns
   :header-rows: 1
   :widths: 22 26 26 26

   * - Link
     - Links
     - Slow
     - Fast
   * - within a group (G3, G2, G1, G0)
     - 3,720, 3,720, 3,718, 3,720
     - +0.334, +0.131, +0.246, +0.194
     - +0.094, +0.079, +0.095, +0.073
   * - G3 to G2
     - 8
     - +14.393
     - +5.801
   * - G2 to G1
     - 8
     - +7.046
     - +14.706
   * - G1 to G0
     - 8
     - +13.024
     - +5.457

Hold is met on every link at both corners, with the 50 ps hold uncertainty
of the shift constraints. The worst link within a group at the fast corner
is ``u_fft/u_work_ram/bist_address_q[4]`` to ``bist_address_q[7]`` (G0,
chain 3), the same path as sign-off's worst shift hold item (+0.073 ns).

.. list-table:: Skew within each shift group, sign-off's extraction, ns (limit 0.6)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Group
     - Slow
     - Typical
     - Fast
   * - G0
     - 0.454
     - 0.342
     - 0.297
   * - G1
     - 0.380
     - 0.287
     - 0.229
   * - G2
     - 0.417
     - 0.311
     - 0.281
   * - G3
     - 0.311
     - 0.246
     - 0.224

The stagger between the group means is 13.69, 6.70, 14.95 and 4.66 ns
(G0 to G1, G1 to G2, G2 to G3, G3 to G0) at the slow corner, 8.61, 12.00,
9.27 and 10.12 ns at the typical corner and 5.90, 14.79, 6.17 and 13.15 ns
at the fast corner. The steps follow the delay line D between G0 and G1
and between G2 and G3, and its complement to the half period between G1
and G2 and between G3 and G0, as the specification's section on scan
describes (D spans about 6.5 to 15.5 ns over the corners). With it, the estimated peak core current in shift is
380.1 mA in a 1 ns bin, against 1,166.3 mA with the four groups clocked
together (a factor of 3.07; static power and arrival times, not a
transient simulation).

.. list-table:: Static IR drop per core rail at 1.25 times the power, fed from the core supply pads
   :header-rows: 1
   :widths: 12 10 16 16 46

   * - Mode
     - Rail
     - Power
     - Drop at 1.25 times
     - Worst instance
   * - func
     - VDD
     - 105.8 mW (workload)
     - 0.435%
     - ``route_balance_101_116718`` (1568, 700)
   * - func
     - VSS
     - 105.8 mW
     - 0.354%
     - ``clkbuf_4_8_0_clk_g0_regs`` (1921, 1459)
   * - shift
     - VDD
     - 92.4 mW (random patterns)
     - 0.355%
     - ``FILLER_374_3906`` (2238, 1780)
   * - shift
     - VSS
     - 92.4 mW
     - 0.318%
     - ``FILLER_374_3880`` (2226, 1777)

The functional rows scale sign-off's ``ir`` drop linearly to 1.25 times;
sign-off's own items (1.6% at the workload's power) pass. The limit at
1.25 times is 2% in both modes. The ``scan_en`` rule is met at all 15,098
SCE pins at the slow and fast corners, on sign-off's extraction.

8 Open
======

- The chip is not signed off. The rows of ``signoff/pending``:
  ``noni_demod:routing:top_layer`` (``tool:``, the 42 bond-pad ports on
  TopMetal2, tried again in both runs here with the same ports;
  ``make check-top-layer`` stands in and passes), ``noni_demod:drc`` (the
  keep-out's density windows), ``placed_setup_within_5pct`` and
  ``cell_count_plan``.
- ``record`` failed in ``make signoff`` at c8c621f on the stale figures
  file; the renewed file is committed after the release commit, and no
  ``make signoff`` has run with it.
- The build folder of this run was not started empty at c8c621f: it holds
  the stages that ``make`` built from an empty folder at 9bcde94 onwards
  and at 01c7772, each stamped by its inputs' content, which c8c621f does
  not change. A rebuild from an empty folder at c8c621f has not been run.
- Hold in capture at the fast corner is met by 0.011 ns only
  (``u_adc_b/entry1[4]`` to ``u_adc_b/sample_i[4]``), the thinnest margin
  on the chip.
- Two sign-off runs at once do not fit in this machine's memory at this
  design's size (section 1).
