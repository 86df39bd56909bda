#!/usr/bin/env python3
# Reference model unit tests

import sys
import tempfile
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import mlaa_model as model  # noqa: E402

BLACK = model.pack(0, 0, 0, 255)
WHITE = model.pack(255, 255, 255, 255)


def blank(height, pixel=BLACK):
    return [[pixel] * model.WIDTH for _ in range(height)]


def red(pixel):
    return model.channels(pixel)[0]


def check_weights(result, x, y, expected):
    actual = result.weights[y][x]
    assert actual == expected, f"pixel ({x}, {y}) has weights {actual}, expected {expected}"


def bar_strip():
    # white bar of four pixels under black, so both ends turn down
    lines = blank(2)
    for x in range(100, 104):
        lines[1][x] = WHITE
    return model.run_strip(lines, 2, 16)


def test_reciprocal_table():
    assert model.RECIP[1] == 2048
    assert model.RECIP[2] == 1024
    assert model.RECIP[3] == 683
    assert model.RECIP[16] == 128
    assert model.RECIP[31] == 66


def test_weight_range():
    for da in range(16):
        for db in range(16):
            w, _ = model.weight(da, db, 1, 2)
            if da == db:
                assert w == 0
            else:
                assert 1 <= w <= 30, (da, db, w)


def test_luma():
    assert model.luma(model.pack(255, 0, 0)) == 77
    assert model.luma(model.pack(0, 255, 0)) == 149
    assert model.luma(model.pack(0, 0, 255)) == 29
    assert model.luma(WHITE) == 255
    assert model.luma(model.pack(0, 0, 0, 255)) == 0


def test_step_edge():
    result = bar_strip()

    # n = 4, recip 512: (3 * 512 + 32) >> 6 = 24 at the ends, (512 + 32) >> 6 = 8 inside
    assert model.horizontal_run(result.left, result.top, 100, 1) == (0, 3, model.DOWN, model.DOWN)
    check_weights(result, 100, 1, [24, 0, 0, 0])
    check_weights(result, 101, 1, [8, 0, 0, 0])
    check_weights(result, 102, 1, [8, 0, 0, 0])
    check_weights(result, 103, 1, [24, 0, 0, 0])

    # 64 * 255 - 24 * 255 = 10200, (10200 + 32) >> 6 = 159, and alpha is unchanged
    assert model.channels(result.lines[1][100]) == [159, 159, 159, 255]
    assert model.channels(result.lines[1][101]) == [223, 223, 223, 255]
    assert result.lines[0] == blank(1)[0]
    assert result.nonzero_weights == 4


def test_wrong_weight_is_rejected():
    result = bar_strip()
    try:
        check_weights(result, 100, 1, [23, 0, 0, 0])
    except AssertionError as error:
        print(f"rejected as expected: {error}")
    else:
        raise AssertionError("a weight of 23 was accepted where 24 is right")


def test_open_run():
    # white block from (100, 1) to the right edge and the last line
    lines = blank(12)
    for y in range(1, 12):
        for x in range(100, model.WIDTH):
            lines[y][x] = WHITE
    result = model.run_strip(lines, 12, 16)

    # corner open to the right and downwards: n = 16, (15 * 128 + 32) >> 6 = 30 and
    # n = 8, (7 * 256 + 32) >> 6 = 28, then 64 * 255 - 58 * 255 = 1530 gives 24
    assert model.horizontal_run(result.left, result.top, 100, 1) == (0, 15, model.DOWN, model.NONE)
    assert model.vertical_run(result.left, result.top, 100, 1) == (0, 7, model.RIGHT, model.NONE)
    check_weights(result, 100, 1, [30, 0, 28, 0])
    assert red(result.lines[1][100]) == 24

    # one in: n = 17, recip 120, (14 * 120 + 32) >> 6 = 26
    check_weights(result, 101, 1, [26, 0, 0, 0])
    assert red(result.lines[1][101]) == 151

    # middle of the vertical run, and run ends at the strip edges with no shape
    assert result.weights[6][100] == [0, 0, 0, 0]
    assert result.weights[11][100] == [0, 0, 0, 0]
    assert model.horizontal_run(result.left, result.top, 511, 1) == (15, 0, model.NONE, model.NONE)
    assert result.weights[1][511] == [0, 0, 0, 0]


def test_clamp():
    assert model.blend_channel(255, [(30, 0)] * 4) == (0, True)
    assert model.blend_channel(0, [(30, 255)] * 4) == (255, True)
    assert model.blend_channel(255, [(30, 0), (30, 0)]) == (16, False)

    # white pixel at (20, 8): runs of 15 to the left above it, 7 up on its left, 7 down on its right
    lines = blank(16)
    for x in range(5, 20):
        lines[7][x] = WHITE
    for y in range(1, 8):
        lines[y][19] = WHITE
    for y in range(9, 16):
        lines[y][21] = WHITE
    lines[8][20] = WHITE
    result = model.run_strip(lines, 16, 16)

    # 64 * 255 - (30 + 16 + 28 + 28) * 255 = -9690, below 0
    check_weights(result, 20, 8, [30, 16, 28, 28])
    assert model.channels(result.lines[8][20]) == [0, 0, 0, 255]
    assert result.clamped == 3


def test_single_line_strip_is_unchanged():
    lines = blank(1)
    for x in range(0, model.WIDTH, 3):
        lines[0][x] = WHITE
    result = model.run_strip(lines, 0, 0)
    assert result.height == 1
    assert result.edges > 0
    assert result.lines == lines


def test_beat_layout():
    lines = blank(1)
    lines[0][0] = model.pack(1, 2, 3, 4)
    lines[0][8] = model.pack(5, 6, 7, 8)
    beats = model.lines_to_beats(lines)
    assert len(beats) == 64
    assert beats[0] & 0xFFFFFFFF == 0x04030201
    assert beats[1] & 0xFFFFFFFF == 0x08070605
    assert model.beats_to_lines(beats) == lines


def test_case_check_fails_on_corrupted_output():
    lines = bar_strip().lines
    with tempfile.TemporaryDirectory() as folder:
        case = str(Path(folder) / "bar")
        source = blank(2)
        for x in range(100, 104):
            source[1][x] = WHITE
        model.write_settings(case + ".cfg.hex", [(2, 16)], "model/test_model.py")
        model.write_beats(case + ".in.hex", source, "model/test_model.py")
        model.write_beats(case + ".out.hex", lines, "model/test_model.py")
        assert model.main([case]) == 0

        # change one output pixel by one
        lines[1][101] += 1
        model.write_beats(case + ".out.hex", lines, "model/test_model.py")
        assert model.main([case]) == 1


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
