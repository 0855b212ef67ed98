// First-in first-out delay line for the channel entries and old residuals awaiting their delta.
module cdd_delay_line #(
  parameter int WIDTH = 104,
  parameter int DEPTH = 14
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head
);

  // The head is a register of its own, so the lanes start from flops. The
  // other DEPTH - 1 words wait in gated storage behind it.
  localparam int STORE = DEPTH - 1;
  localparam int PTR_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(STORE + 1);
  localparam logic [PTR_W-1:0] LAST_PTR = PTR_W'(STORE - 1);

  logic [WIDTH-1:0]   entries [STORE];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] stored;
  logic               head_valid;
  logic               head_load;
  logic               bypass;
  logic               store;

  assign head_load = (!head_valid || pop) && ((stored != '0) || push);
  assign bypass = head_load && (stored == '0);
  assign store = push && !bypass;

  // STORAGE
  // Each entry has its own clock gate, so the storage needs no load enable.
  for (genvar index = 0; index < STORE; index++) begin : g_entry
    logic             gclk;
    logic [WIDTH-1:0] entry;

    cdd_clock_gate u_gate (
      .clk     (clk),
      .enable  (store && (write_ptr == PTR_W'(index))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= push_data;
    end

    assign entries[index] = entry;
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= bypass ? push_data : entries[read_ptr];
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store) begin
        write_ptr <= (write_ptr == LAST_PTR) ? '0 : write_ptr + 1'b1;
      end
      if (head_load && !bypass) begin
        read_ptr <= (read_ptr == LAST_PTR) ? '0 : read_ptr + 1'b1;
      end
      stored <= stored + COUNT_W'(store) - COUNT_W'(head_load && !bypass);
      head_valid <= head_load || (head_valid && !pop);
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // A netlist starts from random register values and its reset synchronizer
  // releases rst only after a few clk edges, so the checks wait for a first
  // reset before they judge the pointers.
  bit armed = 1'b0;
  always @(posedge clk) begin
    if (rst === 1'b1) armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed && !rst) begin
      assert (!(pop && !head_valid))
        else $error("delay line: delta arrived with no word waiting");
      assert (!(store && (stored == COUNT_W'(STORE)) && !(head_load && !bypass)))
        else $error("delay line: overflow, the loop is longer than the line");
    end
  end
`endif

endmodule
