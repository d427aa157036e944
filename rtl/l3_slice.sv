// One L3 slice, hardened and placed four times in the quadrant.
// Every input is registered at its pin and every output leaves from a flop, so each boundary
// path is a short flop-to-flop path shared with the spine.
module l3_slice
  import l3_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 12
) (
  // Ring in
  input  logic snp_valid,
  input  logic [39:6] snp_addr,
  input  logic [2:0] snp_kind,
  input  logic [7:0] snp_src,
  input  logic cresp_valid,
  input  logic [2:0] cresp_class,
  input  logic [3:0] cresp_slice,

  // Data from the switch
  input  logic din_valid,
  input  logic [BEAT_BITS-1:0] din_data,
  output logic din_credit,

  // L2 link
  input  logic l2_valid,
  output logic l2_ready,
  input  logic [63:0] l2_data,

  input  logic clk_core,
  input  logic rst_n,
  input  logic [1:0] slice_index,

  // Register bus
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // Ring out
  output logic presp_valid,
  output logic presp_ack,
  output logic presp_nack,
  output logic presp_supplier,

  // Data to the switch
  output logic dout_valid,
  output logic [BEAT_BITS-1:0] dout_data,
  input  logic dout_credit
);

  localparam int IW = $clog2(TRACKER_ENTRIES);
  localparam int CW = $clog2(TRACKER_ENTRIES + 1);

  logic clk;

  assign clk = clk_core;

  // Chains are stitched in layout
  assign scan_out = '0;

  // Pin registers
  logic reset_n;
  logic [1:0] slice_index_q;
  logic snp_valid_q;
  logic [33:0] snp_line_q;
  logic [2:0] snp_kind_q;
  logic [7:0] snp_src_q;
  logic cresp_valid_q;
  logic [2:0] cresp_class_q;
  logic [3:0] cresp_slice_q;
  logic din_valid_q;
  logic [BEAT_BITS-1:0] din_data_q;
  logic l2_valid_q;
  logic [63:0] l2_data_q;
  logic reg_valid_q;
  logic reg_write_q;
  logic [11:2] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic dout_credit_q;
  logic link_din_credit;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    slice_index_q <= slice_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snp_valid_q <= 1'b0;
      cresp_valid_q <= 1'b0;
      din_valid_q <= 1'b0;
      l2_valid_q <= 1'b0;
      reg_valid_q <= 1'b0;
      dout_credit_q <= 1'b0;
      din_credit <= 1'b0;
    end else begin
      snp_valid_q <= snp_valid;
      cresp_valid_q <= cresp_valid;
      din_valid_q <= din_valid;
      l2_valid_q <= l2_valid && l2_ready;
      reg_valid_q <= reg_valid;
      dout_credit_q <= dout_credit;
      din_credit <= link_din_credit;
    end
  end

  always_ff @(posedge clk) begin
    snp_line_q <= snp_addr;
    snp_kind_q <= snp_kind;
    snp_src_q <= snp_src;
    cresp_class_q <= cresp_class;
    cresp_slice_q <= cresp_slice;
    din_data_q <= din_data;
    l2_data_q <= l2_data;
    reg_write_q <= reg_write;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // Configuration
  logic ctrl_accept;
  logic [5:0] ctrl_threshold;
  logic [1:0] quad;
  logic [3:0] own_node;

  assign own_node = {quad, slice_index_q};

  // Ingress to the tag pipeline
  logic sweeping;
  logic [5:0] sweep_set;
  logic l2_retire;
  logic l2_replay;
  logic l2_crowded;
  logic l2_wait_line;
  logic l2_wait_castout;
  logic l2_wait_way;
  logic l2_wait_room;
  logic l2_wait_any;
  logic l2_wait_write;
  logic l2_wait_notice;
  logic t1_lookup_valid;
  logic [33:0] t1_lookup_line;
  logic t1_lookup_holds_victim;
  logic entry_freed;
  logic l2_work_freed;
  logic [TRACKER_ENTRIES-1:0] released_entries;
  logic [TRACKER_ENTRIES-1:0] castout_taken_entries;
  logic [TRACKER_ENTRIES-1:0] search_line_entries;
  logic [TRACKER_ENTRIES-1:0] search_castout_entries;
  logic [TRACKER_ENTRIES-1:0] search_way_entries;
  logic [33:0] alloc_line;
  logic tag_written;
  logic miss_sent;
  logic lookup_valid;
  logic lookup_snoop;
  logic [2:0] lookup_kind;
  logic lookup_holds_victim;
  logic [33:0] lookup_line;
  logic [7:0] lookup_src;
  logic [2:0] lookup_rtag;
  logic [2:0] lookup_l2_state;
  logic [5:0] lookup_seq;
  logic [5:0] l2_set;
  logic token_valid;
  logic token_nack;
  logic token_zero;

  l3_slice_ingress #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .sweeping(sweeping),
    .own_node(own_node),
    .ctrl_accept(ctrl_accept),
    .snoop_valid(snp_valid_q),
    .snoop_line(snp_line_q),
    .snoop_kind(snp_kind_q),
    .snoop_src(snp_src_q),
    .l2_valid(l2_valid_q),
    .l2_data(l2_data_q),
    .l2_ready(l2_ready),
    .l2_retire(l2_retire),
    .l2_replay(l2_replay),
    .l2_crowded(l2_crowded),
    .t1_lookup_valid(t1_lookup_valid),
    .t1_lookup_line(t1_lookup_line),
    .t1_lookup_holds_victim(t1_lookup_holds_victim),
    .l2_wait_line(l2_wait_line),
    .l2_wait_castout(l2_wait_castout),
    .l2_wait_way(l2_wait_way),
    .l2_wait_room(l2_wait_room),
    .l2_wait_any(l2_wait_any),
    .l2_wait_write(l2_wait_write),
    .l2_wait_notice(l2_wait_notice),
    .search_line_entries(search_line_entries),
    .search_castout_entries(search_castout_entries),
    .search_way_entries(search_way_entries),
    .castout_taken_entries(castout_taken_entries),
    .castout_taken_set(alloc_line[5:0]),
    .entry_freed(entry_freed),
    .l2_work_freed(l2_work_freed),
    .released_entries(released_entries),
    .tag_written(tag_written),
    .miss_sent(miss_sent),
    .lookup_valid(lookup_valid),
    .lookup_snoop(lookup_snoop),
    .lookup_kind(lookup_kind),
    .lookup_holds_victim(lookup_holds_victim),
    .lookup_line(lookup_line),
    .lookup_src(lookup_src),
    .lookup_rtag(lookup_rtag),
    .lookup_l2_state(lookup_l2_state),
    .lookup_seq(lookup_seq),
    .l2_set(l2_set),
    .token_valid(token_valid),
    .token_nack(token_nack),
    .token_zero(token_zero)
  );

  // Tracker
  logic search_line_hit;
  logic search_castout_hit;
  logic [IW-1:0] search_castout_index;
  logic search_victim_hit;
  logic [IW-1:0] search_victim_index;
  logic [7:0] search_set_ways;
  logic search_castout_in_set;
  logic alloc_valid;
  logic alloc_victim;
  logic [2:0] alloc_kind;
  logic [2:0] alloc_phase;
  logic alloc_l2;
  logic [2:0] alloc_way;
  logic [2:0] alloc_state;
  logic [5:0] alloc_seq;
  logic [3:0] alloc_node;
  logic [2:0] alloc_rtag;
  logic [27:0] alloc_victim_tag;
  logic [2:0] alloc_victim_state;
  logic [IW-1:0] alloc_index;
  logic own_snoop_valid;
  logic [IW-1:0] own_snoop_index;
  logic [5:0] own_snoop_seq;
  logic cresp_to_tracker;
  logic [2:0] cresp_class_to_tracker;
  logic cresp_to_us;
  logic [5:0] cresp_seq;
  logic cresp_match;
  logic [2:0] cresp_kind;
  logic [2:0] cresp_state;
  logic [33:0] cresp_line;
  logic [2:0] cresp_way;
  logic [IW-1:0] cresp_index;
  logic cresp_has_partner;
  logic [IW-1:0] cresp_partner;
  logic [IW-1:0] read_index;
  logic [2:0] read_kind;
  logic [33:0] read_line;
  logic [2:0] read_way;
  logic [2:0] read_state;
  logic [3:0] read_node;
  logic [2:0] read_rtag;
  logic packet_done;
  logic [IW-1:0] packet_done_index;
  logic victim_read_done;
  logic [5:0] victim_read_set;
  logic [5:0] write_set;
  logic write_found;
  logic write_ready;
  logic [2:0] write_way;
  logic [IW-1:0] write_index;
  logic write_done;
  logic [IW-1:0] write_done_index;
  logic write_last;
  logic [CW-1:0] used;
  logic [CW-1:0] used_l2;

  l3_tracker #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .search_line(lookup_line),
    .search_line_hit(search_line_hit),
    .search_castout_hit(search_castout_hit),
    .search_castout_index(search_castout_index),
    .search_victim_hit(search_victim_hit),
    .search_victim_index(search_victim_index),
    .search_set_ways(search_set_ways),
    .search_castout_in_set(search_castout_in_set),
    .search_line_entries(search_line_entries),
    .search_castout_entries(search_castout_entries),
    .search_way_entries(search_way_entries),
    .alloc_valid(alloc_valid),
    .alloc_victim(alloc_victim),
    .alloc_kind(alloc_kind),
    .alloc_phase(alloc_phase),
    .alloc_l2(alloc_l2),
    .alloc_line(alloc_line),
    .alloc_way(alloc_way),
    .alloc_state(alloc_state),
    .alloc_seq(alloc_seq),
    .alloc_node(alloc_node),
    .alloc_rtag(alloc_rtag),
    .alloc_victim_tag(alloc_victim_tag),
    .alloc_victim_state(alloc_victim_state),
    .alloc_index(alloc_index),
    .own_snoop_valid(own_snoop_valid),
    .own_snoop_index(own_snoop_index),
    .own_snoop_seq(own_snoop_seq),
    .cresp_valid(cresp_to_tracker),
    .cresp_class(cresp_class_to_tracker),
    .cresp_to_us(cresp_to_us),
    .cresp_seq(cresp_seq),
    .cresp_match(cresp_match),
    .cresp_kind(cresp_kind),
    .cresp_state(cresp_state),
    .cresp_line(cresp_line),
    .cresp_way(cresp_way),
    .cresp_index(cresp_index),
    .cresp_has_partner(cresp_has_partner),
    .cresp_partner(cresp_partner),
    .read_index(read_index),
    .read_kind(read_kind),
    .read_line(read_line),
    .read_way(read_way),
    .read_state(read_state),
    .read_node(read_node),
    .read_rtag(read_rtag),
    .packet_done(packet_done),
    .packet_done_index(packet_done_index),
    .victim_read_done(victim_read_done),
    .victim_read_set(victim_read_set),
    .write_set(write_set),
    .write_found(write_found),
    .write_ready(write_ready),
    .write_way(write_way),
    .write_index(write_index),
    .write_done(write_done),
    .write_done_index(write_done_index),
    .write_last(write_last),
    .used(used),
    .used_l2(used_l2),
    .entry_freed(entry_freed),
    .l2_work_freed(l2_work_freed),
    .released_entries(released_entries),
    .castout_taken_entries(castout_taken_entries)
  );

  // Tag pipeline
  logic write_a_valid;
  logic [5:0] write_a_set;
  logic [2:0] write_a_way;
  logic [31:0] write_a_data;
  logic write_b_valid;
  logic [5:0] write_b_set;
  logic [2:0] write_b_way;
  logic [31:0] write_b_data;
  logic write_room;
  logic [7:0] way_valid;
  logic [7:0] way_reserved;
  logic [7:0] plru_way;
  logic [7:0] victim_way;
  logic [2:0] victim_index;
  logic victim_found;
  logic t2_valid;
  logic t2_snoop;
  logic [2:0] t2_kind;
  logic [33:0] t2_line;
  logic [7:0] t2_src;
  logic [2:0] t2_rtag;
  logic [2:0] t2_l2_state;
  logic [5:0] t2_seq;
  logic t2_token_valid;
  logic t2_token_nack;
  logic t2_token_zero;
  logic t2_tracker_hit;
  logic t2_pipe_hit;
  logic t2_set_ahead;
  logic t2_set_next;
  logic t2_reserved_hit;
  logic t2_entry_way_hit;
  logic t2_holds_victim;
  logic t2_castout_hit;
  logic [IW-1:0] t2_castout_index;
  logic t2_victim_hit;
  logic [IW-1:0] t2_victim_index;
  logic t2_castout_in_set;
  logic [7:0] t2_ahead_free;
  logic t2_hit;
  logic [2:0] t2_hit_way;
  logic [2:0] t2_hit_state;
  logic t2_victim_found;
  logic [2:0] t2_victim_way;
  logic t2_victim_valid;
  logic [27:0] t2_victim_tag;
  logic [2:0] t2_victim_state;
  logic t2_parity_error;

  l3_tag_pipe #(
    .IW(IW)
  ) u_tag_pipe (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_snoop(lookup_snoop),
    .lookup_kind(lookup_kind),
    .lookup_holds_victim(lookup_holds_victim),
    .lookup_line(lookup_line),
    .lookup_src(lookup_src),
    .lookup_rtag(lookup_rtag),
    .lookup_l2_state(lookup_l2_state),
    .lookup_seq(lookup_seq),
    .snoop_set(snp_line_q[5:0]),
    .l2_set(l2_set),
    .token_valid(token_valid),
    .token_nack(token_nack),
    .token_zero(token_zero),
    .tracker_line_hit(search_line_hit),
    .tracker_castout_hit(search_castout_hit),
    .tracker_castout_index(search_castout_index),
    .tracker_victim_hit(search_victim_hit),
    .tracker_victim_index(search_victim_index),
    .tracker_set_ways(search_set_ways),
    .tracker_castout_in_set(search_castout_in_set),
    .kill(l2_replay),
    .write_a_valid(write_a_valid),
    .write_a_set(write_a_set),
    .write_a_way(write_a_way),
    .write_a_data(write_a_data),
    .write_b_valid(write_b_valid),
    .write_b_set(write_b_set),
    .write_b_way(write_b_way),
    .write_b_data(write_b_data),
    .write_room(write_room),
    .write_done(tag_written),
    .way_valid(way_valid),
    .way_reserved(way_reserved),
    .plru_way(plru_way),
    .victim_way(victim_way),
    .victim_index(victim_index),
    .victim_found(victim_found),
    .t2_valid(t2_valid),
    .t2_snoop(t2_snoop),
    .t2_kind(t2_kind),
    .t2_line(t2_line),
    .t2_src(t2_src),
    .t2_rtag(t2_rtag),
    .t2_l2_state(t2_l2_state),
    .t2_seq(t2_seq),
    .t2_token_valid(t2_token_valid),
    .t2_token_nack(t2_token_nack),
    .t2_token_zero(t2_token_zero),
    .t2_tracker_hit(t2_tracker_hit),
    .t2_pipe_hit(t2_pipe_hit),
    .t2_set_ahead(t2_set_ahead),
    .t2_set_next(t2_set_next),
    .t2_reserved_hit(t2_reserved_hit),
    .t2_entry_way_hit(t2_entry_way_hit),
    .t2_holds_victim(t2_holds_victim),
    .t2_castout_hit(t2_castout_hit),
    .t2_castout_index(t2_castout_index),
    .t2_victim_hit(t2_victim_hit),
    .t2_victim_index(t2_victim_index),
    .t2_castout_in_set(t2_castout_in_set),
    .t2_hit(t2_hit),
    .t2_hit_way(t2_hit_way),
    .t2_hit_state(t2_hit_state),
    .t2_victim_found(t2_victim_found),
    .t2_victim_way(t2_victim_way),
    .t2_victim_valid(t2_victim_valid),
    .t2_victim_tag(t2_victim_tag),
    .t2_victim_state(t2_victim_state),
    .t2_ahead_free(t2_ahead_free),
    .t2_parity_error(t2_parity_error),
    .t1_lookup_valid(t1_lookup_valid),
    .t1_lookup_line(t1_lookup_line),
    .t1_lookup_holds_victim(t1_lookup_holds_victim),
    .sweeping(sweeping),
    .sweep_set(sweep_set)
  );

  // Allocation
  logic keep_advised;
  logic [6:0] history_count;
  logic snoop_own_read;
  logic plru_update;
  logic [5:0] plru_set;
  logic [2:0] plru_update_way;

  assign snoop_own_read = ((snp_kind_q == SNP_READ) || (snp_kind_q == SNP_READ_OWN))
                          && !snp_src_q[7] && (snp_src_q[3:0] == own_node);

  l3_alloc u_alloc (
    .clk(clk),
    .rst_n(reset_n),
    .snoop_valid(snp_valid_q),
    .snoop_seq(lookup_seq),
    .snoop_own_read(snoop_own_read),
    .cresp_valid(cresp_valid_q),
    .cresp_seq(cresp_seq),
    .cresp_class(cresp_class_q),
    .keep_threshold(ctrl_threshold),
    .keep_advised(keep_advised),
    .history_count(history_count),
    .snoop_set(snp_line_q[5:0]),
    .l2_set(l2_set),
    .lookup_snoop(lookup_snoop),
    .way_valid(way_valid),
    .way_reserved(way_reserved),
    .plru_way(plru_way),
    .victim_way(victim_way),
    .victim_index(victim_index),
    .victim_found(victim_found),
    .update_valid(plru_update),
    .update_set(plru_set),
    .update_way(plru_update_way),
    .sweeping(sweeping),
    .sweep_set(sweep_set)
  );

  // Response
  logic packet_l_valid;
  logic packet_l_miss;
  logic [IW-1:0] packet_l_index;
  logic [2:0] packet_l_rtag;
  logic [5:0] packet_l_set;
  logic [2:0] packet_l_way;
  logic [2:0] packet_l_state;
  logic packet_c_valid;
  logic [IW-1:0] packet_c_index;
  logic miss_room;
  logic event_hit;
  logic event_nack;
  logic event_parity_error;
  logic event_castout_kept;
  logic event_victim;

  l3_resp #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_resp (
    .clk(clk),
    .rst_n(reset_n),
    .own_node(own_node),
    .keep_advised(keep_advised),
    .t2_valid(t2_valid),
    .t2_snoop(t2_snoop),
    .t2_kind(t2_kind),
    .t2_line(t2_line),
    .t2_src(t2_src),
    .t2_rtag(t2_rtag),
    .t2_l2_state(t2_l2_state),
    .t2_seq(t2_seq),
    .t2_token_valid(t2_token_valid),
    .t2_token_nack(t2_token_nack),
    .t2_token_zero(t2_token_zero),
    .t2_tracker_hit(t2_tracker_hit),
    .t2_pipe_hit(t2_pipe_hit),
    .t2_set_ahead(t2_set_ahead),
    .t2_set_next(t2_set_next),
    .t2_reserved_hit(t2_reserved_hit),
    .t2_entry_way_hit(t2_entry_way_hit),
    .t2_holds_victim(t2_holds_victim),
    .t2_castout_hit(t2_castout_hit),
    .t2_castout_index(t2_castout_index),
    .t2_victim_hit(t2_victim_hit),
    .t2_victim_index(t2_victim_index),
    .t2_castout_in_set(t2_castout_in_set),
    .t2_hit(t2_hit),
    .t2_hit_way(t2_hit_way),
    .t2_hit_state(t2_hit_state),
    .t2_victim_found(t2_victim_found),
    .t2_victim_way(t2_victim_way),
    .t2_victim_valid(t2_victim_valid),
    .t2_victim_tag(t2_victim_tag),
    .t2_victim_state(t2_victim_state),
    .t2_ahead_free(t2_ahead_free),
    .t2_parity_error(t2_parity_error),
    .used(used),
    .used_l2(used_l2),
    .write_room(write_room),
    .miss_room(miss_room),
    .presp_valid(presp_valid),
    .presp_ack(presp_ack),
    .presp_nack(presp_nack),
    .presp_supplier(presp_supplier),
    .l2_retire(l2_retire),
    .l2_replay(l2_replay),
    .l2_crowded(l2_crowded),
    .l2_wait_line(l2_wait_line),
    .l2_wait_castout(l2_wait_castout),
    .l2_wait_way(l2_wait_way),
    .l2_wait_room(l2_wait_room),
    .l2_wait_any(l2_wait_any),
    .l2_wait_write(l2_wait_write),
    .l2_wait_notice(l2_wait_notice),
    .alloc_valid(alloc_valid),
    .alloc_victim(alloc_victim),
    .alloc_kind(alloc_kind),
    .alloc_phase(alloc_phase),
    .alloc_l2(alloc_l2),
    .alloc_line(alloc_line),
    .alloc_way(alloc_way),
    .alloc_state(alloc_state),
    .alloc_seq(alloc_seq),
    .alloc_node(alloc_node),
    .alloc_rtag(alloc_rtag),
    .alloc_victim_tag(alloc_victim_tag),
    .alloc_victim_state(alloc_victim_state),
    .alloc_index(alloc_index),
    .own_snoop_valid(own_snoop_valid),
    .own_snoop_index(own_snoop_index),
    .own_snoop_seq(own_snoop_seq),
    .write_a_valid(write_a_valid),
    .write_a_set(write_a_set),
    .write_a_way(write_a_way),
    .write_a_data(write_a_data),
    .write_b_valid(write_b_valid),
    .write_b_set(write_b_set),
    .write_b_way(write_b_way),
    .write_b_data(write_b_data),
    .packet_l_valid(packet_l_valid),
    .packet_l_miss(packet_l_miss),
    .packet_l_index(packet_l_index),
    .packet_l_rtag(packet_l_rtag),
    .packet_l_set(packet_l_set),
    .packet_l_way(packet_l_way),
    .packet_l_state(packet_l_state),
    .packet_c_valid(packet_c_valid),
    .packet_c_index(packet_c_index),
    .plru_update(plru_update),
    .plru_set(plru_set),
    .plru_way(plru_update_way),
    .cresp_in_valid(cresp_valid_q),
    .cresp_in_class(cresp_class_q),
    .cresp_in_slice(cresp_slice_q),
    .cresp_valid(cresp_to_tracker),
    .cresp_class(cresp_class_to_tracker),
    .cresp_to_us(cresp_to_us),
    .cresp_seq(cresp_seq),
    .cresp_match(cresp_match),
    .cresp_kind(cresp_kind),
    .cresp_state(cresp_state),
    .cresp_line(cresp_line),
    .cresp_way(cresp_way),
    .cresp_index(cresp_index),
    .cresp_has_partner(cresp_has_partner),
    .cresp_partner(cresp_partner),
    .event_hit(event_hit),
    .event_nack(event_nack),
    .event_parity_error(event_parity_error),
    .event_castout_kept(event_castout_kept),
    .event_victim(event_victim)
  );

  // Data array and link
  logic rx_valid;
  logic [BEAT_BITS-1:0] rx_beat;
  logic rx_ready;
  logic tx_valid;
  logic [BEAT_BITS-1:0] tx_beat;
  logic tx_line_start;
  logic tx_ready;

  l3_data_array #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_data_array (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .own_node(own_node),
    .packet_l_valid(packet_l_valid),
    .packet_l_miss(packet_l_miss),
    .packet_l_index(packet_l_index),
    .packet_l_rtag(packet_l_rtag),
    .packet_l_set(packet_l_set),
    .packet_l_way(packet_l_way),
    .packet_l_state(packet_l_state),
    .packet_c_valid(packet_c_valid),
    .packet_c_index(packet_c_index),
    .miss_room(miss_room),
    .miss_sent(miss_sent),
    .read_index(read_index),
    .read_kind(read_kind),
    .read_line(read_line),
    .read_way(read_way),
    .read_state(read_state),
    .read_node(read_node),
    .read_rtag(read_rtag),
    .packet_done(packet_done),
    .packet_done_index(packet_done_index),
    .victim_read_done(victim_read_done),
    .victim_read_set(victim_read_set),
    .write_set(write_set),
    .write_found(write_found),
    .write_ready(write_ready),
    .write_way(write_way),
    .write_index(write_index),
    .write_done(write_done),
    .write_done_index(write_done_index),
    .write_last(write_last),
    .rx_valid(rx_valid),
    .rx_beat(rx_beat),
    .rx_ready(rx_ready),
    .tx_valid(tx_valid),
    .tx_beat(tx_beat),
    .tx_line_start(tx_line_start),
    .tx_ready(tx_ready)
  );

  logic rx_parity_error;

  l3_slice_link u_link (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .din_valid(din_valid_q),
    .din_data(din_data_q),
    .din_credit(link_din_credit),
    .rx_valid(rx_valid),
    .rx_beat(rx_beat),
    .rx_ready(rx_ready),
    .rx_drop(),
    .rx_parity_error(rx_parity_error),
    .tx_valid(tx_valid),
    .tx_beat(tx_beat),
    .tx_line_start(tx_line_start),
    .tx_ready(tx_ready),
    .dout_valid(dout_valid),
    .dout_data(dout_data),
    .dout_credit(dout_credit_q),
    .tx_beats()
  );

  // Registers
  l3_slice_regs u_regs (
    .clk(clk),
    .rst_n(reset_n),
    .reg_valid(reg_valid_q),
    .reg_write(reg_write_q),
    .reg_addr(reg_addr_q),
    .reg_wdata(reg_wdata_q),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .ctrl_accept(ctrl_accept),
    .ctrl_threshold(ctrl_threshold),
    .quad(quad),
    .sweep_done(!sweeping),
    .live_entries(5'(used)),
    .history_count(history_count),
    .ev_lookup(lookup_valid),
    .ev_hit(event_hit),
    .ev_nack(event_nack),
    .ev_castout_kept(event_castout_kept),
    .ev_parity_error(event_parity_error || rx_parity_error),
    .ev_victim(event_victim)
  );

endmodule
