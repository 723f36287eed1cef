#!/usr/bin/env python3
"""design.json of a patched source copy, with its paths given from the checkout's root."""

import json
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads((source / "design.json").read_text())
prefix = f"{source}/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
out.write_text(json.dumps(design, indent=2))
