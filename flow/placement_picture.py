# Placement picture of a final layout, with cells coloured by kind and spare clusters boxed
# klayout -zz -r flow/placement_picture.py -rd platform=PLATFORM -rd def_file=FINAL.def -rd image_file=OUT.png -rd width=900
# For a metal-only change also: -rd spares_taken=SPARES.tsv -rd changed_nets=NETS.tsv, and -rd window=X0,Y0,X1,Y1 (um)

import collections
import os
import re
import sys

import pya

platform_dir = platform  # noqa: F821 (given by -rd)
def_path = def_file  # noqa: F821
out_path = image_file  # noqa: F821
image_width = int(width)  # noqa: F821
taken_path = globals().get("spares_taken", "")
nets_path = globals().get("changed_nets", "")
window = globals().get("window", "")


def fail(message):
    # KLayout exits with 0 on sys.exit() with a message, so the status is given as a number.
    sys.stderr.write("placement_picture: %s\n" % message)
    sys.exit(1)


def first_column(path, header):
    names = []
    with open(path) as table:
        if table.readline().split("\t")[0].strip() != header:
            fail("%s does not start with a %s column" % (path, header))
        for line in table:
            if line.strip():
                names.append(line.split("\t")[0].strip().replace("\\", ""))
    if not names:
        fail("%s lists nothing" % path)
    return names


taken = set(first_column(taken_path, "instance")) if taken_path else set()
changed = set(first_column(nets_path, "net")) if nets_path else set()


# Cell sizes from the LEFs
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)]
sizes = {}
blocks = set()
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
if not sizes:
    fail("no cell sizes in the LEFs")

# Die, fence regions and placed components from the DEF
# The DEF is read only up to the end of its components, because the wires after them are not drawn.
die = None
regions = {}
components = []
wiring = {}
wanted = False
dbu = None
component_pattern = re.compile(
    r"-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
region_pattern = re.compile(r"-\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)")
section = None
statement = ""
with open(def_path) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("REGIONS", "COMPONENTS") or (words[0] == "NETS" and changed):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if section == "COMPONENTS" and not changed:
                break
            section = None
            continue
        if section is None and words[0] == "NETS":
            section = "NETS"
            continue
        if section == "NETS":
            # Only the changed nets are read whole; the rest of the section is skipped line by line.
            if not statement and words[0] == "-":
                wanted = words[1].replace("\\", "") in changed
            if not wanted:
                statement = "-" if not line.rstrip().endswith(";") else ""
                continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement.split())
        statement = ""
        if section == "NETS":
            name = text.split()[1].replace("\\", "")
            if name in changed:
                wiring[name] = text
            continue
        if section == "REGIONS":
            match = region_pattern.match(text)
            if not match:
                fail("unparsed region: %s" % text)
            numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
            regions[match.group(1)] = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]
            continue
        match = component_pattern.match(text)
        if not match:
            if "UNPLACED" in text:
                fail("unplaced component: %s" % text)
            fail("unparsed component: %s" % text)
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
if dbu is None or die is None or not components:
    fail("no units, die area or components in %s" % def_path)
missing = changed - set(wiring)
if missing:
    fail("nets not in %s: %s" % (def_path, " ".join(sorted(missing))))

# Kinds, by instance and master name
spare_pattern = re.compile(r"spare_c(\d\d)_\w+_\d+$")
hold_pattern = re.compile(r"hold\d+$")


def kind_of(name, master):
    if master in blocks:
        return "macro"
    if name in taken:
        return "taken"
    if spare_pattern.match(name):
        return "spare"
    if name.startswith(("clkbuf", "sram_clock_buffer")) or master.startswith("ICG"):
        return "clock"
    if hold_pattern.match(name):
        return "hold"
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith(("BUF", "INV")):
        return "buffer"
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    return "logic"


# Drawing order, fill colour and legend text of each kind
kinds = [
    ("logic", "#c8c8c8", "other logic"),
    ("buffer", "#7fc6e8", "buffers, inverters"),
    ("flop", "#2a5caa", "flip-flops"),
    ("hold", "#f0a030", "hold buffers"),
    ("tie", "#8c564b", "tie cells"),
    ("clock", "#1a9a3a", "clock tree, ICGs"),
    ("spare", "#e0007a", "spare cells"),
    ("taken", "#00a651", "spares taken into use"),
]

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("placement")
layer_names = [kind for kind, _, _ in kinds] + ["macro", "region", "cluster", "cluster_label", "die", "legend", "wire"]
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(layer_names)}

# Cell boxes
counts = collections.Counter()
clusters = collections.defaultdict(pya.Box)
for name, master, x, y, orient in components:
    if master not in sizes:
        fail("%s of %s is in no LEF" % (master, name))
    kind = kind_of(name, master)
    counts[kind] += 1
    if kind == "physical":
        continue
    cell_width, cell_height = (round(size * dbu) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.Box(x, y, x + cell_width, y + cell_height)
    top.shapes(layers[kind]).insert(box)
    if kind in ("spare", "taken"):
        cluster = spare_pattern.match(name).group(1)
        clusters[cluster] += box

for kind in [kind for kind, _, _ in kinds] + ["macro", "physical"]:
    print("placement_picture: %-8s %d" % (kind, counts[kind]))
print("placement_picture: %d spare clusters" % len(clusters))
if taken and counts["taken"] != len(taken):
    fail("%d of the %d spares taken are in the DEF" % (counts["taken"], len(taken)))
if counts["macro"] == 0 or counts["flop"] == 0:
    fail("no macros or no flip-flops found")

# Picture area: the die, or a window of it in um, with lettering scaled to the area
scale = 1.0
if window:
    window_corners = [float(value) for value in window.split(",")]
    if len(window_corners) != 4 or window_corners[2] <= window_corners[0] or window_corners[3] <= window_corners[1]:
        fail("window wants X0,Y0,X1,Y1")
    scale = (window_corners[2] - window_corners[0]) * dbu / (die[2] - die[0])

# Spare clusters, boxed and numbered
# Labels are drawn as polygons, because the view's own fonts do not scale with the picture.
margin = round(2.0 * scale * dbu)
label_size = round(5.0 * scale * dbu)
font = pya.TextGenerator.default_generator()


def lettering(string, x, y):
    region = font.text(string, layout.dbu, label_size / dbu / (font.height() * font.dbu()))
    return region.moved(x, y)


for cluster, box in sorted(clusters.items()):
    frame = box.enlarged(margin, margin)
    top.shapes(layers["cluster"]).insert(frame)
    top.shapes(layers["cluster_label"]).insert(lettering(cluster, frame.right + margin // 2, frame.top - label_size))

# Wires of the changed nets, as drawn by the router
# Each routed piece is a layer and a list of points, where * repeats the coordinate before it.
wire_width = round(0.5 * scale * dbu) if window else round(0.6 * dbu)
point_pattern = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
segments = 0
for name, text in sorted(wiring.items()):
    pieces = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", text)[1:]
    if not pieces:
        fail("net %s has no wires" % name)
    for piece in pieces:
        points = []
        last = None
        for x, y in point_pattern.findall(piece):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(pya.Point(x, y))
        if len(points) >= 2:
            top.shapes(layers["wire"]).insert(pya.Path(points, wire_width))
            segments += 1
        elif points:
            top.shapes(layers["wire"]).insert(pya.Box(points[0], points[0]).enlarged(wire_width, wire_width))
if changed:
    print("placement_picture: %d changed nets, %d wire pieces" % (len(wiring), segments))

# Port rows and die outline
if not regions:
    fail("no port row region in %s" % def_path)
for name, boxes in regions.items():
    for corners in boxes:
        top.shapes(layers["region"]).insert(pya.Box(*corners))
die_box = pya.Box(*die)
top.shapes(layers["die"]).insert(die_box)

# Legend to the right of the picture area
frame_box = die_box
if window:
    frame_box = pya.Box(*[round(value * dbu) for value in window_corners])
legend_x = frame_box.right + round(8.0 * scale * dbu)
swatch = round(7.0 * scale * dbu)
step = round(12.0 * scale * dbu)
legend_right = legend_x
entries = [(kind, label) for kind, _, label in reversed(kinds) if kind != "taken" or taken] + [
    ("cluster", "spare cluster"), ("macro", "macros"), ("region", "port rows")]
if changed:
    entries.insert(0, ("wire", "wires of the change"))
# A window leaves the legend to the picture of the whole block.
if window:
    entries = []
for index, (kind, label) in enumerate(entries):
    y = frame_box.top - swatch - index * step
    top.shapes(layers[kind]).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
    text = lettering(label, legend_x + swatch + round(2.5 * scale * dbu), y + swatch // 8)
    top.shapes(layers["legend"]).insert(text)
    legend_right = max(legend_right, text.bbox().right + margin)

# View
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.active_cellview().cell = top
view.max_hier_levels = 1
view.clear_layers()


def show(kind, fill, frame, dither, line_width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (layout.get_info(layers[kind]).layer)
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = dither
    properties.width = line_width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)


# Dither 0 is solid and 1 is hollow. Spare cells and clusters are drawn last so that they stay on top.
show("die", "#000000", "#000000", 1)
show("macro", "#ececec", "#303030", 0, 2)
show("region", "#fff3b0", "#b08000", 0, 2)
for kind, colour, _ in kinds:
    show(kind, colour, colour, 0, 3 if kind in ("spare", "taken") else 1)
show("cluster", "#e0007a", "#e0007a", 1, 2)
show("cluster_label", "#e0007a", "#e0007a", 0)
show("wire", "#0050ff", "#0050ff", 0, 2)
show("legend", "#000000", "#000000", 0)

area = pya.DBox(die_box.left / dbu - 2.0, die_box.bottom / dbu - 2.0, legend_right / dbu, die_box.top / dbu + 2.0)
if window:
    area = pya.DBox(frame_box.left / dbu, frame_box.bottom / dbu, frame_box.right / dbu, frame_box.top / dbu)
image_height = round(image_width * area.height() / area.width())
view.save_image_with_options(out_path, image_width, image_height, 0, 1, 0, area, False)
print("placement_picture: wrote %s (%d x %d)" % (out_path, image_width, image_height))
