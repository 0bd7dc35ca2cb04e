#!/usr/bin/env python3
# ==========================================================================
# pad_list.py  Pad list and bond plan from the final DEF
# ==========================================================================

import argparse
import re
import sys
import textwrap

EDGES = ["south", "east", "north", "west"]
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
            "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
ROWS = "ABCDEFGH"
GRID = 8


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    places = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        places[name] = (master, int(x) / units, int(y) / units, orient)
    # The pad nets can stand among the special nets
    nets = text[text.index("\nEND COMPONENTS"):]
    ports = {}
    for body in re.split(r"\n\s*- ", nets):
        for pin in re.findall(r"\( PIN (\S+) \)", body):
            for instance in re.findall(r"\( (\S+) pad \)", body):
                ports[instance] = pin
    return die, places, ports


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


def pad_table(die, places, ports, sizes):
    left, bottom, right, top = die
    pads = []
    for name, (master, x, y, orient) in places.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = places.get(f"IO_BOND_{name}")
        if bond is None:
            sys.exit(f"pad {name} has no bond pad IO_BOND_{name}")
        width, height = sizes[bond[0]]
        if bond[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre_x, centre_y = bond[1] + width / 2, bond[2] + height / 2
        edge = min(zip([centre_y - bottom, right - centre_x, top - centre_y, centre_x - left], EDGES))[1]
        if master in SUPPLIES:
            kind, label = "supply", SUPPLIES[master]
        elif name in ports:
            kind, label = ("input" if master == "sg13g2_IOPadIn" else "output"), ports[name]
        else:
            sys.exit(f"signal pad {name} ({master}) reaches no port")
        pads.append({"instance": name, "name": label, "type": kind, "cell": master, "edge": edge,
                     "x": centre_x, "y": centre_y})

    # Counter-clockwise from the south-west corner
    along = {"south": lambda pad: pad["x"], "east": lambda pad: pad["y"],
             "north": lambda pad: -pad["x"], "west": lambda pad: -pad["y"]}
    pads.sort(key=lambda pad: (EDGES.index(pad["edge"]), along[pad["edge"]](pad)))
    for number, pad in enumerate(pads, 1):
        pad["number"] = number
    return pads


def bond_plan(pads):
    """Ball of each pad, as (row, column) from the south-west ball A1."""
    if len(pads) != GRID * GRID:
        sys.exit(f"{len(pads)} pads for {GRID * GRID} balls")
    need = {edge: sum(pad["edge"] == edge for pad in pads) for edge in EDGES}
    free = {(row, column) for row in range(GRID) for column in range(GRID)}
    taken = {edge: [] for edge in EDGES}

    # The outermost free line of balls that faces an edge, in ring order
    def line(edge):
        if edge == "south":
            row = min(row for row, _ in free)
            return sorted((ball for ball in free if ball[0] == row), key=lambda ball: ball[1])
        if edge == "north":
            row = max(row for row, _ in free)
            return sorted((ball for ball in free if ball[0] == row), key=lambda ball: -ball[1])
        if edge == "east":
            column = max(column for _, column in free)
            return sorted((ball for ball in free if ball[1] == column), key=lambda ball: ball[0])
        column = min(column for _, column in free)
        return sorted((ball for ball in free if ball[1] == column), key=lambda ball: -ball[0])

    while free:
        for edge in EDGES:
            if not need[edge] or not free:
                continue
            balls = sorted(free) if sum(need.values()) == need[edge] else line(edge)[:need[edge]]
            for ball in balls:
                free.remove(ball)
            taken[edge] += balls
            need[edge] -= len(balls)

    # Along the edge in ring order, then from the outer line inwards
    along = {"south": lambda ball: (ball[1], ball[0]), "east": lambda ball: (ball[0], -ball[1]),
             "north": lambda ball: (-ball[1], -ball[0]), "west": lambda ball: (-ball[0], ball[1])}
    plan = {}
    for edge in EDGES:
        edge_pads = [pad for pad in pads if pad["edge"] == edge]
        for pad, ball in zip(edge_pads, sorted(taken[edge], key=along[edge])):
            plan[ball] = pad
    return plan


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False)


def ball_name(ball):
    return f"{ROWS[ball[0]]}{ball[1] + 1}"


def write(path, die, pads, plan):
    counts = {kind: sum(pad["type"] == kind for pad in pads) for kind in ("input", "output", "supply")}
    per_edge = {edge: sum(pad["edge"] == edge for pad in pads) for edge in EDGES}
    width, height = die[2] - die[0], die[3] - die[1]
    text = [
        ".. " + "=" * 74,
        ".. pads.rst  Pad list and bond plan, generated by scripts/pad_list.py",
        ".. " + "=" * 74,
        "",
        "=" * 26,
        "Pads and bonding",
        "=" * 26,
        "",
        "1. Pad list",
        "===========",
        "",
        *paragraph(
            f"The die measures {width:.1f} um by {height:.1f} um and carries {len(pads)} pads: "
            f"{counts['input']} inputs, {counts['output']} outputs and {counts['supply']} supply pads. "
            f"The south edge holds {per_edge['south']} of them, the east edge {per_edge['east']}, "
            f"the north edge {per_edge['north']} and the west edge {per_edge['west']}. "
            "Pads are numbered counter-clockwise from the south-west corner, so pad 1 is the west end "
            "of the south edge. The coordinates are those of the bond pad centres, in um from the "
            "lower left corner of the die."),
        "",
        "The pads are listed in the table below.",
        "",
    ]
    rows = [(pad["number"], f"``{pad['name']}``", pad["type"], f"``{pad['cell']}``", pad["edge"],
             f"{pad['x']:.1f}", f"{pad['y']:.1f}") for pad in pads]
    text += table(["Pad", "Name", "Type", "Cell", "Edge", "X (um)", "Y (um)"], rows)
    text += [
        "",
        "2. Bond plan",
        "============",
        "",
        *paragraph(
            f"The chip is bonded into an {GRID} x {GRID} ball grid array. Seen from the top, row A "
            "lies along the die's south edge and row H along its north edge, and columns 1 to 8 run "
            "from west to east, so ball A1 is at the south-west corner."),
        "",
        *paragraph(
            "The edges take turns in the order south, east, north and west. At each turn an edge takes "
            "the outermost free line of balls that faces it, so every wire goes to the nearest free "
            "ball line of its own edge. An edge takes no more balls than it has pads, and the last edge that still needs "
            "balls takes all that are left, here the south edge, which has the most pads. The pads "
            "of an edge take its balls in ring order along the edge, and at one place along the "
            "edge from the outer line inwards."),
        "",
        "The ball of each pad is given in the table below.",
        "",
    ]
    rows = [(ball_name(ball), plan[ball]["number"], f"``{plan[ball]['name']}``", plan[ball]["edge"])
            for ball in sorted(plan)]
    text += table(["Ball", "Pad", "Name", "Edge"], rows)
    open(path, "w").write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pad list and bond plan from the final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the bond pad's size")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, places, ports = read_def(args.def_file)
    pads = pad_table(die, places, ports, read_sizes(args.lef))
    plan = bond_plan(pads)
    write(args.output, die, pads, plan)
    print(f"{len(pads)} pads, {len(plan)} balls: {args.output}")


if __name__ == "__main__":
    main()
