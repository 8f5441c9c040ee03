module pdc_line_queue (
  input               clk,
  input               rst_n,
  input               port_rst_n,
  input               scan_en,

  input               fr_valid,
  output reg          fr_ready,
  input               fr_page_cross,
  input      [511:0]  fr_data,

  input      [3:0]    release_block,
  input               release_step,
  output reg [3:0]    line_tail,
  output              line_accept,
  output     [1:0]    line_accept_slot,
  output     [2047:0] line_data,
  output     [3:0]    line_page_cross
);

  assign line_accept = fr_valid & fr_ready;
  assign line_accept_slot = line_tail[1:0];

  // The accept and the release decision both come late in the cycle, so the
  // room is found for each case beforehand and they only pick one.
  wire [3:0] tail_next = line_tail + {3'd0, line_accept};
  wire [3:0] lines_held = line_tail - release_block;
  wire [3:0] lines_accepted = lines_held + 4'd1;
  wire [3:0] lines_released = lines_held - 4'd1;
  wire       room_held = lines_held < 4'd4;
  wire       room_accepted = lines_accepted < 4'd4;
  wire       room_released = lines_released < 4'd4;

  // The ready register takes the pin's reset, one edge ahead of the queue.
  always @(posedge clk) begin
    if (!port_rst_n)
      fr_ready <= 1'b0;
    else if (!rst_n)
      fr_ready <= 1'b1;
    else if (line_accept == release_step)
      fr_ready <= room_held;
    else if (line_accept)
      fr_ready <= room_accepted;
    else
      fr_ready <= room_released;
  end

  always @(posedge clk) begin
    if (!rst_n)
      line_tail <= 4'd0;
    else
      line_tail <= tail_next;
  end

  // four lines, each written straight from the port
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      wire        slot_clock;
      reg [511:0] bytes;
      reg         page_cross;

      pdc_clock_gate u_slot_gate (
        .clock(clk),
        .enable(line_accept & (line_tail[1:0] == s)),
        .scan_enable(scan_en),
        .gated_clock(slot_clock)
      );

      always @(posedge slot_clock) begin
        bytes <= fr_data;
        page_cross <= fr_page_cross;
      end

      assign line_data[512*s +: 512] = bytes;
      assign line_page_cross[s] = page_cross;
    end
  endgenerate

endmodule
