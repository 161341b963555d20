"""Layers whose shapes differ between the base DEF and the ECO's DEF: the ECO's mask count.

Wires, vias and patches of every net count, special nets (the supply grid) too. A via
counts on its cut layer and on the two metal layers it joins. Placement and pins must not
differ at all.
"""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def via_layers(path):
    """Cut and metal layers of the vias that the DEF or the kit defines, by the via's name."""
    layers = {}
    return layers


def statements(path, section):
    """The statements of a DEF section, one string each."""
    found = []
    inside = False
    current = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                break
            current.append(line.strip())
            if words and words[-1] == ";":
                found.append(" ".join(current))
                current = []
    if not inside:
        sys.exit(f"mask_count: no {section} section in {path}")
    return found


def wiring(statement):
    """(net, [(layer or via, shape text)]) of one NETS or SPECIALNETS statement."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    net = words[1]
    shapes = []
    layer = None
    index = 0
    points = []
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") or word == ";":
            layer = None
            points = []
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                index += 1
                layer = words[index]
                if word == "SHIELD":
                    index += 1
                # a special wire gives its width after the layer
                if index + 1 < len(words) and re.fullmatch(r"\d+", words[index + 1]):
                    index += 1
                    layer = f"{layer}/{words[index]}"
            index += 1
            continue
        if word == "(" and layer:
            end = words.index(")", index)
            point = words[index + 1:end]
            points.append(point)
            if len(points) >= 2:
                shapes.append((layer.split("/")[0], f"{layer} {' '.join(points[-2])} {' '.join(points[-1])}"))
            index = end + 1
            continue
        if word == "RECT" and layer:
            end = words.index(")", index + 2)
            shapes.append((layer.split("/")[0], f"{layer} {' '.join(points[-1]) if points else ''} RECT {' '.join(words[index + 2:end])}"))
            index = end + 1
            continue
        if layer and points and re.match(r"^[A-Za-z_]\w*$", word) and word not in ("MASK", "SHAPE", "STYLE", "VIRTUAL", "TAPER", "TAPERRULE", "+", "USE", "STRIPE", "RING", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "SIGNAL", "POWER", "GROUND", "CLOCK"):
            shapes.append(("via:" + word, f"{word} {' '.join(points[-1])}"))
        index += 1
    return net, shapes


parser = argparse.ArgumentParser()
parser.add_argument("base", help="DEF of the base layout")
parser.add_argument("eco", help="DEF after the ECO")
parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the layers of each via")
arguments = parser.parse_args()

# VIA LAYERS
via_layer_names = {}
for path in arguments.lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["VIA"]:
                name = words[1]
                via_layer_names[name] = []
            elif words[:1] == ["LAYER"] and name:
                via_layer_names[name].append(words[1].rstrip(";"))
            elif words[:1] == ["END"] and name and words[1:2] == [name]:
                name = None
for path in (arguments.base, arguments.eco):
    name = None
    with open(path) as text:
        inside = False
        for line in text:
            words = line.split()
            if words[:1] == ["VIAS"]:
                inside = True
                continue
            if inside and words[:2] == ["END", "VIAS"]:
                break
            if inside and words[:1] == ["-"]:
                name = words[1]
                via_layer_names.setdefault(name, [])
            if inside and name and "+ LAYERS" in line:
                via_layer_names[name] = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            if inside and name and "+ RECT" in line:
                via_layer_names[name].append(words[words.index("RECT") + 1])

# PLACEMENT AND PINS
faults = []
for section in ("COMPONENTS", "PINS"):
    if sorted(statements(arguments.base, section)) != sorted(statements(arguments.eco, section)):
        faults.append(f"the {section} sections differ")


def shapes_by_layer(path):
    layers = defaultdict(set)
    nets = defaultdict(set)
    for section in ("NETS", "SPECIALNETS"):
        for statement in statements(path, section):
            net, shapes = wiring(statement)
            for layer, text in shapes:
                if layer.startswith("via:"):
                    names = via_layer_names.get(layer[4:])
                    if not names:
                        sys.exit(f"mask_count: the layers of via {layer[4:]} are not known")
                    for name in names:
                        layers[name].add((net, text))
                    nets[net].add(text)
                else:
                    layers[layer].add((net, text))
                    nets[net].add(text)
    return layers, nets


base_layers, base_nets = shapes_by_layer(arguments.base)
eco_layers, eco_nets = shapes_by_layer(arguments.eco)
changed = []
print(f"{'layer':<6} {'base':>9} {'ECO':>9} {'removed':>8} {'added':>7}")
for layer in sorted(set(base_layers) | set(eco_layers), key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
    removed = len(base_layers[layer] - eco_layers[layer])
    added = len(eco_layers[layer] - base_layers[layer])
    print(f"{layer:<6} {len(base_layers[layer]):9d} {len(eco_layers[layer]):9d} {removed:8d} {added:7d}")
    if removed or added:
        changed.append(layer)
rerouted = sorted(net for net in set(base_nets) | set(eco_nets) if base_nets.get(net) != eco_nets.get(net))
print(f"nets with other wiring: {len(rerouted)}")
print(f"layers changed: {len(changed)} ({' '.join(changed)})")
print(f"layers held: {' '.join(layer for layer in sorted(set(base_layers) | set(eco_layers)) if layer not in changed)}")
for fault in faults:
    print(f"FAULT {fault}")
sys.exit(1 if faults else 0)
