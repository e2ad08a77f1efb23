diff -ruN a/tb/lens_warper_tb.sv b/tb/lens_warper_tb.sv
--- a/tb/lens_warper_tb.sv
+++ b/tb/lens_warper_tb.sv
@@ -11,7 +11,9 @@
   localparam [11:0] ADDR_ID        = 12'h000;
   localparam [11:0] ADDR_CTRL      = 12'h004;
   localparam [11:0] ADDR_STATUS    = 12'h008;
+  localparam [11:0] ADDR_HOLE      = 12'h00C;
   localparam [11:0] ADDR_K1        = 12'h010;
+  localparam [11:0] ADDR_K2        = 12'h014;
   localparam [11:0] ADDR_OUT_X0    = 12'h024;
   localparam [11:0] ADDR_OUT_Y0    = 12'h02C;
   localparam [11:0] ADDR_OUT_DY    = 12'h030;
@@ -21,7 +23,8 @@
   localparam [11:0] ADDR_TILES     = 12'h050;
   localparam [11:0] ADDR_BORDER    = 12'h054;
   localparam [11:0] ADDR_LAST      = 12'h054;
-  localparam [31:0] ID_VALUE       = 32'h4C445702;
+  localparam [11:0] ADDR_PAST      = 12'h058;
+  localparam [31:0] ID_VALUE       = 32'h4C445703;
 
   // Status bits
   localparam [31:0] STATUS_BUSY        = 32'h0000_0001;
@@ -52,6 +55,12 @@
   localparam KIND_IDLE         = 1;
   localparam KIND_NOT_SELECTED = 2;
 
+  // Bus transfer types
+  localparam [1:0] TRANS_IDLE   = 2'b00;
+  localparam [1:0] TRANS_BUSY   = 2'b01;
+  localparam [1:0] TRANS_NONSEQ = 2'b10;
+  localparam [1:0] TRANS_SEQ    = 2'b11;
+
   localparam MAX_TRANSFERS  = 512;
   localparam QUEUE_DEPTH    = 1024;
   localparam SHOWN_FAILURES = 40;
@@ -1428,6 +1437,9 @@
     queue_error(ADDR_ID, 1'b1, 3'b010, 32'h0000_0000);
     queue_read_shadow(ADDR_ID);
     queue_error(ADDR_ID, 1'b1, 3'b010, 32'hFFFF_FFFF);
+    queue_error(ADDR_HOLE, 1'b0, 3'b010, 32'h0);
+    queue_error(ADDR_HOLE, 1'b1, 3'b010, 32'hFFFF_FFFF);
+    queue_read_shadow(ADDR_CTRL);
     ahb_run;
     queue_all_readback;
     queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
@@ -2110,6 +2122,484 @@
   end
 
   // --------------------------------------------------------------------------
+  // Offset 0x00C
+  // --------------------------------------------------------------------------
+
+  logic        cycle_ready = 1'b1;
+  logic        cycle_response = 1'b0;
+  logic [31:0] cycle_data = 32'h0;
+
+  // Drives one clk_fabric cycle by hand and checks the response in it. With
+  // other_slave set, hready is driven to ready_value as another slave's
+  // would be.
+  task automatic hole_cycle(input string label, input logic [1:0] trans, input logic [11:0] address, input logic write,
+                            input logic [31:0] write_data, input logic other_slave, input logic ready_value,
+                            input logic ready_expected, input logic response_expected);
+    if ($realtime != last_step_time)
+      fabric_step;
+    ahb_hsel = 1'b1;
+    ahb_htrans = trans;
+    ahb_haddr = address;
+    ahb_hwrite = write;
+    ahb_hsize = 3'b010;
+    ahb_hwdata = write_data;
+    hready_override = other_slave;
+    hready_random = ready_value;
+    @(negedge clk_fabric);
+    cycle_ready = ahb_hreadyout;
+    cycle_response = ahb_hresp;
+    cycle_data = ahb_hrdata;
+    fabric_step;
+    if (cycle_ready !== ready_expected || cycle_response !== response_expected)
+      fail($sformatf("fabric cycle %0d: %s: hreadyout %b and hresp %b, expected %b and %b", fabric_cycle, label, cycle_ready, cycle_response, ready_expected, response_expected));
+  endtask
+
+  task automatic hole_okay(input string label, input logic [1:0] trans, input logic [11:0] address, input logic write, input logic [31:0] write_data);
+    hole_cycle(label, trans, address, write, write_data, 1'b0, 1'b1, 1'b1, 1'b0);
+  endtask
+
+  task automatic hole_data(input string label, input logic [31:0] expected);
+    if (cycle_data !== expected)
+      fail($sformatf("fabric cycle %0d: %s: hrdata %h, expected %h", fabric_cycle, label, cycle_data, expected));
+  endtask
+
+  task automatic hole_release;
+    ahb_hsel = 1'b0;
+    ahb_htrans = TRANS_IDLE;
+    ahb_haddr = 12'h000;
+    ahb_hwrite = 1'b0;
+    hready_override = 1'b0;
+    hready_random = 1'b1;
+  endtask
+
+  // A committed frame of no tiles, then a stale one
+  task automatic raise_start_stale;
+    clear_sticky;
+    queue_write(ADDR_TILES, 32'h0);
+    queue_write(ADDR_CTRL, 32'h1);
+    ahb_run;
+    pulse_frame_start;
+    repeat (30) fabric_step;
+    queue_write(ADDR_CTRL, 32'h0);
+    ahb_run;
+    pulse_frame_start;
+    repeat (30) fabric_step;
+    check_status(STATUS_START_STALE, 32'hFFFF_FFFF, "after a stale start of no tiles");
+  endtask
+
+  task automatic ahb_hole_ctrl_follow;
+    logic [31:0] expected;
+    int pass;
+    for (pass = 0; pass < 3; pass = pass + 1) begin
+      queue_write(ADDR_CTRL, 32'h1);
+      queue_read_shadow(ADDR_CTRL);
+      ahb_run;
+
+      // CTRL write held from B, first shown in D, or dropped in C
+      hole_okay("ctrl_follow A-1", TRANS_NONSEQ, ADDR_STATUS, 1'b0, 32'h0);
+      hole_okay("ctrl_follow A", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0);
+      if (pass == 1)
+        hole_cycle("ctrl_follow B", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
+      else
+        hole_cycle("ctrl_follow B", TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
+      if (pass == 0)
+        hole_cycle("ctrl_follow C", TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
+      else
+        hole_cycle("ctrl_follow C", TRANS_IDLE, ADDR_CTRL, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
+      if (pass == 1)
+        hole_okay("ctrl_follow D", TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0);
+      else
+        hole_okay("ctrl_follow D", TRANS_IDLE, ADDR_CTRL, 1'b0, 32'h0);
+      hole_okay("ctrl_follow D+1", TRANS_IDLE, ADDR_CTRL, 1'b0, 32'h0);
+      hole_release;
+
+      expected = (pass == 2) ? 32'h1 : 32'h0;
+      shadow[ADDR_CTRL >> 2] = expected;
+      queue_read(ADDR_CTRL, expected, 32'hFFFF_FFFF);
+      ahb_run;
+    end
+  endtask
+
+  // Writes 1 to 0x00C with frame_start first sampled at the edge ending
+  // cycle A-1 (first_edge 0) up to C (first_edge 3). The frame that follows
+  // must be the case of `slot`.
+  task automatic hole_strobe_trial(input int first_edge, input logic committed, input int slot);
+    logic [31:0] status;
+    logic [31:0] expected;
+    string label;
+    label = $sformatf("strobe_error edge %0d COMMIT %b", first_edge, committed);
+    open_frame(slot);
+    fabric_step;
+
+    frame_start = (first_edge == 0);
+    hole_okay({label, " A-1"}, TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0);
+    if (first_edge == 1)
+      frame_start = 1'b1;
+    hole_okay({label, " A"}, TRANS_NONSEQ, ADDR_HOLE, 1'b1, 32'h0);
+    if (first_edge == 2)
+      frame_start = 1'b1;
+    hole_cycle({label, " B"}, TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h1, 1'b0, 1'b1, 1'b0, 1'b1);
+    if (first_edge == 3)
+      frame_start = 1'b1;
+    hole_cycle({label, " C"}, TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h1, 1'b0, 1'b1, 1'b1, 1'b1);
+    hole_okay({label, " D"}, TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h1);
+    hole_okay({label, " D+1"}, TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h1);
+    hole_release;
+    frame_start = 1'b0;
+
+    repeat (3) fabric_step;
+    read_register(ADDR_STATUS, status);
+    expected = committed ? STATUS_BUSY : (STATUS_BUSY | STATUS_START_STALE);
+    if ((status & (STATUS_BUSY | STATUS_STARTS)) !== expected)
+      fail($sformatf("fabric cycle %0d: STATUS %h after the %s, expected %h under mask %h", fabric_cycle, status, label, expected, STATUS_BUSY | STATUS_STARTS));
+    finish_frame({"frame of ", label});
+    clear_sticky;
+  endtask
+
+  task automatic ahb_hole_strobe_error;
+    int held;
+    int pass;
+    int first_edge;
+    logic committed;
+    run_case(0, "small_a frame ahead of the 0x00C strobe trials");
+    held = 0;
+    for (pass = 0; pass < 2; pass = pass + 1) begin
+      committed = (pass == 0);
+      for (first_edge = 0; first_edge < 4; first_edge = first_edge + 1) begin
+        program_case(1 - held);
+        if (committed) begin
+          held = 1 - held;
+        end else begin
+          queue_write(ADDR_CTRL, 32'h0);
+          ahb_run;
+        end
+        hole_strobe_trial(first_edge, committed, held);
+      end
+    end
+  endtask
+
+  // Pass 0 holds ahb_hresetn low at the edges that end C and D, pass 1 at
+  // those that end B and C. The strobe is first sampled at the edge that
+  // ends B, so it acts in reset in pass 0 and is no strobe in pass 1.
+  task automatic ahb_hole_reset_error;
+    string label;
+    int held;
+    int pass;
+    run_case(1, "small_b frame ahead of the 0x00C bus reset trials");
+    held = 1;
+    for (pass = 0; pass < 2; pass = pass + 1) begin
+      label = (pass == 0) ? "reset_error, reset at C" : "reset_error, reset at B";
+      program_case(1 - held);
+      fabric_step;
+
+      hole_okay({label, " A"}, TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0);
+      frame_start = 1'b1;
+      if (pass == 1)
+        ahb_hresetn = 1'b0;
+      hole_cycle({label, " B"}, TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
+      if (pass == 0)
+        ahb_hresetn = 1'b0;
+      if (pass == 0)
+        hole_cycle({label, " C"}, TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
+      else
+        hole_okay({label, " C"}, TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0);
+      if (pass == 1)
+        ahb_hresetn = 1'b1;
+      hole_okay({label, " D"}, TRANS_IDLE, ADDR_CTRL, 1'b0, 32'h1);
+      ahb_hresetn = 1'b1;
+      frame_start = 1'b0;
+      reset_shadow;
+      hole_okay({label, " E"}, TRANS_IDLE, ADDR_CTRL, 1'b0, 32'h0);
+      hole_release;
+
+      // No frame: the frame store is closed, so any request fails.
+      repeat (4) fabric_step;
+      queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+      queue_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
+      queue_all_readback;
+      ahb_run;
+      repeat (2000) @(posedge clk_core);
+      check_status(32'h0, 32'hFFFF_FFFF, {"after ", label});
+
+      // The held set is still the frame before.
+      open_frame(held);
+      pulse_frame_start;
+      repeat (4) fabric_step;
+      check_status(STATUS_BUSY | STATUS_START_STALE, STATUS_BUSY | STATUS_STARTS, {"after a stale strobe that followed ", label});
+      finish_frame({"stale frame after ", label});
+      clear_sticky;
+    end
+  endtask
+
+  task automatic queue_neighbor_checks;
+    queue_read_shadow(ADDR_CTRL);
+    queue_read(ADDR_STATUS, STATUS_START_STALE, 32'hFFFF_FFFF);
+    queue_read_shadow(ADDR_K1);
+  endtask
+
+  task automatic ahb_hole_neighbors;
+    logic [11:0] addresses [0:11];
+    logic [2:0]  sizes [0:11];
+    int index;
+    raise_start_stale;
+    queue_write(ADDR_K1, 32'h0001_2345);
+    queue_write(ADDR_CTRL, 32'h1);
+    ahb_run;
+
+    addresses[0]  = ADDR_HOLE;
+    addresses[1]  = ADDR_HOLE;
+    addresses[2]  = ADDR_HOLE;
+    addresses[3]  = ADDR_HOLE;
+    addresses[4]  = ADDR_HOLE;
+    addresses[5]  = ADDR_HOLE;
+    addresses[6]  = ADDR_HOLE;
+    addresses[7]  = 12'h00D;
+    addresses[8]  = 12'h00E;
+    addresses[9]  = 12'h00F;
+    addresses[10] = 12'h80C;
+    addresses[11] = 12'hF0C;
+    sizes[0] = 3'd0;
+    sizes[1] = 3'd1;
+    sizes[2] = 3'd3;
+    sizes[3] = 3'd4;
+    sizes[4] = 3'd5;
+    sizes[5] = 3'd6;
+    sizes[6] = 3'd7;
+    for (index = 7; index < 12; index = index + 1)
+      sizes[index] = 3'd2;
+    for (index = 0; index < 12; index = index + 1) begin
+      queue_error(addresses[index], 1'b0, sizes[index], 32'h0);
+      queue_neighbor_checks;
+      queue_error(addresses[index], 1'b1, sizes[index], 32'hFFFF_FFFF);
+      queue_neighbor_checks;
+      queue_error(addresses[index], 1'b1, sizes[index], 32'h0);
+      queue_neighbor_checks;
+    end
+    ahb_run;
+  endtask
+
+  task automatic ahb_hole_hready;
+    queue_write(ADDR_K1, 32'h0001_2345);
+    ahb_run;
+
+    // Shown in another slave's wait state, then withdrawn
+    hole_cycle("hready low, 0x00C shown", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0, 1'b1, 1'b0, 1'b1, 1'b0);
+    hole_okay("hready low, then IDLE", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0);
+    hole_okay("hready low, IDLE after", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0);
+    hole_okay("hready low, second IDLE after", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0);
+
+    // Held through two wait states of another slave
+    hole_cycle("first wait of another slave", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0, 1'b1, 1'b0, 1'b1, 1'b0);
+    hole_cycle("second wait of another slave", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0, 1'b1, 1'b0, 1'b1, 1'b0);
+    hole_cycle("last cycle of another slave", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0, 1'b1, 1'b1, 1'b1, 1'b0);
+    hole_cycle("hready B", TRANS_NONSEQ, ADDR_K1, 1'b0, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
+    hole_cycle("hready C", TRANS_NONSEQ, ADDR_K1, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
+    hole_okay("hready K1 data phase", TRANS_IDLE, ADDR_K1, 1'b0, 32'h0);
+    hole_data("hready K1 data phase", 32'h0001_2345);
+    hole_release;
+    queue_read(ADDR_K1, 32'h0001_2345, 32'hFFFF_FFFF);
+    ahb_run;
+  endtask
+
+  task automatic ahb_hole_id_read;
+    // ID presented in C
+    hole_okay("id_read A", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0);
+    hole_cycle("id_read B", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
+    hole_cycle("id_read C", TRANS_NONSEQ, ADDR_ID, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
+    hole_okay("id_read D", TRANS_IDLE, ADDR_ID, 1'b0, 32'h0);
+    hole_data("id_read D", ID_VALUE);
+
+    // ID first presented in D after a write
+    hole_okay("id_read write A", TRANS_NONSEQ, ADDR_HOLE, 1'b1, 32'h0);
+    hole_cycle("id_read write B", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'hFFFF_FFFF, 1'b0, 1'b1, 1'b0, 1'b1);
+    hole_cycle("id_read write C", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
+    hole_okay("id_read write D", TRANS_NONSEQ, ADDR_ID, 1'b0, 32'h0);
+    hole_okay("id_read write D+1", TRANS_IDLE, ADDR_ID, 1'b0, 32'h0);
+    hole_data("id_read write D+1", ID_VALUE);
+    hole_release;
+  endtask
+
+  task automatic ahb_hole_wrong_pointer;
+    logic [11:0] address;
+    raise_start_stale;
+    for (address = ADDR_K1; address <= ADDR_LAST; address = address + 12'h004)
+      queue_write(address, 32'h5A5A_5A5A ^ {20'h0, address});
+    queue_write(ADDR_BORDER, 32'h1);
+    queue_write(ADDR_CTRL, 32'h1);
+    ahb_run;
+
+    queue_error(ADDR_HOLE, 1'b1, 3'b010, 32'hFFFF_FFFF);
+    queue_error(ADDR_HOLE, 1'b1, 3'b010, 32'h0);
+    queue_read(ADDR_STATUS, STATUS_START_STALE, 32'hFFFF_FFFF);
+    queue_read(ADDR_BORDER, 32'h1, 32'hFFFF_FFFF);
+    queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
+    queue_all_readback;
+    ahb_run;
+  endtask
+
+  task automatic ahb_hole_rdata_error;
+    raise_start_stale;
+    queue_write(ADDR_K1, 32'h0001_2345);
+    queue_write(ADDR_OUT_X0, 32'h1357_9BDF);
+    ahb_run;
+
+    queue_read(ADDR_K1, 32'h0001_2345, 32'hFFFF_FFFF);
+    queue_error(ADDR_HOLE, 1'b0, 3'b010, 32'h0);
+    queue_read(ADDR_OUT_X0, 32'h1357_9BDF, 32'hFFFF_FFFF);
+    queue_read(ADDR_STATUS, STATUS_START_STALE, 32'hFFFF_FFFF);
+    queue_error(ADDR_HOLE, 1'b0, 3'b010, 32'h0);
+    queue_read(ADDR_K1, 32'h0001_2345, 32'hFFFF_FFFF);
+    ahb_run;
+  endtask
+
+  task automatic ahb_hole_rdata_after;
+    queue_write(ADDR_K1, 32'h0001_2345);
+    queue_read(ADDR_K1, 32'h0001_2345, 32'hFFFF_FFFF);
+    queue_error(ADDR_HOLE, 1'b0, 3'b010, 32'h0);
+    queue_transfer(ADDR_HOLE, 1'b0, 3'b010, KIND_IDLE, 32'h0, 32'h0, 1'b0);
+    queue_transfer(ADDR_HOLE, 1'b0, 3'b010, KIND_IDLE, 32'h0, 32'h0, 1'b0);
+    queue_error(ADDR_PAST, 1'b0, 3'b010, 32'h0);
+    queue_read(ADDR_K1, 32'h0001_2345, 32'hFFFF_FFFF);
+    ahb_run;
+  endtask
+
+  task automatic ahb_hole_burst;
+    int pass;
+    string label;
+    raise_start_stale;
+    queue_write(ADDR_K1, 32'h0001_2345);
+    queue_write(ADDR_K2, 32'h0002_ABCD);
+    queue_write(ADDR_CTRL, 32'h1);
+    ahb_run;
+
+    // INCR burst across 0x00C, continued and then cancelled after the ERROR
+    for (pass = 0; pass < 2; pass = pass + 1) begin
+      label = (pass == 0) ? "burst continued" : "burst cancelled";
+      hole_okay({label, " NONSEQ 0x008"}, TRANS_NONSEQ, ADDR_STATUS, 1'b0, 32'h0);
+      hole_okay({label, " SEQ 0x00C"}, TRANS_SEQ, ADDR_HOLE, 1'b0, 32'h0);
+      hole_data({label, " read of 0x008"}, STATUS_START_STALE);
+      hole_cycle({label, " B"}, TRANS_SEQ, ADDR_K1, 1'b0, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
+      if (pass == 0) begin
+        hole_cycle({label, " C"}, TRANS_SEQ, ADDR_K1, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
+        hole_okay({label, " SEQ 0x014"}, TRANS_SEQ, ADDR_K2, 1'b0, 32'h0);
+        hole_data({label, " read of 0x010"}, shadow[ADDR_K1 >> 2]);
+        hole_okay({label, " after the burst"}, TRANS_IDLE, ADDR_K2, 1'b0, 32'h0);
+        hole_data({label, " read of 0x014"}, shadow[ADDR_K2 >> 2]);
+      end else begin
+        hole_cycle({label, " C"}, TRANS_IDLE, ADDR_K1, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
+        hole_okay({label, " D"}, TRANS_IDLE, ADDR_K1, 1'b0, 32'h0);
+      end
+      hole_okay({label, " IDLE"}, TRANS_IDLE, ADDR_K1, 1'b0, 32'h0);
+    end
+
+    // IDLE and BUSY transfers to 0x00C
+    hole_okay("IDLE write of 0x00C", TRANS_IDLE, ADDR_HOLE, 1'b1, 32'hFFFF_FFFF);
+    hole_okay("BUSY write of 0x00C", TRANS_BUSY, ADDR_HOLE, 1'b1, 32'hFFFF_FFFF);
+    hole_okay("IDLE read of 0x00C", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'hFFFF_FFFF);
+    hole_okay("BUSY read of 0x00C", TRANS_BUSY, ADDR_HOLE, 1'b0, 32'hFFFF_FFFF);
+    hole_okay("after the BUSY read", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'hFFFF_FFFF);
+    hole_release;
+
+    queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
+    queue_read(ADDR_STATUS, STATUS_START_STALE, 32'hFFFF_FFFF);
+    queue_read_shadow(ADDR_K1);
+    queue_read_shadow(ADDR_K2);
+    ahb_run;
+  endtask
+
+  // Reads and writes every word up to the first one past BORDER. The
+  // registers keep the written values, so this test comes last.
+  task automatic ahb_hole_map_walk;
+    logic [11:0] address;
+    logic [31:0] value;
+    clear_sticky;
+    for (address = ADDR_ID; address <= ADDR_PAST; address = address + 12'h004) begin
+      value = 32'hC3A5_9600 ^ {20'h0, address};
+      if (address == ADDR_HOLE || address == ADDR_PAST) begin
+        queue_error(address, 1'b0, 3'b010, 32'h0);
+        queue_error(address, 1'b1, 3'b010, value);
+        queue_error(address, 1'b0, 3'b010, 32'h0);
+      end else if (address == ADDR_ID) begin
+        queue_read_shadow(address);
+        queue_error(address, 1'b1, 3'b010, value);
+        queue_read_shadow(address);
+      end else if (address == ADDR_STATUS) begin
+        queue_read(address, 32'h0, 32'hFFFF_FFFF);
+        queue_write(address, STATUS_STICKY);
+        queue_read(address, 32'h0, 32'hFFFF_FFFF);
+      end else begin
+        queue_read_shadow(address);
+        queue_write(address, (address == ADDR_CTRL) ? 32'h1 : value);
+        queue_read_shadow(address);
+      end
+    end
+    queue_all_readback;
+    ahb_run;
+  endtask
+
+  task automatic report_hole_test(input string name, input int start);
+    $display("%s: %0d failures", name, failures - start);
+  endtask
+
+  task automatic run_ahb_hole;
+    int start;
+    load_case(0, "small_a");
+    load_case(1, "small_b");
+    power_on;
+
+    start = failures;
+    ahb_hole_ctrl_follow;
+    report_hole_test("ahb_hole_ctrl_follow", start);
+    start = failures;
+    ahb_hole_strobe_error;
+    report_hole_test("ahb_hole_strobe_error", start);
+    start = failures;
+    ahb_hole_reset_error;
+    report_hole_test("ahb_hole_reset_error", start);
+    start = failures;
+    ahb_hole_neighbors;
+    report_hole_test("ahb_hole_neighbors", start);
+    start = failures;
+    ahb_hole_hready;
+    report_hole_test("ahb_hole_hready", start);
+    start = failures;
+    ahb_hole_id_read;
+    report_hole_test("ahb_hole_id_read", start);
+    start = failures;
+    ahb_hole_wrong_pointer;
+    report_hole_test("ahb_hole_wrong_pointer", start);
+    start = failures;
+    ahb_hole_rdata_error;
+    report_hole_test("ahb_hole_rdata_error", start);
+    start = failures;
+    ahb_hole_rdata_after;
+    report_hole_test("ahb_hole_rdata_after", start);
+    start = failures;
+    ahb_hole_burst;
+    report_hole_test("ahb_hole_burst", start);
+    start = failures;
+    ahb_hole_map_walk;
+    report_hole_test("ahb_hole_map_walk", start);
+  endtask
+
+  // The 0x00C tests run in a process of their own for the same reason as
+  // the key border runs.
+  logic hole_go = 1'b0;
+
+  task automatic hand_over_hole;
+    hole_go = 1'b1;
+    wait (!hole_go);
+  endtask
+
+  initial begin : hole_process
+    forever begin
+      wait (hole_go);
+      run_ahb_hole;
+      hole_go = 1'b0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
 
@@ -2146,6 +2636,8 @@
       deadline_ns = 400000.0;
     if (test_name == "ahb_border" || test_name == "ahb")
       deadline_ns = 600000.0;
+    if (test_name == "ahb_hole")
+      deadline_ns = 300000.0;
     if (test_name == "reset_min")
       deadline_ns = 500000.0;
     case (test_name)
@@ -2189,7 +2681,10 @@
         run_ahb;
         key_border_run = "ahb_border";
         hand_over_key_border;
+        hand_over_hole;
       end
+      "ahb_hole":
+        hand_over_hole;
       "ahb_border", "border", "border_clip":
         hand_over_key_border;
       "reset_core":
