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

The picture is the final GDS of run `full-2` (212.2 x 106.1 um, M1 to M9,
with the 11 register files in the north and south rows), drawn by
`scripts/layout_image.py`. The kit's register-file views have no layout of
their own, so only their pins and the grid over them show.

## Status

The block is **not signed off**. RTL freeze is declared at commit 2ebc0a5,
and the outline is fixed at a die of 212.22 x 106.11 um (377 rows).

RTL freeze. The last RTL change registers the stride detector's training
request ahead of the stream match, because the functional setup of run
`full-1` missed by 15.4 ps at SS on the path from the ingress head through
the match into the training register (sign-off run `full-1`,
`slack:setup/func`). The bench, coverage and mutation figures did not move
(run `fn2`). The outline was sized from the routed area of run `full-1`
(11,242 um2 with the macros) at 53% and 2:1 (`runs/full-1.rst`, section 6)
and is fixed in `flow/outline.tcl`. Any later RTL change needs a reason from
a report, a review or a failing test.

Closed:
- Trial netlist. All units and the 11 macros at full size, with IFT_ENTRIES
  set to 48 from the cell count. The bench passes on the RTL, with 100% line
  and branch coverage and 30 of 30 mutants caught (run `fn2`).
- CI. `.ci/run` passes from a clean clone with an empty HOME in 17 minutes
  on 15 cores (trial of commit 0fd7a6d), and in 26 minutes on three (trial
  of commit 718ca1f).
- The first full pass. Run `full-1` reached GDS with no routing violation,
  and the whole `signoff run` was made on it in every mode at the slow,
  typical and fast corners, with the project's own checks on its final
  netlist and database. Its misses led to the changes of run `full-2`
  (`runs/full-2.rst`).
- The pass on the frozen RTL. Run `full-2` reached GDS in 3 h 52 min at 12
  threads, and the whole `signoff run` on it (run `full-2`) closed the
  test-mode hold, the capture-mode TAP pins, port skew, slew, both DRC rules,
  the VSS drop and utilization of run `full-1`. 23 groups pass, and the
  project's own checks all pass.

Open (the two setup misses stand in `signoff/pending`):
- Functional and MBIST setup at SS: -5.9 ps at one endpoint, the stride
  detector's match into `u_stride.update_last[11]` (run `full-2`). The
  flow repaired it to +20 ps at global routing and detailed routing took
  26 ps. It is to be closed by an ECO stage on the routed database, which
  is not written yet.
- Capture-mode setup at SS: -7.8 ps from `scan_in[0]` to the scan input of
  the falling-edge `tdo_data` flop at the head of chain 0, a path that
  `scan_en` at 0 leaves unused in capture (run `full-2`).
- The `test=reset` run keeps the flit layer's credit rule and sends none of
  the old beats, so old and new beats of one tag meet only in the run with
  `+flit_rule_off`, which is made by hand and must fail (Gauja-PFE Models,
  section 5.1).

## Targets and results

Each figure names the run that gave it. Runs under `build/signoff` are
sign-off command runs, and the others are flow runs with records in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) | setup WNS at SS, func: -11.4 ps placed, +19.5 ps after the tree, +20.1 ps after global-route repair, -5.9 ps routed and extracted | `full-2` |
| Placed timing (trial target) | WNS >= -56 ps | -11.4 ps, TNS -147.2 ps | `full-2` |
| Cells | about 50,000 | 48,204 synthesized, 49,678 placed, 55,290 after the tree, 56,198 final | `full-2` |
| Response beats per kcycle | >= 999 | 1,000 (strided 1,000) | `fn2`, `full-2` |
| East reads per kcycle | >= 499 | 500 (strided 500) | `fn2`, `full-2` |
| Request to east | <= 6 cycles | 4 | `fn2`, `full-2` |
| Return to response | <= 8 cycles | 6 | `fn2`, `full-2` |
| MBIST through the TAP | <= 19,999 cycles | 1,311 | `fn2`, `full-2` |
| Line and branch coverage | >= 90% | 100%, 100% | `fn2`, `full-2` |
| Mutants caught | >= 85% | 100% (30 of 30), control 100% | `fn2`, `full-2` |
| Crossings | every crossing listed | 15 of 15 | `full-2` |
| Gate-level bench | every run | 24 of 24 on the synthesized and final netlists | `full-2` |
| Equivalence | proved | 6 of 6 | `full-2` |
| Utilization | 53% +- 1 | 52.94% routed | `full-2` |
| SLVT share | <= 28% | 0.94% routed | `full-2` |
| Scan chains | 16, within one flop | 16 of 605 or 606 flops, 816 lockup latches | `full-2` |
| Global route | no overflow | no overflow | `full-2` |
| Scan shift through every chain | pass | 16 of 16 chains on the final netlist | `full-2` |
| Setup, all modes and corners | >= 0 | func and mbist -5.9 ps at SS (1 endpoint); capture -7.8 ps at SS (scan_in[0] to the chain-0 head); shift, TT and FF met | `full-2` |
| Hold, all modes and corners | >= 0 | met, worst +7.8 ps (capture, FF) | `full-2` |
| Port skew and clock slew | sign-off's bounds | met: port skew 23 ps, clock-pin slew 51.0 ps at TT | `full-2` |
| Slew, capacitance | Liberty's | met | `full-2` |
| Static IR drop | <= 2.4% | VSS 1.83%, VDD 1.75% | `full-2` |
| Power | reported | 41.2 mW, macros at 2.0 mW each | `full-2` |
| Routing, LVS | clean | clean | `full-2` |
| DRC | no rule beyond a stock block's | met, 0 judged markers on 49 windows | `full-2` |
| Own checks on the final netlist | pass | scan, four-state, MBIST (2,070 cycles, 11 of 11 faults named), chains, utilization, SLVT pass | `full-2` |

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
| `make signoff` | from a clean checkout: the flow to GDS, the chain definitions from the final database, the whole `signoff run`, then the project's own checks and their self-tests | about 4 h 30 min: in run `full-2`, 3 h 52 min of flow at 12 threads (`NUM_CORES=12 FLOW_CPUS=0-11`, 2 h 49 min of it in detailed routing) and 37 min of sign-off; run `full-1` took 4 h 35 min of flow at the default 8 threads |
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
