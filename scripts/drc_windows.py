"""Which of the die's DRC windows the sign-off deck ran on.

Usage: python3 scripts/drc_windows.py --die W H --grid NX NY FOLDER...

Each FOLDER is the drc folder of a `signoff run ... --only drc` (or of a
whole run). The deck runs on one clipped GDS a window, windowN.gds beside its
log windowN.log. The window that a clip covers is taken from the centre of
the bounding box of its via shapes (layers 21, 25, 35, 45, 55 and 65 of the
platform's map), which the clip cuts at the window's edge; a clip without
vias falls back to its M1 to M7 shapes. The die is split into NX by NY equal
windows. The script prints each folder's windows, the union and the share
of the die, and fails on a folder without clips, a clip whose log does not
end with DECK FINISHED, or a clip whose centre lies outside the die.
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = (21, 25, 35, 45, 55, 65)
METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70)


def clip_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layers in (VIA_LAYERS, METAL_LAYERS):
        box = db.Box()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in layers and info.datatype == 0:
                region = db.Region(top.begin_shapes_rec(index))
                if not region.is_empty():
                    box += region.bbox()
        if not box.empty():
            return box.to_dtype(layout.dbu)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--grid", nargs=2, type=int, required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    width, height = args.die
    nx, ny = args.grid
    step_x, step_y = width / nx, height / ny
    failures = []
    union = set()
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
        if not clips:
            failures.append(f"{folder}: no window clips")
            continue
        windows = set()
        for clip in clips:
            log = clip[:-4] + ".log"
            text = open(log).read() if os.path.exists(log) else ""
            if not text.rstrip().endswith("DECK FINISHED"):
                failures.append(f"{clip}: deck log missing or unfinished")
                continue
            box = clip_box(clip)
            if box is None:
                failures.append(f"{clip}: no metal or via shapes")
                continue
            cx, cy = (box.left + box.right) / 2, (box.bottom + box.top) / 2
            i, j = int(cx // step_x), int(cy // step_y)
            if not (0 <= i < nx and 0 <= j < ny):
                failures.append(f"{clip}: centre ({cx:.2f}, {cy:.2f}) outside the die")
                continue
            windows.add((i, j))
        print(f"{folder}: {len(clips)} clips, {len(windows)} distinct windows")
        union |= windows
    total = nx * ny
    print(f"union: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    for failure in failures:
        print(f"FAIL {failure}")
    print("DRC WINDOWS FAIL" if failures else "DRC WINDOWS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
