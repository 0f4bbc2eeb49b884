#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

PARTITION = "pcs_lane"
TOP = "pcs_top"
PARTITION_COUNT = 8
REGISTER_FILES = {"fakeregfile_64x64": 16, "fakeregfile_128x64": 16}
CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
LIBERTY_CORNERS = ["slow", "typical", "fast"]
REPORTS = ["clocks.rpt", "clock_offsets.rpt", "hold_buffers.rpt", "decoder_latency.rpt"]

# Layer numbers of the kit's metals and cuts, for the routing-layer checks.
METAL = {f"M{index}": number for index, number in enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], start=1)}
CUT = {f"V{index}": number for index, number in enumerate([21, 25, 35, 45, 55, 65, 75, 85, 95], start=1)}
PARTITION_LAYER_LIMIT = 5

# The GDS merge writes the DEF's placement blockages on 31/0. It is no mask layer and is left for
# the chip's stream-out to drop.
NON_MASK = {(31, 0): "placement blockages of the channels"}


def expected_files():
    files = [f"{PARTITION}/{PARTITION}.gds", f"{PARTITION}/{PARTITION}.v", f"{PARTITION}/{PARTITION}.lef"]
    files += [f"{PARTITION}/{PARTITION}_{corner}.lib" for corner in LIBERTY_CORNERS]
    files += [f"{PARTITION}/{PARTITION}_{corner}.spef" for corner in CORNERS]
    files += [f"{TOP}/{TOP}.gds", f"{TOP}/{TOP}.v"]
    files += [f"{TOP}/{TOP}_{corner}.spef" for corner in CORNERS]
    files += [f"constraints/{level}.{mode}.sdc" for level in (PARTITION, TOP) for mode in MODES]
    files += ["constraints/clock_offsets.csv"]
    files += [f"reports/{name}" for name in REPORTS]
    return files


class Record:
    def __init__(self):
        self.lines = []
        self.problems = []
        self.loaded = {}

    def note(self, text):
        self.lines.append(text)

    def problem(self, text):
        self.problems.append(text)
        self.lines.append(f"FAIL {text}")

    def load(self, path, by):
        self.loaded.setdefault(path, [])
        if by not in self.loaded[path]:
            self.loaded[path].append(by)


# CONSTRAINT FILES
# Each mode's SDC reads its neighbours through $constraints; those must stand in the hand-off too.
def check_sources(handoff, record):
    outside = set()
    pending = [f"constraints/{level}.{mode}.sdc" for level in (PARTITION, TOP) for mode in MODES]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen or not os.path.isfile(os.path.join(handoff, name)):
            continue
        seen.add(name)
        with open(os.path.join(handoff, name)) as sdc:
            for line in sdc:
                match = re.match(r"\s*source\s+(\S+)", line)
                if not match:
                    continue
                target = match.group(1)
                if target.startswith("$constraints/"):
                    relative = "constraints/" + target[len("$constraints/"):]
                    if not os.path.isfile(os.path.join(handoff, relative)):
                        record.problem(f"{name} reads {relative}, which the hand-off lacks")
                    else:
                        record.load(relative, f"read by {name}")
                    pending.append(relative)
                else:
                    outside.add(target)
    for target in sorted(outside):
        state = "present" if os.path.isfile(target) else "MISSING"
        record.note(f"the constraints read {target} from outside the hand-off ({state} on this machine)")
        if state == "MISSING":
            record.problem(f"the constraints read {target}, which is missing")


# LEF
def lef_size(path, macro):
    with open(path) as lef:
        text = lef.read()
    match = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not match:
        return None, 0
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(1))
    pins = len(re.findall(r"^\s*PIN\s+", match.group(1), re.M))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


# GDS
def kit_layers(flow_home):
    layers = set()
    properties = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp")
    technology = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt")
    for path in (properties, technology):
        with open(path) as table:
            for layer, datatype in re.findall(r"\b(\d+)/(\d+)", table.read()):
                layers.add((int(layer), int(datatype)))
    return layers


def used_layers(layout, cell):
    used = {}
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def signature(layout, cell):
    own = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            own[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    return own, children


def instance_count(layout, top, name):
    cell = layout.cell(name)
    if cell is None:
        return 0
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            count += instance.size()
    return count


def layer_names(keys):
    return ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(keys))


def check_gds(handoff, flow_home, record):
    try:
        import klayout.db as db
    except ImportError:
        record.problem("KLayout's Python module is not available, so no GDS was opened")
        return
    known = kit_layers(flow_home)
    upper = {METAL[f"M{index}"] for index in range(PARTITION_LAYER_LIMIT + 1, 10)}
    upper |= {CUT[f"V{index}"] for index in range(PARTITION_LAYER_LIMIT, 10)}
    lef_path = os.path.join(handoff, PARTITION, f"{PARTITION}.lef")
    lef = lef_size(lef_path, PARTITION) if os.path.isfile(lef_path) else (None, 0)
    partition_signature = None

    for level in (PARTITION, TOP):
        name = f"{level}/{level}.gds"
        path = os.path.join(handoff, name)
        if not os.path.isfile(path):
            continue
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            record.problem(f"{name}: KLayout cannot read it ({error})")
            continue
        record.load(name, "KLayout")
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            record.problem(f"{name}: top cell {', '.join(tops) or 'none'}, not {level}")
            continue
        top = layout.top_cells()[0]
        box = top.dbbox()
        record.note(f"{name}: top cell {level}, {box.width():.2f} x {box.height():.2f} um, "
                    f"{layout.cells()} cells, database unit {layout.dbu} um")

        used = used_layers(layout, top)
        unknown = set(used) - known - set(NON_MASK)
        if unknown:
            record.problem(f"{name}: layers outside the kit's layer table: {layer_names(unknown)}")
        for key in sorted(set(used) & set(NON_MASK)):
            record.note(f"{name}: layer {key[0]}/{key[1]} holds {NON_MASK[key]}, no mask layer")
        metals = [metal for metal, number in METAL.items() if (number, 0) in used]
        record.note(f"{name}: {len(used)} layers, metals {' '.join(metals)}")

        if level == PARTITION:
            if lef[0] is None:
                record.problem(f"{name}: no SIZE of {PARTITION} in its LEF to compare with")
            elif abs(box.width() - lef[0][0]) > 0.001 or abs(box.height() - lef[0][1]) > 0.001:
                record.problem(f"{name}: {box.width()} x {box.height()} um, but its LEF gives {lef[0][0]} x {lef[0][1]} um")
            else:
                record.note(f"{name}: outline equal to the LEF abstract's SIZE, which has {lef[1]} pins")
            above = [key for key in used if key[0] in upper]
            if above:
                record.problem(f"{name}: shapes above M{PARTITION_LAYER_LIMIT} on {layer_names(above)}")
            else:
                record.note(f"{name}: no shapes above M{PARTITION_LAYER_LIMIT}")
            partition_signature = signature(layout, top)
            continue

        inner = layout.cell(PARTITION)
        count = instance_count(layout, top, PARTITION)
        if inner is None or count != PARTITION_COUNT:
            record.problem(f"{name}: {count} instances of {PARTITION} in {TOP}, not {PARTITION_COUNT}")
        elif inner.is_empty() or inner.child_cells() == 0:
            record.problem(f"{name}: the {PARTITION} cell is empty, so the partition was not merged")
        else:
            record.note(f"{name}: {count} instances of {PARTITION}, cell {inner.dbbox().width():.2f} x "
                        f"{inner.dbbox().height():.2f} um")
            if partition_signature is None:
                record.problem(f"{name}: no partition GDS to compare its {PARTITION} cell with")
            elif signature(layout, inner) != partition_signature:
                record.problem(f"{name}: its {PARTITION} cell differs from {PARTITION}/{PARTITION}.gds")
            else:
                record.note(f"{name}: its {PARTITION} cell has the shapes and instances of {PARTITION}/{PARTITION}.gds")
        for macro, wanted in REGISTER_FILES.items():
            found = instance_count(layout, top, macro)
            if found != wanted:
                record.problem(f"{name}: {found} instances of {macro}, not {wanted}")
            else:
                cell = layout.cell(macro)
                content = "empty, for the chip's own memory" if cell.is_empty() else "with layout"
                record.note(f"{name}: {found} instances of {macro}, {content}")
        for metal in ("M8", "M9"):
            if (METAL[metal], 0) not in used:
                record.problem(f"{name}: no {metal} shapes, so the supply mesh is missing")
        if (METAL["M9"], 251) not in used:
            record.problem(f"{name}: no M9 pin shapes for the supply")


# TIMER
def timer_sessions(handoff):
    sessions = []
    for level in (PARTITION, TOP):
        for corner in CORNERS:
            for mode in MODES:
                sessions.append((level, corner, mode, True))
    # The typical view has no parasitics of its own; the top is linked with it once.
    sessions.append((TOP, "typical", "func", False))
    return sessions


def run_timer(handoff, timer, work, record):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.tcl")
    kit_lefs = os.environ.get("HANDOFF_KIT_LEFS", "")
    for level, corner, mode, with_spef in timer_sessions(handoff):
        libraries = os.environ.get(f"HANDOFF_{corner.upper()}_LIBS", "")
        if not libraries.split():
            record.problem(f"no kit libraries for the {corner} corner")
            continue
        environment = dict(os.environ)
        environment.update({
            "LEVEL": level, "CORNER": corner, "MODE": mode, "KIT_LIBS": libraries,
            "KIT_LEFS": kit_lefs if level == TOP else "",
            "NETLIST": os.path.join(handoff, level, f"{level}.v"),
            "SDC_FILE": os.path.join(handoff, "constraints", f"{level}.{mode}.sdc"),
            "SPEF_FILE": os.path.join(handoff, level, f"{level}_{corner}.spef") if with_spef else "",
            "PARTITION_LEF": os.path.join(handoff, PARTITION, f"{PARTITION}.lef") if level == TOP else "",
            "PARTITION_LIB": os.path.join(handoff, PARTITION, f"{PARTITION}_{corner}.lib") if level == TOP else "",
        })
        log_path = os.path.join(work, f"{level}_{mode}_{corner}.log")
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(timer) + [script], env=environment, stdout=log, stderr=subprocess.STDOUT)
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log if line.startswith("LOAD ")]
        session = f"timer {level} {mode} {corner}"
        for line in lines:
            match = re.match(r"LOAD (partition LEF|partition Liberty|netlist|SPEF, \w+ corner|SDC, \w+ mode) (\S+)$", line)
            if match:
                path = os.path.relpath(match.group(2), handoff)
                record.load(path, "timer")
        facts = [line[5:] for line in lines if re.match(r"LOAD (linked|annotation|checks|setup)", line)]
        record.note(f"{session}: " + "; ".join(facts) if facts else f"{session}: nothing loaded")
        failures = [line[5:] for line in lines if line.startswith(("LOAD FAIL", "LOAD MISSING"))]
        if result.returncode != 0 or f"LOAD PASS {level} {mode} {corner}" not in lines:
            reason = failures[0] if failures else f"exit {result.returncode}, see {os.path.relpath(log_path, handoff)}"
            record.problem(f"{session}: {reason}")


def write_record(path, handoff, commit, record):
    lines = ["Hand-off load check", "===================", f"folder {handoff}", f"checkout: commit {commit}", ""]
    lines.append("FILES")
    for name in expected_files():
        full = os.path.join(handoff, name)
        if not os.path.isfile(full):
            lines.append(f"  missing     {name}")
            continue
        size = os.path.getsize(full) / 1e6
        by = record.loaded.get(name)
        if by:
            lines.append(f"  loaded      {name} ({size:.1f} MB) by {', '.join(by)}")
        else:
            lines.append(f"  not loaded  {name} ({size:.1f} MB), present only")
    lines.append("")
    lines.append("FINDINGS")
    lines.extend(f"  {line}" for line in record.lines)
    lines.append("")
    if record.problems:
        count = len(record.problems)
        lines.append(f"RESULT: FAIL, {count} problem{'s' if count > 1 else ''}")
    else:
        lines.append("RESULT: PASS")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return lines


def check(args):
    handoff = os.path.abspath(args.handoff)
    record = Record()
    for name in expected_files():
        if not os.path.isfile(os.path.join(handoff, name)):
            record.problem(f"missing {name}")
        elif os.path.getsize(os.path.join(handoff, name)) == 0:
            record.problem(f"empty {name}")
    check_sources(handoff, record)
    check_gds(handoff, os.environ["FLOW_HOME"], record)
    work = os.path.join(handoff, "load")
    os.makedirs(work, exist_ok=True)
    run_timer(handoff, args.timer, work, record)
    lines = write_record(os.path.join(handoff, "LOAD.txt"), handoff, args.commit, record)
    print("\n".join(lines))
    return 1 if record.problems else 0


# BAD INPUTS
# A case names files to leave out of a linked copy of the hand-off folder, or to replace by another
# of its files, and the finding that the check must then report.
def prepare(args):
    with open(args.case) as case_file:
        case = json.load(case_file)
    source = os.path.abspath(args.handoff)
    target = os.path.abspath(args.target)
    if os.path.exists(target):
        shutil.rmtree(target)
    removed = set(case.get("remove", []))
    replaced = case.get("replace", {})
    for folder, _, files in os.walk(source):
        relative_folder = os.path.relpath(folder, source)
        if relative_folder.split(os.sep)[0] == "load":
            continue
        for name in files:
            relative = os.path.normpath(os.path.join(relative_folder, name))
            if relative == "LOAD.txt" or relative in removed:
                continue
            origin = os.path.join(source, replaced.get(relative, relative))
            os.makedirs(os.path.join(target, relative_folder), exist_ok=True)
            os.symlink(origin, os.path.join(target, relative))
    print(case["finding"])
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--handoff", required=True)
    checker.add_argument("--timer", required=True)
    checker.add_argument("--commit", required=True)
    preparer = commands.add_parser("prepare")
    preparer.add_argument("--handoff", required=True)
    preparer.add_argument("--case", required=True)
    preparer.add_argument("--target", required=True)
    args = parser.parse_args()
    return check(args) if args.command == "check" else prepare(args)


if __name__ == "__main__":
    sys.exit(main())
