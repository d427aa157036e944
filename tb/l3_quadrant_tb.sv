// Self-checking testbench of the L3 quadrant
`timescale 1ns/1ps

module l3_quadrant_tb;
  import l3_ref_pkg::*;
  import l3_bench_pkg::*;

  // ports
  logic clk_core = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic ring_snp_valid = 0;
  logic [39:6] ring_snp_addr = '0;
  logic [2:0] ring_snp_kind = '0;
  logic [7:0] ring_snp_src = '0;
  logic ring_cresp_valid = 0;
  logic [2:0] ring_cresp_class = '0;
  logic [3:0] ring_cresp_slice = '0;
  logic ring_rx_valid = 0;
  logic [143:0] ring_rx_data = '0;
  logic ring_rx_credit;
  logic l2_0_req_valid = 0;
  logic l2_0_req_ready;
  logic [63:0] l2_0_req_data = '0;
  logic l2_1_req_valid = 0;
  logic l2_1_req_ready;
  logic [63:0] l2_1_req_data = '0;
  logic l2_2_req_valid = 0;
  logic l2_2_req_ready;
  logic [63:0] l2_2_req_data = '0;
  logic l2_3_req_valid = 0;
  logic l2_3_req_ready;
  logic [63:0] l2_3_req_data = '0;
  logic scan_en = 0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic ring_presp_valid;
  logic ring_presp_ack;
  logic ring_presp_nack;
  logic ring_presp_supplier;
  logic [1:0] ring_presp_slice;
  logic ring_tx_valid;
  logic [143:0] ring_tx_data;
  logic ring_tx_credit = 0;

  l3_quadrant dut (.*);

  // clocks
  real period_ns = 1.0;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
  end

  always #(period_ns / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // ring and cluster models step on every clk_core edge
  l3_env env;

  always @(posedge clk_core) begin
    if (env != null) begin
      env.step(core_rst_n, ring_presp_valid, ring_presp_ack, ring_presp_nack, ring_presp_supplier,
               ring_presp_slice, ring_tx_valid, ring_tx_data, ring_rx_credit,
               {l2_3_req_ready, l2_2_req_ready, l2_1_req_ready, l2_0_req_ready});
      ring_snp_valid <= env.snp_valid;
      ring_snp_addr <= env.snp_addr;
      ring_snp_kind <= env.snp_kind;
      ring_snp_src <= env.snp_src;
      ring_cresp_valid <= env.cresp_valid;
      ring_cresp_class <= env.cresp_class;
      ring_cresp_slice <= env.cresp_slice;
      ring_rx_valid <= env.rx_valid;
      ring_rx_data <= env.rx_data;
      ring_tx_credit <= env.tx_credit;
      l2_0_req_valid <= env.l2_valid[0];
      l2_0_req_data <= env.l2_data[0];
      l2_1_req_valid <= env.l2_valid[1];
      l2_1_req_data <= env.l2_data[1];
      l2_2_req_valid <= env.l2_valid[2];
      l2_2_req_data <= env.l2_data[2];
      l2_3_req_valid <= env.l2_valid[3];
      l2_3_req_data <= env.l2_data[3];
    end
  end

  // register master, four-phase handshake on cfg_clk
  localparam int REG_TIMEOUT = 600;
  longint reg_start;
  bit reg_aborted;
  int reg_errors;

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit ok);
    int guard = 0;
    ok = 0;
    rdata = 0;
    @(posedge cfg_clk);
    while (reg_ack === 1'b1 && guard < REG_TIMEOUT) begin
      @(posedge cfg_clk);
      guard++;
    end
    reg_req <= 1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_start = env.now;
    reg_aborted = 0;
    guard = 0;
    do begin
      @(posedge cfg_clk);
      guard++;
    end while (reg_ack !== 1'b1 && guard < REG_TIMEOUT && !reg_aborted);
    if (reg_aborted)
      return;
    if (reg_ack !== 1'b1) begin
      env.error($sformatf("register %s of %h not acknowledged in %0d cfg_clk cycles", write ? "write" : "read",
                          addr, REG_TIMEOUT));
      reg_req <= 0;
      return;
    end
    rdata = reg_rdata;
    if (write && reg_rdata !== 32'h0)
      env.error($sformatf("reg_rdata %h with the acknowledge of a write to %h", reg_rdata, addr));
    reg_req <= 0;
    guard = 0;
    do begin
      @(posedge cfg_clk);
      guard++;
    end while (reg_ack === 1'b1 && guard < REG_TIMEOUT);
    if (reg_ack === 1'b1)
      env.error($sformatf("reg_ack stays high after reg_req fell (address %h)", addr));
    ok = 1;
  endtask

  task automatic reg_write_word(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit ok;
    reg_access(1, addr, data, unused, ok);
  endtask

  task automatic reg_read_word(input bit [15:0] addr, output bit [31:0] data);
    bit ok;
    reg_access(0, addr, 0, data, ok);
  endtask

  task automatic reg_expect(input bit [15:0] addr, input bit [31:0] expected, input string name,
                            input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read_word(addr, data);
    if ((data & mask) !== (expected & mask))
      env.error($sformatf("register %s (%h): read %h, expected %h (mask %h)", name, addr, data, expected, mask));
  endtask

  // register addresses
  localparam bit [15:0] R_ID = 16'h0000;
  localparam bit [15:0] R_QUAD_ID = 16'h0004;
  localparam bit [15:0] R_TX_BEATS = 16'h0008;
  localparam bit [15:0] R_RX_BEATS = 16'h000C;
  localparam bit [15:0] R_SNOOPS = 16'h0010;
  localparam bit [15:0] R_DROPPED = 16'h0014;
  localparam bit [15:0] R_SCRATCH = 16'h0018;
  localparam bit [11:0] S_CTRL = 12'h000;
  localparam bit [11:0] S_QUAD = 12'h004;
  localparam bit [11:0] S_STATUS = 12'h008;
  localparam bit [11:0] S_HISTORY = 12'h00C;
  localparam bit [11:0] S_LOOKUPS = 12'h010;
  localparam bit [11:0] S_HITS = 12'h014;
  localparam bit [11:0] S_NACKS = 12'h018;
  localparam bit [11:0] S_KEPT = 12'h01C;
  localparam bit [11:0] S_PARITY = 12'h020;
  localparam bit [11:0] S_VICTIMS = 12'h024;
  localparam bit [11:0] S_SCRATCH = 12'h028;

  function automatic bit [15:0] slice_reg(int k, bit [11:0] offset);
    return {4'(k + 1), offset};
  endfunction

  // tasks on clk_core
  task automatic cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (!env.idle() && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (!env.idle())
      env.error($sformatf("%s: traffic not finished after %0d cycles: %s", what, limit, env.pending_text()));
    cycles(80);
  endtask

  task automatic wait_sweep();
    for (int k = 0; k < 4; k++) begin
      bit [31:0] status = 0;
      int tries = 0;
      while (status[0] !== 1'b1 && tries < 20) begin
        reg_read_word(slice_reg(k, S_STATUS), status);
        tries++;
      end
      if (status[0] !== 1'b1)
        env.error($sformatf("slice %0d STATUS.sweep_done never rose", k));
    end
  endtask

  task automatic set_quad(int q);
    reg_write_word(R_QUAD_ID, 32'(q));
    env.model.quad = q;
    env.model.config_time = env.now;
  endtask

  task automatic set_ctrl(int k, bit accept, int threshold);
    reg_write_word(slice_reg(k, S_CTRL), {18'b0, 6'(threshold), 7'b0, accept});
    env.model.accept[k] = accept;
    env.model.threshold[k] = threshold;
    env.model.config_time = env.now;
  endtask

  task automatic setup(int q, bit accept = 0, int threshold = 32);
    while (env.now <= env.release_edge + QUIET_CYCLES)
      @(negedge clk_core);
    set_quad(q);
    for (int k = 0; k < 4; k++)
      set_ctrl(k, accept, threshold);
    wait_sweep();
    cycles(220);
  endtask

  // registers against the bench's own counts, at quiescence
  task automatic check_counters(string when);
    bit [31:0] data;
    reg_expect(R_SNOOPS, 32'(env.cnt_snoops), {when, " SNOOPS"});
    reg_expect(R_TX_BEATS, 32'(env.cnt_tx_data), {when, " RING_TX_BEATS"});
    reg_expect(R_RX_BEATS, 32'(env.cnt_rx_beats), {when, " RING_RX_BEATS"});
    reg_expect(R_DROPPED, 32'(env.cnt_dropped), {when, " DROPPED_BEATS"});
    for (int k = 0; k < 4; k++) begin
      reg_expect(slice_reg(k, S_STATUS), 32'h1, $sformatf("%s slice %0d STATUS", when, k));
      reg_expect(slice_reg(k, S_HISTORY), 32'(env.model.history_count(k)),
                 $sformatf("%s slice %0d HISTORY", when, k));
      reg_expect(slice_reg(k, S_KEPT), 32'(env.model.kept[k]), $sformatf("%s slice %0d CASTOUTS_KEPT", when, k));
      reg_expect(slice_reg(k, S_VICTIMS), 32'(env.model.victims[k]), $sformatf("%s slice %0d VICTIMS", when, k));
      reg_expect(slice_reg(k, S_PARITY), 32'(env.cnt_parity[k]), $sformatf("%s slice %0d PARITY_ERRORS", when, k));
    end
  endtask

  // test selection and end
  string test_name;
  int seed;
  int send_rule;
  bit finished;
  bit locked_up;

  task automatic finish_test();
    env.gen_on = 0;
    env.filler_on = 0;
    env.wl_on = 0;
    env.tx_hold = 0;
    env.rx_hold = 0;
    // A locked-up run still retries its castouts, so it is neither drained nor checked further.
    if (!locked_up) begin
      wait_idle(10000, "end of test");
      if (!env.in_reset)
        check_counters("end");
    end
    env.report_stats(test_name);
    finished = 1;
    if (env.errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s, first: %s", env.errors(), test_name, env.model.first_error);
    $finish;
  endtask

  initial begin
    longint limit_ns = 400000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    env = new(seed + 1000 * test_name.len());
    env.trace = $test$plusargs("trace");
    // +cluster_send_rule=0 lets ring requesters send while another's snoop of the line waits. It
    // serves only to show the model_cases cluster_retry cases failing, and no run of make sim sets it.
    if ($value$plusargs("cluster_send_rule=%d", send_rule))
      env.send_rule = send_rule;
    #(limit_ns * 1ns);
    if (!finished) begin
      $display("ERROR: watchdog after %0d ns in test %s: %s", limit_ns, test_name, env.pending_text());
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // resets: both pins released between clock edges
  // Assertions inside the design hold only once its registers have been reset. The slices' reset
  // comes through the spine's synchronizer and register, three cycles after core_rst_n, so checking
  // starts ten cycles into the first reset.
  initial begin
    $assertoff;
    core_rst_n = 0;
    cfg_rst_n = 0;
    #(10 * period_ns + 0.37);
    $asserton;
    cfg_rst_n = 1;
    #(3 * period_ns);
    core_rst_n = 1;
  end

  // sequences of the runs
  // lines for directed cases
  function automatic bit [33:0] line_at(int tag, int set);
    return {28'(tag), 6'(set)};
  endfunction

  // The coverage build of castout_read dereferenced a null flow in (read == null || !read.done), so
  // a flow is tested for null apart from its fields.
  function automatic bit answered(l3_flow flow);
    if (flow == null)
      return 0;
    return flow.done;
  endfunction

  // cluster c takes a line from memory and casts it out into its own slice
  task automatic keep(int c, bit [33:0] line, int state, int sharers = 0);
    env.give_l2(c, line, state);
    if (sharers > 0)
      env.model.set_remote(line, ST_I, 0, sharers);
    void'(env.cl_castout(c, line, 20));
  endtask

  task automatic expect_answer(l3_snoop s, bit nack, string what);
    bit answered = 0;
    if (s != null)
      answered = s.observed;
    if (!answered)
      env.error($sformatf("%s: snoop not answered", what));
    else if (s.answer[1] != nack)
      env.error($sformatf("%s: snoop %s line %h answered %s, expected nack=%0d", what, kind_name(s.kind),
                          s.line, answer_name(s.answer), nack));
  endtask

  // R2: snoops to one line 1, 2 and 3 cycles apart; R8: ring castout ahead of its L2 request
  task automatic test_snoop_race();
    bit [33:0] a = line_at(100, 5);
    bit [33:0] b = line_at(101, 5);
    bit [33:0] e = line_at(103, 6);
    bit send_rule = env.send_rule;
    setup(0);
    keep(0, a, ST_M);
    keep(1, b, ST_S);
    wait_idle(3000, "snoop_race setup");

    // Two requesters on the ring can send in cycles close enough that neither has seen the
    // other's snoop, so the send rule is off while the READs of one line race.
    env.send_rule = 0;
    for (int d = 1; d <= 3; d++) begin
      l3_flow f1 = env.rem_read(a, 0, 2);
      l3_flow f2 = env.rem_read(a, 0, 2 + d);
      l3_snoop s2 = f2.snoop;
      wait_idle(3000, "snoop_race A");
      if (s2.ts - f1.snoop.ts != d)
        env.error($sformatf("bench: snoops %0d cycles apart instead of %0d", s2.ts - f1.snoop.ts, d));
      expect_answer(s2, 1, $sformatf("second READ %0d cycles behind a supplying READ", d));
      f1 = env.rem_read(b, 0, 2);
      f2 = env.rem_read(b, 0, 2 + d);
      s2 = f2.snoop;
      wait_idle(3000, "snoop_race B");
      expect_answer(s2, 1, $sformatf("second READ %0d cycles behind a READ hit in S", d));
    end
    for (int d = 1; d <= 3; d++) begin
      bit [33:0] c = line_at(102, 5 + d);
      l3_snoop s1 = env.raw_snoop(K_READ, c, 8'h0C, 2);
      l3_snoop s2 = env.raw_snoop(K_READ, c, 8'h0D, 2 + d);
      wait_idle(3000, "snoop_race C");
      if (s2.ts - s1.ts != d)
        env.error($sformatf("bench: snoops %0d cycles apart instead of %0d", s2.ts - s1.ts, d));
      expect_answer(s2, d < 3, $sformatf("second READ %0d cycles behind a READ miss", d));
    end
    for (int d = 1; d <= 3; d++) begin
      l3_flow f1, f2;
      l3_snoop s2;
      bit [33:0] line = line_at(104 + d, 6);
      keep(2, line, d == 2 ? ST_E : ST_M);
      wait_idle(3000, "snoop_race setup E");
      f1 = env.rem_read(line, 1, 2);
      f2 = env.rem_read(line, 0, 2 + d);
      s2 = f2.snoop;
      wait_idle(3000, "snoop_race READ_OWN");
      expect_answer(s2, 1, $sformatf("READ %0d cycles behind a supplying READ_OWN", d));
    end
    begin
      l3_flow f1 = env.rem_read(a, 0, 2);
      l3_flow f2 = env.rem_read(a, 0, 2);
      l3_flow f3 = env.rem_read(a, 0, 3);
      l3_snoop s2 = f2.snoop;
      l3_snoop s3 = f3.snoop;
      wait_idle(4000, "snoop_race three");
      expect_answer(s2, 1, "second of three READs");
      expect_answer(s3, 1, "third of three READs");
    end
    env.send_rule = send_rule;
    begin
      bit [33:0] d = line_at(110, 7);
      l3_flow f;
      l3_snoop first;
      env.give_l2(1, d, ST_M);
      f = env.cl_castout_overtake(1, d, 30);
      first = f.snoop;
      wait_idle(4000, "snoop_race R8");
      expect_answer(first, 1, "own ring castout ahead of its L2 request");
      for (int i = 0; i < 4; i++) begin
        bit [33:0] g = line_at(111 + i, 8 + i);
        env.give_l2(i, g, ST_M);
        void'(env.cl_castout(i, g, i));
      end
      wait_idle(4000, "snoop_race R8 short delays");
    end
  endtask

  // A castout that waits behind the castout entry of its set does not ask for the lookup slot
  // again until an entry is freed, so LOOKUPS stands still while nothing else reaches the slice.
  task automatic castout_behind_castout();
    bit [31:0] lookups_before[4];
    bit [31:0] data;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 2; i++) begin
        env.give_l2(k, line_at(240 + 2 * k + i, 60 + k), ST_M);
        void'(env.cl_castout(k, line_at(240 + 2 * k + i, 60 + k), 700));
      end
    end
    cycles(80);
    for (int k = 0; k < 4; k++)
      reg_read_word(slice_reg(k, S_LOOKUPS), lookups_before[k]);
    cycles(200);
    for (int k = 0; k < 4; k++) begin
      reg_read_word(slice_reg(k, S_LOOKUPS), data);
      if (data != lookups_before[k])
        env.error($sformatf("castout_set: slice %0d did %0d lookups while its second castout waited for the first's entry",
                            k, data - lookups_before[k]));
    end
    wait_idle(4000, "castout_set castout behind castout");
  endtask

  // R31: a castout that waits for the castout entry of its set is woken by the release of that
  // entry only. Cluster k's castout b waits behind a, and a READ hit of another set frees a snoop
  // entry meanwhile. The PLACE of a writes its tag while its data waits at the ring_rx sender, so
  // a's entry is not freed, and the READ snoops of the set around that write must all be looked up.
  task automatic castout_wakes_on_freed_entry(int k);
    bit [33:0] h = line_at(2700 + 32 * k, 46);
    bit [33:0] a = line_at(2701 + 32 * k, 45);
    bit [33:0] b = line_at(2702 + 32 * k, 45);
    l3_flow first;
    l3_flow second;
    l3_snoop placing = null;
    l3_snoop probes[$];
    int waited = 0;
    int nacked = 0;
    keep(k, h, ST_M);
    wait_idle(3000, "castout_set wake setup");
    env.filler_on = 1;
    env.rx_hold = 1;
    env.give_l2(k, a, ST_M);
    env.give_l2(k, b, ST_M);
    first = env.cl_castout(k, a, 150);
    second = env.cl_castout(k, b, 600);
    cycles(60);
    void'(env.rem_read(h, 0, 1));
    while (placing == null && waited < 600) begin
      cycles(1);
      waited++;
      if (first.snoop != null)
        if (first.snoop.observed && !first.snoop.answer[1])
          placing = first.snoop;
    end
    if (placing == null)
      env.error($sformatf("castout_set: ring castout of line %h not answered without nack", a));
    else
      for (int i = 0; i < 16; i++) begin
        int delay = int'(placing.tc - env.now) - 2 + i;
        probes.push_back(env.raw_snoop(K_READ, line_at(2708 + 32 * k + i, 45), remote_src(i), delay < 1 ? 1 : delay));
      end
    cycles(60);
    env.rx_hold = 0;
    env.filler_on = 0;
    wait_idle(4000, "castout_set wake on a freed entry");
    foreach (probes[i])
      if (probes[i].observed && probes[i].answer[1])
        nacked++;
    if (nacked > 0)
      env.error($sformatf("castout_set: %0d of %0d READ snoops of set %0d nacked around the tag write of a kept castout in slice %0d, while the castout behind it waited for a freed entry",
                          nacked, probes.size(), a[5:0], k));
    else if (probes.size() > 0)
      $display("STAT castout_set: READ snoops of set %0d from t=%0d to %0d around PLACE in slice %0d at t=%0d, none nacked",
               a[5:0], probes[0].ts, probes[$].ts, k, placing.tc);
    if (!first.done || !second.done)
      env.error($sformatf("castout_set: castouts of lines %h and %h to one set not complete", a, b));
  endtask

  // R24: a slice takes no accept entry while a castout of its own cluster waits in its skid
  // buffer, whatever the set. Castout b waits behind the castout entry of a in slice 1, the only
  // slice that accepts, so a foreign castout of another set is declined until b has gone, and the
  // next one is accepted.
  task automatic accept_declined_while_own_waits();
    bit [33:0] a = line_at(2430, 44);
    bit [33:0] b = line_at(2431, 44);
    bit [33:0] c = line_at(2432, 47);
    bit [33:0] d = line_at(2433, 47);
    l3_flow first;
    l3_flow second;
    l3_flow declined;
    l3_flow accepted;
    set_ctrl(1, 1, 32);
    cycles(220);
    env.give_l2(1, a, ST_M);
    env.give_l2(1, b, ST_M);
    first = env.cl_castout(1, a, 200);
    second = env.cl_castout(1, b, 30);
    cycles(40);
    env.give_remote(c, ST_M, 0);
    declined = env.rem_castout(c, 1);
    wait_idle(4000, "castout_set accept while an own castout waits");
    if (!first.done || !second.done)
      env.error($sformatf("castout_set: castouts of lines %h and %h to one set not complete", a, b));
    env.give_remote(d, ST_M, 0);
    accepted = env.rem_castout(d, 1);
    wait_idle(3000, "castout_set accept after the own castouts");
    if (declined.snoop == null || !declined.snoop.observed || declined.snoop.answer != A_NONE)
      env.error($sformatf("castout_set: foreign castout of line %h, while an own castout waited in slice 1, answered %s, expected none",
                          c, declined.snoop == null ? "nothing" : answer_name(declined.snoop.answer)));
    if (accepted.snoop == null || !accepted.snoop.observed || accepted.snoop.answer != A_SUP)
      env.error($sformatf("castout_set: foreign castout of line %h after the own castouts answered %s, expected supplier",
                          d, accepted.snoop == null ? "nothing" : answer_name(accepted.snoop.answer)));
    set_ctrl(1, 0, 32);
  endtask

  // An accept entry blocks a second foreign castout and the own castout of its set. Every slice
  // accepts, and own castouts of other sets first hold the lowest tracker entries.
  task automatic accept_blocks_set(int round, int fillers);
    bit [33:0] x = line_at(260 + 8 * round, 56 + round);
    bit [33:0] y = line_at(261 + 8 * round, 56 + round);
    bit [33:0] z[4];
    l3_flow accepted;
    l3_flow second;
    l3_flow own[4];
    l3_snoop first[4];
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < fillers; i++) begin
        env.give_l2(k, line_at(280 + 8 * round + i, 8 * k + 2 * i), ST_M);
        void'(env.cl_castout(k, line_at(280 + 8 * round + i, 8 * k + 2 * i), 300));
      end
    cycles(40);
    env.cresp_min = CRESP_MAX;
    env.cresp_max = CRESP_MAX;
    env.give_remote(x, ST_O, 0);
    env.give_remote(y, ST_M, 0);
    accepted = env.rem_castout(x, 1);
    second = env.rem_castout(y, 6);
    cycles(14);
    for (int k = 0; k < 4; k++) begin
      z[k] = line_at(262 + 8 * round + k, 56 + round);
      env.give_l2(k, z[k], ST_M);
      own[k] = env.cl_castout(k, z[k], 10);
      first[k] = null;
    end
    for (int waited = 0; waited < 60; waited++) begin
      cycles(1);
      for (int k = 0; k < 4; k++)
        if (first[k] == null)
          first[k] = own[k].snoop;
    end
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;
    if (accepted.snoop == null || !accepted.snoop.observed || accepted.snoop.answer != A_SUP)
      env.error($sformatf("castout_set: foreign castout of line %h not accepted", x));
    else if (second.snoop == null || !second.snoop.observed || second.snoop.answer != A_NONE)
      env.error($sformatf("castout_set: foreign castout of line %h behind an accept entry of its set not answered none",
                          y));
    else
      for (int k = 0; k < 4; k++)
        if (first[k] == null || !first[k].observed)
          env.error($sformatf("castout_set: own castout of line %h from cluster %0d not snooped", z[k], k));
        else if (first[k].ts < accepted.snoop.tc)
          expect_answer(first[k], 1, $sformatf("own castout while an accept entry of its set waits in slice %0d", k));
    wait_idle(4000, "castout_set accept entry");
    void'(env.rem_read(x, 0, 1));
    for (int k = 0; k < 4; k++)
      if (env.model.present_must(k, z[k]))
        void'(env.cl_read(k, z[k], 0));
    wait_idle(4000, "castout_set accepted line read back");
  endtask

  // The most recently used way of a full set is never the pseudo-LRU victim
  task automatic victim_not_recent();
    bit [33:0] touched[4];
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++)
        keep(k, line_at(270 + 16 * k + i, 31), ST_M);
      wait_idle(6000, "castout_set pseudo-LRU set");
    end
    for (int k = 0; k < 4; k++) begin
      touched[k] = line_at(270 + 16 * k, 31);
      void'(env.rem_read(touched[k], 0, 1 + 3 * k));
    end
    wait_idle(3000, "castout_set pseudo-LRU touch");
    for (int k = 0; k < 4; k++) begin
      env.last_victim[k] = '1;
      env.give_l2(k, line_at(270 + 16 * k + 8, 31), ST_M);
      void'(env.cl_castout(k, line_at(270 + 16 * k + 8, 31), 20));
    end
    wait_idle(6000, "castout_set pseudo-LRU victim");
    for (int k = 0; k < 4; k++)
      if (env.last_victim[k] == '1)
        env.error($sformatf("castout_set: no victim notice from slice %0d for a castout into a full dirty set", k));
      else if (env.last_victim[k] == touched[k])
        env.error($sformatf("castout_set: slice %0d displaced line %h, the most recently used line of its set",
                            k, touched[k]));
  endtask

  // Castouts into a full dirty set evict the tree pseudo-LRU way. Eight castouts fill ways 0 to 7,
  // a READ hit on way 0 then points the tree at way 4, and the castout placed there points it at way 2.
  task automatic victim_tree_order();
    bit [33:0] expected[2][4];
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 8; i++)
        keep(k, line_at(1200 + 16 * k + i, 1), ST_M);
    wait_idle(8000, "castout_set pseudo-LRU tree fill");
    for (int k = 0; k < 4; k++) begin
      void'(env.rem_read(line_at(1200 + 16 * k, 1), 0, 1 + 3 * k));
      expected[0][k] = line_at(1200 + 16 * k + 4, 1);
      expected[1][k] = line_at(1200 + 16 * k + 2, 1);
    end
    wait_idle(3000, "castout_set pseudo-LRU tree touch");
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++) begin
        env.last_victim[k] = '1;
        env.give_l2(k, line_at(1200 + 16 * k + 8 + round, 1), ST_M);
        void'(env.cl_castout(k, line_at(1200 + 16 * k + 8 + round, 1), 20));
      end
      wait_idle(6000, "castout_set pseudo-LRU tree victim");
      for (int k = 0; k < 4; k++)
        if (env.last_victim[k] != expected[round][k])
          env.error($sformatf("castout_set: castout %0d into full set 1 of slice %0d displaced %h, expected %h",
                              round, k, env.last_victim[k], expected[round][k]));
    end
  endtask

  // All four clusters cast out eight lines each into one set at once. Each slice looks them up
  // one after another, and their ring snoops are retried meanwhile.
  task automatic castouts_one_set_all_clusters();
    l3_flow sent[$];
    int done = 0;
    int waited = 0;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 8; i++) begin
        env.give_l2(k, line_at(2100 + 16 * k + i, 51), ST_M);
        sent.push_back(env.cl_castout(k, line_at(2100 + 16 * k + i, 51), 20));
      end
    while (done < sent.size() && waited < 3000) begin
      cycles(10);
      waited += 10;
      done = 0;
      foreach (sent[i])
        if (sent[i].done)
          done++;
    end
    if (done < sent.size())
      env.error($sformatf("castout_set: castouts to one set from four clusters made no progress, %0d of %0d done after %0d cycles",
                          done, sent.size(), waited));
    else
      wait_idle(4000, "castout_set one set from four clusters");
  endtask

  // The R24 configuration with ring castouts retried 1 or 2 cycles after RETRY, at the start of
  // the run. Before the fix, the retry delays drawn from generator seed R24_LOCK_SEED locked it
  // with 45 of 64 castouts complete: every slice held one accept entry of the set, passed from
  // castout to castout by each RETRY, and a skid buffer full of its own castouts. Most seeds do
  // not lock, so the generator restarts at that seed, and the case repeats the lock only while
  // the run up to it and the slices' timing before the fix stay as they are.
  localparam longint R24_LOCK_SEED = 70007;
  task automatic castouts_one_set_fast_retries();
    for (int k = 0; k < 4; k++)
      set_ctrl(k, 1, 32);
    cycles(220);
    env.retry_min = 1;
    env.retry_max = 2;
    castouts_one_set_accepting(55, 2300);
    env.retry_min = 2;
    env.retry_max = 12;
    for (int k = 0; k < 4; k++)
      set_ctrl(k, 0, 32);
  endtask

  // R29: slice k holds V0 to V7 in S in every way of set 58. READ snoops of all eight take snoop
  // entries, and a READ snoop of V3 follows in every cycle, nacked while V3 has an entry. Castout C
  // of the set finds every way held and waits for a freed entry. A READ hit of another set is
  // released first, so C has lost 3 lookups and waits before V3's entry is released, well ahead of
  // the other seven. That release wakes C, whose clearing nacks the READ snoops of V3, so no snoop
  // takes the way back and C takes it. No READ of V3 may be acked, C must be placed while the
  // stream lasts, V3 alone leaves the set, and C's line reads back.
  localparam int WAY_SET = 58;
  localparam int WAY_CONTESTED = 3;
  localparam int WAY_STREAM = 160;
  task automatic castout_keeps_freed_way(int k);
    bit [33:0] v[8];
    bit [33:0] h = line_at(5300 + 16 * k, WAY_SET + 1);
    bit [33:0] l = line_at(5308 + 16 * k, WAY_SET);
    l3_snoop warm;
    l3_snoop first;
    l3_snoop stream[WAY_STREAM];
    l3_snoop after[8];
    l3_flow castout;
    l3_flow read;
    int acked = 0;
    for (int i = 0; i < 8; i++) begin
      v[i] = line_at(5200 + 16 * k + i, WAY_SET);
      keep(k, v[i], ST_S);
    end
    keep(k, h, ST_S);
    wait_idle(4000, "castout_set freed way setup");
    for (int i = 0; i < 8; i++)
      if (!env.model.present_must(k, v[i])) begin
        env.error($sformatf("bench: line %h not held in set %0d of slice %0d", v[i], WAY_SET, k));
        return;
      end

    // held ways and the stream
    env.cresp_min = CRESP_MAX;
    env.cresp_max = CRESP_MAX;
    warm = env.raw_snoop(K_READ, h, remote_src(0), 1);
    env.fix_cresp(warm, 21);
    first = env.raw_snoop(K_READ, v[WAY_CONTESTED], remote_src(1), 2);
    env.fix_cresp(first, 32);
    for (int i = 0, n = 0; i < 8; i++)
      if (i != WAY_CONTESTED) begin
        void'(env.raw_snoop(K_READ, v[i], remote_src(2 + n), 3 + n));
        n++;
      end
    for (int i = 0; i < WAY_STREAM; i++)
      stream[i] = env.raw_snoop(K_READ, v[WAY_CONTESTED], remote_src(i), 10 + i);
    env.give_l2(k, l, ST_M);
    castout = env.cl_castout(k, l, 40);
    castout.l2_not_before = env.now + 13 + k;
    wait_idle(6000, "castout_set castout behind a freed way");
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;

    if (!first.observed || first.answer != A_ACK || !warm.observed || warm.answer != A_ACK
        || castout.t_accept < first.ts + 9 + k) begin
      env.error($sformatf("bench: freed way case in slice %0d not built, castout taken at t=%0d, READ of V3 at t=%0d answered %s",
                          k, castout.t_accept, first.ts, answer_name(first.answer)));
      return;
    end
    foreach (stream[i])
      if (stream[i].observed && stream[i].answer[2])
        acked++;
    if (acked > 0)
      env.error($sformatf("castout_set: %0d READ snoops of line %h acked in slice %0d after its entry was released at t=%0d, so a snoop took the way that castout %h waited for",
                          acked, v[WAY_CONTESTED], k, first.tc, l));
    if (!castout.done || castout.t_place == 0 || castout.t_place > stream[WAY_STREAM - 1].ts)
      env.error($sformatf("castout_set: castout of line %h into a set of held ways in slice %0d not placed while READ snoops of line %h came in every cycle (placed at t=%0d, stream until t=%0d)",
                          l, k, v[WAY_CONTESTED], castout.t_place, stream[WAY_STREAM - 1].ts));
    else
      $display("STAT castout_set: slice %0d, entry of line %h released at t=%0d, castout of line %h placed at t=%0d",
               k, v[WAY_CONTESTED], first.tc, l, castout.t_place);

    // read back
    for (int i = 0; i < 8; i++)
      after[i] = env.raw_snoop(K_READ, v[i], remote_src(i), 1 + 4 * i);
    read = env.cl_read(k, l, 0);
    wait_idle(3000, "castout_set freed way read back");
    foreach (after[i])
      if (!after[i].observed || after[i].answer != ((i == WAY_CONTESTED) ? A_NONE : A_ACK))
        env.error($sformatf("castout_set: READ of line %h in set %0d of slice %0d after the castout answered %s, expected %s",
                            v[i], WAY_SET, k, answer_name(after[i].answer), (i == WAY_CONTESTED) ? "none" : "ack"));
    if (!read.done || !read.expect_fill)
      env.error($sformatf("castout_set: L2 read of line %h placed into a freed way of slice %0d got no FILL", l, k));
  endtask

  // R31, R36: cluster k casts out a chain of lines into a set of dirty lines, and each castout
  // waits for the castout entry of the one ahead, whose CO_DATA beats wait at the ring_rx sender.
  // Filler READs of the set come in every free cycle, so a clearing shows as nacks. A READ hit of
  // another set releases an unrelated entry while the castout waits, and no clearing may follow.
  // The release of the first castout's data shows when the woken castout loses a cycle. From the
  // second release on, a READ of the woken castout's line takes that cycle, so the castout has
  // lost 3 lookups either then or when its lookup fails on that READ, and it clears its way. Own
  // snoops reach the slice in the third cycle of either clearing: the WRITEBACK of the victim that
  // the castout ahead displaced, which outside agents nack several times, and the woken castout's
  // ring castout. Each must be looked up, and the next snoop is nacked as the castout takes the
  // slot. The last castout's ring castout sent WAKE_BOUND cycles after the last CO_DATA beat ahead
  // of it must find its castout entry. No other own castout or WRITEBACK snoop may be nacked but
  // one that the next castout of the chain takes the slot from by the lost-once rule while the
  // castout ahead of it is in T1 or T2, and every castout of the chain and every WRITEBACK of its
  // victims must complete.
  localparam int WAKE_CRESP = 14;
  localparam int WAKE_RETRY = 24;
  localparam int WAKE_WB_NACKS = 5;
  localparam int WAKE_CHAIN = 7;
  localparam int WAKE_LEAD = 40;
  localparam int WAKE_SHORT = 3;
  localparam int WAKE_LONG = 6;
  // The specification states no latency from the last CO_DATA beat to the freed entry, so
  // WAKE_BOUND allows 16 cycles for it, the wake, the clearing and the castout's lookup.
  localparam int WAKE_BOUND = 16;
  localparam int WAKE_LIMIT = 3000;
  int aligned_total;

  function automatic l3_snoop logged_at(longint ts);
    foreach (env.snoop_log[i])
      if (env.snoop_log[i].ts == ts)
        return env.snoop_log[i];
    return null;
  endfunction

  function automatic bit filler_nacked(longint ts, output bit nacked);
    l3_snoop s = logged_at(ts);
    nacked = 0;
    if (s == null)
      return 0;
    if (s.origin != OR_FILLER || !s.observed)
      return 0;
    nacked = s.answer[1];
    return 1;
  endfunction

  // answers by snoop time: s filler looked up, N filler nacked, o and x other snoops, - none
  function automatic string answers_text(longint from, longint to);
    string text = "";
    for (longint t = from; t <= to; t++) begin
      l3_snoop s = logged_at(t);
      if (s == null || !s.observed)
        text = {text, "-"};
      else if (s.origin == OR_FILLER)
        text = {text, s.answer[1] ? "N" : "s"};
      else
        text = {text, s.answer[1] ? "x" : "o"};
    end
    return text;
  endfunction

  function automatic int fillers_nacked(longint from, longint to);
    int count = 0;
    for (longint t = from; t <= to; t++) begin
      bit nacked;
      if (filler_nacked(t, nacked) && nacked)
        count++;
    end
    return count;
  endfunction

  function automatic bit data_held(l3_flow castout);
    foreach (env.rx_q[i])
      if (env.rx_q[i].castout == castout)
        return 1;
    return 0;
  endfunction

  // The pins show a younger castout's lost-once win as a filler nacked two cycles before the own
  // snoop, when the castout ahead took the slot, and a filler looked up in the cycle before, which
  // the younger castout lost. Fillers miss and take no entry, so only the slot or a clearing nacks
  // one, and a clearing would have nacked the filler between. Two castouts of the chain must be
  // taken and not yet answered from their castout entries.
  function automatic bit lost_once_behind(l3_snoop s, l3_flow castouts[WAKE_CHAIN]);
    bit slot_taken;
    bit looked_up;
    int waiting = 0;
    if (!filler_nacked(s.ts - 2, slot_taken) || !filler_nacked(s.ts - 1, looked_up))
      return 0;
    if (!slot_taken || looked_up)
      return 0;
    foreach (castouts[j]) begin
      bit placed = 0;
      if (castouts[j].t_accept == 0 || castouts[j].t_accept > s.ts - 3)
        continue;
      foreach (env.snoop_log[i])
        if (env.snoop_log[i].flow_id == castouts[j].id && is_castout(env.snoop_log[i].kind) &&
            env.snoop_log[i].ts < s.ts && env.snoop_log[i].observed && !env.snoop_log[i].answer[1])
          placed = 1;
      if (!placed)
        waiting++;
    end
    return waiting >= 2;
  endfunction

  task automatic own_snoops_pass_clearings(int k);
    int set = -1;
    int other;
    bit [33:0] dirty[8];
    bit [33:0] event_lines[6];
    bit [33:0] chain[WAKE_CHAIN];
    l3_flow castouts[WAKE_CHAIN];
    l3_flow writebacks[$];
    bit seen_wb[int];
    l3_snoop unrelated[$];
    l3_snoop crowding[$];
    longint lost_cycles[$];
    l3_snoop short_snoops[$];
    l3_snoop long_snoops[$];
    int aligned = 0;
    int behind = 0;
    l3_snoop late = null;
    longint last_beat = -1;
    int lost_offset = -1;
    int lag = -1;
    bit abandoned = 0;

    for (int candidate = 63; candidate >= 0 && set < 0; candidate--)
      if (env.model.occupancy(k, 6'(candidate)) == 0 && env.model.occupancy(k, 6'(candidate ^ 32)) < 2)
        set = candidate;
    if (set < 0) begin
      env.error($sformatf("bench: no empty set in slice %0d for the own snoop case", k));
      return;
    end
    other = set ^ 32;
    for (int i = 0; i < 8; i++) begin
      dirty[i] = line_at(5600 + 32 * k + i, set);
      keep(k, dirty[i], ST_M);
    end
    for (int i = 0; i < 6; i++) begin
      event_lines[i] = line_at(5610 + 32 * k + i, other);
      keep(k, event_lines[i], ST_S);
    end
    wait_idle(6000, "castout_set own snoops setup");
    for (int i = 0; i < 8; i++)
      if (!env.model.present_must(k, dirty[i])) begin
        env.error($sformatf("bench: line %h not held in set %0d of slice %0d", dirty[i], set, k));
        return;
      end
    for (int i = 0; i < 6; i++)
      if (!env.model.present_must(k, event_lines[i])) begin
        env.error($sformatf("bench: line %h not held in set %0d of slice %0d", event_lines[i], other, k));
        return;
      end

    // the chain, its ring castouts held back but the first
    env.cresp_min = WAKE_CRESP;
    env.cresp_max = WAKE_CRESP;
    env.retry_min = WAKE_RETRY;
    env.retry_max = WAKE_RETRY;
    env.wb_outside_nacks = 0;
    env.snoop_log.delete();
    env.log_snoops = 1;
    env.filler_set = set;
    env.filler_on = 1;
    env.rx_hold = 1;
    for (int i = 0; i < WAKE_CHAIN; i++) begin
      chain[i] = line_at(5620 + 32 * k + i, set);
      env.give_l2(k, chain[i], ST_M);
      castouts[i] = env.cl_castout(k, chain[i], (i == 0) ? 150 : WAKE_LIMIT);
    end

    for (int i = 0; i + 1 < WAKE_CHAIN && !abandoned; i++) begin
      l3_flow next = castouts[i + 1];
      l3_flow writeback = null;
      bit timed = (i > 0 && i + 2 < WAKE_CHAIN);
      int wb_lead = (i % 2 == 1) ? WAKE_SHORT : WAKE_LONG;
      longint release_at;
      longint lost_at;
      int waited = 0;

      // castout i placed, its data held, its victim noticed
      while (!(data_held(castouts[i]) && writeback != null) && waited < WAKE_LIMIT) begin
        cycles(1);
        waited++;
        if (writeback == null)
          foreach (env.flows[id])
            if (env.flows[id].origin == OR_CL_WB && env.flows[id].agent == k && !seen_wb.exists(id)) begin
              seen_wb[id] = 1;
              writeback = env.flows[id];
              writebacks.push_back(writeback);
              if (timed)
                writeback.outside_nacks = WAKE_WB_NACKS;
            end
      end
      if (writeback == null || !data_held(castouts[i])) begin
        env.error($sformatf("bench: castout %h of cluster %0d not placed with a dirty victim in slice %0d", chain[i], k, k));
        abandoned = 1;
        break;
      end
      if (!timed) begin
        waited = 0;
        while (!writeback.done && waited < 400) begin
          cycles(1);
          waited++;
        end
      end

      // an unrelated release while castout i + 1 waits
      unrelated.push_back(env.raw_snoop(K_READ, event_lines[i % 6], remote_src(i), 1));
      cycles(WAKE_CRESP + 30);

      // a retry of the victim's WRITEBACK that leaves time for the release
      if (timed) begin
        waited = 0;
        while (waited < 400) begin
          if (writeback.snoop != null && !writeback.done)
            if (writeback.snoop.ts == 0 && writeback.snoop.not_before > env.now + 2 + lag + lost_offset + wb_lead)
              break;
          cycles(1);
          waited++;
        end
        if (waited >= 400) begin
          env.error($sformatf("bench: no retry of the WRITEBACK of line %h from cluster %0d to time", writeback.line, k));
          abandoned = 1;
          break;
        end
        release_at = writeback.snoop.not_before - wb_lead - lost_offset - lag;
      end else
        release_at = env.now + 1;

      // castout i's data at the chosen cycle. A READ of the next castout's line takes the cycle
      // that the woken castout loses, and the WRITEBACK and the woken castout's own ring castout
      // come WAKE_SHORT and WAKE_LONG cycles after it.
      while (env.now + 1 < release_at)
        cycles(1);
      lost_at = release_at + lag + lost_offset;
      if (timed) begin
        l3_snoop castout_snoop = next.snoop;
        if (castout_snoop == null || castout_snoop.ts != 0) begin
          env.error($sformatf("bench: ring castout of line %h from cluster %0d sent before its turn", chain[i + 1], k));
          abandoned = 1;
          break;
        end
        castout_snoop.not_before = lost_at + WAKE_SHORT + WAKE_LONG - wb_lead;
        crowding.push_back(env.raw_snoop(K_READ, chain[i + 1], remote_src(i + 1), int'(lost_at - env.now)));
        lost_cycles.push_back(lost_at);
        short_snoops.push_back(wb_lead == WAKE_SHORT ? writeback.snoop : castout_snoop);
        long_snoops.push_back(wb_lead == WAKE_SHORT ? castout_snoop : writeback.snoop);
      end
      env.rx_hold = 0;
      waited = 0;
      while (data_held(castouts[i]) && waited < 100) begin
        cycles(1);
        waited++;
      end
      env.rx_hold = 1;
      if (writeback.outside_nacks > 0)
        writeback.outside_nacks = 0;
      last_beat = env.last_rx_to[k];
      if (i == 0)
        lag = int'(last_beat - release_at);
      if (i + 2 == WAKE_CHAIN) begin
        late = next.snoop;
        if (late != null && late.ts == 0)
          late.not_before = last_beat + WAKE_BOUND;
      end
      cycles(WAKE_LEAD);

      if (i == 0) begin
        for (longint t = last_beat; t < last_beat + WAKE_LEAD - 4 && lost_offset < 0; t++) begin
          bit n0, n1;
          if (filler_nacked(t, n0) && filler_nacked(t + 1, n1) && !n0 && n1)
            lost_offset = int'(t - last_beat);
        end
        if (lost_offset < 0) begin
          env.error($sformatf("castout_set: castout %h in slice %0d took no slot after the last CO_DATA beat of castout %h at t=%0d, answers from there %s",
                              chain[1], k, chain[0], last_beat, answers_text(last_beat, last_beat + WAKE_LEAD - 2)));
          abandoned = 1;
          break;
        end
      end
      if (next.snoop != null && i + 2 < WAKE_CHAIN)
        if (next.snoop.ts == 0)
          next.snoop.not_before = env.now + 1;
    end

    // the chain drains
    env.rx_hold = 0;
    cycles(WAKE_BOUND + 40);
    env.filler_on = 0;
    env.log_snoops = 0;
    env.filler_set = -1;
    wait_idle(6000, "castout_set own snoops in clearings");
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;
    env.retry_min = 2;
    env.retry_max = 12;
    if (abandoned)
      return;

    // checks
    foreach (castouts[i])
      if (!castouts[i].done)
        env.error($sformatf("castout_set: own castout %h in slice %0d not complete", chain[i], k));
    foreach (writebacks[i])
      if (!writebacks[i].done)
        env.error($sformatf("castout_set: WRITEBACK of victim line %h of slice %0d not complete", writebacks[i].line, k));
    foreach (unrelated[i])
      if (unrelated[i].observed) begin
        int nacked = fillers_nacked(unrelated[i].tc, unrelated[i].tc + 24);
        if (nacked > 0)
          env.error($sformatf("castout_set: %0d READ snoops of set %0d nacked after the combined response at t=%0d freed the entry of line %h in slice %0d, while a castout waited for its set's castout entry",
                              nacked, set, unrelated[i].tc, unrelated[i].line, k));
      end
    foreach (env.snoop_log[i]) begin
      l3_snoop s = env.snoop_log[i];
      bit timed_castout = 0;
      foreach (short_snoops[j])
        if ((short_snoops[j] == s || long_snoops[j] == s) && is_castout(s.kind))
          timed_castout = 1;
      if (s.src != {1'b0, 3'b0, env.local_node(k)} || !(s.kind == K_WRITEBACK || is_castout(s.kind)) || timed_castout)
        continue;
      if (!s.observed || (s.answer[1] && !lost_once_behind(s, castouts)))
        env.error($sformatf("castout_set: own %s of line %h from cluster %0d at t=%0d answered %s in slice %0d while castouts of set %0d cleared their way, answers from t=%0d %s",
                            kind_name(s.kind), s.line, k, s.ts, answer_name(s.answer), k, set, s.ts - 3,
                            answers_text(s.ts - 3, s.ts + 1)));
      else if (s.answer[1])
        behind++;
    end

    // A woken castout that had lost 2 lookups clears its way from the cycle after the READ, and
    // one that had lost 1 takes the slot then, fails on the READ and clears 3 cycles later.
    foreach (lost_cycles[j]) begin
      longint w = lost_cycles[j];
      bit n[4];
      bit fillers = 1;
      bit at_once;
      longint x;
      l3_snoop own;
      if (crowding[j].ts != w || short_snoops[j].ts != w + WAKE_SHORT || long_snoops[j].ts != w + WAKE_LONG) begin
        env.error($sformatf("bench: READ, own snoops at t=%0d, %0d and %0d in slice %0d, timed for t=%0d, %0d and %0d",
                            crowding[j].ts, short_snoops[j].ts, long_snoops[j].ts, k, w, w + WAKE_SHORT, w + WAKE_LONG));
        continue;
      end
      if (!filler_nacked(w + 2, at_once)) begin
        env.error($sformatf("bench: no filler at t=%0d in slice %0d", w + 2, k));
        continue;
      end
      x = at_once ? w + WAKE_SHORT : w + WAKE_LONG;
      own = at_once ? short_snoops[j] : long_snoops[j];
      if (!filler_nacked(x - 2, n[0]) || !filler_nacked(x - 1, n[1]) || !filler_nacked(x + 1, n[3]))
        fillers = 0;
      n[2] = own.answer[1];
      if (!fillers)
        env.error($sformatf("bench: own snoop of t=%0d in slice %0d not among fillers", x, k));
      else if (!n[0] || !n[1] || !n[3] || (own.kind == K_WRITEBACK && own.answer[1]))
        env.error($sformatf("castout_set: own %s of line %h at t=%0d in slice %0d, in the third cycle of a clearing, answers from t=%0d %s, specified NN%sN (N nack, s looked up, o own snoop answered from its entry, x nack)",
                            kind_name(own.kind), own.line, x, k, w, answers_text(w, x + 2),
                            own.kind == K_WRITEBACK ? "o" : "x"));
      else
        aligned++;
    end
    aligned_total += aligned;
    if (late == null || !late.observed || late.answer[1])
      env.error($sformatf("castout_set: ring castout of line %h at t=%0d, %0d cycles after the last CO_DATA beat of castout %h at t=%0d, answered %s in slice %0d, expected its castout entry",
                          chain[WAKE_CHAIN - 1], late == null ? -1 : late.ts, WAKE_BOUND, chain[WAKE_CHAIN - 2],
                          last_beat, late == null ? "nothing" : answer_name(late.answer), k));
    $display("STAT castout_set: slice %0d, woken castout loses the slot %0d cycles after the last CO_DATA beat at the top pins, %0d of %0d clearings let an own snoop pass in their third cycle, %0d own snoops nacked for a younger castout's lost-once win, ring castout of the last castout at t=%0d after the last beat at t=%0d",
             k, lost_offset, aligned, lost_cycles.size(), behind, late == null ? -1 : late.ts, last_beat);
  endtask

  // R3, S1, S4, S5: castouts meeting on one set, victims, a full tracker
  task automatic test_castout_set();
    bit [33:0] lines[$];
    int victims_before[4];
    env.rng = new(R24_LOCK_SEED);
    setup(0);
    castouts_one_set_fast_retries();
    if (locked_up)
      return;
    castout_behind_castout();
    for (int k = 0; k < 4; k++)
      castout_wakes_on_freed_entry(k);
    for (int k = 0; k < 4; k++)
      set_ctrl(k, 1, 32);
    cycles(220);
    accept_blocks_set(0, 0);
    accept_blocks_set(1, 5);
    for (int k = 0; k < 4; k++)
      set_ctrl(k, 0, 32);
    accept_declined_while_own_waits();
    victim_not_recent();
    victim_tree_order();
    for (int k = 0; k < 4; k++)
      victims_before[k] = env.model.victims[k];
    // two castouts to one set back to back, the set with one invalid way
    for (int i = 0; i < 7; i++) begin
      lines.push_back(line_at(200 + i, 9));
      keep(0, lines[i], ST_M);
    end
    wait_idle(4000, "castout_set fill");
    lines.push_back(line_at(207, 9));
    lines.push_back(line_at(208, 9));
    env.give_l2(0, lines[7], ST_M);
    env.give_l2(0, lines[8], ST_M);
    void'(env.cl_castout(0, lines[7], 30));
    void'(env.cl_castout(0, lines[8], 30));
    wait_idle(6000, "castout_set back to back");
    if (env.model.victims[0] - victims_before[0] != 1)
      env.error($sformatf("castout_set: %0d victim notices from slice 0, expected 1",
                          env.model.victims[0] - victims_before[0]));
    foreach (lines[i])
      void'(env.cl_read(0, lines[i], 1));
    wait_idle(6000, "castout_set read back");

    // two castouts into an empty set in consecutive cycles
    begin
      bit [33:0] x = line_at(220, 10);
      bit [33:0] y = line_at(221, 10);
      env.give_l2(3, x, ST_M);
      env.give_l2(3, y, ST_O);
      env.model.set_remote(y, ST_I, 0, 1);
      void'(env.cl_castout(3, x, 25));
      void'(env.cl_castout(3, y, 25));
      wait_idle(4000, "castout_set empty set");
      void'(env.cl_read(3, x, 1));
      void'(env.cl_read(3, y, 1));
      wait_idle(4000, "castout_set empty set read");
    end

    // a set full of dirty lines: notices, write-backs and snoops of the victims
    for (int i = 0; i < 8; i++)
      keep(1, line_at(300 + i, 12), ST_M);
    wait_idle(4000, "castout_set dirty set");
    for (int i = 0; i < 3; i++) begin
      int notices_before = env.stat_vnotices;
      int waited = 0;
      env.give_l2(1, line_at(308 + i, 12), ST_M);
      void'(env.cl_castout(1, line_at(308 + i, 12), 20));
      while (env.stat_vnotices == notices_before && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (env.stat_vnotices == notices_before)
        env.error("castout_set: no victim notice from a set full of dirty lines");
      else begin
        foreach (env.vwait[key]) begin
          l3_flow f = env.rem_read(env.vwait[key].line, 0, 2);
        end
      end
      wait_idle(6000, "castout_set victim");
      begin
        l3_snoop after = env.raw_snoop(K_READ, env.last_victim[1], 8'h1D, 1);
        wait_idle(1000, "castout_set victim gone");
        expect_answer(after, 0, "READ of a victim line after its write-back");
      end
    end

    // Two dirty victims of slice 1 at once, so the second victim entry is not the highest one.
    // A READ of each victim line sent on its notice must be answered nack.
    for (int i = 0; i < 8; i++)
      keep(1, line_at(320 + i, 13), ST_M);
    wait_idle(4000, "castout_set second dirty set");
    begin
      l3_snoop guard[$];
      int notices_before = env.stat_vnotices;
      int waited = 0;
      env.cresp_min = CRESP_MAX;
      env.cresp_max = CRESP_MAX;
      env.give_l2(1, line_at(311, 12), ST_M);
      env.give_l2(1, line_at(328, 13), ST_M);
      void'(env.cl_castout(1, line_at(311, 12), 20));
      void'(env.cl_castout(1, line_at(328, 13), 20));
      while (guard.size() < 2 && waited < 3000) begin
        cycles(1);
        waited++;
        if (env.stat_vnotices != notices_before + guard.size())
          guard.push_back(env.raw_snoop(K_READ, env.last_victim[1], 8'h2D, 1));
      end
      env.cresp_min = CRESP_MIN;
      env.cresp_max = 20;
      wait_idle(6000, "castout_set two victims");
      if (guard.size() < 2)
        env.error($sformatf("castout_set: %0d victim notices for two castouts into full dirty sets", guard.size()));
      foreach (guard[i])
        expect_answer(guard[i], 1, "castout_set: READ of a dirty victim line on its notice");
    end
    if (env.model.victims[1] - victims_before[1] != 5)
      env.error($sformatf("castout_set: %0d victim notices from slice 1, expected 5",
                          env.model.victims[1] - victims_before[1]));

    // Full tracker: 28 READ hits held by slow combined responses. Snoop entries leave two entries
    // free of theirs (R29), so an L2 hit among them gets an entry and meets the hit bound.
    for (int i = 0; i < 28; i++)
      keep(2, line_at(400 + i, 20 + i), ST_S);
    keep(2, line_at(2440, 48), ST_S);
    wait_idle(8000, "castout_set tracker lines");
    begin
      int nacks_before = env.stat_nack_answers;
      l3_flow read;
      env.cresp_min = CRESP_MAX;
      env.cresp_max = CRESP_MAX;
      env.retry_limit = 1000;
      for (int i = 0; i < 28; i++)
        void'(env.rem_read(line_at(400 + i, 20 + i), 0, 1 + i));
      cycles(16);
      read = env.cl_read(2, line_at(2440, 48), 0);
      cycles(104);
      env.cresp_min = CRESP_MIN;
      env.cresp_max = 20;
      wait_idle(8000, "castout_set full tracker");
      if (env.stat_nack_answers == nacks_before)
        env.error("castout_set: 28 snoop entries wanted at once and no nack");
      if (!read.done || !read.expect_fill)
        env.error($sformatf("castout_set: L2 read of line %h among snoop entries got no FILL", read.line));
      else if (read.t_data - read.t_accept > HIT_BOUND)
        env.error($sformatf("castout_set: L2 hit of line %h while snoop entries filled their share of the tracker: first beat %0d cycles after the request at the top pins, bound %0d",
                            read.line, read.t_data - read.t_accept, HIT_BOUND));
      else
        $display("STAT castout_set: L2 hit among snoop entries, first beat %0d cycles after the request at the top pins",
                 read.t_data - read.t_accept);
    end

    // castouts hold the L2 share of the tracker, snoops still make progress
    for (int i = 0; i < 4; i++)
      keep(3, line_at(500 + i, 40 + i), ST_S);
    wait_idle(4000, "castout_set S4 lines");
    begin
      l3_flow reads[$];
      int waited = 0;
      bit done;
      for (int i = 0; i < 20; i++) begin
        env.give_l2(3, line_at(520 + i, i), ST_M);
        void'(env.cl_castout(3, line_at(520 + i, i), 700));
      end
      cycles(100);
      for (int i = 0; i < 4; i++)
        reads.push_back(env.rem_read(line_at(500 + i, 40 + i), 0, 1 + 3 * i));
      do begin
        cycles(1);
        waited++;
        done = 1;
        foreach (reads[i])
          if (!reads[i].done)
            done = 0;
      end while (!done && waited < 500);
      if (!done)
        env.error("castout_set: snoops of slice 3 made no progress while castouts filled its tracker");
      wait_idle(8000, "castout_set S4");
    end

    // ring castout ahead of its L2 request
    begin
      l3_flow f;
      l3_snoop first;
      env.give_l2(2, line_at(600, 50), ST_E);
      f = env.cl_castout_overtake(2, line_at(600, 50), 40);
      first = f.snoop;
      wait_idle(4000, "castout_set R8");
      expect_answer(first, 1, "own ring castout ahead of its L2 request");
    end

    // two clusters send more castouts than their slices' L2 share of the tracker
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 16; i++) begin
        env.give_l2(k, line_at(640 + 16 * k + i, (4 * i + k) % 64), ST_M);
        void'(env.cl_castout(k, line_at(640 + 16 * k + i, (4 * i + k) % 64), 20));
      end
    wait_idle(4000, "castout_set castouts beyond the L2 share in two slices");
    castouts_one_set_all_clusters();
    castouts_one_set_accepting(54, 2600);
    for (int k = 0; k < 4; k++)
      set_ctrl(k, 0, 32);
    cycles(220);
    for (int k = 0; k < 4; k++)
      castout_keeps_freed_way(k);
    for (int k = 0; k < 4; k++)
      own_snoops_pass_clearings(k);
    if (aligned_total == 0)
      env.error("bench: no own castout or WRITEBACK snoop met a clearing's third cycle");
    wait_idle(4000, "castout_set before the storms");
    castout_storm(1, 0, 44, 8'h51);
    castout_storm(1, 63, 45, 8'h52);
    castout_storm(0, 32, 46, 8'h53);
  endtask

  // core_rst_n low across 12 edges, then the quiet time
  task automatic core_reset_pulse();
    @(negedge clk_core);
    #(0.21 * period_ns);
    core_rst_n = 0;
    repeat (12) @(posedge clk_core);
    #(0.33 * period_ns);
    core_rst_n = 1;
    cycles(4);
  endtask

  // Castout storm on one set at QUAD_ID 1. Every cluster of the quadrant and nodes outside it cast
  // out lines of a pool of 16 lines of the set, while outside nodes read them with READ and
  // READ_OWN, all combined responses come 12 cycles after their snoops and every requester retries
  // after RETRY. New requests stop after STORM_CYCLES, and every one must be done within
  // STORM_DRAIN cycles. The quadrant is reset before the storm, and after it when it did not drain.
  localparam int STORM_CYCLES = 6000;
  localparam int STORM_DRAIN = 11000;
  task automatic castout_storm(bit accept, int threshold, int set, bit [7:0] tag_base);
    int nacks_window[$];
    int nacks_before;
    int storm_nacks;
    int storm_retries;
    int waited = 0;
    string name = $sformatf("castout storm on set %0d with CTRL.accept %0d threshold %0d", set, accept, threshold);
    core_reset_pulse();
    setup(1, accept, threshold);
    env.pool.delete();
    env.fill_pool(16, 1, set, tag_base);
    env.cresp_min = CRESP_MIN;
    env.cresp_max = CRESP_MIN;
    env.retry_limit = 1000000;
    env.retry_min = 2;
    env.retry_max = 12;
    env.snoop_delay_min = 1;
    env.snoop_delay_max = 40;
    env.remote_nack_pct = 0;
    env.remote_accept_pct = 0;
    env.remote_keep_pct = 0;
    env.pm_castout = 300;
    env.pm_read_hit = 100;
    env.pm_read_miss = 100;
    env.pm_write = 0;
    env.pm_upgrade = 0;
    env.pm_rem_read = 300;
    env.pm_rem_read_own = 200;
    env.pm_rem_upgrade = 0;
    env.pm_rem_castout = 300;
    env.pm_rem_write = 0;
    env.pm_junk = 0;
    env.pm_reserved = 0;
    env.reads_on_requests = 1;
    storm_nacks = env.stat_castout_nacks;
    storm_retries = env.stat_retry;
    env.gen_on = 1;
    cycles(STORM_CYCLES);
    env.gen_on = 0;
    nacks_before = env.stat_castout_nacks;
    while (!env.idle() && waited < STORM_DRAIN) begin
      cycles(1);
      waited++;
      if (waited % 1000 == 0) begin
        nacks_window.push_back(env.stat_castout_nacks - nacks_before);
        nacks_before = env.stat_castout_nacks;
      end
    end
    $display("STAT castout_set: %s: %0d castout snoops nacked and %0d retries while requests started, drained in %0d cycles",
             name, nacks_before - storm_nacks, env.stat_retry - storm_retries, waited);
    if (!env.idle()) begin
      int castouts = 0;
      int reads = 0;
      int l2_reads = 0;
      string per_thousand = "";
      foreach (env.flows[id])
        case (env.flows[id].origin)
          OR_CL_CASTOUT, OR_REM_CASTOUT: castouts++;
          OR_REM_READ, OR_CL_READ: reads++;
          OR_L2_READ: l2_reads++;
          default: ;
        endcase
      foreach (nacks_window[i])
        per_thousand = {per_thousand, $sformatf(" %0d", nacks_window[i])};
      env.error($sformatf("castout_set: %s: not drained %0d cycles after new requests stopped, %0d castouts, %0d ring reads and %0d L2 reads pending, castout snoops nacked per 1000 cycles:%s",
                          name, STORM_DRAIN, castouts, reads, l2_reads, per_thousand));
      env.gen_on = 0;
      core_reset_pulse();
      setup(0);
    end
    env.pool.delete();
    env.reads_on_requests = 0;
    env.cresp_max = 20;
    env.retry_limit = 40;
    env.snoop_delay_min = 30;
    env.snoop_delay_max = 40;
  endtask

  // R36: castouts to a pool of 16 lines of one set at QUAD_ID 1. Every cluster of the quadrant
  // keeps a queue of its own on its link, of castouts of pool lines that it holds, some with an
  // L2 READ of the line right behind, and of reads of lines that it does not hold. Outside nodes
  // read the lines with READ and READ_OWN, up to LIVELOCK_READERS nodes a line at once, and
  // outside clusters cast out lines that they hold. Every combined response comes 12 cycles after
  // its snoop, and every requester sends its snoop again LIVELOCK_RETRY cycles after RETRY. New
  // requests stop after STORM_CYCLES, and every one must be done within STORM_DRAIN.
  //
  // The ring then carries a snoop in every cycle, and the retried snoops come round in a fixed
  // order. Whether that order locked the RTL before the fix depends on where the storm stands when
  // new requests stop, and most generator seeds drained. Each storm therefore restarts the
  // generator at a seed that locked it, and repeats the lock only while the storm and the slices'
  // timing before the fix stay as they are.
  localparam int LIVELOCK_RETRY = 12;
  localparam int LIVELOCK_READERS = 4;
  localparam int LIVELOCK_SEED[3] = '{37, 133, 237};

  function automatic string in_flight_text();
    int castouts = env.count_flows(OR_CL_CASTOUT) + env.count_flows(OR_REM_CASTOUT);
    int reads = env.count_flows(OR_REM_READ) + env.count_flows(OR_CL_READ);
    int l2_reads = env.count_flows(OR_L2_READ);
    return $sformatf("%0d castouts, %0d ring reads and %0d L2 reads", castouts, reads, l2_reads);
  endfunction

  task automatic livelock_storm(bit accept, int threshold, int set, bit [7:0] tag_base, int seed);
    int nacks_window[$];
    int nacks_before;
    int waited = 0;
    int started[4];
    string name = $sformatf("storm on set %0d with CTRL.accept %0d threshold %0d", set, accept, threshold);
    core_reset_pulse();
    setup(1, accept, threshold);
    env.rng = new(seed);

    // three lines of the pool in each cluster, the fourth outside
    env.pool.delete();
    for (int i = 0; i < 16; i++) begin
      bit [33:0] line = line_at({tag_base, 4'(i)}, set);
      env.pool.push_back(line);
      void'(env.model.line_value(line));
      if (i % 4 != 3)
        env.give_l2(i / 4, line, (i % 2) ? ST_E : ST_M);
      else
        env.model.set_remote(line, ST_M, env.remote_node(), 0);
    end

    // agents
    env.cresp_min = CRESP_MIN;
    env.cresp_max = CRESP_MIN;
    env.retry_limit = 1000000;
    env.retry_min = LIVELOCK_RETRY;
    env.retry_max = LIVELOCK_RETRY;
    env.snoop_delay_min = 1;
    env.snoop_delay_max = 1;
    env.remote_nack_pct = 0;
    env.remote_accept_pct = 0;
    env.remote_keep_pct = 0;
    env.flow_timeout = NEVER;
    env.nack_offered = 1;
    env.max_cluster_flows = 12;
    env.storm_queue = 4;
    env.storm_castouts = 8;
    env.storm_l2_reads = 4;
    env.storm_cluster_pm = 200;
    env.storm_castout_pct = 60;
    env.storm_read_back_pct = 30;
    env.storm_rem_reads = 32;
    env.storm_rem_read_pm = 300;
    env.storm_readers = LIVELOCK_READERS;
    env.storm_own_pct = 5;
    env.storm_rem_castouts = 4;
    env.storm_rem_castout_pm = 50;
    started[0] = env.stat_castouts;
    started[1] = env.stat_l2_reads;
    started[2] = env.stat_rem_reads;
    started[3] = env.stat_rem_castouts;

    // new requests, then retries only
    nacks_before = env.stat_castout_nacks;
    env.storm_on = 1;
    for (int n = 0; n < STORM_CYCLES; n++) begin
      cycles(1);
      if (env.now % 1000 == 0) begin
        $display("STAT castout_livelock: %s: t=%0d %s in flight, %0d castout snoops nacked in 1000 cycles",
                 name, env.now, in_flight_text(), env.stat_castout_nacks - nacks_before);
        nacks_before = env.stat_castout_nacks;
      end
    end
    env.storm_on = 0;
    $display("STAT castout_livelock: %s: started %0d cluster castouts, %0d L2 reads, %0d outside reads and %0d outside castouts",
             name, env.stat_castouts - started[0], env.stat_l2_reads - started[1], env.stat_rem_reads - started[2],
             env.stat_rem_castouts - started[3]);
    $display("STAT castout_livelock: %s: %s in flight when new requests stopped", name, in_flight_text());
    nacks_before = env.stat_castout_nacks;
    while (!env.idle() && waited < STORM_DRAIN) begin
      cycles(1);
      waited++;
      if (waited % 1000 == 0) begin
        nacks_window.push_back(env.stat_castout_nacks - nacks_before);
        nacks_before = env.stat_castout_nacks;
        $display("STAT castout_livelock: %s: %0d cycles after the last new request %s in flight, %0d castout snoops nacked in 1000 cycles",
                 name, waited, in_flight_text(), nacks_window[$]);
      end
    end
    if (env.idle())
      $display("STAT castout_livelock: %s: drained %0d cycles after the last new request", name, waited);
    else begin
      string per_thousand = "";
      foreach (nacks_window[i])
        per_thousand = {per_thousand, $sformatf(" %0d", nacks_window[i])};
      env.error($sformatf("castout_livelock: %s: not drained %0d cycles after new requests stopped, %s pending, castout snoops nacked per 1000 cycles:%s",
                          name, STORM_DRAIN, in_flight_text(), per_thousand));
      $display("STAT castout_livelock: %s: %s", name, env.pending_text());
      core_reset_pulse();
      setup(0);
    end

    // bench defaults
    env.pool.delete();
    env.nack_offered = 0;
    env.flow_timeout = FLOW_TIMEOUT;
    env.max_cluster_flows = 4;
    env.cresp_max = 20;
    env.retry_limit = 40;
    env.retry_min = 2;
    env.retry_max = 12;
    env.snoop_delay_min = 30;
    env.snoop_delay_max = 40;
  endtask

  task automatic test_castout_livelock();
    livelock_storm(1, 0, 44, 8'h61, LIVELOCK_SEED[0]);
    livelock_storm(1, 63, 45, 8'h62, LIVELOCK_SEED[1]);
    livelock_storm(0, 32, 46, 8'h63, LIVELOCK_SEED[2]);
  endtask

  // R4: the castout data waits at the ring_rx sender while an L2 read of the kept line comes 10
  // cycles after its PLACE, so the read must wait for the fourth beat in the data SRAM and return
  // the kept line. A read at PLACE itself still meets the entry before PLACE has changed it.
  task automatic read_before_castout_data();
    l3_flow co[4];
    env.rx_hold = 1;
    for (int k = 0; k < 4; k++) begin
      env.give_l2(k, line_at(1700 + k, 50 + k), ST_M);
      co[k] = env.cl_castout(k, line_at(1700 + k, 50 + k), 10);
    end
    for (int waited = 0; waited < 400 && !(co[0].done && co[1].done && co[2].done && co[3].done); waited++)
      cycles(1);
    cycles(10);
    for (int k = 0; k < 4; k++)
      void'(env.cl_read(k, line_at(1700 + k, 50 + k), 0));
    cycles(60);
    env.rx_hold = 0;
    wait_idle(4000, "castout_read read before the castout data");
  endtask

  // R4: a castout followed at once by an L2 read of the same line, under read load
  task automatic test_castout_read();
    setup(0);
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 8; i++)
        keep(k, line_at(700 + 16 * k + i, i * 8 + k), ST_O, 1);
    wait_idle(4000, "castout_read setup");
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 8; i++)
        env.wl_supply[k].push_back(line_at(700 + 16 * k + i, i * 8 + k));
    for (int k = 2; k < 4; k++)
      env.wl_supply[k].push_back(line_at(700, 0));
    env.wl_supply_period = 3;
    env.wl_castouts = 0;
    env.wl_castout_lines[0].push_back(0);
    env.wl_castout_lines[1].push_back(0);
    env.wl_castout_lines[2].push_back(0);
    env.wl_castout_lines[3].push_back(0);
    env.wl_on = 1;
    env.read_after_place = 1;
    for (int r = 0; r < 12; r++) begin
      for (int k = 0; k < 2; k++) begin
        bit [33:0] line = line_at(800 + r, (r * 8 + k * 4 + 1) % 64);
        env.give_l2(k, line, ST_M);
        void'(env.cl_castout(k, line, 20));
      end
      cycles(40);
    end
    env.read_after_place = 0;
    env.read_after_accept = 1;
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 2; k++) begin
        bit [33:0] line = line_at(900 + r, (r * 8 + k * 4 + 2) % 64);
        env.give_l2(k, line, ST_M);
        void'(env.cl_castout(k, line, 20));
      end
      cycles(60);
    end
    env.read_after_accept = 0;
    // an L2 read of the kept line one cycle after its fourth CO_DATA beat at the top pins
    env.read_after_data = 1;
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 2; k++) begin
        bit [33:0] line = line_at(950 + r, (r * 8 + k * 4 + 3) % 64);
        env.give_l2(k, line, ST_M);
        void'(env.cl_castout(k, line, 20));
      end
      cycles(60);
    end
    env.read_after_data = 0;
    cycles(200);
    env.wl_on = 0;
    wait_idle(8000, "castout_read");
    read_before_castout_data();
    line_read_behind_castout_data();
  endtask

  // An L2 read of X fails on castout snoops of X in T1 and T2 and then gives way to snoops. Of the
  // snoops of X it may nack the one of its lost-once win and, once it has lost 3 lookups, the 3 of
  // one clearing. After the clearing, or once other lines' snoops follow, it takes the slot,
  // although a snoop comes every cycle.
  localparam int GIVE_WAY_BOUND = 40;
  localparam int GIVE_WAY_NACKS = 4;
  task automatic read_gives_way();
    bit [33:0] x = line_at(1100, 62);
    l3_snoop stream[$];
    l3_flow read;
    longint t_last;
    longint t_done = -1;
    int nacks = 0;
    env.filler_on = 1;
    cycles(20);
    for (int i = 0; i < 12; i++)
      stream.push_back(env.raw_snoop(K_CO_CLEAN, x, remote_src(i), 1 + i));
    read = env.cl_read(0, x, 0);
    read.l2_not_before = env.now + 4;
    cycles(14);
    t_last = stream[$].ts;
    while (t_done < 0 && env.now < t_last + 200) begin
      cycles(1);
      if (read.done)
        t_done = env.now;
    end
    env.filler_on = 0;
    wait_idle(2000, "snoop_storm read behind snoops of its line");
    if (read.t_accept < stream[0].ts || read.t_accept > t_last - 4)
      env.error($sformatf("bench: L2 read of line %h taken at t=%0d, outside the snoops of its line from t=%0d to %0d",
                          x, read.t_accept, stream[0].ts, t_last));
    foreach (stream[i])
      if (stream[i].observed && stream[i].answer[1])
        nacks++;
    if (nacks > GIVE_WAY_NACKS)
      env.error($sformatf("snoop_storm: %0d castout snoops of line %h nacked while an L2 read of the line gave way to them, at most %0d allowed",
                          nacks, x, GIVE_WAY_NACKS));
    $display("STAT snoop_storm: %0d of %0d castout snoops of line %h nacked while an L2 read of it waited", nacks,
             stream.size(), x);
    if (t_done < 0 || t_done > t_last + GIVE_WAY_BOUND)
      env.error($sformatf("snoop_storm: L2 read of line %h not answered within %0d cycles after the last snoop of its line at t=%0d, with other snoops every cycle (answered at t=%0d)",
                          x, GIVE_WAY_BOUND, t_last, t_done));
  endtask

  // An L2 READ of X takes a free slot at slice k one cycle behind a castout snoop of X, so its only
  // failure is that lookup ahead and it gives way. A snoop follows in every cycle from the next one.
  // It took its first slot without a snoop, so it nacks none as a new request. Behind snoops of X
  // it takes the slot only by a clearing, which nacks 3. Behind snoops of other sets the first one
  // it loses to passes the test, so it takes the slot 4 cycles after its first and nacks exactly
  // that cycle's snoop, and its MISS beat comes 4 cycles later than an undisturbed one.
  localparam int GIVE_WAY_STREAM = 16;
  localparam int GIVE_WAY_CLEAR_NACKS = 3;
  localparam int GIVE_WAY_SLOT = 4;
  localparam int MISS_CYCLES = 7 + HIT_SPINE_CYCLES;
  task automatic read_gives_way_once(int k, bit own_line);
    bit [33:0] x = line_at(1120 + 2 * k + own_line, 61);
    l3_snoop ahead;
    l3_snoop stream[GIVE_WAY_STREAM];
    l3_flow read;
    int nacked = 0;
    int first_nack = -1;
    read = env.cl_read(k, x, 0);
    read.l2_not_before = env.now + 6;
    ahead = env.raw_snoop(K_CO_CLEAN, x, remote_src(0), 5 - k);
    for (int i = 0; i < GIVE_WAY_STREAM; i++)
      if (own_line)
        stream[i] = env.raw_snoop(K_CO_CLEAN, x, remote_src(i + 1), 7 - k + i);
      else
        stream[i] = env.raw_snoop(K_READ, line_at(1150 + 16 * k + i, 40 + i), remote_src(i + 1), 7 - k + i);
    wait_idle(2000, "snoop_storm read giving way once");
    if (read.req == null || read.t_accept != ahead.ts + 1 + k || stream[0].ts != ahead.ts + 2) begin
      env.error($sformatf("bench: L2 read of line %h at t=%0d not one cycle behind the castout snoop at t=%0d at slice %0d",
                          x, read.t_accept, ahead.ts, k));
      return;
    end
    foreach (stream[i])
      if (stream[i].observed && stream[i].answer[1]) begin
        nacked++;
        if (first_nack < 0)
          first_nack = i;
      end
    if (own_line) begin
      if (nacked > GIVE_WAY_CLEAR_NACKS)
        env.error($sformatf("snoop_storm: %0d castout snoops of line %h nacked in slice %0d behind an L2 read that failed only on the lookup ahead of it, at most the %0d of a clearing allowed",
                            nacked, x, k, GIVE_WAY_CLEAR_NACKS));
    end else begin
      // stream[i] reaches the slice i + 1 cycles after the read
      if (nacked != 1 || first_nack + 1 != GIVE_WAY_SLOT)
        env.error($sformatf("snoop_storm: L2 read of line %h in slice %0d gave way to snoops of other sets and nacked %0d of them, the first %0d cycles after its first slot, expected one %0d cycles after",
                            x, k, nacked, first_nack + 1, GIVE_WAY_SLOT));
      if (!read.done || read.t_data - read.t_accept > MISS_CYCLES + GIVE_WAY_SLOT)
        env.error($sformatf("snoop_storm: L2 read of line %h in slice %0d gave way once and got its MISS beat %0d cycles after the request at the top pins, bound %0d",
                            x, k, read.t_data - read.t_accept, MISS_CYCLES + GIVE_WAY_SLOT));
    end
  endtask

  // R33: slice k holds X in S, and a READ snoop of X takes a snoop entry. Cluster k's L2 READ of X
  // loses its first cycle to a snoop, wins the next one under the lost-once rule and fails on that
  // entry, so it has lost 2 lookups when the entry's release wakes it. A snoop comes in every
  // cycle, so it loses once more and from the next cycle clears its way. Of the snoops in its first
  // two clearing cycles those of its set are answered nack and the others are looked up, and the
  // snoop of the third cycle is answered nack as the READ takes the slot. Every other snoop of the
  // stream misses and is looked up. The stream mixes X's set and another set in a fixed pattern.
  localparam int CLEAR_STREAM = 90;
  localparam int CLEAR_CRESP = 40;
  // No latency from a release to the woken request's first ask is specified, so the bench allows
  // CLEAR_WAKE_LIMIT cycles from the combined response at the top pins to the third cycle's snoop.
  localparam int CLEAR_WAKE_LIMIT = 20;
  int clear_cycles_in_set;
  int clear_cycles_other;
  task automatic clearing_after_lost_once(int k);
    int set = 50 + k;
    int other = 58 + k;
    bit [33:0] x = line_at(5400 + k, set);
    l3_flow holder;
    l3_flow read;
    l3_snoop stream[CLEAR_STREAM];
    bit in_set[CLEAR_STREAM];
    bit nacked[CLEAR_STREAM];
    bit expected[CLEAR_STREAM];
    int won = -1;
    int slot = -1;
    string seen = "";
    string wanted = "";
    keep(k, x, ST_S);
    wait_idle(3000, "snoop_storm clearing setup");
    env.cresp_min = CLEAR_CRESP;
    env.cresp_max = CLEAR_CRESP;
    holder = env.rem_read(x, 0, 1);
    for (int i = 0; i < CLEAR_STREAM; i++) begin
      in_set[i] = ((5 * i + 3 * k) % 7) < 3;
      stream[i] = env.raw_snoop(K_READ, line_at(5500 + 128 * k + i, in_set[i] ? set : other), remote_src(i), 2 + i);
    end
    read = env.cl_read(k, x, 0);
    read.l2_not_before = env.now + 12;
    wait_idle(3000, "snoop_storm clearing after a lost-once win");
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;

    if (read.req == null || !read.done || !read.expect_fill || holder.snoop == null) begin
      env.error($sformatf("snoop_storm: L2 READ of line %h behind a snoop entry of its line in slice %0d got no FILL",
                          x, k));
      return;
    end
    foreach (stream[i]) begin
      nacked[i] = stream[i].observed && stream[i].answer[1];
      expected[i] = 0;
      if (stream[i].ts == read.t_accept + 1 - k)
        won = i;
      if (nacked[i])
        slot = i;
    end
    if (won < 0 || holder.snoop.answer != A_ACK || stream[0].ts < holder.snoop.ts) begin
      env.error($sformatf("bench: clearing case in slice %0d not built, READ taken at t=%0d, stream from t=%0d, entry snoop answered %s",
                          k, read.t_accept, stream[0].ts, answer_name(holder.snoop.answer)));
      return;
    end

    // The READ loses its first cycle to stream[won - 1]
    expected[won] = 1;
    if (slot < won + 4 || slot + 4 >= CLEAR_STREAM || stream[slot].ts < holder.snoop.tc
        || stream[slot].ts > holder.snoop.tc + CLEAR_WAKE_LIMIT) begin
      env.error($sformatf("snoop_storm: L2 READ of line %h in slice %0d, woken by the release of its line's entry at t=%0d, took its slot with the snoop of t=%0d",
                          x, k, holder.snoop.tc, slot < 0 ? -1 : stream[slot].ts));
      return;
    end
    expected[slot] = 1;
    expected[slot - 1] = in_set[slot - 1];
    expected[slot - 2] = in_set[slot - 2];
    if (in_set[slot - 1])
      clear_cycles_in_set++;
    else
      clear_cycles_other++;
    if (in_set[slot - 2])
      clear_cycles_in_set++;
    else
      clear_cycles_other++;

    for (int i = won - 2; i <= slot + 2; i++) begin
      seen = {seen, nacked[i] ? "N" : (in_set[i] ? "s" : "o")};
      wanted = {wanted, expected[i] ? "N" : (in_set[i] ? "s" : "o")};
    end
    foreach (stream[i])
      if (nacked[i] != expected[i]) begin
        env.error($sformatf("snoop_storm: clearing in slice %0d after a lost-once win, snoop of t=%0d (set %0d) answered %s; answers from t=%0d seen %s, specified %s (N nack, s and o looked up in the READ's set and another)",
                            k, stream[i].ts, in_set[i] ? set : other, answer_name(stream[i].answer),
                            stream[won - 2].ts, seen, wanted));
        break;
      end
    if (read.t_data != stream[slot].ts + 13 + k)
      env.error($sformatf("snoop_storm: L2 READ of line %h in slice %0d took the slot with the snoop of t=%0d, first FILL beat at t=%0d, expected t=%0d",
                          x, k, stream[slot].ts, read.t_data, stream[slot].ts + 13 + k));
    $display("STAT snoop_storm: slice %0d, L2 READ lost to the snoop of t=%0d, entry released at t=%0d, slot with the snoop of t=%0d, answers %s",
             k, stream[won - 1].ts, holder.snoop.tc, stream[slot].ts, seen);
  endtask

  // An L2 READ hit one cycle behind an own castout of another set, at slice k, with a READ snoop
  // of another set in every cycle from the READ's cycle at the slice pin on. The castout takes the
  // slot at once and is looked up, so the READ finds no earlier request of its link waiting. It
  // loses one cycle to a snoop and wins the next by the lost-once rule, so its first beat comes
  // 8 cycles after it at the slice pins.
  localparam int BEHIND_STREAM = 12;
  localparam int BEHIND_RING_CASTOUT = 40;
  task automatic hit_behind_castout(int k);
    bit [33:0] x = line_at(1700 + k, 0);
    bit [33:0] v = line_at(1710 + k, 7);
    l3_flow castout;
    l3_flow read;
    l3_snoop stream[BEHIND_STREAM];
    keep(k, x, ST_E);
    env.give_l2(k, v, ST_S);
    env.model.set_remote(v, ST_I, 0, 1);
    wait_idle(3000, "snoop_storm hit behind a castout setup");

    castout = env.cl_castout(k, v, BEHIND_RING_CASTOUT);
    castout.l2_not_before = env.now + 6;
    read = env.cl_read(k, x, 0);
    read.l2_not_before = env.now + 6;
    // stream[i] is at slice k's pin i + 1 cycles after the castout, with the READ
    for (int i = 0; i < BEHIND_STREAM; i++)
      stream[i] = env.raw_snoop(K_READ, line_at(1720 + 16 * k + i, 30 + i), remote_src(i), 7 + i - k);
    wait_idle(3000, "snoop_storm hit behind a castout");

    if (read.req == null || read.t_accept != castout.t_accept + 1 || stream[0].ts != castout.t_accept + 1 - k) begin
      env.error($sformatf("bench: L2 READ of line %h at t=%0d not one cycle behind the castout at t=%0d with the snoops from t=%0d at slice %0d",
                          x, read.t_accept, castout.t_accept, stream[0].ts, k));
      return;
    end
    if (!read.done || env.model.l2(k, x) == ST_I) begin
      env.error($sformatf("snoop_storm: L2 READ of line %h behind a castout in slice %0d got no FILL", x, k));
      return;
    end
    $display("STAT snoop_storm: slice %0d, L2 READ hit one cycle behind a castout, first beat %0d cycles after the request at the top pins (bound %0d)",
             k, read.t_data - read.t_accept, HIT_BOUND);
    if (read.t_data - read.t_accept > HIT_BOUND)
      env.error($sformatf("snoop_storm: L2 READ hit of line %h in slice %0d one cycle behind a looked-up castout: first beat %0d cycles after the request at the top pins, bound %0d",
                          x, k, read.t_data - read.t_accept, HIT_BOUND));
  endtask

  // Cluster k's L2 CASTOUT of V reaches slice k's pin in cycle t, one cycle behind a castout
  // snoop of V from a sharer outside the quadrant. Its lookup from t+1 meets that snoop in T1 and
  // fails with nothing to wait for, so it gives way, and as no snoop follows it takes the free slot
  // in t+4. An L2 READ hit of X at the pin in t+gap then finds no request of its link waiting, and
  // its first beat comes exactly 7 cycles after it at the slice pins.
  // The cluster sends no L2 CASTOUT while another requester's READ snoop of the line waits for its
  // combined response, so the case meets the castout with a castout snoop of V instead. With
  // CTRL.accept clear that snoop misses, takes no entry and fails the castout in the same way.
  localparam int YIELD_RING_CASTOUT = 40;
  localparam int HIT_CYCLES = 7 + HIT_SPINE_CYCLES;
  task automatic hit_behind_yield(int k, int gap);
    bit [33:0] x = line_at(1900 + 8 * k + gap, 0);
    bit [33:0] v = line_at(1940 + 8 * k + gap, 7);
    l3_flow castout;
    l3_flow read;
    l3_snoop ahead;
    l3_snoop ring_castout = null;
    int latency;
    keep(k, x, ST_E);
    env.give_l2(k, v, ST_S);
    env.model.set_remote(v, ST_I, 0, 1);
    wait_idle(3000, "snoop_storm hit behind a yielding castout setup");

    env.snoop_log.delete();
    env.log_snoops = 1;
    castout = env.cl_castout(k, v, YIELD_RING_CASTOUT);
    castout.l2_not_before = env.now + 6;
    read = env.cl_read(k, x, 0);
    read.l2_not_before = env.now + 6 + gap;
    // at slice k's pin one cycle before the castout
    ahead = env.raw_snoop(K_CO_CLEAN, v, remote_src(0), 5 - k);
    wait_idle(3000, "snoop_storm hit behind a yielding castout");
    env.log_snoops = 0;

    // the case as built at the pins
    if (read.req == null || castout.req == null || read.t_accept != castout.t_accept + gap
        || ahead.ts != castout.t_accept - 1 - k) begin
      env.error($sformatf("bench: L2 READ of line %h at t=%0d not %0d cycles behind the castout at t=%0d, or the castout snoop of line %h at t=%0d not one cycle ahead of it at slice %0d",
                          x, read.t_accept, gap, castout.t_accept, v, ahead.ts, k));
      return;
    end
    if (!ahead.observed || ahead.answer[1]) begin
      env.error($sformatf("bench: castout snoop of line %h at t=%0d answered %s, so it was not looked up ahead of the L2 castout in slice %0d",
                          v, ahead.ts, answer_name(ahead.answer), k));
      return;
    end
    foreach (env.snoop_log[i]) begin
      l3_snoop s = env.snoop_log[i];
      if (s.flow_id == castout.id) begin
        if (ring_castout == null)
          ring_castout = s;
      end else if (s != ahead && s.ts <= read.t_data) begin
        env.error($sformatf("bench: snoop %s of line %h at t=%0d between the castout snoop of line %h and the READ's first beat at t=%0d",
                            kind_name(s.kind), s.line, s.ts, v, read.t_data));
        return;
      end
    end

    // castout in its entry by its ring snoop
    if (ring_castout == null || !ring_castout.observed || ring_castout.answer[1])
      env.error($sformatf("snoop_storm: L2 castout of line %h in slice %0d not in its castout entry at its ring castout snoop (t=%0d)",
                          v, k, ring_castout == null ? -1 : ring_castout.ts));
    if (!read.done || env.model.l2(k, x) == ST_I) begin
      env.error($sformatf("snoop_storm: L2 READ of line %h behind a yielding castout in slice %0d got no FILL", x, k));
      return;
    end

    latency = int'(read.t_data - read.t_accept);
    $display("STAT snoop_storm: slice %0d, L2 READ hit %0d cycles behind a castout that gave way, first beat %0d cycles after the request at the top pins (expected %0d, bound %0d)",
             k, gap, latency, HIT_CYCLES, HIT_BOUND);
    if (latency > HIT_BOUND)
      env.error($sformatf("snoop_storm: L2 READ hit of line %h in slice %0d %0d cycles behind a castout that gave way: first beat %0d cycles after the request at the top pins, bound %0d",
                          x, k, gap, latency, HIT_BOUND));
    else if (latency != HIT_CYCLES)
      env.error($sformatf("snoop_storm: L2 READ hit of line %h in slice %0d %0d cycles behind a castout that gave way, with no snoop in its way: first beat %0d cycles after the request at the top pins, expected %0d",
                          x, k, gap, latency, HIT_CYCLES));
  endtask

  // R6, R9: a snoop every cycle with L2 traffic, progress and the hit bound
  task automatic test_snoop_storm();
    setup(0);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 12; i++)
        keep(k, line_at(1000 + 16 * k + i, 3 * i + k), ST_M);
    wait_idle(6000, "snoop_storm setup");
    env.filler_on = 1;
    cycles(50);
    for (int i = 0; i < 16; i++) begin
      void'(env.cl_read(i % 4, line_at(1000 + 16 * (i % 4) + i / 4, 3 * (i / 4) + i % 4), 0));
      cycles(70);
    end
    for (int k = 0; k < 4; k++)
      for (int i = 4; i < 8; i++)
        void'(env.cl_read(k, line_at(1000 + 16 * k + i, 3 * i + k), 0));
    cycles(400);
    for (int k = 0; k < 4; k++)
      for (int i = 8; i < 12; i++)
        void'(env.rem_read(line_at(1000 + 16 * k + i, 3 * i + k), i % 2, 1 + i));
    env.fill_pool(40, 8, 30, 8'h31);
    env.pm_castout = 20;
    env.pm_read_hit = 20;
    env.pm_read_miss = 10;
    env.pm_rem_read = 40;
    env.gen_on = 1;
    cycles(1500);
    env.gen_on = 0;
    cycles(400);
    env.filler_on = 0;
    wait_idle(6000, "snoop_storm");
    if (env.hit_free_count == 0)
      env.error("snoop_storm: no L2 hit found its bank and dout free, the hit bound was not checked");
    read_gives_way();
    for (int k = 0; k < 4; k++) begin
      read_gives_way_once(k, 1);
      read_gives_way_once(k, 0);
    end
    read_behind_snoop_stream();
    for (int k = 0; k < 4; k++)
      clearing_after_lost_once(k);
    for (int k = 0; k < 4; k++)
      hit_behind_castout(k);
    for (int k = 0; k < 4; k++)
      for (int gap = 4; gap <= 5; gap++)
        hit_behind_yield(k, gap);
    if (clear_cycles_in_set == 0 || clear_cycles_other == 0)
      env.error($sformatf("bench: clearing cycles met %0d snoops of the READ's set and %0d of another, both kinds needed",
                          clear_cycles_in_set, clear_cycles_other));
  endtask

  // R5, R7: core reset alone in mid-traffic, then traffic in the first cycle after it
  task automatic test_core_reset();
    bit [31:0] status;
    longint release_at;
    l3_snoop probes[4];
    setup(1);
    // one line held in every slice before the reset, looked up again after the sweep
    for (int k = 0; k < 4; k++)
      keep(k, line_at(1240 + k, 10 + k), ST_M);
    wait_idle(3000, "core_reset kept lines");
    env.fill_pool(48, 6, 10, 8'h41);
    env.pm_castout = 40;
    env.pm_read_hit = 30;
    env.pm_read_miss = 10;
    env.pm_rem_read = 60;
    env.pm_rem_read_own = 10;
    env.pm_rem_castout = 10;
    env.pm_junk = 10;
    env.gen_on = 1;
    env.filler_on = 1;
    cycles(1200);
    fork
      begin
        reg_read_word(slice_reg(2, S_STATUS), status);
        if (status[12:8] !== 5'd0 || status[31:13] !== 0 || status[7:1] !== 0)
          env.error($sformatf("STATUS read across core reset: %h", status));
      end
      begin
        wait (reg_req === 1'b1);
        @(posedge cfg_clk);
        @(negedge clk_core);
        #(0.21);
        core_rst_n = 0;
        cycles(12);
        #(0.33);
        core_rst_n = 1;
      end
    join
    env.gen_on = 0;
    env.filler_on = 0;
    cycles(2);
    release_at = env.release_edge;
    while (env.now + 1 < release_at + QUIET_CYCLES)
      @(negedge clk_core);
    // first cycle after the quiet time
    begin
      l3_snoop s = env.raw_snoop(K_READ, line_at(1200, 1), 8'h0A, 0);
      env.give_l2(1, line_at(1201, 2), ST_M);
      void'(env.cl_read(0, line_at(1202, 3), 1));
      void'(env.cl_castout(1, line_at(1201, 2), 90));
      for (int i = 0; i < 5; i++)
        void'(env.cl_read(2, line_at(1210 + i, 4 + i), 0));
      // more requests than the link stage and skid buffer hold while the sweep keeps l2_ready low
      for (int c = 0; c < 4; c++)
        if (c != 2)
          for (int i = 0; i < 6; i++)
            void'(env.cl_read(c, line_at(1220 + 8 * c + i, 20 + i), 0));
      env.junk_beat(1);
      env.filler_on = 1;
      cycles(120);
      expect_answer(s, 1, "snoop in the first cycle after the quiet time");
    end
    env.filler_on = 0;
    wait_idle(4000, "core_reset restart");
    for (int k = 0; k < 4; k++)
      probes[k] = env.raw_snoop(K_READ, line_at(1240 + k, 10 + k), remote_src(k), 1 + k);
    wait_idle(2000, "core_reset lines kept before the reset");
    for (int k = 0; k < 4; k++)
      if (!probes[k].observed || probes[k].answer != A_NONE)
        env.error($sformatf("core_reset: READ of line %h, kept in slice %0d before the reset, answered %s after the sweep, expected a miss",
                            probes[k].line, k, answer_name(probes[k].answer)));
    reg_expect(R_QUAD_ID, 0, "QUAD_ID after core reset");
    set_quad(1);
    cycles(100);
    env.pool.delete();
    env.fill_pool(48, 6, 10, 8'h42);
    env.gen_on = 1;
    cycles(1000);
    env.gen_on = 0;
    wait_idle(6000, "core_reset traffic");
    reset_under_snoops(3);
    reset_under_snoops(2);
  endtask

  // READ snoops in every cycle, each with its combined response 12 cycles later, then core_rst_n
  // low across exactly the given number of clk_core edges. No partial response may follow the
  // reset until the ring sends snoops again.
  task automatic reset_under_snoops(int edges);
    setup(1);
    env.cresp_min = CRESP_MIN;
    env.cresp_max = CRESP_MIN;
    env.filler_on = 1;
    cycles(100);
    @(negedge clk_core);
    #(0.21 * period_ns);
    core_rst_n = 0;
    env.filler_on = 0;
    repeat (edges) @(posedge clk_core);
    #(0.33 * period_ns);
    core_rst_n = 1;
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;
    cycles(4);
    if (env.release_edge - env.reset_start != edges)
      env.error($sformatf("bench: core_rst_n seen low for %0d edges, meant %0d", env.release_edge - env.reset_start, edges));
    cycles(QUIET_CYCLES + 40);
    setup(1);
    void'(env.raw_snoop(K_READ, line_at(1230 + edges, 5), 8'h0B, 1));
    wait_idle(2000, $sformatf("core_reset after a reset of %0d edges", edges));
  endtask

  // cfg_rst_n alone in mid-traffic, a register access in the first cycle after it
  bit cfg_reset_check;
  always @(posedge cfg_clk) begin
    if (cfg_reset_check && reg_ack === 1'b1)
      env.error("reg_ack high while cfg_clk logic is in reset");
  end

  task automatic test_cfg_reset();
    bit [31:0] data;
    setup(2);
    env.fill_pool(48, 6, 20, 8'h51);
    env.pm_castout = 40;
    env.pm_read_hit = 30;
    env.pm_read_miss = 10;
    env.pm_rem_read = 60;
    env.pm_junk = 10;
    env.gen_on = 1;
    env.filler_on = 1;
    reg_write_word(R_SCRATCH, 32'h1111_1111);
    cycles(300);
    fork
      begin
        bit ok;
        reg_access(1, R_SCRATCH, 32'h2222_2222, data, ok);
      end
      begin
        wait (reg_req === 1'b1);
        @(posedge cfg_clk);
        #(0.7);
        cfg_rst_n = 0;
        reg_aborted = 1;
        reg_req <= 0;
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        #(0.1);
        cfg_reset_check = 1;
        repeat (4) @(posedge cfg_clk);
        #(1.1);
        cfg_reset_check = 0;
        cfg_rst_n = 1;
      end
    join
    reg_read_word(R_SCRATCH, data);
    if (data !== 32'h1111_1111 && data !== 32'h2222_2222)
      env.error($sformatf("SCRATCH after cfg reset: %h", data));
    reg_expect(R_ID, 32'h4C33_5100, "ID after cfg reset");
    reg_expect(R_QUAD_ID, 2, "QUAD_ID after cfg reset");
    cycles(1000);
    env.gen_on = 0;
  endtask

  // every register, unmapped space and the QUAD_ID broadcast
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0};
    while (env.now <= env.release_edge + QUIET_CYCLES)
      @(negedge clk_core);
    reg_expect(R_ID, 32'h4C33_5100, "ID");
    reg_expect(R_QUAD_ID, 0, "QUAD_ID reset");
    reg_expect(R_SCRATCH, 0, "SCRATCH reset");
    wait_sweep();
    reg_expect(R_TX_BEATS, 0, "RING_TX_BEATS reset");
    reg_expect(R_RX_BEATS, 0, "RING_RX_BEATS reset");
    reg_expect(R_SNOOPS, 0, "SNOOPS reset");
    reg_expect(R_DROPPED, 0, "DROPPED_BEATS reset");
    for (int k = 0; k < 4; k++) begin
      reg_expect(slice_reg(k, S_CTRL), 32'h0000_2000, $sformatf("slice %0d CTRL reset", k));
      reg_expect(slice_reg(k, S_QUAD), 0, $sformatf("slice %0d QUAD reset", k));
      reg_expect(slice_reg(k, S_STATUS), 1, $sformatf("slice %0d STATUS after sweep", k));
      for (int r = 12'h00C; r <= 12'h028; r += 4)
        reg_expect(slice_reg(k, 12'(r)), 0, $sformatf("slice %0d register %h reset", k, r));
    end
    // read-write registers
    foreach (patterns[i]) begin
      reg_write_word(R_SCRATCH, patterns[i]);
      reg_expect(R_SCRATCH, patterns[i], "SCRATCH");
      for (int k = 0; k < 4; k++) begin
        reg_write_word(slice_reg(k, S_SCRATCH), patterns[i] ^ 32'(k));
        reg_expect(slice_reg(k, S_SCRATCH), patterns[i] ^ 32'(k), $sformatf("slice %0d SCRATCH", k));
      end
    end
    reg_write_word(R_SCRATCH, 32'h1234_5678);
    reg_expect(R_SCRATCH | 16'h3, 32'h1234_5678, "SCRATCH with address bits [1:0] set");
    for (int k = 0; k < 4; k++) begin
      reg_write_word(slice_reg(k, S_CTRL), 32'hFFFF_FFFF);
      reg_expect(slice_reg(k, S_CTRL), 32'h0000_3F01, $sformatf("slice %0d CTRL all ones", k));
      reg_write_word(slice_reg(k, S_CTRL), 32'h0000_1500);
      reg_expect(slice_reg(k, S_CTRL), 32'h0000_1500, $sformatf("slice %0d CTRL", k));
      reg_write_word(slice_reg(k, S_QUAD), 32'hFFFF_FFFE);
      reg_expect(slice_reg(k, S_QUAD), 32'h2, $sformatf("slice %0d QUAD", k));
      reg_write_word(slice_reg(k, S_STATUS), 32'hFFFF_FFFF);
      reg_expect(slice_reg(k, S_STATUS), 1, $sformatf("slice %0d STATUS after a write", k));
    end
    reg_write_word(R_ID, 0);
    reg_expect(R_ID, 32'h4C33_5100, "ID after a write");
    for (int q = 3; q >= 0; q--) begin
      reg_write_word(R_QUAD_ID, 32'hFFFF_FFFC | 32'(q));
      reg_expect(R_QUAD_ID, 32'(q), "QUAD_ID");
      for (int k = 0; k < 4; k++)
        reg_expect(slice_reg(k, S_QUAD), 32'(q), $sformatf("slice %0d QUAD after QUAD_ID broadcast", k));
    end
    // unmapped space
    for (int space = 5; space < 16; space += 2) begin
      reg_write_word({4'(space), 12'h018}, 32'hDEAD_BEEF);
      reg_expect({4'(space), 12'h018}, 0, $sformatf("space %0d", space));
      reg_expect({4'(space), 12'h028}, 0, $sformatf("space %0d", space));
    end
    reg_write_word(16'h001C, 32'hDEAD_BEEF);
    reg_expect(16'h001C, 0, "spine offset 01C");
    reg_expect(16'h0FFC, 0, "spine offset FFC");
    reg_write_word(16'h0418, 32'hDEAD_BEEF);
    reg_expect(16'h0418, 0, "spine offset 418");
    for (int k = 0; k < 4; k++) begin
      reg_write_word(slice_reg(k, 12'h02C), 32'hDEAD_BEEF);
      reg_expect(slice_reg(k, 12'h02C), 0, $sformatf("slice %0d offset 02C", k));
      reg_expect(slice_reg(k, 12'hFFC), 0, $sformatf("slice %0d offset FFC", k));
      reg_expect(slice_reg(k, 12'h428), 0, $sformatf("slice %0d offset 428", k));
      reg_expect(slice_reg(k, S_SCRATCH), 32'h0 ^ 32'(k), $sformatf("slice %0d SCRATCH after unmapped writes", k));
    end
    reg_expect(R_SCRATCH, 32'h1234_5678, "SCRATCH after unmapped writes");

    // counters against known traffic
    set_quad(1);
    for (int k = 0; k < 4; k++)
      set_ctrl(k, 0, 32);
    cycles(100);
    begin
      bit [33:0] held[4];
      int lookups[4];
      int hits[4];
      for (int k = 0; k < 4; k++) begin
        held[k] = line_at(1300 + k, 4 * k);
        keep(k, held[k], ST_O, 1);
      end
      wait_idle(4000, "registers keep");
      for (int k = 0; k < 4; k++) begin
        reg_read_word(slice_reg(k, S_LOOKUPS), data);
        lookups[k] = data;
        reg_read_word(slice_reg(k, S_HITS), data);
        hits[k] = data;
        reg_expect(slice_reg(k, S_NACKS), 0, $sformatf("slice %0d NACKS", k));
      end
      for (int k = 0; k < 4; k++) begin
        void'(env.rem_read(held[k], 0, 1));
        cycles(60);
        void'(env.raw_snoop(K_READ, line_at(1310 + k, 4 * k), 8'h0B, 1));
        cycles(60);
      end
      wait_idle(3000, "registers snoops");
      void'(env.cl_read(2, held[2], 0));
      cycles(60);
      void'(env.cl_read(3, line_at(1320, 9), 0));
      wait_idle(3000, "registers L2 reads");
      for (int k = 0; k < 4; k++) begin
        reg_expect(slice_reg(k, S_LOOKUPS), 32'(lookups[k] + 8 + (k >= 2 ? 1 : 0)),
                   $sformatf("slice %0d LOOKUPS after 8 snoops and %0d L2 reads", k, k >= 2));
        reg_expect(slice_reg(k, S_HITS), 32'(hits[k] + 1 + (k == 2 ? 1 : 0)), $sformatf("slice %0d HITS", k));
        reg_expect(slice_reg(k, S_NACKS), 0, $sformatf("slice %0d NACKS", k));
      end
    end
    // history: own misses served by a cache and by memory
    begin
      set_ctrl(0, 0, 1);
      env.give_l2(1, line_at(1330, 11), ST_M);
      void'(env.cl_castout(1, line_at(1330, 11), 20));
      wait_idle(3000, "registers history setup");
      void'(env.cl_read(0, line_at(1330, 11), 1));
      void'(env.cl_read(0, line_at(1331, 12), 1));
      wait_idle(3000, "registers history");
      reg_expect(slice_reg(0, S_HISTORY), 32'(env.model.history_count(0)), "slice 0 HISTORY");
    end
    // dropped and received beats
    for (int i = 0; i < 5; i++)
      env.junk_beat(i % 2);
    wait_idle(1000, "registers junk");
    // CO_DATA for a set without a castout entry is discarded, then header parity failures are counted
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 3; i++)
        env.stray_beat(k, 6'(17 * i + k), 0);
    wait_idle(1000, "registers stray castout data");
    for (int i = 0; i < 32; i++)
      for (int k = 0; k < 4; k++)
        if (i < 17 + 5 * k)
          env.stray_beat(k, 6'(i), 1);
    wait_idle(2000, "registers parity errors");
    check_counters("registers");
    set_ctrl(0, 0, 32);
  endtask

  // A read that hit holds its way until its FILL has left. A castout of the set looked up
  // meanwhile must take another way, or its data would overwrite the line before the read.
  task automatic held_way_not_victim();
    l3_snoop guarded[4];
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 2; i++)
        keep(k, line_at(1460 + 4 * k + i, 60 + k), ST_M);
    wait_idle(4000, "credits held way setup");
    env.tx_hold = 1;
    for (int i = 0; i < 9; i++)
      for (int k = 0; k < 4; k++)
        void'(env.rem_read(line_at(1400 + 16 * k + i, 6 * i + k), 0, 1 + 4 * i + k));
    cycles(100);
    for (int k = 0; k < 4; k++)
      void'(env.cl_read(k, line_at(1460 + 4 * k + 1, 60 + k), 0));
    cycles(20);
    for (int k = 0; k < 4; k++)
      guarded[k] = env.raw_snoop(K_READ, line_at(1460 + 4 * k + 1, 60 + k), 8'h1C, 1 + k);
    cycles(20);
    for (int k = 0; k < 4; k++) begin
      env.give_l2(k, line_at(1460 + 4 * k + 2, 60 + k), ST_M);
      void'(env.cl_castout(k, line_at(1460 + 4 * k + 2, 60 + k), 4));
    end
    cycles(200);
    for (int k = 0; k < 4; k++)
      expect_answer(guarded[k], 1, $sformatf("READ of a line whose L2 hit waits behind a ring_tx stall in slice %0d", k));
    env.tx_hold = 0;
    wait_idle(6000, "credits held way");
  endtask

  // The same with the read's way in way 1, in eight rounds that move its transfer entry up the
  // tracker. Six supplies a slice stall behind ring_tx, and those that leave free the lowest entries.
  // Round n then sends n READs of lines held as S, which take the lowest free entries ahead of the read.
  localparam int HELD_SETS[8] = '{5, 11, 17, 23, 29, 35, 41, 53};
  task automatic held_way_behind_entries(int reads);
    int set = HELD_SETS[reads];
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 2; i++)
        keep(k, line_at(4000 + 64 * k + 4 * reads + i, set), ST_M);
    wait_idle(4000, "credits held way setup");
    env.tx_hold = 1;
    for (int i = 0; i < 6; i++)
      for (int k = 0; k < 4; k++)
        void'(env.rem_read(line_at(1400 + 16 * k + i, 6 * i + k), 0, 1 + 4 * i + k));
    cycles(100);
    env.cresp_min = 40;
    env.cresp_max = 40;
    for (int i = 0; i < reads; i++)
      for (int k = 0; k < 4; k++)
        void'(env.rem_read(line_at(4050 + 64 * k + i, 59), 0, 1 + 4 * i + k));
    cycles(4 * reads);
    for (int k = 0; k < 4; k++) begin
      l3_flow co;
      void'(env.cl_read(k, line_at(4000 + 64 * k + 4 * reads + 1, set), 0));
      env.give_l2(k, line_at(4000 + 64 * k + 4 * reads + 2, set), ST_M);
      co = env.cl_castout(k, line_at(4000 + 64 * k + 4 * reads + 2, set), 4);
      co.l2_not_before = env.now + 8;
    end
    cycles(20);
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;
    cycles(180);
    env.tx_hold = 0;
    wait_idle(6000, "credits held way behind entries");
  endtask

  // Four L2 READ misses a cluster fill the miss notices of every slice behind a stalled ring_tx.
  // A fifth READ miss waits for a notice and asks for the slot only once one is sent. Castout
  // snoops of its set come in every cycle meanwhile, and UPGRADEs free entries, so each fifth READ
  // may nack one of them, as a new request, and nothing else is nacked.
  localparam int NOTICE_STREAM = 140;
  task automatic reads_wait_for_notices();
    l3_snoop stream[$];
    int nacked = 0;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 4; i++)
        void'(env.cl_read(k, line_at(3300 + 8 * k + i, 35 + i), 0));
    cycles(60);
    for (int i = 0; i < NOTICE_STREAM; i++)
      stream.push_back(env.raw_snoop(K_CO_CLEAN, line_at(3400 + i, 28), remote_src(i), 1 + i));
    cycles(10);
    for (int k = 0; k < 4; k++)
      void'(env.cl_read(k, line_at(3390 + k, 28), 0));
    cycles(30);
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < 4; k++)
        void'(env.rem_upgrade(line_at(1560 + 4 * k + j, 34)));
      cycles(20);
    end
    for (int waited = 0; waited < 400 && !stream[$].observed; waited++)
      cycles(1);
    foreach (stream[i])
      if (stream[i].answer[1])
        nacked++;
    if (nacked > 4)
      env.error($sformatf("credits: %0d castout snoops of set 28 nacked while a READ miss of the set waited in each slice for a miss notice behind a stalled ring_tx, at most 4 allowed",
                          nacked));
  endtask

  // credit stalls on ring_tx and back-pressure on ring_rx
  task automatic test_credits();
    setup(0);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 10; i++)
        keep(k, line_at(1400 + 16 * k + i, 6 * i + k), ST_O, 1);
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 3; j++)
        keep(k, line_at(1560 + 4 * k + j, 34), ST_O, 1);
      for (int i = 0; i < 7; i++)
        keep(k, line_at(4050 + 64 * k + i, 59), ST_S);
    end
    wait_idle(6000, "credits setup");
    held_way_not_victim();
    for (int reads = 0; reads < 8; reads++)
      held_way_behind_entries(reads);
    // ring_tx stall
    env.tx_hold = 1;
    env.retry_limit = 1000;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 6; i++)
        void'(env.rem_read(line_at(1400 + 16 * k + i, 6 * i + k), 0, 1 + 2 * i));
    cycles(400);
    if (env.tx_outstanding != TX_CREDITS)
      env.error($sformatf("credits: %0d beats outstanding on ring_tx with credits withheld, expected %0d",
                          env.tx_outstanding, TX_CREDITS));
    reads_wait_for_notices();
    env.tx_hold = 0;
    wait_idle(6000, "credits ring_tx");
    // ring_rx back-pressure: castout data into slice 0 while its banks serve reads
    for (int i = 0; i < 10; i++)
      env.wl_supply[0].push_back(line_at(1400 + i, 6 * i));
    for (int k = 1; k < 4; k++)
      env.wl_supply[k].push_back(line_at(1400 + 16 * k, k));
    env.wl_castout_lines[0].push_back(0);
    env.wl_castout_lines[1].push_back(0);
    env.wl_castout_lines[2].push_back(0);
    env.wl_castout_lines[3].push_back(0);
    env.wl_supply_period = 2;
    env.wl_castouts = 0;
    env.wl_on = 1;
    for (int i = 0; i < 40; i++) begin
      env.give_l2(0, line_at(1500 + i, (i * 5 + 1) % 64), ST_M);
      void'(env.cl_castout(0, line_at(1500 + i, (i * 5 + 1) % 64), 20));
      if (i % 8 == 7) begin
        env.rx_hold = 1;
        cycles(20);
        env.rx_hold = 0;
      end
      env.junk_beat(i % 2);
      cycles(6);
    end
    cycles(300);
    env.wl_on = 0;
    wait_idle(8000, "credits ring_rx");
    $display("STAT credits: ring_rx sender short of credits for its next packet for %0d cycles, at most %0d of %0d beats outstanding",
             env.rx_stall_cycles, RX_CREDITS - env.rx_credits_min, RX_CREDITS);
    // tracker full behind a stalled ring_tx
    env.tx_hold = 1;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 10; i++)
        void'(env.rem_read(line_at(1400 + 16 * k + i, 6 * i + k), 0, 1 + i));
    cycles(300);
    env.tx_hold = 0;
    wait_idle(8000, "credits tracker");
    for (int k = 0; k < 4; k++)
      read_of_accepted_line(k);
    fill_on_few_tx_credits();
    fill_on_few_dout_credits();
  endtask

  // A READ whose line has a live entry waits for the release of that entry, also when it misses
  // while 4 miss notices wait, because a notice that leaves cannot lift a tracker hit. Slice k
  // accepts a castout of line X from outside the quadrant, and its CO_DATA is held at the
  // ring_rx sender. Cluster k reads X behind four MISS notices that a stalled ring_tx holds in
  // the slice. The notices then leave, and the read must not be looked up again until the
  // accept entry is freed.
  task automatic read_of_accepted_line(int k);
    bit [33:0] x = line_at(3600 + k, 58);
    bit [31:0] lookups_waiting;
    bit [31:0] lookups_after;
    l3_flow misses[4];
    l3_flow co;
    l3_flow read;
    int waited = 0;
    set_ctrl(k, 1, 32);
    cycles(40);

    // notices held behind supplies
    env.tx_hold = 1;
    for (int i = 0; i < 9; i++)
      void'(env.rem_read(line_at(1400 + 16 * k + i, 6 * i + k), 0, 1 + 2 * i));
    cycles(80);
    for (int j = 0; j < 4; j++)
      misses[j] = env.cl_read(k, line_at(3610 + 4 * k + j, 58), 0);
    cycles(40);

    // accept entry of X, and the read of X behind it
    env.rx_hold = 1;
    env.give_remote(x, ST_O, 0);
    co = env.rem_castout(x, 1);
    env.fix_cresp(co.snoop, 44);
    wait_observed(co, "credits castout accepted beside held notices");
    read = env.cl_read(k, x, 0);
    wait_taken(read, "credits read of an accepted line");
    cycles(20);
    reg_read_word(slice_reg(k, S_LOOKUPS), lookups_waiting);
    if (co.snoop.answer != A_SUP)
      env.error($sformatf("credits: castout of line %h from outside the quadrant answered %s in slice %0d, expected supplier",
                          x, answer_name(co.snoop.answer), k));

    // notices leave while the accept entry waits for its data
    env.tx_hold = 0;
    while (waited < 600 && !(misses[0].done && misses[1].done && misses[2].done && misses[3].done)) begin
      cycles(1);
      waited++;
    end
    if (waited >= 600)
      env.error($sformatf("credits: MISS beats of cluster %0d not all sent %0d cycles after ring_tx was freed", k, waited));
    cycles(20);
    reg_read_word(slice_reg(k, S_LOOKUPS), lookups_after);
    if (lookups_after != lookups_waiting)
      env.error($sformatf("credits: slice %0d did %0d lookups after its miss notices left, while its READ of line %h waited for the accept entry of the line",
                          k, lookups_after - lookups_waiting, x));
    env.rx_hold = 0;
    wait_idle(3000, "credits read of an accepted line");
    set_ctrl(k, 0, 32);
    if (!answered(read) || !read.expect_fill)
      env.error($sformatf("credits: READ of line %h, kept from an accepted castout in slice %0d, got no FILL", x, k));
  endtask

  // Three supplies and two MISS beats take 14 of the 16 ring_tx credits, and then an L2 hit of
  // slice 1 is ready. Credits come back one every TRICKLE_GAP cycles, and the hit's FILL must
  // leave in four consecutive cycles.
  localparam int TRICKLE_GAP = 12;
  task automatic fill_on_few_tx_credits();
    bit [33:0] x = line_at(3500, 44);
    l3_flow hit;
    int waited = 0;
    keep(1, x, ST_E);
    wait_idle(3000, "credits few ring_tx credits setup");
    env.tx_hold = 1;
    void'(env.rem_read(line_at(1400, 0), 0, 1));
    void'(env.rem_read(line_at(1400 + 32, 2), 0, 3));
    void'(env.rem_read(line_at(1400 + 48, 3), 0, 5));
    void'(env.cl_read(0, line_at(3510, 45), 0));
    void'(env.cl_read(0, line_at(3511, 46), 0));
    while (env.tx_outstanding < TX_CREDITS - 2 && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (env.tx_outstanding != TX_CREDITS - 2)
      env.error($sformatf("credits: %0d ring_tx beats outstanding before the L2 hit, meant %0d",
                          env.tx_outstanding, TX_CREDITS - 2));
    hit = env.cl_read(1, x, 0);
    cycles(40);
    env.tx_credit_gap = TRICKLE_GAP;
    env.tx_hold = 0;
    wait_idle(3000, "credits few ring_tx credits");
    env.tx_credit_gap = 0;
    if (!hit.done || !hit.expect_fill)
      env.error($sformatf("credits: L2 hit of line %h with 2 ring_tx credits got no FILL", x));
  endtask

  // Slice 1 sends five MISS beats behind a stalled ring_tx, so the spine holds them and slice 1
  // keeps 3 of its 8 dout credits. An L2 hit of slice 1 follows, and ring_tx is then freed. A FILL
  // broken on dout leaves broken on ring_tx when the switch reaches it before its last beat.
  task automatic fill_on_few_dout_credits();
    bit [33:0] x = line_at(3520, 47);
    l3_flow hit;
    int waited = 0;
    keep(1, x, ST_E);
    wait_idle(3000, "credits few dout credits setup");
    env.tx_hold = 1;
    for (int k = 0; k < 4; k++)
      if (k != 1)
        void'(env.rem_read(line_at(1400 + 16 * k + 1, 6 + k), 0, 1 + 2 * k));
    void'(env.rem_read(line_at(1400 + 16 * 3 + 2, 12 + 3), 0, 9));
    while (env.tx_outstanding < TX_CREDITS && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (env.tx_outstanding != TX_CREDITS)
      env.error($sformatf("credits: %0d ring_tx beats outstanding before the MISS beats, meant %0d",
                          env.tx_outstanding, TX_CREDITS));
    for (int i = 0; i < 5; i++)
      void'(env.cl_read(1, line_at(3530 + i, 48 + i), 0));
    cycles(60);
    hit = env.cl_read(1, x, 0);
    cycles(40);
    env.tx_hold = 0;
    wait_idle(3000, "credits few dout credits");
    if (!hit.done || !hit.expect_fill)
      env.error($sformatf("credits: L2 hit of line %h behind five held MISS beats got no FILL", x));
  endtask

  // Combined-response rewrites and L2 hit invalidations meet in the pending tag writes. Each
  // read line shares its tag with the rewritten lines, so a rewrite landing in the read's way
  // would leave the read line valid, and a later snoop of it would find it.
  task automatic tag_writes_meet(int k);
    for (int o = 0; o < 6; o++) begin
      for (int i = 0; i < 4; i++)
        keep(k, line_at(1760 + 8 * k + o, 40 + i), ST_M);
      for (int j = 0; j < 3; j++)
        keep(k, line_at(1760 + 8 * k + o, 44 + j), ST_M);
    end
    wait_idle(8000, "model_cases tag write lines");
    for (int o = 0; o < 6; o++) begin
      env.cresp_min = 24;
      env.cresp_max = 24;
      for (int i = 0; i < 4; i++)
        void'(env.rem_read(line_at(1760 + 8 * k + o, 40 + i), 0, 1 + i));
      cycles(22 + o);
      for (int j = 0; j < 3; j++)
        void'(env.cl_read(k, line_at(1760 + 8 * k + o, 44 + j), 0));
      env.cresp_min = CRESP_MIN;
      env.cresp_max = 20;
      wait_idle(3000, "model_cases tag writes");
      for (int j = 0; j < 3; j++)
        void'(env.raw_snoop(K_READ, line_at(1760 + 8 * k + o, 44 + j), 8'h19, 1 + j));
      wait_idle(3000, "model_cases read lines gone");
      for (int i = 0; i < 4; i++)
        void'(env.cl_read(k, line_at(1760 + 8 * k + o, 40 + i), 0));
      wait_idle(3000, "model_cases rewritten lines read");
    end
  endtask

  // A snoop one, two and three cycles after the combined response that invalidated its line
  // reads the written state from the pending tag writes
  task automatic cresp_then_snoop(int k);
    for (int d = 1; d <= 3; d++) begin
      bit [33:0] w = line_at(1790 + 4 * k + d, 48 + k);
      l3_flow f;
      l3_snoop later;
      keep(k, w, ST_S);
      wait_idle(3000, "model_cases shared line");
      env.cresp_min = 30;
      env.cresp_max = 30;
      f = env.rem_read(w, 1, 1);
      cycles(16);
      env.cresp_min = CRESP_MIN;
      env.cresp_max = 20;
      if (f.snoop == null || !f.snoop.observed || f.snoop.answer != A_ACK) begin
        env.error($sformatf("model_cases: READ_OWN of line %h held as S in slice %0d not answered ack", w, k));
        continue;
      end
      later = env.raw_snoop(K_READ, w, 8'h1A, int'(f.snoop.tc + d - env.now));
      wait_idle(3000, "model_cases snoop behind a combined response");
      if (later.ts != f.snoop.tc + d)
        env.error($sformatf("bench: snoop %0d cycles after the combined response instead of %0d",
                            later.ts - f.snoop.tc, d));
      if (!later.observed || later.answer != A_NONE)
        env.error($sformatf("model_cases: READ of line %h %0d cycles after the READ_OWN's combined response answered %s",
                            w, d, answer_name(later.answer)));
    end
  endtask

  task automatic wait_taken(l3_flow f, string what);
    int waited = 0;
    while (f.req == null && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (f.req == null)
      env.error($sformatf("%s: L2 request of line %h not taken in %0d cycles", what, f.line, waited));
  endtask

  // fill a set of slice k with kept lines in order, so line i takes way i and the pseudo-LRU
  // way of the full set is way 0
  task automatic fill_set(int k, bit [33:0] lines[8], int states[8]);
    for (int i = 0; i < 8; i++)
      keep(k, lines[i], states[i], states[i] == ST_O ? 1 : 0);
    wait_idle(4000, "model_cases full set");
  endtask

  // READ_OWNs of the castout's victim 3, 4 and 5 cycles behind the castout at the slice pins
  // are nacked until PLACE, and the victim is gone afterwards
  task automatic case_victim_guard();
    bit [33:0] lines[8];
    int states[8];
    bit [33:0] b = line_at(1808, 32);
    l3_flow co;
    l3_snoop early[3];
    l3_snoop after;
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_at(1800 + i, 32);
      states[i] = i == 0 ? ST_E : (i == 3 ? ST_O : ST_S);
    end
    fill_set(0, lines, states);
    env.give_l2(0, b, ST_S);
    env.cresp_min = 20;
    env.cresp_max = 20;
    co = env.cl_castout(0, b, 20);
    wait_taken(co, "model_cases victim guard");
    for (int d = 3; d <= 5; d++)
      early[d - 3] = env.raw_snoop(K_READ_OWN, lines[0], 8'h0C, int'(co.t_accept + d - env.now));
    wait_idle(3000, "model_cases victim guard");
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;
    for (int d = 3; d <= 5; d++) begin
      if (early[d - 3].ts != co.t_accept + d)
        env.error($sformatf("bench: READ_OWN %0d cycles after the castout instead of %0d",
                            early[d - 3].ts - co.t_accept, d));
      expect_answer(early[d - 3], 1, $sformatf("READ_OWN of the castout's victim %0d cycles behind the castout", d));
    end
    after = env.raw_snoop(K_READ_OWN, lines[0], 8'h0C, 1);
    wait_idle(2000, "model_cases victim guard after");
    if (!after.observed || after.answer != A_NONE)
      env.error($sformatf("model_cases: READ_OWN of the displaced victim %h after PLACE answered %s, expected none",
                          lines[0], answer_name(after.answer)));
    void'(env.cl_read(0, b, 0));
    wait_idle(2000, "model_cases victim guard read");
  endtask

  // an L2 read of the castout's victim 1 or 2 cycles behind the castout on the same link waits
  // until the castout's data is in, then misses
  task automatic case_read_of_victim(int gap);
    bit [33:0] lines[8];
    int states[8];
    bit [33:0] b = line_at(1818 + 16 * gap, 32 + gap);
    l3_flow co;
    l3_flow read;
    int misses_before;
    int fills_before;
    longint t_read = -1;
    int waited = 0;
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_at(1810 + 16 * gap + i, 32 + gap);
      states[i] = i == 0 ? ST_E : ST_S;
    end
    fill_set(1, lines, states);
    misses_before = env.stat_misses;
    fills_before = env.stat_fills;
    env.give_l2(1, b, ST_S);
    co = env.cl_castout(1, b, 20);
    read = env.cl_read(1, lines[0], 0);
    read.l2_not_before = env.now + 2 + gap;
    while (waited < 3000 && t_read < 0) begin
      cycles(1);
      waited++;
      if (read.done)
        t_read = env.now;
    end
    if (read.req != null && read.t_accept - co.t_accept != gap)
      env.error($sformatf("bench: L2 read %0d cycles behind the castout instead of %0d", read.t_accept - co.t_accept, gap));
    if (t_read < 0)
      env.error($sformatf("model_cases: L2 read of victim line %h never answered", lines[0]));
    else if (!co.done || t_read < co.t_place + 4)
      env.error($sformatf("model_cases: L2 read of victim line %h %0d cycles behind a castout answered at t=%0d, before the castout's data (PLACE at t=%0d)",
                          lines[0], gap, t_read, co.t_place));
    else if (env.stat_misses != misses_before + 1 || env.stat_fills != fills_before)
      env.error($sformatf("model_cases: L2 read of overwritten victim line %h gave %0d MISS and %0d FILL, expected one MISS",
                          lines[0], env.stat_misses - misses_before, env.stat_fills - fills_before));
    wait_idle(3000, "model_cases read of a victim");
  endtask

  // cluster 2 casts out X (O) and cluster 3 its S copy of X, a cycle apart, and both complete
  task automatic case_two_castouts_one_line();
    bit [33:0] x = line_at(1850, 35);
    l3_flow dirty;
    l3_flow clean;
    l3_snoop first;
    int waited = 0;
    env.give_l2(2, x, ST_O);
    env.give_l2(3, x, ST_S);
    dirty = env.cl_castout(2, x, 10);
    clean = env.cl_castout(3, x, 11);
    wait_taken(dirty, "model_cases two castouts of one line");
    while (dirty.snoop == null && waited < 100) begin
      cycles(1);
      waited++;
    end
    first = dirty.snoop;
    while (!(dirty.done && clean.done) && waited < 1500) begin
      cycles(1);
      waited++;
    end
    if (!(dirty.done && clean.done))
      env.error($sformatf("model_cases: castouts of line %h from clusters 2 and 3 not both complete after %0d cycles",
                          x, waited));
    expect_answer(first, 0, "dirty castout of a line that another cluster casts out clean");
    wait_idle(3000, "model_cases two castouts of one line");
  endtask

  // slice 0 holds A and slice 1 holds B as the victims of castouts of B from cluster 0 and of A
  // from cluster 1; each slice answers the other's castout from its tags, so both are dropped
  task automatic case_crossed_victims();
    bit [33:0] set0[8];
    bit [33:0] set1[8];
    int states[8];
    l3_flow co_b;
    l3_flow co_a;
    l3_snoop first_b;
    l3_snoop first_a;
    int drops_before = env.stat_drops;
    int waited = 0;
    for (int i = 0; i < 8; i++) begin
      set0[i] = line_at(1860 + i, 36);
      set1[i] = line_at(1870 + i, 36);
      states[i] = ST_S;
    end
    fill_set(0, set0, states);
    fill_set(1, set1, states);
    env.give_l2(0, set1[0], ST_S);
    env.give_l2(1, set0[0], ST_S);
    co_b = env.cl_castout(0, set1[0], 10);
    co_a = env.cl_castout(1, set0[0], 11);
    while ((co_b.snoop == null || co_a.snoop == null) && waited < 200) begin
      cycles(1);
      waited++;
    end
    first_b = co_b.snoop;
    first_a = co_a.snoop;
    wait_idle(3000, "model_cases crossed victims");
    if (first_b == null || !first_b.observed || first_b.answer[1] || !first_b.answer[2])
      env.error($sformatf("model_cases: castout of B %h from cluster 0, held by slice 1 as a castout's victim, answered %s, expected ack",
                          set1[0], first_b == null ? "nothing" : answer_name(first_b.answer)));
    if (first_a == null || !first_a.observed || first_a.answer[1] || !first_a.answer[2])
      env.error($sformatf("model_cases: castout of A %h from cluster 1, held by slice 0 as a castout's victim, answered %s, expected ack",
                          set0[0], first_a == null ? "nothing" : answer_name(first_a.answer)));
    if (env.stat_drops - drops_before != 2)
      env.error($sformatf("model_cases: %0d of the two crossed clean castouts dropped", env.stat_drops - drops_before));
  endtask

  // cluster 0's castout of X goes to slice 1, which accepts it, then cluster 1 casts out its own copy
  task automatic case_peer_then_own();
    bit [33:0] x = line_at(1880, 37);
    int fills_before;
    l3_flow co;
    set_ctrl(1, 1, 32);
    env.give_l2(0, x, ST_S);
    env.give_l2(1, x, ST_S);
    co = env.cl_castout(0, x, 20);
    wait_idle(3000, "model_cases castout to a peer slice");
    set_ctrl(1, 0, 32);
    if (co.snoop == null || co.snoop.cresp_class != C_PLACE || co.snoop.cresp_node != env.local_node(1))
      env.error($sformatf("model_cases: castout of line %h from cluster 0 not placed in slice 1", x));
    void'(env.cl_castout(1, x, 20));
    wait_idle(3000, "model_cases own castout of a line the slice holds");
    void'(env.rem_read(x, 0, 1));
    wait_idle(3000, "model_cases READ of the merged line");
    fills_before = env.stat_fills;
    void'(env.cl_read(1, x, 0));
    wait_idle(3000, "model_cases L2 read of the merged line");
    if (env.stat_fills - fills_before != 1)
      env.error($sformatf("model_cases: L2 read of line %h held once gave %0d FILLs", x, env.stat_fills - fills_before));
    // the L2 hit took the only copy, so a READ finds the line in no slice
    begin
      l3_snoop after = env.raw_snoop(K_READ, x, 8'h1E, 1);
      wait_idle(2000, "model_cases merged line gone");
      if (!after.observed || after.answer != A_NONE)
        env.error($sformatf("model_cases: READ of line %h after an L2 hit took it from slice 1 answered %s, expected none",
                            x, answer_name(after.answer)));
    end
  endtask

  // a castout whose dirty victim needs a second entry waits while the L2 share of the tracker
  // has room for one entry only
  task automatic case_victim_entry();
    bit [33:0] lines[8];
    int states[8];
    bit [33:0] d = line_at(1898, 38);
    l3_flow co;
    l3_snoop first;
    int victims_before;
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_at(1890 + i, 38);
      states[i] = ST_M;
    end
    fill_set(2, lines, states);
    for (int i = 0; i < TRACKER_MIN - SNOOP_RESERVE - 1; i++) begin
      env.give_l2(2, line_at(1900 + i, i < 6 ? 58 + i : 31), ST_M);
      void'(env.cl_castout(2, line_at(1900 + i, i < 6 ? 58 + i : 31), 400));
    end
    cycles(60);
    victims_before = env.model.victims[2];
    env.give_l2(2, d, ST_M);
    co = env.cl_castout(2, d, 30);
    wait_taken(co, "model_cases dirty victim entry");
    first = co.snoop;
    cycles(50);
    expect_answer(first, 1, "castout with a dirty victim while the L2 share has one free entry");
    wait_idle(6000, "model_cases dirty victim entry");
    if (env.model.victims[2] - victims_before != 1)
      env.error($sformatf("model_cases: %0d victim notices from slice 2 for a castout into a set of dirty lines",
                          env.model.victims[2] - victims_before));
  endtask

  // R2 variant: a castout accepted by slice 3 and an L2 read of its line two cycles behind it
  // at slice 3's pins; the read waits for the kept data
  task automatic case_accept_then_read();
    bit [33:0] x = line_at(1910, 39);
    l3_flow co;
    l3_flow read;
    int fills_before = env.stat_fills;
    set_ctrl(3, 1, 32);
    cycles(40);
    env.give_remote(x, ST_O, 0);
    co = env.rem_castout(x, 2);
    read = env.cl_read(3, x, 0);
    read.l2_not_before = env.now + 7;
    wait_idle(3000, "model_cases accepted castout and L2 read");
    set_ctrl(3, 0, 32);
    if (co.snoop == null || co.snoop.answer != A_SUP)
      env.error($sformatf("model_cases: foreign castout of line %h not accepted by slice 3", x));
    else if (read.t_accept - co.snoop.ts != 5)
      env.error($sformatf("bench: L2 read %0d cycles after the castout snoop at the top pins instead of 5",
                          read.t_accept - co.snoop.ts));
    else if (env.stat_fills - fills_before != 1)
      env.error($sformatf("model_cases: L2 read of accepted line %h gave %0d FILLs, expected one", x,
                          env.stat_fills - fills_before));
  endtask

  // R3: a castout looked up while a READ_OWN's snoop entry holds line A's way takes another way.
  // The READ_OWN makes A the most recently used line, and every other line is dirty, so the
  // victim always shows as a notice.
  task automatic case_reserved_way();
    bit [33:0] lines[8];
    int states[8];
    bit [33:0] b = line_at(1928, 47);
    l3_flow read_own;
    l3_flow co;
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_at(1920 + i, 47);
      states[i] = i == 0 ? ST_S : ST_O;
    end
    fill_set(0, lines, states);
    env.last_victim[0] = '1;
    env.cresp_min = 12;
    env.cresp_max = 12;
    read_own = env.rem_read(lines[0], 1, 2);
    env.give_l2(0, b, ST_S);
    co = env.cl_castout(0, b, 12);
    co.l2_not_before = env.now + 5;
    wait_idle(3000, "model_cases castout beside a held way");
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;
    if (read_own.snoop == null || read_own.snoop.answer != A_ACK)
      env.error($sformatf("model_cases: READ_OWN of line %h held as S not answered ack", lines[0]));
    if (co.req == null || co.t_accept - read_own.snoop.ts != 3)
      env.error("bench: castout not 3 cycles behind the READ_OWN");
    if (env.last_victim[0] == '1)
      env.error($sformatf("model_cases: no victim notice for a castout into a set of dirty lines whose clean line %h a snoop entry held",
                          lines[0]));
    else if (env.last_victim[0] == lines[0])
      env.error($sformatf("model_cases: castout displaced line %h while a snoop entry held it", lines[0]));
  endtask

  // Cluster rule: nack from an L2 read until its FILL arrives. Every READ issued meanwhile is retried.
  task automatic case_cluster_nack();
    bit [33:0] x = line_at(1930, 29);
    l3_flow read;
    l3_snoop probes[$];
    longint t_fill = -1;
    int cluster_only = 0;
    keep(1, x, ST_M);
    wait_idle(2000, "model_cases cluster nack setup");
    read = env.cl_read(1, x, 0);
    wait_taken(read, "model_cases cluster nack");
    // three cycles apart, so that a READ does not meet the one before it in T1 or T2
    while (t_fill < 0 && probes.size() < 100) begin
      probes.push_back(env.raw_snoop(K_READ, x, 8'h0D, 2));
      for (int i = 0; i < 3 && t_fill < 0; i++) begin
        cycles(1);
        if (read.done)
          t_fill = env.now;
      end
    end
    wait_idle(2000, "model_cases cluster nack");
    foreach (probes[i]) begin
      if (probes[i].ts > t_fill)
        continue;
      if (probes[i].cresp_class != C_RETRY)
        env.error($sformatf("model_cases: READ of line %h at t=%0d, while the FILL of an L2 hit was on its way, got %s",
                            x, probes[i].ts, class_name(probes[i].cresp_class)));
      if (probes[i].observed && !probes[i].answer[1])
        cluster_only++;
    end
    $display("STAT model_cases: %0d READs during an L2 hit's transfer were nacked by the cluster alone", cluster_only);
  endtask

  // Cluster rule: no L2 castout of a line while another requester's snoop of it waits; the
  // READ_OWN takes the line and the castout is withdrawn
  task automatic case_castout_held();
    bit [33:0] x = line_at(1940, 29);
    l3_flow read_own;
    l3_flow co;
    int withdrawn_before = env.stat_castouts_withdrawn;
    env.give_l2(2, x, ST_S);
    env.model.set_remote(x, ST_I, 0, 1);
    env.cresp_min = 30;
    env.cresp_max = 30;
    read_own = env.rem_read(x, 1, 2);
    cycles(6);
    co = env.cl_castout(2, x, 10);
    wait_idle(2000, "model_cases castout behind a READ_OWN");
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;
    if (co.req != null)
      env.error($sformatf("model_cases: cluster 2 sent its castout of line %h while a READ_OWN of it waited", x));
    if (env.stat_castouts_withdrawn - withdrawn_before != 1)
      env.error($sformatf("model_cases: castout of line %h taken by a READ_OWN not withdrawn", x));
  endtask

  function automatic bit [7:0] remote_src(int i);
    return {1'b0, 3'(i), 4'(env.remote_node())};
  endfunction

  task automatic wait_observed(l3_flow f, string what);
    int waited = 0;
    while ((f.snoop == null || !f.snoop.observed) && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (f.snoop == null || !f.snoop.observed)
      env.error($sformatf("%s: snoop of line %h not answered in %0d cycles", what, f.line, waited));
  endtask

  // Nine READ_OWN combined responses in a row invalidate their lines while three L2 hits
  // invalidate theirs, so the pending tag writes fill up. Castout snoops of line P, held as S,
  // come every cycle meanwhile and must find it whatever the queue holds for other sets.
  task automatic case_full_write_queue();
    bit [33:0] p = line_at(1979, 20);
    bit [33:0] owned[9];
    bit [33:0] hits[3];
    l3_flow reads[9];
    l3_flow takes[3];
    l3_snoop probes[$];
    for (int i = 0; i < 9; i++) begin
      owned[i] = line_at(1950 + i, 4 + i);
      keep(0, owned[i], ST_S);
    end
    for (int i = 0; i < 3; i++) begin
      hits[i] = line_at(1960 + i, i == 0 ? 13 : 17 + i);
      keep(0, hits[i], ST_M);
    end
    keep(0, p, ST_S);
    wait_idle(3000, "model_cases write queue lines");
    env.model.set_remote(p, ST_I, 0, 1);
    env.cresp_min = 40;
    env.cresp_max = 40;
    for (int i = 0; i < 9; i++)
      reads[i] = env.rem_read(owned[i], 1, 1 + i);
    for (int i = 0; i < 3; i++) begin
      takes[i] = env.cl_read(0, hits[i], 0);
      takes[i].l2_not_before = env.now + 38;
    end
    for (int i = 0; i < 22; i++)
      probes.push_back(env.raw_snoop(K_CO_CLEAN, p, remote_src(i), 35 + i));
    wait_observed(reads[8], "model_cases write queue");
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;
    wait_idle(3000, "model_cases write queue");
    foreach (reads[i])
      if (reads[i].snoop == null || reads[i].snoop.answer != A_ACK)
        env.error($sformatf("model_cases: READ_OWN of line %h held as S not answered ack", owned[i]));
    foreach (takes[i])
      if (takes[i].t_accept < reads[0].snoop.tc - 4 || takes[i].t_accept > reads[8].snoop.tc)
        env.error($sformatf("bench: L2 read of line %h taken at t=%0d, outside the READ_OWN combined responses from t=%0d to %0d",
                            hits[i], takes[i].t_accept, reads[0].snoop.tc, reads[8].snoop.tc));
    foreach (probes[i])
      if (!probes[i].observed || !(probes[i].answer == A_ACK || probes[i].answer == A_NACK))
        env.error($sformatf("model_cases: castout snoop of line %h held as S, at t=%0d among pending tag writes, answered %s",
                            p, probes[i].ts, answer_name(probes[i].answer)));
  endtask

  // Three supplied READs are decided just ahead of an accepted castout whose victim is dirty, so
  // the victim's read waits behind their fills while the castout data arrives. No castout beat may
  // go into the way before the victim has been read out.
  task automatic case_data_before_victim_read();
    bit [33:0] lines[8];
    int states[8];
    bit [33:0] x = line_at(1988, 55);
    l3_flow reads[3];
    l3_flow co;
    l3_place placed = null;
    int victims_before;
    set_ctrl(0, 1, 32);
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_at(1980 + i, 55);
      states[i] = ST_M;
    end
    fill_set(0, lines, states);
    for (int i = 0; i < 3; i++)
      keep(0, line_at(1990 + i, 21 + i), ST_M);
    wait_idle(3000, "model_cases supplied lines");
    victims_before = env.model.victims[0];
    env.give_remote(x, ST_M, 0);
    env.cresp_min = 44;
    env.cresp_max = 44;
    for (int i = 0; i < 3; i++)
      reads[i] = env.rem_read(line_at(1990 + i, 21 + i), 0, 1 + i);
    co = env.rem_castout(x, 4);
    wait_observed(co, "model_cases victim behind fills");
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;
    wait_idle(4000, "model_cases victim behind fills");
    set_ctrl(0, 0, 32);
    foreach (env.model.places[i])
      if (env.model.places[i].line == x)
        placed = env.model.places[i];
    if (co.snoop == null || co.snoop.answer != A_SUP || co.snoop.tc != reads[2].snoop.tc + 1)
      env.error($sformatf("bench: castout of line %h not accepted right behind the READs", x));
    if (env.model.victims[0] - victims_before != 1 || placed == null)
      env.error($sformatf("model_cases: accepted castout of line %h into a set of dirty lines gave %0d victim notices",
                          x, env.model.victims[0] - victims_before));
    else if (placed.t_notice <= placed.data_last)
      env.error($sformatf("bench: victim notice at t=%0d before the castout data had arrived at t=%0d",
                          placed.t_notice, placed.data_last));
    void'(env.cl_read(0, x, 0));
    wait_idle(2000, "model_cases kept line behind a victim");
  endtask

  // Three READs of S lines take entries and are freed by their combined responses, while nine
  // supplied READs after them still wait for theirs. A castout with a dirty victim is then looked
  // up, and its victim's write-back must find the victim entry.
  task automatic case_victim_behind_snoops();
    bit [33:0] lines[8];
    int states[8];
    bit [33:0] x = line_at(2018, 49);
    bit [33:0] shared[3];
    bit [33:0] supplied[9];
    l3_flow early[3];
    l3_flow later[9];
    l3_flow co;
    int wb_before;
    int victims_before;
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_at(2010 + i, 49);
      states[i] = ST_M;
    end
    fill_set(0, lines, states);
    for (int i = 0; i < 3; i++) begin
      shared[i] = line_at(2020 + i, 56 + i);
      keep(0, shared[i], ST_S);
    end
    for (int i = 0; i < 9; i++) begin
      supplied[i] = line_at(2030 + i, i < 5 ? 59 + i : i - 5);
      keep(0, supplied[i], ST_M);
    end
    wait_idle(4000, "model_cases victim behind snoops setup");
    wb_before = env.stat_wb;
    victims_before = env.model.victims[0];
    env.give_l2(0, x, ST_M);
    env.cresp_min = 16;
    env.cresp_max = 16;
    for (int i = 0; i < 3; i++)
      early[i] = env.rem_read(shared[i], 0, 1 + i);
    for (int i = 0; i < 9; i++)
      later[i] = env.rem_read(supplied[i], 0, 4 + i);
    wait_observed(early[2], "model_cases victim behind snoops");
    env.cresp_min = 48;
    env.cresp_max = 48;
    wait_observed(later[8], "model_cases victim behind snoops");
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;
    co = env.cl_castout(0, x, 6);
    wait_idle(6000, "model_cases victim behind snoops");
    foreach (early[i])
      if (early[i].snoop == null || early[i].snoop.answer != A_ACK)
        env.error($sformatf("model_cases: READ of line %h held as S not answered ack", shared[i]));
    foreach (later[i])
      if (later[i].snoop == null || later[i].snoop.answer != A_ACK_SUP)
        env.error($sformatf("model_cases: READ of line %h held as M not answered ack and supplier", supplied[i]));
    if (co.t_accept < early[2].snoop.tc + 4 || co.t_accept > later[0].snoop.tc)
      env.error($sformatf("bench: castout taken at t=%0d, not between the combined responses at t=%0d and t=%0d",
                          co.t_accept, early[2].snoop.tc, later[0].snoop.tc));
    if (!co.done || env.model.victims[0] - victims_before != 1 || env.stat_wb - wb_before != 1)
      env.error($sformatf("model_cases: castout of line %h behind live snoop entries: done %0d, %0d victim notices, %0d write-backs",
                          x, co.done, env.model.victims[0] - victims_before, env.stat_wb - wb_before));
  endtask

  // R28: READ snoops of line X come in every cycle while cluster 0 casts X out. Slice 0 nacks them
  // for its castout entry and cluster 0 for its castout, so each requester sends its READ again
  // after RETRY, and every ring castout of X follows a READ of X by one cycle. The castout snoop
  // that finds its entry gets the keep advice all the same, and the castout completes while the
  // READs go on. A peer outside the quadrant takes the line, so the READs then find it there.
  localparam int READERS = 48;
  localparam int READER_CYCLES = 400;
  task automatic case_castout_among_readers();
    bit [33:0] x = line_at(2500, 33);
    l3_snoop last[READERS];
    l3_flow co;
    longint start;
    longint t_done = -1;
    int next = 0;
    env.give_l2(0, x, ST_M);
    env.remote_accept_pct = 100;
    co = env.cl_castout(0, x, 30);
    wait_taken(co, "model_cases castout among readers");
    cycles(4);
    start = env.now;
    while (env.now < start + READER_CYCLES && t_done < 0) begin
      int pick = -1;
      cycles(1);
      if (co.done)
        t_done = env.now;
      for (int n = 0; n < READERS && pick < 0; n++) begin
        int r = (next + n) % READERS;
        if (last[r] == null)
          pick = r;
        else if (last[r].observed && env.now > last[r].tc && last[r].cresp_class == C_RETRY)
          pick = r;
      end
      if (pick >= 0) begin
        last[pick] = env.raw_snoop(K_READ, x, {1'b0, 3'(pick / 12), 4'(4 + pick % 12)}, 1);
        next = pick + 1;
      end
    end
    wait_idle(3000, "model_cases castout among readers");
    env.remote_accept_pct = 0;
    if (t_done < 0)
      env.error($sformatf("model_cases: castout of line %h from cluster 0 not complete after %0d cycles of READ snoops of its line, its ring castout tried %0d times",
                          x, READER_CYCLES, co.attempts + 1));
    else
      $display("STAT model_cases: castout of line %h among READ snoops of it complete after %0d ring castouts, %0d cycles after it was taken",
               x, co.attempts + 1, t_done - co.t_accept);
  endtask

  // A castout's dormant victim entry is the highest free entry. READ snoops hold entries 3 to 9 and
  // castouts that wait for their data hold 10 and 11, while the READs in entries 0 to 2 have been
  // freed. The castout then takes entry 0 and its dirty victim entry 2, and the own WRITEBACK of
  // the victim must find it there.
  task automatic case_victim_in_low_entry();
    bit [33:0] lines[8];
    int states[8];
    bit [33:0] shared[10];
    int shared_sets[10] = '{14, 15, 16, 17, 25, 26, 28, 30, 31, 34};
    bit [33:0] c = line_at(2568, 50);
    l3_flow early[3];
    l3_flow later[7];
    l3_flow held[2];
    l3_flow co;
    l3_snoop wb = null;
    int wb_before;
    int victims_before;
    int waited = 0;
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_at(2560 + i, 50);
      states[i] = ST_M;
    end
    fill_set(0, lines, states);
    for (int i = 0; i < 10; i++) begin
      shared[i] = line_at(2570 + i, shared_sets[i]);
      keep(0, shared[i], ST_S);
    end
    wait_idle(4000, "model_cases low victim entry setup");
    wb_before = env.stat_wb;
    victims_before = env.model.victims[0];
    env.rx_hold = 1;
    env.cresp_min = 30;
    env.cresp_max = 30;
    for (int i = 0; i < 3; i++)
      early[i] = env.rem_read(shared[i], 0, 1 + i);
    for (int i = 0; i < 7; i++)
      later[i] = env.rem_read(shared[i + 3], 0, 4 + i);
    for (int i = 0; i < 2; i++) begin
      env.give_l2(0, line_at(2580 + i, 35 + 2 * i), ST_M);
      held[i] = env.cl_castout(0, line_at(2580 + i, 35 + 2 * i), 4);
      held[i].l2_not_before = env.now + 14;
    end
    env.give_l2(0, c, ST_M);
    co = env.cl_castout(0, c, 4);
    co.l2_not_before = env.now + 40;
    wait_observed(early[2], "model_cases low victim entry");
    env.cresp_min = 48;
    env.cresp_max = 48;
    wait_observed(later[6], "model_cases low victim entry");
    env.cresp_min = CRESP_MIN;
    env.cresp_max = 20;
    while (wb == null && waited < 600) begin
      cycles(1);
      waited++;
      foreach (env.snoop_q[i])
        if (env.snoop_q[i].kind == K_WRITEBACK && env.snoop_q[i].line[5:0] == 6'd50)
          wb = env.snoop_q[i];
    end
    while (wb != null && !wb.observed && waited < 700) begin
      cycles(1);
      waited++;
    end
    env.rx_hold = 0;
    wait_idle(6000, "model_cases low victim entry");
    foreach (early[i])
      if (early[i].snoop == null || early[i].snoop.answer != A_ACK || early[i].snoop.tc + 4 > co.t_accept)
        env.error($sformatf("bench: READ of line %h not answered ack and freed before the castout of line %h",
                            shared[i], c));
    foreach (later[i])
      if (later[i].snoop == null || later[i].snoop.answer != A_ACK || later[i].snoop.tc < co.t_accept + 6)
        env.error($sformatf("bench: READ of line %h not answered ack or freed before the castout of line %h was looked up",
                            shared[i + 3], c));
    foreach (held[i])
      if (held[i].req == null || held[i].t_accept < later[6].snoop.ts)
        env.error($sformatf("bench: castout of line %h taken before the READs were looked up", held[i].line));
    if (wb == null || !wb.observed)
      env.error($sformatf("model_cases: no WRITEBACK of the dirty victim of the castout of line %h", c));
    else if (wb.answer != A_ACK)
      env.error($sformatf("model_cases: own WRITEBACK of line %h, the victim of a castout behind live READ and castout entries, answered %s, expected ack",
                          wb.line, answer_name(wb.answer)));
    if (!co.done || env.model.victims[0] - victims_before != 1 || env.stat_wb - wb_before != 1)
      env.error($sformatf("model_cases: castout of line %h with a dirty victim behind live entries: done %0d, %0d victim notices, %0d write-backs",
                          c, co.done, env.model.victims[0] - victims_before, env.stat_wb - wb_before));
  endtask

  // R22: cluster n holds X in Ss and cluster a casts out its S copy. Slice n accepts it, the home
  // slice a advises against keeping it, so PLACE names node n and slice n keeps X in S. A READ or
  // READ_OWN of X from a node outside then finds X in S in slice n, which answers ack, and cluster
  // n answers supplier, so CACHE names node n. Cluster n sends the line, and the quadrant must send
  // no FILL. After the READ_OWN slice n must no longer hold X.
  task automatic case_cluster_supplies(int n, int a, bit own);
    bit [33:0] x = line_at(3700 + n, 37 + n);
    l3_flow co;
    l3_flow read;
    int fills_before;
    set_ctrl(n, 1, 32);
    set_ctrl(a, 0, 63);
    cycles(220);
    env.give_l2(n, x, ST_SS);
    env.give_l2(a, x, ST_S);
    co = env.cl_castout(a, x, 20);
    wait_idle(3000, "model_cases castout accepted beside a cluster supplier");
    if (co.snoop == null || co.snoop.cresp_class != C_PLACE || co.snoop.cresp_node != env.local_node(n)
        || !env.model.present_must(n, x)) begin
      env.error($sformatf("bench: castout of line %h from cluster %0d not placed in slice %0d", x, a, n));
      return;
    end
    read = env.rem_read(x, own, 1);
    fills_before = env.fills_to[read.node];
    wait_idle(3000, "model_cases READ that a cluster supplies");
    if (read.snoop == null || read.snoop.cresp_class != C_CACHE || read.snoop.cresp_node != env.local_node(n)
        || read.snoop.answer != A_ACK) begin
      env.error($sformatf("bench: %s of line %h did not meet slice %0d in S and cluster %0d as supplier",
                          kind_name(read.snoop.kind), x, n, n));
      return;
    end
    if (env.fills_to[read.node] != fills_before)
      env.error($sformatf("model_cases: %s of line %h from node %0d got %0d FILL packets on ring_tx while CACHE named cluster %0d, whose slice answered ack only; expected none, so the requester got %0d FILLs",
                          kind_name(read.snoop.kind), x, read.node, env.fills_to[read.node] - fills_before, n,
                          env.fills_to[read.node] - fills_before + 1));
    if (own) begin
      l3_snoop probe = env.raw_snoop(K_READ, x, 8'h0D, 1);
      wait_idle(1000, "model_cases probe after READ_OWN");
      if (!probe.observed || probe.answer[2])
        env.error($sformatf("model_cases: slice %0d still acks line %h after a READ_OWN that cluster %0d supplied",
                            n, x, n));
    end
    set_ctrl(n, 0, 32);
    set_ctrl(a, 0, 32);
    cycles(220);
  endtask

  // Ring requests of one line behind a retried request. Outside nodes send their snoops at fixed
  // cycles, every combined response comes 12 cycles after its snoop, and every requester sends
  // again a fixed gap after RETRY. The first snoop is nacked once by a busy outside agent. Every
  // request must complete within CLUSTER_RETRY_LIMIT cycles of the first snoop. The send rule holds
  // each later snoop until the earlier one's combined response, and without it every case locks.
  localparam int CLUSTER_RETRY_LIMIT = 3000;

  // A retry is queued in the cycle before its RETRY is at the top pins, so its delay is one more
  // than the gap at the pins.
  task automatic retry_gap(int gap);
    env.retry_min = gap + 1;
    env.retry_max = gap + 1;
  endtask

  // the last snoops of a line, oldest first
  function automatic string line_snoops_text(bit [33:0] line, int count);
    string text = "";
    int shown = 0;
    for (int i = env.snoop_log.size() - 1; i >= 0 && shown < count; i--) begin
      l3_snoop s = env.snoop_log[i];
      if (s.line != line)
        continue;
      text = {$sformatf(" t=%0d node %0d %s", s.ts, s.src[3:0], s.observed ? class_name(s.cresp_class) : "waiting"),
              text};
      shown++;
    end
    return text;
  endfunction

  task automatic cluster_retry_case(string name, bit [33:0] line, bit own, int offsets[$], int gap);
    l3_flow requests[$];
    l3_snoop firsts[$];
    longint first = env.now + 2;
    longint done_at = -1;
    int retries = 0;
    string kind = own ? "READ_OWN" : "READ";
    env.snoop_log.delete();
    env.log_snoops = 1;
    env.cresp_min = CRESP_MIN;
    env.cresp_max = CRESP_MIN;
    env.retry_limit = 1000000;
    retry_gap(gap);
    foreach (offsets[i]) begin
      requests.push_back(env.rem_read(line, own, 2 + offsets[i]));
      firsts.push_back(requests[i].snoop);
    end
    requests[0].outside_nacks = 1;

    // all done, or the limit
    while (done_at < 0 && env.now < first + CLUSTER_RETRY_LIMIT) begin
      bit open = 0;
      cycles(1);
      foreach (requests[i])
        if (!requests[i].done)
          open = 1;
      if (!open)
        done_at = env.now;
    end
    foreach (requests[i])
      retries += requests[i].attempts;
    foreach (firsts[i])
      if (!env.send_rule && firsts[i].ts != first + offsets[i])
        env.error($sformatf("bench: cluster_retry case %s: first snoop of node %0d at t=%0d, built for t=%0d", name,
                            requests[i].node, firsts[i].ts, first + offsets[i]));
    if (done_at < 0) begin
      string pending = "";
      foreach (requests[i])
        if (!requests[i].done)
          pending = {pending, $sformatf(" node %0d after %0d retries,", requests[i].node, requests[i].attempts)};
      env.error($sformatf("model_cases cluster_retry: case %s: %0d %ss of line %h not complete %0d cycles after the first snoop, pending:%s %0d retries in all, last snoops of the line:%s",
                          name, requests.size(), kind, line, CLUSTER_RETRY_LIMIT, pending, retries,
                          line_snoops_text(line, 8)));
      // remote requests give up at their next RETRY
      env.retry_limit = 0;
    end else
      $display("STAT model_cases cluster_retry: case %s: %0d %ss of line %h complete %0d cycles after the first snoop, %0d retries",
               name, requests.size(), kind, line, done_at - first, retries);
    wait_idle(2000, {"model_cases cluster_retry ", name});

    // bench defaults
    env.log_snoops = 0;
    env.snoop_log.delete();
    env.cresp_max = 20;
    env.retry_limit = 40;
    env.retry_min = 2;
    env.retry_max = 12;
  endtask

  // Two READ_OWNs 5 cycles apart, each sent again 3 cycles after RETRY
  task automatic cluster_retry_two_owners();
    cluster_retry_case("A", line_at(3800, 41), 1, '{0, 5}, 3);
  endtask

  // Four READs at 0, 3, 4 and 13, each sent again 12 cycles after RETRY
  task automatic cluster_retry_four_readers();
    cluster_retry_case("B", line_at(3810, 42), 0, '{0, 3, 4, 13}, 12);
  endtask

  // R43: slice 0 holds the line in O and slice 1 in S, and five READs come at the offsets seen in
  // castout_livelock's storm at seed 114 and threshold 63, each sent again 12 cycles after RETRY
  task automatic cluster_retry_two_holders();
    bit [33:0] x = line_at(3820, 43);
    keep(1, x, ST_S);
    wait_idle(3000, "model_cases cluster_retry C setup");
    keep(0, x, ST_O);
    wait_idle(3000, "model_cases cluster_retry C setup");
    cluster_retry_case("C", x, 0, '{0, 6, 8, 14, 17}, 12);
  endtask

  // counterexamples and review cases as directed cases
  task automatic test_model_cases();
    bit [33:0] v;
    setup(0);
    // castouts A and B to one set right after the sweep
    env.give_l2(0, line_at(1600, 3), ST_M);
    env.give_l2(0, line_at(1601, 3), ST_M);
    void'(env.cl_castout(0, line_at(1600, 3), 20));
    void'(env.cl_castout(0, line_at(1601, 3), 20));
    wait_idle(3000, "model_cases S5");
    void'(env.cl_read(0, line_at(1600, 3), 1));
    void'(env.cl_read(0, line_at(1601, 3), 1));
    wait_idle(3000, "model_cases S5 read");

    // dirty victim: notice, data, write-back; a snoop of the victim and a retried write-back
    for (int i = 0; i < 8; i++)
      keep(2, line_at(1610 + i, 14), i % 2 ? ST_M : ST_O, i % 2 ? 0 : 1);
    wait_idle(4000, "model_cases victim set");
    env.remote_nack_pct = 0;
    env.give_l2(2, line_at(1618, 14), ST_M);
    void'(env.cl_castout(2, line_at(1618, 14), 20));
    begin
      int waited = 0;
      while (env.vwait.size() == 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (env.vwait.size() == 0)
        env.error("model_cases: no victim notice");
      else begin
        foreach (env.vwait[key])
          v = env.vwait[key].line;
        void'(env.raw_snoop(K_READ, v, 8'h0E, 1));
        env.remote_nack_pct = 100;
        cycles(60);
        env.remote_nack_pct = 0;
      end
    end
    wait_idle(6000, "model_cases victim");

    // own WRITEBACK one and two cycles behind a snoop of its victim line
    for (int d = 1; d <= 2; d++) begin
      int waited = 0;
      l3_snoop wb = null;
      env.wb_delay_min = 30;
      env.wb_delay_max = 30;
      for (int i = 0; i < 8; i++)
        keep(3, line_at(1700 + 10 * d + i, 15 + d), ST_M);
      wait_idle(4000, "model_cases write-back set");
      env.give_l2(3, line_at(1708 + 10 * d, 15 + d), ST_M);
      void'(env.cl_castout(3, line_at(1708 + 10 * d, 15 + d), 20));
      while (wb == null && waited < 2000) begin
        cycles(1);
        waited++;
        foreach (env.snoop_q[i])
          if (env.snoop_q[i].kind == K_WRITEBACK)
            wb = env.snoop_q[i];
      end
      if (wb == null)
        env.error("model_cases: no write-back snoop after a victim notice");
      else begin
        l3_snoop read = env.raw_snoop(K_READ, wb.line, 8'h0E, int'(wb.not_before - env.now) - d);
        wait_idle(4000, "model_cases write-back behind a snoop");
        if (wb.ts - read.ts != d)
          env.error($sformatf("bench: write-back %0d cycles behind the snoop instead of %0d", wb.ts - read.ts, d));
        if (!wb.answer[2] || wb.answer[1])
          env.error($sformatf("own WRITEBACK of line %h %0d cycles behind a READ of it: answered %s, expected ack",
                              wb.line, d, answer_name(wb.answer)));
      end
      env.wb_delay_min = 2;
      env.wb_delay_max = 10;
    end

    // Cluster 3 casts out its shared copy of a line that slice 1 holds as a dirty victim waiting for
    // its write-back. Each snoop meets the other's entry, and both must complete.
    begin
      bit [33:0] shared_victim = '0;
      int waited = 0;
      int wb_before = env.stat_wb;
      l3_flow co = null;
      env.wb_delay_min = 4;
      env.wb_delay_max = 4;
      for (int i = 0; i < 8; i++)
        keep(1, line_at(1740 + i, 30), ST_O);
      wait_idle(4000, "model_cases shared victim set");
      env.give_l2(1, line_at(1748, 30), ST_M);
      void'(env.cl_castout(1, line_at(1748, 30), 20));
      while (env.vwait.size() == 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (env.vwait.size() == 0)
        env.error("model_cases: no victim notice for the shared victim");
      else begin
        foreach (env.vwait[key])
          shared_victim = env.vwait[key].line;
        env.give_l2(3, shared_victim, ST_S);
        co = env.cl_castout(3, shared_victim, 2);
      end
      wait_idle(6000, "model_cases castout of a line waiting for its write-back");
      if (co != null && !co.done)
        env.error($sformatf("model_cases: castout of line %h from cluster 3 did not complete", shared_victim));
      if (env.stat_wb == wb_before)
        env.error($sformatf("model_cases: write-back of line %h did not complete", shared_victim));
      env.wb_delay_min = 2;
      env.wb_delay_max = 10;
    end

    // the castout's victim line is guarded from its lookup on
    begin
      env.give_l2(2, line_at(1619, 14), ST_M);
      void'(env.cl_castout(2, line_at(1619, 14), 40));
      cycles(30);
      for (int i = 0; i < 8; i++)
        if (env.line_free(line_at(1610 + i, 14)) && env.model.present_may(2, line_at(1610 + i, 14)))
          void'(env.rem_read(line_at(1610 + i, 14), 0, 1 + 2 * i));
      wait_idle(6000, "model_cases guarded victim");
      for (int i = 0; i < 8; i++)
        if (env.model.present_may(2, line_at(1610 + i, 14)))
          void'(env.rem_read(line_at(1610 + i, 14), 0, 1 + 2 * i));
      wait_idle(6000, "model_cases after victim");
    end

    // own castout of a line the own slice already holds: the stronger state stays, nothing displaced
    begin
      bit [33:0] z = line_at(1630, 22);
      set_ctrl(1, 1, 32);
      env.model.set_remote(z, ST_O, 9, 0);
      void'(env.model.line_value(z));
      void'(env.rem_castout(z, 1));
      wait_idle(3000, "model_cases accept");
      env.model.set_remote(z, ST_I, 0, 0);
      if (!env.model.present_must(1, z))
        env.error("model_cases: slice 1 did not take the accepted castout");
      env.give_l2(1, z, ST_S);
      void'(env.cl_castout(1, z, 20));
      wait_idle(3000, "model_cases own castout of a held line");
      void'(env.rem_read(z, 0, 1));
      wait_idle(3000, "model_cases read of merged line");
      set_ctrl(1, 0, 32);
    end

    // clean castout dropped because another slice holds the line
    begin
      bit [33:0] y = line_at(1640, 23);
      keep(3, y, ST_O, 1);
      wait_idle(3000, "model_cases drop setup");
      env.model.set_remote(y, ST_I, 0, 0);
      env.give_l2(0, y, ST_S);
      void'(env.cl_castout(0, y, 20));
      wait_idle(3000, "model_cases drop");
      // upgrade from a cluster while a slice holds the line
      env.give_l2(1, y, ST_S);
      void'(env.cl_upgrade(1, y));
      wait_idle(3000, "model_cases upgrade");
      if (env.model.present_may(3, y))
        env.error("model_cases: slice 3 still holds a line after an UPGRADE from cluster 1");
    end

    // READ_OWN supplies from M and from E
    begin
      keep(0, line_at(1650, 24), ST_M);
      keep(1, line_at(1651, 24), ST_E);
      wait_idle(3000, "model_cases read_own setup");
      void'(env.rem_read(line_at(1650, 24), 1, 1));
      void'(env.rem_read(line_at(1651, 24), 1, 4));
      wait_idle(3000, "model_cases read_own");
    end

    // reserved kinds: snoops, L2 requests, beats
    void'(env.raw_snoop(6, line_at(1660, 25), 8'h21, 1));
    void'(env.raw_snoop(7, line_at(1661, 25), 8'h22, 2));
    void'(env.cl_other(0, line_at(1662, 25), 2));
    void'(env.cl_other(1, line_at(1663, 25), 3));
    env.junk_beat(0);
    env.junk_beat(1);
    wait_idle(2000, "model_cases reserved");

    // keep advice follows the history of own misses
    begin
      l3_flow f;
      set_ctrl(0, 0, 1);
      keep(1, line_at(1670, 26), ST_M);
      wait_idle(3000, "model_cases history setup");
      void'(env.cl_read(0, line_at(1670, 26), 1));
      wait_idle(3000, "model_cases history read");
      if (env.model.history_count(0) != 1)
        env.error($sformatf("model_cases: history count %0d after a cache-supplied miss", env.model.history_count(0)));
      cycles(40);
      env.give_l2(0, line_at(1671, 27), ST_M);
      f = env.cl_castout(0, line_at(1671, 27), 30);
      cycles(80);
      begin
        bit good = 0;
        if (f.snoop != null)
          good = f.snoop.observed && f.snoop.answer == A_SUP;
        if (!good)
          env.error("model_cases: own castout with keep advice not answered with supplier");
      end
      wait_idle(3000, "model_cases keep advice");
      set_ctrl(0, 0, 32);
    end

    // ring castout ahead of its L2 request
    begin
      l3_flow f;
      l3_snoop first;
      env.give_l2(3, line_at(1680, 28), ST_M);
      f = env.cl_castout_overtake(3, line_at(1680, 28), 25);
      first = f.snoop;
      wait_idle(3000, "model_cases R8");
      expect_answer(first, 1, "own ring castout ahead of its L2 request");
    end

    tag_writes_meet(0);
    tag_writes_meet(3);
    for (int k = 0; k < 4; k++)
      cresp_then_snoop(k);

    // cases from the protocol models
    case_victim_guard();
    case_read_of_victim(1);
    case_read_of_victim(2);
    case_two_castouts_one_line();
    case_crossed_victims();
    case_peer_then_own();
    case_victim_entry();
    case_accept_then_read();
    case_reserved_way();
    case_cluster_nack();
    case_castout_held();
    case_full_write_queue();
    case_data_before_victim_read();
    case_victim_behind_snoops();
    case_castout_among_readers();

    // lines with tag 0 match the swept ways, which are invalid
    for (int k = 0; k < 4; k++) begin
      void'(env.raw_snoop(K_READ, line_at(0, 50 + k), 8'h1B, 1 + k));
      void'(env.cl_read(k, line_at(0, 54 + k), 0));
    end
    wait_idle(2000, "model_cases tag zero");
    case_victim_in_low_entry();
    case_cluster_supplies(2, 0, 0);
    case_cluster_supplies(1, 3, 1);
    cluster_retry_two_owners();
    cluster_retry_four_readers();
    cluster_retry_two_holders();
  endtask

  // random mixes of all traffic
  task automatic test_random();
    int q = seed % 4;
    setup(q, 0, 32);
    for (int k = 0; k < 4; k++)
      set_ctrl(k, env.rng.chance(50), env.rng.range(0, 40));
    cycles(100);
    env.fill_pool(160, 2, seed * 7, 8'h60 + 8'(seed));
    env.fill_pool(32, 32, 20, 8'h70 + 8'(seed));
    env.cresp_min = CRESP_MIN;
    env.cresp_max = CRESP_MAX;
    env.remote_nack_pct = 5;
    env.remote_accept_pct = 10;
    env.remote_keep_pct = 30;
    env.snoop_delay_min = 1;
    env.snoop_delay_max = 40;
    env.pm_castout = 50;
    env.pm_read_hit = 40;
    env.pm_read_miss = 20;
    env.pm_write = 20;
    env.pm_upgrade = 20;
    env.pm_rem_read = 60;
    env.pm_rem_read_own = 20;
    env.pm_rem_upgrade = 10;
    env.pm_rem_castout = 20;
    env.pm_rem_write = 10;
    env.pm_junk = 5;
    env.pm_reserved = 3;
    env.gen_on = 1;
    for (int phase = 0; phase < 12; phase++) begin
      env.filler_on = env.rng.chance(50);
      env.tx_hold = env.rng.chance(20);
      cycles(150);
      env.tx_hold = 0;
      cycles(700);
    end
    env.gen_on = 0;
    env.filler_on = 0;
  endtask

  // Sustained workload with the throughput figures. It offers what the specification asks of
  // each data link and no more. Supply READs come one every 4 cycles, the line that ring_tx
  // carries in 4 cycles, and an L2 hit now and then takes a READ's place. A castout takes about
  // 55 cycles from its L2 request to PLACE and 66 to its last CO_DATA beat with ring_rx free,
  // so one line every 4 cycles needs 66 / 16 = 4.1 castouts open in each cluster. We keep 5, so
  // that a line or two waits at the ring_rx sender to cover the retried castout snoops.
  localparam int CASTOUTS_OPEN = 5;
  task automatic test_workload();
    longint lookups_before[4];
    longint lookups_after[4];
    longint t_before[4];
    longint t_after[4];
    bit [31:0] data;
    real lookup_mps;
    real min_mps = 1.0e9;
    real tx_mbps;
    real rx_mbps;
    longint window;
    setup(1, 0, 32);
    for (int batch = 0; batch < 4; batch++) begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 4 * batch; i < 4 * batch + 4; i++) begin
          bit [33:0] line = line_at(2000 + 16 * k + i, (4 * i + k) % 64);
          env.wl_supply[k].push_back(line);
          keep(k, line, ST_O, 1);
        end
      end
      wait_idle(3000, "workload supply lines");
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 256; i++) begin
        bit [33:0] line = line_at(4000 + 256 * k + i, i % 64);
        env.wl_castout_lines[k].push_back(line);
        env.give_l2(k, line, ST_M);
      end
    end
    wait_idle(8000, "workload setup");
    env.wl_supply_period = 4;
    env.wl_castouts = CASTOUTS_OPEN;
    env.wl_hit_pm = 64;
    env.wl_miss_pm = 12;
    env.filler_on = 1;
    cycles(40);
    for (int k = 0; k < 4; k++) begin
      reg_read_word(slice_reg(k, S_LOOKUPS), data);
      lookups_before[k] = data;
      t_before[k] = reg_start;
    end
    // notices are mixed in ahead of the measuring window
    env.wl_misses = 1;
    env.wl_on = 1;
    env.phase_on = 1;
    cycles(500);
    env.wl_misses = 0;
    cycles(400);
    env.window_on = 1;
    env.window_start = env.now;
    cycles(2000);
    env.window_on = 0;
    env.window_end = env.now;
    window = env.window_end - env.window_start;
    env.wl_on = 0;
    cycles(20);
    for (int k = 0; k < 4; k++) begin
      reg_read_word(slice_reg(k, S_LOOKUPS), data);
      lookups_after[k] = data;
      t_after[k] = reg_start;
    end
    env.phase_on = 0;
    env.filler_on = 0;
    tx_mbps = real'(env.window_tx_data) * 16.0 * 1000.0 / (real'(window) * period_ns);
    rx_mbps = real'(env.window_rx_data) * 16.0 * 1000.0 / (real'(window) * period_ns);
    for (int k = 0; k < 4; k++) begin
      longint count = (lookups_after[k] - lookups_before[k]) & 64'hFFFF_FFFF;
      lookup_mps = real'(count) * 1000.0 / (real'(t_after[k] - t_before[k]) * period_ns);
      $display("STAT workload: slice %0d did %0d lookups in %0d cycles between its LOOKUPS reads (%0.1f M/s)",
               k, count, t_after[k] - t_before[k], lookup_mps);
      if (lookup_mps < min_mps)
        min_mps = lookup_mps;
    end
    $display("STAT workload: window of %0d cycles from t=%0d: ring_tx %0d data beats of %0d beats (%0d notices), ring_rx %0d data beats",
             window, env.window_start, env.window_tx_data, env.window_tx_beats, env.window_notices, env.window_rx_data);
    $display("STAT workload: whole phase with miss notices: ring_tx %0d data beats and %0d notice beats",
             env.phase_tx_data, env.phase_tx_notices);
    $display("STAT workload: in the window ring_tx idle %0d cycles, ring_rx sender without a beat %0d cycles and short of credits for its next packet %0d cycles",
             env.window_tx_idle, env.window_rx_empty, env.window_rx_starved);
    $display("STAT workload: in the window %0d of %0d READ snoops and %0d of %0d castout snoops got RETRY, mean wait for the snoop port %0.1f and %0.1f cycles",
             env.window_retries[0], env.window_snoops[0], env.window_retries[1], env.window_snoops[1],
             real'(env.window_snoop_wait[0]) / (env.window_snoops[0] > 0 ? env.window_snoops[0] : 1),
             real'(env.window_snoop_wait[1]) / (env.window_snoops[1] > 0 ? env.window_snoops[1] : 1));
    if (env.co_latency_count > 0)
      $display("STAT workload: %0d castouts, mean %0.1f cycles from L2 request to PLACE and %0.1f (max %0d) to the last CO_DATA beat on ring_rx, %0d open per cluster",
               env.co_latency_count, real'(env.co_place_sum) / env.co_latency_count,
               real'(env.co_data_sum) / env.co_latency_count, env.co_data_max, CASTOUTS_OPEN);
    $display("FIGURE ring_tx_mbps %0d", longint'($floor(tx_mbps)));
    $display("FIGURE ring_rx_mbps %0d", longint'($floor(rx_mbps)));
    $display("FIGURE slice_lookups_mps %0d", longint'($floor(min_mps)));
  endtask

  // R24: each cluster casts out 16 lines of one empty set at once with CTRL.accept set in every
  // slice. The run ends as soon as no castout has completed for PROGRESS_CYCLES.
  localparam int LOCKUP_CASTOUTS = 16;
  localparam int PROGRESS_CYCLES = 2000;
  task automatic castouts_one_set_accepting(int set, int tag_base);
    l3_flow sent[$];
    int done = 0;
    int done_before = 0;
    int queued = 0;
    longint progress_at;
    string waiting = "";
    for (int k = 0; k < 4; k++)
      set_ctrl(k, 1, 32);
    cycles(220);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < LOCKUP_CASTOUTS; i++) begin
        bit [33:0] line = line_at(tag_base + LOCKUP_CASTOUTS * k + i, set);
        env.give_l2(k, line, ST_M);
        sent.push_back(env.cl_castout(k, line, 20));
      end
    progress_at = env.now;
    while (done < sent.size() && env.now < progress_at + PROGRESS_CYCLES) begin
      cycles(10);
      done = 0;
      foreach (sent[i])
        if (sent[i].done)
          done++;
      if (done > done_before) begin
        done_before = done;
        progress_at = env.now;
      end
    end
    $display("STAT castout_set: %0d of %0d castouts to one set with CTRL.accept set complete at t=%0d, the last at t=%0d",
             done, sent.size(), env.now, progress_at);
    if (done == sent.size()) begin
      wait_idle(8000, "castout_set castouts to one set with CTRL.accept set");
      return;
    end
    foreach (sent[i])
      if (!sent[i].done && sent[i].req != null)
        waiting = {waiting, $sformatf(" %0d:%h", sent[i].agent, sent[i].line)};
      else if (!sent[i].done)
        queued++;
    env.error($sformatf("castout_set: no castout to set %0d completed for %0d cycles, %0d of %0d done, %0d not yet taken on the L2 link, retrying (cluster:line):%s",
                        set, PROGRESS_CYCLES, done, sent.size(), queued, waiting));
    foreach (sent[i])
      if (!sent[i].done && sent[i].req != null)
        $display("STAT castout_set: cluster %0d castout of line %h taken on the L2 link at t=%0d, ring castout retried %0d times",
                 sent[i].agent, sent[i].line, sent[i].t_accept, sent[i].attempts);
    locked_up = 1;
  endtask

  // R25: an L2 READ of line X, which slice 0 does not hold, meets a READ snoop of X in every
  // cycle. Each outside requester sends its READ again once its combined response RETRY has come,
  // and after the first every snoop of X is nacked. The stream stops after STREAM_CYCLES, and the
  // wait from the L2 link to the READ's MISS beat is held to the bound.
  localparam int READ_SNOOP_WAIT_BOUND = 18 + HIT_SPINE_CYCLES;
  localparam int STREAM_REQUESTERS = 48;
  localparam int STREAM_CYCLES = 600;
  task automatic read_behind_snoop_stream();
    bit [33:0] x = line_at(1300, 17);
    l3_snoop last[STREAM_REQUESTERS];
    l3_snoop stream[$];
    l3_flow read = null;
    longint start;
    int next = 0;
    int gaps = 0;
    int nacked = 0;
    int waited = 0;
    int wait_cycles;
    env.filler_on = 1;
    cycles(20);
    start = env.now;
    while (env.now < start + STREAM_CYCLES && !answered(read)) begin
      int pick = -1;
      cycles(1);
      if (read == null && env.now >= start + 20)
        read = env.cl_read(0, x, 0);
      for (int n = 0; n < STREAM_REQUESTERS && pick < 0; n++) begin
        int r = (next + n) % STREAM_REQUESTERS;
        if (last[r] == null)
          pick = r;
        else if (last[r].observed && env.now > last[r].tc && last[r].cresp_class == C_RETRY)
          pick = r;
      end
      if (pick < 0) begin
        gaps++;
        continue;
      end
      last[pick] = env.raw_snoop(K_READ, x, {1'b0, 3'(pick / 12), 4'(4 + pick % 12)}, 1);
      stream.push_back(last[pick]);
      next = pick + 1;
    end
    while (read != null && !read.done && waited < 400) begin
      cycles(1);
      waited++;
    end
    env.filler_on = 0;
    wait_idle(2000, "snoop_storm read behind a snoop stream");
    foreach (stream[i])
      if (stream[i].observed && stream[i].answer[1])
        nacked++;
    $display("STAT snoop_storm: %0d READ snoops of line %h from t=%0d to %0d, %0d nacked, %0d cycles without one",
             stream.size(), x, stream[0].ts, stream[$].ts, nacked, gaps);
    if (read == null) begin
      env.error("snoop_storm: no request tag for the L2 READ");
      return;
    end
    if (!read.done) begin
      env.error($sformatf("snoop_storm: L2 READ of line %h taken at t=%0d not answered %0d cycles after the last snoop of its line",
                          x, read.t_accept, waited));
      return;
    end
    wait_cycles = int'(read.t_data - read.t_accept);
    $display("STAT snoop_storm: L2 READ of line %h taken at t=%0d, first beat at t=%0d, %0d cycles at the top pins (bound %0d)",
             x, read.t_accept, read.t_data, wait_cycles, READ_SNOOP_WAIT_BOUND);
    if (wait_cycles > READ_SNOOP_WAIT_BOUND)
      env.error($sformatf("snoop_storm: L2 READ of line %h behind retried snoops of its line waited %0d cycles from the L2 link to its first beat, bound %0d",
                          x, wait_cycles, READ_SNOOP_WAIT_BOUND));
  endtask

  // R26: an L2 READ hit in slice 2 while castout data for slice 2 arrives without a gap. Own
  // castouts of cluster 2 and castouts that slice 2 accepts from the other clusters are placed
  // with ring_rx held, and their beats then leave back to back. Every line lands in way 0 of an
  // empty set, in the read's bank. Six own castouts leave the read an entry within the L2 link's
  // share of the tracker. The read is sent as the beats are released, and its wait from the L2
  // link to its first FILL beat is held to the bound.
  localparam int LINE_READ_WAIT_BOUND = 12 + HIT_SPINE_CYCLES;
  localparam int BURST_SLICE = 2;
  localparam int BURST_OWN = 6;
  localparam int BURST_ACCEPTED = 5;
  task automatic line_read_behind_castout_data();
    int k = BURST_SLICE;
    bit [33:0] x = line_at(1400, 40);
    l3_flow castouts[$];
    l3_flow read = null;
    int done = 0;
    int waited = 0;
    int run = 0;
    int longest = 0;
    int beats = 0;
    longint release_at;
    int wait_cycles;
    set_ctrl(k, 1, 32);
    keep(k, x, ST_O, 1);
    wait_idle(2000, "castout_read castout data setup");
    cycles(220);
    env.rx_hold = 1;
    for (int i = 0; i < BURST_OWN; i++) begin
      bit [33:0] line = line_at(1500 + i, i);
      env.give_l2(k, line, ST_M);
      castouts.push_back(env.cl_castout(k, line, 1));
    end
    cycles(100);
    for (int i = 0; i < BURST_ACCEPTED; i++) begin
      int c = (k + 1 + i) % 4;
      bit [33:0] line = line_at(1600 + i, 16 + i);
      if (c == k)
        c = (c + 1) % 4;
      env.give_l2(c, line, ST_M);
      castouts.push_back(env.cl_castout(c, line, 1));
    end
    while (done < castouts.size() && waited < 2000) begin
      cycles(1);
      waited++;
      done = 0;
      foreach (castouts[i])
        if (castouts[i].done)
          done++;
    end
    if (done < castouts.size())
      env.error($sformatf("castout_read: %0d of %0d castouts placed in %0d cycles with ring_rx held",
                          done, castouts.size(), waited));
    foreach (env.rx_q[i])
      if (env.rx_q[i].slice == k)
        beats += env.rx_q[i].beats.size();
    $display("STAT castout_read: %0d CO_DATA beats for slice %0d wait at the ring_rx sender", beats, k);
    if (beats != 4 * castouts.size())
      env.error($sformatf("castout_read: %0d CO_DATA beats for slice %0d held, expected %0d", beats, k,
                          4 * castouts.size()));
    release_at = env.now;
    env.rx_hold = 0;
    waited = 0;
    while (waited < 400 && (!answered(read) || run > 0)) begin
      cycles(1);
      waited++;
      if (waited == 2)
        read = env.cl_read(k, x, 0);
      if (env.last_rx_to[k] == env.now + 1)
        run++;
      else begin
        if (run > longest)
          longest = run;
        run = 0;
      end
    end
    if (run > longest)
      longest = run;
    wait_idle(4000, "castout_read castout data");
    $display("STAT castout_read: CO_DATA for slice %0d without a gap for %0d cycles from t=%0d", k, longest,
             release_at + 1);
    if (!answered(read)) begin
      env.error($sformatf("castout_read: L2 READ of line %h not answered", x));
      return;
    end
    wait_cycles = int'(read.t_data - read.t_accept);
    $display("STAT castout_read: L2 READ of line %h taken at t=%0d, first beat at t=%0d, %0d cycles at the top pins (bound %0d)",
             x, read.t_accept, read.t_data, wait_cycles, LINE_READ_WAIT_BOUND);
    if (wait_cycles > LINE_READ_WAIT_BOUND)
      env.error($sformatf("castout_read: L2 READ hit of line %h behind castout data for its slice waited %0d cycles from the L2 link to its first beat, bound %0d",
                          x, wait_cycles, LINE_READ_WAIT_BOUND));
  endtask

  initial begin
    wait (env != null);
    @(posedge core_rst_n);
    cycles(2);
    case (test_name)
      "workload": test_workload();
      "snoop_race": test_snoop_race();
      "castout_set": test_castout_set();
      "castout_livelock": test_castout_livelock();
      "castout_read": test_castout_read();
      "snoop_storm": test_snoop_storm();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "registers": test_registers();
      "credits": test_credits();
      "model_cases": test_model_cases();
      "random": test_random();
      default: env.error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
