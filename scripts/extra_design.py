# the design description with the runs of the sign-off configuration's extra benches in place of its own
# usage: extra_design.py DESIGN_JSON CONFIG_TOML > OUT
import json
import sys
import tomllib

design = json.load(open(sys.argv[1]))
extras = tomllib.load(open(sys.argv[2], "rb")).get("extra_bench", [])
if len(extras) != 1:
    sys.exit(f"extra_design: {len(extras)} extra benches in {sys.argv[2]}, this script takes one")

extra = extras[0]
design["bench"]["top"] = extra["top"]
design["bench"]["files"] = extra["files"]
design["bench"]["plusargs"] = extra["plusargs"]
json.dump(design, sys.stdout, indent=2)
print()
