`timescale 1ns/1ps

module cdd_tb;

  import cdd_pkg::*;

  // BENCH SIZES
  localparam int CHN_ITEMS = 16384;
  localparam int RSD_ITEMS = 4096;
  localparam int EST_ITEMS = 2048;
  localparam int SYMBOLS_SEEN = 1024;
  localparam int EST_WORDS = USERS * SUBCARRIERS / 2;
  localparam int SYMBOL_CYCLES = 768 / LANES;
  localparam int ERROR_LIMIT = 10;
  localparam int REG_TIMEOUT = 400;            // ctl_clk cycles
  localparam int QUIET_AFTER = 5;              // clk edges of rst_n low before the ports must be idle
  localparam int READY_AFTER = 3;              // the same for the stream readies
  localparam int HOLD_AFTER = 12;              // clk edges from Update-DR of BIST select to idle ports
  localparam int SET_MARGIN = 40;              // clk cycles for a dropped symbol to reach ERROR
  localparam int TAP_REST_CYCLES = 300;        // clk cycles that TCK rests at 0 in an Update state

  // REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ERROR = 8'h08;
  localparam logic [7:0] REG_BIST_FAIL = 8'h0C;
  localparam logic [7:0] REG_SCRATCH = 8'h10;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNLISTED = 4'b0110;
  localparam int NORM_MACRO_BIT = 24;
  localparam int SLICE_MARCH_CYCLES = 2562;    // one March C- run on a channel bank

  // CLOCKS
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin : core_clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The control clock starts off-phase and drifts against clk, since 10 ns is
  // no multiple of the core period. While ctl_clk_rest is set, TCK stops at
  // 0 after its next falling edge and later resumes on the same 5 ns grid.
  logic ctl_clk_rest = 1'b0;

  initial begin : control_clock
    #3.7;
    forever begin
      #5.0;
      if (ctl_clk || !ctl_clk_rest) begin
        ctl_clk = ~ctl_clk;
      end
    end
  end

  // DESIGN
  logic                  rst_n = 1'b0;
  logic                  ctl_rst_n = 1'b0;
  logic [255:0]          rsd_in_data = '0;
  logic                  rsd_in_valid = 1'b0;
  logic                  rsd_in_first = 1'b0;
  logic                  rsd_in_last = 1'b0;
  logic [7:0]            rsd_in_rb = '0;
  wire                   rsd_in_ready;
  logic [63:0]           chn_in_data = '0;
  logic                  chn_in_valid = 1'b0;
  logic                  chn_in_first = 1'b0;
  logic                  chn_in_last = 1'b0;
  logic [7:0]            chn_in_rb = '0;
  wire                   chn_in_ready;
  wire [255:0]           rsd_out_data;
  wire                   rsd_out_valid;
  wire                   rsd_out_first;
  wire                   rsd_out_last;
  wire [7:0]             rsd_out_rb;
  logic                  rsd_out_ready = 1'b0;
  wire [63:0]            est_out_data;
  wire                   est_out_valid;
  wire                   est_out_last;
  wire [7:0]             est_out_rb;
  logic                  est_out_ready = 1'b0;
  logic                  reg_req = 1'b0;
  logic                  reg_we = 1'b0;
  logic [7:0]            reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  wire                   reg_ack;
  wire [31:0]            reg_rdata;
  logic                  tms = 1'b1;
  logic                  tdi = 1'b0;
  wire                   tdo;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  wire [TOP_CHAINS-1:0]  scan_out;

  cdd_top dut (
    .clk           (clk),
    .ctl_clk       (ctl_clk),
    .rst_n         (rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .rsd_in_data   (rsd_in_data),
    .rsd_in_valid  (rsd_in_valid),
    .rsd_in_first  (rsd_in_first),
    .rsd_in_last   (rsd_in_last),
    .rsd_in_rb     (rsd_in_rb),
    .rsd_in_ready  (rsd_in_ready),
    .chn_in_data   (chn_in_data),
    .chn_in_valid  (chn_in_valid),
    .chn_in_first  (chn_in_first),
    .chn_in_last   (chn_in_last),
    .chn_in_rb     (chn_in_rb),
    .chn_in_ready  (chn_in_ready),
    .rsd_out_data  (rsd_out_data),
    .rsd_out_valid (rsd_out_valid),
    .rsd_out_first (rsd_out_first),
    .rsd_out_last  (rsd_out_last),
    .rsd_out_rb    (rsd_out_rb),
    .rsd_out_ready (rsd_out_ready),
    .est_out_data  (est_out_data),
    .est_out_valid (est_out_valid),
    .est_out_last  (est_out_last),
    .est_out_rb    (est_out_rb),
    .est_out_ready (est_out_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BOOKKEEPING
  int cycle = 0;
  int error_count = 0;
  string test_name = "workload";
  logic [31:0] test_random = 32'h2545_F491;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void flag(input string text);
    error_count = error_count + 1;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

  function automatic int roll(input int low, input int high);
    test_random = scramble(test_random);
    return low + int'(test_random % (high - low + 1));
  endfunction

  // RESIDUAL SOURCE
  logic [255:0] rsd_item_data [0:RSD_ITEMS-1];
  logic [9:0]   rsd_item_tag [0:RSD_ITEMS-1];  // first, last, rb
  int           rsd_items = 0;
  int           rsd_pause_at = -1;             // item held back until cleared
  int           rsd_offer_pct = 100;
  int           rsd_epoch = 0;                 // bumped by the test to restart the source
  int           rsd_epoch_seen = 0;
  int           rsd_next = 0;
  int           rsd_blocked = 0;               // cycles in a row with valid and no ready
  int           rsd_taken_cycle = 0;
  logic [31:0]  rsd_source_random = 32'h1357_9BDF;

  // A handshake while rst_n is low is no transfer, on any stream port. The
  // reset takes a few edges to reach the port registers, which until then
  // show their power-up state or the traffic in flight, so a beat offered
  // then is offered again.
  always @(posedge clk) begin : rsd_source
    int index;
    logic taken;
    logic [31:0] draw;
    draw = scramble(rsd_source_random);
    rsd_source_random <= draw;
    taken = rsd_in_valid && rsd_in_ready && rst_n;
    index = rsd_next + (taken ? 1 : 0);
    rsd_blocked <= (rsd_in_valid && !taken) ? rsd_blocked + 1 : 0;
    if (taken) begin
      rsd_taken_cycle <= cycle;
    end
    if (rsd_epoch != rsd_epoch_seen) begin
      if (taken) begin
        flag("residual source restarted while a beat was taken");
      end
      rsd_epoch_seen <= rsd_epoch;
      rsd_next <= 0;
      rsd_in_valid <= 1'b0;
    end else begin
      rsd_next <= index;
      if (!(rsd_in_valid && !taken)) begin
        if (index < rsd_items && index != rsd_pause_at && draw % 100 < rsd_offer_pct) begin
          rsd_in_valid <= 1'b1;
          rsd_in_data <= rsd_item_data[index];
          {rsd_in_first, rsd_in_last, rsd_in_rb} <= rsd_item_tag[index];
        end else begin
          rsd_in_valid <= 1'b0;
          rsd_in_data <= {8{draw}};
          {rsd_in_first, rsd_in_last, rsd_in_rb} <= draw[17:8];
        end
      end
    end
  end

  // CHANNEL SOURCE
  logic [63:0]  chn_item_data [0:CHN_ITEMS-1];
  logic [9:0]   chn_item_tag [0:CHN_ITEMS-1];  // first, last, rb
  int           chn_items = 0;
  int           chn_offer_pct = 100;
  int           chn_late_cycles = 0;           // a load waits for a residual stall this long
  int           chn_late_waits = 0;
  int           chn_epoch = 0;
  int           chn_epoch_seen = 0;
  int           chn_next = 0;
  logic [31:0]  chn_source_random = 32'h0BAD_CAFE;

  always @(posedge clk) begin : chn_source
    int index;
    logic taken;
    logic [31:0] draw;
    logic late;
    draw = scramble(chn_source_random);
    chn_source_random <= draw;
    taken = chn_in_valid && chn_in_ready && rst_n;
    index = chn_next + (taken ? 1 : 0);
    if (chn_epoch != chn_epoch_seen) begin
      if (taken) begin
        flag("channel source restarted while a word was taken");
      end
      chn_epoch_seen <= chn_epoch;
      chn_next <= 0;
      chn_in_valid <= 1'b0;
    end else begin
      chn_next <= index;
      late = chn_late_cycles != 0 && index < chn_items && chn_item_tag[index][9]
             && rsd_blocked < chn_late_cycles && rsd_next < rsd_items;
      if (late && !chn_in_valid) begin
        chn_late_waits <= chn_late_waits + 1;
      end
      if (!(chn_in_valid && !taken)) begin
        if (index < chn_items && !late && draw % 100 < chn_offer_pct) begin
          chn_in_valid <= 1'b1;
          chn_in_data <= chn_item_data[index];
          {chn_in_first, chn_in_last, chn_in_rb} <= chn_item_tag[index];
        end else begin
          chn_in_valid <= 1'b0;
          chn_in_data <= {draw, ~draw};
          {chn_in_first, chn_in_last, chn_in_rb} <= draw[21:12];
        end
      end
    end
  end

  // CHANNEL READY RULE
  // Within a load the port may stall only the words behind a first word
  // that waits for the idle pair (words 0 to 2), and a norm word for single
  // cycles while the sweep reads the norm memory.
  int chn_load_word = -1;                      // word of its load now offered, -1 when not known
  int chn_norm_stall = 0;                      // cycles in a row a norm word waits
  int chn_stalls = 0;                          // norm word stalls seen in the run

  always @(posedge clk) begin : chn_ready_rule
    int position;
    logic exempt;
    exempt = !hold_checks || !rst_n || core_high_run < 3 || bist_active;
    position = chn_in_first ? 0 : chn_load_word;
    if (chn_in_valid && !chn_in_ready && !exempt) begin
      if (position >= 3 && position < SLICES * 256) begin
        flag($sformatf("chn_in_ready low on channel word %0d of a load", position));
      end
      if (position >= SLICES * 256 && position < LOAD_WORDS && chn_norm_stall != 0) begin
        flag($sformatf("chn_in_ready low for a second cycle on load word %0d", position));
      end
    end
    if (chn_in_valid && !chn_in_ready && position >= SLICES * 256 && position < LOAD_WORDS) begin
      chn_norm_stall <= chn_norm_stall + 1;
      chn_stalls <= chn_stalls + 1;
    end else begin
      chn_norm_stall <= 0;
    end
    if (!rst_n || chn_epoch != chn_epoch_seen) begin
      chn_load_word <= -1;
    end else if (chn_in_valid && chn_in_ready) begin
      chn_load_word <= (position < 0) ? -1 : position + 1;
    end
  end

  // EXPECTED OUTPUTS
  logic [255:0] rsd_expect_data [0:RSD_ITEMS-1];
  logic [9:0]   rsd_expect_tag [0:RSD_ITEMS-1];
  int           rsd_expected = 0;
  logic [63:0]  est_expect_data [0:EST_ITEMS-1];
  logic [8:0]   est_expect_tag [0:EST_ITEMS-1];  // last, rb
  int           est_expected = 0;
  logic [3:0]   case_errors = '0;
  int           chn_never_taken = 0;
  string        case_name = "";
  logic [7:0]   rb_shift = '0;                 // added to every RB number read, modulo 256
  int           case_reset_rsd = -1;           // items taken before the case's core reset, -1 for none
  int           case_reset_chn = -1;

  // RESIDUAL SINK
  int           rsd_ready_pct = 100;
  logic         rsd_stall = 1'b0;
  int           rsd_out_epoch = 0;
  int           rsd_out_epoch_seen = 0;
  int           rsd_received = 0;
  int           rsd_symbols = 0;
  int           rsd_first_cycle [0:SYMBOLS_SEEN-1];
  logic [31:0]  rsd_sink_random = 32'h7F4A_7C15;

  function automatic void check_rsd_beat(input int index);
    string where;
    int slice;
    where = $sformatf("%s rsd_out beat %0d (symbol %0d beat %0d)", case_name, index,
                      index / SYMBOL_BEATS, index % SYMBOL_BEATS);
    if (index >= rsd_expected) begin
      flag($sformatf("%s is beyond the %0d expected (rb %0d first %b last %b)", where, rsd_expected,
                     rsd_out_rb, rsd_out_first, rsd_out_last));
      return;
    end
    if ({rsd_out_first, rsd_out_last, rsd_out_rb} !== rsd_expect_tag[index]) begin
      flag($sformatf("%s: first %b last %b rb %0d, expected %b %b %0d", where, rsd_out_first, rsd_out_last,
                     rsd_out_rb, rsd_expect_tag[index][9], rsd_expect_tag[index][8], rsd_expect_tag[index][7:0]));
    end
    if (rsd_out_data !== rsd_expect_data[index]) begin
      slice = 0;
      while (slice < SLICES - 1 && rsd_out_data[32*slice +: 32] === rsd_expect_data[index][32*slice +: 32]) begin
        slice = slice + 1;
      end
      flag($sformatf("%s: slice %0d reads %h, expected %h", where, slice, rsd_out_data[32*slice +: 32],
                     rsd_expect_data[index][32*slice +: 32]));
    end
  endfunction

  always @(posedge clk) begin : rsd_sink
    logic [31:0] draw;
    draw = scramble(rsd_sink_random);
    rsd_sink_random <= draw;
    rsd_out_ready <= !rsd_stall && draw % 100 < rsd_ready_pct;
    if (rsd_out_epoch != rsd_out_epoch_seen) begin
      rsd_out_epoch_seen <= rsd_out_epoch;
      rsd_received <= 0;
      rsd_symbols <= 0;
    end else if (rsd_out_valid && rsd_out_ready && rst_n) begin
      check_rsd_beat(rsd_received);
      if (rsd_out_first && rsd_symbols < SYMBOLS_SEEN) begin
        rsd_first_cycle[rsd_symbols] <= cycle;
      end
      rsd_symbols <= rsd_symbols + (rsd_out_first ? 1 : 0);
      rsd_received <= rsd_received + 1;
    end
  end

  // ESTIMATE SINK
  int           est_ready_pct = 100;
  logic         est_stall = 1'b0;
  int           est_out_epoch = 0;
  int           est_out_epoch_seen = 0;
  int           est_received = 0;
  logic [31:0]  est_sink_random = 32'h3C6E_F372;

  function automatic void check_est_word(input int index);
    string where;
    where = $sformatf("%s est_out word %0d (symbol %0d word %0d)", case_name, index,
                      index / EST_WORDS, index % EST_WORDS);
    if (index >= est_expected) begin
      flag($sformatf("%s is beyond the %0d expected (rb %0d last %b)", where, est_expected, est_out_rb, est_out_last));
      return;
    end
    if ({est_out_last, est_out_rb} !== est_expect_tag[index]) begin
      flag($sformatf("%s: last %b rb %0d, expected %b %0d", where, est_out_last, est_out_rb,
                     est_expect_tag[index][8], est_expect_tag[index][7:0]));
    end
    if (est_out_data !== est_expect_data[index]) begin
      flag($sformatf("%s: reads %h, expected %h", where, est_out_data, est_expect_data[index]));
    end
  endfunction

  always @(posedge clk) begin : est_sink
    logic [31:0] draw;
    draw = scramble(est_sink_random);
    est_sink_random <= draw;
    est_out_ready <= !est_stall && draw % 100 < est_ready_pct;
    if (est_out_epoch != est_out_epoch_seen) begin
      est_out_epoch_seen <= est_out_epoch;
      est_received <= 0;
    end else if (est_out_valid && est_out_ready && rst_n) begin
      check_est_word(est_received);
      est_received <= est_received + 1;
    end
  end

  // RESET AND HOLD MONITORS
  int   core_low_run = 0;
  int   core_high_run = 0;
  int   ctl_low_run = 0;
  int   ctl_high_run = 0;
  logic bist_active = 1'b0;                    // from BIST entry to the core reset after it
  logic bist_quiet = 1'b0;                     // BIST hold in force
  logic hold_checks = 1'b0;

  always @(posedge clk) begin : core_quiet
    logic quiet;
    logic deaf;
    quiet = (core_high_run <= (rst_n ? 1 : 0) && core_low_run >= QUIET_AFTER) || bist_quiet;
    deaf = core_high_run <= (rst_n ? 1 : 0) && core_low_run >= READY_AFTER;
    if (deaf && (rsd_in_ready || chn_in_ready)) begin
      flag($sformatf("stream ready high %0d clk edges into rst_n: rsd_in_ready %b chn_in_ready %b",
                     core_low_run, rsd_in_ready, chn_in_ready));
    end
    if (quiet && (rsd_in_ready || chn_in_ready || rsd_out_valid || est_out_valid)) begin
      flag($sformatf("stream port active while the core is in reset or held: rsd_in_ready %b chn_in_ready %b rsd_out_valid %b est_out_valid %b",
                     rsd_in_ready, chn_in_ready, rsd_out_valid, est_out_valid));
    end
    if (!rst_n) begin
      core_low_run <= (core_high_run != 0) ? 1 : core_low_run + 1;
      core_high_run <= 0;
    end else begin
      core_high_run <= core_high_run + 1;
    end
  end

  always @(posedge ctl_clk) begin : control_quiet
    logic quiet;
    quiet = ctl_high_run == 0 && ctl_low_run >= 3;
    if (quiet && reg_ack) begin
      flag("reg_ack high while the control domain is in reset");
    end
    if (!ctl_rst_n) begin
      ctl_low_run <= (ctl_high_run != 0) ? 1 : ctl_low_run + 1;
      ctl_high_run <= 0;
    end else begin
      ctl_high_run <= ctl_high_run + 1;
    end
  end

  // OUTPUT HANDSHAKE RULES
  logic         rsd_out_waiting = 1'b0;
  logic [265:0] rsd_out_offered = '0;
  logic         est_out_waiting = 1'b0;
  logic [72:0]  est_out_offered = '0;

  always @(posedge clk) begin : output_hold
    logic exempt;
    exempt = !hold_checks || !rst_n || core_high_run < 3 || bist_active;
    if (!exempt && rsd_out_waiting) begin
      if (!rsd_out_valid) begin
        flag("rsd_out_valid fell before its beat was taken");
      end else if ({rsd_out_first, rsd_out_last, rsd_out_rb, rsd_out_data} !== rsd_out_offered) begin
        flag("rsd_out changed before its beat was taken");
      end
    end
    if (!exempt && est_out_waiting) begin
      if (!est_out_valid) begin
        flag("est_out_valid fell before its word was taken");
      end else if ({est_out_last, est_out_rb, est_out_data} !== est_out_offered) begin
        flag("est_out changed before its word was taken");
      end
    end
    rsd_out_waiting <= rsd_out_valid && !rsd_out_ready;
    rsd_out_offered <= {rsd_out_first, rsd_out_last, rsd_out_rb, rsd_out_data};
    est_out_waiting <= est_out_valid && !est_out_ready;
    est_out_offered <= {est_out_last, est_out_rb, est_out_data};
  end

  // Every clk-domain output must change on a clk edge only. A reset that
  // reached an output without its synchronizer would show here.
  realtime clk_rise = 0.0;
  realtime ctl_rise = 0.0;
  realtime ctl_fall = 0.0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge ctl_clk) ctl_rise = $realtime;
  always @(negedge ctl_clk) ctl_fall = $realtime;

  always @(rsd_out_valid or rsd_out_first or rsd_out_last or rsd_out_rb or rsd_out_data) begin
    if ($realtime > 0.0 && $realtime != clk_rise) begin
      flag($sformatf("rsd_out changed between clk edges (valid %b last %b)", rsd_out_valid, rsd_out_last));
    end
  end

  always @(est_out_valid or est_out_last or est_out_rb or est_out_data) begin
    if ($realtime > 0.0 && $realtime != clk_rise) begin
      flag("est_out changed between clk edges");
    end
  end

  always @(rsd_in_ready or chn_in_ready) begin
    if ($realtime > 0.0 && $realtime != clk_rise) begin
      flag("rsd_in_ready or chn_in_ready changed between clk edges");
    end
  end

  always @(reg_ack) begin
    if ($realtime > 0.0 && $realtime != ctl_rise) begin
      flag("reg_ack changed between rising edges of ctl_clk");
    end
  end

  always @(tdo) begin
    if ($realtime > 0.0 && $realtime != ctl_fall) begin
      flag("tdo changed away from a falling edge of ctl_clk");
    end
  end

  // An acknowledge must answer a request that the port has seen. While
  // ctl_rst_n is low reg_ack may still hold its power-up state.
  logic reg_req_before = 1'b0;
  logic reg_req_earlier = 1'b0;
  logic reg_ack_before = 1'b0;

  always @(posedge ctl_clk) begin : request_rule
    if (ctl_rst_n && reg_ack && !reg_ack_before && !reg_req_before && !reg_req_earlier) begin
      flag("reg_ack rose with no request");
    end
    reg_ack_before <= reg_ack;
    reg_req_before <= reg_req;
    reg_req_earlier <= reg_req_before;
  end

  // Read data changes only where reg_ack rises, or in a control reset.
  logic [31:0] reg_rdata_before = '0;

  always @(posedge ctl_clk) begin : read_data_hold
    if (ctl_high_run > 3 && reg_rdata !== reg_rdata_before && !(reg_ack && !reg_ack_before)) begin
      flag($sformatf("reg_rdata changed from %h to %h without a rising reg_ack", reg_rdata_before, reg_rdata));
    end
    reg_rdata_before <= reg_rdata;
  end

  // CASE FILES
  task automatic read_case(input string name, input int rsd_at, input int chn_at);
    int fd;
    int count;
    int got;
    int value;
    int symbols_out;
    logic first;
    logic last;
    logic [7:0] rb;
    logic [255:0] beat;
    logic [63:0] word;
    logic [7:0] bits;
    string path;
    string line;
    string key;

    path = {"tests/cases/", name, "/"};
    case_name = name;

    fd = $fopen({path, "rsd_in.txt"}, "r");
    if (fd == 0) begin
      flag({"cannot read ", path, "rsd_in.txt"});
      return;
    end
    count = rsd_at;
    got = $fscanf(fd, "%h %h %h %h\n", first, last, rb, beat);
    while (got == 4 && count < RSD_ITEMS) begin
      rsd_item_data[count] = beat;
      rsd_item_tag[count] = {first, last, rb + rb_shift};
      count = count + 1;
      got = $fscanf(fd, "%h %h %h %h\n", first, last, rb, beat);
    end
    if (got != -1) begin
      flag({path, "rsd_in.txt is malformed or too long"});
    end
    $fclose(fd);
    rsd_items = count;

    fd = $fopen({path, "chn_in.txt"}, "r");
    if (fd == 0) begin
      flag({"cannot read ", path, "chn_in.txt"});
      return;
    end
    count = chn_at;
    got = $fscanf(fd, "%h %h %h %h\n", first, last, rb, word);
    while (got == 4 && count < CHN_ITEMS) begin
      chn_item_data[count] = word;
      chn_item_tag[count] = {first, last, rb + rb_shift};
      count = count + 1;
      got = $fscanf(fd, "%h %h %h %h\n", first, last, rb, word);
    end
    if (got != -1) begin
      flag({path, "chn_in.txt is malformed or too long"});
    end
    $fclose(fd);
    chn_items = count;

    fd = $fopen({path, "rsd_out.txt"}, "r");
    if (fd == 0) begin
      flag({"cannot read ", path, "rsd_out.txt"});
      return;
    end
    count = 0;
    got = $fscanf(fd, "%h %h %h %h\n", first, last, rb, beat);
    while (got == 4 && count < RSD_ITEMS) begin
      rsd_expect_data[count] = beat;
      rsd_expect_tag[count] = {first, last, rb + rb_shift};
      count = count + 1;
      got = $fscanf(fd, "%h %h %h %h\n", first, last, rb, beat);
    end
    if (got != -1) begin
      flag({path, "rsd_out.txt is malformed or too long"});
    end
    $fclose(fd);
    rsd_expected = count;

    fd = $fopen({path, "est_out.txt"}, "r");
    if (fd == 0) begin
      flag({"cannot read ", path, "est_out.txt"});
      return;
    end
    count = 0;
    got = $fscanf(fd, "%h %h %h\n", last, rb, word);
    while (got == 3 && count < EST_ITEMS) begin
      est_expect_data[count] = word;
      est_expect_tag[count] = {last, rb + rb_shift};
      count = count + 1;
      got = $fscanf(fd, "%h %h %h\n", last, rb, word);
    end
    if (got != -1) begin
      flag({path, "est_out.txt is malformed or too long"});
    end
    $fclose(fd);
    est_expected = count;

    fd = $fopen({path, "errors.txt"}, "r");
    if (fd == 0) begin
      flag({"cannot read ", path, "errors.txt"});
      return;
    end
    bits = '0;
    if ($fscanf(fd, "%h", bits) != 1 || bits[7:4] != 4'd0) begin
      flag({path, "errors.txt is malformed"});
    end
    $fclose(fd);
    case_errors = bits[3:0];

    // The counts in info.txt cross-check the files read above.
    fd = $fopen({path, "info.txt"}, "r");
    if (fd == 0) begin
      flag({"cannot read ", path, "info.txt"});
      return;
    end
    symbols_out = -1;
    chn_never_taken = 0;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "symbols_out") begin
          symbols_out = value;
        end else if (key == "chn_in_blocked") begin
          chn_never_taken = value;
        end
      end
    end
    $fclose(fd);
    if (symbols_out < 0 || rsd_expected != symbols_out * SYMBOL_BEATS || est_expected != symbols_out * EST_WORDS) begin
      flag($sformatf("%s: %0d output beats and %0d estimate words do not match symbols_out %0d", name,
                     rsd_expected, est_expected, symbols_out));
    end

    // A case with a core reset alone gives the items taken before it.
    case_reset_rsd = -1;
    case_reset_chn = -1;
    fd = $fopen({path, "resets.txt"}, "r");
    if (fd != 0) begin
      if ($fscanf(fd, "%d %d\n", case_reset_rsd, case_reset_chn) != 2) begin
        flag({path, "resets.txt is malformed"});
      end
      $fclose(fd);
      case_reset_rsd = case_reset_rsd + rsd_at;
      case_reset_chn = case_reset_chn + chn_at;
    end
  endtask

  // Items from the one that the source offers now to the end of its symbol
  // or load are moved to the front, to be sent ahead of a new case.
  function automatic int keep_rsd_remainder();
    int index;
    int kept;
    logic done;
    kept = 0;
    index = rsd_next;
    done = index >= rsd_items || rsd_item_tag[index][9];
    while (!done) begin
      rsd_item_data[kept] = rsd_item_data[index];
      rsd_item_tag[kept] = rsd_item_tag[index];
      kept = kept + 1;
      done = rsd_item_tag[index][8] || index + 1 >= rsd_items || rsd_item_tag[index + 1][9];
      index = index + 1;
    end
    return kept;
  endfunction

  function automatic int keep_chn_remainder();
    int index;
    int kept;
    logic done;
    kept = 0;
    index = chn_next;
    done = index >= chn_items || chn_item_tag[index][9];
    while (!done) begin
      chn_item_data[kept] = chn_item_data[index];
      chn_item_tag[kept] = chn_item_tag[index];
      kept = kept + 1;
      done = chn_item_tag[index][8] || index + 1 >= chn_items || chn_item_tag[index + 1][9];
      index = index + 1;
    end
    return kept;
  endfunction

  task automatic start_case(input string name, input logic with_remainder);
    int rsd_kept;
    int chn_kept;
    rsd_kept = with_remainder ? keep_rsd_remainder() : 0;
    chn_kept = with_remainder ? keep_chn_remainder() : 0;
    if (with_remainder) begin
      $display("cycle %0d: %0d residual beats and %0d channel words of the cut symbol and load go ahead of %s",
               cycle, rsd_kept, chn_kept, name);
    end
    read_case(name, rsd_kept, chn_kept);

    // discarded tails set the alignment errors
    case_errors[0] = case_errors[0] | (rsd_kept != 0);
    case_errors[1] = case_errors[1] | (chn_kept != 0);
    rsd_epoch = rsd_epoch + 1;
    chn_epoch = chn_epoch + 1;
    rsd_out_epoch = rsd_out_epoch + 1;
    est_out_epoch = est_out_epoch + 1;
  endtask

  // The basic case behind a residual beat with first and last together, 95
  // beats cut off by the first beat of the case, and a channel word with
  // first and last together. All are dropped, so the outputs stay those of
  // the case and both alignment errors are set.
  task automatic start_misaligned_basic();
    for (int i = 0; i < SYMBOL_BEATS; i++) begin
      rsd_item_data[i] = {8{scramble(32'h600D + i)}};
      rsd_item_tag[i] = {i <= 1, i == 0, 8'd3};
    end
    chn_item_data[0] = {scramble(32'h51), scramble(32'h52)};
    chn_item_tag[0] = {1'b1, 1'b1, 8'd3};
    read_case("basic", SYMBOL_BEATS, 1);
    case_errors = case_errors | 4'h3;
    rsd_epoch = rsd_epoch + 1;
    chn_epoch = chn_epoch + 1;
    rsd_out_epoch = rsd_out_epoch + 1;
    est_out_epoch = est_out_epoch + 1;
  endtask

  task automatic wait_restart();
    while (rsd_epoch_seen != rsd_epoch || chn_epoch_seen != chn_epoch
           || rsd_out_epoch_seen != rsd_out_epoch || est_out_epoch_seen != est_out_epoch) begin
      @(posedge clk);
    end
  endtask

  function automatic logic case_complete();
    return rsd_next >= rsd_items && chn_next >= chn_items - chn_never_taken
           && rsd_received >= rsd_expected && est_received >= est_expected;
  endfunction

  task automatic wait_case(input int limit);
    int waited;
    wait_restart();
    waited = 0;
    while (!case_complete() && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!case_complete()) begin
      flag($sformatf("%s not complete after %0d cycles: rsd_in %0d of %0d, chn_in %0d of %0d, rsd_out %0d of %0d, est_out %0d of %0d",
                     case_name, limit, rsd_next, rsd_items, chn_next, chn_items - chn_never_taken,
                     rsd_received, rsd_expected, est_received, est_expected));
    end
    repeat (4 * WINDOW) @(posedge clk);
  endtask

  task automatic wait_rsd_sent(input int count, input int limit);
    int waited;
    waited = 0;
    while (rsd_next < count && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (rsd_next < count) begin
      flag($sformatf("%s: rsd_in took %0d of %0d beats in %0d cycles", case_name, rsd_next, count, limit));
    end
  endtask

  task automatic wait_rsd_received(input int count, input int limit);
    int waited;
    waited = 0;
    while (rsd_received < count && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (rsd_received < count) begin
      flag($sformatf("%s: rsd_out gave %0d of %0d beats in %0d cycles", case_name, rsd_received, count, limit));
    end
  endtask

  function automatic real sweep_mean(input int from, input int to);
    if (to <= from || to >= rsd_symbols || to >= SYMBOLS_SEEN) begin
      return -1.0;
    end
    return real'(rsd_first_cycle[to] - rsd_first_cycle[from]) / real'(to - from);
  endfunction

  task automatic check_sweep(input string label, input int from, input int to);
    real mean;
    mean = sweep_mean(from, to);
    $display("%s: %0.2f cycles per symbol over symbols %0d to %0d", label, mean, from, to);
    if (mean != real'(SYMBOL_CYCLES)) begin
      flag($sformatf("%s: %0.2f cycles per symbol, the sustained rate is %0d", label, mean, SYMBOL_CYCLES));
    end
  endtask

  // RESETS
  // Live bank pair when the present case began. Power-up, a common reset
  // and the BIST hold clear both pairs and leave pair 1 live, so the first
  // load goes to pair 0. A core reset alone keeps the pairs.
  logic live_at_start = 1'b1;

  task automatic power_on(input string name);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    live_at_start = 1'b1;
    if (name != "") begin
      start_case(name, 1'b0);
    end
    repeat (6) @(posedge ctl_clk);
    #3.0 ctl_rst_n = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
    hold_checks = 1'b1;
  endtask

  // Holds rst_n low for exactly cycles periods, falling and rising between
  // edges. A new case is set up once the ports are idle.
  task automatic core_reset(input int cycles, input string name, input logic with_remainder);
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b0;
    repeat (QUIET_AFTER + 1) @(posedge clk);
    if (name != "") begin
      start_case(name, with_remainder);
    end
    repeat (cycles - QUIET_AFTER - 1) @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
  endtask

  task automatic ctl_reset(input int cycles);
    @(posedge ctl_clk);
    #3.0 ctl_rst_n = 1'b0;
    repeat (cycles) @(posedge ctl_clk);
    #3.0 ctl_rst_n = 1'b1;
  endtask

  // Both resets together. rst_n falls two clk edges after ctl_rst_n and
  // rises before it, so clk sees the control reset through its pin
  // synchronizer for the whole core reset.
  task automatic common_reset(input int cycles, input int ctl_cycles, input string name);
    fork
      ctl_reset(ctl_cycles);
      begin
        wait (!ctl_rst_n);
        repeat (2) @(posedge clk);
        core_reset(cycles, name, 1'b0);
        if (ctl_rst_n) begin
          flag("ctl_rst_n rose before rst_n in a common reset");
        end
      end
    join
    live_at_start = 1'b1;
  endtask

  // After a core reset alone the bank pairs keep their blocks. The callers
  // hold both sources, so STATUS shows the pairs as the reset left them.
  // The next case has newer RB numbers, so a block that waits unused in the
  // idle pair will be retired with CHN_UNUSED.
  task automatic note_kept_blocks(input logic live_loaded, input string where);
    logic [31:0] value;
    repeat (4) @(posedge ctl_clk);
    reg_read(REG_STATUS, value);
    if (live_loaded && !value[2 + value[4]]) begin
      flag($sformatf("STATUS reads %h %s, expected the live pair still loaded", value, where));
    end
    live_at_start = value[4];
    case_errors[3] = case_errors[3] | value[2 + !value[4]];
  endtask

  // REGISTER PORT
  // Requests change 1 ns after a rising edge of ctl_clk and the port's
  // outputs are read there too, so no access races the edge. An acknowledge
  // counts only with ctl_rst_n high, so a request that meets a control reset
  // waits to be served after the release.
  task automatic reg_raise(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge ctl_clk);
    #1.0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic reg_wait(input logic level, output int edges);
    edges = 0;
    do begin
      @(posedge ctl_clk);
      #1.0;
      edges = edges + 1;
    end while ((reg_ack !== level || ctl_rst_n !== 1'b1) && edges < REG_TIMEOUT);
  endtask

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    reg_raise(write, address, data);
    reg_wait(1'b1, waited);
    value = reg_rdata;
    if (reg_ack !== 1'b1) begin
      flag($sformatf("no reg_ack for %s of 0x%h in %0d ctl_clk cycles", write ? "a write" : "a read", address, waited));
    end
    reg_req = 1'b0;
    reg_wait(1'b0, waited);
    if (reg_ack !== 1'b0) begin
      flag($sformatf("reg_ack stays high after the request at 0x%h ended", address));
    end
    reg_we = test_random[0];
    reg_addr = test_random[15:8];
    reg_wdata = scramble(test_random);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      flag($sformatf("%s: register 0x%h reads %h, expected %h", where, address, value, expected));
    end
  endtask

  task automatic expect_errors(input logic [3:0] expected, input string where);
    repeat (4) @(posedge ctl_clk);
    expect_register(REG_ERROR, {28'd0, expected}, where);
  endtask

  // Bank pairs after a case: every block used swaps the live pair, and the
  // pair before is retired. The cases with two RBs or more use an even
  // number of blocks, the others one. From a cleared start a case with two
  // RBs therefore ends on pair 1 with pair 0 retired, a case with one RB on
  // pair 0. STATUS [4:0] is live pair, loaded pairs 1 and 0, running and
  // held.
  function automatic logic [7:0] idle_status(input string name);
    logic live;
    live = live_at_start;
    if (!(name == "workload" || name == "rb_switch" || name == "loads" || name == "core_reset")) begin
      live = !live;
    end
    return {3'b000, live, live, !live, 2'b00};
  endfunction

  task automatic expect_status(input logic [7:0] expected, input string where);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value !== {24'd0, expected}) begin
      flag($sformatf("STATUS %s reads %h, expected %h", where, value, expected));
    end
  endtask

  task automatic finish_case(input int limit);
    logic [31:0] value;
    wait_case(limit);
    expect_errors(case_errors, {case_name, " ERROR at the end"});
    reg_read(REG_STATUS, value);
    if (value !== {24'd0, idle_status(case_name)}) begin
      flag($sformatf("%s: STATUS reads %h at the end, expected %h", case_name, value, idle_status(case_name)));
    end
  endtask

  // TAP
  logic tap_shifting = 1'b0;

  task automatic tap_step(input logic mode, input logic data, output logic captured);
    @(negedge ctl_clk);
    #1.0;
    tms = mode;
    tdi = data;
    @(posedge ctl_clk);
    captured = tdo;
    if (!tap_shifting && tdo !== 1'b0) begin
      flag("tdo high outside Shift-DR and Shift-IR");
    end
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Update-IR or Update-DR to Run-Test/Idle. With tap_rest set, TCK
  // stops at 0 after its falling edge in the Update state for that many clk
  // cycles, and TMS is set low before it rises again.
  int      tap_rest = 0;
  string   tap_rest_state = "";
  logic [3:0] tap_loaded = IR_IDCODE;          // instruction of the last IR scan
  event    tap_rest_fall;

  task automatic tap_leave_update(input string state);
    logic unused;
    int cycles;
    if (tap_rest == 0) begin
      tap_step(1'b0, 1'b0, unused);
    end else begin
      cycles = tap_rest;
      tap_rest = 0;
      ctl_clk_rest = 1'b1;
      @(negedge ctl_clk);
      tap_rest_state = state;
      -> tap_rest_fall;
      #1.0;
      tms = 1'b0;
      tdi = 1'b0;
      repeat (cycles) @(posedge clk);
      if (ctl_clk !== 1'b0) begin
        flag($sformatf("ctl_clk did not rest at 0 in %s", state));
      end
      ctl_clk_rest = 1'b0;
      @(posedge ctl_clk);
    end
  endtask

  task automatic tap_shift(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic out;
    captured = '0;
    tap_shifting = 1'b1;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    tap_shifting = 1'b0;
  endtask

  // Both scans start and end in Run-Test/Idle.
  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    logic [31:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(4, {28'd0, code}, captured);
    tap_step(1'b1, 1'b0, unused);
    tap_loaded = code;
    tap_leave_update("Update-IR");
    if (captured[3:0] !== 4'b0001) begin
      flag($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_data(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(length, data, captured);
    tap_step(1'b1, 1'b0, unused);
    tap_leave_update("Update-DR");
  endtask

  task automatic check_idcode(input string where);
    logic [31:0] captured;
    tap_data(32, 32'h0, captured);
    if (captured !== IDCODE) begin
      flag($sformatf("%s: IDCODE shifts out %h, expected %h", where, captured, IDCODE));
    end
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [31:0] captured;
    logic [31:0] pattern;
    pattern = 32'h0000_B5A9;
    tap_instruction(code);
    tap_data(17, pattern, captured);
    if (captured[16:0] !== {pattern[15:0], 1'b0}) begin
      flag($sformatf("instruction %b: bypass shifts out %h for %h, expected one stage of delay", code,
                     captured[16:0], pattern[15:0]));
    end
  endtask

  // BIST
  int bist_cycles = 0;                         // start to the poll that saw done

  // With rest set, TCK rests at 0 for rest clk cycles after its falling edge
  // in Update-IR of BIST_CTRL and in Update-DR of BIST select. The ports
  // must be idle from the 12th clk edge after the latter.
  task automatic run_bist(input logic [25:0] expected_fail, input int rest);
    logic [31:0] captured;
    logic [31:0] value;
    int polls;
    int started;

    tap_reset();
    tap_rest = rest;
    tap_instruction(IR_BIST_CTRL);
    bist_active = 1'b1;
    tap_rest = rest;
    fork
      tap_data(2, 32'd1, captured);
      if (rest != 0) begin
        check_hold_at_rest(rest);
      end
    join
    if (captured[1:0] !== 2'b00) begin
      flag($sformatf("BIST_CTRL captured %b before select, expected 00", captured[1:0]));
    end
    repeat (HOLD_AFTER) @(posedge clk);
    bist_quiet = 1'b1;
    repeat (4) @(posedge ctl_clk);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[5] !== 1'b1) begin
      flag($sformatf("STATUS reads %h with BIST selected, expected bits 0 and 5 set", value));
    end

    tap_data(2, 32'd3, captured);
    if (captured[1:0] !== 2'b01) begin
      flag($sformatf("BIST_CTRL captured %b before start, expected 01", captured[1:0]));
    end
    started = cycle;
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_data(28, 32'd0, captured);
      polls = polls + 1;
    end while (!captured[0] && polls < 100);
    bist_cycles = cycle - started;
    $display("cycle %0d: BIST_STATUS %h after %0d polls", cycle, captured[27:0], polls);
    if (!captured[0]) begin
      flag("BIST not done after 100 polls of BIST_STATUS");
    end else if (captured[27:2] !== expected_fail || captured[1] !== (expected_fail == '0)) begin
      flag($sformatf("BIST_STATUS pass %b fail %h, expected pass %b fail %h", captured[1], captured[27:2],
                     expected_fail == '0, expected_fail));
    end
    if (bist_cycles < SLICE_MARCH_CYCLES) begin
      flag($sformatf("BIST done %0d clk cycles after start, before the slice engines' %0d", bist_cycles,
                     SLICE_MARCH_CYCLES));
    end

    // done and the result stay until the next start or core reset
    repeat (bist_cycles) @(posedge clk);
    tap_data(28, 32'd0, value);
    if (value[27:0] !== captured[27:0]) begin
      flag($sformatf("BIST_STATUS reads %h %0d cycles later, expected %h to stay", value[27:0], bist_cycles,
                     captured[27:0]));
    end

    repeat (4) @(posedge ctl_clk);
    expect_register(REG_BIST_FAIL, {6'd0, expected_fail}, "BIST_FAIL after BIST");
    reg_read(REG_STATUS, value);
    if (value[6] !== 1'b1 || value[7] !== (expected_fail == '0)) begin
      flag($sformatf("STATUS reads %h after BIST, expected done and pass %b", value, expected_fail == '0));
    end

    tap_instruction(IR_BIST_CTRL);
    tap_data(2, 32'd0, captured);
    if (captured[1:0] !== 2'b11) begin
      flag($sformatf("BIST_CTRL captured %b at exit, expected 11", captured[1:0]));
    end
    repeat (4) @(posedge ctl_clk);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[5] !== 1'b0) begin
      flag($sformatf("STATUS reads %h after BIST exit, expected the core held and select clear", value));
    end
  endtask

  // Samples the stream ports at every clk edge while TCK rests at 0 after
  // its falling edge in Update-DR of BIST select. As in run_bist without a
  // rest, every sample from edge 13 on must be idle.
  task automatic check_hold_at_rest(input int rest);
    int active;
    int last;
    @(tap_rest_fall);
    active = 0;
    last = 0;
    for (int edge_count = 1; edge_count < rest; edge_count++) begin
      @(posedge clk);
      if (rsd_in_ready || chn_in_ready || rsd_out_valid || est_out_valid) begin
        last = edge_count;
        if (edge_count > HOLD_AFTER) begin
          active = active + 1;
        end
      end
    end
    $display("cycle %0d: TCK rested at 0 for %0d clk cycles after its falling edge in Update-DR; stream ports last sampled active at clk edge %0d",
             cycle, rest, last);
    if (active != 0) begin
      flag($sformatf("stream ports active at %0d of the %0d clk edges from edge %0d on, while TCK rests at 0 after its falling edge in Update-DR of BIST select",
                     active, rest - HOLD_AFTER - 1, HOLD_AFTER + 1));
    end
  endtask

  // The hold ends with a core reset, during which the next case is set up.
  task automatic leave_bist(input string name);
    live_at_start = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b0;
    repeat (QUIET_AFTER + 1) @(posedge clk);
    bist_quiet = 1'b0;
    if (name != "") begin
      start_case(name, 1'b0);
    end
    repeat (10) @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
    repeat (4) @(posedge clk);
    bist_active = 1'b0;
  endtask

`ifdef CDD_RTL_PROBES
  // RTL PROBES
  // Only tb/run_probes.sh defines CDD_RTL_PROBES. These names exist in the
  // RTL alone, and sign-off's bench stays at the ports.

  // BIST pass and the fail bits cross to ctl_clk beside done, so they must
  // be stable for a clk cycle before done rises, while done is set and in
  // the cycle done falls. A read that shows done then shows the final result.
  logic        probe_done_before = 1'b0;
  logic [26:0] probe_result_before = '0;

  always @(posedge clk) begin : bist_result_probe
    logic done;
    logic [26:0] result;
    string when;
    done = dut.u_bist_ctrl.done_q;
    result = {dut.u_bist_ctrl.fail_q, dut.u_bist_ctrl.pass_q};
    if (!probe_done_before) begin
      when = "as done rose";
    end else if (done) begin
      when = "while done was set";
    end else begin
      when = "as done fell";
    end
    if (hold_checks && (done || probe_done_before) && result !== probe_result_before) begin
      flag($sformatf("BIST fail %h and pass %b changed to %h and %b %s", probe_result_before[26:1],
                     probe_result_before[0], result[26:1], result[0], when));
    end
    probe_done_before <= done;
    probe_result_before <= result;
  end

  // IEEE 1149.1 updates the instruction at the falling edge of TCK in
  // Update-IR.
  always @(tap_rest_fall) begin : instruction_probe
    #0.5;
    if (tap_rest_state == "Update-IR" && dut.u_tap.ir !== tap_loaded) begin
      flag($sformatf("instruction register holds %b after the falling edge of TCK in Update-IR, expected %b",
                     dut.u_tap.ir, tap_loaded));
    end
  end
`endif

  // ERROR BITS
  // A short symbol and a short load, each with last early, set RSD_ALIGN and
  // CHN_ALIGN.
  task automatic send_bad_items(input logic residual, input logic channel);
    int waited;
    if (residual) begin
      for (int i = 0; i < 4; i++) begin
        rsd_item_data[i] = {8{scramble(i + 1)}};
        rsd_item_tag[i] = {i == 0, i == 3, 8'd7};
      end
      rsd_items = 4;
      rsd_epoch = rsd_epoch + 1;
    end
    if (channel) begin
      for (int i = 0; i < 3; i++) begin
        chn_item_data[i] = {scramble(i + 9), scramble(i + 5)};
        chn_item_tag[i] = {i == 0, i == 2, 8'd7};
      end
      chn_items = 3;
      chn_epoch = chn_epoch + 1;
    end
    wait_restart();
    waited = 0;
    while ((rsd_next < rsd_items || chn_next < chn_items) && waited < 2000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (rsd_next < rsd_items || chn_next < chn_items) begin
      flag("short symbol or load not taken");
    end
  endtask

  // RUN: WORKLOAD
  task automatic test_workload();
    real mean;
    power_on("workload");
    finish_case(40000);
    mean = sweep_mean(4, rsd_symbols - 1);
    $display("FIGURE sweep_cycles %0.2f", mean);
    $display("workload: %0d single-cycle stalls of norm words on chn_in", chn_stalls);
    check_sweep("workload", 4, rsd_symbols - 1);
  endtask

  // RUN: R1
  task automatic test_r1();
    int load_done;
    logic running;
    logic [31:0] value;
    rsd_pause_at = 8 * SYMBOL_BEATS;
    power_on("workload");

    // first symbol after reset
    while (chn_next < LOAD_WORDS) begin
      @(posedge clk);
    end
    load_done = cycle;
    wait_rsd_received(1, 4 * SYMBOL_CYCLES);
    $display("r1: first symbol out %0d cycles after the first load ended", rsd_first_cycle[0] - load_done);

    // STATUS while sweeps run back to back
    running = 1'b0;
    for (int i = 0; i < 3; i++) begin
      reg_read(REG_STATUS, value);
      running = running | value[1];
      if (value[0] !== 1'b0 || value[2] !== 1'b1) begin
        flag($sformatf("r1: STATUS reads %h during sweeps, expected the core running with pair 0 loaded", value));
      end
    end
    if (!running) begin
      flag("r1: STATUS never shows a sweep running");
    end

    // starvation of about three symbols
    wait_rsd_sent(8 * SYMBOL_BEATS, 20 * SYMBOL_CYCLES);
    repeat (3 * SYMBOL_CYCLES) @(posedge clk);
    rsd_pause_at = 23 * SYMBOL_BEATS + 48;

    // two-symbol stall of the residual sink
    wait_rsd_received(15 * SYMBOL_BEATS + 10, 20 * SYMBOL_CYCLES);
    rsd_stall = 1'b1;
    repeat (2 * SYMBOL_CYCLES) @(posedge clk);
    rsd_stall = 1'b0;

    // 600-cycle gap between beats 47 and 48 of symbol 23
    wait_rsd_sent(23 * SYMBOL_BEATS + 48, 20 * SYMBOL_CYCLES);
    repeat (600) @(posedge clk);
    rsd_pause_at = -1;

    finish_case(20 * SYMBOL_CYCLES);
    check_sweep("r1 after reset", 0, 7);
    check_sweep("r1 after starvation", 9, 14);
    check_sweep("r1 after the sink stall", 18, 22);
    check_sweep("r1 after the gap inside a symbol", 25, 27);
  endtask

  // RUN: R2
  task automatic test_r2();
    chn_late_cycles = 600;
    power_on("loads");
    finish_case(60000);
    $display("r2: loads held back for %0d cycles in all until symbols waited", chn_late_waits);
    if (chn_late_waits == 0) begin
      flag("r2: no load came late");
    end

    // Again after a core reset alone, with RB numbers moved on past the
    // block that the pairs keep.
    chn_late_cycles = 0;
    rsd_pause_at = 0;
    chn_offer_pct = 0;
    rb_shift = 8'd8;
    core_reset(16, "loads", 1'b0);
    note_kept_blocks(1'b1, "after a core reset alone");
    rsd_pause_at = -1;
    chn_offer_pct = 100;
    finish_case(40000);
    rb_shift = 8'd0;
  endtask

  // RUN: R4
  // A two-symbol stall of the estimate sink fills both estimate batches.
  task automatic test_r4();
    int waited;
    power_on("rb_switch");
    waited = 0;
    while (est_received < EST_WORDS + 8 && waited < 20000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    est_stall = 1'b1;
    repeat (2 * SYMBOL_CYCLES + 100) @(posedge clk);
    est_stall = 1'b0;
    finish_case(20000);

    // RB numbers 30 and 31 moved to 255 and 0, across the wrap. 255 is older
    // than 31, so the pairs are cleared by a common reset.
    rb_shift = 8'd225;
    common_reset(16, 4, "rb_switch");
    finish_case(20000);
    rb_shift = 8'd0;
  endtask

  // RUN: R5
  task automatic test_r5();
    power_on("workload");
    wait_rsd_received(2 * SYMBOL_BEATS + 20, 20 * SYMBOL_CYCLES);
    run_bist('0, 0);
    leave_bist("basic");
    repeat (4) @(posedge ctl_clk);
    expect_register(REG_BIST_FAIL, 32'd0, "BIST_FAIL after the core reset");
    finish_case(20000);
  endtask

  // RUN: R6
  task automatic test_r6();
    power_on("align");
    finish_case(20000);

    // Single-beat symbol and load, and first on beat 95, after a core reset
    // alone. The pairs keep RB 40, so the case runs at RB 43.
    rb_shift = 8'd40;
    rsd_pause_at = 0;
    chn_offer_pct = 0;
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b0;
    repeat (QUIET_AFTER + 1) @(posedge clk);
    start_misaligned_basic();
    repeat (10) @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
    note_kept_blocks(1'b1, "after rst_n alone at the end of a case");
    rsd_pause_at = -1;
    chn_offer_pct = 100;
    finish_case(20000);

    // rst_n alone in the middle of a symbol, again at RB numbers past the
    // kept blocks
    rb_shift = 8'd0;
    common_reset(16, 4, "rb_switch");
    wait_rsd_sent(3 * SYMBOL_BEATS + 30, 40 * SYMBOL_CYCLES);
    rsd_pause_at = 0;
    chn_offer_pct = 0;
    rb_shift = 8'd40;
    core_reset(20, "basic", 1'b1);
    note_kept_blocks(1'b1, "after rst_n alone in the middle of a symbol");
    rsd_pause_at = -1;
    chn_offer_pct = 100;
    finish_case(20000);

    // rst_n alone in the middle of the only load
    rb_shift = 8'd0;
    common_reset(16, 4, "basic");
    while (chn_next < 1000) begin
      @(posedge clk);
    end
    core_reset(20, "rb_switch", 1'b1);
    finish_case(30000);
  endtask

  // RUN: RESETS
  logic patterns_on = 1'b0;
  logic patterns_idle = 1'b1;

  function automatic int pick_pct();
    int choice;
    choice = roll(0, 5);
    return choice == 0 ? 0 : choice == 1 ? 20 : choice == 2 ? 50 : choice == 3 ? 80 : 100;
  endfunction

  task automatic random_patterns();
    int length;
    patterns_idle = 1'b0;
    while (patterns_on) begin
      rsd_offer_pct = pick_pct();
      chn_offer_pct = pick_pct();
      rsd_ready_pct = pick_pct();
      est_ready_pct = pick_pct();
      length = roll(50, 300);
      while (patterns_on && length > 0) begin
        @(posedge clk);
        length = length - 1;
      end
    end
    rsd_offer_pct = 100;
    chn_offer_pct = 100;
    rsd_ready_pct = 100;
    est_ready_pct = 100;
    patterns_idle = 1'b1;
  endtask

  task automatic stop_patterns();
    patterns_on = 1'b0;
    while (!patterns_idle) begin
      @(posedge clk);
    end
  endtask

  // Random traffic ends after a random time in the first load, or after a
  // random number of output beats once sweeps run.
  task automatic random_traffic(input logic in_sweeps);
    int length;
    int beats;
    common_reset(16, 4, "workload");
    patterns_on = 1'b1;
    fork
      random_patterns();
    join_none
    beats = in_sweeps ? roll(1, 3 * SYMBOL_BEATS) : 0;
    length = roll(in_sweeps ? 0 : 200, in_sweeps ? SYMBOL_CYCLES : 2000);
    wait_rsd_received(beats, 40 * SYMBOL_CYCLES);
    repeat (length) @(posedge clk);
    stop_patterns();
    $display("cycle %0d: random traffic until rsd_in %0d, chn_in %0d, rsd_out %0d, est_out %0d",
             cycle, rsd_next, chn_next, rsd_received, est_received);
  endtask

  task automatic test_reset_in_traffic();
    logic [31:0] value;

    // rst_n alone, falling between edges while a symbol leaves on rsd_out
    power_on("workload");
    reg_write(REG_SCRATCH, 32'h5A5A_A5A5);
    wait_rsd_received(SYMBOL_BEATS + 40, 20 * SYMBOL_CYCLES);
    do begin
      @(posedge clk);
      #(0.4 * period_ns);
    end while (!(rsd_out_valid && rsd_received % SYMBOL_BEATS > 20 && rsd_received % SYMBOL_BEATS < 80));
    // The pairs keep RB 10, so the next case runs at RB 43.
    rst_n = 1'b0;
    repeat (QUIET_AFTER + 1) @(posedge clk);
    rb_shift = 8'd40;
    start_case("basic", 1'b0);
    repeat (4) @(posedge ctl_clk);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1) begin
      flag($sformatf("STATUS reads %h during rst_n, expected the core in reset", value));
    end
    if (value[2 + value[4]] !== 1'b1) begin
      flag($sformatf("STATUS reads %h during rst_n alone, expected the live pair still loaded", value));
    end
    live_at_start = value[4];
    case_errors[3] = value[2 + !value[4]];
    expect_register(REG_ID, IDCODE, "ID during rst_n");
    expect_register(REG_SCRATCH, 32'h5A5A_A5A5, "SCRATCH during rst_n");
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;

    // a clear request in the first control cycle after the core reset
    reg_write(REG_ERROR, 32'hF);
    expect_register(REG_SCRATCH, 32'h5A5A_A5A5, "SCRATCH after rst_n");

    // ctl_rst_n alone while the basic case streams, with a read pending
    fork
      wait_case(20000);
      begin
        wait_rsd_received(SYMBOL_BEATS, 20000);
        fork
          ctl_reset(6);
          begin
            while (ctl_rst_n) begin
              @(posedge ctl_clk);
            end
            reg_read(REG_SCRATCH, value);
            if (value !== 32'd0) begin
              flag($sformatf("SCRATCH reads %h after ctl_rst_n, expected 0", value));
            end
          end
        join
        tap_reset();
        check_idcode("after ctl_rst_n");
      end
    join
    expect_errors(case_errors, "basic ERROR after ctl_rst_n");
    rb_shift = 8'd0;
  endtask

  task automatic test_minimum_resets();
    logic [31:0] value;
    int start;

    // rst_n alone in the first load, which is lost, so no block is kept
    random_traffic(1'b0);
    core_reset(8, "basic", 1'b0);
    finish_case(20000);

    // ctl_rst_n alone, then two symbols checked as the workload goes on
    random_traffic(1'b1);
    fork
      ctl_reset(4);
      begin
        while (ctl_rst_n) begin
          @(posedge ctl_clk);
        end
        reg_read(REG_ID, value);
        if (value !== IDCODE) begin
          flag($sformatf("ID reads %h in the first access after ctl_rst_n", value));
        end
      end
    join
    start = rsd_received;
    wait_rsd_received(start + 2 * SYMBOL_BEATS, 20 * SYMBOL_CYCLES);
    expect_errors(4'h0, "workload ERROR after ctl_rst_n");

    // both together, a common reset
    random_traffic(1'b1);
    common_reset(8, 4, "basic");
    finish_case(20000);
  endtask

  // A reset of one side at a given time into an ERROR clear. The requester
  // keeps to the four-phase rule throughout.
  task automatic clear_with_reset(input logic core_side, input real delay_ns);
    int waited;
    string where;
    where = $sformatf("the clear with a %s reset %0.1f ns after its request", core_side ? "core" : "control", delay_ns);
    fork
      begin
        reg_raise(1'b1, REG_ERROR, 32'h1);
        reg_wait(1'b1, waited);
        if (reg_ack !== 1'b1) begin
          flag({"no reg_ack for ", where});
        end
        reg_req = 1'b0;
        reg_wait(1'b0, waited);
        if (reg_ack !== 1'b0) begin
          flag({"reg_ack stays high after ", where});
        end
      end
      begin
        @(posedge ctl_clk);
        #(delay_ns);
        if (core_side) begin
          rst_n = 1'b0;
          repeat (8) @(posedge clk);
          #(0.3 * period_ns) rst_n = 1'b1;
        end else begin
          ctl_rst_n = 1'b0;
          repeat (4) @(posedge ctl_clk);
          #3.0 ctl_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic test_transfer_resets();
    int edges;
    int waited;
    real delay_ns;

    case_name = "transfer";
    send_bad_items(1'b1, 1'b1);
    expect_errors(4'h3, "both alignment errors set");

    // length of a clean transfer, request to idle
    reg_raise(1'b1, REG_ERROR, 32'h1);
    reg_wait(1'b1, edges);
    reg_req = 1'b0;
    reg_wait(1'b0, waited);
    edges = edges + waited;
    $display("cycle %0d: an ERROR clear takes %0d ctl_clk cycles from request to idle", cycle, edges);
    expect_errors(4'h2, "clear of RSD_ALIGN");

    // The control reset steps by control cycles, the core reset by two
    // core cycles, both over the whole transfer and one cycle beyond.
    for (int side = 0; side < 2; side++) begin
      delay_ns = 3.0;
      while (delay_ns < 10.0 * (edges + 2)) begin
        send_bad_items(1'b1, 1'b1);
        expect_errors(4'h3, $sformatf("before the reset %0.1f ns into a clear", delay_ns));
        clear_with_reset(side == 1, delay_ns);
        expect_errors(side == 1 ? 4'h0 : 4'h2,
                      $sformatf("after a %s reset %0.1f ns into a clear", side == 1 ? "core" : "control", delay_ns));

        // a late clear would show on bits set after the transfer
        send_bad_items(1'b1, 1'b1);
        repeat (SET_MARGIN) @(posedge clk);
        expect_errors(4'h3, $sformatf("bits set after a %s reset %0.1f ns into a clear",
                                      side == 1 ? "core" : "control", delay_ns));
        delay_ns = delay_ns + (side == 1 ? 2.0 * period_ns : 10.0);
      end
    end
    reg_write(REG_ERROR, 32'hF);
    expect_errors(4'h0, "clear of both bits");
  endtask

  task automatic test_resets();
    test_reset_in_traffic();
    test_minimum_resets();
    test_transfer_resets();
  endtask

  // RUN: PORTS
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0] address;
    expect_register(REG_ID, IDCODE, "ID");
    expect_register(REG_SCRATCH, 32'd0, "SCRATCH after reset");
    for (int i = 0; i < 6; i++) begin
      data = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h8000_0001 : scramble(32'h1000 + i);
      reg_write(REG_SCRATCH, data);
      expect_register(REG_SCRATCH, data, "SCRATCH read after write");
    end
    expect_register(REG_SCRATCH | 8'h3, data, "SCRATCH with address bits [1:0] set");
    for (int i = 0; i < 5; i++) begin
      address = (i == 0) ? 8'h14 : (i == 1) ? 8'h20 : (i == 2) ? 8'h40 : (i == 3) ? 8'h80 : 8'hFC;
      reg_write(address, 32'hDEAD_BEEF);
      expect_register(address, 32'd0, "unmapped address");
    end
    expect_register(REG_SCRATCH, data, "SCRATCH after unmapped writes");
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, IDCODE, "ID after a write");
    reg_write(REG_BIST_FAIL, 32'hFFFF_FFFF);
    expect_register(REG_BIST_FAIL, 32'd0, "BIST_FAIL after a write");
    reg_read(REG_STATUS, value);
    if (value[7:5] !== 3'b000) begin
      flag($sformatf("STATUS reads %h without BIST, expected bits 7 to 5 clear", value));
    end
  endtask

  // IDCODE loaded and read with a pause in the middle of each scan
  task automatic check_paused_scans();
    logic unused;
    logic [31:0] captured;
    logic [31:0] part;

    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(2, {30'd0, IR_IDCODE[1:0]}, captured);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(2, {30'd0, IR_IDCODE[3:2]}, part);
    captured[3:2] = part[1:0];
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured[3:0] !== 4'b0001) begin
      flag($sformatf("instruction register captured %b in a paused scan, expected 0001", captured[3:0]));
    end

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(16, 32'd0, captured);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(16, 32'd0, part);
    captured[31:16] = part[15:0];
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== IDCODE) begin
      flag($sformatf("IDCODE shifts out %h in a paused scan, expected %h", captured, IDCODE));
    end

    // Scans without a shift. The instruction register takes its captured
    // value, so BYPASS becomes IDCODE.
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    check_idcode("after scans without a shift");
  endtask

  task automatic test_tap();
    tap_reset();
    check_idcode("after Test-Logic-Reset");
    check_bypass(IR_BYPASS);
    check_bypass(IR_UNLISTED);
    check_paused_scans();
    tap_instruction(IR_IDCODE);
    check_idcode("after IDCODE was loaded");
  endtask

  // ERROR clears that meet the setting of RSD_ALIGN. The clear request
  // reaches the port seven control edges after the reference edge, and the
  // short symbol's last beat is released a growing number of clk cycles
  // after that edge.
  task automatic test_error_collision();
    logic [31:0] value;
    int base;
    int accepted;
    int request_cycle;
    int ack_cycle;
    int waited;
    string outcome;

    case_name = "collision";
    outcome = "";
    for (int offset = 0; offset <= 141; offset += 3) begin
      for (int i = 0; i < 4; i++) begin
        rsd_item_data[i] = {8{scramble(i + offset + 1)}};
        rsd_item_tag[i] = {i == 0, i == 3, 8'd9};
      end
      rsd_items = 4;
      rsd_pause_at = 3;
      rsd_epoch = rsd_epoch + 1;
      wait_restart();
      while (rsd_next < 3) begin
        @(posedge clk);
      end

      @(posedge ctl_clk);
      base = cycle;
      accepted = -1;
      fork
        begin
          repeat (5) @(posedge ctl_clk);
          reg_raise(1'b1, REG_ERROR, 32'h1);
          request_cycle = cycle;
          reg_wait(1'b1, waited);
          ack_cycle = cycle;
          reg_req = 1'b0;
          reg_wait(1'b0, waited);
        end
        begin
          while (cycle < base + offset) begin
            @(posedge clk);
          end
          rsd_pause_at = -1;
          while (rsd_next < 4) begin
            @(posedge clk);
          end
          accepted = rsd_taken_cycle;
        end
      join

      repeat (6) @(posedge ctl_clk);
      reg_read(REG_ERROR, value);
      outcome = {outcome, value[0] ? "1" : "0"};
      if (accepted > ack_cycle && value[0] !== 1'b1) begin
        flag($sformatf("RSD_ALIGN set %0d cycles after the clear was acknowledged is lost", accepted - ack_cycle));
      end
      if (accepted + SET_MARGIN < request_cycle && value[0] !== 1'b0) begin
        flag($sformatf("RSD_ALIGN set %0d cycles before the clear request survives it", request_cycle - accepted));
      end
      reg_write(REG_ERROR, 32'h1);
      expect_errors(4'h0, "clear after the collision step");
    end
    $display("RSD_ALIGN after each step, last beat 0 to 141 cycles after the reference edge: %s", outcome);
  endtask

  task automatic test_ports();
    power_on("rb_switch");
    patterns_on = 1'b1;
    fork
      random_patterns();
    join_none
    fork
      wait_case(60000);
      begin
        test_registers();
        test_tap();
      end
    join
    stop_patterns();
    expect_errors(case_errors, "rb_switch ERROR at the end");
    test_error_collision();
  endtask

  // RUN: MBIST
  task automatic test_mbist();
    logic [31:0] captured;
    string fault;
    int slice;
    int bank;
    logic [255:0] plusarg;
    logic [25:0] expected_fail;
    expected_fail = '0;
    plusarg = '0;
    if ($value$plusargs("macro_fault=%s", plusarg)) begin
      fault = $sformatf("%0s", plusarg);
      if (fault == "u_norm_mem") begin
        expected_fail[NORM_MACRO_BIT] = 1'b1;
      end else if (fault == "u_est_mem") begin
        expected_fail[NORM_MACRO_BIT + 1] = 1'b1;
      end else if ($sscanf(fault, "g_slice[%d].u_slice.u_bank%d", slice, bank) == 2 ||
                   $sscanf(fault, "g_slice[%d].u_slice.*u_bank%d", slice, bank) == 2) begin
        expected_fail[2 * slice + bank] = 1'b1;
      end else if ($sscanf(fault, "g_slice[%d].u_slice.", slice) == 1 &&
                   fault.substr(fault.len() - 7, fault.len() - 1) == "rsd_mem") begin
        expected_fail[2 * SLICES + slice] = 1'b1;
      end else begin
        flag({"no fail bit is known for macro_fault=", fault});
      end
    end

    power_on("");
    tap_reset();
    check_idcode("after Test-Logic-Reset");
    check_bypass(IR_BYPASS);
    run_bist(expected_fail, 0);

    leave_bist("");
    repeat (4) @(posedge ctl_clk);
    expect_register(REG_BIST_FAIL, 32'd0, "BIST_FAIL after the core reset");
    expect_status(8'h10, "after the core reset");

    // A start bit held over a core reset starts no second run, because
    // start acts on its rising edge. With a faulty macro a second run
    // would show its fail bit, which the core reset has cleared.
    tap_instruction(IR_BIST_CTRL);
    bist_active = 1'b1;
    tap_data(2, 32'd1, captured);
    repeat (HOLD_AFTER) @(posedge clk);
    bist_quiet = 1'b1;
    tap_data(2, 32'd3, captured);
    repeat (2 * bist_cycles) @(posedge clk);
    core_reset(16, "", 1'b0);
    repeat (2 * bist_cycles) @(posedge clk);
    tap_instruction(IR_BIST_STATUS);
    tap_data(28, 32'd0, captured);
    if (captured[27:0] !== 28'd0) begin
      flag($sformatf("BIST_STATUS reads %h after a core reset with start held, expected a cleared status", captured[27:0]));
    end

    // leave by ctl_rst_n, which keeps the core held
    ctl_reset(4);
    repeat (4) @(posedge ctl_clk);
    expect_status(8'h11, "after ctl_rst_n ended a BIST select");

    // leave by Test-Logic-Reset, which clears BIST_CTRL
    tap_reset();
    tap_instruction(IR_BIST_CTRL);
    tap_data(2, 32'd1, captured);
    repeat (4) @(posedge ctl_clk);
    expect_status(8'h31, "with BIST selected again");
    tap_reset();
    repeat (4) @(posedge ctl_clk);
    expect_status(8'h11, "after Test-Logic-Reset ended a BIST select");
    tap_instruction(IR_BIST_CTRL);
    tap_data(2, 32'd0, captured);
    if (captured[1:0] !== 2'b00) begin
      flag($sformatf("BIST_CTRL captured %b after Test-Logic-Reset, expected 00", captured[1:0]));
    end
    repeat (SYMBOL_CYCLES) @(posedge clk);

    // a faulty macro stays faulty, so only a clean run goes on to a sweep
    if (expected_fail == '0) begin
      leave_bist("basic");
      finish_case(20000);
    end else begin
      leave_bist("");
    end
  endtask

  // RUN: CORE_RESET
  task automatic expect_pairs(input logic [2:0] expected, input string where);
    logic [31:0] value;
    repeat (4) @(posedge ctl_clk);
    reg_read(REG_STATUS, value);
    if (value[4:2] !== expected) begin
      flag($sformatf("STATUS [4:2] reads %b %s, expected %b", value[4:2], where, expected));
    end
  endtask

  // No block from before a reset that clears the pairs may serve a symbol,
  // so the case's first symbol waits while the channel source holds its
  // load for two sweeps.
  task automatic expect_symbol_waits(input string where);
    repeat (2 * SYMBOL_CYCLES) @(posedge clk);
    if (rsd_next < SYMBOL_BEATS) begin
      flag($sformatf("%s: rsd_in took %0d beats %s, expected a whole symbol", case_name, rsd_next, where));
    end
    if (rsd_received != 0 || est_received != 0) begin
      flag($sformatf("%s: a symbol of RB %0d left %s before its load was sent", case_name,
                     rsd_item_tag[0][7:0], where));
    end
    chn_offer_pct = 100;
  endtask

  // Case core_reset: RB 150 runs, RB 151 waits in the idle pair and the
  // first word of RB 152's load waits at the port when rst_n falls for its
  // minimum, after the fifth symbol has left est_out. The producers then go
  // on, the residual source from symbol 6, which it held back until now.
  task automatic test_core_reset();
    logic [31:0] value;
    logic [2:0] pairs;
    int waited;

    power_on("core_reset");
    rsd_pause_at = case_reset_rsd;
    expect_pairs(3'b100, "after power-up");

    waited = 0;
    while (!(est_received >= 5 * EST_WORDS && rsd_next == case_reset_rsd && chn_next == case_reset_chn
             && chn_in_valid && !chn_in_ready) && waited < 20 * SYMBOL_CYCLES) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= 20 * SYMBOL_CYCLES) begin
      flag($sformatf("core_reset: est_out %0d, rsd_in %0d and chn_in %0d after %0d cycles, expected %0d, %0d and %0d with a word waiting",
                     est_received, rsd_next, chn_next, waited, 5 * EST_WORDS, case_reset_rsd, case_reset_chn));
    end
    reg_read(REG_STATUS, value);
    pairs = value[4:2];
    $display("cycle %0d: STATUS %h before rst_n, est_out %0d, rsd_in %0d, chn_in %0d", cycle, value, est_received,
             rsd_next, chn_next);
    if (pairs[1:0] !== 2'b11) begin
      flag($sformatf("core_reset: STATUS reads %h before the reset, expected both pairs loaded", value));
    end

    core_reset(8, "", 1'b0);
    expect_pairs(pairs, "after a core reset alone");
    rsd_pause_at = -1;
    wait_rsd_received(case_reset_rsd + 1, 4 * SYMBOL_CYCLES);
    finish_case(20 * SYMBOL_CYCLES);

    // A common reset clears the pairs, so RB 151 waits for a new load.
    chn_offer_pct = 0;
    common_reset(16, 4, "core_reset_fresh");
    expect_pairs(3'b100, "after a common reset");
    expect_symbol_waits("after a common reset");
    finish_case(20000);

    // So does the BIST hold. The pairs held RB 151, and the case now runs at
    // RB 150.
    run_bist('0, 0);
    chn_offer_pct = 0;
    rb_shift = 8'd255;
    leave_bist("core_reset_fresh");
    expect_pairs(3'b100, "after BIST and a core reset");
    expect_symbol_waits("after BIST and a core reset");
    finish_case(20000);
    rb_shift = 8'd0;
  endtask

  // RUN: TAP_REST
  // BIST in the middle of the workload, with TCK resting at 0 after its
  // falling edge in Update-IR and in Update-DR of select.
  task automatic test_tap_rest();
    power_on("workload");
    wait_rsd_received(SYMBOL_BEATS + 20, 20 * SYMBOL_CYCLES);
    run_bist('0, TAP_REST_CYCLES);
    leave_bist("basic");
    finish_case(20000);
  endtask

  // RUN SELECTION
  // +test takes one run or several separated by commas, each from its own
  // power-on, so that short runs can share one simulation.
  function automatic real run_limit(input string name);
    return name == "r2" ? 150000.0 :
           name == "resets" ? 150000.0 :
           name == "ports" ? 100000.0 : 80000.0;
  endfunction

  task automatic run_test(input string name);
    if (name == "workload") begin
      test_workload();
    end else if (name == "r1") begin
      test_r1();
    end else if (name == "r2") begin
      test_r2();
    end else if (name == "r4") begin
      test_r4();
    end else if (name == "r5") begin
      test_r5();
    end else if (name == "r6") begin
      test_r6();
    end else if (name == "resets") begin
      test_resets();
    end else if (name == "ports") begin
      test_ports();
    end else if (name == "mbist") begin
      test_mbist();
    end else if (name == "scaling") begin
      power_on("scaling");
      finish_case(20000);
    end else if (name == "core_reset") begin
      test_core_reset();
    end else if (name == "tap_rest") begin
      test_tap_rest();
    end else begin
      flag({"unknown test ", name});
    end
  endtask

  // MAIN
  initial begin : main
    real limit_ns;
    int seed;
    int start;
    string names [$];
    logic [255:0] plusarg;

    // plusargs are read into a vector, which every simulator accepts
    plusarg = '0;
    if ($value$plusargs("test=%s", plusarg)) begin
      test_name = $sformatf("%0s", plusarg);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      test_random = scramble(test_random ^ seed);
    end

    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    limit_ns = 0.0;
    foreach (names[i]) begin
      limit_ns = limit_ns + run_limit(names[i]);
    end
    fork
      begin
        #(limit_ns);
        $display("ERROR watchdog: %s ran past %0.0f ns", test_name, limit_ns);
        $display("BENCH FAIL: watchdog in %s", test_name);
        $finish;
      end
    join_none

    foreach (names[i]) begin
      if (names.size() > 1) begin
        $display("cycle %0d: run %s", cycle, names[i]);
      end
      run_test(names[i]);
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s had %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule
