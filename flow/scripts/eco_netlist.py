import json
import os
import random
import re
import subprocess

# random patterns, one bit each in a python integer: uniform ones, ones mostly 0 and mostly 1, so that rare
# terms such as an accepted request get patterns of their own, and ones in which every bus bit of one index
# shares a word with few flips, so that compares of two buses (keys, pages, entries) also come out equal
BLOCK = 2048

# counterexamples of an earlier proof, one pattern each, named as the boundary's variables
DIRECTED = {}
if os.environ.get("ECO_DIRECTED"):
    with open(os.environ["ECO_DIRECTED"]) as directed_file:
        DIRECTED = json.load(directed_file)
DIRECTED_COUNT = max([len(bits) for bits in DIRECTED.values()] + [0])
PATTERNS = 5 * BLOCK + DIRECTED_COUNT
MASK = (1 << PATTERNS) - 1


FLOP_PREFIXES = ("SDFH", "SDFL", "DFFH", "DFFL")


def liberty_cells(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found and depth == 1:
                    cell = {"inputs": [], "outputs": {}, "area": 0.0}
                    cells[found.group(1)] = cell
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found and cell is not None and depth == 2:
                    pin = found.group(1)
                    pin_depth = depth
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell is not None and depth == 2:
                    cell["area"] = float(found.group(1))
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and pin is not None and depth == 3:
                    if found.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif found.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin is not None and depth == 3:
                    cell["outputs"][pin] = found.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", text)
    return text


def compile_cells(library):
    functions = {}
    for name, cell in library.items():
        outputs = {}
        for pin, function in cell["outputs"].items():
            if function is None:
                continue
            inputs = cell["inputs"]
            source = "lambda %s: (%s) & MASK" % (", ".join(inputs) if inputs else "", python_expression(function))
            outputs[pin] = eval(source, {"MASK": MASK})
        if outputs and not name.startswith(FLOP_PREFIXES) and not name.startswith("ICG"):
            functions[name] = (cell["inputs"], outputs)
    return functions


def yosys_json(netlist, liberty_paths, path, flatten):
    reads = "".join("read_liberty -lib %s; " % lib for lib in liberty_paths)
    steps = "hierarchy -top frx_context; "
    if flatten:
        steps += "setattr -mod -unset keep_hierarchy *; flatten; "
    subprocess.run(["yosys", "-q", "-p", reads + "read_verilog %s; " % netlist + steps + "write_json %s" % path],
                   check=True)
    with open(path) as handle:
        return json.load(handle)["modules"]["frx_context"]


def variable(name, seed):
    source = random.Random("%s/%d" % (name, seed))
    uniform = source.getrandbits(BLOCK)
    low = source.getrandbits(BLOCK) & source.getrandbits(BLOCK) & source.getrandbits(BLOCK)
    high = source.getrandbits(BLOCK) | source.getrandbits(BLOCK) | source.getrandbits(BLOCK)
    index = re.search(r"\[(\d+)\](\$\S*)?$", name)
    shared = []
    for block in (3, 4):
        if index:
            common = random.Random("bit %s/%d/%d" % (index.group(1), block, seed)).getrandbits(BLOCK)
            flips = source.getrandbits(BLOCK)
            for _ in range(block):
                flips &= source.getrandbits(BLOCK)
            shared.append(common ^ flips)
        else:
            shared.append(source.getrandbits(BLOCK))
    directed = 0
    for position in range(DIRECTED_COUNT):
        bits = DIRECTED.get(name)
        bit = bits[position] if bits and position < len(bits) else source.getrandbits(1)
        directed |= bit << position
    return uniform | (low << BLOCK) | (high << (2 * BLOCK)) | (shared[0] << (3 * BLOCK)) | \
        (shared[1] << (4 * BLOCK)) | (directed << (5 * BLOCK))


class Netlist:
    def __init__(self, module, functions, separator):
        self.functions = functions
        self.cells = {}
        self.ports = {}
        self.names = {}
        self.next_net = 1 << 30
        for name, port in module["ports"].items():
            self.ports[name] = (port["direction"], list(port["bits"]))
        self.bit_name = {}
        for name, net in module["netnames"].items():
            self.names[name.replace(separator, ".")] = list(net["bits"])
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if width == 1 else "%s[%d]" % (name, position + offset)
                if bit not in self.bit_name or net.get("hide_name") == 0 and self.bit_name[bit].startswith("$"):
                    self.bit_name[bit] = label
        for name, cell in module["cells"].items():
            connections = {pin: list(bits) for pin, bits in cell["connections"].items()}
            self.cells[name.replace(separator, ".")] = {
                "type": cell["type"], "pins": connections, "directions": dict(cell["port_directions"]),
                "original": name}
        self.index()

    def kind(self, cell):
        master = self.cells[cell]["type"]
        if master in self.functions:
            return "logic"
        if master.startswith(FLOP_PREFIXES):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith(("TAP", "FILL", "DECAP")):
            return "physical"
        return "macro"

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["pins"].items():
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if cell["directions"].get(pin) == "output":
                        self.driver[bit] = (name, pin, position)
                    else:
                        self.loads.setdefault(bit, set()).add((name, pin, position))
        for name, (direction, bits) in self.ports.items():
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if direction == "input":
                    self.driver[bit] = ("", name, position)
                else:
                    self.loads.setdefault(bit, set()).add(("", name, position))

    def new_net(self):
        self.next_net += 1
        return self.next_net

    def add_cell(self, name, master, pins, library):
        directions = {pin: "input" for pin in library[master]["inputs"]}
        directions.update({pin: "output" for pin in library[master]["outputs"]})
        self.cells[name] = {"type": master, "pins": {pin: [bit] for pin, bit in pins.items()}, "directions": directions}
        for pin, bit in pins.items():
            if directions[pin] == "output":
                self.driver[bit] = (name, pin, 0)
            else:
                self.loads.setdefault(bit, set()).add((name, pin, 0))

    def move_load(self, load, bit):
        cell, pin, position = load
        if cell == "":
            old = self.ports[pin][1][position]
            self.ports[pin][1][position] = bit
        else:
            old = self.cells[cell]["pins"][pin][position]
            self.cells[cell]["pins"][pin][position] = bit
        self.loads[old].discard(load)
        self.loads.setdefault(bit, set()).add(load)
        return old

    def remove_cell(self, name):
        cell = self.cells.pop(name)
        for pin, bits in cell["pins"].items():
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if cell["directions"].get(pin) == "output":
                    self.driver.pop(bit, None)
                else:
                    self.loads[bit].discard((name, pin, position))
        return cell

    # boundary values: ports, flop states, macro and clock gate outputs
    def boundary(self, seed):
        values = {"0": 0, "1": MASK, "x": 0, "z": 0}
        for name, (direction, bits) in self.ports.items():
            if direction != "input":
                continue
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                label = "%s[%d]" % (name, position) if len(bits) > 1 else name
                values[bit] = variable(label, seed)
                # scan shift stays off on the random patterns, but a counterexample may need it on
                if name == "scan_en":
                    values[bit] &= ~((1 << 5 * BLOCK) - 1)
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind == "logic" or kind == "physical":
                continue
            for pin, bits in cell["pins"].items():
                if cell["directions"].get(pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if kind == "flop":
                        values[bit] = ~variable(name, seed) & MASK
                    else:
                        values[bit] = variable("%s.%s[%d]" % (name, pin, position), seed)
        return values

    def order(self):
        logic = [name for name in self.cells if self.kind(name) == "logic"]
        waiting = {}
        users = {}
        for name in logic:
            cell = self.cells[name]
            count = 0
            for pin in self.functions[cell["type"]][0]:
                bit = cell["pins"][pin][0]
                source = self.driver.get(bit)
                if source and source[0] and self.kind(source[0]) == "logic":
                    count += 1
                    users.setdefault(source[0], []).append(name)
            waiting[name] = count
        ready = [name for name in logic if waiting[name] == 0]
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(result) != len(logic):
            raise RuntimeError("combinational loop in the netlist")
        self.position = {name: index for index, name in enumerate(result)}
        return result

    def evaluate(self, name, values):
        cell = self.cells[name]
        inputs, outputs = self.functions[cell["type"]]
        arguments = [values[cell["pins"][pin][0]] for pin in inputs]
        for pin, function in outputs.items():
            bits = cell["pins"].get(pin)
            if bits and not isinstance(bits[0], str):
                values[bits[0]] = function(*arguments)

    def simulate(self, seed):
        values = self.boundary(seed)
        for name in self.order():
            self.evaluate(name, values)
        return values

    # endpoints by name: flop and clock gate inputs, macro inputs, output ports
    def endpoints(self):
        result = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind in ("logic", "physical"):
                continue
            for pin, bits in cell["pins"].items():
                if cell["directions"].get(pin) == "output" or pin in ("CLK", "clk"):
                    continue
                if kind == "flop" and pin in ("SE", "SI"):
                    continue
                for position, bit in enumerate(bits):
                    label = "%s.%s[%d]" % (name, pin, position) if kind != "flop" else name
                    result[label] = (name, pin, position)
        for name, (direction, bits) in self.ports.items():
            if direction != "output":
                continue
            for position, bit in enumerate(bits):
                result["%s[%d]" % (name, position) if len(bits) > 1 else name] = ("", name, position)
        return result

    def bit_of(self, load):
        cell, pin, position = load
        if cell == "":
            return self.ports[pin][1][position]
        return self.cells[cell]["pins"][pin][position]
