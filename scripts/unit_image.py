# Placement picture of pimc_top with its branches, cells coloured by unit
# Usage:
#   klayout -zz -r scripts/unit_image.py -rd top_def=pimc_top.def \
#     -rd branch_def=pimc_branch.def -rd png=units.png [-rd width=900]
import glob
import os
import re
from collections import deque

import pya

width = int(globals().get("width", "900"))

# Cell sizes from the kit's LEF views
cell_lef = os.environ.get("CELL_LEF", os.environ["PLATFORM"] + "/lef/sg13g2_stdcell.lef")
sram_lefs = glob.glob(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")
sizes = {}
for lef in [cell_lef] + sram_lefs:
    with open(lef) as file:
        text = file.read()
    for name, x, y in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(x), float(y))


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section, re.M):
        components[name] = (master, float(x) / units, float(y) / units, orient)

    # Connections of each net, without the routing after its first option
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    nets = []
    for net in re.split(r"\n\s*- ", section)[1:]:
        head = net.split(" + ", 1)
        pins = [name for name, _ in re.findall(r"\( (\S+) (\S+) \)", head[0]) if name != "PIN"]
        nets.append((pins, "+ USE CLOCK" in net))
    return die, components, nets


# Kinds of cell
# Yosys names combinational cells by number only, so they take the unit of
# the nearest named cell over their nets. Clock nets and nets of more than
# ten pins (resets, enables, scan) carry no unit.
def unit_of(name, master):
    if re.match(r"sg13g2_(fill|decap|tie|antenna)", master):
        return "fill"
    if master.startswith("RM_IHPSG13"):
        return "sram"
    if name.startswith("u_"):
        return re.split(r"[./]", name)[0]
    if re.fullmatch(r"_\d+_", name):
        return None
    if re.match(r"sg13g2_(buf|inv|dlygate|clkbuf|dlyb)", master):
        return "buffer"
    return None


def label_cells(components, nets, skip):
    labels = {name: unit_of(name, master) for name, (master, *_) in components.items()}
    neighbours = {}
    for pins, clock in nets:
        if clock or len(pins) > 10:
            continue
        for pin in pins:
            neighbours.setdefault(pin, []).extend(pins)
    queue = deque(name for name, label in labels.items()
                  if label and label not in ("fill", "sram", "buffer") and not skip(name))
    while queue:
        name = queue.popleft()
        for neighbour in neighbours.get(name, []):
            if labels.get(neighbour, "fill") is None:
                labels[neighbour] = labels[name]
                queue.append(neighbour)
    return {name: label or "other" for name, label in labels.items()}


def placement(orient, x, y, w, h):
    codes = {"N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
             "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}
    rotate = pya.DTrans(codes[orient], 0, 0)
    box = rotate * pya.DBox(0, 0, w, h)
    return pya.DTrans(x - box.left, y - box.bottom) * rotate


top_die, top_cells, top_nets = read_def(top_def)
branch_die, branch_cells, branch_nets = read_def(branch_def)
sizes["pimc_branch"] = (branch_die[2] - branch_die[0], branch_die[3] - branch_die[1])
top_labels = label_cells(top_cells, top_nets, lambda name: name.startswith("u_branch"))
branch_labels = label_cells(branch_cells, branch_nets, lambda name: False)

# Colours
# Each unit of either level has a colour of its own. A unit missing here,
# such as a reset synchronizer, is drawn as other logic.
branch_colours = {
    "u_lane_receiver": 0xffd700, "u_elastic_buffer": 0x8c510a, "u_tx_delay_line": 0xf4a6c8,
    "u_cordic": 0xa6d854, "u_threshold_bank": 0x00ced1, "u_fir_bank": 0x1f5fbf,
    "u_nco": 0x7b52ae, "u_canceller": 0x1a9850, "u_coef_store": 0x9ec9e2,
    "u_capture_buffer": 0xe7298a, "u_branch_memory_port": 0xc2b280,
}
top_colours = {
    "u_lane_deskew": 0x000000, "u_lms_updater": 0xff7f00, "u_axi_regs": 0xd7191c,
    "u_io_staging": 0x6b8e23,
}
shared_colours = {"sram": 0x2e3b55, "buffer": 0x969696, "other": 0x5a5a5a, "fill": 0xd6d6d6}
names = {"sram": "SRAM macros", "buffer": "clock and repair buffers",
         "other": "other logic", "fill": "fill and tie cells"}
colours = {**branch_colours, **top_colours, **shared_colours}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("units")
numbers = {unit: index for index, unit in enumerate(colours)}
numbers.update(frame=100, ink=101)
layers = {unit: layout.layer(number, 0) for unit, number in numbers.items()}


# Cells of each level, merged by unit
# A pixel spans about one row and eight sites, so single cells would come
# out as specks. We close gaps of up to a pixel between cells of one unit,
# which leaves each unit as the area that it covers.
scale = (top_die[2] - top_die[0]) / width
counts = {}


def unit_regions(cells, labels, skip):
    regions = {}
    for name, (master, x, y, orient) in cells.items():
        if skip(name):
            continue
        unit = labels[name] if labels[name] in colours else "other"
        w, h = sizes[master]
        box = (placement(orient, x, y, w, h) * pya.DBox(0, 0, w, h)).to_itype(layout.dbu)
        regions.setdefault(unit, pya.Region()).insert(box)
        counts[unit] = counts.get(unit, 0) + 1
    gap = int(scale / layout.dbu)
    for unit, region in regions.items():
        if unit != "fill":
            regions[unit] = region.sized(gap).sized(-gap)
    return regions


branch_regions = unit_regions(branch_cells, branch_labels, lambda name: False)
for unit, region in unit_regions(top_cells, top_labels, lambda name: top_cells[name][0] == "pimc_branch").items():
    top.shapes(layers[unit]).insert(region)

# Branch instances, with a frame each
for name, (master, x, y, orient) in top_cells.items():
    if master != "pimc_branch":
        continue
    w, h = sizes[master]
    place = placement(orient, x, y, w, h)
    for unit, region in branch_regions.items():
        top.shapes(layers[unit]).insert(region.transformed(place.to_itype(layout.dbu)))
    top.shapes(layers["frame"]).insert(pya.DPath([place * pya.DPoint(*p) for p in
                                        [(0, 0), (w, 0), (w, h), (0, h), (0, 0)]], 4.0))
die = pya.DBox(*top_die)
top.shapes(layers["frame"]).insert(pya.DPath([die.p1, pya.DPoint(die.right, die.bottom), die.p2,
                                    pya.DPoint(die.left, die.top), die.p1], 6.0))

# Legend below the die, in four columns
text_height = 13 * scale
generator = pya.TextGenerator.default_generator()
entries = list(branch_colours) + list(top_colours) + list(shared_colours)
rows = (len(entries) + 3) // 4
for index, unit in enumerate(entries):
    column, row = divmod(index, rows)
    x = die.left + column * die.width() / 4
    y = die.bottom - (row + 1) * 22 * scale - 10 * scale
    top.shapes(layers[unit]).insert(pya.DBox(x, y, x + 16 * scale, y + 14 * scale))
    label = names.get(unit, unit)
    if unit in top_colours:
        label += " (top)"
    text = generator.text(label, layout.dbu, text_height / generator.dheight())
    top.shapes(layers["ink"]).insert(text.moved(round((x + 24 * scale) / layout.dbu), round((y + scale) / layout.dbu)))
for unit in sorted(counts):
    print(f"{unit:24s} {counts[unit]:7d} cells")

# Picture
# Layers listed last are drawn on top, so the units cover the buffers and
# fill around them.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
order = ["fill", "buffer", "other"] + list(branch_colours) + list(top_colours) + ["sram", "frame", "ink"]
for unit in order:
    node = pya.LayerPropertiesNode()
    node.source = f"{numbers[unit]}/0@{index + 1}"
    node.fill_color = colours.get(unit, 0x000000)
    node.frame_color = node.fill_color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
picture = top.dbbox().enlarged(8 * scale, 8 * scale)
height = int(width * picture.height() / picture.width())
view.zoom_box(picture)
view.save_image(png, width, height)
