Release 1.1 ECO: first runs
===========================

Release 1.1 adds USER_MASK as a functional ECO on the routed release 1.0
top (specification, section Release 1.1). This record covers the first
runs of the whole chain, from a clean clone to the ECO'd top's sign-off and
own checks. They did not give the release: the ECO'd top misses setup at
SS and Liberty's slew limit on new cells. Both causes are known, one is
fixed in the RTL patch since, and the other is open.

Release 1.0 rebuilt
-------------------

A clean clone of ``c57075f`` (release 1.0's RTL and scripts) went into an
empty build folder at 22:06 UTC on 2026-12-26, and ``make NUM_CORES=12
views-slice final-top`` built both levels. The first start was killed by
the kernel at 23:11 in the slice's detailed route (17.8 GB resident), while
two development routes shared the machine's 47 GB. The same command then
went on from the saved stages and ended at 01:43. The final DEF and
netlists of both levels are byte for byte those of the release 1.0 run
(``runs/release_1_0.rst``), and the SPEF files differ only in their date
line, so ``make`` still rebuilds release 1.0 exactly.

Three starts of ``make signoff``
--------------------------------

The clone was then brought to the ECO's commits and ``make NUM_CORES=12
signoff`` started in it. Release 1.0's stages were up to date and did not
run again.

.. list-table::
   :header-rows: 1

   * - Commit
     - Started
     - Ended
   * - ``908b379``
     - 01:50
     - stopped in the ECO's detailed route, to take the trial's fourth
       routing fix (``runs/eco_trial.rst``)
   * - ``f6a1f7f``
     - 02:08
     - the ECO's detailed route ended with 31 markers (``FLW-0972``), 27
       of them shorts on M2 between untouched nets and the new flops'
       pins: the test for old wires over new cells took only cells named
       ``eco_*``, and the patch keeps the synthesized names of its flops
   * - ``aec9bef``
     - 02:36
     - the ECO routed clean; the ECO'd top's sign-off failed ``slack``,
       ``electrical``, ``frozen`` and ``record``

Functional patch
----------------

``flow/cdd_top_eco/patch_netlist.py`` compared release 1.0's final netlist
with the synthesis of the patched RTL, register by register, and
``patch_apply.py`` copied the logic of the new and changed registers into
the routed top::

    patch_netlist: 39 new registers, 72 changed registers, 391 cells and 37 inverters, 97 nets of release 1.0 reused (2 equal in simulation refused by cec), 176 leaves
    patch_apply: 391 logic cells, 37 inverters, 39 registers, 467 new nets, 72 registers with a new D, 72 old nets left without a load removed

The changed registers are ``reg_rdata[31:0]``, ``u_scaler.norm[15:0]``,
``u_scaler.mantissa_q_n[15:0]``, ``u_reg_port.state[4:0]``, ``reg_ack``,
``clr_req`` and ``u_tap.dr[29:28]``. Sign-off's ``equiv`` proved the ECO'd
netlist equal to the patched RTL's synthesis.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO'd top (``aec9bef``)
   * - cells added (sign-off ``frozen``)
     - 488: 467 of the patch (39 flops), 7 leaf and 14 pad buffers
   * - cells of release 1.0 moved, removed, resized
     - 0, 0, 0
   * - fillers and decaps taken out for new cells
     - 523 (3,741 lifted around the new cells, 3,218 put back; each one
       left out is listed with the new cell over it)
   * - nets routed again
     - 1,347 (sign-off); the ECO's own count of 1,291 is 761 changed nets,
       530 old nets whose M1 or M2 wires crossed a new cell, and 12 whose
       wire ends on a pin at a gcell line
   * - detailed routing
     - 0 markers after 6 passes, 14 min 32 s at 12 threads, 18.0 GB peak
   * - new flops' clock arrival, SS
     - clk 428.3 to 433.2 ps against the top's 407.2 to 436.4 (median
       424.5); ctl_clk 166.9 to 177.9 against 150.5 to 215.0
   * - scan chains (``make scan-shift`` passes, 72 chains)
     - 64: 559, 65: 559, 68: 555, 71: 169 flops; 66, 67, 69, 70 unchanged
   * - sign-off routing, DRC, LVS, grid, IR
     - pass (drop 1.223%, 0 router violations, 0 judged DRC markers)

Sign-off of the ECO'd top
-------------------------

``signoff run signoff/cdd_top_eco.toml`` passed 26 checks, equivalence,
crossings, gate simulation of the patched bench, coverage and mutants
among them, and the ECO's goals (cells moved 0, cells added 488 of at most
560, nets routed again 1,347 of at most 1,400). It failed four::

    FAIL  slack        52 of 54 items passed
            fail setup/func/SS: -0.17585 ns (at least 0), live_reg/QN to u_scaler.win_mask_reg/D; 14 of 9628 endpoints miss, by 0.3405 ns in all
    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 63 pins over; worst eco_43048/B 1.201 ns (at most 0.32), eco_43038/B 1.021 ns (at most 0.32)
    FAIL  frozen       6 of 7 items passed
            fail listed: 1 frozen.except names that match no change: FILLER_*
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for cdd_top_eco

Hold passed (+6.4 ps at FF, against +7.4 in release 1.0), and the chip's
workload power is 221.5 mW (221.4).

Causes and what followed
------------------------

- ``win_mask`` (-175.8 ps). The sequencer registered each window's mask
  bit from the issue logic, and the patch copied that logic (the start of
  a symbol, the bank switch and an 8-to-1 multiplexer) from the patched
  synthesis without the sizing that release 1.0's own copy had from its
  flow. Since ``2103ce4`` the scaler reads the bit from the mask in use in
  the cycle of ``win_valid``, which is the same bit (the mask in use
  changes only at the edge that issues a block's first window); the
  patched bench passes, the patch falls to 38 flops and 398 gates, and
  sign-off's equivalence passes on the patched database of the development
  build. That database was not laid out.
- The scaler's products (13 endpoints, down to -25.7 ps at
  ``u_scaler.low_i[40]_reg``) and the slew failures. The patch connects
  its new cells to nets of release 1.0 without buffering. On the product
  path, the inverter ``_32978_`` (``INVx1``) now drives 15.6 fF with a slew
  of 243 ps and takes 109.8 ps, where release 1.0 had 26.4 ps of slack on
  the same endpoint. The worst slew, 1.2 ns at ``eco_43048/B``, is of the
  same kind. The ECO's physical steps have no design or timing repair yet.
  This is open: the next run needs repair of the new cells and of the
  release nets that they load, with every old cell kept as it is. A first
  try, design repair on placement estimates after the scan step with every
  old cell and every old net that no new cell loads held as dont-touch,
  stopped in the development build with ``[ERROR RSZ-3006] Failed to
  insert buffer before loads for net _16527_`` and was not kept.
- ``frozen``: the check does not count filler cells, so ``FILLER_*`` is no
  longer listed. A rerun of ``frozen`` alone on the same build passed.
- ``record``: the ECO'd top has no row in ``runs/signoff.csv`` until a run
  passes.

Own checks on the ECO'd top
---------------------------

``make signoff`` ran the own checks on the ECO'd top beside its sign-off
run, with ``TOP_VARIANT=eco``. MBIST on the final netlists passed (26
macros, done 3,256 ``clk`` cycles after start, and an injected fault seen in
each). The run was stopped while the drop maps were running, at 04:07,
to land this work within the session, so the drop maps and the hand-off
views of the ECO'd top were not finished in this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - ECO'd top (``aec9bef``)
   * - scan shift
     - 72 chains flush
     - 72 chains flush (64: 559, 65: 559, 68: 555, 71: 169 flops)
   * - four-state reset (``xcheck-final``)
     - pass, 20 probes
     - pass, 20 probes, ID reads 0x2CDD0001
   * - SLVT share, top
     - 9.8%
     - 9.77%
   * - flat timing, setup at SS
     - +12.5 ps
     - -175.8 ps in func and mbist (TNS -340.5 ps), the paths of the
       sign-off run; shift passes
   * - flat timing, hold at FF
     - +5.2 ps
     - +5.2 ps (inside a slice, as before)
   * - whole-chip skew, SS and FF
     - 86.8 ps, 61.3 ps
     - 87.2 ps, 61.2 ps (clock insertion passes)
   * - insertion at SS
     - at most 462.4 ps
     - at most 464.5 ps
   * - top sinks' span at SS, top against slices at FF
     - 34.0 ps, 13.7 ps ahead
     - 30.2 ps, 13.8 ps ahead (goals 30 and 10 ps)
