#!/usr/bin/env python3
# ==========================================================================
# sram_pin_areas.py
# Gates and wire behind each SRAM pin, from the GDS
# ==========================================================================
"""Print the metal side area, gate area and diffusion area on each pin's net
inside an SRAM macro's GDS, for comparison with the antenna figures that
the flow's LEF copy gives its pins. Needs the klayout module ($PYTHON_EXE).

    $PYTHON_EXE scripts/sram_pin_areas.py GDS [PIN_PREFIX ...]
"""

import sys

import klayout.db as db

# Metal thickness by layer (um), from the kit's technology LEF
THICKNESS = {"met1": 0.35, "met2": 0.35, "met3": 0.8, "met4": 0.8}

# GDS layer and datatype of each drawing layer
DRAWN = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20),
    "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20),
}

# Pin labels by layer
LABELS = {"met3": [(70, 5), (70, 16)], "met4": [(71, 5), (71, 16)]}


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    prefixes = sys.argv[2:]

    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    net_list = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    layers = {name: net_list.make_layer(layout.layer(*spec), name)
              for name, spec in DRAWN.items()}

    # Source and drain are diffusion outside the gates
    source_drain = layers["diff"] - layers["poly"]
    net_list.register(source_drain, "source_drain")

    # Connectivity
    for layer, specs in LABELS.items():
        for spec in specs:
            label = net_list.make_text_layer(layout.layer(*spec))
            net_list.connect(layers[layer], label)
    conductors = [source_drain, layers["poly"], layers["li1"], layers["met1"],
                  layers["met2"], layers["met3"], layers["met4"]]
    for conductor in conductors:
        net_list.connect(conductor)
    for lower, cut, upper in [(source_drain, "licon", "li1"), (layers["poly"], "licon", "li1"),
                              (layers["li1"], "mcon", "met1"), (layers["met1"], "via", "met2"),
                              (layers["met2"], "via2", "met3"), (layers["met3"], "via3", "met4")]:
        net_list.connect(lower, layers[cut])
        net_list.connect(layers[cut], layers[upper])
    net_list.extract_netlist()

    # Areas per pin
    diffusion = db.Region(top.begin_shapes_rec(layout.layer(*DRAWN["diff"])))
    circuit = net_list.netlist().circuit_by_name(top.name)
    print("%-12s %8s %8s %8s %8s %8s %8s" % ("pin", "met1", "met2", "met3", "met4", "gate", "diff"))
    rows = []
    for net in circuit.each_net():
        name = net.name or ""
        if not name or (prefixes and not any(name.startswith(prefix) for prefix in prefixes)):
            continue
        sides = []
        for layer, thickness in THICKNESS.items():
            metal = net_list.shapes_of_net(net, layers[layer], True).merged()
            sides.append(metal.perimeter() * layout.dbu * thickness)
        gate = (net_list.shapes_of_net(net, layers["poly"], True) & diffusion).area()
        drain = net_list.shapes_of_net(net, source_drain, True).merged().area()
        rows.append((name, sides, gate * layout.dbu ** 2, drain * layout.dbu ** 2))
    for name, sides, gate, drain in sorted(rows):
        print("%-12s %8.1f %8.1f %8.1f %8.1f %8.3f %8.3f" % (name, *sides, gate, drain))


if __name__ == "__main__":
    main()
