#!/usr/bin/env python3
"""Hold a routed DEF to the outline, utilization, channel and routing-layer targets of its level."""
import argparse
import glob
import os
import re
import sys

from check_floorplan import LEVELS, TOLERANCE, read_config

# LAYERS
# Signal wires stop at the level's top routing layer. Supply wires stand only where the plan puts
# them: rails and M5 straps in the partition; at the top, rails and M5 straps for its own rows, M6
# straps over the partitions, M7 straps that join M6 to the mesh, and the M8/M9 mesh. Vias of the grid
# are not judged, since every stack between two allowed layers passes the ones between.
METALS = [f"M{index}" for index in range(1, 10)]
POWER_LAYERS = {
    "pcs_lane": {"M1", "M2", "M5"},
    "pcs_top": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
}
POWER_REQUIRED = {
    "pcs_lane": set(),
    "pcs_top": {"M8", "M9"},
}
CHANNEL_LIMIT_UM = 12.0
PARTITION = "pcs_lane"
PARTITION_COUNT = 8
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
KNOWN_WORDS = {";", "+", "MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "USE", "SIGNAL", "CLOCK",
               "POWER", "GROUND", "ANALOG", "RESET", "SCAN", "TIEOFF", "SOURCE", "NETLIST", "DIST", "USER",
               "TEST", "TIMING", "WEIGHT", "NONDEFAULTRULE", "FIXEDBUMP", "PROPERTY"}


def read_lef(paths):
    """Size and class of every macro, and the metal layers of every via."""
    macros, vias = {}, {}
    for path in paths:
        macro = via = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, via = words[1], None
                macros[macro] = {"size": None, "class": ""}
            elif words[0] == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = set()
            elif words[0] == "END" and len(words) >= 2 and words[1] in (macro, via):
                macro = via = None
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                macros[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif via and words[0] == "LAYER" and len(words) >= 2 and words[1] in METALS:
                vias[via].add(words[1])
    return macros, vias


def sections(path):
    """Yields (section, statement) for each statement of the sections that the checks read."""
    wanted = {"VIAS", "COMPONENTS", "SPECIALNETS", "NETS"}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted and len(words) >= 2:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                statement = []
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def header(path):
    text = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith(("COMPONENTS", "VIAS", "NETS", "SPECIALNETS")):
                break
            text += line
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        return None, None
    scale = int(units.group(1))
    return scale, tuple(int(value) / scale for value in die.groups())


def wire_layers(words, vias, failures, net):
    """Metal layers that one net's routing statement touches, with wire length by layer in DBU."""
    layers, lengths = set(), {}
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in WIRE_KEYWORDS and index + 1 < len(words):
            layer = words[index + 1]
            layers.add(layer)
            last = None
            index += 2
            continue
        if word == "(" and layer:
            close = words.index(")", index)
            point = words[index + 1:close]
            if len(point) >= 2:
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            index = close + 1
            continue
        if word == "RECT" and layer:
            index = words.index(")", index) + 1
            continue
        if layer and word in vias:
            layers.update(vias[word])
        elif layer and word not in KNOWN_WORDS and not re.fullmatch(r"-?\d+", word):
            failures.append(f"net {net}: unknown via or word {word}")
        index += 1
    return layers, lengths


def supply_wires(words):
    """Layers of a supply net's wires. Vias and the DRCFILL patches around via stacks are passed by."""
    layers = set()
    starts = [index for index, word in enumerate(words) if word in WIRE_KEYWORDS | {"RECT", "POLYGON"}]
    for start, end in zip(starts, starts[1:] + [len(words)]):
        element = words[start:end]
        if len(element) < 2 or element[1] not in METALS:
            continue
        shape = element[element.index("SHAPE") + 1] if "SHAPE" in element else ""
        points = element.count("(")
        if shape == "DRCFILL":
            continue
        if element[0] in ("RECT", "POLYGON") or points >= 2:
            layers.add(element[1])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, beside the kit's")
    arguments = parser.parse_args()

    failures = []
    for path in [arguments.def_file, arguments.config] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL: missing input {path}")
            return 1
    settings = read_config(arguments.config)
    level = settings.get("DESIGN_NAME")
    if level not in LEVELS:
        print(f"FAIL: no targets for level {level}")
        return 1
    target = LEVELS[level]

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(platform, "fakeregfile_*.lef"))
    macros, vias = read_lef(lefs + arguments.lef)

    scale, die = header(arguments.def_file)
    if scale is None:
        print("FAIL: the DEF has no units or die area")
        return 1

    # DEF STATEMENTS
    components = {}
    signal_layers, signal_lengths, power_layers = {}, {}, {}
    for section, words in sections(arguments.def_file):
        if words[0] != "-" or len(words) < 3:
            failures.append(f"unparsed {section} statement: {' '.join(words[:8])}")
            continue
        name = words[1]
        if section == "VIAS":
            vias[name] = {word for word in words if word in METALS}
        elif section == "COMPONENTS":
            text = " ".join(words)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            components[name] = (words[2], (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None)
        elif section == "SPECIALNETS":
            for layer in supply_wires(words):
                power_layers.setdefault(layer, set()).add(name)
        else:
            layers, lengths = wire_layers(words, vias, failures, name)
            for layer in layers:
                signal_layers.setdefault(layer, set()).add(name)
            for layer, length in lengths.items():
                signal_lengths[layer] = signal_lengths.get(layer, 0) + length

    # OUTLINE
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    verdict = "PASS" if abs(aspect - target["aspect"]) <= TOLERANCE * target["aspect"] else "FAIL"
    print(f"FIGURE die_height_over_width {aspect:.4f} limit {target['aspect']} (+-{TOLERANCE:.0%}) {verdict}")
    if verdict == "FAIL":
        failures.append(f"die {width:.2f} x {height:.2f} um")

    # UTILIZATION
    # Standard-cell area without fill and decap cells (tap cells counted, as at placement) over the
    # core area of the flow's settings. The plan gives 58% without a tolerance, so the window is the
    # placement check's, which leaves room for clock buffers and the 8% hold budget.
    if level == "pcs_lane":
        core = [float(value) for value in settings.get("CORE_AREA", "").split()]
        if len(core) != 4:
            failures.append("CORE_AREA is not set in the flow settings")
        else:
            area = 0.0
            for name, (master, place) in components.items():
                cell = macros.get(master)
                if cell is None or cell["size"] is None:
                    failures.append(f"{name}: no LEF size for {master}")
                    continue
                if cell["class"].startswith("CORE SPACER"):
                    continue
                area += cell["size"][0] * cell["size"][1]
            utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
            low, high = target["utilization"]
            verdict = "PASS" if low <= utilization <= high else "FAIL"
            print(f"FIGURE utilization {utilization:.4f} limit {low}..{high} (plan 0.58) {verdict}")
            if verdict == "FAIL":
                failures.append(f"utilization {utilization:.3f}")

    # CHANNELS
    if level == "pcs_top":
        size = macros.get(PARTITION, {}).get("size")
        partitions = sorted((place, name) for name, (master, place) in components.items() if master == PARTITION and place)
        if size is None:
            failures.append(f"no LEF size for {PARTITION}")
        elif len(partitions) != PARTITION_COUNT:
            failures.append(f"{len(partitions)} placed partitions, not {PARTITION_COUNT}")
        else:
            if len({place[1] for place, name in partitions}) != 1:
                failures.append("the partitions do not stand in one row")
            gaps = [partitions[index + 1][0][0] - (partitions[index][0][0] + size[0]) for index in range(len(partitions) - 1)]
            widest = max(gaps)
            verdict = "PASS" if 0 <= min(gaps) and widest <= CHANNEL_LIMIT_UM else "FAIL"
            print(f"FIGURE channel_max_um {widest:.2f} limit {CHANNEL_LIMIT_UM} {verdict}")
            if verdict == "FAIL":
                failures.append(f"channels of {min(gaps):.2f} to {widest:.2f} um")

    # SIGNAL LAYERS
    allowed = METALS[:METALS.index(target["max_layer"]) + 1]
    for layer in METALS:
        if layer in signal_lengths or layer in signal_layers:
            print(f"signal {layer}: {len(signal_layers.get(layer, ()))} nets, {signal_lengths.get(layer, 0) / scale:.0f} um of wire")
    above = sorted({net for layer, nets in signal_layers.items() if layer not in allowed for net in nets})
    unknown = sorted(layer for layer in signal_layers if layer not in METALS)
    print(f"FIGURE signal_nets_above_{target['max_layer']} {len(above)} limit 0 {'PASS' if not above else 'FAIL'}")
    if above:
        failures.append(f"{len(above)} signal nets use layers above {target['max_layer']}, e.g. {above[0]}")
    if unknown:
        failures.append(f"signal wires on unknown layers {unknown}")
    if not signal_layers:
        failures.append("the DEF holds no routed signal wire")

    # SUPPLY LAYERS
    for layer in METALS:
        if layer in power_layers:
            print(f"supply {layer}: {', '.join(sorted(power_layers[layer]))}")
    stray = sorted(layer for layer in power_layers if layer not in POWER_LAYERS[level])
    print(f"FIGURE supply_layers_outside_plan {len(stray)} limit 0 {'PASS' if not stray else 'FAIL'}")
    if stray:
        failures.append(f"supply wires on {', '.join(stray)}, which the plan does not give to the grid")
    missing = sorted(POWER_REQUIRED[level] - set(power_layers))
    if missing:
        failures.append(f"no supply wires on {', '.join(missing)}")
    if not power_layers:
        failures.append("the DEF holds no supply wires")

    for failure in failures[:50]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"{level}: {len(failures)} failures")
        return 1
    print(f"{level}: routed outline and layers meet the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
