# Ystad-CDD

Ystad-CDD is the coordinate-descent uplink detector of a massive-MIMO
baseband node: one chip of a four-chip daisy chain that detects 32 users on
64 antennas, eight users per chip. For each resource block and symbol it
takes the residual vector from its predecessor, runs one sweep over its
users and passes the residual on. It is built in ASAP7 at 1.06 GHz, from
SystemVerilog RTL to GDS, as eight copies of one hardened antenna slice
(`cdd_slice`, one complex MAC lane) around a top spine (`cdd_top`) with 26
SRAM macros.

![The two-lane top routed with its eight slices, M4 to M7 (fourth two-lane top; the one-lane top had not finished in the release run)](doc/images/top_routed.png)

## Release 1.0

Release 1.0 is not made yet. Its run, `make NUM_CORES=14 signoff` from a
clean clone of commit `ace24d0` into an empty build folder, started at
10:12 UTC on 2026-12-26. The slice's part is finished: built from RTL to
its views in 1 h 6 min, its whole sign-off run passed every check but
`record`, whose figures were still the two-lane slice's. With the
one-lane figures recorded (`03d758d`), `signoff run signoff/cdd_slice.toml --release` on the same build says
SIGNOFF PASS cdd_slice, 27 checks passed (12 min 21 s). The top was still
building when this was written, so neither the top's sign-off, the
project's own checks, the drop maps nor the hand-off views of the release
exist yet. `runs/release_1_0.rst` records the run and the five earlier
starts that stopped on faults found on the way.

The design is therefore not signed off as a whole. The first one-lane
builds (`runs/one_lane.rst`) showed what is open: whole-chip clock skew
(178.7 ps at SS against 100, set by the top's own tree, which spans
141.2 ps), and the top's hold into a stream input (-3.8 ps at FF, fixed
in the flow since and not yet measured). Every open item with its figure
is in `signoff/pending`.


RTL freeze: the RTL is frozen at commit `c112bf2`. Three changes since,
each with its reason, are listed in the specification, section RTL freeze: two
move simulation checks behind a first reset, and the third sets
`LANES = 1`, the lane count nearer the planned size. The two-lane builds
are the earlier builds; their records stay in `runs/` (`slice_route.rst`,
`top_route.rst`, `signoff_slice.rst`, `signoff_top.rst`), and the table
below names the build of every figure.

## Targets and results

The figures come from the release 1.0 run (`runs/release_1_0.rst`) unless
the row names another run. The two-lane figures are the earlier builds'.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sweep throughput | 768 cycles a symbol | 768 (384 at two lanes by `make lanes2`) | sign-off bench, workload run |
| Setup and hold, slice | >= 0 in every mode and corner | setup +42.7 ps (SS); hold +5.2 ps (FF), +17.5 ps (SS) in every mode | `runs/release_1_0.rst` |
| Setup and hold, top | >= 0 in every mode and corner | not yet measured at one lane. The first one-lane top read setup +8.2 ps and hold +12.7 ps at SS, -3.8 ps at FF (`runs/one_lane.rst`); the fourth two-lane top +5.3 ps and +5.4 ps | `runs/release_1_0.rst` |
| Routing and DRC | no violation | slice: 0 router violations, DRC deck 0. Top: 0 router violations on the first one-lane top, deck not yet run | `runs/release_1_0.rst` |
| Electrical | Liberty's slew and load | slice pass (the start before it kept 0.403 ns on a net of 105 loads); top not yet measured at one lane | `runs/release_1_0.rst` |
| Slice cells | 25,883 planned | 26,175 at synthesis, 32,979 placed | `runs/release_1_0.rst` |
| Top cells | 26,150 planned | 25,972 at synthesis, 32,472 placed in the first one-lane top | `runs/release_1_0.rst` |
| Slice utilization | 53% placed | 54.4% of the free core at global placement (first one-lane slice), 70.6% routed | `scripts/check_targets.py` in CI, `runs/one_lane.rst` |
| Die | at most 103,000 um2, 1.4:1, channels at most 12 um | 375.84 x 268.38 um, 100,868 um2, 8.64 um channels | `scripts/check_targets.py` in CI, sign-off's `die_area_um2` goal |
| Workload power | 250 to 300 mW planned | slice 24.9 mW; the chip not yet measured at one lane (261.2 mW at two lanes) | `runs/release_1_0.rst` |
| SLVT share | at most 32% a level | slice 18.2%, top 13.1% of the synthesized netlists (CI on `ace24d0`); final netlists not yet measured | `make slvt` in CI |
| Clock insertion and skew | at most 595 ps, 100 ps | miss on the first one-lane build: insertion at most 508.9 ps at SS, skew 178.7 ps at SS and 129.5 ps at FF; each slice alone 26.3 ps (sign-off) | `make clock-insertion`, `runs/one_lane.rst` |
| Static drop, slice | 0.6% at the workload (0.75% at 1.25 times) | sign-off 0.33% at 24.9 mW; the own map not yet run at one lane (0.47% and 0.52% at 1.25 times on the two-lane slice by the same method) | sign-off `ir`, `make ir-maps` |
| Static drop, top | 1.8% at the workload (2.25% at 1.25 times) | not yet measured at one lane (two-lane top by the own map at 1.25 times: 1.76% and 1.79% on 24 bumps a rail) | sign-off `ir`, `make ir-maps` |
| Static drop, chip | 3% at 1.25 times | not yet measured at one lane (2.28% VDD, 2.31% VSS on the two-lane builds) | `make ir-maps` |
| Memory BIST | all 26 macros pass | not yet run on one-lane final netlists (pass on the two-lane ones) | `make mbist-netlist`, `runs/signoff_top.rst` |
| Coverage | 90% lines and branches | slice 100% and 100%; top 99.8% and 99.7% | sign-off `coverage` at one lane |
| Mutants | 26 of 30, 14 of 20 | slice 29 and 17; top 27 and 16 | sign-off `mutants` at one lane |
| Four-state reset | no unknown control output | RTL pass, 20 probes known at one lane; final netlists not yet run | `make xcheck`, `make xcheck-final` |
| Scan shift | every chain flushes | not yet run on one-lane final netlists; slice chains of 691 and 692 flops | `make scan-shift`, `runs/release_1_0.rst` |
| Gate-level simulation | every sign-off run passes | slice 24 of 24; top not yet run at one lane | `runs/release_1_0.rst` |
| Flat timing | no miss across both levels | not yet run at one lane (the two-lane builds missed by 4.8 ps of setup and 3.8 ps of hold) | `make flat-timing`, `runs/clock_groups_two_lane.rst` |

![The one-lane slice routed in the release run, M4 to M6](doc/images/slice_routed.png)

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, timing
  constraints and port budgets
- `doc/interface.rst`: ports and registers
- `doc/integration.rst`: the integration notes, with the pins, clocks,
  port budgets, resets, TAP and BIST, scan, power, hand-off views and open
  items
- `doc/power.rst`: the bump and grid plan and the drop maps of both levels
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each finding
- `doc/verification.rst`: the testbench, model, assertions, coverage and
  mutants

## Tools

The flow needs the tools installed on the development machine:

| tool | use |
|---|---|
| `signoff` | the project's sign-off, configured in `signoff/` (`signoff help`) |
| OpenROAD flow scripts, in the folder that `FLOW_HOME` names (with `platforms/asap7`) | floorplan to GDS, with the ASAP7 platform |
| `openroad`, `sta`, `yosys` (with its built-in `read_slang`) | synthesis, physical design, timing checks |
| `verilator`, `iverilog` | testbench, gate-level workload and four-state simulation |
| Python 3 with NumPy | reference model and scripts |
| matplotlib in `python3` | drop map and bump map pictures (`python3 -m pip install matplotlib`) |
| klayout's Python module in `python3` | GDS check of the hand-off views |
| GNU make, bash | build and CI |

## Test

    make ci

runs what CI runs on every landing (`.ci/run` installs what is missing and
calls it): the sign-off lock, design, bench, coverage and mutant checks on
both levels, the early constraint checks, the slice through global
placement and its clock-tree abstract, the floorplan and scan target check
(with the die, channels and aspect), the tests of the project's own checks
and of the hand-off check, the four-state reset check and the SLVT share.
A fresh clone of `01eab46` took 31 min 17 s at 4 threads on a machine that
was also running the release build. Build outputs go under `build/`, which
may be a link to a scratch disk.

## Sign-off

    make signoff

builds both levels from a clean checkout to GDS (the slice, its views, the
top), runs `signoff run` whole on the slice and then the top, runs the
project's own checks (`make own-checks`: scan shift, four-state reset on
the final netlists, SLVT share, flat timing, clock insertion and skew, the
drop maps, MBIST on the final netlists) and writes the hand-off views
(`make handoff`: GDS, LEF and netlist of both levels, with Liberty and SPEF
a corner and a plain SDC a mode and corner, in `build/handoff`, each checked
by loading it). It fails where any part fails. The slice's sign-off run
goes beside the top's build, and the top's beside the own checks.
No run of it has finished at one lane. The release run built the slice
from RTL to its views in 66 min at 14 threads, and the slice's whole
sign-off run then went beside the top's build.

Other targets: `make place-slice`, `make cts-slice`, `make route-slice`,
`make views-slice`, `make place-top`, `make cts-top`, `make route-top`,
`make final-top`, `make images`, `make ir-early-top`, `make power-sources`
(sign-off's bump feed points from the top's floorplan), `make lanes2` (the
workload at two lanes), and the own checks one by one: `make xcheck`,
`make xcheck-final`, `make slvt`, `make scan-shift`, `make flat-timing`,
`make clock-insertion` (`CLOCK_LEVEL=slice` measures the slice's routed
tree alone), `make ir-maps`, `make mbist-netlist`, with their tests in
`make checks-test` and `make ir-test`. `make handoff-views` writes the
hand-off views from the routed databases as they are, and
`make handoff-check` checks them (its test is
`tests/test_handoff_check.py`).

The SDCs set no `set_max_transition -clock_path`, so there is no
clock-path slew limit of the project's own to measure.
