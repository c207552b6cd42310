# ==============================================================================
# cell_table.py : Cell count per unit from Yosys statistics
# ==============================================================================

import json
import re
import sys

statistics = json.load(open(sys.argv[1]))
modules = statistics["modules"]
flat = json.load(open(sys.argv[2]))["modules"]
top = sys.argv[3]
title = sys.argv[4]
split_units = sys.argv[5].split()

# Macro areas from their Liberty, to give the standard-cell area alone
macro_area = {}
for path in sys.argv[6:]:
    text = open(path).read()
    name = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
    macro_area[name] = float(re.search(r"\barea\s*:\s*([0-9.]+)", text).group(1))

# Each instance is its own module, named MODULE$TOP.PATH
units = {}
for name, module in modules.items():
    match = re.match(r"\\?([^$]+)\$" + re.escape(top) + r"\.(.+)", name)
    unit = match.group(2) if match else "(top)"

    # Sub-instances of a split unit are listed one by one
    if unit.split(".")[0] not in split_units:
        unit = unit.split(".")[0]
    row = units.setdefault(unit, {"cells": 0, "flops": 0, "ties": 0, "macros": 0})
    for cell, count in module["num_cells_by_type"].items():
        if cell.lstrip("\\") in modules or cell in modules:
            continue
        if cell.startswith("sky130_sram_"):
            row["macros"] += count
            continue
        row["cells"] += count
        if re.search(r"__(s?e?df|sdf|dl[rx])", cell):
            row["flops"] += count
        if cell.endswith("__conb_1"):
            row["ties"] += count

print(f"Cells per instance, {title}, from a hierarchical run with the same mapping")
print()
print(f"{'instance':<40} {'cells':>8} {'flops':>7} {'ties':>6} {'macros':>7}")
total = {"cells": 0, "flops": 0, "ties": 0, "macros": 0}
for unit in sorted(units, key=lambda key: -units[key]["cells"]):
    row = units[unit]
    print(f"{unit:<40} {row['cells']:>8} {row['flops']:>7} {row['ties']:>6} {row['macros']:>7}")
    for key in total:
        total[key] += row[key]
print(f"{'total':<40} {total['cells']:>8} {total['flops']:>7} {total['ties']:>6} {total['macros']:>7}")

print()
for name, module in flat.items():
    cells = module["num_cells_by_type"]
    macros = sum(count for cell, count in cells.items() if cell.startswith("sky130_sram_"))
    flops = sum(count for cell, count in cells.items() if re.search(r"__(s?e?df|sdf|dl[rx])", cell))
    ties = sum(count for cell, count in cells.items() if cell.endswith("__conb_1"))
    area = module["area"] - sum(count * macro_area[cell] for cell, count in cells.items() if cell in macro_area)
    print(f"Flat netlist {name.lstrip(chr(92))}: {module['num_cells'] - macros} cells, {flops} flops, {ties} ties, "
          f"{macros} macros, {area / 1e6:.3f} mm2 of standard cells")
