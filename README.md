# Ystad-CDD

Ystad-CDD is the coordinate-descent uplink detector of a massive-MIMO
baseband node: one chip of a four-chip daisy chain that detects 32 users on
64 antennas, eight users per chip. For each resource block and symbol it
takes the residual vector from its predecessor, runs one sweep over its
users and passes the residual on. It is built in ASAP7 at 1.06 GHz, from
SystemVerilog RTL to GDS, as eight copies of one hardened antenna slice
(`cdd_slice`) around a top spine (`cdd_top`) with 26 SRAM macros.

![Top routed with the eight slices, M4 to M7](doc/images/top_routed.png)

The design is not signed off. Both levels are built to GDS by `make`: the
slice is routed clean and its whole sign-off run passed 23 checks (and
gatesim in a later run), with hold in its test modes, three port buffers
and its IR drop listed as misses. The top is routed on the slice's views
with 21 markers left on its clock trunk, setup 5.4 ps short in the
reduction, hold short in the test modes, slew on scan inputs, clock skew
over its limit and gatesim failing on an RTL assertion. Every open item,
with its figure, is in `signoff/pending`, and the runs that made the
figures are in `runs/`.

RTL freeze: the RTL is frozen at commit `c112bf2`, its last change, after
the first pass of both levels to GDS. A later RTL change needs a reason
from a report, a review or a failing test. One change since, with its
reason, is listed under "RTL freeze" in doc/spec.rst.

## Targets and results

Each figure names the run that made it; run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sweep throughput | 384 cycles a symbol | 384 (768 at `LANES = 1`) | sign-off bench, workload run; `make lanes1` |
| Setup and hold, slice | >= 0 in every mode and corner | setup +21.3 ps (SS); hold func +1.9 ps (FF), shift and mbist -25.8 ps (FF) | `runs/signoff_slice.rst` |
| Setup and hold, top | >= 0 in every mode and corner | setup -5.4 ps at SS (2 endpoints); hold -2.2 ps at FF in func, -39.0 ps (SS) and -27.5 ps (FF) in shift, -27.5 ps (FF) in mbist | `runs/signoff_top.rst` |
| Routing, slice | no violation | 0 router violations, DRC deck 0 | `runs/signoff_slice.rst` |
| Routing, top | no violation | 21 RectOnly markers on the H-tree's trunk nets | `runs/signoff_top.rst` |
| Slice cells | 24,000 planned, 72,000 ceiling | 34,491 at synthesis, 41,524 placed | `runs/signoff_slice.rst` |
| Top cells | 12,000 planned, 36,000 ceiling | 26,150 at synthesis | `runs/first_synthesis.rst` |
| Slice utilization | 53% placed | 53.1% placed, 67.4% routed | `scripts/check_targets.py`, `runs/slice_route.rst` |
| Workload power | 250 to 300 mW planned | 261.2 mW (slice 29.6 mW) | `runs/signoff_top.rst` |
| Channels between slices | at most 12 um | 8.64 um | `flow/cdd_top/die.tcl` |
| SLVT share | at most 32% a level | slice 12.1% routed, top 11.2% routed | `make slvt` |
| Clock insertion and skew | at most 595 ps, 100 ps | at most 484 ps at SS; skew 138.8 ps at SS (miss), 91.0 ps at FF | `make clock-insertion` |
| Static IR drop, slice | 0.4% at the workload (0.5% at 1.25 times) | 0.78% VDD, 0.79% VSS at 29.6 mW; own map 6.2% at 1.25 times | `runs/signoff_slice.rst`, `make ir-maps` |
| Static IR drop, top | 2.0% at the workload (2.5% at 1.25 times) | 1.46% at 261 mW; own map 2.65% VDD and 2.39% VSS at 1.25 times | `runs/signoff_top.rst`, `make ir-maps` |
| Memory BIST | all 26 macros pass | pass on both final netlists | `make mbist-netlist`, `runs/signoff_top.rst` |
| Coverage | 90% lines and branches | slice 100% and 100%; top 99.8% and 99.7% | `runs/signoff_slice.rst`, `runs/signoff_top.rst` |
| Mutants | 26 of 30, 14 of 20 | slice 29 and 17; top 27 and 17 | `doc/verification.rst` |
| Four-state reset | no unknown control output | 20 probes known on the RTL and on both final netlists | `make xcheck`, `make xcheck-final` |
| Scan shift | every chain flushes | slice's 8 chains and the top's 72 on the final netlists | `runs/gate_sims.rst`, `runs/signoff_top.rst` |
| Flat timing | no miss across both levels | setup -5.4 ps (SS); hold -27.5 ps in shift and mbist (FF) | `make flat-timing`, `runs/signoff_top.rst` |

![Routed slice, M4 to M6](doc/images/slice_routed.png)

![Top VDD drop at 1.25 times the workload](doc/images/ir_top_vdd.png)

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, timing
  constraints and port budgets
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each finding
- `doc/verification.rst`: the testbench, model, assertions, coverage and
  mutants

## Tools

The flow needs the tools installed on the development machine:

| tool | use |
|---|---|
| `signoff` | the project's sign-off, configured in `signoff/` (`signoff help`) |
| OpenROAD flow scripts at `/opt/orfs/flow` (`FLOW_HOME`) | floorplan to GDS, with the ASAP7 platform |
| `openroad`, `yosys` (with its built-in `read_slang`) | synthesis and physical design |
| `verilator`, `iverilog` | testbench and four-state simulation |
| Python 3 | reference model and scripts |
| matplotlib in `python3` | IR map pictures (`python3 -m pip install matplotlib`) |
| GNU make, bash | build and CI |

## Test

    make ci

runs what CI runs on every landing (`.ci/run` installs what is missing and
calls it): the sign-off lock, design, bench, coverage and mutant checks on
both levels, the early constraint checks, the slice through global
placement and its clock-tree abstract, the floorplan and scan target
check, the tests of the project's own checks, the four-state reset check
and the SLVT share. A fresh clone took 29 minutes at 6 threads on a loaded machine (commit
`ac4c484`). Build outputs go under
`build/`, which may be a link to a scratch disk.

## Sign-off

    make signoff

builds both levels from a clean checkout to GDS (the slice, its views, the
top), runs `signoff run` whole on the slice and then the top, runs the
project's own checks (`make own-checks`: scan shift, four-state reset on
the final netlists, SLVT share, flat timing, clock insertion, IR maps,
MBIST on the final netlists) and writes the hand-off views (`make handoff`:
GDS, LEF, Liberty a corner, netlist, SPEF and SDC of both levels in
`build/handoff`). It fails where any part fails. It has not yet run in one
piece from a clean checkout; the stages that make it took, at 8 to 10
threads, about 75 minutes for the slice to its views (49 in detailed
routing), about 80 for the top from its floorplan (46 in detailed routing), 19
minutes for the slice's sign-off run and 36 for the top's, and about 30
for the own checks run side by side (the top's scan shift alone takes 27),
so a whole run takes about four hours.

The SDCs set no `set_max_transition -clock_path`, so there is no
clock-path slew limit of the project's own to measure.

Other targets: `make place-slice`, `make cts-slice`, `make route-slice`,
`make views-slice`, `make place-top`, `make cts-top`, `make route-top`,
`make final-top`, `make images`, `make ir-early-top`, `make lanes1`, and
the own checks one by one: `make xcheck`, `make xcheck-final`, `make slvt`,
`make scan-shift`, `make flat-timing`, `make clock-insertion`,
`make ir-maps`, `make mbist-netlist`, with their tests in
`make checks-test` and `make ir-test`.
