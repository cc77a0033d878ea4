// One shared-memory bank with its scheduler. LSU accesses come from the
// port's input registers, are registered once more here and always get the
// bank; a write reads the row and writes the merged row on the next edge.
// Copy writes from the return unit take the free bank cycles: a whole row is
// written at once, a partial row is first read into the merge register. A
// copy write that has waited 32 cycles asks the port for reserved cycles.
module acu_bank_slice (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         test_mode,

    // LSU access from the port's input registers
    input  wire         lp_valid,
    input  wire         lp_write,
    input  wire [7:0]   lp_row,
    input  wire         lp_half,
    input  wire [127:0] lp_wdata,
    input  wire [15:0]  lp_wmask,
    output reg          sl_rvalid,
    output reg  [127:0] sl_rdata,
    output reg          sl_block,

    // copy write from the return unit
    input  wire         cw_valid,
    output wire         cw_ready,
    input  wire [7:0]   cw_row,
    input  wire [255:0] cw_data,
    input  wire [31:0]  cw_mask,
    input  wire [5:0]   cw_warp,
    input  wire [1:0]   cw_group,

    // retired copy writes
    output reg          retire_valid,
    output reg  [5:0]   retire_warp,
    output reg  [1:0]   retire_group
);

    // LSU access register in the channel
    reg         access_valid;
    reg         access_write;
    reg [7:0]   access_row;
    reg         access_half;
    reg [127:0] access_wdata;
    reg [15:0]  access_wmask;
    wire        access_clk;

    // The reset opens this gate too, except at the edge after an access
    // reaches the bank: a write accepted before the reset still needs its
    // data for the second bank cycle.
    acu_clock_gate u_access_gate (
        .clk     (clk),
        .en      (lp_valid | (rst & ~access_valid)),
        .test_en (scan_en),
        .gclk    (access_clk)
    );

    always @(posedge access_clk) begin
        access_write <= lp_write;
        access_row <= lp_row;
        access_half <= lp_half;
        access_wdata <= lp_wdata;
        access_wmask <= lp_wmask;
    end

    // A write reads its row in one bank cycle and writes it in the next from
    // the same access register, as the port accepts nothing in between.
    // These two stages have no reset, so that a write accepted before a reset
    // is still performed; the port accepts nothing in reset, which empties
    // them within two edges. Reads in flight are dropped.
    reg write_phase;
    reg read_done;
    reg read_half;

    always @(posedge clk) begin
        access_valid <= lp_valid;
        write_phase <= access_valid & access_write;
    end

    always @(posedge clk) begin
        if (rst) begin
            read_done <= 1'b0;
        end else begin
            read_done <= access_valid & ~access_write;
        end
    end

    always @(posedge clk) begin
        read_half <= access_half;
    end

    // bank cycle owner
    wire lsu_cycle;
    wire copy_full;
    wire merge_ready;
    wire copy_write;
    wire copy_read;
    reg  copy_fetched;
    reg  merge_valid;

    assign lsu_cycle = access_valid | write_phase;
    assign copy_full = &cw_mask;
    assign merge_ready = copy_fetched | merge_valid;
    assign copy_write = cw_valid & ~lsu_cycle & (copy_full | merge_ready);
    assign copy_read = cw_valid & ~lsu_cycle & ~copy_full & ~merge_ready;
    assign cw_ready = copy_write;

    // write data, byte by byte
    wire [255:0] ram_read_data;
    reg  [255:0] merge_data;
    reg  [255:0] ram_write_data;
    reg          lsu_byte;
    reg          take_lsu;
    reg          take_copy;
    reg          take_read;
    reg          take_merge;
    integer      byte_index;

    always @(*) begin
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
            lsu_byte = (access_half == byte_index[4]) & access_wmask[byte_index % 16];
            take_lsu = write_phase & lsu_byte;
            take_copy = ~write_phase & cw_mask[byte_index];
            take_read = write_phase ? ~lsu_byte : (~cw_mask[byte_index] & copy_fetched);
            take_merge = ~write_phase & ~cw_mask[byte_index] & ~copy_fetched;
            ram_write_data[byte_index*8 +: 8] = ({8{take_lsu}} & access_wdata[(byte_index % 16)*8 +: 8])
                                              | ({8{take_copy}} & cw_data[byte_index*8 +: 8])
                                              | ({8{take_read}} & ram_read_data[byte_index*8 +: 8])
                                              | ({8{take_merge}} & merge_data[byte_index*8 +: 8]);
        end
    end

    acu_bank_ram u_ram (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (lsu_cycle | copy_write | copy_read),
        .write      (write_phase | copy_write),
        .address    (lsu_cycle ? access_row : cw_row),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    // merge register
    // An LSU write to the head's row after the merge read makes the copy
    // stale, and the row is read again.
    wire merge_load;
    wire merge_stale;
    wire merge_clk;

    assign merge_load = copy_fetched & ~copy_write;
    assign merge_stale = write_phase & (access_row == cw_row);

    always @(posedge clk) begin
        if (rst) begin
            copy_fetched <= 1'b0;
            merge_valid <= 1'b0;
        end else begin
            copy_fetched <= copy_read;
            merge_valid <= (merge_valid | merge_load) & ~copy_write & ~merge_stale;
        end
    end

    acu_clock_gate u_merge_gate (
        .clk     (clk),
        .en      (merge_load | rst),
        .test_en (scan_en),
        .gclk    (merge_clk)
    );

    always @(posedge merge_clk) begin
        merge_data <= ram_read_data;
    end

    // LSU read register
    // Both half selects are low in reset, so the read data starts at zero.
    wire read_clk;
    wire select_low;
    wire select_high;

    assign select_low = ~rst & ~read_half;
    assign select_high = ~rst & read_half;

    acu_clock_gate u_read_gate (
        .clk     (clk),
        .en      (read_done | rst),
        .test_en (scan_en),
        .gclk    (read_clk)
    );

    always @(posedge read_clk) begin
        sl_rdata <= ({128{select_low}} & ram_read_data[127:0]) | ({128{select_high}} & ram_read_data[255:128]);
    end

    always @(posedge clk) begin
        if (rst) begin
            sl_rvalid <= 1'b0;
        end else begin
            sl_rvalid <= read_done;
        end
    end

    // progress rule
    // After 32 cycles of waiting the head asks for one reserved cycle, or two
    // for a partial row; the port turns each into a cycle with no LSU access.
    reg [4:0] wait_count;
    reg       block_next;
    wire      head_waiting;
    wire      wait_expired;

    assign head_waiting = cw_valid & ~copy_write;
    assign wait_expired = head_waiting & (&wait_count);

    always @(posedge clk) begin
        if (rst || !head_waiting) begin
            wait_count <= 5'd0;
        end else begin
            wait_count <= wait_count + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sl_block <= 1'b0;
            block_next <= 1'b0;
        end else begin
            sl_block <= wait_expired | block_next;
            block_next <= wait_expired & ~copy_full;
        end
    end

    // retire event
    always @(posedge clk) begin
        if (rst) begin
            retire_valid <= 1'b0;
            retire_warp <= 6'd0;
            retire_group <= 2'd0;
        end else begin
            retire_valid <= copy_write;
            if (copy_write) begin
                retire_warp <= cw_warp;
                retire_group <= cw_group;
            end
        end
    end

endmodule
