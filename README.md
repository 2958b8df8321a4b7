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

The picture is the final database of run `full-9` (212.2 x 106.1 um), with
the standard cells coloured by unit, the 11 register files outlined and
named, and the pin groups marked on the edges. It is drawn by
`scripts/placement_image.py`, and the Gauja-PFE Floorplan, section 2, shows
it with the congestion map and the layout without the power grid.

## Status

Release 1.2 is the signed-off hand-off of this block (next section). It
carries two repairs made after Release 1.1.

- The in-flight table drops a return beat that was at the port in the
  cycle in which the lookup allocated its tag's entry, because that read is
  sent only in the next cycle (Gauja-PFE Specification, section 4.2). The
  testbench places such beats on both sides of the allocation edge
  (Gauja-PFE Verification, section 7.6).
- `scan_en` is timed in the shift mode with 40% of the shift period, as the
  locked limits ask, and the flow gives its paths the same time and repairs
  their hold at global routing. The tester's window for `scan_en` is given
  in the Gauja-PFE Test Logic, section 5.2.

The RTL was frozen at commit 2ebc0a5 and changed once after that, by the
first repair (commit 58c01a8). The outline is fixed at a die of 212.22 x
106.11 um (377 rows). The global-route stage bounds nets at 64 loads,
repairs slew, capacitance and fanout twice so that the buffers that split
those nets are sized too, and splits every clock leaf whose clock-pin slew
on its estimate is over 60 ps at the slow corner (Gauja-PFE Floorplan,
section 5.1).

## Release 1.2

Release 1.2 is commit ecef733. Its figures come from sign-off run
`full-9` (commit 3a62bda, whose views, record and pending list ecef733
carries) and release run `release-3`: `make signoff NUM_CORES=12
FLOW_CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_OUT=build/signoff/release-3
OWN_CPUS=12-14 OWN_JOBS=3 SIGNOFF_FLAGS=--release` on commit ecef733 from
an empty build folder. It gave SIGNOFF PASS with 30 groups passing, the
rebuilt check (7 of 7 committed views equal to the built ones) and the
record check (22 of 22 items against `runs/signoff.csv`) included, and
frozen, antenna, levels and faults not applicable
(`runs/reports/signoff-release-3.txt`). Its routing and every sign-off
figure equal those of `full-9` (`runs/full-8.rst`, section 4). The commits
after ecef733 add the records of that run, and the bench runs with the
block built at 24 in-flight entries to the test command (Gauja-PFE
Verification, section 9.2). They change no RTL, bench, constraint, flow
script or view.

Closed:
- Setup at SS +24.5 ps in the functional, MBIST and capture modes and
  +291.8 ps in shift, with no ECO swap; hold +7.6 ps at FF in shift and
  capture, +11.1 ps at FF between registers in every mode, and +24.1 ps
  at SS.
- `scan_en` timed in the shift mode at SS, TT and FF with the locked
  budget: setup at SE pins +708.1 ps and hold +16.3 ps at worst, clock
  gates' test enables hold +77.2 ps at worst (run `full-9`, Gauja-PFE Test
  Logic, section 5.2).
- Slew at most 274.8 ps at SS against 320 ps, clock-pin slew 51.1 ps at TT
  against 60 ps, port skew 49.7 ps, IR drop 1.78% (VDD) and 1.64% (VSS).
- The returns run places beats on both sides of the allocation edge
  (Gauja-PFE Verification, section 7.6). It passes with the block built
  at 48 and at 24 in-flight entries, and fails on the RTL before commit
  58c01a8 at both sizes (commit c500355; section 9.2). Bench (16 of 16 runs), coverage
  (100% of lines and branches) and mutants (30 of 30) pass.
- The own checks of scan shift (16 of 16 chains), capture, four-state
  reset, MBIST (11 of 11 faults named), chains (852 lockup latches),
  utilization (53.09%) and SLVT share (2.79% of 56,689 cells), and each
  self-test fails its broken input.
- The views: GDS, netlists with and without physical cells, the LEF
  abstract, Liberty models at SS, TT and FF with a minimum model each for
  early paths, SPEF, the mode SDCs and the tester's chain definitions,
  built by `make views`. The timing models against flat timing: 4,191 of
  4,191 arcs a corner, worst difference 2.09 ps (TT).
- `make signoff` from an empty build folder rebuilds the release and signs
  it off in 2 h 3 min (run `release-3`).

Open:
- The flow repeats at twelve threads: the synthesis netlist and the
  placement and clock-tree databases of `release-3` equal those of
  `full-8` byte for byte, and its views equal those of `full-9` apart
  from the date in the SPEF and GDS. It has
  not been run at another thread count, where detailed routing is not
  expected to give the same wires.
- The limitations listed in the Integration notes, section 8, and the
  points that the testbench does not check (Gauja-PFE Verification,
  section 10).

To rebuild Release 1.2, check out commit ecef733 and run the command
above with an empty build folder.

## Release 1.1

Release 1.1 was commit 91dab3a, the hand-off of this block to chip
integration before Release 1.2. It brought run `full-5` into the main line and replaced the
database, views, pictures and recorded figures of Release 1.0. Its figures
come from sign-off run `full-5` (commit efe7358) and release run
`full-6-release`, `make signoff` with the release bars on commit 91dab3a
from an empty build folder, which gave SIGNOFF PASS with 30 groups
passing, the rebuilt check (7 of 7 committed views equal to the built
ones) and the record check (22 of 22 figures) included
(`runs/reports/signoff-full-6-release.txt`). The earlier release run
`full-5-release` on commit d43bae8 of the branch `full5`, which differs
from 91dab3a only in the README, run records and a report excerpt, gave
the same. Release 1.2 carries the repairs of the Status section, which
Release 1.1 lacks. In Release 1.1 a stray return beat, or a
copy of a landed half, that reaches the port in the cycle before the
`e_req_valid` of its tag's next read is taken as that read's data, and its
sign-off held `scan_en` constant in every mode, so that its tester must
change `scan_en` only while `clk` is low, after the falling edge, in a
cycle at the shift period.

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

To rebuild Release 1.1, check out commit 91dab3a and run `make signoff
NUM_CORES=12 FLOW_CPUS=0-11 OWN_CPUS=12-14 OWN_JOBS=3
SIGNOFF_FLAGS=--release` with an empty build folder. Run
`full-6` took 4 h 44 min: 36 min from synthesis to the clock tree, 3 h 9
min of global and detailed routing, 8 min for the final stage, 10 min of
ECO, 9 min of chains and views, and 33 min for the sign-off run beside
the own checks.

## Targets and results

Each figure names the run that gave it. The Release 1.2 column gives the
figures of sign-off run `full-9`, which release run `release-3` repeated
from an empty build folder with every figure equal, and the last column
those of Release 1.1. Sign-off runs write `build/signoff/NAME`, and flow
runs have records in `runs/`. Timing is at the corner and in the mode
named, with extracted parasitics.

| Target | Limit | Release 1.2 | Run | Release 1.1 (run `full-5` unless named) |
|---|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | setup at SS +24.5 ps in func, MBIST and capture, +291.8 ps in shift; flow estimate +4.62 ps at global route | `full-9`, `release-3` | setup at SS +45.5 ps in func, MBIST and capture, +468.1 ps in shift; flow estimate +3.85 ps at global route |
| Setup margin after the ECO (aim) | >= +10 ps at SS | +24.5 ps, with no cell to swap | `full-9`, `release-3` | +45.5 ps, with no cell to swap |
| Hold, all modes and corners | >= 0, no worse than before the ECO | +11.1 ps at FF in func and MBIST, +7.6 ps in shift and capture, +24.1 ps at SS | `full-9`, `release-3` | +9.7 ps at FF in every mode, +31.6 ps at SS (Release 1.0: +7.8 ps at FF) (`full-5`, `eco-5`) |
| Cells | about 50,000 | 48,204 synthesized, 56,689 final | `full-9`, `release-3` | 48,204 synthesized, 56,397 final (`full-2`, `full-5`) |
| Response beats per kcycle | >= 999 | 1,000 (strided 1,000) | `full-9`, `release-3` | 1,000 (strided 1,000) |
| East reads per kcycle | >= 499 | 500 (strided 500) | `full-9`, `release-3` | 500 (strided 500) |
| Request to east | <= 6 cycles | 4 | `full-9`, `release-3` | 4 |
| Return to response | <= 8 cycles | 6 | `full-9`, `release-3` | 6 |
| MBIST through the TAP | <= 19,999 cycles | 1,311 (bench), 2,070 with the status polls (own check on the final netlist) | `full-9`, `release-3` | 1,311 (bench), 2,070 with the status polls (own check on the final netlist) |
| Line and branch coverage | >= 90% | 100%, 100% | `full-9`, `release-3` | 100%, 100% |
| Mutants caught | >= 85% | 100% (30 of 30), control 100% | `full-9`, `release-3` | 100% (30 of 30), control 100% |
| Crossings | every crossing listed | 17 of 17 | `full-9`, `release-3` | 15 of 15 |
| Gate-level bench | every run | 24 of 24 on the synthesized and final netlists | `full-9`, `release-3` | 24 of 24 on the synthesized and final netlists |
| Equivalence | proved | 6 of 6 | `full-9`, `release-3` | 6 of 6 |
| Utilization | 53% +- 1 | 53.09% | `full-9`, `release-3` | 53.09% |
| Die area | 22,518 to 22,519 um2 | 22,518.66 um2 (212.22 x 106.11 um) | `full-9`, `release-3` | 22,518.66 um2 (212.22 x 106.11 um) |
| SLVT share | <= 28% | 2.79% | `full-9`, `release-3` | 2.79% |
| Scan chains | 16, within one flop | 16 of 605 or 606 flops, 852 lockup latches | `full-9`, `release-3` | 16 of 605 or 606 flops, 816 lockup latches |
| Scan shift and capture on the final netlist | pass | 16 of 16 chains; capture unchanged with the scan inputs toggling | `full-9`, `release-3` | 16 of 16 chains; capture unchanged with the scan inputs toggling |
| `scan_en` in the shift mode | input at 40% of the shift period, setup and hold at SS, TT and FF | SE pins: setup +708.1 ps (SS), hold +16.3 ps (FF); clock gates' test enables: hold +77.2 ps (FF), setup at least +5,072 ps | `full-9` | held constant in every mode, not timed |
| Port skew and clock slew | sign-off's bounds | port skew 49.7 ps; clock-pin slew 51.1 ps (TT) | `full-9`, `release-3` | port skew 23.8 ps (SS), clock-pin slew 52.0 ps (TT) |
| Slew, capacitance | Liberty's | met, slew at most 274.8 ps (SS) | `full-9`, `release-3` | met |
| Static IR drop | <= 2.4% | VDD 1.78%, VSS 1.64% | `full-9`, `release-3` | VSS 1.83%, VDD 1.76% |
| Power | reported | 41.2 mW at TT on the workload, 24.3 mW of it in the 11 macros | `full-9`, `release-3` | 41.3 mW at TT on the workload, macros at 2.0 mW each |
| Routing, LVS | clean | clean | `full-9`, `release-3` | clean |
| DRC | no rule beyond a stock block's | 0 judged markers on 49 windows | `full-9`, `release-3` | 0 judged markers on 49 windows in each of three draws, 111 distinct windows of 242 (`full-5`, `drc5-seed1`, `drc5-seed2`) |
| Own checks on the final netlist | pass | chains, utilization, SLVT, scan, capture, four-state, MBIST (11 of 11 faults named) pass, and each self-test fails its broken input | `full-9`, `release-3` | chains, utilization, SLVT, scan, capture, four-state, MBIST (11 of 11 faults named) pass, and each self-test fails its broken input (`full-5`, `full-5-release`) |
| Timing models against flat timing | within 5 ps or 2% | 4,191 of 4,191 arcs a corner at 10 and 40 fF, worst 2.09 ps (TT) | `full-9`, `release-3` | 4,191 of 4,191 arcs a corner at 10 and 40 fF, worst 1.84 ps (TT) (`full-5`, `full-5-release`) |
| Release bars | `signoff run --release` | SIGNOFF PASS, 30 groups, rebuilt 7 of 7 and record 22 of 22 included, from an empty build folder | `release-3` | SIGNOFF PASS, 30 groups, from an empty build folder (`full-6-release`, `full-5-release`) |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is
the sign-off of this block, and OpenROAD with ORFS and the ASAP7 platform,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout,
GNU make, Python 3 and tclsh. `make model` also needs the Murphi model
checker (`apt-get install rumur`).

## Commands

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the reset run with the flit layer's credit rule off, which must fail (`make bench-rule-off`), the 12 bench runs with the block built at 24 in-flight entries (`make bench-ift24`), the flow through global placement, the floorplan and scan check with its self-test, and `signoff run --early` on the placed database | about 10 min (604 s in a trial of commit 688d999 on 15 CPUs with an empty HOME) |
| `make signoff` | from a clean checkout: the flow to GDS, the ECO, the chain definitions and the hand-off views from the final database, then the whole `signoff run` beside the project's own checks, the timing models against flat timing, and their self-tests | 2 h 3 min at `NUM_CORES=12 FLOW_CPUS=0-11 OWN_CPUS=12-14 OWN_JOBS=3` from an empty build folder in release run `release-3`: 14.8 min from synthesis to the clock tree, 19.3 min of global routing, 61.7 min of detailed routing, 12.4 min for the final stage, ECO, chains and views, and 15 min for the sign-off run beside the own checks; run `full-6` of Release 1.1 took 4 h 44 min, with 2 h 36 min of detailed routing |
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
