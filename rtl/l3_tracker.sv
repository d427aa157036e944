// In-flight line tracker of one slice.
// Every entry holds a line, its way, its kind and phase, and the sequence number of the snoop
// whose combined response it waits for, and applies that response and the data array's events
// itself. A castout that will displace a dirty line takes a second, dormant entry at once, which
// wakes as the victim's entry on PLACE, so a combined response never has to find a free entry.
module l3_tracker
  import l3_pkg::*;
#(
  parameter int ENTRIES = 12,
  parameter int IW = $clog2(ENTRIES),
  parameter int CW = $clog2(ENTRIES + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Search by the lookup in cycle 1
  input  logic [33:0] search_line,
  output logic search_line_hit,
  output logic search_castout_hit,
  output logic [IW-1:0] search_castout_index,
  output logic search_victim_hit,
  output logic [IW-1:0] search_victim_index,
  output logic [7:0] search_set_ways,
  output logic search_castout_in_set,
  output logic [ENTRIES-1:0] search_line_entries,
  output logic [ENTRIES-1:0] search_castout_entries,
  output logic [ENTRIES-1:0] search_way_entries,

  // Allocation by the lookup decision in cycle 3
  input  logic alloc_valid,
  input  logic alloc_victim,
  input  logic [2:0] alloc_kind,
  input  logic [2:0] alloc_phase,
  input  logic alloc_l2,
  input  logic [33:0] alloc_line,
  input  logic [2:0] alloc_way,
  input  logic [2:0] alloc_state,
  input  logic [5:0] alloc_seq,
  input  logic [3:0] alloc_node,
  input  logic [2:0] alloc_rtag,
  input  logic [27:0] alloc_victim_tag,
  input  logic [2:0] alloc_victim_state,
  output logic [IW-1:0] alloc_index,

  // Own castout or write-back snoop that found its entry
  input  logic own_snoop_valid,
  input  logic [IW-1:0] own_snoop_index,
  input  logic [5:0] own_snoop_seq,

  // Combined response
  input  logic cresp_valid,
  input  logic [2:0] cresp_class,
  input  logic cresp_to_us,
  input  logic [5:0] cresp_seq,
  output logic cresp_match,
  output logic [2:0] cresp_kind,
  output logic [2:0] cresp_state,
  output logic [33:0] cresp_line,
  output logic [2:0] cresp_way,
  output logic [IW-1:0] cresp_index,
  output logic cresp_has_partner,
  output logic [IW-1:0] cresp_partner,

  // Packet descriptor for the data array
  input  logic [IW-1:0] read_index,
  output logic [2:0] read_kind,
  output logic [33:0] read_line,
  output logic [2:0] read_way,
  output logic [2:0] read_state,
  output logic [3:0] read_node,
  output logic [2:0] read_rtag,

  // Data array events
  input  logic packet_done,
  input  logic [IW-1:0] packet_done_index,
  input  logic victim_read_done,
  input  logic [5:0] victim_read_set,
  input  logic [5:0] write_set,
  output logic write_found,
  output logic write_ready,
  output logic [2:0] write_way,
  output logic [IW-1:0] write_index,
  input  logic write_done,
  input  logic [IW-1:0] write_done_index,
  input  logic write_last,

  // Occupancy
  output logic [CW-1:0] used,
  output logic [CW-1:0] used_l2,
  output logic entry_freed,
  output logic l2_work_freed,
  output logic [ENTRIES-1:0] released_entries,
  output logic [ENTRIES-1:0] castout_taken_entries
);

  // Entry kinds
  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [2:0] KIND_READ_OWN = 3'd1;
  localparam logic [2:0] KIND_UPGRADE = 3'd2;
  localparam logic [2:0] KIND_L2_FILL = 3'd3;
  localparam logic [2:0] KIND_CASTOUT = 3'd4;
  localparam logic [2:0] KIND_ACCEPT = 3'd5;
  localparam logic [2:0] KIND_VICTIM = 3'd6;

  // Entry phases
  localparam logic [2:0] PHASE_WAIT_CRESP = 3'd0;
  localparam logic [2:0] PHASE_WAIT_SNOOP = 3'd1;
  localparam logic [2:0] PHASE_WAIT_WB = 3'd2;
  localparam logic [2:0] PHASE_DORMANT = 3'd3;
  localparam logic [2:0] PHASE_WAIT_DATA = 3'd4;
  localparam logic [2:0] PHASE_SEND = 3'd5;

  // Control part, written every cycle
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] valid_d;
  logic [2:0] phase_q [ENTRIES];
  logic [2:0] phase_d [ENTRIES];
  logic [2:0] state_q [ENTRIES];
  logic [2:0] state_d [ENTRIES];
  logic [5:0] seq_q [ENTRIES];
  logic [5:0] seq_d [ENTRIES];
  logic [ENTRIES-1:0] victim_pending_q;
  logic [ENTRIES-1:0] victim_pending_d;
  logic [ENTRIES-1:0] packet_pending_q;
  logic [ENTRIES-1:0] packet_pending_d;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0] release_written;

  // Payload, written only on allocation
  logic [ENTRIES-1:0] l2_q;
  logic [2:0] kind_q [ENTRIES];
  logic [33:0] line_q [ENTRIES];
  logic [2:0] way_q [ENTRIES];
  logic [3:0] node_q [ENTRIES];
  logic [2:0] rtag_q [ENTRIES];
  logic [ENTRIES-1:0] has_partner_q;
  logic [IW-1:0] partner_q [ENTRIES];

  // Free entries, lowest for the lookup and highest for a dormant victim
  logic [ENTRIES-1:0] free_low;
  logic [ENTRIES-1:0] free_high;
  logic [IW-1:0] victim_index;
  logic [ENTRIES-1:0] alloc_main;
  logic [ENTRIES-1:0] alloc_partner;

  always_comb begin
    free_low = '0;
    alloc_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_low = '0;
        free_low[i] = 1'b1;
        alloc_index = IW'(i);
      end
    end
  end

  always_comb begin
    free_high = '0;
    victim_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!valid_q[i]) begin
        free_high = '0;
        free_high[i] = 1'b1;
        victim_index = IW'(i);
      end
    end
  end

  assign alloc_main = alloc_valid ? free_low : '0;
  assign alloc_partner = (alloc_valid && alloc_victim) ? free_high : '0;

  // Search
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] line_equal;
  logic [ENTRIES-1:0] set_equal;
  logic [ENTRIES-1:0] castout_type;

  always_comb begin
    search_line_hit = 1'b0;
    search_castout_hit = 1'b0;
    search_castout_index = '0;
    search_victim_hit = 1'b0;
    search_victim_index = '0;
    search_set_ways = '0;
    search_castout_in_set = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      live[i] = valid_q[i] && (phase_q[i] != PHASE_DORMANT);
      line_equal[i] = (line_q[i] == search_line);
      set_equal[i] = (line_q[i][5:0] == search_line[5:0]);
      castout_type[i] = (kind_q[i] == KIND_CASTOUT) || (kind_q[i] == KIND_ACCEPT);

      if (live[i] && line_equal[i]) begin
        search_line_hit = 1'b1;
      end

      if (valid_q[i] && line_equal[i] && (kind_q[i] == KIND_CASTOUT) && (phase_q[i] == PHASE_WAIT_SNOOP)) begin
        search_castout_hit = 1'b1;
        search_castout_index = search_castout_index | IW'(i);
      end

      if (valid_q[i] && line_equal[i] && (kind_q[i] == KIND_VICTIM) && (phase_q[i] == PHASE_WAIT_WB)) begin
        search_victim_hit = 1'b1;
        search_victim_index = search_victim_index | IW'(i);
      end

      // A victim entry holds its line only, the castout that displaced it holds the way
      if (valid_q[i] && set_equal[i] && (kind_q[i] != KIND_VICTIM)) begin
        search_set_ways[way_q[i]] = 1'b1;
      end

      if (valid_q[i] && set_equal[i] && castout_type[i]) begin
        search_castout_in_set = 1'b1;
      end
    end
  end

  // Entries whose release can lift a failed L2 lookup, by cause
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      search_line_entries[i] = live[i] && line_equal[i];
      search_castout_entries[i] = valid_q[i] && set_equal[i] && castout_type[i];
      search_way_entries[i] = valid_q[i] && set_equal[i] && (kind_q[i] != KIND_VICTIM);
    end
  end

  // Combined response match
  logic [ENTRIES-1:0] cresp_hit;

  always_comb begin
    cresp_match = 1'b0;
    cresp_kind = '0;
    cresp_state = '0;
    cresp_line = '0;
    cresp_way = '0;
    cresp_index = '0;
    cresp_has_partner = 1'b0;
    cresp_partner = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      cresp_hit[i] = cresp_valid && valid_q[i] && (phase_q[i] == PHASE_WAIT_CRESP) && (seq_q[i] == cresp_seq);
      if (cresp_hit[i]) begin
        cresp_match = 1'b1;
        cresp_kind = cresp_kind | kind_q[i];
        cresp_state = cresp_state | state_q[i];
        cresp_line = cresp_line | line_q[i];
        cresp_way = cresp_way | way_q[i];
        cresp_index = cresp_index | IW'(i);
        cresp_has_partner = cresp_has_partner | has_partner_q[i];
        cresp_partner = cresp_partner | partner_q[i];
      end
    end
  end

  // Snoop entries that answered supplier and are named
  logic [ENTRIES-1:0] supplying;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      supplying[i] = (cresp_class == CRESP_CACHE) && cresp_to_us && (state_q[i] >= STATE_SS);
    end
  end

  logic place_here;
  logic partner_wake;
  logic partner_release;

  assign place_here = (cresp_class == CRESP_PLACE) && cresp_to_us;
  assign partner_wake = cresp_match && cresp_has_partner
                        && ((cresp_kind == KIND_CASTOUT) || (cresp_kind == KIND_ACCEPT)) && place_here;
  assign partner_release = cresp_match && cresp_has_partner
                           && (((cresp_kind == KIND_CASTOUT) && ((cresp_class == CRESP_DROP)
                                                                || ((cresp_class == CRESP_PLACE) && !cresp_to_us)))
                               || ((cresp_kind == KIND_ACCEPT) && !place_here));

  // Descriptor read
  always_comb begin
    read_kind = kind_q[read_index];
    read_line = line_q[read_index];
    read_way = way_q[read_index];
    read_state = state_q[read_index];
    read_node = node_q[read_index];
    read_rtag = rtag_q[read_index];
  end

  // Castout-type entry of the set that a CO_DATA beat names. A set has at most one, so the
  // match is one-hot and an AND-OR replaces the priority chain.
  logic [ENTRIES-1:0] write_match;

  always_comb begin
    write_found = 1'b0;
    write_ready = 1'b0;
    write_way = '0;
    write_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      write_match[i] = valid_q[i] && castout_type[i] && (line_q[i][5:0] == write_set);
      write_found = write_found | write_match[i];
      write_ready = write_ready | (write_match[i] && (phase_q[i] == PHASE_WAIT_DATA) && !victim_pending_q[i]);
      write_way = write_way | (write_match[i] ? way_q[i] : 3'b000);
      write_index = write_index | (write_match[i] ? IW'(i) : IW'(0));
    end
  end

  // Next state of every entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      phase_d[i] = phase_q[i];
      state_d[i] = state_q[i];
      seq_d[i] = seq_q[i];
      victim_pending_d[i] = victim_pending_q[i];
      packet_pending_d[i] = packet_pending_q[i];
      release_entry[i] = 1'b0;
      release_written[i] = 1'b0;

      // Packet has left
      if (packet_done && (packet_done_index == IW'(i))) begin
        packet_pending_d[i] = 1'b0;
        if (phase_q[i] == PHASE_SEND) begin
          release_entry[i] = 1'b1;
        end
      end

      // Own ring snoop
      if (own_snoop_valid && (own_snoop_index == IW'(i))) begin
        phase_d[i] = PHASE_WAIT_CRESP;
        seq_d[i] = own_snoop_seq;
      end

      // Combined response
      if (cresp_hit[i]) begin
        case (kind_q[i])
          KIND_READ: begin
            if (supplying[i]) begin
              phase_d[i] = PHASE_SEND;
              state_d[i] = STATE_S;
              packet_pending_d[i] = 1'b1;
            end else begin
              release_entry[i] = 1'b1;
            end
          end
          KIND_READ_OWN: begin
            if (supplying[i]) begin
              phase_d[i] = PHASE_SEND;
              state_d[i] = ((state_q[i] == STATE_M) || (state_q[i] == STATE_O)) ? STATE_M : STATE_E;
              packet_pending_d[i] = 1'b1;
            end else begin
              release_entry[i] = 1'b1;
            end
          end
          KIND_CASTOUT: begin
            if (place_here) begin
              phase_d[i] = PHASE_WAIT_DATA;
              victim_pending_d[i] = has_partner_q[i];
            end else if ((cresp_class == CRESP_DROP) || (cresp_class == CRESP_PLACE)) begin
              release_entry[i] = 1'b1;
            end else begin
              phase_d[i] = PHASE_WAIT_SNOOP;
            end
          end
          KIND_ACCEPT: begin
            if (place_here) begin
              phase_d[i] = PHASE_WAIT_DATA;
              victim_pending_d[i] = has_partner_q[i];
            end else begin
              release_entry[i] = 1'b1;
            end
          end
          KIND_VICTIM: begin
            if (cresp_class == CRESP_WB_DONE) begin
              if (packet_pending_d[i]) begin
                phase_d[i] = PHASE_SEND;
              end else begin
                release_entry[i] = 1'b1;
              end
            end else begin
              phase_d[i] = PHASE_WAIT_WB;
            end
          end
          KIND_UPGRADE: begin
            release_entry[i] = 1'b1;
          end
          default: begin
            release_entry[i] = 1'b1;
          end
        endcase
      end

      // Dormant victim entry of the castout that matched
      if (partner_wake && (cresp_partner == IW'(i))) begin
        phase_d[i] = PHASE_WAIT_WB;
        packet_pending_d[i] = 1'b1;
      end
      if (partner_release && (cresp_partner == IW'(i))) begin
        release_entry[i] = 1'b1;
      end

      // Victim data has been read out
      if (victim_read_done && castout_type[i] && (line_q[i][5:0] == victim_read_set)) begin
        victim_pending_d[i] = 1'b0;
      end

      // Fourth CO_DATA beat written
      if (write_done && write_last && (write_done_index == IW'(i))) begin
        release_written[i] = 1'b1;
      end

      valid_d[i] = valid_q[i] && !release_entry[i] && !release_written[i];

      // New entries
      if (alloc_main[i]) begin
        valid_d[i] = 1'b1;
        phase_d[i] = alloc_phase;
        state_d[i] = alloc_state;
        seq_d[i] = alloc_seq;
        victim_pending_d[i] = 1'b0;
        packet_pending_d[i] = (alloc_kind == KIND_L2_FILL);
      end
      if (alloc_partner[i]) begin
        valid_d[i] = 1'b1;
        phase_d[i] = PHASE_DORMANT;
        state_d[i] = alloc_victim_state;
        seq_d[i] = alloc_seq;
        victim_pending_d[i] = 1'b0;
        packet_pending_d[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      victim_pending_q <= '0;
      packet_pending_q <= '0;
    end else begin
      valid_q <= valid_d;
      victim_pending_q <= victim_pending_d;
      packet_pending_q <= packet_pending_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      phase_q[i] <= phase_d[i];
      state_q[i] <= state_d[i];
      seq_q[i] <= seq_d[i];
    end
  end

  // Payload registers, one clock gate an entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_payload
    logic gated_clk;
    logic l2;
    logic [2:0] kind;
    logic [33:0] line;
    logic [2:0] way;
    logic [3:0] node;
    logic [2:0] rtag;
    logic has_partner;
    logic [IW-1:0] partner;

    l3_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_main[i] || alloc_partner[i]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (alloc_partner[i]) begin
        kind <= KIND_VICTIM;
        line <= {alloc_victim_tag, alloc_line[5:0]};
        has_partner <= 1'b0;
      end else begin
        kind <= alloc_kind;
        line <= alloc_line;
        has_partner <= alloc_victim;
      end
      l2 <= alloc_l2;
      way <= alloc_way;
      node <= alloc_node;
      rtag <= alloc_rtag;
      partner <= victim_index;
    end

    assign l2_q[i] = l2;
    assign kind_q[i] = kind;
    assign line_q[i] = line;
    assign way_q[i] = way;
    assign node_q[i] = node;
    assign rtag_q[i] = rtag;
    assign has_partner_q[i] = has_partner;
    assign partner_q[i] = partner;
  end

  // Occupancy counts, kept incrementally so that the lookup decision reads flops. The release
  // by the last CO_DATA write comes late from the din head, so it only picks between two counts
  // made ready without it. Its entry is never released any other way in the same cycle.
  logic [CW-1:0] used_q;
  logic [CW-1:0] used_l2_q;
  logic [CW-1:0] released;
  logic [CW-1:0] released_l2;
  logic [CW-1:0] used_kept;
  logic [CW-1:0] used_l2_kept;
  logic written_free;
  logic written_l2;
  logic [1:0] allocated;

  always_comb begin
    released = '0;
    released_l2 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      released = released + CW'(valid_q[i] && release_entry[i]);
      released_l2 = released_l2 + CW'(valid_q[i] && release_entry[i] && l2_q[i]);
    end
  end

  assign allocated = {1'b0, alloc_valid} + {1'b0, alloc_valid && alloc_victim};
  assign used_kept = used_q + CW'(allocated) - released;
  assign used_l2_kept = used_l2_q + (alloc_l2 ? CW'(allocated) : '0) - released_l2;
  assign written_free = write_done && write_last;
  assign written_l2 = l2_q[write_done_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      used_l2_q <= '0;
    end else begin
      used_q <= written_free ? used_kept - CW'(1) : used_kept;
      used_l2_q <= (written_free && written_l2) ? used_l2_kept - CW'(1) : used_l2_kept;
    end
  end

  assign used = used_q;
  assign used_l2 = used_l2_q;
  assign entry_freed = (released != '0) || written_free;
  assign released_entries = valid_q & (release_entry | release_written);
  assign l2_work_freed = |(released_entries & l2_q);
  assign castout_taken_entries = ((alloc_kind == KIND_CASTOUT) || (alloc_kind == KIND_ACCEPT)) ? alloc_main : '0;

  assert property (@(posedge clk) disable iff (!rst_n) used_q == CW'($countones(valid_q)));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(write_match));
  assert property (@(posedge clk) disable iff (!rst_n) !(|(release_written & (release_entry | ~valid_q))));
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid && alloc_victim && (alloc_index == victim_index)));

endmodule
