# Pin comparison of revisions A and B

import argparse
import os
import sys

import odb

SIDES = ("west", "east", "south", "north")


def finish(status):
    # openroad -python prints a traceback for SystemExit, so flush and leave through os._exit instead
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def read_pins(path):
    """Die box and, for each signal port, its sorted (layer, x0, y0, x1, y1) shapes in database units."""
    if not os.path.isfile(path):
        print(f"compare_pins: no database {path}")
        finish(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        # Skip the supply pins, which follow the power grid that each revision makes again
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[bterm.getName()] = sorted(shapes)
    return block.getDbUnitsPerMicron(), (die.xMin(), die.yMin(), die.xMax(), die.yMax()), pins


def side_of(shapes, die):
    """Edge that every shape of a pin touches, or None."""
    sides = set()
    for _, x0, y0, x1, y1 in shapes:
        touching = [side for side, hit in zip(SIDES, (x0 == die[0], x1 == die[2], y0 == die[1], y1 == die[3])) if hit]
        if len(touching) != 1:
            return None
        sides.add(touching[0])
    return sides.pop() if len(sides) == 1 else None


def along(shapes, side):
    """Centre of a pin along its edge, for ordering."""
    if side in ("west", "east"):
        return min((y0 + y1) / 2 for _, _, y0, _, y1 in shapes)
    return min((x0 + x1) / 2 for _, x0, _, x1, _ in shapes)


def describe(shapes, dbu):
    return " ".join(f"{layer} ({x0 / dbu:.3f} {y0 / dbu:.3f})-({x1 / dbu:.3f} {y1 / dbu:.3f})"
                    for layer, x0, y0, x1, y1 in shapes) or "no shape"


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of revision A and revision B.")
    parser.add_argument("revision_a", help="database of revision A")
    parser.add_argument("revision_b", help="database of revision B")
    arguments = parser.parse_args()

    # Read both revisions
    dbu, die_a, pins_a = read_pins(arguments.revision_a)
    dbu_b, die_b, pins_b = read_pins(arguments.revision_b)
    for label, path, die, pins in (("A", arguments.revision_a, die_a, pins_a), ("B", arguments.revision_b, die_b, pins_b)):
        print(f"Revision {label}: {path}, die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um, "
              f"{len(pins)} signal pins")
    differences = []
    if dbu_b != dbu:
        print(f"FAIL  database units differ: {dbu} in A, {dbu_b} in B")
        finish(1)

    # Match the ports
    for name in sorted(set(pins_a) - set(pins_b)):
        differences.append(f"FAIL  {name}: missing in B")
    for name in sorted(set(pins_b) - set(pins_a)):
        differences.append(f"FAIL  {name}: not in A")

    # Sort revision A's pins by edge
    by_side = {side: [] for side in SIDES}
    for name, shapes in pins_a.items():
        side = side_of(shapes, die_a)
        if side is None:
            differences.append(f"FAIL  {name}: not on one edge of A's die, {describe(shapes, dbu)}")
        else:
            by_side[side].append(name)

    # Compare the shapes of each pin
    failed_pins = {side: 0 for side in SIDES}
    for side in SIDES:
        for name in sorted(by_side[side]):
            if name not in pins_b:
                failed_pins[side] += 1
                continue
            shapes_a, shapes_b = pins_a[name], pins_b[name]
            if side == "north":
                # Drop the pin with the north edge so that each shape should match B exactly
                shift = die_b[3] - die_a[3]
                expected = [(layer, x0, y0 + shift, x1, y1 + shift) for layer, x0, y0, x1, y1 in shapes_a]
                rule = "layer, x and the north edge"
            else:
                expected = shapes_a
                rule = "position and layer"
            if shapes_b != expected or side_of(shapes_b, die_b) != side:
                failed_pins[side] += 1
                differences.append(f"FAIL  {side} {name}: {rule} differ, A {describe(shapes_a, dbu)}, "
                                   f"B {describe(shapes_b, dbu)}")

    # Compare the order along each edge
    order_failed = {}
    for side in SIDES:
        names = [name for name in by_side[side] if name in pins_b]
        order_a = sorted(names, key=lambda name: (along(pins_a[name], side), name))
        order_b = sorted(names, key=lambda name: (along(pins_b[name], side), name))
        order_failed[side] = order_a != order_b
        if order_failed[side]:
            index = next(index for index, pair in enumerate(zip(order_a, order_b)) if pair[0] != pair[1])
            differences.append(f"FAIL  {side} order: position {index} is {order_a[index]} in A, {order_b[index]} in B")

    # Summarize
    print(f"{'edge':7}{'pins':>6}{'differ':>8}  {'order':7}")
    for side in SIDES:
        print(f"{side:7}{len(by_side[side]):6}{failed_pins[side]:8}  {'FAIL' if order_failed[side] else 'same':7}")
    for line in differences:
        print(line)
    if differences:
        print(f"compare_pins: FAIL, {len(differences)} differences")
        finish(1)
    print("compare_pins: pass, west, east and south pins in place, north pins on B's north edge")
    finish(0)


main()
