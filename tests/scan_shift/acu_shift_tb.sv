// Shift through every scan chain of the netlist at once
`timescale 1ns/1ps

`ifndef ACU_TAG_W
`define ACU_TAG_W 8
`endif

module acu_shift_tb;

  localparam int TAG_W = `ACU_TAG_W;
  localparam int CHAINS = 48;
  localparam int GROUP_CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 4096;

  // clocks, resets and test
  logic        clk_sm = 1'b0;
  logic        clk_fab = 1'b0;
  logic        sm_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic [2:0]  tclk = 3'b000;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [47:0] scan_in = 'x;
  wire  [47:0] scan_out;

  // Functional inputs stay unknown: no shift path may depend on them.
  wire              cp_ready;
  wire  [7:0]       lsu_ready;
  wire  [7:0]       lsu_rvalid;
  wire  [1023:0]    lsu_rdata;
  wire              l1_req_valid;
  wire  [40:0]      l1_req_line;
  wire  [TAG_W-1:0] l1_req_tag;
  wire  [1:0]       l1_req_sector;
  wire              l1_ret_ready;
  wire  [47:0]      rel_valid;
  wire              ahb_hreadyout;
  wire  [31:0]      ahb_hrdata;
  wire              ahb_hresp;

  acu dut (
      .clk_sm        (clk_sm),
      .clk_fab       (clk_fab),
      .sm_rst_n      (sm_rst_n),
      .fab_rst_n     (fab_rst_n),
      .tclk0         (tclk[0]),
      .tclk1         (tclk[1]),
      .tclk2         (tclk[2]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .cp_valid      (1'bx),
      .cp_op         (2'bxx),
      .cp_warp       (6'bx),
      .cp_beat       (2'bx),
      .cp_wait_count (2'bx),
      .cp_lane_valid (8'bx),
      .cp_gaddr      (384'bx),
      .cp_saddr      (128'bx),
      .cp_size       (16'bx),
      .cp_srcsize    (40'bx),
      .cp_ready      (cp_ready),
      .lsu_valid     (8'bx),
      .lsu_write     (8'bx),
      .lsu_row       (64'bx),
      .lsu_half      (8'bx),
      .lsu_wdata     (1024'bx),
      .lsu_wmask     (128'bx),
      .lsu_ready     (lsu_ready),
      .lsu_rvalid    (lsu_rvalid),
      .lsu_rdata     (lsu_rdata),
      .l1_req_valid  (l1_req_valid),
      .l1_req_ready  (1'bx),
      .l1_req_line   (l1_req_line),
      .l1_req_tag    (l1_req_tag),
      .l1_req_sector (l1_req_sector),
      .l1_ret_valid  (1'bx),
      .l1_ret_ready  (l1_ret_ready),
      .l1_ret_tag    ({TAG_W{1'bx}}),
      .l1_ret_half   (1'bx),
      .l1_ret_data   (512'bx),
      .rel_valid     (rel_valid),
      .ahb_hsel      (1'bx),
      .ahb_haddr     (12'bx),
      .ahb_htrans    (2'bx),
      .ahb_hwrite    (1'bx),
      .ahb_hsize     (3'bx),
      .ahb_hwdata    (32'bx),
      .ahb_hready    (1'bx),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hresp     (ahb_hresp)
  );

  logic [CHAINS-1:0] patterns[MAX_CYCLES];
  logic [CHAINS-1:0] observed[MAX_CYCLES];
  int cycles;

  // Group g shifts on tclk<g>, which rises at g/3 of the period. Each
  // group samples its scan_out bits while its clock is high and changes
  // its scan_in bits after the falling edge, so that no change lands on an
  // edge of any of the three clocks.
  task automatic shift_group(int g);
    scan_in[g*GROUP_CHAINS +: GROUP_CHAINS] = patterns[0][g*GROUP_CHAINS +: GROUP_CHAINS];
    #(PERIOD + PERIOD * g / 3);
    for (int k = 0; k < cycles; k++) begin
      tclk[g] = 1'b1;
      #(PERIOD * 0.4);
      observed[k][g*GROUP_CHAINS +: GROUP_CHAINS] = scan_out[g*GROUP_CHAINS +: GROUP_CHAINS];
      #(PERIOD * 0.1);
      tclk[g] = 1'b0;
      #(PERIOD * 0.1);
      if (k + 1 < cycles)
        scan_in[g*GROUP_CHAINS +: GROUP_CHAINS] = patterns[k+1][g*GROUP_CHAINS +: GROUP_CHAINS];
      #(PERIOD * 0.4);
    end
  endtask

  string pattern_file;
  string observed_file;
  int fd;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL bench: +patterns, +observed and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("FAIL bench: %0d cycles, 1 to %0d allowed", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, patterns, 0, cycles - 1);
    fork
      shift_group(0);
      shift_group(1);
      shift_group(2);
    join
    fd = $fopen(observed_file, "w");
    if (fd == 0) begin
      $display("FAIL bench: cannot write %s", observed_file);
      $finish;
    end
    for (int k = 0; k < cycles; k++)
      $fdisplay(fd, "%b", observed[k]);
    $fclose(fd);
    $display("shifted %0d cycles into %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
