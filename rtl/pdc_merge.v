module pdc_merge (
  input               clk,
  input               rst_n,
  input               scan_en,
  input               lk_end,

  input               accept,
  input      [2:0]    accept_index,
  input               accept_seq,

  input      [3:0]    line_tail,
  input      [2047:0] line_data,
  input      [3:0]    line_page_cross,

  input      [255:0]  entry_addr,
  input      [47:0]   entry_offset,
  input      [15:0]   entry_mode,
  input      [7:0]    entry_seq,
  input      [7:0]    entry_no_fill,
  input      [7:0]    entry_resolved,
  input      [7:0]    entry_hit,
  input      [7:0]    entry_cancel,
  input      [7:0]    entry_confirm,
  input      [119:0]  entry_entry_ok,
  input      [7:0]    entry_crossing,
  input      [31:0]   entry_cross_position,
  input      [31:0]   entry_match,
  input      [1023:0] entry_marks,

  input               result_valid,
  input      [4:0]    result_tag,
  input               result_lookahead,
  input      [4:0]    result_redirect_entry,
  input      [511:0]  result_starts,
  input      [63:0]   result_exits,
  input      [79:0]   result_last_starts,
  input      [15:0]   result_ends_inside,

  input      [3:0]    hit_exit_valid,
  input      [59:0]   hit_exit_carry,
  input               pending_done,
  input      [14:0]   pending_carry,

  input               output_ready,
  input               output_released,

  output reg [3:0]    head_block,
  output reg          head_window,
  output reg [3:0]    release_block,
  output              release_step,
  output              result_pop,
  output              need_decode,
  output     [14:0]   head_carry,
  output              head_carry_known,

  output reg          pending,
  output reg          pending_decoded,
  output reg [3:0]    pending_block,
  output reg [3:0]    pending_position,

  output              merge_valid,
  output     [255:0]  merge_bytes,
  output     [31:0]   merge_start,
  output     [31:0]   merge_end,
  output     [37:0]   merge_addr,
  output     [1:0]    merge_mode,
  output              merge_held,
  output     [4:0]    merge_cross,
  output              release_valid,
  output              release_clear,

  output              fill_insert,
  output              fill_stage,
  output     [37:6]   fill_addr,
  output     [1:0]    fill_mode,
  output     [5:0]    fill_entry,
  output     [127:0]  fill_marks,
  output     [3:0]    fill_match,
  output              fill_no_fill,
  output              fill_page_stitch,
  output              fill_wait,
  output              fill_resolve,
  output              fill_resolve_page_stitch,

  output reg          hold,
  output              event_refuted,
  output              event_stitch_wait
);

  reg lk_end_seen;

  always @(posedge clk) begin
    if (!rst_n)
      lk_end_seen <= 1'b0;
    else
      lk_end_seen <= lk_end | (lk_end_seen & ~accept);
  end

  // head block and its record
  wire [2:0]   index = head_block[2:0];
  wire [1:0]   slot = head_block[1:0];
  wire [3:0]   next_block = head_block + 4'd1;
  // The head never passes the line tail, so a line is queued exactly when its
  // block is not the tail, and the next line is used only while the head's is.
  wire         present = head_block != line_tail;
  wire         next_present = next_block != line_tail;
  wire         first = ~head_window;

  reg          seq;

  // Two one-hot copies of the head index select the record, one for its
  // control fields and one for its stored marks, so that neither drives
  // every record bit.
  reg [7:0] record_select;
  reg [7:0] marks_select;

  // The window bytes have a third copy, one-hot over the four line slots and
  // their two windows.
  reg [7:0] bytes_select;

  reg  [37:6]  addr;
  reg  [1:0]   mode;
  reg  [3:0]   match;
  reg          no_fill;
  reg          next_seq;
  reg  [5:0]   offset;
  reg          resolved;
  reg          entry_hit_head;
  reg          entry_cancel_head;
  reg          entry_confirm_head;
  reg  [14:0]  entry_ok;
  reg          crossing_stored;
  reg  [3:0]   cross_stored;
  reg  [127:0] stored;
  integer      e;

  always @(*) begin
    addr = 32'd0;
    mode = 2'd0;
    match = 4'd0;
    no_fill = 1'b0;
    next_seq = 1'b0;
    offset = 6'd0;
    resolved = 1'b0;
    entry_hit_head = 1'b0;
    entry_cancel_head = 1'b0;
    entry_confirm_head = 1'b0;
    entry_ok = 15'd0;
    crossing_stored = 1'b0;
    cross_stored = 4'd0;
    stored = 128'd0;
    for (e = 0; e < 8; e = e + 1) begin
      addr = addr | ({32{record_select[e]}} & entry_addr[32*e +: 32]);
      mode = mode | ({2{record_select[e]}} & entry_mode[2*e +: 2]);
      match = match | ({4{record_select[e]}} & entry_match[4*e +: 4]);
      no_fill = no_fill | (record_select[e] & entry_no_fill[e]);
      next_seq = next_seq | (record_select[e] & entry_seq[(e + 1) % 8]);
      offset = offset | ({6{record_select[e]}} & entry_offset[6*e +: 6]);
      resolved = resolved | (record_select[e] & entry_resolved[e]);
      entry_hit_head = entry_hit_head | (record_select[e] & entry_hit[e]);
      entry_cancel_head = entry_cancel_head | (record_select[e] & entry_cancel[e]);
      entry_confirm_head = entry_confirm_head | (record_select[e] & entry_confirm[e]);
      entry_ok = entry_ok | ({15{record_select[e]}} & entry_entry_ok[15*e +: 15]);
      crossing_stored = crossing_stored | (record_select[e] & entry_crossing[e]);
      cross_stored = cross_stored | ({4{record_select[e]}} & entry_cross_position[4*e +: 4]);
      stored = stored | ({128{marks_select[e]}} & entry_marks[128*e +: 128]);
    end
  end

  wire hit_usable = resolved & entry_hit_head & ~entry_cancel_head;

  reg [255:0] window_bytes;
  integer     w;

  always @(*) begin
    window_bytes = 256'd0;
    for (w = 0; w < 8; w = w + 1) begin
      window_bytes = window_bytes | ({256{bytes_select[w]}} & line_data[256*w +: 256]);
    end
  end

  // carry into the head window
  reg  [15:0]  carry;
  reg          use_hit;
  wire         carry_known = ~(first & pending & (~seq | ~pending_done));

  reg [15:0] carry_in;

  always @(*) begin
    if (first & ~seq)
      carry_in = 16'h8000;
    else if (first & pending)
      carry_in = {1'b0, pending_carry};
    else
      carry_in = carry;
  end

  // carry into the head block's first window if it is sequential, for the
  // hit resolution ahead of this stage
  assign head_carry = pending ? pending_carry : carry[14:0];
  assign head_carry_known = ~pending | pending_done;

  // hit confirmation
  wire confirm = hit_usable & (seq ? (|(carry_in[14:0] & entry_ok)) : entry_confirm_head);
  wire use_stored = first ? confirm : use_hit;

  // decoded result of the head window
  wire [4:0] position = {head_block, head_window};
  wire [4:0] distance = result_tag - position;
  wire       result_current = result_valid & (distance == 5'd0);
  wire       result_stale = result_valid & distance[4];

  // carry loop
  reg [31:0] select_starts;
  reg [14:0] select_exit;
  reg [4:0]  select_last;
  reg        select_inside;
  integer    k;

  always @(*) begin
    select_starts = 32'd0;
    select_exit = 15'd0;
    select_last = 5'd0;
    select_inside = 1'b0;
    for (k = 0; k < 16; k = k + 1) begin
      select_starts = select_starts | ({32{carry_in[k]}} & result_starts[32*k +: 32]);
      select_exit = select_exit | ({15{carry_in[k]}} & (15'd1 << result_exits[4*k +: 4]));
      select_last = select_last | ({5{carry_in[k]}} & result_last_starts[5*k +: 5]);
      select_inside = select_inside | (carry_in[k] & result_ends_inside[k]);
    end
  end

  // stored marks masked by the carry
  wire        sequential_entry = first & seq;
  wire [31:0] above;
  wire [31:0] crossing_end;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_entry_mask
      if (i < 15) begin : g_low
        assign above[i] = ~sequential_entry | (|carry_in[i:0]);
      end
      else begin : g_high
        assign above[i] = 1'b1;
      end
      if (i < 14) begin : g_end
        assign crossing_end[i] = sequential_entry & carry_in[i+1];
      end
      else begin : g_no_end
        assign crossing_end[i] = 1'b0;
      end
    end
  endgenerate

  wire [31:0] stored_start = stored[32*head_window +: 32] & above;
  wire [31:0] stored_end = (stored[64+32*head_window +: 32] & above) | crossing_end;

  // decoded marks
  wire        window_empty = first & ~seq & offset[5];
  wire [31:0] redirect_end = {1'b0, {31{carry_in[15]}} & (31'd1 << (result_redirect_entry - 5'd1))};
  wire [31:0] decoded_start = window_empty ? 32'd0 : select_starts;
  wire [31:0] decoded_end = window_empty ? 32'd0 : ({select_inside, select_starts[31:1]} & ~redirect_end);

  // crossing instruction
  wire        crossing = head_window & (use_stored ? crossing_stored : ~select_inside);
  wire [4:0]  cross_window = use_stored ? ({1'b0, cross_stored} + 5'd18) : select_last;
  wire [4:0]  cross_line = select_last - 5'd18;
  wire [3:0]  stitch_position = use_stored ? cross_stored : cross_line[3:0];
  wire        continues = next_present & next_seq;
  wire        ends_stream = (next_present & ~next_seq) | (~next_present & lk_end_seen);
  wire        hold_now = crossing & ~next_present & ~lk_end_seen;
  wire        exit_known = use_stored ? hit_exit_valid[slot] : result_lookahead;
  wire        pending_now = crossing & (hold_now | (continues & ~exit_known));
  wire [31:0] cross_clear = {31'd0, crossing & ends_stream} << cross_window;

  // merge
  wire fire = output_ready & ~hold & present & resolved & carry_known & (use_stored | result_current);

  assign merge_valid = fire;
  assign merge_bytes = window_bytes;
  assign merge_start = (use_stored ? stored_start : decoded_start) & ~cross_clear;
  assign merge_end = use_stored ? stored_end : decoded_end;
  assign merge_addr = {addr, head_window, 5'd0};
  assign merge_mode = mode;
  assign merge_held = hold_now;
  assign merge_cross = cross_window;

  assign result_pop = result_stale | (fire & result_current);
  assign need_decode = present & resolved & carry_known & ~use_stored;
  assign event_refuted = fire & first & hit_usable & ~confirm;

  // block release
  wire release_now = ((release_block != head_block) & ~(pending & (pending_block == release_block)))
                   | (fire & head_window & (release_block == head_block) & ~pending_now)
                   | (fire & first & pending & (pending_block == release_block));

  assign release_step = release_now;

  // held window
  // While a window is held, the head block is the line after the crossing.
  wire release_done = hold & output_released;

  assign release_valid = hold & (present | lk_end_seen);
  assign release_clear = ~(present & seq);

  always @(posedge clk) begin
    if (!rst_n) begin
      head_block <= 4'd0;
      head_window <= 1'b0;
      release_block <= 4'd0;
      pending <= 1'b0;
      hold <= 1'b0;
      use_hit <= 1'b0;
    end
    else begin
      release_block <= release_block + {3'd0, release_now};
      if (fire) begin
        head_window <= ~head_window;
        if (head_window)
          head_block <= next_block;
        if (first)
          use_hit <= confirm;
      end

      if (fire & head_window) begin
        pending <= pending_now;
        hold <= hold_now;
      end
      else if (fire & first & pending)
        pending <= 1'b0;
      else if (release_done) begin
        hold <= 1'b0;
        if (release_clear)
          pending <= 1'b0;
      end
    end
  end

  // The head block's seq bit is kept in its own register, written with the
  // record or ahead of it on an accept, so that the carry select does not
  // wait on the record select.
  wire [2:0] next_index = next_block[2:0];
  wire       seq_same = (accept & (accept_index == index)) ? accept_seq : entry_seq[index];
  wire       seq_following = (accept & (accept_index == next_index)) ? accept_seq : entry_seq[next_index];

  always @(posedge clk) begin
    if (!rst_n)
      seq <= 1'b0;
    else
      seq <= (fire & head_window) ? seq_following : seq_same;
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n)
      record_select <= 8'd1;
    else if (fire & head_window)
      record_select <= {record_select[6:0], record_select[7]};
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n)
      marks_select <= 8'd1;
    else if (fire & head_window)
      marks_select <= {marks_select[6:0], marks_select[7]};
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n)
      bytes_select <= 8'd1;
    else if (fire)
      bytes_select <= {bytes_select[6:0], bytes_select[7]};
  end

  always @(posedge clk) begin
    if (fire & head_window) begin
      pending_block <= head_block;
      pending_decoded <= ~use_stored;
      pending_position <= stitch_position;
    end
  end

  // The resolver gives exit 0 for a chain that ends on the last byte, so
  // only the selects known from registers stand between the exit select
  // and the carry register.
  always @(posedge clk) begin
    if (fire) begin
      if (first & window_empty)
        carry <= 16'h8000;
      else if (head_window & use_hit)
        carry <= crossing_stored ? {1'b0, hit_exit_carry[15*slot +: 15]} : 16'h0001;
      else
        carry <= {1'b0, select_exit};
    end
  end

  // fill staging
  // A decoded block's first window is staged while it is the head, and its
  // fill leaves with the second window.
  wire stage_clock;

  pdc_clock_gate u_stage_gate (
    .clock(clk),
    .enable(first),
    .scan_enable(scan_en),
    .gated_clock(stage_clock)
  );

  reg [31:0] staged_start;
  reg [31:0] staged_end;
  reg [5:0]  staged_entry;
  reg        staged_page_stitch;
  reg [5:0]  carry_entry;

  always @(*) begin
    carry_entry = 6'd0;
    for (k = 0; k < 15; k = k + 1) begin
      carry_entry = carry_entry | ({6{carry_in[k]}} & k[5:0]);
    end
  end

  always @(posedge stage_clock) begin
    staged_start <= decoded_start;
    staged_end <= decoded_end & ~crossing_end;
    staged_entry <= seq ? carry_entry : offset;
    staged_page_stitch <= seq & line_page_cross[slot] & ~carry_in[0];
  end

  assign fill_insert = fire & head_window & ~use_stored;
  assign fill_stage = head_window;
  assign fill_addr = addr;
  assign fill_mode = mode;
  assign fill_entry = staged_entry;
  assign fill_marks = {decoded_end, staged_end, decoded_start, staged_start};
  assign fill_match = match;
  assign fill_no_fill = no_fill;
  assign fill_page_stitch = staged_page_stitch | (crossing & continues & line_page_cross[next_block[1:0]]);
  assign fill_wait = hold_now;
  assign fill_resolve = release_done;
  assign fill_resolve_page_stitch = present & seq & line_page_cross[slot];

  assign event_stitch_wait = hold;

endmodule
