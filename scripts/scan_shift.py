#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py
# Gate-level shift through every scan chain
# ==========================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
BENCH_TOP = "scan_shift_tb"
TOP = "passaic_sctx"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

CELL_PREFIX = "sky130_fd_sc_hd__"
BUFFERS = re.compile(r"^(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTERS = re.compile(r"^(inv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"^sdf")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}

COMPILE_SECONDS = 900
SIM_SECONDS = 1200


class Trouble(Exception):
    pass


def run(command, log, seconds):
    log.write("$ " + " ".join(command) + "\n")
    log.flush()
    try:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise Trouble("%s timed out after %d s" % (os.path.basename(command[0]), seconds))
    except OSError as error:
        raise Trouble("%s: %s" % (command[0], error))
    if result.returncode != 0:
        raise Trouble("%s ended with code %d" % (os.path.basename(command[0]), result.returncode))


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        module = re.search(r"^module\s+" + TOP + r"\b.*?^endmodule", self.text, re.M | re.S)
        if not module:
            raise Trouble("%s holds no module %s" % (path, TOP))
        body = module.group(0)

        width = re.search(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", body, re.M)
        if not width:
            raise Trouble("%s has no scan_out bus" % path)
        self.chain_count = int(width.group(1)) + 1

        self.masters = {}
        self.pins = {}
        self.drivers = {}
        for match in INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            name = plain(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = plain(net)
                pins[pin] = net
                if pin in OUTPUT_PINS and net:
                    self.drivers.setdefault(net, []).append((name, pin))
            self.masters[name] = master
            self.pins[name] = pins

        self.scan_flops = sorted(name for name, master in self.masters.items()
                                 if master.startswith(CELL_PREFIX)
                                 and SCAN_FLOP.match(master[len(CELL_PREFIX):]))
        if not self.scan_flops:
            raise Trouble("%s holds no scan flop" % path)

    def trace(self, chain):
        """Walk back from scan_out[chain] to scan_in[chain].

        Returns the flops from scan_in to scan_out and the number of
        inversions on the way."""
        net = "scan_out[%d]" % chain
        target = "scan_in[%d]" % chain
        flops = []
        inversions = 0
        seen = set()
        while net != target:
            if re.match(r"^scan_in\[\d+\]$", net):
                raise Trouble("reaches %s" % net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                where = "SCD of %s" % flops[-1] if flops else "scan_out"
                raise Trouble("breaks %d flops before scan_out, %s (%s) has %d drivers"
                              % (len(flops), where, net or "open", len(drivers)))
            name, pin = drivers[0]
            if name in seen:
                raise Trouble("loops at %s" % name)
            seen.add(name)
            cell = self.masters[name][len(CELL_PREFIX):]
            if BUFFERS.match(cell):
                net = self.pins[name].get("A", "")
            elif INVERTERS.match(cell):
                inversions += 1
                net = self.pins[name].get("A", "")
            elif SCAN_FLOP.match(cell) and pin == "Q":
                flops.append(name)
                net = self.pins[name].get("SCD", "")
            else:
                raise Trouble("reaches %s %s.%s" % (cell, name, pin))
        flops.reverse()
        return flops, inversions % 2


def spoil(source, target, netlist, flop):
    """Copy of the netlist with the SCD pin of one flop tied low."""
    instance = re.search(r"^\s*" + re.escape(netlist.masters[flop]) + r"\s+"
                         + re.escape(escaped(flop)) + r"\s*\(", netlist.text, re.M)
    scd = re.compile(r"\.SCD\(((?:\\\S+\s)|[^()]*?)\)")
    match = scd.search(netlist.text, instance.end()) if instance else None
    if not match or netlist.text.find(";", instance.end(), match.start()) >= 0:
        raise Trouble("cannot find the SCD pin of %s in %s" % (flop, source))
    text = netlist.text[:match.start()] + ".SCD(1'b0)" + netlist.text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)


def escaped(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name


# --------------------------------------------------------------------------
# Chain report
# --------------------------------------------------------------------------

def read_report(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("Scan chains"):
        raise Trouble("%s is not a scan chain report" % path)
    for line in lines[1:]:
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Trouble("%s: cannot parse '%s'" % (path, line))
        chain, root, flops, first, last = fields
        unescape = lambda name: name.replace("\\[", "[").replace("\\]", "]")
        chains[int(chain)] = dict(root=root, flops=int(flops),
                                  first=unescape(first), last=unescape(last))
    if not chains:
        raise Trouble("%s lists no chain" % path)
    return chains


# --------------------------------------------------------------------------
# Kit files
# --------------------------------------------------------------------------

def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Trouble("PDK_ROOT is not set")
    cells = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    memories = os.path.join(pdk, "sky130A", "libs.ref", "sky130_sram_macros", "verilog")
    paths = dict(primitives=os.path.join(cells, "primitives.v"),
                 cells=os.path.join(cells, "sky130_fd_sc_hd.v"))
    for name in SRAMS:
        paths[name] = os.path.join(memories, name + ".v")
    for path in paths.values():
        if not os.path.isfile(path):
            raise Trouble("missing kit file %s" % path)
    return paths


def sram_stubs(paths, target):
    """Port-only copies of the kit SRAM models.

    The macros hold no scan flop, so their outputs are left floating."""
    stubs = []
    for name in SRAMS:
        with open(paths[name]) as handle:
            text = handle.read()
        header = re.search(r"^module\s+" + name + r"\b.*?(?=^\s*reg\s)", text, re.M | re.S)
        if not header or "output" not in header.group(0):
            raise Trouble("unexpected SRAM model %s" % paths[name])
        stubs.append(header.group(0).rstrip() + "\n\nendmodule\n")
    with open(target, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the kit SRAM models\n\n")
        handle.write("\n".join(stubs))


# --------------------------------------------------------------------------
# Stimulus
# --------------------------------------------------------------------------

def stimulus(chain_count, span, seed):
    """Per chain and for a span of the longest chain: random, zeros, ones,
    zeros, random."""
    generator = random.Random(seed)
    streams = []
    for chain in range(chain_count):
        head = [generator.getrandbits(1) for _ in range(span)]
        tail = [generator.getrandbits(1) for _ in range(span)]
        streams.append(head + [0] * span + [1] * span + [0] * span + tail)
    return streams


def write_stimulus(streams, path):
    cycles = len(streams[0])
    with open(path, "w") as handle:
        for cycle in range(cycles):
            word = sum(stream[cycle] << chain for chain, stream in enumerate(streams))
            handle.write("%02x\n" % word)


def read_response(path, chain_count, cycles):
    """scan_out per chain as two integers, bit t being cycle t: the value
    and a mask of the cycles where it is 0 or 1."""
    with open(path) as handle:
        lines = handle.read().split()
    if len(lines) != cycles:
        raise Trouble("%s holds %d cycles, not %d" % (path, len(lines), cycles))
    values = [0] * chain_count
    known = [0] * chain_count
    for cycle, line in enumerate(lines):
        if len(line) != chain_count or set(line) - set("01xz"):
            raise Trouble("%s: cannot parse cycle %d '%s'" % (path, cycle, line))
        for chain in range(chain_count):
            bit = line[chain_count - 1 - chain]
            if bit in "01":
                known[chain] |= 1 << cycle
                values[chain] |= int(bit) << cycle
    return values, known


def as_integer(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2)


def measure(sent, value, known, cycles, inversion, limit):
    """Delay between scan_in and scan_out, or the best candidate and its
    mismatch count if no delay fits."""
    full = (1 << cycles) - 1
    if inversion:
        sent = ~sent & full
    best = None
    for delay in range(limit + 1):
        window = full ^ ((1 << delay) - 1)
        unknown = window & ~known
        wrong = ((sent << delay) ^ value) & known & window
        misses = bin(wrong | unknown).count("1")
        if misses == 0:
            return delay, 0
        if best is None or misses < best[1]:
            best = (delay, misses)
    return best


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist")
    parser.add_argument("--netlist", required=True, help="routed or post-tree netlist")
    parser.add_argument("--chains", help="scan chain report of the same build")
    parser.add_argument("--out", required=True, help="folder for run files")
    parser.add_argument("--spoil", type=int, metavar="CHAIN",
                        help="tie low the SCD pin of the middle flop of CHAIN in a copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=SIM_SECONDS, help="simulation limit (s)")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    log_path = os.path.join(arguments.out, "scan_shift.log")
    started = time.time()
    failures = []

    try:
        with open(log_path, "w") as log:
            failures = check(arguments, log)
    except Trouble as error:
        failures.append(str(error))
        print("ERROR %s" % error)

    print("Run time %.0f s, log %s" % (time.time() - started, log_path))
    if failures:
        print("FAIL scan shift: %d failure(s)" % len(failures))
        return 1
    print("PASS scan shift")
    return 0


def check(arguments, log):
    failures = []
    for path in [arguments.netlist, BENCH] + ([arguments.chains] if arguments.chains else []):
        if not os.path.isfile(path):
            raise Trouble("missing file %s" % path)
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise Trouble("%s is not on PATH" % tool)
    kit = kit_paths()

    # Netlist and chains
    netlist_path = arguments.netlist
    netlist = Netlist(netlist_path)
    if arguments.spoil is not None:
        if not 0 <= arguments.spoil < netlist.chain_count:
            raise Trouble("no chain %d to spoil" % arguments.spoil)
        flops, _ = netlist.trace(arguments.spoil)
        victim = flops[len(flops) // 2]
        netlist_path = os.path.join(arguments.out, "netlist_spoiled.v")
        spoil(arguments.netlist, netlist_path, netlist, victim)
        print("Spoiled copy %s: SCD of %s (chain %d) tied low" % (netlist_path, victim,
                                                                   arguments.spoil))
        netlist = Netlist(netlist_path)

    report = read_report(arguments.chains) if arguments.chains else None
    traced = {}
    notes = {chain: [] for chain in range(netlist.chain_count)}
    for chain in range(netlist.chain_count):
        try:
            traced[chain] = netlist.trace(chain)
        except Trouble as error:
            notes[chain].append("trace %s" % error)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for chain, (flops, inversion) in sorted(traced.items()):
            handle.write("chain %d flops %d inverted %d\n" % (chain, len(flops), inversion))
            handle.writelines("  %s\n" % flop for flop in flops)

    if report is not None:
        for chain in sorted(set(report) - set(range(netlist.chain_count))):
            print("FAIL report chain %d has no scan_out bit" % chain)
            failures.append("report chain %d" % chain)
        for chain in range(netlist.chain_count):
            if chain not in report:
                notes[chain].append("missing from the report")
            elif chain in traced:
                flops = traced[chain][0]
                entry = report[chain]
                if entry["flops"] != len(flops):
                    notes[chain].append("report %d flops" % entry["flops"])
                if flops and (entry["first"], entry["last"]) != (flops[0], flops[-1]):
                    notes[chain].append("report ends %s .. %s" % (entry["first"], entry["last"]))

    # Stimulus
    longest = max([len(flops) for flops, _ in traced.values()] + [1])
    if report is not None:
        longest = max([longest] + [entry["flops"] for entry in report.values()])
    streams = stimulus(netlist.chain_count, longest, arguments.seed)
    cycles = len(streams[0])
    stimulus_path = os.path.join(arguments.out, "stimulus.hex")
    response_path = os.path.join(arguments.out, "response.txt")
    write_stimulus(streams, stimulus_path)

    # Simulation
    stub_path = os.path.join(arguments.out, "sram_stubs.v")
    sram_stubs(kit, stub_path)
    image = os.path.join(arguments.out, "scan_shift.vvp")
    for path in (image, response_path):
        if os.path.exists(path):
            os.remove(path)
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", BENCH_TOP,
         "-o", image, BENCH, netlist_path, stub_path, kit["primitives"], kit["cells"]],
        log, COMPILE_SECONDS)
    run(["vvp", "-n", image, "+stimulus=" + stimulus_path, "+response=" + response_path,
         "+cycles=%d" % cycles], log, arguments.timeout)
    values, known = read_response(response_path, netlist.chain_count, cycles)

    # Chains
    print("%-6s %-5s %8s %9s  %s" % ("chain", "root", "netlist", "measured", "result"))
    total = 0
    for chain in range(netlist.chain_count):
        flops, inversion = traced.get(chain, (None, 0))
        sent = as_integer(streams[chain])
        delay, misses = measure(sent, values[chain], known[chain], cycles, inversion,
                                2 * longest)
        if flops is not None:
            total += len(flops)
            fill = len(flops)
            late = known[chain] >> fill
            if late != (1 << (cycles - fill)) - 1:
                first = fill + next(bit for bit in range(cycles - fill) if not late >> bit & 1)
                notes[chain].append("X on scan_out at cycle %d after the fill" % first)
        if misses:
            notes[chain].append("no delay fits, best %d with %d misses" % (delay, misses))
        elif flops is not None and delay != len(flops):
            notes[chain].append("measured %d against %d flops" % (delay, len(flops)))
        failed = flops is None or bool(misses) or bool(notes[chain])
        remarks = notes[chain] + (["inverting"] if inversion else [])
        root = report[chain]["root"] if report and chain in report else "-"
        print("%-6d %-5s %8s %9s  %s%s" % (
            chain, root, "-" if flops is None else len(flops), "-" if misses else delay,
            "FAIL" if failed else "PASS", "  " + ", ".join(remarks) if remarks else ""))
        if failed:
            failures.append("chain %d" % chain)

    # Coverage
    on_chains = [flop for flops, _ in traced.values() for flop in flops]
    left_off = sorted(set(netlist.scan_flops) - set(on_chains))
    repeated = len(on_chains) - len(set(on_chains))
    untraced = [str(chain) for chain in range(netlist.chain_count) if chain not in traced]
    print("%d flops on chains, %d scan flops in the netlist, %d on two chains" % (
        total, len(netlist.scan_flops), repeated))
    if untraced:
        print("FAIL coverage unknown, chain %s not traced" % ", ".join(untraced))
        failures.append("coverage")
    elif left_off or repeated:
        print("FAIL coverage, %d flops left off" % len(left_off))
        failures.append("coverage")
        for flop in left_off[:10]:
            print("  left off %s" % flop)
    else:
        print("PASS coverage, every scan flop on one chain")
    print("%d shift cycles, seed %d" % (cycles, arguments.seed))
    return failures


if __name__ == "__main__":
    sys.exit(main())
