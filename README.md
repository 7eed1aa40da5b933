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
the RTL before every repair described below.

The chip is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command signs it off, and it is not signed off while any row stays in
`signoff/pending`.

The RTL holds every repair made since release 1.0, each with a testbench
case that failed before its repair: stale and lost transform windows after
an output hold, a symbol sent twice when its branch loses lock, TMCC
decoding while the branches take turns, the sign of the 16QAM and 64QAM
magnitude bits, the common phase of the channel estimate, the range of the
noise estimate, the output pins' edge at the output reset, the memory
wrappers' check at a pad reset, the TMCC frame index and TMCC_INFO after
lost symbols, acquisition on a clean signal, timing after an ADC clock gap
(runs `bench_seventh` to `bench_tenth`), the window placement on a static
echo, and the frequency loop's common rotations after lock (runs
`bench_thirteenth`, `bench_fourteenth`).

The window is placed from the leading edge of a correlation profile
smoothed over symbols, and acquisition accepts peaks five to eight samples
apart only when both are strong. A common rotation is added to the
frequency word only when the word held still over both of its windows, and
the estimator stores its first pilots from a window without a step of the
word. The four static echo starts, the `early_peak` case and the
`bist_reacquire` case (the same channel acquired again after a memory BIST)
check every frame from the first after lock and run in the bench's run
list. The bench passes 19 of 19 items, and clean acquisition meets
interface specification 3.3 on all 24 clean cases of eight seeds a
modulation (run `bench_fifteenth`). The leading-edge profile adds 597 flops
to each correlator and takes the starting utilization to 55.8% against the
target of 53%, a listed miss (row `starting_utilization`).

**No layout of the current RTL has been finished.** The last finished
layout is the release 1.0 chip of c8c621f, which has none of the repairs,
and it is the chip that the hand-off views describe. The layout of the
current RTL was started from a clean build in run `route_twelfth`. Its tree
stage meets the setup target (-0.384 ns at the slow corner) and its first
global route ended with no overflow, but after the shift-group balance on
the global routes the four groups' functional clocks reached 5.7 to 8.8 ns
and the setup repair there ended at -2.633 ns; the rest of that stage,
detailed routing, the ECO rounds and sign-off had not run when this was
written. `make signoff` has not been seen to run to its end on any RTL after
release 1.0, so the sign-off rows of the targets table that name c8c621f
are of the release 1.0 chip.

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
| Throughput (`bench_symbol_cycles`) | at most 126,720 cycles | 47,043 | `signoff run --only lock,design,bench`, run `bench_fifteenth` | 249e639 |
| Bench runs on the RTL | every run passes | 19 of 19 items, with the four static echo starts, `early_peak` and `bist_reacquire` judged from the first frame after lock, the ADC clock gap test and six clean starts timed against interface specification 3.3 | `signoff run --only lock,design,bench`, run `bench_fifteenth` | 249e639 |
| Gate-level simulation (sign-off `gatesim`) | every bench run passes on both netlists from all four starts | 24 of 24 items on the synthesized and on the final netlist, from three random starts and from all ones | `make signoff`, run `release_first` | c8c621f |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | not run on the current RTL; 24 of 30 over all modules (80.0%, a pending row) and 18 of 20 in control logic (90.0%) on the RTL of c4bfc19; 26 of 30 on release 1.0 | `signoff run --only mutants`, run `bench_tenth`; run `release_first` | c4bfc19; c8c621f |
| Coverage | 90% of lines and of branches | 98.4% of lines, 97.7% of branches by the design's own bench (`signoff run --only coverage`, 3 of 3 items) | `signoff run --only coverage`, run `bench_fifteenth` | 249e639 |
| Size | about 86,000 logic cells at `INTERP_TAPS` = 6 from the freeze on, against the first estimate of about 32,000 | 92,689 logic cells with every repair, every register kept for the `rtl` check (89,275 on 8f55885, 86,264 at the freeze) | run `bench_fifteenth`; `synth_fifth` | 249e639; 4d1ca76 |
| Synthesized cells (sign-off `size`) | at most 96,000 cells, buffers and ties aside, 1.5 times the locked 64,000 | sign-off `size` passes, 2 of 2 items: 92,663 cells, buffers and ties aside (98,381 with them) | `signoff run --only size`, run `bench_fifteenth` | 249e639 |
| Die area (goal `die_area_um2`) | at most 9,520,000 um2 | the outline is the freeze's 3,084.48 um square die of release 1.0, where sign-off read 9,514,017 um2 | runs `bench_eighth`, `release_first` | 0c0efe6, c8c621f |
| Setup at the slow corner, after the clock trees | WNS no worse than -0.41 ns | met on the current RTL's tree stage: -0.384 ns (TNS -9.910 ns, placement parasitics) with the groups' functional clocks aligned and the rebuffer chains taken out; -2.231 ns before both; release 1.0: -0.584 ns, and -0.424 ns on the global routes | run `route_twelfth`; runs `route_fourth`, `route_fifth` | 72a0181; ce47853, fdc63cf |
| Hold, slow and fast corners, after the clock trees | met | slow corner +0.093 ns on the current RTL's tree stage (placement parasitics); the fast corner was read only by the hold steps' own repair, which ended at its 0.1 ns margin with both corners loaded and at +0.158 ns for the divided clocks | run `route_twelfth` | 72a0181 |
| Hold cells | under 8% of cell area | 3.45% of the final chip's standard-cell area | `make check-hold-area` in `make signoff`, run `release_first` | c8c621f |
| Skew within a shift group | 0.6 ns at every corner | sign-off's extraction: G0 0.454, G1 0.380, G2 0.417, G3 0.311 ns (slow), 0.342 ns or less (typical), 0.297 ns or less (fast) | `make shift-record`, run `release_first` | c8c621f |
| Clock-pin slew at the typical corner | 150 ps | sign-off `clocks` 50 of 50 items | `make signoff`, run `release_first` | c8c621f |
| Port budgets | ADC 55 ns input delay of 123 ns, output bus 13 ns of 32.8 ns, SPI 20 ns in and 25 ns out of 50 ns | every slack item passes, with `sdc` 42 of 42 and `constrained` 33 of 33 | `make signoff`, run `release_first` | c8c621f |
| Scan pad budgets | 16 ns in and 20 ns out of 40 ns, from `scan_clk` at its pad | met on the clock-tree database in shift and capture at the slow and fast corners (placement wires): inputs setup +3.063 ns and hold +1.260 ns at worst, outputs changing 4.57 to 12.72 ns after the edge; not measured on a routed chip, since none exists with these constraints (row `scan_pad_budgets_routed`) | run `sdc_test_second` | fb4f8e9 |
| `scan_en` change against the group clocks | 40 ns from the last fall and to the next rise of `scan_clk` | met at all 15,098 SCE pins at the slow and fast corners with sign-off's extraction | `make shift-record`, run `release_first` | c8c621f |
| Hold in shift at the fast corner | met on every chain link, links across groups included | every link met: worst +0.073 ns within a group (G0), +5.801 ns G3 to G2, +14.706 ns G2 to G1, +5.457 ns G1 to G0; sign-off's shift hold +0.073 ns | `make shift-record` and sign-off `slack`, run `release_first` | c8c621f |
| Scan chains | 8, lengths within one, G3 to G0 | 1,863 and 1,864 flops; every chain shifts its traced length on the final netlist | `make check-scan` in `make signoff`, run `release_first` | c8c621f |
| Starting utilization | 53% | 55.8% of the core less the keep-out at synthesis and 55.9% on the floorplan, a listed miss (row `starting_utilization`); 52.8% on release 1.0 | `make check-utilization`, run `bench_fifteenth`; run `release_first` | 249e639; c8c621f |
| Keep-out, pad sides, macro rows, layers, chains, groups | as planned | 162 of 162 checks pass | `make check-floorplan` in `make signoff`, run `release_first` | c8c621f |
| Global routing | no overflow | 0 overflow at the first global route of the current RTL, 29.23% of Metal2 to Metal5 in use; the grt stage's later routes had not ended (run `route_twelfth`); 0 overflow on release 1.0 (23.5% in use) | run `route_twelfth`; runs `route_fourth`, `route_fifth` | 72a0181; ce47853, fdc63cf |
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

- The full-size RTL of every unit, with the nine macros and the pad ring, frozen at the fifth round, with the SPI target's release from the pad reset and every repair listed above since.
- The specification, the interface specification, the integration notes with the pad list, and the review table in `doc/`.
- The reference model, its generated cases and the testbench: 12 runs, 19 of 19 items pass on the RTL, each repaired fault with a case that failed before its repair, six clean starts timed against interface specification 3.3, and the static echo, `early_peak` and `bist_reacquire` starts judged from the first frame after lock (runs `bench_thirteenth`, `bench_fourteenth`).
- Constraints for the four modes and for the flow; clock-domain crossings listed and passing sign-off's check.
- The flow from synthesis to the final GDS with seal ring and fill, the ECO stage and the hand-off views in make.
- Synthesis that keeps every register, so that sign-off's `rtl` check proves the final netlist equal to the RTL.
- On the release 1.0 chip (the RTL before the repairs): setup, hold, recovery, removal, slew and load at sign-off, every slack and electrical item passing in every mode at every corner, shift-mode hold on every chain link, group skew at the three corners, the `scan_en` rule, IR drop in function and in shift at 1.25 times, LVS, gate-level simulation on both netlists, power, the scan shift and capture test and memory BIST on the final netlist (run `release_first`).

Open, one row each in `signoff/pending` with its figure:

| Row | State |
|---|---|
| `noni_demod:routing:top_layer` | `tool:` row, see the sign-off command below; tried again with sign-off 1.6d in `make signoff` and in the release run at c8c621f, with the same 42 bond-pad ports (run `release_first`) |
| `noni_demod:drc` | AFil.g2 in 3 and M1Fil.h in 1 of the 800 um windows over the empty keep-out, which the fill cannot reach with the keep-out empty (run `fill_second`); no other rule fails (run `release_first`) |
| `noni_demod:mutants:all` | 24 of 30 mutants caught on the RTL of c4bfc19 against 26, 18 of 20 in control logic (run `bench_tenth`); not run on the current RTL. Survivors 1, 3, 16, 18, 22 and 27 are those of run `route_ninth`: 3, 18 and 27 changed no frame or register line in the runs repeated with them, 1 and 16 move soft bytes and NOISE by one step, which the specification does not fix to the LSB, and 22 changes nothing the specification defines within the bench's reach |
| `cell_count_plan` | 92,689 logic cells with every repair on 249e639 (run `bench_fifteenth`), where sign-off's `size` passes against the first estimate of 32,000; the specification takes about 86,000 as the planned size from the freeze on |
| `mended_layout` | no finished chip holds the repairs; the layout of 249e639 (run `route_twelfth`) passed its tree stage at -0.384 ns and its first global route with no overflow, and read -2.633 ns after the setup repair on the global routes; detailed routing, the ECO rounds and `make signoff` have not run on it; the last finished layout is release 1.0 at c8c621f |
| `scan_pad_budgets_routed` | the scan pad budgets from the `scan_clk` pad were met on the clock-tree database of fb4f8e9 (run `sdc_test_second`) and are not measured on a routed chip |

Open without a row:

- The layout of the current RTL and its sign-off (row `mended_layout`). The grt stage's shift-group balance on the global routes put 1,564 stages in 385 chains and left the groups' functional clocks 5.7 to 8.8 ns deep before their alignment, and the setup repair on those routes ended at -2.633 ns on the offset search (run `route_twelfth`); the cause lies in that balance and was not mended. On the earlier layout of d144382 (run `route_eleventh`) the second ECO round read -5.479 ns setup at the slow corner and -0.304 ns hold at the fast corner once routed. The hold steps of the tree stage and of the first ECO round now load the slow corner with the fast one and leave the divided clocks to a fast session of their own (run `eco_eighth`). Hold repair still adds about 2,340 delay cells in one ECO session, and the worst paths launch 1.7 to 2.45 ns after their capture clocks within one unit; neither cause was traced.
- The ECO sessions and reports print, beside the timer's violator lists, one line a check that begins `electrical`: the timer counts antenna diodes as loads, and sign-off's electrical check leaves them aside, so the fanout line gives the misses over the limit of 8 without the diodes; the slew and load lines set apart the 12 pads' pins to their ports, which the sign-off configuration holds to the pads' tables at the board load (`[[timing.macro_pin]]`).
- `runs/signoff.csv`, which sign-off's `record` group holds a run's figures to, gives the figures of the release 1.0 chip's sign-off at c8c621f (run `release_first`). A `make signoff` of the current RTL will fail `record` until a sign-off of it renews the file.
- The scan pad budgets are timed from the `scan_clk` pad and were met on a clock-tree database (run `sdc_test_second`); their row stays until a routed chip is judged.
- Weaknesses found and not mended: two seeds of the `quiet` case gave no frame within 19 symbols, and an echo of 0.7 at 20 samples gave no timing lock within 22 symbols (run `bench_seventh`). One lost ADC sample drops timing lock and costs about nine milliseconds without output, an extra ADC edge is not detected, and the correlator's running sums are not cleared at a gap (run `bench_tenth`). Acquisition still locks on a pair of false peaks within four samples, as it did before the leading-edge placement, and a wide pair of strong false peaks would lock as well; a scratch model gave one false lock in 312 drawn echo starts (run `bench_thirteenth`). One seed of the `echo_start_4` channel sent no paired frame before symbol 20, and the `bist_reacquire` channel read NOISE of 700 to 1,600 in the first frame after the BIST with several seeds on the RTL of 8f55885, which no check judges (run `bench_fourteenth`). The 32 drawn echo starts of run `bench_eleventh` were not run again on the current RTL.

Besides these, the bench takes 2,685 s (run `bench_fifteenth`) of processor time on the RTL
against an aim of 40 s, because each run needs about 11 ms of simulated
time to reach its first frame, and the lock starts about 120 ms. CI runs
the bench, mutant and coverage checks side by side with the flow through
global placement, and is bound by the mutant check (7,198 s on the landing
of 8f55885, against an aim of 20 minutes). Hold in capture at the fast
corner is met by 0.011 ns only on the release 1.0 chip, the thinnest margin
on that chip.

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
    make place-global
    make check-floorplan-global
    make early-global

Other targets:

| Command | Result |
|---|---|
| `make stimulus` | regenerates `tests/cases/` from the reference model |
| `make check-proofs` | proves the timing exceptions that need a proof (`formal/`), each also on a copy with a planted fault that must fail |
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

