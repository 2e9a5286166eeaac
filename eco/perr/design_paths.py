#!/usr/bin/env python3
"""Design file of the patched copy, with its paths from the project's root"""

import json
import sys

design_path, copy_folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))

# Point the RTL and bench sources into the copy. The plan, the layout
# settings and the constraints are those of 1.0.
design["files"] = [f"{copy_folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy_folder}/{path}" for path in design["bench"]["files"]]

json.dump(design, sys.stdout, indent=2)
print()
