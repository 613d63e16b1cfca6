#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

TREES = {"rtl": ("rtl",), "bench": ("tb", "model")}


def fail(message):
    print(f"ECO SOURCES FAIL: {message}")
    sys.exit(1)


def targets(patch, trees):
    names = []
    with open(patch) as stream:
        for line in stream:
            if not line.startswith("+++ "):
                continue
            name = line[4:].split("\t")[0].strip()
            if not name.startswith("b/"):
                fail(f"{patch}: '{line.rstrip()}' does not name a path under b/")
            name = name[2:]
            if name.split("/")[0] not in trees:
                fail(f"{patch}: {name} lies outside {', '.join(trees)}")
            names.append(name)
    if not names:
        fail(f"{patch}: no file to patch")
    return names


def apply(patch, out):
    # no fuzz, so that a patch whose context moved in the frozen file is refused
    result = subprocess.run(
        ["patch", "-p1", "-F0", "-N", "--batch", "--no-backup-if-mismatch", "-r", "-",
         "-d", out, "-i", os.path.abspath(patch)],
        capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        fail(f"{patch} does not apply to the frozen sources")


def expected(entry, patched, name, is_dir):
    if is_dir:
        touched = any(path.startswith(entry.rstrip("/") + "/") for path in patched)
    else:
        touched = entry in patched
    return f"{name}/{entry}" if touched else entry


def check_design(pair, patched, name):
    eco_path, base_path = pair.split("=")
    for path in (eco_path, base_path):
        if not os.path.isfile(path):
            fail(f"no design description {path}")
    eco = json.load(open(eco_path))
    base = json.load(open(base_path))
    problems = []

    # file lists and include folders, at the top and in the bench
    for scope in ("", "bench"):
        eco_part = eco.get(scope, {}) if scope else eco
        base_part = base.get(scope, {}) if scope else base
        for key, is_dir in (("files", False), ("inc", True), ("model", False)):
            if key not in base_part:
                continue
            entries = base_part[key]
            single = isinstance(entries, str)
            want = [expected(entry, patched, name, is_dir) for entry in ([entries] if single else entries)]
            have = eco_part.get(key)
            if single:
                have = [have]
            label = f"{scope}.{key}" if scope else key
            if not isinstance(have, list) or len(have) != len(want):
                problems.append(f"{eco_path}: {label} is {have}, {base_path} with the patched copies gives {want}")
                continue
            for given, needed in zip(have, want):
                if given != needed:
                    problems.append(f"{eco_path}: {label} names {given} where {needed} is due")
    for problem in problems:
        print(problem)
    if problems:
        fail(f"{eco_path} does not name the patched copies exactly for the patched files")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", help="the folder as the design descriptions name it (default --out)")
    parser.add_argument("--rtl", action="append", default=[])
    parser.add_argument("--bench", action="append", default=[])
    parser.add_argument("--design", action="append", default=[], help="ECO.json=BASE.json")
    args = parser.parse_args()
    name = args.name or args.out

    patches = [(patch, "rtl") for patch in args.rtl] + [(patch, "bench") for patch in args.bench]
    if not args.rtl:
        fail("no RTL patch")
    patched = []
    for patch, kind in patches:
        if not os.path.isfile(patch):
            fail(f"no patch {patch}")
        for path in targets(patch, TREES[kind]):
            if path in patched:
                fail(f"{patch}: {path} is patched twice")
            patched.append(path)

    # fresh copies of the trees that the patches touch
    trees = TREES["rtl"] + (TREES["bench"] if args.bench else ())
    os.makedirs(args.out, exist_ok=True)
    for tree in TREES["rtl"] + TREES["bench"]:
        shutil.rmtree(os.path.join(args.out, tree), ignore_errors=True)
    for tree in trees:
        shutil.copytree(tree, os.path.join(args.out, tree))

    for patch, kind in patches:
        apply(patch, args.out)
        print(f"applied {patch}")

    for pair in args.design:
        check_design(pair, patched, name)

    print(f"ECO SOURCES PASS: {len(patches)} patches, {len(patched)} files patched in {args.out}"
          f" ({', '.join(patched)}), {len(args.design)} design descriptions")


if __name__ == "__main__":
    main()
