#!/usr/bin/env python3
"""Design file of a patched copy, with its paths taken from the project's root."""
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
out = Path(sys.argv[2])
design = json.loads((copy / "design.json").read_text())


def moved(path):
    return str(copy / path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not Path(path).is_file():
        sys.exit("patched design: no file %s" % path)
out.write_text(json.dumps(design, indent=2) + "\n")
