// Lane records of the requests in flight, one row a tag
module acu_pending_table #(
    parameter LANES = 8
) (
    input  wire                               clk,
    input  wire                               test_mode,
    input  wire                               wr_valid,
    input  wire [$clog2(1024/LANES)-1:0]      wr_tag,
    input  wire [LANES*32-1:0]                wr_data,
    input  wire                               rd_valid,
    input  wire [$clog2(1024/LANES)-1:0]      rd_tag,
    output wire [LANES*32-1:0]                rd_data
);

    localparam [0:0] SPLIT = (LANES == 8) ? 1'b0 : 1'b1;
    localparam       SHIFT = (LANES == 8) ? 0 : 1;

    // At four lanes tag t is half t[0] of row t[7:1]. Macros 0 and 1 hold
    // half 0 and macros 2 and 3 half 1, so a write enables only its own pair
    // and leaves the other request of the row alone.
    wire [6:0]   write_row;
    wire [6:0]   read_row;
    wire [255:0] macro_data;

    assign write_row = wr_tag[SHIFT +: 7];
    assign read_row = rd_tag[SHIFT +: 7];

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_macro
            localparam HALF = index / 2;
            localparam SLICE = SPLIT ? index % 2 : index;

            wire read_enable;
            wire write_enable;

            assign read_enable = rd_valid & (~SPLIT | (rd_tag[0] == HALF[0]));
            assign write_enable = wr_valid & (~SPLIT | (wr_tag[0] == HALF[0]));

            acu_regfile u_ram (
                .clk           (clk),
                .test_mode     (test_mode),
                .read_enable   (read_enable),
                .read_address  (read_row),
                .read_data     (macro_data[index*64 +: 64]),
                .write_enable  (write_enable),
                .write_address (write_row),
                .write_data    (wr_data[SLICE*64 +: 64])
            );
        end

        // copies of the half, each selecting 16 bits
        if (SPLIT) begin : g_half_select
            reg [7:0] read_half;

            always @(posedge clk) begin
                if (rd_valid) begin
                    read_half <= {8{rd_tag[0]}};
                end
            end

            for (index = 0; index < 8; index = index + 1) begin : g_part
                assign rd_data[index*16 +: 16] = read_half[index] ? macro_data[128 + index*16 +: 16]
                                                                  : macro_data[index*16 +: 16];
            end
        end else begin : g_whole_row
            assign rd_data = macro_data;
        end
    endgenerate

endmodule
