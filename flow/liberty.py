import re
from bisect import bisect_right


def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


class Table:
    def __init__(self, text):
        self.index_1 = numbers(re.search(r"index_1\s*\(([^)]*)\)", text).group(1))
        found = re.search(r"index_2\s*\(([^)]*)\)", text)
        self.index_2 = numbers(found.group(1)) if found else [0.0]
        self.values = numbers(re.search(r"values\s*\((.*?)\)\s*;", text, re.S).group(1))
        if len(self.values) != len(self.index_1) * len(self.index_2):
            raise ValueError("table size does not match its index")

    def at(self, first, second=0.0):
        def span(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            low = min(max(bisect_right(index, value) - 1, 0), len(index) - 2)
            return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

        row, next_row, row_share = span(self.index_1, first)
        column, next_column, column_share = span(self.index_2, second)
        width = len(self.index_2)

        def value(i, j):
            return self.values[i * width + j]

        low = value(row, column) + (value(row, next_column) - value(row, column)) * column_share
        high = value(next_row, column) + (value(next_row, next_column) - value(next_row, column)) * column_share
        return low + (high - low) * row_share


class Library:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.cells = {match.group(1): match.start() for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", self.text)}

    def cell(self, name):
        if name not in self.cells:
            raise KeyError(f"no cell {name} in {self.path}")
        return block(self.text, self.cells[name])

    def pin_capacitance(self, cell, pin):
        text = self.cell(cell)
        found = re.search(r"pin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)", text)
        if not found:
            raise KeyError(f"no pin {pin} on {cell} in {self.path}")
        return float(re.search(r"\bcapacitance\s*:\s*([\d.e-]+)", block(text, found.start())).group(1))

    def table(self, cell, pin, related, kind):
        text = self.cell(cell)
        found = re.search(r"pin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)", text)
        if not found:
            raise KeyError(f"no pin {pin} on {cell} in {self.path}")
        pin_text = block(text, found.start())
        for timing in re.finditer(r"timing\s*\(\s*\)", pin_text):
            arc = block(pin_text, timing.start())
            if re.search(r"related_pin\s*:\s*\"" + re.escape(related) + r"\"", arc):
                table = re.search(r"\b" + kind + r"\s*\(", arc)
                if table:
                    return Table(block(arc, table.start()))
        raise KeyError(f"no {kind} from {related} to {cell}/{pin} in {self.path}")


class CellEdges:
    """Output edge and delay of a buffer or an inverter against its input edge and load."""

    def __init__(self, library, cell):
        output = "X" if library.cell(cell).count("pin (X)") else "Y"
        self.tables = {kind: library.table(cell, output, "A", kind)
                       for kind in ("rise_transition", "fall_transition", "cell_rise", "cell_fall")}
        self.index_1 = self.tables["rise_transition"].index_1
        self.index_2 = self.tables["rise_transition"].index_2

    def edge(self, transition, load, slowest=True):
        edges = [self.tables[kind].at(transition, load) for kind in ("rise_transition", "fall_transition")]
        return max(edges) if slowest else min(edges)

    def delay(self, transition, load):
        return max(self.tables[kind].at(transition, load) for kind in ("cell_rise", "cell_fall"))


def cell_edges(library, cell):
    return CellEdges(library, cell)


def view_pin_capacitance(path):
    """Input pin capacitance of a block's timing view, by pin name."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"pin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{\s*direction\s*:\s*input\s*;\s*capacitance\s*:\s*([\d.e-]+)", text):
        found[match.group(1)] = float(match.group(2))
    return found
