Top clock tree: branches on their loads, padding and calibrated centring
=========================================================================

Whole-chip skew missed on both earlier one-lane tops: 178.7 ps at SS on the
first one-lane build and 135.7 ps at SS (95.6 ps at FF) on the top of the
release run of ``ace24d0``, against 100 ps. The slices and the H-tree were
already in line (each slice within 36 ps, the H-tree's leaves within 2.7
ps), so the spread came from the top's own tree and from where it sat
against the slices. This is the third attempt on the top's tree. The first
two were the fourth two-lane top (``runs/top_clock_skew.rst``) and the first
one-lane build (``runs/one_lane.rst``).

Causes
------

We timed the top alone (``openroad``, SS Liberty, the slice's slow view, the
top's SPEF, no derates) on the first one-lane build's final database and
listed the arrival at every clock buffer of ``clk_top_0``. The script only
prints and is not committed.

- The tree builder lays its branch points on an even grid over the top's
  registers, but the stream buffers crowd the east end of the spine. The
  level-5 buffers ``clkbuf_5_29`` and ``clkbuf_5_30`` (x = 272 to 275 um)
  drove 15 and 17 leaf buffers 50 to 100 um further east, and the repair
  buffer that ``-repair_clock_nets`` put midway on ``clkbuf_5_31``'s net fed
  23 more. Those three nets' wires alone took 43.4 to 47.7 ps once routed.
  About 650 registers came 40 to 75 ps after the rest (leaf drivers 394.9
  to 485.3 ps, 85% of the sinks within 390 to 430 ps).
- The estimate memory's two clock pins (25 fF each in its Liberty) shared
  one BUFx12: 66.7 ps of slew and 72 ps through that buffer, 18 ps after the
  latest register leaf.
- The centring stage works on placement estimates. On the release run's
  top it aimed the top 21.8 ps ahead of the slices (slices 468.4 ps, top
  446.6 ps on estimates), and the routed top came 54.0 ps ahead (top
  registers' mean 425.4 ps against the slices' 479.4 ps late at SS).

Changes
-------

All in ``flow/cdd_top/clock_balance.tcl`` and ``clock_arrivals.tcl``, after
the tree builder:

- Every inner buffer of the top's tree whose loads' centroid lies more than
  20 um away moves onto that centroid, deepest first, with the builder's
  dummy loads on its net.
- Each memory clock pin takes a ``BUFx16f`` of its own.
- A branch whose every leaf is more than 25 ps after the median leaf is fed
  from its parent's input (two branches on the trial: the leaves in the
  channel between the west slices and one leaf at the south edge).
- The leaves are padded into a 20 ps window of the latest, as in the slice.
- The centring stages are followed by a trim of the head buffer's size
  (``BUFx4`` to ``BUFx16f``), so the top lands within about 3 ps of its aim.
- ``CLOCK_CENTRE_OFFSET`` aims the top 20 ps behind the slices on estimates,
  from the trial below.

Trial on the release run's placement
------------------------------------

A copy of the ``ace24d0`` release build, restarted at the clock tree with
the first three changes and the old aim (18 ps ahead), at 5 threads, routed
with 0 violations. ``make clock-insertion`` on its final netlists and SPEFs:

.. code-block:: text

   [INFO FLW-0969] 20 branch buffers moved onto their loads
   [INFO FLW-0959] 2 late branches fed one level higher
   [INFO FLW-0970] 359 clock leaves, sinks from 430.5 to 465.5 ps at slow before padding
   [INFO FLW-0971] 180 pad buffers on 180 leaves, 160 leaf drivers made weaker, sinks from 438.6 to 464.9 ps at slow
   [INFO FLW-0967] 0 stages at the top's head, 0 at the H-tree root: slice registers at 436.3 ps, top registers centred at 424.2 ps
   CLOCK clk ss: skew 104.7 ps, 113.9 ps before the shared trunk to clk_entry_2/Y is credited
   GOAL clk ss: top sinks span 28.7 ps (registers and memory clock pins), goal 30 ps: PASS
   GOAL clk ss: top sinks' mean 411.9 ps, slice registers' mean 444.0 ps, 32.1 ps apart, goal 10 ps: MISS
   CLOCK clk ff: skew 78.3 ps, 84.5 ps before the shared trunk to clk_entry_2/Y is credited

.. list-table:: clk at SS, late arrivals (ps), ``make clock-insertion``
   :header-rows: 1

   * - Build
     - Top sinks
     - Top mean against slices
     - Slice registers
     - Skew SS
     - Skew FF
   * - first one-lane build
     - 365.5 to 508.9
     - 57.4 ahead
     - 457.2 to 493.3
     - 178.7
     - 129.5
   * - release run of ``ace24d0``
     - 403.4 to 471.5
     - 54.0 ahead
     - 462.7 to 498.7
     - 135.7
     - 95.6
   * - trial, branch moves and padding
     - 398.4 to 427.1
     - 32.1 ahead
     - 428.0 to 462.5
     - 104.7
     - 78.3

The top's own spread is now within its 30 ps goal, and what misses is the
offset. Estimates put the top 12.1 ps ahead and routing 32.1 ps, the same
at FF (33.2 ps). So the aim moved from 18 ps ahead to 20 ps behind. With
the top centred, the slices' own spread and the derates remain: their
latest late arrival (462.5 ps) less their earliest early one (367.2 ps),
less the 9.2 ps of shared trunk, gives 86.1 ps.

A second trial at the clock-tree stage, with the head trim and the new aim,
put the top 22.6 ps behind the slices on estimates (one stage at the head,
head ``BUFx4``).

Release run
-----------

The release run of ``0dc18bb`` built the same tree as the second trial (the
same log lines) and passed ``make clock-insertion`` at both corners:

.. code-block:: text

   CLOCK clk ss: 48155 sinks, insertion 426.8 to 462.4 ps late, 366.3 ps early minimum
   CLOCK clk ss: skew 86.8 ps, 96.0 ps before the shared trunk to clk_entry_2/Y is credited
   GOAL clk ss: top sinks span 34.0 ps (registers and memory clock pins), goal 30 ps: MISS
   GOAL clk ss: top sinks' mean 448.3 ps, slice registers' mean 442.8 ps, 5.6 ps apart, goal 10 ps: PASS
   CLOCK clk ff: 48155 sinks, insertion 263.7 to 299.2 ps late, 231.7 ps early minimum
   CLOCK clk ff: skew 61.3 ps, 67.5 ps before the shared trunk to clk_entry_2/Y is credited
   GOAL clk ff: top sinks span 20.4 ps (registers and memory clock pins), goal 30 ps: PASS
   GOAL clk ff: top sinks' mean 273.1 ps, slice registers' mean 286.8 ps, 13.7 ps apart, goal 10 ps: MISS

.. list-table:: Release run, clk late arrivals by group (ps)
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - slice registers (44,264)
     - 426.8 to 461.0
     - 274.0 to 299.2
   * - top registers (3,856)
     - 428.4 to 462.4
     - 263.7 to 284.0
   * - top memory clock pins (3)
     - 454.4 to 460.3
     - 275.4 to 277.8
   * - H-tree leaf outputs (4)
     - 166.1 to 168.3
     - 117.0 to 118.8

Flat timing passed in every mode at both corners (setup +12.5 ps at SS,
hold +5.2 ps at FF), where the run of ``ace24d0`` had missed setup by
23.5 ps at SS on 64 endpoints.

Three goals stay missed, by 3.7 to 4.2 ps, and are listed in
``signoff/pending``. The top's spread grew from 28.7 ps on the first trial
to 34.0 ps. The two differ in the head's stage and size and in the aim, and
the growth was not traced further. At FF the top lands 13.7
ps ahead of the slices while it is 5.6 ps behind at SS, so the padded top
tree and the slices' trees do not scale alike between the corners. The
slices were not touched.

The slices' own spread stays over its 25 ps goal (29.2 ps a slice with the
memories, at SS, on the trial). The slice's padding window (16 ps on
estimates) was not changed, since the slice had already passed sign-off in
the release run and any change to it rebuilds and re-signs both levels.
