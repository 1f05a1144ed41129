#!/usr/bin/env python3
"""Frame losses of the receiver datapath over seeded burst streams, simulated in Verilator."""

import argparse
import json
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import stimulus  # noqa: E402

RTL_FILES = ["cosine_table.v", "element_combiner.v", "element_frontend.v", "frontend_nco.v", "mixer_product.v",
             "prompt_cordic.v", "subcarrier_correlator.v", "bit_timing.v", "loop_engine.v", "frame_recovery.v"]


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


def build(rtl, folder, jobs, datapaths):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "--top-module", "receiver_tb", "--prefix", "Vreceiver", "-o", "receiver_sim",
               f"-GFRONTEND_DATAPATHS={datapaths}", "--Mdir", str(folder), f"-I{rtl}", f"-I{rtl / 'lib'}", str(HERE / "receiver_tb.sv")]
    command += [str(rtl / name) for name in RTL_FILES]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        return None
    return folder / "receiver_sim"


def score(text, expected):
    """Counts from the DONE line, and the transmitted frames whose ID never came out good."""
    good_ids = set()
    done = None
    long_bits = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "FRAME" and words[2] == "good":
            good_ids.add(int(words[3], 16))
        elif len(words) == 2 and words[0] == "LONG_BITS":
            long_bits = int(words[1])
        elif len(words) == 9 and words[0] == "DONE":
            done = {"good": int(words[4]), "bad_crc": int(words[6]), "aborted": int(words[8])}
    if done is None or long_bits is None:
        return None
    done["long_bits"] = long_bits
    done["frames"] = len(expected)
    done["lost"] = [frame for frame in expected if frame["id"] not in good_ids]
    return done


def run(binary, scenario, seed, folder, timeout, keep):
    expected = stimulus.write(scenario, seed, folder)
    try:
        options = ["+slow"] if stimulus.SCENARIOS[scenario].get("slow") else []
        result = subprocess.run([str(binary), f"+stim={folder / 'stim.hex'}"] + options, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return {"error": f"timed out after {timeout:g} s"}
    text = result.stdout + result.stderr
    (folder / "sim.log").write_text(text)
    if result.returncode != 0:
        return {"error": f"simulation exit {result.returncode}"}
    counts = score(text, expected)
    if counts is None:
        return {"error": "no DONE or LONG_BITS line in the log"}
    if not keep:
        (folder / "stim.hex").unlink()
    return counts


def ranges(seeds):
    spans = []
    for seed in sorted(seeds):
        if spans and seed == spans[-1][1] + 1:
            spans[-1][1] = seed
        else:
            spans.append([seed, seed])
    return ",".join(f"{first}-{last}" if last > first else f"{first}" for first, last in spans)


def scenario_line(name, results):
    total = totals(results.values())
    marked = [f"{seed}:L{len(counts['lost'])}B{counts['bad_crc']}A{counts['aborted']}"
              for seed, counts in sorted(results.items())
              if counts["lost"] or counts["bad_crc"] or counts["aborted"]]
    return (f"{name:14s} seeds {ranges(results):8s} frames {total['frames']:5d} good {total['good']:5d} "
            f"bad_crc {total['bad_crc']:3d} aborted {total['aborted']:4d} lost {total['lost']:3d} "
            f"long_bits {total['long_bits']:4d}  {' '.join(marked)}")


def totals(runs):
    total = {"runs": 0, "frames": 0, "good": 0, "bad_crc": 0, "aborted": 0, "lost": 0, "long_bits": 0}
    for counts in runs:
        total["runs"] += 1
        for key in ("frames", "good", "bad_crc", "aborted", "long_bits"):
            total[key] += counts[key]
        total["lost"] += len(counts["lost"])
    return total


def table(results):
    rows = [f"{'scenario':14s} {'stream':24s} {'runs':>5s} {'frames':>7s} {'good':>7s} {'bad CRC':>8s} "
            f"{'aborted':>8s} {'lost':>6s} {'lost %':>7s} {'long bits':>9s}"]
    everything = []
    for name, runs in results.items():
        everything += runs.values()
        rows.append(table_row(name, stimulus.SCENARIOS[name]["label"], totals(runs.values())))
    rows.append(table_row("total", "", totals(everything)))
    return rows


def table_row(name, label, total):
    rate = 100.0 * total["lost"] / total["frames"] if total["frames"] else 0.0
    return (f"{name:14s} {label:24s} {total['runs']:5d} {total['frames']:7d} {total['good']:7d} "
            f"{total['bad_crc']:8d} {total['aborted']:8d} {total['lost']:6d} {rate:7.3f} {total['long_bits']:9d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder to simulate")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "receiver"))
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
    parser.add_argument("--scenario", action="append", choices=list(stimulus.SCENARIOS),
                        help="run only this scenario (repeatable)")
    parser.add_argument("--seeds", action="append", default=[], metavar="SCENARIO=LIST",
                        help="seeds of one scenario, such as restart=1-30 or weak=3,7,10-12")
    parser.add_argument("--datapaths", type=int, default=4, choices=range(4, 9),
                        help="front-end datapaths of the harness (the chip has 4)")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for one simulation")
    parser.add_argument("--keep-stimulus", action="store_true", help="keep every stim.hex")
    args = parser.parse_args()

    started = time.time()
    rtl = Path(args.rtl).resolve()
    out = Path(args.out).resolve()
    seeds = {name: seed_list(settings["seeds"]) for name, settings in stimulus.SCENARIOS.items()}
    for option in args.seeds:
        name, _, text = option.partition("=")
        if name not in seeds:
            parser.error(f"unknown scenario {name}")
        seeds[name] = seed_list(text)
    names = args.scenario or list(stimulus.SCENARIOS)

    # Harness
    binary = build(rtl, out / "sim", args.jobs, args.datapaths)
    if binary is None:
        print(f"RECEIVER-STATS FAIL: the harness could not be built from {rtl}")
        return 1
    print(f"receiver-stats: RTL {rtl}, {args.datapaths} front-end datapaths, "
          f"{sum(len(seeds[name]) for name in names)} runs on {args.jobs} jobs")

    # Runs
    results = {name: {} for name in names}
    errors = []
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for name in names:
            for seed in seeds[name]:
                future = pool.submit(run, binary, name, seed, out / "runs" / f"{name}_{seed}", args.timeout,
                                     args.keep_stimulus)
                futures[future] = (name, seed)
        left = {name: len(seeds[name]) for name in names}
        for future in as_completed(futures):
            name, seed = futures[future]
            try:
                counts = future.result()
            except Exception as error:
                counts = {"error": f"{type(error).__name__}: {error}"}
            if "error" in counts:
                errors.append(f"{name} seed {seed}: {counts['error']}")
                print(f"ERROR {errors[-1]}")
            else:
                results[name][seed] = counts
            left[name] -= 1
            if left[name] == 0:
                print(scenario_line(name, results[name]))

    # Lost frames and totals
    lost = []
    for name in names:
        for seed, counts in sorted(results[name].items()):
            for frame in counts["lost"]:
                lost.append(f"lost {name} seed {seed} burst {frame['burst']} id {frame['id']:08x} "
                            f"end set {frame['end_set']} gap {frame['gap']:.1f} amplitude {frame['amplitude']:.0f} "
                            f"offset {frame['offset']:.0f} Hz subcarrier {frame['ppm']:+.0f} ppm")
    minutes = (time.time() - started) / 60
    report = ([f"RTL {rtl}, {args.datapaths} front-end datapaths"] + [""] + table(results) + [""] + lost + errors
              + [f"{len(errors)} runs failed, {minutes:.1f} minutes on {args.jobs} jobs"])
    print("\n" + "\n".join(report[2:]))
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    with open(out / "results.json", "w") as stream:
        json.dump({name: {str(seed): counts for seed, counts in runs.items()} for name, runs in results.items()},
                  stream, indent=1)

    if errors:
        print(f"RECEIVER-STATS FAIL: {len(errors)} runs crashed, timed out or gave no counts")
        return 1
    print(f"receiver-stats: summary in {out / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
