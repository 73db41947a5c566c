#!/usr/bin/env python3
# ==========================================================================
# stop_restart.py
# Clock stop and restart runs of the top-level bench
# ==========================================================================

import argparse
import concurrent.futures
import glob
import json
import math
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sctx_case as cases  # noqa: E402

STOPS_PER_DOMAIN = 40
CORE_PERIODS_MAX = 50000
CORE_PERIOD_NS = 13.333
RUN_SECONDS = 300
BUILD_SECONDS = 1800
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


class Trouble(Exception):
    pass


# --------------------------------------------------------------------------
# Bench build
# --------------------------------------------------------------------------

def kit_files(folder):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Trouble("PDK_ROOT is not set")
    cells = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    memories = os.path.join(pdk, "sky130A", "libs.ref", "sky130_sram_macros", "verilog")
    files = []

    # The SRAM models print every access unless VERBOSE is 0, so a copy with 0 is compiled
    for name in SRAMS:
        source = os.path.join(memories, name + ".v")
        if not os.path.isfile(source):
            raise Trouble("missing SRAM model %s" % source)
        with open(source) as handle:
            text = handle.read()
        text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1\s*;", "parameter VERBOSE = 0 ;", text)
        if count != 1:
            raise Trouble("cannot set VERBOSE in %s" % source)
        copy = os.path.join(folder, name + ".v")
        with open(copy, "w") as handle:
            handle.write(text)
        files.append(copy)

    for name in ("primitives.v", "sky130_fd_sc_hd.v"):
        path = os.path.join(cells, name)
        if not os.path.isfile(path):
            raise Trouble("missing cell models %s" % path)
        files.append(path)
    return files


def build_bench(folder, jobs):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    os.makedirs(folder, exist_ok=True)
    objects = os.path.join(folder, "obj")
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    sources = kit_files(folder)
    sources += [os.path.join(ROOT, f) for f in design["files"]]
    sources += [os.path.join(ROOT, f) for f in design["bench"]["files"]]
    for path in sources:
        if not os.path.isfile(path):
            raise Trouble("missing source %s" % path)

    verilate = ["verilator", "--timing", "--timescale", design["bench"]["timescale"],
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                "--Mdir", objects, "--cc", "--main", "--exe", "--prefix", "Vbench",
                "--top-module", design["bench"]["top"], "-o", "bench",
                "--x-initial", "unique", "--x-assign", "unique",
                "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
                "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.join(ROOT, "rtl"), "-I" + ROOT]
    make = ["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(jobs),
            "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        for command in (verilate + sources, make):
            log.write("$ " + " ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=BUILD_SECONDS)
            except (OSError, subprocess.TimeoutExpired) as error:
                raise Trouble("bench build: %s (see %s)" % (error, log_path))
            if result.returncode != 0:
                raise Trouble("bench build failed with code %d (see %s)"
                              % (result.returncode, log_path))
    binary = os.path.join(objects, "bench")
    if not os.access(binary, os.X_OK):
        raise Trouble("no bench binary after the build (see %s)" % log_path)
    return binary


# --------------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------------

def case_stops(path):
    """Stops of a case as (domain, strobes spanned)."""
    with open(path) as handle:
        case = cases.parse(handle.read())
    if case is None:
        raise Trouble("%s holds no timebase" % path)
    stops = []
    for event in case.events:
        if event.kind != "stop":
            continue
        start = case.time(event.frame, event.position) + getattr(event, "shift", 0) / 8
        end = start + event.ns / cases.CHIP_NS
        spans = math.floor(end / case.length) - math.floor(start / case.length)
        stops.append((event.domain, spans))
    return case, stops


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

PATTERNS = {
    "title": re.compile(r"BENCH case (\S+): K (\d+), C (\d+), (\d+) frames, (\d+) events, "
                        r"(\d+) MAC words, period ([\d.]+) ns$"),
    "result": re.compile(r"BENCH case (\S+): (\d+) frames, (\d+) chips checked, "
                         r"(\d+) chip mismatches, (\d+) other errors$"),
    "events": re.compile(r"BENCH events: .* (\d+) of (\d+) stops$"),
    "chips": re.compile(r"BENCH chips: (\d+) wrong, (\d+) missing, (\d+) outside their slot$"),
    "outcomes": re.compile(r"BENCH outcomes: (\d+) AXI accesses with two allowed outcomes, "
                           r"(\d+) of them gave the second$"),
    "stops": re.compile(r"BENCH stops: (\d+) core, (\d+) sym$"),
    "length": re.compile(r"BENCH length: ([\d.]+) ns, (\d+) core_clk periods$"),
}
KNOWN = re.compile(r"(ERROR |MISMATCH |FRAME |FIGURE |BENCH PASS$|BENCH FAIL|- |$)")


def read_log(text):
    found = {}
    unread = []
    lines = [line.rstrip() for line in text.splitlines()]
    for line in lines:
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[key] = match.groups()
                break
        else:
            if not KNOWN.match(line):
                unread.append(line)
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    return found, unread, verdicts


def run_case(binary, folder, case_dir, name, period):
    log_path = os.path.join(folder, "run.%s.log" % name)
    command = [binary, "+verilator+seed+1", "+case_dir=" + case_dir, "+case=" + name,
               "+period_ns=%g" % period]
    with open(log_path + ".cmd", "w") as handle:
        handle.write("cd %s && %s\n" % (ROOT, " ".join(command)))
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, timeout=RUN_SECONDS, text=True,
                                errors="replace")
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = "", None
    with open(log_path, "w") as handle:
        handle.write(output)
    return output, code, log_path


def judge(name, path, output, code, log_path):
    row = dict(name=name, problems=[], log=log_path)
    case, stops = case_stops(path)
    row["stops"] = stops
    if code is None:
        row["problems"].append("time-out after %d s" % RUN_SECONDS)
        return row
    found, unread, verdicts = read_log(output)
    if code != 0:
        row["problems"].append("exit code %d" % code)
    for line in unread[:3]:
        row["problems"].append("unread line %r" % line[:80])
    missing = [key for key in PATTERNS if key not in found]
    if missing:
        row["problems"].append("no %s line" % ", ".join(missing))
    if verdicts != ["BENCH PASS"]:
        row["problems"].append(verdicts[-1] if verdicts else "no verdict")
    if missing:
        return row

    frames, checked, mismatches, errors = (int(v) for v in found["result"][1:])
    wrong, absent, misplaced = (int(v) for v in found["chips"])
    core_stops, sym_stops = (int(v) for v in found["stops"])
    periods = int(found["length"][1])
    row.update(frames=frames, checked=checked, mismatches=mismatches, errors=errors,
               wrong=wrong, absent=absent, misplaced=misplaced, periods=periods,
               core=core_stops, sym=sym_stops)
    planned = [sum(1 for domain, _ in stops if domain == d) for d in ("core", "sym")]
    if [core_stops, sym_stops] != planned:
        row["problems"].append("stops applied %d core, %d sym of %d, %d" % (
            core_stops, sym_stops, planned[0], planned[1]))
    if frames != case.frames:
        row["problems"].append("%d of %d frames" % (frames, case.frames))
    if mismatches or wrong + absent + misplaced != mismatches:
        row["problems"].append("%d chip mismatches" % mismatches)
    if errors:
        row["problems"].append("%d other errors" % errors)
    if periods >= CORE_PERIODS_MAX:
        row["problems"].append("%d core_clk periods, limit %d" % (periods, CORE_PERIODS_MAX))
    return row


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def span_text(stops, domain):
    spans = [str(s) for d, s in stops if d == domain]
    return ",".join(spans) if spans else "-"


def report(rows):
    print("%-16s %-6s %-6s %6s %7s %6s %6s %6s %8s  %s" % (
        "run", "core", "sym", "frames", "chips", "wrong", "miss", "late", "periods", "verdict"))
    for row in rows:
        if "frames" in row:
            figures = "%6d %7d %6d %6d %6d %8d" % (row["frames"], row["checked"], row["wrong"],
                                                   row["absent"], row["misplaced"], row["periods"])
        else:
            figures = "%6s %7s %6s %6s %6s %8s" % ("?", "?", "?", "?", "?", "?")
        verdict = "pass" if not row["problems"] else "FAIL: " + "; ".join(row["problems"])
        print("%-16s %-6s %-6s %s  %s" % (row["name"], span_text(row["stops"], "core"),
                                           span_text(row["stops"], "sym"), figures, verdict))
    print("(core and sym list the strobes that each stop of that clock spans)")


def main():
    parser = argparse.ArgumentParser(description="Clock stop and restart runs of the bench")
    parser.add_argument("--cases", default="tests/stop_restart",
                        help="folder of case files, relative to the repository root")
    parser.add_argument("--out", default="build/verif/stop_restart")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period", type=float, default=CORE_PERIOD_NS)
    parser.add_argument("--min-stops", type=int, default=STOPS_PER_DOMAIN,
                        help="stops of each clock needed over all runs")
    args = parser.parse_args()

    folder = os.path.join(ROOT, args.out)
    case_dir = os.path.relpath(os.path.join(ROOT, args.cases), ROOT)
    paths = sorted(glob.glob(os.path.join(ROOT, case_dir, "*.txt")))
    if not paths:
        print("no case files in %s" % case_dir)
        print("0 passed, 1 failed")
        return 1

    try:
        binary = build_bench(folder, args.jobs)
    except Trouble as error:
        print("cannot build the bench: %s" % error)
        print("0 passed, %d failed" % len(paths))
        return 1

    names = [os.path.splitext(os.path.basename(p))[0] for p in paths]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda n: run_case(binary, folder, case_dir, n, args.period),
                                 names))
    rows = []
    for name, path, (output, code, log_path) in zip(names, paths, outcomes):
        try:
            rows.append(judge(name, path, output, code, log_path))
        except (Trouble, cases.ScenarioError, OSError) as error:
            rows.append(dict(name=name, stops=[], problems=["cannot read: %s" % error],
                             log=log_path))
    report(rows)

    # Totals
    failed = sum(1 for row in rows if row["problems"])
    totals = {}
    for key in ("core", "sym", "checked", "mismatches", "wrong", "absent", "misplaced"):
        totals[key] = sum(row.get(key, 0) for row in rows)
    longest = max((row.get("periods", 0) for row in rows), default=0)
    print()
    for domain in ("core", "sym"):
        spans = [s for row in rows for d, s in row["stops"] if d == domain]
        print("stops of %-4s %4d applied (%d span no strobe, %d span one, %d span two)" % (
            domain + "_clk", totals[domain], spans.count(0), spans.count(1), spans.count(2)))
    print("chips checked  %d" % totals["checked"])
    print("mismatches     %d (%d wrong value, %d missing, %d wrong frame or late)" % (
        totals["mismatches"], totals["wrong"], totals["absent"], totals["misplaced"]))
    print("longest run    %d core_clk periods (limit %d)" % (longest, CORE_PERIODS_MAX))
    short = [d for d in ("core", "sym") if totals[d] < args.min_stops]
    for domain in short:
        print("too few stops of %s_clk: %d, %d needed" % (domain, totals[domain], args.min_stops))
    print("%d passed, %d failed" % (len(rows) - failed, failed))
    return 1 if failed or short else 0


if __name__ == "__main__":
    sys.exit(main())
