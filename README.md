# Ystad-CDD

Ystad-CDD is the coordinate-descent uplink detector of a massive-MIMO
baseband node: one chip of a four-chip daisy chain that detects 32 users on
64 antennas, eight users per chip. For each resource block and symbol it
takes the residual vector from its predecessor, runs one sweep over its
users and passes the residual on. It is built in ASAP7 at 1.06 GHz, from
SystemVerilog RTL to GDS, as eight copies of one hardened antenna slice
(`cdd_slice`, one complex MAC lane) around a top spine (`cdd_top`) with 26
SRAM macros.

## Release 1.0.1

Release 1.0.1 mends three faults of the top's RTL (specification, section
RTL freeze). A core reset of one chip alone now keeps the complete channel
blocks, their RB numbers and the live pointer, which only a common reset
(both resets together), the BIST hold and power-up clear. The TAP latches
the instruction and BIST_CTRL at the falling edge of TCK in the Update
states, as IEEE 1149.1 requires. BIST pass and the fail bits settle a
`clk` cycle before done rises and change only after it falls. The bench
runs `core_reset` and `tap_rest` and the RTL probes of `make probes` fail
on the RTL before the mends and pass after. The slice is unchanged; the
top was laid out again from the mended RTL. ID and IDCODE stay 0x1CDD0001.

Release 1.0.1 is commit `3e95211`. `make NUM_CORES=5 signoff` ran once
from a clean clone of it into an empty build folder on 2026-12-27, from
17:16:25 UTC, and took 3 h 0 min 3 s (`runs/release_1_0_1_signoff.rst`).
It built both levels from RTL to GDS, the top's ECO stage included (the
slice in 55 min, the top in 65 min), ran the sign-off command with the
release bars on each level, and every check of the project's own passed
on the final netlists:

    signoff run signoff/cdd_slice.toml --release -j 5
    SIGNOFF PASS cdd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    signoff run signoff/cdd_top.toml --release -j 5
    SIGNOFF PASS cdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    HANDOFF PASS: cdd_slice, cdd_top at slow, typ, fast in func, shift, mbist

Release 1.0.1 is signed off at both levels. The top's last setup miss
(-0.7 ps at SS in the reduction's adder) is repaired by the ECO stage on
the routed top, which resizes nine cells and routes 48 nets again
(+3.2 ps). The run's netlists, routed databases and final DEFs are byte
for byte those of the earlier build in steps (`runs/release_1_0_1.rst`).
Three clock goals behind the skew limit stay open in `signoff/pending`.

## Release 1.1, deferred

Release 1.1 was to add the register USER_MASK as a functional ECO on the
routed top of release 1.0, and is deferred behind the mends of 1.0.1. Its
RTL and bench patches (`eco/`), the ECO's scripts (`flow/cdd_top_eco/`,
with the test of its patch derivation) and its sign-off configuration
(`signoff/cdd_top_eco.toml`) stay in the tree outside the build and CI.
They run at commit `b58eb70` (`make eco-final eco-report`, `make
signoff-top-eco`), whose first whole run is recorded in
`runs/eco_1_1.rst` and its trial insertion in `runs/eco_trial.rst`. They
do not apply to the mended RTL.

## Release 1.0

Release 1.0 is commit `0dc18bb`. `make NUM_CORES=12 signoff` ran once
from a clean clone of it into an empty build folder on 2026-12-26, from
13:45:43 UTC, and took 3 h 8 min 57 s. Both levels were built from RTL to
GDS (the slice in 65 min, the top in 51 min), and every check of the project's
own passed on the final netlists. Its sign-off runs passed every check but
`record`, whose figures were still the two-lane builds'. With the one-lane
figures recorded (`708aaee`), the release bars on the same build say:

    $ signoff run signoff/cdd_slice.toml --release -j 4 --out build/signoff_release/cdd_slice
    SIGNOFF PASS cdd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    $ signoff run signoff/cdd_top.toml --release -j 12
    SIGNOFF PASS cdd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

`runs/release_1_0.rst` records the run, the release bars and the seven
earlier starts. Release 1.0 was signed off at both levels.

RTL freeze: the RTL is frozen at commit `c112bf2`. The changes since,
each with its reason, are listed in the specification, section RTL freeze:
two move simulation checks behind a first reset, one sets `LANES = 1`, the
lane count nearer the planned size, and three are the mends of release
1.0.1. The two-lane builds
are the earlier builds; their records stay in `runs/` (`slice_route.rst`,
`top_route.rst`, `signoff_slice.rst`, `signoff_top.rst`), and the table
below names the build of every figure.

## Targets and results

Every figure comes from the release 1.0.1 sign-off run and its checks
(`runs/release_1_0_1_signoff.rst`) unless the row names another run. The
slice came out as in release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sweep throughput | 768 cycles a symbol | 768 (384 at two lanes by `make lanes2`) | sign-off bench |
| Setup and hold, slice | >= 0 in every mode and corner | setup +42.7 ps (SS); hold +5.2 ps (FF), +17.5 ps (SS) | sign-off `slack` |
| Setup and hold, top | >= 0 in every mode and corner | setup +3.2 ps (SS); hold +5.4 ps (FF), +16.0 ps (SS) | sign-off `slack` |
| Routing and DRC | no violation | 0 router violations at both levels; the DRC deck passes on the windows that sign-off drew (36 of 99 in the slice, 206 of 1,026 in the top), with the rules that stock blocks break too not judged | sign-off `routing`, `drc` |
| Electrical | Liberty's slew and load | pass at both levels | sign-off `electrical` |
| Slice cells | 25,883 planned | 26,175 at synthesis, 32,979 placed | sign-off `size` |
| Top cells | 26,150 planned | 26,479 at synthesis, 33,363 placed | sign-off `size` |
| Slice utilization | 53% placed | 54.4% of the free core at global placement (first one-lane slice), 70.6% routed | `scripts/check_targets.py` in CI, `runs/one_lane.rst` |
| Die | at most 103,000 um2, 1.4:1, channels at most 12 um | 375.84 x 268.38 um, 100,868 um2, 8.64 um channels | `scripts/check_targets.py` in CI, sign-off `goals` |
| Workload power | 250 to 300 mW planned | 221.9 mW for the chip, the slice 24.9 mW | sign-off `power` |
| SLVT share | at most 32% a level | slice 11.8%, top 13.4% of the final netlists' instances | `make slvt` |
| Clock insertion and skew | at most 595 ps, 100 ps | insertion at most 470.4 ps at SS; skew 90.0 ps at SS and 70.0 ps at FF | `make clock-insertion` |
| Static drop, slice | 0.6% at the workload (0.75% at 1.25 times) | sign-off 0.333% at 24.9 mW; 0.444% VDD and 0.449% VSS at 1.25 times, the larger of the own map and sign-off | sign-off `ir`, `make ir-maps` |
| Static drop, top | 1.8% at the workload (2.25% at 1.25 times) | sign-off 1.219% at 221.9 mW; 1.191% VDD and 1.524% VSS at 1.25 times | sign-off `ir`, `make ir-maps` |
| Static drop, chip | 3% at 1.25 times | 1.635% VDD and 1.973% VSS at 1.25 times | `make ir-maps` |
| Memory BIST | all 26 macros pass | 26 macros pass through the TAP on the final netlists, and an injected fault in each is seen | `make mbist-netlist` |
| Coverage | 90% lines and branches | slice 100% and 100%; top 99.8% and 99.7% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | slice 29 and 17; top 27 and 16 | sign-off `mutants` |
| Four-state reset | no unknown control output | RTL and final netlists pass, 20 probes known after reset | `make xcheck`, `make xcheck-final` |
| Scan shift | every chain flushes | every chain flushes: 8 slice chains of 691 or 692 flops, top chains 64 to 70 of 549 or 550 and chain 71 of 155 | `make scan-shift` |
| Gate-level simulation | every sign-off run passes | 24 of 24 at both levels | sign-off `gatesim` |
| Flat timing | no miss across both levels | every mode passes: setup +3.2 ps (SS), hold +5.2 ps (FF) | `make flat-timing` |
| Hand-off views | build and load | both levels at slow, typ and fast in func, shift and mbist, each view loaded (`HANDOFF PASS`) | `make handoff` |

![The top of release 1.0.1 routed with its eight slices, M4 to M7](doc/images/top_routed.png)

![The slice routed in the release 1.0 run, M4 to M6](doc/images/slice_routed.png)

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
and of the hand-off check, the four-state reset check, the SLVT share and
`make probes` (every bench entry with the RTL probes of the BIST result
crossing and the instruction register). A fresh clone of `7e8db9b` took
23 min 23 s with an empty HOME at the default settings on an otherwise
idle machine, and its slice placement equalled the release sign-off
run's byte for byte (`runs/release_1_0_1_signoff.rst`). Build outputs go under `build/`,
which may be a link to a scratch disk.

## Sign-off

    make signoff

builds both levels from a clean checkout to GDS (the slice, its views,
the top), runs `signoff run` whole on the slice and on the top, runs the
project's own checks (`make own-checks`: scan shift, four-state reset on
the final netlists, SLVT share, flat timing, clock insertion and skew, the
drop maps, MBIST on the final netlists) and writes the hand-off views
(`make handoff`: GDS, LEF and netlist of both levels, with Liberty and
SPEF a corner and a plain SDC a mode and corner, in `build/handoff`, each
checked by loading it). The sign-off runs take the release bars
(`--release`). It fails where any part fails.

The flow runs each level at a fixed thread count, since placement, repair
and routing come out the same at the same count and differ at another:
the slice at 12 threads, the top at 10 and the top's ECO stage at 8
(`THREADS_cdd_slice`, `THREADS_cdd_top`, `THREADS_ECO_cdd_top` in the
Makefile). `NUM_CORES` sets the threads of the sign-off runs and the own
checks. The slice's sign-off runs beside the top's build, so
`NUM_CORES=5` keeps the machine's 15 cores busy.

Other targets: `make place-slice`, `make cts-slice`, `make route-slice`,
`make views-slice`, `make place-top`, `make cts-top`, `make route-top`,
`make final-top`, `make images`, `make ir-early-top`, `make power-sources`
(sign-off's bump feed points from the top's floorplan), `make lanes2` (the
workload and `core_reset` at two lanes), `make probes`, and the own checks one by one: `make xcheck`,
`make xcheck-final`, `make slvt`, `make scan-shift`, `make flat-timing`,
`make clock-insertion` (`CLOCK_LEVEL=slice` measures the slice's routed
tree alone), `make ir-maps`, `make mbist-netlist`, with their tests in
`make checks-test` and `make ir-test`. `make handoff-views` writes the
hand-off views from the routed databases as they are, and
`make handoff-check` checks them (its test is
`tests/test_handoff_check.py`).

The SDCs set no `set_max_transition -clock_path`, so there is no
clock-path slew limit of the project's own to measure.
