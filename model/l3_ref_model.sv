// Reference model of the L3 quadrant and of the system around it, for the testbench scoreboard
package l3_ref_pkg;

  localparam longint NEVER = 64'sh0000_1000_0000_0000;

  // tag states
  localparam int ST_I = 0;
  localparam int ST_S = 1;
  localparam int ST_SS = 2;
  localparam int ST_E = 3;
  localparam int ST_O = 4;
  localparam int ST_M = 5;

  typedef bit [5:0] smask_t;
  localparam smask_t MASK_I = 6'b000001;
  localparam smask_t MASK_VALID = 6'b111110;
  localparam smask_t MASK_SUPPLIER = 6'b111100;
  localparam smask_t MASK_DIRTY = 6'b110000;
  localparam smask_t MASK_CLEAN = 6'b001110;

  // snoop kinds
  localparam int K_READ = 0;
  localparam int K_READ_OWN = 1;
  localparam int K_UPGRADE = 2;
  localparam int K_CO_CLEAN = 3;
  localparam int K_CO_DIRTY = 4;
  localparam int K_WRITEBACK = 5;

  // combined-response classes
  localparam int C_RETRY = 0;
  localparam int C_MEMORY = 1;
  localparam int C_CACHE = 2;
  localparam int C_DROP = 3;
  localparam int C_PLACE = 4;
  localparam int C_WB_DONE = 5;

  // beat kinds
  localparam int B_FILL = 0;
  localparam int B_MISS = 1;
  localparam int B_CO_DATA = 2;
  localparam int B_VNOTICE = 3;
  localparam int B_VDATA = 4;

  // partial-response answers {ack, nack, supplier}
  localparam bit [2:0] A_NONE = 3'b000;
  localparam bit [2:0] A_SUP = 3'b001;
  localparam bit [2:0] A_NACK = 3'b010;
  localparam bit [2:0] A_ACK = 3'b100;
  localparam bit [2:0] A_ACK_SUP = 3'b101;

  // entry kinds
  localparam int EK_NONE = 0;
  localparam int EK_LOOKUP = 1;
  localparam int EK_SNOOP = 2;
  localparam int EK_TRANSFER = 3;
  localparam int EK_CASTOUT = 4;
  localparam int EK_ACCEPT = 5;
  localparam int EK_VICTIM = 6;
  localparam int EK_OWN_CO = 7;
  localparam int EK_OWN_WB = 8;

  // timing, in clk_core cycles counted at the top pins
  localparam int PRESP_CYCLES = 11;
  localparam int CRESP_MIN = 12;
  localparam int CRESP_MAX = 48;
  localparam int QUIET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 64;
  localparam int SWEEP_MUST_FIRST = 16;
  localparam int SWEEP_MUST_LAST = 60;
  localparam int SWEEP_MAY_LAST = 84;
  localparam int TRACKER_MIN = 12;
  localparam int TRACKER_MAX = 24;
  localparam int SNOOP_RESERVE = 4;
  localparam int SNOOP_SHARE_GAP = 2;
  localparam int L2_SLACK = 10;
  localparam int L2_LOOKUP_MAX = 24;
  localparam int CRESP_SLACK = 6;
  localparam int WRITE_SLACK = 64;
  localparam int BEAT_SLACK = 4;
  localparam int HISTORY_SLACK = 16;
  localparam int VICTIM_DEADLINE = 1500;

  function automatic smask_t smask(int s);
    return smask_t'(1) << s;
  endfunction

  function automatic string state_name(int s);
    case (s)
      ST_I: return "I";
      ST_S: return "S";
      ST_SS: return "Ss";
      ST_E: return "E";
      ST_O: return "O";
      ST_M: return "M";
      default: return $sformatf("bad%0d", s);
    endcase
  endfunction

  function automatic string mask_name(smask_t m);
    string text = "{";
    for (int s = 0; s < 6; s++) begin
      if (m[s]) begin
        if (text != "{")
          text = {text, ","};
        text = {text, state_name(s)};
      end
    end
    return {text, "}"};
  endfunction

  function automatic string kind_name(int k);
    case (k)
      K_READ: return "READ";
      K_READ_OWN: return "READ_OWN";
      K_UPGRADE: return "UPGRADE";
      K_CO_CLEAN: return "CASTOUT_CLEAN";
      K_CO_DIRTY: return "CASTOUT_DIRTY";
      K_WRITEBACK: return "WRITEBACK";
      default: return $sformatf("RESERVED%0d", k);
    endcase
  endfunction

  function automatic string class_name(int c);
    case (c)
      C_RETRY: return "RETRY";
      C_MEMORY: return "MEMORY";
      C_CACHE: return "CACHE";
      C_DROP: return "DROP";
      C_PLACE: return "PLACE";
      C_WB_DONE: return "WB_DONE";
      default: return $sformatf("RESERVED%0d", c);
    endcase
  endfunction

  function automatic string answer_name(bit [2:0] a);
    return $sformatf("ack=%0d nack=%0d sup=%0d", a[2], a[1], a[0]);
  endfunction

  function automatic bit is_castout(int kind);
    return kind == K_CO_CLEAN || kind == K_CO_DIRTY;
  endfunction

  // beats
  function automatic bit [143:0] make_beat(bit [3:0] dest, int kind, int number, bit [5:0] tag,
                                           bit [127:0] data);
    bit [15:0] header;
    header = {1'b0, tag, 2'(number), 3'(kind), dest};
    header[15] = ^header[14:0];
    return {header, data};
  endfunction

  function automatic bit [63:0] make_l2(bit [33:0] line, int kind, int state, bit [2:0] rtag);
    bit [63:0] word = '0;
    word[33:0] = line;
    word[35:34] = 2'(kind);
    word[38:36] = 3'(state);
    word[41:39] = rtag;
    return word;
  endfunction

  function automatic int stronger(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // pseudo-random numbers, independent of the simulator's generator
  class l3_rng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [511:0] line_value();
      bit [511:0] value;
      for (int i = 0; i < 8; i++)
        value[i*64 +: 64] = next();
      return value;
    endfunction
  endclass

  // tracker entry as the bench sees it: possible and certain life windows
  class l3_entry;
    int slice;
    bit [33:0] line;
    int kind;
    longint start_poss;
    longint start_cert;
    longint end_cert;
    longint end_poss;
    bit castout_type;
    bit l2_work;
    bit holds_way;
    bit castout_lookup;
    // combined response RETRY of the last own snoop that the entry waited for
    longint retry_tc = -1000;

    function new(int slice, bit [33:0] line, int kind, longint start_poss);
      this.slice = slice;
      this.line = line;
      this.kind = kind;
      this.start_poss = start_poss;
      start_cert = NEVER;
      end_cert = -1;
      end_poss = NEVER;
      castout_type = (kind == EK_CASTOUT) || (kind == EK_ACCEPT);
      l2_work = (kind == EK_CASTOUT) || (kind == EK_TRANSFER);
      holds_way = (kind != EK_VICTIM) && (kind != EK_LOOKUP);
    endfunction

    function bit live_may(longint t);
      return t >= start_poss && t <= end_poss;
    endfunction

    function bit live_must(longint t);
      return t >= start_cert && t <= end_cert;
    endfunction

    function void finish(longint cert, longint poss);
      end_cert = cert;
      end_poss = poss;
    endfunction
  endclass

  // own castout or accepted castout
  localparam int CO_WAIT_SNOOP = 0;
  localparam int CO_WAIT_CRESP = 1;
  localparam int CO_KEPT = 2;
  localparam int CO_DONE = 3;

  class l3_castout;
    bit accepted;
    int slice;
    bit [33:0] line;
    int state;
    longint t_accept;
    int phase;
    bit seen_answer;
    int max_occupancy;
    l3_entry entry;

    function new(bit accepted, int slice, bit [33:0] line, int state, longint t_accept);
      this.accepted = accepted;
      this.slice = slice;
      this.line = line;
      this.state = state;
      this.t_accept = t_accept;
      phase = CO_WAIT_SNOOP;
    endfunction
  endclass

  // a kept line whose victim notice may still come
  class l3_place;
    int slice;
    bit [5:0] set;
    bit [33:0] line;
    longint t_place;
    bit evict_possible;
    bit evict_required;
    bit noticed;
    longint t_notice;
    bit closed;
    bit [33:0] evictable[$];
    l3_castout co;
    longint data_last;
    bit data_sent;
    bit vdata_done;
    bit entry_ended;
  endclass

  // L2 request on a link
  class l3_l2req;
    int cluster;
    int kind;
    bit [33:0] line;
    int state;
    bit [2:0] rtag;
    longint t_accept;
    longint t_lookup_cert;
    bit tracker_may;
    smask_t mask_at_accept;
    // states that the line took in the slice while the read may still take it
    smask_t mask_held;
    l3_entry entry;
    l3_castout co;
  endclass

  // snoop as issued and answered
  class l3_snoop;
    int seq;
    longint ts;
    bit [33:0] line;
    int kind;
    bit [7:0] src;
    smask_t snap[4];
    // ways of the set in use around a castout snoop's lookup, where an accepting slice picks its victim
    int occupancy[4];
    // observed quadrant answer
    bit observed;
    bit [2:0] answer;
    bit [1:0] answer_slice;
    // per-slice outcome
    smask_t outcome_mask[4];
    bit entry_may[4];
    bit entry_must[4];
    bit own_co_answered[4];
    bit supplier_may[4];
    bit supplier_must[4];
    bit lookup_must[4];
    l3_entry entry[4];
    // outside agents and the combined response
    bit remote_nack;
    bit cluster_nack;
    bit remote_ack;
    bit remote_sup;
    bit [3:0] remote_node;
    int cresp_class;
    bit [3:0] cresp_node;
    longint tc;
    // origin in the bench
    int origin;
    int agent;
    bit [2:0] tag;
    int flow_id;
    longint not_before;
  endclass

  typedef struct packed {
    bit [2:0] answer;
    smask_t mask;
    bit [3:0] entry_kind;
  } option_t;

  class l3_ref_model;
    // system state
    smask_t l3_state[bit [35:0]];
    // A clean line that a kept line may have overwritten silently reads as possibly I here, apart
    // from its state, so that later changes to the state survive the victim notice.
    l3_place evicted_by[bit [35:0]][$];
    // and a line that an L2 read may have taken, when a tracker hit leaves the time of its lookup open
    l3_l2req taken_by[bit [35:0]];
    smask_t previous_state[bit [35:0]];
    longint change_time[bit [35:0]];
    bit [511:0] value[bit [33:0]];
    int l2_state[bit [35:0]];
    int remote_sup_state[bit [33:0]];
    int remote_sup_node[bit [33:0]];
    int remote_sharers[bit [33:0]];

    // slice configuration
    int quad;
    bit accept[4];
    int threshold[4];
    longint config_time;
    bit [63:0] history[4];
    longint history_time[4];

    // bookkeeping
    l3_entry entries[$];
    l3_entry lookups[$];
    l3_castout castouts[$];
    l3_place places[$];
    l3_l2req l2reqs[4][$];
    longint reset_edge;
    longint now;
    int errors;
    int kept[4];
    int victims[4];
    l3_rng rng;

    function new(longint seed);
      rng = new(seed);
      reset_all(0);
    endfunction

    string first_error;

    function void error(string text);
      if (errors == 0)
        first_error = $sformatf("t=%0d: %s", now, text);
      errors++;
      if (errors <= 30)
        $display("ERROR t=%0d: %s", now, text);
    endfunction

    function void reset_all(longint t);
      l3_state.delete();
      evicted_by.delete();
      taken_by.delete();
      previous_state.delete();
      change_time.delete();
      l2_state.delete();
      remote_sup_state.delete();
      remote_sup_node.delete();
      remote_sharers.delete();
      entries.delete();
      lookups.delete();
      castouts.delete();
      places.delete();
      for (int k = 0; k < 4; k++) begin
        l2reqs[k].delete();
        accept[k] = 0;
        threshold[k] = 32;
        history[k] = '0;
        history_time[k] = -1000;
        kept[k] = 0;
        victims[k] = 0;
      end
      quad = 0;
      config_time = t;
      reset_edge = t;
    endfunction

    // line values
    function bit [511:0] line_value(bit [33:0] line);
      if (!value.exists(line))
        value[line] = rng.line_value();
      return value[line];
    endfunction

    // L3 states
    function smask_t mask(int k, bit [33:0] line);
      bit [35:0] key = {2'(k), line};
      smask_t m = MASK_I;
      if (l3_state.exists(key))
        m = l3_state[key];
      if (evicted_by.exists(key) || taken_by.exists(key))
        m |= MASK_I;
      return m;
    endfunction

    // the state without the I that a pending L2 read adds
    function smask_t mask_without_read(int k, bit [33:0] line);
      bit [35:0] key = {2'(k), line};
      smask_t m = MASK_I;
      if (l3_state.exists(key))
        m = l3_state[key];
      if (evicted_by.exists(key))
        m |= MASK_I;
      return m;
    endfunction

    // change is 0 when an answer only narrows what the model knew
    function void set_mask(int k, bit [33:0] line, smask_t m, bit change = 1);
      bit [35:0] key = {2'(k), line};
      smask_t old_mask = mask(k, line);
      if (m == 0) begin
        error($sformatf("model: slice %0d line %h left with no possible state", k, line));
        m = MASK_I;
      end
      if (change && m != old_mask) begin
        previous_state[key] = old_mask;
        change_time[key] = now;
      end
      // A definite state settles a possible eviction. Otherwise the eviction's I stays out of the
      // stored state, unless the state itself allowed I. A pending L2 read may still take a line
      // that a snoop found valid or that a combined response changed, so only I settles it.
      if (taken_by.exists(key))
        taken_by[key].mask_held |= m;
      if (evicted_by.exists(key) || taken_by.exists(key)) begin
        smask_t base = l3_state.exists(key) ? l3_state[key] : MASK_I;
        if (m == MASK_I || !m[ST_I])
          evicted_by.delete(key);
        if (m == MASK_I)
          taken_by.delete(key);
        if (m != MASK_I && m[ST_I] && !base[ST_I])
          m &= ~MASK_I;
      end
      if (m == MASK_I)
        l3_state.delete(key);
      else
        l3_state[key] = m;
      update_occupancy(k, line[5:0]);
    endfunction

    // A snoop in the cycle of a placement, or just before it, still reads the line that the kept line
    // overwrites, so its answer says nothing about the eviction.
    function bit eviction_near(int k, bit [33:0] line, longint t);
      bit [35:0] key = {2'(k), line};
      if (!evicted_by.exists(key))
        return 0;
      foreach (evicted_by[key][i])
        if (evicted_by[key][i].t_place >= t - 1)
          return 1;
      return 0;
    endfunction

    // a read that missed found the line invalid at its lookup
    function void read_missed(l3_l2req r);
      bit [35:0] key = {2'(r.cluster), r.line};
      smask_t held = mask_without_read(r.cluster, r.line);
      if (taken_by.exists(key) && taken_by[key] == r)
        taken_by.delete(key);
      if (!r.mask_at_accept[ST_I] && !held[ST_I])
        error($sformatf("MISS for line %h that slice %0d holds as %s", r.line, r.cluster, mask_name(held)));
      else if (held != MASK_I && (!change_time.exists(key) || change_time[key] < r.t_accept))
        set_mask(r.cluster, r.line, MASK_I);
    endfunction

    // state just before a change close to t (in snoop time), for answers read from the tag state alone
    function smask_t recent_mask(int k, bit [33:0] line, longint t);
      bit [35:0] key = {2'(k), line};
      if (change_time.exists(key) && t >= change_time[key] - 1 && t <= change_time[key] + 1)
        return previous_state[key];
      return 0;
    endfunction

    function bit present_may(int k, bit [33:0] line);
      return (mask(k, line) & MASK_VALID) != 0;
    endfunction

    function bit present_must(int k, bit [33:0] line);
      return mask(k, line)[ST_I] == 0;
    endfunction

    function int l2(int c, bit [33:0] line);
      bit [35:0] key = {2'(c), line};
      if (l2_state.exists(key))
        return l2_state[key];
      return ST_I;
    endfunction

    function void set_l2(int c, bit [33:0] line, int s);
      bit [35:0] key = {2'(c), line};
      if (s == ST_I)
        l2_state.delete(key);
      else
        l2_state[key] = s;
    endfunction

    function int remote_sup(bit [33:0] line);
      if (remote_sup_state.exists(line))
        return remote_sup_state[line];
      return ST_I;
    endfunction

    function int remote_share(bit [33:0] line);
      if (remote_sharers.exists(line))
        return remote_sharers[line];
      return 0;
    endfunction

    function void set_remote(bit [33:0] line, int sup_state, int sup_node, int sharers);
      if (sup_state == ST_I)
        remote_sup_state.delete(line);
      else begin
        remote_sup_state[line] = sup_state;
        remote_sup_node[line] = sup_node;
      end
      if (sharers == 0)
        remote_sharers.delete(line);
      else
        remote_sharers[line] = sharers;
    endfunction

    // lines of one set in one slice
    function void set_lines(int k, bit [5:0] set, ref bit [33:0] lines[$]);
      lines.delete();
      foreach (l3_state[key]) begin
        if (key[35:34] == 2'(k) && key[5:0] == set)
          lines.push_back(key[33:0]);
      end
    endfunction

    // ways of a set that may be in use: valid lines plus ways held by entries for absent lines
    function int occupancy(int k, bit [5:0] set);
      bit [33:0] lines[$];
      int count;
      set_lines(k, set, lines);
      count = lines.size();
      foreach (entries[i]) begin
        l3_entry e = entries[i];
        if (e.slice == k && e.line[5:0] == set && e.holds_way && e.kind != EK_CASTOUT
            && e.kind != EK_ACCEPT && e.live_may(now) && !present_may(k, e.line))
          count++;
      end
      return count;
    endfunction

    function void update_occupancy(int k, bit [5:0] set);
      int occ;
      bit done = 0;
      foreach (castouts[i]) begin
        l3_castout co = castouts[i];
        if (co.slice == k && co.line[5:0] == set && co.phase != CO_DONE && co.phase != CO_KEPT) begin
          if (!done) begin
            occ = occupancy(k, set);
            done = 1;
          end
          if (occ > co.max_occupancy)
            co.max_occupancy = occ;
        end
      end
    endfunction

    // entries
    function l3_entry add_entry(int k, bit [33:0] line, int kind, longint start_poss);
      l3_entry e = new(k, line, kind, start_poss);
      entries.push_back(e);
      return e;
    endfunction

    function void prune_lookups(longint t);
      while (lookups.size() > 0 && lookups[0].end_poss < t - 4)
        void'(lookups.pop_front());
    endfunction

    function void prune(longint t);
      for (int i = entries.size() - 1; i >= 0; i--) begin
        if (entries[i].end_poss < t - 200)
          entries.delete(i);
      end
      for (int i = castouts.size() - 1; i >= 0; i--) begin
        if (castouts[i].phase == CO_DONE && castouts[i].entry.end_poss < t - 200)
          castouts.delete(i);
      end
      for (int i = places.size() - 1; i >= 0; i--) begin
        if (places[i].closed && places[i].t_place < t - 3000)
          places.delete(i);
      end
      for (int k = 0; k < 4; k++) begin
        while (l2reqs[k].size() > 0 && l2reqs[k][0].t_lookup_cert < t - 200)
          void'(l2reqs[k].pop_front());
      end
    endfunction

    function bit line_hit_must(int k, bit [33:0] line, longint t, l3_entry skip = null);
      foreach (lookups[i]) begin
        l3_entry e = lookups[i];
        if (e.slice == k && e.line == line && e.live_must(t))
          return 1;
      end
      foreach (entries[i]) begin
        l3_entry e = entries[i];
        if (e != skip && e.slice == k && e.line == line && e.live_must(t))
          return 1;
      end
      return 0;
    endfunction

    function bit line_hit_may(int k, bit [33:0] line, longint t, l3_entry skip = null);
      foreach (lookups[i]) begin
        l3_entry e = lookups[i];
        if (e.slice == k && e.line == line && e.live_may(t))
          return 1;
      end
      foreach (entries[i]) begin
        l3_entry e = entries[i];
        if (e == skip || e.slice != k || !e.live_may(t))
          continue;
        if (e.line == line)
          return 1;
        // a castout or accept entry guards whatever line its reserved way holds
        if (e.castout_type && e.line[5:0] == line[5:0] && present_may(k, line))
          return 1;
      end
      return 0;
    endfunction

    function int count_may(int k, longint t, bit l2_only = 0);
      int n = 0;
      foreach (entries[i]) begin
        l3_entry e = entries[i];
        if (e.slice == k && e.kind != EK_LOOKUP && e.live_may(t) && (!l2_only || e.l2_work))
          n++;
      end
      return n;
    endfunction

    function int count_must(int k, longint t);
      int n = 0;
      foreach (entries[i]) begin
        l3_entry e = entries[i];
        if (e.slice == k && e.kind != EK_LOOKUP && e.live_must(t))
          n++;
      end
      return n;
    endfunction

    // snoop and accept entries, which hold at most TRACKER_ENTRIES minus 2 between them; an accept
    // counts twice here, because its dormant victim entry stays out of the model until the notice
    function int count_snoop_may(int k, longint t);
      int n = 0;
      foreach (entries[i]) begin
        l3_entry e = entries[i];
        if (e.slice != k || !e.live_may(t))
          continue;
        if (e.kind == EK_SNOOP || (e.kind == EK_VICTIM && !e.l2_work))
          n++;
        else if (e.kind == EK_ACCEPT)
          n += 2;
      end
      return n;
    endfunction

    function int count_snoop_must(int k, longint t);
      int n = 0;
      foreach (entries[i]) begin
        l3_entry e = entries[i];
        if (e.slice == k && (e.kind == EK_SNOOP || e.kind == EK_ACCEPT) && e.live_must(t))
          n++;
      end
      return n;
    endfunction

    // An own castout waits in the skid buffer from the cycle after its transfer at the slice pin
    // until cycle 3 of the lookup that takes its entry, and a slice accepts no castout whose cycle 1
    // falls in that time. The transfer is 2 cycles after the top pin at the earliest, and the snoop
    // of top-pin time t has its cycle 1 at slice k in t + 2 + k, so the window opens at snoop time
    // t_accept + 1 - k. It may last until the lookup is certain.
    function bit own_castout_may_wait(int k, longint t);
      foreach (l2reqs[k][i]) begin
        l3_l2req r = l2reqs[k][i];
        if (r.kind == 1 && t >= r.t_accept - k && (r.t_lookup_cert == NEVER || t <= r.t_lookup_cert + 2))
          return 1;
      end
      return 0;
    endfunction

    // It certainly waits when it went straight through the link stage, with at most one earlier
    // request of the link possibly still in the slice, and an earlier own castout of its set still
    // holds its entry now: that castout was either not yet looked up, or its entry failed every
    // lookup of the later one.
    function bit own_castout_must_wait(int k, longint t);
      foreach (l2reqs[k][i]) begin
        l3_l2req r = l2reqs[k][i];
        int earlier = 0;
        bit blocked = 0;
        if (r.kind != 1 || r.co == null || t < r.t_accept + 2 - k)
          continue;
        if (r.t_accept <= reset_edge + SWEEP_MAY_LAST)
          continue;
        for (int j = 0; j < i; j++) begin
          l3_l2req e = l2reqs[k][j];
          if (e.t_lookup_cert == NEVER || e.t_lookup_cert >= r.t_accept - 3)
            earlier++;
          if (e.co != null && e.line[5:0] == r.line[5:0] && e.t_accept < r.t_accept
              && (e.co.phase == CO_WAIT_SNOOP || e.co.phase == CO_WAIT_CRESP)
              && (e.co.entry.end_poss == NEVER))
            blocked = 1;
        end
        if (earlier <= 1 && blocked)
          return 1;
      end
      return 0;
    endfunction

    function bit set_castout_may(int k, bit [5:0] set, longint t0, longint t1, l3_entry skip = null);
      foreach (entries[i]) begin
        l3_entry e = entries[i];
        if (e != skip && e.slice == k && e.castout_type && e.line[5:0] == set
            && e.start_poss <= t1 && e.end_poss >= t0)
          return 1;
      end
      return 0;
    endfunction

    function bit set_castout_must(int k, bit [5:0] set, longint t);
      foreach (entries[i]) begin
        l3_entry e = entries[i];
        if (e.slice == k && e.castout_type && e.line[5:0] == set && e.live_must(t))
          return 1;
      end
      return 0;
    endfunction

    // a castout snoop of the set in T1 or T2 may count as a castout entry there
    function bit set_castout_lookup_may(int k, bit [5:0] set, longint t);
      foreach (lookups[i]) begin
        l3_entry e = lookups[i];
        if (e.slice == k && e.castout_lookup && e.line[5:0] == set && e.live_may(t))
          return 1;
      end
      return 0;
    endfunction

    function int set_held_may(int k, bit [5:0] set, longint t);
      int n = 0;
      foreach (entries[i]) begin
        l3_entry e = entries[i];
        if (e.slice == k && e.holds_way && e.line[5:0] == set && e.live_may(t))
          n++;
      end
      return n;
    endfunction

    function l3_entry find_victim(int k, bit [33:0] line, longint t);
      foreach (entries[i]) begin
        l3_entry e = entries[i];
        if (e.slice == k && e.kind == EK_VICTIM && e.line == line && e.end_poss == NEVER)
          return e;
      end
      return null;
    endfunction

    function l3_castout find_castout(int k, bit [33:0] line, bit accepted);
      foreach (castouts[i]) begin
        l3_castout co = castouts[i];
        if (co.slice == k && co.line == line && co.accepted == accepted && co.phase != CO_DONE
            && co.phase != CO_KEPT)
          return co;
      end
      return null;
    endfunction

    // sweep after core reset
    function bit sweep_may(longint t);
      return t <= reset_edge + SWEEP_MAY_LAST;
    endfunction

    function bit sweep_must(longint t);
      return t >= reset_edge + SWEEP_MUST_FIRST && t <= reset_edge + SWEEP_MUST_LAST;
    endfunction

    // L2 requests and their lookups
    function longint lookup_cert_time(l3_l2req r);
      longint earliest = r.t_accept;
      if (earliest < reset_edge + SWEEP_MAY_LAST)
        earliest = reset_edge + SWEEP_MAY_LAST;
      return earliest + L2_LOOKUP_MAX;
    endfunction

    // an L2 request may take the lookup slot near t
    function bit r6_may(int k, longint t);
      foreach (l2reqs[k][i]) begin
        l3_l2req r = l2reqs[k][i];
        if (r.t_accept <= t + L2_SLACK && r.t_lookup_cert + L2_SLACK >= t)
          return 1;
      end
      return 0;
    endfunction

    // a castout may have to be looked up again before it takes its entry
    function bit castout_may_replay(l3_castout co, longint t);
      int k = co.slice;
      bit [5:0] set = co.line[5:0];
      if (set_castout_may(k, set, co.t_accept - L2_SLACK, t, co.entry))
        return 1;
      if (count_may(k, co.t_accept, 1) >= TRACKER_MIN - SNOOP_RESERVE)
        return 1;
      if (count_may(k, co.t_accept) >= TRACKER_MIN)
        return 1;
      if (set_held_may(k, set, co.t_accept) >= 7)
        return 1;
      if (line_hit_may(k, co.line, co.t_accept, co.entry))
        return 1;
      return 0;
    endfunction

    function bit castout_looked_up_must(l3_castout co, longint t);
      if (co.seen_answer)
        return 1;
      foreach (l2reqs[co.slice][i]) begin
        l3_l2req r = l2reqs[co.slice][i];
        if (r.t_accept < co.t_accept && r.t_lookup_cert > t)
          return 0;
      end
      if (t < co.t_accept + L2_LOOKUP_MAX)
        return 0;
      if (co.t_accept < reset_edge + SWEEP_MAY_LAST && t < reset_edge + SWEEP_MAY_LAST + L2_LOOKUP_MAX)
        return 0;
      return !castout_may_replay(co, t);
    endfunction

    // keep advice, both values when the history or threshold changed close to t
    function void keep_advice(int k, longint t, output bit may0, output bit may1);
      bit advice = $countones(history[k]) >= threshold[k];
      may0 = !advice;
      may1 = advice;
      if (t - history_time[k] < HISTORY_SLACK && history_time[k] - t < HISTORY_SLACK) begin
        may0 = 1;
        may1 = 1;
      end
      if (t - config_time < 200) begin
        may0 = 1;
        may1 = 1;
      end
    endfunction

    function void shift_history(int k, bit bit_in, longint t);
      history[k] = {history[k][62:0], bit_in};
      history_time[k] = t;
    endfunction

    function int history_count(int k);
      return $countones(history[k]);
    endfunction

    // answers one slice may give to a snoop
    function void add_option(ref option_t opts[$], input bit [2:0] answer, input smask_t m, input int entry_kind);
      option_t o;
      foreach (opts[i]) begin
        if (opts[i].answer == answer && opts[i].entry_kind == 4'(entry_kind)) begin
          opts[i].mask |= m;
          return;
        end
      end
      o.answer = answer;
      o.mask = m;
      o.entry_kind = 4'(entry_kind);
      opts.push_back(o);
    endfunction

    function void slice_options(l3_snoop s, int k, ref option_t opts[$], output bit lookup_must);
      longint t = s.ts;
      bit [3:0] own = {2'(quad), 2'(k)};
      bit own_src = !s.src[7] && s.src[3:0] == own;
      bit may_nack = 0;
      bit must_nack = 0;
      smask_t m = s.snap[k];
      opts.delete();
      if (sweep_may(t))
        may_nack = 1;
      if (sweep_must(t))
        must_nack = 1;
      if (r6_may(k, t))
        may_nack = 1;
      lookup_must = !may_nack;

      if (s.kind > K_WRITEBACK) begin
        add_option(opts, A_NONE, m, EK_NONE);
      end else if (is_castout(s.kind) && own_src) begin
        l3_castout co = find_castout(k, s.line, 0);
        bit waiting = 0;
        if (co != null)
          waiting = co.phase == CO_WAIT_SNOOP;
        if (!waiting)
          must_nack = 1;
        else begin
          bit may0, may1;
          keep_advice(k, t, may0, may1);
          if (may1)
            add_option(opts, A_SUP, m, EK_OWN_CO);
          if (may0)
            add_option(opts, A_NONE, m, EK_OWN_CO);
          if (!castout_looked_up_must(co, t))
            may_nack = 1;
          // a snoop no later than the RETRY finds the entry still waiting for that response
          if (t <= co.entry.retry_tc + 1)
            may_nack = 1;
        end
      end else if (s.kind == K_WRITEBACK && own_src) begin
        l3_entry v = find_victim(k, s.line, t);
        if (v == null)
          must_nack = 1;
        else begin
          add_option(opts, A_ACK, m, EK_OWN_WB);
          if (t <= v.retry_tc + 1)
            may_nack = 1;
        end
      end else begin
        bit full_may = count_may(k, t + 3) >= TRACKER_MIN
                       || count_snoop_may(k, t + 3) >= TRACKER_MIN - SNOOP_SHARE_GAP;
        bit full_must = count_must(k, t + 3) >= TRACKER_MAX
                        || count_snoop_must(k, t + 3) >= TRACKER_MAX - SNOOP_SHARE_GAP;
        // an accept may need a second entry for a dirty victim
        bit accept_full_may = count_may(k, t + 3) >= TRACKER_MIN - 1
                              || count_snoop_may(k, t + 3) >= TRACKER_MIN - SNOOP_SHARE_GAP - 1;
        bit hit_must = line_hit_must(k, s.line, t);
        bit hit_may = line_hit_may(k, s.line, t);
        // A foreign castout or write-back changes nothing in a hit, so it is answered from the tag
        // state even with a tracker hit. That state may be in flux around the lookup.
        if (is_castout(s.kind) || s.kind == K_WRITEBACK)
          m |= tag_state_near(k, s.line, t);
        else if (hit_must)
          must_nack = 1;
        else if (hit_may)
          may_nack = 1;
        for (int st = 0; st < 6; st++) begin
          bit [2:0] answer;
          int ekind = EK_NONE;
          if (!m[st])
            continue;
          case (s.kind)
            K_READ, K_READ_OWN: begin
              if (st == ST_I)
                answer = A_NONE;
              else if (st == ST_S) begin
                answer = A_ACK;
                ekind = EK_SNOOP;
              end else begin
                answer = A_ACK_SUP;
                ekind = EK_SNOOP;
              end
            end
            K_UPGRADE: begin
              answer = (st == ST_I) ? A_NONE : A_ACK;
              ekind = (st == ST_I) ? EK_NONE : EK_SNOOP;
            end
            K_CO_CLEAN, K_CO_DIRTY: begin
              if (st != ST_I)
                answer = A_ACK;
              else begin
                bit [5:0] set = s.line[5:0];
                bit cond_must = accept[k] && !accept_full_may && !set_castout_may(k, set, t - 2, t + L2_SLACK)
                                && !set_castout_lookup_may(k, set, t) && set_held_may(k, set, t) < 8
                                && t - config_time > 200 && !hit_may && !own_castout_may_wait(k, t);
                bit cond_may = (accept[k] || t - config_time <= 200) && !full_must
                               && !set_castout_must(k, set, t) && !hit_must && !own_castout_must_wait(k, t);
                if (cond_may)
                  add_option(opts, A_SUP, smask(ST_I), EK_ACCEPT);
                if (!cond_must)
                  add_option(opts, A_NONE, smask(ST_I), EK_NONE);
                continue;
              end
            end
            default: begin
              answer = (st == ST_I) ? A_NONE : A_ACK;
            end
          endcase
          if (ekind != EK_NONE) begin
            if (full_may)
              add_option(opts, A_NACK, smask(st), EK_NONE);
            if (full_must)
              continue;
          end
          add_option(opts, answer, smask(st), ekind);
        end
      end

      if (must_nack) begin
        opts.delete();
        add_option(opts, A_NACK, m, EK_NONE);
      end else if (may_nack)
        add_option(opts, A_NACK, m, EK_NONE);
    endfunction

    // other states the tag lookup of a snoop at t may read besides the model's current one
    function smask_t tag_state_near(int k, bit [33:0] line, longint t);
      smask_t m = recent_mask(k, line, t);
      // an L2 read that hits invalidates the way at its lookup, which the model takes at acceptance
      foreach (l2reqs[k][i]) begin
        l3_l2req r = l2reqs[k][i];
        if (r.kind == 0 && r.line == line && r.t_accept <= t + 3 && r.t_lookup_cert + 2 >= t)
          m |= r.mask_at_accept;
      end
      // a kept line overwrites its victim at placement, and the model learns which line at the notice
      foreach (places[i]) begin
        l3_place p = places[i];
        if (p.slice == k && p.set == line[5:0] && p.line != line && p.evict_possible
            && (!p.closed || (p.noticed && p.t_notice >= t)) && t >= p.t_place - 1)
          m |= MASK_I;
      end
      return m;
    endfunction

    // merge of four slice answers as the quadrant does it
    function void merge(l3_snoop s, bit [2:0] answers[4], output bit [2:0] merged, output bit [1:0] slice);
      bit local_castout = is_castout(s.kind) && !s.src[7] && s.src[3:2] == 2'(quad);
      bit found = 0;
      merged = answers[0] | answers[1] | answers[2] | answers[3];
      slice = 0;
      if (local_castout && answers[s.src[1:0]][0]) begin
        slice = s.src[1:0];
        found = 1;
      end
      for (int k = 0; k < 4; k++) begin
        if (!found && answers[k][0]) begin
          slice = 2'(k);
          found = 1;
        end
      end
    endfunction

    // match the observed quadrant answer against every combination of slice options
    function void match_presp(l3_snoop s, bit [2:0] seen, bit [1:0] seen_slice);
      option_t opts[4][$];
      bit lookup_must[4];
      int count[4];
      int total = 1;
      bit any = 0;
      smask_t union_mask[4];
      bit entry_any[4];
      bit entry_all[4];
      bit own_any[4];
      bit own_all[4];
      bit sup_any[4];
      bit sup_all[4];
      s.observed = 1;
      s.answer = seen;
      s.answer_slice = seen_slice;
      prune_lookups(s.ts);
      for (int k = 0; k < 4; k++) begin
        slice_options(s, k, opts[k], lookup_must[k]);
        count[k] = opts[k].size();
        total *= count[k];
        union_mask[k] = 0;
        entry_any[k] = 0;
        entry_all[k] = 1;
        own_any[k] = 0;
        own_all[k] = 1;
        sup_any[k] = 0;
        sup_all[k] = 1;
      end
      for (int c = 0; c < total; c++) begin
        int rest = c;
        int pick[4];
        bit [2:0] answers[4];
        bit [2:0] merged;
        bit [1:0] slice;
        for (int k = 0; k < 4; k++) begin
          pick[k] = rest % count[k];
          rest = rest / count[k];
          answers[k] = opts[k][pick[k]].answer;
        end
        merge(s, answers, merged, slice);
        if (merged != seen || slice != seen_slice)
          continue;
        any = 1;
        for (int k = 0; k < 4; k++) begin
          option_t o = opts[k][pick[k]];
          bit has_entry = o.entry_kind == EK_SNOOP || o.entry_kind == EK_ACCEPT;
          bit is_own = o.entry_kind == EK_OWN_CO || o.entry_kind == EK_OWN_WB;
          union_mask[k] |= o.mask;
          entry_any[k] |= has_entry;
          entry_all[k] &= has_entry;
          own_any[k] |= is_own;
          own_all[k] &= is_own;
          sup_any[k] |= o.answer[0];
          sup_all[k] &= o.answer[0];
        end
      end

      if (!any) begin
        string text = $sformatf("presp of %s line %h src %h (snoop t=%0d seq %0d): seen %s slice %0d; allowed per slice:",
                                kind_name(s.kind), s.line, s.src, s.ts, s.seq, answer_name(seen), seen_slice);
        for (int k = 0; k < 4; k++) begin
          text = {text, $sformatf(" [slice %0d state %s:", k, mask_name(s.snap[k]))};
          foreach (opts[k][i])
            text = {text, $sformatf(" (%s)", answer_name(opts[k][i].answer))};
          text = {text, "]"};
        end
        error(text);
        for (int k = 0; k < 4; k++) begin
          s.outcome_mask[k] = s.snap[k];
          s.entry_may[k] = 0;
          s.entry_must[k] = 0;
          s.own_co_answered[k] = 0;
          s.supplier_may[k] = 0;
          s.supplier_must[k] = 0;
          s.lookup_must[k] = 0;
        end
        return;
      end

      for (int k = 0; k < 4; k++) begin
        s.outcome_mask[k] = union_mask[k];
        s.entry_may[k] = entry_any[k];
        s.entry_must[k] = entry_all[k];
        s.own_co_answered[k] = own_all[k];
        s.supplier_may[k] = sup_any[k];
        s.supplier_must[k] = sup_all[k];
        s.lookup_must[k] = lookup_must[k];
        // narrow the state, unless something changed it since the snoop
        if (mask(k, s.line) == s.snap[k] && (s.snap[k] & union_mask[k]) != 0 && !eviction_near(k, s.line, s.ts))
          set_mask(k, s.line, s.snap[k] & union_mask[k], 0);
        if (entry_any[k]) begin
          int kind = is_castout(s.kind) ? EK_ACCEPT : EK_SNOOP;
          l3_entry e = add_entry(k, s.line, kind, s.ts + 1);
          if (is_castout(s.kind) && occupancy(k, s.line[5:0]) > s.occupancy[k])
            s.occupancy[k] = occupancy(k, s.line[5:0]);
          if (entry_all[k])
            e.start_cert = s.ts + 3;
          s.entry[k] = e;
        end
        if (s.kind <= K_WRITEBACK) begin
          l3_entry lookup = new(k, s.line, EK_LOOKUP, s.ts + 1);
          lookup.finish(s.ts + 2, s.ts + 2);
          lookup.castout_lookup = is_castout(s.kind);
          if (lookup_must[k])
            lookup.start_cert = s.ts + 1;
          lookups.push_back(lookup);
        end
        if (own_all[k] && is_castout(s.kind)) begin
          l3_castout co = find_castout(k, s.line, 0);
          if (co != null) begin
            co.seen_answer = 1;
            co.phase = CO_WAIT_CRESP;
            if (co.entry.start_cert == NEVER)
              co.entry.start_cert = s.ts;
          end
        end
      end
    endfunction

    // combined response: the slices' actions
    function void apply_cresp(l3_snoop s, ref l3_place new_places[$]);
      int cls = s.cresp_class;
      longint tc = s.tc;
      new_places.delete();
      for (int k = 0; k < 4; k++) begin
        bit [3:0] own = {2'(quad), 2'(k)};
        bit named = s.cresp_node == own;
        bit supplies = 0;
        bit own_src = !s.src[7] && s.src[3:0] == own;
        smask_t m = mask(k, s.line);
        l3_entry e = s.entry[k];

        // history of own misses
        if ((s.kind == K_READ || s.kind == K_READ_OWN) && own_src) begin
          if (cls == C_CACHE)
            shift_history(k, 1, tc);
          else if (cls == C_MEMORY)
            shift_history(k, 0, tc);
        end

        case (s.kind)
          K_READ, K_READ_OWN, K_UPGRADE: begin
            if (e == null)
              continue;
            if (cls == C_RETRY) begin
              e.finish(tc, tc + CRESP_SLACK);
              continue;
            end
            // CACHE naming a slice that did not answer supplier names its cluster
            if (cls == C_CACHE && named && s.kind != K_UPGRADE) begin
              if (s.supplier_may[k] != s.supplier_must[k])
                error($sformatf("CACHE names slice %0d for line %h, and its answers allow both supplier and not",
                                k, s.line));
              supplies = s.supplier_must[k];
            end
            if (supplies) begin
              smask_t narrowed = m & MASK_SUPPLIER;
              if (narrowed == 0)
                error($sformatf("CACHE names slice %0d for line %h, which it does not hold as supplier (%s)",
                                k, s.line, mask_name(m)));
              else
                m = narrowed;
              e.finish(tc, NEVER);
            end else begin
              if (cls == C_CACHE && s.kind != K_UPGRADE) begin
                smask_t narrowed = m & ~MASK_SUPPLIER;
                if (narrowed == 0)
                  error($sformatf("slice %0d holds line %h as supplier %s while node %h supplies",
                                  k, s.line, mask_name(m), s.cresp_node));
                else
                  m = narrowed;
              end
              e.finish(tc, tc + CRESP_SLACK);
            end
            if (s.kind == K_READ) begin
              smask_t next = 0;
              for (int st = 0; st < 6; st++) begin
                if (!m[st])
                  continue;
                case (st)
                  ST_M: next |= smask(ST_O);
                  ST_E: next |= smask(ST_SS);
                  default: next |= smask(st);
                endcase
              end
              set_mask(k, s.line, next);
            end else if (cls == C_MEMORY || cls == C_CACHE) begin
              if (supplies)
                s.outcome_mask[k] = m;
              set_mask(k, s.line, MASK_I);
            end
          end
          K_CO_CLEAN, K_CO_DIRTY: begin
            if (own_src && !s.src[7]) begin
              l3_castout co = find_castout(k, s.line, 0);
              if (co == null)
                continue;
              if (co.phase != CO_WAIT_CRESP)
                continue;
              if (cls == C_RETRY) begin
                co.phase = CO_WAIT_SNOOP;
                co.entry.retry_tc = tc;
              end
              else if (cls == C_PLACE && named) begin
                l3_place p = place(co, tc);
                new_places.push_back(p);
              end else begin
                co.phase = CO_DONE;
                co.entry.finish(tc, tc + CRESP_SLACK);
              end
            end else if (e != null) begin
              if (cls == C_PLACE && named) begin
                l3_castout co = new(1, k, s.line, (s.kind == K_CO_DIRTY) ? ST_O : ST_S, s.ts);
                co.entry = e;
                co.max_occupancy = occupancy(k, s.line[5:0]);
                if (s.occupancy[k] > co.max_occupancy)
                  co.max_occupancy = s.occupancy[k];
                co.max_occupancy++;
                co.seen_answer = 1;
                castouts.push_back(co);
                begin
                  l3_place p = place(co, tc);
                  new_places.push_back(p);
                end
              end else
                e.finish(tc, tc + CRESP_SLACK);
            end
          end
          K_WRITEBACK: begin
            if (own_src && !s.src[7]) begin
              l3_entry v = find_victim(k, s.line, s.ts);
              if (v != null) begin
                if (cls == C_WB_DONE)
                  v.finish(tc, tc + CRESP_SLACK);
                else
                  v.retry_tc = tc;
              end
            end
          end
          default: ;
        endcase
      end
    endfunction

    // a kept line goes into its slice
    function l3_place place(l3_castout co, longint tc);
      l3_place p = new();
      int k = co.slice;
      bit [5:0] set = co.line[5:0];
      smask_t current = mask(k, co.line);
      smask_t next = 0;
      bit [33:0] lines[$];
      int valid_dirty = 0;
      co.phase = CO_KEPT;
      kept[k]++;
      p.slice = k;
      p.set = set;
      p.line = co.line;
      p.t_place = tc;
      p.co = co;
      for (int st = 0; st < 6; st++) begin
        if (current[st])
          next |= smask(stronger(st, co.state));
      end
      p.evict_possible = current[ST_I] && co.max_occupancy >= 8;
      set_lines(k, set, lines);
      if (p.evict_possible) begin
        foreach (lines[i]) begin
          smask_t lm = mask(k, lines[i]);
          if (lines[i] == co.line)
            continue;
          if ((lm & ~MASK_DIRTY) == 0)
            valid_dirty++;
          if ((lm & MASK_CLEAN) != 0) begin
            bit [35:0] key = {2'(k), lines[i]};
            p.evictable.push_back(lines[i]);
            evicted_by[key].push_back(p);
          end
        end
        p.evict_required = valid_dirty >= 8;
      end
      // An L2 read of the line that still waits on its link may take the kept line at any later
      // lookup, long before its FILL shows.
      foreach (l2reqs[k][i]) begin
        l3_l2req r = l2reqs[k][i];
        if (r.kind == 0 && r.line == co.line && r.tracker_may && r.t_lookup_cert == NEVER
            && !taken_by.exists({2'(k), co.line}))
          taken_by[{2'(k), co.line}] = r;
      end
      set_mask(k, co.line, next);
      if (!p.evict_possible)
        p.closed = 1;
      places.push_back(p);
      return p;
    endfunction

    // victim notice from slice k for set s
    function l3_place victim_notice(int k, bit [5:0] set, bit [33:0] vline, int vstate, longint t);
      l3_place found = null;
      for (int i = places.size() - 1; i >= 0; i--) begin
        l3_place p = places[i];
        if (found == null)
          if (p.slice == k && p.set == set && p.evict_possible && !p.noticed && !p.closed && p.line != vline)
            found = p;
      end
      if (found == null) begin
        error($sformatf("VNOTICE from slice %0d set %h line %h state %s without a kept line that may displace it",
                        k, set, vline, state_name(vstate)));
        return null;
      end
      if (vline[5:0] != set || vline == found.line)
        error($sformatf("VNOTICE from slice %0d: line %h does not belong to set %h or is the kept line", k, vline, set));
      else if (vstate != ST_M && vstate != ST_O)
        error($sformatf("VNOTICE from slice %0d for line %h with clean state %s", k, vline, state_name(vstate)));
      else if (!mask(k, vline)[vstate])
        error($sformatf("VNOTICE from slice %0d for line %h state %s, model holds %s", k, vline,
                        state_name(vstate), mask_name(mask(k, vline))));
      // the displaced line was dirty, so no clean line of the set went
      foreach (found.evictable[i]) begin
        bit [35:0] key = {2'(k), found.evictable[i]};
        if (evicted_by.exists(key)) begin
          for (int j = evicted_by[key].size() - 1; j >= 0; j--)
            if (evicted_by[key][j] == found)
              evicted_by[key].delete(j);
          if (evicted_by[key].size() == 0)
            evicted_by.delete(key);
        end
      end
      set_mask(k, vline, MASK_I);
      found.noticed = 1;
      found.t_notice = t;
      found.closed = 1;
      victims[k]++;
      begin
        l3_entry v = add_entry(k, vline, EK_VICTIM, found.t_place);
        v.start_cert = t;
        v.l2_work = !found.co.accepted;
      end
      return found;
    endfunction

    function void close_places(longint t);
      foreach (places[i]) begin
        l3_place p = places[i];
        if (!p.closed && t > p.t_place + VICTIM_DEADLINE) begin
          p.closed = 1;
          if (p.evict_required)
            error($sformatf("slice %0d kept line %h into set %h full of dirty lines and sent no VNOTICE",
                            p.slice, p.line, p.set));
        end
      end
    endfunction

    // L2 requests
    // snoop_near: a snoop of the line is on its way through the slices and has not been answered
    // yet, so its entry or its lookup in T1 and T2 may meet the request
    function l3_l2req l2_accept(int c, int kind, bit [33:0] line, int state, bit [2:0] rtag, longint t,
                                bit snoop_near = 0);
      l3_l2req r = new();
      longint start;
      r.cluster = c;
      r.kind = kind;
      r.line = line;
      r.state = state;
      r.rtag = rtag;
      r.t_accept = t;
      r.t_lookup_cert = NEVER;
      r.mask_at_accept = mask(c, line);
      r.tracker_may = snoop_near || line_hit_may(c, line, t) || line_hit_may(c, line, t + L2_LOOKUP_MAX);
      // A request behind an earlier one of its link whose lookup may still fail is looked up at a
      // time the bench cannot tell, as late as that request's wait allows.
      foreach (l2reqs[c][i])
        if (l2reqs[c][i].t_lookup_cert == NEVER)
          r.tracker_may = 1;
      // Entries live in snoop time, the top-pin time of the snoops that meet them. The request is
      // at the slice pin 2 cycles after the top pin, where slice c sees a snoop 2 + c cycles after it.
      start = t - c - 1;
      if (kind == 0) begin
        l3_entry lookup = add_entry(c, line, EK_LOOKUP, start);
        lookup.finish(-1, lookup_cert_time(r) + 2);
        r.entry = add_entry(c, line, EK_TRANSFER, start);
        if (!r.tracker_may) begin
          r.t_lookup_cert = lookup_cert_time(r);
          if (r.mask_at_accept != MASK_I)
            set_mask(c, line, MASK_I);
        end else if ((r.mask_at_accept & MASK_VALID) != 0) begin
          // the read may take the line at any of its lookups, long before its FILL shows
          taken_by[{2'(c), line}] = r;
          update_occupancy(c, line[5:0]);
        end
      end else if (kind == 1) begin
        l3_castout co = new(0, c, line, state, t);
        co.entry = add_entry(c, line, EK_CASTOUT, start);
        co.max_occupancy = occupancy(c, line[5:0]);
        castouts.push_back(co);
        r.co = co;
      end else
        r.t_lookup_cert = lookup_cert_time(r);
      l2reqs[c].push_back(r);
      return r;
    endfunction

    // lookup certainty of castouts, refreshed every cycle
    function void refresh_lookups(longint t);
      for (int k = 0; k < 4; k++) begin
        foreach (l2reqs[k][i]) begin
          l3_l2req r = l2reqs[k][i];
          if (r.t_lookup_cert != NEVER)
            continue;
          if (r.co == null)
            continue;
          if (castout_looked_up_must(r.co, t))
            r.t_lookup_cert = t;
          else if (r.co.phase == CO_DONE || r.co.phase == CO_KEPT)
            r.t_lookup_cert = t;
        end
      end
    endfunction

    // coherence of one line over every holder the bench knows
    function void check_coherence(bit [33:0] line, string where);
      int suppliers = 0;
      int holders = 0;
      int exclusive = 0;
      string text = "";
      for (int k = 0; k < 4; k++) begin
        smask_t m = mask(k, line);
        if (m[ST_I] == 0) begin
          holders++;
          if ((m & ~MASK_SUPPLIER) == 0)
            suppliers++;
          if ((m & ~(smask(ST_M) | smask(ST_E))) == 0)
            exclusive++;
          text = {text, $sformatf(" L3.%0d=%s", k, mask_name(m))};
        end
      end
      for (int c = 0; c < 4; c++) begin
        int s = l2(c, line);
        if (s != ST_I) begin
          holders++;
          if (s >= ST_SS)
            suppliers++;
          if (s == ST_M || s == ST_E)
            exclusive++;
          text = {text, $sformatf(" L2.%0d=%s", c, state_name(s))};
        end
      end
      if (remote_sup(line) != ST_I) begin
        holders++;
        suppliers++;
        if (remote_sup(line) == ST_M || remote_sup(line) == ST_E)
          exclusive++;
        text = {text, $sformatf(" remote=%s", state_name(remote_sup(line)))};
      end
      if (remote_share(line) > 0) begin
        holders++;
        text = {text, $sformatf(" remote_sharers=%0d", remote_share(line))};
      end
      if (suppliers > 1)
        error($sformatf("%s: line %h has %0d suppliers:%s", where, line, suppliers, text));
      if (exclusive > 0 && holders > 1)
        error($sformatf("%s: line %h held exclusively and elsewhere:%s", where, line, text));
    endfunction
  endclass

endpackage
