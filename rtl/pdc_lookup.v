module pdc_lookup (
  input              clk,
  input              rst_n,
  input              port_rst_n,
  input              enable,
  input              flush_start,

  input              lk_valid,
  output reg         lk_ready,
  input      [37:6]  lk_addr,
  input      [5:0]   lk_offset,
  input      [1:0]   lk_mode,
  input              lk_seq,

  input              sn_valid,
  input      [37:6]  sn_addr,

  input      [3:0]   release_block,

  output             accept,
  output reg [3:0]   accept_block,
  output             accept_seq,
  output             accept_no_fill,

  output reg         read_valid,
  output reg [2:0]   read_index,
  output reg         read_done,
  output reg [23:0]  read_tag,
  output reg [7:0]   read_set,
  output reg [1:0]   read_mode,
  output reg [5:0]   read_offset,
  output reg         read_seq,
  output     [135:0] tag_read_data,
  output     [511:0] mark_read_data,

  input              scrub_request,
  input      [7:0]   scrub_request_set,
  input      [3:0]   scrub_request_ways,

  input              fill_valid,
  input      [7:0]   fill_set,
  input      [3:0]   fill_way,
  input      [33:0]  fill_tag_word,
  input      [127:0] fill_mark_word,
  output             fill_grant,

  output             compare_valid,
  output     [37:6]  compare_addr,
  output     [1:0]   compare_mode,
  output             compare_snoop,

  output reg         walk_active,
  output reg [7:0]   walk_set,
  output             walk_step,
  output             event_snoop
);

  // snoop register
  reg        snoop_valid;
  reg [37:6] snoop_addr;

  always @(posedge clk) begin
    if (!port_rst_n)
      snoop_valid <= 1'b0;
    else
      snoop_valid <= sn_valid;
  end

  always @(posedge clk) begin
    if (sn_valid)
      snoop_addr <= sn_addr;
  end

  assign event_snoop = snoop_valid;

  // lookup queue, two entries ahead of the SRAM port
  reg [1:0]  queue_valid;
  reg        queue_read;
  reg        queue_write;
  reg [2:0]  queue_index [0:1];
  reg [37:6] queue_addr [0:1];
  reg [5:0]  queue_offset [0:1];
  reg [1:0]  queue_mode [0:1];
  reg        queue_seq [0:1];
  reg [1:0]  queue_skip;
  reg        seen_block;

  wire        head_valid = queue_valid[queue_read];
  wire        head_skip = queue_skip[queue_read];
  wire [37:6] head_addr = queue_addr[queue_read];

  wire no_read = walk_active | flush_start | ~enable;

  assign accept = lk_valid & lk_ready;
  assign accept_seq = lk_seq & seen_block;
  assign accept_no_fill = no_read;

  reg        scrub_valid;
  reg [7:0]  scrub_set;
  reg [3:0]  scrub_ways;

  // port arbitration: walk, snoop, lookup, scrub, fill
  // During a walk every set is invalid or still to be walked, so a snoop then
  // only marks the items in flight and leaves the port to the walk.
  wire use_walk = walk_active;
  wire use_snoop = ~walk_active & snoop_valid;
  wire use_lookup = ~use_snoop & ~walk_active & head_valid & ~head_skip;
  wire use_scrub = ~use_snoop & ~walk_active & ~use_lookup & scrub_valid;
  wire use_fill = ~use_snoop & ~walk_active & ~use_lookup & ~scrub_valid & fill_valid & enable;

  assign fill_grant = use_fill;
  assign walk_step = use_walk;

  wire pop = head_valid & (head_skip | use_lookup);

  // The accept comes from the port late in the cycle, so it only picks
  // between the two outcomes.
  wire [1:0] queue_count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
  wire [1:0] queue_count_kept = queue_count - {1'b0, pop};
  wire [1:0] queue_count_accepted = queue_count_kept + 2'd1;
  wire [3:0] blocks_kept = accept_block - release_block;
  wire [3:0] blocks_accepted = blocks_kept + 4'd1;
  wire       ready_kept = (queue_count_kept != 2'd2) & (blocks_kept < 4'd8);
  wire       ready_accepted = (queue_count_accepted != 2'd2) & (blocks_accepted < 4'd8);
  wire [3:0] accept_block_next = accept_block + {3'd0, accept};

  // The ready register takes the pin's reset, one edge ahead of the logic
  // behind it, and opens in the edge at which that logic is still held.
  always @(posedge clk) begin
    if (!port_rst_n)
      lk_ready <= 1'b0;
    else if (!rst_n)
      lk_ready <= 1'b1;
    else
      lk_ready <= accept ? ready_accepted : ready_kept;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      accept_block <= 4'd0;
      queue_valid <= 2'b00;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      seen_block <= 1'b0;
    end
    else begin
      accept_block <= accept_block_next;
      if (accept)
        seen_block <= 1'b1;
      if (accept)
        queue_write <= ~queue_write;
      if (pop)
        queue_read <= ~queue_read;
      if (accept)
        queue_valid[queue_write] <= 1'b1;
      if (pop)
        queue_valid[queue_read] <= 1'b0;
    end
  end

  // a flush turns queued lookups into misses
  always @(posedge clk) begin
    if (flush_start)
      queue_skip <= 2'b11;
    if (accept)
      queue_skip[queue_write] <= no_read;
  end

  always @(posedge clk) begin
    if (accept) begin
      queue_index[queue_write] <= accept_block[2:0];
      queue_addr[queue_write] <= lk_addr;
      queue_offset[queue_write] <= lk_offset;
      queue_mode[queue_write] <= lk_mode;
      queue_seq[queue_write] <= accept_seq;
    end
  end

  // read stage
  always @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= pop;
  end

  always @(posedge clk) begin
    if (pop) begin
      read_index <= queue_index[queue_read];
      read_done <= use_lookup;
      read_tag <= head_addr[37:14];
      read_set <= head_addr[13:6];
      read_mode <= queue_mode[queue_read];
      read_offset <= queue_offset[queue_read];
      read_seq <= queue_seq[queue_read];
    end
  end

  // parity scrub
  always @(posedge clk) begin
    if (!rst_n)
      scrub_valid <= 1'b0;
    else if (use_scrub)
      scrub_valid <= 1'b0;
    else if (scrub_request)
      scrub_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (scrub_request & ~scrub_valid) begin
      scrub_set <= scrub_request_set;
      scrub_ways <= scrub_request_ways;
    end
  end

  // invalidation walk
  always @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_set <= 8'd0;
    end
    else if (flush_start) begin
      walk_active <= 1'b1;
      walk_set <= 8'd0;
    end
    else if (use_walk) begin
      walk_set <= walk_set + 8'd1;
      if (walk_set == 8'd255)
        walk_active <= 1'b0;
    end
  end

  // SRAM port
  reg [7:0]  port_set;
  reg [3:0]  tag_enable;
  reg [3:0]  tag_write;
  reg [3:0]  mark_enable;
  reg [3:0]  mark_write;

  always @(*) begin
    if (use_walk) begin
      port_set = walk_set;
      tag_enable = 4'b1111;
      tag_write = 4'b1111;
      mark_enable = 4'b0000;
      mark_write = 4'b0000;
    end
    else if (use_snoop) begin
      port_set = snoop_addr[13:6];
      tag_enable = 4'b1111;
      tag_write = 4'b1111;
      mark_enable = 4'b0000;
      mark_write = 4'b0000;
    end
    else if (use_lookup) begin
      port_set = head_addr[13:6];
      tag_enable = 4'b1111;
      tag_write = 4'b0000;
      mark_enable = 4'b1111;
      mark_write = 4'b0000;
    end
    else if (use_scrub) begin
      port_set = scrub_set;
      tag_enable = scrub_ways;
      tag_write = scrub_ways;
      mark_enable = 4'b0000;
      mark_write = 4'b0000;
    end
    else begin
      port_set = fill_set;
      tag_enable = fill_way & {4{use_fill}};
      tag_write = fill_way & {4{use_fill}};
      mark_enable = fill_way & {4{use_fill}};
      mark_write = fill_way & {4{use_fill}};
    end
  end

  wire [33:0] tag_word = use_fill ? fill_tag_word : 34'd0;

  pdc_sram_tag u_tag_way0 (
    .clock(clk),
    .enable(tag_enable[0]),
    .write(tag_write[0]),
    .address(port_set),
    .write_data(tag_word),
    .read_data(tag_read_data[33:0])
  );

  pdc_sram_tag u_tag_way1 (
    .clock(clk),
    .enable(tag_enable[1]),
    .write(tag_write[1]),
    .address(port_set),
    .write_data(tag_word),
    .read_data(tag_read_data[67:34])
  );

  pdc_sram_tag u_tag_way2 (
    .clock(clk),
    .enable(tag_enable[2]),
    .write(tag_write[2]),
    .address(port_set),
    .write_data(tag_word),
    .read_data(tag_read_data[101:68])
  );

  pdc_sram_tag u_tag_way3 (
    .clock(clk),
    .enable(tag_enable[3]),
    .write(tag_write[3]),
    .address(port_set),
    .write_data(tag_word),
    .read_data(tag_read_data[135:102])
  );

  pdc_sram_mark u_mark_way0 (
    .clock(clk),
    .enable(mark_enable[0]),
    .write(mark_write[0]),
    .address(port_set),
    .write_data(fill_mark_word),
    .read_data(mark_read_data[127:0])
  );

  pdc_sram_mark u_mark_way1 (
    .clock(clk),
    .enable(mark_enable[1]),
    .write(mark_write[1]),
    .address(port_set),
    .write_data(fill_mark_word),
    .read_data(mark_read_data[255:128])
  );

  pdc_sram_mark u_mark_way2 (
    .clock(clk),
    .enable(mark_enable[2]),
    .write(mark_write[2]),
    .address(port_set),
    .write_data(fill_mark_word),
    .read_data(mark_read_data[383:256])
  );

  pdc_sram_mark u_mark_way3 (
    .clock(clk),
    .enable(mark_enable[3]),
    .write(mark_write[3]),
    .address(port_set),
    .write_data(fill_mark_word),
    .read_data(mark_read_data[511:384])
  );

  // compare network
  assign compare_valid = snoop_valid | use_fill;
  assign compare_snoop = snoop_valid;
  assign compare_addr = snoop_valid ? snoop_addr : {fill_tag_word[23:0], fill_set};
  assign compare_mode = fill_tag_word[25:24];

endmodule
