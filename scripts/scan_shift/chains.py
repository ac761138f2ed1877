#!/usr/bin/env python3
# ============================================================================
# chains.py : scan chain tracer and netlist editor
# ============================================================================

import argparse
import json
import re
import sys

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*"
    r"|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
CONSTANT = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([\w?]+)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MODEL = re.compile(r"\bmodule\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)\bendmodule", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

# Scan path through each kind of cell: input pin, output pin, inversion
PASS_PINS = {
    "flop":     ("SI", "QN", 1),
    "latch":    ("D", "Q", 0),
    "buffer":   ("A", "Y", 0),
    "inverter": ("A", "Y", 1),
}


class NetlistError(Exception):
    pass


def display(name):
    return name[1:] if name.startswith("\\") else name


def polarity(inverting):
    return "inverting" if inverting else "non-inverting"


def cell_kind(master):
    base = THRESHOLD.sub("", master)
    if base.startswith("SDFH"):
        return "flop"
    if base.startswith("SDFL"):
        return "negative flop"
    if base.startswith("DLL"):
        return "latch"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


# ----------------------------------------------------------------------------
# Cell pin directions
# ----------------------------------------------------------------------------

def read_cell_pins(paths):
    """Map each model's name to the set of its output pins."""
    outputs = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for match in MODEL.finditer(text):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?([^;]+);", match.group(3)):
                names.update(part.strip() for part in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    if not outputs:
        raise NetlistError("no cell models read")
    return outputs


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


def net_name(token):
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.fullmatch(bare) else token
    return token


def constant_bits(token):
    width, base, digits = CONSTANT.fullmatch(token).groups()
    width = int(width)
    if base in "bB":
        bits = digits.replace("_", "").rjust(width, "0")[-width:]
    else:
        value = int(digits.replace("_", ""), {"o": 8, "d": 10, "h": 16}[base.lower()])
        bits = format(value, f"0{width}b")[-width:]
    return [f"'{bit}" for bit in bits]


class Reader:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = [(match.group(0), match.start(), match.end())
                       for match in TOKEN.finditer(text)
                       if not match.group(0).startswith(("//", "/*", "(*", "`"))]
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[0] != expected:
            raise NetlistError(f"{self.path}: '{expected}' expected at offset {token[1]}, "
                               f"found '{token[0]}'")
        return token

    def skip_statement(self):
        while self.take()[0] != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take()[0])
        self.take(":")
        low = int(self.take()[0])
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                separator = self.take()[0]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: bad concatenation in {module.name}")
        if token is not None and CONSTANT.fullmatch(token):
            return constant_bits(self.take()[0])
        name = net_name(self.take()[0])
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[0])
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[0])
            self.take("]")
        elif name in module.ranges:
            high, low = module.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()[0]
            if token != "module":
                raise NetlistError(f"{self.path}: '{token}' outside a module")
            module = Module(net_name(self.take()[0]))
            modules[module.name] = module
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    name = self.take()[0]
                    if name != ",":
                        module.ports.append(net_name(name))
                self.take(")")
            self.take(";")
            self.module_body(module)
        return modules

    def module_body(self, module):
        while True:
            token = self.take()[0]
            if token == "endmodule":
                return
            if token in DECLARATIONS:
                bounds = self.range()
                while True:
                    name = net_name(self.take()[0])
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if self.take()[0] == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.aliases += zip(left, right)
            elif token in ("parameter", "localparam", "defparam"):
                self.skip_statement()
            else:
                self.instance(module, net_name(token))

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {master}")
        instance = Instance(master, net_name(self.take()[0]))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[0]
            self.take("(")
            start = self.tokens[self.position][1]
            bits = [] if self.peek() == ")" else self.expression(module)
            end = self.tokens[self.position][1]
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    texts = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, module in Reader(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} defined twice")
            module.path = path
            modules[name] = module
        texts[path] = text
    return modules, texts


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Graph:
    """Nets of one module, merged across assigns, with their loads."""

    def __init__(self, module, modules, cell_outputs):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)

        self.loads = {}
        self.outputs = {}
        self.drivers = {}
        self.unknown = set()
        for instance in module.instances:
            if instance.master in modules:
                block = modules[instance.master]
                directions = {}
                for port in block.ports:
                    for bit_index, bit in enumerate(port_bits(block, port)):
                        directions[(port, bit_index)] = (block.directions.get(port), bit)
            elif THRESHOLD.sub("_ASAP7_75t_R", instance.master) in cell_outputs:
                block = None
                outputs = cell_outputs[THRESHOLD.sub("_ASAP7_75t_R", instance.master)]
            else:
                self.unknown.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                for bit_index, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    net = self.find(bit)
                    if block is not None:
                        direction, inner = directions.get((pin, bit_index), (None, None))
                        if direction is None:
                            raise NetlistError(f"{display(instance.name)}: {instance.master} "
                                               f"has no pin {pin} of width {len(bits)}")
                        is_output = direction == "output"
                        key = (instance, inner)
                    else:
                        is_output = pin in outputs
                        key = (instance, pin)
                    if is_output:
                        self.outputs[key] = net
                        driver = f"{display(instance.name)}/{key[1]}"
                        self.drivers.setdefault(net, []).append(driver)
                    else:
                        self.loads.setdefault(net, []).append(key)

        self.ports = {}
        for port in module.ports:
            for bit in port_bits(module, port):
                if module.directions.get(port) == "output":
                    self.ports.setdefault(self.find(bit), []).append(bit)
                else:
                    self.drivers.setdefault(self.find(bit), []).append(bit)
        for left, right in module.aliases:
            if right.startswith("'"):
                self.drivers.setdefault(self.find(left), []).append(right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("'"):
                left, right = right, left
            self.parent[left] = right


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, cell_outputs, scan_in, scan_out):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.graphs = {}
        self.block_chains = {}

    def graph(self, name):
        if name not in self.graphs:
            graph = Graph(self.modules[name], self.modules, self.cell_outputs)
            if graph.unknown:
                raise NetlistError(f"{name}: no model for {', '.join(sorted(graph.unknown)[:5])}")
            self.graphs[name] = graph
        return self.graphs[name]

    def scan_loads(self, graph, net, inversion=0, path=()):
        """Scan inputs reached from a net through buffers and inverters."""
        path = path + (net,)
        found = []
        for instance, pin in graph.loads.get(net, []):
            if instance.master in self.modules:
                if pin.startswith(self.scan_in + "["):
                    found.append(("block", instance, pin, inversion, path))
                continue
            kind = cell_kind(instance.master)
            if kind == "negative flop" and pin == "SI":
                found.append((kind, instance, pin, inversion, path))
            elif kind in PASS_PINS and pin == PASS_PINS[kind][0]:
                if kind in ("buffer", "inverter"):
                    following = graph.outputs.get((instance, PASS_PINS[kind][1]))
                    if following is not None and len(path) < 64:
                        found += self.scan_loads(graph, following,
                                                 inversion ^ PASS_PINS[kind][2], path)
                else:
                    found.append((kind, instance, pin, inversion, path))
        for port in graph.ports.get(net, []):
            if port.startswith(self.scan_out + "["):
                found.append(("port", None, port, inversion, path))
        return found

    def trace(self, module_name, start):
        """Follow one chain from an input port bit to the output port it ends on."""
        graph = self.graph(module_name)
        chain = {"length": 0, "inversions": 0, "latches": 0, "first": None, "last": None,
                 "first_pin": None, "last_pin": None, "crossings": [], "members": [],
                 "error": None, "end": None}
        net = graph.find(start)
        seen = set()
        for _ in range(len(graph.module.instances) + 1):
            after = display(chain["last"] or start)
            loads = self.scan_loads(graph, net)
            if not loads:
                chain["error"] = f"chain breaks after {after}, no scan input follows it"
                return chain
            if len(loads) > 1:
                names = [load[2] if load[1] is None else f"{display(load[1].name)}/{load[2]}"
                         for load in loads[:3]]
                chain["error"] = f"chain forks after {after} into {', '.join(names)}"
                return chain

            kind, instance, pin, inversion, path = loads[0]
            for passed in path:
                drivers = graph.drivers.get(passed, [])
                if len(drivers) != 1:
                    chain["error"] = (f"net {display(passed)} after {after} has {len(drivers)} "
                                      f"drivers ({', '.join(map(display, drivers[:4]))})")
                    return chain
            chain["inversions"] += inversion
            if kind == "port":
                chain["end"] = pin
                return chain
            if kind == "negative flop":
                chain["error"] = f"chain has the falling-edge scan flop {display(instance.name)}"
                return chain
            if (instance, pin) in seen:
                chain["error"] = f"chain loops back to {display(instance.name)}"
                return chain
            seen.add((instance, pin))

            if kind == "block":
                name = display(instance.name)
                inner = self.block_chain(instance.master, pin)
                if inner["error"]:
                    chain["error"] = f"in {name}: {inner['error']}"
                    return chain
                chain["length"] += inner["length"]
                chain["inversions"] += inner["inversions"]
                chain["latches"] += inner["latches"]
                chain["crossings"].append(f"{name}/{pin}>{inner['end']}")
                if inner["length"]:
                    if chain["first"] is None:
                        chain["first"] = f"{name}/{display(inner['first'])}"
                        chain["first_pin"] = f"{name}/{pin}"
                    chain["last"] = f"{name}/{display(inner['last'])}"
                    chain["last_pin"] = f"{name}/{inner['end']}"
                out_pin = inner["end"]
            else:
                out_pin = PASS_PINS[kind][1]
                chain["inversions"] += PASS_PINS[kind][2]
                if kind == "flop":
                    chain["length"] += 1
                    chain["first"] = chain["first"] or instance.name
                    chain["last"] = instance.name
                    chain["last_pin"] = None
                    chain["members"].append(instance)
                else:
                    chain["latches"] += 1

            net = graph.outputs.get((instance, out_pin))
            if net is None:
                chain["error"] = f"{display(instance.name)}/{out_pin} is not connected"
                return chain
        chain["error"] = "chain does not end"
        return chain

    def block_chain(self, block, pin):
        key = (block, pin)
        if key not in self.block_chains:
            self.block_chains[key] = self.trace(block, pin)
        return self.block_chains[key]

    def scan_flops(self, module_name):
        count = 0
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                count += self.scan_flops(instance.master)
            elif cell_kind(instance.master) in ("flop", "negative flop"):
                count += 1
        return count


def block_index(name):
    match = re.search(r"(\d+)\D*$", name)
    return int(match.group(1)) if match else None


def trace_chains(tracer, top, chains):
    results = []
    for index in range(chains):
        chain = tracer.trace(top, f"{tracer.scan_in}[{index}]")
        expected_end = f"{tracer.scan_out}[{index}]"
        if chain["error"] is None and chain["end"] != expected_end:
            chain["error"] = f"chain ends on {chain['end']}"
        chain["chain"] = index
        results.append(chain)
    return results


# ----------------------------------------------------------------------------
# Chain report of the flow
# ----------------------------------------------------------------------------

INVERTING = {"inverting", "inverted", "yes", "true", "1"}
NON_INVERTING = {"non-inverting", "noninverting", "no", "false", "0"}


def read_report(path):
    """Length of each chain, and its inversion and end flops where given."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise NetlistError(f"cannot read chain report {path}: {error.strerror}")
    if not lines:
        raise NetlistError(f"chain report {path} is empty")
    header = [word.lower() for word in lines[0]]
    if "chain" not in header or "length" not in header:
        raise NetlistError(f"chain report {path} has no chain and length columns")

    # A parity column follows from the length and is not read
    columns = {"chain": header.index("chain"), "length": header.index("length")}
    for index, word in enumerate(header):
        if word.startswith(("inver", "polarity")):
            columns.setdefault("inverting", index)
        elif word in ("first", "last"):
            columns.setdefault(word, index)

    report = {}
    for words in lines[1:]:
        try:
            entry = {key: words[column] for key, column in columns.items()}
            chain = int(entry.pop("chain"))
            entry["length"] = int(entry["length"].replace(",", ""))
        except (IndexError, ValueError):
            raise NetlistError(f"chain report {path}: cannot read '{' '.join(words)}'")
        if "inverting" in entry:
            word = entry["inverting"].lower()
            if word not in INVERTING | NON_INVERTING:
                raise NetlistError(f"chain report {path}: cannot read inversion '{word}'")
            entry["inverting"] = word in INVERTING
        report[chain] = entry
    return report


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def command_trace(arguments):
    modules, _ = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"module {arguments.top} is not in {', '.join(arguments.netlist)}")
    tracer = Tracer(modules, read_cell_pins(arguments.models),
                    arguments.scan_in, arguments.scan_out)
    report = read_report(arguments.report)
    top = modules[arguments.top]
    if top.ranges.get(arguments.scan_in) != (arguments.chains - 1, 0):
        raise NetlistError(f"{arguments.top} has no port "
                           f"{arguments.scan_in}[{arguments.chains - 1}:0]")
    results = trace_chains(tracer, arguments.top, arguments.chains)

    entries = []
    for chain in results:
        index = chain["chain"]
        problems = []
        traced = None
        if chain["error"]:
            problems.append(f"netlist trace: {chain['error']}")
        else:
            traced = {"length": chain["length"], "inverting": chain["inversions"] % 2 == 1}
        expected = report.get(index)
        if expected is None:
            problems.append("not in the chain report")
            expected = {"length": traced["length"] if traced else 0}
        if traced is not None:
            if traced["length"] != expected["length"]:
                problems.append(f"netlist trace: {traced['length']} flops, "
                                f"chain report: {expected['length']}")
            if expected.get("inverting", traced["inverting"]) != traced["inverting"]:
                problems.append(f"netlist trace: {polarity(traced['inverting'])}, "
                                f"chain report: {polarity(expected['inverting'])}")
            # A report may name the tile pin where a chain starts or ends in a tile
            for word in ("first", "last"):
                names = {display(chain[word] or ""), chain[f"{word}_pin"]}
                if word in expected and expected[word] not in names:
                    problems.append(f"{word} flop {display(chain[word])}, "
                                    f"chain report: {expected[word]}")
            inverting = traced["inverting"]
        else:
            inverting = expected.get("inverting", expected["length"] % 2 == 1)
        if arguments.chains_per_block is not None and not chain["error"]:
            blocks = [crossing.split("/")[0] for crossing in chain["crossings"]]
            wanted = index // arguments.chains_per_block
            if len(blocks) != 1 or block_index(blocks[0]) != wanted:
                problems.append(f"passes through {', '.join(blocks) or 'no block'}, "
                                f"not block {wanted} alone")
        entries.append({
            "chain": index,
            "length": expected["length"],
            "inverting": inverting,
            "traced_length": traced and traced["length"],
            "latches": chain["latches"],
            "first": chain["first"] and display(chain["first"]),
            "last": chain["last"] and display(chain["last"]),
            "crossings": chain["crossings"],
            "problems": problems,
        })

    for index in sorted(set(report) - set(range(arguments.chains))):
        raise NetlistError(f"chain report lists chain {index}, the netlist has {arguments.chains}")

    crossings = [crossing.split(">")[0] for chain in results for crossing in chain["crossings"]]
    repeated = sorted({crossing for crossing in crossings if crossings.count(crossing) > 1})
    on_chains = sum(chain["length"] for chain in results if not chain["error"])
    summary = {
        "top": arguments.top,
        "netlists": arguments.netlist,
        "scan_flops": tracer.scan_flops(arguments.top),
        "on_chains": on_chains,
        "repeated_crossings": repeated,
        "chains": entries,
    }
    with open(arguments.json, "w", encoding="utf-8") as handle:
        json.dump(summary, handle, indent=1)

    if arguments.wrapper:
        write_wrapper(top, arguments)


def write_wrapper(top, arguments):
    """Bench-side module that ties every functional input of the design low."""
    scan_ports = {"clk", "scan_en", "test_mode", arguments.scan_in, arguments.scan_out}
    missing = scan_ports - set(top.ports)
    if missing:
        raise NetlistError(f"{top.name} has no port {', '.join(sorted(missing))}")
    connections = []
    for port in top.ports:
        if port in scan_ports:
            connections.append(f"    .{port}({port})")
        elif top.directions.get(port) == "input":
            width = len(port_bits(top, port))
            connections.append(f"    .{port}({width}'b0)")
        else:
            connections.append(f"    .{port}()")
    width = arguments.chains
    lines = [
        "module scan_shift_dut (clk, scan_en, test_mode, scan_in, scan_out);",
        "  input clk;",
        "  input scan_en;",
        "  input test_mode;",
        f"  input [{width - 1}:0] scan_in;",
        f"  output [{width - 1}:0] scan_out;",
        "",
        f"  {top.name} dut (",
        ",\n".join(connections),
        "  );",
        "endmodule",
        "",
    ]
    with open(arguments.wrapper, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def command_edit(arguments):
    """Write a copy of a netlist with the scan faults of a case file."""
    modules, texts = read_netlists([arguments.netlist])
    if arguments.top not in modules:
        raise NetlistError(f"module {arguments.top} is not in {arguments.netlist}")
    tracer = Tracer(modules, read_cell_pins(arguments.models),
                    arguments.scan_in, arguments.scan_out)

    edits = []
    with open(arguments.case, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] not in ("open", "swap") or len(words) != (3 if words[0] == "open" else 4):
                raise NetlistError(f"{arguments.case}:{number}: cannot read '{line.strip()}'")
            chain = tracer.trace(arguments.top, f"{arguments.scan_in}[{int(words[1])}]")
            if chain["error"]:
                raise NetlistError(f"chain {words[1]} of the netlist to edit: {chain['error']}")
            flops = []
            for position in words[2:]:
                position = int(position)
                if not 1 <= position <= len(chain["members"]):
                    raise NetlistError(f"{arguments.case}:{number}: chain {words[1]} "
                                       f"has no flop {position}")
                flops.append(chain["members"][position - 1])
            edits.append((words[0], flops))

    text = texts[arguments.netlist]
    replacements = []
    for action, flops in edits:
        spans = [flop.spans["SI"] for flop in flops]
        if action == "open":
            replacements.append((spans[0], ""))
        else:
            first, second = (text[start:end] for start, end in spans)
            replacements += [(spans[0], second), (spans[1], first)]
        for flop in flops:
            print(f"{action} {flop.name}")
    for (start, end), replacement in sorted(replacements, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("trace", "edit"):
        command = commands.add_parser(name)
        command.add_argument("--top", required=True)
        command.add_argument("--models", nargs="+", required=True)
        command.add_argument("--scan-in", default="scan_in")
        command.add_argument("--scan-out", default="scan_out")
    trace = commands.choices["trace"]
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--chains", type=int, required=True)
    trace.add_argument("--report", required=True)
    trace.add_argument("--chains-per-block", type=int)
    trace.add_argument("--json", required=True)
    trace.add_argument("--wrapper")
    edit = commands.choices["edit"]
    edit.add_argument("--netlist", required=True)
    edit.add_argument("--case", required=True)
    edit.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "trace":
            command_trace(arguments)
        else:
            command_edit(arguments)
    except (NetlistError, OSError) as error:
        print(f"chains.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
