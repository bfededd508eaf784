#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# KIT UPDATE
BANNED_BASES = ["FAx1", "HAxp5", "MAJIxp5", "MAJx2", "MAJx3", "XOR2xp5", "XNOR2xp5"]
SCALED_LAYERS = [f"M{level}" for level in range(1, 8)]
CAP_SCALE = 1.12
OUTPUTS = ["banned_cells.txt", "setRC.tcl", "rcx_patterns.rules", "summary.txt"]

CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>[A-Z]+)$")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class KitError(Exception):
    pass


def is_number(text):
    return NUMBER.match(text) is not None


def relative(path, platform):
    return os.path.relpath(path, platform)


# INPUTS
def cell_lefs(platform):
    return sorted((platform / "lef").glob("asap7sc7p5t_*.lef"))


def tech_lef(platform):
    found = sorted((platform / "lef").glob("asap7_tech_*.lef"))
    if len(found) != 1:
        raise KitError(f"expected one technology LEF in {platform / 'lef'}, found {len(found)}")
    return found[0]


def liberty_files(platform):
    return sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*.lib*"))


def inputs(platform):
    return cell_lefs(platform) + [tech_lef(platform)] + liberty_files(platform) + [
        platform / "setRC.tcl", platform / "rcx_patterns.rules"]


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as source:
            return source.read()
    return path.read_text(errors="replace")


# BANNED CELLS
# A cell is banned when its name without the _ASAP7_75t_<flavour> suffix is a
# banned base name, in any flavour that the kit installs.
def banned_cells(platform, bases):
    views = {}
    lefs = cell_lefs(platform)
    libraries = liberty_files(platform)
    if not lefs or not libraries:
        raise KitError(f"no cell LEF or Liberty file under {platform}")
    for path, pattern in [(path, LEF_MACRO) for path in lefs] + [(path, LIBERTY_CELL) for path in libraries]:
        view = relative(path, platform)
        for line in read_text(path).splitlines():
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1)
            parts = CELL_NAME.match(name)
            if parts and parts.group("base") in bases:
                views.setdefault(name, set()).add(view)
    errors = []
    for base in bases:
        if not any(CELL_NAME.match(name).group("base") == base for name in views):
            errors.append(f"banned base name {base} matches no installed cell")
    if errors:
        raise KitError("\n".join(errors))
    return views, lefs, libraries


# ROUTING LAYERS
def routing_layers(path):
    layers = []
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(name)
            name = None
        elif words[:1] == ["END"]:
            name = None
    return layers


# RC TABLE
# Every set_layer_rc capacitance of M1 to M7 is scaled. The set_wire_rc
# estimates average over the signal and clock routing layers, which all lie
# within M1 to M7, so their capacitance is scaled by the same factor.
# Resistances, vias and layers above M7 are copied unchanged.
def option_values(words):
    values = {}
    flags = []
    index = 1
    while index < len(words):
        word = words[index]
        if not word.startswith("-"):
            return None, None
        if index + 1 < len(words) and (is_number(words[index + 1]) or not words[index + 1].startswith("-")):
            values[word] = index + 1
            index += 2
        else:
            flags.append(word)
            index += 1
    return values, flags


def scale_rc(path):
    lines = read_text(path).splitlines()
    output = []
    layers = {}
    wire_estimates = []
    kept = 0
    errors = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            output.append(line)
            continue
        values, flags = option_values(words)
        if words[0] not in ("set_layer_rc", "set_wire_rc") or values is None:
            errors.append(f"{path.name} line {number} cannot be parsed: {line.strip()}")
            continue
        capacitance = values.get("-capacitance")
        if capacitance is not None and not is_number(words[capacitance]):
            errors.append(f"{path.name} line {number} has no numeric capacitance: {line.strip()}")
            continue
        if words[0] == "set_layer_rc" and "-layer" in values:
            layer = words[values["-layer"]]
            if layer in SCALED_LAYERS:
                if capacitance is None:
                    errors.append(f"{path.name} line {number} sets no capacitance on {layer}")
                    continue
                if layer in layers:
                    errors.append(f"{path.name} line {number} sets {layer} a second time")
                    continue
                old = float(words[capacitance])
                words[capacitance] = f"{old * CAP_SCALE:.5E}"
                layers[layer] = (old, float(words[capacitance]))
                output.append(" ".join(words))
                continue
        elif words[0] == "set_wire_rc" and capacitance is not None:
            kind = " ".join(flags) or "-"
            old = float(words[capacitance])
            words[capacitance] = f"{old * CAP_SCALE:.5E}"
            wire_estimates.append((kind, old, float(words[capacitance])))
            output.append(" ".join(words))
            continue
        kept += 1
        output.append(line)
    for layer in SCALED_LAYERS:
        if layer not in layers and not any(layer in error for error in errors):
            errors.append(f"{path.name} sets no capacitance on {layer}")
    if errors:
        raise KitError("\n".join(errors))
    return "\n".join(output) + "\n", layers, wire_estimates, kept


# EXTRACTION RULES
# A DIST row of an OVER, UNDER, DIAGUNDER or OVER-UNDER table holds the
# spacing, the coupling and fringe capacitance, and the resistance. Coupling
# and fringe are scaled in every table of a wire on metal 1 to 7, and its
# DIAGUNDER tables hold its coupling to wires on the layers above, M8 included.
# A RESOVER row holds two spacings, a column that is zero or repeats the first
# spacing, and the resistance, so those tables are copied whole. The tables of
# metal 8 and above are copied too, their capacitance to M7 included, since M8
# and M9 are unchanged.
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)$|^Metal (\d+) OVER (\d+) UNDER (\d+)$")
DIST = re.compile(r"^DIST count (\d+) width (\S+)$")
WIDTH = re.compile(r"^WIDTH Table (\d+) entries:((\s+\S+)*)$")
HEADER = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount\s+\d+|DensityRate(\s+\S+)+)$")


def scale_value(text):
    value = float(text)
    return "0" if value == 0 else f"{value * CAP_SCALE:g}"


def scale_rules(path, layer_names):
    lines = read_text(path).splitlines()
    levels = {layer_names.index(name) + 1: name for name in SCALED_LAYERS if name in layer_names}
    output = []
    errors = []
    section = None
    table = None
    rows_left = 0
    model = None
    layer_count = None
    counts = {"capacitance tables of M1 to M7": 0, "rows in those tables": 0, "non-zero values scaled": 0,
              "RESOVER rows kept": 0, "rows of M8 and above kept": 0}
    per_level = {level: 0 for level in levels}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{path.name} line {number}"
        if rows_left:
            words = text.split()
            if len(words) != 4 or not all(is_number(word) for word in words):
                errors.append(f"{where} cannot be parsed as spacing, coupling, fringe, resistance: {text}")
                rows_left -= 1
                output.append(line)
                continue
            rows_left -= 1
            metal, kind = section
            if kind == "RESOVER":
                counts["RESOVER rows kept"] += 1
            elif metal in levels:
                for column in (1, 2):
                    if float(words[column]) != 0:
                        counts["non-zero values scaled"] += 1
                    words[column] = scale_value(words[column])
                counts["rows in those tables"] += 1
                per_level[metal] += 1
                line = " ".join(words)
            else:
                counts["rows of M8 and above kept"] += 1
            output.append(line)
            continue
        output.append(line)
        if not text:
            continue
        if HEADER.match(text):
            if text.startswith("LayerCount"):
                layer_count = int(text.split()[1])
            continue
        match = re.match(r"^(END )?DensityModel (\d+)$", text)
        if match:
            model = None if match.group(1) else match.group(2)
            section = None
            continue
        if model is None:
            errors.append(f"{where} lies outside a density model: {text}")
            continue
        match = SECTION.match(text)
        if match:
            section = (int(match.group(1)), match.group(2))
            table = None
            continue
        match = TABLE.match(text)
        if match and section:
            metal = int(match.group(1) or match.group(4))
            kind = match.group(2) or "OVERUNDER"
            if (metal, kind) != section:
                errors.append(f"{where} is a table of another section than Metal {section[0]} {section[1]}")
            table = text
            if kind != "RESOVER" and metal in levels:
                counts["capacitance tables of M1 to M7"] += 1
            continue
        if section and WIDTH.match(text):
            continue
        match = DIST.match(text)
        if match and table:
            rows_left = int(match.group(1))
            continue
        if text == "END DIST" and table:
            continue
        errors.append(f"{where} cannot be parsed: {text}")
    if rows_left:
        errors.append(f"{path.name} ends inside a DIST table")
    if layer_count is None:
        errors.append(f"{path.name} gives no LayerCount")
    elif layer_count != len(layer_names):
        errors.append(f"{path.name} has {layer_count} layers, the technology LEF {len(layer_names)} routing layers")
    for name in SCALED_LAYERS:
        if name not in layer_names:
            errors.append(f"routing layer {name} is not in the technology LEF")
    for level, name in levels.items():
        if per_level[level] == 0:
            errors.append(f"{path.name} has no capacitance rows for Metal {level} ({name})")
    if errors:
        raise KitError("\n".join(errors))
    return "\n".join(output) + "\n", counts, per_level, levels


# SUMMARY
def summary(platform, views, lefs, libraries, layers, wire_estimates, kept, rule_counts, per_level, levels):
    flavours = sorted({CELL_NAME.match(name).group("flavour") for name in views})
    lines = ["# Kit update", "",
             f"Wire capacitance on {SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]} is scaled by {CAP_SCALE}. Resistances, "
             "vias and the layers above M7 are unchanged.", "",
             "## banned_cells.txt", "",
             f"{len(views)} cells: {len(BANNED_BASES)} base names in {len(flavours)} flavours "
             f"({', '.join(flavours)}).",
             f"Read {len(lefs)} cell LEFs and {len(libraries)} Liberty files:"]
    lines += [f"- {relative(path, platform)}" for path in lefs + libraries]
    lines += ["", "| cell | LEFs | Liberty files |", "| --- | --- | --- |"]
    for name in sorted(views):
        lef_count = sum(1 for view in views[name] if view.endswith(".lef"))
        lines.append(f"| {name} | {lef_count} | {len(views[name]) - lef_count} |")
    lines += ["", "## setRC.tcl", "",
              f"{len(layers)} set_layer_rc and {len(wire_estimates)} set_wire_rc capacitances are scaled, and "
              f"{kept} other commands are copied. The set_wire_rc estimates average over signal and clock layers "
              "within M1 to M7, so they take the same factor.", "",
              "| layer | capacitance before | after |", "| --- | --- | --- |"]
    for layer in SCALED_LAYERS:
        before, after = layers[layer]
        lines.append(f"| {layer} | {before:.5E} | {after:.5E} |")
    for kind, before, after in wire_estimates:
        lines.append(f"| set_wire_rc {kind} | {before:.5E} | {after:.5E} |")
    lines += ["", "## rcx_patterns.rules", "",
              "Coupling and fringe columns are scaled in the OVER, UNDER, DIAGUNDER and OVER-UNDER tables of "
              "metal 1 to 7. Spacing and resistance columns, the RESOVER tables and the tables of metal 8 and "
              "above are copied.", ""]
    lines += [f"- {key}: {value}" for key, value in rule_counts.items()]
    lines += ["", "| metal | layer | rows scaled |", "| --- | --- | --- |"]
    lines += [f"| {level} | {levels[level]} | {per_level[level]} |" for level in sorted(levels)]
    return "\n".join(lines) + "\n"


def write_outputs(out, texts):
    out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        temporary = out / f".{name}.tmp"
        temporary.write_text(text)
        temporary.replace(out / name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", nargs="?", type=Path, default=ROOT / "build" / "kit")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--ban", action="append", default=[], metavar="BASE",
                        help="ban one more base name, which must match an installed cell")
    parser.add_argument("--inputs", action="store_true", help="print the kit files that are read, and stop")
    arguments = parser.parse_args()
    platform = arguments.platform.resolve()

    try:
        if arguments.inputs:
            print("\n".join(str(path) for path in inputs(platform)))
            return
        for path in inputs(platform):
            if not path.is_file():
                raise KitError(f"{path} does not exist")
        views, lefs, libraries = banned_cells(platform, BANNED_BASES + arguments.ban)
        rc_text, layers, wire_estimates, kept = scale_rc(platform / "setRC.tcl")
        layer_names = routing_layers(tech_lef(platform))
        rules_text, rule_counts, per_level, levels = scale_rules(platform / "rcx_patterns.rules", layer_names)
    except KitError as error:
        for line in str(error).splitlines():
            print(f"FAIL {line}")
        for name in OUTPUTS:
            (arguments.out / name).unlink(missing_ok=True)
        print("KIT UPDATE FAIL")
        sys.exit(1)

    texts = {
        "banned_cells.txt": "".join(f"{name}\n" for name in sorted(views)),
        "setRC.tcl": rc_text,
        "rcx_patterns.rules": rules_text,
        "summary.txt": summary(platform, views, lefs, libraries, layers, wire_estimates, kept, rule_counts,
                               per_level, levels),
    }
    write_outputs(arguments.out, texts)
    print(f"{len(views)} banned cells, {len(layers)} layer and {len(wire_estimates)} wire estimates scaled, "
          f"{rule_counts['rows in those tables']} extraction rows scaled")
    print("KIT UPDATE PASS")


main()
