module argus_pdc_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h41504443;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ID = 12'h008;
  localparam logic [11:0] LOOKUPS = 12'h010;
  localparam logic [11:0] HITS = 12'h014;
  localparam logic [11:0] MISSES = 12'h018;
  localparam logic [11:0] FILLS = 12'h01C;
  localparam logic [11:0] FILL_DROPS = 12'h020;
  localparam logic [11:0] SNOOPS = 12'h024;
  localparam logic [11:0] PARITY = 12'h028;
  localparam logic [11:0] PAGE_STITCH = 12'h02C;
  localparam logic [11:0] WINDOWS = 12'h030;
  localparam logic [11:0] STITCH_WAITS = 12'h034;
  localparam logic [11:0] REFUTED = 12'h038;
  localparam int RECORD_LIMIT = 4096;
  localparam int HISTORY = 64;
  localparam int PROBE_MISS = 1;
  localparam int PROBE_HIT = 2;
  localparam int RETURN_IDLE = 0;
  localparam int RETURN_DELAY = 1;
  localparam int RETURN_OFFER = 2;
  localparam int RETURN_FILL = 3;
  localparam int RETURN_STALLED = 4;
  localparam int RETURN_SNOOP_FIRST = 5;
  localparam int RACE_EITHER = 0;
  localparam int RACE_DROPPED = 1;
  localparam int RACE_NOT_FILLED = 2;

  // ports
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic lk_valid;
  wire lk_ready;
  logic [37:6] lk_addr;
  logic [5:0] lk_offset;
  logic [1:0] lk_mode;
  logic lk_seq;
  logic lk_end;
  logic fr_valid;
  wire fr_ready;
  logic [37:6] fr_addr;
  logic [1:0] fr_mode;
  logic fr_page_cross;
  logic [511:0] fr_data;
  logic sn_valid;
  logic [37:6] sn_addr;
  wire dc_valid;
  logic dc_ready;
  wire [255:0] dc_bytes;
  wire [31:0] dc_start;
  wire [31:0] dc_end;
  wire [37:0] dc_addr;
  wire [1:0] dc_mode;
  logic ahb_hsel;
  logic ahb_hwrite;
  logic ahb_hmastlock;
  wire ahb_hready;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // a single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  argus_pdc dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_addr(lk_addr),
    .lk_offset(lk_offset),
    .lk_mode(lk_mode),
    .lk_seq(lk_seq),
    .lk_end(lk_end),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_addr(fr_addr),
    .fr_mode(fr_mode),
    .fr_page_cross(fr_page_cross),
    .fr_data(fr_data),
    .sn_valid(sn_valid),
    .sn_addr(sn_addr),
    .dc_valid(dc_valid),
    .dc_ready(dc_ready),
    .dc_bytes(dc_bytes),
    .dc_start(dc_start),
    .dc_end(dc_end),
    .dc_addr(dc_addr),
    .dc_mode(dc_mode),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    int record;
    logic [7:0] flags;
    logic [31:0] snoop_line;
    logic [31:0] line;
    logic [5:0] offset;
    logic [1:0] mode;
    logic seq;
    logic page_cross;
    logic [511:0] data;
    logic [63:0] starts;
    logic [63:0] ends;
    int probe;
    int return_lag;
    int serial;
    int lookup_edge;
    int return_edge;
    int appear_first;
    int appear_second;
    int delivered_first;
  } block_t;

  typedef struct {
    int serial;
    int half;
  } window_t;

  // run settings
  string test_name;
  string case_name;
  int seed;
  int lookup_gap_pct;
  int lookup_gap_max;
  int return_delay_pct;
  int return_delay_max;
  int return_delay_fixed = -1;
  int long_wait_pct;
  int long_wait_max;
  int ready_pct;
  int snoop_pct;
  int cycle_limit;
  bit ahb_background;
  bit control_churn;
  bit idle_junk;
  real period_ns;
  string flip_text;
  int flip_edge = -1;
  logic [31:0] flip_line = 0;
  int flip_bit = 0;
  int parity_expected = 0;

  // timing
  event core_drive;
  event core_drive_late;
  event core_sample;
  event fabric_drive;
  event fabric_sample;
  int cycle = 0;
  int period_ps = 1111;

  // scoreboard
  block_t issued[$];
  block_t return_queue[$];
  window_t expected[$];
  logic [31:0] snoop_requests[$];
  block_t lookup_offer;
  bit lookup_taken = 0;
  int lookups_accepted = 0;
  int returns_accepted = 0;
  int windows_delivered = 0;
  int snoops_taken = 0;
  int returns_total = 0;
  int windows_total = 0;
  int snoop_tickets = 0;
  int snoop_done = 0;
  int snoop_edge = 0;
  int snoop_at_return = -1;
  bit snoop_from_request = 0;
  int return_offer_serial = -1;
  int return_offered_max = -1;
  int core_resets = 0;
  bit core_reset_previous = 0;
  bit reset_seen = 0;
  int last_reset_edge = -1000;
  int last_progress = 0;
  int errors = 0;
  int history_lookups [HISTORY];
  int history_windows [HISTORY];
  int history_snoops [HISTORY];
  bit history_reset [HISTORY];
  int edges_after_reset = 0;
  bit snoop_after_reset = 0;
  bit lk_end_previous = 0;
  int lk_end_edge = 0;

  // output stream
  bit stalled_previous = 0;
  logic [255:0] held_bytes;
  logic [31:0] held_starts;
  logic [31:0] held_ends;
  logic [37:0] held_addr;
  logic [1:0] held_mode;
  int first_window_edge = -1;
  int last_window_edge = -1;
  int windows_in_span = 0;
  int stitch_wait_running = 0;
  int stitch_wait_counted = 0;

  // drivers
  bit stall_hold = 0;
  bit output_hold = 0;
  int stall_true = 0;
  int hit_worst [2] = '{0, 0};
  int miss_worst [2] = '{0, 0};
  int stall_fallback = 0;
  int return_hold = -1;
  bit stop_valid = 0;
  logic [37:0] stop_addr;
  bit snoop_storm = 0;
  logic [31:0] random_state = 32'h1;
  logic [31:0] ctrl_expected = 32'h1;
  int fabric_reset_requests = 0;
  int fabric_resets_done = 0;
  bit traffic_done = 0;
  bit ahb_busy = 0;
  logic [11:0] transfer_address [8];
  bit transfer_write [8];
  logic [2:0] transfer_size [8];
  logic [31:0] transfer_wdata [8];
  logic [31:0] transfer_rdata [8];
  bit transfer_error [8];
  int transfer_start [8];
  int transfer_end [8];
  logic [727:0] records [RECORD_LIMIT];
  int record_count = 0;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    logic [31:0] word;
    word = random_word();
    return (limit == 0) ? 0 : word % limit;
  endfunction

  task automatic report(input string message);
    $display("error at %0t ps, cycle %0d: %s", $time, cycle, message);
    errors++;
    if (errors >= 12) begin
      $display("BENCH FAIL: %0d errors, stopped early", errors);
      $finish;
    end
  endtask

  // clocks
  initial begin : clocks
    int half;
    int quarter;
    bit fabric_first;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    half = period_ps / 2;
    quarter = (period_ps - half) / 2;
    clk_core = 0;
    clk_fabric = 0;
    fabric_first = 1;
    #(half);
    forever begin
      clk_core = 1;
      clk_fabric = fabric_first;
      cycle = cycle + 1;
      #(half);
      clk_core = 0;
      -> core_drive;
      if (fabric_first) -> fabric_drive;
      #1;
      -> core_drive_late;
      #(quarter - 1);
      -> core_sample;
      if (!fabric_first) -> fabric_sample;
      #(period_ps - half - quarter);
      fabric_first = !fabric_first;
    end
  end

  // record files
  function automatic block_t record_block(input logic [727:0] word, input int index);
    block_t b;
    b.record = index;
    b.flags = word[727:720];
    b.snoop_line = word[719:688];
    b.line = word[687:656];
    b.offset = word[653:648];
    b.mode = word[641:640];
    b.seq = word[720];
    b.page_cross = word[721];
    b.data = word[639:128];
    b.ends = word[127:64];
    b.starts = word[63:0];
    b.probe = 0;
    b.return_lag = 0;
    b.serial = -1;
    b.lookup_edge = 0;
    b.return_edge = 0;
    b.appear_first = 0;
    b.appear_second = 0;
    b.delivered_first = 0;
    return b;
  endfunction

  task automatic load_records(input string name);
    string path;
    int handle;
    path = $sformatf("tests/cases/%s.hex", name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("error: case file %s cannot be read", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
    for (int i = 0; i < RECORD_LIMIT; i++) records[i] = '0;
    $readmemh(path, records);
    record_count = -1;
    for (int i = 0; i < RECORD_LIMIT && record_count < 0; i++) begin
      if (records[i][725]) record_count = i;
    end
    if (record_count <= 0) begin
      $display("error: case file %s has no records or no end marker", path);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // one-byte instructions, and B8 with an immediate that crosses the line end
  function automatic block_t nop_block(input logic [31:0] line, input logic [1:0] mode, input int entry, input bit seq,
                                       input int carry, input int cross_at, input bit keep_cross);
    block_t b;
    int length;
    b = record_block('0, -1);
    b.line = line;
    b.mode = mode;
    b.offset = 6'(entry);
    b.seq = seq;
    b.flags = {7'd0, seq};
    length = (mode == 2'b00) ? 3 : 5;
    for (int i = 0; i < 64; i++) b.data[8*i +: 8] = 8'h90;
    if (seq && carry > 0) begin
      for (int i = 0; i < carry; i++) b.data[8*i +: 8] = 8'h00;
      b.ends[carry-1] = 1'b1;
    end
    for (int i = (seq ? carry : entry); i < ((cross_at >= 0) ? cross_at : 64); i++) begin
      b.starts[i] = 1'b1;
      b.ends[i] = 1'b1;
    end
    if (cross_at >= 0) begin
      b.data[8*cross_at +: 8] = 8'hB8;
      for (int i = cross_at + 1; i < 64; i++) b.data[8*i +: 8] = 8'h00;
      b.starts[cross_at] = keep_cross;
    end
    return b;
  endfunction

  // two-byte instructions (89 C0) from an even entry, so the marks differ from the one-byte block of the same line
  function automatic block_t pair_block(input logic [31:0] line, input logic [1:0] mode, input int entry);
    block_t b;
    b = nop_block(line, mode, entry, 0, 0, -1, 0);
    b.starts = '0;
    b.ends = '0;
    for (int i = 0; i < 64; i += 2) begin
      b.data[8*i +: 8] = 8'h89;
      b.data[8*i + 8 +: 8] = 8'hC0;
      if (i >= entry) begin
        b.starts[i] = 1'b1;
        b.ends[i + 1] = 1'b1;
      end
    end
    return b;
  endfunction

  // 05 with its immediate at every byte, so that the chain and its crossing depend on the entry
  function automatic block_t period_block(input logic [31:0] line, input logic [1:0] mode, input int entry, input bit keep_cross);
    block_t b;
    int length;
    b = nop_block(line, mode, entry, 0, 0, -1, 0);
    b.starts = '0;
    b.ends = '0;
    length = (mode == 2'b00) ? 3 : 5;
    for (int i = 0; i < 64; i++) b.data[8*i +: 8] = 8'h05;
    for (int i = entry; i < 64; i += length) begin
      b.starts[i] = (i + length <= 64) || keep_cross;
      if (i + length <= 64) b.ends[i + length - 1] = 1'b1;
    end
    return b;
  endfunction

  // 90, 89 C0 from byte 1, and 90 at byte 63, so that from entry 0 every start but the first differs from the pair block
  function automatic block_t odd_block(input logic [31:0] line, input logic [1:0] mode);
    block_t b;
    b = nop_block(line, mode, 0, 0, 0, -1, 0);
    b.starts = '0;
    b.ends = '0;
    b.starts[0] = 1'b1;
    b.ends[0] = 1'b1;
    for (int i = 1; i < 63; i += 2) begin
      b.data[8*i +: 8] = 8'h89;
      b.data[8*i + 8 +: 8] = 8'hC0;
      b.starts[i] = 1'b1;
      b.ends[i + 1] = 1'b1;
    end
    b.starts[63] = 1'b1;
    b.ends[63] = 1'b1;
    return b;
  endfunction

  // in 64-bit mode, eight 05 with a 4-byte immediate, two 89 C0, and 90 from byte 44 to the end, from an entry that is
  // a multiple of 5 below 40
  function automatic block_t mixed_block(input logic [31:0] line, input int entry, input bit seq);
    block_t b;
    b = nop_block(line, 2'b10, entry, seq, 0, -1, 0);
    b.starts = '0;
    b.ends = '0;
    for (int i = 0; i < 40; i++) b.data[8*i +: 8] = 8'h05;
    for (int i = entry; i < 40; i += 5) begin
      b.starts[i] = 1'b1;
      b.ends[i + 4] = 1'b1;
    end
    for (int i = 40; i < 44; i += 2) begin
      b.data[8*i +: 8] = 8'h89;
      b.data[8*i + 8 +: 8] = 8'hC0;
      b.starts[i] = 1'b1;
      b.ends[i + 1] = 1'b1;
    end
    for (int i = 44; i < 64; i++) begin
      b.starts[i] = 1'b1;
      b.ends[i] = 1'b1;
    end
    return b;
  endfunction

  function automatic int period_carry(input logic [1:0] mode, input int entry);
    int length;
    length = (mode == 2'b00) ? 3 : 5;
    return (entry + ((63 - entry) / length) * length + length) % 64;
  endfunction

  // 2E prefixes and a 90, length bytes in all, from cross_at into the next line
  task automatic crossing_pair(input logic [31:0] line, input logic [1:0] mode, input int entry, input int cross_at, input int length,
                               output block_t first, output block_t second);
    int carry;
    carry = cross_at + length - 64;
    first = nop_block(line, mode, entry, 0, 0, -1, 0);
    second = nop_block(line + 1, mode, 0, 1, carry, -1, 0);
    for (int i = cross_at; i < 64; i++) begin
      first.data[8*i +: 8] = 8'h2E;
      first.starts[i] = i == cross_at;
      first.ends[i] = 1'b0;
    end
    for (int i = 0; i < carry; i++) second.data[8*i +: 8] = (i == carry - 1) ? 8'h90 : 8'h2E;
  endtask

  function automatic int crossing_carry(input logic [1:0] mode, input int cross_at);
    return cross_at + ((mode == 2'b00) ? 3 : 5) - 64;
  endfunction

  function automatic logic [31:0] fresh_line(input int set);
    return {random_word()[23:0], 8'(set)};
  endfunction

  // a kept crossing start has no end mark after it in its own block
  function automatic bit keeps_crossing(input block_t b);
    int last_start;
    int last_end;
    last_start = -1;
    last_end = -1;
    for (int i = 0; i < 64; i++) begin
      if (b.starts[i]) last_start = i;
      if (b.ends[i]) last_end = i;
    end
    return last_start > last_end;
  endfunction

  // transfers of the coming edge
  always @(core_sample) begin : monitor
    int edge_next;
    edge_next = cycle + 1;
    if (rst_core_n !== 1'b1) begin
      if (core_reset_previous) check_quiet_in_reset();
      if (!core_reset_previous) begin
        expected.delete();
        return_queue.delete();
        lookups_accepted = 0;
        returns_accepted = 0;
        windows_delivered = 0;
        snoops_taken = 0;
        parity_expected = 0;
        core_resets++;
      end
      core_reset_previous = 1;
      reset_seen = 1;
      stalled_previous = 0;
      last_reset_edge = edge_next;
      edges_after_reset = 0;
    end else begin
      if (core_reset_previous) check_quiet_in_reset();
      core_reset_previous = 0;
      edges_after_reset++;
      if (edges_after_reset == 1) snoop_after_reset = sn_valid;
      if (edges_after_reset == 2 && reset_seen && !snoop_after_reset && (lk_ready !== 1'b1 || fr_ready !== 1'b1))
        report($sformatf("lk_ready %b and fr_ready %b in the second cycle after a core reset, expected 1", lk_ready, fr_ready));
      if (lk_end && !lk_end_previous) lk_end_edge = edge_next;
      lk_end_previous = lk_end;
      if (reset_seen) begin
        observe_lookup(edge_next);
        observe_return(edge_next);
        observe_snoop(edge_next);
        observe_window(edge_next);
      end
    end
    history_lookups[edge_next % HISTORY] = lookups_accepted;
    history_windows[edge_next % HISTORY] = windows_delivered;
    history_snoops[edge_next % HISTORY] = snoops_taken;
    history_reset[edge_next % HISTORY] = rst_core_n !== 1'b1;
  end

  task automatic check_quiet_in_reset();
    if (dc_valid !== 1'b0) report("dc_valid is not low in core reset");
    if (lk_ready !== 1'b0) report("lk_ready is not low in core reset");
    if (fr_ready !== 1'b0) report("fr_ready is not low in core reset");
  endtask

  task automatic observe_lookup(input int edge_next);
    block_t b;
    if (lk_valid && lk_ready === 1'b1) begin
      b = lookup_offer;
      b.serial = issued.size();
      b.lookup_edge = edge_next;
      issued.push_back(b);
      return_queue.push_back(b);
      expected.push_back('{serial: b.serial, half: 0});
      expected.push_back('{serial: b.serial, half: 1});
      lookups_accepted++;
      lookup_taken = 1;
      last_progress = edge_next;
    end
  endtask

  task automatic observe_return(input int edge_next);
    if (fr_valid) begin
      if (return_offer_serial > return_offered_max) return_offered_max = return_offer_serial;
      if (fr_ready === 1'b1) begin
        if (return_queue.size() == 0 || return_queue[0].serial != return_offer_serial) begin
          report("bench fault: the offered fetch return is not the oldest pending one");
        end else begin
          issued[return_offer_serial].return_edge = edge_next;
          void'(return_queue.pop_front());
          returns_accepted++;
          returns_total++;
          last_progress = edge_next;
        end
      end
    end
  endtask

  task automatic observe_snoop(input int edge_next);
    if (sn_valid) begin
      snoops_taken++;
      snoop_edge = edge_next;
      if (snoop_from_request) begin
        void'(snoop_requests.pop_front());
        snoop_done++;
      end
    end
  endtask

  task automatic observe_window(input int edge_next);
    window_t head;
    block_t b;
    if (stalled_previous) begin
      if (dc_valid !== 1'b1) report("dc_valid fell while dc_ready was low");
      else if (dc_bytes !== held_bytes || dc_start !== held_starts || dc_end !== held_ends || dc_addr !== held_addr || dc_mode !== held_mode)
        report($sformatf("window payload changed while stalled (addr %h to %h)", held_addr, dc_addr));
    end
    if (dc_valid === 1'b1 && expected.size() > 0) begin
      head = expected[0];
      if (head.half == 0 && issued[head.serial].appear_first == 0) issued[head.serial].appear_first = cycle;
      if (head.half == 1 && issued[head.serial].appear_second == 0) issued[head.serial].appear_second = cycle;
    end
    // a stitch wait is a cycle without a window while the second window of an answered block needs a line not yet offered
    if (dc_valid !== 1'b1 && first_window_edge >= 0 && expected.size() > 0) begin
      head = expected[0];
      if (head.half == 1 && issued[head.serial].return_edge != 0 && return_offered_max <= head.serial) stitch_wait_running++;
    end
    stalled_previous = (dc_valid === 1'b1) && (dc_ready !== 1'b1);
    held_bytes = dc_bytes;
    held_starts = dc_start;
    held_ends = dc_end;
    held_addr = dc_addr;
    held_mode = dc_mode;
    if (dc_valid === 1'b1 && dc_ready === 1'b1) begin
      windows_delivered++;
      windows_total++;
      last_progress = edge_next;
      if (first_window_edge < 0) first_window_edge = edge_next;
      last_window_edge = edge_next;
      windows_in_span++;
      stitch_wait_counted = stitch_wait_running;
      if (expected.size() == 0) begin
        report($sformatf("window delivered with none expected: addr %h starts %h ends %h", dc_addr, dc_start, dc_end));
      end else begin
        head = expected.pop_front();
        if (head.half == 0) issued[head.serial].delivered_first = edge_next;
        b = issued[head.serial];
        compare_window(b, head.half);
        if (head.half == 1) check_block_timing(b);
      end
    end
  endtask

  task automatic compare_window(input block_t b, input int half);
    logic [255:0] bytes;
    logic [31:0] starts;
    logic [31:0] ends;
    logic [37:0] address;
    bytes = b.data[256*half +: 256];
    starts = b.starts[32*half +: 32];
    ends = b.ends[32*half +: 32];
    address = {b.line, half[0], 5'd0};
    if (dc_addr !== address || dc_mode !== b.mode || dc_bytes !== bytes || dc_start !== starts || dc_end !== ends) begin
      report($sformatf("window mismatch: record %0d window %0d (lookup at edge %0d, fetch return at %0d), addr %h/%h mode %0d/%0d starts %h/%h ends %h/%h%s (expected/got)",
                       b.record, half, b.lookup_edge, b.return_edge, address, dc_addr, b.mode, dc_mode, starts, dc_start, ends, dc_end,
                       (dc_bytes !== bytes) ? $sformatf(" bytes %h/%h", bytes, dc_bytes) : ""));
    end
  endtask

  task automatic check_block_timing(input block_t b);
    if (keeps_crossing(b)) begin
      if (b.serial + 1 >= issued.size() || issued[b.serial + 1].return_edge == 0 || issued[b.serial + 1].return_edge > b.appear_second)
        report($sformatf("record %0d window 1 left with its crossing start before the next fetch return was accepted", b.record));
    end
    if (b.probe != 0) begin
      if (b.probe == PROBE_MISS && b.appear_first - b.return_edge > miss_worst[0]) miss_worst[0] = b.appear_first - b.return_edge;
      if (b.probe == PROBE_MISS && b.appear_second - b.return_edge > miss_worst[1]) miss_worst[1] = b.appear_second - b.return_edge;
      if (b.probe == PROBE_HIT && b.appear_first - b.lookup_edge > hit_worst[0]) hit_worst[0] = b.appear_first - b.lookup_edge;
      if (b.probe == PROBE_HIT && b.appear_second - b.lookup_edge > hit_worst[1]) hit_worst[1] = b.appear_second - b.lookup_edge;
      if (b.appear_first > b.return_edge + 6 || b.appear_second > b.return_edge + 7)
        report($sformatf("miss latency: fetch return accepted at edge %0d, windows left at edges %0d and %0d (bound +6, +7)",
                         b.return_edge, b.appear_first, b.appear_second));
    end
    if (b.probe == PROBE_HIT) begin
      if (b.return_edge > b.lookup_edge + 2) report($sformatf("hit probe: fetch return accepted %0d cycles after the lookup, not within 2",
                                                              b.return_edge - b.lookup_edge));
      if (b.appear_first > b.lookup_edge + 4 || b.appear_second > b.lookup_edge + 5)
        report($sformatf("hit latency: lookup accepted at edge %0d, windows left at edges %0d and %0d (bound +4, +5)",
                         b.lookup_edge, b.appear_first, b.appear_second));
    end
  endtask

  // watchdog
  always @(core_sample) begin : watchdog
    if (cycle > cycle_limit && cycle_limit > 0) begin
      $display("error: watchdog, the run passed %0d cycles", cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
    if ((expected.size() > 0 || return_queue.size() > 0) && cycle - last_progress > 3000 && last_progress > 0) begin
      $display("error: watchdog, no transfer for 3000 cycles with %0d windows and %0d fetch returns pending (lk_valid %b lk_ready %b fr_valid %b fr_ready %b dc_valid %b dc_ready %b lk_end %b)",
               expected.size(), return_queue.size(), lk_valid, lk_ready, fr_valid, fr_ready, dc_valid, dc_ready, lk_end);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // decode sink
  always @(core_drive_late) begin : sink
    if (stop_valid && dc_valid === 1'b1 && dc_addr === stop_addr) output_hold = 1;
    dc_ready = (stall_hold || output_hold) ? 1'b0 : (random_below(100) < ready_pct);
  end

  // snoop driver
  always @(core_drive_late) begin : snoop_driver
    snoop_from_request = 0;
    sn_valid = 0;
    if (snoop_requests.size() > 0) begin
      sn_valid = 1;
      sn_addr = snoop_requests[0];
      snoop_from_request = 1;
    end else if (snoop_storm) begin
      sn_valid = 1;
      sn_addr = {random_word()[23:0], 4'hE, 4'(random_below(16))};
    end else if (snoop_pct > 0 && random_below(100) < snoop_pct) begin
      sn_valid = 1;
      if (issued.size() > 0 && random_below(2) == 0) sn_addr = issued[issued.size() - 1 - random_below(issued.size() < 8 ? issued.size() : 8)].line;
      else sn_addr = random_word();
    end else if (idle_junk) begin
      sn_addr = random_word();
    end
  end

  // a return flagged for a snoop at the port first waits for the design to fill, with the sink held
  initial begin : return_driver
    int state;
    int delay;
    int ticket;
    int generation;
    int limit;
    int taken_before;
    bit pending;
    block_t b;
    state = RETURN_IDLE;
    pending = 0;
    delay = 0;
    ticket = 0;
    generation = 0;
    limit = 0;
    taken_before = 0;
    forever begin
      @(core_drive);
      if (generation != core_resets) begin
        generation = core_resets;
        state = RETURN_IDLE;
        fr_valid = 0;
        stall_hold = 0;
      end
      if ((state == RETURN_OFFER || state == RETURN_STALLED) && returns_total != taken_before) begin
        if (state == RETURN_STALLED) stall_hold = 0;
        state = RETURN_IDLE;
        fr_valid = 0;
      end

      if (state == RETURN_IDLE && return_queue.size() > 0 && rst_core_n) begin
        b = return_queue[0];
        delay = return_delay();
        state = b.flags[4] ? RETURN_FILL : RETURN_DELAY;
        if (state == RETURN_FILL) begin
          stall_hold = 1;
          limit = 0;
        end
      end

      if (state == RETURN_DELAY) begin
        if (delay > 0) begin
          delay--;
        end else if ((return_hold < 0 || b.serial < return_hold) && cycle + 1 >= b.lookup_edge + b.return_lag) begin
          offer_return(b, taken_before);
          state = RETURN_OFFER;
          if (b.serial == snoop_at_return) begin
            void'(request_snoop(b.line));
            snoop_at_return = -1;
          end
        end
      end else if (state == RETURN_FILL) begin
        if (fr_ready === 1'b0) begin
          offer_return(b, taken_before);
          ticket = request_snoop(b.snoop_line);
          state = RETURN_STALLED;
          stall_true++;
        end else if (++limit > 48) begin
          ticket = request_snoop(b.snoop_line);
          state = RETURN_SNOOP_FIRST;
          stall_fallback++;
        end
      end else if (state == RETURN_STALLED) begin
        if (snoop_done >= ticket) begin
          stall_hold = 0;
          state = RETURN_OFFER;
        end
      end else if (state == RETURN_SNOOP_FIRST) begin
        if (snoop_done >= ticket) begin
          stall_hold = 0;
          offer_return(b, taken_before);
          state = RETURN_OFFER;
        end
      end

      // hold the sink while earlier returns fill the design
      if (state == RETURN_IDLE || state == RETURN_DELAY || state == RETURN_OFFER) begin
        pending = 0;
        foreach (return_queue[i]) pending |= return_queue[i].flags[4];
        stall_hold = pending && fr_ready === 1'b1;
      end

      if (!fr_valid && idle_junk) begin
        fr_addr = random_word();
        fr_data = {16{random_word()}};
        fr_page_cross = random_below(2);
      end
    end
  end

  function automatic int return_delay();
    if (return_delay_fixed >= 0) return return_delay_fixed;
    if (random_below(100) < long_wait_pct) return 10 + random_below(long_wait_max);
    if (random_below(100) < return_delay_pct) return 1 + random_below(return_delay_max);
    return 0;
  endfunction

  task automatic offer_return(input block_t b, output int taken_before);
    fr_valid = 1;
    fr_addr = b.line;
    fr_mode = b.mode;
    fr_page_cross = b.page_cross;
    fr_data = b.data;
    return_offer_serial = b.serial;
    taken_before = returns_total;
  endtask

  function automatic int request_snoop(input logic [31:0] line);
    snoop_requests.push_back(line);
    snoop_tickets++;
    return snoop_tickets;
  endfunction

  // lookup side
  task automatic lookup_idle();
    lk_valid = 0;
    if (idle_junk) begin
      lk_addr = random_word();
      lk_offset = random_below(64);
      lk_mode = random_below(4);
      lk_seq = random_below(2);
    end
  endtask

  task automatic snoop_now(input logic [31:0] line);
    int ticket;
    lookup_idle();
    ticket = request_snoop(line);
    while (snoop_done < ticket) @(core_drive);
  endtask

  task automatic core_reset_pulse(input int length);
    lookup_idle();
    rst_core_n = 0;
    repeat (length) @(core_drive);
    rst_core_n = 1;
  endtask

  task automatic stream_end();
    while (returns_accepted != lookups_accepted) @(core_drive);
    lk_end = 1;
    repeat (3 + random_below(4)) @(core_drive);
    lk_end = 0;
  endtask

  // starts at a drive and returns at the drive after the lookup is accepted
  task automatic send_lookup(input block_t b);
    int gap;
    if (b.flags[3]) snoop_now(b.snoop_line);
    gap = (random_below(100) < lookup_gap_pct) ? 1 + random_below(lookup_gap_max) : 0;
    if (gap > 0) begin
      lookup_idle();
      repeat (gap) @(core_drive);
    end
    if (b.flags[6]) core_reset_pulse(3 + random_below(4));
    if (b.flags[7]) fabric_reset_requests++;
    lookup_offer = b;
    lk_valid = 1;
    lk_addr = b.line;
    lk_offset = b.offset;
    lk_mode = b.mode;
    lk_seq = b.seq;
    lookup_taken = 0;
    do @(core_drive); while (!lookup_taken);
    lookup_idle();
    if (b.flags[2]) stream_end();
  endtask

  task automatic drain();
    lookup_idle();
    while (returns_accepted != lookups_accepted || return_queue.size() > 0) @(core_drive);
    lk_end = 1;
    while (expected.size() > 0) @(core_drive);
    repeat (3) @(core_drive);
    lk_end = 0;
    repeat (2) @(core_drive);
  endtask

  // one lookup alone in the pipeline
  task automatic probe(input block_t b, input int kind);
    b.probe = kind;
    send_lookup(b);
    drain();
    repeat (16) @(core_drive);
  endtask

  // ahb master with back-to-back transfers
  task automatic ahb_present(input int index, input int count);
    if (index < count) begin
      ahb_hsel = 1;
      ahb_htrans = 2'b10;
      ahb_haddr = transfer_address[index];
      ahb_hwrite = transfer_write[index];
      ahb_hsize = transfer_size[index];
    end else begin
      ahb_hsel = idle_junk ? random_below(2) : 1'b0;
      ahb_htrans = idle_junk ? 2'(random_below(2)) : 2'b00;
      ahb_haddr = idle_junk ? random_below(4096) : 12'h0;
      ahb_hwrite = idle_junk ? random_below(2) : 1'b0;
      ahb_hsize = 3'b010;
    end
  endtask

  task automatic ahb_run(input int count);
    int address_index;
    int data_index;
    int waits;
    bit first_response;
    address_index = 0;
    data_index = -1;
    waits = 0;
    first_response = 0;
    @(fabric_drive);
    ahb_present(address_index, count);
    while (address_index < count || data_index >= 0) begin
      @(fabric_sample);
      if (ahb_hreadyout !== 1'b1) begin
        waits++;
        if (data_index < 0) report("ahb_hreadyout low with no transfer in its data phase");
        if (waits == 1) first_response = ahb_hresp;
        if (waits == 2) report($sformatf("ahb transfer to %h has more than one wait state", transfer_address[data_index < 0 ? 0 : data_index]));
        if (waits > 16) begin
          $display("error: ahb_hreadyout stuck low");
          $display("BENCH FAIL");
          $finish;
        end
        @(fabric_drive);
      end else begin
        if (data_index >= 0) begin
          transfer_rdata[data_index] = ahb_hrdata;
          transfer_error[data_index] = ahb_hresp;
          transfer_end[data_index] = cycle + 1;
          if (waits == 0 && ahb_hresp !== 1'b0)
            report($sformatf("ahb transfer to %h: ERROR without its first cycle", transfer_address[data_index]));
          if (waits == 1 && !(first_response === 1'b1 && ahb_hresp === 1'b1))
            report($sformatf("ahb transfer to %h: a wait state that is not a two-cycle ERROR (hresp %b then %b)",
                             transfer_address[data_index], first_response, ahb_hresp));
        end
        data_index = (address_index < count) ? address_index : -1;
        if (address_index < count) transfer_start[address_index] = cycle + 1;
        if (address_index < count) address_index++;
        waits = 0;
        @(fabric_drive);
        ahb_hwdata = (data_index >= 0) ? transfer_wdata[data_index] : (idle_junk ? random_word() : 32'h0);
        ahb_present(address_index, count);
      end
    end
  endtask

  task automatic ahb_acquire();
    while (ahb_busy) @(fabric_drive);
    ahb_busy = 1;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    ahb_acquire();
    transfer_write[0] = write;
    transfer_address[0] = address;
    transfer_size[0] = size;
    transfer_wdata[0] = wdata;
    ahb_run(1);
    rdata = transfer_rdata[0];
    error = transfer_error[0];
    ahb_busy = 0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    ahb_access(0, address, 3'b010, 0, data, error);
    if (error) report($sformatf("%s: read of %h answered ERROR", what, address));
    else if (data !== value) report($sformatf("%s: read of %h gave %h, expected %h", what, address, data, value));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(0, address, 3'b010, 0, data, error);
    if (error) report($sformatf("read of %h answered ERROR", address));
    else check_read_value(address, data, transfer_start[0]);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    ahb_access(1, address, 3'b010, value, data, error);
    if (error) report($sformatf("write of %h to %h answered ERROR", value, address));
    else if (address == CTRL) ctrl_expected = {31'd0, value[0]};
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    ahb_access(write, address, size, random_word(), data, error);
    if (!error) report($sformatf("%s: %s of %h with hsize %0d answered OKAY, expected ERROR", what, write ? "write" : "read", address, size));
  endtask

  function automatic bit mapped(input logic [11:0] address);
    return address[1:0] == 2'b00 && address <= REFUTED && address != 12'h00C;
  endfunction

  function automatic bit reset_at(input int edge_number);
    return history_reset[edge_number % HISTORY];
  endfunction

  function automatic bit refused(input logic [11:0] address, input logic [2:0] size, input int address_edge);
    return !mapped(address) || size != 3'b010 || (reset_at(address_edge) && address != ID);
  endfunction

  // a counter read returns the core value of at most three cycles before the address edge, never one from before a core reset
  function automatic bit counter_recent(input logic [11:0] address, input logic [31:0] value, input int address_edge,
                                        output int low, output int high);
    int count;
    low = 32'h7FFF_FFFF;
    high = -1;
    for (int e = address_edge; e >= address_edge - 6; e--) begin
      count = (address == LOOKUPS) ? history_lookups[e % HISTORY] : (address == WINDOWS) ? history_windows[e % HISTORY] : history_snoops[e % HISTORY];
      if (count < low) low = count;
      if (count > high) high = count;
      if (reset_at(e)) break;
    end
    return int'(value) >= low && int'(value) <= high;
  endfunction

  task automatic check_read_value(input logic [11:0] address, input logic [31:0] data, input int address_edge);
    int low;
    int high;
    if (address == ID && data !== ID_VALUE) report($sformatf("ID reads %h", data));
    if (address == CTRL && data !== ctrl_expected) report($sformatf("CTRL reads %h, expected %h", data, ctrl_expected));
    if (address == STATUS && data[31:3] !== 29'd0) report($sformatf("STATUS reads %h, bits 31 to 3 must be 0", data));
    if ((address == LOOKUPS || address == WINDOWS || address == SNOOPS) && !counter_recent(address, data, address_edge, low, high))
      report($sformatf("counter %h reads %0d, the bench counted %0d to %0d in the cycles before address edge %0d (last core reset edge %0d)",
                       address, data, low, high, address_edge, last_reset_edge));
  endtask

  task automatic random_access();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit write;
    logic [2:0] size;
    int choice;
    choice = random_below(100);
    write = 0;
    size = 3'b010;
    value = 0;
    if (choice < 6) begin
      address = (random_below(2) == 0) ? 12'(16'h03C + 4 * random_below(1000)) : 12'h00C;
    end else if (choice < 10) begin
      address = 4 * random_below(15);
      size = (random_below(2) == 0) ? 3'b000 : 3'b001;
    end else if (choice < 12) begin
      address = 4 * random_below(15) + 1 + random_below(3);
    end else if (choice < 16 && control_churn) begin
      address = CTRL;
      write = 1;
      value = (random_below(3) == 0) ? 32'h3 : {31'd0, ctrl_expected[0] ^ 1'b1};
    end else begin
      address = (random_below(4) == 0) ? ID : 4 * random_below(15);
      if (address == 12'h00C) address = LOOKUPS;
    end
    ahb_access(write, address, size, value, data, error);
    if (error != refused(address, size, transfer_start[0])) begin
      report($sformatf("%s of %h with hsize %0d answered %s", write ? "write" : "read", address, size, error ? "ERROR" : "OKAY"));
    end else if (!error) begin
      if (write && address == CTRL) ctrl_expected = {31'd0, value[0]};
      if (!write) check_read_value(address, data, transfer_start[0]);
    end
  endtask

  // fabric reset under traffic
  task automatic fabric_reset_pulse();
    logic [31:0] data;
    bit error;
    int length;
    int start;
    int waits;
    while (rst_core_n !== 1'b1) @(fabric_drive);
    ahb_access(1, CTRL, 3'b010, 32'h0, data, error);
    if (error != refused(CTRL, 3'b010, transfer_start[0])) report("CTRL write before a fabric reset: wrong response");
    if (!error) ctrl_expected = 32'h0;
    ahb_acquire();
    @(fabric_drive);
    rst_fabric_n = 0;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = CTRL;
    ahb_hwrite = 1;
    ahb_hsize = 3'b010;
    length = 3 + random_below(3);
    for (int i = 0; i < length; i++) begin
      @(fabric_sample);
      if (i > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        report($sformatf("fabric reset: hreadyout %b hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      @(fabric_drive);
      ahb_hwdata = 32'h0;
      ahb_present(1, 0);
    end

    // the read of CTRL comes in the first fabric cycle after the reset
    rst_fabric_n = 1;
    start = cycle + 2;
    transfer_write[0] = 0;
    transfer_address[0] = CTRL;
    transfer_size[0] = 3'b010;
    ahb_present(0, 1);
    @(fabric_sample);
    if (ahb_hreadyout !== 1'b1) report("fabric reset: hreadyout low in the last cycle of the reset");
    @(fabric_drive);
    ahb_present(1, 0);
    waits = 0;
    @(fabric_sample);
    while (ahb_hreadyout !== 1'b1 && waits < 4) begin
      waits++;
      @(fabric_sample);
    end
    ctrl_expected = 32'h1;
    if (ahb_hresp !== refused(CTRL, 3'b010, start) || waits != (refused(CTRL, 3'b010, start) ? 1 : 0))
      report($sformatf("first read after fabric reset: %0d wait states, hresp %b", waits, ahb_hresp));
    else if (ahb_hresp === 1'b0 && ahb_hrdata !== 32'h1)
      report($sformatf("CTRL after fabric reset reads %h, expected 1", ahb_hrdata));
    ahb_busy = 0;
    ahb_access(0, LOOKUPS, 3'b010, 0, data, error);
    if (error != refused(LOOKUPS, 3'b010, transfer_start[0])) report("LOOKUPS read after a fabric reset: wrong response");
    else if (!error) check_read_value(LOOKUPS, data, transfer_start[0]);
    fabric_resets_done++;
  endtask

  task automatic background();
    while (!traffic_done) begin
      if (fabric_reset_requests > fabric_resets_done) fabric_reset_pulse();
      else if (ahb_background && random_below(100) < 40) random_access();
      else @(fabric_drive);
    end
  endtask

  task automatic wait_walk_done();
    logic [31:0] data;
    int polls;
    repeat (24) @(core_drive);
    polls = 0;
    data = 32'h1;
    while (data[0] && polls < 400) begin
      read_register(STATUS, data);
      polls++;
    end
    if (data[0]) report("STATUS[0] walk active did not clear");
  endtask

  // The walk writes one set in each of the 256 cycles after the edge that starts it, and STATUS shows the core
  // value of at most three cycles before the address edge.
  task automatic check_walk(input int start_edge, input string what);
    logic [31:0] data;
    int polls;
    bit late;
    polls = 0;
    late = 0;
    data = 32'h1;
    while (data[0] && polls < 200) begin
      read_register(STATUS, data);
      polls++;
      if (!data[0] && transfer_start[0] <= start_edge + 256)
        report($sformatf("%s: STATUS[0] reads 0 at address edge %0d, the walk started at edge %0d", what, transfer_start[0], start_edge));
      if (data[0] && !late && transfer_start[0] >= start_edge + 260) begin
        report($sformatf("%s: STATUS[0] still reads 1 at address edge %0d, the walk started at edge %0d", what, transfer_start[0], start_edge));
        late = 1;
      end
    end
  endtask

  // counters at rest
  task automatic check_counters();
    logic [31:0] lookups;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] fills;
    logic [31:0] refuted;
    logic [31:0] data;
    repeat (24) @(core_drive);
    expect_read(LOOKUPS, lookups_accepted, "LOOKUPS");
    expect_read(WINDOWS, windows_delivered, "WINDOWS");
    expect_read(SNOOPS, snoops_taken, "SNOOPS");
    expect_read(PARITY, parity_expected, "PARITY");
    read_register(HITS, hits);
    read_register(MISSES, misses);
    read_register(FILLS, fills);
    read_register(REFUTED, refuted);
    if (hits + misses != lookups_accepted) report($sformatf("HITS %0d + MISSES %0d differ from %0d lookups", hits, misses, lookups_accepted));
    if (refuted > hits) report($sformatf("REFUTED %0d exceeds HITS %0d", refuted, hits));
    if (fills > misses + refuted) report($sformatf("FILLS %0d exceeds MISSES %0d + REFUTED %0d", fills, misses, refuted));
    read_register(FILL_DROPS, data);
    if (fills + data > lookups_accepted) report($sformatf("FILLS %0d + FILL_DROPS %0d exceed %0d lookups", fills, data, lookups_accepted));
    read_register(PAGE_STITCH, data);
    if (data > fills) report($sformatf("PAGE_STITCH %0d exceeds FILLS %0d", data, fills));
    wait_walk_done();
    read_register(STATUS, data);
    if (data[2:0] !== 3'b100) report($sformatf("STATUS at rest reads %h, expected walk 0, held 0, empty 1", data));
    expect_read(CTRL, ctrl_expected, "CTRL at rest");
  endtask

  task automatic read_counters(output logic [31:0] value [16]);
    foreach (value[i]) value[i] = 0;
    for (int i = 4; i < 15; i++) read_register(12'(4 * i), value[i]);
  endtask

  // record traffic
  task automatic run_records(input string name, input bit mask_resets);
    block_t b;
    int half;
    logic [31:0] confirmed_half;
    logic [31:0] data;
    logic [31:0] refuted;
    load_records(name);
    traffic_done = 0;
    fork
      background();
    join_none
    half = record_count / 2;
    confirmed_half = 0;
    @(core_drive);
    for (int i = 0; i < record_count; i++) begin
      b = record_block(records[i], i);
      if (mask_resets) b.flags[7:6] = 2'b00;
      send_lookup(b);
      if (i == half && test_name == "hits_loop") begin
        read_register(HITS, data);
        read_register(REFUTED, refuted);
        confirmed_half = data - refuted;
      end
    end
    drain();
    while (fabric_reset_requests > fabric_resets_done) @(core_drive);
    traffic_done = 1;
    while (ahb_busy) @(core_drive);
    if (test_name == "hits_loop") begin
      read_register(HITS, data);
      read_register(REFUTED, refuted);
      if (data - refuted <= confirmed_half)
        report($sformatf("hits_loop: confirmed hits did not grow in the second half (%0d then %0d)", confirmed_half, data - refuted));
      $display("note: hits_loop confirmed hits %0d at the middle, %0d at the end, of %0d lookups", confirmed_half, data - refuted, lookups_accepted);
    end
  endtask

  // The second block's fetch return, accepted at t, waits until the first block's second window is held, or with
  // a delay of 0 or more until that many cycles after the first block's fetch return.
  task automatic stitch_release(input block_t first, input block_t second, input bit second_hits, input bit bounded, input int delay,
                                input string what);
    int serial;
    int t;
    serial = issued.size();
    return_hold = serial + 1;
    send_lookup(first);
    send_lookup(second);
    if (delay < 0) begin
      while (issued[serial].delivered_first == 0) @(core_drive);
      repeat (6) @(core_drive);
    end else begin
      while (issued[serial].return_edge == 0) @(core_drive);
      repeat (delay) @(core_drive);
    end
    return_hold = -1;
    drain();
    t = issued[serial + 1].return_edge;
    if (delay < 0 && issued[serial].appear_second > t + 2)
      report($sformatf("%s: held window left after edge %0d, next fetch return accepted at %0d (bound +2)", what, issued[serial].appear_second, t));
    if (bounded && (issued[serial + 1].appear_first > t + (second_hits ? 5 : 6) || issued[serial + 1].appear_second > t + (second_hits ? 6 : 7)))
      report($sformatf("%s: the block after the stitch (hit %0d) left its windows after edges %0d and %0d, its fetch return was accepted at %0d (bound +%0d, +%0d)",
                       what, second_hits, issued[serial + 1].appear_first, issued[serial + 1].appear_second, t,
                       second_hits ? 5 : 6, second_hits ? 6 : 7));
    repeat (8) @(core_drive);
  endtask

  // Both fetch returns wait until the second lookup has been accepted, and then come on consecutive edges, with
  // the second's lookup accepted at least two edges before its return.
  task automatic back_to_back_release(input block_t first, input block_t second, input bit second_hits, input int wait_cycles,
                                      input string what);
    int serial;
    int t;
    serial = issued.size();
    return_hold = serial;
    send_lookup(first);
    send_lookup(second);
    repeat (wait_cycles) @(core_drive);
    @(core_sample);
    return_hold = -1;
    drain();
    t = issued[serial + 1].return_edge;
    if (t != issued[serial].return_edge + 1 || issued[serial + 1].lookup_edge > t - 2)
      report($sformatf("bench fault: %s has lookups at edges %0d and %0d and fetch returns at %0d and %0d", what,
                       issued[serial].lookup_edge, issued[serial + 1].lookup_edge, issued[serial].return_edge, t));
    if (issued[serial + 1].appear_first > t + (second_hits ? 5 : 6) || issued[serial + 1].appear_second > t + (second_hits ? 6 : 7))
      report($sformatf("%s: the block after the confirmed hit (hit %0d) left its windows after edges %0d and %0d, its fetch return was accepted at %0d (bound +%0d, +%0d)",
                       what, second_hits, issued[serial + 1].appear_first, issued[serial + 1].appear_second, t,
                       second_hits ? 5 : 6, second_hits ? 6 : 7));
    repeat (8) @(core_drive);
  endtask

  // A redirect block in 64-bit mode ends with the first four bytes of a 10-byte mov, and lk_end is sampled 1 at the
  // one edge after its fetch return. Window 1 reaches the hold point after lk_end has fallen, and must still leave
  // with the crossing start cleared.
  task automatic short_end_release();
    logic [31:0] data;
    int serial;
    int t;
    block_t b;
    b = nop_block(32'h42010, 2'b10, 20, 0, 0, 60, 0);
    b.data[8*60 +: 32] = 32'h0201_B848;
    snoop_now(b.line);
    repeat (8) @(core_drive);
    serial = issued.size();
    send_lookup(b);
    while (issued[serial].return_edge == 0) @(core_drive);
    lk_end = 1;
    @(core_drive);
    lk_end = 0;
    t = issued[serial].return_edge;
    if (t != issued[serial].lookup_edge + 1 || lk_end_edge != t + 1)
      report($sformatf("bench fault: short lk_end case has the lookup at edge %0d, the fetch return at %0d and lk_end at %0d",
                       issued[serial].lookup_edge, t, lk_end_edge));
    while (expected.size() > 0 && cycle < t + 24) @(core_drive);
    if (issued[serial].appear_first == 0 || issued[serial].appear_first > t + 6)
      report($sformatf("short lk_end case: window 0 did not leave by edge %0d, fetch return accepted at %0d (bound +6)", t + 6, t));
    if (issued[serial].appear_second == 0 || issued[serial].appear_second > t + 7)
      report($sformatf("short lk_end case: window 1 did not leave by edge %0d, fetch return accepted at %0d and lk_end sampled only at %0d (bound +7)",
                       t + 7, t, lk_end_edge));
    read_register(STATUS, data);
    if (data[1] !== 1'b0) report("short lk_end case: STATUS[1] reads 1 after the stream ended");
    drain();
    repeat (8) @(core_drive);
  endtask

  // From an empty pipeline, each window is taken by the edge after the one that took the window ahead of it, or by
  // its own bound if that is later. A confirmed hit (H) has its window 0 taken by lookup + 5, or by fetch return + 3
  // when the line comes later than lookup + 2, and one that completes a stitch (S) by fetch return + 6, or lookup + 8
  // when the line comes earlier. A miss (M) or a refuted hit (R) has it taken by fetch return + 7.
  task automatic check_row(input int serial, input string kinds, input string what);
    block_t b;
    string edges;
    string returns;
    int t0;
    int bound;
    int due;
    int seen;
    int previous;
    t0 = issued[serial].lookup_edge;
    edges = "";
    returns = "";
    previous = 0;
    for (int i = 0; i < kinds.len(); i++) begin
      b = issued[serial + i];
      if (b.lookup_edge != t0 + i) report($sformatf("bench fault: %s has lookup %0d at edge %0d, not %0d", what, i, b.lookup_edge - t0, i));
      returns = {returns, $sformatf(" %0d", b.return_edge - t0)};
      for (int half = 0; half < 2; half++) begin
        seen = ((half == 0) ? b.appear_first : b.appear_second) + 1 - t0;
        if (kinds[i] == "H") bound = (b.lookup_edge + 5 > b.return_edge + 3) ? b.lookup_edge + 5 : b.return_edge + 3;
        else if (kinds[i] == "S") bound = ((b.return_edge > b.lookup_edge + 2) ? b.return_edge : b.lookup_edge + 2) + 6;
        else bound = b.return_edge + 7;
        due = bound - t0 + half;
        if (i + half > 0 && previous + 1 > due) due = previous + 1;
        if (seen > due)
          report($sformatf("%s: window %0d of block %0d (%s) taken at edge %0d, due by %0d (lookup at %0d, fetch return at %0d)",
                           what, half, i, kinds.substr(i, i), seen, due, b.lookup_edge - t0, b.return_edge - t0));
        edges = {edges, $sformatf(" %0d", seen)};
        previous = seen;
      end
    end
    $display("note: %s: windows taken at edges%s, fetch returns at%s", what, edges, returns);
  endtask

  function automatic string row_pattern(input int hits, input int misses);
    string pattern;
    pattern = "";
    for (int i = 0; i < hits; i++) pattern = {pattern, "H"};
    for (int i = 0; i < misses; i++) pattern = {pattern, "M"};
    return {pattern, "HH"};
  endfunction

  // Blocks of consecutive lines looked up on consecutive edges from an empty pipeline, each a cached block at its
  // stored entry 0 (H) or a new block (M) as the pattern gives it, and each fetch return lag edges after its lookup.
  // With seq set, every block after the first is looked up sequentially, and the carry confirms each hit.
  task automatic hit_miss_row(input string pattern, input bit seq, input int lag, input string what);
    block_t blocks [12];
    logic [31:0] earlier [16];
    logic [31:0] later [16];
    logic [31:0] line;
    logic [1:0] mode;
    int hits;
    int serial;
    mode = random_below(4);
    line = fresh_line(16 * random_below(16));
    hits = 0;
    for (int i = 0; i < pattern.len(); i++) begin
      blocks[i] = nop_block(line + i, mode, 0, seq && i > 0, 0, -1, 0);
      blocks[i].return_lag = lag;
      if (pattern[i] == "H") begin
        probe(nop_block(line + i, mode, 0, 0, 0, -1, 0), 0);
        hits++;
      end
    end
    read_counters(earlier);
    serial = issued.size();
    for (int i = 0; i < pattern.len(); i++) send_lookup(blocks[i]);
    drain();
    read_counters(later);
    if (later[5] - earlier[5] != hits || later[6] - earlier[6] != pattern.len() - hits)
      report($sformatf("%s: HITS and MISSES grew by %0d and %0d, expected %0d and %0d", what, later[5] - earlier[5], later[6] - earlier[6],
                       hits, pattern.len() - hits));
    check_row(serial, pattern, what);
    repeat (8) @(core_drive);
  endtask

  // A cached block A, then the next line looked up sequentially, with its block stored from a later entry, so that the
  // carry refutes it after its second window may have been passed over, then a miss N. With ahead clear, A is looked
  // up and its windows are taken before the row, which starts with the sequential lookup. With follow clear, N is
  // left out. Each fetch return of the row comes lag edges after its lookup. With snoop at 0 or more, the second
  // block's line is snooped after that many of the lookups instead, its stored block is confirmed, and no bound is
  // checked.
  task automatic refuted_behind_hit(input int snoop, input bit ahead, input bit follow, input int lag, input string what);
    block_t blocks [3];
    block_t stored;
    logic [31:0] earlier [16];
    logic [31:0] later [16];
    logic [31:0] line;
    logic [1:0] mode;
    string kinds;
    int first;
    int count;
    int serial;
    mode = random_below(4);
    line = fresh_line(224 + 2 * (snoop + 1));
    if (snoop < 0) begin
      blocks[0] = mixed_block(line, 0, 0);
      stored = mixed_block(line + 1, 5, 0);
      blocks[1] = mixed_block(line + 1, 0, 1);
      mode = 2'b10;
    end else begin
      blocks[0] = nop_block(line, mode, 0, 0, 0, -1, 0);
      stored = nop_block(line + 1, mode, 0, 0, 0, -1, 0);
      blocks[1] = nop_block(line + 1, mode, 0, 1, 0, -1, 0);
    end
    blocks[2] = nop_block(fresh_line(225 + 2 * (snoop + 1)), mode, 0, 0, 0, -1, 0);
    probe(blocks[0], 0);
    probe(stored, 0);
    if (!ahead) begin
      send_lookup(blocks[0]);
      while (expected.size() > 0) @(core_drive);
      repeat (16) @(core_drive);
    end
    first = ahead ? 0 : 1;
    count = follow ? 3 : 2;
    for (int i = first; i < count; i++) blocks[i].return_lag = lag;
    read_counters(earlier);
    serial = issued.size();
    if (snoop == 0) snoop_now(line + 1);
    for (int i = first; i < count; i++) begin
      send_lookup(blocks[i]);
      if (snoop == i + 1) void'(request_snoop(line + 1));
    end
    drain();
    read_counters(later);
    if (snoop < 0) begin
      if (later[5] - earlier[5] != 2 - first || later[6] - earlier[6] != count - 2 || later[14] - earlier[14] != 1)
        report($sformatf("%s: HITS, MISSES and REFUTED grew by %0d, %0d and %0d, expected %0d, %0d and 1", what, later[5] - earlier[5],
                         later[6] - earlier[6], later[14] - earlier[14], 2 - first, count - 2));
      kinds = "R";
      if (ahead) kinds = {"H", kinds};
      if (follow) kinds = {kinds, "M"};
      check_row(serial, kinds, what);
    end else begin
      $display("note: %s: windows of the sequential block taken at edges %0d and %0d, its fetch return at %0d", what,
               issued[serial + 1].appear_first + 1 - issued[serial].lookup_edge,
               issued[serial + 1].appear_second + 1 - issued[serial].lookup_edge, issued[serial + 1].return_edge - issued[serial].lookup_edge);
    end
    repeat (8) @(core_drive);
  endtask

  // A sequential hit whose carry is not known when the window sequencer reaches it, in 64-bit mode. Behind a miss N
  // whose instructions end at byte 43 (crossing clear), the carry into N + 1 is 0; behind a cached block A whose
  // last instruction, five bytes from byte 62, crosses into A + 1 (crossing set), it is 3. The sequential block's
  // line is cached from entry, so that the carry refutes it in the merge stage, and follow new lines come behind
  // it. With confirm set, A + 1 is cached from its own carry instead, so that the carry confirms it. Each fetch
  // return of the row comes lag edges after its lookup.
  task automatic unknown_carry_row(input bit crossing, input bit confirm, input int entry, input int follow, input int lag,
                                   input string what);
    block_t blocks [5];
    block_t stored;
    logic [31:0] earlier [16];
    logic [31:0] later [16];
    logic [31:0] line;
    string kinds;
    int serial;
    int count;
    line = fresh_line(40 + 4 * random_below(8));
    count = 2 + follow;
    if (crossing) begin
      crossing_pair(line, 2'b10, 0, 62, 5, blocks[0], blocks[1]);
      send_lookup(blocks[0]);
      send_lookup(blocks[1]);
      drain();
      repeat (8) @(core_drive);
      if (!confirm) begin
        snoop_now(line + 1);
        stored = nop_block(line + 1, 2'b10, entry, 0, 0, -1, 0);
        stored.data[15:0] = 16'h2E2E;
        repeat (8) @(core_drive);
        probe(stored, 0);
      end
    end else begin
      blocks[0] = mixed_block(line, 0, 0);
      blocks[1] = nop_block(line + 1, 2'b10, 0, 1, 0, -1, 0);
      probe(nop_block(line + 1, 2'b10, entry, 0, 0, -1, 0), 0);
    end
    for (int i = 2; i < count; i++) blocks[i] = nop_block(fresh_line(41 + 4 * random_below(8) + i), 2'b10, 0, 0, 0, -1, 0);
    for (int i = 0; i < count; i++) blocks[i].return_lag = lag;
    read_counters(earlier);
    serial = issued.size();
    for (int i = 0; i < count; i++) send_lookup(blocks[i]);
    drain();
    read_counters(later);
    if (later[5] - earlier[5] != 1 + crossing || later[6] - earlier[6] != follow + !crossing
        || later[14] - earlier[14] != !confirm)
      report($sformatf("%s: HITS, MISSES and REFUTED grew by %0d, %0d and %0d, expected %0d, %0d and %0d", what,
                       later[5] - earlier[5], later[6] - earlier[6], later[14] - earlier[14], 1 + crossing, follow + !crossing,
                       !confirm));
    kinds = crossing ? "H" : "M";
    kinds = {kinds, confirm ? "S" : "R"};
    for (int i = 2; i < count; i++) kinds = {kinds, "M"};
    check_row(serial, kinds, what);
    repeat (8) @(core_drive);
  endtask

  // Three consecutive lines in 64-bit mode, each sequential hit refuted by its carry. M is 90 throughout, new or
  // cached from entry 0. P is 90 and then 04 (add al, imm8), cached from entry 2, so that its stored block ends at
  // byte 63; from carry 0 its last add crosses into E. E is 04 and then 90, cached from entry 0, with no start at
  // byte 1, where that carry puts its first start. follow new lines come behind E, and each fetch return of the row
  // comes lag edges after its lookup.
  task automatic refuted_pair_row(input bit cached, input int follow, input int lag, input string what);
    block_t blocks [5];
    block_t stored;
    logic [31:0] earlier [16];
    logic [31:0] later [16];
    logic [31:0] line;
    string kinds;
    int serial;
    int count;
    line = fresh_line(120 + 4 * random_below(8));
    count = 3 + follow;
    blocks[0] = nop_block(line, 2'b10, 0, 0, 0, -1, 0);
    if (cached) probe(blocks[0], 0);

    stored = nop_block(line + 1, 2'b10, 2, 0, 0, -1, 0);
    for (int i = 1; i < 64; i++) stored.data[8*i +: 8] = 8'h04;
    stored.starts = '0;
    stored.ends = '0;
    for (int i = 2; i < 64; i += 2) begin
      stored.starts[i] = 1'b1;
      stored.ends[i + 1] = 1'b1;
    end
    probe(stored, 0);
    blocks[1] = stored;
    blocks[1].offset = 0;
    blocks[1].seq = 1;
    blocks[1].flags = 8'd1;
    blocks[1].starts = '0;
    blocks[1].ends = '0;
    blocks[1].starts[0] = 1'b1;
    blocks[1].ends[0] = 1'b1;
    for (int i = 1; i < 64; i += 2) begin
      blocks[1].starts[i] = 1'b1;
      if (i > 1) blocks[1].ends[i - 1] = 1'b1;
    end

    stored = nop_block(line + 2, 2'b10, 0, 0, 0, -1, 0);
    stored.data[7:0] = 8'h04;
    stored.starts[1] = 1'b0;
    stored.ends[0] = 1'b0;
    probe(stored, 0);
    blocks[2] = nop_block(line + 2, 2'b10, 0, 1, 1, -1, 0);
    blocks[2].data[7:0] = 8'h04;

    for (int i = 3; i < count; i++) blocks[i] = nop_block(fresh_line(121 + 4 * random_below(8) + i), 2'b10, 0, 0, 0, -1, 0);
    for (int i = 0; i < count; i++) blocks[i].return_lag = lag;
    read_counters(earlier);
    serial = issued.size();
    for (int i = 0; i < count; i++) send_lookup(blocks[i]);
    drain();
    read_counters(later);
    if (later[5] - earlier[5] != 2 + cached || later[6] - earlier[6] != follow + !cached || later[14] - earlier[14] != 2)
      report($sformatf("%s: HITS, MISSES and REFUTED grew by %0d, %0d and %0d, expected %0d, %0d and 2", what,
                       later[5] - earlier[5], later[6] - earlier[6], later[14] - earlier[14], 2 + cached, follow + !cached));
    kinds = cached ? "HRR" : "MRR";
    for (int i = 3; i < count; i++) kinds = {kinds, "M"};
    check_row(serial, kinds, what);
    repeat (8) @(core_drive);
  endtask

  // latency, cache hits and stitch holds, each alone in the pipeline
  task automatic run_latency();
    logic [31:0] earlier [16];
    logic [31:0] later [16];
    logic [31:0] line;
    logic [1:0] mode;
    int high;
    int low;
    int cross_at;
    block_t first;
    block_t second;
    int held;
    int hold_total;
    logic [31:0] data;
    wait_walk_done();
    if (flip_edge < 0) report("test=latency needs +tag_flip=EDGE:LINE:BIT for its parity case");
    else run_parity();
    read_counters(earlier);
    @(core_drive);
    for (int i = 0; i < 5; i++) begin
      line = fresh_line(37 * i + 5);
      mode = random_below(4);
      high = 32 + random_below(32);
      low = random_below(high);
      probe(nop_block(line, mode, high, 0, 0, -1, 0), PROBE_MISS);
      probe(nop_block(line, mode, high, 0, 0, -1, 0), PROBE_HIT);
      probe(nop_block(line, mode, low, 0, 0, -1, 0), PROBE_MISS);
      probe(nop_block(line, mode, low, 0, 0, -1, 0), PROBE_HIT);
      probe(nop_block(line, mode, high, 0, 0, -1, 0), PROBE_HIT);
    end
    read_counters(later);
    if (later[4] - earlier[4] != 25) report($sformatf("latency probes: LOOKUPS grew by %0d, expected 25", later[4] - earlier[4]));
    if (later[5] - earlier[5] != 20) report($sformatf("latency probes: HITS grew by %0d, expected 20", later[5] - earlier[5]));
    if (later[6] - earlier[6] != 5) report($sformatf("latency probes: MISSES grew by %0d, expected 5", later[6] - earlier[6]));
    if (later[14] - earlier[14] != 5) report($sformatf("latency probes: REFUTED grew by %0d, expected 5", later[14] - earlier[14]));
    if (later[7] - earlier[7] != 10) report($sformatf("latency probes: FILLS grew by %0d, expected 10", later[7] - earlier[7]));
    if (later[8] - earlier[8] != 0) report($sformatf("latency probes: FILL_DROPS grew by %0d, expected 0", later[8] - earlier[8]));

    // held for the next line of the stream, within a page and across a page end
    read_counters(earlier);
    hold_total = 0;
    @(core_drive);
    for (int i = 0; i < 4; i++) begin
      line = (i == 3) ? {random_word()[23:0], 8'hBF} : fresh_line(37 * i + 9);
      mode = random_below(4);
      cross_at = 62 + random_below(2);
      first = nop_block(line, mode, random_below(48), 0, 0, cross_at, i == 0 || i == 3);
      send_lookup(first);
      held = issued.size() - 1;
      repeat (24) @(core_drive);
      if (expected.size() == 0 || (expected.size() == 1 && dc_valid !== 1'b0))
        report($sformatf("stitch case %0d: the window with the crossing start was not held", i));
      read_register(STATUS, data);
      if (data[1] !== 1'b1) report($sformatf("stitch case %0d: STATUS[1] reads 0 while a window is held", i));
      @(core_drive);
      if (i == 0 || i == 3) begin
        second = nop_block(line + 1, mode, 0, 1, crossing_carry(mode, cross_at), -1, 0);
        second.page_cross = i == 3;
        second.flags[1] = i == 3;
        send_lookup(second);
      end
      if (i == 1) send_lookup(nop_block(fresh_line(99), mode, random_below(64), 0, 0, -1, 0));
      drain();
      if (i != 2 && issued[held].appear_second > issued[held + 1].return_edge + 2)
        report($sformatf("stitch case %0d: held window left after edge %0d, next fetch return accepted at %0d (bound +2)",
                         i, issued[held].appear_second, issued[held + 1].return_edge));
      if (i == 2 && issued[held].appear_second > lk_end_edge + 2)
        report($sformatf("stitch case 2: held window left after edge %0d, lk_end first sampled at %0d (bound +2)", issued[held].appear_second, lk_end_edge));
      hold_total += issued[held].appear_second - issued[held].delivered_first;
      repeat (8) @(core_drive);
    end
    read_counters(later);
    if (later[7] - earlier[7] != 7) report($sformatf("stitch cases: FILLS grew by %0d, expected 7", later[7] - earlier[7]));
    if (later[11] - earlier[11] != 2) report($sformatf("stitch cases: PAGE_STITCH grew by %0d, expected 2", later[11] - earlier[11]));
    if (later[13] - earlier[13] > hold_total + 8 || later[13] - earlier[13] + 8 < hold_total)
      report($sformatf("stitch cases: STITCH_WAITS grew by %0d, the held windows waited %0d cycles", later[13] - earlier[13], hold_total));

    short_end_release();

    // the block after a stitch, hit or miss on either side, its line late or held for
    for (int i = 0; i < 16; i++) begin
      int delay;
      line = i[2] ? {random_word()[31:8], 2'(i), 6'h3F} : fresh_line(23 * i + 150);
      mode = random_below(4);
      cross_at = 50 + random_below(14);
      crossing_pair(line, mode, random_below(cross_at + 1), cross_at, 65 - cross_at + random_below(cross_at - 49), first, second);
      second.page_cross = i[2];
      second.flags[1] = i[2];
      send_lookup(first);
      send_lookup(second);
      drain();
      repeat (8) @(core_drive);
      if (!i[0]) snoop_now(line);
      if (!i[1]) snoop_now(line + 1);
      repeat (8) @(core_drive);
      delay = i[3] ? random_below(3) : -1;
      stitch_release(first, second, i[1], delay < 0 || i[0], delay, $sformatf("release case %0d", i));
    end

    // the block after a confirmed hit with a crossing, the two fetch returns back to back
    for (int i = 0; i < 8; i++) begin
      line = fresh_line(11 * i + 160);
      mode = random_below(4);
      cross_at = 50 + random_below(14);
      crossing_pair(line, mode, random_below(cross_at + 1), cross_at, 65 - cross_at + random_below(cross_at - 49), first, second);
      send_lookup(first);
      send_lookup(second);
      drain();
      repeat (8) @(core_drive);
      if (!i[0]) snoop_now(line + 1);
      repeat (8) @(core_drive);
      back_to_back_release(first, second, i[0], i[2:1], $sformatf("back-to-back case %0d", i));
    end

    // a refuted hit waits for its decoded crossing, not the stored one
    read_counters(earlier);
    for (int i = 0; i < 4; i++) begin
      int stored;
      int entry;
      line = fresh_line(29 * i + 70);
      mode = random_below(4);
      do stored = 8 + random_below(24); while (period_carry(mode, stored) == 0);
      do entry = random_below(stored); while (period_carry(mode, entry) == 0 || period_carry(mode, entry) == period_carry(mode, stored));
      probe(period_block(line, mode, stored, 0), 0);
      stitch_release(period_block(line, mode, entry, 1), nop_block(line + 1, mode, 0, 1, period_carry(mode, entry), -1, 0), 0,
                     i == 0, i - 1, $sformatf("refuted case %0d", i));
    end
    read_counters(later);
    if (later[5] - earlier[5] != 4 || later[14] - earlier[14] != 4)
      report($sformatf("refuted cases: HITS and REFUTED grew by %0d and %0d, expected 4 and 4", later[5] - earlier[5], later[14] - earlier[14]));
    $display("note: hit windows left by t0 + %0d and t0 + %0d, miss windows by t0 + %0d and t0 + %0d", hit_worst[0], hit_worst[1], miss_worst[0], miss_worst[1]);

    // a sequential hit refuted by its carry from an empty pipeline or behind the hit of its predecessor, with or
    // without a miss behind it
    for (int lag = 1; lag <= 3; lag++) begin
      for (int ahead = 0; ahead < 2; ahead++) begin
        for (int follow = 0; follow < 2; follow++) begin
          string what;
          what = "refuted sequential hit";
          if (ahead) what = {what, " behind a hit"};
          if (follow) what = {what, " and a miss"};
          refuted_behind_hit(-1, ahead, follow, lag, $sformatf("%s, fetch return +%0d", what, lag));
        end
      end
    end

    // one to five hits ahead of one to three misses, as redirects or in one stream, and hits and misses in turn, with
    // each fetch return one to three edges after its lookup
    for (int lag = 1; lag <= 3; lag++) begin
      for (int hits = 1; hits <= 5; hits++) begin
        for (int misses = 1; misses <= 3; misses++) begin
          hit_miss_row(row_pattern(hits, misses), 0, lag, $sformatf("%s, fetch return +%0d", row_pattern(hits, misses), lag));
          hit_miss_row(row_pattern(hits, misses), 1, lag, $sformatf("%s sequential, fetch return +%0d", row_pattern(hits, misses), lag));
        end
      end
      hit_miss_row("HMHMHM", 0, lag, $sformatf("HMHMHM, fetch return +%0d", lag));
    end

    // a sequential hit whose carry is not known when it is reached, behind a miss or behind a hit that crosses
    // into it, refuted or confirmed by that carry, with none to two new lines behind it
    for (int lag = 1; lag <= 3; lag++) begin
      for (int follow = 0; follow <= 2; follow++) begin
        unknown_carry_row(0, 0, (follow == 2) ? 31 : 5 * follow + 1, follow, lag,
                          $sformatf("refuted sequential hit behind a miss, %0d new lines, fetch return +%0d", follow, lag));
        unknown_carry_row(1, 0, (follow == 2) ? 31 : 5 * follow + 4, follow, lag,
                          $sformatf("refuted sequential hit behind a crossing hit, %0d new lines, fetch return +%0d", follow, lag));
        unknown_carry_row(1, 1, 3, follow, lag,
                          $sformatf("confirmed sequential hit behind a crossing hit, %0d new lines, fetch return +%0d", follow, lag));
      end
    end

    // two sequential hits in a row, each refuted by its carry, behind a miss or a hit, with none to two new lines
    // behind them
    for (int lag = 1; lag <= 3; lag++) begin
      for (int follow = 0; follow <= 2; follow++) begin
        refuted_pair_row(0, follow, lag, $sformatf("two refuted sequential hits behind a miss, %0d new lines, fetch return +%0d", follow, lag));
        refuted_pair_row(1, follow, lag, $sformatf("two refuted sequential hits behind a hit, %0d new lines, fetch return +%0d", follow, lag));
      end
    end

    // a sequential hit behind a hit, snooped
    for (int snoop = 0; snoop <= 3; snoop++) refuted_behind_hit(snoop, 1, 1, 1, $sformatf("sequential hit behind a hit, snoop %0d", snoop));
  endtask

  // replacement reference: a 3-bit tree per set and the block in each way
  bit tree_root [256];
  bit tree_left [256];
  bit tree_right [256];
  bit way_valid [256][4];
  logic [31:0] way_line [256][4];
  logic [1:0] way_mode [256][4];
  int expected_hits = 0;
  int expected_misses = 0;

  function automatic void tree_walk();
    for (int s = 0; s < 256; s++) begin
      tree_root[s] = 0;
      tree_left[s] = 0;
      tree_right[s] = 0;
      for (int w = 0; w < 4; w++) way_valid[s][w] = 0;
    end
  endfunction

  function automatic int tree_victim(input int set);
    if (!tree_root[set]) return tree_left[set] ? 1 : 0;
    return tree_right[set] ? 3 : 2;
  endfunction

  function automatic void tree_touch(input int set, input int way);
    tree_root[set] = way < 2;
    if (way < 2) tree_left[set] = way == 0;
    else tree_right[set] = way == 2;
  endfunction

  // the way that holds a block, or -1
  function automatic int tree_find(input logic [31:0] line, input logic [1:0] mode);
    int set;
    set = int'(line[7:0]);
    for (int w = 0; w < 4; w++) begin
      if (way_valid[set][w] && way_line[set][w] == line && way_mode[set][w] == mode) return w;
    end
    return -1;
  endfunction

  // a lookup whose fill, if any, is written before the next lookup of the set
  function automatic bit tree_lookup(input logic [31:0] line, input logic [1:0] mode);
    int set;
    int way;
    set = int'(line[7:0]);
    way = tree_find(line, mode);
    if (way >= 0) begin
      tree_touch(set, way);
      return 1;
    end
    way = tree_victim(set);
    way_valid[set][way] = 1;
    way_line[set][way] = line;
    way_mode[set][way] = mode;
    tree_touch(set, way);
    return 0;
  endfunction

  // STATUS shows the core state of at most three cycles before its address edge
  task automatic wait_empty(input string what);
    logic [31:0] data;
    int polls;
    repeat (4) @(core_drive);
    polls = 0;
    data = 0;
    while (!data[2] && polls < 64) begin
      read_register(STATUS, data);
      polls++;
    end
    if (!data[2]) report($sformatf("%s: STATUS[2] does not show an empty pipeline", what));
  endtask

  // a miss waits until its fill is written, so that the next lookup of the set sees it
  task automatic cache_lookup(input logic [31:0] line, input logic [1:0] mode);
    bit hit;
    hit = tree_lookup(line, mode);
    if (hit) expected_hits++;
    else expected_misses++;
    send_lookup(nop_block(line, mode, hit ? random_below(64) : 0, 0, 0, -1, 0));
    if (!hit) wait_empty($sformatf("fill of line %h", line));
  endtask

  task automatic check_hits(input logic [31:0] base_hits, input logic [31:0] base_misses, input string what);
    logic [31:0] hits;
    logic [31:0] misses;
    repeat (8) @(core_drive);
    read_register(HITS, hits);
    read_register(MISSES, misses);
    if (hits - base_hits != expected_hits || misses - base_misses != expected_misses)
      report($sformatf("%s: HITS grew by %0d and MISSES by %0d, the replacement rule gives %0d and %0d",
                       what, hits - base_hits, misses - base_misses, expected_hits, expected_misses));
  endtask

  // every set: four fills, hits, then two more fills each followed by hits of every resident block
  task automatic run_replacement();
    logic [31:0] base_hits;
    logic [31:0] base_misses;
    logic [31:0] line;
    logic [1:0] mode;
    int order [4];
    int count;
    read_register(HITS, base_hits);
    read_register(MISSES, base_misses);
    expected_hits = 0;
    expected_misses = 0;
    for (int set = 0; set < 256; set++) begin
      for (int k = 0; k < 4; k++) cache_lookup(fresh_line(set), random_below(4));
      count = random_below(5);
      for (int i = 0; i < count; i++) begin
        order[0] = random_below(4);
        cache_lookup(way_line[set][order[0]], way_mode[set][order[0]]);
      end
      for (int round = 0; round < 2; round++) begin
        line = fresh_line(set);
        mode = random_below(4);
        cache_lookup(line, mode);
        order = '{0, 1, 2, 3};
        for (int i = 3; i > 0; i--) begin
          int j;
          int swap;
          j = random_below(i + 1);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end

        // the block just filled is not touched last, so that a stale touch of its way would show
        if (order[3] == tree_find(line, mode)) begin
          order[3] = order[0];
          order[0] = tree_find(line, mode);
        end
        for (int i = 0; i < 4; i++) cache_lookup(way_line[set][order[i]], way_mode[set][order[i]]);
      end
      if (set % 32 == 31) check_hits(base_hits, base_misses, $sformatf("replacement in sets 0 to %0d", set));
    end
  endtask

  // three fills wait at once: one in the fill register and one in each entry
  task automatic storm_fills(input bit page_end);
    logic [31:0] earlier [16];
    logic [31:0] later [16];
    logic [31:0] crossing_line;
    logic [1:0] mode;
    int cross_at;
    int carry;
    int first;
    block_t blocks [5];
    mode = random_below(3);
    cross_at = 62 + random_below(2);
    carry = crossing_carry(mode, cross_at);
    // Every block has a set of its own, and none is a set of the snoops.
    crossing_line = {random_word()[31:8], 2'(2 + random_below(2)), page_end ? 6'h3F : 6'(random_below(31))};
    blocks[0] = nop_block(fresh_line(16 + random_below(32)), mode, 0, 0, 0, -1, 0);
    blocks[1] = nop_block(fresh_line(48 + random_below(32)), mode, 0, 0, 0, -1, 0);
    blocks[2] = nop_block(fresh_line(80 + random_below(32)), mode, 0, 0, 0, -1, 0);
    blocks[3] = nop_block(crossing_line, mode, 0, 0, 0, cross_at, 1);
    blocks[4] = nop_block(crossing_line + 1, mode, 0, 1, carry, -1, 0);
    blocks[4].page_cross = page_end;
    blocks[4].flags[1] = page_end;
    first = page_end ? 1 : 0;
    read_counters(earlier);
    @(core_drive);
    return_hold = issued.size() + 4 - first;
    for (int i = first; i < 5; i++) send_lookup(blocks[i]);
    repeat (3) @(core_drive);
    snoop_storm = 1;
    while (issued[return_hold - 1].delivered_first == 0) @(core_drive);
    repeat (6) @(core_drive);
    return_hold = -1;
    while (issued[issued.size() - 1].delivered_first == 0 || expected.size() > 0) @(core_drive);
    repeat (4) @(core_drive);
    snoop_storm = 0;
    wait_empty("fills after a snoop storm");
    read_counters(later);
    if (later[7] - earlier[7] != 3 || later[8] - earlier[8] != 2 - first || later[11] - earlier[11] != first)
      report($sformatf("fills held by a snoop storm (page end %0d): FILLS, FILL_DROPS and PAGE_STITCH grew by %0d, %0d and %0d, expected 3, %0d and %0d",
                       page_end, later[7] - earlier[7], later[8] - earlier[8], later[11] - earlier[11], 2 - first, first));

    // the three fills written are those of the first three blocks
    blocks[3].starts[cross_at] = 0;
    blocks[4].seq = 0;
    blocks[4].flags = 0;
    blocks[4].offset = 6'(carry);
    blocks[4].ends[carry - 1] = 0;
    read_counters(earlier);
    for (int i = first; i < 5; i++) probe(blocks[i], 0);
    read_counters(later);
    if (later[5] - earlier[5] != 3)
      report($sformatf("fills held by a snoop storm (page end %0d): HITS grew by %0d on the blocks, expected 3", page_end, later[5] - earlier[5]));
  endtask

  // Fills wait for the SRAM port and not for the output: with decode steering stalled behind a window that
  // holds a crossing start, the fills of the blocks before it are written.
  task automatic stalled_fills();
    logic [31:0] earlier [16];
    logic [31:0] later [16];
    logic [31:0] fills;
    logic [1:0] mode;
    int cross_at;
    int serial;
    block_t blocks [5];
    mode = random_below(4);
    cross_at = 50 + random_below(14);
    for (int i = 0; i < 3; i++) blocks[i] = nop_block(fresh_line(32 * i + 16 + random_below(32)), mode, random_below(64), 0, 0, -1, 0);
    crossing_pair(fresh_line(112 + random_below(32)), mode, random_below(cross_at + 1), cross_at, 65 - cross_at + random_below(cross_at - 49),
                  blocks[3], blocks[4]);
    read_counters(earlier);
    @(core_drive);
    serial = issued.size();
    return_hold = serial + 4;
    for (int i = 0; i < 5; i++) send_lookup(blocks[i]);
    repeat (3) @(core_drive);
    snoop_storm = 1;
    stop_addr = {blocks[2].line, 1'b1, 5'd0};
    stop_valid = 1;
    while (!output_hold) @(core_drive);
    repeat (6) @(core_drive);
    snoop_storm = 0;
    repeat (24) @(core_drive);
    read_register(FILLS, fills);
    if (fills - earlier[7] != 3)
      report($sformatf("stalled output: FILLS grew by %0d with the SRAM port free, expected the 3 fills of the blocks before the crossing", fills - earlier[7]));
    stop_valid = 0;
    output_hold = 0;
    while (issued[serial + 3].delivered_first == 0) @(core_drive);
    repeat (6) @(core_drive);
    return_hold = -1;
    while (expected.size() > 0) @(core_drive);
    wait_empty("fills after a stalled output");
    read_counters(later);
    if (later[7] - earlier[7] != 5 || later[8] - earlier[8] != 0)
      report($sformatf("stalled output: FILLS and FILL_DROPS grew by %0d and %0d, expected 5 and 0", later[7] - earlier[7], later[8] - earlier[8]));
  endtask

  // Fills of one set written 1, 2 and 3 cycles apart take the victims in turn. A snoop storm on other sets holds
  // three fills at the SRAM port and then lets them go on consecutive cycles. Fetch returns 3 cycles apart give
  // fills 3 cycles apart, and back-to-back returns give 2, since a line leaves as two windows.
  task automatic spaced_fills(input int spacing);
    logic [31:0] base_hits;
    logic [31:0] base_misses;
    logic [31:0] lines [8];
    logic [1:0] modes [8];
    int set;
    int count;
    read_register(HITS, base_hits);
    read_register(MISSES, base_misses);
    expected_hits = 0;
    expected_misses = 0;
    set = random_below(224);
    count = (spacing == 1) ? 3 : 4;
    for (int w = 0; w < 4; w++) begin
      lines[w] = way_line[set][w];
      modes[w] = way_mode[set][w];
    end
    return_delay_fixed = (spacing == 3) ? 2 : 0;
    @(core_drive);
    for (int i = 4; i < 4 + count; i++) begin
      lines[i] = fresh_line(set);
      modes[i] = random_below(4);
      void'(tree_lookup(lines[i], modes[i]));
      expected_misses++;
      send_lookup(nop_block(lines[i], modes[i], 0, 0, 0, -1, 0));
    end
    if (spacing == 1) begin
      repeat (3) @(core_drive);
      snoop_storm = 1;
      while (expected.size() > 0) @(core_drive);
      repeat (6) @(core_drive);
      snoop_storm = 0;
    end
    drain();
    return_delay_fixed = -1;
    wait_empty($sformatf("fills at %0d-cycle spacing", spacing));
    for (int i = 4; i < 4 + count; i++) cache_lookup(lines[i], modes[i]);
    for (int i = 0; i < 4; i++) cache_lookup(lines[i], modes[i]);
    check_hits(base_hits, base_misses, $sformatf("%0d fills of set %0d at %0d-cycle spacing", count, set, spacing));
  endtask

  // A hit on the victim way reaches the SRAM port while a fill of the same set waits in the fill register, and
  // the port goes to the fill in the next cycle. The fill takes the victim that the hit leaves.
  task automatic hit_before_fill();
    logic [31:0] base_hits;
    logic [31:0] base_misses;
    logic [31:0] lines [5];
    logic [1:0] modes [5];
    int set;
    int way;
    read_register(HITS, base_hits);
    read_register(MISSES, base_misses);
    expected_hits = 0;
    expected_misses = 1;
    set = random_below(224);
    for (int w = 0; w < 4; w++) begin
      lines[w] = way_line[set][w];
      modes[w] = way_mode[set][w];
    end
    lines[4] = fresh_line(set);
    modes[4] = random_below(4);
    @(core_drive);
    send_lookup(nop_block(lines[4], modes[4], 0, 0, 0, -1, 0));
    repeat (3) @(core_drive);
    snoop_storm = 1;
    while (expected.size() > 0) @(core_drive);
    repeat (6) @(core_drive);
    way = tree_victim(set);
    void'(tree_lookup(lines[way], modes[way]));
    expected_hits++;
    send_lookup(nop_block(lines[way], modes[way], random_below(64), 0, 0, -1, 0));
    repeat (2) @(core_drive);
    snoop_storm = 0;
    void'(tree_lookup(lines[4], modes[4]));
    drain();
    wait_empty("fill after a hit on its victim");
    cache_lookup(lines[way], modes[way]);
    for (int i = 0; i < 5; i++) cache_lookup(lines[i], modes[i]);
    check_hits(base_hits, base_misses, $sformatf("fill of set %0d after a hit on way %0d", set, way));
  endtask

  // The tag SRAM model inverts a bit of flip_line's tag word that leaves tag, mode and valid as they were, in a full
  // set. The lookup of that block counts in PARITY, and its refill goes into the corrupted way and not into the
  // victim, so the other three blocks of the set still hit.
  task automatic parity_refill();
    logic [31:0] earlier [16];
    logic [31:0] later [16];
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    logic [31:0] lines [4];
    logic [1:0] modes [4];
    int ways [4];
    int set;
    int corrupted;
    int victim;
    int refill_way;
    bit hit;
    if (flip_edge < 0) begin
      report("test=fills needs +tag_flip=EDGE:LINE:BIT for its parity refill");
      return;
    end
    if (flip_bit != 33 && (flip_bit < 26 || flip_bit > 31))
      report($sformatf("parity refill: +tag_flip inverts bit %0d, which changes the tag, mode or valid bit", flip_bit));
    set = int'(flip_line[7:0]);
    for (int i = 0; i < 3; i++) begin
      do lines[i] = fresh_line(set); while (lines[i][31:8] == flip_line[31:8]);
      modes[i] = random_below(4);
    end
    lines[3] = flip_line;
    modes[3] = random_below(4);
    read_counters(earlier);
    for (int i = 0; i < 4; i++) cache_lookup(lines[i], modes[i]);
    for (int i = 0; i < 4; i++) ways[i] = tree_find(lines[i], modes[i]);
    corrupted = ways[3];
    victim = tree_victim(set);
    if (victim == corrupted) report("bench fault: the parity refill case has the corrupted way as its victim");
    $display("note: parity refill set %0d filled by edge %0d, corrupted way %0d, victim way %0d", set, cycle, corrupted, victim);
    if (cycle >= flip_edge - 2) report($sformatf("bench fault: the parity refill case filled its set by edge %0d, not before the flip at edge %0d", cycle, flip_edge));
    while (cycle < flip_edge + 2) @(core_drive);

    // the refill takes the way that held the corrupted word
    refill_way = corrupted;
    probe(nop_block(flip_line, modes[3], 0, 0, 0, -1, 0), PROBE_MISS);
    wait_empty("refill after the parity error");
    parity_expected++;
    expected_misses++;
    way_valid[set][corrupted] = 0;
    way_line[set][refill_way] = flip_line;
    way_mode[set][refill_way] = modes[3];
    way_valid[set][refill_way] = 1;
    tree_touch(set, refill_way);
    for (int i = 0; i < 4; i++) begin
      read_register(HITS, hits_before);
      hit = tree_lookup(lines[i], modes[i]);
      if (hit) expected_hits++;
      else expected_misses++;
      probe(nop_block(lines[i], modes[i], hit ? random_below(64) : 0, 0, 0, -1, 0), hit ? PROBE_HIT : PROBE_MISS);
      wait_empty($sformatf("lookup %0d after the parity refill", i));
      read_register(HITS, hits_after);
      if (hits_after - hits_before != 32'(hit))
        report($sformatf("parity refill in set %0d: line %h in way %0d %s, expected a %s (refill into way %0d)", set, lines[i], ways[i],
                         (hits_after - hits_before == 1) ? "hit" : "missed", hit ? "hit" : "miss", refill_way));
    end
    read_counters(later);
    if (later[10] - earlier[10] != 1 || later[5] - earlier[5] != expected_hits || later[6] - earlier[6] != expected_misses)
      report($sformatf("parity refill: PARITY, HITS and MISSES grew by %0d, %0d and %0d, expected 1, %0d and %0d",
                       later[10] - earlier[10], later[5] - earlier[5], later[6] - earlier[6], expected_hits, expected_misses));
    if (later[7] - earlier[7] != expected_misses || later[8] != earlier[8])
      report($sformatf("parity refill: FILLS and FILL_DROPS grew by %0d and %0d, expected %0d and 0",
                       later[7] - earlier[7], later[8] - earlier[8], expected_misses));
  endtask

  // Three misses back to back leave a fill in the fill register and one in each entry. A hit of the first block's
  // set, or snoops of another line on consecutive edges, then hold the register. With edges counted from the first
  // lookup, a hit at edge 8 or a last snoop at edge 10 makes the entry that the register frees take a new fill at
  // the edge at which the register writes that entry's previous block. The write must not mark the new fill, so
  // all three fills are written.
  task automatic held_fills(input int hold_edge, input int snoops);
    logic [31:0] earlier [16];
    logic [31:0] later [16];
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    logic [31:0] other_line;
    block_t blocks [3];
    block_t held;
    string what;
    int set;
    what = snoops > 0 ? $sformatf("fills held by %0d snoops from edge %0d", snoops, hold_edge)
                      : $sformatf("fills held by a hit at edge %0d", hold_edge);
    set = random_below(224);
    held = nop_block(fresh_line(set), 2'b10, 0, 0, 0, -1, 0);
    for (int i = 0; i < 3; i++) blocks[i] = nop_block(fresh_line(set + 3 * i), 2'b10, 0, 0, 0, -1, 0);
    other_line = fresh_line(set + 1);
    probe(held, 0);
    wait_empty($sformatf("%s: fill of the hit block", what));
    return_delay_fixed = 0;
    read_counters(earlier);

    // lookups at edges 0, 1 and 2, the hit or the first snoop at hold_edge
    @(core_drive);
    for (int i = 0; i < 3; i++) send_lookup(blocks[i]);
    repeat (hold_edge - 3) @(core_drive);
    if (snoops > 0) begin
      repeat (snoops) void'(request_snoop(other_line));
    end else begin
      send_lookup(nop_block(held.line, held.mode, random_below(64), 0, 0, -1, 0));
    end
    drain();
    return_delay_fixed = -1;
    wait_empty(what);
    read_counters(later);
    if (later[7] - earlier[7] != 3 || later[8] - earlier[8] != 0 || later[6] - earlier[6] != 3 || later[5] - earlier[5] != 32'(snoops == 0))
      report($sformatf("%s: FILLS, FILL_DROPS, MISSES and HITS grew by %0d, %0d, %0d and %0d, expected 3, 0, 3 and %0d", what,
                       later[7] - earlier[7], later[8] - earlier[8], later[6] - earlier[6], later[5] - earlier[5], snoops == 0));

    // each block hits
    for (int i = 0; i < 3; i++) begin
      read_register(HITS, hits_before);
      probe(nop_block(blocks[i].line, blocks[i].mode, random_below(64), 0, 0, -1, 0), 0);
      wait_empty($sformatf("%s: lookup of block %0d", what, i));
      read_register(HITS, hits_after);
      if (hits_after - hits_before != 1)
        report($sformatf("%s: block %0d (line %h, set %0d) missed on its next lookup", what, i, blocks[i].line, set + 3 * i));
    end
  endtask

  task automatic run_fills();
    wait_walk_done();
    @(core_drive);
    tree_walk();
    expected_hits = 0;
    expected_misses = 0;
    parity_refill();
    run_replacement();
    spaced_fills(1);
    spaced_fills(2);
    spaced_fills(3);
    hit_before_fill();
    storm_fills(1);
    storm_fills(1);
    storm_fills(0);
    stalled_fills();
    for (int hold = 4; hold <= 12; hold++) begin
      held_fills(hold, 0);
      held_fills(hold, 2);
      held_fills(hold, 3);
    end
  endtask

  // The tag SRAM model inverts one bit of the stored tag word of flip_line at edge flip_edge, so the next lookup of
  // that block finds a parity error. It misses and counts in PARITY, the word is written invalid, and the block is
  // filled again. With a tag bit inverted the refill takes another way, and only the invalidation keeps a third
  // lookup from finding the error again.
  task automatic run_parity();
    logic [31:0] earlier [16];
    logic [31:0] middle [16];
    logic [31:0] later [16];
    logic [31:0] line;
    logic [1:0] mode;
    int refill_entry;
    if (flip_bit == 32) report("parity case: +tag_flip inverts the valid bit, which leaves no parity error");
    line = flip_line;
    mode = random_below(4);
    read_counters(earlier);
    probe(nop_block(line, mode, 0, 0, 0, -1, 0), PROBE_MISS);
    wait_empty("fill before the parity error");
    if (cycle >= flip_edge - 2) report($sformatf("bench fault: the parity case filled its block by edge %0d, not before the flip at edge %0d", cycle, flip_edge));
    while (cycle < flip_edge + 2) @(core_drive);
    refill_entry = random_below(64);
    probe(nop_block(line, mode, refill_entry, 0, 0, -1, 0), PROBE_MISS);
    wait_empty("refill after the parity error");
    read_counters(middle);
    parity_expected++;
    if (middle[10] - earlier[10] != 1 || middle[5] != earlier[5] || middle[6] - earlier[6] != 2)
      report($sformatf("parity error: PARITY, HITS and MISSES grew by %0d, %0d and %0d, expected 1, 0 and 2",
                       middle[10] - earlier[10], middle[5] - earlier[5], middle[6] - earlier[6]));
    if (middle[7] - earlier[7] != 2 || middle[8] != earlier[8])
      report($sformatf("parity error: FILLS and FILL_DROPS grew by %0d and %0d, expected 2 (the fill and the refill) and 0",
                       middle[7] - earlier[7], middle[8] - earlier[8]));
    // at or above the refill's entry, so that the stored marks confirm the hit
    probe(nop_block(line, mode, refill_entry + random_below(64 - refill_entry), 0, 0, -1, 0), PROBE_HIT);
    read_counters(later);
    if (later[5] - middle[5] != 1 || later[10] != middle[10])
      report($sformatf("after the parity error: HITS and PARITY grew by %0d and %0d, expected 1 and 0",
                       later[5] - middle[5], later[10] - middle[10]));
  endtask

  // Two flushes in back-to-back CTRL writes. The first is taken at the core edge after the fabric edge that ends
  // its data phase, and the second two core edges later than that rule gives for it. Of two cached blocks, the one
  // looked up at the edge before the first flush hits and the one looked up at the flush's edge misses. Of two
  // new blocks, the one looked up at the last edge of the second flush's walk gets the no-fill bit and the one
  // looked up at the edge after it is filled.
  task automatic flush_pair();
    logic [31:0] earlier [16];
    logic [31:0] later [16];
    logic [31:0] lines [4];
    logic [1:0] modes [4];
    int serial;
    int address_edge;
    int first_edge;
    int second_edge;
    for (int i = 0; i < 4; i++) begin
      lines[i] = fresh_line(41 * i + 20);
      modes[i] = random_below(4);
    end
    probe(nop_block(lines[0], modes[0], 0, 0, 0, -1, 0), 0);
    probe(nop_block(lines[1], modes[1], 0, 0, 0, -1, 0), 0);
    wait_empty("fills before two flushes");
    read_counters(earlier);
    ahb_acquire();
    for (int i = 0; i < 2; i++) begin
      transfer_write[i] = 1;
      transfer_address[i] = CTRL;
      transfer_size[i] = 3'b010;
      transfer_wdata[i] = 32'h3;
      transfer_start[i] = 0;
    end
    serial = issued.size();
    fork
      ahb_run(2);
      begin
        // with no wait state the first flush is due three core edges after the first address edge
        while (transfer_start[0] == 0) @(core_drive);
        address_edge = transfer_start[0];
        while (cycle < address_edge + 1) @(core_drive);
        send_lookup(nop_block(lines[0], modes[0], 0, 0, 0, -1, 0));
        send_lookup(nop_block(lines[1], modes[1], 0, 0, 0, -1, 0));
      end
    join
    ahb_busy = 0;
    if (transfer_error[0] || transfer_error[1]) report("back-to-back flush writes answered ERROR");
    first_edge = transfer_end[0] + 1;
    second_edge = transfer_end[1] + 3;
    if (issued[serial].lookup_edge != first_edge - 1 || issued[serial + 1].lookup_edge != first_edge)
      report($sformatf("bench fault: lookups at edges %0d and %0d, the first flush is due at %0d",
                       issued[serial].lookup_edge, issued[serial + 1].lookup_edge, first_edge));
    fork
      check_walk(second_edge, "second of two back-to-back flushes");
      begin
        while (cycle < second_edge + 255) @(core_drive);
        send_lookup(nop_block(lines[2], modes[2], 0, 0, 0, -1, 0));
        send_lookup(nop_block(lines[3], modes[3], 0, 0, 0, -1, 0));
      end
    join
    if (issued[serial + 2].lookup_edge != second_edge + 256 || issued[serial + 3].lookup_edge != second_edge + 257)
      report($sformatf("bench fault: lookups at edges %0d and %0d, the second flush is due at %0d",
                       issued[serial + 2].lookup_edge, issued[serial + 3].lookup_edge, second_edge));
    drain();
    wait_empty("fills after two flushes");
    read_counters(later);
    if (later[4] - earlier[4] != 4 || later[5] - earlier[5] != 1 || later[6] - earlier[6] != 3 || later[7] - earlier[7] != 1)
      report($sformatf("two flushes due at edges %0d and %0d: LOOKUPS, HITS, MISSES and FILLS grew by %0d, %0d, %0d and %0d, expected 4, 1, 3 and 1",
                       first_edge, second_edge, later[4] - earlier[4], later[5] - earlier[5], later[6] - earlier[6], later[7] - earlier[7]));
    read_counters(earlier);
    for (int i = 0; i < 4; i++) probe(nop_block(lines[i], modes[i], 0, 0, 0, -1, 0), 0);
    read_counters(later);
    if (later[5] - earlier[5] != 1 || later[6] - earlier[6] != 3)
      report($sformatf("after two flushes: HITS and MISSES grew by %0d and %0d, expected 1 (the block filled after the walk) and 3",
                       later[5] - earlier[5], later[6] - earlier[6]));
  endtask

  // register map, flush and enable
  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] earlier [16];
    logic [31:0] later [16];
    logic [31:0] lines [12];
    logic [1:0] modes [12];
    logic [31:0] line;
    logic [1:0] mode;
    int serial;
    int flush_at;
    int walk_start;

    expect_read(ID, ID_VALUE, "ID");
    expect_read(CTRL, 32'h1, "CTRL reset value");
    check_walk(last_reset_edge + 1, "walk after reset");

    // control bits
    write_register(CTRL, 32'hFFFF_FFFC);
    expect_read(CTRL, 32'h0, "CTRL unused bits");
    write_register(CTRL, 32'hFFFF_FFF9);
    expect_read(CTRL, 32'h1, "CTRL unused bits");
    ahb_acquire();
    transfer_write[0] = 1;
    transfer_address[0] = CTRL;
    transfer_size[0] = 3'b010;
    transfer_wdata[0] = 32'h0;
    transfer_write[1] = 0;
    transfer_address[1] = CTRL;
    transfer_size[1] = 3'b010;
    transfer_write[2] = 1;
    transfer_address[2] = CTRL;
    transfer_size[2] = 3'b010;
    transfer_wdata[2] = 32'h1;
    transfer_write[3] = 0;
    transfer_address[3] = CTRL;
    transfer_size[3] = 3'b010;
    transfer_write[4] = 0;
    transfer_address[4] = 12'h040;
    transfer_size[4] = 3'b010;
    transfer_write[5] = 0;
    transfer_address[5] = ID;
    transfer_size[5] = 3'b010;
    ahb_run(6);
    ahb_busy = 0;
    if (transfer_error[0] || transfer_error[1] || transfer_rdata[1] !== 32'h0) report($sformatf("CTRL read right after its write gave %h", transfer_rdata[1]));
    if (transfer_error[2] || transfer_error[3] || transfer_rdata[3] !== 32'h1) report($sformatf("CTRL read right after its write gave %h", transfer_rdata[3]));
    if (!transfer_error[4]) report("unmapped read in a back-to-back sequence answered OKAY");
    if (transfer_error[5] || transfer_rdata[5] !== ID_VALUE) report("ID read after an ERROR transfer failed");

    // read-only registers ignore writes
    write_register(ID, 32'h0);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(LOOKUPS, 32'h1234_5678);
    write_register(WINDOWS, 32'h1234_5678);
    expect_read(ID, ID_VALUE, "ID after a write");
    expect_read(LOOKUPS, lookups_accepted, "LOOKUPS after a write");
    expect_read(WINDOWS, windows_delivered, "WINDOWS after a write");

    // errors
    expect_error(0, 12'h00C, 3'b010, "unmapped");
    expect_error(1, 12'h00C, 3'b010, "unmapped");
    expect_error(0, 12'h03C, 3'b010, "unmapped");
    expect_error(0, 12'h100, 3'b010, "unmapped");
    expect_error(1, 12'hFFC, 3'b010, "unmapped");
    expect_error(0, 12'h800, 3'b010, "unmapped");
    expect_error(0, ID, 3'b000, "byte size");
    expect_error(0, LOOKUPS, 3'b001, "halfword size");
    expect_error(1, CTRL, 3'b000, "byte size");
    expect_error(1, CTRL, 3'b001, "halfword size");
    expect_error(0, CTRL, 3'b011, "doubleword size");
    expect_error(0, 12'h009, 3'b010, "unaligned");
    expect_error(1, 12'h002, 3'b010, "unaligned");
    expect_read(CTRL, 32'h1, "CTRL after refused writes");
    wait_walk_done();

    // flush and enable changes in mid-traffic
    lookup_gap_pct = 25;
    return_delay_pct = 35;
    ready_pct = 75;
    ahb_background = 1;
    idle_junk = 1;
    load_records(case_name);
    flush_at = record_count / 3;
    fork
      run_records(case_name, 1);
      begin
        while (lookups_accepted < flush_at) @(core_drive);
        // this read's address phase comes two fabric edges after the write
        write_register(CTRL, 32'h3);
        walk_start = transfer_end[0] + 1;
        read_register(STATUS, data);
        if (data[0] !== 1'b1) report("STATUS[0] does not show the walk of a flush");
        check_walk(walk_start, "walk of a flush");
        expect_read(CTRL, 32'h1, "CTRL flush bit");
        while (lookups_accepted < 2 * flush_at) @(core_drive);
        write_register(CTRL, 32'h0);
        while (lookups_accepted < 5 * flush_at / 2) @(core_drive);
        write_register(CTRL, 32'h1);
      end
    join
    wait_walk_done();
    ready_pct = 100;
    return_delay_pct = 0;
    lookup_gap_pct = 0;
    @(core_drive);

    // filled blocks hit
    for (int i = 0; i < 4; i++) begin
      lines[i] = fresh_line(61 * i + 3);
      modes[i] = random_below(4);
      probe(nop_block(lines[i], modes[i], 0, 0, 0, -1, 0), 0);
    end
    read_counters(earlier);
    for (int i = 0; i < 4; i++) probe(nop_block(lines[i], modes[i], 0, 0, 0, -1, 0), 0);
    read_counters(later);
    if (later[5] - earlier[5] != 4) report($sformatf("filled blocks: HITS grew by %0d, expected 4", later[5] - earlier[5]));

    // enable off
    write_register(CTRL, 32'h0);
    lines[4] = fresh_line(200);
    modes[4] = random_below(4);
    repeat (8) @(core_drive);
    read_counters(earlier);
    for (int i = 0; i < 5; i++) probe(nop_block(lines[i], modes[i], random_below(8), 0, 0, -1, 0), 0);
    read_counters(later);
    if (later[5] - earlier[5] != 0) report($sformatf("enable off: HITS grew by %0d", later[5] - earlier[5]));
    if (later[6] - earlier[6] != 5) report($sformatf("enable off: MISSES grew by %0d, expected 5", later[6] - earlier[6]));
    if (later[7] - earlier[7] != 0) report($sformatf("enable off: FILLS grew by %0d", later[7] - earlier[7]));
    if (later[8] - earlier[8] != 5) report($sformatf("enable off: FILL_DROPS grew by %0d, expected 5", later[8] - earlier[8]));
    write_register(CTRL, 32'h1);
    repeat (8) @(core_drive);
    read_counters(earlier);
    probe(nop_block(lines[4], modes[4], 0, 0, 0, -1, 0), 0);
    probe(nop_block(lines[4], modes[4], 0, 0, 0, -1, 0), 0);
    read_counters(later);
    if (later[5] - earlier[5] != 1) report($sformatf("enable on again: a block looked up while disabled was filled (HITS grew by %0d, expected 1)", later[5] - earlier[5]));

    // A block ahead of it fills the output and skid registers, so the last window of the lookup accepted while
    // disabled stays behind them and its fill is issued only after the enable bit is set again.
    line = fresh_line(90);
    mode = random_below(4);
    probe(pair_block(line, mode, 6'h30), 0);
    wait_empty("fill at entry 30");
    output_hold = 1;
    send_lookup(nop_block(fresh_line(91), random_below(4), 0, 0, 0, -1, 0));
    repeat (24) @(core_drive);
    read_counters(earlier);
    write_register(CTRL, 32'h0);
    repeat (8) @(core_drive);
    serial = issued.size();
    send_lookup(pair_block(line, mode, 6'h10));
    while (issued[serial].return_edge == 0) @(core_drive);
    repeat (24) @(core_drive);
    if (issued[serial].appear_first != 0) report("bench fault: the window of the lookup accepted while disabled left while the output was held");
    write_register(CTRL, 32'h1);
    repeat (8) @(core_drive);
    output_hold = 0;
    drain();
    repeat (16) @(core_drive);
    read_counters(later);
    if (later[5] != earlier[5] || later[6] - earlier[6] != 1)
      report($sformatf("lookup while disabled: HITS grew by %0d and MISSES by %0d, expected 0 and 1", later[5] - earlier[5], later[6] - earlier[6]));
    if (later[7] != earlier[7] || later[8] - earlier[8] != 1)
      report($sformatf("fill issued after the enable bit was set again: FILLS grew by %0d and FILL_DROPS by %0d, expected 0 and 1",
                       later[7] - earlier[7], later[8] - earlier[8]));
    read_counters(earlier);
    probe(pair_block(line, mode, 6'h30), 0);
    read_counters(later);
    if (later[5] - earlier[5] != 1 || later[14] != earlier[14])
      report($sformatf("entry 30 after the enable bit was set again: HITS grew by %0d and REFUTED by %0d, expected 1 and 0",
                       later[5] - earlier[5], later[14] - earlier[14]));

    // flush with fills in flight
    for (int i = 4; i < 12; i++) begin
      lines[i] = fresh_line(11 * i + 7);
      modes[i] = random_below(4);
    end
    flush_at = returns_total + 4;
    fork
      for (int i = 4; i < 12; i++) send_lookup(nop_block(lines[i], modes[i], 0, 0, 0, -1, 0));
      begin
        while (returns_total < flush_at) @(core_drive);
        write_register(CTRL, 32'h3);
      end
    join
    drain();
    wait_walk_done();
    read_counters(earlier);
    for (int i = 0; i < 12; i++) probe(nop_block(lines[i], modes[i], 0, 0, 0, -1, 0), 0);
    read_counters(later);
    if (later[5] - earlier[5] != 0) report($sformatf("after a flush: %0d lookups of blocks accepted before it hit", later[5] - earlier[5]));

    // a flush during a walk starts it again
    write_register(CTRL, 32'h3);
    repeat (120) @(core_drive);
    write_register(CTRL, 32'h3);
    check_walk(transfer_end[0] + 1, "flush during a walk");

    flush_pair();

    // pipeline empty
    output_hold = 1;
    send_lookup(nop_block(fresh_line(17), random_below(4), 0, 0, 0, -1, 0));
    repeat (24) @(core_drive);
    read_register(STATUS, data);
    if (data[2] !== 1'b0) report("STATUS[2] reads empty while a window waits at the output");
    output_hold = 0;
    drain();
  endtask

  // a snoop at each distance behind a line, then the line with new bytes
  task automatic run_snoop_races();
    logic [31:0] line;
    logic [1:0] mode;
    int serial;
    lookup_gap_pct = 0;
    return_delay_pct = 0;
    long_wait_pct = 0;
    ready_pct = 100;
    snoop_pct = 0;
    @(core_drive);
    for (int distance = -3; distance <= 14; distance++) begin
      line = fresh_line(13 * (distance + 3) + 1);
      mode = random_below(4);
      long_wait_pct = (distance < 0) ? 100 : 0;
      long_wait_max = 1;
      send_lookup(nop_block(line, mode, 0, 0, 0, -1, 0));
      long_wait_pct = 0;
      serial = issued.size() - 1;
      if (distance < 0) begin
        repeat (-distance) @(core_drive);
        if (issued[serial].return_edge != 0) report("bench fault: the fetch return came before the snoop");
      end else begin
        while (issued[serial].return_edge == 0) @(core_drive);
        repeat (distance) @(core_drive);
      end
      snoop_now(line);
      send_lookup(pair_block(line, mode, 2 * random_below(32)));
      send_lookup(pair_block(line, mode, 0));
      drain();
      repeat (12) @(core_drive);
      probe(pair_block(line, mode, 2 * random_below(32)), 0);
    end
  endtask

  // The raced block is either filled or dropped, and it is dropped when the snoop came no later than the edge at
  // which its last window left the merge stage. A block that hit may not count as a drop, so only FILLS is held.
  task automatic check_raced(input logic [31:0] earlier [16], input logic [31:0] line, input logic [1:0] mode, input int outcome,
                             input string what);
    logic [31:0] later [16];
    drain();
    repeat (16) @(core_drive);
    read_counters(later);
    if (outcome == RACE_EITHER && later[7] - earlier[7] + later[8] - earlier[8] != 1)
      report($sformatf("%s: FILLS grew by %0d and FILL_DROPS by %0d, expected one of them to grow by 1",
                       what, later[7] - earlier[7], later[8] - earlier[8]));
    if (outcome == RACE_DROPPED && (later[7] != earlier[7] || later[8] - earlier[8] != 1))
      report($sformatf("%s: FILLS grew by %0d and FILL_DROPS by %0d, expected 0 and 1", what, later[7] - earlier[7], later[8] - earlier[8]));
    if (outcome == RACE_NOT_FILLED && later[7] != earlier[7])
      report($sformatf("%s: FILLS grew by %0d, expected 0", what, later[7] - earlier[7]));
    probe(odd_block(line, mode), 0);
  endtask

  // snoops against a block at fixed edges, each followed by the line with new bytes at the same entry
  task automatic run_snoop_cases();
    logic [31:0] earlier [16];
    logic [31:0] data;
    logic [31:0] line;
    logic [1:0] mode;
    int serial;
    int outcome;
    @(core_drive);

    // snoop at each edge from the fetch return's own edge on
    for (int distance = 0; distance <= 12; distance++) begin
      line = fresh_line(19 * distance + 7);
      mode = random_below(4);
      read_counters(earlier);
      @(core_drive);
      serial = issued.size();
      if (distance == 0) snoop_at_return = serial;
      send_lookup(pair_block(line, mode, 0));
      if (distance == 0) begin
        while (snoop_at_return >= 0 || snoop_done < snoop_tickets) @(core_drive);
      end else begin
        while (issued[serial].return_edge == 0) @(core_drive);
        repeat (distance - 1) @(core_drive);
        snoop_now(line);
      end
      drain();
      if (snoop_edge != issued[serial].return_edge + distance)
        report($sformatf("bench fault: snoop at edge %0d, fetch return at %0d, expected distance %0d", snoop_edge, issued[serial].return_edge, distance));
      outcome = (snoop_edge <= issued[serial].appear_second) ? RACE_DROPPED : RACE_EITHER;
      check_raced(earlier, line, mode, outcome, $sformatf("snoop %0d edges after the fetch return", distance));
    end

    // lookup and snoop at one edge, fetch return one edge later
    line = fresh_line(251);
    mode = random_below(4);
    read_counters(earlier);
    @(core_drive);
    serial = issued.size();
    void'(request_snoop(line));
    send_lookup(pair_block(line, mode, 0));
    drain();
    if (issued[serial].lookup_edge != snoop_edge || issued[serial].return_edge != snoop_edge + 1)
      report($sformatf("bench fault: lookup at edge %0d, snoop at %0d, fetch return at %0d", issued[serial].lookup_edge, snoop_edge,
                       issued[serial].return_edge));
    check_raced(earlier, line, mode, RACE_DROPPED, "lookup at the snoop's edge");

    // snoop one or two edges after a lookup that finds the line cached
    for (int distance = 1; distance <= 2; distance++) begin
      line = fresh_line(252 + distance);
      mode = random_below(4);
      probe(pair_block(line, mode, 0), 0);
      wait_empty("fill before the snoop");
      read_register(HITS, data);
      probe(pair_block(line, mode, 0), 0);
      read_counters(earlier);
      if (earlier[5] - data != 1) report($sformatf("cached line before the snoop: HITS grew by %0d, expected 1", earlier[5] - data));
      @(core_drive);
      serial = issued.size();
      send_lookup(odd_block(line, mode));
      repeat (distance - 1) @(core_drive);
      snoop_now(line);
      drain();
      if (snoop_edge != issued[serial].lookup_edge + distance)
        report($sformatf("bench fault: lookup at edge %0d, snoop at %0d", issued[serial].lookup_edge, snoop_edge));
      check_raced(earlier, line, mode, RACE_NOT_FILLED, $sformatf("cached line, snoop %0d edges after its lookup", distance));
    end

    // snoop one edge after a lookup that misses
    line = fresh_line(255);
    mode = random_below(4);
    read_counters(earlier);
    @(core_drive);
    serial = issued.size();
    send_lookup(pair_block(line, mode, 0));
    snoop_now(line);
    drain();
    if (snoop_edge != issued[serial].lookup_edge + 1)
      report($sformatf("bench fault: lookup at edge %0d, snoop at %0d", issued[serial].lookup_edge, snoop_edge));
    check_raced(earlier, line, mode, RACE_DROPPED, "snoop one edge after a missing lookup");
  endtask

  // each reset alone in mid-traffic, and an access in the first cycle after it
  task automatic run_reset_cases();
    logic [31:0] data;
    bit error;
    block_t b;
    int ticket;
    int address_edge;
    lookup_gap_pct = 0;
    return_delay_pct = 20;
    @(core_drive);
    for (int i = 0; i < 4; i++) send_lookup(nop_block(fresh_line(i), random_below(4), random_below(64), 0, 0, -1, 0));

    // accesses inside a core reset
    lookup_idle();
    rst_core_n = 0;
    repeat (4) @(core_drive);
    expect_read(ID, ID_VALUE, "ID in core reset");
    ahb_access(0, LOOKUPS, 3'b010, 0, data, error);
    if (!error) report("LOOKUPS read in core reset answered OKAY");
    ahb_access(1, CTRL, 3'b010, 32'h2, data, error);
    if (!error) report("CTRL write in core reset answered OKAY");
    ahb_access(1, CTRL, 3'b010, 32'h0, data, error);
    if (!error) report("CTRL write in core reset answered OKAY");
    ahb_access(0, CTRL, 3'b010, 0, data, error);
    if (!error) report("CTRL read in core reset answered OKAY");
    repeat (3) @(fabric_drive);

    // lookup, snoop and counter read in the first cycle after it
    rst_core_n = 1;
    b = nop_block(fresh_line(90), random_below(4), random_below(64), 0, 0, -1, 0);
    lookup_offer = b;
    lk_valid = 1;
    lk_addr = b.line;
    lk_offset = b.offset;
    lk_mode = b.mode;
    lk_seq = b.seq;
    lookup_taken = 0;
    ticket = request_snoop(fresh_line(91));
    ahb_acquire();
    transfer_write[0] = 0;
    transfer_address[0] = LOOKUPS;
    transfer_size[0] = 3'b010;
    ahb_present(0, 1);
    address_edge = cycle + 2;
    fork
      begin
        do @(core_drive); while (!lookup_taken);
        lookup_idle();
      end
      begin
        @(fabric_sample);
        @(fabric_drive);
        ahb_present(1, 0);
        @(fabric_sample);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) report("LOOKUPS read in the first fabric cycle after a core reset was not answered OKAY");
        else check_read_value(LOOKUPS, ahb_hrdata, address_edge);
        ahb_busy = 0;
      end
    join
    if (snoop_done < ticket) report("the snoop in the first cycle after a core reset was not taken");
    drain();
    expect_read(CTRL, ctrl_expected, "CTRL after writes refused in core reset");
    wait_walk_done();

    // fabric reset with traffic running
    fork
      for (int i = 0; i < 6; i++) send_lookup(nop_block(fresh_line(40 + i), random_below(4), random_below(64), 0, 0, -1, 0));
      fabric_reset_pulse();
    join
    drain();
  endtask

  task automatic configure();
    lookup_gap_pct = 25;
    lookup_gap_max = 4;
    return_delay_pct = 35;
    return_delay_max = 5;
    long_wait_pct = 3;
    long_wait_max = 50;
    ready_pct = 70;
    snoop_pct = 3;
    ahb_background = 1;
    control_churn = 0;
    idle_junk = 1;
    cycle_limit = 40000;
    case (test_name)
      "workload": begin
        lookup_gap_pct = 0;
        return_delay_pct = 0;
        long_wait_pct = 0;
        ready_pct = 100;
        snoop_pct = 0;
        ahb_background = 0;
        idle_junk = 0;
      end
      "random_mix": control_churn = 1;
      "hits_loop": begin
        snoop_pct = 0;
        ready_pct = 85;
        lookup_gap_pct = 30;
      end
      "crossings": begin
        long_wait_pct = 25;
        snoop_pct = 0;
      end
      "snoops": begin
        snoop_pct = 12;
        ready_pct = 60;
      end
      "duplicates": lookup_gap_pct = 10;
      "resets": ;
      "page_stitch": begin
        long_wait_pct = 15;
        snoop_pct = 0;
      end
      "latency", "ahb", "fills": begin
        if (test_name == "fills") cycle_limit = 150000;
        if (test_name == "latency") cycle_limit = 80000;
        lookup_gap_pct = 0;
        return_delay_pct = 0;
        long_wait_pct = 0;
        ready_pct = 100;
        snoop_pct = 0;
        ahb_background = 0;
      end
      default: begin
        $display("error: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  initial begin : main
    real rate;
    int span;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random_mix";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_name)) case_name = (test_name == "ahb") ? "hits_loop" : test_name;
    if ($value$plusargs("tag_flip=%s", flip_text) && $sscanf(flip_text, "%d:%h:%d", flip_edge, flip_line, flip_bit) != 3) begin
      $display("error: +tag_flip=%s is not EDGE:LINE:BIT", flip_text);
      $display("BENCH FAIL");
      $finish;
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 32'h1;
    configure();
    foreach (history_lookups[i]) history_lookups[i] = 0;
    foreach (history_windows[i]) history_windows[i] = 0;
    foreach (history_snoops[i]) history_snoops[i] = 0;
    foreach (history_reset[i]) history_reset[i] = 0;
    foreach (transfer_start[i]) transfer_start[i] = 0;
    rst_core_n = 0;
    rst_fabric_n = 0;
    lk_valid = 0;
    lk_addr = 0;
    lk_offset = 0;
    lk_mode = 0;
    lk_seq = 0;
    lk_end = 0;
    fr_valid = 0;
    fr_addr = 0;
    fr_mode = 0;
    fr_page_cross = 0;
    fr_data = 0;
    sn_valid = 0;
    sn_addr = 0;
    dc_ready = 0;
    ahb_hsel = 0;
    ahb_hwrite = 0;
    ahb_hmastlock = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hsize = 3'b010;
    ahb_hburst = 0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 0;
    scan_en = 0;
    scan_in = 0;

    // both resets together at start
    repeat (8) @(core_drive);
    @(fabric_drive);
    rst_core_n = 1;
    rst_fabric_n = 1;

    case (test_name)
      "latency": run_latency();
      "fills": run_fills();
      "ahb": run_ahb();
      default: begin
        wait_walk_done();
        run_records(case_name, 0);
        if (test_name == "resets") run_reset_cases();
        if (test_name == "snoops") run_snoop_races();
        if (test_name == "snoops") run_snoop_cases();
      end
    endcase
    snoop_pct = 0;
    drain();
    repeat (16) @(core_drive);
    if (dc_valid !== 1'b0) report("dc_valid high after every expected window was delivered");
    check_counters();

    span = last_window_edge - first_window_edge + 1 - stitch_wait_counted;
    rate = (span > 0) ? 100.0 * windows_in_span / span : 0.0;
    $display("note: %0d lookups, %0d windows, %0d stitch-wait cycles, %0d stalled returns snooped (%0d without a stall)",
             issued.size(), windows_total, stitch_wait_counted, stall_true, stall_fallback);
    if (test_name == "workload") begin
      $display("FIGURE window_rate_pct %0.2f", rate);
      if (windows_in_span != span) report($sformatf("workload: %0d windows in %0d cycles outside stitch waits, expected one window per cycle", windows_in_span, span));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
