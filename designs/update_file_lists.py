#!/usr/bin/env python3
"""Writes designs/dcmp_engine.json, dcmp_decoder.json and dcmp_lane.json from the files in rtl/ and tb/.

Run it from the repository's root after adding, removing or renaming an RTL or bench file.
"""

import json
import re
from pathlib import Path

LEVELS = ("dcmp_engine", "dcmp_decoder", "dcmp_lane")
PARTITION_INSTANCES = {"dcmp_decoder": "dut.u_decoder", "dcmp_lane": "dut.u_lane0"}
PARTITION_MACROS = {
    "dcmp_engine": ["dcmp_decoder", "dcmp_lane", "fakeram_256x64", "fakeram7_128x64"],
    "dcmp_decoder": ["fakeram_256x64", "fakeram7_128x64"],
    "dcmp_lane": ["fakeram_256x64"],
}
BENCH_TOP = "dcmp_engine_tb"
BENCH_SECONDS = 40
BENCH_TESTS = ("workload", "blocks", "short", "zeroruns", "chains", "limits", "backpressure",
               "registers", "reset_core", "reset_axil", "reset_both")
SPEC = "doc/specification.rst"
MODEL = "model/dcmp_model.py"
CASES = "tests/cases"


def read_units(paths):
    """Name, kind and the names it uses, for each file's package or module."""
    units = {}
    for path in paths:
        text = re.sub(r"//.*", "", path.read_text())
        declared = re.search(r"^\s*(package|module)\s+(\w+)", text, re.M)
        if declared:
            units[declared.group(2)] = (declared.group(1), path, text)
    for name, (kind, path, text) in units.items():
        used = set(re.findall(r"\b(\w+)::", text))
        used |= {other for other in units
                 if other != name and re.search(r"^\s*" + other + r"\b", text, re.M)}
        units[name] = (kind, path, used & set(units))
    return units


def dependency_order(units, roots=None):
    """Packages first, then every module after the modules it instantiates."""
    ordered = []

    def visit(name):
        if name in ordered:
            return
        for used in sorted(units[name][2]):
            visit(used)
        ordered.append(name)

    for name in sorted(roots if roots is not None else units):
        visit(name)
    packages = [name for name in ordered if units[name][0] == "package"]
    modules = [name for name in ordered if units[name][0] == "module"]
    return [str(units[name][1]) for name in packages + modules]


def existing(path):
    return path if Path(path).exists() else None


def bench(rest_of_rtl, instance):
    if not Path(f"tb/{BENCH_TOP}.sv").exists():
        return None
    models = sorted(str(path) for path in Path("tb/models").glob("*.sv"))
    bench_files = dependency_order(read_units(sorted(Path("tb").glob("*.sv"))))
    cases = Path(CASES)
    entry = {
        "top": BENCH_TOP,
        "files": rest_of_rtl + models + bench_files,
        "inc": [],
        "data": [CASES] if cases.is_dir() and any(cases.iterdir()) else [],
        "seconds": BENCH_SECONDS,
        "plusargs": [f"+test={test}" for test in BENCH_TESTS],
    }
    if instance:
        entry["instance"] = instance
    return entry


def design(level, rtl):
    every_file = dependency_order(rtl)
    files = every_file if level == "dcmp_engine" else dependency_order(rtl, [level])
    clocks = [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}]
    if level == "dcmp_engine":
        clocks.append({"port": "axil_clk", "period_ns": 2.222, "target_ns": 2.222})
    entry = {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": clocks,
        # the engine's resets are asynchronous, a partition's rst_n comes from a reset register in the top
        "reset": {"port": "rst_n", "active": "low", "sync": level != "dcmp_engine"},
    }
    if level == "dcmp_engine":
        entry["more_resets"] = [{"port": "axil_rst_n", "active": "low", "sync": False}]
    flow_config = existing(f"flow/{level}/config.mk")
    entry.update({
        "bench": bench([path for path in every_file if path not in files],
                       PARTITION_INSTANCES.get(level)),
        "spec": existing(SPEC),
        "model": existing(MODEL),
        "macros": PARTITION_MACROS[level],
        "platform": "asap7",
        "flow": {"config": flow_config,
                 "sdc": [f"constraints/{level}.func.sdc"]},
        "goal": {"figure": "bench_bytes_per_kcycle", "claimed": None} if level == "dcmp_engine" else None,
        "lineage": {"kind": "own", "documents": []},
    })
    return entry


def main():
    rtl = read_units(sorted(Path("rtl").glob("*.sv")))
    for level in LEVELS:
        text = json.dumps(design(level, rtl), indent=2) + "\n"
        Path(f"designs/{level}.json").write_text(text)
        print(f"designs/{level}.json")


if __name__ == "__main__":
    main()
