"""Estimate of the top's share of the static IR drop, before its partitions and top are signed off.

The same analysis as the top's share of checks/ir/ir_share.py (checks/ir/top_drop.tcl, from the
bump points to the landings of the top's M7 straps on the partitions' M6 pins), with two inputs
that a sign-off run would give taken as estimates instead:

- each partition instance draws a given power, its register files' part evenly over their
  area and the rest over its standard cells by area, each load at the nearest landing point
  (checks/ir/estimate_landings.tcl, on the partition's own database);
- the top's own cells draw a given power, spread over them by area (checks/ir/estimate_power.tcl).

The bump points are the power-grid stage's (reports/power_sources.toml). Figures are estimates;
the script prints them per rail and judges nothing.

Usage: estimate_share.py --top-db DB --top-sources TOML --partition NAME=DB,MW,MACRO_MW ...
       --top-mw MW --out DIR --pnr COMMAND
"""
import argparse
import csv
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_share  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top-sources", required=True)
    parser.add_argument("--partition", action="append", required=True,
                        help="NAME=DB,MW,MACRO_MW: a partition's database, its IR power and its register files' part")
    parser.add_argument("--top-mw", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pnr", required=True, help="the layout tool's command, from the tools' make include")
    args = parser.parse_args()
    ir_share.PNR_COMMAND[:] = args.pnr.split()
    os.makedirs(args.out, exist_ok=True)

    partitions = {}
    for entry in args.partition:
        name, values = entry.split("=", 1)
        database, milliwatts, macro_milliwatts = values.split(",")
        partitions[name] = (database, float(milliwatts) / 1000.0, float(macro_milliwatts) / float(milliwatts))

    # landing points of the database's grid, in the top's and each instance's coordinates
    ir_share.run_landings(args.top_db, args.out)
    landings = {}
    with open(os.path.join(args.out, "reports", "landings_top.csv"), newline="") as handle:
        for row in csv.DictReader(handle):
            landings.setdefault((row["instance"], row["master"]), []).append(row)
    for name in partitions:
        if not any(master == name for (_, master) in landings):
            ir_share.fail(f"no landing on an instance of {name}")

    # each instance's current at its landings, as the partition's loads lie
    sinks = os.path.join(args.out, "sinks.csv")
    with open(sinks, "w") as handle:
        handle.write("instance,net,x_um,y_um,current_a\n")
        for (instance, master), rows in sorted(landings.items()):
            if master not in partitions:
                ir_share.fail(f"{instance}: no power given for {master}")
            database, watts, macro_share = partitions[master]
            local = os.path.join(args.out, f"landings_{instance}.csv")
            shares_path = os.path.join(args.out, f"shares_{instance}.csv")
            with open(local, "w") as points:
                points.write("net,x_um,y_um\n")
                for row in rows:
                    points.write(f"{row['net']},{row['local_x_um']},{row['local_y_um']}\n")
            env = dict(os.environ, IR_DB=database, IR_LANDINGS=local, IR_MACRO_SHARE=str(macro_share),
                       IR_OUT_CSV=shares_path)
            with open(os.path.join(args.out, f"shares_{instance}.log"), "w") as log:
                result = subprocess.run([*ir_share.PNR_COMMAND, "-exit", "checks/ir/estimate_landings.tcl"],
                                        stdout=log, stderr=subprocess.STDOUT, env=env)
            if result.returncode != 0:
                ir_share.fail(f"estimate landings of {instance} exited {result.returncode}")
            shares = {}
            with open(shares_path, newline="") as share_file:
                for row in csv.DictReader(share_file):
                    shares[(row["net"], float(row["x_um"]), float(row["y_um"]))] = float(row["share"])
            for row in rows:
                share = shares[(row["net"], float(row["local_x_um"]), float(row["local_y_um"]))]
                amperes = share * watts / ir_share.VOLTS
                handle.write(f"{instance},{row['net']},{row['x_um']},{row['y_um']},{amperes:.6e}\n")

    # the top's own cells
    top_power = os.path.join(args.out, "instances.tsv")
    env = dict(os.environ, IR_DB=args.top_db, IR_TOP_MW=str(args.top_mw), IR_OUT_TSV=top_power)
    with open(os.path.join(args.out, "estimate_power.log"), "w") as handle:
        result = subprocess.run([*ir_share.PNR_COMMAND, "-exit", "checks/ir/estimate_power.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        ir_share.fail(f"estimate power exited {result.returncode}")

    # bump points as voltage sources, then the analysis per rail
    sources = ir_share.read_toml(args.top_sources)["power"]["sources"]
    print(f"{'rail':5} {'points':>6} {'mW':>7} {'top %':>7} {'top mV':>7}")
    for net in ir_share.NETS:
        vsrc = os.path.join(args.out, f"{net}.vsrc")
        with open(vsrc, "w") as handle:
            for layer, x, y in sources[net]:
                handle.write(f"{x}, {y}, 2, {ir_share.VOLTS if net == 'VDD' else 0.0}\n")
        top_pct, top_volts, total_w = ir_share.run_top(net, args.top_db, top_power, sinks, vsrc, args.out, args.threads)
        print(f"{net:5} {len(sources[net]):>6} {total_w * 1e3:7.1f} {top_pct:7.3f} {top_volts * 1e3:7.2f}")


if __name__ == "__main__":
    main()
