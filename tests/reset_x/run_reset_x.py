#!/usr/bin/env python3
"""Four-state reset check in Icarus: no control output unknown after rst_n, on RTL or a netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def kit_models():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    return [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
        sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=str(ROOT), help="root that design.json's files are taken from")
    parser.add_argument("--files", nargs="*", default=[],
                        help="design files in place of design.json's list, such as a netlist")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "reset_x"))
    parser.add_argument("--timeout", type=float, default=110.0, help="seconds for the simulation")
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.files:
        design_files = [Path(name).resolve() for name in args.files]
    else:
        source = Path(args.source).resolve()
        design_files = [source / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    missing = [str(name) for name in design_files if not name.is_file()]
    if missing:
        print("reset-x: missing design files: " + " ".join(missing))
        print("RESET-X FAIL: the bench could not be built")
        return 1

    image = out / "reset_x_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", str(image)]
    command += [str(name) for name in kit_models() + design_files + [HERE / "reset_x_tb.sv"]]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
        print("\n".join(errors[-20:]))
        print("RESET-X FAIL: the bench could not be built")
        return 1

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print("RESET-X FAIL: the simulation timed out")
        return 1
    text = result.stdout + result.stderr
    (out / "reset_x.log").write_text(text)
    print(f"reset-x: {len(design_files)} design files, log in {out / 'reset_x.log'}")
    for line in text.splitlines():
        if line.startswith("RESET-X"):
            print(line)
    print(f"reset-x: {time.time() - started:.0f} s")

    done = re.search(r"RESET-X DONE failures (\d+)", text)
    if result.returncode != 0 or not done:
        print(f"RESET-X FAIL: the simulation did not finish (exit {result.returncode})")
        return 1
    if int(done.group(1)):
        print(f"RESET-X FAIL: {done.group(1)} control outputs unknown after reset")
        return 1
    print("RESET-X PASS: rpt_valid, rpt_last, rpt_clk, ring_out and tap_tdo known from rst_n on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
