"""Holds a placed database and the flow settings to the floorplan and scan targets.

Run as: openroad -python -exit flow/check_floorplan.py DATABASE [flow/config.mk]
"""
import re
import sys

import odb

PORT_SIDES = [
    (r"^tx_", "west"),
    (r"^(rx|clean)_", "east"),
    (r"^(ahb_|scan_|clk$|hclk$|rst_n$|hresetn$)", "south"),
]
MACRO_ORIENTATIONS = {"R0", "MY"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def side_of(box, die):
    x0, y0, x1, y1 = box
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return "inside"


def through_buffers(net):
    """Nets reached from net through repair and port buffers, net included."""
    reached = [net]
    for current in reached:
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and re.match(r"^(BUF|HB)", master):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None and output not in reached and len(reached) < 64:
                    reached.append(output)
    return reached


def check(db_path, settings):
    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    failures = []

    # Utilization: cells, taps and macros over the core
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
        if master.isBlock():
            macros.append(inst)
        else:
            cells.append(inst)
    utilization = 100.0 * used / core_area
    low = float(settings["CHECK_UTIL_MIN"])
    high = float(settings["CHECK_UTIL_MAX"])
    print(f"utilization {utilization:.1f}% (band {low:g} to {high:g}%)")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside {low:g} to {high:g}%")

    # Macros: orientation, grid, keep-out
    halo = round(float(settings["MACRO_HALO"]) * units)
    grid = block.getTech().getManufacturingGrid()
    keep_outs = []
    for inst in macros:
        name = inst.getName()
        orientation = inst.getOrient()
        if orientation not in MACRO_ORIENTATIONS:
            failures.append(f"macro {name} has orientation {orientation}")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            failures.append(f"macro {name} is off the manufacturing grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
        x0, y0, x1, y1 = box_of(inst.getBBox())
        keep_outs.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    print(f"macros {len(macros)}")
    intruders = 0
    for inst in cells:
        box = box_of(inst.getBBox())
        for name, keep_out in keep_outs:
            if overlaps(box, keep_out):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"cell {inst.getName()} lies in the keep-out of {name}")
    if intruders > 5:
        failures.append(f"{intruders} cells in macro keep-outs in all")

    # Pins by interface
    die = box_of(block.getDieArea())
    misplaced = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((side for pattern, side in PORT_SIDES if re.search(pattern, name)), None)
        pins = bterm.getBPins()
        if not pins:
            failures.append(f"port {name} has no pin")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                side = side_of(box_of(shape), die)
                if expected and side != expected:
                    misplaced += 1
                    failures.append(f"port {name} is on the {side} edge, not the {expected}")
                if layer not in SIGNAL_LAYERS:
                    failures.append(f"port {name} is on {layer}")
    print(f"ports {len(block.getBTerms())}, {misplaced} on a wrong edge")

    # Routing layers in the settings
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIN_LAYER_HOR", "PIN_LAYER_VER"):
        if settings.get(key) not in SIGNAL_LAYERS:
            failures.append(f"{key} = {settings.get(key)} is not one of M1 to M7")

    # Scan chains from scan_in to scan_out
    scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDF")}
    chains = int(settings["SCAN_CHAINS"])
    sync_first = re.compile(settings["SCAN_SYNC_FIRST"])
    stitched = set()
    complete = 0
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        last = None
        while net is not None:
            inputs = [iterm for reached in through_buffers(net) for iterm in reached.getITerms()
                      if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in scan_flops]
            if len(inputs) != 1:
                break
            flop = inputs[0].getInst()
            if flop.getName() in stitched:
                failures.append(f"scan chain {chain} loops at {flop.getName()}")
                break
            stitched.add(flop.getName())
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        ends = net is not None and any(b.getName() == f"scan_out[{chain}]"
                                       for reached in through_buffers(net) for b in reached.getBTerms())
        if ends and length:
            complete += 1
            if sync_first.search(last.getName()):
                failures.append(f"scan chain {chain} ends on synchronizer stage {last.getName()}")
        print(f"scan chain {chain}: {length} flops, {'reaches' if ends else 'does not reach'} scan_out")
    if complete != chains:
        failures.append(f"{complete} complete scan chains, not {chains}")
    missing = len(scan_flops - stitched)
    if missing:
        failures.append(f"{missing} scan flops on no chain")
    plain = [inst.getName() for inst in cells if re.match(r"^DFF", inst.getMaster().getName())]
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    return failures


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("-")]
    db_path = arguments[0]
    settings = read_settings(arguments[1] if len(arguments) > 1 else "flow/config.mk")
    failures = check(db_path, settings)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check", "failed" if failures else "passed")
    sys.exit(1 if failures else 0)


main()
