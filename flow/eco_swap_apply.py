"""Applies the Vt swaps that flow/eco_swap.tcl chose to a routed database.

Usage: openroad -python -exit flow/eco_swap_apply.py -- ROUTED.odb SWAPS OUT.odb

SWAPS holds one line a swap: instance name and new master. The database is
read into a database of its own, with no global router attached, so a swap
touches nothing but the instance's master. The script stops without writing
if an instance or master is missing, if a new master differs from the old
one in more than its Vt flavour, its size or its pins, or if any net's wire
changed in the swap.
"""
import os
import re
import sys

import odb


def wire_signature(block):
    """Length and entry count of each signal net's wire."""
    signature = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            signature[net.getName()] = None
            continue
        signature[net.getName()] = (wire.length(), wire.count())
    return signature


def base(name):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)


def main():
    args = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    if len(args) != 3:
        sys.exit("usage: eco_swap_apply.py ROUTED.odb SWAPS OUT.odb")
    source, swaps_path, out = args
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    before = wire_signature(block)
    swaps = []
    with open(swaps_path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"SWAP APPLY FAIL: line {number} of {swaps_path} is not 'instance master'")
            swaps.append(fields)
    for name, master_name in swaps:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"SWAP APPLY FAIL: no instance {name}")
        master = db.findMaster(master_name)
        if master is None:
            sys.exit(f"SWAP APPLY FAIL: no master {master_name}")
        old = inst.getMaster()
        if base(old.getName()) != base(master_name):
            sys.exit(f"SWAP APPLY FAIL: {name} would change from {old.getName()} to {master_name}")
        if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
            sys.exit(f"SWAP APPLY FAIL: {master_name} differs in size from {old.getName()}")
        if sorted(t.getName() for t in old.getMTerms()) != sorted(t.getName() for t in master.getMTerms()):
            sys.exit(f"SWAP APPLY FAIL: {master_name} differs in pins from {old.getName()}")
        if not inst.swapMaster(master):
            sys.exit(f"SWAP APPLY FAIL: swap of {name} to {master_name} refused")
    after = wire_signature(block)
    changed = [net for net in before if before[net] != after.get(net)]
    if changed or len(before) != len(after):
        sys.exit(f"SWAP APPLY FAIL: {len(changed)} wires changed, among them {changed[:5]}")
    unrouted = [net for net, sig in after.items() if sig is None
                and block.findNet(net).getITermCount() + block.findNet(net).getBTermCount() > 1]
    odb.write_db(db, out + ".tmp")
    os.replace(out + ".tmp", out)
    print(f"SWAP APPLY {len(swaps)} swaps written to {out}; {len(before)} wires unchanged; "
          f"{len(unrouted)} nets of two or more pins without a wire")


if __name__ == "__main__":
    main()
