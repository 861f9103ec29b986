# Seal ring clearance bad layout

import sys

import klayout.db as db

output = globals().get("out") or (sys.argv[1] if len(sys.argv) > 1 else None)
if not output:
    sys.exit("seal_clearance_bad: missing the output path")

# Draw a 400 um die with a seal ring 4.2 um wide from 32.2 um
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("seal_clearance_bad")
seal = db.Region(db.Box(32200, 32200, 367800, 367800)) - db.Region(db.Box(36400, 36400, 363600, 363600))
top.shapes(layout.layer(39, 0)).insert(seal)

# Open a pad 5 um inside the seal ring, and put active area 3 um inside it
top.shapes(layout.layer(9, 0)).insert(db.Box(41400, 100000, 101400, 160000))
top.shapes(layout.layer(1, 0)).insert(db.Box(39400, 200000, 45000, 210000))
layout.write(output)
print(f"seal_clearance_bad: wrote {output}")
