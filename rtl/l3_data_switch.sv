// Spine data switch. Ring beats are buffered and sent to the slice named by
// their destination node, and beats for another quadrant or of a reserved
// kind are dropped. Slice beats are buffered per slice and merged onto
// ring_tx by a round robin that moves on only at packet ends, so a 4-beat
// packet is never interleaved with another. Every link runs on credits, and
// each buffer covers its credit loop so that one beat a cycle flows.
//
// Every output starts a line only with credits for all four beats and then
// passes the later beats on as they arrive. They arrive one a cycle, from a
// slice or from the ring neighbour, so the line leaves without a gap.
module l3_data_switch #(
  // ring_rx loop, counted in edges after the neighbour sends: I/O register 1,
  // buffer write 2, pop and credit register 3, I/O register 4, neighbour
  // credit register 5, neighbour sends again 6. Eleven entries leave two
  // cycles for the neighbour's wires.
  parameter int RING_RX_DEPTH = 11,
  // ring_tx loop: output register 0, I/O register 1, neighbour input
  // register 2, its pop and credit 3, I/O register 4, send again 5. The
  // specification sets 16 to leave room for a slower neighbour.
  parameter int RING_TX_CREDITS = 16,
  // dout loop, in edges after the link sends: spine boundary register 1,
  // buffer write 2, pop and dout_credit register 3 (beside the slice), slice
  // pin register 4, link sends again 5. Eight entries cover the loop and the
  // 3 later beats of a line. Must equal TX_CREDITS of l3_slice_link.
  parameter int SLICE_RX_DEPTH = 8,
  // din loop, 6 edges as counted at RX_DEPTH of l3_slice_link, which this
  // must equal
  parameter int SLICE_TX_CREDITS = 11
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          quad,

  // ring side
  input  logic                ring_rx_valid,
  input  logic [143:0]        ring_rx_data,
  output logic                ring_rx_credit,
  output logic                ring_tx_valid,
  output logic [143:0]        ring_tx_data,
  input  logic                ring_tx_credit,

  // slice side
  output logic [3:0]          din_valid,
  output logic [3:0][143:0]   din_data,
  input  logic [3:0]          din_credit,
  input  logic [3:0]          dout_valid,
  input  logic [3:0][143:0]   dout_data,
  output logic [3:0]          dout_credit,

  // counter events
  output logic                ev_ring_tx_beat,
  output logic                ev_ring_rx_beat,
  output logic                ev_dropped_beat
);

  localparam int RING_TX_COUNT_BITS = $clog2(RING_TX_CREDITS + 1);
  localparam int SLICE_TX_COUNT_BITS = $clog2(SLICE_TX_CREDITS + 1);

  // Ring route and line start, decided on entry
  logic [3:0] ring_rx_dest;
  logic [2:0] ring_rx_kind;
  logic       ring_rx_drop;
  logic       ring_rx_line_start;

  assign ring_rx_dest = ring_rx_data[l3_pkg::HDR_DEST_LSB +: 4];
  assign ring_rx_kind = ring_rx_data[l3_pkg::HDR_KIND_LSB +: 3];
  assign ring_rx_drop = (ring_rx_dest[3:2] != quad) | (ring_rx_kind > l3_pkg::BEAT_VDATA);
  assign ring_rx_line_start = (ring_rx_data[l3_pkg::HDR_BEAT_LSB +: 2] == 2'd0) &
                              (ring_rx_kind == l3_pkg::BEAT_FILL || ring_rx_kind == l3_pkg::BEAT_CO_DATA ||
                               ring_rx_kind == l3_pkg::BEAT_VDATA);

  // Ring receive buffer
  logic         ring_head_valid;
  logic [147:0] ring_head;
  logic [143:0] ring_head_beat;
  logic [1:0]   ring_head_slice;
  logic         ring_head_drop;
  logic         ring_head_line_start;
  logic [3:0]   din_send;
  logic         ring_pop;

  l3_beat_fifo #(
    .DEPTH (RING_RX_DEPTH),
    .WIDTH (148)
  ) u_ring_rx_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (ring_rx_valid),
    .push_data  ({ring_rx_line_start, ring_rx_drop, ring_rx_dest[1:0], ring_rx_data}),
    .pop        (ring_pop),
    .head_valid (ring_head_valid),
    .head_data  (ring_head)
  );

  assign ring_head_beat = ring_head[143:0];
  assign ring_head_slice = ring_head[145:144];
  assign ring_head_drop = ring_head[146];
  assign ring_head_line_start = ring_head[147];
  assign ring_pop = ring_head_valid & (ring_head_drop | (din_send != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rx_credit <= 1'b0;
      ev_ring_rx_beat <= 1'b0;
      ev_dropped_beat <= 1'b0;
    end else begin
      ring_rx_credit <= ring_pop;
      ev_ring_rx_beat <= ring_rx_valid;
      ev_dropped_beat <= ring_head_valid & ring_head_drop;
    end
  end

  // din ports, each register group placed beside its slice
  for (genvar k = 0; k < 4; k++) begin : g_din_port
    logic [SLICE_TX_COUNT_BITS-1:0] credit_count;
    logic                           beat_credit;
    logic                           line_credit;
    logic                           credit_ok;
    logic                           data_clk;
    logic [143:0]                   data_register;

    assign beat_credit = (credit_count != '0) | din_credit[k];
    assign line_credit = (credit_count >= SLICE_TX_COUNT_BITS'(4)) | ((credit_count == SLICE_TX_COUNT_BITS'(3)) & din_credit[k]);
    assign credit_ok = ring_head_line_start ? line_credit : beat_credit;
    assign din_send[k] = ring_head_valid & ~ring_head_drop & (ring_head_slice == 2'(k)) & credit_ok;

    always_ff @(posedge clk) begin : din_credit_counter
      if (!rst_n) begin
        credit_count <= SLICE_TX_COUNT_BITS'(SLICE_TX_CREDITS);
      end else begin
        credit_count <= credit_count + SLICE_TX_COUNT_BITS'(din_credit[k]) - SLICE_TX_COUNT_BITS'(din_send[k]);
      end
    end

    always_ff @(posedge clk) begin : din_valid_register
      if (!rst_n) begin
        din_valid[k] <= 1'b0;
      end else begin
        din_valid[k] <= din_send[k];
      end
    end

    l3_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (din_send[k]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin : din_data_register
      data_register <= ring_head_beat;
    end

    assign din_data[k] = data_register;
  end

  // Slice receive buffers. A beat is marked single (MISS, VNOTICE) on entry.
  logic [3:0]         slice_head_valid;
  logic [3:0][144:0]  slice_head;
  logic [3:0]         slice_pop;

  for (genvar k = 0; k < 4; k++) begin : g_dout_port
    logic [2:0] kind;
    logic       single;

    assign kind = dout_data[k][l3_pkg::HDR_KIND_LSB +: 3];
    assign single = (kind == l3_pkg::BEAT_MISS) | (kind == l3_pkg::BEAT_VNOTICE);

    l3_beat_fifo #(
      .DEPTH (SLICE_RX_DEPTH),
      .WIDTH (145)
    ) u_dout_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (dout_valid[k]),
      .push_data  ({single, dout_data[k]}),
      .pop        (slice_pop[k]),
      .head_valid (slice_head_valid[k]),
      .head_data  (slice_head[k])
    );

    always_ff @(posedge clk) begin : dout_credit_register
      if (!rst_n) begin
        dout_credit[k] <= 1'b0;
      end else begin
        dout_credit[k] <= slice_pop[k];
      end
    end
  end

  // Packet arbitration. grant_select is the slice of the open packet, or of
  // the last packet when none is open, and the round robin starts after it.
  // Selects are one-hot so that the 144-bit multiplexer sees them directly.
  logic         packet_open;
  logic [1:0]   packet_beat;
  logic [3:0]   grant_select;
  logic [3:0]   rr_select;
  logic [3:0]   candidate_select;
  logic [144:0] candidate_head;
  logic         candidate_single;

  // Round robin, nearest slice after the last grant first
  always_comb begin
    rr_select = '0;
    for (int last = 0; last < 4; last++) begin
      if (grant_select[last]) begin
        for (int offset = 4; offset >= 1; offset--) begin
          if (slice_head_valid[(last + offset) % 4]) begin
            rr_select = 4'b0001 << ((last + offset) % 4);
          end
        end
      end
    end
  end

  assign candidate_select = packet_open ? grant_select : rr_select;

  // ring_tx credits. The pops are formed per slice so that the buffer
  // pointers do not wait for the OR of all four or for the candidate mux.
  logic [RING_TX_COUNT_BITS-1:0] ring_tx_credit_count;
  logic                          ring_tx_beat_credit;
  logic                          ring_tx_line_credit;
  logic [3:0]                    slice_credit_ok;
  logic                          ring_tx_send;

  assign ring_tx_beat_credit = (ring_tx_credit_count != '0) | ring_tx_credit;
  assign ring_tx_line_credit = (ring_tx_credit_count >= RING_TX_COUNT_BITS'(4)) |
                               ((ring_tx_credit_count == RING_TX_COUNT_BITS'(3)) & ring_tx_credit);

  // Line start: no packet open and a head that is not single
  for (genvar k = 0; k < 4; k++) begin : g_slice_credit
    assign slice_credit_ok[k] = (packet_open | slice_head[k][144]) ? ring_tx_beat_credit : ring_tx_line_credit;
  end

  assign slice_pop = candidate_select & slice_head_valid & slice_credit_ok;
  assign ring_tx_send = slice_pop != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tx_credit_count <= RING_TX_COUNT_BITS'(RING_TX_CREDITS);
    end else begin
      ring_tx_credit_count <= ring_tx_credit_count + RING_TX_COUNT_BITS'(ring_tx_credit) - RING_TX_COUNT_BITS'(ring_tx_send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_beat <= '0;
      grant_select <= 4'b0001;
    end else if (ring_tx_send) begin
      if (packet_open) begin
        packet_beat <= packet_beat + 1'b1;
        packet_open <= packet_beat != 2'd3;
      end else begin
        grant_select <= candidate_select;
        packet_beat <= 2'd1;
        packet_open <= ~candidate_single;
      end
    end
  end

  // ring_tx multiplexer and register, placed at the ring output
  logic [2:0] ring_tx_kind;
  logic       ring_tx_clk;

  always_comb begin : ring_tx_mux
    candidate_head = '0;
    for (int k = 0; k < 4; k++) begin
      candidate_head = candidate_head | (slice_head[k] & {145{candidate_select[k]}});
    end
  end

  assign candidate_single = candidate_head[144];
  assign ring_tx_kind = candidate_head[l3_pkg::HDR_KIND_LSB +: 3];

  always_ff @(posedge clk) begin : ring_tx_valid_register
    if (!rst_n) begin
      ring_tx_valid <= 1'b0;
      ev_ring_tx_beat <= 1'b0;
    end else begin
      ring_tx_valid <= ring_tx_send;
      ev_ring_tx_beat <= ring_tx_send & (ring_tx_kind == l3_pkg::BEAT_FILL || ring_tx_kind == l3_pkg::BEAT_CO_DATA || ring_tx_kind == l3_pkg::BEAT_VDATA);
    end
  end

  l3_clock_gate u_ring_tx_gate (
    .clk       (clk),
    .enable    (ring_tx_send),
    .scan_en   (scan_en),
    .gated_clk (ring_tx_clk)
  );

  always_ff @(posedge ring_tx_clk) begin : ring_tx_data_register
    ring_tx_data <= candidate_head[143:0];
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(packet_open && !ring_tx_send));

endmodule
