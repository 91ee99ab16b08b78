"""Cells and flops per RTL module from Yosys's hierarchical statistics (stat -json)."""

import json
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
MACRO = re.compile(r"^fakeregfile")

statistics = json.load(open(sys.argv[1]))
rows = {}
for name, module in statistics["modules"].items():
    base = name.lstrip("\\").split("$")[0]
    counts = module["num_cells_by_type"]
    cells = sum(n for cell, n in counts.items() if cell.endswith(("_L", "_R", "_SL")))
    flops = sum(n for cell, n in counts.items() if FLOP.match(cell))
    macros = sum(n for cell, n in counts.items() if MACRO.match(cell))
    row = rows.setdefault(base, [0, 0, 0, 0])
    row[0] += 1
    row[1] += cells
    row[2] += flops
    row[3] += macros

print(f"{'module':<16} {'copies':>6} {'cells':>8} {'flops':>7} {'macros':>6}")
total = [0, 0, 0]
for base, (copies, cells, flops, macros) in sorted(rows.items(), key=lambda item: -item[1][1]):
    print(f"{base:<16} {copies:>6} {cells:>8} {flops:>7} {macros:>6}")
    total = [total[0] + cells, total[1] + flops, total[2] + macros]
print(f"{'total':<16} {'':>6} {total[0]:>8} {total[1]:>7} {total[2]:>6}")
