# ==============================================================================
# lef_check.py  Abstract LEF against the interface pin table
# ==============================================================================

import argparse
import re
import sys

TOLERANCE = 0.001

results = {"passed": 0, "failed": 0}


def result(ok, item, text):
    results["passed" if ok else "failed"] += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<22} {text}")


def note(item, text):
    print(f"INFO  {item:<22} {text}")


def finish():
    print(f"lef check: {results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


def stop(item, text):
    result(False, item, text)
    finish()


# ------------------------------------------------------------------------------
# reStructuredText tables
# ------------------------------------------------------------------------------

def sections(text):
    """{title: body} of every section, numbered titles without their number"""
    lines = text.splitlines()
    found = {}
    title = None
    body = []
    for index, line in enumerate(lines):
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"[=\-~]{3,}", following) and not re.fullmatch(r"[=\-~]{3,}", line):
            if title is not None:
                found[title] = "\n".join(body)
            title = re.sub(r"^[0-9.]+ ", "", line.strip())
            body = []
        else:
            body.append(line)
    if title is not None:
        found[title] = "\n".join(body)
    return found


def list_tables(text):
    """Rows of every list-table, each row a list of cell texts"""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].strip().startswith(".. list-table::"):
            index += 1
            continue
        index += 1
        rows = []
        while index < len(lines):
            line = lines[index]
            if line.strip() and not line.startswith(" "):
                break
            row = re.match(r"\s+\* - ?(.*)$", line)
            cell = re.match(r"\s+- ?(.*)$", line)
            if row:
                rows.append([row.group(1).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(1).strip())
            elif line.strip() and rows and not line.strip().startswith(":"):
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            index += 1
        tables.append(rows)
    return tables


def names_in(text):
    return re.findall(r"``([^`]+)``", text)


# ------------------------------------------------------------------------------
# Interface description
# ------------------------------------------------------------------------------

def read_interface(path):
    text = open(path).read()
    parts = sections(text)
    if "Ports" not in parts or "Integration notes" not in parts:
        stop("interface", f"{path} has no section Ports or Integration notes")

    # Port, direction and width of every row of the port tables
    ports = {}
    for rows in list_tables(parts["Ports"]):
        if not rows or rows[0][:3] != ["Port", "Dir", "Width"]:
            continue
        for row in rows[1:]:
            names = names_in(row[0])
            if len(names) != 1 or row[1] not in ("in", "out") or not row[2].isdigit():
                stop("interface", f"port row not understood: {' | '.join(row)}")
            ports[names[0]] = (row[1], int(row[2]))
    if not ports:
        stop("interface", "no port table found in section Ports")

    notes = parts["Integration notes"]
    prose = " ".join(notes.split())
    layer_rules = re.findall(r"on (M\d+) and (M\d+) on the (\w+) and (\w+) edges", prose)
    supply = re.search(r"supply pins are on (M\d+)", prose)
    if len(layer_rules) != 2 or not supply:
        stop("interface", "the pin layers of the edges or of the supply pins are not stated as expected")
    layers = {}
    for first, second, edge_a, edge_b in layer_rules:
        for edge in (edge_a, edge_b):
            layers[edge.lower()] = {first, second}

    # Edge, window and chain slot of every port bit
    placement = {}
    for rows in list_tables(notes):
        if not rows or rows[0][:2] != ["Edge", "Pins"]:
            continue
        for edge_name, text in rows[1:]:
            edge = edge_name.lower()
            window = re.search(r"within ([0-9.]+) um of the middle of the edge", text)
            if edge not in layers or not window:
                stop("interface", f"pin row not understood: {edge_name} | {text}")
            head, _, chains = text.partition(window.group(0))
            for name in names_in(head):
                placement[name] = (edge, float(window.group(1)), None)
            chain_names = [name for name in names_in(chains) if name.endswith("[k]")]
            span = re.search(r"k-th eighth of the (edge|core's width)", " ".join(chains.split()))
            if chain_names and not span:
                stop("interface", f"chain pins of the {edge} edge not understood: {chains.strip()}")
            for name in chain_names:
                placement[name] = (edge, None, span.group(1))
    if not placement:
        stop("interface", "no pin placement table found in section Integration notes")

    # Expand buses to bits; a bit named on its own wins over its chain
    pins = {}
    for name, (direction, width) in ports.items():
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit, pin in enumerate(bits):
            if pin in placement:
                edge, window, span = placement[pin]
            elif name in placement:
                edge, window, span = placement[name]
            elif f"{name}[k]" in placement:
                edge, window, span = placement[f"{name}[k]"]
            else:
                stop("interface", f"{pin} has no edge in the pin placement table")
            slot = bit if span else None
            pins[pin] = {"direction": direction, "edge": edge, "window": window, "slot": slot, "span": span}
    return pins, layers, supply.group(1)


def read_outline(path, name=None):
    """{Die: (width, height), Core: (width, height)} of the frozen outline, or
    of the rows 'NAME die' and 'NAME core' when a name is given"""
    if name is None:
        outline = {}
        for rows in list_tables(open(path).read()):
            for row in rows:
                if row[0] in ("Die", "Core") and len(row) >= 3:
                    outline[row[0]] = (float(row[1]), float(row[2]))
        if set(outline) != {"Die", "Core"}:
            stop("specification", f"{path} has no outline table with a Die and a Core row")
        return outline

    labels = {f"{name} die": "Die", f"{name} core": "Core"}
    outline = {}
    for rows in list_tables(open(path).read()):
        for row in rows:
            if row[0] not in labels:
                continue
            try:
                size = (float(row[1]), float(row[2]))
            except (IndexError, ValueError):
                stop("specification", f"outline row not understood: {' | '.join(row)}")
            if outline.get(labels[row[0]], size) != size:
                stop("specification", f"{path} gives two different {row[0]} rows")
            outline[labels[row[0]]] = size
    if set(outline) != {"Die", "Core"}:
        stop("specification", f"{path} has no outline table with a {name} die and a {name} core row")
    return outline


def routing_layers(path):
    layers = []
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and name not in layers:
            layers.append(name)
    if not layers:
        stop("technology", f"{path} names no routing layer")
    return layers


# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------

class LefError(Exception):
    pass


def read_lef(path):
    """The one macro of the file: size, origin, pins and obstructions"""
    macro = None
    state = ["top"]
    pin = None
    layer = None
    number = r"-?[0-9.]+"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"{path} cannot be read: {error}")

    def unparsed(index, line):
        raise LefError(f"unparsed line {index + 1} in {state[-1]}: {line.strip()}")

    for index, raw in enumerate(lines):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        line = " ".join(words)
        where = state[-1]
        if where == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
                continue
            if line == "UNITS":
                state.append("units")
            elif words[0] == "MACRO" and len(words) == 2 and macro is None:
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
                state.append("macro")
            elif line == "END LIBRARY":
                state.append("done")
            else:
                unparsed(index, raw)
        elif where == "units":
            if line == "END UNITS":
                state.pop()
            elif not re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                unparsed(index, raw)
        elif where == "macro":
            if words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and line.endswith(";"):
                continue
            size = re.fullmatch(rf"SIZE ({number}) BY ({number}) ;", line)
            origin = re.fullmatch(rf"ORIGIN ({number}) ({number}) ;", line)
            if size:
                macro["size"] = (float(size.group(1)), float(size.group(2)))
            elif origin:
                macro["origin"] = (float(origin.group(1)), float(origin.group(2)))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                state.append("pin")
            elif line == "OBS":
                state.append("obs")
                layer = None
            elif line == f"END {macro['name']}":
                state.pop()
            else:
                unparsed(index, raw)
        elif where == "pin":
            direction = re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT)( TRISTATE)? ;", line)
            use = re.fullmatch(r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG) ;", line)
            if direction:
                pin["direction"] = direction.group(1)
            elif use:
                pin["use"] = use.group(1)
            elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                continue
            elif line == "PORT":
                state.append("port")
                layer = None
            elif words[0] == "END" and len(words) == 2 and macro["pins"].get(words[1]) is pin:
                state.pop()
            else:
                unparsed(index, raw)
        elif where in ("port", "obs"):
            layer_line = re.fullmatch(r"LAYER (\S+) ;", line)
            rect = re.fullmatch(rf"RECT ({number}) ({number}) ({number}) ({number}) ;", line)
            if layer_line:
                layer = layer_line.group(1)
            elif rect and layer:
                box = tuple(float(value) for value in rect.groups())
                if where == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif line == "END":
                state.pop()
            else:
                unparsed(index, raw)
        else:
            unparsed(index, raw)
    if state != ["top", "done"] or macro is None or macro["size"] is None:
        raise LefError(f"the file ends inside {state[-1]}, or holds no macro with a size")
    return macro


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def touched_edges(box, width, height):
    x1, y1, x2, y2 = box
    edges = []
    if abs(x1) <= TOLERANCE:
        edges.append("west")
    if abs(x2 - width) <= TOLERANCE:
        edges.append("east")
    if abs(y1) <= TOLERANCE:
        edges.append("south")
    if abs(y2 - height) <= TOLERANCE:
        edges.append("north")
    return edges


def ordinal(number):
    return f"{number}{'st' if number == 1 else 'nd' if number == 2 else 'rd' if number == 3 else 'th'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--specification", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--outline", metavar="NAME",
                        help="read the rows 'NAME die' and 'NAME core' instead of the frozen outline")
    arguments = parser.parse_args()

    wanted, edge_layers, supply_layer = read_interface(arguments.interface)
    outline = read_outline(arguments.specification, arguments.outline)
    outline_label = "frozen die" if arguments.outline is None else f"{arguments.outline} die"
    die_width, die_height = outline["Die"]
    layers = routing_layers(arguments.technology)
    try:
        macro = read_lef(arguments.lef)
    except LefError as error:
        stop("lef", str(error))
    result(macro["name"] == "pdr_slice", "lef", f"one macro, {macro['name']}, read in full")

    # Size and origin
    width, height = macro["size"]
    result(abs(width - die_width) <= TOLERANCE and abs(height - die_height) <= TOLERANCE
           and macro["origin"] == (0.0, 0.0), "size",
           f"{width:.3f} x {height:.3f} um at origin {macro['origin'][0]:g} {macro['origin'][1]:g}, "
           f"against the {outline_label} {die_width:.3f} x {die_height:.3f} um")

    # Signal pins
    faults = []
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, spec in wanted.items():
        pin = signal_pins.get(name)
        if pin is None:
            faults.append(f"{name} is missing")
            continue
        direction = {"in": "INPUT", "out": "OUTPUT"}[spec["direction"]]
        if pin["direction"] != direction:
            faults.append(f"{name} is {pin['direction']}, not {direction}")
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        edge = spec["edge"]
        for layer, box in pin["shapes"]:
            if layer not in edge_layers[edge]:
                faults.append(f"{name} is on {layer}, not {' or '.join(sorted(edge_layers[edge]))}")
        touched = {found for _, box in pin["shapes"] for found in touched_edges(box, width, height)}
        if edge not in touched:
            found = " and ".join(sorted(touched)) or "no"
            faults.append(f"{name} is on the {found} edge, not the {edge}")
            continue
        x1 = min(box[0] for _, box in pin["shapes"])
        y1 = min(box[1] for _, box in pin["shapes"])
        x2 = max(box[2] for _, box in pin["shapes"])
        y2 = max(box[3] for _, box in pin["shapes"])
        along, length = ((y1 + y2) / 2, height) if edge in ("west", "east") else ((x1 + x2) / 2, width)
        if spec["window"] is not None:
            offset = abs(along - length / 2)
            if offset > spec["window"] + TOLERANCE:
                faults.append(f"{name} lies {offset:.3f} um from the middle of the {edge} edge, more than {spec['window']:g}")
        else:
            # A chain's eighth is counted along the whole edge, or along the
            # core's width when the interface names that
            start = 0.0
            if spec["span"] == "core's width":
                core_length = outline["Core"][0 if edge in ("north", "south") else 1]
                start = (length - core_length) / 2
                length = core_length
            slot = length / 8
            low = start + spec["slot"] * slot
            if not low - TOLERANCE <= along <= low + slot + TOLERANCE:
                faults.append(f"{name} at {along:.3f} um lies outside the {ordinal(spec['slot'] + 1)} "
                              f"eighth of the {spec['span']} ({low:.3f} to {low + slot:.3f} um)")
    for name in sorted(set(signal_pins) - set(wanted)):
        faults.append(f"{name} is not in the pin table")
    for fault in faults[:20]:
        result(False, "pins", fault)
    if len(faults) > 20:
        note("pins", f"{len(faults) - 20} more pin faults")
    if not faults:
        result(True, "pins", f"{len(wanted)} signal pins present, with their direction, edge, layer and place")

    # Supply pins
    supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = {pin["use"] for pin in supply.values()}
    supply_layers = {layer for pin in supply.values() for layer, _ in pin["shapes"]}
    result(uses == {"POWER", "GROUND"} and supply_layers == {supply_layer}, "supply",
           f"{', '.join(sorted(supply)) or 'no supply pins'} on {', '.join(sorted(supply_layers)) or 'no layer'}, "
           f"{supply_layer} wanted")

    # Obstructions: the block holds metal on every routing layer up to its supply pins
    if supply_layer not in layers:
        stop("obstructions", f"the supply layer {supply_layer} is no routing layer of the technology")
    blocked_wanted = layers[:layers.index(supply_layer) + 1]
    blocked = [layer for layer in layers if layer in macro["obstructions"]]
    missing = [layer for layer in blocked_wanted if layer not in blocked]
    extra = [layer for layer in blocked if layer not in blocked_wanted]
    text = f"blocks {', '.join(blocked) or 'no routing layer'}"
    if missing:
        text += f"; {', '.join(missing)} {'is' if len(missing) == 1 else 'are'} not obstructed"
    if extra:
        text += f"; {', '.join(extra)} above the supply layer {'is' if len(extra) == 1 else 'are'} obstructed"
    result(not missing and not extra, "obstructions", text)
    other = sorted(layer for layer in macro["obstructions"] if layer not in layers)
    if other:
        note("obstructions", f"also on the non-routing layers {', '.join(other)}")

    finish()


if __name__ == "__main__":
    main()
