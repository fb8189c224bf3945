#!/usr/bin/env python3
"""Clock insertion delay and skew of one level at the slow corner."""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from facts import Verdict  # noqa: E402

OPENROAD_TIMEOUT_S = 300
KINDS = (("register", "registers"), ("sram", "SRAMs"), ("partition", "partitions"))


def measure(args):
    """Run clock_facts.tcl on the database and return the file that it wrote."""
    stem = args.odb[:-4] if args.odb.endswith(".odb") else args.odb
    sdc = args.sdc or stem + ".sdc"
    for label, path in (("database", args.odb), ("SDC", sdc)):
        if not os.path.isfile(path):
            print(f"FAIL  input: {args.level} {label} {path} is missing; build the level first")
            sys.exit(2)
    if "FLOW_HOME" not in os.environ:
        print("FAIL  input: FLOW_HOME is not set, so the kit's libraries can't be found")
        sys.exit(2)

    os.makedirs(os.path.dirname(os.path.abspath(args.save)), exist_ok=True)
    environment = dict(os.environ,
                       TARGETS_ODB=args.odb, TARGETS_SDC=sdc, TARGETS_SPEF=args.spef or stem + ".spef",
                       TARGETS_LIB_DIRS=" ".join(args.lib_dirs), TARGETS_OUT=args.save,
                       PLATFORM_DIR=os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_facts.tcl")
    log = os.path.splitext(args.save)[0] + ".log"
    if os.path.exists(args.save):
        os.remove(args.save)
    with open(log, "w") as handle:
        try:
            run = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", script],
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=OPENROAD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            print(f"FAIL  input: OpenROAD ran past {OPENROAD_TIMEOUT_S} s; see {log}")
            sys.exit(2)
    if run.returncode != 0 or not os.path.isfile(args.save):
        print(f"FAIL  input: OpenROAD stopped with status {run.returncode}; see {log}")
        sys.exit(2)
    return args.save


def read_sinks(path):
    notes = {}
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                notes[fields[0].lstrip("# ")] = fields[1:]
                continue
            if len(fields) != 5:
                print(f"FAIL  input: {path} line {number} has {len(fields)} fields, not 5")
                sys.exit(2)
            pin, master, kind, clocks, arrival = fields
            sinks.append({"pin": pin, "master": master, "kind": kind,
                          "clocks": [] if clocks == "-" else clocks.split(","),
                          "arrival": None if arrival == "-" else float(arrival)})
    return notes, sinks


def spread(times):
    return min(times), sum(times) / len(times), max(times)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--odb", help="database to measure")
    parser.add_argument("--sdc", help="default: the database's name with .sdc")
    parser.add_argument("--spef", help="default: the database's name with .spef, if there is one")
    parser.add_argument("--lib-dirs", nargs="*", default=[], help="where the macros' Liberty views are")
    parser.add_argument("--save", help="arrivals measured on the database")
    parser.add_argument("--facts", help="judge saved arrivals instead of a database")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=FILE",
                        help="a partition's saved arrivals, to line its registers up with the top's")
    parser.add_argument("--expect-failures", action="store_true",
                        help="pass when exactly the rules on the facts file's '# fails' line fail")
    args = parser.parse_args()
    if not args.facts and not (args.odb and args.save):
        parser.error("give --odb and --save, or --facts")

    notes, sinks = read_sinks(args.facts or measure(args))
    verdict = Verdict(f"clocks {args.level}")
    print(f"      slow corner, parasitics {' '.join(notes.get('parasitics', ['unknown']))}, "
          f"without derates, latest arrival of each sink's active edge")

    # Every register, SRAM and partition clock pin must see a clock
    unclocked = [sink["pin"] for sink in sinks if sink["arrival"] is None]
    verdict.rule("clocked sinks", sinks and not unclocked,
                 f"{len(sinks) - len(unclocked)} of {len(sinks)} clock pins reached"
                 + (f", none at {', '.join(unclocked[:5])}" if unclocked else ""))

    clocks = sorted({clock for sink in sinks for clock in sink["clocks"]})
    print(f"      {'clock':8s} {'sinks':12s} {'count':>6s} {'min ps':>8s} {'mean ps':>8s} {'max ps':>8s} {'skew ps':>8s}")
    for clock in clocks:
        on_clock = [sink for sink in sinks if clock in sink["clocks"] and sink["arrival"] is not None]
        for kind, label in KINDS + (("", "all"),):
            times = [sink["arrival"] for sink in on_clock if kind in ("", sink["kind"])]
            if times:
                low, mean, high = spread(times)
                print(f"      {clock:8s} {label:12s} {len(times):6d} {low:8.1f} {mean:8.1f} {high:8.1f} {high - low:8.1f}")

    # The registers of both levels, each partition's counted from the top's arrival at its clock pin.
    # This rests on the partition's abstract at the top, so it is an estimate.
    across = {}
    for item in args.partition:
        master, path = item.split("=", 1)
        if not os.path.isfile(path):
            verdict.rule(f"partition {master}", False, f"arrivals {path} are missing")
            continue
        _, inside = read_sinks(path)
        for clock in clocks:
            own = [s["arrival"] for s in inside if clock in s["clocks"] and s["kind"] == "register"
                   and s["arrival"] is not None]
            pins = [s for s in sinks if s["master"] == master and clock in s["clocks"] and s["arrival"] is not None]
            if not own or not pins:
                continue
            low, mean, high = spread(own)
            for pin in pins:
                print(f"      {clock:8s} {pin['pin']:30s} registers at {pin['arrival'] + low:.1f} to "
                      f"{pin['arrival'] + high:.1f} ps, mean {pin['arrival'] + mean:.1f} ps")
                across.setdefault(clock, []).extend([pin["arrival"] + low, pin["arrival"] + high])
    for clock, times in across.items():
        times += [s["arrival"] for s in sinks if clock in s["clocks"] and s["kind"] == "register"
                  and s["arrival"] is not None]
        print(f"      {clock:8s} registers of both levels at {min(times):.1f} to {max(times):.1f} ps, "
              f"skew {max(times) - min(times):.1f} ps (estimate, through the partitions' abstracts)")

    print("      note: the plan sets no limit on clock skew or insertion delay, so these figures are "
          "reported and not judged")
    expected = None
    if args.expect_failures:
        expected = [name for name in notes.get("fails", []) if name]
    verdict.finish(expected)


if __name__ == "__main__":
    main()
