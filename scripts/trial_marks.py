#!/usr/bin/env python3
"""Draws the trial's failing endpoints on the picture of the placed top."""
import argparse
import subprocess
from collections import defaultdict

COLOURS = ["#ff2020", "#ffb000", "#20d0ff", "#ff40ff", "#40ff40", "#ffffff", "#a0a0ff"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--marks", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--die", required=True, help="width,height in um")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf")
    args = parser.parse_args()

    die_width, die_height = (float(value) for value in args.die.split(","))
    size = subprocess.run(["convert", args.image, "-format", "%w %h", "info:"], check=True,
                          capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x, scale_y = width / die_width, height / die_height

    classes = defaultdict(list)
    for line in open(args.marks):
        name, slack, x, y = line.rstrip("\n").split("\t")
        classes[name].append((float(slack), float(x), float(y)))

    draw = []
    legend = []
    for index, (name, marks) in enumerate(sorted(classes.items())):
        colour = COLOURS[index % len(COLOURS)]
        for _, x, y in marks:
            px, py = x * scale_x, height - y * scale_y
            draw += ["-fill", "none", "-stroke", colour, "-strokewidth", "4",
                     "-draw", f"circle {px:.0f},{py:.0f} {px + 12:.0f},{py:.0f}"]
        worst = min(slack for slack, _, _ in marks)
        legend.append((colour, f"{name}: {len(marks)} endpoints, worst {worst:+.1f} ps"))

    # Legend in a band under the die.
    rows = ([("#ffffff", args.title)] if args.title else []) + legend
    band = 34 * len(rows) + 20
    draw += ["-gravity", "northwest", "-font", args.font, "-pointsize", "26", "-stroke", "none"]
    for row, (colour, text) in enumerate(rows):
        draw += ["-fill", colour, "-draw", f"text 20,{height + 10 + 34 * row} '{text}'"]
    subprocess.run(["convert", args.image, "-background", "black", "-gravity", "south", "-splice", f"0x{band}",
                    *draw, "-resize", "900x", args.output], check=True)
    print(f"trial marks: {sum(len(marks) for marks in classes.values())} endpoints in {len(classes)} classes")


if __name__ == "__main__":
    main()
