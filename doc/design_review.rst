Design review
=============

The plan was reviewed against the requirements for faults in ordinary
operation, in limits and mode changes, and in budgets. A second reading of
the plan added the cases R11 to R15. The revision after the first full
pass (one lane, outline, power split, clock and flat timing) was reviewed
once more against the measured two-lane builds, which added R16 to R18.
The release 1.1 revision (user mask by a functional ECO on the routed top)
was reviewed against the requirements, the plan and the interface,
specification and RTL of release 1.0, which added R19 to R22. Every fix below is in the specification. The
last column names the bench run (``+test=NAME``) or the flow run that
covers the case. The bench runs of R19 and R22 belong to the patched bench
(``make eco-src``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first symbol after reset hangs because group 1 has no region to
       go to; a slow sink lets staged words overwrite a group not yet read;
       without an idle start rule a symbol takes 422 cycles.
     - high
     - Four regions (batch by group) with full and free flags, staged words
       tagged with their region and written only into it, ready low when
       staging is full, a symbol starts only when complete.
     - ``r1``: first symbol after reset, starvation then back-to-back, a
       two-symbol sink stall, cycles per symbol after each
   * - R2
     - A late load lets slices run on the previous RB's channels; an early
       load overwrites the idle bank; a short load writes norms into
       channel words.
     - high
     - Loaded flag per bank pair, ``chn_in_ready`` low while the idle pair
       is unused, a wrong-length load is dropped with a sticky error; bank
       selection by RB number (R12).
     - ``r2``: late, early, short and long loads
   * - R3
     - At one lane with three-subcarrier groups the update of word 0 lands
       in the cycle of the next user's read.
     - medium
     - Six-subcarrier groups at any lane count; 48-cycle window at one
       lane.
     - Read-after-write assertion in the slice on every residual read, in
       every run; the design is built at ``LANES = 1``, and two lanes run
       the workload by ``make lanes2``
   * - R4
     - Estimates of an RB's last windows would be scaled by the next RB's
       norms after the swap.
     - low
     - Batch and bank bits travel with each (u,k) down the pipeline.
     - ``r4``: back-to-back RBs with different norms, every estimate
       checked
   * - R5
     - BIST started mid-stream leaves the ports accepting and the sweep
       running on March patterns.
     - medium
     - BIST select and start synchronized into ``clk``; the core is held
       in reset from BIST entry until a core reset after exit.
     - ``r5``: BIST mid-stream, ports idle, reset, reload and a checked
       sweep; mbist mode in timing
   * - R6
     - A core reset of one chip mid-group misaligns the chain with no
       error.
     - medium
     - Inputs drop beats until ``first`` after a reset; receivers check
       ``first`` and ``last``, drop and flag a bad symbol or load.
     - ``r6``: ``rst_n`` alone mid-symbol and mid-load, ``last`` early and
       late, ``first`` mid-symbol
   * - R7
     - The top's IR share could not be met with point feeds and doubled
       macro power.
     - high
     - Split 0.5% slice and 2.5% top at 1.25 times, split again in R16;
       near-solid M8 and M9 mesh; bumps given as pads; macro power only
       above the Liberty's.
     - Early IR run of the top grid on the floorplan; ``ir`` at both
       levels; own IR maps at 1.25 times
   * - R8
     - The first-cut slice lands at 59% and more after routing growth.
     - medium
     - Slice sized from the synthesized area at 53%.
     - Cell area at first synthesis, utilization by the floorplan check
   * - R9
     - Clock insertion margin is used up by OCV and the port driver.
     - medium
     - 200 ps top and 300 ps slice; measured with derates and the driving
       cell.
     - Own flat insertion and skew script on the routed design
   * - R10
     - Side-by-side banks face each other's obstruction with their pins.
     - low
     - Banks stacked at the west edge (MY), residual memory at the east
       edge (R0), lanes between.
     - Floorplan check of macro orientation and pin sides in CI
   * - R11
     - After a common reset every chip drops its first load and first
       symbol up to the next ``last``, and each chip in the chain starts
       one symbol later with the wrong channels.
     - high
     - ``first`` flag on beat 0 and word 0; after reset an input drops only
       the beats before the next ``first``.
     - ``r6`` and ``resets``: the first load and symbol after a reset are
       processed and checked
   * - R12
     - One lost symbol or load leaves residuals and channels misaligned
       for ever, with no error.
     - high
     - An RB number with every symbol and load; banks selected by matching
       numbers; a block or symbol whose counterpart was lost is dropped
       with a sticky error.
     - ``r2`` on the case ``loads`` (retired block, dropped symbols)
   * - R13
     - A pause between the two groups of a symbol deadlocks the chip,
       because staged words could only be written in last-user slots.
     - high
     - Staged words are written in every cycle in which the residual write
       port has no update.
     - ``r1``: 600-cycle pause between beats 47 and 48 during a sweep
   * - R14
     - A symbol whose ``last`` is misplaced is already half processed and
       sent on when the error shows.
     - medium
     - A symbol starts only after its beat 95 arrived with ``last``.
     - ``r6`` on the case ``align``
   * - R15
     - The asynchronous assertion of a reset reaches synchronous-reset
       flops away from a clock edge, so outputs stop over two cycles or go
       metastable.
     - medium
     - Reset synchronizers synchronize assertion as well as release; the
       minimum reset length counts their cycles.
     - ``resets``: outputs fall together on one edge; ``crossings`` (reset
       scheme) in sign-off
   * - R16
     - At 1.25 times sign-off's top (1.81%) plus the own slice map fed at
       the M7 crossings (1.41%) gives 3.22% on VDD and 3.10% on VSS, over
       3%. One lane keeps the memory floors, and the smaller die has only
       18 and 17 bumps a rail.
     - high
     - Shares split again from the measured builds, 0.6% slice and 1.8% top
       at the workload (0.75% and 2.25% at 1.25 times). The top's M7 straps
       over the slices are pitched from the slice's map. The own maps take
       gate-level workload activity and apply the memory floors before
       scaling. Each level's drop is the larger of sign-off's and the own
       map's, and the chip figure per rail is their sum.
     - ``ir`` in sign-off at both levels; ``make ir-maps``: own maps of both
       rails at 1.25 times with the chip figure per rail
   * - R17
     - The one-lane die left out its north and south margins. With 108 um
       slices and 54.54 um for the spine and its margins the die is 378.8 x
       270.5 um (102,470 um2), over the 101,000 um2 then planned, and
       holding the height cuts the slice to 54.8% utilization.
     - high
     - Slice 85.32 x 106.92 um (53.0%), die 375.84 x 268.38 um (100,868
       um2), die area goal 103,000 um2 with 2% for the placed area and
       rounding.
     - The floorplan check in CI (``scripts/check_targets.py``:
       utilization, channels, aspect); sign-off's ``die_area_um2`` goal
   * - R18
     - The skew plan bounded the top's mean arrival, not its range. Top
       registers spanning 450 to 529 ps, centred on the slices, give 107 ps
       of skew at SS after the trunk credit. At FF the top and slice paths
       scale differently, so sinks balanced at 470 ps at SS land at least
       38 ps apart.
     - high
     - Every top sink, memory clock pins included, within 30 ps at SS and
       centred within 10 ps of the slices' registers. Each slice's tree
       within 25 ps and the H-tree leaves within 5 ps. The balancing delay
       is built from the same buffers and wires as the H-tree and slice
       path. Skew and the top-to-slice hold margin are checked at SS and FF.
     - ``make clock-insertion`` at SS and FF on the final netlists (skew
       and insertion, with the arrivals by group against these goals);
       ``make flat-timing`` at SS and FF in every mode. The release run
       passes both (skew 86.8 ps at SS, 61.3 ps at FF) and misses three of
       the goals by 3.7 to 4.2 ps, listed in ``signoff/pending``
       (``runs/top_clock_balance.rst``)
   * - R19
     - Back-to-back symbols, RB n with mask 0x7F and 0xFF written for RB
       n+1. The bank pair switches 48 cycles after the last window of RB
       n's last symbol issues, before the norm of (7,11) is fetched and
       before its correlation arrives, so a bit read at the norm fetch
       gives user 7 a non-zero delta in RB n. The reverse change zeroes a
       scheduled user.
     - high
     - The mask bit is taken from the mask in use when the window is
       issued and carried with each (u,k) in the scaler's window queue, as
       the bank bit is.
     - ``mask_users`` in the release 1.1 bench: bit 7 changed between
       back-to-back RBs (0x7F, 0xFF, 0x7F), every estimate and residual
       beat checked against the model; ``mask_switch`` for a write that
       meets the bank switch
   * - R20
     - The ECO inserts cells on the routed top, the method that failed
       there three times. The hold repair of the ECO stage (38 delay cells)
       stopped each time in detailed routing with ``DRT-1231`` on
       ``u_scaler.top_i[7]_reg/SE``, and the mask logic goes into the D
       inputs of the scaler's norm and mantissa registers in the same
       neighbourhood.
     - high
     - A trial insertion of the planned cell count at the scaler and the
       register port on the release 1.0 database comes first. ``DRT-1231``
       is diagnosed and handled before the ECO's layout steps are fixed.
     - The trial insertion (``runs/eco_trial.rst``); the ECO's detailed
       routing: 0 violations on the first ECO'd top (``runs/eco_1_1.rst``)
   * - R21
     - About 20 new ``clk`` flops, 16 of them on one existing leaf, add
       7.2 fF of pins and 4.3 fF of wire to a leaf driver weakened to
       ``BUFx4`` and delay every sink of that leaf by about 15.6 ps at SS
       with derate. Skew reaches 102 ps if the leaf is late, or the top's
       +12.5 ps of setup is gone on the mantissa registers' leaf. About
       6 ps at FF exceeds the +5.2 ps of flat hold.
     - medium
     - New flops are clocked from new leaf buffers on the nearest branch
       net and padded into the top's window. No existing leaf takes more
       load and no tree buffer changes.
     - ``make clock-insertion`` and ``make flat-timing`` on the ECO'd top,
       with the ECO's goals in ``signoff/cdd_top_eco.toml``: on the first
       ECO'd top skew 87.2 ps at SS and 61.2 ps at FF (86.8 and 61.3 in
       release 1.0) and flat hold +5.2 ps at FF (unchanged); flat setup
       -175.8 ps at SS, on the window's mask bit, whose path the RTL patch
       has changed since (``runs/eco_1_1.rst``)
   * - R22
     - An ID of 0x1CDD0002 for release 1.1 breaks the TAP's IDCODE, which
       captures the same constant. Bit 0 would be 0, so a boundary-scan
       host reads the chip as a one-bit bypass device and enumeration of
       the chain fails. The manufacturer field changes too.
     - medium
     - ID and IDCODE become 0x2CDD0001, with the revision in the version
       field [31:28].
     - ``mask_regs`` in the release 1.1 bench: ID read through the
       register port and IDCODE through the TAP after Test-Logic-Reset,
       both 0x2CDD0001 with bit 0 set

The bench runs of R19 and R22 pass on the patched RTL. The ECO of release
1.1 is not signed off yet (``runs/eco_1_1.rst``).
