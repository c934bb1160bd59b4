import gzip
import re

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.MULTILINE)
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.MULTILINE)
STORAGE = re.compile(r'^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', re.MULTILINE)
STATETABLE = re.compile(r'^\s*statetable\s*\(', re.MULTILINE)
BUS = re.compile(r'^\s*bus\s*\(', re.MULTILINE)


def attribute(text, name):
    match = re.search(r'(?<![\w])' + name + r'\s*:\s*"?([^";\n]*)"?\s*;', text)
    return match.group(1).strip() if match else None


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.functions = {}
        self.storage = None
        self.clock_gate = None
        self.has_statetable = False
        self.has_bus = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_cell(name, text):
    cell = Cell(name)
    area = attribute(text[:2000], "area")
    if area is not None:
        cell.area = float(area)
    cell.clock_gate = attribute(text[:2000], "clock_gating_integrated_cell")
    cell.has_statetable = bool(STATETABLE.search(text))
    cell.has_bus = bool(BUS.search(text))

    starts = [match for match in PIN.finditer(text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        section = text[match.end():end]
        direction = attribute(section, "direction")
        cell.pins[match.group(1)] = direction
        function = attribute(section, "function")
        if function is None:
            function = attribute(section, "state_function")
        if function is not None:
            cell.functions[match.group(1)] = function

    storage = STORAGE.search(text)
    if storage:
        body = storage.group(4)
        cell.storage = {
            "kind": storage.group(1),
            "state": storage.group(2),
            "inverse": storage.group(3),
        }
        for key in ("clocked_on", "next_state", "data_in", "enable", "clear", "preset"):
            cell.storage[key] = attribute(body, key)
    return cell


# cells of the given names, or every cell, from the first library that has each
def read(paths, wanted=None):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = list(CELL.finditer(text))
        if not starts:
            raise LibertyError(f"{path}: no cells")
        for index, match in enumerate(starts):
            name = match.group(1)
            if name in cells or (wanted is not None and name not in wanted):
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[match.end():end])
    return cells


# liberty boolean syntax to a verilog expression
def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[\w)]\s+[\w(~]", expression) or "'" in expression:
        raise LibertyError(f"unsupported function {function!r}")
    if not re.fullmatch(r"[\w\s~&|^()]*", expression):
        raise LibertyError(f"unsupported function {function!r}")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def evaluate(function, values):
    expression = verilog_expression(function).replace("1'b0", "0").replace("1'b1", "1")
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1
