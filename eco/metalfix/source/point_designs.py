"""Points the copy's design files at the copy's sources.

signoff reads every path of a design file from the project's root, so the
copy's design.json and designs/*.json name their RTL, bench and model files
under the copy's folder. Paths to files that the copy does not hold (the
specification, flow settings, constraints) stay the base's.

usage: python3 point_designs.py COPY   (run from the project's root; COPY under it)
"""
import glob
import json
import os
import sys

COPIED = ("rtl/", "tb/", "model/", "protocol/", "tests/")


def point(path, copy):
    if path.startswith(COPIED) or path in ("tb", "rtl", "model"):
        return copy + "/" + path
    return path


def point_list(paths, copy):
    return [point(path, copy) for path in paths]


def main():
    copy = os.path.relpath(sys.argv[1])
    if copy.startswith(".."):
        sys.exit("point_designs.py: the copy must lie under the project's root: " + sys.argv[1])

    designs = [copy + "/design.json"] + sorted(glob.glob(copy + "/designs/*.json"))
    for name in designs:
        with open(name) as source:
            design = json.load(source)

        design["files"] = point_list(design["files"], copy)
        design["inc"] = point_list(design["inc"], copy)
        design["model"] = point(design["model"], copy)
        bench = design["bench"]
        for key in ("files", "inc", "data"):
            bench[key] = point_list(bench[key], copy)

        # every named file must exist, so a run never falls back on the base's
        named = design["files"] + bench["files"] + [design["model"]]
        missing = [path for path in named if not os.path.exists(path)]
        if missing:
            sys.exit("point_designs.py: %s names missing files: %s" % (name, " ".join(missing)))

        with open(name, "w") as target:
            json.dump(design, target, indent=2)
            target.write("\n")


main()
