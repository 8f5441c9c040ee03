module pdc_output (
  input              clk,
  input              rst_n,
  input              port_rst_n,
  input              scan_en,

  input              merge_valid,
  input      [255:0] merge_bytes,
  input      [31:0]  merge_start,
  input      [31:0]  merge_end,
  input      [37:0]  merge_addr,
  input      [1:0]   merge_mode,
  input              merge_held,
  input      [4:0]   merge_cross,
  input              release_valid,
  input              release_clear,
  output             output_ready,
  output             output_released,
  output             output_empty,

  output             dc_valid,
  input              dc_ready,
  output reg [255:0] dc_bytes,
  output reg [31:0]  dc_start,
  output reg [31:0]  dc_end,
  output reg [37:0]  dc_addr,
  output reg [1:0]   dc_mode,
  output             event_window
);

  reg out_valid;
  reg out_held;
  reg skid_valid;
  reg skid_held;

  reg [4:0]   out_cross;
  reg [255:0] skid_bytes;
  reg [31:0]  skid_start;
  reg [31:0]  skid_end;
  reg [37:0]  skid_addr;
  reg [1:0]   skid_mode;
  reg [4:0]   skid_cross;

  wire take = ~out_valid | (~out_held & dc_ready);
  wire skid_next = ~take & (skid_valid | merge_valid);
  wire release_apply = out_valid & out_held & release_valid;

  // The logic behind the port leaves reset one edge after the pin, so the
  // valid is closed by a register of the pin's own reset.
  reg port_open;

  (* keep *)
  always @(posedge clk) begin
    port_open <= port_rst_n;
  end

  assign dc_valid = out_valid & ~out_held & port_open;
  assign event_window = dc_valid & dc_ready;
  assign output_ready = ~skid_valid;
  assign output_released = release_apply;
  assign output_empty = ~out_valid & ~skid_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_held <= 1'b0;
      skid_valid <= 1'b0;
      skid_held <= 1'b0;
    end
    else begin
      if (take) begin
        out_valid <= skid_valid | merge_valid;
        out_held <= skid_valid ? skid_held : merge_held;
      end
      else if (release_apply)
        out_held <= 1'b0;

      skid_valid <= skid_next;

      if (~skid_valid)
        skid_held <= merge_held;
    end
  end

  // skid window, loaded whenever it is free
  wire skid_clock;

  pdc_clock_gate u_skid_gate (
    .clock(clk),
    .enable(~skid_valid),
    .scan_enable(scan_en),
    .gated_clock(skid_clock)
  );

  always @(posedge skid_clock) begin
    skid_bytes <= merge_bytes;
    skid_start <= merge_start;
    skid_end <= merge_end;
    skid_addr <= merge_addr;
    skid_mode <= merge_mode;
    skid_cross <= merge_cross;
  end

  // Copies of skid_valid steer the output select, one for each group of
  // output bits, so that no copy drives the whole register.
  wire [3:0] skid_select;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_skid_select
      reg full;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n)
          full <= 1'b0;
        else
          full <= skid_next;
      end

      assign skid_select[g] = full;
    end
  endgenerate

  // output register
  wire out_clock;
  wire start_clock;

  pdc_clock_gate u_out_gate (
    .clock(clk),
    .enable(take),
    .scan_enable(scan_en),
    .gated_clock(out_clock)
  );

  pdc_clock_gate u_start_gate (
    .clock(clk),
    .enable(take | release_apply),
    .scan_enable(scan_en),
    .gated_clock(start_clock)
  );

  always @(posedge out_clock) begin
    dc_bytes[127:0] <= skid_select[0] ? skid_bytes[127:0] : merge_bytes[127:0];
    dc_bytes[255:128] <= skid_select[1] ? skid_bytes[255:128] : merge_bytes[255:128];
    dc_end <= skid_select[2] ? skid_end : merge_end;
    dc_addr <= skid_select[3] ? skid_addr : merge_addr;
    dc_mode <= skid_select[3] ? skid_mode : merge_mode;
    out_cross <= skid_select[3] ? skid_cross : merge_cross;
  end

  // mark select: all marks, or all but the crossing start of a held window
  wire [31:0] cross_mask = {31'd0, release_clear} << out_cross;

  always @(posedge start_clock) begin
    if (release_apply)
      dc_start <= dc_start & ~cross_mask;
    else
      dc_start <= skid_select[2] ? skid_start : merge_start;
  end

endmodule
