#!/usr/bin/env python3
# Mark cells on a layout picture

import argparse
import re
import subprocess
import sys


def read_def(path, patterns):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {pattern: [] for pattern in patterns}
    for match in re.finditer(r"^\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \)", components, re.M):
        name = match.group(1).replace("\\", "")
        for pattern in patterns:
            if re.search(pattern, name):
                found[pattern].append((int(match.group(3)), int(match.group(4))))
                break
    return units, die, found


def main():
    parser = argparse.ArgumentParser(description="Mark cells of a DEF on its picture")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True, help="full-size picture of the die, centred")
    parser.add_argument("--um-per-pixel", type=float, default=0.1)
    parser.add_argument("--mark", action="append", default=[],
                        help="REGEX=COLOUR; a cell takes the first that matches, and the first is drawn on top")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    marks = [entry.rsplit("=", 1) for entry in args.mark]
    units, die, found = read_def(args.def_path, [pattern for pattern, _ in marks])
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())

    # Place the die in the middle of the picture
    scale = 1.0 / (units * args.um_per_pixel)
    left = (width - (die[2] - die[0]) * scale) / 2
    top = (height - (die[3] - die[1]) * scale) / 2
    radius = max(4, int(2.5 * width / args.width))
    draw = []
    for pattern, colour in reversed(marks):
        print(f"mark cells: {len(found[pattern])} cells match {pattern}, drawn {colour}")
        if not found[pattern]:
            print("mark cells: FAIL, a pattern matches no cell")
            return 1
        draw += ["-fill", "none", "-stroke", colour, "-strokewidth", str(max(2, radius // 3))]
        for x, y in found[pattern]:
            px = left + (x - die[0]) * scale
            py = top + (die[3] - y) * scale
            draw += ["-draw", f"circle {px:.0f},{py:.0f} {px + radius:.0f},{py:.0f}"]
    subprocess.run(["convert", args.picture, *draw, "-resize", f"{args.width}x", "-colors", "64",
                    f"PNG8:{args.output}"], check=True)
    print(f"mark cells: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
