# GDS merge


import klayout.db as db


# KLayout ends a script that calls sys.exit with a message with exit status 0 and prints nothing, so a
# failure raises an error, which ends it with status 1 and the message.
def fail(message):
    raise RuntimeError(message)


def argument(name):
    value = globals().get(name)
    if not value:
        fail(f"gds: missing -rd {name}=...")
    return value


def_file = argument("def")
out_file = argument("out")
lef_files = argument("lefs").split()
cell_files = argument("cells").split()
map_file = argument("map")

# Read the routed design with the cells' own layouts
# The cells come from their GDS files alone, so no abstract shapes of the LEF reach the layout.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = map_file
config.macro_resolution_mode = 2
config.macro_layout_files = cell_files
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.read_lef_with_def = False
config.dbu = 0.001

layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Check that every cell has a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_")})
if empty:
    fail(f"gds: {len(empty)} cells have no layout, among them {', '.join(empty[:5])}")

# Write
layout.write(out_file)
print(f"gds: wrote {out_file} with top cell {top.name}, {layout.cells()} cells")
