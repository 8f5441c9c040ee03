diff --git a/model/gen_cases.py b/model/gen_cases.py
index a8437d4..f0d7d99 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -734,7 +734,29 @@ class Case:
     def finish(self):
         self.records[-1].lk_end = True
         self.validate()
-        self.marks = model.resolve_marks([record.block() for record in self.records])
+        blocks = [record.block() for record in self.records]
+        self.marks = model.resolve_marks(blocks)
+        self.windows = model.port_windows(blocks, self.marks)
+        self.check_windows(model.port_windows(blocks, self.marks, "A0"))
+
+    # B0 sends the marks of A0, each once, and a second send holds the crossing start alone. Every page-end
+    # window is taken as sent twice, the form that differs from A0.
+    def check_windows(self, reference):
+        position = 0
+        for index in range(len(self.records)):
+            count = 3 if position + 2 < len(self.windows) and self.windows[position + 2].second_send else 2
+            sent = {}
+            for window in self.windows[position:position + count]:
+                starts, ends = sent.get(window.address, (0, 0))
+                if starts & window.starts or ends & window.ends:
+                    raise AssertionError("%s: record %d sends a mark twice" % (self.name, index))
+                sent[window.address] = (starts | window.starts, ends | window.ends)
+                if window.second_send and (bin(window.starts).count("1") != 1 or window.ends):
+                    raise AssertionError("%s: record %d has a second send with other marks" % (self.name, index))
+            expected = {window.address: (window.starts, window.ends) for window in reference[2 * index:2 * index + 2]}
+            if sent != expected:
+                raise AssertionError("%s: record %d sends other marks in B0" % (self.name, index))
+            position += count
 
     def validate(self):
         for index, record in enumerate(self.records):
@@ -774,6 +796,7 @@ class Case:
             "crossings": sum(1 for mark in marks if mark.carry_out > 0),
             "page_cross": sum(1 for record in records if record.page_cross),
             "page_stitched": sum(1 for mark in marks if mark.page_stitched),
+            "page_end_crossings": sum(1 for window in self.windows if window.second_send),
             "lk_end": sum(1 for record in records if record.lk_end),
             "snoop_before": sum(1 for record in records if record.snoop_before is not None),
             "snoop_stalled": sum(1 for record in records if record.snoop_stalled is not None),
diff --git a/model/pdc_model.py b/model/pdc_model.py
index d72bc48..ce15b8a 100644
--- a/model/pdc_model.py
+++ b/model/pdc_model.py
@@ -279,6 +279,10 @@ def first_line_of_page(line):
     return line % PAGE_LINES == 0
 
 
+def last_line_of_page(line):
+    return line % PAGE_LINES == PAGE_LINES - 1
+
+
 def starts_stream(blocks, index):
     block = blocks[index]
     return index == 0 or block.core_reset or not block.sequential
@@ -347,3 +351,37 @@ def control_read(written):
 # A blocked fill counts in FILL_DROPS and not in FILLS or PAGE_STITCH.
 def fill_blocked(marks, control):
     return marks.page_stitched and bool(control & CTRL_FILL_BLOCK)
+
+
+@dataclass
+class Window:
+    address: int
+    mode: int
+    data: bytes
+    starts: int
+    ends: int
+    second_send: bool = False
+
+
+WINDOW_BYTES = 32
+WINDOW_MASK = (1 << WINDOW_BYTES) - 1
+
+
+# In B0 a kept crossing start in the last line of a page is taken out of
+# window 1 and sent alone in a copy of that window, after it. That is the form
+# of a window that reached the hold point before its next line was queued. A
+# window whose next line was queued is sent as in A0.
+def port_windows(blocks, results, stepping="B0"):
+    windows = []
+    for block, marks in zip(blocks, results):
+        base = block.line * LINE_BYTES
+        for half in (0, 1):
+            shift = WINDOW_BYTES * half
+            windows.append(Window(base + shift, block.mode, bytes(block.data[shift:shift + WINDOW_BYTES]),
+                                  (marks.starts >> shift) & WINDOW_MASK, (marks.ends >> shift) & WINDOW_MASK))
+        if stepping == "B0" and marks.carry_out > 0 and last_line_of_page(block.line):
+            crossing = 1 << (marks.starts.bit_length() - 1 - WINDOW_BYTES)
+            first_send = windows[-1]
+            first_send.starts &= ~crossing
+            windows.append(Window(first_send.address, block.mode, first_send.data, crossing, 0, True))
+    return windows
diff --git a/rtl/argus_pdc.v b/rtl/argus_pdc.v
index b91fe9e..bc954a5 100644
--- a/rtl/argus_pdc.v
+++ b/rtl/argus_pdc.v
@@ -169,6 +169,7 @@ module argus_pdc (
   wire         output_ready;
   wire         output_released;
   wire         output_empty;
+  wire         first_send;
   wire         hold;
   wire         event_refuted;
   wire         event_stitch_wait;
@@ -206,6 +207,10 @@ module argus_pdc (
 
   wire pipeline_empty = (accept_block == release_block) & output_empty & fill_empty;
 
+  // A cycle in which the first of two sends is on the port is a window, not a
+  // stitch wait.
+  wire stitch_wait = event_stitch_wait & ~first_send;
+
   // core reset
   // The pin's reset is registered once, so that it has a whole cycle to reach
   // the core logic. The ready, valid and snoop registers at the ports take
@@ -241,10 +246,10 @@ module argus_pdc (
     .event_parity(event_parity),
     .event_page_stitch(event_page_stitch),
     .event_window(event_window),
-    .event_stitch_wait(event_stitch_wait),
+    .event_stitch_wait(stitch_wait),
     .event_refuted(event_refuted),
     .status_walk(walk_active),
-    .status_held(hold),
+    .status_held(stitch_wait),
     .status_empty(pipeline_empty),
     .enable(enable),
     .fill_block(fill_block),
@@ -584,6 +589,7 @@ module argus_pdc (
     .output_ready(output_ready),
     .output_released(output_released),
     .output_empty(output_empty),
+    .first_send(first_send),
     .dc_valid(dc_valid),
     .dc_ready(dc_ready),
     .dc_bytes(dc_bytes),
diff --git a/rtl/pdc_output.v b/rtl/pdc_output.v
index af20605..29d439d 100644
--- a/rtl/pdc_output.v
+++ b/rtl/pdc_output.v
@@ -17,12 +17,13 @@ module pdc_output (
   output             output_ready,
   output             output_released,
   output             output_empty,
+  output             first_send,
 
   output             dc_valid,
   input              dc_ready,
   output reg [255:0] dc_bytes,
-  output reg [31:0]  dc_start,
-  output reg [31:0]  dc_end,
+  output     [31:0]  dc_start,
+  output     [31:0]  dc_end,
   output reg [37:0]  dc_addr,
   output reg [1:0]   dc_mode,
   output             event_window
@@ -30,10 +31,14 @@ module pdc_output (
 
   reg out_valid;
   reg out_held;
+  reg out_sent;
+  reg out_cleared;
   reg skid_valid;
   reg skid_held;
 
   reg [4:0]   out_cross;
+  reg [31:0]  out_start;
+  reg [31:0]  out_end;
   reg [255:0] skid_bytes;
   reg [31:0]  skid_start;
   reg [31:0]  skid_end;
@@ -41,10 +46,6 @@ module pdc_output (
   reg [1:0]   skid_mode;
   reg [4:0]   skid_cross;
 
-  wire take = ~out_valid | (~out_held & dc_ready);
-  wire skid_next = ~take & (skid_valid | merge_valid);
-  wire release_apply = out_valid & out_held & release_valid;
-
   // The logic behind the port leaves reset one edge after the pin, so the
   // valid is closed by a register of the pin's own reset.
   reg port_open;
@@ -54,16 +55,48 @@ module pdc_output (
     port_open <= port_rst_n;
   end
 
-  assign dc_valid = out_valid & ~out_held & port_open;
+  // early release
+  // A held window in the last line of a page is offered at once, its
+  // crossing start masked at the port: the first send. Once it is taken,
+  // out_sent is set and the window stays held until the release, which
+  // clears out_held as in A0. With release_clear low the window is offered
+  // again with the crossing start alone and no end mark: the second send.
+  // With release_clear high (a redirect or a stream end) nothing is left to
+  // send, and the window leaves without being offered (out_cleared). A
+  // release that is due when the first send is taken follows it without a
+  // gap; one that comes while the first send waits at the port waits for it.
+  //
+  // The output registers, the start register's release and the mark select
+  // of the level below are kept as they are, so that the ECO adds the early
+  // release beside them: the marks are masked between the start and end
+  // registers and the port. The start register applies the release of the
+  // level below also while a first send waits; that changes no mark that
+  // the port shows, since the first send masks the crossing start and the
+  // start register keeps it only with release_clear low.
+  wire page_end = &dc_addr[11:6];
+  wire early = out_held & page_end & ~out_sent;
+  wire second = out_sent & ~out_held;
+  wire spent = second & out_cleared;
+  wire port_ready = port_open & dc_ready;
+
+  wire take = ~out_valid | (~out_held & (dc_ready | spent));
+  wire skid_next = ~take & (skid_valid | merge_valid);
+  wire release_apply = out_valid & out_held & release_valid;
+  wire release_taken = release_apply & (~early | port_ready);
+
+  assign dc_valid = out_valid & port_open & (out_held ? early : ~spent);
   assign event_window = dc_valid & dc_ready;
   assign output_ready = ~skid_valid;
-  assign output_released = release_apply;
+  assign output_released = release_taken;
   assign output_empty = ~out_valid & ~skid_valid;
+  assign first_send = out_valid & early;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
       out_held <= 1'b0;
+      out_sent <= 1'b0;
+      out_cleared <= 1'b0;
       skid_valid <= 1'b0;
       skid_held <= 1'b0;
     end
@@ -72,9 +105,20 @@ module pdc_output (
         out_valid <= skid_valid | merge_valid;
         out_held <= skid_valid ? skid_held : merge_held;
       end
-      else if (release_apply)
+      else if (release_taken)
         out_held <= 1'b0;
 
+      if (take) begin
+        out_sent <= 1'b0;
+        out_cleared <= 1'b0;
+      end
+      else begin
+        if (out_valid & early & port_ready)
+          out_sent <= 1'b1;
+        if (release_taken)
+          out_cleared <= release_clear;
+      end
+
       skid_valid <= skid_next;
 
       if (~skid_valid)
@@ -143,7 +187,7 @@ module pdc_output (
   always @(posedge out_clock) begin
     dc_bytes[127:0] <= skid_select[0] ? skid_bytes[127:0] : merge_bytes[127:0];
     dc_bytes[255:128] <= skid_select[1] ? skid_bytes[255:128] : merge_bytes[255:128];
-    dc_end <= skid_select[2] ? skid_end : merge_end;
+    out_end <= skid_select[2] ? skid_end : merge_end;
     dc_addr <= skid_select[3] ? skid_addr : merge_addr;
     dc_mode <= skid_select[3] ? skid_mode : merge_mode;
     out_cross <= skid_select[3] ? skid_cross : merge_cross;
@@ -154,9 +198,15 @@ module pdc_output (
 
   always @(posedge start_clock) begin
     if (release_apply)
-      dc_start <= dc_start & ~cross_mask;
+      out_start <= out_start & ~cross_mask;
     else
-      dc_start <= skid_select[2] ? skid_start : merge_start;
+      out_start <= skid_select[2] ? skid_start : merge_start;
   end
 
+  // port mark select: the first send lacks the crossing start, and the
+  // second has that start alone and no end mark
+  wire [31:0] cross_start = 32'd1 << out_cross;
+  assign dc_start = out_start & ~(cross_start & {32{early}}) & ~(~cross_start & {32{second}});
+  assign dc_end = out_end & ~{32{second}};
+
 endmodule
diff --git a/tb/argus_pdc_tb.sv b/tb/argus_pdc_tb.sv
index e62a84e..29b1a6c 100644
--- a/tb/argus_pdc_tb.sv
+++ b/tb/argus_pdc_tb.sv
@@ -142,7 +142,12 @@ module argus_pdc_tb;
     int return_edge;
     int appear_first;
     int appear_second;
+    int appear_resend;
     int delivered_first;
+    int delivered_second;
+    bit split;
+    logic [63:0] sent_starts;
+    logic [63:0] sent_ends;
   } block_t;
 
   typedef struct {
@@ -196,6 +201,7 @@ module argus_pdc_tb;
   int snoops_taken = 0;
   int returns_total = 0;
   int windows_total = 0;
+  int second_sends = 0;
   int snoop_tickets = 0;
   int snoop_done = 0;
   int snoop_edge = 0;
@@ -333,7 +339,12 @@ module argus_pdc_tb;
     b.return_edge = 0;
     b.appear_first = 0;
     b.appear_second = 0;
+    b.appear_resend = 0;
     b.delivered_first = 0;
+    b.delivered_second = 0;
+    b.split = 0;
+    b.sent_starts = '0;
+    b.sent_ends = '0;
     return b;
   endfunction
 
@@ -509,6 +520,27 @@ module argus_pdc_tb;
     return last_start > last_end;
   endfunction
 
+  // the last start of a block, which is its crossing start when it keeps one
+  function automatic int last_start(input block_t b);
+    int last;
+    last = -1;
+    for (int i = 0; i < 64; i++) begin
+      if (b.starts[i]) last = i;
+    end
+    return last;
+  endfunction
+
+  // A kept crossing start in the last line of a page is sent alone in a third window when window 1 left before the
+  // next line was queued.
+  function automatic bit resends(input block_t b);
+    return b.line[5:0] == 6'h3F && keeps_crossing(b);
+  endfunction
+
+  // the edge after which the crossing start left
+  function automatic int crossing_sent(input block_t b);
+    return b.split ? b.appear_resend : b.appear_second;
+  endfunction
+
   // transfers of the coming edge
   always @(core_sample) begin : monitor
     int edge_next;
@@ -568,6 +600,7 @@ module argus_pdc_tb;
       return_queue.push_back(b);
       expected.push_back('{serial: b.serial, half: 0});
       expected.push_back('{serial: b.serial, half: 1});
+      if (resends(b)) expected.push_back('{serial: b.serial, half: 2});
       lookups_accepted++;
       lookup_taken = 1;
       last_progress = edge_next;
@@ -614,11 +647,14 @@ module argus_pdc_tb;
       head = expected[0];
       if (head.half == 0 && issued[head.serial].appear_first == 0) issued[head.serial].appear_first = cycle;
       if (head.half == 1 && issued[head.serial].appear_second == 0) issued[head.serial].appear_second = cycle;
+      if (head.half == 2 && issued[head.serial].appear_resend == 0) issued[head.serial].appear_resend = cycle;
     end
-    // a stitch wait is a cycle without a window while the second window of an answered block needs a line not yet offered
+    // a stitch wait is a cycle without a window while the window with the crossing start of an answered block needs a
+    // line not yet offered
     if (dc_valid !== 1'b1 && first_window_edge >= 0 && expected.size() > 0) begin
       head = expected[0];
-      if (head.half == 1 && issued[head.serial].return_edge != 0 && return_offered_max <= head.serial) stitch_wait_running++;
+      if (head.half == (resends(issued[head.serial]) ? 2 : 1) && issued[head.serial].return_edge != 0 && return_offered_max <= head.serial)
+        stitch_wait_running++;
     end
     stalled_previous = (dc_valid === 1'b1) && (dc_ready !== 1'b1);
     held_bytes = dc_bytes;
@@ -632,29 +668,44 @@ module argus_pdc_tb;
       last_progress = edge_next;
       if (first_window_edge < 0) first_window_edge = edge_next;
       last_window_edge = edge_next;
-      windows_in_span++;
+      if (expected.size() == 0 || expected[0].half != 2) windows_in_span++;
       stitch_wait_counted = stitch_wait_running;
       if (expected.size() == 0) begin
         report($sformatf("window delivered with none expected: addr %h starts %h ends %h", dc_addr, dc_start, dc_end));
       end else begin
         head = expected.pop_front();
         if (head.half == 0) issued[head.serial].delivered_first = edge_next;
+        if (head.half == 1) issued[head.serial].delivered_second = edge_next;
+        if (head.half == 2) second_sends++;
+        // A window at a page end that carries its crossing start is sent once.
+        if (head.half == 1 && resends(issued[head.serial])) begin
+          issued[head.serial].split = !dc_start[last_start(issued[head.serial]) - 32];
+          if (!issued[head.serial].split) void'(expected.pop_front());
+        end
         b = issued[head.serial];
         compare_window(b, head.half);
-        if (head.half == 1) check_block_timing(b);
+        check_sent_once(head.serial, head.half);
+        if (head.half == 2 || (head.half == 1 && !b.split)) check_block_timing(b);
       end
     end
   endtask
 
+  // The first send of a window that is sent twice lacks the crossing start, and the second send has that start
+  // alone, with the bytes, address and mode of the first.
   task automatic compare_window(input block_t b, input int half);
     logic [255:0] bytes;
     logic [31:0] starts;
     logic [31:0] ends;
     logic [37:0] address;
-    bytes = b.data[256*half +: 256];
-    starts = b.starts[32*half +: 32];
-    ends = b.ends[32*half +: 32];
-    address = {b.line, half[0], 5'd0};
+    bytes = b.data[256*(half == 0 ? 0 : 1) +: 256];
+    starts = b.starts[32*(half == 0 ? 0 : 1) +: 32];
+    ends = b.ends[32*(half == 0 ? 0 : 1) +: 32];
+    address = {b.line, half != 0, 5'd0};
+    if (b.split && half == 1) starts[last_start(b) - 32] = 1'b0;
+    if (half == 2) begin
+      starts = 32'd1 << (last_start(b) - 32);
+      ends = '0;
+    end
     if (dc_addr !== address || dc_mode !== b.mode || dc_bytes !== bytes || dc_start !== starts || dc_end !== ends) begin
       report($sformatf("window mismatch: record %0d window %0d (lookup at edge %0d, fetch return at %0d), addr %h/%h mode %0d/%0d starts %h/%h ends %h/%h%s (expected/got)",
                        b.record, half, b.lookup_edge, b.return_edge, address, dc_addr, b.mode, dc_mode, starts, dc_start, ends, dc_end,
@@ -662,9 +713,22 @@ module argus_pdc_tb;
     end
   endtask
 
+  // Decode steering gets each start and end mark of a block once, whatever the expected marks say.
+  task automatic check_sent_once(input int serial, input int half);
+    logic [63:0] starts;
+    logic [63:0] ends;
+    starts = {32'(dc_start), 32'(dc_start)} & {{32{half != 0}}, {32{half == 0}}};
+    ends = {32'(dc_end), 32'(dc_end)} & {{32{half != 0}}, {32{half == 0}}};
+    if ((issued[serial].sent_starts & starts) != 0 || (issued[serial].sent_ends & ends) != 0)
+      report($sformatf("record %0d: window %0d repeats start marks %h or end marks %h already sent", issued[serial].record, half,
+                       issued[serial].sent_starts & starts, issued[serial].sent_ends & ends));
+    issued[serial].sent_starts |= starts;
+    issued[serial].sent_ends |= ends;
+  endtask
+
   task automatic check_block_timing(input block_t b);
     if (keeps_crossing(b)) begin
-      if (b.serial + 1 >= issued.size() || issued[b.serial + 1].return_edge == 0 || issued[b.serial + 1].return_edge > b.appear_second)
+      if (b.serial + 1 >= issued.size() || issued[b.serial + 1].return_edge == 0 || issued[b.serial + 1].return_edge > crossing_sent(b))
         report($sformatf("record %0d window 1 left with its crossing start before the next fetch return was accepted", b.record));
     end
     if (b.probe != 0) begin
@@ -1296,8 +1360,8 @@ module argus_pdc_tb;
     return_hold = -1;
     drain();
     t = issued[serial + 1].return_edge;
-    if (delay < 0 && issued[serial].appear_second > t + 2)
-      report($sformatf("%s: held window left after edge %0d, next fetch return accepted at %0d (bound +2)", what, issued[serial].appear_second, t));
+    if (delay < 0 && crossing_sent(issued[serial]) > t + 2)
+      report($sformatf("%s: crossing start left after edge %0d, next fetch return accepted at %0d (bound +2)", what, crossing_sent(issued[serial]), t));
     if (bounded && (issued[serial + 1].appear_first > t + (second_hits ? 5 : 6) || issued[serial + 1].appear_second > t + (second_hits ? 6 : 7)))
       report($sformatf("%s: the block after the stitch (hit %0d) left its windows after edges %0d and %0d, its fetch return was accepted at %0d (bound +%0d, +%0d)",
                        what, second_hits, issued[serial + 1].appear_first, issued[serial + 1].appear_second, t,
@@ -1667,7 +1731,8 @@ module argus_pdc_tb;
     if (later[7] - earlier[7] != 10) report($sformatf("latency probes: FILLS grew by %0d, expected 10", later[7] - earlier[7]));
     if (later[8] - earlier[8] != 0) report($sformatf("latency probes: FILL_DROPS grew by %0d, expected 0", later[8] - earlier[8]));
 
-    // held for the next line of the stream, within a page and across a page end
+    // held for the next line of the stream within a page, and across a page end sent at once and again with its
+    // crossing start
     read_counters(earlier);
     hold_total = 0;
     @(core_drive);
@@ -1679,8 +1744,12 @@ module argus_pdc_tb;
       send_lookup(first);
       held = issued.size() - 1;
       repeat (24) @(core_drive);
-      if (expected.size() == 0 || (expected.size() == 1 && dc_valid !== 1'b0))
+      if (resends(first)) begin
+        if (expected.size() != 1 || expected[0].half != 2 || dc_valid !== 1'b0)
+          report($sformatf("stitch case %0d: the window at the page end did not leave at once, or its crossing start left alone", i));
+      end else if (expected.size() == 0 || (expected.size() == 1 && dc_valid !== 1'b0)) begin
         report($sformatf("stitch case %0d: the window with the crossing start was not held", i));
+      end
       read_register(STATUS, data);
       if (data[1] !== 1'b1) report($sformatf("stitch case %0d: STATUS[1] reads 0 while a window is held", i));
       @(core_drive);
@@ -1692,12 +1761,12 @@ module argus_pdc_tb;
       end
       if (i == 1) send_lookup(nop_block(fresh_line(99), mode, random_below(64), 0, 0, -1, 0));
       drain();
-      if (i != 2 && issued[held].appear_second > issued[held + 1].return_edge + 2)
-        report($sformatf("stitch case %0d: held window left after edge %0d, next fetch return accepted at %0d (bound +2)",
-                         i, issued[held].appear_second, issued[held + 1].return_edge));
+      if (i != 2 && crossing_sent(issued[held]) > issued[held + 1].return_edge + 2)
+        report($sformatf("stitch case %0d: crossing start left after edge %0d, next fetch return accepted at %0d (bound +2)",
+                         i, crossing_sent(issued[held]), issued[held + 1].return_edge));
       if (i == 2 && issued[held].appear_second > lk_end_edge + 2)
         report($sformatf("stitch case 2: held window left after edge %0d, lk_end first sampled at %0d (bound +2)", issued[held].appear_second, lk_end_edge));
-      hold_total += issued[held].appear_second - issued[held].delivered_first;
+      hold_total += crossing_sent(issued[held]) - issued[held].delivered_first;
       repeat (8) @(core_drive);
     end
     read_counters(later);
@@ -1759,6 +1828,8 @@ module argus_pdc_tb;
     read_counters(later);
     if (later[5] - earlier[5] != 4 || later[14] - earlier[14] != 4)
       report($sformatf("refuted cases: HITS and REFUTED grew by %0d and %0d, expected 4 and 4", later[5] - earlier[5], later[14] - earlier[14]));
+
+    run_early_release();
     $display("note: hit windows left by t0 + %0d and t0 + %0d, miss windows by t0 + %0d and t0 + %0d", hit_worst[0], hit_worst[1], miss_worst[0], miss_worst[1]);
 
     // a sequential hit refuted by its carry from an empty pipeline or behind the hit of its predecessor, with or
@@ -1813,6 +1884,273 @@ module argus_pdc_tb;
     for (int snoop = 0; snoop <= 3; snoop++) refuted_behind_hit(snoop, 1, 1, 1, $sformatf("sequential hit behind a hit, snoop %0d", snoop));
   endtask
 
+  // The window with a crossing start in the last line of a page leaves before the next line is accepted, and waits
+  // for it only to send the crossing start alone.
+  task automatic await_first_send(input int serial, input string what);
+    while (issued[serial].delivered_second == 0) @(core_drive);
+    if (serial + 1 < issued.size() && issued[serial + 1].return_edge != 0)
+      report($sformatf("bench fault: %s has the next fetch return before the first send", what));
+    repeat (12) @(core_drive);
+  endtask
+
+  task automatic expect_waiting(input int serial, input string what);
+    logic [31:0] data;
+    bit waiting;
+    waiting = expected.size() > 0 && expected[0].serial == serial;
+    if (dc_valid !== 1'b0 || waiting != resends(issued[serial]) || (waiting && expected[0].half != 2))
+      report($sformatf("%s: dc_valid %b while the next line is awaited, with %s window of the block still expected", what, dc_valid,
+                       waiting ? "a" : "no"));
+    read_register(STATUS, data);
+    if (data[1] !== 1'b1) report($sformatf("%s: STATUS[1] reads 0 while the next line is awaited", what));
+    if (data[2] !== 1'b0) report($sformatf("%s: STATUS[2] reads 1 while the next line is awaited", what));
+  endtask
+
+  // early release at a page end: the next line late, a redirect, lk_end, decode steering stalled on either send,
+  // a snoop and a core reset while the crossing start waits
+  task automatic run_early_release();
+    logic [31:0] earlier [16];
+    logic [31:0] later [16];
+    logic [31:0] data;
+    logic [31:0] line;
+    logic [1:0] mode;
+    int cross_at;
+    int serial;
+    int t;
+    int windows;
+    string what;
+    block_t first;
+    block_t second;
+    wait_walk_done();
+    for (int i = 0; i < 8; i++) begin
+      what = $sformatf("early release case %0d", i);
+      line = {random_word()[31:6], 6'h3F};
+      mode = random_below(4);
+      cross_at = 50 + random_below(14);
+      crossing_pair(line, mode, random_below(cross_at + 1), cross_at, 65 - cross_at + random_below(cross_at - 49), first, second);
+      second.page_cross = 1;
+      second.flags[1] = 1;
+      if (i == 1 || i == 2 || i == 6 || i == 7) first.starts[cross_at] = 1'b0;
+      if (i == 1) second = nop_block(fresh_line(random_below(256)), mode, random_below(64), 0, 0, -1, 0);
+      windows = resends(first) ? 3 : 2;
+      read_counters(earlier);
+      @(core_drive);
+      serial = issued.size();
+      return_hold = serial + 1;
+      if (i == 3 || i == 7) begin
+        stop_addr = {line, 1'b1, 5'd0};
+        stop_valid = 1;
+      end
+      send_lookup(first);
+      if (i != 2 && i != 6 && i != 7) begin
+        send_lookup(second);
+        windows += 2;
+      end
+
+      case (i)
+        // sequential, redirect and lk_end
+        0, 1, 2: begin
+          await_first_send(serial, what);
+          expect_waiting(serial, what);
+          if (i == 2) begin
+            lk_end = 1;
+            repeat (4) @(core_drive);
+            read_register(STATUS, data);
+            if (data[1] !== 1'b0) report($sformatf("%s: STATUS[1] reads 1 after lk_end", what));
+            lk_end = 0;
+          end
+        end
+
+        // decode steering stalled on the first send, and the next line accepted meanwhile
+        3: begin
+          while (!output_hold) @(core_drive);
+          return_hold = -1;
+          while (issued[serial + 1].return_edge == 0) @(core_drive);
+          repeat (12) @(core_drive);
+          if (expected.size() == 0 || expected[0].serial != serial || expected[0].half != 1 || dc_valid !== 1'b1)
+            report($sformatf("%s: the first send is not waiting at the port", what));
+          stop_valid = 0;
+          output_hold = 0;
+        end
+
+        // decode steering stalled when the crossing start is sent alone
+        4: begin
+          await_first_send(serial, what);
+          output_hold = 1;
+          return_hold = -1;
+          while (issued[serial + 1].return_edge == 0) @(core_drive);
+          repeat (12) @(core_drive);
+          if (expected.size() == 0 || expected[0].serial != serial || expected[0].half != 2 || dc_valid !== 1'b1)
+            report($sformatf("%s: the crossing start is not waiting at the port", what));
+          output_hold = 0;
+        end
+
+        // snoops of both lines while the crossing start waits, so neither block is filled
+        5: begin
+          await_first_send(serial, what);
+          snoop_now(line);
+          snoop_now(line + 1);
+        end
+
+        // core reset while the crossing start waits, and while the first send waits at the port
+        6, 7: begin
+          if (i == 6) await_first_send(serial, what);
+          else while (!output_hold) @(core_drive);
+          repeat (4) @(core_drive);
+          return_hold = -1;
+          core_reset_pulse(4);
+          stop_valid = 0;
+          output_hold = 0;
+          repeat (24) @(core_drive);
+          read_register(STATUS, data);
+          if (data[1] !== 1'b0) report($sformatf("%s: STATUS[1] reads 1 after a core reset", what));
+          wait_walk_done();
+          probe(nop_block(fresh_line(random_below(256)), mode, random_below(64), 0, 0, -1, 0), 0);
+        end
+      endcase
+      return_hold = -1;
+      drain();
+      repeat (8) @(core_drive);
+
+      if (i < 6) begin
+        read_counters(later);
+        if (later[12] - earlier[12] != windows)
+          report($sformatf("%s: WINDOWS grew by %0d, expected %0d", what, later[12] - earlier[12], windows));
+        if (i != 2) begin
+          t = issued[serial + 1].return_edge;
+          if (i != 3 && resends(first) && issued[serial].appear_resend > t + 2)
+            report($sformatf("%s: crossing start sent after edge %0d, next fetch return accepted at %0d (bound +2)", what,
+                             issued[serial].appear_resend, t));
+          if (i == 3 && issued[serial].appear_resend != issued[serial].delivered_second)
+            report($sformatf("%s: first send taken at edge %0d and the crossing start sent after edge %0d, expected no gap", what,
+                             issued[serial].delivered_second, issued[serial].appear_resend));
+          if (i != 3 && i != 4 && (issued[serial + 1].appear_first > t + 6 || issued[serial + 1].appear_second > t + 7))
+            report($sformatf("%s: the next block left its windows after edges %0d and %0d, its fetch return was accepted at %0d (bound +6, +7)",
+                             what, issued[serial + 1].appear_first, issued[serial + 1].appear_second, t));
+        end
+        if (i == 5 && later[7] != earlier[7])
+          report($sformatf("%s: FILLS grew by %0d after snoops of both lines, expected 0", what, later[7] - earlier[7]));
+      end
+
+      // A block that was filled hits when it is looked up again.
+      if (i == 0 || i == 5) begin
+        first.starts[cross_at] = 1'b0;
+        read_register(HITS, data);
+        probe(first, 0);
+        read_register(HITS, later[5]);
+        if (later[5] - data != (i == 0 ? 1 : 0))
+          report($sformatf("%s: a lookup of the first block again grew HITS by %0d, expected %0d", what, later[5] - data, i == 0 ? 1 : 0));
+      end
+    end
+
+    // a confirmed hit at a page end whose next line is queued, so that its window 1 is sent once, then the next block
+    // hit or missed, the two fetch returns back to back
+    for (int i = 0; i < 2; i++) begin
+      line = {random_word()[31:6], 6'h3F};
+      mode = random_below(4);
+      cross_at = 50 + random_below(14);
+      crossing_pair(line, mode, random_below(cross_at + 1), cross_at, 65 - cross_at + random_below(cross_at - 49), first, second);
+      second.page_cross = 1;
+      second.flags[1] = 1;
+      send_lookup(first);
+      send_lookup(second);
+      drain();
+      repeat (8) @(core_drive);
+      if (i == 1) snoop_now(line + 1);
+      repeat (8) @(core_drive);
+      back_to_back_release(first, second, i == 0, 1, $sformatf("early release after a hit, case %0d", i));
+    end
+
+    run_page_end_cases();
+  endtask
+
+  // A page-end pair with the fill block set and the next fetch return 60 cycles after the first: both fills wait
+  // for the second send and are dropped, and STITCH_WAITS counts the cycles from the first send to the second.
+  // Then a pair whose next line is queued, sent once with all its marks, once with lk_end raised before the window
+  // reaches the hold point, and a late pair whose next fetch return is accepted at the edge that first samples
+  // lk_end.
+  task automatic run_page_end_cases();
+    logic [31:0] earlier [16];
+    logic [31:0] middle [16];
+    logic [31:0] later [16];
+    logic [31:0] line;
+    logic [1:0] mode;
+    int cross_at;
+    int serial;
+    string what;
+    block_t first;
+    block_t second;
+    for (int i = 0; i < 4; i++) begin
+      what = $sformatf("page end case %0d", i);
+      line = {random_word()[31:6], 6'h3F};
+      mode = random_below(4);
+      cross_at = 50 + random_below(14);
+      crossing_pair(line, mode, random_below(cross_at + 1), cross_at, 65 - cross_at + random_below(cross_at - 49), first, second);
+      second.page_cross = 1;
+      second.flags[1] = 1;
+      if (i == 0) write_register(CTRL, 32'h5);
+      read_counters(earlier);
+      @(core_drive);
+      serial = issued.size();
+      return_hold = (i == 1 || i == 2) ? serial : serial + 1;
+      send_lookup(first);
+      send_lookup(second);
+      case (i)
+        0: begin
+          while (issued[serial].return_edge == 0) @(core_drive);
+          repeat (40) @(core_drive);
+          read_counters(middle);
+          if (middle[7] != earlier[7] || middle[8] != earlier[8])
+            report($sformatf("%s: FILLS and FILL_DROPS grew by %0d and %0d before the second send", what,
+                             middle[7] - earlier[7], middle[8] - earlier[8]));
+          while (cycle < issued[serial].return_edge + 59) @(core_drive);
+        end
+        1, 2: begin
+          repeat (2) @(core_drive);
+          return_hold = -1;
+          while (issued[serial + 1].return_edge == 0) @(core_drive);
+          if (i == 2) begin
+            @(core_drive);
+            lk_end = 1;
+            repeat (12) @(core_drive);
+            lk_end = 0;
+          end
+        end
+        3: begin
+          await_first_send(serial, what);
+          return_hold = -1;
+          @(core_drive);
+          lk_end = 1;
+          while (issued[serial + 1].return_edge == 0) @(core_drive);
+          if (issued[serial + 1].return_edge != lk_end_edge)
+            report($sformatf("bench fault: %s has the fetch return at edge %0d and lk_end from %0d", what,
+                             issued[serial + 1].return_edge, lk_end_edge));
+          repeat (12) @(core_drive);
+          lk_end = 0;
+        end
+      endcase
+      return_hold = -1;
+      drain();
+      repeat (8) @(core_drive);
+      read_counters(later);
+      if (later[12] - earlier[12] != (issued[serial].split ? 5 : 4) || issued[serial].split != (i == 0 || i == 3))
+        report($sformatf("%s: window 1 sent %s and WINDOWS grew by %0d", what, issued[serial].split ? "twice" : "once",
+                         later[12] - earlier[12]));
+      if (i == 0) begin
+        if (later[7] != earlier[7] || later[8] - earlier[8] != 2 || later[11] != earlier[11])
+          report($sformatf("%s: FILLS, FILL_DROPS and PAGE_STITCH grew by %0d, %0d and %0d, expected 0, 2 and 0", what,
+                           later[7] - earlier[7], later[8] - earlier[8], later[11] - earlier[11]));
+        if (later[13] - earlier[13] != issued[serial].appear_resend - issued[serial].delivered_second)
+          report($sformatf("%s: STITCH_WAITS grew by %0d, first send taken at edge %0d and second send after edge %0d", what,
+                           later[13] - earlier[13], issued[serial].delivered_second, issued[serial].appear_resend));
+        write_register(CTRL, 32'h1);
+      end
+      if (i == 1 || i == 2) begin
+        if (later[13] != earlier[13])
+          report($sformatf("%s: STITCH_WAITS grew by %0d with the next line queued", what, later[13] - earlier[13]));
+      end
+    end
+  endtask
+
   // replacement reference: a 3-bit tree per set and the block in each way
   bit tree_root [256];
   bit tree_left [256];
@@ -3298,6 +3636,7 @@ module argus_pdc_tb;
     rate = (span > 0) ? 100.0 * windows_in_span / span : 0.0;
     $display("note: %0d lookups, %0d windows, %0d stitch-wait cycles, %0d stalled returns snooped (%0d without a stall)",
              issued.size(), windows_total, stitch_wait_counted, stall_true, stall_fallback);
+    $display("note: %0d windows sent a second time with the crossing start alone", second_sends);
     if (test_name == "workload") begin
       $display("FIGURE window_rate_pct %0.2f", rate);
       if (windows_in_span != span) report($sformatf("workload: %0d windows in %0d cycles outside stitch waits, expected one window per cycle", windows_in_span, span));
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index abae6f4..eabaf0f 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -135,6 +135,12 @@ Crossings counts blocks whose last instruction continues into the next block. Pa
 page-stitched as the mark cache rules define it, on either side of the page end. Whether such a block is filled,
 and so counted by the PAGE_STITCH register, depends on the cache state.
 
+In stepping B0 a block in the last line of a page that keeps its crossing start sends window 1 twice, the second
+time with the crossing start alone, when window 1 reaches the hold point before the next line is queued. Otherwise
+window 1 is sent once, as in A0. The generator prints these blocks as ``page_end_crossings``, 41 in workload, 7 in
+random_mix, 58 in crossings, 5 in resets and 150 in page_stitch, and checks that the form sent twice carries the
+marks of A0, each of them once. The testbench tells the two forms apart by the crossing start in the first send.
+
 Testbench faults
 ----------------
 
@@ -163,4 +169,9 @@ fill_block_every_fill        ahb          Blocks that are no page stitch, looked
 fill_block_no_reset          ahb          CTRL reads 5 in the first fabric cycle after a fabric reset.
 fill_block_at_load           ahb          The fill block acts with the value that the core saw when the fill entered the
                                           fill register.
+second_send_ends             page_stitch  The second send of a window at a page end repeats the end marks of the first
+                                          send.
+page_end_held                latency      The window with the crossing start in the last line of a page waits for the
+                                          next line instead of leaving at once.
+page_end_always_twice        latency      A window at a page end whose next line is already queued is sent twice.
 ============================ ============ =================================================================================
diff --git a/tests/cases/bench/page_end_always_twice.patch b/tests/cases/bench/page_end_always_twice.patch
new file mode 100644
index 0000000..e966035
--- /dev/null
+++ b/tests/cases/bench/page_end_always_twice.patch
@@ -0,0 +1,21 @@
+a window at a page end is sent twice even when its next line is already queued
+--- a/rtl/pdc_merge.v
++++ b/rtl/pdc_merge.v
+@@ -276,7 +276,7 @@
+   assign merge_end = use_stored ? stored_end : decoded_end;
+   assign merge_addr = {addr, head_window, 5'd0};
+   assign merge_mode = mode;
+-  assign merge_held = hold_now;
++  assign merge_held = hold_now | (crossing & (&addr[11:6]) & ~ends_stream);
+   assign merge_cross = cross_window;
+ 
+   assign result_pop = result_stale | (fire & result_current);
+@@ -318,7 +318,7 @@
+ 
+       if (fire & head_window) begin
+         pending <= pending_now;
+-        hold <= hold_now;
++        hold <= hold_now | (crossing & (&addr[11:6]) & ~ends_stream);
+       end
+       else if (fire & first & pending)
+         pending <= 1'b0;
diff --git a/tests/cases/bench/page_end_held.patch b/tests/cases/bench/page_end_held.patch
new file mode 100644
index 0000000..da970db
--- /dev/null
+++ b/tests/cases/bench/page_end_held.patch
@@ -0,0 +1,12 @@
+a crossing start in the last line of a page is held as within a page
+--- a/rtl/pdc_output.v
++++ b/rtl/pdc_output.v
+@@ -74,7 +74,7 @@
+   // the port shows, since the first send masks the crossing start and the
+   // start register keeps it only with release_clear low.
+   wire page_end = &dc_addr[11:6];
+-  wire early = out_held & page_end & ~out_sent;
++  wire early = 1'b0;
+   wire second = out_sent & ~out_held;
+   wire spent = second & out_cleared;
+   wire port_ready = port_open & dc_ready;
diff --git a/tests/cases/bench/second_send_ends.patch b/tests/cases/bench/second_send_ends.patch
new file mode 100644
index 0000000..a04db70
--- /dev/null
+++ b/tests/cases/bench/second_send_ends.patch
@@ -0,0 +1,11 @@
+the second send of a window at a page end repeats the end marks of the first
+--- a/rtl/pdc_output.v
++++ b/rtl/pdc_output.v
+@@ -207,6 +207,6 @@
+   // second has that start alone and no end mark
+   wire [31:0] cross_start = 32'd1 << out_cross;
+   assign dc_start = out_start & ~(cross_start & {32{early}}) & ~(~cross_start & {32{second}});
+-  assign dc_end = out_end & ~{32{second}};
++  assign dc_end = out_end;
+ 
+ endmodule
