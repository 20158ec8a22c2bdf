#!/usr/bin/env python3
"""Flow stages resumed by content."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(PROJECT, "flow", "stages.txt")


def fail(message):
    print(f"stages: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_table():
    """Return [(stage, result patterns, input patterns)] in flow order."""
    stages = []
    current = None
    with open(TABLE) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[0] not in ("results:", "inputs:"):
                current = [words[0], None, None]
                stages.append(current)
                words = words[1:]
            if current is None or not words or words[0] not in ("results:", "inputs:"):
                fail(f"{TABLE}:{number}: cannot parse '{text}'")
            slot = 1 if words[0] == "results:" else 2
            if current[slot] is not None:
                fail(f"{TABLE}:{number}: {words[0]} given twice for {current[0]}")
            current[slot] = words[1:]
    for stage, results, inputs in stages:
        if not results or inputs is None:
            fail(f"{TABLE}: stage {stage} needs results: and inputs:")
    return stages


def rtl_files():
    with open(os.path.join(PROJECT, "design.json")) as stream:
        return json.load(stream)["files"]


# An input under ${NAME}/ lies in the folder that the environment variable NAME gives, such as
# an earlier configuration's stamps; its key keeps the variable, so that a build folder's place
# does not enter the stamp
OUTSIDE = re.compile(r"^\$\{(\w+)\}/(.+)$")


def location(path):
    match = OUTSIDE.match(path)
    if not match:
        return os.path.join(PROJECT, path)
    folder = os.environ.get(match.group(1))
    if not folder:
        fail(f"input {path} needs the environment variable {match.group(1)}")
    return os.path.join(folder, match.group(2))


def input_files(patterns):
    """The input files of a stage, relative to the project or to a ${NAME}/ folder; each pattern
    must match."""
    files = []
    for pattern in patterns:
        match = OUTSIDE.match(pattern)
        if pattern == "@rtl":
            matched = rtl_files()
        elif match:
            folder = location(f"${{{match.group(1)}}}/.")[:-1]
            matched = sorted(f"${{{match.group(1)}}}/" + os.path.relpath(path, folder)
                             for path in glob.glob(location(pattern)))
        else:
            matched = sorted(os.path.relpath(path, PROJECT)
                             for path in glob.glob(os.path.join(PROJECT, pattern)))
        if not matched:
            fail(f"input pattern {pattern} matches no file")
        for path in matched:
            if not os.path.isfile(location(path)):
                fail(f"input {path} is missing")
        files.extend(matched)
    return files


def digest(path):
    with open(location(path), "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def stamp_of(stage, inputs, settings, first):
    stamp = {"stage": stage, "inputs": {path: digest(path) for path in input_files(inputs)}}
    if first:
        stamp["settings"] = hashlib.sha256(settings.encode()).hexdigest()
    return stamp


def result_files(results_dir, patterns):
    files = set()
    for pattern in patterns:
        files.update(path for path in glob.glob(os.path.join(results_dir, pattern))
                     if os.path.isfile(path))
    return sorted(files, key=lambda path: (os.path.getmtime(path), path))


def stamp_path(results_dir, stage):
    return os.path.join(results_dir, "stamps", f"{stage}.json")


def changes(old, new):
    """Names of the inputs or settings that differ between two stamps."""
    names = [path for path in sorted(set(old.get("inputs", {})) | set(new["inputs"]))
             if old.get("inputs", {}).get(path) != new["inputs"].get(path)]
    if old.get("settings") != new.get("settings"):
        names.append("make settings")
    return names


# Keep each stage whose stamp matches its inputs, dated after them in flow order, and remove
# the results of the first stage that does not match and of every later one
def restore(results_dir, settings, dry_run=False):
    stages = read_table()
    newest = 0.0
    for _, _, inputs in stages:
        for path in input_files(inputs):
            newest = max(newest, os.path.getmtime(location(path)))
    moment = max(newest, time.time()) + 1.0
    valid = True
    for index, (stage, results, inputs) in enumerate(stages):
        files = result_files(results_dir, results)
        current = stamp_of(stage, inputs, settings, index == 0)
        path = stamp_path(results_dir, stage)
        reason = ""
        if not valid:
            reason = "an earlier stage reruns"
        elif not files:
            reason = "no results"
        elif not os.path.exists(path):
            reason = "no stamp"
        else:
            with open(path) as stream:
                old = json.load(stream)
            changed = changes(old, current)
            if changed:
                reason = "changed: " + " ".join(changed)
        if not reason:
            if dry_run:
                print(f"stages: {stage} would be kept ({len(files)} results)")
                continue
            for file in files:
                os.utime(file, (moment, moment))
                moment += 0.01
            print(f"stages: {stage} kept ({len(files)} results)")
            continue
        if valid:
            print(f"stages: {stage} {'would rerun' if dry_run else 'reruns'} ({reason})")
        valid = False
        if dry_run:
            continue
        for file in files:
            os.remove(file)
        if os.path.exists(path):
            os.remove(path)
        if files:
            print(f"stages: {stage} results removed ({len(files)} files)")


def record(results_dir, stage_name, settings):
    stages = read_table()
    for index, (stage, results, inputs) in enumerate(stages):
        if stage != stage_name:
            continue
        if not result_files(results_dir, results):
            fail(f"stage {stage} left no results in {results_dir}")
        os.makedirs(os.path.join(results_dir, "stamps"), exist_ok=True)
        with open(stamp_path(results_dir, stage), "w") as stream:
            json.dump(stamp_of(stage, inputs, settings, index == 0), stream, indent=1, sort_keys=True)
            stream.write("\n")
        print(f"stages: {stage} stamped")
        return
    fail(f"no stage {stage_name} in {TABLE}")


def main():
    global TABLE
    parser = argparse.ArgumentParser(
        description="Stamp flow stages by the hashes of their inputs (record), keep the "
                    "results of unchanged stages and remove the rest (restore), or only say "
                    "which stages a run would keep and which it would rerun (plan).")
    parser.add_argument("action", choices=["restore", "plan", "record"])
    parser.add_argument("results")
    parser.add_argument("stage", nargs="?")
    parser.add_argument("--settings", default="")
    parser.add_argument("--table", default=TABLE,
                        help="stage table, flow/stages.txt unless an ECO gives its own")
    args = parser.parse_args()
    TABLE = os.path.abspath(args.table)
    if args.action in ("restore", "plan"):
        if args.stage:
            fail(f"{args.action} takes no stage")
        if args.action == "plan":
            restore(args.results, args.settings, dry_run=True)
        else:
            os.makedirs(args.results, exist_ok=True)
            restore(args.results, args.settings)
    else:
        if not args.stage:
            fail("record needs a stage")
        record(args.results, args.stage, args.settings)


if __name__ == "__main__":
    main()
