#!/usr/bin/env python3
"""Port budgets, flat timing, README and manifest of the hand-off folder."""

import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys

PARTITIONS = ("l15i_bank", "l15i_decomp")
MODES = ("func", "shift")
OWN_FILES = ("README.txt", "MANIFEST.csv", "MANIFEST.sha256")


class HandoffError(Exception):
    pass


def read_sources(path):
    with open(path, newline="") as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    for row in rows:
        if len(row) != 4:
            raise HandoffError(f"{path}: unreadable line {row}")
    return rows


def copy(source, out, name, kind, run, rows):
    if not os.path.isfile(source):
        raise HandoffError(f"{source} is missing")
    os.makedirs(os.path.dirname(os.path.join(out, name)), exist_ok=True)
    shutil.copyfile(source, os.path.join(out, name))
    rows.append([name, kind, run, source])


def summary_section(lines, title):
    """Rows of a section of the flat summary, after its title and column headings."""
    if title not in lines:
        raise HandoffError(f"flat summary has no '{title}' section")
    rows = []
    for line in lines[lines.index(title) + 2:]:
        if not line.strip():
            break
        rows.append(line.split())
    if not rows:
        raise HandoffError(f"flat summary has an empty '{title}' section")
    return rows


# Port budgets: both versions, each with the constraints that select it
BUDGET_SELECT = ('set budgets [dict get $budget_versions [expr {[info exists ::env(L15I_BUDGETS)] ? '
                 '$::env(L15I_BUDGETS) : "v2"}]]')


def copy_budgets(root, out):
    rows = []
    folder = os.path.join(root, "flow", "budgets")
    for version in ("v1", "v2"):
        if not os.path.isfile(os.path.join(folder, f"{version}.csv")):
            raise HandoffError(f"budget version {version} is missing: {folder}/{version}.csv")
    for name in sorted(os.listdir(folder)):
        copy(os.path.join(folder, name), out, f"budgets/{name}", "repo", "-", rows)
    for partition in PARTITIONS:
        for mode in MODES:
            source = os.path.join(root, "flow", partition, f"constraints_{mode}.sdc")
            copy(source, out, f"budgets/v2/{partition}_{mode}.sdc", "repo", "-", rows)

            # The version 1 copy selects version 1 whatever L15I_BUDGETS says
            with open(source) as handle:
                text = handle.read()
            if text.count(BUDGET_SELECT) != 1:
                raise HandoffError(f"{source}: the budget selection line is not there exactly once")
            name = f"budgets/v1/{partition}_{mode}.sdc"
            os.makedirs(os.path.join(out, "budgets", "v1"), exist_ok=True)
            with open(os.path.join(out, name), "w") as handle:
                handle.write(text.replace(BUDGET_SELECT, "set budgets [dict get $budget_versions v1]"))
            rows.append([name, "made", "-", source + " (version 1 selected)"])
    return rows


# Flat timing of the final run: summary, per-instance and per-port tables, budgets as read
def copy_flat(root, flat_dir, run, out):
    summary = os.path.join(flat_dir, "summary.txt")
    if not os.path.isfile(summary):
        raise HandoffError(f"flat timing folder {flat_dir} has no summary.txt")
    with open(summary) as handle:
        lines = handle.read().splitlines()

    # The folder must hold the run that it is handed off as, where that run is recorded
    record = os.path.join(root, "runs", "flat", f"{run}_summary.txt")
    if os.path.isfile(record):
        with open(record) as handle:
            recorded = [line for line in handle.read().splitlines() if not line.startswith("# ")]
        if recorded != lines:
            raise HandoffError(f"{summary} is not run {run}: it differs from {record}")
        recorded_as = f"runs/flat/{run}_summary.txt"
    else:
        recorded_as = None

    rows = []
    copy(summary, out, "flat/summary.txt", "run", run, rows)
    copy(os.path.join(flat_dir, "budgets_v2.csv"), out, "flat/budgets_v2.csv", "run", run, rows)
    runs = [f"{row[0]}_{row[1]}" for row in summary_section(lines, "Runs")]
    for name in runs:
        for table in ("instances.csv", "ports.csv", "paths.rpt"):
            copy(os.path.join(flat_dir, name, table), out, f"flat/{name}/{table}", "run", run, rows)
    budgets = os.path.join(flat_dir, "budgets")
    tables = sorted(name for name in os.listdir(budgets) if name.endswith(".tsv")) if os.path.isdir(budgets) else []
    if not tables:
        raise HandoffError(f"flat timing folder {flat_dir} has no budgets/*.tsv")
    for name in tables:
        copy(os.path.join(budgets, name), out, f"flat/budgets/{name}", "run", run, rows)

    failures = sum(1 for line in lines if line.startswith("FAIL "))
    inputs = {}
    for row in summary_section(lines, "Inputs"):
        parasitics = row[3].strip("()") if len(row) > 3 and row[2] == "extracted" else None
        inputs[row[0]] = (row[1], parasitics)
    return rows, runs, failures, inputs, recorded_as


# Whether the flat run read the netlist and parasitics that are handed off at each level
def compare_inputs(root, out, summary, inputs, levels):
    notes = []
    for level, (netlist, parasitics) in sorted(inputs.items()):
        design = f"l15i_{level}"
        if design not in levels:
            continue
        pairs = [(netlist, f"{design}.v")]
        if parasitics:
            pairs.append((parasitics, f"{design}_slow.spef"))
        for read, handed in pairs:
            path = read if os.path.isabs(read) else os.path.join(root, read)
            if not os.path.isfile(path):
                verdict = "is no longer there, so it cannot be compared"
            elif os.path.getmtime(path) > os.path.getmtime(summary):
                verdict = "was written again after the flat run, so it cannot be compared"
            elif subprocess.run(["cmp", "-s", path, os.path.join(out, design, handed)]).returncode == 0:
                verdict = f"is the same as {design}/{handed}"
            else:
                verdict = f"DIFFERS from {design}/{handed}"
            notes.append((design, os.path.relpath(path, root), verdict))
    return notes


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args):
    return subprocess.run(["git", "-C", root, *args], check=True, capture_output=True, text=True).stdout


def run_commits(root):
    commits = {}
    with open(os.path.join(root, "runs", "runs.csv"), newline="") as handle:
        for row in csv.DictReader(handle):
            commits[row["run"]] = row["commit"]
    return commits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="hand-off work folder with each level's sources.tsv")
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--flat-run", required=True)
    options = parser.parse_args()
    root, out, work = (os.path.abspath(path) for path in (options.root, options.dir, options.work))
    if not options.flat_run:
        raise HandoffError("no flat run name")

    for name in ("budgets", "flat", *OWN_FILES):
        path = os.path.join(out, name)
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif os.path.exists(path):
            os.remove(path)

    levels = sorted(name for name in os.listdir(out) if name.startswith("l15i_") and os.path.isdir(os.path.join(out, name)))
    if not levels:
        raise HandoffError(f"{out} holds no level")
    rows = []
    level_runs = {}
    for level in levels:
        level_rows = read_sources(os.path.join(work, level, "sources.tsv"))
        rows += level_rows
        runs = sorted({row[2] for row in level_rows if row[2] != "-"})
        if len(runs) != 1 or not runs[0]:
            raise HandoffError(f"{level} must come from one named run, not {runs}")
        level_runs[level] = runs[0]
    rows += copy_budgets(root, out)
    flat_rows, flat_runs, failures, inputs, recorded_as = copy_flat(root, os.path.abspath(options.flat_dir),
                                                                   options.flat_run, out)
    rows += flat_rows
    compared = compare_inputs(root, out, os.path.join(os.path.abspath(options.flat_dir), "summary.txt"), inputs, levels)

    # Every file listed once, every listed file present, nothing else in the folder
    listed = [row[0] for row in rows]
    duplicates = sorted({name for name in listed if listed.count(name) > 1})
    if duplicates:
        raise HandoffError(f"listed twice: {', '.join(duplicates)}")
    present = sorted(os.path.relpath(os.path.join(folder, name), out)
                     for folder, _, names in os.walk(out) for name in names)
    unlisted = sorted(set(present) - set(listed) - set(OWN_FILES))
    absent = sorted(set(listed) - set(present))
    if unlisted or absent:
        raise HandoffError(f"files without a source: {unlisted}; sources without a file: {absent}")

    # The commit that made each file
    head = git(root, "rev-parse", "HEAD").strip()
    changes = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    commits = run_commits(root)
    for row in rows:
        row[3] = row[3].replace(root + "/", "")
        name, kind, run, source = row
        if kind == "repo":
            state = git(root, "status", "--porcelain", "--", source).strip()
            commit = "untracked" if state.startswith("??") else head + ("+changes" if state else "")
        elif kind == "made":
            commit = head + ("+changes" if changes else "")
        else:
            commit = commits.get(run) or "unrecorded"
        row.append(commit)

    # Manifest
    with open(os.path.join(out, "MANIFEST.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "run", "commit", "source"])
        for name, kind, run, source, commit in sorted(rows):
            path = os.path.join(out, name)
            writer.writerow([name, os.path.getsize(path), sha256(path), run, commit, source])

    # README
    short = head[:7]
    text = [
        "L15I hand-off views",
        "",
        "L15I is built as three levels in ASAP7 for 900 MHz at SS, 0.63 V, 100 C: the bank (l15i_bank, placed",
        "four times in the top), the decompressor (l15i_decomp) and the top (l15i_top). Each level's folder holds",
        "the views of its final routed database. 'make handoff' (flow/Makefile.handoff) wrote them from",
        f"checkout {short}" + (", which had uncommitted changes (listed at the end)." if changes else ", with no uncommitted changes."),
        "",
        "Levels",
        "",
        f"{'level':<13} {'run':<16} {'commit':<11} database",
    ]
    for level in levels:
        database = next(row[3] for row in rows if row[0] == f"{level}/{level}.gds")
        run = level_runs[level]
        text.append(f"{level:<13} {run:<16} {commits.get(run) or 'unrecorded':<11} {os.path.dirname(database)}")
    unrecorded = [run for run in [*level_runs.values(), options.flat_run] if not commits.get(run)]
    if unrecorded:
        text += ["", f"Runs without a commit in runs/runs.csv: {', '.join(unrecorded)}. Their files are listed with",
                 "the commit 'unrecorded'."]
    text += [
        "",
        "Each level's folder contains:",
        "",
        "  LEVEL.gds, LEVEL.v        layout and netlist of the final database",
        "  LEVEL.lef                 abstract of the final database",
        "  LEVEL_CORNER.lib          timing view at the slow, typical and fast corner",
        "  LEVEL_CORNER.spef         parasitics for each corner",
        "  LEVEL_func.sdc            functional-mode constraints, as the flow and sign-off read them",
        "  LEVEL_shift.sdc           scan shift-mode constraints, read by sign-off",
        "  LEVEL_final.sdc           functional constraints as the flow wrote them with the final database",
        "  LEVEL_model.sdc           the functional constraints less set_driving_cell, as the timing views read them",
        "",
        "Timing views",
        "",
        "Each corner's view is written in its own OpenROAD session, because with several corners loaded every",
        "view takes the slow clock-to-output. The session reads the routed database, its extracted parasitics",
        "and the functional constraints with every set_driving_cell line removed, since write_timing_model",
        "would otherwise add the driving cell's delay to every arc. The session stops if a driving cell is",
        "left on any port after reading the constraints, the clock port included. The clock is propagated,",
        "so clock-to-output includes the insertion delay, and the source latency is 0. The top's views are",
        "written with the partitions' own views of the same corner. The fast view's clock-to-output must be",
        "below the slow view's. It is checked on the first clock-to-output arc of the slow view (rise, at the",
        "lightest load of the table, in ps):",
        "",
        f"  {'level':<13} {'port':<20} {'slow':>8} {'typical':>8} {'fast':>8}",
    ]
    for level in levels:
        delays = {}
        measured = os.path.join(work, level, "clock_to_output.txt")
        if not os.path.isfile(measured):
            raise HandoffError(f"{level} has no clock-to-output check: {measured} is missing")
        with open(measured) as handle:
            for line in handle:
                corner, port, delay = line.split()
                delays[corner] = float(delay)
        text.append(f"  {level:<13} {port:<20} {delays['slow']:>8.1f} {delays['typical']:>8.1f} {delays['fast']:>8.1f}")
    text += [
        "",
        "Parasitics",
        "",
        "The platform has a single set of RC rules, so the flow extracts once, after routing, and the three",
        "corner files of a level are the same extraction under three names, unless the database folder held",
        "a separate extraction for a corner (the source column shows which file each one is).",
        "",
        "Constraints",
        "",
        "The constraints source the sign-off tool's SDC procedures (/opt/signoff/sdc.tcl) for at_mean_arrival,",
        "which sets the port delays from the mean clock arrival at the partition's registers. A reader",
        "without that file must supply the procedure. The timing views read the functional constraints with",
        "FLOW_FREES_TEST_PINS set, as the flow does, so scan_en is left free and the views keep the shift arcs",
        "for the top's shift mode.",
        "",
        "Port budgets",
        "",
        "The bank's constraints are shared by its four instances. Both budget versions are in budgets/.",
        "The partitions were built and signed off with version 2 (budgets/v2.csv), which flat timing derived",
        "from version 1 and which gives the SDC command for each budget in its sdc column. budgets/v2/ holds",
        "the levels' func and shift constraints as they are, which select version 2. Version 1",
        "(budgets/v1.csv) is the first set, and budgets/v1/ holds the same constraints with version 1",
        "selected in place of the L15I_BUDGETS choice.",
        "",
        "Flat timing",
        "",
        f"flat/ holds flat run {options.flat_run} (commit {commits.get(options.flat_run) or 'unrecorded'}),"
        + (f" the same as {recorded_as}." if recorded_as else " which has no summary under runs/flat."),
        f"It timed {len(flat_runs)} mode and corner pairs ({', '.join(flat_runs)}), each with its table per",
        "instance (instances.csv), per port (ports.csv) and its worst paths (paths.rpt). flat/budgets holds the",
        "port budgets as the flat run read them from the partitions' constraints, and flat/budgets_v2.csv",
        f"its own proposal for version 2. The run reports {failures} failing items (FAIL lines in summary.txt).",
        "The netlist and parasitics that the flat run read at each level, against the files handed off:",
        "",
    ]
    text += [f"  {path} {verdict}" for level, path, verdict in compared]
    text += [
        "",
        "Files",
        "",
        "Every file is listed with its run and the commit that made it. A database file takes its run's",
        "commit from runs/runs.csv. A file that the hand-off wrote, or copied from the repository, takes the",
        "checkout's commit, with '+changes' where the checkout (for a written file) or the file itself (for",
        "a copy) had uncommitted changes. MANIFEST.csv gives the same with each file's size and sha256, and",
        "MANIFEST.sha256 can be checked with sha256sum -c.",
        "",
    ]
    width = max(len(row[0]) for row in rows) + 2
    text.append(f"{'file':<{width}}{'run':<16}{'commit':<18}source")
    for name, kind, run, source, commit in sorted(rows):
        label = commit if len(commit) < 40 else commit[:7] + commit[40:]
        text.append(f"{name:<{width}}{run:<16}{label:<18}{source}")
    text += [f"{'README.txt':<{width}}{'-':<16}{short:<18}this file",
             f"{'MANIFEST.csv':<{width}}{'-':<16}{short:<18}every other file with its size, sha256, run and commit",
             f"{'MANIFEST.sha256':<{width}}{'-':<16}{short:<18}sha256 of every other file"]
    if changes:
        text += ["", f"Uncommitted changes in checkout {head}:", ""] + [f"  {line}" for line in changes]
    with open(os.path.join(out, "README.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")

    with open(os.path.join(out, "MANIFEST.sha256"), "w") as handle:
        for name in sorted(present + ["README.txt", "MANIFEST.csv"]):
            handle.write(f"{sha256(os.path.join(out, name))}  {name}\n")

    for level, path, verdict in compared:
        print(f"handoff: flat run {options.flat_run} read {path}, which {verdict}")
    print(f"handoff: {out}, {len(rows) + 3} files, checkout {short}{' with uncommitted changes' if changes else ''}")


if __name__ == "__main__":
    try:
        main()
    except HandoffError as error:
        print(f"handoff: {error}", file=sys.stderr)
        sys.exit(1)
