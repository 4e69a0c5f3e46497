# Generates the bank's size table by module for runs/sizes.rst: python3 scripts/module_sizes.py [-j N]

import argparse
import re
import subprocess
import sys
from collections import defaultdict

REVISIONS = ["base", "final"]
MACROS = re.compile(r"^fake(ram|regfile)_")
FLOPS = re.compile(r"^(DFF|SDF)")

# Units in the order of the plan's bank sections, with the module that holds each
UNITS = [
    ("eresma_bank", "bank glue (issue choice, sweep, edge registers)"),
    ("eresma_bank_lookup", "lookup"),
    ("eresma_bank_queue", "insertion queue"),
    ("eresma_bank_half", "read-check-write, 2 halves"),
    ("eresma_bank_plru", "pseudo-LRU, 2 halves"),
    ("eresma_bank_victims", "victim filter"),
    ("eresma_bank_marks", "mark queue"),
    ("eresma_bank_regs", "AXI4-Lite registers"),
    ("eresma_bank_counter", "event counters"),
    ("eresma_clock_gate", "clock gates"),
]


def synthesize(revision, jobs):
    build = f"build/sizes/bank-{revision}"
    command = [
        "make", f"VARIANT={revision}", f"BANK_BUILD={build}", f"NUM_CORES={jobs}",
        "SYNTH_HIERARCHICAL=1", "SYNTH_MINIMUM_KEEP_SIZE=0", f"{build}/results/1_synth.odb",
    ]
    subprocess.run(command, check=True, stdout=sys.stderr)
    return f"{build}/reports/synth_stat.txt"


def read_modules(path):
    """Local cells, area and flops of every module in a Yosys stat report, macros left out."""
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===", line)
            if header:
                name = header.group(1)
                if name == "design hierarchy":
                    name = None
                else:
                    modules[name] = {"cells": 0, "area": 0.0, "flops": 0, "instances": 1}
                continue
            if name is None:
                continue
            # The rows give areas to three digits only, so the area is the module's total less its macros.
            total = re.match(r"^\s+Chip area for module '\\(\S+)': ([\d.]+)", line)
            if total:
                modules[name]["area"] += float(total.group(2))
                continue
            row = re.match(r"^\s+(\d+)\s+([\d.]+(?:E[+-]?\d+)?)\s+(\S+)$", line)
            if not row or row.group(3) == "cells":
                continue
            count, area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
            if MACROS.match(cell):
                modules[name]["area"] -= area
                continue
            modules[name]["cells"] += count
            if FLOPS.match(cell):
                modules[name]["flops"] += count
    if not modules:
        sys.exit(f"module_sizes: no modules in {path}")
    return modules


def read_flat(path):
    """Logic cells and area of the flow's flat synthesis, macros left out."""
    cells, area = 0, 0.0
    with open(path) as report:
        for line in report:
            total = re.match(r"^\s+Chip area for module '\\(\S+)': ([\d.]+)", line)
            if total:
                area += float(total.group(2))
                continue
            row = re.match(r"^\s+(\d+)\s+([\d.]+(?:E[+-]?\d+)?)\s+(\S+)$", line)
            if not row or row.group(3) == "cells":
                continue
            if MACROS.match(row.group(3)):
                area -= float(row.group(2))
            else:
                cells += int(row.group(1))
    if cells == 0:
        sys.exit(f"module_sizes: no cells in {path}")
    return cells, area


def group(modules):
    # Slang names each elaborated instance module$path, so the part before $ is the RTL module.
    units = defaultdict(lambda: {"cells": 0, "area": 0.0, "flops": 0, "instances": 0})
    for name, figures in modules.items():
        module = name.split("$")[0]
        for key in figures:
            units[module][key] += figures[key]
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-j", "--jobs", type=int, default=2)
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="largest gap between the hierarchical sum and the flat count, percent")
    arguments = parser.parse_args()

    sizes = {}
    flat = {}
    for revision in REVISIONS:
        sizes[revision] = group(read_modules(synthesize(revision, arguments.jobs)))
        flat[revision] = read_flat(f"build/bank/{revision}/reports/synth_stat.txt")

    known = {module for module, _ in UNITS} | {"eresma_tag_ram", "eresma_target_ram"}
    for revision in REVISIONS:
        for module, figures in sizes[revision].items():
            if module not in known and figures["cells"] > 0:
                sys.exit(f"module_sizes: {module} ({revision}) has no row in the table")

    def cells(revision, module):
        return sizes[revision][module]["cells"] if module in sizes[revision] else 0

    def figure(revision, module, key):
        return sizes[revision][module][key] if module in sizes[revision] else 0

    print(".. list-table:: Bank logic by module, hierarchical synthesis at QUEUE_DEPTH 8 (macros left out)")
    print("   :header-rows: 1")
    print()
    print("   * - unit (module)")
    print("     - cells, base")
    print("     - cells, final")
    print("     - change")
    print("     - area (um2), base")
    print("     - area (um2), final")
    print("     - flops, base")
    print("     - flops, final")
    for module, label in UNITS:
        base, final = cells("base", module), cells("final", module)
        print(f"   * - {label} (``{module}``)")
        print(f"     - {base:,}")
        print(f"     - {final:,}")
        print(f"     - {final - base:+,}")
        print(f"     - {figure('base', module, 'area'):,.1f}")
        print(f"     - {figure('final', module, 'area'):,.1f}")
        print(f"     - {figure('base', module, 'flops'):,}")
        print(f"     - {figure('final', module, 'flops'):,}")

    totals = {}
    for revision in REVISIONS:
        totals[revision] = {key: sum(unit[key] for unit in sizes[revision].values())
                            for key in ("cells", "area", "flops")}
    print("   * - sum of the modules")
    print(f"     - {totals['base']['cells']:,}")
    print(f"     - {totals['final']['cells']:,}")
    print(f"     - {totals['final']['cells'] - totals['base']['cells']:+,}")
    print(f"     - {totals['base']['area']:,.1f}")
    print(f"     - {totals['final']['area']:,.1f}")
    print(f"     - {totals['base']['flops']:,}")
    print(f"     - {totals['final']['flops']:,}")
    print("   * - flat synthesis of the flow")
    print(f"     - {flat['base'][0]:,}")
    print(f"     - {flat['final'][0]:,}")
    print(f"     - {flat['final'][0] - flat['base'][0]:+,}")
    print(f"     - {flat['base'][1]:,.1f}")
    print(f"     - {flat['final'][1]:,.1f}")
    print("     - ")
    print("     - ")

    failed = False
    for revision in REVISIONS:
        gap = 100.0 * (totals[revision]["cells"] - flat[revision][0]) / flat[revision][0]
        print(f"{revision}: modules {totals[revision]['cells']} cells, flat {flat[revision][0]} cells, "
              f"{gap:+.1f}%", file=sys.stderr)
        if abs(gap) > arguments.tolerance:
            print(f"module_sizes: {revision} sum is {gap:+.1f}% off the flat count, over "
                  f"{arguments.tolerance}%", file=sys.stderr)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
