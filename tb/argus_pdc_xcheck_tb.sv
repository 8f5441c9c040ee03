`timescale 1ps/1ps

module argus_pdc_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 320;
  localparam int SINK_READY_CYCLE = 160;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  logic         lk_valid = 1'b0;
  wire          lk_ready;
  logic [37:6]  lk_addr = '0;
  logic [5:0]   lk_offset = '0;
  logic [1:0]   lk_mode = '0;
  logic         lk_seq = 1'b0;
  logic         lk_end = 1'b0;
  logic         fr_valid = 1'b0;
  wire          fr_ready;
  logic [37:6]  fr_addr = '0;
  logic [1:0]   fr_mode = '0;
  logic         fr_page_cross = 1'b0;
  logic [511:0] fr_data = '0;
  logic         sn_valid = 1'b0;
  logic [37:6]  sn_addr = '0;
  wire          dc_valid;
  logic         dc_ready = 1'b0;
  wire [255:0]  dc_bytes;
  wire [31:0]   dc_start;
  wire [31:0]   dc_end;
  wire [37:0]   dc_addr;
  wire [1:0]    dc_mode;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'd3;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hwdata = '0;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;

  argus_pdc dut (.*);

  // clocks from one source, rising edges aligned, 2:1
  always begin
    #555 clk_core = 1'b1;
    #556 clk_core = 1'b0;
  end

  always begin
    #555 clk_fabric = 1'b1;
    #1667 clk_fabric = 1'b0;
  end

  // control outputs, checked at every falling core edge once both resets end
  wire [4:0] control = {ahb_hresp, ahb_hreadyout, dc_valid, fr_ready, lk_ready};
  string control_name [5] = '{"lk_ready", "fr_ready", "dc_valid", "ahb_hreadyout", "ahb_hresp"};
  int unknown_cycles [5] = '{0, 0, 0, 0, 0};
  int first_unknown [5] = '{-1, -1, -1, -1, -1};
  int checked = 0;
  logic checking = 1'b0;

  always @(negedge clk_core) begin
    if (checking) begin
      for (int output_index = 0; output_index < 5; output_index++) begin
        if ($isunknown(control[output_index])) begin
          if (first_unknown[output_index] < 0)
            first_unknown[output_index] = checked;
          unknown_cycles[output_index]++;
        end
      end
      checked++;
    end
  end

  // Data outputs are reported and not judged. The dc_ window and marks are
  // loaded without reset from the line queue and the SRAMs and count only
  // with dc_valid, and ahb_hrdata is loaded by read transfers alone.
  function automatic int unknown_bits(input logic [1023:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  initial begin
    int failures;

    repeat (RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    @(negedge clk_core);
    checking = 1'b1;

    // The sink is held not ready for the first half, so that an unknown
    // output register cannot be loaded out of its state.
    repeat (SINK_READY_CYCLE) @(negedge clk_core);
    dc_ready = 1'b1;
    repeat (CHECK_CYCLES - SINK_READY_CYCLE) @(negedge clk_core);
    #1;
    checking = 1'b0;

    failures = 0;
    for (int output_index = 0; output_index < 5; output_index++) begin
      if (unknown_cycles[output_index]) begin
        $display("FAIL %s: X or Z in %0d of %0d cycles after reset, first in cycle %0d",
                 control_name[output_index], unknown_cycles[output_index], checked, first_unknown[output_index]);
        failures++;
      end
      else begin
        $display("PASS %s: known in all %0d cycles after reset", control_name[output_index], checked);
      end
    end
    $display("data outputs with unknown bits at the end: dc_bytes %0d/256, dc_start %0d/32, dc_end %0d/32, dc_addr %0d/38, dc_mode %0d/2, ahb_hrdata %0d/32",
             unknown_bits(dc_bytes, 256), unknown_bits(dc_start, 32), unknown_bits(dc_end, 32),
             unknown_bits(dc_addr, 38), unknown_bits(dc_mode, 2), unknown_bits(ahb_hrdata, 32));
    if (failures)
      $display("XCHECK FAIL: %0d control outputs unknown after reset", failures);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
