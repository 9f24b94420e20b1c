# Cells and RC settings of the installed ASAP7 platform

import functools
import glob
import gzip
import itertools
import os
import re
from dataclasses import dataclass, field

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
NAME = re.compile(r"^(?P<family>[A-Za-z0-9]+?)x(?P<size>p?\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)"
                  r"_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def platform_file(name):
    path = os.path.join(platform_dir(), name)
    if not os.path.isfile(path):
        raise SystemExit(f"no {path} in the installed platform")
    return path


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


@dataclass
class Cell:
    name: str
    area: float = 0.0
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)
    sequential: bool = False
    family: str = ""
    size: float = 0.0
    variant: str = ""
    flavour: str = ""

    @property
    def has_drive(self):
        return bool(self.outputs)


def size_of(text):
    # "p33" is 0.33, "2p67" is 2.67
    whole, _, fraction = text.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


def liberty_files(corner="SS"):
    files = sorted(glob.glob(os.path.join(platform_dir(), "lib", "NLDM", f"asap7sc7p5t_*_{corner}_nldm_*.lib*")))
    if not files:
        raise SystemExit(f"no Liberty of corner {corner} under {platform_dir()}/lib/NLDM")
    return files


# Cell groups at depth one, their pins at depth two
def read_cells(path):
    cells = []
    depth = 0
    cell = None
    pin = None
    direction = None
    for line in read_text(path).splitlines():
        stripped = line.strip()
        if depth == 1 and (match := re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)):
            cell = Cell(match[1])
            cells.append(cell)
        elif cell and depth == 2:
            if match := re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped):
                pin, direction = match[1], None
            elif re.match(r"(ff|ff_bank|latch|latch_bank|statetable|clock_gating_integrated_cell)\b", stripped):
                cell.sequential = True
            elif match := re.match(r"area\s*:\s*([0-9.eE+-]+)", stripped):
                cell.area = float(match[1])
        elif cell and pin and depth == 3:
            if match := re.match(r"direction\s*:\s*(\w+)", stripped):
                direction = match[1]
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.setdefault(pin, None)
            elif match := re.match(r"function\s*:\s*\"([^\"]*)\"", stripped):
                if direction == "output":
                    cell.outputs[pin] = match[1]
        depth += line.count("{") - line.count("}")
        if depth < 3:
            pin = None
        if depth < 2:
            cell = None
    return cells


def kit_cells(corner="SS"):
    found = {}
    for path in liberty_files(corner):
        for cell in read_cells(path):
            match = NAME.match(cell.name)
            if match:
                cell.family = match["family"]
                cell.size = size_of(match["size"])
                cell.variant = match["variant"]
                cell.flavour = match["flavour"]
            found[cell.name] = cell
    return found


# Liberty functions as Python expressions over the input pins
@functools.lru_cache(maxsize=None)
def evaluator(function):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ").strip()
    code = compile(text, function, "eval")
    return lambda values: bool(eval(code, {"__builtins__": {}}, dict(values)))


def truth_table(inputs, function):
    evaluate = evaluator(function)
    return tuple(evaluate(zip(inputs, bits)) for bits in itertools.product((False, True), repeat=len(inputs)))


# Layer RC settings of the platform
def layer_rc_lines():
    return read_text(platform_file("setRC.tcl")).splitlines()


# Routing layers as the extraction rules number them
ROUTING_LEVEL = {f"M{level}": level for level in range(1, 10)}


# Delay tables of a few cells, for choosing between replacements
@dataclass
class Arc:
    tables: dict = field(default_factory=dict)


@dataclass
class CellTiming:
    name: str
    capacitance: dict = field(default_factory=dict)
    arcs: dict = field(default_factory=dict)


TOKEN = re.compile(r'"[^"]*"|[{}();:]|[^\s{}();:"]+')


def parse_group(tokens, start):
    # Returns (attributes, children, next index) of the group whose body begins at start
    attributes = {}
    children = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return attributes, children, index + 1
        if tokens[index + 1] == ":":
            attributes[token] = tokens[index + 2].strip('"')
            index += 4 if tokens[index + 3] == ";" else 3
            continue
        if tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [arg.strip('"') for arg in tokens[index + 2:close] if arg != ","]
            if tokens[close + 1] == "{":
                group_attributes, group_children, index = parse_group(tokens, close + 2)
                children.append((token, args, group_attributes, group_children))
            else:
                attributes[token] = args
                index = close + (2 if tokens[close + 1] == ";" else 1)
            continue
        index += 1
    return attributes, children, index


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read_timing(path, names):
    text = read_text(path).replace("\\\n", " ")
    starts = [(match.start(), match[1]) for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', text)]
    found = {}
    for position, (start, name) in enumerate(starts):
        if name not in names:
            continue
        end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
        tokens = TOKEN.findall(text[start:end])
        _, children, _ = parse_group(tokens, tokens.index("{") + 1)
        timing = CellTiming(name)
        for kind, args, attributes, pin_children in children:
            if kind != "pin":
                continue
            pin = args[0]
            if attributes.get("direction") == "input":
                timing.capacitance[pin] = float(attributes.get("capacitance", 0.0))
            for group, _, arc_attributes, tables in pin_children:
                if group != "timing" or "related_pin" not in arc_attributes:
                    continue
                arc = Arc()
                for table, _, table_attributes, _ in tables:
                    if table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        slews = numbers(table_attributes["index_1"][0])
                        loads = numbers(table_attributes["index_2"][0])
                        rows = [numbers(row) for row in table_attributes["values"]]
                        arc.tables[table] = (slews, loads, rows)
                if len(arc.tables) == 4:
                    timing.arcs[(pin, arc_attributes["related_pin"])] = arc
        found[name] = timing
    return found


def interpolate(axis, value):
    # Index of the lower point and the weight of the upper one, extrapolating at both ends
    if len(axis) == 1:
        return 0, 0.0
    low = max(0, min(len(axis) - 2, next((i for i, point in enumerate(axis) if point > value), len(axis)) - 1))
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(table, slew, load):
    slews, loads, rows = table
    i, u = interpolate(slews, slew)
    j, v = interpolate(loads, load)
    j1 = min(j + 1, len(loads) - 1)
    i1 = min(i + 1, len(slews) - 1)
    return ((1 - u) * ((1 - v) * rows[i][j] + v * rows[i][j1])
            + u * ((1 - v) * rows[i1][j] + v * rows[i1][j1]))


def arc_delay(arc, slew, load):
    # Worse edge of the delay and of the output slew
    delay = max(lookup(arc.tables["cell_rise"], slew, load), lookup(arc.tables["cell_fall"], slew, load))
    out_slew = max(lookup(arc.tables["rise_transition"], slew, load),
                   lookup(arc.tables["fall_transition"], slew, load))
    return delay, out_slew
