"""Read-back of the block's GDS in KLayout"""
import sys

import klayout.db as db

stream, port_list, design = sys.argv[1:4]

with open(port_list) as lines:
    fields = {line.split()[0]: line.split()[1:] for line in lines if line.strip()}
die_width, die_height = (float(value) for value in fields["die"])
instances = int(fields["instances"][0])

layout = db.Layout()
layout.read(stream)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"FAIL {stream} has the top cells {tops}")

# The stream places every via as a cell of its own, named VIA_*
top = layout.top_cell()
box = top.dbbox()
placed = sum(1 for inst in top.each_inst() if not layout.cell(inst.cell_index).name.startswith("VIA_"))
failures = []
if box.left < -0.001 or box.bottom < -0.001 or box.right > die_width + 0.001 or box.top > die_height + 0.001:
    failures.append(f"shapes reach {box}, outside the die of {die_width} x {die_height} um")
if placed != instances:
    failures.append(f"{placed} cell placements against {instances} instances in the database")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"gds {design}: one top cell, {placed} cell placements as in the database, {layout.cells()} cells, inside the die")
