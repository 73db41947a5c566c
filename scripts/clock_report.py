#!/usr/bin/env python3
# ==========================================================================
# clock_report.py
# Clock insertion delay and skew against limits
# ==========================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

DOMAINS = ["core_clk", "axi_clk", "sym_clk"]
# A pin reached by a generated clock belongs to it, not to its master.
PRIORITY = ["axi_clk", "sym_clk", "core_clk"]

DUMP = r"""
source flow/scripts/common.tcl
read_db {odb}
read_timing_views {corner}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_wire_parasitics
{parasitics}
report_worst_slack -max

# Macros count by their clk0 pins alone, as port 1 is tied off
set sinks {{}}
foreach pin [all_registers -clock_pins] {{
  if {{![string match *.u_macro/* [get_full_name $pin]]}} {{
    lappend sinks $pin
  }}
}}
foreach pin [get_pins -quiet {{*.u_macro/clk0}}] {{
  lappend sinks $pin
}}
set fh [open {tsv}.tmp w]
foreach pin $sinks {{
  set names [lmap clock [get_property $pin clocks] {{get_name $clock}}]
  puts $fh [join [list [get_full_name $pin] [join $names ,] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
}}
close $fh
file rename -force {tsv}.tmp {tsv}
"""


def fail_input(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(2)


def dump(odb, corner, out, openroad, spef=None):
    tsv = out / f"clock_{corner}.tsv"
    script = out / f"clock_{corner}.tcl"
    parasitics = f"read_spef {spef}" if spef else "estimate_parasitics -placement"
    script.write_text(DUMP.format(odb=odb, corner=corner, tsv=tsv, parasitics=parasitics))
    log = out / f"clock_{corner}.log"
    environment = dict(os.environ)
    environment.setdefault("FLOW_DIR", "build/flow")
    with open(log, "w") as handle:
        result = subprocess.run([openroad, "-no_init", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not tsv.exists():
        fail_input(f"openroad could not measure {corner} (see {log})")
    return tsv


def read_arrivals(tsv):
    domains = {name: [] for name in DOMAINS}
    unclocked = []
    try:
        lines = Path(tsv).read_text().splitlines()
    except OSError as error:
        fail_input(f"cannot read {tsv}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4:
            fail_input(f"{tsv}:{number}: unparsed line: {line!r}")
        pin, clocks, late, _early = fields
        clocks = set(filter(None, clocks.split(",")))
        domain = next((name for name in PRIORITY if name in clocks), None)
        if domain is None:
            unclocked.append(pin)
            continue
        try:
            domains[domain].append((float(late), pin))
        except ValueError:
            fail_input(f"{tsv}:{number}: no arrival on {pin}")
    return domains, unclocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="checkpoint with a built tree")
    parser.add_argument("--corner", action="append", required=True, help="Liberty corner, repeatable")
    parser.add_argument("--out", required=True, help="folder for the arrival dumps")
    parser.add_argument("--insertion", type=float, default=3.5, help="insertion delay limit (ns)")
    parser.add_argument("--skew", type=float, default=0.6, help="skew limit per domain (ns)")
    parser.add_argument("--spef", help="extracted parasitics of the database (default: placement estimates)")
    parser.add_argument("--reuse", action="store_true", help="judge the dumps already in --out")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not args.reuse and not Path(args.odb).is_file():
        fail_input(f"no checkpoint {args.odb}")

    failures = 0
    print(f"{'corner':14} {'domain':9} {'sinks':>6} {'insertion':>10} {'limit':>6} "
          f"{'skew':>7} {'limit':>6}  result")
    for corner in args.corner:
        tsv = out / f"clock_{corner}.tsv" if args.reuse else dump(args.odb, corner, out, args.openroad, args.spef)
        domains, unclocked = read_arrivals(tsv)
        for name in DOMAINS:
            arrivals = domains[name]
            if not arrivals:
                fail_input(f"{corner}: no sink of {name}")
            latest, latest_pin = max(arrivals)
            earliest, earliest_pin = min(arrivals)
            skew = latest - earliest
            good = latest <= args.insertion and skew <= args.skew
            failures += not good
            print(f"{corner:14} {name:9} {len(arrivals):6d} {latest:10.3f} {args.insertion:6.2f} "
                  f"{skew:7.3f} {args.skew:6.2f}  {'PASS' if good else 'FAIL'}")
            print(f"{'':14}   latest {latest_pin}, earliest {earliest_pin}")
        if unclocked:
            failures += 1
            print(f"{corner:14} FAIL {len(unclocked)} sinks without a clock, e.g. {unclocked[:3]}")
    print(f"{failures} figure(s) failed" if failures else "all figures passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
