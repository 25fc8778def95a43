# Picture of the macros by role and the standard cells by top-level unit, from one stage's DEF
# Runs in KLayout's application (klayout -z -nc -rx -r), whose Qt painter draws the text.
import os
import re

import pya

run_dir = os.environ["RUN_DIR"]
stage = os.environ.get("PICTURE_STAGE", "13_final")
design_top = os.environ.get("TOP", "javari_trb")
image_file = os.environ.get("PICTURE_FILE", os.path.join(run_dir, "javari_trb_layout.png"))
image_width = int(os.environ.get("PICTURE_WIDTH", "1000"))
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform_dir, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef", "fakeram7_64x256.lef")]

# Master sizes
sizes = {}
blocks = set()
for lef in lef_files:
    master = None
    with open(lef) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                blocks.add(master)
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None

# Components and pins
# Only the header, COMPONENTS and PINS are read, so the routed DEF's wires are never parsed.
point = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
pin_layer = re.compile(r"\+ LAYER (\w+) ")
components = []
pins = []
dbu = None
die = None
section = None
with open(os.path.join(run_dir, stage + ".def")) as lines:
    pin = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = [n / dbu for n in numbers]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END "):
            section = None
        elif line.startswith(("NETS", "SPECIALNETS")) and components and pins:
            break
        elif section == "components" and line.lstrip().startswith("- "):
            words = line.split()
            found = point.search(line)
            if found is None:
                raise RuntimeError(f"component without a location: {line.strip()}")
            components.append((words[1].replace("\\", ""), words[2],
                               int(found[1]) / dbu, int(found[2]) / dbu, found[3]))
        elif section == "pins":
            if line.lstrip().startswith("- "):
                pin = {"name": line.split()[1].replace("\\", "")}
                pins.append(pin)
            found = pin_layer.search(line)
            if found and "layer" not in pin:
                pin["layer"] = found[1]
            found = point.search(line)
            if found:
                pin["at"] = (int(found[1]) / dbu, int(found[2]) / dbu)
if die is None or not components or not pins:
    raise RuntimeError(f"no die area, components or pins in {stage}.def")
die_left, die_bottom, die_right, die_top = die
die_width = die_right - die_left
die_height = die_top - die_bottom

# Units by hierarchical name
lane_numbers = sorted({int(n) for n in re.findall(r"gen_lane\[(\d+)\]", " ".join(c[0] for c in components))})
lane_colours = ["#F38400", "#C9C000", "#E68FAC", "#875692", "#8C6D46"]
if not lane_numbers or len(lane_numbers) > len(lane_colours):
    raise RuntimeError(f"cost lanes found: {lane_numbers}")
units = [("subset bounds", "#0067A5", r"u_subset_bounds\."),
         ("enumerator, min tree, finalize", "#BE0032",
          r"u_cost_loop\.(u_partition_enum\.|u_min_tree\.|u_finalize\.|u_clock_gate\.|[^.]+$)")]
units += [(f"cost lane {lane}", lane_colours[index], rf"u_cost_loop\.gen_lane\[{lane}\]\.")
          for index, lane in enumerate(lane_numbers)]
units += [("split store", "#008856", r"u_cost_loop\.u_split_store\."),
          ("emitter", "#4FA8DE", r"u_topology_emitter\."),
          ("leaf queue", "#8DB600", r"u_leaf_queue\."),
          ("node queue", "#8B5A2B", r"u_node_queue\."),
          ("register block and clocking", "#303030",
           r"(u_axil_regs|u_counters|u_clock_divider|u_reset_sync_\w+)\."),
          ("spare cells", "#F000F0", r"spare_\d+_"),
          ("top level, repair and clock tree", "#B4B4B4", r"([^.]+|u_area_table\.[^.]+|u_area_wdata_gate\.[^.]+)$")]
unit_patterns = [re.compile(pattern) for _, _, pattern in units]
physical = re.compile(r"(FILLER|TAPCELL|DECAP)")

# Macros by role
# Lane i reads replica 2i at P and replica 2i+1 at S-P.
def macro_role(name):
    found = re.search(r"gen_lane\[(\d+)\]\..*u_replica_([ps])\.", name)
    if found:
        lane = int(found[1])
        replica = 2 * lane + (found[2] == "s")
        return f"replica {replica} (lane {lane})", f"cost lane {lane}"
    for role, unit in (("leaf queue", "leaf queue"), ("node queue", "node queue"), ("area table", None)):
        if name.startswith("u_" + role.replace(" ", "_") + "."):
            return role, unit
    raise RuntimeError(f"macro of no known role: {name}")

cells = {label: [] for label, _, _ in units}
macros = []
for name, master, x, y, orient in components:
    if master not in sizes:
        raise RuntimeError(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master in blocks:
        macros.append((name, x, y, width, height) + macro_role(name))
        continue
    if physical.match(master):
        continue
    for (label, _, _), pattern in zip(units, unit_patterns):
        if pattern.match(name):
            cells[label].append((x, y, width, height))
            break
    else:
        raise RuntimeError(f"cell of no known unit: {name}")
if len(macros) != 3 + 2 * len(lane_numbers):
    raise RuntimeError(f"expected {3 + 2 * len(lane_numbers)} macros, found {len(macros)}")
for label, _, _ in units:
    print(f"unit {label}: {len(cells[label])} cells")

# Pins by interface
pin_groups = [("treelet in, trl_*", r"trl_"), ("node out, node_*", r"node_"),
              ("AXI-Lite, s_axil_*", r"s_axil_"), ("clk", r"clk$"),
              ("resets, scan, test", r"(rst_n|axil_rst_n|scan_|test_mode)")]
spans = {}
for pin in pins:
    if pin["name"] in ("VDD", "VSS"):
        continue
    x, y = pin["at"]
    side = min((x - die_left, "W"), (die_right - x, "E"), (y - die_bottom, "S"), (die_top - y, "N"))[1]
    for label, pattern in pin_groups:
        if re.match(pattern, pin["name"]):
            break
    else:
        raise RuntimeError(f"pin of no known interface: {pin['name']}")
    position = x if side in "NS" else y
    low, high, layers, ticks = spans.get((side, label), (position, position, set(), []))
    layers.add(pin["layer"])
    ticks.append(position)
    spans[(side, label)] = (min(low, position), max(high, position), layers, ticks)

# Canvas
def colour(text, lighten=0.0):
    base = pya.QColor(text)
    return pya.QColor(round(base.red + (255 - base.red) * lighten),
                      round(base.green + (255 - base.green) * lighten),
                      round(base.blue + (255 - base.blue) * lighten))

centred = int(pya.Qt.AlignCenter)
left_aligned = int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter)
right_aligned = int(pya.Qt.AlignRight | pya.Qt.AlignVCenter)

def pen(hue, width):
    line = pya.QPen(hue)
    line.setWidthF(width)
    return line

def font(pixels, bold=False):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(pixels)
    face.setBold(bold)
    return face

# Margins leave room for the pin labels of each side that has pins
margin_top, margin_bottom = 34, 34
margin_left = 40 if any(side == "W" for side, _ in spans) else 16
margin_right = 40 if any(side == "E" for side, _ in spans) else 16
scale = (image_width - margin_left - margin_right) / die_width
die_pixels_width = round(die_width * scale)
die_pixels_height = round(die_height * scale)
legend_columns = 3
legend_row = 24
legend_rows = -(-len(units) // legend_columns)
legend_top = margin_top + die_pixels_height + margin_bottom + 8
image_height = legend_top + legend_rows * legend_row + 30

def to_x(x):
    return margin_left + (x - die_left) * scale

def to_y(y):
    return margin_top + (die_top - y) * scale

image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#FFFFFF"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

# Cells
# Rows are thinner than a pixel, so the cells are drawn finer and scaled down to two thirds of the
# picture before the last scaling up. This blends them into an even tint instead of stripes.
fine = 2
coarse_width = round(die_pixels_width * 2 / 3)
coarse_height = round(die_pixels_height * 2 / 3)
cell_scale = scale * fine * 2 / 3
cell_image = pya.QImage(coarse_width * fine, coarse_height * fine, pya.QImage.Format_RGB32)
cell_image.fill(pya.QColor("#FFFFFF"))
cell_painter = pya.QPainter(cell_image)
for label, hue, _ in units:
    fill = colour(hue)
    for x, y, width, height in cells[label]:
        cell_painter.fillRect(pya.QRectF((x - die_left) * cell_scale, (die_top - y - height) * cell_scale,
                                         width * cell_scale, height * cell_scale), fill)
cell_painter.end()
cell_image = cell_image.scaled(coarse_width, coarse_height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)
painter.drawImage(pya.QPointF(margin_left, margin_top),
                  cell_image.scaled(die_pixels_width, die_pixels_height, pya.Qt.IgnoreAspectRatio,
                                    pya.Qt.SmoothTransformation))

# Macros
unit_colours = {label: hue for label, hue, _ in units}
for name, x, y, width, height, role, unit in macros:
    hue = unit_colours.get(unit, "#707070")
    box = pya.QRectF(to_x(x), to_y(y + height), width * scale, height * scale)
    painter.setPen(pen(colour(hue), 2))
    painter.setBrush(pya.QBrush(colour(hue, 0.8)))
    painter.drawRect(box)
    painter.setPen(pya.QColor("#101010"))
    upright = box.height > 2 * box.width
    room = box.height - 8 if upright else box.width - 8
    size = 16
    while size > 9 and pya.QFontMetrics(font(size, True)).horizontalAdvance(role) > room:
        size -= 1
    painter.setFont(font(size, True))
    painter.save()
    painter.translate(box.center())
    if upright:
        painter.rotate(-90)
        text_box = pya.QRectF(-box.height / 2, -box.width / 2, box.height, box.width)
    else:
        text_box = pya.QRectF(-box.width / 2, -box.height / 2, box.width, box.height)
    painter.drawText(text_box, centred, role)
    painter.restore()

# Die outline
painter.setBrush(pya.QBrush())
painter.setPen(pen(pya.QColor("#000000"), 1.5))
painter.drawRect(pya.QRectF(margin_left, margin_top, die_pixels_width, die_pixels_height))

# Pins and their sides
tick = 6
painter.setFont(font(15))
for (side, label), (low, high, layers, ticks) in sorted(spans.items()):
    text = f"{label} ({', '.join(sorted(layers))})" if label != "clk" else "clk"
    painter.setPen(pen(pya.QColor("#404040"), 1))
    for position in ticks:
        if side == "N":
            painter.drawLine(pya.QLineF(to_x(position), margin_top, to_x(position), margin_top - tick))
        elif side == "S":
            bottom = margin_top + die_pixels_height
            painter.drawLine(pya.QLineF(to_x(position), bottom, to_x(position), bottom + tick))
        elif side == "E":
            right = margin_left + die_pixels_width
            painter.drawLine(pya.QLineF(right, to_y(position), right + tick, to_y(position)))
        else:
            painter.drawLine(pya.QLineF(margin_left, to_y(position), margin_left - tick, to_y(position)))
    painter.setPen(pya.QColor("#202020"))
    middle = (low + high) / 2
    text_width = pya.QFontMetrics(font(15)).horizontalAdvance(text) + 8
    if side == "N":
        painter.drawText(pya.QRectF(to_x(middle) - text_width / 2, 0, text_width, margin_top - tick),
                         centred, text)
    elif side == "S":
        left = max(to_x(middle) - text_width / 2, 0)
        painter.drawText(pya.QRectF(left, margin_top + die_pixels_height + tick, text_width, margin_bottom - tick),
                         centred, text)
    else:
        room = (margin_right if side == "E" else margin_left) - tick
        across = margin_left + die_pixels_width + tick + room / 2 if side == "E" else room / 2
        painter.save()
        painter.translate(pya.QPointF(across, to_y(middle)))
        painter.rotate(90 if side == "E" else -90)
        painter.drawText(pya.QRectF(-text_width / 2, -room / 2, text_width, room), centred, text)
        painter.restore()

# Legend
painter.setFont(font(16))
column_width = (image_width - 2 * margin_left) / legend_columns
for index, (label, hue, _) in enumerate(units):
    column = index // legend_rows
    row = index % legend_rows
    left = margin_left + column * column_width
    top = legend_top + row * legend_row
    painter.setPen(pen(pya.QColor("#000000"), 1))
    painter.setBrush(pya.QBrush(colour(hue)))
    painter.drawRect(pya.QRectF(left, top + 3, 16, 16))
    painter.setPen(pya.QColor("#101010"))
    painter.drawText(pya.QRectF(left + 24, top, column_width - 28, legend_row - 2),
                     left_aligned, label)

# Source
painter.setFont(font(13))
painter.setPen(pya.QColor("#606060"))
painter.drawText(pya.QRectF(margin_left, image_height - 24, image_width - 2 * margin_left, 20),
                 right_aligned,
                 f"{design_top}, {stage}.def of {run_dir}, die {die_width:.2f} x {die_height:.2f} um")
painter.end()

# Palette
# Every colour drawn is a unit's hue faded toward white or a grey, so a table of those keeps the
# picture unchanged to the eye at about a third of the file size.
table = []
for hue in [hue for _, hue, _ in units] + ["#707070"]:
    for step in range(15):
        shade = colour(hue, step / 15)
        table.append(0xFF000000 | shade.red << 16 | shade.green << 8 | shade.blue)
greys = 256 - len(table)
table += [0xFF000000 | round(255 * step / (greys - 1)) * 0x010101 for step in range(greys)]
image = image.convertToFormat(pya.QImage.Format_Indexed8, table, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)

if not image.save(image_file, "PNG"):
    raise RuntimeError(f"could not write {image_file}")
print(f"layout picture: {image_file}, {image_width} x {image_height} px")
