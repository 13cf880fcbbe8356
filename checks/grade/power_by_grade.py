import argparse
import json
import os
import re
import sys

LEVELS = ("hitbuf_bank", "hitbuf_anyhit", "hitbuf")


def figures_of(report_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        return None, f"{report_path}: {error}"
    figures = report.get("figures", {})
    power = figures.get("power_mw")
    macros = figures.get("macro_power_mw")
    if power is None or macros is None:
        return None, f"{report_path}: no power figure ({report.get('verdict')})"

    # the clock that the workload ran, as the power check read it
    clock = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"runs clk at ([0-9.]+) ns", item.get("text", ""))
        if match:
            clock = float(match.group(1))
    if clock is None:
        return None, f"{report_path}: no workload clock in its power check"
    return {"power": power, "cells": power - macros, "clock": clock}, None


def main():
    parser = argparse.ArgumentParser(description="power per level of the release and a speed grade")
    parser.add_argument("release_runs", help="folder of the release's sign-off runs, one per level")
    parser.add_argument("grade_runs", help="folder of the grade's sign-off runs, LEVEL_GRADE each")
    parser.add_argument("grade", help="the grade's name, 1200")
    args = parser.parse_args()

    rows = []
    problems = []
    for level in LEVELS:
        release, problem = figures_of(os.path.join(args.release_runs, level, "report.json"))
        if problem:
            problems.append(problem)
        grade, problem = figures_of(os.path.join(args.grade_runs, f"{level}_{args.grade}", "report.json"))
        if problem:
            problems.append(problem)
        rows.append((level, release, grade))

    print(f"{'level':15} {'release clk':>11} {'mW':>8} {'cells mW':>9}   {'grade clk':>11} {'mW':>8} {'cells mW':>9}   {'ratio':>5}")
    for level, release, grade in rows:
        columns = []
        for run in (release, grade):
            if run:
                columns.append(f"{run['clock']:8.3f} ns {run['power']:8.2f} {run['cells']:9.2f}")
            else:
                columns.append(f"{'missing':>11} {'':8} {'':9}")
        ratio = f"{grade['power'] / release['power']:5.2f}" if release and grade else ""
        print(f"{level:15} {columns[0]}   {columns[1]}   {ratio:>5}")
    print("cells: the level's own standard cells; the rest is its macros, the register files at their")
    print("Liberty power and, at the top, each partition at its own run's power")
    for problem in problems:
        print(f"power by grade: MISS: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
