// Output buffer: holds the last-user updates of a group and presents them as 32-bit beats.
module cdd_out_buf
  import cdd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        expect_group,    // a last-user window has started
  input  logic        write,
  input  logic [63:0] write_word,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  input  logic        pop,
  output logic        empty
);

  localparam int PTR_W = $clog2(OBUF_WORDS);
  localparam int COUNT_W = $clog2(OBUF_WORDS + 1);
  localparam logic [PTR_W-1:0] LAST_PTR = PTR_W'(OBUF_WORDS - 1);

  // WORD STORAGE
  logic [PTR_W-1:0] write_ptr;
  logic [63:0]      words [OBUF_WORDS];

  for (genvar index = 0; index < OBUF_WORDS; index++) begin : g_word
    logic        gclk;
    logic [63:0] word;

    cdd_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && (write_ptr == PTR_W'(index))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= write_word;
    end

    assign words[index] = word;
  end

  // BEAT OUTPUT
  // A word leaves the storage when its upper half moves to the beat register.
  logic [PTR_W-1:0]   read_ptr;
  logic               read_upper;
  logic [COUNT_W-1:0] stored;
  logic               load;
  logic               beat_upper;

  assign load = (stored != '0) && (!beat_valid || pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      read_upper <= 1'b0;
      stored <= '0;
      beat_valid <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == LAST_PTR) ? '0 : write_ptr + 1'b1;
      end
      if (load) begin
        read_upper <= !read_upper;
        if (read_upper) begin
          read_ptr <= (read_ptr == LAST_PTR) ? '0 : read_ptr + 1'b1;
        end
      end
      stored <= stored + COUNT_W'(write) - COUNT_W'(load && read_upper);
      if (load) begin
        beat_valid <= 1'b1;
      end else if (pop) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_data <= read_upper ? words[read_ptr][63:32] : words[read_ptr][31:0];
      beat_upper <= read_upper;
    end
  end

  // EMPTY FLAG
  // Words of a last-user window count from the window's start, so the flag
  // also covers words still in the update pipeline.
  localparam int PENDING_W = $clog2(2 * OBUF_WORDS + 1);

  logic [PENDING_W-1:0] pending;
  logic [PENDING_W-1:0] pending_next;

  assign pending_next = pending
                        + (expect_group ? PENDING_W'(OBUF_WORDS) : '0)
                        - PENDING_W'(pop && beat_upper);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      empty <= 1'b1;
    end else begin
      pending <= pending_next;
      empty <= (pending_next == '0);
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
      assert (!(pop && !beat_valid))
        else $error("output buffer: pop with no beat presented");
      assert (!(write && stored == COUNT_W'(OBUF_WORDS)))
        else $error("output buffer: overflow");
      assert (!(expect_group && pending != '0))
        else $error("output buffer: last-user window started before the buffer drained");
    end
  end
`endif

endmodule
