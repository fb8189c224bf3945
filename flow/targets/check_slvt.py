#!/usr/bin/env python3
"""Share of SLVT cells at each level."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from facts import Verdict, is_physical, layouts_from_arguments  # noqa: E402

SLVT_MAX_PCT = 35.0


def is_slvt(name):
    return name.endswith("_SL") or "SLVT" in name


def judge(verdict, level, facts):
    cells = {name: entry for name, entry in facts["cells"].items() if not is_physical(name, entry)}
    total = sum(entry["count"] for entry in cells.values())
    slvt = sum(entry["count"] for name, entry in cells.items() if is_slvt(name))
    by_vt = {}
    for name, entry in cells.items():
        vt = name.rsplit("_", 1)[-1] if "_ASAP7_" in name else "other"
        by_vt[vt] = by_vt.get(vt, 0) + entry["count"]
    share = 100.0 * slvt / total if total else 100.0
    verdict.rule(f"slvt {level}", total > 0 and share <= SLVT_MAX_PCT,
                 f"{share:.1f}% ({slvt} of {total} cells, fill, decap and taps left out; by suffix "
                 f"{dict(sorted(by_vt.items()))}), at most {SLVT_MAX_PCT:.0f}%")


def main():
    layouts, expected = layouts_from_arguments(__file__, __doc__)
    verdict = Verdict("slvt")
    for level, facts in layouts.items():
        judge(verdict, level, facts)
    verdict.finish(expected)


if __name__ == "__main__":
    main()
