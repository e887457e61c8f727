#!/usr/bin/env python3
# Bad input for the design description check: a derivative's description with its last bench run dropped

import json
import sys

source, target = sys.argv[1:]
with open(source) as handle:
    design = json.load(handle)
dropped = design["bench"]["plusargs"].pop()
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
print(f"drop_plusarg: {target} without the run {dropped}")
