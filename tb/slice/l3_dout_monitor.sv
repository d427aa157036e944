// Packet check on the dout pins of each slice instance
// The sign-off bench must not reach inside dut, so this monitor stays outside its tb/*.sv files
// and only the Verilator build in tb.mk binds it into the testbench. Because the spine's buffer
// keeps a packet whole on ring_tx, a slice that breaks a packet on dout shows only here.
module l3_dout_monitor;
  import l3_ref_pkg::*;
  import l3_bench_pkg::*;

  localparam int DOUT_CREDITS = 8;

  logic [3:0] valid;
  logic [3:0][143:0] data;
  logic [3:0] credit;

  int outstanding[4];
  int length[4];
  int count[4];
  bit [15:0] first[4];
  bit broken[4];

  // pins as the clock edge finds them
  always @(posedge l3_quadrant_tb.clk_core) begin
    valid = {l3_quadrant_tb.dut.u_slice3.dout_valid, l3_quadrant_tb.dut.u_slice2.dout_valid,
             l3_quadrant_tb.dut.u_slice1.dout_valid, l3_quadrant_tb.dut.u_slice0.dout_valid};
    data = {l3_quadrant_tb.dut.u_slice3.dout_data, l3_quadrant_tb.dut.u_slice2.dout_data,
            l3_quadrant_tb.dut.u_slice1.dout_data, l3_quadrant_tb.dut.u_slice0.dout_data};
    credit = {l3_quadrant_tb.dut.u_slice3.dout_credit, l3_quadrant_tb.dut.u_slice2.dout_credit,
              l3_quadrant_tb.dut.u_slice1.dout_credit, l3_quadrant_tb.dut.u_slice0.dout_credit};
  end

  // The check runs half a cycle after the edge, once the models have stepped to it, so that its
  // times and reset state are those of the ring_tx monitor.
  always @(negedge l3_quadrant_tb.clk_core) begin
    if (l3_quadrant_tb.env != null) begin
      for (int k = 0; k < 4; k++)
        check(k);
    end
  end

  function automatic void check(int k);
    l3_env env = l3_quadrant_tb.env;
    bit [15:0] header;
    int kind;
    int number;

    // both sides restart their counts with core reset
    if (env.in_reset) begin
      outstanding[k] = 0;
      count[k] = 0;
      broken[k] = 0;
      return;
    end

    // beats of one packet in consecutive cycles
    if (credit[k] === 1'b1)
      outstanding[k]--;
    if (valid[k] !== 1'b1 && count[k] > 0 && !broken[k]) begin
      env.error($sformatf("dout of slice %0d packet broken off: no beat at t=%0d after beat %0d of %0d of kind %0d to node %0d, slice holding %0d of %0d dout credits",
                          k, env.now, count[k] - 1, length[k], first[k][6:4], first[k][3:0],
                          DOUT_CREDITS - outstanding[k], DOUT_CREDITS));
      broken[k] = 1;
    end
    if (valid[k] !== 1'b1)
      return;

    header = data[k][143:128];
    kind = header[6:4];
    number = header[8:7];
    outstanding[k]++;
    if (outstanding[k] > DOUT_CREDITS)
      env.error($sformatf("dout beat of slice %0d with %0d beats outstanding, beyond %0d credits", k,
                          outstanding[k], DOUT_CREDITS));
    if (count[k] == 0) begin
      if (env.trace)
        $display("TRACE %0d dout of slice %0d packet kind %0d to node %0d, slice holding %0d of %0d dout credits",
                 env.now, k, kind, header[3:0], DOUT_CREDITS - outstanding[k] + 1, DOUT_CREDITS);
      first[k] = header;
      length[k] = (kind == B_MISS || kind == B_VNOTICE) ? 1 : 4;
      broken[k] = 0;
      if (number != 0)
        env.error($sformatf("dout packet of slice %0d starts with beat %0d: header %h", k, number, header));
    end else if (header[6:0] != first[k][6:0] || header[14:9] != first[k][14:9] || number != count[k]) begin
      env.error($sformatf("dout packet of slice %0d broken: beat %0d header %h after header %h", k, count[k],
                          header, first[k]));
    end
    count[k]++;
    if (count[k] >= length[k])
      count[k] = 0;
  endfunction
endmodule

bind l3_quadrant_tb l3_dout_monitor u_dout_monitor ();
