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


def test_lane_figures():
    # the specification's table at 2 and 4 lanes, and six lanes with a partial last group
    assert model.LANES == 6
    expected = {
        2: (256, 8, 2056, 411656, 2.35),
        4: (128, 4, 1028, 205828, 1.18),
        6: (86, 3, 691, 138291, 0.79),
    }
    for lanes, (cycles, lookahead, flush, strip, frame) in expected.items():
        values = model.figures(lanes)
        assert values["line_cycles"] == cycles, (lanes, values)
        assert values["lookahead_groups"] == lookahead, (lanes, values)
        assert values["flush_launches"] == flush, (lanes, values)
        assert values["strip_launches"] == strip, (lanes, values)
        assert round(values["frame_ms"], 2) == frame, (lanes, values)
    assert model.figures() == model.figures(6)

    # the last of 86 groups holds pixels 510 and 511
    assert model.groups(6) * 6 - model.WIDTH == 4
    assert model.strip_launches(0, 6) == model.strip_launches(1, 6) == 9 * 86 + 3


def test_lanes_file():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "lanes.hex"
        model.write_lanes(path, 6, "model/test_model.py")
        assert model.read_words(path) == [6, 86, 86, 3, 691]
        model.write_lanes(path, 4, "model/test_model.py")
        assert model.read_words(path) == [4, 128, 128, 4, 1028]


def repeated_lines(period, height):
    pattern = blank(period)
    for y in range(period):
        for x in range(0, model.WIDTH, 7 + y % 5):
            pattern[y][x] = WHITE
        for x in range(3 * y, 3 * y + 20):
            pattern[y][x] = model.pack(255, 0, 0)
    return pattern, model.expand_input(pattern, height)


def test_repeated_strip():
    period = 12
    height = 70
    pattern, lines = repeated_lines(period, height)
    assert lines[period + 5] == pattern[5]
    output = model.run_strip(lines, height, 16).lines
    stored = model.compress_output(output, period)
    assert len(stored) == model.stored_lines(height, period)[1] == 2 * model.REPEAT_MARGIN + period
    assert model.expand_output(stored, height, period) == output


def test_repeat_check_fails_on_a_line_that_does_not_repeat():
    period = 12
    height = 70
    _, lines = repeated_lines(period, height)
    output = model.run_strip(lines, height, 16).lines
    output[40] = list(output[40])
    output[40][100] ^= 1
    try:
        model.compress_output(output, period)
    except ValueError as error:
        print(f"rejected as expected: {error}")
    else:
        raise AssertionError("an output line that does not repeat was accepted")


def test_settings_word():
    assert model.settings_word(4095, 16, 60) == 0x03CFFF10
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "case.cfg.hex"
        model.write_settings(path, [(0, 8, 0), (4095, 16, 60)], "model/test_model.py")
        assert model.read_settings(path) == [(0, 8, 0), (4095, 16, 60)]
        model.write_settings(path, [(30, 16, 60)], "model/test_model.py")
        try:
            model.read_settings(path)
        except ValueError as error:
            print(f"rejected as expected: {error}")
        else:
            raise AssertionError("a strip shorter than its period and margins was accepted")


def test_register_map():
    addresses = [address for address, _, _, _ in model.REGISTERS]
    assert addresses == list(range(0, 0x24, 4))
    assert model.REGISTER_ADDRESS["CORE_RESET"] == 0x20
    assert model.REGISTERS[-1] == (0x20, "CORE_RESET", "WO", None)
    assert model.reset_registers() == {
        "ID": 0x4D4C4141, "CONTROL": 0, "THRESHOLD": 0x10, "STRIP_HEIGHT": 0x640,
        "IRQ_STATUS": 0, "STRIP_COUNT": 0, "ERROR_COUNT": 0,
    }


def test_software_core_reset():
    # clear ERROR_COUNT and keep the settings, interrupts and strip count
    before = model.reset_registers()
    before.update(CONTROL=0x7, THRESHOLD=0x20, STRIP_HEIGHT=1200, IRQ_STATUS=0x1, STRIP_COUNT=5, ERROR_COUNT=3)
    after = model.software_core_reset(before)
    assert after["ERROR_COUNT"] == 0
    assert {name: value for name, value in after.items() if name != "ERROR_COUNT"} == \
        {name: value for name, value in before.items() if name != "ERROR_COUNT"}
    assert before["ERROR_COUNT"] == 3

    # reject a name outside the map
    try:
        model.software_core_reset({"ERROR_COUNTER": 3})
    except ValueError as error:
        print(f"rejected as expected: {error}")
    else:
        raise AssertionError("a register outside the map was accepted")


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
