// Simulation model of the 256 x 256 single-port bank macro
module fakeram7_256x256 (
    input  wire         clk,
    output reg  [255:0] rd_out,
    input  wire         we_in,
    input  wire         ce_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in
);

    reg [255:0] memory [0:255];

    // Read data is only defined after a read. A write or a deselected edge
    // leaves it unknown, so that a design relying on it shows up.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= {256{1'bx}};
        end else if (ce_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
