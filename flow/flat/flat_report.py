#!/usr/bin/env python3
"""Tables, summary and proposed next port budgets from the flat timing runs (times in ps)."""

import argparse
import csv
import math
import os
import re
import sys

KINDS = ("inside", "entering", "leaving")


class Unreadable(Exception):
    pass


def rows(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")
    if math.isnan(value) or math.isinf(value):
        raise Unreadable(f"{where}: '{text}' is no time")
    return value


def read_budgets(path):
    """Per port: {(direction, side): (value, group)}, with the period and uncertainties."""
    budget = {"ports": {}, "uncertainty": {}, "period": None}
    for row in rows(path):
        if row[0] == "delay" and len(row) == 6:
            direction = "input" if row[1] == "set_input_delay" else "output"
            value = number(row[3], path)
            budget["ports"].setdefault(row[5], {})[(direction, row[2])] = (value, row[4])
        elif row[0] == "uncertainty" and len(row) == 3:
            budget["uncertainty"][row[1]] = number(row[2], path)
        elif row[0] == "clock" and len(row) == 2:
            budget["period"] = number(row[1], path)
        else:
            raise Unreadable(f"{path}: unexpected row {row}")
    if not budget["ports"] or budget["period"] is None or set(budget["uncertainty"]) != {"setup", "hold"}:
        raise Unreadable(f"{path} holds no complete budget")
    return budget


def read_run(folder):
    run = {"parasitics": {}, "stages": {}, "latency": {}, "registers": {}, "slack": {}, "ports": {}, "masters": {}}
    for row in rows(os.path.join(folder, "raw.tsv")):
        key = row[0]
        if key == "run":
            run["partitions"] = int(row[3])
        elif key == "parasitics":
            run["parasitics"][row[1]] = (int(row[4]), int(row[5]))
            run["masters"][row[1]] = row[2]
        elif key == "stage":
            run["stages"][row[1]] = int(row[2])
        elif key == "latency":
            run["latency"][row[1]] = number(row[2], folder)
            run["registers"][row[1]] = int(row[3])
        elif key == "slack":
            value = None if row[4] == "none" else number(row[4], folder)
            run["slack"][(row[1], row[2], row[3])] = (value, int(row[5]), row[6], row[7])
        elif key == "port":
            times = [None if text == "-" else number(text, folder) for text in row[4:6]]
            run["ports"].setdefault(row[1], []).append((row[2], row[3], *times, int(row[6])))
        elif key == "clock":
            run["period"] = number(row[2], folder)
        else:
            raise Unreadable(f"{folder}/raw.tsv: unexpected row {row}")
    if "done" not in run["stages"]:
        raise Unreadable(f"{folder}: the session did not finish (see sta.log)")
    return run


def connected_instances(master, netlists):
    """Instances of master in the netlists that connect any pin."""
    pattern = re.compile(r"^\s*%s\s+\S+\s*\((.*?)\);" % re.escape(master), re.M | re.S)
    found = 0
    for netlist in netlists:
        found += sum(1 for ports in pattern.findall(netlist_text(netlist)) if ports.strip())
    return found


NETLISTS = {}


def netlist_text(path):
    if path not in NETLISTS:
        NETLISTS[path] = open(path).read()
    return NETLISTS[path]


def resources(folder):
    elapsed, memory = "?", "?"
    path = os.path.join(folder, "time.txt")
    if os.path.exists(path):
        text = open(path).read()
        found = re.search(r"Elapsed \(wall clock\) time.*: (\S+)", text)
        elapsed = found.group(1) if found else "?"
        found = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
        memory = f"{int(found.group(1)) / 1048576:.1f} GB" if found else "?"
    return elapsed, memory


def port_figures(port, direction, late, early, latency, budget):
    """The delays that the top gives at one port, against the budget (None where untimed)."""
    entry = budget["ports"].get(port, {})
    if (direction, "max") not in entry or (direction, "min") not in entry:
        return None
    limit_max, group = entry[(direction, "max")]
    limit_min, _ = entry[(direction, "min")]
    figures = {"group": group}
    if direction == "input":
        # arrival after the partition's mean clock arrival, against the input delays
        figures["setup"] = None if late is None else (late - latency, limit_max)
        figures["hold"] = None if early is None else (early - latency, limit_min)
        if figures["setup"]:
            figures["setup"] += (figures["setup"][1] - figures["setup"][0],)
        if figures["hold"]:
            figures["hold"] += (figures["hold"][0] - figures["hold"][1],)
    else:
        # latest time the output may leave, and time it must hold, against what the output delays left
        leaves_by = budget["period"] - limit_max
        held_until = 0.0 - limit_min
        figures["setup"] = None if late is None else (
            late - latency + budget["uncertainty"]["setup"], leaves_by)
        figures["hold"] = None if early is None else (
            early - latency - budget["uncertainty"]["hold"], held_until)
        if figures["setup"]:
            figures["setup"] += (figures["setup"][0] - leaves_by,)
        if figures["hold"]:
            figures["hold"] += (held_until - figures["hold"][0],)
    return figures


def fmt(value):
    return "-" if value is None else f"{value + 0.0:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--budgets", nargs="+", required=True)
    parser.add_argument("--level", nargs=4, action="append", metavar=("LEVEL", "NETLIST", "SPEF", "RC"), default=[])
    parser.add_argument("--setup-margin", type=float, default=50)
    parser.add_argument("--hold-margin", type=float, default=10)
    options = parser.parse_args()

    failures = []
    lines = ["Flat timing of l15i_top with the partitions' own netlists and parasitics (ps)", ""]

    # Inputs
    levels = {}
    lines += ["Inputs", f"  {'level':8} {'netlist':52} parasitics"]
    for level, netlist, spef, made in options.level:
        levels[level] = "none" if not spef.strip() else made
        described = "none" if not spef.strip() else f"{made} ({spef})"
        lines.append(f"  {level:8} {netlist:52} {described}")
    lines.append("")

    # Budgets
    budgets = {}
    for name in options.budgets:
        partition, mode = name.split("_")
        try:
            budgets[(partition, mode)] = read_budgets(os.path.join(options.dir, "budgets", f"{name}.tsv"))
        except Unreadable as error:
            failures.append(f"FAIL budgets {partition} {mode}: {error}")

    # Runs
    proposals = {}
    lines += ["Runs", f"  {'mode':6} {'corner':7} {'time':>8} {'memory':>8}  status"]
    results = {}
    for name in options.runs:
        mode, corner = name.split("_")
        folder = os.path.join(options.dir, name)
        elapsed, memory = resources(folder)
        status = open(os.path.join(folder, "status")).read().strip() if os.path.exists(
            os.path.join(folder, "status")) else "not run"
        try:
            if status == "not run":
                raise Unreadable("the session did not run")
            if status != "0":
                raise Unreadable(f"sta exited with {status} (see {folder}/sta.log)")
            # A cell that no Liberty names becomes a black box when the netlists link, and the paths
            # through it go untimed. Only cells without pins (decaps, fillers, taps) may be left so.
            boxes = sorted({line.split("module ")[-1].split(" not found")[0]
                            for line in open(os.path.join(folder, "sta.log")) if "Creating black box" in line})
            connected = [box for box in boxes
                         if connected_instances(box, [level[1] for level in options.level])]
            if connected:
                raise Unreadable(f"{len(connected)} cells with pins linked as black boxes, such as "
                                 f"{connected[0]} (see {folder}/sta.log)")
            results[name] = read_run(folder)
            lines.append(f"  {mode:6} {corner:7} {elapsed:>8} {memory:>8}  read")
        except Unreadable as error:
            lines.append(f"  {mode:6} {corner:7} {elapsed:>8} {memory:>8}  unreadable")
            failures.append(f"FAIL {mode} {corner}: {error}")
    lines.append("")

    for name, run in results.items():
        mode, corner = name.split("_")
        folder = os.path.join(options.dir, name)
        instances = [level for level in run["masters"] if level != "top"]
        if not instances:
            failures.append(f"FAIL {mode} {corner}: no partition was timed")
            continue

        # Parasitics that a given file left out
        for level, master in run["masters"].items():
            kind = levels.get(master.replace("l15i_", ""), "none")
            unannotated, partial = run["parasitics"][level]
            if kind != "none" and unannotated + partial:
                failures.append(f"FAIL {mode} {corner} {level}: {unannotated} drivers without parasitics and "
                                f"{partial} with part of them, although {master} has a SPEF")

        table = []
        port_rows = []
        for instance in instances:
            master = run["masters"][instance]
            partition = master.replace("l15i_", "")
            budget = budgets.get((partition, mode))
            latency = run["latency"].get(instance)
            if latency is None:
                failures.append(f"FAIL {mode} {corner} {instance}: no clock arrival at its registers")
                continue
            if budget and abs(budget["period"] - run["period"]) > 0.01:
                failures.append(f"FAIL {mode} {corner} {instance}: the top's period {run['period']} differs "
                                f"from the partition's {budget['period']}")

            # Paths inside, into and out of the partition
            summary = {"instance": instance, "latency": latency}
            for kind in KINDS:
                for side, check in (("max", "setup"), ("min", "hold")):
                    found = run["slack"].get((instance, kind, side))
                    if found is None:
                        failures.append(f"FAIL {mode} {corner} {instance}: no {kind} {check} figure")
                        continue
                    slack, failing, start, end = found
                    summary[f"{kind}_{check}"] = slack
                    if slack is None and kind == "inside":
                        failures.append(f"FAIL {mode} {corner} {instance}: no timed path inside")
                    if slack is not None and slack < 0:
                        failures.append(f"FAIL {mode} {corner} {instance} {kind} {check} {slack:.1f} "
                                        f"({failing} endpoints) {start} -> {end}")

            # Port budgets
            worst = {"setup": None, "hold": None}
            missed = {}
            timed = untimed = 0
            for port, direction, late, early, leaves in run["ports"].get(instance, []):
                if budget is None:
                    break
                figures = port_figures(port, direction, late, early, latency, budget)
                if figures is None:
                    continue
                if figures["setup"] is None and figures["hold"] is None:
                    untimed += 1
                else:
                    timed += 1
                port_rows.append([instance, port, figures["group"], direction]
                                 + [fmt(value) for check in ("setup", "hold")
                                    for value in (figures[check] or (None, None, None))])
                for check in ("setup", "hold"):
                    if figures[check] is None:
                        continue
                    actual, limit, slack = figures[check]
                    if worst[check] is None or slack < worst[check][0]:
                        worst[check] = (slack, port)
                    if slack < 0:
                        key = (figures["group"], check)
                        if key not in missed or slack < missed[key][0]:
                            missed[key] = (slack, port, actual, limit)
                    if mode == "func":
                        entry = proposals.setdefault((partition, figures["group"], direction, check), {
                            "v1": limit, "worst": None, "where": ""})
                        later = (direction == "input") == (check == "setup")
                        if entry["worst"] is None or (actual > entry["worst"] if later else actual < entry["worst"]):
                            entry["worst"] = actual
                            entry["where"] = f"{corner} {instance}/{port}"
                    else:
                        proposals.setdefault((partition, figures["group"], direction, check), {
                            "v1": limit, "worst": None, "where": ""})
            if budget is not None and not timed:
                failures.append(f"FAIL {mode} {corner} {instance}: no port was timed against a budget")
            for (group, check), (slack, port, actual, limit) in sorted(missed.items()):
                failures.append(f"FAIL {mode} {corner} {instance} budget {group} {check} {slack:.1f} at {port} "
                                f"({actual:.1f} against {limit:.1f})")
            summary.update(budget_setup=worst["setup"], budget_hold=worst["hold"], timed=timed, untimed=untimed)
            table.append(summary)

        # Tables of this run
        with open(os.path.join(folder, "instances.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "clock_arrival"]
                            + [f"{kind}_{check}_slack" for kind in KINDS for check in ("setup", "hold")]
                            + ["budget_setup_slack", "budget_setup_port", "budget_hold_slack", "budget_hold_port",
                               "ports_timed", "ports_untimed"])
            for entry in table:
                writer.writerow([entry["instance"], fmt(entry["latency"])]
                                + [fmt(entry.get(f"{kind}_{check}")) for kind in KINDS for check in ("setup", "hold")]
                                + [fmt((entry["budget_setup"] or (None, ""))[0]), (entry["budget_setup"] or (None, ""))[1],
                                   fmt((entry["budget_hold"] or (None, ""))[0]), (entry["budget_hold"] or (None, ""))[1],
                                   entry["timed"], entry["untimed"]])
        with open(os.path.join(folder, "ports.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "port", "group", "direction", "setup_given", "setup_budget", "setup_slack",
                             "hold_given", "hold_budget", "hold_slack"])
            writer.writerows(port_rows)

        # The top's SDC counts its own ports from the mean over every register of the flat design
        count = sum(run["registers"].values())
        overall = sum(run["latency"][level] * run["registers"][level] for level in run["registers"]) / max(count, 1)
        lines.append(f"{mode} {corner}: mean clock arrival {fmt(run['latency'].get('top'))} at the top's own "
                     f"registers, {fmt(overall)} over all {count}")
        lines.append(f"  {'instance':10} {'arrival':>8} {'inside':>15} {'entering':>15} {'leaving':>15} "
                     f"{'budget setup':>30} {'budget hold':>30}")
        for entry in table:
            pairs = [f"{fmt(entry.get(kind + '_setup'))}/{fmt(entry.get(kind + '_hold'))}" for kind in KINDS]
            budget_cells = []
            for check in ("setup", "hold"):
                found = entry[f"budget_{check}"]
                budget_cells.append("-" if found is None else f"{found[0]:.1f} {found[1]}")
            lines.append(f"  {entry['instance']:10} {fmt(entry['latency']):>8} {pairs[0]:>15} {pairs[1]:>15} "
                         f"{pairs[2]:>15} {budget_cells[0]:>30} {budget_cells[1]:>30}")
        lines.append("")

    # Next budgets, from the functional runs
    margin = {"setup": options.setup_margin, "hold": options.hold_margin}
    with open(os.path.join(options.dir, "budgets_v2.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["partition", "group", "direction", "check", "meaning", "v1", "flat_worst", "where",
                         "proposed_v2", "sdc"])
        for (partition, group, direction, check), entry in sorted(proposals.items()):
            later = (direction == "input") == (check == "setup")
            meaning = {("input", "setup"): "arrives by", ("input", "hold"): "arrives no earlier than",
                       ("output", "setup"): "leaves by", ("output", "hold"): "holds until"}[(direction, check)]
            if entry["worst"] is None:
                proposed, sdc, where = entry["v1"], "timed only in shift mode: keep v1", ""
            else:
                raw = entry["worst"] + margin[check] if later else entry["worst"] - margin[check]
                proposed = 10 * (math.ceil(raw / 10) if later else math.floor(raw / 10))
                where = entry["where"]
                sdc = {("input", "setup"): f"set_input_delay -max {proposed}",
                       ("input", "hold"): f"set_input_delay -min {proposed}",
                       ("output", "setup"): f"set_output_delay -max [expr {{$period - {proposed}}}]",
                       ("output", "hold"): f"set_output_delay -min {-proposed}"}[(direction, check)]
            writer.writerow([partition, group, direction, check, meaning, fmt(entry["v1"]), fmt(entry["worst"]),
                             where, proposed, sdc])

    not_extracted = [level for level, kind in levels.items() if kind != "extracted"]
    if not_extracted:
        lines.append(f"Note: parasitics not extracted for {', '.join(not_extracted)}; the figures are not final.")
    lines.append(f"Tables: {options.dir}/MODE_CORNER/instances.csv and ports.csv; "
                 f"proposed budgets: {options.dir}/budgets_v2.csv")
    lines.append("")
    lines += failures
    lines.append(f"flat-timing: {'FAIL, ' + str(len(failures)) + ' items' if failures else 'PASS'}")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.dir, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
