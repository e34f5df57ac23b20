#!/usr/bin/env python3
# ==============================================================================
#  handoff_files.py            Hand-off files and their manifest
# ==============================================================================

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def fail(text):
    print(f"handoff: FAIL {text}")
    sys.exit(1)


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hash.update(chunk)
    return hash.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--build", required=True, help="layout folder")
parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
parser.add_argument("--sdc", action="append", required=True)
parser.add_argument("--views-sdc", required=True, help="SDC that the timing views were written from")
parser.add_argument("--maps", required=True, help="folder of the IR maps")
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = args.design
build = Path(args.build)
signoff = Path(args.signoff)
output = Path(args.output)

# ------------------------------------------------------------------------------
#  Sign-off run of this layout
# ------------------------------------------------------------------------------
# Parasitics and activity are taken from the sign-off run. They belong to this
# layout only if the run read the same DEF and GDS.
report_path = signoff / "report.json"
if not report_path.is_file():
    fail(f"{report_path} is missing; run make signoff")
report = json.loads(report_path.read_text())
for name in ("final.def", "final.gds"):
    layout = build / name
    recorded = report.get("inputs", {}).get(str(layout))
    if recorded is None:
        fail(f"{report_path} does not list {layout} among its inputs")
    if not layout.is_file() or digest(layout) != recorded:
        fail(f"{layout} is not the layout that sign-off read; run make signoff")

run_log = signoff / "activity" / "run.log"
if not run_log.is_file():
    fail(f"{run_log} is missing")
run_text = run_log.read_text()
if not re.search(r"^serow_tb: test workload,", run_text, re.M):
    fail(f"{run_log} is not the run workload")
window = {}
for edge in ("from", "to"):
    found = re.findall(rf"^FIGURE power_{edge}_ns (\d+)$", run_text, re.M)
    if len(found) != 1:
        fail(f"{run_log} gives {len(found)} lines FIGURE power_{edge}_ns")
    window[edge] = int(found[0])
if window["to"] <= window["from"]:
    fail(f"power window {window['from']} to {window['to']} ns is empty")

# ------------------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------------------
corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
written = f"flow/handoff.tcl on {build}/6_final.odb"
files = [
    (f"{design}.gds", build / "final.gds", f"{build}/final.gds"),
    (f"{design}.v", build / "final.v", f"{build}/final.v"),
    (f"{design}.lef", None, f"{written}, top-metal obstructions cut back to the grid"),
]
for sdc in args.sdc:
    sourced = re.findall(r"^\s*source\s+(\S+)", Path(sdc).read_text(), re.M) if Path(sdc).is_file() else []
    files.append((Path(sdc).name, Path(sdc), sdc + "".join(f", sources {name}" for name in sourced)))
for corner, name in corners.items():
    spef = signoff / "parasitics" / f"{name}.spef"
    files.append((f"{design}_{corner}.spef", spef, f"{spef}, sign-off extraction"))
for corner, name in corners.items():
    files.append((f"{design}_{corner}.lib", None,
                  f"{written} with {signoff}/parasitics/{name}.spef and {args.views_sdc}, {corner} corner alone"))
files.append((f"{design}.activity.tcl", None,
              f"{signoff}/activity/activity.tcl, testbench run workload from {window['from']} ns "
              f"to {window['to']} ns, with that window as a header"))
for rail in ("VDD", "VSS"):
    files.append((f"ir_{rail}.png", Path(args.maps) / f"ir_{rail}.png",
                  f"scripts/ir_maps.py on {signoff}/ir/{rail}.voltage.csv, hot spots in section 14.6 of the specification"))

for target, source, note in files:
    if source is None:
        continue
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"{source} is missing or empty")
    shutil.copyfile(source, output / target)

activity = signoff / "activity" / "activity.tcl"
if not activity.is_file():
    fail(f"{activity} is missing")
with open(output / f"{design}.activity.tcl", "w") as stream:
    stream.write(f"# Activity of the testbench run workload from {window['from']} ns to {window['to']} ns,\n")
    stream.write("# on the routed netlist, as the sign-off power check reads it\n")
    stream.write(activity.read_text())

for target, source, note in files:
    path = output / target
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} was not written")

# ------------------------------------------------------------------------------
#  Manifest
# ------------------------------------------------------------------------------
commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
state = f"with {len(changes)} uncommitted changes" if changes else "clean"

lines = [
    f"Hand-off views of {design}",
    "",
    f"Commit               {commit} ({state})",
    f"Sign-off run         {report_path}, verdict {report.get('verdict', 'none')}",
    f"Peak-load window     testbench run workload, {window['from']} ns to {window['to']} ns "
    f"({window['to'] - window['from']} ns)",
    "",
]
width = max(len(target) for target, source, note in files)
lines.append(f"{'File':<{width}}  {'Bytes':>10}  {'SHA-256':<16}  Source")
for target, source, note in files:
    path = output / target
    lines.append(f"{target:<{width}}  {path.stat().st_size:>10}  {digest(path)[:16]}  {note}")
for change in changes:
    lines.append(f"uncommitted: {change}")
(output / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"handoff: {len(files)} files in {output}, commit {commit[:7]} {state}, "
      f"window {window['from']} to {window['to']} ns")
