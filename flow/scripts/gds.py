# Run as: klayout -n sg13g2 -zz -r gds.py -rd def_file=FILE -rd output=FILE
import os
import time

import pya

PDK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
REF = os.path.join(PDK, "libs.ref")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]
TOP = "madiun"

LEFS = [
    f"{REF}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{REF}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{REF}/sg13g2_io/lef/sg13g2_io.lef",
    f"{PLATFORM}/lef/bondpad_70x70.lef",
] + [f"{REF}/sg13g2_sram/lef/{name}.lef" for name in SRAMS]

LAYOUTS = [
    f"{REF}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{REF}/sg13g2_io/gds/sg13g2_io.gds",
    f"{PLATFORM}/gds/bondpad_70x70.gds",
] + [f"{REF}/sg13g2_sram/gds/{name}.gds" for name in SRAMS]

# Metal fill per layer: GDS layer, keep-out from the layer's own shapes,
# passes of (width, height, spacing) and whether the SRAMs block the layer.
# A square keeps half its spacing inside its footprint, so on Metal1 to
# Metal5 it stands 0.21 + 0.21 um from any wire (MFil.c). The first pass
# sets the density of open ground, which stays under the 75% that MFil.k
# allows in any window.
METAL_FILL = {
    "Metal1": (8, 0.21, [(3.5, 3.5, 0.8), (3.0, 1.0, 0.42), (1.0, 1.0, 0.42)], True),
    "Metal2": (10, 0.21, [(4.0, 4.0, 0.7), (1.0, 3.0, 0.42), (1.0, 1.0, 0.42)], True),
    "Metal3": (30, 0.21, [(3.0, 3.0, 1.0), (3.0, 1.0, 0.42), (1.0, 1.0, 0.42)], True),
    "Metal4": (50, 0.21, [(3.0, 3.0, 1.0), (1.0, 3.0, 0.42), (1.0, 1.0, 0.42)], True),
    "Metal5": (67, 0.21, [(3.0, 3.0, 1.4), (3.0, 1.0, 0.42), (1.0, 1.0, 0.42)], False),
    "TopMetal1": (126, 1.5, [(5.0, 10.0, 3.05)], False),
    "TopMetal2": (134, 1.5, [(5.0, 10.0, 3.05)], False),
}

# Activ and GatPoly fill: passes of (Activ square, GatPoly bar height,
# spacing between squares). The bar crosses the square with 0.2 um to
# spare at each end (GFil.j), as in the kit's own fill, so a spacing of
# 1.2 um or more keeps the bars 0.8 um apart (GFil.c).
DEVICE_FILL = [(4.0, 3.0, 1.6), (2.0, 1.0, 1.2)]
GATPOLY_END = 0.2

# A bar ends at least 0.4 um inside its footprint, and footprints keep
# 0.7 um from every cell outline, which makes the 1.1 um of AFil.c, AFil.d,
# GFil.d and GFil.e to the cells' layers. The seal ring's Activ wants 4.9 um.
DEVICE_KEEPOUT = 0.7
SEAL_SPACE = 4.9
FILL_DATATYPE = 22
PAD_CELLS = ["sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"]

started = time.time()


def note(text):
    print(f"[gds {time.time() - started:6.0f} s] {text}", flush=True)


def um(value):
    return int(round(value * 1000))


# STREAM
# The DEF brings the wiring and the placement. Each cell then takes its
# layout from the kit's stream files, and only the top cell's tree is kept.
tech = pya.Technology()
tech.load(os.path.join(PLATFORM, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(PLATFORM, "sg13g2.map")
options.lefdef_config.lef_files = LEFS
options.lefdef_config.read_lef_with_def = False

merged = pya.Layout()
merged.read(def_file, options)
top_index = merged.cell(TOP).cell_index()
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in LAYOUTS:
    merged.read(path)
note(f"streamed {def_file}")

layout = pya.Layout()
layout.dbu = merged.dbu
top = layout.create_cell(TOP)
top.copy_tree(merged.cell(TOP))
merged = None

# The SRAM layouts carry a few empty placeholder cells of their bit kit
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_")]
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(empty))}")

# SEAL RING
# The kit's script adds its seal ring to the top cell of a stream file, so
# the layout makes one round trip through a scratch file.
die = top.bbox()
die_box = pya.Box(0, 0, die.right, die.top)
scratch = output + ".unsealed.gds"
sealed = output + ".sealed.gds"
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(scratch, save)
seal_script = os.path.join(PDK, "libs.tech/klayout/tech/scripts/sealring.py")
exec(compile(open(seal_script).read(), seal_script, "exec"), {
    "__name__": "sealring",
    "width": die_box.width() * layout.dbu,
    "height": die_box.height() * layout.dbu,
    "input": scratch,
    "output": sealed,
    "offset_x": 0.0,
    "offset_y": 0.0,
})
layout = pya.Layout()
layout.read(sealed)
top = layout.cell(TOP)
os.remove(scratch)
os.remove(sealed)
note("seal ring added")


# FILL
def layer(number, datatype=0):
    return layout.layer(number, datatype)


def matches(cell, names):
    return any(cell.name.startswith(name) for name in names)


# Shapes of a layer outside the SRAMs and pads, which are blocked whole
def flat(number, datatypes=(0, 2)):
    skipped = [cell.cell_index() for cell in layout.each_cell() if matches(cell, SRAMS + PAD_CELLS)]
    region = pya.Region()
    for datatype in datatypes:
        shapes = top.begin_shapes_rec(layer(number, datatype))
        shapes.unselect_cells(skipped)
        region += pya.Region(shapes)
    return region


# The seal ring is an instance of the top cell too, but no cell
def instance_boxes(names=None):
    region = pya.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if matches(cell, ["VIA_", "sealring"]):
            continue
        if names is None or matches(cell, names):
            region.insert(instance.bbox())
    return region.merged()


# Fill patterns are placed as instances in a holder cell, whose shapes go
# flat into the top cell at the end. Each pass fills what the pass before
# left, and its shapes keep half the pass's spacing to the footprint edge.
holder = layout.create_cell("fill_holder")


def fill_pass(region, cell, footprint):
    remaining = pya.Region()
    holder.fill_region(region, cell.cell_index(), footprint, None, remaining)
    return remaining


seal = pya.Region(top.begin_shapes_rec(layer(39, 0)))
inside = seal.holes().merged()
if inside.is_empty():
    raise RuntimeError("no seal ring to fill inside")
pads = instance_boxes(PAD_CELLS)
srams = instance_boxes(SRAMS)
cells = instance_boxes()

for name, (number, keepout, passes, sram_block) in METAL_FILL.items():
    blocked = (flat(number) + pads).sized(um(keepout))
    if sram_block:
        blocked += srams.sized(um(keepout))
    region = inside - blocked
    for width, height, space in passes:
        cell = layout.create_cell(f"fill_{number}_{width}x{height}")
        margin = um(space / 2)
        square = pya.Box(margin, margin, margin + um(width), margin + um(height))
        cell.shapes(layer(number, FILL_DATATYPE)).insert(square)
        region = fill_pass(region, cell, pya.Box(0, 0, um(width + space), um(height + space)))
    note(f"{name} filled")

# Activ and GatPoly fill goes only where no cell stands
region = inside.sized(-um(SEAL_SPACE)) - cells.sized(um(DEVICE_KEEPOUT))
for activ, bar, space in DEVICE_FILL:
    cell = layout.create_cell(f"fill_device_{activ}")
    pitch = activ + space
    low = space / 2
    high = pitch - space / 2
    cell.shapes(layer(1, FILL_DATATYPE)).insert(pya.Box(um(low), um(low), um(high), um(high)))
    cell.shapes(layer(5, FILL_DATATYPE)).insert(pya.Box(um(low - GATPOLY_END), um((pitch - bar) / 2),
                                                      um(high + GATPOLY_END), um((pitch + bar) / 2)))
    region = fill_pass(region, cell, pya.Box(0, 0, um(pitch), um(pitch)))
note("Activ and GatPoly filled")

# Fill shapes go flat into the top cell, beside the design's own shapes.
# The share of the die printed here is the fill's alone.
for name, number in [("Activ", 1), ("GatPoly", 5)] + [(name, spec[0]) for name, spec in METAL_FILL.items()]:
    fill_layer = layer(number, FILL_DATATYPE)
    shapes = pya.Region(holder.begin_shapes_rec(fill_layer))
    top.shapes(fill_layer).insert(shapes)
    note(f"{name}: {shapes.count()} fill shapes, {100.0 * shapes.area() / die_box.area():.1f}% of the die")
for cell in list(layout.each_cell()):
    if cell.name.startswith("fill_"):
        layout.delete_cell(cell.cell_index())

layout.write(output, save)
note(f"wrote {output}")
