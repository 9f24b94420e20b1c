#!/usr/bin/env python3
"""Write rtl/solver.sv from solver.sv.in and the program that schedule.py places."""
import subprocess
import sys
import tempfile
from pathlib import Path

here = Path(__file__).resolve().parent
with tempfile.TemporaryDirectory() as work:
    program = Path(work) / "program.svh"
    out = subprocess.run([sys.executable, str(here / "schedule.py"), str(program)],
                         capture_output=True, text=True, check=True).stdout
    slots = int(out.split()[3])
    text = (here / "solver.sv.in").read_text()
    text = text.replace("@SLOTS@", str(slots)).replace("@PROGRAM@\n", program.read_text())
Path(sys.argv[1]).write_text(text)
print(out.splitlines()[0])
