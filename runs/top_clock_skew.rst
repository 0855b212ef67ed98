Whole-chip clock skew of the second build
=========================================

``make clock-insertion`` failed on the final netlists and SPEFs of the
second build at SS: skew 131.0 ps against 100 ps, from
``u_seq.rgn_full_q[1]_reg`` (394.7 ps early) to ``u_est_mem.u_macro/rclk``
(535.1 ps late), less 9.4 ps of shared trunk. FF passed at 88.8 ps.

To see where the spread comes from, a copy of ``scripts/clock_insertion.tcl``
that also writes every sink's late and early arrival ran on the same
netlists at SS (same flat design, same derates; the copy is not committed,
since it only adds one output line per sink). A second copy printed the
arrivals at the H-tree's buffers.

Arrivals by group (clk, SS, ps)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Late, min to max
     - Late, median
     - Early, min
   * - slice registers (8 slices)
     - 51,248
     - 466.1 to 511.9
     - 485.6
     - 400.2
   * - top registers
     - 3,854
     - 450.2 to 529.4
     - 475.4
     - 394.7
   * - top memories
     - 2
     - 484.9 (``u_norm_mem``), 535.1 (``u_est_mem`` read clock)
     -
     - 424.1

Early arrivals lie about 12% under late ones (the derates), so with the
9.4 ps trunk credit the late arrivals of all sinks must lie within about
45 ps of the earliest sink's late arrival for the skew to stay within
100 ps.

Per slice, the registers' late arrivals span 28 ps, but the H-tree's
columns do not arrive together:

.. list-table::
   :header-rows: 1

   * - Slices (column)
     - Late median
     - H-tree leaf output (late)
   * - 0 and 4 (column 0)
     - 479.5
     - 187.5
   * - 1 and 5 (column 1)
     - 480.1
     - 191.3
   * - 2 and 6 (column 2)
     - 490.9
     - 202.6
   * - 3 and 7 (column 3)
     - 496.6
     - 208.6

The buffers stand at the geometric midpoints (root at x = 253.3 um, level 1
at 149.6 and 357.0 um, leaves at the four clock-pin columns), but the east
level-1 buffer's input arrives 8.3 ps after the west one's, with 93.7 ps of
slew against 73.6 ps, and the east leaves 4.8 and 2.2 ps further apart.
The difference is in the routed wires, not the placement. The slices alone
then give 511.9 - 400.2 - 9.4 = 102.3 ps.

Findings
--------

1. The H-tree's routed east half is 11 to 17 ps late. Equal wires need
   the trunk's routes held to the same layers on both sides (or balanced
   after routing).
2. The top's register tree spreads 79 ps at SS, from the stream-input
   registers (``chn_data``, ``u_chn_in.u_skid``, 450 ps) to the residual
   output's input registers (``u_rsd_out.in_data``, 529 ps).
3. The estimate memory's read and write clock pins share one register
   leaf and arrive 50 ps after the other memory.

None of the three is fixed in the third build; the check stays in
signoff/pending.
