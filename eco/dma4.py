#!/usr/bin/env python3
"""Build revision dma4 on a copy of the 133 MHz revision's final database, redoing only what changed."""

import argparse
import shutil
import sys
from pathlib import Path

from rounds import PROJECT, ROUND_FILES, digest, orfs, run_script, tool_versions

# What the change reads beside its own script
CHANGE_INPUTS = ["eco/dma4.tcl", "eco/held.tcl", "eco/held_route.py", "eco/held_route.tcl", "eco/wire_paths.py",
                 "flow/eco_route.tcl", "flow/eco_pass.tcl", "flow/electrical.tcl", "flow/extract_corners.tcl",
                 "flow/macro_diodes.tcl", "flow/antenna_mend.tcl", "flow/antenna_margin.tcl",
                 "flow/global_route.tcl", "flow/config.mk", "constraints/flow.sdc", "constraints/creede_tcm.sdc",
                 "/opt/signoff/sdc.tcl"]
SYNTH_INPUTS = ["flow/synth.tcl", "flow/config.mk", "constraints/flow.sdc", "constraints/creede_tcm.sdc"]
START_FILES = {"6_final.odb": "dma4_start.odb", "6_final.sdc": "dma4_start.sdc"}


def up_to_date(key_file, key, *results):
    return key_file.exists() and key_file.read_text() == key and all(result.exists() for result in results)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", default="eco", help="flow variant whose final database the change starts from")
    parser.add_argument("--variant", default="dma4")
    parser.add_argument("--source", required=True, help="the patched copy's RTL folder")
    parser.add_argument("--work", default=str(PROJECT / "build" / "flow"))
    parser.add_argument("--cores", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--synth-only", action="store_true", help="stop after the patched RTL's synthesis")
    args = parser.parse_args()
    args.work = str(Path(args.work).resolve())

    designs = Path(args.work) / "results" / "ihp-sg13g2" / "creede_tcm"
    start = designs / args.start
    results = designs / args.variant
    keys = Path(args.work) / "keys" / args.variant
    keys.mkdir(parents=True, exist_ok=True)
    results.mkdir(parents=True, exist_ok=True)
    versions = tool_versions()

    # The patched RTL through the flow's own synthesis, for equivalence
    sources = sorted(Path(args.source).resolve().glob("*.sv"))
    if not sources:
        sys.exit(f"dma4: no RTL in {args.source} (make dma4-source)")
    synth_key = digest(*sources, *(PROJECT / name for name in SYNTH_INPUTS), versions)
    synth_results = [results / "1_2_yosys.v", results / "1_2_yosys.sdc"]
    if up_to_date(keys / "synth.key", synth_key, *synth_results):
        print("dma4: the patched RTL's synthesis is up to date")
    else:
        print("dma4: synthesizing the patched RTL")
        (keys / "synth.key").unlink(missing_ok=True)
        verilog = f"VERILOG_FILES={' '.join(str(source) for source in sources)}"
        orfs(args, "clean_synth", verilog)
        orfs(args, str(results / "1_2_yosys.v"), verilog)
        (keys / "synth.key").write_text(synth_key)
    if args.synth_only:
        return 0

    # The start: the 133 MHz revision's final database, copied again when
    # its content changes
    for name in START_FILES:
        if not (start / name).exists():
            sys.exit(f"dma4: {start / name} is missing (make eco)")
    start_key = digest(*(start / name for name in START_FILES))
    copies = [results / copy for copy in START_FILES.values()]
    if up_to_date(keys / "start.key", start_key, *copies):
        print(f"dma4: the copy of {args.start} is up to date")
    else:
        print(f"dma4: copying the final database of {args.start}")
        (keys / "start.key").unlink(missing_ok=True)
        (keys / "change.key").unlink(missing_ok=True)
        for name, copy in START_FILES.items():
            shutil.copyfile(start / name, results / copy)
        (keys / "start.key").write_text(start_key)

    # The change and ORFS's finish steps, as a round's
    script = PROJECT / "eco" / "dma4.tcl"
    change_key = digest(start_key, *(PROJECT / name if not name.startswith("/") else Path(name)
                                     for name in CHANGE_INPUTS), versions,
                        f"NUM_CORES={args.cores}", f"CORE_PERIOD={args.period}")
    finals = [results / name for name in ROUND_FILES]
    if up_to_date(keys / "change.key", change_key, *finals):
        print("dma4: the change is up to date")
        return 0
    print("dma4: making the change")
    (keys / "change.key").unlink(missing_ok=True)
    for result in ROUND_FILES:
        (results / result).unlink(missing_ok=True)
    for name, copy in START_FILES.items():
        shutil.copyfile(results / copy, results / name)
    run_script(args, script, "eco_dma4", results, "dma4: the change")
    (keys / "change.key").write_text(change_key)
    return 0


if __name__ == "__main__":
    sys.exit(main())
