# ============================================================================
# receiver.py  Reference receivers for soft decisions, CSI and TMCC
# ============================================================================

import numpy as np

import channel
import ofdm

CSI_SHIFT = 2


# ----------------------------------------------------------------------------
# Front end with known timing and frequency
# ----------------------------------------------------------------------------
class BranchFrontEnd:
    def __init__(self, signal):
        self.signal = signal
        in_phase, quadrature = channel.decimate_integer(signal.in_phase, signal.quadrature)
        noisy = in_phase + 1j * quadrature
        clean = channel.decimate_float(signal.clean)
        times = signal.segment_time(np.arange(noisy.size))
        derotation = np.exp(-2j * np.pi * signal.branch.frequency_hz * times / ofdm.SEGMENT_RATE)
        self.noisy = noisy * derotation
        self.clean = clean * derotation
        offset = signal.branch.frequency_hz / ofdm.SEGMENT_RATE
        frequencies = (np.arange(ofdm.CARRIERS) - ofdm.CENTRE) / ofdm.FFT_SIZE + offset
        self.noise = channel.noise_per_bin(signal.adc_noise_power, frequencies)

    def useful_start(self, symbol):
        # broadcast time of the first useful sample of the first path
        return symbol * ofdm.SYMBOL + ofdm.GUARD + self.signal.branch_delay

    def centred_window(self, symbol):
        spread = self.signal.delays.max()
        middle = self.useful_start(symbol) - ofdm.GUARD / 2 + spread / 2
        return int(self.signal.segment_index(middle))

    def transform(self, samples, start):
        return np.fft.fft(samples[start:start + ofdm.FFT_SIZE])

    def carriers(self, samples, start):
        return self.transform(samples, start)[ofdm.carrier_bins()]


# ----------------------------------------------------------------------------
# Soft demapping and CSI bytes
# ----------------------------------------------------------------------------
def saturate8(values):
    return np.clip(np.round(values), -128, 127).astype(np.int64)


def soft_bytes(equalized, modulation):
    scaled = equalized * ofdm.QAM_SCALE[modulation]
    axes = []
    for axis in (scaled.real, scaled.imag):
        if modulation == 0:
            axes.append([saturate8(64 * axis)])
        elif modulation == 1:
            axes.append([saturate8(32 * axis), saturate8(32 * (np.abs(axis) - 2))])
        else:
            axes.append([saturate8(16 * axis), saturate8(16 * (np.abs(axis) - 4)),
                         saturate8(16 * (np.abs(np.abs(axis) - 4) - 2))])
    # bit order b0 b1 b2 ...: sign of I, sign of Q, then the magnitude bits
    ordered = []
    for level in range(len(axes[0])):
        ordered.append(axes[0][level])
        ordered.append(axes[1][level])
    return np.stack(ordered, axis=-1)


def hard_bits(soft):
    return (soft < 0).astype(np.int64)


def csi_byte(snr, shift=CSI_SHIFT):
    return np.minimum(255, np.floor(snr * 2.0 ** -shift)).astype(np.int64)


def combine(observations, weighted=True):
    # observations: (Y, H, noise) per branch, H in the units of Y
    numerator = 0
    denominator = 0
    for received, response, noise in observations:
        weight = 1.0 / noise if weighted else 1.0
        numerator = numerator + weight * np.conj(response) * received
        denominator = denominator + weight * np.abs(response) ** 2
    return numerator / denominator


# ----------------------------------------------------------------------------
# Ideal receiver: true channel, true noise, centred window
# ----------------------------------------------------------------------------
class IdealReceiver:
    def __init__(self, front_ends, symbols):
        self.front_ends = front_ends
        self.symbols = symbols

    def observe(self, branch, symbol):
        front = self.front_ends[branch]
        start = front.centred_window(symbol)
        received = front.carriers(front.noisy, start)
        response = front.carriers(front.clean, start) / self.symbols.carriers[self.symbols.row(symbol)]
        return received, response, front.noise

    def snr(self, branch, symbol):
        _, response, noise = self.observe(branch, symbol)
        return np.abs(response) ** 2 / noise

    def equalize(self, branches, symbol, weighted=True):
        observations = [self.observe(branch, symbol) for branch in branches]
        data = ofdm.data_carriers(self.symbols.positions[self.symbols.row(symbol)])
        return combine(observations, weighted)[data]

    def tmcc_decision(self, branches, symbol):
        total = 0.0
        for branch in branches:
            present, _, _ = self.observe(branch, symbol)
            previous, _, _ = self.observe(branch, symbol - 1)
            carriers = list(ofdm.TMCC_CARRIERS)
            total += np.sum((present[carriers] * np.conj(previous[carriers])).real)
        return int(total < 0)


# ----------------------------------------------------------------------------
# Pilot-based receiver in the manner of the chip's estimator
# ----------------------------------------------------------------------------
TIME_WEIGHTS = {0: (3, 3, 2), 1: (4, 3, 1), 2: (6, 2, 0), 3: (8, 0, 0)}
DOPPLER_THRESHOLDS = (1 / 16, 1 / 4, 1.0)
GRID = np.arange(0, ofdm.CARRIERS, 3)


def interpolator_coefficients(taps):
    # Lagrange weights for offsets 1/3 and 2/3 of a grid step, in Q1.8
    nodes = np.arange(taps) - taps // 2 + 1
    table = {}
    for remainder in (1, 2):
        position = remainder / 3
        weights = np.ones(taps)
        for i, node in enumerate(nodes):
            for other in nodes:
                if other != node:
                    weights[i] *= (position - other) / (node - other)
        table[remainder] = np.round(weights * 256) / 256
    return nodes, table


def frequency_interpolate(grid_values, taps):
    nodes, table = interpolator_coefficients(taps)
    estimate = np.zeros(ofdm.CARRIERS, dtype=complex)
    estimate[GRID] = grid_values
    for k in range(ofdm.CARRIERS):
        step, remainder = divmod(k, 3)
        if remainder == 0:
            continue
        index = np.clip(step + nodes, 0, GRID.size - 1)
        estimate[k] = np.dot(table[remainder], grid_values[index])
    return estimate


class PilotEstimator:
    def __init__(self, front_end, symbols, lock_symbol, taps=8, rotation_sign=1, thresholds=DOPPLER_THRESHOLDS,
                 drift=0.0, window_backoff=8):
        self.front = front_end
        self.symbols = symbols
        self.lock_symbol = lock_symbol
        self.taps = taps
        self.rotation_sign = rotation_sign
        self.thresholds = thresholds
        self.drift = drift
        self.backoff = window_backoff
        self.history = {}
        self.noise = None
        self.doppler = None
        self.window = None
        self.pending_move = 0
        self.moves = []
        self.net_moves = 0

    def ideal_start(self, symbol):
        time = self.front.useful_start(symbol) - self.backoff
        adc = time * 4 * (1 + self.front.signal.channel.sampling_ppm * 1e-6) + self.front.signal.adc_origin
        return (adc + channel.DECIMATOR_DELAY) / 4

    def track_window(self, symbol):
        target = self.ideal_start(symbol)
        if self.window is None:
            self.window = int(round(target))
            self.previous_symbol = symbol
            return 0
        self.window += ofdm.SYMBOL * (symbol - self.previous_symbol)
        self.previous_symbol = symbol
        offset = int(round(target - self.window))
        direction = int(np.sign(offset))
        move = 0
        if direction != 0 and direction == self.pending_move:
            move = direction
            self.window += move
            self.net_moves += move
            self.pending_move = 0
        else:
            self.pending_move = direction
        return move

    # A window that starts one sample later multiplies bin b by exp(+j 2 pi b / 1024),
    # so rotation_sign = 1 brings an older pilot into the current window's frame.
    # drift (samples per symbol) also removes the slip between moves.
    def rotate(self, entry, carrier):
        value, stored_moves, stored_symbol = entry
        bin_index = carrier - ofdm.CENTRE
        moved = self.net_moves - stored_moves - self.drift * (self.current_symbol - stored_symbol)
        return value * np.exp(self.rotation_sign * 2j * np.pi * bin_index * moved / ofdm.FFT_SIZE)

    def step(self, symbol):
        self.current_symbol = symbol
        move = self.track_window(symbol)
        if move:
            self.moves.append(symbol)
        spectrum = self.front.transform(self.front.noisy, self.window)
        received = spectrum[ofdm.carrier_bins()]

        # noise from the null bins
        measured = np.mean(np.abs(spectrum[ofdm.NULL_BINS % ofdm.FFT_SIZE]) ** 2)
        self.noise = measured if self.noise is None else self.noise + (measured - self.noise) / 4

        # pilot history, newest first
        position = self.symbols.positions[self.symbols.row(symbol)]
        refreshed = list(ofdm.scattered_pilots(position)) + [ofdm.CONTINUAL_PILOT]
        change = []
        power = []
        for k in refreshed:
            value = received[k] / ofdm.PILOT_VALUES[k]
            entries = self.history.setdefault(k, [])
            entries.insert(0, (value, self.net_moves, symbol))
            del entries[3:]
            if len(entries) > 1:
                middle = self.rotate(entries[1], k)
                change.append(np.abs(value - middle) ** 2)
                power.append(np.abs(value) ** 2)
        if change:
            ratio = np.sum(change) / np.sum(power)
            self.doppler = ratio if self.doppler is None else self.doppler + (ratio - self.doppler) / 4
        return received

    def doppler_class(self):
        if self.doppler is None:
            return 3
        return int(np.searchsorted(self.thresholds, self.doppler, side="right"))

    def estimate(self, symbol):
        settled = symbol >= self.lock_symbol + 12
        weights = TIME_WEIGHTS[self.doppler_class() if settled else 3]
        grid_values = np.zeros(GRID.size, dtype=complex)
        for j, k in enumerate(GRID):
            entries = self.history.get(k, [])
            total = 0
            for weight, entry in zip(weights, entries):
                total = total + weight * self.rotate(entry, k)
            grid_values[j] = total / 8
        return frequency_interpolate(grid_values, self.taps)


class PilotReceiver:
    def __init__(self, front_ends, symbols, lock_symbol=4, **options):
        self.symbols = symbols
        self.lock_symbol = lock_symbol
        self.estimators = {name: PilotEstimator(front, symbols, lock_symbol, **options)
                           for name, front in front_ends.items()}

    def run(self, last_symbol, branches, weighted=True):
        outputs = {}
        for symbol in range(self.lock_symbol, last_symbol + 1):
            observations = []
            for name in branches:
                estimator = self.estimators[name]
                received = estimator.step(symbol)
                response = estimator.estimate(symbol)
                observations.append((received, response, estimator.noise))
            if symbol < self.lock_symbol + 4:
                continue
            data = ofdm.data_carriers(self.symbols.positions[self.symbols.row(symbol)])
            equalized = combine(observations, weighted)[data]
            csi = sum(np.abs(h) ** 2 / noise for _, h, noise in observations)[data]
            outputs[symbol] = (equalized, csi)
        return outputs


# ----------------------------------------------------------------------------
# Scores
# ----------------------------------------------------------------------------
def hard_agreement(soft, transmitted, mask):
    agree = np.all(hard_bits(soft) == transmitted, axis=-1)
    return int(np.count_nonzero(agree & mask)), int(np.count_nonzero(mask))


def csi_agreement(measured, expected):
    mask = (expected >= 8) & (expected <= 200)
    measured = np.maximum(measured, 0.5)
    ratio = measured / np.maximum(expected, 1)
    good = (ratio >= 0.5) & (ratio <= 2.0)
    return int(np.count_nonzero(good & mask)), int(np.count_nonzero(mask))


def error_vector_db(equalized, reference):
    return float(10 * np.log10(np.mean(np.abs(equalized - reference) ** 2)))
