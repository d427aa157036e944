// Ring, cluster and outside-agent models of the quadrant testbench
package l3_bench_pkg;
  import l3_ref_pkg::*;

  localparam int RX_CREDITS = 11;
  localparam int TX_CREDITS = 16;
  localparam int TX_CREDIT_DELAY = 2;
  // The spine adds 2 cycles before the slice pin and 4 after it.
  localparam int HIT_SPINE_CYCLES = 6;
  localparam int HIT_BOUND = 8 + HIT_SPINE_CYCLES;
  localparam int RESET_GRACE = 6;
  localparam int FLOW_TIMEOUT = 8000;
  localparam int GATEWAY = 15;
  localparam int SWEEP_L2_TAKEN = 4;

  // who issued a snoop or started a flow
  localparam int OR_RAW = 0;
  localparam int OR_FILLER = 1;
  localparam int OR_REM_READ = 2;
  localparam int OR_REM_UPGRADE = 3;
  localparam int OR_REM_CASTOUT = 4;
  localparam int OR_CL_READ = 5;
  localparam int OR_CL_UPGRADE = 6;
  localparam int OR_CL_CASTOUT = 7;
  localparam int OR_CL_WB = 8;
  localparam int OR_L2_READ = 9;
  localparam int OR_L2_OTHER = 10;

  class l3_flow;
    int id;
    int origin;
    int agent;
    bit [33:0] line;
    int state;
    bit own;
    bit [2:0] tag;
    bit has_tag;
    int node;
    longint t_start;
    longint deadline;
    bit done;
    bit [63:0] word;
    l3_l2req req;
    l3_snoop snoop;
    bit expect_fill;
    bit expect_miss;
    smask_t fill_states;
    int fill_slice;
    bit free_candidate;
    l3_l2req castout_ahead;
    longint t_accept;
    int snoop_delay;
    bit from_supplier;
    int attempts;
    bit ring_after_miss;
    bit waiting_data;
    bit [2:0] snoop_kind;
    longint l2_not_before;
    bit overtake;
    longint t_place;
    bit presented;
    longint t_data;
    int outside_nacks;
  endclass

  class l3_rxpkt;
    bit [143:0] beats[$];
    l3_place place;
    int slice;
    int sent;
    l3_flow castout;
  endclass

  class l3_victim_wait;
    bit [33:0] line;
    int state;
    l3_place place;
  endclass

  class l3_env;
    l3_ref_model model;
    l3_rng rng;
    longint now;
    bit in_reset;
    longint reset_start;
    longint release_edge;
    bit quiet;

    // drives
    bit snp_valid;
    bit [33:0] snp_addr;
    bit [2:0] snp_kind;
    bit [7:0] snp_src;
    bit cresp_valid;
    bit [2:0] cresp_class;
    bit [3:0] cresp_slice;
    bit rx_valid;
    bit [143:0] rx_data;
    bit tx_credit;
    bit l2_valid[4];
    bit [63:0] l2_data[4];

    // snoops
    l3_snoop snoop_q[$];
    l3_snoop presp_q[$];
    l3_snoop castout_snoops[$];
    l3_snoop recent_snoops[$];
    l3_snoop cresp_q[$];
    longint last_tc;
    int seq;
    int presp_latency;
    bit presp_latency_reported;

    // flows
    l3_flow flows[int];
    int next_id;
    l3_flow l2_q[4][$];
    l3_flow wait_tag[bit [6:0]];
    bit tag_busy[16][8];
    l3_victim_wait vwait[bit [9:0]];
    int cluster_flows[4];

    // ring_rx sender and ring_tx receiver
    l3_rxpkt rx_q[$];
    int rx_credits;
    int rx_credits_min;
    bit rx_hold;
    int tx_outstanding;
    int tx_outstanding_max;
    longint tx_credit_due[$];
    bit tx_hold;
    int tx_credit_gap;
    longint tx_credit_last;
    bit [143:0] tx_beats[$];
    bit tx_broken;
    int tx_length;
    longint tx_first;
    longint tx_prev_last;
    longint tx_last;
    longint last_rx_to[4];
    int tx_pending[4];

    // lines
    int active[bit [33:0]];
    longint busy_until[bit [33:0]];
    bit [33:0] pool[$];
    bit [33:0] filler_base;

    // knobs
    bit trace;
    bit filler_on;
    bit gen_on;
    int cresp_min;
    int cresp_max;
    int remote_nack_pct;
    int remote_accept_pct;
    int remote_keep_pct;
    int pm_castout;
    int pm_read_hit;
    int pm_read_miss;
    int pm_write;
    int pm_upgrade;
    int pm_rem_read;
    int pm_rem_read_own;
    int pm_rem_upgrade;
    int pm_rem_castout;
    int pm_rem_write;
    int pm_junk;
    int pm_reserved;
    bit reads_on_requests;
    int snoop_delay_min;
    int snoop_delay_max;
    int max_cluster_flows;
    longint flow_timeout;
    bit nack_offered;
    bit send_rule;
    int retry_limit;
    int retry_min;
    int retry_max;
    int own_read_pct;
    int miss_ring_pct;
    bit miss_allowed;
    bit read_after_place;
    bit read_after_accept;
    bit read_after_data;
    int wb_delay_min;
    int wb_delay_max;
    int castout_flows[4];
    int rx_stall_cycles;
    int wb_outside_nacks;
    int filler_set;
    bit log_snoops;
    l3_snoop snoop_log[$];
    l3_snoop fixed_cresp_snoop[$];
    int fixed_cresp_delay[$];

    // sustained workload
    bit wl_on;
    bit wl_misses;
    int wl_supply_period;
    int wl_castouts;
    int wl_hit_pm;
    int wl_miss_pm;
    bit [33:0] wl_supply[4][$];
    bit [33:0] wl_castout_lines[4][$];
    int wl_supply_next[4];
    int wl_castout_next[4];
    longint wl_next_supply;
    int wl_rr;
    int wl_hit_rr;
    int wl_fresh;

    // castout livelock storm, each agent with a queue of its own
    bit storm_on;
    int storm_queue;
    int storm_castouts;
    int storm_l2_reads;
    int storm_cluster_pm;
    int storm_castout_pct;
    int storm_rem_reads;
    int storm_rem_read_pm;
    int storm_readers;
    int storm_own_pct;
    int storm_rem_castouts;
    int storm_rem_castout_pm;
    int storm_read_back_pct;

    // counters as the registers should see them
    longint cnt_snoops;
    longint cnt_tx_data;
    longint cnt_rx_beats;
    longint cnt_dropped;
    longint cnt_parity[4];
    bit [33:0] last_victim[4];
    // measuring window
    bit window_on;
    longint window_start;
    longint window_end;
    longint window_tx_data;
    longint window_rx_data;
    longint window_tx_beats;
    longint window_notices;
    longint phase_tx_data;
    longint phase_tx_notices;
    bit phase_on;
    longint phase_start;
    longint window_rx_empty;
    int window_snoops[2];
    int window_retries[2];
    longint window_snoop_wait[2];
    longint window_rx_starved;
    longint window_tx_idle;
    int co_latency_count;
    longint co_place_sum;
    longint co_data_sum;
    int co_data_max;
    int sweep_taken[4];

    // latency and statistics
    int hit_free_count;
    int hit_free_min;
    int hit_free_max;
    int hit_loaded_count;
    longint hit_loaded_sum;
    int hit_loaded_max;
    int stat_retry;
    int stat_nack_answers;
    int stat_fills;
    int stat_misses;
    int stat_vnotices;
    int stat_kept;
    int stat_places_remote;
    int stat_drops;
    int stat_wb;
    int stat_castouts;
    int stat_l2_reads;
    int stat_rem_reads;
    int stat_rem_castouts;
    int stat_snoops_issued;
    int stat_l2_taken;
    int stat_cluster_nacks;
    int stat_castouts_withdrawn;
    int fills_to[16];
    int stat_castout_nacks;
    // requests that a cluster of the quadrant supplied, by requester node and tag
    bit [33:0] cluster_supplied[bit [6:0]];
    int cluster_supplier[bit [6:0]];

    function new(longint seed);
      rx_credits_min = RX_CREDITS;
      model = new(seed);
      rng = new(seed * 7 + 3);
      now = 0;
      in_reset = 1;
      reset_start = 0;
      filler_base = {4'hE, 30'h0};
      cresp_min = CRESP_MIN;
      cresp_max = 20;
      snoop_delay_min = 30;
      snoop_delay_max = 40;
      max_cluster_flows = 4;
      flow_timeout = FLOW_TIMEOUT;
      send_rule = 1;
      retry_limit = 40;
      retry_min = 2;
      retry_max = 12;
      own_read_pct = 20;
      miss_ring_pct = 100;
      miss_allowed = 1;
      wb_delay_min = 2;
      wb_delay_max = 10;
      hit_free_min = 1000;
      filler_set = -1;
      clear_agents();
    endfunction

    function void error(string text);
      model.error(text);
    endfunction

    function int errors();
      return model.errors;
    endfunction

    function int quad();
      return model.quad;
    endfunction

    function bit [3:0] local_node(int k);
      return {2'(model.quad), 2'(k)};
    endfunction

    function bit is_local(bit [3:0] node);
      return node[3:2] == 2'(model.quad);
    endfunction

    // every outside agent resets with core_rst_n
    function void clear_agents();
      snp_valid = 0;
      cresp_valid = 0;
      rx_valid = 0;
      tx_credit = 0;
      for (int k = 0; k < 4; k++) begin
        l2_valid[k] = 0;
        l2_data[k] = 0;
        l2_q[k].delete();
        cluster_flows[k] = 0;
        castout_flows[k] = 0;
        tx_pending[k] = 0;
        last_rx_to[k] = -1000;
        sweep_taken[k] = 0;
      end
      snoop_q.delete();
      presp_q.delete();
      castout_snoops.delete();
      recent_snoops.delete();
      cresp_q.delete();
      fixed_cresp_snoop.delete();
      fixed_cresp_delay.delete();
      flows.delete();
      wait_tag.delete();
      vwait.delete();
      active.delete();
      busy_until.delete();
      rx_q.delete();
      tx_credit_due.delete();
      tx_beats.delete();
      cluster_supplied.delete();
      cluster_supplier.delete();
      tx_broken = 0;
      tx_credit_last = -1000;
      for (int n = 0; n < 16; n++)
        for (int t = 0; t < 8; t++)
          tag_busy[n][t] = 0;
      last_tc = 0;
      seq = 0;
      rx_credits = RX_CREDITS;
      tx_outstanding = 0;
      tx_prev_last = -1000;
      tx_last = -1000;
      cnt_snoops = 0;
      cnt_tx_data = 0;
      cnt_rx_beats = 0;
      cnt_dropped = 0;
      for (int k = 0; k < 4; k++)
        cnt_parity[k] = 0;
      presp_latency = PRESP_CYCLES;
    endfunction

    // lines
    function bit line_free(bit [33:0] line);
      if (active.exists(line) && active[line] > 0)
        return 0;
      if (busy_until.exists(line) && busy_until[line] >= now)
        return 0;
      return 1;
    endfunction

    function bit l2_supplier_elsewhere(bit [33:0] line, int except);
      for (int c = 0; c < 4; c++) begin
        if (c != except && model.l2(c, line) >= ST_SS)
          return 1;
      end
      return 0;
    endfunction

    function bit l2_any(bit [33:0] line);
      for (int c = 0; c < 4; c++) begin
        if (model.l2(c, line) != ST_I)
          return 1;
      end
      return 0;
    endfunction

    function bit local_any(bit [33:0] line);
      for (int k = 0; k < 4; k++) begin
        if (model.present_may(k, line))
          return 1;
      end
      return 0;
    endfunction

    function void drop_l2_sharers(bit [33:0] line, int except);
      for (int c = 0; c < 4; c++) begin
        if (c != except && model.l2(c, line) != ST_I) begin
          if (model.l2(c, line) != ST_S)
            error($sformatf("bench: cluster %0d holds line %h as %s while another takes it",
                            c, line, state_name(model.l2(c, line))));
          model.set_l2(c, line, ST_I);
        end
      end
    endfunction

    function int remote_node();
      int n;
      do
        n = rng.below(16);
      while (n[3:2] == model.quad);
      return n;
    endfunction

    function int alloc_tag(int node);
      int start = rng.below(8);
      for (int i = 0; i < 8; i++) begin
        int t = (start + i) % 8;
        if (!tag_busy[node][t]) begin
          tag_busy[node][t] = 1;
          return t;
        end
      end
      return -1;
    endfunction

    // flows
    function l3_flow new_flow(int origin, int agent, bit [33:0] line);
      l3_flow f = new();
      f.id = next_id++;
      f.origin = origin;
      f.agent = agent;
      f.line = line;
      f.t_start = now;
      f.deadline = now + flow_timeout;
      f.fill_slice = -1;
      flows[f.id] = f;
      if (active.exists(line))
        active[line]++;
      else
        active[line] = 1;
      if (origin >= OR_CL_READ && origin != OR_CL_WB)
        cluster_flows[agent]++;
      return f;
    endfunction

    function void finish(l3_flow f, int slack = 16);
      if (f.done)
        return;
      f.done = 1;
      if (active.exists(f.line))
        active[f.line]--;
      if (!busy_until.exists(f.line) || busy_until[f.line] < now + slack)
        busy_until[f.line] = now + slack;
      if (f.has_tag) begin
        tag_busy[f.node][f.tag] = 0;
        if (wait_tag.exists({4'(f.node), f.tag}) && wait_tag[{4'(f.node), f.tag}] == f)
          wait_tag.delete({4'(f.node), f.tag});
      end
      if (f.origin >= OR_CL_READ && f.origin != OR_CL_WB)
        cluster_flows[f.agent]--;
      if (f.origin == OR_CL_CASTOUT)
        castout_flows[f.agent]--;
      flows.delete(f.id);
    endfunction

    function l3_snoop new_snoop(l3_flow f, int kind, bit [33:0] line, bit [7:0] src, int delay);
      l3_snoop s = new();
      s.kind = kind;
      s.line = line;
      s.src = src;
      s.flow_id = -1;
      s.origin = OR_RAW;
      if (f != null) begin
        s.flow_id = f.id;
        s.origin = f.origin;
      end
      s.not_before = now + delay;
      if (f != null)
        f.snoop = s;
      snoop_q.push_back(s);
      if (trace)
        $display("TRACE %0d queue %s line %h src %h from t=%0d (flow %0d)", now, kind_name(kind), line, src,
                 s.not_before, s.flow_id);
      return s;
    endfunction

    function void retry(l3_flow f, l3_snoop s, bit give_up_allowed);
      stat_retry++;
      f.attempts++;
      if (give_up_allowed && f.attempts > retry_limit) begin
        finish(f);
        return;
      end
      void'(new_snoop(f, s.kind, s.line, s.src, rng.range(retry_min, retry_max)));
    endfunction

    // setup of the outside world
    function void give_l2(int c, bit [33:0] line, int state);
      void'(model.line_value(line));
      model.set_l2(c, line, state);
    endfunction

    function void give_remote(bit [33:0] line, int sup_state, int sharers);
      void'(model.line_value(line));
      model.set_remote(line, sup_state, remote_node(), sharers);
    endfunction

    // starting flows
    function l3_flow cl_castout(int c, bit [33:0] line, int delay = -1);
      l3_flow f;
      int state = model.l2(c, line);
      if (state == ST_I) begin
        error($sformatf("bench: castout of line %h that cluster %0d does not hold", line, c));
        return null;
      end
      f = new_flow(OR_CL_CASTOUT, c, line);
      f.state = state;
      f.snoop_delay = (delay < 0) ? rng.range(snoop_delay_min, snoop_delay_max) : delay;
      f.word = make_l2(line, 1, state, 0);
      f.snoop_kind = (state == ST_O || state == ST_M) ? K_CO_DIRTY : K_CO_CLEAN;
      l2_q[c].push_back(f);
      stat_castouts++;
      castout_flows[c]++;
      return f;
    endfunction

    // a ring castout sent before its L2 request, which the cluster must not do
    function l3_flow cl_castout_overtake(int c, bit [33:0] line, int lead);
      l3_flow f = cl_castout(c, line, 0);
      if (f == null)
        return null;
      f.overtake = 1;
      f.l2_not_before = now + lead;
      void'(new_snoop(f, f.snoop_kind, line, {1'b0, 3'b0, local_node(c)}, 1));
      return f;
    endfunction

    function l3_flow cl_read(int c, bit [33:0] line, bit ring_after_miss = 1);
      l3_flow f;
      int tag = alloc_tag(local_node(c));
      if (tag < 0)
        return null;
      f = new_flow(OR_L2_READ, c, line);
      stat_l2_reads++;
      f.tag = 3'(tag);
      f.has_tag = 1;
      f.node = local_node(c);
      f.ring_after_miss = ring_after_miss;
      f.word = make_l2(line, 0, 0, f.tag);
      l2_q[c].push_back(f);
      return f;
    endfunction

    function l3_flow cl_other(int c, bit [33:0] line, int kind);
      l3_flow f = new_flow(OR_L2_OTHER, c, line);
      f.word = make_l2(line, kind, 0, 0);
      l2_q[c].push_back(f);
      return f;
    endfunction

    function l3_flow cl_upgrade(int c, bit [33:0] line);
      l3_flow f = new_flow(OR_CL_UPGRADE, c, line);
      void'(new_snoop(f, K_UPGRADE, line, {1'b0, 3'b0, local_node(c)}, 1));
      return f;
    endfunction

    // a node asks for a line once at a time
    function bit node_reads(bit [33:0] line, int node);
      foreach (flows[id])
        if (flows[id].origin == OR_REM_READ && flows[id].line == line && flows[id].agent == node)
          return 1;
      return 0;
    endfunction

    function l3_flow rem_read(bit [33:0] line, bit own, int delay = 1);
      l3_flow f;
      int node = remote_node();
      int tag;
      while ((model.remote_sup(line) != ST_I && model.remote_sup_node[line] == node) || node_reads(line, node))
        node = remote_node();
      tag = alloc_tag(node);
      if (tag < 0)
        return null;
      f = new_flow(OR_REM_READ, node, line);
      stat_rem_reads++;
      f.own = own;
      f.tag = 3'(tag);
      f.has_tag = 1;
      f.node = node;
      void'(new_snoop(f, own ? K_READ_OWN : K_READ, line, {1'b0, f.tag, 4'(node)}, delay));
      return f;
    endfunction

    function l3_flow rem_upgrade(bit [33:0] line);
      l3_flow f;
      int node;
      if (model.remote_sup(line) == ST_SS || model.remote_sup(line) == ST_O)
        node = model.remote_sup_node[line];
      else if (model.remote_share(line) > 0)
        node = remote_node();
      else
        return null;
      f = new_flow(OR_REM_UPGRADE, node, line);
      void'(new_snoop(f, K_UPGRADE, line, {1'b0, 3'b0, 4'(node)}, 1));
      return f;
    endfunction

    function l3_flow rem_castout(bit [33:0] line, int delay = 1);
      l3_flow f;
      int node;
      bit from_sup;
      int state;
      if (model.remote_sup(line) != ST_I) begin
        node = model.remote_sup_node[line];
        from_sup = 1;
        state = model.remote_sup(line);
      end else if (model.remote_share(line) > 0) begin
        node = remote_node();
        from_sup = 0;
        state = ST_S;
      end else
        return null;
      f = new_flow(OR_REM_CASTOUT, node, line);
      stat_rem_castouts++;
      f.from_supplier = from_sup;
      f.state = state;
      void'(new_snoop(f, (state == ST_O || state == ST_M) ? K_CO_DIRTY : K_CO_CLEAN, line,
                      {1'b0, 3'b0, 4'(node)}, delay));
      return f;
    endfunction

    function l3_snoop raw_snoop(int kind, bit [33:0] line, bit [7:0] src, int delay = 1);
      return new_snoop(null, kind, line, src, delay);
    endfunction

    // a combined response exactly cresp_delay cycles after the snoop, in place of the drawn one
    function void fix_cresp(l3_snoop s, int cresp_delay);
      fixed_cresp_snoop.push_back(s);
      fixed_cresp_delay.push_back(cresp_delay);
    endfunction

    function void junk_beat(bit other_quad);
      l3_rxpkt p = new();
      bit [3:0] dest;
      int kind;
      if (other_quad) begin
        dest = 4'(remote_node());
        kind = B_CO_DATA;
      end else begin
        dest = local_node(rng.below(4));
        kind = rng.range(5, 7);
      end
      p.beats.push_back(make_beat(dest, kind, 0, 6'(rng.below(64)), {2{rng.next()}}));
      p.slice = -1;
      rx_q.push_back(p);
    endfunction

    // a CO_DATA beat to slice k, with a broken header parity or for a set without a castout entry
    function void stray_beat(int k, bit [5:0] set, bit bad_parity);
      l3_rxpkt p = new();
      bit [143:0] beat = make_beat(local_node(k), B_CO_DATA, 0, set, {2{rng.next()}});
      if (bad_parity)
        beat[143] = !beat[143];
      p.beats.push_back(beat);
      p.slice = -1;
      rx_q.push_back(p);
    endfunction

    function void send_co_data(l3_place p);
      l3_rxpkt pkt = new();
      bit [511:0] v = model.line_value(p.line);
      for (int b = 0; b < 4; b++)
        pkt.beats.push_back(make_beat(local_node(p.slice), B_CO_DATA, b, 6'(p.set), v[b*128 +: 128]));
      pkt.place = p;
      pkt.slice = p.slice;
      rx_q.push_back(pkt);
    endfunction

    // quiet: nothing left in flight
    function bit idle();
      return flows.size() == 0 && snoop_q.size() == 0 && presp_q.size() == 0 && cresp_q.size() == 0
             && rx_q.size() == 0 && vwait.size() == 0 && tx_beats.size() == 0
             && l2_q[0].size() == 0 && l2_q[1].size() == 0 && l2_q[2].size() == 0 && l2_q[3].size() == 0;
    endfunction

    function string pending_text();
      string text = $sformatf("flows %0d snoops %0d/%0d/%0d rx %0d victims %0d l2 %0d/%0d/%0d/%0d",
                              flows.size(), snoop_q.size(), presp_q.size(), cresp_q.size(), rx_q.size(),
                              vwait.size(), l2_q[0].size(), l2_q[1].size(), l2_q[2].size(), l2_q[3].size());
      int shown = 0;
      foreach (flows[id]) begin
        if (shown < 4)
          text = {text, $sformatf("; flow %0d origin %0d agent %0d line %h started %0d", id, flows[id].origin,
                                  flows[id].agent, flows[id].line, flows[id].t_start)};
        shown++;
      end
      return text;
    endfunction

    // one clk_core edge
    function void step(logic rst_n, logic presp_valid, logic presp_ack, logic presp_nack,
                       logic presp_sup, logic [1:0] presp_slice, logic tx_valid, logic [143:0] tx_data,
                       logic rx_credit, logic [3:0] l2_ready);
      now++;
      model.now = now;
      if (rst_n !== 1'b1) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_start = now;
        end
        clear_agents();
        if (now - reset_start > RESET_GRACE && now > 2) begin
          if (presp_valid !== 1'b0 || tx_valid !== 1'b0 || rx_credit !== 1'b0 || l2_ready !== 4'b0)
            error($sformatf("outputs not quiet in core reset: presp %b tx %b credit %b l2_ready %b",
                            presp_valid, tx_valid, rx_credit, l2_ready));
        end
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        release_edge = now;
        model.reset_all(now);
        clear_agents();
      end
      quiet = now + 1 < release_edge + QUIET_CYCLES;

      if ($isunknown({presp_valid, tx_valid, rx_credit, l2_ready}))
        error($sformatf("unknown control output: presp %b tx %b credit %b l2_ready %b", presp_valid,
                        tx_valid, rx_credit, l2_ready));
      else if (presp_valid && $isunknown({presp_ack, presp_nack, presp_sup, presp_slice}))
        error("unknown partial-response bits");
      else if (tx_valid && $isunknown(tx_data[143:128]))
        error("unknown ring_tx header");

      monitor_presp(presp_valid, {presp_ack, presp_nack, presp_sup}, presp_slice);
      monitor_tx(tx_valid, tx_data);
      if (rx_credit === 1'b1) begin
        rx_credits++;
        if (rx_credits > RX_CREDITS)
          error($sformatf("ring_rx credit returned beyond the %0d that the receive buffer has", RX_CREDITS));
      end
      monitor_l2(l2_ready);

      drive_cresp();
      drive_snoop();
      drive_rx();
      drive_tx_credit();
      if (gen_on && !quiet)
        generate_traffic();
      if (wl_on && !quiet)
        generate_workload();
      if (storm_on && !quiet)
        generate_storm();
      drive_l2();

      model.refresh_lookups(now);
      if (now % 32 == 0) begin
        model.prune(now);
        model.close_places(now);
        check_places();
        check_timeouts();
      end
    endfunction

    // partial responses
    function void monitor_presp(logic valid, bit [2:0] answer, bit [1:0] slice);
      while (presp_q.size() > 0 && presp_q[0].ts + presp_latency < now) begin
        l3_snoop s = presp_q.pop_front();
        error($sformatf("no partial response %0d cycles after snoop %s line %h at t=%0d", presp_latency,
                        kind_name(s.kind), s.line, s.ts));
        s.observed = 1;
        s.answer = A_NACK;
        s.cresp_class = C_RETRY;
        schedule_cresp(s);
      end
      if (valid !== 1'b1)
        return;
      // A short reset may still show the answers that left before the spine's synchronizer took it,
      // so the first RESET_GRACE cycles from the fall are not judged, as for the other outputs.
      if (presp_q.size() == 0 && now - reset_start <= RESET_GRACE)
        return;
      if (presp_q.size() == 0) begin
        if (now - release_edge <= QUIET_CYCLES + PRESP_CYCLES)
          error($sformatf("partial response %0d cycles after core_rst_n rose (%0d edges low), with no snoop sent since: %s slice %0d",
                          now - release_edge, release_edge - reset_start, answer_name(answer), slice));
        else
          error($sformatf("partial response without a snoop: %s slice %0d", answer_name(answer), slice));
        return;
      end
      if (presp_q[0].ts + presp_latency != now) begin
        int seen = int'(now - presp_q[0].ts);
        if (!presp_latency_reported) begin
          error($sformatf("partial response %0d cycles after its snoop at the top pins, specified %0d",
                          seen, PRESP_CYCLES));
          presp_latency_reported = 1;
        end
        if (seen < 4 || seen > 20)
          return;
        presp_latency = seen;
      end
      if (!answer[0] && slice != 0)
        error($sformatf("ring_presp_slice %0d without supplier", slice));
      on_presp(presp_q.pop_front(), answer, slice);
    endfunction

    function void on_presp(l3_snoop s, bit [2:0] answer, bit [1:0] slice);
      int cls;
      bit [3:0] node = 0;
      bit [3:0] home = s.src[3:0];
      bit home_local = !s.src[7] && is_local(home);
      model.match_presp(s, answer, slice);
      if (answer[1])
        stat_nack_answers++;
      if (answer[1] && is_castout(s.kind))
        stat_castout_nacks++;

      // outside agents
      s.remote_nack = (s.origin != OR_RAW) && rng.chance(remote_nack_pct);
      if (flows.exists(s.flow_id))
        if (flows[s.flow_id].outside_nacks > 0) begin
          s.remote_nack = 1;
          flows[s.flow_id].outside_nacks--;
        end
      if (s.cluster_nack) begin
        s.remote_nack = 1;
        stat_cluster_nacks++;
      end
      s.remote_ack = 0;
      s.remote_sup = 0;
      case (s.kind)
        K_READ, K_READ_OWN: begin
          if (model.remote_sup(s.line) != ST_I && model.remote_sup_node[s.line] != s.src[3:0]) begin
            s.remote_sup = 1;
            s.remote_node = 4'(model.remote_sup_node[s.line]);
          end
          if (model.remote_share(s.line) > 0)
            s.remote_ack = 1;
          for (int c = 0; c < 4; c++)
            if (model.l2(c, s.line) >= ST_SS && (s.src[7] || s.src[3:0] != local_node(c))) begin
              s.remote_sup = 1;
              s.remote_node = local_node(c);
            end
        end
        K_UPGRADE:
          s.remote_ack = model.remote_share(s.line) > 0 || (model.remote_sup(s.line) != ST_I
                         && model.remote_sup_node[s.line] != s.src[3:0]);
        K_CO_CLEAN, K_CO_DIRTY: begin
          int others = model.remote_share(s.line);
          if (s.origin == OR_REM_CASTOUT && !flow_from_supplier(s))
            others--;
          s.remote_ack = others > 0 || (model.remote_sup(s.line) != ST_I && !(s.origin == OR_REM_CASTOUT
                         && flow_from_supplier(s)));
          if (!home_local && rng.chance(remote_keep_pct)) begin
            s.remote_sup = 1;
            s.remote_node = home;
          end else if (rng.chance(remote_accept_pct)) begin
            s.remote_sup = 1;
            s.remote_node = 4'(remote_node());
            if (s.remote_node == home)
              s.remote_sup = 0;
          end
        end
        default: ;
      endcase

      // collection point
      if (answer[1] || s.remote_nack)
        cls = C_RETRY;
      else begin
        case (s.kind)
          K_READ, K_READ_OWN: begin
            if (answer[0]) begin
              cls = C_CACHE;
              node = local_node(slice);
              if (s.remote_sup)
                error($sformatf("two suppliers for line %h: slice %0d and remote node %0d", s.line, slice,
                                s.remote_node));
            end else if (s.remote_sup) begin
              cls = C_CACHE;
              node = s.remote_node;
            end else
              cls = C_MEMORY;
          end
          K_UPGRADE:
            cls = C_MEMORY;
          K_CO_CLEAN, K_CO_DIRTY: begin
            if (s.kind == K_CO_CLEAN && (answer[2] || s.remote_ack))
              cls = C_DROP;
            else begin
              cls = C_PLACE;
              if (home_local && answer[0] && slice == home[1:0])
                node = home;
              else if (!home_local && s.remote_sup && s.remote_node == home)
                node = home;
              else if (answer[0])
                node = local_node(slice);
              else if (s.remote_sup)
                node = s.remote_node;
              else
                node = home;
            end
          end
          K_WRITEBACK: begin
            cls = C_WB_DONE;
            node = GATEWAY;
          end
          default:
            cls = C_RETRY;
        endcase
      end
      s.cresp_class = cls;
      s.cresp_node = node;
      if (window_on && s.origin != OR_FILLER && (s.kind == K_READ || is_castout(s.kind))) begin
        int group = is_castout(s.kind);
        window_snoops[group]++;
        window_snoop_wait[group] += s.ts - s.not_before;
        if (cls == C_RETRY)
          window_retries[group]++;
      end
      schedule_cresp(s);
      if (trace)
        $display("TRACE %0d presp of snoop t=%0d: %s slice %0d -> %s node %0d at t=%0d", now, s.ts,
                 answer_name(answer), slice, class_name(cls), node, s.tc);
    endfunction

    // A cluster answers nack to READ, READ_OWN and UPGRADE snoops of a line that it has a request
    // on: an L2 read until its FILL or MISS, and an L2 castout until its combined response. With
    // nack_offered the request counts from the cycle in which it is offered on the link, and a
    // cluster outside the quadrant nacks in the same way while its castout is under way.
    function bit cluster_nack(l3_snoop s);
      if (s.origin == OR_FILLER || !(s.kind == K_READ || s.kind == K_READ_OWN || s.kind == K_UPGRADE))
        return 0;
      foreach (flows[id]) begin
        l3_flow f = flows[id];
        if (f.done || f.line != s.line || f.id == s.flow_id)
          continue;
        if (nack_offered && f.origin == OR_REM_CASTOUT && (s.src[7] || s.src[3:0] != 4'(f.agent)))
          return 1;
        if (!s.src[7] && s.src[3:0] == local_node(f.agent))
          continue;
        if ((f.origin == OR_L2_READ || f.origin == OR_CL_CASTOUT) && (f.req != null || (nack_offered && f.presented)))
          return 1;
      end
      return 0;
    endfunction

    // A ring requester, in this quadrant or outside it, answers nack to the READ, READ_OWN and
    // UPGRADE snoops of its line that follow its own snoop, until its data arrives or its combined
    // response is RETRY. It is asked as each snoop is sent, so a snoop that comes before that RETRY
    // is nacked although its partial response is due after it, and a retried request claims
    // nothing until its snoop is sent again.
    function bit requester_nack(l3_snoop s);
      if (s.origin == OR_FILLER || !(s.kind == K_READ || s.kind == K_READ_OWN || s.kind == K_UPGRADE))
        return 0;
      foreach (flows[id]) begin
        l3_flow f = flows[id];
        if (f.done || f.line != s.line || f.id == s.flow_id || f.snoop == null)
          continue;
        if (!(f.origin == OR_CL_READ || f.origin == OR_CL_UPGRADE || f.origin == OR_REM_READ || f.origin == OR_REM_UPGRADE))
          continue;
        if (f.snoop.ts != 0 && f.snoop.ts < s.ts)
          return 1;
      end
      return 0;
    endfunction

    // another requester's READ, READ_OWN or UPGRADE of the line waits for its combined response
    function bit snoop_pending(bit [3:0] node, bit [33:0] line);
      foreach (presp_q[i])
        if (presp_q[i].line == line && presp_q[i].kind <= K_UPGRADE && presp_q[i].origin != OR_FILLER
            && (presp_q[i].src[7] || presp_q[i].src[3:0] != node))
          return 1;
      foreach (cresp_q[i])
        if (cresp_q[i].line == line && cresp_q[i].kind <= K_UPGRADE && cresp_q[i].origin != OR_FILLER
            && (cresp_q[i].src[7] || cresp_q[i].src[3:0] != node))
          return 1;
      return 0;
    endfunction

    // A ring READ, READ_OWN or UPGRADE, first or retried, stays in the queue while another
    // requester's snoop of its line waits for its combined response. Raw snoops of the directed
    // cases keep their cycles.
    function bit send_held(l3_snoop s);
      if (!send_rule || s.kind > K_UPGRADE)
        return 0;
      if (!(s.origin == OR_REM_READ || s.origin == OR_REM_UPGRADE || s.origin == OR_CL_READ
            || s.origin == OR_CL_UPGRADE))
        return 0;
      return snoop_pending(s.src[3:0], s.line);
    endfunction

    function bit flow_from_supplier(l3_snoop s);
      if (!flows.exists(s.flow_id))
        return 0;
      return flows[s.flow_id].from_supplier;
    endfunction

    function void schedule_cresp(l3_snoop s);
      longint tc = s.ts + rng.range(cresp_min, cresp_max);
      int fixed = -1;
      foreach (fixed_cresp_snoop[i])
        if (fixed_cresp_snoop[i] == s)
          fixed = i;
      if (fixed >= 0) begin
        tc = s.ts + fixed_cresp_delay[fixed];
        fixed_cresp_snoop.delete(fixed);
        fixed_cresp_delay.delete(fixed);
      end
      if (tc <= last_tc)
        tc = last_tc + 1;
      if (tc <= now)
        tc = now + 1;
      if (tc > s.ts + CRESP_MAX)
        error($sformatf("bench: combined response of snoop t=%0d pushed to t=%0d", s.ts, tc));
      s.tc = tc;
      last_tc = tc;
      cresp_q.push_back(s);
    endfunction

    // combined responses
    function void drive_cresp();
      cresp_valid = 0;
      if (quiet || cresp_q.size() == 0 || cresp_q[0].tc != now + 1)
        return;
      begin
        l3_snoop s = cresp_q.pop_front();
        cresp_valid = 1;
        cresp_class = 3'(s.cresp_class);
        cresp_slice = s.cresp_node;
        on_cresp(s);
      end
    endfunction

    function void on_cresp(l3_snoop s);
      l3_place places[$];
      l3_flow f = null;
      model.now = s.tc;
      model.apply_cresp(s, places);
      model.now = now;
      if (flows.exists(s.flow_id))
        f = flows[s.flow_id];
      foreach (places[i]) begin
        send_co_data(places[i]);
        if (f != null && f.origin == OR_CL_CASTOUT) begin
          rx_q[$].castout = f;
          f.t_place = now;
        end
      end
      if (f != null)
        if (f.done)
          f = null;
      if (f != null) begin
        case (f.origin)
          OR_REM_READ: cresp_rem_read(f, s);
          OR_REM_UPGRADE: cresp_upgrade(f, s, -1);
          OR_REM_CASTOUT: cresp_rem_castout(f, s, places.size());
          OR_CL_READ: cresp_cl_read(f, s);
          OR_CL_UPGRADE: cresp_upgrade(f, s, f.agent);
          OR_CL_CASTOUT: cresp_cl_castout(f, s, places.size());
          OR_CL_WB: begin
            if (s.cresp_class == C_RETRY)
              retry(f, s, 0);
            else begin
              stat_wb++;
              finish(f, CRESP_SLACK + 4);
            end
          end
          default: ;
        endcase
      end
      if (s.origin != OR_FILLER && s.kind <= K_WRITEBACK)
        model.check_coherence(s.line, $sformatf("after %s %s", kind_name(s.kind), class_name(s.cresp_class)));
    endfunction

    function smask_t granted(smask_t supplier);
      smask_t g = 0;
      if ((supplier & MASK_DIRTY) != 0)
        g |= smask(ST_M);
      if ((supplier & (smask(ST_E) | smask(ST_SS))) != 0)
        g |= smask(ST_E);
      return g;
    endfunction

    function void expect_supply(l3_flow f, l3_snoop s);
      int j = s.cresp_node[1:0];
      f.expect_fill = 1;
      f.expect_miss = 0;
      f.fill_slice = j;
      f.fill_states = (s.kind == K_READ) ? smask(ST_S) : granted(s.outcome_mask[j]);
      f.waiting_data = 1;
      f.t_accept = now;
      f.free_candidate = 0;
      wait_tag[{4'(f.node), f.tag}] = f;
      tx_pending[j]++;
    endfunction

    function void cresp_rem_read(l3_flow f, l3_snoop s);
      bit [33:0] line = s.line;
      int node = f.agent;
      if (s.cresp_class == C_RETRY) begin
        retry(f, s, 1);
        return;
      end
      if (s.cresp_class == C_CACHE && is_local(s.cresp_node) && !s.answer[0]) begin
        cluster_supplies(f, s);
        return;
      end
      if (f.own)
        drop_l2_sharers(line, -1);
      if (s.cresp_class == C_CACHE && is_local(s.cresp_node)) begin
        if (f.own)
          model.set_remote(line, ST_I, 0, 0);
        else
          model.set_remote(line, model.remote_sup(line), model.remote_sup(line) != ST_I ?
                           model.remote_sup_node[line] : 0, model.remote_share(line) + 1);
        expect_supply(f, s);
        return;
      end
      if (f.own) begin
        int g = ST_E;
        if (s.cresp_class == C_CACHE && (model.remote_sup(line) == ST_M || model.remote_sup(line) == ST_O))
          g = ST_M;
        model.set_remote(line, g, node, 0);
      end else if (s.cresp_class == C_CACHE) begin
        int sup = model.remote_sup(line);
        if (sup == ST_M)
          sup = ST_O;
        else if (sup == ST_E)
          sup = ST_SS;
        model.set_remote(line, sup, model.remote_sup_node[line], model.remote_share(line) + 1);
      end else begin
        if (model.remote_sup(line) != ST_I)
          error($sformatf("bench: MEMORY for line %h while a remote supplier exists", line));
        model.set_remote(line, ST_SS, node, model.remote_share(line));
      end
      finish(f);
    endfunction

    // Cluster c answered supplier and sends the line itself, outside the quadrant's ports.
    function void cluster_supplies(l3_flow f, l3_snoop s);
      bit [33:0] line = s.line;
      int c = s.cresp_node[1:0];
      int sup = model.l2(c, line);
      bit to_cluster = f.origin == OR_CL_READ;
      if (f.own) begin
        int g = (sup == ST_M || sup == ST_O) ? ST_M : ST_E;
        model.set_l2(c, line, ST_I);
        drop_l2_sharers(line, to_cluster ? f.agent : -1);
        if (to_cluster) begin
          model.set_remote(line, ST_I, 0, 0);
          model.set_l2(f.agent, line, g);
        end else
          model.set_remote(line, g, f.agent, 0);
      end else begin
        if (sup == ST_M)
          model.set_l2(c, line, ST_O);
        else if (sup == ST_E)
          model.set_l2(c, line, ST_SS);
        if (to_cluster)
          model.set_l2(f.agent, line, ST_S);
        else
          model.set_remote(line, model.remote_sup(line), model.remote_sup(line) != ST_I ?
                           model.remote_sup_node[line] : 0, model.remote_share(line) + 1);
      end
      cluster_supplied[{4'(f.node), f.tag}] = line;
      cluster_supplier[{4'(f.node), f.tag}] = c;
      finish(f);
    endfunction

    function void cresp_upgrade(l3_flow f, l3_snoop s, int cluster);
      bit [33:0] line = s.line;
      if (s.cresp_class == C_RETRY) begin
        retry(f, s, cluster < 0);
        return;
      end
      drop_l2_sharers(line, cluster);
      if (cluster < 0)
        model.set_remote(line, ST_M, f.agent, 0);
      else begin
        model.set_remote(line, ST_I, 0, 0);
        model.set_l2(cluster, line, ST_M);
      end
      finish(f);
    endfunction

    function void cresp_rem_castout(l3_flow f, l3_snoop s, int placed);
      bit [33:0] line = s.line;
      int cls = s.cresp_class;
      bit gone = 0;
      if (cls == C_RETRY) begin
        retry(f, s, 1);
        return;
      end
      if (cls == C_DROP)
        gone = 1;
      else if (cls == C_PLACE) begin
        if (is_local(s.cresp_node)) begin
          gone = 1;
          if (placed == 0)
            error($sformatf("PLACE names slice %0d for line %h, but no slice took an accept entry",
                            s.cresp_node[1:0], line));
        end else if (s.cresp_node != f.agent && f.from_supplier)
          model.remote_sup_node[line] = s.cresp_node;
      end
      if (gone) begin
        if (f.from_supplier)
          model.set_remote(line, ST_I, 0, model.remote_share(line));
        else
          model.set_remote(line, model.remote_sup(line), model.remote_sup(line) != ST_I ?
                           model.remote_sup_node[line] : 0, model.remote_share(line) - 1);
      end
      finish(f, CRESP_SLACK + 8);
    endfunction

    function void cresp_cl_read(l3_flow f, l3_snoop s);
      bit [33:0] line = s.line;
      int c = f.agent;
      if (s.cresp_class == C_RETRY) begin
        retry(f, s, 0);
        return;
      end
      if (s.cresp_class == C_CACHE && is_local(s.cresp_node) && !s.answer[0]) begin
        cluster_supplies(f, s);
        return;
      end
      if (f.own) begin
        drop_l2_sharers(line, c);
        model.set_remote(line, ST_I, 0, 0);
      end
      if (s.cresp_class == C_CACHE && is_local(s.cresp_node)) begin
        expect_supply(f, s);
        return;
      end
      if (s.cresp_class == C_CACHE) begin
        if (f.own)
          model.set_l2(c, line, ST_M);
        else begin
          int sup = model.remote_sup(line);
          if (sup == ST_M)
            sup = ST_O;
          else if (sup == ST_E)
            sup = ST_SS;
          model.set_remote(line, sup, model.remote_sup_node[line], model.remote_share(line));
          model.set_l2(c, line, ST_S);
        end
      end else begin
        if (!f.own && model.remote_sup(line) != ST_I)
          error($sformatf("bench: MEMORY for line %h while a remote supplier exists", line));
        model.set_l2(c, line, f.own ? ST_E : ST_SS);
      end
      finish(f);
    endfunction

    function void cresp_cl_castout(l3_flow f, l3_snoop s, int placed);
      bit [33:0] line = s.line;
      int c = f.agent;
      int cls = s.cresp_class;
      if (cls == C_RETRY) begin
        retry(f, s, 0);
        return;
      end
      model.set_l2(c, line, ST_I);
      if (cls == C_DROP) begin
        stat_drops++;
        finish(f, CRESP_SLACK + 8);
      end else if (cls == C_PLACE && is_local(s.cresp_node)) begin
        stat_kept++;
        if (placed == 0)
          error($sformatf("PLACE names slice %0d for castout of line %h from cluster %0d, but that slice has no entry for it",
                          s.cresp_node[1:0], line, c));
        finish(f, WRITE_SLACK);
        if (read_after_place && s.cresp_node[1:0] == c)
          void'(cl_read(c, line, 0));
      end else begin
        stat_places_remote++;
        if (f.state >= ST_SS) begin
          if (model.remote_sup(line) != ST_I)
            error($sformatf("bench: castout of supplier line %h placed remote while a remote supplier exists", line));
          model.set_remote(line, f.state, s.cresp_node, model.remote_share(line));
        end else
          model.set_remote(line, model.remote_sup(line), model.remote_sup(line) != ST_I ?
                           model.remote_sup_node[line] : 0, model.remote_share(line) + 1);
        finish(f, CRESP_SLACK + 8);
      end
    endfunction

    // snoop issue
    function void drive_snoop();
      l3_snoop s = null;
      bit filler = filler_on;
      snp_valid = 0;
      if (quiet)
        return;
      // The ring grants the snoop that has been ready longest, so a READ that is retried
      // again and again does not hold back castouts queued after it.
      begin
        int pick = -1;
        for (int i = 0; i < snoop_q.size(); i++) begin
          if (snoop_q[i].not_before <= now + 1 && !send_held(snoop_q[i])
              && (pick < 0 || snoop_q[i].not_before < snoop_q[pick].not_before))
            pick = i;
        end
        if (pick >= 0) begin
          s = snoop_q[pick];
          snoop_q.delete(pick);
        end
      end
      if (s != null)
        filler = 0;
      if (filler) begin
        int node = remote_node();
        s = new();
        s.kind = K_READ;
        s.line = filler_base | 34'(rng.below(1 << 28) << 6) | 34'(rng.below(64));
        if (filler_set >= 0)
          s.line[5:0] = 6'(filler_set);
        s.src = {1'b0, 3'(rng.below(8)), 4'(node)};
        s.origin = OR_FILLER;
        s.flow_id = -1;
      end
      if (s == null)
        return;
      s.ts = now + 1;
      s.seq = seq;
      s.cluster_nack = cluster_nack(s) || requester_nack(s);
      seq = (seq + 1) % 64;
      for (int k = 0; k < 4; k++) begin
        s.snap[k] = model.mask(k, s.line);
        if (is_castout(s.kind))
          s.occupancy[k] = model.occupancy(k, s.line[5:0]);
      end
      presp_q.push_back(s);
      if (log_snoops)
        snoop_log.push_back(s);
      recent_snoops.push_back(s);
      while (recent_snoops[0].ts < now - 256)
        void'(recent_snoops.pop_front());
      if (is_castout(s.kind)) begin
        castout_snoops.push_back(s);
        while (castout_snoops[0].ts < now - 64)
          void'(castout_snoops.pop_front());
      end
      if (trace)
        $display("TRACE %0d snoop %s line %h src %h seq %0d origin %0d state %s %s %s %s", s.ts, kind_name(s.kind),
                 s.line, s.src, s.seq, s.origin, mask_name(s.snap[0]), mask_name(s.snap[1]), mask_name(s.snap[2]),
                 mask_name(s.snap[3]));
      snp_valid = 1;
      snp_addr = s.line;
      snp_kind = 3'(s.kind);
      snp_src = s.src;
      cnt_snoops++;
      stat_snoops_issued++;
    endfunction

    // ring_rx sender, which starts a packet only with credits for all its beats
    function bit rx_short(l3_rxpkt p);
      return p.sent == 0 && rx_credits < p.beats.size();
    endfunction

    function void drive_rx();
      rx_valid = 0;
      if (!quiet && rx_q.size() > 0)
        if (rx_short(rx_q[0]))
          rx_stall_cycles++;
      if (window_on && rx_q.size() == 0)
        window_rx_empty++;
      if (window_on && rx_q.size() > 0)
        if (rx_short(rx_q[0]))
          window_rx_starved++;
      if (window_on && trace && rx_q.size() > 0)
        if (rx_short(rx_q[0]))
          $display("TRACE %0d ring_rx short of credits, head packet to slice %0d placed at t=%0d", now, rx_q[0].slice,
                   rx_q[0].castout != null ? rx_q[0].castout.t_place : -1);
      if (quiet || rx_q.size() == 0 || (rx_hold && rx_q[0].sent == 0))
        return;
      if (rx_short(rx_q[0]))
        return;
      begin
        l3_rxpkt p = rx_q[0];
        bit [143:0] beat = p.beats[p.sent];
        rx_valid = 1;
        rx_data = beat;
        if (trace)
          $display("TRACE %0d ring_rx beat header %h", now + 1, beat[143:128]);
        rx_credits--;
        if (rx_credits < rx_credits_min)
          rx_credits_min = rx_credits;
        p.sent++;
        cnt_rx_beats++;
        if (beat[131:130] != 2'(model.quad) || beat[134:132] > 3'd4)
          cnt_dropped++;
        else if (^beat[143:128])
          cnt_parity[beat[129:128]]++;
        if (beat[134:132] == 3'(B_CO_DATA) && beat[131:130] == 2'(model.quad)) begin
          if (window_on)
            window_rx_data++;
          last_rx_to[beat[129:128]] = now + 1;
        end
        if (p.sent == p.beats.size()) begin
          void'(rx_q.pop_front());
          if (p.place != null) begin
            p.place.data_sent = 1;
            p.place.data_last = now + 1;
          end
          if (p.castout != null && read_after_data) begin
            l3_flow read = cl_read(p.castout.agent, p.castout.line, 0);
            if (read != null)
              read.l2_not_before = now + 2;
          end
          if (p.castout != null && phase_on) begin
            int latency = int'(now + 1 - p.castout.t_start);
            co_latency_count++;
            co_place_sum += p.castout.t_place - p.castout.t_start;
            co_data_sum += latency;
            if (latency > co_data_max)
              co_data_max = latency;
          end
        end
      end
    endfunction

    // ring_tx credits back to the quadrant
    function void drive_tx_credit();
      tx_credit = 0;
      if (quiet || tx_hold || tx_credit_due.size() == 0 || tx_credit_due[0] > now + 1)
        return;
      if (now + 1 < tx_credit_last + tx_credit_gap)
        return;
      void'(tx_credit_due.pop_front());
      tx_credit = 1;
      tx_credit_last = now + 1;
      tx_outstanding--;
    endfunction

    // ring_tx receiver
    function void monitor_tx(logic valid, logic [143:0] beat);
      bit [15:0] header;
      int kind;
      int number;
      if (window_on && valid !== 1'b1)
        window_tx_idle++;
      // beats of one packet in consecutive cycles
      if (valid !== 1'b1 && tx_beats.size() > 0 && !tx_broken) begin
        bit [15:0] first = tx_beats[0][143:128];
        error($sformatf("ring_tx packet broken off: no beat at t=%0d after beat %0d of %0d of kind %0d to node %0d, quadrant holding %0d ring_tx credits",
                        now, tx_beats.size() - 1, tx_length, first[6:4], first[3:0], TX_CREDITS - tx_outstanding));
        tx_broken = 1;
      end
      if (valid !== 1'b1)
        return;
      header = beat[143:128];
      kind = header[6:4];
      number = header[8:7];
      tx_outstanding++;
      if (tx_outstanding > tx_outstanding_max)
        tx_outstanding_max = tx_outstanding;
      if (tx_outstanding > TX_CREDITS)
        error($sformatf("ring_tx beat with %0d beats outstanding, beyond %0d credits", tx_outstanding, TX_CREDITS));
      tx_credit_due.push_back(now + TX_CREDIT_DELAY);
      if (^header != 1'b0)
        error($sformatf("ring_tx header parity error: header %h", header));
      if (window_on) begin
        window_tx_beats++;
        if (kind == B_MISS || kind == B_VNOTICE)
          window_notices++;
      end
      if (phase_on && (kind == B_MISS || kind == B_VNOTICE))
        phase_tx_notices++;
      if (kind == B_FILL || kind == B_VDATA) begin
        cnt_tx_data++;
        if (window_on)
          window_tx_data++;
        if (phase_on)
          phase_tx_data++;
      end
      if (tx_beats.size() == 0) begin
        if (number != 0)
          error($sformatf("ring_tx packet starts with beat %0d: header %h", number, header));
        tx_length = (kind == B_MISS || kind == B_VNOTICE) ? 1 : 4;
        if (kind > B_VDATA || kind == B_CO_DATA)
          error($sformatf("ring_tx beat of kind %0d: header %h", kind, header));
        tx_first = now;
        tx_prev_last = tx_last;
      end else begin
        bit [15:0] first = tx_beats[0][143:128];
        if (header[6:0] != first[6:0] || header[14:9] != first[14:9] || number != tx_beats.size())
          error($sformatf("ring_tx packet broken: beat %0d header %h after header %h", tx_beats.size(), header, first));
      end
      tx_beats.push_back(beat);
      tx_last = now;
      if (tx_beats.size() >= tx_length) begin
        on_packet(tx_first);
        tx_beats.delete();
        tx_broken = 0;
      end
    endfunction

    function bit check_line_data(l3_flow f, bit [33:0] line, string what);
      bit [511:0] v = model.line_value(line);
      for (int b = 0; b < tx_beats.size(); b++) begin
        if (tx_beats[b][127:0] != v[b*128 +: 128]) begin
          error($sformatf("%s of line %h beat %0d: data %h, expected %h", what, line, b, tx_beats[b][127:0],
                          v[b*128 +: 128]));
          return 0;
        end
      end
      return 1;
    endfunction

    function void on_packet(longint t_first);
      bit [15:0] header = tx_beats[0][143:128];
      bit [3:0] dest = header[3:0];
      int kind = header[6:4];
      bit [5:0] tag = header[14:9];
      if (trace)
        $display("TRACE %0d ring_tx packet kind %0d dest %0d tag %h first beat t=%0d", now, kind, dest, tag, t_first);
      case (kind)
        B_FILL, B_MISS: begin
          l3_flow f = null;
          if (wait_tag.exists({dest, tag[2:0]}))
            f = wait_tag[{dest, tag[2:0]}];
          if (f != null)
            if ((kind == B_FILL && !f.expect_fill) || (kind == B_MISS && !f.expect_miss))
              f = null;
          if (kind == B_FILL)
            fills_to[dest]++;
          if (f == null) begin
            bit [6:0] key = {dest, tag[2:0]};
            if (kind == B_FILL && cluster_supplied.exists(key))
              error($sformatf("FILL of line %h to node %0d tag %h from slice %0d, whose READ CACHE named node %0d as supplier while slice %0d answered without supplier, so the requester gets a second FILL",
                              cluster_supplied[key], dest, tag, cluster_supplier[key], local_node(cluster_supplier[key]),
                              cluster_supplier[key]));
            else
              error($sformatf("unexpected %s to node %0d tag %h", kind == B_FILL ? "FILL" : "MISS", dest, tag));
            return;
          end
          f.t_data = t_first;
          if (kind == B_MISS)
            on_miss(f, tag);
          else
            on_fill(f, tag, t_first);
        end
        B_VNOTICE: begin
          bit [33:0] vline = tx_beats[0][33:0];
          int vstate = tx_beats[0][36:34];
          l3_place p;
          stat_vnotices++;
          if (is_local(dest))
            last_victim[dest[1:0]] = vline;
          if (!is_local(dest)) begin
            error($sformatf("VNOTICE to node %0d outside the quadrant", dest));
            return;
          end
          if (vwait.exists({dest, tag}))
            error($sformatf("second VNOTICE for node %0d set %h before VDATA", dest, tag));
          p = model.victim_notice(dest[1:0], tag, vline, vstate, t_first);
          if (p != null) begin
            l3_victim_wait w = new();
            w.line = vline;
            w.state = vstate;
            w.place = p;
            vwait[{dest, tag}] = w;
            if (active.exists(vline))
              active[vline]++;
            else
              active[vline] = 1;
          end
        end
        B_VDATA: begin
          l3_victim_wait w;
          if (!vwait.exists({dest, tag})) begin
            error($sformatf("VDATA to node %0d set %h without VNOTICE", dest, tag));
            return;
          end
          w = vwait[{dest, tag}];
          vwait.delete({dest, tag});
          void'(check_line_data(null, w.line, "VDATA"));
          w.place.vdata_done = 1;
          active[w.line]--;
          begin
            l3_flow wb = new_flow(OR_CL_WB, dest[1:0], w.line);
            wb.outside_nacks = wb_outside_nacks;
            void'(new_snoop(wb, K_WRITEBACK, w.line, {1'b0, 3'b0, dest}, rng.range(wb_delay_min, wb_delay_max)));
          end
        end
        default: ;
      endcase
    endfunction

    function void on_miss(l3_flow f, bit [5:0] tag);
      stat_misses++;
      if (tag[5:3] != 0)
        error($sformatf("MISS with tag %h: upper bits not zero", tag));
      if (tx_beats[0][127:0] != 0)
        error($sformatf("MISS beat data not zero: %h", tx_beats[0][127:0]));
      if (f.origin != OR_L2_READ) begin
        error("MISS for a ring request");
        return;
      end
      tx_pending[f.agent]--;
      if (f.req.tracker_may)
        model.read_missed(f.req);
      f.req.entry.finish(-1, now);
      if (f.req.t_lookup_cert > now)
        f.req.t_lookup_cert = now;
      if (f.ring_after_miss && rng.chance(miss_ring_pct)) begin
        f.origin = OR_CL_READ;
        f.own = rng.chance(own_read_pct);
        f.expect_miss = 0;
        f.expect_fill = 0;
        void'(new_snoop(f, f.own ? K_READ_OWN : K_READ, f.line, {1'b0, f.tag, local_node(f.agent)},
                        rng.range(2, 8)));
      end else
        finish(f);
    endfunction

    // A castout snoop of the set in T1 or T2 holds its victim way, and a read that hits in that way
    // is looked up again. The read's cycle 1 is 3 or 4 cycles after acceptance at the top pins, and
    // the snoop is in T1 and T2 of slice k 3 + k and 4 + k cycles after the top pins.
    function bit castout_lookup_near(int k, bit [33:0] line, longint t_accept);
      foreach (castout_snoops[i]) begin
        l3_snoop s = castout_snoops[i];
        if (s.line[5:0] == line[5:0] && s.ts + k >= t_accept - 2 && s.ts + k <= t_accept + 2)
          return 1;
      end
      return 0;
    endfunction

    function void on_fill(l3_flow f, bit [5:0] tag, longint t_first);
      int g = tag[5:3];
      stat_fills++;
      if (f.origin == OR_L2_READ && f.req.tracker_may)
        f.fill_states = (f.req.mask_at_accept | f.req.mask_held | model.mask(f.agent, f.line)) & MASK_VALID;
      if (!f.fill_states[g])
        error($sformatf("FILL of line %h to node %0d with granted state %s, expected %s", f.line, f.node,
                        state_name(g), mask_name(f.fill_states)));
      void'(check_line_data(f, f.line, "FILL"));
      case (f.origin)
        OR_L2_READ: begin
          int latency = int'(t_first - f.t_accept);
          tx_pending[f.agent]--;
          // A castout of the line kept in the slice after the read was taken may have come after
          // its lookup, and then the line stays valid there.
          begin
            bit [35:0] key = {2'(f.agent), f.line};
            smask_t after = MASK_I;
            foreach (model.places[i])
              if (model.places[i].slice == f.agent && model.places[i].line == f.line
                  && model.places[i].t_place > f.t_accept)
                after |= model.mask(f.agent, f.line) & MASK_VALID;
            if (model.taken_by.exists(key))
              if (model.taken_by[key] == f.req)
                model.taken_by.delete(key);
            model.set_mask(f.agent, f.line, after);
          end
          model.set_l2(f.agent, f.line, g);
          f.req.entry.finish(-1, now + BEAT_SLACK);
          if (f.req.t_lookup_cert > now)
            f.req.t_lookup_cert = now;
          if (f.free_candidate && tx_prev_last < f.t_accept && !castout_lookup_near(f.agent, f.line, f.t_accept)
              && (f.castout_ahead == null || castout_ahead_clear(f))) begin
            hit_free_count++;
            if (latency < hit_free_min)
              hit_free_min = latency;
            if (latency > hit_free_max)
              hit_free_max = latency;
            if (latency > HIT_BOUND)
              error($sformatf("L2 hit of line %h in slice %0d with bank and dout free: first beat %0d cycles after the request at the top pins, bound %0d",
                              f.line, f.agent, latency, HIT_BOUND));
          end else begin
            int base = (hit_free_min < 1000) ? hit_free_min : HIT_BOUND - 1;
            int wait_cycles = latency - base;
            if (wait_cycles < 0)
              wait_cycles = 0;
            hit_loaded_count++;
            hit_loaded_sum += wait_cycles;
            if (wait_cycles > hit_loaded_max)
              hit_loaded_max = wait_cycles;
          end
          model.check_coherence(f.line, "after L2 hit");
        end
        OR_CL_READ: begin
          tx_pending[f.fill_slice]--;
          model.set_l2(f.agent, f.line, g);
          if (f.snoop != null)
            if (f.snoop.entry[f.fill_slice] != null)
              f.snoop.entry[f.fill_slice].finish(f.snoop.tc, now + BEAT_SLACK);
          model.check_coherence(f.line, "after ring FILL to cluster");
        end
        OR_REM_READ: begin
          tx_pending[f.fill_slice]--;
          if (f.own)
            model.set_remote(f.line, g, f.agent, 0);
          if (f.snoop != null)
            if (f.snoop.entry[f.fill_slice] != null)
              f.snoop.entry[f.fill_slice].finish(f.snoop.tc, now + BEAT_SLACK);
          model.check_coherence(f.line, "after ring FILL to remote");
        end
        default:
          error("FILL for an unexpected flow");
      endcase
      finish(f, BEAT_SLACK + 4);
    endfunction

    // L2 links
    function void monitor_l2(logic [3:0] ready);
      for (int c = 0; c < 4; c++) begin
        if (l2_valid[c] && ready[c] === 1'b1) begin
          l3_flow f = l2_q[c].pop_front();
          stat_l2_taken++;
          if (now <= release_edge + SWEEP_CYCLES) begin
            sweep_taken[c]++;
            if (sweep_taken[c] > SWEEP_L2_TAKEN)
              error($sformatf("l2_%0d_req_ready took %0d requests in the %0d cycles after core reset, at most %0d during the sweep",
                              c, sweep_taken[c], now - release_edge, SWEEP_L2_TAKEN));
          end
          accept_l2(c, f);
        end
      end
    endfunction

    // An earlier request of the link whose lookups are certainly over waits for nothing. One castout
    // that may still be in T1 or T2 is passed on to castout_ahead_clear, which decides at the hit's
    // first beat.
    function bit slice_quiet(int c, output l3_l2req ahead);
      ahead = null;
      if (tx_pending[c] > 0 || now - last_rx_to[c] < 48 || tx_outstanding > TX_CREDITS - 8)
        return 0;
      foreach (model.places[i]) begin
        if (model.places[i].slice == c && !model.places[i].entry_ended)
          return 0;
      end
      foreach (model.l2reqs[c][i]) begin
        l3_l2req r = model.l2reqs[c][i];
        if (r.t_lookup_cert <= now)
          continue;
        if (r.co == null || ahead != null)
          return 0;
        ahead = r;
      end
      return 1;
    endfunction

    // A castout ahead of an L2 hit on its link counts as waiting unless its first lookup cannot fail
    // and started no later than the hit's cycle at the slice pin. The castout asks in the cycle
    // after its own pin cycle and loses it to a snoop that reached the pin with it. In snoop time
    // its lookup lies within [t_accept - c - 4, t_accept + 2].
    function bit castout_ahead_clear(l3_flow f);
      l3_l2req r = f.castout_ahead;
      int c = f.agent;
      bit [5:0] set = r.line[5:0];
      longint pin = r.t_accept + 2;
      bit lost = 0;
      if (r.t_accept <= release_edge + SWEEP_CYCLES || set == f.line[5:0])
        return 0;

      // requests before it answered or certain by its acceptance
      foreach (model.l2reqs[c][i])
        if (model.l2reqs[c][i] != r && model.l2reqs[c][i].t_accept < r.t_accept
            && model.l2reqs[c][i].t_lookup_cert > r.t_accept)
          return 0;

      // snoops at the slice pin around its lookup
      foreach (recent_snoops[i]) begin
        longint at = recent_snoops[i].ts + 2 + c;
        if (at == pin)
          lost = 1;
        if (recent_snoops[i].line[5:0] == set && at >= pin - 3 && at <= pin + 1)
          return 0;
      end
      if (pin + 1 + lost > f.t_accept + 2)
        return 0;

      // entries that may fail it, with room for its victim entry and the hit's transfer entry
      for (longint t = r.t_accept - c - 4; t <= f.t_accept + 2; t++)
        if (model.line_hit_may(c, r.line, t, r.co.entry) || model.set_held_may(c, set, t) >= 7
            || model.count_may(c, t, 1) >= TRACKER_MIN - SNOOP_RESERVE - 2 || model.count_may(c, t) >= TRACKER_MIN - 2)
          return 0;
      if (model.set_castout_may(c, set, r.t_accept - c - 4, r.t_accept + 2, r.co.entry))
        return 0;

      // no castout data or victim read in the slice before the hit's first beat
      foreach (model.places[i])
        if (model.places[i].slice == c && model.places[i].t_place >= r.t_accept)
          return 0;
      return 1;
    endfunction

    function void accept_l2(int c, l3_flow f);
      f.t_accept = now;
      if (trace)
        $display("TRACE %0d l2_%0d takes %h (flow %0d origin %0d)", now, c, f.word, f.id, f.origin);
      case (f.origin)
        OR_L2_READ: begin
          bit quiet_slice = slice_quiet(c, f.castout_ahead);
          bit snoop_near = 0;
          bit line_free;
          foreach (presp_q[i])
            if (presp_q[i].line == f.line)
              snoop_near = 1;
          line_free = !snoop_near && !model.line_hit_may(c, f.line, now)
                      && !model.line_hit_may(c, f.line, now + L2_LOOKUP_MAX);
          f.req = model.l2_accept(c, 0, f.line, 0, f.tag, now, snoop_near);
          if (f.req.tracker_may) begin
            f.expect_fill = 1;
            f.expect_miss = 1;
          end else begin
            f.expect_fill = (f.req.mask_at_accept & MASK_VALID) != 0;
            f.expect_miss = f.req.mask_at_accept[ST_I];
            f.fill_states = f.req.mask_at_accept & MASK_VALID;
          end
          f.free_candidate = quiet_slice && f.expect_fill && !f.expect_miss;
          // The model leaves the outcome open behind a castout whose lookup is not yet certain, but
          // a castout of another set cannot change this line, so a certain hit stays one.
          if (f.req.tracker_may && f.castout_ahead != null && line_free)
            f.free_candidate = quiet_slice && (f.req.mask_at_accept & MASK_VALID) != 0
                               && !f.req.mask_at_accept[ST_I];
          f.fill_slice = c;
          wait_tag[{4'(f.node), f.tag}] = f;
          tx_pending[c]++;
        end
        OR_CL_CASTOUT: begin
          f.req = model.l2_accept(c, 1, f.line, f.state, 0, now);
          if (!f.overtake)
            void'(new_snoop(f, f.snoop_kind, f.line, {1'b0, 3'b0, local_node(c)}, f.snoop_delay));
          if (read_after_accept)
            void'(cl_read(c, f.line, 0));
        end
        default: begin
          f.req = model.l2_accept(c, int'(f.word[35:34]), f.line, 0, 0, now);
          finish(f, 4);
        end
      endcase
    endfunction

    // A castout not yet offered on the link waits while another requester's snoop of its line
    // waits for its combined response, and is withdrawn when that response took the line.
    function void drive_l2();
      for (int c = 0; c < 4; c++) begin
        bit held = 0;
        while (l2_q[c].size() > 0 && l2_q[c][0].origin == OR_CL_CASTOUT && !l2_q[c][0].presented) begin
          l3_flow f = l2_q[c][0];
          if (snoop_pending(local_node(c), f.line)) begin
            held = 1;
            break;
          end
          if (model.l2(c, f.line) != ST_I) begin
            // the castout carries the state that the L2 holds when it is offered
            f.state = model.l2(c, f.line);
            f.word = make_l2(f.line, 1, f.state, 0);
            f.snoop_kind = (f.state == ST_O || f.state == ST_M) ? K_CO_DIRTY : K_CO_CLEAN;
            break;
          end
          void'(l2_q[c].pop_front());
          stat_castouts_withdrawn++;
          finish(f);
        end
        l2_valid[c] = !quiet && !held && l2_q[c].size() > 0 && l2_q[c][0].l2_not_before <= now + 1;
        l2_data[c] = l2_valid[c] ? l2_q[c][0].word : 64'(rng.next());
        if (l2_valid[c])
          l2_q[c][0].presented = 1;
      end
    endfunction

    // kept lines whose data and victim are settled free their entries
    function void check_places();
      foreach (model.places[i]) begin
        l3_place p = model.places[i];
        if (p.entry_ended || !p.data_sent)
          continue;
        if (p.noticed && !p.vdata_done)
          continue;
        if (!p.closed)
          continue;
        p.entry_ended = 1;
        // The last beat reaches the slice pin 2 cycles after the top pin at the earliest, and the
        // slice searches its tracker for a snoop 3 + k cycles after the top pin, so in snoop time
        // the entry is certain only up to data_last - 1 - k.
        p.co.entry.finish(p.data_last - 1 - p.slice, (now > p.data_last ? now : p.data_last) + WRITE_SLACK);
        p.co.phase = CO_DONE;
      end
    endfunction

    function void check_timeouts();
      foreach (flows[id]) begin
        l3_flow f = flows[id];
        if (now > f.deadline) begin
          error($sformatf("flow %0d (origin %0d, agent %0d, line %h) started at t=%0d has not finished",
                          id, f.origin, f.agent, f.line, f.t_start));
          f.deadline = NEVER;
        end
      end
    endfunction

    // random traffic
    function bit [33:0] pick(output bit found, input int kind, input int c);
      found = 0;
      if (pool.size() == 0)
        return 0;
      for (int tries = 0; tries < 6; tries++) begin
        bit [33:0] line = pool[rng.below(pool.size())];
        if (!line_free(line))
          continue;
        case (kind)
          0: if (model.l2(c, line) != ST_I) found = 1;
          1: if (model.present_must(c, line) && model.l2(c, line) == ST_I && !l2_supplier_elsewhere(line, c))
               found = 1;
          2: if (!model.present_may(c, line) && model.l2(c, line) == ST_I && !l2_supplier_elsewhere(line, c))
               found = 1;
          3: if (model.l2(c, line) == ST_E || model.l2(c, line) == ST_M) found = 1;
          4: if ((model.l2(c, line) == ST_S || model.l2(c, line) == ST_SS || model.l2(c, line) == ST_O)
                 && !l2_supplier_elsewhere(line, c))
               found = 1;
          5: if (!l2_supplier_elsewhere(line, -1)) found = 1;
          6: if (!l2_supplier_elsewhere(line, -1) && (model.remote_share(line) > 0
                 || model.remote_sup(line) == ST_SS || model.remote_sup(line) == ST_O))
               found = 1;
          7: if (!l2_any(line) && (model.remote_share(line) > 0 || model.remote_sup(line) != ST_I))
               found = 1;
          8: if ((model.remote_sup(line) == ST_M || model.remote_sup(line) == ST_E)
                 && model.remote_share(line) == 0 && !l2_any(line) && !local_any(line))
               found = 1;
          default: ;
        endcase
        if (found)
          return line;
      end
      return 0;
    endfunction

    // An outside READ or READ_OWN of a pool line may also meet an L2 read, a castout or a ring
    // request of a cluster on that line, once the L2 request is on its link, so the cluster answers
    // nack to it. One outside request of a line at a time.
    function bit [33:0] pick_nacked_read(output bit found);
      found = 0;
      if (pool.size() == 0)
        return 0;
      for (int tries = 0; tries < 6; tries++) begin
        bit [33:0] line = pool[rng.below(pool.size())];
        bit fits = !(busy_until.exists(line) && busy_until[line] >= now);
        foreach (flows[id]) begin
          l3_flow f = flows[id];
          if (f.line != line)
            continue;
          if (f.origin == OR_REM_READ || f.origin == OR_REM_UPGRADE || f.origin == OR_REM_CASTOUT || f.origin == OR_CL_WB)
            fits = 0;
          if ((f.origin == OR_L2_READ || f.origin == OR_CL_CASTOUT) && f.req == null)
            fits = 0;
          if (f.origin == OR_L2_OTHER)
            fits = 0;
        end
        if (fits && (active.exists(line) && active[line] > 0 || !l2_supplier_elsewhere(line, -1))) begin
          found = 1;
          return line;
        end
      end
      return 0;
    endfunction

    function void generate_traffic();
      bit found;
      bit [33:0] line;
      for (int c = 0; c < 4; c++) begin
        int r;
        if (cluster_flows[c] >= max_cluster_flows || l2_q[c].size() > 2)
          continue;
        r = rng.below(1000);
        if (r < pm_castout) begin
          line = pick(found, 0, c);
          if (found)
            void'(cl_castout(c, line));
          continue;
        end
        r -= pm_castout;
        if (r < pm_read_hit) begin
          line = pick(found, 1, c);
          if (found)
            void'(cl_read(c, line));
          continue;
        end
        r -= pm_read_hit;
        if (r < pm_read_miss) begin
          if (!miss_allowed)
            continue;
          line = pick(found, 2, c);
          if (found)
            void'(cl_read(c, line));
          continue;
        end
        r -= pm_read_miss;
        if (r < pm_write) begin
          line = pick(found, 3, c);
          if (found) begin
            model.set_l2(c, line, ST_M);
            model.value[line] = rng.line_value();
            busy_until[line] = now + 2;
          end
          continue;
        end
        r -= pm_write;
        if (r < pm_upgrade) begin
          line = pick(found, 4, c);
          if (found)
            void'(cl_upgrade(c, line));
          continue;
        end
      end
      begin
        int r = rng.below(1000);
        if (r < pm_rem_read) begin
          line = reads_on_requests ? pick_nacked_read(found) : pick(found, 5, 0);
          if (found)
            void'(rem_read(line, 0));
          return;
        end
        r -= pm_rem_read;
        if (r < pm_rem_read_own) begin
          line = reads_on_requests ? pick_nacked_read(found) : pick(found, 5, 0);
          if (found)
            void'(rem_read(line, 1));
          return;
        end
        r -= pm_rem_read_own;
        if (r < pm_rem_upgrade) begin
          line = pick(found, 6, 0);
          if (found)
            void'(rem_upgrade(line));
          return;
        end
        r -= pm_rem_upgrade;
        if (r < pm_rem_castout) begin
          line = pick(found, 7, 0);
          if (found)
            void'(rem_castout(line));
          return;
        end
        r -= pm_rem_castout;
        if (r < pm_rem_write) begin
          line = pick(found, 8, 0);
          if (found) begin
            model.set_remote(line, ST_M, model.remote_sup_node[line], 0);
            model.value[line] = rng.line_value();
            busy_until[line] = now + 2;
          end
          return;
        end
        r -= pm_rem_write;
        if (r < pm_junk) begin
          junk_beat(rng.chance(50));
          return;
        end
        r -= pm_junk;
        if (r < pm_reserved) begin
          void'(raw_snoop(rng.range(6, 7), filler_base | 34'(rng.below(1 << 20)),
                          {1'b0, 3'(rng.below(8)), 4'(remote_node())}));
          return;
        end
      end
    endfunction

    // sustained traffic: supplies out on ring_tx, castout data in on ring_rx
    function int open_castouts(int c);
      int open = castout_flows[c];
      foreach (rx_q[i])
        if (rx_q[i].castout != null && rx_q[i].castout.agent == c)
          open++;
      return open;
    endfunction

    function bit workload_hit();
      for (int n = 0; n < 4; n++) begin
        int c = wl_hit_rr;
        wl_hit_rr = (wl_hit_rr + 1) % 4;
        if (l2_q[c].size() > 2)
          continue;
        for (int tries = 0; tries < 8; tries++) begin
          bit [33:0] line = wl_castout_lines[c][rng.below(wl_castout_lines[c].size())];
          if (line_free(line) && model.present_must(c, line) && model.l2(c, line) == ST_I) begin
            void'(cl_read(c, line, 0));
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit workload_supply();
      for (int n = 0; n < 4; n++) begin
        int k = wl_rr;
        wl_rr = (wl_rr + 1) % 4;
        for (int tries = 0; tries < wl_supply[k].size(); tries++) begin
          bit [33:0] line = wl_supply[k][wl_supply_next[k] % wl_supply[k].size()];
          wl_supply_next[k]++;
          if (line_free(line) && model.present_must(k, line)) begin
            void'(rem_read(line, 0));
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // One line leaves on ring_tx in each slot of wl_supply_period cycles, a supply READ or now
    // and then an L2 hit. Slots run on a fixed grid, so a slot that finds no free line is made
    // up in the next cycle. A castout counts as open until its last CO_DATA beat has gone to
    // ring_rx, and each cluster holds wl_castouts open.
    function void generate_workload();
      if (wl_next_supply + wl_supply_period < now)
        wl_next_supply = now;
      if (now >= wl_next_supply) begin
        bit sent = 0;
        if (rng.below(1000) < wl_hit_pm)
          sent = workload_hit();
        if (!sent)
          sent = workload_supply();
        if (sent)
          wl_next_supply += wl_supply_period;
      end
      for (int c = 0; c < 4; c++) begin
        if (l2_q[c].size() > 2)
          continue;
        if (open_castouts(c) < wl_castouts) begin
          for (int tries = 0; tries < 8; tries++) begin
            bit [33:0] line = wl_castout_lines[c][wl_castout_next[c] % wl_castout_lines[c].size()];
            wl_castout_next[c]++;
            if (line_free(line) && model.l2(c, line) != ST_I) begin
              void'(cl_castout(c, line, 24));
              break;
            end
          end
        end
        if (wl_misses && rng.below(1000) < wl_miss_pm) begin
          bit [33:0] line = {8'hD0 | 8'(c), 20'(wl_fresh / 64), 6'(wl_fresh % 64)};
          wl_fresh++;
          void'(cl_read(c, line, 1));
        end
      end
    endfunction

    // castout storm: every agent keeps a queue of its own on the pool's lines
    function bit cluster_has(int c, bit [33:0] line);
      foreach (flows[id])
        if (flows[id].line == line && flows[id].agent == c && flows[id].origin >= OR_CL_READ
            && flows[id].origin != OR_CL_WB)
          return 1;
      return 0;
    endfunction

    function int count_flows(int origin);
      int n = 0;
      foreach (flows[id])
        if (flows[id].origin == origin)
          n++;
      return n;
    endfunction

    function int count_readers(bit [33:0] line);
      int n = 0;
      foreach (flows[id])
        if (flows[id].origin == OR_REM_READ && flows[id].line == line)
          n++;
      return n;
    endfunction

    // A cluster casts out a line that it holds and has no request on, at times with an L2 READ of
    // the same line right behind, or reads a line that it does not hold. A READ that misses goes
    // to the ring.
    function void storm_cluster(int c);
      int start = rng.below(pool.size());
      bit castout = rng.chance(storm_castout_pct);
      if (castout && castout_flows[c] >= storm_castouts)
        castout = 0;
      if (!castout && cluster_flows[c] - castout_flows[c] >= storm_l2_reads)
        return;
      for (int i = 0; i < pool.size(); i++) begin
        bit [33:0] line = pool[(start + i) % pool.size()];
        if (cluster_has(c, line))
          continue;
        if (castout && model.l2(c, line) != ST_I) begin
          void'(cl_castout(c, line));
          if (rng.chance(storm_read_back_pct))
            void'(cl_read(c, line, 1));
          return;
        end
        if (!castout && model.l2(c, line) == ST_I) begin
          void'(cl_read(c, line, 1));
          return;
        end
      end
    endfunction

    // An outside cluster casts out a line that it holds while only outside reads of the line,
    // none of them under way, wait to be retried.
    function bit storm_rem_castout_fits(bit [33:0] line);
      if (l2_any(line) || (model.remote_sup(line) == ST_I && model.remote_share(line) == 0))
        return 0;
      foreach (presp_q[i])
        if (presp_q[i].line == line && presp_q[i].kind <= K_UPGRADE)
          return 0;
      foreach (cresp_q[i])
        if (cresp_q[i].line == line && cresp_q[i].kind <= K_UPGRADE)
          return 0;
      foreach (flows[id])
        if (flows[id].line == line && (flows[id].origin != OR_REM_READ || flows[id].waiting_data))
          return 0;
      foreach (vwait[key])
        if (vwait[key].line == line)
          return 0;
      return 1;
    endfunction

    function void generate_storm();
      for (int c = 0; c < 4; c++)
        if (l2_q[c].size() < storm_queue && cluster_flows[c] < max_cluster_flows && rng.below(1000) < storm_cluster_pm)
          storm_cluster(c);
      if (count_flows(OR_REM_READ) < storm_rem_reads && rng.below(1000) < storm_rem_read_pm) begin
        bit [33:0] line = pool[rng.below(pool.size())];
        if (count_readers(line) < storm_readers)
          void'(rem_read(line, rng.chance(storm_own_pct)));
      end
      if (count_flows(OR_REM_CASTOUT) < storm_rem_castouts && rng.below(1000) < storm_rem_castout_pm) begin
        bit [33:0] line = pool[rng.below(pool.size())];
        if (storm_rem_castout_fits(line))
          void'(rem_castout(line));
      end
    endfunction

    // a pool of lines spread over a few sets, held where the outside world has them
    function void fill_pool(int count, int sets, int first_set, bit [7:0] tag_base);
      for (int i = 0; i < count; i++) begin
        bit [33:0] line = {tag_base, 20'(i / sets), 6'((first_set + i % sets) % 64)};
        int where = rng.below(10);
        pool.push_back(line);
        void'(model.line_value(line));
        if (where < 5)
          give_l2(rng.below(4), line, rng.chance(50) ? ST_M : ST_E);
        else if (where < 7)
          model.set_remote(line, rng.chance(50) ? ST_M : ST_E, remote_node(), 0);
        else if (where < 8)
          model.set_remote(line, ST_O, remote_node(), 1);
        else if (where < 9)
          model.set_remote(line, ST_I, 0, 2);
      end
    endfunction

    function void report_stats(string name);
      $display("STAT %s: snoops %0d, nacked answers %0d, retries %0d, L2 requests %0d, fills %0d, misses %0d",
               name, stat_snoops_issued, stat_nack_answers, stat_retry, stat_l2_taken, stat_fills, stat_misses);
      $display("STAT %s: castouts %0d, kept in quadrant %0d, placed outside %0d, dropped %0d, victim notices %0d, write-backs %0d",
               name, stat_castouts, stat_kept, stat_places_remote, stat_drops, stat_vnotices, stat_wb);
      if (hit_free_count > 0)
        $display("STAT %s: L2 hits with bank and dout free: %0d, first beat %0d to %0d cycles after the request at the top pins (bound %0d)",
                 name, hit_free_count, hit_free_min, hit_free_max, HIT_BOUND);
      if (hit_loaded_count > 0)
        $display("STAT %s: L2 hits behind other traffic: %0d, loaded wait mean %0.1f, max %0d cycles",
                 name, hit_loaded_count, real'(hit_loaded_sum) / hit_loaded_count, hit_loaded_max);
      $display("STAT %s: ring_tx outstanding beats at most %0d of %0d credits", name, tx_outstanding_max, TX_CREDITS);
      $display("STAT %s: cluster nacks %0d, castouts withdrawn %0d", name, stat_cluster_nacks, stat_castouts_withdrawn);
    endfunction
  endclass

endpackage
