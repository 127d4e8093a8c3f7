#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_manifest.py  checksums and origin of the hand-off files
# ------------------------------------------------------------------
"""Usage: handoff_manifest.py --folder FOLDER --readback JSON [--run LEVEL=LABEL]... ITEM...

Each ITEM is NAME:SOURCE:STAMP, a file of the folder, the file it was
copied or generated from, and the stamp of the stage that wrote that
source (- for a file of the checkout). Writes FOLDER/manifest.txt with
each file's size, SHA-256, run and commit, and the read-back results.
A file of the folder without an item, an item without its file, or a
read-back that is missing or failed fails the script, after the
manifest is written.
"""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

RUN_ROW = re.compile(r"^(\d+)\s+([0-9a-f]{7,40})\s+(fec_\w+)\s+(\w+)\s")
RUNS_TABLE = "runs/README.rst"


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def run_commits():
    """Commit of each run and level in the runs table, from its final row or else its last row."""
    commits = {}
    finals = set()
    if not os.path.isfile(RUNS_TABLE):
        return commits
    with open(RUNS_TABLE) as handle:
        for line in handle:
            found = RUN_ROW.match(line)
            if not found:
                continue
            run, commit, level, stage = found.groups()
            if (run, level) not in finals:
                commits[(run, level)] = commit
            if stage == "final":
                finals.add((run, level))
    return commits


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for index, row in enumerate(rows):
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--readback", required=True)
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("items", nargs="+")
    options = parser.parse_args()

    labels = dict(entry.split("=", 1) for entry in options.run)
    head = git("rev-parse", "HEAD") or "unknown"
    changed = git("status", "--porcelain", "--untracked-files=no")
    checkout = head[:7] + (" with uncommitted changes" if changed else "")
    commits = run_commits()
    problems = []

    # ==================================================================
    # Files
    # ==================================================================

    rows = [["File", "Bytes", "SHA-256", "Run", "Commit", "Source", "Stage inputs"]]
    listed = set()
    for item in options.items:
        try:
            name, source, stamp = item.split(":")
        except ValueError:
            problems.append(f"item {item} is not NAME:SOURCE:STAMP")
            continue
        path = os.path.join(options.folder, name)
        listed.add(os.path.normpath(path))
        if not os.path.isfile(path):
            problems.append(f"{name}: missing from the folder")
            continue
        level = name.split("/")[0]
        if stamp == "-":
            run = "-"
            commit = git("log", "-1", "--format=%h", "--", source) or "uncommitted"
            if git("status", "--porcelain", "--", source):
                commit += " with changes"
            inputs = "-"
        else:
            run = labels.get(level) or "unlabelled"
            commit = commits.get((run, level), f"{head[:7]} (checkout)")
            inputs = open(stamp).read().strip()[:12] if os.path.isfile(stamp) else "no stamp"
        rows.append([name, str(os.path.getsize(path)), sha256(path), run, commit, source, inputs])

    manifest = os.path.join(options.folder, "manifest.txt")
    for folder, _, names in os.walk(options.folder):
        for file in names:
            path = os.path.normpath(os.path.join(folder, file))
            if path not in listed and path != os.path.normpath(manifest):
                problems.append(f"{os.path.relpath(path, options.folder)}: in the folder but not listed")

    # ==================================================================
    # Read-back
    # ==================================================================

    readback = [["File", "Tool", "Result", "Detail"]]
    try:
        with open(options.readback) as handle:
            results = json.load(handle)
    except (OSError, ValueError) as error:
        results = []
        problems.append(f"read-back results not read: {error}")
    for entry in results:
        readback.append([entry["file"], entry["tool"], entry["result"], entry["detail"]])
        if entry["result"] != "PASS":
            problems.append(f"read-back of {entry['file']} by {entry['tool']} failed")
    if results:
        unread = {row[0] for row in rows[1:]} - {entry["file"] for entry in results}
        views = [name for name in unread if name.endswith((".gds", ".lef", ".lib", ".spef"))]
        for name in sorted(views):
            problems.append(f"{name}: not read back")

    # ==================================================================
    # Manifest
    # ==================================================================

    runs = ", ".join(f"{level} {labels.get(level) or 'unlabelled'}" for level in ("fec_iteration", "fec_decoder"))
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "Hand-off of fec_decoder and its fec_iteration partition",
        "",
        f"Checkout   {head}{' (with uncommitted changes)' if changed else ''}",
        f"Runs       {runs}",
        f"Written    {written}",
        "",
        "1. Files",
        "",
        "The commit of a run's file is that of the run's final row in the runs",
        "table, or the checkout's for a run that the table does not hold. Stage",
        "inputs is the start of the hash that the stage's stamp keeps. The one",
        "SPEF of each level serves the slow and the fast corner, because the kit",
        "has a single extraction rule set. The manifest does not list itself.",
        "",
        *table(rows),
        "",
        "2. Read-back",
        "",
        "Each view was read back once by a tool that uses it. The slack is that",
        "of the read-back session, not a sign-off figure.",
        "",
        *(table(readback) if results else ["No read-back results."]),
        "",
    ]
    if problems:
        lines += ["3. Problems", "", *problems, ""]
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines))

    print(f"handoff_manifest: {len(rows) - 1} files, {len(readback) - 1} read-backs, checkout {checkout}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"handoff_manifest: FAIL, {len(problems)} problems")
        return 1
    print(f"handoff_manifest: PASS, {manifest} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
