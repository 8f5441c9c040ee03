module argus_pdc (
  input          clk_core,
  input          clk_fabric,
  input          rst_core_n,
  input          rst_fabric_n,

  input          lk_valid,
  output         lk_ready,
  input  [37:6]  lk_addr,
  input  [5:0]   lk_offset,
  input  [1:0]   lk_mode,
  input          lk_seq,
  input          lk_end,

  input          fr_valid,
  output         fr_ready,
  input  [37:6]  fr_addr,
  input  [1:0]   fr_mode,
  input          fr_page_cross,
  input  [511:0] fr_data,

  input          sn_valid,
  input  [37:6]  sn_addr,

  output         dc_valid,
  input          dc_ready,
  output [255:0] dc_bytes,
  output [31:0]  dc_start,
  output [31:0]  dc_end,
  output [37:0]  dc_addr,
  output [1:0]   dc_mode,

  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [2:0]   ahb_hburst,
  input  [3:0]   ahb_hprot,
  input          ahb_hmastlock,
  input          ahb_hready,
  input  [31:0]  ahb_hwdata,
  output [31:0]  ahb_hrdata,
  output         ahb_hreadyout,
  output         ahb_hresp,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // control and fabric registers
  wire enable;
  wire flush_start;

  // lookup stage
  wire         accept;
  wire [3:0]   accept_block;
  wire         accept_seq;
  wire         accept_no_fill;
  wire         read_valid;
  wire [2:0]   read_index;
  wire         read_done;
  wire [23:0]  read_tag;
  wire [7:0]   read_set;
  wire [1:0]   read_mode;
  wire [5:0]   read_offset;
  wire         read_seq;
  wire [135:0] tag_read_data;
  wire [511:0] mark_read_data;
  wire         scrub_request;
  wire [7:0]   scrub_request_set;
  wire [3:0]   scrub_request_ways;
  wire         compare_valid;
  wire [37:6]  compare_addr;
  wire [1:0]   compare_mode;
  wire         compare_snoop;
  wire         walk_active;
  wire [7:0]   walk_set;
  wire         walk_step;
  wire         event_snoop;

  // hit queue
  wire          touch_valid;
  wire [7:0]    touch_set;
  wire [3:0]    touch_way;
  wire          event_hit;
  wire          event_miss;
  wire          event_parity;
  wire [255:0]  entry_addr;
  wire [47:0]   entry_offset;
  wire [15:0]   entry_mode;
  wire [7:0]    entry_seq;
  wire [7:0]    entry_no_fill;
  wire [7:0]    entry_resolved;
  wire [7:0]    entry_hit;
  wire [7:0]    entry_cancel;
  wire [7:0]    entry_confirm;
  wire [2:0]    resolving_index;
  wire          resolving_seq;
  wire          resolving_redirect;
  wire          resolving_confirm;
  wire [7:0]    entry_carry_confirmed;
  wire [119:0]  entry_entry_ok;
  wire [7:0]    entry_crossing;
  wire [31:0]   entry_cross_position;
  wire [31:0]   entry_match;
  wire [1023:0] entry_marks;

  // line queue
  wire [3:0]    line_tail;
  wire          line_accept;
  wire [1:0]    line_accept_slot;
  wire [2047:0] line_data;
  wire [3:0]    line_page_cross;

  // decode pipeline
  wire [367:0] window_bytes;
  wire [7:0]   window_mode;
  wire [3:0]   decoder_clock;
  wire         resolver_clock;
  wire [4:0]   resolver_redirect_entry;
  wire [127:0] lengths;
  wire [511:0] resolver_starts;
  wire [63:0]  resolver_exits;
  wire [79:0]  resolver_last_starts;
  wire [15:0]  resolver_ends_inside;
  wire         result_valid;
  wire [4:0]   result_tag;
  wire         result_lookahead;
  wire [4:0]   result_redirect_entry;
  wire [511:0] result_starts;
  wire [63:0]  result_exits;
  wire [79:0]  result_last_starts;
  wire [15:0]  result_ends_inside;

  // stitcher
  wire [3:0]  hit_exit_valid;
  wire [59:0] hit_exit_carry;
  wire        pending_done;
  wire [14:0] pending_carry;

  // merge and output
  wire [3:0]   head_block;
  wire         head_window;
  wire [3:0]   release_block;
  wire         release_step;
  wire         result_pop;
  wire         need_decode;
  wire [14:0]  head_carry;
  wire         head_carry_known;
  wire         pending;
  wire         pending_decoded;
  wire [3:0]   pending_block;
  wire [3:0]   pending_position;
  wire         merge_valid;
  wire [255:0] merge_bytes;
  wire [31:0]  merge_start;
  wire [31:0]  merge_end;
  wire [37:0]  merge_addr;
  wire [1:0]   merge_mode;
  wire         merge_held;
  wire [4:0]   merge_cross;
  wire         release_valid;
  wire         release_clear;
  wire         output_ready;
  wire         output_released;
  wire         output_empty;
  wire         hold;
  wire         event_refuted;
  wire         event_stitch_wait;
  wire         event_window;

  // fill
  wire         fill_insert;
  wire         fill_stage;
  wire [37:6]  fill_addr;
  wire [1:0]   fill_mode;
  wire [5:0]   fill_entry;
  wire [127:0] fill_marks;
  wire [3:0]   fill_match;
  wire         fill_no_fill;
  wire         fill_page_stitch;
  wire         fill_wait;
  wire         fill_resolve;
  wire         fill_resolve_page_stitch;
  wire [7:0]   lru_set;
  wire [2:0]   lru_tree;
  // The fill's request to the SRAM port is a net of its own, so that a
  // change of what the fill admits replaces its driver in place, and not
  // each port bit that synthesis would merge it into.
  (* keep *)
  wire         fill_valid;
  wire [7:0]   fill_set;
  wire [3:0]   fill_way;
  wire [33:0]  fill_tag_word;
  wire [127:0] fill_mark_word;
  wire         fill_grant;
  wire         fill_empty;
  wire         event_fill;
  wire         event_page_stitch;
  wire [2:0]   event_fill_drop;

  wire pipeline_empty = (accept_block == release_block) & output_empty & fill_empty;

  // core reset
  // The pin's reset is registered once, so that it has a whole cycle to reach
  // the core logic. The ready, valid and snoop registers at the ports take
  // the pin itself and keep the ports closed from the first edge of a reset.
  reg core_reset_n;

  always @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  pdc_regs u_regs (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .core_reset_n(core_reset_n),
    .rst_fabric_n(rst_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .event_lookup(accept),
    .event_hit(event_hit),
    .event_miss(event_miss),
    .event_fill(event_fill),
    .event_fill_drop(event_fill_drop),
    .event_snoop(event_snoop),
    .event_parity(event_parity),
    .event_page_stitch(event_page_stitch),
    .event_window(event_window),
    .event_stitch_wait(event_stitch_wait),
    .event_refuted(event_refuted),
    .status_walk(walk_active),
    .status_held(hold),
    .status_empty(pipeline_empty),
    .enable(enable),
    .flush_start(flush_start)
  );

  pdc_lookup u_lookup (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .port_rst_n(rst_core_n),
    .enable(enable),
    .flush_start(flush_start),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_addr(lk_addr),
    .lk_offset(lk_offset),
    .lk_mode(lk_mode),
    .lk_seq(lk_seq),
    .sn_valid(sn_valid),
    .sn_addr(sn_addr),
    .release_block(release_block),
    .accept(accept),
    .accept_block(accept_block),
    .accept_seq(accept_seq),
    .accept_no_fill(accept_no_fill),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_done(read_done),
    .read_tag(read_tag),
    .read_set(read_set),
    .read_mode(read_mode),
    .read_offset(read_offset),
    .read_seq(read_seq),
    .tag_read_data(tag_read_data),
    .mark_read_data(mark_read_data),
    .scrub_request(scrub_request),
    .scrub_request_set(scrub_request_set),
    .scrub_request_ways(scrub_request_ways),
    .fill_valid(fill_valid),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_tag_word(fill_tag_word),
    .fill_mark_word(fill_mark_word),
    .fill_grant(fill_grant),
    .compare_valid(compare_valid),
    .compare_addr(compare_addr),
    .compare_mode(compare_mode),
    .compare_snoop(compare_snoop),
    .walk_active(walk_active),
    .walk_set(walk_set),
    .walk_step(walk_step),
    .event_snoop(event_snoop)
  );

  pdc_way_select u_way_select (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .flush_start(flush_start),
    .accept(accept),
    .accept_index(accept_block[2:0]),
    .accept_addr(lk_addr),
    .accept_offset(lk_offset),
    .accept_mode(lk_mode),
    .accept_seq(accept_seq),
    .accept_no_fill(accept_no_fill),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_done(read_done),
    .read_tag(read_tag),
    .read_set(read_set),
    .read_mode(read_mode),
    .read_offset(read_offset),
    .read_seq(read_seq),
    .tag_read_data(tag_read_data),
    .mark_read_data(mark_read_data),
    .compare_valid(compare_valid),
    .compare_addr(compare_addr),
    .compare_mode(compare_mode),
    .compare_snoop(compare_snoop),
    .head_index(head_block[2:0]),
    .head_window(head_window),
    .head_carry(head_carry),
    .head_carry_known(head_carry_known),
    .exit_valid(hit_exit_valid),
    .exit_carry(hit_exit_carry),
    .touch_valid(touch_valid),
    .touch_set(touch_set),
    .touch_way(touch_way),
    .scrub_request(scrub_request),
    .scrub_request_set(scrub_request_set),
    .scrub_request_ways(scrub_request_ways),
    .event_hit(event_hit),
    .event_miss(event_miss),
    .event_parity(event_parity),
    .entry_addr(entry_addr),
    .entry_offset(entry_offset),
    .entry_mode(entry_mode),
    .entry_seq(entry_seq),
    .entry_no_fill(entry_no_fill),
    .entry_resolved(entry_resolved),
    .entry_hit(entry_hit),
    .entry_cancel(entry_cancel),
    .entry_confirm(entry_confirm),
    .resolving_index(resolving_index),
    .resolving_seq(resolving_seq),
    .resolving_redirect(resolving_redirect),
    .resolving_confirm(resolving_confirm),
    .entry_carry_confirmed(entry_carry_confirmed),
    .entry_entry_ok(entry_entry_ok),
    .entry_crossing(entry_crossing),
    .entry_cross_position(entry_cross_position),
    .entry_match(entry_match),
    .entry_marks(entry_marks)
  );

  pdc_lru u_lru (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .walk_step(walk_step),
    .walk_set(walk_set),
    .hit_touch(touch_valid),
    .hit_set(touch_set),
    .hit_way(touch_way),
    .fill_touch(fill_grant),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .read_set(lru_set),
    .read_tree(lru_tree)
  );

  pdc_line_queue u_line_queue (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .port_rst_n(rst_core_n),
    .scan_en(scan_en),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_page_cross(fr_page_cross),
    .fr_data(fr_data),
    .release_block(release_block),
    .release_step(release_step),
    .line_tail(line_tail),
    .line_accept(line_accept),
    .line_accept_slot(line_accept_slot),
    .line_data(line_data),
    .line_page_cross(line_page_cross)
  );

  pdc_window_seq u_window_seq (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .accept(accept),
    .accept_index(accept_block[2:0]),
    .line_tail(line_tail),
    .head_block(head_block),
    .head_window(head_window),
    .need_decode(need_decode),
    .result_pop(result_pop),
    .line_data(line_data),
    .line_accept(line_accept),
    .fr_bytes(fr_data[367:0]),
    .entry_seq(entry_seq),
    .entry_resolved(entry_resolved),
    .entry_hit(entry_hit),
    .entry_cancel(entry_cancel),
    .entry_confirm(entry_confirm),
    .resolving_index(resolving_index),
    .resolving_seq(resolving_seq),
    .resolving_redirect(resolving_redirect),
    .resolving_confirm(resolving_confirm),
    .entry_carry_confirmed(entry_carry_confirmed),
    .entry_offset(entry_offset),
    .entry_mode(entry_mode),
    .window_bytes(window_bytes),
    .window_mode(window_mode),
    .decoder_clock(decoder_clock),
    .resolver_clock(resolver_clock),
    .resolver_redirect_entry(resolver_redirect_entry),
    .resolver_starts(resolver_starts),
    .resolver_exits(resolver_exits),
    .resolver_last_starts(resolver_last_starts),
    .resolver_ends_inside(resolver_ends_inside),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_lookahead(result_lookahead),
    .result_redirect_entry(result_redirect_entry),
    .result_starts(result_starts),
    .result_exits(result_exits),
    .result_last_starts(result_last_starts),
    .result_ends_inside(result_ends_inside)
  );

  // length decoders
  genvar p;
  generate
    for (p = 0; p < 32; p = p + 1) begin : g_position
      pdc_length_decoder u_decoder (
        .clk(decoder_clock[p/8]),
        .bytes_in(window_bytes[8*p +: 120]),
        .mode(window_mode[2*(p/8) +: 2]),
        .length(lengths[4*p +: 4])
      );
    end
  endgenerate

  pdc_mark_resolver u_resolver (
    .clk(resolver_clock),
    .lengths(lengths),
    .redirect_entry(resolver_redirect_entry),
    .starts(resolver_starts),
    .exits(resolver_exits),
    .last_starts(resolver_last_starts),
    .chain_ends_inside(resolver_ends_inside)
  );

  pdc_stitcher u_stitcher (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .line_accept(line_accept),
    .line_accept_slot(line_accept_slot),
    .line_tail(line_tail),
    .release_block(release_block),
    .line_data(line_data),
    .entry_seq(entry_seq),
    .entry_resolved(entry_resolved),
    .entry_hit(entry_hit),
    .entry_cancel(entry_cancel),
    .entry_crossing(entry_crossing),
    .entry_cross_position(entry_cross_position),
    .entry_mode(entry_mode),
    .pending(pending),
    .pending_decoded(pending_decoded),
    .pending_block(pending_block),
    .pending_position(pending_position),
    .hit_exit_valid(hit_exit_valid),
    .hit_exit_carry(hit_exit_carry),
    .pending_done(pending_done),
    .pending_carry(pending_carry)
  );

  pdc_merge u_merge (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .lk_end(lk_end),
    .accept(accept),
    .accept_index(accept_block[2:0]),
    .accept_seq(accept_seq),
    .line_tail(line_tail),
    .line_data(line_data),
    .line_page_cross(line_page_cross),
    .entry_addr(entry_addr),
    .entry_offset(entry_offset),
    .entry_mode(entry_mode),
    .entry_seq(entry_seq),
    .entry_no_fill(entry_no_fill),
    .entry_resolved(entry_resolved),
    .entry_hit(entry_hit),
    .entry_cancel(entry_cancel),
    .entry_confirm(entry_confirm),
    .entry_entry_ok(entry_entry_ok),
    .entry_crossing(entry_crossing),
    .entry_cross_position(entry_cross_position),
    .entry_match(entry_match),
    .entry_marks(entry_marks),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_lookahead(result_lookahead),
    .result_redirect_entry(result_redirect_entry),
    .result_starts(result_starts),
    .result_exits(result_exits),
    .result_last_starts(result_last_starts),
    .result_ends_inside(result_ends_inside),
    .hit_exit_valid(hit_exit_valid),
    .hit_exit_carry(hit_exit_carry),
    .pending_done(pending_done),
    .pending_carry(pending_carry),
    .output_ready(output_ready),
    .output_released(output_released),
    .head_block(head_block),
    .head_window(head_window),
    .release_block(release_block),
    .release_step(release_step),
    .result_pop(result_pop),
    .need_decode(need_decode),
    .head_carry(head_carry),
    .head_carry_known(head_carry_known),
    .pending(pending),
    .pending_decoded(pending_decoded),
    .pending_block(pending_block),
    .pending_position(pending_position),
    .merge_valid(merge_valid),
    .merge_bytes(merge_bytes),
    .merge_start(merge_start),
    .merge_end(merge_end),
    .merge_addr(merge_addr),
    .merge_mode(merge_mode),
    .merge_held(merge_held),
    .merge_cross(merge_cross),
    .release_valid(release_valid),
    .release_clear(release_clear),
    .fill_insert(fill_insert),
    .fill_stage(fill_stage),
    .fill_addr(fill_addr),
    .fill_mode(fill_mode),
    .fill_entry(fill_entry),
    .fill_marks(fill_marks),
    .fill_match(fill_match),
    .fill_no_fill(fill_no_fill),
    .fill_page_stitch(fill_page_stitch),
    .fill_wait(fill_wait),
    .fill_resolve(fill_resolve),
    .fill_resolve_page_stitch(fill_resolve_page_stitch),
    .hold(hold),
    .event_refuted(event_refuted),
    .event_stitch_wait(event_stitch_wait)
  );

  pdc_output u_output (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .port_rst_n(rst_core_n),
    .scan_en(scan_en),
    .merge_valid(merge_valid),
    .merge_bytes(merge_bytes),
    .merge_start(merge_start),
    .merge_end(merge_end),
    .merge_addr(merge_addr),
    .merge_mode(merge_mode),
    .merge_held(merge_held),
    .merge_cross(merge_cross),
    .release_valid(release_valid),
    .release_clear(release_clear),
    .output_ready(output_ready),
    .output_released(output_released),
    .output_empty(output_empty),
    .dc_valid(dc_valid),
    .dc_ready(dc_ready),
    .dc_bytes(dc_bytes),
    .dc_start(dc_start),
    .dc_end(dc_end),
    .dc_addr(dc_addr),
    .dc_mode(dc_mode),
    .event_window(event_window)
  );

  pdc_fill u_fill (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .enable(enable),
    .flush_start(flush_start),
    .insert(fill_insert),
    .stage(fill_stage),
    .insert_addr(fill_addr),
    .insert_mode(fill_mode),
    .insert_entry(fill_entry),
    .insert_marks(fill_marks),
    .insert_match(fill_match),
    .insert_no_fill(fill_no_fill),
    .insert_page_stitch(fill_page_stitch),
    .insert_wait(fill_wait),
    .resolve(fill_resolve),
    .resolve_page_stitch(fill_resolve_page_stitch),
    .compare_valid(compare_valid),
    .compare_addr(compare_addr),
    .compare_mode(compare_mode),
    .compare_snoop(compare_snoop),
    .read_valid(read_valid),
    .read_done(read_done),
    .read_set(read_set),
    .touch_valid(touch_valid),
    .touch_set(touch_set),
    .touch_way(touch_way),
    .lru_set(lru_set),
    .lru_tree(lru_tree),
    .fill_valid(fill_valid),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_tag_word(fill_tag_word),
    .fill_mark_word(fill_mark_word),
    .fill_grant(fill_grant),
    .fill_empty(fill_empty),
    .event_fill(event_fill),
    .event_page_stitch(event_page_stitch),
    .event_drop(event_fill_drop)
  );

endmodule
