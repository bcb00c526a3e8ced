import json
import sys

source, target, folder = sys.argv[1:4]
runs = sys.argv[4:]

design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# The bench allows twelve runs, so the full-scale run takes the place of a repeated seed.
plusargs = design["bench"]["plusargs"]
for run in runs:
    dropped, added = run.split("=>")
    dropped = dropped.strip()
    if dropped not in plusargs:
        sys.exit(f"design.py: no run '{dropped}' in {source}")
    plusargs[plusargs.index(dropped)] = added.strip()

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
