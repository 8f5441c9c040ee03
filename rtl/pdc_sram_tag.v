module pdc_sram_tag (
  input         clock,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [33:0] write_data,
  output [33:0] read_data
);

  fakeram7_256x34 u_ram (
    .clk(clock),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
