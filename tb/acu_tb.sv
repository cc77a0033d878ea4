// Self-checking top-level testbench of the ACU
`timescale 1ns/1ps

// The bench cannot see the design's parameter, so the build gives the same
// value to both (design.json, tb/bench.mk).
`ifndef ACU_LANES_PER_REQ
`define ACU_LANES_PER_REQ 4
`endif

module acu_tb #(
    parameter int LANES_PER_REQ = `ACU_LANES_PER_REQ
);
  import acu_ref_pkg::*;

  localparam int TAGS  = 1024 / LANES_PER_REQ;
  localparam int TAG_W = $clog2(TAGS);

  localparam int LSU_OFF    = 0;
  localparam int LSU_READS  = 1;
  localparam int LSU_RANDOM = 2;

  // ports
  logic                  clk_sm = 1'b0;
  logic                  clk_fab = 1'b0;
  logic                  sm_rst_n = 1'b0;
  logic                  fab_rst_n = 1'b0;
  logic                  tclk0 = 1'b0;
  logic                  tclk1 = 1'b0;
  logic                  tclk2 = 1'b0;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [47:0]           scan_in = '0;
  wire  [47:0]           scan_out;

  logic                  cp_valid = 1'b0;
  logic [1:0]            cp_op = '0;
  logic [5:0]            cp_warp = '0;
  logic [1:0]            cp_beat = '0;
  logic [1:0]            cp_wait_count = '0;
  logic [7:0]            cp_lane_valid = '0;
  logic [8*48-1:0]       cp_gaddr = '0;
  logic [8*16-1:0]       cp_saddr = '0;
  logic [8*2-1:0]        cp_size = '0;
  logic [8*5-1:0]        cp_srcsize = '0;
  wire                   cp_ready;

  logic [7:0]            lsu_valid = '0;
  logic [7:0]            lsu_write = '0;
  logic [8*8-1:0]        lsu_row = '0;
  logic [7:0]            lsu_half = '0;
  logic [8*128-1:0]      lsu_wdata = '0;
  logic [8*16-1:0]       lsu_wmask = '0;
  wire  [7:0]            lsu_ready;
  wire  [7:0]            lsu_rvalid;
  wire  [8*128-1:0]      lsu_rdata;

  wire                   l1_req_valid;
  logic                  l1_req_ready = 1'b0;
  wire  [40:0]           l1_req_line;
  wire  [TAG_W-1:0]      l1_req_tag;
  wire  [1:0]            l1_req_sector;
  logic                  l1_ret_valid = 1'b0;
  wire                   l1_ret_ready;
  logic [TAG_W-1:0]      l1_ret_tag = '0;
  logic                  l1_ret_half = 1'b0;
  logic [511:0]          l1_ret_data = '0;

  wire  [47:0]           rel_valid;

  logic                  ahb_hsel = 1'b0;
  logic [11:0]           ahb_haddr = '0;
  logic [1:0]            ahb_htrans = '0;
  logic                  ahb_hwrite = 1'b0;
  logic [2:0]            ahb_hsize = 3'd2;
  logic [31:0]           ahb_hwdata = '0;
  wire                   ahb_hready;
  wire                   ahb_hreadyout;
  wire  [31:0]           ahb_hrdata;
  wire                   ahb_hresp;

  // The bus gives HREADY from the slave that owns the data phase. Another
  // slave on the bus may add wait states; with no data phase at all, a
  // default slave keeps it high.
  logic                  ahb_phase_ours = 1'b0;
  logic                  ahb_phase_other_busy = 1'b0;
  // The phase changes at the rising edge of clk_fab, so the bus hready
  // follows 10 ps later, away from the edge that samples it.
  assign #0.01 ahb_hready = ahb_phase_ours ? ahb_hreadyout : !ahb_phase_other_busy;

`ifdef ACU_TB_PASS_LANES
  acu #(.LANES_PER_REQ(LANES_PER_REQ)) dut (
`else
  acu dut (
`endif
    .clk_sm        (clk_sm),
    .clk_fab       (clk_fab),
    .sm_rst_n      (sm_rst_n),
    .fab_rst_n     (fab_rst_n),
    .tclk0         (tclk0),
    .tclk1         (tclk1),
    .tclk2         (tclk2),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cp_valid      (cp_valid),
    .cp_op         (cp_op),
    .cp_warp       (cp_warp),
    .cp_beat       (cp_beat),
    .cp_wait_count (cp_wait_count),
    .cp_lane_valid (cp_lane_valid),
    .cp_gaddr      (cp_gaddr),
    .cp_saddr      (cp_saddr),
    .cp_size       (cp_size),
    .cp_srcsize    (cp_srcsize),
    .cp_ready      (cp_ready),
    .lsu_valid     (lsu_valid),
    .lsu_write     (lsu_write),
    .lsu_row       (lsu_row),
    .lsu_half      (lsu_half),
    .lsu_wdata     (lsu_wdata),
    .lsu_wmask     (lsu_wmask),
    .lsu_ready     (lsu_ready),
    .lsu_rvalid    (lsu_rvalid),
    .lsu_rdata     (lsu_rdata),
    .l1_req_valid  (l1_req_valid),
    .l1_req_ready  (l1_req_ready),
    .l1_req_line   (l1_req_line),
    .l1_req_tag    (l1_req_tag),
    .l1_req_sector (l1_req_sector),
    .l1_ret_valid  (l1_ret_valid),
    .l1_ret_ready  (l1_ret_ready),
    .l1_ret_tag    (l1_ret_tag),
    .l1_ret_half   (l1_ret_half),
    .l1_ret_data   (l1_ret_data),
    .rel_valid     (rel_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // ====================================================================
  // bench state

  acu_model model = new(LANES_PER_REQ);
  string    test_name = "";
  int       seed = 0;
  real      period_ns = 0.0;
  real      fab_period_ns = 0.0;
  int       watchdog_cycles = 0;
  int       errors = 0;
  bit       finished = 1'b0;
  bit       debug = 1'b0;
  int       watch_address = -1;
  bit [63:0] random_state = '0;

  int       edge_count = 0;
  int       fab_edges = 0;
  bit       sm_clock_on = 1'b1;
  bit       fab_clock_on = 1'b1;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s (clk_sm cycle %0d, %0t)", text, edge_count, $realtime);
    $error("%s", text);
    if (errors >= 20)
      finish_bench();
  endfunction

  function automatic void drain_model_errors();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    drain_model_errors();
    $display("checked: %s", model.summary());
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  // ====================================================================
  // reset tracking, one record for each domain

  bit sm_reset_acted = 1'b0;
  int sm_rise_edges = 0;
  bit sm_low_in_cycle = 1'b1;
  int sm_assert_edges = 0;

  bit fab_reset_acted = 1'b0;
  int fab_rise_edges = 0;
  bit fab_low_in_cycle = 1'b1;
  int fab_assert_edges = 0;

  function automatic bit sm_in_reset();
    return sm_low_in_cycle || sm_rst_n !== 1'b1 || sm_rise_edges < 3;
  endfunction

  function automatic bit fab_in_reset();
    return fab_low_in_cycle || fab_rst_n !== 1'b1 || fab_rise_edges < 3;
  endfunction

  // ====================================================================
  // copy issue agent

  typedef struct {
    int              op;
    int              warp;
    int              beat;
    int              wait_count;
    logic [7:0]      lane_valid;
    logic [8*48-1:0] gaddr;
    logic [8*16-1:0] saddr;
    logic [8*2-1:0]  size;
    logic [8*5-1:0]  srcsize;
    int              gap;
  } cp_item_t;

  cp_item_t cp_queue[$];
  bit       cp_junk = 1'b0;
  int       cp_accepted = 0;

  function automatic void drive_cp();
    if (cp_queue.size() > 0 && cp_queue[0].gap > 0) begin
      cp_queue[0].gap--;
      cp_valid = 1'b0;
    end else if (cp_queue.size() > 0) begin
      cp_valid = 1'b1;
      cp_op = cp_queue[0].op[1:0];
      cp_warp = cp_queue[0].warp[5:0];
      cp_beat = cp_queue[0].beat[1:0];
      cp_wait_count = cp_queue[0].wait_count[1:0];
      cp_lane_valid = cp_queue[0].lane_valid;
      cp_gaddr = cp_queue[0].gaddr;
      cp_saddr = cp_queue[0].saddr;
      cp_size = cp_queue[0].size;
      cp_srcsize = cp_queue[0].srcsize;
      return;
    end else begin
      cp_valid = 1'b0;
    end
    if (cp_junk) begin
      cp_op = 2'(random_word());
      cp_warp = 6'(random_word());
      cp_beat = 2'(random_word());
      cp_wait_count = 2'(random_word());
      cp_lane_valid = 8'(random_word());
      for (int i = 0; i < 12; i++)
        cp_gaddr[32*i +: 32] = random_word();
      for (int i = 0; i < 4; i++)
        cp_saddr[32*i +: 32] = random_word();
      cp_size = 16'(random_word());
      cp_srcsize = {8'(random_word()), random_word()};
    end
  endfunction

  function automatic void sample_cp(int now);
    lane_t lanes[8];
    cp_item_t item;
    if (!(cp_valid === 1'b1 && cp_ready === 1'b1))
      return;
    if (cp_queue.size() == 0) begin
      fail("cp transfer with an empty queue (bench)");
      return;
    end
    item = cp_queue.pop_front();
    for (int i = 0; i < 8; i++) begin
      lanes[i].valid = item.lane_valid[i];
      lanes[i].gaddr = item.gaddr[48*i +: 48];
      lanes[i].saddr = item.saddr[16*i +: 16];
      lanes[i].size = item.size[2*i +: 2];
      lanes[i].srcsize = item.srcsize[5*i +: 5];
    end
    model.cp_accept(now, item.op, item.warp, item.beat, item.wait_count, lanes);
    if (debug)
      $display("%0d cp op %0d warp %0d beat %0d count %0d", now, item.op, item.warp, item.beat, item.wait_count);
    if (watch_address >= 0 && item.op == 0)
      for (int i = 0; i < 8; i++)
        if (lanes[i].valid && int'(chunk_saddr(lanes[i])) <= watch_address &&
            watch_address < int'(chunk_saddr(lanes[i])) + chunk_bytes(lanes[i].size))
          $display("%0d cp warp %0d lane %0d writes 0x%04h: %02h", now, item.warp, 8 * item.beat + i, watch_address,
                   lane_byte(lanes[i], watch_address - int'(chunk_saddr(lanes[i]))));
    cp_accepted++;
  endfunction

  // ====================================================================
  // LSU agent, one slot a bank

  typedef struct {
    bit         write;
    int         row;
    int         half;
    bit [127:0] data;
    bit [15:0]  mask;
  } lsu_item_t;

  lsu_item_t lsu_queue[BANKS][$];
  int        lsu_mode[BANKS] = '{default: 0};
  int        lsu_busy[BANKS] = '{default: 0};
  int        lsu_rows[$];
  bit        lsu_probe = 1'b0;
  bit [7:0]  lsu_wrote = '0;
  int        lsu_reads_accepted = 0;
  int        lsu_accepted[BANKS] = '{default: 0};

  function automatic bit [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic lsu_item_t lsu_random_item(bit allow_write);
    lsu_item_t item;
    item.row = lsu_rows[random_range(0, lsu_rows.size() - 1)];
    item.half = random_range(0, 1);
    item.write = allow_write && chance(40);
    item.data = random_data();
    item.mask = chance(50) ? 16'hffff : 16'(random_word());
    return item;
  endfunction

  function automatic void lsu_probe_release();
    int row[BANKS];
    int half[BANKS];
    for (int w = 0; w < WARPS; w++) begin
      if (rel_valid[w] !== 1'b1)
        continue;
      model.release_targets(w, row, half);
      for (int b = 0; b < BANKS; b++) begin
        lsu_item_t item;
        if (row[b] < 0)
          continue;
        item.write = 1'b0;
        item.row = row[b];
        item.half = half[b];
        item.data = '0;
        item.mask = '0;
        lsu_queue[b].push_front(item);
      end
    end
  endfunction

  function automatic void drive_lsu();
    if (lsu_probe)
      lsu_probe_release();
    for (int b = 0; b < BANKS; b++) begin
      if (lsu_queue[b].size() == 0 && lsu_mode[b] != LSU_OFF && lsu_rows.size() > 0 && chance(lsu_busy[b]))
        lsu_queue[b].push_back(lsu_random_item(lsu_mode[b] == LSU_RANDOM));
      if (lsu_queue[b].size() > 0) begin
        lsu_valid[b] = 1'b1;
        lsu_write[b] = lsu_queue[b][0].write;
        lsu_row[8*b +: 8] = 8'(lsu_queue[b][0].row);
        lsu_half[b] = lsu_queue[b][0].half[0];
        lsu_wdata[128*b +: 128] = lsu_queue[b][0].data;
        lsu_wmask[16*b +: 16] = lsu_queue[b][0].mask;
      end else begin
        lsu_valid[b] = 1'b0;
      end
    end
  endfunction

  function automatic void sample_lsu(int now);
    bit [7:0] wrote = '0;
    for (int b = 0; b < BANKS; b++) begin
      lsu_item_t item;
      if (lsu_wrote[b] && lsu_ready[b] !== 1'b0)
        fail($sformatf("lsu_ready[%0d] high in the cycle after an accepted write", b));
      if (!(lsu_valid[b] === 1'b1 && lsu_ready[b] === 1'b1))
        continue;
      item = lsu_queue[b].pop_front();
      if (watch_address >= 0 && (watch_address >> 5 & 7) == b && (watch_address >> 8) == item.row &&
          (watch_address >> 4 & 1) == item.half)
        $display("%0d lsu %s 0x%04h mask %0d data %02h", now, item.write ? "write" : "read", watch_address,
                 item.mask[watch_address & 15], item.data[8 * (watch_address & 15) +: 8]);
      model.lsu_accept(now, b, item.write, item.row, item.half, item.data, item.mask);
      wrote[b] = item.write;
      lsu_accepted[b]++;
      if (!item.write)
        lsu_reads_accepted++;
    end
    lsu_wrote = wrote;
  endfunction

  function automatic bit lsu_idle();
    for (int b = 0; b < BANKS; b++)
      if (lsu_queue[b].size() > 0 || model.memory.reads[b].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ====================================================================
  // L1 model

  typedef struct {
    int         tag;
    bit         half;
    int         due;
    bit         junk;
    bit [40:0]  line;
  } beat_t;

  beat_t    l1_owed[$];
  beat_t    l1_current = '{default: 0};
  bit       l1_presenting = 1'b0;
  int       l1_latency_min = 20;
  int       l1_latency_max = 20;
  bit       l1_in_order = 1'b1;
  int       l1_last_due = 0;
  int       l1_hold[bit [40:0]];
  bit       l1_frozen = 1'b0;
  int       l1_req_ready_percent = 100;
  int       l1_req_low_until = 0;
  int       l1_junk_percent = 0;
  int       l1_beats_accepted = 0;
  int       l1_requests_accepted = 0;
  bit       l1_req_waiting = 1'b0;
  bit [40:0] l1_req_held_line = '0;
  int       l1_req_held_tag = 0;
  bit [1:0] l1_req_held_sector = '0;

  function automatic void l1_drop_all();
    l1_owed.delete();
    l1_presenting = 1'b0;
    l1_req_waiting = 1'b0;
    l1_last_due = 0;
  endfunction

  function automatic bit l1_line_held(bit [40:0] line, int now);
    return l1_hold.exists(line) && l1_hold[line] > now;
  endfunction

  function automatic bit l1_pick_junk(int now);
    beat_t b;
    int tries = 0;
    if (l1_ret_ready !== 1'b1 || !chance(l1_junk_percent))
      return 1'b0;
    b.junk = 1'b1;
    b.due = now;
    b.line = 41'(random_word());
    b.half = random_range(0, 1);
    if (chance(50) && model.outstanding.size() > 0) begin
      // a half not asked for, or asked for and returned already
      foreach (model.outstanding[t]) begin
        request_t r = model.outstanding[t];
        for (int h = 0; h < 2; h++)
          if (!r.sector[h] || r.returned[h]) begin
            b.tag = t;
            b.half = h[0];
            b.line = r.line;
            l1_current = b;
            return 1'b1;
          end
      end
    end
    do begin
      b.tag = random_range(0, TAGS - 1);
      tries++;
    end while ((model.outstanding.exists(b.tag) || (l1_req_valid === 1'b1 && int'(l1_req_tag) == b.tag)) && tries < 20);
    if (tries >= 20)
      return 1'b0;
    l1_current = b;
    return 1'b1;
  endfunction

  function automatic void drive_l1();
    int now = edge_count + 1;
    if (now < l1_req_low_until)
      l1_req_ready = 1'b0;
    else
      l1_req_ready = chance(l1_req_ready_percent);

    if (!l1_presenting) begin
      int pick = -1;
      if (l1_pick_junk(now)) begin
        l1_presenting = 1'b1;
      end else begin
        int candidates[$];
        foreach (l1_owed[k]) begin
          if (l1_frozen || l1_owed[k].due > now || l1_line_held(l1_owed[k].line, now))
            continue;
          candidates.push_back(k);
          if (l1_in_order)
            break;
        end
        if (candidates.size() > 0) begin
          pick = candidates[random_range(0, candidates.size() - 1)];
          l1_current = l1_owed[pick];
          l1_owed.delete(pick);
          l1_presenting = 1'b1;
        end
      end
    end

    l1_ret_valid = l1_presenting;
    if (l1_presenting) begin
      l1_ret_tag = TAG_W'(l1_current.tag);
      l1_ret_half = l1_current.half;
      if (l1_current.junk)
        for (int j = 0; j < 16; j++)
          l1_ret_data[32*j +: 32] = random_word();
      else
        l1_ret_data = global_half(l1_current.line, l1_current.half);
    end
  endfunction

  function automatic void sample_l1(int now);
    // request
    if (l1_req_waiting) begin
      if (l1_req_valid !== 1'b1 || l1_req_line !== l1_req_held_line || int'(l1_req_tag) != l1_req_held_tag ||
          l1_req_sector !== l1_req_held_sector)
        fail("l1_req_valid or its fields changed before the request was accepted");
      l1_req_waiting = 1'b0;
    end
    if (l1_req_valid === 1'b1) begin
      if ($isunknown({l1_req_line, l1_req_tag, l1_req_sector}))
        fail("l1_req fields unknown with l1_req_valid high");
      if (l1_req_ready) begin
        if (debug)
          $display("%0d request tag %0d line %011h sector %b (%0d in flight)", now, l1_req_tag, l1_req_line,
                   l1_req_sector, model.inflight());
        model.l1_request(now, int'(l1_req_tag), l1_req_line, l1_req_sector);
        l1_requests_accepted++;
        for (int h = 0; h < 2; h++)
          if (l1_req_sector[h]) begin
            beat_t b;
            b.tag = int'(l1_req_tag);
            b.half = h[0];
            b.line = l1_req_line;
            b.junk = 1'b0;
            b.due = now + random_range(l1_latency_min, l1_latency_max);
            if (l1_in_order && b.due < l1_last_due)
              b.due = l1_last_due;
            l1_last_due = b.due;
            l1_owed.push_back(b);
          end
      end else begin
        l1_req_waiting = 1'b1;
        l1_req_held_line = l1_req_line;
        l1_req_held_tag = int'(l1_req_tag);
        l1_req_held_sector = l1_req_sector;
      end
    end

    // return
    if (l1_ret_valid === 1'b1 && l1_ret_ready === 1'b1) begin
      bit good = model.l1_beat(now, l1_current.tag, l1_current.half);
      if (debug)
        $display("%0d beat tag %0d half %0d%s", now, l1_current.tag, l1_current.half, good ? "" : " dropped");
      if (good == l1_current.junk)
        fail($sformatf("L1 beat for tag %0d half %0d taken as %s (bench)", l1_current.tag, l1_current.half,
                       good ? "data" : "dropped"));
      l1_presenting = 1'b0;
      l1_beats_accepted++;
    end
  endfunction

  // ====================================================================
  // AHB master on clk_fab

  typedef struct {
    int         id;
    bit         sel;
    bit         write;
    int         address;
    bit [31:0]  data;
    int         size;
    int         trans;
    bit         check;
  } ahb_item_t;

  typedef struct {
    bit         resp;
    logic [31:0] rdata;
    int         waits;
  } ahb_result_t;

  ahb_item_t   ahb_queue[$];
  ahb_result_t ahb_results[int];
  int          ahb_next_id = 0;
  bit          ahb_addr_valid = 1'b0;
  ahb_item_t   ahb_addr = '{default: 0};
  bit          ahb_data_valid = 1'b0;
  ahb_item_t   ahb_data = '{default: 0};
  int          ahb_data_waits = 0;
  bit          ahb_data_error = 1'b0;
  bit          ahb_data_hit = 1'b0;
  bit          ahb_data_recorded = 1'b0;
  bit          ahb_cancel = 1'b0;
  int          ahb_accepted_rise[int];
  int          ahb_other_waits[int];
  int          ahb_other_left = 0;

  function automatic bit ahb_expect_error(ahb_item_t item);
    return item.sel && item.trans[1] && !model.mapped(item.address, item.size);
  endfunction

  function automatic void drive_fab();
    if (ahb_data_valid && ahb_data.write)
      ahb_hwdata = ahb_data.data;
    else
      ahb_hwdata = random_word();

    if (ahb_cancel) begin
      // ERROR: the master drops the address phase that follows
      if (ahb_addr_valid)
        ahb_queue.push_front(ahb_addr);
      ahb_addr_valid = 1'b0;
      ahb_cancel = 1'b0;
    end else if (!ahb_addr_valid && ahb_queue.size() > 0) begin
      ahb_addr = ahb_queue.pop_front();
      ahb_addr_valid = 1'b1;
    end

    if (ahb_addr_valid) begin
      ahb_hsel = ahb_addr.sel;
      ahb_haddr = 12'(ahb_addr.address);
      ahb_htrans = 2'(ahb_addr.trans);
      ahb_hwrite = ahb_addr.write;
      ahb_hsize = 3'(ahb_addr.size);
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'(random_word());
      ahb_hwrite = 1'(random_word());
      ahb_hsize = 3'd2;
    end
  endfunction

  function automatic void ahb_complete(int now);
    ahb_result_t r;
    ahb_item_t item = ahb_data;
    bit ok = !ahb_expect_error(item);
    r.resp = ahb_hresp;
    r.rdata = ahb_hrdata;
    r.waits = ahb_data_waits;
    if (debug)
      $display("%0d ahb %s 0x%03h size %0d htrans %0d: %s %h after %0d waits", now, item.write ? "write" : "read",
               item.address, item.size, item.trans, ahb_hresp ? "ERROR" : "OKAY", item.write ? item.data : ahb_hrdata,
               ahb_data_waits);
    if (!ahb_data_hit) begin
      if (ok && ahb_hresp !== 1'b0)
        fail($sformatf("AHB %s of 0x%03h (size %0d, htrans %0d) got ERROR", item.write ? "write" : "read",
                       item.address, item.size, item.trans));
      if (!ok && (ahb_hresp !== 1'b1 || !ahb_data_error))
        fail($sformatf("AHB %s of 0x%03h (size %0d) did not get the two-cycle ERROR", item.write ? "write" : "read",
                       item.address, item.size));
      if (ok && ahb_data_waits > 0 && !ahb_data_recorded)
        fail($sformatf("AHB access to 0x%03h took %0d wait states", item.address, ahb_data_waits));
      if (ok && item.sel && item.trans[1]) begin
        if (item.write)
          model.ahb_write(now, item.address, item.data);
        else if (item.check)
          model.ahb_read(now, item.address, ahb_hrdata);
      end
    end
    ahb_results[item.id] = r;
  endfunction

  function automatic void sample_fab();
    int now = edge_count + 1;
    bit in_reset = fab_in_reset();
    bit ready_bus;

    // In test mode the tester drives every input, the resets too.
    if (test_mode !== 1'b0) begin
      fab_low_in_cycle = fab_rst_n !== 1'b1;
      return;
    end

    if (fab_reset_acted && !in_reset && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("ahb_hreadyout or ahb_hresp unknown");
    if (fab_reset_acted && in_reset && ahb_hreadyout !== 1'b0)
      fail("ahb_hreadyout high while the clk_fab domain is in reset");
    if (!in_reset && fab_rise_edges == 3 && !fab_low_in_cycle) begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low in the first cycle after the clk_fab reset");
      model.fab_reset_done(now);
    end

    ready_bus = ahb_phase_ours ? (ahb_hreadyout === 1'b1) : !ahb_phase_other_busy;

    if (ahb_data_valid && ahb_phase_ours) begin
      if (ready_bus) begin
        ahb_complete(now);
        ahb_data_valid = 1'b0;
      end else begin
        if (!in_reset && ahb_expect_error(ahb_data)) begin
          if (ahb_data_error)
            fail($sformatf("AHB ERROR to 0x%03h longer than two cycles", ahb_data.address));
          if (ahb_hresp !== 1'b1)
            fail($sformatf("AHB ERROR to 0x%03h: first cycle without hresp", ahb_data.address));
          ahb_data_error = 1'b1;
          ahb_cancel = 1'b1;
        end
        ahb_data_waits++;
      end
    end else if (ahb_data_valid && ready_bus) begin
      ahb_results[ahb_data.id] = '{resp: 1'b0, rdata: '0, waits: 0};
      ahb_data_valid = 1'b0;
    end else if (ahb_data_valid) begin
      ahb_other_left--;
    end

    if (ahb_addr_valid && ready_bus && !ahb_cancel) begin
      ahb_accepted_rise[ahb_addr.id] = fab_rise_edges;
      ahb_data = ahb_addr;
      ahb_data_valid = 1'b1;
      ahb_data_waits = 0;
      ahb_data_error = 1'b0;
      ahb_data_hit = 1'b0;
      ahb_data_recorded = in_reset;
      ahb_other_left = ahb_other_waits.exists(ahb_addr.id) ? ahb_other_waits[ahb_addr.id] : 0;
      ahb_addr_valid = 1'b0;
    end

    if (!fab_rst_n)
      fab_low_in_cycle = 1'b1;
    else
      fab_low_in_cycle = 1'b0;
  endfunction

  function automatic void fab_edge();
    ahb_phase_ours = ahb_data_valid && ahb_data.sel;
    ahb_phase_other_busy = ahb_data_valid && !ahb_data.sel && ahb_other_left > 0;
    if (fab_rst_n === 1'b1 && fab_rise_edges < 1000)
      fab_rise_edges++;
    if (fab_rst_n !== 1'b1) begin
      fab_assert_edges++;
      if (fab_assert_edges >= 2)
        fab_reset_acted = 1'b1;
    end
  endfunction

  task automatic ahb_access(input bit write, input int address, input bit [31:0] data, input int size,
                            input int trans, input bit sel, input bit check, output ahb_result_t result);
    ahb_item_t item;
    item.id = ahb_next_id++;
    item.sel = sel;
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = size;
    item.trans = trans;
    item.check = check;
    ahb_queue.push_back(item);
    while (!ahb_results.exists(item.id))
      @(posedge clk_fab);
    result = ahb_results[item.id];
    ahb_results.delete(item.id);
  endtask

  task automatic ahb_write(input int address, input bit [31:0] data);
    ahb_result_t r;
    ahb_access(1'b1, address, data, 2, 2, 1'b1, 1'b1, r);
  endtask

  task automatic ahb_read(input int address, output logic [31:0] data);
    ahb_result_t r;
    ahb_access(1'b0, address, '0, 2, 2, 1'b1, 1'b1, r);
    data = r.rdata;
  endtask

  // ====================================================================
  // reset assertion

  task automatic assert_sm_reset();
    sm_rst_n = 1'b0;
    sm_low_in_cycle = 1'b1;
    sm_rise_edges = 0;
    sm_assert_edges = 0;
    model.sm_reset(edge_count + 1);
    l1_drop_all();
    cp_queue.delete();
    drain_model_errors();
  endtask

  task automatic assert_fab_reset();
    fab_rst_n = 1'b0;
    fab_low_in_cycle = 1'b1;
    fab_rise_edges = 0;
    fab_assert_edges = 0;
    model.fab_reset(edge_count + 1);
    if (ahb_data_valid)
      ahb_data_hit = 1'b1;
  endtask

  // ====================================================================
  // clk_sm monitor

  bit       cp_ready_after = 1'b0;
  bit [7:0] lsu_ready_after = '0;
  bit       l1_ret_ready_after = 1'b0;
  bit       ready_recorded = 1'b0;
  bit [7:0] lsu_wrote_before = '0;
  int       release_count[WARPS] = '{default: 0};
  bit       wait_queued[WARPS] = '{default: 0};
  int       last_release[WARPS] = '{default: 0};

  function automatic void sm_edge();
    if (sm_rst_n === 1'b1 && sm_rise_edges < 1000)
      sm_rise_edges++;
    if (sm_rst_n !== 1'b1) begin
      sm_assert_edges++;
      if (sm_assert_edges >= 2)
        sm_reset_acted = 1'b1;
    end
  endfunction

  function automatic void after_edge();
    cp_ready_after = cp_ready;
    lsu_ready_after = lsu_ready;
    l1_ret_ready_after = l1_ret_ready;
    ready_recorded = 1'b1;
  endfunction

  function automatic void drive_sm();
    drive_cp();
    drive_lsu();
    drive_l1();
  endfunction

  function automatic void sample_sm();
    int now = edge_count + 1;
    bit in_reset = sm_in_reset();
    bit first_after = !in_reset && sm_rise_edges == 3;

    if (!sm_reset_acted || test_mode !== 1'b0) begin
      sm_low_in_cycle = sm_rst_n !== 1'b1;
      ready_recorded = 1'b0;
      return;
    end

    // outputs in reset and in the first cycle after it
    if (in_reset) begin
      if (cp_ready !== 1'b0 || lsu_ready !== 8'h00 || l1_ret_ready !== 1'b0)
        fail($sformatf("ready output high in reset: cp_ready %b lsu_ready %b l1_ret_ready %b", cp_ready, lsu_ready,
                       l1_ret_ready));
      if (l1_req_valid !== 1'b0 || lsu_rvalid !== 8'h00 || rel_valid !== 48'h0)
        fail($sformatf("valid output high in reset: l1_req_valid %b lsu_rvalid %b rel_valid %h", l1_req_valid,
                       lsu_rvalid, rel_valid));
      l1_req_waiting = 1'b0;
      lsu_wrote = '0;
      sm_low_in_cycle = sm_rst_n !== 1'b1;
      ready_recorded = 1'b0;
      model.record(now);
      return;
    end
    if (first_after) begin
      model.sm_reset_done(now);
      if (cp_ready !== 1'b1 || lsu_ready !== 8'hff || l1_ret_ready !== 1'b1)
        fail($sformatf("ready outputs not high in the first cycle after reset: cp_ready %b lsu_ready %b l1_ret_ready %b",
                       cp_ready, lsu_ready, l1_ret_ready));
    end

    // unknown outputs
    if ($isunknown({cp_ready, lsu_ready, lsu_rvalid, l1_req_valid, l1_ret_ready, rel_valid}))
      fail($sformatf("control output unknown: cp_ready %b lsu_ready %b lsu_rvalid %b l1_req_valid %b l1_ret_ready %b rel_valid %h",
                     cp_ready, lsu_ready, lsu_rvalid, l1_req_valid, l1_ret_ready, rel_valid));

    // ready outputs come from registers
    if (ready_recorded && !sm_low_in_cycle &&
        (cp_ready !== cp_ready_after || lsu_ready !== lsu_ready_after || l1_ret_ready !== l1_ret_ready_after))
      fail("a ready output changed between clock edges");

    // releases, then the LSU, so that reads in the release cycle see the copies
    for (int w = 0; w < WARPS; w++)
      if (rel_valid[w] === 1'b1) begin
        if (debug)
          $display("%0d release warp %0d", now, w);
        model.release_warp(now, w);
        release_count[w]++;
        last_release[w] = now;
        wait_queued[w] = 1'b0;
      end
    model.lsu_outputs(now, lsu_rvalid, lsu_rdata);
    sample_lsu(now);
    sample_cp(now);
    sample_l1(now);
    model.tick(now, cp_ready === 1'b1, lsu_ready, lsu_wrote_before);
    lsu_wrote_before = lsu_wrote;
    drain_model_errors();

    sm_low_in_cycle = sm_rst_n !== 1'b1;
    ready_recorded = 1'b0;
  endfunction


  // ====================================================================
  // clocks

  function automatic real read_period();
    real p;
    if (!$value$plusargs("period_ns=%f", p))
      p = 1.0;
    return p;
  endfunction

  initial begin : clock_sm_loop
    period_ns = read_period();
    forever begin
      clk_sm = 1'b0;
      if (sm_clock_on)
        drive_sm();
      #(period_ns * 0.4);
      if (sm_clock_on)
        sample_sm();
      #(period_ns * 0.1);
      if (sm_clock_on) begin
        clk_sm = 1'b1;
        edge_count++;
        sm_edge();
      end
      #(period_ns * 0.1);
      if (sm_clock_on)
        after_edge();
      #(period_ns * 0.4);
    end
  end

  initial begin : clock_fab_loop
    fab_period_ns = 2.0 * read_period();
    #(fab_period_ns * 0.185);
    forever begin
      clk_fab = 1'b0;
      if (fab_clock_on)
        drive_fab();
      #(fab_period_ns * 0.4);
      if (fab_clock_on)
        sample_fab();
      #(fab_period_ns * 0.1);
      if (fab_clock_on) begin
        clk_fab = 1'b1;
        fab_edges++;
        fab_edge();
      end
      #(fab_period_ns * 0.5);
    end
  end

  // ====================================================================
  // tests

`include "acu_tests.sv"

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    debug = $test$plusargs("debug");
    if (!$value$plusargs("watch=%h", watch_address))
      watch_address = -1;
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    for (int b = 0; b < BANKS; b++)
      lsu_busy[b] = 100;
    watchdog_cycles = 20000;
    run_test();
    finish_bench();
  end

  initial begin : watchdog
    #1;
    wait (edge_count >= watchdog_cycles || finished);
    if (!finished) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

endmodule
