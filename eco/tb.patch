--- a/tb/lens_warper_tb.sv
+++ b/tb/lens_warper_tb.sv
@@ -19,8 +19,9 @@
   localparam [11:0] ADDR_FS_BASE   = 12'h048;
   localparam [11:0] ADDR_FS_STRIDE = 12'h04C;
   localparam [11:0] ADDR_TILES     = 12'h050;
-  localparam [11:0] ADDR_LAST      = 12'h050;
-  localparam [31:0] ID_VALUE       = 32'h4C445701;
+  localparam [11:0] ADDR_BORDER    = 12'h054;
+  localparam [11:0] ADDR_LAST      = 12'h054;
+  localparam [31:0] ID_VALUE       = 32'h4C445702;
 
   // Status bits
   localparam [31:0] STATUS_BUSY        = 32'h0000_0001;
@@ -65,6 +66,10 @@
   localparam RESET_CORE = 1;
   localparam RESET_BOTH = 2;
 
+  // Slots of the key border toggle pair
+  localparam KEY_ON  = 0;
+  localparam KEY_OFF = 1;
+
   // --------------------------------------------------------------------------
   // Design ports
   // --------------------------------------------------------------------------
@@ -195,6 +200,7 @@
   logic [31:0] case_fs_stride [0:1];
   int          case_width [0:1];
   int          case_height [0:1];
+  logic        case_writes_border [0:1];
 
   // Output checker
   logic         expect_active = 1'b0;
@@ -248,7 +254,7 @@
   logic        transfer_error [0:MAX_TRANSFERS-1];
   logic [31:0] transfer_result [0:MAX_TRANSFERS-1];
   int          transfer_count = 0;
-  logic [31:0] shadow [0:20];
+  logic [31:0] shadow [0:ADDR_LAST/4];
 
   // --------------------------------------------------------------------------
   // Clocks
@@ -358,13 +364,19 @@
   endfunction
 
   task automatic load_case(input int slot, input string name);
-    string path;
+    load_case_file(slot, name, {"tests/cases/", name, ".hex"});
+  endtask
+
+  task automatic load_border_case(input int slot, input string name);
+    load_case_file(slot, name, {"eco/cases/", name, ".hex"});
+  endtask
+
+  task automatic load_case_file(input int slot, input string name, input string path);
     int count;
     int index;
     int position;
     logic [31:0] address;
     logic [31:0] data;
-    path = {"tests/cases/", name, ".hex"};
     for (index = 0; index < CASE_WORDS; index = index + 1) begin
       if (slot == 0)
         case_words_0[index] = 32'hxxxx_xxxx;
@@ -398,9 +410,12 @@
     case_fs_stride[slot] = 32'h0;
     case_width[slot] = 0;
     case_height[slot] = 0;
+    case_writes_border[slot] = 1'b0;
     for (index = 0; index < count; index = index + 1) begin
       address = case_word(slot, 3 + 2 * index);
       data = case_word(slot, 4 + 2 * index);
+      if (address[11:0] == ADDR_BORDER)
+        case_writes_border[slot] = 1'b1;
       if (address[11:0] == ADDR_FS_BASE)
         case_fs_base[slot] = {data[31:5], 5'b00000};
       if (address[11:0] == ADDR_FS_STRIDE)
@@ -793,6 +808,8 @@
         return {12'h000, data[19:5], 5'b00000};
       12'h050:
         return {7'h00, data[24:0]};
+      12'h054:
+        return {31'h0, data[0]};
       default:
         return 32'h0;
     endcase
@@ -800,7 +817,7 @@
 
   task automatic reset_shadow;
     int index;
-    for (index = 0; index <= 20; index = index + 1)
+    for (index = 0; index <= int'(ADDR_LAST) / 4; index = index + 1)
       shadow[index] = 32'h0;
     shadow[0] = ID_VALUE;
   endtask
@@ -993,8 +1010,22 @@
     return word[11:0];
   endfunction
 
+  // A case without a BORDER write must not inherit KEY_ZERO from the case
+  // before it, so a pending BORDER left non-zero is written back to zero.
+  // The write bypasses queue_write and updates the register model itself,
+  // because this task is inlined into every copy of program_case and
+  // queue_write's model would add a large block to each.
+  task automatic queue_border_default(input int slot);
+    if (!case_writes_border[slot] && shadow[ADDR_BORDER >> 2] != 32'h0) begin
+      queue_transfer(ADDR_BORDER, 1'b1, 3'b010, KIND_DECODED, 32'h0, 32'h0, 1'b0);
+      shadow[ADDR_BORDER >> 2] = 32'h0;
+      shadow[ADDR_CTRL >> 2] = 32'h0;
+    end
+  endtask
+
   task automatic program_case(input int slot);
     int index;
+    queue_border_default(slot);
     for (index = 0; index < case_writes[slot]; index = index + 1)
       queue_write(case_address(slot, index), case_word(slot, 4 + 2 * index));
     ahb_run;
@@ -1006,6 +1037,7 @@
   task automatic queue_case_parameters(input int slot);
     int index;
     logic [11:0] address;
+    queue_border_default(slot);
     for (index = 0; index < case_writes[slot]; index = index + 1) begin
       address = case_address(slot, index);
       if (is_parameter(address))
@@ -1373,9 +1405,9 @@
     ahb_run;
 
     // ERROR responses
-    queue_error(12'h054, 1'b1, 3'b010, 32'hFFFF_FFFF);
+    queue_error(ADDR_LAST + 12'h004, 1'b1, 3'b010, 32'hFFFF_FFFF);
     queue_read_shadow(ADDR_CTRL);
-    queue_error(12'h054, 1'b0, 3'b010, 32'h0);
+    queue_error(ADDR_LAST + 12'h004, 1'b0, 3'b010, 32'h0);
     queue_error(12'hFFC, 1'b1, 3'b010, 32'hFFFF_FFFF);
     queue_error(12'h100, 1'b0, 3'b010, 32'h0);
     queue_error(ADDR_K1 + 12'h001, 1'b1, 3'b010, 32'hFFFF_FFFF);
@@ -1496,6 +1528,288 @@
     repeat (3000) @(posedge clk_core);
   endtask
 
+  // Writes the same value into every parameter register but BORDER.
+  task automatic queue_parameters_but_border(input logic [31:0] value);
+    logic [11:0] address;
+    for (address = ADDR_K1; address < ADDR_BORDER; address = address + 12'h004)
+      queue_write(address, value);
+  endtask
+
+  // Erroneous transfers at and above the first address past BORDER, which
+  // take in the aliases of every register in the low address bits.
+  task automatic queue_errors_above_border(input logic [31:0] value);
+    logic [11:0] address;
+    logic [11:0] aliases [0:9];
+    int index;
+    for (address = ADDR_LAST + 12'h004; address <= 12'h0FC; address = address + 12'h004) begin
+      queue_error(address, 1'b1, 3'b010, value);
+      queue_error(address, 1'b0, 3'b010, 32'h0);
+    end
+    aliases[0] = 12'h104;
+    aliases[1] = 12'h154;
+    aliases[2] = 12'h254;
+    aliases[3] = 12'h454;
+    aliases[4] = 12'h804;
+    aliases[5] = 12'h854;
+    aliases[6] = 12'hC54;
+    aliases[7] = 12'hF54;
+    aliases[8] = 12'hFD4;
+    aliases[9] = 12'hFFC;
+    for (index = 0; index < 10; index = index + 1) begin
+      queue_error(aliases[index], 1'b1, 3'b010, value);
+      queue_error(aliases[index], 1'b0, 3'b010, 32'h0);
+    end
+  endtask
+
+  task automatic check_border_register;
+    logic [31:0] patterns [0:7];
+    logic [31:0] values [0:4];
+    logic [31:0] fill;
+    int index;
+    int pass;
+
+    // Reset values
+    queue_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
+    queue_read(ADDR_BORDER, 32'h0, 32'hFFFF_FFFF);
+    queue_all_readback;
+    queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+
+    // KEY_ZERO and reserved bits
+    patterns[0] = 32'h0000_0001;
+    patterns[1] = 32'h0000_0000;
+    patterns[2] = 32'hFFFF_FFFF;
+    patterns[3] = 32'hFFFF_FFFE;
+    patterns[4] = 32'h5555_5555;
+    patterns[5] = 32'hAAAA_AAAA;
+    patterns[6] = 32'h8000_0001;
+    patterns[7] = 32'h7FFF_FFFE;
+    queue_parameters_but_border(32'hFFFF_FFFF);
+    for (index = 0; index < 8; index = index + 1) begin
+      queue_write(ADDR_BORDER, patterns[index]);
+      queue_read(ADDR_BORDER, {31'h0, patterns[index][0]}, 32'hFFFF_FFFF);
+      queue_read_shadow(ADDR_TILES);
+      queue_read_shadow(ADDR_CTRL);
+    end
+    queue_all_readback;
+
+    // Any BORDER write clears COMMIT, the same value included
+    values[0] = 32'h0000_0000;
+    values[1] = 32'h0000_0001;
+    values[2] = 32'h0000_0001;
+    values[3] = 32'hFFFF_FFFE;
+    values[4] = 32'hFFFF_FFFE;
+    for (index = 0; index < 5; index = index + 1) begin
+      queue_write(ADDR_CTRL, 32'h1);
+      queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
+      queue_write(ADDR_BORDER, values[index]);
+      queue_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
+      queue_read(ADDR_BORDER, {31'h0, values[index][0]}, 32'hFFFF_FFFF);
+    end
+
+    // Erroneous BORDER transfers neither write it nor clear COMMIT
+    queue_write(ADDR_BORDER, 32'h1);
+    queue_write(ADDR_CTRL, 32'h1);
+    queue_error(ADDR_BORDER, 1'b1, 3'b000, 32'h0);
+    queue_error(ADDR_BORDER, 1'b1, 3'b001, 32'h0);
+    queue_error(ADDR_BORDER, 1'b1, 3'b011, 32'h0);
+    queue_error(ADDR_BORDER, 1'b1, 3'b101, 32'h0);
+    queue_error(ADDR_BORDER + 12'h001, 1'b1, 3'b010, 32'h0);
+    queue_error(ADDR_BORDER + 12'h002, 1'b1, 3'b010, 32'h0);
+    queue_error(ADDR_BORDER + 12'h003, 1'b1, 3'b010, 32'h0);
+    queue_error(ADDR_BORDER, 1'b0, 3'b000, 32'h0);
+    queue_error(ADDR_BORDER + 12'h002, 1'b0, 3'b010, 32'h0);
+    queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
+    queue_read(ADDR_BORDER, 32'h1, 32'hFFFF_FFFF);
+
+    // Transfers to BORDER that are not decoded
+    queue_transfer(ADDR_BORDER, 1'b1, 3'b010, KIND_IDLE, 32'h0, 32'h0, 1'b0);
+    queue_transfer(ADDR_BORDER, 1'b1, 3'b010, KIND_NOT_SELECTED, 32'h0, 32'h0, 1'b0);
+    queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
+    queue_read(ADDR_BORDER, 32'h1, 32'hFFFF_FFFF);
+    ahb_run;
+
+    // Above BORDER, zeros into a set register file with COMMIT set, then
+    // ones into a clear one with COMMIT clear
+    for (pass = 0; pass < 2; pass = pass + 1) begin
+      fill = (pass == 0) ? 32'hFFFF_FFFF : 32'h0;
+      queue_parameters_but_border(fill);
+      queue_write(ADDR_BORDER, {31'h0, fill[0]});
+      queue_write(ADDR_CTRL, {31'h0, fill[0]});
+      queue_errors_above_border(~fill);
+      queue_all_readback;
+      queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+      if (pass == 1)
+        queue_write(ADDR_BORDER, 32'h1);
+      ahb_run;
+    end
+
+    // A core reset keeps the pending BORDER, a bus reset clears it.
+    for (pass = 0; pass < 2; pass = pass + 1) begin
+      if (pass == 0) begin
+        assert_core_reset;
+        repeat (4) fabric_step;
+        rst_core_n = 1'b1;
+        repeat (4) fabric_step;
+      end else begin
+        ahb_hresetn = 1'b0;
+        repeat (2) fabric_step;
+        ahb_hresetn = 1'b1;
+        reset_shadow;
+      end
+      queue_read(ADDR_BORDER, (pass == 0) ? 32'h1 : 32'h0, 32'hFFFF_FFFF);
+      queue_all_readback;
+      ahb_run;
+    end
+  endtask
+
+  // Raises frame_start so that it is first sampled at the edge that ends the
+  // address phase of queued transfer `transfer`. The strobe then acts at the
+  // edge that ends that transfer's data phase, and must see the registers as
+  // they stand before it. The frame that follows must be the case of `slot`.
+  task automatic strobe_against_transfer(input int transfer, input int slot, input logic stale, input string label);
+    logic [31:0] status;
+    logic [31:0] expected;
+    fabric_step;
+    fork
+      ahb_run;
+      begin
+        repeat (transfer) fabric_step;
+        frame_start = 1'b1;
+      end
+    join
+    repeat (3) fabric_step;
+    frame_start = 1'b0;
+    read_register(ADDR_STATUS, status);
+    expected = stale ? (STATUS_BUSY | STATUS_START_STALE) : STATUS_BUSY;
+    if ((status & (STATUS_BUSY | STATUS_STARTS)) !== expected)
+      fail($sformatf("fabric cycle %0d: STATUS %h after the strobe %s, expected %h under mask %h", fabric_cycle, status, label, expected, STATUS_BUSY | STATUS_STARTS));
+    $display("strobe %s: START_STALE %b, runs %s", label, status[10], case_name[slot]);
+    open_frame(slot);
+    finish_frame({"frame strobed ", label});
+    clear_sticky;
+  endtask
+
+  task automatic run_ahb_border;
+    string label;
+    int trial;
+    int first;
+    int offset;
+    int slot;
+    int frame;
+    logic stale;
+    load_border_case(KEY_ON, "border_toggle_on");
+    load_border_case(KEY_OFF, "border_toggle_off");
+    power_on;
+    check_border_register;
+
+    // Strobes against BORDER and CTRL writes. In trials 0 to 3 the held set
+    // has KEY_ZERO 0, the pending set is committed with KEY_ZERO 1, and a
+    // read of CTRL is followed by a write of BORDER to 0. Up to the write's
+    // own edge the strobe copies the set before the write. In trials 4 to 9
+    // both sets have KEY_ZERO 0 and COMMIT is still set from the last
+    // program. BORDER is written to 1, and CTRL to 1 one idle cycle later. A
+    // strobe acting at the BORDER write's edge copies the old set, at the
+    // next two edges it finds COMMIT clear, and from the edge after the CTRL
+    // write's data phase on it copies the new set.
+    for (trial = 0; trial < 10; trial = trial + 1) begin
+      run_case(KEY_OFF, "border_toggle_off frame ahead of a strobe trial");
+      if (trial < 4) begin
+        offset = trial;
+        queue_case_parameters(KEY_ON);
+        queue_write(ADDR_CTRL, 32'h1);
+        first = transfer_count;
+        queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
+        queue_write(ADDR_BORDER, 32'h0);
+        queue_read(ADDR_BORDER, 32'h0, 32'hFFFF_FFFF);
+        queue_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
+        slot = (offset < 2) ? KEY_ON : KEY_OFF;
+        stale = (offset >= 2);
+        label = $sformatf("at offset %0d against the BORDER write", offset);
+      end else begin
+        offset = trial - 4;
+        first = transfer_count;
+        queue_write(ADDR_BORDER, 32'h1);
+        queue_transfer(ADDR_CTRL, 1'b1, 3'b010, KIND_IDLE, 32'h0, 32'h0, 1'b0);
+        queue_write(ADDR_CTRL, 32'h1);
+        queue_read(ADDR_BORDER, 32'h1, 32'hFFFF_FFFF);
+        queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
+        slot = (offset < 3) ? KEY_OFF : KEY_ON;
+        stale = (offset == 1 || offset == 2);
+        label = $sformatf("at offset %0d against the BORDER and CTRL writes", offset);
+      end
+      strobe_against_transfer(first + offset, slot, stale, label);
+    end
+
+    // KEY_ZERO cleared and committed while a frame is open takes effect at
+    // the next frame only.
+    queue_case_parameters(KEY_ON);
+    queue_write(ADDR_CTRL, 32'h1);
+    ahb_run;
+    for (frame = 0; frame < 2; frame = frame + 1) begin
+      open_frame((frame == 0) ? KEY_ON : KEY_OFF);
+      pulse_frame_start;
+      if (frame == 0) begin
+        while (beats_taken < expect_total / 4)
+          @(posedge clk_core);
+        fabric_step;
+        queue_write(ADDR_BORDER, 32'h0);
+        queue_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
+        queue_write(ADDR_CTRL, 32'h1);
+        ahb_run;
+      end
+      label = (frame == 0) ? "border_toggle_on frame with KEY_ZERO cleared while open" : "frame after KEY_ZERO was cleared in the frame before";
+      finish_frame(label);
+      check_status(32'h0, STATUS_BUSY | STATUS_STARTS, {"after the ", label});
+    end
+  endtask
+
+  // Release 1.2 cases follow key border cases, so each is programmed with
+  // BORDER written back to 0.
+  task automatic run_border;
+    string names [0:19];
+    int count;
+    int index;
+    int slot;
+    if (test_name == "border_clip") begin
+      names[0] = "border_clip";
+      names[1] = "clip";
+      names[2] = "border_clip";
+      count = 3;
+    end else begin
+      names[0]  = "border_left";
+      names[1]  = "border_right";
+      names[2]  = "border_top";
+      names[3]  = "border_bottom";
+      names[4]  = "border_top_left";
+      names[5]  = "border_top_right";
+      names[6]  = "border_bottom_left";
+      names[7]  = "border_bottom_right";
+      names[8]  = "border_outside";
+      names[9]  = "edges_pincushion";
+      names[10] = "border_chroma";
+      names[11] = "chroma_25";
+      names[12] = "border_single_row";
+      names[13] = "edges_barrel";
+      names[14] = "border_clip";
+      names[15] = "clip";
+      names[16] = "border_toggle_on";
+      names[17] = "border_toggle_off";
+      count = 18;
+    end
+    power_on;
+    slot = 0;
+    for (index = 0; index < count; index = index + 1) begin
+      if (names[index].substr(0, 6) == "border_")
+        load_border_case(slot, names[index]);
+      else
+        load_case(slot, names[index]);
+      if (names[index] == "border_clip" && case_flags[slot][0] !== 1'b1)
+        fail("case border_clip has no clipped window");
+      run_case(slot, {names[index], " frame"});
+      slot = 1 - slot;
+    end
+  endtask
+
   task automatic run_reset_core;
     load_case(0, "small_b");
     load_case(1, "small_a");
@@ -1558,6 +1872,10 @@
     load_case(1, "small_a");
     power_on;
 
+    // A key border frame ahead of the release 1.2 cases
+    hand_over_key_border;
+    load_case(0, "small_b");
+
     // Mid-frame
     program_case(0);
     open_frame(0);
@@ -1594,6 +1912,46 @@
         fail($sformatf("a bus reset %0d fabric cycles after the strobe stopped the frame", offset));
     end
     run_case(0, "frame after the bus reset trials");
+    hand_over_key_border;
+  endtask
+
+  // The same trials between the toggle pair, which differ in BORDER alone.
+  // A transfer that starts no frame leaves the held set as its strobe left
+  // it, and a strobe with COMMIT clear then runs that set. At offset 0 the
+  // bus reset is already low at the edge where the strobe would act, so the
+  // strobe is not taken and the held set keeps the frame before.
+  task automatic bus_reset_border_trials;
+    logic started;
+    int offset;
+    int slot;
+    int held_slot;
+    load_border_case(0, "border_toggle_on");
+    load_border_case(1, "border_toggle_off");
+    run_case(0, "border_toggle_on frame ahead of the border transfer trials");
+    held_slot = 0;
+    for (offset = 0; offset < 8; offset = offset + 1) begin
+      slot = 1 - held_slot;
+      program_case(slot);
+      open_frame(slot);
+      fabric_step;
+      frame_start = 1'b1;
+      fabric_step;
+      repeat (offset) fabric_step;
+      bus_reset_with_access(3, 32'h0200_0000 + 32'(offset));
+      settle_optional_frame($sformatf("%s frame with a bus reset at offset %0d", case_name[slot], offset), started);
+      $display("bus reset at transfer offset %0d of %s: %s", offset, case_name[slot], outcome(started));
+      if (!started && offset >= TRANSFER_CYCLES)
+        fail($sformatf("a bus reset %0d fabric cycles after the strobe stopped the %s frame", offset, case_name[slot]));
+      if (started || offset > 0)
+        held_slot = slot;
+      if (!started) begin
+        open_frame(held_slot);
+        pulse_frame_start;
+        finish_frame($sformatf("stale frame after the %s transfer cut at offset %0d", case_name[slot], offset));
+        check_status(STATUS_START_STALE, STATUS_BUSY | STATUS_STARTS, $sformatf("after the stale frame that followed offset %0d", offset));
+        clear_sticky;
+      end
+    end
   endtask
 
   task automatic run_reset_both;
@@ -1714,6 +2072,44 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Key border process
+  // --------------------------------------------------------------------------
+
+  // The key border runs live in a process of their own. Each task call is
+  // inlined into the process that makes it, and Verilator compiles each
+  // process as one function, so in the main process they would double its
+  // size and slow the bench's build severalfold.
+  logic  key_border_go = 1'b0;
+  int    key_border_step = 0;
+  string key_border_run = "";
+
+  task automatic hand_over_key_border;
+    key_border_go = 1'b1;
+    wait (!key_border_go);
+  endtask
+
+  initial begin : key_border_process
+    forever begin
+      wait (key_border_go);
+      case (key_border_run)
+        "ahb_border":
+          run_ahb_border;
+        "reset_bus":
+          if (key_border_step == 0) begin
+            load_border_case(0, "border_toggle_on");
+            run_case(0, "border_toggle_on frame ahead of small_b");
+          end else begin
+            bus_reset_border_trials;
+          end
+        default:
+          run_border;
+      endcase
+      key_border_step = key_border_step + 1;
+      key_border_go = 1'b0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
 
@@ -1730,6 +2126,7 @@
       case_fs_stride[index] = 32'h0;
       case_width[index] = 0;
       case_height[index] = 0;
+      case_writes_border[index] = 1'b0;
     end
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1739,13 +2136,16 @@
       rng_sink = rng_sink ^ 32'(seed * 15485863);
       rng_bus = rng_bus ^ 32'(seed * 32452843);
     end
+    key_border_run = test_name;
     store_mode = STORE_IN_TIME;
     store_ready_percent = 100;
     sink_mode = SINK_ALWAYS;
     // Watchdog at about twice the longest simulated time of each run
     deadline_ns = 150000.0;
-    if (test_name == "reset_bus")
-      deadline_ns = 200000.0;
+    if (test_name == "reset_bus" || test_name == "border" || test_name == "edges")
+      deadline_ns = 400000.0;
+    if (test_name == "ahb_border" || test_name == "ahb")
+      deadline_ns = 600000.0;
     if (test_name == "reset_min")
       deadline_ns = 500000.0;
     case (test_name)
@@ -1773,14 +2173,25 @@
         power_on;
         run_case(0, "backpressure frame");
       end
-      "edges":
+      // The key border frames follow the edge frames, and the BORDER
+      // register tests the bus tests, so that the sign-off bench keeps its
+      // twelve runs.
+      "edges": begin
         run_sequence("edges_barrel", "edges_pincushion", "");
+        key_border_run = "border";
+        hand_over_key_border;
+      end
       "chroma":
         run_sequence("chroma_0", "chroma_25", "chroma_75");
       "clip":
         run_clip;
-      "ahb":
+      "ahb": begin
         run_ahb;
+        key_border_run = "ahb_border";
+        hand_over_key_border;
+      end
+      "ahb_border", "border", "border_clip":
+        hand_over_key_border;
       "reset_core":
         run_reset_core;
       "reset_bus":
