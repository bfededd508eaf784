#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_tree.tcl"


def fail(message):
    print(f"FAIL {message}")
    print("CLOCK TREE FAIL")
    sys.exit(1)


def bound(text):
    try:
        float(text.rpartition("=")[2])
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected CLOCK=PS or PS, got {text}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Skew and insertion delay of the clock tree.")
    parser.add_argument("--odb", type=Path, default=os.environ.get("CLOCK_ODB"))
    parser.add_argument("--spef", type=Path, help="read at both corners, else placement parasitics are estimated")
    parser.add_argument("--extra-sdc", type=Path, help="constraints read after the functional SDC")
    parser.add_argument("--max-skew-ps", type=bound, action="append", default=[], metavar="[CLOCK=]PS")
    parser.add_argument("--max-insertion-ps", type=bound, action="append", default=[], metavar="[CLOCK=]PS")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "clock" / "clock_tree.md")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.error = fail
    arguments = parser.parse_args()

    if arguments.odb is None:
        fail("no database given (--odb or CLOCK_ODB)")
    for path in (arguments.odb, arguments.spef, arguments.extra_sdc, SCRIPT):
        if path is not None and not path.is_file():
            fail(f"missing file {path}")
    openroad = shutil.which(os.environ.get("OPENROAD", "openroad"))
    if openroad is None:
        fail("openroad is not installed")

    work = arguments.out.resolve().parent
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "CLOCK_WORK": str(work),
        "CLOCK_ODB": os.path.abspath(arguments.odb),
        "CLOCK_SPEF": os.path.abspath(arguments.spef) if arguments.spef else "",
        "CLOCK_EXTRA_SDC": os.path.abspath(arguments.extra_sdc) if arguments.extra_sdc else "",
        "CLOCK_REPORT": str(arguments.out.resolve()),
        "CLOCK_MAX_SKEW_PS": " ".join(arguments.max_skew_ps),
        "CLOCK_MAX_INSERTION_PS": " ".join(arguments.max_insertion_ps),
    })

    # The timer's warnings go to the log only, and the rest is passed on.
    log = arguments.out.resolve().with_suffix(".log")
    command = [openroad, "-exit", "-no_init", "-threads", "4", str(SCRIPT)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    cwd=ROOT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out after {arguments.timeout} s, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if not line.startswith(("[WARNING", "[INFO", "OpenROAD ", "Features included", "This program",
                                "Components of", "CLOCK TREE")):
            print(line)

    verdict = [line for line in lines if line.startswith("CLOCK TREE ")]
    if verdict == ["CLOCK TREE PASS"] and result.returncode == 0:
        print("CLOCK TREE PASS")
    elif verdict == ["CLOCK TREE FAIL"] and result.returncode != 0:
        print("CLOCK TREE FAIL")
        sys.exit(1)
    else:
        fail(f"openroad exited with {result.returncode} and no verdict, see {log}")

if __name__ == "__main__":
    main()
