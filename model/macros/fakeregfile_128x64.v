// Simulation model of the 128 x 64 register file macro (one read, one write port)
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    output reg  [63:0] rdata_out,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];

    // masked write
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read data is unknown after an edge without a read.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
