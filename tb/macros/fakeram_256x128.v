module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0] addr_in;
  input            we_in;
  input      [127:0] wd_in;
  input            clk;
  input            ce_in;

  reg [127:0] memory [0:255];

  // a write replaces the word, and a read in the same cycle returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
