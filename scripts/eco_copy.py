#!/usr/bin/env python3
# Patched copy of the project for a functional ECO

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDERS = ["rtl", "tb", "model", "tests", "designs"]


def fail(message):
    print(f"eco_copy: FAIL {message}")
    sys.exit(1)


def folder_files(root):
    for base, _, names in sorted(os.walk(root)):
        for name in sorted(names):
            yield os.path.join(base, name)


def touched_paths(patch):
    paths = set()
    for line in open(patch, encoding="utf-8"):
        match = re.match(r"^(?:---|\+\+\+) (\S+)", line)
        if match and match[1] != "/dev/null":
            paths.add(match[1].split("/", 1)[1] if "/" in match[1] else match[1])
    return paths


def main():
    parser = argparse.ArgumentParser(description="Copy the frozen sources and apply an ECO's patches to the copy.")
    parser.add_argument("--patches", required=True, help="folder of the ECO's *.patch files")
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--out", required=True, help="folder of the copy")
    args = parser.parse_args()

    patches = sorted(os.path.join(args.patches, name) for name in os.listdir(args.patches) if name.endswith(".patch"))
    if not patches:
        fail(f"no *.patch in {args.patches}")

    # Skip the copy when the patches and the frozen sources are as they were
    digest = hashlib.sha256()
    for path in patches + [path for folder in FOLDERS for path in folder_files(os.path.join(REPOSITORY, folder))]:
        digest.update(os.path.relpath(path, REPOSITORY).encode() + b"\0" + open(path, "rb").read())
    stamp = os.path.join(args.out, ".eco_copy")
    if os.path.isfile(stamp) and open(stamp).read().strip() == digest.hexdigest():
        print(f"eco_copy: {os.path.relpath(args.out, REPOSITORY)} already holds these patches")
        return

    # Copy the frozen sources into a work folder beside the copy
    work = args.out.rstrip("/") + ".partial"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for folder in FOLDERS:
        shutil.copytree(os.path.join(REPOSITORY, folder), os.path.join(work, folder), symlinks=True)
    print(f"eco_copy: copied {', '.join(FOLDERS)} to {os.path.relpath(work, REPOSITORY)}")

    # Apply each patch in name order; a hunk that needs fuzz is rejected
    touched = set()
    for patch in patches:
        paths = touched_paths(patch)
        outside = sorted(path for path in paths if path.split("/")[0] not in FOLDERS)
        if outside:
            fail(f"{os.path.basename(patch)} touches files outside {', '.join(FOLDERS)}: {', '.join(outside)}")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", work, "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or re.search(r"fuzz|FAILED|rej", result.stdout + result.stderr, re.I):
            print(result.stderr, end="")
            fail(f"{os.path.basename(patch)} does not apply cleanly")
        touched |= paths
        print(f"eco_copy: applied {os.path.basename(patch)} ({len(paths)} files)")
    leftovers = [path for path in folder_files(work) if path.endswith((".rej", ".orig"))]
    if leftovers:
        fail(f"patch left {', '.join(leftovers)}")

    # Hold the design description to the copy: every patched source is read from the copy
    design = json.load(open(args.design))
    named = design["files"] + design["bench"]["files"]
    copy = os.path.relpath(args.out, REPOSITORY) + "/"
    for path in sorted(touched):
        if path.startswith(("rtl/", "tb/")) and path.endswith((".sv", ".v", ".svh", ".vh")):
            if copy + path not in named:
                fail(f"{path} is patched, but {os.path.relpath(args.design, REPOSITORY)} does not read it from the copy")
    for path in named:
        where = os.path.join(work, path[len(copy):]) if path.startswith(copy) else os.path.join(REPOSITORY, path)
        if not os.path.isfile(where):
            fail(f"{os.path.relpath(args.design, REPOSITORY)} names {path}, which does not exist")

    # Regenerate the bench cases from the patched model
    if any(path.startswith("model/") for path in touched):
        print("eco_copy: the model is patched, regenerating the copy's bench cases")
        subprocess.run([sys.executable, os.path.join(work, "model", "gen_cases.py")], check=True)

    # Replace only the files whose content differs, so that an unchanged source keeps its date and the flow
    # behind it is not run again
    kept = replaced = 0
    new = {os.path.relpath(path, work) for path in folder_files(work)}
    old = {os.path.relpath(path, args.out) for path in folder_files(args.out)} if os.path.isdir(args.out) else set()
    for path in sorted(old - new):
        os.remove(os.path.join(args.out, path))
    for path in sorted(new):
        source, target = os.path.join(work, path), os.path.join(args.out, path)
        if path in old and open(source, "rb").read() == open(target, "rb").read():
            kept += 1
            continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        replaced += 1
    shutil.rmtree(work)
    print(f"eco_copy: {replaced} files written to {os.path.relpath(args.out, REPOSITORY)}, {kept} unchanged kept")

    with open(stamp, "w") as file:
        file.write(digest.hexdigest() + "\n")
    print(f"eco_copy: {len(patches)} patches applied, {len(touched)} files changed")


if __name__ == "__main__":
    main()
