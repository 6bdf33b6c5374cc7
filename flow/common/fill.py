# Metal fill from the kit's fill figures, written as boxes for the database:
#   klayout -b -rd input=GDS -rd design=NAME -rd settings=JSON -rd rules=KIT_JSON -rd out=TXT [-rd layer=NAME] -r fill.py
# With a layer named, only that layer is filled, so that layers can run side by side.
# The boxes go into the database as fill, so the DEF, the GDS streamed from it and the extraction all
# carry the same shapes.
import json
import sys

import pya

only_layer = globals().get("layer")
with open(settings) as handle:
    config = json.load(handle)
with open(rules) as handle:
    kit = json.load(handle)["drc_rules"]

layout = pya.Layout()
layout.read(input)
top = layout.cell(design)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Layer numbers of the kit's layer table
numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

# Fill figures by layer, from the kit's rules
# Metal1 to Metal5 take fill from 1 um (the extra rules' smallest fill width) to the kit's widest, at
# least the kit's fill space apart and the kit's space from any metal. TopMetal1 and TopMetal2 alike with
# their own figures. Each layer's passes go from large to small shapes, each into what the last left.
def figures(layer):
    if layer.startswith("TopMetal"):
        key = "TM1Fil" if layer == "TopMetal1" else "TM2Fil"
        return kit[f"{key}_a"], kit[f"{key}_a1"], kit[f"{key}_b"], kit[f"{key}_c"]
    return 1.0, kit["MFil_a2"], 0.42, kit["MFil_c"]


die = top.bbox()
if "outline" in config:
    die = pya.Box(*[um(value) for value in config["outline"]])
margin_of = config.get("edge_margin", {})

# Keep-outs by query: every instance of the named cells, on the layers given
keepouts = {}
for rule in config.get("keepout_cells", []):
    found = 0
    for instance in top.each_inst():
        if instance.cell.name != rule["cell"]:
            continue
        box = instance.bbox().enlarged(um(rule["margin"]), um(rule["margin"]))
        for name in rule["layers"]:
            keepouts.setdefault(name, pya.Region()).insert(box)
        found += 1
    print(f"fill: {found} instances of {rule['cell']} kept clear on {' '.join(rule['layers'])}")
    if found == 0:
        print(f"fill: no instance of {rule['cell']}")
        sys.exit(1)


# Lanes and bands repeat along one axis: "lanes" are kept clear, "bands" are the only places filled
def stripes(spec):
    region = pya.Region()
    axis = spec["axis"]
    low = die.left if axis == "x" else die.bottom
    high = die.right if axis == "x" else die.top
    position = um(spec["first"])
    while position < high:
        start = position - um(spec["width"]) // 2
        end = start + um(spec["width"])
        if axis == "x":
            region.insert(pya.Box(start, die.bottom, end, die.top))
        else:
            region.insert(pya.Box(die.left, start, die.right, end))
        position += um(spec["pitch"])
    return region & pya.Region(die)


out_lines = []
summary = []
area_die = die.area() * dbu * dbu
chosen_layers = config["layers"]
if only_layer:
    if only_layer not in chosen_layers:
        print(f"fill: {only_layer} is not a fill layer")
        sys.exit(1)
    chosen_layers = [only_layer]
for layer in chosen_layers:
    narrowest, widest, fill_space, to_metal = figures(layer)
    # A level may hold fill further from its wires than the kit asks, to spare their capacitance
    wider = config.get("space_to_metal", {}).get(layer, to_metal)
    if wider < to_metal:
        print(f"fill: {layer} space to metal of {wider} um is below the kit's {to_metal} um")
        sys.exit(1)
    passes = config["passes"].get(layer, [])
    for width, height, space in passes:
        if min(width, height) < narrowest or max(width, height) > widest or space < fill_space:
            print(f"fill: {layer} fill of {width} x {height} um at {space} um breaks the kit's "
                  f"{narrowest} to {widest} um at {fill_space} um")
            sys.exit(1)
    index = layout.find_layer(numbers[layer], 0)
    metal = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
    pin_index = layout.find_layer(numbers[layer], 2)
    if pin_index is not None:
        metal += pya.Region(top.begin_shapes_rec(pin_index))
    metal.merge()
    before = metal.area() * dbu * dbu

    # Fill already in the layout (a block's) must keep the kit's space to this level's metal
    fill_index = layout.find_layer(numbers[layer], 22)
    if fill_index is not None:
        present = pya.Region(top.begin_shapes_rec(fill_index))
        clash = present & metal.sized(um(to_metal) - 1)
        if not clash.is_empty():
            print(f"fill: {layer} fill already present lies within {to_metal} um of metal at "
                  f"{clash.count()} places, first {clash.bbox()}")
            sys.exit(1)
        before += present.area() * dbu * dbu

    edge = um(margin_of.get(layer, margin_of.get("default", 1.0)))
    free = pya.Region(die.enlarged(-edge, -edge))
    if layer in keepouts:
        free -= keepouts[layer]
    for spec in config.get("lanes", {}).get(layer, []):
        free -= stripes(spec)
    for spec in config.get("bands", {}).get(layer, []):
        free &= stripes(spec)
    free -= metal.sized(um(wider) + um(0.01))

    placed = pya.Region()
    counts = []
    if layer in config.get("cut", {}):
        # Cut fill: the free room itself, cut by a grid of fill spaces into pieces no wider than the
        # kit allows, and opened so that no piece or neck is narrower than the smallest fill width.
        # Between pin vias this takes far more than rectangles of fixed size.
        space = config["cut"][layer]
        if space < fill_space:
            print(f"fill: {layer} cut of {space} um is below the kit's fill space of {fill_space} um")
            sys.exit(1)
        half = um(narrowest) // 2 + um(0.02)
        pieces = free.sized(-half).sized(half)
        step = um(widest + space)
        cuts = pya.Region()
        box = pieces.bbox()
        x = box.left + um(widest)
        while x < box.right:
            cuts.insert(pya.Box(x, box.bottom, x + um(space), box.top))
            x += step
        y = box.bottom + um(widest)
        while y < box.top:
            cuts.insert(pya.Box(box.left, y, box.right, y + um(space)))
            y += step
        pieces = (pieces - cuts).sized(-half).sized(half)
        counts.append(pieces.count())
        placed += pieces
        free -= pieces.sized(um(space))
    for width, height, space in passes:
        # Each piece of the free region gets its own pattern origin, so narrow pieces still take a column
        cell = layout.create_cell(f"fill_{layer}_{width}x{height}")
        scratch = layout.create_cell("fill_scratch")
        shape = pya.Box(0, 0, um(width), um(height))
        scratch.fill_region(free, cell.cell_index(), shape, pya.Vector(um(width + space), 0),
                            pya.Vector(0, um(height + space)), None, None, pya.Vector(), None)
        chosen = pya.Region()
        for instance in scratch.each_inst():
            for trans in instance.cell_inst.each_trans():
                chosen.insert(shape.transformed(trans))
        layout.delete_cell(scratch.cell_index())
        layout.delete_cell(cell.cell_index())
        counts.append(chosen.count())
        placed += chosen
        free -= chosen.sized(um(space))
    # Pieces that break the smallest width or space, which the cut's corners and kissing corners of
    # neighbouring pieces can, are dropped whole, on the same checks as the kit's extra rules
    dropped = 0
    for _ in range(4):
        bad = placed.width_check(um(narrowest)).polygons() + placed.space_check(um(fill_space)).polygons()
        if bad.is_empty():
            break
        doomed = placed.interacting(bad)
        dropped += doomed.count()
        placed -= doomed
    else:
        print(f"fill: {layer} fill still breaks the smallest width or space after four rounds")
        sys.exit(1)
    counts.append(-dropped)

    # The database takes fill as rectangles: cut pieces go in as the rectangles that make them up
    for polygon in placed.decompose_trapezoids_to_region().each():
        box = polygon.bbox()
        if polygon.area() != box.area():
            print(f"fill: {layer} piece at {box} is not rectangular")
            sys.exit(1)
        out_lines.append(f"{layer} {box.left} {box.bottom} {box.right} {box.top}")
    after = before + placed.area() * dbu * dbu
    summary.append(f"fill: {layer} {100 * before / area_die:.2f}% -> {100 * after / area_die:.2f}% "
                   f"({' + '.join(str(count) for count in counts)} shapes)")

with open(out, "w") as handle:
    handle.write("\n".join(out_lines) + "\n")
for line in summary:
    print(line)
print(f"fill: {len(out_lines)} shapes in {out}")
