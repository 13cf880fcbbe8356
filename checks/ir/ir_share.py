"""Static IR drop of the whole hierarchy, split into the partitions' and the top's shares.

The sign-off command's ir check of the top takes each hardened partition's current at one node
of each of its M6 supply pins, the node nearest the partition's centre, which lies under the
middle M7 band; the M6 strap between the nearest landings and that node is one resistor that
carries the strap's whole current. The project judges the drop instead in two parts that add:

1. each partition's own sign-off run, fed only at the landing points of the top's M7 straps
   on its M6 pins ([power] sources of its configuration), judged by the command's ir check
   against the partition's share; this script reads its figure per rail;
2. the top's drop from the bumps to those landing points, by the layout tool's static
   analysis (checks/ir/top_drop.tcl), with the top's cells at their sign-off power and each
   partition drawing at each landing the current that its own run drew there.

Per rail, VDD and VSS apart: partition at most its limit, top at most its limit, and the
worst partition's drop plus the top's at most 2.5% of the supply (the requirements' budget
for the whole hierarchy). Anything missing or unreadable fails.

Usage: ir_share.py --top-db DB --top-signoff DIR --partition NAME=DIR ... --out DIR
"""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import landing_currents  # noqa: E402

HIERARCHY_LIMIT_PCT = 2.5
VOLTS = 0.7
NETS = ("VDD", "VSS")


# the layout tool's command, given by the make include that names the tools
PNR_COMMAND = []


def fail(message):
    print(f"ir share: FAIL: {message}")
    sys.exit(1)


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")


def limit_of(limits_path):
    value = read_toml(limits_path).get("limits", {}).get("ir_drop_pct")
    if value is None:
        fail(f"{limits_path}: no [limits] ir_drop_pct")
    return float(value)


def partition_figures(name, signoff_dir):
    """Power and per-rail drop of a partition's sign-off run."""
    report_path = os.path.join(signoff_dir, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{name}: {report_path}: {error}")
    power_mw = report.get("figures", {}).get("power_mw")
    ir = report.get("checks", {}).get("ir")
    if power_mw is None or ir is None:
        fail(f"{name}: {report_path} has no power figure or no ir check")
    notes = " ".join(ir.get("notes", []))
    if "power.sources" not in notes:
        fail(f"{name}: its ir run was not fed at power.sources ({notes})")
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        number = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and number:
            drops[match.group(1)] = float(number.group(1))
    for net in NETS:
        if net not in drops:
            fail(f"{name}: no ir figure for {net} in {report_path}")
    return power_mw / 1000.0, drops, ir.get("status")


def included_file(config_path, ending, what):
    """The one file of a kind that a partition's configuration includes."""
    included = read_toml(config_path).get("include", [])
    if isinstance(included, str):
        included = [included]
    paths = [path for path in included if path.endswith(ending)]
    if len(paths) != 1:
        fail(f"{config_path} includes no single {what}")
    return paths[0]


def landings_name(config_path):
    """File name of the landing points that a partition's configuration includes."""
    return os.path.basename(included_file(config_path, "_landings.toml", "landings file"))


def limits_path(config_path):
    """The limits that a partition's configuration includes; a derivative's configuration of a
    released partition includes the release's."""
    return included_file(config_path, ".limits.toml", "limits file")


def run_landings(top_db, out_dir):
    script = os.path.join(out_dir, "landings_run.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {top_db}\nset results {out_dir}\nsource checks/ir/landings.tcl\n")
    log = os.path.join(out_dir, "landings.log")
    with open(log, "w") as handle:
        result = subprocess.run([*PNR_COMMAND, "-exit", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"landings run exited {result.returncode}, see {log}")


def run_top(net, top_db, top_power, sinks, sources, out_dir, threads):
    env = dict(os.environ, IR_DB=top_db, IR_NET=net, IR_VOLTS=str(VOLTS), IR_TOP_POWER=top_power,
               IR_SINKS=sinks, IR_SOURCES=sources, IR_OUT=os.path.join(out_dir, net))
    log = os.path.join(out_dir, f"top_{net}.log")
    with open(log, "w") as handle:
        result = subprocess.run([*PNR_COMMAND, "-threads", str(threads), "-exit", "checks/ir/top_drop.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        fail(f"top analysis of {net} exited {result.returncode}, see {log}")
    text = open(log).read()
    percent = re.search(r"Percentage drop\s*:\s*([0-9.eE+-]+) %", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+) V", text)
    power = re.search(r"Total power\s*:\s*([0-9.eE+-]+) W", text)
    if not (percent and worst and power):
        fail(f"top analysis of {net}: no drop or power in {log}")
    return float(percent.group(1)), float(worst.group(1)), float(power.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--top-sources", default="signoff/hitbuf_power.toml")
    parser.add_argument("--top-limits", default="signoff/hitbuf.limits.toml")
    parser.add_argument("--partition", action="append", required=True,
                        help="NAME=SIGNOFF_DIR, signed off by signoff/NAME.toml under signoff/NAME.limits.toml")
    parser.add_argument("--landings-dir", default="signoff",
                        help="folder of the landings files that the partitions' configurations include")
    parser.add_argument("--grade", "--derivative", dest="variant", default="",
                        help="speed grade or derivative, whose partitions are signed off by signoff/NAME_VARIANT.toml")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pnr", required=True, help="the layout tool's command, from the tools' make include")
    args = parser.parse_args()
    PNR_COMMAND[:] = args.pnr.split()
    os.makedirs(args.out, exist_ok=True)

    top_limit = limit_of(args.top_limits)
    top_power = os.path.join(args.top_signoff, "power", "instances.tsv")
    if not os.path.exists(top_power):
        fail(f"{top_power} is missing")

    # the landings of the analysed top must be the sources that each partition was signed off with
    run_landings(args.top_db, args.out)
    partitions = {}
    variant_suffix = f"_{args.variant}" if args.variant else ""
    for entry in args.partition:
        name, signoff_dir = entry.split("=", 1)
        built = read_toml(os.path.join(args.out, "reports", f"landings_{name}.toml"))["power"]["sources"]
        config_path = f"signoff/{name}{variant_suffix}.toml"
        committed_path = os.path.join(args.landings_dir, landings_name(config_path))
        committed = read_toml(committed_path)["power"]["sources"]
        if built != committed:
            fail(f"{name}: the top's landings differ from {committed_path}, with which the partition was signed off")
        power_w, drops, status = partition_figures(name, signoff_dir)
        partitions[name] = {"dir": signoff_dir, "power_w": power_w, "drops": drops, "landings": committed_path,
                            "limit": limit_of(limits_path(config_path)), "status": status}

    # landing currents of each partition, in its own coordinates
    currents = {}
    for name, part in partitions.items():
        for net in NETS:
            out_csv = os.path.join(args.out, f"currents_{name}_{net}.csv")
            sys.argv = ["landing_currents.py", part["landings"],
                        os.path.join(part["dir"], "ir", f"{net}.current.csv"), net,
                        str(part["power_w"]), str(VOLTS), out_csv]
            landing_currents.main()
            with open(out_csv, newline="") as handle:
                for row in csv.DictReader(handle):
                    currents[(name, net, row["x_um"], row["y_um"])] = float(row["current_a"])

    # sinks in the top's coordinates
    sinks = os.path.join(args.out, "sinks.csv")
    count = 0
    sink_currents = {}
    with open(os.path.join(args.out, "reports", "landings_top.csv"), newline="") as source, open(sinks, "w") as handle:
        handle.write("instance,net,x_um,y_um,current_a\n")
        for row in csv.DictReader(source):
            key = (row["master"], row["net"], row["local_x_um"], row["local_y_um"])
            if key not in currents:
                fail(f"no current for landing {key}")
            handle.write(f"{row['instance']},{row['net']},{row['x_um']},{row['y_um']},{currents[key]:.6e}\n")
            sink_currents[(row["instance"], row["net"], row["x_um"], row["y_um"])] = currents[key]
            count += 1
    print(f"ir share: {count} landing sinks written")
    top_cells_w = 0.0
    with open(top_power, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            top_cells_w += float(row["total_w"])

    # bump points as voltage sources
    sources = read_toml(args.top_sources)["power"]["sources"]
    results = []
    status = 0
    for net in NETS:
        vsrc = os.path.join(args.out, f"{net}.vsrc")
        with open(vsrc, "w") as handle:
            for layer, x, y in sources[net]:
                handle.write(f"{x}, {y}, 2, {VOLTS if net == 'VDD' else 0.0}\n")
        top_pct, top_volts, total_w = run_top(net, args.top_db, top_power, sinks, vsrc, args.out, args.threads)
        expected_w = top_cells_w + sum(a for (i, n, x, y), a in sink_currents.items() if n == net) * VOLTS
        if abs(total_w - expected_w) > 0.01 * expected_w:
            fail(f"{net}: the top's analysis drew {total_w * 1e3:.1f} mW, not the {expected_w * 1e3:.1f} mW given")
        worst_name = max(partitions, key=lambda n: partitions[n]["drops"][net])
        part_pct = partitions[worst_name]["drops"][net]
        part_limit = partitions[worst_name]["limit"]
        total_pct = top_pct + part_pct
        verdicts = [
            ("partition", part_pct <= part_limit),
            ("top", top_pct <= top_limit),
            ("sum", total_pct <= HIERARCHY_LIMIT_PCT),
        ]
        ok = all(v for _, v in verdicts)
        status |= 0 if ok else 1
        results.append((net, worst_name, part_pct, part_limit, top_pct, top_volts, top_limit, total_pct, total_w, ok))
        print(f"ir share: {net}: {total_w * 1e3:.1f} mW drawn in the top's analysis, "
              f"{top_cells_w * 1e3:.1f} mW of it by the top's own cells")

    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        for line in format_table(results):
            print(line)
            handle.write(line + "\n")
    for name, part in partitions.items():
        if part["status"] != "pass":
            print(f"ir share: FAIL: {name}: its sign-off ir check reads {part['status']}")
            status = 1
    print("ir share: " + ("pass" if status == 0 else "FAIL"))
    sys.exit(status)


def format_table(results):
    lines = [f"{'rail':5} {'partition (worst)':18} {'share %':>8} {'limit':>6} {'top %':>7} {'top mV':>7} "
             f"{'limit':>6} {'sum %':>7} {'limit':>6}  verdict"]
    for net, name, part_pct, part_limit, top_pct, top_volts, top_limit, total_pct, _, ok in results:
        lines.append(f"{net:5} {name:18} {part_pct:8.3f} {part_limit:6.2f} {top_pct:7.3f} {top_volts * 1e3:7.2f} "
                     f"{top_limit:6.2f} {total_pct:7.3f} {HIERARCHY_LIMIT_PCT:6.2f}  {'pass' if ok else 'FAIL'}")
    return lines


if __name__ == "__main__":
    main()
