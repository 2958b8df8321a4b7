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

The picture is the final database of run `full-5` (212.2 x 106.1 um), with
the standard cells coloured by unit, the 11 register files outlined and
named, and the pin groups marked on the edges. It is drawn by
`scripts/placement_image.py`, and the Gauja-PFE Floorplan, section 2, shows
it with the congestion map and the layout without the power grid.

## Status

The whole `signoff run` on the final database gave **SIGNOFF PASS** in all
four modes at SS, TT and FF (run `full-5` on commit efe7358 of the branch
`full5`, 29 groups passed, the rest not applicable, recorded with
`--record`). `make signoff` with the release
bars on the same design inputs gave **SIGNOFF PASS** again with the rebuilt
and record checks, and every own check, the timing-model check and each
self-test passed (run `full-5-release`, 38 min, and run `full-6-release`
from an empty build folder), so the block is signed off
by the project's rule, which asks for the sign-off pass and every own
check. `signoff/pending` is empty. RTL freeze is declared at commit 2ebc0a5
and the outline is fixed at a die of 212.22 x 106.11 um (377 rows).

The final database is that of flow run `full-5` (`runs/full-5.rst`). Its
global-route stage estimates on its own layer values (`flow/grt_rc.tcl`,
the M2 and M3 resistances x1.6 and the extraction rules' dense M2 and M3
capacitances), which made the estimate pessimistic on all 20 worst
register endpoints, by 13.9 to 41.4 ps, where that of run `full-2` had been
optimistic by up to 42 ps (`runs/grt-route-split.rst`). The stage then
repairs hold once more at the fast corner on a lower bound of the wire
parasitics (`flow/hold_rc.tcl`, `flow/grt_hold.tcl`), so that the
pessimistic estimate does not leave short paths such as the scan inputs
without hold margin. Routed and extracted, setup at SS is +45.5 ps in the
functional, MBIST and capture modes, and the ECO stage `make eco`, which
swaps the cells of every path under 15 ps at SS to SLVT, found none to
swap. Hold is +9.7 ps at FF and +31.6 ps at SS. The capture-mode path from
`scan_in[0]` to the SI pin of the chain-0 head is closed by a setup-only
false path from the scan inputs to the SI pins that they drive
(`constraints/capture.sdc`), which the capture-mode netlist simulation
`own-capture` proves.

Run `full-5` took synthesis, floorplan, placement and the clock tree from
run `full-2`, whose content stamps its inputs left unchanged, and made
global and detailed routing, the final stage and the ECO stage afresh,
then the views, and `make signoff NUM_CORES=12 FLOW_CPUS=0-11` with
`OWN_CPUS=12-14 OWN_JOBS=3` and `--record`. Run `full-6` then made
`make signoff` with the release bars on commit 91dab3a in a checkout with
an empty build folder, in 4 h 44 min. Every stage came out as in runs
`full-2` and `full-5` (the earlier databases, the final netlist and DEF,
the LEF and Liberty views byte-identical, the GDS equal by a layout
compare), and it gave **SIGNOFF PASS** with 30 groups, the rebuilt and
record checks included, with every figure as in run `full-5-release`
(`runs/full-6.rst`).

## Release 1.1

Release 1.1 is commit 91dab3a, the hand-off of this block to chip
integration. It brings run `full-5` into the main line and replaces the
database, views, pictures and recorded figures of Release 1.0. Its figures
come from sign-off run `full-5` (commit efe7358) and release run
`full-6-release`, `make signoff` with the release bars on commit 91dab3a
from an empty build folder, which gave SIGNOFF PASS with 30 groups
passing, the rebuilt check (7 of 7 committed views equal to the built
ones) and the record check (22 of 22 figures) included
(`runs/reports/signoff-full-6-release.txt`). The earlier release run
`full-5-release` on commit d43bae8 of the branch `full5`, which differs
from 91dab3a only in the README, run records and a report excerpt, gave
the same. The commits after 91dab3a change only documents, run records and
report excerpts.

Release 1.0 was commit f1e68a1, on the database of run `eco-5` (the ECO
of run `full-2`, 192 cells swapped to SLVT, setup +19.2 ps at SS, hold
+7.8 ps at FF), signed off by release run `release-2`.

Closed:
- Setup at SS in every mode, +45.5 ps against the +10 ps aim, with no ECO
  swap, and hold, +9.7 ps at FF and +31.6 ps at SS, both above those of
  Release 1.0 (run `full-5`).
- The global-route estimate is no longer optimistic on the 20 worst
  register endpoints (run `full-5`, section 5 of its record).
- Every other sign-off group, the own checks of scan shift (16 of 16
  chains), capture, four-state reset, MBIST (11 of 11 faults named), chains,
  utilization (53.09%) and SLVT share (2.79%) (runs `full-5`,
  `full-5-release` and `full-6-release`).
- The views: GDS, netlists with and without physical cells, the LEF
  abstract, Liberty models at SS, TT and FF with a minimum model each for
  early paths, SPEF, the mode SDCs and the tester's chain definitions,
  built by `make views` (`views/` holds the LEF and Liberty of run
  `full-5`, which sign-off compares with the built ones).
- The timing models against flat timing: 4,191 of 4,191 arcs a corner,
  with the clock-to-output arcs at 10 and 40 fF, worst difference 1.84 ps
  (runs `full-5` and `full-5-release`).
- The `test=reset` run keeps the flit layer's credit rule and sends none of
  the old beats, so old and new beats of one tag meet only in the run with
  `+flit_rule_off`, which must fail (Gauja-PFE Models, section 5.1). `make
  bench-rule-off` makes that run in CI and passes only when it fails on the
  old data (Gauja-PFE Verification, section 9.1).
- `make signoff` from a clean checkout with an empty build folder
  rebuilds the release and signs it off (run `full-6`, 4 h 44 min).

Open:
- The flow repeats exactly at twelve threads. It has not been run at
  another thread count, where detailed routing is not expected to give
  the same wires.
- The estimate is now 42 ps pessimistic on the worst path, and the repair
  at global routing resized 1,464 cells, 1,265 of them to SLVT. A smaller
  capacitance step would give some of that back and was not tried.

To rebuild the release from a clean checkout, run `make signoff NUM_CORES=12
FLOW_CPUS=0-11 OWN_CPUS=12-14 OWN_JOBS=3 SIGNOFF_FLAGS=--release`. Run
`full-6` took 4 h 44 min: 36 min from synthesis to the clock tree, 3 h 9
min of global and detailed routing, 8 min for the final stage, 10 min of
ECO, 9 min of chains and views, and 33 min for the sign-off run beside
the own checks.

## Targets and results

Each figure names the run that gave it. Sign-off runs write
`build/signoff/NAME`, and flow runs have records in `runs/`. Timing is at
the corner and in the mode named, with extracted parasitics.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | setup at SS +45.5 ps in func, MBIST and capture, +468.1 ps in shift; flow estimate +3.85 ps at global route | `full-5` |
| Setup margin after the ECO (aim) | >= +10 ps at SS | +45.5 ps, with no cell to swap | `full-5` |
| Hold, all modes and corners | >= 0, no worse than before the ECO | +9.7 ps at FF in every mode, +31.6 ps at SS (Release 1.0: +7.8 ps at FF) | `full-5`, `eco-5` |
| Cells | about 50,000 | 48,204 synthesized, 56,397 final | `full-2`, `full-5` |
| Response beats per kcycle | >= 999 | 1,000 (strided 1,000) | `full-5` |
| East reads per kcycle | >= 499 | 500 (strided 500) | `full-5` |
| Request to east | <= 6 cycles | 4 | `full-5` |
| Return to response | <= 8 cycles | 6 | `full-5` |
| MBIST through the TAP | <= 19,999 cycles | 1,311 (bench), 2,070 with the status polls (own check on the final netlist) | `full-5` |
| Line and branch coverage | >= 90% | 100%, 100% | `full-5` |
| Mutants caught | >= 85% | 100% (30 of 30), control 100% | `full-5` |
| Crossings | every crossing listed | 15 of 15 | `full-5` |
| Gate-level bench | every run | 24 of 24 on the synthesized and final netlists | `full-5` |
| Equivalence | proved | 6 of 6 | `full-5` |
| Utilization | 53% +- 1 | 53.09% | `full-5` |
| Die area | 22,518 to 22,519 um2 | 22,518.66 um2 (212.22 x 106.11 um) | `full-5` |
| SLVT share | <= 28% | 2.79% | `full-5` |
| Scan chains | 16, within one flop | 16 of 605 or 606 flops, 816 lockup latches | `full-5` |
| Scan shift and capture on the final netlist | pass | 16 of 16 chains; capture unchanged with the scan inputs toggling | `full-5` |
| Port skew and clock slew | sign-off's bounds | port skew 23.8 ps (SS), clock-pin slew 52.0 ps (TT) | `full-5` |
| Slew, capacitance | Liberty's | met | `full-5` |
| Static IR drop | <= 2.4% | VSS 1.83%, VDD 1.76% | `full-5` |
| Power | reported | 41.3 mW at TT on the workload, macros at 2.0 mW each | `full-5` |
| Routing, LVS | clean | clean | `full-5` |
| DRC | no rule beyond a stock block's | 0 judged markers on 49 windows in each of three draws, 111 distinct windows of 242 | `full-5`, `drc5-seed1`, `drc5-seed2` |
| Own checks on the final netlist | pass | chains, utilization, SLVT, scan, capture, four-state, MBIST (11 of 11 faults named) pass, and each self-test fails its broken input | `full-5`, `full-5-release` |
| Timing models against flat timing | within 5 ps or 2% | 4,191 of 4,191 arcs a corner at 10 and 40 fF, worst 1.84 ps (TT) | `full-5`, `full-5-release` |
| Release bars | `signoff run --release` | SIGNOFF PASS, 30 groups, from an empty build folder | `full-6-release`, `full-5-release` |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is
the sign-off of this block, and OpenROAD with ORFS and the ASAP7 platform,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout,
GNU make, Python 3 and tclsh. `make model` also needs the Murphi model
checker (`apt-get install rumur`).

## Commands

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the reset run with the flit layer's credit rule off, which must fail (`make bench-rule-off`), the flow through global placement, the floorplan and scan check with its self-test, and `signoff run --early` on the placed database | about 20 min (1,186 s in a trial of commit 2ccbfa0 on 15 CPUs) |
| `make signoff` | from a clean checkout: the flow to GDS, the ECO, the chain definitions and the hand-off views from the final database, then the whole `signoff run` beside the project's own checks, the timing models against flat timing, and their self-tests | 4 h 44 min at `NUM_CORES=12 FLOW_CPUS=0-11 OWN_CPUS=12-14 OWN_JOBS=3` from an empty build folder (run `full-6`): 3 h 52 min of flow to the final stage, 2 h 36 min of it in detailed routing, 10 min of ECO, 9 min of chains and views, and 33 min for the sign-off run beside the own checks |
| `make eco` | the ECO stage on the routed database, into `build/flow/results/asap7/gauja_pfe/eco` | 11 min (10.5 min in run `full-5`) |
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
