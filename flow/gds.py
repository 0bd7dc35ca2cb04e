# ==========================================================================
# gds.py  Final GDS of polcalock with seal ring and fill
# ==========================================================================

import re
import sys
import time

import pya

start = time.time()


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"gds.py needs -rd {name}=...")
    return value


def um(value):
    return int(round(value / dbu))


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

# GDS numbers of drawing layers
ACTIV, GATPOLY, CONT, NSD, NWELL, NBULAY, PSD = 1, 5, 6, 7, 31, 32, 14
EDGESEAL, NOFILL_ALL = 39, 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24

# Front-end fill: a GatPoly square over a smaller Activ square, so both
# layers gain density from the same free area. The GatPoly square overlaps
# the Activ square by 0.2 um on every side (GFil.j asks 0.18).
FRONT_PITCH      = 5.7
FRONT_POLY       = 4.8
FRONT_ACTIV      = 4.4
FRONT_CELL_SPACE = 1.5
FRONT_SEAL_SPACE = 5.0

# Metal fill: layer, first square and pitch, second square and pitch for
# what the first leaves, and space to drawn metal. TopMetal fill keeps
# 3.05 um from drawn TopMetal, since exactly 3.0 (TM1Fil.c) fails on grid
# rounding.
METAL_FILL = [
    # layer        size  pitch  small  pitch  space
    ("Metal1",     4.0,  5.2,   1.2,   2.2,   0.8),
    ("Metal2",     4.0,  5.2,   1.2,   2.2,   0.8),
    ("Metal3",     4.0,  5.2,   1.2,   2.2,   0.8),
    ("Metal4",     4.0,  5.2,   1.2,   2.2,   0.8),
    ("Metal5",     4.0,  5.2,   1.2,   2.2,   0.8),
    ("TopMetal1",  5.0,  10.0,  None,  None,  3.05),
    ("TopMetal2",  5.0,  10.0,  None,  None,  3.05),
]
METAL_SEAL_SPACE = 5.0

# ==========================================================================
# Stream the DEF
# ==========================================================================

# The LEF and map paths are given whole, so nothing is looked up beside the
# DEF: a LEF that is not found there drops its vias with a warning only.
technology = pya.Technology()
technology.load(lyt_file)
def_options = technology.load_layout_options
lefdef = def_options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
# Cells stay empty until their GDS is read
lefdef.macro_resolution_mode = 2

merged = pya.Layout()
merged.read(def_file, def_options)
dbu = merged.dbu
top_name = re.search(r"^DESIGN\s+(\S+)\s*;", open(def_file).read(), re.M)[1]
design = merged.cell(top_name)
masters = {merged.cell(instance.cell_index).name for instance in design.each_inst()}
log(f"read {def_file}: {design.child_instances()} instances of {len(masters)} cells")

# ==========================================================================
# Merge the cells' layouts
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
            sys.exit(f"cell {cell.name} differs between {seen[cell.name][0]} and {path}")

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_files:
    merged.read(path, gds_options)

missing = sorted(name for name in masters if merged.cell(name).is_ghost_cell() or merged.cell(name).is_empty())
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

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
    return pya.Region(shapes)


die = top.bbox()
die_width, die_height = die.width() * dbu, die.height() * dbu

# ==========================================================================
# Seal ring
# ==========================================================================

# The kit's sealring.py swaps the two sides on a die that is not square:
# its width goes to the PCell's w, which is the Y side. The PCell is placed
# here with l along X and w along Y.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("the PCell library SG13_dev is missing: run klayout -n sg13g2 with KLAYOUT_PATH set")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
seal_cell = layout.add_pcell_variant(library, declaration.id(), {
    "l": f"{die_width - 2 * edge_box:.3f}u",
    "w": f"{die_height - 2 * edge_box:.3f}u",
})
top.insert(pya.CellInstArray(seal_cell, pya.Trans(die.left, die.bottom))).flatten()
layout.delete_cell(seal_cell)
seal_box = top.bbox_per_layer(layer(EDGESEAL, 4))
if seal_box != die:
    sys.exit(f"the seal ring's boundary {seal_box} is not the die {die}")
log(f"seal ring {die_width:.1f} x {die_height:.1f} um")

# Inside of the seal ring
seal = pya.Region(top.shapes(layer(EDGESEAL, DRAWING)))
inside = seal.holes()
if inside.is_empty():
    sys.exit("the seal ring has no inside")

# ==========================================================================
# Outlines
# ==========================================================================

# Every cell of the design, with the rows that filler cells take up after
# routing, is kept free of front-end fill.
outlines = pya.Region()
blocks = set()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if not (cell.name.startswith("sg13g2_") and layout.cell(instance.cell_index).bbox().height() < um(10)):
        blocks.add(instance.cell_index)

def_text = open(def_file).read()
sites = {}
for path in lef_files:
    for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        if size:
            sites[name] = (float(size[1]), float(size[2]))
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1])
rows = pya.Region()
for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", def_text, re.M):
    x, y = int(x) * 1000 // units, int(y) * 1000 // units
    rows.insert(pya.Box(x, y, x + int(count) * int(step) * 1000 // units, y + um(sites[site][1])))
outlines = (outlines + rows).merged()
log(f"{len(blocks)} macro and pad cells, rows {rows.area() * dbu * dbu / 1e6:.2f} mm2")

# ==========================================================================
# Fill
# ==========================================================================

# A fill pattern is one cell, stepped over the free area in tiles. The
# large squares share one grid whose lines hold the tiles' edges, so no
# square is lost at a tile edge. The small squares go into what the large
# ones leave, on a grid of each piece's own. Their cell's box reaches half
# their space beyond the square, so squares of two pieces keep that space.
# The patterns are flattened into the top cell at the end.
scratch = layout.create_cell("fill_scratch")


def pattern(name, shapes, size):
    cell = layout.create_cell(name)
    for number, datatype, inset in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.Box(um(inset), um(inset), um(size - inset), um(size - inset)))
    return cell


def fill(free, cell, size, pitch, margin=0.0, local=False):
    """Steps cell over free; returns free less the placed squares grown by margin."""
    step = um(pitch)
    halo = um((pitch - size) / 2) if local else 0
    box = pya.Box(-halo, -halo, um(size) + halo, um(size) + halo)
    origin = None if local else pya.Point(die.left, die.bottom)
    tile = step * max(1, int(tile_size / pitch))
    left = pya.Region()
    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            part = free & pya.Region(pya.Box(x, y, x + tile, y + tile))
            if part.is_empty():
                continue
            remaining = pya.Region()
            scratch.fill_region(part, cell.cell_index(), box, pya.Vector(step, 0), pya.Vector(0, step),
                                origin, remaining, pya.Vector(um(margin), um(margin)), None)
            left += remaining
    return left


def squares(cell):
    return sum(instance.size() for instance in scratch.each_inst() if instance.cell_index == cell.cell_index())


def mm2(count, size):
    return count * size * size / 1e6


# Front end: free of cells, rows and drawn front-end layers
front_keepout = outlines.sized(um(FRONT_CELL_SPACE))
for number in (ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, NBULAY):
    front_keepout += pya.Region(top.shapes(layer(number, DRAWING))).sized(um(FRONT_CELL_SPACE))
front_keepout += flat(ACTIV, NOFILL) + flat(GATPOLY, NOFILL) + flat(NOFILL_ALL, DRAWING)
front_free = inside.sized(-um(FRONT_SEAL_SPACE)) - front_keepout
inset = (FRONT_POLY - FRONT_ACTIV) / 2
front_cell = pattern("fill_front", [(GATPOLY, FILLER, 0.0), (ACTIV, FILLER, inset)], FRONT_POLY)
fill(front_free, front_cell, FRONT_POLY, FRONT_PITCH)
count = squares(front_cell)
log(f"front-end fill: {count} squares, GatPoly {mm2(count, FRONT_POLY):.2f} mm2, "
    f"Activ {mm2(count, FRONT_ACTIV):.2f} mm2")

# Metals: free of drawn metal, and of every macro and pad that has the
# layer, whose inside is not known shape by shape
for name, size, pitch, small, small_pitch, space in METAL_FILL:
    number = METALS[name]
    blocked = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index in blocks and not layout.cell(instance.cell_index).bbox_per_layer(layer(number, DRAWING)).empty():
            blocked.insert(instance.bbox())
    drawn = flat(number, DRAWING, blocks) + flat(number, PIN, blocks) + blocked
    keepout = drawn.sized(um(space)) + flat(number, NOFILL) + flat(number, SLIT) + flat(NOFILL_ALL, DRAWING)
    free = inside.sized(-um(METAL_SEAL_SPACE)) - keepout
    large = pattern(f"fill_{name}", [(number, FILLER, 0.0)], size)
    left = fill(free, large, size, pitch, margin=pitch - size)
    area = mm2(squares(large), size)
    if small:
        tiny = pattern(f"fill_{name}_small", [(number, FILLER, 0.0)], small)
        fill(left, tiny, small, small_pitch, local=True)
        area += mm2(squares(tiny), small)
    log(f"{name} fill: {area:.2f} mm2")

# Flatten the fill into the top cell
top.insert(pya.CellInstArray(scratch.cell_index(), pya.Trans())).flatten()
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("fill_")]:
    layout.delete_cell(cell.cell_index())
layout.cleanup()
if [cell.name for cell in layout.top_cells()] != [top_name]:
    sys.exit(f"the GDS has the top cells {' '.join(cell.name for cell in layout.top_cells())}")

# ==========================================================================
# Write
# ==========================================================================

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(gds_file, options)
log(f"wrote {gds_file}: die {die_width:.1f} x {die_height:.1f} um")
