"""Short excerpts of the sign-off runs of one make signoff, for runs/signoff_excerpts.rst.

Reads the log of a make signoff run and keeps, for each configuration, the result lines of
the checks named below, the fail lines under them, and the verdict. The header names the
commit; nothing else is added. A log without a finished run of every configuration fails.

Usage: signoff_excerpts.py MAKE_SIGNOFF_LOG COMMIT > runs/signoff_excerpts.rst
       signoff_excerpts.py MAKE_SIGNOFF_1200_LOG COMMIT 1200 > runs/signoff_excerpts_1200.rst
       signoff_excerpts.py MAKE_SIGNOFF_METALFIX_LOG COMMIT metalfix "a working build" \
           > runs/signoff_excerpts_metalfix.rst
       signoff_excerpts.py MAKE_SIGNOFF_R32_LOG COMMIT r32 > runs/signoff_excerpts_r32.rst
A grade's run (make signoff-GRADE) has the three configurations NAME_GRADE, and so has the
32-ray derivative's (make signoff-r32); the metal fix's run (make signoff-metalfix) has the four
NAME_metalfix. The last word names where it ran (default: a clean checkout).
"""
import re
import sys

CHECKS = ("bench", "mutants", "equiv", "crossings", "slack", "clocks", "electrical", "frozen",
          "routing", "drc", "lvs", "ir", "goals", "levels", "faults", "record")
NAMES = ("hitbuf_bank", "hitbuf_anyhit", "hitbuf", "hitbuf_revb")


# A fail line names its log by the absolute path of the build folder, which is a link to a cache
# folder of the machine that ran it; the excerpt names it under build/ instead.
BUILD_PATH = re.compile(r"/(?:[^\s/]+/)+?(?=signoff(?:_[a-z0-9]+)?/)")


def main():
    log_path, commit = sys.argv[1:3]
    grade = sys.argv[3] if len(sys.argv) > 3 else ""
    where = sys.argv[4] if len(sys.argv) > 4 else "a clean checkout"
    names = NAMES
    target = "make signoff"
    title = "Sign-off report excerpts"
    if grade == "metalfix":
        names = tuple(f"{name}_metalfix" for name in NAMES)
        target = "make signoff-metalfix"
        title = "Sign-off report excerpts, metal fix"
    elif grade:
        names = tuple(f"{name}_{grade}" for name in NAMES if name != "hitbuf_revb")
        target = f"make signoff-{grade}"
        title = f"Sign-off report excerpts, {grade} grade"
        if grade == "r32":
            title = "Sign-off report excerpts, derivative r32"
    runs = {}
    current = None
    keep_fails = False
    lines = open(log_path, errors="replace").read().splitlines()
    for line in lines:
        start = re.match(r"signoff \S+: (\S+) \(block", line)
        if start:
            current = start.group(1)
            runs[current] = []
            continue
        if current is None:
            continue
        result = re.match(r"(PASS|FAIL|OPEN|N/A|ERROR)\s+(\S+)\s", line)
        if result and result.group(2) in CHECKS:
            runs[current].append("   " + line.rstrip())
            keep_fails = result.group(1) in ("FAIL", "OPEN", "ERROR")
            continue
        if re.match(r"\s+fail ", line) and runs[current] and keep_fails:
            line = BUILD_PATH.sub("build/", line.rstrip())
            runs[current].append("   " + re.sub(r" \[open: .*\]$", " [open: see signoff/pending]", line))
            continue
        if line.startswith("SIGNOFF "):
            runs[current].append("   " + line.rstrip())
            current = None
    missing = [name for name in names if name not in runs or not runs[name] or not runs[name][-1].strip().startswith("SIGNOFF ")]
    if missing:
        sys.exit(f"signoff excerpts: no complete run of {', '.join(missing)} in {log_path}")
    print(title)
    print("=" * len(title))
    print()
    print(f"Lines from one ``{target}`` on {where} of commit {commit}, written by")
    print("``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.")
    print("Each run's figures are in ``runs/signoff.csv``.")
    for name in names:
        print()
        print(name)
        print("-" * len(name))
        print()
        print("::")
        print()
        for line in runs[name]:
            print(line)


if __name__ == "__main__":
    main()
