module pdc_fill (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              enable,
  input              flush_start,

  input              insert,
  input              stage,
  input      [37:6]  insert_addr,
  input      [1:0]   insert_mode,
  input      [5:0]   insert_entry,
  input      [127:0] insert_marks,
  input      [3:0]   insert_match,
  input              insert_no_fill,
  input              insert_page_stitch,
  input              insert_wait,
  input              resolve,
  input              resolve_page_stitch,

  input              compare_valid,
  input      [37:6]  compare_addr,
  input      [1:0]   compare_mode,
  input              compare_snoop,

  input              read_valid,
  input              read_done,
  input      [7:0]   read_set,
  input              touch_valid,
  input      [7:0]   touch_set,
  input      [3:0]   touch_way,

  output     [7:0]   lru_set,
  input      [2:0]   lru_tree,

  output             fill_valid,
  output reg [7:0]   fill_set,
  output reg [3:0]   fill_way,
  output reg [33:0]  fill_tag_word,
  output reg [127:0] fill_mark_word,
  input              fill_grant,

  output             fill_empty,
  output             event_fill,
  output             event_page_stitch,
  output     [2:0]   event_drop
);

  // fill entries
  reg [1:0] entry_valid;
  reg [1:0] entry_wait;
  reg [1:0] entry_no_fill;
  reg [1:0] entry_page_stitch;
  reg       write_pointer;
  reg       read_pointer;
  reg       waiting;
  reg       waiting_slot;

  wire [63:0]  entry_addr;
  wire [3:0]   entry_mode;
  wire [11:0]  entry_entry;
  wire [255:0] entry_marks;
  wire [7:0]   entry_match;

  // fill register at the inside corner
  reg        register_valid;
  reg        register_no_fill;
  reg        register_page_stitch;
  reg [37:6] register_addr;
  reg [1:0]  register_mode;

  wire [1:0] compared;

  genvar e;
  generate
    for (e = 0; e < 2; e = e + 1) begin : g_entry
      wire        entry_clock;
      reg [37:6]  addr;
      reg [1:0]   mode;
      reg [5:0]   entry;
      reg [127:0] marks;
      reg [3:0]   match;

      pdc_clock_gate u_entry_gate (
        .clock(clk),
        .enable(stage & ~entry_valid[e] & (write_pointer == e)),
        .scan_enable(scan_en),
        .gated_clock(entry_clock)
      );

      always @(posedge entry_clock) begin
        addr <= insert_addr;
        mode <= insert_mode;
        entry <= insert_entry;
        marks <= insert_marks;
        match <= insert_match;
      end

      assign entry_addr[32*e +: 32] = addr;
      assign entry_mode[2*e +: 2] = mode;
      assign entry_entry[6*e +: 6] = entry;
      assign entry_marks[128*e +: 128] = marks;
      assign entry_match[4*e +: 4] = match;
      assign compared[e] = compare_valid & (addr == compare_addr) & (compare_snoop | (mode == compare_mode));
    end
  endgenerate

  wire duplicate = (entry_valid[0] & (entry_addr[31:0] == insert_addr) & (entry_mode[1:0] == insert_mode))
                 | (entry_valid[1] & (entry_addr[63:32] == insert_addr) & (entry_mode[3:2] == insert_mode))
                 | (register_valid & (register_addr == insert_addr) & (register_mode == insert_mode));

  // A snoop or fill write in the insert's own cycle still sets the no-fill bit.
  wire insert_compared = compare_valid & (compare_addr == insert_addr) & (compare_snoop | (compare_mode == insert_mode));
  wire full = entry_valid[write_pointer];
  wire insert_drop = insert & (insert_no_fill | insert_compared | duplicate | full | flush_start);
  wire insert_take = insert & ~insert_drop;

  // head of the entries
  // CTRL.enable is looked at only where the fill meets the SRAM port.
  wire head_ready = entry_valid[read_pointer] & ~entry_wait[read_pointer];
  wire head_drop = head_ready & entry_no_fill[read_pointer];
  wire register_free = ~register_valid | fill_grant;
  wire head_load = head_ready & ~head_drop & register_free & ~flush_start;
  (* keep *)
  wire register_drop = register_valid & (register_no_fill | ~enable);

  wire [37:6] head_addr = entry_addr[32*read_pointer +: 32];
  wire [1:0]  head_mode = entry_mode[2*read_pointer +: 2];
  wire [5:0]  head_entry = entry_entry[6*read_pointer +: 6];
  wire [3:0]  head_match = entry_match[4*read_pointer +: 4];

  assign lru_set = head_addr[13:6];

  always @(posedge clk) begin
    if (!rst_n | flush_start) begin
      entry_valid <= 2'b00;
      entry_wait <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      waiting <= 1'b0;
      register_valid <= 1'b0;
    end
    else begin
      if (insert_take) begin
        entry_valid[write_pointer] <= 1'b1;
        entry_wait[write_pointer] <= insert_wait;
        write_pointer <= ~write_pointer;
      end
      if (head_load | head_drop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= ~read_pointer;
      end

      if (insert_take & insert_wait) begin
        waiting <= 1'b1;
        waiting_slot <= write_pointer;
      end
      else if (resolve) begin
        waiting <= 1'b0;
        if (waiting)
          entry_wait[waiting_slot] <= 1'b0;
      end

      if (head_load)
        register_valid <= 1'b1;
      else if (fill_grant | register_drop)
        register_valid <= 1'b0;
    end
  end

  // no-fill bits
  always @(posedge clk) begin
    if (insert_take) begin
      entry_no_fill[write_pointer] <= 1'b0;
      entry_page_stitch[write_pointer] <= insert_page_stitch;
    end
    if (compared[0] & entry_valid[0])
      entry_no_fill[0] <= 1'b1;
    if (compared[1] & entry_valid[1])
      entry_no_fill[1] <= 1'b1;
    if (resolve & waiting & resolve_page_stitch)
      entry_page_stitch[waiting_slot] <= 1'b1;
    if (head_load) begin
      register_no_fill <= compared[read_pointer];
      register_page_stitch <= entry_page_stitch[read_pointer];
    end
    else if (compare_valid & compare_snoop & (register_addr == compare_addr))
      register_no_fill <= 1'b1;
  end

  wire register_clock;

  pdc_clock_gate u_register_gate (
    .clock(clk),
    .enable(head_load),
    .scan_enable(scan_en),
    .gated_clock(register_clock)
  );

  wire [32:0] tag_fields = {1'b1, head_entry, head_mode, head_addr[37:14]};

  always @(posedge register_clock) begin
    register_addr <= head_addr;
    register_mode <= head_mode;
    fill_set <= head_addr[13:6];
    fill_tag_word <= {^tag_fields, tag_fields};
    fill_mark_word <= entry_marks[128*read_pointer +: 128];
  end

  // victim of the waiting fill
  // The fill register keeps the tree bits of its set and applies the hits of
  // that set while it waits. A lookup of the set that read the SRAM in the
  // last two cycles may not have touched the tree yet, so the fill waits for it.
  reg       register_victim;
  reg [2:0] register_tree;

  wire       touched = touch_valid & (touch_set == fill_set);
  wire       read_pending = read_valid & read_done & (read_set == fill_set);
  wire       touch_left = touch_way[0] | touch_way[1];
  wire       touch_right = touch_way[2] | touch_way[3];
  wire [2:0] touched_tree;
  wire [3:0] head_victim;
  wire [3:0] touched_victim;

  assign touched_tree[2] = touch_left;
  assign touched_tree[1] = touch_right ? register_tree[1] : touch_way[0];
  assign touched_tree[0] = touch_left ? register_tree[0] : touch_way[2];

  assign head_victim[0] = ~lru_tree[2] & ~lru_tree[1];
  assign head_victim[1] = ~lru_tree[2] & lru_tree[1];
  assign head_victim[2] = lru_tree[2] & ~lru_tree[0];
  assign head_victim[3] = lru_tree[2] & lru_tree[0];

  assign touched_victim[0] = ~touched_tree[2] & ~touched_tree[1];
  assign touched_victim[1] = ~touched_tree[2] & touched_tree[1];
  assign touched_victim[2] = touched_tree[2] & ~touched_tree[0];
  assign touched_victim[3] = touched_tree[2] & touched_tree[0];

  always @(posedge clk) begin
    if (head_load) begin
      register_victim <= head_match == 4'd0;
      register_tree <= lru_tree;
      fill_way <= (head_match != 4'd0) ? head_match : head_victim;
    end
    else if (touched) begin
      register_tree <= touched_tree;
      if (register_victim)
        fill_way <= touched_victim;
    end
  end

  assign fill_valid = register_valid & ~register_no_fill & ~touched & ~read_pending;
  assign fill_empty = ~entry_valid[0] & ~entry_valid[1] & ~register_valid;
  assign event_fill = fill_grant;
  assign event_page_stitch = fill_grant & register_page_stitch;

  // Fills removed by a flush count neither as fills nor as drops.
  assign event_drop = flush_start ? 3'd0 : {2'd0, insert_drop} + {2'd0, head_drop} + {2'd0, register_drop};

endmodule
