#!/usr/bin/env python3
# the hand-off package read back as the receiving team would read it

import argparse
import concurrent.futures
import glob
import gzip
import hashlib
import os
import re
import struct
import subprocess
import sys

from grade_liberty import REFERENCE_GRADE, design_file, period_ps, time_unit_ps

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEVELS = ("nne_cluster", "nne_slice")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "func_fresh", "shift", "shift_fresh")
CLOCKS = {"nne_cluster": ("core_clk", "hclk"), "nne_slice": ("core_clk",)}
LOAD_FF = 4.0

# The views are written from the same netlist and parasitics with propagated
# clocks and no driving cell, so a sound view agrees with the netlist to rounding.
LATENCY_TOLERANCE_PS = 1.0

# core_clk's uncertainties, as in the cluster's constraints; its period is the grade's
CHAIN_SETUP_UNCERTAINTY_PS = 28.0
CHAIN_HOLD_UNCERTAINTY_PS = 8.0

# Warnings that a session may give, each with its reason. Anything else fails.
ALLOWED_WARNINGS = (
    (r"^Warning 1212: \S*/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port\.$",
     "the kit's standard-cell Liberty has timing groups on output ports; the kit's own flow suppresses this message"),
    (r"^Warning 198: \S+\.v line \d+, module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|SL) not found\. "
     r"Creating black box for \S+\.$",
     "filler and tap cells have no Liberty; each session fails if one of them connects to a net"),
)

# SDC commands and object queries that a standalone constraint file may hold
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_uncertainty",
    "set_disable_timing", "set_driving_cell", "set_false_path", "set_input_delay", "set_input_transition",
    "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition",
    "set_min_delay", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_timing_derate", "set_units",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells",
    "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}
# a slash may only divide the hierarchy inside these queries
HIERARCHICAL_QUERIES = {"get_cells", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins"}
MACHINE_PATHS = re.compile(r"build/|(^|[\s{\[\"])(/|~|\./|\.\./)|\b(opt|work|home|tmp|usr)/|FLOW_HOME|::env|\$env")


def package_files():
    names = []
    for level in LEVELS:
        names += [f"{level}.gds", f"{level}.lef", f"{level}.v"]
        names += [f"{level}_{corner}.lib" for corner in CORNERS]
        names += [f"{level}_{corner}.spef" for corner in CORNERS]
        names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def expand(name, msb=None, lsb=None):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


# readers

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}}
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and macro["name"]:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return macro


def lef_outline(path):
    macro = read_lef(path)
    with open(path) as file:
        obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", file.read(), re.S | re.M)
    macro["obstructions"] = set(re.findall(r"^\s*LAYER\s+(\S+)", obstruction.group(1), re.M)) if obstruction else set()
    return macro


def pins_named(names, which=""):
    return f"{len(names)} pin{'' if len(names) == 1 else 's'}{which}: {' '.join(names[:8])}"


def lef_differences(path, reference_path):
    this, other = lef_outline(path), lef_outline(reference_path)
    if not this["pins"] or this["size"] is None:
        return ["no macro size or pins read"]
    if not other["pins"] or other["size"] is None:
        return [f"no macro size or pins read from the {REFERENCE_GRADE} LEF"]
    differences = []
    if this["name"] != other["name"]:
        differences.append(f"macro {this['name']}, the {REFERENCE_GRADE} LEF has {other['name']}")
    if this["size"] != other["size"]:
        differences.append(f"size {this['size'][0]} x {this['size'][1]} um, the {REFERENCE_GRADE} LEF has "
                           f"{other['size'][0]} x {other['size'][1]} um")
    extra = sorted(set(this["pins"]) - set(other["pins"]))
    lacking = sorted(set(other["pins"]) - set(this["pins"]))
    if extra:
        differences.append(f"has {pins_named(extra, f' that the {REFERENCE_GRADE} LEF lacks')}")
    if lacking:
        differences.append(f"lacks {pins_named(lacking, f' of the {REFERENCE_GRADE} LEF')}")
    kinds = []
    shapes = []
    for name in sorted(set(this["pins"]) & set(other["pins"])):
        pin, reference = this["pins"][name], other["pins"][name]
        if (pin["direction"], pin["use"]) != (reference["direction"], reference["use"]):
            kinds.append(name)
        if sorted(pin["shapes"]) != sorted(reference["shapes"]):
            shapes.append(name)
    if kinds:
        differences.append(f"direction or use differs from the {REFERENCE_GRADE} LEF on {pins_named(kinds)}")
    if shapes:
        differences.append(f"layers or shapes differ from the {REFERENCE_GRADE} LEF on {pins_named(shapes)}")
    if this["obstructions"] != other["obstructions"]:
        differences.append(f"obstructions on {' '.join(sorted(this['obstructions'])) or 'no layer'}, the "
                           f"{REFERENCE_GRADE} LEF on {' '.join(sorted(other['obstructions'])) or 'no layer'}")
    return differences


def manifest_grade(path):
    with open(path) as file:
        found = re.findall(r"^Grade (\w+), core_clk period ([0-9.]+) ps$", file.read(), re.M)
    if len(found) != 1:
        return None, None
    return found[0][0], float(found[0][1])


def read_verilog_ports(path, module):
    ports = {}
    ranges = {}
    inside = False
    with open(path) as file:
        for line in file:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is not None:
                    ranges[name] = (int(msb), int(lsb))
                    bits = expand(name, int(msb), int(lsb))
                else:
                    bits = [name]
                for bit in bits:
                    ports[bit] = direction
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line):
                break
    return ports, ranges


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def parse_liberty(path):
    root = {"type": "root", "name": None, "attrs": {}, "complex": [], "children": []}
    stack = [root]
    with open_text(path) as file:
        for line in file:
            text = line.strip()
            if not text or text.startswith("/*") or text.startswith("*"):
                continue
            group = re.match(r'^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$', text)
            if group:
                node = {"type": group.group(1), "name": group.group(2), "attrs": {}, "complex": [], "children": []}
                stack[-1]["children"].append(node)
                stack.append(node)
            elif text == "}":
                stack.pop()
            elif re.match(r"^\w+\s*:", text):
                key, value = text.split(":", 1)
                stack[-1]["attrs"][key.strip()] = value.strip().rstrip(";").strip().strip('"')
            else:
                complex_attribute = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", text)
                if complex_attribute:
                    stack[-1]["complex"].append(complex_attribute.groups())
    return root


def children(node, kind):
    return [child for child in node["children"] if child["type"] == kind]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?", text)]


def liberty_cell(path, cell_name):
    library = children(parse_liberty(path), "library")
    if len(library) != 1:
        raise ValueError(f"{path}: {len(library)} library groups")
    library = library[0]
    types = {}
    for group in children(library, "type"):
        types[group["name"]] = (int(group["attrs"]["bit_from"]), int(group["attrs"]["bit_to"]))
    cells = [cell for cell in children(library, "cell") if cell["name"] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {cell_name}")
    cell = cells[0]
    pins = {}
    ranges = {}
    for bus in children(cell, "bus"):
        ranges[bus["name"]] = types[bus["attrs"]["bus_type"]]
        for pin in children(bus, "pin"):
            pins[pin["name"]] = pin
    for pin in children(cell, "pin"):
        pins[pin["name"]] = pin
    for pin in children(cell, "pg_pin"):
        pins[pin["name"]] = dict(pin, pg=True)
    return library, cell, pins, ranges


def scalar(timing, group):
    for child in children(timing, group):
        for name, arguments in child["complex"]:
            if name == "values":
                return numbers(arguments)[0]
    return None


def at_load(timing, group, load):
    for child in children(timing, group):
        index = values = None
        for name, arguments in child["complex"]:
            if name == "index_1":
                index = numbers(arguments)
            elif name == "values":
                values = numbers(arguments)
        if child["name"] == "scalar" and values:
            return values[0]
        if index and values and len(index) == len(values):
            for position in range(len(index) - 1):
                if index[position] <= load <= index[position + 1] or position == len(index) - 2:
                    low, high = index[position], index[position + 1]
                    share = (load - low) / (high - low)
                    return values[position] + share * (values[position + 1] - values[position])
    return None


def clock_tree_paths(pins, clock):
    paths = {}
    for timing in children(pins[clock], "timing"):
        kind = timing["attrs"].get("timing_type", "")
        if kind in ("min_clock_tree_path", "max_clock_tree_path") and \
                timing["attrs"].get("timing_sense") == "positive_unate":
            paths[kind[:3]] = (scalar(timing, "cell_rise"), scalar(timing, "cell_fall"))
    return paths


def gds_structures(path):
    names = []
    references = set()
    with open(path, "rb") as file:
        data = file.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if kind in (0x0606, 0x1206):
            text = data[position + 4:position + length].rstrip(b"\0").decode()
            (names.append if kind == 0x0606 else references.add)(text)
        position += length
    return names, references


def sdc_commands(path):
    commands = []
    pending = ""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not pending and line.lstrip().startswith("#"):
                continue
            if line.rstrip("\n").endswith("\\"):
                pending += line.rstrip("\n")[:-1] + " "
                continue
            text = (pending + line).strip()
            pending = ""
            if text:
                commands.append((number, text))
    if pending:
        commands.append((number, pending.strip()))
    return commands


def scan_sdc_command(text):
    """Findings of one command, and the get_ports names it holds."""
    findings = []
    ports = []
    contexts = []
    position = 0
    word = ""
    first_word = None

    def close_word():
        nonlocal word, first_word
        if not word:
            return
        if first_word is None:
            first_word = word
            if word not in SDC_COMMANDS:
                findings.append(f"command {word} is not a constraint")
        elif contexts and contexts[-1][1] is None:
            contexts[-1][1] = word
            if word not in SDC_QUERIES:
                findings.append(f"nested command [{word}] is not an object query")
        else:
            if "$" in word:
                findings.append(f"variable substitution in {word}")
            if "/" in word:
                findings.append(f"path-like word {word}")
            if contexts and contexts[-1][1] == "get_ports" and not word.startswith("-"):
                ports.append(word)
        word = ""

    while position < len(text):
        character = text[position]
        if character == "{":
            close_word()
            depth = 1
            end = position + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            literal = text[position + 1:end - 1]
            owner = contexts[-1][1] if contexts else first_word
            for element in literal.split():
                if "/" in element and (owner not in HIERARCHICAL_QUERIES or element.startswith("/")):
                    findings.append(f"path-like name {element} in {owner}")
                if owner == "get_ports":
                    ports.append(element)
            position = end
            continue
        if character == "[":
            close_word()
            contexts.append([position, None])
        elif character == "]":
            close_word()
            if contexts:
                contexts.pop()
            else:
                findings.append("unbalanced ]")
        elif character == '"':
            findings.append("quoted word, which substitutes variables and commands")
        elif character.isspace():
            close_word()
        else:
            word += character
        position += 1
    close_word()
    if contexts:
        findings.append("unbalanced [")
    if MACHINE_PATHS.search(text):
        findings.append("a path of the build machine")
    return first_word, findings, ports


# checks

class Check:
    def __init__(self, package, out, grade, reference):
        self.package = package
        self.out = out
        self.grade = grade
        self.reference = reference
        self.failures = []
        self.lines = []
        self.figures = {}
        self.period = None
        self.design = "no design file"
        try:
            self.design = os.path.relpath(design_file(grade), ROOT)
            self.period = period_ps(grade)
        except (OSError, ValueError, KeyError, TypeError) as error:
            self.fail(f"grade {grade}: no core_clk period: {error}")

    def fail(self, message):
        self.failures.append(message)

    def say(self, line=""):
        self.lines.append(line)

    def path(self, name):
        return os.path.join(self.package, name)

    def files(self):
        expected = package_files()
        for name in expected:
            if not os.path.isfile(self.path(name)) or os.path.getsize(self.path(name)) == 0:
                self.fail(f"package: missing or empty {name}")
        present = set(os.listdir(self.package))
        for name in sorted(present - set(expected) - {"MANIFEST"}):
            self.fail(f"package: unexpected file {name}")
        manifest = self.path("MANIFEST")
        if not os.path.isfile(manifest):
            self.fail("package: no MANIFEST")
            return
        listed = {}
        with open(manifest) as file:
            for line in file:
                match = re.match(r"^([0-9a-f]{40})  (\S+)$", line.rstrip("\n"))
                if match:
                    listed[match.group(2)] = match.group(1)
        for name in expected:
            if name not in listed:
                self.fail(f"MANIFEST: no checksum for {name}")
            elif os.path.isfile(self.path(name)):
                digest = hashlib.sha1()
                with open(self.path(name), "rb") as file:
                    for block in iter(lambda: file.read(1 << 20), b""):
                        digest.update(block)
                if digest.hexdigest() != listed[name]:
                    self.fail(f"MANIFEST: checksum of {name} does not match")
        for name in sorted(set(listed) - set(expected)):
            self.fail(f"MANIFEST: lists {name}, which is not a view of the package")
        if re.search(r"built from commit [0-9a-f]{40}", open(manifest).read()) is None:
            self.fail("MANIFEST: no commit named")
        grade, period = manifest_grade(manifest)
        if grade != self.grade:
            self.fail(f"MANIFEST: names grade {grade or 'none'}, not {self.grade}")
        elif self.period is not None and abs(period - self.period) > 0.001:
            self.fail(f"MANIFEST: names a core_clk period of {period:g} ps, and grade {grade} has {self.period:g} ps")
        self.say(f"Files: {len(expected)} views and MANIFEST, checksums compared")

    def constraints(self, level):
        named = set()
        for mode in MODES:
            name = f"{level}_{mode}.sdc"
            if not os.path.isfile(self.path(name)):
                continue
            commands = sdc_commands(self.path(name))
            if not commands:
                self.fail(f"{name}: no commands")
            designs = set()
            for number, text in commands:
                command, findings, ports = scan_sdc_command(text)
                for finding in findings:
                    self.fail(f"{name} line {number}: {finding}")
                if command == "current_design":
                    designs.add(text.split()[1] if len(text.split()) > 1 else "")
                named.update((mode, port) for port in ports)
            if designs != {level}:
                self.fail(f"{name}: current_design is {sorted(designs) or 'missing'}, not {level}")
            if mode.startswith("func"):
                self.sdc_period(name, commands)
        return named

    def sdc_period(self, name, commands):
        periods = []
        for number, text in commands:
            if text.startswith("set_units"):
                self.fail(f"{name} line {number}: set_units, and the check takes the SDC's time in ps")
            if text.startswith("create_clock") and re.search(r"\[get_ports \{?core_clk\}?\]", text):
                period = re.search(r"-period\s+([0-9.]+)", text)
                periods.append(period.group(1) if period else None)
        if len(periods) != 1 or periods[0] is None:
            self.fail(f"{name}: {len(periods)} create_clock commands with a period on core_clk")
        elif self.period is not None and abs(float(periods[0]) - self.period) > 0.01:
            self.fail(f"{name}: core_clk period {periods[0]} ps, and grade {self.grade} has {self.period:g} ps")

    def ports(self, level, named):
        before = len(self.failures)
        lef = read_lef(self.path(f"{level}.lef"))
        if lef["name"] != level:
            self.fail(f"{level}.lef: macro {lef['name']}, not {level}")
        lef_signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        lef_supply = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        netlist, netlist_ranges = read_verilog_ports(self.path(f"{level}.v"), level)
        if not netlist:
            self.fail(f"{level}.v: no ports of module {level}")
        sets = {"LEF": lef_signal, "netlist": netlist}
        for corner in CORNERS:
            try:
                _, _, pins, ranges = liberty_cell(self.path(f"{level}_{corner}.lib"), level)
            except (OSError, ValueError, KeyError) as error:
                self.fail(f"{level}_{corner}.lib: {error}")
                continue
            signal = {name: pin["attrs"].get("direction") for name, pin in pins.items() if name not in lef_supply}
            sets[f"Liberty {corner}"] = signal
            missing_supply = sorted(lef_supply - set(pins))
            if missing_supply:
                self.fail(f"{level}_{corner}.lib: no pin for the LEF's supply {' '.join(missing_supply)}")
            plain = sorted(name for name in lef_supply & set(pins) if not pins[name].get("pg"))
            if plain and corner == "SS":
                self.say(f"  {level}: the Liberty declares {' '.join(plain)} as plain input pins, not as pg_pin")
            for bus, (msb, lsb) in ranges.items():
                if netlist_ranges.get(bus) != (msb, lsb):
                    self.fail(f"{level}_{corner}.lib: bus {bus}[{msb}:{lsb}], netlist {netlist_ranges.get(bus)}")
            for bus in set(netlist_ranges) - set(ranges):
                self.fail(f"{level}_{corner}.lib: no bus {bus}, which the netlist declares")

        reference = set(netlist)
        for label, ports in sets.items():
            extra = sorted(set(ports) - reference)
            lacking = sorted(reference - set(ports))
            if extra:
                self.fail(f"{level}: {label} has {len(extra)} ports that the netlist lacks: {' '.join(extra[:8])}")
            if lacking:
                self.fail(f"{level}: {label} lacks {len(lacking)} netlist ports: {' '.join(lacking[:8])}")
        directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
        for port, direction in netlist.items():
            for label, ports in sets.items():
                other = ports.get(port)
                if other is not None and directions.get(str(other).lower(), str(other).upper()) != directions[direction]:
                    self.fail(f"{level}: {port} is {direction} in the netlist and {other} in the {label}")

        # every port that a constraint names must exist
        unmatched = set()
        used = set()
        for mode, pattern in named:
            matcher = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")
            matches = [port for port in reference if matcher.match(port)]
            if not matches:
                unmatched.add((mode, pattern))
            used.update(matches)
        for mode, pattern in sorted(unmatched):
            self.fail(f"{level}_{mode}.sdc: get_ports {pattern} matches no port")
        never = sorted(reference - used, key=lambda name: (re.sub(r"\[\d+\]$", "", name), name))
        buses = sorted(netlist_ranges)
        self.say(f"  {level}: {len(reference)} signal ports ({len(buses)} buses) alike in LEF, netlist, "
                 f"Liberty SS, TT, FF and the four SDCs: "
                 f"{'PASS' if len(self.failures) == before else 'FAIL'}")
        self.say(f"  {level}: ports named by no SDC: {' '.join(never) if never else 'none'}")
        return lef, netlist, netlist_ranges

    def layout(self, level):
        try:
            names, references = gds_structures(self.path(f"{level}.gds"))
        except OSError as error:
            self.fail(f"{level}.gds: {error}")
            return set()
        if level not in names:
            self.fail(f"{level}.gds: no structure {level}")
        undefined = sorted(references - set(names))
        memories = set()
        for name in undefined:
            if os.path.isfile(os.path.join(KIT, "lef", f"{name}.lef")) and \
                    not os.path.isfile(os.path.join(KIT, "gds", f"{name}.gds")):
                memories.add(name)
            else:
                self.fail(f"{level}.gds: {name} is referenced and not defined, and is no kit memory without layout")
        if level == "nne_cluster" and "nne_slice" not in names:
            self.fail("nne_cluster.gds: the slice is not merged in")
        self.say(f"  {level}.gds: {len(names)} structures, referenced without layout: {' '.join(sorted(memories)) or 'none'}")
        return memories

    def liberty_figures(self, level):
        if level in self.figures:
            return self.figures[level]
        figures = self.figures[level] = {}
        for corner in CORNERS:
            name = f"{level}_{corner}.lib"
            try:
                library, cell, pins, _ = liberty_cell(self.path(name), level)
            except (OSError, ValueError, KeyError) as error:
                self.fail(f"{name}: {error}")
                continue
            text = open(self.path(name)).read()
            for word in sorted(set(re.findall(r"\b\w*(?:ocv|derate)\w*\b", text)) - {"slew_derate_from_library"}):
                self.fail(f"{name}: carries {word}, and the views are meant to carry no derate")
            figures[corner] = {"voltage": library["attrs"].get("nom_voltage"),
                               "temperature": library["attrs"].get("nom_temperature"),
                               "area": cell["attrs"].get("area"), "paths": {}, "pins": pins,
                               "library": library["name"], "time_unit": library["attrs"].get("time_unit")}
            for clock in CLOCKS[level]:
                paths = clock_tree_paths(pins, clock) if clock in pins else {}
                if set(paths) != {"min", "max"} or None in paths["min"] + paths["max"]:
                    self.fail(f"{name}: {clock} lacks a min or max clock tree path")
                    continue
                figures[corner]["paths"][clock] = paths
                for edge, low, high in zip(("rise", "fall"), paths["min"], paths["max"]):
                    if low > high:
                        self.fail(f"{name}: {clock} {edge} min_clock_tree_path {low:.1f} ps is above "
                                  f"max_clock_tree_path {high:.1f} ps")
        return figures

    def grade_views(self):
        before = len(self.failures)
        rows = []
        for level in LEVELS:
            figures = self.liberty_figures(level)
            for corner in CORNERS:
                if corner not in figures:
                    continue
                name = f"{level}_{corner}.lib"
                library = figures[corner]["library"]
                if library != f"{level}_{self.grade}_{corner}":
                    self.fail(f"{name}: library {library}, not {level}_{self.grade}_{corner}")
                period = None
                pin = figures[corner]["pins"].get("core_clk")
                try:
                    if pin is None or "min_period" not in pin["attrs"]:
                        self.fail(f"{name}: no min_period on core_clk")
                    else:
                        period = float(pin["attrs"]["min_period"]) * time_unit_ps(figures[corner]["time_unit"] or "")
                except ValueError as error:
                    self.fail(f"{name}: core_clk min_period not read: {error}")
                if period is not None and self.period is not None and abs(period - self.period) > 0.001:
                    self.fail(f"{name}: core_clk min_period {period:g} ps, and grade {self.grade} has {self.period:g} ps")
                rows.append([name, library, figures[corner]["time_unit"], "?" if period is None else f"{period:g}"])
        period = "?" if self.period is None else f"{self.period:g}"
        self.say(f"Grade {self.grade}: core_clk at {period} ps ({self.design})")
        self.say()
        self.lines += ["  " + line for line in table(["view", "library", "time unit", "core_clk min_period (ps)"], rows)]
        self.say()
        self.say(f"  library names and core_clk min_period of grade {self.grade}: "
                 f"{'PASS' if len(self.failures) == before else 'FAIL'}")

    def compare(self):
        self.say(f"Against grade {REFERENCE_GRADE}")
        self.say()
        if self.grade == REFERENCE_GRADE:
            self.say(f"  grade {self.grade} is the reference, so nothing is compared")
            self.say()
            return
        self.say(f"  reference package {os.path.abspath(self.reference)}")
        manifest = os.path.join(self.reference, "MANIFEST")
        if not os.path.isfile(manifest):
            self.fail(f"reference: no {REFERENCE_GRADE} package at {self.reference}")
            self.say("  no reference package: FAIL")
            self.say()
            return
        grade, _ = manifest_grade(manifest)
        if grade != REFERENCE_GRADE:
            self.fail(f"reference: {self.reference} holds grade {grade or 'none'}, not {REFERENCE_GRADE}")
        for level in LEVELS:
            try:
                differences = lef_differences(self.path(f"{level}.lef"), os.path.join(self.reference, f"{level}.lef"))
            except (OSError, ValueError, IndexError, TypeError) as error:
                differences = [f"not compared with the {REFERENCE_GRADE} LEF: {error}"]
            for difference in differences:
                self.fail(f"{level}.lef: {difference}")
            self.say(f"  {level}.lef: macro size, pins (direction, use, layers and shapes) and obstruction layers "
                     f"as in {REFERENCE_GRADE}: {'FAIL' if differences else 'PASS'}")
        self.say()

        # the difference moves with the grade's clock tree, so it is reported and not judged
        self.say(f"  Clock insertion delay of {self.grade} and {REFERENCE_GRADE}, ps, rise / fall (Liberty min_ and "
                 f"max_clock_tree_path); difference is {self.grade} less {REFERENCE_GRADE}, not judged:")
        self.say()
        show = lambda pair: " / ".join("?" if value is None else f"{value:.1f}" for value in pair)
        rows = []
        for level in LEVELS:
            figures = self.liberty_figures(level)
            for corner in CORNERS:
                name = f"{level}_{corner}.lib"
                try:
                    _, _, pins, _ = liberty_cell(os.path.join(self.reference, name), level)
                except (OSError, ValueError, KeyError) as error:
                    self.fail(f"reference {name}: {error}")
                    continue
                for clock in CLOCKS[level]:
                    paths = figures.get(corner, {"paths": {}})["paths"].get(clock)
                    reference = clock_tree_paths(pins, clock) if clock in pins else {}
                    if set(reference) != {"min", "max"} or None in reference["min"] + reference["max"]:
                        self.fail(f"reference {name}: {clock} lacks a min or max clock tree path")
                        continue
                    if paths is None:
                        continue
                    row = [level, corner, clock]
                    for bound in ("min", "max"):
                        row += [show(paths[bound]), show(reference[bound]),
                                " / ".join(f"{a - b:+.1f}" for a, b in zip(paths[bound], reference[bound]))]
                    rows.append(row)
        self.lines += ["  " + line for line in table(
            ["level", "corner", "clock", f"{self.grade} min", f"{REFERENCE_GRADE} min", "difference",
             f"{self.grade} max", f"{REFERENCE_GRADE} max", "difference"], rows)]
        self.say()

    def interfaces(self, level, corner, pins, lef):
        groups = {}
        for name, pin in pins.items():
            if name not in lef["pins"] or lef["pins"][name]["use"] in ("POWER", "GROUND"):
                continue
            group = groups.setdefault(re.sub(r"\[\d+\]$", "", name), {"bits": 0, "clocks": set(), "setup": None,
                                                                      "hold": None, "out": None, "out_min": None, "edge": set(),
                                                                      "layer": set()})
            group["bits"] += 1
            for layer, x0, y0, x1, y1 in lef["pins"][name]["shapes"]:
                width, height = lef["size"]
                side = min((x0, "west"), (width - x1, "east"), (y0, "south"), (height - y1, "north"))[1]
                group["edge"].add(side)
                group["layer"].add(layer)
            for timing in children(pin, "timing"):
                kind = timing["attrs"].get("timing_type", "")
                clock = timing["attrs"].get("related_pin")
                if kind in ("setup_rising", "hold_rising"):
                    key = kind.split("_")[0]
                    value = max(v for v in (scalar(timing, "rise_constraint"), scalar(timing, "fall_constraint")) if v is not None)
                    group["clocks"].add(clock)
                    group[key] = value if group[key] is None else max(group[key], value)
                elif kind == "rising_edge":
                    rise, fall = at_load(timing, "cell_rise", LOAD_FF), at_load(timing, "cell_fall", LOAD_FF)
                    group["clocks"].add(clock)
                    group["out"] = max(rise, fall) if group["out"] is None else max(group["out"], rise, fall)
                    group["out_min"] = min(rise, fall) if group["out_min"] is None else min(group["out_min"], rise, fall)
        rows = []
        for name, group in sorted(groups.items(), key=lambda item: (sorted(item[1]["edge"]), item[0])):
            show = lambda value: "-" if value is None else f"{value:.1f}"
            rows.append([name, group["bits"], "/".join(sorted(group["edge"])), "/".join(sorted(group["layer"])),
                         " ".join(sorted(group["clocks"])) or "-", show(group["setup"]), show(group["hold"]),
                         show(group["out_min"]), show(group["out"])])
        return rows

    def abstract(self, level, lef):
        width, height = lef["size"]
        for net in sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")):
            shapes = lef["pins"][net]["shapes"]
            layers = sorted({shape[0] for shape in shapes})
            widths = sorted({round(min(x1 - x0, y1 - y0), 3) for _, x0, y0, x1, y1 in shapes})
            vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in shapes)
            across, along = (1, 2) if vertical else (2, 1)
            centres = sorted(round((shape[across] + shape[across + 2]) / 2, 3) for shape in shapes)
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            low = min(shape[along] for shape in shapes)
            high = max(shape[along + 2] for shape in shapes)
            self.say(f"  {level} {net}: {len(shapes)} {'vertical' if vertical else 'horizontal'} shapes on "
                     f"{' '.join(layers)}, {' '.join(map(str, widths))} um wide at {' '.join(map(str, pitches))} um, "
                     f"{'y' if vertical else 'x'} {low} to {high} of {height if vertical else width} um")
        covered = []
        shapes = []
        obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", open(self.path(f"{level}.lef")).read(), re.S | re.M)
        if obstruction:
            layer = None
            for line in obstruction.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    box = [float(word) for word in words[1:5]]
                    if box == [0.0, 0.0, width, height]:
                        covered.append(layer)
                    shapes.append((f"OBS {layer}", box))
        self.say(f"  {level}: obstructions over the whole outline on {' '.join(covered) or 'no layer'}")

        # a shape past the outline reaches into the neighbour of an abutted macro
        outside = [(name, *box) for name, box in shapes if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
        for name, pin in lef["pins"].items():
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                    outside.append((f"PIN {name} {layer}", x0, y0, x1, y1))
        for shape in outside[:5]:
            self.fail(f"{level}.lef: {shape[0]} at {shape[1]} {shape[2]} {shape[3]} {shape[4]} lies outside the "
                      f"outline 0 0 {width} {height}")
        if len(outside) > 5:
            self.fail(f"{level}.lef: {len(outside) - 5} more shapes outside the outline")

    def chain(self, lef, figures):
        pins = lef["pins"]
        offsets = []
        for bit in [f"_data[{index}]" for index in range(24)] + ["_valid"]:
            source, target = pins.get(f"wchain_out{bit}"), pins.get(f"wchain_in{bit}")
            if not source or not target:
                self.fail(f"nne_cluster.lef: no wchain_out{bit} or wchain_in{bit}")
                return
            centre = lambda pin: (pin["shapes"][0][1] + pin["shapes"][0][3]) / 2
            offsets.append(centre(target) - centre(source))
        self.say(f"  weight chain pins: each wchain_in bit lies {min(offsets):.3f} to {max(offsets):.3f} um east of "
                 f"its wchain_out bit")
        rows = []
        for corner in CORNERS:
            if corner not in figures:
                continue
            library_pins = figures[corner]["pins"]
            outputs = [name for name in library_pins if name.startswith("wchain_out")]
            inputs = [name for name in library_pins if name.startswith("wchain_in")]
            late = early = setup = hold = None
            for name in outputs:
                for timing in children(library_pins[name], "timing"):
                    if timing["attrs"].get("timing_type") == "rising_edge":
                        values = [at_load(timing, group, LOAD_FF) for group in ("cell_rise", "cell_fall")]
                        late = max([late or values[0]] + values)
                        early = min([early or values[0]] + values)
            for name in inputs:
                for timing in children(library_pins[name], "timing"):
                    kind = timing["attrs"].get("timing_type")
                    values = [scalar(timing, group) for group in ("rise_constraint", "fall_constraint")]
                    if kind == "setup_rising":
                        setup = max([setup if setup is not None else values[0]] + values)
                    elif kind == "hold_rising":
                        hold = max([hold if hold is not None else values[0]] + values)
            if None in (late, early, setup, hold):
                self.fail(f"nne_cluster_{corner}.lib: weight chain arcs missing")
                continue
            setup_slack = "?" if self.period is None else \
                f"{self.period - CHAIN_SETUP_UNCERTAINTY_PS - late - setup:.1f}"
            rows.append([corner, f"{early:.1f} to {late:.1f}", f"{setup:.1f}", f"{hold:.1f}", setup_slack,
                         f"{early - hold - CHAIN_HOLD_UNCERTAINTY_PS:.1f}"])
        period = "?" if self.period is None else f"{self.period:g}"
        self.say()
        self.say(f"  From one cluster's wchain_out to the next one's wchain_in, with the same clock arrival at both "
                 f"clock pins, no wire and no derate, at {period} ps with {CHAIN_SETUP_UNCERTAINTY_PS:g} "
                 f"and {CHAIN_HOLD_UNCERTAINTY_PS:g} ps of uncertainty, ps:")
        self.say()
        self.lines += ["  " + line for line in table(["corner", "clock to out", "setup", "hold", "setup slack",
                                                      "hold slack"], rows)]

    def sessions(self, jobs):
        tasks = []
        for level in LEVELS:
            for corner in CORNERS:
                tasks.append(("macro", level, corner, None))
                tasks.append(("latency", level, corner, None))
                for mode in MODES:
                    tasks.append(("mode", level, corner, mode))
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = {pool.submit(self.session, *task): task for task in tasks}
            for future in concurrent.futures.as_completed(futures):
                results[futures[future]] = future.result()
        return results

    def session(self, kind, level, corner, mode):
        label = "_".join(part for part in (kind, level, mode, corner) if part)
        folder = os.path.join(self.out, label)
        os.makedirs(folder, exist_ok=True)
        for name in ("result.txt", "sta.log"):
            if os.path.exists(os.path.join(folder, name)):
                os.remove(os.path.join(folder, name))
        if kind == "macro":
            try:
                self.wrapper(level, corner, os.path.join(folder, "wrapper.v"))
            except (OSError, ValueError, KeyError) as error:
                return {"label": label, "problems": [f"no wrapper: {error}"], "values": []}
        env = dict(os.environ, CHECK_KIND=kind, CHECK_LEVEL=level, CHECK_CORNER=corner, CHECK_MODE=mode or "",
                   CHECK_PACKAGE=os.path.abspath(self.package), CHECK_SESSION=os.path.abspath(folder),
                   CHECK_THREADS="1")
        log = os.path.join(folder, "sta.log")
        problems = []
        try:
            with open(log, "w") as output:
                status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                         os.path.join(ROOT, "scripts", "check_handoff.tcl")],
                                        cwd=folder, env=env, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            return {"label": label, "problems": [f"sta did not run: {error}"], "values": []}
        if status != 0:
            problems.append(f"sta exited with {status}")
        with open(log) as file:
            for line in file:
                line = line.rstrip("\n")
                if re.match(r"^(Error|\[ERROR)", line):
                    problems.append(line)
                elif re.match(r"^(Warning|\[WARNING)", line, re.I) and \
                        not any(re.match(pattern, line) for pattern, _ in ALLOWED_WARNINGS):
                    problems.append(f"unexpected {line}")
        values = []
        result = os.path.join(folder, "result.txt")
        if os.path.exists(result):
            values = [line.split() for line in open(result) if line.strip()]
        if ["complete", "1"] not in values:
            problems.append("the session did not finish")
        if len(problems) > 3:
            problems = problems[:3] + [f"and {len(problems) - 3} more, see {log}"]
        return {"label": label, "problems": problems, "values": values, "log": log}

    def wrapper(self, level, corner, path):
        _, _, pins, ranges = liberty_cell(self.path(f"{level}_{corner}.lib"), level)
        declarations = []
        names = []
        for name, pin in pins.items():
            base = re.sub(r"\[\d+\]$", "", name)
            if base in names:
                continue
            names.append(base)
            direction = pin["attrs"].get("direction", "input")
            width = f"[{ranges[base][0]}:{ranges[base][1]}] " if base in ranges else ""
            declarations.append(f"  {direction} {width}{base};")
        connections = ",\n".join(f"    .{name}({name})" for name in names)
        with open(path, "w") as file:
            file.write(f"module {level}_wrapper ({', '.join(names)});\n" + "\n".join(declarations) +
                       f"\n  {level} u_macro (\n{connections}\n  );\nendmodule\n")

    def run(self, jobs):
        self.say(f"Package {os.path.abspath(self.package)}")
        self.say()
        self.files()
        self.say()
        self.grade_views()
        self.say()
        self.say("Ports and constraints")
        self.say()
        shapes = {}
        for level in LEVELS:
            named = self.constraints(level)
            self.say(f"  {level}: four SDCs scanned for files, machine paths and commands other than constraints")
            shapes[level] = self.ports(level, named)[0]
        self.say()
        self.say("Layout")
        self.say()
        for level in LEVELS:
            self.layout(level)
            self.abstract(level, shapes[level])
        self.chain(shapes["nne_cluster"], self.liberty_figures("nne_cluster"))
        self.say()

        sessions = self.sessions(jobs)
        self.say("OpenSTA sessions (one per line; the allowed warnings and their reasons are listed below)")
        self.say()
        rows = []
        for (kind, level, corner, mode), result in sorted(sessions.items(), key=lambda item: str(item[0])):
            values = {tuple(value[:-1]): value[-1] for value in result["values"] if len(value) >= 2}
            details = []
            if kind != "macro":
                connected = values.get(("untimed_connected",))
                if connected != "0":
                    result["problems"].append(f"{connected or 'no count of'} untimed cells connected")
            if kind == "mode":
                for key in ("unannotated_loaded", "partially_annotated"):
                    if values.get((key,)) != "0":
                        result["problems"].append(f"{key.replace('_', ' ')}: {values.get((key,), 'no count')}")
                details.append(f"drivers without parasitics {values.get(('unannotated',), '?')}, "
                               f"of which with loads {values.get(('unannotated_loaded',), '?')}")
            for problem in result["problems"]:
                self.fail(f"{result['label']}: {problem}")
            rows.append([kind, level, mode or "-", corner, "FAIL" if result["problems"] else "PASS",
                         ", ".join(details)])
        self.lines += table(["session", "level", "mode", "corner", "result", "notes"], rows)
        self.say()
        for pattern, reason in ALLOWED_WARNINGS:
            self.say(f"  allowed: {pattern}")
            self.say(f"           {reason}")
        self.say()

        # insertion delays, from the Liberty text, from the black box in OpenSTA and from the netlist
        self.say("Clock insertion delay at the ports, ps, rise / fall (Liberty min_ and max_clock_tree_path; "
                 "netlist: the level's netlist and SPEF, propagated clocks, no driving cell, no derate)")
        self.say()
        rows = []
        for level in LEVELS:
            figures = self.liberty_figures(level)
            for corner in CORNERS:
                if corner not in figures:
                    continue
                macro = sessions.get(("macro", level, corner, None), {"values": []})["values"]
                netlist = sessions.get(("latency", level, corner, None), {"values": []})["values"]
                for clock in CLOCKS[level]:
                    paths = figures[corner]["paths"].get(clock)
                    if not paths:
                        continue
                    measured = {}
                    for source, values in (("liberty", macro), ("netlist", netlist)):
                        for value in values:
                            if value[:3] == ["latency", source, clock]:
                                measured[(source, value[3])] = (float(value[4]), float(value[5]))
                    for edge, index in (("rise", 0), ("fall", 1)):
                        read = measured.get(("liberty", edge))
                        if read is None:
                            self.fail(f"{level} {corner}: no {clock} {edge} latency from the black-box session")
                        elif abs(read[0] - paths["min"][index]) > 0.01 or abs(read[1] - paths["max"][index]) > 0.01:
                            self.fail(f"{level} {corner}: {clock} {edge} latency {read} in OpenSTA differs from the "
                                      f"Liberty text ({paths['min'][index]}, {paths['max'][index]})")
                        if ("netlist", edge) not in measured:
                            self.fail(f"{level} {corner}: no {clock} {edge} latency from the netlist session")
                    netlist_rise = measured.get(("netlist", "rise"), (None, None))
                    netlist_fall = measured.get(("netlist", "fall"), (None, None))
                    show = lambda pair: " / ".join("?" if value is None else f"{value:.1f}" for value in pair)
                    rows.append([level, corner, clock,
                                 show((paths["min"][0], paths["min"][1])), show((paths["max"][0], paths["max"][1])),
                                 show((netlist_rise[0], netlist_fall[0])), show((netlist_rise[1], netlist_fall[1]))])
                    for edge, index, pair in (("rise", 0, netlist_rise), ("fall", 1, netlist_fall)):
                        for bound, position in (("min", 0), ("max", 1)):
                            timed = pair[position]
                            view = paths[bound][index]
                            if timed is not None and abs(view - timed) > LATENCY_TOLERANCE_PS:
                                self.fail(f"{level}_{corner}.lib: {clock} {edge} {bound}_clock_tree_path {view:.1f} ps, "
                                          f"the netlist gives {timed:.1f} ps")
        self.lines += table(["level", "corner", "clock", "Liberty min", "Liberty max", "netlist min",
                             "netlist max"], rows)
        self.say()
        self.compare()

        # port timing of the views
        for level in LEVELS:
            figures = self.liberty_figures(level)
            for corner in CORNERS:
                if corner not in figures:
                    continue
                self.say(f"{level} {corner} ({figures[corner]['voltage']} V, {figures[corner]['temperature']} C): "
                         f"worst port arcs (setup and hold the largest, clock to output the smallest and largest), ps, "
                         f"outputs at {LOAD_FF:g} fF; Liberty area "
                         f"{figures[corner]['area']} um2 against the LEF's {shapes[level]['size'][0]} x "
                         f"{shapes[level]['size'][1]} um")
                self.say()
                self.lines += table(["port", "bits", "edge", "layer", "clock", "setup", "hold", "out min", "out max"],
                                    self.interfaces(level, corner, figures[corner]["pins"], shapes[level]))
                self.say()

        if self.failures:
            self.say("HANDOFF CHECK FAIL")
            for failure in self.failures:
                self.say(f"  {failure}")
        else:
            self.say("HANDOFF CHECK PASS")
        return not self.failures


def describe(package, grade):
    """The manifest's notes, read from the package and the kit."""
    lines = [f"Grade {grade}, core_clk period {period_ps(grade):g} ps", ""]
    lines.append(f"Each Liberty view names the grade in its library name ({LEVELS[0]}_{grade}_SS and the others)")
    lines.append("and gives the period as the min_period of its core_clk pin.")
    lines.append("")
    lines += ["Corners", ""]
    rows = []
    for corner in CORNERS:
        conditions = set()
        for level in LEVELS:
            library = children(parse_liberty(os.path.join(package, f"{level}_{corner}.lib")), "library")[0]
            conditions.add((library["attrs"]["nom_voltage"], library["attrs"]["nom_temperature"]))
        if len(conditions) != 1:
            raise ValueError(f"the two levels' {corner} views differ in conditions: {sorted(conditions)}")
        voltage, temperature = conditions.pop()
        kit = sorted(os.path.basename(path) for path in
                     glob.glob(os.path.join(KIT, "lib", "NLDM", f"asap7sc7p5t_*_LVT_{corner}_nldm_2*.lib*")))
        if not kit:
            raise ValueError(f"no kit Liberty of corner {corner}")
        rows.append([corner, f"{float(voltage):.2f} V", f"{float(temperature):.0f} C",
                     f"nne_cluster_{corner}.lib, nne_slice_{corner}.lib", f"{len(kit)} LVT and {len(kit)} SLVT files of the kit"])
    lines += table(["corner", "supply", "junction", "views", "standard cells"], rows)
    lines.append("")
    for level in LEVELS:
        texts = []
        for corner in CORNERS:
            with open(os.path.join(package, f"{level}_{corner}.spef")) as file:
                texts.append(hashlib.sha1("".join(line for line in file if not line.startswith("*DATE")).encode()).hexdigest())
        if len(set(texts)) == 1:
            lines.append(f"The three SPEF files of {level} hold one extraction and differ only in their *DATE line, "
                         f"because the kit's extraction rules have one RC corner.")
        else:
            lines.append(f"The three SPEF files of {level} hold different extractions.")
    lines.append("")

    lines += ["Derates", ""]
    libraries = set()
    for level in LEVELS:
        with open(os.path.join(package, f"{level}_func.sdc")) as file:
            libraries |= set(re.findall(r"set_timing_derate .*get_lib_cells \{(\w+)/", file.read()))
    lines.append("The Liberty views, netlists and SPEF carry no derate. Each mode's SDC carries the derates below.")
    lines.append(f"The memory derates name the {len(libraries)} memory libraries of the kit, so a session that reads")
    lines.append("these SDCs must read every fakeram Liberty file of the kit, or it warns of the missing libraries.")
    lines.append("")
    rows = []
    late = {}
    for level in LEVELS:
        for mode in MODES:
            found = {}
            for number, text in sdc_commands(os.path.join(package, f"{level}_{mode}.sdc")):
                if not text.startswith("set_timing_derate"):
                    continue
                words = text.split()
                value = next(word for word in words[1:] if re.match(r"^[0-9.]+$", word))
                side = "early" if "-early" in words else "late"
                target = re.search(r"\{([^}]*)\}", text)
                kinds = ["cell"] if "-cell_delay" in words else ["net"] if "-net_delay" in words else ["cell", "net"]
                for kind in kinds:
                    key = (side, kind, "memory" if target else "all")
                    found.setdefault(key, set()).add(float(value))
            for key, values in found.items():
                if len(values) != 1:
                    raise ValueError(f"{level}_{mode}.sdc: several {' '.join(key)} derates {sorted(values)}")
            pick = lambda *key: f"{found[key].copy().pop():.3f}" if key in found else "-"
            late[(level, mode)] = found.get(("late", "cell", "all"), {0.0}).copy().pop()
            rows.append([f"{level}_{mode}.sdc", pick("early", "cell", "all"), pick("early", "net", "all"),
                         pick("late", "cell", "all"), pick("late", "net", "all"),
                         pick("early", "cell", "memory"), pick("late", "cell", "memory")])
    lines += table(["SDC", "early cell", "early net", "late cell", "late net", "memory early", "memory late"], rows)
    lines.append("")
    aged, fresh = late[("nne_cluster", "func")], late[("nne_cluster", "func_fresh")]
    lines.append(f"The aged modes (func, shift) carry a late cell derate of {aged:.3f} and the fresh ones "
                 f"{fresh:.3f}, so aging adds {100 * (aged / fresh - 1):.1f}% to late cell delays.")
    lines.append("A top that times the cluster from its Liberty view applies these derates to the cluster's arcs itself.")
    lines.append("")

    lines += ["Memories", ""]
    rows = []
    for level in LEVELS:
        masters = {}
        with open(os.path.join(package, f"{level}.v")) as file:
            for line in file:
                match = re.match(r"^\s*(fakeram\w+)\s+(\S+)", line)
                if match:
                    masters.setdefault(match.group(1), []).append(match.group(2).lstrip("\\"))
        names, references = gds_structures(os.path.join(package, f"{level}.gds"))
        for master, instances in sorted(masters.items()):
            with open(os.path.join(KIT, "lib", "NLDM", f"{master}.lib")) as file:
                header = file.read(4000)
            voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", header)
            temperature = re.search(r"nom_temperature\s*:\s*([0-9.]+)", header)
            if master in names:
                layout = "defined"
            elif master in references:
                layout = "referenced, not defined"
            else:
                layout = "absent"
            rows.append([level, master, " ".join(sorted(instances)),
                         f"{float(voltage.group(1)):.2f} V {float(temperature.group(1)):.0f} C" if voltage and temperature else "?",
                         layout])
    lines += table(["level", "macro", "instances", "only Liberty", "in the GDS"], rows)
    lines.append("")
    lines.append("The kit ships these macros with one typical Liberty view and no layout. The integrator must merge")
    lines.append("their layouts into the GDS under the structure names above, and must time every path through them")
    lines.append("again once views at SS and FF exist. Until then those paths rest on the typical view with the")
    lines.append("memory derate above, and are estimates.")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package", nargs="?")
    parser.add_argument("--grade", default=os.environ.get("GRADE") or REFERENCE_GRADE)
    parser.add_argument("--out")
    parser.add_argument("--reference", default=f"build/handoff_{REFERENCE_GRADE}")
    parser.add_argument("--describe", action="store_true")
    arguments = parser.parse_args()
    build = os.environ.get("BUILD") or "build"
    package = arguments.package or os.path.join(build, f"handoff_{arguments.grade}")
    out = arguments.out or os.path.join(build, f"handoff_check_{arguments.grade}")
    os.chdir(ROOT)
    if arguments.describe:
        print("\n".join(describe(package, arguments.grade)))
        return 0
    os.makedirs(out, exist_ok=True)
    jobs = max(1, int(os.environ.get("THREADS", "2")))
    check = Check(package, out, arguments.grade, arguments.reference)
    try:
        passed = check.run(jobs)
    except Exception as error:
        check.say(f"HANDOFF CHECK FAIL: the check stopped: {error!r}")
        passed = False
    report = os.path.join(out, "report.txt")
    with open(report, "w") as file:
        file.write("\n".join(check.lines) + "\n")
    print("\n".join(check.lines))
    print(f"(written to {report})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
