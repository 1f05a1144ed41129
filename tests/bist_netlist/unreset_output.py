#!/usr/bin/env python3
"""Bad netlist for the reset check: the flop behind one output pad loses its reset."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output port, such as rpt_valid")
    parser.add_argument("--out", required=True, help="netlist to write")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    drivers = {}
    pad_net = None
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if match.group(2).strip() == f"u_pad_{args.port}":
            pad_net = pins.get("c2p")
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (match, pins)

    # Back from the pad through buffers and inverters to the first flop
    net = pad_net
    for _ in range(16):
        if net not in drivers:
            break
        match, pins = drivers[net]
        if "RESET_B" in pins:
            start, end = match.span(3)
            body = match.group(3).replace(f".RESET_B({pins['RESET_B']}", ".RESET_B(1'b1", 1)
            Path(args.out).write_text(text[:start] + body + text[end:])
            print(f"unreset_output: {match.group(2).strip()} ({match.group(1)}) drives {args.port}, "
                  f"RESET_B tied high in {args.out}")
            return 0
        if not re.match(r"sg13g2_(buf|inv|dlygate)", match.group(1)):
            break
        net = pins.get("A")
    print(f"unreset_output: no flop found behind {args.port} (pad net {pad_net})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
