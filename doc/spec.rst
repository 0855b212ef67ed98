Ystad-CDD specification
=======================

Ystad-CDD is one chip of a four-chip daisy chain that detects 32 uplink
users on 64 antennas by coordinate descent. Each chip owns eight users.
For every resource block (RB, 12 subcarriers) and OFDM symbol it takes the
residual vector from its predecessor, runs one sweep over its eight users
and passes the residual on. For user u and subcarrier k a sweep computes::

    c        = sum over 64 antennas of conj(h[a,u,k]) * r[a,k]
    delta    = c * inv_norm[u,k]
    s[u,k]   = delta
    r[a,k]   = r[a,k] - h[a,u,k] * delta      for every antenna a

The estimate s starts at zero for each symbol and each user is visited once
per sweep, so the estimate equals the delta. The chip has two levels: the
partition ``cdd_slice``, hardened once and placed eight times, each slice
holding eight antennas, and the top ``cdd_top``.

The reference model in ``model/cdd_model.py`` is bit-exact with the RTL and
is the arbiter of every rule below.

This is release 1.0.1: release 1.0 with three changes of the top's RTL
(section RTL freeze). Release 1.1, a user mask planned as a functional ECO,
is deferred (section Release 1.1: user mask, deferred).

Number formats
--------------

Every narrowing step rounds half up (add half an LSB of the result, then
shift right arithmetically) and then saturates to the signed range of the
result.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Packing
   * - channel h
     - 10-bit signed I and Q
     - three entries per 64-bit word, entry j in bits [20j+19:20j], I in
       the low 10 bits of the entry, Q in the high 10; bits [63:60]
       reserved, ignored
   * - residual r
     - 16-bit signed I and Q
     - one per 32-bit lane on the ports (I in [15:0], Q in [31:16]); two
       per 64-bit memory word, antenna 2j in [31:0], 2j+1 in [63:32]
   * - slice partial sum
     - 30-bit signed I and Q
     - one per slice per (u,k); exact, it cannot overflow
   * - correlation c
     - 33-bit signed I and Q
     - exact sum of eight partial sums
   * - inverse norm
     - 16-bit unsigned mantissa m, 5-bit shift e
     - two per 64-bit word, 32 bits each: m in [15:0], e in [20:16],
       [31:21] reserved, ignored; the even norm in [31:0]
   * - delta and estimate
     - 16-bit signed I and Q
     - I in [15:0], Q in [31:16]; two estimates per 64-bit word

The arithmetic, with ``rnd(x, n) = (x + 2^(n-1)) >>> n`` and ``sat16``
clamping to [-32768, 32767]:

* Correlation per antenna: ``cI = hI*rI + hQ*rQ``, ``cQ = hI*rQ - hQ*rI``,
  summed exactly over the slice's eight antennas (30 bits) and over the
  eight slices (33 bits).
* Scaling: ``delta = sat16(rnd(c * m, 16 + e))`` for I and Q separately.
  The product c*m is 49 bits signed.
* Update per antenna: ``pI = hI*dI - hQ*dQ``, ``pQ = hI*dQ + hQ*dI`` (27
  bits), then ``r = sat16(r - rnd(p, 9))``.

The delta therefore carries 9 fractional bits relative to r/h. The norm
producer rounds half up, gives m = 65535 and e = 0 for a column energy of
512 or less, and chooses m and e so that ``m * 2^-(16+e)`` approximates
``2^9 / sum|h|^2`` over the 64 antennas; the chip treats m and e as opaque.

Sweep, windows and the loop budget
----------------------------------

Each slice has one complex multiply-accumulate lane (``LANES = 1`` in
``cdd_pkg``). The lane handles one antenna per cycle, so a (u,k) takes
``CYC_PER_SC = 8 / LANES`` = 8 cycles in each slice, and all eight slices
run in lockstep. The package also builds with two lanes, which changes no
port, memory layout or group size (verification notes, section Two-lane
workload).

The sequencer issues one window command per window to all slices. A window
is one user over one group of six subcarriers: group 0 holds subcarriers 0
to 5, group 1 subcarriers 6 to 11. A window lasts ``WINDOW = 6 *
CYC_PER_SC`` = 48 cycles. A symbol is group 0, users 0 to 7, then group 1,
users 0 to 7: 16 windows, ``768 / LANES`` = 768 cycles.

Inside a window the slice takes subcarriers kk = 0 to 5 in order and the
eight antennas of each in order, antenna a of subcarrier kk in window
cycle ``8*kk + a``. A residual word holds two antennas and is read with
the even one, so the slice reads one word every two cycles. Word address
in the residual memory: ``batch*64 + group*24 + kk*4 + j`` for antenna
pair j.

The loop hazard is the read of (u+1,k) one window after the read of (u,k).
Every residual word written by user u must be in memory before user u+1
reads it. Budget, counted in core cycles from the window cycle of the last
antenna of (u,k):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - residual and channel read, first multiplier stage
     - 1
   * - second multiplier stage, accumulate
     - 2
   * - slice output register and transport to the spine
     - 2
   * - eight-way reduction
     - 2
   * - scaling by inverse norm, round, saturate, delta register
     - 3
   * - broadcast to all slices and slice input register
     - 2
   * - update multiply and subtract
     - 3
   * - update of the word's odd antenna, one cycle behind the even one
     - 1
   * - write register and memory write
     - 1
   * - total, word 0 written
     - 17

The first three rows are ``SLICE_PSUM_LATENCY`` (5), the next three
``TOP_LATENCY`` (7) and the last three ``SLICE_UPDATE_LATENCY`` (5) in
``cdd_pkg``. Counting from t, the first window cycle of (u,k), the last
antenna is at t+7 and word 0 of (u+1,k) is read at t+48. A read and a write
of one address in one cycle are not allowed, so the write must be issued by
t+47. The loop takes 17 of those 40 cycles, and ``LOOP_SPARE`` = 48 - 8 -
17 = 23 cycles are spare for wire stages found in layout. Word j is written
2j cycles after word 0 and read again 2j cycles after word 0 of the next
user, so every word has the same margin. The slice does not elaborate with
a negative ``LOOP_SPARE``, and an assertion in the slice checks the
read-after-write distance on every residual read: no word may be read while
an update of it is still pending.

At two lanes both antennas of a word are updated together, so the loop
takes 16 cycles against a window of 24, and ``LOOP_SPARE`` is 4.

The channel entries and the old residual word of each antenna pair wait
for their delta in a delay line of ``DELAY_WORDS`` = 9 entries of 104 bits
(two 20-bit channel entries and one residual word). Its head is the
register that feeds the update. A pair enters every two cycles, and an
assertion in the line stops a run on overflow. At two lanes a pair enters
every cycle and the line has 14 entries.

The windows of a group issue back to back; the sequencer never stalls
inside a group except ahead of the last-user window (below). Each (u,k)
carries its batch, channel bank and norm bank bits down the pipeline, so
the scaler of an RB's last windows still uses that RB's norms after the
banks have swapped.

Channel banks
-------------

Each slice has two channel banks (``fakeram_256x64``). A bank holds one RB
of h for its eight antennas: 768 entries in (group, user, subcarrier,
antenna) order, entry ``e = ((g*8 + u)*6 + kk)*8 + a``, word ``e / 3``,
position ``e % 3``. A window reads 48 entries (16 words) sequentially, one
entry per cycle, so the slice reads one word every three cycles and takes
its three entries in turn. Two lanes take two entries per cycle from two
words every three cycles and realign them.

The top has the norm memory (``fakeram7_128x64``) with two banks of 48
words, bank b at addresses ``b*64`` to ``b*64 + 47``. Norm ``n = (g*8 +
u)*6 + kk`` sits in word ``n / 2``, half ``n % 2``. A channel bank and the
norm bank of the same number form one bank pair and swap together.

Each bank pair has a loaded flag and an RB number. One bank pair is live
(used by sweeps) and the other idle, and the live pointer names the live
one. A channel load always writes the idle pair. The loaded flag is set
when word 2,095 arrives with ``chn_in_last``, and the RB number is taken
from ``chn_in_rb`` on word 0. ``chn_in_ready`` is low while the idle pair
is loaded and not yet used.

Bank selection by RB number
---------------------------

Every symbol and every channel load carries an 8-bit RB number. The
sequencer selects the bank pair by matching numbers, never by counting
symbols. RB numbers are compared modulo 256: ``a`` is newer than ``b``
when ``(a - b) mod 256`` lies in 1 to 127, and numbers 128 apart count as
older. The producer sends loads in increasing RB order. A load older than
the live block is a protocol error whose outcome depends on timing. When a
complete symbol with RB number t is at the head of the queue:

1. If the live pair is valid and holds t, the symbol runs on it.
2. Otherwise, if the idle pair is loaded with t, the pairs swap at the
   symbol boundary, the old live pair is retired (its flag cleared, so a
   load can follow), and the symbol runs.
3. Otherwise, if the idle pair is loaded with a block older than t, that
   block lost all its symbols. It is retired, sticky error ``CHN_UNUSED``
   is set, and the rules apply again, so the sequencer waits for the next
   load unless rule 4 drops the symbol.
4. Otherwise, if the idle pair is loaded with a block newer than t, or the
   live pair holds a block newer than t, the symbol lost its channel load.
   The symbol is dropped whole (nothing leaves on ``rsd_out`` or
   ``est_out``) and sticky error ``RSD_NOCHN`` is set.
5. Otherwise the idle pair is empty, and the sequencer waits for the load.
   If that load never comes the chip waits, since only a newer load can
   show that the symbol's load was lost.

While the idle pair holds an unused block, the channel words behind it are
not accepted, so an error in a load queued behind it is seen only after
that block is used or retired.

In normal operation an RB has 14 symbols and rule 2 swaps the banks before
its first symbol.

A core reset alone keeps both pairs' loaded flags, their RB numbers and the
live pointer, since the channel banks and the norm memory keep their
contents. The symbols of a block that was complete before the reset
therefore run on it after the reset. A load in flight at the reset is lost.
Its pair stays not loaded, and the rest of the load is discarded under
``CHN_ALIGN``, since it comes without ``first``. The flags are cleared and
the live pointer returns to pair 1, so that the first load goes to pair 0,
by:

* the BIST hold, which loses the memory contents;
* a common reset (section Resets);
* the hold of the core from power-up until the first core reset.

Residual memory, regions and buffers
------------------------------------

Each slice has one residual two-port (``fakeregfile_128x64``) with two
batches of 48 words. Symbol parity selects the batch: the input port
toggles its batch bit after each complete symbol. Storage is tracked in four
regions, one per batch and group, 24 words each.

The sweep reads one word and writes one word every two cycles. The
residual scheme is the one that two lanes need, where both ports are busy
in every cycle. The updates of the last user of a group (the last-user
window) are not written back. They go into the slice's 24-word output
buffer and leave on ``rsd_out``.

Input beats are written into a staging buffer of 24 words plus a skid of
four words in each slice. Two beats, antennas 2j and 2j+1, form one word. A
staged word carries its region tag (batch, group), set by the input port's
beat counter. The word at the head of the staging buffer is written into
its own region in any cycle in which the residual write port has no update
to write, provided that the region is not full. A region becomes full when
its 24 words are written, and free again when the last-user window of that
group has read its last word, or when the input port drops the symbol that
was filling it. Staging is in order, so a word waits while the head waits.

The slices see the same beats and commands in the same cycles, so their
region flags agree. The top nevertheless uses the AND of all eight slices'
flags, and trusts its copy only ``FLAG_DELAY`` (8) cycles after its last
broadcast, which covers the registers at both ends of the slice ports.

Further rules of the buffers:

* ``stg_ready`` is high while at least ``STG_SKID`` + 1 words are free,
  counting a half-assembled word as used. With exactly ``STG_SKID`` the
  eight beats that may follow its fall overflow staging by one word.
* A region is freed in the last cycle of its last-user window. A region
  clear wins over a staged write in the same cycle.
* The output buffer presents one beat; a pop removes it when the pop
  reaches the slice's input register, and the next beat appears one cycle
  later. The upper half of a word always follows its lower half. The top
  pops only when no earlier pop is in flight, so the pops bring at most two
  beats in five cycles, 240 cycles a symbol, within the 768 of a sweep.
  The ``rsd_out`` port holds up to three beats (two queue entries and the
  port register), and after a stall of ``rsd_out_ready`` the three can
  leave in consecutive cycles.
* ``obuf_empty`` falls when a last-user command is registered and rises
  after the last upper half is popped, so it also covers words still in
  the update pipeline.
* A window's first read is issued two cycles after its command reaches the
  slice port. Deltas are held from their ``dlt_valid`` for the whole (u,k).
* The delay-line entries, staging words and output buffer words are
  clock-gated, each by its own ``cdd_clock_gate``.

Start conditions
----------------

The sequencer starts a symbol only when all of these hold:

* the input port has accepted its beat 95 with ``rsd_in_last`` (the
  symbol is complete, and group 1 is in staging or memory);
* its group 0 region is full in every slice;
* its estimate batch (the symbol's batch bit) has been read out;
* a bank pair for its RB number is live or swaps in (rules above).

It starts group 1 when group 1's region is full in every slice. It issues
a group's last-user window only when every slice's output buffer is empty.
Once a window is issued the pipeline never stalls, and a slow neighbour
only delays the next issue.

In steady state at least every other cycle of the residual write port is
free of updates, so the next symbol's staged words are written into their
regions while the current symbol runs, and back-to-back symbols take 768
cycles. At two lanes only the last-user windows leave the port free. The
next symbol's group 0 is then written during the current symbol's group 0
last-user window and its group 1 during the group 1 last-user window,
which gives 384 cycles. After a starvation the chip goes idle and starts
again when the start conditions hold.

Stream alignment and errors
---------------------------

Every stream input carries ``first`` on its first beat or word and
``last`` on its final one. After a core reset each input drops beats until
the next beat with ``first``, which is beat 0 of the next symbol or load.
A common reset of all chips therefore loses nothing that arrives after the
reset.

The receiver counts beats. A symbol or load is good when ``first`` comes on
beat 0 and only there, and ``last`` comes on beat 95 (residual) or word
2,095 (channel) and only there. Otherwise:

* ``first`` before the end: the partial symbol or load is dropped and the
  new one starts at this beat;
* ``last`` early: the partial one is dropped and the input waits for
  ``first``;
* the final beat without ``last``: the partial one is dropped and the input
  waits for ``first``.

Each drop sets sticky error ``RSD_ALIGN`` or ``CHN_ALIGN``. So does every
beat or word discarded while the input waits for ``first``, including the
tail of a transfer cut by a core reset, so a symbol sent without ``first``
never disappears silently. ``first`` and ``last`` together on beat 0 count
as an early ``last``, and ``first`` on the final beat as ``first`` before
the end. The ``last`` flag of a discarded beat is ignored. A dropped
symbol never starts, because a symbol starts only after its beat 95 has
arrived with ``last``. The regions it was filling are cleared once its
staged words have drained, and ``rsd_in_ready`` is low until then. A dropped
load leaves the loaded flag clear. The batch bit does not toggle for a
dropped symbol. If an odd number of its beats was broadcast, one zero beat
is added so the slices' pairing of beats into words stays aligned. Only the
regions it reached are cleared (group 1 only if a beat from 48 on was
broadcast), and the clear goes out after eight cycles without a broadcast
with every staging buffer empty. A symbol of one beat, with ``first`` and
``last`` together, sets ``RSD_ALIGN`` but is discarded without broadcast,
so nothing needs clearing and ``rsd_in_ready`` stays high.

Both inputs register their ready and have a skid, so one more beat or word
can be taken after the one that ends a load or causes a drop. Counted as in
the interface note (section Timing of the holds), ``rsd_in_ready`` is low
from the second ``clk`` edge after the beat that causes a drop is taken.
``chn_in_ready`` is low by the third edge after word 2,095 is taken. It
needs the third edge when word 2,095 waits for a norm-memory read of the
sweep, and one word of the next load is taken meanwhile.

While two complete symbols wait to start or to be dropped, the input port
takes at most two beats of a third, so a drop under rule 4 cannot
deadlock. A symbol dropped under rule 4 is cleared once its group 1 region
is full and ``WINDOW`` + 16 cycles after the last window was issued; after
any retire or drop the sequencer waits eight cycles before its next
decision.

Estimates
---------

The top's estimate memory (``fakeregfile_128x64``) has two batches of 48
words, batch b at ``b*64``. Estimate (u,k) is written into word
``b*64 + 4k + u/2``, half ``u % 2`` (write mask). After a symbol's last
delta is written its batch is marked full, and the estimate port reads it
out as 48 words in address order, ``est_out_last`` on word 47. A batch is
busy from its symbol's start until word 47 is accepted, and batches are
read out in the order in which they filled.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes
through a two-flop synchronizer (``cdd_reset_sync``) that synchronizes the
assertion as well as the release, so no flop of the domain sees the pin
change away from a clock edge. Behind it every flop with a reset uses a
synchronous reset. Each slice retimes the core reset once more.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - clears the sequencer, stream ports, region, buffer and estimate
       batch flags, buffers' valid bits, pipelines, sticky errors, BIST
       engines and the BIST hold; memory contents stay, and the bank pairs
       keep their loaded flags, RB numbers and the live pointer; the
       control domain keeps running, and a register read of status during
       the reset is served
   * - ``ctl_rst_n`` alone
     - 4 ``ctl_clk`` cycles
     - resets the TAP (Test-Logic-Reset, IDCODE selected), the BIST
       control register and the register port; the core keeps running;
       when BIST select was set, BIST ends, and the core stays held until
       a core reset
   * - both, a common reset
     - each its own, and both low together for 8 ``clk`` cycles
     - what each does alone, and it clears both bank pairs' loaded flags
       and returns the live pointer to pair 1

A common reset is ``rst_n`` low while ``ctl_rst_n`` is also low, as
``clk`` sees the control reset through its pin synchronizer
(``u_bist_ctrl.u_pin_sync``). The bring-up in the integration notes
(section Resets) is a common reset. A reset of every chip in the chain is a
common reset too, so no block from before it serves a symbol.

The minimum for ``rst_n`` covers two synchronizer stages, one slice
retiming stage and the longest handshake the reset clears (the four-phase
clear request, three cycles), with margin. The control-domain ends of every
crossing use four-phase level handshakes or level synchronizers, so a reset
of either side alone, in any cycle of a transfer, leaves no false event on
the other side.

No port accepts a transfer while the logic behind it is in reset: the four
stream ports show ready and valid low, and ``reg_ack`` stays low, from the
edges given in the interface note (section Timing of the holds). The
functional core is also held from power-up until the first core reset when
the flop that marks that reset (``u_bist_ctrl.reset_seen``, which has no
reset) powers up low. Its power-up value is not defined, so the bring-up
must be a common reset. The error-clear handshake and the sticky bits are
reset by a core reset only, not by the BIST hold.

Memory BIST
-----------

BIST select and start are bits of the TAP's BIST control register in the
``ctl_clk`` domain, loaded at the falling edge of ``ctl_clk`` in Update-DR
and carried into ``clk`` by level synchronizers. While select is set the 26
wrappers route the macros to the BIST engines. The slice BIST engine tests
the three slice macros and the top engine the norm and estimate memories,
all in parallel at speed, with March C- and backgrounds of all zeros and
all ones: (w0) up (r0,w1) up (r1,w0) down (r0,w1) down (r1,w0) (r0).

From BIST entry (select seen in ``clk``) until a core reset after BIST
exit, the core's functional logic is held in its synchronous reset, so all
four stream ports show ready and valid low, every region, bank and buffer
flag is clear, and the live pointer is at pair 1. Memory contents are lost
and a channel load must follow.

A run starts when start and select are both seen set in ``clk``, so an
update from 00 to 11 starts one too. After a core reset start must go low
before a new run. The select and start synchronizers are not reset by a
core reset, so a core reset during BIST keeps the hold. ``ctl_rst_n`` is
also synchronized into ``clk``, and select reads 0 from its fall;
Test-Logic-Reset clears the BIST control register. Each engine runs March
C- once on all-zero and all-one data (2,562 cycles in the slice). BIST done
is reported 16 ``clk`` cycles after every engine has finished.

BIST status (done, pass and one fail bit per macro) is sticky until the
next start or a core reset, and is carried back to ``ctl_clk`` by level
synchronizers, where the TAP and the register port read it. Pass and the
fail bits change only while done is low, so done marks them valid
(interface note, section TAP).

Sticky errors
-------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``RSD_ALIGN``
     - a residual symbol is dropped for a misplaced ``first`` or ``last``
   * - 1
     - ``CHN_ALIGN``
     - a channel load is dropped for a misplaced ``first`` or ``last``
   * - 2
     - ``RSD_NOCHN``
     - a complete symbol is dropped because its channel load was lost
   * - 3
     - ``CHN_UNUSED``
     - a loaded block is retired before any symbol used it

They live in the ``clk`` domain, are cleared by a core reset, and are
cleared by writing ones to the error register. A set and a clear of one bit
in the same cycle leave it set.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - core
     - ``clk``
     - 0.943 ns in func and mbist, 10 ns in shift
     - datapath, memories, BIST engines
   * - control
     - ``ctl_clk``
     - 10 ns, asynchronous to ``clk``
     - register port, TAP (TCK is ``ctl_clk``)

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - test_mode 0, scan_en 0, BIST select 0
     - clk 0.943 ns, ctl_clk 10 ns
   * - shift
     - test_mode 1, scan_en 1
     - clk 10 ns, ctl_clk 10 ns
   * - mbist
     - test_mode 0, scan_en 0, BIST select 1
     - clk 0.943 ns, ctl_clk 10 ns

Sign-off times the modes at these periods. In func ``clk`` may also run at
any period from 0.943 ns to 10 ns.

Every flop except the TAP and the synchronizer first stages is on a scan
chain. Chains hold one clock domain each and at most 1,200 flops. Each
slice has eight chains; the top has 72 scan ports, chains 0 to 63 passing
through slice s as chains 8s to 8s+7, 64 to 70 for the top's ``clk``
flops and 71 for its ``ctl_clk`` flops. The scan ports are declared in the
RTL with outputs tied low, and chains are stitched after placement.

Clock gates are explicit (``cdd_clock_gate`` around ``ICGx1_ASAP7_75t_R``)
on the delay-line entries and the staging and output buffer words, with
the test enable driven by ``scan_en``.

Sizing and floorplan
--------------------

The slice has one lane. We synthesized it at both lane counts
(``runs/first_synthesis.rst``): 25,883 cells at one lane and 34,494 at two,
against the first estimate of 24,000. One lane is the count nearer the
estimate, and the statement of work accepts it with a sweep of 768 cycles
(RTL freeze, below). The planned size is the measured one, and nothing is
added or removed to reach a count.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells (first synthesis)
     - First estimate
     - Sign-off setting
   * - ``cdd_slice``
     - 25,883 at one lane, 5,533 of them flops
     - 24,000
     - 48,000
   * - ``cdd_top``
     - 26,150, the slices and spine memories counted as one instance each
     - 12,000
     - 24,000
   * - chip
     - about 233,000
     - 204,000
     -

The table gives the first synthesis. The first one-lane builds
synthesized the slice to 26,178 cells and the top to 25,972
(``runs/one_lane.rst``), about 235,000 in all, and the release run
synthesized the slice to 26,175 (``synth_cells`` in ``runs/signoff.csv``).
Both levels stay within sign-off's ceiling of 1.5 times their setting.

Most of the slice's flops are storage. By word count the staging buffer (28
words of 64 bits), the output buffer (24 words of 64 bits) and the delay
line (9 entries of 104 bits) hold 4,264 flops.

The slice outline follows from the placed cell area at 53% utilization.
The two-lane builds placed 1.09 times the synthesized cell area, which
gave about 3,940 um2 placed at one lane:

* free core at 53%: 3,940 / 0.53 = 7,430 um2
* core: free core plus the three macros (1,685 um2) = 9,120 um2
* outline 85.32 x 106.92 um (9,122 um2, 1,580 by 396 of the 0.054 um
  sites and 0.27 um rows), which also holds the two channel banks stacked
  at the west edge (84 um of height)

The first one-lane slice placed 4,020 um2 of cells, 54.4% of its 7,391
um2 free core (``scripts/check_targets.py`` on its global placement,
``runs/one_lane.rst``).

The two channel banks are stacked at the west edge, mirrored (MY) so that
their M4 pins face the lanes, and the residual two-port sits at the east
edge (R0), pins facing west. ``place_macro`` snaps each macro so that its
M4 pins lie on the M4 tracks. Every slice pin is on M5 along the north
edge, which faces the spine: south-row slices stand R0 and north-row slices
MX.

The top die follows from the slice. Four slices and three 8.64 um
channels with 4.32 um margins need 375.84 um across, a multiple of the
0.432 um grid. The 1.4:1 aspect gives 268.38 um. The slice rows stand
2.7 um inside the north and south edges, so the spine between them is
268.38 - 2 x 106.92 - 2 x 2.7 = 49.14 um tall, room for the estimate memory
(33.6 um) with its halo. The die is 100,868 um2 against the goal of
103,000 um2. The norm memory sits at the spine's centre and the estimate
memory 20 um in from the east edge, so the output ports keep the spine's
full height.

Bumps stand on a 50 um checkerboard, one to each whole 50 um square of the
die and centred on it: 7 by 5, 18 VDD and 17 VSS, each a 16 um pad on M9.

Top pins: ``rsd_in`` and ``chn_in`` on M4 on the west edge and ``rsd_out``
and ``est_out`` on M4 on the east edge, within the spine's height; on the
south edge on M7, the register port and TAP in the west half, clocks and
resets at the centre below the channel that leads to the clock root, and
the scan pins in the east half. Slice pins run west to east in the order
staging, window, channel, partial sums, deltas, output buffer, BIST, scan,
clock and resets.

Scan chains are stitched after global placement by location in equal
lengths, each from the end nearer its ``scan_in``. The slice has eight
chains, about 690 flops each at one lane (5,533 flops at the first
synthesis). In the top, chains 64 to 70 are on ``clk`` and chain 71 on
``ctl_clk``. The scan shift on the two-lane placed top read 549 or 550
flops on each of chains 64 to 70 and 157 on chain 71, and 800 or 801 on
each chain through a two-lane slice (``runs/gate_sims.rst``).
Synchronizer first stages and the TAP stay off the chains.

Slices route on M1 to M6, the top on M1 to M7 and only M7 over the slices.
M8 and M9 carry power only.

The clock insertion budget is about 300 ps inside a slice and about 200 ps
from the ``clk`` port to the slice clock pins, about 550 ps with the port's
driving cell and the 5% late derate, against the limit of 595 ps. The
first one-lane slice's tree reached 321 ps at its latest sink at SS on
placement estimates (``runs/one_lane.rst``).

Timing constraints
------------------

Each level has one SDC file for each mode (``flow/cdd_slice/func.sdc`` and
so on), in ps and fF, with the clocks and case analysis of the mode table
above. Sign-off times all three. The flow builds with ``flow.sdc``, the
func file without its case analysis (section Physical design flow).

BIST select is held where it steers the wrappers. In the top that is the
output of the register ``bist_sel_q`` in ``u_bist_ctrl``, which synthesis
names ``bist_sel_reg`` after the net it drives. The slice holds its port
``bist_sel`` and the output of the select register that the port feeds.
Both registers have only an inverted output (QN), so func holds that output
at 1 and mbist at 0. ``test_mode`` drives nothing inside the slice and has
case analysis only in the top.

Every file sets:

* 25 ps of setup and 8 ps of hold uncertainty on every clock;
* derates of 5% early and late on cell and net delays, and 10% on the cell
  delays of the kit's memories, whose Liberty is typical only;
* ``BUFx4_ASAP7_75t_R`` as the driving cell of every input, clocks
  included;
* port delays counted from the mean clock arrival at the level's registers.

Because a port delay then depends on the clock tree, the flow reads the SDC
again after clock tree synthesis with ``::clock_tree_built`` set. Before the
tree the same file gives plain delays on the clock.

In the flat timing check the top's port budgets count from the register
nearest the mean arrival of all the chip's registers, the top's and the
slices' together, without the memory clock pins. The top's own timing
counts from its own registers, so the two agree only when the top's
registers are centred on the slices' registers.

Top port budgets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - west and east streams
     - ``rsd_in_*``, ``chn_in_*``, ``rsd_out_*``, ``est_out_*``
     - ``clk``
     - 420
     - 470
   * - register port and TAP
     - ``reg_*``, ``tms``, ``tdi``, ``tdo``
     - ``ctl_clk``
     - 4,500
     - 4,500
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``, ``ctl_clk`` for chain 71
     - 4,500
     - 4,500
   * - every port in shift
     - all but clocks and resets
     - as above
     - 4,500
     - 4,500

Minimum delays are 0 ps and every output carries 10 fF. Clocks have no
delay, and the resets are asynchronous inputs (below).

* ``tdo`` changes on the falling edge of ``ctl_clk``, so it leaves 500 ps
  for the path from that edge to the pin.
* In func and mbist, ``scan_in`` is held at 0 by case analysis. With
  ``scan_en`` low its value reaches no flop, and a 4,500 ps input delay
  could not be met against the 943 ps core clock.
* For the same reason every top ``scan_out`` is gated with ``scan_en``
  once the chains are stitched, so it stays low in func and mbist and only
  shift times the end of a chain.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is on ``clk`` and registered on both sides, so a budget
splits one core cycle (943 ps less 25 ps of uncertainty) between the
spine and the slice. We size the spine's share for the farthest top
register that a slice exchanges data with. On the first-cut floorplan (die
about 428 x 304 um, slices 97 x 115 um, spine 46 um tall) that is the spine
centre seen from the outer pin of an end slice: 206 um along the spine and
23 um across it, about 230 um. The top buffers such a run once, halfway.
Longer runs, such as output collection at the east end and staging at the
west end, get a pipeline register at the slice's column. On the one-lane
die (375.84 x 268.38 um, spine 49.14 um) the same run is about 184 um along
the spine and 25 um across it, about 210 um, so the budget below is kept
with some margin.

The estimate uses the SS Liberty and the platform's M5 resistance and
capacitance (19.3 ohm and 0.172 fF per um), so each 115 um segment is
2.2 kohm and 20 fF, with 22 ps of distributed RC delay.

.. list-table::
   :header-rows: 1

   * - Step at SS
     - Top to slice (ps)
     - Slice to top (ps)
   * - top register clock to output (``SDFHx1``)
     - 67
     -
   * - ``BUFx4`` into one 20 fF segment
     - 72 + 91
     - 91
   * - wire RC, two segments
     - 44
     - 44
   * - top register setup
     -
     - 40
   * - 5% late derate
     - 14
     - 9
   * - clock skew between a top register and the slice's mean
     - 100
     - 100
   * - total
     - 388
     - 284
   * - budget
     - 400
     - 400

The slice therefore constrains its inputs and outputs at 400 ps maximum and
0 ps minimum, with ``BUFx4_ASAP7_75t_R`` driving every input and 20 fF (one
segment) on every output. Its own side keeps 518 ps, of which a pin to
register path needs about 80 ps and a register through the output buffer to
the pin about 150 ps. The rest is left for hold buffers at the macro
inputs and for placement. The fastest top side, about 100 ps at FF from the
clock to the slice pin, covers the skew between the levels at the 0 ps
minimum. In shift every slice port has 5,000 ps: the top's 4,500 ps at its
pins plus up to 500 ps across the spine. The project's flat timing check
judges the real paths across both levels.

Clock-domain crossings and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path between ``clk`` and ``ctl_clk`` ends on the first stage of a
``cdd_sync``:

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Direction
     - Carries
   * - ``u_bist_ctrl.u_ctrl_sync``
     - ``ctl_clk`` to ``clk``
     - BIST select and start from the TAP
   * - ``u_err.u_clear_sync``
     - ``ctl_clk`` to ``clk``
     - error clear request and mask
   * - ``u_bist_ctrl.u_status_sync``
     - ``clk`` to ``ctl_clk``
     - BIST done, pass and fail bits
   * - ``u_reg_port.u_core_sync``
     - ``clk`` to ``ctl_clk``
     - core status, sticky errors and the clear acknowledge

* Each such path is bounded by ``set_max_delay -ignore_clock_latency`` of
  943 ps, one core period, in every mode, and has no hold check. The bits
  of a level synchronizer therefore arrive within one core cycle of each
  other.
* Every bit into a level synchronizer comes straight from a register of the
  source domain, so that no glitch of a combinational cone is sampled.
* ``rst_n`` and ``ctl_rst_n`` are asynchronous inputs. ``rst_n`` enters
  ``u_rst_sync``. ``ctl_rst_n`` enters ``u_ctl_rst_sync`` and the level
  synchronizer ``u_bist_ctrl.u_pin_sync``, through which ``clk`` sees a
  control reset at once. Each pin carries a 0 ps input delay on its own
  clock, and its paths are bounded the same way.
* There are no clock groups and no blanket false paths, and no multicycle
  or false path within one clock. Every exception carries its reason in a
  comment above it.
* The TAP's instruction and BIST control registers load on the falling
  edge of ``ctl_clk``, as ``tdo`` does. Their paths to and from the
  rising-edge registers of ``ctl_clk`` are half-cycle paths of 5 ns, which
  every mode times without an exception.

Physical design flow
--------------------

Both levels run the same ORFS stages from ``make``, each stage kept as a
database and redone when the content of its inputs changes (stamps in
``build/LEVEL/stamps``). The slice is built first, and the top is
floorplanned, placed and routed on the routed slice's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
   * - synthesis
     - own Yosys script, Kogge-Stone adders, LVT, RVT and SLVT
     - the same, slices as black boxes
   * - floorplan
     - 85.32 x 106.92 um, macros and M5 pins placed by script, scan flops
       swapped in
     - die from the slice's size, slices and spine memories placed by
       script, grid to M9
   * - placement
     - chains stitched by location after global placement
     - the same, top chains 64 to 71
   * - clock tree
     - tree builder, early leaves padded into a 16 ps window, SDC read
       again, scan enable buffered, timing repaired
     - H-tree to the slice pins by script, tree builder below it,
       branches moved onto their loads, leaves padded into a 20 ps
       window, top registers centred on the slices
   * - routing
     - M2 to M6, 10 ps setup margin at global route, antenna repair
     - M2 to M7, only M7 over the slices, clock nets on M5 to M7
   * - ECO
     - extracted slack reported (hold repair off, see below)
     - the same, then SLVT swaps on paths short of setup
   * - final
     - fill, extraction, GDS
     - the same, slice GDS merged

The flow reads ``flow.sdc`` at every stage. It is the functional SDC with
every case analysis taken out (``scan_en``, ``bist_sel`` and its register,
``test_mode`` and the top's scan inputs), so that port buffering, design
repair and hold repair reach the shift and BIST paths as well. The paths
from ``scan_en`` are out of timing, since every sign-off mode holds it. In
the top the gated scan outputs are out of timing, and the scan inputs and
``test_mode`` keep only their hold checks, because their 4,500 ps budgets fit
only the shift period. Sign-off reads only the three mode files.

``flow.sdc`` also repairs hold with more margin where the builds fell
short. These margins serve the flow's own repair, and sign-off does not
see them:

* 6 ps more hold uncertainty on the slice's residual memory write clock,
  since the first one-lane slice kept its write data 1.8 ps short of hold
  at FF (``runs/one_lane.rst``);
* 12 ps more hold uncertainty on the slice clock pins in the top, since the
  slice's timing view holds its clock arrival without the derates that
  flat timing applies inside it;
* a minimum input delay 15 ps under the budget on the top's stream inputs,
  since the first one-lane top missed hold by 3.8 ps at FF on
  ``rsd_in_data[182]`` (``runs/one_lane.rst``).

Each scan port has a buffer of its own, added when the chains are stitched.
The scan inputs had no load before stitching, so port buffering passed them
over.

The top's clock enters on the south edge below the channel between slices
5 and 6 and reaches the root on the spine's centre line through two
buffers. The H-tree is centred on the eight slice clock pins, which stand
in four columns at the east end of each slice. Root, midpoints and leaves
are ``BUFx16f_ASAP7_75t_SL``, placed by script and fixed. The trunk's nets
take twice the default spacing on every layer but the default width, and
every clock net of the top is routed on M5 to M7, so each horizontal run of
the H-tree lies on M6 in both halves. The net that feeds the root also
feeds a head buffer at the centroid of all top registers, and the tree
builder builds one tree below it. The builder lays its branch points on an
even grid, while the top's registers crowd at the stream buffers, so every
inner buffer of that tree whose loads' centroid lies more than 20 um away
is moved onto it, the deepest first. Each memory clock pin gets a
``BUFx16f`` of its own beside it, fed from the net that feeds the register
leaf buffer nearest to it. A register clock pin more than 50 um from the
buffer that drives it also gets a buffer of its own, midway between the
two. A branch whose every leaf arrives more than 25 ps after the median
leaf is fed from its parent's input, skipping one buffer.

Skew is bounded on the range of every group of sinks, not on its mean. With
5% derates on about 500 ps of insertion the derates alone take about 50 ps
of the 100 ps, so every sink's nominal arrival must lie within about 45 ps
of every other at SS. Two more steps after the tree builder serve that:

* Leaf padding (``flow/common/clock_pad.tcl``). A leaf is a clock net
  that drives only registers and memory clock pins. Every leaf whose first
  sink arrives more than 16 ps (slice) or 20 ps (top) before the latest
  sink at SS gets
  buffers ahead of its driver, as many as bring it into the window without
  passing the latest sink. The padding buffers are LVT buffers like the
  tree's own (``BUFx2``, or ``BUFx4`` and ``BUFx12`` where the weaker one
  overshoots, as on a memory clock pin), so the padding scales with the
  tree from SS to FF. Leaves still early after that take a weaker driver,
  one size at a time down to ``BUFx4``.
* Centring (top only). The middle of the top registers' range is brought
  to the slices' registers, whose arrival is the slice pin's plus the
  slice's own insertion from its Liberty. Where the top is early, stages of
  ``BUFx4`` go ahead of its head; where the slices are early, stages of the
  trunk's own ``BUFx16f_ASAP7_75t_SL`` go ahead of the H-tree root. The
  head's own size, ``BUFx4`` to ``BUFx16f``, then trims what is left.

Both steps run after the tree on placement estimates. A top centred 12.1 ps
ahead of the slices on estimates came 32.1 ps ahead once routed, so the top
is aimed 20 ps behind the slices (``CLOCK_CENTRE_OFFSET`` = -20), and the
release run's top came 5.6 ps behind them at SS
(``runs/top_clock_balance.rst``). Centring once more on the global routes
stopped the router twice (``runs/one_lane.rst``).

Repair aims inside Liberty's slew limit, by 50% at the top and 30% in the
slice. The top's long runs from the south edge to the spine lie on M5 in
the channels between slices, among parallel wires, and extract at about
twice the estimate's capacitance (``runs/top_route.rst``). In the slice,
without a margin, a placement buffer (``BUFx10``) with 105 loads read
0.403 ns of slew at SS against 0.32 ns once extracted, in the start of
the release run on commit ``aa95be4`` (``runs/release_1_0.rst``).

The ECO stage extracts the routed database in a session of its own and
reads that SPEF for each corner in the next session, since extraction drops
the router's patches from the database in memory. Where hold slack is under
5 ps at either corner, a delay cell (``BUFx2_ASAP7_75t_R``) goes in front of
each endpoint whose setup keeps 30 ps over its margin, a round at a time.
Only the new cells are legalized, with two free sites on either side, and
the nets of the new cells and of every cell within 2 um of them lose their
wires, so that global and detailed routing see only those nets. The
resizer is not used: in a fresh session it builds its parasitics on global
routes, and a routed database has none (``RSZ-0074``). This hold repair is
switched off at both levels (``ECO_REPAIR = 0``). The slice meets its
margins without it, and on the second routed two-lane top detailed routing
stopped each time on a scan flop's pin without access points
(``DRT-1231``, ``runs/top_route.rst``). At the
top a last session, on a second extraction, gives the cells of paths short
of 5 ps of setup their SLVT twins, which keep the footprint and the
routing.

The slice's views for the top are written from the final database, one
Liberty a corner in an openroad session of its own, from ``func.sdc``
without its driving cell. They are its LEF, Liberty at slow, fast and
typical, netlist, SPEF and GDS (``build/cdd_slice/views``).

RTL freeze
----------

The RTL is frozen at commit ``c112bf2``, its last change, which split the
scaler's mantissa load and took late valid inputs off the port data
enables. Both levels were then taken to GDS at two lanes and signed off
once (``runs/signoff_slice.rst``, ``runs/signoff_top.rst``). No miss of
that pass calls for a change of the RTL, because the setup misses of the
top lie in its clock tree and the others in the flow and the bench.
Coverage is measured in CI. After the freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Changes after the freeze:

* ``cdd_delay_line.sv``: its two simulation checks wait for a first reset.
  Reason: a failing test, sign-off's gate-level simulation of the top
  (``runs/signoff_top.rst``, 0 of 24), where the checks fired from random
  register values before the synchronized reset reached the slice. The
  checks sit under ``ifndef SYNTHESIS``, so the netlist does not change.
* ``cdd_slice_ctrl.sv``, ``cdd_out_buf.sv``, ``cdd_stage_buf.sv``: their
  simulation checks wait for a first reset in the same way, and sit under
  ``ifndef SYNTHESIS``. Reason: the same failing test after the first
  change. Every run of the second two-lane top's gate-level simulation
  stopped on ``cdd_slice_ctrl``'s check of a staged word written with an update
  pending, before the reset reached the slice. Before this change the
  checks stood outside ``ifndef SYNTHESIS`` and synthesis kept logic for
  them: the two-lane slice synthesizes to 34,527 cells against 34,669
  before, so both levels were built again (third two-lane build).
* ``cdd_pkg.sv``: ``LANES`` from 2 to 1, with the defaults of the flow and
  the ``Makefile`` (commit ``ceec822``). Reason: a report, the first
  synthesis (``runs/first_synthesis.rst``), which gave 25,883 slice cells at
  one lane and 34,494 at two against the planned 24,000. The statement of
  work accepts one or two lanes with a sweep of 768/LANES cycles, so one
  lane is the count nearer the planned size. The throughput goal is now
  768 cycles a symbol, and the planned size is corrected to the measured
  counts (Sizing and floorplan). The two-lane builds, taken to GDS and
  signed off level by level, are the earlier builds, and their records stay
  in ``runs/``. The two-lane workload is still simulated by ``make
  lanes2`` (verification notes, section Two-lane workload).

* ``cdd_bist_ctrl.sv``, ``cdd_chn_in.sv``, ``cdd_sequencer.sv``,
  ``cdd_top.sv``: a core reset alone keeps the bank pairs' loaded flags,
  RB numbers and the live pointer, which the BIST hold, a common reset and
  the hold from power-up clear (section Bank selection by RB number).
  Reason: a core reset of one chip alone is to keep the complete channel
  blocks, so that no producer sends a load again (integration notes,
  section Resets), but the core reset cleared the flags of complete
  blocks, and their symbols waited under rule 5 for loads that the
  producer never sends again. The bench run ``core_reset`` fails on the RTL before the change.
* ``cdd_tap.sv``: the instruction register's output and ``BIST_CTRL`` load
  at the falling edge of ``ctl_clk`` in Update-IR and Update-DR. Reason:
  IEEE 1149.1 latches them on that edge, and with TCK resting at 0 after
  it BIST select did not take effect. The bench run ``tap_rest`` and the
  instruction-register probe of ``make probes`` fail before the change.
* ``cdd_bist_ctrl.sv``: BIST pass and the fail bits load only while done is
  low. Reason: done and pass rose at one edge and crossed to ``ctl_clk`` as
  separate bits, so a read could show done set with pass clear and no fail
  bit. The BIST result probe of ``make probes`` fails before the change.

These three changes make release 1.0.1. They touch only the top, whose
layout is built again from them. ID and IDCODE stay those of release 1.0.

Continuous integration
----------------------

``.ci/run`` runs on every landing from a clean checkout and aims at 20
minutes. It installs what is missing and then runs the README's test
command, ``make ci``. A step that fails fails the run. The steps are:

* the slice's flow through global placement with its placement checks, and
  on through its clock tree to the timing abstract that the top's early
  check reads;
* the top's synthesis;
* ``signoff run --only lock,design,bench,coverage,mutants`` on both levels;
* ``signoff run --early`` on the slice's placed database and on the top's
  synthesized netlist;
* ``scripts/check_targets.py`` on the placed slice and the flow settings of
  both levels;
* the unit tests in ``tests/``, which include the target check's test on a
  deliberately wrong layout and the tests of the project's other checks and
  of the hand-off check;
* ``make xcheck`` and ``make slvt``, the four-state reset check on the RTL
  and the SLVT share of the synthesized netlists.

The target check holds the placed slice and the settings to the plan:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``utilization``
     - standard cells without taps over the core less the macros, 53% with
       a tolerance of 3 points; ``CORE_UTILIZATION``, where it is set, is 53
   * - ``keepouts``
     - the row halo of every macro (``MACRO_ROWS_HALO_X`` and ``_Y``) is at
       least 1 um and holds no cell; macros lie in the die and do not overlap
   * - ``pin_sides``
     - every signal pin on the north edge, on M5
   * - ``macro_orientation``
     - two channel banks MY in one column at the west core edge, the
       residual two-port R0 at the east core edge, both within one row
       height (0.27 um) of flush
   * - ``scan_chains``
     - stitched, at most 1,200 flops and one clock per chain, no
       synchronizer first stage on a chain, every other flop on one
   * - ``routing_layers``
     - ``MAX_ROUTING_LAYER`` M6 in the slice and M7 in the top
   * - ``die``
     - the top's die derived from the placed slice's outline and the
       channels and margins of ``flow/cdd_top/setup.tcl``, as the floorplan
       derives it: channels at most 12 um, aspect 1.4:1 within 0.005, a
       spine of at least 30 um, and an area within sign-off's
       ``die_area_um2`` goal

A miss that is known stands in ``signoff/pending`` under the key
``check_targets/ITEM`` with its figure. The check then reports it as open,
and it fails on a row whose item passes.

Release 1.1: user mask, deferred
--------------------------------

Release 1.1 was planned to let a chip run a resource block with fewer than
eight scheduled users, as a functional ECO on the routed top of release
1.0. It is deferred, and nothing of it is in the design above. It would
add:

* the register ``USER_MASK`` at 0x14, one bit per user, reset to 0xFF by
  the control reset, where a user whose bit is 0 gets mantissa 0 and so a
  delta of exactly zero, while the schedule and the streams stay as they
  are;
* ID and IDCODE 0x2CDD0001, the revision in the version field [31:28] and
  bit 0 still 1.

The mask bit would be read from the mask in use when a window issues and
travel with each (u,k) in the scaler's window queue, as the bank bit does.
The ECO's layout would start with a trial insertion at the scaler and the
register port (``runs/eco_trial.rst``), and its new flops would take new
leaf buffers on the nearest branch of their clock tree, padded into the
top's window.

The revision stays in the tree, outside the build and CI: the RTL and bench
changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, the ECO's
scripts are in ``flow/cdd_top_eco/`` and its sign-off configuration is
``signoff/cdd_top_eco.toml``. They apply to the RTL and run with the
``Makefile`` of commit ``b58eb70``, whose documents describe the revision
in full. Its one whole run (``runs/eco_1_1.rst``, commit ``aec9bef``) is
not signed off.
