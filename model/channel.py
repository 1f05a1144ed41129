"""Array channel: transponder bursts seen by eight elements, noise and the 10-bit ADC."""

import numpy as np

from model import hdlc

SAMPLE_RATE = 10e6
SUBCARRIER_HZ = 2e6
BIT_CYCLES = 8
ELEMENTS = 8
ADC_MAX = 511
BIT_SETS = round(SAMPLE_RATE * BIT_CYCLES / SUBCARRIER_HZ)


class Burst:
    """One burst from one transponder, placed in the stream at sample `start` (fractional).

    turn, if given, is (element, bit): that element's signal is inverted from the start of that bit of
    the burst on, as if its path had turned by half a turn."""

    def __init__(self, frames, angle_deg, carrier_offset_hz, start, subcarrier_ppm=0.0,
                 gains=None, carrier_phase=0.0, subcarrier_hz=SUBCARRIER_HZ, bit_cycles=BIT_CYCLES, turn=None):
        self.frames = frames
        self.subcarrier_hz = subcarrier_hz
        self.bit_cycles = bit_cycles
        self.angle_deg = angle_deg
        self.carrier_offset_hz = carrier_offset_hz
        self.start = start
        self.subcarrier_ppm = subcarrier_ppm
        self.gains = np.ones(ELEMENTS, complex) if gains is None else np.asarray(gains, complex)
        self.carrier_phase = carrier_phase
        self.turn = turn
        self.data_bits, self.frame_ends = hdlc.burst_data_bits(frames)
        self.symbols = np.array(hdlc.nrzi(self.data_bits), float)

    @property
    def bit_period(self):
        return SAMPLE_RATE * self.bit_cycles / (self.subcarrier_hz * (1 + 1e-6 * self.subcarrier_ppm))

    @property
    def element_step(self):
        return np.pi * np.sin(np.radians(self.angle_deg))

    def end(self):
        return self.start + len(self.symbols) * self.bit_period

    def set_after_bit(self, bit):
        return int(np.ceil(self.start + (bit + 1) * self.bit_period))

    def add_to(self, signal, amplitude):
        first = int(np.ceil(self.start))
        last = min(int(np.ceil(self.end())), signal.shape[0])
        n = np.arange(first, last)
        cycles = (n - self.start) * self.bit_cycles / self.bit_period
        bit = np.minimum((cycles // self.bit_cycles).astype(int), len(self.symbols) - 1)
        square = np.where(cycles % 1.0 < 0.5, 1.0, -1.0)
        carrier = np.exp(1j * (2 * np.pi * self.carrier_offset_hz * n / SAMPLE_RATE + self.carrier_phase))
        wave = amplitude * self.symbols[bit] * square * carrier
        steering = self.gains * np.exp(1j * self.element_step * np.arange(ELEMENTS))
        contribution = wave[:, None] * steering[None, :]
        if self.turn is not None:
            element, turn_bit = self.turn
            contribution[bit >= turn_bit, element] *= -1
        signal[first:last] += contribution


def render(bursts, sets, amplitude, snr_db, rng):
    """Complex ADC input for every set and element, quantized to 10-bit I and Q."""
    sigma = amplitude / np.sqrt(10 ** (snr_db / 10))
    noise = rng.normal(0.0, sigma / np.sqrt(2), (sets, ELEMENTS, 2))
    signal = noise[:, :, 0] + 1j * noise[:, :, 1]
    for burst in bursts:
        burst.add_to(signal, amplitude)
    return quantize(signal)


def render_gated(bursts, amplitudes, generators, sets, snr_db):
    """Zero samples between bursts, and each burst at its own amplitude with noise while it lasts.

    snr_db is one figure for every burst or a list with one per burst. Each element's noise is set
    against its own amplitude, the burst's amplitude times the element's gain."""
    signal = np.zeros((sets, ELEMENTS), complex)
    ratios = snr_db if isinstance(snr_db, (list, tuple)) else [snr_db] * len(bursts)
    for burst, amplitude, rng, ratio in zip(bursts, amplitudes, generators, ratios):
        first = int(np.ceil(burst.start))
        last = int(np.ceil(burst.end()))
        sigma = amplitude * np.abs(burst.gains)[:, None] / np.sqrt(10 ** (ratio / 10))
        noise = rng.normal(0.0, sigma / np.sqrt(2), (last - first, ELEMENTS, 2))
        signal[first:last] += noise[:, :, 0] + 1j * noise[:, :, 1]
        burst.add_to(signal, amplitude)
    return quantize(signal)


def quantize(signal):
    samples_i = np.clip(np.rint(signal.real), -ADC_MAX - 1, ADC_MAX).astype(np.int64)
    samples_q = np.clip(np.rint(signal.imag), -ADC_MAX - 1, ADC_MAX).astype(np.int64)
    return samples_i, samples_q


def set_words(samples_i, samples_q):
    """160-bit set words: element k I at [20k+9:20k], Q at [20k+19:20k+10]."""
    words = []
    for row_i, row_q in zip(samples_i.tolist(), samples_q.tolist()):
        word = 0
        for k in range(ELEMENTS):
            word |= (row_i[k] & 0x3FF) << (20 * k)
            word |= (row_q[k] & 0x3FF) << (20 * k + 10)
        words.append(word)
    return words
