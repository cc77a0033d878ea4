// Reset of the final netlist from an unknown state, in the four-state simulator
`timescale 1ns/1ps

`ifndef ACU_TAG_W
`define ACU_TAG_W 8
`endif

module acu_reset_tb;

  localparam int TAG_W = `ACU_TAG_W;

  localparam real SM_PERIOD  = 1.0;
  localparam real FAB_PERIOD = 2.0;

  // Both resets rise between edges, after 16 clk_sm and 8 clk_fab cycles.
  localparam real RELEASE_NS = 16.25;
  localparam int  SM_CYCLES  = 64;
  localparam int  FAB_CYCLES = 32;

  // The ready registers rise at this edge after the reset input rises.
  localparam int READY_EDGE = 3;

  // clocks, resets and test
  logic        clk_sm = 1'b0;
  logic        clk_fab = 1'b0;
  logic        sm_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        tclk0 = 1'b0;
  logic        tclk1 = 1'b0;
  logic        tclk2 = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [47:0] scan_in = 'x;
  wire  [47:0] scan_out;

  // Every valid and handshake input is idle, and every data input stays
  // unknown, so that no control output leans on data it should not see.
  logic             cp_valid = 1'b0;
  logic [1:0]       cp_op = 'x;
  logic [5:0]       cp_warp = 'x;
  logic [1:0]       cp_beat = 'x;
  logic [1:0]       cp_wait_count = 'x;
  logic [7:0]       cp_lane_valid = 'x;
  logic [383:0]     cp_gaddr = 'x;
  logic [127:0]     cp_saddr = 'x;
  logic [15:0]      cp_size = 'x;
  logic [39:0]      cp_srcsize = 'x;
  wire              cp_ready;

  logic [7:0]       lsu_valid = '0;
  logic [7:0]       lsu_write = 'x;
  logic [63:0]      lsu_row = 'x;
  logic [7:0]       lsu_half = 'x;
  logic [1023:0]    lsu_wdata = 'x;
  logic [127:0]     lsu_wmask = 'x;
  wire  [7:0]       lsu_ready;
  wire  [7:0]       lsu_rvalid;
  wire  [1023:0]    lsu_rdata;

  wire              l1_req_valid;
  logic             l1_req_ready = 1'b0;
  wire  [40:0]      l1_req_line;
  wire  [TAG_W-1:0] l1_req_tag;
  wire  [1:0]       l1_req_sector;
  logic             l1_ret_valid = 1'b0;
  wire              l1_ret_ready;
  logic [TAG_W-1:0] l1_ret_tag = 'x;
  logic             l1_ret_half = 1'bx;
  logic [511:0]     l1_ret_data = 'x;

  wire  [47:0]      rel_valid;

  logic             ahb_hsel = 1'b0;
  logic [11:0]      ahb_haddr = 'x;
  logic [1:0]       ahb_htrans = 2'b00;
  logic             ahb_hwrite = 1'bx;
  logic [2:0]       ahb_hsize = 'x;
  logic [31:0]      ahb_hwdata = 'x;
  logic             ahb_hready = 1'b1;
  wire              ahb_hreadyout;
  wire  [31:0]      ahb_hrdata;
  wire              ahb_hresp;

  acu dut (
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

  // clocks: the first rising edge of each comes half a period after the start
  always #(SM_PERIOD / 2) clk_sm = ~clk_sm;
  always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;

  initial begin
    #(RELEASE_NS);
    sm_rst_n  = 1'b1;
    fab_rst_n = 1'b1;
  end

  // A chain end of the stitched netlist is a functional flop that no reset
  // reaches, so it may be unknown in functional mode. Every other scan_out
  // bit is tied and must be known. +chained=MASK names the chain ends.
  logic [47:0] chained = '0;

  // results: one row an item
  typedef struct {
    string name;
    int    samples;
    int    bad;
    string first;
  } item_t;

  item_t items[$];

  function automatic int find_item(string name);
    foreach (items[i]) if (items[i].name == name) return i;
    items.push_back('{name, 0, 0, ""});
    return items.size() - 1;
  endfunction

  function automatic string bits(logic [63:0] value, int width);
    string text = "";
    for (int b = width - 1; b >= 0; b--) text = {text, $sformatf("%b", value[b])};
    return $sformatf("%0d'b%s", width, text);
  endfunction

  function automatic void expect_value(string name, logic [63:0] value, logic [63:0] want, int width,
                                       int cycle, string domain);
    int i = find_item(name);
    logic [63:0] mask = (64'd1 << width) - 1;
    items[i].samples++;
    if (((value ^ want) & mask) !== 64'd0) begin
      if (items[i].bad == 0)
        items[i].first = $sformatf("%s cycle %0d reads %s, expected %s", domain, cycle, bits(value, width),
                                   bits(want, width));
      items[i].bad++;
    end
  endfunction

  function automatic void expect_known(string name, logic [47:0] value, logic [47:0] care, int cycle,
                                       string domain);
    int i = find_item(name);
    items[i].samples++;
    if ($isunknown(value & care)) begin
      if (items[i].bad == 0)
        items[i].first = $sformatf("%s cycle %0d reads %b", domain, cycle, value);
      items[i].bad++;
    end
  endfunction

  function automatic void expect_driven(string name, logic [47:0] value, int cycle, string domain);
    int i = find_item(name);
    items[i].samples++;
    foreach (value[b]) begin
      if (value[b] === 1'bz) begin
        if (items[i].bad == 0)
          items[i].first = $sformatf("%s cycle %0d, bit %0d floats (%b)", domain, cycle, b, value);
        items[i].bad++;
        break;
      end
    end
  endfunction

  // Edges of each clock since the reset input rose
  int sm_edges = 0;
  int fab_edges = 0;
  always @(posedge clk_sm) if (sm_rst_n === 1'b1) sm_edges++;
  always @(posedge clk_fab) if (fab_rst_n === 1'b1) fab_edges++;

  // Cycle k of a domain ends at its edge k. The sample a quarter period into
  // the low phase reads the value of the cycle that ends at the next edge.
  task automatic sample_sm();
    for (int k = 1; k <= SM_CYCLES; k++) begin
      #(SM_PERIOD / 4);
      if (sm_edges < READY_EDGE) begin
        expect_value("cp_ready_in_reset", cp_ready, 0, 1, k, "clk_sm");
        expect_value("lsu_ready_in_reset", lsu_ready, 0, 8, k, "clk_sm");
        expect_value("l1_ret_ready_in_reset", l1_ret_ready, 0, 1, k, "clk_sm");
        expect_value("l1_req_valid_in_reset", l1_req_valid, 0, 1, k, "clk_sm");
        expect_value("lsu_rvalid_in_reset", lsu_rvalid, 0, 8, k, "clk_sm");
        expect_value("rel_valid_in_reset", rel_valid, 0, 48, k, "clk_sm");
      end else begin
        expect_value("cp_ready_after_reset", cp_ready, 1, 1, k, "clk_sm");
        expect_value("lsu_ready_after_reset", lsu_ready, 8'hff, 8, k, "clk_sm");
        expect_value("l1_ret_ready_after_reset", l1_ret_ready, 1, 1, k, "clk_sm");
        expect_value("l1_req_valid_after_reset", l1_req_valid, 0, 1, k, "clk_sm");
        expect_value("lsu_rvalid_after_reset", lsu_rvalid, 0, 8, k, "clk_sm");
        expect_value("rel_valid_after_reset", rel_valid, 0, 48, k, "clk_sm");
        expect_known("scan_out_tied_known", scan_out, ~chained, k, "clk_sm");
      end
      expect_driven("scan_out_driven", scan_out, k, "clk_sm");
      #(SM_PERIOD * 3 / 4);
    end
  endtask

  task automatic sample_fab();
    for (int k = 1; k <= FAB_CYCLES; k++) begin
      #(FAB_PERIOD / 4);
      if (fab_edges < READY_EDGE) begin
        expect_value("ahb_hreadyout_in_reset", ahb_hreadyout, 0, 1, k, "clk_fab");
      end else begin
        expect_value("ahb_hreadyout_after_reset", ahb_hreadyout, 1, 1, k, "clk_fab");
        expect_value("ahb_hresp_after_reset", ahb_hresp, 0, 1, k, "clk_fab");
      end
      #(FAB_PERIOD * 3 / 4);
    end
  endtask

  int passed = 0;
  int failed = 0;

  initial begin
    if ($value$plusargs("chained=%h", chained))
      $display("scan_out bits from chain ends, unknown allowed: %0d", $countones(chained));
    fork
      sample_sm();
      sample_fab();
    join
    foreach (items[i]) begin
      if (items[i].bad == 0) begin
        $display("PASS %s: %0d cycles", items[i].name, items[i].samples);
        passed++;
      end else begin
        $display("FAIL %s: %0d of %0d cycles, first: %s", items[i].name, items[i].bad, items[i].samples,
                 items[i].first);
        failed++;
      end
    end
    $display("unknown output bits at the end: lsu_rdata %0d, l1_req_line %0d, l1_req_tag %0d, ahb_hrdata %0d, scan_out %0d",
             count_unknown(lsu_rdata), count_unknown(l1_req_line), count_unknown(l1_req_tag),
             count_unknown(ahb_hrdata), count_unknown(scan_out));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  function automatic int count_unknown(logic [1023:0] value);
    int n = 0;
    foreach (value[b]) if ($isunknown(value[b])) n++;
    return n;
  endfunction

endmodule
