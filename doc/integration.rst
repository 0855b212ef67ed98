Ystad-CDD integration notes
===========================

Ystad-CDD is delivered as one hard block, ``cdd_top``, built in ASAP7 for a
1.06 GHz core clock. It holds eight instances of the hardened partition
``cdd_slice`` around a west-east spine, and 26 SRAM macros. This note gives
the chip integrator what the block expects at its boundary and what comes
with it. The ports and registers themselves are specified in the interface
note, and the behaviour behind them in the specification.

The block is release 1.0.1, which changes only the top's RTL of release 1.0
(specification, section RTL freeze), so its top is laid out again. The
figures below come from the release 1.0.1 sign-off run of both levels
(``runs/release_1_0_1_signoff.rst``), and each table names the check that
gives them.

Die and pins
------------

The die is 375.84 x 268.38 um (100,868 um2, aspect 1.4:1). The slices are
85.32 x 106.92 um, four in the north row (mirrored, MX) and four in the
south row (R0), each with its pin edge facing the spine. The channels
between slices are 8.64 um and the west and east margins 4.32 um. The
slice rows stand 2.7 um inside the north and south edges, and the spine
between them is 49.14 um tall.

Top signals are routed on M1 to M7, and only M7 crosses the slices. M8 and
M9 carry the power mesh alone. The abstract obstructs every metal from M1
to M9, so the chip routes nothing over the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order along the edge
   * - west
     - M4
     - ``rsd_in_*``, then ``chn_in_*``, from south to north within the
       spine's height
   * - east
     - M4
     - ``rsd_out_*``, then ``est_out_*``, from south to north within the
       spine's height
   * - south, west half
     - M7
     - ``reg_*``, then ``tms``, ``tdi``, ``tdo``
   * - south, centre
     - M7
     - ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``, within 4 um of the
       die's centre line, below the channel that leads to the clock root
   * - south, east half
     - M7
     - ``scan_en``, ``test_mode``, ``scan_in[71:0]``, ``scan_out[71:0]``
   * - north
     -
     - none

Within a group the ports are in name order, bit 0 first. The exact pin
shapes are in the LEF abstract. The stream edges face the neighbouring
chips of the daisy chain: the predecessor drives the west edge and the
successor and the estimate sink take the east edge.

Power enters through a bump array at 50 um pitch over the whole die, VDD
and VSS alternating in a checkerboard, 18 VDD and 17 VSS bumps in a 7 x 5
array. Each bump lands on the M9 mesh. ``VDD`` and ``VSS`` are the
abstract's supply pins. Sign-off feeds each rail at the points under its
bumps (``signoff/cdd_top.power.toml``, written by ``make power-sources`` from
the top's floorplan).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 943 ps (1.06 GHz) in func and mbist, 10 ns in shift
     - datapath, memories, BIST engines, stream ports
   * - control
     - ``ctl_clk``
     - 10 ns, asynchronous to ``clk``
     - register port, TAP (``ctl_clk`` is TCK)

In func ``clk`` may run at any period from 943 ps to 10 ns. ``ctl_clk``
may stop at 0 between register accesses and in any TAP state, as IEEE
1149.1 allows for TCK. The control domain keeps its state and the core
runs on.

Both clock pins are driven by ``BUFx4_ASAP7_75t_R`` in the constraints.
Every path between the two clocks ends on a synchronizer and is bounded to
one core period, so the chip needs no phase relation between them.

The core clock tree is balanced across both levels. From the ``clk`` pin to
every flop and macro clock pin, the insertion delay is at most 595 ps and
the skew at most 100 ps, both measured with 5% derates and the pin's
driving cell. The link PHY and the channel estimator should be balanced to
the mean arrival at the registers below, since every stream budget counts
from it. The hand-off SDC of each corner states that mean and the
arrivals of its reference register in its header.

.. list-table:: Clock arrivals, release run (``make clock-insertion``, hand-off SDC headers)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the registers
     - |clk_mean_ss|
     - |clk_mean_tt|
     - |clk_mean_ff|
   * - ``clk``, reference register, early and late
     - |clk_reference_ss|
     - |clk_reference_tt|
     - |clk_reference_ff|
   * - ``clk``, latest arrival at any sink (limit 595 ps)
     - |clk_insertion_ss|
     - not measured
     - |clk_insertion_ff|
   * - ``clk``, skew across both levels (limit 100 ps)
     - |clk_skew_ss|
     - not measured
     - |clk_skew_ff|
   * - ``ctl_clk``, mean arrival at the registers
     - |ctl_clk_mean_ss|
     - |ctl_clk_mean_tt|
     - |ctl_clk_mean_ff|
   * - ``ctl_clk``, reference register, early and late
     - |ctl_clk_reference_ss|
     - |ctl_clk_reference_tt|
     - |ctl_clk_reference_ff|

The chip-level insertion check runs at SS and FF only. TT lies between
them.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers
on the port's clock. An input may change only between its minimum and
maximum input delay after that arrival. An output must be valid its
maximum output delay before the next arrival and may change only after the
arrival itself, since the minimum output delay is 0 ps. The budgets
assume ``BUFx4_ASAP7_75t_R`` driving every input, clocks included, and
10 fF on every output. A weaker driver or a larger load takes from the
block's own share, so the block must be timed again with the chip's drivers
and loads.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - west and east streams
     - ``rsd_in_*``, ``chn_in_*``, ``rsd_out_*``, ``est_out_*``
     - ``clk``
     - 420 ps
     - 470 ps
   * - register port and TAP
     - ``reg_*``, ``tms``, ``tdi``, ``tdo``
     - ``ctl_clk``
     - 4,500 ps
     - 4,500 ps
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``, and ``ctl_clk`` for chain 71
     - 4,500 ps
     - 4,500 ps
   * - every port in shift
     - all but clocks and resets
     - as above
     - 4,500 ps
     - 4,500 ps

The resets have no budget. Each is an asynchronous input whose path to
its synchronizer is bounded to 943 ps.

* ``tdo`` is launched on the falling edge of ``ctl_clk``. Its 4,500 ps
  budget leaves the block 500 ps from that edge to the pin.
* In func and mbist the constraints hold ``scan_in`` at 0, and every top
  ``scan_out`` is gated low by ``scan_en``. Only shift times the chains.
* In the hand-off SDC each delay is written as a number: the budget plus
  the reference register's clock arrival at that corner, late for ``-max``
  and early for ``-min``, added for an input and subtracted for an output.
  This is how sign-off times the same constraints, so the numbers differ by
  corner and are not to be compared with the budgets above directly.

Resets
------

Both resets are active low and asynchronous at the pins. Each domain
synchronizes the assertion as well as the release, and every flop behind
the synchronizer uses a synchronous reset, so the clock must run while a
reset is low. The minimum lengths are those of the specification (section
Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time, clock running
     - Clears
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - the core: sequencer, stream ports, pipelines, sticky errors, BIST
       engines and the BIST hold; the channel blocks in the bank pairs are
       kept
   * - ``ctl_rst_n`` alone
     - 4 ``ctl_clk`` cycles
     - the TAP, the BIST control register and the register port
   * - both, a common reset
     - each its own, and both low together for 8 ``clk`` cycles
     - both of the above, and the bank pairs' loaded flags, so no channel
       block from before it is used

We expect the chip to bring the block up as follows:

#. Start ``clk`` and ``ctl_clk`` with both resets low.
#. Hold both resets for at least their minimum lengths, then release them
   in either order. This is a common reset, which the bring-up needs to
   clear the bank flags. From power-up the core stays in reset until
   ``rst_n`` has been low for its minimum length and released.
#. Load a channel block (2,096 words on ``chn_in``) before the first
   symbol of that RB. The first load after a common reset goes to bank
   pair 0.
#. Send symbols. After a core reset each stream input drops beats until
   the next one with ``first``, so the block joins the daisy chain at the
   next symbol or load.

A core reset of one chip alone costs the symbols that it holds (the one
in its sweep, up to two complete ones waiting and the beats of a third)
and the channel load in flight. The channel blocks that were complete in its banks are
kept, and the later symbols of their RBs run on them, so no producer sends
a load again. A successor that received part of that symbol drops it and
sets its ``RSD_ALIGN`` error (specification, section Stream alignment and
errors). A reset of every chip in the chain is a common reset (both
resets), after which no block from before it serves a symbol, so every chip
needs a new load. A control reset alone leaves the core running, unless
BIST was selected, in which case the core stays held until a core reset.

TAP and memory BIST
-------------------

The TAP follows the IEEE 1149.1 state machine on ``ctl_clk``. ``tms`` and
``tdi`` are sampled on the rising edge, and ``tdo``, the instruction (in
Update-IR) and ``BIST_CTRL`` (in Update-DR) change on the falling edge. It
has no TRST pin. It is reset by ``ctl_rst_n`` or by five cycles with
``tms`` high. The instruction register is 4 bits wide. There is no boundary
register, so the TAP is not a complete IEEE 1149.1 implementation and
offers no SAMPLE/PRELOAD or EXTEST.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - ``IDCODE``
     - 32 bits, 0x1CDD0001, selected after reset
   * - 0b1000
     - ``BIST_CTRL``
     - 2 bits, [0] select, [1] start
   * - 0b1001
     - ``BIST_STATUS``
     - 28 bits, [0] done, [1] pass, [27:2] one fail bit per macro
   * - 0b1111
     - ``BYPASS``
     - 1 bit

Memory BIST runs March C- at speed on all 26 macros in parallel, with
``clk`` at its functional period. The procedure is:

#. Write ``BIST_CTRL`` = 01 (select). From then on the core is held in
   reset and the four stream ports go idle (interface note, section Timing
   of the holds).
#. Write ``BIST_CTRL`` = 11 (start).
#. Read ``BIST_STATUS`` until done is set. Pass and the fail bits of the
   read that shows done are final. A run takes about 2,600 ``clk``
   cycles: 2,562 for the slice engine, which has the largest macros, and
   16 more before done.
#. Write ``BIST_CTRL`` = 00, pulse ``rst_n``, and load the channels again.
   The memory contents are lost, and the core stays held until that core
   reset. The first load after it goes to bank pair 0.

The register port shows the same status in ``STATUS`` and ``BIST_FAIL``,
so the chip may poll either. The fail bits map to the macros as in the
interface note (section Register port).

Scan
----

The block has 72 scan chains, each with its own ``scan_in`` and
``scan_out`` port. Chains 0 to 63 run through the slices (chains 8s to
8s+7 through slice s), chains 64 to 70 hold the top's ``clk`` flops and
chain 71 its ``ctl_clk`` flops. A chain holds one clock domain and at most
1,200 flops. The TAP and the first stage of every synchronizer are left
out.

Shift runs with ``test_mode`` and ``scan_en`` high and both clocks at
10 ns (100 MHz). Chain 71 shifts on ``ctl_clk`` and every other chain on
``clk``. ``test_mode`` drives no logic in either level, so a capture cycle
(``scan_en`` low) is the functional logic, which func times at the
functional period.

.. list-table:: Scan chains, release run (``make scan-shift``, final netlists)
   :header-rows: 1

   * - Chains
     - Count
     - Flops per chain
   * - 0 to 63, through the slices
     - 64
     - |scan_slice_chain_lengths|
   * - 64 to 70, top on ``clk``
     - 7
     - |scan_top_clk_chain_lengths|
   * - 71, top on ``ctl_clk``
     - 1
     - |scan_top_ctl_chain_length|
   * - longest chain, shift cycles per pattern
     -
     - |scan_longest_chain|

Power
-----

The workload is back-to-back sweeps on random full-scale data, one symbol
every 768 cycles, at the functional period and the typical corner (TT,
0.7 V). The IR limit is 3% of the supply per rail at 1.25 times the
workload's power. It is shared out between the levels, since their drops
add: 0.6% for the slice and 1.8% for the top at the workload (0.75% and
2.25% at 1.25 times).

.. list-table:: Power and static IR drop, release run (``signoff run``, ``make ir-maps``)
   :header-rows: 1

   * - Figure
     - At the workload
     - At 1.25 times
   * - power of the block
     - |power_mw|
     - |power_125_mw|
   * - power of one slice
     - |slice_power_mw|
     - |slice_power_125_mw|
   * - drop in a slice, VDD and VSS
     - |ir_slice_pct|
     - |ir_slice_125_pct|
   * - drop in the top, VDD and VSS
     - |ir_top_pct|
     - |ir_top_125_pct|
   * - drop of the chip, VDD and VSS (limit 3% at 1.25 times)
     -
     - |ir_chip_125_pct|

Each level's drop is the larger of sign-off's figure and the project's own
map, and the chip's is their sum on each rail.

Views
-----

``make handoff`` builds both levels and writes the views into
``build/handoff/cdd_top`` and ``build/handoff/cdd_slice``. ``make
handoff-views`` writes them from the routed databases as they are, and
``make handoff-check`` checks them. No view names a folder of the machine
that built it, and no constraint file reads another file.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top's with the slice's layout merged in
   * - ``LEVEL.lef``
     - abstract with the pins, the supply pins and obstructions on every
       metal up to the highest pin layer
   * - ``LEVEL.v``
     - final netlist without physical-only cells (taps, fill), in which the
       top instantiates ``cdd_slice`` eight times
   * - ``LEVEL_CORNER.lib``
     - timing model of the level, written from func
   * - ``LEVEL_CORNER.spef``
     - parasitics of the level's own nets
   * - ``LEVEL_MODE_CORNER.sdc``
     - plain SDC of the mode at the corner
   * - ``SHA256SUMS``
     - checksums, written once every view has passed the check

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Parasitics
     - Used for
   * - ``slow``
     - SS, 0.63 V, 100 C
     - maximum RC
     - setup and hold
   * - ``typ``
     - TT, 0.70 V, 25 C
     - typical RC
     - power and IR drop
   * - ``fast``
     - FF, 0.77 V, 0 C
     - minimum RC
     - hold

ASAP7 has one set of extraction rules, so the three SPEF files of a level
are one extraction, which sign-off repeats at each corner with the same
result. The three modes are func, shift and mbist, with the clocks and case
analysis of the specification (section Clocks and modes).

Each Liberty file is written in an OpenROAD session of its own from the
functional constraints without their driving cell. The model therefore
covers func only, and its clock arcs carry the block's own insertion
delay, but not the delay of the input driver that the SDC assumes.

``make handoff-check`` fails on any of the following:

* a view that is missing, empty, or not one of the list above;
* a view that contains a folder name of the machine;
* an SDC line that is Tcl rather than a constraint, such as ``source`` or
  ``set``;
* a GDS whose top cell is not the level alone, or that leaves a cell other
  than a kit memory undefined or empty, or whose extent differs from the
  abstract's size;
* an abstract without a pin for every port of the netlist, with another
  direction, without ``VDD`` and ``VSS``, or without an obstruction on a
  metal below its highest pin;
* in OpenSTA, for each level, corner and mode: a netlist that does not
  link against the kit's cells, the memories and the slice's Liberty; a net
  with loads that the SPEF does not annotate; a Liberty cell whose pins
  differ from the ports; any warning while the SDC is read, such as an
  object that matches nothing; or a port without a delay or a register
  without a clock.

The worst setup and hold slack of each session is printed, but it does
not decide the check. Sign-off judges timing.

Estimates
---------

The following rest on models that are not sign-off quality, and every
figure that depends on them is an estimate:

* The kit's memories (``fakeram_256x64``, ``fakeram7_128x64``,
  ``fakeregfile_128x64``) have a typical Liberty view only. Their delays
  at SS and FF are the typical ones with a 10% derate, so every path into
  or out of a macro, and every Liberty arc of either level that passes
  through one, is an estimate.
* Each memory's power is counted as at least 4 mW per 256x64 and 3 mW
  per 128x64 macro, the estimates that the requirements give, wherever its
  Liberty gives less. Power and IR drop rest on these floors.
* The kit ships no layout of the memories. The GDS references their cells
  without defining them, and the chip must merge the memory layouts. DRC
  and LVS see each memory only as its abstract.
* The top's own timing, its SDC and its Liberty see each slice through the
  slice's Liberty model. The flat timing check, on both netlists with their
  parasitics, is the reference for paths between the levels.

Release 1.1, deferred
---------------------

Release 1.1, which would add the register ``USER_MASK`` at 0x14 and read
0x2CDD0001 in ID and IDCODE, is deferred, and the block has neither. Its
patches and ECO scripts stay in the tree outside the build and run at
commit ``b58eb70`` (specification, section Release 1.1: user mask,
deferred).

Open items
----------

Release 1.0.1 passes the sign-off checks at both levels and every check
of the project's own on the final netlists, in one ``make signoff`` from a
clean clone (``runs/release_1_0_1_signoff.rst``).
Three of the design review's clock goals behind the skew limit are missed
and stand in ``signoff/pending`` (key ``clock_goals``). Skew itself is
within its limit.

.. list-table:: Clock goals missed in the release run (``make clock-insertion``)
   :header-rows: 1

   * - Goal
     - Target
     - Release run
   * - span of the top's sinks at SS, memory clock pins included
     - 30 ps
     - 40.9 ps (28.6 ps at FF)
   * - the top's mean against the slices' registers
     - 10 ps
     - 16.9 ps ahead at FF (0.0 ps apart at SS)
   * - span of each slice's sinks at SS, memories included
     - 25 ps
     - 29.2 ps (20.6 ps at FF)

Beyond these, two things are not covered: insertion and skew at TT, and
timing with the chip's own drivers and loads.

.. Figures of the release 1.0.1 run.

.. |clk_mean_ss| replace:: 422.2 ps
.. |clk_mean_tt| replace:: 318.7 ps
.. |clk_mean_ff| replace:: 259.9 ps
.. |clk_reference_ss| replace:: 394.9 ps, 449.5 ps
.. |clk_reference_tt| replace:: 298.1 ps, 339.2 ps
.. |clk_reference_ff| replace:: 243.4 ps, 276.4 ps
.. |clk_insertion_ss| replace:: 470.4 ps
.. |clk_insertion_ff| replace:: 307.8 ps
.. |clk_skew_ss| replace:: 90.0 ps
.. |clk_skew_ff| replace:: 70.0 ps
.. |ctl_clk_mean_ss| replace:: 169.2 ps
.. |ctl_clk_mean_tt| replace:: 124.9 ps
.. |ctl_clk_mean_ff| replace:: 101.3 ps
.. |ctl_clk_reference_ss| replace:: 157.6 ps, 180.7 ps
.. |ctl_clk_reference_tt| replace:: 116.4 ps, 133.4 ps
.. |ctl_clk_reference_ff| replace:: 93.3 ps, 106.8 ps
.. |scan_slice_chain_lengths| replace:: 691 or 692
.. |scan_top_clk_chain_lengths| replace:: 549 or 550
.. |scan_top_ctl_chain_length| replace:: 155
.. |scan_longest_chain| replace:: 692 flops
.. |power_mw| replace:: 221.9 mW
.. |power_125_mw| replace:: 277.3 mW
.. |slice_power_mw| replace:: 24.9 mW
.. |slice_power_125_mw| replace:: 31.1 mW
.. |ir_slice_pct| replace:: 0.333% (sign-off)
.. |ir_slice_125_pct| replace:: 0.444% VDD, 0.449% VSS
.. |ir_top_pct| replace:: 1.219% (sign-off)
.. |ir_top_125_pct| replace:: 1.191% VDD, 1.524% VSS
.. |ir_chip_125_pct| replace:: 1.635% VDD, 1.973% VSS
