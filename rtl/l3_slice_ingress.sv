// Ingress: chooses one lookup a cycle from the snoop register and the L2 skid buffer.
// A snoop wins the slot unless the oldest L2 request lost it in the previous cycle, in which case
// the snoop is answered nack without a lookup. L2 requests stay in the four-entry skid buffer from
// the pin until their lookup succeeds in cycle 3; a failed one rewinds the issue pointer, so
// it and every younger L2 request are looked up again in order. A replayed request asks for the
// slot again once an entry that held its failure is freed or the resource it lacked comes back,
// or at once but behind the snoops when only a lookup ahead of it in its set made it fail. The
// oldest request that has lost three lookups clears its way: two cycles of nacks to the snoops of
// its set, then the slot.
module l3_slice_ingress
  import l3_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic sweeping,
  input  logic [3:0] own_node,
  input  logic ctrl_accept,

  // Snoop pin register
  input  logic snoop_valid,
  input  logic [33:0] snoop_line,
  input  logic [2:0] snoop_kind,
  input  logic [7:0] snoop_src,

  // L2 pin register, valid only for transfers that l2_ready took
  input  logic l2_valid,
  input  logic [63:0] l2_data,
  output logic l2_ready,

  // Outcome of the L2 lookup in cycle 3
  input  logic l2_retire,
  input  logic l2_replay,
  input  logic l2_crowded,

  // Lookup in T1
  input  logic t1_lookup_valid,
  input  logic [33:0] t1_lookup_line,
  input  logic t1_lookup_holds_victim,

  // What the failed request waits for
  input  logic l2_wait_line,
  input  logic l2_wait_castout,
  input  logic l2_wait_way,
  input  logic l2_wait_room,
  input  logic l2_wait_any,
  input  logic l2_wait_write,
  input  logic l2_wait_notice,

  // Tracker search in cycle 1: entries of the line, the set's castout or accept entry, entries
  // holding ways of the set
  input  logic [ENTRIES-1:0] search_line_entries,
  input  logic [ENTRIES-1:0] search_castout_entries,
  input  logic [ENTRIES-1:0] search_way_entries,

  // Castout or accept entry taken in cycle 3, and its set
  input  logic [ENTRIES-1:0] castout_taken_entries,
  input  logic [5:0] castout_taken_set,

  // Release events
  input  logic entry_freed,
  input  logic l2_work_freed,
  input  logic [ENTRIES-1:0] released_entries,
  input  logic tag_written,
  input  logic miss_sent,

  // Lookup in cycle 1
  output logic lookup_valid,
  output logic lookup_snoop,
  output logic [2:0] lookup_kind,
  output logic lookup_holds_victim,
  output logic [33:0] lookup_line,
  output logic [7:0] lookup_src,
  output logic [2:0] lookup_rtag,
  output logic [2:0] lookup_l2_state,
  output logic [5:0] lookup_seq,
  output logic [5:0] l2_set,
  output logic token_valid,
  output logic token_nack,
  output logic token_zero
);

  localparam int DEPTH = 4;

  // Skid buffer
  logic [33:0] buffer_line_q [DEPTH];
  logic buffer_castout_q [DEPTH];
  logic [2:0] buffer_state_q [DEPTH];
  logic [2:0] buffer_rtag_q [DEPTH];
  logic [2:0] head_q;
  logic [2:0] issue_q;
  logic [2:0] tail_q;
  logic [2:0] head_d;
  logic [2:0] issue_d;
  logic [2:0] tail_d;
  logic [2:0] count_d;
  logic [DEPTH-1:0] castout_waiting_q;
  logic own_castout_waiting;

  // Reserved kinds are taken and dropped here
  logic l2_write;

  assign l2_write = l2_valid && !l2_data[L2_KIND_LSB + 1];

  // L2 candidate, straight from the pin register when nothing waits ahead of it
  logic l2_candidate;
  logic [33:0] l2_line;
  logic l2_castout;
  logic [2:0] l2_state;
  logic [2:0] l2_rtag;

  always_comb begin
    if (issue_q != tail_q) begin
      l2_candidate = 1'b1;
      l2_line = buffer_line_q[issue_q[1:0]];
      l2_castout = buffer_castout_q[issue_q[1:0]];
      l2_state = buffer_state_q[issue_q[1:0]];
      l2_rtag = buffer_rtag_q[issue_q[1:0]];
    end else begin
      l2_candidate = l2_write;
      l2_line = l2_data[33:0];
      l2_castout = (l2_data[L2_KIND_LSB +: 2] == L2_CASTOUT);
      l2_state = l2_data[L2_STATE_LSB +: 3];
      l2_rtag = l2_data[L2_RTAG_LSB +: 3];
    end
  end

  // Entries that can hold the L2 lookups in T1 and T2. The search in cycle 1 finds those that
  // exist, and a castout or accept entry of the set that a lookup ahead takes in cycle 1 or 2 is
  // added, because the search came too early to see it. Releases seen since cycle 1 are kept.
  logic [ENTRIES-1:0] line_entries_q [2];
  logic [ENTRIES-1:0] castout_entries_q [2];
  logic [ENTRIES-1:0] way_entries_q [2];
  logic [ENTRIES-1:0] released_seen_q [2];
  logic [1:0] freed_seen_q;
  logic [1:0] work_freed_seen_q;
  logic [5:0] set_q [2];

  always_ff @(posedge clk) begin
    line_entries_q[0] <= search_line_entries;
    castout_entries_q[0] <= search_castout_entries | ((castout_taken_set == l2_set) ? castout_taken_entries : '0);
    way_entries_q[0] <= search_way_entries;
    released_seen_q[0] <= released_entries;
    freed_seen_q[0] <= entry_freed;
    work_freed_seen_q[0] <= l2_work_freed;
    set_q[0] <= l2_set;
    line_entries_q[1] <= line_entries_q[0];
    castout_entries_q[1] <= castout_entries_q[0] | ((castout_taken_set == set_q[0]) ? castout_taken_entries : '0);
    way_entries_q[1] <= way_entries_q[0];
    released_seen_q[1] <= released_seen_q[0] | released_entries;
    freed_seen_q[1] <= freed_seen_q[0] || entry_freed;
    work_freed_seen_q[1] <= work_freed_seen_q[0] || l2_work_freed;
    set_q[1] <= set_q[0];
  end

  // Replayed request waits for a release that can lift its failure: the release of an entry of
  // its line, of its set's castout or accept entry, of an entry holding a way of its set, of an
  // entry of the link's own work (castout, victim or transfer) when none was free for it, a tag
  // write or a miss notice. Snoop and accept entries always leave room for that work, so a request
  // short of room gets it once the link's earlier work has ended. A release in any of the cycles
  // 1 to 3 of the failed lookup counts, because the tracker search in cycle 1 may already have
  // missed it. Releases of other entries do not wake it, because every wake of a request that has
  // lost three lookups costs up to three snoop nacks. A request that failed only on lookups ahead
  // of it that took no entry has nothing to wait for, so it asks again at once but gives way to
  // snoops. It takes the lost-once priority only after losing to a snoop that, like the lookup in
  // T1, is neither of its line nor a castout holding a victim way in its set, because every such
  // win costs a snoop a nack. Once it has the slot, younger requests ask as they would behind any
  // request in flight.
  logic [2:0] event_now;
  logic [2:0] event_history_q [2];
  logic [ENTRIES-1:0] cause_entries;
  logic [ENTRIES-1:0] wait_entries_q;
  logic wait_any_q;
  logic wait_room_q;
  logic [1:0] wait_resource_q;
  logic wake_seen;
  logic wake;
  logic l2_waiting_q;
  logic l2_yield_q;
  logic l2_eligible;
  logic l2_wins;

  assign event_now = {miss_sent, tag_written, entry_freed};
  assign cause_entries = (l2_wait_line ? line_entries_q[1] : '0)
                         | (l2_wait_castout ? castout_entries_q[1] : '0)
                         | (l2_wait_way ? way_entries_q[1] : '0);
  assign wake_seen = |(cause_entries & (released_seen_q[1] | released_entries))
                     || (l2_wait_room && (work_freed_seen_q[1] || l2_work_freed))
                     || (l2_wait_any && (freed_seen_q[1] || entry_freed))
                     || (l2_wait_write && (tag_written || event_history_q[0][1] || event_history_q[1][1]))
                     || (l2_wait_notice && (miss_sent || event_history_q[0][2] || event_history_q[1][2]));
  assign wake = |(wait_entries_q & released_entries)
                || (wait_room_q && l2_work_freed)
                || (wait_any_q && entry_freed)
                || |(wait_resource_q & {miss_sent, tag_written});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_history_q[0] <= '0;
      event_history_q[1] <= '0;
      wait_entries_q <= '0;
      wait_any_q <= 1'b0;
      wait_room_q <= 1'b0;
      wait_resource_q <= '0;
      l2_waiting_q <= 1'b0;
      l2_yield_q <= 1'b0;
    end else begin
      event_history_q[0] <= event_now;
      event_history_q[1] <= event_history_q[0];
      if (l2_replay) begin
        wait_entries_q <= cause_entries;
        wait_room_q <= l2_wait_room;
        wait_any_q <= l2_wait_any || ((cause_entries == '0) && !l2_wait_room && !l2_wait_write && !l2_wait_notice);
        wait_resource_q <= {l2_wait_notice, l2_wait_write};
        l2_waiting_q <= !wake_seen && !l2_crowded;
        l2_yield_q <= !wake_seen && l2_crowded;
      end else if (wake || l2_retire) begin
        l2_waiting_q <= 1'b0;
        l2_yield_q <= 1'b0;
      end else if (l2_wins) begin
        l2_yield_q <= 1'b0;
      end
    end
  end

  assign l2_eligible = l2_candidate && !l2_waiting_q;

  // Arbitration
  logic snoop_request;
  logic snoop_castout;
  logic snoop_foreign;
  logic snoop_holds_victim;
  logic snoop_releases;
  logic snoop_crowds;
  logic snoop_in_set;
  logic snoop_cleared;
  logic t1_crowds;
  logic clean_loss;
  logic l2_lost_q;
  logic head_asks;
  logic clearing;
  logic insisting;
  logic slot_claimed;
  logic snoop_wins;
  logic [1:0] lost_count_q;
  logic [1:0] clear_step_q;
  logic [5:0] seq_q;

  assign snoop_request = snoop_valid && !sweeping && (snoop_kind <= SNP_WRITEBACK);
  assign snoop_castout = (snoop_kind == SNP_CASTOUT_CLEAN) || (snoop_kind == SNP_CASTOUT_DIRTY);
  assign snoop_foreign = snoop_src[7] || (snoop_src[3:0] != own_node);

  // Only an L2 castout, or a castout from another node that this slice may accept, holds a
  // victim way while it is looked up, because no other lookup can take a castout-type entry.
  // No accept is taken while a castout of our own cluster waits in the skid buffer, because an
  // accept entry could hold that castout back while the accepted castout's home does the same.
  assign own_castout_waiting = |castout_waiting_q;
  assign snoop_holds_victim = snoop_castout && ctrl_accept && !own_castout_waiting && snoop_foreign;
  assign snoop_crowds = (snoop_line == l2_line) || (snoop_holds_victim && (snoop_line[5:0] == l2_set));
  assign t1_crowds = t1_lookup_valid && ((t1_lookup_line == l2_line) || (t1_lookup_holds_victim && (t1_lookup_line[5:0] == l2_set)));
  assign clean_loss = !snoop_crowds && !t1_crowds;

  // Clearing by the oldest request after three lost lookups. Our own castout and write-back
  // snoops are never kept out, because the entry that the request waits for may be waiting
  // for exactly that snoop.
  assign snoop_releases = !snoop_foreign && (snoop_castout || (snoop_kind == SNP_WRITEBACK));
  assign snoop_in_set = (snoop_line[5:0] == l2_set);
  assign head_asks = l2_eligible && (issue_q == head_q) && !sweeping;
  assign clearing = head_asks && (lost_count_q == 2'd3) && (clear_step_q != 2'd2);
  assign insisting = (lost_count_q == 2'd3) && (issue_q == head_q);

  assign slot_claimed = insisting ? ((clear_step_q == 2'd2) && !(snoop_request && snoop_releases))
                                  : (!snoop_request || l2_lost_q);
  assign l2_wins = l2_eligible && !sweeping && slot_claimed;
  assign snoop_wins = snoop_request && !l2_wins;
  assign snoop_cleared = clearing && snoop_request && snoop_in_set && !snoop_releases;

  assign token_valid = snoop_valid;
  assign token_nack = sweeping || (snoop_request && l2_wins) || snoop_cleared;
  assign token_zero = !sweeping && (snoop_kind > SNP_WRITEBACK);

  assign lookup_valid = (snoop_wins && !snoop_cleared) || l2_wins;
  assign lookup_snoop = snoop_wins;
  assign lookup_kind = snoop_wins ? snoop_kind : {2'b00, l2_castout};
  assign lookup_holds_victim = snoop_wins ? snoop_holds_victim : l2_castout;
  assign lookup_line = snoop_wins ? snoop_line : l2_line;
  assign lookup_src = snoop_src;
  assign lookup_rtag = l2_rtag;
  assign lookup_l2_state = l2_state;
  assign lookup_seq = seq_q;
  assign l2_set = l2_line[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_q <= '0;
      l2_lost_q <= 1'b0;
    end else begin
      seq_q <= seq_q + 6'(snoop_valid);
      l2_lost_q <= l2_eligible && !l2_wins && !l2_replay && (!l2_yield_q || clean_loss);
    end
  end

  // A younger request that loses a cycle while an older one of its link is in flight starts its
  // count at 1 once it is the oldest, so that its clearing bound counts from its first ask too.
  logic [DEPTH-1:0] lost_behind_q;
  logic behind_loses;
  logic [2:0] next_head;
  logic next_lost;

  assign behind_loses = l2_eligible && !sweeping && !l2_wins && (issue_q != head_q);
  assign next_head = head_q + 3'd1;
  assign next_lost = lost_behind_q[next_head[1:0]] || (behind_loses && (issue_q[1:0] == next_head[1:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_behind_q <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (behind_loses && (issue_q[1:0] == 2'(k))) begin
          lost_behind_q[k] <= 1'b1;
        end else if (l2_write && (tail_q[1:0] == 2'(k))) begin
          lost_behind_q[k] <= 1'b0;
        end
      end
    end
  end

  // Lost lookups of the oldest request: cycles it asked and a snoop took, and failed lookups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count_q <= '0;
      clear_step_q <= '0;
    end else begin
      if (l2_retire) begin
        lost_count_q <= {1'b0, next_lost};
      end else if ((lost_count_q != 2'd3) && ((head_asks && !l2_wins) || l2_replay)) begin
        lost_count_q <= lost_count_q + 2'd1;
      end
      if (head_asks && (lost_count_q == 2'd3)) begin
        clear_step_q <= (clear_step_q == 2'd2) ? 2'd2 : clear_step_q + 2'd1;
      end else begin
        clear_step_q <= '0;
      end
    end
  end

  // Pointers
  always_comb begin
    tail_d = tail_q + 3'(l2_write);
    head_d = head_q + 3'(l2_retire);
    if (l2_replay) begin
      issue_d = head_q;
    end else begin
      issue_d = issue_q + 3'(l2_wins);
    end
    count_d = tail_d - head_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      issue_q <= '0;
      tail_q <= '0;
      castout_waiting_q <= '0;
      l2_ready <= 1'b0;
    end else begin
      head_q <= head_d;
      issue_q <= issue_d;
      tail_q <= tail_d;
      for (int k = 0; k < DEPTH; k++) begin
        if (l2_write && (tail_q[1:0] == 2'(k))) begin
          castout_waiting_q[k] <= (l2_data[L2_KIND_LSB +: 2] == L2_CASTOUT);
        end else if (l2_retire && (head_q[1:0] == 2'(k))) begin
          castout_waiting_q[k] <= 1'b0;
        end
      end
      // A transfer may still be in the pin register, so count one for the current ready
      l2_ready <= !sweeping && ((count_d + 3'(l2_ready)) < 3'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (l2_write) begin
      buffer_line_q[tail_q[1:0]] <= l2_data[33:0];
      buffer_castout_q[tail_q[1:0]] <= (l2_data[L2_KIND_LSB +: 2] == L2_CASTOUT);
      buffer_state_q[tail_q[1:0]] <= l2_data[L2_STATE_LSB +: 3];
      buffer_rtag_q[tail_q[1:0]] <= l2_data[L2_RTAG_LSB +: 3];
    end
  end

endmodule
