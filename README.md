# Noni-DEMOD

Noni-DEMOD is a two-branch diversity demodulator for one-segment ISDB-Tsb
(mode 3) in car radios, built as one flat chip in IHP SG13G2 with a 60-pad
ring. Each branch captures 10-bit I/Q from its tuner at 4.064 MSa/s,
decimates, derotates and finds symbol timing. One shared 1,024-point
transform, two channel estimators with noise estimates, a shared frequency
interpolator and a maximal-ratio combiner deliver soft decisions with CSI on
an 8-bit bus. The core clock is 121.905 MHz. The chip holds nine SRAM macros,
staggered-shift full scan and memory BIST.

![Routed chip, final layout of release 1.0](runs/routed_small.png)

The picture shows the final chip of release 1.0 (c8c621f), routed with its
antenna diodes, filled and sealed (run `release_first`). It was built from
the RTL before the repairs described below.

The chip is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command signs it off, and it is not signed off while any row stays in
`signoff/pending`.

Since release 1.0 the RTL holds the repairs of eight design faults, each
with a bench test that failed before its repair (run `bench_seventh`):
stale and lost transform windows after an output hold, a symbol sent twice
when its branch loses lock, TMCC decoding while the branches take turns,
the sign of the 16QAM and 64QAM magnitude bits, the common phase of the
channel estimate, the range of the noise estimate, the output pins' edge at
the output reset, and the memory wrappers' check at a pad reset. A symbol
held past its release by an output hold was mended with them. The scan pad
budgets are now timed from the `scan_clk` pad (run `sdc_test_second`).
The repairs first grew the chip past the size check and the die-area goal,
and were made cheaper again without changing any output (run
`synth_sixth`). Two later faults were mended the same way, each with a
bench test that failed before its mend (run `bench_eighth`): wrong sign
bytes in the first frames after lock on a noise-free static echo, and the
TMCC frame index and TMCC_INFO after symbols lost to an output hold. The
echo mend slowed acquisition on a clean signal past the limits of
interface specification 3.3. That was mended in turn, with six clean
starts in the bench timed against those limits (run `bench_ninth`).
Interface specification 3.3 gives the share of starts that meet them and
the bound that the rest meet, from 240 measured clean starts (run
`acquisition_third`). After an ADC clock gap a branch kept its old timing
and could send frames of wrong data with its lock bit set; timing is now
acquired again from the samples after any gap of 136 core cycles or more,
with a bench test that failed before the mend (run `bench_tenth`).

**Two serious faults are open in the RTL.** On a noise-free static echo in
64QAM, the frames sent right after lock can carry wrong hard decisions,
because the window is placed from single correlation peaks, which scatter
over the echo's plateau. Its test, three echo starts from power-up, fails
and runs as a listed miss in `make check-echo-starts` (row
`echo_start_decisions`). A mend that places the window from the leading
edge of a correlation profile smoothed over symbols passed the three starts,
32 drawn echo starts and the bench, but lost timing lock on one clean case
and missed three acquisition limits of interface specification 3.3 there,
so it was taken out again (run `bench_eleventh`). When a carrier offset is
acquired with the lock peak early in its correlation period, the first
common rotation after lock is measured across the lock's own fractional
correction and added to the frequency word, and the first 64QAM frames can
carry wrong hard decisions. Its case `early_peak` fails (symbol 9, 383 of
384 hard decisions right) and runs as a listed miss in
`make check-early-peak` (row `early_peak_rotation`). Skipping that rotation
mended the case, but on its own it made the bench's `static_echo_2` fail
(symbol 12, 383 of 384) and together with the leading-edge mend
`echo_start_1` (symbol 9, 381 of 384), so it was not kept (run
`bench_twelfth`).

The mended RTL has **not yet been laid out to the end or signed off**.
**The last finished layout is the release 1.0 chip of c8c621f, which has
none of the mends.** The RTL of d144382, which is the current RTL, was placed, given its
clock trees, routed with no router violation and taken through two ECO
rounds, each routed with no router violation (run `route_eleventh`). After
the trees setup at the slow corner read -1.162 ns against the target of
-0.41 ns (run `route_tenth`), and on the global routes -3.488 ns with hold
-0.237 ns. The first ECO round's routed result read -8.619 ns and hold
-0.295 ns at the slow corner in function: its fast-corner hold sessions,
which timed setup at the fast corner alone, put 12 delay cells on one
offset search path (run `eco_eighth`). The second round, whose patch
session now passes `check_placement` (the DPL-0033 stop is mended), read
-5.479 ns at the slow corner and hold -0.304 ns at the fast corner once
routed. That layout was stopped in the third round's surveys, so
`make signoff` has still not been seen to run to its end. The hold repair
after the trees and in the first ECO round now loads the slow corner with
the fast one, so that it keeps slow-corner setup. With it, setup after the
trees reads -0.191 ns against -1.162 ns before, within the target of
-0.41 ns, and a probe of one ECO session gave -4.056 ns against -6.996 ns on
the same input (run `eco_eighth`); no layout has been routed with the
change, and the first global route of that tree stage stopped on one track
of overflow on Metal3 (GRT-0116). No sign-off has run on the mended RTL. Every
figure below that names c8c621f is of the release 1.0 chip and has not been
measured on the current RTL.

On that chip, `make signoff THREADS=8` at c8c621f (run `release_first`)
gave **SIGNOFF FAIL** on one group, `record`, whose figures file was
stale; every other group passed or failed only on its pending row. Every
slack item (72 of 72) and every electrical item (37 of 37) passed in every
mode at every corner, as did LVS (25 of 25), gate-level simulation on both
netlists (24 of 24), power, IR drop, the logic checks and the mutants.
`signoff run signoff/noni_demod.toml --release` at c8c621f gave **SIGNOFF
FAIL** on `drc`, `routing` and `record`. The project's own checks passed
as far as they ran within that `make signoff` (run `release_first`,
sections 3 and 6).

## Targets and results

The table gives every target of the specification and of
`signoff/noni_demod.limits.toml` against the latest measurement. Rows that
name only c8c621f are of the release 1.0 chip, built from the RTL before
the repairs. The
commit is the one that the run measured, as the runs table (`runs/runs.rst`)
or the run's record gives it. Runs on pass D give 738053a, the frozen RTL
that pass D was built from. The chip of c8c621f is that of 01c7772: the
commits between them change only documents and records.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`bench_symbol_cycles`) | at most 126,720 cycles | 48,275 | `signoff run --only lock,design,bench,coverage`, run `bench_tenth` | c4bfc19 |
| Bench runs on the RTL | every run passes | 19 of 19 items, with the ADC clock gap test and six clean starts timed against interface specification 3.3; the static echo starts and the `early_peak` case fail and run outside the run list as listed misses (rows `echo_start_decisions`, `early_peak_rotation`) | `signoff run --only lock,design,bench`, `make check-echo-starts`, `make check-early-peak`, run `bench_twelfth` | BENCH_COMMIT |
| Gate-level simulation (sign-off `gatesim`) | every bench run passes on both netlists from all four starts | 24 of 24 items on the synthesized and on the final netlist, from three random starts and from all ones | `make signoff`, run `release_first` | c8c621f |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 24 of 30 over all modules (80.0%, a pending row) and 18 of 20 in control logic (90.0%) on the RTL before it; 26 of 30 on release 1.0 | `signoff run --only mutants`, run `bench_tenth`; run `release_first` | c4bfc19; c8c621f |
| Coverage | 90% of lines and of branches | 98.4% of lines, 97.4% of branches by the design's own bench (`signoff run --only coverage`, 3 of 3 items) | runs `bench_tenth`, `bench_twelfth` | c4bfc19, d8f7f4a |
| Size | about 86,000 logic cells at `INTERP_TAPS` = 6 from the freeze on, against the first estimate of about 32,000 | 89,275 logic cells with every mend, every register kept for the `rtl` check (86,264 at the freeze) | run `route_tenth`; `synth_fifth` | df1a287; 4d1ca76 |
| Synthesized cells (sign-off `size`) | at most 96,000, 1.5 times the locked 64,000 | 94,861 cells in the synthesized netlist, counted by the project (sign-off's `size` not yet run on it; 92,460 on release 1.0) | run `route_tenth`; run `release_first` | df1a287; c8c621f |
| Die area (goal `die_area_um2`) | at most 9,520,000 um2 | the outline is the freeze's 3,084.48 um square die of release 1.0, where sign-off read 9,514,017 um2 | runs `bench_eighth`, `release_first` | 0c0efe6, c8c621f |
| Setup at the slow corner, after the clock trees | WNS no worse than -0.41 ns | met: -0.191 ns (TNS -1.421 ns) after the clock trees (placement parasitics) with the hold step that keeps slow-corner setup; -1.162 ns with the fast-corner hold step before it; release 1.0: -0.584 ns and -0.424 ns on the global routes | run `eco_eighth`; run `route_tenth`; runs `route_fourth`, `route_fifth` | 37f5aba; df1a287; ce47853, fdc63cf |
| Hold, slow and fast corners, after the clock trees | met | met at both corners, +0.131 ns slow and +0.099 ns fast (functional constraints, placement parasitics), the removal checks of `u_out` from the core reset under their proven exception | run `eco_eighth` | 37f5aba |
| Hold cells | under 8% of cell area | 3.45% of the final chip's standard-cell area | `make check-hold-area` in `make signoff`, run `release_first` | c8c621f |
| Skew within a shift group | 0.6 ns at every corner | sign-off's extraction: G0 0.454, G1 0.380, G2 0.417, G3 0.311 ns (slow), 0.342 ns or less (typical), 0.297 ns or less (fast) | `make shift-record`, run `release_first` | c8c621f |
| Clock-pin slew at the typical corner | 150 ps | sign-off `clocks` 50 of 50 items | `make signoff`, run `release_first` | c8c621f |
| Port budgets | ADC 55 ns input delay of 123 ns, output bus 13 ns of 32.8 ns, SPI 20 ns in and 25 ns out of 50 ns | every slack item passes, with `sdc` 42 of 42 and `constrained` 33 of 33 | `make signoff`, run `release_first` | c8c621f |
| Scan pad budgets | 16 ns in and 20 ns out of 40 ns, from `scan_clk` at its pad | met on the clock-tree database in shift and capture at the slow and fast corners (placement wires): inputs setup +3.063 ns and hold +1.260 ns at worst, outputs changing 4.57 to 12.72 ns after the edge; not measured on a routed chip, since none exists with these constraints (row `scan_pad_budgets_routed`) | run `sdc_test_second` | fb4f8e9 |
| `scan_en` change against the group clocks | 40 ns from the last fall and to the next rise of `scan_clk` | met at all 15,098 SCE pins at the slow and fast corners with sign-off's extraction | `make shift-record`, run `release_first` | c8c621f |
| Hold in shift at the fast corner | met on every chain link, links across groups included | every link met: worst +0.073 ns within a group (G0), +5.801 ns G3 to G2, +14.706 ns G2 to G1, +5.457 ns G1 to G0; sign-off's shift hold +0.073 ns | `make shift-record` and sign-off `slack`, run `release_first` | c8c621f |
| Scan chains | 8, lengths within one, G3 to G0 | 1,863 and 1,864 flops; every chain shifts its traced length on the final netlist | `make check-scan` in `make signoff`, run `release_first` | c8c621f |
| Starting utilization | 53% | 52.8% of the core less the keep-out | `make check-utilization` in `make signoff`, run `release_first` | c8c621f |
| Keep-out, pad sides, macro rows, layers, chains, groups | as planned | 162 of 162 checks pass | `make check-floorplan` in `make signoff`, run `release_first` | c8c621f |
| Global routing | no overflow | 0 overflow on the RTL with every mend with Metal3 at 0.45 and Metal5 at 0.05 (27.9% in use), 67 tracks at the earlier 0.50 and 0.15; release 1.0: 0 overflow (23.5% of Metal2 to Metal5 in use) | run `route_tenth`; runs `route_fourth`, `route_fifth` | df1a287; ce47853, fdc63cf |
| Detailed routing | no violation | sign-off `routing`: every item passes but the `tool:` row's; the router's last report of both patch rounds empty | `make signoff`, run `release_first`; run `eco_seventh` | c8c621f; 01c7772 |
| Signal layers | Metal1 to Metal5 | 0 of 112,268 routed signal nets above Metal5 (`make check-top-layer`) | `make signoff`, run `release_first` | c8c621f |
| Sign-off timing, four modes, three corners | no negative slack | all 72 slack items and all 37 electrical items pass: setup +0.037 ns at the slow corner (func, mbist), hold +0.011 ns in capture at the fast corner, recovery +2.026 ns and removal +0.254 ns at worst | `make signoff`, run `release_first` | c8c621f |
| Clock-domain crossings | every crossing listed | 13 of 13 items; `logic` passes in full, `rtl` included (6 of 6) | `make signoff`, run `release_first` | c8c621f |
| Memory BIST on the routed netlist | passes, and finds the injected stuck bit | `bist` and `bist_fault` pass from a random start and from all ones on the final `6_final.v`, 4 of 4 | `make check-bist-gates`, run `release_first` | c8c621f |
| Scan capture on the routed netlist | unloaded response equals an independent capture | 8 random patterns, 116,962 of 119,280 bits compared, 0 mismatches; 2,318 bits that rest on SRAM state left out and counted | `make check-scan` in `make signoff`, run `release_first` | c8c621f |
| Functional power and IR drop | 1.6% at the measured power (2% at 1.25 times) | 105.76 mW with the ten-frame workload; VDD 0.35% and VSS 0.28% at that power, fed from the core supply pads; 0.435% and 0.354% at 1.25 times | sign-off `power` and `ir`, `make shift-record`, run `release_first` | c8c621f |
| Shift-mode IR and current | 2% per core rail at 1.25 times shift power | VDD 0.355%, VSS 0.318% at 1.25 times 92.4 mW; estimated peak shift current 380 mA staggered against 1,166 mA with the groups clocked together | `make check-shift-ir` and `make shift-record`, run `release_first` | c8c621f |
| DRC, LVS | clean | LVS passes all 25 items; DRC finds only AFil.g2 in 3 and M1Fil.h in 1 of the 800 um windows over the empty keep-out (out of reach with the keep-out empty, run `fill_second`) | `make signoff`, run `release_first` | c8c621f |
| Keep-out in the final GDS | nothing drawn in it | ECO result: the box holds no shape but no-fill markers and the die outline | `make check-keepout`, run `eco_fourth` | 4955963 |
| Hand-off views | every view reads back | 19 of 19 read-backs pass on the ECO at 01c7772: LEF and netlist in OpenROAD, GDS in KLayout, Liberty and SPEF at each corner in OpenSTA with each mode's SDC, the timing read-backs equal to the flow's report (setup +0.037 ns slow, hold +0.011 ns capture fast) | `make handoff`, run `handoff_third` | 01c7772 |

## Status

Closed:

- The full-size RTL of every unit, with the nine macros and the pad ring, frozen at the fifth round, with the SPI target's release from the pad reset and the eight design faults of run `bench_seventh` mended since, and the faults of runs `bench_eighth`, `bench_ninth` and `bench_tenth` (the ADC clock gap) after them.
- The specification, the interface specification, the integration notes with the pad list, and the review table in `doc/`.
- The reference model, its generated cases and the testbench: 12 runs, 19 of 19 items pass on the RTL, each mended fault with a test that failed before its mend, and six clean starts timed against interface specification 3.3 (runs `bench_tenth`, `bench_twelfth`). The static echo starts and the `early_peak` case fail and run as listed misses (`make check-echo-starts`, `make check-early-peak`).
- Constraints for the four modes and for the flow; clock-domain crossings listed and passing sign-off's check.
- The flow from synthesis to the final GDS with seal ring and fill, the ECO stage and the hand-off views in make.
- Synthesis that keeps every register, so that sign-off's `rtl` check proves the final netlist equal to the RTL.
- On the release 1.0 chip (the RTL before the repairs): setup, hold, recovery, removal, slew and load at sign-off, every slack and electrical item passing in every mode at every corner (run `release_first`).
- On the release 1.0 chip: shift-mode hold on every chain link at the slow and fast corners, group skew at the three corners, the `scan_en` rule, and IR drop in function and in shift at 1.25 times, with sign-off's extraction (run `release_first`).
- On the release 1.0 chip: LVS, gate-level simulation on both netlists, power and IR drop at sign-off, the scan shift and capture test and memory BIST on the final netlist (run `release_first`).

Open, one row each in `signoff/pending` with its figure:

| Row | State |
|---|---|
| `noni_demod:routing:top_layer` | `tool:` row, see the sign-off command below; tried again with sign-off 1.6d in `make signoff` and in the release run at c8c621f, with the same 42 bond-pad ports (run `release_first`) |
| `noni_demod:drc` | AFil.g2 in 3 and M1Fil.h in 1 of the 800 um windows over the empty keep-out, which the fill cannot reach with the keep-out empty (run `fill_second`); no other rule fails (run `release_first`) |
| `noni_demod:mutants:all` | 24 of 30 mutants caught on the RTL with the ADC clock gap mend against 26, 18 of 20 in control logic (run `bench_tenth`). Survivors 1, 3, 16, 18, 22 and 27 are those of run `route_ninth`: 3, 18 and 27 changed no frame or register line in the runs repeated with them, 1 and 16 move soft bytes and NOISE by one step, which the specification does not fix to the LSB, and 22 changes nothing the specification defines within the bench's reach |
| `cell_count_plan` | 89,275 logic cells with every mend (run `route_tenth`) against the first estimate of 32,000; the specification takes about 86,000 as the planned size from the freeze on |
| `echo_start_decisions` | the static echo starts from power-up in 64QAM fail with wrong hard decisions in the frames sent alone after lock (7 wrong sign bytes of 768 at symbol 9 in `echo_start_1`); the leading-edge mend passed them but lost timing lock on a clean case and missed three acquisition limits there (first frame 17.82 symbols against 15), and was taken out (run `bench_eleventh`); the starts run in `make check-echo-starts`, outside the bench's run list (run `bench_twelfth`) |
| `early_peak_rotation` | the `early_peak` case (a carrier offset acquired with the lock peak 594 samples into its period, 64QAM) fails with 383 of 384 hard decisions right at symbol 9, its first frame, because the first common rotation after lock is measured across the lock's correction and taken; the skip that mended it failed `static_echo_2` in the bench on its own (symbol 12, 383 of 384) and `echo_start_1` together with the leading-edge echo mend, and was taken out; the case runs in `make check-early-peak`, outside the bench's run list (run `bench_twelfth`) |
| `mended_layout` | no finished chip holds the mends: the layout of d144382, the current RTL, went through two ECO rounds, each routed clean, and read -5.479 ns setup at the slow corner and -0.304 ns hold at the fast corner after the second (run `route_eleventh`); the third round and `make signoff` have not run; the last finished layout is release 1.0 at c8c621f, without the mends |
| `scan_pad_budgets_routed` | the scan pad budgets from the `scan_clk` pad were met on the clock-tree database of fb4f8e9 (run `sdc_test_second`) and are not measured on a routed chip |

Open without a row:

- The mended RTL's layout and its sign-off (row `mended_layout`). On the layout of d144382 (run `route_eleventh`) the first ECO round's fast-corner hold sessions put delay cells on paths that only the slow corner times, 12 of them on the worst offset search path, and its routed result read -8.619 ns (run `eco_eighth`); the tree stage's hold step did the same (-1.162 ns after the trees, run `route_tenth`). Both now load the slow corner with the fast one and leave the divided clocks to a fast session of their own. The tree stage then read -0.191 ns, and a probe of one ECO session gave -4.056 ns against -6.996 ns on the same input (run `eco_eighth`), but no layout has been routed with the change: the global route after that tree stage stopped with one track of overflow on Metal3 (GRT-0116), where the same placement with the old hold step had none. The same probe still added about 2,340 delay cells for 2,760 endpoints under the 0.1 ns hold margin at the fast corner, and the worst paths launch 1.7 to 2.45 ns after their capture clocks within one unit; neither cause was traced. The second ECO round read -5.479 ns routed against -2.512 ns in its session. The third round, the final layout, `make signoff`, the shift record and the hand-off views have not run on any mended RTL, so no sign-off figure of it exists, and the layout rows of the targets table are those of the release 1.0 chip unless they name `route_ninth`, `route_tenth` or `route_eleventh`.
- The ECO sessions and reports print, beside the timer's violator lists, one line a check that begins `electrical`: the timer counts antenna diodes as loads, and sign-off's electrical check leaves them aside, so the fanout line gives the misses over the limit of 8 without the diodes; the slew and load lines set apart the 12 pads' pins to their ports, which the sign-off configuration holds to the pads' tables at the board load (`[[timing.macro_pin]]`). On the first ECO round of the mended RTL every fanout miss that the timer reports is one of antenna diodes (run `route_eleventh`).
- `runs/signoff.csv`, which sign-off's `record` group holds a run's figures to, gives the figures of the release 1.0 chip's sign-off at c8c621f (run `release_first`). No sign-off of the current RTL exists, so a `make signoff` of the mended RTL will fail `record` until a sign-off of it renews the file.
- The scan pad budgets of the release 1.0 chip were counted from the group-root muxes, not from the `scan_clk` pad. They are now timed from the pad and met on the clock-tree database of the RTL before the repairs, where the core side of the `spi_cs_n` synchronizer had to move into G3 (run `sdc_test_second`); their row `scan_pad_budgets_routed` stays until a routed chip is judged.
- Weaknesses found with the `early_peak` case (runs `bench_eleventh`, `bench_twelfth`): the `early_peak` case fails on one carrier of one frame, and of 32 tried starts with early lock peaks only two failed, both with one data seed; one start with its lock peak at position 418 gave CSI below half its expected value in its first two frames, NOISE_A reading 1,754 on a noise-free channel, with and without the rotation skip, and was not run with the leading-edge mend's noise reload.
- Weaknesses found while mending the faults and not mended: acquisition on some noise-free static channels (two seeds of the `quiet` case gave no frame within 19 symbols, and an echo of 0.7 at 20 samples gave no timing lock within 22 symbols), and a bench whose new stream case failed when a trial added 8 cycles to the time filter's pass (runs `bench_seventh`, `synth_sixth`). After the acquisition mend, the first frame of a branch came up to 0.27 symbol later than before the echo mend in 5 of 28 trial starts, one echo start at 20 samples and 0.7 sent a first frame with 4 wrong magnitude bits, and `bench_symbol_cycles` rose from 45,702 to 48,275 for a cause not traced (run `bench_ninth`). After the ADC clock gap mend, one lost ADC sample drops timing lock and costs about nine milliseconds without output, an extra ADC edge is not detected, and the correlator's running sums are not cleared at a gap (run `bench_tenth`).
- The timing-driven placement left the CI's early check with an exception between the ADC and SPI clocks that matched no path, because the chains are stitched by position. Each such exception now also takes the crossing with clk, and the early check passes all 3 exception items on that placement (run `route_ninth`).

Besides these, the bench takes about 580 s of processor time on the RTL
against an aim of 40 s, because each run needs about 11 ms of simulated time
to reach its first frame (run `release_first`); the runs took 1,185 s in all on the current RTL (run `bench_tenth`). CI runs the bench, mutant and
coverage checks side by side with the flow through global placement, and
took 2,814 s on the last landing (0f2ff6b) against its aim of 20 minutes.
It is bound by the mutant check, which took 9,659 s into `make signoff` on
eight threads (run `release_first`). Hold in capture at the fast corner is
met by 0.011 ns only, the thinnest margin on the chip.

## Release notes

### Release 1.0

Release 1.0 is commit c8c621f. It holds the frozen fifth RTL round
(738053a) with the SPI reset change since, and everything that builds and
judges it:

- the RTL, the testbench, the reference model and its generated cases
- the constraints of the four modes and of the flow
- the flow from synthesis to the final GDS with seal ring and fill, the ECO stage, `make signoff` and `make handoff`
- the specification, the interface specification, the integration notes with the pad list, and the review table
- the run records and the runs table in `runs/`

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and the mode
constraints) are built by `make handoff` from the routed database that
`HANDOFF_RESULTS` names. They were read back from the ECO at 01c7772,
whose chip is the release's, where 19 of 19 read-backs pass (run
`handoff_third`).

| Item | Verdict |
|---|---|
| `make signoff` at c8c621f | SIGNOFF FAIL, on `record` alone (a stale figures file, renewed since); `drc` and `routing` open on their pending rows; every other group passes (run `release_first`) |
| `signoff run signoff/noni_demod.toml --release` at c8c621f | SIGNOFF FAIL: `drc` and `routing` on the items of their pending rows, which a release may not leave open, and `record` on the stale figures file; every other group passes (run `release_first`) |

Release 1.0 is not signed off. Its open rows were
`noni_demod:routing:top_layer` (a `tool:` row), `noni_demod:drc`,
`placed_setup_within_5pct` and `cell_count_plan`, and the `record` group's
stale figures file, renewed after the release commit. Setup after the trees
is within its target on the current RTL's tree stage (run `eco_eighth`), so
`placed_setup_within_5pct` has left `signoff/pending`.

## Tools

The project needs the installed tools below and builds from its own checkout.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: only `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with slang | synthesis through routing, and the project's layout checks |
| Verilator | the testbench, under `signoff`, and the scan shift simulation |
| Icarus Verilog | the four-state checks after reset and in the scan shift simulation |
| SymbiYosys with Yices | the proofs of timing exceptions (`make check-proofs`) |
| KLayout | the seal ring, fill, GDS and the layout picture |
| Python 3 with NumPy | the reference model and the analysis scripts |

The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Sign-off command

`signoff` is a tool this project needs, and only `SIGNOFF PASS` signs the
design off. While any row stays in `signoff/pending` the chip is not signed
off. One of its items cannot serve this chip: the routing check counts the
42 signal ports, which the kit's bond pads put on TopMetal2, against the
Metal5 limit. That item stays open with a row starting with `tool:` in
`signoff/pending` (`noni_demod:routing:top_layer`), and the project's own
`make check-top-layer` stands in for it by checking that no routed signal
wire lies above Metal5.

## Use

The test command is `.ci/run`, which CI runs on every landing (also
`make ci`). It runs, in order:

    signoff run signoff/noni_demod.toml --only lock,design,bench   # beside the rest
    signoff run signoff/noni_demod.toml --only mutants             # beside the rest
    signoff run signoff/noni_demod.toml --only coverage            # beside the rest
    make check-proofs
    make check-echo-starts
    make check-early-peak
    make place-global
    make check-floorplan-global
    make early-global

Other targets:

| Command | Result |
|---|---|
| `make stimulus` | regenerates `tests/cases/` from the reference model |
| `make check-proofs` | proves the timing exceptions that need a proof (`formal/`), each also on a copy with a planted fault that must fail |
| `make check-echo-starts` | plays the three static echo starts, each in a run of its own, and passes only while each fails in the way that the row `echo_start_decisions` lists (a listed miss); fails once they pass or fail otherwise |
| `make check-early-peak` | plays the `early_peak` case alone and passes only while it fails in the way that the row `early_peak_rotation` lists (a listed miss); fails once it passes or fails otherwise |
| `make place` | synthesis through detailed placement, with the scan chains, in `build/flow/` |
| `make cts`, `make grt`, `make route`, `make final` | clock trees, global routing with the shift-group balance and repair, detailed routing, and the final GDS with seal ring and fill |
| `make eco-balance` | shift-group balance on the routed chip with its extraction, in the flow variant `eco_balance` (not run yet) |
| `make eco` | the ECO stage on the routed chip in three rounds, flow variants `eco`, `eco2` and `eco3` (`make eco1`, `eco2`, `eco3` stop after one). The first extracts the routed chip as sign-off does, rebuilds reset trees, sets the capture clock offset and repairs slew, load, setup and hold in every mode, hold at the fast corner with the slow one loaded and then for the divided clocks at the fast corner alone, shift hold by delay cells on the scan inputs alone, with no delay cell and neither of the two smallest buffers used as a buffer. The second and third are patch rounds (`flow/eco_patch.tcl`) on the last round's extraction: after fast-corner hold surveys of the four modes they resize cells with room in their rows, make delay cells buffers, buffer weak drivers of long routed nets beside them, and buffer SRAM outputs over their limits in the free sites nearest their pins. Each round reroutes with antenna rounds and fills in a session of its own; the last round's result gets the flow's final report and the final GDS with seal ring and fill (runs `eco_fourth`, `eco_fifth`, `eco_sixth`, `eco_seventh`) |
| `make signoff` | everything to the final GDS, then `signoff run` and the project's own checks (hours; outside CI) |
| `make handoff` | GDS, LEF, Liberty (slow, fast), netlist, SPEF (slow, typical, fast) and the mode constraints, from the database that `HANDOFF_RESULTS` names, then `make check-handoff` (run `handoff_first`) |
| `make check-handoff` | reads every hand-off view back in OpenROAD, OpenSTA and KLayout, and fails on any error, warning, unannotated net or missing file |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-targets` | four-state outputs after reset, utilization, hold-cell area, group skew, scan shift, shift-mode IR, `scan_en` timing, signal layers of the routed chip, memory BIST on the routed netlist |
| `make check-bad-inputs`, `make check-bad-inputs-routed` | show that the project's own checks refuse bad inputs, on the placed and on the routed chip |
| `make report-placed` | slow-corner timing of the placed database |
| `make picture`, `make picture-final` | the placed and the routed layout pictures in `runs/` |

A stage is redone when the content of its inputs changes.

## RTL freeze

The RTL is frozen at commit 738053a, the fifth RTL round. From there on an
RTL change needs a reason from a report, a review finding or a failing test,
written in its commit message. At the freeze, synthesis gives the outline
below (`scripts/count_cells.py`, run `synth_fifth`).

| Figure | Value |
|---|---|
| Standard-cell area, logic and flops without buffers and ties | 1,366,880 um2 |
| Added by the scan flops | 216,001 um2 |
| Macro area (nine SRAMs) | 1,149,694 um2 |
| Core | 2,358.72 um square, with a keep-out of about 590 um square in its north-east corner |
| Starting utilization of the core less the keep-out | 52.4% |
| Die, with the pad ring | 3,084.48 um square, 9,514,017 um2 |

