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

![Layout of gauja_pfe](doc/figures/layout.png)

The picture is the final GDS of run `full-1` (214.9 x 107.5 um, M1 to M9,
with the 11 register files in the north and south rows), drawn by
`scripts/layout_image.py`. The kit's register-file views have no layout of
their own, so only their pins and the grid over them show.

## Status

The block is **not signed off**. Run `full-1` was built from the RTL,
constraints and flow of commit 682d03d, which later commits leave
unchanged, and the bench figures come from the bench of commit 23b5655
(runs `mut_1` and `full-1`). Records of the runs are in `runs/`, and each
miss stands in `signoff/pending` with its figure.

Closed:
- Trial netlist. All units and the 11 macros at full size, with IFT_ENTRIES
  set to 48 from the cell count. The bench passes on the RTL, with 100% line
  and branch coverage and 30 of 30 mutants caught. The placed design meets
  the trial target of a setup WNS no worse than -56 ps at SS (-6.9 ps, run
  `full-1`), and `signoff run --early` passes on the placed database (run
  `early-2`).
- CI. `.ci/run` passes from a clean clone with an empty HOME in about 20
  minutes.
- The first full pass as far as a complete run. Run `full-1` reached GDS
  with no routing violation, and the whole `signoff run` was made on it in
  every mode at the slow, typical and fast corners. The project's own
  checks ran on its final netlist and database.

Open:
- Sign-off misses of run `full-1`, each listed in `signoff/pending`:
  functional setup at SS (-15.4 ps, 19 endpoints in the stride detector's
  update), hold of 14 synchronizer inputs in the test-mode clocking
  (-282 ps), the TAP pins and port skew in capture mode, the slew of 12 to
  14 scan-enable pins (0.325 ns against 0.32), two DRC rules at the north
  pins (9 markers), static IR drop on VSS (2.58% against 2.4%) and
  utilization (51.8% against 53%).
- RTL freeze is not declared. The functional setup miss calls for one more
  RTL change in the stride detector, and the outline for freeze is derived
  in `runs/full-1.rst` (212.22 x 106.11 um) but not yet built.

## Targets and results

Each figure names the run that gave it. Runs under `build/signoff` are
sign-off command runs, and the others are flow runs with records in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | setup WNS at SS, func: -6.9 ps placed, +0.1 ps after the tree, -15.4 ps routed and extracted | `full-1` |
| Placed timing (trial target) | WNS >= -56 ps | -6.9 ps, TNS -155.7 ps | `full-1`, `place-ift48` |
| Cells | about 50,000 | 48,897 synthesized, 50,055 placed, 56,323 after the tree | `full-1` |
| Response beats per kcycle | >= 999 | 1,000 (strided 1,000) | `mut_1` |
| East reads per kcycle | >= 499 | 500 (strided 500) | `mut_1` |
| Request to east | <= 6 cycles | 4 | `mut_1` |
| Return to response | <= 8 cycles | 6 | `mut_1` |
| MBIST through the TAP | <= 19,999 cycles | 1,311 | `mut_1` |
| Line and branch coverage | >= 90% | 100%, 100% | `mut_1` |
| Mutants caught | >= 85% | 100% (30 of 30), control 100% | `mut_1` |
| Crossings | every crossing listed | 15 of 15 | `full-1` |
| Gate-level bench | every run | 24 of 24 on the synthesized and final netlists | `full-1` |
| Equivalence | proved | 6 of 6 | `full-1` |
| Utilization | 53% +- 1 | 51.8% routed | `full-1` |
| SLVT share | <= 28% | 0.63% routed | `full-1` |
| Scan chains | 16, within one flop | 16 of 603 or 604 flops, 845 lockup latches | `full-1` |
| Global route | no overflow | no overflow | `full-1` |
| Scan shift through every chain | pass | 16 of 16 chains on the final netlist | `full-1` |
| Setup, all modes and corners | >= 0 | func and mbist -15.4 ps at SS; capture -7.26 ns (TAP pins); shift met | `full-1` |
| Hold, all modes and corners | >= 0 | func and mbist met; shift and capture -282 ps at SS (14 synchronizer inputs) | `full-1` |
| Port skew and clock slew | sign-off's bounds | met but for tdo_data in capture (0.362 ns) | `full-1` |
| Slew | Liberty's | 12 to 14 scan-enable pins at 0.325 ns against 0.32 | `full-1` |
| Static IR drop | <= 2.4% | VSS 2.58%, VDD within | `full-1` |
| Power | reported | passes its check, macros at 2.0 mW each | `full-1` |
| Routing, LVS | clean | clean | `full-1` |
| DRC | no rule beyond a stock block's | M4.W.2 and M6.W.2 at the north pins, 9 markers | `full-1` |
| Own checks on the final netlist | pass | scan, four-state, MBIST (2,070 cycles, 11 of 11 faults named), chains, SLVT pass; utilization 51.8% misses | `full-1` |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is
the sign-off of this block, and OpenROAD with ORFS and the ASAP7 platform,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout,
GNU make, Python 3 and tclsh. `make model` also needs the Murphi model
checker (`apt-get install rumur`).

## Commands

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan and scan check with its self-test, and `signoff run --early` on the placed database | about 20 min |
| `make signoff` | from a clean checkout: the flow to GDS, the chain definitions from the final database, the whole `signoff run`, then the project's own checks and their self-tests | about 5 hours at 8 threads: 4 h 35 min of flow in run `full-1` (3 h 36 min of it in detailed routing) and about 30 min of sign-off |
| `make model` | the two Murphi models | about 6 min |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `final` | one flow stage each, redone when the content of its inputs changes | |

`.ci/run` installs what it needs and calls `make -j2 ci`. A stage's
database stays in `build/flow/results/asap7/gauja_pfe/base`, and each
sign-off run writes `build/signoff/NAME/report.json`.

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
