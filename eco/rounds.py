#!/usr/bin/env python3
"""Run the timing ECO rounds on a copy of the base's routed database, redoing only what changed."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Base results that the rounds and sign-off read
BASE_FILES = ["1_2_yosys.v", "1_2_yosys.sdc", "6_final.odb", "6_final.sdc", "outline.mk"]

# What each round reads beside its own script
ROUND_INPUTS = ["eco/round.tcl", "flow/macro_diodes.tcl", "flow/antenna_mend.tcl", "flow/antenna_margin.tcl", "flow/diode_joins.py", "flow/detours.py", "eco/wire_paths.py", "flow/eco_route.tcl", "flow/eco_pass.tcl", "flow/electrical.tcl", "flow/extract_corners.tcl",
                "flow/global_route.tcl", "flow/config.mk",
                "constraints/flow.sdc", "constraints/creede_tcm.sdc", "/opt/signoff/sdc.tcl"]

# A round's results, kept per round so that a later round can start again
# from them
ROUND_FILES = ["6_1_fill.odb", "6_1_fill.sdc", "6_final.odb", "6_final.sdc", "6_final.v", "6_final.def",
               "6_final.spef", "6_final.gds"]


def digest(*parts):
    hasher = hashlib.sha256()
    for part in parts:
        if isinstance(part, Path):
            hasher.update(str(part.name).encode())
            hasher.update(part.read_bytes())
        else:
            hasher.update(str(part).encode())
    return hasher.hexdigest()


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["klayout", "-v"]):
        result = subprocess.run(command, capture_output=True, text=True, check=True)
        versions.append(result.stdout.strip())
    return "\n".join(versions)


def orfs(args, *targets):
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME),
               f"DESIGN_CONFIG={PROJECT}/flow/config.mk", f"WORK_HOME={args.work}",
               f"FLOW_VARIANT={args.variant}", f"NUM_CORES={args.cores}",
               f"CORE_PERIOD={args.period}", *targets]
    subprocess.run(command, check=True)


def run_script(args, script, stem, results, label):
    """A script on the database in results, then ORFS's finish steps."""
    orfs(args, "run", f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM={stem}")
    if not (results / "6_1_fill.odb").exists():
        sys.exit(f"{label} ended without 6_1_fill.odb")

    # ORFS's finish steps: the final database, netlist, parasitics and GDS.
    # The script's own SDC stands for 6_final.sdc, which ORFS would copy from
    # the router's stage. The GDS merge reads the report's DEF, so the two
    # run one after the other: under make -j they would run side by side.
    for result in ROUND_FILES:
        if result.startswith("6_final"):
            (results / result).unlink(missing_ok=True)
    orfs(args, "do-6_report")
    orfs(args, "do-gds")
    shutil.copyfile(results / "6_1_fill.sdc", results / "6_final.sdc")
    for result in ROUND_FILES:
        if not (results / result).exists():
            sys.exit(f"{label} ended without {result}")


def run_round(args, name, script, start, results, snapshot):
    for result in ROUND_FILES:
        (results / result).unlink(missing_ok=True)
    for suffix, source in start.items():
        shutil.copyfile(source, results / f"6_final{suffix}")
    subprocess.run(["openroad", "-no_splash", "-exit", "-python", str(PROJECT / "eco" / "wire_paths.py"),
                    str(results / "6_final.odb")], check=True)
    run_script(args, script, f"eco_{name}", results, f"eco: {name}")

    if snapshot.exists():
        shutil.rmtree(snapshot)
    snapshot.mkdir()
    for result in ROUND_FILES:
        shutil.copyfile(results / result, snapshot / result)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rounds", nargs="+", help="round scripts in eco/, by name (round1 ...)")
    parser.add_argument("--base", default="base")
    parser.add_argument("--variant", default="eco")
    parser.add_argument("--work", default=str(PROJECT / "build" / "flow"))
    parser.add_argument("--cores", required=True)
    parser.add_argument("--period", required=True)
    args = parser.parse_args()
    args.work = str(Path(args.work).resolve())
    if args.variant == args.base or Path(args.variant).name != args.variant or args.variant in ("", ".", ".."):
        sys.exit(f"eco: '{args.variant}' can't be the ECO variant")

    designs = Path(args.work) / "results" / "ihp-sg13g2" / "creede_tcm"
    base = designs / args.base
    results = designs / args.variant
    keys = Path(args.work) / "keys" / args.variant
    keys.mkdir(parents=True, exist_ok=True)
    for name in BASE_FILES:
        if not (base / name).exists():
            sys.exit(f"eco: {base / name} is missing (make finish FLOW_VARIANT={args.base})")

    # The base's results, copied again whenever their content changes
    key = digest(*(base / name for name in BASE_FILES))
    key_file = keys / "base.key"
    copies = [results / "eco_base.odb", results / "eco_base.sdc"]
    if key_file.exists() and key_file.read_text() == key and all(copy.exists() for copy in copies):
        print(f"eco: the copy of {args.base} is up to date")
    else:
        print(f"eco: copying the results of {args.base}")
        for old in keys.glob("*.key"):
            old.unlink()
        if results.exists():
            shutil.rmtree(results)
        results.mkdir(parents=True)
        for name in BASE_FILES:
            shutil.copyfile(base / name, results / name)
        shutil.copyfile(base / "6_final.odb", results / "eco_base.odb")
        shutil.copyfile(base / "6_final.sdc", results / "eco_base.sdc")
        key_file.write_text(key)

    # Each round's key follows the previous one, so a changed round redoes
    # every round after it
    versions = tool_versions()
    inputs = [PROJECT / name for name in ROUND_INPUTS]
    start = {".odb": results / "eco_base.odb", ".sdc": results / "eco_base.sdc"}
    previous = key
    for index, name in enumerate(args.rounds):
        script = PROJECT / "eco" / f"{name}.tcl"
        key = digest(previous, script, *inputs, versions, f"NUM_CORES={args.cores}", f"CORE_PERIOD={args.period}")
        key_file = keys / f"{name}.key"
        snapshot = results / f"eco_{name}"
        if key_file.exists() and key_file.read_text() == key and snapshot.exists():
            print(f"eco: {name} is up to date")
        else:
            print(f"eco: running {name}")
            for later in args.rounds[index:]:
                (keys / f"{later}.key").unlink(missing_ok=True)
            (keys / "final.key").unlink(missing_ok=True)
            run_round(args, name, script, start, results, snapshot)
            key_file.write_text(key)
            (keys / "final.key").write_text(key)
        start = {".odb": snapshot / "6_final.odb", ".sdc": snapshot / "6_final.sdc"}
        previous = key

    # The last round's results stand in the results folder
    final_key = keys / "final.key"
    if not final_key.exists() or final_key.read_text() != previous:
        print(f"eco: restoring the results of {args.rounds[-1]}")
        for result in ROUND_FILES:
            shutil.copyfile(snapshot / result, results / result)
        final_key.write_text(previous)
    return 0


if __name__ == "__main__":
    sys.exit(main())
