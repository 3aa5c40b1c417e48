#!/usr/bin/env python3
import argparse
import re
import sys

NAME = "ram_1r1w_128x64"
CLOCK_TO_OUTPUT_NS = 0.218
SETUP_HOLD_NS = 0.050
EPSILON = 1e-6

faults = []


def fault(message):
    faults.append(message)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fault(f"cannot read {path}: {error.strerror}")
        return ""


def close(a, b):
    return abs(a - b) < EPSILON


# model ports
def model_ports(text):
    ports = {}
    for direction, msb, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", text):
        ports[name] = ("INPUT" if direction == "input" else "OUTPUT", int(msb) + 1 if msb else 0)
    if not ports:
        fault("model: no ports found")
    return ports


def bits(ports):
    found = {}
    for name, (direction, width) in ports.items():
        for bit in range(width) if width else [None]:
            found[name if bit is None else f"{name}[{bit}]"] = direction
    return found


# lef
def parse_lef(text, macro):
    match = re.search(rf"\nMACRO {re.escape(macro)}\n(.*?)\nEND {re.escape(macro)}\n", text, re.S)
    if not match:
        fault(f"lef: no MACRO {macro}")
        return None
    body = "\n" + match.group(1) + "\n"
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    klass = re.search(r"\n\s*CLASS\s+(\w+)\s*;", body)
    pins = {}
    for name, pin in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", body, re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(v) for v in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes}
    obs = {}
    block = re.search(r"\n  OBS\n(.*?)\n  END(?=\n)", body, re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obs.setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None,
            "class": klass.group(1) if klass else None, "pins": pins, "obs": obs}


def check_lef(lef, kit, ports):
    if lef is None or kit is None:
        return
    if lef["size"] is None or not all(close(a, b) for a, b in zip(lef["size"], kit["size"])):
        fault(f"lef: size {lef['size']} differs from the kit's {kit['size']}")
    if lef["class"] != "BLOCK":
        fault(f"lef: class {lef['class']}, not BLOCK")

    # kit pin pitch, layer and shape
    first = kit["pins"]["rd_out[0]"]["shapes"][0]
    second = kit["pins"]["rd_out[1]"]["shapes"][0]
    layer = first[0]
    pitch = second[1][1] - first[1][1]
    shape = (first[1][2] - first[1][0], first[1][3] - first[1][1])
    width, height = kit["size"]

    expected = bits(ports)
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    for name in sorted(set(expected) - set(signal)):
        fault(f"lef: pin {name} of the model is missing")
    for name in sorted(set(signal) - set(expected)):
        fault(f"lef: pin {name} is not a port of the model")

    slots = {}
    for name, pin in sorted(signal.items()):
        if name in expected and pin["direction"] != expected[name]:
            fault(f"lef: pin {name} is {pin['direction']}, the model has {expected[name]}")
        if (name == "clk") != (pin["use"] == "CLOCK"):
            fault(f"lef: pin {name} has USE {pin['use']}")
        if len(pin["shapes"]) != 1:
            fault(f"lef: pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        pin_layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if pin_layer != layer:
            fault(f"lef: pin {name} is on {pin_layer}, not {layer}")
        if not close(x0, 0.0):
            fault(f"lef: pin {name} is not on the left edge (x {x0})")
        if not (close(x1 - x0, shape[0]) and close(y1 - y0, shape[1])):
            fault(f"lef: pin {name} is {x1 - x0:.3f} x {y1 - y0:.3f}, the kit's pins are {shape[0]:.3f} x {shape[1]:.3f}")
        if y0 < -EPSILON or y1 > height + EPSILON:
            fault(f"lef: pin {name} lies outside the macro")
        slot = (y0 - first[1][1]) / pitch
        if not close(slot, round(slot)):
            fault(f"lef: pin {name} at y {y0:.3f} is off the kit's {pitch:.3f} um pitch")
        elif round(slot) in slots:
            fault(f"lef: pins {slots[round(slot)]} and {name} share a slot")
        else:
            slots[round(slot)] = name

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(supply)
        if pin is None:
            fault(f"lef: supply pin {supply} is missing")
            continue
        if pin["use"] != use or pin["direction"] != "INOUT":
            fault(f"lef: supply pin {supply} is {pin['direction']} {pin['use']}")
        if sorted(pin["shapes"]) != sorted(kit["pins"][supply]["shapes"]):
            fault(f"lef: supply pin {supply} differs from the kit's")

    for obs_layer in sorted(set(kit["obs"]) | set(lef["obs"])):
        if sorted(lef["obs"].get(obs_layer, [])) != sorted(kit["obs"].get(obs_layer, [])):
            fault(f"lef: obstruction on {obs_layer} differs from the kit's")
    for obs_layer in ("M1", "M2", "M3", "M4"):
        if (0.0, 0.0, width, height) not in [tuple(round(v, 3) for v in r) for r in lef["obs"].get(obs_layer, [])]:
            fault(f"lef: {obs_layer} is not obstructed over the whole macro")


# liberty
def group(text, header):
    match = re.search(header, text)
    if not match:
        return None
    depth = 0
    for position in range(text.index("{", match.end() - 1), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():position + 1]
    return None


def groups(text, kind):
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(", text):
        body = group(text[match.start():], rf"{kind}\s*\(")
        if body:
            found.append(body)
    return found


def table_values(text):
    values = []
    for block in re.findall(r"values\s*\((.*?)\)\s*;?", text, re.S):
        values += [float(v) for v in re.findall(r"-?[\d.]+", block)]
    return values


def check_lib(text, ports):
    if not text:
        return
    cell = group(text, rf"\bcell\s*\(\s*{NAME}\s*\)\s*{{")
    if cell is None:
        fault(f"lib: no cell {NAME}")
        return
    widths = {}
    for kind in groups(text, "type"):
        name = re.match(r"type\s*\(\s*(\w+)", kind).group(1)
        width = re.search(r"bit_width\s*:\s*(\d+)", kind)
        widths[name] = int(width.group(1)) if width else None

    found = {}
    for kind in ("pin", "bus"):
        for match in re.finditer(rf"\n    {kind}\s*\(\s*(\w+)\s*\)\s*{{", cell):
            body = group(cell[match.start():], rf"{kind}\s*\(")
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            width = 0
            if kind == "bus":
                bus_type = re.search(r"bus_type\s*:\s*(\w+)", body)
                width = widths.get(bus_type.group(1)) if bus_type else None
            found[match.group(1)] = (direction.group(1).upper() if direction else None, width, body)

    for name in sorted(set(ports) - set(found)):
        fault(f"lib: port {name} of the model is missing")
    for name in sorted(set(found) - set(ports)):
        fault(f"lib: pin {name} is not a port of the model")

    for name, (direction, width, body) in sorted(found.items()):
        if name not in ports:
            continue
        if (direction, width) != ports[name]:
            fault(f"lib: {name} is {direction} of width {width}, the model has {ports[name][0]} of width {ports[name][1]}")
        timings = groups(body, "timing")
        if name == "clk":
            if not re.search(r"clock\s*:\s*true", body):
                fault("lib: clk is not a clock pin")
        elif direction == "OUTPUT":
            arcs = [t for t in timings if re.search(r"timing_type\s*:\s*rising_edge", t) and re.search(r'related_pin\s*:\s*"?clk"?', t)]
            values = [v for t in arcs for v in table_values(group(t, r"cell_rise") or "") + table_values(group(t, r"cell_fall") or "")]
            if not values or not all(close(v, CLOCK_TO_OUTPUT_NS) for v in values):
                fault(f"lib: {name} clock to output is {sorted(set(values))} ns, not {CLOCK_TO_OUTPUT_NS}")
        else:
            for check in ("setup_rising", "hold_rising"):
                arcs = [t for t in timings if re.search(rf"timing_type\s*:\s*{check}", t)]
                values = [v for t in arcs for v in table_values(t)]
                if not values or not all(close(v, SETUP_HOLD_NS) for v in values):
                    fault(f"lib: {name} {check} is {sorted(set(values))} ns, not {SETUP_HOLD_NS}")

    read_address = re.search(r"memory_read\s*\(\s*\)\s*{\s*address\s*:\s*(\w+)", cell)
    write_address = re.search(r"memory_write\s*\(\s*\)\s*{\s*address\s*:\s*(\w+)", cell)
    if not read_address or read_address.group(1) != "rd_addr_in":
        fault("lib: rd_out is not read through rd_addr_in")
    if not write_address or write_address.group(1) != "wr_addr_in":
        fault("lib: wd_in is not written through wr_addr_in")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--kit-lef", required=True)
    args = parser.parse_args()

    ports = model_ports(read(args.model))
    lef_text = read(args.lef)
    lib_text = read(args.lib)
    for path, text, mark in ((args.lef, lef_text, "#"), (args.lib, lib_text, "/*")):
        if text and not text.startswith(f"{mark} generated by "):
            fault(f"{path}: no header saying the file is generated")
    check_lef(parse_lef(lef_text, NAME) if lef_text else None, parse_lef(read(args.kit_lef), "fakeram7_128x64"), ports)
    check_lib(lib_text, ports)

    for message in faults:
        print(f"FAIL {message}")
    print(f"{NAME} views: {'FAIL' if faults else 'PASS'} ({len(faults)} faults, {len(bits(ports))} signal pins)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
