// Detector top: the eight slices and the spine between them.
module cdd_top
  import cdd_pkg::*;
(
  input  logic                  clk,
  input  logic                  ctl_clk,
  input  logic                  rst_n,
  input  logic                  ctl_rst_n,
  input  logic [255:0]          rsd_in_data,
  input  logic                  rsd_in_valid,
  input  logic                  rsd_in_first,
  input  logic                  rsd_in_last,
  input  logic [7:0]            rsd_in_rb,
  output logic                  rsd_in_ready,
  input  logic [63:0]           chn_in_data,
  input  logic                  chn_in_valid,
  input  logic                  chn_in_first,
  input  logic                  chn_in_last,
  input  logic [7:0]            chn_in_rb,
  output logic                  chn_in_ready,
  output logic [255:0]          rsd_out_data,
  output logic                  rsd_out_valid,
  output logic                  rsd_out_first,
  output logic                  rsd_out_last,
  output logic [7:0]            rsd_out_rb,
  input  logic                  rsd_out_ready,
  output logic [63:0]           est_out_data,
  output logic                  est_out_valid,
  output logic                  est_out_last,
  output logic [7:0]            est_out_rb,
  input  logic                  est_out_ready,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out
);

  // RESETS
  logic rst_core;
  logic ctl_rst;
  logic func_rst;
  logic func_rst_next;
  logic core_reset;
  logic ctl_in_reset;
  logic bank_clear;

  cdd_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst_core)
  );

  cdd_reset_sync u_ctl_rst_sync (
    .clk       (ctl_clk),
    .rst_n_pin (ctl_rst_n),
    .rst       (ctl_rst)
  );

  // SLICE SIGNALS
  logic                    win_valid;
  logic [2:0]              win_user;
  logic                    win_group;
  logic                    win_batch;
  logic                    win_bank;
  logic                    win_last;
  logic                    stg_valid;
  logic [255:0]            stg_data;
  logic [1:0]              stg_tag;
  logic [SLICES-1:0]       stg_ready;
  logic [SLICES-1:0]       stg_empty;
  logic [3:0]              rgn_clear;
  logic [SLICES-1:0][3:0]  rgn_full;
  logic [SLICES-1:0]       chn_we;
  logic                    chn_bank;
  logic [7:0]              chn_addr;
  logic [59:0]             chn_data;
  logic [SLICES-1:0]       psum_valid;
  logic [SLICES-1:0][29:0] psum_i;
  logic [SLICES-1:0][29:0] psum_q;
  logic                    dlt_valid;
  logic [15:0]             dlt_i;
  logic [15:0]             dlt_q;
  logic [SLICES-1:0]       obuf_valid;
  logic [SLICES-1:0][31:0] obuf_data;
  logic                    obuf_pop;
  logic [SLICES-1:0]       obuf_empty;
  logic                    bist_sel;
  logic                    bist_start;
  logic [SLICES-1:0]       bist_done;
  logic [SLICES-1:0][2:0]  bist_fail;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  // SLICES
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    cdd_slice u_slice (
      .clk        (clk),
      .core_rst   (func_rst),
      .bist_rst   (core_reset),
      .win_valid  (win_valid),
      .win_user   (win_user),
      .win_group  (win_group),
      .win_batch  (win_batch),
      .win_bank   (win_bank),
      .win_last   (win_last),
      .stg_valid  (stg_valid),
      .stg_data   (stg_data[32*s+:32]),
      .stg_tag    (stg_tag),
      .stg_ready  (stg_ready[s]),
      .stg_empty  (stg_empty[s]),
      .rgn_clear  (rgn_clear),
      .rgn_full   (rgn_full[s]),
      .chn_we     (chn_we[s]),
      .chn_bank   (chn_bank),
      .chn_addr   (chn_addr),
      .chn_data   (chn_data),
      .psum_valid (psum_valid[s]),
      .psum_i     (psum_i[s]),
      .psum_q     (psum_q[s]),
      .dlt_valid  (dlt_valid),
      .dlt_i      (dlt_i),
      .dlt_q      (dlt_q),
      .obuf_valid (obuf_valid[s]),
      .obuf_data  (obuf_data[s]),
      .obuf_pop   (obuf_pop),
      .obuf_empty (obuf_empty[s]),
      .bist_sel   (bist_sel),
      .bist_start (bist_start),
      .bist_done  (bist_done[s]),
      .bist_fail  (bist_fail[s]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in[8*s+:8]),
      .scan_out   (slice_scan_out[s])
    );

    // Gated so that scan outputs are quiet outside shift; their 4.5 ns budget cannot hold against the core clock
    assign scan_out[8*s+:8] = slice_scan_out[s] & {SLICE_CHAINS{scan_en}};
  end

  // The top's own chains are stitched after placement.
  assign scan_out[TOP_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // RESIDUAL INPUT
  logic       sym_done;
  logic [7:0] sym_rb;
  logic       sym_batch;
  logic       sym_queue_full;
  logic       drop_req;
  logic       drop_batch;
  logic       drop_ack;
  logic       rsd_align;

  cdd_rsd_in u_rsd_in (
    .clk            (clk),
    .rst            (func_rst),
    .rst_next       (func_rst_next),
    .rsd_in_data    (rsd_in_data),
    .rsd_in_valid   (rsd_in_valid),
    .rsd_in_first   (rsd_in_first),
    .rsd_in_last    (rsd_in_last),
    .rsd_in_rb      (rsd_in_rb),
    .rsd_in_ready   (rsd_in_ready),
    .stg_valid      (stg_valid),
    .stg_data       (stg_data),
    .stg_tag        (stg_tag),
    .stg_ready      (stg_ready),
    .stg_empty      (stg_empty),
    .rgn_clear      (rgn_clear),
    .sym_done       (sym_done),
    .sym_rb         (sym_rb),
    .sym_batch      (sym_batch),
    .sym_queue_full (sym_queue_full),
    .drop_req       (drop_req),
    .drop_batch     (drop_batch),
    .drop_ack       (drop_ack),
    .err_align      (rsd_align)
  );

  // CHANNEL INPUT
  logic            chn_norm_we;
  logic [6:0]      chn_norm_addr;
  logic [63:0]     chn_norm_wdata;
  logic            norm_busy;
  logic            live;
  logic [1:0]      retire;
  logic [1:0]      loaded;
  logic [1:0][7:0] bank_rb;
  logic            chn_align;

  cdd_chn_in u_chn_in (
    .clk          (clk),
    .rst          (func_rst),
    .rst_next     (func_rst_next),
    .bank_clear   (bank_clear),
    .chn_in_data  (chn_in_data),
    .chn_in_valid (chn_in_valid),
    .chn_in_first (chn_in_first),
    .chn_in_last  (chn_in_last),
    .chn_in_rb    (chn_in_rb),
    .chn_in_ready (chn_in_ready),
    .chn_we       (chn_we),
    .chn_bank     (chn_bank),
    .chn_addr     (chn_addr),
    .chn_data     (chn_data),
    .norm_we      (chn_norm_we),
    .norm_addr    (chn_norm_addr),
    .norm_wdata   (chn_norm_wdata),
    .norm_busy    (norm_busy),
    .live         (live),
    .retire       (retire),
    .loaded       (loaded),
    .bank_rb      (bank_rb),
    .err_align    (chn_align)
  );

  // SEQUENCER
  logic [1:0] est_busy;
  logic       sym_start;
  logic       sym_start_batch;
  logic [7:0] sym_start_rb;
  logic       nochn;
  logic       unused_block;
  logic       running;

  cdd_sequencer u_seq (
    .clk             (clk),
    .rst             (func_rst),
    .bank_clear      (bank_clear),
    .sym_done        (sym_done),
    .sym_rb          (sym_rb),
    .sym_batch       (sym_batch),
    .sym_queue_full  (sym_queue_full),
    .drop_req        (drop_req),
    .drop_batch      (drop_batch),
    .drop_ack        (drop_ack),
    .rgn_full        (rgn_full),
    .obuf_empty      (obuf_empty),
    .loaded          (loaded),
    .bank_rb         (bank_rb),
    .live            (live),
    .retire          (retire),
    .est_busy        (est_busy),
    .sym_start       (sym_start),
    .sym_start_batch (sym_start_batch),
    .sym_start_rb    (sym_start_rb),
    .win_valid       (win_valid),
    .win_user        (win_user),
    .win_group       (win_group),
    .win_batch       (win_batch),
    .win_bank        (win_bank),
    .win_last        (win_last),
    .err_nochn       (nochn),
    .err_unused      (unused_block),
    .running         (running)
  );

  // REDUCTION
  logic                  c_valid;
  logic signed [C_W-1:0] c_i;
  logic signed [C_W-1:0] c_q;

  cdd_reduce u_reduce (
    .clk        (clk),
    .rst        (func_rst),
    .psum_valid (psum_valid),
    .psum_i     (psum_i),
    .psum_q     (psum_q),
    .c_valid    (c_valid),
    .c_i        (c_i),
    .c_q        (c_q)
  );

  // SCALER AND NORM MEMORY
  logic        norm_ce;
  logic        norm_we;
  logic [6:0]  norm_addr;
  logic [63:0] norm_wdata;
  logic [63:0] norm_rdata;
  logic        est_we;
  logic [6:0]  est_addr;
  logic        est_upper;
  logic [31:0] est_data;
  logic        est_batch;
  logic        est_sym_end;

  cdd_scaler u_scaler (
    .clk            (clk),
    .rst            (func_rst),
    .win_valid      (win_valid),
    .win_user       (win_user),
    .win_group      (win_group),
    .win_batch      (win_batch),
    .win_bank       (win_bank),
    .c_valid        (c_valid),
    .c_i            (c_i),
    .c_q            (c_q),
    .norm_ce        (norm_ce),
    .norm_we        (norm_we),
    .norm_addr      (norm_addr),
    .norm_wdata     (norm_wdata),
    .norm_rdata     (norm_rdata),
    .chn_norm_we    (chn_norm_we),
    .chn_norm_addr  (chn_norm_addr),
    .chn_norm_wdata (chn_norm_wdata),
    .norm_busy      (norm_busy),
    .dlt_valid      (dlt_valid),
    .dlt_i          (dlt_i),
    .dlt_q          (dlt_q),
    .est_we         (est_we),
    .est_addr       (est_addr),
    .est_upper      (est_upper),
    .est_data       (est_data),
    .est_batch      (est_batch),
    .est_sym_end    (est_sym_end)
  );

  logic        norm_bist_ce;
  logic        norm_bist_we;
  logic [6:0]  norm_bist_addr;
  logic [63:0] norm_bist_wdata;

  cdd_ram_128x64 u_norm_mem (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (norm_ce),
    .we         (norm_we),
    .addr       (norm_addr),
    .wdata      (norm_wdata),
    .rdata      (norm_rdata),
    .bist_ce    (norm_bist_ce),
    .bist_we    (norm_bist_we),
    .bist_addr  (norm_bist_addr),
    .bist_wdata (norm_bist_wdata)
  );

  // RESIDUAL OUTPUT
  cdd_rsd_out u_rsd_out (
    .clk           (clk),
    .rst           (func_rst),
    .rst_next      (func_rst_next),
    .obuf_valid    (obuf_valid),
    .obuf_data     (obuf_data),
    .obuf_pop      (obuf_pop),
    .sym_start     (sym_start),
    .sym_start_rb  (sym_start_rb),
    .rsd_out_data  (rsd_out_data),
    .rsd_out_valid (rsd_out_valid),
    .rsd_out_first (rsd_out_first),
    .rsd_out_last  (rsd_out_last),
    .rsd_out_rb    (rsd_out_rb),
    .rsd_out_ready (rsd_out_ready)
  );

  // ESTIMATES
  logic        est_wen;
  logic [6:0]  est_waddr;
  logic [63:0] est_wdata;
  logic [63:0] est_wmask;
  logic        est_ren;
  logic [6:0]  est_raddr;
  logic [63:0] est_rdata;
  logic        est_bist_wen;
  logic [6:0]  est_bist_waddr;
  logic [63:0] est_bist_wdata;
  logic        est_bist_ren;
  logic [6:0]  est_bist_raddr;

  cdd_est_out u_est_out (
    .clk             (clk),
    .rst             (func_rst),
    .est_we          (est_we),
    .est_addr        (est_addr),
    .est_upper       (est_upper),
    .est_data        (est_data),
    .est_batch       (est_batch),
    .est_sym_end     (est_sym_end),
    .sym_start       (sym_start),
    .sym_start_batch (sym_start_batch),
    .sym_start_rb    (sym_start_rb),
    .est_busy        (est_busy),
    .mem_wen         (est_wen),
    .mem_waddr       (est_waddr),
    .mem_wdata       (est_wdata),
    .mem_wmask       (est_wmask),
    .mem_ren         (est_ren),
    .mem_raddr       (est_raddr),
    .mem_rdata       (est_rdata),
    .est_out_data    (est_out_data),
    .est_out_valid   (est_out_valid),
    .est_out_last    (est_out_last),
    .est_out_rb      (est_out_rb),
    .est_out_ready   (est_out_ready)
  );

  cdd_rf_128x64 u_est_mem (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .wen        (est_wen),
    .waddr      (est_waddr),
    .wdata      (est_wdata),
    .wmask      (est_wmask),
    .ren        (est_ren),
    .raddr      (est_raddr),
    .rdata      (est_rdata),
    .bist_wen   (est_bist_wen),
    .bist_waddr (est_bist_waddr),
    .bist_wdata (est_bist_wdata),
    .bist_ren   (est_bist_ren),
    .bist_raddr (est_bist_raddr)
  );

  // ERRORS
  logic       clr_req;
  logic [3:0] clr_mask;
  logic       clr_ack;
  logic [3:0] err;

  cdd_err_regs u_err (
    .clk          (clk),
    .rst          (core_reset),
    .ctl_in_reset (ctl_in_reset),
    .err_set      ({unused_block, nochn, chn_align, rsd_align}),
    .clr_req      (clr_req),
    .clr_mask     (clr_mask),
    .clr_ack      (clr_ack),
    .err          (err)
  );

  // BIST
  logic [1:0]  bist_ctrl;
  logic        status_done;
  logic        status_pass;
  logic [25:0] status_fail;

  cdd_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst_core      (rst_core),
    .ctl_clk       (ctl_clk),
    .ctl_rst       (ctl_rst),
    .ctl_rst_n     (ctl_rst_n),
    .bist_ctrl     (bist_ctrl),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .func_rst      (func_rst),
    .func_rst_next (func_rst_next),
    .bist_rst      (core_reset),
    .bank_clear    (bank_clear),
    .ctl_in_reset  (ctl_in_reset),
    .slice_done    (bist_done),
    .slice_fail    (bist_fail),
    .norm_ce       (norm_bist_ce),
    .norm_we       (norm_bist_we),
    .norm_addr     (norm_bist_addr),
    .norm_wdata    (norm_bist_wdata),
    .norm_rdata    (norm_rdata),
    .est_wen       (est_bist_wen),
    .est_waddr     (est_bist_waddr),
    .est_wdata     (est_bist_wdata),
    .est_ren       (est_bist_ren),
    .est_raddr     (est_bist_raddr),
    .est_rdata     (est_rdata),
    .status_done   (status_done),
    .status_pass   (status_pass),
    .status_fail   (status_fail)
  );

  // CONTROL PORTS
  cdd_tap u_tap (
    .ctl_clk   (ctl_clk),
    .ctl_rst   (ctl_rst),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .bist_done (status_done),
    .bist_pass (status_pass),
    .bist_fail (status_fail),
    .bist_ctrl (bist_ctrl)
  );

  cdd_reg_port u_reg_port (
    .ctl_clk   (ctl_clk),
    .ctl_rst   (ctl_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .core_held (func_rst),
    .running   (running),
    .loaded    (loaded),
    .live      (live),
    .bist_sel  (bist_sel),
    .err       (err),
    .clr_ack   (clr_ack),
    .bist_done (status_done),
    .bist_pass (status_pass),
    .bist_fail (status_fail),
    .clr_req   (clr_req),
    .clr_mask  (clr_mask)
  );

endmodule
