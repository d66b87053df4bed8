#!/usr/bin/env python3
"""Layout pictures of an ECO revision of the top, drawn with KLayout from its
routed DEF: the whole die and the region of the patch, with the cells that the
ECO added, resized and moved marked over the placement, the free pool and the
lanes.
"""

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

PICTURE_WIDTH = 1600
ZOOM_MARGIN = 10.0

# Smallest side of a marked cell in the whole-die picture, in um
WHOLE_MARK_SIZE = 3.0

LEGEND_HEIGHT = 10.0

# Labels in KLayout's stick font, which scales and turns; its character
# width and line pitch in text heights were measured on rendered pictures
STICK_FONT = "2"
LABEL_PIXELS = 12
CHARACTER_WIDTH = 0.75
LINE_PITCH = 1.5

HOLLOW = 1

HIDDEN_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
FREE_POOL_PREFIX = "u_alloc."
READ_ARBITER_PREFIX = "u_read_arb"

BACKGROUND = "#ffffff"
DIE_COLOUR = 0x000000
CELL_COLOUR = 0xb4b4b4
BLOCK_FILL = 0xe4ecf4
BLOCK_FRAME = 0x34495e
LABEL_COLOUR = 0x1b2631

# Classes of cells, bottom to top, with fill and frame colours
CLASSES = [
    ("cells", "standard cells", CELL_COLOUR, CELL_COLOUR),
    ("free_pool", "free-pool registers", 0x1e9e3c, 0x137028),
    ("read_arbiter", "read-arbitration registers", 0x1f5fd0, 0x133c88),
    ("repair", "repair buffers", 0xff8c00, 0xc06000),
    ("patch", "patch cells", 0xe00000, 0xa00000),
    ("resized", "resized cells", 0xffd700, 0xb89400),
    ("moved", "moved cells", 0xe000e0, 0x9a009a),
]
MARKS = ("repair", "patch", "resized", "moved")

SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}


def fail(message):
    sys.exit(f"eco_picture: {message}")


def require(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")


def plain(name):
    """Instance name without the DEF escapes."""
    return name.replace("\\", "")


# Inputs

def read_lef_sizes(paths):
    """Size in um and class of each macro of the LEFs."""
    masters = {}
    for path in paths:
        require(path)
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = [None, None, "CORE"]
                elif macro and words[0] == "SIZE":
                    masters[macro][0] = float(words[1])
                    masters[macro][1] = float(words[3])
                elif macro and words[0] == "CLASS" and len(words) > 1:
                    masters[macro][2] = words[1]
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return masters


def read_changes(path):
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] not in changes or len(words) < 2:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            changes[words[0]].append(words[1])
    return changes


def read_patch(path):
    """Gates and registers that the patch record adds."""
    gates, registers = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "cell":
                gates.append(words[1])
            elif words and words[0] == "flop":
                registers.append(words[1])
    return gates, registers


def read_def(path, wanted):
    """Die box, database units per um and the components other than fill,
    decap and tap cells (those too if wanted), each as master, location in
    database units and orientation."""
    die = None
    units = None
    components = {}
    declared = None
    count = 0
    section = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            count += 1
            name, master = words[1], words[2]
            if HIDDEN_MASTER.match(master) and name not in wanted:
                continue
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    components[name] = (master, int(words[at + 2]), int(words[at + 3]), words[at + 5])
                    break
            else:
                components[name] = (master, None, None, None)
    if die is None or units is None or declared is None:
        fail(f"{path} has no DIEAREA, UNITS or COMPONENTS")
    if count != declared:
        fail(f"{path} declares {declared} components but holds {count}")
    return die, units, components


# Classification

def classify(components, masters, changes, patch_cells):
    marks = {mark: [] for mark in MARKS}
    added = set(changes["added"])
    for name in changes["added"]:
        marks["patch" if name in patch_cells else "repair"].append(name)
    marks["resized"] = list(changes["resized"])
    marks["moved"] = list(changes["moved"])

    marked = set()
    for names in marks.values():
        marked.update(names)
    missing = sorted(name for name in marked if name not in components)
    if missing:
        fail(f"{len(missing)} cells of the changes are not in the DEF, first {missing[0]}")
    unplaced = sorted(name for name in marked if components[name][1] is None)
    if unplaced:
        fail(f"{len(unplaced)} marked cells are not placed, first {unplaced[0]}")
    kept = sorted(name for name in changes["removed"] if name in components and name not in added)
    if kept:
        fail(f"{len(kept)} removed cells are still in the DEF, first {kept[0]}")

    classes = {key: [] for key, *_ in CLASSES if key not in MARKS}
    blocks = []
    for name, (master, x, y, orient) in components.items():
        if master not in masters or masters[master][0] is None:
            fail(f"no LEF size for {master} of {name}")
        if x is None or HIDDEN_MASTER.match(master):
            continue
        if masters[master][2] == "BLOCK":
            blocks.append(name)
            continue
        text = plain(name)
        if REGISTER_MASTER.match(master) and text.startswith(FREE_POOL_PREFIX):
            classes["free_pool"].append(name)
        elif REGISTER_MASTER.match(master) and text.startswith(READ_ARBITER_PREFIX):
            classes["read_arbiter"].append(name)
        else:
            classes["cells"].append(name)
    if not blocks:
        fail("the DEF holds no lane or macro")
    return classes, marks, blocks


def cell_box(component, masters, units):
    """Placed box of a component in um."""
    master, x, y, orient = component
    width, height = masters[master][:2]
    if orient in SWAPPED_ORIENTS:
        width, height = height, width
    return db.DBox(x / units, y / units, x / units + width, y / units + height)


def blend(first, second):
    """Colour halfway between two."""
    return sum(((first >> shift & 255) + (second >> shift & 255)) // 2 << shift for shift in (0, 8, 16))


def grown(box, size):
    """Box grown about its centre to at least size on each side."""
    centre = box.center()
    half_width = max(box.width(), size) / 2
    half_height = max(box.height(), size) / 2
    return db.DBox(centre.x - half_width, centre.y - half_height,
                   centre.x + half_width, centre.y + half_height)


def bounding_box(boxes):
    total = db.DBox()
    for box in boxes:
        total += box
    return total


# Drawing

def block_label(name, box, pixel):
    """Instance name centred on its box, a line per level of hierarchy,
    upright in a box taller than wide, shrunk to fit the box."""
    lines = re.sub(r"\.(?=.)", ".\n", plain(name))
    longest = max(len(line) for line in lines.split("\n"))
    upright = box.height() > box.width()
    along, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    size = min(LABEL_PIXELS * pixel,
               0.8 * along / (CHARACTER_WIDTH * longest),
               0.8 * across / (LINE_PITCH * (lines.count("\n") + 1)))
    rotation = db.DTrans.R90 if upright else db.DTrans.R0
    label = db.DText(lines, db.DTrans(rotation, box.center().to_v()))
    label.size = size
    label.halign = db.DText.HAlignCenter
    label.valign = db.DText.VAlignCenter
    return label


def picture_height(area):
    return max(1, round(PICTURE_WIDTH * area.height() / area.width()))


class Picture:
    """One layout in memory, with a layer for each class and view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("eco_picture")
        self.layers = []
        self.nodes = {}
        self.view = None

    def layer(self, key, fill, frame, dither=0, width=1):
        number = len(self.layers) + 1
        index = self.layout.layer(number, 0, key)
        self.layers.append((key, number, fill, frame, dither, width))
        return self.top.shapes(index)

    def render(self, path, area, shown):
        # The view owns the layout once shown, so one view draws every picture
        if self.view is None:
            self.view = lay.LayoutView()
            for option, value in (("background-color", BACKGROUND), ("grid-visible", "false"),
                                  ("inst-visible", "false"), ("text-color", "#%06x" % LABEL_COLOUR),
                                  ("text-font", STICK_FONT), ("apply-text-trans", "true"),
                                  ("text-point-mode", "false")):
                self.view.set_config(option, value)
            self.view.show_layout(self.layout, False)
            self.view.max_hier()
            self.view.clear_layers()
            for key, number, fill, frame, dither, width in self.layers:
                properties = lay.LayerPropertiesNode()
                properties.source = f"{number}/0@1"
                properties.fill_color = fill
                properties.frame_color = frame
                properties.dither_pattern = dither
                properties.width = width
                self.nodes[key] = self.view.insert_layer(self.view.end_layers(), properties)
        for key, node in self.nodes.items():
            node.visible = key in shown

        if os.path.exists(path):
            os.remove(path)
        try:
            self.view.save_image_with_options(path, PICTURE_WIDTH, picture_height(area), 0, 1, 0, area, False)
        except RuntimeError as error:
            fail(f"cannot write {path}: {error}")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"no picture written to {path}")


def draw(picture, die_box, boxes, classes, marks, blocks, whole_area, zoom_area):
    whole_pixel = whole_area.width() / PICTURE_WIDTH
    zoom_pixel = zoom_area.width() / PICTURE_WIDTH

    picture.layer("die", 0xffffff, DIE_COLOUR, dither=HOLLOW, width=2).insert(die_box)

    for key, _, fill, frame in CLASSES:
        if key in MARKS:
            continue
        shapes = picture.layer(key, fill, frame)
        for name in classes[key]:
            shapes.insert(boxes[name])

    block_shapes = picture.layer("blocks", BLOCK_FILL, BLOCK_FRAME, width=2)
    for name in blocks:
        block_shapes.insert(boxes[name])

    # Marked cells, true size and grown
    for key, _, fill, frame in CLASSES:
        if key not in MARKS:
            continue
        true_shapes = picture.layer(key + "_true", fill, frame)
        grown_shapes = picture.layer(key + "_grown", fill, blend(fill, frame))
        for name in marks[key]:
            true_shapes.insert(boxes[name])
            grown_shapes.insert(grown(boxes[name], WHOLE_MARK_SIZE))

    # Block labels
    whole_labels = picture.layer("whole_labels", LABEL_COLOUR, LABEL_COLOUR)
    zoom_labels = picture.layer("zoom_labels", LABEL_COLOUR, LABEL_COLOUR)
    for name in blocks:
        whole_labels.insert(block_label(name, boxes[name], whole_pixel))
        seen = boxes[name] & zoom_area
        if not seen.empty() and seen.width() > 0 and seen.height() > 0:
            zoom_labels.insert(block_label(name, seen, zoom_pixel))

    # Legend under the die
    legend = picture.layer("legend", LABEL_COLOUR, LABEL_COLOUR)
    step = die_box.width() / len(CLASSES)
    y = die_box.bottom - LEGEND_HEIGHT / 2
    swatch = LABEL_PIXELS * whole_pixel / 2
    for number, (key, text, fill, frame) in enumerate(CLASSES):
        x = die_box.left + number * step
        picture.layer(key + "_legend", fill, frame).insert(db.DBox(x, y - swatch, x + 2 * swatch, y + swatch))
        label = db.DText(text, db.DTrans(db.DVector(x + 3 * swatch, y)))
        label.size = LABEL_PIXELS * whole_pixel * 0.8
        label.valign = db.DText.VAlignCenter
        legend.insert(label)


def main():
    parser = argparse.ArgumentParser(
        description="Draw the whole die and the patch region of an ECO revision of the top, "
        "with the patch cells (red), the other added cells or repair buffers (orange), "
        "resized (yellow) and moved cells (magenta) over the standard cells (grey), "
        "free-pool (green) and read-arbitration (blue) registers and the lanes and macros.")
    parser.add_argument("--eco", required=True, help="revision name, e.g. eco1")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the revision")
    parser.add_argument("--changes", required=True,
                        help="changes.txt of the revision: added, removed, resized and moved cells")
    parser.add_argument("--patch", required=True,
                        help="patch record of the revision (its cell and flop lines are the patch cells)")
    parser.add_argument("--lef", required=True, nargs="+",
                        help="LEFs of the cells, macros and lanes, for their sizes")
    parser.add_argument("--out-whole", required=True, help="PNG of the whole die")
    parser.add_argument("--out-zoom", required=True,
                        help=f"PNG of the patch cells' bounding box with a {ZOOM_MARGIN:g} um margin")
    arguments = parser.parse_args()
    start = time.time()

    for path in (arguments.def_path, arguments.changes, arguments.patch):
        require(path)
    masters = read_lef_sizes(arguments.lef)
    changes = read_changes(arguments.changes)
    gates, registers = read_patch(arguments.patch)

    # Patch cells against the changes
    patch_cells = set(gates) | set(registers)
    if not patch_cells:
        fail(f"{arguments.patch} names no patch cell")
    added = set(changes["added"])
    absent = sorted(patch_cells - added)
    if absent:
        fail(f"{len(absent)} patch cells are not added in {arguments.changes}, first {absent[0]}")
    unrecorded = sorted(name for name in added - patch_cells if name.startswith(arguments.eco + "_"))
    if unrecorded:
        fail(f"{len(unrecorded)} added {arguments.eco}_* cells are not in {arguments.patch}, "
             f"first {unrecorded[0]}")

    wanted = set()
    for names in changes.values():
        wanted.update(names)
    die, units, components = read_def(arguments.def_path, wanted)
    classes, marks, blocks = classify(components, masters, changes, patch_cells)

    # Views
    boxes = {name: cell_box(components[name], masters, units)
             for names in list(classes.values()) + list(marks.values()) + [blocks] for name in names}
    die_box = db.DBox(*(value / units for value in die))
    whole_area = db.DBox(die_box.left, die_box.bottom - LEGEND_HEIGHT, die_box.right, die_box.top)
    whole_area = whole_area.enlarged(2.0, 2.0)
    patch_box = bounding_box(boxes[name] for name in marks["patch"])
    zoom_area = patch_box.enlarged(ZOOM_MARGIN, ZOOM_MARGIN)

    picture = Picture()
    draw(picture, die_box, boxes, classes, marks, blocks, whole_area, zoom_area)

    print(f"eco_picture {arguments.eco}: {len(changes['added'])} added "
          f"({len(marks['patch'])} patch cells, {len(marks['repair'])} repair), "
          f"{len(marks['resized'])} resized, {len(marks['moved'])} moved, "
          f"{len(changes['removed'])} removed; patch region "
          f"({patch_box.left:.2f} {patch_box.bottom:.2f}) ({patch_box.right:.2f} {patch_box.top:.2f}) um")

    base = ["die", "blocks"] + [key for key, *_ in CLASSES if key not in MARKS]
    whole_shown = base + [key + "_grown" for key in MARKS] + ["whole_labels", "legend"] \
        + [key + "_legend" for key, *_ in CLASSES]
    zoom_shown = base + [key + "_true" for key in MARKS] + ["zoom_labels"]
    views = [(arguments.out_whole, whole_area, whole_shown), (arguments.out_zoom, zoom_area, zoom_shown)]
    inside = {}
    for path, area, _ in views:
        inside[path] = sum(1 for key in MARKS for name in marks[key] if boxes[name].overlaps(area))
        if not inside[path]:
            fail(f"nothing marked inside the view of {path}")
    for path, area, shown in views:
        picture.render(path, area, shown)
        print(f"eco_picture {arguments.eco}: {path} {PICTURE_WIDTH} x {picture_height(area)} px, "
              f"{inside[path]} marked cells in view")
    print(f"eco_picture {arguments.eco}: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
