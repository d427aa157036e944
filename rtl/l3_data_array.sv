// Data array: eight data SRAMs in two banks and the slice's outgoing packets.
// Packets leave one at a time in the order they were decided. A fill or victim line is read a
// beat a cycle through the bank address register, the SRAM and the bank read register, while
// miss notices and victim notices pass the same pipeline without a read. CO_DATA beats from the
// link are written into the way that their castout entry reserved. A line read gives way to
// castout beats for its bank, at most four of them, and once started it keeps its bank ahead of
// the writes.
module l3_data_array
  import l3_pkg::*;
#(
  parameter int ENTRIES = 12,
  parameter int IW = $clog2(ENTRIES)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] own_node,

  // Packets from the lookup decision
  input  logic packet_l_valid,
  input  logic packet_l_miss,
  input  logic [IW-1:0] packet_l_index,
  input  logic [2:0] packet_l_rtag,
  input  logic [5:0] packet_l_set,
  input  logic [2:0] packet_l_way,
  input  logic [2:0] packet_l_state,

  // Packets from combined responses
  input  logic packet_c_valid,
  input  logic [IW-1:0] packet_c_index,
  output logic miss_room,
  output logic miss_sent,

  // Tracker descriptor of the packet at the head
  output logic [IW-1:0] read_index,
  input  logic [2:0] read_kind,
  input  logic [33:0] read_line,
  input  logic [2:0] read_way,
  input  logic [2:0] read_state,
  input  logic [3:0] read_node,
  input  logic [2:0] read_rtag,
  output logic packet_done,
  output logic [IW-1:0] packet_done_index,
  output logic victim_read_done,
  output logic [5:0] victim_read_set,

  // Castout data
  output logic [5:0] write_set,
  input  logic write_found,
  input  logic write_ready,
  input  logic [2:0] write_way,
  input  logic [IW-1:0] write_index,
  output logic write_done,
  output logic [IW-1:0] write_done_index,
  output logic write_last,

  // Link
  input  logic rx_valid,
  input  logic [BEAT_BITS-1:0] rx_beat,
  output logic rx_ready,
  output logic tx_valid,
  output logic [BEAT_BITS-1:0] tx_beat,
  output logic tx_line_start,
  input  logic tx_ready
);

  localparam logic [2:0] KIND_VICTIM = 3'd6;
  localparam int MISS_LIMIT = 4;
  localparam int QUEUE = ENTRIES + MISS_LIMIT;
  localparam int QW = $clog2(QUEUE);
  localparam int QCW = $clog2(QUEUE + 1);
  localparam int VW = (IW > 3) ? IW : 3;
  localparam int OUT = 3;

  // Packet queue: an entry index, or the request tag of a miss notice. The queue is kept in
  // packed vectors, because as an inferred memory its read would absorb a copy of the head
  // pointer into unnamed registers.
  logic [QUEUE-1:0] queue_miss_q;
  logic [QUEUE-1:0][VW-1:0] queue_value_q;
  logic [QW-1:0] queue_head_q;
  logic [QW-1:0] queue_tail_q;
  logic [QCW-1:0] queue_count_q;
  logic [2:0] miss_count_q;

  function automatic logic [QW-1:0] queue_next(input logic [QW-1:0] pointer);
    queue_next = (pointer == QW'(QUEUE - 1)) ? '0 : pointer + QW'(1);
  endfunction

  logic queue_nonempty;
  logic head_miss;
  logic [VW-1:0] head_value;

  assign queue_nonempty = (queue_count_q != '0);
  assign head_miss = queue_miss_q[queue_head_q];
  assign head_value = queue_value_q[queue_head_q];
  assign read_index = head_value[IW-1:0];
  assign miss_room = (miss_count_q < 3'(MISS_LIMIT));

  // Next packet, from the queue or straight from the lookup when the queue is empty
  logic next_valid;
  logic next_miss;
  logic next_victim;
  logic [5:0] next_set;
  logic [2:0] next_way;
  logic [3:0] next_dest;
  logic [5:0] next_tag;
  logic [IW-1:0] next_index;
  logic [2:0] next_rtag;
  logic [2:0] next_state;

  always_comb begin
    if (queue_nonempty) begin
      next_valid = 1'b1;
      next_miss = head_miss;
      next_victim = !head_miss && (read_kind == KIND_VICTIM);
      next_set = read_line[5:0];
      next_way = read_way;
      next_rtag = head_miss ? head_value[2:0] : read_rtag;
      next_state = read_state;
      next_index = head_value[IW-1:0];
      next_dest = (head_miss || next_victim) ? own_node : read_node;
    end else begin
      next_valid = packet_l_valid;
      next_miss = packet_l_miss;
      next_victim = 1'b0;
      next_set = packet_l_set;
      next_way = packet_l_way;
      next_rtag = packet_l_rtag;
      next_state = packet_l_state;
      next_index = packet_l_index;
      next_dest = own_node;
    end
    if (next_miss) begin
      next_tag = {3'b000, next_rtag};
    end else if (next_victim) begin
      next_tag = next_set;
    end else begin
      next_tag = {next_state, next_rtag};
    end
  end

  // Packet in progress
  localparam logic [1:0] SEND_IDLE = 2'd0;
  localparam logic [1:0] SEND_FILL = 2'd1;
  localparam logic [1:0] SEND_VDATA = 2'd2;

  logic [1:0] send_q;
  logic [1:0] beat_q;
  logic [5:0] current_set_q;
  logic [2:0] current_way_q;
  logic [3:0] current_dest_q;
  logic [5:0] current_tag_q;
  logic [IW-1:0] current_index_q;

  // Beat offered this cycle
  logic want;
  logic header_only;
  logic [5:0] issue_set;
  logic [2:0] issue_way;
  logic [1:0] issue_beat;
  logic [2:0] issue_kind;
  logic [3:0] issue_dest;
  logic [5:0] issue_tag;
  logic [36:0] issue_inline;
  logic issue_done;
  logic [IW-1:0] issue_index;

  always_comb begin
    issue_inline = '0;
    issue_done = 1'b0;
    if (send_q != SEND_IDLE) begin
      want = 1'b1;
      header_only = 1'b0;
      issue_set = current_set_q;
      issue_way = current_way_q;
      issue_beat = beat_q;
      issue_kind = (send_q == SEND_VDATA) ? BEAT_VDATA : BEAT_FILL;
      issue_dest = current_dest_q;
      issue_tag = current_tag_q;
      issue_done = (beat_q == 2'd3);
      issue_index = current_index_q;
    end else begin
      want = next_valid;
      header_only = next_miss || next_victim;
      issue_set = next_set;
      issue_way = next_way;
      issue_beat = 2'd0;
      issue_kind = next_miss ? BEAT_MISS : next_victim ? BEAT_VNOTICE : BEAT_FILL;
      issue_dest = next_dest;
      issue_tag = next_tag;
      issue_index = next_index;
      if (next_victim) begin
        issue_inline = {read_state, read_line};
      end
    end
  end

  // Castout data waiting at the link
  logic [5:0] rx_set;
  logic [1:0] rx_beat_number;
  logic write_drop;
  logic write_wants;

  assign rx_set = rx_beat[HDR_TAG_LSB +: 6];
  assign rx_beat_number = rx_beat[HDR_BEAT_LSB +: 2];
  assign write_set = rx_set;
  assign write_drop = rx_valid && !write_found;
  assign write_wants = rx_valid && write_found && write_ready;

  // Issue rules: room for the beat in the bank read registers, and the bank
  logic stage_a_valid;
  logic stage_b_valid;
  logic [1:0] out_count_q;
  logic pop;
  logic credit_ok;
  logic line_start;
  logic bank_ok;
  logic issue;
  logic start;
  logic [1:0] read_bank;

  assign credit_ok = (3'(stage_a_valid) + 3'(stage_b_valid) + 3'(out_count_q) - 3'(pop)) < 3'(OUT);
  // Castout data must drain from din at a beat a cycle, or ring_rx beats for other slices wait
  // behind it in the spine. A line read therefore starts only when no write for its bank is
  // ready, unless 4 such writes have gone ahead of it, so that gapless castout data cannot hold
  // it off for ever. Once started it holds that bank's writes off for its 4 beats.
  logic [2:0] read_held_q;
  logic read_due;
  logic write_same_bank;
  logic read_blocked;

  assign line_start = (send_q == SEND_IDLE) ? !header_only : ((send_q == SEND_VDATA) && (beat_q == 2'd0));
  assign read_due = read_held_q[2];
  assign write_same_bank = write_wants && (write_way[2] == issue_way[2]);
  assign bank_ok = !(line_start && write_same_bank) || read_due;
  assign read_blocked = want && credit_ok && line_start && write_same_bank && !read_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held_q <= '0;
    end else if (issue && line_start) begin
      read_held_q <= '0;
    end else if (read_blocked) begin
      read_held_q <= read_held_q + 3'd1;
    end
  end

  assign issue = want && credit_ok && bank_ok;
  assign start = issue && (send_q == SEND_IDLE);
  assign read_bank[0] = issue && !header_only && !issue_way[2];
  assign read_bank[1] = issue && !header_only && issue_way[2];

  logic write_grant;

  assign write_grant = write_wants && !read_bank[write_way[2]];
  assign rx_ready = write_drop || write_grant;
  assign write_done = write_grant;
  assign write_done_index = write_index;
  assign write_last = (rx_beat_number == 2'd3);

  assign victim_read_done = issue && (send_q == SEND_VDATA) && (beat_q == 2'd3);
  assign victim_read_set = current_set_q;

  // Scheduler state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_q <= SEND_IDLE;
      beat_q <= '0;
    end else begin
      if (start) begin
        if (next_victim) begin
          send_q <= SEND_VDATA;
          beat_q <= 2'd0;
        end else if (!next_miss) begin
          send_q <= SEND_FILL;
          beat_q <= 2'd1;
        end
      end else if (issue) begin
        beat_q <= beat_q + 2'd1;
        if (beat_q == 2'd3) begin
          send_q <= SEND_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_set_q <= next_set;
      current_way_q <= next_way;
      current_dest_q <= next_dest;
      current_tag_q <= next_tag;
      current_index_q <= next_index;
    end
  end

  // Packet queue update
  logic queue_pop;
  logic queue_push_l;
  logic queue_push_c;
  logic [QW-1:0] tail_after_l;

  assign queue_pop = start && queue_nonempty;
  assign miss_sent = queue_pop && head_miss;
  assign queue_push_l = packet_l_valid && !(start && !queue_nonempty);
  assign queue_push_c = packet_c_valid;
  assign tail_after_l = queue_push_l ? queue_next(queue_tail_q) : queue_tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
      miss_count_q <= '0;
    end else begin
      if (queue_pop) begin
        queue_head_q <= queue_next(queue_head_q);
      end
      queue_tail_q <= queue_push_c ? queue_next(tail_after_l) : tail_after_l;
      queue_count_q <= queue_count_q + QCW'(queue_push_l) + QCW'(queue_push_c) - QCW'(queue_pop);
      miss_count_q <= miss_count_q + 3'(queue_push_l && packet_l_miss) - 3'(queue_pop && head_miss);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push_l) begin
      queue_miss_q[queue_tail_q] <= packet_l_miss;
      queue_value_q[queue_tail_q] <= packet_l_miss ? VW'(packet_l_rtag) : VW'(packet_l_index);
    end
    if (queue_push_c) begin
      queue_miss_q[tail_after_l] <= 1'b0;
      queue_value_q[tail_after_l] <= VW'(packet_c_index);
    end
  end

  // Bank address, enables and write data
  logic [7:0] bank_address_q [2];
  logic [7:0] sram_enable_q;
  logic [7:0] sram_write_q;
  logic [127:0] bank_write_data_q [2];
  logic [127:0] sram_read_data [8];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (read_bank[b]) begin
        bank_address_q[b] <= {issue_set, issue_beat};
      end else if (write_grant && (write_way[2] == 1'(b))) begin
        bank_address_q[b] <= {rx_set, rx_beat_number};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable_q <= '0;
      sram_write_q <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        sram_enable_q[w] <= (issue && !header_only && (issue_way == 3'(w))) || (write_grant && (write_way == 3'(w)));
        sram_write_q[w] <= write_grant && (write_way == 3'(w));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_write_data
    logic gated_clk;
    logic [127:0] data;

    l3_clock_gate u_gate (
      .clk(clk),
      .enable(write_grant && (write_way[2] == 1'(b))),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= rx_beat[127:0];
    end

    assign bank_write_data_q[b] = data;
  end

  for (genvar w = 0; w < 8; w++) begin : g_sram
    l3_sram_data u_sram (
      .clk(clk),
      .en(sram_enable_q[w]),
      .we(sram_write_q[w]),
      .addr(bank_address_q[w / 4]),
      .wdata(bank_write_data_q[w / 4]),
      .rdata(sram_read_data[w])
    );
  end

  // Beat descriptor beside the address (stage a) and beside the SRAM access (stage b)
  logic a_header_only;
  logic a_line_start;
  logic [2:0] a_way;
  logic [14:0] a_header;
  logic [36:0] a_inline;
  logic a_done;
  logic [IW-1:0] a_index;
  logic b_header_only;
  logic b_line_start;
  logic [2:0] b_way;
  logic [14:0] b_header;
  logic [36:0] b_inline;
  logic b_done;
  logic [IW-1:0] b_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else begin
      stage_a_valid <= issue;
      stage_b_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_header_only <= header_only;
    a_line_start <= line_start;
    a_way <= issue_way;
    a_header <= {issue_tag, issue_beat, issue_kind, issue_dest};
    a_inline <= issue_inline;
    a_done <= issue_done;
    a_index <= issue_index;
    b_header_only <= a_header_only;
    b_line_start <= a_line_start;
    b_way <= a_way;
    b_header <= a_header;
    b_inline <= a_inline;
    b_done <= a_done;
    b_index <= a_index;
  end

  // Bank read registers, in order to the link
  logic [127:0] read_beat;
  logic [1:0] out_write_q;
  logic [1:0] out_read_q;
  logic [127:0] out_data_q [OUT];
  logic [14:0] out_header_q [OUT];
  logic [OUT-1:0] out_done_q;
  logic [OUT-1:0] out_line_start_q;
  logic [IW-1:0] out_index_q [OUT];

  assign read_beat = b_header_only ? {91'h0, b_inline} : sram_read_data[b_way];

  for (genvar k = 0; k < OUT; k++) begin : g_out
    logic gated_clk;
    logic [127:0] data;
    logic [14:0] header;
    logic done;
    logic line_start;
    logic [IW-1:0] index;

    l3_clock_gate u_gate (
      .clk(clk),
      .enable(stage_b_valid && (out_write_q == 2'(k))),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= read_beat;
      header <= b_header;
      done <= b_done;
      line_start <= b_line_start;
      index <= b_index;
    end

    assign out_data_q[k] = data;
    assign out_header_q[k] = header;
    assign out_done_q[k] = done;
    assign out_line_start_q[k] = line_start;
    assign out_index_q[k] = index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write_q <= '0;
      out_read_q <= '0;
      out_count_q <= '0;
    end else begin
      if (stage_b_valid) begin
        out_write_q <= (out_write_q == 2'(OUT - 1)) ? 2'd0 : out_write_q + 2'd1;
      end
      if (pop) begin
        out_read_q <= (out_read_q == 2'(OUT - 1)) ? 2'd0 : out_read_q + 2'd1;
      end
      out_count_q <= out_count_q + 2'(stage_b_valid) - 2'(pop);
    end
  end

  // The link adds the header parity, and it takes the first beat of a line only with credits for
  // all four. A line read starts without regard to those credits, because the three bank read
  // registers cover the three stages of a read, so the later beats reach the link one a cycle
  // behind the first once it leaves.
  assign tx_valid = (out_count_q != 2'd0);
  assign tx_beat = {1'b0, out_header_q[out_read_q], out_data_q[out_read_q]};
  assign tx_line_start = out_line_start_q[out_read_q];
  assign pop = tx_valid && tx_ready;
  assign packet_done = pop && out_done_q[out_read_q];
  assign packet_done_index = out_index_q[out_read_q];

  assert property (@(posedge clk) disable iff (!rst_n) !(queue_count_q == QCW'(QUEUE) && (queue_push_l || queue_push_c)));
  assert property (@(posedge clk) disable iff (!rst_n) !(out_count_q == 2'(OUT) && stage_b_valid && !pop));

endmodule
