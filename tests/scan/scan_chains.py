#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
FLAVOURS = ("R", "L", "SL")                     # threshold voltages in the kit's cell names


# PARSING
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(paths):
    """Returns {module: text of its body} for every module in the files."""
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            modules[match.group(1)] = match.group(3)
    return modules


def cell_pins(model_paths):
    """Returns {cell: set of output pins} from the kit's models."""
    outputs = {}
    for path in model_paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(3)):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                names.update(n for n in re.split(r"[\s,]+", body) if n and n not in ("reg", "wire", "logic"))
            for flavour in FLAVOURS:
                outputs[re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", match.group(1))] = names
    return outputs


NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Module:
    def __init__(self, name, body):
        self.name = name
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        self.parse(body)

    def declare(self, kind, body):
        match = re.match(r"\s*(?:reg|wire|logic)?\s*(?:\[(\d+):(\d+)\])?(.*)", body, re.S)
        for name in match.group(3).split(","):
            name = clean(name)
            if not name:
                continue
            if match.group(1) is not None:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                self.widths[name] = (high, low)
            else:
                bits = [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def bits_of(self, expression):
        """Bits of a connection, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self.bits_of(part))
            return bits
        if re.fullmatch(r"\d+'[bB][01xXzZ]+", expression):
            digits = expression.split("'")[1][1:]
            return [f"1'b{d.lower()}" for d in digits]
        name = clean(expression)
        select = re.fullmatch(r"(.+?)\[(\d+):(\d+)\]", name)
        if select and not expression.startswith("\\"):
            high, low = int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            return [f"{select.group(1)}[{i}]" for i in range(high, low + step, step)]
        if name in self.widths and not re.search(r"\[\d+\]$", name):
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def parse(self, body):
        statements = re.split(r";", body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout|wire)\b(.*)", statement, re.S)
            if head:
                self.declare(head.group(1), head.group(2))
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
            if assign:
                left = self.bits_of(assign.group(1))
                right = self.bits_of(assign.group(2))
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:[^()])*?)\s*\)", instance.group(3)):
                    pins[pin.group(1)] = pin.group(2)
                self.instances[clean(instance.group(2))] = (instance.group(1), pins)


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


# CONNECTIVITY
INVERTING = re.compile(r"^(INV|NAND|NOR|AOI|OAI|XNOR)")
CLOCK_GATE = re.compile(r"^ICG")


class Netlist:
    def __init__(self, module, library, blocks):
        self.module = module
        self.library = library
        self.blocks = blocks
        self.driver = {}
        self.pins = {}
        for name, (cell, connections) in module.instances.items():
            outputs = self.outputs_of(cell)
            pins = {}
            vectors = blocks[cell].netlist.module.widths if cell in blocks else {}
            for pin, expression in connections.items():
                bits = module.bits_of(expression)
                width = len(bits)
                for index, net in enumerate(bits):
                    pin_name = f"{pin}[{width - 1 - index}]" if pin in vectors else pin
                    pins[pin_name] = self.resolve(net)
                    if pin in outputs:
                        self.driver[self.resolve(net)] = (name, pin_name)
            self.pins[name] = pins

    def outputs_of(self, cell):
        if cell in self.library:
            return self.library[cell]
        if cell in self.blocks:
            return {o.split("[")[0] for o in self.blocks[cell].netlist.module.outputs}
        raise SystemExit(f"error: cell {cell} has no model and no netlist")

    def resolve(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def cell(self, instance):
        return self.module.instances[instance][0]

    def is_scan_flop(self, instance):
        cell = self.cell(instance)
        return cell in self.library and {"SI", "SE"} <= set(self.pins[instance])

    def inputs(self, instance):
        cell = self.cell(instance)
        outputs = self.outputs_of(cell)
        return [pin for pin in self.pins[instance] if pin.split("[")[0] not in outputs]

    def back(self, net, depth=0):
        """The scan element that drives net: ("in", index), ("flop", name) or
        ("block", instance, index), with the inversions on the way, or None."""
        net = self.resolve(net)
        match = re.fullmatch(rf"{SCAN_IN}\[(\d+)\]", net)
        if match and net in self.module.inputs:
            return ("in", int(match.group(1))), 0, []
        if net not in self.driver:
            return None
        instance, pin = self.driver[net]
        cell = self.cell(instance)
        if cell in self.blocks:
            match = re.fullmatch(rf"{SCAN_OUT}\[(\d+)\]", pin)
            return (("block", instance, int(match.group(1))), 0, []) if match else None
        if self.is_scan_flop(instance):
            return ("flop", instance), 1 if pin == "QN" else 0, []
        inputs = self.inputs(instance)
        inverted = 1 if INVERTING.match(cell) else 0
        if len(inputs) == 1:
            found = self.back(self.pins[instance][inputs[0]], depth)
            if found is None:
                return None
            element, parity, path = found
            return element, parity ^ inverted, [instance] + path
        if depth > 0:
            return None
        # A gate on the chain, such as an isolation clamp, passes exactly one
        # input that comes from a scan element through buffers alone.
        candidates = []
        for pin in inputs:
            found = self.back(self.pins[instance][pin], depth + 1)
            if found is not None and found[0][0] in ("in", "block"):
                candidates.append(found)
        if len(candidates) != 1:
            for pin in inputs:
                found = self.back(self.pins[instance][pin], depth + 1)
                if found is not None and found[0][0] == "flop":
                    candidates.append(found)
        if len(candidates) != 1:
            return None
        element, parity, path = candidates[0]
        return element, parity ^ inverted, [instance] + path

    def clock_of(self, net):
        """The clock port and the clock gates that lead to net."""
        gates = []
        net = self.resolve(net)
        for _ in range(200):
            if net in self.module.inputs:
                return net, tuple(gates)
            if net not in self.driver:
                return None, tuple(gates)
            instance, pin = self.driver[net]
            cell = self.cell(instance)
            if CLOCK_GATE.match(cell):
                gates.append(instance)
                net = self.pins[instance]["CLK"]
                continue
            inputs = self.inputs(instance)
            if len(inputs) != 1:
                return None, tuple(gates)
            net = self.pins[instance][inputs[0]]
        return None, tuple(gates)


# CHAINS
class Chains:
    """Chains of one module, with the clock domain of every scan flop."""

    def __init__(self, netlist, spares=None):
        self.netlist = netlist
        self.spares = spares                     # name pattern of spare flops, or None
        self.spare_count = 0
        self.flops = defaultdict(int)            # domain -> count, blocks included
        self.chains = {}                         # index -> dict
        self.errors = []

    # A spare flop stays off the chains only while its shift enable and scan
    # input are tied low, so that it never shifts.
    def is_spare(self, instance):
        if self.spares is None or not re.fullmatch(self.spares, instance):
            return False
        for pin in ("SE", "SI"):
            driver = self.netlist.driver.get(self.netlist.pins[instance].get(pin))
            if driver is None or not self.netlist.cell(driver[0]).startswith("TIELO"):
                self.errors.append(f"spare flop {instance}: {pin} is not tied low")
                return False
        return True

    def domain_in_parent(self, instance, domain):
        port, gates = domain
        if port is None:
            return None, gates
        parent_port, parent_gates = self.netlist.clock_of(self.netlist.pins[instance][port])
        return parent_port, parent_gates + tuple(f"{instance}/{g}" for g in gates)

    def count_flops(self):
        module = self.netlist.module
        for instance, (cell, _) in module.instances.items():
            if cell in self.netlist.blocks:
                for domain, count in self.netlist.blocks[cell].flops.items():
                    self.flops[self.domain_in_parent(instance, domain)] += count
            elif self.netlist.is_scan_flop(instance):
                if self.is_spare(instance):
                    self.spare_count += 1
                    continue
                self.flops[self.netlist.clock_of(self.netlist.pins[instance]["CLK"])] += 1

    def trace(self):
        module = self.netlist.module
        outputs = sorted(int(re.fullmatch(rf"{SCAN_OUT}\[(\d+)\]", o).group(1))
                         for o in module.outputs if re.fullmatch(rf"{SCAN_OUT}\[(\d+)\]", o))
        used = {}
        for index in outputs:
            length = 0
            parity = 0
            domains = set()
            order = []
            net = f"{SCAN_OUT}[{index}]"
            while True:
                found = self.netlist.back(net)
                if found is None:
                    self.errors.append(f"chain {index}: broken after {length} flops, at net {net}")
                    break
                element, inversions, _ = found
                parity ^= inversions
                if element[0] == "in":
                    if element[1] != index:
                        self.errors.append(f"chain {index}: starts at {SCAN_IN}[{element[1]}]")
                    break
                key = element[1] if element[0] == "flop" else f"{element[1]}:{element[2]}"
                if key in used:
                    self.errors.append(f"chain {index}: {key} is reached twice (chain {used[key]} and {index})")
                    break
                used[key] = index
                if element[0] == "flop":
                    length += 1
                    domains.add(self.netlist.clock_of(self.netlist.pins[element[1]]["CLK"]))
                    order.append(element[1])
                    net = self.netlist.pins[element[1]]["SI"]
                else:
                    instance, sub = element[1], element[2]
                    block = self.netlist.blocks[self.netlist.cell(instance)].chains.get(sub)
                    if block is None or block["error"]:
                        self.errors.append(f"chain {index}: block {instance} chain {sub} is broken")
                        break
                    length += block["length"]
                    parity ^= block["polarity"]
                    domains.update(self.domain_in_parent(instance, d) for d in block["domains"])
                    order.append(f"{instance}[{sub}]")
                    net = self.netlist.pins[instance][f"{SCAN_IN}[{sub}]"]
            error = any(e.startswith(f"chain {index}:") for e in self.errors)
            self.chains[index] = {"length": length, "polarity": parity, "domains": domains, "order": order,
                                  "error": error}

        # every scan flop on one chain, every chain in one domain
        flops = [i for i in module.instances
                 if self.netlist.is_scan_flop(i) and not (self.spares and re.fullmatch(self.spares, i))]
        off_chain = [i for i in flops if i not in used]
        if off_chain:
            self.errors.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        held = defaultdict(int)
        for index, chain in self.chains.items():
            if chain["error"]:
                continue
            if len(chain["domains"]) != 1:
                self.errors.append(f"chain {index}: flops of {len(chain['domains'])} clock domains "
                                   f"({', '.join(domain_text(d) for d in sorted(chain['domains'], key=str))})")
                continue
            held[next(iter(chain["domains"]))] += chain["length"]
        for domain, count in self.flops.items():
            if held[domain] != count:
                self.errors.append(f"{domain_text(domain)} has {count} scan flops, and its chains hold {held[domain]}")


def domain_text(domain):
    port, gates = domain
    return f"{port}" + "".join(f" through {g}" for g in gates)


def analyse(modules, name, library, cache, spares=None):
    if name in cache:
        return cache[name]
    module = Module(name, modules[name])
    blocks = {}
    for cell, _ in module.instances.values():
        if cell not in library and cell in modules and cell not in blocks:
            blocks[cell] = analyse(modules, cell, library, cache, spares)
    chains = Chains(Netlist(module, library, blocks), spares)
    chains.count_flops()
    chains.trace()
    cache[name] = chains
    return chains


# COMMANDS
# A chain holds scan flops of exactly one clock domain, and the chains of a
# domain hold all of its scan flops, where a domain is the clock port with the
# clock gates on its way.
def trace_command(arguments):
    models = [Path(p) for p in arguments.models]
    library = cell_pins(models)
    for path in arguments.netlist:
        if not Path(path).is_file():
            raise SystemExit(f"error: netlist {path} is missing")
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"error: module {arguments.top} is not in {', '.join(arguments.netlist)}")
    cache = {}
    top = analyse(modules, arguments.top, library, cache, arguments.spares)
    lines = []
    for name, chains in cache.items():
        for index, chain in sorted(chains.chains.items()):
            domains = ", ".join(domain_text(d) for d in sorted(chain["domains"], key=str))
            lines.append(f"{name} chain {index}: {chain['length']} flops, polarity {chain['polarity']}, {domains}")
        for domain, count in sorted(chains.flops.items(), key=str):
            lines.append(f"{name} domain {domain_text(domain)}: {count} scan flops")
        if chains.spares:
            lines.append(f"{name}: {chains.spare_count} spare flops off the chains, shift enable and scan input tied low")
    errors = [f"{name}: {e}" for name, chains in cache.items() for e in chains.errors]
    lines += [f"FAIL {e}" for e in errors]
    lines.append(f"chains: {'FAIL' if errors else 'PASS'} {arguments.top}")
    print("\n".join(lines))
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as out:
            for index, chain in sorted(top.chains.items()):
                out.write(f"+length{index}={chain['length']}\n+polarity{index}={chain['polarity']}\n")
    return 1 if errors else 0


# The kit ships models for its RVT cells alone, so each module is copied for
# every threshold voltage that the netlists use, and each primitive is kept once.
def models_command(arguments):
    for path in arguments.netlist:
        if not Path(path).is_file():
            raise SystemExit(f"error: netlist {path} is missing")
    netlist_text = "".join(Path(p).read_text() for p in arguments.netlist)
    flavours = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", netlist_text)))
    primitives = {}
    modules = []
    for path in arguments.models:
        text = Path(path).read_text()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        modules.extend(m.group(0) for m in re.finditer(r"\bmodule\s+\w+.*?\bendmodule", text, re.S))
    with open(arguments.output, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            out.write(text + "\n")
        for flavour in flavours:
            for text in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a final netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", action="append", required=True, help="the final netlist and its blocks'")
    trace.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    trace.add_argument("--top", required=True)
    trace.add_argument("--plusargs", help="lengths and polarities for the shift simulation")
    trace.add_argument("--spares", help="name pattern of spare flops, which stay off the chains")
    models = commands.add_parser("models")
    models.add_argument("--netlist", action="append", required=True)
    models.add_argument("--models", nargs="+", required=True)
    models.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return trace_command(arguments)
    return models_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
