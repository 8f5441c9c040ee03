module pdc_way_select (
  input               clk,
  input               rst_n,
  input               scan_en,
  input               flush_start,

  input               accept,
  input      [2:0]    accept_index,
  input      [37:6]   accept_addr,
  input      [5:0]    accept_offset,
  input      [1:0]    accept_mode,
  input               accept_seq,
  input               accept_no_fill,

  input               read_valid,
  input      [2:0]    read_index,
  input               read_done,
  input      [23:0]   read_tag,
  input      [7:0]    read_set,
  input      [1:0]    read_mode,
  input      [5:0]    read_offset,
  input               read_seq,
  input      [135:0]  tag_read_data,
  input      [511:0]  mark_read_data,

  input               compare_valid,
  input      [37:6]   compare_addr,
  input      [1:0]    compare_mode,
  input               compare_snoop,

  input      [2:0]    head_index,
  input               head_window,
  input      [14:0]   head_carry,
  input               head_carry_known,
  input      [3:0]    exit_valid,
  input      [59:0]   exit_carry,

  output              touch_valid,
  output     [7:0]    touch_set,
  output     [3:0]    touch_way,
  output              scrub_request,
  output     [7:0]    scrub_request_set,
  output     [3:0]    scrub_request_ways,
  output              event_hit,
  output              event_miss,
  output              event_parity,

  output     [255:0]  entry_addr,
  output     [47:0]   entry_offset,
  output     [15:0]   entry_mode,
  output     [7:0]    entry_seq,
  output     [7:0]    entry_no_fill,
  output     [7:0]    entry_resolved,
  output     [7:0]    entry_hit,
  output     [7:0]    entry_cancel,
  output     [7:0]    entry_confirm,
  output     [2:0]    resolving_index,
  output              resolving_seq,
  output              resolving_redirect,
  output              resolving_confirm,
  output     [7:0]    entry_carry_confirmed,
  output     [119:0]  entry_entry_ok,
  output     [7:0]    entry_crossing,
  output     [31:0]   entry_cross_position,
  output     [31:0]   entry_match,
  output     [1023:0] entry_marks
);

  // tag compare and parity
  wire [3:0] way_valid;
  wire [3:0] way_match;
  wire [3:0] way_parity_error;
  wire [23:0] tag_of [0:3];
  wire [1:0] mode_of [0:3];
  wire [5:0] stored_entry_of [0:3];

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      assign tag_of[w] = tag_read_data[34*w+23:34*w];
      assign mode_of[w] = tag_read_data[34*w+25:34*w+24];
      assign stored_entry_of[w] = tag_read_data[34*w+31:34*w+26];
      assign way_valid[w] = read_done & tag_read_data[34*w+32];
      assign way_match[w] = way_valid[w] & (tag_of[w] == read_tag) & (mode_of[w] == read_mode);
      assign way_parity_error[w] = way_valid[w] & (^tag_read_data[34*w+33:34*w]);
    end
  endgenerate

  wire any_parity_error = |way_parity_error;
  wire found = (|way_match) & ~any_parity_error;

  // way select and entry-offset mask
  wire [127:0] selected_marks = ({128{way_match[0]}} & mark_read_data[127:0])
                              | ({128{way_match[1]}} & mark_read_data[255:128])
                              | ({128{way_match[2]}} & mark_read_data[383:256])
                              | ({128{way_match[3]}} & mark_read_data[511:384]);
  wire [5:0] selected_entry = ({6{way_match[0]}} & stored_entry_of[0])
                            | ({6{way_match[1]}} & stored_entry_of[1])
                            | ({6{way_match[2]}} & stored_entry_of[2])
                            | ({6{way_match[3]}} & stored_entry_of[3]);

  wire [63:0] offset_mask;

  genvar b;
  generate
    for (b = 0; b < 64; b = b + 1) begin : g_mask
      assign offset_mask[b] = read_seq | (b >= read_offset);
    end
  endgenerate

  // hit register
  wire hit_clock;

  pdc_clock_gate u_hit_gate (
    .clock(clk),
    .enable(read_valid),
    .scan_enable(scan_en),
    .gated_clock(hit_clock)
  );

  reg         hit_valid;
  reg [2:0]   hit_index;
  reg         hit_found;
  reg [127:0] hit_marks;
  reg [5:0]   hit_entry;
  reg [3:0]   hit_match;
  reg [3:0]   hit_parity_error;
  reg [7:0]   hit_set;
  reg [5:0]   hit_offset;

  always @(posedge clk) begin
    if (!rst_n)
      hit_valid <= 1'b0;
    else
      hit_valid <= read_valid;
  end

  always @(posedge hit_clock) begin
    hit_index <= read_index;
    hit_found <= found;
    hit_marks <= selected_marks & {offset_mask, offset_mask};
    hit_entry <= selected_entry;
    hit_match <= way_match;
    hit_parity_error <= way_parity_error;
    hit_set <= read_set;
    hit_offset <= read_offset;
  end

  assign event_hit = hit_valid & hit_found;
  assign event_miss = hit_valid & ~hit_found;
  assign event_parity = hit_valid & (|hit_parity_error);
  assign touch_valid = hit_valid & hit_found;
  assign touch_set = hit_set;
  assign touch_way = hit_match;
  assign scrub_request = hit_valid & (|hit_parity_error);
  assign scrub_request_set = hit_set;
  assign scrub_request_ways = hit_parity_error;

  // confirmation terms
  // A sequential block is confirmed in the merge stage by its carry, so each
  // possible carry gets its own term here: equal to the stored entry, or above
  // it on a stored start mark.
  wire [63:0] hit_start = hit_marks[63:0];
  wire [14:0] entry_ok;

  genvar c;
  generate
    for (c = 0; c < 15; c = c + 1) begin : g_entry_ok
      if (c == 0) begin : g_zero
        assign entry_ok[c] = hit_entry == 6'd0;
      end
      else begin : g_above
        assign entry_ok[c] = (hit_entry == c) | ((hit_entry < c) & hit_start[c]);
      end
    end
  endgenerate

  wire redirect_confirm = (hit_offset == hit_entry) | ((hit_offset > hit_entry) & hit_start[hit_offset]);

  // crossing start of the stored block
  wire [13:0] last_start;
  reg  [3:0]  cross_position;
  integer     k;

  generate
    for (c = 0; c < 14; c = c + 1) begin : g_last_start
      if (c == 13) begin : g_top
        assign last_start[c] = hit_start[63];
      end
      else begin : g_below
        assign last_start[c] = hit_start[50+c] & ~(|hit_start[63:51+c]);
      end
    end
  endgenerate

  always @(*) begin
    cross_position = 4'd0;
    for (k = 0; k < 14; k = k + 1) begin
      cross_position = cross_position | ({4{last_start[k]}} & k[3:0]);
    end
  end

  // hit queue
  wire [7:0] prev_exit_zero;
  wire [7:0] prev_exit_known;
  wire [7:0] head_known;
  wire [7:0] hit_confirmed;
  wire [7:0] seq_confirmed_of;
  wire [7:0] prev_marks_right;
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      reg [37:6]  addr;
      reg [5:0]   offset;
      reg [1:0]   mode;
      reg         seq;
      reg         no_fill;
      reg         resolved;
      reg         hit;
      reg         cancel;
      reg         confirm;
      reg         seq_confirmed;
      reg [14:0]  ok;
      reg         crossing;
      reg [3:0]   position;
      reg [3:0]   match;
      reg [127:0] marks;
      wire        record_clock;
      wire        result_clock;
      wire        record_write = accept & (accept_index == e);
      wire        result_write = hit_valid & (hit_index == e);
      wire        compared = compare_valid & (addr == compare_addr) & (compare_snoop | (mode == compare_mode));

      pdc_clock_gate u_record_gate (
        .clock(clk),
        .enable(record_write),
        .scan_enable(scan_en),
        .gated_clock(record_clock)
      );

      pdc_clock_gate u_result_gate (
        .clock(clk),
        .enable(result_write),
        .scan_enable(scan_en),
        .gated_clock(result_clock)
      );

      always @(posedge record_clock) begin
        addr <= accept_addr;
        offset <= accept_offset;
        mode <= accept_mode;
      end

      always @(posedge result_clock) begin
        ok <= entry_ok;
        position <= cross_position;
        match <= hit_match;
        marks <= hit_marks;
        crossing <= ~hit_marks[127];
        confirm <= redirect_confirm;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          resolved <= 1'b0;
          no_fill <= 1'b0;
          cancel <= 1'b0;
          hit <= 1'b0;
          seq <= 1'b0;
          seq_confirmed <= 1'b0;
        end
        else if (record_write) begin
          resolved <= 1'b0;
          no_fill <= accept_no_fill;
          cancel <= 1'b0;
          hit <= 1'b0;
          seq <= accept_seq;
          seq_confirmed <= 1'b0;
        end
        else begin
          if (result_write) begin
            resolved <= 1'b1;
            hit <= hit_found;
            seq_confirmed <= seq & hit_found & hit_confirmed[e];
          end
          else if (entry_carry_confirmed[e])
            seq_confirmed <= 1'b1;
          if (flush_start | compared)
            no_fill <= 1'b1;
          if (compared & compare_snoop)
            cancel <= 1'b1;
        end
      end

      assign entry_addr[32*e+31:32*e] = addr;
      assign entry_offset[6*e+5:6*e] = offset;
      assign entry_mode[2*e+1:2*e] = mode;
      assign entry_seq[e] = seq;
      assign entry_no_fill[e] = no_fill;
      assign entry_resolved[e] = resolved;
      assign entry_hit[e] = hit;
      assign entry_cancel[e] = cancel;
      assign entry_confirm[e] = confirm;
      assign seq_confirmed_of[e] = seq_confirmed;
      // The carry into a sequential block is known ahead of the merge stage
      // when the block is the merge head at its first window, expected as
      // byte 0 when the block before it is a hit that does not cross into
      // it, and expected from the stitcher's precompute when that hit
      // crosses into it. A sequential hit counts as confirmed only where one
      // of them confirms it. The hit before it counts only where its stored
      // marks are its decoded ones: a confirmed redirect hit, or a sequential
      // hit whose own carry confirmed it (seq_confirmed, held in a flop so
      // that no entry's term reads another's in the same cycle).
      wire [14:0] prev_carry = exit_carry[15*((e + 3) % 4) +: 15];
      assign prev_marks_right[e] = (entry_confirm[(e + 7) % 8] & ~entry_seq[(e + 7) % 8]) | seq_confirmed_of[(e + 7) % 8];
      assign prev_exit_zero[e] = (head_index != e) & entry_resolved[(e + 7) % 8] & entry_hit[(e + 7) % 8]
                               & ~entry_cancel[(e + 7) % 8] & prev_marks_right[e] & ~entry_crossing[(e + 7) % 8];
      assign prev_exit_known[e] = entry_resolved[(e + 7) % 8] & entry_hit[(e + 7) % 8]
                                & ~entry_cancel[(e + 7) % 8] & prev_marks_right[e]
                                & entry_crossing[(e + 7) % 8] & exit_valid[(e + 3) % 4];
      assign head_known[e] = (head_index == e) & ~head_window & head_carry_known;
      assign entry_carry_confirmed[e] = seq & ((prev_exit_zero[e] & ok[0]) | (prev_exit_known[e] & (|(prev_carry & ok)))
                                             | (head_known[e] & (|(head_carry & ok))));
      assign hit_confirmed[e] = (prev_exit_zero[e] & entry_ok[0]) | (prev_exit_known[e] & (|(prev_carry & entry_ok)))
                              | (head_known[e] & (|(head_carry & entry_ok)));
      assign entry_entry_ok[15*e+14:15*e] = ok;
      assign entry_crossing[e] = crossing;
      assign entry_cross_position[4*e+3:4*e] = position;
      assign entry_match[4*e+3:4*e] = match;
      assign entry_marks[128*e+127:128*e] = marks;
    end
  endgenerate

  // hit resolution
  // The hit register resolves its entry as a hit: a sequential one where the
  // known or expected carry into it confirms it, a redirect one where its
  // offset confirms it. The confirmation comes last, so it is a term of its
  // own.
  wire resolving = hit_valid & hit_found & ~entry_cancel[hit_index];

  assign resolving_index = hit_index;
  assign resolving_seq = resolving & entry_seq[hit_index] & hit_confirmed[hit_index];
  assign resolving_redirect = resolving & ~entry_seq[hit_index];
  assign resolving_confirm = redirect_confirm;

endmodule
