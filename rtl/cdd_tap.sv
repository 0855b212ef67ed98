// IEEE 1149.1 test access port on ctl_clk with IDCODE and the BIST registers.
module cdd_tap
  import cdd_pkg::*;
(
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [25:0] bist_fail,
  output logic [1:0]  bist_ctrl       // [0] select, [1] start
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // STATE MACHINE
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge ctl_clk) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The update registers take their value at the falling edge of TCK in
  // the Update states, as IEEE 1149.1 requires, so TCK may rest at 0 there.
  always_ff @(negedge ctl_clk) begin
    if (ctl_rst || (state == TEST_LOGIC_RESET)) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. Its length follows the
  // instruction, and every unlisted code selects the one-bit BYPASS.
  logic [31:0] dr;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;

  assign select_idcode = (ir == IR_IDCODE);
  assign select_ctrl = (ir == IR_BIST_CTRL);
  assign select_status = (ir == IR_BIST_STATUS);

  always_ff @(posedge ctl_clk) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr <= IDCODE;
      end else if (select_ctrl) begin
        dr <= {30'd0, bist_ctrl};
      end else if (select_status) begin
        dr <= {4'd0, bist_fail, bist_pass, bist_done};
      end else begin
        dr <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr <= {tdi, dr[31:1]};
      end else if (select_ctrl) begin
        dr <= {30'd0, tdi, dr[1]};
      end else if (select_status) begin
        dr <= {4'd0, tdi, dr[27:1]};
      end else begin
        dr <= {31'd0, tdi};
      end
    end
  end

  // BIST CONTROL
  always_ff @(negedge ctl_clk) begin
    if (ctl_rst || (state == TEST_LOGIC_RESET)) begin
      bist_ctrl <= '0;
    end else if ((state == UPDATE_DR) && select_ctrl) begin
      bist_ctrl <= dr[1:0];
    end
  end

  // TEST DATA OUT
  always_ff @(negedge ctl_clk) begin
    if (ctl_rst) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
