"""Design description of a patched copy of the sources, with its paths taken from the project's root."""
import json
import os
import sys

source = sys.argv[1]
design = json.load(open(os.path.join(source, "design.json")))


def moved(path):
    return os.path.join(source, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
# The bench runs from the project's root, so it is told where the copy's cases lie
bench["defines"] = bench.get("defines", []) + ['CASE_DIR="%s"' % moved("tests/cases")]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
