import numpy as np

WIDTH = 640
REFERENCE_ROWS = 400
REFERENCE_WORDS = 4000
MAX_ROWS = 400
DISPARITIES = 64
RADIUS = 4

# PACKET TYPES
ROW = 1
REGISTER_WRITE = 2
REGISTER_READ = 3
REFERENCE_LOAD = 4

# REGISTERS
ID = 0
DOT_THRESHOLD = 1
MIN_DOTS = 2
CONF_SHIFT = 3
STATUS = 4
FRAME_COUNT = 5

SETTING_RESET = {DOT_THRESHOLD: 64, MIN_DOTS: 4, CONF_SHIFT: 7}
SETTING_MASK = {DOT_THRESHOLD: 0x3FF, MIN_DOTS: 0x7F, CONF_SHIFT: 0xF}

# STATUS FLAGS
SHORT_ROW = 1 << 0
LONG_ROW = 1 << 1
UNKNOWN_PACKET = 1 << 2
NO_FRAME = 1 << 3
BAD_LENGTH = 1 << 4
REF_DISCARD = 1 << 5
ROW_NUMBER = 1 << 6
FRAME_CLOSED = 1 << 7


def weight_table():
    table = []
    for count in range(82):
        if count == 0:
            table.append(0)
            continue
        weight = 1024
        while weight * weight * count > 1 << 20:
            weight -= 1
        table.append(weight)
    return np.array(table, dtype=np.int64)


WEIGHT = weight_table()


class Settings:
    def __init__(self, threshold=64, min_dots=4, conf_shift=7):
        self.threshold = threshold
        self.min_dots = min_dots
        self.conf_shift = conf_shift


def box_sum(image, rows, columns):
    """9x9 sums over an image, indexed by the window's top-left pixel."""
    padded = np.zeros((image.shape[0] + 1, image.shape[1] + 1), dtype=np.int64)
    padded[1:, 1:] = np.cumsum(np.cumsum(image.astype(np.int64), axis=0), axis=1)
    size = 2 * RADIUS + 1
    y0 = np.arange(rows)
    x0 = np.arange(columns)
    y1 = y0 + size
    x1 = x0 + size
    return (padded[np.ix_(y1, x1)] - padded[np.ix_(y0, x1)]
            - padded[np.ix_(y1, x0)] + padded[np.ix_(y0, x0)])


# DOT MAP

def differences(on, off):
    return np.maximum(on.astype(np.int64) - off.astype(np.int64), 0)


def dot_centers(difference, threshold):
    height = difference.shape[0]
    padded = np.zeros((height + 2, WIDTH + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = difference
    value = padded[1:-1, 1:-1]

    def neighbour(dy, dx):
        return padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + WIDTH]

    centers = value > threshold
    for dy, dx in ((-1, -1), (-1, 0), (-1, 1), (0, -1)):
        centers &= value > neighbour(dy, dx)
    for dy, dx in ((0, 1), (1, -1), (1, 0), (1, 1)):
        centers &= value >= neighbour(dy, dx)
    return centers


def mark_offsets(difference):
    height = difference.shape[0]
    padded = np.zeros((height + 2, WIDTH + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = difference

    def neighbour(dy, dx):
        return padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + WIDTH]

    total = sum(neighbour(dy, dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1))
    moment_x = sum(neighbour(dy, 1) - neighbour(dy, -1) for dy in (-1, 0, 1))
    moment_y = sum(neighbour(1, dx) - neighbour(-1, dx) for dx in (-1, 0, 1))
    offset_x = np.where(2 * moment_x > total, 1, np.where(2 * moment_x < -total, -1, 0))
    offset_y = np.where(2 * moment_y > total, 1, np.where(2 * moment_y < -total, -1, 0))
    return offset_x, offset_y


def dot_map(difference, threshold):
    height = difference.shape[0]
    centers = dot_centers(difference, threshold)
    offset_x, offset_y = mark_offsets(difference)
    marks = np.zeros((height, WIDTH), dtype=bool)
    ys, xs = np.nonzero(centers)
    ty = ys + offset_y[ys, xs]
    tx = xs + offset_x[ys, xs]
    inside = (ty >= 0) & (ty < height) & (tx >= 0) & (tx < WIDTH)
    marks[ty[inside], tx[inside]] = True
    return centers, marks


# CORRELATION

def scores(marks, reference):
    """Scores s(d) for every pixel as an array [64, H, 640], with q and n(d)."""
    height = marks.shape[0]
    query_count = box_sum(np.pad(marks, RADIUS), height, WIDTH)

    # reference rows -4..H+3, columns -67..643
    left = DISPARITIES - 1 + RADIUS
    band = np.zeros((height + 2 * RADIUS, left + WIDTH + RADIUS), dtype=np.int64)
    for row in range(-RADIUS, height + RADIUS):
        if 0 <= row < REFERENCE_ROWS:
            band[row + RADIUS, left:left + WIDTH] = reference[row]
    reference_count = box_sum(band, height, band.shape[1] - 2 * RADIUS)

    padded_marks = np.zeros((height + 2 * RADIUS, WIDTH + 2 * RADIUS), dtype=np.int64)
    padded_marks[RADIUS:RADIUS + height, RADIUS:RADIUS + WIDTH] = marks
    result = np.zeros((DISPARITIES, height, WIDTH), dtype=np.int64)
    counts = np.zeros((DISPARITIES, height, WIDTH), dtype=np.int64)
    for disparity in range(DISPARITIES):
        # padded column j holds frame column j - 4 and reference column j - 4 - d
        start = left - disparity - RADIUS
        shifted = band[:, start:start + WIDTH + 2 * RADIUS]
        overlap = box_sum(padded_marks * shifted, height, WIDTH)
        count = reference_count[:, left - disparity - RADIUS:left - disparity - RADIUS + WIDTH]
        counts[disparity] = count
        result[disparity] = overlap * WEIGHT[count]
    return result, query_count, counts


def peak(score):
    best = np.argmax(score, axis=0)
    s0 = np.take_along_axis(score, best[None], axis=0)[0]
    inner = (best > 0) & (best < DISPARITIES - 1)
    left = np.clip(best - 1, 0, DISPARITIES - 1)
    right = np.clip(best + 1, 0, DISPARITIES - 1)
    s_left = np.take_along_axis(score, left[None], axis=0)[0]
    s_right = np.take_along_axis(score, right[None], axis=0)[0]
    numerator = 4 * (s_right - s_left)
    denominator = np.where(inner, 2 * s0 - s_left - s_right, 1)
    assert np.all(denominator > 0)
    offset = np.sign(numerator) * (np.abs(numerator) // denominator)
    offset = np.where(inner, offset, 0)
    return best, offset, s0


def decode_frame(on, off, reference, settings, detail=False):
    """Depth words [H, 640] of one frame."""
    difference = differences(on, off)
    centers, marks = dot_map(difference, settings.threshold)
    score, query_count, counts = scores(marks, reference)
    best, offset, s0 = peak(score)
    confidence = np.minimum(s0 >> settings.conf_shift, 63)
    valid = query_count >= settings.min_dots
    word = (1 << 15) | (confidence << 9) | (8 * best + offset)
    word = np.where(valid, word, 0).astype(np.int64)
    if not detail:
        return word
    return word, dict(difference=difference, centers=centers, marks=marks, score=score,
                      query_count=query_count, reference_count=counts, best=best,
                      offset=offset, peak_score=s0, confidence=confidence, valid=valid)


def decode_pixel(on, off, reference, settings, x, y):
    """Straight evaluation of one pixel from the definitions, to cross-check decode_frame."""
    height = on.shape[0]

    def diff(yy, xx):
        if 0 <= yy < height and 0 <= xx < WIDTH:
            return max(int(on[yy, xx]) - int(off[yy, xx]), 0)
        return 0

    def is_center(yy, xx):
        value = diff(yy, xx)
        if value <= settings.threshold:
            return False
        for dy, dx in ((-1, -1), (-1, 0), (-1, 1), (0, -1)):
            if not value > diff(yy + dy, xx + dx):
                return False
        for dy, dx in ((0, 1), (1, -1), (1, 0), (1, 1)):
            if not value >= diff(yy + dy, xx + dx):
                return False
        return True

    def mark(yy, xx):
        if not (0 <= yy < height and 0 <= xx < WIDTH):
            return 0
        for cy in range(yy - 1, yy + 2):
            for cx in range(xx - 1, xx + 2):
                if not is_center(cy, cx):
                    continue
                total = sum(diff(cy + a, cx + b) for a in (-1, 0, 1) for b in (-1, 0, 1))
                sx = sum(diff(cy + a, cx + 1) - diff(cy + a, cx - 1) for a in (-1, 0, 1))
                sy = sum(diff(cy + 1, cx + b) - diff(cy - 1, cx + b) for b in (-1, 0, 1))
                ox = 1 if 2 * sx > total else (-1 if 2 * sx < -total else 0)
                oy = 1 if 2 * sy > total else (-1 if 2 * sy < -total else 0)
                if (cy + oy, cx + ox) == (yy, xx):
                    return 1
        return 0

    def pattern(yy, xx):
        if 0 <= yy < REFERENCE_ROWS and 0 <= xx < WIDTH:
            return int(reference[yy, xx])
        return 0

    query = {(r, c): mark(y + r, x + c) for r in range(-4, 5) for c in range(-4, 5)}
    q = sum(query.values())
    score = []
    for d in range(DISPARITIES):
        n = sum(pattern(y + r, x - d + c) for r in range(-4, 5) for c in range(-4, 5))
        both = sum(query[(r, c)] & pattern(y + r, x - d + c) for r in range(-4, 5) for c in range(-4, 5))
        weight = 0
        if n:
            weight = int(1024 / np.sqrt(n))
            while weight * weight * n > 1 << 20:
                weight -= 1
            while (weight + 1) * (weight + 1) * n <= 1 << 20:
                weight += 1
        score.append(both * weight)
    best = max(range(DISPARITIES), key=lambda d: (score[d], -d))
    offset = 0
    if 0 < best < DISPARITIES - 1:
        numerator = 4 * (score[best + 1] - score[best - 1])
        denominator = 2 * score[best] - score[best - 1] - score[best + 1]
        offset = int(numerator / denominator)
    if q < settings.min_dots:
        return 0
    confidence = min(score[best] >> settings.conf_shift, 63)
    return (1 << 15) | (confidence << 9) | (8 * best + offset)


# STREAM

class Decoder:
    """Input stream to output stream, in stream order.

    Depth words are listed when their frame closes and read responses when their
    request is parsed. The interleaving of the two on the port depends on timing,
    so a testbench compares the two lists separately.
    """

    def __init__(self):
        self.reference = np.zeros((REFERENCE_ROWS, WIDTH), dtype=np.uint8)
        self.loaded = np.zeros(REFERENCE_WORDS, dtype=bool)
        self.output = []
        self.frames = []
        self.reset()

    def reset(self, discard=True):
        self.registers = dict(SETTING_RESET)
        self.status = 0
        self.frames_closed = 0
        self.frame = None
        self.discard = discard
        self.pending = []

    def bist(self):
        self.loaded[:] = False
        self.reset()

    def settings(self):
        return Settings(self.registers[DOT_THRESHOLD], self.registers[MIN_DOTS],
                        self.registers[CONF_SHIFT])

    # words

    def feed(self, data, last):
        if self.discard:
            if last:
                self.discard = False
            return
        self.pending.append(data & 0xFFFFFFFF)
        if last:
            packet = self.pending
            self.pending = []
            self.packet(packet)

    def packet(self, words):
        kind = words[0] >> 28
        if kind == ROW:
            self.row(words)
        elif kind == REGISTER_WRITE:
            if len(words) == 2:
                self.write(words[0] & 0xFF, words[1])
            else:
                self.status |= BAD_LENGTH
        elif kind == REGISTER_READ:
            if len(words) == 1:
                self.read(words[0] & 0xFF)
            else:
                self.status |= BAD_LENGTH
        elif kind == REFERENCE_LOAD:
            self.load(words)
        else:
            self.status |= UNKNOWN_PACKET

    def row(self, words):
        header = words[0]
        first = bool(header >> 27 & 1)
        last = bool(header >> 26 & 1)
        number = header & 0x1FF
        if first:
            if self.frame is not None:
                self.status |= FRAME_CLOSED
                self.close()
            self.frame = dict(rows=[], settings=self.settings(), reference=self.reference.copy(),
                              loaded=self.loaded.copy())
        elif self.frame is None:
            self.status |= NO_FRAME
            return

        pixels = [word for word in words[1:]]
        if len(pixels) < WIDTH:
            self.status |= SHORT_ROW
            pixels += [0] * (WIDTH - len(pixels))
        elif len(pixels) > WIDTH:
            self.status |= LONG_ROW
            pixels = pixels[:WIDTH]
        index = len(self.frame["rows"])
        if number != index:
            self.status |= ROW_NUMBER
        self.frame["rows"].append(pixels)

        if last:
            self.close()
        elif index == MAX_ROWS - 1:
            self.status |= FRAME_CLOSED
            self.close()

    def close(self):
        frame = self.frame
        self.frame = None
        words = np.array(frame["rows"], dtype=np.int64)
        on = words & 0x3FF
        off = words >> 16 & 0x3FF
        height = on.shape[0]
        used_rows = range(0, min(height + RADIUS, REFERENCE_ROWS))
        used_words = [row * 10 + column for row in used_rows for column in range(10)]
        if not frame["loaded"][used_words].all():
            raise ValueError("frame uses reference words that were never loaded")
        depth = decode_frame(on, off, frame["reference"], frame["settings"])
        self.frames.append(dict(on=on, off=off, settings=frame["settings"],
                                reference=frame["reference"], depth=depth))
        for y in range(height):
            for x in range(WIDTH):
                self.output.append(("depth", int(x == 0 and y == 0), int(x == WIDTH - 1),
                                    int(depth[y, x])))
        self.frames_closed += 1

    def write(self, index, data):
        if index in SETTING_MASK:
            self.registers[index] = data & SETTING_MASK[index]
        elif index == STATUS:
            self.status &= ~data & 0xFF

    def read(self, index):
        if index == ID:
            self.output.append(("id", 0))
        elif index in SETTING_MASK:
            self.output.append(("response", self.registers[index]))
        elif index == STATUS:
            self.output.append(("response", self.status))
        elif index == FRAME_COUNT:
            self.output.append(("frame_count", self.frames_closed & 0xFFFF))
        else:
            self.output.append(("response", 0))

    def load(self, words):
        if self.frame is not None:
            self.status |= REF_DISCARD
            return
        start = words[0] & 0xFFF
        beats = words[1:]
        if len(beats) % 2:
            self.status |= REF_DISCARD
        for number in range(len(beats) // 2):
            index = start + number
            if index >= REFERENCE_WORDS:
                self.status |= REF_DISCARD
                continue
            value = beats[2 * number] | beats[2 * number + 1] << 32
            row, column = divmod(index, 10)
            bits = [(value >> bit) & 1 for bit in range(64)]
            self.reference[row, 64 * column:64 * column + 64] = bits
            self.loaded[index] = True
