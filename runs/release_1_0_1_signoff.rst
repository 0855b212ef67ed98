Release 1.0.1: the clean sign-off run
=====================================

``make signoff`` ran once from a fresh clone of commit ``3e95211`` into an
empty build folder on 2026-12-27, from 17:16:25 to 20:16:28 UTC
(3 h 0 min 3 s), with ``NUM_CORES=5``. The flow ran at its fixed thread
counts (the slice at 12 threads, the top at 10, the top's ECO stage at 8),
and the sign-off runs took the release bars. Commit ``3e95211`` builds the
same inputs as ``3243e87``, the commit of the stepwise build
(``runs/release_1_0_1.rst``); it adds the fixed thread counts, the release
bars in ``make signoff`` and documents. Nothing else ran on the machine
but CI's check of the same commit (below) in the slice's first 30 minutes.

::

    $ git clone ... && cd ... && ln -s /var/cache/cdd-release/build build   # empty folder
    $ make NUM_CORES=5 signoff
    ...
    SIGNOFF PASS cdd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    ...
    SIGNOFF PASS cdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ...
    HANDOFF PASS: cdd_slice, cdd_top at slow, typ, fast in func, shift, mbist
    MAKE SIGNOFF rc=0 elapsed=10803 s

Every part passed, and no ``OWN CHECK FAIL`` or ``SIGNOFF FAIL`` line was
printed.

Build
-----

Stage ends, from the stamps (UTC):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placement
     - Clock tree
     - Routing
     - ECO stage
     - Final
     - Views
   * - ``cdd_slice`` (12 threads)
     - 17:17:03
     - 17:21:38
     - 17:23:59
     - 18:08:19
     - 18:09:16
     - 18:10:50
     - 18:11:42
   * - ``cdd_top`` (10 threads, ECO stage 8)
     - 18:12:28
     - 18:18:07
     - 18:27:18
     - 18:54:06
     - 19:13:39
     - 19:17:07
     - 

The slice took 55 min and the top 65 min. The top's detailed route took
18 min 4 s (16.4 GB at peak). Its ECO stage swapped 18 cells to SLVT
(setup at SS from -9.0 to -0.7 ps on the timer), resized nine, and routed
48 nets again, with 0 violations after 15 min 58 s (21.7 GB at peak)::

    ECO after 18 swaps setup -0.7 ps, hold 16.2 ps (slow) 4.0 ps (fast)
    ECO after 9 resized cells setup 4.5 ps, hold 16.2 ps (slow) 4.0 ps (fast)
    ECO 9 resized cells, 48 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report read ``worst slack max 3.15`` (ps).

The run laid out both levels as the stepwise build did. Byte for byte
(``md5sum``), the two builds have the same slice netlist and routed
database, and the same top netlist, placed, clock-tree, routed and ECO'd
databases and final DEF. The SPEF and GDS files differ only in the date
that they carry (the SPEF's ``*DATE`` line was compared; the GDS files
were not compared further).

Sign-off
--------

The slice's run went beside the top's build (``build/signoff_slice.log``)::

    signoff run signoff/cdd_slice.toml --release -j 5
    PASS  mutants      2 of 2 items passed, 761 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sweep_cycles=768 synth_cells=26175 die_area_um2=9122.4 core_area_um2=9076.3 cell_area_um2=4691.2 wire_length_um=1.6125e+05 power_mw=24.904 period_ns=0.943 setup_slack_ns=0.042685 hold_slack_ns=0.005239 timed_endpoints=34390 exceptions=7 excepted_endpoints=0
    SIGNOFF PASS cdd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's went beside the own checks (``build/signoff_top.log``)::

    signoff run signoff/cdd_top.toml --release -j 5
    PASS  slack        54 of 54 items passed, 170 s
    PASS  gatesim      24 of 24 items passed, 751 s
    PASS  ir           2 of 2 items passed, 866 s
    PASS  mutants      2 of 2 items passed, 2049 s
    PASS  drc          3 of 3 items passed, 2342 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sweep_cycles=768 synth_cells=26479 die_area_um2=1.0087e+05 core_area_um2=1.0066e+05 cell_area_um2=4606.3 wire_length_um=3.8723e+05 power_mw=221.87 period_ns=0.943 setup_slack_ns=0.003151 hold_slack_ns=0.005395 timed_endpoints=29872 exceptions=34 excepted_endpoints=290 max_delays_ns=0.943
    SIGNOFF PASS cdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs' figures equal those recorded from the stepwise build, so
``record`` passed without a new record.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - ``SCAN PASS``: 8 slice chains of 691 or 692 flops; at the top 72
       chains, 64 through the slices, 64 to 70 of 549 or 550 flops and 71
       of 155
   * - ``make xcheck-final``
     - ``XCHECK PASS``: both reset orders (together, control first), 20
       probes known after reset
   * - ``make slvt``
     - ``SLVT PASS``: slice 11.80%, top 13.42% of instances (limit 32%)
   * - ``make flat-timing``
     - ``FLAT PASS`` in func, shift and mbist at SS and FF: setup +3.2 ps
       at SS, hold +5.2 ps at FF and +16.0 ps at SS
   * - ``make clock-insertion``
     - ``CLOCK PASS``: clk skew 90.0 ps at SS and 70.0 ps at FF, insertion
       427.7 to 470.4 ps at SS; ctl_clk skew 66.2 ps at SS and 39.3 ps at
       FF; the goals behind the limit miss as before (``signoff/pending``,
       ``clock_goals``: top sinks span 40.9 ps at SS, goal 30; each slice
       29.2 ps, goal 25)
   * - ``make mbist-netlist``
     - ``MBIST PASS``: 26 macros on the final netlists, done 3,256 ``clk``
       cycles after start, and the probe run with every macro faulted
       reads fail ``3ffffff``
   * - ``make ir-maps``
     - ``IR PASS`` at 1.25 times: slice 0.444% VDD and 0.449% VSS (limit
       0.75%), top 1.191% and 1.524% (limit 2.25%), chip 1.635% and 1.973%
       (limit 3%)
   * - ``make handoff``
     - ``HANDOFF PASS: cdd_slice, cdd_top at slow, typ, fast in func, shift,
       mbist``, and the views' checksums written

CI
--

A fresh clone of ``3e95211`` passed ``.ci/run`` with an empty HOME in
30 min 12 s, beside the slice's build. It ran at ``NUM_CORES=3`` with the
flow's thread counts set to 3 (``THREADS_cdd_slice=3 THREADS_cdd_top=3``)
to leave the run its cores, so its slice placement is not the one that CI
makes at the fixed counts.

A fresh clone of ``7e8db9b`` (this record's first commit) passed
``.ci/run`` with an empty HOME in 23 min 23 s at the default settings
(``NUM_CORES`` 6, the flow at its fixed counts), with the machine
otherwise idle. Its slice after global placement (``3_3_place_gp.odb``)
has the same checksum as the sign-off run's.
