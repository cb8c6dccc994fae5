import os
import re

import klayout.db as db
import klayout.lay as lay

# INPUTS
gds_path = os.environ["PICTURE_GDS"]
def_path = os.environ["PICTURE_DEF"]
lef_paths = os.environ["PICTURE_LEFS"].split()
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))
# A list of marked cells, one "CLASS NAME MASTER" a line. An ECO's list marks the cells "added" (green)
# at their places in the DEF and those "removed" (purple) at their places in the start DEF. A
# release's list marks "hold" cells (green), macro "clock_gate" cells (purple) and output
# registers placed at their pins, "port_register" (orange), all in the DEF. A scan ECO's list also
# marks the flops swapped to their scan twins, "scan_twin" (blue).
changes_path = os.environ.get("PICTURE_CHANGES", "")
start_def_path = os.environ.get("PICTURE_START_DEF", "")

# MACRO SIZES
sizes = {}
for lef_path in lef_paths:
    macro = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# ROWS AND MACROS FROM THE DEF
units = 1000.0
rows = db.Region()
macros = db.Region()
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
row_line = re.compile(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
die = None
with open(def_path) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(*numbers[:4])
        elif line.startswith("ROW"):
            match = row_line.match(line)
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            rows.insert(db.Box(x, y, x + count * step, y + int(0.27 * units)))
        else:
            match = component.match(line)
            if match and match.group(2) in sizes:
                x, y = int(match.group(3)), int(match.group(4))
                macro_width, macro_height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    macro_width, macro_height = macro_height, macro_width
                macros.insert(db.Box(x, y, x + int(macro_width * units), y + int(macro_height * units)))

# CHANGED CELLS
def cell_marks(path, names):
    marks = db.Region()
    half = int(1.2 * units)
    with open(path) as def_file:
        for line in def_file:
            match = component.match(line)
            if match and match.group(1) in names:
                x, y = int(match.group(3)), int(match.group(4))
                marks.insert(db.Box(x - half, y - half, x + half, y + half))
    return marks


# Class: (layer, frame colour, fill colour, from the start DEF)
MARK_CLASSES = {
    "removed": (6, 0x8000a0, 0xc040e0, True),
    "added": (7, 0x008000, 0x20c020, False),
    "clock_gate": (8, 0x8000a0, 0xc040e0, False),
    "hold": (9, 0x008000, 0x20c020, False),
    "port_register": (10, 0xc06000, 0xf09030, False),
    "scan_twin": (11, 0x0040c0, 0x3080f0, False),
}
marked = {}
if changes_path:
    names = {}
    for number, line in enumerate(open(changes_path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 2 or words[0] not in MARK_CLASSES:
            raise SystemExit("layout_picture: line %d of %s is not 'CLASS NAME MASTER' with a class of %s"
                             % (number, changes_path, ", ".join(MARK_CLASSES)))
        names.setdefault(words[0], set()).add(words[1])
    for mark_class, cells in names.items():
        from_start = MARK_CLASSES[mark_class][3]
        marked[mark_class] = cell_marks(start_def_path if from_start else def_path, cells)
        print("layout_picture: %d %s cells marked" % (marked[mark_class].count(), mark_class))
        if marked[mark_class].count() != len(cells):
            raise SystemExit("layout_picture: a %s cell was not found in its DEF" % mark_class)

# GRID FROM THE GDS
# M8 and M9 carry only the supply mesh, so every shape on them is drawn.
source = db.Layout()
source.read(gds_path)
scale = source.dbu * units
mesh = {}
for metal, number in (("M8", 80), ("M9", 90)):
    index = source.find_layer(number, 0)
    region = db.Region(source.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
    mesh[metal] = region.transformed(db.ICplxTrans(scale))

# PICTURE LAYOUT
picture = db.Layout()
picture.dbu = 1.0 / units
top = picture.create_cell("picture")
# Each layer is drawn over the ones before it.
layers = [
    ("rows", 1, rows - macros, 0xe8dcc0, 0xf4ecd8, 0),
    ("macros", 2, macros, 0x606878, 0x8890a0, 0),
    ("M8", 3, mesh["M8"], 0x3060c0, 0x3060c0, 2),
    ("M9", 4, mesh["M9"], 0xd04040, 0xd04040, 2),
    ("outlines", 5, macros + db.Region(die), 0x000000, 0xffffff, 1),
]
for mark_class, region in marked.items():
    number, frame, fill, _ = MARK_CLASSES[mark_class]
    layers.append((mark_class, number, region, frame, fill, 0))
for name, number, region, frame, fill, dither in layers:
    index = picture.layer(number, 0, name)
    top.shapes(index).insert(region)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, number, region, frame, fill, dither in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 2 if name == "outlines" or name in MARK_CLASSES else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die.left / units - 2, die.bottom / units - 2, die.right / units + 2, die.top / units + 2))
height = int(width * (die.height() + 4 * units) / (die.width() + 4 * units))
view.save_image(png_path, width, height)
