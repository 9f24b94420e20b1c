#!/usr/bin/env python3
# Cells that the kit update bars, and what replaces each of them
#
# Usage: exclusion.py OUT_DIR
# Writes OUT_DIR/exclusion.txt (one master a line), OUT_DIR/remap.tcl (a replacement for every
# barred master) and OUT_DIR/families.txt (each family by flavour with its sizes).

import collections
import itertools
import os
import sys

import kit

# Smallest drive that the update allows
MIN_DRIVE = 1.0

# Two-level replacements for families that have neither an allowed size nor an allowed
# complement. Each cell is (family, size, {pin: net}); "@X" is the net on pin X of the barred
# instance, other names are new nets. Every one is checked against Liberty below.
DECOMPOSED = {
    "A2O1A1I": [("AO21", "x1", {"A1": "@A1", "A2": "@A2", "B": "@B", "Y": "and_or"}),
                ("NAND2", "x1", {"A": "and_or", "B": "@C", "Y": "@Y"})],
    "A2O1A1O1I": [("AO21", "x1", {"A1": "@A1", "A2": "@A2", "B": "@B", "Y": "and_or"}),
                  ("AOI21", "x1", {"A1": "and_or", "A2": "@C", "B": "@D", "Y": "@Y"})],
    "O2A1O1I": [("OR2", "x2", {"A": "@A1", "B": "@A2", "Y": "or_term"}),
                ("AOI21", "x1", {"A1": "or_term", "A2": "@B", "B": "@C", "Y": "@Y"})],
    "AOI311": [("AND3", "x1", {"A": "@A1", "B": "@A2", "C": "@A3", "Y": "and_term"}),
               ("NOR3", "x1", {"A": "and_term", "B": "@B", "C": "@C", "Y": "@Y"})],
    "AOI321": [("AO32", "x1", {"A1": "@A1", "A2": "@A2", "A3": "@A3", "B1": "@B1", "B2": "@B2",
                               "Y": "and_or"}),
               ("NOR2", "x1", {"A": "and_or", "B": "@C", "Y": "@Y"})],
    "OAI311": [("OR3", "x1", {"A": "@A1", "B": "@A2", "C": "@A3", "Y": "or_term"}),
               ("NAND3", "x1", {"A": "or_term", "B": "@B1", "C": "@C1", "Y": "@Y"})],
    "OAI32": [("OR3", "x1", {"A": "@A1", "B": "@A2", "C": "@A3", "Y": "or_term"}),
              ("OAI21", "x1", {"A1": "@B1", "A2": "@B2", "B": "or_term", "Y": "@Y"})],
    "OAI321": [("OR3", "x1", {"A": "@A1", "B": "@A2", "C": "@A3", "Y": "or_a"}),
               ("OR2", "x2", {"A": "@B1", "B": "@B2", "Y": "or_b"}),
               ("NAND3", "x1", {"A": "or_a", "B": "or_b", "C": "@C", "Y": "@Y"})],
    "OAI322": [("OR3", "x1", {"A": "@A1", "B": "@A2", "C": "@A3", "Y": "or_a"}),
               ("OR2", "x2", {"A": "@B1", "B": "@B2", "Y": "or_b"}),
               ("OR2", "x2", {"A": "@C1", "B": "@C2", "Y": "or_c"}),
               ("NAND3", "x1", {"A": "or_a", "B": "or_b", "C": "or_c", "Y": "@Y"})],
    "HA": [("NAND2", "x1", {"A": "@A", "B": "@B", "Y": "@CON"}),
           ("XNOR2", "x1", {"A": "@A", "B": "@B", "Y": "@SN"})],
}


def barred(cell):
    if cell.flavour == "SL" and cell.sequential:
        return True
    # Fill, taps and decaps have no output and so no drive
    return cell.has_drive and cell.family != "" and cell.size < MIN_DRIVE


def table(cell, pin):
    return kit.truth_table(cell.inputs, cell.outputs[pin])


# Simulate a replacement over every input of the barred cell
def replacement_table(cell, parts, cells):
    results = collections.defaultdict(list)
    for bits in itertools.product((False, True), repeat=len(cell.inputs)):
        nets = {f"@{pin}": value for pin, value in zip(cell.inputs, bits)}
        pending = list(parts)
        while pending:
            progressed = False
            for part in list(pending):
                master, pins = part
                target = cells[master]
                if all(pins[pin] in nets for pin in target.inputs):
                    for output in target.outputs:
                        values = {pin: nets[pins[pin]] for pin in target.inputs}
                        nets[pins[output]] = kit.evaluator(target.outputs[output])(tuple(values.items()))
                    pending.remove(part)
                    progressed = True
            if not progressed:
                raise SystemExit(f"{cell.name}: replacement has a loop or an undriven net")
        for output in cell.outputs:
            results[output].append(nets[f"@{output}"])
    return {output: tuple(values) for output, values in results.items()}


def check_replacement(cell, parts, cells):
    found = replacement_table(cell, parts, cells)
    for output in cell.outputs:
        if found[output] != table(cell, output):
            raise SystemExit(f"{cell.name}: replacement differs from Liberty on {output}")


def master(family, size, flavour):
    return f"{family}{size}_ASAP7_75t_{flavour}"


def remap(cell, cells, allowed):
    # SLVT sequential cells take the LVT cell of the same name
    if cell.flavour == "SL" and cell.sequential:
        target = cell.name.replace("_ASAP7_75t_SL", "_ASAP7_75t_L")
        if target not in cells or barred(cells[target]):
            raise SystemExit(f"{cell.name}: no allowed LVT twin")
        return ("swap", target)

    same_pins = [other for other in allowed.values()
                 if other.flavour == cell.flavour and not other.sequential and sorted(other.inputs) == sorted(cell.inputs)
                 and sorted(other.outputs) == sorted(cell.outputs)]

    # An allowed size of the same family
    sizes = [other for other in same_pins if other.family == cell.family and other.variant == cell.variant]
    sizes = sizes or [other for other in same_pins if other.family == cell.family]
    if sizes:
        target = min(sizes, key=lambda other: (other.size, other.area))
        if all(table(target, pin) == table(cell, pin) for pin in cell.outputs):
            return ("swap", target.name)

    # Another allowed cell with the same pins and function, such as a buffer for a delay cell
    alike = [other for other in same_pins
             if all(kit.truth_table(cell.inputs, other.outputs[pin]) == table(cell, pin) for pin in cell.outputs)]
    if alike:
        return ("swap", min(alike, key=lambda other: other.area).name)

    # The allowed complement and an inverter. The complement's pins may be named apart (C for
    # C1), so they are also tried in the order Liberty lists them.
    inverter = master("INV", "x1", cell.flavour)
    if len(cell.outputs) == 1 and inverter in allowed:
        (output,) = cell.outputs
        found = []
        for other in allowed.values():
            if (other.flavour != cell.flavour or other.sequential or len(other.outputs) != 1
                    or len(other.inputs) != len(cell.inputs)):
                continue
            (other_output,) = other.outputs
            mappings = [dict(zip(other.inputs, cell.inputs))]
            if sorted(other.inputs) == sorted(cell.inputs):
                mappings.insert(0, {pin: pin for pin in other.inputs})
            for mapping in mappings:
                parts = [(other.name, {**{pin: f"@{source}" for pin, source in mapping.items()},
                                       other_output: "complement"}),
                         (inverter, {"A": "complement", "Y": f"@{output}"})]
                if replacement_table(cell, parts, cells)[output] == table(cell, output):
                    found.append((other.area, other.name, parts))
                    break
        if found:
            return ("cells", min(found)[2])

    if cell.family in DECOMPOSED:
        parts = [(master(family, size, cell.flavour), pins) for family, size, pins in DECOMPOSED[cell.family]]
        for name, _ in parts:
            if name not in allowed:
                raise SystemExit(f"{cell.name}: replacement cell {name} is not allowed")
        check_replacement(cell, parts, cells)
        return ("cells", parts)

    raise SystemExit(f"{cell.name}: no allowed replacement")


def tcl_recipe(recipe):
    kind, body = recipe
    if kind == "swap":
        return f"swap {body}"
    parts = " ".join("{" + name + " {" + " ".join(f"{pin} {net}" for pin, net in pins.items()) + "}}"
                     for name, pins in body)
    return f"cells {{{parts}}}"


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    cells = kit.kit_cells("SS")
    banned = {name: cell for name, cell in cells.items() if barred(cell)}
    allowed = {name: cell for name, cell in cells.items() if name not in banned and cell.has_drive}
    sources = " ".join(os.path.basename(path) for path in kit.liberty_files("SS"))

    with open(os.path.join(out_dir, "exclusion.txt"), "w") as out:
        out.write(f"# Generated by flow/tech/exclusion.py from {kit.platform_dir()}/lib/NLDM\n")
        for name in sorted(banned):
            out.write(name + "\n")

    with open(os.path.join(out_dir, "remap.tcl"), "w") as out:
        out.write("# Generated by flow/tech/exclusion.py: the replacement of each barred master\n")
        for name in sorted(banned):
            out.write(f"dict set ::kit_remap {name} {{{tcl_recipe(remap(banned[name], cells, allowed))}}}\n")

    # Families by flavour
    families = collections.defaultdict(list)
    for cell in cells.values():
        if cell.family and cell.has_drive:
            families[(cell.flavour, cell.family)].append(cell)
    with open(os.path.join(out_dir, "families.txt"), "w") as out:
        out.write("# Generated by flow/tech/exclusion.py: flavour family sizes allowed_sizes\n")
        for (flavour, family), members in sorted(families.items()):
            sizes = sorted({member.size for member in members})
            kept = sorted({member.size for member in members if member.name not in banned})
            out.write(f"{flavour} {family} {','.join(f'{size:g}' for size in sizes)} "
                      f"{','.join(f'{size:g}' for size in kept) or '-'}\n")

    for flavour in ("L", "SL", "R"):
        logic = [family for (vt, family) in families if vt == flavour
                 and not any(member.sequential for member in families[(vt, family)])]
        below = [family for family in logic if all(member.name in banned for member in families[(flavour, family)])]
        print(f"exclusion {kit.FLAVOURS[flavour]}: {len(below)} of {len(logic)} combinational families only below x1: "
              f"{' '.join(sorted(below))}")
    print(f"exclusion: {len(banned)} barred masters of {len(cells)} in {sources}")


if __name__ == "__main__":
    main()
