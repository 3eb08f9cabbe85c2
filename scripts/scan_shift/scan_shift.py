#!/usr/bin/env python3
"""Scan shift simulation support: chain trace, bench generation, response check.

Subcommands (run.sh calls them in this order):

  prepare OUT_DIR MODELS NETLIST...   trace every chain of the netlist's top
      module through buffers, inverters, latches, scan flops and the chains of
      sub-blocks defined in the other netlists, and write trace.json, the
      bench include (dut.svh) and stub models for cells without a model
  check OUT_DIR LOG...                measure each chain's length and inversion
      from the simulated responses and compare them with the trace
  cut OUT_DIR MODELS NETLIST CHAIN [NETLIST...]   copy the first netlist with
      the scan input of the middle flop of its chain CHAIN disconnected

Every line that the parser does not understand is an error, never skipped.
"""
import json
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\d\w*)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
OTHER_FLOP = re.compile(r"^(DFF\w+|ASYNC\w+)_ASAP7_75t_\w+$")
RESET_LOW = re.compile(r"(^|_)(rst_n|reset_n|rstn|resetn)$")
RESET_HIGH = re.compile(r"(^|_)(rst|reset)$")
TIED_HIGH = ("scan_en", "test_mode")

# Verilator is two-state, so an X shows up as a difference between two runs
# that start from different random states. The first FLUSH_MARGIN cycles
# after the longest possible chain are the window the length is fitted on.
FLUSH_MARGIN = 256

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
  | (?P<other>\S)
""", re.VERBOSE)


class ParseError(Exception):
    pass


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        kind = match.lastgroup
        if kind == "other":
            raise ParseError(f"{path}:{line}: unexpected character {match.group()!r}")
        tokens.append((match.group(), line))
    return tokens


def constant_bits(token):
    """Bits of a sized constant, MSB first, as keys like 1'b0."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return [f"1'b{int(token) & 1}"]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if any(c in "xz?" for c in digits):
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"1'b{value >> bit & 1}" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.ports = {}        # name -> (direction, msb, lsb) with msb None for scalars
        self.ranges = {}       # declared name -> (msb, lsb) for buses
        self.instances = []    # (type, name, {pin: expression}, line)
        self.assigns = []      # (lhs expression, rhs expression, line)

    def bits(self, name):
        """Keys of all bits of a declared name, MSB first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expand(self, expression):
        bits = []
        for item in expression:
            kind = item[0]
            if kind == "const":
                bits.extend(constant_bits(item[1]))
            elif kind == "bit":
                bits.append(f"{item[1]}[{item[2]}]")
            elif kind == "slice":
                _, name, msb, lsb = item
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
            else:
                bits.extend(self.bits(item[1]))
        return bits


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ParseError(f"{self.path}: unexpected end of file")
        token, line = self.tokens[self.index]
        if expected is not None and token != expected:
            raise ParseError(f"{self.path}:{line}: expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def line(self):
        index = min(self.index, len(self.tokens) - 1)
        return self.tokens[index][1]

    def error(self, message):
        raise ParseError(f"{self.path}:{self.line()}: {message}")

    def identifier(self):
        token = self.take()
        if not (token[0] == "\\" or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token)):
            self.index -= 1
            self.error(f"expected a name, found {token!r}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.error(f"expected a number, found {token!r}")
        return int(token)

    def optional_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        """A connection or assign operand as a list of items, MSB first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            items = []
            if self.peek() == "}":
                self.error("empty concatenation")
            while True:
                items.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return items
        if token is not None and (token[0].isdigit() or token[0] == "'"):
            return [("const", self.take())]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return [("slice", name, msb, lsb)]
            self.take("]")
            return [("bit", name, msb)]
        return [("name", name)]

    def module(self):
        self.take("module")
        module = Module(self.identifier(), self.path)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.error("ANSI port lists are not expected in a netlist")
                module.port_order.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.error(f"module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        rng = self.optional_range()
        while True:
            name = self.identifier()
            if rng is not None:
                module.ranges[name] = rng
            if kind in ("input", "output", "inout"):
                msb, lsb = rng if rng is not None else (None, None)
                module.ports[name] = (kind, msb, lsb)
            if kind in ("supply0", "supply1"):
                module.assigns.append(([("name", name)], [("const", "1'b0" if kind == "supply0" else "1'b1")],
                                       self.line()))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        line = self.line()
        self.take("assign")
        while True:
            lhs = self.expression()
            self.take("=")
            rhs = self.expression()
            module.assigns.append((lhs, rhs, line))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        line = self.line()
        cell = self.identifier()
        if self.peek() == "#":
            self.error(f"parameterized instance of {cell} is not expected in a netlist")
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"instance {name}: only named connections are supported")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections, line))


def parse_netlist(path):
    text = strip_comments(Path(path).read_text())
    parser = Parser(tokenize(text, path), path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            parser.error(f"expected module, found {parser.peek()!r}")
        module = parser.module()
        if module.name in modules:
            raise ParseError(f"{path}: module {module.name} defined twice")
        modules[module.name] = module
    return modules


def model_ports(paths):
    """Port directions and ranges of behavioural models (cells, macros)."""
    models = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            name, body = match.group(1), match.group(2)
            ports = {}
            pattern = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*"
                                 r"(?:signed\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                                 r"((?:\\\S+|\w+)(?:\s*,\s*(?!input\b|output\b|inout\b)(?:\\\S+|\w+))*)")
            for port in pattern.finditer(body):
                direction, msb, lsb, names = port.groups()
                for port_name in re.split(r"\s*,\s*", names.strip()):
                    ports[port_name] = (direction, None if msb is None else int(msb),
                                        None if lsb is None else int(lsb))
            if name in models:
                raise ParseError(f"{path}: model {name} defined twice")
            models[name] = (ports, path)
    return models


def port_bits(name, spec):
    _, msb, lsb = spec
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Design:
    """Connectivity of every netlist module, with drivers by net bit."""

    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.drivers = {}
        self.inputs = {}
        self.cells = {}
        for module in modules.values():
            self.index(module)

    def ports_of(self, cell):
        if cell in self.modules:
            return self.modules[cell].ports
        if cell in self.models:
            return self.models[cell][0]
        return None

    def index(self, module):
        drivers = {}
        inputs = set()
        cells = {}

        def drive(bit, source, line):
            if bit.startswith("1'b"):
                raise ParseError(f"{module.path}:{line}: constant {bit} driven")
            if bit in drivers:
                raise ParseError(f"{module.path}:{line}: net {bit} has two drivers, "
                                 f"{drivers[bit]} and {source}")
            drivers[bit] = source

        for name, spec in module.ports.items():
            if spec[0] == "input":
                for bit in port_bits(name, spec):
                    inputs.add(bit)
                    drive(bit, ("port", bit), 0)
            elif spec[0] == "inout":
                raise ParseError(f"{module.path}: inout port {name} is not supported")
        for lhs, rhs, line in module.assigns:
            left = module.expand(lhs)
            right = module.expand(rhs)
            if len(left) != len(right):
                raise ParseError(f"{module.path}:{line}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                drive(target, ("assign", source), line)
        for cell, name, connections, line in module.instances:
            ports = self.ports_of(cell)
            if ports is None:
                if connections:
                    raise ParseError(f"{module.path}:{line}: no model for cell {cell} ({name})")
                cells[name] = (cell, {})
                continue
            pins = {}
            for pin, expression in connections.items():
                if pin not in ports:
                    raise ParseError(f"{module.path}:{line}: {cell} has no pin {pin} ({name})")
                bits = module.expand(expression)
                if not bits:
                    continue
                keys = port_bits(pin, ports[pin])
                if len(bits) != len(keys):
                    raise ParseError(f"{module.path}:{line}: {name}.{pin} connects {len(bits)} bits "
                                     f"to a {len(keys)}-bit pin")
                for key, bit in zip(keys, bits):
                    pins[key] = bit
                    if ports[pin][0] == "output":
                        drive(bit, ("cell", name, key), line)
            cells[name] = (cell, pins)
        self.drivers[module.name] = drivers
        self.inputs[module.name] = inputs
        self.cells[module.name] = cells


def chain_ports(module):
    """Chain numbers with their scan_in and scan_out bits."""
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise ParseError(f"module {module.name} has no scan_in or scan_out port")
    ins = port_bits("scan_in", module.ports["scan_in"])
    outs = port_bits("scan_out", module.ports["scan_out"])
    if len(ins) != len(outs):
        raise ParseError(f"module {module.name}: {len(ins)} scan inputs but {len(outs)} scan outputs")
    chains = {}
    for bit in outs:
        number = int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0
        chains[number] = (f"scan_in[{number}]" if "[" in bit else "scan_in", bit)
    return chains


class Tracer:
    def __init__(self, design):
        self.design = design
        self.cache = {}

    def flattened_flops(self, module_name):
        count = 0
        for cell, _ in self.design.cells[module_name].values():
            if SCAN_FLOP.match(cell):
                count += 1
            elif cell in self.design.modules:
                count += self.flattened_flops(cell)
        return count

    def trace(self, module_name, out_bit):
        """Walk back from an output bit to the input bit that feeds it.

        Returns a dict with the start bit, the local scan flops in shift
        order from the output backwards, the flattened flop count, the
        inversions, the latches and the sub-block chains passed, or an error.
        """
        key = (module_name, out_bit)
        if key in self.cache:
            return self.cache[key]
        drivers = self.design.drivers[module_name]
        inputs = self.design.inputs[module_name]
        cells = self.design.cells[module_name]
        result = {"start": None, "flops": [], "length": 0, "inversions": 0, "latches": 0,
                  "blocks": [], "error": None}
        net = out_bit
        seen = set()
        while True:
            if net in inputs:
                result["start"] = net
                break
            if net in seen:
                result["error"] = f"loop at net {net}"
                break
            seen.add(net)
            source = drivers.get(net)
            if net.startswith("1'b"):
                result["error"] = f"tied to {net} after {result['length']} flops"
                break
            if source is None:
                result["error"] = f"net {net} undriven after {result['length']} flops"
                break
            if source[0] == "assign":
                net = source[1]
                continue
            _, name, pin = source
            cell, pins = cells[name]
            if SCAN_FLOP.match(cell):
                result["flops"].append(name)
                result["length"] += 1
                if pin == "QN":
                    result["inversions"] += 1
                elif pin != "Q":
                    result["error"] = f"scan flop {name} drives the chain from pin {pin}"
                    break
                net = pins.get("SI")
                if net is None:
                    result["error"] = f"scan flop {name} has no scan input after {result['length']} flops"
                    break
            elif LATCH.match(cell):
                result["latches"] += 1
                net = pins.get("D")
            elif BUFFER.match(cell):
                net = pins.get("A")
            elif INVERTER.match(cell):
                result["inversions"] += 1
                net = pins.get("A")
            elif cell in self.design.modules:
                inner = self.trace(cell, pin)
                if inner["error"] is not None:
                    result["error"] = f"{name} ({cell}) {pin}: {inner['error']}"
                    break
                result["blocks"].append({"instance": name, "out": pin, "in": inner["start"],
                                         "length": inner["length"]})
                result["length"] += inner["length"]
                result["inversions"] += inner["inversions"]
                result["latches"] += inner["latches"]
                net = pins.get(inner["start"])
            else:
                result["error"] = f"{name} ({cell}) pin {pin} is on the chain"
                break
            if net is None:
                result["error"] = f"{name} ({cell}) has an unconnected input on the chain"
                break
        self.cache[key] = result
        return result


def trace_level(design, top):
    """Trace every chain of the top module and of the sub-blocks it uses."""
    tracer = Tracer(design)
    report = {"top": top, "modules": {}, "chains": {}, "errors": []}

    def check_module(module_name):
        module = design.modules[module_name]
        chains = chain_ports(module)
        local = [name for name, (cell, _) in design.cells[module_name].items() if SCAN_FLOP.match(cell)]
        on_chains = []
        results = {}
        for number in sorted(chains):
            scan_in, scan_out = chains[number]
            result = tracer.trace(module_name, scan_out)
            if result["error"] is None and result["start"] != scan_in:
                result = dict(result, error=f"starts at {result['start']}, not at {scan_in}")
            results[number] = result
            on_chains.extend(result["flops"])
        unique = set(on_chains)
        other = [cell for cell, _ in design.cells[module_name].values() if OTHER_FLOP.match(cell)]
        summary = {
            "chains": len(chains),
            "scan_flops": len(local),
            "flattened_scan_flops": tracer.flattened_flops(module_name),
            "on_chains": len(unique),
            "on_two_chains": len(on_chains) - len(unique),
            "other_flops": sorted(set(other)),
            "other_flop_count": len(other),
        }
        report["modules"][module_name] = summary
        if summary["on_two_chains"]:
            report["errors"].append(f"{module_name}: {summary['on_two_chains']} scan flops on two chains")
        missing = len(local) - len(unique & set(local))
        if missing and all(r["error"] is None for r in results.values()):
            report["errors"].append(f"{module_name}: {missing} of {len(local)} scan flops on no chain")
        return results

    sub_modules = sorted({cell for cell, _ in design.cells[top].values() if cell in design.modules})
    sub_chains = {}
    for sub in sub_modules:
        results = check_module(sub)
        sub_chains[sub] = len(results)
        for number, result in results.items():
            if result["error"] is not None:
                report["errors"].append(f"{sub} chain {number}: {result['error']}")

    results = check_module(top)
    instances = {sub: sorted((name for name, (cell, _) in design.cells[top].items() if cell == sub),
                             key=natural_key) for sub in sub_modules}
    for number, result in results.items():
        entry = {
            "length": result["length"] if result["error"] is None else None,
            "inversions": result["inversions"],
            "parity": result["inversions"] % 2,
            "latches": result["latches"],
            "blocks": result["blocks"],
            "error": result["error"],
        }
        if result["error"] is None:
            if result["length"] == 0:
                entry["error"] = "no scan flop on the chain"
            for block in result["blocks"]:
                sub = design.cells[top][block["instance"]][0]
                count = sub_chains[sub]
                expected_instance = instances[sub][number // count] \
                    if number // count < len(instances[sub]) else None
                expected_in = f"scan_in[{number % count}]"
                if block["instance"] != expected_instance or block["in"] != expected_in:
                    entry["error"] = (f"passes {block['instance']} {block['in']}, expected "
                                      f"{expected_instance} {expected_in}")
        if entry["error"] is not None:
            report["errors"].append(f"chain {number}: {entry['error']}")
        report["chains"][str(number)] = entry
    return report


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def load_design(model_paths, netlist_paths):
    """Models and netlist modules; the top is the first netlist's first module."""
    models = model_ports(model_paths)
    modules = {}
    top = None
    for path in netlist_paths:
        for name, module in parse_netlist(path).items():
            if name in modules:
                raise ParseError(f"module {name} defined in {modules[name].path} and in {path}")
            if name in models:
                raise ParseError(f"module {name} of {path} is also a cell model")
            modules[name] = module
            top = top or name
    if top is None:
        raise ParseError(f"no module in {netlist_paths[0]}")
    if any(cell == top for module in modules.values() for cell, _, _, _ in module.instances):
        raise ParseError(f"{top} of {netlist_paths[0]} is instantiated by another module")
    return modules, models, top


def stub_models(modules, models, icg_model):
    """Empty modules for physical cells without pins, and ICG sizes mapped
    onto the project's ICG model. Returns the Verilog text and the notes."""
    lines = ["// Generated for the scan shift simulation.", ""]
    notes = []
    done = set()
    for module in modules.values():
        for cell, name, connections, line in module.instances:
            if cell in models or cell in modules or cell in done:
                continue
            if CLOCK_GATE.match(cell):
                if icg_model not in models:
                    raise ParseError(f"no model {icg_model} for the clock gate {cell}")
                lines += [f"module {cell} (output GCLK, input ENA, input SE, input CLK);",
                          f"  {icg_model} gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));",
                          "endmodule", ""]
                notes.append(f"{cell} simulated as {icg_model}")
                models[cell] = ({"GCLK": ("output", None, None), "ENA": ("input", None, None),
                                 "SE": ("input", None, None), "CLK": ("input", None, None)}, "stub")
            elif not connections:
                lines += [f"module {cell} ();", "endmodule", ""]
                notes.append(f"{cell} has no pins in the netlist, empty model")
                models[cell] = ({}, "stub")
            else:
                raise ParseError(f"{module.path}:{line}: no model for cell {cell} ({name})")
            done.add(cell)
    return "\n".join(lines), notes


def bench_include(module, chain_count, cycles):
    """Declarations, drivers and the DUT instance for scan_shift_tb.sv.

    The mode inputs are variables set at run time, not constants, so that
    the simulator cannot fold the functional logic away behind scan_en.
    """
    lines = [f"// Generated for {module.name}.",
             f"localparam int CHAINS = {chain_count};",
             f"localparam int CYCLES = {cycles};",
             "logic [CHAINS-1:0] scan_in_bits;",
             "wire  [CHAINS-1:0] scan_out_bits;"]
    roles = {}
    drive = []
    hold = []
    connections = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        width = 1 if msb is None else abs(msb - lsb) + 1
        decl = "" if msb is None else f"[{msb}:{lsb}] "
        if name == "clk":
            roles[name] = "clock"
            connections.append(".clk(clk)")
        elif name == "scan_in":
            roles[name] = "scan pattern"
            connections.append(".scan_in(scan_in_bits)")
        elif name == "scan_out":
            roles[name] = "observed"
            connections.append(".scan_out(scan_out_bits)")
        elif name in TIED_HIGH or (direction == "input" and RESET_LOW.search(name)):
            roles[name] = "1" if name in TIED_HIGH else "1 (reset inactive)"
            lines.append(f"logic {decl}in_{name};")
            hold.append(f"  in_{name} = {{{width}{{shift_mode}}}};")
            connections.append(f".{name}(in_{name})")
        elif direction == "input" and RESET_HIGH.search(name):
            roles[name] = "0 (reset inactive)"
            lines.append(f"logic {decl}in_{name};")
            hold.append(f"  in_{name} = {{{width}{{!shift_mode}}}};")
            connections.append(f".{name}(in_{name})")
        elif direction == "input":
            roles[name] = "random every cycle"
            signal = f"in_{name}"
            lines.append(f"logic {decl}{signal};")
            words = (width + 31) // 32
            parts = ", ".join("next_random()" for _ in range(words))
            value = f"{{{parts}}}" if words > 1 else parts
            drive.append(f"  {signal} = {width}'({value});")
            connections.append(f".{name}({signal})")
        else:
            roles[name] = "open"
            signal = f"out_{name}"
            lines.append(f"wire {decl}{signal};")
            connections.append(f".{name}({signal})")
    for required in ("clk", "scan_in", "scan_out") + TIED_HIGH:
        if required not in module.ports:
            raise ParseError(f"{module.name} has no port {required}")
    lines.append("task automatic hold_mode(input logic shift_mode);")
    lines.extend(hold)
    lines.append("endtask")
    lines.append("task automatic drive_functional();")
    lines.extend(drive or ["  ;"])
    lines.append("endtask")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(f"  {c}" for c in connections))
    lines.append(");")
    return "\n".join(lines) + "\n", roles


def command_prepare(out_dir, models_path, netlists):
    out = Path(out_dir)
    macros = sorted(str(p) for p in Path("macros").glob("*.v"))
    try:
        modules, models, top = load_design([models_path] + macros, netlists)
        stubs, notes = stub_models(modules, models, "ICGx1_ASAP7_75t_L")
        (out / "stubs.v").write_text(stubs)
        design = Design(modules, models)
        report = trace_level(design, top)
    except ParseError as error:
        fail(str(error))
    module = modules[top]
    chains = report["chains"]
    bound = report["modules"][top]["flattened_scan_flops"]
    if bound == 0:
        fail(f"no scan flops in {top}")
    cycles = bound + FLUSH_MARGIN
    try:
        include, roles = bench_include(module, len(chains), cycles)
    except ParseError as error:
        fail(str(error))
    (out / "dut.svh").write_text(include)
    report["cycles"] = cycles
    report["flush"] = bound
    report["roles"] = roles
    report["notes"] = notes
    report["netlists"] = netlists
    (out / "trace.json").write_text(json.dumps(report, indent=1))

    print(f"Top {top}, netlists: {' '.join(netlists)}")
    for name, summary in report["modules"].items():
        other = f", other flops off the chains: {summary['other_flop_count']} " \
                f"({' '.join(summary['other_flops'])})" if summary["other_flop_count"] else ""
        print(f"Trace {name}: {summary['chains']} chains, {summary['on_chains']} of "
              f"{summary['scan_flops']} scan flops on chains{other}")
    for note in notes:
        print(f"Model: {note}")
    for name, role in roles.items():
        if role != "random every cycle":
            print(f"Port {name}: {role}")
    random_ports = [name for name, role in roles.items() if role == "random every cycle"]
    print(f"Ports driven at random every cycle: {len(random_ports)}")
    print(f"Shift: {cycles} cycles, flush {bound} (every scan flop of the level)")
    for error in report["errors"]:
        print(f"Trace error: {error}")
    return 0


def read_log(path, chains, cycles):
    rows = {}
    done = False
    with open(path) as log:
        for line in log:
            if re.match(r"\s*%(Error|Fatal)", line) or "Assertion" in line:
                raise ParseError(f"{path}: {line.strip()}")
            fields = line.split()
            if not fields or fields[0] not in ("SHIFT", "SHIFT_DONE"):
                continue
            if fields[0] == "SHIFT_DONE":
                done = True
                continue
            if len(fields) != 4:
                raise ParseError(f"{path}: unparsed line {line.strip()!r}")
            rows[int(fields[1])] = (fields[2].lower(), fields[3].lower())
    if not done or len(rows) != cycles:
        raise ParseError(f"{path}: {len(rows)} of {cycles} cycles logged"
                         f"{'' if done else ', no end line (crash or time-out)'}")
    ins = {k: [] for k in range(chains)}
    outs = {k: [] for k in range(chains)}
    for cycle in range(cycles):
        scan_in, scan_out = rows[cycle]
        in_bits = hex_bits(scan_in, chains)
        out_bits = hex_bits(scan_out, chains)
        for k in range(chains):
            ins[k].append(in_bits[k])
            outs[k].append(out_bits[k])
    return ins, outs


def hex_bits(text, width):
    """Bit k of a logged hex vector as '0', '1' or 'x' (x or z digits)."""
    bits = []
    digits = text.rjust((width + 3) // 4, "0")
    for k in range(width):
        digit = digits[-1 - k // 4]
        if digit in "xz":
            bits.append("x")
        else:
            bits.append(str(int(digit, 16) >> (k % 4) & 1))
    return bits


def measure(ins, outs, flush, cycles):
    """Fit out[t] = in[t - d] ^ inv on the window after the flush.

    Returns (length, inversion, problem): the length and inversion are None
    when no fit exists. The problem names X bits or bits that differ from the
    pattern once the chain is full, or why no length fits.
    """
    window = outs[flush:cycles]
    x_window = sum(1 for bit in window if bit == "x")
    if x_window:
        return None, None, f"{x_window} X bits on scan_out after the flush"
    pattern = int("".join(reversed(ins)), 2)
    observed = int("".join(reversed(window)), 2)
    size = cycles - flush
    mask = (1 << size) - 1
    matches = []
    for delay in range(0, flush + 1):
        shifted = (pattern >> (flush - delay)) & mask
        if shifted == observed:
            matches.append((delay, 0))
        elif shifted ^ mask == observed:
            matches.append((delay, 1))
    if not matches:
        if len(set(window)) == 1:
            return None, None, f"length unknown, scan_out stuck at {window[0]}"
        return None, None, "length unknown, the response matches no delay of the pattern"
    if len(matches) > 1:
        return None, None, f"length ambiguous: {matches[:4]}"
    delay, inversion = matches[0]
    x_bits = sum(1 for t in range(delay, cycles) if outs[t] == "x")
    bad = sum(1 for t in range(delay, cycles)
              if outs[t] != "x" and int(outs[t]) != int(ins[t - delay]) ^ inversion)
    problems = []
    if x_bits:
        problems.append(f"{x_bits} X bits on scan_out after the chain was full")
    if bad:
        problems.append(f"{bad} bits differ from the pattern")
    return delay, inversion, "; ".join(problems)


def command_check(out_dir, logs):
    out = Path(out_dir)
    try:
        report = json.loads((out / "trace.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"no trace: {error}")
    chains = len(report["chains"])
    cycles = report["cycles"]
    flush = report["flush"]
    runs = []
    for log in logs:
        try:
            runs.append(read_log(log, chains, cycles))
        except (OSError, ParseError) as error:
            fail(str(error))
    if not runs:
        fail("no simulation log")

    failures = []
    measured_total = 0
    print(f"{'chain':>5} {'length':>7} {'traced':>7} {'parity':>6} {'latches':>7}  {'path':<34} result")
    for k in range(chains):
        traced = report["chains"][str(k)]
        measured = []
        for ins, outs in runs:
            measured.append(measure(ins[k], outs[k], flush, cycles))
        reasons = []
        for index, (delay, inv, problem) in enumerate(measured):
            if problem:
                reasons.append(f"run {index + 1}: {problem}")
        length, inversion = measured[0][0], measured[0][1]
        if any(m[:2] != (length, inversion) for m in measured):
            length = inversion = None
        first = min((m[0] for m in measured if m[0] is not None), default=flush)
        differ = sum(1 for t in range(first, cycles)
                     if len({outs[k][t] for _, outs in runs}) > 1)
        if differ:
            reasons.append(f"{differ} bits differ between the runs from two initial states "
                           f"(X after the flush)")
        if length == 0:
            reasons.append("length zero")
        if traced["error"] is not None:
            reasons.append(f"trace: {traced['error']}")
        elif length is not None:
            if length != traced["length"]:
                reasons.append(f"length {length}, the trace finds {traced['length']} flops")
            if inversion != traced["parity"]:
                reasons.append(f"inversion {inversion}, the trace expects {traced['parity']}")
        if inversion is not None and length is not None and traced["error"] is None \
                and traced["inversions"] == traced["length"] and inversion != length % 2:
            reasons.append("inversion differs from the parity of the length")
        path = " + ".join(f"{b['instance']} {b['in']}" for b in traced["blocks"]) or "-"
        if traced["blocks"]:
            top_flops = traced["length"] - sum(b["length"] for b in traced["blocks"]) \
                if traced["length"] is not None else "?"
            path = f"{top_flops} top + {path}"
        verdict = "PASS" if not reasons else "FAIL " + "; ".join(reasons)
        shown_length = "?" if length is None else str(length)
        shown_traced = "?" if traced["length"] is None else str(traced["length"])
        shown_parity = "?" if inversion is None else ("inverted" if inversion else "same")
        print(f"{k:>5} {shown_length:>7} {shown_traced:>7} {shown_parity:>6} {traced['latches']:>7}  "
              f"{path:<34} {verdict}")
        if reasons:
            failures.append(f"chain {k}")
        measured_total += length or 0
    scan_flops = report["modules"][report["top"]]["flattened_scan_flops"]
    print(f"Flops: {measured_total} shifted through the chains, {scan_flops} scan flops in the netlist")
    if measured_total != scan_flops:
        failures.append(f"{measured_total} flops on the chains of {scan_flops}")
    for error in report["errors"]:
        if not error.startswith("chain "):
            failures.append(error)
            print(f"Trace error: {error}")
    if failures:
        fail(", ".join(failures))
    print("SCAN SHIFT PASS")
    return 0


def command_cut(out_dir, netlist, chain_text, models_path, others):
    """Disconnect the scan input of the middle flop of one chain."""
    chain = int(chain_text)
    macros = sorted(str(p) for p in Path("macros").glob("*.v"))
    try:
        modules, models, top = load_design([models_path] + macros, [netlist] + others)
        stub_models(modules, models, "ICGx1_ASAP7_75t_L")
        design = Design(modules, models)
        result = Tracer(design).trace(top, chain_ports(modules[top])[chain][1])
    except ParseError as error:
        fail(str(error))
    if not result["flops"]:
        fail(f"chain {chain} has no flop of {top} to cut")
    victim = result["flops"][len(result["flops"]) // 2]
    text = Path(netlist).read_text()
    name = re.escape(victim)
    if victim.startswith("\\"):
        name += r"\s"
    else:
        name += r"\b"
    start = re.search(r"\b\w+\s+" + name + r"\s*\(", text)
    if not start:
        fail(f"instance {victim} not found in {netlist}")
    end = text.index(";", start.end())
    body = text[start.start():end]
    cut, count = re.subn(r"\.SI\s*\((?:[^()]*)\)", ".SI()", body)
    if count != 1:
        fail(f"instance {victim}: {count} SI connections found")
    target = Path(out_dir) / f"{Path(netlist).stem}_cut.v"
    target.write_text(text[:start.start()] + cut + text[end:])
    print(f"CUT {chain} {victim} {target}")
    return 0


def main(argv):
    if len(argv) >= 4 and argv[1] == "prepare":
        return command_prepare(argv[2], argv[3], argv[4:])
    if len(argv) >= 3 and argv[1] == "check":
        return command_check(argv[2], argv[3:])
    if len(argv) >= 6 and argv[1] == "cut":
        return command_cut(argv[2], argv[4], argv[5], argv[3], argv[6:])
    print(__doc__)
    fail("bad arguments: " + " ".join(argv[1:]))


if __name__ == "__main__":
    sys.exit(main(sys.argv))
