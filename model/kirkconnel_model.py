"""Bit-exact reference model of the Kirkconnel-RTDC image pipeline, host records and BIST length."""

import math
from dataclasses import dataclass, field

REGION_WIDTH = 256
REGION_LINES = 64
TILE = 8
CONTOUR_WORDS = 512
LENGTH_LIMIT = 4095
CODES_PER_WORD = 21
PI_HALF_Q16 = 102944

STEPS = ((1, 0), (1, -1), (0, -1), (-1, -1), (-1, 0), (-1, 1), (0, 1), (1, 1))

TILE_ORDER = tuple(
    (column * TILE + x, row * TILE + y)
    for row in range(REGION_LINES // TILE)
    for column in range(REGION_WIDTH // TILE)
    for y in range(TILE)
    for x in range(TILE)
)


# Front end

@dataclass
class MaskFrame:
    frame: int
    width: int
    lines: int
    mask: list
    drops: int = 0


class Frontend:
    def __init__(self):
        self.background = [[0] * REGION_WIDTH for _ in range(REGION_LINES)]
        self.background_valid = False
        self.frame_count = 0

    def process(self, lines, threshold):
        # Lines longer than the first one are cut at W; the extra pixels update nothing.
        width = min(len(lines[0]), REGION_WIDTH) if lines else 0
        received = lines[:REGION_LINES]
        mask = [[0] * REGION_WIDTH for _ in range(REGION_LINES)]
        for y, line in enumerate(received):
            background = self.background[y]
            for x in range(min(len(line), width)):
                pixel = line[x]
                old = background[x]
                if not self.background_valid:
                    background[x] = pixel
                    continue
                mask[y][x] = 1 if abs(pixel - old) > threshold else 0
                if pixel > old:
                    background[x] = old + 1
                elif pixel < old:
                    background[x] = old - 1
        result = MaskFrame(self.frame_count & 0xFFFF, width, len(received), mask)
        self.frame_count += 1
        self.background_valid = True
        return result


def mask_tile_word(mask, tile_row, tile_column):
    word = 0
    for y in range(TILE):
        for x in range(TILE):
            if mask[tile_row * TILE + y][tile_column * TILE + x]:
                word |= 1 << (y * TILE + x)
    return word


def mask_tiles(mask_frame):
    """Mask buffer contents as 256 tile words, address = tile row * 32 + tile column."""
    return [mask_tile_word(mask_frame.mask, address // 32, address % 32) for address in range(256)]


# Tracer and moments

@dataclass
class TracedObject:
    start: tuple
    points: list
    codes: list
    rows: dict
    area: int
    cx: int
    cy: int
    xmin: int
    xmax: int
    ymin: int
    ymax: int
    index: int = -1

    @property
    def length(self):
        return len(self.codes)

    @property
    def long_contour(self):
        return self.length > CONTOUR_WORDS


@dataclass
class TraceResult:
    frame: int
    objects: list
    overflow: bool
    discarded: list = field(default_factory=list)
    drops: int = 0


def search_start(direction):
    return (direction + 2) % 8 if direction % 2 == 0 else (direction + 3) % 8


def trace_boundary(mask, width, lines, start):
    def foreground(x, y):
        return 0 <= x < width and 0 <= y < lines and mask[y][x] != 0

    x, y = start
    points = [start]
    codes = []
    direction = 2
    limit = 8 * REGION_WIDTH * REGION_LINES
    while True:
        k0 = search_start(direction)
        found = None
        for step in range(1, 8):
            k = (k0 - step) % 8
            if foreground(x + STEPS[k][0], y + STEPS[k][1]):
                found = k
                break
        if found is None:
            break
        if codes and (x, y) == start and found == codes[0]:
            break
        x += STEPS[found][0]
        y += STEPS[found][1]
        codes.append(found)
        points.append((x, y))
        direction = found
        if len(codes) > limit:
            raise RuntimeError(f"boundary walk from {start} does not close")
    if codes:
        points.pop()
    return points, codes


def row_extremes(points):
    rows = {}
    for x, y in points:
        if y in rows:
            low, high = rows[y]
            rows[y] = (min(low, x), max(high, x))
        else:
            rows[y] = (x, x)
    return rows


def moments(rows):
    area = 0
    sum_x = 0
    sum_y = 0
    for y, (low, high) in rows.items():
        count = high - low + 1
        area += count
        sum_x += (low + high) * count // 2
        sum_y += y * count
    cx = 16 * sum_x // area
    cy = 16 * sum_y // area
    return area, cx, cy


def clear_rows(mask, rows):
    for y, (low, high) in rows.items():
        for x in range(low, high + 1):
            mask[y][x] = 0


def trace_object(mask, width, lines, start):
    points, codes = trace_boundary(mask, width, lines, start)
    rows = row_extremes(points)
    area, cx, cy = moments(rows)
    return TracedObject(
        start=start, points=points, codes=codes, rows=rows, area=area, cx=cx, cy=cy,
        xmin=min(low for low, _ in rows.values()), xmax=max(high for _, high in rows.values()),
        ymin=min(rows), ymax=max(rows))


def trace_frame(mask_frame, min_area, max_objects):
    mask = [row[:] for row in mask_frame.mask]
    width = min(mask_frame.width, REGION_WIDTH)
    lines = min(mask_frame.lines, REGION_LINES)
    result = TraceResult(mask_frame.frame, [], False, drops=mask_frame.drops)
    for x, y in TILE_ORDER:
        if x >= width or y >= lines or not mask[y][x]:
            continue
        if len(result.objects) == max_objects:
            result.overflow = True
            break
        traced = trace_object(mask, width, lines, (x, y))
        clear_rows(mask, traced.rows)
        if traced.area < min_area:
            result.discarded.append(traced)
            continue
        traced.index = len(result.objects)
        result.objects.append(traced)
    return result


def contour_words(traced):
    """Contour buffer words of an object that is not long: [15:8] x, [7:2] y, [1] first, [0] last."""
    count = max(traced.length, 1)
    words = []
    for k, (x, y) in enumerate(traced.points[:count]):
        words.append((x << 8) | (y << 2) | (2 if k == 0 else 0) | (1 if k == count - 1 else 0))
    return words


# Hull

def cross(origin, a, b):
    return (a[0] - origin[0]) * (b[1] - origin[1]) - (a[1] - origin[1]) * (b[0] - origin[0])


def row_polygon(rows):
    """Row extremes row by row, leftmost then rightmost: a simple y-monotone polyline."""
    points = []
    for y in sorted(rows):
        left, right = rows[y]
        points.append((left, y))
        if right != left:
            points.append((right, y))
    return points


def convex_hull(points):
    """Strictly convex hull (monotone chain), counter-clockwise in (x, y); one or two points if degenerate."""
    unique = sorted(set(points))
    if len(unique) <= 2:
        return unique
    lower = []
    for p in unique:
        while len(lower) >= 2 and cross(lower[-2], lower[-1], p) <= 0:
            lower.pop()
        lower.append(p)
    upper = []
    for p in reversed(unique):
        while len(upper) >= 2 and cross(upper[-2], upper[-1], p) <= 0:
            upper.pop()
        upper.append(p)
    hull = lower[:-1] + upper[:-1]
    return hull


def melkman_hull(polygon):
    """Melkman's algorithm as the hull unit runs it: repeats dropped, deque seeded from the leading collinear run."""
    points = []
    for p in polygon:
        if not points or p != points[-1]:
            points.append(p)
    if len(set(points)) == 1:
        return [points[0]]

    first = points[0]
    second = points[1]
    run_end = 2
    while run_end < len(points) and cross(first, second, points[run_end]) == 0:
        run_end += 1
    axis = (second[0] - first[0], second[1] - first[1])

    def along(p):
        return p[0] * axis[0] + p[1] * axis[1]

    low = min(points[:run_end], key=along)
    high = max(points[:run_end], key=along)
    if run_end == len(points):
        return [low, high]

    apex = points[run_end]
    if cross(low, high, apex) > 0:
        deque = [apex, low, high, apex]
    else:
        deque = [apex, high, low, apex]
    for p in points[run_end + 1:]:
        if cross(deque[-2], deque[-1], p) >= 0 and cross(deque[0], deque[1], p) >= 0:
            continue
        while cross(deque[-2], deque[-1], p) <= 0:
            deque.pop()
        deque.append(p)
        while cross(p, deque[0], deque[1]) <= 0:
            deque.pop(0)
        deque.insert(0, p)
    return deque[:-1]


def edge_length(a, b):
    dx = b[0] - a[0]
    dy = b[1] - a[1]
    return math.isqrt(256 * (dx * dx + dy * dy))


def hull_figures(hull):
    """(A2, P, D) of a strictly convex hull given as its vertices in order."""
    count = len(hull)
    twice_area = 0
    perimeter = 0
    for i in range(count):
        a = hull[i]
        b = hull[(i + 1) % count]
        twice_area += a[0] * b[1] - b[0] * a[1]
        perimeter += edge_length(a, b)
    twice_area = abs(twice_area)
    if perimeter == 0:
        return twice_area, 0, 0
    root = math.isqrt(twice_area * PI_HALF_Q16)
    deformation = min(65535, max(0, 65536 - root * 8192 // perimeter))
    return twice_area, perimeter, deformation


@dataclass
class Shape:
    hull_area2: int
    hull_perimeter: int
    deformation: int
    hull: list


def hull_stage(traced):
    if traced.long_contour:
        return Shape(0, 0, 0, [])
    polygon = row_polygon(row_extremes(traced.points[:max(traced.length, 1)]))
    hull = convex_hull(polygon)
    twice_area, perimeter, deformation = hull_figures(hull)
    if twice_area >= 1 << 16 or perimeter >= 1 << 14:
        raise ValueError("hull figures exceed their record fields")
    return Shape(twice_area, perimeter, deformation, hull)


# Linker

class Linker:
    def __init__(self):
        self.previous = []
        self.current = []
        self.claimed = []
        self.next_track = 0

    def link(self, cx, cy, link_distance):
        limit = (16 * link_distance) ** 2
        best = None
        best_distance = None
        for entry, (previous_cx, previous_cy, _) in enumerate(self.previous):
            if self.claimed[entry]:
                continue
            distance = (cx - previous_cx) ** 2 + (cy - previous_cy) ** 2
            if distance <= limit and (best is None or distance < best_distance):
                best = entry
                best_distance = distance
        if best is None:
            track = self.next_track
            self.next_track = (self.next_track + 1) & 0xFF
            new_track = True
        else:
            self.claimed[best] = True
            track = self.previous[best][2]
            new_track = False
        self.current.append((cx, cy, track))
        return track, new_track

    def start_frame(self):
        self.claimed = [False] * len(self.previous)

    def trailer(self):
        self.previous = self.current
        self.current = []


# Host records

def object_record(frame, index, traced, shape, track, new_track):
    long_contour = traced.long_contour
    length = min(traced.length, LENGTH_LIMIT)
    word0 = (1 << 63) | ((frame & 0xFFFF) << 46) | ((index & 0xF) << 42) | ((track & 0xFF) << 34) \
        | (int(new_track) << 33) | (int(long_contour) << 32) | (length << 20) | ((traced.area & 0x7FFF) << 5)
    word1 = (traced.cx << 51) | (traced.cy << 41) | (traced.xmin << 33) | (traced.xmax << 25) \
        | (traced.ymin << 19) | (traced.ymax << 13)
    word2 = (shape.hull_area2 << 47) | (shape.hull_perimeter << 33) | (shape.deformation << 17)
    words = [word0, word1, word2]
    codes = [] if long_contour else traced.codes
    for first in range(0, len(codes), CODES_PER_WORD):
        word = 0
        for j, code in enumerate(codes[first:first + CODES_PER_WORD]):
            word |= code << (3 * j)
        words.append(word)
    return words


def trailer_record(frame, count, overflow, drops):
    return (3 << 62) | ((frame & 0xFFFF) << 46) | ((count & 0xF) << 42) | (int(overflow) << 41) \
        | ((drops & 0xFF) << 33)


def field_of(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def decode_words(words):
    """Split a host word stream into records (dicts); raises on a malformed stream."""
    records = []
    position = 0
    while position < len(words):
        word = words[position]
        if not field_of(word, 63, 63):
            raise ValueError(f"word {position} is not a record header")
        if field_of(word, 62, 62):
            if field_of(word, 32, 0):
                raise ValueError(f"trailer word {position} has bits set in [32:0]")
            records.append(dict(kind="trailer", frame=field_of(word, 61, 46), count=field_of(word, 45, 42),
                                overflow=field_of(word, 41, 41), drops=field_of(word, 40, 33)))
            position += 1
            continue
        record = dict(kind="object", frame=field_of(word, 61, 46), index=field_of(word, 45, 42),
                      track=field_of(word, 41, 34), new_track=field_of(word, 33, 33),
                      long_contour=field_of(word, 32, 32), length=field_of(word, 31, 20),
                      area=field_of(word, 19, 5))
        word1, word2 = words[position + 1], words[position + 2]
        record.update(cx=field_of(word1, 62, 51), cy=field_of(word1, 50, 41), xmin=field_of(word1, 40, 33),
                      xmax=field_of(word1, 32, 25), ymin=field_of(word1, 24, 19), ymax=field_of(word1, 18, 13))
        record.update(hull_area2=field_of(word2, 62, 47), hull_perimeter=field_of(word2, 46, 33),
                      deformation=field_of(word2, 32, 17))
        for checked in (word1, word2):
            if field_of(checked, 63, 63):
                raise ValueError(f"record at word {position} is cut short")
        length = 0 if record["long_contour"] else record["length"]
        chain_words = -(-length // CODES_PER_WORD)
        codes = []
        for k in range(chain_words):
            chain = words[position + 3 + k]
            if field_of(chain, 63, 63):
                raise ValueError(f"record at word {position} is cut short")
            codes.extend(field_of(chain, 3 * j + 2, 3 * j) for j in range(CODES_PER_WORD))
        record["codes"] = codes[:length]
        records.append(record)
        position += 3 + chain_words
    return records


def format_record(record):
    if record["kind"] == "trailer":
        return "frame {frame:3d} trailer count {count} overflow {overflow} drops {drops}".format(**record)
    return ("frame {frame:3d} object {index:2d} track {track:3d}{new} L {length:4d}{long} area {area:5d} "
            "c ({x:7.2f},{y:6.2f}) box {xmin:3d}..{xmax:3d} x {ymin:2d}..{ymax:2d} "
            "A2 {hull_area2:5d} P {perimeter:7.2f} D {deformation:5d} ({d:.3f})").format(
        new="*" if record["new_track"] else " ", long=" long" if record["long_contour"] else "     ",
        x=record["cx"] / 16, y=record["cy"] / 16, perimeter=record["hull_perimeter"] / 16,
        d=record["deformation"] / 65536, **record)


# Whole pipeline

@dataclass
class FrameResult:
    mask_frame: MaskFrame
    trace: TraceResult
    shapes: list
    links: list
    words: list


class KirkconnelModel:
    def __init__(self, max_objects=8, threshold=20, min_area=16, link_distance=16):
        self.max_objects = max_objects
        self.threshold = threshold
        self.min_area = min_area
        self.link_distance = link_distance
        self.frontend = Frontend()
        self.linker = Linker()

    def run_frame(self, lines):
        mask_frame = self.frontend.process(lines, self.threshold)
        trace = trace_frame(mask_frame, self.min_area, self.max_objects)
        shapes = []
        links = []
        words = []
        self.linker.start_frame()
        for traced in trace.objects:
            shape = hull_stage(traced)
            track, new_track = self.linker.link(traced.cx, traced.cy, self.link_distance)
            shapes.append(shape)
            links.append((track, new_track))
            words.extend(object_record(trace.frame, traced.index, traced, shape, track, new_track))
        self.linker.trailer()
        words.append(trailer_record(trace.frame, len(trace.objects), trace.overflow, trace.drops))
        return FrameResult(mask_frame, trace, shapes, links, words)


# Memory BIST

MARCH_BACKGROUNDS = (
    0x0000000000000000, 0x5555555555555555, 0x3333333333333333, 0x0F0F0F0F0F0F0F0F,
    0x00FF00FF00FF00FF, 0x0000FFFF0000FFFF, 0x00000000FFFFFFFF,
)

MARCH_C_MINUS = (
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
)


def march_operations(words=512, bits=64):
    """March C- over every background: (write, address, data or expected word), one per cycle."""
    ones = (1 << bits) - 1
    for background in MARCH_BACKGROUNDS:
        data = {"0": background & ones, "1": ~background & ones}
        for order, element in MARCH_C_MINUS:
            addresses = range(words) if order == "up" else range(words - 1, -1, -1)
            for address in addresses:
                for operation in element:
                    yield operation[0] == "w", address, data[operation[1]]


def bist_cycles(words=512):
    """Core cycles from the start edge (edge 0) to the edge at which done rises, with milestones."""
    march = sum(len(element) for _, element in MARCH_C_MINUS) * words * len(MARCH_BACKGROUNDS)
    functional = 2 * words
    enable_rise = 2
    first_march = enable_rise + 2
    last_march = first_march + march - 1
    enable_fall = last_march + 2
    first_functional = enable_fall + 2
    last_functional = first_functional + functional - 1
    captured = last_functional + 1
    compared = captured + 1
    done = compared + 1
    return dict(enable_rise=enable_rise, first_march=first_march, last_march=last_march,
                enable_fall=enable_fall, first_functional=first_functional,
                last_functional=last_functional, captured=captured, compared=compared, done=done,
                march_operations=march, functional_operations=functional)
