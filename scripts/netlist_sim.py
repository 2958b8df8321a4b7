#!/usr/bin/env python3
# ============================================================================
# netlist_sim.py             Gate-level scan, reset and MBIST simulations
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
MODELS  = sorted((ROOT / "models").glob("fakeregfile_*.sv"))
CHAINS  = 16

# Wrapper instance of each MBIST fail flag, in status bit order from bit 3
MACROS = ["u_tracker_ram", "u_data_ram0", "u_data_ram1", "u_data_ram2", "u_data_ram3",
          "u_tag_ram0", "u_tag_ram1", "u_staging_ram0", "u_staging_ram1",
          "u_staging_ram2", "u_staging_ram3"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

def run(command, log, timeout, cpus):
    tool = Path(command[0]).name
    if cpus:
        command = ["taskset", "-c", cpus] + command
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{tool} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"cannot run {tool}: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"{tool} exited with {result.returncode}, see {log}")
    return result.stdout


def compile_bench(args, work, bench, top):
    if len(MODELS) != 3:
        raise CheckError(f"{len(MODELS)} macro models in models/, 3 expected")
    if not args.netlist.is_file():
        raise CheckError(f"missing netlist {args.netlist}")
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "cells.v"
    liberty = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    run([sys.executable, str(SCRIPTS / "liberty_models.py"), str(liberty), str(cells)],
        work / "cells.log", args.timeout, args.cpus)
    image = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top, "-I", str(work),
               str(cells)] + [str(model) for model in MODELS] + [str(args.netlist), str(SCRIPTS / bench)]
    run(command, work / "compile.log", args.timeout, args.cpus)
    return image


def simulate(args, image, log, plusargs):
    output = run(["vvp", "-n", str(image)] + plusargs, log, args.timeout, args.cpus)
    results = [line for line in output.splitlines() if line.startswith("RESULT ")]
    if len(results) != 1:
        raise CheckError(f"{len(results)} result lines in {log}")
    if re.search(r"^(ERROR|FATAL)|\$error|Assertion", output, re.MULTILINE):
        raise CheckError(f"simulation error in {log}")
    fields = results[0].split(" ", 2)
    if len(fields) != 3 or fields[1] not in ("PASS", "FAIL"):
        raise CheckError(f"unreadable result line in {log}")
    return fields[1] == "PASS", fields[2]


def in_parallel(args, jobs):
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return list(pool.map(lambda job: job(), jobs))


# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

ELEMENT = re.compile(r"^\s+(\d+)\s+(\d+)\s+([01])\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
TRAILER = re.compile(r"^# chain (\d+): scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops, output inversion ([01])$")
TOTAL   = re.compile(r"^# (\d+) chains, (\d+) flops$")


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"missing chain definitions {path}")
    elements = {chain: [] for chain in range(CHAINS)}
    trailers = {}
    total = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        element = ELEMENT.match(line)
        trailer = TRAILER.match(line)
        if element:
            chain, position = int(element.group(1)), int(element.group(2))
            if chain not in elements or position != len(elements[chain]):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
            elements[chain].append((element.group(4), element.group(5)))
        elif trailer:
            chain = int(trailer.group(1))
            if not chain == int(trailer.group(2)) == int(trailer.group(3)):
                raise CheckError(f"{path}:{number}: chain {chain} names other ports")
            trailers[chain] = (int(trailer.group(4)), int(trailer.group(5)))
        elif TOTAL.match(line):
            total = TOTAL.match(line).groups()
        elif not line.startswith("# ") or re.match(r"# (chain )?\d", line):
            raise CheckError(f"{path}:{number}: unreadable line")
    if sorted(trailers) != list(range(CHAINS)) or total is None or int(total[0]) != CHAINS:
        raise CheckError(f"{path}: {len(trailers)} chains found, {CHAINS} expected")

    chains = []
    for chain in range(CHAINS):
        latency = 0
        flops = 0
        falling_run = 0
        for cell, tree in elements[chain]:
            if cell.startswith("DLL"):
                continue
            if not re.match(r"SDF[HL]x", cell) or not re.search(r":(rise|fall)$", tree):
                raise CheckError(f"{path}: chain {chain} holds {cell} on {tree}")
            flops += 1
            # A falling-edge flop takes half a cycle, so it adds a cycle
            # only when another falling-edge flop follows it
            if tree.endswith(":rise"):
                latency += 1
                falling_run = 0
            else:
                latency += 1 if falling_run else 0
                falling_run += 1
        if flops != trailers[chain][0]:
            raise CheckError(f"{path}: chain {chain} lists {flops} flops, its summary {trailers[chain][0]}")
        chains.append((latency, trailers[chain][1]))
    if sum(trailers[chain][0] for chain in range(CHAINS)) != int(total[1]):
        raise CheckError(f"{path}: flop total does not match the chains")
    return chains


def check_scan(args):
    chains = read_chains(args.chains)
    if args.self_test:
        # One chain a flop too long, another with its inversion flipped
        chains[3] = (chains[3][0] + 1, chains[3][1])
        chains[9] = (chains[9][0], 1 - chains[9][1])
    work = args.work / "scan"
    work.mkdir(parents=True, exist_ok=True)
    lines = ["function automatic int chain_latency(input int chain);", "    case (chain)"]
    lines += [f"        {chain}: return {latency};" for chain, (latency, _) in enumerate(chains)]
    lines += ["        default: return 0;", "    endcase", "endfunction", "",
              "function automatic logic chain_inversion(input int chain);", "    case (chain)"]
    lines += [f"        {chain}: return 1'b{inversion};" for chain, (_, inversion) in enumerate(chains)]
    lines += ["        default: return 1'b0;", "    endcase", "endfunction", ""]
    (work / "scan_chains.svh").write_text(f"// Generated by scripts/netlist_sim.py from {args.chains}\n" + "\n".join(lines))
    image = compile_bench(args, work, "scan_shift_tb.sv", "scan_shift_tb")
    passed, text = simulate(args, image, work / "scan_shift.log", [])
    return passed, text


# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

def check_xstate(args):
    work = args.work / f"xstate_{args.netlist.stem}"
    image = compile_bench(args, work, "xstate_tb.sv", "xstate_tb")
    runs = [("tck_running", ["+tap=running"]),
            ("tck_stopped", ["+tap=stopped"]),
            ("tck_stopped_ones", ["+tap=stopped", "+cells_init=1"]),
            ("tck_stopped_zeros", ["+tap=stopped", "+cells_init=0"]),
            ("tck_stopped_random", ["+tap=stopped", "+cells_init=random"])]
    if args.self_test:
        # No reset at all, so the control outputs must stay unknown
        runs = [("no_reset", ["+tap=running", "+no_reset"])]
    jobs = [lambda name=name, plusargs=plusargs: (name, *simulate(args, image, work / f"{name}.log", plusargs))
            for name, plusargs in runs]
    results = in_parallel(args, jobs)
    for name, passed, text in results:
        print(f"  {name:20s} {'pass' if passed else 'FAIL'}  {text}")
    failed = [name for name, passed, _ in results if not passed]
    summary = f"{len(results) - len(failed)} of {len(results)} runs pass on {args.netlist.name}"
    return not failed, summary + (f", failed: {' '.join(failed)}" if failed else ", control outputs known after reset")


# ----------------------------------------------------------------------------
# MBIST through the TAP
# ----------------------------------------------------------------------------

def check_mbist(args):
    work = args.work / "mbist"
    image = compile_bench(args, work, "mbist_tb.sv", "mbist_tb")
    faults = MACROS if args.faults == "all" else args.faults.split(",")
    runs = [("no_fault", ["+expect=none"])]
    for name in faults:
        if name not in MACROS:
            raise CheckError(f"unknown macro {name}")
        runs.append((name, [f"+sram_fault={name}", f"+expect={MACROS.index(name)}"]))
    if args.self_test:
        # A planted fault in the run that expects none must fail
        runs = [("no_fault_planted", ["+expect=none", "+sram_fault=u_staging_ram2"])]
    jobs = [lambda name=name, plusargs=plusargs: (name, *simulate(args, image, work / f"{name}.log", plusargs))
            for name, plusargs in runs]
    results = in_parallel(args, jobs)
    for name, passed, text in results:
        print(f"  {name:20s} {'pass' if passed else 'FAIL'}  {text}")
    failed = [name for name, passed, _ in results if not passed]
    if len(results) == 1:
        return not failed, results[0][2]
    cycles = re.search(r"in (\d+) clk cycles", results[0][2])
    summary = (f"clean run {'passed' if results[0][1] else 'failed'}"
               + (f" in {cycles.group(1)} clk cycles" if cycles else "")
               + f", {sum(1 for _, passed, _ in results[1:] if passed)} of {len(results) - 1} planted faults named")
    return not failed, summary


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

CHECKS = {"scan": check_scan, "xstate": check_xstate, "mbist": check_mbist}


def main():
    parser = argparse.ArgumentParser(description="gate-level simulations of the final netlist")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, help="chain definitions, for scan")
    parser.add_argument("--faults", default="all", help="macros to fail one at a time, for mbist")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cpus", default=os.environ.get("OWN_CPUS", ""), help="taskset CPU list")
    parser.add_argument("--self-test", action="store_true", help="run a broken case, which must fail")
    args = parser.parse_args()
    args.netlist = args.netlist.resolve()
    if args.check == "scan" and args.chains is None:
        parser.error("scan needs --chains")

    label = f"{args.check}{' self-test' if args.self_test else ''}"
    try:
        passed, text = CHECKS[args.check](args)
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 1
    except Exception as error:
        print(f"FAIL {label}: the check broke down ({type(error).__name__}: {error})")
        return 1
    if args.self_test:
        print(f"{'FAIL' if passed else 'PASS'} {label}: the broken case {'passed' if passed else 'failed'} ({text})")
        return 1 if passed else 0
    print(f"{'PASS' if passed else 'FAIL'} {label}: {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
