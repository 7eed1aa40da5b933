.. ===========================================================================
.. eco_seventh.rst  The rebuild's patch rounds and its sign-off run
.. ===========================================================================

=====================================================================
Run eco_seventh: the rebuild's patch rounds, sign-off and an SRAM output
=====================================================================

1 What was run
==============

Run ``eco_sixth`` left the rebuild of ``make signoff`` from a clean checkout
(build folder ``noni-build-i``, eight threads, worktree at 2994d3d) after its
first ECO round, at -1.100 ns of setup at the slow corner once routed. This
run:

- resumed ``make eco THREADS=8`` in that worktree, which ran the two patch
  rounds and the final layout (section 2);
- read the routed rounds' reports, found an SRAM output over its Liberty
  load limit that the patch round left alone, changed the patch round
  (01c7772) and tried the change on the second round's result in a scratch
  variant (section 3);
- ran ``make signoff THREADS=6`` in the rebuild's worktree at 2994d3d on its
  final chip (section 4);
- started the rebuild's ECO again from its second round at 01c7772, in a
  copy of the rebuild's build folder (``noni-build-j``) holding everything up
  to the first round, eight threads (section 5);
- ran sign-off's ``routing`` group once more on the patch round's trial of
  run ``eco_sixth`` for the ``tool:`` row (section 6).

2 The rebuild's patch rounds
============================

Both rounds ran from ``make eco THREADS=8`` at 2994d3d. Each began with
survey sessions at the fast corner, one a mode, and then one patch session
at the slow corner in func on the last round's extraction. The figures are
the sessions' logs (``6_0_eco_1_slow_func``) and the flow's eco report on
each routed and extracted round (``6_2_eco_report_*``).

.. list-table:: Patch rounds of the rebuild
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Round 2
     - Round 3
   * - Worst fast-corner hold by the surveys, func / shift / capture
     - +0.058 / +0.072 / +0.012 ns
     - +0.058 / +0.073 / +0.011 ns
   * - Session, setup at the slow corner, before and after
     - -1.100 to +0.047 ns, TNS -13.926 ns to 0, in 13 passes
     - +0.016 to +0.052 ns, in 4 passes
   * - Cells changed by the session
     - 65 resized (4 of them registers at load misses), 18 weak drivers
       buffered
     - 7 resized, 1 weak driver buffered
   * - Routing
     - 793 nets routed again, one antenna round of 1 net; router's last
       report empty; 55 min
     - 92 nets routed again, no antenna round; router's last report empty;
       27 min
   * - Setup at the slow corner, routed: func and mbist / capture
     - +0.016 / +0.076 ns
     - +0.053 / +0.076 ns
   * - Hold at the fast corner, routed: func / capture / shift
     - +0.058 / +0.011 / +0.073 ns
     - +0.058 / +0.011 / +0.073 ns
   * - Slew and load pins over at the slow corner, the output pads' ports
       left out
     - 0 and 1 (``u_chest_a/u_hist0_ram/u_macro/A_DOUT[16]``)
     - 0 and 1 (the same pin)

The weak-driver buffers of round 2 held up once routed: the session's
+0.047 ns read +0.016 ns on the routed extraction, and round 3's +0.052 ns
read +0.053 ns. The flow's fanout report lists nets with more than eight
pins, every one of them made up by antenna diodes (``u_chest_b/wire21478``
drives 5 cells and 30 diodes); sign-off sets diodes aside in its fanout
limit.

3 An SRAM output over its load limit
====================================

The flow's eco report of round 1 already gave
``u_chest_a/u_hist0_ram/u_macro/A_DOUT[16]`` at 0.08 pF against the SRAM
view's limit of 0.06 pF at the slow corner, and both patch rounds left it:

.. code-block:: text

    eco patch: max_capacitance at u_chest_a/u_hist0_ram/u_macro/A_DOUT[16] left,
        driver u_chest_a/u_hist0_ram/u_macro not patchable

The pin is at (908.06, 1815.30) um on the macro's lower edge, and its only
load is ``u_chest_a/u_hist0_ram/wire21617``, an ``sg13g2_buf_4`` that the
first round's ``repair_design`` put at (683.04, 1810.62) um, at the macro's
corner, 225 um away along the edge. The view's load index ends at
0.0640 pF, so the pin is timed beyond its table.

The patch round (01c7772) now gives an SRAM output over its slew or load
limit an ``sg13g2_buf_4`` in the free sites nearest its pin, in a row within
20 um and with the detailed placement's padding kept on both sides, and
hands the routed wire's extraction to the buffer's output net as it does
for a weak driver's buffer. Tried in a scratch variant on the round-2
result (the round-3 session's inputs, one thread):

.. code-block:: text

    eco patch: macro output u_chest_a/u_hist0_ram/u_macro/A_DOUT[16] buffered by
        u_chest_a/u_hist0_ram/patch_drive_023320 at (898.56, 1803.06) um, 20.1 um from its pin
    eco patch after legalization, slow corner, func constraints:
    worst slack max 0.052

No slew or load pin but the output pads' own was left over, and the buffer
kept its place through legalization.

4 make signoff on the rebuild at 2994d3d
=======================================

``make signoff THREADS=6`` in the rebuild's worktree at 2994d3d found the
ECO stage up to date and ran ``signoff run signoff/noni_demod.toml -j 6``
on its final chip (variant ``eco3``), then the project's own checks. The
build folder had started empty at 9bcde94, and every stage since was
resumed from it (runs ``route_fourth`` to ``eco_sixth``). Sign-off's lines,
shortened:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  bench        19 of 19 items passed, 461 s
    PASS  rtl          6 of 6 items passed, 1356 s
    PASS  coverage     3 of 3 items passed, 1429 s
    PASS  crossings    13 of 13 items passed, 1697 s
    PASS  lvs          25 of 25 items passed, 5004 s
    PASS  placement    3 of 3 items passed, 5086 s
    PASS  parasitics   3 of 3 items passed, 5517 s
    OPEN  electrical   29 of 37 items passed, 5518 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
                u_chest_a/u_hist0_ram/u_macro/A_DOUT[16] 77.52 fF (at most 64)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst
                u_chest_a/u_hist0_ram/u_macro/A_DOUT[16] 69.83 fF (at most 64)
            (the same pin in mbist, shift and capture at both corners)
    FAIL  slack        72 of 73 items passed, 5526 s
            fail pending/*: nothing fails under the pending row noni_demod:slack: remove the row
    PASS  corners      18 of 18 items passed, 5531 s
    PASS  antenna      1 of 1 items passed, 5618 s
    OPEN  drc          3 of 5 items passed, 6195 s
            fail rule/AFil.g2: 3 of '5.6. AFil.g2: Min. Activ coverage ratio for any
                800.0 x 800.0 um2 chip area [%]: 25.00.' at (2000.00, 2400.00),
                (2400.00, 2000.00), (2400.00, 2400.00)
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: ...' at (2400.00, 2400.00)
    PASS  power        6 of 6 items passed, 6934 s
    PASS  grid         11 of 11 items passed, 6960 s
    PASS  ir           2 of 2 items passed, 7963 s
    PASS  macros       11 of 11 items passed, 8152 s
    PASS  exceptions   3 of 3 items passed, 8154 s
    PASS  constrained  33 of 33 items passed, 8155 s
    PASS  clocks       50 of 50 items passed, 8155 s
    PASS  sdc          42 of 42 items passed, 8156 s
    PASS  gatesim      24 of 24 items passed, 8381 s
    OPEN  routing      5 of 6 items passed, 8772 s
            fail top_layer: 42 nets above Metal5: adc_a_clk on TopMetal2 at 105.000 2263.000 um, ...

When this was written (3 h 3 min into the run) sign-off's ``mutants``,
``levels``, ``goals``, ``faults`` and ``record`` checks had not ended, so
the run had given no verdict line yet, and the project's own checks that
``make signoff`` runs after it (``check-floorplan``, ``check-targets``,
``shift-record`` and the bad-input cases) had not started. Every group that
has ended is listed above. With ``electrical`` failing beyond what its pending
row names, the verdict cannot be better than SIGNOFF FAIL.

Every slack item passes, in every mode at every corner; the only failing
slack item is the pending row, which sign-off asks to remove. The only
electrical miss is the SRAM output of section 3. The drop from sign-off's
own analysis is 0.35% on VDD and 0.28% on VSS (``ir/VDD.log``,
``ir/VSS.log``), fed from the core supply pads of ``power.sources``.

5 The ECO again from its second round at 01c7772
================================================

A copy of the rebuild's build folder with everything up to the first ECO
round (``noni-build-j``; the second and third rounds' folders and stamps
left out) was given a worktree at 01c7772, and ``make eco THREADS=8`` there
ran both patch rounds again with the SRAM output's buffer, and the final
layout. ``make`` took every stage up to the first round as done by their
content hashes.

.. list-table:: Patch rounds at 01c7772 (flow's eco report, routed)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Round 2
     - Round 3
   * - Session, setup at the slow corner
     - -1.100 to +0.047 ns; 65 resized, 18 weak drivers and 1 SRAM output
       buffered (the log's count of 19 holds both)
     - +0.036 ns, unchanged; 3 resized, 1 weak driver buffered
   * - Routing
     - 795 nets, one antenna round of 1 net, router's last report empty
     - 88 nets, one antenna round of 1 net, router's last report empty
   * - Setup at the slow corner: func and mbist / capture
     - +0.036 / +0.076 ns
     - +0.037 / +0.076 ns
   * - Hold at the fast corner: func / capture / shift
     - +0.058 / +0.011 / +0.073 ns
     - +0.058 / +0.011 / +0.073 ns
   * - Slew and load pins over, the output pads' ports left out
     - none at either corner
     - none at either corner

Sign-off's timing group on that final chip, three cores::

    signoff run signoff/noni_demod.toml --only timing -j 3 --out build/so-b-timing

.. code-block:: text

    PASS  parasitics   3 of 3 items passed, 834 s
    FAIL  electrical   37 of 38 items passed, 836 s
            fail pending/*: nothing fails under the pending row noni_demod:electrical: remove the row
    FAIL  slack        72 of 73 items passed, 847 s
            fail pending/*: nothing fails under the pending row noni_demod:slack: remove the row
    PASS  corners      18 of 18 items passed, 850 s
    PASS  exceptions   3 of 3 items passed, 2104 s
    PASS  constrained  33 of 33 items passed, 2104 s
    PASS  clocks       50 of 50 items passed, 2105 s
    PASS  sdc          42 of 42 items passed, 2106 s

Every slack and every electrical item passes, so both rows are removed from
``signoff/pending``. ``make signoff THREADS=6`` was started in that
worktree and had not ended when this was written.

6 The top-layer item once more
==============================

Sign-off 1.6d's ``routing`` group ran again on the patch round's trial of
run ``eco_sixth`` (variant ``eco4`` in ``noni-build-h``, two cores)::

    signoff run signoff/noni_demod.toml --only routing -D variant=eco4 --out build/so-route-retry -j 2

.. code-block:: text

    FAIL  routing      3 of 8 items passed, 2133 s
            fail top_layer: 42 nets above Metal5: adc_a_clk on TopMetal2 at 105.000 2263.000 um,
                adc_a_data[0] on TopMetal2 at 105.000 1813.000 um, ... and 37 more

The item still counts the 42 bond-pad ports, which the kit's pad ring puts
on TopMetal2, so the ``tool:`` row stands. The group's other failures on
that trial are the pad buffer's router violations recorded in run
``eco_sixth``, which the patch rounds no longer make.

7 Open
======

- The verdict line and the project's own checks of ``make signoff`` at
  2994d3d (section 4), and the whole of ``make signoff`` at 01c7772
  (section 5), which were running when this was written.
- ``signoff run signoff/noni_demod.toml --release``, to be run on the chip
  of 01c7772 once its ``make signoff`` ends.
- The scan shift and capture simulation, the gate-level BIST check and the
  shift-mode record on either final chip: they run within ``make signoff``
  and had not been reached.
- Capture-mode hold at the fast corner is met by 0.011 ns only on both
  final chips (flow's report), the thinnest hold margin of the chip.
- The patch session leaves a cell that it added itself unresized, and
  prints "not surveyed" for it (at 2994d3d an empty figure), since no survey timed its hold; one such buffer
  (``u_chest_a/u_search/patch_drive_1723319``) was left so in round 2.
