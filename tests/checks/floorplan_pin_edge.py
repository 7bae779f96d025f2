# Deliberate bad input: a stream input pin on the east edge
# expect: FAIL  pin sides: s_axis_tvalid not on the west edge

import os

import odb

database = odb.read_db(odb.dbDatabase.create(), os.environ["BAD_INPUT_FROM"])
block = database.getChip().getBlock()
die = block.getDieArea()

# Take the pin of s_axis_tvalid off the west edge
bterm = block.findBTerm("s_axis_tvalid")
pin = bterm.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
depth = box.xMax() - box.xMin()
low, high = box.yMin(), box.yMax()
odb.dbBPin.destroy(pin)

# Put the same shape on the east edge at the same height
moved = odb.dbBPin.create(bterm)
odb.dbBox.create(moved, layer, die.xMax() - depth, low, die.xMax(), high)
moved.setPlacementStatus("FIRM")
print(f"Moved s_axis_tvalid to the east edge at y {low / block.getDbUnitsPerMicron():.3f} um")

odb.write_db(database, os.environ["BAD_INPUT_TO"])
