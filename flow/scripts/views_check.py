#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import hashlib
import json
import re
import sys


class ViewError(Exception):
    pass


failures = 0


def fail(item, message):
    global failures
    failures += 1
    print(f"views_check: FAIL {item} {message}", flush=True)


def passed(item, message):
    print(f"views_check: pass {item} {message}", flush=True)


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path} can't be read ({error})")
    if not text.strip():
        raise ViewError(f"{path} is empty")
    return text


def port_order(name):
    return re.sub(r"\[(\d+)\]$", lambda match: f"[{int(match.group(1)):06d}]", name)


def sample(names):
    names = sorted(names, key=port_order)
    shown = " ".join(names[:6])
    return shown + (f" and {len(names) - 6} more" if len(names) > 6 else "")


# Port list written from the database's block terminals

def read_ports(path):
    ports = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("INPUT", "OUTPUT", "INOUT"):
            raise ViewError(f"{path} line {number} is not 'name direction type': {line!r}")
        ports[fields[0]] = (fields[1], fields[2])
    return ports


def signal_ports(ports):
    return {name: value[0] for name, value in ports.items() if value[1] not in ("POWER", "GROUND")}


def supply_ports(ports):
    return {name: value[1] for name, value in ports.items() if value[1] in ("POWER", "GROUND")}


# Liberty reader: groups, simple and complex attributes

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " \n", text)
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        position = 0
        for match in LIBERTY_TOKEN.finditer(line):
            if line[position:match.start()].strip():
                raise ViewError(f"{path} line {number}: unreadable text {line[position:match.start()]!r}")
            token = match.group(0)
            tokens.append((token.strip('"') if token.startswith('"') else token, token.startswith('"'), number))
            position = match.end()
        if line[position:].strip():
            raise ViewError(f"{path} line {number}: unreadable text {line[position:]!r}")
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    index = 0

    def peek(offset=0):
        return tokens[index + offset] if index + offset < len(tokens) else (None, False, tokens[-1][2] if tokens else 0)

    def take(expected=None):
        nonlocal index
        token = peek()
        if token[0] is None:
            raise ViewError(f"{path}: the file ends inside a statement")
        if expected is not None and (token[0] != expected or token[1]):
            raise ViewError(f"{path} line {token[2]}: expected {expected!r}, found {token[0]!r}")
        index += 1
        return token

    def word():
        token = take()
        if not token[1] and token[0] in "(){}:;,":
            raise ViewError(f"{path} line {token[2]}: expected a name or value, found {token[0]!r}")
        return token

    def statement(parent):
        kind, _, line = word()
        if peek()[0] == ":" and not peek()[1]:
            take(":")
            values = [word()]
            while peek()[0] not in (";", "}", None) and peek()[2] == values[-1][2]:
                values.append(word())
            if peek()[0] == ";":
                take(";")
            elif peek()[2] == values[-1][2] and peek()[0] != "}":
                raise ViewError(f"{path} line {line}: attribute {kind} is not ended")
            parent.attributes[kind] = " ".join(value[0] for value in values)
            return
        take("(")
        args = []
        while peek()[0] != ")" or peek()[1]:
            args.append(word()[0])
            if peek()[0] == "," and not peek()[1]:
                take(",")
        take(")")
        if peek()[0] == "{" and not peek()[1]:
            take("{")
            group = Group(kind, args, line)
            while peek()[0] != "}" or peek()[1]:
                if peek()[0] is None:
                    raise ViewError(f"{path}: group {kind}({', '.join(args)}) from line {line} is not closed")
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.complex.append((kind, args))

    root = Group("file", [], 0)
    while index < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise ViewError(f"{path} must hold exactly one library group")
    return libraries[0]


def liberty_cell(library, top, path):
    cells = [cell for cell in library.children("cell") if cell.name() == top]
    if len(cells) != 1:
        raise ViewError(f"{path} has {len(cells)} cells named {top}")
    return cells[0]


def liberty_pins(library, cell):
    """Every bit pin of the cell, with its group (a bus member inherits the bus's attributes)."""
    widths = {}
    for bus_type in library.children("type"):
        attributes = bus_type.attributes
        widths[bus_type.name()] = (int(attributes.get("bit_from", 0)), int(attributes.get("bit_to", 0)))
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = (pin, pin.attributes)
    for bus in cell.children("bus"):
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in widths:
            raise ViewError(f"bus {bus.name()} has no type group for {bus_type!r}")
        first, last = widths[bus_type]
        for bit in range(min(first, last), max(first, last) + 1):
            pins[f"{bus.name()}[{bit}]"] = (bus, bus.attributes)
        for member in bus.children("pin"):
            attributes = dict(bus.attributes)
            attributes.update(member.attributes)
            pins[member.name()] = (member, attributes)
    return pins


def table_values(group, kind="values"):
    values = []
    for name, args in group.complex:
        if name == kind:
            for row in args:
                values.extend(float(value) for value in row.replace(",", " ").split())
    return values


def at_load(table, templates, load):
    """A one-dimensional delay table read at an output load, between or beyond its points."""
    values = table_values(table)
    loads = table_values(table, "index_1") or templates.get(table.name(), [])
    if len(values) == 1:
        return values[0]
    if len(loads) != len(values):
        raise ViewError(f"table {table.kind}({table.name()}) from line {table.line} is not one-dimensional in load")
    for low in range(len(loads) - 1):
        if load <= loads[low + 1] or low == len(loads) - 2:
            share = (load - loads[low]) / (loads[low + 1] - loads[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


def clock_to_output(library, pins, clock, load):
    """Each output's clock-to-output delay from the clock's rising edge, at the given load."""
    templates = {template.name(): table_values(template, "index_1")
                 for template in library.children("lu_table_template")}
    delays = {}
    for name, (group, attributes) in pins.items():
        if attributes.get("direction") != "output":
            continue
        for timing in group.children("timing"):
            if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != "rising_edge":
                continue
            values = [at_load(table, templates, load) for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall")]
            if not values:
                raise ViewError(f"output {name} has a clock arc without delay values")
            delays[name] = max([delays.get(name, values[0])] + values)
    return delays


def check_liberty(label, path, top, ports, clocks):
    library = read_liberty(path)
    cell = liberty_cell(library, top, path)
    pins = liberty_pins(library, cell)
    signals = signal_ports(ports)
    missing = set(signals) - set(pins)
    extra = set(pins) - set(signals) - set(supply_ports(ports))
    wrong = [name for name, direction in signals.items()
             if name in pins and pins[name][1].get("direction") != direction.lower()]
    if missing or extra or wrong:
        fail(f"{label}_ports", f"{path}: missing {sample(missing) or 'none'}, "
             f"unknown {sample(extra) or 'none'}, wrong direction {sample(wrong) or 'none'}")
    else:
        passed(f"{label}_ports", f"{path}: all {len(signals)} signal ports, directions as in the database")
    supplies = sorted(set(pins) & set(supply_ports(ports)))
    if supplies:
        print(f"views_check: note {label} {path} lists the supplies {' '.join(supplies)} as plain input pins")
    not_clocks = [clock for clock in clocks if clock not in pins or pins[clock][1].get("clock") != "true"]
    if not_clocks:
        fail(f"{label}_clock", f"{path}: {' '.join(not_clocks)} not marked 'clock : true'")
    else:
        passed(f"{label}_clock", f"{path}: {' '.join(clocks)} marked as clock pins")
    return library, pins


def check_corners(slow, fast, clocks, load):
    slow_library, slow_pins = slow
    fast_library, fast_pins = fast
    units = [library.attributes.get("time_unit") for library in (slow_library, fast_library)]
    if units[0] != units[1]:
        fail("corners", f"time units differ ({units[0]} and {units[1]})")
        return
    compared = 0
    not_slower = []
    figures = []
    for clock in clocks:
        slow_delays = clock_to_output(slow_library, slow_pins, clock, load)
        fast_delays = clock_to_output(fast_library, fast_pins, clock, load)
        common = sorted(set(slow_delays) & set(fast_delays), key=port_order)
        if not common:
            continue
        compared += len(common)
        not_slower += [name for name in common if slow_delays[name] <= fast_delays[name]]
        worst = max(common, key=lambda name: slow_delays[name])
        figures.append(f"{clock} to {worst} {slow_delays[worst]:.1f} slow, {fast_delays[worst]:.1f} fast")
    capacitance = " ".join(next((args for name, args in slow_library.complex if name == "capacitive_load_unit"), ["?"]))
    summary = (f"{compared} outputs compared at a load of {load:g} x {capacitance}; "
               f"worst {', '.join(figures)} (unit {units[0]})")
    if not compared:
        fail("corners", f"no output has a clock-to-output arc from {' '.join(clocks)} in both models")
    elif not_slower:
        fail("corners", f"{len(not_slower)} outputs no slower at the slow corner ({sample(not_slower)}); {summary}")
    else:
        passed("corners", f"every clock-to-output arc is slower at the slow corner; {summary}")


# LEF reader: statements, and the MACRO, PIN, PORT and OBS blocks

def read_lef(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    index = 0
    macros = {}

    def statement():
        nonlocal index
        start = index
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        if index == len(tokens):
            raise ViewError(f"{path}: statement {' '.join(tokens[start:start + 4])!r} is not ended")
        index += 1
        return tokens[start:index - 1]

    def block_end(name):
        nonlocal index
        if index + 1 >= len(tokens) or tokens[index] != "END" or (name and tokens[index + 1] != name):
            raise ViewError(f"{path}: expected 'END {name}' near {' '.join(tokens[index:index + 4])!r}")
        index += 2 if name else 1

    def shapes(end):
        nonlocal index
        found = []
        layer = None
        while index < len(tokens) and tokens[index] != "END":
            fields = statement()
            if fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise ViewError(f"{path}: a shape before any LAYER")
                found.append(layer)
            elif fields[0] not in ("WIDTH", "VIA", "CLASS"):
                raise ViewError(f"{path}: unexpected {fields[0]} in {end}")
        block_end("")
        return found

    while index < len(tokens):
        if tokens[index] == "MACRO":
            name = tokens[index + 1]
            index += 2
            macro = {"pins": {}, "obstructions": [], "attributes": {}}
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "PIN":
                    pin_name = tokens[index + 1]
                    index += 2
                    pin = {"attributes": {}, "layers": []}
                    while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == pin_name):
                        if tokens[index] == "PORT":
                            index += 1
                            pin["layers"].extend(shapes("PORT"))
                        else:
                            fields = statement()
                            pin["attributes"][fields[0]] = fields[1:]
                    block_end(pin_name)
                    macro["pins"][pin_name] = pin
                elif tokens[index] == "OBS":
                    index += 1
                    macro["obstructions"].extend(shapes("OBS"))
                else:
                    fields = statement()
                    macro["attributes"][fields[0]] = fields[1:]
            block_end(name)
            macros[name] = macro
        elif tokens[index] in ("UNITS", "PROPERTYDEFINITIONS"):
            name = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] != "END":
                statement()
            block_end(name)
        elif tokens[index] == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            index += 2
            if index != len(tokens):
                raise ViewError(f"{path}: text after END LIBRARY")
        else:
            fields = statement()
            if fields[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                raise ViewError(f"{path}: unexpected {fields[0]} outside a MACRO")
    return macros


def check_lef(path, top, ports, supply_layer):
    macros = read_lef(path)
    if list(macros) != [top]:
        raise ViewError(f"{path} holds the macros {' '.join(macros) or 'none'}, not {top} alone")
    macro = macros[top]
    size = macro["attributes"].get("SIZE", [])
    if macro["attributes"].get("CLASS") != ["BLOCK"] or len(size) != 3 or float(size[0]) <= 0 or float(size[2]) <= 0:
        fail("lef_macro", f"{path}: CLASS {macro['attributes'].get('CLASS')} SIZE {' '.join(size)}")
    else:
        passed("lef_macro", f"{path}: CLASS BLOCK, SIZE {size[0]} by {size[2]} um")
    pins = macro["pins"]
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    wrong = []
    for name, (direction, use) in ports.items():
        if name not in pins:
            continue
        attributes = pins[name]["attributes"]
        if attributes.get("USE", [""])[0] != use:
            wrong.append(name)
        elif use not in ("POWER", "GROUND") and attributes.get("DIRECTION", [""])[0] != direction:
            wrong.append(name)
    bare = [name for name in ports if name in pins and not pins[name]["layers"]]
    if missing or extra or wrong or bare:
        fail("lef_ports", f"{path}: missing {sample(missing) or 'none'}, unknown {sample(extra) or 'none'}, "
             f"wrong direction or use {sample(wrong) or 'none'}, without shapes {sample(bare) or 'none'}")
    else:
        passed("lef_ports", f"{path}: all {len(ports)} terminals of the database, each with shapes")
    layers = {}
    for name, pin in pins.items():
        use = pin["attributes"].get("USE", ["SIGNAL"])[0]
        for layer in pin["layers"]:
            layers.setdefault(use, {}).setdefault(layer, set()).add(name)
    for use, used in sorted(layers.items()):
        print(f"views_check: note lef {use} pins on " +
              ", ".join(f"{layer} ({len(names)})" for layer, names in sorted(used.items())))
    supplies = supply_ports(ports)
    if not supplies:
        fail("lef_supplies", f"the database has no supply terminal, so {path} has no supply pin")
    elif supply_layer:
        astray = sorted(name for name in supplies if name in pins
                        and set(pins[name]["layers"]) != {supply_layer})
        if astray:
            fail("lef_supplies", f"{path}: {' '.join(astray)} not on {supply_layer} alone")
        else:
            passed("lef_supplies", f"{path}: {' '.join(sorted(supplies))} on {supply_layer}")
    print(f"views_check: note lef obstructions on {' '.join(sorted(set(macro['obstructions'])))}")


# Verilog netlist: module header, declarations and instances

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_netlist(path, top):
    """Ports with their directions, and instances by cell, of a flat netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    position = 0
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise ViewError(f"{path}: unreadable text {text[position:match.start()].strip()[:40]!r}")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise ViewError(f"{path}: unreadable text at the end")
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule" and not current:
            statements.append([token])
        else:
            current.append(token)
    if current:
        raise ViewError(f"{path}: the file ends inside a statement")
    modules = [statement[1] for statement in statements if statement[0] == "module"]
    if modules != [top]:
        raise ViewError(f"{path} defines the modules {' '.join(modules) or 'none'}, not {top} alone")
    declared = {}
    cells = {}
    for statement in statements:
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            names = [token for token in statement[1:] if token not in "[]:,"]
            if "[" in statement:
                high, low = int(statement[2]), int(statement[4])
                for name in names[2:]:
                    for bit in range(min(high, low), max(high, low) + 1):
                        declared[f"{name}[{bit}]"] = keyword.upper()
            else:
                for name in names:
                    declared[name] = keyword.upper()
        elif keyword in ("module", "endmodule", "wire", "assign"):
            continue
        elif len(statement) > 2 and statement[2] == "(":
            cells[keyword] = cells.get(keyword, 0) + 1
        else:
            raise ViewError(f"{path}: unreadable statement {' '.join(statement[:5])!r}")
    return declared, cells


def macro_cells(cells):
    return {cell: count for cell, count in cells.items() if not re.search(r"_ASAP7_75t_(L|R|SL)$", cell)}


def check_netlist(path, top, ports):
    declared, cells = read_netlist(path, top)
    signals = signal_ports(ports)
    missing = set(signals) - set(declared)
    extra = set(declared) - set(signals)
    wrong = [name for name, direction in signals.items() if name in declared and declared[name] != direction]
    if missing or extra or wrong:
        fail("netlist_ports", f"{path}: missing {sample(missing) or 'none'}, unknown {sample(extra) or 'none'}, "
             f"wrong direction {sample(wrong) or 'none'}")
    else:
        passed("netlist_ports", f"{path}: all {len(signals)} signal ports, directions as in the database")
    physical = sorted(cell for cell in cells if PHYSICAL_CELL.match(cell))
    instances = sum(cells.values())
    if physical or not instances:
        fail("netlist_cells", f"{path}: {instances} instances, physical-only cells {' '.join(physical) or 'none'}")
    else:
        macros = macro_cells(cells)
        passed("netlist_cells", f"{path}: {instances} instances, no fill, tap or decap; macros "
               + (", ".join(f"{count} {cell}" for cell, count in sorted(macros.items())) or "none"))


# SPEF: header, name map, ports and nets

def check_spef(label, path, top, ports):
    section = None
    names = {}
    spef_ports = set()
    nets = 0
    total = 0.0
    header = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("//"):
            continue
        keyword = fields[0]
        if keyword in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                       "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            header[keyword] = " ".join(fields[1:]).strip('"')
        elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
            section = keyword
        elif keyword == "*D_NET":
            section = keyword
            nets += 1
            total += float(fields[2])
        elif keyword == "*END":
            section = None
        elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", keyword) and len(fields) == 2:
            names[keyword] = fields[1]
        elif section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
            spef_ports.add(names.get(keyword, keyword).replace("\\", ""))
        elif section == "*CONN" and keyword in ("*P", "*I"):
            continue
        elif section in ("*CAP", "*RES") and keyword.isdigit() and len(fields) in (3, 4):
            float(fields[-1])
        else:
            raise ViewError(f"{path} line {number}: unreadable line {line.strip()[:60]!r}")
    if header.get("*DESIGN") != top or "*SPEF" not in header:
        fail(f"{label}_header", f"{path}: design {header.get('*DESIGN')!r}, not {top}")
    missing = set(signal_ports(ports)) - spef_ports
    if missing or not nets or total <= 0:
        fail(f"{label}_nets", f"{path}: {nets} nets, {total:.3g} total capacitance, "
             f"ports missing {sample(missing) or 'none'}")
    else:
        passed(f"{label}_nets", f"{path}: {nets} nets, {total:.4g} in all (unit {header.get('*C_UNIT', 'unknown')}), "
               f"every signal port listed")


# SDC: generated header, clocks and the mode's case analysis

MODE_HELD = {"func": "0", "shift": "1"}


def check_sdc(path, mode, clocks):
    lines = read_text(path).splitlines()
    problems = []
    if not lines[0].startswith("# Generated by") or f"({mode} mode)" not in lines[0]:
        problems.append(f"no generated header line of {mode} mode")
    text = "\n".join(lines)
    for clock in clocks:
        if not re.search(r"^create_clock .*\[get_ports \{?" + re.escape(clock) + r"\}?\]", text, re.M):
            problems.append(f"no create_clock on {clock}")
    held = MODE_HELD[mode]
    for port in ("scan_en", "test_mode"):
        if not re.search(rf"^set_case_analysis {held} \[get_ports \{{?{port}\}}?\]", text, re.M):
            problems.append(f"{port} not held at {held}")
    if problems:
        fail(f"{mode}_sdc", f"{path}: {', '.join(problems)}")
    else:
        passed(f"{mode}_sdc", f"{path}: generated header, clocks {' '.join(clocks)}, "
               f"scan_en and test_mode held at {held}")


# Boundary slack: each model against the database it was written from and
# against the sign-off report of that database

SLACK_GROUPS = ("inputs", "outputs")
SLACK_SIDES = ("setup", "hold")
SLACK_LINE = re.compile(r"views_slack: (setup|hold) (inputs|outputs) (-?\d+(?:\.\d+)?) (\S+) (\S+)")
SIGNOFF_ITEM = re.compile(r"(-?\d+(?:\.\d*)?(?:e-?\d+)?) ns \(at least \S+\), (\S+) to (\S+?)(?:; .*)?")


def read_slack(path, kind):
    """Corner, reference pins and the worst slack (ps) of each side and group in a views_slack file."""
    figures = {"corner": None, "references": {}, "paths": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if match := re.fullmatch(rf"views_slack: corner (slow|fast) {kind} \S+", line):
            figures["corner"] = match.group(1)
        elif kind == "database" and (match := re.fullmatch(
                r"views_slack: reference (\S+) (\S+) early (-?\d+(?:\.\d+)?) late (-?\d+(?:\.\d+)?)", line)):
            figures["references"][match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
        elif match := SLACK_LINE.fullmatch(line):
            figures["paths"][(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4), match.group(5))
        else:
            raise ViewError(f"{path} line {number}: unparsed line {line[:60]!r}")
    missing = [f"{side} {group}" for side in SLACK_SIDES for group in SLACK_GROUPS
               if (side, group) not in figures["paths"]]
    if kind == "database" and not figures["references"]:
        missing.append("the clocks' reference pins")
    if figures["corner"] is None or missing:
        raise ViewError(f"{path}: no corner line of a {kind} file, or no figure for {', '.join(missing) or 'none'}")
    return figures


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ViewError(f"{path} can't be read ({error})")
    return digest.hexdigest()


def read_signoff(path, database, mode, corners):
    """Sign-off's slack items of the mode at each corner, as {(corner, kind): (ps, start, end)}."""
    try:
        with open(path, encoding="utf-8") as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ViewError(f"the sign-off report {path} can't be read ({error})")
    if "slack" not in report.get("checks", {}):
        raise ViewError(f"{path} holds no slack check, so sign-off's timing was not run into it")
    hashes = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    if database:
        if not hashes:
            fail("signoff_database", f"{path} names no database among its inputs")
        elif sha256(database) not in hashes.values():
            fail("signoff_database", f"{path} was made from {' '.join(hashes)}, which differs from {database}")
        else:
            passed("signoff_database", f"{path} was made from the same database as the views ({database})")
    else:
        print(f"views_check: note no database was named, so the database of {path} was not compared")
    items = {item["name"]: item for item in report["checks"]["slack"].get("items", [])}
    found = {}
    for corner in corners.values():
        for side in SLACK_SIDES:
            for kind in (side, f"output_{side}"):
                name = f"{kind}/{mode}/{corner}"
                if name not in items:
                    raise ViewError(f"{path} has no slack item {name}")
                match = SIGNOFF_ITEM.fullmatch(items[name].get("text", ""))
                if not match:
                    raise ViewError(f"{path}: slack item {name} is unparsed: {items[name].get('text', '')[:80]!r}")
                found[(corner, kind)] = (float(match.group(1)) * 1000, match.group(2), match.group(3))
    return found


def check_slack(models, databases, signoff, ports, tolerance, corners, mode):
    inputs = {name for name, (direction, use) in ports.items() if direction == "INPUT" and use == "SIGNAL"}
    for corner, signoff_corner in corners.items():
        model, database = models[corner], databases[corner]
        if model["corner"] != corner or database["corner"] != corner:
            fail(f"{corner}_slack", f"the files are of the corners {model['corner']} and {database['corner']}, not {corner}")
            continue
        for side in SLACK_SIDES:
            for group in SLACK_GROUPS:
                own = model["paths"][(side, group)]
                flat = database["paths"][(side, group)]
                if group == "outputs":
                    value, start, end = signoff[(signoff_corner, f"output_{side}")]
                    compared, source = value, f"sign-off item output_{side}/{mode}/{signoff_corner}"
                    reason = "sign-off reports the paths into the outputs apart"
                else:
                    value, start, end = signoff[(signoff_corner, side)]
                    if start in inputs:
                        compared, source = value, f"sign-off item {side}/{mode}/{signoff_corner}"
                        reason = f"sign-off's worst {side} path inside the block starts at input {start}"
                    else:
                        compared, source = flat[0], "database, timed in the views session"
                        reason = (f"sign-off's worst {side} path ({value:.1f} ps, from {start}) is internal, so "
                                  f"sign-off gives no input-path figure")
                difference = own[0] - compared
                print(f"views_check: slack {corner} {side} {group} model {own[0]:.1f} compared {compared:.1f} "
                      f"from {source} difference {difference:+.1f} database {flat[0]:.1f}", flush=True)
                summary = (f"model {own[0]:.1f} ps ({own[1]} to {own[2]}) against {compared:.1f} ps from the "
                           f"{source}, difference {difference:+.1f} ps (tolerance {tolerance:g}); {reason}")
                if abs(difference) > tolerance:
                    fail(f"{corner}_{side}_{group}", summary)
                else:
                    passed(f"{corner}_{side}_{group}", summary)


# GDS: one top cell, and which cells stand empty

def read_gds(path):
    """Top cell names, empty cells and the first top cell's extent in um."""
    try:
        import klayout.db
    except ImportError as error:
        raise ViewError(f"the klayout module is needed to read {path} ({error})")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"{path} can't be read ({error})")
    tops = layout.top_cells()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    box = tops[0].dbbox() if tops else None
    return [cell.name for cell in tops], empty, box, layout.cells()


def check_gds(path, top):
    tops, empty, box, count = read_gds(path)
    if tops != [top]:
        fail("gds", f"{path}: top cells {' '.join(tops) or 'none'}, not {top} alone")
        return
    passed("gds", f"{path}: top cell {top}, {box.width():.3f} by {box.height():.3f} um, {count} cells")
    if empty:
        print(f"views_check: note gds empty cells {' '.join(empty)}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a block")
    parser.add_argument("--top", default="hcu")
    parser.add_argument("--ports", required=True, help="terminal list written from the database")
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--supply-layer", help="the one layer of the supply pins")
    parser.add_argument("--load", type=float, default=10.0, help="output load for the corner comparison")
    parser.add_argument("--lef")
    parser.add_argument("--slow-lib")
    parser.add_argument("--fast-lib")
    parser.add_argument("--netlist")
    parser.add_argument("--slow-spef")
    parser.add_argument("--fast-spef")
    parser.add_argument("--func-sdc")
    parser.add_argument("--shift-sdc")
    parser.add_argument("--gds")
    parser.add_argument("--slow-model-slack")
    parser.add_argument("--slow-database-slack")
    parser.add_argument("--fast-model-slack")
    parser.add_argument("--fast-database-slack")
    parser.add_argument("--signoff-report", help="sign-off's report.json of the same database")
    parser.add_argument("--signoff-mode", default="func")
    parser.add_argument("--database", help="the database of the views, whose hash the sign-off report must hold")
    parser.add_argument("--tolerance", type=float, help="largest slack difference in ps")
    options = parser.parse_args()

    try:
        ports = read_ports(options.ports)
    except ViewError as error:
        fail("ports", str(error))
        print(f"views_check: {failures} failures")
        return 1
    print(f"views_check: {len(ports)} terminals in {options.ports}", flush=True)

    checks = [
        ("lef", options.lef, lambda: check_lef(options.lef, options.top, ports, options.supply_layer)),
        ("netlist", options.netlist, lambda: check_netlist(options.netlist, options.top, ports)),
        ("slow_spef", options.slow_spef, lambda: check_spef("slow_spef", options.slow_spef, options.top, ports)),
        ("fast_spef", options.fast_spef, lambda: check_spef("fast_spef", options.fast_spef, options.top, ports)),
        ("func_sdc", options.func_sdc, lambda: check_sdc(options.func_sdc, "func", options.clocks)),
        ("shift_sdc", options.shift_sdc, lambda: check_sdc(options.shift_sdc, "shift", options.clocks)),
        ("gds", options.gds, lambda: check_gds(options.gds, options.top)),
    ]
    for label, path, check in checks:
        if path is None:
            continue
        try:
            check()
        except (ViewError, ValueError, IndexError) as error:
            fail(label, str(error))

    models = {}
    for label, path in (("slow_lib", options.slow_lib), ("fast_lib", options.fast_lib)):
        if path is None:
            continue
        try:
            models[label] = check_liberty(label, path, options.top, ports, options.clocks)
        except (ViewError, ValueError, IndexError) as error:
            fail(label, str(error))
    if options.slow_lib and options.fast_lib:
        if len(models) == 2:
            try:
                check_corners(models["slow_lib"], models["fast_lib"], options.clocks, options.load)
            except (ViewError, ValueError) as error:
                fail("corners", str(error))
        else:
            fail("corners", "a model could not be read, so the corners were not compared")

    slack_files = [options.slow_model_slack, options.slow_database_slack, options.fast_model_slack,
                   options.fast_database_slack]
    if any(slack_files) or options.signoff_report:
        compare_slack(options, ports, slack_files)

    print(f"views_check: {failures} failures")
    return 1 if failures else 0


def compare_slack(options, ports, slack_files):
    corners = {"slow": "SS", "fast": "FF"}
    if not all(slack_files) or not options.signoff_report or options.tolerance is None:
        fail("slack", "the comparison needs the model and database slack of both corners, "
             "the sign-off report and a tolerance")
        return
    try:
        models = {"slow": read_slack(options.slow_model_slack, "model"),
                  "fast": read_slack(options.fast_model_slack, "model")}
        databases = {"slow": read_slack(options.slow_database_slack, "database"),
                     "fast": read_slack(options.fast_database_slack, "database")}
        signoff = read_signoff(options.signoff_report, options.database, options.signoff_mode, corners)
    except (ViewError, ValueError) as error:
        fail("slack", str(error))
        return
    print("views_check: note slack of the boundary paths in ps (inputs: from the data inputs into the block; "
          "outputs: into the outputs), each model against sign-off where its report gives these paths, "
          "else against the database timed in the session that wrote the model", flush=True)
    check_slack(models, databases, signoff, ports, options.tolerance, corners, options.signoff_mode)


if __name__ == "__main__":
    sys.exit(main())
