#!/usr/bin/env python3
"""Build the sources of revision dma4: a patched copy of rtl/, tb/, model/ and doc/ and its design.json."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "doc"]

# Applied in this order. The testbench patch is optional.
PATCHES = [("rtl.patch", True), ("model.patch", True), ("tb.patch", False)]

STAMP = ".source.sha256"


def fail(message):
    print(f"dma4-source: {message}", file=sys.stderr)
    sys.exit(1)


def source_files(root):
    files = []
    for folder in COPIED:
        for path in sorted((root / folder).rglob("*")):
            if path.is_file() and "__pycache__" not in path.parts and path.suffix != ".pyc":
                files.append(path.relative_to(root))
    return files


def tree_digests(root):
    return {str(path): hashlib.sha256((root / path).read_bytes()).hexdigest() for path in source_files(root)}


def copy_digests(copy):
    digests = tree_digests(copy)
    design = copy / "design.json"
    if design.is_file():
        digests["design.json"] = hashlib.sha256(design.read_bytes()).hexdigest()
    return digests


def copy_digest(copy):
    return hashlib.sha256(json.dumps(copy_digests(copy), sort_keys=True).encode()).hexdigest()


def input_digest(patch_folder):
    # Content only, so a fresh checkout with new file dates keeps the copy
    hasher = hashlib.sha256()
    inputs = [Path(__file__).resolve(), PROJECT / "design.json"]
    inputs += [PROJECT / path for path in source_files(PROJECT)]
    inputs += sorted(patch_folder.glob("*"))
    for path in inputs:
        name = path.relative_to(PROJECT) if path.is_relative_to(PROJECT) else path
        hasher.update(str(name).encode() + b"\0")
        hasher.update(path.read_bytes() if path.is_file() else b"")
        hasher.update(b"\0")
    return hasher.hexdigest()


def apply(patch, copy):
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
               "--reject-file=-", "-d", str(copy), "-i", str(patch)]
    check = subprocess.run(command + ["--dry-run"], capture_output=True, text=True)
    lines = check.stdout.splitlines()
    # GNU patch says "checking file" on a dry run, and anything else means
    # an offset, fuzz, reversed hunk or failure
    touched = [line.split(" ", 2)[2] for line in lines if line.startswith(("checking file ", "patching file "))]
    unclean = [line for line in lines if not line.startswith(("checking file ", "patching file "))]
    if check.returncode != 0 or unclean or not touched:
        fail(f"{patch.name} does not apply cleanly:\n{check.stdout}{check.stderr}")
    outside = [name for name in touched if Path(name).parts[0] not in COPIED or ".." in Path(name).parts]
    if outside:
        fail(f"{patch.name} patches files outside the copy: {' '.join(outside)}")

    before = tree_digests(copy)
    subprocess.run(command, check=True, capture_output=True, text=True)
    after = tree_digests(copy)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    if not changed:
        fail(f"{patch.name} changes nothing")
    return changed


def write_design(copy, prefix):
    def moved(path, key):
        parts = Path(path).parts
        if not parts or parts[0] not in COPIED:
            fail(f"design.json names {path} under {key}, which is outside the copied folders")
        return f"{prefix}/{path}"

    design = json.loads((PROJECT / "design.json").read_text())

    for key in ["files", "inc", "verilog"]:
        if design.get(key) is not None:
            design[key] = [moved(path, key) for path in design[key]]
    for key in ["spec", "model"]:
        if design.get(key) is not None:
            design[key] = moved(design[key], key)
    bench = design.get("bench")
    if bench is not None:
        for key in ["files", "inc", "data"]:
            if bench.get(key) is not None:
                bench[key] = [moved(path, f"bench.{key}") for path in bench[key]]

    (copy / "design.json").write_text(json.dumps(design, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", default="eco/dma4", help="folder of the revision's patches")
    parser.add_argument("--output", default="build/dma4", help="the copy, from the project's root")
    args = parser.parse_args()

    patch_folder = PROJECT / args.patches
    copy = PROJECT / args.output
    known = {name for name, _ in PATCHES}
    strays = sorted(path.name for path in patch_folder.glob("*.patch") if path.name not in known)
    if strays:
        fail(f"no place in the order for {' '.join(strays)}")
    missing = [name for name, required in PATCHES if required and not (patch_folder / name).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)} in {args.patches}")

    # The copy is kept only while its inputs and its own content match the stamp
    digest = input_digest(patch_folder)
    stamp = copy / STAMP
    if stamp.is_file() and (copy / "design.json").is_file():
        if stamp.read_text().split() == [digest, copy_digest(copy)]:
            print(f"dma4-source: {args.output} is up to date ({digest[:12]})")
            return

    # The old copy goes first, so that no stale source outlives a failed
    # patch. A file whose content is unchanged gets its old date back at the
    # end, so that rules on dates downstream redo only what changed.
    old_dates = {}
    if copy.is_dir():
        old_dates = {name: (sha, (copy / name).stat().st_mtime_ns) for name, sha in copy_digests(copy).items()}
    shutil.rmtree(copy, ignore_errors=True)
    staging = copy.with_name(copy.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    for path in source_files(PROJECT):
        (staging / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(PROJECT / path, staging / path)
        shutil.copymode(PROJECT / path, staging / path)

    for name, _ in PATCHES:
        patch = patch_folder / name
        if not patch.is_file():
            print(f"dma4-source: {args.patches}/{name} is absent, not applied")
            continue
        changed = apply(patch, staging)
        print(f"dma4-source: applied {args.patches}/{name} to {' '.join(changed)}")

    write_design(staging, args.output.rstrip("/"))
    for name, sha in copy_digests(staging).items():
        if name in old_dates and old_dates[name][0] == sha:
            os.utime(staging / name, ns=(old_dates[name][1], old_dates[name][1]))

    (staging / STAMP).write_text(f"{digest}\n{copy_digest(staging)}\n")
    staging.rename(copy)
    print(f"dma4-source: wrote {args.output} and {args.output}/design.json ({digest[:12]})")


if __name__ == "__main__":
    main()
