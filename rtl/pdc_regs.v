module pdc_regs (
  input             clk_core,
  input             clk_fabric,
  input             rst_core_n,
  input             core_reset_n,
  input             rst_fabric_n,

  input             ahb_hsel,
  input      [11:0] ahb_haddr,
  input      [1:0]  ahb_htrans,
  input             ahb_hwrite,
  input      [2:0]  ahb_hsize,
  input             ahb_hready,
  input      [31:0] ahb_hwdata,
  output reg [31:0] ahb_hrdata,
  output reg        ahb_hreadyout,
  output reg        ahb_hresp,

  input             event_lookup,
  input             event_hit,
  input             event_miss,
  input             event_fill,
  input      [2:0]  event_fill_drop,
  input             event_snoop,
  input             event_parity,
  input             event_page_stitch,
  input             event_window,
  input             event_stitch_wait,
  input             event_refuted,

  input             status_walk,
  input             status_held,
  input             status_empty,

  output            enable,
  output            flush_start
);

  localparam COUNTERS = 11;
  localparam [31:0] IDENTITY = 32'h41504443;

  // core event counters
  wire [3*COUNTERS-1:0] increment;
  assign increment[2:0] = {2'b00, event_lookup};
  assign increment[5:3] = {2'b00, event_hit};
  assign increment[8:6] = {2'b00, event_miss};
  assign increment[11:9] = {2'b00, event_fill};
  assign increment[14:12] = event_fill_drop;
  assign increment[17:15] = {2'b00, event_snoop};
  assign increment[20:18] = {2'b00, event_parity};
  assign increment[23:21] = {2'b00, event_page_stitch};
  assign increment[26:24] = {2'b00, event_window};
  assign increment[29:27] = {2'b00, event_stitch_wait};
  assign increment[32:30] = {2'b00, event_refuted};

  // The events leave the merge stage late in the cycle, so they are
  // registered before they reach the counters' carry chains.
  reg  [3*COUNTERS-1:0] step;

  always @(posedge clk_core) begin
    if (!core_reset_n)
      step <= {3*COUNTERS{1'b0}};
    else
      step <= increment;
  end

  wire [32*COUNTERS-1:0] counts;

  genvar i;
  generate
    for (i = 0; i < COUNTERS; i = i + 1) begin : g_counter
      reg  [15:0] low;
      reg  [15:0] low_seen;
      reg  [15:0] high;
      reg         carry;
      wire [16:0] low_sum = {1'b0, low} + {14'd0, step[3*i +: 3]};

      // The upper half takes the lower half's carry one cycle later, and the
      // lower half is read from a copy of the same age, so a read sees a
      // consistent count one cycle old and no 32-bit carry chain is built.
      always @(posedge clk_core) begin
        if (!core_reset_n) begin
          low <= 16'd0;
          low_seen <= 16'd0;
          high <= 16'd0;
          carry <= 1'b0;
        end
        else begin
          low <= low_sum[15:0];
          carry <= low_sum[16];
          low_seen <= low;
          high <= high + {15'd0, carry};
        end
      end

      wire [31:0] count = {high, low_seen};

      assign counts[32*i +: 32] = count;
    end
  endgenerate

  // The read data register is the fabric copy of the register being read.
  // It takes the core counter or status bit at the address edge, one core
  // cycle after the core register launched it, so a read right after a core
  // reset already returns the count since the reset.
  wire [2:0] status = {status_empty, status_held, status_walk};

  // flush handshake
  // The request is a fabric level and the acknowledge a core level, so a
  // fabric reset drops the request without starting a flush, and a request
  // that rises during a core reset is absorbed by the walk that the reset
  // starts. A flush written while the acknowledge is still high waits in
  // flush_again until the handshake has returned to idle.
  reg flush_request;
  reg flush_again;
  reg flush_acknowledge;

  assign flush_start = flush_request & ~flush_acknowledge;

  always @(posedge clk_core) begin
    flush_acknowledge <= flush_request;
  end

  // address phase
  wire transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire is_control = ahb_haddr == 12'h000;
  wire is_status = ahb_haddr == 12'h004;
  wire is_identity = ahb_haddr == 12'h008;
  wire is_counter = (ahb_haddr[1:0] == 2'b00) & (ahb_haddr >= 12'h010) & (ahb_haddr <= 12'h038);
  wire mapped = is_control | is_status | is_identity | is_counter;
  wire refused = ~mapped | (ahb_hsize != 3'b010) | (~rst_core_n & ~is_identity);
  wire [3:0] counter_index = ahb_haddr[5:2] - 4'd4;

  reg        control_enable;
  reg        write_pending;
  reg        error_first;

  wire control_write = write_pending;
  wire flush_write = control_write & ahb_hwdata[1];
  wire enable_next = control_write ? ahb_hwdata[0] : control_enable;

  reg [31:0] read_value;

  always @(*) begin
    if (is_control)
      read_value = {31'd0, enable_next};
    else if (is_status)
      read_value = {29'd0, status};
    else if (is_identity)
      read_value = IDENTITY;
    else if (is_counter)
      read_value = counts[32*counter_index +: 32] & {32{core_reset_n}};
    else
      read_value = 32'd0;
  end

  always @(posedge clk_fabric) begin
    if (transfer & ~ahb_hwrite)
      ahb_hrdata <= read_value;
  end

  // response
  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      error_first <= 1'b0;
      write_pending <= 1'b0;
    end
    else begin
      write_pending <= transfer & ahb_hwrite & ~refused & is_control;
      if (error_first) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
        error_first <= 1'b0;
      end
      else if (transfer & refused) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
        error_first <= 1'b1;
      end
      else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end
  end

  // control register
  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      control_enable <= 1'b1;
      flush_request <= 1'b0;
      flush_again <= 1'b0;
    end
    else begin
      control_enable <= enable_next;
      if (flush_request & flush_acknowledge)
        flush_request <= 1'b0;
      else if ((flush_write | flush_again) & ~flush_acknowledge)
        flush_request <= 1'b1;
      if (flush_write & flush_acknowledge)
        flush_again <= 1'b1;
      else if (~flush_request & ~flush_acknowledge)
        flush_again <= 1'b0;
    end
  end

  assign enable = control_enable;

endmodule
