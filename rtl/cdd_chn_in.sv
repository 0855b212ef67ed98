// Channel and norm input port: load alignment, bank-pair flags and the writes to the slices and the norm memory.
module cdd_chn_in
  import cdd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_next,
  input  logic                  bank_clear,      // common reset, BIST hold or power-up

  input  logic [63:0]           chn_in_data,
  input  logic                  chn_in_valid,
  input  logic                  chn_in_first,
  input  logic                  chn_in_last,
  input  logic [7:0]            chn_in_rb,
  output logic                  chn_in_ready,

  output logic [SLICES-1:0]     chn_we,
  output logic                  chn_bank,
  output logic [7:0]            chn_addr,
  output logic [3*2*H_W-1:0]    chn_data,

  output logic                  norm_we,
  output logic [6:0]            norm_addr,
  output logic [63:0]           norm_wdata,
  input  logic                  norm_busy,       // the scaler reads the norm memory this cycle

  input  logic                  live,
  input  logic [1:0]            retire,
  output logic [1:0]            loaded,
  output logic [1:0][7:0]       bank_rb,

  output logic                  err_align
);

  localparam int WORD_W = $clog2(LOAD_WORDS);
  localparam logic [WORD_W-1:0] LAST_WORD = WORD_W'(LOAD_WORDS - 1);
  localparam logic [WORD_W-1:0] NORM_BASE = WORD_W'(SLICES * 256);

  // INPUT REGISTER
  logic        idle;
  logic        idle_loaded;
  logic        allow;
  logic        word_valid;
  logic [73:0] word_bits;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [7:0]  word_rb;
  logic        take;

  assign idle = !live;
  assign idle_loaded = loaded[idle];

  cdd_port_skid #(
    .WIDTH (74)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .allow     (allow),
    .in_valid  (chn_in_valid),
    .in_data   ({chn_in_rb, chn_in_last, chn_in_first, chn_in_data}),
    .in_ready  (chn_in_ready),
    .out_valid (word_valid),
    .out_data  (word_bits),
    .out_take  (take)
  );

  assign {word_rb, word_last, word_first, word_data} = word_bits;

  // ALIGNMENT
  // count is the index of the next word of the load. A first word waits in
  // the input register while the idle pair holds an unused block, and a norm
  // word waits while the scaler reads the norm memory.
  logic              counting;
  logic [WORD_W-1:0] count;
  logic              load_bank;
  logic [7:0]        load_rb;
  logic [WORD_W-1:0] index;
  logic              bank;
  logic              at_last;
  logic              is_norm;
  logic              begin_load;
  logic              single;
  logic              discard;
  logic              write;
  logic              drop;
  logic              stall;
  logic              complete;

  assign index = word_first ? '0 : count;
  assign bank = word_first ? idle : load_bank;
  assign at_last = (count == LAST_WORD);
  assign is_norm = (index >= NORM_BASE);

  always_comb begin
    begin_load = 1'b0;
    single = 1'b0;
    discard = 1'b0;
    write = 1'b0;
    drop = 1'b0;
    stall = 1'b0;
    if (word_valid) begin
      if (word_first) begin
        drop = counting;
        stall = !counting && idle_loaded;
        single = !stall && word_last;
        begin_load = !stall && !word_last;
        write = begin_load;
      end else if (!counting) begin
        discard = 1'b1;
      end else if (word_last != at_last) begin
        drop = 1'b1;
      end else begin
        stall = is_norm && norm_busy;
        write = !stall;
      end
    end
  end

  assign complete = write && word_last;
  assign take = word_valid && !stall;

  // Ready falls in the cycle after the last word of a load, so no word is
  // taken while the idle pair holds the new block.
  assign allow = !rst_next && !idle_loaded && !complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      count <= '0;
    end else if (begin_load) begin
      counting <= 1'b1;
      count <= WORD_W'(1);
    end else if (complete || drop || single) begin
      counting <= 1'b0;
    end else if (write) begin
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_load) begin
      load_bank <= idle;
      load_rb <= word_rb;
    end
  end

  // BANK PAIRS
  // A core reset alone keeps the flags, since the banks keep their contents.
  // A retire issued just before the reset still takes effect.
  always_ff @(posedge clk) begin
    if (bank_clear) begin
      loaded <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if (complete && (load_bank == pair[0])) begin
          loaded[pair] <= 1'b1;
        end else if (retire[pair]) begin
          loaded[pair] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      bank_rb[load_bank] <= load_rb;
    end
  end

  // SLICE WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      chn_we <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        chn_we[slice] <= write && !is_norm && (index[10:8] == slice[2:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write && !is_norm) begin
      chn_bank <= bank;
      chn_addr <= index[7:0];
      chn_data <= word_data[3*2*H_W-1:0];
    end
  end

  // NORM WRITE
  assign norm_we = write && is_norm;
  assign norm_addr = {bank, index[5:0]};
  assign norm_wdata = word_data;

  // ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      err_align <= 1'b0;
    end else begin
      err_align <= drop || single || discard;
    end
  end

endmodule
