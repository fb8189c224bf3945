#!/usr/bin/env python3
"""Widths of the plain channels between the macros of the top and from them to the core edge."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from facts import Verdict, layouts_from_arguments  # noqa: E402

CHANNEL_MAX_UM = 12.0

# A gap narrower than a row is an abutment, not a channel
ABUTTED_UM = 0.27

# A gap that is wider than it is long is open floor, not a channel. A channel may be wider than the
# limit only as a placement region of the top's own logic, like the north region and the R channel
# band under the decompressor: logic cells (not buffers, inverters, ties or physical cells) must
# cover at least this share of it.
REGION_LOGIC_PCT = 5.0

# Side of a box: the axis across the gap, the edge's index in the box, and the direction outwards
SIDES = {"N": (1, 3, 1), "S": (1, 1, -1), "E": (0, 2, 1), "W": (0, 0, -1)}


def gaps_of(side, box, others, core):
    """What each stretch of one side of a macro faces first, another macro or the core edge, as
    (obstacle, width, start, end, edge, far edge)."""
    axis, edge, outwards = SIDES[side]
    along = 1 - axis
    start, end = box[along], box[along + 2]
    core_edge = core[axis + 2] if outwards > 0 else core[axis]
    facing = []
    for other_name, other in others:
        if other[along] >= end or other[along + 2] <= start:
            continue
        near = other[axis] if outwards > 0 else other[axis + 2]
        if (near - box[edge]) * outwards >= 0:
            facing.append((other_name, near, max(other[along], start), min(other[along + 2], end)))

    cuts = sorted({start, end} | {f[2] for f in facing} | {f[3] for f in facing})
    pieces = []
    for low, high in zip(cuts, cuts[1:]):
        nearest, far = "core edge", core_edge
        for other_name, near, first, last in facing:
            if first <= low and high <= last and abs(near - box[edge]) < abs(far - box[edge]):
                nearest, far = other_name, near
        if pieces and pieces[-1][0] == nearest and pieces[-1][3] == low:
            pieces[-1][3] = high
        else:
            pieces.append([nearest, abs(far - box[edge]), low, high, box[edge], far])
    return pieces


def logic_share(strip, boxes):
    area = (strip[2] - strip[0]) * (strip[3] - strip[1])
    covered = 0.0
    for box in boxes:
        width = min(box[2], strip[2]) - max(box[0], strip[0])
        height = min(box[3], strip[3]) - max(box[1], strip[1])
        if width > 0 and height > 0:
            covered += width * height
    return 100.0 * covered / area if area > 0 else 0.0


def main():
    layouts, expected = layouts_from_arguments(__file__, __doc__)
    verdict = Verdict("channels")
    facts = layouts.get("l15i_top", {"macros": []})
    macros = [(m["name"], m["box"]) for m in facts["macros"]]
    verdict.rule("macros", len(macros) > 1, f"{len(macros)} macros in the top")

    # Every gap once, whichever side it was seen from
    gaps = {}
    for name, box in macros:
        others = [(other_name, other) for other_name, other in macros if other_name != name]
        for side in SIDES:
            axis = SIDES[side][0]
            for obstacle, width, low, high, near, far in gaps_of(side, box, others, facts["core"]):
                band = (round(min(near, far), 3), round(max(near, far), 3))
                key = (axis, band, round(low, 3), round(high, 3))
                gaps.setdefault(key, {"axis": axis, "band": band, "width": width, "low": low, "high": high,
                                      "between": set()})["between"] |= {name, obstacle}

    # Gaps in one band, such as the north region over the four banks, are one strip across the
    # mouths of the channels between them
    strips = []
    for gap in sorted(gaps.values(), key=lambda g: (g["axis"], g["band"], g["low"])):
        last = strips[-1] if strips else None
        if last and (last["axis"], last["band"]) == (gap["axis"], gap["band"]) \
                and gap["low"] - last["high"] <= CHANNEL_MAX_UM:
            last["high"] = max(last["high"], gap["high"])
            last["between"] |= gap["between"]
        else:
            strips.append(dict(gap))

    for strip in strips:
        low, high = strip["low"], strip["high"]
        near, far = strip["band"]
        box = [low, near, high, far] if strip["axis"] == 1 else [near, low, far, high]
        logic = logic_share(box, facts["logic_boxes"])
        length = high - low
        names = " ".join(sorted(strip["between"], key=lambda name: (name == "core edge", name)))
        where = (f"{strip['width']:.2f} um wide, {length:.1f} um long at "
                 f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})")
        if strip["width"] < ABUTTED_UM:
            print(f"      {names}: abutted, {where}")
        elif length < strip["width"]:
            print(f"      {names}: open floor, {where}")
        elif logic >= REGION_LOGIC_PCT and strip["width"] > CHANNEL_MAX_UM:
            print(f"      {names}: placement region, {where}, logic covers {logic:.1f}%")
        else:
            verdict.rule(f"channel {names}", strip["width"] <= CHANNEL_MAX_UM,
                         f"{where}, logic covers {logic:.1f}%, at most {CHANNEL_MAX_UM:.0f} um")
    verdict.finish(expected)


if __name__ == "__main__":
    main()
