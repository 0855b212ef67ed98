Sign-off of the routed slice
============================

``signoff run signoff/cdd_slice.toml -j 4 --record`` ran whole on the
slice of ``slice_route.rst`` (18 min 48 s). The verdict was SIGNOFF FAIL:
23 checks passed, gatesim, slack and electrical failed and ir is open.
The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first item
   * - lock, placement, grid, size, structure, design, lvs, macros, equiv,
       crossings, parasitics, corners, power, rtl, routing, bench,
       exceptions, constrained, clocks, sdc, coverage, drc, mutants
     - pass
     - coverage 100% lines and branches; mutants 96.7% and 85.0%; power
       29.6 mW; 0 router violations; setup +21.3 ps at SS
   * - slack
     - 49 of 54
     - hold at FF -25.8 ps in shift and mbist (40 endpoints),
       ``bist_bank1_addr[1]_reg/QN`` to ``u_bank1.u_macro/addr_in[1]``
   * - electrical
     - 18 of 19
     - ``port_buffers``: bist_sel, scan_in[1] and scan_out[6] have no buffer
   * - ir
     - open, 0 of 2
     - 0.78% VDD, 0.79% VSS (5.5 mV) at u_rsd_mem, limit 0.4%
   * - gatesim
     - 0 of 24
     - every run fails from seed2, seed3 and all ones, at cycle 1

Func mode meets setup and hold at every corner (hold +6.9 ps at SS, +1.9
ps at FF). Clock latency is 267 ps at SS and skew 39 ps. Two mutants
survive: 30 and 98, both on the reset condition in ``cdd_slice_ctrl``.

Causes
------

* Hold in shift and mbist. The flow times the functional SDC, where
  ``bist_sel`` is held at 0 and the BIST paths into the macros' address and
  data pins are not timed at all. They were never hold-repaired. The flow
  SDC must leave ``bist_sel`` free as it leaves ``scan_en``.
* Port buffers. ``buffer_ports`` skips inputs under case analysis, which
  explains ``bist_sel``. Why ``scan_in[1]`` and ``scan_out[6]`` alone of
  the sixteen scan ports lack one was not looked into.
* IR drop. The drop is worst at the residual memory's supply pins, at the
  east edge, where the grid has only its M5 and M6 straps. At 29.6 mW the
  drop is about twice the slice's share.
* gatesim. Reset assertion is synchronized, so for the first clk edges of a
  power-up reset the outputs keep their random start values. The bench
  takes a valid beat seen then as data, and every later beat is compared
  against the wrong word. The RTL bench starts from zero and never shows
  it.

None of these was fixed in this pass: the hold and buffer fixes need the
slice to be routed again from its clock tree, and the top was already
routed on these views.

Second whole run
----------------

The slice was built again from synthesis with the changes these causes
called for: ``flow.sdc`` now takes out every case analysis, so that
``bist_sel`` is buffered and the BIST and shift paths are hold-repaired; the
scan stitcher gives every scan port a buffer of its own; a band of M5 straps
at a quarter pitch covers the residual memory and the east edge; the bench
ignores handshakes while a reset pin is low. ``make signoff`` then ran
``signoff run signoff/cdd_slice.toml -j 7`` beside the top's build. The
verdict was SIGNOFF FAIL with 24 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first item
   * - slack, electrical
     - pass, but the pending rows matched nothing
     - setup +32.6 ps at SS in func (mbist +87.1 ps); hold +5.7 ps at FF and
       +19.9 ps at SS in every mode
   * - gatesim
     - pass, 24 of 24
     -
   * - ir
     - open, 0 of 2
     - 0.45% VDD, 0.46% VSS (3.24 mV) at ``clkbuf_4_5_0_clk_regs`` (75.6,
       32.7) um, limit 0.4%
   * - record
     - 13 of 15
     - hold and wire length moved from the recorded first run
   * - the rest
     - pass
     - 0 router violations, DRC deck 0, coverage 100% and 100%, mutants
       96.7% and 85.0%, 29.8 mW, 41,921 cells placed, latency 281 ps and
       skew 29 ps at SS

The pending rows for slack and port buffers were taken out and the figures
recorded with ``scripts/record_signoff.py``. The band moved the worst drop
off the residual memory (0.78% there in the first run) to the clock tree's
level-4 buffers west of it. The rest of the east half needs a denser M5 or
M6 set, and that means building both levels again.

A third whole run on the same slice, after the pending rows and the
recorded figures were brought up to date (``make NUM_CORES=4
signoff-slice``, 17 min 9 s), gave SIGNOFF OPEN: 27 checks passed and only
ir stays open, at the figures above.

Third build: SIGNOFF PASS
-------------------------

The third build of the slice (``slice_route.rst``, M5 at 2.7 um pitch, the
RTL checks under ``ifndef SYNTHESIS``) had two whole runs, each beside the
top's build at 7 and 6 threads.

The first (2026-12-26 00:45 UTC, inside ``make NUM_CORES=7 signoff``) gave
SIGNOFF FAIL with 26 checks passed. ir failed only because nothing failed
under its pending row any more, and record because the recorded figures
were the second build's. The row was removed and the figures written with
``scripts/record_signoff.py cdd_slice``.

The second (01:04 UTC, inside the next ``make NUM_CORES=7 signoff``,
about 11 minutes) gave:

::

    SIGNOFF PASS cdd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +63.0 ps at SS (func, ``u_stage.taken_ptr[0]_reg`` to the
       residual memory's write data), mbist +79.1 ps; hold +3.5 ps at FF in
       every mode, +19.2 ps at SS
   * - ir
     - 0.295% VDD (2.07 mV at ``hold3052``, (0.35, 117.2) um), 0.330% VSS,
       limit 0.4%
   * - electrical
     - worst slew 292.3 ps against 320 at SS, worst load 14.6 fF against 23.0
   * - clocks
     - clock-pin slew 40.2 ps at TT against 60; port skew 26.0 ps at SS
       against 47.2
   * - power
     - 29.65 mW on the workload at TT
   * - routing, drc, lvs
     - 0 router violations, DRC deck 0 (36 of 130 windows), LVS pass
   * - gatesim, coverage, mutants
     - 24 of 24; 100% lines and branches; 96.7% and 85.0%
   * - size
     - 34,527 cells synthesized, cell area 5,928.8 um2

The worst drop moved from the level-4 clock buffers in the east half
(0.45% in the second build) to the west edge, where the slice's first M5
strap and the M6 pins are furthest apart.
