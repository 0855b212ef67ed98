Ystad-CDD verification
======================

The design is verified at the ports of ``cdd_top`` by one self-checking
testbench, ``tb/cdd_tb.sv``, written from the specification and the
interface note. It reads its stimulus and the expected outputs from the
case folders in ``tests/cases``, which the reference model writes, and it
does not look inside the design, apart from two probes in a build of its
own (section RTL probes). The slice is verified through the top:
its sign-off configuration runs the same bench with the slice standing as
``dut.g_slice[0].u_slice``.

Reference model and cases
-------------------------

``model/cdd_model.py`` is the bit-exact model of the chip at its ports. It
holds the arithmetic of the specification (correlation, scaling by the
inverse norm, update, rounding and saturation), the packing of the
streams, the receivers' alignment rules, bank selection by RB number and
the sticky errors. ``model/test_model.py`` checks the model against
floating point, checks that a sweep is a projection, and checks the
receiver and bank-selection rules on small hand-made streams. It also
regenerates every case and compares it with the committed folder.

Each case starts with both bank pairs clear. A case may also hold a core
reset alone, given in its ``resets.txt`` as the number of residual and
channel items that the chip has taken before it. There the model clears
the sticky errors and both inputs, so a symbol or load in flight is lost
and the rest of it is discarded, and it keeps both bank pairs with their
blocks (specification, section Resets).

``model/gen_cases.py`` writes the cases. Each holds the two input streams,
the expected ``rsd_out`` beats and ``est_out`` words, the sticky errors at
the end and the fate of every symbol and load.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
     - Errors
   * - ``workload``
     - loads of RB 10 and 11, 14 symbols of each, random full-scale data
     - none
   * - ``basic``
     - one load, four symbols
     - none
   * - ``rb_switch``
     - two RBs of three symbols each with different norms, back to back
     - none
   * - ``loads``
     - a short and a long load, a block retired unused, two symbols whose
       load was lost
     - ``0e``
   * - ``align``
     - ``last`` early, beats without ``first``, a symbol cut by a new
       ``first``, a symbol without ``last``
     - ``01``
   * - ``scaling``
     - norms over every shift and the mantissa limits, saturating deltas
       and updates
     - none
   * - ``core_reset``
     - loads of RB 150, 151 and 152, seven symbols of RB 150 and four of
       RB 151, a core reset alone after 480 beats and 4,193 words (word 0
       of RB 152's load taken)
     - ``02``
   * - ``core_reset_fresh``
     - another load of RB 151, two symbols
     - none

The bench compares every output beat and word with the case, with its
``first``, ``last`` and RB number. At the end of a case it reads ERROR
and STATUS. Because the expected outputs depend only on the order of the
items, any run may stall the sources and sinks as it likes.

Testbench runs
--------------

The runs are listed in ``design.json`` (and in the slice's own
``designs/cdd_slice.json``). ``+test`` takes one run or a comma-separated
list, each from its own power-on, so ``design.json`` holds the fourteen
runs below in the twelve entries that sign-off allows (``r4,core_reset``
and ``scaling,tap_rest``). Every entry ends with ``BENCH PASS`` or ``BENCH
FAIL``. The last column names the finding of the design review that the
run covers.

A case starts after power-up, a common reset or the BIST hold, which clear
both bank pairs. Where a run restarts a case after ``rst_n`` alone, the
pairs keep their blocks. The run then holds both sources, reads STATUS,
checks that the live pair is still loaded and moves the case's RB numbers
on past the kept blocks (``rb_shift``), so that the outcome is the model's.
A block left unused in the idle pair is retired by the case's first symbol,
and the run then also expects ``CHN_UNUSED``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 38 8

   * - Run
     - Drives
     - Checks
     - Finding
   * - ``workload``
     - case ``workload`` at full rate from power-up
     - every output; 768 cycles per symbol over symbols 4 to 27
       (``FIGURE sweep_cycles``); the channel ready rule (below)
     - R1
   * - ``r1``
     - case ``workload`` with a three-symbol starvation, a two-symbol
       ``rsd_out`` stall and a 600-cycle gap between beats 47 and 48
     - first symbol after reset; STATUS during sweeps; 768 cycles per
       symbol after each disturbance
     - R1, R13
   * - ``r2``
     - case ``loads`` with every load held back until residual beats
       wait, then again after ``rst_n`` alone at RB numbers moved on by 8
     - every output; ERROR ``0e``; that loads did come late; the live
       pair still loaded after ``rst_n``
     - R2, R12
   * - ``r4``
     - case ``rb_switch`` with a two-symbol ``est_out`` stall, then
       again after a common reset with RB numbers 255 and 0
     - every estimate across the bank swap and the RB wrap
     - R4
   * - ``r5``
     - BIST through the TAP in the middle of ``workload``, then a core
       reset and case ``basic``
     - ports idle within 12 ``clk`` edges of Update-DR; BIST passes; a
       checked sweep after the reload
     - R5
   * - ``r6``
     - case ``align``; single-beat symbol and load after ``rst_n`` alone;
       ``rst_n`` alone in the middle of a symbol and of the only load,
       with the cut tails sent
     - every output; ERROR; the first load and symbol after each reset
       are processed; the live pair still loaded after ``rst_n``
     - R6, R11, R14
   * - ``resets``
     - ``rst_n`` alone while a symbol leaves; ``ctl_rst_n`` alone with a
       read pending; both at their minimum length, alone and together (a
       common reset), after random traffic that follows a common reset;
       each reset stepped through an ERROR clear
     - ports idle in reset; register reads during ``rst_n``, with the live
       pair still loaded; an access in the first cycle after each reset;
       no lost or false clear
     - R6, R11, R15
   * - ``ports``
     - case ``rb_switch`` with random stalls on all four streams; the
       register map; the TAP; ERROR clears that meet a setting of
       ``RSD_ALIGN`` at 48 offsets
     - handshake rules; register and TAP contents; the clear ordering of
       the interface note
     -
   * - ``mbist``
     - BIST on all 26 macros; a start held over a core reset; exits by
       ``ctl_rst_n`` and by Test-Logic-Reset; case ``basic``
     - pass, BIST_FAIL and STATUS; done no earlier than 2,562 cycles and
       still set later; no second run from a held start; a checked sweep
     - R5
   * - ``mbist`` with ``+macro_fault=u_norm_mem``
     - as ``mbist``, with norm memory read bit 0 stuck at 1
     - fail bit 24 only, pass clear; the held start shows no new fail
     - R5
   * - ``mbist`` with a slice bank fault
     - as ``mbist``, with read bit 0 of slice 3 bank 0 stuck at 0 at
       address 254 only
     - fail bit 6 only, pass clear
     - R5
   * - ``scaling``
     - case ``scaling``
     - every output at the limits of the number formats
     -
   * - ``core_reset``
     - case ``core_reset``: ``rst_n`` alone for 8 cycles once the fifth
       symbol of RB 150 has left ``est_out``, with RB 151 loaded in the
       idle pair and word 0 of RB 152 waiting at the port; the residual
       source holds symbol 6 until after the reset and the channel source
       goes on. Then a common reset, and BIST with the core reset that
       ends it, each followed by case ``core_reset_fresh`` (RB 151, then
       RB 150) with its load held for two sweeps
     - STATUS [4:2] the same after the reset as before it; every output of
       RB 150's last two symbols and RB 151's four; ERROR ``02`` (the rest
       of RB 152's load discarded); STATUS [4:2] = 0b100 after power-up,
       the common reset and the BIST hold, and no output before the held
       load is sent
     -
   * - ``tap_rest``
     - as ``r5``, with TCK resting at 0 for 300 ``clk`` cycles after its
       falling edge in Update-IR of BIST_CTRL and in Update-DR of select
     - every sample of the stream ports idle from the 13th ``clk`` edge
       after that falling edge in Update-DR until TCK runs again; BIST
       passes; a checked sweep after the reload
     - R5

The macro models in ``tb/models`` take the fault plusargs.
``+macro_fault=TEXT`` holds read data bit 0 at 1 in every macro whose
instance name contains TEXT, ``+macro_fault_value=0`` holds it at 0
instead, and
``+macro_fault_addr=N`` limits the fault to address N. Address 254 is read
by every March element that reads, but it is the first address of none,
so an engine that reads only at the start of an element misses it.

Every run also applies these monitors:

- Outputs on ``clk`` change only at a rising ``clk`` edge, ``reg_ack``
  only at a rising and ``tdo`` only at a falling ``ctl_clk`` edge.
- A beat or word offered on ``rsd_out`` or ``est_out`` stays unchanged
  until it is taken.
- The stream readies are low from the fourth ``clk`` edge after ``rst_n``
  falls, all four ports are idle from the sixth, and they stay idle under
  the BIST hold. ``reg_ack`` stays low in a control reset and never rises
  without a request.
- ``reg_rdata`` changes only at the edge at which ``reg_ack`` rises, or
  during a control reset and the three ``ctl_clk`` edges after it.
- Within a load and outside a reset or the BIST hold, ``chn_in_ready``
  may be low only on words 0 to 2 (behind a first word that waits for the
  idle pair), and on a norm word for single cycles. The ``workload`` run
  prints the number of such norm stalls.

Both resets synchronize their assertion, so for the first edges of a reset
the port registers still show the traffic in flight or, at power-up, a
random state. The bench therefore counts no handshake as a transfer while
the reset pin of the port's domain is low. A beat taken on ``rsd_out`` or
``est_out`` during ``rst_n`` is neither checked nor counted, a beat or word
offered on ``rsd_in`` or ``chn_in`` is offered again after the reset, and
an acknowledge during ``ctl_rst_n`` answers nothing, so the request stays
up and is served after the release. The idle checks above still apply
from their edge. Before this rule, the netlist runs from a random start
took a stale output beat at the second ``clk`` edge as the first beat of
the case, and every later beat then failed. With it, the slice's
``gatesim`` passed 22 of its 24 items from every start. The two left were
the run with the slice bank fault on both netlists, where the flattened
netlist names the macro ``u_u_bank0.u_macro``, so the fault plusarg
matched no macro and BIST passed. The models now read ``*`` in the fault
text as any run of characters and the run names
``g_slice[3].u_slice.*u_bank0``. The slice's ``gatesim`` then passed 24 of
24 items, on the second whole sign-off run of the two-lane slice
(``runs/signoff_slice.rst``) and on the release run's one-lane slice
(``runs/release_1_0.rst``).

The twelve entries simulate in 15.2 s in all (``rtl_simulation_s`` of
``signoff run signoff/cdd_top.toml --only design,bench -j 3`` on commit
``1776552``), within the 40 s that the mutant and netlist runs allow. The
same command gave 12.5 s for the twelve runs of commit ``cd51f34``, before
``core_reset`` and ``tap_rest``, on the same machine.

RTL probes
----------

Two rules cannot be seen at the ports in a two-state simulation, so the
bench checks them on registers inside the top. The probes name registers
that a netlist does not have, and sign-off's bench must stay at the ports,
so they are compiled only where ``CDD_RTL_PROBES`` is defined.
``tb/run_probes.sh`` builds the bench that way under
``build/bench/probes1`` and runs every entry of ``design.json`` on the RTL
(``tb/run_probes.sh 2`` at two lanes). It passes when every run passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Probe
     - Rule
   * - ``u_bist_ctrl.done_q``, ``pass_q``, ``fail_q``
     - pass and the fail bits do not change in the ``clk`` cycle in which
       done rises, while done is set, or in the cycle in which done falls.
       The three cross to ``ctl_clk`` as separate bits of one level
       synchronizer, so only then does every read that shows done show the
       final result (interface note, section TAP). The probe is active in
       every BIST run: ``r5``, ``tap_rest``, ``core_reset`` and the three
       ``mbist`` entries.
   * - ``u_tap.ir``
     - 0.5 ns after the falling edge of TCK in Update-IR, the instruction
       register holds the instruction just shifted in, in the runs that
       rest TCK there (``tap_rest``)

We ran ``tb/run_probes.sh`` and ``tb/run_probes.sh 2`` on commit
``1776552``, and every entry passed at one and at two lanes. During the
rest of TCK in ``tap_rest`` the stream ports were last sampled active at
the 3rd ``clk`` edge after the falling edge in Update-DR at one lane, and
at the 4th at two lanes.

Runs seen to fail
~~~~~~~~~~~~~~~~~

The new checks were run on RTL that breaks each rule:

- On the RTL of commit ``cd51f34``, where a core reset cleared the bank
  flags, the TAP updated at the rising edge that leaves the Update state,
  and done and pass rose together, ``core_reset`` and ``tap_rest`` failed
  in the bench that sign-off builds, and the BIST probe failed in every
  BIST run::

      ERROR cycle 6214 (5859.700 ns): STATUS [4:2] reads 100 after a core reset alone, expected 011
      ERROR cycle 9285 (8756.227 ns): core_reset: rsd_out gave 480 of 481 beats in 3072 cycles
      ERROR cycle 24645 (23240.707 ns): core_reset not complete after 15360 cycles: rsd_in 674 of 1056, chn_in 6288 of 6288, rsd_out 480 of 1056, est_out 240 of 528
      ERROR cycle 4183 (3945.041 ns): stream ports active at 287 of the 287 clk edges from edge 13 on, while TCK rests at 0 after its falling edge in Update-DR of BIST select
      ERROR cycle 3515 (3314.200 ns): instruction register holds 0001 after the falling edge of TCK in Update-IR, expected 1000
      ERROR cycle 3870 (3649.882 ns): BIST fail 0000000 and pass 0 changed to 0000000 and 1 as done rose
      ERROR cycle 8573 (8084.811 ns): BIST fail 1000000 and pass 0 changed to 0000000 and 0 as done fell

  The last line is from the run with the norm memory fault. On that RTL
  ``r2``, ``r6`` and ``resets`` also fail, on the check that the live pair
  stays loaded after ``rst_n`` alone.
- On a copy of the present RTL whose bank flags a common reset does not
  clear, ``core_reset`` failed with ``STATUS [4:2] reads 110 after a
  common reset, expected 100``, and the old block of RB 151 served the
  new symbol (``core_reset_fresh rsd_out beat 0 ... slice 0 reads
  3d171c44, expected 102ef710``).
- On a copy whose bank flags the BIST hold does not clear, it failed with
  ``STATUS [4:2] reads 001 after BIST and a core reset, expected 100``,
  and the symbol of RB 150 was dropped against the kept RB 151 (ERROR
  ``04``, nothing sent on ``rsd_out``).

Assertions in the RTL
---------------------

Immediate assertions in the RTL fail a run through ``$error``. The mutant
tool reads the RTL without them, so they are never mutated themselves.

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
   * - ``cdd_slice_ctrl``
     - no residual word is read while an update of it is pending (the
       read-after-write distance of the loop); no staged word is written
       over a pending update; no load into a bank that a window reads;
       window and delta order
   * - ``cdd_stage_buf``
     - no overflow of the 24 staging words plus skid; no take from an
       empty buffer
   * - ``cdd_out_buf``
     - no overflow, no pop without a beat, no last-user window before the
       buffer drained
   * - ``cdd_delay_line``
     - no overflow, no delta without a waiting word
   * - ``cdd_slice``
     - ``LOOP_SPARE`` is not negative (elaboration)

The read-after-write assertion is active in every run, so every residual
read of every sweep is checked at one lane, and in the workload at two
lanes (below).

A netlist starts from random register values, and its reset synchronizer
releases ``rst`` only a few clk edges after the pin. The delay line's checks
therefore wait for a first reset (``ifndef SYNTHESIS``), and so do those of
``cdd_slice_ctrl``, ``cdd_out_buf`` and ``cdd_stage_buf`` since the third
build. Before that the latter failed every gate-level run of the top from
random starts. With the guard the top's gate-level simulation passed 24 of
24 on the third and fourth two-lane tops (``runs/signoff_top.rst``). The
guard took the checks out of synthesis, which had kept logic for them: the
two-lane slice synthesizes to 34,527 cells against 34,669.

Two-lane workload
-----------------

``make lanes2`` runs ``tb/run_lanes2.sh``, which builds the bench with
``CDD_LANES=2`` under ``build/bench/lanes2`` and runs ``+test=workload``
and ``+test=core_reset``. It passes when both runs pass, and the workload
then prints ``FIGURE sweep_cycles 384``, the rate at two lanes. The
read-after-write assertion then checks the 24-cycle window with its four
spare cycles. It stays outside sign-off because sign-off's bench cannot set
``LANES``.

We ran ``make lanes2`` on commit ``1776552``. Both runs passed, the
workload at 384.00 cycles per symbol.

Four-state reset
----------------

``make xcheck`` simulates the RTL in Icarus with four-state values from
power-up, with both resets applied together and then with the control
reset first, and reads every register afterwards. It fails if any of its
probed outputs is unknown after reset. We ran it on commit ``f8fdd7d`` at
one lane, and both orders passed with 20 probes known after reset.

Coverage and mutants
--------------------

The one-lane figures come from the same command on both levels, with the
tool's default mutant draw, on the RTL and bench of commit ``1776552``:

- ``signoff run signoff/cdd_slice.toml --only
  lock,design,bench,coverage,mutants -j 2``;
- ``signoff run signoff/cdd_top.toml --only
  lock,design,bench,coverage,mutants -j 3``.

Every check of both runs passed (lock was not applicable, since the
checkout has no lock folder beside it). The two-lane figures are those of the
earlier builds, from ``signoff run`` on commit ``df251a1`` on 2026-12-25:
``--only bench,mutants,coverage`` on the top and ``--only bench,mutants``
on the slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Top, one lane
     - Slice, one lane
     - Top, two lanes
     - Slice, two lanes
   * - mutants caught, all modules
     - 26 of 30
     - 27
     - 29
     - 27
     - 29
   * - mutants caught, control logic
     - 14 of 20
     - 16
     - 17
     - 17
     - 17
   * - lines covered
     - 90%
     - 99.8% (1,163 of 1,165)
     - 100% (444 of 444)
     - 99.8% (1,144 of 1,146)
     -
   * - branches covered
     - 90%
     - 99.7% (635 of 637)
     - 100% (220 of 220)
     - 99.7% (614 of 616)
     -
   * - bench simulation time
     - 40 s
     - 15.6 s
     - 15.0 s
     - 8.9 s
     - 10.1 s
   * - cycles per symbol
     - 768 (384 at two lanes)
     - 768
     - 768
     - 384
     - 384

The one-lane simulation times were taken on a machine on which the twelve
runs of commit ``cd51f34`` take 12.5 s (section Testbench runs).

Each level's mutants are drawn from its own RTL, and the generate branches
of ``LANES`` change that RTL, so the one-lane draw is not the two-lane one
and its numbers below differ. The first one-lane run of the top, on commit
``ceec822``, caught 27 of 30 and 15 of 20. Its survivor 108 (in the
register port, ``req_q && write_error`` stuck at 0 for ``reg_rdata``)
cleared the read data at the start of every write to ERROR, while
``reg_ack`` stayed low. The interface note now states that ``reg_rdata``
changes only where ``reg_ack`` rises, the bench checks this in every run,
and the ``resets`` and ``ports`` runs catch the mutant. Every other
survivor of that run survives again.

At two lanes the checks added then caught these survivors of the two-lane
draw:

- top 95, the BIST start armed by a core reset, by the held start in the
  run with the norm memory fault, where a second run shows fail bit 24;
- slice 10, slice BIST done inverted, by the done time and its
  stickiness (run ``r5``);
- slice 26, 91 and 100, a bank engine that skips elements or reads, by
  the run with the slice bank fault.

The lines and branches not covered are the register port's wait for a
late clear acknowledge from ``clk`` and the default arm of its state
case, which no legal input reaches.

Remaining survivors
-------------------

Each survivor of the one-lane draw below was judged against the
specification. None changes what the ports show under legal use, so no
port-level test can catch it. The same seven survived the twelve entries
of the present bench in the top's run on commit ``1776552``, and the same
four in the slice's.

Top (``cdd_top``):

- 3, ``cdd_port_skid``, reset of ``skid_valid`` lost in the residual input
  port. The skid holds a beat only while the output register is full, and
  the reset clears that register in its first cycle, so the skid empties
  itself in the second. Every reset lasts at least eight cycles, and ready
  stays low throughout.
- 17, ``cdd_chn_in``, norm memory written on every channel word. The
  channel words then also write norm addresses of the idle bank, but the
  load's own norm words overwrite every one of them before the block can
  be used, and a scaler read wins any collision. The first such write to
  an address that a retiring block still reads comes about 40 cycles after
  the swap, after that block's last norm read. Both ends are counted from
  the end of the block's last window, so the lane count does not change
  the margin.
- 21, ``cdd_ram_256x64``, chip enable of slice 4 bank 1 stuck at 1. The
  bank is then read in every cycle, while writes still need their write
  enable. The slice takes read data only in the cycle after its own reads,
  so only power changes. The mutant tool sets such a mutant aside on a
  small design, but its analysis does not finish on the top.
- 92, ``cdd_sequencer``, group 1 region taken as full. A symbol starts only
  after its beat 95 has arrived, so its group 1 words are in staging or
  memory at the start. They are written in the free write cycles before
  the symbol's first updates, at most about 16 cycles after the start,
  while group 1 starts at least eight windows (384 cycles) later. The
  condition is therefore always true where it is tested.
- 98, ``cdd_march``, drain of slice 5's bank 0 engine one cycle shorter.
  The engine reports done a cycle early, but the fail flag of its last
  read is set on the same edge, and the slice reports done only when its
  bank 1 engine, which runs the same sequence, has finished a cycle later.
- 105, ``cdd_slice_ctrl``, slice 4 counts a last-user update as a
  residual write when it plans the staging writes. Last-user updates go to
  the output buffer, so their slot stays empty and a staged word waits one
  cycle more. Staging falls behind only while its head waits for a region,
  and a region is freed only in the last cycle of a last-user window,
  after which at least seven ordinary windows drain it. In a last-user
  window staging therefore either waits for its region or is at most one
  word behind, since at one lane every other write cycle is free and words
  arrive no faster. A staged word is delayed by at most one cycle, and the
  interface fixes no cycle that this could move. At two lanes the same
  mutant stops staging for a whole last-user window.
- 106, ``cdd_march``, ``busy`` of slice 0's bank 0 engine set by reset.
  After a core reset the engine reports done without a run, but the slice
  reports done only when all three of its engines are done, and a start
  clears the flag.

Slice (``cdd_slice``):

- 26, ``cdd_slice_ctrl``, reset of ``bank_read`` lost. The reset clears
  the window generator in its first cycle, so ``bank_read`` falls in the
  second, and the extra bank read of that cycle is not used.
- 98, ``cdd_slice_ctrl``, ``gen_slot`` reset to 1. Every window command
  sets the slot to 0 before the generator runs, and the slot is used only
  while a window runs.
- 109, ``cdd_slice_ctrl``, ``upd_next`` counts in idle cycles. Every delta
  starts its (u,k) at index 0, so the value left from idle cycles is never
  used.
- 110, ``cdd_slice_ctrl``, ``gen_group`` loaded in every cycle. The top
  changes ``win_group`` only together with a window command, so loading it
  every cycle gives the same value.

Release 1.1 bench, deferred
---------------------------

The bench of the deferred release 1.1 (specification, section Release 1.1:
user mask, deferred) is ``eco/tb.patch``. It adds the runs
``mask_users``, ``mask_switch`` and ``mask_regs`` on the user mask cases of
``tests/cases`` and expects ID and IDCODE 0x2CDD0001. It applies to
``tb/cdd_tb.sv`` of commit ``b58eb70``, where ``make eco-src`` builds the
patched bench and CI ran it, with coverage and mutants, on the patched
RTL. It does not apply to the present bench, where 6 of its 23 hunks fail.

What was not run
----------------

- Release 1.0.1's whole sign-off runs (``runs/release_1_0_1_signoff.rst``)
  ran the bench, coverage, mutants and the gate-level simulation on both
  levels at one lane: 24 of 24 gate-level runs pass at each level, with
  ``core_reset`` and ``tap_rest``. The project's own checks on the final
  netlists (scan shift, four-state reset, MBIST) ran on the same build.
  The two-lane builds' whole sign-off runs are recorded in
  ``runs/signoff_slice.rst`` and ``runs/signoff_top.rst``.
- BIST on the final netlists and the top's scan shift are simulated by the
  project's own scripts without cell delays.
- The present bench was not run in Icarus. Only the ``scaling`` run has
  passed there, on an earlier bench.
- ``tb/run_lanes2.sh`` covers ``workload`` and ``core_reset`` only. Every
  entry ran at two lanes once, through ``tb/run_probes.sh 2`` on commit
  ``1776552``, but no make target repeats that.
- ``make probes`` runs ``tb/run_probes.sh`` at one lane in CI. At two
  lanes the probes ran once (``tb/run_probes.sh 2``, commit ``1776552``).
- A netlist has no RTL probes, so in the gate-level runs ``tap_rest``
  checks the hold at the ports alone and nothing checks the BIST result
  crossing.
- ``core_reset`` resets between symbols, so no symbol is in flight and
  the producers resend nothing. ``rst_n`` alone in the middle of a symbol
  is left to ``r6``, which starts another case after it instead of going
  on with the same RB.
- A March engine that skips the last address of an element cannot be
  shown with a stuck-at fault, because each address is also visited by an
  element of the other direction. No coupling or transition fault model
  exists in the macro models.
- The release 1.1 runs do not run on the present bench (section Release
  1.1 bench, deferred).
