#!/usr/bin/env python3
# ============================================================================
# power_ratio.py
# Idle and partial-load power against full load
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

RUNS = ["workload", "idle", "partial"]

parser = argparse.ArgumentParser()
parser.add_argument("--config", default="signoff/vqe.toml")
parser.add_argument("--variant")
parser.add_argument("--out", default="build/signoff",
                    help="each run writes to OUT/power_[VARIANT_]RUN")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--idle-max", type=float, default=15.0, help="percent of full load")
parser.add_argument("--partial-max", type=float, default=40.0, help="percent of full load")
parser.add_argument("--reports-only", action="store_true",
                    help="read the report.json files already in place")
args = parser.parse_args()

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def fail(text):
    print(f"FAIL power_ratio: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
# The run is chosen through the power_run entry of [vars], which [power]
# workload must name. Without it every run would measure the default run.
if not os.path.isfile(args.config):
    fail(f"no configuration {args.config}")
config_text = open(args.config).read()
if not re.search(r'^\s*power_run\s*=', config_text, re.M):
    fail(f"{args.config} has no [vars] power_run")
if not re.search(r'^\s*workload\s*=\s*"\$power_run"', config_text, re.M):
    fail(f'{args.config} has no [power] workload = "$power_run"')
# Each run is measured over its own steady window, which the bench marks
# with FIGURE RUN_start_ns and RUN_end_ns.
for key, var in (("from_ns", "power_from"), ("to_ns", "power_to")):
    if not re.search(r'^\s*' + key + r'\s*=\s*"\$' + var + '"', config_text, re.M):
        fail(f'{args.config} has no [power] {key} = "${var}"')

tag = f"{args.variant}_" if args.variant else ""
folders = {run: os.path.join(args.out, f"power_{tag}{run}") for run in RUNS}

# ----------------------------------------------------------------------------
# Power runs
# ----------------------------------------------------------------------------
if not args.reports_only:
    for run in RUNS:
        command = ["signoff", "run", args.config, "--only", "power",
                   "-D", f"power_run=test={run}", "-D", f"power_from={run}_start_ns",
                   "-D", f"power_to={run}_end_ns", "-j", str(args.jobs), "--out", folders[run]]
        if args.variant:
            command[3:3] = ["-D", f"variant={args.variant}"]
        print("+ " + " ".join(command), flush=True)
        try:
            result = subprocess.run(command)
        except FileNotFoundError:
            fail("signoff not found")
        if result.returncode != 0:
            print(f"signoff exited with {result.returncode} for test={run}")

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Standard-cell power is the total less the macros, since the targets leave
# the SRAM macros out.
problems = []
cell_mw = {}
total_mw = {}
macro_mw = {}
window_ns = {}

for run in RUNS:
    path = os.path.join(folders[run], "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        problems.append(f"{run}: {path} unreadable ({error})")
        continue

    power = report.get("checks", {}).get("power")
    if power is None:
        problems.append(f"{run}: {path} has no power check")
        continue
    if power.get("status") != "pass":
        failed = [item.get("text", item.get("name", "")) for item in power.get("items", [])
                  if item.get("status") != "pass"]
        problems.append(f"{run}: power check {power.get('status')}: {'; '.join(failed)}")

    # The check's own figures are objects that hold their value.
    figures = dict(report.get("figures", {}))
    for name, figure in power.get("figures", {}).items():
        figures[name] = figure.get("value") if isinstance(figure, dict) else figure
    missing = [name for name in ("power_mw", "macro_power_mw", "workload_ns")
               if not isinstance(figures.get(name), (int, float))]
    if missing:
        problems.append(f"{run}: {path} has no {' or '.join(missing)}")
        continue

    window_ns[run] = float(figures["workload_ns"])
    total_mw[run] = float(figures["power_mw"])
    macro_mw[run] = float(figures["macro_power_mw"])
    cell_mw[run] = total_mw[run] - macro_mw[run]

# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------
targets = {"idle": args.idle_max, "partial": args.partial_max}
ratios = {}
full = cell_mw.get("workload")
if full is not None and full <= 0.0:
    problems.append(f"workload: standard-cell power {full} mW is not positive")
    full = None
for run in targets:
    if full is not None and run in cell_mw:
        ratios[run] = 100.0 * cell_mw[run] / full

print()
print(f"{'Run':<10} {'Window ns':>10} {'Total mW':>10} {'Macros mW':>10} {'Cells mW':>10} {'Ratio':>8} {'Target':>8}")
for run in RUNS:
    row = f"{run:<10}"
    for table in (window_ns, total_mw, macro_mw, cell_mw):
        row += f" {table[run]:>10.3f}" if run in table else f" {'-':>10}"
    if run in targets:
        ratio = f"{ratios[run]:.1f}%" if run in ratios else "-"
        row += f" {ratio:>8} {'<= ' + format(targets[run], 'g') + '%':>8}"
    print(row)
print()

for run, target in targets.items():
    if run in ratios and ratios[run] > target:
        problems.append(f"{run}: {ratios[run]:.1f}% of full load, target {target:g}%")
    elif run not in ratios:
        problems.append(f"{run}: no ratio")

for problem in problems:
    print(f"FAIL {problem}")
if problems:
    fail("1 problem" if len(problems) == 1 else f"{len(problems)} problems")
print("PASS power_ratio")
