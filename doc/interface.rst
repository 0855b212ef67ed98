Ystad-CDD interface
===================

This note gives what is seen at the ports and registers of ``cdd_top``
and at the ports of the partition ``cdd_slice``. The formats and rules it
uses are in the specification.

Top ports
---------

Every stream port is a valid/ready handshake on ``clk``: a transfer takes
place in a cycle in which valid and ready are both high. A source may raise
valid without waiting for ready, and holds data, flags and valid until the
transfer. Ready may change in any cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``rsd_in_data``
     - in
     - 256
     - west
     - residual beat, bits [32s+31:32s] for slice s
   * - ``rsd_in_valid``, ``rsd_in_ready``
     - in, out
     - 1
     - west
     - handshake
   * - ``rsd_in_first``, ``rsd_in_last``
     - in
     - 1
     - west
     - beat 0 and beat 95 of a symbol
   * - ``rsd_in_rb``
     - in
     - 8
     - west
     - RB number, read on the beat with ``first``
   * - ``chn_in_data``
     - in
     - 64
     - west
     - channel or norm word
   * - ``chn_in_valid``, ``chn_in_ready``
     - in, out
     - 1
     - west
     - handshake
   * - ``chn_in_first``, ``chn_in_last``
     - in
     - 1
     - west
     - word 0 and word 2,095 of a load
   * - ``chn_in_rb``
     - in
     - 8
     - west
     - RB number, read on the word with ``first``
   * - ``rsd_out_data``
     - out
     - 256
     - east
     - residual beat, as ``rsd_in_data``
   * - ``rsd_out_valid``, ``rsd_out_ready``
     - out, in
     - 1
     - east
     - handshake
   * - ``rsd_out_first``, ``rsd_out_last``
     - out
     - 1
     - east
     - beat 0 and beat 95
   * - ``rsd_out_rb``
     - out
     - 8
     - east
     - RB number of the symbol, on every beat
   * - ``est_out_data``
     - out
     - 64
     - east
     - two estimates per word
   * - ``est_out_valid``, ``est_out_ready``
     - out, in
     - 1
     - east
     - handshake
   * - ``est_out_last``
     - out
     - 1
     - east
     - word 47 of a symbol
   * - ``est_out_rb``
     - out
     - 8
     - east
     - RB number of the symbol, on every word
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - south
     - register request and write enable (``ctl_clk``)
   * - ``reg_addr``
     - in
     - 8
     - south
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - south
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``tms``, ``tdi``
     - in
     - 1
     - south
     - TAP inputs, sampled on the rising edge of ``ctl_clk``
   * - ``tdo``
     - out
     - 1
     - south
     - TAP output, changes on the falling edge of ``ctl_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - south
     - scan chains; outputs low until chains are stitched
   * - ``clk``, ``ctl_clk``
     - in
     - 1
     - south
     - core and control clocks
   * - ``rst_n``, ``ctl_rst_n``
     - in
     - 1
     - south
     - core and control resets, active low, asynchronous

Residual stream
~~~~~~~~~~~~~~~

A symbol is 96 beats: beat ``b = 8k + a`` carries subcarrier k, antenna a
of every slice. Beats 0 to 47 are group 0. ``rsd_in_first`` is high on beat
0 and ``rsd_in_last`` on beat 95. ``rsd_out`` has the same format and
carries the symbol's RB number on every beat. The output of a symbol
follows its sweep: group 0's 48 beats leave during group 1's sweep, and
group 1's after it.

Channel stream
~~~~~~~~~~~~~~

A load is 2,096 words: slice 0's 256 channel words, then slices 1 to 7,
then 48 norm words. Word ``256s + w`` is word w of slice s's bank, and word
``2048 + n`` is norm word n. ``chn_in_first`` is high on word 0 and
``chn_in_last`` on word 2,095. ``chn_in_ready`` is low while the idle bank
pair holds an unused block, while a core reset or BIST holds the core, and
in single cycles during the norm words when the sweep reads the norm
memory.

After a first word that waits for the idle pair, the port can take up to
two more words before ``chn_in_ready`` falls; they wait in its input
register.

Estimate stream
~~~~~~~~~~~~~~~

48 words per symbol: word ``4k + j`` carries users 2j (bits [31:0]) and
2j+1 (bits [63:32]) of subcarrier k. ``est_out_last`` is high on word 47.

Register port
-------------

The port is a four-phase handshake on ``ctl_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The
port performs the access and raises ``reg_ack`` (read data valid while it
is high). The requester then lowers ``reg_req``. The port registers
``reg_req`` first, so it lowers ``reg_ack`` at the second ``ctl_clk`` edge
after ``reg_req`` falls. A new request may start once ``reg_ack`` is low.
``reg_rdata`` changes only at the edge at which ``reg_ack`` rises, and a
control reset clears it. An access to an unmapped address acknowledges,
reads zero and writes nothing. While ``ctl_rst_n`` holds the control domain
in reset, ``reg_ack`` stays low, and a request pending at the release is
served after it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x1CDD0001
   * - 0x04
     - ``STATUS``
     - RO
     - [0] core in reset or held, [1] sweep running, from a symbol's
       start until its last window has run, [3:2] bank pair 0 and 1
       loaded, [4] live bank pair, [5] BIST select, [6] BIST done, [7]
       BIST pass; [4:2] is kept by a core reset alone and reads 0b100 in
       a BIST hold and after a common reset
   * - 0x08
     - ``ERROR``
     - RW1C
     - sticky errors [3:0] (specification), write 1 to clear
   * - 0x0C
     - ``BIST_FAIL``
     - RO
     - one fail bit per macro: [15:0] channel banks (slice s bank b at
       bit 2s+b), [23:16] residual memories, [24] norm memory, [25]
       estimate memory
   * - 0x10
     - ``SCRATCH``
     - RW
     - 32 bits, no function, reset to 0

Bits not listed read 0 and ignore writes. Writes to read-only registers
are ignored, and ``reg_rdata`` is not defined while a write is
acknowledged. In STATUS, bit 2 is bank pair 0 and bit 3 pair 1; after a
case of two RBs it reads 0x18 (pair 1 live, pair 0 retired), after a case
of one RB 0x04.

STATUS, ERROR and BIST_FAIL are read through level synchronizers and may
lag the core by up to three ``ctl_clk`` cycles. A write to ERROR is carried
to ``clk`` by a four-phase request; its ack is not given until the clear
has taken effect in ``clk``, so a read after the ack sees the cleared bits
unless the core set them again. A core setting a bit in the same ``clk``
cycle as the clear leaves the bit set. The TAP and the register port share
no writable state, so their order is free; both read the same BIST status.

ID and the TAP's IDCODE read the same constant, so their order is free as
well. Address 0x14 is unmapped. The deferred release 1.1 would map
``USER_MASK`` there and change ID and IDCODE (specification, section
Release 1.1: user mask, deferred).

TAP
---

IEEE 1149.1 state machine on ``ctl_clk`` (TCK), reset by ``ctl_rst_n`` and
by five cycles of TMS high. The instruction register is 4 bits and
captures 0b0001. There is no boundary register, so the TAP is not a
complete IEEE 1149.1 implementation (no SAMPLE/PRELOAD or EXTEST). An
instruction not listed selects BYPASS. ``tdo`` is driven low outside
Shift-DR and Shift-IR.

As IEEE 1149.1 requires, the instruction takes effect at the falling edge
of ``ctl_clk`` in Update-IR and BIST_CTRL at the falling edge in Update-DR.
``ctl_clk`` may rest at 0 in any state, and the TAP keeps its state and
registers.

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
     - 2 bits: [0] select, [1] start; captures the current value, updates
       in Update-DR
   * - 0b1001
     - ``BIST_STATUS``
     - 28 bits: [0] done, [1] pass, [27:2] fail per macro as BIST_FAIL;
       read only
   * - 0b1111
     - ``BYPASS``
     - 1 bit

Pass and the fail bits settle at least one ``clk`` cycle before done rises
and change only at least one ``clk`` cycle after done falls. They are
therefore valid in any read in which done is 1, a BIST_STATUS capture or a
STATUS read. A BIST_FAIL read gives the final fail bits as long as done
stays set.

A BIST run through the TAP: write BIST_CTRL = 01 (select), then 11 (start),
poll BIST_STATUS until done, then write 00 and reset the core.

Timing of the holds
-------------------

Edge 1 is the first rising edge of the clock after a pin changes, or after
the edge at which a transfer takes place. A port that is low from edge n is
sampled low at edge n and at every edge after it. The testbench checks
these edges:

* The stream readies are low from the fourth ``clk`` edge after ``rst_n``
  falls and the valids from the sixth, and all four stream ports stay idle
  through the second edge after ``rst_n`` rises.
* ``reg_ack`` is low from the fourth ``ctl_clk`` edge after ``ctl_rst_n``
  falls.
* The stream ports are idle within 12 ``clk`` edges of the falling edge of
  ``ctl_clk`` in Update-DR of BIST select.
* A dropped symbol or load shows in ERROR within 40 ``clk`` cycles of the
  transfer of the beat or word that causes the drop.

Slice ports
-----------

All slice ports are on ``clk`` and are registered at the slice boundary on
the slice's side, except ``core_rst`` and ``bist_rst``, which are retimed
once inside. The top registers them on its side as well.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``core_rst``
     - in
     - 1
     - functional reset, active high, synchronous (core reset or BIST hold)
   * - ``bist_rst``
     - in
     - 1
     - BIST engine reset, active high, synchronous (core reset only)
   * - ``win_valid``
     - in
     - 1
     - window command
   * - ``win_user``
     - in
     - 3
     - user
   * - ``win_group``, ``win_batch``, ``win_bank``, ``win_last``
     - in
     - 1
     - group, residual batch, channel bank, last-user window
   * - ``stg_valid``
     - in
     - 1
     - input beat for the staging buffer
   * - ``stg_data``
     - in
     - 32
     - the slice's part of the beat
   * - ``stg_tag``
     - in
     - 2
     - region of the beat: [1] batch, [0] group
   * - ``stg_ready``
     - out
     - 1
     - at least ``STG_SKID`` + 1 (5) words free in staging
   * - ``stg_empty``
     - out
     - 1
     - staging buffer empty
   * - ``rgn_clear``
     - in
     - 4
     - clear regions (bit 2b+g), for a dropped symbol
   * - ``rgn_full``
     - out
     - 4
     - region full flags (bit 2b+g)
   * - ``chn_we``
     - in
     - 1
     - channel word write
   * - ``chn_bank``
     - in
     - 1
     - bank written
   * - ``chn_addr``
     - in
     - 8
     - word address
   * - ``chn_data``
     - in
     - 60
     - three channel entries
   * - ``psum_valid``
     - out
     - 1
     - partial sum of one (u,k)
   * - ``psum_i``, ``psum_q``
     - out
     - 30
     - partial sum
   * - ``dlt_valid``
     - in
     - 1
     - delta of the oldest (u,k) awaiting update
   * - ``dlt_i``, ``dlt_q``
     - in
     - 16
     - delta
   * - ``obuf_valid``
     - out
     - 1
     - output beat available
   * - ``obuf_data``
     - out
     - 32
     - output beat
   * - ``obuf_pop``
     - in
     - 1
     - output beat taken
   * - ``obuf_empty``
     - out
     - 1
     - output buffer empty
   * - ``bist_sel``
     - in
     - 1
     - macros to the BIST engine
   * - ``bist_start``
     - in
     - 1
     - one-cycle start pulse
   * - ``bist_done``
     - out
     - 1
     - engine finished
   * - ``bist_fail``
     - out
     - 3
     - [0] bank 0, [1] bank 1, [2] residual memory
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains, outputs tied low in the RTL

The top holds the window fields (``win_user``, ``win_group``,
``win_batch``, ``win_bank``, ``win_last``) from one command to the next.
Deltas return in the order in which partial sums left, one per (u,k).
The slice keeps each word's channel entries and old residual in its delay
lines until the delta arrives, and writes the updated word to memory, or
to the output buffer for a last-user window.
