# Gauja-PFE

Gauja-PFE is the read prefetch and split engine of a die-to-die memory
adapter. It cuts each 128 B to 512 B read request from the host into 64 B
reads, looks each one up in a 64-line prefetch buffer and a 48-entry table
of reads in flight, sends the misses to the flit layer, and returns the
data in order per request ID. A stride detector issues speculative reads
in the cycles that demand reads leave free. The block is one flat ASAP7
level, `gauja_pfe`, of about 50,000 cells and 11 two-port register files,
clocked at 900 MHz, with an IEEE 1149.1 TAP, memory BIST on every macro and
16 scan chains.

<img src="doc/figures/placement.png" alt="Placement of gauja_pfe by unit" width="640">

The picture is the final database of run `eco-5` (212.2 x 106.1 um), with
the standard cells coloured by unit, the 11 register files outlined and
named, and the pin groups marked on the edges. It is drawn by
`scripts/placement_image.py`, and the Gauja-PFE Floorplan, section 2, shows
it with the congestion map and the layout without the power grid.

## Status

The whole `signoff run` on the final database gave **SIGNOFF PASS** in all
four modes at SS, TT and FF (run `eco-5`, 29 groups passed, the rest not
applicable). `make signoff` with the release bars on commit f1e68a1 gave
**SIGNOFF PASS** again on the same database, with the record check, and
every own check, the timing-model check and each self-test passed (run
`release-2`, 38 min), so the block is signed off by the project's rule,
which asks for the sign-off pass and every own check. The check of
the Liberty timing models against flat timing passes at SS, TT and FF
since the models' clock-to-output arcs are timed flat and each corner has
a minimum model for early paths (runs `model-7` and `model-8`), and
`signoff/pending` is empty. RTL freeze is declared at commit
2ebc0a5 and the outline is fixed at a die of 212.22 x 106.11 um (377 rows).

The final database is the routed database of run `full-2` after the ECO
stage `make eco` (`runs/eco.rst`). The stage swapped 192 LVT logic cells on
the paths under 15 ps at SS to their SLVT twins, which have the same
outline and pins, so placement and routing did not change. Setup at SS went
from -5.9 ps to +19.2 ps in the functional, MBIST and capture modes, and
hold stayed at +7.8 ps at FF. The capture-mode miss from `scan_in[0]` to the
SI pin of the chain-0 head is closed by a setup-only false path from the
scan inputs to the SI pins that they drive (`constraints/capture.sdc`),
which the capture-mode netlist simulation `own-capture` proves.

Runs `eco-5` and `release-2` are `make signoff NUM_CORES=12 FLOW_CPUS=0-11`
(with `OWN_CPUS=12-14 OWN_JOBS=3`) on commits 0b6a310 and f1e68a1. Every
flow stage up to the routed database was found unchanged by its content
stamp and taken from run `full-2`, which built it from a clean build folder
with the same inputs. Run `eco-5` made the ECO, the chain definitions, the
views, the sign-off run and the own checks afresh. Run `release-2` found
the ECO unchanged too, took the views that `make views` had built just
before it from the same inputs (run `views-r2`, 835 s on three CPUs), and
made the chain definitions, the sign-off run with `--release`, the own
checks, the timing-model check and the self-tests afresh.

## Release 1.0

Release 1.0 is commit f1e68a1, the hand-off of this block to chip
integration. All its figures come from runs on the final database of run
`eco-5`: run `eco-5` itself (commit 0b6a310), runs `model-7` and `model-8`
(the Liberty models and their check, commits 329c310 and f1e68a1), and run
`release-2`, `make signoff` with the release bars on commit f1e68a1, which
gave SIGNOFF PASS with 30 groups passing, the record check included
(`runs/reports/signoff-release-2.txt`). The commits after f1e68a1 change
only documents, run records, a comment in the Makefile, the analysis
scripts `scripts/timing_split.tcl` and `scripts/hold_probe.tcl`, which no
build step uses, and the CI target `make bench-rule-off` with
`scripts/bench_args.py`, which builds its own bench. The earlier release run `release-1`
(commit 5e4917f) passed with the models that the timing-model check
failed.

Closed:
- Setup at SS in every mode, +19.2 ps against the +10 ps aim, and hold, +7.8
  ps at FF (run `eco-5`).
- Every other sign-off group, the own checks of scan shift (16 of 16
  chains), capture, four-state reset, MBIST (11 of 11 faults named), chains,
  utilization (52.94%) and SLVT share (1.28%) (run `eco-5`).
- The views: GDS, netlists with and without physical cells, the LEF
  abstract, Liberty models at SS, TT and FF with a minimum model each for
  early paths, SPEF, the mode SDCs and the
  tester's chain definitions, built by `make views` (`views/` holds the
  LEF and Liberty, which sign-off compares with the built ones).
- The `test=reset` run keeps the flit layer's credit rule and sends none of
  the old beats, so old and new beats of one tag meet only in the run with
  `+flit_rule_off`, which must fail (Gauja-PFE Models, section 5.1). `make
  bench-rule-off` makes that run in CI and passes only when it fails on the
  old data (Gauja-PFE Verification, section 9.1).
- The timing models against flat timing: 2,831 arcs a corner within 0.32
  ps at SS, 0.19 ps at TT and 0.16 ps at FF (run `model-7`), and 4,191
  arcs a corner with the clock-to-output arcs also at 40 fF, within 1.84 ps
  (runs `model-8` and `release-2`). The models of run `model-5` had failed
  on 1,307 to 1,334 clock-to-output arcs a corner.

Open:
- The global-route estimate of the main line's flow is optimistic by up
  to 42 ps on buffered high-fanout nets on M2 and M3
  (`runs/grt-route-split.rst`), and the ECO stage closes what it hides.
  Run `full-5` (`runs/full-5.rst`, branch `full5`) fixes this in the flow.
  The global-route stage estimates on its own layer values (the M2 and M3
  resistances x1.6 of run `full-4` and the extraction rules' dense M2 and
  M3 capacitances) and repairs hold once more at the fast corner on a
  lower bound of the wire parasitics. Its estimate is pessimistic on all
  20 worst register endpoints, by 13.9 to 41.4 ps. It routed to +45.5 ps
  of setup at SS with no ECO swap, and sign-off run `full-5` gave SIGNOFF
  PASS with hold +31.6 ps at SS and +9.7 ps at FF, against +14.7 and +7.8
  ps here, and an SLVT share of 2.79%. A release run on the branch
  (`full-5-release`) passed with 30 groups. Taking it into the main line
  replaces the released database, views and figures, and needs the
  documents renewed, which did not fit in the session that made it. Run `full-4` (`runs/full-4.rst`, branch `full4`), with the
  resistances alone, had lost hold on the scan inputs.

To rebuild the release from a clean checkout, run `make signoff NUM_CORES=12
FLOW_CPUS=0-11 OWN_CPUS=12-14 OWN_JOBS=3 SIGNOFF_FLAGS=--release` (about
4 h 55 min: 3 h 52 min of flow to the routed database as in run `full-2`, 11
min of ECO, about 14 min of views, and 38 min for the sign-off run beside
the own checks, as in run `release-2`). The flow repeats exactly only at the
same thread count.

## Targets and results

Each figure names the run that gave it. Sign-off runs write
`build/signoff/NAME`, and flow runs have records in `runs/`. Timing is at
the corner and in the mode named, with extracted parasitics.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | setup at SS +19.2 ps in func, MBIST and capture, +466.0 ps in shift; flow estimate +20.1 ps at global route, -5.9 ps routed before the ECO | `eco-5`, `full-2` |
| Setup margin after the ECO (aim) | >= +10 ps at SS | +19.2 ps | `eco-5` |
| Hold, all modes and corners | >= 0, no worse than before the ECO | +7.8 ps (capture, FF), +9.1 ps func and MBIST at FF | `eco-5` |
| Cells | about 50,000 | 48,204 synthesized, 56,198 final, 192 of them swapped to SLVT by the ECO | `full-2`, `eco-5` |
| Response beats per kcycle | >= 999 | 1,000 (strided 1,000) | `eco-5` |
| East reads per kcycle | >= 499 | 500 (strided 500) | `eco-5` |
| Request to east | <= 6 cycles | 4 | `eco-5` |
| Return to response | <= 8 cycles | 6 | `eco-5` |
| MBIST through the TAP | <= 19,999 cycles | 1,311 (bench), 2,070 with the status polls (own check on the final netlist) | `eco-5` |
| Line and branch coverage | >= 90% | 100%, 100% | `eco-5` |
| Mutants caught | >= 85% | 100% (30 of 30), control 100% | `eco-5` |
| Crossings | every crossing listed | 15 of 15 | `eco-5` |
| Gate-level bench | every run | 24 of 24 on the synthesized and final netlists | `eco-5` |
| Equivalence | proved | 6 of 6 | `eco-5` |
| Utilization | 53% +- 1 | 52.94% | `eco-5` |
| Die area | 22,518 to 22,519 um2 | 22,518.66 um2 (212.22 x 106.11 um) | `eco-5` |
| SLVT share | <= 28% | 1.28% | `eco-5` |
| Scan chains | 16, within one flop | 16 of 605 or 606 flops, 816 lockup latches | `eco-5` |
| Scan shift and capture on the final netlist | pass | 16 of 16 chains; capture unchanged with the scan inputs toggling | `eco-5` |
| Port skew and clock slew | sign-off's bounds | port skew 22.9 ps (SS), clock-pin slew 51.0 ps (TT) | `eco-5` |
| Slew, capacitance | Liberty's | met | `eco-5` |
| Static IR drop | <= 2.4% | VSS 1.83%, VDD 1.75% | `eco-5` |
| Power | reported | 41.2 mW at TT on the workload, macros at 2.0 mW each | `eco-5` |
| Routing, LVS | clean | clean | `eco-5` |
| DRC | no rule beyond a stock block's | 0 judged markers on 49 windows in each of three draws, 110 distinct windows of 242 | `eco-5`, `drc-seed1`, `drc-seed2` |
| Own checks on the final netlist | pass | chains, utilization, SLVT, scan, capture, four-state, MBIST (11 of 11 faults named) pass, and each self-test fails its broken input | `eco-5` |
| Timing models against flat timing | within 5 ps or 2% | 2,831 of 2,831 arcs a corner at 10 fF, worst +0.32 ps (SS), +0.19 ps (TT), +0.16 ps (FF); 4,191 of 4,191 with 40 fF too, worst 1.84 ps | `model-7`, `model-8`, `release-2` |
| Release bars | `signoff run --release` | SIGNOFF PASS, 30 groups, with the final models | `release-2` |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is
the sign-off of this block, and OpenROAD with ORFS and the ASAP7 platform,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout,
GNU make, Python 3 and tclsh. `make model` also needs the Murphi model
checker (`apt-get install rumur`).

## Commands

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the reset run with the flit layer's credit rule off, which must fail (`make bench-rule-off`), the flow through global placement, the floorplan and scan check with its self-test, and `signoff run --early` on the placed database | about 17 min |
| `make signoff` | from a clean checkout: the flow to GDS, the ECO, the chain definitions and the hand-off views from the final database, then the whole `signoff run` beside the project's own checks, the timing models against flat timing, and their self-tests | about 4 h 55 min at `NUM_CORES=12 FLOW_CPUS=0-11 OWN_CPUS=12-14 OWN_JOBS=3`: 3 h 52 min of flow (run `full-2`, 2 h 49 min of it in detailed routing), 11 min of ECO, about 14 min of views (run `views-r2`), and 38 min for the sign-off run beside the own checks (run `release-2`) |
| `make eco` | the ECO stage on the routed database, into `build/flow/results/asap7/gauja_pfe/eco` | 11 min |
| `make views` | the hand-off views into `build/views`: GDS, netlists, LEF, Liberty models and minimum models and SPEF at SS, TT and FF, an SDC for each mode | 13 min on three CPUs (run `model-7`) |
| `make views-check` | each Liberty model and its minimum model against flat timing at its corner, clock-to-output at 10 and 40 fF, the corners side by side | 16 min on three CPUs (run `model-8`) |
| `make model` | the two Murphi models | about 6 min |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `final` | one flow stage each, redone when the content of its inputs changes | |

`.ci/run` installs what it needs and calls `make -j2 ci`. A stage's
database stays in `build/flow/results/asap7/gauja_pfe/base`, the ECO's in
`.../eco`, and each sign-off run writes `build/signoff/NAME/report.json`.
The committed LEF and Liberty in `views/` are renewed with `make
views-commit` after `make views`, and sign-off compares them with the
built ones.

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/spec.rst) | units, pipeline, memories, line and order rules |
| [Interface](doc/interface.rst) | ports, packets, registers, credits, pin order, resets |
| [Test logic](doc/test.rst) | TAP, MBIST and scan |
| [Floorplan](doc/floorplan.rst) | outline, macros, pins, grid, clock tree, chains |
| [Integration notes](doc/integration.rst) | views, bump map, budgets, resets, test |
| [Verification](doc/verification.rst) | testbench, runs, figures, checks seen to fail |
| [Models](doc/models.rst) | Murphi models and their counterexamples |
| [Design review](doc/design_review.rst) | findings R1 to R10 and S1 to S6 with their covering runs |
| [Project checks](doc/signoff_checks.rst) | the own scripts that `make signoff` runs |
| [Runs](runs/README.rst) | table and records of the runs that decided something |
