#!/usr/bin/env python3
"""Hold a placed DEF and its flow settings to the floorplan and scan targets of its level."""
import argparse
import fnmatch
import glob
import os
import re
import sys

# TARGETS
LEVELS = {
    "pcs_lane": {
        "aspect": 2.0,                       # height over width
        "utilization": (0.50, 0.68),         # placed cells over core, plan 58% before repair
        "pin_layers": {"M3", "M5"},
        "max_layer": "M5",
        "south": ["pma_rx_data*", "pma_tx_data*", "serdes_*", "rx_clk", "rx_rst_n", "tx_clk", "tx_rst_n"],
        "west": [],
        "chains": 6,
        "chain_limit": 1500,
        "macros": {},
    },
    "pcs_top": {
        "aspect": 0.4,
        "utilization": (0.30, 0.80),
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "max_layer": "M7",
        "south": ["pma_*", "rx_clk_*", "rx_rst_n_*", "tx_clk_*", "tx_rst_n_*", "serdes_*"],
        "west": ["apb_*", "core_clk", "core_rst_n", "scan_*", "test_mode"],
        "chains": 5,
        "chain_limit": 1500,
        "macros": {"pcs_lane": {"R0"}, "fakeregfile_*": {"R0", "MY"}},
        "halo_um": 2.0,
    },
}
TOLERANCE = 0.02


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / design["units"] for v in die.groups())
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    design["rows"] = [tuple(int(v) for v in row) for row in rows]
    for section, body in re.findall(r"^(COMPONENTS|PINS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        for entry in body.split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            if section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
                design["components"][name] = {
                    "master": words[2],
                    "place": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                    "orient": placed.group(4) if placed else None,
                }
            elif section == "PINS":
                layer = re.search(r"\+ LAYER (\S+)", entry)
                placed = re.search(r"\+ (PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                design["pins"][name] = {
                    "layer": layer.group(1) if layer else None,
                    "place": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                }
            else:
                design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return design


def unescape(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(unescape(name).split("[")[0], pattern) or fnmatch.fnmatchcase(unescape(name), pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, beside the kit's")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    level = settings.get("DESIGN_NAME")
    target = LEVELS[level]
    design = read_def(arguments.def_file)
    units = design["units"]
    failures = []

    # SETTINGS
    if settings.get("MAX_ROUTING_LAYER") != target["max_layer"]:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {target['max_layer']}")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        failures.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    if settings.get("SCAN_CHAINS") != str(target["chains"]):
        failures.append(f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, not {target['chains']}")
    if int(settings.get("SCAN_CHAIN_MAX", "0")) > target["chain_limit"]:
        failures.append(f"SCAN_CHAIN_MAX is {settings.get('SCAN_CHAIN_MAX')}, above {target['chain_limit']}")

    # OUTLINE
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if abs(height / width - target["aspect"]) > TOLERANCE * target["aspect"]:
        failures.append(f"die {width:.2f} x {height:.2f} um is {height / width:.3f} high over wide, not {target['aspect']}")

    # UTILIZATION
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(platform, "fakeregfile_*.lef")) + arguments.lef
    sizes = read_lef_sizes(lefs)
    row_height = 0.270
    core = 0.0
    if design["rows"]:
        left = min(row[0] for row in design["rows"]) / units
        bottom = min(row[1] for row in design["rows"]) / units
        right = max(row[0] + row[2] * row[4] for row in design["rows"]) / units
        top = max(row[1] for row in design["rows"]) / units + row_height
        core = (right - left) * (top - bottom)
    area = 0.0
    macros = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            failures.append(f"{unescape(name)}: no LEF size for {master}")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        area += w * h
        if not master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("R", "L", "SL"))):
            macros.append((name, component, w, h))
        if component["place"] is None:
            failures.append(f"{unescape(name)} is not placed")
    if settings.get("CORE_AREA"):
        cx0, cy0, cx1, cy1 = (float(v) for v in settings["CORE_AREA"].split())
        core = (cx1 - cx0) * (cy1 - cy0)
    core_area = core if core else width * height
    utilization = area / core_area
    low, high = target["utilization"]
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.3f} lies outside {low}..{high}")

    # MACROS AND KEEP-OUTS
    halo = target.get("halo_um", 0.0)
    boxes = []
    for name, component, w, h in macros:
        allowed = next((orients for pattern, orients in target["macros"].items() if fnmatch.fnmatchcase(component["master"], pattern)), None)
        if allowed is None:
            failures.append(f"macro {unescape(name)} ({component['master']}) is not planned at {level}")
        elif component["orient"] not in {"N" if o == "R0" else "FN" if o == "MY" else o for o in allowed}:
            failures.append(f"macro {unescape(name)} has orientation {component['orient']}")
        x, y = (v / units for v in component["place"])
        boxes.append((x - halo, y - halo, x + w + halo, y + h + halo, name))
    for name, component in design["components"].items():
        if component["place"] is None or component["master"] not in sizes or component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if any(component["master"] == m[1]["master"] for m in macros):
            continue
        x, y = (v / units for v in component["place"])
        for bx0, by0, bx1, by1, macro in boxes:
            if bx0 < x < bx1 and by0 < y < by1:
                failures.append(f"{unescape(name)} sits in the keep-out of {unescape(macro)}")
                break

    # PINS
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            failures.append(f"pin {unescape(name)} is not placed")
            continue
        x, y = (v / units for v in pin["place"])
        side = min((abs(y - y0), "south"), (abs(y1 - y), "north"), (abs(x - x0), "west"), (abs(x1 - x), "east"))[1]
        wanted = "south" if matches(name, target["south"]) else "west" if matches(name, target["west"]) else "north"
        if name in ("VDD", "VSS"):
            continue
        if side != wanted:
            failures.append(f"pin {unescape(name)} is on the {side} edge, not {wanted}")
        if pin["layer"] not in target["pin_layers"]:
            failures.append(f"pin {unescape(name)} is on {pin['layer']}")

    # SCAN CHAINS
    # Follow each chain from its scan_in port through SI pins (and lockup latches) to a scan_out port.
    drives = {}
    for net, connections in design["nets"].items():
        sources = [(inst, pin) for inst, pin in connections if (inst == "PIN" and unescape(pin).startswith("scan_in")) or pin in ("QN", "Q", "Y")]
        for source in sources:
            drives[source] = connections
    def next_link(connections, seen):
        # Search the net and the buffers behind it for the one scan input, latch or port it feeds.
        stack = [connections]
        while stack:
            net = stack.pop()
            for other, other_pin in net:
                master = design["components"].get(other, {}).get("master", "")
                if other == "PIN" and unescape(other_pin).startswith("scan_out"):
                    return "end", None
                if other in seen:
                    continue
                if unescape(other_pin).startswith("scan_in") and any(other == m[0] for m in macros):
                    return "partition", None
                if other_pin == "SI":
                    return "flop", (other, "QN")
                if other_pin == "D" and master.startswith("DLL"):
                    return "latch", (other, "Q")
                if other_pin == "A" and master.startswith(("BUF", "INV", "HB")) and (other, "Y") in drives:
                    seen.add(other)
                    stack.append(drives[(other, "Y")])
        return None, None

    chains = 0
    for (inst, pin), connections in list(drives.items()):
        if inst != "PIN":
            continue
        length = 0
        seen = set()
        current = connections
        ended = False
        while current is not None:
            kind, step = next_link(current, seen)
            if kind == "partition":
                break
            if kind == "end":
                ended = True
                break
            if kind is None:
                break
            if kind == "flop":
                length += 1
            seen.add(step[0])
            current = drives.get(step)
        if kind == "partition" and length == 0:
            continue
        if not ended:
            failures.append(f"chain from {unescape(pin)} does not reach a scan_out port")
        if length > target["chain_limit"]:
            failures.append(f"chain from {unescape(pin)} has {length} flops")
        chains += 1
        print(f"chain {unescape(pin)}: {length} flops")
    if chains != target["chains"]:
        failures.append(f"{chains} scan chains, not {target['chains']}")

    print(f"{level}: die {width:.2f} x {height:.2f} um, utilization {utilization:.3f}, {len(macros)} macros, {len(design['pins'])} pins")
    for failure in failures[:50]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"{len(failures)} failures")
        return 1
    print("floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
