# Pad pair layout

import os

import klayout.db as db


# KLayout ends a script that calls sys.exit with a message with exit status 0 and prints nothing, so a
# failure raises an error, which ends it with status 1 and the message.
def fail(message):
    raise RuntimeError(message)

output = globals().get("out")
if not output:
    fail("pad_pairs: missing -rd out=...")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "gds")

# Pairs as they meet along a row, the first pad below or west of the second
pairs = [("In", "In"), ("In", "Out30mA"), ("Out30mA", "In"), ("Out30mA", "Out30mA"),
         ("In", "Vdd"), ("Out30mA", "Vdd"), ("Vdd", "Vss"), ("Vss", "IOVdd"), ("IOVdd", "IOVss"),
         ("IOVss", "Out30mA"), ("Vdd", "Vdd"), ("IOVss", "IOVss")]

layout = db.Layout()
layout.dbu = 0.001
layout.read(os.path.join(platform, "sg13g2_io.gds"))
layout.read(os.path.join(platform, "bondpad_70x70.gds"))
top = layout.create_cell("pad_pairs")


def place(name, x):
    top.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans(round(x * 1000), 0)))


def place_pad(kind, x):
    place(f"sg13g2_IOPad{kind}", x)
    top.insert(db.CellInstArray(layout.cell("bondpad_70x70").cell_index(), db.Trans(round((x + 5) * 1000), -70000)))


# Place each pair abutted and with a 1 um filler, 200 um apart
x = 0.0
for gap in (0, 1):
    for first, second in pairs:
        place_pad(first, x)
        if gap:
            place("sg13g2_Filler200", x + 80)
        place_pad(second, x + 80 + gap)
        print(f"pad_pairs: {first}-{second} gap {gap} um at x {x:.0f} to {x + 200:.0f}")
        x += 200.0

# Place a corner with a pad on its east edge
for kind in ("Vdd", "IOVss", "In"):
    place("sg13g2_Corner", x)
    place_pad(kind, x + 180)
    print(f"pad_pairs: Corner-{kind} gap 0 um at x {x:.0f} to {x + 320:.0f}")
    x += 320.0

layout.write(output)
print(f"pad_pairs: wrote {output}")
