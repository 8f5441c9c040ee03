diff --git a/model/pdc_model.py b/model/pdc_model.py
index 8c2dc90..d72bc48 100644
--- a/model/pdc_model.py
+++ b/model/pdc_model.py
@@ -9,6 +9,10 @@ LINE_BYTES = 64
 MAX_LENGTH = 15
 PAGE_LINES = 64
 
+CTRL_ENABLE = 0x1
+CTRL_FLUSH = 0x2
+CTRL_FILL_BLOCK = 0x4
+
 LEGACY_PREFIXES = frozenset([0xF0, 0xF2, 0xF3, 0x2E, 0x36, 0x3E, 0x26, 0x64, 0x65, 0x66, 0x67])
 
 
@@ -333,3 +337,13 @@ def resolve_marks(blocks):
             page_stitched = True
         results.append(BlockMarks(starts, ends, entry, carry_in, carry, page_stitched))
     return results
+
+
+def control_read(written):
+    return written & (CTRL_ENABLE | CTRL_FILL_BLOCK)
+
+
+# control is CTRL as the core sees it when the fill reaches the SRAM port.
+# A blocked fill counts in FILL_DROPS and not in FILLS or PAGE_STITCH.
+def fill_blocked(marks, control):
+    return marks.page_stitched and bool(control & CTRL_FILL_BLOCK)
diff --git a/rtl/argus_pdc.v b/rtl/argus_pdc.v
index d4877d5..b91fe9e 100644
--- a/rtl/argus_pdc.v
+++ b/rtl/argus_pdc.v
@@ -53,6 +53,7 @@ module argus_pdc (
 
   // control and fabric registers
   wire enable;
+  wire fill_block;
   wire flush_start;
 
   // lookup stage
@@ -246,6 +247,7 @@ module argus_pdc (
     .status_held(hold),
     .status_empty(pipeline_empty),
     .enable(enable),
+    .fill_block(fill_block),
     .flush_start(flush_start)
   );
 
@@ -597,6 +599,7 @@ module argus_pdc (
     .rst_n(core_reset_n),
     .scan_en(scan_en),
     .enable(enable),
+    .fill_block(fill_block),
     .flush_start(flush_start),
     .insert(fill_insert),
     .stage(fill_stage),
diff --git a/rtl/pdc_fill.v b/rtl/pdc_fill.v
index d388c2e..6f52b11 100644
--- a/rtl/pdc_fill.v
+++ b/rtl/pdc_fill.v
@@ -3,6 +3,7 @@ module pdc_fill (
   input              rst_n,
   input              scan_en,
   input              enable,
+  input              fill_block,
   input              flush_start,
 
   input              insert,
@@ -116,13 +117,15 @@ module pdc_fill (
   wire insert_take = insert & ~insert_drop;
 
   // head of the entries
-  // CTRL.enable is looked at only where the fill meets the SRAM port.
+  // CTRL.enable and the fill block are looked at only where the fill meets
+  // the SRAM port, where the page-stitch bit is final.
   wire head_ready = entry_valid[read_pointer] & ~entry_wait[read_pointer];
   wire head_drop = head_ready & entry_no_fill[read_pointer];
   wire register_free = ~register_valid | fill_grant;
   wire head_load = head_ready & ~head_drop & register_free & ~flush_start;
+  wire register_blocked = register_page_stitch & fill_block;
   (* keep *)
-  wire register_drop = register_valid & (register_no_fill | ~enable);
+  wire register_drop = register_valid & (register_no_fill | ~enable | register_blocked);
 
   wire [37:6] head_addr = entry_addr[32*read_pointer +: 32];
   wire [1:0]  head_mode = entry_mode[2*read_pointer +: 2];
@@ -249,7 +252,7 @@ module pdc_fill (
     end
   end
 
-  assign fill_valid = register_valid & ~register_no_fill & ~touched & ~read_pending;
+  assign fill_valid = register_valid & ~register_no_fill & ~register_blocked & ~touched & ~read_pending;
   assign fill_empty = ~entry_valid[0] & ~entry_valid[1] & ~register_valid;
   assign event_fill = fill_grant;
   assign event_page_stitch = fill_grant & register_page_stitch;
diff --git a/rtl/pdc_regs.v b/rtl/pdc_regs.v
index 0f6e87b..4d5d812 100644
--- a/rtl/pdc_regs.v
+++ b/rtl/pdc_regs.v
@@ -33,6 +33,7 @@ module pdc_regs (
   input             status_empty,
 
   output            enable,
+  output            fill_block,
   output            flush_start
 );
 
@@ -132,18 +133,20 @@ module pdc_regs (
   wire [3:0] counter_index = ahb_haddr[5:2] - 4'd4;
 
   reg        control_enable;
+  reg        control_fill_block;
   reg        write_pending;
   reg        error_first;
 
   wire control_write = write_pending;
   wire flush_write = control_write & ahb_hwdata[1];
   wire enable_next = control_write ? ahb_hwdata[0] : control_enable;
+  wire fill_block_next = control_write ? ahb_hwdata[2] : control_fill_block;
 
   reg [31:0] read_value;
 
   always @(*) begin
     if (is_control)
-      read_value = {31'd0, enable_next};
+      read_value = {29'd0, fill_block_next, 1'b0, enable_next};
     else if (is_status)
       read_value = {29'd0, status};
     else if (is_identity)
@@ -190,11 +193,13 @@ module pdc_regs (
   always @(posedge clk_fabric) begin
     if (!rst_fabric_n) begin
       control_enable <= 1'b1;
+      control_fill_block <= 1'b0;
       flush_request <= 1'b0;
       flush_again <= 1'b0;
     end
     else begin
       control_enable <= enable_next;
+      control_fill_block <= fill_block_next;
       if (flush_request & flush_acknowledge)
         flush_request <= 1'b0;
       else if ((flush_write | flush_again) & ~flush_acknowledge)
@@ -207,5 +212,6 @@ module pdc_regs (
   end
 
   assign enable = control_enable;
+  assign fill_block = control_fill_block;
 
 endmodule
diff --git a/tb/argus_pdc_tb.sv b/tb/argus_pdc_tb.sv
index a5930f0..e62a84e 100644
--- a/tb/argus_pdc_tb.sv
+++ b/tb/argus_pdc_tb.sv
@@ -1009,12 +1009,17 @@ module argus_pdc_tb;
     else check_read_value(address, data, transfer_start[0]);
   endtask
 
+  // CTRL keeps enable and the fill block, and the flush bit reads 0
+  function automatic logic [31:0] control_value(input logic [31:0] written);
+    return {29'd0, written[2], 1'b0, written[0]};
+  endfunction
+
   task automatic write_register(input logic [11:0] address, input logic [31:0] value);
     logic [31:0] data;
     bit error;
     ahb_access(1, address, 3'b010, value, data, error);
     if (error) report($sformatf("write of %h to %h answered ERROR", value, address));
-    else if (address == CTRL) ctrl_expected = {31'd0, value[0]};
+    else if (address == CTRL) ctrl_expected = control_value(value);
   endtask
 
   task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
@@ -1093,22 +1098,22 @@ module argus_pdc_tb;
     if (error != refused(address, size, transfer_start[0])) begin
       report($sformatf("%s of %h with hsize %0d answered %s", write ? "write" : "read", address, size, error ? "ERROR" : "OKAY"));
     end else if (!error) begin
-      if (write && address == CTRL) ctrl_expected = {31'd0, value[0]};
+      if (write && address == CTRL) ctrl_expected = control_value(value);
       if (!write) check_read_value(address, data, transfer_start[0]);
     end
   endtask
 
   // fabric reset under traffic
-  task automatic fabric_reset_pulse();
+  task automatic fabric_reset_pulse(input logic [31:0] control);
     logic [31:0] data;
     bit error;
     int length;
     int start;
     int waits;
     while (rst_core_n !== 1'b1) @(fabric_drive);
-    ahb_access(1, CTRL, 3'b010, 32'h0, data, error);
+    ahb_access(1, CTRL, 3'b010, control, data, error);
     if (error != refused(CTRL, 3'b010, transfer_start[0])) report("CTRL write before a fabric reset: wrong response");
-    if (!error) ctrl_expected = 32'h0;
+    if (!error) ctrl_expected = control_value(control);
     ahb_acquire();
     @(fabric_drive);
     rst_fabric_n = 0;
@@ -1158,7 +1163,7 @@ module argus_pdc_tb;
 
   task automatic background();
     while (!traffic_done) begin
-      if (fabric_reset_requests > fabric_resets_done) fabric_reset_pulse();
+      if (fabric_reset_requests > fabric_resets_done) fabric_reset_pulse(32'h0);
       else if (ahb_background && random_below(100) < 40) random_access();
       else @(fabric_drive);
     end
@@ -2405,7 +2410,7 @@ module argus_pdc_tb;
 
     // control bits
     write_register(CTRL, 32'hFFFF_FFFC);
-    expect_read(CTRL, 32'h0, "CTRL unused bits");
+    expect_read(CTRL, 32'h4, "CTRL unused bits and the fill block");
     write_register(CTRL, 32'hFFFF_FFF9);
     expect_read(CTRL, 32'h1, "CTRL unused bits");
     ahb_acquire();
@@ -2597,6 +2602,356 @@ module argus_pdc_tb;
     drain();
   endtask
 
+  // the last line of a page, in set 3F, 7F, BF or FF
+  function automatic logic [31:0] page_end_line(input int group);
+    return {random_word()[31:8], 2'(group), 6'h3F};
+  endfunction
+
+  // a crossing from line into line + 1, a page stitch when line ends its page
+  task automatic stitch_pair(input logic [31:0] line, input logic [1:0] mode, output block_t first, output block_t second);
+    int cross_at;
+    cross_at = 50 + random_below(14);
+    crossing_pair(line, mode, random_below(cross_at + 1), cross_at, 65 - cross_at + random_below(cross_at - 49), first, second);
+    second.page_cross = line[5:0] == 6'h3F;
+    second.flags[1] = line[5:0] == 6'h3F;
+  endtask
+
+  // Look-ahead: both fetch returns wait until the second lookup is accepted and then come on consecutive edges, so
+  // the next line is queued before the crossing start reaches the hold point. Late: the second return waits until
+  // the window with the crossing start is held.
+  task automatic send_pair(input block_t first, input block_t second, input bit late, input string what);
+    logic [31:0] waits_before;
+    logic [31:0] waits_after;
+    int serial;
+    read_register(STITCH_WAITS, waits_before);
+    serial = issued.size();
+    return_hold = late ? serial + 1 : serial;
+    send_lookup(first);
+    send_lookup(second);
+    if (late) begin
+      while (issued[serial].delivered_first == 0) @(core_drive);
+      repeat (6) @(core_drive);
+    end
+    @(core_sample);
+    return_hold = -1;
+    drain();
+    repeat (8) @(core_drive);
+    read_register(STITCH_WAITS, waits_after);
+    if (late && waits_after == waits_before) report($sformatf("%s: the window with the crossing start was not held", what));
+    if (!late && waits_after != waits_before)
+      report($sformatf("%s: STITCH_WAITS grew by %0d with the next line queued", what, waits_after - waits_before));
+  endtask
+
+  // both blocks of a pair looked up again, with HITS read after each lookup
+  task automatic pair_hits(input block_t first, input block_t second, output bit first_hit, output bit second_hit);
+    logic [31:0] hits [3];
+    read_register(HITS, hits[0]);
+    send_lookup(first);
+    repeat (12) @(core_drive);
+    read_register(HITS, hits[1]);
+    send_lookup(second);
+    drain();
+    repeat (8) @(core_drive);
+    read_register(HITS, hits[2]);
+    first_hit = hits[1] != hits[0];
+    second_hit = hits[2] != hits[1];
+  endtask
+
+  function automatic string hit_text(input bit hit);
+    if (hit) return "hit";
+    return "missed";
+  endfunction
+
+  task automatic expect_pair(input block_t first, input block_t second, input bit first_hit, input bit second_hit, input string what);
+    bit hits [2];
+    pair_hits(first, second, hits[0], hits[1]);
+    if (hits[0] != first_hit || hits[1] != second_hit)
+      report($sformatf("%s: lines %h and %h %s and %s, expected %s and %s", what, first.line, second.line,
+                       hit_text(hits[0]), hit_text(hits[1]), hit_text(first_hit), hit_text(second_hit)));
+  endtask
+
+  task automatic expect_fills(input logic [31:0] earlier [16], input int fills, input int drops, input int stitched, input string what);
+    logic [31:0] later [16];
+    wait_empty(what);
+    read_counters(later);
+    if (later[7] - earlier[7] != fills || later[8] - earlier[8] != drops || later[11] - earlier[11] != stitched)
+      report($sformatf("%s: FILLS, FILL_DROPS and PAGE_STITCH grew by %0d, %0d and %0d, expected %0d, %0d and %0d", what,
+                       later[7] - earlier[7], later[8] - earlier[8], later[11] - earlier[11], fills, drops, stitched));
+  endtask
+
+  // Six page stitches back to back, with a CTRL write in their midst. Fills are written in lookup order, so the
+  // blocks that were filled and those that were dropped form two runs, and every block looked up from the edge at
+  // which the core sees the write on follows the new value.
+  task automatic fill_block_midway(input logic [31:0] old_control, input logic [31:0] new_control, input string what);
+    logic [31:0] earlier [16];
+    logic [31:0] later [16];
+    block_t first [6];
+    block_t second [6];
+    bit hit [12];
+    int serial;
+    int change_edge;
+    int filled;
+    int hits;
+    int runs;
+    write_register(CTRL, old_control | 32'h2);
+    wait_walk_done();
+    for (int i = 0; i < 6; i++) stitch_pair(page_end_line(i % 4), random_below(4), first[i], second[i]);
+    read_counters(earlier);
+    serial = issued.size();
+    change_edge = 0;
+    fork
+      for (int i = 0; i < 6; i++) begin
+        send_lookup(first[i]);
+        send_lookup(second[i]);
+      end
+      begin
+        while (issued.size() < serial + 6) @(core_drive);
+        write_register(CTRL, new_control);
+        change_edge = transfer_end[0] + 1;
+      end
+    join
+    drain();
+    wait_empty(what);
+    read_counters(later);
+    filled = later[7] - earlier[7];
+    if (filled + later[8] - earlier[8] != 12 || later[11] - earlier[11] != filled)
+      report($sformatf("%s: FILLS, FILL_DROPS and PAGE_STITCH grew by %0d, %0d and %0d for 12 page-stitched blocks", what,
+                       filled, later[8] - earlier[8], later[11] - earlier[11]));
+    for (int i = 0; i < 6; i++) pair_hits(first[i], second[i], hit[2 * i], hit[2 * i + 1]);
+    hits = 0;
+    runs = 1;
+    for (int j = 0; j < 12; j++) begin
+      hits += hit[j];
+      if (j > 0 && hit[j] != hit[j - 1]) runs++;
+      if (issued[serial + j].lookup_edge >= change_edge && hit[j] == new_control[2])
+        report($sformatf("%s: block %0d, looked up at edge %0d, %s when looked up again, the core sees the write from edge %0d", what,
+                         j, issued[serial + j].lookup_edge, hit_text(hit[j]), change_edge));
+    end
+    if (runs > 2 || (runs == 2 && hit[0] == old_control[2]) || hits != filled)
+      report($sformatf("%s: blocks filled in lookup order %p, FILLS grew by %0d", what, hit, filled));
+    if (runs != 2) report($sformatf("bench fault: %s: the write came before or after every fill", what));
+    $display("note: %s: %0d of 12 blocks filled, the core sees the write from edge %0d, lookups at edges %0d to %0d", what, hits,
+             change_edge, issued[serial].lookup_edge, issued[serial + 11].lookup_edge);
+  endtask
+
+  // A page stitch whose fills reach the fill register while snoops hold the SRAM port, with the bit set before the
+  // port is free again: both fills are dropped, although they left the merge stage before the core saw the write.
+  task automatic fill_block_behind_snoops();
+    logic [31:0] earlier [16];
+    block_t first;
+    block_t second;
+    int serial;
+    int change_edge;
+    write_register(CTRL, 32'h1);
+    stitch_pair(page_end_line(random_below(4)), random_below(4), first, second);
+    read_counters(earlier);
+    serial = issued.size();
+    return_hold = serial;
+    send_lookup(first);
+    send_lookup(second);
+    repeat (4) @(core_drive);
+    snoop_storm = 1;
+    repeat (2) @(core_drive);
+    return_hold = -1;
+    while (issued[serial + 1].delivered_first == 0) @(core_drive);
+    repeat (4) @(core_drive);
+    write_register(CTRL, 32'h5);
+    change_edge = transfer_end[0] + 1;
+    repeat (4) @(core_drive);
+    snoop_storm = 0;
+    drain();
+    if (issued[serial].delivered_first + 4 > change_edge)
+      report($sformatf("bench fault: fill block behind snoops, window 0 of the first block left at edge %0d and the core sees the write from %0d",
+                       issued[serial].delivered_first, change_edge));
+    expect_fills(earlier, 0, 2, 0, "page stitch waiting behind snoops when the fill block is set");
+    write_register(CTRL, 32'h1);
+  endtask
+
+  // the fill block, CTRL bit 2
+  task automatic run_fill_block();
+    logic [31:0] earlier [16];
+    logic [31:0] later [16];
+    logic [31:0] data;
+    logic [31:0] line;
+    bit error;
+    block_t first [8];
+    block_t second [8];
+    block_t others [5];
+    int serial;
+
+    write_register(CTRL, 32'h3);
+    wait_walk_done();
+
+    // the bit written and read back, also right after its write
+    write_register(CTRL, 32'h5);
+    expect_read(CTRL, 32'h5, "fill block set");
+    ahb_acquire();
+    for (int i = 0; i < 6; i++) begin
+      transfer_write[i] = !i[0];
+      transfer_address[i] = CTRL;
+      transfer_size[i] = 3'b010;
+    end
+    transfer_wdata[0] = 32'h1;
+    transfer_wdata[2] = 32'hFFFF_FFFC;
+    transfer_wdata[4] = 32'h5;
+    ahb_run(6);
+    ahb_busy = 0;
+    if (transfer_error[1] || transfer_rdata[1] !== 32'h1) report($sformatf("CTRL read right after a write of 1 gave %h", transfer_rdata[1]));
+    if (transfer_error[3] || transfer_rdata[3] !== 32'h4) report($sformatf("CTRL read right after a write of FFFFFFFC gave %h", transfer_rdata[3]));
+    if (transfer_error[5] || transfer_rdata[5] !== 32'h5) report($sformatf("CTRL read right after a write of 5 gave %h", transfer_rdata[5]));
+    write_register(CTRL, 32'h1);
+    expect_read(CTRL, 32'h1, "fill block clear");
+
+    // bit clear: page stitches resolved by look-ahead and by a late line are filled
+    @(core_drive);
+    for (int i = 0; i < 4; i++) stitch_pair(page_end_line(i), random_below(4), first[i], second[i]);
+    stitch_pair(fresh_line(16 + random_below(16)), random_below(4), first[4], second[4]);
+    read_counters(earlier);
+    send_pair(first[0], second[0], 0, "look-ahead, fill block clear");
+    send_pair(first[1], second[1], 1, "late line, fill block clear");
+    expect_fills(earlier, 4, 0, 4, "page stitches, fill block clear");
+    expect_pair(first[0], second[0], 1, 1, "look-ahead, fill block clear");
+    expect_pair(first[1], second[1], 1, 1, "late line, fill block clear");
+
+    // bit set: blocks cached before still hit, and new page stitches are dropped on both sides of the page end
+    write_register(CTRL, 32'h5);
+    expect_pair(first[0], second[0], 1, 1, "cached before the fill block was set");
+    read_counters(earlier);
+    send_pair(first[2], second[2], 0, "look-ahead, fill block set");
+    send_pair(first[3], second[3], 1, "late line, fill block set");
+    expect_fills(earlier, 0, 4, 0, "page stitches, fill block set");
+    read_counters(earlier);
+    expect_pair(first[2], second[2], 0, 0, "look-ahead, fill block set");
+    expect_pair(first[3], second[3], 0, 0, "late line, fill block set");
+    expect_fills(earlier, 0, 4, 0, "page stitches looked up again, fill block set");
+
+    // bit set: a crossing inside a page, a page end before a redirect, before lk_end and with no crossing are filled
+    read_counters(earlier);
+    send_pair(first[4], second[4], 0, "crossing inside a page, fill block set");
+    others[0] = nop_block(page_end_line(0), 2'b10, random_below(48), 0, 0, 62, 0);
+    others[1] = nop_block(fresh_line(208 + random_below(16)), 2'b10, random_below(64), 0, 0, -1, 0);
+    send_lookup(others[0]);
+    send_lookup(others[1]);
+    drain();
+    line = page_end_line(1);
+    others[2] = nop_block(line, 2'b01, random_below(64), 0, 0, -1, 0);
+    others[3] = nop_block(line + 1, 2'b01, 0, 1, 0, -1, 0);
+    others[3].page_cross = 1;
+    others[3].flags[1] = 1;
+    send_pair(others[2], others[3], 0, "instruction ending at byte 63 of a page, fill block set");
+    others[4] = nop_block(page_end_line(2), 2'b00, random_below(48), 0, 0, 62, 0);
+    probe(others[4], 0);
+    expect_fills(earlier, 7, 0, 0, "no page stitch, fill block set");
+    expect_pair(first[4], second[4], 1, 1, "crossing inside a page, fill block set");
+    expect_pair(others[2], others[3], 1, 1, "instruction ending at byte 63 of a page, fill block set");
+    expect_pair(others[0], others[1], 1, 1, "page end before a redirect, fill block set");
+    read_counters(earlier);
+    probe(others[4], 0);
+    read_counters(later);
+    if (later[5] - earlier[5] != 1) report("page end before lk_end, fill block set: the block was not filled");
+
+    // the bit written in mid-traffic, either way
+    fill_block_midway(32'h1, 32'h5, "fill block set in mid-traffic");
+    fill_block_midway(32'h5, 32'h1, "fill block cleared in mid-traffic");
+    fill_block_behind_snoops();
+
+    // A flush written with the bit removes the page stitches cached before it, and those in flight are not filled
+    // after it.
+    write_register(CTRL, 32'h3);
+    wait_walk_done();
+    for (int i = 0; i < 4; i++) stitch_pair(page_end_line(i), random_below(4), first[i], second[i]);
+    stitch_pair(fresh_line(16 + random_below(16)), random_below(4), first[4], second[4]);
+    read_counters(earlier);
+    send_pair(first[0], second[0], 0, "page stitch before a flush");
+    send_pair(first[1], second[1], 1, "page stitch before a flush");
+    send_pair(first[4], second[4], 0, "crossing inside a page before a flush");
+    expect_fills(earlier, 6, 0, 4, "fills before a flush with the fill block");
+    serial = issued.size();
+    fork
+      for (int i = 2; i < 4; i++) begin
+        send_lookup(first[i]);
+        send_lookup(second[i]);
+      end
+      begin
+        while (issued.size() < serial + 2) @(core_drive);
+        write_register(CTRL, 32'h7);
+      end
+    join
+    drain();
+    wait_walk_done();
+    expect_read(CTRL, 32'h5, "CTRL after a flush with the fill block");
+    read_counters(earlier);
+    for (int i = 0; i < 5; i++) expect_pair(first[i], second[i], 0, 0, $sformatf("pair %0d after a flush with the fill block", i));
+    expect_fills(earlier, 2, 8, 0, "lookups after a flush with the fill block");
+    expect_pair(first[4], second[4], 1, 1, "crossing inside a page after a flush with the fill block");
+
+    // A core reset keeps the bit. A CTRL read and a page stitch come in the first cycle after it, and the stitch
+    // misses during the walk. One after the walk is dropped.
+    stitch_pair(page_end_line(0), random_below(4), first[5], second[5]);
+    stitch_pair(page_end_line(1), random_below(4), first[6], second[6]);
+    stitch_pair(fresh_line(16 + random_below(16)), random_below(4), first[7], second[7]);
+    lookup_idle();
+    @(fabric_drive);
+    rst_core_n = 0;
+    repeat (4) @(core_drive);
+    ahb_access(1, CTRL, 3'b010, 32'h1, data, error);
+    if (!error) report("CTRL write in core reset answered OKAY");
+    repeat (2) @(fabric_drive);
+    rst_core_n = 1;
+    lookup_offer = first[5];
+    lk_valid = 1;
+    lk_addr = first[5].line;
+    lk_offset = first[5].offset;
+    lk_mode = first[5].mode;
+    lk_seq = first[5].seq;
+    lookup_taken = 0;
+    ahb_acquire();
+    transfer_write[0] = 0;
+    transfer_address[0] = CTRL;
+    transfer_size[0] = 3'b010;
+    ahb_present(0, 1);
+    fork
+      begin
+        do @(core_drive); while (!lookup_taken);
+        lookup_idle();
+        send_lookup(second[5]);
+      end
+      begin
+        @(fabric_sample);
+        @(fabric_drive);
+        ahb_present(1, 0);
+        @(fabric_sample);
+        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) report("CTRL read in the first fabric cycle after a core reset was not answered OKAY");
+        else if (ahb_hrdata !== 32'h5) report($sformatf("CTRL read in the first fabric cycle after a core reset gave %h, expected 5", ahb_hrdata));
+        ahb_busy = 0;
+      end
+    join
+    drain();
+    wait_walk_done();
+    foreach (earlier[i]) earlier[i] = 0;
+    send_pair(first[6], second[6], 0, "page stitch after a core reset");
+    send_pair(first[7], second[7], 0, "crossing inside a page after a core reset");
+    expect_fills(earlier, 2, 4, 0, "lookups after a core reset with the fill block");
+    expect_pair(first[6], second[6], 0, 0, "page stitch after a core reset");
+    expect_pair(first[7], second[7], 1, 1, "crossing inside a page after a core reset");
+
+    // A fabric reset clears the bit, and a page stitch looked up during it is filled.
+    stitch_pair(page_end_line(2), random_below(4), first[5], second[5]);
+    read_counters(earlier);
+    fork
+      fabric_reset_pulse(32'h5);
+      begin
+        while (rst_fabric_n !== 1'b0) @(core_drive);
+        repeat (2) @(core_drive);
+        send_lookup(first[5]);
+        send_lookup(second[5]);
+      end
+    join
+    drain();
+    expect_fills(earlier, 2, 0, 2, "page stitch looked up in a fabric reset");
+    expect_pair(first[5], second[5], 1, 1, "page stitch looked up in a fabric reset");
+  endtask
+
   // a snoop at each distance behind a line, then the line with new bytes
   task automatic run_snoop_races();
     logic [31:0] line;
@@ -2799,7 +3154,7 @@ module argus_pdc_tb;
     // fabric reset with traffic running
     fork
       for (int i = 0; i < 6; i++) send_lookup(nop_block(fresh_line(40 + i), random_below(4), random_below(64), 0, 0, -1, 0));
-      fabric_reset_pulse();
+      fabric_reset_pulse(32'h0);
     join
     drain();
   endtask
@@ -2921,7 +3276,10 @@ module argus_pdc_tb;
     case (test_name)
       "latency": run_latency();
       "fills": run_fills();
-      "ahb": run_ahb();
+      "ahb": begin
+        run_ahb();
+        run_fill_block();
+      end
       default: begin
         wait_walk_done();
         run_records(case_name, 0);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index c2e77ca..abae6f4 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -158,4 +158,9 @@ refill_into_victim           fills        The testbench expects the refill after
                                           replace the victim. The victim's block still hits.
 refuted_predecessor_trusted  latency      The second of two sequential hits refuted by their carry leaves a window six
                                           edges after its bound.
+fill_block_every_fill        ahb          Blocks that are no page stitch, looked up with the fill block set, are not
+                                          filled.
+fill_block_no_reset          ahb          CTRL reads 5 in the first fabric cycle after a fabric reset.
+fill_block_at_load           ahb          The fill block acts with the value that the core saw when the fill entered the
+                                          fill register.
 ============================ ============ =================================================================================
diff --git a/tests/cases/bench/fill_block_at_load.patch b/tests/cases/bench/fill_block_at_load.patch
new file mode 100644
index 0000000..c81478e
--- /dev/null
+++ b/tests/cases/bench/fill_block_at_load.patch
@@ -0,0 +1,21 @@
+the fill block acts with the value that the core saw when the fill entered the fill register
+--- a/rtl/pdc_fill.v
++++ b/rtl/pdc_fill.v
+@@ -123,7 +123,8 @@
+   wire head_drop = head_ready & entry_no_fill[read_pointer];
+   wire register_free = ~register_valid | fill_grant;
+   wire head_load = head_ready & ~head_drop & register_free & ~flush_start;
+-  wire register_blocked = register_page_stitch & fill_block;
++  reg  register_fill_block;
++  wire register_blocked = register_page_stitch & register_fill_block;
+   wire register_drop = register_valid & (register_no_fill | ~enable | register_blocked);
+ 
+   wire [37:6] head_addr = entry_addr[32*read_pointer +: 32];
+@@ -183,6 +184,7 @@
+     if (resolve & waiting & resolve_page_stitch)
+       entry_page_stitch[waiting_slot] <= 1'b1;
+     if (head_load) begin
++      register_fill_block <= fill_block;
+       register_no_fill <= compared[read_pointer];
+       register_page_stitch <= entry_page_stitch[read_pointer];
+     end
diff --git a/tests/cases/bench/fill_block_every_fill.patch b/tests/cases/bench/fill_block_every_fill.patch
new file mode 100644
index 0000000..32666a2
--- /dev/null
+++ b/tests/cases/bench/fill_block_every_fill.patch
@@ -0,0 +1,12 @@
+the fill block drops every fill, not only those of page-stitched blocks
+--- a/rtl/pdc_fill.v
++++ b/rtl/pdc_fill.v
+@@ -123,7 +123,7 @@
+   wire head_drop = head_ready & entry_no_fill[read_pointer];
+   wire register_free = ~register_valid | fill_grant;
+   wire head_load = head_ready & ~head_drop & register_free & ~flush_start;
+-  wire register_blocked = register_page_stitch & fill_block;
++  wire register_blocked = fill_block;
+   wire register_drop = register_valid & (register_no_fill | ~enable | register_blocked);
+ 
+   wire [37:6] head_addr = entry_addr[32*read_pointer +: 32];
diff --git a/tests/cases/bench/fill_block_no_reset.patch b/tests/cases/bench/fill_block_no_reset.patch
new file mode 100644
index 0000000..41e5ef2
--- /dev/null
+++ b/tests/cases/bench/fill_block_no_reset.patch
@@ -0,0 +1,11 @@
+a fabric reset leaves the fill block as it was
+--- a/rtl/pdc_regs.v
++++ b/rtl/pdc_regs.v
+@@ -193,7 +193,6 @@
+   always @(posedge clk_fabric) begin
+     if (!rst_fabric_n) begin
+       control_enable <= 1'b1;
+-      control_fill_block <= 1'b0;
+       flush_request <= 1'b0;
+       flush_again <= 1'b0;
+     end
