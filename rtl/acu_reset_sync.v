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

    // Written as AND-OR so that case analysis on test_mode cuts the path
    // from rst_n in functional mode.
    assign rst = (test_mode & ~rst_n) | (~test_mode & ~release_stage2);
    assign rst_port = (test_mode & ~rst_n) | (~test_mode & ~port_stage2);

endmodule
