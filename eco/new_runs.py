"""Writes a design file whose bench keeps only the runs that a changed design file adds."""
import json
import sys

base = json.load(open(sys.argv[1]))
changed = json.load(open(sys.argv[2]))

runs = [run for run in changed["bench"]["plusargs"] if run not in base["bench"]["plusargs"]]
if not runs:
    sys.exit(f"{sys.argv[2]} adds no bench run to {sys.argv[1]}")

changed["bench"]["plusargs"] = runs
json.dump(changed, sys.stdout, indent=2)
print()
