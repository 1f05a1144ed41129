#!/usr/bin/env python3
"""No register on a register-made clock samples a register of that clock's own source tree."""

import argparse
import json
import os
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Clock wrappers of rtl/lib. Their kit cells are only Liberty black boxes to
# Yosys, so the wrappers are read as black boxes and their function is given here.
CLOCK_WRAPPERS = ("rsu_clk_buf", "rsu_clk_inv", "rsu_clk_mux", "rsu_clk_gate")

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre", "$ff"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr"}
FLOP_DATA_PINS = ("D", "EN", "SRST")

BITWISE_TYPES = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
COMBINATIONAL_TYPES = BITWISE_TYPES | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
    "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq",
    "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
    "$pow", "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$tribuf", "$lut", "$sop", "$alu", "$lcu", "$fa",
    "$macc", "$macc_v2", "$bweqx"}
IGNORED_TYPES = {"$meminit", "$meminit_v2", "$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover"}

CONSTANTS = {"0", "1", "x", "z"}


def kit_libraries(macros):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    libraries = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
                 kit / "sg13g2_io" / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib"]
    libraries += [kit / "sg13g2_sram" / "lib" / f"{macro}_slow_1p08V_125C.lib" for macro in macros]
    return libraries


def run_yosys(files, top, macros, out):
    netlist = out / "netlist.json"
    netlist.unlink(missing_ok=True)
    lines = [f"read_liberty -lib {library}" for library in kit_libraries(macros)]
    wrappers = " ".join(f"--blackboxed-module {name}" for name in CLOCK_WRAPPERS)
    lines += [
        f"read_slang -j 4 --top {top} {wrappers} " + " ".join(str(name) for name in files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script = out / "clock_race.ys"
    script.write_text("\n".join(lines) + "\n")
    log = out / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not netlist.is_file():
        text = log.read_text(errors="replace") if log.is_file() else result.stdout + result.stderr
        errors = [line for line in text.splitlines() if "error" in line.lower()]
        raise RuntimeError(f"yosys failed, log in {log}:\n" + "\n".join(errors[-15:]))
    return json.loads(netlist.read_text())


def parameter(cell, name):
    return int(cell["parameters"][name], 2)


class Storage:
    def __init__(self, name, clock_bits, data_bits):
        self.name = name
        self.clock_bits = clock_bits
        self.data_bits = data_bits
        self.bits = 0


class Design:
    """Bit-level view of the flat module: what every bit depends on, and the storage elements."""

    def __init__(self, module, macros):
        self.names = {}
        self.inputs = {}
        self.outputs = {}
        self.data_inputs = {}
        self.clock_inputs = {}
        self.storage_of = {}
        self.storages = []
        self.wrappers = []
        self.memory_writes = {}
        self.clock_memo = {}

        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], item[0])):
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if bit not in CONSTANTS:
                    self.names.setdefault(bit, name if width == 1 else f"{name}[{index}]")
        for name, port in module["ports"].items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                label = name if width == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs[bit] = label
                elif port["direction"] == "output":
                    self.outputs[label] = bit
                else:
                    raise RuntimeError(f"port {name} is {port['direction']}, which the check does not model")

        for name, cell in module["cells"].items():
            self.add_cell(name, cell, macros)
        for memory, writes in self.memory_writes.items():
            self.add_storage(f"memory {memory}", [f"memory:{memory}"],
                             [bit for clock, _ in writes for bit in clock],
                             [bit for _, data in writes for bit in data])

    def name(self, bit):
        return self.names.get(bit, str(bit))

    def add_storage(self, name, outputs, clock_bits, data_bits):
        storage = Storage(name, [bit for bit in clock_bits if bit not in CONSTANTS],
                          [bit for bit in data_bits if bit not in CONSTANTS])
        self.storages.append(storage)
        for bit in outputs:
            if bit not in CONSTANTS:
                self.storage_of[bit] = storage
                storage.bits += 1
        return storage

    def drive(self, outputs, inputs):
        for bit in outputs:
            if bit not in CONSTANTS:
                self.data_inputs[bit] = inputs

    def add_cell(self, name, cell, macros):
        kind = cell["type"]
        pins = cell["connections"]
        directions = cell.get("port_directions", {})
        inputs = [bit for pin, bits in pins.items() if directions.get(pin) == "input" for bit in bits]
        outputs = [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits]

        # Registers and latches
        if kind in FLOP_TYPES or kind in LATCH_TYPES:
            register = name[len("$driver$"):] if name.startswith("$driver$") else self.name(pins["Q"][0])
            clock_pin = "EN" if kind in LATCH_TYPES else "CLK"
            data_pins = ("D",) if kind in LATCH_TYPES else FLOP_DATA_PINS
            self.add_storage(register, pins["Q"], pins.get(clock_pin, []),
                             [bit for pin in data_pins for bit in pins.get(pin, [])])
            return
        if kind == "$sr":
            self.add_storage(self.name(pins["Q"][0]), pins["Q"], [], [])
            return

        # Memories, one storage element per memory and one per synchronous read port
        if kind == "$memwr_v2":
            memory = cell["parameters"]["MEMID"]
            clock = pins["CLK"] if parameter(cell, "CLK_ENABLE") else []
            self.memory_writes.setdefault(memory, []).append((clock, pins["ADDR"] + pins["DATA"] + pins["EN"]))
            return
        if kind == "$memrd_v2":
            memory = cell["parameters"]["MEMID"]
            contents = [f"memory:{memory}"]
            if parameter(cell, "CLK_ENABLE"):
                self.add_storage(f"{self.name(pins['DATA'][0])} (read port of {memory})", pins["DATA"],
                                 pins["CLK"], pins["ADDR"] + pins["EN"] + pins["SRST"] + contents)
            else:
                self.drive(pins["DATA"], pins["ADDR"] + contents)
            return
        if kind == "$mem_v2":
            raise RuntimeError(f"{name}: collected memory cells ($mem_v2) are not modelled")

        # Word-level logic, bit by bit where the cell allows it
        if kind in COMBINATIONAL_TYPES:
            self.add_logic(kind, cell, inputs)
            return
        if kind in IGNORED_TYPES:
            return

        # Clock wrappers
        if kind == "rsu_clk_buf":
            self.drive(pins["X"], pins["A"])
        elif kind == "rsu_clk_inv":
            self.drive(pins["Y"], pins["A"])
        elif kind == "rsu_clk_mux":
            self.drive(pins["X"], pins["A0"] + pins["A1"] + pins["S"])
            self.clock_inputs[pins["X"][0]] = pins["A0"] + pins["A1"]
        elif kind == "rsu_clk_gate":
            gate = self.add_storage(f"{name} (clock gate)", pins["GCLK"], pins["CLK"], pins["GATE"] + pins["SCE"])
            self.clock_inputs[pins["GCLK"][0]] = gate.clock_bits

        # Kit cells
        elif kind in macros:
            clocks = [bit for pin, bits in pins.items() if directions[pin] == "input" and pin.endswith("CLK")
                      for bit in bits]
            data = [bit for pin, bits in pins.items() if directions[pin] == "input" and not pin.endswith("CLK")
                    for bit in bits]
            self.add_storage(f"{name} (macro)", outputs, clocks, data)
        elif kind == "sg13g2_IOPadIn":
            self.drive(pins["p2c"], pins["pad"])
        elif kind.startswith("sg13g2_IOPadOut"):
            self.drive(pins["pad"], pins["c2p"])
        elif kind in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            pass
        elif kind.startswith("sg13g2_mux2_") or kind.startswith("sg13g2_buf_") or kind.startswith("sg13g2_inv_"):
            self.drive(outputs, inputs)
        elif kind in ("sg13g2_tiehi", "sg13g2_tielo"):
            self.drive(outputs, [])
        else:
            raise RuntimeError(f"{name}: no model for cell type {kind}")

        if kind in CLOCK_WRAPPERS:
            self.wrappers.append((name, kind, outputs[0]))

    def add_logic(self, kind, cell, inputs):
        pins = cell["connections"]
        outputs = pins["Y"] if "Y" in pins else [bit for pin, bits in pins.items()
                                                  if cell["port_directions"][pin] == "output" for bit in bits]

        def operand(pin, index):
            bits = pins[pin]
            if index < len(bits):
                return [bits[index]]
            signed = pin + "_SIGNED" in cell["parameters"] and parameter(cell, pin + "_SIGNED")
            return [bits[-1]] if signed and bits else []

        if kind in BITWISE_TYPES:
            for index, bit in enumerate(outputs):
                self.drive([bit], operand("A", index) + (operand("B", index) if "B" in pins else []))
        elif kind == "$mux":
            for index, bit in enumerate(outputs):
                self.drive([bit], [pins["A"][index], pins["B"][index]] + pins["S"])
        elif kind == "$bwmux":
            for index, bit in enumerate(outputs):
                self.drive([bit], [pins["A"][index], pins["B"][index], pins["S"][index]])
        elif kind == "$pmux":
            width = len(outputs)
            for index, bit in enumerate(outputs):
                self.drive([bit], [pins["A"][index]] + pins["B"][index::width] + pins["S"])
        else:
            self.drive(outputs, inputs)

    def clock_roots(self, bits):
        """Ports and storage outputs that a clock pin comes from, through wrappers and logic."""
        memo = self.clock_memo
        roots = set()
        for start in bits:
            if start not in memo:
                found = set()
                seen = {start}
                queue = deque([start])
                while queue:
                    bit = queue.popleft()
                    if bit in self.clock_inputs:
                        following = self.clock_inputs[bit]
                    elif bit in self.storage_of:
                        found.add(("register", bit))
                        continue
                    elif bit in self.data_inputs:
                        following = self.data_inputs[bit]
                    elif bit in self.inputs:
                        found.add(("port", self.inputs[bit]))
                        continue
                    else:
                        continue
                    for next_bit in following:
                        if next_bit not in seen and next_bit not in CONSTANTS:
                            seen.add(next_bit)
                            queue.append(next_bit)
                memo[start] = frozenset(found)
            roots |= memo[start]
        return frozenset(roots)

    def sources(self, storage):
        """Storage elements in the combinational fan-in of a storage element's data pins."""
        found = set()
        seen = set(storage.data_bits)
        queue = deque(storage.data_bits)
        while queue:
            bit = queue.popleft()
            if bit in self.storage_of:
                found.add(self.storage_of[bit])
                continue
            for next_bit in self.data_inputs.get(bit, []):
                if next_bit not in seen and next_bit not in CONSTANTS:
                    seen.add(next_bit)
                    queue.append(next_bit)
        return found

    def root_name(self, root):
        return root[1] if root[0] == "port" else self.name(root[1])


def check(design):
    failures = []
    roots = {storage: design.clock_roots(storage.clock_bits) for storage in design.storages}

    def tree(root_set):
        return ", ".join(sorted(design.root_name(root) for root in root_set)) or "no clock"

    # Clocks made by registers
    dividers = {}
    for storage, storage_roots in roots.items():
        for root in storage_roots:
            if root[0] == "register":
                dividers.setdefault(root, []).append(storage)
    wrapper_roots = {name: design.clock_roots([bit]) for name, _, bit in design.wrappers}
    for wrapper_root_set in wrapper_roots.values():
        for root in wrapper_root_set:
            if root[0] == "register":
                dividers.setdefault(root, [])

    # Output ports driven by a wrapper, through pads
    wrapper_of = {bit: name for name, _, bit in design.wrappers}
    forwarded = {}
    for port, bit in design.outputs.items():
        while bit not in wrapper_of and len(design.data_inputs.get(bit, [])) == 1:
            bit = design.data_inputs[bit][0]
        for root in wrapper_roots.get(wrapper_of.get(bit), []):
            if root[0] == "register":
                forwarded.setdefault(root, []).append(port)

    if not dividers:
        failures.append("no clock made by a register was found, so nothing was checked")
    for root, clocked in sorted(dividers.items(), key=lambda item: design.root_name(item[0])):
        divider = design.storage_of[root[1]]
        bits = sum(storage.bits for storage in clocked)
        ports = ", ".join(sorted(forwarded.get(root, []))) or "none"
        print(f"clock-race: derived clock {design.root_name(root)} (a register on {tree(roots[divider])}) "
              f"clocks {len(clocked)} storage elements ({bits} bits), output ports: {ports}")

    # Registers on those clocks that sample their source tree
    offences = []
    for storage, storage_roots in sorted(roots.items(), key=lambda item: item[0].name):
        made = [root for root in storage_roots if root[0] == "register"]
        if not made:
            continue
        sources = design.sources(storage)
        for root in made:
            source_tree = roots[design.storage_of[root[1]]]
            offending = sorted((source for source in sources
                                if root not in roots[source] and roots[source] & source_tree),
                               key=lambda source: source.name)
            if offending:
                offences.append(storage)
                more = f" and {len(offending) - 1} more" if len(offending) > 1 else ""
                print(f"clock-race: {storage.name}, clocked from {design.root_name(root)} (on {tree(source_tree)}), "
                      f"reads {offending[0].name} (on {tree(roots[offending[0]])}){more}")
    if offences:
        failures.append(f"{len(offences)} of the registers on a derived clock read registers of its source clock")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=str(ROOT), help="root that holds design.json and its files")
    parser.add_argument("--files", nargs="*", default=[], help="design files in place of design.json's list")
    parser.add_argument("--top", help="top module in place of design.json's")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "clock_race"))
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    source = Path(args.source).resolve()

    try:
        design_json = json.loads((source / "design.json").read_text())
        files = [Path(name).resolve() for name in args.files] or [source / name for name in design_json["files"]]
        top = args.top or design_json["top"]
        macros = design_json.get("macros", [])
        missing = [str(name) for name in files if not name.is_file()]
        if missing:
            raise RuntimeError("missing design files: " + " ".join(missing))
        netlist = run_yosys(files, top, macros, out)
        if top not in netlist.get("modules", {}):
            raise RuntimeError(f"the netlist has no module {top}")
        design = Design(netlist["modules"][top], set(macros))
        print(f"clock-race: {top} from {len(files)} files, {len(design.storages)} storage elements, "
              f"netlist in {out}")
        failures = check(design)
    except (RuntimeError, subprocess.SubprocessError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"clock-race: {error}")
        print("CLOCK-RACE FAIL: the check could not run")
        return 1

    print(f"clock-race: {time.time() - started:.0f} s")
    for failure in failures:
        print(f"clock-race: {failure}")
    if failures:
        print(f"CLOCK-RACE FAIL: {failures[-1]}")
        return 1
    print("CLOCK-RACE PASS: no register on a derived clock reads a register of its source clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
