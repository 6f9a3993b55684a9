#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys

# RULES
RESET_PORT = "core_rst_n"
CLOCKS = {"core_clk": "core", "hclk": "hclk"}
FUNCTIONAL_CONSTANTS = {"test_mode": 0, "scan_en": 0}

# The hclk side may see the fall at once only in the copy's own flops, and in
# the STATUS read, whose bit is loaded into the flop that drives this port.
HCLK_DATA_PORTS = ["ahb_hrdata[0]"]
HCLK_ASYNC_INSTANCES = [r"^u_ahb_slave\.u_core_reset_copy\."]

# Flops that are not cleared as a whole but only block the SRAM enables
SRAM_ENABLE_FLOPS = [r"(^|\.)enable_q(\$|$)"]

# The bridge's acknowledge keeps an answer given before a core reset while its
# request is up, because the hclk side may still take it. At the edge where the
# reset arrives it takes either that edge's answer, whose response is loaded at
# the same edge, or its old value, and the core half answers with the error
# flag after the reset only when it is low.
KEPT_FLOPS = [r"^u_cfg_bridge\.ack\$"]

DEPTH_LIMIT = 64
EXACT_SUPPORT = 14
EXACT_CELLS = 400


class CheckError(Exception):
    pass


# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
CELL_KEYS = {"clock_gating_integrated_cell"}
PIN_KEYS = {"direction", "function", "clock", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin"}
STATE_KEYS = {"clear", "preset", "clocked_on", "next_state", "data_in", "enable", "clear_preset_var1"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(path, cells):
    stack = []
    cell = None
    with open_text(path) as handle:
        for line in handle:
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "state": None, "gate": False}
                    cells[name] = cell
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    cell["pins"].setdefault(name, {})
                elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                    variables = [v.strip().strip('"') for v in name.split(",")]
                    cell["state"] = {"kind": kind, "variables": variables}
                line = line[match.end():]
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and len(stack) >= 2:
                    key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                    top_kind, top_name = stack[-1]
                    if len(stack) == 2 and key in CELL_KEYS:
                        cell["gate"] = True
                    elif len(stack) == 3 and top_kind in ("pin", "bus") and key in PIN_KEYS:
                        cell["pins"][top_name][key] = value
                    elif len(stack) == 3 and top_kind in ("ff", "latch") and key in STATE_KEYS:
                        cell["state"][key] = value
            for _ in range(line.count("}")):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    names = []

    def primary(index):
        token = tokens[index]
        if token == "!":
            inner, index = primary(index + 1)
            value = f"(1-{inner})"
        elif token == "(":
            value, index = expression(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise CheckError(f"unbalanced function {text!r}")
            index += 1
        elif token in ("0", "1"):
            value, index = token, index + 1
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            value, index = f"v[{names.index(token)}]", index + 1
        else:
            raise CheckError(f"unexpected {token!r} in function {text!r}")
        while index < len(tokens) and tokens[index] == "'":
            value, index = f"(1-{value})", index + 1
        return value, index

    def product(index):
        value, index = primary(index)
        while index < len(tokens) and (tokens[index] in ("*", "&") or tokens[index] in ("!", "(")
                                       or re.match(r"[A-Za-z_01]", tokens[index])):
            if tokens[index] in ("*", "&"):
                index += 1
            right, index = primary(index)
            value = f"({value}&{right})"
        return value, index

    def exclusive(index):
        value, index = product(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = product(index + 1)
            value = f"({value}^{right})"
        return value, index

    def expression(index):
        value, index = exclusive(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            right, index = exclusive(index + 1)
            value = f"({value}|{right})"
        return value, index

    body, end = expression(0)
    if end != len(tokens):
        raise CheckError(f"trailing tokens in function {text!r}")
    return names, eval(f"lambda v: {body}")


class Function:
    def __init__(self, text):
        self.text = text
        self.names, self.evaluate = compile_function(text)
        self.cache = {}

    def table(self, known):
        # known maps a name to 0 or 1; returns (constant value or None, set of names it depends on)
        key = tuple(known.get(n) for n in self.names)
        if key in self.cache:
            return self.cache[key]
        free = [i for i, value in enumerate(key) if value is None]
        values = list(key)
        seen = set()
        outputs = {}
        for bits in itertools.product((0, 1), repeat=len(free)):
            for i, bit in zip(free, bits):
                values[i] = bit
            outputs[bits] = self.evaluate(values) & 1
            seen.add(outputs[bits])
        depends = set()
        for position, i in enumerate(free):
            for bits, result in outputs.items():
                if bits[position] == 0:
                    flipped = bits[:position] + (1,) + bits[position + 1:]
                    if outputs[flipped] != result:
                        depends.add(self.names[i])
                        break
        constant = seen.pop() if len(seen) == 1 else None
        self.cache[key] = (constant, depends)
        return self.cache[key]


class CellModel:
    def __init__(self, cell):
        self.name = cell["name"]
        self.inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
        self.outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
        self.state = cell["state"]
        self.gate = cell["gate"]
        self.functions = {}
        self.clock_pins = set()
        self.data_pins = set()
        self.async_pins = set()
        self.enable_pins = set()
        if self.gate:
            self.kind = "gate"
            for pin, attributes in cell["pins"].items():
                if attributes.get("clock_gate_clock_pin") == "true":
                    self.clock_pins.add(pin)
                if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
                    self.enable_pins.add(pin)
            if len(self.clock_pins) != 1:
                raise CheckError(f"clock gate {self.name} has no single clock pin")
        elif self.state and self.state["kind"] in ("ff", "latch"):
            self.kind = "flop"
            clock_text = self.state.get("clocked_on") or self.state.get("enable")
            data_text = self.state.get("next_state") or self.state.get("data_in")
            if not clock_text or not data_text:
                raise CheckError(f"sequential cell {self.name} lacks its clock or data")
            self.clock_pins = set(Function(clock_text).names)
            self.data_pins = set(Function(data_text).names)
            self.clear = Function(self.state["clear"]) if "clear" in self.state else None
            self.preset = Function(self.state["preset"]) if "preset" in self.state else None
            for function in (self.clear, self.preset):
                if function:
                    self.async_pins |= set(function.names)
            variables = self.state["variables"]
            for pin in self.outputs:
                text = cell["pins"][pin].get("function")
                if text is None:
                    raise CheckError(f"{self.name}/{pin} has no function")
                self.functions[pin] = Function(text)
                if set(self.functions[pin].names) - set(variables):
                    raise CheckError(f"{self.name}/{pin} reads more than its state")
        elif all("function" in cell["pins"][p] for p in self.outputs) and self.outputs and not self.state:
            self.kind = "comb"
            for pin in self.outputs:
                self.functions[pin] = Function(cell["pins"][pin]["function"])
                if set(self.functions[pin].names) - set(self.inputs):
                    raise CheckError(f"{self.name}/{pin} reads a pin that is not an input")
        else:
            self.kind = "macro"
            self.clock_pins = {p for p, a in cell["pins"].items() if a.get("clock") == "true"}

    def reset_outputs(self, pin_values):
        # the outputs while the asynchronous pins hold the given values
        known = dict(pin_values)
        clear = self.clear.table(known)[0] if self.clear else 0
        preset = self.preset.table(known)[0] if self.preset else 0
        if clear is None or preset is None:
            return None
        if clear and preset:
            value = {"L": 0, "H": 1}.get(self.state.get("clear_preset_var1"))
        elif clear:
            value = 0
        elif preset:
            value = 1
        else:
            return None
        if value is None:
            return None
        variables = self.state["variables"]
        state = {variables[0]: value}
        if len(variables) > 1:
            state[variables[1]] = 1 - value
        return {pin: function.table(state)[0] for pin, function in self.functions.items()}


# NETLIST
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def constant_bits(token):
    width, rest = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    value = int(rest[1:].replace("_", ""), base)
    return [f"1'b{(value >> i) & 1}" for i in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = NETLIST_TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise CheckError(f"netlist: expected {token!r}, found {found!r} near token {self.position}")

    def parse(self):
        modules = self.tokens.count("module")
        if modules != 1:
            raise CheckError(f"netlist: expected one flat module, found {modules}")
        while self.next() != "module":
            pass
        self.module = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(token)

    def declaration(self, kind):
        bits = None
        if self.tokens[self.position] == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            bits = (high, low)
        while True:
            name = self.next()
            self.ranges[name] = bits
            names = [name] if bits is None else [f"{name}[{i}]" for i in self.span(*bits)]
            if kind == "input":
                self.inputs += names
            elif kind == "output":
                self.outputs += names
            separator = self.next()
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"netlist: unexpected {separator!r} in a declaration of {name}")

    @staticmethod
    def span(high, low):
        return range(high, low - 1, -1) if high >= low else range(high, low + 1)

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"netlist: unexpected {separator!r} in a concatenation")
        if "'" in token:
            return constant_bits(token)
        name = token
        if self.tokens[self.position] == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.tokens[self.position] == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            return [f"{name}[{i}]" for i in self.span(high, low)]
        if name not in self.ranges:
            raise CheckError(f"netlist: undeclared net {name}")
        bits = self.ranges[name]
        return [name] if bits is None else [f"{name}[{i}]" for i in self.span(*bits)]

    def instance(self, cell):
        name = self.next()
        if self.tokens[self.position] == "#":
            raise CheckError(f"netlist: parameters on instance {name}")
        self.expect("(")
        pins = {}
        separator = "," if self.tokens[self.position] != ")" else self.next()
        while separator == ",":
            if self.next() != ".":
                raise CheckError(f"netlist: positional connection on instance {name}")
            pin = self.next()
            self.expect("(")
            bits = [] if self.tokens[self.position] == ")" else self.expression()
            self.expect(")")
            pins[pin] = bits
            separator = self.next()
        if separator != ")":
            raise CheckError(f"netlist: unexpected {separator!r} in the connections of {name}")
        self.expect(";")
        self.instances[name.lstrip("\\")] = (cell, pins)


def resolve(net, aliases):
    seen = 0
    while net in aliases:
        net = aliases[net]
        seen += 1
        if seen > 1000:
            raise CheckError(f"netlist: assign loop at {net}")
    return net


# DESIGN GRAPH
class Design:
    def __init__(self, netlist, models):
        self.driver = {}
        self.loads = {}
        self.cells = {}
        self.pin_nets = {}
        unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in models})
        if unknown:
            raise CheckError(f"cells without a Liberty model: {' '.join(unknown)}")
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (cell, pins) in netlist.instances.items():
            model = models[cell]
            self.cells[name] = model
            for pin, bits in pins.items():
                if pin not in model.inputs and pin not in model.outputs:
                    raise CheckError(f"{name}: {cell} has no pin {pin}")
                for index, bit in enumerate(bits):
                    net = resolve(bit, netlist.aliases)
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pin_nets[(name, label)] = net
                    if pin in model.outputs:
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers")
                        self.driver[net] = (name, label)
                    else:
                        self.loads.setdefault(net, []).append((name, label))
        for port in netlist.outputs:
            net = resolve(port, netlist.aliases)
            self.loads.setdefault(net, []).append(("port", port))
        self.pin_nets_by_instance = {}
        for (name, label), net in self.pin_nets.items():
            self.pin_nets_by_instance.setdefault(name, {})[label] = net

    @staticmethod
    def base(label):
        return label.split("[")[0]

    def known_inputs(self, name, values):
        known = {}
        for label, net in self.pin_nets_by_instance[name].items():
            value = net_value(net, values)
            if value is not None and self.base(label) in self.cells[name].inputs:
                known[label] = value
        return known

    def propagate_constants(self, seeds):
        values = dict(seeds)
        pending = [n for n in self.cells if self.cells[n].kind == "comb"]
        queued = set(pending)
        while pending:
            name = pending.pop()
            queued.discard(name)
            model = self.cells[name]
            known = self.known_inputs(name, values)
            for pin, function in model.functions.items():
                net = self.pin_nets_by_instance[name].get(pin)
                if net is None or net in values:
                    continue
                constant = function.table(known)[0]
                if constant is not None:
                    values[net] = constant
                    for load, _ in self.loads.get(net, []):
                        if load != "port" and self.cells[load].kind == "comb" and load not in queued:
                            pending.append(load)
                            queued.add(load)
        return values

    def sensitive_outputs(self, name, pin, values):
        model = self.cells[name]
        known = self.known_inputs(name, values)
        outputs = []
        for out, function in model.functions.items():
            net = self.pin_nets_by_instance[name].get(out)
            if net is not None and pin in function.table(known)[1]:
                outputs.append(net)
        return outputs

    def single_input(self, name, values):
        # the one input that a combinational cell's output follows, with its inversion
        model = self.cells[name]
        if model.kind != "comb" or len(model.functions) != 1:
            return None
        function = next(iter(model.functions.values()))
        known = self.known_inputs(name, values)
        depends = function.table(known)[1]
        if len(depends) != 1:
            return None
        pin = next(iter(depends))
        known[pin] = 0
        return pin, function.table(known)[0]

    def trace_back(self, net, values, gates=False):
        # back through buffers and inverters, and clock gates if asked, to a port; returns (port, inversion)
        inversion = 0
        for _ in range(DEPTH_LIMIT):
            source = self.driver.get(net)
            if source is None:
                return None, inversion
            name, pin = source
            if name == "port":
                return pin, inversion
            model = self.cells[name]
            if model.kind == "gate" and gates:
                net = self.pin_nets_by_instance[name][next(iter(model.clock_pins))]
                continue
            step = self.single_input(name, values)
            if step is None:
                return None, inversion
            net = self.pin_nets_by_instance[name][step[0]]
            inversion ^= step[1]
        return None, inversion


def net_value(net, values):
    if net.startswith("1'b"):
        return int(net[3])
    return values.get(net)


# CHECK
def check(design, netlist):
    base_values = {port: value for port, value in FUNCTIONAL_CONSTANTS.items() if port in netlist.inputs}
    missing = sorted(set(FUNCTIONAL_CONSTANTS) - set(netlist.inputs))
    if missing:
        raise CheckError(f"no input port {' '.join(missing)}")
    if RESET_PORT not in netlist.inputs:
        raise CheckError(f"no input port {RESET_PORT}")
    values = design.propagate_constants(base_values)

    # Domains
    domains = {}
    for name, model in design.cells.items():
        if model.kind in ("flop", "gate", "macro"):
            found = set()
            for pin in model.clock_pins:
                net = design.pin_nets_by_instance[name].get(pin)
                if net is None:
                    continue
                port, _ = design.trace_back(net, values, gates=True)
                found.add(CLOCKS.get(port, f"unknown clock ({port or 'no port'})"))
            domains[name] = " ".join(sorted(found)) if found else "unknown clock (no clock pin)"

    # Sources
    sources = {}
    for name, model in design.cells.items():
        if model.kind != "flop" or not model.async_pins:
            continue
        driven = {}
        for pin in model.async_pins:
            net = design.pin_nets_by_instance[name].get(pin)
            if net is not None and net_value(net, values) is None:
                port, inversion = design.trace_back(net, values)
                if port == RESET_PORT:
                    driven[pin] = inversion
        if not driven:
            continue
        pin_values = design.known_inputs(name, values)
        pin_values.update(driven)
        outputs = model.reset_outputs(pin_values)
        if outputs is None:
            raise CheckError(f"{name}: the value of its outputs while {RESET_PORT} is low is not known")
        for pin, value in outputs.items():
            net = design.pin_nets_by_instance[name].get(pin)
            if net is not None:
                sources[net] = (name, value)
    if not sources:
        raise CheckError(f"no flop is set asynchronously by {RESET_PORT}")
    source_flops = {name for name, _ in sources.values()}

    # Reach
    endpoints = {}
    raw_endpoints = {}
    for start, record in ((list(sources), endpoints), ([RESET_PORT], raw_endpoints)):
        frontier = list(start)
        visited = set(start)
        while frontier:
            net = frontier.pop()
            for name, pin in design.loads.get(net, []):
                if name == "port":
                    record[("port", pin)] = ("output port", "port")
                    continue
                model = design.cells[name]
                base = design.base(pin)
                if model.kind == "comb":
                    for out in design.sensitive_outputs(name, pin, values):
                        if out not in visited:
                            visited.add(out)
                            frontier.append(out)
                    continue
                if model.kind == "macro":
                    kind = "clock" if base in model.clock_pins else "macro pin"
                elif model.kind == "gate":
                    kind = "clock" if base in model.clock_pins else "gate enable"
                elif base in model.clock_pins:
                    kind = "clock"
                elif base in model.async_pins:
                    kind = "async"
                elif base in model.data_pins:
                    kind = "data"
                else:
                    kind = "other"
                record[(name, pin)] = (kind, domains[name])

    # Reset values
    reset_values = dict(base_values)
    for net, (_, value) in sources.items():
        reset_values[net] = value
    reset_values = design.propagate_constants(reset_values)

    status_flops = set()
    for port in HCLK_DATA_PORTS:
        if port not in netlist.outputs:
            raise CheckError(f"no output port {port}")
        driver = design.driver.get(resolve(port, netlist.aliases))
        for _ in range(DEPTH_LIMIT):
            if not driver or driver[0] == "port" or design.cells[driver[0]].kind != "comb":
                break
            step = design.single_input(driver[0], values)
            driver = step and design.driver.get(design.pin_nets_by_instance[driver[0]][step[0]])
        if not driver or driver[0] == "port" or design.cells[driver[0]].kind != "flop":
            raise CheckError(f"{port} is not driven by a flop through buffers")
        status_flops.add(driver[0])

    # Rules
    broken = {}
    groups = {"cleared": [], "held": [], "enable": [], "kept": [], "stage": [], "status": [], "copy": []}

    def breaks(rule, text):
        broken.setdefault(rule, []).append(text)

    for (name, pin), (kind, domain) in sorted(endpoints.items()):
        where = f"{name}/{pin}" if name != "port" else f"port {pin}"
        if kind == "output port":
            breaks("output_port", where)
        elif domain not in CLOCKS.values():
            breaks("known_domain", f"{where} ({domain})")
        elif kind == "macro pin":
            breaks("macro_pin", f"{where} ({domain})")
        elif kind == "gate enable":
            breaks("gate_enable", f"{where} ({domain})")
        elif kind in ("clock", "other"):
            breaks("clock_pin", f"{where} ({domain}, {kind})")
        elif kind == "async":
            if any(re.search(p, name) for p in HCLK_ASYNC_INSTANCES) and domain == "hclk":
                groups["copy"].append(where)
            else:
                breaks("async_pin", f"{where} ({domain})")
        elif name in source_flops:
            groups["stage"].append(where)
        elif domain == "hclk":
            if name in status_flops:
                groups["status"].append(where)
            else:
                breaks("hclk_data", where)
        else:
            net = design.pin_nets_by_instance[name][pin]
            if any(re.search(p, name) for p in SRAM_ENABLE_FLOPS):
                groups["enable"].append(where)
                continue
            if any(re.search(p, name) for p in KEPT_FLOPS):
                groups["kept"].append(where)
                continue
            value = net_value(net, reset_values)
            exact = True
            support = set()
            if value is None:
                value, support, exact = cone(design, net, reset_values)
            if value is not None:
                groups["cleared"].append(where)
                continue
            own = {f"{name}/{out}" for out in design.cells[name].outputs}
            shown = ", ".join(sorted(support)[:4]) + (" ..." if len(support) > 4 else "")
            if not exact:
                shown += ", by structure"
            if support and support <= own:
                groups["held"].append(where)
                breaks("core_held", f"{where} holds its value while the reset is asserted")
            else:
                breaks("core_cleared", f"{where} is not cleared as a whole (reads {shown})")

    for (name, pin), (kind, domain) in sorted(raw_endpoints.items()):
        if not (kind == "async" and name in source_flops):
            where = f"{name}/{pin}" if name != "port" else f"port {pin}"
            breaks("raw_pin", f"{where} ({domain}, {kind}) is reached from {RESET_PORT} itself")

    return {"sources": sources, "endpoints": endpoints, "groups": groups, "broken": broken,
            "domains": domains, "raw": raw_endpoints}


def cone(design, net, values):
    # The flop outputs and ports that a net depends on under the given constants.
    # The cell-by-cell walk can keep an input that reconvergent logic cancels, so
    # a small cone is evaluated whole to find its constant and exact support.
    drivers = {}
    support = {}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current in drivers or current in support:
            continue
        name, pin = design.driver.get(current, ("port", current))
        if name == "port" or design.cells[name].kind != "comb":
            support[current] = current if name == "port" else f"{name}/{pin}"
            continue
        function = design.cells[name].functions[pin]
        known = design.known_inputs(name, values)
        constant, depends = function.table(known)
        drivers[current] = (name, function, constant)
        if constant is None:
            for input_pin in depends:
                frontier.append(design.pin_nets_by_instance[name][input_pin])
    if len(support) > EXACT_SUPPORT or len(drivers) > EXACT_CELLS:
        return None, set(support.values()), False

    order = []
    placed = set(support)

    def place(current):
        stack = [(current, False)]
        while stack:
            item, ready = stack.pop()
            if item in placed:
                continue
            if ready:
                placed.add(item)
                order.append(item)
                continue
            stack.append((item, True))
            name, function, constant = drivers[item]
            if constant is None:
                for input_pin in function.names:
                    upstream = design.pin_nets_by_instance[name].get(input_pin)
                    if upstream in drivers and upstream not in placed:
                        stack.append((upstream, False))

    place(net)
    inputs = list(support)
    results = {}
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        state = dict(zip(inputs, bits))
        for item in order:
            name, function, constant = drivers[item]
            if constant is not None:
                state[item] = constant
                continue
            known = {}
            for input_pin in function.names:
                upstream = design.pin_nets_by_instance[name][input_pin]
                value = state.get(upstream)
                if value is None:
                    value = net_value(upstream, values)
                known[input_pin] = value
            state[item] = function.table(known)[0]
        results[bits] = state[net]
    depends = set()
    for position, item in enumerate(inputs):
        for bits, result in results.items():
            if bits[position] == 0 and results[bits[:position] + (1,) + bits[position + 1:]] != result:
                depends.add(support[item])
                break
    outcomes = set(results.values())
    return (outcomes.pop() if len(outcomes) == 1 else None), depends, True


RULE_TEXT = {
    "output_port": "an output port is reached without a flop",
    "known_domain": "an endpoint's clock is neither core_clk nor hclk",
    "macro_pin": "a macro pin is reached",
    "gate_enable": "a clock gate enable is reached",
    "clock_pin": "a clock pin is reached",
    "async_pin": "an asynchronous pin outside the hclk copy is reached",
    "hclk_data": "an hclk data pin other than the STATUS bit is reached",
    "core_held": "a core flop without reset holds its value",
    "core_cleared": "a core flop is not cleared as a whole",
    "raw_pin": f"{RESET_PORT} reaches more than the stages' asynchronous pins",
}


def report(netlist_path, result):
    sources = result["sources"]
    endpoints = result["endpoints"]
    print(f"netlist {netlist_path}")
    print(f"sources: {len(sources)} outputs of flops that {RESET_PORT} sets asynchronously")
    for net, (name, value) in sorted(sources.items(), key=lambda item: item[1][0]):
        domain = result["domains"][name]
        print(f"  {name} ({domain}) output {net} is {value} in reset")

    counts = {}
    for (kind, domain) in endpoints.values():
        counts[(domain, kind)] = counts.get((domain, kind), 0) + 1
    print("endpoints reached, by domain and pin kind:")
    for (domain, kind), count in sorted(counts.items()):
        print(f"  {domain:<6} {kind:<12} {count}")

    groups = result["groups"]
    print(f"core flops cleared as a whole: {len(groups['cleared'])}")
    print(f"SRAM enable flops: {len(groups['enable'])}")
    for where in groups["enable"]:
        print(f"  {where}")
    print(f"core flops held in reset: {len(groups['held'])}")
    for where in groups["held"]:
        print(f"  {where}")
    for title, key in (("core flops that keep an answer", "kept"), ("synchronizer stage inputs", "stage"), ("STATUS read", "status"),
                       ("asynchronous pins of the hclk copy", "copy")):
        print(f"{title}: {len(groups[key])}")
        for where in groups[key]:
            print(f"  {where}")

    broken = result["broken"]
    for rule in RULE_TEXT:
        if rule in broken:
            print(f"rule {rule}: {RULE_TEXT[rule]}, {len(broken[rule])} endpoints")
            for text in broken[rule]:
                print(f"  {text}")
        else:
            print(f"rule {rule}: kept")
    if broken:
        print("reset reach: FAIL " + ", ".join(f"{rule} ({len(broken[rule])})" for rule in RULE_TEXT if rule in broken))
        return 1
    print("reset reach: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()
    try:
        cells = {}
        for path in arguments.libraries:
            try:
                read_liberty(path, cells)
            except OSError as error:
                raise CheckError(f"cannot read {path}: {error.strerror or error}")
        models = {}
        netlist = Netlist(arguments.netlist)
        for cell in {c for c, _ in netlist.instances.values()}:
            if cell in cells:
                models[cell] = CellModel(cells[cell])
        design = Design(netlist, models)
        result = check(design, netlist)
    except CheckError as error:
        print(f"reset reach: FAIL could not run: {error}")
        return 1
    return report(arguments.netlist, result)


if __name__ == "__main__":
    sys.exit(main())
