"""Two LEF views of one hardened partition are equal but for implant layers.

The top's early build routes on a view written from a partition's global-route database; its final view
comes after the partition's ECO, whose threshold swaps add blockages on the RVT and SLVT implant layers.
Neither the placer nor the router reads those, so they are dropped before the compare. Any other
difference (a pin, a size, a routing or cut layer's blockage) fails, and the first differing lines are
printed. Usage: lef_routing_equal.py EARLY.lef FINAL.lef
"""
import re
import sys

IMPLANTS = {"LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"}


def routing_lines(path):
    lines = []
    skip = False
    for line in open(path):
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            skip = match.group(1) in IMPLANTS
            if skip:
                continue
        elif skip and re.match(r"\s*RECT\s", line):
            continue
        else:
            skip = False
        lines.append(line.rstrip("\n"))
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    early, final = (routing_lines(path) for path in sys.argv[1:])
    if not early or not final:
        sys.exit("lef_routing_equal: an empty view")
    if early == final:
        print(f"lef_routing_equal: {sys.argv[2]} equals {sys.argv[1]} but for implant layers")
        return
    for number, (a, b) in enumerate(zip(early, final), 1):
        if a != b:
            sys.exit(f"lef_routing_equal: line {number} differs:\n  early: {a}\n  final: {b}")
    sys.exit(f"lef_routing_equal: lengths differ ({len(early)} and {len(final)} lines after implants)")


if __name__ == "__main__":
    main()
