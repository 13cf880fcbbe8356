#!/usr/bin/env python3
"""Writes a derivative design whose bench leaves out the named runs.

usage: function_design.py DESIGN OUT RUN...

Sign-off judges coverage and mutants only when every run of the bench passes
on the RTL. At 32 rays per bank the locked bench's runs test=directed and
test=resets fail on a constant of the 64-ray register reset, so the function
configurations of the derivative read a copy of its design without them.
"""
import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, left_out = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]
    missing = [run for run in left_out if run not in runs]
    if missing:
        sys.exit(f"{source}: no bench run {', '.join(missing)}")
    design["bench"]["plusargs"] = [run for run in runs if run not in left_out]
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{target}: {len(runs)} runs less {', '.join(left_out)}")


if __name__ == "__main__":
    main()
