#!/usr/bin/env python3
# Power breakdown of sign-off results: the command's figures of each level, each register file's
# power and access rates, and the shares of the clock tree, registers, repeaters and hold buffers.
# Usage: breakdown.py SIGNOFF_DIR... (a top with all of its partitions' folders, or partitions alone)

import csv
import gzip
import json
import os
import re
import sys

# the platform's register files, of 128 words (release) or 64 (derivative r32)
REGISTER_FILE_CELL_PREFIX = "fakeregfile_"
REGISTER_FILE_CLOCKS = ("rclk", "wclk")
REGISTER_FILE_ENABLES = ("ren_in", "wen_in")

REPORT_FIGURES = (
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("total", "power_mw"),
)

# classes of the detailed table, in print order
CLASSES = (
    ("register_file", "register files"),
    ("clock_tree", "clock tree (buffers, inverters, clock gates)"),
    ("register_ungated", "registers on an ungated clock"),
    ("register_gated", "registers behind a clock gate"),
    ("hold_at_register_file", "hold buffers into register-file pins"),
    ("buffer_at_register_file", "other buffers into register-file pins"),
    ("hold_elsewhere", "hold buffers elsewhere"),
    ("repeater", "repeaters and port buffers"),
    ("logic", "other logic"),
)

# the rows of the instance table must add up to the command's total
TOTAL_TOLERANCE = 1e-3


class BreakdownError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    return path


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# liberty

def strip_quotes(text):
    return text.strip().strip('"').strip()


def read_liberty(path, library_cache):
    """Cells with their pins' direction, clock flag and function, and the clock pins' energy."""
    if path in library_cache:
        return library_cache[path]
    header = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;')
    values = re.compile(r'^\s*values\s*\(\s*"([^"]*)"')
    unit = re.compile(r'^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)')
    cells = {}
    capacitance_unit_pf = None
    stack = []
    with open_text(need_file(path)) as library:
        for line in library:
            found = unit.match(line)
            if found:
                scale = {"pf": 1.0, "ff": 1e-3}[found.group(2).lower()]
                capacitance_unit_pf = float(found.group(1)) * scale
            found = header.match(line)
            if found:
                group, name = found.group(1), strip_quotes(found.group(2))
                in_cell = len(stack) == 2 and stack[1][0] == "cell"
                if group == "cell" and len(stack) == 1:
                    cells[name] = {"pins": {}, "sequential": False, "clock_gate": False, "macro": False, "energy": {}}
                elif group in ("pin", "bus") and in_cell:
                    cells[stack[1][1]]["pins"][name] = {"direction": None, "clock": False, "function": None}
                elif group in ("ff", "latch", "statetable") and in_cell:
                    cells[stack[1][1]]["sequential"] = True
                stack.append((group, name))
            elif "{" in line:
                stack.extend([("", "")] * line.count("{"))
            elif len(stack) >= 2 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                found = attribute.match(line)
                if found and len(stack) == 2:
                    key, value = found.group(1), strip_quotes(found.group(2))
                    if key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
                    if key == "is_macro_cell" and value == "true":
                        cell["macro"] = True
                elif found and len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                    pin = cell["pins"][stack[2][1]]
                    key, value = found.group(1), strip_quotes(found.group(2))
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "clock":
                        pin["clock"] = value == "true"
                    elif key == "function":
                        pin["function"] = value
                found = values.match(line)
                if found and len(stack) == 5 and stack[3][0] == "internal_power":
                    # pin / internal_power / rise_power or fall_power
                    energies = [float(number) for number in found.group(1).split(",")]
                    cell["energy"].setdefault(stack[2][1], {})[stack[4][0]] = energies
            stack = stack[:len(stack) - line.count("}")] if "}" in line else stack
    library_cache[path] = (cells, capacitance_unit_pf)
    return library_cache[path]


def read_libraries(power_script, library_cache):
    text = open(need_file(power_script)).read()
    found = re.search(r'set ::so::libs \[list (.*?)\]\s*$', text, re.M)
    if not found:
        raise BreakdownError(f"no library list in {power_script}")
    cells = {}
    units = {}
    for path in re.findall(r'"([^"]+)"', found.group(1)):
        library_cells, capacitance_unit_pf = read_liberty(path, library_cache)
        for name, cell in library_cells.items():
            cells[name] = cell
            units[name] = capacitance_unit_pf
    return cells, units


def cell_kind(cell):
    """buffer, inverter, clock_gate, register, macro or logic, from the cell's Liberty."""
    if cell["clock_gate"]:
        return "clock_gate"
    if cell["macro"]:
        return "macro"
    if cell["sequential"]:
        return "register"
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0]["function"]:
        function = outputs[0]["function"].replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "logic"


# netlist

def read_netlist(path):
    """Instances as {name: (cell, {pin: [nets]})} and assigned nets as {net: source net}.

    Nets of constants are left out.
    """
    text = open(need_file(path)).read()
    text = re.sub(r'//.*', '', text)
    connection = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
    net_token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bhd][0-9a-fA-FxzXZ_]+")
    keywords = ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1")
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in keywords:
            continue
        if first == "assign":
            found = re.match(r'assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$', statement)
            if not found:
                raise BreakdownError(f"unread assign in {path}: {statement[:80]}")
            aliases[found.group(1).lstrip("\\")] = found.group(2).lstrip("\\")
            continue
        found = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not found:
            raise BreakdownError(f"unread statement in {path}: {statement[:80]}")
        cell, name, body = found.groups()
        pins = {}
        for pin, expression in connection.findall(body):
            nets = [token.lstrip("\\") for token in net_token.findall(expression) if "'" not in token]
            pins[pin] = nets
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, aliases


def connect(instances, aliases, cells):
    """Driver of every net, by the pins' Liberty directions."""
    drivers = {}
    for name, (cell_name, pins) in instances.items():
        if cell_name not in cells:
            raise BreakdownError(f"cell {cell_name} of {name} is in no library of the power run")
        cell = cells[cell_name]
        for pin, nets in pins.items():
            if pin not in cell["pins"]:
                raise BreakdownError(f"pin {pin} of {cell_name} is not in its library")
            direction = cell["pins"][pin]["direction"]
            if direction == "output":
                for net in nets:
                    drivers[net] = (name, pin)
    for net, source in aliases.items():
        if source in drivers:
            drivers[net] = drivers[source]
    return drivers


def first_net(instance, pin):
    nets = instance[1].get(pin, [])
    return nets[0] if nets else None


def single_input(instance, cell):
    inputs = [pin for pin in instance[1] if cell["pins"][pin]["direction"] == "input"]
    return first_net(instance, inputs[0]) if inputs else None


def clock_input(instance, cell):
    pin = next(pin for pin, info in cell["pins"].items() if info["clock"] and info["direction"] == "input")
    return first_net(instance, pin)


def classify(instances, aliases, cells):
    """Class of every instance with a Liberty cell (see CLASSES)."""
    drivers = connect(instances, aliases, cells)
    kinds = {name: cell_kind(cells[cell_name]) for name, (cell_name, pins) in instances.items()}
    classes = {}

    # clock tree: walk back from every clock pin through buffers, inverters and gates
    gated_nets = {}

    def walk_clock(net):
        if net is None:
            return False
        if net in gated_nets:
            return gated_nets[net]
        gated_nets[net] = False
        driver = drivers.get(net)
        if driver is None:
            return False
        name = driver[0]
        kind = kinds[name]
        cell = cells[instances[name][0]]
        if kind in ("buffer", "inverter"):
            classes[name] = "clock_tree"
            gated_nets[net] = walk_clock(single_input(instances[name], cell))
        elif kind == "clock_gate":
            classes[name] = "clock_tree"
            walk_clock(clock_input(instances[name], cell))
            gated_nets[net] = True
        return gated_nets[net]

    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        for pin, nets in pins.items():
            if cell["pins"][pin]["clock"] and cell["pins"][pin]["direction"] == "input":
                for net in nets:
                    walk_clock(net)

    # registers, split by whether a clock gate stands between them and the root
    for name, (cell_name, pins) in instances.items():
        if kinds[name] == "register":
            gated = walk_clock(clock_input(instances[name], cells[cell_name]))
            classes[name] = "register_gated" if gated else "register_ungated"
        elif cell_name.startswith(REGISTER_FILE_CELL_PREFIX):
            classes[name] = "register_file"

    # buffers and delay cells on the nets into the register files' other pins
    for name, (cell_name, pins) in instances.items():
        if not cell_name.startswith(REGISTER_FILE_CELL_PREFIX):
            continue
        cell = cells[cell_name]
        pending = [net for pin, nets in pins.items()
                   if cell["pins"][pin]["direction"] == "input" and not cell["pins"][pin]["clock"]
                   for net in nets]
        while pending:
            driver = drivers.get(pending.pop())
            if driver is None or driver[0] in classes or kinds[driver[0]] != "buffer":
                continue
            buffer_name = driver[0]
            hold = buffer_name.startswith("hold")
            classes[buffer_name] = "hold_at_register_file" if hold else "buffer_at_register_file"
            pending.append(single_input(instances[buffer_name], cells[instances[buffer_name][0]]))

    # the rest: hold buffers by the hold repair's names, repeaters, logic
    for name in instances:
        if name in classes:
            continue
        kind = kinds[name]
        if kind == "buffer" and name.startswith("hold"):
            classes[name] = "hold_elsewhere"
        elif kind == "buffer" or (kind == "inverter" and name.startswith("rebuffer")):
            classes[name] = "repeater"
        elif kind == "macro":
            classes[name] = "partition"
        else:
            classes[name] = "logic"
    return classes


# activity

def read_activity(path):
    """{pin: (transitions per second, fraction of time high)} as the power run annotated them."""
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need_file(path)) as annotation:
        for line in annotation:
            found = entry.match(line)
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise BreakdownError(f"no activity entries in {path}")
    return activity


def simulated_period_ns(run_log, clock):
    """The clock period that the workload ran at, as the command's probe measured it."""
    periods = set(re.findall(rf'^SIGNOFF clock {re.escape(clock)} (\S+) ', open(need_file(run_log)).read(), re.M))
    if len(periods) != 1:
        raise BreakdownError(f"{run_log}: {len(periods)} measured periods of clock {clock}, need exactly 1")
    return float(periods.pop())


# one level

def figure(report, key, folder):
    value = report["figures"].get(key)
    if value is None:
        raise BreakdownError(f"{folder}/report.json has no figure {key}")
    return value


def read_level(folder, library_cache):
    report = json.load(open(need_file(os.path.join(folder, "report.json"))))
    level = {"folder": folder, "name": report.get("name"), "top": report.get("top")}
    if not level["top"]:
        raise BreakdownError(f"{folder}/report.json names no top")
    level["figures"] = {label: figure(report, key, folder) for label, key in REPORT_FIGURES}
    level["workload_ns"] = figure(report, "workload_ns", folder)
    period_ns = figure(report, "period_ns", folder)

    # the core clock is the one at the signed-off period
    clocks = [key[len("period_"):-len("_ns")] for key, value in report["figures"].items()
              if key.startswith("period_") and key != "period_ns" and value == period_ns]
    if len(clocks) != 1:
        raise BreakdownError(f"{folder}/report.json: no single clock at period {period_ns} ns")
    level["clock"] = clocks[0]
    level["period_ns"] = period_ns
    level["run_period_ns"] = simulated_period_ns(os.path.join(folder, "activity", "run.log"), clocks[0])

    cells, units = read_libraries(os.path.join(folder, "power", "power.tcl"), library_cache)
    instances, aliases = read_netlist(os.path.join(folder, "layout", "final.v"))
    classes = classify(instances, aliases, cells)
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))

    power = {}
    with open(need_file(os.path.join(folder, "power", "instances.tsv"))) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]))
    for name in instances:
        if name not in power:
            raise BreakdownError(f"{name} of the netlist is not in {folder}/power/instances.tsv")

    # class sums in mW, dynamic and leakage apart
    sums = {key: [0.0, 0.0, 0] for key, label in CLASSES}
    partitions = {}
    for name, (cell_name, internal, switching, leakage) in power.items():
        group = classes.get(name)
        if group is None:
            # physical cells that the netlist leaves out must draw nothing
            if internal + switching + leakage != 0.0:
                raise BreakdownError(f"{name} draws power and is not in the netlist")
            continue
        if group == "partition":
            partitions.setdefault(cell_name, []).append(name)
            continue
        sums[group][0] += (internal + switching) * 1e3
        sums[group][1] += leakage * 1e3
        sums[group][2] += 1
    level["classes"] = sums
    level["partitions"] = partitions
    level["own_mw"] = sum(dynamic + leakage for dynamic, leakage, count in sums.values())

    # each register file: its power, its clock pins' share and its access rates
    level["register_files"] = []
    clock_pins_mw = 0.0
    for name in sorted(name for name, group in classes.items() if group == "register_file"):
        cell_name, internal, switching, leakage = power[name]
        cell = cells[cell_name]
        energy_scale_pj = units[cell_name]
        if energy_scale_pj is None:
            raise BreakdownError(f"the library of {cell_name} states no capacitance unit, so its energy unit is unknown")
        entry = {"name": name, "internal": internal * 1e3, "switching": switching * 1e3,
                 "leakage": leakage * 1e3, "clock_pins": 0.0}
        for pin in REGISTER_FILE_CLOCKS + REGISTER_FILE_ENABLES:
            key = f"{name}.{pin}"
            if key not in activity:
                raise BreakdownError(f"{folder}: no recorded activity of {key}, so its rate cannot be read")
            density, duty = activity[key]
            entry[pin] = (density * level["run_period_ns"] * 1e-9, duty)
        for pin in REGISTER_FILE_CLOCKS:
            tables = cell["energy"].get(pin, {})
            if set(tables) != {"rise_power", "fall_power"}:
                raise BreakdownError(f"{cell_name}: no rise and fall energy on {pin}")
            for table in tables.values():
                if len(set(table)) != 1:
                    raise BreakdownError(f"{cell_name}: the energy of {pin} depends on slew, which this script does not read")
            # half of the transitions rise and half fall; energy in pJ at a pF unit
            per_transition_pj = (tables["rise_power"][0] + tables["fall_power"][0]) / 2 * energy_scale_pj
            entry["energy_pj_" + pin] = per_transition_pj
            entry["clock_pins"] += activity[f"{name}.{pin}"][0] * per_transition_pj * 1e-12 * 1e3
        clock_pins_mw += entry["clock_pins"]
        level["register_files"].append(entry)
    level["register_file_clock_pins_mw"] = clock_pins_mw
    return level


def attach_partitions(levels):
    """Charge each top's partitions at their own folders' power, or fail."""
    by_top = {}
    for level in levels:
        if level["top"] in by_top:
            raise BreakdownError(f"two folders of {level['top']} given: {by_top[level['top']]['folder']} and {level['folder']}")
        by_top[level["top"]] = level
    for level in levels:
        level["partition_mw"] = 0.0
        for cell_name, names in level["partitions"].items():
            if cell_name not in by_top:
                raise BreakdownError(f"{level['folder']} places {len(names)} of {cell_name}, and no folder of it was given")
            level["partition_mw"] += len(names) * by_top[cell_name]["figures"]["total"]
        expected = level["figures"]["total"]
        # An IR allowance on the register files (power.macro_mw) is in the command's total but in no
        # instance and in none of its internal, switching and leakage figures.
        workload = level["figures"]["internal"] + level["figures"]["switching"] + level["figures"]["leakage"]
        level["allowance_mw"] = 0.0
        if not level["partitions"]:
            level["allowance_mw"] = max(0.0, expected - workload)
        counted = level["own_mw"] + level["partition_mw"] + level["allowance_mw"]
        if abs(counted - expected) > TOTAL_TOLERANCE * expected:
            raise BreakdownError(f"{level['folder']}: instances and partitions add to {counted:.3f} mW, the report says {expected:.3f} mW")


def block_sums(top, by_top):
    """Top's own classes plus each placed partition's, and the register files' clock pins."""
    sums = {key: list(values) for key, values in top["classes"].items()}
    clock_pins = top["register_file_clock_pins_mw"]
    for cell_name, names in top["partitions"].items():
        partition = by_top[cell_name]
        for key, (dynamic, leakage, count) in partition["classes"].items():
            sums[key][0] += len(names) * dynamic
            sums[key][1] += len(names) * leakage
            sums[key][2] += len(names) * count
        clock_pins += len(names) * partition["register_file_clock_pins_mw"]
    return sums, clock_pins


# printing

def print_shares(title, sums, clock_pins, total):
    register_file_dynamic = sums["register_file"][0]
    leakage = sum(values[1] for values in sums.values())
    clock_tree = sums["clock_tree"][0]
    logic = sum(values[0] for key, values in sums.items() if key not in ("register_file", "clock_tree"))
    print(f"  shares of {title}, {total:.3f} mW")
    rows = (
        ("register files' clock pins", clock_pins),
        ("register files' other pins and outputs", register_file_dynamic - clock_pins),
        ("clock tree, dynamic", clock_tree),
        ("logic, dynamic", logic),
        ("leakage, all cells and register files", leakage),
    )
    for label, value in rows:
        print(f"    {label:42s} {value:9.3f} mW {100 * value / total:6.2f} %")
    print(f"    {'sum':42s} {sum(value for label, value in rows):9.3f} mW")
    print(f"  classes of {title} (instances; dynamic, leakage, total in mW; share)")
    for key, label in CLASSES:
        dynamic, leakage, count = sums[key]
        print(f"    {label:45s} {count:7d} {dynamic:9.3f} {leakage:8.3f} {dynamic + leakage:9.3f} {100 * (dynamic + leakage) / total:6.2f} %")


def print_level(level):
    print(f"level {level['name']} (top {level['top']}), {level['folder']}")
    print(f"  workload {level['workload_ns']} ns, clock {level['clock']} signed off at {level['period_ns']} ns, "
          f"run at {level['run_period_ns']} ns")
    figures = level["figures"]
    print("  command's figures: " + ", ".join(f"{label} {figures[label]:.3f}" for label, key in REPORT_FIGURES) + " mW")
    own = figures["internal"] + figures["switching"] + figures["leakage"]
    print(f"  own cells {own:.3f} mW, partitions at their own runs' power {level['partition_mw']:.3f} mW")
    tree = sum(level["classes"]["clock_tree"][:2])
    registers = sum(sum(level["classes"][key][:2]) for key in ("register_ungated", "register_gated"))
    print(f"  this script's clock tree {tree:.3f} mW against the command's clock group {figures['clock']:.3f} mW; "
          f"registers {registers:.3f} mW against its sequential group {figures['sequential']:.3f} mW")
    if level["register_files"]:
        print("  register files: power in mW; per cycle of the run's clock, transitions of each clock pin and "
              "of each enable, and the fraction of cycles with the enable high")
        print(f"    {'instance':50s} {'internal':>8s} {'switch':>7s} {'leak':>6s} {'total':>7s} {'clkpins':>7s}"
              f" {'rclk':>6s} {'wclk':>6s} {'ren tr':>6s} {'ren hi':>6s} {'wen tr':>6s} {'wen hi':>6s}")
        for entry in level["register_files"]:
            total = entry["internal"] + entry["switching"] + entry["leakage"]
            print(f"    {entry['name']:50s} {entry['internal']:8.4f} {entry['switching']:7.4f} {entry['leakage']:6.4f}"
                  f" {total:7.4f} {entry['clock_pins']:7.4f}"
                  f" {entry['rclk'][0]:6.3f} {entry['wclk'][0]:6.3f}"
                  f" {entry['ren_in'][0]:6.3f} {entry['ren_in'][1]:6.3f} {entry['wen_in'][0]:6.3f} {entry['wen_in'][1]:6.3f}")
        energies = sorted({(entry["energy_pj_rclk"], entry["energy_pj_wclk"]) for entry in level["register_files"]})
        print(f"    clock pin energy per transition (rclk, wclk) from the power run's Liberty: {energies} pJ")
    if level["partition_mw"] == 0.0:
        if level["allowance_mw"] > 0.0:
            print(f"  IR allowance on the register files {level['allowance_mw']:.3f} mW, left out of the shares below")
        print_shares(level["name"], level["classes"], level["register_file_clock_pins_mw"],
                     figures["total"] - level["allowance_mw"])
    else:
        print_shares(f"{level['name']}'s own cells", level["classes"], level["register_file_clock_pins_mw"], own)
    print()


def print_block(top, by_top):
    parts = [f"own {top['own_mw']:.3f}"]
    for cell_name, names in sorted(top["partitions"].items()):
        parts.append(f"{len(names)} x {cell_name} {by_top[cell_name]['figures']['total']:.3f}")
    total = top["own_mw"] + top["partition_mw"]
    print(f"block {top['name']}: " + " + ".join(parts) + f" = {total:.3f} mW (command's power_mw {top['figures']['total']:.3f} mW)")
    # the workload's own power: the top's own cells and each partition's internal, switching and
    # leakage power, without the register files' IR allowance
    workload = top["own_mw"]
    allowance = 0.0
    for cell_name, names in top["partitions"].items():
        partition = by_top[cell_name]
        workload += len(names) * (partition["figures"]["total"] - partition["allowance_mw"])
        allowance += len(names) * partition["allowance_mw"]
    print(f"  workload power without the IR allowance {workload:.3f} mW; allowance {allowance:.3f} mW")
    total = workload
    sums, clock_pins = block_sums(top, by_top)
    register_files = sum(sums["register_file"][:2])
    print(f"  register files {register_files:.3f} mW, everything else {total - register_files:.3f} mW")
    print_shares(f"block {top['name']}", sums, clock_pins, total)
    print()


def main(folders):
    if not folders:
        raise BreakdownError("usage: breakdown.py SIGNOFF_FOLDER [SIGNOFF_FOLDER ...], a top with its partitions' folders")
    library_cache = {}
    levels = [read_level(folder.rstrip("/"), library_cache) for folder in folders]
    attach_partitions(levels)
    by_top = {level["top"]: level for level in levels}
    for level in levels:
        print_level(level)
    for level in levels:
        if level["partitions"]:
            print_block(level, by_top)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        print(f"power breakdown FAILED: {error}", file=sys.stderr)
        sys.exit(1)
