#!/usr/bin/env python3
"""Functional ECO patch from two syntheses and a routed netlist

Compares the synthesized netlist of the released RTL (old) with that of the
patched RTL (new), both flattened to the instance names of the layout, and
writes the edits that bring only the changed logic into the routed database:

  * a sink (register or macro input, output port) whose driving logic is not
    the same structure in both netlists is changed;
  * the logic behind a changed sink is taken from the new netlist, down to
    nets whose structure the old netlist already has, which are reused as the
    layout's nets;
  * old cells that then drive nothing are removed.

Nets are compared by their values in a bit-parallel random simulation of
both netlists, with the same value on each leaf (register output, macro
output, input port) in both, since a synthesis of the patched RTL does not
keep the structure of unchanged logic. The leaves take values at several
biases, so that wide AND and OR terms, such as a counter at all ones, are
exercised. Nets of equal value are taken as equal. The patched database is
then proved equal to the patched RTL by the equivalence check, which is
what the patch rests on.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:]
        yield word


def parse_expression(items, position):
    """Read one connection expression and return its bits, MSB first"""
    bits = []
    word = items[position]
    if word == "{":
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            part, position = parse_expression(items, position)
            bits.extend(part)
        return bits, position + 1
    if word == ")":
        return bits, position
    position += 1
    if position < len(items) and items[position] == "[":
        index = items[position + 1]
        if items[position + 2] == ":":
            low = items[position + 3]
            high = int(index)
            bits = [("ref", f"{word}[{bit}]") for bit in range(high, int(low) - 1, -1)]
            return bits, position + 5
        return [("ref", f"{word}[{index}]")], position + 3
    if "'" in word:
        size, value = word.split("'")
        base = value[0]
        number = int(value[1:], {"b": 2, "h": 16, "d": 10}[base])
        size = int(size)
        return [("const", (number >> bit) & 1) for bit in range(size - 1, -1, -1)], position
    return [("name", word)], position


def parse_verilog(path):
    items = list(tokens(open(path).read()))
    modules = {}
    position = 0
    module = None
    while position < len(items):
        word = items[position]
        if word == "module":
            module = Module(items[position + 1])
            modules[module.name] = module
            position += 2
            if items[position] == "(":
                position += 1
                while items[position] != ")":
                    if items[position] != ",":
                        module.ports.append(items[position])
                    position += 1
            while items[position] != ";":
                position += 1
            position += 1
            continue
        if word == "endmodule":
            module = None
            position += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = 1
            if items[position] == "[":
                high, low = int(items[position + 1]), int(items[position + 3])
                width = (high, low)
                position += 5
            while items[position] != ";":
                if items[position] != ",":
                    module.width[items[position]] = width
                    if word != "wire":
                        module.direction[items[position]] = word
                position += 1
            position += 1
            continue
        if word == "assign":
            sys.exit(f"eco_patch: {path}: assign statements are not handled")
        if module is not None and position + 2 < len(items) and items[position + 2] == "(":
            master, name = word, items[position + 1]
            position += 3
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                assert items[position] == ".", (path, master, name, items[position:position + 5])
                pin = items[position + 1]
                assert items[position + 2] == "("
                bits, position = parse_expression(items, position + 3)
                assert items[position] == ")"
                position += 1
                pins[pin] = bits
            while items[position] != ";":
                position += 1
            position += 1
            module.instances.append((master, name, pins))
            continue
        position += 1
    return modules


def expand(module, bits):
    """Turn a whole-bus name into its bits"""
    result = []
    for kind, value in bits:
        if kind == "name" and isinstance(module.width.get(value), tuple):
            high, low = module.width[value]
            step = -1 if high >= low else 1
            result.extend(("ref", f"{value}[{bit}]") for bit in range(high, low + step, step))
        elif kind == "const":
            result.append(("const", value))
        else:
            result.append(("ref", value))
    return result


class Netlist:
    """A flat netlist: cells by name with their pins' nets, bit by bit"""

    def __init__(self, modules, top):
        self.cells = {}
        self.top_ports = {}
        top_module = modules[top]
        for port in top_module.ports:
            width = top_module.width.get(port, 1)
            names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width[0], width[1] - 1, -1)]
            for name in names:
                self.top_ports[name] = top_module.direction[port]
        self.flatten(modules, top_module, "", {})

    def flatten(self, modules, module, prefix, port_nets):
        def net_of(kind, value):
            if kind == "const":
                return f"1'b{value}"
            if value in port_nets:
                return port_nets[value]
            return prefix + value

        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                mapping = {}
                for pin, bits in pins.items():
                    bits = expand(module, bits)
                    width = child.width.get(pin, 1)
                    names = [pin] if width == 1 else [f"{pin}[{bit}]" for bit in range(width[0], width[1] - 1, -1)]
                    for child_net, (kind, value) in zip(names, bits):
                        mapping[child_net] = net_of(kind, value)
                self.flatten(modules, child, prefix + name + "/", mapping)
                continue
            connections = {}
            for pin, bits in pins.items():
                bits = expand(module, bits)
                if len(bits) == 1:
                    connections[pin] = net_of(*bits[0])
                else:
                    for index, (kind, value) in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = net_of(kind, value)
            self.cells[prefix + name] = (master, connections)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_liberty_functions(paths):
    """Output functions of every cell, as Python expressions over its pins"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block.split("pin (")[0])
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                if function and direction and direction.group(1) == "output":
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    outputs[pin.group(1)] = compile(expression, cell, "eval")
            functions[cell] = outputs
    return functions


class Simulator:
    """Values of every net of a flat netlist under random leaf values"""

    BIASES = [(1, 0), (1, 0), (2, 1), (4, 1), (8, 1), (2, 0), (4, 0), (8, 0)]
    WORD = 512

    def __init__(self, netlist, directions, functions, leaf, seed):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.leaf = leaf
        self.seed = seed
        self.mask = (1 << (self.WORD * len(self.BIASES))) - 1
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in netlist.cells.items():
            if master not in directions:
                sys.exit(f"eco_patch: no LEF for {master}")
            for pin, net in connections.items():
                if pin_direction(directions, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.top_ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        self.values = {}
        self.depth = {}

    def random_leaf(self, key):
        """The same key gives the same value in every netlist"""
        generator = random.Random(hashlib.sha1(f"{self.seed}:{key}".encode()).digest())
        value = 0
        for index, (count, ones) in enumerate(self.BIASES):
            word = generator.getrandbits(self.WORD)
            for _ in range(count - 1):
                other = generator.getrandbits(self.WORD)
                word = word | other if ones else word & other
            value |= word << (index * self.WORD)
        return value

    def is_leaf(self, cell):
        return cell == "PORT" or self.leaf(self.netlist.cells[cell][0])

    def value(self, net):
        if net in self.values:
            return self.values[net]
        open_nets = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            if current.startswith("1'b"):
                self.values[current] = self.mask if current == "1'b1" else 0
                self.depth[current] = 0
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = self.random_leaf("undriven:" + current)
                self.depth[current] = 0
                continue
            cell, pin = driver
            if self.is_leaf(cell):
                self.values[current] = self.random_leaf(f"{cell}:{pin}")
                self.depth[current] = 0
                continue
            master, connections = self.netlist.cells[cell]
            inputs = [(p, n) for p, n in connections.items()
                      if pin_direction(self.directions, master, p) != "output"]
            if not expanded:
                if current in open_nets:
                    sys.exit(f"eco_patch: combinational loop at {current}")
                open_nets.add(current)
                stack.append((current, True))
                stack.extend((n, False) for _, n in inputs if n not in self.values)
                continue
            open_nets.discard(current)
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"eco_patch: no function for {master} pin {pin}")
            self.values[current] = eval(function, {}, {p: self.values[n] for p, n in inputs}) & self.mask
            # Buffers and inverters that repair added do not count as logic levels
            step = 0 if master.startswith(("BUF", "HB", "INV")) else 1
            self.depth[current] = max((self.depth[n] for _, n in inputs), default=0) + step
        return self.values[net]


def pin_direction(directions, master, pin):
    pins = directions[master]
    return pins.get(pin) or pins.get(pin.split("[")[0])


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--ignore-port", nargs="*", default=[], help="output ports that only the layout drives")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="patch report to write")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.lib)
    sequential = {name for name, pins in directions.items()
                  if "CLK" in pins or name.startswith(("fakeram", "fakeregfile"))}
    leaf = lambda master: master in sequential

    print(f"eco_patch: reading {args.new} and {args.layout}")
    new = Netlist(parse_verilog(args.new), args.top)
    layout = Netlist(parse_verilog(args.layout), args.top)
    new_sim = Simulator(new, directions, functions, leaf, args.seed)
    layout_sim = Simulator(layout, directions, functions, leaf, args.seed)

    # Leaf cells of the new netlist must all be in the layout
    new_leaves = sorted(n for n, (m, _) in new.cells.items() if leaf(m))
    missing = [n for n in new_leaves if n not in layout.cells]
    if missing:
        sys.exit(f"eco_patch: {len(missing)} registers or macros are not in the layout, such as {missing[:5]}")

    # Find the sinks whose value changed
    changed = []
    for cell in new_leaves:
        master, connections = new.cells[cell]
        layout_connections = layout.cells[cell][1]
        for pin, net in sorted(connections.items()):
            if pin_direction(directions, master, pin) == "output" or pin not in layout_connections:
                continue
            if new_sim.value(net) != layout_sim.value(layout_connections[pin]):
                changed.append((cell, pin, net))
    ignored = [re.compile(pattern.replace("*", ".*") + "$") for pattern in args.ignore_port]
    for port, direction in sorted(new.top_ports.items()):
        if direction != "output" or any(p.match(port) for p in ignored):
            continue
        if new_sim.value(port) != layout_sim.value(port):
            changed.append(("PORT", port, port))
    print(f"eco_patch: {len(changed)} sink pins changed")
    if not changed:
        sys.exit("eco_patch: the patched netlist equals the layout; nothing to do")

    # Layout nets by value, those of the changed sinks' own module first
    by_value = defaultdict(list)
    for net, driver in layout_sim.driver.items():
        if driver[0] != "PORT" and layout.cells[driver[0]][0].startswith(("TIEHI", "TIELO")):
            continue
        by_value[layout_sim.value(net)].append(net)

    def prefixed(name):
        head, _, tail = name.rpartition("/")
        return f"{head}/{args.prefix}{tail}" if head else f"{args.prefix}{tail}"

    def scope(name):
        return name.rpartition("/")[0]

    # Take the new logic behind each changed sink, down to nets of equal value.
    # A layout net is reused only if it has no more logic levels than the new
    # net, since an equal function deep in other logic would add its delay.
    new_cells = {}
    net_map = {}

    def bring(net):
        if net in net_map:
            return net_map[net]
        levels = new_sim.depth[net]
        candidates = [n for n in by_value.get(new_sim.value(net), []) if layout_sim.depth[n] <= levels]
        if candidates:
            candidates = sorted(candidates, key=lambda n: (layout_sim.depth[n], scope(n) != scope(net), len(n), n))
            net_map[net] = candidates[0]
            return net_map[net]
        cell, pin = new_sim.driver.get(net, (None, None))
        if cell is None or cell == "PORT" or leaf(new.cells[cell][0]):
            sys.exit(f"eco_patch: net {net} has no equal in the layout and no logic to copy")
        master, connections = new.cells[cell]
        for output_pin, output_net in connections.items():
            if pin_direction(directions, master, output_pin) == "output":
                net_map[output_net] = prefixed(output_net)
        inputs = {}
        for input_pin, input_net in sorted(connections.items()):
            if pin_direction(directions, master, input_pin) != "output":
                inputs[input_pin] = bring(input_net)
        outputs = {p: prefixed(n) for p, n in connections.items()
                   if pin_direction(directions, master, p) == "output"}
        new_cells[cell] = (master, inputs, outputs)
        return net_map[net]

    reconnect = []
    for cell, pin, net in changed:
        if cell == "PORT":
            sys.exit(f"eco_patch: output port {pin} changed, which the patch does not handle")
        reconnect.append((cell, pin, bring(net)))

    # Old cells that drive nothing once the sinks are reconnected
    moved = {(cell, pin) for cell, pin, _ in reconnect}
    load_count = defaultdict(int)
    for net, loads in layout_sim.loads.items():
        load_count[net] = sum(1 for load in loads if load not in moved)
    for _, inputs, _ in new_cells.values():
        for target in inputs.values():
            load_count[target] += 1
    for _, _, target in reconnect:
        load_count[target] += 1
    removed = []
    dead = set()
    queue = sorted({layout.cells[c][1][p] for c, p in moved})
    while queue:
        net = queue.pop()
        if load_count[net] > 0 or net in layout.top_ports:
            continue
        driver = layout_sim.driver.get(net)
        if driver is None or driver[0] == "PORT" or driver[0] in dead:
            continue
        cell = driver[0]
        master, connections = layout.cells[cell]
        if leaf(master):
            continue
        outputs = [n for p, n in connections.items() if pin_direction(directions, master, p) == "output"]
        if any(load_count[n] > 0 or n in layout.top_ports for n in outputs):
            continue
        dead.add(cell)
        removed.append(cell)
        for pin, input_net in connections.items():
            if pin_direction(directions, master, pin) != "output":
                load_count[input_net] -= 1
                queue.append(input_net)

    # Write the edits
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the patched synthesis and the routed netlist\n")
        out.write("set eco_block [ord::get_db_block]\n")
        out.write("set eco_new_cells {}\nset eco_touched_nets {}\nset eco_removed_cells {}\n")
        out.write("proc eco_net {name} {\n  set net [$::eco_block findNet $name]\n"
                  "  if {$net eq \"NULL\"} {\n    set net [odb::dbNet_create $::eco_block $name]\n  }\n"
                  "  lappend ::eco_touched_nets $net\n  return $net\n}\n")
        out.write("proc eco_connect {inst pin net} {\n  set iterm [$inst findITerm $pin]\n"
                  "  if {[$iterm getNet] ne \"NULL\"} {\n    lappend ::eco_touched_nets [$iterm getNet]\n"
                  "    $iterm disconnect\n  }\n  $iterm connect [eco_net $net]\n}\n\n")
        out.write("# Add the new cells\n")
        for cell in sorted(new_cells):
            master, inputs, outputs = new_cells[cell]
            out.write(f"set inst [odb::dbInst_create $eco_block [[ord::get_db] findMaster {master}] "
                      f"{tcl_name(prefixed(cell))}]\n")
            out.write("lappend eco_new_cells $inst\n")
            for pin, target in sorted(inputs.items()) + sorted(outputs.items()):
                out.write(f"eco_connect $inst {pin} {tcl_name(target)}\n")
        out.write("\n# Move the changed sinks to the new logic\n")
        for cell, pin, target in reconnect:
            out.write(f"eco_connect [$eco_block findInst {tcl_name(cell)}] {pin} {tcl_name(target)}\n")
        out.write("\n# Remove the old cells that drive nothing now\n")
        for cell in removed:
            out.write(f"set inst [$eco_block findInst {tcl_name(cell)}]\n")
            out.write("foreach iterm [$inst getITerms] {\n  if {[$iterm getNet] ne \"NULL\"} {\n"
                      "    lappend eco_touched_nets [$iterm getNet]\n  }\n}\n")
            out.write(f"lappend eco_removed_cells {tcl_name(cell)}\nodb::dbInst_destroy $inst\n")

    with open(args.report, "w") as out:
        out.write(f"sink pins changed {len(changed)}\n")
        for cell, pin, _ in changed:
            out.write(f"  changed {cell} {pin}\n")
        out.write(f"cells added {len(new_cells)}\n")
        for cell in sorted(new_cells):
            out.write(f"  added {prefixed(cell)} {new_cells[cell][0]}\n")
        out.write(f"cells removed {len(removed)}\n")
        for cell in sorted(removed):
            out.write(f"  removed {cell} {layout.cells[cell][0]}\n")
    print(f"eco_patch: {len(changed)} sink pins changed, {len(new_cells)} cells to add, {len(removed)} to remove")


if __name__ == "__main__":
    main()
