// Transaction-level reference model of the ACU, as seen at its ports and registers
package acu_ref_pkg;

  localparam int WARPS        = 48;
  localparam int COPY_LANES   = 32;
  localparam int BANKS        = 8;
  localparam int SHARED_BYTES = 65536;
  localparam int NEVER        = 32'h3fffffff;

  // register map
  localparam int REG_CTRL      = 'h000;
  localparam int REG_REQ_LIMIT = 'h004;
  localparam int REG_STATUS    = 'h008;
  localparam int REG_COPIES    = 'h00c;
  localparam int REG_REQUESTS  = 'h010;
  localparam int REG_BEATS     = 'h014;
  localparam int REG_WRITES    = 'h018;
  localparam int REG_RELEASES  = 'h01c;

  // count indices
  localparam int CNT_COPIES   = 0;
  localparam int CNT_REQUESTS = 1;
  localparam int CNT_BEATS    = 2;
  localparam int CNT_WRITES   = 3;
  localparam int CNT_RELEASES = 4;
  localparam int CNT_INFLIGHT = 5;
  localparam int COUNTS       = 6;

  // cycles that a snapshot may lag the clk_sm domain: 32 clk_fab cycles and the crossing
  localparam int SNAPSHOT_LAG = 80;
  localparam int HISTORY      = 1024;

  typedef struct {
    bit        valid;
    bit [47:0] gaddr;
    bit [15:0] saddr;
    bit [1:0]  size;
    bit [4:0]  srcsize;
  } lane_t;

  typedef struct {
    int       copy_id;
    bit [7:0] value;
    int       added;
  } pending_t;

  typedef struct {
    bit [40:0] line;
    bit [1:0]  sector;
    bit [1:0]  returned;
    int        issued;
  } request_t;

  typedef struct {
    int        time_accepted;
    bit [40:0] line;
  } beat_log_t;

  typedef struct {
    int       time_accepted;
    int       address;
    bit       known;
    bit [7:0] values[$];
  } write_log_t;

  // global memory contents, a hash of the byte address
  function automatic bit [7:0] global_byte(bit [47:0] address);
    bit [31:0] h;
    h = address[31:0] ^ ({16'h0, address[47:32]} * 32'h9e3779b1);
    h = h ^ (h >> 16);
    h = h * 32'h85ebca6b;
    h = h ^ (h >> 13);
    h = h * 32'hc2b2ae35;
    h = h ^ (h >> 16);
    return h[7:0];
  endfunction

  function automatic bit [511:0] global_half(bit [40:0] line, bit half);
    bit [511:0] data;
    for (int j = 0; j < 64; j++)
      data[8*j +: 8] = global_byte({line, half, 6'(j)});
    return data;
  endfunction

  function automatic int chunk_bytes(bit [1:0] size);
    return (size == 2'd0) ? 4 : (size == 2'd1) ? 8 : 16;
  endfunction

  function automatic bit [15:0] chunk_saddr(lane_t lane);
    return lane.saddr & ~16'(chunk_bytes(lane.size) - 1);
  endfunction

  function automatic bit [47:0] chunk_gaddr(lane_t lane);
    return lane.gaddr & ~48'(chunk_bytes(lane.size) - 1);
  endfunction

  function automatic int taken_bytes(lane_t lane);
    int z = chunk_bytes(lane.size);
    return (lane.srcsize > z) ? z : int'(lane.srcsize);
  endfunction

  // byte k of the lane's chunk as it must land
  function automatic bit [7:0] lane_byte(lane_t lane, int k);
    if (k >= taken_bytes(lane))
      return 8'h00;
    return global_byte(chunk_gaddr(lane) + 48'(k));
  endfunction

  function automatic bit [41:0] line_half(lane_t lane);
    bit [47:0] g = chunk_gaddr(lane);
    return {g[47:7], g[6]};
  endfunction

  function automatic int shared_address(int bank, int row, int half, int j);
    return (row << 8) | (bank << 5) | (half << 4) | j;
  endfunction

  // One copy as accepted on cp_
  class acu_copy;
    int    id;
    int    warp;
    int    epoch;
    int    beat_time[4];
    lane_t lane[COPY_LANES];
    int    returned[COPY_LANES];
    int    unreturned;
    bit    has_valid;
    bit    has_local;
    bit    resolved;
    bit [7:0] banks;
    int    first_beat;
    int    last_beat;

    function new(int id, int warp, int epoch);
      this.id = id;
      this.warp = warp;
      this.epoch = epoch;
      first_beat = -1;
      last_beat = -1;
      unreturned = 0;
      has_valid = 1'b0;
      has_local = 1'b0;
      resolved = 1'b0;
      banks = '0;
      foreach (beat_time[b])
        beat_time[b] = NEVER;
      foreach (returned[i]) begin
        returned[i] = -1;
        lane[i] = '{valid: 1'b0, gaddr: '0, saddr: '0, size: 2'd0, srcsize: 5'd0};
      end
    endfunction

    function int lane_time(int i);
      return beat_time[i / 8];
    endfunction
  endclass

  // An LSU read in flight and the values each byte may return
  class acu_lsu_read;
    int       bank;
    int       row;
    int       half;
    int       accepted;
    bit       any[16];
    bit [7:0] allowed[16][$];

    function new();
      bank = 0;
      row = 0;
      half = 0;
      accepted = 0;
      foreach (any[j])
        any[j] = 1'b0;
    endfunction
  endclass

  // Shared memory image. Each byte holds the settled values it may have and
  // the copy writes that may still land on it.
  class acu_memory;
    bit [7:0]    base[SHARED_BYTES];
    bit          known[SHARED_BYTES];
    int          base_time[SHARED_BYTES];
    bit [7:0]    base_more[int][$];
    pending_t    pending[int][$];
    acu_lsu_read reads[BANKS][$];
    write_log_t  recent[$];

    function new();
      for (int a = 0; a < SHARED_BYTES; a++) begin
        base[a] = 8'h00;
        known[a] = 1'b0;
        base_time[a] = 0;
      end
      compared = 0;
      unknown = 0;
    endfunction

    function void add_base(int a, bit [7:0] value);
      if (!known[a] || base[a] == value)
        return;
      if (base_more.exists(a))
        for (int k = 0; k < base_more[a].size(); k++)
          if (base_more[a][k] == value)
            return;
      base_more[a].push_back(value);
    endfunction

    function void lsu_write(int now, int bank, int row, int half, bit [127:0] data, bit [15:0] mask);
      for (int j = 0; j < 16; j++) begin
        int a;
        if (!mask[j])
          continue;
        a = shared_address(bank, row, half, j);
        log_write(now, a);
        base[a] = data[8*j +: 8];
        known[a] = 1'b1;
        base_time[a] = now;
        if (base_more.exists(a))
          base_more.delete(a);
      end
    endfunction

    // the values a byte had before an LSU write, kept a few cycles for a reset
    function void log_write(int now, int a);
      write_log_t entry;
      entry.time_accepted = now;
      entry.address = a;
      entry.known = known[a];
      entry.values.push_back(base[a]);
      if (base_more.exists(a))
        for (int k = 0; k < base_more[a].size(); k++)
          entry.values.push_back(base_more[a][k]);
      recent.push_back(entry);
      while (recent.size() > 0 && recent[0].time_accepted < now - 8)
        void'(recent.pop_front());
    endfunction

    function void collect(int a, acu_lsu_read r, int j);
      r.any[j] = !known[a];
      if (known[a]) begin
        r.allowed[j].push_back(base[a]);
        if (base_more.exists(a))
          for (int k = 0; k < base_more[a].size(); k++)
            r.allowed[j].push_back(base_more[a][k]);
      end
      if (pending.exists(a))
        for (int k = 0; k < pending[a].size(); k++)
          r.allowed[j].push_back(pending[a][k].value);
    endfunction

    function acu_lsu_read snapshot(int now, int bank, int row, int half);
      acu_lsu_read r = new;
      r.bank = bank;
      r.row = row;
      r.half = half;
      r.accepted = now;
      for (int j = 0; j < 16; j++)
        collect(shared_address(bank, row, half, j), r, j);
      return r;
    endfunction

    function void lsu_read(int now, int bank, int row, int half);
      reads[bank].push_back(snapshot(now, bank, row, half));
    endfunction

    // A copy byte may land at any time before its release, so reads in
    // flight may return it as well.
    function void add_pending(int now, int copy_id, int a, bit [7:0] value);
      pending_t p;
      int bank = (a >> 5) & 7;
      p.copy_id = copy_id;
      p.value = value;
      p.added = now;
      pending[a].push_back(p);
      for (int k = 0; k < reads[bank].size(); k++)
        if (reads[bank][k].row == (a >> 8) && reads[bank][k].half == ((a >> 4) & 1))
          reads[bank][k].allowed[a & 15].push_back(value);
    endfunction

    // The copies have landed: each byte ends with one of their values, or
    // with an LSU value written after every one of them was accepted.
    function void resolve(int now, acu_copy copies[$]);
      bit ids[int];
      bit touched[int];
      foreach (copies[c]) begin
        ids[copies[c].id] = 1'b1;
        foreach (copies[c].lane[i]) begin
          if (!copies[c].lane[i].valid)
            continue;
          for (int k = 0; k < chunk_bytes(copies[c].lane[i].size); k++)
            touched[int'(chunk_saddr(copies[c].lane[i])) + k] = 1'b1;
        end
      end
      foreach (touched[a]) begin
        bit [7:0] values[$];
        pending_t keep[$];
        int newest = -1;
        bit keep_base;
        if (!pending.exists(a))
          continue;
        for (int k = 0; k < pending[a].size(); k++) begin
          if (ids.exists(pending[a][k].copy_id)) begin
            values.push_back(pending[a][k].value);
            if (pending[a][k].added > newest)
              newest = pending[a][k].added;
          end else begin
            keep.push_back(pending[a][k]);
          end
        end
        if (values.size() == 0)
          continue;
        keep_base = base_time[a] > newest;
        if (keep_base && !known[a]) begin
          base_time[a] = now;
        end else begin
          bit [7:0] old[$];
          if (keep_base) begin
            old.push_back(base[a]);
            if (base_more.exists(a))
              for (int k = 0; k < base_more[a].size(); k++)
                old.push_back(base_more[a][k]);
          end
          if (base_more.exists(a))
            base_more.delete(a);
          base[a] = values[0];
          known[a] = 1'b1;
          base_time[a] = now;
          for (int k = 1; k < values.size(); k++)
            add_base(a, values[k]);
          foreach (old[k])
            add_base(a, old[k]);
        end
        if (keep.size() == 0)
          pending.delete(a);
        else
          pending[a] = keep;
      end
    endfunction

    // Reset of the clk_sm domain: copy writes in progress and LSU writes
    // still in the port pipeline may or may not have landed, and reads in
    // flight are dropped.
    function void orphan(int now);
      foreach (recent[k])
        if (recent[k].time_accepted >= now - 4) begin
          int a = recent[k].address;
          if (!recent[k].known)
            known[a] = 1'b0;
          for (int v = 0; v < recent[k].values.size(); v++)
            add_base(a, recent[k].values[v]);
          base_time[a] = now;
        end
      recent.delete();
      foreach (pending[a]) begin
        for (int k = 0; k < pending[a].size(); k++)
          add_base(a, pending[a][k].value);
        if (!known[a])
          continue;
        base_time[a] = now;
      end
      pending.delete();
      foreach (reads[b])
        reads[b].delete();
    endfunction

    int compared;
    int unknown;

    function string compare(acu_lsu_read r, logic [127:0] data);
      for (int j = 0; j < 16; j++) begin
        logic [7:0] d = data[8*j +: 8];
        bit hit = 1'b0;
        if (r.any[j]) begin
          unknown++;
          continue;
        end
        compared++;
        if ($isunknown(d))
          return $sformatf("bank %0d row %0d half %0d byte %0d is unknown", r.bank, r.row, r.half, j);
        for (int k = 0; k < r.allowed[j].size(); k++)
          if (r.allowed[j][k] == d)
            hit = 1'b1;
        if (!hit) begin
          string list = "";
          for (int k = 0; k < r.allowed[j].size(); k++)
            list = {list, $sformatf(" %02h", r.allowed[j][k])};
          return $sformatf("bank %0d row %0d half %0d byte %0d (shared 0x%04h) read %02h, allowed%s (read accepted at %0d)",
                           r.bank, r.row, r.half, j, shared_address(r.bank, r.row, r.half, j), d, list, r.accepted);
        end
      end
      return "";
    endfunction
  endclass

  // Commit groups of one warp, numbered from the last reset on
  class acu_warp;
    int epoch;
    int complete_below;
    int load[int];
    bit waiting;
    int wait_first;
    int wait_last;
    int wait_limit;
    bit wait_immediate;
    bit hold_check;
    int hold_epoch;
    int hold_since;

    function new();
      epoch = 0;
      complete_below = 0;
      waiting = 1'b0;
      wait_first = 0;
      wait_last = 0;
      wait_limit = 0;
      wait_immediate = 1'b0;
      hold_check = 1'b0;
      hold_epoch = 0;
      hold_since = 0;
    endfunction
  endclass

  // A setting as the clk_sm domain sees it: the value it surely has, and
  // newer values that it may have taken already
  class acu_setting;
    int settled = 0;
    int newer[$];
    int settle_at[$];

    function void set(int value);
      settled = value;
      newer.delete();
      settle_at.delete();
    endfunction

    function void change(int value, int by);
      newer.push_back(value);
      settle_at.push_back(by);
    endfunction

    function void advance(int now);
      while (settle_at.size() > 0 && settle_at[0] <= now) begin
        settled = newer.pop_front();
        void'(settle_at.pop_front());
      end
    endfunction

    function bit may_be(int value);
      if (settled == value)
        return 1'b1;
      foreach (newer[k])
        if (newer[k] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    function int largest();
      int m = settled;
      foreach (newer[k])
        if (newer[k] > m)
          m = newer[k];
      return m;
    endfunction
  endclass

  class acu_model;
    int tags;

    acu_memory memory;
    acu_warp   warps[WARPS];
    acu_copy   copies[int];
    acu_copy   receiving;
    int        receiving_beats;
    int        next_copy_id;
    acu_copy   by_line[bit [41:0]][$];
    request_t  outstanding[int];
    beat_log_t beat_log[$];
    int        lsu_last[BANKS];

    // registers in clk_fab and their copies in clk_sm
    int         ctrl;
    int         req_limit;
    acu_setting sm_ctrl;
    acu_setting sm_limit;
    bit         count_en_always;

    // counts, each as a range, with a history for snapshot reads
    longint count_lo[COUNTS];
    longint count_hi[COUNTS];
    longint history_lo[COUNTS][HISTORY];
    longint history_hi[COUNTS][HISTORY];
    bit     history_reset[HISTORY];
    bit     sm_in_reset;
    int     sm_reset_at;
    int     sm_reset_end;
    int     fab_reset_end;

    string  errors[$];
    int     releases_seen;

    // how much was checked
    int     quiet_checked;
    int     held_cycles;
    int     immediate_waits;
    int     requests_checked;
    int     lanes_landed;

    function new(int lanes_per_req);
      tags = 1024 / lanes_per_req;
      receiving = null;
      receiving_beats = 0;
      next_copy_id = 0;
      releases_seen = 0;
      quiet_checked = 0;
      held_cycles = 0;
      immediate_waits = 0;
      requests_checked = 0;
      lanes_landed = 0;
      sm_in_reset = 1'b1;
      foreach (count_lo[c]) begin
        count_lo[c] = 0;
        count_hi[c] = 0;
        for (int t = 0; t < HISTORY; t++) begin
          history_lo[c][t] = 0;
          history_hi[c][t] = 0;
        end
      end
      for (int t = 0; t < HISTORY; t++)
        history_reset[t] = 1'b1;
      memory = new;
      foreach (warps[w])
        warps[w] = new;
      sm_ctrl = new;
      sm_limit = new;
      ctrl = 3;
      req_limit = tags;
      sm_ctrl.set(3);
      sm_limit.set(tags);
      count_en_always = 1'b1;
      sm_reset_at = -NEVER;
      sm_reset_end = -NEVER;
      fab_reset_end = -NEVER;
      foreach (lsu_last[b])
        lsu_last[b] = -NEVER;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // ------------------------------------------------------------------
    // counts

    function void count(int which, int n = 1, bit lower = 1'b1);
      bit on = count_enable_possible();
      bit off = count_disable_possible();
      if (on && !off) begin
        if (lower)
          count_lo[which] += n;
        count_hi[which] += n;
      end else if (on) begin
        count_hi[which] += n;
      end
    endfunction

    function bit count_enable_possible();
      if (sm_ctrl.settled[1])
        return 1'b1;
      foreach (sm_ctrl.newer[k])
        if (sm_ctrl.newer[k][1])
          return 1'b1;
      return 1'b0;
    endfunction

    function bit count_disable_possible();
      if (!sm_ctrl.settled[1])
        return 1'b1;
      foreach (sm_ctrl.newer[k])
        if (!sm_ctrl.newer[k][1])
          return 1'b1;
      return 1'b0;
    endfunction

    function bit copy_disable_possible();
      if (!sm_ctrl.settled[0])
        return 1'b1;
      foreach (sm_ctrl.newer[k])
        if (!sm_ctrl.newer[k][0])
          return 1'b1;
      return 1'b0;
    endfunction

    function bit copy_enable_possible();
      if (sm_ctrl.settled[0])
        return 1'b1;
      foreach (sm_ctrl.newer[k])
        if (sm_ctrl.newer[k][0])
          return 1'b1;
      return 1'b0;
    endfunction

    function int effective_limit();
      int m = 0;
      int v = sm_limit.settled;
      m = (v == 0) ? 1 : (v > tags) ? tags : v;
      foreach (sm_limit.newer[k]) begin
        int e;
        v = sm_limit.newer[k];
        e = (v == 0) ? 1 : (v > tags) ? tags : v;
        if (e > m)
          m = e;
      end
      return m;
    endfunction

    // ------------------------------------------------------------------
    // resets

    function void sm_reset(int now);
      memory.orphan(now);
      copies.delete();
      by_line.delete();
      outstanding.delete();
      receiving = null;
      receiving_beats = 0;
      foreach (warps[w])
        warps[w] = new;
      foreach (count_lo[c]) begin
        count_lo[c] = 0;
        count_hi[c] = 0;
      end
      sm_ctrl.set(3);
      sm_limit.set(tags);
      sm_in_reset = 1'b1;
      sm_reset_at = now;
      count_en_always = 1'b1;
    endfunction

    // first cycle after the clk_sm domain leaves reset
    function void sm_reset_done(int now);
      sm_in_reset = 1'b0;
      sm_reset_end = now;
      if (ctrl != 3)
        sm_ctrl.change(ctrl, now + 16);
      if (req_limit != tags)
        sm_limit.change(req_limit, now + 16);
    endfunction

    function void fab_reset(int now);
      ctrl = 3;
      req_limit = tags;
      sm_ctrl.change(3, NEVER);
      sm_limit.change(tags, NEVER);
    endfunction

    function void fab_reset_done(int now);
      foreach (sm_ctrl.settle_at[k])
        if (sm_ctrl.settle_at[k] == NEVER)
          sm_ctrl.settle_at[k] = now + 16;
      foreach (sm_limit.settle_at[k])
        if (sm_limit.settle_at[k] == NEVER)
          sm_limit.settle_at[k] = now + 16;
      fab_reset_end = now;
    endfunction

    // ------------------------------------------------------------------
    // copy issue

    function acu_copy oldest_unreturned(int w);
      acu_copy oldest = null;
      foreach (copies[id])
        if (copies[id].warp == w && !copies[id].resolved && copies[id].unreturned > 0)
          if (oldest == null || copies[id].epoch < oldest.epoch)
            oldest = copies[id];
      return oldest;
    endfunction

    function int known_limit(acu_warp s);
      int k = s.complete_below;
      while (k < s.epoch && !(s.load.exists(k) && s.load[k] > 0))
        k++;
      return k;
    endfunction

    function void cp_accept(int now, int op, int warp, int beat, int wait_count, lane_t lanes[8]);
      acu_warp s;
      if (receiving != null && (op != 0 || warp != receiving.warp || beat != receiving_beats))
        error($sformatf("transfer op %0d warp %0d beat %0d accepted inside the copy of warp %0d (bench order)",
                        op, warp, beat, receiving.warp));
      if (warp >= WARPS) begin
        error($sformatf("warp %0d out of range (bench)", warp));
        return;
      end
      s = warps[warp];
      case (op)
        0: copy_beat(now, warp, beat, lanes);
        1: begin
          acu_copy oldest = oldest_unreturned(warp);
          if (oldest != null && s.epoch - oldest.epoch >= 3) begin
            s.hold_check = 1'b1;
            s.hold_epoch = s.epoch;
            s.hold_since = now;
          end
          s.epoch++;
        end
        2: begin
          int limit = s.epoch - wait_count;
          bit immediate = known_limit(s) >= limit;
          if (s.waiting) begin
            if (limit < s.wait_limit)
              s.wait_limit = limit;
          end else begin
            s.wait_first = now;
            s.wait_limit = limit;
          end
          s.waiting = 1'b1;
          s.wait_last = now;
          s.wait_immediate = immediate;
          if (immediate)
            immediate_waits++;
        end
        default: ;
      endcase
    endfunction

    function void copy_beat(int now, int warp, int beat, lane_t lanes[8]);
      acu_copy c;
      if (beat == 0) begin
        c = new(next_copy_id, warp, warps[warp].epoch);
        next_copy_id++;
        receiving = c;
      end
      c = receiving;
      if (c == null)
        return;
      c.beat_time[beat] = now;
      for (int i = 0; i < 8; i++) begin
        int n = 8 * beat + i;
        lane_t l = lanes[i];
        c.lane[n] = l;
        if (!l.valid)
          continue;
        c.has_valid = 1'b1;
        c.banks[l.saddr[7:5]] = 1'b1;
        if (l.srcsize == 0)
          c.has_local = 1'b1;
        else
          c.unreturned++;
        by_line[line_half(l)].push_back(c);
        for (int k = 0; k < chunk_bytes(l.size); k++)
          memory.add_pending(now, c.id, int'(chunk_saddr(l)) + k, lane_byte(l, k));
        count(CNT_WRITES, 1, 1'b0);
        if (l.srcsize == 0)
          count(CNT_REQUESTS, 1, 1'b0);
      end
      receiving_beats = beat + 1;
      if (beat == 3) begin
        receiving = null;
        receiving_beats = 0;
        count(CNT_COPIES);
        if (c.has_valid) begin
          copies[c.id] = c;
          if (warps[warp].load.exists(c.epoch))
            warps[warp].load[c.epoch]++;
          else
            warps[warp].load[c.epoch] = 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // release

    function void release_warp(int now, int w);
      acu_warp s = warps[w];
      acu_copy covered[$];
      if (!s.waiting) begin
        error($sformatf("warp %0d released with no wait pending", w));
        return;
      end
      if (now < s.wait_first + 2)
        error($sformatf("warp %0d released at %0d, less than two cycles after its wait at %0d", w, now, s.wait_first));

      foreach (copies[id])
        if (copies[id].warp == w && copies[id].epoch < s.wait_limit && !copies[id].resolved)
          covered.push_back(copies[id]);

      // groups complete in order: every covered lane must have its data back
      foreach (covered[c])
        foreach (covered[c].lane[i]) begin
          lane_t l = covered[c].lane[i];
          if (!l.valid || l.srcsize == 0)
            continue;
          if (covered[c].returned[i] < 0 || covered[c].returned[i] >= now) begin
            error($sformatf("warp %0d released at %0d before lane %0d of its copy %0d (group %0d, line %011h half %0d) was returned by the L1",
                            w, now, i, covered[c].id, covered[c].epoch, line_half(l) >> 1, line_half(l) & 1));
            break;
          end
        end

      quiet_bound(now, w, covered);

      memory.resolve(now, covered);
      foreach (covered[c]) begin
        foreach (covered[c].lane[i])
          if (covered[c].lane[i].valid)
            lanes_landed++;
        covered[c].resolved = 1'b1;
        copies.delete(covered[c].id);
        if (count_en_always)
          count_lo[CNT_WRITES] += distinct_rows(covered[c]);
        count_lo[CNT_REQUESTS] += local_lines(covered[c]) * (count_en_always ? 1 : 0);
      end
      if (s.wait_limit > s.complete_below)
        s.complete_below = s.wait_limit;
      s.waiting = 1'b0;
      count(CNT_RELEASES);
      releases_seen++;
    endfunction

    function int distinct_rows(acu_copy c);
      bit rows[int];
      foreach (c.lane[i])
        if (c.lane[i].valid)
          rows[int'(c.lane[i].saddr[15:5])] = 1'b1;
      return rows.size();
    endfunction

    function int local_lines(acu_copy c);
      bit lines[bit [40:0]];
      bit remote[bit [40:0]];
      int n = 0;
      foreach (c.lane[i]) begin
        if (!c.lane[i].valid)
          continue;
        lines[line_half(c.lane[i]) >> 1] = 1'b1;
        if (c.lane[i].srcsize != 0)
          remote[line_half(c.lane[i]) >> 1] = 1'b1;
      end
      foreach (lines[l])
        if (!remote.exists(l))
          n++;
      return n;
    endfunction

    // With no LSU access to the banks concerned and no other copy traffic,
    // a release comes at most 12 cycles after the last L1 beat of its groups.
    function void quiet_bound(int now, int w, acu_copy covered[$]);
      bit [7:0] banks = '0;
      bit lines[bit [40:0]];
      int first = NEVER;
      int last = -1;
      int bound;
      int relevant = 0;
      foreach (covered[c]) begin
        if (!covered[c].has_valid)
          continue;
        relevant++;
        if (covered[c].has_local || covered[c].first_beat < 0)
          return;
        banks |= covered[c].banks;
        if (covered[c].first_beat < first)
          first = covered[c].first_beat;
        if (covered[c].last_beat > last)
          last = covered[c].last_beat;
        foreach (covered[c].lane[i])
          if (covered[c].lane[i].valid)
            lines[line_half(covered[c].lane[i]) >> 1] = 1'b1;
      end
      if (relevant == 0)
        return;
      for (int b = 0; b < BANKS; b++)
        if (banks[b] && lsu_last[b] >= first - 32)
          return;
      foreach (beat_log[k])
        if (beat_log[k].time_accepted >= first - 16 && !lines.exists(beat_log[k].line))
          return;
      foreach (copies[id]) begin
        acu_copy o = copies[id];
        bit mine = 1'b0;
        foreach (covered[c])
          if (covered[c] == o)
            mine = 1'b1;
        if (mine)
          continue;
        if (o.has_local && o.beat_time[3] >= first - 32)
          return;
        foreach (o.lane[i])
          if (o.lane[i].valid && lines.exists(line_half(o.lane[i]) >> 1))
            return;
      end
      quiet_checked++;
      bound = last + 12;
      if (warps[w].wait_last + 4 > bound)
        bound = warps[w].wait_last + 4;
      if (now > bound)
        error($sformatf("warp %0d released at %0d, later than 12 cycles after its last L1 beat at %0d with the banks quiet",
                        w, now, last));
    endfunction

    // ------------------------------------------------------------------
    // LSU

    function void lsu_accept(int now, int bank, bit write, int row, int half, bit [127:0] data, bit [15:0] mask);
      lsu_last[bank] = now;
      if (write) begin
        memory.lsu_write(now, bank, row, half, data, mask);
      end else begin
        memory.lsu_read(now, bank, row, half);
      end
    endfunction

    function void lsu_outputs(int now, logic [7:0] rvalid, logic [1023:0] rdata);
      for (int b = 0; b < BANKS; b++) begin
        bit due = memory.reads[b].size() > 0 && memory.reads[b][0].accepted == now - 5;
        if (memory.reads[b].size() > 0 && memory.reads[b][0].accepted < now - 5) begin
          error($sformatf("bank %0d read accepted at %0d was never returned", b, memory.reads[b][0].accepted));
          void'(memory.reads[b].pop_front());
          due = memory.reads[b].size() > 0 && memory.reads[b][0].accepted == now - 5;
        end
        if ($isunknown(rvalid[b])) begin
          error($sformatf("lsu_rvalid[%0d] is unknown", b));
        end else if (rvalid[b] && !due) begin
          error($sformatf("lsu_rvalid[%0d] high at %0d with no read accepted five cycles before", b, now));
        end else if (!rvalid[b] && due) begin
          error($sformatf("lsu_rvalid[%0d] low at %0d for the read accepted at %0d", b, now, now - 5));
          void'(memory.reads[b].pop_front());
        end else if (rvalid[b]) begin
          acu_lsu_read r = memory.reads[b].pop_front();
          string e = memory.compare(r, rdata[128*b +: 128]);
          if (e != "")
            error({"LSU read data: ", e});
        end
      end
    endfunction

    // expected bytes of one half row, for a readback; 'any' bytes are unknown
    function acu_lsu_read expect_half(int bank, int row, int half);
      return memory.snapshot(0, bank, row, half);
    endfunction

    // ------------------------------------------------------------------
    // L1

    function int inflight();
      return outstanding.size();
    endfunction

    function void l1_request(int now, int tag, bit [40:0] line, bit [1:0] sector);
      request_t r;
      bit any_lane[2];
      bit any_remote = 1'b0;
      if (tag >= tags)
        error($sformatf("l1_req_tag %0d out of range", tag));
      if (outstanding.exists(tag))
        error($sformatf("l1_req_tag %0d issued again while in flight (line %011h)", tag, line));
      if (outstanding.size() >= effective_limit())
        error($sformatf("request issued with %0d in flight, REQ_LIMIT allows %0d", outstanding.size(), effective_limit()));
      if (sector == 2'b00)
        error($sformatf("request for line %011h with no sector", line));
      for (int h = 0; h < 2; h++) begin
        bit [41:0] key = {line, h[0]};
        any_lane[h] = 1'b0;
        if (by_line.exists(key))
          for (int k = 0; k < by_line[key].size(); k++) begin
            acu_copy c = by_line[key][k];
            if (c.resolved)
              continue;
            foreach (c.lane[i])
              if (c.lane[i].valid && line_half(c.lane[i]) == key && c.lane_time(i) < now) begin
                any_lane[h] = 1'b1;
                if (c.lane[i].srcsize != 0)
                  any_remote = 1'b1;
              end
          end
        if (sector[h] && !any_lane[h])
          error($sformatf("request for line %011h sets sector %0d with no copy lane in that half", line, h));
      end
      if (!any_remote && (any_lane[0] || any_lane[1]))
        error($sformatf("request for line %011h sent to the L1 although its lanes all have source size 0", line));
      requests_checked++;
      r.line = line;
      r.sector = sector;
      r.returned = 2'b00;
      r.issued = now;
      outstanding[tag] = r;
      count(CNT_REQUESTS);
    endfunction

    // returns 1 when the beat carries data that must land
    function bit l1_beat(int now, int tag, bit half);
      beat_log_t entry;
      bit [41:0] key;
      request_t r;
      count(CNT_BEATS);
      if (!outstanding.exists(tag))
        return 1'b0;
      r = outstanding[tag];
      if (!r.sector[half] || r.returned[half])
        return 1'b0;
      r.returned[half] = 1'b1;
      if (r.returned == r.sector)
        outstanding.delete(tag);
      else
        outstanding[tag] = r;

      entry.time_accepted = now;
      entry.line = r.line;
      beat_log.push_back(entry);
      while (beat_log.size() > 0 && beat_log[0].time_accepted < now - 400)
        void'(beat_log.pop_front());

      key = {r.line, half};
      if (by_line.exists(key)) begin
        acu_copy keep[$];
        for (int k = 0; k < by_line[key].size(); k++) begin
          acu_copy c = by_line[key][k];
          if (c.resolved)
            continue;
          keep.push_back(c);
          if (c.beat_time[0] >= r.issued)
            continue;
          foreach (c.lane[i])
            if (c.lane[i].valid && c.lane[i].srcsize != 0 && line_half(c.lane[i]) == key &&
                c.returned[i] < 0 && c.lane_time(i) < r.issued) begin
              c.returned[i] = now;
              c.unreturned--;
            end
          if (c.first_beat < 0)
            c.first_beat = now;
          c.last_beat = now;
        end
        if (keep.size() == 0)
          by_line.delete(key);
        else
          by_line[key] = keep;
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------
    // per-cycle checks, after the cycle's transfers

    function void tick(int now, bit cp_ready, bit [7:0] lsu_ready, bit [7:0] lsu_ready_after_write);
      sm_ctrl.advance(now);
      sm_limit.advance(now);
      if (count_disable_possible())
        count_en_always = 1'b0;

      // waits
      for (int w = 0; w < WARPS; w++) begin
        acu_warp s = warps[w];
        if (s.waiting && s.wait_immediate && now >= s.wait_last + 4) begin
          error($sformatf("warp %0d wait at %0d could release at once but had no release by %0d", w, s.wait_last, now));
          s.wait_immediate = 1'b0;
        end
        if (s.hold_check) begin
          acu_copy oldest = oldest_unreturned(w);
          if (oldest != null && s.hold_epoch - oldest.epoch >= 3) begin
            if (now > s.hold_since)
              held_cycles++;
            if (cp_ready && now > s.hold_since)
              error($sformatf("cp_ready high at %0d while the commit of warp %0d at %0d waits for group %0d, whose data is not back",
                              now, w, s.hold_since, oldest.epoch));
          end else begin
            s.hold_check = 1'b0;
          end
        end
      end

      // cp_ready
      if (!copy_enable_possible() && cp_ready)
        error($sformatf("cp_ready high at %0d while COPY_EN is 0", now));
      if (receiving != null && !cp_ready && !copy_disable_possible())
        error($sformatf("cp_ready low at %0d inside the copy of warp %0d", now, receiving.warp));

      // lsu_ready low with no write before it must reserve cycles for a copy write
      for (int b = 0; b < BANKS; b++)
        if (!lsu_ready[b] && !lsu_ready_after_write[b] && !starved_write(now, b))
          error($sformatf("lsu_ready[%0d] low at %0d with no write before it and no copy write waiting 32 cycles", b, now));

      record(now);
    endfunction

    function bit starved_write(int now, int bank);
      foreach (copies[id]) begin
        acu_copy c = copies[id];
        if (c.resolved || !c.banks[bank])
          continue;
        foreach (c.lane[i]) begin
          if (!c.lane[i].valid || c.lane[i].saddr[7:5] != bank)
            continue;
          if (c.lane[i].srcsize == 0 && c.beat_time[3] <= now - 32)
            return 1'b1;
          if (c.returned[i] >= 0 && c.returned[i] <= now - 32)
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void record(int now);
      int slot = now % HISTORY;
      bit idle = outstanding.size() == 0 && copies.size() == 0 && receiving == null;
      foreach (count_lo[k]) begin
        history_lo[k][slot] = count_lo[k];
        history_hi[k][slot] = count_hi[k];
      end
      history_lo[CNT_INFLIGHT][slot] = 0;
      history_hi[CNT_INFLIGHT][slot] = idle ? 0 : tags;
      history_reset[slot] = sm_in_reset;
    endfunction

    // ------------------------------------------------------------------
    // AHB registers

    function bit mapped(int address, int size);
      return size == 2 && address[1:0] == 2'b00 && address < 'h20;
    endfunction

    function void ahb_write(int now, int address, bit [31:0] data);
      case (address)
        REG_CTRL: begin
          ctrl = data[1:0];
          sm_ctrl.change(ctrl, now + 17);
        end
        REG_REQ_LIMIT: begin
          req_limit = data[8:0];
          sm_limit.change(req_limit, now + 17);
        end
        default: ;
      endcase
    endfunction

    function void count_window(int now, int which, output longint lo, output longint hi);
      int start = now - SNAPSHOT_LAG;
      if (sm_reset_at > now - HISTORY && sm_reset_at - SNAPSHOT_LAG < start && (sm_in_reset || sm_reset_end > now - SNAPSHOT_LAG))
        start = sm_reset_at - SNAPSHOT_LAG;
      if (start < 1)
        start = 1;
      if (start < now - HISTORY + 1)
        start = now - HISTORY + 1;
      lo = history_lo[which][now % HISTORY];
      hi = history_hi[which][now % HISTORY];
      for (int t = start; t <= now; t++) begin
        if (history_lo[which][t % HISTORY] < lo)
          lo = history_lo[which][t % HISTORY];
        if (history_hi[which][t % HISTORY] > hi)
          hi = history_hi[which][t % HISTORY];
      end
      if (fab_reset_end > now - SNAPSHOT_LAG)
        lo = 0;
    endfunction

    function void ahb_read(int now, int address, logic [31:0] data);
      longint lo;
      longint hi;
      int which;
      if ($isunknown(data)) begin
        error($sformatf("AHB read of 0x%03h returned unknown bits %h", address, data));
        return;
      end
      case (address)
        REG_CTRL:
          if (data !== 32'(ctrl))
            error($sformatf("CTRL read %h, expected %h", data, ctrl));
        REG_REQ_LIMIT:
          if (data !== 32'(req_limit))
            error($sformatf("REQ_LIMIT read %h, expected %h", data, req_limit));
        REG_STATUS: begin
          bit all_reset = 1'b1;
          bit none_reset = 1'b1;
          if (data[31:17] != 0 || data[15:9] != 0)
            error($sformatf("STATUS read %h has unused bits set", data));
          // the current cycle may not be recorded yet
          for (int t = now - 24; t < now; t++)
            if (t >= 1) begin
              if (history_reset[t % HISTORY])
                none_reset = 1'b0;
              else
                all_reset = 1'b0;
            end
          if (all_reset && !data[16])
            error($sformatf("STATUS bit 16 is 0 while the clk_sm domain is in reset (read %h)", data));
          if (none_reset && data[16])
            error($sformatf("STATUS bit 16 is 1 with the clk_sm domain out of reset (read %h)", data));
          count_window(now, CNT_INFLIGHT, lo, hi);
          if (data[8:0] < lo || data[8:0] > hi)
            error($sformatf("STATUS requests in flight read %0d, expected %0d to %0d", data[8:0], lo, hi));
        end
        REG_COPIES, REG_REQUESTS, REG_BEATS, REG_WRITES, REG_RELEASES: begin
          which = (address - REG_COPIES) / 4;
          count_window(now, which, lo, hi);
          if (longint'(data) < lo || longint'(data) > hi) begin
            string names[5] = '{"COPIES", "REQUESTS", "BEATS", "WRITES", "RELEASES"};
            error($sformatf("%s read %0d, expected %0d to %0d", names[which], data, lo, hi));
          end
        end
        default: error($sformatf("AHB read of unmapped 0x%03h checked as a register (bench)", address));
      endcase
    endfunction

    // ------------------------------------------------------------------
    // queries for the bench

    function bit wait_pending(int w);
      return warps[w].waiting;
    endfunction

    function bit any_wait_pending();
      foreach (warps[w])
        if (warps[w].waiting)
          return 1'b1;
      return 1'b0;
    endfunction

    function int open_epoch(int w);
      return warps[w].epoch;
    endfunction

    // lanes that the release of warp w would cover, one half row per bank
    function void release_targets(int w, output int row[BANKS], output int half[BANKS]);
      acu_warp s = warps[w];
      foreach (row[b]) begin
        row[b] = -1;
        half[b] = 0;
      end
      if (!s.waiting)
        return;
      foreach (copies[id])
        if (copies[id].warp == w && copies[id].epoch < s.wait_limit && !copies[id].resolved)
          foreach (copies[id].lane[i]) begin
            lane_t l = copies[id].lane[i];
            if (l.valid && row[l.saddr[7:5]] < 0) begin
              row[l.saddr[7:5]] = l.saddr[15:8];
              half[l.saddr[7:5]] = l.saddr[4];
            end
          end
    endfunction

    function string summary();
      return $sformatf("%0d bytes read and compared (%0d unknown), %0d requests, %0d lanes landed, %0d releases (%0d quiet-bound, %0d immediate), %0d held-commit cycles",
                       memory.compared, memory.unknown, requests_checked, lanes_landed, releases_seen, quiet_checked,
                       immediate_waits, held_cycles);
    endfunction

    function int unresolved_copies();
      return copies.size();
    endfunction
  endclass

endpackage
