#!/usr/bin/env python3
# Changed fan-in cones between two synthesized netlists, by simulation

import argparse
import gzip
import hashlib
import re
import sys

sys.setrecursionlimit(100000)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


def say(message):
    print(f"parity_cones: {message}", flush=True)


def fail(message):
    print(f"parity_cones: FAIL {message}", flush=True)
    sys.exit(1)


# Turn a Liberty function (!, *, +, ^, parentheses, 0, 1) into a lambda on
# bit vectors.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']", text)
    position = 0
    names = []

    def atom():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(M ^ {atom()})"
        if token == "(":
            inner = either()
            position += 1
            result = inner
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            if token not in names:
                names.append(token)
            result = token
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = f"(M ^ {result})"
        return result

    def exclusive():
        nonlocal position
        result = atom()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            result = f"({result} ^ {atom()})"
        return result

    def both():
        nonlocal position
        result = exclusive()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            result = f"({result} & {exclusive()})"
        return result

    def either():
        nonlocal position
        result = both()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            result = f"({result} | {both()})"
        return result

    expression = either()
    if position != len(tokens):
        fail(f"cannot read the Liberty function {text}")
    return names, eval(f"lambda M, {', '.join(names + ['_unused'])}: {expression}")


class Cell:
    def __init__(self):
        self.outputs = set()
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.flop = False
        self.latch_or_gate = False

    @property
    def combinational(self):
        # a macro's outputs have no function
        return not self.sequential and self.outputs <= set(self.functions)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell())
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([^")\s\[]+)', line)
                if match:
                    pin = match.group(1)
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
                        line.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                    if re.match(r"ff\s*\(", line):
                        cell.flop = True
                    elif not line.startswith("ff_bank"):
                        cell.latch_or_gate = True
                elif pin and re.match(r"direction\s*:\s*output", line):
                    cell.outputs.add(pin)
                elif pin and re.match(r"function\s*:", line):
                    cell.functions[pin] = compile_function(line.split(":", 1)[1].strip().strip(";").strip('"'))
                elif pin and re.match(r"clock\s*:\s*true", line):
                    cell.clocks.add(pin)
    return cells


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read()

    def bits(self, tokens, position):
        token = tokens[position]
        if token == "{":
            result = []
            position += 1
            while tokens[position] != "}":
                part, position = self.bits(tokens, position)
                result.extend(part)
                if tokens[position] == ",":
                    position += 1
            return result, position + 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
        name = token[1:] if token.startswith("\\") else token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [name], position

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = tokens.index(";") + 1
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position].lstrip("\\"))
                    position += 1
                position += 1
                for name in names:
                    if width:
                        self.widths[name] = width
                    if token == "input":
                        self.inputs.append(name)
                    elif token == "output":
                        self.outputs.append(name)
                    elif token == "inout":
                        fail(f"{self.path}: inout port {name} is not handled")
                continue
            if token == "assign":
                fail(f"{self.path}: assign statements are not handled")
            master = token
            name = tokens[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits, position = self.bits(tokens, position)
                position += 1
                pins[pin] = bits
            position += 2
            self.instances[name] = (master, pins)
        say(f"{self.path}: {len(self.instances)} cells, {len(self.inputs)} inputs, {len(self.outputs)} outputs")

    def port_bits(self, names):
        result = []
        for name in names:
            if name in self.widths:
                result.extend(self.bits([name], 0)[0])
            else:
                result.append(name)
        return result


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def register_key(name):
    # Yosys appends the flop kind ($_DFF_P_, $_SDFFE_PN0P_), which can change
    # with the logic in front of it.
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def random_word(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(WIDTH // 8), "little")


def bit_pin(pin, bits, index):
    return pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"


# A netlist with its drivers, its registers by name, and the value of every
# net over WIDTH random assignments of the registers, macros and input ports
class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.boundary = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in library:
                fail(f"{netlist.path}: cell {name} has master {master}, which no Liberty file describes")
            cell = library[master]
            for pin, bits in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) not in cell.outputs:
                    continue
                for index, bit in enumerate(bits):
                    if bit in self.driver:
                        fail(f"{netlist.path}: net {bit} has two drivers")
                    self.driver[bit] = (name, bit_pin(pin, bits, index))
            if not cell.combinational:
                self.boundary[name] = master
        for bit in netlist.port_bits(netlist.inputs):
            self.driver[bit] = ("", bit)
        self.keys = {}
        self.unnamed = []
        for name in self.boundary:
            if re.fullmatch(r"_\d+_", name):
                self.unnamed.append(name)
                continue
            key = register_key(name)
            if key in self.keys:
                fail(f"{netlist.path}: two registers named {key}")
            self.keys[key] = name
        self.name_key = {name: key for key, name in self.keys.items()}
        self.values = {}

    def inputs_of(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.library[master]
        for pin, bits in sorted(pins.items()):
            if re.sub(r"\[\d+\]$", "", pin) in cell.outputs:
                continue
            for index, bit in enumerate(bits):
                yield bit_pin(pin, bits, index), bit

    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        if bit == "1'b0":
            result = 0
        elif bit == "1'b1":
            result = MASK
        elif bit not in self.driver:
            fail(f"{self.netlist.path}: net {bit} has no driver")
        else:
            name, pin = self.driver[bit]
            if name == "":
                result = random_word(f"port {pin}")
            elif name in self.boundary:
                key = self.name_key.get(name)
                result = 0 if key is None else random_word(f"{key}/{pin}")
            else:
                master, pins = self.netlist.instances[name]
                names, function = self.library[master].functions[pin]
                arguments = {input_pin: self.value(pins[input_pin][0]) for input_pin in names}
                result = function(MASK, _unused=0, **arguments)
        self.values[bit] = result
        return result

    def endpoints(self):
        result = {}
        for name in self.boundary:
            key = self.name_key[name]
            for pin, bit in self.inputs_of(name):
                result[(key, pin)] = bit
        for bit in self.netlist.port_bits(self.netlist.outputs):
            result[("", bit)] = bit
        return result


def name_unnamed(frozen, new):
    # Flops that synthesis left unnamed are matched by the values at their
    # inputs, with every unnamed flop's output held at 0.
    def inputs(design):
        found = {}
        for name in design.unnamed:
            signature = (design.boundary[name],) + tuple(
                (pin, design.value(bit)) for pin, bit in design.inputs_of(name))
            if signature in found:
                fail(f"{design.netlist.path}: unnamed flops {name} and {found[signature]} have the same inputs")
            found[signature] = name
        design.values = {}
        return found

    frozen_found = inputs(frozen)
    new_found = inputs(new)
    for signature, name in new_found.items():
        if signature not in frozen_found:
            fail(f"unnamed flop {name} of the new netlist matches none of the frozen one")
        key = f"unnamed {frozen_found[signature]}"
        new.keys[key] = name
        new.name_key[name] = key
        frozen.keys[key] = frozen_found[signature]
        frozen.name_key[frozen_found[signature]] = key
    for name in frozen.unnamed:
        if name not in frozen.name_key:
            say(f"  unnamed flop {name} of the frozen netlist matches none of the new one")
            frozen.name_key[name] = f"unnamed {name}"
            frozen.keys[f"unnamed {name}"] = name
    say(f"{len(new_found)} unnamed flops matched by their inputs")


def balanced(word):
    # A net that is nearly constant over the random runs says too little
    # about its function to stand in for another.
    ones = bin(word).count("1")
    return WIDTH // 32 <= ones <= WIDTH - WIDTH // 32


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def database_name(name):
    # The database escapes brackets in names that are not bus bits.
    if re.fullmatch(r"[^\[\]]+\[\d+\]", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def read_names(path):
    # The database escapes brackets in names that are not bus bits.
    names = {"inst": {}, "net": {}}
    with open(path) as handle:
        for line in handle:
            kind, name = line.rstrip("\n").split(" ", 1)
            names[kind][name.replace("\\[", "[").replace("\\]", "]")] = name
    return names["inst"], names["net"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist that the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--names", required=True, help="nets of the database that have a driver")
    parser.add_argument("--inverter", required=True, help="cell that inverts a net of the database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    say(f"{len(library)} cells in {len(args.liberty)} Liberty files")
    if args.inverter not in library:
        fail(f"no cell {args.inverter}")
    database_cells, database_nets = read_names(args.names)
    say(f"{len(database_cells)} cells and {len(database_nets)} driven nets in the database")
    frozen = Design(Netlist(args.frozen), library)
    new = Design(Netlist(args.new), library)
    name_unnamed(frozen, new)

    # Registers of the new netlist that the frozen one lacks become new
    # cells. Only plain flip-flops can be added this way.
    added = sorted(set(new.keys) - set(frozen.keys))
    for key in added:
        name = new.keys[key]
        cell = library[new.boundary[name]]
        if not cell.flop or cell.latch_or_gate:
            fail(f"{name} ({new.boundary[name]}) of the new netlist is not in the frozen one and is not a flip-flop")
        if name in database_cells:
            fail(f"new flop {name} has the name of a cell of the database")
    kept = [key for key in new.keys if key not in added]
    absent = sorted(new.keys[key] for key in kept if frozen.keys[key] not in database_cells)
    for name in absent[:20]:
        say(f"  {name} has no register of that name in the database")
    if absent:
        fail(f"{len(absent)} registers, macros or clock gates of the new netlist are not in the database")
    for key in sorted(set(frozen.keys) - set(new.keys))[:20]:
        say(f"  {frozen.keys[key]} is not in the new netlist")
    for key in kept:
        name = new.keys[key]
        if new.boundary[name] != frozen.boundary[frozen.keys[key]]:
            fail(f"{name} is a {new.boundary[name]} in the new netlist and a "
                 f"{frozen.boundary[frozen.keys[key]]} in the frozen one")

    # Clock each new flop from the clock net of a register of the start that
    # it feeds and that has the same clock in the new netlist.
    loads = {}
    for name in new.netlist.instances:
        for pin, bit in new.inputs_of(name):
            loads.setdefault(bit, []).append(name)

    def output_bits(name):
        master, pins = new.netlist.instances[name]
        return [bit for pin, bits in pins.items() if base_pin(pin) in library[master].outputs for bit in bits]

    def clock_of(name):
        master = new.boundary[name]
        return [(pin, bit) for pin, bit in new.inputs_of(name) if base_pin(pin) in library[master].clocks]

    flops = {}
    for key in added:
        name = new.keys[key]
        [(clock_pin, clock_bit)] = clock_of(name)
        reached = set()
        seen = set()
        work = output_bits(name)
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load in loads.get(bit, []):
                if load in new.boundary:
                    reached.add(load)
                else:
                    work.extend(output_bits(load))
        references = sorted(load for load in reached if new.name_key.get(load) in frozen.keys and
                            [bit for pin, bit in clock_of(load)] == [clock_bit])
        if not references:
            fail(f"new flop {name} feeds no register of the start that is clocked from {clock_bit} as it is")
        reference = references[0]
        [(reference_pin, _)] = clock_of(reference)
        flops[name] = (database_name(name), new.boundary[name], clock_pin,
                       database_cells[frozen.keys[new.name_key[reference]]], reference_pin)
        say(f"  new flop {name} ({new.boundary[name]}), clock {clock_bit} as at {reference}")
    say(f"{len(flops)} new flops")

    # Compare every endpoint's function over the random runs. This finds the
    # changed endpoints but proves nothing. The equivalence check of sign-off
    # proves the final netlist against the new one.
    frozen_ends = frozen.endpoints()
    new_ends = new.endpoints()
    changed = []
    flop_ends = []
    compared = 0
    for end, bit in sorted(new_ends.items()):
        if end[0] in added:
            if base_pin(end[1]) not in library[new.boundary[new.keys[end[0]]]].clocks:
                flop_ends.append(end)
            continue
        compared += 1
        if end not in frozen_ends:
            fail(f"endpoint {end[0]}/{end[1]} is not in the frozen netlist")
        if new.value(bit) != frozen.value(frozen_ends[end]):
            changed.append(end)
    say(f"{len(changed)} of {compared} endpoints differ in function over {WIDTH} random runs")
    for key, pin in changed:
        say(f"  changed {key}/{pin}" if key else f"  changed output {pin}")
        if key == "":
            fail(f"output {pin} changed, which this ECO does not handle")
        master = new.boundary[new.keys[key]]
        if re.sub(r"\[\d+\]$", "", pin) in library[master].clocks:
            fail(f"the clock of {key} changed, which this ECO does not handle")

    # nets of the database by their values in the frozen netlist
    by_value = {}
    for bit in sorted(frozen.driver):
        if bit in database_nets and bit not in frozen.netlist.inputs:
            word = frozen.value(bit)
            if balanced(word):
                by_value.setdefault(word, database_nets[bit])

    # Copy each changed cone back to registers, macros, ports and nets of
    # the database with the same values, inverted or not.
    gates = {}
    leaves = {}
    ports = {}
    reused = {}
    inverted = {}
    nets = {}

    def net_id(bit):
        if bit not in nets:
            nets[bit] = str(len(nets))
        return nets[bit]

    def walk(bit):
        identity = net_id(bit)
        if identity in leaves or identity in ports or identity in reused or identity in inverted:
            return
        name, pin = new.driver[bit]
        if name == "":
            ports[identity] = pin
            return
        if name in new.boundary:
            if name in flops:
                leaves[identity] = (flops[name][0], pin)
            else:
                leaves[identity] = (database_cells[frozen.keys[new.name_key[name]]], pin)
            return
        word = new.value(bit)
        if balanced(word):
            if word in by_value:
                reused[identity] = by_value[word]
                return
            if MASK ^ word in by_value:
                inverted[identity] = by_value[MASK ^ word]
                return
        if name in gates:
            return
        gates[name] = None
        for input_pin, input_bit in new.inputs_of(name):
            walk(input_bit)
        master, pins = new.netlist.instances[name]
        gates[name] = (master, {p: net_id(b[0]) for p, b in pins.items()})

    ends = []
    for key, pin in changed:
        bit = new_ends[(key, pin)]
        walk(bit)
        ends.append((database_cells[frozen.keys[key]], pin, net_id(bit)))

    # the new flops' inputs other than the clock, as changed endpoints
    for key, pin in flop_ends:
        bit = new_ends[(key, pin)]
        walk(bit)
        ends.append((flops[new.keys[key]][0], pin, net_id(bit)))
    read = {name for name, pin in leaves.values()}
    for name, flop in flops.items():
        if flop[0] not in read:
            fail(f"no changed cone reads new flop {name}")

    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/parity_cones.py from {args.new} against {args.frozen}\n")
        for name, master, clock_pin, reference, reference_pin in flops.values():
            handle.write(f"flop {{{name}}} {master} {clock_pin} {{{reference}}} {reference_pin}\n")
        for name, pin, net in ends:
            handle.write(f"endpoint {{{name}}} {pin} {net}\n")
        for net, (name, pin) in leaves.items():
            handle.write(f"leaf {net} {{{name}}} {pin}\n")
        for net, pin in ports.items():
            handle.write(f"port {net} {{{pin}}}\n")
        for net, name in reused.items():
            handle.write(f"net {net} {{{name}}}\n")
        for net, name in inverted.items():
            handle.write(f"inverted {net} {{{name}}} {args.inverter}\n")
        for name, (master, pins) in sorted(gates.items()):
            connections = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
            handle.write(f"cell {{{name}}} {master} {connections}\n")
    say(f"{len(gates)} gates copied for {len(changed)} changed endpoints and {len(flops)} new flops; "
        f"they read {len(leaves)} register or macro outputs, {len(ports)} ports, "
        f"{len(reused)} nets of the database and {len(inverted)} inverted ones")
    say(f"wrote {args.out}")


main()
