#!/usr/bin/env python3

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sld_model as model  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases")

HEIGHT = 12
LOADED_ROWS = 16
DUMMY = 0xF0000000

# input line kinds, bits 39:36
IN_WORD = 0x0
IN_IDLE = 0x1
IN_MARK = 0x2
IN_DRAIN = 0x3
IN_SEGMENT = 0xF
IN_END = 0xE

# expected line kinds, bits 39:36
OUT_DEPTH = 0x0
OUT_RESPONSE = 0x1
OUT_ID = 0x2
OUT_FRAME_COUNT = 0x3
OUT_SEGMENT = 0xF
OUT_END = 0xE


# SCENES

def dot_pattern(rng, rows=LOADED_ROWS, spacing=3):
    """Random dots at least `spacing` apart in x or y, on reference rows 0 to rows - 1."""
    pattern = np.zeros((model.REFERENCE_ROWS, model.WIDTH), dtype=np.uint8)
    for index in rng.permutation(rows * model.WIDTH):
        y, x = divmod(int(index), model.WIDTH)
        top, left = max(y - spacing + 1, 0), max(x - spacing + 1, 0)
        if not pattern[top:y + spacing, left:x + spacing].any():
            pattern[y, x] = 1
    return pattern


def disparity_field(rng, height=HEIGHT, segments=6, bands=2):
    """Piecewise-constant disparity and its sub-pixel fraction, indexed by image row and column."""
    disparity = np.zeros((height, model.WIDTH), dtype=np.int64)
    fraction = np.zeros((height, model.WIDTH))
    splits = min(bands - 1, height - 1)
    rows = sorted(rng.choice(np.arange(1, height), splits, replace=False).tolist()) if splits else []
    row_edges = [0, *rows, height]
    for band in range(len(row_edges) - 1):
        cuts = np.sort(rng.choice(np.arange(40, model.WIDTH - 40), segments - 1, replace=False))
        edges = [0, *cuts.tolist(), model.WIDTH]
        for segment in range(segments):
            span = (slice(row_edges[band], row_edges[band + 1]), slice(edges[segment], edges[segment + 1]))
            disparity[span] = rng.integers(0, model.DISPARITIES)
            fraction[span] = rng.uniform(0.0, 1.0)
    return disparity, fraction


def render(rng, pattern, disparity, fraction, height=HEIGHT, amplitude=(250, 650), sigma=0.75,
           noise=5.0, ambient=(30, 380)):
    """Emitter-on and emitter-off images of the pattern seen through a disparity field.

    Image pixel (x, y) shows reference dot (x - d, y). A negative disparity leaves the pixel dark.
    """
    ys, xs = np.mgrid[0:height, 0:model.WIDTH]
    low, high = ambient
    level = rng.uniform(low, (low + high) / 2)
    slope_x = rng.uniform(0, (high - low) / 2)
    slope_y = rng.uniform(-40, 40)
    base = level + slope_x * xs / (model.WIDTH - 1) + slope_y * ys / height
    blobs = np.zeros((height, model.WIDTH))
    for y in range(height):
        for x in range(model.WIDTH):
            column = x - disparity[y, x]
            if disparity[y, x] < 0 or column < 0 or not pattern[y, column]:
                continue
            centre_x = x + fraction[y, x] + rng.uniform(-0.3, 0.3)
            centre_y = y + rng.uniform(-0.35, 0.35)
            peak = rng.uniform(*amplitude)
            for yy in range(int(centre_y) - 2, int(centre_y) + 3):
                for xx in range(int(centre_x) - 2, int(centre_x) + 3):
                    if 0 <= yy < height and 0 <= xx < model.WIDTH:
                        distance = (xx - centre_x) ** 2 + (yy - centre_y) ** 2
                        blobs[yy, xx] += peak * np.exp(-distance / (2 * sigma ** 2))
    on = base + blobs + rng.normal(0, noise, base.shape)
    off = base + rng.normal(0, noise, base.shape)
    return (np.clip(np.rint(on), 0, 1023).astype(np.int64),
            np.clip(np.rint(off), 0, 1023).astype(np.int64))


def scene(rng, pattern, height=HEIGHT, **options):
    disparity, fraction = disparity_field(rng, height)
    return render(rng, pattern, disparity, fraction, height, **options)


def packed_window(difference, y, x, peak=300, inner=400, flank=10):
    """Differences that mark 32 pixels of the 9x9 window around (y, x).

    Centers never touch, so a window holds at most 36 marks. Here 16 centers inside the window
    stay in place, and 16 just outside it are pulled one pixel inward by a neighbour of equal or
    nearly equal value.
    """
    for row in (-3, -1, 1, 3):
        for column in (-3, -1, 1, 3):
            difference[y + row, x + column] = inner
    for step in (-4, -2, 0, 2, 4):
        difference[y - 4, x + step] = difference[y + 4, x + step] = flank
        difference[y + step, x - 4] = difference[y + step, x + 4] = flank
    for step in (-3, -1, 1, 3):
        difference[y - 5, x + step] = difference[y - 4, x + step] = peak
        difference[y + 5, x + step] = peak
        difference[y + 4, x + step] = peak - 1
        difference[y + step, x - 5] = difference[y + step, x - 4] = peak
        difference[y + step, x + 5] = peak
        difference[y + step, x + 4] = peak - 1


def packed_group(difference, y, x, peak=300, inner=400, flank=10):
    """Differences that mark 16 of the 27 pixels in rows y to y + 2, columns x - 4 to x + 4."""
    for step in (-4, -2, 0, 2, 4):
        difference[y - 1, x + step] = difference[y, x + step] = peak
        difference[y + 3, x + step] = peak
        difference[y + 2, x + step] = peak - 1
    for step in (-3, -1, 1, 3):
        difference[y, x + step] = difference[y + 2, x + step] = flank
    for step in (-5, -3, -1, 1, 3, 5):
        difference[y + 1, x + step] = inner


def pixel_words(rng, on, off, junk=False):
    words = on | off << 16
    if junk:
        words |= rng.integers(0, 64, on.shape) << 10
        words |= rng.integers(0, 64, on.shape) << 26
    return words


# CASE BUILDER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.decoder = model.Decoder()
        self.inputs = []
        self.expected = []
        self.segment_start = 0

    # input lines

    def word(self, data, last, read=False):
        self.inputs.append(IN_WORD << 36 | int(read) << 33 | int(last) << 32 | (data & 0xFFFFFFFF))
        self.decoder.feed(data, last)

    def packet(self, words, read=False):
        for position, data in enumerate(words):
            self.word(int(data), position == len(words) - 1, read and position == 0)

    def dummy(self):
        self.packet([DUMMY])

    def write(self, index, value, header=0):
        self.packet([model.REGISTER_WRITE << 28 | header | index, value])

    def read(self, index, header=0):
        self.packet([model.REGISTER_READ << 28 | header | index], read=True)

    def load(self, start, values, extra_beat=None):
        beats = []
        for value in values:
            beats += [int(value) & 0xFFFFFFFF, int(value) >> 32]
        if extra_beat is not None:
            beats.append(extra_beat)
        self.packet([model.REFERENCE_LOAD << 28 | start] + beats)

    def load_pattern(self, pattern, rows=LOADED_ROWS):
        self.load(0, reference_words(pattern, rows))

    def row(self, words, number, first=False, last=False, header=0, length=None):
        words = [int(word) for word in words]
        if length is not None:
            words = (words + [int(word) for word in self.rng.integers(0, 1 << 32, max(length - len(words), 0))])[:length]
        self.packet([model.ROW << 28 | int(first) << 27 | int(last) << 26 | header | number] + words)

    def frame(self, words, last=True, marks=None, junk_headers=False):
        marks = marks or {}
        height = words.shape[0]
        for y in range(height):
            header = 0
            if junk_headers:
                header = int(self.rng.integers(0, 1 << 17)) << 9
            if y in marks:
                position, identifier = marks[y]
                self.row_with_mark(words[y], y, y == 0, last and y == height - 1, header,
                                   position, identifier)
            else:
                self.row(words[y], y, first=y == 0, last=last and y == height - 1, header=header)

    def row_with_mark(self, words, number, first, last, header, position, identifier):
        header_word = model.ROW << 28 | int(first) << 27 | int(last) << 26 | header | number
        packet = [header_word] + [int(word) for word in words]
        for index, data in enumerate(packet):
            if index == position:
                self.mark(identifier)
            self.word(data, index == len(packet) - 1)

    def mark(self, identifier):
        self.inputs.append(IN_MARK << 36 | identifier)

    def idle(self, cycles):
        self.inputs.append(IN_IDLE << 36 | cycles)

    def drain(self):
        items = self.decoder.output[self.segment_start:]
        depth = sum(1 for item in items if item[0] == "depth")
        self.inputs.append(IN_DRAIN << 36 | (len(items) - depth) << 20 | depth)

    # segments

    def end_segment(self):
        for item in self.decoder.output[self.segment_start:]:
            kind = item[0]
            if kind == "depth":
                _, first, last, data = item
                self.expected.append(OUT_DEPTH << 36 | first << 17 | last << 16 | data)
            elif kind == "response":
                self.expected.append(OUT_RESPONSE << 36 | item[1])
            elif kind == "id":
                self.expected.append(OUT_ID << 36)
            else:
                self.expected.append(OUT_FRAME_COUNT << 36 | item[1])
        self.segment_start = len(self.decoder.output)
        self.inputs.append(IN_SEGMENT << 36)
        self.expected.append(OUT_SEGMENT << 36)

    def reset(self, discard=True, bist=False):
        """Starts the segment after a reset or BIST exit."""
        self.end_segment()
        if bist:
            self.decoder.bist()
        self.decoder.reset(discard)
        if pending := self.decoder.pending:
            raise ValueError(f"packet cut by a segment end: {pending[:2]}")

    def cut(self):
        """Drops the partial packet at a reset point, as the design does."""
        self.decoder.pending = []

    def save(self):
        self.end_segment()
        self.inputs.append(IN_END << 36)
        self.expected.append(OUT_END << 36)
        for suffix, lines in (("in", self.inputs), ("out", self.expected)):
            with open(os.path.join(OUTPUT, f"{self.name}_{suffix}.hex"), "w") as file:
                file.write(f"// {COMMAND}\n")
                file.writelines(f"{line:010x}\n" for line in lines)
        depth = sum(1 for line in self.expected if line >> 36 == OUT_DEPTH)
        print(f"{self.name}: {len(self.inputs)} input lines, {depth} depth words, "
              f"{len(self.decoder.frames)} frames")


def reference_words(pattern, rows=LOADED_ROWS):
    values = []
    for index in range(rows * 10):
        row, column = divmod(index, 10)
        bits = pattern[row, 64 * column:64 * column + 64]
        values.append(sum(int(bit) << position for position, bit in enumerate(bits)))
    return values


def spot_check(case, count=10):
    """Compares the vectorised decoder with a direct evaluation of a few pixels."""
    rng = np.random.default_rng(len(case.decoder.frames))
    for frame in case.decoder.frames:
        height = frame["depth"].shape[0]
        points = [(0, 0), (model.WIDTH - 1, height - 1)]
        points += [(int(rng.integers(0, model.WIDTH)), int(rng.integers(0, height))) for _ in range(count)]
        for x, y in points:
            direct = model.decode_pixel(frame["on"], frame["off"], frame["reference"], frame["settings"], x, y)
            if direct != frame["depth"][y, x]:
                raise AssertionError(f"{case.name}: model mismatch at ({x}, {y}): "
                                     f"{frame['depth'][y, x]:#06x} against {direct:#06x}")


def group_counts(marks, reference):
    """Reference and match dot counts of the three-row groups of every window, as [64, 3, H, 640]."""
    height = marks.shape[0]
    size = 2 * model.RADIUS + 1
    left = model.DISPARITIES - 1

    # padded row p is frame row p - 4, query column j is frame column j - 4
    band = np.zeros((height + size - 1, left + model.WIDTH + size - 1), dtype=np.int64)
    start = left + model.RADIUS
    for row in range(min(height + model.RADIUS, model.REFERENCE_ROWS)):
        band[row + model.RADIUS, start:start + model.WIDTH] = reference[row]
    query = np.zeros((height + size - 1, model.WIDTH + size - 1), dtype=np.int64)
    query[model.RADIUS:model.RADIUS + height, model.RADIUS:model.RADIUS + model.WIDTH] = marks

    def sums(image):
        total = np.zeros((image.shape[0] + 1, image.shape[1] + 1), dtype=np.int64)
        total[1:, 1:] = image.cumsum(axis=0).cumsum(axis=1)
        groups = []
        for group in range(3):
            top, bottom = 3 * group, 3 * group + 3
            rows = total[bottom:bottom + height] - total[top:top + height]
            groups.append(rows[:, size:size + model.WIDTH] - rows[:, :model.WIDTH])
        return np.stack(groups)

    dots = np.zeros((model.DISPARITIES, 3, height, model.WIDTH), dtype=np.int64)
    matches = np.zeros_like(dots)
    for disparity in range(model.DISPARITIES):
        shifted = band[:, left - disparity:left - disparity + query.shape[1]]
        dots[disparity] = sums(shifted)
        matches[disparity] = sums(shifted * query)
    return dots, matches


def frame_detail(frame):
    return model.decode_frame(frame["on"], frame["off"], frame["reference"], frame["settings"], detail=True)[1]


# CASES

def workload():
    case = Case("workload", 11)
    pattern = dot_pattern(case.rng)
    case.dummy()
    case.load_pattern(pattern)
    case.read(model.ID)
    for _ in range(2):
        on, off = scene(case.rng, pattern)
        case.frame(pixel_words(case.rng, on, off))
    return case


def registers():
    case = Case("registers", 12)
    pattern = dot_pattern(case.rng)
    case.dummy()

    # reset values
    for index in (0, 1, 2, 3, 4, 5, 6, 7, 0x80, 0xFF):
        case.read(index)

    # fields, ignored header bits, read-only and unused indices
    case.write(model.DOT_THRESHOLD, 0xFFFFFFFF)
    case.write(model.MIN_DOTS, 0xFFFFFF85, header=0x0ABCDE00)
    case.write(model.CONF_SHIFT, 0xABCDEF03)
    case.write(model.ID, 0x12345678)
    case.write(model.FRAME_COUNT, 0xFFFF)
    case.write(6, 0xFFFFFFFF)
    case.write(0xC5, 0xFFFFFFFF)
    for index in (0, 1, 2, 3, 5, 6, 0xC5):
        case.read(index, header=0x0FFFFF00 if index == 2 else 0)
    case.write(model.DOT_THRESHOLD, 0x155)
    case.write(model.MIN_DOTS, 0x2A)
    case.write(model.CONF_SHIFT, 0x5)
    for index in (1, 2, 3):
        case.read(index)

    # write 1 to clear
    case.packet([0x70000000, 1, 2])
    case.packet([model.REGISTER_WRITE << 28 | model.MIN_DOTS])
    case.read(model.STATUS)
    case.write(model.STATUS, model.UNKNOWN_PACKET)
    case.read(model.STATUS)
    case.write(model.STATUS, 0)
    case.read(model.STATUS)
    case.write(model.STATUS, 0xFFFFFF00 | model.SHORT_ROW)
    case.read(model.STATUS)
    case.write(model.STATUS, 0xFFFFFFFF)
    case.read(model.STATUS)

    # reads between rows during frames, in request order
    case.write(model.DOT_THRESHOLD, 64)
    case.write(model.MIN_DOTS, 4)
    case.write(model.CONF_SHIFT, 6)
    case.load_pattern(pattern)
    on, off = scene(case.rng, pattern)
    words = pixel_words(case.rng, on, off)
    for y in range(HEIGHT):
        case.row(words[y], y, first=y == 0, last=y == HEIGHT - 1)
        if y % 3 == 2:
            case.read((model.FRAME_COUNT, model.STATUS, model.CONF_SHIFT, model.ID)[y // 3])
    on, off = scene(case.rng, pattern, height=8)
    words = pixel_words(case.rng, on, off)
    for y in range(8):
        case.row(words[y], y, first=y == 0, last=y == 7)
        if y in (1, 4):
            case.read(model.FRAME_COUNT)

    # reads while the last rows drain
    for index in (model.FRAME_COUNT, model.DOT_THRESHOLD, model.FRAME_COUNT, model.STATUS):
        case.read(index)
    case.drain()
    case.read(model.FRAME_COUNT)
    case.write(model.STATUS, 0xFF)
    case.read(model.STATUS)
    return case


def packets():
    case = Case("packets", 13)
    pattern = dot_pattern(case.rng)
    case.dummy()
    case.load_pattern(pattern)
    case.read(model.ID)

    # row without a frame
    on, off = scene(case.rng, pattern)
    words = pixel_words(case.rng, on, off, junk=True)
    case.row(words[0], 0)
    case.read(model.STATUS)
    case.write(model.STATUS, 0xFF)

    # frame closed by the next first row, with damaged packets between its rows
    rows = words[:9]
    case.row(rows[0], 0, first=True)
    case.row(rows[1], 1)
    case.row(rows[2][:100], 2)
    case.row([], 3)
    case.row(rows[4], 4, length=700)
    case.packet([0x00000000, 5, 6])
    case.packet([0x70000001])
    case.packet([0xF1234567, 1, 2, 3, 4])
    case.row(rows[5], 5)
    case.packet([model.REGISTER_WRITE << 28 | model.DOT_THRESHOLD])
    case.packet([model.REGISTER_WRITE << 28 | model.MIN_DOTS, 0x50, 0x50])
    case.packet([model.REGISTER_READ << 28 | model.ID, 0])
    case.row(rows[6], 6)
    case.load(0, [(1 << 64) - 1] * 10)
    case.row(rows[7], 300)
    case.read(model.STATUS)
    case.read(model.DOT_THRESHOLD)
    case.row(rows[8], 8, header=0x03FFFE00)
    case.read(model.MIN_DOTS)

    # reads back to back while the back is inside row 0
    on, off = scene(case.rng, pattern, height=8)
    words = pixel_words(case.rng, on, off, junk=True)
    for y in range(8):
        header = int(case.rng.integers(0, 1 << 17)) << 9
        case.row(words[y], y, first=y == 0, last=y == 7, header=header)
        if y == 6:
            case.read(model.ID)
            case.read(model.FRAME_COUNT)
            case.read(model.CONF_SHIFT)
    case.read(model.STATUS)
    case.write(model.STATUS, 0xFF)

    # reference loads after a closed frame: odd beat, past word 3999, wrap of the index
    changed = pattern.copy()
    changed[0, 320:384] = 0
    changed[0, 320:384:5] = 1
    case.load(5, reference_words(changed)[5:6], extra_beat=0xFFFFFFFF)
    case.load(3999, [0x0123456789ABCDEF, (1 << 64) - 1])
    case.load(4094, [(1 << 64) - 1] * 4)
    case.read(model.STATUS)
    case.write(model.STATUS, 0xFF)

    on, off = scene(case.rng, changed, height=8)
    words = pixel_words(case.rng, on, off, junk=True)
    for y in range(8):
        case.row(words[y][:300] if y == 4 else words[y], y, first=y == 0, last=y == 7)
    case.read(model.STATUS)
    case.drain()
    case.read(model.FRAME_COUNT)
    return case


def reset():
    case = Case("reset", 14)
    pattern = dot_pattern(case.rng)
    other = dot_pattern(case.rng)

    # mid-row while depth words flow
    case.dummy()
    case.load_pattern(pattern)
    case.read(model.ID)
    case.write(model.MIN_DOTS, 5)
    case.write(model.DOT_THRESHOLD, 90)
    case.packet([0x60000000])
    on, off = scene(case.rng, pattern)
    case.frame(pixel_words(case.rng, on, off), marks={8: (300, 1)})
    case.cut()

    # mid reference load
    case.reset()
    case.dummy()
    case.read(model.MIN_DOTS)
    case.read(model.DOT_THRESHOLD)
    case.read(model.STATUS)
    values = reference_words(other)
    case.load(0, values[:80])
    case.mark(2)
    case.load(80, values[80:])

    # during a read response
    case.reset()
    case.dummy()
    case.load_pattern(other)
    on, off = scene(case.rng, other)
    words = pixel_words(case.rng, on, off)
    for y in range(HEIGHT):
        case.row(words[y], y, first=y == 0, last=y == HEIGHT - 1)
        if y == 3:
            case.read(model.FRAME_COUNT)
        if y == 8:
            case.mark(3)
            case.read(model.CONF_SHIFT)

    # while the output stalls
    case.reset()
    case.dummy()
    on, off = scene(case.rng, other)
    case.frame(pixel_words(case.rng, on, off), marks={8: (100, 4)})
    case.cut()

    # mid-row with the source carrying on and no one-word packet
    case.reset()
    case.dummy()
    case.write(model.DOT_THRESHOLD, 120)
    on, off = scene(case.rng, other)
    words = pixel_words(case.rng, on, off)
    case.frame(words[:3], last=False, marks={2: (200, 5)})
    case.reset(discard=False)
    for y in range(3, HEIGHT):
        case.row(words[y], y, last=y == HEIGHT - 1)
    on, off = scene(case.rng, other)
    case.frame(pixel_words(case.rng, on, off))
    case.read(model.STATUS)
    case.read(model.DOT_THRESHOLD)
    case.drain()
    case.read(model.FRAME_COUNT)
    case.write(model.DOT_THRESHOLD, 33)
    case.read(model.DOT_THRESHOLD)
    case.drain()
    case.mark(6)

    # rst_n straight into the pipeline reset in test mode
    case.reset()
    case.dummy()
    case.read(model.DOT_THRESHOLD)
    case.read(model.STATUS)
    case.read(model.FRAME_COUNT)
    case.drain()

    # a read header waiting alone at the input
    case.mark(7)
    case.read(model.ID)
    case.read(model.STATUS)
    case.reset()
    case.dummy()
    case.read(model.STATUS)
    return case


def bist():
    case = Case("bist", 15)
    pattern = dot_pattern(case.rng)
    case.dummy()
    case.load_pattern(pattern)
    case.read(model.ID)
    on, off = scene(case.rng, pattern)
    case.frame(pixel_words(case.rng, on, off), marks={9: (50, 1)})
    case.cut()

    case.reset(bist=True)
    case.dummy()
    case.read(model.STATUS)
    case.load_pattern(pattern)
    on, off = scene(case.rng, pattern)
    case.frame(pixel_words(case.rng, on, off))
    case.drain()
    case.read(model.FRAME_COUNT)
    return case


def directed():
    case = Case("directed", 16)
    rng = case.rng
    pattern = dot_pattern(rng)

    # repeating dots on reference columns 150 to 269 give equal scores eight disparities apart
    pattern[:LOADED_ROWS, 150:270] = 0
    for y in range(1, LOADED_ROWS, 3):
        pattern[y, 150 + (y % 2) * 4:270:8] = 1

    # Row 7 ends in a dot every third column. A band column left over from the end of row 7
    # would then add a lone match to the first pixels of row 8 in the second frame.
    pattern[7, 573:640] = 0
    pattern[7, 577:640:3] = 1

    # dots that the last pixel of the second frame matches at d = 62
    for y, x in ((9, 574), (11, 577)):
        pattern[y - 2:y + 3, x - 2:x + 3] = 0
        pattern[y, x] = 1

    # d = 0 at the row start, d = 63 next to it, d = 10 over the repeating dots
    disparity = np.full((HEIGHT, model.WIDTH), 5, dtype=np.int64)
    fraction = np.full((HEIGHT, model.WIDTH), 0.1)
    disparity[:, :67] = 0
    disparity[:, 67:140] = 63
    disparity[:, 140:280] = 10
    disparity[:, 280:440] = -1
    disparity[:6, 460:560] = 31
    fraction[:, 440:560] = 0.6
    on, off = render(rng, pattern, disparity, fraction)

    # sparse dots with q near MIN_DOTS
    for y, x in ((2, 352), (2, 357), (6, 352), (6, 357), (9, 380), (3, 395), (10, 410), (1, 425)):
        on[y, x] = off[y, x] + 400

    # rectangular plateau, two plateaus joined by a one-pixel bridge
    on[3:5, 300:303] = off[3:5, 300:303] + 300
    on[3:8, 310:315] = off[3:8, 310:315] + 280
    on[3:8, 318:323] = off[3:8, 318:323] + 280
    on[5, 315:318] = off[5, 315:318] + 280

    # borders: rows 0 and 11, columns 0 to 4 and 636 to 639
    for y, x in ((0, 0), (0, 3), (11, 1), (11, 4), (5, 0), (0, 637), (11, 639), (6, 639), (3, 636)):
        on[y, x] = off[y, x] + 500
    on, off = np.clip(on, 0, 1023), np.clip(off, 0, 1023)

    case.dummy()
    case.load_pattern(pattern)
    case.read(model.ID)
    case.frame(pixel_words(rng, on, off, junk=True))

    # threshold edge, saturated confidence, q at MIN_DOTS = 1, last pixel at d = 62
    disparity, fraction = disparity_field(rng)
    disparity[6:, 560:] = 62
    fraction[6:, 560:] = 0.0
    on, off = render(rng, pattern, disparity, fraction)
    for x in range(20, 620, 40):
        on[5, x - 3:x + 4] = off[5, x - 3:x + 4]
        on[4:7, x - 3:x + 4] = np.minimum(on[4:7, x - 3:x + 4], off[4:7, x - 3:x + 4] + 100)
        on[5, x] = off[5, x] + 200 + (x // 40) % 2

    # lone mark at the start of row 8
    on[:, :13] = off[:, :13]
    on[8, 0] = off[8, 0] + 300
    on = np.clip(on, 0, 1023)
    case.write(model.DOT_THRESHOLD, 200)
    case.write(model.MIN_DOTS, 1)
    case.write(model.CONF_SHIFT, 0)
    case.frame(pixel_words(rng, on, off))

    # every pixel valid, zero confidence, noise above a zero threshold
    on, off = scene(rng, pattern, noise=12.0)
    on[:, 300:360] = off[:, 300:360]
    case.write(model.DOT_THRESHOLD, 0)
    case.write(model.MIN_DOTS, 0)
    case.write(model.CONF_SHIFT, 15)
    case.frame(pixel_words(rng, on, off))

    # dense reference: full blocks and long runs of dots
    dense = dot_pattern(rng)
    dense[1:12, 50:90] = 1
    dense[8:16, 300:340] = 1
    dense[0, 380:520] = 1
    dense[13, 150:420] = 1
    dense[14, 180:300] = 1
    dense[3:10, 440:500:2] = 1
    case.load_pattern(dense)

    # packed marks and a lattice of single dots, matched by the blocks and stripes
    disparity, fraction = disparity_field(rng)
    on, off = render(rng, dense, disparity, fraction)
    difference = np.zeros_like(on)
    packed_window(difference, 6, 100)
    packed_group(difference, 4, 125)
    packed_group(difference, 8, 350)
    for row in range(0, HEIGHT, 2):
        difference[row, 460:540:2] = 250
    for start, end in ((92, 134), (342, 360), (458, 542)):
        on[:, start:end] = off[:, start:end] + difference[:, start:end]
    on = np.clip(on, 0, 1023)
    case.write(model.DOT_THRESHOLD, 100)
    case.write(model.MIN_DOTS, 1)
    case.write(model.CONF_SHIFT, 6)
    case.frame(pixel_words(rng, on, off))

    # highest threshold: no dots at all
    case.write(model.DOT_THRESHOLD, 1023)
    case.write(model.MIN_DOTS, 1)
    case.write(model.CONF_SHIFT, 7)
    on, off = scene(rng, pattern, height=8)
    on[2, 100] = 1023
    off[2, 100] = 0
    case.frame(pixel_words(rng, on, off))
    case.drain()
    case.read(model.FRAME_COUNT)
    check_directed(case)
    return case


def check_directed(case):
    details = [frame_detail(frame) for frame in case.decoder.frames]
    first, edge, noisy, dense, empty = details
    settings = [frame["settings"] for frame in case.decoder.frames]

    def valid_at(detail, condition):
        return int(np.count_nonzero(detail["valid"] & condition))

    score = first["score"]
    ties = np.count_nonzero((score == first["peak_score"][None]).sum(axis=0) > 1)
    offsets = set()
    for detail in details[:3]:
        offsets |= set(np.unique(detail["offset"][detail["valid"] & (detail["best"] > 0)]).tolist())
    columns = np.arange(model.WIDTH)[None, :]

    # lane counts of the dense frame, on valid pixels only
    dots, matches = (counts * dense["valid"] for counts in
                     group_counts(dense["marks"], case.decoder.frames[3]["reference"]))
    windows = dict(reference=dots.sum(axis=1), match=matches.sum(axis=1))

    near = [
        ("ties", int(ties)),
        ("valid at d = 0", valid_at(first, first["best"] == 0)),
        ("valid at d = 63", valid_at(first, first["best"] == 63)),
        ("valid x < 67", valid_at(first, columns < 67)),
        ("marks in columns 0 to 4", int(first["marks"][:, :5].sum())),
        ("marks in columns 636 to 639", int(first["marks"][:, 636:].sum())),
        ("marks in rows 0 and 11", int(first["marks"][[0, 11]].sum())),
        ("centers in rectangular plateau", int(first["centers"][3:5, 300:303].sum())),
        ("centers in bridged plateaus", int(first["centers"][3:8, 310:323].sum())),
        ("q = MIN_DOTS - 1", int(np.count_nonzero(first["query_count"] == settings[0].min_dots - 1))),
        ("q = MIN_DOTS", int(np.count_nonzero(first["query_count"] == settings[0].min_dots))),
        ("invalid words", int(np.count_nonzero(~first["valid"]))),
        ("centers at threshold + 1", int(edge["centers"][5, 60:620:80].sum())),
        ("centers at threshold", int(edge["centers"][5, 20:620:80].sum())),
        ("q = 1 with MIN_DOTS = 1", int(np.count_nonzero(edge["query_count"] == 1))),
        ("q = 0", int(np.count_nonzero(edge["query_count"] == 0))),
        ("saturated confidence", valid_at(edge, edge["confidence"] == 63)),
        ("valid row starts below one lone match", int(np.count_nonzero(
            edge["valid"][4:, :5] & (edge["peak_score"][4:, :5] < model.WEIGHT[1])))),
        ("last pixel at d = 62", int(edge["valid"][-1, -1] and edge["best"][-1, -1] == 62)),
        ("valid with q = 0", valid_at(noisy, noisy["query_count"] == 0)),
        ("dots in empty frame", int(empty["marks"].sum())),
        ("reference group count 27", int(np.count_nonzero(dots == 27))),
        ("reference count 81", int(np.count_nonzero(windows["reference"] == 81))),
        ("match group count 16", int(np.count_nonzero(matches >= 16))),
        ("match count 32", int(np.count_nonzero(windows["match"] >= 32))),
        ("offsets", sorted(offsets)),
    ]
    for name, value in near:
        print(f"  {name}: {value}")
    expect_zero = {"centers at threshold", "dots in empty frame"}
    for name, value in near:
        if name != "offsets" and (value == 0) != (name in expect_zero):
            raise AssertionError(f"directed case lacks {name}: {value}")

    # Every bit of every lane count must be set somewhere. The match count stops at bit 5,
    # because a query window holds at most 36 marks.
    fields = [("reference group", dots, 5), ("match group", matches, 5),
              ("reference window", windows["reference"], 7), ("match window", windows["match"], 6)]
    unset = [f"{name} bit {bit}" for name, counts, width in fields for bit in range(width)
             if not np.any(counts >> bit & 1)]
    if unset:
        raise AssertionError(f"directed case never sets {', '.join(unset)}")
    # -4 would need sL >= s0, which the lowest-disparity tie rule excludes
    if offsets != set(range(-3, 5)):
        raise AssertionError(f"directed case lacks offsets: {sorted(offsets)}")


def isolated_dots(on, off, rows, columns, dots):
    """Clears an area of the difference image and puts single-pixel dots into it."""
    on[rows, columns] = off[rows, columns]
    for y, x in dots:
        on[y, x] = min(off[y, x] + 400, 1023)


def settings():
    case = Case("settings", 17)
    old = dot_pattern(case.rng)
    new = dot_pattern(case.rng)
    case.dummy()
    case.load_pattern(old)
    case.read(model.ID)
    case.write(model.MIN_DOTS, 3)
    case.write(model.CONF_SHIFT, 6)

    # frame A, with q = 5 at column 638 and q = 3 at column 639 of its last row
    on, off = scene(case.rng, old)
    isolated_dots(on, off, slice(6, HEIGHT), slice(630, model.WIDTH),
                  ((9, 634), (11, 634), (7, 636), (9, 638), (11, 639)))
    words = pixel_words(case.rng, on, off)
    for y in range(HEIGHT):
        case.row(words[y], y, first=y == 0, last=y == HEIGHT - 1)
        if y == 5:
            case.write(model.CONF_SHIFT, 5)
            case.write(model.MIN_DOTS, 5)

    # B's settings would clear column 639 of A's last row and change the confidence at column
    # 638. Frame B follows the writes at once.
    boundary = len(case.inputs)
    case.write(model.MIN_DOTS, 4)
    case.write(model.CONF_SHIFT, 2)
    gap = case.inputs[boundary:]
    on, off = scene(case.rng, old)
    isolated_dots(on, off, slice(0, 6), slice(0, 8),
                  ((0, 0), (0, 3), (2, 1), (2, 4), (4, 0), (4, 3)))
    case.frame(pixel_words(case.rng, on, off))

    # new reference and settings after frame B
    case.write(model.MIN_DOTS, 6)
    case.write(model.DOT_THRESHOLD, 150)
    case.load_pattern(new)
    on, off = scene(case.rng, new, amplitude=(300, 700))
    case.frame(pixel_words(case.rng, on, off))
    for index in (1, 2, 3):
        case.read(index)
    case.drain()
    case.read(model.FRAME_COUNT)
    check_settings(case, gap)
    return case


def check_settings(case, gap):
    frame_a, frame_b = case.decoder.frames[:2]
    a, b = frame_a["settings"], frame_b["settings"]
    if len(gap) != 4 or any(line >> 36 != IN_WORD for line in gap):
        raise AssertionError("settings case: more than two writes between frames A and B")

    def words(frame, settings, columns):
        depth = model.decode_frame(frame["on"], frame["off"], frame["reference"], settings)
        return depth[-1 if frame is frame_a else 0, columns]

    end_of_a = slice(638, 640)
    own = words(frame_a, a, end_of_a)
    mixed = {
        "B's settings": b,
        "B's MIN_DOTS": model.Settings(a.threshold, b.min_dots, a.conf_shift),
        "B's CONF_SHIFT": model.Settings(a.threshold, a.min_dots, b.conf_shift),
    }
    mixed = {name: words(frame_a, settings, end_of_a) for name, settings in mixed.items()}
    start_of_b = slice(0, 2)
    first = words(frame_b, b, start_of_b)
    first_mixed = words(frame_b, a, start_of_b)
    print(f"  end of A: {own[0]:#06x} {own[1]:#06x}")
    for name, pair in mixed.items():
        print(f"  end of A with {name}: {pair[0]:#06x} {pair[1]:#06x}")
    print(f"  start of B: {first[0]:#06x} {first[1]:#06x}")
    print(f"  start of B with A's settings: {first_mixed[0]:#06x} {first_mixed[1]:#06x}")

    if not all(own >> 15):
        raise AssertionError("settings case: the last pixels of A are not valid")
    if mixed["B's MIN_DOTS"][1] != 0 or not mixed["B's MIN_DOTS"][0] >> 15:
        raise AssertionError("settings case: B's MIN_DOTS must clear column 639 of A and keep 638")
    if mixed["B's CONF_SHIFT"][0] == own[0] or mixed["B's settings"][0] == own[0]:
        raise AssertionError("settings case: B's CONF_SHIFT leaves column 638 of A unchanged")
    if not all(first >> 15) or np.any(first_mixed == first):
        raise AssertionError("settings case: A's settings leave the first pixels of B unchanged")


def short_frames():
    case = Case("short_frames", 18)
    pattern = dot_pattern(case.rng)
    case.dummy()
    case.load_pattern(pattern)
    case.read(model.ID)
    for height in (1, 3, 5, HEIGHT):
        on, off = scene(case.rng, pattern, height=height)
        case.frame(pixel_words(case.rng, on, off))
    case.drain()
    case.read(model.FRAME_COUNT)
    case.read(model.STATUS)
    return case


def drain():
    case = Case("drain", 19)
    pattern = dot_pattern(case.rng)
    case.dummy()
    case.load_pattern(pattern)
    case.read(model.ID)
    on, off = scene(case.rng, pattern)
    case.frame(pixel_words(case.rng, on, off))
    case.drain()
    case.idle(3000)
    case.read(model.FRAME_COUNT)
    on, off = scene(case.rng, pattern)
    case.frame(pixel_words(case.rng, on, off))
    case.drain()
    case.read(model.FRAME_COUNT)
    return case


CASES = dict(workload=workload, registers=registers, packets=packets, reset=reset, bist=bist,
             directed=directed, settings=settings, short_frames=short_frames, drain=drain)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors in tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    arguments = parser.parse_args()
    os.makedirs(OUTPUT, exist_ok=True)
    for name in arguments.names or CASES:
        case = CASES[name]()
        spot_check(case)
        case.save()


if __name__ == "__main__":
    main()
