#!/usr/bin/env python3
# ==============================================================================
# eco_nets.py  Net changes of an ECO against its start netlist
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before", help="netlist of the start layout")
parser.add_argument("after", help="netlist of the ECO'd layout")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, for pin directions")
parser.add_argument("--protect", nargs="+", default=[], help="flop name patterns whose fan-in must not change")
parser.add_argument("--limit", type=int, default=1, help="new sequential inputs allowed on a start net")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    print("eco nets: failed")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Pin directions
# ------------------------------------------------------------------------------

outputs = {}
for name in args.liberty:
    if not os.path.exists(name):
        fail(f"no Liberty file {name}")
    opener = gzip.open if name.endswith(".gz") else open
    with opener(name, "rt") as file:
        cell = None
        pin = None
        for line in file:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                outputs.setdefault(cell, set())
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin and found.group(1) == "output":
                outputs[cell].add(re.sub(r"\[\d+\]$", "", pin))

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    body = re.search(r"\bmodule\s+\w+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"{path} holds no module")
    masters = {}
    pins = {}
    statements = body.group(1).split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            fail(f"{path}: an assign statement, which a layout netlist should not hold: {statement[:80]}")
        found = instance_pattern.match(statement + ";")
        if not found:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = found.group(1), plain(found.group(2)), found.group(3)
        if master not in outputs:
            fail(f"{path}: cell {master} of {name} is in no Liberty file")
        masters[name] = master
        for pin, net in pin_pattern.findall(connections):
            pins[(name, pin)] = plain(net)
    return masters, pins


before_masters, before_pins = read_netlist(args.before)
after_masters, after_pins = read_netlist(args.after)


def loads_by_net(masters, pins):
    nets = {}
    for (name, pin), net in pins.items():
        nets.setdefault(net, set()).add((name, pin))
    return nets


before_nets = loads_by_net(before_masters, before_pins)
after_nets = loads_by_net(after_masters, after_pins)


def sequential_input(master, pin):
    if master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return pin in ("D", "SI", "SE", "CLK")
    if master.startswith("ICG"):
        return pin in ("CLK", "ENA", "SE")
    return False


# ------------------------------------------------------------------------------
# New sequential inputs on start nets
# ------------------------------------------------------------------------------

failures = 0
worst = 0
for net, before in sorted(before_nets.items()):
    after = after_nets.get(net, set())
    added = [(name, pin) for name, pin in after - before
             if sequential_input(after_masters[name], pin)]
    worst = max(worst, len(added))
    if len(added) > args.limit:
        failures += 1
        shown = ", ".join(f"{name}/{pin}" for name, pin in sorted(added)[:4])
        print(f"FAIL  net {net} gains {len(added)} sequential inputs: {shown}")

print(f"INFO  start nets {len(before_nets)}, most new sequential inputs on one {worst}, allowed {args.limit}")

# ------------------------------------------------------------------------------
# Protected fan-in cones
# ------------------------------------------------------------------------------


def driver_of(net, masters, pins_of_net):
    for name, pin in pins_of_net.get(net, ()):
        if pin in outputs[masters[name]]:
            return name
    return None


def is_state(master):
    return master.startswith(("DFF", "SDF", "ICG", "fake", "DHL", "DLL", "ASYNC"))


endpoints = [name for name, master in before_masters.items()
             if is_state(master) and any(re.fullmatch(pattern, name) for pattern in args.protect)]
for pattern in args.protect:
    if not any(re.fullmatch(pattern, name) for name in endpoints):
        fail(f"the protected pattern {pattern} matches no flop of {args.before}")

cone_cells = set()
cone_nets = set()
pending = []
pins_by_instance = {}
for (name, pin), net in before_pins.items():
    pins_by_instance.setdefault(name, []).append((pin, net))

for name in endpoints:
    for pin, net in pins_by_instance.get(name, ()):
        if pin in ("D",):
            pending.append(net)
while pending:
    net = pending.pop()
    if net in cone_nets:
        continue
    cone_nets.add(net)
    driver = driver_of(net, before_masters, before_nets)
    if driver is None or is_state(before_masters[driver]) or driver in cone_cells:
        continue
    cone_cells.add(driver)
    for pin, input_net in pins_by_instance[driver]:
        if pin not in outputs[before_masters[driver]]:
            pending.append(input_net)

changed = 0
for net in sorted(cone_nets):
    if before_nets.get(net, set()) != after_nets.get(net, set()):
        changed += 1
        if changed <= 10:
            extra = sorted(after_nets.get(net, set()) ^ before_nets.get(net, set()))[:3]
            print(f"FAIL  net {net} of a protected cone changed its pins: {extra}")
for name in sorted(cone_cells):
    if after_masters.get(name) != before_masters[name]:
        changed += 1
        if changed <= 10:
            print(f"FAIL  cell {name} of a protected cone is now {after_masters.get(name, 'removed')}")

print(f"INFO  protected flops {len(endpoints)}, their cones {len(cone_cells)} cells and {len(cone_nets)} nets, changed {changed}")
if changed:
    failures += 1

if failures:
    print("eco nets: failed")
    sys.exit(1)
print("eco nets: passed")
