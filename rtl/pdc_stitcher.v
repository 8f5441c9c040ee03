module pdc_stitcher (
  input               clk,
  input               rst_n,
  input               scan_en,

  input               line_accept,
  input      [1:0]    line_accept_slot,
  input      [3:0]    line_tail,
  input      [3:0]    release_block,
  input      [2047:0] line_data,

  input      [7:0]    entry_seq,
  input      [7:0]    entry_resolved,
  input      [7:0]    entry_hit,
  input      [7:0]    entry_cancel,
  input      [7:0]    entry_crossing,
  input      [31:0]   entry_cross_position,
  input      [15:0]   entry_mode,

  input               pending,
  input               pending_decoded,
  input      [3:0]    pending_block,
  input      [3:0]    pending_position,

  output     [3:0]    hit_exit_valid,
  output     [59:0]   hit_exit_carry,
  output reg          pending_done,
  output reg [14:0]   pending_carry
);

  wire [3:0] lines_held = line_tail - release_block;
  reg  [3:0] exit_valid;
  reg  [3:0] exit_issued;

  // pending request
  // A hit block is served by its precompute when one is under way, and by
  // this request otherwise, because a snoop may have cancelled the hit after
  // its second window merged.
  reg        pending_issued;
  wire [3:0] pending_next = pending_block + 4'd1;
  wire       pending_covered = ~pending_decoded & (exit_valid[pending_block[1:0]] | exit_issued[pending_block[1:0]]);
  wire       pending_ready = pending & ~pending_covered & ~pending_issued & ~pending_done
                           & ((pending_next - release_block) < lines_held) & entry_seq[pending_next[2:0]];

  // hit precompute
  // The carry out of a hit block comes from the crossing start of its stored
  // marks, so it is ready before the block's second window merges.
  reg  [14:0] exit_carry [0:3];
  wire [2:0] candidate_ready;
  wire [3:0] candidate_block [0:2];

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_candidate
      wire [3:0] block = release_block + i;
      wire [3:0] next = block + 4'd1;
      wire [2:0] index = block[2:0];
      assign candidate_block[i] = block;
      assign candidate_ready[i] = ((next - release_block) < lines_held) & entry_seq[next[2:0]]
                                & entry_resolved[index] & entry_hit[index] & ~entry_cancel[index] & entry_crossing[index]
                                & ~exit_valid[block[1:0]] & ~exit_issued[block[1:0]];
    end
  endgenerate

  reg        issue;
  reg        issue_pending;
  reg [3:0]  issue_block;
  reg [3:0]  issue_position;

  always @(*) begin
    issue = 1'b1;
    issue_pending = 1'b0;
    issue_block = candidate_block[0];
    issue_position = entry_cross_position[4*candidate_block[0][2:0] +: 4];
    if (pending_ready) begin
      issue_pending = 1'b1;
      issue_block = pending_block;
      issue_position = pending_position;
    end
    else if (candidate_ready[0]) begin
      issue_block = candidate_block[0];
      issue_position = entry_cross_position[4*candidate_block[0][2:0] +: 4];
    end
    else if (candidate_ready[1]) begin
      issue_block = candidate_block[1];
      issue_position = entry_cross_position[4*candidate_block[1][2:0] +: 4];
    end
    else if (candidate_ready[2]) begin
      issue_block = candidate_block[2];
      issue_position = entry_cross_position[4*candidate_block[2][2:0] +: 4];
    end
    else
      issue = 1'b0;
  end

  // request register
  wire select_clock;

  pdc_clock_gate u_select_gate (
    .clock(clk),
    .enable(issue),
    .scan_enable(scan_en),
    .gated_clock(select_clock)
  );

  reg       select_valid;
  reg       select_pending;
  reg [3:0] select_block;
  reg [3:0] select_position;
  reg [1:0] select_mode;

  always @(posedge select_clock) begin
    select_pending <= issue_pending;
    select_block <= issue_block;
    select_position <= issue_position;
    select_mode <= entry_mode[2*issue_block[2:0] +: 2];
  end

  // crossing bytes: line bytes 50 to 63, then the next line
  wire [3:0]   select_next = select_block + 4'd1;
  wire [511:0] line = line_data[512*select_block[1:0] +: 512];
  wire [511:0] next_line = line_data[512*select_next[1:0] +: 512];
  wire [223:0] joined = {next_line[111:0], line[511:400]};
  wire [3:0]   held = 4'd14 - select_position;

  wire window_clock;

  pdc_clock_gate u_window_gate (
    .clock(clk),
    .enable(select_valid),
    .scan_enable(scan_en),
    .gated_clock(window_clock)
  );

  reg         window_valid;
  reg         window_pending;
  reg [3:0]   window_block;
  reg [3:0]   window_held;
  reg [119:0] window_bytes;
  reg [1:0]   window_mode;

  always @(posedge window_clock) begin
    window_pending <= select_pending;
    window_block <= select_block;
    window_held <= held;
    window_bytes <= joined[8*select_position +: 120];
    window_mode <= select_mode;
  end

  wire decode_clock;

  pdc_clock_gate u_decode_gate (
    .clock(clk),
    .enable(window_valid),
    .scan_enable(scan_en),
    .gated_clock(decode_clock)
  );

  wire [3:0] length;

  pdc_length_decoder u_decoder (
    .clk(decode_clock),
    .bytes_in(window_bytes),
    .mode(window_mode),
    .length(length)
  );

  // The length that gives each carry of 1 to 14 is found while the decoder
  // works, so that its length only meets an equality compare.
  reg [55:0] carry_length;
  reg [13:0] carry_possible;
  reg [4:0]  carry_sum;
  integer    t;

  always @(*) begin
    for (t = 1; t < 15; t = t + 1) begin
      carry_sum = {1'b0, window_held} + t[4:0];
      carry_length[4*(t-1) +: 4] = carry_sum[3:0];
      carry_possible[t-1] = (window_held != 4'd0) & ~carry_sum[4];
    end
  end

  // decoder stage
  reg        complete_valid;
  reg        complete_pending;
  reg [3:0]  complete_block;
  reg [55:0] complete_length;
  reg [13:0] complete_possible;

  always @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      window_valid <= 1'b0;
      complete_valid <= 1'b0;
    end
    else begin
      select_valid <= issue;
      window_valid <= select_valid;
      complete_valid <= window_valid;
    end
  end

  always @(posedge clk) begin
    if (window_valid) begin
      complete_pending <= window_pending;
      complete_block <= window_block;
      complete_length <= carry_length;
      complete_possible <= carry_possible;
    end
  end

  // carry: length less the bytes in the first line
  // A result for a block released meanwhile is dropped.
  wire        complete_present = (complete_block - release_block) < lines_held;
  wire        complete_exit = complete_valid & ~complete_pending & complete_present;

  // pending carry
  // A pending hit block takes its carry from the precompute, copied here as
  // it finishes, so that the merge stage reads one register.
  wire [1:0]  pending_slot = pending_block[1:0];
  wire        pending_hit = pending & ~pending_decoded & ~pending_done;
  wire        pending_complete = complete_valid & complete_pending & (complete_block == pending_block);
  wire        pending_hit_complete = pending_hit & complete_exit & (complete_block[1:0] == pending_slot);
  wire        pending_hit_ready = pending_hit & exit_valid[pending_slot];
  reg  [14:0] carry_select;
  integer     c;

  always @(*) begin
    carry_select = 15'd0;
    for (c = 1; c < 15; c = c + 1) begin
      carry_select[c] = complete_possible[c-1] & (length == complete_length[4*(c-1) +: 4]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      exit_valid <= 4'd0;
      exit_issued <= 4'd0;
      pending_issued <= 1'b0;
      pending_done <= 1'b0;
    end
    else begin
      if (issue & ~issue_pending)
        exit_issued[issue_block[1:0]] <= 1'b1;
      if (complete_exit)
        exit_valid[complete_block[1:0]] <= 1'b1;
      if (line_accept) begin
        exit_valid[line_accept_slot] <= 1'b0;
        exit_issued[line_accept_slot] <= 1'b0;
      end

      if (~pending) begin
        pending_issued <= 1'b0;
        pending_done <= 1'b0;
      end
      else begin
        if (issue & issue_pending)
          pending_issued <= 1'b1;
        if (pending_complete | pending_hit_complete | pending_hit_ready)
          pending_done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (complete_exit)
      exit_carry[complete_block[1:0]] <= carry_select;
    if (pending_complete | pending_hit_complete)
      pending_carry <= carry_select;
    else if (pending_hit_ready)
      pending_carry <= exit_carry[pending_slot];
  end

  assign hit_exit_valid = exit_valid;
  assign hit_exit_carry = {exit_carry[3], exit_carry[2], exit_carry[1], exit_carry[0]};

endmodule
