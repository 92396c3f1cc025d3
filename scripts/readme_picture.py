import collections
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

def_path, picture, reserved_step = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_paths = sys.argv[4:]

units = [
    ("u_stream_in", "stream in", "#4e79a7"),
    ("u_fine", "fine convolver", "#59a14f"),
    ("u_coarse", "coarse convolver", "#edc948"),
    ("u_scale", "dose scaler", "#f28e2b"),
    ("u_requant", "requantizer", "#e15759"),
    ("u_stream_out", "stream out", "#b07aa1"),
    ("u_regs", "registers", "#76b7b2"),
]
unnamed_colour = "#bab0ac"
spare_colour = "#ff00ff"
reserved_colour = "#1f1f1f"
physical_only = re.compile(r"^(FILLER|DECAP|TAPCELL|ENDCAP)|^(FILLER|TAP|ENDCAP)_")

# cell sizes
sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# placed design
text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
track = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text)
track_start, track_count, track_step = (int(value) for value in track.groups())


def section(name):
    start = text.index("\n%s " % name)
    return text[start:text.index("\nEND %s" % name, start)]


cells = {}
for entry in section("COMPONENTS").split(";")[1:]:
    found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if found:
        name, master, x, y, orient = found.groups()
        cells[name.replace("\\", "")] = (master, int(x), int(y), orient)

neighbours = collections.defaultdict(set)
for entry in section("NETS").split(";")[1:]:
    pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry.split("+", 1)[0])
    members = [pin.replace("\\", "") for pin in pins if pin != "PIN"]
    # clock, reset and scan enable nets reach whole units and say nothing
    # about where a gate belongs
    if len(members) > 32:
        continue
    for member in members:
        neighbours[member].update(other for other in members if other != member)

# unit of each cell
# a register or named cell takes its unit from its instance name. synthesis
# leaves the gates and the buffers of repair and the clock tree unnamed, so
# each of those takes the unit that most of its named neighbours on shared
# nets have, repeated outward until no cell changes
unit_of = {}
for name in cells:
    for prefix, _, _ in units:
        if name.startswith(prefix + "."):
            unit_of[name] = prefix
            break
for _ in range(12):
    changed = {}
    for name, (master, *_) in cells.items():
        if name in unit_of or name.startswith("spare_") or physical_only.search(master) or physical_only.search(name):
            continue
        votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
        if votes:
            changed[name] = votes.most_common(1)[0][0]
    if not changed:
        break
    unit_of.update(changed)

# picture layout
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
layers = {}
for number, (prefix, _, _) in enumerate(units):
    layers[prefix] = layout.layer(number + 1, 0)
layers["unnamed"] = layout.layer(20, 0)
layers["spare"] = layout.layer(21, 0)
layers["macro"] = layout.layer(30, 0)
layers["reserved"] = layout.layer(40, 0)
layers["outline"] = layout.layer(50, 0)
layers["mark"] = layout.layer(51, 0)
layers["label"] = layout.layer(60, 0)

macros = []
for name, (master, x, y, orient) in cells.items():
    if master not in sizes or physical_only.search(master) or physical_only.search(name):
        continue
    width, height = (round(value * dbu) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if master.startswith("fakeram"):
        macros.append((name, box))
        top.shapes(layers["macro"]).insert(box)
    elif name.startswith("spare_"):
        top.shapes(layers["spare"]).insert(box)
    else:
        top.shapes(layers[unit_of.get(name, "unnamed")]).insert(box)

left, bottom, right, die_top = die
top.shapes(layers["outline"]).insert(db.Box(left, bottom, right, die_top))

# macro names, the instance name less its unit and wrapper
for name, box in macros:
    label = [part for part in name.split(".") if part.startswith("u_") and part != "u_macro"][-1][2:]
    size = min(4 * dbu, box.height() // (len(label) * 0.8))
    top.shapes(layers["label"]).insert(db.Text(label, db.Trans(db.Trans.R90, box.left + 2 * dbu + int(size), box.bottom + dbu), int(size), -1))

# reserved M7 tracks
# at this scale a track is a fraction of a pixel, so the tracks are drawn one
# by one in a window of the die magnified twenty times beside the legend,
# whose place on the die is marked
width_um = (right - left) / dbu
height_um = (die_top - bottom) / dbu
magnify = 20
window = db.Box(150 * dbu, 100 * dbu, 154 * dbu, 102 * dbu + dbu // 2)
inset_origin = (right + 10 * dbu, bottom + 2 * dbu)
inset = layout.create_cell("inset")
track_width = 32
for layer_name in [prefix for prefix, _, _ in units] + ["unnamed", "spare"]:
    for shape in top.shapes(layers[layer_name]).each_overlapping(window):
        inset.shapes(layers[layer_name]).insert(shape.box & window)
for index in range(track_count):
    x = track_start + index * track_step
    if window.left <= x <= window.right and index % reserved_step == 0:
        inset.shapes(layers["reserved"]).insert(db.Box(x - track_width // 2, window.bottom, x + track_width // 2, window.top))
inset.shapes(layers["mark"]).insert(window)
top.insert(db.CellInstArray(inset.cell_index(), db.ICplxTrans(magnify, 0, False,
    inset_origin[0] - window.left * magnify, inset_origin[1] - window.bottom * magnify)))
top.shapes(layers["mark"]).insert(window)
top.shapes(layers["label"]).insert(db.Text("red mark, %dx" % magnify,
    db.Trans(inset_origin[0], inset_origin[1] + window.height() * magnify + 2 * dbu), 4 * dbu, -1))

# legend
key_x = right + 10 * dbu
key_y = die_top - 4 * dbu
step = 6 * dbu
entries = [(prefix, label) for prefix, label, _ in units] + [
    ("unnamed", "not traced to a unit"), ("spare", "spare cell"), ("macro", "SRAM macro"),
    ("reserved", "reserved M7 track")]
for row, (layer_name, label) in enumerate(entries):
    y = key_y - row * step
    top.shapes(layers[layer_name]).insert(db.Box(key_x, y - 4 * dbu, key_x + 4 * dbu, y))
    top.shapes(layers["label"]).insert(db.Text(label, db.Trans(key_x + 6 * dbu, y - 4 * dbu), 4 * dbu, -1))

scratch = tempfile.NamedTemporaryFile(suffix=".gds", delete=False).name
layout.write(scratch)

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("default-text-size", "1.6")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.load_layout(scratch, False)
view.clear_layers()


def show(layer_name, fill, frame, dither, width=0, transparent=False):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layers[layer_name]).layer
    node.fill_color = int(fill.lstrip("#"), 16)
    node.frame_color = int(frame.lstrip("#"), 16)
    node.dither_pattern = dither
    node.width = width
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)


for prefix, _, colour in units:
    show(prefix, colour, colour, 0)
show("unnamed", unnamed_colour, unnamed_colour, 0)
show("spare", spare_colour, spare_colour, 0, width=2)
show("reserved", reserved_colour, reserved_colour, 0)
show("macro", "#ffffff", "#000000", 1, width=2)
show("outline", "#000000", "#000000", 1, width=1)
show("mark", "#d62728", "#d62728", 1, width=2)
show("label", "#000000", "#000000", 1)
view.max_hier()

frame = db.DBox(-2, -2, width_um + 100, height_um + 2)
pixels_wide = 900
pixels_high = int(pixels_wide * frame.height() / frame.width())
view.save_image_with_options(picture, pixels_wide, pixels_high, 0, 0, 0, frame, False)
print("%s: %d cells, %d spares, %d named, %d traced to a unit through their nets, %d left unnamed" % (
    picture, len(cells), sum(1 for name in cells if name.startswith("spare_")), sum(1 for name in unit_of if any(name.startswith(p + ".") for p, _, _ in units)),
    len(unit_of) - sum(1 for name in unit_of if any(name.startswith(p + ".") for p, _, _ in units)),
    sum(1 for name, (master, *_) in cells.items()
        if name not in unit_of and not name.startswith("spare_") and not physical_only.search(master)
        and not physical_only.search(name))))
