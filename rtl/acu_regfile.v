// Pending-table register file macro, deselected in test mode
module acu_regfile (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data
);

    wire read_select;
    wire write_select;

    assign read_select = read_enable & ~test_mode;
    assign write_select = write_enable & ~test_mode;

    // Whole words are written. The half-row writes at four lanes a request
    // use the write enables of the macros instead of the mask.
    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_select),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wen_in    (write_select),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
