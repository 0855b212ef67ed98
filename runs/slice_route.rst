Slice routed to GDS
===================

The slice was taken from its clock tree to GDS with the flow's make
targets (``make views-slice`` at 10 threads), after the scan enable fix of
``flow_scan_enable.rst``. Stage times came from the ORFS logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - clock tree and repair
     - 302 buffers on ``scan_en``, 6,067 hold buffers
     - 2 min 23 s
   * - global route and repair
     - 0 overflow (M2 43.3%, M3 52.8%, M4 17.7%, M5 13.4%, M6 0.4%); 455
       hold buffers
     - 4 min 40 s
   * - detailed route
     - 12,095 violations after iteration 0, 1,965, 1,395, 11, 2, 2, then
       0; no antenna violation and no diode
     - 48 min 37 s
   * - ECO stage (report only)
     - setup +21.3 ps at SS, hold +4.9 ps at SS and -1.4 ps at FF
     - 1 min
   * - fill, final report, GDS
     - 43,029 instances besides 41,030 fillers, 7,710 um2, 67.4% of the core
     - 3 min

From the final report (ORFS extraction, both corners in one session)::

    finish__timing__setup__ws 21.2595
    finish__timing__hold__ws -1.42855
    finish__design__instance__count__class:timing_repair_buffer 7942
    finish__design__instance__count__class:clock_buffer 990

The routed LEF obstructs M1 to M6 from y = 0.103 um, the clock-tree
abstract from 0.247 um, so the top is now floorplanned on the routed views
rather than the abstract. The views' LEF and Liberty came out byte for
byte equal when the final stage was run again (below).

Patches lost in the ECO stage
-----------------------------

The first whole sign-off run failed ``lvs`` with ``gds/wires: 8 wires,
vias or pins of the database are missing from the GDS``, all on M2. The ECO
stage had extracted parasitics and then written the database, and
``extract_parasitics`` drops the router's patches. The stage now passes an
unrepaired database on as detailed routing wrote it, and ``lvs`` passed on
the rebuilt GDS (7 of 7 items).

Second build
------------

The slice was built again from synthesis (``make views-slice`` at 8
threads, then the views) with the flow SDC free of every case analysis, a
buffer at each scan port, and the M5 band over the residual memory. The
first try stopped at the clock tree with a 15 ps hold margin: repair ran out
of buffers (``RSZ-0060`` at 7,343) on the scan paths, so the margin went back
to 10 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to placement
     - 34,669 cells synthesized, 61% placed
     - 8 min
   * - clock tree and repair
     - 6,493 hold buffers, 63% utilization
     - 1 min 54 s
   * - global route and repair
     - 0 overflow (M2 44.0%, M3 53.4%, M4 19.8%, M5 15.4%, M6 0.8%); 222
       hold buffers; clock slack +39.6 ps
     - 3 min 53 s
   * - detailed route
     - 13,734 violations after iteration 0, then 1,930, 1,604, 39, 2, 2, 0
     - 54 min 42 s
   * - ECO stage (report only)
     - setup +32.6 ps at SS, hold +19.7 ps at SS and +5.7 ps at FF
     - 2 min
   * - fill, final report, GDS, views
     - 41,921 cells, 7,704 um2, 67% of the core
     - 4 min

The hold figures now cover the BIST and scan paths, which the flow SDC
times as well. Sign-off's second whole run on this slice is in
``signoff_slice.rst``.

Third build
-----------

The slice was built again from synthesis (``make NUM_CORES=12
views-slice``, started 2026-12-25 23:44 UTC, views written at 00:44), with
the simulation checks of ``cdd_slice_ctrl``, ``cdd_out_buf`` and
``cdd_stage_buf`` under ``ifndef SYNTHESIS`` and the M5 straps at 2.7 um
pitch over the whole slice, with one more strap each pitch from just west
of the residual memory to the east edge (the lane band is gone).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (12 threads)
   * - synthesis
     - 34,527 cells by sign-off's count (34,669 in the second build)
     - 57 s
   * - floorplan to detailed placement
     - 6,933 um2, 61%
     - 6 min
   * - clock tree and repair
     - 6,152 hold buffers
     - 1 min 41 s
   * - global route and repair
     - 0 overflow (M2 43.9%, M3 54.1%, M4 18.5%, M5 16.2%, M6 0.5%); 565
       hold buffers; clock slack +59.8 ps
     - 3 min 31 s
   * - detailed route
     - 13,506 violations after iteration 0, then 2,096, 1,537, 73, 20, 11,
       11, 0
     - 46 min 42 s
   * - ECO stage (report only)
     - setup +63.0 ps at SS, hold +16.3 ps at SS and +3.5 ps at FF
     - 25 s
   * - fill, final report, GDS, views
     - 43,277 cells, 7,658 um2, 67% of the core
     - 4 min

The denser M5 set cost no overflow and left setup 30 ps better than the
second build's. Sign-off's run on this slice is in ``signoff_slice.rst``.
