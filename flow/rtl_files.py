#!/usr/bin/env python3
import json
import sys
from pathlib import Path

design = Path("design.json")
if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    package = Path("rtl/dbb_pkg.sv")
    files = [str(package)] + sorted(str(path) for path in Path("rtl").glob("*.sv") if path != package)
missing = [name for name in files if not Path(name).exists()]
if missing:
    sys.exit("rtl_files: missing " + " ".join(missing))
print(" ".join(files))
