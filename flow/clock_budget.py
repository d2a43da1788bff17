#!/usr/bin/env python3
# ==============================================================================
# clock_budget.py  Clock-tree budget from the kit's Liberty tables
# ==============================================================================

# Run from the project root as: python3 flow/clock_budget.py
import math
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/sky130hd"
LIBERTY  = PDK_ROOT + "/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{}.lib"
RULES    = PDK_ROOT + "/sky130A/libs.tech/openlane/rules.openrcx.sky130A.{}.calibre"
FLOW_RCX = PLATFORM + "/rcx_patterns.rules"
TECH_LEF = PLATFORM + "/lef/sky130_fd_sc_hd.tlef"
SET_RC   = PLATFORM + "/setRC.tcl"

CORNERS = {"ss": ("ss_100C_1v60", "max"), "tt": ("tt_025C_1v80", "nom")}
CELLS   = ["clkbuf_16", "clkbuf_8", "clkbuf_4", "sdlclkp_4", "sdlclkp_2", "buf_4",
           "sdfxtp_1", "sdfrtp_1"]
LOADS   = [0.02, 0.05, 0.1, 0.13, 0.2, 0.3, 0.5, 0.75, 1.0]
SLEWS   = [0.1, 0.2, 0.3]

# Sizes and margins
SLEW_LIMIT   = 0.150     # ns, register clock pins at tt
LEAF_NET     = 0.010     # ns, slew added between a leaf driver and its far pins in run 10
LATE_DERATE  = 1.05
INSERTION    = 3.5       # ns
PIN_ACCESS   = 20.0      # ohm, via stack at each pin of a trunk net in run 10's extraction
LOCAL_C      = 0.20      # fF/um, leaf nets on met1/met2 in run 10's extraction
REACH        = 4100.0    # um, Manhattan from the clock pin to the farthest sink
REGION       = (700.0, 500.0)


# ==============================================================================
# Liberty
# ==============================================================================

ITEM = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*([^;]*);|(\}))', re.S)


def cell_text(text, name):
    start = text.find('cell ("sky130_fd_sc_hd__%s")' % name)
    if start < 0:
        sys.exit("clock_budget.py: cell %s not in the Liberty file" % name)
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    sys.exit("clock_budget.py: unbalanced cell %s" % name)


def parse_group(text):
    root = {"kind": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = ITEM.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            sys.exit("clock_budget.py: Liberty syntax near %r" % text[position:position + 60])
        position = match.end()
        kind, args, opener, attribute, value, closer = match.groups()
        if closer:
            stack.pop()
        elif attribute:
            stack[-1]["attrs"][attribute] = value.strip().strip('"')
        elif opener == "{":
            group = {"kind": kind, "args": args.strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        else:
            stack[-1]["attrs"][kind] = args
    return root["groups"][0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace("\\", " "))]


def table(group):
    rows = numbers(group["attrs"]["index_1"])
    columns = numbers(group["attrs"]["index_2"])
    values = numbers(group["attrs"]["values"])
    return rows, columns, [values[i * len(columns):(i + 1) * len(columns)] for i in range(len(rows))]


def bracket(axis, value):
    for index in range(len(axis) - 2, -1, -1):
        if value >= axis[index]:
            return index
    return 0


def lookup(nldm, slew, load):
    rows, columns, values = nldm
    i, j = bracket(rows, slew), bracket(columns, load)
    x = (slew - rows[i]) / (rows[i + 1] - rows[i])
    y = (load - columns[j]) / (columns[j + 1] - columns[j])
    return ((1 - x) * (1 - y) * values[i][j] + x * (1 - y) * values[i + 1][j]
            + (1 - x) * y * values[i][j + 1] + x * y * values[i + 1][j + 1])


class Cell:
    def __init__(self, group):
        self.pins = {}
        self.arcs = {}
        for pin in group["groups"]:
            if pin["kind"] != "pin":
                continue
            self.pins[pin["args"]] = pin["attrs"]
            for timing in pin["groups"]:
                if timing["kind"] != "timing":
                    continue
                if timing["attrs"].get("timing_type", "combinational") != "combinational":
                    continue
                tables = {item["kind"]: table(item) for item in timing["groups"]
                          if item["kind"] in ("cell_rise", "rise_transition")}
                self.arcs[(timing["attrs"]["related_pin"], pin["args"])] = tables

    def cap(self, pin):
        return float(self.pins[pin].get("rise_capacitance", self.pins[pin]["capacitance"]))

    def rise(self, arc, slew, load):
        tables = self.arcs[arc]
        return lookup(tables["cell_rise"], slew, load), lookup(tables["rise_transition"], slew, load)


def read_cells(corner):
    with open(LIBERTY.format(corner)) as handle:
        text = handle.read()
    return {name: Cell(parse_group(cell_text(text, name))) for name in CELLS}


BUFFER = ("A", "X")
GATE   = ("CLK", "GCLK")


def parallel(cell, count, slew, load):
    return cell.rise(BUFFER, slew, load / count)


# ==============================================================================
# Wires
# ==============================================================================

def routing_layers():
    layers = {}
    order = []
    name = None
    with open(TECH_LEF) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"]:
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"]:
                order.append(name)
                layers[name] = {}
            elif name in layers and words[:1] == ["WIDTH"] and "width" not in layers[name]:
                layers[name]["width"] = float(words[1])
            elif name in layers and words[:2] == ["RESISTANCE", "RPERSQ"]:
                layers[name]["rpersq"] = float(words[2])
            elif name in layers and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                layers[name]["cpersq"] = float(words[2])
            elif name in layers and words[:1] == ["EDGECAPACITANCE"]:
                layers[name]["edge"] = float(words[1])
            elif name in layers and words[:1] == ["PITCH"]:
                layers[name]["pitch"] = float(words[1])
    return order, layers


def set_rc():
    values = {}
    with open(SET_RC) as handle:
        for match in re.finditer(r"set_layer_rc -layer (\w+) -capacitance (\S+) -resistance (\S+)", handle.read()):
            values[match.group(1)] = (float(match.group(3)) * 1e3, float(match.group(2)) * 1e3)
    return values


def rcx_rules(path):
    capacitance = {}
    resistance = {}
    widths = {}
    key = None
    rows = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["Metal"]:
                key = (int(words[1]), " ".join(words[2:]))
            elif words[:1] == ["WIDTH"]:
                widths.setdefault(key[0], set()).update(float(value) for value in words[4:])
            elif words[:1] == ["DIST"]:
                rows = True
            elif words[:2] == ["END", "DIST"]:
                rows = False
            elif rows and len(words) == 4:
                if key[1].startswith("RESOVER"):
                    resistance.setdefault(key[0], float(words[3]) * 1e3)
                else:
                    capacitance.setdefault(key, {})[float(words[0])] = (float(words[1]) * 1e3, float(words[2]) * 1e3)
    return capacitance, resistance, widths


def per_side(entries, spacing):
    spacings = sorted(entries)
    if spacing >= spacings[-1]:
        return entries[spacings[-1]]
    index = max(0, bracket(spacings, spacing))
    low, high = spacings[index], spacings[index + 1]
    weight = (spacing - low) / (high - low)
    return tuple((1 - weight) * entries[low][k] + weight * entries[high][k] for k in (0, 1))


def wire_c(capacitance, metal, context, spacing):
    coupling, fringe = per_side(capacitance[(metal, context)], spacing)
    return 2 * (coupling + fringe)


# ==============================================================================
# Stages
# ==============================================================================

# count paralleled clkbuf_16 driving equal branches of length um, each
# ending in pins pF. The cell sees the whole load lumped, the wire adds its
# Elmore delay, and the far-end slew adds the wire's 20-80% rise to the
# driver's in quadrature.
def wire_stage(cells, count, slew_in, r, c, length, branches, pins):
    branch = c * length * 1e-3
    delay, slew = parallel(cells["clkbuf_16"], count, slew_in, branches * (branch + pins))
    elmore = (PIN_ACCESS / count * branches * (branch + pins) + r * length * (branch / 2 + pins)
              + PIN_ACCESS / count * pins) * 1e-3
    return delay + elmore, math.sqrt(slew ** 2 + (math.log(4) * elmore) ** 2)


def repeated(cells, count, length, r, c):
    slew = 0.1
    for _ in range(30):
        delay, slew = wire_stage(cells, count, slew, r, c, length, 1, count * cells["clkbuf_16"].cap("A"))
    return delay, slew


def solve_load(cell, arc, slew_in, target, count=1):
    low, high = 0.001, 1.5
    for _ in range(60):
        middle = (low + high) / 2
        _, slew = cell.rise(arc, slew_in, middle / count)
        if slew > target:
            high = middle
        else:
            low = middle
    return low


def main():
    libraries = {corner: read_cells(name) for corner, (name, _) in CORNERS.items()}
    ss, tt = libraries["ss"], libraries["tt"]
    order, lef = routing_layers()
    rc_estimate = set_rc()
    rules = {corner: rcx_rules(RULES.format(model)) for corner, (_, model) in CORNERS.items()}
    rules["flow"] = rcx_rules(FLOW_RCX)

    # ==========================================================================
    # Buffers and gates
    # ==========================================================================

    print("Table 1. Rise delay / output rise slew (ns) against load (pF), Liberty NLDM")
    drivers = [("clkbuf_16", 1), ("clkbuf_16", 2), ("clkbuf_16", 4), ("clkbuf_8", 1), ("clkbuf_4", 1)]
    for corner in ("ss", "tt"):
        for name, count in drivers:
            label = name if count == 1 else "%d x %s" % (count, name)
            for slew in SLEWS:
                cells = []
                for load in LOADS:
                    delay, out = parallel(libraries[corner][name], count, slew, load)
                    cells.append("%5.3f/%5.3f" % (delay, out))
                print("  %-2s %-14s in %.1f  %s" % (corner, label, slew, " ".join(cells)))
    print("  loads: " + " ".join("%11.2f" % load for load in LOADS))
    print("")

    print("Table 2. Clock gate CLK to GCLK, rise delay / slew (ns) at input slew 0.1 ns")
    for corner in ("ss", "tt"):
        for name in ("sdlclkp_4", "sdlclkp_2"):
            cells = ["%5.3f/%5.3f" % libraries[corner][name].rise(GATE, 0.1, load) for load in LOADS]
            print("  %-2s %-14s %s" % (corner, name, " ".join(cells)))
    print("")

    print("Table 3. Pin capacitance (pF, rise), tt and ss")
    for name, pin in (("clkbuf_16", "A"), ("clkbuf_8", "A"), ("clkbuf_4", "A"), ("sdlclkp_4", "CLK"),
                      ("sdfxtp_1", "CLK"), ("sdfrtp_1", "CLK")):
        print("  %-10s %-4s %.4f %.4f" % (name, pin, tt[name].cap(pin), ss[name].cap(pin)))
    print("")

    # ==========================================================================
    # Wires
    # ==========================================================================

    print("Table 4. met3 and met4 per um: R (ohm) and C (fF); C alone, at minimum spacing, at minimum spacing over")
    print("         the layer below, and with one free track each side over the layer below")
    print("  %-4s %-38s %5s %6s %6s %6s %6s %6s" % ("", "source", "width", "R", "alone", "min", "over", "free"))
    design = {}
    for name in ("met3", "met4"):
        layer = lef[name]
        metal = order.index(name) + 1
        below = metal - 1
        r_estimate, c_estimate = rc_estimate[name]
        print("  %-4s %-38s %5s %6.3f %6s %6.3f" % (name, "setRC.tcl, flow estimate", "any", r_estimate, "", c_estimate))
        for factor in (1, 2, 3):
            width = layer["width"] * factor
            c_area = layer["cpersq"] * width * 1e3 + 2 * layer["edge"] * 1e3
            print("  %-4s %-38s %5.2f %6.3f %6.3f" % (name, "tech LEF", width, layer["rpersq"] / width, c_area))
        free_track = 2 * layer["pitch"] - layer["width"]
        for corner, source in (("ss", "RCX max, sign-off at ss"), ("tt", "RCX nom, sign-off at tt"),
                               ("flow", "RCX rcx_patterns.rules, flow")):
            capacitance, resistance, widths = rules[corner]
            values = (wire_c(capacitance, metal, "OVER 0", 99.0),
                      wire_c(capacitance, metal, "OVER 0", layer["width"]),
                      wire_c(capacitance, metal, "OVER %d" % below, layer["width"]),
                      wire_c(capacitance, metal, "OVER %d" % below, free_track))
            print("  %-4s %-38s %5s %6.3f %6.3f %6.3f %6.3f %6.3f" %
                  ((name, source, "/".join("%.2f" % w for w in sorted(widths[metal])), resistance[metal]) + values))
            design[(name, corner)] = (resistance[metal], values[3])
    print("  The RCX rules hold one width per layer, so a wider wire extracts as minimum width.")
    print("")

    # ==========================================================================
    # Trunk stages
    # ==========================================================================

    print("Table 5. Repeated clkbuf_16 trunk stage at ss: delay (ns) / far-end slew (ns) against length (um)")
    lengths = [500, 750, 1000, 1250, 1500, 2000, 2500]
    wires = []
    for name in ("met3", "met4"):
        r, c = design[(name, "ss")]
        layer = lef[name]
        wires.append(("%s min, sign-off RCX" % name, r, c))
        # Physical 2x width: half the resistance, one more width of area
        # capacitance. Sign-off's extraction does not see either.
        wires.append(("%s 2x, LEF scaling" % name, r / 2, c + layer["cpersq"] * layer["width"] * 1e3))
    print("  %-26s %s" % ("wire, buffers", " ".join("%11d" % length for length in lengths)) +
          "   optimum  ns/mm   within 5%")
    optimum = {}
    for label, r, c in wires:
        for count in (1, 2, 4):
            row = []
            for length in lengths:
                delay, slew = repeated(ss, count, length, r, c)
                row.append("%5.3f/%5.3f" % (delay, slew))
            per_mm = {length: repeated(ss, count, length, r, c)[0] / length * 1e3 for length in range(200, 4001, 25)}
            best = min(per_mm, key=per_mm.get)
            near = min(length for length in per_mm if per_mm[length] <= 1.05 * per_mm[best])
            optimum[(label, count)] = (best, per_mm[best])
            print("  %-22s x%d %s   %5d um  %.3f   %5d um, slew %.3f" %
                  (label, count, " ".join(row), best, per_mm[best], near, repeated(ss, count, near, r, c)[1]))
    print("")

    # Model against run 10: clk_core_spine_1 drove 1168 um and 0.262 pF of
    # wire with 0.365 ns at its input, 0.624 + 0.009 ns derated in STA.
    buffer = ss["clkbuf_16"]
    delay, _ = buffer.rise(BUFFER, 0.365, 0.262 + 3 * buffer.cap("A"))
    print("Check: run 10 clk_core_spine_1 cell delay, model %.3f ns, STA %.3f ns nominal" %
          (delay, 0.624 / LATE_DERATE))
    print("")

    # ==========================================================================
    # Leaf
    # ==========================================================================

    print("Table 6. Largest load (pF) for a rise slew of %.0f ps, and of %.0f ps, at tt; ss delay and slew at that "
          "load (input 0.2 ns); registers it takes" % (SLEW_LIMIT * 1e3, (SLEW_LIMIT - LEAF_NET) * 1e3))
    pin_caps = (tt["sdfxtp_1"].cap("CLK"), tt["sdfrtp_1"].cap("CLK"))
    leaf = {}
    for name, count in (("clkbuf_16", 1), ("clkbuf_16", 2), ("clkbuf_8", 1)):
        for target in (SLEW_LIMIT, SLEW_LIMIT - LEAF_NET):
            loads = [solve_load(tt[name], BUFFER, slew_in, target, count) for slew_in in (0.05, 0.1, 0.2)]
            delay, slew = parallel(ss[name], count, 0.2, loads[1])
            sinks = ["%d/%d" % tuple(int(loads[1] / (pin + wire * LOCAL_C * 1e-3)) for pin in pin_caps)
                     for wire in (10, 15, 20)]
            leaf[(name, count, target)] = loads[1]
            print("  %-14s %3.0f ps: %.3f/%.3f/%.3f pF at input 0.05/0.1/0.2   ss %.3f ns, slew %.3f   "
                  "sdfxtp_1/sdfrtp_1 at 10, 15, 20 um of wire each: %s" %
                  (name if count == 1 else "2 x " + name, target * 1e3, *loads, delay, slew, "  ".join(sinks)))
    print("  clock pins %.4f pF (sdfxtp_1) and %.4f pF (sdfrtp_1), local wire %.2f fF/um" % (pin_caps + (LOCAL_C,)))
    print("")

    # ==========================================================================
    # Budget of the farthest sink
    # ==========================================================================

    level_one = REGION[0] / 4 + REGION[1] / 4
    level_two = REGION[0] / 8 + REGION[1] / 8
    local_reach = REGION[0] / 8 + REGION[1] / 8
    trunk = REACH - level_one - level_two - local_reach
    length, _ = optimum[("met3 min, sign-off RCX", 2)]
    stages = max(1, math.ceil(trunk / length))
    leaf_load = leaf[("clkbuf_16", 1, SLEW_LIMIT - LEAF_NET)]
    chains = {corner: farthest_sink(libraries[corner], design[("met3", corner)], leaf_load, trunk / stages, stages,
                                    level_one, level_two)
              for corner in ("ss", "tt")}
    print("Table 7. Farthest sink, %.1f mm from the pin: delay (ns) and output slew (ns), nominal" % (REACH / 1e3))
    total = {"ss": 0.0, "tt": 0.0}
    for index, (row_ss, row_tt) in enumerate(zip(chains["ss"], chains["tt"]), 1):
        total["ss"] += row_ss[1]
        total["tt"] += row_tt[1]
        print("  %2d  %-50s ss %6.3f  slew %.3f  sum %.3f   tt %6.3f  slew %.3f" %
              (index, row_ss[0], row_ss[1], row_ss[2], total["ss"], row_tt[1], row_tt[2]))
    print("  ss total %.3f ns nominal, %.3f ns with the %.0f%% late derate (limit %.2f nominal, %.2f derated)" %
          (total["ss"], total["ss"] * LATE_DERATE, (LATE_DERATE - 1) * 100, INSERTION / LATE_DERATE, INSERTION))
    print("  trunk %.0f um in %d stages on met3; H-tree reach %.0f + %.0f um; local reach %.0f um" %
          (trunk, stages, level_one, level_two, local_reach))
    level_load = 6 * ss["clkbuf_16"].cap("A") + 200 * LOCAL_C * 1e-3
    extra, _ = ss["clkbuf_16"].rise(BUFFER, chains["ss"][-2][2], level_load)
    print("  a second tree level below the gate adds %.3f ns, %.3f ns in all" % (extra, total["ss"] + extra))


def farthest_sink(cells, wire, leaf_load, stage_length, stages, level_one, level_two):
    r, c = wire
    buffer = cells["clkbuf_16"]
    rows = []

    # STA adds only the load-dependent part of the driving cell's delay.
    pin_net = 50 * c * 1e-3 + 2 * buffer.cap("A")
    delay, slew = cells["buf_4"].rise(BUFFER, 0.0, pin_net)
    rows.append(("pin drive (buf_4 of the SDC)", delay - cells["buf_4"].rise(BUFFER, 0.0, 0.0)[0], slew))

    # Pin buffer and repeaters
    for stage in range(stages):
        delay, slew = wire_stage(cells, 2, slew, r, c, stage_length, 1, 2 * buffer.cap("A"))
        label = "pin buffer" if stage == 0 else "trunk stage %d" % stage
        rows.append(("%s, 2 x clkbuf_16, %.0f um" % (label, stage_length), delay, slew))

    # H-tree of two levels, each node driving two branches
    for label, reach in (("distribution level 1", level_one), ("distribution level 2", level_two)):
        delay, slew = wire_stage(cells, 2, slew, r, c, reach, 2, 2 * buffer.cap("A"))
        rows.append(("%s, 2 x clkbuf_16, 2 x %.0f um" % (label, reach), delay, slew))

    # Clock gate into two tree buffers 50 um away
    gate_load = 2 * buffer.cap("A") + 50 * LOCAL_C * 1e-3
    delay, slew = cells["sdlclkp_4"].rise(GATE, slew, gate_load)
    rows.append(("clock gate sdlclkp_4, 2 loads, %.3f pF" % gate_load, delay, slew))

    # One level into six leaves over 200 um
    level_load = 6 * buffer.cap("A") + 200 * LOCAL_C * 1e-3
    delay, slew = buffer.rise(BUFFER, slew, level_load)
    rows.append(("tree level clkbuf_16, 6 leaves, %.3f pF" % level_load, delay, slew))

    delay, slew = buffer.rise(BUFFER, slew, leaf_load)
    rows.append(("leaf clkbuf_16, %.3f pF" % leaf_load, delay, slew))
    return rows


if __name__ == "__main__":
    main()
