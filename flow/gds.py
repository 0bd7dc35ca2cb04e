# ==========================================================================
# gds.py  Final GDS of polcalock with seal ring and fill
# ==========================================================================

import re
import time

import pya

start = time.time()


# KLayout ends with status 0 on sys.exit with a message, so faults raise.
def fail(text):
    raise RuntimeError(text)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"gds.py needs -rd {name}=...")
    return value


def log(text):
    print(f"[{time.time() - start:6.1f} s] {text}", flush=True)


def_file   = setting("def_file")
gds_file   = setting("gds_file")
lyt_file   = setting("lyt_file")
map_file   = setting("map_file")
lef_files  = setting("lef_files").split()
cell_files = setting("cell_files").split()
tile_size  = float(setting("tile_size", "200"))

# ==========================================================================
# Layers and fill rules
# ==========================================================================

# GDS numbers of the drawing layers
ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, NBULAY = 1, 5, 6, 7, 14, 31, 32
EDGESEAL, NO_FILL = 39, 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, BOUNDARY, FILLER, NOFILL, SLIT = 0, 2, 4, 22, 23, 24

# Front-end fill: a GatPoly square over a smaller Activ square, so both
# layers gain density from the same free area. The GatPoly square overlaps
# the Activ square by 0.2 um on every side (GFil.j asks 0.18).
FRONT_POLY       = 4.8
FRONT_ACTIV      = 4.4
FRONT_GAP        = 0.9
FRONT_CELL_SPACE = 1.5
SEAL_SPACE       = 5.0

# Metal fill by passes, each filling what the ones before leave: width,
# height and gap between shapes, in um. The strips of 2 um fit between the
# Metal1 rails of filler cells, and the thin strips run along each layer's
# routing direction, between the routes. TopMetal fill keeps 3.05 um from
# drawn TopMetal, since exactly 3.0 (TM1Fil.c) fails on grid rounding, and
# stays sparse because the grid makes TopMetal1 dense already.
ROWS       = [(4.0, 4.0, 1.2), (4.0, 2.0, 1.0), (2.0, 4.0, 1.0), (1.2, 1.2, 1.0)]
HORIZONTAL = [(4.0, 4.0, 1.2), (4.0, 2.0, 1.0), (5.0, 1.0, 0.8), (2.0, 4.0, 1.0), (1.2, 1.2, 1.0)]
VERTICAL   = [(4.0, 4.0, 1.2), (2.0, 4.0, 1.0), (1.0, 5.0, 0.8), (4.0, 2.0, 1.0), (1.2, 1.2, 1.0)]
TOP        = [(5.0, 5.0, 5.0)]
METAL_FILL = [
    # layer       space  passes
    ("Metal1",    0.5,   ROWS),
    ("Metal2",    0.5,   VERTICAL),
    ("Metal3",    0.5,   HORIZONTAL),
    ("Metal4",    0.5,   VERTICAL),
    ("Metal5",    0.5,   HORIZONTAL),
    ("TopMetal1", 3.05,  TOP),
    ("TopMetal2", 3.05,  TOP),
]

# ==========================================================================
# Stream the DEF
# ==========================================================================

# The LEF and map files are given by their whole paths. Relative ones are
# looked up beside the DEF, and a LEF that is not found there drops its
# vias with a warning only.
technology = pya.Technology()
technology.load(lyt_file)
def_options = technology.load_layout_options
lefdef = def_options.lefdef_config
# The platform's map puts pins on the drawing layers as well as on the pin
# layers, so the decks see them as metal without a copy.
lefdef.map_file = map_file
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
# Cells stay empty until their GDS is read
lefdef.macro_resolution_mode = 2

merged = pya.Layout()
merged.read(def_file, def_options)
dbu = merged.dbu


def um(value):
    return int(round(value / dbu))


def_text = open(def_file).read()
top_name = re.search(r"^DESIGN\s+(\S+)\s*;", def_text, re.M)[1]
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1])
corners = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text).groups()]
die = pya.Box(*[um(value / units) for value in corners])
die_width, die_height = die.width() * dbu, die.height() * dbu

design = merged.cell(top_name)
masters = {merged.cell(instance.cell_index).name for instance in design.each_inst()}
log(f"read {def_file}: {len(masters)} cells")

# ==========================================================================
# Cell layouts
# ==========================================================================

# Libraries share some cells (the SRAMs' bit cells). Each such cell must be
# the same in all of them, since only its first copy is kept.
seen = {}
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        box = cell.bbox().to_s()
        if seen.setdefault(cell.name, (path, box))[1] != box:
            fail(f"cell {cell.name} differs between {seen[cell.name][0]} and {path}")

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_files:
    merged.read(path, gds_options)

missing = sorted(name for name in masters if merged.cell(name).is_ghost_cell() or merged.cell(name).is_empty())
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# The top cell alone, without the libraries' other cells
layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell(top_name)
top.copy_tree(design)
merged = None
log(f"merged {len(cell_files)} libraries, {layout.cells()} cells")


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(number, datatype, skip=()):
    """Shapes of a layer in the whole layout, except inside the cells in skip."""
    shapes = top.begin_shapes_rec(layer(number, datatype))
    if skip:
        shapes.unselect_cells(list(skip))
    region = pya.Region()
    region.insert(shapes)
    return region


# ==========================================================================
# Seal ring
# ==========================================================================

# The kit's sealring.py swaps the sides of a die that is not square: it
# gives the width to the PCell's w, which is the Y side. The PCell is
# placed here with l along X and w along Y.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the PCell library SG13_dev is missing: run klayout -n sg13g2 with KLAYOUT_PATH set")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
seal_cell = layout.add_pcell_variant(library, declaration.id(), {
    "l": f"{die_width - 2 * edge_box:.3f}u",
    "w": f"{die_height - 2 * edge_box:.3f}u",
})
top.insert(pya.CellInstArray(seal_cell, pya.Trans(die.left, die.bottom))).flatten()
layout.delete_cell(seal_cell)
seal_box = pya.Region(top.shapes(layer(EDGESEAL, BOUNDARY))).bbox()
if seal_box != die:
    fail(f"the seal ring's boundary {seal_box} is not the die {die}")
inside = pya.Region(top.shapes(layer(EDGESEAL, DRAWING))).holes()
if inside.is_empty():
    fail("the seal ring has no inside")
log(f"seal ring {die_width:.1f} x {die_height:.1f} um")

# ==========================================================================
# Outlines
# ==========================================================================

# Standard cells are one row high. Every other cell (macros, pads, corners,
# pad fillers and bond pads) is a block, whose inside is not known shape by
# shape.
sites = {}
for path in lef_files:
    for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        if size:
            sites[name] = (float(size[1]), float(size[2]))
rows = pya.Region()
row_height = 0
for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", def_text, re.M):
    x, y, length = um(int(x) / units), um(int(y) / units), um(int(count) * int(step) / units)
    row_height = um(sites[site][1])
    rows.insert(pya.Box(x, y, x + length, y + row_height))

# Every cell, and every row, which filler cells fill after routing, is kept
# free of front-end fill.
outlines = pya.Region()
blocks = set()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if cell.bbox().height() > 2 * row_height:
        blocks.add(instance.cell_index)
outlines = (outlines + rows).merged()
log(f"{len(blocks)} block cells, rows {rows.area() * dbu * dbu / 1e6:.2f} mm2")

# ==========================================================================
# Fill
# ==========================================================================

# A pass steps one pattern cell over the free area. The first pass runs in
# tiles on one grid whose lines hold the tiles' edges, so nothing is lost
# at them, and later passes fill what is left on a grid of each piece's
# own. Each shape is then checked against the others and the drawn layers
# once more, since two pieces that touch at a corner can bring two shapes
# too close. The shapes go into the top cell itself.
scratch = layout.create_cell("fill_scratch")


def pattern(name, shapes):
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layer(number, FILLER)).insert(box)
    return cell


def fill(free, cell, width, height, gap, first):
    step_x, step_y = um(width + gap), um(height + gap)
    box = pya.Box(0, 0, um(width), um(height))
    if not first:
        scratch.fill_region(free, cell.cell_index(), box, pya.Vector(step_x, 0), pya.Vector(0, step_y),
                            None, None, pya.Vector(0, 0), None)
        return
    origin = pya.Point(die.left, die.bottom)
    tile_x = step_x * max(1, int(tile_size / (width + gap)))
    tile_y = step_y * max(1, int(tile_size / (height + gap)))
    for x in range(die.left, die.right, tile_x):
        for y in range(die.bottom, die.top, tile_y):
            part = free & pya.Region(pya.Box(x, y, x + tile_x, y + tile_y))
            if not part.is_empty():
                scratch.fill_region(part, cell.cell_index(), box, pya.Vector(step_x, 0), pya.Vector(0, step_y),
                                    origin, None, pya.Vector(0, 0), None)


def placed(number):
    shapes = pya.Region()
    shapes.insert(scratch.begin_shapes_rec(layer(number, FILLER)))
    shapes.merged_semantics = False
    return shapes


def place(number, gap, keepout, space):
    """Moves the layer's fill into the top cell, less shapes too close to others."""
    shapes = placed(number)
    faults = shapes.space_check(um(gap) - 1).polygons(1) + shapes.separation_check(keepout, um(space) - 1).polygons(1)
    dropped = shapes.interacting(faults)
    if not dropped.is_empty():
        shapes = shapes - dropped
        shapes.merged_semantics = False
    top.shapes(layer(number, FILLER)).insert(shapes)
    return shapes.area() * dbu * dbu / 1e6, dropped.count()


# Front end: free of cells, rows and drawn front-end layers
front_keepout = outlines.dup()
for number in (ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, NBULAY):
    front_keepout += pya.Region(top.shapes(layer(number, DRAWING)))
front_free = inside.sized(-um(SEAL_SPACE)) - front_keepout.sized(um(FRONT_CELL_SPACE))
front_free -= flat(ACTIV, NOFILL) + flat(GATPOLY, NOFILL) + flat(NO_FILL, DRAWING)
inset = um((FRONT_POLY - FRONT_ACTIV) / 2)
front_cell = pattern("fill_front", [
    (GATPOLY, pya.Box(0, 0, um(FRONT_POLY), um(FRONT_POLY))),
    (ACTIV, pya.Box(inset, inset, um(FRONT_POLY) - inset, um(FRONT_POLY) - inset)),
])
fill(front_free, front_cell, FRONT_POLY, FRONT_POLY, FRONT_GAP, True)
for number, name in ((GATPOLY, "GatPoly"), (ACTIV, "Activ")):
    area, dropped = place(number, FRONT_GAP, front_keepout, FRONT_CELL_SPACE)
    log(f"{name} fill: {area:.2f} mm2, {dropped} shapes dropped")
scratch.clear()

# Metals: free of drawn metal, and of every block that has the layer
for name, space, passes in METAL_FILL:
    number = METALS[name]
    blocked = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index in blocks and not layout.cell(instance.cell_index).bbox_per_layer(layer(number, DRAWING)).empty():
            blocked.insert(instance.bbox())
    keepout = flat(number, DRAWING, blocks) + flat(number, PIN, blocks) + blocked
    free = inside.sized(-um(SEAL_SPACE)) - keepout.sized(um(space))
    free -= flat(number, NOFILL) + flat(number, SLIT) + flat(NO_FILL, DRAWING)
    for index, (width, height, gap) in enumerate(passes):
        cell = pattern(f"fill_{name}_{index}", [(number, pya.Box(0, 0, um(width), um(height)))])
        fill(free, cell, width, height, gap, index == 0)
        free -= placed(number).sized(um(gap))
    area, dropped = place(number, min(gap for _, _, gap in passes), keepout, space)
    scratch.clear()
    log(f"{name} fill: {area:.2f} mm2, {dropped} shapes dropped")

for cell in [cell for cell in layout.each_cell() if cell.name.startswith("fill_")]:
    layout.delete_cell(cell.cell_index())
layout.cleanup()

# ==========================================================================
# Write
# ==========================================================================

if [cell.name for cell in layout.top_cells()] != [top_name]:
    fail(f"the GDS has the top cells {' '.join(cell.name for cell in layout.top_cells())}")
if not top.bbox().inside(die):
    fail(f"shapes reach {top.bbox()}, outside the die {die}")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(gds_file, options)
log(f"wrote {gds_file}: die {die_width:.1f} x {die_height:.1f} um")
