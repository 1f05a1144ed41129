"""Expected report records from the transmitted frames and the array geometry."""

import numpy as np

LANE_EDGES = (-8192, -2731, 2731, 8192)
TURN = 65536
PHASE_TOLERANCE = 546

FLAG_NEW = 0x01
FLAG_REPLACED = 0x02


def wrap16(value):
    return ((int(value) + 32768) % TURN) - 32768


def table_index(transponder_id):
    return (transponder_id ^ (transponder_id >> 8) ^ (transponder_id >> 16) ^ (transponder_id >> 24)) & 0xFF


def lane_of(phase, edges=LANE_EDGES):
    return sum(1 for edge in edges if phase >= edge)


def mean_pair_phase(pair_phases):
    """Mean of the seven pair phases in turns, each unwrapped against the first."""
    first = pair_phases[0]
    offsets = [((p - first + 0.5) % 1.0) - 0.5 for p in pair_phases]
    return first + sum(offsets) / len(offsets)


def geometry_phase(burst):
    """Phase the chip's rule gives on noise-free samples, and whether it is defined."""
    steering = burst.gains * np.exp(1j * burst.element_step * np.arange(len(burst.gains)))
    pairs = steering[1:] * np.conj(steering[:-1])
    turns = [float(np.angle(p)) / (2 * np.pi) for p in pairs]
    strong = np.abs(burst.gains) >= 0.2
    positive = np.real(burst.gains) > 0
    defined = bool(np.all(strong) and np.all(positive) and burst.turn is None)
    return wrap16(round(mean_pair_phase(turns) * TURN)), defined


def record_bytes(flags, transponder_id, phase, lane, hits, previous, length):
    data = [0xA0 | flags]
    data += [(transponder_id >> (8 * i)) & 0xFF for i in range(4)]
    data += [phase & 0xFF, (phase >> 8) & 0xFF]
    data += [lane, hits, 0, 0, 0]
    data += [previous & 0xFF, (previous >> 8) & 0xFF]
    data += [min(length, 255)]
    checksum = 0
    for value in data:
        checksum ^= value
    return data + [checksum]


def record_word(data):
    word = 0
    for i, value in enumerate(data):
        word |= value << (8 * i)
    return word


class TrackTable:
    """Tables A and B as the record rules see them: valid, ID, hits and the newest phase."""

    def __init__(self):
        self.entries = {}

    def update(self, transponder_id, phase):
        index = table_index(transponder_id)
        entry = self.entries.get(index)
        if entry is None:
            flags, hits, previous = FLAG_NEW, 1, 0
        elif entry["id"] != transponder_id:
            flags, hits, previous = FLAG_NEW | FLAG_REPLACED, 1, 0
        else:
            flags, hits, previous = 0, min(entry["hits"] + 1, 127), entry["phase"]
        self.entries[index] = {"id": transponder_id, "hits": hits, "phase": phase}
        return flags, hits, previous


def mask_of(phase_defined, previous_defined):
    mask = 0xFFFF & ~0x0E00
    if not phase_defined:
        mask &= ~((1 << 5) | (1 << 6) | (1 << 7))
    if not previous_defined:
        mask &= ~((1 << 12) | (1 << 13))
    return mask


def expected_records(bursts):
    """Records, check masks and frame outcomes of a case, in stream order."""
    table = TrackTable()
    defined_phase = {}
    records = []
    frames = []
    for burst in bursts:
        phase, defined = geometry_phase(burst)
        for frame, end_bit in zip(burst.frames, burst.frame_ends):
            end_set = burst.set_after_bit(end_bit)
            if frame.kind != "good":
                frames.append((end_set, 1 if frame.kind == "bad_crc" else 2))
                continue
            transponder_id = sum(frame.payload[i] << (8 * i) for i in range(4))
            flags, hits, previous = table.update(transponder_id, phase)
            previous_defined = flags != 0 or defined_phase[transponder_id]
            defined_phase[transponder_id] = defined
            data = record_bytes(flags, transponder_id, phase, lane_of(phase), hits, previous,
                                len(frame.payload))
            records.append({"bytes": data, "mask": mask_of(defined, previous_defined), "phase": phase,
                            "defined": defined, "id": transponder_id, "burst": burst,
                            "end_set": end_set})
            frames.append((end_set, 0))
    return records, frames


def record_errors(received, expected, mask):
    """Bytes of a received record that break the testbench's check rules."""
    errors = []
    for index in (0, 1, 2, 3, 4, 7, 8, 14):
        if mask >> index & 1 and received[index] != expected[index]:
            errors.append(index)
    for low in (5, 12):
        if mask >> low & 1:
            got = wrap16(received[low] | received[low + 1] << 8)
            want = wrap16(expected[low] | expected[low + 1] << 8)
            if abs(wrap16(got - want)) > PHASE_TOLERANCE:
                errors.append(low)
    checksum = 0
    for value in received[:15]:
        checksum ^= value
    if received[15] != checksum:
        errors.append(15)
    return errors
