# Power feed points from the bump grid

import argparse
import math
import os
import sys

import numpy
import odb

RAILS = ("VDD", "VSS")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write sign-off's power.sources for the chip's bump grid.")
    parser.add_argument("--db", default="build/orfs/results/asap7/hje_top/base/3_place.odb",
                        help="database with the power grid")
    parser.add_argument("--out", default="signoff/hje_power.toml", help="TOML file to write")
    parser.add_argument("--layer", default="M9", help="layer that the bumps land on")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width in um")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="centre of one VDD bump in um from the die's lower left corner (default: the worst case)")
    parser.add_argument("--step", type=float, default=0.5, help="step of the origin search in um")
    parser.add_argument("--point-step", type=float, default=2.0, help="spacing of feed points along a strap in um")
    return parser.parse_args()


def finish(status):
    # openroad -python prints a traceback for SystemExit, so flush and leave through os._exit instead
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def fail(message):
    print(f"power_sources: {message}")
    finish(1)


def read_straps(block, layer_name):
    """Straps of each rail on one layer as (across, low, high, vertical) in um, from the centre line."""
    dbu = block.getDbUnitsPerMicron()
    straps = {}
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None:
            fail(f"no net {rail}")
        found = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer_name:
                    continue
                vertical = box.getDY() > box.getDX()
                if vertical:
                    strap = ((box.xMin() + box.xMax()) / 2, box.yMin(), box.yMax(), True)
                else:
                    strap = ((box.yMin() + box.yMax()) / 2, box.xMin(), box.xMax(), False)
                found.add(tuple(value / dbu if index < 3 else value for index, value in enumerate(strap)))
        if not found:
            fail(f"no {layer_name} straps on {rail}")
        straps[rail] = sorted(found)
    return straps


def feed_points(x, y, straps, half_pad, step):
    """Points along the centre lines of the straps whose centre lies under the pad at (x, y), about step apart."""
    # The pad touches each strap over its whole width, so the points spread along the overlap rather than at its middle
    points = []
    for across, low, high, vertical in straps:
        pad_across, pad_along = (x, y) if vertical else (y, x)
        if abs(across - pad_across) > half_pad or pad_along + half_pad < low or pad_along - half_pad > high:
            continue
        start = max(low, pad_along - half_pad) + step / 2
        end = min(high, pad_along + half_pad) - step / 2
        count = max(1, int(math.floor((end - start) / step + 1e-9)) + 1)
        for index in range(count):
            along = start + (end - start) * (index / (count - 1) if count > 1 else 0.5)
            along = round(min(max(along, low), high), 3)
            points.append((across, along) if vertical else (along, across))
    return points


def lay_bumps(origin, die, straps, pitch, half_pad, step):
    """Bumps whose centre lies on the die, each as (rail, x, y, points); the bump at the origin is VDD."""
    # Bumps centred off the die are left out even where their pads reach the straps, to stay on the safe side
    x_low, y_low, x_high, y_high = die
    first_column = math.ceil((x_low - origin[0]) / pitch - 1e-9)
    first_row = math.ceil((y_low - origin[1]) / pitch - 1e-9)
    bumps = []
    column = first_column
    while origin[0] + column * pitch <= x_high + 1e-9:
        row = first_row
        while origin[1] + row * pitch <= y_high + 1e-9:
            x = round(origin[0] + column * pitch, 3)
            y = round(origin[1] + row * pitch, 3)
            rail = RAILS[(column + row) % 2]
            bumps.append((rail, x, y, feed_points(x, y, straps[rail], half_pad, step)))
            row += 1
        column += 1
    return bumps


def core_samples(core, sample):
    x_low, y_low, x_high, y_high = core
    xs = numpy.arange(x_low, x_high + 1e-9, sample)
    ys = numpy.arange(y_low, y_high + 1e-9, sample)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    return numpy.stack([grid_x.ravel(), grid_y.ravel()], axis=1)


def farthest_gap(points, samples):
    """Largest distance from a point of the core to its nearest feed point."""
    if not points:
        return math.inf
    offsets = samples[:, None, :] - numpy.array(points)[None, :, :]
    return float(numpy.sqrt((offsets ** 2).sum(axis=2).min(axis=1).max()))


def rail_figures(bumps, rail):
    fed = [bump for bump in bumps if bump[0] == rail and bump[3]]
    return len(fed), sum(len(bump[3]) for bump in fed)


def worst_origin(die, core, straps, pitch, half_pad, step, point_step):
    """Origin that leaves the weaker rail with the fewest fed bumps, then points, then the widest gap."""
    # Search over two pitches in x and one in y, over which the checkerboard repeats with VDD at the origin
    counted = []
    for row in range(int(round(pitch / step))):
        for column in range(int(round(2 * pitch / step))):
            origin = (die[0] + column * step, die[1] + row * step)
            bumps = lay_bumps(origin, die, straps, pitch, half_pad, point_step)
            counted.append((min(rail_figures(bumps, rail) for rail in RAILS), origin, bumps))
    fewest = min(counts for counts, _, _ in counted)

    # Break ties by the widest gap between feed points of the weaker rail
    samples = core_samples(core, 4.0)
    best_gap, best_origin = -1.0, None
    for counts, origin, bumps in counted:
        if counts != fewest:
            continue
        gap = max(farthest_gap([point for bump in bumps if bump[0] == rail for point in bump[3]], samples)
                  for rail in RAILS if rail_figures(bumps, rail) == counts)
        if gap > best_gap + 1e-9:
            best_gap, best_origin = gap, origin
    return best_origin, best_gap


def write_sources(path, database_path, layer, origin, bumps, pitch, pad):
    lines = [
        "# Generated by scripts/power_sources.py; do not edit, run make power-sources instead",
        f"# Database {database_path}",
        f"# {pad:g} um bumps on a {pitch:g} um checkerboard, VDD bump at x {origin[0]:.3f} y {origin[1]:.3f} um",
        "",
        "[power]",
    ]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        for bump_rail, x, y, points in bumps:
            if bump_rail != rail:
                continue
            for px, py in points:
                lines.append(f'  ["{layer}", {px:.3f}, {py:.3f}],  # bump at {x:.3f} {y:.3f}')
        lines.append("]")
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    arguments = parse_arguments()

    # Read the grid
    print(f"Reading {arguments.db}")
    if not os.path.isfile(arguments.db):
        fail(f"no database {arguments.db}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    core_box = block.getCoreArea()
    die = tuple(value / dbu for value in (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax()))
    core = tuple(value / dbu for value in (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax()))
    straps = read_straps(block, arguments.layer)
    print(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          + ", ".join(f"{len(straps[rail])} {arguments.layer} straps on {rail}" for rail in RAILS))

    # Place the bump grid
    half_pad = arguments.pad / 2
    if arguments.origin:
        origin = (die[0] + arguments.origin[0], die[1] + arguments.origin[1])
        print(f"Bump grid origin fixed at x {origin[0]:.3f} y {origin[1]:.3f} um")
    else:
        print(f"Searching the bump grid origin in steps of {arguments.step:g} um")
        origin, gap = worst_origin(die, core, straps, arguments.pitch, half_pad, arguments.step, arguments.point_step)
        print(f"Worst-case origin at x {origin[0]:.3f} y {origin[1]:.3f} um, "
              f"core points up to {gap:.1f} um from the nearest feed of their rail")
    bumps = lay_bumps(origin, die, straps, arguments.pitch, half_pad, arguments.point_step)

    # Report each rail
    print(f"{'rail':6}{'bumps':>7}{'fed':>6}{'unfed':>7}{'points':>8}")
    for rail in RAILS:
        total = sum(1 for bump in bumps if bump[0] == rail)
        fed, points = rail_figures(bumps, rail)
        print(f"{rail:6}{total:7}{fed:6}{total - fed:7}{points:8}")
        if fed == 0:
            fail(f"no bump feeds {rail}")
    for rail, x, y, points in bumps:
        if not points:
            print(f"Bump {rail} at {x:.3f} {y:.3f} covers no {rail} strap and gets no point")

    write_sources(arguments.out, arguments.db, arguments.layer, origin, bumps, arguments.pitch, arguments.pad)
    print(f"Wrote {arguments.out}")
    finish(0)


main()
