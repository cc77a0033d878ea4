// Shared-memory bank macro, deselected in test mode
module acu_bank_ram (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    wire select;
    wire write_select;

    assign select = enable & ~test_mode;
    assign write_select = write & ~test_mode;

    fakeram7_256x256 u_macro (
        .clk     (clk),
        .ce_in   (select),
        .we_in   (write_select),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
