#!/usr/bin/env python3
"""Static IR drop of a level whose hardened blocks draw their current along
their supply straps.

The solver that judges the top's drop takes a hardened block's power at the
middle of each of its supply pin shapes. The slice's supply pins are its M5
straps, each the full height of the slice, so all of a slice's 119.7 mW
enters the top's grid on one line across the slice's middle, while its cells
draw it over the whole area. This check runs the same solver on the same
layout, with the same sources (the level's own supply pins), the kit's
resistances and the sign-off run's power of each instance, but gives it a
copy of each block's abstract whose supply straps are cut into pieces of at
most --segment um. The block's current then enters at the middle of every
piece, spread along each strap. With --segment 0 the abstracts are read as
they are, which gives the judged model.

Usage:
  distributed_drop.py --def TOP.def --lef TECH.lef ... --block-lef BLOCK.lef ...
      --liberty CELLS.lib ... --instances power/instances.tsv --rc setRC.tcl
      --limit 0.8 --segment 5.4 --work DIR

Exit 0 when every supply net's worst drop is within --limit percent of the
supply, 1 when one is not, 2 when the check cannot run.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys


def fail_to_run(message):
    print(f"distributed_drop: cannot run: {message}")
    sys.exit(2)


def sheet_resistances(rc_file, tech_lef):
    """Ohms a square for each metal and ohms a cut for each via, from the kit's
    wire values (kilo-ohms a micron of a minimum-width wire) and the widths of
    the technology LEF."""
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1\b", open(tech_lef).read(), re.M | re.S):
        found = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if found:
            widths[name] = float(found.group(1))
    ohms = {}
    for kind, name, value in re.findall(r"set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+([\d.eE+-]+)", open(rc_file).read()):
        if kind == "layer":
            if name not in widths:
                fail_to_run(f"{tech_lef} gives no width for {name}")
            ohms[name] = float(value) * 1e3 * widths[name]
        else:
            ohms[name] = float(value) * 1e3
    if not ohms:
        fail_to_run(f"{rc_file} sets no layer resistance")
    return ohms


def split_supply_pins(source, target, segment):
    """Copy a LEF, cutting each supply pin rectangle longer than two segments
    into pieces of at most one segment along its length. Returns the number of
    rectangles before and after."""
    text = open(source).read()
    counts = [0, 0]

    def cut_rect(match):
        x0, y0, x1, y1 = map(float, match.groups())
        counts[0] += 1
        vertical = (y1 - y0) >= (x1 - x0)
        length = (y1 - y0) if vertical else (x1 - x0)
        if segment <= 0 or length <= 2 * segment:
            counts[1] += 1
            return match.group(0)
        pieces = []
        start = y0 if vertical else x0
        end = y1 if vertical else x1
        while start < end - 1e-6:
            stop = min(start + segment, end)
            if vertical:
                pieces.append(f"RECT {x0:.4f} {start:.4f} {x1:.4f} {stop:.4f} ;")
            else:
                pieces.append(f"RECT {start:.4f} {y0:.4f} {stop:.4f} {y1:.4f} ;")
            start = stop
        counts[1] += len(pieces)
        return "\n        ".join(pieces)

    def cut_pin(match):
        return re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", cut_rect, match.group(0))

    text, supplies = re.subn(r"^\s*PIN\s+(\S+)\s*\n(?:(?!^\s*END\s+\1\b).)*?USE\s+(?:POWER|GROUND)\s*;.*?^\s*END\s+\1\b",
                             cut_pin, text, flags=re.M | re.S)
    if supplies == 0:
        fail_to_run(f"{source} has no supply pin")
    with open(target, "w") as stream:
        stream.write(text)
    return counts


def instance_powers(table):
    """{instance: watts} from the sign-off run's power of each instance."""
    powers = {}
    with open(table) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        columns = reader.fieldnames or []
        name = next((c for c in columns if c.lower() in ("instance", "name")), None)
        total = next((c for c in columns if c.lower() in ("total_w", "total_mw")), None)
        if not name or not total:
            fail_to_run(f"{table} has no instance and total power columns ({', '.join(columns)})")
        scale = 1e-3 if total.lower().endswith("mw") else 1.0
        for row in reader:
            powers[row[name].replace("\\", "")] = float(row[total]) * scale
    if not powers:
        fail_to_run(f"{table} lists no instance")
    return powers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and memories")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--instances", required=True, help="the sign-off run's power of each instance (TSV)")
    parser.add_argument("--block-power", action="append", default=[],
                        help="MASTER=REPORT: each instance of a hardened block takes the power of its own sign-off run's report")
    parser.add_argument("--rc", required=True, help="the kit's wire values")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--segment", type=float, default=5.4, help="um; 0 reads the abstracts as they are")
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--solver", default="openroad")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.instances, arguments.rc, *arguments.lef, *arguments.block_lef, *arguments.liberty]:
        if not os.path.isfile(path):
            fail_to_run(f"{path} is missing")
    os.makedirs(arguments.work, exist_ok=True)
    ohms = sheet_resistances(arguments.rc, arguments.lef[0])
    powers = instance_powers(arguments.instances)
    block_watts = {}
    for entry in arguments.block_power:
        master, _, report = entry.partition("=")
        if not os.path.isfile(report):
            fail_to_run(f"{report} is missing")
        milliwatts = json.load(open(report)).get("figures", {}).get("power_mw")
        if not milliwatts or milliwatts <= 0:
            fail_to_run(f"{report} gives no power for {master}")
        block_watts[master] = milliwatts * 1e-3
        print(f"distributed_drop: each {master} draws {milliwatts:.2f} mW, from {report}")

    block_lefs = []
    for lef in arguments.block_lef:
        target = os.path.join(arguments.work, os.path.basename(lef))
        before, after = split_supply_pins(lef, target, arguments.segment)
        print(f"distributed_drop: {os.path.basename(lef)}: {before} supply rectangles read as {after}")
        block_lefs.append(target)

    results = os.path.join(arguments.work, "drops.txt")
    script = os.path.join(arguments.work, "drop.tcl")
    with open(script, "w") as tcl:
        for lef in arguments.lef + block_lefs:
            tcl.write(f"read_lef {{{lef}}}\n")
        for lib in arguments.liberty:
            tcl.write(f"read_liberty {{{lib}}}\n")
        tcl.write(f"read_def {{{arguments.def_file}}}\n")
        tcl.write("set tech [ord::get_db_tech]\nset block [ord::get_db_block]\n")
        for layer, value in sorted(ohms.items()):
            tcl.write(f"[$tech findLayer {layer}] setResistance {value:.6g}\n")
        tcl.write("set powered 0\n")
        for master, watts in block_watts.items():
            tcl.write(f"foreach inst [$block getInsts] {{ if {{[[$inst getMaster] getName] eq \"{master}\"}} {{ dict set ::powers [string map {{\\\\ {{}}}} [$inst getName]] {watts:.9g}; puts \"distributed_drop: [$inst getName] is a {master}\" }} }}\n")
        tcl.write("foreach inst [$block getInsts] {\n"
                  "  set name [string map {\\\\ {}} [$inst getName]]\n"
                  "  if {[dict exists $::powers $name]} {\n"
                  "    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::powers $name]\n"
                  "    incr powered\n  }\n}\n")
        tcl.write('puts "distributed_drop: $powered instances powered"\n')
        for net in arguments.nets.split():
            tcl.write(f"set_pdnsim_net_voltage -net {net} -voltage {0.0 if net.endswith('SS') else arguments.volts}\n")
        for net in arguments.nets.split():
            voltage = os.path.join(arguments.work, f"{net}.voltage.csv")
            tcl.write(f"analyze_power_grid -net {net} -voltage_file {{{voltage}}}\n")
    powers_tcl = os.path.join(arguments.work, "powers.tcl")
    with open(powers_tcl, "w") as stream:
        stream.write("set ::powers [dict create " + " ".join(f"{{{name}}} {watts:.9g}" for name, watts in powers.items()) + "]\n")
    with open(script) as stream:
        body = stream.read()
    with open(script, "w") as stream:
        stream.write(f"source {{{powers_tcl}}}\n" + body)

    log = os.path.join(arguments.work, "drop.log")
    with open(log, "w") as stream:
        code = subprocess.run([arguments.solver, "-exit", "-no_init", script], stdout=stream, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if code != 0 or "[ERROR" in text:
        fail_to_run(f"the solver stopped; see {log}")
    for master in block_watts:
        if f"is a {master}" not in text:
            fail_to_run(f"the layout has no instance of {master}")
    powered = re.search(r"distributed_drop: (\d+) instances powered", text)
    if not powered or int(powered.group(1)) == 0:
        fail_to_run(f"no instance of {arguments.instances} is in the layout")

    failed = False
    with open(results, "w") as report:
        for net in arguments.nets.split():
            path = os.path.join(arguments.work, f"{net}.voltage.csv")
            if not os.path.isfile(path):
                fail_to_run(f"the solver wrote no voltages for {net}; see {log}")
            supply = 0.0 if net.endswith("SS") else arguments.volts
            worst = None
            with open(path) as stream:
                for row in csv.DictReader(stream):
                    drop = abs(float(row["Voltage"]) - supply)
                    if worst is None or drop > worst[0]:
                        worst = (drop, row)
            if worst is None:
                fail_to_run(f"{path} has no pin")
            share = 100 * worst[0] / arguments.volts
            verdict = "PASS" if share <= arguments.limit else "FAIL"
            failed |= verdict == "FAIL"
            line = (f"distributed_drop: {net} {share:.2f}% ({worst[0] * 1e3:.2f} mV) at {worst[1]['Instance']} "
                    f"({worst[1]['X location']}, {worst[1]['Y location']}), limit {arguments.limit}%, "
                    f"segments {arguments.segment:g} um: {verdict}")
            print(line)
            report.write(line + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
