#!/usr/bin/env python3
# ==========================================================================
# idle_power.py
# Idle against full-load standard-cell power
# ==========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A/libs.ref"
CELL_LIB = PDK + "/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_DIR = PDK + "/sky130_sram_macros/verilog"
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SYM_PERIOD_NS = 24.414
LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 90.0
THREADS = 4

# Runs: case, first and last strobe of the measured window
RUNS = {
    "idle": ("idle", 2, 7),
    "load": ("workload", 2, 10),
}

# The clock gates are integrated cells, which Yosys does not import from
# Liberty, so they are written from their statetable (latch open while CLK is
# low on GATE | SCE, GCLK = CLK & latch).
CLOCK_GATE_MODEL = """
module %s(input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg latch_q;
  always_latch if (!CLK) latch_q = GATE | SCE;
  assign GCLK = CLK & latch_q;
endmodule
"""

WRAPPER = """
`timescale 1ns/1ps
module power_top(output logic window);
  passaic_sctx_tb tb();

  int strobes = 0;
  int first_strobe;
  int last_strobe;

  initial begin
    if (!$value$plusargs("window_first=%d", first_strobe))
      first_strobe = 1 << 30;
    if (!$value$plusargs("window_last=%d", last_strobe))
      last_strobe = 1 << 30;
  end

  always @(posedge tb.frame_strobe)
    strobes <= strobes + 1;

  assign window = strobes > first_strobe && strobes <= last_strobe;
endmodule
"""

MAIN = r"""
#include <cstdio>
#include <cstring>
#include <memory>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower> top{new Vpower{context.get(), "power_top"}};
    const char* match = context->commandArgsPlusMatch("saif=");
    if (!match || !*match) {
        std::printf("POWER error: no +saif= given\n");
        return 2;
    }
    const std::string path = std::string(match).substr(std::strlen("+saif="));

    std::unique_ptr<VerilatedSaifC> saif{new VerilatedSaifC};
    top->trace(saif.get(), 99);
    uint64_t start = 0;
    bool opened = false;
    bool closed = false;

    // Times in the file count from the window's start
    while (!context->gotFinish()) {
        top->eval();
        if (!closed) {
            if (top->window && !opened) {
                saif->open(path.c_str());
                start = context->time();
                opened = true;
            }
            if (opened)
                saif->dump(context->time() - start);
            if (opened && !top->window) {
                saif->close();
                closed = true;
                std::printf("POWER window %llu %llu ps\n", (unsigned long long)start,
                            (unsigned long long)context->time());
            }
        }
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (!closed)
        std::printf("POWER error: the measured window did not %s\n", opened ? "close" : "open");
    return 0;
}
"""


class Failure(Exception):
    pass


def run(command, log, cwd=ROOT, env=None, timeout=3600):
    with open(log, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=cwd, env=env, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise Failure("%s exited with %d, see %s" % (command[0], result.returncode, log))
    with open(log) as handle:
        return handle.read()


# --------------------------------------------------------------------------
# Netlist and models
# --------------------------------------------------------------------------

DATABASES = (("final.odb", True), ("grt.odb", True), ("cts.odb", True), ("place.odb", False))


def pick_database(given):
    if given:
        if not os.path.exists(given):
            raise Failure("no database %s" % given)
        return given, os.path.basename(given) != "place.odb"
    for name, has_tree in DATABASES:
        path = os.path.join(ROOT, "build", "flow", name)
        if os.path.exists(path):
            return path, has_tree
    raise Failure("no database in build/flow (%s)" % ", ".join(name for name, _ in DATABASES))


def export_netlist(odb, work):
    netlist = os.path.join(work, "netlist.v")
    env = dict(os.environ, POWER_ODB=odb, POWER_NETLIST=netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", "flow/scripts/power.tcl"],
        os.path.join(work, "netlist.log"), env=env)
    return netlist


def rename_cells(netlist, work):
    """Gives every standard cell a plain name, so that the simulator's scopes
    map back to database instances without escaping rules."""
    pattern = re.compile(r"^(\s*)(sky130_f[a-z_]+__\w+)\s+(\\\S+|\w+)\s+\(")
    port = re.compile(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;")
    names = []
    cells = {}
    ports = set()
    lines = []
    with open(netlist) as handle:
        for line in handle:
            declared = port.match(line)
            if declared:
                ports.add(declared.group(1))
            match = pattern.match(line)
            if match:
                indent, cell, name = match.groups()
                if name.startswith("\\"):
                    name = name[1:]
                names.append(name)
                cells[len(names) - 1] = cell
                line = "%s%s c%d (%s" % (indent, cell, len(names) - 1, line[match.end():])
            lines.append(line)
    if not names:
        raise Failure("no standard cell found in %s" % netlist)
    renamed = os.path.join(work, "netlist_sim.v")
    with open(renamed, "w") as handle:
        handle.write("/* verilator tracing_on */\n/* verilator lint_off PINMISSING */\n")
        handle.writelines(lines)
    with open(os.path.join(work, "cell_names.json"), "w") as handle:
        json.dump(names, handle)
    return renamed, names, cells, ports


def cell_models(cells, work):
    used = sorted(set(cells.values()))
    raw = os.path.join(work, "liberty_models.v")
    run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s"
         % (CELL_LIB, raw)], os.path.join(work, "models.log"))
    with open(raw) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module (\w+)\(.*?^endmodule\n", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    pins = {}
    out = ["`timescale 1ns/1ps\n"]
    for cell in used:
        if re.match(r"sky130_fd_sc_hd__sdlclkp_\d+$", cell):
            body = CLOCK_GATE_MODEL % cell
        elif cell in modules:
            body = modules[cell]
        else:
            raise Failure("no Liberty model for %s" % cell)
        header = re.search(r"module \w+\((.*?)\);", body, re.S).group(1)
        pins[cell] = [re.sub(r".*\s", "", p.strip()) for p in header.split(",")]
        out.append(traced_ports(body, pins[cell]))
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.writelines(out)
    return path, pins


def traced_ports(body, ports):
    """Turns tracing off after the port declarations of a cell model, to keep
    the activity file and the simulator's trace code to the pins."""
    lines = body.splitlines(True)
    out = [lines[0], "/* verilator tracing_on */\n"]
    traced = True
    for line in lines[1:]:
        declared = re.match(r"\s*(?:reg|wire|logic)\s+(?:\[[^]]*\]\s*)?(\w+)", line)
        if traced and declared and declared.group(1) not in ports:
            out.append("/* verilator tracing_off */\n")
            traced = False
        out.append(line)
    return "".join(out)


def sram_models(work):
    paths = []
    for macro in MACROS:
        with open(os.path.join(SRAM_DIR, macro + ".v")) as handle:
            text = handle.read()
        text, count = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        if count != 1:
            raise Failure("%s: VERBOSE parameter not found" % macro)
        path = os.path.join(work, macro + ".v")
        with open(path, "w") as handle:
            handle.write("/* verilator tracing_off */\n`timescale 1ns/1ps\n" + text)
        paths.append(path)
    return paths


def build_bench(netlist, models, srams, work):
    wrapper = os.path.join(work, "power_top.sv")
    main = os.path.join(work, "power_main.cpp")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER)
    with open(main, "w") as handle:
        handle.write(MAIN)
    obj = os.path.join(work, "obj")
    if os.path.exists(obj):
        shutil.rmtree(obj)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "power_top", "--prefix", "Vpower", "-o", "power_sim",
               "--Mdir", obj, "-j", str(THREADS), "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               models, *srams, netlist, os.path.join(ROOT, "tb", "passaic_sctx_tb.sv"),
               wrapper, main]
    run(command, os.path.join(work, "build.log"))
    return os.path.join(obj, "power_sim")


def simulate(binary, case, first, last, work):
    saif = os.path.join(work, case + ".saif")
    if os.path.exists(saif):
        os.remove(saif)
    log = os.path.join(work, "sim_%s.log" % case)
    output = run([binary, "+verilator+seed+1", "+case=" + case, "+period_ns=13.333",
                  "+window_first=%d" % first, "+window_last=%d" % last, "+saif=" + saif],
                 log, timeout=7200)
    lines = [line for line in output.splitlines() if line.startswith("BENCH")]
    if not lines or lines[-1].strip() != "BENCH PASS":
        raise Failure("run %s does not end with BENCH PASS: %s (%s)"
                      % (case, lines[-1] if lines else "no verdict", log))
    match = re.search(r"^POWER window (\d+) (\d+) ps", output, re.M)
    if not match or not os.path.exists(saif):
        raise Failure("run %s gave no activity window (%s)" % (case, log))
    start, end = int(match.group(1)), int(match.group(2))
    return saif, start, end


def case_frames(case):
    """K and the expected chip counts per frame and channel."""
    k = None
    counts = {}
    segments = 0
    with open(os.path.join(ROOT, "tests", "cases", case + ".txt")) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "timebase":
                k = int(words[1])
            elif words[0] == "expect":
                counts[(int(words[1]), int(words[2]))] = (words[3], int(words[4]))
            elif words[0] == "at" and words[3] == "seg":
                segments += 1
    if k is None:
        raise Failure("%s has no timebase line" % case)
    return k, counts, segments


def check_window(name, case, first, last):
    k, counts, segments = case_frames(case)
    for frame in range(first, last + 1):
        for channel in range(2):
            if (frame, channel) not in counts:
                raise Failure("%s: frame %d has no expect line" % (case, frame))
            mode, chips = counts[(frame, channel)]
            wanted = 0 if name == "idle" else k * 128
            if mode != "must" or chips != wanted:
                raise Failure("%s: frame %d channel %d expects %s %d chips, not %d"
                              % (case, frame, channel, mode, chips, wanted))
    if name == "idle" and segments:
        raise Failure("%s: has %d segments" % (case, segments))
    return k


# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

def saif_tokens(path):
    token = re.compile(r"\(|\)|[^\s()]+")
    with open(path) as handle:
        for line in handle:
            for item in token.findall(line):
                yield item


def read_activity(path):
    """Toggle count and high time of every net, by scope path."""
    nets = {}
    duration = None
    stack = []
    tokens = saif_tokens(path)
    for item in tokens:
        if item == "(":
            keyword = next(tokens)
            if keyword == "INSTANCE":
                stack.append(next(tokens))
            elif keyword == "DURATION":
                duration = int(next(tokens))
            elif keyword == "NET":
                stack.append(None)
            elif stack and stack[-1] is None:
                fields = {}
                depth = 1
                last = None
                while depth:
                    word = next(tokens)
                    if word == "(":
                        depth += 1
                        last = next(tokens)
                    elif word == ")":
                        depth -= 1
                    elif last in ("T1", "TC"):
                        fields[last] = int(word)
                scope = tuple(s for s in stack if s is not None)
                nets[(scope, keyword.replace("\\", ""))] = (fields.get("TC", 0),
                                                           fields.get("T1", 0))
                continue
            else:
                stack.append("(" + keyword)
        elif item == ")":
            if stack:
                stack.pop()
    if duration is None:
        raise Failure("%s has no DURATION" % path)
    return duration, nets


def escape(name):
    """OpenSTA takes the dots of a flattened name as they are and needs its
    brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(path, duration, nets, names, cells, pins, ports):
    """Pin activity under the design's own instance names."""
    scopes = {}
    for (scope, net), value in nets.items():
        scopes.setdefault(scope, {})[net] = value
    dut = None
    for scope in scopes:
        if scope and re.match(r"c\d+$", scope[-1]):
            dut = scope[:-1]
            break
    if dut is None:
        raise Failure("no cell scope in the simulation's activity")
    top_nets = scopes.get(dut, {})
    written = 0
    with open(path, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n"
                     "(DESIGN \"passaic_sctx\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n"
                     "(DURATION %d)\n(INSTANCE passaic_sctx\n" % duration)

        def net_line(name, value):
            toggles, high = value
            return "  (%s (T0 %d) (T1 %d) (TX 0) (TC %d))\n" % (
                name, duration - high, high, toggles)

        handle.write(" (NET\n")
        for net, value in sorted(top_nets.items()):
            if net.split("[")[0] not in ports:
                continue
            handle.write(net_line(escape(net), value))
        handle.write(" )\n")
        for index, name in enumerate(names):
            activity = scopes.get(dut + ("c%d" % index,))
            if activity is None:
                continue
            handle.write(" (INSTANCE %s\n  (NET\n" % escape(name))
            for pin in pins[cells[index]]:
                if pin in activity:
                    handle.write(" " + net_line(pin, activity[pin]))
                    written += 1
            handle.write("  )\n )\n")
        handle.write(")\n)\n")
    return written


# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

def report_power(odb, saif, name, work, spef=None):
    env = dict(os.environ, POWER_ODB=odb, POWER_SAIF=saif, POWER_SCOPE="passaic_sctx")
    if spef:
        env["POWER_SPEF"] = spef
    log = os.path.join(work, "power_%s.log" % name)
    output = run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                  "flow/scripts/power.tcl"], log, env=env)
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % group, output, re.M)
        if not match:
            raise Failure("no %s row in the power report (%s)" % (group, log))
        groups[group] = [float(value) for value in match.groups()]
    annotated, total = annotation(output, log)
    return groups, annotated, total, log


def annotation(output, log):
    section = output.split("POWER annotation", 1)
    if len(section) != 2:
        raise Failure("no annotation report (%s)" % log)
    text = section[1].split("POWER groups", 1)[0]
    annotated = None
    unannotated = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].lower() == "saif" and words[-1].isdigit():
            annotated = int(words[-1])
        elif len(words) >= 2 and words[0].lower() == "unannotated" and words[-1].isdigit():
            unannotated = int(words[-1])
    if annotated is None or unannotated is None:
        raise Failure("cannot read the annotation report (%s)" % log)
    return annotated, annotated + unannotated


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power")
    parser.add_argument("--odb", help="database (default: the latest of build/flow/%s)"
                        % ", ".join(name for name, _ in DATABASES))
    parser.add_argument("--spef", help="extracted parasitics of the database at typical"
                        " (default: placement estimates)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT,
                        help="idle limit in percent of full load (default %(default)s)")
    parser.add_argument("--out", default="build/power/idle",
                        help="work folder (default %(default)s)")
    parser.add_argument("--reuse", action="store_true",
                        help="keep the simulation results of an earlier run in --out")
    options = parser.parse_args()

    work = os.path.abspath(os.path.join(ROOT, options.out))
    os.makedirs(work, exist_ok=True)
    try:
        odb, has_tree = pick_database(options.odb)
        odb = os.path.abspath(odb)
        spef = os.path.abspath(options.spef) if options.spef else None
        if spef and not os.path.exists(spef):
            raise Failure("no parasitics file %s" % spef)
        for name, (case, first, last) in RUNS.items():
            check_window(name, case, first, last)

        stamp = os.path.join(work, "sim.json")
        record = None
        if options.reuse and os.path.exists(stamp):
            with open(stamp) as handle:
                record = json.load(handle)
            if record.get("odb") != odb or record.get("mtime") != os.path.getmtime(odb):
                record = None
        netlist = export_netlist(odb, work)
        renamed, names, cells, ports = rename_cells(netlist, work)
        models, pins = cell_models(cells, work)
        srams = sram_models(work)
        if record is None:
            started = time.time()
            binary = build_bench(renamed, models, srams, work)
            print("simulation built in %.0f s" % (time.time() - started))
            record = {"odb": odb, "mtime": os.path.getmtime(odb), "runs": {}}
            for name, (case, first, last) in RUNS.items():
                started = time.time()
                saif, start, end = simulate(binary, case, first, last, work)
                record["runs"][name] = {"saif": saif, "start_ps": start, "end_ps": end}
                print("%s: window %.1f to %.1f us, simulated in %.0f s" % (
                    case, start / 1e6, end / 1e6, time.time() - started))
            with open(stamp, "w") as handle:
                json.dump(record, handle, indent=1)

        results = {}
        for name, (case, first, last) in RUNS.items():
            run_record = record["runs"][name]
            k = check_window(name, case, first, last)
            expected_ps = (last - first) * k * 1024 * SYM_PERIOD_NS * 1000
            measured_ps = run_record["end_ps"] - run_record["start_ps"]
            if abs(measured_ps - expected_ps) > 0.001 * expected_ps:
                raise Failure("%s window is %.0f ps, not %d frames (%.0f ps)"
                              % (case, measured_ps, last - first, expected_ps))
            duration, nets = read_activity(run_record["saif"])
            design_saif = os.path.join(work, "%s_design.saif" % case)
            written = write_saif(design_saif, duration, nets, names, cells, pins, ports)
            if written == 0:
                raise Failure("%s: no cell pin in the activity" % case)
            groups, annotated, total, log = report_power(odb, design_saif, name, work, spef)
            share = 100.0 * annotated / total if total else 0.0
            if share < MIN_ANNOTATED_PCT:
                raise Failure("%s: activity annotates %d of %d pins (%.1f%%), under %.0f%% (%s)"
                              % (case, annotated, total, share, MIN_ANNOTATED_PCT, log))
            cells_w = groups["Total"][3] - groups["Macro"][3]
            results[name] = dict(case=case, frames=last - first, groups=groups,
                                 cells_mw=cells_w * 1e3,
                                 annotated=annotated, total=total, share=share)
    except (Failure, subprocess.TimeoutExpired, OSError, ValueError, KeyError,
            StopIteration) as error:
        print("IDLE POWER ERROR: %s" % error)
        return 2

    idle = results["idle"]["cells_mw"]
    load = results["load"]["cells_mw"]
    ratio = 100.0 * idle / load if load > 0 else float("inf")
    verdict = "PASS" if ratio <= options.limit else "FAIL"

    print()
    print("Standard-cell power at tt_025C_1v80 from %s" % os.path.relpath(odb, ROOT))
    print()
    print("%-10s %-9s %7s %11s %11s %11s %11s %10s" % (
        "Run", "Case", "Frames", "Seq mW", "Comb mW", "Clock mW", "Cells mW", "Annotated"))
    for name in ("idle", "load"):
        result = results[name]
        groups = result["groups"]
        print("%-10s %-9s %7d %11.3f %11.3f %11.3f %11.3f %9.1f%%" % (
            name, result["case"], result["frames"], groups["Sequential"][3] * 1e3,
            groups["Combinational"][3] * 1e3, groups["Clock"][3] * 1e3,
            result["cells_mw"], result["share"]))
    print()
    print("%-24s %10.3f mW" % ("Idle", idle))
    print("%-24s %10.3f mW" % ("Full load", load))
    print("%-24s %10.2f %%" % ("Ratio", ratio))
    print("%-24s %10.2f %%   %s" % ("Limit", options.limit, verdict))
    print()
    print("The SRAM macros are excluded. Their pins carry no simulated activity.")
    if spef:
        print("Wire load from %s." % os.path.relpath(spef, ROOT))
        print("Note: estimate. The SRAM macros have a typical view only.")
    else:
        print("Note: estimate. Wire load is estimated from placement (no extracted parasitics)"
              " and the SRAM macros have a typical view only.")
    if not has_tree:
        print("Note: estimate. %s has no clock tree, so the clock buffers' power is missing"
              " from both figures and the clock power is under-counted."
              % os.path.relpath(odb, ROOT))
    print("IDLE POWER %s" % verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
