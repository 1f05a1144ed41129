"""Burst streams for the receiver statistics, drawn from the reference model's channel with a fixed seed."""

import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import channel  # noqa: E402
from model.hdlc import Frame  # noqa: E402

# Each scenario: the stream it draws, bursts per stream, subcarrier offset in
# ppm and payload octets of the long frames, and the seeds it runs by default.
SCENARIOS = {
    "restart": dict(kind="restart", bursts=12, ppm=1000.0, octets=120, seeds="1-150",
                    label="restart, 30 dB gated"),
    "restart_clean": dict(kind="restart_clean", bursts=8, ppm=1000.0, octets=120, seeds="1-10",
                          label="restart, clean"),
    "long_fast": dict(kind="long", bursts=12, ppm=1000.0, octets=120, seeds="1-4",
                      label="long 120 octets +0.1%"),
    "long_slow": dict(kind="long", bursts=12, ppm=-1000.0, octets=120, seeds="1-3",
                      label="long 120 octets -0.1%"),
    "longest": dict(kind="long", bursts=8, ppm=500.0, octets=254, seeds="1-3",
                    label="long 254 octets +0.05%"),
    "weak": dict(kind="weak", bursts=50, ppm=1000.0, octets=120, seeds="1-40",
                 label="weak, 10 dB"),
    "corners": dict(kind="corners", bursts=20, gaps=(5.0, 400.0), seeds="1-32",
                    label="corners, gaps 0.5-40 us"),
    "corners_far": dict(kind="corners", bursts=20, gaps=(400.0, 800.0), seeds="101-120",
                        label="corners, gaps 40-80 us"),
    "drawn": dict(kind="drawn", bursts=20, gaps=(400.0, 800.0), seeds="1-64",
                  label="drawn, gaps 40-80 us"),
    "trains": dict(kind="trains", bursts=20, gaps=(5.0, 400.0), seeds="1-60",
                   label="trains, 12 dB, 3-5 frames"),
    "changes": dict(kind="changes", bursts=20, gaps=(5.0, 400.0), seeds="1-60",
                    label="changed element, 10-25 dB"),
    "dominant": dict(kind="dominant", bursts=6, gaps=(5.0, 400.0), seeds="1-400",
                     label="one element 480, seven 64"),
    "dominant_slow": dict(kind="dominant", bursts=6, gaps=(5.0, 400.0), seeds="1-100", slow=True,
                          label="dominant at 1.5 MHz"),
    "corners_slow": dict(kind="corners", bursts=20, gaps=(5.0, 400.0), seeds="1-32", slow=True,
                         label="corners at 1.5 MHz"),
    "trains_slow": dict(kind="trains", bursts=20, gaps=(5.0, 400.0), seeds="1-30", slow=True,
                        label="trains at 1.5 MHz"),
}

# Subcarrier steps of the two subcarrier frequencies, and the cycles of a bit at each
STEPS = {False: (26214, 8), True: (19661, 6)}

# Streams of the array kinds: each burst has its own element amplitudes and
# signal to noise per element, with zero samples between bursts.
ARRAY_KINDS = ("corners", "drawn", "trains", "changes", "dominant")

def step_ppm(offset_ppm, slow=False):
    """Subcarrier offset from the nominal frequency of a transponder offset_ppm off the frequency of
    subcarrier_step (26214 sets 2 MHz less 15.26 ppm, 19661 sets 1.5 MHz less 10.17 ppm)."""
    step, cycles = STEPS[slow]
    nominal = 65536 * cycles / 20
    return 1e6 * ((step / nominal) * (1 + 1e-6 * offset_ppm) - 1)


def transponder_id(rng):
    return int(rng.integers(0, 1 << 32))


def payload(identity, extra, rng, fill=None):
    octets = [(identity >> (8 * i)) & 0xFF for i in range(4)]
    if fill is None:
        return octets + [int(value) for value in rng.integers(0, 256, extra)]
    return octets + [fill] * extra


def short_frames(rng, count=1):
    return [Frame(payload(transponder_id(rng), int(rng.integers(0, 3)), rng)) for _ in range(count)]


def draw_burst(kind, rng, ppm, octets):
    """Amplitude, carrier offset, subcarrier ppm, frames and gap ahead of one burst.

    The draws must stay in this order, because every later burst and the
    noise come from the same generator."""
    if kind == "restart":
        amplitude = rng.uniform(200, 480)
        offset = rng.uniform(-20e3, 20e3)
        subcarrier_ppm = rng.uniform(-1000, 1000)
        frames = short_frames(rng)
        return amplitude, offset, subcarrier_ppm, frames, rng.uniform(10, 150)
    if kind == "restart_clean":
        frames = short_frames(rng)
        gap = 0.0 if rng.random() < 0.5 else rng.uniform(200, 450)
        return 150.0, 0.0, 0.0, frames, gap
    if kind == "long":
        frames = [Frame(payload(transponder_id(rng), octets - 4, rng, fill=0xFF))]
        return 150.0, 0.0, ppm, frames, rng.uniform(450, 800)
    if kind == "weak":
        offset = rng.uniform(-20e3, 20e3)
        subcarrier_ppm = rng.uniform(-500, 0)
        return 150.0, offset, subcarrier_ppm, short_frames(rng, 2), 400.0
    raise ValueError(f"unknown stream {kind}")


def draw_array_burst(kind, rng, slow):
    """Element amplitudes, carrier offset, subcarrier ppm, signal to noise and frames of one burst."""
    if kind == "corners":
        amplitudes = np.full(channel.ELEMENTS, 64.0 if rng.random() < 0.5 else 480.0)
        offset = 20e3 if rng.random() < 0.5 else -20e3
        subcarrier_ppm = step_ppm(1000.0 if rng.random() < 0.5 else -1000.0, slow)
        snr_db = 10.0
        count = 2
    elif kind == "drawn":
        amplitudes = rng.uniform(64.0, 480.0, channel.ELEMENTS)
        offset = rng.uniform(-20e3, 20e3)
        subcarrier_ppm = step_ppm(rng.uniform(-1000.0, 1000.0), slow)
        snr_db = rng.uniform(10.0, 30.0)
        count = 2
    elif kind in ("trains", "changes"):
        amplitudes = rng.uniform(64.0, 480.0, channel.ELEMENTS)
        offset = rng.uniform(-20e3, 20e3)
        subcarrier_ppm = step_ppm(rng.uniform(-1000.0, 1000.0), slow)
        snr_db = 12.0 if kind == "trains" else rng.uniform(10.0, 25.0)
        count = int(rng.integers(3, 6))
    elif kind == "dominant":
        # one element at 480 LSB, drawn for each burst, and seven at 64 LSB, with the subcarrier 0.08 to
        # 0.1% off either way
        amplitudes = np.full(channel.ELEMENTS, 64.0)
        amplitudes[int(rng.integers(0, channel.ELEMENTS))] = 480.0
        offset = rng.uniform(-20e3, 20e3)
        sign = 1.0 if rng.random() < 0.5 else -1.0
        subcarrier_ppm = step_ppm(sign * rng.uniform(800.0, 1000.0), slow)
        snr_db = 10.0
        count = int(rng.integers(3, 6))
        frames = [Frame(payload(transponder_id(rng), int(rng.integers(4, 21)), rng)) for _ in range(count)]
        return amplitudes, offset, subcarrier_ppm, snr_db, frames
    else:
        raise ValueError(f"unknown stream {kind}")
    frames = [Frame(payload(transponder_id(rng), int(rng.integers(1, 5)), rng)) for _ in range(count)]
    return amplitudes, offset, subcarrier_ppm, snr_db, frames


def write_array(scenario, seed, out):
    """As write(), for the array kinds."""
    settings = SCENARIOS[scenario]
    rng = np.random.default_rng(seed)
    bursts, expected = [], []
    start = 400 + rng.random()
    for index in range(settings["bursts"]):
        angle = rng.uniform(-70, 70)
        phase = rng.uniform(0, 2 * np.pi)
        slow = settings.get("slow", False)
        amplitudes, offset, subcarrier_ppm, snr_db, frames = draw_array_burst(settings["kind"], rng, slow)
        gains = amplitudes
        # In every second burst of a changes stream the previous burst's strongest element is inverted
        # or carries noise alone.
        if settings["kind"] == "changes" and index % 2 == 1:
            gains = amplitudes.copy()
            strongest = int(np.argmax(np.abs(bursts[-1][1])))
            gains[strongest] = -amplitudes[strongest] if rng.random() < 0.5 else 0.0
        gap = rng.uniform(*settings["gaps"])
        if bursts:
            start = bursts[-1][0].end() + gap
        burst = channel.Burst(frames, angle, offset, start, subcarrier_ppm, gains=gains, carrier_phase=phase,
                              subcarrier_hz=channel.SUBCARRIER_HZ * STEPS[slow][1] / 8, bit_cycles=STEPS[slow][1])
        bursts.append((burst, amplitudes, snr_db))
        for frame, end in zip(frames, burst.frame_ends):
            expected.append({"burst": index, "id": sum(frame.payload[i] << (8 * i) for i in range(4)),
                             "end_set": burst.set_after_bit(end), "gap": gap, "amplitude": float(np.mean(amplitudes)),
                             "offset": offset, "ppm": subcarrier_ppm, "snr": snr_db, "angle": angle})

    sets = int(np.ceil(bursts[-1][0].end())) + 400
    signal = np.zeros((sets, channel.ELEMENTS), complex)
    for burst, amplitudes, snr_db in bursts:
        burst.add_to(signal, 1.0)
        first = int(np.ceil(burst.start))
        last = min(int(np.ceil(burst.end())), sets)
        sigma = amplitudes / np.sqrt(10 ** (snr_db / 10))
        signal[first:last] += complex_noise(rng, 1.0, (last - first, channel.ELEMENTS)) * sigma[None, :]
    samples_i = np.clip(np.rint(signal.real), -512, 511).astype(np.int64)
    samples_q = np.clip(np.rint(signal.imag), -512, 511).astype(np.int64)
    save(out, scenario, seed, sets, expected, samples_i, samples_q)
    return expected


# noise in dB below the signal, and whether it fills the gaps too
NOISE = {"restart": (30.0, False), "restart_clean": (None, False), "long": (30.0, True), "weak": (10.0, True)}


def complex_noise(rng, sigma, shape):
    return rng.normal(0, sigma / np.sqrt(2), shape) + 1j * rng.normal(0, sigma / np.sqrt(2), shape)


def render(bursts, amplitudes, sets, snr_db, everywhere, rng):
    signal = np.zeros((sets, channel.ELEMENTS), complex)
    if everywhere:
        sigma = amplitudes[0] / np.sqrt(10 ** (snr_db / 10))
        signal += complex_noise(rng, sigma, (sets, channel.ELEMENTS))
    for burst, amplitude in zip(bursts, amplitudes):
        burst.add_to(signal, amplitude)
        if not everywhere and snr_db is not None:
            first = int(np.ceil(burst.start))
            last = min(int(np.ceil(burst.end())), sets)
            sigma = amplitude / np.sqrt(10 ** (snr_db / 10))
            signal[first:last] += complex_noise(rng, sigma, (last - first, channel.ELEMENTS))
    samples_i = np.clip(np.rint(signal.real), -512, 511).astype(np.int64)
    samples_q = np.clip(np.rint(signal.imag), -512, 511).astype(np.int64)
    return samples_i, samples_q


def write(scenario, seed, out):
    """Writes stim.hex (one set a line) and expect.json (the transmitted frames) into out."""
    settings = SCENARIOS[scenario]
    kind = settings["kind"]
    if kind in ARRAY_KINDS:
        return write_array(scenario, seed, out)
    rng = np.random.default_rng(seed)
    bursts, amplitudes, expected = [], [], []
    start = 400 + rng.random()
    for index in range(settings["bursts"]):
        angle = rng.uniform(-50, 50)
        phase = rng.uniform(0, 2 * np.pi)
        amplitude, offset, subcarrier_ppm, frames, gap = draw_burst(kind, rng, settings["ppm"], settings["octets"])
        if bursts:
            start = bursts[-1].end() + gap
        burst = channel.Burst(frames, angle, offset, start, subcarrier_ppm, carrier_phase=phase)
        bursts.append(burst)
        amplitudes.append(amplitude)
        for frame, end in zip(frames, burst.frame_ends):
            expected.append({"burst": index, "id": sum(frame.payload[i] << (8 * i) for i in range(4)),
                             "end_set": burst.set_after_bit(end), "gap": gap, "amplitude": amplitude,
                             "offset": offset, "ppm": subcarrier_ppm})

    sets = int(np.ceil(bursts[-1].end())) + 400
    snr_db, everywhere = NOISE[kind]
    samples_i, samples_q = render(bursts, amplitudes, sets, snr_db, everywhere, rng)
    save(out, scenario, seed, sets, expected, samples_i, samples_q)
    return expected


def save(out, scenario, seed, sets, expected, samples_i, samples_q):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stim.hex", "w") as stream:
        stream.writelines(f"{word:040x}\n" for word in channel.set_words(samples_i, samples_q))
    with open(out / "expect.json", "w") as stream:
        json.dump({"scenario": scenario, "seed": seed, "sets": sets, "frames": expected}, stream)
