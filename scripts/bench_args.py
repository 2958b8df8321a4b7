#!/usr/bin/env python3
# ============================================================================
# bench_args.py              Verilator arguments of the bench from design.json
# ============================================================================

# Usage: python3 scripts/bench_args.py [--period | --runs]
# Prints the top, timescale, defines, include folders and files of the
# bench entry, with the RTL and the macro models, or with --period the
# plusarg of the first clock that every run of the bench is given, or with
# --runs the plusargs of each bench run, one run a line.

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def defines(entry):
    values = entry.get("defines") or []
    if isinstance(values, dict):
        values = [f"{name}={value}" for name, value in values.items()]
    return [f"+define+{value}" for value in values]


def main():
    design = json.loads((ROOT / "design.json").read_text())
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files"):
        sys.exit("bench_args.py: design.json names no bench top or files")

    if sys.argv[1:] == ["--period"]:
        print(f"+period_ns={design['clocks'][0]['period_ns']}")
        return

    if sys.argv[1:] == ["--runs"]:
        runs = bench.get("plusargs") or []
        if not runs:
            sys.exit("bench_args.py: design.json names no bench runs")
        print("\n".join(runs))
        return

    arguments = ["--top-module", bench["top"], "--timescale", bench.get("timescale") or "1ns/1ps"]
    for entry in (design, bench):
        arguments += defines(entry) + [f"+incdir+{folder}" for folder in entry.get("inc") or []]

    models = [f"models/{macro}.sv" for macro in design.get("macros") or []]
    files = design["files"] + bench["files"] + models
    missing = [name for name in files if not (ROOT / name).is_file()]
    if missing:
        sys.exit(f"bench_args.py: missing {' '.join(missing)}")
    print(" ".join(arguments + files))


if __name__ == "__main__":
    main()
