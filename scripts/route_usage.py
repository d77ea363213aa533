#!/usr/bin/env python3
# =====================================================================
# route_usage.py : global-route guides per track, by layer
# =====================================================================

import argparse
import os
import re
import struct
import sys
import textwrap
import zlib

import numpy

from layout_reader import ReadError, placed_box, read_lef, unescape

LAYERS         = ("M2", "M3", "M4", "M5", "M6", "M7")
COLUMNS        = 3
MARGIN         = 16
GAP            = 36
FONT_SCALE     = 2
LINE_HEIGHT    = 9 * FONT_SCALE
MARKER_MARGIN  = 3

# Heat scale, 0 to 100 % of the tracks, with one colour above it
HEAT_STOPS     = (0.0, 0.25, 0.50, 0.75, 1.00)
HEAT_COLOURS   = ((0, 0, 48), (0, 80, 200), (0, 176, 96), (240, 224, 0), (255, 32, 0))
ABOVE_COLOUR   = (255, 64, 255)
BACKGROUND     = (24, 24, 24)
TEXT_COLOUR    = (230, 230, 230)
DIE_COLOUR     = (150, 150, 150)
MACRO_COLOUR   = (255, 255, 255)
MARKER_COLOUR  = (0, 255, 255)


# =====================================================================
# Route guides
# =====================================================================

def read_guides(path, layer_names):
    """Rectangles of every net as arrays, with their line numbers."""
    layer_index = {name: position for position, name in enumerate(layer_names)}
    nets, layers, boxes, numbers = [], [], [], []
    net = -1
    state = "name"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if state == "open":
                if words != ["("]:
                    raise ReadError(f"{path}:{number}: a net name is not followed by '('")
                state = "guides"
            elif state == "guides" and words == [")"]:
                state = "name"
            elif state == "guides":
                if len(words) != 5 or words[4] not in layer_index:
                    raise ReadError(f"{path}:{number}: unparsed guide line: {line.strip()}")
                try:
                    box = [int(word) for word in words[:4]]
                except ValueError:
                    raise ReadError(f"{path}:{number}: unparsed guide line: {line.strip()}")
                if box[0] >= box[2] or box[1] >= box[3]:
                    raise ReadError(f"{path}:{number}: guide has no area: {line.strip()}")
                nets.append(net)
                layers.append(layer_index[words[4]])
                boxes.append(box)
                numbers.append(number)
            elif len(words) == 1 and words[0] not in ("(", ")"):
                net += 1
                state = "open"
            else:
                raise ReadError(f"{path}:{number}: unparsed line outside a net: {line.strip()}")
    if state != "name":
        raise ReadError(f"{path}: the last net is not closed by ')'")
    if not boxes:
        raise ReadError(f"{path}: holds no route guide")
    return (numpy.array(nets, dtype=numpy.int64), numpy.array(layers, dtype=numpy.int64),
            numpy.array(boxes, dtype=numpy.int64).reshape(-1, 4), numpy.array(numbers), net + 1)


def count_guides(path, guides, layer_names, bounds_x, bounds_y):
    """Nets whose guides cover each gcell, one count per net and layer."""
    nets, layers, boxes, numbers, net_count = guides
    width, height = len(bounds_x) - 1, len(bounds_y) - 1

    # Gcell alignment
    for axis, bounds, low, high in (("x", bounds_x, 0, 2), ("y", bounds_y, 1, 3)):
        for column in (low, high):
            stray = ~numpy.isin(boxes[:, column], bounds)
            if stray.any():
                first = numpy.flatnonzero(stray)[0]
                raise ReadError(f"{path}:{numbers[first]}: guide edge {axis} = {boxes[first, column]} "
                                f"is off the DEF's gcell grid")

    drawn = numpy.isin(layers, [layer_names.index(name) for name in LAYERS])
    nets, layers, boxes = nets[drawn], layers[drawn], boxes[drawn]
    first_x = numpy.searchsorted(bounds_x, boxes[:, 0])
    first_y = numpy.searchsorted(bounds_y, boxes[:, 1])
    span_x = numpy.searchsorted(bounds_x, boxes[:, 2]) - first_x
    span_y = numpy.searchsorted(bounds_y, boxes[:, 3]) - first_y

    # One entry per covered gcell
    cells = span_x * span_y
    owner = numpy.repeat(numpy.arange(len(cells)), cells)
    local = numpy.arange(cells.sum()) - numpy.repeat(numpy.cumsum(cells) - cells, cells)
    column = first_x[owner] + local % span_x[owner]
    row = first_y[owner] + local // span_x[owner]
    cell_count = width * height
    key = (nets[owner] * len(layer_names) + layers[owner]) * cell_count + row * width + column

    # A net that crosses a gcell twice on one layer counts once
    key = numpy.unique(key)
    slot = (key // cell_count) % len(layer_names) * cell_count + key % cell_count
    counts = numpy.bincount(slot, minlength=len(layer_names) * cell_count)
    return counts.reshape(len(layer_names), height, width), net_count


# =====================================================================
# DEF head and components
# =====================================================================

def read_def_head(path, library):
    """Units, die, gcell grid, tracks and macro boxes of a DEF."""
    head = {"units": None, "die": None, "grid": {"X": set(), "Y": set()}, "tracks": {}, "macros": []}
    in_components = False
    finished = False
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_components:
                key = words[0]
                if key == "UNITS":
                    head["units"] = int(words[3])
                elif key == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = values[0::2], values[1::2]
                    if len(values) < 4 or len(xs) != len(ys):
                        raise ReadError(f"{path}:{number}: unparsed DIEAREA")
                    head["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif key in ("TRACKS", "GCELLGRID"):
                    _grid_line(path, number, words, head)
                elif key == "COMPONENTS":
                    in_components = True
                continue
            if words[0] == "END" and words[1:] == ["COMPONENTS"]:
                finished = True
                break
            statement.extend(words)
            if not statement[-1].endswith(";"):
                continue
            _component(path, number, statement, head, library)
            statement = []

    if head["units"] is None or head["die"] is None:
        raise ReadError(f"{path}: has no UNITS or DIEAREA")
    if not finished:
        raise ReadError(f"{path}: has no complete COMPONENTS section")
    if not head["grid"]["X"] or not head["grid"]["Y"]:
        raise ReadError(f"{path}: has no GCELLGRID in X and Y")
    if not head["macros"]:
        raise ReadError(f"{path}: places none of the macros {' '.join(sorted(library.masters))}")

    # LEF sizes are in microns
    for macro in head["macros"]:
        master = library.masters[macro["master"]]
        size = (round(master.width * head["units"]), round(master.height * head["units"]))
        macro["box"] = placed_box(*macro["origin"], macro["orient"], *size)
    return head


def _grid_line(path, number, words, head):
    text = " ".join(words)
    match = re.fullmatch(r"(TRACKS|GCELLGRID) ([XY]) (-?\d+) DO (\d+) STEP (\d+)((?: LAYER(?: \S+)+)?) ;", text)
    if not match:
        raise ReadError(f"{path}:{number}: unparsed {words[0]} line: {text}")
    kind, axis, start, count, step, layers = match.groups()
    positions = range(int(start), int(start) + int(count) * int(step), int(step)) if int(step) else [int(start)]
    if kind == "GCELLGRID":
        head["grid"][axis].update(positions)
        return
    for layer in layers.split()[1:]:
        head["tracks"].setdefault((layer, axis), set()).update(positions)


def _component(path, number, words, head, library):
    if words[0] != "-" or len(words) < 4:
        raise ReadError(f"{path}:{number}: unparsed component: {' '.join(words)}")
    master = words[2]
    if master not in library.masters:
        return
    text = " ".join(words)
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", text)
    if not match:
        raise ReadError(f"{path}:{number}: macro {words[1]} has no placement")
    head["macros"].append({"name": unescape(words[1]), "master": master,
                           "origin": (int(match.group(1)), int(match.group(2))), "orient": match.group(3)})


def gcell_bounds(head):
    """Gcell edges per axis; the last gcell runs to the die edge."""
    low_x, low_y, high_x, high_y = head["die"]
    result = []
    for axis, low, high in (("X", low_x, high_x), ("Y", low_y, high_y)):
        lines = sorted(value for value in head["grid"][axis] if low < value < high)
        result.append(numpy.array([low] + lines + [high], dtype=numpy.int64))
    return result


def tracks_per_gcell(head, layer, direction, bounds_x, bounds_y):
    """Tracks across each gcell row (horizontal) or column (vertical)."""
    axis, bounds = ("Y", bounds_y) if direction == "Horizontal" else ("X", bounds_x)
    positions = head["tracks"].get((layer, axis))
    if not positions:
        raise ReadError(f"the DEF has no TRACKS {axis} for {layer}")
    counts, _ = numpy.histogram(sorted(positions), bins=bounds)
    if (counts == 0).any():
        raise ReadError(f"{layer} has gcells without a track in the DEF")
    return counts


# =====================================================================
# Router log and congestion report
# =====================================================================

def read_log(path):
    """Directions, derating and final usage per layer from the router log."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    resources = _table(path, lines, "Routing resources analysis:",
                       r"(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%")
    final = _table(path, lines, "Final congestion report:",
                   r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")
    layers = {}
    for name in LAYERS:
        if name not in resources or name not in final:
            raise ReadError(f"{path}: {name} is missing from the router's tables")
        _, direction, original, derated, reduction = resources[name]
        _, resource, demand, usage, _, _, overflow = final[name]
        layers[name] = {"direction": direction, "original": int(original), "derated": int(derated),
                        "reduction": float(reduction), "resource": int(resource), "demand": int(demand),
                        "usage": float(usage), "overflow": int(overflow)}
    if "Total" not in final:
        raise ReadError(f"{path}: the final congestion report has no Total row")
    return layers, int(final["Total"][-1])


def _table(path, lines, title, pattern):
    """Rows of the last table under a title, keyed by their first word."""
    starts = [index for index, line in enumerate(lines) if line.strip().endswith(title)]
    if not starts:
        raise ReadError(f"{path}: has no '{title}' table")
    index = starts[-1] + 1
    rules = 0
    rows = {}
    while index < len(lines) and rules < 2:
        line = lines[index].strip()
        index += 1
        if re.fullmatch(r"-{10,}", line):
            rules += 1
            continue
        if rules == 0:
            continue
        match = re.fullmatch(pattern, line)
        if not match:
            raise ReadError(f"{path}:{index}: unparsed row of '{title}': {line}")
        rows[match.group(1)] = match.groups()
    if rules < 2:
        raise ReadError(f"{path}: the '{title}' table is not closed")
    if re.fullmatch(r"Total\s.*", lines[index].strip() if index < len(lines) else ""):
        match = re.fullmatch(pattern, lines[index].strip())
        if not match:
            raise ReadError(f"{path}:{index + 1}: unparsed Total row of '{title}'")
        rows["Total"] = match.groups()
    return rows


def read_congestion(path, units):
    """Overflowed gcells of the router's congestion report, in DEF units."""
    entries = []
    entry = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", text)
            if match:
                entry = {"direction": match.group(1)}
                entries.append(entry)
                continue
            if entry is None:
                raise ReadError(f"{path}:{number}: unparsed line before the first violation: {text}")
            match = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
            if match:
                entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in match.groups())
                continue
            match = re.fullmatch(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", text)
            if match:
                entry["box"] = tuple(round(float(value) * units) for value in match.groups()[:4])
                entry["layer"] = match.group(5)
                continue
            if re.fullmatch(r"srcs:(?: .*)?", text):
                continue
            raise ReadError(f"{path}:{number}: unparsed line: {text}")
    for entry in entries:
        if "box" not in entry or "overflow" not in entry:
            raise ReadError(f"{path}: a violation lacks its bbox or comment line")
    return entries


# =====================================================================
# Drawing
# =====================================================================

# 5 x 7 glyphs with one row of descender, each row 5 bits from the top,
# leftmost pixel first
GLYPHS = {
    "A": "0E 11 11 1F 11 11 11", "B": "1E 11 11 1E 11 11 1E", "C": "0E 11 10 10 10 11 0E",
    "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11", "I": "0E 04 04 04 04 04 0E",
    "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0E 11 11 11 11 11 0E",
    "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "a": "00 00 0E 01 0F 11 0F", "b": "10 10 16 19 11 11 1E", "c": "00 00 0E 10 10 11 0E",
    "d": "01 01 0D 13 11 11 0F", "e": "00 00 0E 11 1F 10 0E", "f": "06 09 08 1C 08 08 08",
    "g": "00 00 0F 11 11 0F 01 0E", "h": "10 10 16 19 11 11 11", "i": "04 00 0C 04 04 04 0E",
    "j": "02 00 06 02 02 02 12 0C", "k": "10 10 12 14 18 14 12", "l": "0C 04 04 04 04 04 0E",
    "m": "00 00 1A 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0E 11 11 11 0E",
    "p": "00 00 1E 11 11 1E 10 10", "q": "00 00 0D 13 11 0F 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0E 10 0E 01 1E", "t": "08 08 1C 08 08 09 06", "u": "00 00 11 11 11 13 0D",
    "v": "00 00 11 11 11 0A 04", "w": "00 00 11 11 15 15 0A", "x": "00 00 11 0A 04 0A 11",
    "y": "00 00 11 11 11 0F 01 0E", "z": "00 00 1F 02 04 08 1F",
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", " ": "00 00 00 00 00 00 00", "%": "18 19 02 04 08 13 03",
    ".": "00 00 00 00 00 0C 0C", ",": "00 00 00 00 00 0C 04 08", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", "/": "00 01 02 04 08 10 00", "-": "00 00 00 1F 00 00 00",
    ":": "00 0C 0C 00 0C 0C 00", "=": "00 00 1F 00 1F 00 00", "<": "02 04 08 10 08 04 02",
    ">": "08 04 02 01 02 04 08", "+": "00 04 04 1F 04 04 00", "_": "00 00 00 00 00 00 1F",
    "'": "04 04 08 00 00 00 00",
}


def text_width(text):
    return len(text) * 6 * FONT_SCALE


def draw_text(image, x, y, text, colour=TEXT_COLOUR):
    for character in text:
        if character not in GLYPHS:
            raise ValueError(f"no glyph for {character!r}")
        for row, value in enumerate(GLYPHS[character].split()):
            bits = int(value, 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top, left = y + row * FONT_SCALE, x + column * FONT_SCALE
                    image[top:top + FONT_SCALE, left:left + FONT_SCALE] = colour
        x += 6 * FONT_SCALE


def draw_box(image, left, top, right, bottom, colour, thickness=1):
    """Outline whose inner edge is the given pixel box, inclusive."""
    height, width, _ = image.shape
    for step in range(thickness):
        x0, y0, x1, y1 = left - step, top - step, right + step, bottom + step
        if x0 < 0 or y0 < 0 or x1 >= width or y1 >= height:
            continue
        image[y0, x0:x1 + 1] = colour
        image[y1, x0:x1 + 1] = colour
        image[y0:y1 + 1, x0] = colour
        image[y0:y1 + 1, x1] = colour


def heat(ratio):
    """RGB of a guides-per-track ratio."""
    channels = [numpy.interp(ratio, HEAT_STOPS, [colour[index] for colour in HEAT_COLOURS]) for index in range(3)]
    rgb = numpy.stack(channels, axis=-1).astype(numpy.uint8)
    rgb[ratio > 1.0] = ABOVE_COLOUR
    return rgb


def to_pixel(value, bounds):
    """Fractional gcell position of a coordinate."""
    return numpy.interp(value, bounds, numpy.arange(len(bounds)))


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    temporary = path + ".part"
    with open(temporary, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))
    os.replace(temporary, path)


# =====================================================================
# Main
# =====================================================================

def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros to outline")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="bsd_slice")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Remove the old picture first, so that a failed run leaves none behind
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    for path in (arguments.guide, arguments.layout, arguments.log):
        if not os.path.isfile(path):
            raise ReadError(f"{path} does not exist")

    # Inputs
    # The LEF reader also takes PROPERTYDEFINITIONS lines such as
    # "MACRO width INTEGER" for masters, so keep the BLOCK class alone.
    library = read_lef(arguments.lef)
    library.masters = {name: master for name, master in library.masters.items() if master.kind.startswith("BLOCK")}
    if not library.masters:
        raise ReadError("the LEF files hold no BLOCK macro")
    for master in library.masters.values():
        if master.width is None or master.height is None:
            raise ReadError(f"macro {master.name} has no SIZE in its LEF")
    log_layers, log_overflow = read_log(arguments.log)
    head = read_def_head(arguments.layout, library)
    units = head["units"]
    bounds_x, bounds_y = gcell_bounds(head)
    layer_names = sorted({layer for layer, _ in head["tracks"]})
    for name in LAYERS:
        if name not in layer_names:
            raise ReadError(f"{arguments.layout}: has no TRACKS for {name}")
    guides = read_guides(arguments.guide, layer_names)
    counts, net_count = count_guides(arguments.guide, guides, layer_names, bounds_x, bounds_y)
    # The router writes no congestion report for a route without overflow
    if os.path.isfile(arguments.congestion):
        overflows = read_congestion(arguments.congestion, units)
    elif log_overflow == 0:
        overflows = []
    else:
        raise ReadError(f"{arguments.congestion} does not exist, and the log's final table has "
                        f"{log_overflow} overflowed tracks")

    # The report and the log must come from one global route
    report_overflow = sum(entry["overflow"] for entry in overflows)
    if report_overflow != log_overflow:
        raise ReadError(f"the congestion report sums to {report_overflow} overflowed tracks, "
                        f"the log's final table to {log_overflow}")

    # Ratio per layer
    panels = []
    for name in LAYERS:
        info = log_layers[name]
        tracks = tracks_per_gcell(head, name, info["direction"], bounds_x, bounds_y)
        layer_counts = counts[layer_names.index(name)]
        if layer_counts.sum() == 0:
            raise ReadError(f"{arguments.guide}: holds no guide on {name}")
        if info["direction"] == "Horizontal":
            ratio = layer_counts / tracks[:, None]
            track_cells = tracks.sum() * layer_counts.shape[1]
        else:
            ratio = layer_counts / tracks[None, :]
            track_cells = tracks.sum() * layer_counts.shape[0]
        marks = [entry for entry in overflows
                 if entry["layer"] == name or (entry["layer"] == "-" and entry["direction"] == info["direction"])]
        panels.append({"name": name, "info": info, "ratio": ratio, "marks": marks,
                       "mean": layer_counts.sum() / track_cells, "crossings": int(layer_counts.sum()),
                       "tracks": float(tracks.mean())})

    # Summary
    print(f"{net_count} nets, {len(guides[2])} guides, gcell grid {len(bounds_x) - 1} x {len(bounds_y) - 1}, "
          f"{len(head['macros'])} macros, {len(overflows)} overflowed gcells in the congestion report")
    print(f"{'layer':<6}{'direction':<12}{'tracks/gcell':>13}{'guide cells':>13}{'mean':>8}{'max':>8}"
          f"{'>75%':>7}{'>100%':>7}{'log demand':>12}{'log derated':>13}{'log usage':>11}")
    for panel in panels:
        info, ratio = panel["info"], panel["ratio"]
        print(f"{panel['name']:<6}{info['direction']:<12}{panel['tracks']:>13.1f}{panel['crossings']:>13}"
              f"{panel['mean']:>8.1%}{ratio.max():>8.1%}{int((ratio > 0.75).sum()):>7}{int((ratio > 1.0).sum()):>7}"
              f"{info['demand']:>12}{info['reduction']:>12.2f}%{info['usage']:>10.2f}%")

    # Layout of the picture
    map_width, map_height = len(bounds_x) - 1, len(bounds_y) - 1
    caption_height = 3 * LINE_HEIGHT + 6
    cell_width = map_width + GAP
    cell_height = caption_height + map_height + GAP
    rows = (len(panels) + COLUMNS - 1) // COLUMNS
    width = 2 * MARGIN + COLUMNS * map_width + (COLUMNS - 1) * GAP
    notes = [
        "Colour: nets whose global-route guides cover the gcell on the layer, over the layer's tracks "
        "per gcell from the DEF's TRACKS. Routing blockages and the router's layer adjustments are not "
        "subtracted, so 100 % is every track of the gcell. Pin-access guides count as well, which raises "
        "M2 and M3 over dense cells.",
        "Caption figures marked 'log' come from the router's final congestion report, where usage is demand "
        "over the derated resources, after blockages and adjustments.",
        f"Cyan boxes: the {len(overflows)} overflowed gcells of the congestion report, drawn enlarged. "
        "Where the report names no layer, a box is drawn on every layer of its direction.",
        "White: macro outlines. Grey: die outline.",
    ]
    wrapped = [piece for note in notes for piece in textwrap.wrap(note, (width - 2 * MARGIN) // (6 * FONT_SCALE))]
    title_height = LINE_HEIGHT + 12
    legend_top = MARGIN + title_height + rows * cell_height
    height = legend_top + 2 * LINE_HEIGHT + 20 + len(wrapped) * LINE_HEIGHT + MARGIN
    image = numpy.empty((height, width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND

    draw_text(image, MARGIN, MARGIN,
              f"{arguments.title} global route, nets per track by layer (gcell "
              f"{(bounds_x[1] - bounds_x[0]) / units:.2f} um)")

    # Panels
    for position, panel in enumerate(panels):
        left = MARGIN + (position % COLUMNS) * cell_width
        top = MARGIN + title_height + (position // COLUMNS) * cell_height
        info = panel["info"]
        draw_text(image, left, top, f"{panel['name']} {info['direction'].lower()}, log usage {info['usage']:.2f}%")
        draw_text(image, left, top + LINE_HEIGHT, f"die mean {panel['mean']:.0%}, max {panel['ratio'].max():.0%}")
        draw_text(image, left, top + 2 * LINE_HEIGHT, f"log overflow {info['overflow']} tracks")
        map_top = top + caption_height
        image[map_top:map_top + map_height, left:left + map_width] = heat(panel["ratio"])[::-1]
        draw_box(image, left - 1, map_top - 1, left + map_width, map_top + map_height, DIE_COLOUR)

        def pixel_box(box, grow=0):
            x0, x1 = to_pixel([box[0], box[2]], bounds_x)
            y0, y1 = to_pixel([box[1], box[3]], bounds_y)
            return (left + int(round(x0)) - grow, map_top + map_height - int(round(y1)) - grow,
                    left + int(round(x1)) - 1 + grow, map_top + map_height - int(round(y0)) - 1 + grow)

        for macro in head["macros"]:
            draw_box(image, *pixel_box(macro["box"]), MACRO_COLOUR)
        for entry in panel["marks"]:
            draw_box(image, *pixel_box(entry["box"], MARKER_MARGIN), MARKER_COLOUR, thickness=2)

    # Colour bar
    bar_left, bar_width = MARGIN, 400
    bar_top = legend_top + LINE_HEIGHT + 4
    ramp = heat(numpy.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + LINE_HEIGHT, bar_left:bar_left + bar_width] = ramp[None, :, :]
    swatch = bar_left + bar_width + 12
    image[bar_top:bar_top + LINE_HEIGHT, swatch:swatch + 3 * LINE_HEIGHT] = ABOVE_COLOUR
    draw_text(image, swatch + 3 * LINE_HEIGHT + 8, bar_top + 2, "above 100 % of the tracks")
    for stop in (0, 25, 50, 75, 100):
        label = f"{stop}%"
        x = bar_left + round(stop / 100 * (bar_width - 1)) - text_width(label) // 2
        draw_text(image, min(max(x, bar_left), bar_left + bar_width - text_width(label)), legend_top, label)

    for index, line in enumerate(wrapped):
        draw_text(image, MARGIN, bar_top + LINE_HEIGHT + 12 + index * LINE_HEIGHT, line)

    write_png(arguments.out, image)
    print(f"wrote {arguments.out} ({width} x {height} px)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, ValueError) as error:
        print(f"route_usage: error: {error}", file=sys.stderr)
        sys.exit(1)
