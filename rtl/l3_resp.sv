// Response unit: the cycle-3 decision of every lookup and the combined-response actions.
// From T2 it answers the snoop's partial response, allocates the tracker entry, starts the
// L2 fill or miss notice, or sends the L2 request back for replay. Combined responses are
// paired with their snoop by a 6-bit count; the entry that waits for the count applies the
// response in the tracker, and here we queue its tag rewrite and its outgoing packet.
module l3_resp
  import l3_pkg::*;
#(
  parameter int ENTRIES = 12,
  parameter int IW = $clog2(ENTRIES),
  parameter int CW = $clog2(ENTRIES + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] own_node,
  input  logic keep_advised,

  // T2
  input  logic t2_valid,
  input  logic t2_snoop,
  input  logic [2:0] t2_kind,
  input  logic [33:0] t2_line,
  input  logic [7:0] t2_src,
  input  logic [2:0] t2_rtag,
  input  logic [2:0] t2_l2_state,
  input  logic [5:0] t2_seq,
  input  logic t2_token_valid,
  input  logic t2_token_nack,
  input  logic t2_token_zero,
  input  logic t2_tracker_hit,
  input  logic t2_pipe_hit,
  input  logic t2_set_ahead,
  input  logic t2_set_next,
  input  logic t2_reserved_hit,
  input  logic t2_entry_way_hit,
  input  logic t2_holds_victim,
  input  logic t2_castout_hit,
  input  logic [IW-1:0] t2_castout_index,
  input  logic t2_victim_hit,
  input  logic [IW-1:0] t2_victim_index,
  input  logic t2_castout_in_set,
  input  logic t2_hit,
  input  logic [2:0] t2_hit_way,
  input  logic [2:0] t2_hit_state,
  input  logic t2_victim_found,
  input  logic [2:0] t2_victim_way,
  input  logic t2_victim_valid,
  input  logic [27:0] t2_victim_tag,
  input  logic [2:0] t2_victim_state,
  input  logic [7:0] t2_ahead_free,
  input  logic t2_parity_error,

  // Resources
  input  logic [CW-1:0] used,
  input  logic [CW-1:0] used_l2,
  input  logic write_room,
  input  logic miss_room,

  // Partial response, straight to the pins
  output logic presp_valid,
  output logic presp_ack,
  output logic presp_nack,
  output logic presp_supplier,

  // L2 request outcome
  output logic l2_retire,
  output logic l2_replay,
  output logic l2_crowded,
  output logic l2_wait_line,
  output logic l2_wait_castout,
  output logic l2_wait_way,
  output logic l2_wait_room,
  output logic l2_wait_any,
  output logic l2_wait_write,
  output logic l2_wait_notice,

  // Tracker allocation
  output logic alloc_valid,
  output logic alloc_victim,
  output logic [2:0] alloc_kind,
  output logic [2:0] alloc_phase,
  output logic alloc_l2,
  output logic [33:0] alloc_line,
  output logic [2:0] alloc_way,
  output logic [2:0] alloc_state,
  output logic [5:0] alloc_seq,
  output logic [3:0] alloc_node,
  output logic [2:0] alloc_rtag,
  output logic [27:0] alloc_victim_tag,
  output logic [2:0] alloc_victim_state,
  input  logic [IW-1:0] alloc_index,

  output logic own_snoop_valid,
  output logic [IW-1:0] own_snoop_index,
  output logic [5:0] own_snoop_seq,

  // Tag rewrites
  output logic write_a_valid,
  output logic [5:0] write_a_set,
  output logic [2:0] write_a_way,
  output logic [31:0] write_a_data,
  output logic write_b_valid,
  output logic [5:0] write_b_set,
  output logic [2:0] write_b_way,
  output logic [31:0] write_b_data,

  // Packets: lookup (fill or miss notice) and combined response (fill or victim)
  output logic packet_l_valid,
  output logic packet_l_miss,
  output logic [IW-1:0] packet_l_index,
  output logic [2:0] packet_l_rtag,
  output logic [5:0] packet_l_set,
  output logic [2:0] packet_l_way,
  output logic [2:0] packet_l_state,
  output logic packet_c_valid,
  output logic [IW-1:0] packet_c_index,

  // Pseudo-LRU update
  output logic plru_update,
  output logic [5:0] plru_set,
  output logic [2:0] plru_way,

  // Combined response pin register
  input  logic cresp_in_valid,
  input  logic [2:0] cresp_in_class,
  input  logic [3:0] cresp_in_slice,

  // Combined response to the tracker
  output logic cresp_valid,
  output logic [2:0] cresp_class,
  output logic cresp_to_us,
  output logic [5:0] cresp_seq,
  input  logic cresp_match,
  input  logic [2:0] cresp_kind,
  input  logic [2:0] cresp_state,
  input  logic [33:0] cresp_line,
  input  logic [2:0] cresp_way,
  input  logic [IW-1:0] cresp_index,
  input  logic cresp_has_partner,
  input  logic [IW-1:0] cresp_partner,

  // Counter events
  output logic event_hit,
  output logic event_nack,
  output logic event_parity_error,
  output logic event_castout_kept,
  output logic event_victim
);

  // Entry kinds and phases, as in the tracker
  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [2:0] KIND_READ_OWN = 3'd1;
  localparam logic [2:0] KIND_UPGRADE = 3'd2;
  localparam logic [2:0] KIND_L2_FILL = 3'd3;
  localparam logic [2:0] KIND_CASTOUT = 3'd4;
  localparam logic [2:0] KIND_ACCEPT = 3'd5;
  localparam logic [2:0] PHASE_WAIT_CRESP = 3'd0;
  localparam logic [2:0] PHASE_WAIT_SNOOP = 3'd1;
  localparam logic [2:0] PHASE_SEND = 3'd5;

  localparam int L2_LIMIT = ENTRIES - 4;
  localparam int SNOOP_LIMIT = ENTRIES - 2;

  function automatic logic [31:0] tag_entry(input logic [27:0] tag, input logic [2:0] state);
    tag_entry = {^{state, tag}, state, tag};
  endfunction

  // Resources for this lookup
  logic own_source;
  logic line_busy;
  logic victim_found;
  logic [2:0] victim_way;
  logic victim_valid;
  logic dirty_victim;
  logic [CW:0] need;
  logic room_one;
  logic room_need;
  logic room_l2_one;
  logic room_l2_need;
  logic [CW-1:0] used_snoop;
  logic room_snoop_one;
  logic room_snoop_need;
  logic supplies;

  assign own_source = !t2_src[7] && (t2_src[3:0] == own_node);
  assign line_busy = t2_tracker_hit || t2_pipe_hit || t2_reserved_hit;
  assign dirty_victim = victim_valid && ((t2_victim_state == STATE_M) || (t2_victim_state == STATE_O));
  assign need = dirty_victim ? (CW + 1)'(2) : (CW + 1)'(1);
  assign room_one = ({1'b0, used} + (CW + 1)'(1)) <= (CW + 1)'(ENTRIES);
  assign room_need = ({1'b0, used} + need) <= (CW + 1)'(ENTRIES);
  assign room_l2_one = room_one && (({1'b0, used_l2} + (CW + 1)'(1)) <= (CW + 1)'(L2_LIMIT));
  assign room_l2_need = room_need && (({1'b0, used_l2} + need) <= (CW + 1)'(L2_LIMIT));

  // Snoop and accept entries leave two entries to the L2 link, so a request that waits for an
  // entry finds one once its own link's work has drained, whatever the snoops take meanwhile
  assign used_snoop = used - used_l2;
  assign room_snoop_one = room_one && (({1'b0, used_snoop} + (CW + 1)'(1)) <= (CW + 1)'(SNOOP_LIMIT));
  assign room_snoop_need = room_need && (({1'b0, used_snoop} + need) <= (CW + 1)'(SNOOP_LIMIT));
  assign supplies = (t2_hit_state == STATE_M) || (t2_hit_state == STATE_O)
                    || (t2_hit_state == STATE_E) || (t2_hit_state == STATE_SS);

  // Castout or accept entry of the set. The tracker was searched in cycle 1, so the entries that
  // the two lookups ahead took since then come from their own decisions one and two cycles ago.
  logic castout_taken;
  logic castout_taken_q;
  logic castout_taken_q2;
  logic castout_in_set;

  assign castout_taken = alloc_valid && ((alloc_kind == KIND_CASTOUT) || (alloc_kind == KIND_ACCEPT));
  assign castout_in_set = t2_castout_in_set || (t2_set_next && castout_taken_q) || (t2_set_ahead && castout_taken_q2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      castout_taken_q <= 1'b0;
      castout_taken_q2 <= 1'b0;
    end else begin
      castout_taken_q <= castout_taken;
      castout_taken_q2 <= castout_taken_q;
    end
  end

  // Victim way. A castout lookup ahead that took no entry may have kept the victim choice off
  // the only empty ways. Those ways are free whenever the set has no castout entry, so the lowest
  // is taken rather than evicting a line.
  logic [2:0] ahead_free_way;
  logic take_ahead_free;

  always_comb begin
    ahead_free_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (t2_ahead_free[w]) begin
        ahead_free_way = 3'(w);
      end
    end
  end

  assign take_ahead_free = (|t2_ahead_free) && (!t2_victim_found || t2_victim_valid);
  assign victim_found = t2_victim_found || (|t2_ahead_free);
  assign victim_way = take_ahead_free ? ahead_free_way : t2_victim_way;
  assign victim_valid = t2_victim_valid && !take_ahead_free;

  // Cycle-3 decision
  logic ack_d;
  logic nack_d;
  logic supplier_d;

  always_comb begin
    ack_d = 1'b0;
    nack_d = 1'b0;
    supplier_d = 1'b0;
    l2_retire = 1'b0;
    l2_replay = 1'b0;
    alloc_valid = 1'b0;
    alloc_victim = 1'b0;
    alloc_kind = KIND_READ;
    alloc_phase = PHASE_WAIT_CRESP;
    alloc_l2 = 1'b0;
    alloc_way = t2_hit_way;
    alloc_state = t2_hit_state;
    alloc_node = t2_src[3:0];
    alloc_rtag = t2_src[6:4];
    own_snoop_valid = 1'b0;
    own_snoop_index = t2_castout_index;
    write_a_valid = 1'b0;
    packet_l_valid = 1'b0;
    packet_l_miss = 1'b0;
    plru_update = 1'b0;
    plru_way = t2_hit_way;

    // Snoop answer
    if (t2_token_valid) begin
      if (t2_token_nack) begin
        nack_d = 1'b1;
      end else if (!t2_token_zero) begin
        case (t2_kind)
          SNP_READ, SNP_READ_OWN, SNP_UPGRADE: begin
            if (line_busy) begin
              nack_d = 1'b1;
            end else if (t2_hit) begin
              if (!room_snoop_one) begin
                nack_d = 1'b1;
              end else begin
                ack_d = 1'b1;
                supplier_d = supplies && (t2_kind != SNP_UPGRADE);
                alloc_valid = 1'b1;
                alloc_kind = (t2_kind == SNP_READ) ? KIND_READ : (t2_kind == SNP_READ_OWN) ? KIND_READ_OWN : KIND_UPGRADE;
                plru_update = 1'b1;
              end
            end
          end
          SNP_CASTOUT_CLEAN, SNP_CASTOUT_DIRTY: begin
            if (own_source) begin
              if (t2_castout_hit) begin
                supplier_d = keep_advised;
                own_snoop_valid = 1'b1;
              end else begin
                nack_d = 1'b1;
              end
            end else if (t2_hit) begin
              ack_d = 1'b1;
            end else if (!line_busy && t2_holds_victim && !castout_in_set && victim_found && room_snoop_need) begin
              supplier_d = 1'b1;
              alloc_valid = 1'b1;
              alloc_victim = dirty_victim;
              alloc_kind = KIND_ACCEPT;
              alloc_way = victim_way;
              alloc_state = (t2_kind == SNP_CASTOUT_DIRTY) ? STATE_O : STATE_S;
              plru_update = 1'b1;
              plru_way = victim_way;
            end
          end
          SNP_WRITEBACK: begin
            if (own_source) begin
              if (t2_victim_hit) begin
                ack_d = 1'b1;
                own_snoop_valid = 1'b1;
                own_snoop_index = t2_victim_index;
              end else begin
                nack_d = 1'b1;
              end
            end else if (t2_hit) begin
              ack_d = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end

    // L2 request
    if (t2_valid && !t2_snoop) begin
      alloc_node = own_node;
      alloc_rtag = t2_rtag;
      alloc_l2 = 1'b1;
      if (t2_kind[0] == L2_READ[0]) begin
        if (line_busy) begin
          l2_replay = 1'b1;
        end else if (t2_hit) begin
          if (room_l2_one && write_room) begin
            l2_retire = 1'b1;
            alloc_valid = 1'b1;
            alloc_kind = KIND_L2_FILL;
            alloc_phase = PHASE_SEND;
            write_a_valid = 1'b1;
            packet_l_valid = 1'b1;
          end else begin
            l2_replay = 1'b1;
          end
        end else if (miss_room) begin
          l2_retire = 1'b1;
          packet_l_valid = 1'b1;
          packet_l_miss = 1'b1;
        end else begin
          l2_replay = 1'b1;
        end
      end else begin
        if (line_busy || castout_in_set || !victim_found || !(t2_hit ? room_l2_one : room_l2_need)) begin
          l2_replay = 1'b1;
        end else begin
          l2_retire = 1'b1;
          alloc_valid = 1'b1;
          alloc_kind = KIND_CASTOUT;
          alloc_phase = PHASE_WAIT_SNOOP;
          plru_update = 1'b1;
          // A line already in the set keeps its way and the stronger state
          if (t2_hit) begin
            alloc_state = (t2_hit_state > t2_l2_state) ? t2_hit_state : t2_l2_state;
          end else begin
            alloc_victim = dirty_victim;
            alloc_way = victim_way;
            alloc_state = t2_l2_state;
            plru_way = victim_way;
          end
        end
      end
    end
  end

  // Failure that an entry or a short resource explains lasts until such an entry is freed, a tag
  // is written or a miss notice leaves, so the request waits for the one that applies. Any other
  // failure came from lookups ahead of it, which may have left nothing behind, and it asks again
  // at once.
  logic l2_held;
  logic read_hit_free;

  assign read_hit_free = !line_busy && t2_hit;

  always_comb begin
    if (t2_kind[0] == L2_READ[0]) begin
      l2_held = t2_tracker_hit || t2_entry_way_hit || (!line_busy && (t2_hit ? !(room_l2_one && write_room) : !miss_room));
    end else begin
      l2_held = t2_tracker_hit || castout_in_set || !room_l2_one;
    end
  end

  assign l2_crowded = l2_replay && (t2_set_ahead || t2_set_next) && !l2_held;
  assign l2_wait_write = (t2_kind[0] == L2_READ[0]) && read_hit_free && !write_room;
  assign l2_wait_notice = (t2_kind[0] == L2_READ[0]) && !line_busy && !t2_hit && !miss_room;

  // Entry that holds the failure. A READ that hits in a way held by an entry of another line
  // meets the set's castout or accept entry, because only those reserve a way of another line.
  logic room_short;

  assign room_short = (t2_kind[0] == L2_READ[0]) ? (read_hit_free && !room_l2_one)
                                                 : !(t2_hit ? room_l2_one : room_l2_need);
  assign l2_wait_line = t2_tracker_hit;
  assign l2_wait_castout = (t2_kind[0] == L2_READ[0]) ? t2_entry_way_hit : castout_in_set;
  assign l2_wait_way = (t2_kind[0] != L2_READ[0]) && !victim_found;
  assign l2_wait_room = room_short;
  assign l2_wait_any = !(room_short || l2_wait_line || l2_wait_castout || l2_wait_way || l2_wait_write || l2_wait_notice);

  assign alloc_line = t2_line;
  assign alloc_seq = t2_seq;
  assign alloc_victim_tag = t2_victim_tag;
  assign alloc_victim_state = t2_victim_state;
  assign own_snoop_seq = t2_seq;
  assign plru_set = t2_line[5:0];

  // L2 hit takes the line out of the L3
  assign write_a_set = t2_line[5:0];
  assign write_a_way = t2_hit_way;
  assign write_a_data = tag_entry(28'h0, STATE_I);

  assign packet_l_index = alloc_index;
  assign packet_l_rtag = t2_rtag;
  assign packet_l_set = t2_line[5:0];
  assign packet_l_way = t2_hit_way;
  assign packet_l_state = t2_hit_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presp_valid <= 1'b0;
      presp_ack <= 1'b0;
      presp_nack <= 1'b0;
      presp_supplier <= 1'b0;
    end else begin
      presp_valid <= t2_token_valid;
      presp_ack <= t2_token_valid && ack_d;
      presp_nack <= t2_token_valid && nack_d;
      presp_supplier <= t2_token_valid && supplier_d;
    end
  end

  assign event_hit = t2_valid && t2_hit && !line_busy;
  assign event_nack = t2_token_valid && nack_d;
  assign event_parity_error = t2_valid && t2_parity_error;

  // Combined responses in snoop order
  logic [5:0] cresp_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cresp_count_q <= '0;
    end else begin
      cresp_count_q <= cresp_count_q + 6'(cresp_in_valid);
    end
  end

  assign cresp_valid = cresp_in_valid;
  assign cresp_class = cresp_in_class;
  assign cresp_to_us = (cresp_in_slice == own_node);
  assign cresp_seq = cresp_count_q;

  // Actions that leave the tracker: tag rewrite and outgoing packet
  logic answered;
  logic placed;
  logic supplying;
  logic [2:0] read_state;

  // CACHE naming this node is the slice's to supply only when its entry answered supplier.
  // Otherwise it names the slice's cluster, which has the same node number.
  assign answered = (cresp_class == CRESP_MEMORY) || (cresp_class == CRESP_CACHE);
  assign placed = (cresp_class == CRESP_PLACE) && cresp_to_us;
  assign supplying = (cresp_class == CRESP_CACHE) && cresp_to_us && (cresp_state >= STATE_SS);

  always_comb begin
    case (cresp_state)
      STATE_M: read_state = STATE_O;
      STATE_E: read_state = STATE_SS;
      default: read_state = cresp_state;
    endcase
  end

  always_comb begin
    write_b_valid = 1'b0;
    write_b_data = tag_entry(28'h0, STATE_I);
    packet_c_valid = 1'b0;
    packet_c_index = cresp_index;
    event_castout_kept = 1'b0;
    event_victim = 1'b0;
    if (cresp_match) begin
      case (cresp_kind)
        KIND_READ: begin
          if (answered && (read_state != cresp_state)) begin
            write_b_valid = 1'b1;
            write_b_data = tag_entry(cresp_line[33:6], read_state);
          end
          packet_c_valid = supplying;
        end
        KIND_READ_OWN: begin
          write_b_valid = answered;
          packet_c_valid = supplying;
        end
        KIND_UPGRADE: begin
          write_b_valid = answered;
        end
        KIND_CASTOUT, KIND_ACCEPT: begin
          if (placed) begin
            write_b_valid = 1'b1;
            write_b_data = tag_entry(cresp_line[33:6], cresp_state);
            packet_c_valid = cresp_has_partner;
            packet_c_index = cresp_partner;
            event_castout_kept = 1'b1;
            event_victim = cresp_has_partner;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign write_b_set = cresp_line[5:0];
  assign write_b_way = cresp_way;

endmodule
