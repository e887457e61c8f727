#!/usr/bin/env python3
# Bad input for the seed regression: the block's design description with one more bench run, whose
# test name the bench does not know, so that the bench stops with BENCH FAIL

import json
import sys

source, target = sys.argv[1:]
with open(source) as handle:
    design = json.load(handle)
design["bench"]["plusargs"].append("+test=no_such_run")
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
print(f"failing_run: {target} with the run +test=no_such_run")
