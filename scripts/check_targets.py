import argparse
import json
import math
import os
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"

# TARGETS
SLVT_SHARE_MAX = 0.25
UTILISATION = 0.53
UTILISATION_BAND = 0.015
ASPECT = 1.5
UPDATE_LOOP_MAX = 24
UPDATE_SUBCARRIERS = 1024
UPDATE_OVERHEAD = 1100
GRID_POINTS = 32
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, limit, measured, source, passed):
        result = "info" if passed is None else ("pass" if passed else "FAIL")
        self.rows.append((target, limit, measured, source, result))
        if passed is False:
            print(f"FAIL {target}: {measured}, limit {limit} ({source})")

    def missing(self, target, limit, reason):
        self.add(target, limit, "not measured", reason, False)

    def failed(self):
        return any(row[4] == "FAIL" for row in self.rows)

    def print(self):
        header = ("target", "limit", "measured", "source", "result")
        widths = [max(len(str(row[column])) for row in self.rows + [header]) for column in range(5)]
        for row in [header, tuple("-" * width for width in widths)] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def relative(path):
    return os.path.relpath(path.absolute(), ROOT)


def load(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def is_standard_cell(master):
    name = master.getName()
    return (master.isCore() and master.getType() not in PHYSICAL_TYPES
            and not name.startswith(("TAPCELL", "FILLER", "DECAP")))


# VT MIX
def check_vt(table, path, swap_share):
    target, limit = "SLVT share of standard cells", f"<= {100 * SLVT_SHARE_MAX:.0f}%"
    if not path.exists():
        table.missing(target, limit, f"{relative(path)} does not exist")
        return
    db, block = load(path)
    cells = [inst for inst in block.getInsts() if is_standard_cell(inst.getMaster())]
    if not cells:
        table.missing(target, limit, f"{relative(path)} holds no standard cells")
        return

    # The fault option turns LVT cells into their SLVT twins before counting.
    if swap_share:
        lvt = [inst for inst in cells if inst.getMaster().getName().endswith("_L")]
        for inst in random.Random(1).sample(lvt, int(swap_share * len(cells))):
            twin = db.findMaster(inst.getMaster().getName()[:-2] + "_SL")
            if twin is not None:
                inst.swapMaster(twin)
        print(f"FAULT {100 * swap_share:.0f}% of the cells swapped to SLVT in memory")

    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    share = slvt / len(cells)
    table.add(target, limit, f"{100 * share:.1f}% ({slvt} of {len(cells)})", relative(path),
              share <= SLVT_SHARE_MAX)


# OUTLINE AND UTILISATION
def utilisation(block):
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() not in PHYSICAL_TYPES)
    return area / (core.dx() * core.dy())


def check_outline(table, floorplan, layout):
    target = "core utilisation at the outline"
    limit = f"{100 * UTILISATION:.0f}% +/- {100 * UTILISATION_BAND:.1f}"
    if not floorplan.exists():
        table.missing(target, limit, f"{relative(floorplan)} does not exist")
        table.missing("outline aspect", "3:2", f"{relative(floorplan)} does not exist")
        return
    _, block = load(floorplan)
    start = utilisation(block)
    table.add(target, limit, f"{100 * start:.1f}%", relative(floorplan), abs(start - UTILISATION) <= UTILISATION_BAND)
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    aspect = die.dx() / die.dy()
    table.add("outline aspect", "3:2", f"{die.dx() / scale:.2f} x {die.dy() / scale:.2f} um ({aspect:.3f})",
              relative(floorplan), abs(aspect - ASPECT) < 0.005)
    if layout.exists():
        _, block = load(layout)
        table.add("utilisation after placement", "none", f"{100 * utilisation(block):.1f}%", relative(layout), None)


# BENCH FIGURES
def run_logs(bench):
    design = json.loads((ROOT / "design.json").read_text())
    names = [",".join(part.lstrip("+") for part in plusargs.split()) for plusargs in design["bench"]["plusargs"]]
    return {name: bench / f"run.{name}.log" for name in names}


def check_bench(table, bench):
    lanes_target = "path update cycles at N = 1,024"
    loop_target = "update loop, last subcarrier to first replica word"
    sources = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]

    # LANES sets the allowance.
    top = (ROOT / "rtl" / "pawpaw_cpe.sv").read_text()
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", top)
    allowed = None
    if match is None:
        table.missing(lanes_target, "1,024 x ceil(32/LANES) + 1,100", "no LANES parameter in rtl/pawpaw_cpe.sv")
    else:
        lanes = int(match.group(1))
        allowed = UPDATE_SUBCARRIERS * math.ceil(GRID_POINTS / lanes) + UPDATE_OVERHEAD
        lanes_limit = f"<= {allowed} ({lanes} lanes)"

    # The loop is measured by the sequencer's assertion in every run.
    sequencer = (ROOT / "rtl" / "cpe_sequencer.sv").read_text()
    match = re.search(r"update_loop_in_budget\s*:\s*assert\s*\(\s*loop_cycles\s*<=\s*(?:\d*'d)?(\d+)\s*\)", sequencer)
    bound = int(match.group(1)) if match else None
    loop_limit = f"<= {UPDATE_LOOP_MAX} cycles"

    logs = run_logs(bench)
    absent = [relative(path) for path in logs.values() if not path.exists()]
    newest_source = max(path.stat().st_mtime for path in sources)
    stale = [relative(path) for path in logs.values() if path.exists() and path.stat().st_mtime < newest_source]
    failed = []
    figures = {}
    for name, path in logs.items():
        if not path.exists():
            continue
        text = path.read_text(errors="replace")
        if "BENCH PASS" not in text or "BENCH FAIL" in text or "Assertion failed" in text or "%Error" in text:
            failed.append(name)
        for value in re.findall(r"^FIGURE update_cycles (\d+)", text, re.MULTILINE):
            figures.setdefault(name, []).append(int(value))

    problems = []
    if absent:
        problems.append(f"{len(absent)} run logs missing ({', '.join(absent[:3])}), "
                        "run signoff with the bench first")
    if stale:
        problems.append(f"{len(stale)} run logs older than the RTL, run signoff with the bench again")
    if failed:
        problems.append(f"runs failed: {', '.join(failed)}")
    if problems:
        for problem in problems:
            print(f"FAIL bench: {problem}")

    # PATH UPDATE
    if allowed:
        workload = [name for name in figures if "workload" in name] or list(figures)
        if not workload:
            table.missing(lanes_target, lanes_limit, f"no FIGURE update_cycles in {relative(bench)}")
        else:
            measured = max(value for name in workload for value in figures[name])
            note = ", stale" if stale else ""
            table.add(lanes_target, lanes_limit, f"{measured}{note}", f"FIGURE update_cycles, {', '.join(workload)}",
                      measured <= allowed and not stale)

    # UPDATE LOOP
    if bound is None:
        table.missing(loop_target, loop_limit, "no update_loop_in_budget assertion in rtl/cpe_sequencer.sv")
    elif bound > UPDATE_LOOP_MAX:
        table.add(loop_target, loop_limit, f"assertion allows {bound}", "rtl/cpe_sequencer.sv", False)
    else:
        held = len(logs) - len(absent) - len(failed)
        note = ", stale" if stale else ""
        measured = f"bound {bound}, held in {held} of {len(logs)} runs{note}"
        table.add(loop_target, loop_limit, measured, f"assertion update_loop_in_budget, {relative(bench)}",
                  not problems)


def main():
    parser = argparse.ArgumentParser(
        description="Targets that signoff does not measure. Run as openroad -python -exit scripts/check_targets.py -- ...")
    parser.add_argument("--odb", type=Path, default=BUILD / "flow" / "final.odb",
                        help="database for the Vt mix and the utilisation after placement")
    parser.add_argument("--floorplan", type=Path, default=BUILD / "flow" / "floorplan.odb")
    parser.add_argument("--bench", type=Path, default=BUILD / "signoff" / "pawpaw_cpe" / "bench",
                        help="folder of the bench's run logs")
    parser.add_argument("--swap-to-slvt", type=float, default=0.0, metavar="SHARE",
                        help="swap this share of the cells to SLVT in memory, which must fail")
    arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    try:
        import odb  # noqa: F401
    except ImportError:
        print("FAIL the odb module is missing: run under openroad -python")
        print("TARGETS FAIL")
        sys.exit(1)

    table = Table()
    try:
        check_vt(table, arguments.odb, arguments.swap_to_slvt)
        check_outline(table, arguments.floorplan, arguments.odb)
        check_bench(table, arguments.bench)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print("TARGETS FAIL")
        sys.exit(1)

    print()
    table.print()
    print()
    print("TARGETS FAIL" if table.failed() else "TARGETS PASS")
    sys.exit(1 if table.failed() else 0)


main()
