#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "four_state_tb.sv"
MODELS = [ROOT / "sim" / "fakeram_256x128.sv", ROOT / "scripts" / "scan" / "clock_gate_cell.v"]
OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "scan_out", "ring_out_valid"]


def fail(message):
    print(f"FAIL {message}")
    print("FOUR STATE FAIL")
    sys.exit(1)


def run(command, log, timeout):
    print("RUN " + " ".join(str(part) for part in command))
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL in Icarus.")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "four_state")
    parser.add_argument("--patch", type=Path, help="a change to a copy of the RTL that must make the check fail")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp") + (("patch",) if arguments.patch else ()):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    design = ROOT / "design.json"
    for path in [design, BENCH, *MODELS] + ([arguments.patch] if arguments.patch else []):
        if not path.exists():
            fail(f"{path} does not exist")
    sources = [ROOT / name for name in json.loads(design.read_text())["files"]]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        fail(f"missing RTL {', '.join(missing)}")

    work = arguments.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # PATCHED COPY
    if arguments.patch:
        copy = work / "copy"
        for path in sources:
            target = copy / path.relative_to(ROOT)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, target)
        run(["patch", "-p1", "--batch", "--forward", "-d", copy, "-i", arguments.patch.resolve()],
            work / "patch.log", 60)
        sources = [copy / path.relative_to(ROOT) for path in sources]
        print(f"FOUR STATE on a copy of the RTL with {arguments.patch}")

    # BUILD AND RUN
    image = work / "four_state.vvp"
    run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", image, BENCH, *MODELS, *sources],
        work / "build.log", 300)
    log = work / "run.log"
    run(["vvp", "-n", image], log, 300)

    # VERDICT
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("FOUR STATE") and line not in ("FOUR STATE PASS", "FOUR STATE FAIL"):
            print(line)
    counts = {}
    for line in lines:
        match = re.match(r"FOUR STATE (\w+) unknown in (\d+) samples", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if sorted(counts) != sorted(OUTPUTS):
        fail(f"the bench reported {sorted(counts)}, wanted {OUTPUTS}")
    unknown = [name for name in OUTPUTS if counts[name] != 0]
    if unknown:
        fail(f"{', '.join(unknown)} unknown after reset, see {log}")
    if "FOUR STATE PASS" not in lines:
        fail(f"the bench did not pass, see {log}")
    print("FOUR STATE PASS")


if __name__ == "__main__":
    main()
