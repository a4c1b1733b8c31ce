#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Worst setup and hold path of each mode and corner, for the run records
# ============================================================================
# Usage: python3 scripts/worst_paths.py RUN TIMING_DIR > runs/RUN_worst_paths.txt
# TIMING_DIR is the sign-off command's timing folder (build/signoff/base/timing).
# A report that is missing or holds no path with a slack stops the script.
import re
import sys

run, timing = sys.argv[1], sys.argv[2]
print(f"Worst setup and hold paths of run {run}, cut from the sign-off timing reports")
print("(build/signoff/base/timing/<mode>/<corner>/{setup,hold}.rpt) by taking the")
print("path with the least slack in each report (scripts/worst_paths.py).")
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        for kind in ("setup", "hold"):
            with open(f"{timing}/{mode}/{corner}/{kind}.rpt") as handle:
                text = handle.read()
            paths = [p for p in re.split(r"(?=^Startpoint:)", text, flags=re.M)
                     if p.startswith("Startpoint:")]
            best = None
            for path in paths:
                match = re.search(r"^\s*(-?[0-9.]+)\s+slack", path, re.M)
                if match and (best is None or float(match.group(1)) < best[0]):
                    best = (float(match.group(1)), path)
            if best is None:
                sys.exit(f"worst_paths: no path with a slack in {mode}/{corner}/{kind}.rpt")
            print("\n" + "=" * 78)
            print(f"{mode} {corner} {kind}: worst slack {best[0] * 1000:.1f} ps")
            print("=" * 78)
            print(best[1].rstrip())
