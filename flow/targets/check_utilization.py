#!/usr/bin/env python3
"""Standard-cell and SRAM area over the core area of each partition."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from facts import Verdict, is_fill, layouts_from_arguments  # noqa: E402

# The outlines are sized for 54% from the first synthesis, every flop counted as a scan flop. The
# floorplan check holds the placed partition to 3 points either way. Clock buffers, hold buffers and
# repair are added after placement and were left out of the sizing, so the finished partition may
# run 3 points higher still. Above 60% the outline is smaller than the plan's and must be resized;
# below 51% it wastes area.
TARGET_PCT = 54.0
LOW_PCT = 51.0
HIGH_PCT = 60.0


def judge(verdict, level, facts):
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(entry["area"] for name, entry in facts["cells"].items() if not is_fill(name, entry))
    sram_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    share = 100.0 * (cell_area + sram_area) / core_area
    verdict.rule(f"utilization {level}", LOW_PCT <= share <= HIGH_PCT,
                 f"{share:.1f}% = (cells {cell_area:.0f} + SRAMs {sram_area:.0f}) / core {core_area:.0f} um2, "
                 f"planned {TARGET_PCT:.0f}%, band {LOW_PCT:.0f} to {HIGH_PCT:.0f}%")


def main():
    layouts, expected = layouts_from_arguments(__file__, __doc__)
    verdict = Verdict("utilization")
    for level, facts in layouts.items():
        judge(verdict, level, facts)
    verdict.finish(expected)


if __name__ == "__main__":
    main()
