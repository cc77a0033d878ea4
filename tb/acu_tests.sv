// Test sequences of acu_tb, included in its module body

  // ====================================================================
  // stimulus helpers

  lane_t lanes[COPY_LANES];
  int    copies_made = 0;

  function automatic void lanes_clear();
    foreach (lanes[i])
      lanes[i] = '{valid: 1'b0, gaddr: '0, saddr: '0, size: 2'd0, srcsize: 5'd0};
  endfunction

  function automatic void lane_set(int i, bit [47:0] gaddr, bit [15:0] saddr, int size, int srcsize);
    lanes[i].valid = 1'b1;
    lanes[i].gaddr = gaddr;
    lanes[i].saddr = saddr;
    lanes[i].size = 2'(size);
    lanes[i].srcsize = 5'(srcsize);
  endfunction

  // every lane valid, global and shared addresses both contiguous
  function automatic void lanes_contiguous(bit [47:0] gbase, bit [15:0] sbase, int size);
    int z = chunk_bytes(2'(size));
    for (int i = 0; i < COPY_LANES; i++)
      lane_set(i, gbase + 48'(i * z), sbase + 16'(i * z), size, z);
  endfunction

  function automatic void push_copy(int warp, int gap = 0, int beat_gap = 0);
    for (int b = 0; b < 4; b++) begin
      cp_item_t item;
      item.op = 0;
      item.warp = warp;
      item.beat = b;
      item.wait_count = random_range(0, 3);
      item.gap = (b == 0) ? gap : beat_gap;
      for (int i = 0; i < 8; i++) begin
        lane_t l = lanes[8 * b + i];
        item.lane_valid[i] = l.valid;
        item.gaddr[48*i +: 48] = l.gaddr;
        item.saddr[16*i +: 16] = l.saddr;
        item.size[2*i +: 2] = l.size;
        item.srcsize[5*i +: 5] = l.srcsize;
      end
      cp_queue.push_back(item);
    end
    copies_made++;
  endfunction

  function automatic void push_op(int op, int warp, int count = 0, int gap = 0);
    cp_item_t item;
    item.op = op;
    item.warp = warp;
    item.beat = random_range(0, 3);
    item.wait_count = count;
    item.gap = gap;
    item.lane_valid = 8'(random_word());
    item.gaddr = '0;
    item.saddr = '0;
    item.size = '0;
    item.srcsize = '0;
    cp_queue.push_back(item);
    if (op == 2)
      wait_queued[warp] = 1'b1;
  endfunction

  function automatic void push_commit(int warp, int gap = 0);
    push_op(1, warp, 0, gap);
  endfunction

  function automatic void push_wait(int warp, int count, int gap = 0);
    push_op(2, warp, count, gap);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge clk_sm);
  endtask

  // Coalesced copies must go out in as few requests as LANES_PER_REQ
  // allows, or the beat count overstates the data moved.
  function automatic void check_request_count(string what, int requests, int fewest);
    if (requests > fewest)
      fail($sformatf("%s went out as %0d requests, %0d at most with %0d lanes a request", what, requests, fewest,
                     LANES_PER_REQ));
  endfunction

  task automatic wait_cp_empty(int limit = 3000);
    int start = edge_count;
    while (cp_queue.size() > 0) begin
      if (edge_count - start > limit) begin
        fail($sformatf("copy issue stalled for %0d cycles with %0d transfers queued", limit, cp_queue.size()));
        return;
      end
      @(posedge clk_sm);
    end
  endtask

  task automatic wait_release(int warp, int limit = 3000);
    int start = edge_count;
    while (wait_queued[warp]) begin
      if (edge_count - start > limit) begin
        fail($sformatf("warp %0d wait not released after %0d cycles", warp, limit));
        wait_queued[warp] = 1'b0;
        return;
      end
      @(posedge clk_sm);
    end
  endtask

  task automatic wait_lsu_idle(int limit = 3000);
    int start = edge_count;
    while (!lsu_idle()) begin
      if (edge_count - start > limit) begin
        fail($sformatf("LSU accesses still queued after %0d cycles", limit));
        return;
      end
      @(posedge clk_sm);
    end
  endtask

  // commit and wait 0 on every warp, then wait for all of them
  task automatic drain(int warps[$], int limit = 3000);
    wait_cp_empty(limit);
    foreach (warps[k])
      wait_release(warps[k], limit);
    foreach (warps[k]) begin
      push_commit(warps[k]);
      push_wait(warps[k], 0);
    end
    foreach (warps[k])
      wait_release(warps[k], limit);
    if (model.any_wait_pending())
      fail("a wait is still pending after the drain");
  endtask

  task automatic lsu_stop();
    for (int b = 0; b < BANKS; b++)
      lsu_mode[b] = LSU_OFF;
    wait_lsu_idle();
  endtask

  task automatic init_rows(int rows[$], bit [7:0] banks);
    foreach (rows[r])
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < BANKS; b++)
          if (banks[b])
            lsu_queue[b].push_back('{write: 1'b1, row: rows[r], half: h, data: random_data(), mask: 16'hffff});
    wait_lsu_idle();
  endtask

  task automatic readback(int rows[$], bit [7:0] banks);
    foreach (rows[r])
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < BANKS; b++)
          if (banks[b])
            lsu_queue[b].push_back('{write: 1'b0, row: rows[r], half: h, data: '0, mask: '0});
    wait_lsu_idle(2000);
    cycles(6);
  endtask

  function automatic void all_rows(ref int rows[$]);
    rows.delete();
    for (int r = 0; r < 256; r++)
      rows.push_back(r);
  endfunction

  // reads of every count after the snapshot has caught up
  task automatic check_counts();
    logic [31:0] value;
    cycles(SNAPSHOT_LAG + 20);
    for (int a = REG_STATUS; a <= REG_RELEASES; a += 4)
      ahb_read(a, value);
  endtask

  // a write to another slave on the bus, which adds wait states of its own
  function automatic void ahb_other_slave(int waits);
    int id = ahb_next_id++;
    ahb_other_waits[id] = waits;
    ahb_queue.push_back('{id: id, sel: 1'b0, write: 1'b1, address: 'h040, data: random_word(), size: 2, trans: 2,
                          check: 1'b0});
  endfunction

  task automatic start_bench();
    assert_sm_reset();
    assert_fab_reset();
    repeat (4) @(posedge clk_fab);
    #(period_ns * 0.3);
    fab_rst_n = 1'b1;
    @(posedge clk_sm);
    #(period_ns * 0.3);
    sm_rst_n = 1'b1;
    while (sm_in_reset() || fab_in_reset())
      @(posedge clk_sm);
    cycles(2);
  endtask

  task automatic pulse_sm_reset(int low_cycles);
    @(posedge clk_sm);
    #(period_ns * 0.3);
    assert_sm_reset();
    foreach (wait_queued[w])
      wait_queued[w] = 1'b0;
    repeat (low_cycles) @(posedge clk_sm);
    #(period_ns * 0.3);
    sm_rst_n = 1'b1;
  endtask

  // ====================================================================
  // copy generators

  bit    feeder_run = 1'b0;
  int    feeder_copies = 0;

  // Workload copy: 32 lanes of 16 bytes, four contiguous lines, landing on
  // banks 6 and 7 only (shared bits [7:6] = 3)
  function automatic void lanes_workload(int region, bit [47:0] gbase);
    for (int i = 0; i < COPY_LANES; i++)
      lane_set(i, gbase + 48'(16 * i), 16'(region * 2048 + (i / 4) * 256 + 'hc0 + (i % 4) * 16), 2, 16);
  endfunction

  task automatic workload_feeder(int warps[$]);
    int in_group[WARPS];
    int groups[WARPS];
    int region = 0;
    int k = 0;
    bit [47:0] gbase = 48'h0123_4560_0000;
    while (feeder_run) begin
      int w = warps[k];
      k = (k + 1) % warps.size();
      while (cp_queue.size() > 12)
        @(posedge clk_sm);
      lanes_clear();
      lanes_workload(region, gbase);
      region = (region + 1) % 32;
      gbase += 512;
      push_copy(w);
      feeder_copies++;
      in_group[w]++;
      if (in_group[w] == 2) begin
        push_commit(w);
        in_group[w] = 0;
        groups[w]++;
        if (groups[w] % 2 == 0 && !wait_queued[w])
          push_wait(w, 1);
      end
    end
  endtask

  int random_rows[$];

  function automatic bit [15:0] random_shared();
    int row = random_rows[random_range(0, random_rows.size() - 1)];
    return 16'((row << 8) | random_range(0, 255));
  endfunction

  // a copy of random shape whose lines are its own unless it takes the hot region
  function automatic void lanes_random(int index);
    int size = random_range(0, 3);
    int z = chunk_bytes(2'(size));
    int mask_kind = random_range(0, 99);
    int src_kind = random_range(0, 99);
    int addr_kind = random_range(0, 99);
    int shared_kind = random_range(0, 99);
    bit [47:0] region = {16'(random_word()), 16'(index), 16'h0000};
    bit [47:0] offset = 48'(random_range(0, 4095) & ~(z - 1));
    bit [15:0] sbase;
    int row;

    if (addr_kind >= 95)
      region = 48'h7777_0000_0000;

    row = random_rows[random_range(0, random_rows.size() - 1)];
    if (row > 253 || (row > 13 && row < 240))
      row = (row >= 240) ? 253 : 13;
    sbase = 16'((row << 8) | (random_range(0, 255) & ~(z - 1)));

    lanes_clear();
    for (int i = 0; i < COPY_LANES; i++) begin
      bit [47:0] g;
      bit [15:0] s;
      int n;
      if (addr_kind < 45)
        g = region + offset + 48'(i * z);
      else if (addr_kind < 80)
        g = region + 48'(random_range(0, 8191));
      else
        g = region + 48'(offset & ~48'h7f) + 48'(random_range(0, 127));
      if (shared_kind < 60)
        s = sbase + 16'(i * z);
      else
        s = random_shared();
      if (src_kind < 60)
        n = random_range(z, 16);
      else if (src_kind < 90)
        n = random_range(0, z);
      else
        n = 0;
      lane_set(i, g | 48'(random_range(0, 3)), s | 16'(random_range(0, 3)), size, n);
      if (mask_kind < 20)
        lanes[i].valid = chance(50);
      else if (mask_kind < 25)
        lanes[i].valid = 1'b0;
      else if (mask_kind < 30)
        lanes[i].valid = i == 13;
    end
  endfunction

  task automatic random_feeder(int warps[$], int gap_percent);
    while (feeder_run) begin
      int w = warps[random_range(0, warps.size() - 1)];
      int pick = random_range(0, 99);
      int gap = chance(gap_percent) ? random_range(1, 6) : 0;
      while (cp_queue.size() > 8)
        @(posedge clk_sm);
      if (pick < 55) begin
        lanes_random(copies_made);
        push_copy(w, gap, chance(20) ? random_range(0, 2) : 0);
      end else if (pick < 75) begin
        push_commit(w, gap);
      end else if (pick < 95) begin
        if (!wait_queued[w])
          push_wait(w, random_range(0, 3), gap);
      end else begin
        push_op(3, w, 0, gap);
      end
      if (cp_queue.size() > 4)
        @(posedge clk_sm);
    end
  endtask

  // ====================================================================
  // workload: LSU reads on banks 0 to 5 every cycle while 16-byte copies
  // land on banks 6 and 7

  task automatic test_workload();
    int warps[$];
    int rows[$];
    int beats_start;
    watchdog_cycles = 6000;
    start_bench();
    l1_latency_min = 24;
    l1_latency_max = 24;
    l1_in_order = 1'b1;

    for (int r = 0; r < 16; r++)
      lsu_rows.push_back(r * 16 + 5);
    init_rows(lsu_rows, 8'h3f);
    for (int b = 0; b < 6; b++) begin
      lsu_mode[b] = LSU_READS;
      lsu_busy[b] = 100;
    end

    for (int w = 0; w < WARPS; w += 3)
      warps.push_back(w);
    feeder_run = 1'b1;
    fork
      workload_feeder(warps);
    join_none

    cycles(300);
    beats_start = l1_beats_accepted;
    $display("FIGURE window_start_ns %0d", int'($realtime));
    cycles(1000);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    $display("FIGURE copy_beats_per_kcycle %0d", l1_beats_accepted - beats_start);
    $display("workload: %0d copies, %0d LSU reads, %0d requests", feeder_copies, lsu_reads_accepted, l1_requests_accepted);
    feeder_run = 1'b0;

    lsu_stop();
    drain(warps);
    check_request_count("workload copies", l1_requests_accepted, feeder_copies * 4 * ((8 + LANES_PER_REQ - 1) / LANES_PER_REQ));
    all_rows(rows);
    readback(rows, 8'hc0);
    check_counts();
  endtask

  // ====================================================================
  // random traffic on every port

  task automatic test_random();
    int warps[$];
    int rows[$];
    logic [31:0] value;
    watchdog_cycles = 9000;
    start_bench();

    for (int r = 0; r < 16; r++) begin
      random_rows.push_back(r);
      random_rows.push_back(240 + r);
    end
    lsu_rows = random_rows;
    init_rows(lsu_rows, 8'hff);

    while (warps.size() < 10) begin
      int w = random_range(0, WARPS - 1);
      bit known = 1'b0;
      foreach (warps[k])
        if (warps[k] == w)
          known = 1'b1;
      if (!known)
        warps.push_back(w);
    end
    l1_latency_min = 1;
    l1_latency_max = 60;
    l1_in_order = 1'b0;
    l1_junk_percent = 3;
    l1_req_ready_percent = 75;
    cp_junk = 1'b1;
    lsu_probe = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      lsu_mode[b] = LSU_RANDOM;
      lsu_busy[b] = random_range(5, 60);
    end
    ahb_write(REG_REQ_LIMIT, chance(30) ? random_range(2, 8) : random_range(9, 300));

    feeder_run = 1'b1;
    fork
      random_feeder(warps, 20);
    join_none
    for (int k = 0; k < 16; k++) begin
      cycles(random_range(60, 160));
      if (k == 8)
        ahb_write(REG_REQ_LIMIT, chance(50) ? random_range(0, 6) : random_range(100, 511));
      else
        ahb_read(REG_STATUS + 4 * random_range(0, 5), value);
    end
    feeder_run = 1'b0;
    l1_junk_percent = 0;

    drain(warps, 4000);
    lsu_stop();
    all_rows(rows);
    readback(rows, 8'hff);
    check_counts();
  endtask

  // ====================================================================
  // clk_sm reset alone in mid-traffic

  task automatic test_reset_sm();
    int warps[$] = '{2, 17, 33, 46};
    int rows[$];
    int stale_tag = -1;
    beat_t stale;
    logic [31:0] value;
    int cp_before;
    int reads_before;
    int beats_before;
    watchdog_cycles = 6000;
    start_bench();

    for (int r = 0; r < 16; r++)
      random_rows.push_back(r * 8);
    lsu_rows = random_rows;
    init_rows(lsu_rows, 8'hff);
    ahb_write(REG_REQ_LIMIT, 6);
    l1_latency_min = 30;
    l1_latency_max = 50;
    l1_in_order = 1'b0;
    l1_req_ready_percent = 90;
    lsu_probe = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      lsu_mode[b] = LSU_RANDOM;
      lsu_busy[b] = 30;
    end

    feeder_run = 1'b1;
    fork
      random_feeder(warps, 10);
    join_none
    cycles(250);
    ahb_write(REG_CTRL, 32'h1);
    cycles(60);
    while (model.outstanding.size() == 0 || !model.any_wait_pending())
      @(posedge clk_sm);

    // a request in flight whose beat will come back after the reset
    foreach (model.outstanding[t]) begin
      request_t r = model.outstanding[t];
      if (stale_tag < 0) begin
        stale_tag = t;
        stale.tag = t;
        stale.half = r.sector[0] ? 1'b0 : 1'b1;
        stale.line = r.line;
        stale.junk = 1'b1;
        stale.due = 0;
      end
    end
    feeder_run = 1'b0;
    $display("reset_sm: reset at cycle %0d with %0d requests in flight, stale tag %0d", edge_count + 1,
             model.outstanding.size(), stale_tag);

    fork
      pulse_sm_reset(24);
      begin
        cycles(4);
        ahb_read(REG_COPIES, value);
        ahb_read(REG_STATUS, value);
        if (value[16] !== 1'b1)
          fail("STATUS bit 16 not set during the clk_sm reset");
      end
    join

    // first cycle after the reset: a wait, an LSU read and the stale beat
    while (sm_rise_edges < 3)
      @(posedge clk_sm);
    cp_before = cp_accepted;
    reads_before = lsu_accepted[0];
    beats_before = l1_beats_accepted;
    cp_queue.delete();
    push_wait(9, 0);
    lsu_queue[0].push_front('{write: 1'b0, row: lsu_rows[0], half: 0, data: '0, mask: '0});
    l1_current = stale;
    l1_presenting = 1'b1;
    @(posedge clk_sm);
    if (cp_accepted != cp_before + 1 || lsu_accepted[0] != reads_before + 1 || l1_beats_accepted != beats_before + 1)
      fail($sformatf("transfers offered in the first cycle after the reset not taken: cp %0d lsu %0d beat %0d",
                     cp_accepted - cp_before, lsu_accepted[0] - reads_before, l1_beats_accepted - beats_before));
    wait_release(9, 10);

    // the counts stop once COUNT_EN = 0 is reloaded
    feeder_run = 1'b1;
    fork
      random_feeder(warps, 10);
    join_none
    cycles(400);
    ahb_read(REG_COPIES, value);
    ahb_write(REG_CTRL, 32'h3);
    cycles(300);
    feeder_run = 1'b0;

    // warps that had groups in flight at the reset still release
    drain(warps);
    lsu_stop();
    all_rows(rows);
    readback(rows, 8'hff);
    check_counts();
  endtask

  // ====================================================================
  // clk_fab reset alone in mid-traffic and mid-transfer

  task automatic test_reset_fab();
    int warps[$] = '{1, 12, 25, 40};
    int rows[$];
    logic [31:0] value;
    int write_id;
    int read_id;
    watchdog_cycles = 6000;
    start_bench();

    for (int r = 0; r < 16; r++)
      random_rows.push_back(255 - r * 8);
    lsu_rows = random_rows;
    init_rows(lsu_rows, 8'hff);
    ahb_write(REG_REQ_LIMIT, 5);
    l1_latency_min = 10;
    l1_latency_max = 40;
    l1_in_order = 1'b0;
    lsu_probe = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      lsu_mode[b] = LSU_RANDOM;
      lsu_busy[b] = 25;
    end
    feeder_run = 1'b1;
    fork
      random_feeder(warps, 10);
    join_none
    cycles(200);

    // reset during the data phase of a read, with a write waiting behind it
    ahb_queue.push_back('{id: 9000, sel: 1'b1, write: 1'b0, address: REG_COPIES, data: '0, size: 2, trans: 2, check: 1'b0});
    ahb_queue.push_back('{id: 9001, sel: 1'b1, write: 1'b1, address: REG_REQ_LIMIT, data: 32'd7, size: 2, trans: 2,
                          check: 1'b1});
    while (!(ahb_data_valid && ahb_data.id == 9000 && ahb_phase_ours))
      @(posedge clk_fab);
    #(fab_period_ns * 0.3);
    assert_fab_reset();
    repeat (6) @(posedge clk_fab);
    #(fab_period_ns * 0.3);
    fab_rst_n = 1'b1;
    while (!ahb_results.exists(9001))
      @(posedge clk_fab);
    if (ahb_accepted_rise[9001] != 3)
      fail($sformatf("AHB address phase after the clk_fab reset taken %0d edges after the reset rose, not 4",
                     ahb_accepted_rise[9001] + 1));
    ahb_results.delete(9000);
    ahb_results.delete(9001);
    ahb_read(REG_REQ_LIMIT, value);
    ahb_read(REG_CTRL, value);
    cycles(100);

    // an address phase presented while the clk_fab domain is in reset
    @(posedge clk_fab);
    #(fab_period_ns * 0.3);
    assert_fab_reset();
    @(posedge clk_fab);
    write_id = ahb_next_id;
    ahb_queue.push_back('{id: ahb_next_id++, sel: 1'b1, write: 1'b1, address: REG_REQ_LIMIT, data: 32'd9, size: 2,
                          trans: 2, check: 1'b1});
    ahb_queue.push_back('{id: ahb_next_id++, sel: 1'b1, write: 1'b0, address: REG_REQ_LIMIT, data: '0, size: 2,
                          trans: 2, check: 1'b1});
    repeat (5) @(posedge clk_fab);
    if (!(ahb_data_valid && ahb_data.id == write_id && ahb_data_recorded))
      fail("AHB address phase presented during the clk_fab reset was not taken");
    #(fab_period_ns * 0.3);
    fab_rst_n = 1'b1;
    while (!ahb_results.exists(write_id + 1))
      @(posedge clk_fab);
    if (ahb_accepted_rise[write_id + 1] != 3)
      fail("AHB address phase after the recorded one not taken in the first cycle after the clk_fab reset");
    ahb_results.delete(write_id);
    ahb_results.delete(write_id + 1);
    ahb_read(REG_COPIES, value);

    // a read presented during the clk_fab reset returns the reset value,
    // and STATUS read right behind it has bit 16 clear
    cycles(100);
    @(posedge clk_fab);
    #(fab_period_ns * 0.3);
    assert_fab_reset();
    @(posedge clk_fab);
    read_id = ahb_next_id;
    ahb_queue.push_back('{id: ahb_next_id++, sel: 1'b1, write: 1'b0, address: REG_REQ_LIMIT, data: '0, size: 2,
                          trans: 2, check: 1'b1});
    ahb_queue.push_back('{id: ahb_next_id++, sel: 1'b1, write: 1'b0, address: REG_STATUS, data: '0, size: 2,
                          trans: 2, check: 1'b1});
    repeat (5) @(posedge clk_fab);
    if (!(ahb_data_valid && ahb_data.id == read_id && ahb_data_recorded))
      fail("AHB read presented during the clk_fab reset was not taken");
    #(fab_period_ns * 0.3);
    fab_rst_n = 1'b1;
    while (!ahb_results.exists(read_id + 1))
      @(posedge clk_fab);
    if (ahb_accepted_rise[read_id + 1] != 3)
      fail("STATUS read not taken in the first cycle after the clk_fab reset");
    ahb_results.delete(read_id);
    ahb_results.delete(read_id + 1);

    cycles(300);
    feeder_run = 1'b0;
    drain(warps);
    lsu_stop();
    all_rows(rows);
    readback(rows, 8'hff);

    // A clk_fab reset inside a clk_sm reset clears the snapshot, and the
    // clk_sm domain cannot refill it before it leaves reset, so every count
    // reads 0 until then.
    @(posedge clk_sm);
    #(period_ns * 0.3);
    assert_sm_reset();
    cycles(4);
    @(posedge clk_fab);
    #(fab_period_ns * 0.3);
    assert_fab_reset();
    repeat (4) @(posedge clk_fab);
    #(fab_period_ns * 0.3);
    fab_rst_n = 1'b1;
    while (fab_in_reset())
      @(posedge clk_fab);
    for (int a = REG_COPIES; a <= REG_RELEASES; a += 4) begin
      ahb_read(a, value);
      if (value !== 32'd0)
        fail($sformatf("count at 0x%03h read %h after a clk_fab reset, with the clk_sm domain still in reset", a,
                       value));
    end
    ahb_read(REG_STATUS, value);
    if (value !== 32'h0001_0000)
      fail($sformatf("STATUS read %h after a clk_fab reset, with the clk_sm domain still in reset", value));
    @(posedge clk_sm);
    #(period_ns * 0.3);
    sm_rst_n = 1'b1;
    while (sm_in_reset())
      @(posedge clk_sm);
    check_counts();
  endtask

  // ====================================================================
  // scan shift with every flop toggling on half its edges

  bit shift_run = 1'b0;

  task automatic test_clock(int group, real offset);
    int k = 0;
    #(offset);
    while (shift_run) begin
      case (group)
        0: tclk0 = 1'b1;
        1: tclk1 = 1'b1;
        default: tclk2 = 1'b1;
      endcase
      #5.0;
      case (group)
        0: tclk0 = 1'b0;
        1: tclk1 = 1'b0;
        default: tclk2 = 1'b0;
      endcase
      k++;
      scan_in[16*group +: 16] = {16{k[1]}};
      #5.0;
    end
  endtask

  task automatic stop_functional_clocks();
    @(posedge clk_sm);
    #(period_ns * 0.7);
    sm_clock_on = 1'b0;
    fab_clock_on = 1'b0;
    sm_reset_acted = 1'b0;
    fab_reset_acted = 1'b0;
    #20.0;
  endtask

  task automatic resets_after_test_mode();
    assert_sm_reset();
    assert_fab_reset();
    sm_clock_on = 1'b1;
    fab_clock_on = 1'b1;
    repeat (4) @(posedge clk_fab);
    #(period_ns * 0.3);
    fab_rst_n = 1'b1;
    @(posedge clk_sm);
    #(period_ns * 0.3);
    sm_rst_n = 1'b1;
    while (sm_in_reset() || fab_in_reset())
      @(posedge clk_sm);
    cycles(2);
  endtask

  // In test mode the reset inputs act directly: with the unit idle, the
  // ready outputs are low exactly while their reset input is low.
  function automatic void check_test_mode_ports(string when);
    bit sm_low = sm_rst_n !== 1'b1;
    bit fab_low = fab_rst_n !== 1'b1;
    if (l1_req_valid !== 1'b0 || lsu_rvalid !== 8'h00 || rel_valid !== 48'h0)
      fail($sformatf("valid output high in test mode, %s", when));
    if (cp_ready !== !sm_low || lsu_ready !== {8{!sm_low}} || l1_ret_ready !== !sm_low)
      fail($sformatf("test mode, %s: cp_ready %b lsu_ready %b l1_ret_ready %b with sm_rst_n %b", when, cp_ready,
                     lsu_ready, l1_ret_ready, sm_rst_n));
    if (ahb_hreadyout !== !fab_low)
      fail($sformatf("test mode, %s: ahb_hreadyout %b with fab_rst_n %b", when, ahb_hreadyout, fab_rst_n));
  endfunction

  task automatic test_mode_resets();
    stop_functional_clocks();
    test_mode = 1'b1;
    #10.0;
    check_test_mode_ports("clocks stopped");
    sm_rst_n = 1'b0;
    #5.0;
    check_test_mode_ports("clocks stopped, sm_rst_n low");
    sm_rst_n = 1'b1;
    #5.0;
    check_test_mode_ports("clocks stopped, sm_rst_n high again");
    fab_rst_n = 1'b0;
    #5.0;
    check_test_mode_ports("clocks stopped, fab_rst_n low");
    fab_rst_n = 1'b1;
    #5.0;
    check_test_mode_ports("clocks stopped, fab_rst_n high again");

    // functional clocks running with both reset inputs high
    sm_clock_on = 1'b1;
    fab_clock_on = 1'b1;
    for (int k = 0; k < 12; k++) begin
      @(posedge clk_sm);
      #(period_ns * 0.3);
      check_test_mode_ports("functional clocks running");
    end
    stop_functional_clocks();
    check_test_mode_ports("clocks stopped after running");
    test_mode = 1'b0;
    #10.0;
    resets_after_test_mode();
  endtask

  task automatic test_shift_power();
    int rows[$];
    real start_ns;
    watchdog_cycles = 4000;
    start_bench();
    for (int r = 0; r < 8; r++)
      rows.push_back(r * 32 + 7);
    init_rows(rows, 8'hff);
    readback(rows, 8'hff);

    // stop the functional clocks low, then enter shift
    stop_functional_clocks();
    test_mode = 1'b1;
    #10.0;
    scan_en = 1'b1;
    scan_in = '0;
    #10.0;
    start_ns = $realtime;
    $display("FIGURE shift_start_ns %0d", int'(start_ns) + 100);
    shift_run = 1'b1;
    fork
      test_clock(0, 0.0);
      test_clock(1, 3.333);
      test_clock(2, 6.667);
    join_none
    #10000.0;
    shift_run = 1'b0;
    $display("FIGURE shift_end_ns %0d", int'($realtime));
    #20.0;

    // leave test mode with every clock stopped, then reset both domains
    scan_en = 1'b0;
    #10.0;
    test_mode = 1'b0;
    #10.0;
    resets_after_test_mode();

    // the banks kept their contents
    readback(rows, 8'hff);
    lanes_clear();
    lanes_contiguous(48'h0000_5000_0000, 16'h4000, 2);
    push_copy(5);
    push_commit(5);
    push_wait(5, 0);
    wait_release(5);
    rows.delete();
    rows.push_back(8'h40);
    rows.push_back(8'h41);
    readback(rows, 8'hff);

    test_mode_resets();
    readback(rows, 8'hff);
  endtask

  // ====================================================================
  // leaving test mode after a shift and a capture with random inputs: the
  // banks keep every row written before it

  bit tester_run = 1'b0;

  // Random values on every input but the clocks, test_mode and scan_en,
  // changed 0.05 cycle after the agents have driven theirs so that these
  // win. The reset inputs are high seven times in eight, as in a tester's
  // shift; with them low half the time most registers would sit in reset.
  task automatic tester_inputs();
    while (tester_run) begin
      @(negedge clk_sm);
      #(period_ns * 0.05);
      if (!tester_run)
        break;
      sm_rst_n = random_range(0, 7) != 0;
      fab_rst_n = random_range(0, 7) != 0;
      scan_in = {16'(random_word()), random_word()};

      cp_valid = 1'(random_word());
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

      lsu_valid = 8'(random_word());
      lsu_write = 8'(random_word());
      lsu_row = {random_word(), random_word()};
      lsu_half = 8'(random_word());
      for (int i = 0; i < 32; i++)
        lsu_wdata[32*i +: 32] = random_word();
      for (int i = 0; i < 4; i++)
        lsu_wmask[32*i +: 32] = random_word();

      l1_req_ready = 1'(random_word());
      l1_ret_valid = 1'(random_word());
      l1_ret_tag = TAG_W'(random_word());
      l1_ret_half = 1'(random_word());
      for (int i = 0; i < 16; i++)
        l1_ret_data[32*i +: 32] = random_word();

      ahb_hsel = 1'(random_word());
      ahb_haddr = 12'(random_word());
      ahb_htrans = 2'(random_word());
      ahb_hwrite = 1'(random_word());
      ahb_hsize = 3'(random_word());
      ahb_hwdata = random_word();
      ahb_phase_ours = 1'b0;
      ahb_phase_other_busy = 1'(random_word());
    end
  endtask

  // Shift and a capture on tclk0, with clk_sm and clk_fab running and random
  // values on the inputs. The RTL has no scan chains, so its registers take
  // random state from the functional clocks. Every clock is stopped low after.
  task automatic tester_shift_capture(real shift_ns);
    stop_functional_clocks();
    test_mode = 1'b1;
    #10.0;
    scan_en = 1'b1;
    #10.0;
    sm_clock_on = 1'b1;
    fab_clock_on = 1'b1;
    tester_run = 1'b1;
    fork
      tester_inputs();
    join_none
    @(negedge clk_sm);
    #(period_ns * 0.25);
    shift_run = 1'b1;
    fork
      test_clock(0, 0.0);
      test_clock(1, 3.333);
      test_clock(2, 6.667);
    join_none
    #(shift_ns);
    shift_run = 1'b0;
    #20.0;
    @(negedge clk_sm);
    #(period_ns * 0.25);
    scan_en = 1'b0;
    #10.0;
    tclk0 = 1'b1;
    #5.0;
    tclk0 = 1'b0;
    #20.0;
    tester_run = 1'b0;
    stop_functional_clocks();
  endtask

  task automatic test_mode_exit();
    int rows[$];
    watchdog_cycles = 4000;
    start_bench();
    all_rows(rows);
    init_rows(rows, 8'hff);
    cycles(20);

    // reset both domains, then leave test mode
    tester_shift_capture(400.0);
    assert_sm_reset();
    assert_fab_reset();
    #10.0;
    test_mode = 1'b0;
    #10.0;
    resets_after_test_mode();

    readback(rows, 8'hff);
  endtask

  // Test mode left with both reset inputs high and the inputs idle. The
  // clocks run for a few cycles before the resets are asserted, and the
  // banks still hold every row written before test mode. A row that one
  // exit changes stays changed, so one readback at the end covers them all.
  task automatic test_mode_exit_late_reset();
    int rows[$];
    int delays[$] = '{2, 3, 5, 9, 17, 26, 33, 40};
    watchdog_cycles = edge_count + 4000;
    foreach (delays[k]) begin
      tester_shift_capture(100.0);
      sm_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      cp_valid = 1'b0;
      lsu_valid = '0;
      l1_ret_valid = 1'b0;
      l1_req_ready = 1'b0;
      ahb_hsel = 1'b0;
      #10.0;
      test_mode = 1'b0;
      #10.0;
      l1_req_ready_percent = 0;
      sm_clock_on = 1'b1;
      fab_clock_on = 1'b1;
      repeat (delays[k]) @(posedge clk_sm);
      #(period_ns * 0.3);
      resets_after_test_mode();
      l1_req_ready_percent = 100;
    end
    all_rows(rows);
    readback(rows, 8'hff);
  endtask

  // ====================================================================
  // commits, groups and waits (DR-1, DR-3, groups in order, empty groups)

  task automatic test_dr_groups();
    int rows[$];
    bit [40:0] slow_line;
    watchdog_cycles = 5000;
    start_bench();
    l1_latency_min = 12;
    l1_latency_max = 12;
    l1_in_order = 1'b0;
    lsu_probe = 1'b1;

    // empty groups and waits with nothing outstanding release within 4 cycles
    push_wait(20, 0);
    wait_release(20, 20);
    push_commit(20);
    push_op(3, 20);
    push_commit(20);
    push_wait(20, 0);
    wait_release(20, 20);
    lanes_clear();
    push_copy(21);
    push_commit(21);
    push_wait(21, 0);
    wait_release(21, 20);
    push_wait(21, 3);
    wait_release(21, 20);

    // groups of copies with no valid lane complete and never block cp_ready
    for (int g = 0; g < 6; g++) begin
      lanes_clear();
      push_copy(22);
      push_commit(22);
      if (g == 3) begin
        push_wait(22, 0);
        wait_release(22, 40);
      end
    end
    push_wait(22, 0);
    wait_release(22, 40);

    // groups complete in order: wait 1 after a slow group 0 and a fast group 1
    slow_line = 41'h00_0a00_0000 >> 7;
    l1_hold[slow_line] = edge_count + 150;
    lanes_clear();
    lanes_contiguous(48'h0000_0a00_0000, 16'h1000, 0);
    push_copy(5);
    push_commit(5);
    lanes_clear();
    lanes_contiguous(48'h0000_0b00_0000, 16'h1400, 2);
    push_copy(5);
    push_commit(5);
    push_wait(5, 1);
    wait_release(5, 400);
    if (last_release[5] < l1_hold[slow_line])
      fail($sformatf("warp 5 released at %0d before its slow group returned (held to %0d)", last_release[5],
                     l1_hold[slow_line]));
    push_wait(5, 0);
    wait_release(5, 100);

    // a commit that would open a fifth group is held until group 0 completes
    slow_line = 41'h00_0c00_0000 >> 7;
    l1_hold[slow_line] = NEVER;
    lanes_clear();
    lanes_contiguous(48'h0000_0c00_0000, 16'h2000, 1);
    push_copy(7);
    push_commit(7);
    push_commit(7);
    push_commit(7);
    push_commit(7);
    lanes_clear();
    lanes_contiguous(48'h0000_0d00_0000, 16'h2400, 2);
    push_copy(8);
    push_commit(8);
    push_wait(8, 0);
    // the fourth commit is taken and held, so six transfers stay queued
    while (cp_queue.size() > 6)
      @(posedge clk_sm);
    cycles(60);
    if (cp_queue.size() != 6)
      fail($sformatf("transfers behind a held commit were taken (%0d left of 6)", cp_queue.size()));
    l1_hold[slow_line] = 0;
    wait_cp_empty(300);
    wait_release(8, 300);

    // the held commit took effect: the next fifth-group commit comes one commit later
    slow_line = 41'h00_0e00_0000 >> 7;
    l1_hold[slow_line] = NEVER;
    lanes_clear();
    lanes_contiguous(48'h0000_0e00_0000, 16'h2800, 2);
    push_copy(7);
    push_commit(7);
    push_commit(7);
    push_commit(7);
    push_commit(7);
    push_wait(8, 0);
    cycles(80);
    if (cp_queue.size() != 1)
      fail($sformatf("second fifth-group commit of warp 7 not held as expected (%0d transfers left)", cp_queue.size()));
    l1_hold[slow_line] = 0;
    wait_cp_empty(300);
    wait_release(8, 300);
    push_wait(7, 0);
    wait_release(7, 300);

    // DR-1: copy, commit, wait back to back while the other buffer is busy
    // and the L1 takes no request for 20 cycles
    lanes_clear();
    lanes_contiguous(48'h0000_1000_0000, 16'h3000, 2);
    push_copy(3);
    lanes_clear();
    lanes_contiguous(48'h0000_1100_0000, 16'h3200, 2);
    push_copy(9);
    push_commit(9);
    push_wait(9, 0);
    while (cp_accepted == 0 || cp_queue.size() > 10)
      @(posedge clk_sm);
    l1_req_low_until = edge_count + 21;
    wait_cp_empty(100);
    wait_release(9, 300);
    push_commit(3);
    push_wait(3, 0);
    wait_release(3, 300);

    // a second wait replaces the first, and one release is given
    slow_line = 41'h00_1200_0000 >> 7;
    l1_hold[slow_line] = edge_count + 120;
    lanes_clear();
    lanes_contiguous(48'h0000_1200_0000, 16'h3400, 2);
    push_copy(11);
    push_commit(11);
    push_wait(11, 0);
    wait_cp_empty();
    cycles(3);
    push_wait(11, 3);
    wait_release(11, 20);
    cycles(200);
    push_wait(11, 0);
    wait_release(11, 100);

    // waits with counts 2 and 3 over groups of different speed
    for (int g = 0; g < 4; g++) begin
      slow_line = (48'h0000_1300_0000 + 48'(g) * 48'h1000) >> 7;
      l1_hold[slow_line] = edge_count + 200 - 40 * g;
      lanes_clear();
      lanes_contiguous(48'h0000_1300_0000 + 48'(g) * 48'h1000, 16'(16'h3800 + g * 16'h200), 2);
      push_copy(12);
      push_commit(12);
    end
    push_wait(12, 3);
    wait_release(12, 400);
    push_wait(12, 2);
    wait_release(12, 400);
    push_wait(12, 0);
    wait_release(12, 400);

    lsu_probe = 1'b0;
    for (int r = 16; r < 64; r++)
      rows.push_back(r);
    readback(rows, 8'hff);
    check_counts();
  endtask

  // ====================================================================
  // DR-2: eight warps released together when the LSU stops

  task automatic test_dr_drain();
    int rows[$];
    int stop;
    int beats_before;
    bit [40:0] lines[8];
    watchdog_cycles = 3000;
    start_bench();
    l1_latency_min = 4;
    l1_latency_max = 4;
    l1_in_order = 1'b1;
    for (int r = 0; r < 8; r++)
      lsu_rows.push_back(100 + r);
    lsu_probe = 1'b1;

    for (int round = 0; round < 2; round++) begin
      // one 16-byte lane each, one row write in bank k; the L1 keeps the
      // beats until all eight are asked for, then returns them back to back
      beats_before = l1_beats_accepted;
      for (int k = 0; k < 8; k++) begin
        bit [47:0] g = 48'h0000_2000_0000 + 48'(round * 8 + k) * 48'h80;
        lines[k] = g[47:7];
        l1_hold[lines[k]] = NEVER;
        lanes_clear();
        lane_set(0, g, 16'((40 + round) << 8 | k << 5 | 16 * (k % 2)), 2, 16);
        push_copy(40 + k);
        push_commit(40 + k);
        push_wait(40 + k, 0);
      end
      wait_cp_empty();
      while (model.inflight() < 8)
        @(posedge clk_sm);
      for (int b = 0; b < BANKS; b++) begin
        lsu_mode[b] = LSU_READS;
        lsu_busy[b] = 100;
      end
      cycles(2);
      for (int k = 0; k < 8; k++)
        l1_hold[lines[k]] = 0;
      while (l1_beats_accepted < beats_before + 8)
        @(posedge clk_sm);
      cycles(12);
      for (int b = 0; b < BANKS; b++)
        lsu_mode[b] = LSU_OFF;
      stop = edge_count;
      for (int k = 0; k < 8; k++)
        if (!wait_queued[40 + k])
          fail($sformatf("warp %0d released at %0d while the LSU held every bank cycle", 40 + k, last_release[40 + k]));
      for (int k = 0; k < 8; k++)
        wait_release(40 + k, 100);
      for (int k = 0; k < 8; k++)
        if (last_release[40 + k] > stop + 12)
          fail($sformatf("warp %0d released at %0d, more than 12 cycles after the LSU stopped at %0d",
                         40 + k, last_release[40 + k], stop));
      $display("dr_drain: LSU stopped at %0d, releases at %0d to %0d", stop, last_release[40], last_release[47]);
      cycles(10);
    end

    // one beat writes rows in banks 0 and 1 while the LSU holds bank 1
    begin
      bit [47:0] g = 48'h0000_2100_0000;
      lanes_clear();
      lane_set(0, g, 16'(50 << 8 | 0 << 5), 2, 16);
      lane_set(1, g + 48'd16, 16'(50 << 8 | 1 << 5), 2, 16);
      l1_hold[g[47:7]] = NEVER;
      beats_before = l1_beats_accepted;
      push_copy(30);
      push_commit(30);
      push_wait(30, 0);
      wait_cp_empty();
      while (model.inflight() < 1)
        @(posedge clk_sm);
      lsu_rows.delete();
      lsu_rows.push_back(101);
      lsu_mode[1] = LSU_READS;
      cycles(2);
      l1_hold[g[47:7]] = 0;
      while (l1_beats_accepted == beats_before)
        @(posedge clk_sm);
      cycles(26);
      lsu_mode[1] = LSU_OFF;
      stop = edge_count;
      if (!wait_queued[30])
        fail($sformatf("warp 30 released at %0d while its bank 1 row write waited behind the LSU", last_release[30]));
      wait_release(30, 100);
      if (last_release[30] > stop + 12)
        fail($sformatf("warp 30 released at %0d, more than 12 cycles after the LSU left bank 1 at %0d",
                       last_release[30], stop));
    end

    rows.push_back(40);
    rows.push_back(41);
    rows.push_back(50);
    readback(rows, 8'hff);
    check_counts();
  endtask

  // ====================================================================
  // DR-5: partial copy writes against an LSU writing bank 3 all the time,
  // then 8-byte coalesced copies at the full beat rate, and the cycles that
  // each bank reserves for a copy write that the LSU keeps out


  bit lsu_hammer = 1'b0;

  // LSU writes on one bank as often as lsu_ready allows. With other rows
  // given, every other write goes to one of them with the full mask. A half
  // of 0 or 1 keeps every write to that half.
  task automatic hammer(int bank, int rows[$], bit [15:0] mask, int other[$], int half = -1);
    int k = 0;
    while (lsu_hammer) begin
      if (lsu_queue[bank].size() == 0) begin
        lsu_item_t item;
        item.write = 1'b1;
        item.data = random_data();
        item.half = (half < 0) ? random_range(0, 1) : half;
        item.mask = mask;
        item.row = rows[random_range(0, rows.size() - 1)];
        if (other.size() > 0 && k % 2 == 1) begin
          item.row = other[random_range(0, other.size() - 1)];
          item.mask = 16'hffff;
        end else if (mask == 16'h0f0f && chance(20)) begin
          item.mask = 16'hffff;
        end
        lsu_queue[bank].push_back(item);
        k++;
      end
      @(posedge clk_sm);
    end
  endtask

  // copy, commits and a wait, checked against one copy write every 40 cycles
  task automatic progress_copy(int warp, int commits, int count, int writes);
    int start = l1_beats_accepted;
    int last_beat;
    push_copy(warp);
    for (int c = 0; c < commits; c++)
      push_commit(warp);
    push_wait(warp, count);
    wait_cp_empty();
    while (l1_beats_accepted == start || model.inflight() > 0)
      @(posedge clk_sm);
    last_beat = edge_count;
    wait_release(warp, 12 + 40 * writes + 20);
    if (last_release[warp] > last_beat + 12 + 40 * writes)
      fail($sformatf("warp %0d released at %0d, later than one copy write every 40 cycles allows (%0d)", warp,
                     last_release[warp], last_beat + 12 + 40 * writes));
    $display("dr_progress: warp %0d released %0d cycles after its last beat (%0d row writes)", warp,
             last_release[warp] - last_beat, writes);
  endtask

  // Counts the cycles that the bank reserves, from the cycle that takes beat
  // 0 of the warp's copy to its release: lsu_ready low outside reset and
  // outside the cycle after an accepted write, and the runs they come in.
  // Samples the ports 0.3 cycle after the bench drives them, so the copy
  // needs a gap before beat 0 for the cycle before its acceptance to be seen.
  task automatic count_reserved(int bank, int warp, output int reserved, output int runs, output int free);
    bit counting = 1'b0;
    bit wrote = 1'b0;
    bit reserved_before = 1'b0;
    int start = edge_count;
    reserved = 0;
    runs = 0;
    free = 0;
    while (edge_count - start < 300) begin
      bit in_reset;
      @(negedge clk_sm);
      #(period_ns * 0.3);
      in_reset = sm_in_reset();
      if (!counting && edge_count > start && cp_valid === 1'b1 && cp_ready === 1'b1 && cp_op === 2'd0 &&
          cp_beat === 2'd0 && cp_warp === 6'(warp))
        counting = 1'b1;

      if (counting && !in_reset) begin
        bit low = lsu_ready[bank] === 1'b0 && !wrote;
        if (low) begin
          reserved++;
          if (!reserved_before)
            runs++;
        end
        reserved_before = low;
        if (rel_valid[warp] === 1'b1)
          return;
        if (lsu_valid[bank] !== 1'b1 || lsu_write[bank] !== 1'b1)
          free++;
      end
      wrote = !in_reset && lsu_valid[bank] === 1'b1 && lsu_write[bank] === 1'b1 && lsu_ready[bank] === 1'b1;
    end
    fail($sformatf("warp %0d: no release within 300 cycles of its copy to bank %0d", warp, bank));
  endtask

  task automatic test_dr_progress();
    int rows[$];
    int copy_rows[$];
    int beats_start;
    watchdog_cycles = 12000;
    start_bench();
    l1_latency_min = 8;
    l1_latency_max = 8;
    l1_in_order = 1'b1;
    for (int r = 50; r < 62; r++) begin
      copy_rows.push_back(r);
      rows.push_back(r);
    end
    for (int r = 200; r < 208; r++)
      rows.push_back(r);
    init_rows(rows, 8'h08);
    lsu_probe = 1'b1;

    lsu_hammer = 1'b1;
    fork
      begin
        int other[$] = '{200, 201, 202, 203, 204, 205, 206, 207};
        hammer(3, copy_rows, 16'h0f0f, other);
      end
    join_none

    // every other word of rows 50 to 57 in bank 3 (4-byte lanes), then every
    // other 8 bytes of rows 54 to 61 (16 lanes of 8 bytes); four row writes a beat
    for (int size = 0; size < 2; size++) begin
      int z = chunk_bytes(2'(size));
      lanes_clear();
      for (int i = 0; i < COPY_LANES; i++) begin
        int row = (size == 0) ? 50 + i / 4 : 54 + i / 2;
        int offset = (size == 0) ? (i % 4) * 8 : (i % 2) * 16;
        if (size == 1 && i >= 16)
          continue;
        lane_set(i, 48'h0000_3000_0000 + 48'(size) * 48'h1000 + 48'(i * z), 16'(row << 8 | 3 << 5 | offset), size, z);
      end
      // eight row writes at most, one every 40 cycles
      progress_copy(4 + size, 1, 0, 8);
    end
    lsu_hammer = 1'b0;
    wait_lsu_idle();
    readback(rows, 8'h08);

    // one lane to bank 2 with the LSU writing bank 2 throughout, then
    // commit, commit and wait 1
    rows.delete();
    for (int r = 0; r < 12; r++)
      rows.push_back(r);
    init_rows(rows, 8'h16);
    lsu_hammer = 1'b1;
    fork
      begin
        int hot[$] = '{1, 2, 3};
        int none[$];
        hammer(2, hot, 16'hffff, none);
      end
    join_none
    lanes_clear();
    lane_set(0, 48'h0000_3800_0000, 16'(2 << 8 | 2 << 5 | 16), 2, 16);
    progress_copy(3, 2, 1, 1);
    lsu_hammer = 1'b0;
    wait_lsu_idle();

    // the LSU writes the low half of row 5 in bank 1 as often as it can while
    // a 4-byte copy goes to the high half of that row
    lsu_hammer = 1'b1;
    fork
      begin
        int row5[$] = '{5};
        int none[$];
        hammer(1, row5, 16'hffff, none);
      end
    join_none
    for (int k = 0; k < 2; k++) begin
      lanes_clear();
      lane_set(0, 48'h0000_3900_0000 + 48'(k) * 48'h80, 16'(5 << 8 | 1 << 5 | 20), 0, 4);
      progress_copy(6, 1, 0, 1);
    end
    lsu_hammer = 1'b0;
    wait_lsu_idle();

    // 4-byte copies to bytes 0 to 3 of rows 8 to 11 in each bank, and LSU
    // writes to the other bytes of those rows from 0 to 7 cycles after the
    // copy's beat, with a free bank cycle before each
    for (int bank = 0; bank < BANKS; bank++)
      for (int offset = 0; offset < 8; offset++) begin
        int start = l1_beats_accepted;
        lanes_clear();
        for (int i = 0; i < 4; i++)
          lane_set(i, 48'h0000_3a00_0000 + 48'(bank * 8 + offset) * 48'h80 + 48'(4 * i), 16'((8 + i) << 8 | bank << 5),
                   0, 4);
        push_copy(7);
        push_commit(7);
        push_wait(7, 0);
        while (l1_beats_accepted == start)
          @(posedge clk_sm);
        cycles(offset);
        for (int k = 0; k < 8; k++) begin
          int target_row = 8 + (k + offset) % 4;
          int target_half = k / 4;
          lsu_queue[bank].push_back('{write: 1'b1, row: target_row, half: target_half, data: random_data(),
                                      mask: (target_half == 1) ? 16'hffff : 16'hfff0});
          while (lsu_queue[bank].size() > 0)
            @(posedge clk_sm);
          cycles(1 + (k + offset) % 2);
        end
        wait_release(7, 100);
        for (int r = 8; r < 12; r++)
          for (int h = 0; h < 2; h++)
            lsu_queue[bank].push_back('{write: 1'b0, row: r, half: h, data: '0, mask: '0});
        wait_lsu_idle();
      end
    readback(rows, 8'hff);

    // 8-byte coalesced copies: a steady stream, then a burst of beats held
    // in the L1 and returned one a cycle, which must be taken at that rate
    lsu_probe = 1'b0;
    l1_latency_min = 20;
    l1_latency_max = 20;
    begin
      int warps[$] = '{10, 11, 12, 13};
      int k = 0;
      int window;
      int burst_start;
      int burst_beats;
      int requests_start = l1_requests_accepted;
      feeder_run = 1'b1;
      fork
        while (feeder_run) begin
          while (cp_queue.size() > 12)
            @(posedge clk_sm);
          lanes_clear();
          lanes_contiguous(48'h0000_4000_0000 + 48'(k) * 48'h100, 16'((k % 64) * 256), 1);
          push_copy(warps[k % 4]);
          if (k % 8 == 7) begin
            push_commit(warps[k % 4]);
            if (!wait_queued[warps[k % 4]])
              push_wait(warps[k % 4], 1);
          end
          k++;
        end
      join_none
      cycles(150);
      beats_start = l1_beats_accepted;
      cycles(500);
      window = l1_beats_accepted - beats_start;
      $display("FIGURE copy8_beats_per_kcycle %0d", window * 2);
      feeder_run = 1'b0;
      drain(warps);
      check_request_count("8-byte copies", l1_requests_accepted - requests_start, k * 2 * ((16 + LANES_PER_REQ - 1) / LANES_PER_REQ));

      // the held beats stop at whatever the tags allow
      l1_frozen = 1'b1;
      for (int c = 0; c < 24; c++) begin
        lanes_clear();
        lanes_contiguous(48'h0000_4800_0000 + 48'(c) * 48'h100, 16'(c * 256), 1);
        push_copy(warps[c % 4]);
      end
      begin
        int quiet = 0;
        int seen = l1_requests_accepted;
        while (quiet < 20) begin
          @(posedge clk_sm);
          quiet = (l1_requests_accepted == seen) ? quiet + 1 : 0;
          seen = l1_requests_accepted;
        end
      end
      burst_beats = l1_owed.size();
      beats_start = l1_beats_accepted;
      l1_frozen = 1'b0;
      while (l1_beats_accepted == beats_start)
        @(posedge clk_sm);
      burst_start = edge_count - 1;
      while (l1_beats_accepted < beats_start + burst_beats)
        @(posedge clk_sm);
      window = 1000 * burst_beats / (edge_count - burst_start);
      $display("FIGURE copy8_burst_beats_per_kcycle %0d", window);
      if (window < 950)
        fail($sformatf("a burst of %0d 8-byte beats was taken at %0d beats per 1000 cycles", burst_beats, window));
      wait_cp_empty();
      drain(warps);
    end
    rows.delete();
    for (int r = 0; r < 64; r++)
      rows.push_back(r);
    readback(rows, 8'hff);

    // bank 5 under LSU writes every third cycle
    // The LSU leaves one free bank cycle between writes, not none, so that a
    // partial copy row can be read for its merge and the next LSU write can
    // land on it while more rows for the bank wait at the return unit.
    lsu_probe = 1'b1;
    l1_latency_min = 8;
    l1_latency_max = 8;
    rows.delete();
    for (int r = 70; r < 78; r++)
      rows.push_back(r);
    init_rows(rows, 8'h20);
    lsu_hammer = 1'b1;
    fork
      while (lsu_hammer) begin
        lsu_queue[5].push_back('{write: 1'b1, row: rows[random_range(0, rows.size() - 1)], half: random_range(0, 1),
                                 data: random_data(), mask: 16'hf0f0});
        while (lsu_queue[5].size() > 0)
          @(posedge clk_sm);
        cycles(2);
      end
    join_none

    // two 16-lane copies a round, two 4-byte lanes a row on rows 70 to 77
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 2; c++) begin
        lanes_clear();
        for (int i = 0; i < 16; i++)
          lane_set(i, 48'h0000_5000_0000 + 48'(round * 2 + c) * 48'h80 + 48'(4 * i),
                   16'((70 + i / 2) << 8 | 5 << 5 | (i % 2 + 2 * c) * 8), 0, 4);
        if (c == 0)
          push_copy(14);
        else
          progress_copy(14, 1, 0, 16);
      end
    end
    lsu_hammer = 1'b0;
    wait_lsu_idle();
    readback(rows, 8'h20);

    // reserved cycles in each bank
    // A whole row (two 16-byte lanes of one beat) goes to row 90 while the
    // LSU writes row 92, then a partial row (one 16-byte lane on even banks,
    // one 4-byte lane on odd ones) to the low half of row 91 while the LSU
    // writes its high half. The LSU offers a write in every cycle, so the
    // copy write finds no free bank cycle and must wait for its reservation.
    rows.delete();
    for (int r = 90; r < 93; r++)
      rows.push_back(r);
    init_rows(rows, 8'hff);
    for (int bank = 0; bank < BANKS; bank++)
      for (int whole = 1; whole >= 0; whole--) begin
        bit [47:0] g = 48'h0000_3c00_0000 + 48'(bank * 2 + whole) * 48'h80;
        int expected = whole ? 1 : 2;
        string shape = whole ? "whole" : "partial";
        int reserved;
        int runs;
        int free;
        lsu_hammer = 1'b1;
        fork
          begin
            int target = bank;
            int hot[$];
            int none[$];
            hot.push_back(whole ? 92 : 91);
            hammer(target, hot, 16'hffff, none, whole ? -1 : 1);
          end
        join_none
        cycles(4);

        lanes_clear();
        if (whole) begin
          lane_set(0, g, 16'(90 << 8 | bank << 5), 2, 16);
          lane_set(1, g + 48'd16, 16'(90 << 8 | bank << 5 | 16), 2, 16);
        end else if (bank % 2 == 0) begin
          lane_set(0, g, 16'(91 << 8 | bank << 5), 2, 16);
        end else begin
          lane_set(0, g + 48'd8, 16'(91 << 8 | bank << 5 | 8), 0, 4);
        end
        push_copy(9, 2);
        push_commit(9);
        push_wait(9, 0);
        count_reserved(bank, 9, reserved, runs, free);
        wait_release(9, 10);
        $display("dr_progress: bank %0d, %s row: %0d reserved cycles in %0d runs", bank, shape, reserved, runs);
        if (free > 0)
          fail($sformatf("bank %0d: the LSU left %0d cycles without a write while the copy waited", bank, free));
        if (reserved != expected || runs != 1)
          fail($sformatf("bank %0d reserved %0d cycles in %0d runs for a %s row, not %0d in one run", bank, reserved,
                         runs, shape, expected));

        lsu_hammer = 1'b0;
        wait_lsu_idle();
        cycles(2);
      end
    readback(rows, 8'hff);
    check_counts();
  endtask

  // ====================================================================
  // lanes: source sizes, sizes, invalid lanes, overlaps, junk beats, REQ_LIMIT

  task automatic test_lanes();
    int rows[$];
    int warps[$] = '{14, 15, 16};
    int requests_before;
    watchdog_cycles = 5000;
    start_bench();
    for (int r = 60; r < 76; r++)
      rows.push_back(r);
    init_rows(rows, 8'hff);
    l1_latency_min = 5;
    l1_latency_max = 30;
    l1_in_order = 1'b0;
    lsu_probe = 1'b1;

    // source sizes 0 to 16 over every chunk size, and size code 3
    for (int size = 0; size < 4; size++) begin
      lanes_clear();
      for (int i = 0; i < COPY_LANES; i++)
        lane_set(i, 48'h8000_0000_0000 + 48'(size) * 48'h1000 + 48'(i * 16) + 48'(i % 4),
                 16'((60 + size) << 8 | i * 8 + (i % 4)), size, i % 17);
      push_copy(14);
    end
    push_commit(14);
    push_wait(14, 0);
    wait_release(14);

    // a line whose lanes all have source size 0 is never sent; nor is a copy of such lanes
    requests_before = l1_requests_accepted;
    lanes_clear();
    for (int i = 0; i < COPY_LANES; i++)
      lane_set(i, 48'h0000_6000_0000 + 48'(i / 16) * 48'h80 + 48'(16 * (i % 8)), 16'(64 << 8 | i * 8), 1,
               (i < 16) ? 0 : 8);
    push_copy(15);
    lanes_clear();
    for (int i = 0; i < COPY_LANES; i++)
      lane_set(i, 48'h0000_6100_0000 + 48'(i * 16), 16'(65 << 8 | i * 8), 2, 0);
    push_copy(15);
    push_commit(15);
    push_wait(15, 0);
    wait_release(15);
    // each request carries a lane with source data, and only 16 have any
    if (l1_requests_accepted - requests_before > 16)
      fail($sformatf("%0d L1 requests for 16 lanes with source data", l1_requests_accepted - requests_before));

    // a copy with no valid lane adds nothing to its group
    lanes_clear();
    push_copy(16);
    push_commit(16);
    push_wait(16, 0);
    wait_release(16, 20);

    // overlapping lanes in one copy, and two copies with no wait between
    lanes_clear();
    for (int i = 0; i < COPY_LANES; i++)
      lane_set(i, 48'h0000_6200_0000 + 48'(i * 16), 16'(66 << 8 | (i % 8) * 16), 2, 16);
    push_copy(14);
    lanes_clear();
    for (int i = 0; i < COPY_LANES; i++)
      lane_set(i, 48'h0000_6300_0000 + 48'(i * 8), 16'(66 << 8 | i * 4), 1, 8);
    push_copy(15);
    push_commit(14);
    push_commit(15);
    push_wait(14, 0);
    push_wait(15, 0);
    wait_release(14);
    wait_release(15);
    // after a released wait the later copy wins
    lanes_clear();
    lanes_contiguous(48'h0000_6400_0000, 16'(66 << 8), 2);
    push_copy(16);
    push_commit(16);
    push_wait(16, 0);
    wait_release(16);

    // scattered lanes: 32 lines, the top address bit set; nine lanes in one line
    lanes_clear();
    for (int i = 0; i < COPY_LANES; i++)
      lane_set(i, 48'hffff_0000_0000 + 48'(i) * 48'h10080 + 48'(16 * (i % 8)), 16'(67 << 8 | i * 8), 1, 8);
    push_copy(14);
    lanes_clear();
    for (int i = 0; i < 9; i++)
      lane_set(i, 48'h0000_6500_0040 + 48'(i * 4), 16'(68 << 8 | i * 4), 0, 4);
    lanes[31] = lanes[8];
    lanes[8].valid = 1'b0;
    lanes[31].saddr = 16'(69 << 8);
    push_copy(15);
    push_commit(14);
    push_commit(15);
    push_wait(14, 0);
    push_wait(15, 0);
    wait_release(14);
    wait_release(15);

    // beats for tags with nothing outstanding, halves not asked for, repeats
    l1_junk_percent = 30;
    for (int k = 0; k < 6; k++) begin
      lanes_clear();
      lanes_contiguous(48'h0000_6600_0000 + 48'(k) * 48'h200, 16'((70 + k % 4) << 8), k % 3);
      push_copy(warps[k % 3]);
    end
    foreach (warps[k]) begin
      push_commit(warps[k]);
      push_wait(warps[k], 0);
    end
    foreach (warps[k])
      wait_release(warps[k]);
    cycles(20);
    l1_junk_percent = 0;

    // REQ_LIMIT written below the number in flight
    for (int k = 0; k < 40; k++)
      l1_hold[(48'h0000_6700_0000 + 48'(k) * 48'h80) >> 7] = NEVER;
    for (int k = 0; k < 5; k++) begin
      lanes_clear();
      for (int i = 0; i < COPY_LANES; i++)
        lane_set(i, 48'h0000_6700_0000 + 48'(k * 8 + i / 4) * 48'h80 + 48'(16 * (i % 4)), 16'((72 + k) << 8 | i * 8), 1, 8);
      push_copy(warps[k % 3]);
    end
    while (l1_requests_accepted < requests_before + 8)
      @(posedge clk_sm);
    cycles(30);
    $display("lanes: %0d requests in flight when REQ_LIMIT is set to 3", model.inflight());
    ahb_write(REG_REQ_LIMIT, 3);
    cycles(40);
    for (int k = 0; k < 40; k++)
      l1_hold[(48'h0000_6700_0000 + 48'(k) * 48'h80) >> 7] = edge_count + 4 * k;
    wait_cp_empty();
    ahb_write(REG_REQ_LIMIT, 0);
    cycles(60);
    ahb_write(REG_REQ_LIMIT, 400);
    drain(warps);

    rows.delete();
    for (int r = 60; r < 80; r++)
      rows.push_back(r);
    readback(rows, 8'hff);
    check_counts();
  endtask

  // ====================================================================
  // every warp and group: pending waits 2, 1 and 0, group counts above
  // 128 and between 64 and 128, locally completed requests on every tag,
  // and stale beats on every tag

  // One 16-byte lane on its own line, which the L1 keeps until let go. The
  // second lane, when asked for, takes the upper half of the line and the
  // shared row 16 rows further on.
  function automatic bit [40:0] push_held_lane(int warp, int index, bit [15:0] saddr, bit both_halves = 1'b0);
    bit [47:0] g = 48'h0000_5000_0000 + 48'(index) * 48'h80;
    l1_hold[g[47:7]] = NEVER;
    lanes_clear();
    lane_set(0, g, saddr, 2, 16);
    if (both_halves)
      lane_set(1, g + 48'h40, saddr + 16'h1000, 2, 16);
    push_copy(warp);
    return g[47:7];
  endfunction

  // an L1 beat for a tag with no request outstanding, presented on its own
  task automatic present_stale_beat(int tag, int half);
    while (l1_presenting)
      @(posedge clk_sm);
    l1_current = '{tag: tag, half: half[0], due: 0, junk: 1'b1, line: '0};
    l1_presenting = 1'b1;
    @(posedge clk_sm);
  endtask

  // lets one held line go and checks the release that it allows
  task automatic release_after_line(int warp, bit [40:0] line);
    int beats = l1_beats_accepted;
    int beat_at;
    if (!wait_queued[warp])
      fail($sformatf("warp %0d released at %0d before the line it waits for came back", warp, last_release[warp]));
    l1_hold[line] = 0;
    while (l1_beats_accepted == beats)
      @(posedge clk_sm);
    beat_at = edge_count;
    wait_release(warp, 40);
    if (last_release[warp] > beat_at + 12)
      fail($sformatf("warp %0d released at %0d, more than 12 cycles after its last beat at %0d", warp,
                     last_release[warp], beat_at));
  endtask

  task automatic test_warp_groups();
    bit [40:0] held[WARPS][3];
    int warps[$];
    int rows[$];
    int next_line = 0;
    int longest = 0;
    watchdog_cycles = 80000;
    start_bench();
    l1_latency_min = 4;
    l1_latency_max = 4;
    l1_in_order = 1'b0;
    lsu_probe = 1'b1;
    for (int w = 0; w < WARPS; w++)
      warps.push_back(w);

    // three committed groups a warp, each held in the L1, then a wait 2
    for (int w = 0; w < WARPS; w++) begin
      for (int g = 0; g < 3; g++) begin
        held[w][g] = push_held_lane(w, next_line++, 16'((64 + 3 * g + w / 16) << 8 | (w % 8) << 5 | 16 * (w / 8 % 2)));
        push_commit(w);
      end
      push_wait(w, 2);
      while (cp_queue.size() > 12)
        @(posedge clk_sm);
    end
    wait_cp_empty();
    cycles(10);

    // groups land one at a time, so that waits 2, 1 and 0 are pending
    for (int g = 0; g < 3; g++) begin
      if (g > 0) begin
        foreach (warps[k])
          push_wait(warps[k], 2 - g);
        wait_cp_empty();
        cycles(10);
      end
      for (int w = 0; w < WARPS; w++)
        release_after_line(w, held[w][g]);
    end

    // Each group collects its requests before the first of them returns,
    // and its wait is pending while it drains. A round gives every warp one
    // group, so each wait has released before its warp's next one. In the
    // first four rounds a group holds 136 requests (four copies of 32 lanes
    // on their own lines and one of 8), in the last four 72 (two and one),
    // so that every group drains through 64 once from above 128 and once
    // from below it. Only warps four apart write the same shared bytes, so
    // that few copies are pending on a byte at once.
    l1_latency_min = 200;
    l1_latency_max = 200;
    lsu_probe = 1'b0;
    for (int round = 0; round < 8; round++) begin
      int copies = (round < 4) ? 5 : 3;
      int requests = (copies - 1) * COPY_LANES + 8;
      for (int w = 0; w < WARPS; w++) begin
        int requests_start = l1_requests_accepted;
        int first = -1;
        int row = (round < 4) ? round * 10 + (w % 4 / 2) * 5 : 40 + (round - 4) * 6 + (w % 4 / 2) * 3;
        for (int c = 0; c < copies; c++) begin
          lanes_clear();
          for (int i = 0; i < ((c < copies - 1) ? COPY_LANES : 8); i++)
            lane_set(i, 48'h0001_0000_0000 + 48'(next_line++) * 48'h80 + 48'(4 * i),
                     16'((row + c) << 8 | (i % 8) << 5 | 16 * (w % 2) + (i / 8) * 4), 0, 4);
          push_copy(w);
          while (cp_queue.size() > 12)
            @(posedge clk_sm);
        end
        if (wait_queued[w])
          fail($sformatf("warp %0d still waits for its group of the last round", w));
        push_commit(w);
        push_wait(w, 0);
        while (l1_requests_accepted < requests_start + requests) begin
          @(posedge clk_sm);
          if (first < 0 && l1_requests_accepted > requests_start)
            first = edge_count;
        end
        if (edge_count - first > longest)
          longest = edge_count - first;
      end
    end
    drain(warps, 5000);
    // none of a group's requests may return before its last one has issued
    $display("warp_groups: each group issued its requests within %0d cycles", longest);
    if (longest >= l1_latency_min)
      fail($sformatf("a group took %0d cycles to issue its requests, so not all were in flight", longest));

    // Local copies of warp 0 between lines that warp 1 holds in the L1, each
    // asking for both halves into bytes of its own. The free list keeps its
    // next tag ready in a register, so the local requests come back to the
    // same few tags rather than walking through all of them.
    l1_latency_min = 4;
    l1_latency_max = 4;
    for (int t = 0; t < TAGS; t++) begin
      int requests = l1_requests_accepted;
      lanes_clear();
      lane_set(0, 48'h0002_0000_0000 + 48'(t) * 48'h80, 16'(80 << 8 | (t % 8) << 5 | 16 * (t / 8 % 2)), 2, 0);
      push_copy(0);
      push_commit(0);
      push_wait(0, 0);
      wait_release(0, 60);
      if (t == TAGS - 1)
        break;

      void'(push_held_lane(1, next_line++, 16'((96 + t / 16) << 8 | (t % 8) << 5 | 16 * (t / 8 % 2)), 1'b1));
      while (l1_requests_accepted == requests)
        @(posedge clk_sm);
    end
    for (int k = 0; k < TAGS - 1; k++)
      l1_hold[(48'h0000_5000_0000 + 48'(next_line - 1 - k) * 48'h80) >> 7] = 0;
    push_commit(1);
    push_wait(1, 0);
    wait_release(1, 1000);

    // With nothing outstanding, a beat of either half on any tag is dropped,
    // although all tags but the last have just returned both halves of a
    // request.
    for (int t = 0; t < TAGS; t++)
      for (int h = 0; h < 2; h++)
        present_stale_beat(t, h);

    // a later copy over the bytes of the last local one, whose tag stays free
    lsu_probe = 1'b1;
    lanes_clear();
    lane_set(0, 48'h0003_0000_0000, 16'(80 << 8 | 7 << 5 | 16), 2, 16);
    push_copy(0);
    push_commit(0);
    push_wait(0, 0);
    wait_release(0, 100);
    cycles(20);

    for (int r = 0; r < 128; r++)
      rows.push_back(r);
    readback(rows, 8'hff);
    check_counts();
  endtask

  // ====================================================================
  // beats for requests that the L1 has not accepted yet

  // The L1 may take a request in any cycle it is offered, so a tag must
  // not be offered while a request with that tag is outstanding. Checked
  // 0.3 cycle into each cycle, once the model has taken the transfers of
  // the edge before.
  bit tag_watch = 1'b0;

  task automatic watch_request_tags();
    while (tag_watch) begin
      @(negedge clk_sm);
      #(period_ns * 0.3);
      if (tag_watch && !sm_in_reset() && l1_req_valid === 1'b1 && model.outstanding.exists(int'(l1_req_tag))) begin
        fail($sformatf("l1_req_tag %0d offered while its request for line %011h is outstanding", l1_req_tag,
                       model.outstanding[int'(l1_req_tag)].line));
        tag_watch = 1'b0;
      end
    end
  endtask

  // lets exactly one waiting request through, then holds l1_req_ready low
  task automatic accept_one_request();
    int accepted = l1_requests_accepted;
    while (!l1_req_waiting)
      @(posedge clk_sm);
    l1_req_low_until = edge_count + 1;
    @(posedge clk_sm);
    l1_req_low_until = NEVER;
    if (l1_requests_accepted != accepted + 1)
      fail($sformatf("%0d requests accepted in one cycle of l1_req_ready", l1_requests_accepted - accepted));
  endtask

  task automatic test_stray_beats();
    bit [40:0] line;
    bit [40:0] lines[6];
    int rows[$] = '{0, 1};
    int half;
    int port_tag;
    int accepted_tag = -1;
    watchdog_cycles = 4000;
    start_bench();
    l1_latency_min = 15;
    l1_latency_max = 15;
    l1_in_order = 1'b0;
    lsu_probe = 1'b1;
    tag_watch = 1'b1;
    fork
      watch_request_tags();
    join_none

    // One 16-byte lane, whose request waits at the port while a beat with
    // its tag and half is taken. The beat must be dropped, and only the
    // line's own beat lets the wait release.
    line = 48'h1234_5678_9a00 >> 7;
    l1_hold[line] = NEVER;
    l1_req_low_until = NEVER;
    lanes_clear();
    lane_set(0, 48'h1234_5678_9a00, 16'h0040, 2, 16);
    push_copy(0);
    push_commit(0);
    push_wait(0, 0);
    while (!l1_req_waiting)
      @(posedge clk_sm);
    cycles(2);
    half = l1_req_held_sector[0] ? 0 : 1;
    $display("stray_beats: beat for tag %0d half %0d while its request waits at the port", l1_req_held_tag, half);
    present_stale_beat(l1_req_held_tag, half);
    while (l1_presenting)
      @(posedge clk_sm);

    // the request is taken two cycles after the beat
    l1_req_low_until = edge_count + 2;
    while (l1_requests_accepted == 0)
      @(posedge clk_sm);
    cycles(15);
    release_after_line(0, line);

    // Six lanes on six lines (the last two in the upper half) and
    // REQ_LIMIT 4. One request is accepted, the next waits at the port and
    // more may wait inside the unit, where the ports do not show them.
    // Beats of both halves on every tag but the accepted one and the one at
    // the port must all be dropped.
    ahb_write(REG_REQ_LIMIT, 4);
    cycles(20);
    l1_req_low_until = NEVER;
    lanes_clear();
    for (int k = 0; k < 6; k++) begin
      bit [47:0] g = 48'h1234_5679_0000 + 48'(k) * 48'h80 + 48'(16 * k);
      lines[k] = g[47:7];
      l1_hold[lines[k]] = NEVER;
      lane_set(k, g, 16'(1 << 8 | k << 5 | 16 * (k % 2)), 2, 16);
    end
    push_copy(1);
    push_commit(1);
    push_wait(1, 0);
    accept_one_request();
    while (!l1_req_waiting)
      @(posedge clk_sm);
    cycles(4);
    port_tag = l1_req_held_tag;
    foreach (model.outstanding[t])
      accepted_tag = t;
    $display("stray_beats: beats for every tag but %0d (accepted) and %0d (at the port)", accepted_tag, port_tag);
    for (int t = 0; t < TAGS; t++)
      for (int h = 0; h < 2; h++)
        if (!model.outstanding.exists(t) && t != port_tag)
          present_stale_beat(t, h);
    while (l1_presenting)
      @(posedge clk_sm);

    // the L1 takes what the limit allows and keeps the lines a while
    l1_req_low_until = 0;
    begin
      int quiet = 0;
      int seen = l1_requests_accepted;
      while (quiet < 20) begin
        @(posedge clk_sm);
        quiet = (l1_requests_accepted == seen) ? quiet + 1 : 0;
        seen = l1_requests_accepted;
      end
    end
    for (int k = 0; k < 6; k++)
      l1_hold[lines[k]] = 0;
    wait_release(1, 200);

    tag_watch = 1'b0;
    ahb_write(REG_REQ_LIMIT, TAGS);
    readback(rows, 8'hff);
    check_counts();
  endtask

  // ====================================================================
  // AHB registers: map, responses, enables

  task automatic test_registers();
    int bad_addresses[8] = '{'h002, 'h005, 'h01e, 'h020, 'h024, 'h100, 'h7fc, 'hffc};
    ahb_result_t r;
    logic [31:0] value;
    int rows[$];
    int accepted;
    watchdog_cycles = 5000;
    start_bench();
    l1_latency_min = 10;
    l1_latency_max = 30;
    l1_in_order = 1'b0;

    // reset values and the register map
    for (int a = 0; a < 'h20; a += 4)
      ahb_read(a, value);
    ahb_write(REG_CTRL, 32'hffff_fffc);
    ahb_read(REG_CTRL, value);
    ahb_write(REG_CTRL, 32'hffff_ffff);
    ahb_read(REG_CTRL, value);
    ahb_write(REG_REQ_LIMIT, 32'hffff_ffff);
    ahb_read(REG_REQ_LIMIT, value);
    ahb_write(REG_REQ_LIMIT, TAGS);
    for (int a = REG_STATUS; a < 'h20; a += 4)
      ahb_write(a, 32'h1234_5678);
    for (int a = REG_STATUS; a < 'h20; a += 4)
      ahb_read(a, value);

    // ERROR for other sizes, unaligned and unmapped addresses, with no effect
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_access(1'b1, REG_REQ_LIMIT, 32'h5, size, 2, 1'b1, 1'b1, r);
        ahb_access(1'b0, REG_CTRL, '0, size, 2, 1'b1, 1'b1, r);
      end
    foreach (bad_addresses[k]) begin
      int a = bad_addresses[k];
      ahb_access(1'b1, a, 32'h0, 2, 2, 1'b1, 1'b1, r);
      ahb_access(1'b0, a, '0, 2, 2, 1'b1, 1'b1, r);
    end
    ahb_read(REG_CTRL, value);
    ahb_read(REG_REQ_LIMIT, value);

    // IDLE and BUSY get a zero-wait OKAY; a SEQ burst is handled like NONSEQ
    ahb_access(1'b0, REG_CTRL, '0, 2, 0, 1'b1, 1'b0, r);
    ahb_access(1'b1, REG_CTRL, '0, 2, 1, 1'b1, 1'b0, r);
    ahb_read(REG_CTRL, value);
    for (int k = 0; k < 4; k++)
      ahb_queue.push_back('{id: 8000 + k, sel: 1'b1, write: 1'b0, address: REG_COPIES + 4 * k, data: '0, size: 2,
                            trans: (k == 0) ? 2 : 3, check: 1'b1});
    while (!ahb_results.exists(8003))
      @(posedge clk_fab);
    for (int k = 0; k < 4; k++)
      ahb_results.delete(8000 + k);

    // our transfers wait on the bus while another slave holds hready low
    for (int waits = 1; waits <= 3; waits++) begin
      ahb_other_slave(waits);
      ahb_write(REG_REQ_LIMIT, 32'(40 + waits));
      ahb_other_slave(waits);
      ahb_read(REG_REQ_LIMIT, value);
      ahb_other_slave(waits);
      ahb_read(REG_COPIES, value);
    end
    ahb_results.delete();
    ahb_other_waits.delete();
    ahb_write(REG_REQ_LIMIT, TAGS);

    // COPY_EN = 0 holds every transfer off
    ahb_write(REG_CTRL, 32'h2);
    cycles(18);
    push_wait(30, 0);
    accepted = cp_accepted;
    cycles(40);
    if (cp_accepted != accepted)
      fail("a transfer was taken while COPY_EN was 0");
    ahb_write(REG_CTRL, 32'h3);
    cycles(17);
    if (cp_queue.size() > 0)
      fail("cp_ready still low 16 cycles after COPY_EN was set in an idle unit");
    wait_release(30, 20);

    // COUNT_EN = 0 freezes the counts
    ahb_write(REG_CTRL, 32'h1);
    cycles(18);
    for (int k = 0; k < 4; k++) begin
      lanes_clear();
      lanes_contiguous(48'h0000_7000_0000 + 48'(k) * 48'h200, 16'((80 + k) << 8), 2);
      push_copy(31);
    end
    push_commit(31);
    push_wait(31, 0);
    wait_release(31);
    check_counts();
    ahb_write(REG_CTRL, 32'h3);
    cycles(18);

    // REQ_LIMIT 1 (written as 0) and above the number of tags
    ahb_write(REG_REQ_LIMIT, 0);
    for (int k = 0; k < 3; k++) begin
      lanes_clear();
      lanes_contiguous(48'h0000_7100_0000 + 48'(k) * 48'h200, 16'((84 + k) << 8), 2);
      push_copy(32);
    end
    push_commit(32);
    push_wait(32, 0);
    wait_release(32, 1000);
    ahb_write(REG_REQ_LIMIT, 32'h1ff);
    for (int k = 0; k < 3; k++) begin
      lanes_clear();
      lanes_contiguous(48'h0000_7200_0000 + 48'(k) * 48'h200, 16'((88 + k) << 8), 2);
      push_copy(33);
    end
    push_commit(33);
    push_wait(33, 0);
    wait_release(33, 1000);

    for (int r = 80; r < 92; r++)
      rows.push_back(r);
    readback(rows, 8'hff);
    check_counts();
  endtask

  // ====================================================================

  task automatic run_test();
    case (test_name)
      "workload":       test_workload();
      "random":         test_random();
      "reset_sm":       test_reset_sm();
      "reset_fab":      test_reset_fab();
      "shift_power": begin
        test_shift_power();
        test_mode_exit();
        test_mode_exit_late_reset();
      end
      "dr_groups":      test_dr_groups();
      "dr_drain":       test_dr_drain();
      "dr_progress":    test_dr_progress();
      "lanes": begin
        test_lanes();
        test_stray_beats();
      end
      "registers":      test_registers();
      "warp_groups":    test_warp_groups();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(10);
  endtask
