Ystad-CDD power grid and bumps
==============================

The chip is fed from a checkerboard of VDD and VSS bumps at 50 um pitch.
Each bump lands on the top's M9 straps. M8 and M9 carry power only and form
a near-solid mesh over the whole die. The top's M7 straps take the current
down onto the M6 supply pins of the eight slices and, through M6 and M5,
onto the spine's own cells. Inside a slice, M6 and M5 straps carry it to
the M1 and M2 rails of the standard cells and to the M4 supply bars of the
memories.

The static drop must stay within 3% of the 0.7 V supply on each rail at
1.25 times the power of the peak workload (back-to-back sweeps on random
full-scale data). The drops of the two levels add, so the limit is shared
out between them as in the specification:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at the workload's power
     - Share at 1.25 times
   * - ``cdd_slice``, fed at its M6 pins
     - 0.6%
     - 0.75%
   * - ``cdd_top``, fed at the bumps
     - 1.8%
     - 2.25%
   * - chip, per rail
     - 2.4%
     - 3.0%

Bumps
-----

Every whole 50 um square that fits on the die holds one bump, and the array
is centred on the die. Rows are lettered from the south and columns
numbered from the west. VDD and VSS alternate in both directions, with VDD
in the south-west corner. Each bump is a 16 um pad on M9, and it feeds
every M8 to M9 via of its own rail under the pad.

On the 375.84 x 268.38 um die this gives a 7 x 5 array of 18 VDD and 17
VSS bumps. The outermost pads lie 29.9 um from the west and east edges and
26.2 um from the north and south edges. Filling the die with pads instead
would give an 8 x 6 array, but its north and south pads would come within
1.2 um of the die edge, so the array keeps one full pitch square per bump.

.. image:: images/bump_map.png
   :width: 100%

The table and the picture are written by ``scripts/bump_map.py``, which is
also where the drop analysis and sign-off's feed points take the bump
positions from. ``make power-sources`` writes sign-off's ``power.sources`` for
the top from the floorplanned top, every M8 to M9 via under a bump's
16 um pad. ``make ir-maps`` draws the picture again with the slice outlines
and the current of each bump.

.. include:: bumps.inc

The current of a bump is estimated by handing every instance's current,
spread over its outline, to the nearest bump of each rail. The grid shares
the load more evenly than that, so the figure is an upper estimate for
the bumps over the slice rows.

.. list-table::
   :header-rows: 1

   * - Build
     - Power at 1.25 times
     - Bumps a rail
     - Mean current a bump
     - Highest current a bump
   * - one lane (``make ir-maps``)
     - |top_counted_mw|
     - 18 VDD, 17 VSS
     - |bump_mean_ma|
     - |bump_max_ma|
   * - two-lane earlier build, 415.15 x 296.46 um die
     - 345.3 mW
     - 20 VDD, 20 VSS
     - 24.7 mA
     - 35.8 mA (A2, VSS)

Grid of the slice
-----------------

The slice's grid is made in ``flow/cdd_slice/pdn.tcl`` from the sizes in
``flow/cdd_slice/setup.tcl``. The slice routes its signals on M1 to M6, so
every strap above M2 takes tracks from the signal routing. The straps are
pitched to leave the memory buses their M4 to M6 tracks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Reason
   * - M1, M2
     - horizontal rails
     - 0.018 um
     - 0.54 um (each row)
     - the cells' own supply rails, joined by vias
   * - M5
     - vertical straps
     - 0.12 um, 0.072 um between VDD and VSS
     - 2.7 um, first at 2.7 um
     - carries the lanes' current from the rails to M6. It was halved
       from 5.4 um after the two-lane slice's drop map (``runs/ir_maps.rst``),
       where the rows
       between two M6 straps were the worst
   * - M5, residual memory band
     - vertical straps
     - 0.12 um
     - one more strap in each 2.7 um pitch, from one pitch west of the
       residual memory to the east edge
     - the residual memory draws the most current of any one cell
       (5.8 mW at the workload) through its M4 bars
   * - M6
     - horizontal straps
     - 0.288 um, 0.096 um between VDD and VSS
     - 10.8 um, first at 5.4 um
     - the slice's supply pins, where the top's M7 straps land. The wide
       pitch leaves M6 to the signals
   * - M4 (memories)
     - the macros' own bars
     - as drawn
     - across each macro
     - every M5 strap over a memory drops a via on every bar, within a
       1 um halo

Grid of the top
---------------

The top's grid is made in ``flow/cdd_top/pdn.tcl`` from the sizes in
``flow/cdd_top/setup.tcl``. M1 to M6 serve the spine and the channels and
stop at the slices, whose abstracts block those layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Reason
   * - M1, M2
     - horizontal rails
     - 0.018 um
     - 0.54 um
     - the spine's cell rails
   * - M5
     - vertical straps
     - 0.12 um, 0.072 um apart
     - 5.4 um, first at 2.7 um
     - the spine's cells and the memories' M4 bars
   * - M6
     - horizontal straps
     - 0.288 um, 0.096 um apart
     - 5.4 um, first at 2.7 um
     - joins M5 to M7 in the spine and the channels
   * - M7
     - vertical straps
     - 0.544 um, 0.192 um apart
     - 5.4 um, first at 2.7 um
     - runs over the slices and lands on their M6 pins (cuts at 0.078 um
       pitch). Only M7 carries top signals over a slice, so its pitch is a
       trade between those tracks and the slice's drop (see below)
   * - M8, M9
     - horizontal and vertical mesh
     - 1.6 um, 1.0 um apart
     - 5.2 um
     - power only, so each rail covers almost a third of each layer.
       Spreads each bump's current over the die. M8 to M9 cuts at
       0.114 um pitch
   * - bumps
     - pads on M9
     - 16 um square
     - 50 um
     - see above

The platform gives M8 and M9 no resistance. Both the project's own drop
maps and sign-off take M7's sheet resistance for them.

Drop analysis
-------------

Sign-off solves the drop of each level alone: the slice fed over the whole
of its M6 pins, the top at the bumps with each slice as one load at its
pins. In the chip, a slice is fed only where the top's M7 straps cross its
M6 pins, so ``make ir-maps`` solves each level again, as it sits in the
chip:

* Power comes from a gate-level simulation of the bench's workload on the
  level's final netlist (``scripts/ir_workload.sh``). The slice's run puts
  the slice's netlist under the top's RTL, and the top's run puts the top's
  netlist over eight copies of the slice's netlist. Every kit cell is
  simulated as its Liberty function, the flops on the root of their clock
  tree. The activity is taken over symbols 4 to 27 of the workload, where
  the bench measures its sustained throughput, and read into OpenROAD as a
  SAIF of every instance pin. The power is OpenSTA's at the typical corner
  with the level's extracted parasitics.
* Each memory is raised to its estimate (4 mW per 256x64 macro, 3 mW per
  128x64 macro) where its Liberty power is lower. Each slice counts in the
  top with the slice's own power, memories raised. Every instance then
  draws 1.25 times its power.
* The slice is fed at the M5 to M6 via nearest to each crossing of the top's
  M7 straps over slice 0 with the slice's M6 pins. The straps are read
  from the top's database when one exists, and laid out from the top's
  grid settings otherwise.
* The top is fed at its bumps, as sign-off is.

A level's figure on each rail is the larger of its own map and sign-off's
drop scaled to 1.25 times. The chip's figure on each rail is the sum of
the two levels'. ``make ir-maps`` fails when either level is over its
share or the chip is over 3% on either rail, and when any input is missing.

The memories' Liberty power is the kit's estimate, and every figure that
rests on it is an estimate too.

Slice feeding by the top's M7
-----------------------------

The two-lane earlier build's slice (95.04 x 120.96 um) was solved with the
currents of its own map and the M7 straps laid out at several pitches and
at four phases each. No make target or committed script repeats this
study, so its table cannot be rebuilt from the repository. The phase of the die-wide straps over a slice changes
from one slice column to the next, so the worst phase counts. Figures are
at 1.25 times its 31.6 mW.

.. list-table::
   :header-rows: 1

   * - M7 pairs over the slice
     - VDD, worst of four phases
     - VSS, worst of four phases
   * - 10.8 um
     - 1.76%
     - 1.37%
   * - 8.1 um
     - 0.83%
     - 0.89%
   * - 5.4 um, the top's grid
     - 0.49%
     - 0.52%
   * - 2.7 um
     - 0.40%
     - 0.41%
   * - 10.8 um, 5.4 um over the lanes
     - 0.83%
     - 1.37%
   * - 5.4 um, 2.7 um over the lanes
     - 0.47%
     - 0.50%
   * - 10.8 um, two pairs at 5.4 um over the residual memory
     - 0.50%
     - 0.54%
   * - 5.4 um, three pairs at 2.7 um over the residual memory
     - 0.41%
     - 0.45%

At 5.4 um or wider, the worst node lies in the residual memory at the
slice's east edge, not in the lanes. Denser straps over the lanes change
little, while a sparse pitch leaves the memory with one pair or none over
it at some phases. The slice meets its 0.75% share at 5.4 um over the
whole slice at every phase. Three pairs at 2.7 um over the residual
memory, the first 0.5 um inside its west edge, take the worst to 0.45%,
and the worst node then moves to the north-west corner above the channel
banks, beyond the slice's last M6 strap. Pairs placed relative to each
slice, as the band over the memory must be, feed all eight copies alike.

Results
-------

One lane, ``make ir-maps`` on the final databases of both levels in the
release 1.0 run. The own map's power is the gate-level workload on the final
netlist with the memories at their floors, times 1.25.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at 1.25 times
     - Own map VDD
     - Own map VSS
     - Sign-off at 1.25 times, VDD and VSS
     - Share
   * - slice
     - |slice_counted_mw|
     - |slice_own_vdd|
     - |slice_own_vss|
     - |slice_signoff|
     - 0.75%
   * - top
     - |top_counted_mw|
     - |top_own_vdd|
     - |top_own_vss|
     - |top_signoff|
     - 2.25%

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice
     - Top
     - Chip
     - Limit
   * - VDD
     - |slice_vdd|
     - |top_vdd|
     - |chip_vdd|
     - 3.0%
   * - VSS
     - |slice_vss|
     - |top_vss|
     - |chip_vss|
     - 3.0%

|ir_slice_vdd| |ir_slice_vss| |ir_top_vdd| |ir_top_vss|

The two-lane earlier build (third slice, fourth top), run with this method,
read the slice at 0.47% VDD and 0.52% VSS at 1.25 times its 31.6 mW, and
the top at 1.76% VDD and 1.79% VSS at 1.25 times 276.2 mW with that
build's own 24 bumps a rail. Its chip figure was 2.28% VDD and 2.31% VSS.
The maps below are from that run, the top's with its 24 bumps a rail. The
bump rule above gives that die 20 bumps a rail, and the top then reads
2.09% VDD and 1.50% VSS. The details are in ``runs/ir_maps.rst``.

.. image:: images/ir_two_lane_slice_vdd.png
   :width: 49%
.. image:: images/ir_two_lane_slice_vss.png
   :width: 49%
.. image:: images/ir_two_lane_top_vdd.png
   :width: 49%
.. image:: images/ir_two_lane_top_vss.png
   :width: 49%

Not covered
-----------

* The slice map feeds slice 0 only, at the phase of the straps over it.
  The study above covers the other phases for the two-lane slice.
* A memory's current enters the grid at its supply pins as one load, so the
  drop inside a macro is not resolved.
* Dynamic drop and current density are not analysed. Sign-off writes each
  segment's current, which no check of the project reads yet.

.. Figures of the release 1.0.1 sign-off run (make ir-maps, runs/release_1_0_1_signoff.rst); the bump currents are
.. the release 1.0 run's (runs/release_1_0.rst), and the slice's are the same in both.

.. |bump_max_ma| replace:: 27.9 mA VDD, 33.9 mA VSS
.. |bump_mean_ma| replace:: 22.3 mA VDD, 23.6 mA VSS
.. |chip_vdd| replace:: 1.635%
.. |chip_vss| replace:: 1.973%
.. |ir_slice_vdd| image:: images/ir_slice_vdd.png
   :width: 49%
.. |ir_slice_vss| image:: images/ir_slice_vss.png
   :width: 49%
.. |ir_top_vdd| image:: images/ir_top_vdd.png
   :width: 49%
.. |ir_top_vss| image:: images/ir_top_vss.png
   :width: 49%
.. |slice_counted_mw| replace:: 31.6 mW (25.3 mW of gate-level workload power)
.. |slice_own_vdd| replace:: 0.444%
.. |slice_own_vss| replace:: 0.449%
.. |slice_signoff| replace:: 0.416% and 0.404% (0.333% at the workload)
.. |slice_vdd| replace:: 0.444%
.. |slice_vss| replace:: 0.449%
.. |top_counted_mw| replace:: 281.2 mW (225.0 mW of gate-level workload power)
.. |top_own_vdd| replace:: 1.154%
.. |top_own_vss| replace:: 1.469%
.. |top_signoff| replace:: 1.191% and 1.524% (1.219% at the workload)
.. |top_vdd| replace:: 1.191%
.. |top_vss| replace:: 1.524%
