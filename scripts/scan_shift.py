#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

CHAIN_LIMIT = 1500
FLUSH_CYCLES = 1600           # longer than any legal chain
PATTERN_BITS = 64
PARTITION_COPIES = 8
SCAN_PERIOD_NS = 5.0          # scan_clk at 200 MHz

# NETLIST READER
# Flat structural Verilog as the router writes it: declarations, assigns and cell instances, with
# bit selects and concatenations on instance pins.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def expect(token):
        found = take()
        if found != token:
            raise SyntaxError(f"{path}: expected '{token}' but found '{found}' at token {position}")

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise SyntaxError(f"{path}: bad concatenation near token {position}")
        if "'" in token:
            width, value = token.split("'")
            return [f"const:{token}"] * int(width)
        name = name_of(token)
        if peek() == "[":
            take()
            index = int(take())
            if peek() == ":":
                take()
                low = int(take())
                expect("]")
                step = -1 if index >= low else 1
                return [f"{name}[{bit}]" for bit in range(index, low + step, step)]
            expect("]")
            return [f"{name}[{index}]"]
        return module.bits(name)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        if peek() == "(":
            take()
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(name_of(token))
            take()
        expect(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                declared = None
                names = []
                while peek() != ";":
                    word = take()
                    if word == "[":
                        msb = int(take())
                        expect(":")
                        lsb = int(take())
                        expect("]")
                        declared = (msb, lsb)
                    elif word != ",":
                        names.append(name_of(word))
                take()
                for name in names:
                    if declared:
                        module.ranges[name] = declared
                    if token != "wire":
                        module.direction[name] = token
            elif token == "assign":
                target = expression(module)
                expect("=")
                source = expression(module)
                expect(";")
                module.assigns.append((target, source))
            else:
                cell = name_of(token)
                instance = name_of(take())
                pins = {}
                expect("(")
                while peek() != ")":
                    word = take()
                    if word == ",":
                        continue
                    if word != ".":
                        raise SyntaxError(f"{path}: unnamed connection on {instance}")
                    pin = name_of(take())
                    expect("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    expect(")")
                take()
                expect(";")
                module.instances.append((cell, instance, pins))
    return modules


# CHAIN TRACE
# From a scan input, the walk passes buffers, inverters and assigns to the next chain element:
# a scan flop's SI, a lockup latch's D, a partition's scan input or a scan output port. Exactly one
# element must be found at every step.
def cell_kind(cell):
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    # CKINVDC cells are inverters too; the routed repair of run pcs_top 31 put a pair of them on a
    # partition's scan output.
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith("SDF"):
        return "flop"
    if re.match(r"D[HL]Lx", cell):
        return "latch"
    return "other"


class Tracer:
    def __init__(self, modules, name, partitions):
        self.module = modules[name]
        self.partitions = partitions
        self.loads = {}
        self.aliases = {}
        for cell, instance, pins in self.module.instances:
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell, instance, pin, offset, pins))
        for target, source in self.module.assigns:
            for lhs, rhs in zip(target, source):
                self.aliases.setdefault(rhs, []).append(lhs)

    def next_elements(self, start):
        found = []
        seen = set()
        pending = [(start, 0)]
        while pending:
            net, inversion = pending.pop()
            if net in seen or net.startswith("const:"):
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inversion, None))
            for lhs in self.aliases.get(net, []):
                pending.append((lhs, inversion))
            for cell, instance, pin, offset, pins in self.loads.get(net, []):
                kind = cell_kind(cell)
                if kind in ("buffer", "inverter") and pin == "A":
                    for output in pins.get("Y", []):
                        pending.append((output, inversion ^ (kind == "inverter")))
                elif kind == "flop" and pin == "SI":
                    found.append(("flop", instance, inversion, pins))
                elif kind == "latch" and pin == "D" and "scan_lockup" in instance:
                    found.append(("latch", instance, inversion, pins))
                elif cell in self.partitions and pin == "scan_in":
                    width = len(pins[pin])
                    found.append(("partition", instance, inversion, (cell, width - 1 - offset, pins)))
                elif cell in self.partitions and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("partition", instance, inversion, (cell, int(pin[8:-1]), pins)))
        return found

    def trace(self, port):
        net = f"scan_in[{port}]"
        chain = {"flops": 0, "inversion": 0, "lockups": 0, "members": [], "partitions": [], "error": None}
        visited = set()
        while True:
            found = self.next_elements(net)
            if len(found) != 1:
                where = chain["members"][-1] if chain["members"] else f"scan_in[{port}]"
                names = ", ".join(element[1] for element in found) or "nothing"
                chain["error"] = f"after {where} the chain reaches {names}"
                return chain
            kind, name, inversion, detail = found[0]
            chain["inversion"] ^= inversion
            if kind == "port":
                if name != f"scan_out[{port}]":
                    chain["error"] = f"chain ends on {name}"
                return chain
            if name in visited:
                chain["error"] = f"chain loops at {name}"
                return chain
            visited.add(name)
            chain["members"].append(name)
            if kind == "flop":
                chain["flops"] += 1
                chain["inversion"] ^= 1
                net = detail["QN"][0] if detail.get("QN") else "unconnected"
            elif kind == "latch":
                chain["lockups"] += 1
                net = detail["Q"][0] if detail.get("Q") else "unconnected"
            else:
                cell, bit, pins = detail
                inner = self.partitions[cell][bit]
                if inner["error"]:
                    chain["error"] = f"{name}: partition chain {bit}: {inner['error']}"
                    return chain
                chain["partitions"].append((name, bit))
                chain["flops"] += inner["flops"]
                chain["inversion"] ^= inner["inversion"]
                chain["lockups"] += inner["lockups"]
                outputs = pins.get("scan_out", [])
                net = outputs[len(outputs) - 1 - bit] if len(outputs) > bit else "unconnected"
                if f"scan_out[{bit}]" in pins:
                    net = (pins[f"scan_out[{bit}]"] or ["unconnected"])[0]


def chain_count(module):
    return len(module.bits("scan_in")) if "scan_in" in module.direction else 0


def trace_all(modules, name, partitions):
    tracer = Tracer(modules, name, partitions)
    return [tracer.trace(port) for port in range(chain_count(modules[name]))]


# Top chain 6N+j runs through chain j of partition copy N; the chains after the partitions' hold
# the top's own flops only.
def check_partitions(chains, per_partition):
    for port, chain in enumerate(chains):
        if chain["error"]:
            continue
        copy, bit = divmod(port, per_partition)
        if copy < PARTITION_COPIES:
            names = [name for name, _ in chain["partitions"]]
            bits = [inner for _, inner in chain["partitions"]]
            if len(names) != 1 or not re.fullmatch(rf"g_lane\W*{copy}\W*u_lane", names[0]) or bits != [bit]:
                chain["error"] = f"expected through chain {bit} of g_lane[{copy}].u_lane, found {chain['partitions'] or 'none'}"
        elif chain["partitions"]:
            chain["error"] = f"a top chain runs through {chain['partitions']}"


# NETLIST COPY
# The kit ships cell models for RVT only; the LVT and SLVT cells have the same function, so the
# copy names them as RVT. A bad-input case edits one pin of one flop in the copy.
def copy_netlist(source, target, edit=None, chains=None):
    text = open(source).read()
    text = re.sub(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL)(\s)", r"\1R\2", text, flags=re.M)
    if edit:
        chain = chains[edit["chain"]]
        flop = chain["members"][edit["flop"] - 1]
        escaped = re.escape(f"\\{flop} " if re.search(r"[^A-Za-z0-9_]", flop) else f"{flop} ")
        match = re.search(r"\s" + escaped + r"\s*\((.*?)\);", text, flags=re.S)
        if not match:
            sys.exit(f"scan shift: flop {flop} not found in {source}")
        body = match.group(1)
        replacement = {"SE": "1'b0", "SI": ""}[edit["pin"]]
        changed, count = re.subn(r"\." + edit["pin"] + r"\([^)]*\)", f".{edit['pin']}({replacement})", body)
        if count != 1:
            sys.exit(f"scan shift: pin {edit['pin']} not found on {flop}")
        text = text[:match.start(1)] + changed + text[match.end(1):]
        print(f"scan shift: bad input, {edit['pin']} of flop {edit['flop']} of chain {edit['chain']} ({flop}) cut")
    with open(target, "w") as stream:
        stream.write(text)


# BENCH
def write_bench(path, module, chains, seed):
    generator = random.Random(seed)
    patterns = []
    for _ in range(chains):
        value = generator.getrandbits(PATTERN_BITS) | 0x3 << (PATTERN_BITS - 2)
        patterns.append(f"{PATTERN_BITS}'h{value:016x}")

    connections = []
    signals = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = len(module.bits(port))
        if port == "scan_clk":
            value = "scan_clk"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = f"{port}_unused"
            signals.append(f"  wire [{width - 1}:0] {port}_unused;")
        elif re.search(r"rst_n", port):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{{{width}{{1'b0}}}}"
        connections.append(f"    .{port} ({value})")

    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int FLUSH = {FLUSH_CYCLES};",
        f"  localparam int PATTERN = {PATTERN_BITS};",
        "  localparam int CYCLES = 2 * FLUSH + PATTERN + 1;",
        f"  localparam logic [PATTERN-1:0] PATTERNS [CHAINS] = '{{{', '.join(patterns)}}};",
        "",
        "  logic scan_clk = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] sampled [CYCLES];",
        *signals,
        "",
        f"  always #{SCAN_PERIOD_NS / 2} scan_clk = ~scan_clk;",
        "",
        "  // DESIGN IN SHIFT MODE",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // STIMULUS",
        "  // Zeros flush the chain, then a one marks the start of the chain's own pattern.",
        "  function automatic logic stimulus(int chain, int cycle);",
        "    if (cycle == FLUSH) return 1'b1;",
        "    if (cycle > FLUSH && cycle <= FLUSH + PATTERN) return PATTERNS[chain][cycle - FLUSH - 1];",
        "    return 1'b0;",
        "  endfunction",
        "",
        "  // SHIFT",
        "  // Inputs change on the falling edge and outputs are read 1 ns later, so a chain of",
        "  // length L shows input cycle c at output cycle c + L.",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge scan_clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, cycle);",
        "      #1;",
        "      sampled[cycle] = scan_out;",
        "    end",
        "",
        "    // MEASURE",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      logic rest;",
        "      int length;",
        "      int mismatches;",
        "      rest = sampled[FLUSH - 1][chain];",
        "      length = -1;",
        "      mismatches = 0;",
        "      if (rest === 1'b0 || rest === 1'b1) begin",
        "        for (int cycle = FLUSH; cycle < CYCLES && length < 0; cycle++) begin",
        "          if (sampled[cycle][chain] !== rest) length = cycle - FLUSH;",
        "        end",
        "      end",
        "      if (length >= 0) begin",
        "        for (int cycle = length; cycle < CYCLES; cycle++) begin",
        "          if (sampled[cycle][chain] !== (stimulus(chain, cycle - length) ^ rest)) mismatches++;",
        "        end",
        "        $display(\"SCAN chain %0d length %0d inversion %0b mismatches %0d\", chain, length, rest, mismatches);",
        "      end else begin",
        "        $display(\"SCAN chain %0d length none inversion %b mismatches none\", chain, rest);",
        "      end",
        "    end",
        "    $display(\"SCAN done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# PREPARE
def prepare(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    edit = json.load(open(arguments.bad_input)) if arguments.bad_input else None

    lane_modules = read_netlist(arguments.lane)
    if "pcs_lane" not in lane_modules:
        sys.exit(f"scan shift: no module pcs_lane in {arguments.lane}")
    lane_chains = trace_all(lane_modules, "pcs_lane", {})
    netlists = [os.path.join(arguments.work, "pcs_lane.v")]
    if arguments.level == "pcs_lane":
        copy_netlist(arguments.lane, netlists[0], edit, lane_chains)
        if edit:
            lane_modules = read_netlist(netlists[0])
            lane_chains = trace_all(lane_modules, "pcs_lane", {})
        top_module = lane_modules["pcs_lane"]
        chains = lane_chains
    else:
        if edit:
            sys.exit("scan shift: bad-input cases apply to the partition only")
        copy_netlist(arguments.lane, netlists[0])
        top_modules = read_netlist(arguments.top)
        if "pcs_top" not in top_modules:
            sys.exit(f"scan shift: no module pcs_top in {arguments.top}")
        netlists.append(os.path.join(arguments.work, "pcs_top.v"))
        copy_netlist(arguments.top, netlists[1])
        top_module = top_modules["pcs_top"]
        chains = trace_all(top_modules, "pcs_top", {"pcs_lane": lane_chains})
        check_partitions(chains, len(lane_chains))

    summary = [{key: chain[key] for key in ("flops", "inversion", "lockups", "partitions", "error")} for chain in chains]
    json.dump({"level": arguments.level, "chains": summary}, open(os.path.join(arguments.work, "chains.json"), "w"), indent=1)
    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    write_bench(bench, top_module, len(chains), arguments.seed)
    with open(os.path.join(arguments.work, "files.f"), "w") as stream:
        for path in arguments.cells + arguments.models + netlists + [bench]:
            stream.write(os.path.abspath(path) + "\n")
    print(f"scan shift: {arguments.level}, {len(chains)} chains traced, bench in {bench}")


# CHECK
# A chain passes when the simulation shows the whole pattern, unknown-free, after exactly as many
# cycles as the netlist has scan flops on it, with the inversion that the netlist predicts.
def check(arguments):
    expected = json.load(open(os.path.join(arguments.work, "chains.json")))
    chains = expected["chains"]
    measured = {}
    done = False
    for line in open(arguments.log, errors="replace"):
        match = re.match(r"SCAN chain (\d+) length (\S+) inversion (\S+) mismatches (\S+)", line)
        if match:
            measured[int(match.group(1))] = match.groups()[1:]
        elif line.startswith("SCAN done"):
            done = True

    failed = [] if chains else ["none traced"]
    print(f"{'chain':>5} {'netlist':>8} {'measured':>8} {'lockups':>7} {'inversion':>9} {'mismatches':>10}  result")
    for index, chain in enumerate(chains):
        length, inversion, mismatches = measured.get(index, ("missing", "missing", "missing"))
        reasons = []
        if chain["error"]:
            reasons.append(chain["error"])
        if chain["flops"] > CHAIN_LIMIT:
            reasons.append(f"more than {CHAIN_LIMIT} flops")
        if length != str(chain["flops"]):
            reasons.append("length differs from the netlist")
        if inversion != str(chain["inversion"]):
            reasons.append("inversion differs from the netlist")
        if mismatches != "0":
            reasons.append("pattern differs")
        result = "PASS" if not reasons else "FAIL " + "; ".join(reasons)
        print(f"{index:>5} {chain['flops']:>8} {length:>8} {chain['lockups']:>7} {inversion:>9} {mismatches:>10}  {result}")
        if reasons:
            failed.append(index)
    if arguments.sim_exit != 0:
        print(f"scan shift: the simulator exited with {arguments.sim_exit}")
    if not done:
        print("scan shift: the simulation did not finish")
    if failed or arguments.sim_exit != 0 or not done:
        print(f"SCAN SHIFT FAIL {expected['level']}: chains {' '.join(map(str, failed)) or 'none'} failed")
        return 1
    print(f"SCAN SHIFT PASS {expected['level']}: {len(chains)} chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed or routed netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("prepare")
    bench.add_argument("--level", choices=["pcs_lane", "pcs_top"], required=True)
    bench.add_argument("--lane", required=True, help="partition netlist")
    bench.add_argument("--top", help="top netlist")
    bench.add_argument("--work", required=True)
    bench.add_argument("--cells", nargs="+", required=True, help="cell models")
    bench.add_argument("--models", nargs="*", default=[], help="macro models")
    bench.add_argument("--bad-input", help="case file naming one flop pin to cut")
    bench.add_argument("--seed", type=int, default=1)
    result = commands.add_parser("check")
    result.add_argument("--work", required=True)
    result.add_argument("--log", required=True)
    result.add_argument("--sim-exit", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
