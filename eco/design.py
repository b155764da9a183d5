"""Writes the ECO's design description and bench configuration beside its patched sources."""

import json
import sys
import tomllib

folder = sys.argv[1]

with open("design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
design["bench"]["inc"] = [f"{folder}/{path}" for path in design["bench"]["inc"]]
with open(f"{folder}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)

# The bench needs only the limits, the design and the macro models of the frozen configuration
with open("signoff/rde.toml", "rb") as handle:
    frozen = tomllib.load(handle)
lines = [f'include = "{frozen["include"]}"', 'name = "rde_eco"', f'design = "{folder}/design.json"']
for macro in frozen["macro"]:
    models = ", ".join(f'"{path}"' for path in macro["model"])
    lines += ["", "[[macro]]", f'name = "{macro["name"]}"', f"model = [{models}]"]
with open(f"{folder}/bench.toml", "w") as handle:
    handle.write("\n".join(lines) + "\n")
