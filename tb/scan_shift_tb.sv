`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CORE_CHAINS = 15;
  localparam int MAX_BITS = 16384;
  localparam int EXTRA_BITS = 64;

  // Both clock pins carry the 100 MHz tester clock.
  logic tester_clock = 1'b0;
  wire  clk_core = tester_clock;
  wire  clk_fabric = tester_clock;

  // functional inputs held at fixed values during shift
  logic         rst_core_n = 1'b1;
  logic         rst_fabric_n = 1'b1;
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
  logic [2:0]   ahb_hsize = '0;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hwdata = '0;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;

  argus_pdc dut (.*);

  // chain order from the stitching stage
  int length [CHAINS];
  int fabric [CHAINS];

  task automatic read_chains(input string file_name, output int errors);
    int file;
    int fields;
    int chain;
    int position;
    string line;
    string instance_name;
    string clock;
    int on_fabric;

    errors = 0;
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
      fabric[index] = -1;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", file_name);
      errors = 1;
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%d %d %s %s", chain, position, instance_name, clock);
      if (fields != 4 || chain < 0 || chain >= CHAINS) begin
        $display("FAIL unreadable line in %s: %s", file_name, line);
        errors++;
      end
      else if (position != length[chain]) begin
        $display("FAIL chain %0d: position %0d listed where %0d was due", chain, position, length[chain]);
        errors++;
      end
      else if (clock != "clk_core" && clock != "clk_fabric") begin
        $display("FAIL chain %0d: unknown clock %s", chain, clock);
        errors++;
      end
      else begin
        on_fabric = clock == "clk_fabric";
        if (length[chain] == 0)
          fabric[chain] = on_fabric;
        else if (on_fabric != fabric[chain]) begin
          $display("FAIL chain %0d mixes clk_core and clk_fabric", chain);
          errors++;
        end
        length[chain]++;
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) begin
        $display("FAIL chain %0d has no flip-flops in %s", index, file_name);
        errors++;
      end
      else if (fabric[index] != (index >= CORE_CHAINS)) begin
        $display("FAIL chain %0d is on %s", index, fabric[index] ? "clk_fabric" : "clk_core");
        errors++;
      end
    end
  endtask

  // One xorshift sequence a chain. The bit changes in a quarter of the
  // cycles only, which keeps the logic behind the flip-flops quieter and the
  // run short, and still leaves some hundred edges of each kind a chain.
  function automatic logic [31:0] next_state(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  bit driven [CHAINS][MAX_BITS];
  logic [31:0] state [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  initial begin
    string chains_file;
    int errors;
    int longest;
    int pattern_bits;
    int expected;
    int index;
    int failed;

    if (!$value$plusargs("chains=%s", chains_file))
      chains_file = "build/chains/chains.txt";
    read_chains(chains_file, errors);
    if (errors) begin
      $display("SCAN FAIL: %0d errors in %s", errors, chains_file);
      $finish;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h2545F491 * (chain + 1);
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end
    pattern_bits = longest + EXTRA_BITS;
    if (pattern_bits + longest > MAX_BITS) begin
      $display("SCAN FAIL: the longest chain (%0d) exceeds the bench's %0d bits", longest, MAX_BITS);
      $finish;
    end
    $display("shifting %0d bits through %0d chains, the longest of %0d flip-flops", pattern_bits, CHAINS, longest);

    // Each cycle strobes scan_out at mid-period, then applies the next bit.
    // A chain of L stages shows the bit applied L edges earlier, inverted
    // when L is odd, since every stage's output is QN.
    for (int edges = 0; edges < pattern_bits + longest; edges++) begin
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = edges - length[chain];
        if (index >= 0 && index < pattern_bits) begin
          expected = driven[chain][index] ^ (length[chain] % 2);
          checked[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = index;
          end
          else if (scan_out[chain] !== expected[0]) begin
            wrong[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = index;
          end
        end
        if (edges < pattern_bits) begin
          state[chain] = next_state(state[chain]);
          scan_in[chain] = scan_in[chain] ^ (state[chain][1:0] == 2'b00);
          driven[chain][edges] = scan_in[chain];
        end
        else begin
          scan_in[chain] = 1'b0;
        end
      end
      #2.5 tester_clock = 1'b1;
      #5 tester_clock = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] || unknown[chain] || checked[chain] != pattern_bits) begin
        failed++;
        $display("FAIL chain %2d %-10s %4d flip-flops: %0d bits checked, %0d wrong, %0d unknown, first at bit %0d",
                 chain, fabric[chain] ? "clk_fabric" : "clk_core", length[chain], checked[chain], wrong[chain], unknown[chain], first_bad[chain]);
      end
      else if (length[chain] % 2) begin
        $display("PASS chain %2d %-10s %4d flip-flops: %0d bits checked, all as shifted in, inverted",
                 chain, fabric[chain] ? "clk_fabric" : "clk_core", length[chain], checked[chain]);
      end
      else begin
        $display("PASS chain %2d %-10s %4d flip-flops: %0d bits checked, all as shifted in",
                 chain, fabric[chain] ? "clk_fabric" : "clk_core", length[chain], checked[chain]);
      end
    end
    if (failed)
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
