// Slice control: window expansion, memory addressing, channel realignment, regions and update sequencing.
module cdd_slice_ctrl
  import cdd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        win_valid,
  input  logic [2:0]                  win_user,
  input  logic                        win_group,
  input  logic                        win_batch,
  input  logic                        win_bank,
  input  logic                        win_last,

  input  logic                        chn_we,
  input  logic                        chn_bank,
  input  logic [7:0]                  chn_addr,
  input  logic [59:0]                 chn_data,

  output logic                        bank0_ce,
  output logic                        bank0_we,
  output logic [7:0]                  bank0_addr,
  input  logic [63:0]                 bank0_rdata,
  output logic                        bank1_ce,
  output logic                        bank1_we,
  output logic [7:0]                  bank1_addr,
  input  logic [63:0]                 bank1_rdata,
  output logic [63:0]                 bank_wdata,

  output logic                        rsd_ren,
  output logic [6:0]                  rsd_raddr,
  input  logic [63:0]                 rsd_rdata,
  output logic                        rsd_wen,
  output logic [6:0]                  rsd_waddr,
  output logic [63:0]                 rsd_wdata,

  output logic [LANES-1:0][2*H_W-1:0] corr_h,
  output logic [LANES-1:0][2*R_W-1:0] corr_r,
  output logic                        corr_valid,
  output logic                        corr_first,
  output logic                        corr_last,

  output logic                        delay_push,
  output logic [DELAY_W-1:0]          delay_push_data,
  output logic                        delay_pop,
  input  logic [DELAY_W-1:0]          delay_head,

  input  logic                        dlt_valid,
  output logic [LANES-1:0][2*H_W-1:0] upd_h,
  output logic [LANES-1:0][2*R_W-1:0] upd_r,
  input  logic [LANES-1:0][2*R_W-1:0] upd_result,

  input  logic                        stg_head_valid,
  input  logic [1:0]                  stg_head_tag,
  output logic                        stg_take,
  input  logic [63:0]                 stg_word,
  input  logic [3:0]                  rgn_clear,
  output logic [3:0]                  rgn_full,

  output logic                        obuf_expect,
  output logic                        obuf_write,
  output logic [63:0]                 obuf_word
);

  localparam int SLOT_W = $clog2(CYC_PER_SC);
  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(CYC_PER_SC - 1);
  localparam logic [2:0] LAST_SC = 3'(GROUP_SC - 1);
  localparam logic [4:0] REGION_FULL = 5'(GROUP_WORDS);

  function automatic logic [6:0] word_address(logic batch, logic group, logic [2:0] subcarrier,
                                               logic [1:0] pair);
    return {batch, 6'd0} + (group ? 7'(GROUP_WORDS) : 7'd0) + 7'({subcarrier, 2'd0}) + 7'(pair);
  endfunction

  function automatic logic [19:0] entry(logic [63:0] word, int position);
    return word[20*position +: 20];
  endfunction

  // WINDOW EXPANSION
  // A command starts its window in the next cycle, and a command arriving in
  // the last cycle of a window continues without a gap.
  logic              gen_active;
  logic [2:0]        gen_user;
  logic              gen_group;
  logic              gen_batch;
  logic              gen_bank;
  logic              gen_last;
  logic [2:0]        gen_sc;
  logic [SLOT_W-1:0] gen_slot;
  logic [1:0]        gen_phase;
  logic [3:0]        gen_word;
  logic              gen_sc_end;
  logic              gen_window_end;
  logic              gen_r_read;
  logic              gen_h_read;
  logic [1:0]        gen_pair;

  assign gen_sc_end = (gen_slot == LAST_SLOT);
  assign gen_window_end = gen_sc_end && (gen_sc == LAST_SC);

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_active <= 1'b0;
      gen_sc <= '0;
      gen_slot <= '0;
      gen_phase <= '0;
      gen_word <= '0;
    end else if (win_valid) begin
      gen_active <= 1'b1;
      gen_sc <= '0;
      gen_slot <= '0;
      gen_phase <= '0;
      gen_word <= '0;
    end else if (gen_active) begin
      gen_active <= !gen_window_end;
      gen_slot <= gen_sc_end ? '0 : gen_slot + 1'b1;
      if (gen_sc_end) begin
        gen_sc <= gen_sc + 1'b1;
      end
      gen_phase <= (gen_phase == 2'd2) ? 2'd0 : gen_phase + 1'b1;
      if (gen_h_read) begin
        gen_word <= gen_word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      gen_user <= win_user;
      gen_group <= win_group;
      gen_batch <= win_batch;
      gen_bank <= win_bank;
      gen_last <= win_last;
    end
  end

  // One residual word serves two antennas, and two lanes take two channel
  // entries from 3-entry words, so words are read in phases 0 and 1 of every
  // three cycles. One lane reads one channel word every three cycles.
  if (LANES == 2) begin : g_read_two
    assign gen_r_read = gen_active;
    assign gen_h_read = gen_active && (gen_phase != 2'd2);
    assign gen_pair = 2'(gen_slot);
  end else begin : g_read_one
    assign gen_r_read = gen_active && !gen_slot[0];
    assign gen_h_read = gen_active && (gen_phase == 2'd0);
    assign gen_pair = 2'(gen_slot >> 1);
  end

  // READ ISSUE
  logic       bank_read;
  logic       bank_read_sel;
  logic [7:0] bank_read_addr;
  logic       rsd_read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsd_ren <= 1'b0;
      bank_read <= 1'b0;
    end else begin
      rsd_ren <= gen_r_read;
      bank_read <= gen_h_read;
    end
  end

  always_ff @(posedge clk) begin
    rsd_raddr <= word_address(gen_batch, gen_group, gen_sc, gen_pair);
    rsd_read_last <= gen_last;
    bank_read_sel <= gen_bank;
    bank_read_addr <= {gen_group, gen_user, gen_word};
  end

  // CHANNEL BANK PORTS
  logic bank0_load;
  logic bank1_load;

  assign bank0_load = chn_we && !chn_bank;
  assign bank1_load = chn_we && chn_bank;
  assign bank0_ce = (bank_read && !bank_read_sel) || bank0_load;
  assign bank1_ce = (bank_read && bank_read_sel) || bank1_load;
  assign bank0_we = bank0_load;
  assign bank1_we = bank1_load;
  assign bank0_addr = bank0_load ? chn_addr : bank_read_addr;
  assign bank1_addr = bank1_load ? chn_addr : bank_read_addr;
  assign bank_wdata = {4'd0, chn_data};

  // READ PIPELINE
  // Tags follow each slot from its window cycle through the read issue and
  // the memory output to the data stage.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       odd;
    logic [1:0] phase;
    logic       r_load;
    logic       bank;
  } read_tag_t;

  read_tag_t gen_tag;
  read_tag_t issue_tag;
  read_tag_t memory_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  read_tag_t data_tag;                     // phase, load and bank end at the memory stage
  /* verilator lint_on UNUSEDSIGNAL */

  assign gen_tag.valid = gen_active;
  assign gen_tag.first = (gen_slot == '0);
  assign gen_tag.last = gen_sc_end;
  assign gen_tag.odd = gen_slot[0];
  assign gen_tag.phase = gen_phase;
  assign gen_tag.r_load = gen_r_read;
  assign gen_tag.bank = gen_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_tag <= '0;
      memory_tag <= '0;
      data_tag <= '0;
    end else begin
      issue_tag <= gen_tag;
      memory_tag <= issue_tag;
      data_tag <= memory_tag;
    end
  end

  // OPERAND REGISTERS
  // The channel entries are realigned as they leave the bank, so the lanes
  // start from registers. Entries needed in later phases wait in h_spare.
  logic [63:0] h_read;
  logic [39:0] h_spare;

  assign h_read = memory_tag.bank ? bank1_rdata : bank0_rdata;
  assign corr_valid = data_tag.valid;
  assign corr_first = data_tag.first;
  assign corr_last = data_tag.last;

  if (LANES == 2) begin : g_operand_two
    // Two lanes take entries 2c and 2c+1: phase 0 uses entries 0 and 1 of
    // the new word, phase 1 the last entry of the previous word and entry 0
    // of the new one, phase 2 entries 1 and 2 of the word read in phase 1.
    logic [1:0][19:0] h_operand;
    logic [63:0]      r_operand;

    always_ff @(posedge clk) begin
      if (memory_tag.valid) begin
        case (memory_tag.phase)
          2'd0: begin
            h_operand <= {entry(h_read, 1), entry(h_read, 0)};
            h_spare[19:0] <= entry(h_read, 2);
          end
          2'd1: begin
            h_operand <= {entry(h_read, 0), h_spare[19:0]};
            h_spare <= {entry(h_read, 2), entry(h_read, 1)};
          end
          default: begin
            h_operand <= h_spare;
          end
        endcase
      end
      if (memory_tag.r_load) begin
        r_operand <= rsd_rdata;
      end
    end

    assign corr_h[0] = h_operand[0];
    assign corr_h[1] = h_operand[1];
    assign corr_r[0] = r_operand[31:0];
    assign corr_r[1] = r_operand[63:32];
    assign delay_push = data_tag.valid;
    assign delay_push_data = {h_operand, r_operand};
  end else begin : g_operand_one
    logic [19:0] h_operand;
    logic [19:0] h_even;
    logic [63:0] r_word;

    always_ff @(posedge clk) begin
      if (memory_tag.valid) begin
        case (memory_tag.phase)
          2'd0: begin
            h_operand <= entry(h_read, 0);
            h_spare <= {entry(h_read, 2), entry(h_read, 1)};
          end
          2'd1: begin
            h_operand <= h_spare[19:0];
          end
          default: begin
            h_operand <= h_spare[39:20];
          end
        endcase
      end
      if (memory_tag.r_load) begin
        r_word <= rsd_rdata;
      end
      if (data_tag.valid && !data_tag.odd) begin
        h_even <= h_operand;
      end
    end

    assign corr_h[0] = h_operand;
    assign corr_r[0] = data_tag.odd ? r_word[63:32] : r_word[31:0];
    assign delay_push = data_tag.valid && data_tag.odd;
    assign delay_push_data = {h_operand, h_even, r_word};
  end

  // WINDOW RECORDS
  // Batch, group and last-user flag of every window in flight, for the
  // update side. Two windows can overlap.
  logic       record_push;
  logic       record_pop;
  logic [2:0] records [2];
  logic       record_write_ptr;
  logic       record_read_ptr;
  logic [1:0] record_count;
  logic       record_batch;
  logic       record_group;
  logic       record_last;

  assign record_push = win_valid;

  always_ff @(posedge clk) begin
    if (record_push) begin
      records[record_write_ptr] <= {win_batch, win_group, win_last};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write_ptr <= 1'b0;
      record_read_ptr <= 1'b0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        record_write_ptr <= !record_write_ptr;
      end
      if (record_pop) begin
        record_read_ptr <= !record_read_ptr;
      end
      record_count <= record_count + 2'(record_push) - 2'(record_pop);
    end
  end

  assign {record_batch, record_group, record_last} = records[record_read_ptr];

  // UPDATE SEQUENCE
  // Each delta starts one (u,k): a word per cycle at two lanes, an antenna
  // per cycle at one lane, taken from the head of the delay line.
  logic              upd_run;
  logic [SLOT_W-1:0] upd_next;
  logic [2:0]        upd_sc;
  logic              upd_valid;
  logic [SLOT_W-1:0] upd_index;
  logic              upd_sc_end;
  logic [1:0]        upd_pair;
  logic              upd_odd;

  assign upd_valid = dlt_valid || upd_run;
  assign upd_index = dlt_valid ? '0 : upd_next;
  assign upd_sc_end = (upd_index == LAST_SLOT);
  assign record_pop = upd_valid && upd_sc_end && (upd_sc == LAST_SC);

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_run <= 1'b0;
      upd_next <= '0;
      upd_sc <= '0;
    end else if (upd_valid) begin
      upd_run <= !upd_sc_end;
      upd_next <= upd_index + 1'b1;
      if (upd_sc_end) begin
        upd_sc <= (upd_sc == LAST_SC) ? '0 : upd_sc + 1'b1;
      end
    end
  end

  if (LANES == 2) begin : g_update_two
    assign upd_pair = 2'(upd_index);
    assign upd_odd = 1'b0;
    assign delay_pop = upd_valid;
    assign upd_h[0] = delay_head[83:64];
    assign upd_h[1] = delay_head[103:84];
    assign upd_r[0] = delay_head[31:0];
    assign upd_r[1] = delay_head[63:32];
  end else begin : g_update_one
    assign upd_pair = 2'(upd_index >> 1);
    assign upd_odd = upd_index[0];
    assign delay_pop = upd_valid && upd_odd;
    assign upd_h[0] = upd_odd ? delay_head[103:84] : delay_head[83:64];
    assign upd_r[0] = upd_odd ? delay_head[63:32] : delay_head[31:0];
  end

  // UPDATE PIPELINE
  // Tags follow the lanes' three update stages. The result stage holds the
  // tag of the words in the lanes' output registers.
  typedef struct packed {
    logic       valid;
    logic       last;
    logic       odd;
    logic [6:0] addr;
  } update_tag_t;

  update_tag_t stage1_tag;
  update_tag_t stage2_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  update_tag_t stage3_tag;                  // odd is unused at two lanes
  update_tag_t result_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign stage1_tag.valid = upd_valid;
  assign stage1_tag.last = record_last;
  assign stage1_tag.odd = upd_odd;
  assign stage1_tag.addr = word_address(record_batch, record_group, upd_sc, upd_pair);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_tag <= '0;
      stage3_tag <= '0;
      result_tag <= '0;
    end else begin
      stage2_tag <= stage1_tag;
      stage3_tag <= stage2_tag;
      result_tag <= stage3_tag;
    end
  end

  // RESULT WORD
  logic        result_complete;
  logic        stage3_complete;
  logic [63:0] result_word;

  if (LANES == 2) begin : g_result_two
    assign result_complete = 1'b1;
    assign stage3_complete = 1'b1;
    assign result_word = {upd_result[1], upd_result[0]};
  end else begin : g_result_one
    logic [31:0] result_even;

    always_ff @(posedge clk) begin
      if (result_tag.valid && !result_tag.odd) begin
        result_even <= upd_result[0];
      end
    end

    assign result_complete = result_tag.odd;
    assign stage3_complete = stage3_tag.odd;
    assign result_word = {upd_result[0], result_even};
  end

  // RESIDUAL WRITE PORT
  // Updates of ordinary windows own the port. A staged word is taken in the
  // cycle before a free slot and written in that slot.
  logic       update_write;
  logic       update_write_next;
  logic       stg_write;
  logic [6:0] stg_addr;
  logic [4:0] rgn_count [4];

  assign update_write = result_tag.valid && result_complete && !result_tag.last;
  assign update_write_next = stage3_tag.valid && stage3_complete && !stage3_tag.last;
  assign stg_take = !update_write_next && stg_head_valid && !rgn_full[stg_head_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      stg_write <= 1'b0;
    end else begin
      stg_write <= stg_take;
    end
  end

  always_ff @(posedge clk) begin
    if (stg_take) begin
      stg_addr <= {stg_head_tag[1], 6'd0} + (stg_head_tag[0] ? 7'(GROUP_WORDS) : 7'd0)
                  + 7'(rgn_count[stg_head_tag]);
    end
  end

  assign rsd_wen = update_write || stg_write;
  assign rsd_waddr = update_write ? result_tag.addr : stg_addr;
  assign rsd_wdata = update_write ? result_word : stg_word;

  assign obuf_expect = win_valid && win_last;
  assign obuf_write = result_tag.valid && result_complete && result_tag.last;
  assign obuf_word = result_word;

  // REGIONS
  // A region is free again once the last-user window of its group has
  // issued its last read, or when the top clears it.
  logic [3:0] rgn_release;

  for (genvar region = 0; region < 4; region++) begin : g_region
    logic [4:0] count_next;

    assign rgn_release[region] = gen_active && gen_last && gen_window_end
                                 && ({gen_batch, gen_group} == 2'(region));

    assign count_next = (rgn_clear[region] || rgn_release[region]) ? '0
                        : (stg_take && (stg_head_tag == 2'(region))) ? rgn_count[region] + 1'b1
                        : rgn_count[region];

    always_ff @(posedge clk) begin
      if (rst) begin
        rgn_count[region] <= '0;
        rgn_full[region] <= 1'b0;
      end else begin
        rgn_count[region] <= count_next;
        rgn_full[region] <= (count_next == REGION_FULL);
      end
    end
  end

  // CHECKS
  // One pending bit per residual word, set when an ordinary window reads the
  // word and cleared when its update is written. Only the checks use it.
  logic [127:0] pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      if (update_write) begin
        pending[rsd_waddr] <= 1'b0;
      end
      if (rsd_ren && !rsd_read_last) begin
        pending[rsd_raddr] <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // A netlist starts from random register values and its reset synchronizer
  // releases rst only after a few clk edges, so the checks wait for a first
  // reset before they judge the state.
  bit armed = 1'b0;
  always @(posedge clk) begin
    if (rst === 1'b1) armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed && !rst) begin
      assert (!(rsd_ren && pending[rsd_raddr]))
        else $error("residual word %0d read before its update was written (loop too long)", rsd_raddr);
      assert (!(stg_write && pending[stg_addr]))
        else $error("staged word written to residual word %0d with an update pending", stg_addr);
      assert (!(chn_we && ((gen_active && gen_bank == chn_bank) || (bank_read && bank_read_sel == chn_bank))))
        else $error("channel load into bank %0d while a window reads it", chn_bank);
      assert (!(win_valid && gen_active && !gen_window_end))
        else $error("window command before the previous window ended");
      assert (!(dlt_valid && upd_run))
        else $error("delta arrived before the previous (u,k) was updated");
      assert (!(record_push && !record_pop && record_count == 2'd2))
        else $error("more than two windows in flight");
      assert (!(upd_valid && record_count == '0))
        else $error("delta arrived with no window in flight");
    end
  end
`endif

endmodule
