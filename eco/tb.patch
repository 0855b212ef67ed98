--- a/tb/cdd_tb.sv
+++ b/tb/cdd_tb.sv
@@ -5,7 +5,7 @@
   import cdd_pkg::*;
 
   // BENCH SIZES
-  localparam int CHN_ITEMS = 16384;
+  localparam int CHN_ITEMS = 40960;
   localparam int RSD_ITEMS = 4096;
   localparam int EST_ITEMS = 2048;
   localparam int SYMBOLS_SEEN = 1024;
@@ -17,6 +17,7 @@
   localparam int READY_AFTER = 3;              // the same for the stream readies
   localparam int HOLD_AFTER = 12;              // clk edges from Update-DR of BIST select to idle ports
   localparam int SET_MARGIN = 40;              // clk cycles for a dropped symbol to reach ERROR
+  localparam int MASK_BLOCKS = 32;
 
   // REGISTERS
   localparam logic [7:0] REG_ID = 8'h00;
@@ -24,6 +25,8 @@
   localparam logic [7:0] REG_ERROR = 8'h08;
   localparam logic [7:0] REG_BIST_FAIL = 8'h0C;
   localparam logic [7:0] REG_SCRATCH = 8'h10;
+  localparam logic [7:0] REG_USER_MASK = 8'h14;
+  localparam logic [31:0] ID_VALUE = 32'h2CDD_0001;
 
   // TAP INSTRUCTIONS
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -322,6 +325,28 @@
   string        case_name = "";
   logic [7:0]   rb_shift = '0;                 // added to every RB number read, modulo 256
 
+  // A second set of expected outputs, for blocks whose mask may be the old
+  // or the new one. Each symbol records which sets all its beats and words
+  // matched.
+  logic         alt_active = 1'b0;
+  logic [255:0] rsd_alt_data [0:RSD_ITEMS-1];
+  logic [63:0]  est_alt_data [0:EST_ITEMS-1];
+  logic         rsd_new [0:SYMBOLS_SEEN-1];
+  logic         rsd_old [0:SYMBOLS_SEEN-1];
+  logic         est_new [0:SYMBOLS_SEEN-1];
+  logic         est_old [0:SYMBOLS_SEEN-1];
+
+  // USER MASK PER BLOCK
+  // From the case's mask.txt: the RB and mask of each block, its first
+  // residual item in, and its first beat and the first beat of its last
+  // symbol out.
+  int           mask_blocks = 0;
+  logic [7:0]   mask_rb [0:MASK_BLOCKS-1];
+  logic [7:0]   mask_value [0:MASK_BLOCKS-1];
+  int           mask_rsd_first [0:MASK_BLOCKS];
+  int           mask_out_first [0:MASK_BLOCKS];
+  int           mask_out_last [0:MASK_BLOCKS];
+
   // RESIDUAL SINK
   int           rsd_ready_pct = 100;
   logic         rsd_stall = 1'b0;
@@ -347,6 +372,12 @@
                      rsd_out_rb, rsd_expect_tag[index][9], rsd_expect_tag[index][8], rsd_expect_tag[index][7:0]));
     end
     if (rsd_out_data !== rsd_expect_data[index]) begin
+      rsd_new[index / SYMBOL_BEATS] = 1'b0;
+    end
+    if (!alt_active || rsd_out_data !== rsd_alt_data[index]) begin
+      rsd_old[index / SYMBOL_BEATS] = 1'b0;
+    end
+    if (rsd_out_data !== rsd_expect_data[index] && !(alt_active && rsd_out_data === rsd_alt_data[index])) begin
       slice = 0;
       while (slice < SLICES - 1 && rsd_out_data[32*slice +: 32] === rsd_expect_data[index][32*slice +: 32]) begin
         slice = slice + 1;
@@ -396,6 +427,12 @@
                      est_expect_tag[index][8], est_expect_tag[index][7:0]));
     end
     if (est_out_data !== est_expect_data[index]) begin
+      est_new[index / EST_WORDS] = 1'b0;
+    end
+    if (!alt_active || est_out_data !== est_alt_data[index]) begin
+      est_old[index / EST_WORDS] = 1'b0;
+    end
+    if (est_out_data !== est_expect_data[index] && !(alt_active && est_out_data === est_alt_data[index])) begin
       flag($sformatf("%s: reads %h, expected %h", where, est_out_data, est_expect_data[index]));
     end
   endfunction
@@ -553,6 +590,82 @@
   end
 
   // CASE FILES
+  // Files of generated mask cases begin with one comment line.
+  function automatic int open_case_file(input string path);
+    int fd;
+    int first;
+    string line;
+    fd = $fopen(path, "r");
+    if (fd != 0) begin
+      first = $fgetc(fd);
+      if (first == "#") begin
+        void'($fgets(line, fd));
+      end else if (first != -1) begin
+        void'($ungetc(first, fd));
+      end
+    end
+    return fd;
+  endfunction
+
+  // Block boundaries are where the RB changes between symbols.
+  task automatic read_masks(input string path, input int rsd_at);
+    int fd;
+    int got;
+    logic [7:0] rb;
+    logic [7:0] value;
+    logic [7:0] last_rb;
+    int block;
+    mask_blocks = 0;
+    fd = open_case_file({path, "mask.txt"});
+    if (fd == 0) begin
+      return;
+    end
+    got = $fscanf(fd, "%h %h\n", rb, value);
+    while (got == 2 && mask_blocks < MASK_BLOCKS) begin
+      mask_rb[mask_blocks] = rb + rb_shift;
+      mask_value[mask_blocks] = value;
+      mask_blocks = mask_blocks + 1;
+      got = $fscanf(fd, "%h %h\n", rb, value);
+    end
+    if (got != -1) begin
+      flag({path, "mask.txt is malformed or too long"});
+    end
+    $fclose(fd);
+
+    block = 0;
+    for (int i = rsd_at; i < rsd_items; i++) begin
+      if (rsd_item_tag[i][9] && (block == 0 || rsd_item_tag[i][7:0] != last_rb) && block < MASK_BLOCKS) begin
+        mask_rsd_first[block] = i;
+        last_rb = rsd_item_tag[i][7:0];
+        block = block + 1;
+      end
+    end
+    mask_rsd_first[block] = rsd_items;
+    block = 0;
+    for (int i = 0; i < rsd_expected; i += SYMBOL_BEATS) begin
+      if (block == 0 || rsd_expect_tag[i][7:0] != last_rb) begin
+        if (block < MASK_BLOCKS) begin
+          mask_out_first[block] = i;
+        end
+        last_rb = rsd_expect_tag[i][7:0];
+        block = block + 1;
+      end
+      if (block <= MASK_BLOCKS) begin
+        mask_out_last[block - 1] = i;
+      end
+    end
+    mask_out_first[block] = rsd_expected;
+    if (block != mask_blocks) begin
+      flag($sformatf("%s: mask.txt lists %0d blocks, rsd_out.txt has %0d", path, mask_blocks, block));
+    end
+    for (int b = 0; b < mask_blocks; b++) begin
+      if (rsd_expect_tag[mask_out_first[b]][7:0] != mask_rb[b]) begin
+        flag($sformatf("%s: block %0d is RB %0d in mask.txt and %0d in rsd_out.txt", path, b, mask_rb[b],
+                       rsd_expect_tag[mask_out_first[b]][7:0]));
+      end
+    end
+  endtask
+
   task automatic read_case(input string name, input int rsd_at, input int chn_at);
     int fd;
     int count;
@@ -572,7 +685,7 @@
     path = {"tests/cases/", name, "/"};
     case_name = name;
 
-    fd = $fopen({path, "rsd_in.txt"}, "r");
+    fd = open_case_file({path, "rsd_in.txt"});
     if (fd == 0) begin
       flag({"cannot read ", path, "rsd_in.txt"});
       return;
@@ -591,7 +704,7 @@
     $fclose(fd);
     rsd_items = count;
 
-    fd = $fopen({path, "chn_in.txt"}, "r");
+    fd = open_case_file({path, "chn_in.txt"});
     if (fd == 0) begin
       flag({"cannot read ", path, "chn_in.txt"});
       return;
@@ -610,7 +723,7 @@
     $fclose(fd);
     chn_items = count;
 
-    fd = $fopen({path, "rsd_out.txt"}, "r");
+    fd = open_case_file({path, "rsd_out.txt"});
     if (fd == 0) begin
       flag({"cannot read ", path, "rsd_out.txt"});
       return;
@@ -629,7 +742,7 @@
     $fclose(fd);
     rsd_expected = count;
 
-    fd = $fopen({path, "est_out.txt"}, "r");
+    fd = open_case_file({path, "est_out.txt"});
     if (fd == 0) begin
       flag({"cannot read ", path, "est_out.txt"});
       return;
@@ -648,7 +761,7 @@
     $fclose(fd);
     est_expected = count;
 
-    fd = $fopen({path, "errors.txt"}, "r");
+    fd = open_case_file({path, "errors.txt"});
     if (fd == 0) begin
       flag({"cannot read ", path, "errors.txt"});
       return;
@@ -682,6 +795,65 @@
       flag($sformatf("%s: %0d output beats and %0d estimate words do not match symbols_out %0d", name,
                      rsd_expected, est_expected, symbols_out));
     end
+
+    read_masks(path, rsd_at);
+    alt_active = 1'b0;
+    for (int i = 0; i < SYMBOLS_SEEN; i++) begin
+      rsd_new[i] = 1'b1;
+      rsd_old[i] = 1'b1;
+      est_new[i] = 1'b1;
+      est_old[i] = 1'b1;
+    end
+  endtask
+
+  // The other outcome's outputs of the case now running, from a folder with
+  // the same inputs.
+  task automatic read_alternate(input string name);
+    int fd;
+    int count;
+    int got;
+    logic first;
+    logic last;
+    logic [7:0] rb;
+    logic [255:0] beat;
+    logic [63:0] word;
+    string path;
+    path = {"tests/cases/", name, "/"};
+
+    fd = open_case_file({path, "rsd_out.txt"});
+    if (fd == 0) begin
+      flag({"cannot read ", path, "rsd_out.txt"});
+      return;
+    end
+    count = 0;
+    got = $fscanf(fd, "%h %h %h %h\n", first, last, rb, beat);
+    while (got == 4 && count < RSD_ITEMS) begin
+      rsd_alt_data[count] = beat;
+      count = count + 1;
+      got = $fscanf(fd, "%h %h %h %h\n", first, last, rb, beat);
+    end
+    $fclose(fd);
+    if (got != -1 || count != rsd_expected) begin
+      flag($sformatf("%srsd_out.txt has %0d beats, the case %0d", path, count, rsd_expected));
+    end
+
+    fd = open_case_file({path, "est_out.txt"});
+    if (fd == 0) begin
+      flag({"cannot read ", path, "est_out.txt"});
+      return;
+    end
+    count = 0;
+    got = $fscanf(fd, "%h %h %h\n", last, rb, word);
+    while (got == 3 && count < EST_ITEMS) begin
+      est_alt_data[count] = word;
+      count = count + 1;
+      got = $fscanf(fd, "%h %h %h\n", last, rb, word);
+    end
+    $fclose(fd);
+    if (got != -1 || count != est_expected) begin
+      flag($sformatf("%sest_out.txt has %0d words, the case %0d", path, count, est_expected));
+    end
+    alt_active = 1'b1;
   endtask
 
   // Items from the one that the source offers now to the end of its symbol
@@ -929,7 +1101,7 @@
   // pair 0 retired, a case with one RB on pair 0. STATUS [4:0] is live pair,
   // loaded pairs 1 and 0, running and held.
   function automatic logic [7:0] idle_status(input string name);
-    if (name == "workload" || name == "rb_switch" || name == "loads") begin
+    if (name == "workload" || name == "rb_switch" || name == "loads" || (mask_blocks != 0 && mask_blocks % 2 == 0)) begin
       return 8'b0001_1000;
     end
     return 8'b0000_0100;
@@ -1014,8 +1186,8 @@
   task automatic check_idcode(input string where);
     logic [31:0] captured;
     tap_data(32, 32'h0, captured);
-    if (captured !== IDCODE) begin
-      flag($sformatf("%s: IDCODE shifts out %h, expected %h", where, captured, IDCODE));
+    if (captured !== ID_VALUE) begin
+      flag($sformatf("%s: IDCODE shifts out %h, expected %h", where, captured, ID_VALUE));
     end
   endtask
 
@@ -1369,7 +1541,7 @@
     if (value[0] !== 1'b1) begin
       flag($sformatf("STATUS reads %h during rst_n, expected the core in reset", value));
     end
-    expect_register(REG_ID, IDCODE, "ID during rst_n");
+    expect_register(REG_ID, ID_VALUE, "ID during rst_n");
     expect_register(REG_SCRATCH, 32'h5A5A_A5A5, "SCRATCH during rst_n");
     @(posedge clk);
     #(0.3 * period_ns) rst_n = 1'b1;
@@ -1420,7 +1592,7 @@
           @(posedge ctl_clk);
         end
         reg_read(REG_ID, value);
-        if (value !== IDCODE) begin
+        if (value !== ID_VALUE) begin
           flag($sformatf("ID reads %h in the first access after ctl_rst_n", value));
         end
       end
@@ -1525,7 +1697,7 @@
     logic [31:0] value;
     logic [31:0] data;
     logic [7:0] address;
-    expect_register(REG_ID, IDCODE, "ID");
+    expect_register(REG_ID, ID_VALUE, "ID");
     expect_register(REG_SCRATCH, 32'd0, "SCRATCH after reset");
     for (int i = 0; i < 6; i++) begin
       data = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h8000_0001 : scramble(32'h1000 + i);
@@ -1534,13 +1706,13 @@
     end
     expect_register(REG_SCRATCH | 8'h3, data, "SCRATCH with address bits [1:0] set");
     for (int i = 0; i < 5; i++) begin
-      address = (i == 0) ? 8'h14 : (i == 1) ? 8'h20 : (i == 2) ? 8'h40 : (i == 3) ? 8'h80 : 8'hFC;
+      address = (i == 0) ? 8'h18 : (i == 1) ? 8'h20 : (i == 2) ? 8'h40 : (i == 3) ? 8'h80 : 8'hFC;
       reg_write(address, 32'hDEAD_BEEF);
       expect_register(address, 32'd0, "unmapped address");
     end
     expect_register(REG_SCRATCH, data, "SCRATCH after unmapped writes");
     reg_write(REG_ID, 32'h0);
-    expect_register(REG_ID, IDCODE, "ID after a write");
+    expect_register(REG_ID, ID_VALUE, "ID after a write");
     reg_write(REG_BIST_FAIL, 32'hFFFF_FFFF);
     expect_register(REG_BIST_FAIL, 32'd0, "BIST_FAIL after a write");
     reg_read(REG_STATUS, value);
@@ -1587,8 +1759,8 @@
     captured[31:16] = part[15:0];
     tap_step(1'b1, 1'b0, unused);
     tap_step(1'b0, 1'b0, unused);
-    if (captured !== IDCODE) begin
-      flag($sformatf("IDCODE shifts out %h in a paused scan, expected %h", captured, IDCODE));
+    if (captured !== ID_VALUE) begin
+      flag($sformatf("IDCODE shifts out %h in a paused scan, expected %h", captured, ID_VALUE));
     end
 
     // Scans without a shift. The instruction register takes its captured
@@ -1790,10 +1962,468 @@
     end
   endtask
 
+  // USER MASK
+  // A block's mask is written after its predecessor's first beat has left,
+  // so after that block's bank switch, and beat 95 of the block's first
+  // symbol is held until the write is acknowledged, so before its own
+  // switch. The write sets bits [31:8] too, which must be ignored.
+  function automatic int mask_hold_item(input int block);
+    return (block < mask_blocks) ? mask_rsd_first[block] + SYMBOL_BEATS - 1 : -1;
+  endfunction
+
+  task automatic write_block_masks(input int from, input int to, input int hold_after);
+    int waited;
+    logic [31:0] data;
+    for (int b = from; b < to; b++) begin
+      if (b > 0) begin
+        waited = 0;
+        while (rsd_received <= mask_out_first[b - 1] && waited < 40 * SYMBOL_CYCLES) begin
+          @(posedge clk);
+          waited = waited + 1;
+        end
+        if (rsd_received <= mask_out_first[b - 1]) begin
+          flag($sformatf("%s: block %0d did not start, so no mask was written for block %0d", case_name, b - 1, b));
+        end
+      end
+      if (rsd_next > mask_hold_item(b) || (rsd_next == mask_hold_item(b) && rsd_in_valid)) begin
+        flag($sformatf("%s: beat 95 of block %0d went before its mask was written", case_name, b));
+      end
+      rsd_pause_at = mask_hold_item(b);
+      data = scramble(32'h600 + b);
+      data[7:0] = mask_value[b];
+      reg_write(REG_USER_MASK, data);
+      rsd_pause_at = (b + 1 < to) ? mask_hold_item(b + 1) : hold_after;
+    end
+  endtask
+
+  // A case whose first block's beat 95 is held from the start, for a write
+  // of its mask or for a check that the mask already in place is used.
+  task automatic mask_case_after_core_reset(input int cycles, input string name);
+    rsd_pause_at = SYMBOL_BEATS - 1;
+    core_reset(cycles, name, 1'b0);
+  endtask
+
+  task automatic expect_mask(input logic [7:0] expected, input string where);
+    expect_register(REG_USER_MASK, {24'd0, expected}, {"USER_MASK ", where});
+  endtask
+
+  // RUN: MASK_USERS
+  // Each user masked alone, then bit 7 cleared, set and cleared again on
+  // back-to-back blocks, all users masked, and none.
+  task automatic test_mask_users();
+    rsd_pause_at = SYMBOL_BEATS - 1;
+    power_on("mask_users");
+    write_block_masks(0, mask_blocks, -1);
+    finish_case(60000);
+    check_sweep("mask_users across the changes of bit 7", 7, 14);
+  endtask
+
+  // RUN: MASK_SWITCH
+  // Blocks of two symbols. For each block from block 1 on, the first
+  // symbol's beat 95 is released a given number of clk cycles after a
+  // reference edge, and the write of the block's mask is requested five
+  // control edges after it. The block must take the old or the new mask
+  // whole. The write is taken in clk about 30 cycles after its request, and
+  // the offsets step by one cycle where that meets the bank switch.
+  localparam int SWITCH_OFFSETS [16] = '{60, 80, 88, 90, 91, 92, 93, 94, 95, 96, 97, 98, 100, 104, 112, 140};
+  int switch_request [0:MASK_BLOCKS-1];
+  int switch_ack [0:MASK_BLOCKS-1];
+  int switch_release [0:MASK_BLOCKS-1];
+  string switch_outcome [0:MASK_BLOCKS-1];
+
+  task automatic test_mask_switch();
+    int base;
+    int offset;
+    int waited;
+    logic is_new;
+    logic is_old;
+    logic seen_new;
+    logic seen_old;
+
+    rsd_pause_at = SYMBOL_BEATS - 1;
+    power_on("mask_switch");
+    read_alternate("mask_switch_old");
+    write_block_masks(0, 1, mask_hold_item(1));
+
+    for (int b = 1; b < mask_blocks; b++) begin
+      waited = 0;
+      while ((rsd_received < mask_out_first[b] || chn_next < (b + 1) * LOAD_WORDS || rsd_next < mask_hold_item(b))
+             && waited < 20 * SYMBOL_CYCLES) begin
+        @(posedge clk);
+        waited = waited + 1;
+      end
+      if (waited >= 20 * SYMBOL_CYCLES) begin
+        flag($sformatf("mask_switch: block %0d not ready for its write", b));
+      end
+      repeat (2 * WINDOW) @(posedge clk);
+
+      offset = SWITCH_OFFSETS[(b - 1) % 16];
+      @(posedge ctl_clk);
+      base = cycle;
+      fork
+        begin
+          repeat (5) @(posedge ctl_clk);
+          reg_raise(1'b1, REG_USER_MASK, {24'd0, mask_value[b]});
+          switch_request[b] = cycle - base;
+          reg_wait(1'b1, waited);
+          switch_ack[b] = cycle - base;
+          if (reg_ack !== 1'b1) begin
+            flag($sformatf("mask_switch: no reg_ack for the write of block %0d", b));
+          end
+          reg_req = 1'b0;
+          reg_wait(1'b0, waited);
+        end
+        begin
+          while (cycle < base + offset) begin
+            @(posedge clk);
+          end
+          rsd_pause_at = (b + 1 < mask_blocks) ? mask_hold_item(b + 1) : -1;
+          while (rsd_next <= mask_hold_item(b)) begin
+            @(posedge clk);
+          end
+          switch_release[b] = rsd_taken_cycle - base;
+        end
+      join
+    end
+    finish_case(40000);
+
+    // outcome of each block
+    seen_new = 1'b0;
+    seen_old = 1'b0;
+    for (int b = 1; b < mask_blocks; b++) begin
+      is_new = 1'b1;
+      is_old = 1'b1;
+      for (int i = mask_out_first[b]; i < mask_out_first[b + 1]; i += SYMBOL_BEATS) begin
+        is_new = is_new & rsd_new[i / SYMBOL_BEATS] & est_new[i / SYMBOL_BEATS];
+        is_old = is_old & rsd_old[i / SYMBOL_BEATS] & est_old[i / SYMBOL_BEATS];
+      end
+      switch_outcome[b] = is_new ? "new" : is_old ? "old" : "mixed";
+      seen_new = seen_new | is_new;
+      seen_old = seen_old | is_old;
+      if (!is_new && !is_old) begin
+        flag($sformatf("mask_switch: block %0d mixes the old and the new mask", b));
+      end
+      if (switch_ack[b] < switch_release[b] && !is_new) begin
+        flag($sformatf("mask_switch: block %0d took the old mask, although the write was acknowledged %0d cycles before its beat 95",
+                       b, switch_release[b] - switch_ack[b]));
+      end
+    end
+    $display("mask_switch: request %0d to %0d cycles and acknowledge %0d to %0d cycles after the reference edge",
+             switch_request[1], switch_request[mask_blocks - 1], switch_ack[1], switch_ack[mask_blocks - 1]);
+    for (int b = 1; b < mask_blocks; b++) begin
+      $display("mask_switch: block %0d beat 95 taken %0d cycles after the reference edge, mask %s", b,
+               switch_release[b], switch_outcome[b]);
+    end
+    if (!seen_new || !seen_old) begin
+      flag("mask_switch: the steps did not reach both outcomes, so the write never met the switch");
+    end
+  endtask
+
+  // RUN: MASK_REGS
+  // USER_MASK and ID as registers, then each reset alone and both at
+  // their minimum length, a write during each reset and the BIST hold, an
+  // access in the first control cycle after each, and each reset stepped
+  // over a mask write.
+  task automatic test_mask_registers();
+    logic [31:0] captured;
+    power_on("");
+    expect_mask(8'hFF, "after reset");
+    expect_register(REG_ID, ID_VALUE, "ID");
+    tap_reset();
+    tap_data(32, 32'h0, captured);
+    if (captured !== ID_VALUE || captured[0] !== 1'b1) begin
+      flag($sformatf("IDCODE after Test-Logic-Reset shifts out %h, expected %h with bit 0 set", captured, ID_VALUE));
+    end
+    reg_write(REG_USER_MASK, 32'hFFFF_FF5A);
+    expect_mask(8'h5A, "after a write of FFFFFF5A");
+    reg_write(REG_USER_MASK | 8'h3, 32'h1234_56C3);
+    expect_mask(8'hC3, "after a write with address bits [1:0] set");
+    expect_register(REG_USER_MASK | 8'h2, 32'h0000_00C3, "USER_MASK at 0x16");
+    reg_write(REG_USER_MASK, 32'h0000_005A);
+    expect_register(REG_SCRATCH, 32'd0, "SCRATCH after USER_MASK writes");
+    expect_register(REG_ERROR, 32'd0, "ERROR after USER_MASK writes");
+  endtask
+
+  task automatic test_mask_core_reset();
+    logic released;
+
+    // rst_n alone at its minimum keeps USER_MASK, and the first block after
+    // it uses that value
+    mask_case_after_core_reset(8, "mask_hold");
+    expect_mask(8'h5A, "in the first control cycle after rst_n");
+    rsd_pause_at = -1;
+    finish_case(20000);
+
+    // a write requested while rst_n is low is acknowledged after it ends
+    rsd_pause_at = SYMBOL_BEATS - 1;
+    released = 1'b0;
+    @(posedge clk);
+    #(0.3 * period_ns) rst_n = 1'b0;
+    fork
+      begin
+        repeat (QUIET_AFTER + 1) @(posedge clk);
+        start_case("mask_step", 1'b0);
+        repeat (60) @(posedge clk);
+        #(0.3 * period_ns) rst_n = 1'b1;
+        released = 1'b1;
+      end
+      begin
+        @(posedge ctl_clk);
+        reg_write(REG_USER_MASK, 32'h0000_003C);
+        if (!released) begin
+          flag("USER_MASK write acknowledged while rst_n was low");
+        end
+      end
+    join
+    rsd_pause_at = -1;
+    expect_mask(8'h3C, "after a write during rst_n");
+    finish_case(20000);
+  endtask
+
+  // ctl_rst_n alone at its minimum in the middle of block 0 sets USER_MASK
+  // back to FF, which block 1 then uses. A long ctl_rst_n over the bank
+  // switch of block 2, with a write requested inside it, leaves block 2 at
+  // FF, and the write is served after the release for block 3.
+  task automatic test_mask_control_reset();
+    logic released;
+    mask_case_after_core_reset(16, "mask_control");
+    write_block_masks(0, 1, mask_hold_item(3));
+
+    wait_rsd_received(mask_out_first[0] + 1, 20 * SYMBOL_CYCLES);
+    ctl_reset(4);
+    expect_mask(8'hFF, "in the first control cycle after ctl_rst_n");
+    if (rsd_received > mask_out_last[0]) begin
+      flag("mask_control: the short ctl_rst_n ended after block 0's last symbol began to leave");
+    end
+
+    wait_rsd_received(mask_out_last[1] + 1, 20 * SYMBOL_CYCLES);
+    released = 1'b0;
+    fork
+      begin
+        @(posedge ctl_clk);
+        #3.0 ctl_rst_n = 1'b0;
+        repeat (150) @(posedge ctl_clk);
+        #3.0 ctl_rst_n = 1'b1;
+        released = 1'b1;
+        if (rsd_received <= mask_out_first[2]) begin
+          flag("mask_control: block 2 had not left when the long ctl_rst_n ended");
+        end
+      end
+      begin
+        repeat (4) @(posedge ctl_clk);
+        reg_write(REG_USER_MASK, 32'h0000_003C);
+        if (!released) begin
+          flag("USER_MASK write acknowledged during ctl_rst_n");
+        end
+      end
+    join
+    expect_mask(8'h3C, "after a write requested during ctl_rst_n");
+    rsd_pause_at = -1;
+    finish_case(30000);
+  endtask
+
+  // A write requested inside both resets is served after the control reset
+  // and acknowledged after the longer core reset.
+  task automatic test_mask_both_resets();
+    logic released;
+    fork
+      core_reset(8, "basic", 1'b0);
+      ctl_reset(4);
+    join
+    expect_mask(8'hFF, "in the first control cycle after both resets");
+    finish_case(20000);
+
+    rsd_pause_at = SYMBOL_BEATS - 1;
+    released = 1'b0;
+    fork
+      begin
+        @(posedge clk);
+        #(0.3 * period_ns) rst_n = 1'b0;
+        repeat (QUIET_AFTER + 1) @(posedge clk);
+        start_case("mask_step", 1'b0);
+        repeat (80) @(posedge clk);
+        #(0.3 * period_ns) rst_n = 1'b1;
+        released = 1'b1;
+      end
+      ctl_reset(4);
+      begin
+        @(posedge ctl_clk);
+        reg_write(REG_USER_MASK, 32'h0000_003C);
+        if (!released) begin
+          flag("USER_MASK write requested in both resets acknowledged while rst_n was low");
+        end
+      end
+    join
+    rsd_pause_at = -1;
+    expect_mask(8'h3C, "after a write requested in both resets");
+    finish_case(20000);
+  endtask
+
+  // A write during the BIST hold is taken as usual, and the first block
+  // after the core reset that ends the hold uses it.
+  task automatic test_mask_bist_hold();
+    logic [31:0] captured;
+    tap_reset();
+    tap_instruction(IR_BIST_CTRL);
+    bist_active = 1'b1;
+    tap_data(2, 32'd1, captured);
+    repeat (HOLD_AFTER) @(posedge clk);
+    bist_quiet = 1'b1;
+    reg_write(REG_USER_MASK, 32'h0000_005A);
+    expect_mask(8'h5A, "after a write during the BIST hold");
+    tap_data(2, 32'd0, captured);
+    leave_bist("mask_hold");
+    finish_case(20000);
+  endtask
+
+  // A reset of one side at a given time into a USER_MASK write of 3C over
+  // FF. The requester keeps to the four-phase rule, so a write cut by the
+  // control reset is served again after it, and one acknowledged before the
+  // control reset is undone by it.
+  task automatic mask_write_with_reset(input logic core_side, input real delay_ns, output logic acked_before);
+    int waited;
+    logic reset_seen;
+    acked_before = 1'b0;
+    reset_seen = 1'b0;
+    fork
+      begin
+        reg_raise(1'b1, REG_USER_MASK, 32'h0000_003C);
+        reg_wait(1'b1, waited);
+        acked_before = !reset_seen;
+        if (reg_ack !== 1'b1) begin
+          flag($sformatf("no reg_ack for a USER_MASK write with a reset %0.1f ns after its request", delay_ns));
+        end
+        reg_req = 1'b0;
+        reg_wait(1'b0, waited);
+      end
+      begin
+        @(posedge ctl_clk);
+        #(delay_ns);
+        reset_seen = 1'b1;
+        if (core_side) begin
+          rst_n = 1'b0;
+          repeat (8) @(posedge clk);
+          #(0.3 * period_ns) rst_n = 1'b1;
+        end else begin
+          ctl_rst_n = 1'b0;
+          repeat (4) @(posedge ctl_clk);
+          #3.0 ctl_rst_n = 1'b1;
+        end
+      end
+    join
+  endtask
+
+  task automatic test_mask_transfer_resets();
+    int edges;
+    int waited;
+    int step;
+    real delay_ns;
+    logic acked_before;
+    logic [7:0] expected;
+
+    // length of a clean write, request to idle
+    reg_write(REG_USER_MASK, 32'h0000_00FF);
+    reg_raise(1'b1, REG_USER_MASK, 32'h0000_003C);
+    reg_wait(1'b1, edges);
+    reg_req = 1'b0;
+    reg_wait(1'b0, waited);
+    edges = edges + waited;
+    $display("cycle %0d: a USER_MASK write takes %0d ctl_clk cycles from request to idle", cycle, edges);
+
+    // Control side: every step runs a block with the value read back, on a
+    // new RB, so the core's pending mask is checked against the register.
+    step = 0;
+    delay_ns = 3.0;
+    while (delay_ns < 10.0 * (edges + 2)) begin
+      reg_write(REG_USER_MASK, 32'h0000_00FF);
+      mask_write_with_reset(1'b0, delay_ns, acked_before);
+      expected = acked_before ? 8'hFF : 8'h3C;
+      expect_mask(expected, $sformatf("after a control reset %0.1f ns into a write", delay_ns));
+      step = step + 1;
+      rb_shift = 8'(step);
+      start_case(expected == 8'hFF ? "mask_step_ff" : "mask_step", 1'b0);
+      wait_case(20000);
+      expect_errors(4'h0, $sformatf("after the block of a control reset %0.1f ns into a write", delay_ns));
+      delay_ns = delay_ns + 10.0;
+    end
+
+    // Core side: the register after every step, and a block after every
+    // fourth, since each core reset needs a new load.
+    delay_ns = 3.0;
+    while (delay_ns < 10.0 * (edges + 2)) begin
+      reg_write(REG_USER_MASK, 32'h0000_00FF);
+      mask_write_with_reset(1'b1, delay_ns, acked_before);
+      expect_mask(8'h3C, $sformatf("after a core reset %0.1f ns into a write", delay_ns));
+      step = step + 1;
+      if (step % 4 == 0) begin
+        rb_shift = 8'(step);
+        start_case("mask_step", 1'b0);
+        wait_case(20000);
+        expect_errors(4'h0, $sformatf("after the block of a core reset %0.1f ns into a write", delay_ns));
+      end
+      delay_ns = delay_ns + 2.0 * period_ns;
+    end
+    rb_shift = 8'd0;
+  endtask
+
+  task automatic test_mask_regs();
+    test_mask_registers();
+    test_mask_core_reset();
+    test_mask_control_reset();
+    test_mask_both_resets();
+    test_mask_bist_hold();
+    test_mask_transfer_resets();
+  endtask
+
+  // RUN SELECTION
+  // +test takes one run or several separated by commas, each from its own
+  // power-on, so that short runs can share one simulation.
+  function automatic real run_limit(input string name);
+    return name == "r2" ? 150000.0 :
+           name == "resets" ? 150000.0 :
+           name == "mask_regs" ? 250000.0 :
+           name == "ports" ? 100000.0 : 80000.0;
+  endfunction
+
+  task automatic run_test(input string name);
+    if (name == "workload") begin
+      test_workload();
+    end else if (name == "r1") begin
+      test_r1();
+    end else if (name == "r2") begin
+      test_r2();
+    end else if (name == "r4") begin
+      test_r4();
+    end else if (name == "r5") begin
+      test_r5();
+    end else if (name == "r6") begin
+      test_r6();
+    end else if (name == "resets") begin
+      test_resets();
+    end else if (name == "ports") begin
+      test_ports();
+    end else if (name == "mbist") begin
+      test_mbist();
+    end else if (name == "scaling") begin
+      power_on("scaling");
+      finish_case(20000);
+    end else if (name == "mask_users") begin
+      test_mask_users();
+    end else if (name == "mask_switch") begin
+      test_mask_switch();
+    end else if (name == "mask_regs") begin
+      test_mask_regs();
+    end else begin
+      flag({"unknown test ", name});
+    end
+  endtask
+
   // MAIN
   initial begin : main
     real limit_ns;
     int seed;
+    int start;
+    string names [$];
     logic [255:0] plusarg;
 
     // plusargs are read into a vector, which every simulator accepts
@@ -1805,9 +2435,18 @@
       test_random = scramble(test_random ^ seed);
     end
 
-    limit_ns = test_name == "r2" ? 150000.0 :
-               test_name == "resets" ? 150000.0 :
-               test_name == "ports" ? 100000.0 : 80000.0;
+    names.delete();
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    limit_ns = 0.0;
+    foreach (names[i]) begin
+      limit_ns = limit_ns + run_limit(names[i]);
+    end
     fork
       begin
         #(limit_ns);
@@ -1817,29 +2456,11 @@
       end
     join_none
 
-    if (test_name == "workload") begin
-      test_workload();
-    end else if (test_name == "r1") begin
-      test_r1();
-    end else if (test_name == "r2") begin
-      test_r2();
-    end else if (test_name == "r4") begin
-      test_r4();
-    end else if (test_name == "r5") begin
-      test_r5();
-    end else if (test_name == "r6") begin
-      test_r6();
-    end else if (test_name == "resets") begin
-      test_resets();
-    end else if (test_name == "ports") begin
-      test_ports();
-    end else if (test_name == "mbist") begin
-      test_mbist();
-    end else if (test_name == "scaling") begin
-      power_on("scaling");
-      finish_case(20000);
-    end else begin
-      flag({"unknown test ", test_name});
+    foreach (names[i]) begin
+      if (names.size() > 1) begin
+        $display("cycle %0d: run %s", cycle, names[i]);
+      end
+      run_test(names[i]);
     end
 
     if (error_count == 0) begin
