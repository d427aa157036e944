// L3 quadrant: four slices around the spine. Ring and L2 link pins are
// registered in the south I/O channel by the u_pin_* registers. The registers
// that face each slice sit in its ring station and L2 stage, and a snoop
// reaches the slices in ring order, one cycle apart.
module l3_quadrant
  import l3_pkg::*;
(
  // ring in
  input  logic         ring_snp_valid,
  input  logic [39:6]  ring_snp_addr,
  input  logic [2:0]   ring_snp_kind,
  input  logic [7:0]   ring_snp_src,
  input  logic         ring_cresp_valid,
  input  logic [2:0]   ring_cresp_class,
  input  logic [3:0]   ring_cresp_slice,
  input  logic         ring_rx_valid,
  input  logic [143:0] ring_rx_data,
  output logic         ring_rx_credit,

  // L2 links 0 and 1
  input  logic         l2_0_req_valid,
  output logic         l2_0_req_ready,
  input  logic [63:0]  l2_0_req_data,
  input  logic         l2_1_req_valid,
  output logic         l2_1_req_ready,
  input  logic [63:0]  l2_1_req_data,

  // centre
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         cfg_rst_n,
  input  logic         cfg_clk,
  input  logic         clk_core,
  input  logic         core_rst_n,

  // L2 links 2 and 3
  input  logic         l2_2_req_valid,
  output logic         l2_2_req_ready,
  input  logic [63:0]  l2_2_req_data,
  input  logic         l2_3_req_valid,
  output logic         l2_3_req_ready,
  input  logic [63:0]  l2_3_req_data,

  // ring out
  output logic         ring_presp_valid,
  output logic         ring_presp_ack,
  output logic         ring_presp_nack,
  output logic         ring_presp_supplier,
  output logic [1:0]   ring_presp_slice,
  output logic         ring_tx_valid,
  output logic [143:0] ring_tx_data,
  input  logic         ring_tx_credit
);

  // Resets
  logic rst_n;
  logic core_rst_sync_n;
  logic core_rst_hold_n;
  logic cfg_rst_sync_n;

  l3_reset_sync u_core_reset_sync (
    .clk    (clk_core),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_sync_n)
  );

  // The spine leaves core reset one cycle after the synchronizer. The slices enter reset two
  // cycles after the spine, and the stations must still be in reset when they register what
  // a slice sent just before its reset, however short the reset was.
  always_ff @(posedge clk_core) begin
    core_rst_hold_n <= core_rst_sync_n;
  end

  assign rst_n = core_rst_sync_n && core_rst_hold_n;

  l3_reset_sync u_cfg_reset_sync (
    .clk    (cfg_clk),
    .arst_n (cfg_rst_n),
    .rst_n  (cfg_rst_sync_n)
  );

  // Ring input registers
  logic                 pin_snp_valid;
  logic [39:6]          pin_snp_addr;
  logic [2:0]           pin_snp_kind;
  logic [7:0]           pin_snp_src;
  logic                 pin_cresp_valid;
  logic [2:0]           pin_cresp_class;
  logic [3:0]           pin_cresp_slice;
  logic                 pin_rx_valid;
  logic [BEAT_BITS-1:0] pin_rx_data;
  logic                 pin_tx_credit;

  l3_port_reg #(
    .WIDTH        (46),
    .CONTROL_BITS (1)
  ) u_pin_snp (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     ({ring_snp_src, ring_snp_kind, ring_snp_addr, ring_snp_valid}),
    .q     ({pin_snp_src, pin_snp_kind, pin_snp_addr, pin_snp_valid})
  );

  l3_port_reg #(
    .WIDTH        (8),
    .CONTROL_BITS (1)
  ) u_pin_cresp (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     ({ring_cresp_slice, ring_cresp_class, ring_cresp_valid}),
    .q     ({pin_cresp_slice, pin_cresp_class, pin_cresp_valid})
  );

  l3_port_reg #(
    .WIDTH        (BEAT_BITS + 1),
    .CONTROL_BITS (1)
  ) u_pin_rx (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     ({ring_rx_data, ring_rx_valid}),
    .q     ({pin_rx_data, pin_rx_valid})
  );

  l3_port_reg #(
    .WIDTH        (1),
    .CONTROL_BITS (1)
  ) u_pin_tx_credit (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (ring_tx_credit),
    .q     (pin_tx_credit)
  );

  // Ring output registers
  logic                 switch_rx_credit;
  logic                 switch_tx_valid;
  logic [BEAT_BITS-1:0] switch_tx_data;
  logic                 merged_valid;
  logic                 merged_ack;
  logic                 merged_nack;
  logic                 merged_supplier;
  logic [1:0]           merged_slice;

  l3_port_reg #(
    .WIDTH        (1),
    .CONTROL_BITS (1)
  ) u_pin_rx_credit (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (switch_rx_credit),
    .q     (ring_rx_credit)
  );

  l3_port_reg #(
    .WIDTH        (6),
    .CONTROL_BITS (6)
  ) u_pin_presp (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     ({merged_slice, merged_supplier, merged_nack, merged_ack, merged_valid}),
    .q     ({ring_presp_slice, ring_presp_supplier, ring_presp_nack, ring_presp_ack, ring_presp_valid})
  );

  l3_port_reg #(
    .WIDTH        (BEAT_BITS + 1),
    .CONTROL_BITS (1)
  ) u_pin_tx (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     ({switch_tx_data, switch_tx_valid}),
    .q     ({ring_tx_data, ring_tx_valid})
  );

  // Ring stations, chained in slice order
  logic [4:0]                 snp_valid_chain;
  logic [4:0][39:6]           snp_addr_chain;
  logic [4:0][2:0]            snp_kind_chain;
  logic [4:0][7:0]            snp_src_chain;
  logic [4:0]                 cresp_valid_chain;
  logic [4:0][2:0]            cresp_class_chain;
  logic [4:0][3:0]            cresp_slice_chain;

  assign snp_valid_chain[0] = pin_snp_valid;
  assign snp_addr_chain[0] = pin_snp_addr;
  assign snp_kind_chain[0] = pin_snp_kind;
  assign snp_src_chain[0] = pin_snp_src;
  assign cresp_valid_chain[0] = pin_cresp_valid;
  assign cresp_class_chain[0] = pin_cresp_class;
  assign cresp_slice_chain[0] = pin_cresp_slice;

  // Slice-facing signals, indexed by slice
  logic [3:0]                 slice_presp_valid;
  logic [3:0]                 slice_presp_ack;
  logic [3:0]                 slice_presp_nack;
  logic [3:0]                 slice_presp_supplier;
  logic [3:0]                 presp_valid;
  logic [3:0]                 presp_ack;
  logic [3:0]                 presp_nack;
  logic [3:0]                 presp_supplier;
  logic [3:0]                 bus_valid;
  logic                       bus_write;
  logic [11:2]                bus_addr;
  logic [31:0]                bus_wdata;
  logic [3:0]                 bus_ack;
  logic [3:0][31:0]           bus_rdata;
  logic [3:0]                 slice_reg_valid;
  logic [3:0]                 slice_reg_write;
  logic [3:0][11:2]           slice_reg_addr;
  logic [3:0][31:0]           slice_reg_wdata;
  logic [3:0]                 slice_reg_ack;
  logic [3:0][31:0]           slice_reg_rdata;
  logic [3:0]                 slice_dout_valid;
  logic [3:0][BEAT_BITS-1:0]  slice_dout_data;
  logic [3:0]                 slice_din_credit;
  logic [3:0]                 dout_valid;
  logic [3:0][BEAT_BITS-1:0]  dout_data;
  logic [3:0]                 din_credit;
  logic [3:0]                 din_valid;
  logic [3:0][BEAT_BITS-1:0]  din_data;
  logic [3:0]                 dout_credit;
  logic [3:0]                 slice_rst_n;
  logic [3:0]                 slice_l2_valid;
  logic [3:0][63:0]           slice_l2_data;
  logic [3:0]                 slice_l2_ready;
  logic [3:0][7:0]            slice_scan_out;

  for (genvar k = 0; k < 4; k++) begin : g_station
    l3_ring_station u_station (
      .clk                  (clk_core),
      .rst_n                (rst_n),
      .snp_valid_in         (snp_valid_chain[k]),
      .snp_addr_in          (snp_addr_chain[k]),
      .snp_kind_in          (snp_kind_chain[k]),
      .snp_src_in           (snp_src_chain[k]),
      .cresp_valid_in       (cresp_valid_chain[k]),
      .cresp_class_in       (cresp_class_chain[k]),
      .cresp_slice_in       (cresp_slice_chain[k]),
      .snp_valid            (snp_valid_chain[k+1]),
      .snp_addr             (snp_addr_chain[k+1]),
      .snp_kind             (snp_kind_chain[k+1]),
      .snp_src              (snp_src_chain[k+1]),
      .cresp_valid          (cresp_valid_chain[k+1]),
      .cresp_class          (cresp_class_chain[k+1]),
      .cresp_slice          (cresp_slice_chain[k+1]),
      .slice_presp_valid    (slice_presp_valid[k]),
      .slice_presp_ack      (slice_presp_ack[k]),
      .slice_presp_nack     (slice_presp_nack[k]),
      .slice_presp_supplier (slice_presp_supplier[k]),
      .presp_valid          (presp_valid[k]),
      .presp_ack            (presp_ack[k]),
      .presp_nack           (presp_nack[k]),
      .presp_supplier       (presp_supplier[k]),
      .bus_valid            (bus_valid[k]),
      .bus_write            (bus_write),
      .bus_addr             (bus_addr),
      .bus_wdata            (bus_wdata),
      .bus_ack              (bus_ack[k]),
      .bus_rdata            (bus_rdata[k]),
      .slice_reg_valid      (slice_reg_valid[k]),
      .slice_reg_write      (slice_reg_write[k]),
      .slice_reg_addr       (slice_reg_addr[k]),
      .slice_reg_wdata      (slice_reg_wdata[k]),
      .slice_reg_ack        (slice_reg_ack[k]),
      .slice_reg_rdata      (slice_reg_rdata[k]),
      .slice_dout_valid     (slice_dout_valid[k]),
      .slice_dout_data      (slice_dout_data[k]),
      .slice_din_credit     (slice_din_credit[k]),
      .dout_valid           (dout_valid[k]),
      .dout_data            (dout_data[k]),
      .din_credit           (din_credit[k]),
      .slice_rst_n          (slice_rst_n[k])
    );
  end

  // Partial-response collection
  logic [1:0] quad_id;

  l3_presp_collect u_presp_collect (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .quad            (quad_id),
    .snp_kind        (snp_kind_chain[4]),
    .snp_gateway     (snp_src_chain[4][7]),
    .snp_node        (snp_src_chain[4][3:0]),
    .presp_valid     (presp_valid),
    .presp_ack       (presp_ack),
    .presp_nack      (presp_nack),
    .presp_supplier  (presp_supplier),
    .merged_valid    (merged_valid),
    .merged_ack      (merged_ack),
    .merged_nack     (merged_nack),
    .merged_supplier (merged_supplier),
    .merged_slice    (merged_slice)
  );

  // Data switch
  logic ev_ring_tx_beat;
  logic ev_ring_rx_beat;
  logic ev_dropped_beat;

  l3_data_switch u_switch (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .quad            (quad_id),
    .ring_rx_valid   (pin_rx_valid),
    .ring_rx_data    (pin_rx_data),
    .ring_rx_credit  (switch_rx_credit),
    .ring_tx_valid   (switch_tx_valid),
    .ring_tx_data    (switch_tx_data),
    .ring_tx_credit  (pin_tx_credit),
    .din_valid       (din_valid),
    .din_data        (din_data),
    .din_credit      (din_credit),
    .dout_valid      (dout_valid),
    .dout_data       (dout_data),
    .dout_credit     (dout_credit),
    .ev_ring_tx_beat (ev_ring_tx_beat),
    .ev_ring_rx_beat (ev_ring_rx_beat),
    .ev_dropped_beat (ev_dropped_beat)
  );

  // L2 links
  logic [3:0]       l2_req_valid;
  logic [3:0][63:0] l2_req_data;
  logic [3:0]       l2_req_ready;

  assign l2_req_valid = {l2_3_req_valid, l2_2_req_valid, l2_1_req_valid, l2_0_req_valid};
  assign l2_req_data = {l2_3_req_data, l2_2_req_data, l2_1_req_data, l2_0_req_data};
  assign l2_0_req_ready = l2_req_ready[0];
  assign l2_1_req_ready = l2_req_ready[1];
  assign l2_2_req_ready = l2_req_ready[2];
  assign l2_3_req_ready = l2_req_ready[3];

  for (genvar k = 0; k < 4; k++) begin : g_l2_link
    logic        pin_valid;
    logic [63:0] pin_data;
    logic        stage_ready;

    l3_port_reg #(
      .WIDTH        (65),
      .CONTROL_BITS (1)
    ) u_pin_req (
      .clk   (clk_core),
      .rst_n (rst_n),
      .d     ({l2_req_data[k], l2_req_valid[k]}),
      .q     ({pin_data, pin_valid})
    );

    l3_port_reg #(
      .WIDTH        (1),
      .CONTROL_BITS (1)
    ) u_pin_ready (
      .clk   (clk_core),
      .rst_n (rst_n),
      .d     (stage_ready),
      .q     (l2_req_ready[k])
    );

    l3_l2_stage u_stage (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .pin_valid      (pin_valid),
      .pin_data       (pin_data),
      .ready          (stage_ready),
      .l2_valid       (slice_l2_valid[k]),
      .l2_data        (slice_l2_data[k]),
      .slice_l2_ready (slice_l2_ready[k])
    );
  end

  // Register port
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        answer_valid;
  logic [31:0] answer_rdata;

  l3_reg_bridge u_reg_bridge (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr[15:2]),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk_core),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .answer_valid (answer_valid),
    .answer_rdata (answer_rdata)
  );

  l3_reg_fabric u_reg_fabric (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .answer_valid    (answer_valid),
    .answer_rdata    (answer_rdata),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata),
    .ev_snoop        (pin_snp_valid),
    .ev_ring_tx_beat (ev_ring_tx_beat),
    .ev_ring_rx_beat (ev_ring_rx_beat),
    .ev_dropped_beat (ev_dropped_beat),
    .quad_id         (quad_id)
  );

  // Slices
  l3_slice u_slice0 (
    .snp_valid      (snp_valid_chain[1]),
    .snp_addr       (snp_addr_chain[1]),
    .snp_kind       (snp_kind_chain[1]),
    .snp_src        (snp_src_chain[1]),
    .cresp_valid    (cresp_valid_chain[1]),
    .cresp_class    (cresp_class_chain[1]),
    .cresp_slice    (cresp_slice_chain[1]),
    .din_valid      (din_valid[0]),
    .din_data       (din_data[0]),
    .din_credit     (slice_din_credit[0]),
    .l2_valid       (slice_l2_valid[0]),
    .l2_ready       (slice_l2_ready[0]),
    .l2_data        (slice_l2_data[0]),
    .clk_core       (clk_core),
    .rst_n          (slice_rst_n[0]),
    .slice_index    (2'd0),
    .reg_valid      (slice_reg_valid[0]),
    .reg_write      (slice_reg_write[0]),
    .reg_addr       (slice_reg_addr[0]),
    .reg_wdata      (slice_reg_wdata[0]),
    .reg_ack        (slice_reg_ack[0]),
    .reg_rdata      (slice_reg_rdata[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (slice_scan_out[0]),
    .presp_valid    (slice_presp_valid[0]),
    .presp_ack      (slice_presp_ack[0]),
    .presp_nack     (slice_presp_nack[0]),
    .presp_supplier (slice_presp_supplier[0]),
    .dout_valid     (slice_dout_valid[0]),
    .dout_data      (slice_dout_data[0]),
    .dout_credit    (dout_credit[0])
  );

  l3_slice u_slice1 (
    .snp_valid      (snp_valid_chain[2]),
    .snp_addr       (snp_addr_chain[2]),
    .snp_kind       (snp_kind_chain[2]),
    .snp_src        (snp_src_chain[2]),
    .cresp_valid    (cresp_valid_chain[2]),
    .cresp_class    (cresp_class_chain[2]),
    .cresp_slice    (cresp_slice_chain[2]),
    .din_valid      (din_valid[1]),
    .din_data       (din_data[1]),
    .din_credit     (slice_din_credit[1]),
    .l2_valid       (slice_l2_valid[1]),
    .l2_ready       (slice_l2_ready[1]),
    .l2_data        (slice_l2_data[1]),
    .clk_core       (clk_core),
    .rst_n          (slice_rst_n[1]),
    .slice_index    (2'd1),
    .reg_valid      (slice_reg_valid[1]),
    .reg_write      (slice_reg_write[1]),
    .reg_addr       (slice_reg_addr[1]),
    .reg_wdata      (slice_reg_wdata[1]),
    .reg_ack        (slice_reg_ack[1]),
    .reg_rdata      (slice_reg_rdata[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (slice_scan_out[1]),
    .presp_valid    (slice_presp_valid[1]),
    .presp_ack      (slice_presp_ack[1]),
    .presp_nack     (slice_presp_nack[1]),
    .presp_supplier (slice_presp_supplier[1]),
    .dout_valid     (slice_dout_valid[1]),
    .dout_data      (slice_dout_data[1]),
    .dout_credit    (dout_credit[1])
  );

  l3_slice u_slice2 (
    .snp_valid      (snp_valid_chain[3]),
    .snp_addr       (snp_addr_chain[3]),
    .snp_kind       (snp_kind_chain[3]),
    .snp_src        (snp_src_chain[3]),
    .cresp_valid    (cresp_valid_chain[3]),
    .cresp_class    (cresp_class_chain[3]),
    .cresp_slice    (cresp_slice_chain[3]),
    .din_valid      (din_valid[2]),
    .din_data       (din_data[2]),
    .din_credit     (slice_din_credit[2]),
    .l2_valid       (slice_l2_valid[2]),
    .l2_ready       (slice_l2_ready[2]),
    .l2_data        (slice_l2_data[2]),
    .clk_core       (clk_core),
    .rst_n          (slice_rst_n[2]),
    .slice_index    (2'd2),
    .reg_valid      (slice_reg_valid[2]),
    .reg_write      (slice_reg_write[2]),
    .reg_addr       (slice_reg_addr[2]),
    .reg_wdata      (slice_reg_wdata[2]),
    .reg_ack        (slice_reg_ack[2]),
    .reg_rdata      (slice_reg_rdata[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (slice_scan_out[2]),
    .presp_valid    (slice_presp_valid[2]),
    .presp_ack      (slice_presp_ack[2]),
    .presp_nack     (slice_presp_nack[2]),
    .presp_supplier (slice_presp_supplier[2]),
    .dout_valid     (slice_dout_valid[2]),
    .dout_data      (slice_dout_data[2]),
    .dout_credit    (dout_credit[2])
  );

  l3_slice u_slice3 (
    .snp_valid      (snp_valid_chain[4]),
    .snp_addr       (snp_addr_chain[4]),
    .snp_kind       (snp_kind_chain[4]),
    .snp_src        (snp_src_chain[4]),
    .cresp_valid    (cresp_valid_chain[4]),
    .cresp_class    (cresp_class_chain[4]),
    .cresp_slice    (cresp_slice_chain[4]),
    .din_valid      (din_valid[3]),
    .din_data       (din_data[3]),
    .din_credit     (slice_din_credit[3]),
    .l2_valid       (slice_l2_valid[3]),
    .l2_ready       (slice_l2_ready[3]),
    .l2_data        (slice_l2_data[3]),
    .clk_core       (clk_core),
    .rst_n          (slice_rst_n[3]),
    .slice_index    (2'd3),
    .reg_valid      (slice_reg_valid[3]),
    .reg_write      (slice_reg_write[3]),
    .reg_addr       (slice_reg_addr[3]),
    .reg_wdata      (slice_reg_wdata[3]),
    .reg_ack        (slice_reg_ack[3]),
    .reg_rdata      (slice_reg_rdata[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (slice_scan_out[3]),
    .presp_valid    (slice_presp_valid[3]),
    .presp_ack      (slice_presp_ack[3]),
    .presp_nack     (slice_presp_nack[3]),
    .presp_supplier (slice_presp_supplier[3]),
    .dout_valid     (slice_dout_valid[3]),
    .dout_data      (slice_dout_data[3]),
    .dout_credit    (dout_credit[3])
  );

  // The spine chains (32 to 35) are stitched in layout.
  assign scan_out = {4'b0000, slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};

endmodule
