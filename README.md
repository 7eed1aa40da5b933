# Noni-DEMOD

Noni-DEMOD is a two-branch diversity demodulator for one-segment ISDB-Tsb
(mode 3) in car radios, built as one flat chip in IHP SG13G2 with a 60-pad
ring. Each branch captures 10-bit I/Q from its tuner at 4.064 MSa/s,
decimates, derotates and finds symbol timing. One shared 1,024-point
transform, two channel estimators with noise estimates, a shared frequency
interpolator and a maximal-ratio combiner deliver soft decisions with CSI on
an 8-bit bus. The core clock is 121.905 MHz. The chip holds nine SRAM macros,
staggered-shift full scan and memory BIST.

![Routed chip, pass D](runs/routed_small.png)

The picture shows pass D, the fifth RTL round routed to its final GDS (run
`route_third`).

The chip is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command signs it off, and it is not signed off while any row stays in
`signoff/pending`. The RTL is frozen at its fifth round, with one change
since, which makes the SPI target ignore a frame that is under way when the
pad reset ends. Pass D misses sign-off on setup, hold, slew and load. The
closure work that followed is in the flow: wire RC matched to sign-off's
extraction, synthesis that keeps every register for the `rtl` check,
shift-group balance and functional clock alignment on the global routes,
reset trees built by position, a wider grid fed from every core supply pad,
and an ECO stage that repairs every mode at both corners on sign-off's
extraction. The rebuild with these changes is routed with no router
violation (run `route_fifth`). Sign-off read setup -0.402 ns over 48
endpoints on it before the ECO, against -2.85 ns over 1,038 on pass D. The
ECO stage now also buffers the scan clock ahead of the group roots and the
SRAM inputs over their slew limit, and its four repair sessions on
sign-off's extraction end at +0.059 ns of setup and +0.100 ns of hold or
better in every mode and corner (run `eco_third`). Its rerouting reaches 0
router violations but stops in the antenna round (DRT-0206 at new antenna
diodes, run `eco_third`), so the ECO's result has no sign-off figure yet.

## Targets and results

The table gives every target of the specification and of
`signoff/noni_demod.limits.toml` against the latest measurement. The
commit is the one that the run measured, as the runs table (`runs/runs.rst`)
or the run's record gives it. Runs on pass D give 738053a, the frozen RTL
that pass D was built from.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput (`bench_symbol_cycles`) | at most 126,720 cycles | 45,254 | `signoff --only lock,design,bench` | bd63ccb |
| Bench runs on the RTL | every run passes | 18 of 18 items, with the runs `reset_edges` and `alternate` | `signoff --only lock,design,bench,coverage`, run `eco_third` | fd555b9 |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 23 of 30, 16 of 20, with the bench run `alternate` | `signoff --only mutants`, run `eco_third` | fd555b9 |
| Coverage | 90% of lines and of branches | 98.3% of lines, 97.0% of branches by the design's own bench | `signoff --only coverage`, run `eco_third` | fd555b9 |
| Size | about 86,000 logic cells at `INTERP_TAPS` = 6 from the freeze on, against the first estimate of about 32,000 | 87,079 logic cells, with every register kept for the `rtl` check (86,264 at the freeze) | runs `rtl_check_first`, `route_fourth`; `synth_fifth` | ce47853; 4d1ca76 |
| Synthesized cells (sign-off `size`) | at most 96,000, 1.5 times the locked 64,000 | 91,572 at the freeze, 92,425 with every register kept | runs `synth_fifth`, `rtl_check_first` | 4d1ca76, ff9f10c |
| Die area (goal `die_area_um2`) | at most 9,520,000 um2 | 9,514,017 um2, 3,084.48 um square | `scripts/count_cells.py`, run `synth_fifth`; unchanged in run `route_fourth` | 4d1ca76 |
| Setup at the slow corner, after the clock trees | WNS no worse than -0.41 ns | -0.584 ns with wire RC matched to sign-off (placement estimate); on the global routes -0.424 ns after balance, alignment, rebuilt reset trees, setup and hold repair, 2.1 ns of the worst path being a chain of rebuffer cells that the repair strung | runs `route_fourth`, `route_fifth` | ce47853, fdc63cf |
| Hold, slow and fast corners, after the clock trees | met | met with 0.1 ns margin after repair | run `route_second` | 738053a |
| Hold cells | under 8% of cell area | 2.53% on the clock-tree database | `make check-hold-area`, run `route_fourth` | ce47853 |
| Skew within a shift group | 0.6 ns at every corner | rebuild routed, before the ECO, with sign-off's extraction: G0 0.481, G1 0.407, G2 0.406, G3 0.317 ns (slow), 0.262 ns or less (typical), 0.236 ns or less (fast); pass D had G2 at 1.237 ns | `make check-group-skew`, runs `route_fifth`, `group_skew_second` | efd09eb; 738053a |
| Clock-pin slew at the typical corner | 150 ps | 58.9 ps | sign-off clocks, run `route_third` | 738053a, d6ef3f5 |
| Port budgets | ADC 55 ns input delay of 123 ns, output bus 13 ns of 32.8 ns, SPI 20 ns in and 25 ns out of 50 ns, scan pads 16 ns in and 20 ns out of 40 ns | on pass D every output budget and the setup of shift and capture pass; functional setup fails (sign-off timing row) | sign-off slack and sdc, run `route_third` | 738053a, d6ef3f5 |
| `scan_en` change against the group clocks | 40 ns from the last fall and to the next rise of `scan_clk` | met at every SCE pin of the routed rebuild before its ECO with sign-off's extraction, worst hold 20.663 ns (G3 into capture), worst setup 35.032 ns (G1 into capture), slow corner; fast corner 31.724 and 37.910 ns | `make check-scan-en`, run `route_fifth` | efd09eb |
| Hold in shift at the fast corner | met on every chain link, links across groups included | pass D with sign-off's extraction: links across groups keep 5.308 ns or more, links within a group reach -0.395 ns; the ECO sessions repaired shift hold to +0.100 ns, not yet rerouted | `flow/eco_report.tcl`, run `eco_second` | 738053a, 68ea9d0 |
| Scan chains | 8, lengths within one, G3 to G0 | 1,859 and 1,860 flops, every chain shifts its traced length on the routed chip's netlist | `make check-scan`, run `route_third` | 738053a |
| Starting utilization | 53% | 52.7% of the core less the keep-out | `scripts/count_cells.py`, run `route_fourth` | ce47853 |
| Keep-out, pad sides, macro rows, layers, chains, groups | as planned | 162 of 162 checks pass, rows one site short of the keep-out | `make check-floorplan`, run `route_fourth` placement | ce47853 |
| Global routing | no overflow | 0 overflow (23.5% of Metal2 to Metal5 in use) | runs `route_fourth`, `route_fifth` | ce47853, fdc63cf |
| Detailed routing | no violation | rebuild: 0 router violations after 19 passes; antennas are left to the ECO stage, whose routing has not ended (pass D: 0 and 0 after three diode rounds) | runs `route_fifth`, `route_third` | fdc63cf; 738053a |
| Signal layers | Metal1 to Metal5 | 0 of 107,695 routed signal nets above Metal5 (`make check-top-layer`) | run `route_third` | 738053a |
| Sign-off timing, four modes, three corners | no negative slack | rebuild routed, before the ECO: 59 of 72 slack items; setup -0.402 ns (48 endpoints), hold -0.131 ns (func, fast), -0.133 ns (shift, fast), -1.157 ns (capture, slow), capture setup -0.515 ns at `spi_cs_n`; recovery and removal met; 19 slew and 3 load misses at the slow corner (pass D: 54 of 72, setup -2.85 ns, 1,492 slew and 525 load misses) | sign-off timing, runs `route_fifth`, `route_third` | efd09eb; 738053a |
| Clock-domain crossings | every crossing listed | 12 of 12 items | sign-off crossings, run `route_third` | 738053a, d6ef3f5 |
| Memory BIST on the routed netlist | passes, and finds the injected stuck bit | `bist` and `bist_fault` pass from a random start and from all ones on pass D's `6_final.v`, 4 of 4 | `make check-bist-gates`, run `scan_capture_first` | 738053a |
| Scan capture on the routed netlist | unloaded response equals an independent capture | pass D: 8 random patterns, 116,844 of 119,024 bits compared, 0 mismatches; 2,180 bits that rest on SRAM state left out and counted; the bad case is refused | `make check-scan`, run `scan_capture_first` | 738053a |
| Functional power and IR drop | 1.6% at the measured power (2% at 1.25 times) | sign-off on pass D with the ten-frame workload: 102.58 mW, VDD 0.668% and VSS 0.685% at 1.25 times, fed from the ten core supply pads | sign-off power and ir, run `shift_record_first` | 738053a, e3bff8b |
| Shift-mode IR and current | 2% per core rail at 1.25 times shift power | pass D with sign-off's extraction: VDD 0.741%, VSS 1.052% at 1.25 times 88.9 mW; peak current over 1 ns 361 mA staggered against 1,275 mA estimated with the groups aligned | `make shift-record`, run `shift_record_first` | 738053a, e3bff8b |
| DRC, LVS | clean | previous round's chip (pass B): LVS passes; DRC fails density in the 800 um windows over the keep-out, GFil.i (4) and TM2.bR (1); fifth round's chip not finished; the ring conductors that broke TM2.bR are now 5 um apart (run `route_fourth`); with the denser fill round the keep-out on pass D, three Activ windows and one Metal1 window over it stay under 25%, which they cannot reach while it is empty | runs `route_third`, `fill_second` | 16fad29 (pass B); 738053a |
| Keep-out in the final GDS | nothing drawn in it | pass D: no fill, but row cells reach 0.22 um into its south and 0.24 um into its west edge; the rows now end one site short of it, not yet in a GDS | `make check-keepout`, run `route_third`; run `route_fourth` | 738053a; ce47853 |
| Hand-off views | every view reads back | 19 of 19 read-backs pass on pass D; the Liberty bus arcs of `out_data` and `out_valid` agree with flat timing within 0.5 ps at both corners | `make handoff`, `make check-handoff`, run `handoff_second` | 738053a, e1e150a |

## Status

Closed:

- The full-size RTL of every unit, with the nine macros and the pad ring, frozen at the fifth round, and the SPI target's release from the pad reset fixed since.
- The specification, the interface specification, the integration notes with the pad list, and the review table in `doc/`.
- The reference model, its generated cases and the testbench: 10 of 10 runs pass on the RTL, with 98.3% line and 97.0% branch coverage from the design's own bench (run `bench_fifth`).
- Constraints for the four modes and for the flow; clock-domain crossings listed and passing sign-off's check.
- The flow to detailed routing with sign-off's wire RC, routed with no router violation on the current RTL (run `route_fifth`), and the ECO stage, the final GDS and the hand-off views in make.
- Synthesis that lets sign-off's `rtl` check prove all 14,951 registers of the synthesized netlist (run `rtl_check_first`).

Open, one row each in `signoff/pending` with its figure:

| Row | State |
|---|---|
| `noni_demod:slack` | rebuild routed, by sign-off before the ECO: setup -0.402 ns, hold -0.13 ns (func, shift), -1.157 ns (capture), capture setup -0.515 ns (run `route_fifth`); with the scan clock buffered, the ECO's sessions reach +0.059 ns of setup and +0.100 ns of hold or better in every session, capture included (run `eco_third`), not yet routed through the antenna round or judged by sign-off |
| `noni_demod:electrical` | rebuild routed, before the ECO: 19 slew and 3 load misses at the slow corner, worst the `scan_clk` pad's core output (2.335 ns, 845 fF over 42 loads) (run `route_fifth`); the ECO now buffers that net and the SRAM inputs over their limit (run `eco_third`), not yet judged by sign-off |
| `noni_demod:routing:top_layer` | `tool:` row, see the sign-off command below |
| `noni_demod:rtl` | the new synthesis proves 14,951 of 14,951 registers, not yet on a routed chip of that synthesis |
| `noni_demod:gatesim` | not run in full, estimated at about 19,400 s of processor time (run `bench_fifth`); no routed netlist of the current RTL |
| `noni_demod:power` | passed on pass D with the ten-frame workload (102.58 mW, run `shift_record_first`); not yet judged on a routed chip of the current RTL |
| `noni_demod:ir` | passed on pass D: VDD 0.668% and VSS 0.685% at 1.25 times 102.58 mW, fed from the core supply pads (run `shift_record_first`); not yet judged on a routed chip of the current RTL |
| `noni_demod:drc` | not run on a chip with the current grid, rows and fill; three Activ windows and one Metal1 window over the empty keep-out stay under 25% (run `fill_second`) |
| `noni_demod:lvs` | not run on a chip with the current grid; passed on pass B |
| `noni_demod:mutants` | 23 of 30 caught against 26, control 16 of 20 (run `eco_third`); the seven survivors move soft or CSI bytes by a few steps at most, which no comparison with the reference model can judge without a bit-true model (run `bench_fourth`) |
| `placed_setup_within_5pct` | -0.584 ns after the clock trees (run `route_fourth`) and -0.424 ns on the global routes after repair (run `route_fifth`) against -0.41 ns |
| `cell_count_plan` | 87,079 logic cells against the first estimate of 32,000; the specification takes about 86,000 as the planned size from the freeze on |
| `group_skew` | met on the routed rebuild before its ECO (0.481 ns worst, slow corner, run `route_fifth`); not yet run on the ECO's result |
| `keepout_fill` | row cells 0.24 um inside the box on pass D; the rows now end one site short, not yet in a GDS |

Besides these rows, the bench takes about 612 s of processor time on the RTL
against an aim of 40 s, because each run needs about 11 ms of simulated time
to reach its first frame (run `eco_third`). CI runs the bench, mutant and
coverage checks side by side with the flow through global placement, and
took 3,097 s on the last landing (fd555b9) against its aim of 20 minutes.
It is bound by the mutant check, which took 8,202 s on three cores in run
`eco_third`.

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
`HANDOFF_RESULTS` names. They were last built and read back from pass D
(run `handoff_second`). The scan shift and capture test and the memory BIST
simulations ran on pass D's routed netlist (run `scan_capture_first`), and
the shift-mode record with sign-off's power and IR on pass D (run
`shift_record_first`).

| Item | Verdict |
|---|---|
| `signoff run signoff/noni_demod.toml --release` | not yet run |

Release 1.0 is not signed off. Its open rows are the 14 rows of
`signoff/pending` listed under Status: `noni_demod:slack`,
`noni_demod:electrical`, `noni_demod:routing:top_layer` (a `tool:` row),
`noni_demod:rtl`, `noni_demod:gatesim`, `noni_demod:power`,
`noni_demod:ir`, `noni_demod:drc`, `noni_demod:lvs`, `noni_demod:mutants`,
`placed_setup_within_5pct`, `cell_count_plan`, `group_skew` and
`keepout_fill`.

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
| `make eco` | the ECO stage on the routed chip, in the flow variant `eco`: sign-off's extraction, reset trees rebuilt, capture clock offset, slew, load, setup and hold at the slow and fast corners, rerouting with antenna rounds, and the final GDS with seal ring and fill (run `eco_second`) |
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

