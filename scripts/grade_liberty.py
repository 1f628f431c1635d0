#!/usr/bin/env python3
# the packaged copy of a Liberty view, named for its speed grade and carrying the grade's core_clk period

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REFERENCE_GRADE = "g1063"
TIME_SCALES_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def design_file(grade):
    if not re.match(r"^\w+$", grade):
        raise ValueError(f"grade {grade!r} is not a plain name")
    name = "nne_cluster.json" if grade == REFERENCE_GRADE else f"nne_cluster_{grade}.json"
    return os.path.join(ROOT, "designs", name)


def period_ps(grade):
    path = design_file(grade)
    with open(path) as file:
        clocks = [clock for clock in json.load(file).get("clocks", []) if clock.get("port") == "core_clk"]
    if len(clocks) != 1:
        raise ValueError(f"{path}: {len(clocks)} clock entries of core_clk")
    return round(float(clocks[0]["period_ns"]) * 1000.0, 6)


def time_unit_ps(value):
    match = re.match(r'^"?\s*([0-9.]+)\s*([a-z]+)\s*"?$', value.strip())
    if not match or match.group(2) not in TIME_SCALES_PS:
        raise ValueError(f"time_unit {value!r} is not understood")
    return float(match.group(1)) * TIME_SCALES_PS[match.group(2)]


def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def rewrite(text, level, corner, grade, period):
    libraries = list(re.finditer(r'^library\s*\(\s*"?([\w.]+)"?\s*\)\s*\{[ \t]*$', text, re.M))
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library lines")
    library = libraries[0]
    if library.group(1) != f"{level}_{corner}":
        raise ValueError(f"library {library.group(1)}, not {level}_{corner}")

    units = re.findall(r"^\s*time_unit\s*:\s*([^;]*);", text, re.M)
    if len(units) != 1:
        raise ValueError(f"{len(units)} time_unit lines")
    value = period / time_unit_ps(units[0])

    pins = list(re.finditer(r'^([ \t]*)pin\s*\(\s*"?core_clk"?\s*\)\s*\{[ \t]*\n', text, re.M))
    if len(pins) != 1:
        raise ValueError(f"{len(pins)} core_clk pin groups")
    pin = pins[0]
    body = text[pin.end():group_end(text, text.index("{", pin.start()))]
    if re.search(r"\bmin_period\b", body):
        raise ValueError("core_clk already has a min_period")
    indent = re.match(r"[ \t]*", body).group(0) or pin.group(1) + "  "

    text = text[:pin.end()] + f"{indent}min_period : {value:.5f};\n" + text[pin.end():]
    return text[:library.start(1)] + f"{level}_{grade}_{corner}" + text[library.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    try:
        period = period_ps(arguments.grade)
        with open(arguments.source) as file:
            text = rewrite(file.read(), arguments.level, arguments.corner, arguments.grade, period)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"grade_liberty: {arguments.source}: {error}", file=sys.stderr)
        return 1
    with open(arguments.target, "w") as file:
        file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
