First synthesis of both levels
==============================

We synthesized the slice on its own and the top with the slice as a black box,
both with ``flow/common/synth.tcl`` at the SS corner, an empty adder map,
``-noabc`` for the coarse pass and ABC's speed script at 943 ps. The RTL was
the tree of ``279a4ab`` (slice) and ``9d78bf1`` with later fixes (top).

Counts
------

Instances are standard cells plus macros, as Yosys reports them. Cell area
excludes the macros, whose Liberty area Yosys adds to its own total.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Instances
     - Flops
     - Cell area (um2)
     - Target
   * - cdd_slice
     - 2
     - 34,494
     - 6,403
     - 4,742
     - 24,000
   * - cdd_slice
     - 1
     - 25,883
     - 5,533
     - 3,604
     - 24,000
   * - cdd_top
     - 2
     - 26,150 (8 slices, 2 memories)
     - 4,091
     - 3,429
     - 12,000

Yosys' own lines for the slice at two lanes::

    34494 6.43E+03 cells
    Chip area for module '\cdd_slice': 6427.392200
      of which used for sequential elements: 1867.114800 (29.05%)

Threshold-voltage mix at the first synthesis: slice 18% LVT, 63% RVT, 19% SLVT;
top 18% LVT, 66% RVT, 16% SLVT. Both stay under the 32% SLVT limit.

Choice of LANES
---------------

One lane comes nearer the planned 24,000 instances (25,883 against 34,494),
but it doubles the sweep to 768 cycles, and the top's locked goal is 384
cycles a symbol. We keep the package default of two lanes. The slice is 44%
over its planned count and the top more than twice over, both inside the
ceilings (1.5 times the locked 48,000 and 24,000). Flops are 19% of the
slice's cells and 39% of its cell area, against the plan's 4,700 storage
flops.

This choice was later reversed: the design moved to ``LANES = 1`` after the
first full pass (``runs/one_lane.rst``).

An earlier tree of the slice RTL (before ``279a4ab``) gave 40,263 instances at
two lanes and 28,093 at one.
