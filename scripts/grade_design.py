"""Design description of the faster grade's copy of the sources, at the grade's clock period.

Usage: grade_design.py SOURCE PERIOD_NS [--root]
Without --root the paths stay relative to SOURCE, for the make that builds inside the copy; with --root
they are taken from the project's root, for the sign-off command, and the bench is told where the
copy's cases lie.
"""
import argparse
import json
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="folder of the copy, with its design.json")
parser.add_argument("period_ns", type=float, help="period of every clock of the grade")
parser.add_argument("--root", action="store_true", help="paths from the project's root")
parser.add_argument("--sdc", action="append", help="the grade's own constraints, from the project's root (with --root)")
args = parser.parse_args()

design = json.load(open(os.path.join(args.source, "design.json")))
if not design["clocks"]:
    raise SystemExit("grade_design.py: the design description has no clock")
for clock in design["clocks"]:
    clock["period_ns"] = args.period_ns
    clock["target_ns"] = args.period_ns

if args.root:
    def moved(path):
        return os.path.join(args.source, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["defines"] = bench.get("defines", []) + ['CASE_DIR="%s"' % moved("tests/cases")]
    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = args.sdc or [moved(path) for path in design["flow"]["sdc"]]

print(json.dumps(design, indent=2))
