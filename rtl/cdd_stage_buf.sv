// Input staging buffer: assembles beats into residual words and holds them with their region tag.
module cdd_stage_buf
  import cdd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [1:0]  beat_tag,
  output logic        ready,
  output logic        empty,

  output logic        head_valid,
  output logic [1:0]  head_tag,
  input  logic        take,
  output logic [63:0] taken_word       // word taken in the previous cycle
);

  localparam int DEPTH = STG_WORDS + STG_SKID;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST_PTR = PTR_W'(DEPTH - 1);

  // HALF WORD
  logic        half_valid;
  logic [31:0] half_data;
  logic [1:0]  half_tag;
  logic        word_done;

  assign word_done = beat_valid && half_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else if (beat_valid) begin
      half_valid <= !half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !half_valid) begin
      half_data <= beat_data;
      half_tag <= beat_tag;
    end
  end

  // WORD STORAGE
  logic [PTR_W-1:0] write_ptr;
  logic [65:0]      words [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic        gclk;
    logic [65:0] word;

    cdd_clock_gate u_gate (
      .clk     (clk),
      .enable  (word_done && (write_ptr == PTR_W'(index))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= {half_tag, beat_data, half_data};
    end

    assign words[index] = word;
  end

  // READ SIDE
  // A taken word keeps its slot until the cycle after the take, in which its
  // data goes to the memory, so a word arriving in the same cycle cannot
  // overwrite it.
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   taken_ptr;
  logic               taken;
  logic [COUNT_W-1:0] waiting;
  logic [COUNT_W-1:0] held;
  logic [COUNT_W-1:0] held_next;
  logic               half_next;

  assign head_valid = (waiting != '0);
  assign head_tag = words[read_ptr][65:64];
  assign taken_word = words[taken_ptr][63:0];

  assign held_next = held + COUNT_W'(word_done) - COUNT_W'(taken);
  assign half_next = beat_valid ? !half_valid : half_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      taken <= 1'b0;
      waiting <= '0;
      held <= '0;
    end else begin
      if (word_done) begin
        write_ptr <= (write_ptr == LAST_PTR) ? '0 : write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= (read_ptr == LAST_PTR) ? '0 : read_ptr + 1'b1;
      end
      taken <= take;
      waiting <= waiting + COUNT_W'(word_done) - COUNT_W'(take);
      held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      taken_ptr <= read_ptr;
    end
  end

  // FLAGS
  // Ready needs one free word beyond the skid: the beat in the input register
  // and the beat in flight when the flag falls are not yet counted.
  logic [COUNT_W:0] used_next;

  assign used_next = (COUNT_W+1)'(held_next) + (COUNT_W+1)'(half_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      empty <= 1'b1;
    end else begin
      ready <= (used_next <= (COUNT_W+1)'(DEPTH - STG_SKID - 1));
      empty <= (used_next == '0);
    end
  end

  // CHECKS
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
      assert (!(take && !head_valid))
        else $error("staging: word taken from an empty buffer");
      assert (used_next <= (COUNT_W+1)'(DEPTH))
        else $error("staging: overflow, more than %0d words", DEPTH);
    end
  end
`endif

endmodule
