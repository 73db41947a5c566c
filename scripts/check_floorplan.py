#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py
# Floorplan, pin, layer and scan targets on a checkpoint
# ==========================================================================
"""Run under 'openroad -python'. Every item prints PASS, FAIL or INFO, and
the exit status is 1 when an item fails or an input cannot be read."""

import argparse
import os
import re
import subprocess
import sys

import odb

FRAME_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
TAP_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
CONTROL_PINS = ("clk0", "csb0", "web0")
UTILIZATION_TOLERANCE = 1.0
MIN_DATA_CHANNEL = 80.0
MIN_PAIR_GAP = 60.0
SCAN_CHAINS = 8

# Pin targets: edge, and the side of the die's centre line where one applies
PIN_TARGETS = [
    (r"mac_.*", "north", "west"),
    (r"s_axi_.*", "north", "east"),
    (r"axi_clk_out", "north", None),
    (r"(core_clk|core_rst_n|axi_rst_n)", "north", None),
    (r"scan_.*", "north", None),
    (r"frame_.*", "south", None),
    (r"(sym_clk|sym_rst_n)", "south", None),
    (r"chip0_.*", "south", "west"),
    (r"chip1_.*", "south", "east"),
]

failures = 0


def report(ok, message):
    global failures
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures += 1


def info(message):
    print("INFO " + message)


def abort(message):
    """An input that cannot be read fails the check."""
    print(f"FAIL {message}", flush=True)
    os._exit(1)


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach v [lsort [info vars {[a-z]*_*}]] "
              "{if {![array exists $v]} {puts \"$v\\t[set $v]\"}}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        abort(f"cannot read settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_block(path):
    if not os.path.isfile(path):
        abort(f"cannot read {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        abort(f"cannot read {path}")
    return db.getChip().getBlock()


class Units:
    def __init__(self, block):
        self.per_um = block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.per_um

    def box(self, box):
        return tuple(self.um(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def pin_box(units, inst, names):
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() in names or any(
                iterm.getMTerm().getName().startswith(n + "[") for n in names):
            boxes.append(units.box(iterm.getBBox()))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def face(box, pins):
    """The macro face on which a pin group lies."""
    distances = {
        "west": abs(pins[0] - box[0]),
        "east": abs(box[2] - pins[2]),
        "south": abs(pins[1] - box[1]),
        "north": abs(box[3] - pins[3]),
    }
    return min(distances, key=distances.get)


# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------
def check_utilization(block, units, settings, label):
    used = sum(units.um(i.getMaster().getWidth()) * units.um(i.getMaster().getHeight())
               for i in block.getInsts())
    core = units.box(block.getCoreArea())
    utilization = 100.0 * used / area(core)
    target = 100.0 * float(settings["floorplan_utilization"])
    if label == "floorplan":
        report(abs(utilization - target) <= UTILIZATION_TOLERANCE,
               f"utilization at the floorplan {utilization:.2f}% (target {target:.0f}% "
               f"+-{UTILIZATION_TOLERANCE:.0f})")
    else:
        info(f"utilization after placement {utilization:.2f}%")
    die = units.box(block.getDieArea())
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    target_ratio = float(settings["floorplan_aspect"])
    report(abs(ratio - target_ratio) <= 0.02,
           f"outline {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, aspect {ratio:.3f} "
           f"(target {target_ratio} landscape)")


# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
def check_macros(block, units, settings):
    die = units.box(block.getDieArea())
    core = units.box(block.getCoreArea())
    centre_x = (die[0] + die[2]) / 2
    grid = block.getTech().getManufacturingGrid() if block.getTech() else 5
    halo_x, halo_y = (float(v) for v in settings["floorplan_halo"].split())
    inset = float(settings["floorplan_column_inset"])
    gcell = float(settings["floorplan_gcell"])
    gcell_offset = float(settings["floorplan_gcell_offset"])

    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    frames = [i for i in macros if i.getMaster().getName() == FRAME_MACRO]
    taps = [i for i in macros if i.getMaster().getName() == TAP_MACRO]
    report(len(frames) == 8 and len(taps) == 1,
           f"macros found: {len(frames)} frame buffers, {len(taps)} tap SRAM")
    if len(frames) != 8 or len(taps) != 1:
        return macros

    for inst in macros:
        box = units.box(inst.getBBox())
        location = inst.getLocation()
        on_grid = location[0] % grid == 0 and location[1] % grid == 0
        report(inside(box, core) and on_grid and inst.isFixed(),
               f"{inst.getName()}: inside the core, on the manufacturing grid, fixed "
               f"({inst.getPlacementStatus()})")
        top_offset = (box[3] - gcell_offset) / gcell
        report(abs(top_offset - round(top_offset)) < 1e-3,
               f"{inst.getName()}: top edge {box[3]:.3f} um is {gcell_offset} um above a "
               f"{gcell} um route cell boundary")
    boxes = {i.getName(): units.box(i.getBBox()) for i in macros}
    names = sorted(boxes)
    clashes = [(a, b) for n, a in enumerate(names) for b in names[n + 1:]
               if overlap(boxes[a], boxes[b])]
    report(not clashes, f"macros do not overlap {clashes if clashes else ''}".rstrip())

    # Columns, faces and channels
    for inst in frames:
        match = re.search(r"fb_ch(\d)_buf(\d)_([ab])", inst.getName())
        if not match:
            report(False, f"{inst.getName()}: name gives no channel, buffer and half")
            continue
        channel = int(match.group(1))
        box = boxes[inst.getName()]
        column = "west" if channel == 0 else "east"
        edge_gap = box[0] - core[0] if channel == 0 else core[2] - box[2]
        report(abs(edge_gap - inset) < 0.5,
               f"{inst.getName()}: {column} column, {edge_gap:.2f} um in from the core edge "
               f"(target {inset})")
        control = pin_box(units, inst, CONTROL_PINS)
        toward_centre = "east" if channel == 0 else "west"
        control_face = face(box, control)
        report(control_face == toward_centre,
               f"{inst.getName()}: control face (clk0, csb0, web0) {control_face}, "
               f"toward the centre {toward_centre} ({inst.getOrient()})")
        partner_name = inst.getName().replace(f"_{match.group(3)}.",
                                              "_b." if match.group(3) == "a" else "_a.")
        partner = boxes.get(partner_name)
        data_face = face(box, pin_box(units, inst, ("dout0",)))
        if partner is None:
            report(False, f"{inst.getName()}: no partner {partner_name}")
            continue
        toward_partner = "south" if partner[1] < box[1] else "north"
        report(data_face == toward_partner,
               f"{inst.getName()}: data face {data_face}, toward its partner {toward_partner}")
        if match.group(3) == "a":
            channel_height = box[1] - partner[3]
            report(channel_height >= MIN_DATA_CHANNEL,
                   f"{inst.getName()}: data channel {channel_height:.2f} um "
                   f"(at least {MIN_DATA_CHANNEL:.0f})")

    # Gaps between the frames of a column
    for channel in (0, 1):
        column = sorted((boxes[i.getName()] for i in frames
                         if f"fb_ch{channel}_" in i.getName()), key=lambda b: -b[3])
        for upper, lower, gap_kind in zip(column, column[1:], ("channel", "gap", "channel")):
            if gap_kind == "gap":
                gap = upper[1] - lower[3]
                report(gap >= MIN_PAIR_GAP - 0.5,
                       f"channel {channel} column: gap between frames {gap:.2f} um "
                       f"(target {MIN_PAIR_GAP:.0f})")

    tap = taps[0]
    tap_box = boxes[tap.getName()]
    data_face = face(tap_box, pin_box(units, tap, ("dout0",)))
    report(data_face == "south", f"{tap.getName()}: data face {data_face} (target south)")
    centre_ok = tap_box[0] < centre_x + 0.25 * (die[2] - die[0]) and tap_box[3] > core[3] - 60
    report(centre_ok, f"{tap.getName()}: north centre at x {tap_box[0]:.1f} to {tap_box[2]:.1f}")
    return macros


# --------------------------------------------------------------------------
# Halos, channels and fences
# --------------------------------------------------------------------------
# Filler, decap and diode cells of the routed database carry no logic and may
# sit in channels and fences.
PHYSICAL_ONLY = re.compile(r"^sky130_(fd|ef)_sc_hd__(fill|decap|diode|tapvpwrvgnd)_\d+$")


def check_keepouts(block, units, settings, macros):
    halo_x, halo_y = (float(v) for v in settings["floorplan_halo"].split())
    fences = {}
    for region in block.getRegions():
        boundaries = [units.box(b) for b in region.getBoundaries()]
        fences[region.getName()] = (region, boundaries)

    # Channel areas between vertically adjacent macros of a column
    channels = []
    columns = {}
    for inst in macros:
        if inst.getMaster().getName() != FRAME_MACRO:
            continue
        box = units.box(inst.getBBox())
        columns.setdefault(round(box[0]), []).append(box)
    for column in columns.values():
        column.sort(key=lambda b: -b[3])
        for upper, lower in zip(column, column[1:]):
            channels.append((upper[0], lower[3], upper[2], upper[1]))

    halos = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)
             for b in (units.box(i.getBBox()) for i in macros)]

    in_halo = []
    in_channel = []
    fence_members = 0
    strays = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getName() == settings["floorplan_tap_cell"]:
            continue
        if PHYSICAL_ONLY.match(master.getName()):
            continue
        box = units.box(inst.getBBox())
        region = inst.getRegion()
        if region is not None:
            fence_members += 1
            if not any(inside(box, b) for b in fences[region.getName()][1]):
                strays.append(inst.getName())
            continue
        if any(overlap(box, h) for h in halos):
            in_halo.append(inst.getName())
        elif any(overlap(box, c) for c in channels):
            in_channel.append(inst.getName())
    report(not in_halo, f"no cell inside a macro halo ({halo_x} x {halo_y} um)"
           + (f": {len(in_halo)} found, e.g. {in_halo[:3]}" if in_halo else ""))
    report(not in_channel, "no cell in a channel between macros outside the capture fences"
           + (f": {len(in_channel)} found, e.g. {in_channel[:3]}" if in_channel else ""))
    report(not strays, f"{fence_members} fenced cells lie inside their fences"
           + (f": {len(strays)} outside, e.g. {strays[:3]}" if strays else ""))

    # Each frame buffer macro has one exclusive capture fence in its data channel
    frame_fences = [name for name in fences if name.startswith("capture_ch")]
    report(len(frame_fences) == 8 and all(
        str(fences[n][0].getRegionType()) == "EXCLUSIVE" for n in frame_fences),
        f"exclusive capture fences in the data channels: {len(frame_fences)} (target 8)")
    for name in frame_fences:
        region, boundaries = fences[name]
        # The tree stage joins cells that it places inside a fence box to the
        # fence (clock buffers of the capture gate), so only the flops count.
        members = [inst for inst in region.getRegionInsts()
                   if not PHYSICAL_ONLY.match(inst.getMaster().getName())]
        flops = [inst for inst in members if inst.findITerm("D")]
        macro_name = "u_fb_" + name[len("capture_"):] + ".u_macro"
        captured = 0
        for inst in flops:
            net = inst.findITerm("D").getNet()
            if net and any(i.getInst().getName() == macro_name and
                           i.getMTerm().getName().startswith("dout0")
                           for i in net.getITerms()):
                captured += 1
        in_channel = all(any(inside(b, c) for c in channels) for b in boundaries)
        report(captured == len(flops) == 32 and in_channel,
               f"{name}: {captured} of {len(flops)} member flops capture dout0 of {macro_name} "
               f"(target 32), {len(members) - len(flops)} other members, fence inside its data channel")


# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
def check_pins(block, units):
    die = units.box(block.getDieArea())
    centre_x = (die[0] + die[2]) / 2
    wrong = []
    unmatched = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        target = next((t for t in PIN_TARGETS if re.fullmatch(t[0], name.split("[")[0])), None)
        if target is None:
            unmatched.append(name)
            continue
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = units.box(pins[0].getBBox())
        x = (box[0] + box[2]) / 2
        edges = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
        edge = min(edges, key=edges.get)
        side = "west" if x < centre_x else "east"
        if edge != target[1] or (target[2] and side != target[2]):
            wrong.append(f"{name} on {edge} {side}")
        counted += 1
    report(not wrong, f"{counted} signal pins on their edges and sides"
           + (f": {len(wrong)} misplaced, e.g. {wrong[:4]}" if wrong else ""))
    report(not unmatched, "every signal pin has a target"
           + (f": {unmatched[:4]}" if unmatched else ""))


# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
def check_layers(block, settings):
    tech = block.getTech()
    order = {f"met{n}": n for n in range(1, 6)}

    def top(span):
        return order.get(span.split("-")[-1], 99)

    signal_top = top(settings["place_signal_layers"])
    clock_top = top(settings["place_clock_layers"])
    pin_layers = settings["floorplan_pin_layers"].split()
    report(signal_top <= 4 and clock_top <= 4 and all(order.get(l, 99) <= 4 for l in pin_layers),
           f"flow settings route signals on {settings['place_signal_layers']}, clocks on "
           f"{settings['place_clock_layers']}, pins on {' '.join(pin_layers)} (met4 at most)")

    pin_layer_misses = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and order.get(layer.getName(), 0) > 4:
                    pin_layer_misses.append(bterm.getName())
    report(not pin_layer_misses, "no signal pin above met4"
           + (f": {pin_layer_misses[:4]}" if pin_layer_misses else ""))

    met5 = tech.findLayer("met5")
    signal_on_met5 = []
    supply_on_met5 = 0
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.getTechLayer() == met5:
                    if supply:
                        supply_on_met5 += 1
                    else:
                        signal_on_met5.append(net.getName())
        wire = net.getWire()
        if wire is not None and not supply:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() == "met5":
                    signal_on_met5.append(net.getName())
                    break
    report(not signal_on_met5, f"met5 carries supply only ({supply_on_met5} supply shapes)"
           + (f": signal nets {sorted(set(signal_on_met5))[:4]}" if signal_on_met5 else ""))


# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")


def source(net):
    """What drives a net, looking back through buffers: ('port', name) or
    ('pin', instance, pin)."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not BUFFER.match(inst.getMaster().getName()):
            return ("pin", inst.getName(), driver.getMTerm().getName())
        net = inst.findITerm("A").getNet()
    return None


def check_scan(block, settings):
    scan_enable = block.findNet(settings["floorplan_scan_enable"])
    if scan_enable is None:
        report(False, f"scan enable net {settings['floorplan_scan_enable']} exists")
        return
    enable_port = ("port", scan_enable.getName())
    plain = []
    loose = []
    chains = set()
    unstitched = 0
    flops = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if re.match(r"sky130_fd_sc_hd__(df|edf)", name):
            plain.append(inst.getName())
            continue
        if not re.match(r"sky130_fd_sc_hd__sdf", name):
            continue
        flops += 1
        if source(inst.findITerm("SCE").getNet()) != enable_port:
            loose.append(inst.getName())
        data = source(inst.findITerm("SCD").getNet())
        if data == ("pin", inst.getName(), "Q"):
            unstitched += 1
        elif data and data[0] == "port" and data[1].startswith("scan_in"):
            chains.add(data[1])
    report(not plain, f"every flop is a scan flop ({flops} scan flops)"
           + (f": {len(plain)} plain, e.g. {plain[:3]}" if plain else ""))
    report(not loose, f"every scan flop has SCE on {scan_enable.getName()}"
           + (f": {len(loose)} not, e.g. {loose[:3]}" if loose else ""))

    gates = [i for i in block.getInsts()
             if i.getMaster().getName().startswith("sky130_fd_sc_hd__sdlclkp")]
    loose_gates = [g.getName() for g in gates
                   if source(g.findITerm("SCE").getNet()) != enable_port]
    report(not loose_gates, f"every clock gate ({len(gates)}) has SCE on {scan_enable.getName()}"
           + (f": {loose_gates[:3]}" if loose_gates else ""))

    if unstitched == flops:
        info(f"scan chains not stitched yet (every SCD on its own Q); target {SCAN_CHAINS}")
    else:
        report(len(chains) == SCAN_CHAINS and unstitched == 0,
               f"scan chains from scan_in: {len(chains)} (target {SCAN_CHAINS}), "
               f"{unstitched} flops outside a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan checkpoint (.odb)")
    parser.add_argument("--placed", required=True, help="placed checkpoint (.odb)")
    parser.add_argument("--config", required=True, help="flow settings (config.tcl)")
    args = parser.parse_args()

    settings = read_settings(args.config)
    needed = ["floorplan_utilization", "floorplan_aspect", "floorplan_halo",
              "floorplan_column_inset", "floorplan_gcell", "floorplan_gcell_offset",
              "floorplan_pin_layers", "floorplan_scan_enable", "floorplan_tap_cell",
              "place_signal_layers",
              "place_clock_layers"]
    missing = [name for name in needed if name not in settings]
    if missing:
        abort(f"settings missing from {args.config}: {missing}")

    floorplan = read_block(args.floorplan)
    placed = read_block(args.placed)
    units = Units(placed)

    print(f"== {args.floorplan}")
    check_utilization(floorplan, Units(floorplan), settings, "floorplan")
    print(f"== {args.placed}")
    check_utilization(placed, units, settings, "placed")
    macros = check_macros(placed, units, settings)
    check_keepouts(placed, units, settings, macros)
    check_pins(placed, units)
    check_layers(placed, settings)
    check_scan(placed, settings)

    print(f"{failures} item(s) failed" if failures else "all items passed", flush=True)
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
