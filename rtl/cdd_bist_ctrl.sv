// BIST control: select and start into clk, the hold of the functional core, the top March engines and the status.
module cdd_bist_ctrl
  import cdd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_core,       // from the core reset synchronizer
  input  logic                   ctl_clk,
  input  logic                   ctl_rst,
  input  logic                   ctl_rst_n,      // pin, for clk to see a control reset at once

  input  logic [1:0]             bist_ctrl,      // ctl_clk: [0] select, [1] start

  output logic                   bist_sel,
  output logic                   bist_start,     // one-cycle pulse
  output logic                   func_rst,       // core reset or BIST hold, registered
  output logic                   func_rst_next,  // func_rst one cycle ahead, for port readies
  output logic                   bist_rst,       // core reset only, registered
  output logic                   bank_clear,     // common reset, BIST hold or power-up, registered
  output logic                   ctl_in_reset,

  input  logic [SLICES-1:0]      slice_done,
  input  logic [SLICES-1:0][2:0] slice_fail,     // [0] bank 0, [1] bank 1, [2] residual

  output logic                   norm_ce,
  output logic                   norm_we,
  output logic [6:0]             norm_addr,
  output logic [63:0]            norm_wdata,
  input  logic [63:0]            norm_rdata,

  output logic                   est_wen,
  output logic [6:0]             est_waddr,
  output logic [63:0]            est_wdata,
  output logic                   est_ren,
  output logic [6:0]             est_raddr,
  input  logic [63:0]            est_rdata,

  output logic                   status_done,    // ctl_clk levels
  output logic                   status_pass,
  output logic [25:0]            status_fail
);

  localparam int DONE_DELAY = 16;
  localparam int DONE_W = $clog2(DONE_DELAY + 1);

  // CONTROL INTO CLK
  // The select and start synchronizers have no reset, so a core reset
  // during BIST leaves the wrappers selected and the core held. A control
  // reset is seen at its pin, so that select reads zero in clk from the
  // pin's fall until the control register has been cleared.
  logic pin_seen;
  logic select_seen;
  logic start_seen;
  logic bist_sel_d;
  logic bist_sel_q;

  cdd_sync #(
    .WIDTH (1)
  ) u_pin_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ctl_rst_n),
    .q   (pin_seen)
  );

  cdd_sync #(
    .WIDTH (2)
  ) u_ctrl_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (bist_ctrl),
    .q   ({start_seen, select_seen})
  );

  assign ctl_in_reset = !pin_seen;
  assign bist_sel_d = select_seen && !ctl_in_reset;

  always_ff @(posedge clk) begin
    bist_sel_q <= bist_sel_d;
  end

  assign bist_sel = bist_sel_q;

  // START
  // start_armed is set by a core reset, so a start bit that stays high over
  // the reset does not start a new run.
  logic start_level;
  logic start_armed;

  assign start_level = start_seen && bist_sel_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      start_armed <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      start_armed <= !start_level;
      bist_start <= start_level && start_armed;
    end
  end

  // CORE HOLD
  // The functional core also stays in reset from power-up until its first
  // core reset, because the reset synchronizer needs two edges to assert.
  logic hold;
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      hold <= 1'b0;
    end else if (bist_sel_q) begin
      hold <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      reset_seen <= 1'b1;
    end
  end

  assign func_rst_next = rst_core || hold || bist_sel_d || !reset_seen;

  // The channel banks keep their contents through a core reset, so their
  // flags are cleared only where the contents or the producers' RB order
  // are lost: the BIST hold, power-up and a common reset, which holds the
  // control reset low with the core reset.
  always_ff @(posedge clk) begin
    func_rst <= func_rst_next;
    bist_rst <= rst_core;
    bank_clear <= (rst_core && ctl_in_reset) || hold || bist_sel_d || !reset_seen;
  end

  // TOP ENGINES
  logic norm_busy;
  logic norm_done;
  logic norm_fail;
  logic norm_write;
  logic norm_read;
  logic est_busy;
  logic est_done;
  logic est_fail;
  logic [6:0] est_addr;

  cdd_march #(
    .ADDR_W (7),
    .DEPTH  (128)
  ) u_norm_march (
    .clk       (clk),
    .rst       (bist_rst),
    .start     (bist_start),
    .busy      (norm_busy),
    .done      (norm_done),
    .fail      (norm_fail),
    .mem_we    (norm_write),
    .mem_re    (norm_read),
    .mem_addr  (norm_addr),
    .mem_wdata (norm_wdata),
    .mem_rdata (norm_rdata)
  );

  assign norm_ce = norm_write || norm_read;
  assign norm_we = norm_write;

  cdd_march #(
    .ADDR_W (7),
    .DEPTH  (128)
  ) u_est_march (
    .clk       (clk),
    .rst       (bist_rst),
    .start     (bist_start),
    .busy      (est_busy),
    .done      (est_done),
    .fail      (est_fail),
    .mem_we    (est_wen),
    .mem_re    (est_ren),
    .mem_addr  (est_addr),
    .mem_wdata (est_wdata),
    .mem_rdata (est_rdata)
  );

  assign est_waddr = est_addr;
  assign est_raddr = est_addr;

  // STATUS
  // Done is reported DONE_DELAY cycles after every engine has finished,
  // longer than one ctl_clk period, so the fail bits have crossed before it.
  // Pass and the fail bits load only while done is low and stays low, so
  // they settle a cycle before done rises and change a cycle after it falls.
  logic [SLICES-1:0]      slice_done_q;
  logic [SLICES-1:0][2:0] slice_fail_q;
  logic                   all_done;
  logic [DONE_W-1:0]     done_delay;
  logic [25:0]            fail;
  logic                   done_q;
  logic                   pass_q;
  logic [25:0]            fail_q;

  always_ff @(posedge clk) begin
    if (bist_rst) begin
      slice_done_q <= '0;
      slice_fail_q <= '0;
    end else begin
      slice_done_q <= slice_done;
      slice_fail_q <= slice_fail;
    end
  end

  assign all_done = (&slice_done_q) && norm_done && est_done && !norm_busy && !est_busy;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fail
    assign fail[2*slice+:2] = slice_fail_q[slice][1:0];
    assign fail[2*SLICES+slice] = slice_fail_q[slice][2];
  end

  assign fail[25:24] = {est_fail, norm_fail};

  always_ff @(posedge clk) begin
    if (bist_rst || bist_start || !all_done) begin
      done_delay <= '0;
    end else if (done_delay != DONE_W'(DONE_DELAY)) begin
      done_delay <= done_delay + 1'b1;
    end
  end

  logic done_next;

  assign done_next = !bist_rst && (done_delay == DONE_W'(DONE_DELAY));

  always_ff @(posedge clk) begin
    done_q <= done_next;
    if (!done_q && !done_next) begin
      pass_q <= !bist_rst && all_done && (fail == '0);
      fail_q <= bist_rst ? '0 : fail;
    end
  end

  cdd_sync #(
    .WIDTH (28)
  ) u_status_sync (
    .clk (ctl_clk),
    .rst (ctl_rst),
    .d   ({fail_q, pass_q, done_q}),
    .q   ({status_fail, status_pass, status_done})
  );

endmodule
