# Noni-DEMOD

Noni-DEMOD is a two-branch diversity demodulator for one-segment ISDB-Tsb
(mode 3) in car radios, built as one flat chip in IHP SG13G2 with a 60-pad
ring. Each branch captures 10-bit I/Q from its tuner at 4.064 MSa/s,
decimates, derotates and finds symbol timing. One shared 1,024-point
transform, two channel estimators with noise estimates, a shared frequency
interpolator and a maximal-ratio combiner deliver soft decisions with CSI on
an 8-bit bus. The core clock is 121.905 MHz. The chip holds nine SRAM macros,
staggered-shift full scan and memory BIST.

![Routed chip, ECO result](runs/routed_small.png)

The picture shows the final chip of `make signoff` at 2994d3d: the rebuild
of the current RTL after its three ECO rounds, routed with its antenna
diodes, filled and sealed (run `eco_seventh`).

The chip is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command signs it off, and it is not signed off while any row stays in
`signoff/pending`. The RTL is frozen at its fifth round, with one change
since, which makes the SPI target ignore a frame that is under way when the
pad reset ends. The flow matches sign-off's wire RC, keeps every register
for the `rtl` check, balances the shift groups and aligns the functional
clocks on the global routes, builds the reset trees by position and feeds
the grid from every core supply pad. Its ECO stage then runs three rounds on
the routed chip: one repair round of every mode at both corners, and two
patch rounds that keep the routed wires (they resize cells, make delay cells
buffers, and buffer weak drivers of long routed nets and SRAM outputs over
their limits) and are timed on the last round's extraction throughout.

`make signoff` has reached its sign-off run from a clean checkout for the
first time, at 2994d3d (build folder started empty, eight flow threads,
resumed from the build folder after each stop; sign-off on six cores; run
`eco_seventh`). When this was written every group of that run had ended
but the mutant, level, goal, fault and record checks, and it cannot end
better than SIGNOFF FAIL, which two groups give:
`electrical`, where one SRAM output, `u_chest_a/u_hist0_ram/u_macro/A_DOUT[16]`,
drives 77.52 fF against its view's 64 fF at the slow corner in every mode,
and `slack`, whose pending row sign-off asks to remove because every slack
item passes. Every other group passes or fails only on its pending row:
`routing` on the `tool:` row and `drc` on the keep-out's density windows.
LVS, gate-level simulation on both netlists, power, IR drop and the logic
checks pass in full.

The patch rounds now buffer such an SRAM output in the free sites nearest
its pin (01c7772). The ECO at that commit, run again from the same build's
first round, passes every slack and every electrical item at sign-off
(setup +0.037 ns at the slow corner, hold +0.011 ns in capture at the fast
corner), so both rows are gone from `signoff/pending`. Its own
`make signoff` was under way when this was written, and the release run
with `--release` has not been made.

## Targets and results

The table gives every target of the specification and of
`signoff/noni_demod.limits.toml` against the latest measurement. The
commit is the one that the run measured, as the runs table (`runs/runs.rst`)
or the run's record gives it. Runs on pass D give 738053a, the frozen RTL
that pass D was built from.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`bench_symbol_cycles`) | at most 126,720 cycles | 45,254 | `signoff --only lock,design,bench` | bd63ccb |
| Bench runs on the RTL | every run passes | 19 of 19 items, with the runs `reset_edges`, `alternate` and `mirror` | `signoff --only lock,design,bench,coverage`, run `bench_sixth` | 889554b |
| Gate-level simulation (sign-off `gatesim`) | every bench run passes on both netlists from all four starts | 24 of 24 items pass on the synthesized netlist and on the final netlist of `make signoff` at 2994d3d, from three random starts and from all ones (8,381 s into the run, six cores) | `make signoff`, run `eco_seventh` | 2994d3d |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 26 of 30, 18 of 20, with the bench runs `alternate` and `mirror` | `signoff --only mutants`, run `bench_sixth` | 79417c1 |
| Coverage | 90% of lines and of branches | 98.3% of lines, 97.0% of branches by the design's own bench | `signoff --only coverage`, run `bench_sixth` | 889554b |
| Size | about 86,000 logic cells at `INTERP_TAPS` = 6 from the freeze on, against the first estimate of about 32,000 | 87,079 logic cells, with every register kept for the `rtl` check (86,264 at the freeze) | runs `rtl_check_first`, `route_fourth`; `synth_fifth` | ce47853; 4d1ca76 |
| Synthesized cells (sign-off `size`) | at most 96,000, 1.5 times the locked 64,000 | 91,572 at the freeze, 92,425 with every register kept | runs `synth_fifth`, `rtl_check_first` | 4d1ca76, ff9f10c |
| Die area (goal `die_area_um2`) | at most 9,520,000 um2 | 9,514,017 um2, 3,084.48 um square | `scripts/count_cells.py`, run `synth_fifth`; unchanged in run `route_fourth` | 4d1ca76 |
| Setup at the slow corner, after the clock trees | WNS no worse than -0.41 ns | -0.584 ns with wire RC matched to sign-off (placement estimate); on the global routes -0.424 ns after balance, alignment, rebuilt reset trees, setup and hold repair, 2.1 ns of the worst path being a chain of rebuffer cells that the repair strung | runs `route_fourth`, `route_fifth` | ce47853, fdc63cf |
| Hold, slow and fast corners, after the clock trees | met | met with 0.1 ns margin after repair | run `route_second` | 738053a |
| Hold cells | under 8% of cell area | 3.45% on the ECO's routed result (2.53% on the clock-tree database, run `route_fourth`) | `make check-hold-area`, run `eco_fourth` | 4955963 |
| Skew within a shift group | 0.6 ns at every corner | ECO result with sign-off's extraction: G0 0.569, G1 0.402, G2 0.392, G3 0.320 ns (slow), 0.295 ns or less (typical), 0.254 ns or less (fast) | `make check-group-skew`, run `eco_fourth` | 4955963 |
| Clock-pin slew at the typical corner | 150 ps | sign-off `clocks` 50 of 50 items on the final chip of `make signoff` (58.9 ps on pass D, run `route_third`) | `make signoff`, run `eco_seventh` | 2994d3d |
| Port budgets | ADC 55 ns input delay of 123 ns, output bus 13 ns of 32.8 ns, SPI 20 ns in and 25 ns out of 50 ns, scan pads 16 ns in and 20 ns out of 40 ns | every slack item passes on the final chip of `make signoff`, with `sdc` 42 of 42 and `constrained` 33 of 33 | `make signoff`, run `eco_seventh` | 2994d3d |
| `scan_en` change against the group clocks | 40 ns from the last fall and to the next rise of `scan_clk` | met at every SCE pin of the ECO result with sign-off's extraction at the slow and fast corners | `make check-scan-en`, run `eco_fourth` | 4955963 |
| Hold in shift at the fast corner | met on every chain link, links across groups included | final chip of `make signoff`: every sign-off hold item met; +0.073 ns in shift at the fast corner by the flow's report, the same at 01c7772 | sign-off slack, run `eco_seventh` | 2994d3d; 01c7772 |
| Scan chains | 8, lengths within one, G3 to G0 | 1,859 and 1,860 flops, every chain shifts its traced length on the ECO result's netlist | `make check-scan`, run `eco_fourth` | 4955963 |
| Starting utilization | 53% | 52.7% of the core less the keep-out | `scripts/count_cells.py`, run `route_fourth` | ce47853 |
| Keep-out, pad sides, macro rows, layers, chains, groups | as planned | 162 of 162 checks pass, rows one site short of the keep-out | `make check-floorplan`, run `route_fourth` placement | ce47853 |
| Global routing | no overflow | 0 overflow (23.5% of Metal2 to Metal5 in use) | runs `route_fourth`, `route_fifth` | ce47853, fdc63cf |
| Detailed routing | no violation | patch round (trial): 263 nets routed again with one antenna round of 1 net, and 100 violations left on the `scan_clk` pad's net after its new pad buffer (shorts to VDD and VSS), so sign-off's `routing` fails there; the third repair round's report is empty, and sign-off's `routing` rules, opens and shorts were clean on the second repair round | runs `eco_sixth`, `eco_fifth`, `eco_fourth` | 15fd0db; 7b5080a; f020054 |
| Signal layers | Metal1 to Metal5 | 0 of 112,368 routed signal nets above Metal5 on the ECO result (`make check-top-layer`) | run `eco_fourth` | 4955963 |
| Sign-off timing, four modes, three corners | no negative slack | final chip of `make signoff` at 2994d3d: all 72 slack items pass (setup +0.053 ns at the slow corner in func and mbist, hold +0.011 ns in capture at the fast corner, by the flow's report); electrical 29 of 37, the one miss `u_chest_a/u_hist0_ram/u_macro/A_DOUT[16]`, 77.52 fF against 64 fF at the slow corner, in every mode. At 01c7772, with that output buffered: all 72 slack and all 37 electrical items pass (setup +0.037 ns) | `make signoff`; `signoff --only timing`; run `eco_seventh` | 2994d3d; 01c7772 |
| Clock-domain crossings | every crossing listed | 13 of 13 items; `logic` passes in full, `rtl` included (6 of 6), on the final chip of `make signoff` | `make signoff`, run `eco_seventh` | 2994d3d |
| Memory BIST on the routed netlist | passes, and finds the injected stuck bit | `bist` and `bist_fault` pass from a random start and from all ones on the ECO result's `6_final.v`, 4 of 4 | `make check-bist-gates`, run `eco_fourth` | 4955963 |
| Scan capture on the routed netlist | unloaded response equals an independent capture | ECO result: 8 random patterns, 116,962 of 119,280 bits compared, 0 mismatches; 2,318 bits that rest on SRAM state left out and counted | `make check-scan`, run `eco_fourth` | 4955963 |
| Functional power and IR drop | 1.6% at the measured power (2% at 1.25 times) | patch round (trial): 106.28 mW with the ten-frame workload, VDD 0.367% and VSS 0.302% at that power, fed from the core supply pads; second repair round 106.28 mW, 0.366% and 0.302% (run `eco_fifth`); pass D 0.668% and 0.685% at 1.25 times | sign-off power and ir, runs `eco_sixth`, `eco_fifth`, `shift_record_first` | 15fd0db; f020054; 738053a |
| Shift-mode IR and current | 2% per core rail at 1.25 times shift power | ECO result with sign-off's extraction: VDD 0.352%, VSS 0.315% at 1.25 times 92.4 mW; pass D 0.741% and 1.052% | `make check-shift-ir`, run `eco_fourth`; run `shift_record_first` | 4955963; 738053a |
| DRC, LVS | clean | final GDS of `make signoff`: LVS passes all 25 items; DRC finds only AFil.g2 in 3 and M1Fil.h in 1 of the 800 um windows over the empty keep-out (out of reach with the keep-out empty, run `fill_second`) | `make signoff`, run `eco_seventh` | 2994d3d |
| Keep-out in the final GDS | nothing drawn in it | ECO result: the box holds no shape but no-fill markers and the die outline | `make check-keepout`, run `eco_fourth` | 4955963 |
| Hand-off views | every view reads back | 19 of 19 read-backs pass on the ECO at 01c7772: LEF and netlist in OpenROAD, GDS in KLayout, Liberty and SPEF at each corner in OpenSTA with each mode's SDC, the timing read-backs equal to the flow's report (setup +0.037 ns slow, hold +0.011 ns capture fast) | `make handoff`, run `handoff_third` | 01c7772 |

## Status

Closed:

- The full-size RTL of every unit, with the nine macros and the pad ring, frozen at the fifth round, and the SPI target's release from the pad reset fixed since.
- The specification, the interface specification, the integration notes with the pad list, and the review table in `doc/`.
- The reference model, its generated cases and the testbench: 12 runs, 19 of 19 items pass on the RTL, with 98.3% line and 97.0% branch coverage from the design's own bench, and the mutant check met at 26 of 30 and 18 of 20 (run `bench_sixth`).
- Constraints for the four modes and for the flow; clock-domain crossings listed and passing sign-off's check.
- The flow to detailed routing with sign-off's wire RC, routed with no router violation on the current RTL (run `route_fifth`), and the ECO stage, the final GDS and the hand-off views in make.
- Synthesis that keeps every register, so that sign-off's `rtl` check proves all 14,954 registers of the ECO's routed netlist equal to the RTL (run `eco_fourth`).
- Power and IR drop on the ECO's result, and a keep-out with nothing drawn in it (run `eco_fourth`).
- Hold in every mode at every corner, the shift chain links included, LVS on the second ECO round's GDS, and gate-level simulation of every bench run on its netlist and on the synthesized one (run `eco_fifth`).
- Setup, hold, slew and load at sign-off: every slack item passes on the final chip of `make signoff` at 2994d3d, and every slack and electrical item on the ECO at 01c7772, which buffers the one SRAM output left over on the former (run `eco_seventh`).
- The via-array faults of the grid: none in the decks on the final GDS of `make signoff`, where LVS passes all 25 items (run `eco_seventh`).
- Gate-level simulation of every bench run on the synthesized and on the final netlist of `make signoff`, power and IR drop at sign-off on its final chip (run `eco_seventh`).

Open on the final chip of `make signoff` at 2994d3d, with no row: sign-off's
`electrical` group fails on `u_chest_a/u_hist0_ram/u_macro/A_DOUT[16]`
(77.52 fF against 64 fF at the slow corner). The ECO at 01c7772 mends it, and
its `make signoff` has not ended.

Open, one row each in `signoff/pending` with its figure:

| Row | State |
|---|---|
| `noni_demod:routing:top_layer` | `tool:` row, see the sign-off command below; tried again with sign-off 1.6d on the final chip of `make signoff` and on the patch round's trial, with the same 42 bond-pad ports (runs `eco_seventh`, `eco_sixth`) |
| `noni_demod:drc` | on the final GDS of `make signoff`: AFil.g2 in 3 and M1Fil.h in 1 of the 800 um windows over the empty keep-out, which the fill cannot reach with the keep-out empty (run `fill_second`); no other rule fails (run `eco_seventh`) |
| `placed_setup_within_5pct` | -0.584 ns after the clock trees (run `route_fourth`) and -0.424 ns on the global routes after repair (run `route_fifth`) against -0.41 ns |
| `cell_count_plan` | 87,079 logic cells against the first estimate of 32,000; the specification takes about 86,000 as the planned size from the freeze on |

Besides these rows, the bench takes about 620 s of processor time on the RTL
against an aim of 40 s, because each run needs about 11 ms of simulated time
to reach its first frame (run `bench_sixth`). CI runs the bench, mutant and
coverage checks side by side with the flow through global placement, and
took 3,219 s on the last landing (2994d3d) against its aim of 20 minutes.
It is bound by the mutant check, which took 6,696 s on four cores in run
`bench_sixth`.

## Release notes

### Release 1.0

Release 1.0 holds the frozen fifth RTL round (738053a) with the SPI reset
change since, and everything that builds and judges it:

- the RTL, the testbench, the reference model and its generated cases
- the constraints of the four modes and of the flow
- the flow from synthesis to the final GDS with seal ring and fill, the ECO stage, `make signoff` and `make handoff`
- the specification, the interface specification, the integration notes with the pad list, and the review table
- the run records and the runs table in `runs/`

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and the mode
constraints) are built by `make handoff` from the routed database that
`HANDOFF_RESULTS` names. They were last read back in full from pass D (run
`handoff_second`), and from the ECO at 01c7772, where 19 of 19 read-backs
pass (run `handoff_third`). The memory BIST simulations, the scan shift and capture
test and the shift-mode record last ran on the ECO result of run
`eco_fourth`, and run again within `make signoff`.

| Item | Verdict |
|---|---|
| `make signoff` from a clean checkout | at 2994d3d (build folder started empty at 9bcde94, eight flow threads, resumed from the build folder): SIGNOFF FAIL at best, on `electrical` (one SRAM output over its load limit) and on the `slack` row that sign-off asks to remove, every other group that had ended passing or failing only on its pending row; the mutant, level, goal, fault and record checks and the project's own checks had not ended when this was written (run `eco_seventh`). At 01c7772, which mends that output, its `make signoff` had not ended when this was written |
| `signoff run signoff/noni_demod.toml --release` | not yet run: it is to be run on the chip of 01c7772 once its `make signoff` ends |

Release 1.0 is not signed off. Its open rows are the rows of
`signoff/pending` listed under Status: `noni_demod:routing:top_layer` (a
`tool:` row), `noni_demod:drc`, `placed_setup_within_5pct` and
`cell_count_plan`, and on the chip of 2994d3d the SRAM output's load, which
01c7772 mends.

## Tools

The project needs the installed tools below and builds from its own checkout.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: only `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with slang | synthesis through routing, and the project's layout checks |
| Verilator | the testbench, under `signoff`, and the scan shift simulation |
| Icarus Verilog | the four-state checks after reset and in the scan shift simulation |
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
    make place-global
    make check-floorplan-global
    make early-global

Other targets:

| Command | Result |
|---|---|
| `make stimulus` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis through detailed placement, with the scan chains, in `build/flow/` |
| `make cts`, `make grt`, `make route`, `make final` | clock trees, global routing with the shift-group balance and repair, detailed routing, and the final GDS with seal ring and fill |
| `make eco-balance` | shift-group balance on the routed chip with its extraction, in the flow variant `eco_balance` (not run yet) |
| `make eco` | the ECO stage on the routed chip in three rounds, flow variants `eco`, `eco2` and `eco3` (`make eco1`, `eco2`, `eco3` stop after one). The first extracts the routed chip as sign-off does, rebuilds reset trees, sets the capture clock offset and repairs slew, load, setup and hold at the slow and fast corners in every mode, shift hold by delay cells on the scan inputs alone, with no delay cell and neither of the two smallest buffers used as a buffer. The second and third are patch rounds (`flow/eco_patch.tcl`) on the last round's extraction: after fast-corner hold surveys of the four modes they resize cells with room in their rows, make delay cells buffers, buffer weak drivers of long routed nets beside them, and buffer SRAM outputs over their limits in the free sites nearest their pins. Each round reroutes with antenna rounds and fills in a session of its own; the last round's result gets the flow's final report and the final GDS with seal ring and fill (runs `eco_fourth`, `eco_fifth`, `eco_sixth`, `eco_seventh`) |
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

