"""Reference receiver: the chip's signal path in integer arithmetic, one decimated sample at a time."""

import numpy as np

from model import hdlc
from model import records

ELEMENTS = 8
BUFFER_WORDS = 512

# NCOs and tables
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
TABLE_BITS = 10
TABLE_SHIFT = 9
QUARTER = 16384
EIGHTH = 8192
TABLE_PHASE = 2 * np.pi * np.arange(1 << TABLE_BITS) / (1 << TABLE_BITS)
COS = np.rint(((1 << TABLE_SHIFT) - 1) * np.cos(TABLE_PHASE)).astype(np.int64)
SIN = np.rint(((1 << TABLE_SHIFT) - 1) * np.sin(TABLE_PHASE)).astype(np.int64)

# Loop engine
CARRIER_GAIN_SHIFT = 9
CARRIER_ERROR_LIMIT = 8191
FREQUENCY_SHIFT = 9
FREQUENCY_LIMIT = 42000
SUBCARRIER_CORRECTION_LIMIT = EIGHTH
CORRECTION_DELAY = 10
LEVEL_SHIFT = 3
ALIGN_SHIFT = 3
SHARE_SHIFT = 3
SHARE_LIMIT = 128

# Bit timing
BIN_SCALE = 16
BIN_LIMIT = 1023
BIN_SHIFT = 3
FRAME_MARGIN = 2
FRAME_HOLD_BITS = 40
MIN_BIT_CYCLES = 5


class Config:
    """Signal-path fields of the configuration ring, at their reset values."""

    def __init__(self, **fields):
        self.carrier_kp_shift = 2
        self.carrier_ki_shift = 8
        self.subcarrier_k_shift = 1
        self.carrier_step = 0
        self.subcarrier_step = 26214
        self.bit_cycles = 8
        self.lane_edges = records.LANE_EDGES
        for name, value in fields.items():
            setattr(self, name, value)


def magnitude(re, im):
    big = np.maximum(np.abs(re), np.abs(im))
    small = np.minimum(np.abs(re), np.abs(im))
    return big + (small >> 1)


def replica(psi, offset):
    return np.where(((psi + QUARTER + offset) & 0xFFFF) < 2 * QUARTER, 1, -1)


def cordic_phase(re, im, iterations=16):
    """Vectoring CORDIC with six guard bits: phase of (re, im), 65536 = one turn."""
    angles = [int(round(np.arctan(2.0 ** -i) / (2 * np.pi) * (65536 << 6))) for i in range(iterations)]
    x, y, z = int(re), int(im), 0
    if x < 0:
        x, y, z = -x, -y, 32768 << 6
    for i in range(iterations):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angles[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angles[i]
    return records.wrap16((z + 32) >> 6)


def lane_phase(stored, bits):
    """Mean of the seven adjacent-pair phases over buffer addresses 0 to bits-1."""
    words = stored[:bits].astype(object)
    phases = []
    for k in range(ELEMENTS - 1):
        upper_re, upper_im = words[:, k + 1, 0], words[:, k + 1, 1]
        lower_re, lower_im = words[:, k, 0], words[:, k, 1]
        pair_re = int(np.sum(upper_re * lower_re + upper_im * lower_im))
        pair_im = int(np.sum(upper_im * lower_re - upper_re * lower_im))
        phases.append(cordic_phase(pair_re, pair_im))

    offsets = [records.wrap16(p - phases[0]) for p in phases]
    return records.wrap16(phases[0] + int(round(sum(offsets) / len(offsets)))), phases


class FrameRecovery:
    """NRZI decode, flags, zero-bit removal, FCS and the buffer address of every bit."""

    def __init__(self):
        self.previous_symbol = 1
        self.ones = 0
        self.in_frame = False
        self.address = BUFFER_WORDS
        self.data = []
        self.before_zero = 0
        self.counts = {"good": 0, "bad_crc": 0, "aborted": 0}

    def write_address(self):
        return self.address + 1 if self.in_frame else BUFFER_WORDS

    def bit(self, symbol):
        data_bit = 1 if symbol == self.previous_symbol else 0
        self.previous_symbol = symbol
        if self.in_frame:
            self.address += 1

        # The frame ends at the zero ahead of the seven ones, and the ones that went into data are dropped.
        if data_bit:
            self.ones += 1
            if self.ones == 7 and self.in_frame:
                self.in_frame = False
                if len(self.data[:self.before_zero]) >= 40:
                    return self.count("aborted")
            elif self.in_frame and self.ones <= 5:
                self.data.append(1)
            return None

        ones = self.ones
        self.ones = 0
        if ones == 6:
            return self.flag()
        self.before_zero = len(self.data)
        if ones != 5 and self.in_frame:
            self.data.append(0)
        return None

    def flag(self):
        # The flag's leading zero and five ones went into data before the flag was seen.
        event = None
        if self.in_frame:
            event = self.close(self.data[:self.before_zero], self.address - 7)
        self.in_frame = True
        self.address = -1
        self.data = []
        self.before_zero = 0
        return event

    def close(self, data, bits):
        # Fewer than five whole octets make no frame.
        if len(data) < 40:
            return None
        if len(data) < 48:
            return self.count("aborted")
        if len(data) % 8:
            return self.count("bad_crc")
        octets = [sum(data[8 * i + j] << j for j in range(8)) for i in range(len(data) // 8)]
        crc = 0xFFFF
        for octet in octets:
            crc = hdlc.fcs_update(crc, octet)
        if crc != hdlc.FCS_RESIDUE:
            return self.count("bad_crc")
        self.counts["good"] += 1
        return {"octets": octets[:-2], "bits": bits}

    def count(self, kind):
        self.counts[kind] += 1
        return None


class Receiver:
    """Front ends, loop engine, frame recovery, lane locator and track update for one stream of sets."""

    def __init__(self, config=None, carrier_phase=None, subcarrier_phase=None):
        self.config = config or Config()
        zero = np.zeros(ELEMENTS, np.int64)
        self.phi = zero.copy() if carrier_phase is None else np.array(carrier_phase, np.int64)
        self.psi = zero.copy() if subcarrier_phase is None else np.array(subcarrier_phase, np.int64)
        self.frequency = zero.copy()
        self.last_re = zero.copy()
        self.last_im = zero.copy()
        self.timing = int(self.psi[0])
        self.reference = 0
        self.align = np.ones(ELEMENTS, np.int64)
        self.align_acc = zero.copy()
        self.level = zero.copy()
        self.bins = np.zeros(self.config.bit_cycles, np.int64)
        self.boundary = 0
        self.next_dump = self.config.bit_cycles
        self.apart = np.zeros(ELEMENTS, bool)
        self.frame = FrameRecovery()
        self.table = records.TrackTable()
        self.stored = np.zeros((BUFFER_WORDS, ELEMENTS, 2), np.int64)
        self.records = []
        self.bits = 0
        self.clear_correlators()

    def clear_correlators(self):
        zero = np.zeros(ELEMENTS, np.int64)
        self.p_re, self.p_im = zero.copy(), zero.copy()
        self.e_re, self.e_im = zero.copy(), zero.copy()
        self.l_re, self.l_im = zero.copy(), zero.copy()

    def run(self, samples_i, samples_q):
        cfg = self.config
        zero = np.zeros(ELEMENTS, np.int64)
        cycle_re, cycle_im = zero.copy(), zero.copy()
        last_re, last_im = zero.copy(), zero.copy()
        older_re, older_im = zero.copy(), zero.copy()
        cycle = self.timing >> 16
        pending = None
        countdown = 0

        for m in range(samples_i.shape[0] // 2):
            # mixer and decimator
            z_re = zero.copy()
            z_im = zero.copy()
            for n in (2 * m, 2 * m + 1):
                index = self.phi >> (PHASE_BITS - TABLE_BITS)
                c = COS[index]
                s = SIN[index]
                z_re += (samples_i[n] * c + samples_q[n] * s) >> TABLE_SHIFT
                z_im += (samples_q[n] * c - samples_i[n] * s) >> TABLE_SHIFT
                self.phi = (self.phi + cfg.carrier_step + self.frequency) & PHASE_MASK

            # correlators
            psi = self.psi & 0xFFFF
            prompt = replica(psi, 0)
            early = replica(psi, EIGHTH)
            late = replica(psi, -EIGHTH)
            self.p_re += z_re * prompt
            self.p_im += z_im * prompt
            self.e_re += z_re * early
            self.e_im += z_im * early
            self.l_re += z_re * late
            self.l_im += z_im * late
            cycle_re += z_re * prompt
            cycle_im += z_im * prompt
            self.psi += cfg.subcarrier_step
            self.timing += cfg.subcarrier_step

            # Corrections land half a bit after the dump, so that a subcarrier step can never move the
            # timing phase back across the bit boundary it has just passed.
            countdown -= 1
            if countdown == 0 and pending is not None:
                self.apply(pending)
                pending = None

            # subcarrier cycle and bit timing
            new_cycle = self.timing >> 16
            if new_cycle == cycle:
                continue

            # A cycle spans 2.5 decimated samples, so at some subcarrier phases every other cycle is
            # almost empty. Each cycle is therefore compared with the sum of the two before it, and a
            # transition counts in proportion to its size.
            swing = int(np.sum(cycle_re * (last_re + older_re) + cycle_im * (last_im + older_im)))
            if swing < 0:
                self.bins[(new_cycle - 1) % cfg.bit_cycles] += min(-swing >> BIN_SCALE, BIN_LIMIT)
            older_re, older_im = last_re, last_im
            last_re, last_im = cycle_re, cycle_im
            cycle_re, cycle_im = zero.copy(), zero.copy()
            cycle = new_cycle

            if new_cycle >= self.next_dump:
                pending = self.dump()
                countdown = CORRECTION_DELAY
        return self

    def dump(self):
        cfg = self.config
        p_re, p_im = self.p_re, self.p_im

        # stored prompt as received
        index = self.phi >> (PHASE_BITS - TABLE_BITS)
        c = COS[index]
        s = SIN[index]
        s_re = (p_re * c - p_im * s) >> TABLE_SHIFT
        s_im = (p_re * s + p_im * c) >> TABLE_SHIFT
        psi = self.psi & 0xFFFF
        self.apart = np.abs(((psi - psi[self.reference] + 32768) & 0xFFFF) - 32768) > QUARTER
        s_re = np.clip(np.where(self.apart, -s_re, s_re), -32768, 32767)
        s_im = np.clip(np.where(self.apart, -s_im, s_im), -32768, 32767)

        # Sign-aligned combining. Each element enters the sum with its share of the bit, limited, so
        # that at 64 LSB and above every element weighs the same whatever its amplitude, and the
        # reference counts twice, which settles a split of equal halves towards it. A slipped element,
        # the reference too, is then outweighed by the rest and turns only its own sign. Every
        # element's accumulator follows the combined symbol with the same limited share, so the
        # accumulators turn within a few bits of a new burst whatever the amplitude of the burst before it.
        share = np.clip(p_re >> SHARE_SHIFT, -SHARE_LIMIT, SHARE_LIMIT)
        total = int(np.sum(self.align * share)) + int(self.align[self.reference] * share[self.reference])
        symbol = 1 if total >= 0 else -1
        self.align_acc += symbol * share - (self.align_acc >> ALIGN_SHIFT)
        self.align = np.where(self.align_acc >= 0, 1, -1)

        # buffers and frame recovery
        address = self.frame.write_address()
        if address < BUFFER_WORDS:
            self.stored[address, :, 0] = s_re
            self.stored[address, :, 1] = s_im
        frame = self.frame.bit(symbol)
        if frame is not None:
            self.locate(frame)
        self.bits += 1

        # The timing phase follows a new reference modulo half a cycle, so a move never shifts the bit
        # boundary by half a cycle.
        self.level += magnitude(p_re, p_im) - (self.level >> LEVEL_SHIFT)
        strongest = int(np.argmax(self.level))
        if self.level[strongest] * 2 > self.level[self.reference] * 3:
            self.reference = strongest
            self.timing += ((int(self.psi[strongest]) - self.timing + QUARTER) & 0x7FFF) - QUARTER

        # Bit boundary. From line bit 40 of a frame a bin must exceed twice the boundary's bin, so that a
        # stray score cannot move it, while a boundary taken wrongly in the bit sync still follows the
        # transitions. The first 40 bits after a closing flag are mostly a gap and the next preamble.
        self.bins -= self.bins >> BIN_SHIFT
        best = int(np.argmax(self.bins))
        limit = self.bins[self.boundary]
        if self.frame.in_frame and self.frame.write_address() >= FRAME_HOLD_BITS:
            limit = 2 * limit + FRAME_MARGIN
        if self.bins[best] > limit:
            self.boundary = best
        earliest = (self.timing >> 16) + MIN_BIT_CYCLES
        self.next_dump = earliest + (self.boundary - earliest) % cfg.bit_cycles

        # loop errors
        carrier_error = np.clip(np.where(p_re >= 0, p_im, -p_im), -CARRIER_ERROR_LIMIT, CARRIER_ERROR_LIMIT)

        # Frequency aid: the rotation between two prompts, sign-corrected like the carrier error. Without
        # it the loops do not pull in 40 kHz between transponders within the 16 unmodulated bits.
        cross = p_im * self.last_re - p_re * self.last_im
        dot = p_re * self.last_re + p_im * self.last_im
        frequency_error = np.where(dot >= 0, cross, -cross) >> FREQUENCY_SHIFT
        self.last_re, self.last_im = p_re, p_im

        # The discriminator is flat at the unstable point a quarter cycle from lock, where the prompt
        # is a third of early and late, so the loop is pushed off it by an eighth of a cycle.
        prompt = magnitude(p_re, p_im)
        early = magnitude(self.e_re, self.e_im)
        late = magnitude(self.l_re, self.l_im)
        stuck = 4 * prompt < 3 * np.minimum(early, late)
        subcarrier_error = np.where(stuck, EIGHTH << cfg.subcarrier_k_shift, early - late)
        self.clear_correlators()
        return carrier_error, frequency_error, subcarrier_error

    def apply(self, pending):
        cfg = self.config
        carrier_error, frequency_error, subcarrier_error = pending
        scaled = carrier_error << CARRIER_GAIN_SHIFT
        self.phi = (self.phi + (scaled >> cfg.carrier_kp_shift)) & PHASE_MASK
        frequency = self.frequency + (scaled >> cfg.carrier_ki_shift) + frequency_error
        self.frequency = np.clip(frequency, -FREQUENCY_LIMIT, FREQUENCY_LIMIT)
        step = np.clip(subcarrier_error >> cfg.subcarrier_k_shift, -SUBCARRIER_CORRECTION_LIMIT,
                       SUBCARRIER_CORRECTION_LIMIT)
        self.psi += step
        self.timing += int(step[self.reference])

    def locate(self, frame):
        bits = min(frame["bits"], BUFFER_WORDS)
        phase, pairs = lane_phase(self.stored, bits)
        octets = frame["octets"]
        transponder_id = sum(octets[i] << (8 * i) for i in range(4))
        flags, hits, previous = self.table.update(transponder_id, phase)
        lane = records.lane_of(phase, self.config.lane_edges)
        data = records.record_bytes(flags, transponder_id, phase, lane, hits, previous, len(octets))
        carrier_flipped = (self.align * np.where(self.apart, -1, 1)) != self.align[self.reference]
        self.records.append({"bytes": data, "phase": phase, "pairs": pairs, "bits": frame["bits"],
                             "bit_index": self.bits, "reference": self.reference,
                             "subcarrier_apart": np.flatnonzero(self.apart).tolist(),
                             "carrier_flipped": np.flatnonzero(carrier_flipped).tolist()})
