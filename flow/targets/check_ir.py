#!/usr/bin/env python3
"""Static IR drop of a partition and of the top added up, for each rail."""

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from facts import Verdict  # noqa: E402

# The requirements allow 3% per rail in all. The drops of the two levels add, so the locked limits
# share it out as 1.0% in each partition and 2.0% at the top.
TOTAL_PCT = 3.0

# An item of the sign-off report's ir check: "0.38971 % (at most 1), 2.73 mV at ..."
DROP = re.compile(r"^(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) % \(at most (\d+(?:\.\d+)?)\)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_drops(verdict, level, report):
    """{rail: (drop %, limit %)} from the report's ir check, or None when it can't be read."""
    if report.get("top") != level:
        verdict.rule(f"report {level}", False, f"the report is of {report.get('top')}")
        return None
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        verdict.rule(f"report {level}", False,
                     f"the ir check did not run to a result (status {ir and ir.get('status')})")
        return None
    drops = {}
    for item in ir.get("items", []):
        found = DROP.match(item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not found:
            verdict.rule(f"report {level}", False, f"item {item.get('name')} '{item.get('text')}' not understood")
            return None
        drops[item["name"][5:]] = (float(found.group(1)), float(found.group(2)))
    if not drops:
        verdict.rule(f"report {level}", False, "the ir check lists no rail")
        return None

    # The drop must come from the database that is there now
    databases = [path for path in report.get("inputs", {}) if path.endswith(".odb")]
    stale = [path for path in databases
             if not os.path.isfile(path) or sha256(path) != report["inputs"][path]]
    verdict.rule(f"report {level}", not stale,
                 f"rails {', '.join(sorted(drops))}, from "
                 + (", ".join(databases) or "no database named")
                 + (f"; {', '.join(stale)} changed or gone since" if stale else ""))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a partition's sign-off report.json")
    parser.add_argument("--top", metavar="LEVEL=REPORT", help="the top's sign-off report.json")
    parser.add_argument("--case", help="saved reports with the rules that must fail")
    args = parser.parse_args()

    expected = None
    reports = {}
    if args.case:
        with open(args.case) as handle:
            case = json.load(handle)
        expected = case["fails"]
        sources = [(level, None) for level in case["partitions"] + [case["top"]]]
        reports = case["reports"]
        top_level = case["top"]
    else:
        if not args.top or not args.partition:
            parser.error("give --top and at least one --partition")
        sources = [item.split("=", 1) for item in args.partition + [args.top]]
        top_level = sources[-1][0]

    verdict = Verdict("ir split")
    drops = {}
    for level, path in sources:
        if path is not None:
            if not os.path.isfile(path):
                verdict.rule(f"report {level}", False, f"{path} is missing; run the sign-off of {level} first")
                continue
            try:
                with open(path) as handle:
                    reports[level] = json.load(handle)
            except json.JSONDecodeError as error:
                verdict.rule(f"report {level}", False, f"{path} is not JSON ({error})")
                continue
        found = read_drops(verdict, level, reports[level])
        if found is not None:
            drops[level] = found

    if len(drops) == len(sources):
        partitions = [level for level, _ in sources[:-1]]
        top = drops[top_level]
        rails = sorted(set().union(*(set(d) for d in drops.values())))
        share = max(drops[level][rail][1] for level in partitions for rail in drops[level]) \
            + max(limit for _, limit in top.values())
        verdict.rule("shares", share <= TOTAL_PCT,
                     f"partition and top limits add up to {share:g}%, at most {TOTAL_PCT:g}%")
        for rail in rails:
            missing = [level for level in drops if rail not in drops[level]]
            if missing:
                verdict.rule(f"rail {rail}", False, f"no drop at {', '.join(missing)}")
                continue
            worst = max(partitions, key=lambda level: drops[level][rail][0])
            total = drops[worst][rail][0] + top[rail][0]
            verdict.rule(f"rail {rail}", total <= TOTAL_PCT,
                         f"{total:.3f}% = {worst} {drops[worst][rail][0]:.3f}% + {top_level} {top[rail][0]:.3f}%, "
                         f"at most {TOTAL_PCT:g}% ("
                         + ", ".join(f"{level} {drops[level][rail][0]:.3f}%" for level in partitions) + ")")
    verdict.finish(expected)


if __name__ == "__main__":
    main()
