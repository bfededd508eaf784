import argparse
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "flow"

# TARGETS
UTILISATION = 0.53
UTILISATION_BAND = 0.015
ASPECT = 1.5
RAM_MASTER = "fakeram_256x128"
RAM_COUNT = 8
CHANNEL_UM = 15.0
HALO_UM = 1.0
PIN_LAYERS = {"M4", "M5"}
SIGNAL_TOP_LAYER = "M7"
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


SOUTH_PINS = (bits("s_axis_tdata", 128) + ["s_axis_tvalid", "s_axis_tlast", "s_axis_tuser", "s_axis_tready"]
              + bits("m_axis_tdata", 64) + ["m_axis_tvalid", "m_axis_tlast", "m_axis_tready"])


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL {message}")


def load(path):
    if not path.exists():
        sys.exit(f"FAIL {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def unescape(name):
    return name.replace("\\", "")


def pin_box(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box
    return None


def rams(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == RAM_MASTER]


# UTILISATION AND OUTLINE
def check_outline(check, block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    check.expect(abs(aspect - ASPECT) < 0.005, f"die aspect {aspect:.4f}, wanted {ASPECT}")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilisation = area / (core.dx() * core.dy())
    check.expect(abs(utilisation - UTILISATION) <= UTILISATION_BAND,
                 f"floorplan utilisation {utilisation:.3f}, wanted {UTILISATION} +/- {UTILISATION_BAND}")
    print(f"die {die.dx() / scale:.3f} x {die.dy() / scale:.3f} um, utilisation {100 * utilisation:.1f}%")


# SRAM ROW
def check_rams(check, block):
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    found = rams(block)
    check.expect(len(found) == RAM_COUNT, f"{len(found)} SRAMs, wanted {RAM_COUNT}")
    row = sorted(found, key=lambda inst: inst.getBBox().xMin())
    middle = (core.xMin() + core.xMax()) / 2
    for inst in row:
        name = unescape(inst.getName())
        box = inst.getBBox()
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        check.expect(box.yMax() == core.yMax(), f"{name} is not flush with the north core edge")
        check.expect(box.xMin() >= core.xMin() and box.xMax() <= core.xMax(), f"{name} leaves the core")
        check.expect(inst.getOrient() in ("R0", "MY"), f"{name} is rotated ({inst.getOrient()})")
        centre = (box.xMin() + box.xMax()) / 2
        if "ant_ram" in name:
            check.expect(centre < middle, f"antenna SRAM {name} is not in the west half")
        elif "path_ram" in name:
            check.expect(centre > middle, f"replica SRAM {name} is not in the east half")
        else:
            check.expect(False, f"{name} is neither an antenna nor a replica SRAM")
    for west, east in zip(row[0::2], row[1::2]):
        pair = f"{unescape(west.getName())} and {unescape(east.getName())}"
        check.expect(west.getOrient() == "MY" and east.getOrient() == "R0",
                     f"pair {pair} does not face its pin channel")
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / scale
        check.expect(abs(channel - CHANNEL_UM) < 0.1, f"pin channel of {pair} is {channel:.2f} um")
    for first, second in zip(row, row[1:]):
        check.expect(first.getBBox().xMax() <= second.getBBox().xMin(),
                     f"{unescape(first.getName())} overlaps {unescape(second.getName())}")


# KEEP-OUTS
def check_keepouts(check, block, legal):
    scale = block.getDbUnitsPerMicron()
    halo = int(HALO_UM * scale)
    zones = []
    for inst in rams(block):
        box = inst.getBBox()
        zones.append((unescape(inst.getName()), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax()))
        covered = any(blockage.getBBox().xMin() <= box.xMin() - halo and blockage.getBBox().xMax() >= box.xMax() + halo
                      and blockage.getBBox().yMin() <= box.yMin() - halo and blockage.getMaxDensity() == 0
                      for blockage in block.getBlockages())
        check.expect(covered, f"no keep-out round {unescape(inst.getName())}")
    if not legal:
        return
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == RAM_MASTER or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{unescape(inst.getName())} in the keep-out of {name}")
    check.expect(not intruders, f"{len(intruders)} cells in SRAM keep-outs: {intruders[:5]}")


# PINS
def check_pins(check, block):
    die = block.getDieArea()
    last_x = None
    for name in SOUTH_PINS:
        bterm = block.findBTerm(name)
        box = pin_box(bterm) if bterm else None
        if box is None:
            check.expect(False, f"port {name} is missing or unplaced")
            continue
        check.expect(box.yMin() == die.yMin(), f"port {name} is not on the south edge")
        check.expect(last_x is None or box.xMin() > last_x, f"port {name} is out of west-to-east order")
        last_x = box.xMin()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None:
            check.expect(False, f"port {name} is unplaced")
            continue
        layer = box.getTechLayer().getName()
        check.expect(layer in PIN_LAYERS, f"port {name} is on {layer}")
        if name not in SOUTH_PINS:
            check.expect(box.xMin() == die.xMin(), f"port {name} is not on the west edge")


# ROUTING LAYERS
def check_layers(check, block):
    tech = block.getDb().getTech()
    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    maximum = block.getMaxRoutingLayer()
    check.expect(0 < maximum <= top, f"signal routing layer limit is level {maximum}, wanted at most {top}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getGeometries() if hasattr(wire, "getGeometries") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                check.expect(False, f"net {net.getName()} is routed on {layer.getName()}")
                break
    settings = (ROOT / "flow" / "settings.tcl").read_text()
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", settings)
    check.expect(match is not None and match.group(2) == SIGNAL_TOP_LAYER,
                 f"the flow does not hold signals to {SIGNAL_TOP_LAYER}")


# SCAN CHAINS
def clock_port(net, memo):
    name = net.getName()
    if name in memo:
        return memo[name]
    memo[name] = ""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            memo[name] = bterm.getName()
            return memo[name]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
            source = inst.findITerm(pin)
            if source is not None and source.getNet() is not None:
                memo[name] = clock_port(source.getNet(), memo)
    return memo[name]


def follow(net):
    """Nets reached from net through repair and port buffers, net first."""
    reached = [net]
    index = 0
    while index < len(reached):
        for iterm in reached[index].getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None and output.getNet() not in reached:
                    reached.append(output.getNet())
        index += 1
    return reached


def check_chains(check, block):
    memo = {}
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    check.expect(flops, "no scan flops")
    stitched = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        out = block.findBTerm(f"scan_out[{chain}]")
        if bterm is None or out is None:
            check.expect(False, f"scan ports of chain {chain} are missing")
            continue
        nets = follow(bterm.getNet())
        length = 0
        clocks = set()
        while True:
            loads = [iterm for net in nets for iterm in net.getITerms()
                     if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in flops]
            if not loads:
                break
            if len(loads) > 1:
                check.expect(False, f"chain {chain} forks at net {nets[0].getName()}")
                break
            inst = loads[0].getInst()
            if inst.getName() in stitched:
                check.expect(False, f"chain {chain} loops at {unescape(inst.getName())}")
                break
            stitched.add(inst.getName())
            clocks.add(clock_port(inst.findITerm("CLK").getNet(), memo))
            length += 1
            output = inst.findITerm("QN").getNet()
            nets = follow(output) if output is not None else []
        check.expect(length > 0, f"chain {chain} is not stitched")
        ends = {net.getName() for net in nets}
        check.expect(out.getNet() is not None and out.getNet().getName() in ends,
                     f"chain {chain} does not end at scan_out[{chain}]")
        check.expect(clocks == {clock}, f"chain {chain} has clocks {sorted(clocks)}, wanted {clock}")
        print(f"chain {chain}: {length} flops on {','.join(sorted(clocks))}")
    missing = flops - stitched
    check.expect(not missing, f"{len(missing)} scan flops in no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", type=Path, default=BUILD / "floorplan.odb")
    parser.add_argument("--placed", type=Path, default=BUILD / "placed.odb")
    parser.add_argument("--no-chains", action="store_true", help="skip the chains, for a database before stitching")
    parser.add_argument("--global", dest="unlegalised", action="store_true",
                        help="a database before legalisation: keep-outs are checked as blockages only")
    parser.add_argument("--move-pin", metavar="PORT",
                        help="move one port to the north edge before checking, which must fail")
    arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else [])

    check = Checker()
    _, floorplan = load(arguments.floorplan)
    check_outline(check, floorplan)

    _, placed = load(arguments.placed)
    if arguments.move_pin:
        bterm = placed.findBTerm(arguments.move_pin)
        box = pin_box(bterm)
        layer, x0, x1, height = box.getTechLayer(), box.xMin(), box.xMax(), box.getDY()
        for pin in list(bterm.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(bterm)
        top = placed.getDieArea().yMax()
        odb.dbBox_create(pin, layer, x0, top - height, x1, top)
        pin.setPlacementStatus("PLACED")
    check_rams(check, placed)
    check_keepouts(check, placed, not arguments.unlegalised)
    check_pins(check, placed)
    check_layers(check, placed)
    if not arguments.no_chains:
        check_chains(check, placed)

    print(f"{check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


main()
