#!/usr/bin/env python3
# Equivalence of a level's netlist with its RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

SYNTH = os.environ.get("SYNTH", "gatesyn")
EQUIV = os.environ.get("EQUIV", "eqcheck")

# clocks and macros of each level, and why the pulse rule is off
LEVELS = {
    "prx_part": {
        "clocks": ["clk_smp"],
        "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
        "boxes": [],
        # The kit's scan flop has no set, so a register that resets to one
        # holds its complement, which the pulse rule cannot pair.
        "control_rule": "off",
    },
    "prx_top": {
        "clocks": ["clk_smp", "clk_sys", "tck"],
        "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
        "boxes": ["prx_part"],
        # Several clocks: glitches and crossings are left to the crossing check.
        "control_rule": "off",
    },
}

# Scan is stitched after synthesis, so its outputs are compared in neither design.
SCAN_OUTPUTS = ["scan_out"]


def say(text):
    print(f"equiv: {text}", flush=True)


def remove_outputs(source, target, top, ports):
    """Copy a netlist with some outputs of its top made into plain wires."""
    text = open(source).read()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"equiv: no module {top} in {source}")
    names = [name.strip() for name in match.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"equiv: {source} lacks some of the ports {ports}")
    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no declaration of the output {port} in {source}")
    header = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):body_start]
    with open(target, "w") as out:
        out.write(header + body + text[body_end:])


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist", help="the level's last netlist")
    parser.add_argument("work", help="folder of the run, which must not be reached through a link")
    parser.add_argument("--design", required=True, help="the level's design description (JSON)")
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro, as NAME=FILE")
    parser.add_argument("--stages", help="folder of synthesis stages, given to the check as hints")
    parser.add_argument("--wall", type=int, default=1800, help="time budget of the proof in seconds")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    level = LEVELS[options.level]
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    design = json.load(open(options.design))
    if design["top"] != options.level:
        sys.exit(f"equiv: {options.design} describes {design['top']}, not {options.level}")
    macro_libs = dict(entry.split("=", 1) for entry in options.macro_lib)
    missing = [macro for macro in level["macros"] if macro not in macro_libs]
    if missing:
        sys.exit(f"equiv: no Liberty given for {missing}")
    libs = [options.cell_lib] + [macro_libs[macro] for macro in level["macros"]]
    for path in libs + [options.netlist] + design["files"]:
        if not os.path.isfile(path):
            sys.exit(f"equiv: missing input {path}")

    # reference from the RTL, without the scan outputs
    say(f"writing the reference of {options.level} from {len(design['files'])} RTL files")
    command = [SYNTH, "ref", "--top", options.level, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    for box in level["boxes"]:
        command += ["--blackbox", box]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += [os.path.abspath(path) for path in design["files"]]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit(f"equiv: the reference could not be written (exit {result.returncode})")
    findings = open(os.path.join(inputs, "findings.txt")).read().splitlines()
    kinds = {}
    for line in findings:
        kind = line.split(" ", 1)[0]
        kinds[kind] = kinds.get(kind, 0) + 1
    if "stop" in kinds:
        sys.exit("equiv: the reference was refused, see in/findings.txt")
    say("reference findings: " + ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds)))

    # the netlist, without the scan outputs
    remove_outputs(options.netlist, os.path.join(inputs, "net.v"), options.level, SCAN_OUTPUTS)
    say(f"candidate {options.netlist}, with {', '.join(SCAN_OUTPUTS)} taken off its ports")

    # job file
    hints = []
    if options.stages:
        if not os.path.isdir(options.stages):
            sys.exit(f"equiv: no stages folder {options.stages}")
        shutil.copytree(options.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {options.level}",
        f"verilog_design2_top: {options.level}",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(level['clocks'])}",
        "constants: {scan_en: 0}",
        f"control_rule: {level['control_rule']}",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # the proof, in the real folder with its inputs one folder below
    say(f"proving {options.level} with clocks {', '.join(level['clocks'])}, scan_en held at 0, "
        f"budget {options.wall} s")
    started = time.time()
    result = subprocess.run([EQUIV, "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    elapsed = time.time() - started
    output = (result.stdout + result.stderr).splitlines()
    for line in output:
        if "Verdict" in line or "difference" in line.lower():
            print(line)
    verdict = "unknown"
    try:
        report = json.load(open(os.path.join(work, "report.json")))
        verdict = report.get("verdict", "unknown")
        points = report["designs"][0]["compare_points"]["collected"]
        say(f"{points} compare points in the reference")
    except (OSError, ValueError, KeyError, IndexError):
        say("no readable report.json")
    say(f"verdict {verdict}, exit {result.returncode}, {elapsed:.1f} s")
    if result.returncode == 0 and verdict == "EQUIVALENT":
        say(f"EQUIV PASS {options.level}")
        return 0
    say(f"EQUIV FAIL {options.level}")
    return result.returncode if result.returncode != 0 else 1


if __name__ == "__main__":
    sys.exit(main())
