// Unit testbench of the AHB slave, its crossings and the reset synchronizers
`timescale 1ns/1ps

module acu_ahb_tb;

    localparam TAGS = 128;

    reg clk_sm = 1'b0;
    reg clk_fab = 1'b0;
    reg sm_rst_n = 1'b0;
    reg fab_rst_n = 1'b0;
    reg test_mode = 1'b0;

    // 1 GHz and an unrelated 2.03 ns, so that every phase is crossed
    always #0.5 clk_sm = ~clk_sm;
    always #1.015 clk_fab = ~clk_fab;

    wire rst_sm;
    wire rst_fab;

    acu_reset_sync u_sm_reset (.clk (clk_sm), .rst_n (sm_rst_n), .test_mode (test_mode), .rst (rst_sm));
    acu_reset_sync u_fab_reset (.clk (clk_fab), .rst_n (fab_rst_n), .test_mode (test_mode), .rst (rst_fab));

    logic       hsel = 1'b0;
    reg  [11:0] haddr = 12'd0;
    reg  [1:0]  htrans = 2'd0;
    reg         hwrite = 1'b0;
    reg  [2:0]  hsize = 3'd2;
    reg  [31:0] hwdata = 32'd0;
    wire        hready;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;

    // The bus is ready unless this slave holds a data phase.
    reg data_phase_ours = 1'b0;

    assign hready = data_phase_ours ? hreadyout : 1'b1;

    always @(posedge clk_fab) begin
        if (hready) begin
            data_phase_ours <= hsel & htrans[1];
        end
    end

    wire        set_copy_en;
    wire        set_count_en;
    wire [8:0]  set_req_limit;
    reg         ev_copy = 1'b0;
    reg         ev_request = 1'b0;
    reg         ev_beat = 1'b0;
    reg  [7:0]  ev_retire = 8'd0;
    reg  [47:0] ev_release = 48'd0;
    reg  [8:0]  inflight = 9'd0;

    acu_ahb #(.TAGS (TAGS)) u_ahb (
        .clk_fab (clk_fab), .rst_fab (rst_fab), .clk_sm (clk_sm), .rst_sm (rst_sm), .scan_en (1'b0),
        .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite), .hsize (hsize),
        .hwdata (hwdata), .hready (hready), .hreadyout (hreadyout), .hrdata (hrdata), .hresp (hresp),
        .set_copy_en (set_copy_en), .set_count_en (set_count_en), .set_req_limit (set_req_limit),
        .ev_copy (ev_copy), .ev_request (ev_request), .ev_beat (ev_beat), .ev_retire (ev_retire),
        .ev_release (ev_release), .inflight (inflight)
    );

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        $display("ERROR %0t: %s", $time, what);
    endtask

    // ------------------------------------------------------------------
    // bus master
    // ------------------------------------------------------------------

    // Signals are sampled in the middle of the cycle that ends at the next
    // rising edge, and driven just after that edge.
    bit        seen_ready;
    bit        seen_resp;
    bit [31:0] seen_rdata;

    task automatic tick();
        @(negedge clk_fab);
        seen_ready = hready;
        seen_resp = hresp;
        seen_rdata = hrdata;
        @(posedge clk_fab);
        #0.1;
    endtask

    task automatic address_phase(input [11:0] addr, input bit write, input [2:0] size);
        hsel = 1'b1;
        haddr = addr;
        htrans = 2'b10;
        hwrite = write;
        hsize = size;
        tick();
        while (!seen_ready) tick();
        hsel = 1'b0;
        htrans = 2'b00;
    endtask

    // data phase: returns read data, checks the response kind and wait states
    task automatic data_phase(input [31:0] wdata, input bit error, output [31:0] rdata,
                              output int waits);
        hwdata = wdata;
        waits = 0;
        tick();
        while (!seen_ready) begin
            if (error && waits == 0 && !seen_resp) fail("ERROR first cycle without hresp");
            waits++;
            tick();
        end
        if (seen_resp != error) fail($sformatf("hresp %0d, expected %0d", seen_resp, error));
        rdata = seen_rdata;
    endtask

    task automatic write_reg(input [11:0] addr, input [31:0] data);
        bit [31:0] unused;
        int waits;
        address_phase(addr, 1'b1, 3'd2);
        data_phase(data, 1'b0, unused, waits);
        if (waits != 0) fail("write with wait states");
    endtask

    task automatic read_reg(input [11:0] addr, output [31:0] data);
        int waits;
        address_phase(addr, 1'b0, 3'd2);
        data_phase(32'd0, 1'b0, data, waits);
        if (waits != 0) fail($sformatf("read of %03h with wait states", addr));
    endtask

    task automatic check_reg(input [11:0] addr, input [31:0] expected);
        bit [31:0] data;
        read_reg(addr, data);
        if (data !== expected) fail($sformatf("read %03h: %08h, expected %08h", addr, data, expected));
    endtask

    task automatic check_error(input [11:0] addr, input bit write, input [2:0] size);
        bit [31:0] unused;
        int waits;
        address_phase(addr, write, size);
        data_phase(32'hffff_ffff, 1'b1, unused, waits);
        if (waits != 1) fail($sformatf("ERROR response of %0d wait states", waits));
    endtask

    // clk_sm cycles until a condition holds
    int sm_cycle = 0;
    always @(posedge clk_sm) sm_cycle <= sm_cycle + 1;

    // snapshot interval while both domains run
    int fab_cycle = 0;
    int last_snap = 0;
    int worst_gap = 0;
    bit watch_snap = 1'b0;

    always @(posedge clk_fab) begin
        fab_cycle <= fab_cycle + 1;
        if (u_ahb.snap_take) begin
            if (watch_snap && fab_cycle - last_snap > worst_gap) worst_gap = fab_cycle - last_snap;
            last_snap = fab_cycle;
        end
    end

    // events
    int copies_sent = 0;
    int retires_sent = 0;
    int releases_sent = 0;

    task automatic send_events(input int n);
        for (int k = 0; k < n; k++) begin
            @(posedge clk_sm);
            ev_copy <= 1'b1;
            ev_request <= (k % 2) == 0;
            ev_beat <= (k % 3) == 0;
            ev_retire <= $urandom;
            ev_release <= {$urandom, $urandom};
            @(posedge clk_sm);
            copies_sent++;
            retires_sent += $countones(ev_retire);
            releases_sent += $countones(ev_release);
            ev_copy <= 1'b0;
            ev_request <= 1'b0;
            ev_beat <= 1'b0;
            ev_retire <= 8'd0;
            ev_release <= 48'd0;
        end
    endtask

    initial begin : watchdog
        #200000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    initial begin : tests
        bit [31:0] data;
        int start;
        int edges;
        int waits;

        // reset release: rst falls after the second edge, the ready output
        // is high from the third and a transfer is taken at the fourth
        #10.3;
        @(negedge clk_fab);
        fab_rst_n <= 1'b1;
        sm_rst_n <= 1'b1;
        edges = 0;
        while (rst_fab) begin
            @(posedge clk_fab);
            #0.1;
            edges++;
        end
        if (edges != 2) fail($sformatf("clk_fab reset released after %0d edges", edges));
        if (hreadyout) fail("hreadyout high in the cycle after the reset falls");
        @(posedge clk_fab);
        #0.1;
        if (!hreadyout) fail("hreadyout low in the first cycle after the third edge");
        repeat (40) @(posedge clk_sm);

        // reset values
        check_reg(12'h000, 32'h3);
        check_reg(12'h004, TAGS);
        check_reg(12'h008, 32'h0);
        for (int a = 12; a <= 28; a += 4) check_reg(a, 32'h0);
        if (!set_copy_en || !set_count_en || set_req_limit != TAGS) fail("clk_sm settings after reset");

        // settings reach clk_sm within 16 cycles of the data phase
        write_reg(12'h004, 32'h0000_0005);
        start = sm_cycle;
        while (set_req_limit != 9'd5 && sm_cycle - start < 40) @(posedge clk_sm);
        $display("REQ_LIMIT reached clk_sm after %0d cycles", sm_cycle - start);
        if (sm_cycle - start > 16) fail("REQ_LIMIT too late in clk_sm");
        write_reg(12'h000, 32'hffff_fffe);
        start = sm_cycle;
        while (set_copy_en && sm_cycle - start < 40) @(posedge clk_sm);
        if (sm_cycle - start > 16) fail("CTRL too late in clk_sm");
        check_reg(12'h000, 32'h2);
        check_reg(12'h004, 32'h5);

        // back to back: write then read of the same register
        address_phase(12'h004, 1'b1, 3'd2);
        hwdata = 32'h1ff;
        hsel = 1'b1;
        haddr = 12'h004;
        htrans = 2'b11;
        hwrite = 1'b0;
        tick();
        if (!seen_ready) fail("write data phase with wait states");
        hsel = 1'b0;
        htrans = 2'b00;
        data_phase(32'd0, 1'b0, data, waits);
        if (data != 32'h1ff) fail($sformatf("read after write gave %08h", data));
        write_reg(12'h004, TAGS);
        write_reg(12'h000, 32'h3);

        // read-only registers ignore writes
        write_reg(12'h00c, 32'h1234);
        check_reg(12'h00c, 32'h0);

        // errors and idle transfers
        check_error(12'h020, 1'b0, 3'd2);
        check_error(12'h002, 1'b1, 3'd2);
        check_error(12'h000, 1'b0, 3'd1);
        check_error(12'hffc, 1'b1, 3'd2);
        check_reg(12'h000, 32'h3);
        hsel = 1'b1;
        htrans = 2'b01;
        repeat (3) begin
            tick();
            if (!seen_ready || seen_resp) fail("BUSY not answered OKAY at once");
        end
        hsel = 1'b0;
        htrans = 2'b00;

        // counts and their snapshot
        watch_snap = 1'b1;
        worst_gap = 0;
        repeat (20) @(posedge clk_sm);
        inflight <= 9'd77;
        send_events(50);
        repeat (100) @(posedge clk_sm);
        check_reg(12'h008, 32'd77);
        check_reg(12'h00c, copies_sent);
        check_reg(12'h010, 25);
        check_reg(12'h014, 17);
        check_reg(12'h018, retires_sent);
        check_reg(12'h01c, releases_sent);
        $display("snapshot every %0d clk_fab cycles at most", worst_gap);
        if (worst_gap > 32) fail("snapshot interval over 32 cycles");

        // COUNT_EN low stops the counts
        write_reg(12'h000, 32'h1);
        repeat (20) @(posedge clk_sm);
        send_events(10);
        repeat (100) @(posedge clk_sm);
        check_reg(12'h00c, copies_sent - 10);
        write_reg(12'h000, 32'h3);
        copies_sent -= 10;

        // clk_sm reset alone: reads answer at once from the last snapshot
        write_reg(12'h004, 32'h21);
        repeat (40) @(posedge clk_sm);
        watch_snap = 1'b0;
        sm_rst_n <= 1'b0;
        repeat (20) @(posedge clk_fab);
        check_reg(12'h008, 32'h0001_0000 | 32'd77);
        check_reg(12'h00c, copies_sent);
        if (set_req_limit != TAGS) fail("clk_sm copy of REQ_LIMIT not at its reset value");
        @(negedge clk_sm);
        sm_rst_n <= 1'b1;
        while (rst_sm) @(posedge clk_sm);
        start = sm_cycle;
        while (set_req_limit != 9'h21 && sm_cycle - start < 40) @(posedge clk_sm);
        $display("REQ_LIMIT reloaded %0d cycles after the clk_sm reset", sm_cycle - start);
        if (sm_cycle - start > 16) fail("REQ_LIMIT not reloaded within 16 cycles");
        repeat (100) @(posedge clk_sm);
        check_reg(12'h00c, 32'h0);
        check_reg(12'h008, 32'd77);
        copies_sent = 0;

        // clk_fab reset alone: settings back to reset values in clk_sm
        write_reg(12'h000, 32'h0);
        repeat (40) @(posedge clk_sm);
        if (set_copy_en) fail("COPY_EN not cleared in clk_sm");
        @(negedge clk_fab);
        fab_rst_n <= 1'b0;
        repeat (3) @(posedge clk_fab);
        #0.1;
        if (hreadyout) fail("hreadyout high in reset");
        // an address phase offered during the reset is performed after it
        hsel = 1'b1;
        haddr = 12'h004;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
        @(negedge clk_fab);
        fab_rst_n <= 1'b1;
        while (rst_fab) begin
            @(posedge clk_fab);
            #0.1;
        end
        start = sm_cycle;
        while (!set_copy_en && sm_cycle - start < 40) @(posedge clk_sm);
        $display("COPY_EN back to its reset value %0d cycles after the clk_fab reset", sm_cycle - start);
        if (sm_cycle - start > 16) fail("COPY_EN reset value too late in clk_sm");
        tick();
        while (!seen_ready) tick();
        hsel = 1'b0;
        htrans = 2'b00;
        data_phase(32'h7, 1'b0, data, waits);
        check_reg(12'h004, 32'h7);
        check_reg(12'h000, 32'h3);

        // test mode: the tester drives the reset
        test_mode <= 1'b1;
        #1;
        if (rst_sm || rst_fab) fail("test-mode reset with rst_n high");
        sm_rst_n <= 1'b0;
        #0.2;
        if (!rst_sm) fail("test-mode reset does not follow rst_n");
        sm_rst_n <= 1'b1;
        test_mode <= 1'b0;
        repeat (10) @(posedge clk_sm);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
