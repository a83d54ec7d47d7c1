#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
import time

CHAINS = 8
CHAIN_CLOCKS = ["fe_clk"] + ["core_clk"] * (CHAINS - 1)
BUFFER = re.compile(r"^(BUF|HB|CKBUF|assign$)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=])",
    re.S,
)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class ParseError(Exception):
    pass


def fail(message):
    print(f"scan-trace: FAIL {message}")
    sys.exit(1)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"{path}:{line}: unexpected text {text[position:match.start()][:40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line, match.start(), match.end()))
        line += value.count("\n")
        position = match.end()
    if position != len(text):
        raise ParseError(f"{path}:{line}: unexpected text {text[position:position + 40]!r}")
    return tokens


def net_key(kind, value):
    if kind == "escaped":
        name = value[1:]
        return name if PLAIN_NAME.match(name) else value
    return value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}
        self.spans = {}


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0, len(self.text), len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise ParseError(f"{self.path}:{token[2]}: expected {wanted!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        token = self.peek()
        if token[0] not in ("name", "escaped"):
            raise ParseError(f"{self.path}:{token[2]}: expected a name, found {token[1]!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.identifier()[1])
            self.header(module)
            self.body(module)
            found[module.name] = module
        return found

    def header(self, module):
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(net_key(*self.identifier()[:2]))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return (msb, lsb)

    def declaration(self, module, keyword):
        bits = self.range() if self.peek()[1] == "[" else None
        while True:
            name = net_key(*self.identifier()[:2])
            if keyword != "wire":
                module.directions[name] = keyword
            if bits:
                module.ranges[name] = bits
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def body(self, module):
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                return
            if token[1] in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, token[1])
            elif token[1] == "assign":
                self.assign(module)
            elif token[0] in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped"):
                self.instance(module)
            else:
                raise ParseError(f"{self.path}:{token[2]}: unparsed statement starting {token[1]!r}")

    def instance(self, module):
        master_token = self.identifier()
        name_token = self.identifier()
        instance = Instance(master_token[1], name_token[1], master_token[2])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()[1]
            self.take("(")
            start = self.peek()[3]
            nets = [] if self.peek()[1] == ")" else self.expression(module)
            end = self.peek()[3]
            self.take(")")
            instance.pins[pin] = nets
            instance.spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    # Keep each assigned bit as a buffer from its source
    def assign(self, module):
        line = self.take("assign")[2]
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise ParseError(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
        for target_net, source_net in zip(target, source):
            instance = Instance("assign", f"assign:{target_net}", line)
            instance.pins = {"A": [source_net], "Y": [target_net]}
            module.instances.append(instance)

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return nets
        if token[0] == "constant":
            self.take()
            digits = token[1].split("'")[1][1:].replace("_", "").lower()
            if token[1].split("'")[1][0].lower() != "b":
                raise ParseError(f"{self.path}:{token[2]}: constant {token[1]} is not binary")
            return [f"const:{digit}" for digit in digits]
        name = net_key(*self.identifier()[:2])
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number")[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def read_models(paths):
    directions = {"assign": {"A": "input", "Y": "output"}}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(3)):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(2))
                for name in names.replace(",", " ").split():
                    pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


class Design:
    def __init__(self, top, models):
        self.top = top
        self.drivers = {}
        self.loads = {}
        missing = sorted({instance.master for instance in top.instances if instance.master not in models})
        if missing:
            fail(f"no model for {len(missing)} masters: {' '.join(missing[:10])}")
        for port, direction in top.directions.items():
            bits = [port]
            if port in top.ranges:
                msb, lsb = top.ranges[port]
                step = -1 if msb >= lsb else 1
                bits = [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
            for bit in bits:
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in top.instances:
            pins = models[instance.master]
            for pin, nets in instance.pins.items():
                if pin not in pins:
                    fail(f"line {instance.line}: {instance.master} has no pin {pin}")
                table = self.drivers if pins[pin] == "output" else self.loads
                for net in nets:
                    table.setdefault(net, []).append((instance, pin))

    def pin_net(self, instance, pin):
        nets = instance.pins.get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # Follow a net through buffers and inverters to the scan inputs and scan ports it reaches
    def scan_loads(self, net):
        found = []
        parents = {net: None}
        pending = [net]
        while pending:
            current = pending.pop()
            for load, pin in self.loads.get(current, []):
                if load == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, current))
                    continue
                if SCAN_FLOP.match(load.master) and pin == "SI":
                    found.append((load, pin, current))
                    continue
                if (BUFFER.match(load.master) or INVERTER.match(load.master)) and pin == "A":
                    output = self.pin_net(load, "Y")
                    if output is None or output in parents:
                        continue
                    parents[output] = (current, load)
                    pending.append(output)

        # Keep the cells on the way to each load
        results = []
        for target, pin, current in found:
            cells = []
            while parents[current] is not None:
                current, cell = parents[current]
                cells.append(cell)
            results.append((target, pin, cells[::-1]))
        return results

    # Find the port behind a pin through buffers, inverters and clock gates
    def source_port(self, net, cache):
        seen = []
        inversions = 0
        result = None
        while result is None:
            if net in cache:
                port, extra = cache[net]
                result = (port, inversions + extra)
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = (f"<{len(drivers)} drivers on {net}>", inversions)
                break
            driver, pin = drivers[0]
            if driver == "port":
                result = (pin, inversions)
                break
            seen.append((net, inversions))
            if CLOCK_GATE.match(driver.master):
                net = self.pin_net(driver, "CLK")
            elif BUFFER.match(driver.master) or INVERTER.match(driver.master):
                inversions += 1 if INVERTER.match(driver.master) else 0
                net = self.pin_net(driver, "A")
            else:
                result = (f"<{driver.master}>", inversions)
                break
            if net is None:
                result = ("<unconnected>", inversions)
                break
        for visited, depth in seen:
            cache[visited] = (result[0], result[1] - depth)
        return result


def trace_chains(design):
    chains = []
    problems = []
    chained = set()
    clock_cache = {}
    enable_cache = {}
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        finish = f"scan_out[{chain}]"
        if start not in design.drivers or finish not in design.loads:
            problems.append(f"chain {chain}: no port {start} or {finish}")
            chains.append(None)
            continue
        flops = []
        cells = []
        net = start
        ended = False
        while not ended:
            found = design.scan_loads(net)
            if len(found) != 1:
                where = flops[-1].name if flops else start
                targets = ", ".join(item[0] if item[0] == "port" else item[0].name for item in found)
                problems.append(f"chain {chain}: {where} reaches {len(found)} scan loads ({targets or 'none'})"
                                f" after {len(flops)} flops")
                break
            target, pin, path_cells = found[0]
            cells.extend(path_cells)
            if target == "port":
                if pin != finish:
                    problems.append(f"chain {chain}: ends on {pin}, not {finish}")
                ended = True
                break
            if target.name in chained:
                problems.append(f"chain {chain}: {target.name} is reached twice")
                break
            chained.add(target.name)
            flops.append(target)
            net = design.pin_net(target, "QN")
            if net is None:
                problems.append(f"chain {chain}: {target.name} has no QN net")
                break
        if not ended:
            chains.append(None)
            continue

        # Check the clock and scan enable of every flop
        clocks = {}
        enables = {}
        for flop in flops:
            port, clock_inversions = design.source_port(design.pin_net(flop, "CLK"), clock_cache)
            clocks.setdefault((port, clock_inversions % 2), []).append(flop.name)
            port, enable_inversions = design.source_port(design.pin_net(flop, "SE"), enable_cache)
            enables.setdefault((port, enable_inversions % 2), []).append(flop.name)
        wanted_clock = (CHAIN_CLOCKS[chain], 0)
        for (port, inverted), names in clocks.items():
            if (port, inverted) != wanted_clock:
                problems.append(f"chain {chain}: {len(names)} flops clocked from {port}"
                                f"{' inverted' if inverted else ''} (first {names[0]}), not {wanted_clock[0]}")
        for (port, inverted), names in enables.items():
            if (port, inverted) != ("scan_en", 0):
                problems.append(f"chain {chain}: {len(names)} flops take SE from {port}"
                                f"{' inverted' if inverted else ''} (first {names[0]}), not scan_en")

        # Count one inversion per flop (SI to QN) besides the path inverters
        chains.append({
            "length": len(flops),
            "buffers": sum(1 for cell in cells if BUFFER.match(cell.master)),
            "inverters": sum(1 for cell in cells if INVERTER.match(cell.master)),
            "inverted": (len(flops) + sum(1 for cell in cells if INVERTER.match(cell.master))) % 2,
            "clock": CHAIN_CLOCKS[chain],
            "first": flops[0].name if flops else "",
            "last": flops[-1].name if flops else "",
            "flops": flops,
        })
    return chains, problems, chained


def write_header(path, chains):
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_trace.py from the netlist under test\n\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(chain['length'] for chain in chains)};\n")
        for function, key in (("chain_length", "length"), ("chain_inverted", "inverted")):
            handle.write(f"\nfunction automatic int {function}(input int chain);\n  case (chain)\n")
            for index, chain in enumerate(chains):
                handle.write(f"    {index}: return {chain[key]};\n")
            handle.write("    default: return -1;\n  endcase\nendfunction\n")


def write_broken(path, text, design, chains, mode, chain):
    flops = chains[chain]["flops"]
    victim = flops[len(flops) // 2]
    pin = "SI" if mode == "si" else "SE"
    start, end = victim.spans[pin]
    with open(path, "w") as handle:
        handle.write(text[:start] + "1'b0" + text[end:])
    print(f"scan-trace: wrote {path} with {pin} of {victim.name} (chain {chain}, flop "
          f"{len(flops) // 2 + 1} of {len(flops)}) tied low")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="gokyo_clic")
    parser.add_argument("--header")
    parser.add_argument("--break-mode", choices=["si", "se"])
    parser.add_argument("--break-chain", type=int, default=3)
    parser.add_argument("--break-output")
    arguments = parser.parse_args()

    # Read the models and the netlist
    started = time.time()
    models = read_models(arguments.models)
    print(f"scan-trace: {len(models)} cell models")
    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
        modules = Parser(text, arguments.netlist).modules()
    except (OSError, ParseError) as error:
        fail(str(error))
    if arguments.top not in modules or len(modules) != 1:
        fail(f"expected one module {arguments.top}, found {' '.join(modules) or 'none'}")
    design = Design(modules[arguments.top], models)
    instances = design.top.instances
    cells = sum(1 for instance in instances if instance.master != "assign")
    print(f"scan-trace: {arguments.netlist}: {cells} instances, read in {time.time() - started:.0f} s")

    # Trace every chain from its scan_in port
    chains, problems, chained = trace_chains(design)
    for chain, record in enumerate(chains):
        if record:
            print(f"scan-trace: chain {chain}: {record['length']} flops on {record['clock']}, "
                  f"{record['buffers']} buffers, {record['inverters']} inverters, output "
                  f"{'inverted' if record['inverted'] else 'true'} ({record['first']} to {record['last']})")

    # Hold every register to a chain
    scan_flops = [instance for instance in instances if SCAN_FLOP.match(instance.master)]
    plain_flops = [instance for instance in instances if PLAIN_FLOP.match(instance.master)]
    unchained = [instance.name for instance in scan_flops if instance.name not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain (first {unchained[0]})")
    if plain_flops:
        problems.append(f"{len(plain_flops)} registers without scan (first {plain_flops[0].name})")
    print(f"scan-trace: {len(scan_flops)} scan flops, {len(chained)} on chains")

    # Let the simulation run whenever every chain reaches its scan_out port
    if arguments.header and all(chains):
        write_header(arguments.header, chains)
    for problem in problems:
        print(f"scan-trace: FAIL {problem}")
    if problems:
        sys.exit(1)

    if arguments.break_mode:
        write_broken(arguments.break_output, text, design, chains, arguments.break_mode, arguments.break_chain)
    print("scan-trace: PASS")


if __name__ == "__main__":
    main()
