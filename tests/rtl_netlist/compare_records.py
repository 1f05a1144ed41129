#!/usr/bin/env python3
"""Record lines of the bench on the RTL against the same runs on the gate-level netlists."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RECORD = re.compile(r"^(\d+\.\d+) ns: record (\d+) (\S+)$", re.M)
SHOWN_LINES = 3


# Run names as the sign-off command gives them to the bench's plusargs
def run_names(design):
    names = []
    for entry in design["bench"].get("plusargs") or [""]:
        words = entry.split()
        name = ",".join(re.sub(r"(?<==).*/", "", word[1:]) for word in words) or "default"
        name = re.sub(r"[^\w.,=+-]", "_", name)[:100]
        names.append(f"{name}#{len(names) + 1}" if name in names else name)
    return names


def records(log):
    return [match[0] for match in RECORD.finditer(log.read_text(errors="replace"))]


# Time from the RTL's line to the netlist's, where only the time differs
def shift(left, right):
    left_match, right_match = RECORD.match(left), RECORD.match(right)
    if not left_match or not right_match or left_match.groups()[1:] != right_match.groups()[1:]:
        return ""
    return f"  ({float(right_match[1]) - float(left_match[1]):+.3f} ns)"


def plural(count, word):
    return f"{count} {word}" + "s" * (count != 1)


def starts_of(folder, names):
    found = set()
    for log in folder.glob("run.*.log"):
        stem = log.name[len("run."):-len(".log")]
        for name in names:
            if stem.startswith(name + ".") and "." not in stem[len(name) + 1:]:
                found.add(stem[len(name) + 1:])
    return sorted(found, key=lambda start: (start == "ones", start))


# First differing lines of two record lists, with the count of differing places
def differences(expected, seen):
    pairs = []
    for index in range(max(len(expected), len(seen))):
        left = expected[index] if index < len(expected) else "(none)"
        right = seen[index] if index < len(seen) else "(none)"
        if left != right:
            pairs.append((left, right))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="output folder of a sign-off run with the bench and gatesim checks")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design.json that lists the bench runs")
    parser.add_argument("--netlist", action="append", choices=["synth", "final"],
                        help="gate-level folder to compare, synth unless given; may be repeated")
    args = parser.parse_args()

    out = Path(args.signoff_out)
    netlists = args.netlist or ["synth"]
    names = run_names(json.loads(Path(args.design).read_text()))
    extra = sorted(log.name[len("run."):-len(".log")] for log in (out / "bench").glob("run.*.log"))
    names += [name for name in extra if name not in names]
    problems = []
    details = []

    # Netlist starts found beside each run
    starts = {}
    for netlist in netlists:
        starts[netlist] = starts_of(out / "gatesim" / netlist, names)
        if not starts[netlist]:
            problems.append(f"{netlist}: no gate-level run logs in {out / 'gatesim' / netlist}")

    print(f"rtl-netlist: {len(names)} runs in {out}, netlists {' '.join(netlists)}")
    print(f"{'run':<20} {'netlist':<7} {'RTL':>4} {'gates':>11}  result")

    for name in names:
        rtl_log = out / "bench" / f"run.{name}.log"
        if not rtl_log.is_file():
            problems.append(f"{name}: no RTL log {rtl_log}")
            print(f"{name:<20} {'rtl':<7} {'-':>4} {'':>11}  no RTL log")
            continue
        expected = records(rtl_log)

        for netlist in netlists:
            counts = []
            differing = []
            missing = []
            for start in starts[netlist]:
                gate_log = out / "gatesim" / netlist / f"run.{name}.{start}.log"
                if not gate_log.is_file():
                    missing.append(start)
                    continue
                seen = records(gate_log)
                counts.append(len(seen))
                pairs = differences(expected, seen)
                if pairs:
                    differing.append(f"{start} ({plural(len(pairs), 'line')})")
                    details.append((name, netlist, start, pairs))
                if expected and not seen:
                    problems.append(f"{name} {netlist} {start}: no record lines, the RTL printed {len(expected)}")
                elif pairs:
                    problems.append(f"{name} {netlist} {start}: {len(pairs)} of {len(expected)} record lines differ")
            for start in missing:
                problems.append(f"{name} {netlist}: no log from start {start}")

            # Table row
            gate_counts = "/".join(str(count) for count in counts) or "-"
            if missing:
                result = "missing " + " ".join(missing)
            elif differing:
                result = "differs from " + ", ".join(differing)
            elif counts:
                result = "same from " + " ".join(starts[netlist])
            else:
                result = "no gate-level logs"
            print(f"{name:<20} {netlist:<7} {len(expected):>4} {gate_counts:>11}  {result}")

    # Differing lines, for the first start of each run that differs
    shown = set()
    for name, netlist, start, pairs in details:
        if (name, netlist) in shown:
            continue
        shown.add((name, netlist))
        print(f"\n{name} on {netlist} from {start}, first differing record lines:")
        for left, right in pairs[:SHOWN_LINES]:
            print(f"  rtl    {left}")
            print(f"  {netlist:<6} {right}{shift(left, right)}")

    if problems:
        print()
        for problem in problems:
            print(f"rtl-netlist: {problem}")
        print(f"RTL-NETLIST FAIL: {plural(len(problems), 'problem')}")
        return 1
    print(f"RTL-NETLIST PASS: record lines of every run equal on the RTL and on {' and '.join(netlists)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
