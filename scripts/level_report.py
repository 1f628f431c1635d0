#!/usr/bin/env python3
# Floorplan figures, SLVT share and mode derates of both levels, one OpenROAD
# session per level, and the static IR drop of both levels' sign-off runs.

import csv
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("BUILD", "build")
GRADE = os.environ.get("GRADE", "g1063")
SUFFIX = "" if GRADE == "g1063" else f"_{GRADE}"
OUT = os.environ.get("LEVELS_OUT", f"{BUILD}/levels")
REPORT = os.environ.get("REPORT", os.path.join(OUT, "level_report.txt"))
SLICES = 4

SIGNOFF = {
    "nne_slice": os.environ.get("LEVEL_SLICE_SIGNOFF", f"build/signoff/nne_slice{SUFFIX}"),
    "nne_cluster": os.environ.get("LEVEL_CLUSTER_SIGNOFF", f"build/signoff/nne_cluster{SUFFIX}"),
}
RAILS = ("VDD", "VSS")
SUPPLY = 0.63
IR_LIMIT = 0.025

LEVELS = {
    "nne_slice": {
        "DATABASE": os.environ.get("SLICE_DATABASE", f"{BUILD}/nne_slice/8_final.odb"),
        "CONSTRAINTS": os.environ.get("SLICE_CONSTRAINTS", "constraints/nne_slice"),
        "SYNTH_NETLIST": os.environ.get("SYNTH_NETLIST", f"{BUILD}/nne_slice/1_synth.v"),
    },
    "nne_cluster": {
        "DATABASE": os.environ.get("CLUSTER_DATABASE", f"{BUILD}/nne_cluster/8_final.odb"),
        "CONSTRAINTS": os.environ.get("CLUSTER_CONSTRAINTS", "constraints/nne_cluster"),
        "SLICE_LIBERTY": os.environ.get("SLICE_LIBERTY", f"{BUILD}/nne_slice/abstract/nne_slice_SS.lib"),
    },
}


def run_level(design, inputs, failures):
    figures_file = os.path.join(OUT, f"{design}.figures")
    log_file = os.path.join(OUT, f"{design}.log")
    if os.path.exists(figures_file):
        os.remove(figures_file)
    env = dict(os.environ, DESIGN=design, FIGURES=figures_file, THREADS=os.environ.get("THREADS", "4"), **inputs)
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", "scripts/level_report.tcl"]
    with open(log_file, "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            failures.append(f"{design}: cannot run {command[0]}: {error}")
            return None

    figures = {"fail": [], "cells": {}, "utilization": {}, "slvt": {}, "region": {}, "limit": {},
               "partition": [], "derate": []}
    ended = False
    if os.path.exists(figures_file):
        with open(figures_file) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                key, values = words[0], words[1:]
                if key == "fail":
                    figures["fail"].append(line[5:].strip())
                elif key == "end":
                    ended = True
                elif key == "cells":
                    figures["cells"][values[0]] = (int(values[1]), float(values[2]), int(values[3]))
                elif key in ("utilization", "slvt", "region"):
                    figures[key][values[0]] = values[1:]
                elif key == "limit":
                    figures["limit"][values[0]] = float(values[1])
                elif key in ("partition", "derate"):
                    figures[key].append(values)
                elif key == "area":
                    figures["area"] = dict(zip(values[0::2], map(float, values[1::2])))
                else:
                    figures[key] = values
    for message in figures["fail"]:
        failures.append(f"{design}: {message}")
    if not ended:
        failures.append(f"{design}: the session ended without its figures (exit {status}), see {log_file}")
        with open(log_file) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(f"    {line}" for line in tail))
        return None
    if status != 0 and not figures["fail"]:
        failures.append(f"{design}: openroad exited with {status}, see {log_file}")
    if "area" not in figures:
        return None
    return figures


def number_field(text, name):
    match = re.search(rf"^{re.escape(name)}\s*:\s*([-+0-9.eE]+)\s*V\s*$", text, re.MULTILINE)
    if not match:
        raise ValueError(f"no '{name}' line")
    return match.group(1)


def ir_drop(folder, rail):
    log_file = os.path.join(folder, "ir", f"{rail}.log")
    voltage_file = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    with open(log_file) as file:
        text = file.read()
    if not re.search(rf"^Net\s*:\s*{rail}\s*$", text, re.MULTILINE):
        raise ValueError(f"{log_file} is not a report of {rail}")
    supply = float(number_field(text, "Supply voltage"))
    stated = number_field(text, "Worstcase IR drop")
    drop = float(stated)
    if drop < 0:
        raise ValueError(f"{log_file} states a drop of {stated} V")

    # The node voltages must give the log's figure within half of its last
    # digit and the CSV's own rounding.
    voltages = []
    with open(voltage_file, newline="") as file:
        rows = csv.reader(file)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{voltage_file} has no voltage heading")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise ValueError(f"{voltage_file} line {number} has {len(row)} fields")
            voltages.append(float(row[5]))
    if not voltages:
        raise ValueError(f"{voltage_file} has no nodes")
    worst = supply - min(voltages) if rail == "VDD" else max(voltages) - supply
    mantissa, exponent = stated.lower().split("e") if "e" in stated.lower() else (stated, "0")
    digits = len(mantissa.split(".")[1]) if "." in mantissa else 0
    tolerance = 0.5 * 10 ** (int(exponent) - digits) + 0.5e-6
    if abs(worst - drop) > tolerance:
        raise ValueError(f"{voltage_file} gives a worst drop of {1000 * worst:.3f} mV, "
                         f"the log {1000 * drop:.3f} mV")
    return drop, supply


def percent(value):
    return f"{100 * value:.1f}%"


def table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    os.makedirs(os.path.join(ROOT, OUT), exist_ok=True)
    os.chdir(ROOT)
    failures = []
    results = {design: run_level(design, inputs, failures) for design, inputs in LEVELS.items()}
    slice_figures = results["nne_slice"]
    top = results["nne_cluster"]
    limits = {}
    for figures in results.values():
        if figures:
            limits.update(figures["limit"])
    target = f"{100 * limits['utilization']:.0f}%" if "utilization" in limits else "-"
    lines = []

    lines.append("Databases")
    lines.append("")
    for design, inputs in LEVELS.items():
        lines.append(f"  {design}: {inputs['DATABASE']}")
    lines.append("")

    # cells by class
    rows = []
    for name, label in (("netlist", "netlist cells (logic and flops)"),
                        ("clock", "clock tree buffers and dummy loads"),
                        ("repair", "repair, hold and port buffers"), ("tie", "tie cells"),
                        ("tap", "tap and end cells"), ("filler", "filler and decap cells"),
                        ("antenna", "antenna diodes")):
        row = [label]
        for figures in (slice_figures, top):
            if figures and name in figures["cells"]:
                count, area, _ = figures["cells"][name]
                row += [count, f"{area:.1f}"]
            else:
                row += ["-", "-"]
        rows.append(row)
    lines.append("Cells by class (placed cells are the first four)")
    lines.append("")
    lines += table(["class", "slice cells", "um2", "top cells", "um2"], rows)
    lines.append("")

    # utilization
    rows = []
    slice_placed = None
    if slice_figures and "placed" in slice_figures["utilization"]:
        cells, free, value = map(float, slice_figures["utilization"]["placed"][:3])
        slice_placed = value
        rows.append(["nne_slice", "placed cells", f"{cells:.1f}", f"{free:.1f}", percent(value), target])
        cells, free, value = map(float, slice_figures["utilization"]["with_taps"][:3])
        rows.append(["nne_slice", "placed cells and taps", f"{cells:.1f}", f"{free:.1f}", percent(value), target])
        if "synthesized" in slice_figures["utilization"]:
            cells, free, value, count = slice_figures["utilization"]["synthesized"][:4]
            rows.append(["nne_slice", f"synthesized netlist, {count} cells, flops as scan flops", f"{float(cells):.1f}", f"{float(free):.1f}",
                         percent(float(value)), target])
    elif slice_figures:
        failures.append("nne_slice: no utilization figure")
    if top:
        slice_die = [float(value) for value in slice_figures["die"]] if slice_figures and "die" in slice_figures else None
        for values in top["partition"]:
            name, master, orientation, x0, y0 = values[:5]
            width, height = float(values[7]), float(values[8])
            shown = "-"
            if master != "nne_slice" or slice_die and max(abs(width - slice_die[0]), abs(height - slice_die[1])) > 0.001:
                failures.append(f"nne_cluster: {name} ({master}, {width} x {height} um) is not the slice database's outline")
            elif slice_placed is not None:
                shown = percent(slice_placed)
            rows.append([f"{name} {orientation}", f"placed cells of {master}, at ({x0}, {y0})", "", "", shown, target])
        if len(top["partition"]) != SLICES:
            failures.append(f"nne_cluster: {len(top['partition'])} slice instances found, {SLICES} expected")
        if "placed" in top["utilization"]:
            cells, free, value = map(float, top["utilization"]["placed"][:3])
            rows.append(["nne_cluster", "placed cells, whole top", f"{cells:.1f}", f"{free:.1f}", percent(value), ""])
        else:
            failures.append("nne_cluster: no utilization figure")
        for name, label, target in (("spine", "spine", target), ("channel_west", "west channel", ""),
                                    ("channel_east", "east channel", "")):
            if name not in top["region"]:
                failures.append(f"nne_cluster: no figure for the {label}")
                continue
            x0, y0, x1, y1, strip, free, cells, value = top["region"][name][:8]
            extent = f"x {x0} to {x1}, {float(x1) - float(x0):.3f} um" if name == "spine" else f"y {y0} to {y1}"
            rows.append([f"{label}", f"placed cells, {extent}", f"{float(cells):.1f}", f"{float(free):.1f}",
                         percent(float(value)) if value != "-" else "-", target])
    lines.append("Utilization (cell area over the area of the rows, which the floorplan cuts at macro keep-outs)")
    lines.append("")
    lines += table(["level", "cells", "cell um2", "free um2", "utilization", "target"], rows)
    lines.append("")
    for design, figures in results.items():
        if figures and "area" in figures:
            area = figures["area"]
            lines.append(f"  {design}: core {area['core']:.1f} um2, macros {area['macros']:.1f} um2, "
                         f"free {area['free']:.1f} um2, so keep-outs and row ends take "
                         f"{area['core'] - area['macros'] - area['free']:.1f} um2 besides the macros")
    if top and "spine" in top["region"]:
        x0, y0, x1, y1, strip, free = top["region"]["spine"][:6]
        macros = " and ".join(top["region"]["spine"][8:]) or "no macros"
        lines.append(f"  spine: {float(strip):.1f} um2 over the full core height, {float(free):.1f} um2 free beside {macros}")
    lines.append("")

    # channel
    rows = []
    if top:
        for column in ("west", "east"):
            name = f"channel_{column}"
            if name not in top["region"]:
                rows.append([column, "-", "-", "-", "FAIL"])
                continue
            x0, y0, x1, y1, strip, free, cells = top["region"][name][:7]
            height = float(y1) - float(y0)
            result = "ok" if height <= limits["channel"] + 1e-6 else "FAIL"
            rows.append([column, f"{x0} to {x1}", f"{height:.3f}", f"{float(cells):.1f}", result])
    if "channel" in limits:
        lines.append(f"Channel between the north and south slices (at most {limits['channel']:.0f} um)")
    else:
        lines.append("Channel between the north and south slices")
    lines.append("")
    lines += table(["column", "x extent um", "width um", "cell um2", "result"], rows)
    lines.append("")

    # SLVT share
    rows = []
    totals = {}
    for design, figures, label in (("nne_slice", slice_figures, "nne_slice"), ("nne_cluster", top, "nne_cluster, own cells")):
        if not figures or "placed" not in figures["slvt"]:
            rows.append([label, "-", "-", "-", "-", "FAIL"])
            if figures:
                failures.append(f"{design}: no SLVT figure")
            continue
        slvt, cells, share = figures["slvt"]["placed"][:3]
        slvt_all, cells_all, share_all = figures["slvt"]["all"][:3]
        totals[design] = (int(slvt), int(cells), int(slvt_all), int(cells_all))
        rows.append([label, f"{slvt} of {cells}", percent(float(share)), f"{slvt_all} of {cells_all}",
                     percent(float(share_all)), "ok" if float(share) <= figures["limit"]["slvt"] else "FAIL"])
    if len(totals) == 2:
        slvt = totals["nne_cluster"][0] + SLICES * totals["nne_slice"][0]
        cells = totals["nne_cluster"][1] + SLICES * totals["nne_slice"][1]
        slvt_all = totals["nne_cluster"][2] + SLICES * totals["nne_slice"][2]
        cells_all = totals["nne_cluster"][3] + SLICES * totals["nne_slice"][3]
        rows.append(["nne_cluster, with 4 slices", f"{slvt} of {cells}", percent(slvt / cells),
                     f"{slvt_all} of {cells_all}", percent(slvt_all / cells_all),
                     "ok" if slvt / cells <= limits["slvt"] else "FAIL"])
        if slvt / cells > limits["slvt"]:
            failures.append(f"nne_cluster: SLVT cells are {percent(slvt / cells)} of the cluster's placed cells")
    if "slvt" in limits:
        lines.append(f"SLVT share by cell count (at most {100 * limits['slvt']:.0f}% of the placed cells of each level)")
    else:
        lines.append("SLVT share by cell count")
    lines.append("")
    lines += table(["level", "SLVT placed", "share", "SLVT with fillers, taps", "share", "result"], rows)
    lines.append("")

    # derates
    rows = []
    for design, figures in results.items():
        if not figures:
            continue
        if len(figures["derate"]) != 4:
            failures.append(f"{design}: derates found for {len(figures['derate'])} of 4 modes")
        for values in figures["derate"]:
            rows.append([design] + values)
    lines.append("Derates after reading each mode's constraints (SRAM: the typical-only macro views)")
    lines.append("")
    lines += table(["level", "mode", "silicon", "late cell", "early cell", "late net", "early net",
                    "SRAM late", "SRAM early", "expected late cell", "result"], rows)
    lines.append("")

    # static IR drop
    lines.append(f"Static IR drop per rail, from the sign-off runs (the two levels together at most "
                 f"{100 * IR_LIMIT:.1f}% of {SUPPLY:.2f} V)")
    lines.append("")
    drops = {}
    supplies = set()
    for design, folder in SIGNOFF.items():
        for rail in RAILS:
            try:
                drops[design, rail], supply = ir_drop(folder, rail)
            except (OSError, ValueError, csv.Error) as error:
                failures.append(f"{design}: no static IR drop of {rail}: {error}")
                continue
            if rail == "VDD":
                supplies.add(supply)
    rows = []
    for rail in RAILS:
        row = [rail]
        for design in SIGNOFF:
            if (design, rail) in drops:
                drop = drops[design, rail]
                row += [f"{1000 * drop:.2f}", f"{100 * drop / SUPPLY:.2f}%"]
            else:
                row += ["-", "-"]
        if all((design, rail) in drops for design in SIGNOFF):
            total = sum(drops[design, rail] for design in SIGNOFF) / SUPPLY
            row += [f"{100 * total:.2f}%", f"{100 * IR_LIMIT:.1f}%", "PASS" if total <= IR_LIMIT else "FAIL"]
            if total > IR_LIMIT:
                failures.append(f"static IR drop of {rail} is {100 * total:.2f}% of {SUPPLY:.2f} V over both levels, "
                                f"above {100 * IR_LIMIT:.1f}%")
        else:
            row += ["-", f"{100 * IR_LIMIT:.1f}%", "FAIL"]
        rows.append(row)
    lines += table(["rail", "slice mV", "slice", "top mV", "top", "sum", "limit", "result"], rows)
    lines.append("")
    for design, folder in SIGNOFF.items():
        lines.append(f"  {design}: {folder}/ir")
    if supplies:
        solved = ", ".join(f"{supply:.2f} V" for supply in sorted(supplies))
        lines.append(f"  The grids were solved at a supply of {solved}. The drops in volts are taken over {SUPPLY:.2f} V.")
    lines.append("")

    if failures:
        lines.append(f"{len(failures)} failed:")
        lines += [f"  {message}" for message in failures]
    else:
        lines.append("all limits met")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(REPORT, "w") as file:
        file.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
