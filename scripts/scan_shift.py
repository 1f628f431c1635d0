#!/usr/bin/env python3
"""Shift simulation of every scan chain of a placed level."""
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = os.environ.get("BUILD", "build")
KIT_MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
MEMORY_MODELS = ["rtl/models/fakeram7_128x64.sv", "rtl/models/fakeram7_256x32.sv",
                 "rtl/models/fakeram_256x64.sv"]

CLOCKS = {"core_clk", "hclk"}
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "core_rst_n", "hresetn"}
PERIOD_NS = 10
EXTRA_CYCLES = 256

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class TraceError(Exception):
    pass


def tokens(text):
    result = []
    for escaped, name, constant, number, punct in TOKEN.findall(text):
        if escaped or name:
            result.append(("id", escaped or name))
        elif constant:
            result.append(("const", constant))
        elif number:
            result.append(("num", number))
        else:
            result.append(("p", punct))
    return result


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"const{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name, high=None, low=None):
        if high is None:
            if name in self.vectors:
                high, low = self.vectors[name]
            else:
                return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for name, (kind, _) in self.ports.items() if kind == direction for bit in self.bits(name)]


def parse_expression(module, items, position):
    kind, value = items[position]
    if kind == "p" and value == "{":
        bits = []
        position += 1
        while items[position] != ("p", "}"):
            part, position = parse_expression(module, items, position)
            bits += part
            if items[position] == ("p", ","):
                position += 1
        return bits, position + 1
    if kind == "const":
        return constant_bits(value), position + 1
    if kind == "id":
        position += 1
        if position < len(items) and items[position] == ("p", "["):
            high = int(items[position + 1][1])
            if items[position + 2] == ("p", ":"):
                low = int(items[position + 3][1])
                return module.bits(value, high, low), position + 5
            return [f"{value}[{high}]"], position + 3
        return module.bits(value), position
    raise TraceError(f"cannot read expression at {value!r} in {module.name}")


def parse_netlist(text, library):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            items = tokens(statement)
            if not items:
                continue
            head = items[0][1]
            if head in ("input", "output", "inout", "wire"):
                position = 1
                width = None
                if items[position] == ("p", "["):
                    width = (int(items[position + 1][1]), int(items[position + 3][1]))
                    position += 5
                for kind, name in items[position:]:
                    if kind != "id":
                        continue
                    if width:
                        module.vectors[name] = width
                    if head != "wire":
                        module.ports[name] = (head, width)
            elif head == "assign":
                equals = items.index(("p", "="))
                left, _ = parse_expression(module, items, 1)
                right, _ = parse_expression(module, items, equals + 1)
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                instance = items[1][1]
                pins = {}
                position = 3
                while position < len(items):
                    if items[position] == ("p", "."):
                        pin = items[position + 1][1]
                        if items[position + 3] == ("p", ")"):
                            position += 4
                            continue
                        bits, position = parse_expression(module, items, position + 3)
                        pins[pin] = bits
                    position += 1
                module.instances[instance] = (head, pins)
        modules[module.name] = module
        library[module.name] = module
    return modules


def read_cell_ports(path, suffix, library):
    text = path.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        for direction, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?([^;]+);", match.group(3), flags=re.M):
            for name in names.split(","):
                module.ports[name.strip()] = (direction, None)
        library[module.name] = module
    return text


def read_memory_ports(path, library):
    text = path.read_text()
    name = re.search(r"\bmodule\s+(\w+)", text).group(1)
    module = Module(name)
    for direction, high, low, port in re.findall(
            r"\b(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", text):
        width = (int(high), int(low)) if high else None
        module.ports[port] = (direction, width)
        if width:
            module.vectors[port] = width
    library[name] = module


def pin_bit_names(definition, pin, count):
    if definition and pin in definition.vectors:
        return definition.bits(pin)
    if count == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]


class Design:
    def __init__(self, library):
        self.library = library
        self.drivers = {}
        self.connections = {}

    def index(self, module):
        if module.name in self.drivers:
            return
        drivers = {}
        connections = {}
        for instance, (master, pins) in module.instances.items():
            definition = self.library.get(master)
            for pin, bits in pins.items():
                for pin_bit, net in zip(pin_bit_names(definition, pin, len(bits)), bits):
                    connections[(instance, pin_bit)] = net
                    if definition and definition.ports.get(pin, ("", None))[0] == "output":
                        drivers[net] = (instance, pin_bit)
        self.drivers[module.name] = drivers
        self.connections[module.name] = connections

    def trace(self, module, port_bit):
        """Flops from scan_in to port_bit, the inverting stages, and the scan_in bit reached."""
        self.index(module)
        drivers = self.drivers[module.name]
        connections = self.connections[module.name]
        inputs = set(module.port_bits("input"))
        flops = []
        inversions = 0
        net = port_bit
        seen = set()
        while True:
            while net in module.aliases:
                net = module.aliases[net]
            if net in seen:
                raise TraceError(f"loop at net {net} in {module.name}")
            seen.add(net)
            if net in inputs:
                if not net.startswith("scan_in["):
                    raise TraceError(f"reaches input {net} in {module.name}")
                flops.reverse()
                return flops, inversions, net
            if net not in drivers:
                raise TraceError(f"net {net} in {module.name} has no driver")
            instance, pin = drivers[net]
            master = module.instances[instance][0]
            if master.startswith("SDFH") and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = connections.get((instance, "SI"))
            elif re.match(r"(BUF|HB)", master) and pin == "Y":
                net = connections.get((instance, "A"))
            elif master.startswith("INV") and pin == "Y":
                inversions += 1
                net = connections.get((instance, "A"))
            elif master in self.library and self.library[master].instances and pin.startswith("scan_out["):
                inner_flops, inner_inversions, start = self.trace(self.library[master], pin)
                flops += [f"{instance}/{flop}" for flop in reversed(inner_flops)]
                inversions += inner_inversions
                net = connections.get((instance, start))
            else:
                raise TraceError(f"reaches {master} {instance}/{pin} in {module.name}")
            if net is None or net.startswith("const"):
                raise TraceError(f"{instance} in {module.name} has an open or tied input on the chain")


def read_chain_list(path):
    if not path.exists():
        raise SystemExit(f"FAIL no chain list {path}")
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 5:
            continue
        bit, clock, length, first, last = [field.replace("\\", "") for field in fields[:5]]
        chains[int(bit)] = {"clock": clock, "length": None if length == "-" else int(length),
                            "first": first, "last": last}
    return chains


def write_testbench(path, top, width, cycles, pattern_file, output_file):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  logic [{width - 1}:0] pattern [{cycles}];")
    lines.append(f"  logic [{width - 1}:0] scan_in;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    clocks = [name for name in top.ports if name in CLOCKS]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines.append("  integer channel;")
    lines.append("")
    connections = []
    for name, (direction, _) in top.ports.items():
        if name in ("scan_in", "scan_out") or name in CLOCKS:
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = "1'b1" if name in HELD_HIGH else "'0"
            connections.append(f".{name}({value})")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS // 2} {clock} = ~{clock};")
    lines += [
        "",
        "  // scan_in changes after the falling edge, scan_out is sampled 1 ns before the rising edge",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    channel = $fopen(\"{output_file}\", \"w\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD_NS // 2 - 1};",
        "      $fdisplay(channel, \"%b\", scan_out);",
        f"      #{PERIOD_NS // 2 + 1};",
        "    end",
        "    $fclose(channel);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_netlist(database, netlist):
    if netlist.exists():
        netlist.unlink()
    environment = dict(os.environ, DATABASE=str(database), NETLIST=str(netlist))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/scan_shift.tcl")],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise SystemExit(f"FAIL cannot write a netlist from {database}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["nne_slice", "nne_cluster"])
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
    parser.add_argument("--slice-netlist", help="the slice netlist to place inside the top")
    parser.add_argument("--no-slices", action="store_true", help="stub the slices and test chains 16 to 19 only")
    parser.add_argument("--out", default=None)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    level = arguments.level
    out = pathlib.Path(arguments.out or ROOT / BUILD / "ownchecks" / level)
    out.mkdir(parents=True, exist_ok=True)

    # netlists
    netlist = pathlib.Path(arguments.netlist) if arguments.netlist else out / f"{level}.v"
    if not arguments.netlist:
        write_netlist(ROOT / BUILD / level / "5_place.odb", netlist)
    sources = [netlist]
    with_slices = level == "nne_cluster" and not arguments.no_slices
    if with_slices:
        slice_netlist = pathlib.Path(arguments.slice_netlist) if arguments.slice_netlist else out / "nne_slice.v"
        if not arguments.slice_netlist:
            write_netlist(ROOT / BUILD / "nne_slice/5_place.odb", slice_netlist)
        sources.append(slice_netlist)

    library = {}
    modules = {}
    for source in sources:
        modules.update(parse_netlist(source.read_text(), library))
    if level not in modules:
        raise SystemExit(f"FAIL no module {level} in {netlist}")
    top = modules[level]

    # kit cell models renamed to the threshold-voltage suffixes in the netlist
    text = "\n".join(source.read_text() for source in sources)
    suffixes = sorted(set(re.findall(r"_ASAP7_75t_(SL|L|R)\b", text)))
    cell_files = []
    for suffix in suffixes:
        combined = "\n".join(read_cell_ports(KIT_MODELS / name, suffix, library) for name in KIT_FILES)
        cell_file = out / f"cells_{suffix}.v"
        cell_file.write_text(combined)
        cell_files.append(cell_file)
    for memory in MEMORY_MODELS:
        read_memory_ports(ROOT / memory, library)
    stubs = []
    if level == "nne_cluster" and not with_slices:
        stub = out / "nne_slice_stub.v"
        ports = ROOT / "rtl/slice/nne_slice.sv"
        header = re.search(r"module\s+nne_slice\b.*?\);", ports.read_text(), flags=re.S).group(0)
        stub.write_text(re.sub(r"import\s+\w+::\*;", "", header) + "\nendmodule\n")
        stubs.append(stub)

    # expected chains
    chains = read_chain_list(ROOT / BUILD / level / "scan_chains.txt")
    slice_chains = read_chain_list(ROOT / BUILD / "nne_slice/scan_chains.txt") if level == "nne_cluster" else {}
    width = len(top.bits("scan_in"))
    expected = {}
    for bit in range(width):
        if bit not in chains:
            expected[bit] = None
            continue
        chain = chains[bit]
        if chain["length"] is None:
            if not with_slices:
                expected[bit] = "slice"
                continue
            inner = slice_chains.get(bit % 4)
            instance = chain["first"]
            if inner is None:
                expected[bit] = None
                continue
            expected[bit] = {"length": inner["length"], "first": f"{instance}/{inner['first']}",
                             "last": f"{instance}/{inner['last']}"}
        else:
            expected[bit] = chain

    # trace every chain back from its scan output
    design = Design(library)
    traced = {}
    for bit in range(width):
        if expected[bit] == "slice":
            continue
        try:
            flops, inversions, start = design.trace(top, f"scan_out[{bit}]")
            if start != f"scan_in[{bit}]":
                raise TraceError(f"starts at {start}")
            traced[bit] = (flops, inversions)
        except TraceError as error:
            traced[bit] = str(error)

    # shift simulation
    longest = max([item["length"] for item in expected.values() if isinstance(item, dict)] or [0])
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    stream = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    pattern_file = out / "pattern.txt"
    pattern_file.write_text("".join(
        "".join(str(stream[bit][cycle]) for bit in reversed(range(width))) + "\n" for cycle in range(cycles)))
    output_file = out / "scan_out.txt"
    if output_file.exists():
        output_file.unlink()
    bench = out / "scan_shift_tb.sv"
    write_testbench(bench, top, width, cycles, pattern_file, output_file)
    memories = [ROOT / memory for memory in MEMORY_MODELS]
    compile_command = ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb",
                       str(bench)] + [str(path) for path in sources + stubs + cell_files + memories]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    samples = []
    if result.returncode == 0:
        result = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp")], capture_output=True, text=True)
        (out / "simulate.log").write_text(result.stdout + result.stderr)
        if output_file.exists():
            samples = [line.strip()[::-1] for line in output_file.read_text().splitlines()]
    simulated = len(samples) == cycles
    if not simulated:
        print(f"FAIL simulation did not complete, see {out}/compile.log and {out}/simulate.log")

    # judge every chain
    failures = 0
    tested = 0
    print(f"{'chain':>5}  {'clock':<8} {'length':>6} {'traced':>6} {'inversions':>10}  {'checked':>7}  result")
    for bit in range(width):
        item = expected[bit]
        if item is None:
            print(f"{bit:>5}  {'-':<8} {'-':>6} {'-':>6} {'-':>10}  {'-':>7}  FAIL not in the chain list")
            failures += 1
            continue
        if item == "slice":
            print(f"{bit:>5}  {'core_clk':<8} {'-':>6} {'-':>6} {'-':>10}  {'-':>7}  "
                  f"not simulated here, tested at the slice level")
            continue
        tested += 1
        length = item["length"]
        clock = chains[bit]["clock"]
        problems = []
        if isinstance(traced[bit], str):
            problems.append(f"cannot be traced: {traced[bit]}")
            traced_length = "-"
            inversion_text = "-"
            parity = length % 2
        else:
            flops, inversions = traced[bit]
            traced_length = len(flops)
            inversion_text = str(inversions)
            parity = inversions % 2
            if traced_length != length:
                problems.append(f"{traced_length} flops traced, {length} in the chain list")
            elif flops[0] != item["first"] or flops[-1] != item["last"]:
                problems.append(f"ends {flops[0]} .. {flops[-1]} differ from the chain list")
        checked = 0
        if simulated:
            mismatches = 0
            first_mismatch = None
            for cycle in range(cycles - length):
                observed = samples[cycle + length][bit]
                wanted = str(stream[bit][cycle] ^ parity)
                checked += 1
                if observed != wanted:
                    mismatches += 1
                    if first_mismatch is None:
                        first_mismatch = (cycle, wanted, observed)
            if mismatches:
                cycle, wanted, observed = first_mismatch
                problems.append(f"{mismatches} of {checked} bits wrong after {length} cycles "
                                f"(first at pattern bit {cycle}: expected {wanted}, got {observed})")
        else:
            problems.append("not simulated")
        verdict = "PASS" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        print(f"{bit:>5}  {clock:<8} {length:>6} {traced_length:>6} {inversion_text:>10}  {checked:>7}  {verdict}")

    skipped = sum(1 for item in expected.values() if item == "slice")
    summary = f"scan shift {level}: {tested - failures} of {tested} chains passed"
    if skipped:
        summary += f", {skipped} slice chains tested at the slice level only"
    print(("SCAN SHIFT PASS " if failures == 0 and tested else "SCAN SHIFT FAIL ") + summary)
    return 0 if failures == 0 and tested else 1


if __name__ == "__main__":
    sys.exit(main())
