"""Cell count and area of each unit from the hierarchical Yosys statistics."""

import re
import sys
from collections import defaultdict


def main(path):
    units = defaultdict(lambda: [0, 0, 0.0])
    module = None
    for line in open(path):
        header = re.match(r"^=== (\S+) ===", line)
        if header:
            module = header.group(1)
            continue
        cells = re.match(r"^\s+(\d+)\s+(\S+)\s+cells$", line)
        if module and cells:
            unit = module.split("$")[0]
            units[unit][0] += 1
            units[unit][1] += int(cells.group(1))
            units[unit][2] += float(cells.group(2))
            module = None
    total_cells = sum(entry[1] for entry in units.values())
    total_area = sum(entry[2] for entry in units.values())
    print(f"{'unit':24} {'instances':>9} {'cells':>8} {'area_um2':>10}")
    for unit, (instances, cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:24} {instances:9d} {cells:8d} {area:10.1f}")
    print(f"{'total':24} {'':9} {total_cells:8d} {total_area:10.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
