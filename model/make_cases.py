#!/usr/bin/env python3
# Testbench case generator

import argparse
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import mlaa_model as model  # noqa: E402

WIDTH = model.WIDTH
WRITER = "model/make_cases.py"
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


class Canvas:
    def __init__(self, height, color=0):
        self.height = height
        self.pixels = [[color] * WIDTH for _ in range(height)]

    def put(self, x, y, color):
        if 0 <= x < WIDTH and 0 <= y < self.height:
            self.pixels[y][x] = color

    def rect(self, x0, y0, width, height, color):
        for y in range(y0, y0 + height):
            for x in range(x0, x0 + width):
                self.put(x, y, color)

    def triangle(self, corners, color):
        (ax, ay), (bx, by), (cx, cy) = corners
        area = (bx - ax) * (cy - ay) - (by - ay) * (cx - ax)
        if area == 0:
            return
        sign = 1 if area > 0 else -1
        for y in range(max(0, int(min(ay, by, cy))), min(self.height, int(max(ay, by, cy)) + 1)):
            for x in range(max(0, int(min(ax, bx, cx))), min(WIDTH, int(max(ax, bx, cx)) + 1)):
                px = x + 0.5
                py = y + 0.5
                e0 = (bx - ax) * (py - ay) - (by - ay) * (px - ax)
                e1 = (cx - bx) * (py - by) - (cy - by) * (px - bx)
                e2 = (ax - cx) * (py - cy) - (ay - cy) * (px - cx)
                if sign * e0 >= 0 and sign * e1 >= 0 and sign * e2 >= 0:
                    self.pixels[y][x] = color

    def disc(self, cx, cy, radius, color):
        for y in range(max(0, int(cy - radius)), min(self.height, int(cy + radius) + 2)):
            for x in range(max(0, int(cx - radius)), min(WIDTH, int(cx + radius) + 2)):
                if (x + 0.5 - cx) ** 2 + (y + 0.5 - cy) ** 2 <= radius * radius:
                    self.pixels[y][x] = color

    def line(self, x0, y0, x1, y1, color):
        dx = abs(x1 - x0)
        dy = -abs(y1 - y0)
        sx = 1 if x0 < x1 else -1
        sy = 1 if y0 < y1 else -1
        error = dx + dy
        while True:
            self.put(x0, y0, color)
            if x0 == x1 and y0 == y1:
                return
            double = 2 * error
            if double >= dy:
                error += dy
                x0 += sx
            if double <= dx:
                error += dx
                y0 += sy

    def staircase(self, x0, y0, width, step_width, step_height, color):
        # fill below a stepped boundary falling to the right
        for x in range(x0, x0 + width):
            top = y0 + ((x - x0) // step_width) * step_height
            for y in range(top, self.height):
                self.put(x, y, color)

    def checkerboard(self, x0, y0, width, height, cell, first, second):
        for y in range(y0, y0 + height):
            for x in range(x0, x0 + width):
                self.put(x, y, first if ((x - x0) // cell + (y - y0) // cell) % 2 == 0 else second)

    def noise(self, rng, x0, y0, width, height, pick):
        for y in range(y0, y0 + height):
            for x in range(x0, x0 + width):
                self.put(x, y, pick(rng))

    def gradient(self, start, step_x, step_y):
        for y in range(self.height):
            for x in range(WIDTH):
                values = [min(255, max(0, start[k] + (x * step_x[k]) // 64 + y * step_y[k])) for k in range(3)]
                self.pixels[y][x] = model.pack(*values, start[3])


def extreme(rng):
    return rng.choice((rng.randint(0, 4), rng.randint(251, 255)))


def color(rng, extremes=0.3, alpha=True):
    values = [extreme(rng) if rng.random() < extremes else rng.randint(0, 255) for _ in range(3)]
    return model.pack(*values, rng.randint(0, 255) if alpha else 255)


def tone(value, alpha=255):
    return model.pack(value, value, value, alpha)


# case content

def natural_strip(rng, height):
    canvas = Canvas(height)
    canvas.gradient([40, 90, 170, 255], [3, 2, 1], [1, 1, 0])

    # draw ground and horizon hills
    for x in range(0, WIDTH, 64):
        canvas.triangle(((x - 40, height), (x + 24, 10 + rng.randint(0, 6)), (x + 100, height)),
                        model.pack(60 + rng.randint(0, 30), 110 + rng.randint(0, 40), 50, 255))
    canvas.rect(0, height - 4, WIDTH, 4, model.pack(120, 100, 70, 255))

    # draw buildings, windows and poles
    for _ in range(14):
        x = rng.randint(0, WIDTH - 8)
        width = rng.randint(6, 40)
        top = rng.randint(1, height - 6)
        shade = rng.randint(70, 200)
        canvas.rect(x, top, width, height - top, model.pack(shade, shade - 20, shade - 40, 255))
        for wy in range(top + 2, height - 3, 4):
            for wx in range(x + 2, x + width - 2, 5):
                canvas.rect(wx, wy, 2, 2, model.pack(250, 230, 140, 255))
    for _ in range(8):
        x = rng.randint(0, WIDTH - 1)
        canvas.rect(x, rng.randint(0, 8), 1, height, tone(30))

    # draw tilted shapes, discs and wires
    for _ in range(10):
        x = rng.randint(-20, WIDTH)
        y = rng.randint(-4, height)
        corners = [(x + rng.randint(-60, 60), y + rng.randint(-12, 12)) for _ in range(3)]
        canvas.triangle(corners, color(rng, extremes=0.1, alpha=False))
    for _ in range(6):
        canvas.disc(rng.randint(0, WIDTH), rng.randint(0, height), rng.uniform(2, 9), color(rng, 0.1, False))
    for _ in range(4):
        canvas.line(rng.randint(0, WIDTH - 1), rng.randint(0, height - 1), rng.randint(0, WIDTH - 1),
                    rng.randint(0, height - 1), tone(rng.randint(0, 60)))
    return canvas.pixels


def random_strip(rng, height):
    canvas = Canvas(height)
    background = rng.choice(("flat", "gradient", "noise"))
    if background == "flat":
        canvas.rect(0, 0, WIDTH, height, color(rng))
    elif background == "gradient":
        canvas.gradient([rng.randint(0, 255) for _ in range(4)], [rng.randint(-3, 3) for _ in range(3)],
                        [rng.randint(-2, 2) for _ in range(3)])
    else:
        base = rng.randint(8, 247)
        canvas.noise(rng, 0, 0, WIDTH, height, lambda r: tone(base + r.randint(-8, 8), r.randint(0, 255)))

    # place blocky shapes, long runs included
    for _ in range(rng.randint(6, 12)):
        canvas.rect(rng.randint(-10, WIDTH), rng.randint(-3, height), rng.randint(1, 60), rng.randint(1, height),
                    color(rng))
    canvas.rect(rng.randint(0, WIDTH - 40), rng.randint(0, 2), rng.randint(20, 40), height, color(rng))

    # place staircases both shallow and steep
    for _ in range(rng.randint(2, 4)):
        canvas.staircase(rng.randint(0, WIDTH - 60), rng.randint(-2, height // 2), rng.randint(20, 90),
                         rng.choice((1, 2, 3, 5, 8, 17, 20)), rng.choice((1, 1, 2, 9)), color(rng))

    # place diagonal and thin lines
    for _ in range(rng.randint(2, 5)):
        x = rng.randint(0, WIDTH - 1)
        length = rng.randint(4, 40)
        canvas.line(x, 0, x + rng.choice((-1, 1)) * length, rng.randint(0, height - 1), color(rng))
    for _ in range(rng.randint(1, 3)):
        canvas.rect(rng.randint(0, WIDTH - 40), rng.randint(0, height - 1), rng.randint(5, 40), 1, color(rng))
        canvas.rect(rng.randint(0, WIDTH - 1), rng.randint(0, height - 4), 1, rng.randint(2, height), color(rng))

    # place checkerboards and extreme noise
    for _ in range(rng.randint(1, 3)):
        canvas.checkerboard(rng.randint(0, WIDTH - 32), rng.randint(0, height - 4), rng.randint(8, 32),
                            rng.randint(3, height), rng.choice((1, 2, 3, 4)), color(rng), color(rng))
    canvas.noise(rng, rng.randint(0, WIDTH - 24), rng.randint(0, height - 6), rng.randint(8, 24),
                 rng.randint(3, 6), lambda r: tone(r.choice((0, 2, 128, 253, 255)), r.randint(0, 255)))

    # mark the strip borders
    canvas.rect(0, rng.randint(0, height - 1), rng.randint(1, 20), rng.randint(1, height), color(rng))
    canvas.rect(WIDTH - rng.randint(1, 20), rng.randint(0, height - 1), 20, rng.randint(1, height), color(rng))
    canvas.rect(rng.randint(0, WIDTH - 30), 0, rng.randint(2, 30), 1, color(rng))
    canvas.rect(rng.randint(0, WIDTH - 30), height - 1, rng.randint(2, 30), 1, color(rng))
    place_clamp_motif(canvas, rng.randint(20, WIDTH - 40), rng.randint(1, height - 2), rng)
    return canvas.pixels


def place_clamp_motif(canvas, x, y, rng):
    """Draw a pixel whose top, bottom, left and right weights add up to 102, against neighbors of the other tone."""
    dark = tone(rng.randint(0, 3))
    light = tone(rng.randint(252, 255))
    if rng.random() < 0.5:
        dark, light = light, dark
    canvas.rect(x - 16, y - 8, 19, 17, dark)

    # draw a run of 15 to the left above, 7 lines up on the left, 7 lines down on the right
    canvas.rect(x - 15, y - 1, 15, 1, light)
    canvas.rect(x - 1, y - 7, 1, 7, light)
    canvas.rect(x + 1, y + 1, 1, 7, light)
    canvas.put(x, y, light)


def flush_strip(height, seed):
    rng = random.Random(seed)
    canvas = Canvas(height, tone(90))
    for _ in range(6):
        canvas.rect(rng.randint(0, WIDTH - 60), rng.randint(0, height - 1), rng.randint(2, 20), rng.randint(1, 3),
                    color(rng))
    canvas.staircase(0, 0, 400, 23, 1, tone(200, 128))
    canvas.checkerboard(200, 0, 32, height, 1, tone(0), tone(255))

    # put weighted edges in the last groups of the last lines
    canvas.rect(WIDTH - 40, 0, 40, height, tone(90))
    canvas.rect(WIDTH - 30, height - 1, 27, 1, tone(250))
    canvas.rect(WIDTH - 3, 0, 3, height - 2, tone(5))
    canvas.rect(0, height - 1, 17, 1, tone(3))
    return canvas.pixels


def threshold_strip(height, seed):
    rng = random.Random(seed)
    canvas = Canvas(height)
    canvas.gradient([10, 20, 30, 255], [1, 1, 1], [0, 1, 0])

    # add steps of 1, 2 and 255 in luma
    canvas.rect(100, 2, 40, height - 4, tone(128))
    canvas.rect(140, 2, 40, height - 4, tone(129))
    canvas.rect(180, 2, 40, height - 4, tone(131))
    canvas.rect(260, 0, 60, height // 2, tone(0))
    canvas.rect(260, height // 2, 60, height - height // 2, tone(255))
    canvas.noise(rng, 340, 0, 64, height, lambda r: tone(r.choice((254, 255)), r.randint(0, 255)))
    canvas.staircase(420, 0, 80, 6, 1, tone(255, 0))
    return canvas.pixels


def small_strips():
    strips = []
    for height, threshold, seed in ((1, 16, 11), (2, 8, 12), (9, 20, 13)):
        rng = random.Random(seed)
        canvas = Canvas(height, tone(60))
        for _ in range(5):
            canvas.rect(rng.randint(0, WIDTH - 30), rng.randint(0, height - 1), rng.randint(2, 30),
                        rng.randint(1, height), color(rng))
        canvas.rect(0, 0, 1, height, tone(250))
        canvas.rect(8, 0, 32, height, tone(250))
        canvas.rect(WIDTH - 24, 0, 22, height, tone(2))
        canvas.rect(WIDTH - 1, 0, 1, height, tone(2))
        canvas.rect(100, height - 1, 64, 1, tone(255))
        canvas.staircase(200, 0, 120, 16, 1, tone(180))
        canvas.line(340, 0, 340 + 2 * height, height - 1, tone(0))
        strips.append((canvas.pixels, height, threshold))
    return strips


def edge_column_strip(seed, height):
    rng = random.Random(seed)
    canvas = Canvas(height)
    canvas.gradient([rng.randint(40, 200) for _ in range(3)] + [255], [rng.randint(-2, 2) for _ in range(3)],
                    [rng.randint(-1, 1) for _ in range(3)])
    canvas.rect(40, 0, 100, height, color(rng))
    canvas.rect(372, 0, 100, height, color(rng))

    # draw bars one to four pixels wide on both strip edges, shorter and longer than a vertical run
    y = 0
    for width in (1, 2, 3, 4, 1, 3):
        length = rng.choice((1, 2, 5, 7, 8, 9, 12))
        canvas.rect(0, y, width, length, color(rng))
        canvas.rect(WIDTH - width, y + 1, width, length, color(rng))
        y = (y + length + rng.randint(0, 2)) % height

    # draw horizontal runs that start or end in the first and last four columns
    for start in range(4):
        row = rng.randint(0, height - 1)
        canvas.rect(start, row, rng.randint(1, 20), rng.randint(1, 3), tone(rng.choice((0, 255))))
        row = rng.randint(0, height - 1)
        length = rng.randint(1, 20)
        canvas.rect(WIDTH - 4 + start - length + 1, row, length, rng.randint(1, 3), tone(rng.choice((0, 255))))

    # draw steps that cross at both strip edges
    canvas.staircase(0, rng.randint(-4, height // 3), 9, rng.choice((1, 2, 3, 4)), 1, color(rng))
    canvas.staircase(WIDTH - 9, rng.randint(-4, height // 3), 9, rng.choice((1, 2, 3)), 2, color(rng))
    for step in range(4):
        row = rng.randint(1, height - 2)
        canvas.rect(step, row, 1, 3, tone(250))
        canvas.rect(WIDTH - 1 - step, row, 1, 3, tone(5))
        canvas.rect(0, row + 2, step + 1, 1, tone(250))
        canvas.rect(WIDTH - 1 - step, row - 1, step + 1, 1, tone(5))

    # fill the edge columns with fine checkers and lone pixels
    canvas.checkerboard(0, rng.randint(0, height - 6), 8, 6, rng.choice((1, 2, 3)), tone(0), tone(255))
    canvas.checkerboard(WIDTH - 8, rng.randint(0, height - 6), 8, 6, rng.choice((1, 2, 3)), tone(255), tone(0))
    for _ in range(height):
        canvas.put(rng.randint(0, 3), rng.randint(0, height - 1), color(rng, extremes=0.8))
        canvas.put(rng.randint(WIDTH - 4, WIDTH - 1), rng.randint(0, height - 1), color(rng, extremes=0.8))
    place_clamp_motif(canvas, 17, rng.randint(1, height - 2), rng)
    place_clamp_motif(canvas, WIDTH - 2, rng.randint(1, height - 2), rng)
    return canvas.pixels


def single_line_strip(seed):
    rng = random.Random(seed)
    canvas = Canvas(1, tone(128))
    for x in list(range(8)) + list(range(WIDTH - 8, WIDTH)):
        canvas.put(x, 0, color(rng, extremes=0.7))
    canvas.rect(100, 0, 40, 1, tone(0))
    return canvas.pixels


def repeated_strip(seed, period):
    rng = random.Random(seed)
    pattern = random_strip(rng, period)
    canvas = Canvas(period)
    canvas.pixels = pattern

    # keep some columns unchanged across the period boundary, so vertical runs are cut only by the strip
    canvas.rect(60, 0, 3, period, tone(250))
    canvas.rect(WIDTH - 2, 0, 2, period, tone(10))
    return canvas.pixels


def random_strips(seed, heights, thresholds):
    rng = random.Random(seed)
    return [(random_strip(rng, height), height, threshold) for height, threshold in zip(heights, thresholds)]


TALL_HEIGHT = 4095
TALL_PERIOD = 60

CASES = {
    "workload": lambda: [(natural_strip(random.Random(1000), 24), 24, 16)],
    "random1": lambda: random_strips(1, (16, 9, 24, 13), (16, 4, 40, 0)),
    "random2": lambda: random_strips(2, (20, 8, 11, 24, 12), (8, 24, 1, 60, 16)),
    "small": small_strips,
    "frame_end": lambda: [(flush_strip(12, 21), 12, 16), (flush_strip(10, 22), 10, 12)],
    "threshold": lambda: [(threshold_strip(12, 31), 12, 0), (threshold_strip(12, 31), 12, 255)],
    "edges": lambda: [(edge_column_strip(41, 20), 20, 16), (edge_column_strip(42, 20), 20, 6),
                      (edge_column_strip(43, 24), 24, 24)],
    "heights": lambda: [(small_strips()[0][0], 1, 16), (single_line_strip(51), 0, 8),
                        (repeated_strip(52, TALL_PERIOD), TALL_HEIGHT, 16, TALL_PERIOD),
                        (single_line_strip(53), 1, 0)],
}


def edge_column_weights(result):
    columns = list(range(4)) + list(range(WIDTH - 4, WIDTH))
    return sum(1 for line in result.weights for x in columns for w in line[x] if w)


def write_case(name, strips, directory, lanes=model.LANES):
    image = []
    output = []
    settings = []
    launches = 0
    totals = dict(edges=0, weights=0, open=0, clamped=0, edge_columns=0)
    print(f"{name}:")
    for number, strip in enumerate(strips):
        lines, height, threshold = strip[:3]
        period = strip[3] if len(strip) > 3 else 0
        result = model.run_strip(model.expand_input(lines, height), height, threshold)
        image.extend(lines)
        output.extend(model.compress_output(result.lines, period) if period else result.lines)
        settings.append((height, threshold, period))
        launches += model.strip_launches(height, lanes)
        totals["edges"] += result.edges
        totals["weights"] += result.nonzero_weights
        totals["open"] += result.open_runs
        totals["clamped"] += result.clamped
        totals["edge_columns"] += edge_column_weights(result)
        repeat = f"  period {period}" if period else ""
        print(f"  strip {number}  height {result.height:4d}  threshold {threshold:3d}  edges {result.edges:6d}  "
              f"weights {result.nonzero_weights:6d}  open runs {result.open_runs:4d}  clamped {result.clamped:3d}  "
              f"edge-column weights {edge_column_weights(result):4d}{repeat}")

    # write settings, input and expected output
    model.write_settings(directory / f"{name}.cfg.hex", settings, WRITER)
    model.write_beats(directory / f"{name}.in.hex", image, WRITER)
    model.write_beats(directory / f"{name}.out.hex", output, WRITER)
    print(f"  total    strips {len(strips)}  stored lines {len(image)} in, {len(output)} out  "
          f"edges {totals['edges']}  weights {totals['weights']}  open runs {totals['open']}  "
          f"clamped {totals['clamped']}  edge-column weights {totals['edge_columns']}")
    print(f"  at {lanes} lanes: {launches} launches at full rate, {model.line_cycles(lanes)} cycles a line")
    return totals


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases with their expected output.")
    parser.add_argument("--dir", type=Path, default=CASES_DIR, help="output folder (default tests/cases)")
    parser.add_argument("--lanes", type=int, default=model.LANES,
                        help=f"lane count of the figures (default {model.LANES})")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args(argv)

    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    args.dir.mkdir(parents=True, exist_ok=True)
    model.write_lanes(args.dir / "lanes.hex", args.lanes, WRITER)
    model.print_figures(args.lanes)
    for name in names:
        write_case(name, CASES[name](), args.dir, args.lanes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
