// Slice data link. Beats from the spine on din are checked as they are
// written into the receive buffer, so the head shows only good CO_DATA beats
// and every other beat is popped at once with its credit returned. Beats from
// the core leave on dout through one register that also inserts the header
// parity. The first beat of a line waits until the spine has buffer entries
// for all four beats of the line, and any other beat for one entry.
module l3_slice_link #(
  // din loop, in edges after the switch loads its din register beside the
  // slice: slice pin register 1, buffer write 2, pop and din_credit
  // register 3, slice output register 4, spine boundary register 5, switch
  // sends again 6. The switch starts a line only with four credits, so the
  // loop and the 3 later beats of a line take nine entries. Eleven leave two
  // spare.
  parameter int RX_DEPTH = 11,
  // Entries of the spine buffer for this slice's dout (SLICE_RX_DEPTH of
  // l3_data_switch, where its loop is counted)
  parameter int TX_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the spine
  input  logic         din_valid,
  input  logic [143:0] din_data,
  output logic         din_credit,

  // to the core
  output logic         rx_valid,
  output logic [143:0] rx_beat,
  input  logic         rx_ready,
  output logic         rx_drop,
  output logic         rx_parity_error,

  // from the core
  input  logic         tx_valid,
  input  logic [143:0] tx_beat,
  input  logic         tx_line_start,
  output logic         tx_ready,

  // to the spine
  output logic         dout_valid,
  output logic [143:0] dout_data,
  input  logic         dout_credit,
  output logic         tx_beats
);

  localparam int TX_COUNT_BITS = $clog2(TX_CREDITS + 1);

  // Receive checks
  logic din_parity_good;
  logic din_is_codata;

  assign din_parity_good = ~^din_data[143:l3_pkg::HDR_DEST_LSB];
  assign din_is_codata = din_data[l3_pkg::HDR_KIND_LSB +: 3] == l3_pkg::BEAT_CO_DATA;

  // Receive buffer. The data and the low header bits stay in the beat buffer,
  // while the check flags, the tag and the beat number sit in a small buffer
  // of their own whose head is a register. The data array decodes the tag and
  // beat number of the head in the same cycle as the tracker search and the
  // entry release, so that decode must not start behind the 8:1 head mux.
  localparam int KEY_LSB = l3_pkg::HDR_BEAT_LSB;
  localparam int KEY_BITS = 10;
  localparam int COUNT_BITS = $clog2(RX_DEPTH + 1);

  logic                  rx_head_valid;
  logic [KEY_LSB-1:0]    rx_head_body;
  logic                  rx_pop;
  logic [KEY_BITS-1:0]   push_key;
  logic [RX_DEPTH-1:0]   key_write_select;
  logic [RX_DEPTH-1:0]   key_read_select;
  logic [RX_DEPTH-1:0]   key_following_select;
  logic [COUNT_BITS-1:0] key_count;
  logic [KEY_BITS-1:0]   key_entry [RX_DEPTH];
  logic [KEY_BITS-1:0]   key_following;
  logic [KEY_BITS-1:0]   head_key;

  l3_beat_fifo #(
    .DEPTH (RX_DEPTH),
    .WIDTH (KEY_LSB)
  ) u_rx_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (din_valid),
    .push_data  (din_data[KEY_LSB-1:0]),
    .pop        (rx_pop),
    .head_valid (rx_head_valid),
    .head_data  (rx_head_body)
  );

  assign push_key = {~din_parity_good, din_parity_good & din_is_codata, din_data[142:KEY_LSB]};
  assign key_following_select = {key_read_select[RX_DEPTH-2:0], key_read_select[RX_DEPTH-1]};

  always_comb begin
    key_following = '0;
    for (int i = 0; i < RX_DEPTH; i++) begin
      key_following = key_following | (key_entry[i] & {KEY_BITS{key_following_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RX_DEPTH; i++) begin
      if (din_valid && key_write_select[i]) begin
        key_entry[i] <= push_key;
      end
    end
  end

  // Head key: the next entry on a pop, the pushed beat when it lands at the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_write_select <= RX_DEPTH'(1);
      key_read_select <= RX_DEPTH'(1);
      key_count <= '0;
      head_key <= '0;
    end else begin
      if (din_valid) begin
        key_write_select <= {key_write_select[RX_DEPTH-2:0], key_write_select[RX_DEPTH-1]};
      end
      if (rx_pop) begin
        key_read_select <= key_following_select;
      end
      key_count <= key_count + COUNT_BITS'(din_valid) - COUNT_BITS'(rx_pop);
      if (rx_pop) begin
        head_key <= (key_count == COUNT_BITS'(1)) ? push_key : key_following;
      end else if (key_count == '0) begin
        head_key <= push_key;
      end
    end
  end

  logic rx_head_good;
  logic rx_head_parity_error;

  assign rx_head_good = head_key[KEY_BITS-2];
  assign rx_head_parity_error = head_key[KEY_BITS-1];
  assign rx_valid = rx_head_valid & rx_head_good;
  assign rx_beat = {1'b0, head_key[KEY_BITS-3:0], rx_head_body};
  assign rx_pop = rx_head_valid & (~rx_head_good | rx_ready);

  // Credit and error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      din_credit <= 1'b0;
      rx_drop <= 1'b0;
      rx_parity_error <= 1'b0;
    end else begin
      din_credit <= rx_pop;
      rx_drop <= rx_head_valid & ~rx_head_good & ~rx_head_parity_error;
      rx_parity_error <= rx_head_valid & rx_head_parity_error;
    end
  end

  // Transmit credits
  logic [TX_COUNT_BITS-1:0] tx_credit_count;
  logic                     tx_beat_credit;
  logic                     tx_line_credit;
  logic                     tx_send;

  assign tx_beat_credit = (tx_credit_count != '0) | dout_credit;
  assign tx_line_credit = (tx_credit_count >= TX_COUNT_BITS'(4)) | ((tx_credit_count == TX_COUNT_BITS'(3)) & dout_credit);
  assign tx_ready = tx_line_start ? tx_line_credit : tx_beat_credit;
  assign tx_send = tx_valid & tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_credit_count <= TX_COUNT_BITS'(TX_CREDITS);
    end else begin
      tx_credit_count <= tx_credit_count + TX_COUNT_BITS'(dout_credit) - TX_COUNT_BITS'(tx_send);
    end
  end

  // dout register with header parity
  logic [2:0] tx_kind;
  logic       dout_clk;

  assign tx_kind = tx_beat[l3_pkg::HDR_KIND_LSB +: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      tx_beats <= 1'b0;
    end else begin
      dout_valid <= tx_send;
      tx_beats <= tx_send & (tx_kind == l3_pkg::BEAT_FILL || tx_kind == l3_pkg::BEAT_VDATA);
    end
  end

  l3_clock_gate u_dout_gate (
    .clk       (clk),
    .enable    (tx_send),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  // The core leaves bit 143 at zero, and the parity replaces it
  always_ff @(posedge dout_clk) begin
    dout_data <= {^tx_beat[142:l3_pkg::HDR_DEST_LSB], tx_beat[142:0]};
  end

endmodule
