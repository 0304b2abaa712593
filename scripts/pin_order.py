#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Pin order by edge from a placed DEF
# ============================================================================

import re
import sys

EDGES = ("north", "south", "west", "east")
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientation as a map of a shape point around the pin origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin_order: {message}")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def read_def(path):
    units = None
    die = None
    declared = None
    body = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0]
            if in_pins:
                if line.startswith("END PINS"):
                    break
                body.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                declared = int(words[1])
                in_pins = True
        else:
            if in_pins:
                fail(f"{path}: the PINS section has no END PINS")
    if declared is None:
        fail(f"{path}: no PINS section")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA before the PINS section")
    return units, die, declared, " ".join(body)


# One pin statement: its name, layers, use and placed shapes
def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        fail(f"unreadable pin statement: {statement.strip()[:60]}")
    name = tokens[1]
    use = "SIGNAL"
    shapes = []
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            use = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
            start = tokens.index("(", index)
            x1, y1 = int(tokens[start + 1]), int(tokens[start + 2])
            x2, y2 = int(tokens[start + 5]), int(tokens[start + 6])
            pending.append((layer, x1, y1, x2, y2))
            index = start + 7
            continue
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            orientation = ORIENTATIONS.get(tokens[index + 5])
            if orientation is None:
                fail(f"{name}: unknown orientation {tokens[index + 5]}")
            for layer, x1, y1, x2, y2 in pending:
                corners = [orientation(x1, y1), orientation(x2, y2)]
                shapes.append((layer,
                               x + min(point[0] for point in corners), y + min(point[1] for point in corners),
                               x + max(point[0] for point in corners), y + max(point[1] for point in corners)))
            pending = []
            index += 6
            continue
        index += 1
    return name, use, shapes


# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
def edge_of(name, shapes, die):
    if not shapes:
        fail(f"{name}: no placed shape")
    x1 = min(shape[1] for shape in shapes)
    y1 = min(shape[2] for shape in shapes)
    x2 = max(shape[3] for shape in shapes)
    y2 = max(shape[4] for shape in shapes)
    touched = [edge for edge, hit in zip(EDGES, (y2 == die[3], y1 == die[1], x1 == die[0], x2 == die[2])) if hit]
    if len(touched) != 1:
        where = "no edge" if not touched else "the corner of " + " and ".join(touched)
        fail(f"{name}: shape ({x1} {y1}) ({x2} {y2}) touches {where} of die {die}")
    layers = sorted({shape[0] for shape in shapes})
    return touched[0], "/".join(layers), (x1 + x2) / 2, (y1 + y2) / 2


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py DEF")
    path = sys.argv[1]
    units, die, declared, body = read_def(path)

    statements = [statement for statement in body.split(";") if statement.strip()]
    if len(statements) != declared:
        fail(f"{path}: PINS declares {declared} pins, the section holds {len(statements)}")

    rows = {edge: [] for edge in EDGES}
    supplies = []
    for statement in statements:
        name, use, shapes = parse_pin(statement)
        if use in SUPPLY_USES:
            supplies.append(name)
            continue
        edge, layer, x, y = edge_of(name, shapes, die)
        position = x if edge in ("north", "south") else y
        rows[edge].append((position, name, layer, x, y))

    print(f"# Generated by scripts/pin_order.py from {path}. Do not edit.")
    print(f"# Die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um. "
          "North and south run west to east, west and east run south to north.")
    if supplies:
        print(f"# Supply pins, straps inside the die: {' '.join(sorted(supplies))}")
    print(f"{'edge':6} {'order':>5}  {'pin':40} {'layer':6} {'x_um':>10} {'y_um':>10}")
    for edge in EDGES:
        for order, (_, name, layer, x, y) in enumerate(sorted(rows[edge]), start=1):
            print(f"{edge:6} {order:5d}  {name:40} {layer:6} {x / units:10.3f} {y / units:10.3f}")


if __name__ == "__main__":
    main()
