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
