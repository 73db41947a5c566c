#!/usr/bin/env python3
# ==========================================================================
# reset_crossings.py
# Structural check of reset-domain crossings
# ==========================================================================

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "passaic_sctx"
RESETS = ["core_rst_n", "axi_rst_n", "sym_rst_n"]
TIED_LOW = ["scan_mode", "scan_en"]
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SRAM_CLOCKS = ["clk0", "clk1"]
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_4"
CLOCK_GATE_INPUTS = ["GATE", "SCE"]
CLOCK_MUX = "sky130_fd_sc_hd__mux2_2"
SYNCHRONIZERS = ["sctx_sync.sv", "sctx_reset_sync.sv"]
FIRST_STAGE = "stage1"
TOOL_SECONDS = 600

# Elements of an unpacked array are grouped under the array
INDEX = re.compile(r"(\[\d+(:\d+)?\])+$")

# --------------------------------------------------------------------------
# Cell kinds
# --------------------------------------------------------------------------
# Register types: asynchronous pins with one bit for the word, asynchronous
# pins with one bit for each Q bit, and clocked inputs
REGISTERS = {
    "$dff":    ([], [], ["D"]),
    "$dffe":   ([], [], ["D", "EN"]),
    "$adff":   (["ARST"], [], ["D"]),
    "$adffe":  (["ARST"], [], ["D", "EN"]),
    "$aldff":  (["ALOAD"], ["AD"], ["D"]),
    "$aldffe": (["ALOAD"], ["AD"], ["D", "EN"]),
    "$dffsr":  ([], ["SET", "CLR"], ["D"]),
    "$dffsre": ([], ["SET", "CLR"], ["D", "EN"]),
    "$sdff":   ([], [], ["D", "SRST"]),
    "$sdffe":  ([], [], ["D", "EN", "SRST"]),
    "$sdffce": ([], [], ["D", "EN", "SRST"]),
}

BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$bweqx"}
PREFIX = {"$add", "$sub", "$neg", "$mul"}
WHOLE = {"$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
         "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex",
         "$lt", "$le", "$gt", "$ge", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
         "$shift", "$shiftx", "$lut", "$sop", "$alu", "$lcu", "$macc", "$fa",
         "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_",
         "$_XNOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_",
         "$_OAI3_", "$_AOI4_", "$_OAI4_"}
SHIFTS = {"$shl", "$shr", "$sshl", "$sshr"}
SELECTS = {"$mux", "$bwmux", "$pmux", "$bmux", "$demux", "$tribuf"}
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover",
           "$live", "$fair"}


class Trouble(Exception):
    pass


def run(command, log, cwd, seconds):
    log.write("$ " + " ".join(command) + "\n")
    log.flush()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                timeout=seconds)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Trouble("%s: %s" % (command[0], error))
    if result.returncode != 0:
        raise Trouble("%s ended with code %d (see %s)"
                      % (command[0], result.returncode, os.path.relpath(log.name, ROOT)))


# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Trouble("PDK_ROOT is not set")
    cells = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    memories = os.path.join(pdk, "sky130A", "libs.ref", "sky130_sram_macros", "verilog")
    paths = [os.path.join(cells, "sky130_fd_sc_hd__blackbox.v")]
    paths += [os.path.join(memories, name + ".v") for name in SRAMS]
    for path in paths:
        if not os.path.isfile(path):
            raise Trouble("missing kit file %s" % path)
    return paths


def rtl_files(folder, patch, log):
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    if not patch:
        return [os.path.join(ROOT, f) for f in files]

    # A patched copy of the RTL, for showing that the check fails
    copy = os.path.join(folder, "patched")
    if os.path.isdir(copy):
        shutil.rmtree(copy)
    for name in files:
        os.makedirs(os.path.dirname(os.path.join(copy, name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(copy, name))
    run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(patch)], log, ROOT, TOOL_SECONDS)
    return [os.path.join(copy, f) for f in files]


def elaborate(folder, patch):
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "build.log")
    netlist = os.path.join(folder, TOP + ".json")
    if os.path.exists(netlist):
        os.remove(netlist)
    with open(log_path, "w") as log:
        sources = rtl_files(folder, patch, log)
        script = "; ".join([
            "read_verilog -lib %s" % " ".join(kit_paths()),
            "read_slang -D SYNTHESIS --top %s --ignore-assertions %s" % (TOP, " ".join(sources)),
            "hierarchy -check -top %s" % TOP,
            "proc",
            "flatten",
            "opt_clean",
            "write_json %s" % netlist,
        ])
        run(["yosys", "-q", "-p", script], log, ROOT, TOOL_SECONDS)
    with open(netlist) as handle:
        return json.load(handle)["modules"][TOP]


# --------------------------------------------------------------------------
# Netlist graph
# --------------------------------------------------------------------------

def number(text):
    return int(text, 2) if isinstance(text, str) else int(text)


def extend(bits, index, signed):
    if index < len(bits):
        return bits[index]
    if signed and bits:
        return bits[-1]
    return "0"


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.port_bits = {}
        self.value = {}
        self.registers = {}

        # Drivers of every bit
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.drive(bit, ("port", name, index))
                        self.port_bits[bit] = name
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            known = (kind in REGISTERS or kind in BITWISE or kind in PREFIX or kind in WHOLE
                     or kind in SHIFTS or kind in SELECTS or kind in SRAMS
                     or kind in (CLOCK_GATE, CLOCK_MUX))
            if not known:
                raise Trouble("cell %s (%s) has type %s, which the check does not know"
                              % (name, cell.get("attributes", {}).get("src", "no source"), kind))
            directions = cell.get("port_directions")
            if not directions or set(directions) != set(cell["connections"]):
                raise Trouble("cell %s (%s) has no pin directions" % (name, kind))
            for pin, bits in cell["connections"].items():
                if directions[pin] == "inout":
                    raise Trouble("cell %s (%s) has an inout pin %s" % (name, kind, pin))
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drive(bit, (name, pin, index))

        # Register names from the variable that each one holds
        self.names = {}
        for netname, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    old = self.names.get(bit)
                    if old is None or len(netname) < len(old):
                        self.names[bit] = netname
        for name, cell in self.cells.items():
            if cell["type"] in REGISTERS:
                self.registers[name] = self.register_name(name, cell)

        for port in TIED_LOW:
            if port not in module["ports"]:
                raise Trouble("no port %s to tie low" % port)
            for bit in module["ports"][port]["bits"]:
                self.value[bit] = 0
        for port in RESETS:
            if port not in module["ports"]:
                raise Trouble("no reset port %s" % port)
        self.propagate()

    def drive(self, bit, pin):
        if bit in self.driver:
            raise Trouble("bit %d has two drivers, %s and %s" % (bit, self.driver[bit], pin))
        self.driver[bit] = pin

    def register_name(self, name, cell):
        if name.startswith("$driver$"):
            name = name[len("$driver$"):]
        elif name.startswith("$"):
            for bit in cell["connections"]["Q"]:
                if bit in self.names:
                    name = self.names[bit]
                    break
        return INDEX.sub("", name)

    # ----------------------------------------------------------------------
    # Constants
    # ----------------------------------------------------------------------

    def known(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        return self.value.get(bit)

    def evaluate(self, cell):
        kind = cell["type"]
        pins = cell["connections"]
        params = cell.get("parameters", {})
        out = {}
        if kind in ("$not", "$pos", "$and", "$or", "$xor", "$xnor"):
            signed = bool(number(params.get("A_SIGNED", "0")))
            for index, bit in enumerate(pins["Y"]):
                a = self.known(extend(pins["A"], index, signed))
                b = self.known(extend(pins["B"], index, signed)) if "B" in pins else None
                if kind == "$not" and a is not None:
                    out[bit] = 1 - a
                elif kind == "$pos":
                    out[bit] = a
                elif kind == "$and":
                    out[bit] = 0 if 0 in (a, b) else (1 if a == b == 1 else None)
                elif kind == "$or":
                    out[bit] = 1 if 1 in (a, b) else (0 if a == b == 0 else None)
                elif a is not None and b is not None:
                    out[bit] = a ^ b if kind == "$xor" else 1 - (a ^ b)
        elif kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$logic_not",
                      "$logic_and", "$logic_or"):
            def any_one(bits):
                values = [self.known(b) for b in bits]
                if 1 in values:
                    return 1
                return 0 if all(v == 0 for v in values) else None
            if kind == "$reduce_and":
                values = [self.known(b) for b in pins["A"]]
                result = 0 if 0 in values else (1 if all(v == 1 for v in values) else None)
            elif kind in ("$reduce_or", "$reduce_bool"):
                result = any_one(pins["A"])
            elif kind == "$logic_not":
                result = any_one(pins["A"])
                result = None if result is None else 1 - result
            else:
                a, b = any_one(pins["A"]), any_one(pins["B"])
                if kind == "$logic_and":
                    result = 0 if 0 in (a, b) else (1 if a == b == 1 else None)
                else:
                    result = 1 if 1 in (a, b) else (0 if a == b == 0 else None)
            out[pins["Y"][0]] = result
            for bit in pins["Y"][1:]:
                out[bit] = 0
        elif kind in ("$mux", CLOCK_MUX):
            if kind == CLOCK_MUX:
                zero, one, select, result = pins["A0"], pins["A1"], pins["S"][0], pins["X"]
            else:
                zero, one, select, result = pins["A"], pins["B"], pins["S"][0], pins["Y"]
            choice = self.known(select)
            for index, bit in enumerate(result):
                a, b = self.known(zero[index]), self.known(one[index])
                if choice is not None:
                    out[bit] = b if choice else a
                elif a is not None and a == b:
                    out[bit] = a
        return {bit: v for bit, v in out.items() if isinstance(bit, int) and v is not None}

    def propagate(self):
        readers = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            readers.setdefault(bit, set()).add(name)
        pending = list(self.cells)
        while pending:
            name = pending.pop()
            for bit, v in self.evaluate(self.cells[name]).items():
                if self.value.get(bit) != v:
                    self.value[bit] = v
                    pending.extend(readers.get(bit, ()))

    # ----------------------------------------------------------------------
    # Dependencies
    # ----------------------------------------------------------------------

    def async_pins(self, name, index):
        cell = self.cells[name]
        whole, per_bit, _ = REGISTERS[cell["type"]]
        bits = [b for pin in whole for b in cell["connections"][pin]]
        bits += [cell["connections"][pin][index] for pin in per_bit]
        return [b for b in bits if isinstance(b, int) and self.known(b) is None]

    def inputs(self, bit, through_registers):
        """Bits that bit follows without a clock edge."""
        if self.known(bit) is not None:
            return []
        pin = self.driver.get(bit)
        if pin is None or pin[0] == "port":
            return []
        name, port, index = pin
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        params = cell.get("parameters", {})
        if kind in REGISTERS:
            return self.async_pins(name, index) if through_registers else []
        if kind in SRAMS or kind == CLOCK_GATE:
            return []
        if kind == CLOCK_MUX:
            choice = self.known(pins["S"][0])
            if choice is None:
                found = [pins["A0"][0], pins["A1"][0], pins["S"][0]]
            else:
                found = [pins["A1" if choice else "A0"][0]]
        elif kind in BITWISE:
            signed = bool(number(params.get("A_SIGNED", "0")))
            found = [extend(pins[p], index, signed) for p in ("A", "B") if p in pins]
        elif kind in PREFIX:
            found = [b for p in ("A", "B") if p in pins for b in pins[p][:index + 1]]
        elif kind in SHIFTS:
            found = self.shift_inputs(cell, index)
        elif kind == "$mux":
            choice = self.known(pins["S"][0])
            if choice is None:
                found = [pins["A"][index], pins["B"][index], pins["S"][0]]
            else:
                found = [pins["B" if choice else "A"][index]]
        elif kind == "$bwmux":
            found = [pins["A"][index], pins["B"][index], pins["S"][index]]
        elif kind == "$pmux":
            width = len(pins["A"])
            found = [pins["A"][index]] + pins["B"][index::width] + pins["S"]
        elif kind == "$bmux":
            width = len(pins["Y"])
            found = pins["A"][index::width] + pins["S"]
        elif kind == "$demux":
            width = len(pins["A"])
            found = [pins["A"][index % width]] + pins["S"]
        elif kind == "$tribuf":
            found = [pins["A"][index]] + pins["EN"]
        else:
            found = [b for p, bits in pins.items()
                     if cell["port_directions"][p] == "input" for b in bits]
        return [b for b in found if isinstance(b, int) and self.known(b) is None]

    def shift_inputs(self, cell, index):
        pins = cell["connections"]
        amounts = [self.known(b) for b in pins["B"]]
        if None in amounts or cell["type"] in ("$sshl", "$sshr"):
            return pins["A"] + pins["B"]
        amount = sum(v << i for i, v in enumerate(amounts))
        if bool(number(cell["parameters"].get("B_SIGNED", "0"))) and amounts[-1]:
            amount -= 1 << len(amounts)
        source = index - amount if cell["type"] == "$shl" else index + amount
        if 0 <= source < len(pins["A"]):
            return [pins["A"][source]]
        return []


# --------------------------------------------------------------------------
# Cones
# --------------------------------------------------------------------------

def closure(netlist, start, through_registers, leaf, memo):
    """Union of leaf(bit) over the cone of start, memoized bit by bit."""
    if start in memo:
        return memo[start]
    busy = set()
    stack = [(start, False)]
    while stack:
        bit, expanded = stack.pop()
        if bit in memo:
            continue
        if expanded:
            own = leaf(bit)
            parts = [memo[upstream] for upstream in netlist.inputs(bit, through_registers)]
            widest = max(parts, key=len, default=frozenset())
            busy.discard(bit)

            # Most bits share the cone of one input, so its set is reused
            # rather than copied, which keeps the memo small.
            if not own and all(part <= widest for part in parts):
                memo[bit] = widest
            else:
                memo[bit] = frozenset(own).union(*parts)
            continue
        if bit in busy:
            raise Trouble("combinational loop through %s" % describe(netlist, bit))
        busy.add(bit)
        stack.append((bit, True))
        for upstream in netlist.inputs(bit, through_registers):
            if upstream not in memo:
                stack.append((upstream, False))
    return memo[start]


def describe(netlist, bit):
    pin = netlist.driver.get(bit)
    if pin is None:
        return "undriven bit %s" % bit
    if pin[0] == "port":
        return "port %s[%d]" % (pin[1], pin[2])
    return "%s.%s[%d]" % pin


class Resets:
    """Reset ports whose assertion reaches a bit without a clock edge."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, bit):
        name = self.netlist.port_bits.get(bit)
        return [name] if name in RESETS else []

    def of_bit(self, bit):
        return closure(self.netlist, bit, True, self.leaf, self.memo)

    def of_register(self, name, index):
        found = set()
        for bit in self.netlist.async_pins(name, index):
            found |= self.of_bit(bit)
        return frozenset(found)


# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

def receivers(netlist):
    """Every clocked input: (group, pin bit, net bit, register bit or None)."""
    found = []
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        pins = cell["connections"]
        if kind in REGISTERS:
            group = netlist.registers[name]
            source = os.path.basename(cell.get("attributes", {}).get("src", "").split(":")[0])
            if source in SYNCHRONIZERS and group.split(".")[-1] == FIRST_STAGE:
                continue
            for pin in REGISTERS[kind][2]:
                for index, bit in enumerate(pins[pin]):
                    owner = index if len(pins[pin]) == len(pins["Q"]) else None
                    found.append((group + ("" if pin == "D" else "." + pin), (name, pin, index),
                                  bit, (name, owner)))
        elif kind == CLOCK_GATE:
            for pin in CLOCK_GATE_INPUTS:
                found.append(("%s.%s" % (name, pin), (name, pin, 0), pins[pin][0], None))
        elif kind in SRAMS:
            for pin, bits in sorted(pins.items()):
                if cell["port_directions"][pin] == "input" and pin not in SRAM_CLOCKS:
                    for index, bit in enumerate(bits):
                        found.append(("%s.%s" % (name, pin), (name, pin, index), bit, None))
    return found


def crossings(netlist):
    resets = Resets(netlist)

    # Reset set of every source bit
    source_resets = {}
    source_names = {}
    for bit, pin in netlist.driver.items():
        if pin[0] == "port":
            if pin[1] in RESETS:
                source_resets[bit] = frozenset([pin[1]])
                source_names[bit] = pin[1]
        elif netlist.cells[pin[0]]["type"] in REGISTERS and pin[1] == "Q":
            found = resets.of_register(pin[0], pin[2])
            if found:
                source_resets[bit] = found
                source_names[bit] = netlist.registers[pin[0]]

    def leaf(bit):
        return [bit] if bit in source_resets else []

    # Sources in the cone of every receiver
    memo = {}
    grouped = {}
    register_sets = {}
    for group, pin, bit, owner in receivers(netlist):
        if not isinstance(bit, int):
            continue
        if owner is None:
            own = frozenset()
        else:
            name, owner_index = owner
            key = (name, owner_index)
            if key not in register_sets:
                if owner_index is None:
                    width = len(netlist.cells[name]["connections"]["Q"])
                    own = frozenset.intersection(
                        *[resets.of_register(name, i) for i in range(width)])
                else:
                    own = resets.of_register(name, owner_index)
                register_sets[key] = own
            own = register_sets[key]
        for source in closure(netlist, bit, False, leaf, memo):
            for reset in source_resets[source] - own:
                entry = grouped.setdefault((reset, source_names[source], group),
                                           [set(), set()])
                entry[0].add(source)
                entry[1].add(pin)
    return grouped, resets


# --------------------------------------------------------------------------
# Allowed crossings
# --------------------------------------------------------------------------

def read_allowed(path):
    entries = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 3)
            if len(fields) < 4 or fields[0] not in RESETS:
                raise Trouble("%s:%d cannot be read: %s" % (path, line_number, text))
            entries.append(dict(line=line_number, reset=fields[0], source=fields[1],
                                receiver=fields[2], reason=fields[3], used=0))
    return entries


def match(entries, reset, source, receiver):
    for entry in entries:
        if (entry["reset"] == reset and fnmatch.fnmatchcase(source, entry["source"])
                and fnmatch.fnmatchcase(receiver, entry["receiver"])):
            entry["used"] += 1
            return entry
    return None


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def report(grouped, entries, allowed_path, lines):
    rows = []
    for (reset, source, receiver), (source_bits, receiver_bits) in sorted(grouped.items()):
        entry = match(entries, reset, source, receiver)
        rows.append((reset, source, receiver, source_bits, receiver_bits, entry))

    source_width = max([len(r[1]) for r in rows] + [6])
    receiver_width = max([len(r[2]) for r in rows] + [8])
    form = "%%-10s  %%-%ds  %%-%ds  %%8s  %%8s  %%s" % (source_width, receiver_width)
    lines.append(form % ("reset", "source", "receiver", "src bits", "rcv bits", "verdict"))
    for reset, source, receiver, source_bits, receiver_bits, entry in rows:
        verdict = "FAIL" if entry is None else "allowed %d" % entry["line"]
        lines.append(form % (reset, source, receiver, len(source_bits), len(receiver_bits),
                             verdict))
    lines.append("")

    # Reasons of the allowed lines
    name = os.path.relpath(allowed_path, ROOT)
    for entry in entries:
        if entry["used"]:
            lines.append("%s:%d  %d crossings  %s"
                         % (name, entry["line"], entry["used"], entry["reason"]))
    stale = [e for e in entries if not e["used"]]
    for entry in stale:
        lines.append("FAIL %s:%d matches no crossing: %s %s %s"
                     % (name, entry["line"], entry["reset"], entry["source"], entry["receiver"]))
    lines.append("")

    # Tally per reset
    failed = 0
    for reset in RESETS:
        mine = [r for r in rows if r[0] == reset]
        bad = [r for r in mine if r[5] is None]
        failed += len(bad)
        bits = set().union(*[r[4] for r in bad])
        lines.append("%-10s  %4d crossings  %4d allowed  %4d not allowed on %d receiver bits"
                     % (reset, len(mine), len(mine) - len(bad), len(bad), len(bits)))
    return failed, len(stale)


def write_sets(netlist, resets, path):
    sets = {}
    for name, group in netlist.registers.items():
        for index in range(len(netlist.cells[name]["connections"]["Q"])):
            found = " ".join(sorted(resets.of_register(name, index))) or "-"
            sets.setdefault(group, set()).add(found)
    with open(path, "w") as handle:
        for group in sorted(sets):
            handle.write("%-60s %s\n" % (group, " | ".join(sorted(sets[group]))))


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossings of passaic_sctx")
    parser.add_argument("--out", default="build/reset_crossings")
    parser.add_argument("--allowed", default="tests/reset_crossings/allowed.txt")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
    args = parser.parse_args()

    start = time.time()
    folder = os.path.join(ROOT, args.out)
    allowed_path = os.path.join(ROOT, args.allowed)
    try:
        entries = read_allowed(allowed_path)
        netlist = Netlist(elaborate(folder, args.patch))
        grouped, resets = crossings(netlist)
        write_sets(netlist, resets, os.path.join(folder, "reset_sets.txt"))
    except Trouble as error:
        print("cannot run: %s" % error)
        print("FAIL reset crossings: the check did not run")
        return 1
    except (OSError, ValueError, LookupError, TypeError) as error:
        print("cannot run: %s: %s" % (type(error).__name__, error))
        print("FAIL reset crossings: the check did not run")
        return 1

    lines = []
    failed, stale = report(grouped, entries, allowed_path, lines)
    lines.append("%d register cells, %d grouped crossings, %.1f s"
                 % (len(netlist.registers), len(grouped), time.time() - start))
    if failed or stale:
        lines.append("FAIL reset crossings: %d crossings not allowed%s"
                     % (failed, ", %d allowed lines unused" % stale if stale else ""))
    else:
        lines.append("PASS reset crossings")
    print("\n".join(lines))
    with open(os.path.join(folder, "reset_crossings.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed or stale else 0


if __name__ == "__main__":
    sys.exit(main())
