"""Hand-worked checks of the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import kirkconnel_model as model  # noqa: E402


def mask_of(pixels, width=256, lines=64):
    mask = [[0] * 256 for _ in range(64)]
    for x, y in pixels:
        mask[y][x] = 1
    return model.MaskFrame(0, width, lines, mask)


def trace(pixels, min_area=1, max_objects=8, width=256, lines=64):
    return model.trace_frame(mask_of(pixels, width, lines), min_area, max_objects)


def only_object(pixels):
    result = trace(pixels)
    assert len(result.objects) == 1
    return result.objects[0]


def rectangle(x0, y0, x1, y1):
    return {(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}


# Tracer and moments

def test_single_pixel():
    traced = only_object({(5, 3)})
    assert traced.length == 0
    assert traced.points == [(5, 3)]
    assert (traced.area, traced.cx, traced.cy) == (1, 80, 48)
    shape = model.hull_stage(traced)
    assert (shape.hull_area2, shape.hull_perimeter, shape.deformation) == (0, 0, 0)
    assert len(model.object_record(0, 0, traced, shape, 0, True)) == 3
    assert model.contour_words(traced) == [(5 << 8) | (3 << 2) | 3]


def test_square_2x2():
    traced = only_object(rectangle(10, 20, 11, 21))
    assert traced.codes == [0, 6, 4, 2]
    assert traced.points == [(10, 20), (11, 20), (11, 21), (10, 21)]
    assert model.contour_words(traced) == [0x0A52, 0x0B50, 0x0B54, 0x0A55]
    assert (traced.area, traced.cx, traced.cy) == (4, 168, 328)
    shape = model.hull_stage(traced)
    # A2 = 2, P = 4 * 16, S = isqrt(2 * 102944) = 453, D = 65536 - 453 * 8192 // 64
    assert (shape.hull_area2, shape.hull_perimeter, shape.deformation) == (2, 64, 7552)


def test_plus_sign():
    traced = only_object({(1, 0), (0, 1), (1, 1), (2, 1), (1, 2)})
    assert traced.codes == [7, 5, 3, 1]
    assert traced.rows == {0: (1, 1), 1: (0, 2), 2: (1, 1)}
    assert (traced.area, traced.cx, traced.cy) == (5, 16, 16)
    shape = model.hull_stage(traced)
    # diamond: A2 = 4, edges isqrt(512) = 22, S = isqrt(411776) = 641, D = 65536 - 5251072 // 88
    assert (shape.hull_area2, shape.hull_perimeter, shape.deformation) == (4, 88, 5865)


def test_centroid_is_floored():
    traced = only_object({(1, 0), (0, 1), (1, 1)})
    # sum_x = 2 and sum_y = 2 over an area of 3, so 32 / 3 gives 10
    assert (traced.area, traced.cx, traced.cy) == (3, 10, 10)


def test_walk_passes_start_twice():
    traced = only_object({(1, 0), (0, 1), (2, 1)})
    assert traced.codes == [7, 3, 5, 1]
    assert traced.points == [(1, 0), (2, 1), (1, 0), (0, 1)]


def test_ring_with_hole():
    result = trace(rectangle(0, 0, 4, 4) - {(2, 2)})
    assert len(result.objects) == 1
    traced = result.objects[0]
    assert traced.length == 16
    assert traced.area == 25


def test_object_inside_hole_is_cleared():
    ring = rectangle(10, 10, 20, 20) - rectangle(12, 12, 18, 18)
    result = trace(ring | {(15, 15)})
    assert len(result.objects) == 1
    assert not result.discarded


def test_one_pixel_line():
    traced = only_object(rectangle(3, 7, 7, 7))
    assert traced.codes == [0, 0, 0, 0, 4, 4, 4, 4]
    shape = model.hull_stage(traced)
    assert (shape.hull_area2, shape.hull_perimeter, shape.deformation) == (0, 128, 65535)


def test_chain_codes_of_square():
    traced = only_object(rectangle(20, 30, 22, 32))
    assert traced.codes == [0, 0, 6, 6, 4, 4, 2, 2]
    words = model.object_record(1, 0, traced, model.hull_stage(traced), 0, True)
    assert len(words) == 4
    assert words[3] == 0o22446600


def test_chain_words_hold_21_codes():
    traced = only_object(rectangle(0, 0, 7, 4))
    assert traced.codes == [0] * 7 + [6] * 4 + [4] * 7 + [2] * 4
    words = model.object_record(0, 0, traced, model.hull_stage(traced), 0, True)
    assert len(words) == 5
    assert words[3] == 0o222444444466660000000
    assert words[4] == 2


def test_tile_order_start():
    # (9, 2) comes after (3, 5) in tile order although it is on a higher row
    result = trace({(3, 5), (9, 2)})
    assert [traced.start for traced in result.objects] == [(3, 5), (9, 2)]


def test_mask_tile_layout():
    tiles = model.mask_tiles(mask_of({(13, 10), (255, 63)}))
    assert tiles[33] == 1 << 21
    assert tiles[255] == 1 << 63
    assert sum(1 for word in tiles if word) == 2


def test_region_edge_is_background():
    result = trace(rectangle(196, 10, 203, 12), width=200, lines=48)
    assert result.objects[0].xmax == 199
    assert result.objects[0].length == 2 * 3 + 2 * 2


def test_min_area_and_overflow():
    specks = {(2 * i, 0) for i in range(10)}
    cells = [rectangle(10 * i, 10, 10 * i + 3, 13) for i in range(4)]
    result = trace(specks | set().union(*cells), min_area=16, max_objects=3)
    assert len(result.discarded) == 10
    assert len(result.objects) == 3
    assert result.overflow
    assert [traced.index for traced in result.objects] == [0, 1, 2]
    exact = trace(set().union(*cells[:3]), min_area=16, max_objects=3)
    assert not exact.overflow


def test_long_contour():
    limit = only_object(rectangle(2, 3, 201, 60))
    assert limit.length == 512 and not limit.long_contour
    long = only_object(rectangle(2, 3, 202, 60) - {(202, 3)})
    assert long.length == 513 and long.long_contour
    shape = model.hull_stage(long)
    assert (shape.hull_area2, shape.hull_perimeter, shape.deformation) == (0, 0, 0)
    words = model.object_record(0, 0, long, shape, 0, True)
    assert len(words) == 3
    assert model.field_of(words[0], 31, 20) == 513
    assert model.field_of(words[0], 32, 32) == 1


# Hull

def test_rectangle_hull():
    shape = model.hull_stage(only_object(rectangle(50, 10, 59, 14)))
    assert sorted(shape.hull) == [(50, 10), (50, 14), (59, 10), (59, 14)]
    # A2 = 2 * 9 * 4, P = 2 * (9 + 4) * 16, S = isqrt(7411968) = 2722, D = 65536 - 22298624 // 416
    assert (shape.hull_area2, shape.hull_perimeter, shape.deformation) == (72, 416, 11934)


def test_hull_drops_collinear_vertices():
    triangle = {(x, y) for y in range(5) for x in range(5 - y)}
    shape = model.hull_stage(only_object(triangle))
    assert sorted(shape.hull) == [(0, 0), (0, 4), (4, 0)]
    # isqrt(256 * 32) = 90 for the long edge, not 4 * isqrt(512) = 88
    assert (shape.hull_area2, shape.hull_perimeter) == (16, 64 + 64 + 90)
    mirrored = {(x, y) for y in range(5) for x in range(y, 5)}
    shape = model.hull_stage(only_object(mirrored))
    assert sorted(shape.hull) == [(0, 0), (4, 0), (4, 4)]
    assert (shape.hull_area2, shape.hull_perimeter) == (16, 64 + 64 + 90)


def test_hull_of_object_with_neck():
    shape = model.hull_stage(only_object({(18, 19), (18, 20), (19, 19), (19, 21), (20, 22)}))
    assert sorted(shape.hull) == [(18, 19), (18, 20), (19, 19), (20, 22)]
    assert shape.hull_area2 == 5


def test_disc_deformation_near_zero():
    disc = {(x, y) for x in range(80, 121) for y in range(10, 51) if (x - 100) ** 2 + (y - 30) ** 2 <= 100}
    traced = only_object(disc)
    assert traced.area == 317
    assert model.hull_stage(traced).deformation < 200


# Linker

def test_linker_tie_goes_to_lower_entry():
    linker = model.Linker()
    linker.previous = [(100, 50, 7), (300, 50, 9), (200, 400, 4)]
    linker.start_frame()
    assert linker.link(200, 50, 8) == (7, False)
    assert linker.link(200, 50, 8) == (9, False)
    assert linker.link(200, 50, 8) == (0, True)
    assert linker.link(200, 272, 8) == (4, False)
    linker.trailer()
    assert linker.previous == [(200, 50, 7), (200, 50, 9), (200, 50, 0), (200, 272, 4)]


def test_linker_distance_limit():
    linker = model.Linker()
    linker.previous = [(0, 0, 3)]
    linker.start_frame()
    assert linker.link(16 * 16 + 1, 0, 16) == (0, True)
    assert linker.link(16 * 16, 0, 16) == (3, False)


# Records

def test_record_bit_positions():
    traced = model.TracedObject(start=(0, 0), points=[(0, 0)] * 3, codes=[1, 2, 3], rows={}, area=0x5A5A,
                                cx=0xABC, cy=0x2F1, xmin=0x81, xmax=0x7E, ymin=0x2A, ymax=0x15)
    shape = model.Shape(hull_area2=0xC3A5, hull_perimeter=0x2D4B, deformation=0x96E1, hull=[])
    words = model.object_record(0x1234, 0x9, traced, shape, 0xA5, True)
    # word 0: [63] 1, [61:46] frame, [45:42] index, [41:34] track, [33] new, [32] long, [31:20] L, [19:5] area
    assert words[0] == 0x848D2696003B4B40
    # word 1: [62:51] cx, [50:41] cy, [40:33] xmin, [32:25] xmax, [24:19] ymin, [18:13] ymax
    assert words[1] == 0x55E5E302FD52A000
    # word 2: [62:47] A2, [46:33] P, [32:17] D
    assert words[2] == 0x61D2DA972DC20000
    assert words[3] == 0o321
    assert model.trailer_record(0xBEEF, 12, True, 0x5A) == 0xEFBBF2B400000000
    record = model.decode_words(words)[0]
    assert (record["frame"], record["index"], record["track"], record["new_track"]) == (0x1234, 9, 0xA5, 1)
    assert (record["cx"], record["cy"], record["xmin"], record["xmax"]) == (0xABC, 0x2F1, 0x81, 0x7E)
    assert record["codes"] == [1, 2, 3]


# Whole pipeline and front end

def test_first_frame_loads_background():
    chip = model.KirkconnelModel(threshold=20, min_area=1)
    flat = [[100] * 16 for _ in range(8)]
    first = chip.run_frame([[0] * 16] + flat[1:])
    assert first.words == [model.trailer_record(0, 0, False, 0)]
    second = chip.run_frame([[21] + [20] + [0] * 14] + flat[1:])
    assert [traced.rows for traced in second.trace.objects] == [{0: (0, 0)}]
    assert chip.frontend.background[0][:3] == [1, 1, 0]
    assert second.words[-1] == model.trailer_record(1, 1, False, 0)


def test_short_line_is_padded():
    frontend = model.Frontend()
    frontend.process([[50] * 8, [50] * 8], 20)
    result = frontend.process([[50] * 8, [90] * 2], 20)
    assert result.width == 8 and result.lines == 2
    assert result.mask[1][:8] == [1, 1, 0, 0, 0, 0, 0, 0]
    assert frontend.background[1][:3] == [51, 51, 50]


# BIST

def test_bist_length():
    cycles = model.bist_cycles()
    assert cycles["march_operations"] == 7 * 10 * 512
    assert (cycles["first_march"], cycles["last_march"]) == (4, 35843)
    assert (cycles["first_functional"], cycles["last_functional"]) == (35847, 36870)
    assert cycles["done"] == 36873


def test_march_finds_stuck_bit():
    def run(stuck):
        memory = [0] * 16
        failures = 0
        for write, address, data in model.march_operations(words=16):
            if write:
                memory[address] = data & ~stuck if address == 5 else data
            elif memory[address] != data:
                failures += 1
        return failures

    assert run(0) == 0
    assert run(1 << 40) > 0


def test_melkman_on_row_polyline_matches_hull():
    import random

    generator = random.Random(7)
    for _ in range(3000):
        rows = {}
        low = generator.randint(10, 30)
        high = low + generator.randint(0, 4)
        for y in range(generator.randint(1, 12)):
            rows[y] = (low, high)
            next_low = generator.randint(low - 3, high + 1)
            next_high = generator.randint(max(next_low, low - 1), high + 4)
            low, high = max(0, min(next_low, next_high)), max(0, next_low, next_high)
        points = [(rows[y][0], y) for y in rows] + [(rows[y][1], y) for y in rows]
        expected = model.hull_figures(model.convex_hull(points))
        assert model.hull_figures(model.melkman_hull(model.row_polygon(rows))) == expected


def test_row_polyline_where_sides_touch():
    # one-pixel rows: the left-down, right-up polygon touches itself here
    rows = {0: (12, 13), 1: (13, 13), 2: (12, 13)}
    hull = model.melkman_hull(model.row_polygon(rows))
    assert model.hull_figures(hull)[0] == 4
