#!/usr/bin/env python3
"""Copy of a flat Verilog netlist with one SRAM chip select no longer held off by test_mode, as a bad input."""

import argparse
import re
import sys
from collections import deque

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class NoHold(Exception):
    pass


# cell library
def read_liberty(path):
    """Pin directions and output functions of every cell."""
    cells = {}
    cell = None
    pin = None
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    other_group = re.compile(r'^\s*(pg_pin|bus|bundle)\s*\(')
    attribute = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;')
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            match = cell_line.match(line)
            if match:
                cell = cells.setdefault(match.group(1), {})
                pin = None
                continue
            match = pin_line.match(line)
            if match and cell is not None:
                pin = cell.setdefault(match.group(1), {})
                continue
            if other_group.match(line):
                pin = None
                continue
            match = attribute.match(line)
            if match and pin is not None:
                pin[match.group(1)] = match.group(2).strip()
    if not cells:
        raise NetlistError(f"no cell in {path}")
    return cells


def stage_kind(pins):
    """'buffer' or 'inverter' for a cell with one input and one output that repeats or inverts it."""
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = pins[outputs[0]].get("function", "").replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], "!(" + inputs[0] + ")"):
        return "inverter"
    return None


# netlist
def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind:
            tokens.append((kind, match.group(kind), match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"unreadable text at line {line}")
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", len(self.text), len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError(f"expected {expected or 'more'} at line {line}, found '{token[1]}'")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def identifier(self):
        kind, value, start, end = self.take()
        if kind == "escaped":
            return value[1:], start, end
        if kind == "name":
            return value, start, end
        line = self.text.count("\n", 0, start) + 1
        raise NetlistError(f"expected a name at line {line}, found '{value}'")

    def reference(self):
        """Bits of one net reference, constant or concatenation, and its text span."""
        kind, value, start, end = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                part, _, end = self.reference()
                bits.extend(part)
                if self.take()[1] == "}":
                    return bits, start, self.tokens[self.index - 1][3]
        if kind == "number":
            self.take()
            return [value], start, end
        name, start, end = self.identifier()
        if self.peek()[1] != "[":
            return [name], start, end
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        end = self.take("]")[3]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start, end

    def module(self):
        instances = {}
        aliases = {}
        while self.peek()[1] != "module":
            self.take()
        self.take("module")
        self.identifier()
        self.skip_statement()
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in DECLARATIONS:
                self.skip_statement()
            elif keyword == "assign":
                self.take()
                target, _, _ = self.reference()
                self.take("=")
                source, _, _ = self.reference()
                self.take(";")
                if len(target) == len(source):
                    aliases.update(zip(target, source))
            else:
                self.instance(instances)
        return instances, aliases

    def instance(self, instances):
        cell, _, _ = self.identifier()
        if self.peek()[1] == "#":
            self.take()
            depth = 0
            while True:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        name, _, _ = self.identifier()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin, _, _ = self.identifier()
            self.take("(")
            if self.peek()[1] == ")":
                connections[pin] = ([], None, None)
            else:
                connections[pin] = self.reference()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        instances[name] = (cell, connections)


def connectivity(instances, aliases, cells):
    drivers = {}
    loads = {}
    for name, (cell, connections) in instances.items():
        pins = cells.get(cell)
        if pins is None:
            continue
        for pin, (bits, _, _) in connections.items():
            direction = pins.get(pin, {}).get("direction")
            if len(bits) != 1:
                continue
            if direction == "output":
                drivers[bits[0]] = (name, pin)
            elif direction == "input":
                loads.setdefault(bits[0], []).append((name, pin))
    for target, source in aliases.items():
        drivers[target] = ("assign", source)
        loads.setdefault(source, []).append(("assign", target))
    return drivers, loads


def port_tree(port, instances, cells, loads):
    """Each net of the port's buffer and inverter tree, with the number of inversions mod 2."""
    parity = {port: 0}
    queue = deque([port])
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            if name == "assign":
                reached, inverted = pin, 0
            else:
                cell, connections = instances[name]
                kind = stage_kind(cells[cell])
                if kind is None:
                    continue
                output = next(p for p, d in cells[cell].items() if d.get("direction") == "output")
                bits = connections.get(output, ([], None, None))[0]
                if len(bits) != 1:
                    continue
                reached, inverted = bits[0], int(kind == "inverter")
            if reached not in parity:
                parity[reached] = parity[net] ^ inverted
                queue.append(reached)
    return parity


def bypass(text, instances, aliases, cells, macro, macro_pin, port):
    if macro not in instances:
        raise NetlistError(f"no instance {macro}")
    bits = instances[macro][1].get(macro_pin, ([], None, None))[0]
    if len(bits) != 1:
        raise NetlistError(f"{macro} has no single net on {macro_pin}")
    drivers, loads = connectivity(instances, aliases, cells)
    tree = port_tree(port, instances, cells, loads)

    # walk back to the first logic cell
    net = bits[0]
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"loop of buffers at {net}")
        seen.add(net)
        if net not in drivers:
            raise NetlistError(f"net {net} on the path from {macro}/{macro_pin} has no driving cell")
        name, pin = drivers[net]
        if name == "assign":
            print(f"  {net} is assigned from {pin}")
            net = pin
            continue
        cell, connections = instances[name]
        kind = stage_kind(cells[cell])
        print(f"  {net} from {name} ({cell}) {pin}")
        if kind is None:
            break
        source = next(p for p, d in cells[cell].items() if d.get("direction") == "input")
        net = connections[source][0][0]

    # The tie takes the value that the input has while test_mode is 0.
    ties = []
    for input_pin, (input_bits, start, end) in connections.items():
        if cells[cell].get(input_pin, {}).get("direction") != "input" or len(input_bits) != 1:
            continue
        if input_bits[0] in tree:
            ties.append((start, end, input_pin, input_bits[0], f"1'b{tree[input_bits[0]]}"))
    if not ties:
        raise NoHold(f"{name} ({cell}) on the path from {macro}/{macro_pin} has no input on {port} or its tree")

    for start, end, input_pin, tied_net, value in sorted(ties, reverse=True):
        text = text[:start] + value + text[end:]
        print(f"bypassed: {name} ({cell}) {input_pin} on {tied_net} tied to {value}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("instance", help="macro instance, such as u_queue0.u_sram")
    parser.add_argument("pin", help="chip select pin of the macro, such as csb0")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--port", default="test_mode")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        with open(arguments.netlist, encoding="utf-8") as handle:
            text = handle.read()
        instances, aliases = Parser(text).module()
        if not instances:
            raise NetlistError("no instance")
        print(f"{arguments.instance}/{arguments.pin} in {arguments.netlist}, {len(instances)} instances")
        text = bypass(text, instances, aliases, cells, arguments.instance, arguments.pin, arguments.port)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"FAIL {arguments.netlist}: {error}")
        return 1
    except NoHold as error:
        print(f"FAIL no hold by {arguments.port}: {error}")
        return 1

    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"written {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
