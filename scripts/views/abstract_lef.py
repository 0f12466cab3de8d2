#!/usr/bin/env python3
# Obstructions of the abstract LEF

import argparse
import os
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MESH_LAYER = "M8"
EPSILON = 1e-4


def fail(text):
    print(f"abstract_lef: FAIL, {text}")
    sys.exit(1)


def read_shapes(path):
    shapes = {"layers": {}, "pins": [], "wires": [], "straps": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "die":
                shapes["die"] = tuple(float(word) for word in words[1:5])
            elif kind == "layer":
                shapes["layers"][words[1]] = {"pitch": float(words[2]), "width": float(words[3]), "spacing": float(words[4])}
            elif kind == "pin":
                shapes["pins"].append((words[1], words[2], words[3], tuple(float(word) for word in words[4:8])))
            elif kind == "wire":
                shapes["wires"].append((words[1], words[2], tuple(float(word) for word in words[3:7])))
            elif kind == "strap":
                shapes["straps"].append((words[1], words[2], tuple(float(word) for word in words[3:7])))
            else:
                fail(f"{path}:{number} has an unknown line")
    if "die" not in shapes:
        fail(f"{path} gives no die")
    return shapes


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def side_of(box, die):
    x0, y0, x1, y1 = die
    if abs(box[0] - x0) < EPSILON:
        return "west"
    if abs(box[2] - x1) < EPSILON:
        return "east"
    if abs(box[1] - y0) < EPSILON:
        return "south"
    if abs(box[3] - y1) < EPSILON:
        return "north"
    return None


# Cut a notch around an edge pin
# The notch reaches one pitch past the pin on each side and beyond its inner
# end, which leaves the pin one track of access and nothing else.
def notch(box, side, pitch, die):
    x0, y0, x1, y1 = box
    if side in ("west", "east"):
        cut = (x0 - (pitch if side == "east" else 0), y0 - pitch, x1 + (pitch if side == "west" else 0), y1 + pitch)
    else:
        cut = (x0 - pitch, y0 - (pitch if side == "north" else 0), x1 + pitch, y1 + (pitch if side == "south" else 0))
    return (max(cut[0], die[0]), max(cut[1], die[1]), min(cut[2], die[2]), min(cut[3], die[3]))


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + EPSILON:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def gaps(low, high, cuts):
    pieces = []
    at = low
    for cut_low, cut_high in merge(cuts):
        if cut_low > at + EPSILON:
            pieces.append((at, cut_low))
        at = max(at, cut_high)
    if high > at + EPSILON:
        pieces.append((at, high))
    return pieces


# Cover a layer whole, except for its pin notches
def cover(die, notches):
    x0, y0, x1, y1 = die
    depth = {side: 0.0 for side in ("west", "east", "south", "north")}
    for side, box in notches:
        extent = {"west": box[2] - x0, "east": x1 - box[0], "south": box[3] - y0, "north": y1 - box[1]}[side]
        depth[side] = max(depth[side], extent)
    for side, box in notches:
        extent = {"west": box[2] - x0, "east": x1 - box[0], "south": box[3] - y0, "north": y1 - box[1]}[side]
        if abs(extent - depth[side]) > EPSILON:
            fail(f"pins on the {side} edge of one layer differ in depth ({extent:.4f} against {depth[side]:.4f} um)")
    west, east, south, north = depth["west"], depth["east"], depth["south"], depth["north"]
    rects = [(x0 + west, y0 + south, x1 - east, y1 - north)]
    along = {side: [] for side in depth}
    for side, box in notches:
        if side in ("west", "east"):
            along[side].append((box[1], box[3]))
        else:
            along[side].append((box[0], box[2]))
    for low, high in gaps(y0, y1, along["west"]):
        rects.append((x0, low, x0 + west, high))
    for low, high in gaps(y0, y1, along["east"]):
        rects.append((x1 - east, low, x1, high))
    for low, high in gaps(x0 + west, x1 - east, along["south"]):
        rects.append((low, y0, high, y0 + south))
    for low, high in gaps(x0 + west, x1 - east, along["north"]):
        rects.append((low, y1 - north, high, y1))
    for side in ("south", "north"):
        for low, high in along[side]:
            if low < x0 + west - EPSILON or high > x1 - east + EPSILON:
                fail(f"a {side} pin lies in a corner held by the side strips")
    return [rect for rect in rects if rect[2] - rect[0] > EPSILON and rect[3] - rect[1] > EPSILON]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    shapes = read_shapes(options.shapes)
    die = shapes["die"]
    with open(options.raw) as handle:
        raw = handle.read()

    # Keep the tool's pins and its obstructions off the metal layers
    match = re.search(r"^  OBS\n(.*?)^  END\n", raw, re.S | re.M)
    if not match:
        fail(f"{options.raw} has no OBS section")
    kept = []
    layer = None
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer not in shapes["layers"]:
                kept.append(line)
        elif layer not in shapes["layers"]:
            kept.append(line)
    covered = re.findall(r"^    LAYER (\S+) ;", match.group(1), re.M)
    for name in SIGNAL_LAYERS:
        if name not in covered:
            fail(f"the tool's abstract has no obstruction on {name}")

    # Notch every signal pin on its layer
    notches = {name: [] for name in SIGNAL_LAYERS}
    for name, use, layer_name, box in shapes["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        if layer_name not in notches:
            fail(f"pin {name} is on {layer_name}, above the signal layers")
        side = side_of(box, die)
        if side is None:
            fail(f"pin {name} does not touch the outline")
        notches[layer_name].append((side, notch(box, side, shapes["layers"][layer_name]["pitch"], die), name))

    # Cover what the routed block holds inside each notch
    # Wires and vias that come within a pitch of a pin are obstructed exactly
    # as drawn, clipped to the notch, so that a notch opens nothing but the
    # pin. Only shapes that overlap the pin itself stay open, and a foreign
    # one among them is a short.
    pin_boxes = {}
    for name, use, layer_name, box in shapes["pins"]:
        pin_boxes.setdefault(name, []).append((layer_name, box))
    inside = {name: [] for name in SIGNAL_LAYERS}
    for net, layer_name, box in shapes["wires"]:
        for side, cut, name in notches.get(layer_name, []):
            if not overlaps(box, cut):
                continue
            pin = next(pin for layer, pin in pin_boxes[name] if layer == layer_name)
            if overlaps(box, pin):
                if net != name:
                    fail(f"net {net} overlaps pin {name} on {layer_name} at {box}")
                continue
            inside[layer_name].append((max(box[0], cut[0]), max(box[1], cut[1]), min(box[2], cut[2]), min(box[3], cut[3])))

    # Obstruct the signal layers
    lines = []
    counts = {}
    for name in SIGNAL_LAYERS:
        rects = cover(die, [(side, cut) for side, cut, _ in notches[name]]) + sorted(set(inside[name]))
        counts[name] = len(rects)
        lines.append(f"    LAYER {name} ;")
        lines.extend(f"      RECT {rect[0]:.4f} {rect[1]:.4f} {rect[2]:.4f} {rect[3]:.4f} ;" for rect in rects)

    # Obstruct the mesh straps under the supply pins
    spacing = shapes["layers"][MESH_LAYER]["spacing"]
    straps = [box for _, layer_name, box in shapes["straps"] if layer_name == MESH_LAYER]
    if not straps:
        fail(f"the database has no {MESH_LAYER} straps")
    lines.append(f"    LAYER {MESH_LAYER} ;")
    for box in straps:
        rect = (max(box[0] - spacing, die[0]), max(box[1] - spacing, die[1]), min(box[2] + spacing, die[2]), min(box[3] + spacing, die[3]))
        lines.append(f"      RECT {rect[0]:.4f} {rect[1]:.4f} {rect[2]:.4f} {rect[3]:.4f} ;")
    counts[MESH_LAYER] = len(straps)

    # Require every top strap to be a supply pin
    top = [(net, box) for net, layer_name, box in shapes["straps"] if layer_name == "M9"]
    pins = [(name, box) for name, use, layer_name, box in shapes["pins"] if layer_name == "M9"]
    for net, box in top:
        if not any(name == net and all(abs(a - b) < EPSILON for a, b in zip(box, pin)) for name, pin in pins):
            fail(f"the M9 strap of {net} at {box} is not a pin")

    # Write the abstract
    obstructions = "  OBS\n" + "\n".join(kept + lines) + "\n  END\n"
    title = f"# Sabah-LSU abstract of {os.path.basename(options.odb)}, obstructions by {os.path.basename(__file__)}\n"
    text = title + raw[:match.start()] + obstructions + raw[match.end():]
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write(text)
    total = sum(len(items) for items in notches.values())
    held = sum(len(set(items)) for items in inside.values())
    print(f"abstract_lef: {options.out}, {total} pin notches holding {held} routed shapes, rects by layer " + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
