module fakeram7_256x34 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [33:0] rd_out;
  input      [7:0] addr_in;
  input            we_in;
  input      [33:0] wd_in;
  input            clk;
  input            ce_in;

  reg [33:0] memory [0:255];

  // +tag_flip=EDGE:LINE:BIT, with LINE in hexadecimal, inverts bit BIT of the
  // valid word that holds the tag of line address LINE at set LINE[7:0], at
  // rising clock edge EDGE counted from the start of the simulation. It stores
  // a parity error for a testbench, since no port can make one. Without the
  // plusarg the memory behaves as the macro.
  string flip_text;
  integer flip_edge;
  reg [31:0] flip_line;
  integer flip_bit;
  integer edges;

  initial begin
    edges = 0;
    flip_edge = -1;
    flip_line = 32'd0;
    flip_bit = 0;
    if ($value$plusargs("tag_flip=%s", flip_text)) begin
      if ($sscanf(flip_text, "%d:%h:%d", flip_edge, flip_line, flip_bit) != 3 || flip_bit < 0 || flip_bit > 33) begin
        $display("error: +tag_flip=%0s is not EDGE:LINE:BIT with BIT 0 to 33", flip_text);
        $finish;
      end
    end
  end

  // a write replaces the word, and a read in the same cycle returns the old word
  always @(posedge clk) begin
    edges = edges + 1;
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
    if (edges == flip_edge && memory[flip_line[7:0]][32] === 1'b1 && memory[flip_line[7:0]][23:0] === flip_line[31:8])
      memory[flip_line[7:0]][flip_bit] <= ~memory[flip_line[7:0]][flip_bit];
  end

endmodule
