// Four-state check that no control output of the top is unknown after reset.
`timescale 1ns/1ps

module cdd_xcheck_tb;

  import cdd_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;       // rst_n minimum low time
  localparam int CONTROL_RESET_CYCLES = 4;    // ctl_rst_n minimum low time
  localparam int QUIET_EDGES = 3;             // clk edges from the rst_n fall to idle stream ports
  localparam int IDLE_CYCLES = 400;
  localparam int ACK_TIMEOUT = 50;            // ctl_clk cycles
  localparam int REPORT_LIMIT = 40;

  // CLOCKS
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin : core_clock
    forever begin
      #0.472 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  // The control clock starts off-phase, and 10 ns is no multiple of the core period.
  initial begin : control_clock
    #3.7;
    forever begin
      #5.0 ctl_clk = ~ctl_clk;
    end
  end

  // DESIGN
  logic                  rst_n = 1'bx;
  logic                  ctl_rst_n = 1'bx;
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
  logic                  rsd_out_ready = 1'b1;
  wire [63:0]            est_out_data;
  wire                   est_out_valid;
  wire                   est_out_last;
  wire [7:0]             est_out_rb;
  logic                  est_out_ready = 1'b1;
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

  // PROBES
  localparam int PORT_PROBES = 12;
  localparam int SCAN_PROBE = 9;
  localparam int READY_PROBE = 10;
  localparam int VALID_PROBE = 11;
  localparam int PROBES = PORT_PROBES + SLICES;
  localparam int PROBE_W = TOP_CHAINS;

  wire [PROBES-1:0][PROBE_W-1:0] probe;
  string probe_name [PROBES];
  int probe_width [PROBES];

  assign probe[0] = PROBE_W'(rsd_in_ready);
  assign probe[1] = PROBE_W'(chn_in_ready);
  assign probe[2] = PROBE_W'(rsd_out_valid);
  assign probe[3] = PROBE_W'(rsd_out_first);
  assign probe[4] = PROBE_W'(rsd_out_last);
  assign probe[5] = PROBE_W'(est_out_valid);
  assign probe[6] = PROBE_W'(est_out_last);
  assign probe[7] = PROBE_W'(reg_ack);
  assign probe[8] = PROBE_W'(tdo);
  assign probe[SCAN_PROBE] = PROBE_W'(scan_out);
  assign probe[READY_PROBE] = PROBE_W'({rsd_in_ready, chn_in_ready});
  assign probe[VALID_PROBE] = PROBE_W'({rsd_out_valid, est_out_valid});

  // Slice flags, read at the ports of each slice instance. A netlist keeps
  // the instance names of the generate loop as escaped identifiers, which no
  // macro argument can build, so each slice is written out.
`ifdef NETLIST
  assign probe[PORT_PROBES + 0] = PROBE_W'({
    dut.\g_slice[0].u_slice .stg_ready, dut.\g_slice[0].u_slice .stg_empty,
    dut.\g_slice[0].u_slice .rgn_full, dut.\g_slice[0].u_slice .psum_valid,
    dut.\g_slice[0].u_slice .obuf_valid, dut.\g_slice[0].u_slice .obuf_empty,
    dut.\g_slice[0].u_slice .bist_done, dut.\g_slice[0].u_slice .bist_fail});
  assign probe[PORT_PROBES + 1] = PROBE_W'({
    dut.\g_slice[1].u_slice .stg_ready, dut.\g_slice[1].u_slice .stg_empty,
    dut.\g_slice[1].u_slice .rgn_full, dut.\g_slice[1].u_slice .psum_valid,
    dut.\g_slice[1].u_slice .obuf_valid, dut.\g_slice[1].u_slice .obuf_empty,
    dut.\g_slice[1].u_slice .bist_done, dut.\g_slice[1].u_slice .bist_fail});
  assign probe[PORT_PROBES + 2] = PROBE_W'({
    dut.\g_slice[2].u_slice .stg_ready, dut.\g_slice[2].u_slice .stg_empty,
    dut.\g_slice[2].u_slice .rgn_full, dut.\g_slice[2].u_slice .psum_valid,
    dut.\g_slice[2].u_slice .obuf_valid, dut.\g_slice[2].u_slice .obuf_empty,
    dut.\g_slice[2].u_slice .bist_done, dut.\g_slice[2].u_slice .bist_fail});
  assign probe[PORT_PROBES + 3] = PROBE_W'({
    dut.\g_slice[3].u_slice .stg_ready, dut.\g_slice[3].u_slice .stg_empty,
    dut.\g_slice[3].u_slice .rgn_full, dut.\g_slice[3].u_slice .psum_valid,
    dut.\g_slice[3].u_slice .obuf_valid, dut.\g_slice[3].u_slice .obuf_empty,
    dut.\g_slice[3].u_slice .bist_done, dut.\g_slice[3].u_slice .bist_fail});
  assign probe[PORT_PROBES + 4] = PROBE_W'({
    dut.\g_slice[4].u_slice .stg_ready, dut.\g_slice[4].u_slice .stg_empty,
    dut.\g_slice[4].u_slice .rgn_full, dut.\g_slice[4].u_slice .psum_valid,
    dut.\g_slice[4].u_slice .obuf_valid, dut.\g_slice[4].u_slice .obuf_empty,
    dut.\g_slice[4].u_slice .bist_done, dut.\g_slice[4].u_slice .bist_fail});
  assign probe[PORT_PROBES + 5] = PROBE_W'({
    dut.\g_slice[5].u_slice .stg_ready, dut.\g_slice[5].u_slice .stg_empty,
    dut.\g_slice[5].u_slice .rgn_full, dut.\g_slice[5].u_slice .psum_valid,
    dut.\g_slice[5].u_slice .obuf_valid, dut.\g_slice[5].u_slice .obuf_empty,
    dut.\g_slice[5].u_slice .bist_done, dut.\g_slice[5].u_slice .bist_fail});
  assign probe[PORT_PROBES + 6] = PROBE_W'({
    dut.\g_slice[6].u_slice .stg_ready, dut.\g_slice[6].u_slice .stg_empty,
    dut.\g_slice[6].u_slice .rgn_full, dut.\g_slice[6].u_slice .psum_valid,
    dut.\g_slice[6].u_slice .obuf_valid, dut.\g_slice[6].u_slice .obuf_empty,
    dut.\g_slice[6].u_slice .bist_done, dut.\g_slice[6].u_slice .bist_fail});
  assign probe[PORT_PROBES + 7] = PROBE_W'({
    dut.\g_slice[7].u_slice .stg_ready, dut.\g_slice[7].u_slice .stg_empty,
    dut.\g_slice[7].u_slice .rgn_full, dut.\g_slice[7].u_slice .psum_valid,
    dut.\g_slice[7].u_slice .obuf_valid, dut.\g_slice[7].u_slice .obuf_empty,
    dut.\g_slice[7].u_slice .bist_done, dut.\g_slice[7].u_slice .bist_fail});
`else
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_probe
    assign probe[PORT_PROBES + s] = PROBE_W'({
      dut.g_slice[s].u_slice.stg_ready, dut.g_slice[s].u_slice.stg_empty,
      dut.g_slice[s].u_slice.rgn_full, dut.g_slice[s].u_slice.psum_valid,
      dut.g_slice[s].u_slice.obuf_valid, dut.g_slice[s].u_slice.obuf_empty,
      dut.g_slice[s].u_slice.bist_done, dut.g_slice[s].u_slice.bist_fail});
  end
`endif

  initial begin
    probe_name[0] = "rsd_in_ready";
    probe_name[1] = "chn_in_ready";
    probe_name[2] = "rsd_out_valid";
    probe_name[3] = "rsd_out_first";
    probe_name[4] = "rsd_out_last";
    probe_name[5] = "est_out_valid";
    probe_name[6] = "est_out_last";
    probe_name[7] = "reg_ack";
    probe_name[8] = "tdo";
    probe_name[SCAN_PROBE] = "scan_out";
    probe_name[READY_PROBE] = "{rsd_in_ready, chn_in_ready} in reset";
    probe_name[VALID_PROBE] = "{rsd_out_valid, est_out_valid} at the end of reset";
    for (int i = 0; i < PORT_PROBES; i++) begin
      probe_width[i] = 1;
    end
    probe_width[SCAN_PROBE] = TOP_CHAINS;
    probe_width[READY_PROBE] = 2;
    probe_width[VALID_PROBE] = 2;
    for (int s = 0; s < SLICES; s++) begin
      probe_width[PORT_PROBES + s] = 13;
      probe_name[PORT_PROBES + s] = $sformatf("slice %0d flags {stg_ready, stg_empty, rgn_full, %s", s,
                                              "psum_valid, obuf_valid, obuf_empty, bist_done, bist_fail}");
    end
  end

  // SAMPLING
  // Every probe is read at each falling edge of clk and each rising edge of
  // ctl_clk once both resets have ended. The stream readies must also be
  // low from the third clk edge after rst_n falls, and the output valids in
  // the last cycle of the core reset.
  logic armed = 1'b0;
  logic readies_quiet = 1'b0;
  logic valids_quiet = 1'b0;
  int unknown_samples [PROBES];
  realtime first_time [PROBES];
  logic [PROBE_W-1:0] first_value [PROBES];
  int failures = 0;

  initial begin
    for (int i = 0; i < PROBES; i++) begin
      unknown_samples[i] = 0;
    end
  end

  // The value is copied before it is tested, because Icarus reports every
  // element of a packed net array as unknown when it is indexed by a variable.
  function automatic void note_probe(input int index, input logic [PROBE_W-1:0] value, input logic bad);
    if (bad) begin
      if (unknown_samples[index] == 0) begin
        first_time[index] = $realtime;
        first_value[index] = value;
      end
      unknown_samples[index] = unknown_samples[index] + 1;
    end
  endfunction

  function automatic void sample();
    logic [PROBE_W-1:0] value;
    for (int i = 0; i < PROBES; i++) begin
      value = probe[i];
      if (i == READY_PROBE) begin
        note_probe(i, value, readies_quiet && value !== '0);
      end else if (i == VALID_PROBE) begin
        note_probe(i, value, valids_quiet && value !== '0);
      end else begin
        note_probe(i, value, armed && $isunknown(value));
      end
    end
  endfunction

  always @(negedge clk) begin
    sample();
  end

  always @(posedge ctl_clk) begin
    sample();
  end

  function automatic void fail(input string text);
    failures = failures + 1;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // RESETS
  string order = "together";
  logic core_reset_done = 1'b0;
  logic control_reset_done = 1'b0;

  // A reset pin goes low when its task is called and rises at the falling
  // edge after its minimum number of rising edges.
  task automatic core_reset();
    rst_n = 1'b0;
    fork
      begin
        repeat (QUIET_EDGES) @(posedge clk);
        #0.1 readies_quiet = 1'b1;
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    valids_quiet = 1'b1;
    sample();
    rst_n = 1'b1;
    readies_quiet = 1'b0;
    valids_quiet = 1'b0;
    core_reset_done = 1'b1;
  endtask

  task automatic control_reset();
    ctl_rst_n = 1'b0;
    repeat (CONTROL_RESET_CYCLES) @(posedge ctl_clk);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    control_reset_done = 1'b1;
  endtask

  // REGISTER PORT
  // Requests change 1 ns after a rising edge of ctl_clk.
  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    int waited;
    @(posedge ctl_clk);
    #1.0;
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge ctl_clk);
      #1.0;
      waited = waited + 1;
    end
    value = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a read of 0x%h within %0d ctl_clk cycles (reg_ack %b)", address, ACK_TIMEOUT, reg_ack));
    end else if ($isunknown(value)) begin
      fail($sformatf("register 0x%h reads %h", address, value));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge ctl_clk);
      #1.0;
      waited = waited + 1;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays %b after the read of 0x%h", reg_ack, address));
    end
  endtask

  // TAP
  task automatic tap_step(input logic mode, input logic data, output logic captured);
    @(negedge ctl_clk);
    #1.0;
    tms = mode;
    tdi = data;
    @(posedge ctl_clk);
    captured = tdo;
  endtask

  // From Test-Logic-Reset through Shift-DR with IDCODE selected, and back.
  task automatic tap_idcode(output logic [31:0] captured);
    logic unused;
    logic bit_out;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, bit_out);
      captured[i] = bit_out;
    end
    repeat (5) tap_step(1'b1, 1'b0, unused);
  endtask

  // SEQUENCE
  initial begin : run
    logic [31:0] value;

    if ($value$plusargs("order=%s", order) && order != "together" && order != "control_first") begin
      $display("XCHECK FAIL: unknown reset order %s", order);
      $finish;
    end
    $display("XCHECK reset order %s, rst_n %0d clk cycles, ctl_rst_n %0d ctl_clk cycles",
             order, CORE_RESET_CYCLES, CONTROL_RESET_CYCLES);

    // Both pins are low from power-up, as the bring-up asks, so the two
    // resets overlap. Together, rst_n rises first. Control first, rst_n
    // stays low until its minimum after the control reset has ended.
    if (order == "together") begin
      fork
        control_reset();
        core_reset();
      join
    end else begin
      rst_n = 1'b0;
      control_reset();
      core_reset();
    end
    armed = 1'b1;
    sample();

    repeat (IDLE_CYCLES) @(posedge clk);

    reg_read(8'h00, value);
    if (value !== IDCODE) begin
      fail($sformatf("ID reads %h, expected %h", value, IDCODE));
    end
    $display("XCHECK read ID        %h", value);
    reg_read(8'h04, value);
    $display("XCHECK read STATUS    %h", value);
    reg_read(8'h08, value);
    $display("XCHECK read ERROR     %h", value);
    reg_read(8'h0C, value);
    $display("XCHECK read BIST_FAIL %h", value);
    reg_read(8'h10, value);
    $display("XCHECK read SCRATCH   %h", value);
    reg_read(8'hFC, value);
    $display("XCHECK read 0xFC      %h", value);

    tap_idcode(value);
    if (value !== IDCODE) begin
      fail($sformatf("TAP IDCODE shifts out %h, expected %h", value, IDCODE));
    end

    repeat (100) @(posedge clk);
    report();
  end

  // Ends a run that hangs, for example on a reset that never releases.
  initial begin : watchdog
    #200_000;
    fail("watchdog: the sequence did not finish in 200 us");
    report();
  end

  // RESULT
  task automatic report();
    string bits;
    for (int i = 0; i < PROBES; i++) begin
      if (unknown_samples[i] != 0) begin
        failures = failures + 1;
        bits = $sformatf("%b", first_value[i]);
        bits = bits.substr(PROBE_W - probe_width[i], PROBE_W - 1);
        $display("XCHECK ERROR %s: %s in %0d samples, first at %0.3f ns as %s", probe_name[i],
                 (i == READY_PROBE || i == VALID_PROBE) ? "not low" : "unknown",
                 unknown_samples[i], first_time[i], bits);
      end
    end
    if (!core_reset_done || !control_reset_done) begin
      failures = failures + 1;
      $display("XCHECK ERROR the resets were not both applied");
    end
    if (failures == 0) begin
      $display("XCHECK PASS: order %s, %0d probes known after reset", order, PROBES);
    end else begin
      $display("XCHECK FAIL: order %s, %0d failures", order, failures);
    end
    $finish;
  endtask

endmodule
