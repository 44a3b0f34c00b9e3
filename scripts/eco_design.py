#!/usr/bin/env python3
import argparse
import json
import pathlib

parser = argparse.ArgumentParser(description="Design JSON of a patched copy of the sources, for the sign-off.")
parser.add_argument("--source", required=True, help="the patched copy, relative to the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The sign-off reads every path of the JSON from the project's root, wherever the JSON lies, and runs the
# bench from there too, so the copy's paths carry its folder and each run is pointed at its cases.
source = pathlib.PurePosixPath(args.source)
design = json.load(open(source / "design.json"))
design["files"] = [str(source / path) for path in design["files"]]
design["inc"] = [str(source / path) for path in design["inc"]]
design["model"] = str(source / design["model"])
bench = design["bench"]
bench["files"] = [str(source / path) for path in bench["files"]]
bench["inc"] = [str(source / path) for path in bench["inc"]]
bench["data"] = [str(source / path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={source / 'tests/cases'}" for run in bench["plusargs"]]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
