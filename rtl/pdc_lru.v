module pdc_lru (
  input        clk,
  input        rst_n,

  input        walk_step,
  input  [7:0] walk_set,
  input        hit_touch,
  input  [7:0] hit_set,
  input  [3:0] hit_way,
  input        fill_touch,
  input  [7:0] fill_set,
  input  [3:0] fill_way,

  input  [7:0] read_set,
  output [2:0] read_tree
);

  // A fill touches the tree two cycles after its write, on the edge where a
  // lookup read in the same cycle would have touched it, so the two never meet.
  reg       fill_delay_valid [0:1];
  reg [7:0] fill_delay_set [0:1];
  reg [3:0] fill_delay_way [0:1];

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_delay_valid[0] <= 1'b0;
      fill_delay_valid[1] <= 1'b0;
    end
    else begin
      fill_delay_valid[0] <= fill_touch;
      fill_delay_valid[1] <= fill_delay_valid[0];
    end
  end

  always @(posedge clk) begin
    fill_delay_set[0] <= fill_set;
    fill_delay_way[0] <= fill_way;
    fill_delay_set[1] <= fill_delay_set[0];
    fill_delay_way[1] <= fill_delay_way[0];
  end

  // write port
  // The invalidation walk also clears the tree.
  wire       write = walk_step | hit_touch | fill_delay_valid[1];
  wire [7:0] write_set = walk_step ? walk_set : hit_touch ? hit_set : fill_delay_set[1];
  wire [3:0] write_way = walk_step ? 4'b0000 : hit_touch ? hit_way : fill_delay_way[1];
  wire       write_left = write_way[0] | write_way[1];
  wire       write_right = write_way[2] | write_way[3];

  // pseudo-LRU tree
  wire [255:0] root;
  wire [255:0] left;
  wire [255:0] right;

  genvar s;
  generate
    for (s = 0; s < 256; s = s + 1) begin : g_set
      reg  root_bit;
      reg  left_bit;
      reg  right_bit;
      wire selected = write & (write_set == s);

      always @(posedge clk) begin
        if (selected)
          root_bit <= write_left;
        if (selected & ~write_right)
          left_bit <= write_way[0];
        if (selected & ~write_left)
          right_bit <= write_way[2];
      end

      assign root[s] = root_bit;
      assign left[s] = left_bit;
      assign right[s] = right_bit;
    end
  endgenerate

  // read port
  // The fill that reads the tree is written at the earliest one cycle later,
  // before the last three touches have reached the tree: the one written at
  // this edge, the fill written a cycle ago and the fill being written now.
  // They are applied here, so that fills of one set close together take
  // different ways.
  reg        read_root;
  reg        read_left;
  reg        read_right;

  wire       write_hit = write & (write_set == read_set);
  wire       delay_hit = fill_delay_valid[0] & (fill_delay_set[0] == read_set);
  wire       fill_hit = fill_touch & (fill_set == read_set);
  wire       delay_left = fill_delay_way[0][0] | fill_delay_way[0][1];
  wire       delay_right = fill_delay_way[0][2] | fill_delay_way[0][3];
  wire       fill_left = fill_way[0] | fill_way[1];
  wire       fill_right = fill_way[2] | fill_way[3];

  always @(*) begin
    read_root = root[read_set];
    read_left = left[read_set];
    read_right = right[read_set];
    if (write_hit) begin
      read_root = write_left;
      if (!write_right)
        read_left = write_way[0];
      if (!write_left)
        read_right = write_way[2];
    end
    if (delay_hit) begin
      read_root = delay_left;
      if (!delay_right)
        read_left = fill_delay_way[0][0];
      if (!delay_left)
        read_right = fill_delay_way[0][2];
    end
    if (fill_hit) begin
      read_root = fill_left;
      if (!fill_right)
        read_left = fill_way[0];
      if (!fill_left)
        read_right = fill_way[2];
    end
  end

  assign read_tree = {read_root, read_left, read_right};

endmodule
