// Reset synchronizer of one clock domain
module acu_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst,
    output wire rst_port
);

    reg release_stage1;
    reg release_stage2;
    reg port_stage1;
    reg port_stage2;

    // The only asynchronous-reset flops of the design. They are kept out of
    // scan, and in test mode the tester drives the domain reset directly.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_stage1 <= 1'b0;
            release_stage2 <= 1'b0;
        end else begin
            release_stage1 <= 1'b1;
            release_stage2 <= release_stage1;
        end
    end

    // A second pair gates only the ready and valid ports, so that this net
    // stays small and reaches the port edges within the port budgets. The
    // first pair drives every synchronous reset of the domain.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_stage1 <= 1'b0;
            port_stage2 <= 1'b0;
        end else begin
            port_stage1 <= 1'b1;
            port_stage2 <= port_stage1;
        end
    end

    // The test-mode bypass is built from kit cells that synthesis keeps, so
    // that case analysis on test_mode cuts the path from rst_n in functional
    // mode. Merged into the port gating, it was timed as a path from the pin.
    wire test_mode_n;
    wire release_n;
    wire port_release_n;

    INVx1_ASAP7_75t_R u_bypass_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass_release (
        .A1 (test_mode),
        .A2 (rst_n),
        .B1 (test_mode_n),
        .B2 (release_stage2),
        .Y  (release_n)
    );

    AO22x1_ASAP7_75t_R u_bypass_port (
        .A1 (test_mode),
        .A2 (rst_n),
        .B1 (test_mode_n),
        .B2 (port_stage2),
        .Y  (port_release_n)
    );

    assign rst = ~release_n;
    assign rst_port = ~port_release_n;

endmodule
