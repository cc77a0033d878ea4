// Shared-memory bank macro, deselected in test mode and after it
module acu_bank_ram (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    // After test mode the LSU write stages, which have no reset, and the
    // copy queue hold whatever shift and capture left in them, and they
    // would write a row at the first clk_sm edges. The stages run on through
    // a reset, so the macro stays deselected until the end of the first
    // domain reset seen after test_mode falls. The tester drives the reset
    // inputs freely in test mode, so test_mode clears reset_seen and a reset
    // counts only at an edge with test_mode low. Both flops are set or
    // cleared directly by test_mode and, like the reset synchronizers, kept
    // out of scan.
    reg reset_seen;
    reg test_hold;

    always @(posedge clk or posedge test_mode) begin
        if (test_mode) begin
            reset_seen <= 1'b0;
        end else if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk or posedge test_mode) begin
        if (test_mode) begin
            test_hold <= 1'b1;
        end else if (reset_seen && !rst) begin
            test_hold <= 1'b0;
        end
    end

    wire select;
    wire write_select;

    assign select = enable & ~test_mode & ~test_hold;
    assign write_select = write & ~test_mode & ~test_hold;

    fakeram7_256x256 u_macro (
        .clk     (clk),
        .ce_in   (select),
        .we_in   (write_select),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
