#!/usr/bin/env python3
"""Run the ORFS stages up to a target, redoing a stage only when its inputs' content changed.

A stage's key is a hash of the previous stage's key (for synthesis, of its
results' content), the tool versions, the ORFS settings that the stage reads
(by variables.yaml) and the content of every file those settings name. Keys
live in the build folder beside the results, so a fresh checkout with new
file dates rebuilds nothing that is still valid, and a changed file redoes
its stage and every stage after it.
"""

import argparse
import hashlib
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import yaml

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Stage name, its section in variables.yaml, ORFS targets, and the result that proves it ran
STAGES = [
    ("synth", "synth", [["clean_synth"], ["synth"],
                        ["run", f"RUN_SCRIPT={PROJECT}/flow/outline.tcl", "RUN_LOG_NAME_STEM=1_3_outline"],
                        ["run", f"RUN_SCRIPT={PROJECT}/flow/scan_replace.tcl", "RUN_LOG_NAME_STEM=1_4_scan_replace"]],
     "outline.mk"),
    ("floorplan", "floorplan", [["do-floorplan"]], "2_floorplan.odb"),
    ("global_place", "place", [["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"]],
     "3_3_place_gp.odb"),
    ("place", "place", [["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"]],
     "3_place.odb"),
    ("cts", "cts", [["do-cts"]], "4_cts.odb"),
    ("grt", "grt", [["run", f"RUN_SCRIPT={PROJECT}/flow/grt.tcl", "RUN_LOG_NAME_STEM=5_1_grt"]], "5_1_grt.odb"),
    ("route", "route", [["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"]], "5_route.odb"),
    ("route_eco", "route", [["run", f"RUN_SCRIPT={PROJECT}/flow/route_eco.tcl", "RUN_LOG_NAME_STEM=5_4_eco"]],
     "5_4_eco.odb"),
    ("route_timing", "route", [["run", f"RUN_SCRIPT={PROJECT}/flow/route_timing.tcl",
                                "RUN_LOG_NAME_STEM=5_5_timing"]], "5_5_timing.odb"),
    ("route_clean", "route", [["run", f"RUN_SCRIPT={PROJECT}/flow/route_clean.tcl",
                               "RUN_LOG_NAME_STEM=5_6_clean"]], "5_6_clean.odb"),
    ("finish", "final", [["do-finish"], ["do-gds"]], "6_final.gds"),
]

# Files that hooks source by themselves, beyond the ones that settings name
SOURCED_FILES = {
    "synth": ["constraints/creede_tcm.sdc", "flow/outline.tcl", "flow/scan_replace.tcl"],
    "floorplan": ["flow/geometry.tcl"],
    "global_place": ["flow/scan_stitch.tcl", "flow/ties.tcl"],
    "place": ["flow/macro_gates.tcl"],
    "route_eco": ["flow/route_eco.tcl", "flow/eco_route.tcl", "flow/clock_balance.tcl", "flow/clock_detours.tcl",
                  "flow/antenna_mend.tcl", "flow/detours.py", "flow/global_route.tcl",
                  "flow/electrical.tcl", "flow/extract_spef.tcl", "eco/wire_paths.py"],
    "route_timing": ["flow/route_timing.tcl", "flow/eco_pass.tcl", "flow/eco_route.tcl", "flow/global_route.tcl",
                     "flow/electrical.tcl", "flow/extract_corners.tcl", "eco/wire_paths.py"],
    "route_clean": ["flow/route_clean.tcl", "flow/grid_eco.py", "flow/clock_detours.tcl", "flow/detours.py", "flow/macro_diodes.tcl",
                    "flow/antenna_mend.tcl", "flow/antenna_margin.tcl", "flow/diode_joins.py",
                    "flow/electrical.tcl", "flow/eco_pass.tcl", "flow/eco_route.tcl", "flow/global_route.tcl",
                    "flow/extract_corners.tcl", "eco/wire_paths.py"],
    "grt": ["flow/grt.tcl", "flow/macro_diodes.tcl", "flow/global_route.tcl", "flow/geometry.tcl", "flow/supplies.tcl"],
}

# Placement settings that only the steps after global placement read
LATER_PLACE_SETTINGS = {"PRE_RESIZE_TCL", "POST_RESIZE_TCL", "PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL",
                        "DETAIL_PLACEMENT_ARGS", "CELL_PAD_IN_SITES_DETAIL_PLACEMENT", "ENABLE_DPO",
                        "DPO_MAX_DISPLACEMENT", "EARLY_SIZING_CAP_RATIO", "BALANCE_ROWS"}

# Results whose content, rather than the stage's key, the next stage's key
# follows. A change to the RTL that leaves the synthesized database as it was
# (a comment, a simulation-only assertion) then redoes synthesis alone.
CONTENT_RESULTS = {
    "synth": ["1_synth.odb", "1_synth.sdc", "outline.mk"],
}

# Results that a stage puts in place of an earlier stage's, for the ORFS
# stages after it: the routed-database repair, and then its timing repair,
# stand in for the router's copy
REPLACES = {
    "route_eco": [("5_4_eco.odb", "5_route.odb"), ("5_4_eco.sdc", "5_route.sdc")],
    "route_timing": [("5_5_timing.odb", "5_route.odb"), ("5_5_timing.sdc", "5_route.sdc")],
    "route_clean": [("5_6_clean.odb", "5_route.odb"), ("5_6_clean.sdc", "5_route.sdc")],
}

# Settings that variables.yaml gives no stage, by the stage that reads them
SETTING_STAGES = {"ENABLE_DPO": "place", "DPO_MAX_DISPLACEMENT": "place"}

# Settings that change how a stage runs but not what it produces
RUN_SETTINGS = {"NUM_CORES"}

# Settings that ORFS does not know, by the stage that reads them
OWN_SETTINGS = {
    "synth": ["CONSTRAINTS_DIR", "SYNTH_SCRIPT"],
    "floorplan": ["FLOORPLAN_ARRANGEMENT"],
    "place": ["PLACE_SETUP_MARGIN"],
    "cts": ["FLOW_SDC"],
    "grt": ["GRT_ADJUSTMENTS", "SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN",
            "DONT_USE_CELLS", "MAX_REPAIR_ANTENNAS_ITER_GRT"],
    "route_eco": ["GRT_ADJUSTMENTS", "ECO_RC_FACTOR", "ECO_SLEW_MARGIN", "ECO_CAP_MARGIN", "ECO_ANTENNA_ROUNDS", "ECO_CLOCK_LATEST", "ECO_CLOCK_SPREAD", "ECO_CLOCK_SLEW", "ECO_REPAIR_PASSES",
                  "SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN", "DONT_USE_CELLS"],
    "route_timing": ["GRT_ADJUSTMENTS", "ECO_RC_FACTOR", "ECO_ANTENNA_ROUNDS", "ECO_TIMING_MARGIN", "ECO_TIMING_PASSES",
                     "ECO_MACRO_CAP_MARGIN", "HOLD_SLACK_MARGIN", "DONT_USE_CELLS"],
    "route_clean": ["GRT_ADJUSTMENTS", "ECO_RC_FACTOR", "ECO_ANTENNA_ROUNDS", "ECO_ANTENNA_MARGIN",
                    "ECO_MACRO_CAP_MARGIN", "DONT_USE_CELLS"],
}


def orfs_command(args, targets):
    return ["make", "--no-print-directory", "-C", str(FLOW_HOME),
            f"DESIGN_CONFIG={PROJECT}/flow/config.mk",
            f"WORK_HOME={args.work}", f"FLOW_VARIANT={args.variant}",
            *args.settings, *targets]


def orfs_variables(args):
    """Every exported ORFS variable of this run, as ORFS itself resolves them."""
    subprocess.run(orfs_command(args, ["vars"]), check=True, stdout=subprocess.DEVNULL)
    variables = {}
    objects = Path(args.work) / "objects" / "ihp-sg13g2" / "creede_tcm" / args.variant
    for line in (objects / "vars.sh").read_text().splitlines():
        if not line.startswith("export "):
            continue
        name, _, value = line[len("export "):].partition("=")
        words = shlex.split(value) if value else []
        variables[name] = " ".join(words)
    return variables


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        result = subprocess.run(command, capture_output=True, text=True)
        versions.append(result.stdout.strip())
    return "\n".join(versions)


def stage_key(previous, section, stage, variables, stage_sections, versions, show=False):
    digest = hashlib.sha256()
    digest.update(previous.encode())
    digest.update(versions.encode())
    names = [name for name, sections in stage_sections.items()
             if name in variables and (section in sections or "All stages" in sections)]
    if stage == "global_place":
        names = [name for name in names if name not in LATER_PLACE_SETTINGS]
    names = [name for name in names if name not in RUN_SETTINGS]
    names += OWN_SETTINGS.get(stage, [])
    for name in sorted(set(names)):
        value = variables.get(name, "")
        digest.update(f"{name}={value}\n".encode())
        for word in value.split():
            path = Path(word)
            if path.is_absolute() and path.is_file():
                digest.update(path.read_bytes())
                if show:
                    print(f"  {stage}: {name} {path}")
    for sourced in SOURCED_FILES.get(stage, []):
        digest.update((PROJECT / sourced).read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("target", choices=[stage for stage, *_ in STAGES])
    parser.add_argument("--variant", default="base")
    parser.add_argument("--work", default=str(PROJECT / "build" / "flow"))
    parser.add_argument("--show", action="store_true", help="list the files that each key covers")
    parser.add_argument("settings", nargs="*", help="NAME=VALUE passed to ORFS")
    args = parser.parse_args()
    args.work = str(Path(args.work).resolve())

    catalogue = yaml.safe_load((FLOW_HOME / "scripts" / "variables.yaml").read_text())
    stage_sections = {name: (entry or {}).get("stages") or ["All stages"] for name, entry in catalogue.items()}
    for name, section in SETTING_STAGES.items():
        stage_sections[name] = [section]
    results = Path(args.work) / "results" / "ihp-sg13g2" / "creede_tcm" / args.variant
    keys = Path(args.work) / "keys" / args.variant
    keys.mkdir(parents=True, exist_ok=True)
    versions = tool_versions()

    previous = ""
    redo = False
    for index, (stage, section, runs, result) in enumerate(STAGES):
        variables = orfs_variables(args)
        key = stage_key(previous, section, stage, variables, stage_sections, versions, args.show)
        key_file = keys / f"{stage}.key"
        done = key_file.exists() and key_file.read_text() == key and (results / result).exists()
        if done and not redo:
            print(f"stages.py: {stage} is up to date")
        else:
            redo = redo or stage not in CONTENT_RESULTS
            for later, *_ in STAGES[index:] if redo else STAGES[index:index + 1]:
                (keys / f"{later}.key").unlink(missing_ok=True)
            print(f"stages.py: running {stage}")
            (results / result).unlink(missing_ok=True)
            for targets in runs:
                subprocess.run(orfs_command(args, targets), check=True)
            if not (results / result).exists():
                sys.exit(f"stages.py: {stage} ended without {result}")
            for source, target in REPLACES.get(stage, []):
                shutil.copyfile(results / source, results / target)
            key_file.write_text(key)
        previous = key
        if stage in CONTENT_RESULTS:
            digest = hashlib.sha256()
            for name in CONTENT_RESULTS[stage]:
                digest.update(name.encode())
                digest.update((results / name).read_bytes())
            previous = digest.hexdigest()
        if stage == args.target:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
