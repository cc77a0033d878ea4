// LSU port: the notch-edge registers of the eight bank slots. Accesses are
// registered on input and read data on output; the banks' own channel
// registers and the macro make up the rest of the five-cycle read. Each
// slot's ready is low in the cycle after an accepted write and in the cycles
// that its bank reserves for a copy write.
module acu_lsu_port (
    input  wire              clk,
    input  wire              rst,
    input  wire              scan_en,

    // LSU slots
    input  wire [7:0]        lsu_valid,
    input  wire [7:0]        lsu_write,
    input  wire [8*8-1:0]    lsu_row,
    input  wire [7:0]        lsu_half,
    input  wire [8*128-1:0]  lsu_wdata,
    input  wire [8*16-1:0]   lsu_wmask,
    output wire [7:0]        lsu_ready,
    output wire [7:0]        lsu_rvalid,
    output wire [8*128-1:0]  lsu_rdata,

    // to and from the bank slices
    output wire [7:0]        lp_valid,
    output wire [7:0]        lp_write,
    output wire [8*8-1:0]    lp_row,
    output wire [7:0]        lp_half,
    output wire [8*128-1:0]  lp_wdata,
    output wire [8*16-1:0]   lp_wmask,
    input  wire [7:0]        sl_rvalid,
    input  wire [8*128-1:0]  sl_rdata,
    input  wire [7:0]        sl_block
);

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_slot
            reg         ready;
            reg         reserve_owed;
            reg         access_valid;
            reg         access_write;
            reg [7:0]   access_row;
            reg         access_half;
            reg [127:0] access_wdata;
            reg [15:0]  access_wmask;
            reg         read_valid;
            reg [127:0] read_data;
            wire        accept;
            wire        write_accept;
            wire        input_clk;
            wire        output_clk;

            // The port sees ready and read valid gated with the domain reset
            // at the top level, so nothing is taken in reset.
            assign lsu_ready[bank] = ready;
            assign accept = lsu_valid[bank] & ready & ~rst;
            assign write_accept = accept & lsu_write[bank];

            // ready and reserved cycles
            // A reserved cycle that falls on the low cycle after a write does
            // not free a bank cycle, so it is owed and taken right after the
            // bank's request ends.
            always @(posedge clk) begin
                if (rst) begin
                    ready <= 1'b0;
                    reserve_owed <= 1'b0;
                end else begin
                    ready <= ~write_accept & ~sl_block[bank] & ~reserve_owed;
                    reserve_owed <= sl_block[bank] & (reserve_owed | write_accept);
                end
            end

            // input registers
            acu_clock_gate u_input_gate (
                .clk     (clk),
                .en      (accept | rst),
                .test_en (scan_en),
                .gclk    (input_clk)
            );

            // Accept is low in reset, which clears this register; it is not
            // reset itself so that a write accepted just before the reset
            // still reaches its bank.
            always @(posedge clk) begin
                access_valid <= accept;
            end

            always @(posedge input_clk) begin
                access_write <= lsu_write[bank];
                access_row <= lsu_row[bank*8 +: 8];
                access_half <= lsu_half[bank];
                access_wdata <= lsu_wdata[bank*128 +: 128];
                access_wmask <= lsu_wmask[bank*16 +: 16];
            end

            assign lp_valid[bank] = access_valid;
            assign lp_write[bank] = access_write;
            assign lp_row[bank*8 +: 8] = access_row;
            assign lp_half[bank] = access_half;
            assign lp_wdata[bank*128 +: 128] = access_wdata;
            assign lp_wmask[bank*16 +: 16] = access_wmask;

            // output registers
            // The bank clears its read register at the second edge of a
            // reset, so this one also loads at the edge after the reset.
            reg reset_last;

            always @(posedge clk) begin
                reset_last <= rst;
            end

            acu_clock_gate u_output_gate (
                .clk     (clk),
                .en      (sl_rvalid[bank] | rst | reset_last),
                .test_en (scan_en),
                .gclk    (output_clk)
            );

            always @(posedge clk) begin
                if (rst) begin
                    read_valid <= 1'b0;
                end else begin
                    read_valid <= sl_rvalid[bank];
                end
            end

            always @(posedge output_clk) begin
                read_data <= sl_rdata[bank*128 +: 128];
            end

            assign lsu_rvalid[bank] = read_valid;
            assign lsu_rdata[bank*128 +: 128] = read_data;
        end
    endgenerate

endmodule
