diff -ruN a/rtl/cdd_mask_regs.sv b/rtl/cdd_mask_regs.sv
--- a/rtl/cdd_mask_regs.sv
+++ b/rtl/cdd_mask_regs.sv
@@ -0,0 +1,50 @@
+// Pending user mask, taken from the control domain by a four-phase request.
+module cdd_mask_regs (
+  input  logic       clk,
+  input  logic       rst,            // core reset, not the BIST hold
+  input  logic       ctl_in_reset,   // ctl_rst_n seen low in clk
+
+  input  logic       mask_req,       // ctl_clk level
+  input  logic [7:0] mask_data,      // ctl_clk, stable while mask_req is high
+  output logic       mask_ack,       // clk level
+
+  output logic [7:0] pending
+);
+
+  // REQUEST
+  // Only the request is synchronized. The data has been stable for a control
+  // cycle when the request rises and stays so until the acknowledge is seen.
+  logic req_seen;
+  logic take;
+
+  cdd_sync u_req_sync (
+    .clk (clk),
+    .rst (1'b0),
+    .d   (mask_req),
+    .q   (req_seen)
+  );
+
+  assign take = req_seen && !mask_ack && !rst && !ctl_in_reset;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mask_ack <= 1'b0;
+    end else if (take) begin
+      mask_ack <= 1'b1;
+    end else if (!req_seen) begin
+      mask_ack <= 1'b0;
+    end
+  end
+
+  // PENDING MASK
+  // It belongs to the control reset, so that a core reset alone keeps the
+  // value that the register port reads back.
+  always_ff @(posedge clk) begin
+    if (ctl_in_reset) begin
+      pending <= 8'hFF;
+    end else if (take) begin
+      pending <= mask_data;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/cdd_pkg.sv b/rtl/cdd_pkg.sv
--- a/rtl/cdd_pkg.sv
+++ b/rtl/cdd_pkg.sv
@@ -57,6 +57,6 @@
   localparam int FLAG_DELAY = 8;                // broadcast to the top's copy of the slice flags it changes
 
   // IDENTIFICATION
-  localparam logic [31:0] IDCODE = 32'h1CDD0001;
+  localparam logic [31:0] IDCODE = 32'h2CDD0001;
 
 endpackage
diff -ruN a/rtl/cdd_reg_port.sv b/rtl/cdd_reg_port.sv
--- a/rtl/cdd_reg_port.sv
+++ b/rtl/cdd_reg_port.sv
@@ -21,13 +21,16 @@
   input  logic        bist_sel,
   input  logic [3:0]  err,
   input  logic        clr_ack,
+  input  logic        mask_ack,
 
   input  logic        bist_done,     // ctl_clk levels
   input  logic        bist_pass,
   input  logic [25:0] bist_fail,
 
   output logic        clr_req,
-  output logic [3:0]  clr_mask
+  output logic [3:0]  clr_mask,
+  output logic        mask_req,
+  output logic [7:0]  user_mask      // stable while mask_req is high
 );
 
   localparam logic [5:0] ADDR_ID = 6'h00;
@@ -35,6 +38,7 @@
   localparam logic [5:0] ADDR_ERROR = 6'h02;
   localparam logic [5:0] ADDR_BIST_FAIL = 6'h03;
   localparam logic [5:0] ADDR_SCRATCH = 6'h04;
+  localparam logic [5:0] ADDR_USER_MASK = 6'h05;
 
   // CORE LEVELS
   logic       core_held_s;
@@ -54,6 +58,15 @@
     .q   ({core_held_s, running_s, loaded_s, live_s, bist_sel_s, err_s, clr_ack_s})
   );
 
+  logic mask_ack_s;
+
+  cdd_sync u_mask_ack_sync (
+    .clk (ctl_clk),
+    .rst (ctl_rst),
+    .d   (mask_ack),
+    .q   (mask_ack_s)
+  );
+
   // REQUEST REGISTER
   // The request and its fields are sampled together, so the port acts on
   // one consistent request.
@@ -87,6 +100,7 @@
       ADDR_ERROR:     read_value = {28'd0, err_s};
       ADDR_BIST_FAIL: read_value = {6'd0, bist_fail};
       ADDR_SCRATCH:   read_value = scratch;
+      ADDR_USER_MASK: read_value = {24'd0, user_mask};
       default:        read_value = '0;
     endcase
   end
@@ -95,18 +109,24 @@
   // A write to ERROR sets the mask one cycle before the request, so the clk
   // side never samples a request with a changing mask. The ack is given one
   // cycle after the clear is seen, so the error bits have crossed as well.
+  // A write to USER_MASK holds the new value in user_mask from a cycle before
+  // its request until the core has taken it, and is acknowledged after that.
   typedef enum logic [2:0] {
     IDLE,
     CLEAR_START,
     CLEAR_WAIT,
     CLEAR_DONE,
-    ACK
+    ACK,
+    MASK_START,
+    MASK_WAIT
   } state_t;
 
   state_t state;
   logic   write_error;
+  logic   write_mask;
 
   assign write_error = we_q && (addr_q == ADDR_ERROR);
+  assign write_mask = we_q && (addr_q == ADDR_USER_MASK);
 
   always_ff @(posedge ctl_clk) begin
     if (ctl_rst) begin
@@ -116,12 +136,17 @@
       clr_req <= 1'b0;
       clr_mask <= '0;
       scratch <= '0;
+      mask_req <= 1'b0;
+      user_mask <= 8'hFF;
     end else begin
       case (state)
         IDLE: begin
           if (req_q && write_error) begin
             clr_mask <= wdata_q[3:0];
             state <= CLEAR_START;
+          end else if (req_q && write_mask) begin
+            user_mask <= wdata_q[7:0];
+            state <= MASK_START;
           end else if (req_q) begin
             if (we_q && (addr_q == ADDR_SCRATCH)) begin
               scratch <= wdata_q;
@@ -154,6 +179,18 @@
             state <= IDLE;
           end
         end
+        MASK_START: begin
+          if (!mask_ack_s) begin
+            mask_req <= 1'b1;
+            state <= MASK_WAIT;
+          end
+        end
+        MASK_WAIT: begin
+          if (mask_ack_s) begin
+            mask_req <= 1'b0;
+            state <= CLEAR_DONE;
+          end
+        end
         default: begin
           state <= IDLE;
         end
diff -ruN a/rtl/cdd_scaler.sv b/rtl/cdd_scaler.sv
--- a/rtl/cdd_scaler.sv
+++ b/rtl/cdd_scaler.sv
@@ -10,6 +10,7 @@
   input  logic                  win_group,
   input  logic                  win_batch,
   input  logic                  win_bank,
+  input  logic                  win_mask,
 
   input  logic                  c_valid,
   input  logic signed [C_W-1:0] c_i,
@@ -46,11 +47,12 @@
   localparam logic signed [TOP_W-1:0] DELTA_MIN = -TOP_W'(2 ** (D_W - 1));
 
   // WINDOW QUEUE
-  // One entry per issued window, {bank, group, user} and the batch. The head
-  // is the window whose correlations arrive next, and sc its next
-  // subcarrier.
+  // One entry per issued window, {bank, group, user}, the batch and the
+  // user's mask bit. The head is the window whose correlations arrive next,
+  // and sc its next subcarrier.
   logic [3:0][4:0] queue;
   logic [3:0]      queue_batch;
+  logic [3:0]      queue_mask;
   logic [1:0]      queue_write;
   logic [1:0]      queue_read;
   logic [2:0]      queue_count;
@@ -93,6 +95,7 @@
     if (win_valid) begin
       queue[queue_write] <= {win_bank, win_group, win_user};
       queue_batch[queue_write] <= win_batch;
+      queue_mask[queue_write] <= win_mask;
     end
   end
 
@@ -101,6 +104,7 @@
   // It is ready one cycle before the next correlation can arrive, which is
   // CYC_PER_SC cycles later.
   logic [4:0]  target;             // {bank, group, user}
+  logic        target_mask;
   logic [2:0]  target_sc;
   logic        target_exists;
   logic [5:0]  target_word;
@@ -108,12 +112,15 @@
   logic        read;
   logic        read_data;
   logic        read_upper;
+  logic        read_mask;
   logic [6:0]  read_addr;
   logic        norm_valid;
+  logic [20:0] norm_word;
   logic [20:0] norm;
   logic [15:0] mantissa_q_n;       // inverted copy of the mantissa for the Q products
 
   assign target = (consume && last_sc) ? second : head;
+  assign target_mask = (consume && last_sc) ? queue_mask[queue_read + 2'd1] : queue_mask[queue_read];
   assign target_sc = consume ? (last_sc ? '0 : sc + 1'b1) : sc;
   assign target_exists = (consume && last_sc) ? (queue_count >= 3'd2) : (queue_count != '0);
   assign target_word = ({2'b0, target[3:0]} << 1) + {2'b0, target[3:0]} + {4'b0, target_sc[2:1]};
@@ -139,16 +146,21 @@
     if (fetch) begin
       read_addr <= {target[4], target_word};
       read_upper <= target_sc[0];
+      read_mask <= target_mask;
     end
   end
 
   // The mantissa feeds 33 partial-product gates in each of four products. The
   // Q products take a second copy, stored inverted so that synthesis does not
   // merge it with the first, which halves the load on the critical first stage.
+  // A masked user's mantissa is taken as zero, so its products and its
+  // rounded, shifted delta are exactly zero for any shift.
+  assign norm_word = read_upper ? norm_rdata[52:32] : norm_rdata[20:0];
+
   always_ff @(posedge clk) begin
     if (read_data) begin
-      norm <= read_upper ? norm_rdata[52:32] : norm_rdata[20:0];
-      mantissa_q_n <= ~(read_upper ? norm_rdata[47:32] : norm_rdata[15:0]);
+      norm <= {norm_word[20:16], read_mask ? norm_word[15:0] : 16'd0};
+      mantissa_q_n <= read_mask ? ~norm_word[15:0] : 16'hFFFF;
     end
   end
 
diff -ruN a/rtl/cdd_sequencer.sv b/rtl/cdd_sequencer.sv
--- a/rtl/cdd_sequencer.sv
+++ b/rtl/cdd_sequencer.sv
@@ -33,6 +33,9 @@
   output logic                  win_batch,
   output logic                  win_bank,
   output logic                  win_last,
+  output logic                  win_mask,        // the queued window's user takes part
+
+  input  logic [7:0]            mask_pending,
 
   output logic                  err_nochn,
   output logic                  err_unused,
@@ -215,6 +218,34 @@
     end
   end
 
+  // USER MASK
+  // The mask in use changes only at the first symbol of a resource block on
+  // the other bank pair, or at the first symbol after a reset, at the edge
+  // that issues that symbol's first window. win_mask is read from it in the
+  // cycle of win_valid, when the scaler queues the window, so every window
+  // takes the mask of its own block. Read from start, it was 176 ps short of
+  // setup at SS on the ECO'd top.
+  logic [7:0] mask_in_use;
+  logic       mask_loaded;
+  logic       take_mask;
+
+  assign take_mask = start && (run_swap || !mask_loaded);
+  assign win_mask = mask_in_use[win_user];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mask_loaded <= 1'b0;
+    end else if (start) begin
+      mask_loaded <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (take_mask) begin
+      mask_in_use <= mask_pending;
+    end
+  end
+
   // TIMERS
   // tail covers the read of the last window's final word and the flag
   // delay, so a drop never sees a region flag that the last window is about
diff -ruN a/rtl/cdd_top.sv b/rtl/cdd_top.sv
--- a/rtl/cdd_top.sv
+++ b/rtl/cdd_top.sv
@@ -73,6 +73,7 @@
   logic                    win_batch;
   logic                    win_bank;
   logic                    win_last;
+  logic                    win_mask;
   logic                    stg_valid;
   logic [255:0]            stg_data;
   logic [1:0]              stg_tag;
@@ -222,6 +223,22 @@
     .err_align    (chn_align)
   );
 
+  // USER MASK
+  logic       mask_req;
+  logic [7:0] user_mask;
+  logic       mask_ack;
+  logic [7:0] mask_pending;
+
+  cdd_mask_regs u_mask (
+    .clk          (clk),
+    .rst          (core_reset),
+    .ctl_in_reset (ctl_in_reset),
+    .mask_req     (mask_req),
+    .mask_data    (user_mask),
+    .mask_ack     (mask_ack),
+    .pending      (mask_pending)
+  );
+
   // SEQUENCER
   logic [1:0] est_busy;
   logic       sym_start;
@@ -257,6 +274,8 @@
     .win_batch       (win_batch),
     .win_bank        (win_bank),
     .win_last        (win_last),
+    .win_mask        (win_mask),
+    .mask_pending    (mask_pending),
     .err_nochn       (nochn),
     .err_unused      (unused_block),
     .running         (running)
@@ -299,6 +318,7 @@
     .win_group      (win_group),
     .win_batch      (win_batch),
     .win_bank       (win_bank),
+    .win_mask       (win_mask),
     .c_valid        (c_valid),
     .c_i            (c_i),
     .c_q            (c_q),
@@ -500,11 +520,14 @@
     .bist_sel  (bist_sel),
     .err       (err),
     .clr_ack   (clr_ack),
+    .mask_ack  (mask_ack),
     .bist_done (status_done),
     .bist_pass (status_pass),
     .bist_fail (status_fail),
     .clr_req   (clr_req),
-    .clr_mask  (clr_mask)
+    .clr_mask  (clr_mask),
+    .mask_req  (mask_req),
+    .user_mask (user_mask)
   );
 
 endmodule
