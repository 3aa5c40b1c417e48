import itertools

from eco_netlist import MASK, variable


class Signal:
    # a function over the shared boundary, known by its value on the random patterns
    def __init__(self, value, label, inputs=(), function=None):
        self.value = value & MASK
        self.label = label
        self.inputs = list(inputs)
        self.function = function

    def __invert__(self):
        return gate(lambda a: ~a, [self], "~(%s)")


def gate(function, inputs, template):
    value = function(*[signal.value for signal in inputs])
    label = template % tuple(signal.label for signal in inputs) if "%" in template else template
    return Signal(value, label, inputs, function)


def AND(*inputs):
    def function(*values):
        result = MASK
        for value in values:
            result &= value
        return result
    return gate(function, inputs, "(" + " & ".join(["%s"] * len(inputs)) + ")")


def OR(*inputs):
    def function(*values):
        result = 0
        for value in values:
            result |= value
        return result
    return gate(function, inputs, "(" + " | ".join(["%s"] * len(inputs)) + ")")


def XOR(*inputs):
    def function(*values):
        result = 0
        for value in values:
            result ^= value
        return result
    return gate(function, inputs, "(" + " ^ ".join(["%s"] * len(inputs)) + ")")


def NOT(signal):
    return ~signal


def MUX(select, high, low):
    return gate(lambda s, a, n, b: (s & a) | (n & b), [select, high, NOT(select), low], "((%s & %s) | (%s & %s))")


# reference signals of the base revision, by name in its synthesized netlist or by register
class Reference:
    def __init__(self, netlist, values, seed):
        self.netlist = netlist
        self.values = values
        self.seed = seed
        self.flops = {}
        for name in netlist.cells:
            if netlist.kind(name) == "flop":
                self.flops[name.split("$")[0]] = name

    def net(self, name, position=None):
        bits = self.netlist.names[name]
        bit = bits[0 if position is None else position]
        return Signal(self.values[bit], "%s[%s]" % (name, position) if position is not None else name)

    def flop(self, name):
        cell = self.flops[name]
        return Signal(variable(cell, self.seed), "%s.Q" % cell)


def truth_table(function, count):
    size = 1 << count
    columns = []
    for index in range(count):
        column = 0
        for row in range(size):
            if (row >> index) & 1:
                column |= 1 << row
        columns.append(column)
    return function(*columns) & ((1 << size) - 1), columns


# single cells of the library for a function of a few literals
class Mapper:
    def __init__(self, functions, library, masters):
        self.cells = []
        for master in masters:
            if master not in functions:
                continue
            inputs, outputs = functions[master]
            if len(outputs) != 1 or not inputs or len(inputs) > 6:
                continue
            pin, function = next(iter(outputs.items()))
            self.cells.append((library[master]["area"], master, inputs, pin, function))
        self.cells.sort()

    def find(self, table, count, options):
        # options: for each input, the polarities available (0 true, 1 inverted); returns the cheapest cell
        size = 1 << count
        full = (1 << size) - 1
        _, columns = truth_table(lambda *a: 0, count)
        best = None
        for area, master, pins, out_pin, function in self.cells:
            if len(pins) != count:
                continue
            for order in itertools.permutations(range(count)):
                for polarities in itertools.product(*[options[index] for index in order]):
                    literals = [columns[index] ^ (full if polarity else 0) for index, polarity in zip(order, polarities)]
                    result = function(*literals) & full
                    for inverted, wanted in ((0, table), (1, table ^ full)):
                        if result == wanted:
                            candidate = (inverted, area, master, out_pin, dict(zip(pins, zip(order, polarities))))
                            if best is None or candidate[:2] < best[:2]:
                                best = candidate
            if best is not None and best[0] == 0:
                return best
        return best
