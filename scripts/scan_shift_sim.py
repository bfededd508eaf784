#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCAN_DIR = ROOT / "scripts" / "scan"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
SRAM_MODEL = ROOT / "sim" / "fakeram_256x128.sv"
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
THREADS = 4


def fail(message):
    print(f"FAIL {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def run(command, log, timeout, env=None):
    print("RUN " + " ".join(str(part) for part in command))
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")


# CHAIN RECORD
# One line per flop in shift order: chain, instance, clock port.
def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            fail(f"{path}:{number} is not 'chain instance clock'")
        chains.setdefault(int(fields[0]), []).append((fields[1].replace("\\", ""), fields[2]))
    if sorted(chains) != list(range(len(CHAIN_CLOCKS))):
        fail(f"{path} holds chains {sorted(chains)}, wanted 0 to {len(CHAIN_CLOCKS) - 1}")
    for chain, clock in enumerate(CHAIN_CLOCKS):
        clocks = {entry[1] for entry in chains[chain]}
        if clocks != {clock}:
            fail(f"chain {chain} is recorded on {sorted(clocks)}, wanted {clock}")
    return chains


# FAULTS
# A fault file edits the netlist copy, one edit a line:
#   cut CHAIN INDEX      ties the SI pin of that flop low
#   invert CHAIN INDEX   puts an inverter in front of that SI pin
def instance_span(text, name):
    match = re.search(r"\\" + re.escape(name) + r"\s+\(", text)
    if match is None:
        fail(f"instance {name} is not in the netlist")
    end = text.index(");", match.end())
    return match.end(), end


def apply_faults(text, fault_path, chains):
    for number, line in enumerate(fault_path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("cut", "invert") or not fields[1].isdigit() or not fields[2].isdigit():
            fail(f"{fault_path}:{number} is not 'cut|invert CHAIN INDEX'")
        kind, chain, index = fields[0], int(fields[1]), int(fields[2])
        if chain not in chains or index >= len(chains[chain]):
            fail(f"{fault_path}:{number} names no flop of the chains")
        name = chains[chain][index][0]
        start, end = instance_span(text, name)
        pins = text[start:end]
        connection = re.search(r"\.SI\(([^()]*)\)", pins)
        if connection is None:
            fail(f"flop {name} has no SI connection")
        if kind == "cut":
            replacement = ".SI(1'b0)"
        else:
            inverted = f"fault_inverted_{chain}_{index}"
            replacement = f".SI({inverted})"
            cell = (f" wire {inverted};\n INVx1_ASAP7_75t_L fault_inverter_{chain}_{index} "
                    f"(.A({connection.group(1)}), .Y({inverted}));\n")
            text = text.replace("endmodule", cell + "endmodule", 1)
        pins = pins[:connection.start()] + replacement + pins[connection.end():]
        text = text[:start] + pins + text[end:]
        print(f"FAULT {kind} at flop {index} of chain {chain} ({name})")
    return text


# CELL MODELS
def write_cell_models(netlist_text, work):
    libraries = sorted(LIB_DIR.glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
    libraries = [path for path in libraries
                 if re.match(r"asap7sc7p5t_(AO|OA|SIMPLE|INVBUF|SEQ)_(LVT|SLVT|RVT)_TT", path.name)]
    if len(libraries) != 15:
        fail(f"found {len(libraries)} typical Liberty files in {LIB_DIR}, wanted 15")
    script = "".join(f"read_liberty -ignore_miss_func {path};\n" for path in libraries)
    script += f"write_verilog -noattr {work / 'cells.v'}\n"
    (work / "cells.ys").write_text(script)
    run(["yosys", "-q", "-s", work / "cells.ys"], work / "cells.log", 300)

    # read_liberty leaves out the clock gates, so each one in the netlist
    # gets a renamed copy of the project's model.
    template = (SCAN_DIR / "clock_gate_cell.v").read_text()
    gates = sorted(set(re.findall(r"^\s*(ICG\w+)\s", netlist_text, re.MULTILINE)))
    models = [template.replace("ICGx1_ASAP7_75t_L", gate) for gate in gates]
    (work / "clock_gates.v").write_text("\n".join(models))
    return [work / "cells.v", work / "clock_gates.v"]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed or final netlist.")
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--chains", type=Path, default=ROOT / "build" / "flow" / "scan_chains.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan")
    parser.add_argument("--fault", type=Path, help="netlist edits that must make the check fail")
    arguments = parser.parse_args()

    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in (arguments.odb, arguments.chains, SRAM_MODEL, arguments.fault):
        if path is not None and not path.exists():
            fail(f"{path} does not exist")

    work = arguments.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    print(f"SCAN database {arguments.odb}, chains {arguments.chains}")

    chains = read_chains(arguments.chains)

    # NETLIST
    netlist = work / "netlist.v"
    env = dict(os.environ, CHECK_ODB=str(arguments.odb.resolve()), CHECK_NETLIST=str(netlist))
    run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), SCAN_DIR / "write_netlist.tcl"],
        work / "netlist.log", 600, env)
    if not netlist.exists():
        fail("openroad wrote no netlist")
    text = netlist.read_text()
    if arguments.fault:
        text = apply_faults(text, arguments.fault, chains)
        netlist.write_text(text)

    # Every scan flop of the netlist must be in the chain record.
    flops = set(name.replace("\\", "") for name in
                re.findall(r"^\s*SDFH\w+\s+(\S+)\s+\(", text, re.MULTILINE))
    recorded = set(name for entries in chains.values() for name, _ in entries)
    if flops != recorded:
        fail(f"{len(flops - recorded)} scan flops of the netlist are in no chain and "
             f"{len(recorded - flops)} recorded flops are not in the netlist")
    print(f"SCAN {len(flops)} scan flops in {len(chains)} chains")

    # BUILD
    models = write_cell_models(text, work)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--top-module", "scan_shift_tb", "-j", str(THREADS),
               "--build-jobs", str(THREADS), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", work / "obj", "-o", "scan_shift_tb",
               SCAN_DIR / "scan_shift_tb.sv", netlist, SRAM_MODEL, *models]
    run(command, work / "build.log", 1800)

    # SHIFT
    lengths = [f"+length{chain}={len(chains[chain])}" for chain in range(len(CHAIN_CLOCKS))]
    log = work / "shift.log"
    run([work / "obj" / "scan_shift_tb", *lengths, "+verilator+rand+reset+2", "+verilator+seed+7"], log, 600)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("SCAN") and not line.startswith("SCAN SHIFT"):
            print(line)

    # VERDICT
    reported = [line for line in lines if re.match(r"SCAN chain \d+: ", line)]
    if len(reported) != len(CHAIN_CLOCKS):
        fail(f"the bench reported {len(reported)} chains, wanted {len(CHAIN_CLOCKS)}")
    if "SCAN SHIFT PASS" not in lines:
        failing = [line.split(":")[0].split()[-1] for line in reported if not re.search(r", 0 of \d+ cycles", line)]
        fail(f"chains {', '.join(failing) or 'none'} do not shift, see {log}")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
