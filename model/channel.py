# ============================================================================
# channel.py  Two-branch fading channel, tuner offsets and ADC
# ============================================================================

from dataclasses import dataclass

import numpy as np

import ofdm

# ----------------------------------------------------------------------------
# Front-end decimator (same taps and rounding as the chip)
# ----------------------------------------------------------------------------
DECIMATOR_TAPS = np.array([
    -1, -3, -5, -4, 5, 18, 25, 15, -19, -61, -82, -47, 63, 227, 394, 499,
    499, 394, 227, 63, -47, -82, -61, -19, 15, 25, 18, 5, -4, -5, -3, -1,
], dtype=np.int64)
DECIMATOR_GAIN  = 2048
DECIMATOR_DELAY = (len(DECIMATOR_TAPS) - 1) / 2 - 3

ADC_BITS        = 10
ADC_MAX         = (1 << (ADC_BITS - 1)) - 1
ADC_MIN         = -(1 << (ADC_BITS - 1))

INTERPOLATOR_HALF_LENGTH = 8
INTERPOLATOR_BETA        = 8.0


def decimate_float(samples):
    filtered = np.convolve(samples, DECIMATOR_TAPS / DECIMATOR_GAIN)
    return filtered[3:len(samples):4]


def decimate_integer(in_phase, quadrature):
    # y[m] = sum c[t] x[4m+3-t], rounded half up and saturated to 10 bits
    def rail(values):
        accumulator = np.convolve(values.astype(np.int64), DECIMATOR_TAPS)[3:len(values):4]
        rounded = (accumulator + DECIMATOR_GAIN // 2) >> 11
        return np.clip(rounded, ADC_MIN, ADC_MAX)
    return rail(in_phase), rail(quadrature)


def decimator_response(frequency):
    # frequency in cycles per ADC sample
    taps = DECIMATOR_TAPS / DECIMATOR_GAIN
    phase = np.exp(-2j * np.pi * np.outer(np.atleast_1d(frequency), np.arange(len(taps))))
    return phase @ taps


def noise_per_bin(adc_noise_power, frequency):
    # frequency in cycles per segment sample; the four ADC-rate aliases fold
    # onto it, then the decimator's rounding adds its own white floor
    aliases = sum(np.abs(decimator_response((frequency + m) / 4)) ** 2 for m in range(4))
    rounding = 2.0 / 12.0
    density = (adc_noise_power + rounding) / 4 * aliases + rounding
    return ofdm.FFT_SIZE * density


# ----------------------------------------------------------------------------
# Band-limited interpolation of the segment-rate signal
# ----------------------------------------------------------------------------
def interpolate(samples, times):
    half = INTERPOLATOR_HALF_LENGTH
    base = np.floor(times).astype(np.int64)
    offsets = np.arange(1 - half, half + 1)
    index = base[:, None] + offsets
    distance = times[:, None] - index
    taper = np.clip(1 - (distance / half) ** 2, 0.0, None)
    kernel = np.sinc(distance) * np.i0(INTERPOLATOR_BETA * np.sqrt(taper)) / np.i0(INTERPOLATOR_BETA)
    return (samples[index] * kernel).sum(axis=1)


# ----------------------------------------------------------------------------
# Rayleigh fading by a sum of sinusoids
# ----------------------------------------------------------------------------
def fading_gain(times, doppler, rng, count=16):
    angles = 2 * np.pi * (np.arange(count) + rng.uniform()) / count
    phases = rng.uniform(0, 2 * np.pi, count)
    if doppler == 0:
        return np.full(times.shape, np.exp(1j * phases).sum() / np.sqrt(count))
    tones = 2 * np.pi * doppler * np.cos(angles)
    return np.exp(1j * (np.outer(times, tones) + phases)).sum(axis=1) / np.sqrt(count)


# ----------------------------------------------------------------------------
# Channel and branch settings
# ----------------------------------------------------------------------------
@dataclass
class Branch:
    snr_db:        float
    frequency_hz:  float
    delay_us:      float
    seed:          int


@dataclass
class Channel:
    doppler_hz:     float = 20.0
    path_delays_us: tuple = (0.0, 2.0)
    path_powers_db: tuple = (0.0, -3.0)
    sampling_ppm:   float = 0.0
    # fixed path amplitudes at random phases, in place of Rayleigh gains
    fixed_gains:    bool = False
    # phases of the fixed paths in radians, in place of random ones
    path_phases:    tuple = ()
    # tones above the band, on transform bins, with their total rms in LSB
    tone_bins:      tuple = ()
    tone_rms:       float = 0.0


def microseconds_to_samples(delay_us):
    return delay_us * 1e-6 * ofdm.SEGMENT_RATE


def broadcast_time(adc_index, adc_origin, sampling_ppm):
    # segment-sample units of the broadcast clock, zero at symbol 0's guard
    return (np.asarray(adc_index, dtype=float) - adc_origin) / (4 * (1 + sampling_ppm * 1e-6))


class BranchSignal:
    def __init__(self, branch, channel, transmitter, waveform, waveform_origin, adc_count, adc_origin):
        self.branch = branch
        self.channel = channel
        self.adc_origin = adc_origin
        rng = np.random.default_rng(branch.seed)

        times = broadcast_time(np.arange(adc_count), adc_origin, channel.sampling_ppm)
        seconds = times / ofdm.SEGMENT_RATE

        # path gains, scaled so that this run's mean |H|^2 over the band is 1
        powers = 10 ** (np.asarray(channel.path_powers_db) / 10)
        powers = powers / powers.sum()
        delays = microseconds_to_samples(np.asarray(channel.path_delays_us))
        if channel.fixed_gains:
            if channel.path_phases:
                phases = np.asarray(channel.path_phases, dtype=float)
            else:
                phases = rng.uniform(0, 2 * np.pi, powers.size)
            gains = np.sqrt(powers)[:, None] * np.exp(1j * phases)[:, None] * np.ones(seconds.size)
        else:
            gains = np.array([np.sqrt(p) * fading_gain(seconds, channel.doppler_hz, rng) for p in powers])
        frequencies = (np.arange(ofdm.CARRIERS) - ofdm.CENTRE) / ofdm.FFT_SIZE
        steering = np.exp(-2j * np.pi * np.outer(frequencies, delays))
        response = steering @ gains[:, ::ofdm.ADC_PER_SYMBOL // 8]
        gains = gains / np.sqrt(np.mean(np.abs(response) ** 2))
        self.gains = gains
        self.delays = delays

        # multipath sum, branch delay and tuner frequency offset
        branch_delay = microseconds_to_samples(branch.delay_us)
        clean = np.zeros(adc_count, dtype=complex)
        for gain, delay in zip(gains, delays):
            clean += gain * interpolate(waveform, times + waveform_origin - branch_delay - delay)
        clean *= np.exp(2j * np.pi * branch.frequency_hz * seconds)
        self.clean = clean

        # tones on whole transform bins outside the band, each at its own phase
        tones = np.zeros(adc_count, dtype=complex)
        for bin_index in channel.tone_bins:
            tones += np.exp(2j * np.pi * (bin_index * times / ofdm.FFT_SIZE + rng.uniform()))
        if channel.tone_bins:
            tones *= channel.tone_rms / np.sqrt(len(channel.tone_bins))

        # white noise at the ADC rate, then 10-bit rounding and clipping
        amplitude = transmitter.amplitude
        snr = 10 ** (branch.snr_db / 10)
        self.adc_noise_power = 4 * ofdm.FFT_SIZE * amplitude ** 2 / snr
        noise = np.sqrt(self.adc_noise_power / 2) * (rng.standard_normal(adc_count) + 1j * rng.standard_normal(adc_count))
        noisy = clean + tones + noise
        self.in_phase = np.clip(np.round(noisy.real), ADC_MIN, ADC_MAX).astype(np.int64)
        self.quadrature = np.clip(np.round(noisy.imag), ADC_MIN, ADC_MAX).astype(np.int64)
        self.clipped = int(np.count_nonzero(np.abs(noisy.real) > ADC_MAX) + np.count_nonzero(np.abs(noisy.imag) > ADC_MAX))
        self.signal_rms = float(np.sqrt(np.mean(np.abs(clean) ** 2)))
        self.branch_delay = branch_delay

    def words(self):
        mask = (1 << ADC_BITS) - 1
        return ((self.in_phase & mask) << ADC_BITS) | (self.quadrature & mask)

    def segment_time(self, segment_index):
        # broadcast time of decimator output m, which is centred on ADC sample 4m - 12.5
        centre = 4 * np.asarray(segment_index, dtype=float) - DECIMATOR_DELAY
        return broadcast_time(centre, self.adc_origin, self.channel.sampling_ppm)

    def segment_index(self, time):
        adc = np.asarray(time) * 4 * (1 + self.channel.sampling_ppm * 1e-6) + self.adc_origin
        return np.round((adc + DECIMATOR_DELAY) / 4).astype(np.int64)
