--- a/tb/top/wragby_ssa_tb.sv
+++ b/tb/top/wragby_ssa_tb.sv
@@ -18,6 +18,8 @@
   localparam logic [1:0] HTRANS_BUSY = 2'b01;
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ = 2'b11;
+  localparam logic [31:0] ID_WORD = {16'h5753, 8'h02, 8'(COLUMNS)};
+  localparam logic [31:0] LAYER_MASK = 32'h0000_073F;
 
   // clocks
   real clk_period = 0.714;
@@ -525,6 +527,43 @@
     ahb_in_data_phase = 0;
   endtask
 
+  // three reads back to back, each address phase in the data phase of the one before
+  task automatic ahb_read_sequence(input logic [11:0] addresses[3], input logic [2:0] sizes[3],
+                                   output logic [31:0] data[3]);
+    int waits;
+    ahb_hsel = 1'b1;
+    ahb_haddr = addresses[0];
+    ahb_htrans = HTRANS_NONSEQ;
+    ahb_hwrite = 1'b0;
+    ahb_hsize = sizes[0];
+    do @(negedge hclk); while (ahb_hready !== 1'b1);
+    hclk_drive_point();
+
+    ahb_in_data_phase = 1;
+    for (int index = 0; index < 3; index++) begin
+      if (index < 2) begin
+        ahb_haddr = addresses[index + 1];
+        ahb_hsize = sizes[index + 1];
+      end else begin
+        ahb_hsel = 1'b0;
+        ahb_htrans = HTRANS_IDLE;
+      end
+      waits = 0;
+      do begin
+        @(negedge hclk);
+        if (ahb_hready !== 1'b1) waits++;
+      end while (ahb_hready !== 1'b1 && waits < 20);
+      data[index] = ahb_hrdata;
+      check_count++;
+      if (ahb_hresp !== 1'b0 || waits != 0)
+        fail($sformatf("read of size %0d at %h: hresp %b after %0d wait states, expected OKAY after 0", sizes[index],
+                       addresses[index], ahb_hresp, waits));
+      hclk_drive_point();
+    end
+    ahb_hsize = 3'd2;
+    ahb_in_data_phase = 0;
+  endtask
+
   // ------------------------------------------------------------------
   // layer commands
 
@@ -729,7 +768,7 @@
     int waits, queued;
     $display("registers: ID, reset values, access rules, ERROR responses");
     ahb_read(ADDRESS_ID, value);
-    expect_equal("ID", value, {16'h5753, 8'h01, 8'(COLUMNS)});
+    expect_equal("ID", value, ID_WORD);
     ahb_read(ADDRESS_LAYER, value);
     expect_equal("LAYER after reset", value, 0);
     ahb_read(ADDRESS_TILES, value);
@@ -752,7 +791,7 @@
     // read-only and unused offsets
     ahb_write(ADDRESS_ID, 32'h1234_5678);
     ahb_read(ADDRESS_ID, value);
-    expect_equal("ID after a write", value, {16'h5753, 8'h01, 8'(COLUMNS)});
+    expect_equal("ID after a write", value, ID_WORD);
     ahb_write(ADDRESS_DONE, 32'h0000_0055);
     ahb_read(ADDRESS_DONE, value);
     expect_equal("DONE after a write", value[15:0], 0);
@@ -767,14 +806,18 @@
 
     // only address bits 4:2 decode
     ahb_read(12'h020, value);
-    expect_equal("ID at 0x020", value, {16'h5753, 8'h01, 8'(COLUMNS)});
+    expect_equal("ID at 0x020", value, ID_WORD);
     ahb_read(12'hFE4, value);
     expect_equal("LAYER at 0xFE4", value & 32'h0000_073F, 32'h0000_0525);
 
-    // sizes other than a word get the two-cycle ERROR and change nothing
+    // a byte read returns the whole word, other sizes get the two-cycle ERROR and change nothing
     ahb_transfer(0, ADDRESS_ID, 32'h0, 3'd0, HTRANS_NONSEQ, value, error, waits);
     check_count++;
-    if (!error || waits != 1) fail($sformatf("byte read: error %b after %0d wait states, expected ERROR after 1", error, waits));
+    if (error || waits != 0) fail($sformatf("byte read: error %b after %0d wait states, expected OKAY after 0", error, waits));
+    expect_equal("ID by a byte read", value, ID_WORD);
+    ahb_transfer(0, ADDRESS_ID, 32'h0, 3'd3, HTRANS_NONSEQ, value, error, waits);
+    check_count++;
+    if (!error || waits != 1) fail($sformatf("doubleword read: error %b after %0d wait states, expected ERROR after 1", error, waits));
     ahb_transfer(1, ADDRESS_LAYER, 32'h0000_0001, 3'd1, HTRANS_NONSEQ, value, error, waits);
     check_count++;
     if (!error || waits != 1) fail($sformatf("halfword write: error %b after %0d wait states, expected ERROR after 1", error, waits));
@@ -1889,6 +1932,226 @@
     foreach (overlap_skews[index]) overlapping_resets(overlap_skews[index], 0);
   endtask
 
+
+  // ------------------------------------------------------------------
+  // narrow reads
+
+  // word that a read of each offset returns
+  logic [31:0] register_word[8];
+
+  // an address of the offset with random bits above bit 4
+  function automatic logic [11:0] register_address(input int offset, input int lane);
+    logic [31:0] upper;
+    upper = bus_word();
+    return {upper[6:0], 3'(offset), 2'(lane)};
+  endfunction
+
+  // byte lanes 0 to 3, halfwords 0 and 2, one address for the other sizes
+  function automatic int lane_count(input int size);
+    return size == 0 ? 4 : (size == 1 ? 2 : 1);
+  endfunction
+
+  task automatic check_registers(input string what);
+    logic [31:0] value;
+    for (int offset = 0; offset < 8; offset++) begin
+      ahb_read(12'(4 * offset), value);
+      expect_equal($sformatf("%s: word at offset %02h", what, 4 * offset), value, register_word[offset]);
+    end
+  endtask
+
+  // a word write to COMMAND, with a layer that runs
+  task automatic command_layer();
+    model.stage_random(2, 0, 1, 20, 0);
+    model.commit(2, 0, 1, 1, 1);
+    register_word[1] = model.pending_layer_word[0] & LAYER_MASK;
+    register_word[2] = model.pending_layer_tiles[0];
+    run_layers(4000);
+    register_word[5] = (register_word[5] + 1) & 32'h0000_FFFF;
+  endtask
+
+  // every size, read and write, at every offset of the engine at rest
+  task automatic narrow_sweep();
+    logic [31:0] value, data, upper;
+    logic [11:0] address;
+    bit error;
+    int waits, refused;
+    string what;
+    $display("narrow_reads: reads and writes of sizes 0 to 7 at offsets 00 to 1C");
+
+    // A valid layer stays in LAYER and TILES, so that a refused COMMAND write that was taken queues it.
+    register_word = '{ID_WORD, layer_word(3, 0, 1, 1), 32'd2, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
+    ahb_write(ADDRESS_LAYER, register_word[1]);
+    ahb_write(ADDRESS_TILES, register_word[2]);
+    ahb_read(ADDRESS_DONE, value);
+    register_word[5] = value & 32'h0000_FFFF;
+    check_registers("before the sweep");
+
+    // reads
+    for (int size = 0; size < 8; size++)
+      for (int offset = 0; offset < 8; offset++)
+        for (int lane = 0; lane < lane_count(size); lane++) begin
+          address = register_address(offset, lane << size);
+          ahb_transfer(0, address, 32'h0, 3'(size), HTRANS_NONSEQ, value, error, waits);
+          what = $sformatf("read of size %0d at %h", size, address);
+          check_count++;
+          if (size <= 2) begin
+            if (error || waits != 0) fail($sformatf("%s: error %b after %0d wait states, expected OKAY after 0", what, error, waits));
+            else expect_equal(what, value, register_word[offset]);
+          end else if (!error || waits != 1) begin
+            fail($sformatf("%s: error %b after %0d wait states, expected ERROR after 1", what, error, waits));
+          end
+        end
+    check_registers("after the reads");
+
+    // writes
+    refused = 0;
+    for (int size = 0; size < 8; size++)
+      for (int offset = 0; offset < 8; offset++)
+        for (int lane = 0; lane < lane_count(size); lane++) begin
+          address = register_address(offset, lane << size);
+          what = $sformatf("write of size %0d at %h", size, address);
+          if (size == 2 && offset == 3) begin
+            command_layer();
+            check_registers(what);
+            continue;
+          end
+
+          // data that changes every stored bit of LAYER and TILES if it is taken
+          upper = bus_word();
+          data = bus_word();
+          if (size == 2 && offset == 1) data = (upper & ~LAYER_MASK) | layer_word(1 + int'(data[3:0]), data[4], data[5], data[6]);
+          else if (size == 2 && offset == 2) data = {upper[31:16], 16'(1 + data[15:0] % 16'hFFFF)};
+          else if (offset == 1 || offset == 2) data = ~register_word[offset];
+          ahb_transfer(1, address, data, 3'(size), HTRANS_NONSEQ, value, error, waits);
+          check_count++;
+          if (size == 2) begin
+            if (error || waits != 0) fail($sformatf("%s: error %b after %0d wait states, expected OKAY after 0", what, error, waits));
+            if (offset == 1) register_word[1] = data & LAYER_MASK;
+            if (offset == 2) register_word[2] = data & 32'h0000_FFFF;
+          end else begin
+            refused++;
+            if (!error || waits != 1) fail($sformatf("%s: error %b after %0d wait states, expected ERROR after 1", what, error, waits));
+          end
+
+          // a layer queued by mistake shows in STATUS within 16 cycles
+          if (offset == 3) hclk_idle(16);
+          check_registers(what);
+        end
+    $display("narrow_reads: %0d refused writes, %0d weight and %0d activation beats taken in all", refused,
+             weight_beats_taken, activation_beats_taken);
+  endtask
+
+  // STATUS and DONE by bytes and halfwords between two word reads, while layers run
+  task automatic narrow_status_reads();
+    logic [11:0] addresses[3];
+    logic [2:0] sizes[3];
+    logic [31:0] data[3];
+    logic [11:0] base;
+    int size, lane, rounds, reads, changes, done_values;
+    int queued_reads[4];
+    logic [15:0] last_done;
+    $display("narrow_reads: bytes and halfwords of STATUS and DONE while three layers run");
+    for (int layer = 0; layer < 3; layer++) begin
+      model.stage_random(16, 0, 3, 20, 0);
+      model.commit(16, 0, 1, 1, 3);
+    end
+    issue_next();
+    issue_next();
+
+    rounds = 0;
+    reads = 0;
+    changes = 0;
+    done_values = 0;
+    queued_reads = '{0, 0, 0, 0};
+    last_done = 16'hFFFF;
+    while ((model.pending_layer_word.size() > 0 || done_count < commands_issued) && rounds < 400) begin
+      for (int kind = 0; kind < 12; kind++) begin
+        base = kind < 6 ? ADDRESS_STATUS : ADDRESS_DONE;
+        size = kind % 6 < 4 ? 0 : 1;
+        lane = size == 0 ? kind % 6 : 2 * (kind % 6 - 4);
+        addresses = '{base, base + 12'(lane), base};
+        sizes = '{3'd2, 3'(size), 3'd2};
+        ahb_read_sequence(addresses, sizes, data);
+        reads++;
+
+        // The copies change at most once in the three data phases.
+        check_count++;
+        if (data[1] !== data[0] && data[1] !== data[2])
+          fail($sformatf("%s of size %0d at %h: got %h, word reads before and after give %h and %h",
+                         base == ADDRESS_STATUS ? "STATUS" : "DONE", size, addresses[1], data[1], data[0], data[2]));
+        if (data[0] !== data[2]) changes++;
+        if (base == ADDRESS_STATUS && data[1][1] === 1'b1) queued_reads[data[1][3:2]]++;
+        if (base == ADDRESS_DONE && data[1][15:0] !== last_done) begin
+          done_values++;
+          last_done = data[1][15:0];
+        end
+      end
+      read_done();
+      if (model.pending_layer_word.size() > 0 && commands_issued - done_count < 2) issue_next();
+      rounds++;
+    end
+    run_layers(4000);
+    $display("narrow_reads: %0d narrow reads, %0d with a change between the word reads, busy with 1 and 2 queued in %0d and %0d, %0d values of DONE",
+             reads, changes, queued_reads[1], queued_reads[2], done_values);
+
+    // the reads must have seen the layers run
+    check_count++;
+    if (queued_reads[1] == 0 || queued_reads[2] == 0 || done_values < 3)
+      fail($sformatf("narrow reads missed the running layers: busy with 1 and 2 queued in %0d and %0d reads, %0d values of DONE",
+                     queued_reads[1], queued_reads[2], done_values));
+  endtask
+
+  // a byte read as the first transfer after hresetn, at rest and with a layer running
+  task automatic narrow_after_fabric_reset();
+    logic [31:0] value;
+    logic [11:0] addresses[3];
+    logic [2:0] sizes[3];
+    logic [31:0] data[3];
+    bit error;
+    int waits, done_before;
+    $display("narrow_reads: a byte read in the first cycle after hresetn");
+    hclk_drive_point();
+    hresetn = 1'b0;
+    fabric_checks = 0;
+    hclk_idle(2);
+    hresetn = 1'b1;
+    ahb_transfer(0, ADDRESS_ID + 12'd3, 32'h0, 3'd0, HTRANS_NONSEQ, value, error, waits);
+    fabric_checks = 1;
+    check_count++;
+    if (error || waits != 0)
+      fail($sformatf("byte read of ID after hresetn: error %b after %0d wait states, expected OKAY after 0", error, waits));
+    expect_equal("ID by a byte read in the first cycle after hresetn", value, ID_WORD);
+    register_word[1] = 0;
+    register_word[2] = 0;
+    register_word[5] = 32'(16'(done_count));
+    check_registers("after hresetn");
+
+    // one layer running, STATUS by a byte and DONE by a halfword right after the release
+    model.stage_random(16, 0, 6, 20, 0);
+    model.commit(16, 0, 1, 1, 6);
+    issue_next();
+    while (result_beats_taken < 10) clk_cycles(1);
+    hclk_drive_point();
+    read_done();
+    done_before = done_count;
+    hclk_drive_point();
+    fabric_reset_pulse();
+    addresses = '{ADDRESS_STATUS + 12'd1, ADDRESS_DONE + 12'd2, ADDRESS_STATUS};
+    sizes = '{3'd0, 3'd1, 3'd2};
+    ahb_read_sequence(addresses, sizes, data);
+    fabric_checks = 1;
+    expect_equal("STATUS by a byte read in the first cycle after hresetn", data[0], 32'h0000_0006);
+    expect_equal("DONE by a halfword read right behind it", data[1], 32'(16'(done_before)));
+    expect_equal("STATUS by a word read behind them", data[2], 32'h0000_0006);
+    run_layers(4000);
+  endtask
+
+  task automatic test_narrow_reads();
+    narrow_sweep();
+    narrow_status_reads();
+    narrow_after_fabric_reset();
+  endtask
+
   // ------------------------------------------------------------------
   // run
 
@@ -1910,6 +2173,7 @@
       "nan": test_nan();
       "reset_compute": test_reset_compute();
       "reset_fabric": test_reset_fabric();
+      "narrow_reads": test_narrow_reads();
       default: begin
         $display("BENCH FAIL unknown test %s", name);
         $finish;
