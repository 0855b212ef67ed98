Release 1.0 run
===============

``make NUM_CORES=12 signoff`` ran once from a clean clone of commit
``0dc18bb`` into an empty build folder on 2026-12-26, started at 13:45:43
UTC. It built the slice from synthesis to its views, ran sign-off on the
slice beside the top's build, built the top on the slice's views, ran
sign-off on the top beside the project's own checks, and then the drop maps
and the hand-off views. It ended after 3 h 8 min 57 s (11,337 s) with
status 2, because the top's sign-off run failed ``record`` and nothing
else. Every own check and the hand-off views passed::

    SIGNOFF FAIL cdd_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
    HANDOFF PASS: cdd_slice, cdd_top at slow, typ, fast in func, shift, mbist

Seven earlier starts of the release run did not give the release. Five
were stopped before the top, each on a fault that the development builds
or the release's own slice found (``runs/one_lane.rst``). The sixth and
seventh reached sign-off.

.. list-table::
   :header-rows: 1

   * - Commit
     - Ended at
     - Cause
   * - ``1a4160e``
     - slice synthesis, stopped
     - the first one-lane slice missed hold by 1.8 ps at FF into the
       residual memory
   * - ``bedfcbd``
     - slice placement, stopped
     - the centring on the global routes crashed the development top's
       router (signal 11)
   * - ``b320d77``
     - slice placement, stopped
     - the same centring stopped with ``EST-0104``; it was dropped
   * - ``4115e88``
     - slice clock tree, failed
     - 10 ps more hold uncertainty on every memory clock pin ran hold
       repair out of buffers (``RSZ-0060`` after 5,786)
   * - ``fb3dbf1``
     - slice detailed routing, stopped
     - the development top missed hold by 3.8 ps at FF on a stream input
   * - ``aa95be4``
     - slice sign-off, failed
     - 1,146 supply pins of the clock pads on no net (``grid``, ``ir``),
       and a ``BUFx10`` with 105 loads at 0.403 ns of slew against 0.32
       (``electrical``)
   * - ``ace24d0``
     - own checks, failed
     - whole-chip skew 135.7 ps at SS, and flat setup -23.5 ps at SS on
       64 endpoints, both from the top's clock arriving 54 ps ahead of the
       slices (``runs/top_clock_balance.rst``)

The run of ``ace24d0`` was cut by the end of a session in the top's
detailed routing. ``make signoff`` was started again in the same clone and
build folder, went on from the saved stage databases and finished. Its
slice passed sign-off with its release bars and its top passed every
sign-off check but ``record``. The own checks passed scan shift, four-state
reset, SLVT share, MBIST, the drop maps and the hand-off views, and failed
clock skew and flat timing:

::

    CLOCK clk ss: skew 135.7 ps, 145.0 ps before the shared trunk to clk_entry_2/Y is credited
    GOAL clk ss: top sinks' mean 425.4 ps, slice registers' mean 479.4 ps, 54.0 ps apart, goal 10 ps: MISS
    FLAT func ss setup WNS -23.5 ps TNS -2438.6 ps
    IR PASS: chip VSS 1.978% (slice 0.449% + top 1.530%), limit 3.000%
    HANDOFF PASS: cdd_slice, cdd_top at slow, typ, fast in func, shift, mbist

``0dc18bb`` changes only the top's clock tree (``runs/top_clock_balance.rst``).

Slice
-----

The slice went from synthesis to its views in 65 min at 12 threads (views
at 14:50:45). Its inputs are those of ``ace24d0``, and it came out the same:
the same padding, slack, power and figures in ``runs/signoff.csv``.

::

    [INFO FLW-0970] 613 clock leaves, sinks from 265.8 to 320.0 ps at slow before padding
    [INFO FLW-0971] 537 pad buffers on 526 leaves, 139 leaf drivers made weaker, sinks from 300.9 to 321.6 ps at slow
    SIGNOFF PASS cdd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Top
---

The top took 51 min from synthesis to its final database (14:50:45 to
15:41:25). Its clock tree moved 20 branch buffers onto their loads, fed two
late branches one level higher, padded 180 leaves and centred the top with
one stage at its head and a ``BUFx4`` head::

    [INFO FLW-0971] 180 pad buffers on 180 leaves, 160 leaf drivers made weaker, sinks from 438.6 to 464.9 ps at slow
    [INFO FLW-0967] 1 stages at the top's head, 0 at the H-tree root, head BUFx4_ASAP7_75t_L: slice registers at 435.6 ps, top registers centred at 458.2 ps

Global routing ended with 0 overflow and +4.9 ps of setup after repair,
detailed routing with 0 violations, and the flow's final report with
+12.5 ps of setup at SS. The ECO stage swapped nothing::

    ECO after 0 swaps setup 12.5 ps, hold 10.5 ps (slow) -4.7 ps (fast)

The ECO's fast hold figure is read with the flow's own extra margins (12 ps
of uncertainty at the slices' inputs and 15 ps on the stream inputs), which
sign-off does not apply. Sign-off reads +7.4 ps.

The whole sign-off run of the top, beside the own checks::

    SIGNOFF FAIL cdd_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
    fail bench_sweep_cycles: 768, recorded as 384 (within 7.68)
    fail power_mw: 221.43, recorded as 261.2 (within 5.22)

``record`` compared the one-lane top with the two-lane figures. The figures
were recorded (commit ``708aaee``) and the release bars run on the same
build, the top's in its default folder and the slice's in a folder of its
own:

::

    $ signoff run signoff/cdd_slice.toml --release -j 4 --out build/signoff_release/cdd_slice
    SIGNOFF PASS cdd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    real    18m32.106s

    $ signoff run signoff/cdd_top.toml --release -j 12
    SIGNOFF PASS cdd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    real    22m10.932s

The top's release run started while ``make signoff`` was still running its
drop maps, and it empties ``build/signoff/cdd_top`` first. So ``make
ir-maps`` took sign-off's drop and power from the release run's report of
the same build, not from the report of the make run.

``lock`` is not applicable in the release clone, which has no copy of the
locked limits beside it. CI compares the lock on every landing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack at SS
     - +42.7 ps
     - +12.5 ps
   * - hold slack at FF / SS
     - +5.2 ps / +17.5 ps
     - +7.4 ps / +23.8 ps
   * - workload power
     - 24.9 mW
     - 221.4 mW, the chip with eight slices
   * - static drop at the workload (sign-off)
     - 0.333% (limit 0.6%)
     - 1.223% (limit 1.8%)
   * - cells at synthesis, placed
     - 26,175, 32,979
     - 25,962, 31,958
   * - die
     - 85.32 x 106.92 um
     - 375.84 x 268.38 um, 100,868 um2
   * - router violations, judged deck markers
     - 0, 0 (deck on 36 of 99 windows)
     - 0, 0 (deck on 206 of 1,026 windows)
   * - gate-level simulation
     - 24 of 24
     - 24 of 24

Own checks
----------

Every check of the project's own passed on the final netlists, SPEFs and
databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - ``SCAN PASS`` at both levels: 8 slice chains of 691 or 692 flops, top
       chains 64 to 70 of 549 or 550 and chain 71 of 157, 72 chains through
       the chip
   * - ``make xcheck-final``
     - ``XCHECK PASS``, 20 probes known after reset in both reset orders
   * - ``make slvt``
     - slice 11.80%, top 9.84% of instances (limit 32%)
   * - ``make flat-timing``
     - pass in func, shift and mbist at SS and FF: setup +12.5 ps at SS,
       hold +5.2 ps at FF
   * - ``make clock-insertion``
     - ``CLOCK PASS`` at SS and FF: skew 86.8 ps and 61.3 ps, insertion at
       most 462.4 ps and 299.2 ps (``runs/top_clock_balance.rst``)
   * - ``make mbist-netlist``
     - ``MBIST PASS``: 26 macros, done 3,256 cycles after start, and every
       macro's injected fault seen
   * - ``make ir-maps``
     - ``IR PASS``: slice 0.444% VDD and 0.449% VSS (limit 0.75%), top
       1.192% and 1.529% (limit 2.25%), chip 1.636% and 1.978% (limit 3%),
       at 1.25 times the workload

The drop maps' lines::

    IR PASS: cdd_slice VDD 0.444% (own map 0.444% at (10.746, 86.4), sign-off 0.416%), limit 0.750%
    IR PASS: cdd_slice VSS 0.449% (own map 0.449% at (31.644, 28.89), sign-off 0.404%), limit 0.750%
    IR PASS: cdd_top VDD 1.192% (own map 1.155% at (351.508, 134.4), sign-off 1.192%), limit 2.250%
    IR PASS: cdd_top VSS 1.529% (own map 1.474% at (351.508, 134.016), sign-off 1.529%), limit 2.250%
    IR PASS: chip VDD 1.636% (slice 0.444% + top 1.192%), limit 3.000%
    IR PASS: chip VSS 1.978% (slice 0.449% + top 1.529%), limit 3.000%

``make clock-insertion`` also prints the review's clock goals. Three miss
by 3.7 to 4.2 ps and stand in ``signoff/pending``: the top's sinks span
34.0 ps at SS (goal 30), the top sits 13.7 ps ahead of the slices at FF
(goal 10), and each slice spans 29.2 ps at SS (goal 25).

What was not run
----------------

Insertion and skew at TT, and timing with the chip's own drivers and loads
at the ports, are not checked. The memories' timing and power are the
kit's estimates.

CI
--

``.ci/run`` passed on a fresh clone of ``0dc18bb`` in 2,072 s with
``NUM_CORES=3``, beside the release build, and on a fresh clone of
``c4243fd`` (the release commit with its records and notes) in 1,435 s at
the default six threads on an otherwise idle machine.
