.. ===========================================================================
.. design_review.rst  Review findings against the plan and their cover
.. ===========================================================================

==========================
Noni-DEMOD design review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a concrete failing case. Findings DR-16 to DR-20 come from a second
review of the plan, which also worked cases through it without running
anything. The last column names the test or run that covers the finding, or
says that the part is not built yet.
Findings DR-21 to DR-29 come from a review of the sign-off results of the
routed fifth-round chip (run ``route_third``), held against the flow that
built it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A pilot reaches a carrier only every fourth symbol, so a four-symbol
       history holds one pilot there. True interpolation in time needs a
       later symbol and puts the last output byte near 407,000 cycles after
       capture.
     - Serious
     - Causal time filter over the carrier's three most recent pilots. A
       history entry holds the current value and those pilots (4 x 32 bits).
     - Bench run ``test=workload`` (soft decisions and CSI against the
       model, ``FIGURE symbol_cycles``)
   * - DR-02
     - Output registers on the inverted divided clock shift on the falling
       edge in scan, so every chain drops a bit and the last flop misses the
       scan-output budget.
     - Serious
     - Every functional clock inversion sits ahead of its group-root mux.
     - ``make check-floorplan`` (no scan flop behind an inversion after its
       group root, 162 of 162 items) and ``make check-scan`` (all eight
       chains shift on the placed netlist), runs ``scan_cts_first`` and
       ``route_second`` (placement of 738053a, 8 of 8 chains). Not yet run on
       a final netlist
   * - DR-03
     - BIST started over SPI raises ``A_BIST_EN`` while the transform uses
       its memory, and in scan the macro enables toggle freely. The
       datasheet forbids any access in the cycle before and after the change.
     - Serious
     - The wrapper holds ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low in
       test mode. BIST entry and exit hold the data path in reset, with an
       idle cycle around each change.
     - Assertion in the SRAM wrappers in every run, bench run
       ``test=bist_fault``
   * - DR-04
     - A stopped ``adc_b_clk`` stops all output, and a branch B that locks
       far from branch A loses A's window.
     - Serious
     - Each window is transformed as soon as it is complete (queue of one).
       Each branch has a lock flag and a clock watchdog. Unpaired or
       unlocked symbols are sent alone with the other branch's CSI at zero.
     - Bench runs ``test=window_move`` (``adc_b_clk`` stopped after two
       paired symbols) and ``test=freq_beyond``
   * - DR-05
     - A 512x64 is 784.5 um wide with its pins on one long edge, so a row of
       four does not fit the first core and a west column cannot face its
       logic. The die was also too small for the pad ring.
     - Serious
     - Four macro rows of at most two 512x64s, each facing a logic band,
       80 um channels where pin edges face, a die near 2.6 mm.
     - Placement run and its layout picture, floorplan check script in CI
   * - DR-06
     - Group G3 holds about 1,800 core-clock flops behind a deep tree and
       about 40 ADC flops behind a shallow one. Both shift on ``scan_g3``,
       so the group's spread is near 1.5 ns against 0.6 ns.
     - Serious
     - The short domain trees are delayed at their roots to the group's
       core-clock insertion delay. Skew is measured over a whole group.
     - ``make check-group-skew`` on the clock-tree database: missed in run
       ``scan_cts_first``, and met with the balance step of run
       ``group_skew_first``; on the fifth round every group is within
       0.394 ns at three corners (run ``clock_slew_first``, placement
       parasitics). On the routed chip G0, G1 and G2 missed, with up to
       1.237 ns extracted, and a second balance on the global routes gives
       0.335 ns at most on the calibrated estimate and 0.592 ns as
       predicted for the extraction (run ``group_skew_second``), not yet
       routed
   * - DR-07
     - An offset of 480 Hz with noise can wrap to -512 Hz, and the receiver
       settles one carrier off while reporting confident data.
     - Moderate
     - Integer offset search on the TMCC, AC and continual-pilot carriers,
       lock reported over SPI, tolerated offset stated in the interface
       specification.
     - Bench runs ``test=freq_range`` and ``test=freq_beyond``
   * - DR-08
     - The ADC clock is asynchronous, so a segment sample can last only 118
       core cycles. A unit scheduled for 120 cycles drops a sample about
       every 8,000.
     - Moderate
     - Front ends run from the synchronized sample valid with a two-entry
       buffer and an overrun flag. Serial units finish within 116 cycles.
     - Bench run ``test=window_move`` (no overrun with the ADC clocks at
       either edge of the tolerated offset)
   * - DR-09
     - Read data would be launched on the edge that samples the last address
       bit, selected combinationally from MOSI and sampled across clocks
       without a synchronizer.
     - Moderate
     - One dummy byte after the address, during which a synchronized
       request fetches and holds the register.
     - Bench run ``test=spi``. The sign-off crossings check is not run yet
   * - DR-10
     - ``A_DOUT`` is timed only from ``A_CLK``. A separately routed
       ``A_BIST_CLK`` arriving late would miss setup while timing shows
       slack.
     - Moderate
     - The wrapper connects ``A_BIST_CLK`` to the ``A_CLK`` net.
     - ``mbist`` mode timed by sign-off at three corners on the first routed
       chip (run ``route_first``). Its failures there equal the functional
       mode's. The read paths from the macros were not read out on their
       own
   * - DR-11
     - The scan input is captured near 40 ns at the slow corner, when the
       tester's next bit arrives, so hold fails.
     - Moderate
     - The scan input path is budgeted as a (20 + D) ns path and its hold is
       repaired with delay on the data side.
     - ``shift`` mode timed by sign-off at three corners on the first routed
       chip (run ``route_first``): the tester's input budgets fail the sdc
       check, and shift hold fails on functional D pins, which shift does
       not capture. The scan input path was not read out on its own (open)
   * - DR-12
     - Each registered SRAM input needs about one delay cell of hold at the
       slow corner, and separately driven BIST pins would double the cost.
     - Moderate
     - ``A_BM`` and ``A_BIST_BM`` tied high, ``A_BIST_DIN`` driven from two
       pattern nets per macro.
     - ``make check-hold-area`` on the clock-tree database, run
       ``scan_cts_first``: 3.37% of cell area, with 0.48% on SRAM inputs
   * - DR-13
     - Without a full-adder cell a tap costs about 1,700 cells, so the
       design is near 35,000 cells even at six taps.
     - Moderate
     - Estimate corrected in the plan, ``INTERP_TAPS`` set after the first
       synthesis, planned size corrected if still off at the end of the
       range.
     - Runs ``synth_first`` (101,541 cells at six taps) and ``synth_fifth``
       (86,264 at the freeze). The planned size is corrected in the
       specification, section 2.8
   * - DR-14
     - Delay cells scale by 0.70 and 1.53 across corners, so the stagger D
       is 6.5, 10 and 15.5 ns and two group edges fall 4.5 ns apart at the
       slow corner.
     - Moderate
     - Group regions set from flop counts to a quarter within 5%. The
       specification states D at each corner.
     - Group balance in ``make check-floorplan`` (25.0% each, runs
       ``scan_cts_first`` and ``route_second``). ``shift`` mode timed by
       sign-off at three corners in run ``route_first``. D measured 10.0 to
       10.7 ns at the slow corner with 16 cells (run ``scan_en_first``), so
       the line has 25 cells since
   * - DR-15
     - With the history macros on one side and the merge logic in the
       centre, the read, merge and write-back loop takes seven or eight
       cycles against six.
     - Moderate
     - The loop sits in each channel estimator beside its history pair. Only
       the transform's value crosses the die, ahead of the read.
     - Assertion in the channel estimator in every bench run
   * - DR-16
     - At 200 ppm of ADC clock offset the symbol window moves one sample
       about every five symbols. Stored pilots from before the move are then
       up to 76 degrees off at the band edge, and edge carriers are demapped
       wrongly with high CSI. A bench with nominal clocks never moves the
       window.
     - Serious
     - Each window move travels with its symbol to the channel estimator,
       which also measures the drift between moves and rotates every stored
       pilot by its carrier's phase ramp for the moves and drift since it
       was stored.
     - Bench run ``test=window_move`` (stimulus resampled at +200 ppm)
   * - DR-17
     - Without a noise estimate the combiner weights by the channel alone.
       A 3 dB branch then costs a 25 dB branch about 16 dB, with high CSI.
     - Serious
     - Each channel estimator measures its branch's noise power on the null
       carriers. The combiner weights and forms CSI with it.
     - Bench run ``test=noisy_branch``
   * - DR-18
     - The plan lets ``scan_en`` change 20 ns after the last falling edge,
       which is when G3 takes its last shift edge at the slow corner. No
       minimum time to the next rising edge is given, and sign-off holds
       ``scan_en`` constant in both scan modes.
     - Serious
     - ``scan_en`` changes at least 40 ns after the last falling edge of
       ``scan_clk`` and at least 40 ns before the next rising edge. The
       extracted ``scan_en`` and clock delays are checked against both at
       each corner.
     - ``make check-scan-en`` (run ``scan_en_first``, clock-tree database
       with wires from placement; not yet on extracted parasitics). The
       rule is in the interface specification
   * - DR-19
     - G3 holds the flops that drive ``spi_miso`` and ``irq``. They launch
       at 20 ns or later in both scan modes, while every pad must be valid
       20 ns after the rising edge.
     - Serious
     - The flops that drive ``spi_miso`` and ``irq`` belong to G0 and are
       stitched in the G0 part of their chains.
     - Not built yet (scan). Planned: ``shift`` and ``capture`` mode timing
   * - DR-20
     - The keep-out excludes cells, macros, wires and straps but not fill,
       so the fill step puts shapes in the monitor's square after the CI
       check has looked at the placed design.
     - Moderate
     - The keep-out is covered with the kit's no-fill layers before fill,
       and the final GDS is checked to hold no shape in the square.
     - ``make check-keepout`` on the final GDS, refusing
       ``tests/cases/keepout_bad``
   * - DR-21
     - The flow's last repair, on the global routes, read -0.142 ns at the
       slow corner, and sign-off read -2.85 ns on the routed chip. The
       platform's wire RC put Metal5 at 0.086 fF/um against 0.212 extracted
       and every via at 2 ohm against 20, so the repair aimed at the wrong
       figure.
     - Serious
     - The flow's layer RC is set from sign-off's extraction, and the slew,
       load and setup margins of the repair come from the spread that
       remains.
     - Run ``correlation_first``; the correlation on the next routed chip
       is open
   * - DR-22
     - Nets that detailed routing takes round the SRAMs come out over the
       slew limit (``u_chest_a/u_hist1_ram/write_data_q[19]``, 5.28 ns
       against 2.51) after the last repair.
     - Serious
     - The global-route repair sees the detours with the corrected RC, and
       the ECO repairs slew and load on the extracted wires.
     - Runs ``correlation_first`` and ``eco_second``
   * - DR-23
     - Hold was repaired at the slow corner alone and under the functional
       constraints, so capture (-0.89 ns), shift (-0.43 ns) and fast-corner
       func hold (-0.35 ns) stayed open.
     - Serious
     - The ECO repairs hold in every mode at both corners, one corner and
       mode a session.
     - Run ``eco_second``
   * - DR-24
     - The shift groups were balanced on placement parasitics, and on the
       extracted wires G2 spread 1.135 ns against 0.6.
     - Serious
     - The groups are balanced again on the global routes with the
       extraction's clock RC, and on the extracted wires in the ECO.
     - Run ``group_skew_second``, ``make check-group-skew`` on the final
       chip
   * - DR-25
     - Synthesis re-encoded the time filters' state registers and merged
       equal flops, so sign-off's ``rtl`` check left 2,581 registers
       unproved.
     - Moderate
     - Synthesis keeps state encodings and unmerged flops.
     - Run ``rtl_check_first`` (14,951 of 14,951 proved on the synthesized
       netlist)
   * - DR-26
     - The bench runs simulate 127 ms in all, and the workload alone had not
       finished on a gate netlist after 4.4 hours, so neither gate-level
       simulation nor power could run.
     - Serious
     - Each run is cut to what its purpose needs, and the workload to
       sustained two-branch operation.
     - Run ``bench_fifth``
   * - DR-27
     - The shift-mode IR analysis fed the core ring beside every supply pad,
       but the north and south pads reach the ring only along the pad bus,
       650 to 1,040 um away, and the functional drop then reads 2.48% on
       VDD at 1.25 times 219 mW.
     - Serious
     - A strap joins each north and south supply pad to the ring, the top
       straps are 10 um wide, and the IR analyses feed each rail along the
       pad bus.
     - Run ``ir_second``
   * - DR-28
     - The row cells under and west of the process-control keep-out drew
       well and implant up to 0.24 um inside it.
     - Moderate
     - The rows stop one site short of the keep-out on its west side, and
       the row under it ends there too.
     - ``make check-keepout`` on the final GDS
   * - DR-29
     - The GDS merge, the fill and some stamps were done by hand on the
       routed chips, so the signed-off chip could differ from the one that
       ``make signoff`` builds.
     - Moderate
     - Every step, the ECO and its GDS included, is a make stage redone when
       its inputs' content changes.
     - ``make signoff`` from a clean checkout
   * - DR-30
     - The ECO times the nets that it changes on the placement estimate until
       they are routed. Its fanout buffers, sized on that estimate as
       ``sg13g2_buf_1``, drove nets that routing took round the SRAMs, and
       setup missed by 1.143 ns after the ECO (``fanout22015``, 265 fF of
       wire against 132 fF estimated). A cell that the repair resizes is
       timed on the estimate from then on as well.
     - Serious
     - The ECO runs in three rounds, each after the first on the last one's
       routed extraction; no round uses ``sg13g2_buf_1`` or
       ``sg13g2_buf_2``; the setup repair reads the extraction again for
       every net whose pins did not change and repairs on. Since DR-34 the
       second and third rounds are patch rounds.
     - Run ``eco_fifth``; the rounds in ``make signoff`` from a clean
       checkout
   * - DR-31
     - Where the SRAM grid's Metal5 straps reach a TopMetal1 strap beside a
       row, and where a supply pad's strap lies over the ring, two grids
       each drew a via array on cut grids of their own (TopVia1 width and
       space, TopVia2 space in the decks of run ``eco_fourth``).
     - Moderate
     - The grid step takes out the smaller of two arrays whose cuts overlap,
       and stops if they meet without overlapping.
     - 29 arrays taken out on the ``eco_fourth`` database and on the rebuild;
       decks on the rebuild's GDS before the ECO find no TopVia1 or TopVia2
       fault (run ``eco_sixth``)
   * - DR-32
     - With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, the ECO's repair
       took the delay cells as the smallest buffers left: the rebuild's first
       two rounds left 29 and then 47 of them as fanout buffers, one driving
       384 fF in 2.31 ns, and setup read -2.580 ns once routed against
       +0.054 ns in the session.
     - Serious
     - Delay cells are barred from slew, load and setup repair and freed for
       hold repair; the patch rounds make any delay cell on a failing path
       or at a slew or load miss a buffer where hold allows.
     - Run ``eco_sixth``; the rebuild's ECO
   * - DR-33
     - In the shift constraints, ``repair_timing -hold`` put delay cells where
       a register's output also feeds functional logic, whose setup a shift
       session does not time (``u_chest_a/hold23638``, 0.731 ns on the worst
       path after the third repair round).
     - Moderate
     - Shift hold is mended by delay cells on the failing scan inputs alone.
     - Run ``eco_sixth``; the rebuild's ECO
   * - DR-34
     - Repair rounds, however many, leave setup misses where their own new
       cells are timed on the placement estimate, and weak gates whose
       routed wires no resizing can drive (``u_chest_a/u_search/_3488_``,
       the only nand4, 0.764 ns into 38 fF).
     - Serious
     - After one repair round, two patch rounds change no routed wire:
       they resize cells with room in their rows, make delay cells buffers,
       buffer weak drivers beside them with the wire's extracted
       parasitics handed on, all guarded by fast-corner hold surveys of the
       four modes, and are timed on the extraction throughout.
     - Run ``eco_sixth``: +0.003 ns routed from -0.183 ns on the trial; the
       rebuild's ECO
   * - DR-35
     - An SRAM output cannot be resized, and the patch rounds left any slew
       or load miss at one: on the rebuild
       ``u_chest_a/u_hist0_ram/u_macro/A_DOUT[16]`` drove 0.08 pF against
       its view's 0.06 pF, since the first round's repair buffer on that net
       stood 225 um from the pin at the macro's corner.
     - Moderate
     - The patch rounds give such an output a buffer in the free sites
       nearest its pin, which takes over the wire and its extraction.
     - Run ``eco_seventh``
   * - DR-36
     - Nothing renews the figures file that sign-off's ``record`` group
       compares with (``runs/signoff.csv``) when the chip changes: at the
       release commit it still held an earlier chip's cell area and setup
       slack and no power figure, and ``record`` failed ``make signoff``.
     - Moderate
     - The file is renewed with sign-off's ``--record`` on the release
       chip and committed; it is to be renewed with every change that
       moves the chip's figures.
     - Run ``release_first``
   * - DR-37
     - The test-mode constraints timed every pad against group clocks
       created at the group-root muxes, so the scan pad budgets counted from
       roots 1.4 to 22.3 ns behind the ``scan_clk`` pad. Timed from the pad,
       ``spi_cs_n`` missed capture-mode hold by 3.336 ns at the slow corner,
       because the core side of its synchronizer shifted in G1, which
       captures on the rising edge that the tester changes the pad on.
     - Serious
     - ``scan_clk`` is the only clock of the test modes, and every pad is
       timed against it at its pad. The scan stitching keeps every flop that
       reads a tester input pad in G3.
     - Run ``sdc_test_second`` on the clock-tree database; the next
       ``make signoff`` on the routed chip

2 Not taken up
==============

Every finding was accepted. The locked cell limit stays at twice the first
estimate of 32,000 cells, because synthesis settings alone move the count by
half, and the project's own cell count holds the design to its plan.
