"""Test case generator: writes the ADC stimulus and expected records to tests/cases/."""

import argparse
import filecmp
import pathlib
import sys
import tempfile

import numpy as np

from model import channel
from model import records
from model.hdlc import Frame

AMPLITUDE = 150.0
SNR_DB = 6.0
LEAD_SETS = 400
TAIL_SETS = 200
GAP_BITS = (2.0, 6.0)
LANE_MARGIN = 1500

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"
CASE_NAMES = ("workload", "frames", "faded", "short", "restart", "long", "weak", "steady", "pairs", "drawn",
              "slow", "strong", "second", "sync", "slip", "turn", "lone")

# burst starts, long frames and weak signals
STRONG_SNR_DB = 30.0
WEAK_SNR_DB = 10.0
AMPLITUDES = (200.0, 480.0)
CARRIER_SPAN_HZ = 20000.0

# subcarrier_step 26214 sets 2 MHz less 15.26 ppm, and 19661 sets 1.5 MHz
# plus 10.17 ppm
STEP_PPM = 1e6 * (26214 / 26214.4 - 1)
SLOW_STEP_PPM = 1e6 * (19661 / 19660.8 - 1)
SLOW_SUBCARRIER_HZ = 1.5e6
SLOW_BIT_CYCLES = 6


def payload(transponder_id, extra, rng):
    octets = [(transponder_id >> (8 * i)) & 0xFF for i in range(4)]
    return octets + [int(v) for v in rng.integers(0, 256, extra)]


def gains_with(changes):
    gains = np.ones(channel.ELEMENTS, complex)
    for element, gain in changes.items():
        gains[element] = gain
    return gains


class Case:
    """A stream of bursts laid out one after another with short noise gaps."""

    def __init__(self, seed, snr_db=SNR_DB):
        self.rng = np.random.default_rng(seed)
        self.snr_db = snr_db
        self.bursts = []
        self.first_start = LEAD_SETS + self.rng.random()

    def burst(self, frames, angle_deg, carrier_offset_hz, subcarrier_ppm=0.0, gains=None, gap_sets=None):
        if self.bursts and gap_sets is not None:
            start = self.bursts[-1].end() + gap_sets + self.rng.random()
        elif self.bursts:
            start = self.bursts[-1].end() + self.rng.uniform(*GAP_BITS) * channel.BIT_SETS
        else:
            start = self.first_start
        self.bursts.append(channel.Burst(frames, angle_deg, carrier_offset_hz, start, subcarrier_ppm, gains,
                                         carrier_phase=self.rng.uniform(0, 2 * np.pi)))

    def sets(self):
        return int(np.ceil(self.bursts[-1].end())) + TAIL_SETS

    def render(self):
        return channel.render(self.bursts, self.sets(), AMPLITUDE, self.snr_db, self.rng)


def step_ppm(offset_ppm, slow=False):
    """Subcarrier offset from the nominal frequency of a transponder offset_ppm off the frequency of
    subcarrier_step."""
    return 1e6 * ((1 + 1e-6 * (SLOW_STEP_PPM if slow else STEP_PPM)) * (1 + 1e-6 * offset_ppm) - 1)


def clear_angle(rng):
    """An angle whose phase lies at least LANE_MARGIN from every lane edge."""
    while True:
        angle = rng.uniform(-60.0, 60.0)
        phase = round(32768 * np.sin(np.radians(angle)))
        if min(abs(phase - edge) for edge in records.LANE_EDGES) >= LANE_MARGIN:
            return angle


class GatedCase:
    """Bursts over zero samples, each drawn from a generator of its own (case seed and burst index).

    The first k bursts of a case are therefore the same samples whatever follows them."""

    def __init__(self, seed, snr_db):
        self.seed = seed
        self.snr_db = snr_db
        self.bursts = []
        self.amplitudes = []
        self.generators = []
        self.ratios = []

    def generator(self):
        return np.random.default_rng([self.seed, len(self.bursts)])

    def burst(self, rng, frames, gap_sets, amplitude, angle_deg, carrier_offset_hz, subcarrier_ppm, gains=None,
              snr_db=None, slow=False, turn=None):
        if self.bursts:
            start = self.bursts[-1].end() + gap_sets + rng.random()
        else:
            start = LEAD_SETS + rng.random()
        subcarrier = (SLOW_SUBCARRIER_HZ, SLOW_BIT_CYCLES) if slow else (channel.SUBCARRIER_HZ, channel.BIT_CYCLES)
        self.bursts.append(channel.Burst(frames, angle_deg, carrier_offset_hz, start, subcarrier_ppm, gains,
                                         carrier_phase=rng.uniform(0, 2 * np.pi), subcarrier_hz=subcarrier[0],
                                         bit_cycles=subcarrier[1], turn=turn))
        self.amplitudes.append(amplitude)
        self.generators.append(rng)
        self.ratios.append(self.snr_db if snr_db is None else snr_db)

    def sets(self):
        return int(np.ceil(self.bursts[-1].end())) + TAIL_SETS

    def render(self):
        return channel.render_gated(self.bursts, self.amplitudes, self.generators, self.sets(), self.ratios)


def workload_case():
    case = Case(20261)
    rng = case.rng
    ids = {"a": 0x8C31A7E2, "b": 0x2F6B0D94, "c": 0xD4E2581B, "d": 0x5A90C36F}

    # transponder, angle, carrier offset, subcarrier ppm, octets after the ID
    plan = [("a", -32.0, 14000.0, 60.0, 2),
            ("b", 8.0, -9000.0, -40.0, 0),
            ("c", 41.0, 19800.0, 20.0, 1),
            ("a", -30.0, 13500.0, 60.0, 0),
            ("d", -9.0, -20000.0, -80.0, 2),
            ("b", 9.0, -8600.0, -40.0, 1)]
    for key, angle, offset, ppm, extra in plan:
        case.burst([Frame(payload(ids[key], extra, rng))], angle, offset, ppm)
    return case


def frames_case():
    case = Case(20262)
    rng = case.rng
    first_id = 0x9E3779B9
    same_hash_id = 0xB979379E

    # one burst, frames back to back sharing their flags
    long_frame = Frame(payload(first_id, 58, rng))
    follow = Frame(payload(same_hash_id, 0, rng))
    damaged = Frame(payload(0x3C6EF372, 1, rng), kind="bad_crc")
    cut = Frame(payload(0xA54FF53A, 2, rng), kind="aborted", abort_after=6)
    case.burst([long_frame, follow, damaged, cut], 1.5, -6000.0, 30.0)
    return case


def faded_case():
    case = Case(20263)
    rng = case.rng
    case.burst([Frame(payload(0x61C88647, 1, rng))], -20.0, 11000.0, 50.0,
               gains=gains_with({6: 1.8, 2: 0.25}))
    case.burst([Frame(payload(0x7F4A7C15, 2, rng))], 25.0, -17000.0, -70.0,
               gains=gains_with({6: 0.0, 2: 0.25, 4: -1.0}))
    case.burst([Frame(payload(0x61C88647, 0, rng))], 20.0, 8000.0, 50.0,
               gains=gains_with({0: 0.0, 7: -1.0}))
    return case


def short_case():
    case = Case(20264)
    rng = case.rng
    case.burst([Frame(payload(0x6A09E667, 1, rng))], 2.0, 5000.0, 10.0)
    case.burst([Frame(payload(0xBB67AE85, 0, rng))], -20.0, -15000.0, -25.0)
    return case


# sets of zeros ahead of each burst after the first
RESTART_GAPS = (28, 0, 90, 300)


def restart_case(seed=65, gaps=RESTART_GAPS):
    case = GatedCase(seed, STRONG_SNR_DB)
    for gap in (0,) + tuple(gaps):
        rng = case.generator()
        transponder_id = int(rng.integers(0, 1 << 32))
        frame = Frame(payload(transponder_id, int(rng.integers(0, 3)), rng))
        case.burst(rng, [frame], gap, rng.uniform(*AMPLITUDES), clear_angle(rng),
                   rng.uniform(-CARRIER_SPAN_HZ, CARRIER_SPAN_HZ), step_ppm(rng.uniform(-1000.0, 1000.0)))
    return case


def long_case(seed=13):
    case = Case(seed, STRONG_SNR_DB)
    rng = case.rng
    transponder_id = int(rng.integers(0, 1 << 32))
    frame = Frame(payload(transponder_id, 0, rng) + [0xFF] * 116)
    case.burst([frame], clear_angle(rng), 0.0, step_ppm(1000.0))
    return case


def weak_case(seed=100378, kept=2):
    case = Case(seed, WEAK_SNR_DB)
    rng = case.rng
    for _ in range(4):
        transponder_id = int(rng.integers(0, 1 << 32))
        frames = [Frame(payload(transponder_id, int(rng.integers(0, 3)), rng)) for _ in range(2)]
        case.burst(frames, clear_angle(rng), rng.uniform(-CARRIER_SPAN_HZ, CARRIER_SPAN_HZ),
                   step_ppm(rng.uniform(-500.0, 0.0)), gap_sets=400)

    # The noise is drawn after the bursts, so the first bursts of the four
    # keep their samples when the later ones are left out.
    del case.bursts[kept:]
    return case


def steady_case(seed=7):
    case = GatedCase(seed, STRONG_SNR_DB)
    rng = case.generator()
    transponder_id = int(rng.integers(0, 1 << 32))
    case.burst(rng, [Frame(payload(transponder_id, 0, rng))], 0, 300.0, 0.0, 0.0, 0.0)
    return case


# Two bursts of two frames each, all at 10 dB: a strong burst and, close behind
# it, a weak one with both offsets at the other limit.
def pairs_case(seed=11, gap_sets=170):
    case = GatedCase(seed, WEAK_SNR_DB)
    for amplitude, sign, gap in ((480.0, -1.0, 0), (64.0, 1.0, gap_sets)):
        rng = case.generator()
        frames = [Frame(payload(int(rng.integers(0, 1 << 32)), int(rng.integers(1, 5)), rng)) for _ in range(2)]
        case.burst(rng, frames, gap, amplitude, clear_angle(rng), sign * CARRIER_SPAN_HZ, step_ppm(sign * 1000.0))
    return case


# Bursts of two to five frames with every element at its own amplitude and
# offsets, signal to noise and gaps drawn inside the conditions
def drawn_case(seed=1454, counts=(2, 2), ratios=(10.0, 30.0), gaps=(400.0, 800.0), slow=False):
    case = GatedCase(seed, WEAK_SNR_DB)
    for count in counts:
        rng = case.generator()
        frames = [Frame(payload(int(rng.integers(0, 1 << 32)), int(rng.integers(1, 5)), rng)) for _ in range(count)]
        gains = rng.uniform(64.0, 480.0, channel.ELEMENTS) / 480.0
        case.burst(rng, frames, rng.uniform(*gaps), 480.0, clear_angle(rng),
                   rng.uniform(-CARRIER_SPAN_HZ, CARRIER_SPAN_HZ), step_ppm(rng.uniform(-1000.0, 1000.0), slow),
                   gains=gains, snr_db=rng.uniform(*ratios), slow=slow)
    return case


# As strong_case, with element 3, the second element of a shared front-end
# datapath
def second_case(seed=1):
    return strong_case(seed, element=3)


# Two bursts of five frames at 12 dB, the second starting half a bit off the
# first one's bit grid
def sync_case(seed=499):
    return drawn_case(seed, counts=(5, 5), ratios=(12.0, 12.0), gaps=(98.0, 106.0))


# A burst of five frames at 12 dB in which the strongest element's prompt turns
# its sign against the data in the second opening flag
def slip_case(seed=1466):
    return drawn_case(seed, counts=(5,), ratios=(12.0, 12.0), gaps=(98.0, 106.0))


# The 1.5 MHz subcarrier, with drawn bursts as in drawn_case
def slow_case(seed=13):
    return drawn_case(seed, slow=True)


# One element at 480 LSB and the others at 100 LSB, all at 10 dB, so that the
# strong element is the reference for the whole burst
def strong_case(seed=1, element=2):
    case = GatedCase(seed, WEAK_SNR_DB)
    rng = case.generator()
    gains = np.full(channel.ELEMENTS, 100.0 / 480.0)
    gains[element] = 1.0
    frame = Frame(payload(int(rng.integers(0, 1 << 32)), 1, rng))
    case.burst(rng, [frame], 0, 480.0, clear_angle(rng), CARRIER_SPAN_HZ, step_ppm(rng.uniform(-1000.0, 1000.0)),
               gains=gains)
    return case


# One burst of two frames at 10 dB with element 7 at 480 LSB and the others at
# 64 LSB, so that element 7 is the reference. Its signal turns by half a turn
# at a bit in the middle of the first frame, as when its loop slips.
def turn_case(seed=1, element=7, turn_bit=100):
    case = GatedCase(seed, WEAK_SNR_DB)
    rng = case.generator()
    gains = np.full(channel.ELEMENTS, 64.0 / 480.0)
    gains[element] = 1.0
    frames = [Frame(payload(int(rng.integers(0, 1 << 32)), int(rng.integers(8, 13)), rng)) for _ in range(2)]
    case.burst(rng, frames, 0, 480.0, clear_angle(rng), rng.uniform(-CARRIER_SPAN_HZ, CARRIER_SPAN_HZ),
               step_ppm(rng.uniform(-1000.0, 1000.0)), gains=gains, turn=(element, turn_bit))
    return case


# One burst of one 12-octet frame at 30 dB and 480 LSB, the carrier 10 kHz
# and the subcarrier 0.1% above the configured frequencies. The testbench
# sends element 0's samples to one element at a time, so that each element's
# own loops must decode it.
def lone_case(seed=1):
    case = GatedCase(seed, STRONG_SNR_DB)
    rng = case.generator()
    frame = Frame(payload(int(rng.integers(0, 1 << 32)), 8, rng))
    case.burst(rng, [frame], 0, 480.0, clear_angle(rng), CARRIER_SPAN_HZ / 2, step_ppm(1000.0))
    return case


BUILDERS = {"workload": workload_case, "frames": frames_case, "faded": faded_case, "short": short_case,
            "restart": restart_case, "long": long_case, "weak": weak_case, "steady": steady_case,
            "pairs": pairs_case, "drawn": drawn_case, "slow": slow_case, "strong": strong_case,
            "second": second_case, "sync": sync_case, "slip": slip_case, "turn": turn_case,
            "lone": lone_case}


def render_case(case):
    samples_i, samples_q = case.render()
    expected, frames = records.expected_records(case.bursts)
    return samples_i, samples_q, expected, frames


def check_lane_margin(expected):
    for record in expected:
        if not record["defined"]:
            continue
        margin = min(abs(record["phase"] - edge) for edge in records.LANE_EDGES)
        if margin < LANE_MARGIN:
            raise ValueError(f"record of {record['id']:08x}: phase {record['phase']} lies {margin} LSB "
                             f"from a lane edge")


def write_case(name, folder, case=None):
    if case is None:
        case = BUILDERS[name]()
    samples_i, samples_q, expected, frames = render_case(case)
    check_lane_margin(expected)
    folder = pathlib.Path(folder)
    sets = samples_i.shape[0]

    with open(folder / f"{name}.adc.hex", "w") as out:
        out.writelines(f"{word:040x}\n" for word in channel.set_words(samples_i, samples_q))

    with open(folder / f"{name}.rec.hex", "w") as out:
        out.writelines(f"{records.record_word(r['bytes']):032x}\n" for r in expected)

    with open(folder / f"{name}.chk.hex", "w") as out:
        out.writelines(f"{r['mask']:04x}\n" for r in expected)

    outcomes = [outcome for _, outcome in frames]
    header = [sets, len(expected), len(frames), outcomes.count(0), outcomes.count(1), outcomes.count(2),
              len(case.bursts), int(isinstance(case, GatedCase))]
    words = header + [(outcome << 24) | end_set for end_set, outcome in frames]
    with open(folder / f"{name}.info.hex", "w") as out:
        out.writelines(f"{word:08x}\n" for word in words)
    return case, expected, frames


def case_files(name):
    return [f"{name}.{kind}.hex" for kind in ("adc", "rec", "chk", "info")]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases")
    parser.add_argument("--check", action="store_true", help="compare the committed files with a fresh run")
    parser.add_argument("names", nargs="*", default=list(CASE_NAMES))
    args = parser.parse_args(argv)

    if not args.check:
        CASE_DIR.mkdir(parents=True, exist_ok=True)
        for name in args.names:
            case, expected, frames = write_case(name, CASE_DIR)
            print(f"{name}: {case.sets()} sets, {len(case.bursts)} bursts, {len(frames)} frames, "
                  f"{len(expected)} records")
        return 0

    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name in args.names:
            write_case(name, scratch)
            for file_name in case_files(name):
                committed = CASE_DIR / file_name
                fresh = pathlib.Path(scratch) / file_name
                if not committed.exists() or not filecmp.cmp(committed, fresh, shallow=False):
                    print(f"differs: tests/cases/{file_name}")
                    failed += 1
    print(f"{failed} case files differ from the generator" if failed else "case files match the generator")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
