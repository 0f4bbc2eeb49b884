#!/usr/bin/env python3
import argparse
import csv
import datetime
import os
import re
import sys

LEVELS = ["pcs_lane", "pcs_top"]
CORNERS = ["slow", "fast"]
FINISH = re.compile(r"^REPORT (PASS|FAIL): (.*?)(, \d+ failures)?$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+) limit (.+) (PASS|FAIL|REPORTED)$")
CLOCK_LINE = re.compile(r"^(\S+): (\d+) sinks \((\d+) of them partition pins\), insertion (\S+) to (\S+) ps, "
                        r"skew outside offsets (\S+) ps$")


class Unmade(Exception):
    pass


def read_log(path):
    if not os.path.isfile(path):
        raise Unmade(f"missing log {path}")
    with open(path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    finished = [FINISH.match(line) for line in lines]
    finished = [match for match in finished if match and (match.group(1) == "PASS" or match.group(3))]
    if not finished:
        raise Unmade(f"{path} ends without its verdict")
    return lines, finished[-1].group(1)


def stage_line(lines):
    for line in lines:
        if line.startswith("stage "):
            return re.sub(r", corner \w+", "", line)
    return "stage not given"


# CLOCKS
def clock_report(logs):
    out = ["Clock insertion and skew", ""]
    out.append("Insertion is the late rising arrival from the clock's source pin to every flop, SRAM and")
    out.append("partition sink (a partition pin counts with the partition's own tree), skew the spread of")
    out.append("those arrivals with every scheduled offset taken off. The limits are the specification's:")
    out.append("insertion at most 595 ps and skew at most 100 ps for core_clk and the lane clocks.")
    out.append("apb_clk has no such limit and is listed for information.")
    misses = 0
    for level in LEVELS:
        rows = {}
        out.append("")
        for corner in CORNERS:
            lines, verdict = read_log(os.path.join(logs, level, f"clocks_{corner}.log"))
            figures = {}
            for line in lines:
                match = FIGURE.match(line)
                if match:
                    figures[match.group(1)] = match
            for line in lines:
                match = CLOCK_LINE.match(line)
                if not match:
                    continue
                clock = match.group(1)
                insertion = figures.get(f"{clock}_insertion_max_ps_{corner}")
                skew = figures.get(f"{clock}_skew_ps_{corner}")
                row = rows.setdefault(clock, {})
                row[corner] = (match, insertion, skew)
            out.append(f"{level}, {corner} corner: {stage_line(lines)}, verdict {verdict}")
        out.append("")
        out.append(f"{'clock':<10} {'corner':<6} {'sinks':>6} {'min_ps':>7} {'max_ps':>7} {'limit':>6} "
                   f"{'skew_ps':>7} {'limit':>6}  verdict")
        for clock in sorted(rows):
            for corner in CORNERS:
                if corner not in rows[clock]:
                    out.append(f"{clock:<10} {corner:<6} not measured")
                    misses += 1
                    continue
                match, insertion, skew = rows[clock][corner]
                if insertion and skew:
                    verdicts = {insertion.group(4), skew.group(4)}
                    verdict = "FAIL" if "FAIL" in verdicts else "REPORTED" if verdicts == {"REPORTED"} else "PASS"
                    misses += verdict == "FAIL"
                    limits = (insertion.group(3), skew.group(3))
                else:
                    verdict = "no limit"
                    limits = ("-", "-")
                out.append(f"{clock:<10} {corner:<6} {match.group(2):>6} {match.group(4):>7} {match.group(5):>7} "
                           f"{limits[0]:>6} {match.group(6):>7} {limits[1]:>6}  {verdict}")
    return out, misses


# OFFSETS
def offset_rows(path, level):
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        next(reader, None)
        for number, fields in enumerate(reader, start=2):
            if fields and fields[0] == level:
                rows.append((number, fields))
    return rows


def offset_report(logs, table_path):
    out = ["Scheduled clock offsets", ""]
    out.append("Every row of the clock offset table, measured on the routed database at both corners.")
    out.append("The reference is the mean late arrival of the clock's sinks without an offset, the built")
    out.append("offset is the mean arrival of the row's pins against it, and the error is that of the")
    out.append("row's worst pin. The limits are the specification's: every offset within +-120 ps, with a")
    out.append("reason, and met within 20 ps. All values are in ps.")
    misses = 0
    for level in LEVELS:
        measured = {}
        out.append("")
        for corner in CORNERS:
            lines, verdict = read_log(os.path.join(logs, level, f"offsets_{corner}.log"))
            out.append(f"{level}, {corner} corner: {stage_line(lines)}, verdict {verdict}")
            for line in lines:
                fields = line.split(None, 12)
                if len(fields) >= 12 and fields[0] == "OFFSET" and fields[1].isdigit():
                    measured[(int(fields[1]), corner)] = fields
        rows = offset_rows(table_path, level)
        out.append("")
        out.append(f"{'line':<4} {'clock':<9} {'target':>6}  "
                   + "  ".join(f"{corner + ' reference':>14} {'arrival':>7} {'built':>6} {'error':>6}"
                               for corner in CORNERS)
                   + "  verdict")
        for number, fields in rows:
            cells = []
            verdict = "PASS"
            for corner in CORNERS:
                found = measured.get((number, corner))
                if not found:
                    cells.append(f"{'not measured':>14} {'-':>7} {'-':>6} {'-':>6}")
                    verdict = "FAIL"
                    continue
                reference, arrival, built, error, row_verdict = found[5], found[6], found[7], found[9], found[10]
                cells.append(f"{reference:>14} {arrival:>7} {built:>6} {error:>6}")
                if row_verdict not in ("PASS", "REPORTED"):
                    verdict = "FAIL"
            misses += verdict == "FAIL"
            out.append(f"{number:<4} {fields[1]:<9} {fields[3]:>6}  " + "  ".join(cells) + f"  {verdict}")
            out.append(f"     pins {fields[2]}")
            out.append(f"     reason {','.join(fields[4:]).strip() or '(none)'}")
        if not rows:
            out.append(f"no row for {level}")
    return out, misses


# HOLD BUFFERS
def hold_report(logs):
    out = ["Hold-buffer area", ""]
    out.append("Cells that hold repair inserted (named hold<N>) and every other HB* delay cell, against the")
    out.append("area of all standard cells with fill, decap, tap cells and macros left out. The limits are")
    out.append("the specification's: under 8% of cell area in the partition and under 10% at the top.")
    out.append("")
    misses = 0
    table = []
    for level in LEVELS:
        lines, verdict = read_log(os.path.join(logs, level, "hold.log"))
        rows = [line.split() for line in lines if line.startswith("HOLD ") and not line.startswith("HOLD TABLE")]
        if len(rows) != 2:
            raise Unmade(f"{level} hold log has no table")
        title = [line for line in lines if line.startswith("HOLD TABLE")][0]
        out.append(f"{level}: {title.split(', ')[1]}, verdict {verdict}")
        table.append([level] + rows[1][1:])
        misses += verdict != "PASS"
    out.append("")
    out.append(f"{'level':<9} {'cells':>6} {'hold_named':>11} {'delay_other':>11} {'hold_area':>10} "
               f"{'cell_area':>10} {'share':>7} {'limit':>7}  verdict")
    for row in table:
        out.append(f"{row[0]:<9} {row[1]:>6} {row[2]:>11} {row[3]:>11} {row[4]:>10} {row[5]:>10} "
                   f"{row[6]:>7} {row[7]:>7}  {row[8]}")
    return out, misses


# DECODER LATENCY
def decoder_report(path):
    if not os.path.isfile(path):
        raise Unmade(f"missing log {path}")
    with open(path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    figure = [line for line in lines if line.startswith("FIGURE decoder_latency_cycles ")]
    spread = [re.search(r"(\d+) to (\d+) cycles \(limit (\d+), (\d+) slices\)", line) for line in lines]
    spread = [match for match in spread if match]
    if not figure or not spread:
        raise Unmade(f"{path} gives no latency")
    latency = int(figure[-1].split()[2])
    low, high, limit, slices = (int(value) for value in spread[-1].groups())
    bench = "BENCH PASS" in lines
    verdict = "PASS" if bench and latency <= limit else "FAIL"
    out = ["Decoder latency", ""]
    out.append("Core cycles from the cycle in which a codeword's last word enters the syndrome unit to the")
    out.append("cycle in which its first corrected word leaves the corrector, over every codeword of the")
    out.append("decoder unit bench (random codewords at both rates, correctable and beyond t). The decoder")
    out.append("stands only in the partition, and the count is set by its schedule, so the RTL gives it.")
    out.append(f"The limit is the specification's for {slices} solver slices: at most {limit} cycles.")
    out.append("")
    out.extend(line for line in lines if line.startswith("codewords checked"))
    out.append("")
    out.append(f"{'level':<9} {'slices':>6} {'min':>5} {'max':>5} {'limit':>5}  bench  verdict")
    out.append(f"{'pcs_lane':<9} {slices:>6} {low:>5} {high:>5} {limit:>5}  {'pass' if bench else 'fail'}   {verdict}")
    return out, int(verdict == "FAIL")


def stamp(databases):
    lines = []
    for item in databases:
        level, path = item.split("=", 1)
        if not os.path.isfile(path):
            raise Unmade(f"missing database {path}")
        written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        lines.append(f"{level}: {path}, written {written:%Y-%m-%d %H:%M} UTC")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--decoder-log", required=True)
    parser.add_argument("--offsets", required=True)
    parser.add_argument("--database", action="append", default=[])
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--judge", choices=["limits", "written"], default="limits")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    makers = {
        "clocks.rpt": lambda: clock_report(args.logs),
        "clock_offsets.rpt": lambda: offset_report(args.logs, args.offsets),
        "hold_buffers.rpt": lambda: hold_report(args.logs),
        "decoder_latency.rpt": lambda: decoder_report(args.decoder_log),
    }
    try:
        source = [f"checkout: commit {args.commit}"] + stamp(args.database)
    except Unmade as error:
        print(f"ACCEPTANCE UNMADE: {error}")
        return 2
    unmade = 0
    missed = 0
    for name, maker in makers.items():
        path = os.path.join(args.out, name)
        try:
            body, misses = maker()
        except (Unmade, OSError) as error:
            unmade += 1
            if os.path.exists(path):
                os.remove(path)
            print(f"ACCEPTANCE UNMADE: {name}: {error}")
            continue
        verdict = "PASS" if misses == 0 else f"FAIL, {misses} missed"
        with open(path, "w") as report:
            report.write("\n".join([body[0], "=" * len(body[0])] + source + body[1:] + ["", f"RESULT: {verdict}", ""]))
        missed += misses > 0
        print(f"ACCEPTANCE {name}: {verdict}")
    if unmade:
        return 2
    if missed and args.judge == "limits":
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
