Release 1.0.1 run
=================

Release 1.0.1 mends three faults of the top's RTL (specification, section
RTL freeze): a core reset alone now keeps complete channel blocks, the TAP
latches its update registers at the falling edge of TCK, and BIST pass and
fail settle before done. The slice's RTL did not change. Both levels were
built again from an empty build folder on 2026-12-27, in steps at several
commits, and checked stage by stage. The top's first build missed setup at
SS by 0.7 ps on one endpoint, which the ECO stage on the routed top now
repairs. The one ``make signoff`` from a clean clone that signs release
1.0.1 off, and which laid out both levels as this build did, is recorded
in ``runs/release_1_0_1_signoff.rst``.

Build
-----

The build folder was empty at 10:52 UTC. The slice was built from
synthesis to its views at 12 threads (10:52 to 12:18, beside the RTL work
and the benches), from the inputs of commit ``cd51f34``. Its synthesis now
reads only the slice's own modules, so that the top's RTL changes leave it
alone, and its stamps did not change after that commit. The top was built
at 10 threads from 12:18 to 13:40, beside the slice's sign-off run and CI.
The ECO stage's repair of the last miss (below) came from commit
``3243e87``, and every stage stamp of both levels matches that commit.

The slice came out as in release 1.0: 32,979 placed cells, setup +42.7 ps
at SS, hold +5.2 ps at FF.

The top's tree took 294 pad buffers on 256 leaves and centred the top
registers on the slices::

    [INFO FLW-0971] 294 pad buffers on 256 leaves, 48 leaf drivers made weaker, sinks from 447.0 to 469.7 ps at slow
    [INFO FLW-0967] 1 stages at the top's head, 0 at the H-tree root, head BUFx12_ASAP7_75t_L: slice registers at 435.5 ps, top registers centred at 455.2 ps

Global routing ended with no overflow and -23.4 ps of setup after repair
(release 1.0: -8.2 ps before repair, +4.9 after), detailed routing with 0
violations after 31 min. The ECO stage's SLVT swaps took setup from
-9.0 ps to -0.7 ps and then found no cell left to swap on five endpoints::

    ECO before swaps setup -9.0 ps, hold 16.2 ps (slow) 4.0 ps (fast)
    ECO setup round 3: 5 endpoints, 0 cells to SLVT
    ECO after 18 swaps setup -0.7 ps, hold 16.2 ps (slow) 4.0 ps (fast)

The top's synthesis gave 26,479 cells against 25,962 in release 1.0
(+2.0%), and the cell area grew 3.3%. The RTL changes add two registers
and a few gates, so most of the growth is synthesis and repair taking
other choices on the same logic; the growth was not traced further.

Sign-off
--------

::

    $ make NUM_CORES=4 signoff-slice      # commit 90f75d1
    SIGNOFF PASS cdd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    $ make NUM_CORES=6 signoff-top        # commit 15ab56f
    FAIL  slack        52 of 54 items passed, 271 s
            fail setup/func/SS: -0.000682 ns (at least 0), u_reduce.in_i[92]_reg/QN to u_reduce.east_i[30]_reg/D; 1 of 9552 endpoints miss, by 0.000682 ns in all
            fail setup/mbist/SS: -0.000682 ns (at least 0), u_reduce.in_i[92]_reg/QN to u_reduce.east_i[30]_reg/D; 1 of 9490 endpoints miss, by 0.000682 ns in all
    FAIL  record       15 of 16 items passed, 0 s
            fail cell_area_um2: 4606, recorded as 4460.8 (within 89.2)
    SIGNOFF FAIL cdd_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

This first run read the top before the ECO stage's resize. Every other
check passed, among them equivalence, crossings
(with the status crossing's new reason), the bench and gate-level
simulation (24 of 24, with ``core_reset`` and ``tap_rest``), coverage
(99.8% lines, 99.7% branches), mutants (27 of 30, 16 of 20), electrical,
routing, DRC, LVS and IR (1.219%). ``record`` compared the new top with
release 1.0's figures, and they were written from this run
(``scripts/record_signoff.py cdd_top``).

The top after the resize, at 8 threads beside the own checks and the
hand-off views. ``slack`` failed only on a pending row for the 0.7 ps
miss, added while the ECO was uncertain and removed since::

    $ make NUM_CORES=8 signoff-top        # commit 3243e87, 15:24 to 15:55
    FAIL  slack        54 of 55 items passed, 182 s
            fail pending/*: nothing fails under the pending row cdd_top:slack: remove the row
    PASS  mutants      2 of 2 items passed, 1594 s
    PASS  drc          3 of 3 items passed, 1770 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL cdd_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Its figures were recorded, and the release bars ran on the same build::

    $ signoff run signoff/cdd_slice.toml --release -j 4 --out build/signoff_release/cdd_slice
    SIGNOFF PASS cdd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    $ signoff run signoff/cdd_top.toml --release -j 12 --out build/signoff_release/cdd_top
    SIGNOFF PASS cdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    real    19m19.004s

The last violation
------------------

The one failing endpoint ends a carry path of about 28 gates in the
reduction's east adder, all of them SLVT after the swaps. The launching
flop is clocked at 449.9 ps and the capturing one at 392.9 ps, so 57 ps of
the top's skew lies against the path, of which 34.1 ps comes back as
reconvergence pessimism. Four more endpoints of the reduction and the
scaler stayed within 5 ps of the margin.

The ECO stage now repairs such endpoints by drive strength after its
swaps (``flow/cdd_top/eco_post.tcl``). The cell of each short path whose
next drive strength gains most takes it, if setup elsewhere gets no worse
and hold stays met, judged by the timer on the extracted wires. Only the
resized cells move, and their nets are routed again. Nine cells in three
rounds took the five endpoints to +4.5 ps on the timer::

    ECO resize round 0: _31946_ to XNOR2x1_ASAP7_75t_SL, u_reduce.east_i[30]_reg/D -0.7 to 5.9 ps
    ECO resize round 0: _31982_ to XOR2x1_ASAP7_75t_SL, u_reduce.east_i[25]_reg/D 0.9 to 5.2 ps
    ...
    ECO after 9 resized cells setup 4.5 ps, hold 16.2 ps (slow) 4.0 ps (fast)

Four tries of its detailed route:

.. list-table::
   :header-rows: 1

   * - Nets routed again
     - Outcome
   * - the resized cells' nets and those of every cell within 2 um (1,239)
     - stopped after 12 min: ``[ERROR DRT-1231] Pin est_out_rb\[4\]_reg/SE does not have access point``
   * - the same, with two free sites either side of each moved cell (1,252)
     - the same error
   * - the resized cells' own nets (28)
     - the same error
   * - those, and every net whose wire meets a pin on a gcell line (48)
     - 0 violations after 18 min 19 s at 8 threads, 21.5 GB at peak

The scan-enable net of ``est_out_rb[4]_reg`` (``net10613``) is one of the
20 nets that meet a pin on a gcell line. A router worker whose box starts
on that line takes the wire's end and the pin but none of the pin's
access points, as in the trial insertion of release 1.1
(``runs/eco_trial.rst``). The first three tries ran the ECO stage whole;
the fourth ran its last step (``eco_post.tcl``) and the steps after it on
the same database, which is what ``make`` runs given the same inputs. The
flow's final report then read +3.2 ps of setup at SS.

Own checks
----------

On the top after the resize, beside its sign-off run (from 15:24):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - pass: 8 slice chains of 691 or 692 flops, top chains 64 to 70 of 549
       or 550 and chain 71 of 155 (157 in release 1.0, since ``bist_ctrl``
       now stays off the chains with the TAP)
   * - ``make xcheck-final``
     - pass at both reset orders, 20 probes known after reset
   * - ``make slvt``
     - pass: slice 11.80%, top 13.42% of instances (9.8% in release 1.0)
   * - ``make mbist-netlist``
     - pass: 26 macros, done after 3,256 ``clk`` cycles, a fault in each seen
   * - ``make flat-timing``
     - pass in every mode: setup +3.2 ps at SS, hold +5.2 ps at FF
   * - ``make clock-insertion``
     - pass: skew 90.0 ps at SS and 70.0 ps at FF (86.8 and 61.3 in
       release 1.0), insertion at most 470.4 ps; three clock goals missed
       (``signoff/pending``, ``clock_goals``)
   * - ``make ir-maps``
     - pass: top 1.191% VDD and 1.524% VSS at 1.25 times (limit 2.25%),
       chip 1.635% and 1.973% (limit 3%); its first run failed only on
       drawing the maps, since ``matplotlib`` was not installed on this
       machine (the README lists it), and passed once it was
   * - ``make handoff``
     - ``HANDOFF PASS: cdd_slice, cdd_top at slow, typ, fast in func, shift, mbist``

The same checks ran on the top before the resize, and every one that
finished passed but ``flat-timing`` (setup -0.7 ps at SS in func and
mbist). Its drop maps were stopped when the resize was taken, before MBIST
started.

.. list-table:: The top, release 1.0 against release 1.0.1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.0.1
   * - cells at synthesis, placed
     - 25,962, 31,958
     - 26,479, 33,363
   * - setup at SS, hold at FF (sign-off)
     - +12.5 ps, +7.4 ps
     - +3.2 ps, +5.4 ps
   * - power, sign-off drop
     - 221.4 mW, 1.223%
     - 221.9 mW, 1.219%
   * - skew at SS and FF
     - 86.8 ps, 61.3 ps
     - 90.0 ps, 70.0 ps
   * - coverage, mutants
     - 99.8% and 99.7%, 27 and 16
     - 99.8% and 99.7%, 27 and 16

CI
--

A fresh clone of ``15ab56f`` passed ``.ci/run`` with ``NUM_CORES=4`` and an
empty HOME in 41 min 41 s, beside the top's build, the ECO and the
sign-off runs, and a fresh clone of ``281e74c`` (the same tree) in
33 min 50 s. The commits after it change the ECO stage, which CI does not
run, and the records. CI was not run again on them; the target check that
reads the top's settings passed on the final settings. CI now also runs ``make probes`` (every bench entry with the
RTL probes of the BIST result crossing and the instruction register).
