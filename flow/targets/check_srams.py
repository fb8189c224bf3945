#!/usr/bin/env python3
"""SRAMs of every level and of the whole block as placed."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from facts import Verdict, layouts_from_arguments  # noqa: E402

# Macros of each level: the kit SRAMs and, at the top, the hardened partitions
MACROS = {
    "l15i_bank": {"fakeram_256x128": 2},
    "l15i_decomp": {"fakeram_256x64": 4},
    "l15i_top": {"fakeram_256x64": 1, "l15i_bank": 4, "l15i_decomp": 1},
}
SRAMS_TOTAL = 13


def main():
    layouts, expected = layouts_from_arguments(__file__, __doc__)
    verdict = Verdict("srams")

    counts = {}
    for level in MACROS:
        if level not in layouts:
            verdict.rule(f"macros {level}", False, "level not given")
            continue
        counts[level] = {}
        for macro in layouts[level]["macros"]:
            counts[level][macro["master"]] = counts[level].get(macro["master"], 0) + 1
        verdict.rule(f"macros {level}", counts[level] == MACROS[level],
                     f"{dict(sorted(counts[level].items()))}, expected {MACROS[level]}")

    # Whole block: the top's own SRAMs and those of every partition instance
    total = 0
    terms = []
    for master, number in counts.get("l15i_top", {}).items():
        if master.startswith("fakeram"):
            total += number
            terms.append(f"{number} {master}")
        elif master in counts:
            inside = sum(n for name, n in counts[master].items() if name.startswith("fakeram"))
            total += number * inside
            terms.append(f"{number} x {inside} in {master}")
        else:
            terms.append(f"{number} {master} not given")
    verdict.rule("srams in all", total == SRAMS_TOTAL and len(counts) == len(MACROS),
                 f"{total} ({', '.join(terms) or 'no top'}), expected {SRAMS_TOTAL}")
    verdict.finish(expected)


if __name__ == "__main__":
    main()
