"""Layout facts of one level and the verdict lines that every target check prints."""

import argparse
import json
import os
import sys

# Cell kinds by LEF class and name
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
BUFFER_PREFIXES = ("BUF", "INV", "HB")


def is_fill(name, entry):
    return entry["type"] == "CORE_SPACER" or name.startswith(("FILL", "DECAP"))


def is_physical(name, entry):
    return entry["type"] in PHYSICAL_TYPES or is_fill(name, entry)


def is_logic(name, entry):
    return not is_physical(name, entry) and not entry["type"].startswith("CORE_TIE") \
        and not name.startswith(BUFFER_PREFIXES)


def read_layout(odb_path):
    """Outline, macros, cells by master and the boxes of logic cells, in um."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def rect(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    facts = {"design": block.getName(), "odb": odb_path,
             "die": rect(block.getDieArea()), "core": rect(block.getCoreArea()),
             "macros": [], "cells": {}, "logic_boxes": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            facts["macros"].append({"name": inst.getName(), "master": name, "orient": inst.getOrient(),
                                    "box": rect(inst.getBBox())})
            continue
        entry = facts["cells"].setdefault(name, {"type": master.getType(), "count": 0, "area": 0.0})
        entry["count"] += 1
        entry["area"] += master.getWidth() * master.getHeight() / dbu / dbu
        if inst.isPlaced() and is_logic(name, entry):
            facts["logic_boxes"].append(rect(inst.getBBox()))
    return facts


def in_openroad(script, argv):
    """Run the script again inside OpenROAD's Python, which has odb."""
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_splash", "-no_init", "-python", "-exit",
                               os.path.abspath(script)] + argv)


def load_layouts(script, sources, dump=None):
    """Facts of each (level, source): a saved JSON file, or a database read in OpenROAD."""
    missing = [(level, source) for level, source in sources if not os.path.isfile(source)]
    for level, source in missing:
        print(f"FAIL  input: {level} database {source} is missing; build the level first")
    if missing:
        sys.exit(2)
    layouts = {}
    for level, source in sources:
        if source.endswith(".json"):
            with open(source) as handle:
                layouts[level] = json.load(handle)[level]
            continue
        in_openroad(script, sys.argv[1:])
        layouts[level] = read_layout(source)
    if dump:
        with open(dump, "w") as handle:
            json.dump(layouts, handle)
    return layouts


def layouts_from_arguments(script, description):
    """The levels named on the command line as LEVEL=ODB, or a saved case, with its expected failures."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("levels", nargs="*", metavar="LEVEL=ODB")
    parser.add_argument("--case", help="saved facts with the rules that must fail")
    parser.add_argument("--dump", help="save the facts read from the databases")
    args = parser.parse_args()
    if args.case:
        with open(args.case) as handle:
            case = json.load(handle)
        return {level: case[level] for level in case if level.startswith("l15i_")}, case["fails"]
    if not args.levels:
        parser.error("no level given")
    return load_layouts(script, [item.split("=", 1) for item in args.levels], args.dump), None


class Verdict:
    """PASS and FAIL lines, then one summary line and the exit status."""

    def __init__(self, title):
        self.title = title
        self.results = []

    def rule(self, name, passed, detail):
        self.results.append((name, bool(passed)))
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")

    def finish(self, expected=None):
        failed = sorted(name for name, passed in self.results if not passed)
        print(f"{self.title}: {'FAIL' if failed else 'PASS'} ({len(failed)} of {len(self.results)} rules failed)")
        if expected is not None:
            seen = failed == sorted(expected)
            print(f"expected failures {'seen' if seen else 'not seen'}: {sorted(expected)}")
            sys.exit(0 if seen else 1)
        sys.exit(1 if failed else 0)
