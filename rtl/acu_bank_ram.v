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
    // would write a row at the first clk_sm edges. So the macro stays
    // deselected from test mode until the domain's reset has ended. The flop
    // is set directly by test_mode and, like the reset synchronizers, kept
    // out of scan.
    reg test_hold;

    always @(posedge clk or posedge test_mode) begin
        if (test_mode) begin
            test_hold <= 1'b1;
        end else if (!rst) begin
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
