Top on the routed slice: clock tree and routing
===============================================

The top was floorplanned and placed again on the routed slice's views
(``make place-top``), then taken through its clock tree and routing with
``make final-top`` at 8 and then 10 threads.

Clock tree
----------

The H-tree script of ``top_clock_tree.rst`` ran in the flow. With the
routed slice's Liberty, which carries no driving cell on its clock, the
slice's internal insertion is lower than the clock-tree abstract's, so
the balance target fell from 536 ps to 448 ps::

    [INFO FLW-0963] clk_top_head_0: 474.8 ps before, 474.8 ps after 0 delay buffers
    [INFO FLW-0963] clk_top_head_1: 445.8 ps before, 445.8 ps after 0 delay buffers
    [INFO FLW-0963] clk_top_head_2: 391.2 ps before, 440.2 ps after 2 delay buffers
    [INFO FLW-0963] clk_top_head_3: 381.9 ps before, 454.8 ps after 3 delay buffers
    [INFO FLW-0964] slice pins at 213.6 ps, slice registers at 448.0 ps

Branches 0 and 1 were already later than the target and cannot be made
earlier by delay buffers. After the tree, repair left setup at -21.0 ps
(4 endpoints, ``u_reduce.west_q[27]``) and added 1,449 hold buffers.

Global routing
--------------

Global routing had no overflow (M2 21.7%, M3 13.4%, M4 27.3%, M5 10.2%,
M6 15.1%, M7 1.0%), so the 37% of tiles that the placement estimate showed
over the slices did not materialise. Repair left setup at -34.3 ps, TNS
-120.4 ps on 8 endpoints, all in the reduction::

    Startpoint: u_reduce.in_q[1]_reg
    Endpoint: u_reduce.west_q[29]_reg
                          489.0  489.0   clock network delay (propagated)
                          391.9 1334.9   clock network delay (propagated)
                                -35.3   slack (VIOLATED)

The launch register's clock arrives 97 ps after the capture register's.
The four register branches are built by the tree builder separately, each
from its own tap, and only their means are balanced, so registers of one
unit on two branches see the spread of both trees. A single tap for all top
registers, or useful skew on the reduction's capture registers, is the
next step.

Detailed routing
----------------

The first detailed route stalled at 27 ``RectOnly`` markers on M4 and M5
from its ninth iteration on, all on ``clk_slice_column_*`` at the slices'
M5 clock pins, where the trunk's double-width rule met the narrow pin. It
was stopped. A hook before global routing now gives the four leaf nets the
default rule, and detailed routing stops after 20 iterations.

The second route (46 min at 10 threads) went 9,387, 936, 516, 53, 30 and
23 violations and then held between 18 and 25 to its 20th iteration. It
ended with 21 markers, all ``RectOnly`` on the other trunk nets with the
double-width rule (``clk_top_feed_3`` 9, ``clk_htree_1_1`` 6,
``clk_htree`` 6), at the buffers' pins. The rule must come off every
trunk net, not only the leaves. That was not done in this pass.

Final
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold (ps)
     - Time
   * - clock tree and repair
     - -21.0
     - -57.4
     - met at the 10 ps margin
     - 5 min 45 s
   * - global route and repair
     - -34.3 (estimated)
     - -120.4
     - met
     - 7 min 22 s
   * - detailed route, extracted (ECO stage)
     - -5.4
     - -9.5
     - +17.5 at SS, -3.0 at FF
     - 46 min 6 s
   * - final report
     - -5.4
     - -9.5
     - -3.0
     - 4 min

The final top has 42,365 instances besides fill (42,355 cells and 10
macros), 79.1% of the core with the slices counted as placed area, and
the final report's estimate of 142 mW at its default activity.

Second routed top
-----------------

The top was built again from synthesis on the slice's second build
(``make NUM_CORES=8 final-top``), with the flow SDC free of every case
analysis, scan port buffers, repair 20% inside the slew and capacitance
limits, one register tree fed beside the H-tree root, the trunk on the
default routing rule, and memory clock pins only on register leaves. A
first try kept a memory pin on a dummy-load net two levels up the tree: its
load put 92 ps of skew into the scaler (-7.3 ps after the tree, traced on a
copy), and the run was stopped and built again from the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold
     - Result
     - Time
   * - clock tree and repair
     - -3.1
     - met at the 10 ps margin, 1,428 hold buffers
     - 4,139 sinks, depth 7 to 8, one delay buffer at the head
     - 4 min 4 s
   * - global route and repair
     - -17.0 (estimated, 6 endpoints)
     - 296 hold buffers
     - 0 overflow
     - 9 min 12 s
   * - detailed route
     -
     -
     - 9,322 violations after iteration 0, then 743, 442, 9, 0
     - 21 min 28 s
   * - extracted (ECO stage)
     - -0.1
     - +20.4 ps at SS, -0.5 ps at FF
     -
     - 2 min
   * - SLVT swaps (ECO stage)
     - +7.7
     - unchanged
     - 6 cells on ``u_scaler.mantissa_q_n[1]_reg`` to ``low_q[40]``
     - 1 min
   * - final report
     - +7.7
     - -0.5 at FF
     - 97,256 um2 with the slices, 79% of the core
     - 3 min 30 s

The detailed route left no violation, against 21 markers on the trunk's
double-width nets in the first routed top. The hold repair of the ECO stage
(38 delay cells for the -0.5 ps) was tried three times: each time detailed
routing stopped with ``DRT-1231`` on ``u_scaler.top_i[7]_reg/SE``, also with
the nets of every cell within 2 um of a new one rerouted and with two free
sites beside each new cell. Repair is off until the cause is found, and the
-0.5 ps stays open.

Third build
-----------

The top was built again on the third slice (``make NUM_CORES=7 signoff``,
started 2026-12-26 01:04 UTC), with repair aiming 40% inside the slew limit
(20% before) and a clock buffer of its own for any register clock pin more
than 50 um from its driver. The first try stopped in the clock tree step
with ``ODB-0372``: the far-sink pass took the slices' clock pins on the
H-tree's dont_touch nets for registers. It now skips blocks and dont_touch
nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold
     - Other
     - Time (7 threads)
   * - synthesis to detailed placement
     -
     -
     - repair found 368 slew misses at the 40% margin and inserted 192
       buffers; 96,975 um2 with the slices, 79%
     - 7 min
   * - clock tree and repair
     -
     - 1,452 hold buffers
     - far-sink buffers on ``tdo_reg`` (57.9 um) and
       ``u_scaler.valid_2_reg`` (50.4 um); head at 449.1 ps against the
       slices' registers at 444.8 ps, so no delay buffer
     - 4 min 0 s
   * - global route and repair
     - -4.4 (TNS -7.8)
     - 267 hold buffers
     - 0 overflow (M2 24.8%, M4 25.8%, M6 13.6%, M7 0.3%); 365 slew
       buffers in 346 nets
     - 8 min 57 s
   * - detailed route
     -
     -
     - 9,312 violations after iteration 0, then 827, 385, 4, 2, 0
     - 24 min 25 s
   * - extracted (ECO stage)
     - +19.4
     - +22.2 ps at SS, +0.7 ps at FF
     - no SLVT swap needed
     - 1 min
   * - final report
     - +19.4
     - +2.9 (flow's figure)
     - 97,340 um2 with the slices, 79% of the core; 43,033 instances
     - 3 min 25 s

The reset synchronizer's first stage was not a far sink this time. Sign-off's
run on this top is in ``signoff_top.rst``.

Fourth build of the top
-----------------------

Sign-off's first run on the third top left two open items (``signoff_top.rst``):
clock-pin slew of 78.0 ps at TT on the leaf that also clocked the estimate
memory, and slew up to 330.2 ps at five port buffers at the ends of 125 um
runs on M5 in the channels between slices. The top was built again on the
same slice, in a clone of commit ``5dcd4f2`` with its own build folder and a
copy of the slice's build (``make NUM_CORES=6 final-top``, 2026-12-26 02:12
to 03:03 UTC), with each spine memory on a clock buffer of its own and repair
aiming 50% inside the slew limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold
     - Other
     - Time (6 threads)
   * - synthesis to detailed placement
     -
     -
     - repair found 766 slew misses at the 50% margin and inserted 734
       buffers; 97,062 um2 with the slices, 79%
     - 6 min
   * - clock tree and repair
     -
     - 1,427 hold buffers
     - ``clk_memory_0`` for ``u_norm_mem`` and ``clk_memory_1`` for both
       clock pins of ``u_est_mem``; far-sink buffer on ``tdo_reg`` (57.4
       um); head at 455.5 ps against the slices' registers at 444.8 ps, no
       delay buffer
     - 3 min 49 s
   * - global route and repair
     - -13.5 (one endpoint)
     - 170 hold buffers
     - 0 overflow (M2 25.1%, M4 25.6%, M6 13.5%, M7 0.1%); 579 slew buffers
       in 603 nets
     - 9 min 9 s
   * - detailed route
     -
     -
     - 9,404 violations after iteration 0, then 816, 389, 11, 1, 1, 0
     - 25 min 51 s
   * - extracted (ECO stage)
     - +5.3
     - +16.8 ps at SS, +5.4 ps at FF
     - no SLVT swap needed
     - 1 min
   * - final report
     - +5.3
     - +4.4 (flow's figure)
     - 97,450 um2 with the slices, 79% of the core; 43,727 instances
     - 3 min 32 s

A sign-off run of only electrical and clocks on this top (``signoff run
--only electrical,clocks``, 4 min at 8 threads) passed both: worst slew
251.1 ps at SS against 320 (``input449/A``), clock-pin slew 26.5 ps at TT
against 60 (``u_scaler.valid_2_reg/CLK``), port skew 30.5 ps at SS against
47.2. Their pending rows were removed before the whole run. The fourth top
gave up 14.1 ps of setup against the third (+19.4 ps) for the extra slew
buffers.
