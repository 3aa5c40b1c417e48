#!/usr/bin/env python3
import argparse
import importlib.util
import itertools
import json
import random
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_netlist import MASK, Netlist, compile_cells, liberty_cells, yosys_json
from eco_signals import Mapper, Reference, truth_table

SEED = 1
# copied cells allowed for one split
SPLIT_LIMIT = 6
# fan-in nets tried as inputs of a one-cell patch
RESUBSTITUTE_POOL = 60
# proof rounds, and the counterexamples that one round takes into the patterns
ROUNDS = 6
COUNTEREXAMPLES = 64
# scan chains are stitched after synthesis, so the new netlist ties these ports
INSERTED = re.compile(r"scan_out(\[\d+\])?$")


def popcount(value):
    return bin(value).count("1")


def consistent(target, values):
    # the rows of a truth table that the patterns show, or None when two patterns disagree on a row
    rows = 0
    known = 0
    for row in range(1 << len(values)):
        patterns = MASK
        for index, value in enumerate(values):
            patterns &= value if row >> index & 1 else ~value
            if not patterns:
                break
        if not patterns:
            continue
        ones = patterns & target
        if ones and ones != patterns:
            return None
        known |= 1 << row
        if ones:
            rows |= 1 << row
    return rows, known


class Patch:
    def __init__(self, base, reference, new_values, new_endpoints, library, mapper, log):
        self.base = base
        self.reference = reference
        self.library = library
        self.mapper = mapper
        self.log = log
        self.force = {}
        self.natural = {}
        self.values = base.simulate(SEED)
        self.endpoints = base.endpoints()
        self.target = {}
        for label, load in self.endpoints.items():
            if INSERTED.match(label):
                continue
            self.target[label] = new_values[new_endpoints[label]]
        self.endpoint_of = {load: label for label, load in self.endpoints.items() if label in self.target}
        self.index = {}
        for bit, value in self.values.items():
            if isinstance(bit, int) and bit in base.driver:
                self.index.setdefault(value, set()).add(bit)
        self.created = []
        self.origin = {}
        self.stage = "point"
        self.serial = 0
        self.moves = []
        self.touched = set()
        self.dead_before = self.dead_cells()
        self.start = {name: {pin: list(bits) for pin, bits in cell["pins"].items()} for name, cell in base.cells.items()}
        base.order()

    # loop inputs take the new netlist's values, so that each point is judged on its own module
    def cut(self, pairs):
        self.cut_label = {}
        for label, base_value, new_value in pairs:
            if base_value in (0, MASK):
                continue
            for bit in self.index.get(base_value, ()):
                self.force[bit] = new_value
                self.cut_label[bit] = label
            for bit in self.index.get(base_value ^ MASK, ()):
                self.force[bit] = new_value ^ MASK
                self.cut_label[bit] = label
        self.resimulate()

    def resimulate(self):
        values = self.base.boundary(SEED)
        self.natural = {}
        for name in self.base.order():
            self.base.evaluate(name, values)
            cell = self.base.cells[name]
            for pin, bits in cell["pins"].items():
                if cell["directions"].get(pin) == "output" and bits and bits[0] in self.force:
                    self.natural[bits[0]] = values[bits[0]]
                    values[bits[0]] = self.force[bits[0]]
        self.values = values

    def mismatch(self):
        return sum(popcount(self.values[self.base.bit_of(load)] ^ self.target[label])
                   for load, label in self.endpoint_of.items()) + \
            sum(popcount(value ^ self.force[bit]) for bit, value in self.natural.items())

    def differing(self):
        return sorted(label for load, label in self.endpoint_of.items()
                      if self.values[self.base.bit_of(load)] != self.target[label])

    def dead_cells(self):
        dead = set()
        for name, cell in self.base.cells.items():
            if self.base.kind(name) != "logic":
                continue
            outputs = [bit for pin, bits in cell["pins"].items() if cell["directions"].get(pin) == "output"
                       for bit in bits if not isinstance(bit, str)]
            if all(not self.base.loads.get(bit) for bit in outputs):
                dead.add(name)
        return dead

    # a base net, or a new cell, that carries a signal in the polarity asked for
    def carrier(self, signal, polarity=0):
        flip = MASK if polarity else 0
        bits = self.index.get(signal.value ^ flip)
        if bits:
            return self.root(bits)
        bits = self.index.get(signal.value ^ flip ^ MASK)
        if bits:
            return self.inverter(self.root(bits), signal.value ^ flip)
        if not signal.inputs:
            raise RuntimeError("eco: no base net carries %s" % signal.label)
        options = []
        for child in signal.inputs:
            available = []
            for child_polarity in (0, 1):
                bits = self.index.get(child.value ^ (MASK if child_polarity else 0))
                if bits:
                    available.append((self.root(bits), child_polarity))
            if not available:
                available.append((self.carrier(child), 0))
            options.append(available)
        table, _ = truth_table(signal.function, len(options))
        if self.mapper.find(table, len(options), [[p for _, p in option] for option in options]) is None:
            # no single cell on the polarities at hand, so the missing ones are made by inverters
            for child, option in zip(signal.inputs, options):
                if len(option) == 1:
                    bit, child_polarity = option[0]
                    flipped = child.value ^ (0 if child_polarity else MASK)
                    option.append((self.inverter(bit, flipped), 1 - child_polarity))
        net, inverted = self.build(table, options, signal.value, signal.label)
        if inverted == polarity:
            return net
        return self.inverter(net, signal.value ^ flip)

    def inverter(self, bit, value):
        table, _ = truth_table(lambda a: ~a, 1)
        net, inverted = self.build(table, [[(bit, 0)]], value, "inverter")
        return net

    def root(self, bits):
        # the net nearest the source of the signal: not driven by a buffer, else the one with most loads
        def rank(bit):
            driver = self.base.driver.get(bit)
            buffered = driver and driver[0] and self.base.cells[driver[0]]["type"].startswith("BUF")
            return (1 if buffered else 0, -len(self.base.loads.get(bit, ())), bit)
        return min(bits, key=rank)

    def build(self, table, options, value, label):
        count = len(options)
        choice = self.mapper.find(table, count, [[polarity for _, polarity in option] for option in options])
        if choice is None:
            raise RuntimeError("eco: no single cell gives %s" % label)
        inverted, _, master, out_pin, pins = choice
        net = self.base.new_net()
        connections = {out_pin: net}
        for pin, (position, polarity) in pins.items():
            connections[pin] = dict((p, bit) for bit, p in options[position])[polarity]
        self.serial += 1
        name = "eco_reclaim_%d" % self.serial
        self.base.add_cell(name, master, connections, self.library)
        self.created.append(name)
        self.origin[name] = self.stage
        # nets are known by their function in the base revision, and simulated on the patched netlist
        self.index.setdefault(value ^ (MASK if inverted else 0), set()).add(net)
        self.base.evaluate(name, self.values)
        self.base.order()
        return net, inverted

    def fanin(self, bit):
        cone = set()
        stack = [bit]
        while stack:
            driver = self.base.driver.get(stack.pop())
            if not driver or not driver[0] or driver[0] in cone or self.base.kind(driver[0]) != "logic":
                continue
            cone.add(driver[0])
            cell = self.base.cells[driver[0]]
            for pin, bits in cell["pins"].items():
                if cell["directions"].get(pin) != "output":
                    stack.extend(b for b in bits if not isinstance(b, str))
        return cone

    def propagate(self, start_cells, overlay):
        pending = set(start_cells)
        order = self.base.position
        queue = sorted(pending, key=lambda name: order[name])
        done = set()
        while queue:
            name = queue.pop(0)
            if name in done:
                continue
            done.add(name)
            cell = self.base.cells[name]
            inputs, outputs = self.base.functions[cell["type"]]
            arguments = [overlay.get(cell["pins"][pin][0], self.values.get(cell["pins"][pin][0]))
                         if not isinstance(cell["pins"][pin][0], str) else self.values[cell["pins"][pin][0]]
                         for pin in inputs]
            grew = False
            for pin, function in outputs.items():
                bits = cell["pins"].get(pin)
                if not bits or isinstance(bits[0], str):
                    continue
                value = function(*arguments)
                if bits[0] in self.force:
                    if value != self.natural.get(bits[0]):
                        overlay[("natural", bits[0])] = value
                    value = self.force[bits[0]]
                if value != overlay.get(bits[0], self.values[bits[0]]):
                    overlay[bits[0]] = value
                    grew = True
                    for load in self.base.loads.get(bits[0], ()):
                        if load[0] and self.base.kind(load[0]) == "logic" and load[0] not in done:
                            queue.append(load[0])
            if grew:
                queue.sort(key=lambda item: order[item])
        return overlay

    def score(self, overlay, extra_loads):
        # a move counts only when no endpoint gets worse on any pattern
        loads = set(extra_loads)
        delta = 0
        for bit in overlay:
            if isinstance(bit, tuple):
                after = overlay[bit] ^ self.force[bit[1]]
                before = self.natural[bit[1]] ^ self.force[bit[1]]
                if after & ~before:
                    return 1
                delta += popcount(after) - popcount(before)
                continue
            loads.update(self.base.loads.get(bit, ()))
        for load in loads:
            label = self.endpoint_of.get(load)
            if label is None:
                continue
            bit = self.base.bit_of(load)
            after = overlay.get(bit, self.values[bit]) ^ self.target[label]
            before = self.before.get(load, overlay.get(bit, self.values[bit])) ^ self.target[label]
            if after & ~before:
                return 1
            delta += popcount(after) - popcount(before)
        return delta

    def trial(self, load, bit):
        old_bit = self.base.bit_of(load)
        self.before = {load: self.values[old_bit]}
        self.base.move_load(load, bit)
        overlay = {}
        if load[0] and self.base.kind(load[0]) == "logic":
            self.propagate([load[0]], overlay)
        # endpoints behind the cone keep their values before the move for the delta
        for changed in overlay:
            if isinstance(changed, tuple):
                continue
            for other in self.base.loads.get(changed, ()):
                if other in self.endpoint_of:
                    self.before[other] = self.values[changed]
        delta = self.score(overlay, [load])
        self.base.move_load(load, old_bit)
        return delta, overlay

    def commit(self, load, bit, overlay):
        self.base.move_load(load, bit)
        for key, value in overlay.items():
            if isinstance(key, tuple):
                self.natural[key[1]] = value
            else:
                self.values[key] = value
        self.moves.append((load, bit))
        self.touched.add(load[0])
        self.base.order()

    def apply(self, point):
        old = point["old"]
        new = point["new"]
        scope = point.get("scope")
        candidates = []
        for polarity in (0, 1):
            for bit in self.index.get(old.value ^ (MASK if polarity else 0), ()):
                for load in self.base.loads.get(bit, ()):
                    if scope and not any(load[0].startswith(prefix) for prefix in scope):
                        continue
                    if load[0] in self.created:
                        continue
                    candidates.append((load, polarity))
        if not candidates:
            if not point.get("reported"):
                self.log("  %s: no base net carries the old signal" % point["label"])
                point["reported"] = True
            return 0
        carriers = {}
        moved = 0
        split = 0
        while True:
            best = None
            refused = []
            for load, polarity in candidates:
                if polarity not in carriers:
                    carriers[polarity] = self.carrier(new, polarity)
                    carriers[("cone", polarity)] = self.fanin(carriers[polarity])
                bit = carriers[polarity]
                if load[0] in carriers[("cone", polarity)] or self.base.bit_of(load) == bit:
                    continue
                delta, overlay = self.trial(load, bit)
                if delta < 0 and (best is None or delta < best[0]):
                    best = (delta, load, bit, overlay)
                if delta >= 0 and load[0] and self.base.kind(load[0]) == "logic":
                    refused.append(({load: bit}, overlay))
            if best is not None:
                self.commit(best[1], best[2], best[3])
                moved += 1
                done = {best[1]}
            else:
                plans = [plan for plan in (self.plan_split(*item) for item in refused + self.clusters(refused))
                         if plan and len(plan["copies"]) <= SPLIT_LIMIT]
                if not plans:
                    break
                plan = min(plans, key=lambda item: (len(item["copies"]), item["delta"]))
                self.split(plan)
                split += len(plan["moves"])
                done = set(plan["moves"])
            candidates = [(load, polarity) for load, polarity in candidates if load not in done]
        if moved or split:
            self.log("  %s: %d loads moved, %d split, mismatch %d" % (point["label"], moved, split, self.mismatch()))
        return moved + split

    # refused moves into the same groups of endpoints are tried together, since one input of a priority
    # select or a compare alone can make some patterns worse, or change none, while all of them make it right
    def clusters(self, refused):
        groups = {}
        for moves, _ in refused:
            load = next(iter(moves))
            reach = set()
            seen = set()
            stack = [load[0]]
            while stack:
                name = stack.pop()
                if name in seen:
                    continue
                seen.add(name)
                cell = self.base.cells[name]
                for pin, bits in cell["pins"].items():
                    if cell["directions"].get(pin) != "output" or isinstance(bits[0], str):
                        continue
                    if bits[0] in self.force:
                        reach.add(re.sub(r"\[\d+\]", "[]", self.cut_label[bits[0]]))
                        continue
                    for sink in self.base.loads.get(bits[0], ()):
                        if sink in self.endpoint_of:
                            reach.add(re.sub(r"\[\d+\]", "[]", self.endpoint_of[sink]))
                        elif sink[0] and self.base.kind(sink[0]) == "logic":
                            stack.append(sink[0])
            groups.setdefault(frozenset(reach), {}).update(moves)
        result = []
        for moves in groups.values():
            if len(moves) < 2:
                continue
            previous = {load: self.base.move_load(load, bit) for load, bit in moves.items()}
            overlay = {}
            self.propagate({load[0] for load in moves}, overlay)
            for load, bit in previous.items():
                self.base.move_load(load, bit)
            result.append((moves, overlay))
        return result

    # moves refused because a cell serves both a cone that must change and one that must not. the changed
    # cells that reach both are copied, the copies take the new signals, and each sink takes the version
    # that it gains from.
    def plan_split(self, moves, overlay):
        changed = {key for key in overlay if not isinstance(key, tuple)}
        held = {key[1] for key in overlay if isinstance(key, tuple)}
        drivers = {}
        for net in changed | held:
            driver = self.base.driver.get(net)
            if not driver or not driver[0] or self.base.kind(driver[0]) != "logic":
                return None
            outputs = [pin for pin, bits in self.base.cells[driver[0]]["pins"].items()
                       if self.base.cells[driver[0]]["directions"].get(pin) == "output"]
            if len(outputs) != 1:
                return None
            drivers[driver[0]] = net

        # sinks: endpoints and held loop inputs, judged against the new netlist
        wants = {}
        delta = 0

        def judge(sink, before, after):
            nonlocal delta
            wants[sink] = "old" if after & ~before else "new"
            if wants[sink] == "new":
                delta += popcount(after) - popcount(before)

        for net in held:
            judge(("held", net), self.natural[net] ^ self.force[net], overlay[("natural", net)] ^ self.force[net])
        for net in changed:
            for sink in self.base.loads.get(net, ()):
                if sink[0] in drivers or sink[0] and self.base.kind(sink[0]) == "logic":
                    continue
                label = self.endpoint_of.get(sink)
                if label is None or sink[0] == "":
                    wants[sink] = "old"
                    continue
                judge(sink, self.values[net] ^ self.target[label], overlay[net] ^ self.target[label])

        # which versions each changed cell must keep, from the sinks back
        order = sorted(drivers, key=lambda name: -self.base.position[name])
        need = {}
        for name in order:
            net = drivers[name]
            if net in held:
                need[name] = {wants[("held", net)]}
                continue
            need[name] = set()
            for sink in self.base.loads.get(net, ()):
                if sink[0] in drivers:
                    need[name] |= need[sink[0]]
                elif sink in wants:
                    need[name].add(wants[sink])
        if delta >= 0:
            return None
        copies = [name for name in order if need[name] == {"old", "new"}]
        return {"moves": moves, "overlay": overlay, "drivers": drivers, "need": need, "wants": wants,
                "held": held, "copies": copies[::-1], "delta": delta}

    def split(self, plan):
        moves = plan["moves"]
        overlay = plan["overlay"]
        drivers = plan["drivers"]
        need = plan["need"]

        def source(name, pin, bit):
            if (name, pin, 0) in moves:
                return moves[(name, pin, 0)]
            return copy_of.get(bit)

        copy_of = {}
        for name in plan["copies"]:
            cell = self.base.cells[name]
            connections = {}
            for pin, bits in cell["pins"].items():
                if cell["directions"].get(pin) == "output":
                    output_pin = pin
                    continue
                connections[pin] = source(name, pin, bits[0]) or bits[0]
            net = self.base.new_net()
            connections[output_pin] = net
            self.serial += 1
            copy = "eco_reclaim_%d" % self.serial
            self.base.add_cell(copy, cell["type"], connections, self.library)
            self.created.append(copy)
            self.origin[copy] = "split"
            copy_of[drivers[name]] = net
            self.values[net] = overlay[drivers[name]]

        # cells that serve only the new cone change in place
        for name in drivers:
            if need[name] != {"new"}:
                continue
            cell = self.base.cells[name]
            for pin, bits in cell["pins"].items():
                target = source(name, pin, bits[0]) if cell["directions"].get(pin) != "output" else None
                if target is not None:
                    self.base.move_load((name, pin, 0), target)
                    self.moves.append(((name, pin, 0), target))
            self.touched.add(name)
            net = drivers[name]
            if net in plan["held"]:
                self.natural[net] = overlay[("natural", net)]
            else:
                self.values[net] = overlay[net]

        # endpoints that gain take the new version
        for sink, kind in plan["wants"].items():
            if kind != "new" or sink[0] == "held":
                continue
            target = copy_of.get(self.base.bit_of(sink))
            if target is not None:
                self.base.move_load(sink, target)
                self.moves.append((sink, target))
        self.base.order()

    # a signal of the new netlist built from nets that the patched netlist already carries, copying the
    # new netlist's cells where none does
    def current_index(self):
        self.now_index = {}
        for bit, value in self.values.items():
            if isinstance(bit, int) and bit in self.base.driver:
                self.now_index.setdefault(value, set()).add(bit)
        self.made = {}

    def build_new(self, new, new_values, new_bit):
        if isinstance(new_bit, str):
            return new_bit
        value = new_values[new_bit]
        bits = self.now_index.get(value)
        if bits:
            return self.root(bits)
        if new_bit in self.made:
            return self.made[new_bit]
        bits = self.now_index.get(value ^ MASK)
        driver = new.driver.get(new_bit)
        if bits and (not driver or not driver[0] or new.kind(driver[0]) != "logic" or
                     new.cells[driver[0]]["type"].startswith("INV")):
            inverted = self.inverter(self.root(bits), value)
            self.now_index.setdefault(value, set()).add(inverted)
            self.made[new_bit] = inverted
            return inverted
        if not driver or not driver[0] or new.kind(driver[0]) != "logic":
            raise RuntimeError("eco: no net of the patched netlist carries %s" % new_bit)
        cell = new.cells[driver[0]]
        connections = {}
        for pin, bits_in in cell["pins"].items():
            if cell["directions"].get(pin) != "output":
                connections[pin] = self.build_new(new, new_values, bits_in[0])
        net = self.base.new_net()
        out_pin = [pin for pin in cell["pins"] if cell["directions"].get(pin) == "output"][0]
        connections[out_pin] = net
        self.serial += 1
        name = "eco_reclaim_%d" % self.serial
        self.base.add_cell(name, cell["type"], connections, self.library)
        self.created.append(name)
        self.origin[name] = self.stage
        self.base.evaluate(name, self.values)
        self.now_index.setdefault(self.values[net], set()).add(net)
        self.made[new_bit] = net
        return net

    # a net that still differs, patched where it is used by one cell on itself and at most two nets of its own
    # fan-in or of the points, before any cone of the new netlist is copied
    def resubstitute(self, bit, value):
        bits = self.now_index.get(value)
        if bits:
            return self.root(bits)
        pool = []
        seen = {bit}
        frontier = [bit]
        while frontier and len(pool) < RESUBSTITUTE_POOL:
            driver = self.base.driver.get(frontier.pop(0))
            if not driver or not driver[0] or self.base.kind(driver[0]) != "logic":
                continue
            cell = self.base.cells[driver[0]]
            for pin, pin_bits in cell["pins"].items():
                source = pin_bits[0]
                if cell["directions"].get(pin) == "output" or isinstance(source, str) or source in seen:
                    continue
                seen.add(source)
                frontier.append(source)
                if self.values[source] not in (0, MASK):
                    pool.append(source)
        for name in self.created:
            if self.origin[name] == "point" and name in self.base.cells:
                cell = self.base.cells[name]
                net = [bits[0] for pin, bits in cell["pins"].items() if cell["directions"][pin] == "output"][0]
                if net not in seen:
                    seen.add(net)
                    pool.append(net)
        current = self.values[bit]
        for count in (1, 2):
            for chosen in itertools.combinations(pool, count):
                inputs = [bit] + list(chosen)
                table = consistent(value, [current] + [self.values[net] for net in chosen])
                if table is None:
                    continue
                net = self.realize(table, inputs, value)
                if net is not None:
                    return net
        return None

    def realize(self, table, inputs, value):
        # rows that no pattern shows may take either value, and inputs that the table then ignores are dropped
        rows, known = table
        size = 1 << len(inputs)
        free_rows = [row for row in range(size) if not known >> row & 1]
        for fill in range(1 << len(free_rows)):
            full = rows
            for index, row in enumerate(free_rows):
                full |= (fill >> index & 1) << row
            used = [position for position in range(len(inputs))
                    if any((full >> row & 1) != (full >> (row ^ 1 << position) & 1) for row in range(size))]
            if not used:
                continue
            reduced = 0
            for row in range(1 << len(used)):
                spread = sum((row >> index & 1) << position for index, position in enumerate(used))
                reduced |= (full >> spread & 1) << row
            choice = self.mapper.find(reduced, len(used), [[0]] * len(used))
            if choice is None or choice[0]:
                continue
            net, _ = self.build(reduced, [[(inputs[position], 0)] for position in used], value, "resubstitution")
            self.now_index.setdefault(value, set()).add(net)
            return net
        return None

    # signals named at module ports that still differ take the new netlist's value on every load, upstream first
    def rectify_named(self, synth, synth_values, new, new_values, pattern):
        self.base.order()
        named = []
        for name, bits in synth.names.items():
            if name not in new.names or not re.match(pattern, name):
                continue
            for bit, new_bit in zip(bits, new.names[name]):
                if isinstance(bit, str) or isinstance(new_bit, str):
                    continue
                value = synth_values[bit]
                if value in (0, MASK):
                    continue
                nets = [(b, 0) for b in self.index.get(value, ())] + [(b, 1) for b in self.index.get(value ^ MASK, ())]
                nets = [(b, polarity) for b, polarity in nets if b in self.base.driver and self.base.driver[b][0]]
                if not nets:
                    continue
                first = min(self.base.position.get(self.base.driver[b][0], -1) for b, _ in nets)
                named.append((first, name, nets, new_bit))
        named.sort(key=lambda item: item[0])
        fixed = 0
        seen = set()
        groups = {}
        for item in named:
            groups.setdefault(item[1], []).append(item)
        for label in sorted(groups, key=lambda name: min(item[0] for item in groups[name])):
          self.current_index()
          count = 0
          for _, _, nets, new_bit in groups[label]:
            key = tuple(sorted(nets))
            if key in seen:
                continue
            seen.add(key)
            wrong = [(b, polarity) for b, polarity in nets
                     if self.values[b] != new_values[new_bit] ^ (MASK if polarity else 0)]
            if not wrong:
                continue
            for b, polarity in wrong:
                target = new_values[new_bit] ^ (MASK if polarity else 0)
                carrier = self.resubstitute(b, target)
                if carrier is None:
                    carrier = self.build_new(new, new_values, new_bit)
                    if polarity:
                        carrier = self.inverter(carrier, target)
                cone = self.fanin(carrier)
                for load in list(self.base.loads.get(b, ())):
                    if load[0] in cone or load[0] in self.created:
                        continue
                    self.base.move_load(load, carrier)
                    self.moves.append((load, carrier))
            count += 1
          if count:
            self.base.order()
            self.resimulate()
            fixed += count
            self.log("  %s: %d bits redriven" % (label, count))
        return fixed

    def sweep(self):
        removed = []
        self.removed_original = {}
        while True:
            dead = [name for name in self.dead_cells() if name not in self.dead_before]
            if not dead:
                break
            for name in dead:
                self.removed_original[name] = self.base.cells[name].get("original", name)
                self.base.remove_cell(name)
                removed.append(name)
        return removed


def write_edits(patch, base, path):
    # the edits as commands of the ECO stage, on the routed database's own names
    def net_name(bit):
        if bit in base.bit_name:
            return base.bit_name[bit]
        return "eco_reclaim_net_%d" % (bit - (1 << 30))

    def tcl(text):
        return "{%s}" % text

    lines = []
    live = [name for name in patch.created if name in base.cells]
    new_nets = set()
    for name in live:
        cell = base.cells[name]
        for pin, bits in cell["pins"].items():
            if bits[0] not in base.bit_name:
                new_nets.add(bits[0])
    for bit in sorted(new_nets):
        lines.append("eco_net %s" % tcl(net_name(bit)))
    for name in live:
        cell = base.cells[name]
        pins = " ".join("%s %s" % (pin, tcl(net_name(bits[0]))) for pin, bits in sorted(cell["pins"].items()))
        lines.append("eco_cell %s %s {%s}" % (name, cell["type"], pins))
    rewired = 0
    for name, pins in patch.start.items():
        if name not in base.cells:
            continue
        cell = base.cells[name]
        for pin, bits in pins.items():
            if cell["pins"][pin] != bits:
                for position, (before, after) in enumerate(zip(bits, cell["pins"][pin])):
                    if before != after:
                        lines.append("eco_connect %s %s %s" % (tcl(cell["original"]), pin, tcl(net_name(after))))
                        rewired += 1
    removed = [name for name in patch.start if name not in base.cells]
    for name in removed:
        lines.append("eco_remove %s" % tcl(patch.removed_original[name]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return live, rewired, removed


def unproved(path):
    failed = []
    with open(path) as handle:
        trying = None
        for line in handle:
            found = re.search(r"Trying to prove \$equiv for \\ep:(.*):ezsat", line)
            if found:
                trying = found.group(1)
            elif "failed" in line and trying:
                failed.append(trying)
                trying = None
    return failed


def counterexample(new, base, library, new_loads, endpoints, label, folder):
    gold = cut_module(new, "gold", "n", {label: new_loads[label]}, library, True)
    gate = cut_module(base, "gate", "g", {label: endpoints[label]}, library, True)
    source = os.path.join(folder, "counterexample.v")
    dump = os.path.join(folder, "counterexample.json")
    with open(source, "w") as handle:
        handle.write(gold + gate)
    if os.path.exists(dump):
        os.remove(dump)
    subprocess.run(["yosys", "-q", "-p", "read_verilog %s; miter -equiv -flatten -make_outputs gold gate miter; "
                    "hierarchy -top miter; sat -prove trigger 0 -dump_json %s miter" % (source, dump)],
                   capture_output=True, text=True)
    if not os.path.exists(dump):
        return None
    with open(dump) as handle:
        signals = json.load(handle)["signal"]
    example = {}
    for signal in signals:
        name = signal["name"]
        if not name.startswith("in_"):
            continue
        kind, _, label_name = name[3:].partition(":")
        if kind == "in":
            variable_name = label_name
        elif kind == "q":
            variable_name = label_name
        elif kind == "out":
            variable_name = label_name
        else:
            continue
        example[variable_name] = 1 if signal["wave"][0] == "1" else 0
    return example


def load_points(path):
    spec = importlib.util.spec_from_file_location("eco_points", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def verilog_function(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def escape(label):
    return "\\%s " % label


def cut_module(netlist, name, prefix, endpoints, library, cone=False):
    # the netlist with every register, macro and clock gate cut into an input and its inputs into outputs.
    # a cone holds only the logic that drives the endpoints.
    lines = []
    inputs = {}
    kept = None
    if cone:
        kept = set()
        stack = [netlist.bit_of(load) for load in endpoints.values()]
        while stack:
            driver = netlist.driver.get(stack.pop())
            if not driver or not driver[0] or driver[0] in kept or netlist.kind(driver[0]) != "logic":
                continue
            kept.add(driver[0])
            cell = netlist.cells[driver[0]]
            stack.extend(bits[0] for pin, bits in cell["pins"].items()
                         if cell["directions"].get(pin) != "output" and not isinstance(bits[0], str))

    def net(bit):
        if isinstance(bit, str):
            return "1'b1" if bit == "1" else "1'b0"
        if bit in inputs:
            return inputs[bit]
        return "%s%d" % (prefix, bit)

    for port, (direction, bits) in netlist.ports.items():
        if direction != "input":
            continue
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            label = "%s[%d]" % (port, position) if len(bits) > 1 else port
            inputs[bit] = escape("in:" + label)
    flop_states = []
    for cell_name, cell in netlist.cells.items():
        kind = netlist.kind(cell_name)
        if kind in ("logic", "physical"):
            continue
        for pin, bits in cell["pins"].items():
            if cell["directions"].get(pin) != "output":
                continue
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if kind == "flop":
                    state = escape("q:" + cell_name)
                    flop_states.append(state)
                    lines.append("  assign %s = ~%s;" % (net(bit), state))
                else:
                    inputs[bit] = escape("out:%s.%s[%d]" % (cell_name, pin, position))
    wires = set()
    for cell_name, cell in netlist.cells.items():
        if netlist.kind(cell_name) != "logic" or kept is not None and cell_name not in kept:
            continue
        master = cell["type"]
        for pin, function in library[master]["outputs"].items():
            bits = cell["pins"].get(pin)
            if not bits or isinstance(bits[0], str) or function is None:
                continue
            mapping = {pin_name: net(cell["pins"][pin_name][0]) for pin_name in library[master]["inputs"]}
            expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda found: mapping.get(found.group(0), found.group(0)),
                                verilog_function(function))
            lines.append("  assign %s = %s;" % (net(bits[0]), expression))
            wires.add(net(bits[0]))
    outputs = []
    for label, load in sorted(endpoints.items()):
        outputs.append(escape("ep:" + label))
        lines.append("  assign %s = %s;" % (escape("ep:" + label), net(netlist.bit_of(load))))
    for cell_name, cell in netlist.cells.items():
        if netlist.kind(cell_name) == "flop":
            for pin, bits in cell["pins"].items():
                if cell["directions"].get(pin) == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            wires.add(net(bit))
    declarations = ["  input %s;" % item for item in sorted(set(inputs.values()) | set(flop_states))]
    declarations += ["  output %s;" % item for item in outputs]
    declarations += ["  wire %s;" % item for item in sorted(wires)]
    header = "module %s(%s);" % (name, ", ".join(sorted(set(inputs.values()) | set(flop_states)) + outputs))
    return "\n".join([header] + declarations + lines + ["endmodule", ""])


def prove(gold, gate, folder, name, log):
    with open(os.path.join(folder, name + ".v"), "w") as handle:
        handle.write(gold)
        handle.write(gate)
    script = ("read_verilog {v}; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; "
              "equiv_status -assert").format(v=os.path.join(folder, name + ".v"))
    started = time.time()
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, name + ".log"), "-p", script],
                            capture_output=True, text=True)
    with open(os.path.join(folder, name + ".log")) as handle:
        status = [line.strip() for line in handle if "Found" in line and "$equiv" in line
                  or "Of those cells" in line or "unproven" in line]
    log("  %s: %s (%.0f s)" % (name, "; ".join(status[-3:]), time.time() - started))
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--round", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    report = open(os.path.join(arguments.out, "eco_patch.log"), "a" if arguments.round > 1 else "w")

    def log(text):
        print(text)
        report.write(text + "\n")
        report.flush()

    library = liberty_cells(arguments.liberty)
    functions = compile_cells(library)
    base = Netlist(yosys_json(arguments.base, arguments.liberty, os.path.join(arguments.out, "base.json"), False),
                   functions, "/")
    synth = Netlist(yosys_json(arguments.base_synth, arguments.liberty, os.path.join(arguments.out, "synth.json"),
                               True), functions, ".")
    new = Netlist(yosys_json(arguments.new, arguments.liberty, os.path.join(arguments.out, "new.json"), True),
                  functions, ".")

    # the base's synthesized netlist names the signals of the change, and must equal the routed base
    synth_values = synth.simulate(SEED)
    new_values = new.simulate(SEED)
    new_endpoints = {label: new.bit_of(load) for label, load in new.endpoints().items()}
    synth_endpoints = synth.endpoints()
    masters = sorted({cell["type"] for cell in base.cells.values() if cell["type"].endswith("_L")})
    mapper = Mapper(functions, library, masters)
    patch = Patch(base, synth, new_values, new_endpoints, library, mapper, log)
    unequal = [label for label, load in patch.endpoints.items() if label in synth_endpoints and not INSERTED.match(label)
               and patch.values[base.bit_of(load)] != synth_values[synth.bit_of(synth_endpoints[label])]]
    if unequal:
        raise SystemExit("eco: the routed base differs from its synthesized netlist at %s" % unequal[:5])
    log("endpoints: %d, differing from the new netlist: %d" % (len(patch.target), len(patch.differing())))

    reference = Reference(synth, synth_values, SEED)
    pairs = []
    for name, bits in synth.names.items():
        inner = re.match(r"g_subbank\[\d\]\.u_pipeline\.u_loop\.(\w+)$", name)
        if not inner or name not in new.names:
            continue
        cell = synth.cells
        for bit, new_bit in zip(bits, new.names[name]):
            if isinstance(bit, str) or isinstance(new_bit, str):
                continue
            driver = synth.driver.get(bit)
            if driver and driver[0].startswith(name.rsplit(".", 1)[0] + "."):
                continue
            pairs.append(("%s[%d]" % (name, bits.index(bit)), synth_values[bit], new_values[new_bit]))
    patch.cut(pairs)
    log("loop inputs cut: %d bits, mismatch %d" % (len(pairs), patch.mismatch()))
    points = load_points(arguments.points).points(reference)
    # points depend on each other (the page selection on the masked valid bits), so they are visited again
    # until a pass moves nothing
    for round_number in range(1, 3):
        log("pass %d" % round_number)
        moved = sum(patch.apply(point) for point in points)
        if not moved:
            break
    groups = {}
    for label in patch.differing():
        key = re.sub(r"\[\d+\]", "[]", label)
        groups[key] = groups.get(key, 0) + 1
    log("endpoints differing with the loop inputs cut: %s" % " ".join("%s:%d" % item for item in sorted(groups.items())))
    wrong = {}
    for bit, value in patch.natural.items():
        if value != patch.force[bit]:
            wrong[patch.cut_label[bit]] = popcount(value ^ patch.force[bit])
    log("loop inputs still differing: %d %s" % (len(wrong), " ".join("%s:%d" % item for item in sorted(wrong.items()))))
    patch.force = {}
    patch.resimulate()
    left = patch.differing()
    log("endpoints left unequal by the points: %d" % len(left))
    if left:
        before = len(patch.created)
        patch.stage = "named"
        # forwarded words into the loops and the pipelines' outputs to the other modules, at the signal
        fixed = patch.rectify_named(synth, synth_values, new, new_values,
                                    r"g_subbank\[\d\]\.u_pipeline\.(u_loop\.(context_old|key_match|other_count|other_claims)|"
                                    r"egress_valid|alloc_mask|release_mask|raise_words|completion_valid|completion|"
                                    r"need_count|need_claims|egress|pull_ret)$")
        log("named signals redriven from the new netlist: %d, with %d cells" % (fixed, len(patch.created) - before))
    left = patch.differing()
    if left:
        patch.current_index()
        before = len(patch.created)
        patch.stage = "cone"
        groups = {}
        for label in left:
            load = patch.endpoints[label]
            made = len(patch.created)
            bit = patch.resubstitute(base.bit_of(load), patch.target[label])
            if bit is None:
                bit = patch.build_new(new, new_values, new_endpoints[label])
            if base.bit_of(load) != bit:
                base.move_load(load, bit)
                patch.moves.append((load, bit))
            group = groups.setdefault(re.sub(r"\[\d+\]", "[]", label), [0, 0])
            group[0] += 1
            group[1] += len(patch.created) - made
        base.order()
        patch.resimulate()
        log("endpoints given the new netlist's cone: %d, with %d cells" % (len(left), len(patch.created) - before))
        for key, (count, cells) in sorted(groups.items()):
            log("  %4d %4d %s" % (count, cells, key))
    left = patch.differing()
    groups = {}
    for label in left:
        key = re.sub(r"\[\d+\]", "[]", label)
        groups[key] = groups.get(key, 0) + 1
    log("endpoints still differing: %d" % len(left))
    for key, count in sorted(groups.items()):
        log("  %4d %s" % (count, key))
    if left:
        raise SystemExit("eco: %d endpoints still differ from the new netlist" % len(left))
    removed = patch.sweep()
    if any(load[0] == "" for load, _ in patch.moves):
        raise SystemExit("eco: an output port would change its driver")
    live, rewired, removed = write_edits(patch, base, os.path.join(arguments.out, "eco_edits.tcl"))
    log("cells added: %d, base pins connected to new nets: %d, cells removed: %d" % (len(live), rewired, len(removed)))
    origins = {}
    for name in live:
        origins[patch.origin[name]] = origins.get(patch.origin[name], 0) + 1
    log("cells added by points %d, by splits %d, by named signals %d, by cone copies %d" %
        tuple(origins.get(stage, 0) for stage in ("point", "split", "named", "cone")))
    with open(os.path.join(arguments.out, "eco_cells.txt"), "w") as handle:
        for name in live:
            handle.write("added %s %s\n" % (name, base.cells[name]["type"]))
        for name in removed:
            handle.write("removed %s\n" % patch.removed_original[name])

    # the whole patched netlist against the new one, every endpoint on its own cone
    endpoints = {label: load for label, load in patch.endpoints.items() if not INSERTED.match(label)}
    new_loads = {label: load for label, load in new.endpoints().items() if label in endpoints}
    gold = cut_module(new, "gold", "n", new_loads, library)
    gate = cut_module(base, "gate", "g", endpoints, library)
    if not prove(gold, gate, arguments.out, "eco_proof", log):
        # each endpoint left unproved gives a counterexample, and the generator starts again with them
        # among its patterns
        if arguments.round >= ROUNDS:
            raise SystemExit("eco: the patched netlist is not proved equal to the new netlist")
        failed = unproved(os.path.join(arguments.out, "eco_proof.log"))
        directed = {}
        if os.environ.get("ECO_DIRECTED"):
            with open(os.environ["ECO_DIRECTED"]) as handle:
                directed = json.load(handle)
        count = max([len(bits) for bits in directed.values()] + [0])
        found = 0
        for label in failed[:COUNTEREXAMPLES]:
            example = counterexample(new, base, library, new_loads, endpoints, label, arguments.out)
            if example is None:
                continue
            for name, bit in example.items():
                directed.setdefault(name, [])
                padding = random.Random("directed %s/%d" % (name, count))
                directed[name] += [padding.getrandbits(1) for _ in range(count - len(directed[name]))]
                directed[name].append(bit)
            count += 1
            found += 1
        log("round %d: %d endpoints unproved, %d counterexamples taken as patterns" % (arguments.round, len(failed), found))
        if not found:
            raise SystemExit("eco: the patched netlist is not proved equal to the new netlist")
        path = os.path.join(arguments.out, "directed.json")
        with open(path, "w") as handle:
            json.dump(directed, handle)
        environment = dict(os.environ, ECO_DIRECTED=path)
        argv = [sys.executable, os.path.abspath(__file__)] + [item for item in sys.argv[1:]]
        if "--round" in argv:
            index = argv.index("--round")
            del argv[index:index + 2]
        argv += ["--round", str(arguments.round + 1)]
        report.close()
        os.execve(sys.executable, argv, environment)
    log("patched netlist proved equal to the new netlist at %d endpoints" % len(endpoints))
    return patch, base, new, library, live, removed, left, arguments, log


if __name__ == "__main__":
    main()
