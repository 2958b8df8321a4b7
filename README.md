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
applicable), and passed the release bars too (run `release-1`). The
project's own checks pass on the ECO netlist and database. The check of
the Liberty timing models against flat timing passes at SS, TT and FF
since the models' clock-to-output arcs are timed flat and each corner has
a minimum model for early paths (run `model-7`), and `signoff/pending` is
empty. The new models were compared with the committed ones by the
sign-off command's rebuilt check alone (run `rebuilt-7`), not by a whole
release run. RTL freeze is declared at commit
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

Run `eco-5` is `make signoff NUM_CORES=12 FLOW_CPUS=0-11` on this checkout.
Every flow stage up to the routed database was found unchanged by its
content stamp and taken from run `full-2`, which built it from a clean
build folder with the same inputs, so the run made the ECO, the chain
definitions, the views, the sign-off run and the own checks afresh.

## Release 1.0

Release 1.0 is the hand-off of this block to chip integration. Its figures
come from runs `eco-5`, `release-1` and `model-7`. Run `eco-5` was made on
commit 0b6a310, and run `release-1` on commit 5e4917f, which
adds only the timing-model check. Run `model-7` rebuilt the Liberty
models from the same database with flat-timed clock-to-output tables and
minimum models, and the timing-model check passed on them. `signoff run --release` on the final
database gave SIGNOFF PASS with 30 groups passing, the record check
included, in 31 minutes (run `release-1`, `runs/reports/signoff-release-1.txt`).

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
- The timing models against flat timing: 2,831 arcs a corner within 0.32
  ps at SS, 0.19 ps at TT and 0.16 ps at FF (run `model-7`). The models of
  run `model-5` had failed on 1,307 to 1,334 clock-to-output arcs a corner.

Open:
- Release run on the new models: run `release-1` compared the earlier
  models. The new ones passed the rebuilt check alone (run `rebuilt-7`).
- The global-route estimate is optimistic by up to 42 ps on buffered
  high-fanout nets on M2 and M3 (`runs/grt-route-split.rst`). The M2 and M3
  resistances that correct it are proposed and checked on the global-route
  database, but not applied, because applying them reruns the flow from the
  floorplan and replaces the signed-off database. Until then the ECO stage
  closes what the estimate hides.
- The `test=reset` run keeps the flit layer's credit rule and sends none of
  the old beats, so old and new beats of one tag meet only in the run with
  `+flit_rule_off`, which is made by hand and must fail (Gauja-PFE Models,
  section 5.1).

To rebuild the release from a clean checkout, run `make signoff NUM_CORES=12
FLOW_CPUS=0-11` (about 5 h 40 min, of which 3 h 52 min is the flow to the
routed database as in run `full-2`), then `signoff run
signoff/gauja_pfe.toml --release`. The flow repeats exactly only at the same
thread count.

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
| Timing models against flat timing | within 5 ps or 2% | 2,831 of 2,831 arcs a corner pass, worst +0.32 ps (SS), +0.19 ps (TT), +0.16 ps (FF) | `model-7` |
| Release bars | `signoff run --release` | SIGNOFF PASS, 30 groups | `release-1` |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is
the sign-off of this block, and OpenROAD with ORFS and the ASAP7 platform,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout,
GNU make, Python 3 and tclsh. `make model` also needs the Murphi model
checker (`apt-get install rumur`).

## Commands

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan and scan check with its self-test, and `signoff run --early` on the placed database | about 17 min |
| `make signoff` | from a clean checkout: the flow to GDS, the ECO, the chain definitions and the hand-off views from the final database, the whole `signoff run`, the project's own checks, the timing models against flat timing, and their self-tests | about 5 h 40 min at `NUM_CORES=12 FLOW_CPUS=0-11`: 3 h 52 min of flow (run `full-2`, 2 h 49 min of it in detailed routing), 72 min for the ECO, views, sign-off run and own checks (run `eco-5`, with 33 min of sign-off), and about 15 min for the timing-model check, three corners side by side (run `model-7`) |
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
