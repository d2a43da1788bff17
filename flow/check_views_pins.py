# ==============================================================================
# check_views_pins.py  LEF pins against the netlist ports and the GDS
# ==============================================================================

import argparse
import collections
import re
import sys

import klayout.db as kdb

TOP = "concentrator"
MACROS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}  {detail}")


def read_lef(path):
    size = None
    pins = {}
    obstructions = set()
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and words[1] != TOP:
                raise ValueError(f"{path} describes {words[1]}, not {TOP}")
            if words[0] == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "obstruction":
                    obstructions.add(layer)
            elif words[0] == "RECT" and section == "pin":
                box = [round(float(value) * 1000) for value in words[1:5]]
                pin["rects"].append((layer, kdb.Box(*box)))
    if size is None or not pins:
        raise ValueError(f"{path} gives no SIZE or no PIN")
    return size, pins, obstructions


def read_ports(path):
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"^\s*(wire|sky130_)", line):
                break
            match = pattern.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = directions[direction]
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = directions[direction]
    if not ports:
        raise ValueError(f"{path} declares no port")
    return ports


def count_instances(path):
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0] in MACROS:
                counts[words[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("gds")
    arguments = parser.parse_args()

    size, pins, obstructions = read_lef(arguments.lef)
    ports = read_ports(arguments.netlist)
    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    # LEF against the netlist
    only_lef = sorted(set(signals) - set(ports))
    only_netlist = sorted(set(ports) - set(signals))
    turned = sorted(name for name in set(signals) & set(ports) if signals[name]["direction"] != ports[name])
    check("pins/netlist", not only_lef and not only_netlist and not turned,
          f"{len(signals)} signal pins in the LEF, {len(ports)} ports in the netlist; "
          f"{len(only_lef)} only in the LEF {only_lef[:3]}, {len(only_netlist)} only in the netlist "
          f"{only_netlist[:3]}, {len(turned)} of another direction {turned[:3]}")
    unplaced = sorted(name for name, pin in pins.items() if not pin["rects"])
    check("pins/shapes", not unplaced, f"{len(unplaced)} pins without a shape {unplaced[:3]}")
    kinds = sorted((pin["use"], name) for name, pin in supplies.items())
    check("pins/supplies", [use for use, name in kinds] == ["GROUND", "POWER"]
          and all(layer == "met5" for pin in supplies.values() for layer, box in pin["rects"]),
          f"supply pins {kinds}, on {sorted({layer for pin in supplies.values() for layer, box in pin['rects']})}")
    wanted = {"met1", "met2", "met3", "met4"}
    check("pins/obstructions", wanted <= obstructions and "met5" not in obstructions,
          f"obstructed layers {sorted(obstructions)}; met1 to met4 must be, met5 must not")

    # GDS
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.cell(TOP)
    if top is None:
        raise ValueError(f"{arguments.gds} has no cell {TOP}")
    boundary = top.bbox()
    check("gds/size", (boundary.width(), boundary.height()) == size and boundary.left == 0 and boundary.bottom == 0,
          f"GDS {boundary}, LEF SIZE {size[0] / 1000} by {size[1] / 1000}")

    labels = collections.defaultdict(list)
    shapes = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, LABEL)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels[shape.text_string].append((name, shape.text_pos))
        index = layout.find_layer(number, PIN)
        shapes[name] = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()

    misplaced = []
    for name, pin in sorted(pins.items()):
        rects = pin["rects"]
        labelled = any(any(layer == label_layer and box.contains(position) for layer, box in rects)
                       for label_layer, position in labels.get(name, []))
        drawn = all(any(polygon.bbox() == box for polygon in shapes[layer].interacting(kdb.Region(box)).each())
                    for layer, box in rects)
        if not labelled or not drawn:
            misplaced.append(f"{name} ({'no label inside' if not labelled else 'no pin shape under'})")
    extra = sorted(set(labels) - set(pins))
    check("gds/labels", not misplaced and not extra,
          f"{len(pins)} LEF pins, {sum(len(found) for found in labels.values())} GDS labels; "
          f"{len(misplaced)} pins without a matching label and pin shape {misplaced[:3]}, "
          f"{len(extra)} labels without a pin {extra[:3]}")

    # met5 holds nothing but the supply straps, as the abstract leaves it open
    straps = kdb.Region()
    for pin in supplies.values():
        for layer, box in pin["rects"]:
            if layer == "met5":
                straps.insert(box)
    index = layout.find_layer(LAYERS["met5"], DRAWING)
    metal = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
    outside = metal - straps
    check("gds/met5", outside.is_empty(),
          f"{metal.count()} met5 shapes, {outside.count()} outside the supply pins, area {outside.area() / 1e6:.3f} um2")

    # SRAM layouts merged and placed as often as the netlist has them
    placed = collections.Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    expected = count_instances(arguments.netlist)
    for macro in MACROS:
        cell = layout.cell(macro)
        content = 0 if cell is None else sum(cell.shapes(index).size() for index in layout.layer_indexes())
        children = 0 if cell is None else cell.child_cells()
        check(f"gds/{macro}", cell is not None and content > 0 and children > 0
              and placed[macro] == expected[macro] > 0,
              f"{placed[macro]} placed, {expected[macro]} in the netlist, layout of {content} shapes "
              f"and {children} child cells")

    return 0 if results and all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  check_views_pins  could not run: {error}")
        sys.exit(2)
