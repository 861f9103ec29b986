# Stray wire for the pad-ring GDS comparison

import sys

import klayout.db as db

# Copy the change's GDS with one Metal2 wire, 0.2 um by 10 um, near the die's centre
# The core's centre lies far from the pad ring, where every swapped pad, delay cell and rerouted net
# of the change sits, so the wire is outside every region and the comparison must fail on it.
if len(sys.argv) != 3:
    sys.exit("pads_xor_stray: give the change's GDS and the output path")
source, output = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
metal2 = layout.layer(10, 0)
centre = top.bbox().center()

# Move the wire right a track at a time until it touches no Metal2, so it shows whole in the XOR
near = db.Box(centre.x - 1000, centre.y - 1000, centre.x + 200 * 480 + 1000, centre.y + 11000)
drawn = db.Region(top.begin_shapes_rec_overlapping(metal2, near))
for track in range(200):
    wire = db.Box(centre.x + track * 480, centre.y, centre.x + track * 480 + 200, centre.y + 10000)
    if drawn.interacting(db.Region(wire.enlarged(210, 210))).is_empty():
        break
else:
    sys.exit("pads_xor_stray: no free place for the wire near the centre")
top.shapes(metal2).insert(wire)
layout.write(output)
print(f"pads_xor_stray: wrote {output} with a stray Metal2 wire at {wire.to_dtype(layout.dbu)} um")
