#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py   Sign-off power by group, clock gate and macro
# ============================================================================

import argparse
import gzip
import itertools
import json
import os
import re
import sys
import tomllib

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
VT_SUFFIX = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
CLONE = re.compile(r"_column_\d+$")

# Macro clock pins and the pin that enables the access they clock
MACRO_ACCESS = {
    "fakeram_256x128": {"clk": "ce_in"},
    "fakeregfile_128x64": {"rclk": "ren_in", "wclk": "wen_in"},
}

SUM_TOLERANCE_MW = 0.005
CAPACITANCE = {"ff": 1e-15, "pf": 1e-12}


class BreakdownError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise BreakdownError(message)


def open_text(path):
    need(os.path.isfile(path), f"no file {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\[\]]+|[(){}:;,]|\\\n|/\*.*?\*/', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open_text(path) as stream:
        text = stream.read()
    tokens = [t for t in LIB_TOKEN.findall(text) if not t.startswith("/*") and t != "\\\n"]
    root, stack, position = Group("root", []), [], 0
    current = root
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            need(stack, f"{path}: unbalanced braces")
            current = stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            need(position + 2 < len(tokens), f"{path}: attribute {token} without a value")
            current.attributes[token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                current.groups.append(group)
                stack.append(current)
                current = group
                position = end + 2
            else:
                current.attributes[token] = args
                position = end + 1
        else:
            raise BreakdownError(f"{path}: cannot parse Liberty near '{' '.join(tokens[position:position + 6])}'")
    need(not stack, f"{path}: unbalanced braces")
    return root


def unit_scale(text, base):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]*?)" + base + r"\s*", text)
    need(match, f"unit '{text}' is not in {base}")
    prefixes = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    need(match.group(2) in prefixes, f"unit '{text}' has an unknown prefix")
    return float(match.group(1)) * prefixes[match.group(2)]


def table_value(table, x):
    values = [float(v) for v in ",".join(table.attributes.get("values", [])).split(",") if v.strip()]
    need(values, f"power table {table.args} without values")
    if len(values) == 1:
        return values[0]
    index = [float(v) for v in ",".join(table.attributes.get("index_1", [])).split(",")]
    need(len(index) == len(values), f"power table {table.args} is not one-dimensional")
    if x <= index[0]:
        left = 0
    elif x >= index[-1]:
        left = len(index) - 2
    else:
        left = max(i for i in range(len(index) - 1) if index[i] <= x)
    span = index[left + 1] - index[left]
    return values[left] + (values[left + 1] - values[left]) * (x - index[left]) / span


def when_function(expression):
    if not expression:
        return [], lambda state: True
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", expression)))
    need("^" not in expression, f"when condition '{expression}' uses XOR")
    code = expression
    for number, name in enumerate(names):
        code = re.sub(r"(?<![A-Za-z0-9_\[\]])" + re.escape(name) + r"(?![A-Za-z0-9_\[\]])", f"s[{number}]", code)
    code = code.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    code = code.replace("+", " or ").replace("|", " or ")
    compiled = compile(f"({code.strip()})", "when", "eval")
    return names, lambda state, c=compiled: bool(eval(c, {}, {"s": state}))


class PinEnergy:
    """Internal energy per input transition of one pin, by the state of the
    pins that its when conditions name."""

    def __init__(self, groups, slew, energy_unit):
        terms, names = [], set()
        for group in groups:
            rise = group.children("rise_power")
            fall = group.children("fall_power")
            need(rise and fall, "internal_power of a pin without rise_power and fall_power")
            energy = (table_value(rise[0], slew) + table_value(fall[0], slew)) / 2 * energy_unit
            variables, function = when_function(group.attributes.get("when", ""))
            names.update(variables)
            terms.append((variables, function, energy))
        self.names = sorted(names)
        self.states = []
        for values in itertools.product((False, True), repeat=len(self.names)):
            lookup = dict(zip(self.names, values))
            energy = sum(e for variables, function, e in terms
                         if function([lookup[name] for name in variables]))
            self.states.append((values, energy))

    def per_transition(self, duty):
        if not self.names:
            return self.states[0][1]
        probabilities = [duty(name) for name in self.names]
        total = 0.0
        for values, energy in self.states:
            weight = 1.0
            for value, probability in zip(values, probabilities):
                weight *= probability if value else 1.0 - probability
            total += weight * energy
        return total


class Library:
    def __init__(self, paths, slew_ps):
        self.cells = {}
        for path in paths:
            root = parse_liberty(path)
            libraries = root.children("library")
            need(libraries, f"{path}: no library group")
            library = libraries[0]
            time_unit = unit_scale(library.attributes.get("time_unit", ""), "s")
            load = library.attributes.get("capacitive_load_unit")
            need(load and len(load) == 2, f"{path}: no capacitive_load_unit")
            need(load[1].lower() in CAPACITANCE, f"{path}: capacitive_load_unit {load}")
            cap_unit = float(load[0]) * CAPACITANCE[load[1].lower()]
            volt = unit_scale(library.attributes.get("voltage_unit", ""), "V")
            leak_unit = unit_scale(library.attributes.get("leakage_power_unit", ""), "W")
            slew = slew_ps * 1e-12 / time_unit
            for cell in library.children("cell"):
                self.cells[cell.args[0]] = LibraryCell(cell, slew, cap_unit * volt * volt, leak_unit)

    def cell(self, name):
        need(name in self.cells, f"no Liberty given for cell {name}")
        return self.cells[name]


class LibraryCell:
    def __init__(self, group, slew, energy_unit, leak_unit):
        self.name = group.args[0]
        self.leakage_w = float(group.attributes.get("cell_leakage_power", 0.0)) * leak_unit
        self.clock_pins, self.powers, self.energy, self.directions = [], {}, {}, {}
        for pin in group.children("pin") + group.children("bus"):
            name = pin.args[0]
            self.directions[name] = pin.attributes.get("direction", "")
            if pin.attributes.get("clock") == "true":
                self.clock_pins.append(name)
            powers = [p for p in pin.children("internal_power") if "related_pin" not in p.attributes]
            if powers and self.directions[name] == "input":
                self.powers[name] = powers
        self.slew, self.energy_unit = slew, energy_unit

    def pin_energy(self, pin):
        need(pin in self.powers, f"{self.name} has no internal power on pin {pin}")
        if pin not in self.energy:
            self.energy[pin] = PinEnergy(self.powers[pin], self.slew, self.energy_unit)
        return self.energy[pin]


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        need(header == ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
             f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            need(len(fields) == 6, f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                internal, switching, leakage, total = (float(f) for f in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse '{line.strip()}'")
            need(abs(internal + switching + leakage - total) <= 1e-12 + 1e-6 * abs(total),
                 f"{path}:{number}: total of {fields[0]} is not the sum of its parts")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    need(rows, f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line)
            need(match, f"{path}:{number}: cannot parse '{line[:100]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse '{line[:100]}'")
        else:
            raise BreakdownError(f"{path}: the block that applies the activity is missing")
    need(activity, f"{path}: no activity")
    return activity


def read_lef_directions(paths):
    directions, cell, pin = {}, None, None
    for path in paths:
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    cell = words[1]
                    directions[cell] = {}
                elif len(words) >= 2 and words[0] == "PIN" and cell:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and cell and pin:
                    directions[cell][pin] = words[1]
    return directions


def read_def_nets(path):
    """Connections and clock use of every net of a DEF."""
    nets, clock_nets, inputs = {}, set(), set()
    in_nets = statement = False
    name = None
    with open_text(path) as stream:
        for line in stream:
            if not in_nets:
                match = re.match(r"\s*- (\S+) \+ NET \S+ .*\+ DIRECTION INPUT", line)
                if match:
                    inputs.add(match.group(1).replace("\\", ""))
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not statement:
                stripped = line.lstrip()
                if not stripped.startswith("- "):
                    continue
                words = stripped.split()
                name = words[1].replace("\\", "")
                nets[name] = []
                statement, connecting = True, True
                line = " ".join(words[2:])
            if connecting:
                head = line.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[name].append((inst.replace("\\", ""), pin.replace("\\", "")))
                if "+" in line or ";" in line:
                    connecting = False
            if "+ USE CLOCK" in line:
                clock_nets.add(name)
            if line.rstrip().endswith(";"):
                statement = False
    need(in_nets and nets, f"{path}: no NETS section")
    need(inputs, f"{path}: no input pins")
    return nets, clock_nets, inputs


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def vt_of(cell):
    for suffix, vt in VT_SUFFIX:
        if cell.endswith(suffix):
            return vt
    raise BreakdownError(f"cell {cell} has no threshold voltage suffix")


def breakdown(options):
    signoff = options.signoff
    instances = read_instances(options.instances or os.path.join(signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    report_path = os.path.join(signoff, "report.json")
    with open_text(report_path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    need("power_mw" in figures, f"{report_path}: no figure power_mw")
    power_mw = figures["power_mw"]
    need(os.path.isfile(options.limits), f"no file {options.limits}")
    with open(options.limits, "rb") as stream:
        limits = tomllib.load(stream)
    macro_allowance = limits.get("power", {}).get("macro_mw")
    need(isinstance(macro_allowance, dict), f"{options.limits}: no power.macro_mw")

    library = Library(options.liberty, options.slew_ps)
    directions = read_lef_directions(options.lef)
    nets, clock_nets, ports = read_def_nets(options.def_path)

    def duty(key):
        need(key in activity, f"no activity for {key}")
        return activity[key][1]

    def density(key):
        need(key in activity, f"no activity for {key}")
        return activity[key][0]

    def cell_of(inst):
        need(inst in instances, f"instance {inst} of the DEF is not in the power table")
        return instances[inst][0]

    # Net drivers
    net_of, driver = {}, {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin in ports:
                    need(net not in driver, f"net {net} has two drivers")
                    driver[net] = (None, pin)
                continue
            net_of[(inst, pin)] = net
            cell = cell_of(inst)
            need(cell in directions, f"no LEF for cell {cell}")
            base = re.sub(r"\[\d+\]$", "", pin)
            need(base in directions[cell], f"no pin {pin} on cell {cell} in the LEF")
            if directions[cell][base] == "OUTPUT":
                need(net not in driver, f"net {net} has two drivers")
                driver[net] = (inst, pin)

    clock_drivers = set()
    for net in clock_nets:
        need(net in driver, f"clock net {net} has no driver")
        if driver[net][0]:
            clock_drivers.add(driver[net][0])

    def input_pin(inst):
        cell = cell_of(inst)
        inputs = [p for p, d in directions[cell].items() if d == "INPUT"]
        need(len(inputs) == 1, f"cell {cell} of {inst} is not a buffer or inverter")
        return inputs[0]

    def trace(inst, pin):
        """Clock root and the clock gates, nearest first, ahead of a pin."""
        gates, seen = [], set()
        while True:
            net = net_of.get((inst, pin))
            need(net, f"clock pin {inst}.{pin} is not connected")
            need(net in driver, f"net {net} ahead of {inst}.{pin} has no driver")
            source, source_pin = driver[net]
            if source is None:
                return source_pin, gates
            need(source not in seen, f"clock loop through {source}")
            seen.add(source)
            cell = cell_of(source)
            if GATE.match(cell):
                gates.append(source)
                inst, pin = source, "CLK"
            elif REPEATER.match(cell):
                inst, pin = source, input_pin(source)
            else:
                raise BreakdownError(f"clock of {inst}.{pin} passes through {source} ({cell})")

    # Groups
    groups = dict.fromkeys(["macro_clock", "macro_other", "macro_leakage", "clock_network",
                            "registers", "logic", "RVT", "LVT", "SLVT"], 0.0)
    macros, registers, gates, network_cells = [], {}, {}, {}
    allowance_mw = 0.0
    for inst, (cell, internal, switching, leakage) in instances.items():
        if cell in MACRO_ACCESS:
            need(cell in macro_allowance, f"{options.limits}: no power.macro_mw.{cell}")
            allowance_mw += macro_allowance[cell]
            lib = library.cell(cell)
            need(sorted(lib.clock_pins) == sorted(MACRO_ACCESS[cell]),
                 f"clock pins of {cell} in Liberty are {lib.clock_pins}")
            pins = []
            for pin, enable in MACRO_ACCESS[cell].items():
                energy = lib.pin_energy(pin).per_transition(lambda name: duty(f"{inst}.{name}"))
                pins.append((pin, density(f"{inst}.{pin}"), energy, enable, duty(f"{inst}.{enable}")))
            clock_w = sum(d * e for _, d, e, _, _ in pins)
            other_w = {"scalar": 0.0, "bus": 0.0}
            for key, (toggles, _) in activity.items():
                if not key.startswith(inst + "."):
                    continue
                pin = re.sub(r"\[\d+\]$", "", key[len(inst) + 1:])
                if pin in lib.powers and pin not in MACRO_ACCESS[cell]:
                    kind = "scalar" if pin == key[len(inst) + 1:] else "bus"
                    energy = lib.pin_energy(pin).per_transition(lambda name: duty(f"{inst}.{name}"))
                    other_w[kind] += toggles * energy
            need(clock_w <= internal * (1 + 1e-4),
                 f"clock pins of {inst} take {clock_w * 1e3:.4f} mW, more than its internal "
                 f"{internal * 1e3:.4f} mW")
            need(abs(leakage - lib.leakage_w) <= 1e-3 * lib.leakage_w,
                 f"leakage of {inst} differs from its Liberty")
            groups["macro_clock"] += clock_w
            groups["macro_other"] += internal - clock_w + switching
            groups["macro_leakage"] += leakage
            macros.append((inst, cell, pins, internal - clock_w, other_w, switching))
            continue
        dynamic = internal + switching
        if REGISTER.match(cell):
            groups["registers"] += dynamic
            registers[inst] = cell
        elif GATE.match(cell) or inst in clock_drivers:
            groups["clock_network"] += dynamic
            family = re.match(r"[A-Z]+", cell).group(0)
            count, power = network_cells.get(family, (0, 0.0))
            network_cells[family] = (count + 1, power + dynamic)
            if GATE.match(cell):
                gates[inst] = cell
        else:
            groups["logic"] += dynamic
        groups[vt_of(cell)] += leakage
    need(macros, "no macro in the power table")
    need(registers, "no register in the power table")

    table_mw = sum(groups.values()) * 1e3
    total_mw = table_mw + allowance_mw
    need(abs(total_mw - power_mw) <= SUM_TOLERANCE_MW,
         f"groups do not add up: {table_mw:.3f} mW of instances and {allowance_mw:.3f} mW of "
         f"macro allowance make {total_mw:.3f} mW, sign-off gives {power_mw:.3f} mW")

    # Registers behind gates
    behind, register_rows = {}, []
    for inst, cell in registers.items():
        lib = library.cell(cell)
        need(len(lib.clock_pins) == 1, f"register cell {cell} has clock pins {lib.clock_pins}")
        pin = lib.clock_pins[0]
        root, path = trace(inst, pin)
        energy = lib.pin_energy(pin).per_transition(lambda name: duty(f"{inst}.{name}"))
        clock_pin_w = density(f"{inst}.{pin}") * energy
        ungated_w = density(root) * energy
        outputs = [p for p, d in directions[cell].items() if d == "OUTPUT"]
        changes = max(density(f"{inst}.{p}") for p in outputs)
        cycles = density(root) / 2
        change_rate = min(1.0, changes / cycles) if cycles else 1.0
        register_rows.append((inst, root, path, clock_pin_w, ungated_w, change_rate))
        if path:
            behind.setdefault(path[0], []).append((clock_pin_w, ungated_w))

    gate_rows = {}
    for inst, cell in gates.items():
        root, path = trace(inst, "CLK")
        gate_rows[inst] = (cell, root, path, duty(f"{inst}.ENA"))

    macro_traces = {}
    for inst, cell, pins, *_ in macros:
        for pin, *_ in pins:
            macro_traces[(inst, pin)] = trace(inst, pin)

    # Clock network by place in the tree
    loads = {net: sum(1 for i, p in pins if i != "PIN" and driver.get(net) != (i, p))
             for net, pins in nets.items()}
    hook_chain = set()
    for inst, cell, pins, *_ in macros:
        for pin, *_ in pins:
            net = net_of[(inst, pin)]
            while loads[net] == 1 and driver[net][0] and REPEATER.match(cell_of(driver[net][0])):
                source = driver[net][0]
                hook_chain.add(source)
                net = net_of[(source, input_pin(source))]
    network_places = {}
    for inst in clock_drivers | set(gates):
        cell, internal, switching, _ = instances[inst]
        if REGISTER.match(cell) or cell in MACRO_ACCESS:
            continue
        if GATE.match(cell):
            place = "clock gates"
        elif inst in hook_chain:
            place = "macro hook chains"
        elif trace(inst, input_pin(inst))[1]:
            place = "behind a gate"
        else:
            place = "trunk and trees ahead of the gates"
        count, power = network_places.get(place, (0, 0.0))
        network_places[place] = (count + 1, power + internal + switching)

    return {
        "name": report.get("name", os.path.basename(signoff.rstrip("/"))),
        "power_mw": power_mw, "table_mw": table_mw, "allowance_mw": allowance_mw,
        "groups": groups, "macros": macros, "registers": register_rows, "gates": gate_rows,
        "behind": behind, "network": network_cells, "places": network_places, "macro_traces": macro_traces,
        "slew_ps": options.slew_ps, "inputs": (signoff, options.def_path, options.limits),
    }


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def ruled(title):
    return ["", title, "-" * len(title)]


def share(value_mw, total_mw):
    return f"{100 * value_mw / total_mw:6.2f} %"


def write_report(result):
    power_mw = result["power_mw"]
    groups = {k: v * 1e3 for k, v in result["groups"].items()}
    lines = [f"Power breakdown of {result['name']}: {power_mw:.3f} mW at sign-off",
             f"Sign-off folder {result['inputs'][0]}",
             f"Routed DEF      {result['inputs'][1]}",
             f"Limits          {result['inputs'][2]}"]

    # Groups
    macro_count = len(result["macros"])
    rows = [
        ("Macro clock pins", "macro_clock", "activity times Liberty energy per edge"),
        ("Other macro pins", "macro_other", "internal less clock pins, and output nets"),
        ("Macro leakage", "macro_leakage", f"{macro_count} macros"),
        ("Macro allowance of the limits", None, "power.macro_mw, added per macro instance"),
        ("Clock network", "clock_network", "ICGs and cells driving clock nets"),
        ("Registers", "registers", "DFF, SDF, DHL and DLL cells"),
        ("Logic", "logic", "all other standard cells"),
        ("Leakage, RVT", "RVT", "standard cells"),
        ("Leakage, LVT", "LVT", "standard cells"),
        ("Leakage, SLVT", "SLVT", "standard cells"),
    ]
    lines += ruled("1. Power by group")
    lines.append(f"{'Group':<32}{'mW':>10}{'Share':>10}   Basis")
    values = {}
    for label, key, basis in rows:
        value = result["allowance_mw"] if key is None else groups[key]
        values[label] = value
        lines.append(f"{label:<32}{value:10.3f}{share(value, power_mw):>10}   {basis}")
    total = sum(values.values())
    lines.append(f"{'Sum':<32}{total:10.3f}{share(total, power_mw):>10}   "
                 f"sign-off power_mw {power_mw:.3f}, difference {total - power_mw:+.4f}")
    lines.append("")
    lines.append("Clock network cells by family:")
    lines.append(f"  {'Family':<10}{'Cells':>8}{'mW':>10}")
    for family, (count, power) in sorted(result["network"].items(), key=lambda item: -item[1][1]):
        lines.append(f"  {family:<10}{count:>8}{power * 1e3:10.3f}")
    lines.append("")
    lines.append("Clock network cells by place in the tree:")
    lines.append(f"  {'Place':<36}{'Cells':>8}{'mW':>10}")
    for place, (count, power) in sorted(result["places"].items(), key=lambda item: -item[1][1]):
        lines.append(f"  {place:<36}{count:>8}{power * 1e3:10.3f}")
    scalar_mw = sum(m[4]["scalar"] for m in result["macros"]) * 1e3
    bus_mw = sum(m[4]["bus"] for m in result["macros"]) * 1e3
    measured_other = sum(m[3] for m in result["macros"]) * 1e3
    output_nets = sum(m[5] for m in result["macros"]) * 1e3
    lines.append("")
    lines.append(f"Other macro pins are {measured_other:.4f} mW of internal power and {output_nets:.4f} mW "
                 f"on the macros' output nets.")
    lines.append(f"At their toggle rates the Liberty gives {scalar_mw:.4f} mW on the other scalar input pins "
                 f"and {bus_mw:.4f} mW on the bus input pins.")

    # Clock gates
    register_rows = result["registers"]
    counts = {}
    for _, _, path, _, _, _ in register_rows:
        if path:
            counts[path[0]] = counts.get(path[0], 0) + 1
    families = {}
    for inst, (cell, root, path, enable) in result["gates"].items():
        base = CLONE.sub("", inst)
        pattern = re.sub(r"\[\d+\]", "[*]", base)
        families.setdefault(pattern, {}).setdefault(base, []).append(inst)
    lines += ruled("2. Clock gates at the workload")
    lines.append("Enable is the duty of the gate's ENA. Registers are those whose nearest gate it is,")
    lines.append("clones included. Saved is their clock pin power with the gate open less that with it.")
    nested = sum(1 for _, _, path, _ in result["gates"].values() if path)
    lines.append(f"{len(result['gates'])} gate cells, {nested} of them behind another gate.")
    summary = []
    for pattern, members in sorted(families.items()):
        group_registers = group_saved = 0.0
        group_lines = []
        for base, insts in sorted(members.items()):
            clones = [i for i in insts if i != base]
            originals = [i for i in insts if i == base] or insts[:1]
            enables = [result["gates"][i][3] for i in insts]
            cell, root = result["gates"][originals[0]][:2]
            registers = sum(counts.get(i, 0) for i in insts)
            saved = sum(u - c for i in insts for c, u in result["behind"].get(i, []))
            group_registers += registers
            group_saved += saved
            span = f"{100 * min(enables):7.2f}" if max(enables) - min(enables) < 1e-6 else \
                f"{100 * min(enables):7.2f} to {100 * max(enables):.2f}"
            label = base.removesuffix(".u_icg")
            group_lines.append(f"    {label:<66}{root:<6}{len(clones):>4}{span:>18}{registers:>7}{saved * 1e3:10.3f}")
        enables = [result["gates"][i][3] for insts in members.values() for i in insts]
        summary.append((pattern, len(members), sum(len(v) for v in members.values()), min(enables),
                        max(enables), int(group_registers), group_saved))
        lines.append("")
        lines.append(f"  {pattern.removesuffix('.u_icg')}")
        lines.append(f"    {'Gate':<66}{'Clock':<6}{'Clones':>4}{'Enable %':>18}{'Regs':>7}{'Saved mW':>10}")
        lines += group_lines
    lines.append("")
    lines.append("Summary by group:")
    lines.append(f"  {'Group':<62}{'Gates':>6}{'Cells':>6}{'Enable %':>18}{'Regs':>7}{'Saved mW':>10}")
    for pattern, gate_count, cell_count, low, high, regs, saved in sorted(summary, key=lambda s: -s[5]):
        lines.append(f"  {pattern.removesuffix('.u_icg'):<62}{gate_count:>6}{cell_count:>6}"
                     f"{f'{100 * low:.2f} to {100 * high:.2f}':>18}{regs:>7}{saved * 1e3:10.3f}")

    # Registers behind gates
    lines += ruled("3. Registers behind a clock gate")
    lines.append(f"Clock pin power is the Liberty energy of each register's clock pin at "
                 f"{result['slew_ps']:.0f} ps slew, weighted")
    lines.append("by the duty of the pins its conditions name, times the pin's toggle rate.")
    lines.append(f"{'Clock':<8}{'Registers':>10}{'Gated':>8}{'Share':>10}{'Pin mW':>10}"
                 f"{'Gated mW':>10}{'Share':>10}{'Open mW':>10}")
    roots = sorted({row[1] for row in register_rows})
    for root in roots + ["all"]:
        chosen = [r for r in register_rows if root == "all" or r[1] == root]
        gated = [r for r in chosen if r[2]]
        pin_mw = sum(r[3] for r in chosen) * 1e3
        gated_mw = sum(r[3] for r in gated) * 1e3
        open_mw = sum(r[4] for r in chosen) * 1e3
        lines.append(f"{root:<8}{len(chosen):>10}{len(gated):>8}{share(len(gated), len(chosen)):>10}"
                     f"{pin_mw:10.3f}{gated_mw:10.3f}{share(gated_mw, pin_mw):>10}{open_mw:10.3f}")
    double = sum(1 for r in register_rows if len(r[2]) > 1)
    ungated = [r for r in register_rows if not r[2]]
    bound_mw = sum(r[3] * (1 - r[5]) for r in ungated) * 1e3
    all_pin_mw = sum(r[3] for r in register_rows) * 1e3
    lines.append("")
    lines.append(f"Registers behind two or more gates: {double}. Open mW is the clock pin power with every "
                 f"gate open.")
    lines.append(f"Clock pins are {all_pin_mw:.3f} mW of the registers' {groups['registers']:.3f} mW. "
                 f"Gating each ungated register in exactly the cycles in which its output changes")
    lines.append(f"would save at most {bound_mw:.3f} mW of its clock pin power.")

    # Macros
    lines += ruled("4. Macro clocks")
    lines.append("Access is the duty of the pin that enables the access. Gated is the clock pin power")
    lines.append("with the pin clocked only in those cycles, without the gate's own power.")
    lines.append(f"{'Macro':<52}{'Pin':<6}{'Root':<6}{'Toggles/ns':>11}{'mW':>8}{'Enable':>8}"
                 f"{'Access %':>10}{'Gated mW':>10}{'Saving':>9}")
    saving_mw = 0.0
    for inst, cell, pins, *_ in result["macros"]:
        for pin, toggles, energy, enable, access in pins:
            root, path = result["macro_traces"][(inst, pin)]
            power = toggles * energy * 1e3
            saving_mw += power * (1 - access)
            label = inst.removesuffix(".u_macro")
            root_label = root + ("*" if path else "")
            lines.append(f"{label:<52}{pin:<6}{root_label:<6}{toggles * 1e-9:11.3f}{power:8.3f}{enable:>8}"
                         f"{100 * access:10.2f}{power * access:10.3f}{power * (1 - access):9.3f}")
    clock_mw = groups["macro_clock"]
    lines.append(f"{'All macro clock pins':<64}{'':>11}{clock_mw:8.3f}{'':>18}{clock_mw - saving_mw:10.3f}"
                 f"{saving_mw:9.3f}")
    gated_macros = sum(1 for _, path in result["macro_traces"].values() if path)
    lines.append(f"Macro clock pins behind a clock gate (marked *): {gated_macros} of {len(result['macro_traces'])}.")

    # Largest shares
    recovery = {
        "Macro clock pins": f"gating each macro clock by its access saves {saving_mw:.3f} mW "
                            f"({share(saving_mw, power_mw).strip()} of the total)",
        "Macro allowance of the limits": "this is the limits' fixed estimate, added on top of the macros' "
                                         "Liberty power, and no change to the layout recovers it",
        "Clock network": "{:.3f} mW of it is in the macro hook chains and {:.3f} mW in the trunk and trees "
                         "ahead of the gates, which run on every edge".format(
                             result["places"].get("macro hook chains", (0, 0.0))[1] * 1e3,
                             result["places"].get("trunk and trees ahead of the gates", (0, 0.0))[1] * 1e3),
        "Registers": f"gating the ungated registers in the cycles in which they change saves at most "
                     f"{bound_mw:.3f} mW of clock pin power",
    }
    lines += ruled("Largest shares")
    for number, (label, value) in enumerate(sorted(values.items(), key=lambda item: -item[1])[:3], 1):
        lines.append(f"{number}. {label}, {value:.3f} mW ({share(value, power_mw).strip()}): "
                     f"{recovery.get(label, 'this report gives no estimate of a saving')}.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off result folder")
    parser.add_argument("--signoff", required=True, help="sign-off result folder of one design")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--limits", required=True, help="locked limits, for power.macro_mw")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty of the macros and the register cells (repeated)")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells and macros (repeated)")
    parser.add_argument("--instances", help="power table in place of the folder's own")
    parser.add_argument("--slew-ps", type=float, default=20.0, help="clock slew for the Liberty tables")
    parser.add_argument("--out", required=True, help="report file")
    options = parser.parse_args()
    try:
        text = write_report(breakdown(options))
    except BreakdownError as error:
        sys.exit(f"power_breakdown: FAIL: {error}")
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
