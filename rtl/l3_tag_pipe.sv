// Tag pipeline: four tag SRAMs, the pending-write queue and the 8-way compare.
// Cycle 1 addresses the SRAMs, compares the set with the pending writes and the line with the
// lookups in T1 and T2. Cycle 2 compares the SRAM data and the registered pending data in
// parallel and picks per way with a late select from a flop, then registers hit, state and
// victim in T2. After reset the write port sweeps all 64 sets to state I before any lookup.
module l3_tag_pipe
  import l3_pkg::*;
#(
  parameter int IW = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Lookup in cycle 1
  input  logic lookup_valid,
  input  logic lookup_snoop,
  input  logic [2:0] lookup_kind,
  input  logic lookup_holds_victim,
  input  logic [33:0] lookup_line,
  input  logic [7:0] lookup_src,
  input  logic [2:0] lookup_rtag,
  input  logic [2:0] lookup_l2_state,
  input  logic [5:0] lookup_seq,
  input  logic [5:0] snoop_set,
  input  logic [5:0] l2_set,
  input  logic token_valid,
  input  logic token_nack,
  input  logic token_zero,

  // Tracker search in cycle 1
  input  logic tracker_line_hit,
  input  logic tracker_castout_hit,
  input  logic [IW-1:0] tracker_castout_index,
  input  logic tracker_victim_hit,
  input  logic [IW-1:0] tracker_victim_index,
  input  logic [7:0] tracker_set_ways,
  input  logic tracker_castout_in_set,

  // Replay of an L2 request in cycle 3 kills the younger L2 lookups
  input  logic kill,

  // Tag rewrites: lookup decision (a) and combined response (b)
  input  logic write_a_valid,
  input  logic [5:0] write_a_set,
  input  logic [2:0] write_a_way,
  input  logic [31:0] write_a_data,
  input  logic write_b_valid,
  input  logic [5:0] write_b_set,
  input  logic [2:0] write_b_way,
  input  logic [31:0] write_b_data,
  output logic write_room,
  output logic write_done,

  // Victim choice in cycle 2
  output logic [7:0] way_valid,
  output logic [7:0] way_reserved,
  input  logic [7:0] plru_way,
  input  logic [7:0] victim_way,
  input  logic [2:0] victim_index,
  input  logic victim_found,

  // T2 register
  output logic t2_valid,
  output logic t2_snoop,
  output logic [2:0] t2_kind,
  output logic [33:0] t2_line,
  output logic [7:0] t2_src,
  output logic [2:0] t2_rtag,
  output logic [2:0] t2_l2_state,
  output logic [5:0] t2_seq,
  output logic t2_token_valid,
  output logic t2_token_nack,
  output logic t2_token_zero,
  output logic t2_tracker_hit,
  output logic t2_pipe_hit,
  output logic t2_set_ahead,
  output logic t2_set_next,
  output logic t2_reserved_hit,
  output logic t2_entry_way_hit,
  output logic t2_holds_victim,
  output logic t2_castout_hit,
  output logic [IW-1:0] t2_castout_index,
  output logic t2_victim_hit,
  output logic [IW-1:0] t2_victim_index,
  output logic t2_castout_in_set,
  output logic t2_hit,
  output logic [2:0] t2_hit_way,
  output logic [2:0] t2_hit_state,
  output logic t2_victim_found,
  output logic [2:0] t2_victim_way,
  output logic t2_victim_valid,
  output logic [27:0] t2_victim_tag,
  output logic [2:0] t2_victim_state,
  output logic [7:0] t2_ahead_free,
  output logic t2_parity_error,

  // Lookup in T1, for the ingress
  output logic t1_lookup_valid,
  output logic [33:0] t1_lookup_line,
  output logic t1_lookup_holds_victim,

  // Sweep after reset
  output logic sweeping,
  output logic [5:0] sweep_set
);

  localparam int QUEUE = 3;

  // Sweep
  logic [5:0] sweep_count_q;
  logic sweep_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count_q <= '0;
      sweep_done_q <= 1'b0;
    end else if (!sweep_done_q) begin
      sweep_count_q <= sweep_count_q + 6'd1;
      sweep_done_q <= (sweep_count_q == 6'd63);
    end
  end

  assign sweeping = !sweep_done_q;
  assign sweep_set = sweep_count_q;

  // Pending-write queue, oldest at 0
  logic [QUEUE-1:0] queue_valid_q;
  logic [5:0] queue_set_q [QUEUE];
  logic [2:0] queue_way_q [QUEUE];
  logic [31:0] queue_data_q [QUEUE];
  logic [QUEUE-1:0] queue_valid_d;
  logic [5:0] queue_set_d [QUEUE];
  logic [2:0] queue_way_d [QUEUE];
  logic [31:0] queue_data_d [QUEUE];
  logic [1:0] queue_count;
  logic [1:0] queue_kept;
  logic dequeue;

  always_comb begin
    queue_count = '0;
    for (int k = 0; k < QUEUE; k++) begin
      queue_count = queue_count + 2'(queue_valid_q[k]);
    end
  end

  // Lookup writes wait for room, so a combined-response write always fits
  assign write_room = (queue_count < 2'(QUEUE));
  assign dequeue = queue_valid_q[0] && sweep_done_q;
  assign write_done = dequeue;
  assign queue_kept = queue_count - 2'(dequeue);

  always_comb begin
    for (int k = 0; k < QUEUE; k++) begin
      queue_valid_d[k] = 1'b0;
      queue_set_d[k] = queue_set_q[k];
      queue_way_d[k] = queue_way_q[k];
      queue_data_d[k] = queue_data_q[k];
      if (2'(k) < queue_kept) begin
        if (dequeue && (k + 1 < QUEUE)) begin
          queue_valid_d[k] = queue_valid_q[k + 1];
          queue_set_d[k] = queue_set_q[k + 1];
          queue_way_d[k] = queue_way_q[k + 1];
          queue_data_d[k] = queue_data_q[k + 1];
        end else begin
          queue_valid_d[k] = queue_valid_q[k];
        end
      end else if (write_a_valid && (2'(k) == queue_kept)) begin
        queue_valid_d[k] = 1'b1;
        queue_set_d[k] = write_a_set;
        queue_way_d[k] = write_a_way;
        queue_data_d[k] = write_a_data;
      end else if (write_b_valid && (2'(k) == queue_kept + 2'(write_a_valid))) begin
        queue_valid_d[k] = 1'b1;
        queue_set_d[k] = write_b_set;
        queue_way_d[k] = write_b_way;
        queue_data_d[k] = write_b_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= queue_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE; k++) begin
      queue_set_q[k] <= queue_set_d[k];
      queue_way_q[k] <= queue_way_d[k];
      queue_data_q[k] <= queue_data_d[k];
    end
  end

  // Tag SRAMs, SRAM k holds ways 2k and 2k+1
  logic [63:0] sram_rd_data [4];
  logic [3:0] sram_wr_en;
  logic [5:0] sram_wr_addr;
  logic [63:0] sram_wr_data;
  logic [63:0] sram_wr_mask;

  always_comb begin
    if (!sweep_done_q) begin
      sram_wr_en = 4'b1111;
      sram_wr_addr = sweep_count_q;
      sram_wr_data = '0;
      sram_wr_mask = '1;
    end else begin
      sram_wr_en = '0;
      sram_wr_en[queue_way_q[0][2:1]] = queue_valid_q[0];
      sram_wr_addr = queue_set_q[0];
      sram_wr_data = {queue_data_q[0], queue_data_q[0]};
      sram_wr_mask = queue_way_q[0][0] ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_sram
    l3_sram_tag u_sram (
      .clk(clk),
      .rd_en(lookup_valid),
      .rd_addr(lookup_line[5:0]),
      .rd_data(sram_rd_data[k]),
      .wr_en(sram_wr_en[k]),
      .wr_addr(sram_wr_addr),
      .wr_data(sram_wr_data),
      .wr_mask(sram_wr_mask)
    );
  end

  // Cycle 1: pending writes to this set, newest wins. Both candidates of the lookup slot
  // compare their set before arbitration has chosen between them.
  logic [QUEUE-1:0] queue_snoop_set;
  logic [QUEUE-1:0] queue_l2_set;
  logic [QUEUE-1:0] queue_lookup_set;
  logic [7:0] bypass_select;
  logic [31:0] bypass_data [8];

  always_comb begin
    for (int k = 0; k < QUEUE; k++) begin
      queue_snoop_set[k] = queue_valid_q[k] && (queue_set_q[k] == snoop_set);
      queue_l2_set[k] = queue_valid_q[k] && (queue_set_q[k] == l2_set);
    end
  end

  assign queue_lookup_set = lookup_snoop ? queue_snoop_set : queue_l2_set;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      bypass_select[w] = 1'b0;
      bypass_data[w] = '0;
      for (int k = 0; k < QUEUE; k++) begin
        if (queue_lookup_set[k] && (queue_way_q[k] == 3'(w))) begin
          bypass_select[w] = 1'b1;
          bypass_data[w] = queue_data_q[k];
        end
      end
    end
  end

  // Cycle 1: lookups in T1 and T2 and what they will reserve
  logic t1_valid;
  logic t1_snoop;
  logic [2:0] t1_kind;
  logic [33:0] t1_line;
  logic t1_holds_victim;
  logic [7:0] t2_hit_onehot;
  logic [7:0] t2_victim_onehot;
  logic [7:0] t2_entry_ways;
  logic [7:0] t2_ways;
  logic same_set_t1;
  logic same_set_t2;
  logic pipe_line_hit;
  assign t2_ways = t2_valid ? (t2_hit_onehot | (t2_holds_victim ? t2_victim_onehot : 8'h00)) : 8'h00;
  assign same_set_t1 = t1_valid && (t1_line[5:0] == lookup_line[5:0]);
  assign same_set_t2 = t2_valid && (t2_line[5:0] == lookup_line[5:0]);
  assign pipe_line_hit = (t1_valid && (t1_line == lookup_line)) || (t2_valid && (t2_line == lookup_line));

  assign t1_lookup_valid = t1_valid;
  assign t1_lookup_line = t1_line;
  assign t1_lookup_holds_victim = t1_holds_victim;

  // T1 register
  logic t1_token_valid;
  logic t1_token_nack;
  logic t1_token_zero;
  logic [7:0] t1_src;
  logic [2:0] t1_rtag;
  logic [2:0] t1_l2_state;
  logic [5:0] t1_seq;
  logic t1_tracker_hit;
  logic t1_pipe_hit;
  logic t1_set_ahead;
  logic t1_castout_hit;
  logic [IW-1:0] t1_castout_index;
  logic t1_victim_hit;
  logic [IW-1:0] t1_victim_index;
  logic t1_castout_in_set;
  logic [7:0] t1_entry_ways;
  logic [7:0] t1_reserved;
  logic t1_follows_same_set;
  logic [7:0] t1_bypass_select;
  logic [31:0] t1_bypass_data [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_token_valid <= 1'b0;
    end else begin
      t1_valid <= lookup_valid && !(kill && !lookup_snoop);
      t1_token_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    t1_snoop <= lookup_snoop;
    t1_kind <= lookup_kind;
    t1_line <= lookup_line;
    t1_src <= lookup_src;
    t1_rtag <= lookup_rtag;
    t1_l2_state <= lookup_l2_state;
    t1_seq <= lookup_seq;
    t1_holds_victim <= lookup_holds_victim;
    t1_token_nack <= token_nack;
    t1_token_zero <= token_zero;
    t1_tracker_hit <= tracker_line_hit;
    t1_pipe_hit <= pipe_line_hit;
    t1_set_ahead <= same_set_t2;
    t1_castout_hit <= tracker_castout_hit;
    t1_castout_index <= tracker_castout_index;
    t1_victim_hit <= tracker_victim_hit;
    t1_victim_index <= tracker_victim_index;
    t1_castout_in_set <= tracker_castout_in_set;
    t1_entry_ways <= tracker_set_ways;
    t1_reserved <= tracker_set_ways | (same_set_t2 ? t2_ways : 8'h00);
    t1_follows_same_set <= same_set_t1;
    t1_bypass_select <= bypass_select;
  end

  logic bypass_gated_clk;
  logic bypass_load;

  assign bypass_load = lookup_valid && (|bypass_select);

  l3_clock_gate u_bypass_gate (
    .clk(clk),
    .enable(bypass_load),
    .scan_en(scan_en),
    .gated_clk(bypass_gated_clk)
  );

  always_ff @(posedge bypass_gated_clk) begin
    for (int w = 0; w < 8; w++) begin
      t1_bypass_data[w] <= bypass_data[w];
    end
  end

  // Cycle 2: compare SRAM and pending data per way, then the late select
  logic [27:0] entry_tag [8];
  logic [2:0] entry_state [8];
  logic [7:0] way_hit;
  logic [7:0] way_error;
  logic [7:0] hit_onehot;
  logic [2:0] hit_way;
  logic [2:0] hit_state;
  logic [27:0] plru_tag;
  logic [2:0] plru_state;

  function automatic logic entry_valid(input logic [31:0] entry);
    logic [2:0] state;
    state = entry[30:28];
    entry_valid = (state != STATE_I) && (state <= STATE_M) && !(^entry);
  endfunction

  function automatic logic entry_error(input logic [31:0] entry);
    logic [2:0] state;
    state = entry[30:28];
    entry_error = (state != STATE_I) && ((state > STATE_M) || (^entry));
  endfunction

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [31:0] sram_entry;
      logic sram_hit;
      logic pend_hit;
      sram_entry = sram_rd_data[w / 2][(w % 2) * 32 +: 32];
      sram_hit = entry_valid(sram_entry) && (sram_entry[27:0] == t1_line[33:6]);
      pend_hit = entry_valid(t1_bypass_data[w]) && (t1_bypass_data[w][27:0] == t1_line[33:6]);
      if (t1_bypass_select[w]) begin
        way_hit[w] = pend_hit;
        way_valid[w] = entry_valid(t1_bypass_data[w]);
        way_error[w] = entry_error(t1_bypass_data[w]);
        entry_tag[w] = t1_bypass_data[w][27:0];
        entry_state[w] = t1_bypass_data[w][30:28];
      end else begin
        way_hit[w] = sram_hit;
        way_valid[w] = entry_valid(sram_entry);
        way_error[w] = entry_error(sram_entry);
        entry_tag[w] = sram_entry[27:0];
        entry_state[w] = sram_entry[30:28];
      end
    end
  end

  always_comb begin
    hit_onehot = '0;
    hit_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_onehot = '0;
        hit_onehot[w] = 1'b1;
        hit_way = 3'(w);
      end
    end
  end

  always_comb begin
    hit_state = '0;
    plru_tag = '0;
    plru_state = '0;
    for (int w = 0; w < 8; w++) begin
      hit_state = hit_state | (hit_onehot[w] ? entry_state[w] : 3'b000);
      plru_tag = plru_tag | (plru_way[w] ? entry_tag[w] : 28'h0);
      plru_state = plru_state | (plru_way[w] ? entry_state[w] : 3'b000);
    end
  end

  // Hit in a way that an entry holds, taken from the T2 register to stay off the compare path
  assign t2_entry_way_hit = |(t2_hit_onehot & t2_entry_ways);

  // Ways held by entries and by the lookup one slot ahead
  assign way_reserved = t1_reserved | ((t1_follows_same_set && t2_valid) ? t2_ways : 8'h00);

  // The victim holds a line exactly when no free way is empty, because the tree walk picks a
  // free way. Taking that from the empty ways keeps the victim choice off this path.
  logic victim_empty;

  assign victim_empty = |(~way_valid & ~way_reserved);

  // T2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_token_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid && !(kill && !t1_snoop);
      t2_token_valid <= t1_token_valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_snoop <= t1_snoop;
    t2_kind <= t1_kind;
    t2_line <= t1_line;
    t2_src <= t1_src;
    t2_rtag <= t1_rtag;
    t2_l2_state <= t1_l2_state;
    t2_seq <= t1_seq;
    t2_holds_victim <= t1_holds_victim;
    t2_token_nack <= t1_token_nack;
    t2_token_zero <= t1_token_zero;
    t2_tracker_hit <= t1_tracker_hit;
    t2_pipe_hit <= t1_pipe_hit;
    t2_set_ahead <= t1_set_ahead;
    t2_set_next <= t1_follows_same_set;
    t2_reserved_hit <= |(hit_onehot & way_reserved);
    t2_entry_ways <= t1_entry_ways;
    t2_castout_hit <= t1_castout_hit;
    t2_castout_index <= t1_castout_index;
    t2_victim_hit <= t1_victim_hit;
    t2_victim_index <= t1_victim_index;
    t2_castout_in_set <= t1_castout_in_set;
    t2_ahead_free <= ~way_valid & way_reserved & ~t1_entry_ways;
    t2_hit <= |way_hit;
    t2_hit_onehot <= hit_onehot;
    t2_hit_way <= hit_way;
    t2_hit_state <= hit_state;
    t2_victim_found <= victim_found;
    t2_victim_onehot <= victim_way;
    t2_victim_way <= victim_index;
    t2_victim_valid <= victim_found && !victim_empty;
    t2_victim_tag <= plru_tag;
    t2_victim_state <= plru_state;
    t2_parity_error <= |way_error;
  end

endmodule
