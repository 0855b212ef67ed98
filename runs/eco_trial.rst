Trial insertion on the routed top
=================================

The release 1.1 ECO adds its cells to the routed release 1.0 top. Before the
physical steps were fixed, we inserted a stand-in of the planned cell count
in the planned places on a copy of the release database
(``make eco-trial``, flow variant ``eco_trial``, from
``flow/cdd_top_eco/trial_patch.tcl``):

- 69 two-input gates, an AND or OR in front of the D pin of
  ``u_scaler.norm[15:0]``, ``u_scaler.mantissa_q_n[15:0]``,
  ``reg_rdata[31:0]`` and ``u_reg_port.state[4:0]``
- 25 scan flops on ``clk`` between the sequencer and the scaler, and 15 on
  ``ctl_clk`` beside the register port, each with its clock, scan input and
  enable left open

The physical steps (``flow/cdd_top_eco/physical.tcl`` and ``route.tcl``)
then placed them with every old cell locked, gave the flops four leaf
buffers and up to three pad buffers on branch nets, spliced them into chains
65 and 71, and routed. The start database was the clean build of release 1.0
(``6_final.odb``). Every run used 3 threads except the last, which used 6.

First attempt: DRT-1231 on an untouched net
-------------------------------------------

Global routing took the 211 nets that had lost their wires, with no
overflow. Detailed routing read guides for far more than those::

    [INFO DRT-0157] Number of guides:     289276
    [INFO DRT-0199]   Number of violations = 545.      (first pass, 21 min 25 s)
    [INFO DRT-0199]   Number of violations = 164.      (second pass, 22 min 51 s)
    [ERROR DRT-1231] Pin u_rsd_in.beat_data\[109\]_reg/SI does not have access point

Two things came together:

- The routed database keeps release 1.0's global routing guides on 33,153
  of its 33,157 nets. The router takes every net with guides as one to
  route, so its first two passes worked through the whole die (226,813
  wires in track assignment), untouched nets included.
- The failing pin is on ``_03782_``, a net that the ECO did not touch, 60 um
  from the nearest new cell. No new cell or new wire took its access. The
  release's wire reaches SI on M2 and ends at x = 264.480 um, exactly on a
  gcell line (464 x 0.570 um) and 8 nm inside the pin's M2 shape, which
  spans 264.365 to 264.488 um. Every access point of SI lies west of the
  line (the preferred one at 264.393 um). A worker whose box starts on the
  line takes the wire's end as touching SI, finds none of SI's access
  points inside its box, and stops.

The router's first three passes place 7-gcell workers at offsets of 0, -2
and -5 gcells, so line 464 (464 mod 7 = 2) is a worker edge in the third
pass only, which is where the run stopped. The same test on every wire of
the release database finds 12 such contacts, all on SI or SE pins of SDFH
flops, and all on lines at 0, 2 or 5 mod 7, the worker edges of those
passes: the release's router left them at its own worker edges. The
earlier hold repair of release 1.0 stopped on ``u_scaler.top_i[7]_reg/SE``,
a pin of the same kind, on a top that has since been rebuilt, so that case
was not checked.

Second attempt: guides cleared, shorts at the new cells
-------------------------------------------------------

Only the rerouted nets kept guides, and the nets of the 12 contacts were
routed again with the changed ones (223 nets). Track assignment then saw
2,171 wires and the third pass went through, but the violations stayed:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 671
     - 164
     - 166
     - 158
     - 157
     - 156
     - 161

The pass-5 report placed every marker at a new cell. 63 were shorts or
spacing between an old net and a new flop (``eco_trial_sequencer_5``,
``eco_trial_scaler_6``, ``eco_trial_control_6``, on M2), and 92 between an
old net and a new or rerouted net beside them. The new cells sit in sites
that fillers and decaps held, which the release's M2 routing crosses, and
SDFHx1 has M2 shapes on its SI and SE pins. Without guides the router cannot
move the old nets, so it never converges. The run was stopped in the
seventh pass.

Old wires on M1 and M2 within 0.05 um of a new cell are now routed again as
well (203 nets). That first took 11 existing clock leaf nets along, so old
clock wires on M1 and M2 are placement blockages while the new cells are
legalized, and no clock net of release 1.0 is routed again.

Third attempt: markers on untouched clock nets
----------------------------------------------

Global routing took 426 nets (223 as before and the 203 crossing nets),
8,625 um, with no overflow. Detailed routing at 6 threads went from 1,426
violations after the first pass to 121, 69 and 40, and then stayed at 40
(9 metal spacing on M1, 30 on M2, one cut spacing on V5). The second
trial's report shows the same kind: every remaining marker lay between the
rails or a neighbour and one of the 19 clock nets that carry a non-default
rule (``clk_htree``, ``clk_trunk_1``, ``clknet_0_ctl_clk`` and others),
many of them far from any new cell. Those wires are untouched and passed
sign-off's DRC in release 1.0, so a fresh router session reads its own rule
more strictly on them than the session that routed them. With no guides
it cannot mend them, and in its first stubborn-tile pass its memory grew to
31 GB and the process was killed (41 min 5 s)::

    [INFO DRT-0195] Start 5th stubborn tiles iteration.
        Completing 70% with 39 violations.
        elapsed time = 00:09:38, memory = 31533.63 (MB).
    bash: line 1:   555 Killed   .../openroad -exit -no_init -threads 6 ... route.tcl

Untouched nets now drop their non-default rule for the detailed route and
take it back before the database is written, the route ends after its
sixth pass, and the stage fails on any marker left.

Fourth attempt
--------------

The same 426 nets, on the same global routing, routed clean::

    [INFO DRT-0199]   Number of violations = 1381.     (first pass, 9 min 15 s)
    [INFO DRT-0199]   Number of violations = 81.       (second pass, 9 min 13 s)
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.        (first stubborn-tile pass)
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Filler placement closed the gaps with 163 cells, and the flow's final
report and GDS merge ran on the variant (``make eco-trial-final
eco_trial-report``). ``flow/cdd_top_eco/report.tcl`` read the extracted
parasitics of each corner with the flow's SDC (scan enable and test inputs
free, so shift paths are timed in the functional clocks). The same script
on the release database gives the figures before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - cells added, of them flops
     - 0
     - 115, 40 (69 gates, 40 flops, 4 leaf and 2 pad buffers)
   * - cells of release 1.0 moved or removed
     - 0
     - 0
   * - fillers and decaps removed
     - 0
     - 177 under new cells (listed with the cell on each), 163 new
       fillers in the gaps left
   * - nets routed again
     - 0
     - 426 (211 changed, 203 crossing new cells, 12 gcell-line ends)
   * - detailed route, 6 threads
     -
     - 19 min 43 s, 0 violations (physical step 1 min 21 s at 3 threads)
   * - final report and GDS
     -
     - 4 min 38 s and 10 s
   * - setup at SS, TNS
     - +12.5 ps, 0
     - +15.7 ps, 0
   * - hold at SS
     - +10.5 ps
     - +20.5 ps
   * - setup at FF
     - +222.3 ps
     - +213.5 ps
   * - hold at FF, TNS
     - -4.7 ps, -10.5 ps
     - +2.9 ps, 0
   * - ``clk`` top registers at SS (min, median, max)
     - 402.6, 422.2, 434.4 ps
     - 405.8, 425.2, 437.2 ps; new flops 425.7 to 430.3 ps
   * - ``clk`` top registers at FF
     - 247.7, 257.2, 266.0 ps
     - 249.6, 259.2, 267.9 ps; new flops 257.1 to 262.0 ps
   * - ``ctl_clk`` registers at SS
     - 149.0, 153.7, 207.5 ps
     - 148.7, 153.4, 208.2 ps; new flops 172.8 to 174.6 ps
   * - ``ctl_clk`` registers at FF
     - 84.5, 88.7, 120.1 ps
     - 84.3, 88.9, 120.5 ps; new flops 96.1 to 98.1 ps
   * - scan chains
     - 64 to 70: 549 or 550, 71: 157
     - 65: 575 (25 new), 71: 172 (15 new), others as before

The flow's SDC reads -4.7 ps of hold at FF on the release database, which
sign-off's mode SDCs do not (+7.4 ps in the release run). Only the flow's
view was measured here.

Every ``clk`` register of the top arrives 2.6 to 2.8 ps later at SS than in
the release (1.7 to 1.9 ps at FF), and those below the two tapped branch
nets up to 7.4 ps later. The trunk nets ``clk_htree``, ``clknet_0_clk_top_0``
and ``clk_trunk_2`` gained 1.1 to 1.2 fF in extraction without a change to
their own wires: rerouted nets now run beside them at default spacing,
which is the price of holding their rule back. ``ctl_clk`` moved by less
than 0.4 ps. Padding decided on release parasitics put the new ``clk``
groups at 415.2 to 422.2 ps against the median of 422.2 ps; once extracted
they lay 425.7 to 430.3 ps against 425.2 ps, inside the window.

Checks of the physical step
---------------------------

The physical step stops on a patch that breaks its rules. On a copy of the
stand-in patch with ``u_scaler.norm[3]_reg`` moved by one site it stopped
with ``[ERROR FLW-0951] the patch moved 1 and removed 0 cells of release
1.0``, and with one flop left out of ``eco_flops.txt`` with ``[ERROR
FLW-0957] new register eco_trial_control_14 is not in eco_flops.txt``. The report
failed the trial against a copy of the release database with the same cell
moved (``ECO FAIL: 1 cells of release 1.0 moved and 0 removed``). Its test
of the clock window was not seen to fail.

Not checked
-----------

- The whole-chip clock insertion and skew (``make clock-insertion``) and
  flat timing were not run on the trial: the own checks read the release
  variant only. The trunk's extra 2.6 ps reaches the slices through
  ``clk_htree`` as well, so the skew change is not known.
- Sign-off was not run on the trial, nor DRC or LVS on its GDS.
- The 12 gcell-line contacts other than ``u_rsd_in.beat_data[109]_reg/SI``
  were routed again on the strength of the same geometry, not because each
  was seen to fail.
- Holding the non-default rule back lets new wires run at default spacing
  beside the clock trunk. A run that keeps the rule and compares the
  remaining markers with those of the untouched release database was not
  tried.
- Detailed routing takes about 20 minutes at 6 threads however small the
  change, since its first two passes cover the whole die.
- The comments of ``route.tcl`` and ``config.mk`` were reworded after the
  fourth attempt, with no change to the commands.
