#!/usr/bin/env python3
"""Scan shift check: trace every chain of a database and flush it in Verilator."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HAND_MODELS = Path(__file__).resolve().parent / "models"
SRAM_MODEL = ROOT / "sim" / "fakeregfile_128x64.v"

TOP = "lanner_pifo"
CHAINS = 8
EXTRA_CYCLES = 64
WARMUP_CYCLES = 4
MAX_JOBS = 4

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67|CKBUFx\d+)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+p?\d*)_ASAP7_75t_(L|R|SL)$")
THRESHOLD = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

TIMEOUT_OPENROAD = 600
TIMEOUT_YOSYS = 600
TIMEOUT_BUILD = 1200
TIMEOUT_RUN = 600


class CheckError(Exception):
    pass


def log(message):
    print(f"scan: {message}", flush=True)


def run_tool(command, log_path, timeout, cwd=None, env=None):
    try:
        with open(log_path, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    cwd=cwd, env=env, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log_path})")
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").strip().splitlines()[-5:]
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode} "
                         f"(log {log_path}): {' | '.join(tail)}")


# Netlist reader
# Flat structural Verilog as OpenROAD's write_verilog produces it. Anything else is an error,
# so a netlist the reader does not understand can never pass.

TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
  | (?P<bad>\S)
)""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


class Lexer:
    def __init__(self, text):
        self.text = text
        self.matches = TOKEN.finditer(text)
        self.ahead = None
        self.advance()

    def advance(self):
        for match in self.matches:
            kind = match.lastgroup
            if kind == "comment":
                continue
            start, end = match.span(kind)
            if kind == "bad":
                self.fail(f"unexpected character {match.group(kind)!r}", start)
            value = match.group(kind)
            if kind == "escaped":
                body = value[1:]
                value = body if SIMPLE_NAME.fullmatch(body) and body not in KEYWORDS else value
                kind = "id"
            elif kind == "name":
                kind = "keyword" if value in KEYWORDS else "id"
            self.ahead = Token(kind, value, start, end)
            return
        self.ahead = Token("end", "", len(self.text), len(self.text))

    def peek(self):
        return self.ahead

    def take(self, kind=None, text=None):
        token = self.ahead
        if kind is not None and token.kind != kind or text is not None and token.text != text:
            wanted = text or kind
            self.fail(f"expected {wanted}, found {token.text or token.kind!r}", token.start)
        self.advance()
        return token

    def accept(self, text):
        if self.ahead.kind in ("punct", "keyword") and self.ahead.text == text:
            return self.take()
        return None

    def fail(self, message, offset):
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"netlist line {line}: {message}")


class Instance:
    __slots__ = ("cell", "name", "pins", "spans", "statement")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}
        self.statement = None


class Netlist:
    def __init__(self, text):
        self.text = text
        self.module = None
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.ties = []
        self.parse()

    def parse(self):
        lexer = Lexer(self.text)
        while lexer.peek().kind != "end":
            if self.module is not None:
                lexer.fail("a second module; a flat netlist is expected", lexer.peek().start)
            lexer.take("keyword", "module")
            self.module = lexer.take("id").text
            if lexer.accept("("):
                if not lexer.accept(")"):
                    self.port_order.append(lexer.take("id").text)
                    while lexer.accept(","):
                        self.port_order.append(lexer.take("id").text)
                    lexer.take("punct", ")")
            lexer.take("punct", ";")
            self.parse_body(lexer)
        if self.module is None:
            raise CheckError("netlist holds no module")

    def parse_body(self, lexer):
        while True:
            token = lexer.peek()
            if token.kind == "keyword" and token.text == "endmodule":
                lexer.take()
                return
            if token.kind == "keyword" and token.text in ("input", "output", "inout", "wire"):
                self.parse_declaration(lexer)
            elif token.kind == "keyword" and token.text == "assign":
                self.parse_assign(lexer)
            elif token.kind == "id":
                self.parse_instance(lexer)
            else:
                lexer.fail(f"unexpected {token.text or token.kind!r}", token.start)

    def parse_range(self, lexer):
        lexer.take("punct", "[")
        msb = int(lexer.take("number").text)
        lexer.take("punct", ":")
        lsb = int(lexer.take("number").text)
        lexer.take("punct", "]")
        return msb, lsb

    def parse_declaration(self, lexer):
        kind = lexer.take().text
        if kind != "wire":
            lexer.accept("wire")
        bounds = self.parse_range(lexer) if lexer.peek().text == "[" else None
        while True:
            name = lexer.take("id").text
            if bounds is not None:
                self.ranges[name] = bounds
            if kind != "wire":
                self.ports[name] = kind
            if not lexer.accept(","):
                break
        lexer.take("punct", ";")

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_constant(self, lexer):
        token = lexer.take("number")
        text = token.text.replace(" ", "").replace("_", "")
        if "'" not in text:
            return ["'" + bit for bit in format(int(text), "032b")]
        width, value = text.split("'")
        value = value.lstrip("sS")
        base, digits = value[0].lower(), value[1:]
        width = int(width) if width else 32
        if re.search(r"[xXzZ?]", digits):
            return ["'x"] * width
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return ["'" + bit for bit in format(number, f"0{width}b")[-width:]]

    def parse_expression(self, lexer):
        token = lexer.peek()
        if token.text == "{" and token.kind == "punct":
            lexer.take()
            bits = self.parse_expression(lexer)
            while lexer.accept(","):
                bits += self.parse_expression(lexer)
            lexer.take("punct", "}")
            return bits
        if token.kind == "number":
            return self.parse_constant(lexer)
        name = lexer.take("id").text
        if lexer.peek().text != "[" or lexer.peek().kind != "punct":
            return self.bits_of(name)
        lexer.take()
        first = int(lexer.take("number").text)
        if lexer.accept(":"):
            last = int(lexer.take("number").text)
            lexer.take("punct", "]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        lexer.take("punct", "]")
        return [f"{name}[{first}]"]

    def parse_assign(self, lexer):
        start = lexer.take().start
        left = self.parse_expression(lexer)
        lexer.take("punct", "=")
        right = self.parse_expression(lexer)
        lexer.take("punct", ";")
        if len(left) != len(right):
            lexer.fail("assignment of unequal widths", start)
        for target, source in zip(left, right):
            if target.startswith("'"):
                lexer.fail("assignment to a constant", start)
            if source.startswith("'"):
                self.ties.append((target, source))
            else:
                self.aliases.append((target, source))

    def parse_instance(self, lexer):
        cell = lexer.take("id")
        if lexer.peek().text == "#":
            lexer.fail(f"parameters on instance of {cell.text}", cell.start)
        instance = Instance(cell.text, lexer.take("id").text)
        lexer.take("punct", "(")
        if not lexer.accept(")"):
            while True:
                if lexer.peek().text != ".":
                    lexer.fail(f"connection by position on {instance.name}", lexer.peek().start)
                lexer.take()
                pin = lexer.take("id").text
                opening = lexer.take("punct", "(")
                if lexer.peek().text == ")" and lexer.peek().kind == "punct":
                    bits = []
                else:
                    bits = self.parse_expression(lexer)
                closing = lexer.take("punct", ")")
                if pin in instance.pins:
                    lexer.fail(f"pin {pin} of {instance.name} connected twice", opening.start)
                instance.pins[pin] = bits
                instance.spans[pin] = (opening.end, closing.start)
                if not lexer.accept(","):
                    break
            lexer.take("punct", ")")
        instance.statement = (cell.start, lexer.take("punct", ";").end)
        self.instances.append(instance)

    def without(self, cells):
        """Text of the netlist less the instances of some cells."""
        pieces = []
        position = 0
        for instance in self.instances:
            if instance.cell in cells:
                start, end = instance.statement
                pieces.append(self.text[position:start])
                position = end
        pieces.append(self.text[position:])
        return "".join(pieces)


# Cell models

def module_ports(text):
    """Port directions of every module in a Verilog file, in either header style."""
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(2), flags=re.S)
        ports = {}
        direction = None
        for token in re.findall(r"\[[^\]]*\]|[A-Za-z_][\w$]*|[;,()]", body):
            if token in ("input", "output", "inout"):
                direction = token
            elif token in (";", ")"):
                direction = None
            elif token in ("wire", "reg", "logic", "signed", ",", "(") or token.startswith("["):
                continue
            elif direction is not None:
                ports[token] = direction
        modules[name] = ports
    return modules


def liberty_files(flow_home, threshold):
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    if not folder.is_dir():
        raise CheckError(f"no Liberty folder {folder}")
    files = sorted(folder.glob(f"asap7sc7p5t_*_{threshold}_TT_nldm_*.lib*"))
    if not files:
        raise CheckError(f"no TT Liberty files for {threshold} in {folder}")
    return files


def build_models(netlist, scratch, flow_home):
    started = time.monotonic()
    used = {}
    for instance in netlist.instances:
        used.setdefault(instance.cell, []).append(instance)

    hand = {}
    hand_files = sorted(HAND_MODELS.glob("*.v"))
    if not SRAM_MODEL.is_file():
        raise CheckError(f"no SRAM model {SRAM_MODEL}")
    for path in hand_files + [SRAM_MODEL]:
        for name, ports in module_ports(path.read_text()).items():
            hand[name] = ports
    hand_used = sorted(cell for cell in used if cell in hand)

    # Liberty for the remaining cells, TT corner of each threshold voltage in use
    wanted = sorted(cell for cell in used if cell not in hand)
    by_threshold = {}
    unplaced = []
    for cell in wanted:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if match:
            by_threshold.setdefault(THRESHOLD[match.group(1)], []).append(cell)
        else:
            unplaced.append(cell)

    library = scratch / "liberty"
    library.mkdir()
    source = {}
    for threshold in sorted(by_threshold):
        for path in liberty_files(flow_home, threshold):
            if path.suffix == ".gz":
                target = library / path.name[:-3]
                with gzip.open(path, "rb") as packed, open(target, "wb") as plain:
                    shutil.copyfileobj(packed, plain, 1 << 20)
            else:
                target = path
            text = target.read_text(errors="replace")
            for name in re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M):
                source.setdefault(name, target)
    from_liberty = [cell for cell in wanted if cell in source]
    unplaced += [cell for cell in wanted if cell not in source and cell not in unplaced]

    script = scratch / "models.ys"
    models = scratch / "cells.v"
    files = sorted({str(source[cell]) for cell in from_liberty})
    if not from_liberty:
        raise CheckError("no cell of the netlist is in the kit's Liberty")
    lines = [f"read_liberty -ignore_miss_func {name}" for name in files]
    lines.append("select " + " ".join(from_liberty))
    lines.append(f"write_verilog -noattr -selected {models}")
    script.write_text("\n".join(lines) + "\n")
    run_tool(["yosys", "-q", "-s", str(script)], scratch / "yosys.log", TIMEOUT_YOSYS)
    shutil.rmtree(library)
    generated = module_ports(models.read_text())
    generated_count = sum(cell in generated for cell in from_liberty)

    # Cells without a Liberty function and without pins are physical only (taps, fill, decap)
    missing = [cell for cell in from_liberty if cell not in generated] + unplaced
    physical = []
    lacking = []
    for cell in missing:
        if all(not instance.pins for instance in used[cell]):
            physical.append(cell)
        else:
            lacking.append(cell)
    if lacking:
        raise CheckError(f"no simulation model for {', '.join(sorted(lacking))}: read_liberty "
                         f"leaves it out, so it needs a model in {HAND_MODELS}")

    directions = dict(generated)
    directions.update(hand)
    for cell in physical:
        directions[cell] = {}
    files = [models, SRAM_MODEL] + hand_files
    log(f"models for {len(used)} cell types: {generated_count} from "
        f"{len({source[cell] for cell in from_liberty})} Liberty files, {len(hand_used)} "
        f"hand-written ({', '.join(hand_used)}), {len(physical)} physical only ({', '.join(physical)}), "
        f"{time.monotonic() - started:.1f} s")
    return directions, files, set(physical)


# Chain trace

class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.parent = {}
        for target, source in netlist.aliases:
            self.join(target, source)
        self.ties = {self.find(net): value for net, value in netlist.ties}

        self.drivers = {}
        self.loads = {}
        for name, kind in netlist.ports.items():
            for bit in netlist.bits_of(name):
                net = self.find(bit)
                if kind == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

        for index, instance in enumerate(netlist.instances):
            ports = directions.get(instance.cell)
            if ports is None:
                raise CheckError(f"no model for cell {instance.cell}")
            for pin, bits in instance.pins.items():
                if pin not in ports:
                    raise CheckError(f"{instance.name}: cell {instance.cell} has no pin {pin}")
                table = self.drivers if ports[pin] == "output" else self.loads
                for bit in bits:
                    if not bit.startswith("'"):
                        table.setdefault(self.find(bit), []).append((index, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, index, pin):
        bits = self.netlist.instances[index].pins.get(pin, [])
        if len(bits) != 1 or bits[0].startswith("'"):
            return None
        return self.find(bits[0])

    def repeater(self, index):
        """Parity of a buffer or inverter cell, None for any other cell."""
        cell = self.netlist.instances[index].cell
        if BUFFER.match(cell):
            return 0
        if INVERTER.match(cell):
            return 1
        return None

    def successors(self, net):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, parity, repeaters = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                if index == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity, repeaters))
                    continue
                cell = self.netlist.instances[index].cell
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, parity, repeaters))
                elif pin == "A" and self.repeater(index) is not None:
                    output = self.pin_net(index, "Y")
                    if output is not None:
                        stack.append((output, parity ^ self.repeater(index), repeaters + 1))
        return found

    def source(self, net):
        """Port or cell that drives a net, looking back through buffers and inverters."""
        parity = 0
        for _ in range(64):
            if net in self.ties:
                return f"tied to {self.ties[net][1:]}", parity
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"{len(drivers)} drivers", parity
            index, pin = drivers[0]
            if index == "port":
                return pin, parity
            if self.repeater(index) is None:
                instance = self.netlist.instances[index]
                return f"{instance.cell} {instance.name.lstrip(chr(92))}", parity
            parity ^= self.repeater(index)
            net = self.pin_net(index, "A")
            if net is None:
                return "an unconnected buffer", parity
        return "a loop of buffers", parity


def describe(design, index):
    return design.netlist.instances[index].name.lstrip("\\")


def trace(design, chain_count):
    instances = design.netlist.instances
    problems = []
    scan_flops = [index for index, instance in enumerate(instances) if SCAN_FLOP.match(instance.cell)]
    chain_of = {}
    chains = []

    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        if design.netlist.ports.get("scan_in") != "input" or port not in design.netlist.bits_of("scan_in"):
            problems.append(f"no input port {port}")
            chains.append(None)
            continue
        net = design.find(port)
        order = []
        parity = 0
        repeaters = 0
        where = port
        complete = False
        while True:
            found = design.successors(net)
            if not found:
                problems.append(f"chain {chain} is cut after {where} (flop {len(order)}): "
                                f"it reaches no scan input and no scan_out")
                break
            if len(found) > 1:
                names = [item[1] if item[0] == "port" else describe(design, item[1]) for item in found]
                problems.append(f"chain {chain} forks after {where}: {', '.join(names[:3])}")
                break
            kind, target, hop_parity, hop_repeaters = found[0]
            parity ^= hop_parity
            repeaters += hop_repeaters
            if kind == "port":
                if target == f"scan_out[{chain}]":
                    complete = True
                else:
                    problems.append(f"chain {chain} from {port} ends at {target} "
                                    f"after {len(order)} flops")
                break
            if target in chain_of:
                other = chain_of[target]
                what = "loops back" if other == chain else f"joins chain {other}"
                problems.append(f"chain {chain} {what} at {describe(design, target)}")
                break
            chain_of[target] = chain
            order.append(target)
            output = "QN" if "QN" in instances[target].pins else "Q"
            parity ^= 1 if output == "QN" else 0
            net = design.pin_net(target, output)
            where = describe(design, target)
            if net is None:
                problems.append(f"chain {chain} is cut at {where}: no {output} net")
                break
        chains.append({"flops": order, "parity": parity, "repeaters": repeaters} if complete else None)

    # Flops left off every chain
    unchained = [index for index in scan_flops if index not in chain_of]
    if unchained:
        names = ", ".join(describe(design, index) for index in unchained[:3])
        problems.append(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain ({names})")
    plain = [instance.name for instance in instances if PLAIN_FLOP.match(instance.cell)]
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops ({', '.join(plain[:3])})")

    # Test enables
    gates = [index for index, instance in enumerate(instances) if CLOCK_GATE.match(instance.cell)]
    for label, group in (("scan flops", scan_flops), ("clock gates", gates)):
        wrong = []
        for index in group:
            bits = instances[index].pins.get("SE", [])
            net = design.pin_net(index, "SE")
            if net is not None:
                origin, parity = design.source(net)
            elif len(bits) == 1:
                origin, parity = f"tied to {bits[0][1:]}", 0
            else:
                origin, parity = "unconnected", 0
            if origin != "scan_en" or parity:
                inverted = " inverted" if origin == "scan_en" else ""
                wrong.append(f"{describe(design, index)}: {origin}{inverted}")
        if wrong:
            problems.append(f"SE of {len(wrong)} of {len(group)} {label} is not on scan_en "
                            f"({'; '.join(wrong[:3])})")

    lengths = [len(chain["flops"]) for chain in chains if chain is not None]
    if len(lengths) == chain_count and max(lengths) - min(lengths) > 1:
        problems.append(f"chains unbalanced: lengths {','.join(map(str, lengths))}")
    return chains, problems, len(scan_flops), len(gates)


# Deliberate fault for the negative run

def break_chain(netlist, chains):
    """Swap the SI connections of two flops in the middle of the first two chains."""
    first = chains[0]["flops"]
    second = chains[1]["flops"]
    one = netlist.instances[first[len(first) // 2]]
    two = netlist.instances[second[len(second) // 3]]
    text = netlist.text
    (start_one, end_one), (start_two, end_two) = one.spans["SI"], two.spans["SI"]
    pieces = sorted([(start_one, end_one, text[start_two:end_two]),
                     (start_two, end_two, text[start_one:end_one])], reverse=True)
    for start, end, replacement in pieces:
        text = text[:start] + replacement + text[end:]
    names = [instance.name.lstrip("\\") for instance in (one, two)]
    return text, f"SI of {names[0]} (chain 0) and {names[1]} (chain 1) swapped"


# Shift simulation

def testbench(netlist, chains):
    lengths = [len(chain["flops"]) for chain in chains]
    history = max(lengths) + 1
    last_cycle = WARMUP_CYCLES + max(lengths) + EXTRA_CYCLES
    lines = [
        "module scan_tb (",
        "    input wire clk",
        ");",
        "",
        f"    reg [{CHAINS - 1}:0] scan_in = {CHAINS}'d0;",
        f"    wire [{CHAINS - 1}:0] scan_out;",
        "    integer cycle = 0;",
        "",
    ]
    for chain in range(CHAINS):
        seed = (0x9E3779B97F4A7C15 * (chain + 1)) & 0xFFFFFFFFFFFFFFFF
        lines += [
            f"    reg [63:0] pattern_{chain} = 64'h{seed:016x};",
            f"    reg [{history - 1}:0] history_{chain} = {history}'d0;",
            f"    integer checks_{chain} = 0;",
            f"    integer errors_{chain} = 0;",
        ]

    # Ports other than the scan and clock ports are held at 0
    connections = []
    for name in netlist.port_order:
        kind = netlist.ports.get(name)
        width = len(netlist.bits_of(name))
        if name == "clk":
            value = "clk"
        elif name in ("rst_n", "scan_en"):
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif kind == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"        .{name}({value})")
    lines += ["", f"    {TOP} dut (", ",\n".join(connections), "    );", ""]

    lines += ["    always @(posedge clk) begin", "        cycle <= cycle + 1;"]
    for chain, length in enumerate(lengths):
        inversion = chains[chain]["parity"]
        lines += [
            f"        pattern_{chain} <= {{pattern_{chain}[62:0], pattern_{chain}[63] ^ pattern_{chain}[62] "
            f"^ pattern_{chain}[60] ^ pattern_{chain}[59]}};",
            f"        scan_in[{chain}] <= pattern_{chain}[63];",
            f"        history_{chain} <= {{history_{chain}[{history - 2}:0], scan_in[{chain}]}};",
            f"        if (cycle >= {WARMUP_CYCLES + length}) begin",
            f"            checks_{chain} <= checks_{chain} + 1;",
            f"            if (scan_out[{chain}] != (history_{chain}[{length - 1}] ^ 1'b{inversion})) begin",
            f"                errors_{chain} <= errors_{chain} + 1;",
            f"                if (errors_{chain} < 3) begin",
            f"                    $display(\"TB MISMATCH chain {chain} cycle %0d scan_out %b expected %b\", "
            f"cycle, scan_out[{chain}], history_{chain}[{length - 1}] ^ 1'b{inversion});",
            "                end",
            "            end",
            "        end",
        ]
    lines += [f"        if (cycle == {last_cycle}) begin"]
    for chain, length in enumerate(lengths):
        lines.append(f"            $display(\"TB CHAIN {chain} length {length} checks %0d errors %0d\", "
                     f"checks_{chain}, errors_{chain});")
    lines += ["            $display(\"TB DONE cycles %0d\", cycle);", "            $finish;",
              "        end", "    end", "", "endmodule", ""]
    return "\n".join(lines), last_cycle


HARNESS = """#include <cstdio>
#include "Vscan_tb.h"
#include "verilated.h"

int main(int argc, char** argv) {
    VerilatedContext context;
    context.commandArgs(argc, argv);
    Vscan_tb top{&context};
    top.clk = 0;
    top.eval();
    for (long edge = 0; edge < %(limit)d && !context.gotFinish(); ++edge) {
        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();
    }
    top.final();
    if (!context.gotFinish()) {
        std::printf("TB TIMEOUT\\n");
        return 1;
    }
    return 0;
}
"""


def simulate(scratch, netlist_path, netlist, chains, model_files, jobs):
    source, last_cycle = testbench(netlist, chains)
    (scratch / "scan_tb.v").write_text(source)
    (scratch / "scan_main.cpp").write_text(HARNESS % {"limit": last_cycle + 16})

    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "--no-timing",
               "--top-module", "scan_tb", "--Mdir", str(scratch / "obj"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-o", "scan_sim",
               str(scratch / "scan_tb.v"), str(netlist_path)] + [str(path) for path in model_files] + [
               str(scratch / "scan_main.cpp")]
    started = time.monotonic()
    run_tool(command, scratch / "verilator.log", TIMEOUT_BUILD, cwd=scratch, env=environment)
    log(f"testbench built by verilator in {time.monotonic() - started:.0f} s")

    started = time.monotonic()
    output_path = scratch / "simulation.log"
    try:
        run_tool([str(scratch / "obj" / "scan_sim")], output_path, TIMEOUT_RUN, cwd=scratch)
    except CheckError as error:
        raise CheckError(f"shift simulation: {error}")
    output = output_path.read_text(errors="replace")
    log(f"{last_cycle} shift cycles simulated in {time.monotonic() - started:.1f} s")

    problems = []
    for line in output.splitlines():
        if line.startswith("TB MISMATCH"):
            log(line[3:])
    results = re.findall(r"^TB CHAIN (\d+) length (\d+) checks (\d+) errors (\d+)$", output, re.M)
    if len(results) != len(chains) or not re.search(r"^TB DONE cycles \d+$", output, re.M):
        return [f"shift simulation ended without its summary (see {output_path})"]
    for chain, length, checks, errors in results:
        if int(checks) < EXTRA_CYCLES:
            problems.append(f"shift: chain {chain} checked only {checks} cycles")
        if int(errors):
            problems.append(f"shift: scan_out[{chain}] differed from scan_in[{chain}] delayed by {length} "
                            f"in {errors} of {checks} cycles")
    return problems


# Check

def write_netlist(database, scratch):
    script = scratch / "write_netlist.tcl"
    netlist = scratch / "netlist.v"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    started = time.monotonic()
    run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
             scratch / "openroad.log", TIMEOUT_OPENROAD)
    if "[ERROR" in (scratch / "openroad.log").read_text(errors="replace"):
        raise CheckError(f"openroad reported an error (log {scratch / 'openroad.log'})")
    if not netlist.is_file():
        raise CheckError("openroad wrote no netlist")
    log(f"netlist written by openroad in {time.monotonic() - started:.1f} s")
    return netlist


def check(arguments):
    database = Path(arguments.database).resolve()
    if not database.is_file():
        raise CheckError(f"no database {database}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    jobs = max(1, min(arguments.jobs, MAX_JOBS))

    name = f"{database.parent.name}_{database.name.split('.')[0]}"
    if arguments.break_chain:
        name += "_break_chain"
    scratch = Path(arguments.build).resolve() / name
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)

    if database.suffix == ".odb":
        netlist_path = write_netlist(database, scratch)
    else:
        netlist_path = scratch / "netlist.v"
        shutil.copyfile(database, netlist_path)

    started = time.monotonic()
    netlist = Netlist(netlist_path.read_text(errors="replace"))
    if netlist.module != TOP:
        raise CheckError(f"netlist top is {netlist.module}, not {TOP}")
    log(f"netlist read in {time.monotonic() - started:.1f} s: {len(netlist.instances)} instances")

    directions, model_files, physical = build_models(netlist, scratch, flow_home)
    design = Design(netlist, directions)
    chains, problems, flop_count, gate_count = trace(design, CHAINS)
    if problems:
        raise CheckError("; ".join(problems) + "; shift simulation not run")
    lengths = [len(chain["flops"]) for chain in chains]
    for chain, record in enumerate(chains):
        first = describe(design, record["flops"][0])
        last = describe(design, record["flops"][-1])
        log(f"chain {chain}: {lengths[chain]} flops, {record['repeaters']} buffers or inverters, "
            f"{'inverting' if record['parity'] else 'non-inverting'}, {first} .. {last}")
    log(f"{flop_count} scan flops all on chains, SE of every scan flop and "
        f"{gate_count} clock gates on scan_en")

    if arguments.break_chain:
        text, fault = break_chain(netlist, chains)
        (scratch / "netlist_broken.v").write_text(text)
        log(f"fault: {fault}")
        netlist = Netlist(text)
        _, structural, _, _ = trace(Design(netlist, directions), CHAINS)
        for problem in structural:
            log(f"trace on the broken netlist: {problem}")
        problems = [f"trace: {problem}" for problem in structural]
    else:
        problems = []

    # Taps, fill and decap have no pins, so they are left out of the simulation
    simulated = scratch / "netlist_shift.v"
    simulated.write_text(netlist.without(physical))
    problems += simulate(scratch, simulated, netlist, chains, model_files, jobs)
    if problems:
        raise CheckError("; ".join(problems))
    return lengths, flop_count


def main():
    parser = argparse.ArgumentParser(description="Trace and flush the scan chains of a database.")
    parser.add_argument("database", help="placed or routed .odb, or a Verilog netlist written from one")
    parser.add_argument("--build", default=str(ROOT / "build" / "scan_check"),
                        help="scratch folder (default build/scan_check)")
    parser.add_argument("--break-chain", action="store_true",
                        help="swap two SI connections before the simulation, which must then fail")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"threads, at most {MAX_JOBS}")
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        lengths, flop_count = check(arguments)
    except CheckError as error:
        log(f"done in {time.monotonic() - started:.0f} s")
        print(f"SCAN FAIL {error}", flush=True)
        return 1
    except Exception as error:
        print(f"SCAN FAIL internal error: {type(error).__name__}: {error}", flush=True)
        raise
    log(f"done in {time.monotonic() - started:.0f} s")
    print(f"SCAN PASS chains={len(lengths)} lengths={','.join(map(str, lengths))} flops={flop_count}",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
