#!/usr/bin/env python3
# ============================================================================
# generate.py  Writes the testbench stimulus and expected results
# ============================================================================

import argparse
import os
import time
from dataclasses import dataclass, field

import numpy as np

import channel
import ofdm
import receiver

# ----------------------------------------------------------------------------
# Run layout
# ----------------------------------------------------------------------------
SIGNAL_RMS      = 90.0
ADC_ORIGIN      = 2000
ADC_TAIL        = ofdm.ADC_PER_SYMBOL // 2
FRAME_START     = 12
BRANCH_DELAY_US = 3.5


@dataclass
class Case:
    symbols:   int
    seed:      int
    snr_db:    tuple = (25.0, 15.0)
    offset_hz: tuple = (200.0, 200.0)
    medium:    channel.Channel = field(default_factory=channel.Channel)
    # branches that csi.hex and soft.hex combine, those the chip must lock
    expected:  tuple = ("a", "b")
    # symbol at frame position 0
    frame_start: int = FRAME_START
    # 0 QPSK, 1 16QAM, 2 64QAM
    modulation: int = 0
    # branches that carry a signal; the others get no samples
    sources:    tuple = ("a", "b")
    signal_rms: float = SIGNAL_RMS
    csi_shift:  int = receiver.CSI_SHIFT
    # one static path a branch, (delay in ns, phase in rad), in place of the
    # medium and the branch delay
    paths:      tuple = ()
    # a second static path a branch after those of paths, (delay after the
    # first in segment samples, amplitude and phase against the first)
    echoes:     tuple = ()
    # delay added to every path of each branch
    branch_delays_us: tuple = (0.0, BRANCH_DELAY_US)
    # ADC sample of symbol 0's guard
    origin:     int = ADC_ORIGIN


SLOW_FADING = channel.Channel(doppler_hz=5.0)

# The quiet case has no noise and a static channel, and carries eight tones
# on the odd bins 261 to 275 above the band. Each tone's image 512 bins away
# lands on a null bin below the band, where only an error of the transform
# can put it.
QUIET_TONES = tuple(range(261, 277, 2))

# The static echo cases have no noise and no offsets. Their second path comes
# 15 to 20 segment samples late at 0.6 to 0.7 of the first path's amplitude,
# inside the guard interval, so every decision must be right. Each seed draws
# its own path phases on both branches. The bench judges eight frames from the
# first, so a case runs to symbol 21 to leave room for a first frame as late
# as symbol 14.
def static_echo(delay_samples, amplitude, seed):
    medium = channel.Channel(doppler_hz=0.0, path_delays_us=(0.0, delay_samples / ofdm.SEGMENT_RATE * 1e6),
                             path_powers_db=(0.0, 20 * np.log10(amplitude)), fixed_gains=True)
    return Case(symbols=22, seed=seed, snr_db=(90.0, 90.0), offset_hz=(0.0, 0.0), medium=medium, modulation=2)


# The clean starts have one static path a branch, no noise and no offsets,
# in QPSK as CONTROL selects after reset. Their ADC clocks start as the bench
# says, in step with a broadcast whose sample 0 comes at power-up. A case
# outlasts the limit of the first paired frame by five symbols or more after
# the latest clock start, so that a late frame is still timed.
CLEAN_START_SYMBOLS = 26


def clean_start(paths, seed, symbols=CLEAN_START_SYMBOLS):
    return Case(symbols=symbols, seed=seed, snr_db=(90.0, 90.0), offset_hz=(0.0, 0.0), paths=paths)


# The ADC gap case is played like a clean start with both clocks from
# power-up. The bench stops both clocks 26.3 symbols after power-up for 3.4
# symbols, and then the clock of branch A for 2.8 symbols. Each restart may
# take until the first paired frame's limit of interface specification 3.3
# and two more frames, so the case lasts 72 symbols.
ADC_GAP_SYMBOLS = 72


# The echo lock starts have one static path a branch and an echo 15 to 20
# samples after it at 0.6 to 0.7 of its amplitude, with no noise and no
# offsets, in 64QAM. Their ADC clocks run from power-up, as in the clean
# starts. Each branch is given as (delay in ns, phase) and (echo delay in
# samples, amplitude, phase against the first path), and the third start's
# paths were drawn at random within those ranges. The fourth start's channel
# comes with echo phases alone, so its first paths are at phase 0, as in the
# first two starts. Of 39 data seeds tried on that channel (12300 to 12338),
# only 12336 gave wrong decisions on the RTL before the window mend. A start
# ends two frames after its first paired frame, which a case of 22 symbols
# leaves room for up to symbol 19.
ECHO_START_SYMBOLS = 22


def echo_start(paths, echoes, seed):
    return Case(symbols=ECHO_START_SYMBOLS, seed=seed, snr_db=(90.0, 90.0), offset_hz=(0.0, 0.0), modulation=2,
                paths=paths, echoes=echoes)


# The early peak case has one static path a branch without noise, in 64QAM
# at CSI shift 3, with carrier offsets of -402.6 Hz on branch A (0.41
# carrier) and +1,175.0 Hz on branch B (1.18 carriers, so B also takes an
# integer correction). Symbol 0's guard starts at ADC sample 2,376, so that
# with both ADC clocks from power-up the lock peak lies 594 samples into its
# correlation period and the fractional correction taken at timing lock
# lands 437 samples into the first window after lock. The data seed is one of
# three tried at that start, and the only one for which the RTL that took
# the rotation across that correction gave a wrong decision.
EARLY_PEAK_ORIGIN = 2376

# The BIST case has the early peak case's channel. The bench starts a memory
# BIST 2,055,535 core cycles after power-up, while both branches are locked,
# and both acquire again from the end of the run, about 69,890 ADC samples
# after power-up. Symbol 0's guard starts at ADC sample 4,674, 2,298 samples
# later than in the early peak case, so that the data path leaves the BIST
# at the point of a broadcast symbol where it leaves the pad reset in the
# early peak case, and the lock peak lies late in its correlation period.
# The case lasts 36 symbols, which leaves room for a first paired frame
# after the BIST as late as symbol 32. The data seed is one of twelve tried
# at this start (14500 to 14511), and one of the two whose first frame after
# the BIST carried a wrong decision on the RTL before the window and
# frequency-loop mends.
BIST_REACQUIRE_ORIGIN  = 4674
BIST_REACQUIRE_SYMBOLS = 36

# Only the workload fades at 20 Hz. The other cases fade slowly, so that the
# causal time filter's lag does not hide the feature under test. The
# workload's frame starts at symbol 10, so that its sync word ends at symbol
# 26, one symbol after the earliest end that a first output at symbol 9 allows.
# The TMCC hold case starts its frame at symbol 28, so that the frame index
# counts past 32 before sync is found at symbol 44 even when the first output
# comes two symbols late, at symbol 11. It ends two symbols after its B67 at
# symbol 95.
# The window moves are sent in 16QAM, 5 dB stronger, so that the magnitude
# bits also check the amplitude of the rotated pilots. The weak branch has
# 66 LSB rms a rail of signal and 80 LSB of noise at the ADC (7.7 dB a
# carrier) beside a silent branch B, and its CSI is sent unshifted.
CASES = {
    "workload":      Case(symbols=29, seed=1000, frame_start=10),
    "tmcc_hold":     Case(symbols=98, seed=1200, frame_start=28, medium=SLOW_FADING),
    "freq_range":    Case(symbols=18, seed=3000, offset_hz=(3000.0, -3000.0), medium=SLOW_FADING),
    "freq_beyond":   Case(symbols=14, seed=4000, offset_hz=(0.0, 5000.0), medium=SLOW_FADING, expected=("a",)),
    "noisy_branch":  Case(symbols=18, seed=5000, snr_db=(25.0, 3.0), medium=SLOW_FADING),
    "window_move":   Case(symbols=20, seed=6000, snr_db=(30.0, 20.0), medium=channel.Channel(doppler_hz=5.0, sampling_ppm=200.0),
                          modulation=1),
    "quiet":         Case(symbols=19, seed=7002, snr_db=(90.0, 90.0), offset_hz=(0.0, 0.0),
                          medium=channel.Channel(doppler_hz=0.0, tone_bins=QUIET_TONES, tone_rms=60.0), modulation=1),
    "static_echo":   static_echo(18, 0.65, seed=8000),
    "static_echo_2": static_echo(18, 0.7, seed=8130),
    "static_echo_3": static_echo(17, 0.65, seed=8120),
    "clean_start_1": clean_start(((1224.2, -1.000), (904.0, -1.972)), seed=10100),
    "clean_start_2": clean_start(((697.4, -3.052), (1118.2, 1.614)), seed=10200),
    "clean_start_3": clean_start(((541.3, 2.471), (629.7, 1.386)), seed=10300),
    "clean_start_4": clean_start(((1216.3, -0.022), (661.9, -2.452)), seed=10403),
    "clean_start_5": clean_start(((577.8, -1.352), (726.7, -3.020)), seed=11003),
    "clean_start_6": clean_start(((696.2, -1.719), (1044.3, 1.045)), seed=11015),
    "adc_gap":       clean_start(((803.5, 0.912), (1047.8, -2.377)), seed=12100, symbols=ADC_GAP_SYMBOLS),
    "echo_start_1":  echo_start(((17.6, 0.0), (838.7, 0.0)), ((19.74, 0.651, -1.14), (17.20, 0.649, -1.75)),
                                seed=12107),
    "echo_start_2":  echo_start(((215.4, 0.0), (294.1, 0.0)), ((15.63, 0.672, -0.17), (17.44, 0.666, 0.78)),
                                seed=12215),
    "echo_start_3":  echo_start(((506.7, 1.687), (174.3, -2.152)), ((18.64, 0.674, -1.39), (15.07, 0.677, 1.84)),
                                seed=13016),
    "echo_start_4":  echo_start(((1134.9, 0.0), (108.9, 0.0)), ((19.92, 0.682, 3.13), (18.85, 0.615, -2.28)),
                                seed=12336),
    "early_peak":    Case(symbols=24, seed=14400, snr_db=(90.0, 90.0), offset_hz=(-402.6, 1175.0), modulation=2,
                          csi_shift=3, paths=((482.2, 0.51), (1652.7, 0.88)), origin=EARLY_PEAK_ORIGIN),
    "bist_reacquire": Case(symbols=BIST_REACQUIRE_SYMBOLS, seed=14509, snr_db=(90.0, 90.0), offset_hz=(-402.6, 1175.0),
                           modulation=2, csi_shift=3, paths=((482.2, 0.51), (1652.7, 0.88)), origin=BIST_REACQUIRE_ORIGIN),
    "weak_single":   Case(symbols=18, seed=9000, snr_db=(7.7, 7.7), medium=SLOW_FADING, expected=("a",),
                          sources=("a",), signal_rms=66.0 * np.sqrt(2.0), csi_shift=0),
}


# ----------------------------------------------------------------------------
# Case synthesis
# ----------------------------------------------------------------------------
class Run:
    def __init__(self, case):
        self.case = case
        amplitude = ofdm.signal_amplitude(case.signal_rms)
        self.transmitter = ofdm.Transmitter((ofdm.FRAME - case.frame_start) % ofdm.FRAME, case.modulation, case.seed, amplitude)
        self.symbols = self.transmitter.build(-1, case.symbols)
        waveform = self.transmitter.waveform(self.symbols)
        scale = 1 + case.medium.sampling_ppm * 1e-6
        self.adc_count = int(np.ceil(case.origin + case.symbols * ofdm.ADC_PER_SYMBOL * scale + ADC_TAIL))

        self.signals = {}
        for index, name in enumerate(("a", "b")):
            if name not in case.sources:
                continue
            medium = case.medium
            delay_us = case.branch_delays_us[index]
            if case.paths:
                delay_ns, phase = case.paths[index]
                delays_us = (delay_ns / 1000,)
                powers_db = (0.0,)
                phases = (phase,)
                if case.echoes:
                    echo_samples, echo_amplitude, echo_phase = case.echoes[index]
                    delays_us += (delay_ns / 1000 + echo_samples / ofdm.SEGMENT_RATE * 1e6,)
                    powers_db += (20 * np.log10(echo_amplitude),)
                    phases += (phase + echo_phase,)
                medium = channel.Channel(doppler_hz=0.0, path_delays_us=delays_us, path_powers_db=powers_db,
                                         fixed_gains=True, path_phases=phases)
                delay_us = 0.0
            branch = channel.Branch(snr_db=case.snr_db[index], frequency_hz=case.offset_hz[index],
                                    delay_us=delay_us, seed=case.seed + 11 * (index + 1))
            self.signals[name] = channel.BranchSignal(branch, medium, self.transmitter, waveform,
                                                      ofdm.SYMBOL, self.adc_count, case.origin)
        self.front_ends = {name: receiver.BranchFrontEnd(signal) for name, signal in self.signals.items()}
        self.ideal = receiver.IdealReceiver(self.front_ends, self.symbols)

    def expected(self):
        rows = range(self.case.symbols)
        snr = {name: np.array([self.ideal.snr(name, s) if name in self.case.sources else np.zeros(ofdm.CARRIERS)
                               for s in rows]) for name in ("a", "b")}
        data = np.array([ofdm.data_carriers(self.symbols.positions[self.symbols.row(s)]) for s in rows])
        combined = sum(np.take_along_axis(snr[name], data, axis=1) for name in self.case.expected)
        soft = np.array([receiver.soft_bytes(self.ideal.equalize(self.case.expected, s), self.case.modulation) for s in rows])
        bits = self.symbols.bits[self.symbols.row(0):self.symbols.row(self.case.symbols)]
        tmcc = np.array([self.symbols.decoded_tmcc(s) for s in rows])
        positions = self.symbols.positions[self.symbols.row(0):self.symbols.row(self.case.symbols)]
        return dict(snr=snr, combined=combined, soft=soft, bits=bits, tmcc=tmcc, positions=positions, data=data)


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        handle.write("".join(f"{int(v):0{digits}x}\n" for v in np.asarray(values).reshape(-1)))


def write_case(folder, run, expected):
    os.makedirs(folder, exist_ok=True)
    for name, signal in run.signals.items():
        write_lines(os.path.join(folder, f"adc_{name}.hex"), signal.words(), 5)

    flags = sum(1 << index for index, name in enumerate(("a", "b")) if name in run.case.sources)
    info = [run.adc_count, run.case.symbols, run.case.origin, ofdm.ADC_PER_SYMBOL,
            run.transmitter.position(0), run.case.modulation, flags, run.case.csi_shift]
    write_lines(os.path.join(folder, "info.hex"), info, 8)

    write_lines(os.path.join(folder, "tx_bits.hex"), ofdm.pack_bits(expected["bits"]), 2)
    for name in ("a", "b"):
        write_lines(os.path.join(folder, f"csi_{name}.hex"), receiver.csi_byte(expected["snr"][name], run.case.csi_shift), 2)
    write_lines(os.path.join(folder, "csi.hex"), receiver.csi_byte(expected["combined"], run.case.csi_shift), 2)

    tmcc = expected["tmcc"] | (expected["positions"] << 8)
    write_lines(os.path.join(folder, "tmcc.hex"), tmcc, 4)

    soft = expected["soft"] & 0xFF
    packed = sum(soft[..., j] << (8 * j) for j in range(soft.shape[-1]))
    write_lines(os.path.join(folder, "soft.hex"), packed, 2 * soft.shape[-1])


# ----------------------------------------------------------------------------
# Figures printed for every case
# ----------------------------------------------------------------------------
def summary(name, run, expected, report):
    case = run.case
    lines = [f"case {name}: {case.symbols} symbols, {run.adc_count} ADC samples, "
             f"frame position of symbol 0 = {run.transmitter.position(0)}"]
    for branch, signal in run.signals.items():
        snr = expected["snr"][branch]
        lines.append(f"  branch {branch}: rms {signal.signal_rms:6.1f} LSB, clipped {signal.clipped:5d}, "
                     f"mean SNR {10 * np.log10(snr.mean()):5.1f} dB, "
                     f"carriers below 9 dB {100 * np.mean(snr < 8):5.2f} %")

    reference = ofdm.map_bits(expected["bits"], case.modulation)
    mask = np.ones(expected["combined"].shape, dtype=bool)
    agree, total = receiver.hard_agreement(expected["soft"], expected["bits"], mask)
    csi = receiver.csi_byte(expected["combined"], case.csi_shift)
    strong = csi >= 8
    agree_strong, total_strong = receiver.hard_agreement(expected["soft"], expected["bits"], strong)
    weighted = np.array([run.ideal.equalize(case.expected, s) for s in range(case.symbols)])
    lines.append(f"  ideal MRC ({'+'.join(case.expected)}): hard errors {total - agree} of {total}, "
                 f"{total_strong - agree_strong} of {total_strong} with CSI >= 8, "
                 f"error vector {receiver.error_vector_db(weighted, reference):6.1f} dB")

    if len(case.expected) == 2:
        equal = np.array([run.ideal.equalize(case.expected, s, weighted=False) for s in range(case.symbols)])
        soft_equal = receiver.soft_bytes(equal, case.modulation)
        agree_equal, _ = receiver.hard_agreement(soft_equal, expected["bits"], mask)
        lines.append(f"  ideal equal weights: hard errors {total - agree_equal} of {total}, "
                     f"error vector {receiver.error_vector_db(equal, reference):6.1f} dB")

    decided = np.array([run.ideal.tmcc_decision(case.expected, s) for s in range(1, case.symbols)])
    lines.append(f"  TMCC: {int(np.count_nonzero(decided != expected['tmcc'][1:]))} of {case.symbols - 1} "
                 f"decisions differ from tmcc.hex")

    if report:
        lines.extend(pilot_figures(run, expected))
    return "\n".join(lines)


SLOW_THRESHOLDS = (1 / 16, 1 / 4, 1.0)
FAST_THRESHOLDS = (1 / 256, 1 / 64, 1 / 16)


def pilot_figures(run, expected):
    case = run.case
    settings = [
        ("thresholds 1/16 1/4 1",     dict(thresholds=SLOW_THRESHOLDS)),
        ("thresholds 1/256 1/64 1/16", dict(thresholds=FAST_THRESHOLDS)),
        ("same, equal weights",        dict(thresholds=FAST_THRESHOLDS, weighted=False)),
    ]
    if case.medium.sampling_ppm:
        drift = ofdm.SYMBOL * case.medium.sampling_ppm * 1e-6
        settings.append(("same, rotation exp(-j..)", dict(thresholds=FAST_THRESHOLDS, rotation_sign=-1)))
        settings.append(("same, drift compensated", dict(thresholds=FAST_THRESHOLDS, drift=drift)))

    lines = []
    for label, options in settings:
        weighted = options.pop("weighted", True)
        pilot = receiver.PilotReceiver(run.front_ends, run.symbols, **options)
        outputs = pilot.run(case.symbols - 1, case.expected, weighted)
        agree = total = csi_good = csi_total = 0
        worst = 100.0
        for symbol, (equalized, csi) in outputs.items():
            soft = receiver.soft_bytes(equalized, case.modulation)
            expected_csi = receiver.csi_byte(expected["combined"][symbol], case.csi_shift)
            a, t = receiver.hard_agreement(soft, expected["bits"][symbol], expected_csi >= 8)
            g, n = receiver.csi_agreement(receiver.csi_byte(csi, case.csi_shift), expected_csi)
            agree, total, csi_good, csi_total = agree + a, total + t, csi_good + g, csi_total + n
            worst = min(worst, 100 * a / t)
        moves = pilot.estimators["a"].moves
        lines.append(f"  pilot receiver, {label:27s}: hard {100 * agree / total:6.2f} % "
                     f"(worst symbol {worst:6.2f} %), CSI within 3 dB {100 * csi_good / max(csi_total, 1):6.2f} %"
                     + (f", moves at {moves}" if moves else ""))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--report", action="store_true", help="also run the pilot-based receiver")
    arguments = parser.parse_args()

    started = time.time()
    for name in arguments.case or CASES:
        run = Run(CASES[name])
        expected = run.expected()
        write_case(os.path.join(arguments.out, name), run, expected)
        print(summary(name, run, expected, arguments.report))
    print(f"done in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
