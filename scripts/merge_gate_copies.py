#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import deque

GATE = re.compile(r"^ICG")
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
FUNCTION = re.compile(r"^([A-Z][A-Z0-9]*?)x(?:p\d+|\d+f?)_ASAP7_75t_(?:R|L|SL)$")
SYMMETRIC = ("AND", "NAND", "OR", "NOR", "XOR", "XNOR")
OUTPUTS = {"Y", "CON", "SN", "QN", "Q", "GCLK", "H", "L"}
COPY_NAME = re.compile(r"^(.+)_lane_(\d+)$")
# A copy may stand in another threshold flavour of its original's cell, as
# the ECO gives a gate whose registers come late the fastest one.
FLAVOUR = re.compile(r"_(R|L|SL)$")
GATE_INPUTS = ("CLK", "ENA", "SE")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", re.S)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(.*?);", re.S)
BIT = re.compile(r"\[\d+\]$")
LIBERTY = "platforms/asap7/lib/NLDM/*_SS_*.lib*"
LIBERTY_CELL = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|\b(\w+)\s*\(\s*"?([^"(){};]*?)"?\s*\)\s*\{'
                           r'|\b(function|clock_gating_integrated_cell)\s*:\s*("[^"]*"|[^;]*);|([{}])', re.S)
STORES = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
TERM = re.compile(r"[A-Za-z_][\w\[\]]*|\S")
LEAVES = 20
DEPTH = 12


def bare(name):
    return name[1:] if name.startswith("\\") else name


def statements(text):
    """Statements with the text around them, split at semicolons outside escaped names."""
    parts, start, index = [], 0, 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == ";":
            parts.append(text[start:index + 1])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def instance(statement):
    """(master, name, {pin: net}) of a cell instance, or None."""
    body = statement.rstrip().rstrip(";")
    match = INSTANCE.match(body)
    if not match or match.group(1) in KEYWORDS:
        return None
    pins = {pin: bare(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
    return match.group(1), bare(match.group(2)), pins


def liberty(masters):
    """{master: text of its cell group} of the masters found in the kit's Liberty files."""
    cells = {}
    for path in sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), LIBERTY))):
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
            text = handle.read()
        # A word boundary ahead of "cell" makes the search several times
        # slower, so the character before it is checked here instead.
        headers = [header for header in LIBERTY_CELL.finditer(text) if not re.match(r"\w", text[header.start() - 1:header.start()])]
        for header, following in zip(headers, headers[1:] + [None]):
            if header.group(1) in masters and header.group(1) not in cells:
                cells[header.group(1)] = text[header.end():following.start() if following else len(text)]
    return cells


def cell_group(text):
    """Whether a cell stores a value, and the function of each pin, from the text of its group."""
    groups, functions, stores = [("cell", "")], {}, False
    for token in LIBERTY_TOKEN.finditer(text):
        kind, name, attribute, value, brace = token.groups()
        if kind:
            groups.append((kind, name))
            stores |= kind in STORES
        elif attribute == "function" and groups[-1][0] == "pin":
            functions[groups[-1][1]] = value.strip('"')
        elif attribute:
            stores = True
        elif brace == "{":
            groups.append(("", ""))
        elif brace == "}":
            groups.pop()
            if not groups:
                return stores, functions
    raise ValueError("cell group not closed")


def parse(function):
    """Tree of a Liberty function, and the pins it names; ValueError where it can't be read."""
    tokens = TERM.findall(function)[::-1]
    names = {token for token in tokens if token[0].isalpha() or token[0] == "_"}

    def primary():
        token = tokens.pop() if tokens else ""
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = alternatives()
            if not tokens or tokens.pop() != ")":
                raise ValueError(function)
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token in names:
            node = ("pin", token)
        else:
            raise ValueError(function)
        while tokens and tokens[-1] == "'":
            tokens.pop()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while tokens and tokens[-1] == "^":
            tokens.pop()
            node = ("xor", node, primary())
        return node

    # A space between two terms is an AND in Liberty.
    def product():
        node = exclusive()
        while tokens and tokens[-1] not in ("+", "|", ")"):
            if tokens[-1] in ("*", "&"):
                tokens.pop()
            node = ("and", node, exclusive())
        return node

    def alternatives():
        node = product()
        while tokens and tokens[-1] in ("+", "|"):
            tokens.pop()
            node = ("or", node, product())
        return node

    tree = alternatives()
    if tokens:
        raise ValueError(function)
    return tree, names


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return mask if node[1] else 0
    if kind == "not":
        return mask & ~evaluate(node[1], values, mask)
    left, right = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def column(count, index):
    """Truth table of leaf index of count, a bit for each pattern of the leaves."""
    width = 1 << index
    bits, size = ((1 << width) - 1) << width, 2 * width
    while size < 1 << count:
        bits |= bits << size
        size *= 2
    return bits


def gate_names(path):
    with open(path) as handle:
        found = (instance(part) for part in statements(handle.read()))
        return {cell[1] for cell in found if cell and GATE.match(cell[0])}


def main():
    parser = argparse.ArgumentParser(description="Merge the clock trunk's clock-gate copies back into their original gates, in a copy of a netlist.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist, which names the original gates")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.synth):
        if not os.path.isfile(path):
            sys.exit(f"MERGE FAIL: no netlist '{path}'")

    with open(arguments.netlist) as handle:
        parts = statements(handle.read())
    cells = [instance(part) for part in parts]
    originals = gate_names(arguments.synth)

    # DRIVERS
    # Buffers keep a value and inverters flip it, so every net is traced back
    # to its first other driver with the parity of the path. Timing repair
    # also rebuilds logic on a copy's enable, so a net driven by a logic cell
    # stands for that cell's function of its inputs' sources, a few levels
    # deep. Two nets with the same form carry the same value.
    drivers = {}
    logic = {}
    outputs = {}
    for cell in cells:
        if not cell:
            continue
        master, name, pins = cell
        if (BUFFERS.match(master) or INVERTERS.match(master)) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], bool(INVERTERS.match(master)))
            continue
        for pin in OUTPUTS & pins.keys():
            outputs[pins[pin]] = cell, pin
        function = FUNCTION.match(master)
        if not function or GATE.match(master):
            continue
        for pin in OUTPUTS & pins.keys():
            inputs = {other: net for other, net in pins.items() if other not in OUTPUTS}
            logic[pins[pin]] = (function.group(1), pin, inputs)

    def trace(net):
        inverted, seen = False, set()
        while net in drivers and net not in seen:
            seen.add(net)
            net, flip = drivers[net]
            inverted ^= flip
        return net, inverted

    def source(net, depth=4):
        net, inverted = trace(net)
        if depth and net in logic:
            function, pin, inputs = logic[net]
            forms = sorted((other, repr(source(value, depth - 1))) for other, value in inputs.items())
            if function.startswith(SYMMETRIC):
                forms = sorted(form for _, form in forms)
            return (function, pin, tuple(map(repr, forms))), inverted
        return net, inverted

    def named(form):
        return form[0] if isinstance(form[0], str) else f"{form[0][0]} cell"

    # LOGIC
    # Where the forms differ, both nets are taken back to common leaves
    # (ports, register outputs, and any net at the depth of the cut) and their
    # truth tables compared. A cut net is a free input, so cones that agree on
    # every pattern agree in the netlist too. The cut goes one level deeper at
    # a time until the cones agree, run out of logic or pass LEAVES leaves.
    ports = set()
    for part in parts:
        declaration = INPUT.match(part)
        if declaration:
            ports |= {bare(port.strip()) for port in declaration.group(1).split(",")}
    library = None

    def driver(net):
        """(function, {pin: net}) of the logic that drives a net, None for a leaf, or why it can't be read."""
        nonlocal library
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1])), {}
        if net in ports or BIT.sub("", net) in ports:
            return None
        if net not in outputs:
            return f"net {net} has no driver in the netlist"
        (master, name, pins), pin = outputs[net]
        if library is None:
            library = liberty({cell[0] for cell in cells if cell})
        if not library:
            return f"no cell was read from {os.path.join('$FLOW_HOME', LIBERTY)}"
        if master not in library:
            return f"{name} is a {master}, which has no cell in {os.path.join('$FLOW_HOME', LIBERTY)}"
        if isinstance(library[master], str):
            try:
                library[master] = cell_group(library[master])
            except ValueError:
                return f"{name} is a {master}, whose cell group in the Liberty files can't be read"
        stores, functions = library[master]
        if stores:
            return None
        if pin not in functions:
            return f"{name} is a {master}, whose pin {pin} has no function in the Liberty files"
        try:
            tree, names = parse(functions[pin])
        except ValueError:
            return f"{name} is a {master}, whose function '{functions[pin]}' of pin {pin} can't be read"
        if not names <= pins.keys():
            return f"{name} has no {sorted(names - pins.keys())[0]} connection"
        return tree, {other: pins[other] for other in sorted(names)}

    def compare(first, second):
        """(True, how) where two nets carry the same logic, else (False, why that is not shown)."""
        differs = 0
        for depth in range(1, DEPTH + 1):
            distance = {trace(first)[0]: 0, trace(second)[0]: 0}
            queue, cones, leaves, cut = deque(distance), {}, [], False
            while queue:
                net = queue.popleft()
                cell = driver(net)
                constant = isinstance(cell, tuple) and not cell[1]
                if distance[net] == depth and not constant:
                    leaves.append(net)
                    cut |= cell is not None
                elif isinstance(cell, str):
                    return False, f"their cones can't be compared, {cell}"
                elif cell is None:
                    leaves.append(net)
                else:
                    cones[net] = cell
                    for value in cell[1].values():
                        value = trace(value)[0]
                        if value not in distance:
                            distance[value] = distance[net] + 1
                            queue.append(value)
            if len(leaves) > LEAVES:
                return False, f"their cones reach {len(leaves)} leaves within {depth} levels, more than {LEAVES}" + (
                    f", and differ within {differs}" if differs else "")

            # TRUTH TABLES
            mask = (1 << (1 << len(leaves))) - 1
            values = {net: column(len(leaves), index) for index, net in enumerate(leaves)}

            def value(net):
                net, inverted = trace(net)
                if net not in values:
                    values[net] = None
                    tree, inputs = cones[net]
                    values[net] = evaluate(tree, {pin: value(other) for pin, other in inputs.items()}, mask)
                if values[net] is None:
                    raise RecursionError(net)
                return values[net] ^ (mask if inverted else 0)

            try:
                difference = value(first) ^ value(second)
            except RecursionError as error:
                return False, f"their cones can't be compared, net {error.args[0]} is on a loop of logic"
            if not difference:
                return True, f"equal by truth table over {len(leaves)} leaves within {depth} levels"
            pattern = (difference & -difference).bit_length() - 1
            pattern = ", ".join(f"{net}={pattern >> index & 1}" for index, net in enumerate(leaves))
            if not cut:
                return False, f"their logic differs where {pattern}"
            differs = depth
        return False, f"their cones differ within {DEPTH} levels, the depth bound, where {pattern}"

    # COPIES
    gates = {cell[1]: cell for cell in cells if cell and GATE.match(cell[0])}
    missing = sorted(originals - gates.keys())
    if missing:
        sys.exit(f"MERGE FAIL: {len(missing)} gates of synthesis are not in the netlist, first {missing[0]}")
    merged, faults, notes = {}, [], []
    for name, (master, _, pins) in sorted(gates.items()):
        if name in originals:
            continue
        match = COPY_NAME.match(name)
        if not match or match.group(1) not in originals:
            faults.append(f"{name} is no copy of a gate of synthesis")
            continue
        original = gates[match.group(1)]
        if FLAVOUR.sub("", master) != FLAVOUR.sub("", original[0]):
            faults.append(f"{name} is a {master}, its original a {original[0]}")
        for pin in GATE_INPUTS:
            if pin not in pins or pin not in original[2]:
                faults.append(f"{name} or its original has no {pin} connection")
            elif source(pins[pin]) != source(original[2][pin]):
                same, reason = compare(pins[pin], original[2][pin])
                sources = f"{name} {pin} comes from {named(source(pins[pin], 0))}, its original's from {named(source(original[2][pin], 0))}"
                if same:
                    notes.append(f"{sources}, {reason}")
                else:
                    faults.append(f"{sources}, and {reason}")
        if "GCLK" not in pins or "GCLK" not in original[2]:
            faults.append(f"{name} or its original has no GCLK connection")
            continue
        merged[name] = (pins["GCLK"], original[2]["GCLK"])
    if faults:
        print("\n".join(f"MERGE FAIL: {fault}" for fault in faults))
        sys.exit(1)

    # NETLIST
    # The copy is dropped and its gated clock net joins the original's.
    renamed = {copy_net: original_net for copy_net, original_net in merged.values()}

    def rename(match):
        net = match.group(2)
        if net and bare(net) in renamed:
            net = renamed[bare(net)]
            net = net if SIMPLE.fullmatch(net) else "\\" + net + " "
        return f".{match.group(1)}({net or ''})"

    kept = []
    for part, cell in zip(parts, cells):
        if cell and cell[1] in merged:
            continue
        if cell:
            head, _, tail = part.partition("(")
            part = head + "(" + CONNECTION.sub(rename, tail)
        elif re.match(r"^\s*wire\b", part) and bare(part.split()[-1].rstrip(";").strip()) in renamed:
            continue
        kept.append(part)
    text = "".join(kept)
    left = [net for net in renamed if re.search(r"(?<![\w$\\])\\?" + re.escape(net) + r"(?![\w$\[])", text)]
    if left:
        sys.exit(f"MERGE FAIL: {len(left)} gated clock nets of copies are still named, first {left[0]}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    for note in notes:
        print(f"MERGE {note}")
    print(f"MERGE {len(merged)} clock-gate copies merged into {len({name[1] for name in map(COPY_NAME.match, merged)})} gates")


if __name__ == "__main__":
    main()
