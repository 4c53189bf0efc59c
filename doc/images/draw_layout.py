import argparse
import os
import re
import subprocess
import sys
import tempfile
import zlib

import klayout.db as db
import klayout.lay as lay

# STYLE
BACKGROUND = 0x11151b
WIRE_COLORS = {
    "M2": 0x3d8bff,
    "M3": 0x19d3c5,
    "M4": 0xff3b5c,
    "M5": 0x46e05a,
    "M6": 0xffae00,
    "M7": 0xc562ff,
}
CELL_COLORS = {"routed": 0x343e4b, "placed": 0x6f8cab}
MACRO_FILL = 0x23344d
MACRO_FRAME = 0x8fc4ff
PARTITION_FRAME = 0xffffff
REGION_FRAME = 0xffe066
NOTCH_FILL = 0x8a8f98
BACKDROP = 0x0b0e12
INNER_BRIGHTNESS = 0.4                 # a partition's own wires in the top's picture
FILLERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
METALS = [f"M{index}" for index in range(1, 10)]
VIAS = "VIA_"                          # cells that the reader makes for vias
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans-Bold.ttf"


# FONT
class Font:
    def __init__(self, path):
        with open(path, "rb") as file:
            self.data = file.read()
        count = self.unsigned(4, 2)
        self.tables = {}
        for record in range(count):
            start = 12 + 16 * record
            self.tables[self.data[start:start + 4].decode("latin-1")] = self.unsigned(start + 8, 4)
        head = self.tables["head"]
        self.units = self.unsigned(head + 18, 2)
        self.long_offsets = self.signed(head + 50, 2) == 1
        self.metrics = self.unsigned(self.tables["hhea"] + 34, 2)
        self.characters = self.read_cmap()

    def unsigned(self, offset, size):
        return int.from_bytes(self.data[offset:offset + size], "big")

    def signed(self, offset, size):
        return int.from_bytes(self.data[offset:offset + size], "big", signed=True)

    def read_cmap(self):
        cmap = self.tables["cmap"]
        table = None
        for record in range(self.unsigned(cmap + 2, 2)):
            start = cmap + 4 + 8 * record
            if (self.unsigned(start, 2), self.unsigned(start + 2, 2)) == (3, 1):
                table = cmap + self.unsigned(start + 4, 4)
        if table is None or self.unsigned(table, 2) != 4:
            sys.exit("font has no Unicode map of format 4")
        segments = self.unsigned(table + 6, 2) // 2
        ends = table + 14
        starts = ends + 2 * segments + 2
        deltas = starts + 2 * segments
        ranges = deltas + 2 * segments
        characters = {}
        for code in range(32, 127):
            for segment in range(segments):
                end = self.unsigned(ends + 2 * segment, 2)
                start = self.unsigned(starts + 2 * segment, 2)
                if start <= code <= end:
                    delta = self.unsigned(deltas + 2 * segment, 2)
                    offset = self.unsigned(ranges + 2 * segment, 2)
                    if offset == 0:
                        glyph = (code + delta) & 0xffff
                    else:
                        glyph = self.unsigned(ranges + 2 * segment + offset + 2 * (code - start), 2)
                        glyph = (glyph + delta) & 0xffff if glyph else 0
                    characters[chr(code)] = glyph
                    break
        return characters

    def advance(self, glyph):
        return self.unsigned(self.tables["hmtx"] + 4 * min(glyph, self.metrics - 1), 2)

    def contours(self, glyph):
        loca = self.tables["loca"]
        if self.long_offsets:
            start, end = self.unsigned(loca + 4 * glyph, 4), self.unsigned(loca + 4 * glyph + 4, 4)
        else:
            start, end = 2 * self.unsigned(loca + 2 * glyph, 2), 2 * self.unsigned(loca + 2 * glyph + 2, 2)
        if start == end:
            return []
        offset = self.tables["glyf"] + start
        count = self.signed(offset, 2)
        if count < 0:
            return self.composite(offset + 10)
        ends = [self.unsigned(offset + 10 + 2 * index, 2) for index in range(count)]
        points = ends[-1] + 1
        position = offset + 10 + 2 * count
        position += 2 + self.unsigned(position, 2)
        flags = []
        while len(flags) < points:
            flag = self.data[position]
            position += 1
            repeat = 1
            if flag & 8:
                repeat += self.data[position]
                position += 1
            flags += [flag] * repeat
        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            values, value = [], 0
            for flag in flags:
                if flag & short:
                    step = self.data[position]
                    position += 1
                    value += step if flag & same else -step
                elif not flag & same:
                    value += self.signed(position, 2)
                    position += 2
                values.append(value)
            coordinates.append(values)
        result, first = [], 0
        for last in ends:
            result.append([(coordinates[0][index], coordinates[1][index], flags[index] & 1)
                           for index in range(first, last + 1)])
            first = last + 1
        return result

    def composite(self, position):
        result = []
        while True:
            flags, glyph = self.unsigned(position, 2), self.unsigned(position + 2, 2)
            position += 4
            if flags & 1:
                dx, dy = self.signed(position, 2), self.signed(position + 2, 2)
                position += 4
            else:
                dx, dy = self.signed(position, 1), self.signed(position + 1, 1)
                position += 2
            if not flags & 2 or flags & (8 | 0x40 | 0x80):
                sys.exit(f"glyph {glyph}: scaled or anchored components are not read")
            for contour in self.contours(glyph):
                result.append([(x + dx, y + dy, on) for x, y, on in contour])
            if not flags & 0x20:
                return result


def outline(contour, steps=4):
    # Two off-curve points in a row have an implied on-curve point between them.
    points = []
    for index, (x, y, on) in enumerate(contour):
        following = contour[(index + 1) % len(contour)]
        points.append((x, y, on))
        if not on and not following[2]:
            points.append(((x + following[0]) / 2, (y + following[1]) / 2, 1))
    start = next(index for index, point in enumerate(points) if point[2])
    points = points[start:] + points[:start]
    result = []
    for index, (x, y, on) in enumerate(points):
        if not on:
            continue
        result.append((x, y))
        middle = points[(index + 1) % len(points)]
        if not middle[2]:
            end = points[(index + 2) % len(points)]
            for step in range(1, steps):
                t = step / steps
                result.append(((1 - t) ** 2 * x + 2 * t * (1 - t) * middle[0] + t * t * end[0],
                               (1 - t) ** 2 * y + 2 * t * (1 - t) * middle[1] + t * t * end[1]))
    return result


def text_region(font, text, size):
    scale = size / font.units
    region = db.Region()
    x = 0
    for character in text:
        glyph = font.characters.get(character)
        if glyph is None:
            sys.exit(f"font has no glyph for {character!r}")
        glyph_region = db.Region()
        for contour in font.contours(glyph):
            points = [db.Point(round((x + px) * scale), round(py * scale)) for px, py in outline(contour)]
            glyph_region ^= db.Region(db.Polygon(points))
        region += glyph_region
        x += font.advance(glyph)
    return region


# READING
def def_from_odb(odb_path, directory):
    def_path = os.path.join(directory, os.path.basename(odb_path).replace(".odb", ".def"))
    script = os.path.join(directory, "write_def.tcl")
    with open(script, "w") as file:
        file.write(f"read_db {odb_path}\nwrite_def {def_path}\n")
    subprocess.run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_splash", "-threads", "2", script],
                   check=True, stdout=subprocess.DEVNULL)
    return def_path


def die_area(path):
    with open(path) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                points = [db.Point(values[index], values[index + 1]) for index in range(0, len(values), 2)]
                if len(points) == 2:
                    return db.Polygon(db.Box(points[0], points[1]))
                return db.Polygon(points)
            if line.startswith(("ROW", "COMPONENTS")):
                break
    sys.exit(f"{path}: no DIEAREA ahead of the rows")


def read_level(path, lefs, directory):
    if path.endswith(".odb"):
        path = def_from_odb(path, directory)
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_routing = True
    config.routing_suffix = ""
    config.instance_property_name = 1
    config.via_cellname_prefix = VIAS

    # The supply straps would hide the signal wires.
    for kind in ("special_routing", "via_geometry", "pins", "lef_pins", "obstructions", "labels", "lef_labels",
                 "fills", "blockages", "placement_blockages", "regions"):
        setattr(config, "produce_" + kind, False)
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    layout = db.Layout()
    layout.read(path, options)

    # Signal wires only, on fixed numbers
    numbers = {metal: 10 + index for index, metal in enumerate(METALS)}
    for index in list(layout.layer_indexes()):
        name = layout.get_info(index).name
        if name in numbers:
            layout.set_info(index, db.LayerInfo(numbers[name], 0))
        else:
            layout.delete_layer(index)
    return layout, die_area(path)


def read_masters(lefs):
    sizes, blocks = {}, set()
    for path in lefs:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro is not None and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro is not None and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
    return sizes, blocks


def boxes(cell, sizes, masters):
    found = []
    dbu = cell.layout().dbu
    for instance in cell.each_inst():
        master = instance.cell.name
        if master not in masters:
            continue
        width, height = sizes[master]
        box = db.Box(0, 0, round(width / dbu), round(height / dbu)).transformed(instance.cplx_trans)
        found.append((str(instance.property(1)), master, box, instance.cplx_trans))
    return found


def draw_cells(layout, sizes, blocks):
    # The reader leaves the cell masters empty, so each cell is drawn as its
    # LEF size. Fillers, end caps and taps would fill every row.
    placed = {instance.cell.name for instance in layout.top_cell().each_inst()}
    unknown = {name for name in placed - set(sizes) if not name.startswith(VIAS)}
    if unknown:
        sys.exit("no LEF size for " + " ".join(sorted(unknown)[:5]))
    masters = {name for name in sizes if name not in blocks and not FILLERS.match(name)}
    cells = db.Region()
    for _, _, box, _ in boxes(layout.top_cell(), sizes, masters):
        cells.insert(box)
    layout.top_cell().shapes(layout.layer(1, 0)).insert(cells.merged())


# DRAWING
def dimmed(color, factor):
    mixed = 0
    for shift in (16, 8, 0):
        value, base = (color >> shift) & 0xff, (BACKGROUND >> shift) & 0xff
        mixed |= round(base + (value - base) * factor) << shift
    return mixed


class Canvas:
    def __init__(self, layout, cell, font):
        self.layout = layout
        self.cell = cell
        self.font = font
        self.layers = {}
        self.labels = []

    def layer(self, name):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(200 + len(self.layers), 0)
        return self.layers[name]

    def insert(self, name, shape):
        self.cell.shapes(self.layer(name)).insert(shape)

    def width(self, text, size):
        return sum(self.font.advance(self.font.characters[character]) for character in text) * size / self.font.units

    def label(self, text, anchor, size, align="center", vertical=False, layer="text"):
        size_dbu = size / self.layout.dbu
        region = db.Region()
        lines = text.split("\n")
        for number, line in enumerate(lines):
            shape = text_region(self.font, line, size_dbu)
            offset = 0 if align == "left" else -round(self.width(line, size_dbu) / 2)
            shape.move(offset, -round(number * 1.2 * size_dbu))
            region += shape

        # Centered on the capitals, so that descenders do not lift the line
        capitals = round(0.73 * size_dbu)
        last_line = -round((len(lines) - 1) * 1.2 * size_dbu)
        region.move(0, -(capitals + last_line) // 2)
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        region.move(anchor.x, anchor.y)
        margin = round(0.3 * size_dbu)
        box = region.bbox().enlarged(margin, margin)
        self.insert("backdrop", box)
        self.insert(layer, region)
        self.labels.append(box)
        return box


def write_png(path, data, description):
    body = b"Description\0" + description.encode("latin-1")
    chunk = len(body).to_bytes(4, "big") + b"tEXt" + body + zlib.crc32(b"tEXt" + body).to_bytes(4, "big")
    with open(path, "wb") as file:
        file.write(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="level", required=True, help="the level's DEF, or its ODB")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", action="append", default=[], help="MASTER=DEF or MASTER=ODB")
    parser.add_argument("--metals", default="M2-M7")
    parser.add_argument("--stage", choices=["routed", "placed"], default="routed")
    parser.add_argument("--caption", required=True)
    parser.add_argument("--font", default=FONT)
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    first, last = (int(name[1:]) for name in arguments.metals.split("-"))
    metals = [f"M{index}" for index in range(first, last + 1)]
    inputs = [arguments.level, arguments.font] + arguments.lef
    inputs += [item.split("=", 1)[-1] for item in arguments.partition]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("missing " + " ".join(missing))
    sizes, blocks = read_masters(arguments.lef)
    work = tempfile.TemporaryDirectory(prefix="draw_layout.")

    layout, die = read_level(arguments.level, arguments.lef, work.name)
    draw_cells(layout, sizes, blocks)
    top = layout.top_cell()

    # PARTITION CONTENTS
    # A partition's own layout goes onto layers of its own (100 above the
    # level's), so that it can be drawn dimmer than the top's wires.
    partitions = {}
    for item in arguments.partition:
        master, path = item.split("=", 1)
        inner, _ = read_level(path, arguments.lef, work.name)
        draw_cells(inner, sizes, blocks)
        target = layout.cell(master)
        if target is None:
            sys.exit(f"{master} is not placed in {arguments.level}")
        layers = db.LayerMapping()
        for index in inner.layer_indexes():
            info = inner.get_info(index)
            layers.map(index, layout.layer(info.layer + 100, info.datatype))
        cells = db.CellMapping()
        cells.for_single_cell_full(target, inner.top_cell())
        target.copy_tree_shapes(inner.top_cell(), cells, layers)
        partitions[master] = target

    # BLOCKS
    canvas = Canvas(layout, top, Font(arguments.font))
    macros = blocks - set(partitions)
    partition_boxes = []
    macro_boxes = []
    for name, master, box, trans in boxes(top, sizes, macros | set(partitions)):
        if master in partitions:
            partition_boxes.append((name, box))
            for inner_name, _, inner_box, _ in boxes(partitions[master], sizes, macros):
                macro_boxes.append((inner_name, inner_box.transformed(trans), True))
        else:
            macro_boxes.append((name, box, False))
    canvas.insert("die", die)
    for _, box in partition_boxes:
        canvas.insert("partition", box)
    for _, box, _ in macro_boxes:
        canvas.insert("macro", box)
        canvas.insert("macro frame", box)

    # TOP REGIONS
    # The spine lies between the two rows of partitions, TOP-W west of the
    # lower row and TOP-E east of the upper row, all within the core margin,
    # which is the lower row's distance from the die edge.
    die_box = die.bbox()
    width_um = die_box.width() * layout.dbu
    big = 0.024 * width_um
    small = 0.015 * width_um
    regions = []
    notch = db.Region(die_box) - db.Region(die)
    if not notch.is_empty():
        canvas.insert("notch", notch)
        regions.append(("notch", notch))
    if partition_boxes:
        margin = min(box.bottom for _, box in partition_boxes) - die_box.bottom
        core = db.Region(die).sized(-margin)
        middle = die_box.center().y
        lower = [box for _, box in partition_boxes if box.center().y < middle]
        upper = [box for _, box in partition_boxes if box.center().y >= middle]
        spine_bottom = max(box.top for box in lower)
        spine_top = min(box.bottom for box in upper)
        spine = core & db.Region(db.Box(die_box.left, spine_bottom, die_box.right, spine_top))
        top_west = core & db.Region(db.Box(die_box.left, die_box.bottom, min(box.left for box in lower), spine_bottom))
        top_east = core & db.Region(db.Box(max(box.right for box in upper), spine_top, die_box.right, die_box.top))
        for name, region in (("spine", spine), ("TOP-W", top_west), ("TOP-E", top_east)):
            canvas.insert("region", region)
            regions.append((name, region))

    # LABELS
    def fitted(text, box, size, vertical=False):
        length = (box.height() if vertical else box.width()) * layout.dbu
        longest = max(canvas.width(line, 1.0) for line in text.split("\n"))
        return min(size, 0.9 * length / (longest + 0.6))

    for name, box in partition_boxes:
        canvas.label(name, box.center(), big)
    for name, region in regions:
        canvas.label(name, region.bbox().center(), fitted(name, region.bbox(), big), layer="region text")
    for name, box, inside in macro_boxes:
        if inside:
            index = re.search(r"[^./]*\[\d+\]", name)
            text = index.group(0) if index else name
            size = min(fitted(text, box, small, vertical=True), 0.6 * box.width() * layout.dbu)
            canvas.label(text, box.center(), size, vertical=True, layer="macro text")
        else:
            text = name.replace(".", ".\n")
            canvas.label(text, box.center(), fitted(text, box, big), layer="macro text")

    # CAPTION AND LEGEND
    line = die_box.bottom - round(1.8 * small / layout.dbu)
    x = die_box.left
    caption = canvas.label(arguments.caption, db.Point(x, line), small, align="left")
    x = caption.right + round(2.5 * small / layout.dbu)
    swatch = round(0.8 * small / layout.dbu)
    keys = ["cells"] + (metals if arguments.stage == "routed" else [])
    for key in keys:
        canvas.insert("key " + key, db.Box(x, line - swatch // 2, x + swatch, line + swatch // 2))
        box = canvas.label(key, db.Point(x + round(1.4 * swatch), line), small, align="left")
        x = box.right + round(1.5 * swatch)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

    def show(source, fill, frame=None, dither=0, width=1, style=0):
        properties = lay.LayerProperties()
        properties.source = f"{source}@1"
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = dither
        properties.line_style = style
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    def source(name):
        return f"{layout.get_info(canvas.layer(name)).layer}/0"

    # Later entries are drawn over earlier ones.
    cells = CELL_COLORS[arguments.stage]
    show(source("die"), BACKGROUND, 0x5a6270, dither=1, width=2)
    show(source("notch"), NOTCH_FILL, 0xb8bcc4, dither=13, width=2)
    show("1/0", cells)
    show("101/0", dimmed(cells, 0.55))
    show(source("key cells"), cells)
    show(source("macro"), MACRO_FILL)
    for metal in metals:
        layer = 10 + METALS.index(metal)
        show(f"{layer + 100}/0", dimmed(WIRE_COLORS[metal], INNER_BRIGHTNESS))
    for metal in metals:
        layer = 10 + METALS.index(metal)
        show(f"{layer}/0", WIRE_COLORS[metal])
        show(source("key " + metal), WIRE_COLORS[metal])
    show(source("macro frame"), MACRO_FRAME, dither=1, width=2)
    show(source("region"), REGION_FRAME, dither=1, width=3, style=2)
    show(source("partition"), PARTITION_FRAME, dither=1, width=4)
    show(source("backdrop"), BACKDROP)
    show(source("text"), PARTITION_FRAME)
    show(source("region text"), REGION_FRAME)
    show(source("macro text"), MACRO_FRAME)
    view.max_hier()

    # The wires are drawn without oversampling, which keeps the files small,
    # and only the labels are taken from an oversampled image.
    frame = top.dbbox().enlarged(0.015 * width_um, 0.015 * width_um)
    width = arguments.width
    height = round(width * frame.height() / frame.width())
    image = view.get_pixels_with_options(width, height, 0, 1, 0, frame)
    smooth = view.get_pixels_with_options(width, height, 0, 2, 0, frame)
    scale = width / frame.width()
    for box in canvas.labels:
        left = max(0, int((box.left * layout.dbu - frame.left) * scale) - 1)
        right = min(width, int((box.right * layout.dbu - frame.left) * scale) + 2)
        top_row = max(0, int((frame.top - box.top * layout.dbu) * scale) - 1)
        bottom_row = min(height, int((frame.top - box.bottom * layout.dbu) * scale) + 2)
        for y in range(top_row, bottom_row):
            for x in range(left, right):
                image.set_pixel(x, y, smooth.pixel(x, y))
    description = f"{arguments.caption}, drawn by doc/images/draw_layout.py (make images)"
    write_png(arguments.png, image.to_png_data(), description)


if __name__ == "__main__":
    main()
