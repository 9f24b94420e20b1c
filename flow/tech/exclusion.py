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


# Faster replacements for the families whose default needs an extra stage. Each keeps the
# latest inputs of an instance one gate from its output, so the remap can choose between them by
# the slack at the instance's pins. Symmetric inputs are permuted below.
ALTERNATIVES = {
    # The full adder's CON is MAJI, and SN stays open
    "MAJI": [[("FA", "x1", {"A": "@A", "B": "@B", "CI": "@C", "CON": "@Y"})],
             [("OR2", "x2", {"A": "@A", "B": "@B", "Y": "either"}),
              ("AND2", "x2", {"A": "@A", "B": "@B", "Y": "both"}),
              ("AOI21", "x1", {"A1": "@C", "A2": "either", "B": "both", "Y": "@Y"})]],
    "NAND4": [[("AND2", "x2", {"A": "@C", "B": "@D", "Y": "and_term"}),
               ("NAND3", "x1", {"A": "@A", "B": "@B", "C": "and_term", "Y": "@Y"})],
              [("AND3", "x1", {"A": "@B", "B": "@C", "C": "@D", "Y": "and_term"}),
               ("NAND2", "x1", {"A": "@A", "B": "and_term", "Y": "@Y"})]],
    "NAND5": [[("AND3", "x1", {"A": "@C", "B": "@D", "C": "@E", "Y": "and_term"}),
               ("NAND3", "x1", {"A": "@A", "B": "@B", "C": "and_term", "Y": "@Y"})],
              [("AND4", "x1", {"A": "@B", "B": "@C", "C": "@D", "D": "@E", "Y": "and_term"}),
               ("NAND2", "x1", {"A": "@A", "B": "and_term", "Y": "@Y"})]],
    "NOR4": [[("OR2", "x2", {"A": "@C", "B": "@D", "Y": "or_term"}),
              ("NOR3", "x1", {"A": "@A", "B": "@B", "C": "or_term", "Y": "@Y"})],
             [("OR3", "x1", {"A": "@B", "B": "@C", "C": "@D", "Y": "or_term"}),
              ("NOR2", "x1", {"A": "@A", "B": "or_term", "Y": "@Y"})]],
    "NOR5": [[("OR3", "x1", {"A": "@C", "B": "@D", "C": "@E", "Y": "or_term"}),
              ("NOR3", "x1", {"A": "@A", "B": "@B", "C": "or_term", "Y": "@Y"})],
             [("OR4", "x1", {"A": "@B", "B": "@C", "C": "@D", "D": "@E", "Y": "or_term"}),
              ("NOR2", "x1", {"A": "@A", "B": "or_term", "Y": "@Y"})]],
    "OAI211": [[("OR2", "x2", {"A": "@A1", "B": "@A2", "Y": "or_term"}),
                ("NAND3", "x1", {"A": "or_term", "B": "@B", "C": "@C", "Y": "@Y"})],
               [("AND2", "x2", {"A": "@B", "B": "@C", "Y": "and_term"}),
                ("OAI21", "x1", {"A1": "@A1", "A2": "@A2", "B": "and_term", "Y": "@Y"})]],
    "OAI221": [[("OR2", "x2", {"A": "@A1", "B": "@A2", "Y": "or_a"}),
                ("OR2", "x2", {"A": "@B1", "B": "@B2", "Y": "or_b"}),
                ("NAND3", "x1", {"A": "or_a", "B": "or_b", "C": "@C", "Y": "@Y"})],
               [("OA21", "x2", {"A1": "@B1", "A2": "@B2", "B": "@C", "Y": "or_and"}),
                ("OAI21", "x1", {"A1": "@A1", "A2": "@A2", "B": "or_and", "Y": "@Y"})],
               [("OA22", "x2", {"A1": "@A1", "A2": "@A2", "B1": "@B1", "B2": "@B2", "Y": "or_and"}),
                ("NAND2", "x1", {"A": "or_and", "B": "@C", "Y": "@Y"})]],
    "OAI31": [[("OR2", "x2", {"A": "@A2", "B": "@A3", "Y": "or_term"}),
               ("OAI21", "x1", {"A1": "@A1", "A2": "or_term", "B": "@B", "Y": "@Y"})],
              [("OR3", "x1", {"A": "@A1", "B": "@A2", "C": "@A3", "Y": "or_term"}),
               ("NAND2", "x1", {"A": "or_term", "B": "@B", "Y": "@Y"})]],
    "AOI31": [[("AND2", "x2", {"A": "@A2", "B": "@A3", "Y": "and_term"}),
               ("AOI21", "x1", {"A1": "@A1", "A2": "and_term", "B": "@B", "Y": "@Y"})],
              [("AND3", "x1", {"A": "@A1", "B": "@A2", "C": "@A3", "Y": "and_term"}),
               ("NOR2", "x1", {"A": "and_term", "B": "@B", "Y": "@Y"})]],
    "AOI32": [[("AND2", "x2", {"A": "@A2", "B": "@A3", "Y": "and_term"}),
               ("AOI22", "x1", {"A1": "@A1", "A2": "and_term", "B1": "@B1", "B2": "@B2", "Y": "@Y"})],
              [("AND3", "x1", {"A": "@A1", "B": "@A2", "C": "@A3", "Y": "and_term"}),
               ("AOI21", "x1", {"A1": "@B1", "A2": "@B2", "B": "and_term", "Y": "@Y"})]],
    "OAI32": [[("OR2", "x2", {"A": "@A2", "B": "@A3", "Y": "or_term"}),
               ("OAI22", "x1", {"A1": "@A1", "A2": "or_term", "B1": "@B1", "B2": "@B2", "Y": "@Y"})]],
    "AOI33": [[("AND2", "x2", {"A": "@A2", "B": "@A3", "Y": "and_a"}),
               ("AND2", "x2", {"A": "@B2", "B": "@B3", "Y": "and_b"}),
               ("AOI22", "x1", {"A1": "@A1", "A2": "and_a", "B1": "@B1", "B2": "and_b", "Y": "@Y"})]],
    "OAI33": [[("OR2", "x2", {"A": "@A2", "B": "@A3", "Y": "or_a"}),
               ("OR2", "x2", {"A": "@B2", "B": "@B3", "Y": "or_b"}),
               ("OAI22", "x1", {"A1": "@A1", "A2": "or_a", "B1": "@B1", "B2": "or_b", "Y": "@Y"})]],
    "AOI311": [[("AND2", "x2", {"A": "@A2", "B": "@A3", "Y": "and_term"}),
                ("AOI211", "x1", {"A1": "@A1", "A2": "and_term", "B": "@B", "C": "@C", "Y": "@Y"})]],
    "AOI321": [[("AND2", "x2", {"A": "@A2", "B": "@A3", "Y": "and_term"}),
                ("AOI221", "x1", {"A1": "@A1", "A2": "and_term", "B1": "@B1", "B2": "@B2", "C": "@C",
                                  "Y": "@Y"})]],
    "AOI322": [[("AND2", "x2", {"A": "@A2", "B": "@A3", "Y": "and_a"}),
                ("AND2", "x2", {"A": "@C1", "B": "@C2", "Y": "and_c"}),
                ("AOI221", "x1", {"A1": "@A1", "A2": "and_a", "B1": "@B1", "B2": "@B2", "C": "and_c",
                                  "Y": "@Y"})]],
    "AOI222": [[("AND2", "x2", {"A": "@C1", "B": "@C2", "Y": "and_term"}),
                ("AOI221", "x1", {"A1": "@A1", "A2": "@A2", "B1": "@B1", "B2": "@B2", "C": "and_term",
                                  "Y": "@Y"})]],
    "OAI222": [[("OA22", "x2", {"A1": "@B1", "A2": "@B2", "B1": "@C1", "B2": "@C2", "Y": "or_and"}),
                ("OAI21", "x1", {"A1": "@A1", "A2": "@A2", "B": "or_and", "Y": "@Y"})]],
    # One gate with B on two pins, (A1 + A2) B + C = A1 B + A2 B + C
    "O2A1O1I": [[("AOI221", "x1", {"A1": "@A1", "A2": "@B", "B1": "@A2", "B2": "@B", "C": "@C", "Y": "@Y"})]],
    "A2O1A1I": [[("AND2", "x2", {"A": "@A1", "B": "@A2", "Y": "and_term"}),
                 ("OAI21", "x1", {"A1": "and_term", "A2": "@B", "B": "@C", "Y": "@Y"})]],
    # (A1 A2 + B) C + D = (A1 A2) C + B C + D
    "A2O1A1O1I": [[("AND2", "x2", {"A": "@A1", "B": "@A2", "Y": "and_term"}),
                   ("AOI221", "x1", {"A1": "and_term", "A2": "@C", "B1": "@B", "B2": "@C", "C": "@D",
                                     "Y": "@Y"})]],
}

# Delay model of a replacement, per input of the barred cell: the gates from that input to the
# output at a typical input slew and load, plus the cost of the input's capacitance to the gate
# that drives it and of the output slew to the gate that it drives
SLEW_IN = 30.0
LOAD_OUT = 2.0
WIRE_LOAD = 0.5
DRIVER_PS_PER_FF = 5.0
SLEW_COST = 0.3
# Permutations of symmetric inputs are tried up to this many inputs
PERMUTED_INPUTS = 5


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
                        if output not in pins:
                            continue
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


def recipe_costs(parts, timing):
    # Cost from each input of the barred cell (@pin) to its output, or None without tables
    if any(name not in timing for name, _ in parts):
        return None
    loads = collections.defaultdict(float)
    for name, pins in parts:
        for pin, net in pins.items():
            if pin in timing[name].capacitance:
                loads[net] += timing[name].capacitance[pin]
    sources = sorted(net for net in loads if net.startswith("@"))
    costs = {}
    for source in sources:
        arrival = {source: (0.0, SLEW_IN)}
        done = set()
        pending = list(parts)
        while pending:
            ready = [part for part in pending
                     if all(net.startswith("@") or net in done
                            for pin, net in part[1].items() if pin in timing[part[0]].capacitance)]
            if not ready:
                raise SystemExit(f"{parts}: replacement has a loop")
            for part in ready:
                name, pins = part
                cell = timing[name]
                pending.remove(part)
                done.update(net for pin, net in pins.items() if pin not in cell.capacitance)
                for (output, related), arc in cell.arcs.items():
                    if output not in pins or related not in pins or pins[related] not in arrival:
                        continue
                    net = pins[output]
                    load = LOAD_OUT if net.startswith("@") else loads[net] + WIRE_LOAD
                    time, slew = arrival[pins[related]]
                    delay, out_slew = kit.arc_delay(arc, slew, load)
                    if net not in arrival or arrival[net][0] < time + delay:
                        arrival[net] = (time + delay, out_slew)
        ends = [value for net, value in arrival.items() if net.startswith("@") and net != source]
        if not ends:
            continue
        time, slew = max(ends)
        costs[source[1:]] = time + DRIVER_PS_PER_FF * loads[source] + SLEW_COST * slew
    return costs


def automorphisms(cell):
    # Input permutations that keep every output's function
    if len(cell.inputs) > PERMUTED_INPUTS:
        return [dict(zip(cell.inputs, cell.inputs))]
    found = []
    tables = {pin: table(cell, pin) for pin in cell.outputs}
    for order in itertools.permutations(cell.inputs):
        mapping = dict(zip(cell.inputs, order))
        parts = [(cell.name, {**{pin: f"@{mapping[pin]}" for pin in cell.inputs},
                              **{pin: f"@{pin}" for pin in cell.outputs}})]
        if replacement_table(cell, parts, {cell.name: cell}) == tables:
            found.append(mapping)
    return found


def choices(cell, cells, allowed, default, timing):
    # Every replacement of a barred cell with its cost against the barred cell at each input
    if default[0] != "cells" or cell.name not in timing or len(cell.outputs) != 1:
        return []
    own = recipe_costs([(cell.name, {**{pin: f"@{pin}" for pin in cell.inputs},
                                      **{pin: f"@{pin}" for pin in cell.outputs}})], timing)
    templates = [default[1]]
    for template in ALTERNATIVES.get(cell.family, []):
        parts = [(master(family, size, cell.flavour), pins) for family, size, pins in template]
        if all(name in allowed for name, _ in parts):
            templates.append(parts)
    found = {}
    for parts in templates:
        for mapping in automorphisms(cell):
            moved = [(name, {pin: f"@{mapping[net[1:]]}" if net[1:] in mapping else net
                             for pin, net in pins.items()}) for name, pins in parts]
            check_replacement(cell, moved, cells)
            costs = recipe_costs(moved, timing)
            if costs is None or set(costs) != set(own):
                continue
            penalty = tuple(round(costs[pin] - own[pin], 1) for pin in cell.inputs)
            area = round(sum(cells[name].area for name, _ in moved), 5)
            key = (penalty, area)
            if key not in found:
                found[key] = moved
    return [(area, dict(zip(cell.inputs, penalty)), parts) for (penalty, area), parts in sorted(found.items())]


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

    recipes = {name: remap(banned[name], cells, allowed) for name in sorted(banned)}
    with open(os.path.join(out_dir, "remap.tcl"), "w") as out:
        out.write("# Generated by flow/tech/exclusion.py: the replacement of each barred master\n")
        for name, recipe in recipes.items():
            out.write(f"dict set ::kit_remap {name} {{{tcl_recipe(recipe)}}}\n")

    # Replacements to choose from by slack, for the flavours that the flow maps to
    needed = set()
    for name, recipe in recipes.items():
        cell = banned[name]
        if recipe[0] == "cells" and cell.flavour in ("L", "SL"):
            needed.add(name)
            needed.update(part for part, _ in recipe[1])
            for template in ALTERNATIVES.get(cell.family, []):
                needed.update(master(family, size, cell.flavour) for family, size, _ in template)
    timing = {}
    for path in kit.liberty_files("SS"):
        timing.update(kit.read_timing(path, needed))
    with open(os.path.join(out_dir, "choices.tcl"), "w") as out:
        out.write("# Generated by flow/tech/exclusion.py: area, slack cost per input in ps, cells\n")
        count = 0
        for name, recipe in recipes.items():
            options = choices(banned[name], cells, allowed, recipe, timing)
            if len(options) < 2:
                continue
            count += 1
            text = " ".join("{" + f"{area:g} {{{' '.join(f'{pin} {cost:g}' for pin, cost in penalty.items())}}} "
                            + "{" + tcl_recipe(("cells", parts))[7:-1] + "}}" for area, penalty, parts in options)
            out.write(f"dict set ::kit_choices {name} {{{text}}}\n")
    print(f"exclusion: {count} barred masters with replacements to choose from by slack")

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
