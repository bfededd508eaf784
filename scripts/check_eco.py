import argparse
import math
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"

# TARGETS
CHANGED_SHARE_MAX = 0.10
REPLACEMENT_RADIUS_UM = 10.0
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"FAIL {message}")


def figure(name, value):
    print(f"ECO {name} {value}")


def unescape(name):
    return name.replace("\\", "")


class Snapshot:
    """Masters, places and output nets of one database, kept after it is closed."""

    def __init__(self, path, move_sram=None):
        if not path.exists():
            sys.exit(f"FAIL {path} does not exist\nECO FAIL")
        db = odb.dbDatabase.create()
        odb.read_db(db, str(path))
        block = db.getChip().getBlock()
        self.scale = block.getDbUnitsPerMicron()
        if move_sram:
            self.move(block, move_sram)
        self.cells = {}
        self.rams = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            box = inst.getBBox()
            place = (master.getName(), inst.getLocation(), inst.getOrient(),
                     ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            name = inst.getName()
            if master.getType() in PHYSICAL_TYPES:
                continue
            if master.isBlock():
                self.rams[name] = place
            else:
                self.cells[name] = place
                self.outputs[name] = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isOutputSignal() and not master.isBlock():
                    self.outputs[name].append(net.getName())
                    self.drivers.setdefault(net.getName(), []).append(name)
                elif iterm.isInputSignal():
                    self.loads.setdefault(net.getName(), set()).add(name)
        # An output port counts as a load that no replacement can be.
        for bterm in block.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None:
                self.loads.setdefault(bterm.getNet().getName(), set()).add(f"port {bterm.getName()}")
        odb.dbDatabase.destroy(db)

    @staticmethod
    def move(block, name):
        # The fault option shifts one SRAM by 1 um in this copy only.
        inst = block.findInst(name)
        if inst is None:
            inst = next((inst for inst in block.getInsts() if unescape(inst.getName()) == name), None)
        if inst is None or not inst.getMaster().isBlock():
            sys.exit(f"FAIL --move-sram {name} is no SRAM of the database\nECO FAIL")
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + block.getDbUnitsPerMicron(), y)


def distance_um(first, second, scale):
    return math.hypot(first[3][0] - second[3][0], first[3][1] - second[3][1]) / scale


def where(place, scale):
    x, y = place[1]
    return f"({x / scale:.3f}, {y / scale:.3f}) um {place[2]}"


# BANNED CELLS
def read_banned(path):
    if not path.exists():
        sys.exit(f"FAIL {path} does not exist\nECO FAIL")
    names = set(path.read_text().split())
    if not names:
        sys.exit(f"FAIL {path} lists no cell\nECO FAIL")
    return names


# REPLACEMENTS
# A replacement of a banned cell is a cell of the ECO database that is not in
# the frozen one (or the banned instance itself with a new master), lies within
# the radius of the banned cell, and either drives a net that the banned cell
# drove, or drives only cells already taken as its replacements, which covers
# a banned cell rebuilt from several gates.
def replacements(frozen, eco, banned_names, added, radius_um):
    scale = eco.scale
    cell_um = radius_um * scale
    grid = {}
    for name in added:
        centre = eco.cells[name][3]
        grid.setdefault((int(centre[0] // cell_um), int(centre[1] // cell_um)), []).append(name)
    taken = set()
    replaced = 0
    for name in sorted(banned_names):
        old = frozen.cells[name]
        group = set()
        if name in eco.cells and eco.cells[name][0] != old[0]:
            group.add(name)
        for net in frozen.outputs[name]:
            for driver in eco.drivers.get(net, []):
                if driver in added and distance_um(old, eco.cells[driver], scale) <= radius_um:
                    group.add(driver)
        column, row = int(old[3][0] // cell_um), int(old[3][1] // cell_um)
        nearby = [candidate for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                  for candidate in grid.get((column + dx, row + dy), [])
                  if distance_um(old, eco.cells[candidate], scale) <= radius_um]
        grown = bool(group)
        while grown:
            grown = False
            for candidate in nearby:
                if candidate in group:
                    continue
                loads = set().union(*(eco.loads.get(net, set()) for net in eco.outputs[candidate]))
                if loads and loads <= group:
                    group.add(candidate)
                    grown = True
        if group:
            replaced += 1
        taken |= group
    return taken, replaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", type=Path, default=BUILD / "eco" / "frozen_final.odb")
    parser.add_argument("--eco", type=Path, default=BUILD / "eco" / "final.odb")
    parser.add_argument("--banned", type=Path, default=BUILD / "kit" / "banned_cells.txt")
    parser.add_argument("--radius-um", type=float, default=REPLACEMENT_RADIUS_UM,
                        help="largest distance from a banned cell to its replacements")
    parser.add_argument("--move-sram", metavar="INSTANCE",
                        help="move one SRAM of the ECO database by 1 um before checking, which must fail")
    arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else [])

    check = Checker()
    banned = read_banned(arguments.banned)
    frozen = Snapshot(arguments.frozen)
    eco = Snapshot(arguments.eco, arguments.move_sram)

    # BANNED INSTANCES
    banned_frozen = {name for name, place in frozen.cells.items() if place[0] in banned}
    remaining = sorted(unescape(name) for name, place in eco.cells.items() if place[0] in banned)
    figure("frozen_cells", len(frozen.cells))
    figure("eco_cells", len(eco.cells))
    figure("banned_frozen", len(banned_frozen))
    figure("banned_remaining", len(remaining))
    check.expect(not remaining, f"{len(remaining)} banned instances remain, first {remaining[:3]}")

    # SRAM PLACEMENT
    moved_rams = []
    for name, place in sorted(frozen.rams.items()):
        now = eco.rams.get(name)
        if now is None:
            moved_rams.append(f"{unescape(name)} is missing")
        elif now[:3] != place[:3]:
            moved_rams.append(f"{unescape(name)} moved from {where(place, frozen.scale)} to {where(now, eco.scale)}")
    for name in sorted(set(eco.rams) - set(frozen.rams)):
        moved_rams.append(f"{unescape(name)} is new")
    figure("srams", len(frozen.rams))
    figure("srams_changed", len(moved_rams))
    check.expect(frozen.rams, "the frozen database holds no SRAM")
    for message in moved_rams:
        check.expect(False, f"SRAM {message}")

    # OTHER CHANGES
    # Fillers, decaps and taps are left out on both sides. Banned cells and
    # their replacements are neither counted nor part of the denominator.
    kept = set(frozen.cells) - banned_frozen
    added = set(eco.cells) - set(frozen.cells)
    taken, replaced = replacements(frozen, eco, banned_frozen, added, arguments.radius_um)
    added -= taken
    removed = kept - set(eco.cells)
    common = kept & set(eco.cells)
    moved = {name for name in common if eco.cells[name][1:3] != frozen.cells[name][1:3]}
    resized = {name for name in common if eco.cells[name][0] != frozen.cells[name][0]}
    changed = len(added) + len(removed) + len(moved)
    share = changed / len(kept) if kept else 1.0
    figure("replacement_radius_um", f"{arguments.radius_um:g}")
    figure("banned_replaced", replaced)
    figure("replacements", len(taken))
    figure("added", len(added))
    figure("removed", len(removed))
    figure("moved", len(moved))
    figure("resized_in_place", len(resized - moved))
    figure("changed", changed)
    figure("changed_of", len(kept))
    figure("changed_pct", f"{100 * share:.2f}")
    check.expect(kept, "the frozen database holds no standard cell")
    check.expect(share <= CHANGED_SHARE_MAX,
                 f"{changed} of {len(kept)} frozen cells added, removed or moved ({100 * share:.2f}%), "
                 f"limit {100 * CHANGED_SHARE_MAX:.0f}%")

    print("ECO FAIL" if check.failures else "ECO PASS")
    sys.exit(1 if check.failures else 0)


main()
