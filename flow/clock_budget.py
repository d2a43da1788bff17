#!/usr/bin/env python3
# ==============================================================================
# clock_budget.py  Insertion budget of the clock distribution at ss
# ==============================================================================

# Run from the project root as:
#   python3 flow/clock_budget.py POINTS [--detail]
# POINTS is written by flow/clock_points.tcl from a built tree. The budget
# keeps that tree's taps, gate copies, leaves and placement, and times every
# balance point from the kit's Liberty tables: once with the drivers as
# built, against the tree's own estimated arrivals, then with the drivers of
# the planned distribution for every combination of the levers, and last
# for the structure chosen for the build (design specification, section
# 5.4). Exits 0 when the chosen structure's latest point of every functional
# clock meets the limit, 1 when one does not, and 2 when the budget cannot
# be made.

import math
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY  = PDK_ROOT + "/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{}.lib"
RULES    = PDK_ROOT + "/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre"
TECH_LEF = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
KIT_LIB  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

CELLS = ["clkinv_16", "clkinv_8", "clkinv_4", "clkbuf_16", "sdlclkp_4", "buf_4", "sdfxtp_1"]

# Limits and margins
INSERTION   = 3.5          # ns, each functional clock, every corner
LATE_DERATE = 1.05
RUN11_RATIO = 2.04 / 1.92  # measured over modelled delay of run 11's distance rows at ss
LEVEL_SLEW  = 0.22         # ns at ss, node, tap, gate copy and leaf nets
FUNCTIONAL  = ["clk_core", "clk_bc", "clk_tx", "clk_cfg"]

# Planned distribution
SPINE_STAGE   = 1400.0     # um, longest spine stage
BRANCH_STAGE  = 1100.0     # um, longest branch stage
RIB_STAGE     = 1400.0     # um, longest stage of a rib to one node
RIB_REACH     = 650.0      # um, a rib to one node farther than this is repeated
PASSAGE_LIMIT = 8          # branch drivers that the spine carries at one channel

# Flow estimate (setRC.tcl, clock layer met3) and pin access of a via stack
ESTIMATE_RC = {kind: (0.1567, 0.2150) for kind in ("h", "v", "local")}

# Wire capacitance at ss (fF/um) of release 1.0's routed tree: the first
# detailed route of its flow, extracted with the kit's max rules (run 24).
# Spine 0.142, ribs 0.178 on met3; branches 0.180 on met4; node, tap and leaf
# nets 0.188, 0.197 and 0.178. The rules alone, with the next met4 track
# taken, give 0.193, 0.230 and 0.224, and are reported beside.
MEASURED_C = {"h": 0.178, "v": 0.180, "local": 0.197}
TRUNK_SPACING = 0.6        # um, the trunk rule on met3 and met4
PIN_ACCESS  = 20.0         # ohm


def fail(message):
    print("clock_budget.py: " + message)
    sys.exit(2)


# ==============================================================================
# Liberty
# ==============================================================================

ITEM = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*([^;]*);|(\}))', re.S)


def cell_text(text, name):
    start = text.find('cell ("sky130_fd_sc_hd__%s")' % name)
    if start < 0:
        fail("cell %s not in the Liberty file" % name)
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    fail("unbalanced cell %s" % name)


def parse_group(text):
    root = {"kind": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = ITEM.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            fail("Liberty syntax near %r" % text[position:position + 60])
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
        self.arc = None
        for pin in group["groups"]:
            if pin["kind"] != "pin":
                continue
            self.pins[pin["args"]] = pin["attrs"]
            for timing in pin["groups"]:
                if timing["kind"] != "timing":
                    continue
                if timing["attrs"].get("timing_type", "combinational") != "combinational":
                    continue
                if pin["args"] not in ("Y", "X", "GCLK"):
                    continue
                tables = {item["kind"]: table(item) for item in timing["groups"]
                          if item["kind"] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                self.arc = (timing["attrs"]["related_pin"], tables,
                            timing["attrs"].get("timing_sense") == "negative_unate")

    def cap(self, pin=None):
        pin = pin or self.arc[0]
        attrs = self.pins[pin]
        return max(float(attrs.get(key, attrs["capacitance"])) for key in ("rise_capacitance", "fall_capacitance"))

    # Delay and output slew for an input edge ("r" or "f"), and the output edge
    def drive(self, edge, slew, load):
        _, tables, inverting = self.arc
        out = edge if not inverting else ("f" if edge == "r" else "r")
        kind = "rise" if out == "r" else "fall"
        return (lookup(tables["cell_" + kind], slew, load),
                lookup(tables[kind + "_transition"], slew, load), out)


def read_cells(corner):
    with open(LIBERTY.format(corner)) as handle:
        text = handle.read()
    return {name: Cell(parse_group(cell_text(text, name))) for name in CELLS}


def sram_clock_cap():
    with open(KIT_LIB) as handle:
        match = re.search(r"pin\(clk0\)\{[^}]*?capacitance\s*:\s*([0-9.eE+-]+)", handle.read())
    if not match:
        fail("no clk0 capacitance in %s" % KIT_LIB)
    return float(match.group(1))


# ==============================================================================
# Wires
# ==============================================================================

# met3 and met4 at ss from the sign-off rules: resistance, and capacitance
# over the layer below with one free track each side, the spacing of the
# trunk rule.
def signoff_rc():
    capacitance = {}
    resistance = {}
    key = None
    rows = False
    with open(RULES) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["Metal"]:
                key = (int(words[1]), " ".join(words[2:]))
            elif words[:1] == ["DIST"]:
                rows = True
            elif words[:2] == ["END", "DIST"]:
                rows = False
            elif rows and len(words) == 4:
                if key[1].startswith("RESOVER"):
                    resistance.setdefault(key[0], float(words[3]) * 1e3)
                else:
                    capacitance.setdefault(key, {})[float(words[0])] = (float(words[1]) * 1e3, float(words[2]) * 1e3)
    geometry = {}
    name = None
    with open(TECH_LEF) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"]:
                name = words[1]
            elif name in ("met2", "met3", "met4") and words[:1] in (["WIDTH"], ["PITCH"]):
                geometry.setdefault(name, {}).setdefault(words[0], float(words[1]))

    def value(metal, spacing):
        entries = capacitance[(metal, "OVER %d" % (metal - 1))]
        low = max(s for s in entries if s <= spacing)
        high = min(s for s in entries if s >= spacing)
        weight = 0.0 if high == low else (spacing - low) / (high - low)
        coupling, fringe = [(1 - weight) * entries[low][k] + weight * entries[high][k] for k in (0, 1)]
        return 2 * (coupling + fringe)

    # The trunk rule's 0.6 um spacing leaves the next met3 track free, but
    # not the next met4 track, whose wires lie 0.62 um apart. Level nets run
    # on met1 and met2 at the least spacing.
    def neighbour(layer):
        adjacent = geometry[layer]["PITCH"] - geometry[layer]["WIDTH"]
        return adjacent + geometry[layer]["PITCH"] if adjacent < TRUNK_SPACING else adjacent

    horizontal = value(4, neighbour("met3"))
    vertical = value(5, neighbour("met4"))
    local = value(3, geometry["met2"]["PITCH"] - geometry["met2"]["WIDTH"])
    return {"h": (resistance[4], horizontal), "v": (resistance[5], vertical), "local": (resistance[3], local)}


# Rectilinear minimum spanning tree length of a net, an estimate of its
# Steiner length that is slightly long
def wire_length(points):
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    outside = list(points[1:])
    total = 0.0
    while outside:
        best = min(((abs(a[0] - b[0]) + abs(a[1] - b[1]), index) for index, b in enumerate(outside) for a in inside))
        total += best[0]
        inside.append(outside.pop(best[1]))
    return total


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ==============================================================================
# Stage model
# ==============================================================================

# A path is a list of stages from the clock pin. Each stage drives a lumped
# load (wire and pins) and adds the Elmore delay of the wire to its next
# driver; the far-end slew adds the wire's 20-80% rise in quadrature.
class Path:
    def __init__(self, cells, rc):
        self.cells = cells
        self.wires = rc
        self.r, self.c = rc["h"]
        self.rows = []
        self.edge = "r"
        self.slew = 0.0
        self.total = 0.0

    def port(self, wire, pins):
        load = wire * self.c * 1e-3 + pins
        delay, slew, _ = self.cells["buf_4"].drive("r", 0.0, load)
        base, _, _ = self.cells["buf_4"].drive("r", 0.0, 0.0)
        self.add("pin drive, buf_4 of the SDC", "", 0.0, load, delay - base, slew, "trunk")

    # Wires: horizontal trunks on met3, branches on met4, level nets on met1 and met2
    def stage(self, label, cell, wire, far, pins, far_pin, level):
        kind = "v" if label.startswith("branch,") else "local" if level in ("level", "leaf") else "h"
        r, c = self.wires[kind]
        load = wire * c * 1e-3 + pins
        delay, slew, self.edge = self.cells[cell].drive(self.edge, self.slew, load)
        elmore = (PIN_ACCESS * load + r * far * (far * c * 1e-3 / 2 + far_pin) + PIN_ACCESS * far_pin) * 1e-3
        self.add(label, cell, far, load, delay + elmore, math.sqrt(slew ** 2 + (math.log(4) * elmore) ** 2), level)

    def add(self, label, cell, reach, load, delay, slew, level):
        self.total += delay
        self.slew = slew
        self.rows.append((label, cell, reach, load, delay, self.total, slew, self.edge, level))

    def worst_slew(self, level):
        return max([row[6] for row in self.rows if row[8] == level] + [0.0])


# ==============================================================================
# Tree as built
# ==============================================================================

class Point:
    pass


def read_points(path):
    points = []
    drivers = {}
    children = {}
    core = None
    macros = []
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["CORE"]:
                core = tuple(float(v) for v in words[1:5])
                continue
            if words[:1] == ["MACRO"]:
                macros.append(tuple(float(v) for v in words[2:6]))
                continue
            if words[:1] == ["PIN"]:
                pins[words[1]] = (float(words[2]), float(words[3]))
                continue
            parts = [part.strip() for part in line.split("|")]
            head = parts[0].split()
            if head[0] != "POINT" or len(head) != 5:
                fail("unreadable line in %s: %s" % (path, line[:80]))
            point = Point()
            point.kind, point.name = head[1], head[2]
            point.location = tuple(float(v) for v in head[3].split(","))
            point.arrival = float(head[4])
            point.leaves = []
            for leaf in parts[-1].split():
                where, count, sinks = leaf.split(":")
                values = [float(v) for v in sinks.split(",")] if sinks else []
                point.leaves.append((tuple(float(v) for v in where.split(",")),
                                     [(values[i], values[i + 1]) for i in range(0, len(values), 2)]))
            chain = []
            for item in parts[1:-1]:
                words = item.split()
                if words[0] == "PORT":
                    point.clock = words[1]
                    break
                name, master, where, loads = words
                drivers[name] = (master, tuple(float(v) for v in where.split(",")), int(loads))
                chain.append(name)
            else:
                fail("no clock pin above %s" % point.name)
            point.chain = list(reversed(chain))
            below = point.chain[1:] + [point.name]
            for upper, lower in zip(point.chain, below):
                children.setdefault(upper, set()).add(lower)
            drivers[point.name] = (point.kind, point.location, len(point.leaves))
            points.append(point)
    if not points or core is None or not macros or len(pins) != len(FUNCTIONAL):
        fail("%s lacks points, the core, the macros or the clock pins" % path)
    return points, drivers, children, (core, macros, pins)


def role(name):
    if name.endswith("_pre"):
        return "pre"
    for word in ("trunk_pin", "spine", "passage", "branch", "rib", "node", "tap"):
        if "_%s" % word in name:
            return word
    if name.startswith("clock_pad_"):
        return "pad"
    return "gate"


# The drivers as built, one stage each, with every net's wire and pins from
# the tree and the pads of the balancing in place
def built_path(point, drivers, children, cells, rc, sram_cap):
    path = Path(cells, rc)
    names = point.chain + [point.name]
    first = drivers[names[0]]
    path.port(10.0, cells[first[0]].cap())
    for index, name in enumerate(names):
        master, where, _ = drivers[name]
        if master in ("tap", "gate"):
            master = "clkinv_16" if master == "tap" else "sdlclkp_4"
        loads = sorted(children.get(name, ()))
        if index + 1 < len(names):
            next_name = names[index + 1]
            pins = [drivers[child][1] for child in loads]
            pin_caps = sum(cells[master_of(drivers[child])].cap() for child in loads)
            far_pin = cells[master_of(drivers[next_name])].cap()
            path.stage(name, master, wire_length([where] + pins), distance(where, drivers[next_name][1]),
                       pin_caps, far_pin, "trunk")
        else:
            leaves = [leaf[0] for leaf in point.leaves]
            path.stage(name, master, wire_length([where] + leaves), max(distance(where, l) for l in leaves),
                       len(leaves) * cells["clkbuf_16"].cap(), cells["clkbuf_16"].cap(), "level")
    leaf_stage(path, point, cells, sram_cap)
    return path


def master_of(driver):
    master = driver[0]
    if master == "tap":
        return "clkinv_4"
    if master == "gate":
        return "sdlclkp_4"
    return master


# The latest leaf below a point: the one with the most load
def leaf_stage(path, point, cells, sram_cap):
    best = None
    for where, sinks in point.leaves:
        cap = sum(sram_cap if len(sinks) == 1 and point.kind == "sram" else cells["sdfxtp_1"].cap("CLK") for _ in sinks)
        wire = wire_length([where] + sinks)
        load = wire * path.wires["local"][1] * 1e-3 + cap
        if best is None or load > best[0]:
            best = (load, where, sinks, wire, cap)
    _, where, sinks, wire, cap = best
    far = max(distance(where, sink) for sink in sinks) if sinks else 0.0
    # The leaves and their registers stay as built. Release 1.0's leaves met
    # 0.22 ns at ss and 150 ps at tt at sign-off (run 20), so their slew is
    # not judged again here.
    path.stage("leaf, %d registers" % len(sinks), "clkbuf_16", wire, far, cap, cells["sdfxtp_1"].cap("CLK"), "leaf")


# ==============================================================================
# Planned distribution
# ==============================================================================

# The tree's nodes, taps, gate copies and leaves with the distribution of
# the plan above them. Each node takes the column that gives it the shortest
# way from the pin: its own x where no macro stands between the south lane
# and the node, else the middle of the nearest gap between the macros.
# Open columns within COLUMN_WIDTH of each other are merged. Ribs gather up
# to four nodes of one band within RIB_REACH of the column, a branch carries
# up to four ribs, and the spine carries the branch drivers of a column
# unless it has more than PASSAGE_LIMIT branches, where passage drivers of
# eight branches each hang on the spine instead. Every distance is covered
# by single clkinv_16 stages, each loaded to at most the stage load of the
# trunk limit.
COLUMN_WIDTH = 300.0
SOUTH_LANE   = 30.0        # um above the core's south edge
ROW_MARGIN   = 20.0        # um, a rib that would cross a macro row runs this far outside it
TRUNK_SPAN   = 600.0       # um, columns that one express trunk serves

# Combinations of the levers: the trunk slew limit at ss with the load of a
# single clkinv_16 stage that keeps within it (lever B; 0.22 ns is the SDC
# limit of release 1.0), the grouping, shared spine or express trunks, and
# one fan-out level fewer (lever C)
TRUNK_LIMITS = [(0.22, 0.20), (0.30, 0.26), (0.40, 0.34), (0.48, 0.40), (0.55, 0.46), (0.65, 0.55)]
GROUPINGS    = ["built", "columns"]
TRUNK_KINDS  = ["spine", "express"]

# The structure chosen for the build: the tree's own grouping and spine,
# 0.65 ns trunks and one fan-out level fewer where it helps
CHOSEN = {"trunk_slew": 0.65, "stage_load": 0.55, "grouping": "built", "trunks": "spine", "skip": True}


class Plan:
    def __init__(self, points, drivers, layout, cells, rc, options):
        self.options = options
        self.points = points
        self.cells = cells
        self.rc = rc
        self.core, self.macros, self.pins = layout
        self.lane = self.core[1] + SOUTH_LANE
        self.small = cells["clkinv_4"].cap()
        self.strong = cells["clkinv_16"].cap()

        # Nodes with their points and band
        self.nodes = {}
        for point in points:
            name = [item for item in point.chain if role(item) == "node"][0]
            band = int(name.split("_")[-1])
            node = self.nodes.setdefault(name, {"clock": point.clock, "at": drivers[name][1], "band": band,
                                                "points": []})
            node["points"].append(point)
            point.node = name

        self.groups_cache = {}
        if options["grouping"] == "built":
            self.built_grouping(drivers)
        else:
            self.column_grouping()

    # The grouping of the tree as built: its columns, branches, ribs and nodes
    def built_grouping(self, drivers):
        self.ribs = []
        self.columns = {}
        ribs = {}
        branches = {}
        for point in self.points:
            rib_name = [item for item in point.chain if role(item) == "rib"][0]
            branch_name = [item for item in point.chain if role(item) == "branch"][0]
            passage = [item for item in point.chain if role(item) == "passage"][0]
            key = (point.clock, re.match(r"%s_passage_(\d+)" % point.clock, passage).group(1))
            column = self.columns.setdefault(key, {"x": drivers[branch_name][1][0], "branches": []})
            if branch_name not in branches:
                branches[branch_name] = {"clock": point.clock, "column": key, "ribs": []}
                column["branches"].append(branches[branch_name])
            branch = branches[branch_name]
            if rib_name not in ribs:
                where = drivers[rib_name][1]
                ribs[rib_name] = {"clock": point.clock, "column": key, "x": where[0], "y": where[1], "nodes": [],
                                  "branch": branch}
                branch["ribs"].append(ribs[rib_name])
                self.ribs.append(ribs[rib_name])
            rib = ribs[rib_name]
            if point.node not in rib["nodes"]:
                rib["nodes"].append(point.node)
            self.nodes[point.node]["rib"] = rib

    # The grouping of the plan: columns by the shortest way, ribs and branches of four
    def column_grouping(self):
        for node in self.nodes.values():
            node["column"] = self.column(node["at"], self.pins[node["clock"]][0])
        for clock in FUNCTIONAL:
            opens = sorted(((n["column"][0], n) for n in self.nodes.values()
                           if n["clock"] == clock and n["column"][1] == "open"), key=lambda item: item[0])
            group = []
            for x, node in opens + [(None, None)]:
                if group and (x is None or x - group[0][0] > COLUMN_WIDTH):
                    middle = sum(item[0] for item in group) / len(group)
                    for _, member in group:
                        member["column"] = (middle, "open")
                    group = []
                if x is not None:
                    group.append((x, node))

        # Ribs by clock, column and band
        self.ribs = []
        groups = {}
        for name, node in self.nodes.items():
            key = (node["clock"], round(node["column"][0], 1), node["band"])
            groups.setdefault(key, []).append(name)
        for (clock, column, band), names in groups.items():
            names.sort(key=lambda n: abs(self.nodes[n]["at"][0] - column))
            current = []
            for name in names:
                reach = abs(self.nodes[name]["at"][0] - column)
                if reach > RIB_REACH:
                    self.add_rib(clock, column, [name])
                    continue
                if len(current) == 4:
                    self.add_rib(clock, column, current)
                    current = []
                current.append(name)
            if current:
                self.add_rib(clock, column, current)

        # Branches of four ribs by column, from the south lane
        self.columns = {}
        for rib in self.ribs:
            key = (rib["clock"], rib["column"])
            self.columns.setdefault(key, {"x": rib["column"], "branches": [], "ribs": []})["ribs"].append(rib)
        for key, column in self.columns.items():
            ribs = sorted(column["ribs"], key=lambda r: r["y"])
            for first in range(0, len(ribs), 4):
                branch = {"clock": key[0], "column": key, "ribs": ribs[first:first + 4]}
                for rib in branch["ribs"]:
                    rib["branch"] = branch
                    rib["column"] = key
                column["branches"].append(branch)

    # Express trunks: the columns of a clock, from its pin outwards, in
    # groups of at most PASSAGE_LIMIT drivers within TRUNK_SPAN, each group on
    # a trunk of its own that carries no other column
    def trunk_groups(self, clock):
        if clock in self.groups_cache:
            return self.groups_cache[clock]
        pin = self.pins[clock]
        keys = sorted((key for key in self.columns if key[0] == clock),
                      key=lambda key: (self.columns[key]["x"] >= pin[0], abs(self.columns[key]["x"] - pin[0])))
        groups = []
        for key in keys:
            count = len(self.columns[key]["branches"])
            drivers = count if count <= PASSAGE_LIMIT else math.ceil(count / PASSAGE_LIMIT)
            x = self.columns[key]["x"]
            if groups:
                last = groups[-1]
                same_side = (self.columns[last["keys"][0]]["x"] >= pin[0]) == (x >= pin[0])
                if same_side and last["drivers"] + drivers <= PASSAGE_LIMIT and abs(x - last["start"]) <= TRUNK_SPAN:
                    last["keys"].append(key)
                    last["drivers"] += drivers
                    continue
            groups.append({"keys": [key], "drivers": drivers, "start": x})
        self.groups_cache[clock] = groups
        return groups

    def trunk_group(self, clock, key):
        for group in self.trunk_groups(clock):
            if key in group["keys"]:
                return group["keys"]
        raise KeyError(key)

    # A node's column: its own x if the way down to the south lane is clear,
    # else the middle of the nearest gap between the macros in that height
    def column(self, at, pin_x):
        x, y = at
        spans = sorted((m[0], m[2]) for m in self.macros if m[1] < y and m[3] > self.lane)
        if not any(low < x < high for low, high in spans):
            return (x, "open")
        gaps = []
        previous = self.core[0]
        for low, high in spans:
            if low > previous:
                gaps.append((previous + low) / 2)
            previous = max(previous, high)
        gaps.append(previous + 30.0)
        return (min(gaps, key=lambda g: (abs(g - pin_x) + abs(x - g), abs(x - g))), "gap")

    # A rib runs level from its column at the height of its nodes, and 20 um
    # outside a macro row that the level line would cross
    def add_rib(self, clock, column, names):
        y = sum(self.nodes[n]["at"][1] for n in names) / len(names)
        xs = [column] + [self.nodes[n]["at"][0] for n in names]
        for m in self.macros:
            if m[1] < y < m[3] and m[0] < max(xs) and m[2] > min(xs):
                below, above = m[1] - ROW_MARGIN, m[3] + ROW_MARGIN
                y = below if y - below <= above - y else above
        rib = {"clock": clock, "column": column, "x": column, "y": y, "nodes": names}
        for name in names:
            self.nodes[name]["rib"] = rib
        self.ribs.append(rib)

    # Distance stages: single clkinv_16 over `length`, with taps of `pins` at
    # given distances, split so that no stage carries more than STAGE_LOAD
    def stages(self, length, taps, end_pins, extra=0, kind="h"):
        c = self.rc[kind][1]
        count = 1
        while True:
            size = length / count
            loads = []
            for index in range(count):
                low, high = index * size, (index + 1) * size
                pins = sum(cap for where, cap in taps if low < where <= high or (index == 0 and where <= 0))
                pins += self.strong if index < count - 1 else end_pins
                loads.append(pins + size * c * 1e-3)
            if max(loads) <= self.options["stage_load"] or count >= 20:
                if extra:
                    return self.split(length, taps, end_pins, count + extra, kind)
                return size, loads
            count += 1

    def split(self, length, taps, end_pins, count, kind):
        c = self.rc[kind][1]
        size = length / count
        loads = []
        for index in range(count):
            low, high = index * size, (index + 1) * size
            pins = sum(cap for where, cap in taps if low < where <= high or (index == 0 and where <= 0))
            pins += self.strong if index < count - 1 else end_pins
            loads.append(pins + size * c * 1e-3)
        return size, loads

    def path(self, point, combo, sram_cap):
        cells = self.cells
        node = self.nodes[point.node]
        rib = node["rib"]
        branch = rib["branch"]
        clock = point.clock
        small, strong = self.small, self.strong
        path = Path(cells, self.rc)
        path.port(10.0, cells["clkinv_8"].cap())
        path.stage("pin driver, small inverter", "clkinv_8", 5.0, 5.0, strong, strong, "trunk")
        inversions = 1

        # Spine: taps of every column on this side of the pin, or with
        # express trunks only those of the trunk's own group of columns
        pin = self.pins[clock]
        key = branch["column"]
        column = self.columns[key]["x"]
        taps = []
        express = self.options["trunks"] == "express"
        group = self.trunk_group(clock, key) if express else None
        heads = len(self.trunk_groups(clock)) if express else 1
        if heads > 1:
            path.stage("pin driver, %d trunk heads" % heads, "clkinv_16", 10.0 * heads, 10.0, heads * strong,
                       strong, "trunk")
            inversions += 1
        side = 1 if column >= pin[0] else -1
        for other_key, other in self.columns.items():
            x = other["x"]
            if other_key[0] != clock or (x - pin[0]) * side < 0:
                continue
            if group is not None and other_key not in group:
                continue
            count = len(other["branches"])
            drivers = count if count <= PASSAGE_LIMIT else math.ceil(count / PASSAGE_LIMIT)
            taps.append((abs(x - pin[0]), drivers * small))
        reach = abs(column - pin[0])
        farthest = max(where for where, _ in taps)
        size, loads = self.stages(farthest, taps, 0.0)
        for index, load in enumerate(loads):
            low = index * size
            far = min(size, reach - low) if reach - low < size else size
            path.stage("%s, %.0f um stage" % ("trunk" if heads > 1 else "spine", size), "clkinv_16", size,
                       max(far, 5.0), load - size * self.rc["h"][1] * 1e-3, small if reach - low <= size else strong,
                       "trunk")
            inversions += 1
            if reach - low <= size:
                break

        # Passage where the column has more than PASSAGE_LIMIT branches
        branch_count = len(self.columns[branch["column"]]["branches"])
        if branch_count > PASSAGE_LIMIT:
            path.stage("passage driver, small inverter", "clkinv_4", 5.0, 5.0, strong, strong, "trunk")
            path.stage("passage driver, %d branch drivers" % PASSAGE_LIMIT, "clkinv_16", 100.0, 50.0,
                       PASSAGE_LIMIT * small, small, "trunk")
            inversions += 2

        # Branch: a small inverter at its foot, then single stages with the ribs on the way
        rib_pair, node_pair, extra, skip = combo
        rib_cap = small if rib_pair else strong
        path.stage("branch driver, small inverter", "clkinv_4", 5.0, 5.0, strong, strong, "trunk")
        inversions += 1
        height = max(max(r["y"] for r in branch["ribs"]) - self.lane, 20.0)
        taps = [(r["y"] - self.lane, rib_cap) for r in branch["ribs"]]
        size, loads = self.stages(height, taps, 0.0, kind="v")
        reach = rib["y"] - self.lane
        for index, load in enumerate(loads):
            low = index * size
            path.stage("branch, %.0f um stage" % size, "clkinv_16", size, max(min(size, reach - low), 5.0),
                       load - size * self.rc["v"][1] * 1e-3, rib_cap if reach - low <= size else strong, "trunk")
            inversions += 1
            if reach - low <= size + 0.1:
                break

        # Rib and its nodes. With one level fewer (lever C of the plan), a
        # rib of gated nodes drives the gate copies itself, and a node of
        # register taps drives their leaves itself.
        gate_cap = cells["sdlclkp_4"].cap("CLK")
        gate_skip = skip and point.kind == "gate"
        tap_skip = skip and point.kind == "tap"
        node_cap = small if node_pair else strong
        if rib_pair:
            path.stage("rib driver, small inverter", "clkinv_4", 5.0, 5.0, strong, strong, "trunk")
            inversions += 1
        origin = (rib["x"], rib["y"])
        if gate_skip:
            gates = [p.location for n in rib["nodes"] for p in self.nodes[n]["points"]]
            end_pins = len(gates) * gate_cap
            places = [origin] + gates
            reach = distance(origin, point.location)
            far_pin = gate_cap
        else:
            places = [origin] + [self.nodes[n]["at"] for n in rib["nodes"]]
            end_pins = len(rib["nodes"]) * node_cap
            reach = distance(origin, node["at"])
            far_pin = node_cap
        if len(rib["nodes"]) == 1 and distance(origin, node["at"]) > RIB_REACH:
            local = wire_length([node["at"]] + gates) if gate_skip else 0.0
            size, loads = self.stages(reach, [], end_pins + local * self.rc["h"][1] * 1e-3, extra)
            for index, load in enumerate(loads):
                last = index == len(loads) - 1
                path.stage("rib, %.0f um stage to one node" % size, "clkinv_16", size + (local if last else 0.0), size,
                           load - size * self.rc["h"][1] * 1e-3 - (local * self.rc["h"][1] * 1e-3 if last else 0.0),
                           far_pin if last else strong, "trunk")
                inversions += 1
        else:
            if extra:
                return None
            count = len(places) - 1
            path.stage("rib, %d %s" % (count, "gate copies" if gate_skip else "nodes"), "clkinv_16",
                       wire_length(places), reach, end_pins, far_pin, "trunk")
            inversions += 1
        if not gate_skip:
            if node_pair:
                path.stage("node driver, small inverter", "clkinv_4", 5.0, 5.0, strong, strong, "level")
                inversions += 1
            inversions += 1
        elif node_pair:
            return None
        if inversions % 2:
            return None

        # Node, the tap or gate copy, the leaf and its registers
        members = node["points"]
        leaf_cap = cells["clkbuf_16"].cap()
        if tap_skip:
            leaves = [leaf[0] for p in members for leaf in p.leaves]
            own = [leaf[0] for leaf in point.leaves]
            path.stage("node, %d leaves" % len(leaves), "clkinv_16", wire_length([node["at"]] + leaves),
                       max(distance(node["at"], l) for l in own), len(leaves) * leaf_cap, leaf_cap, "level")
            leaf_stage(path, point, cells, sram_cap)
            return path
        if not gate_skip:
            places = [node["at"]] + [p.location for p in members]
            pins = sum(small if p.kind == "tap" else gate_cap for p in members)
            far_pin = small if point.kind == "tap" else gate_cap
            path.stage("node, %d taps or gate copies" % len(members), "clkinv_16", wire_length(places),
                       distance(node["at"], point.location), pins, far_pin, "level")
        leaves = [leaf[0] for leaf in point.leaves]
        if point.kind == "tap":
            path.stage("tap, small inverter", "clkinv_4", 5.0, 5.0, strong, strong, "level")
            path.stage("tap, %d leaves" % len(leaves), "clkinv_16", wire_length([point.location] + leaves),
                       max(distance(point.location, l) for l in leaves), len(leaves) * leaf_cap, leaf_cap, "level")
        else:
            path.stage("gate copy, %d leaves" % len(leaves), "sdlclkp_4", wire_length([point.location] + leaves),
                       max(distance(point.location, l) for l in leaves), len(leaves) * leaf_cap, leaf_cap, "level")
        leaf_stage(path, point, cells, sram_cap)
        return path

    # The polarity choice of each rib (single or pair at the rib and at its
    # nodes) that gives the least latest arrival within the slew limits
    def choose(self, sram_cap):
        members = {}
        for point in self.points:
            members.setdefault(id(self.nodes[point.node]["rib"]), []).append(point)
        chosen = {}
        for group in members.values():
            best = None
            kinds = {point.kind for point in group}
            skips = (0, 1) if self.options["skip"] and len(kinds) == 1 else (0,)
            for combo in [(rib, node, extra, skip) for rib in (False, True) for node in (False, True)
                          for extra in (0, 1) for skip in skips]:
                paths = [self.path(point, combo, sram_cap) for point in group]
                if any(path is None for path in paths):
                    continue
                within = all(path.worst_slew("trunk") <= self.options["trunk_slew"]
                             and path.worst_slew("level") <= LEVEL_SLEW
                             for path in paths)
                key = (not within, max(path.total for path in paths))
                if best is None or key < best[0]:
                    best = (key, combo, paths)
            if best is None:
                fail("no polarity choice for the rib of %s" % group[0].name)
            for point, path in zip(group, best[2]):
                chosen[point.name] = (path, best[1], not best[0][0])
        return chosen


# ==============================================================================
# Report
# ==============================================================================

def show(title, path, scale):
    print(title)
    print("  %-3s %-46s %-10s %7s %7s %7s %7s %7s %4s" %
          ("#", "Element", "Cell", "Reach", "Load", "Delay", "Sum", "Slew", "Edge"))
    for index, row in enumerate(path.rows, 1):
        label, cell, reach, load, delay, total, slew, edge, _ = row
        print("  %-3d %-46s %-10s %7.0f %7.3f %7.3f %7.3f %7.3f %4s" %
              (index, label[:46], cell, reach, load, delay, total, slew, "rise" if edge == "r" else "fall"))
    print("  modelled %.3f ns; with run 11's ratio %.3f ns nominal, %.3f ns with the late derate"
          % (path.total, path.total * scale, path.total * scale * LATE_DERATE))
    print("")


def describe(options):
    return "%.2f ns trunks, %s grouping, %s, %s" % (options["trunk_slew"], options["grouping"], options["trunks"],
                                                   "fewer levels" if options["skip"] else "all levels")


def combinations(points, drivers, layout, cells, wires, sram_cap, title, label):
    print("%s. Planned distribution at ss, %s: latest point of each clock, modelled (ns)" % (title, label))
    print("  %-6s %-7s %-8s %-8s %-5s  %s" % ("Trunk", "Load", "Grouping", "Trunks", "Fewer",
                                            "  ".join("%-18s" % clock for clock in FUNCTIONAL)))
    best = {}
    for trunk_slew, stage_load in TRUNK_LIMITS:
        for grouping in GROUPINGS:
            for trunks in TRUNK_KINDS:
                for skip in (False, True):
                    options = {"trunk_slew": trunk_slew, "stage_load": stage_load, "grouping": grouping,
                               "trunks": trunks, "skip": skip}
                    chosen = Plan(points, drivers, layout, cells, wires, options).choose(sram_cap)
                    row = []
                    for clock in FUNCTIONAL:
                        members = [p for p in points if p.clock == clock]
                        within = all(chosen[p.name][2] for p in members)
                        latest = max(members, key=lambda p: chosen[p.name][0].total)
                        total = chosen[latest.name][0].total
                        row.append("%6.3f%-12s" % (total, "" if within else " over slew"))
                        if within and (clock not in best or total < best[clock][0]):
                            best[clock] = (total, options, latest, chosen[latest.name][0])
                    print("  %-6.2f %-7.2f %-8s %-8s %-5s  %s" % (trunk_slew, stage_load, grouping, trunks,
                                                             "yes" if skip else "no", "  ".join(row)))
    print("  Trunk: slew limit (ns) on pin, spine, trunk, passage, branch and rib nets; Load: pF of a single")
    print("  clkinv_16 stage; Fewer: one fan-out level fewer where it helps (lever C). Node, tap and gate")
    print("  copy nets stay within %.2f ns. A figure marked over slew breaks a limit and is not counted." % LEVEL_SLEW)
    print("")
    return best


def main():
    if len(sys.argv) < 2:
        fail("usage: clock_budget.py POINTS [--detail]")
    detail = "--detail" in sys.argv
    points, drivers, children, layout = read_points(sys.argv[1])
    ss = read_cells("ss_100C_1v60")
    sram_cap = sram_clock_cap()
    rules = signoff_rc()
    signoff = {kind: (rules[kind][0], MEASURED_C[kind]) for kind in rules}
    for title, wires in (("measured", signoff), ("rules", rules)):
        print("Wires at ss, %s (ohm/um, fF/um): spine, trunk and rib %.3f, %.3f; branch %.3f, %.3f; "
              "level nets %.3f, %.3f" % ((title,) + wires["h"] + wires["v"] + wires["local"]))
    print("Flow estimate (setRC.tcl), every clock net: %.3f ohm/um, %.3f fF/um" % ESTIMATE_RC["h"])
    print("")

    # Model against the tree as built, on the flow's estimate
    ratios = []
    worst_built = {}
    for point in points:
        path = built_path(point, drivers, children, ss, ESTIMATE_RC, sram_cap)
        ratios.append(point.arrival / (path.total * LATE_DERATE))
        if point.clock not in worst_built or point.arrival > worst_built[point.clock][0]:
            worst_built[point.clock] = (point.arrival, path.total * LATE_DERATE, point.name)
    ratios.sort()
    print("Table 1. Tree as built: estimated arrival (STA, derated) against the model with the same drivers and wires")
    print("  %-9s %-40s %9s %9s" % ("Clock", "Latest point", "STA (ns)", "Model"))
    for clock in FUNCTIONAL:
        if clock in worst_built:
            arrival, model, name = worst_built[clock]
            print("  %-9s %-40s %9.3f %9.3f" % (clock, name, arrival, model))
    print("  STA over model at %d points: median %.3f, 5%% %.3f, 95%% %.3f" %
          (len(ratios), ratios[len(ratios) // 2], ratios[len(ratios) // 20], ratios[-1 - len(ratios) // 20]))
    print("")

    # Planned distribution, every combination of the levers
    best = combinations(points, drivers, layout, ss, signoff, sram_cap, "Table 2", "measured wires")
    worst_case = combinations(points, drivers, layout, ss, rules, sram_cap, "Table 2a", "the rules' wires")

    print("Table 3. Best combination for each clock, measured wires, with run 11's ratio (%.4f) and the late derate"
          % RUN11_RATIO)
    print("  %-9s %-40s %8s %8s %8s  %s" % ("Clock", "Latest point", "Model", "Nominal", "Derated", "Combination"))
    for clock in FUNCTIONAL:
        if clock not in best:
            print("  %-9s no combination within the slew limits" % clock)
            continue
        total, options, point, _ = best[clock]
        print("  %-9s %-40s %8.3f %8.3f %8.3f  %s" % (clock, point.name, total, total * RUN11_RATIO,
                                                      total * RUN11_RATIO * LATE_DERATE, describe(options)))
    print("  The same with the rules' wires:")
    for clock in FUNCTIONAL:
        if clock in worst_case:
            total, options, point, _ = worst_case[clock]
            print("  %-9s %-40s %8.3f %8.3f %8.3f  %s" % (clock, point.name, total, total * RUN11_RATIO,
                                                          total * RUN11_RATIO * LATE_DERATE, describe(options)))
        else:
            print("  %-9s no combination within the slew limits" % clock)
    print("")

    # The structure chosen for the build: one combination for every clock
    chosen = Plan(points, drivers, layout, ss, signoff, CHOSEN).choose(sram_cap)
    closed = True
    print("Table 4. Chosen structure (%s), measured wires, with run 11's ratio" % describe(CHOSEN))
    print("  %-9s %-40s %8s %8s %8s %8s %7s %7s" % ("Clock", "Latest point", "Model", "Nominal", "Derated", "Limit",
                                                   "Trunk", "Level"))
    latest = {}
    for clock in FUNCTIONAL:
        members = [p for p in points if p.clock == clock]
        within = all(chosen[p.name][2] for p in members)
        point = max(members, key=lambda p: chosen[p.name][0].total)
        path = chosen[point.name][0]
        latest[clock] = (point, path)
        derated = path.total * RUN11_RATIO * LATE_DERATE
        meets = within and derated <= INSERTION
        closed = closed and meets
        trunk = max(chosen[p.name][0].worst_slew("trunk") for p in members)
        level = max(chosen[p.name][0].worst_slew("level") for p in members)
        print("  %-9s %-40s %8.3f %8.3f %8.3f %8.2f %7.3f %7.3f  %s" %
              (clock, point.name, path.total, path.total * RUN11_RATIO, derated, INSERTION, trunk, level,
               "meets" if meets else "misses" if within else "over a slew limit"))
    print("  Limit %.2f ns with the late derate, %.3f ns nominal" % (INSERTION, INSERTION / LATE_DERATE))
    print("")

    for clock in FUNCTIONAL:
        if detail or clock in ("clk_core", "clk_bc"):
            point, path = latest[clock]
            show("Budget of %s, latest point %s at %.0f, %.0f um, chosen structure" % ((clock, point.name) + point.location),
                 path, RUN11_RATIO)
    print("BUDGET %s" % ("CLOSES" if closed else "DOES NOT CLOSE"))
    return 0 if closed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print("clock_budget.py: cannot make the budget: %r" % (error,))
        sys.exit(2)
