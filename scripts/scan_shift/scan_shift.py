#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.assigns = []
        self.instances = []


def tokens_of(text):
    for token in TOKEN.findall(COMMENT.sub(" ", text)):
        yield token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text, path):
        self.tokens = list(tokens_of(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def skip_group(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            module.width[name] = bounds
            if kind != "wire":
                module.direction[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search("[xXzZ]", digits):
                return ["'x"] * int(size)
            number = int(digits, base)
            return ["'1" if number >> bit & 1 else "'0" for bit in reversed(range(int(size)))]
        if token[0].isdigit():
            return ["'1" if int(token) else "'0"]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [("ref", token, index) for index in range(msb, lsb + step, step)]
        return [("ref", token, None)]


def bit_names(module, atoms):
    names = []
    for atom in atoms:
        if isinstance(atom, str):
            names.append(atom)
            continue
        _, name, index = atom
        bounds = module.width.get(name)
        if index is not None:
            names.append(f"{name}[{index}]")
        elif bounds is None:
            names.append(name)
        else:
            msb, lsb = bounds
            step = -1 if msb >= lsb else 1
            names.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
    return names


def port_bits(module, port):
    return bit_names(module, [("ref", port, None)])


def model_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            body = match.group(2)
            for declaration in re.finditer(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)", body):
                names = re.sub(r"\b(wire|reg|logic|tri)\b|\[[^\]]*\]", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins[name] = declaration.group(1)
    return directions


class Design:
    def __init__(self, modules, top, directions):
        self.modules = modules
        self.top = modules[top]
        self.directions = directions
        self.parent = {}
        self.cells = []
        self.flatten(self.top, "")
        self.drivers = {}
        for port in self.top.ports:
            if self.top.direction.get(port) == "input":
                for bit in port_bits(self.top, port):
                    self.drivers[self.find(bit)] = ("port", bit)
        for index, (cell, name, pins) in enumerate(self.cells):
            for pin, nets in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                for net in nets:
                    root = self.find(net)
                    if root.startswith("'"):
                        continue
                    if root in self.drivers:
                        raise NetlistError(f"net {root} has two drivers")
                    self.drivers[root] = (index, pin)

    def pin_direction(self, cell, pin):
        known = self.directions.get(cell, {})
        if pin in known:
            return known[pin]
        return "output" if pin in OUTPUT_PINS else "input"

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants stay roots so that a tied net is recognised
        if first.startswith("'"):
            first, second = second, first
        self.parent[first] = second

    def flatten(self, module, prefix):
        def flat(bit):
            return bit if bit.startswith("'") else prefix + bit

        for left, right in module.assigns:
            for target, source in zip(bit_names(module, left), bit_names(module, right)):
                self.join(flat(target), flat(source))
        for cell, name, pins in module.instances:
            bits = {pin: [flat(bit) for bit in bit_names(module, atoms)] for pin, atoms in pins.items()}
            child = self.modules.get(cell)
            if child is None:
                self.cells.append((cell, prefix + name, bits))
                continue
            inner = prefix + name + "."
            for pin, outer in bits.items():
                for inside, outside in zip(port_bits(child, pin), outer):
                    self.join(inner + inside, outside)
            self.flatten(child, inner)


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins


def trace_chain(design, scan_in, scan_out, held):
    flops = []
    latches = []
    gates = []
    inverted = False
    seen = set()
    net = scan_out
    while True:
        root = design.find(net)
        if root in seen:
            raise NetlistError(f"chain to {scan_out} runs in a loop at net {root}")
        seen.add(root)
        driver = design.drivers.get(root)
        if driver is None:
            raise NetlistError(f"chain to {scan_out} ends at undriven net {root}")
        if driver[0] == "port":
            if driver[1] != scan_in:
                raise NetlistError(f"chain to {scan_out} starts at port {driver[1]}, not {scan_in}")
            break
        cell, name, pins = design.cells[driver[0]]
        pin = driver[1]
        if is_scan_flop(pins) and pin in ("Q", "Q_N"):
            flops.append(name)
            inverted ^= pin == "Q_N"
            net = pins["SCD"][0]
        elif cell.startswith("sg13g2_dl") and ("GATE_N" in pins or "GATE" in pins):
            latches.append(name)
            net = pins["D"][0]
        elif re.match(r"sg13g2_(buf|dlygate|dlyb|antennanp)", cell) or cell.startswith("sg13g2_IOPad"):
            net = pins.get("A", pins.get("c2p", pins.get("pad")))[0]
        elif re.match(r"sg13g2_inv_", cell):
            inverted = not inverted
            net = pins["A"][0]
        elif re.match(r"sg13g2_(and2|nand2)_", cell):
            through = [pin for pin in ("A", "B") if held_value(design, pins[pin][0], held) != 1]
            if len(through) != 1:
                raise NetlistError(f"chain to {scan_out} meets gate {name} ({cell}) that shift mode does not open")
            inverted ^= cell.startswith("sg13g2_nand")
            gates.extend(pins[pin][0] for pin in ("A", "B") if pin != through[0])
            net = pins[through[0]][0]
        elif re.match(r"sg13g2_mux2_", cell):
            select = held_value(design, pins["S"][0], held)
            if select is None:
                raise NetlistError(f"chain to {scan_out} meets mux {name} whose select shift mode does not hold")
            net = pins["A1" if select else "A0"][0]
        elif re.match(r"sg13g2_tie", cell):
            raise NetlistError(f"{scan_out} is tied off by {name}, so no chain is stitched to it")
        else:
            raise NetlistError(f"chain to {scan_out} meets {name} ({cell}) on pin {pin}")
    flops.reverse()
    latches.reverse()
    return flops, latches, inverted, gates


def falling_edge(design, pins):
    falling = False
    net = pins["CLK"][0]
    for _ in range(256):
        driver = design.drivers.get(design.find(net))
        if driver is None or driver[0] == "port":
            break
        cell, _, driver_pins = design.cells[driver[0]]
        if re.match(r"sg13g2_(buf|dlygate|dlyb)", cell):
            net = driver_pins["A"][0]
        elif re.match(r"sg13g2_inv_", cell):
            falling = not falling
            net = driver_pins["A"][0]
        elif re.match(r"sg13g2_s?lgcp_", cell):
            net = driver_pins["CLK"][0]
        else:
            break
    return falling


def held_value(design, net, held):
    # a net that reaches a held port through buffers and inverters
    invert = 0
    for _ in range(64):
        root = design.find(net)
        if root in ("'0", "'1"):
            return int(root[1]) ^ invert
        driver = design.drivers.get(root)
        if driver is None:
            return None
        if driver[0] == "port":
            value = held.get(driver[1])
            return None if value is None else value ^ invert
        cell, _, pins = design.cells[driver[0]]
        if re.match(r"sg13g2_(buf|dlygate|dlyb)", cell) or cell.startswith("sg13g2_IOPadIn"):
            net = pins.get("A", pins.get("pad"))[0]
        elif re.match(r"sg13g2_inv_", cell):
            invert ^= 1
            net = pins["A"][0]
        else:
            return None
    return None


def read_report(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4 and words[2] == "to":
                fields["chain"] = (words[1], words[3])
            elif words[0] == "flops":
                fields["flops"] = int(words[1])
            elif words[:2] == ["lockup", "latches"]:
                fields["latches"] = int(words[2])
            elif words[0] in ("first", "last"):
                fields[words[0]] = words[1].replace("\\", "")
            elif words[:2] == ["clock", "trees"]:
                fields["trees"] = int(words[2])
            else:
                raise NetlistError(f"{path}: line not understood: {line.strip()}")
    for key in ("chain", "flops", "latches", "first", "last"):
        if key not in fields:
            raise NetlistError(f"{path}: no '{key}' line")
    return fields


def chain_ports(design, pattern_in, pattern_out):
    ins = port_bits(design.top, pattern_in)
    outs = port_bits(design.top, pattern_out)
    if len(ins) != len(outs):
        raise NetlistError(f"{pattern_in} and {pattern_out} differ in width")
    return sorted(zip(ins, outs), key=lambda pair: pair[0])


def testbench_header(design, chains, pattern_extra, seed):
    lines = []
    for port in design.top.ports:
        bounds = design.top.width.get(port)
        range_text = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        direction = design.top.direction[port]
        if direction == "input":
            lines.append(f"logic {range_text}{port} = '0;")
        else:
            lines.append(f"wire {range_text}{port};")
    lines.append("")
    lines.append(f"{design.top.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in design.top.ports))
    lines.append(");")
    lines.append("")
    count = len(chains)
    lines.append(f"localparam int CHAINS = {count};")
    lines.append(f"localparam int PATTERN_EXTRA = {pattern_extra};")
    lines.append(f"localparam int SEED = {seed};")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    lines.append(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};")
    lines.append("")
    lines.append("task automatic drive_chain(input int chain, input logic value);")
    lines.append("    case (chain)")
    for index, chain in enumerate(chains):
        lines.append(f"        {index}: {chain['scan_in']} = value;")
    lines.append("    endcase")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic logic sample_chain(input int chain);")
    lines.append("    case (chain)")
    for index, chain in enumerate(chains):
        lines.append(f"        {index}: return {chain['scan_out']};")
    lines.append("    endcase")
    lines.append("    return 1'bx;")
    lines.append("endfunction")
    return "\n".join(lines) + "\n"


def prepare(args):
    directions = model_directions(args.models)
    modules = {}
    for path in args.netlist:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {' '.join(args.netlist)}")
    design = Design(modules, args.top, directions)
    held = {"test_mode": 1, "scan_en": 1, args.reset: 1}
    scan_flops = {name for _, name, pins in design.cells if is_scan_flop(pins)}
    pins_of = {name: pins for _, name, pins in design.cells}
    plain_flops = sorted(name for cell, name, pins in design.cells
                         if re.match(r"sg13g2_df", cell) and not is_scan_flop(pins))

    # trace each chain back from its output
    failures = []
    chains = []
    on_chain = {}
    for scan_in, scan_out in chain_ports(design, args.scan_in, args.scan_out):
        try:
            flops, latches, inverted, gates = trace_chain(design, scan_in, scan_out, held)
        except NetlistError as error:
            failures.append(str(error))
            continue
        for flop in flops:
            if flop in on_chain:
                failures.append(f"{flop} is on the chains to {on_chain[flop]} and {scan_out}")
            on_chain[flop] = scan_out

        # the output must be blocked in functional mode
        functional = {"test_mode": 0, "scan_en": 0, args.reset: 1}
        if args.gated and not any(held_value(design, net, functional) == 0 for net in gates):
            failures.append(f"{scan_out} is not gated by test_mode")

        # a falling-edge flop between rising-edge ones takes its bit half a cycle after its neighbour, so it
        # adds no cycle, and at either end of a chain it would meet the tester's edge
        falling = [flop for flop in flops if falling_edge(design, pins_of[flop])]
        if flops and (falling_edge(design, pins_of[flops[0]]) or falling_edge(design, pins_of[flops[-1]])):
            failures.append(f"the chain to {scan_out} starts or ends on a falling-edge flop")
        chains.append({"scan_in": scan_in, "scan_out": scan_out, "flops": flops, "latches": latches,
                       "inverted": inverted, "falling": falling, "length": len(flops) - len(falling)})
        print(f"chain {scan_in} to {scan_out}: {len(flops)} flops, {len(latches)} lockup latches"
              f"{f', {len(falling)} on the falling edge' if falling else ''}{', inverted' if inverted else ''}")

    missing = sorted(scan_flops - set(on_chain))
    if missing:
        failures.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, first {missing[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops have no scan input, first {plain_flops[0]}")
    if not scan_flops:
        failures.append("the netlist has no scan flops")

    # the stitched lengths are what the bench expects
    for path in args.report:
        report = read_report(path)
        matched = [chain for chain in chains if chain["scan_out"] == report["chain"][1]]
        if not matched:
            failures.append(f"{path}: the chain to {report['chain'][1]} was not traced")
            continue
        chain = matched[0]
        chain["length"] = report["flops"] - len(chain["falling"])
        if report["flops"] != len(chain["flops"]):
            failures.append(f"{path}: {report['flops']} flops stitched, {len(chain['flops'])} traced")
        if report["latches"] != len(chain["latches"]):
            failures.append(f"{path}: {report['latches']} lockup latches stitched, {len(chain['latches'])} traced")
        if chain["flops"] and (chain["flops"][0] != report["first"] or chain["flops"][-1] != report["last"]):
            failures.append(f"{path}: chain runs from {chain['flops'][0]} to {chain['flops'][-1]}, "
                            f"stitched from {report['first']} to {report['last']}")
    # cells without a model are accepted only where they connect nothing, as pad fillers and corners do
    stubs = sorted({cell for cell, _, pins in design.cells if cell not in directions and not pins})
    unmodelled = sorted({cell for cell, _, pins in design.cells if cell not in directions and pins})
    if unmodelled:
        failures.append(f"no model for {', '.join(unmodelled)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if not chains or unmodelled:
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_shift_dut.svh"), "w") as handle:
        handle.write(testbench_header(design, chains, args.extra, args.seed))
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"chains": chains, "failures": failures}, handle, indent=1)
    with open(os.path.join(args.out, "empty_cells.v"), "w") as handle:
        handle.write("`timescale 1ns / 1ps\n")
        handle.writelines(f"module {cell};\nendmodule\n" for cell in stubs)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write(f"{os.path.abspath(os.path.join(args.out, 'empty_cells.v'))}\n")
        for path in args.models + args.netlist:
            handle.write(f"{os.path.abspath(path)}\n")
        handle.write(f"{os.path.abspath(args.testbench)}\n")
    return 0


def judge(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        prepared = json.load(handle)
    chains = prepared["chains"]
    if not os.path.exists(args.log):
        print(f"FAIL no simulation log {args.log}")
        return 1
    results = {}
    verdict = None
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"\s*chain (\d+) length (\d+) bits (\d+) errors (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(group) for group in match.groups()[1:]]
            match = re.match(r"\s*SCAN SHIFT (PASS|FAIL)", line)
            if match:
                verdict = match.group(1)
    failures = list(prepared["failures"])
    if verdict is None:
        failures.append("the simulation did not finish")
    for index, chain in enumerate(chains):
        if index not in results:
            failures.append(f"no result for chain {chain['scan_in']} to {chain['scan_out']}")
            continue
        length, bits, errors = results[index]
        if length != chain["length"] or errors or bits <= length:
            failures.append(f"chain {chain['scan_in']} to {chain['scan_out']}: {errors} of {bits} bits wrong "
                            f"after {length} cycles")
        else:
            print(f"chain {chain['scan_in']} to {chain['scan_out']}: {bits} bits out after {length} cycles, "
                  f"{len(chain['latches'])} lockup latches")
    if verdict != "PASS" and not failures:
        failures.append("the testbench reports a failure")
    for failure in failures:
        print(f"FAIL {failure}")
    print("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def swap(args):
    with open(args.netlist) as handle:
        text = handle.read()
    connections = list(re.finditer(r"\.SCD\((\s*(?:\\\S+\s|[^()\s]+)\s*)\)", text))
    if len(connections) < 2:
        print(f"FAIL {args.netlist} has fewer than two scan connections")
        return 1
    first = connections[len(connections) // 3]
    second = connections[2 * len(connections) // 3]
    if first.group(1).strip() == second.group(1).strip():
        print("FAIL the two scan connections share a net")
        return 1
    swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
               + text[second.end(1):])
    with open(args.output, "w") as handle:
        handle.write(swapped)
    print(f"swapped scan inputs {first.group(1).strip()} and {second.group(1).strip()}")
    return 0


def ungate(args):
    directions = model_directions(args.models)
    modules = {}
    with open(args.netlist) as handle:
        text = handle.read()
    modules.update(Parser(text, args.netlist).modules())
    for path in args.others:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    design = Design(modules, args.top, directions)
    functional = {"test_mode": 0, "scan_en": 0, "rst_n": 1}
    for cell, name, pins in design.cells:
        if not re.match(r"sg13g2_and2_", cell) or "scan_out" not in name:
            continue
        blocked = [pin for pin in ("A", "B") if held_value(design, pins[pin][0], functional) == 0]
        if len(blocked) != 1:
            continue
        instance = re.search(re.escape("\\" + name) + r"\s*\((.*?)\);", text, re.DOTALL)
        if instance is None:
            continue
        body = re.sub(r"\." + blocked[0] + r"\([^()]*\)", f".{blocked[0]}(1'b1)", instance.group(1))
        text = text[:instance.start(1)] + body + text[instance.end(1):]
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"tied the test_mode input {blocked[0]} of {name} high")
        return 0
    print(f"FAIL no test_mode gate of a scan output in {args.netlist}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", nargs="+", required=True)
    setup.add_argument("--top", required=True)
    setup.add_argument("--models", nargs="+", required=True)
    setup.add_argument("--report", nargs="*", default=[])
    setup.add_argument("--scan-in", default="scan_in")
    setup.add_argument("--scan-out", default="scan_out")
    setup.add_argument("--reset", default="rst_n")
    setup.add_argument("--gated", action="store_true", help="each scan output must be blocked while test_mode is 0")
    setup.add_argument("--testbench", default=os.path.join(os.path.dirname(__file__), "scan_shift_tb.sv"))
    setup.add_argument("--extra", type=int, default=257)
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--out", required=True)
    check = commands.add_parser("judge")
    check.add_argument("--out", required=True)
    check.add_argument("--log", required=True)
    broken = commands.add_parser("swap")
    broken.add_argument("netlist")
    broken.add_argument("output")
    opened = commands.add_parser("ungate")
    opened.add_argument("netlist")
    opened.add_argument("output")
    opened.add_argument("--top", required=True)
    opened.add_argument("--models", nargs="+", required=True)
    opened.add_argument("--others", nargs="*", default=[])
    args = parser.parse_args()
    try:
        return {"prepare": prepare, "judge": judge, "swap": swap, "ungate": ungate}[args.command](args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
