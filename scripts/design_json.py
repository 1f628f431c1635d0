#!/usr/bin/env python3
"""Writes the design files of both levels and both speed grades from the RTL tree.

The file lists follow rtl/ (package first, one module per file), so the two
descriptions cannot drift from the sources. Run from the project root.
"""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

PACKAGE = "rtl/common/nne_pkg.sv"
GRADES = {"g1063": 0.941, "g1134": 0.881}
RUNS = ["workload", "ahb", "update", "update_full", "leader", "follower",
        "swap", "core_reset", "hreset", "gate", "auto", "update_full +stall"]


def listed(folder):
    return sorted(str(p.relative_to(ROOT)) for p in (ROOT / folder).glob("*.sv"))


def main():
    common = [PACKAGE] + [f for f in listed("rtl/common") if f != PACKAGE]
    slice_files = listed("rtl/slice")
    top_files = listed("rtl/top")
    # the repair bench has a top of its own and runs from tests/run_repairs.sh
    bench_files = [f for f in listed("tb") if f != "tb/nne_repair_tb.sv"]
    plusargs = [f"+test={name}" for name in RUNS]
    macros = ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64"]

    cluster = {
        "top": "nne_cluster",
        "files": common + slice_files + top_files,
        "inc": [],
        "clocks": [
            {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
            {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
        ],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "hresetn", "active": "low", "sync": True}],
        "bench": {"top": "nne_cluster_tb", "files": bench_files, "inc": [],
                  "data": ["tests/cases"], "seconds": 40, "plusargs": plusargs},
        "spec": "doc/interface.rst",
        "model": "model/nne_model.py",
        "macros": macros + ["nne_slice"],
        "platform": "asap7",
        "flow": {"config": "Makefile",
                 "sdc": ["constraints/nne_cluster/func.sdc"]},
        "goal": {"figure": "bench_symbols_per_cycle", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    slice_common = [PACKAGE, "rtl/common/nne_sram_128x64.sv"]
    rest = [f for f in common if f not in slice_common]
    slice_ = {
        "top": "nne_slice",
        "files": slice_common + slice_files,
        "inc": [],
        "clocks": [{"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {"top": "nne_cluster_tb", "files": rest + top_files + bench_files,
                  "inc": [], "data": ["tests/cases"], "seconds": 40,
                  "instance": "dut.u_slice0", "plusargs": plusargs},
        "spec": "doc/interface.rst",
        "model": "model/nne_model.py",
        "macros": ["fakeram7_128x64"],
        "platform": "asap7",
        "flow": {"config": "Makefile",
                 "sdc": ["constraints/nne_slice/func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    designs = {}
    for grade, period in GRADES.items():
        suffix = "" if grade == "g1063" else f"_{grade}"
        for name, data in (("nne_cluster", cluster), ("nne_slice", slice_)):
            data = json.loads(json.dumps(data))
            data["clocks"][0].update(period_ns=period, target_ns=period)
            designs[f"{name}{suffix}"] = data
    for name, data in designs.items():
        path = ROOT / "designs" / f"{name}.json"
        text = json.dumps(data, indent=2) + "\n"
        if "--check" in sys.argv:
            if not path.exists() or path.read_text() != text:
                print(f"{path.relative_to(ROOT)} is out of date with rtl/ and tb/")
                sys.exit(1)
        else:
            path.write_text(text)


if __name__ == "__main__":
    main()
