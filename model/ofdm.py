# ============================================================================
# ofdm.py  Mode-3 carrier map, PRBS, TMCC frames and symbols
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Mode 3 constants
# ----------------------------------------------------------------------------
FFT_SIZE          = 1024
GUARD             = 32
SYMBOL            = FFT_SIZE + GUARD
CARRIERS          = 433
CENTRE            = 216
DATA_CARRIERS     = 384
FRAME             = 204
SEGMENT_RATE      = 1.016e6
ADC_RATE          = 4 * SEGMENT_RATE
ADC_PER_SYMBOL    = 4 * SYMBOL
CARRIER_SPACING   = SEGMENT_RATE / FFT_SIZE
PILOT_AMPLITUDE   = 4.0 / 3.0
CONTINUAL_PILOT   = 432
TMCC_CARRIERS     = (70, 133, 233, 410)
AC_CARRIERS       = (10, 28, 161, 191, 277, 316, 335, 425)
SYNC_WORD_EVEN    = "0011010111101110"
SYNC_WORD_ODD     = "1100101000010001"
NULL_BINS         = np.concatenate([np.arange(221, 253), np.arange(-252, -220)])

BITS_PER_CARRIER  = {0: 2, 1: 4, 2: 6}
QAM_SCALE         = {0: np.sqrt(2.0), 1: np.sqrt(10.0), 2: np.sqrt(42.0)}


def carrier_bins(carriers=None):
    if carriers is None:
        carriers = np.arange(CARRIERS)
    return (np.asarray(carriers) - CENTRE) % FFT_SIZE


# ----------------------------------------------------------------------------
# Pilot PRBS
# ----------------------------------------------------------------------------
def prbs_bits(count=CARRIERS):
    register = [1] * 11
    bits = np.zeros(count, dtype=np.int64)
    for k in range(count):
        bits[k] = register[10]
        feedback = register[10] ^ register[8]
        register = [feedback] + register[:10]
    return bits


PRBS = prbs_bits()
PILOT_VALUES = PILOT_AMPLITUDE * (1 - 2 * PRBS).astype(float)


# ----------------------------------------------------------------------------
# Carrier map
# ----------------------------------------------------------------------------
def scattered_pilots(position):
    return np.arange(3 * (position % 4), CONTINUAL_PILOT, 12)


def data_carriers(position):
    used = np.zeros(CARRIERS, dtype=bool)
    used[scattered_pilots(position)] = True
    used[CONTINUAL_PILOT] = True
    used[list(TMCC_CARRIERS)] = True
    used[list(AC_CARRIERS)] = True
    carriers = np.flatnonzero(~used)
    assert carriers.size == DATA_CARRIERS
    return carriers


# ----------------------------------------------------------------------------
# Constellations
# ----------------------------------------------------------------------------
def axis_levels(bits):
    # bits: sign first, then the Gray magnitude bits of one axis, labelled as
    # in ARIB STD-B31 (magnitude bits 0 on the outer points)
    sign = 1 - 2 * bits[..., 0]
    if bits.shape[-1] == 1:
        return sign.astype(float)
    if bits.shape[-1] == 2:
        magnitude = np.where(bits[..., 1] == 0, 3, 1)
        return (sign * magnitude).astype(float)
    magnitude_table = np.array([[7, 5], [1, 3]])
    magnitude = magnitude_table[bits[..., 1], bits[..., 2]]
    return (sign * magnitude).astype(float)


def map_bits(bits, modulation):
    in_phase = axis_levels(bits[..., 0::2])
    quadrature = axis_levels(bits[..., 1::2])
    return (in_phase + 1j * quadrature) / QAM_SCALE[modulation]


def pack_bits(bits):
    weights = 1 << np.arange(bits.shape[-1])
    return (bits * weights).sum(axis=-1)


# ----------------------------------------------------------------------------
# TMCC and AC frames
# ----------------------------------------------------------------------------
class FrameContent:
    def __init__(self, seed):
        rng = np.random.default_rng(seed)
        self.information = rng.integers(0, 2, 102)
        self.parity = rng.integers(0, 2, 82)
        self.ac_seed = seed + 1

    def tmcc_bits(self, frame_number):
        word = SYNC_WORD_EVEN if frame_number % 2 == 0 else SYNC_WORD_ODD
        bits = np.zeros(FRAME, dtype=np.int64)
        bits[1:17] = [int(c) for c in word]
        bits[17:20] = 1
        bits[20:122] = self.information
        bits[122:204] = self.parity
        return bits

    def ac_bits(self, frame_number):
        rng = np.random.default_rng([self.ac_seed, frame_number % 65536])
        bits = rng.integers(0, 2, (FRAME, len(AC_CARRIERS)))
        bits[0] = 0
        return bits

    def differential_values(self, absolute_symbol):
        # value(n) = reference * product of (1 - 2 b_j), j = 1..n, within its frame
        frame_number, position = divmod(absolute_symbol, FRAME)
        tmcc_sign = np.prod(1 - 2 * self.tmcc_bits(frame_number)[1:position + 1])
        ac_sign = np.prod(1 - 2 * self.ac_bits(frame_number)[1:position + 1], axis=0)
        tmcc = PILOT_VALUES[list(TMCC_CARRIERS)] * tmcc_sign
        ac = PILOT_VALUES[list(AC_CARRIERS)] * ac_sign
        return tmcc, ac


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------
class Transmitter:
    def __init__(self, first_position, modulation, seed, amplitude):
        self.first_position = first_position
        self.modulation = modulation
        self.amplitude = amplitude
        self.frames = FrameContent(seed)
        self.rng = np.random.default_rng(seed + 2)

    def absolute(self, symbol):
        # offset by one frame so that symbol -1 never has a negative index
        return self.first_position + symbol + FRAME

    def position(self, symbol):
        return self.absolute(symbol) % FRAME

    def build(self, first, last):
        count = last - first + 1
        width = BITS_PER_CARRIER[self.modulation]
        carriers = np.zeros((count, CARRIERS), dtype=complex)
        bits = self.rng.integers(0, 2, (count, DATA_CARRIERS, width))
        tmcc_signs = np.zeros(count)
        positions = np.zeros(count, dtype=np.int64)
        for index, symbol in enumerate(range(first, last + 1)):
            position = self.position(symbol)
            positions[index] = position
            vector = carriers[index]
            vector[scattered_pilots(position)] = PILOT_VALUES[scattered_pilots(position)]
            vector[CONTINUAL_PILOT] = PILOT_VALUES[CONTINUAL_PILOT]
            tmcc, ac = self.frames.differential_values(self.absolute(symbol))
            vector[list(TMCC_CARRIERS)] = tmcc
            vector[list(AC_CARRIERS)] = ac
            vector[data_carriers(position)] = map_bits(bits[index], self.modulation)
            tmcc_signs[index] = np.sign(tmcc[0] * PILOT_VALUES[TMCC_CARRIERS[0]])
        return Symbols(first, carriers, bits, positions, tmcc_signs)

    def waveform(self, symbols):
        spectrum = np.zeros((symbols.carriers.shape[0], FFT_SIZE), dtype=complex)
        spectrum[:, carrier_bins()] = symbols.carriers
        useful = self.amplitude * FFT_SIZE * np.fft.ifft(spectrum, axis=1)
        return np.concatenate([useful[:, -GUARD:], useful], axis=1).reshape(-1)


class Symbols:
    def __init__(self, first, carriers, bits, positions, tmcc_signs):
        self.first = first
        self.carriers = carriers
        self.bits = bits
        self.positions = positions
        self.tmcc_signs = tmcc_signs

    def row(self, symbol):
        return symbol - self.first

    def decoded_tmcc(self, symbol):
        # the differential decoder's bit; at frame position 0 this is the
        # parity of the previous frame's B1..B203
        present = self.tmcc_signs[self.row(symbol)]
        previous = self.tmcc_signs[self.row(symbol) - 1]
        return int(present * previous < 0)


def signal_amplitude(rms):
    power = DATA_CARRIERS + (CARRIERS - DATA_CARRIERS) * PILOT_AMPLITUDE ** 2
    return rms / np.sqrt(power)
