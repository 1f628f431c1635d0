#!/usr/bin/env python3
"""Fault test of flat timing's slew check.

Writes a copy of the top's SPEF in which every resistance of one clock net is
multiplied by a factor, runs flat timing on it for one mode and corner, and
passes only if that run fails on slew and lists a load pin of that net among
the pins over the clock paths' limit of 50 ps. Exit 0: the check failed as it should; 1: it did not;
2: the test could not run.
"""
import os
import re
import subprocess
import sys

build = os.environ.get("BUILD", "build")
spef_in = os.environ.get("FLAT_TOP_SPEF", f"{build}/nne_cluster/7_eco.spef")
net = os.environ.get("FAULT_NET", "clknet_port_core_clk")
factor = float(os.environ.get("FAULT_FACTOR", "20"))
out = os.environ.get("FAULT_OUT", f"{build}/flat_slew_fault")


def cannot(message):
    print(f"test_flat_slew: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


if not os.path.isfile(spef_in):
    cannot(f"no top SPEF at {spef_in}")
os.makedirs(out, exist_ok=True)
spef_out = os.path.join(out, "top_fault.spef")

# the net's name or its index in the name map
with open(spef_in) as handle:
    lines = handle.read().split("\n")
names = {net}
name_map = {}
for line in lines:
    match = re.match(r"^(\*\d+)\s+(\S+)$", line)
    if match:
        name_map[match.group(1)] = match.group(2).replace("\\", "")
        if name_map[match.group(1)] == net:
            names.add(match.group(1))
scaled = 0
loads = set()
inside = False
section = ""
written = []
for line in lines:
    if line.startswith("*D_NET"):
        inside = line.split()[1] in names
        section = ""
    elif line.startswith("*END"):
        inside = False
    elif inside and line.startswith("*I ") and line.split()[2] == "I":
        instance, pin = line.split()[1].rsplit(":", 1)
        loads.add(f"{name_map.get(instance, instance)}/{pin}")
    elif inside and line.startswith("*RES"):
        section = "res"
    elif inside and line.startswith("*") and not line.startswith("*RES"):
        section = ""
    elif inside and section == "res":
        fields = line.split()
        if len(fields) == 4:
            fields[3] = f"{float(fields[3]) * factor:.6g}"
            line = " ".join(fields)
            scaled += 1
    written.append(line)
if scaled == 0 or not loads:
    cannot(f"no resistance or no load of {net} in {spef_in}")
with open(spef_out, "w") as handle:
    handle.write("\n".join(written))
print(f"test_flat_slew: {scaled} resistances of {net} times {factor:g} in {spef_out}")

env = dict(os.environ, FLAT_TOP_SPEF=spef_out, FLAT_MODES="func", FLAT_CORNERS="SS",
           FLAT_OUT=os.path.join(out, "flat"), FLAT_JOBS="1")
run = subprocess.run(["bash", "scripts/flat_timing.sh"], env=env, capture_output=True, text=True)
summary = run.stdout
failure = [line for line in summary.split("\n") if "pins over their slew limit" in line]
slew_file = os.path.join(out, "flat", "func_SS", "slew.txt")
listed = open(slew_file).read() if os.path.isfile(slew_file) else ""
if run.returncode == 0:
    print("test_flat_slew: FAIL, flat timing passed on the faulty SPEF")
    sys.exit(1)
clock_rows = [line for line in listed.split("\n")[1:] if len(line.split()) == 4 and line.split()[1] == "50.00"]
faulted = [line for line in clock_rows if line.split()[0] in loads]
if not failure or not faulted:
    print(f"test_flat_slew: FAIL, flat timing did not list a load of {net} ({' '.join(sorted(loads))}) over 50 ps:")
    print("\n".join(line for line in summary.split("\n") if "FAIL" in line))
    sys.exit(1)
print(failure[0].strip())
print(f"test_flat_slew: PASS, flat timing listed the loads of {net} over 50 ps as it should ({slew_file}):")
print("\n".join(faulted))
sys.exit(0)
