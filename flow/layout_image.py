# Blesbok-ITR floorplan picture

import collections
import glob
import os
import re
import struct
import zlib

import pya

# Paths given by klayout -rd
def_file = in_def  # noqa: F821
rtl_file = top_rtl  # noqa: F821
platform = platform_dir  # noqa: F821
image_file = out_png  # noqa: F821

# Find the regional gates and the clock nets they drive
with open(rtl_file) as handle:
    rtl = handle.read()
instances = re.findall(r"^\s*(\w+)\s*(?:#\(.*?\))?\s*(u_\w+)\s*\((.*?)^\s*\);", rtl, re.M | re.S)
region_of_clock = {}
for module, name, body in instances:
    gated = re.search(r"\.gclk\s*\(\s*(\w+)\s*\)", body)
    if module == "region_clock_gate" and gated:
        region_of_clock[gated.group(1)] = name.removeprefix("u_cg_")
regions = list(region_of_clock.values())
if not regions:
    raise RuntimeError(f"layout image: no regional clock gate in {rtl_file}")

# Give each unit the region whose gated clock reaches one of its clock ports
unit_region = {}
for module, name, body in instances:
    clocks = re.findall(r"\.clk\w*\s*\(\s*(\w+)\s*\)", body)
    unit_region[name] = next((region_of_clock[clock] for clock in clocks if clock in region_of_clock), "other")
print(f"regions {', '.join(regions)} over {len(unit_region)} units of {rtl_file}", flush=True)

# Read the DEF with the kit LEFs, keeping the cell outlines and the pins
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.create_other_layers = True
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
config.lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
config.lef_files += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeregfile_64x64.lef")]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.instance_property_name = 1
config.pin_property_name = 1
for setting in ("routing", "special_routing", "via_geometry", "blockages", "placement_blockages", "regions",
                "obstructions", "lef_pins", "fills"):
    setattr(config, f"produce_{setting}", False)

# Take every cell from its LEF, because the kit LEFs name a foreign layout and the reader would
# otherwise leave the cells empty
config.macro_resolution_mode = 1
options.lefdef_config = config
design = pya.Layout()
print(f"reading {def_file}", flush=True)
design.read(def_file, options)
top = design.top_cell()
die = top.dbbox()


# Drop the DEF escapes, so that names match between the components and the nets
def plain(name):
    return name.replace("\\", "")


# Sort the cells into macros, fill and logic
macros = []
cells = {}
fill = []
fill_masters = re.compile(r"^(FILLER|DECAP|TAPCELL)")
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    master = instance.cell.name
    if master.startswith("fake"):
        macros.append((plain(name), instance.dbbox()))
    elif fill_masters.match(master):
        fill.append(instance.dbbox())
    else:
        cells[plain(name)] = instance.dbbox()
print(f"{len(cells)} cells, {len(fill)} fill and tap cells, {len(macros)} macros", flush=True)
if not cells or not macros or cells[next(iter(cells))].empty():
    raise RuntimeError(f"layout image: no placed cells or macros in {def_file}")

# Read the connections of each net from the DEF text. Clock, scan and wide nets are left out,
# because they join the regions.
skip_pins = {"CLK", "clk", "SI", "SE"}
nets = []
with open(def_file) as handle:
    in_nets = False
    members = None
    for line in handle:
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        words = line.split()
        if words and words[0] == "-":
            members = []
            nets.append(members)
            words = words[2:]
        for index, word in enumerate(words if members is not None else []):
            if word in ("+", ";"):
                members = None
                break
            if word == "(" and index + 2 < len(words) and words[index + 1] != "PIN" and words[index + 2] not in skip_pins:
                members.append(plain(words[index + 1]))
        if "USE CLOCK" in line:
            nets[-1].clear()
nets = [members for members in nets if 1 < len(members) <= 32]
print(f"{len(nets)} signal nets", flush=True)

# Seed the region from the unit in the instance name. Synthesis names only the registers by
# hierarchy, so the logic takes the most common region among its neighbours, round by round.
region = {}
for name in cells:
    unit = name.split(".")[0]
    if unit in unit_region:
        region[name] = unit_region[unit]
for name, box in macros:
    region[name] = unit_region.get(name.split(".")[0], "other")
seeded = len(region)
while True:
    votes = collections.defaultdict(collections.Counter)
    for members in nets:
        known = collections.Counter(region[name] for name in members if name in region)
        if known:
            for name in members:
                if name not in region:
                    votes[name].update(known)
    if not votes:
        break
    for name, count in votes.items():
        region[name] = count.most_common(1)[0][0]
print(f"{seeded} cells by unit name, {len(region) - seeded} by their nets, "
      f"{sum(name not in region for name in cells)} with no region", flush=True)

# Build the picture in micrometres, one layer for each colour
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("floorplan")
shapes = {}
colours = {}
ink = 0x202020
fill_colour = 0xE2E2E2
region_colours = dict(zip(regions, (0x0072B2, 0x009E73, 0xD55E00, 0xCC79A7, 0x6A3D9A)))
region_colours["other"] = 0x8C8C8C


def layer(key, colour=ink):
    if key not in shapes:
        shapes[key] = canvas.shapes(picture.layer(len(shapes) + 1, 0))
        colours[key] = colour
    return shapes[key]


def text(key, string, x, y, size, halign=0, vertical=False):
    label = pya.DText(string, pya.DTrans(pya.DTrans.R90 if vertical else pya.DTrans.R0, x, y))
    label.size = size
    label.font = 2
    label.halign = halign
    label.valign = 1
    layer(key).insert(label)


def tint(colour, share):
    channels = [(colour >> shift) & 255 for shift in (16, 8, 0)]
    red, green, blue = (int(value + (255 - value) * share) for value in channels)
    return (red << 16) | (green << 8) | blue


# Draw the fill, then the logic by region
for box in fill:
    layer("fill", fill_colour).insert(box)
for name, box in cells.items():
    key = region.get(name, "other")
    layer(key, region_colours[key]).insert(box)

# Draw the macros, tinted by region and labelled by bank
bank_labels = {"u_capture_buffer": "capture {}", "u_output_buffer": "output {}", "u_coef_ram": "coef"}
for name, box in macros:
    key = region[name]
    layer(f"macro {key}", tint(region_colours[key], 0.7)).insert(box)
    layer(f"macro frame {key}", region_colours[key]).insert(box)
    bank = re.search(r"u_bank_(\d+)", name)
    label = bank_labels.get(name.split(".")[0], name).format(bank.group(1) if bank else "")
    text("macro text", label, box.center().x, box.center().y, 4.5, halign=1, vertical=box.height() > box.width())

# Frame the clock gate cluster
gates = [box for name, box in cells.items() if name.startswith("u_cg_")]
if gates:
    cluster = pya.DBox()
    for box in gates:
        cluster += box
    layer("gates").insert(cluster.enlarged(1.0, 1.0))

# Outline the die
layer("die").insert(die)

# Draw the west pins as ticks, with a labelled bracket over each group
pin_groups = [("samples", r"^(clk_fe|rst_fe_n|fe_)"), ("LLR", r"^(clk_dsp|rst_dsp_n|llr_)"),
              ("AHB", r"^(clk_fab|rst_fab_n|ahb_|irq)"), ("scan", r"^scan_")]
spans = {}
for info in design.layer_infos():
    if not info.name.endswith(".PIN"):
        continue
    for shape in top.shapes(design.layer(info)).each():
        name = shape.property(1)
        y = shape.dbbox().center().y
        if name is None or shape.dbbox().left > die.left + 1.0:
            continue
        layer("pins").insert(pya.DBox(die.left - 3.0, y - 0.12, die.left, y + 0.12))
        group = next((label for label, pattern in pin_groups if re.match(pattern, name)), None)
        if group:
            low, high = spans.get(group, (y, y))
            spans[group] = (min(low, y), max(high, y))
for group, (low, high) in spans.items():
    layer("pins").insert(pya.DBox(die.left - 5.5, low, die.left - 4.8, high))
    text("label", group, die.left - 7.5, (low + high) / 2, 5.0, halign=2)

# Write the legend east of the die
legend_x = die.right + 10.0
legend_y = die.top - 4.0
text("label", "Clock regions", legend_x, legend_y, 5.0)
entries = [(key, key) for key in regions] + [(None, None), ("other", "other logic, clock tree"),
                                             ("fill", "fill and taps"), ("macro other", "SRAM, tinted by region"),
                                             ("gates", "clock gate cluster")]
for key, label in entries:
    legend_y -= 9.0
    if key is None:
        continue
    swatch = pya.DBox(legend_x, legend_y - 2.5, legend_x + 6.0, legend_y + 2.5)
    if key == "macro other":
        layer(key, tint(region_colours["other"], 0.7)).insert(swatch)
        layer("macro frame other", region_colours["other"]).insert(swatch)
    else:
        layer(key).insert(swatch)
    text("label", label, legend_x + 9.0, legend_y, 4.5)

# Write the title
text("title", "Blesbok-ITR final layout", die.left - 38.0, die.top + 20.0, 8.0)
text("label", f"ASAP7, die {die.width():.1f} by {die.height():.1f} um, {len(cells):,} cells and "
     f"{len(macros)} SRAMs, power straps not shown", die.left - 38.0, die.top + 10.0, 4.5)

# Render each layer over those listed before it, with the frames hollow
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
order = ["fill", "other"] + regions + [key for key in shapes if key.startswith("macro ") and key != "macro text"]
order += ["die", "gates", "pins", "macro text", "label", "title"]
for key in order:
    if key not in shapes:
        continue
    hollow = key in ("die", "gates") or key.startswith("macro frame")
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(shapes).index(key) + 1}/0@1"
    properties.fill_color = colours[key]
    properties.frame_color = colours[key]
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 2 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# Save at 800 pixels high, oversampled three times
frame = pya.DBox(die.left - 40.0, die.bottom - 6.0, die.right + 105.0, die.top + 28.0)
height = 800
width = round(height * frame.width() / frame.height())
view.save_image_with_options(image_file, width, height, 0, 3, 0, frame, False)

# Say in the file which script made it, in a text chunk after the header
with open(image_file, "rb") as handle:
    data = handle.read()
note = b"Comment\0Generated by flow/layout_image.py (make image) from the final DEF"
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 8 + 13 + 4
with open(image_file, "wb") as handle:
    handle.write(data[:header_end] + chunk + data[header_end:])
print(f"wrote {image_file} ({width} by {height})")
