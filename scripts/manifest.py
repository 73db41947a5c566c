#!/usr/bin/env python3
# ==========================================================================
# manifest.py
# Hand-off manifest and result files
# ==========================================================================

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
from datetime import datetime, timezone

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TOP = "passaic_sctx"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MACRO_CORNER = "tt_025C_1v80"
MODES = ["func", "shift"]
POWER_GROUPS = ["Sequential", "Combinational", "Clock", "Macro"]

ESTIMATE = "estimate: the SRAMs have a typical view only"


class Failure(Exception):
    pass


# --------------------------------------------------------------------------
# Source stamp
# --------------------------------------------------------------------------
def git(*args):
    return subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True,
                          check=True).stdout.strip()


def source_stamp():
    commit = git("rev-parse", "HEAD")
    dirty = bool(git("status", "--porcelain", "--untracked-files=no"))
    return commit, dirty


def stamp_text(commit, dirty):
    return "commit %s (%s)" % (commit[:12], "with local changes" if dirty else "clean")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else os.path.basename(path)


def header(name, what, run, commit, dirty, sources):
    now = datetime.now(timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = ["%s: %s" % (name, what),
             "Written by scripts/manifest.py at %s" % now,
             "Run %s, %s" % (run, stamp_text(commit, dirty))]
    lines += ["From %s" % source for source in sources]
    return "".join("# %s\n" % line for line in lines) + "\n"


def read(path):
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    with open(path) as handle:
        return handle.read()


# --------------------------------------------------------------------------
# Stop and restart results
# --------------------------------------------------------------------------
def stop_restart(log_path, case_dir, run, commit, dirty):
    text = read(log_path)
    rows = re.findall(r"^(stop_\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\w+)$",
                      text, re.M)
    stops = dict(re.findall(r"^stops of (\w+)\s+(\d+) applied", text, re.M))
    checked = re.search(r"^chips checked\s+(\d+)", text, re.M)
    mismatches = re.search(r"^mismatches\s+(\d+) \((\d+) wrong value, (\d+) missing, (\d+) wrong frame or late\)",
                           text, re.M)
    longest = re.search(r"^longest run\s+(\d+) core_clk periods \(limit (\d+)\)", text, re.M)
    verdict = re.search(r"^(\d+) passed, (\d+) failed", text, re.M)
    if not (rows and checked and mismatches and longest and verdict and len(stops) == 2):
        raise Failure("%s holds no complete stop and restart result" % log_path)

    cases = sorted(glob.glob(os.path.join(case_dir, "stop_*.txt")))
    case_hash = hashlib.sha256()
    for case in cases:
        with open(case, "rb") as handle:
            case_hash.update(os.path.basename(case).encode() + b"\0" + handle.read())
    passed, failed = int(verdict.group(1)), int(verdict.group(2))
    if len(rows) != passed + failed:
        raise Failure("%s lists %d runs but tallies %d" % (log_path, len(rows), passed + failed))

    body = header("stop_restart.txt", "clock stop and restart results of %s" % TOP, run, commit, dirty,
                  [relative(log_path)])
    body += "Inputs\n"
    body += "  %-22s %s\n" % ("cases", "%s/stop_*.txt, %d files" % (relative(case_dir), len(cases)))
    body += "  %-22s %s\n" % ("cases sha256", case_hash.hexdigest())
    body += "  %-22s %s\n\n" % ("design", "RTL of the commit above, in the top-level bench")
    body += "Counts\n"
    body += "  %-22s %s\n" % ("runs", "%d (%d passed, %d failed)" % (len(rows), passed, failed))
    for clock, count in sorted(stops.items()):
        body += "  %-22s %s\n" % ("stops of " + clock, count)
    body += "  %-22s %s\n" % ("chips checked", checked.group(1))
    body += "  %-22s %s\n\n" % ("longest run", "%s core_clk periods (limit %s)" % longest.groups())
    body += "Mismatches\n"
    body += "  %-22s %s\n" % ("total", mismatches.group(1))
    body += "  %-22s %s\n" % ("wrong value", mismatches.group(2))
    body += "  %-22s %s\n" % ("missing", mismatches.group(3))
    body += "  %-22s %s\n\n" % ("wrong frame or late", mismatches.group(4))
    body += "Runs (core and sym list the strobes that each stop of that clock spans)\n"
    body += "  %-8s %-6s %-6s %6s %6s %6s %6s %6s %8s  %s\n" % (
        "run", "core", "sym", "frames", "chips", "wrong", "miss", "late", "periods", "verdict")
    for row in rows:
        body += "  %-8s %-6s %-6s %6s %6s %6s %6s %6s %8s  %s\n" % row
    body += "\nVerdict: %s\n" % ("pass" if failed == 0 and mismatches.group(1) == "0" else "FAIL")
    return body


# --------------------------------------------------------------------------
# Idle power results
# --------------------------------------------------------------------------
def power_groups(path):
    text = read(path)
    groups = {}
    for name in POWER_GROUPS:
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % name, text, re.M)
        if not match:
            raise Failure("%s has no %s group" % (path, name))
        groups[name] = [float(value) * 1e3 for value in match.groups()]
    return groups


def idle_power(log_path, work, run, commit, dirty):
    text = read(log_path)
    rows = dict((match[0], match) for match in re.findall(
        r"^(idle|load)\s+(\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%", text, re.M))
    ratio = re.search(r"^Ratio\s+([\d.]+) %", text, re.M)
    limit = re.search(r"^Limit\s+([\d.]+) %\s+(\w+)", text, re.M)
    source = re.search(r"^Standard-cell power at (\S+) from (\S+)", text, re.M)
    spef = re.search(r"^Wire load from (\S+?)\.?$", text, re.M)
    verdict = re.search(r"^IDLE POWER (PASS|FAIL)", text, re.M)
    if not (len(rows) == 2 and ratio and limit and source and verdict):
        raise Failure("%s holds no complete idle power result" % log_path)
    windows = json.loads(read(os.path.join(work, "sim.json")))["runs"]
    groups = {name: power_groups(os.path.join(work, "power_%s.log" % name)) for name in ("idle", "load")}

    body = header("idle_power.txt", "idle and full-load power of %s (%s)" % (TOP, ESTIMATE),
                  run, commit, dirty, [relative(log_path)])
    body += "Inputs\n"
    body += "  %-22s %s\n" % ("database", os.path.basename(source.group(2)))
    body += "  %-22s %s\n" % ("parasitics", os.path.basename(spef.group(1)) if spef else "not named")
    body += "  %-22s %s\n" % ("corner", source.group(1))
    for name in ("idle", "load"):
        window = windows[name]
        case = os.path.join(ROOT, "tests", "cases", rows[name][1] + ".txt")
        body += "  %-22s %s\n" % ("%s case" % name, "%s, %s frames, %.1f to %.1f us" % (
            relative(case), rows[name][2], window["start_ps"] / 1e6, window["end_ps"] / 1e6))
        body += "  %-22s %s\n" % ("%s case sha256" % name, sha256(case))
    body += "\n"
    body += "Power by group (mW). The Macro group is the SRAMs' typical view with no\n"
    body += "activity on their pins, and is left out of the cell total and the ratio.\n"
    body += "  %-14s %10s %10s %10s %10s   %10s %10s %10s %10s\n" % (
        "Group", "idle int", "idle sw", "idle leak", "idle", "load int", "load sw", "load leak", "load")
    for name in POWER_GROUPS:
        body += "  %-14s %10.3f %10.3f %10.3f %10.3f   %10.3f %10.3f %10.3f %10.3f\n" % (
            name, *groups["idle"][name], *groups["load"][name])
    body += "  %-14s %43.3f   %43.3f\n\n" % ("Cells", float(rows["idle"][6]), float(rows["load"][6]))
    body += "Counts\n"
    body += "  %-22s %s\n" % ("annotated pins idle", rows["idle"][7] + "%")
    body += "  %-22s %s\n" % ("annotated pins load", rows["load"][7] + "%")
    body += "  %-22s %s %%\n" % ("idle over load", ratio.group(1))
    body += "  %-22s %s %%\n\n" % ("limit", limit.group(1))
    body += "Verdict: %s (%s)\n" % (verdict.group(1).lower() if verdict.group(1) == "PASS" else "FAIL", ESTIMATE)
    return body


# --------------------------------------------------------------------------
# Manifest of the views
# --------------------------------------------------------------------------
VIEWS = [
    ("final.gds", "layout, kit cells and SRAM macros merged", None),
    ("handoff/%s.lef" % TOP, "abstract with antenna areas", None),
    ("handoff/%s.v" % TOP, "final netlist", None),
    ("handoff/%s.spef" % TOP, "parasitics, nominal extraction (as signed off)", None),
] + [
    ("handoff/%s_%s.spef" % (TOP, corner), "parasitics at %s" % corner, None) for corner in CORNERS
] + [
    ("handoff/%s_%s.lib" % (TOP, corner), "timing model at %s" % corner,
     None if corner == MACRO_CORNER else "SRAM-path timing is an estimate") for corner in CORNERS
] + [
    ("handoff/%s.sdc" % mode, "constraints of the %s mode" % mode, None) for mode in MODES
] + [
    ("handoff/stop_restart.txt", "clock stop and restart results", None),
    ("handoff/idle_power.txt", "idle and full-load power", "power is an estimate"),
]

RESULTS = ["handoff/stop_restart.txt", "handoff/idle_power.txt"]

STAMP = re.compile(r"at commit ([0-9a-f]{7,40}) \(([^)]*)\)|Run (\S+), commit ([0-9a-f]{7,40}) \(([^)]*)\)")


def view_stamp(path):
    if path.endswith(".gds"):
        return None
    with open(path, errors="replace") as handle:
        head = handle.read(4096)
    match = STAMP.search(head)
    if not match:
        return None
    if match.group(1):
        return "%s (%s)" % (match.group(1), match.group(2))
    return "%s (%s), run %s" % (match.group(4), match.group(5), match.group(3))


def manifest(flow, run, commit, dirty, out):
    rows = []
    missing = []
    absent = []
    for name, what, estimate in VIEWS:
        path = os.path.join(flow, name)
        if not os.path.isfile(path):
            (absent if name in RESULTS else missing).append(name)
            continue
        stamp = view_stamp(path)
        if stamp is None and not name.endswith(".gds"):
            raise Failure("%s does not say what wrote it" % path)
        rows.append((name, os.path.getsize(path), sha256(path), stamp or "final stage of this run",
                     what, estimate))

    body = header(os.path.basename(out), "hand-off views of %s" % TOP, run, commit, dirty,
                  [relative(flow)])
    body += "Each view with its size, its sha256 and the commit that wrote it.\n\n"
    for name, size, digest, stamp, what, estimate in rows:
        body += "%s\n" % name
        body += "  %-10s %s\n" % ("contents", what)
        body += "  %-10s %d\n" % ("bytes", size)
        body += "  %-10s %s\n" % ("sha256", digest)
        body += "  %-10s %s\n" % ("written", stamp)
        if estimate:
            body += "  %-10s %s\n" % ("note", estimate)
        body += "\n"
    body += "Estimates. The SRAM macros have a typical view (TT_1p8V_25C) only, which\n"
    body += "stands in at every corner, so these figures are estimates:\n"
    body += "  SRAM-path timing at ss_100C_1v60 and ff_n40C_1v95, in the timing models and at sign-off\n"
    body += "  power, in idle_power.txt and at sign-off\n"
    body += "  static IR drop, which takes the SRAMs' power as specified\n"
    if absent:
        body += "\nNot written, since the own checks of make signoff did not run: %s\n" % ", ".join(absent)
    if missing:
        body += "\nMissing: %s\n" % ", ".join(missing)
    with open(out + ".tmp", "w") as handle:
        handle.write(body)
    os.replace(out + ".tmp", out)
    return missing


def write(path, body):
    with open(path + ".tmp", "w") as handle:
        handle.write(body)
    os.replace(path + ".tmp", path)
    print("wrote %s" % path)


def main():
    parser = argparse.ArgumentParser(description="Hand-off manifest and result files")
    parser.add_argument("--flow", default="build/flow", help="build folder with final.gds and handoff/")
    parser.add_argument("--run", default="unnamed", help="name of the run in the run table")
    sub = parser.add_subparsers(dest="command", required=True)
    results = sub.add_parser("results", help="stop/restart and idle power results as hand-off files")
    results.add_argument("--stop-restart", required=True, help="log of scripts/stop_restart.py")
    results.add_argument("--cases", default="tests/stop_restart")
    results.add_argument("--idle-power", required=True, help="log of scripts/idle_power.py")
    results.add_argument("--power-work", required=True, help="work folder of scripts/idle_power.py")
    sub.add_parser("views", help="manifest of the views with checksums")
    args = parser.parse_args()

    commit, dirty = source_stamp()
    handoff = os.path.join(args.flow, "handoff")
    try:
        if args.command == "results":
            os.makedirs(handoff, exist_ok=True)
            write(os.path.join(handoff, "stop_restart.txt"),
                  stop_restart(args.stop_restart, args.cases, args.run, commit, dirty))
            write(os.path.join(handoff, "idle_power.txt"),
                  idle_power(args.idle_power, args.power_work, args.run, commit, dirty))
        else:
            out = os.path.join(handoff, "manifest.txt")
            missing = manifest(args.flow, args.run, commit, dirty, out)
            print("wrote %s" % out)
            if missing:
                print("FAIL manifest: missing %s" % ", ".join(missing))
                return 1
    except (Failure, OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        print("FAIL %s: %s" % (args.command, error))
        return 1
    print("PASS %s, run %s, %s" % (args.command, args.run, stamp_text(commit, dirty)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
