// Sequencer: symbol queue, bank selection by RB number and the window commands to the slices.
module cdd_sequencer
  import cdd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  bank_clear,      // common reset, BIST hold or power-up

  input  logic                  sym_done,
  input  logic [7:0]            sym_rb,
  input  logic                  sym_batch,
  output logic                  sym_queue_full,

  output logic                  drop_req,
  output logic                  drop_batch,
  input  logic                  drop_ack,

  input  logic [SLICES-1:0][3:0] rgn_full,
  input  logic [SLICES-1:0]     obuf_empty,

  input  logic [1:0]            loaded,
  input  logic [1:0][7:0]       bank_rb,
  output logic                  live,
  output logic [1:0]            retire,

  input  logic [1:0]            est_busy,
  output logic                  sym_start,       // a symbol's first window is issued
  output logic                  sym_start_batch,
  output logic [7:0]            sym_start_rb,

  output logic                  win_valid,
  output logic [2:0]            win_user,
  output logic                  win_group,
  output logic                  win_batch,
  output logic                  win_bank,
  output logic                  win_last,

  output logic                  err_nochn,
  output logic                  err_unused,
  output logic                  running
);

  localparam int TIMER_W = $clog2(WINDOW);
  localparam int TAIL = WINDOW + 2 * FLAG_DELAY;
  localparam int TAIL_W = $clog2(TAIL + 1);
  localparam int SETTLE_W = $clog2(FLAG_DELAY + 1);

  // SLICE FLAGS
  logic [SLICES-1:0][3:0] rgn_full_q;
  logic [SLICES-1:0]      obuf_empty_q;
  logic [3:0]             full_all;
  logic                   empty_all;

  always_ff @(posedge clk) begin
    if (rst) begin
      rgn_full_q <= '0;
      obuf_empty_q <= '0;
    end else begin
      rgn_full_q <= rgn_full;
      obuf_empty_q <= obuf_empty;
    end
  end

  always_comb begin
    full_all = '1;
    for (int slice = 0; slice < SLICES; slice++) begin
      full_all = full_all & rgn_full_q[slice];
    end
  end

  assign empty_all = &obuf_empty_q;

  // SYMBOL QUEUE
  // Entry 0 is the head. The input port takes at most two beats of a third
  // symbol while two complete symbols wait, counting the one being pushed.
  logic [1:0]      queue_valid;
  logic [1:0][7:0] queue_rb;
  logic [1:0]      queue_batch;
  logic            pop;
  logic            head_valid;
  logic [7:0]      head_rb;
  logic            head_batch;

  assign head_valid = queue_valid[0];
  assign head_rb = queue_rb[0];
  assign head_batch = queue_batch[0];
  assign sym_queue_full = queue_valid[1] || (queue_valid[0] && sym_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (pop) begin
      queue_valid[0] <= queue_valid[1] || sym_done;
      queue_valid[1] <= queue_valid[1] && sym_done;
    end else if (sym_done) begin
      queue_valid[0] <= 1'b1;
      queue_valid[1] <= queue_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_rb[0] <= queue_valid[1] ? queue_rb[1] : sym_rb;
      queue_batch[0] <= queue_valid[1] ? queue_batch[1] : sym_batch;
    end else if (sym_done && !queue_valid[0]) begin
      queue_rb[0] <= sym_rb;
      queue_batch[0] <= sym_batch;
    end
    if (sym_done && (pop ? queue_valid[1] : queue_valid[0])) begin
      queue_rb[1] <= sym_rb;
      queue_batch[1] <= sym_batch;
    end
  end

  // BANK SELECTION
  // A block 128 RB numbers away from the symbol counts as older.
  logic       live_valid;
  logic       idle_valid;
  logic [7:0] live_rb;
  logic [7:0] idle_rb;
  logic [7:0] live_ahead;
  logic [7:0] idle_ahead;
  logic       live_newer;
  logic       idle_newer;
  logic       run_live;
  logic       run_swap;
  logic       stale;
  logic       lost;

  assign live_valid = loaded[live];
  assign idle_valid = loaded[!live];
  assign live_rb = bank_rb[live];
  assign idle_rb = bank_rb[!live];
  assign live_ahead = live_rb - head_rb;
  assign idle_ahead = idle_rb - head_rb;
  assign live_newer = (live_ahead != '0) && !live_ahead[7];
  assign idle_newer = (idle_ahead != '0) && !idle_ahead[7];

  assign run_live = live_valid && (live_ahead == '0);
  assign run_swap = !run_live && idle_valid && (idle_ahead == '0);
  assign stale = !run_live && !run_swap && idle_valid && !idle_newer;
  assign lost = !run_live && !run_swap && !stale && (idle_valid || (live_valid && live_newer));

  // WINDOW ISSUE
  logic                active;
  logic                dropping;
  logic                current_batch;
  logic                current_bank;
  logic [2:0]          next_user;
  logic                next_group;
  logic [TIMER_W-1:0]  timer;
  logic [TAIL_W-1:0]   tail;
  logic [SETTLE_W-1:0] settle;
  logic                slot_free;
  logic                choose;
  logic                start;
  logic                retire_idle;
  logic                begin_drop;
  logic                next_ready;
  logic                issue_next;
  logic                issue;
  logic [2:0]          issue_user;
  logic                issue_group;

  assign slot_free = (timer == '0);
  assign choose = !active && !dropping && head_valid && (settle == '0);
  assign start = choose && (run_live || run_swap) && full_all[{head_batch, 1'b0}] && !est_busy[head_batch]
                 && slot_free;
  assign retire_idle = choose && stale;
  assign begin_drop = choose && lost;

  // Windows inside a group go back to back. The group 1 start waits for its
  // region and a last-user window waits for every output buffer.
  always_comb begin
    if (next_user == 3'd0) begin
      next_ready = full_all[{current_batch, 1'b1}];
    end else if (next_user == 3'd7) begin
      next_ready = empty_all;
    end else begin
      next_ready = 1'b1;
    end
  end

  assign issue_next = active && slot_free && next_ready;
  assign issue = start || issue_next;
  assign issue_user = start ? 3'd0 : next_user;
  assign issue_group = start ? 1'b0 : next_group;
  assign pop = start || (dropping && drop_ack);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      next_user <= '0;
      next_group <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      next_user <= 3'd1;
      next_group <= 1'b0;
    end else if (issue_next) begin
      next_user <= next_user + 1'b1;
      if (next_user == 3'd7) begin
        next_group <= 1'b1;
        active <= !next_group;
      end
    end
  end

  // The live pointer follows the bank flags through a core reset.
  always_ff @(posedge clk) begin
    if (bank_clear) begin
      live <= 1'b1;
    end else if (start && run_swap && !rst) begin
      live <= !live;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_batch <= head_batch;
      current_bank <= run_swap ? !live : live;
    end
  end

  // TIMERS
  // tail covers the read of the last window's final word and the flag
  // delay, so a drop never sees a region flag that the last window is about
  // to clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= '0;
      tail <= '0;
      settle <= '0;
    end else begin
      if (issue) begin
        timer <= TIMER_W'(WINDOW - 1);
      end else if (timer != '0) begin
        timer <= timer - 1'b1;
      end
      if (issue) begin
        tail <= TAIL_W'(TAIL);
      end else if (tail != '0) begin
        tail <= tail - 1'b1;
      end
      if (retire_idle || pop) begin
        settle <= SETTLE_W'(FLAG_DELAY);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
    end
  end

  // SYMBOL DROP
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
      drop_req <= 1'b0;
    end else begin
      if (begin_drop) begin
        dropping <= 1'b1;
      end else if (drop_ack) begin
        dropping <= 1'b0;
      end
      if (drop_ack) begin
        drop_req <= 1'b0;
      end else if (dropping && (tail == '0) && full_all[{head_batch, 1'b1}]) begin
        drop_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_drop) begin
      drop_batch <= head_batch;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      retire <= '0;
      sym_start <= 1'b0;
      err_nochn <= 1'b0;
      err_unused <= 1'b0;
    end else begin
      win_valid <= issue;
      retire[0] <= (start && run_swap && !live) || (retire_idle && live);
      retire[1] <= (start && run_swap && live) || (retire_idle && !live);
      sym_start <= start;
      err_nochn <= dropping && drop_ack;
      err_unused <= retire_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      win_user <= issue_user;
      win_group <= issue_group;
      win_batch <= start ? head_batch : current_batch;
      win_bank <= start ? (run_swap ? !live : live) : current_bank;
      win_last <= (issue_user == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sym_start_batch <= head_batch;
      sym_start_rb <= head_rb;
    end
  end

  // Registered, because it crosses to ctl_clk through a synchronizer
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= active || (timer != '0);
    end
  end

endmodule
