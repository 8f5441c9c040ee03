module pdc_window_seq (
  input               clk,
  input               rst_n,
  input               scan_en,

  input               accept,
  input      [2:0]    accept_index,
  input      [3:0]    line_tail,
  input      [3:0]    head_block,
  input               head_window,
  input               need_decode,
  input               result_pop,

  input      [2047:0] line_data,
  input               line_accept,
  input      [367:0]  fr_bytes,
  input      [7:0]    entry_seq,
  input      [7:0]    entry_resolved,
  input      [7:0]    entry_hit,
  input      [7:0]    entry_cancel,
  input      [7:0]    entry_confirm,
  input      [2:0]    resolving_index,
  input               resolving_seq,
  input               resolving_redirect,
  input               resolving_confirm,
  input      [7:0]    entry_carry_confirmed,
  input      [47:0]   entry_offset,
  input      [15:0]   entry_mode,

  output reg [367:0]  window_bytes,
  output reg [7:0]    window_mode,
  output     [3:0]    decoder_clock,
  output              resolver_clock,
  output     [4:0]    resolver_redirect_entry,

  input      [511:0]  resolver_starts,
  input      [63:0]   resolver_exits,
  input      [79:0]   resolver_last_starts,
  input      [15:0]   resolver_ends_inside,

  output              result_valid,
  output     [4:0]    result_tag,
  output              result_lookahead,
  output     [4:0]    result_redirect_entry,
  output     [511:0]  result_starts,
  output     [63:0]   result_exits,
  output     [79:0]   result_last_starts,
  output     [15:0]   result_ends_inside
);

  localparam [4:0] LEAD = 5'd5;

  // sequencer position
  // The position never passes the line tail, so a line is queued exactly when
  // its block is not the tail. When the merge stage has passed the position,
  // the sequencer spends one cycle catching up.
  reg  [4:0] position;
  wire [4:0] head_position = {head_block, head_window};
  wire [4:0] behind = head_position - position;
  wire       catch_up = (behind != 5'd0) & ~behind[4];
  wire [3:0] block = position[4:1];
  wire       window = position[0];
  wire [2:0] index = block[2:0];
  wire [3:0] next_block = block + 4'd1;
  wire       present = (block != line_tail) & ~catch_up;
  // A first window is also aligned on the edge that accepts its line, from
  // the port, so that a sequential hit whose carry is not yet known can be
  // decoded without delaying the line behind it.
  wire       tail_first = (block == line_tail) & ~window;
  wire       arriving = line_accept & tail_first & ~catch_up;
  wire       next_present = next_block != line_tail;

  reg  [7:0] force_decode;
  reg  [7:0] aligned_first;
  reg  [7:0] aligned_second;

  // A hit is skipped only while the sequencer has less lead over the merge
  // stage than the decode pipeline is deep. With that lead it decodes hits as
  // well, so that a hit refuted in the merge stage finds its decoded marks.
  wire [4:0] lead = position - head_position;
  wire needed = need_decode & (head_block[2:0] == index);
  wire skippable = entry_resolved[index] & entry_hit[index] & ~entry_cancel[index] & ~force_decode[index] & ~needed
                 & (entry_carry_confirmed[index] | (~entry_seq[index] & entry_confirm[index])) & (lead < LEAD);

  // replay
  // A hit that the merge stage refutes after the sequencer passed it is
  // decoded again from the merge position, behind a flush of the decode stages.
  wire [4:0] ahead = position - head_position;
  wire       passed = (ahead != 5'd0) & ~ahead[4];
  wire       head_aligned = head_window ? aligned_second[head_block[2:0]] : aligned_first[head_block[2:0]];
  wire       replay = need_decode & passed & ~head_aligned;

  // decode stage control
  reg        valid_window;
  reg        valid_length;
  reg        valid_resolve;
  reg        valid_middle;
  reg        valid_result;
  reg [1:0]  queue_count;
  wire       advance = ~(valid_result & (queue_count == 2'd2));
  wire       skip = ~window & skippable;
  wire       align = advance & (present | arriving) & ~skip;

  // A hit whose first window was aligned before it was resolved has its
  // second window passed over once it is resolved, on that edge or later,
  // and the next line's first window is aligned in its place. Otherwise a
  // miss behind hits that were queued before they were resolved leaves a
  // cycle or two late. The resolution comes late in the cycle, and a
  // redirect hit's confirmation latest, so that term enters last, and the
  // pass-over selects only between values prepared for both cases, in the
  // last mux ahead of each register.
  wire       next_arriving = line_accept & (line_tail == next_block);
  wire       skip_base = window & (next_present | next_arriving) & (lead < LEAD);
  wire       resolving_here = resolving_index == index;
  wire       skip_early = skip_base & (skippable | (resolving_here & resolving_seq));
  wire       skip_late = skip_base & resolving_here & resolving_redirect;
  wire       skip_second = skip_early | (skip_late & resolving_confirm);
  wire [2:0] next_index = next_block[2:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      position <= 5'd0;
      aligned_first <= 8'd0;
      aligned_second <= 8'd0;
      force_decode <= 8'd0;
    end
    else begin
      if (replay | catch_up)
        position <= head_position;
      else if (advance & (present | arriving))
        position <= (skip | skip_second) ? {next_block, skip_second} : position + 5'd1;

      if (replay) begin
        aligned_first <= 8'd0;
        aligned_second <= 8'd0;
      end
      else if (align & skip_second)
        aligned_first[next_index] <= 1'b1;
      else if (align & ~window)
        aligned_first[index] <= 1'b1;
      else if (align & window)
        aligned_second[index] <= 1'b1;

      if (accept) begin
        aligned_first[accept_index] <= 1'b0;
        aligned_second[accept_index] <= 1'b0;
        force_decode[accept_index] <= 1'b0;
      end

      if (need_decode)
        force_decode[head_block[2:0]] <= 1'b1;
    end
  end

  // window register: 32 bytes and 14 look-ahead bytes
  wire [1:0]   slot = block[1:0];
  wire [1:0]   next_slot = next_block[1:0];
  wire [511:0] line = line_data[512*slot +: 512];
  wire [511:0] next_line = line_data[512*next_slot +: 512];

  // The next line may arrive on the very edge that aligns the second window,
  // so its first bytes are taken from the port to keep the look-ahead.
  wire [111:0] lookahead_bytes = next_present ? next_line[111:0] : fr_bytes[111:0];
  wire [367:0] first_bytes = tail_first ? fr_bytes : line[367:0];
  wire [367:0] current_bytes = window ? {lookahead_bytes, line[511:256]} : first_bytes;
  wire [367:0] next_first = next_present ? next_line[367:0] : fr_bytes;
  wire [367:0] aligned_bytes = skip_second ? next_first : current_bytes;

  wire window_clock;

  pdc_clock_gate u_window_gate (
    .clock(clk),
    .enable(align),
    .scan_enable(scan_en),
    .gated_clock(window_clock)
  );

  reg [4:0] tag_window;
  reg       lookahead_window;
  reg [4:0] redirect_window;

  // The mode reaches every byte classifier, so each group of eight decoders
  // has its own copy.
  (* keep *)
  always @(posedge window_clock) begin
    window_mode <= {4{skip_second ? entry_mode[2*next_index +: 2] : entry_mode[2*index +: 2]}};
  end

  always @(posedge window_clock) begin
    window_bytes <= aligned_bytes;
    tag_window <= skip_second ? {next_block, 1'b0} : position;
    lookahead_window <= skip_second | ~window | ((next_present | next_arriving) & entry_seq[next_index]);
    redirect_window <= skip_second ? entry_offset[6*next_index +: 5] : entry_offset[6*index +: 5];
  end

  // length decoder and resolver stage clocks
  wire length_enable = advance & valid_window;
  wire resolve_enable = advance & (valid_length | valid_resolve | valid_middle);

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_decoder_gate
      pdc_clock_gate u_gate (
        .clock(clk),
        .enable(length_enable),
        .scan_enable(scan_en),
        .gated_clock(decoder_clock[g])
      );
    end
  endgenerate

  pdc_clock_gate u_resolver_gate (
    .clock(clk),
    .enable(resolve_enable),
    .scan_enable(scan_en),
    .gated_clock(resolver_clock)
  );

  // tags beside the decode stages
  reg [4:0] tag_length;
  reg       lookahead_length;
  reg [4:0] redirect_length;
  reg [4:0] tag_resolve;
  reg       lookahead_resolve;
  reg [4:0] redirect_resolve;
  reg [4:0] tag_middle;
  reg       lookahead_middle;
  reg [4:0] redirect_middle;
  reg [4:0] tag_result;
  reg       lookahead_result;
  reg [4:0] redirect_result;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_window <= 1'b0;
      valid_length <= 1'b0;
      valid_resolve <= 1'b0;
      valid_middle <= 1'b0;
      valid_result <= 1'b0;
    end
    else if (replay) begin
      valid_window <= 1'b0;
      valid_length <= 1'b0;
      valid_resolve <= 1'b0;
      valid_middle <= 1'b0;
      valid_result <= 1'b0;
    end
    else if (advance) begin
      valid_window <= align;
      valid_length <= valid_window;
      valid_resolve <= valid_length;
      valid_middle <= valid_resolve;
      valid_result <= valid_middle;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      tag_length <= tag_window;
      lookahead_length <= lookahead_window;
      redirect_length <= redirect_window;
      tag_resolve <= tag_length;
      lookahead_resolve <= lookahead_length;
      redirect_resolve <= redirect_length;
      tag_middle <= tag_resolve;
      lookahead_middle <= lookahead_resolve;
      redirect_middle <= redirect_resolve;
      tag_result <= tag_middle;
      lookahead_result <= lookahead_middle;
      redirect_result <= redirect_middle;
    end
  end

  assign resolver_redirect_entry = redirect_length;

  // result queue
  // The resolver output is read directly while the queue is empty, so that
  // a missed line's first window reaches the output register at edge 6.
  localparam RESULT = 5 + 1 + 5 + 512 + 64 + 80 + 16;

  wire [RESULT-1:0] resolver_result = {tag_result, lookahead_result, redirect_result, resolver_starts, resolver_exits,
                                       resolver_last_starts, resolver_ends_inside};
  wire [2*RESULT-1:0] queue_data;
  reg                 queue_read;
  reg                 queue_write;
  wire                queue_push = advance & valid_result & ~(result_pop & (queue_count == 2'd0));
  wire                queue_pop = result_pop & (queue_count != 2'd0);

  generate
    for (g = 0; g < 2; g = g + 1) begin : g_result
      wire              result_clock;
      reg  [RESULT-1:0] data;

      pdc_clock_gate u_result_gate (
        .clock(clk),
        .enable(advance & valid_result & (queue_write == g)),
        .scan_enable(scan_en),
        .gated_clock(result_clock)
      );

      always @(posedge result_clock) begin
        data <= resolver_result;
      end

      assign queue_data[RESULT*g +: RESULT] = data;
    end
  endgenerate

  wire [1:0] count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
  wire       read_next = queue_read ^ queue_pop;

  always @(posedge clk) begin
    if (!rst_n | replay) begin
      queue_count <= 2'd0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end
    else begin
      queue_count <= count_next;
      queue_read <= read_next;
      if (queue_push)
        queue_write <= ~queue_write;
    end
  end

  // head select
  // The select steers every result bit into the merge stage, so it is
  // registered one-hot, and each quarter of the result has its own copy.
  localparam COPIES = 4;
  localparam SLICE = (RESULT + COPIES - 1) / COPIES;

  wire [RESULT-1:0] head;

  generate
    for (g = 0; g < COPIES; g = g + 1) begin : g_head
      localparam LOW = SLICE * g;
      localparam WIDTH = (g == COPIES - 1) ? RESULT - LOW : SLICE;

      reg from_resolver;
      reg from_first;
      reg from_second;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n | replay) begin
          from_resolver <= 1'b1;
          from_first <= 1'b0;
          from_second <= 1'b0;
        end
        else begin
          from_resolver <= count_next == 2'd0;
          from_first <= (count_next != 2'd0) & ~read_next;
          from_second <= (count_next != 2'd0) & read_next;
        end
      end

      assign head[LOW +: WIDTH] = ({WIDTH{from_resolver}} & resolver_result[LOW +: WIDTH])
                                | ({WIDTH{from_first}} & queue_data[LOW +: WIDTH])
                                | ({WIDTH{from_second}} & queue_data[RESULT + LOW +: WIDTH]);
    end
  endgenerate

  assign result_valid = (queue_count != 2'd0) | valid_result;
  assign {result_tag, result_lookahead, result_redirect_entry, result_starts, result_exits, result_last_starts,
          result_ends_inside} = head;

endmodule
