# ==============================================================================
# views_doc.py  Pin and clock tables of the integration notes
# ==============================================================================

import argparse
import collections
import re

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def read_lef(path):
    size = None
    pins = collections.defaultdict(list)
    name = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
            elif words[0] == "OBS":
                name = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and name:
                pins[name].append((layer, [float(value) for value in words[1:5]]))
    return size, pins


def edge_of(box, size):
    left, bottom, right, top = box
    width, height = size
    if top >= height:
        return "north", (left + right) / 2
    if bottom <= 0:
        return "south", (left + right) / 2
    if right >= width:
        return "east", (bottom + top) / 2
    if left <= 0:
        return "west", (bottom + top) / 2
    return "inside", None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    ruler = "  ".join("=" * width for width in widths)
    lines = [ruler, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), ruler]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(ruler)
    return "\n".join(lines)


def bit_range(names):
    bits = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for name in names)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]"
    return f" ({len(bits)} bits)"


def pin_table(size, pins):
    groups = collections.defaultdict(list)
    for name, rects in pins.items():
        if any(layer == "met5" for layer, box in rects):
            continue
        layer, box = rects[0]
        edge, position = edge_of(box, size)
        base = name.split("[")[0]
        groups[(edge, base, layer)].append((position, name))
    order = {"north": 0, "east": 1, "south": 2, "west": 3, "inside": 4}
    rows = []
    for (edge, base, layer), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1])[0])):
        positions = [position for position, name in members]
        names = [name for position, name in members]
        ports = base + (bit_range(names) if "[" in names[0] else "")
        axis = "x" if edge in ("north", "south") else "y"
        if len(members) == 1:
            where = f"{axis} = {positions[0]:,.2f}"
        else:
            where = f"{axis} = {min(positions):,.2f} to {max(positions):,.2f}"
        rows.append((edge, ports, layer, where))
    return table(("Edge", "Ports", "Layer", "Pin centres (um)"), rows)


def supply_table(pins):
    rows = []
    for name in ("VDD", "VSS"):
        rects = [box for layer, box in pins.get(name, []) if layer == "met5"]
        if not rects:
            continue
        ys = sorted(box[1] for box in rects)
        pitch = (ys[-1] - ys[0]) / (len(ys) - 1) if len(ys) > 1 else 0
        width = rects[0][3] - rects[0][1]
        rows.append((name, "met5", len(rects), f"{width:.2f}", f"{pitch:.2f}",
                     f"{min(box[0] for box in rects):.2f} to {max(box[2] for box in rects):.2f}",
                     f"{ys[0]:.2f} to {ys[-1]:.2f}"))
    return table(("Pin", "Layer", "Straps", "Width (um)", "Pitch (um)", "x (um)", "Lowest to highest y (um)"), rows)


def clock_paths(path):
    clocks = {}
    text = open(path).read()
    for match in re.finditer(r'pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;(.*?)\n    \}', text, re.S):
        values = {}
        for kind in ("min", "max"):
            found = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\(\"([-\d.]+)\"\)",
                              match.group(2))
            if found:
                values[kind] = float(found.group(1))
        clocks[match.group(1)] = values
    return clocks


def clock_table(folder):
    rows = []
    for mode, clocks in (("func", ("clk_core", "clk_bc", "clk_tx", "clk_cfg")), ("shift", ("clk_core",))):
        found = {corner: clock_paths(f"{folder}/concentrator_{mode}_{corner}.lib") for corner in CORNERS}
        for clock in clocks:
            cells = []
            for corner in CORNERS:
                values = found[corner].get(clock, {})
                if "min" in values and "max" in values:
                    cells.append(f"{values['max']:.2f}, {values['max'] - values['min']:.2f}")
                else:
                    cells.append("none")
            rows.append((clock if mode == "func" else "clk_scan", *cells))
    return table(("Clock", *CORNERS), rows)


def interpolate(axis, values, point):
    for index in range(len(axis) - 1):
        if axis[index] <= point <= axis[index + 1] or index == len(axis) - 2:
            share = (point - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[0]


def port_arcs(path, load):
    arcs = collections.defaultdict(list)
    text = open(path).read()
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = pin.groups()
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin : "(\w+)"', block)
            kind = re.search(r"timing_type : (\w+)", block).group(1)
            if not related:
                continue
            figures = []
            for table in re.finditer(r"(?:rise|fall)_constraint\(scalar\) \{\s*values\(\"([-\d.]+)\"\)", block):
                figures.append(float(table.group(1)))
            for table in re.finditer(r'cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', block):
                axis = [float(value) for value in table.group(1).split(",")]
                values = [float(value) for value in table.group(2).split(",")]
                figures.append(interpolate(axis, values, load))
            if figures:
                arcs[(name.split("[")[0], related.group(1), kind)].append((min(figures), max(figures)))
    return arcs


def port_table(folder, load=0.020):
    rows = []
    for mode in ("func", "shift"):
        slow = port_arcs(f"{folder}/concentrator_{mode}_ss_100C_1v60.lib", load)
        fast = port_arcs(f"{folder}/concentrator_{mode}_ff_n40C_1v95.lib", load)
        for group, clock in sorted({(group, clock) for group, clock, kind in slow}):
            # Ports bounded by set_max_delay alone have no hold arc. In shift
            # mode only the scan ports have a budget, and every clock pin
            # carries the same arcs.
            if (group, clock, "hold_rising") not in slow and (group, clock, "rising_edge") not in slow:
                continue
            if mode == "shift" and (not group.startswith("scan_") or clock != "clk_core"):
                continue

            def latest(arcs, kind):
                values = arcs.get((group, clock, kind))
                return f"{max(high for low, high in values):.2f}" if values else ""

            def earliest(arcs, kind):
                values = arcs.get((group, clock, kind))
                return f"{min(low for low, high in values):.2f}" if values else ""
            rows.append((group, clock if mode == "func" else "clk_scan", latest(slow, "setup_rising"),
                         latest(fast, "hold_rising"), latest(slow, "rising_edge"), earliest(fast, "rising_edge")))
    return table(("Ports", "Clock", "Setup, ss", "Hold, ff", "Latest output, ss", "Earliest output, ff"), rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder with concentrator.lef and the Liberty models")
    arguments = parser.parse_args()
    size, pins = read_lef(f"{arguments.views}/concentrator.lef")
    print(pin_table(size, pins))
    print()
    print(supply_table(pins))
    print()
    print(clock_table(arguments.views))
    print()
    print(port_table(arguments.views))


if __name__ == "__main__":
    main()
