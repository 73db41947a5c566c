#!/usr/bin/env python3
# ==========================================================================
# macro_views.py
# Run-time LEF and Liberty copies for the flow
# ==========================================================================
"""Write the flow's copies of the cell and SRAM views.

The SRAM LEF copy gets 'ANTENNAGATEAREA 0.06 ;' on every input pin, because
the kit's abstract has no antenna figures and the router would otherwise
leave long nets into the macros unprotected. The Liberty copy drops the
pins' 0.04 ns max_transition, which no driver can meet at the slow corner;
the SDC sets the limit that the flow repairs to instead.

The cell LEF copy drops ANTENNAGATEAREA from the pins of antenna cells. The
kit gives the diode's pin a gate area equal to its diffusion, and
check_antennas then counts each diode as gate as well as diffusion, so every
diode lowers a net's ratio as well as raising its limit. The diode has no
gate, and in the GDS only its diffusion counts.
"""

import argparse
import pathlib
import re
import sys

GATE_AREA = "0.06"


def patch_lef(text):
    pins = re.compile(r"^([ \t]*PIN (\S+)\n)(.*?)(^[ \t]*END \2\n)", re.S | re.M)
    count = 0

    def add_area(match):
        nonlocal count
        body = match.group(3)
        if re.search(r"DIRECTION INPUT", body) and "ANTENNAGATEAREA" not in body:
            indent = re.search(r"\n(\s*)DIRECTION", "\n" + body).group(1)
            body = re.sub(r"(DIRECTION INPUT ;)",
                          r"\1\n" + indent + "ANTENNAGATEAREA " + GATE_AREA + " ;",
                          body, count=1)
            count += 1
        return match.group(1) + body + match.group(4)

    return pins.sub(add_area, text), count


def patch_cells(text):
    cells = re.compile(r"^(MACRO (\S+)\n)(.*?)(^END \2\n)", re.S | re.M)
    count = 0

    def drop_area(match):
        nonlocal count
        body = match.group(3)
        if not re.search(r"^\s*CLASS CORE ANTENNACELL\s*;", body, re.M):
            return match.group(0)
        body, removed = re.subn(r"^[ \t]*ANTENNAGATEAREA [0-9.]+ ;\n", "", body, flags=re.M)
        count += removed
        return match.group(1) + body + match.group(4)

    return cells.sub(drop_area, text), count


def patch_liberty(text):
    limit = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    return limit.subn("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro-dir", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    source = pathlib.Path(args.macro_dir)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for macro in args.macros:
        lef_in = source / "lef" / f"{macro}.lef"
        lib_in = source / "lib" / f"{macro}_{args.corner}.lib"
        lef_text, pins = patch_lef(lef_in.read_text())
        lib_text, limits = patch_liberty(lib_in.read_text())
        if pins == 0 or limits == 0:
            sys.exit(f"{macro}: nothing patched ({pins} LEF pins, {limits} Liberty limits)")
        (out / f"{macro}.lef").write_text(lef_text)
        (out / f"{macro}.lib").write_text(lib_text)
        print(f"{macro}: ANTENNAGATEAREA on {pins} input pins, {limits} max_transition limits removed")

    diode_pins = 0
    for path in args.cell_lef:
        lef_in = pathlib.Path(path)
        lef_text, pins = patch_cells(lef_in.read_text())
        diode_pins += pins
        (out / lef_in.name).write_text(lef_text)
        print(f"{lef_in.name}: ANTENNAGATEAREA removed from {pins} antenna cell pins")
    if diode_pins == 0:
        sys.exit("cell LEFs: no antenna cell pin patched")


if __name__ == "__main__":
    main()
