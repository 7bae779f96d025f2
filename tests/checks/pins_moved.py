# Deliberate bad input: a west pin one track higher and an APB pin at another x
# expect: FAIL  west s_axis_tdata\[5\]

import os

import odb

database = odb.read_db(odb.dbDatabase.create(), os.environ["BAD_INPUT_FROM"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
track = int(round(0.048 * dbu))


def move_pin(name, dx, dy):
    """Redraw the pin of a port shifted by dx, dy in database units."""
    bterm = block.findBTerm(name)
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    x0, y0, x1, y1 = box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy
    odb.dbBPin.destroy(pin)
    moved = odb.dbBPin.create(bterm)
    odb.dbBox.create(moved, layer, x0, y0, x1, y1)
    moved.setPlacementStatus("FIRM")
    print(f"Moved {name} by {dx / dbu:.3f} {dy / dbu:.3f} um to {layer.getName()} ({x0 / dbu:.3f} {y0 / dbu:.3f})")


# Move one west pin up by a track
move_pin("s_axis_tdata[5]", 0, track)

# Move one north pin east by four tracks, short of its neighbour
move_pin("paddr[3]", 4 * track, 0)

odb.write_db(database, os.environ["BAD_INPUT_TO"])
