#!/usr/bin/env python3
"""Point a copied design.json at the copy's own sources."""
import json
import sys
from pathlib import Path

root = Path(sys.argv[1])
design = json.loads((root / "design.json").read_text())
print(f"eco_design: rewriting {root / 'design.json'}")

# Prefix every source, bench file, data folder and model with the copy
design["files"] = [f"{root}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{root}/{name}" for name in bench["files"]]
bench["inc"] = [f"{root}/{name}" for name in bench["inc"]]
bench["data"] = [f"{root}/{name}" for name in bench["data"]]
design["inc"] = [f"{root}/{name}" for name in design["inc"]]
design["model"] = f"{root}/{design['model']}"

# The bench runs from the project's root, where tests/cases holds the released cases, so name the copy's
# regenerated cases in every run
cases = f"{root}/tests/cases"
if cases not in bench["data"]:
    sys.exit(f"eco_design: {cases} is not a data folder of the bench")
bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

(root / "design.json").write_text(json.dumps(design, indent=2) + "\n")
