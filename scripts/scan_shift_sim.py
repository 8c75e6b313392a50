#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_GATE = re.compile(r"^AND2")      # a scan output gate passes its A pin while scan_en is 1
SCAN_FLOP = re.compile(r"^SDFH")
SHIFT_PERIOD_NS = 10
FLUSH_BITS = 256


class Broken(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        if match[1] is not None:
            yield ("name", "\\" + match[1])
        elif match[2] is not None:
            yield ("name", match[2])
        elif match[3] is not None:
            yield ("number", match[3])
        else:
            yield ("mark", match[4])


def constant_bits(text):
    if "'" not in text:
        return ["const" + bit for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    width = int(size) if size else 32
    digits = value[1:].replace("_", "")
    bits = digits.rjust(width, "0") if base == 2 else format(int(digits, base), f"0{width}b")
    return ["const" + bit for bit in bits[-width:]]


class Netlist:
    """One flat module: cells by name with their pin nets, and the ports."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Broken(str(error))
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.wires = set()
        self.cells = {}
        self.parent = {}
        stream = list(tokens(text))
        if not stream or stream[0] != ("name", "module"):
            raise Broken(f"{path} does not start with a module")
        self.name = stream[1][1]
        position = stream.index(("mark", ";")) + 1
        while position < len(stream):
            end = position
            while stream[end] != ("mark", ";") and stream[end] != ("name", "endmodule"):
                end += 1
            statement = stream[position:end]
            position = end + 1
            if statement:
                self.statement(statement)
        if not self.cells:
            raise Broken(f"{path} holds no cells")

    def declared_range(self, words):
        if len(words) > 1 and words[0] == ("mark", "["):
            msb, lsb = int(words[1][1]), int(words[3][1])
            return (msb, lsb), words[5:]
        return None, words

    def statement(self, words):
        keyword = words[0][1]
        if keyword in ("input", "output", "inout", "wire"):
            bits, rest = self.declared_range(words[1:])
            for kind, name in rest:
                if kind == "name":
                    self.ranges[name] = bits
                    self.wires.add(name.lstrip("\\"))
                    if keyword != "wire":
                        self.ports[name] = (keyword, bits)
        elif keyword == "assign":
            equal = words.index(("mark", "="))
            left = self.expression(words[1:equal])
            right = self.expression(words[equal + 1:])
            if len(left) != len(right):
                raise Broken(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.join(target, source)
        elif words[1][0] == "name" and words[2] == ("mark", "("):
            master, instance = keyword, words[1][1].lstrip("\\")
            pins = {}
            depth, start, pin = 0, None, None
            for index in range(3, len(words)):
                word = words[index]
                if word == ("mark", "("):
                    depth += 1
                    if depth == 1:
                        start = index + 1
                elif word == ("mark", ")"):
                    depth -= 1
                    if depth == 0 and pin is not None:
                        pins[pin] = self.expression(words[start:index])
                        pin = None
                elif word == ("mark", ".") and depth == 0:
                    pin = words[index + 1][1]
            self.cells[instance] = (master, pins)

    def expression(self, words):
        if not words:
            return []
        if words[0] == ("mark", "{"):
            bits, depth, part = [], 0, []
            for word in words[1:-1]:
                if word == ("mark", ",") and depth == 0:
                    bits += self.expression(part)
                    part = []
                    continue
                depth += word in (("mark", "{"), ("mark", "["))
                depth -= word in (("mark", "}"), ("mark", "]"))
                part.append(word)
            return bits + self.expression(part)
        kind, name = words[0]
        if kind == "number":
            return constant_bits(name)
        if len(words) == 4 and words[1] == ("mark", "["):
            return [f"{name}[{words[2][1]}]"]
        if len(words) == 6 and words[1] == ("mark", "["):
            msb, lsb = int(words[2][1]), int(words[4][1])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        bits = self.ranges.get(name)
        if bits:
            msb, lsb = bits
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def index(self):
        self.loads = defaultdict(list)
        self.pin_net = {}
        for instance, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    self.pin_net[(instance, key)] = net
                    self.loads[net].append((instance, key))


# TRACING
def reached(netlist, net):
    """Pins that a net reaches through buffers and inverters, with the inversions on the way."""
    found, queue, seen = [], [(net, 0)], set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads[current]:
            master = netlist.cells[instance][0]
            if pin == "A" and PASSING.match(master):
                output = netlist.pin_net.get((instance, "Y"))
                if output:
                    queue.append((output, inverted ^ bool(INVERTING.match(master))))
            else:
                found.append((instance, pin, inverted))
    return found, seen


def trace(netlist, start_net, end_net, listed, blocks=None):
    """The flop count of a chain that runs as listed, and whether it inverts."""
    net, inverted, count = start_net, 0, 0
    blocks = blocks or {}
    for position, name in enumerate(listed):
        if isinstance(name, tuple):
            instance, chain = name
            targets, _ = reached(netlist, net)
            hits = [(i, p, v) for i, p, v in targets if i == instance and p == f"scan_in[{chain}]"]
            if len(hits) != 1:
                raise Broken(f"no path to {instance} scan_in[{chain}]")
            length, block_inverted = blocks[(instance, chain)]
            count += length
            inverted ^= hits[0][2] ^ block_inverted
            net = netlist.pin_net.get((instance, f"scan_out[{chain}]"))
            if net is None:
                raise Broken(f"{instance} scan_out[{chain}] is open")
            continue
        targets, _ = reached(netlist, net)
        inputs = [(i, v) for i, p, v in targets if p == "SI" and SCAN_FLOP.match(netlist.cells[i][0])]
        if len(inputs) != 1:
            names = ", ".join(i for i, _ in inputs[:3]) or "nothing"
            raise Broken(f"position {position}: the previous scan net reaches {names}, listed {name}")
        instance, through = inputs[0]
        if instance != name:
            raise Broken(f"position {position}: the layout has {instance}, the listing {name}")
        count += 1
        inverted ^= through ^ 1
        net = netlist.pin_net.get((instance, "QN"))
        if net is None:
            raise Broken(f"{instance} QN is open")
    return count, inverted ^ path_inversion(netlist, net, end_net)


def path_inversion(netlist, start, goal):
    """Inversions from a chain's last QN to its scan output, through buffers, inverters and scan
    output gates whose B pin scan_en reaches through buffers."""
    _, enable_nets = reached(netlist, "scan_en")
    queue, seen = [(start, 0)], set()
    while queue:
        current, inverted = queue.pop()
        if current == goal:
            return inverted
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads[current]:
            master = netlist.cells[instance][0]
            gate = SCAN_GATE.match(master) and netlist.pin_net.get((instance, "B")) in enable_nets
            if pin == "A" and (PASSING.match(master) or gate):
                output = netlist.pin_net.get((instance, "Y"))
                if output:
                    queue.append((output, inverted ^ bool(INVERTING.match(master))))
    raise Broken("no path to the scan output")


def read_listing(path):
    chains = defaultdict(list)
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 3:
                    raise Broken(f"{path}:{number}: expected 'chain position instance'")
                chains[int(words[0])].append((int(words[1]), words[2].replace("\\", "")))
    except OSError as error:
        raise Broken(str(error))
    if not chains:
        raise Broken(f"{path} lists no chain")
    ordered = {}
    for chain, entries in chains.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            raise Broken(f"{path}: chain {chain} has gaps in its positions")
        ordered[chain] = [name for _, name in entries]
    return ordered


def simulation_copy(netlist, path):
    """Writes the netlist with each instance that shares a net's name renamed, which Verilator refuses."""
    with open(netlist.path) as handle:
        text = handle.read()
    clashes = {name for name in netlist.cells if name in netlist.wires}

    def rename(match):
        name = match[2].lstrip("\\")
        return f"{match[1]}\\{name}_cell " if name in clashes else match[0]

    text = re.sub(r"^(\s*\w+\s+)(\\\S+|\w+)(?=\s*\()", rename, text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)


# CELL MODELS
def module_texts(paths):
    modules, primitives = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match[1], match[0])
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match[1], match[0])
    return modules, primitives


def write_cell_models(masters, path):
    """Copies the kit's RVT models of the cells in use, renamed for each threshold flavour."""
    sources = sorted(os.path.join(KIT_MODELS, name) for name in os.listdir(KIT_MODELS) if name.endswith(".v"))
    modules, primitives = module_texts(sources)
    lines = ["`timescale 1ns/10ps"]
    used_primitives = set()
    missing = []
    for master in sorted(masters):
        match = CELL.match(master)
        if not match:
            continue
        regular = f"{match[1]}_ASAP7_75t_R"
        if regular not in modules:
            missing.append(master)
            continue
        text = modules[regular].replace(regular, master)

        # The flops get a 20 ps clock-to-output, so that a flop behind clock
        # buffers or a clock gate still takes its neighbour's old value.
        if "altos_dff" in text:
            text = re.sub(r"\bbuf \((QN?),", r"buf #(0.02) (\1,", text)
        used_primitives |= {name for name in primitives if re.search(rf"\b{name}\s*\(", text)}
        lines.append(text)
    if missing:
        raise Broken(f"the kit has no model for {missing[:5]}")
    lines += [primitives[name] for name in sorted(used_primitives)]
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")


# BENCH
def write_bench(netlist, cycles, path):
    lines = ["`timescale 1ns/1ps", "", "module scan_bench;"]
    width = netlist.ports["scan_in"][1][0] + 1
    connections = []
    clocks = [name for name in ("clk", "hclk") if name in netlist.ports]
    for name, (direction, bits) in sorted(netlist.ports.items()):
        declared = f"[{bits[0]}:{bits[1]}] " if bits else ""
        if name in clocks:
            lines.append(f"  logic {name} = 0;")
        elif direction == "input" and name not in ("scan_in",):
            value = "'1" if name in ("scan_en", "test_mode", "rst_n", "hresetn") else "'0"
            lines.append(f"  logic {declared}{name} = {value};")
        elif name not in ("scan_in", "scan_out"):
            lines.append(f"  wire {declared}{name};")
        connections.append(f"    .{name}({name})")
    lines += [
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        "",
        f"  {netlist.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // SHIFT CLOCKS",
        "  always begin",
        f"    #{SHIFT_PERIOD_NS / 2};",
    ]
    lines += [f"    {name} = ~{name};" for name in clocks]
    lines += [
        "  end",
        "",
        "  // FLUSH",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        "      scan_in = pattern[cycle];",
        f"      @(posedge {clocks[0]});",
        "      #1;",
        '      $display("OUT %0d %b", cycle, scan_out);',
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(work, sources, top, threads, seed):
    build = os.path.abspath(os.path.join(work, "obj"))
    command = ["verilator", "--binary", "--timing", "--top-module", top, "-Mdir", build, "-o", "scan_sim",
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--build-jobs", str(threads), "-j", str(threads), "-CFLAGS", "-O1"] + sources
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            raise Broken(f"the simulation did not build, see {log}")
    run_log = os.path.join(work, "run.log")
    with open(run_log, "w") as handle:
        result = subprocess.run([os.path.join(build, "scan_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        raise Broken(f"the simulation failed, see {run_log}")
    samples = {}
    with open(run_log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "OUT":
                samples[int(words[1])] = words[2]
    return samples


# CHECK
def measured_length(sent, seen):
    """The shortest delay, with its polarity, at which every later sample follows the input."""
    for delay in range(len(seen) - FLUSH_BITS // 2):
        for inverted in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ inverted for cycle in range(delay, len(seen))):
                return delay + 1, inverted
    return None, None


def write_stub(block, path):
    """Ports alone, outputs low: the block's own chains are flushed in its own run."""
    lines = [f"module {block.name} ("]
    lines.append(",\n".join(f"  {direction} logic {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{name}"
                             for name, (direction, bits) in sorted(block.ports.items())))
    lines.append(");")
    lines += [f"  assign {name} = '0;" for name, (direction, _) in sorted(block.ports.items()) if direction == "output"]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--block", nargs=3, metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="a hardened block that the netlist places")
    parser.add_argument("--flat", action="store_true", help="simulate the blocks from their netlist, not as stubs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    failures = []
    try:
        netlist = Netlist(arguments.netlist)
        netlist.index()
        chains = read_listing(arguments.chains)
        masters = {master for master, _ in netlist.cells.values()}
        blocks = sorted({master for master in masters if CELL.match(master) is None and not master.startswith("fake")})
        if blocks and (not arguments.block or blocks != [arguments.block[0]]):
            raise Broken(f"the netlist places {blocks}, which --block must name")
        os.makedirs(arguments.work, exist_ok=True)
        sources = [os.path.join(arguments.work, name) for name in ("bench.sv", "cells.v")]
        sources.append(os.path.join(arguments.work, f"{netlist.name}.v"))
        simulation_copy(netlist, sources[-1])
        block_lengths = {}

        # BLOCK CHAINS
        # A scan port that feeds scan_in[k] of a block instance is a chain
        # through that block's own chain k.
        if arguments.block:
            module, block_path, block_chains = arguments.block
            block = Netlist(block_path)
            block.index()
            sources.append(os.path.join(arguments.work, f"{block.name}.v"))
            if arguments.flat:
                masters |= {master for master, _ in block.cells.values()}
                simulation_copy(block, sources[-1])
            else:
                write_stub(block, sources[-1])
            block_traced = {}
            for chain, names in sorted(read_listing(block_chains).items()):
                try:
                    block_traced[chain] = trace(block, block.find(f"scan_in[{chain}]"), block.find(f"scan_out[{chain}]"), names)
                except Broken as error:
                    failures.append(f"{module} chain {chain}")
                    print(f"FAIL {module} chain {chain}: {error}")
                    block_traced[chain] = (len(names), None)
            instances = sorted(name for name, (master, _) in netlist.cells.items() if master == module)
            if not instances:
                raise Broken(f"{arguments.netlist} places no {module}")
            scan_bits = range(netlist.ports["scan_in"][1][0] + 1)
            for instance in instances:
                for chain, (length, inverted) in block_traced.items():
                    pin = (instance, f"scan_in[{chain}]")
                    port = next((bit for bit in scan_bits
                                 if (*pin, 0) in reached(netlist, netlist.find(f"scan_in[{bit}]"))[0]),
                                None)
                    if port is None:
                        raise Broken(f"{instance} scan_in[{chain}] does not come from a scan_in port, straight or through buffers")
                    if port in chains:
                        raise Broken(f"scan_in[{port}] feeds both a listed chain and {instance}")
                    chains[port] = [(instance, chain)]
                    block_lengths[(instance, chain)] = (length, inverted or 0)

        # TRACE
        traced = {}
        for number, names in sorted(chains.items()):
            try:
                traced[number] = trace(netlist, netlist.find(f"scan_in[{number}]"), netlist.find(f"scan_out[{number}]"),
                                       names, block_lengths)
            except Broken as error:
                failures.append(f"chain {number}")
                print(f"FAIL chain {number}: {error}")
                length = sum(block_lengths[name][0] if isinstance(name, tuple) else 1 for name in names)
                traced[number] = (length, None)
        simulated = sorted(number for number, names in chains.items()
                           if arguments.flat or not any(isinstance(name, tuple) for name in names))
        for number in sorted(set(chains) - set(simulated)):
            instance, chain = chains[number][0]
            if traced[number][1] is not None:
                print(f"PASS chain {number}: wired through {instance} chain {chain}, which its own run flushes")
        if not simulated:
            raise Broken("no chain of flops to simulate")

        # SIMULATION
        write_cell_models(masters, sources[1])
        longest = max(traced[number][0] for number in simulated)
        cycles = longest + FLUSH_BITS
        generator = random.Random(arguments.seed)
        width = netlist.ports["scan_in"][1][0] + 1
        sent = {number: [generator.randint(0, 1) for _ in range(cycles)] for number in simulated}
        with open(os.path.join(arguments.work, "pattern.mem"), "w") as handle:
            for cycle in range(cycles):
                word = ["0"] * width
                for number in simulated:
                    word[width - 1 - number] = str(sent[number][cycle])
                handle.write("".join(word) + "\n")
        write_bench(netlist, cycles, sources[0])
        sources += [os.path.abspath(path) for path in arguments.model]
        samples = simulate(arguments.work, sources, "scan_bench", arguments.threads, arguments.seed)
        if len(samples) != cycles:
            raise Broken(f"the simulation gave {len(samples)} of {cycles} cycles")
    except Broken as error:
        print(f"FAIL scan shift: {error}")
        return 1

    # FLUSH
    for number in simulated:
        length, inverted = traced[number]
        seen = [int(samples[cycle][width - 1 - number]) for cycle in range(cycles)]
        polarity = inverted if inverted is not None else length % 2
        wrong = sum(seen[cycle] != sent[number][cycle - length + 1] ^ polarity for cycle in range(length - 1, cycles))
        found, found_polarity = measured_length(sent[number], seen)
        name = f"chain {number}"
        if isinstance(chains[number][0], tuple):
            name += f" ({chains[number][0][0]} chain {chains[number][0][1]})"
        detail = (f"{length} flops, {found if found else 'no'} measured, {cycles - length + 1} bits checked, "
                  f"{wrong} wrong, {'inverting' if polarity else 'not inverting'}")
        passed = wrong == 0 and found == length and found_polarity == polarity and inverted is not None
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed and f"chain {number}" not in failures:
            failures.append(f"chain {number}")

    if failures:
        print(f"SCAN SHIFT FAIL: {len(failures)} of {len(chains)} chains")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {len(simulated)} flushed, {sum(traced[n][0] for n in simulated)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
