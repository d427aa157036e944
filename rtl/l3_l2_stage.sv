// L2 link stage between the port registers and one slice. Both sides use
// valid/ready in one cycle. ready leaves through the port register, so two
// more requests can arrive after it falls, and it is raised only while the
// buffer can take every request that the pin may still accept. The output
// register beside the slice holds a request until the slice takes it, and an
// empty buffer is bypassed.
module l3_l2_stage #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // port registers
  input  logic        pin_valid,
  input  logic [63:0] pin_data,
  output logic        ready,

  // slice side
  output logic        l2_valid,
  output logic [63:0] l2_data,
  input  logic        slice_l2_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SUM_BITS = COUNT_BITS + 2;

  // The pin's ready, one cycle after ready, held here inverted. The port
  // register holds the same value and must drive the pin alone. Synthesis
  // merges an equal copy into it, and its output then runs across the spine
  // to this logic and back to the pin.
  logic pin_refused;
  logic pin_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_refused <= 1'b1;
    end else begin
      pin_refused <= !ready;
    end
  end

  assign pin_ready = !pin_refused;

  // Transfer at the pin in the previous cycle
  logic ready_shown;
  logic accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_shown <= 1'b0;
    end else begin
      ready_shown <= pin_ready;
    end
  end

  assign accept = pin_valid & ready_shown;

  // Buffer
  logic        head_valid;
  logic [63:0] head_data;
  logic        advance;
  logic        push;
  logic        pop;

  // The slice's l2_ready is used unregistered here: it comes from a flop
  // in the slice, and a registered copy could not keep one transfer a cycle.
  assign advance = ~l2_valid | slice_l2_ready;
  assign pop = advance & head_valid;
  assign push = accept & (head_valid | ~advance);

  l3_beat_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (64)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (pin_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // Ready counts the requests that the pin may still accept: one now
  // (pin_ready), one next cycle (ready) and one for the new value.
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [SUM_BITS-1:0]   committed;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign committed = SUM_BITS'(count_next) + SUM_BITS'(pin_ready) + SUM_BITS'(ready) + SUM_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      ready <= committed <= SUM_BITS'(DEPTH);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else if (advance) begin
      l2_valid <= head_valid | accept;
    end
    if (advance) begin
      l2_data <= head_valid ? head_data : pin_data;
    end
  end

endmodule
