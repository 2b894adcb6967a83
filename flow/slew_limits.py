#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
import textwrap

PERIOD = 6.666
SETUP_UNCERTAINTY = 0.2
HOLD_UNCERTAINTY = 0.05
SHARPEST = 0.0186
FLOP_CLOCK_SLEW = 0.1
FLOP_DATA_SLEW = 0.1
# the clock limit of the constraints before this derivation was taken, and the slew at register pins that the tree
# stage aims at under the derived limit of 0.18 ns
CLOCK_PROBES = (0.15, 0.139)
CORNERS = (
    ("slow", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    ("typ", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    ("fast", "sg13g2_stdcell_fast_1p32V_m40C.lib"),
)
SKIPPED = re.compile(r"sg13g2_(fill|decap|tie|antenna)")
SLEW_VARIABLES = ("input_net_transition", "input_transition_time")
LOAD_VARIABLE = "total_output_net_capacitance"


class Missing(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or g.args[:1] == [name])]

    def one(self, kind, name, owner):
        found = self.find(kind, name)
        if not found:
            raise Missing(f"{owner}: no {kind} ({name})")
        return found[0]


# liberty reader

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith("/*") or word in ("\\\n", "\\"):
            continue
        yield word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    if not os.path.isfile(path):
        raise Missing(f"no Liberty file {path}")
    words = list(tokens(open(path).read()))
    root = Group("root", [])
    stack = [root]
    at = 0
    while at < len(words):
        name = words[at]
        if name == "}":
            stack.pop()
            at += 1
            continue
        if words[at + 1] == ":":
            stack[-1].attrs[name] = words[at + 2]
            at += 4 if words[at + 3] == ";" else 3
            continue
        if words[at + 1] != "(":
            raise Missing(f"{path}: cannot read near '{' '.join(words[at:at + 6])}'")
        close = words.index(")", at)
        args = [w for w in words[at + 2:close] if w != ","]
        after = words[close + 1] if close + 1 < len(words) else ";"
        if after == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            at = close + 2
        else:
            stack[-1].complex.setdefault(name, []).append(args)
            at = close + 2 if after == ";" else close + 1
    if len(stack) != 1 or not root.groups:
        raise Missing(f"{path}: unbalanced braces")
    return root.groups[0]


def numbers(text):
    return [float(v) for v in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, owner):
        template = templates.get(group.args[0] if group.args else "")
        if template is None:
            raise Missing(f"{owner}: no template for {group.kind}")
        self.variables = []
        self.indices = []
        for n in (1, 2):
            variable = template.attrs.get(f"variable_{n}")
            if variable is None:
                break
            index = group.complex.get(f"index_{n}") or template.complex.get(f"index_{n}")
            if not index:
                raise Missing(f"{owner}: {group.kind} has no index_{n}")
            self.variables.append(variable)
            self.indices.append(numbers(" ".join(index[0])))
        if "values" not in group.complex:
            raise Missing(f"{owner}: {group.kind} has no values")
        self.values = [numbers(row) for row in group.complex["values"][0]]
        if len(self.variables) == 1:
            self.values = [[v] for v in self.values[0]]
            self.indices.append([0.0])
        self.owner = f"{owner} {group.kind}"

    def index(self, variables):
        for variable in variables:
            if variable in self.variables:
                return self.variables.index(variable)
        raise Missing(f"{self.owner}: no index over {' or '.join(variables)}")

    def at(self, point):
        position = [0.0, 0.0]
        for variable, value in point.items():
            position[self.index([variable] if isinstance(variable, str) else variable)] = value
        return self.lookup(*position)

    def lookup(self, x, y):
        i, fx = self.bracket(self.indices[0], x)
        j, fy = self.bracket(self.indices[1], y)
        row = self.values[i]
        below = row[j] + fy * (row[j + 1] - row[j]) if fy else row[j]
        if not fx:
            return below
        row = self.values[i + 1]
        above = row[j] + fy * (row[j + 1] - row[j]) if fy else row[j]
        return below + fx * (above - below)

    def bracket(self, index, value):
        if len(index) == 1:
            return 0, 0.0
        if value < index[0] - 1e-9 or value > index[-1] + 1e-9:
            raise Missing(f"{self.owner}: {value:.4f} lies outside the index {index[0]} to {index[-1]}")
        i = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return i, (value - index[i]) / (index[i + 1] - index[i])


class Library:
    def __init__(self, path):
        self.root = read_liberty(path)
        self.name = self.root.args[0]
        self.templates = {g.args[0]: g for g in self.root.find("lu_table_template")}
        self.cells = {g.args[0]: g for g in self.root.find("cell")}

    def slew_index(self, template):
        if template not in self.templates or "index_1" not in self.templates[template].complex:
            raise Missing(f"{self.name}: no index_1 in template {template}")
        return numbers(" ".join(self.templates[template].complex["index_1"][0]))

    def cell(self, name):
        if name not in self.cells:
            raise Missing(f"{self.name}: no cell {name}")
        return self.cells[name]

    def table(self, timing, kind, owner):
        found = timing.find(kind)
        if not found:
            raise Missing(f"{owner}: no {kind} table")
        return Table(found[0], self.templates, owner)


def pins(cell, direction):
    return [p for p in cell.find("pin") if p.attrs.get("direction") == direction]


def fanout_load(cell):
    inputs = pins(cell, "input")
    if not inputs or any("capacitance" not in p.attrs for p in inputs):
        raise Missing(f"{cell.args[0]}: input pin capacitance missing")
    return 4 * sum(float(p.attrs["capacitance"]) for p in inputs) / len(inputs)


def arcs(cell, output, related, types):
    found = [t for t in output.find("timing")
             if t.attrs.get("related_pin") == related and t.attrs.get("timing_type", "combinational") in types]
    if not found:
        raise Missing(f"{cell.args[0]}: no {'/'.join(types)} arc {related} to {output.args[0]}")
    return found


def kind_of(cell):
    if cell.find("ff"):
        return "flop"
    if "clock_gating_integrated_cell" in cell.attrs:
        return "gate"
    if cell.find("latch") or cell.find("statetable"):
        return "other"
    return "logic"


# cost curves

def delay_curve(library, cell_name, output, related, types):
    cell = library.cell(cell_name)
    load = fanout_load(cell)
    owner = f"{library.name} {cell_name} {related}->{output.args[0]}"
    tables = []
    for timing in arcs(cell, output, related, types):
        for kind in ("cell_rise", "cell_fall"):
            if timing.find(kind):
                tables.append(library.table(timing, kind, owner))
    if not tables:
        raise Missing(f"{owner}: no delay table")

    def cost(slew):
        return max(t.at({SLEW_VARIABLES: slew, LOAD_VARIABLE: load})
                   - t.at({SLEW_VARIABLES: SHARPEST, LOAD_VARIABLE: load}) for t in tables)
    return cost


def constraint_curve(library, cell_name, pin_name, check, edge, moving):
    cell = library.cell(cell_name)
    pin = cell.one("pin", pin_name, cell_name)
    owner = f"{library.name} {cell_name} {pin_name} {check}"
    timing = arcs(cell, pin, "CLK", (check,))[0]
    table = library.table(timing, f"{edge}_constraint", owner)
    other = "related_pin_transition" if moving == "constrained_pin_transition" else "constrained_pin_transition"
    fixed = FLOP_CLOCK_SLEW if moving == "constrained_pin_transition" else FLOP_DATA_SLEW

    def cost(slew):
        return table.at({moving: slew, other: fixed}) - table.at({moving: SHARPEST, other: fixed})
    return cost


def weighted_median(values, weights):
    pairs = sorted(zip(values, weights))
    half = sum(weights) / 2
    total = 0
    for value, weight in pairs:
        total += weight
        if total >= half:
            return value
    raise Missing("no arcs to take a median of")


def solve(curve, target, index, label):
    points = sorted(index)
    if curve(points[0]) > target:
        raise Missing(f"{label}: cost exceeds {target} ns already at {points[0]} ns")
    for low, high in zip(points, points[1:]):
        if curve(high) >= target:
            break
    else:
        raise Missing(f"{label}: cost stays below {target} ns up to {points[-1]} ns, no bracket")
    while high - low > 1e-7:
        middle = (low + high) / 2
        if curve(middle) >= target:
            high = middle
        else:
            low = middle
    return math.floor(low * 100 + 1e-9) / 100


TREE_CELLS = ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")


def clock_wire_capacitance(path):
    if not os.path.isfile(path):
        raise Missing(f"no wire values {path}")
    for line in open(path):
        found = re.match(r"\s*set_wire_rc\s+-clock\s.*-capacitance\s+(\S+)", line)
        if found:
            # pF per um
            return float(found.group(1))
    raise Missing(f"{path}: no set_wire_rc -clock with a capacitance")


def solve_load(tables, target):
    def edge(load):
        return max(t.at({SLEW_VARIABLES: FLOP_DATA_SLEW, LOAD_VARIABLE: load}) for t in tables)
    index = tables[0].indices[tables[0].index([LOAD_VARIABLE])]
    low, high = index[0], index[-1]
    if edge(low) >= target or edge(high) < target:
        raise Missing(f"{tables[0].owner}: the edge does not cross {target} ns within the load index")
    while high - low > 1e-7:
        middle = (low + high) / 2
        if edge(middle) < target:
            low = middle
        else:
            high = middle
    return low


# design cell counts

def instances(path):
    if not os.path.isfile(path):
        raise Missing(f"no netlist {path}")
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(path).read(), re.M):
        master, name = match.groups()
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            found.append((master, name.lstrip("\\")))
    return found


def design_cells(part_path, top_path):
    part = instances(part_path)
    top = instances(top_path)
    copies = sum(1 for master, _ in top if master == "sau_part")
    if not copies:
        raise Missing(f"{top_path}: no sau_part instance")

    # clock tree buffers are kept out of the data gate weights
    counts = {}
    clock_buffers = set()
    for found, weight in ((part, copies), (top, 1)):
        for master, name in found:
            if not master.startswith("sg13g2_") or SKIPPED.match(master):
                continue
            if name.startswith("clkbuf"):
                clock_buffers.add(master)
            else:
                counts[master] = counts.get(master, 0) + weight
    return counts, sorted(clock_buffers, key=lambda m: int(m.rsplit("_", 1)[1])), copies


# report

def fmt(value):
    return f"{value:.3f}"


def slew_label(slew, limit):
    return f"{slew:.2f} (limit)" if slew == limit else f"{slew:g}"


def rst_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def text_table(caption, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    lines = [caption]
    for row in [header] + rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="data and clock maximum transition from the cell library")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--part-netlist", default="build/sau_part/layout/final.v")
    parser.add_argument("--top-netlist", default="build/birch_sau/layout/final.v")
    parser.add_argument("--setrc", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/ihp-sg13g2/setRC.tcl"), help="the platform's wire values")
    parser.add_argument("--doc", help="reStructuredText to write")
    parser.add_argument("--run", default="the current build", help="the run whose netlists are read, as the document names it")
    args = parser.parse_args()

    counts, clock_buffers, copies = design_cells(args.part_netlist, args.top_netlist)
    libraries = {corner: Library(os.path.join(args.lib_dir, name)) for corner, name in CORNERS}
    slow = libraries["slow"]
    for master in counts:
        for library in libraries.values():
            library.cell(master)
    kinds = {m: kind_of(slow.cell(m)) for m in counts}
    other = [m for m, k in kinds.items() if k == "other"]
    if other:
        raise Missing(f"no rule for sequential cells {', '.join(other)}")
    flops = sorted(m for m, k in kinds.items() if k == "flop")
    gates = sorted(m for m, k in kinds.items() if k == "gate")
    logic = sorted(m for m, k in kinds.items() if k == "logic")
    if not flops or not logic:
        raise Missing("no flops or no logic cells in the netlists")
    index = sorted(set(slow.slew_index("TIMING_DELAY_7x7ds1")) | set(slow.slew_index("CONSTRAINT_4x4")))

    # data edges
    setup = {}
    gate_arcs = {}
    for corner, library in libraries.items():
        for flop in flops:
            cell = library.cell(flop)
            for pin in [p for p in ("D", "SCD", "SCE") if cell.find("pin", p)]:
                for edge in ("rise", "fall"):
                    setup[corner, flop, pin, edge] = constraint_curve(
                        library, flop, pin, "setup_rising", edge, "constrained_pin_transition")
        for master in logic:
            cell = library.cell(master)
            for output in pins(cell, "output"):
                related = sorted({t.attrs.get("related_pin", "") for t in output.find("timing")})
                for pin in related:
                    gate_arcs[corner, master, f"{pin}->{output.args[0]}"] = delay_curve(
                        library, master, output, pin, ("combinational",))
    if not any(k[0] == "slow" for k in gate_arcs):
        raise Missing("no combinational arcs")

    def worst_setup(corner, slew):
        return max(c(slew) for k, c in setup.items() if k[0] == corner)

    def median_gate(corner, slew):
        keys = [k for k in gate_arcs if k[0] == corner]
        return weighted_median([gate_arcs[k](slew) for k in keys], [counts[k[1]] for k in keys])

    def worst_gate(corner, slew):
        return max(((gate_arcs[k](slew), k[1], k[2]) for k in gate_arcs if k[0] == corner))

    data_limit = solve(lambda s: max(worst_setup("slow", s), median_gate("slow", s)), SETUP_UNCERTAINTY, index,
                       "data slew at slow")

    # clock edges
    flop_clock = {}
    for corner, library in libraries.items():
        for flop in flops:
            cell = library.cell(flop)
            output = cell.one("pin", "Q", flop)
            flop_clock[corner, flop, "clk->Q"] = delay_curve(library, flop, output, "CLK", ("rising_edge",))
            for check, label in (("setup_rising", "setup D"), ("hold_rising", "hold D")):
                curves = [constraint_curve(library, flop, "D", check, edge, "related_pin_transition")
                          for edge in ("rise", "fall")]
                flop_clock[corner, flop, label] = lambda s, curves=curves: max(c(s) for c in curves)
        for master in gates + clock_buffers:
            cell = library.cell(master)
            clock_pin = "CLK" if master in gates else pins(cell, "input")[0].args[0]
            outputs = [p for p in pins(cell, "output") if p.find("timing")]
            if not outputs:
                raise Missing(f"{master}: no timed output")
            flop_clock[corner, master, f"{clock_pin}->{outputs[0].args[0]}"] = delay_curve(
                library, master, outputs[0], clock_pin, ("combinational", "rising_edge", "falling_edge"))

    def clock_cost(corner, slew):
        return max(flop_clock[corner, f, "clk->Q"](slew) + flop_clock[corner, f, "setup D"](slew) for f in flops)

    clock_limit = min(solve(lambda s: clock_cost(corner, s), HOLD_UNCERTAINTY, index, f"clock slew at {corner}")
                      for corner in ("slow", "fast"))

    # clock tree cells: the load at which each reaches the tree's aim and the limit at slow, and the clock wire that
    # a leaf drives beside eight register clock pins
    clock_wire = clock_wire_capacitance(args.setrc)
    register_pin = max(float(slow.cell(f).one("pin", "CLK", f).attrs["capacitance"]) for f in flops)
    reach_rows = []
    for master in sorted(set(clock_buffers) | set(TREE_CELLS), key=lambda m: int(m.rsplit("_", 1)[1])):
        cell = slow.cell(master)
        output = [p for p in pins(cell, "output") if p.find("timing")][0]
        related = pins(cell, "input")[0].args[0]
        tables_ = []
        for timing in arcs(cell, output, related, ("combinational",)):
            for kind in ("rise_transition", "fall_transition"):
                tables_.append(slow.table(timing, kind, master))
        loads = [solve_load(tables_, target) for target in (CLOCK_PROBES[1], clock_limit)]
        leaf = [(load - 8 * register_pin) / clock_wire for load in loads]
        reach_rows.append([master, f"{1000 * float(pins(cell, 'input')[0].attrs['capacitance']):.2f}"]
                          + [f"{1000 * load:.1f}" for load in loads] + [f"{max(0.0, w):.0f}" for w in leaf])
    reach_header = ["cell", "input fF", f"load at {CLOCK_PROBES[1]} ns, fF", f"load at {clock_limit:.2f} ns, fF",
                    f"leaf wire at {CLOCK_PROBES[1]} ns, um", f"leaf wire at {clock_limit:.2f} ns, um"]

    # tables
    corners = [c for c, _ in CORNERS]
    points = sorted(set(index + [data_limit]))
    data_rows = [[slew_label(s, data_limit)]
                 + [fmt(f(c, s)) for c in corners for f in (worst_setup, median_gate)] for s in points]
    data_header = ["input slew"] + [f"{c} {what}" for c in corners for what in ("setup", "gate")]

    setup_rows = []
    for flop in flops:
        for pin in ("D", "SCD", "SCE"):
            if ("slow", flop, pin, "rise") in setup:
                setup_rows.append([flop, pin] + [fmt(setup[c, flop, pin, edge](data_limit))
                                                 for c in corners for edge in ("rise", "fall")])
    setup_header = ["flop", "pin"] + [f"{c} {edge}" for c in corners for edge in ("rise", "fall")]

    worst_rows = []
    for corner in corners:
        cost, master, arc = worst_gate(corner, data_limit)
        worst_rows.append([corner, master, arc, fmt(cost), fmt(median_gate(corner, data_limit))])
    worst_header = ["corner", "worst cell", "arc", "worst cost", "weighted median"]

    clock_points = sorted(set(index + [clock_limit] + list(CLOCK_PROBES)))
    flop_rows = []
    tree_rows = []
    tree_items = [(m, arc) for corner, m, arc in flop_clock if corner == "slow" and m not in flops]
    for s in clock_points:
        label = slew_label(s, clock_limit)
        for corner in corners:
            flop_rows.append([label, corner, fmt(clock_cost(corner, s))]
                             + [fmt(flop_clock[corner, f, what](s)) for f in flops
                                for what in ("clk->Q", "setup D", "hold D")])
            tree_rows.append([label, corner] + [fmt(flop_clock[corner, m, arc](s)) for m, arc in tree_items])
    flop_header = ["clock slew", "corner", "clk->Q + setup"] + [f"{f} {what}" for f in flops
                                                                  for what in ("clk->Q", "setup D", "hold D")]
    tree_header = ["clock slew", "corner"] + [f"{m} {arc}" for m, arc in tree_items]

    tables = [
        ("Data slew cost at the flop setup (worst) and gate delay (weighted median), ns", data_header, data_rows),
        (f"Setup cost at the data limit of {data_limit:.2f} ns, ns", setup_header, setup_rows),
        (f"Gate delay cost at the data limit of {data_limit:.2f} ns, ns", worst_header, worst_rows),
        ("Flop cost against clock slew, ns", flop_header, flop_rows),
        ("Clock tree cell delay cost against input slew, ns", tree_header, tree_rows),
        (f"Clock tree cells at slow: the load that brings the edge to the tree's aim and to the limit, from a "
         f"{FLOP_DATA_SLEW} ns input edge, and the clock wire that a leaf then drives beside eight register clock pins of "
         f"{1000 * register_pin:.2f} fF at {1000 * clock_wire:.4f} fF/um", reach_header, reach_rows),
    ]
    for table in tables:
        print(text_table(*table))
    probes = {p: (clock_cost("slow", p), clock_cost("fast", p)) for p in CLOCK_PROBES + (clock_limit,)}
    for probe, (at_slow, at_fast) in probes.items():
        print(f"clock slew {probe:.2f} ns: clk->Q + setup cost slow {at_slow:.3f} ns, fast {at_fast:.3f} ns")

    if args.doc:
        write_doc(args.doc, args.run, tables, data_limit, clock_limit, probes, copies, flops, gates, clock_buffers, logic)
    print(f"data_max_transition_ns {data_limit:.2f}")
    print(f"clock_max_transition_ns {clock_limit:.2f}")


def write_doc(path, run, tables, data_limit, clock_limit, probes, copies, flops, gates, clock_buffers, logic):
    def clock_cost_at(slew):
        return probes[slew]

    def names(masters):
        quoted = [f"``{m}``" for m in masters]
        return " and ".join([", ".join(quoted[:-1]), quoted[-1]] if len(quoted) > 1 else quoted)

    def paragraph(text):
        return textwrap.fill(" ".join(text.split()), 78) + "\n\n"

    text = "Slew limits\n===========\n\n"
    text += paragraph(f"""This document is generated by ``flow/slew_limits.py`` from the slow
        (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) Liberty files of the standard cells
        and from the routed netlists of ``sau_part`` and ``birch_sau`` of {run}. It is regenerated with
        ``python3 flow/slew_limits.py --doc doc/slew_limits.rst --run RUN`` from the top of the repository once the
        layouts are built.""")
    text += "Method\n------\n\n"
    text += paragraph(f"""Every cost is the change of a Liberty table value when an input slew grows from the
        sharpest characterised edge ({SHARPEST} ns), read by bilinear interpolation and never past the table
        index, and without the 5% timing derates. The cells are those of the routed netlists, with the
        partition counted {copies} times and fill, decap, tie, antenna and memory cells left out. The setup
        cost is taken at the D, SCD and SCE pins of {names(flops)} with a {FLOP_CLOCK_SLEW} ns clock edge.
        The gate cost is the larger of the rise and fall delay increase of every input-to-output arc of the
        {len(logic)} logic cells in use, at a load of four times the mean input pin capacitance of the cell,
        and its median is weighted by the instance count of the cell. The data limit is the largest data slew
        at which, at the slow corner, neither the worst setup cost nor the median gate cost exceeds the
        {SETUP_UNCERTAINTY} ns setup uncertainty of ``clk`` ({100 * SETUP_UNCERTAINTY / PERIOD:.1f}% of the
        {PERIOD} ns period), because a slower edge costs a path more than the margin kept for uncertainty.
        The clock limit is the largest clock slew at which, at the slow and the fast corner, the
        clock-to-output cost plus the setup cost at D of the worst flop stays within the
        {HOLD_UNCERTAINTY} ns hold uncertainty, because a clock slew that differs between the launch and the
        capture flop appears as skew. The clock-to-output delay is taken at the same fanout-of-four load, and
        the setup and hold at D with a {FLOP_DATA_SLEW} ns data edge. Both limits are solved by bisection
        and rounded down to 0.01 ns. A negative cost means a shorter check or delay than with the
        sharpest edge.""")
    text += "Data edges\n----------\n\n"
    for caption, header, rows in tables[:3]:
        text += rst_table(caption, header, rows) + "\n"
    text += "Clock edges\n-----------\n\n"
    text += paragraph(f"""The clock gates ({names(gates)}) and the buffers of the clock trees
        ({names(clock_buffers)}) are listed with their delay cost at a fanout-of-four load. At the derived
        clock limit of {clock_limit:.2f} ns, which the constraints of both levels and both modes set, the
        clock-to-output plus setup cost is {clock_cost_at(clock_limit)[0]:.3f} ns at slow and
        {clock_cost_at(clock_limit)[1]:.3f} ns at fast. At 0.139 ns, the slew at register pins that the tree
        stage aims at under that limit, it is {probes[0.139][0]:.3f} ns and {probes[0.139][1]:.3f} ns. At
        0.15 ns, the clock limit that the constraints set before this derivation, it is {probes[0.15][0]:.3f}
        ns and {probes[0.15][1]:.3f} ns.""")
    for caption, header, rows in tables[3:]:
        text += rst_table(caption, header, rows) + "\n"
    text += "Limits\n------\n\n"
    text += rst_table("Maximum transition, ns", ["paths", "limit"],
                      [["data", f"{data_limit:.2f}"], ["clock", f"{clock_limit:.2f}"]])
    with open(path, "w") as out:
        out.write(text)


if __name__ == "__main__":
    try:
        main()
    except Missing as fault:
        print(f"slew_limits: {fault}", file=sys.stderr)
        sys.exit(1)
