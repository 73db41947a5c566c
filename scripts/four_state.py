#!/usr/bin/env python3
# ==========================================================================
# four_state.py
# Four-state reset simulation of the RTL top
# ==========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "four_state", "passaic_sctx_x_tb.sv")
BENCH_TOP = "passaic_sctx_x_tb"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SCENARIOS = ["all", "core", "axi", "sym"]
OUTPUTS = ["mac_tready", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
           "s_axi_rvalid", "chip0_valid", "chip1_valid", "axi_clk_out", "scan_out"]
DATA = {"s_axi_bvalid": "s_axi_bresp", "s_axi_rvalid": "s_axi_rdata/rresp",
        "chip0_valid": "chip0_i/q", "chip1_valid": "chip1_i/q"}
TOOL_SECONDS = 600
SIM_SECONDS = 1800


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
        raise Trouble("%s ended with code %d" % (command[0], result.returncode))


# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Trouble("PDK_ROOT is not set")
    cells = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    memories = os.path.join(pdk, "sky130A", "libs.ref", "sky130_sram_macros", "verilog")
    paths = dict(primitives=os.path.join(cells, "primitives.v"),
                 cells=os.path.join(cells, "sky130_fd_sc_hd.v"),
                 blackbox=os.path.join(cells, "sky130_fd_sc_hd__blackbox.v"))
    for name in SRAMS:
        paths[name] = os.path.join(memories, name + ".v")
    for path in paths.values():
        if not os.path.isfile(path):
            raise Trouble("missing kit file %s" % path)
    return paths


def sram_copy(source, folder):
    """Kit SRAM model with VERBOSE 0 and its memory declared ahead of use.

    Icarus cannot bind the memory in the model's access messages, because the
    model declares it after the processes that print it."""
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1\s*;", "parameter VERBOSE = 0 ;", text)
    declaration = re.search(r"^\s*reg\s+\[DATA_WIDTH-1:0\]\s+mem\s+\[0:RAM_DEPTH-1\];\s*\n",
                            text, re.M)
    first_input = re.search(r"^\s*input\s", text, re.M)
    if count != 1 or not declaration or not first_input:
        raise Trouble("unexpected SRAM model %s" % source)
    text = text[:declaration.start()] + text[declaration.end():]
    text = text[:first_input.start()] + declaration.group(0) + text[first_input.start():]
    path = os.path.join(folder, os.path.basename(source))
    with open(path, "w") as handle:
        handle.write(text)
    return path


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


# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------

def simulate(folder, patch):
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "build.log")
    kit = kit_paths()
    with open(log_path, "w") as log:
        sources = rtl_files(folder, patch, log)

        # Icarus cannot read the RTL's variable selects of packed arrays, so Yosys
        # elaborates it first, without optimisation, into plain Verilog.
        elaborated = os.path.join(folder, "passaic_sctx_elaborated.v")
        script = "; ".join([
            "read_verilog -lib %s" % kit["blackbox"],
            "read_verilog -lib %s" % " ".join(kit[name] for name in SRAMS),
            "read_slang %s --top passaic_sctx" % " ".join(sources),
            "hierarchy -top passaic_sctx",
            "bwmuxmap",
            "write_verilog -noattr %s" % elaborated,
        ])
        run(["yosys", "-q", "-p", script], log, ROOT, TOOL_SECONDS)

        memories = [sram_copy(kit[name], folder) for name in SRAMS]
        image = os.path.join(folder, "x_tb.vvp")
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", BENCH_TOP, "-o", image,
             kit["primitives"], kit["cells"]] + memories + [elaborated, BENCH],
            log, ROOT, TOOL_SECONDS)

    sim_path = os.path.join(folder, "sim.log")
    with open(sim_path, "w") as log:
        run(["vvp", "-n", image], log, ROOT, SIM_SECONDS)
    with open(sim_path) as handle:
        return handle.read()


# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

CHECK = re.compile(r"XCHECK (\w+) (\w+) samples (\d+) first_x ([-\d.]+) "
                   r"data_samples (\d+) first_data_x ([-\d.]+)$")
ACTIVITY = re.compile(r"XACTIVITY (\w+) chips (\d+) responses (\d+) words (\d+)$")
END = re.compile(r"XEND\s+(finished|unfinished) access_failures (\d+)$")


def judge(text):
    checks = {}
    activity = {}
    end = None
    for line in text.splitlines():
        line = line.strip()
        match = CHECK.match(line)
        if match:
            scenario, output = match.group(1), match.group(2)
            checks[(scenario, output)] = (int(match.group(3)), float(match.group(4)),
                                          int(match.group(5)), float(match.group(6)))
            continue
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1)] = tuple(int(v) for v in match.group(2, 3, 4))
            continue
        match = END.match(line)
        if match:
            end = (match.group(1), int(match.group(2)))

    rows = []
    for scenario in SCENARIOS:
        for output in OUTPUTS:
            entry = checks.get((scenario, output))
            if entry is None:
                rows.append((scenario, output, "FAIL", "not reported"))
                continue
            count, first_x, data_count, first_data_x = entry
            if count == 0:
                rows.append((scenario, output, "FAIL", "never sampled"))
            elif first_x >= 0:
                rows.append((scenario, output, "FAIL", "unknown at %.1f ns" % first_x))
            elif first_data_x >= 0:
                rows.append((scenario, output, "FAIL", "%s unknown while valid at %.1f ns"
                             % (DATA[output], first_data_x)))
            else:
                note = "%d samples" % count
                if output in DATA:
                    note += ", %d with valid high" % data_count
                rows.append((scenario, output, "PASS", note))

    problems = []
    if end is None:
        problems.append("the simulation printed no end line")
    elif end[0] != "finished":
        problems.append("the simulation timed out")
    elif end[1]:
        problems.append("%d AXI accesses did not complete" % end[1])
    for scenario in SCENARIOS:
        if scenario not in activity:
            problems.append("no activity line for %s" % scenario)
        elif activity[scenario][1] == 0:
            problems.append("no AXI response in the %s scenario" % scenario)
    if sum(a[0] for a in activity.values()) == 0:
        problems.append("no valid chip in the whole run")
    if sum(a[2] for a in activity.values()) == 0:
        problems.append("no MAC word accepted")
    return rows, activity, problems


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of passaic_sctx")
    parser.add_argument("--out", default="build/verif/four_state")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
    args = parser.parse_args()

    folder = os.path.join(ROOT, args.out)
    try:
        text = simulate(folder, args.patch)
    except Trouble as error:
        print("cannot run: %s (see %s)" % (error, os.path.join(args.out, "build.log")))
        print("FAIL")
        return 1

    rows, activity, problems = judge(text)
    print("%-6s %-14s %-5s %s" % ("reset", "output", "", "detail"))
    for scenario, output, verdict, note in rows:
        print("%-6s %-14s %-5s %s" % (scenario, output, verdict, note))
    print()
    for scenario in SCENARIOS:
        if scenario in activity:
            chips, responses, words = activity[scenario]
            print("%-6s %d valid chips, %d AXI responses, %d MAC words" % (
                scenario, chips, responses, words))
    for problem in problems:
        print("problem: %s" % problem)
    failed = sum(1 for row in rows if row[2] != "PASS")
    print("%d passed, %d failed, %d other problems" % (len(rows) - failed, failed, len(problems)))
    print("PASS" if not failed and not problems else "FAIL")
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
