// One shared-memory bank with its scheduler. LSU accesses come from the
// port's input registers, are registered once more here and always get the
// bank; a write reads the row and writes the merged row on the next edge.
// Copy rows from the return unit take the free bank cycles: a whole row that
// finds the queue empty is written as it arrives, any other row waits in a
// two-row queue, and a partial row is read into the head of the queue before
// it is written. The slice grants the return unit one row a cycle while the
// queue has room for every row granted, and a copy row that has waited 32
// cycles asks the port for reserved cycles.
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

    // copy rows from the return unit
    input  wire         cw_valid,
    output reg          cw_ready,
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

    genvar word;
    genvar group;
    integer byte_index;

    wire [255:0] ram_read_data;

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
    reg        write_phase;
    reg        read_done;
    reg [7:0]  read_half;
    reg [7:0]  write_word;
    reg [31:0] write_lsu;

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

    // Copies of the half and of the write phase, each driving a part of the
    // wide multiplexers, and the bytes that the LSU write takes.
    always @(posedge clk) begin
        read_half <= {8{access_half}};
        write_word <= {8{access_valid & access_write}};
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
            write_lsu[byte_index] <= (access_half == byte_index[4]) & access_wmask[byte_index % 16];
        end
    end

    // copy queue
    reg         head_valid;
    reg [7:0]   head_row;
    wire [255:0] head_data;
    reg [7:0]   head_words;
    reg         head_full;
    reg [5:0]   head_warp;
    reg [1:0]   head_group;
    reg         head_merged;
    reg [7:0]   head_copy;
    reg         second_valid;
    reg [7:0]   second_row;
    reg [255:0] second_data;
    reg [7:0]   second_words;
    reg         second_full;
    reg [5:0]   second_warp;
    reg [1:0]   second_group;
    reg         copy_fetched;
    reg [7:0]   fetch_word;
    wire [7:0]  arrive_words;
    wire        arrive_full;
    wire        lsu_cycle;
    wire        head_ready;
    wire        head_write;
    wire        copy_read;
    wire        bypass;
    wire        copy_write;
    wire        arrive_store;
    wire        head_stays;
    wire        head_load;
    wire        second_load;
    wire        head_valid_next;
    wire        second_valid_next;
    wire        merge_load;
    wire        merge_stale;
    wire        second_clk;

    generate
        for (word = 0; word < 8; word = word + 1) begin : g_arrive
            assign arrive_words[word] = &cw_mask[word*4 +: 4];
        end
    endgenerate

    assign arrive_full = &arrive_words;

    // bank cycle owner
    assign lsu_cycle = access_valid | write_phase;
    assign head_ready = head_full | head_merged | copy_fetched;
    assign head_write = head_valid & ~lsu_cycle & head_ready;
    assign copy_read = head_valid & ~lsu_cycle & ~head_ready;
    assign bypass = cw_valid & arrive_full & ~lsu_cycle & ~head_valid;
    assign copy_write = head_write | bypass;

    // The grants keep the queue from overflowing: an arriving row that
    // cannot be written goes to the head, or behind it.
    assign arrive_store = cw_valid & ~bypass;
    assign head_stays = head_valid & ~head_write;
    assign head_load = ~head_stays & (second_valid | arrive_store);
    assign second_load = arrive_store & (head_stays | second_valid);
    assign head_valid_next = head_stays | second_valid | arrive_store;
    assign second_valid_next = second_load | (second_valid & head_stays);

    // An LSU write to the head's row after the merge read makes the merged
    // bytes stale, and the row is read again.
    assign merge_load = copy_fetched & ~head_write;
    assign merge_stale = write_phase & (access_row == head_row);

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            head_copy <= 8'd0;
            head_merged <= 1'b0;
            second_valid <= 1'b0;
            copy_fetched <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            head_copy <= {8{head_valid_next}};
            head_merged <= head_stays & (head_merged | merge_load) & ~merge_stale;
            second_valid <= second_valid_next;
            copy_fetched <= copy_read;
        end
    end

    // words that a partial write takes from the read, known from the read
    always @(posedge clk) begin
        fetch_word <= {8{copy_read}} & ~head_words;
    end

    wire head_clk;

    acu_clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_load | rst),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    always @(posedge head_clk) begin
        head_row <= second_valid ? second_row : cw_row;
        head_words <= second_valid ? second_words : arrive_words;
        head_full <= second_valid ? second_full : arrive_full;
        head_warp <= second_valid ? second_warp : cw_warp;
        head_group <= second_valid ? second_group : cw_group;
    end

    // Each word of the head loads with a new row, or with the read data
    // where the copy leaves it alone.
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_head_word
            reg  [31:0] word_data;
            wire        word_clk;

            acu_clock_gate u_word_gate (
                .clk     (clk),
                .en      (head_load | (merge_load & ~head_words[word]) | rst),
                .test_en (scan_en),
                .gclk    (word_clk)
            );

            always @(posedge word_clk) begin
                if (merge_load) begin
                    word_data <= ram_read_data[word*32 +: 32];
                end else if (second_valid) begin
                    word_data <= second_data[word*32 +: 32];
                end else begin
                    word_data <= cw_data[word*32 +: 32];
                end
            end

            assign head_data[word*32 +: 32] = word_data;
        end
    endgenerate

    acu_clock_gate u_second_gate (
        .clk     (clk),
        .en      (second_load | rst),
        .test_en (scan_en),
        .gclk    (second_clk)
    );

    always @(posedge second_clk) begin
        second_row <= cw_row;
        second_data <= cw_data;
        second_words <= arrive_words;
        second_full <= arrive_full;
        second_warp <= cw_warp;
        second_group <= cw_group;
    end

    // write data, byte by byte
    reg  [255:0] ram_write_data;
    reg  [2:0]   word_index;

    always @(*) begin
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
            word_index = byte_index[4:2];
            if (write_word[word_index]) begin
                ram_write_data[byte_index*8 +: 8] = write_lsu[byte_index] ? access_wdata[(byte_index % 16)*8 +: 8]
                                                                          : ram_read_data[byte_index*8 +: 8];
            end else if (fetch_word[word_index]) begin
                ram_write_data[byte_index*8 +: 8] = ram_read_data[byte_index*8 +: 8];
            end else if (head_copy[word_index]) begin
                ram_write_data[byte_index*8 +: 8] = head_data[byte_index*8 +: 8];
            end else begin
                ram_write_data[byte_index*8 +: 8] = cw_data[byte_index*8 +: 8];
            end
        end
    end

    acu_bank_ram u_ram (
        .clk        (clk),
        .rst        (rst),
        .test_mode  (test_mode),
        .enable     (lsu_cycle | copy_write | copy_read),
        .write      (write_phase | copy_write),
        .address    (lsu_cycle ? access_row : (head_valid ? head_row : cw_row)),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    // grant to the return unit
    // A row granted now lands three cycles later, after the rows of the two
    // grants before it, and the queue must have room for all of them if the
    // LSU takes the bank from the next cycle on. Counted are the rows in the
    // queue after this edge, the next row if it cannot be written as it
    // lands, and the one after; a head that is sure to be written next cycle
    // makes one place. The return unit sends nothing in the two cycles after
    // a partial row, so those grants are not counted.
    reg  grant_last;
    reg  partial_last;
    wire arrive_partial;
    wire head_ready_next;
    wire head_write_next;
    wire near_stuck;
    wire far_row;
    wire busy_next;
    wire grant_next;

    assign busy_next = lp_valid | (access_valid & access_write);
    assign arrive_partial = cw_valid & ~arrive_full;
    assign head_ready_next = head_stays ? (head_full | copy_read | ((head_merged | merge_load) & ~merge_stale))
                                        : (second_valid ? second_full : arrive_full);
    assign head_write_next = head_valid_next & ~busy_next & head_ready_next;
    assign near_stuck = grant_last & ~arrive_partial & ~partial_last & (head_valid_next | busy_next);
    assign far_row = cw_ready & ~arrive_partial;

    // at most one of the head, the second, the near and the far row, or two
    // when the head is written next cycle
    assign grant_next = head_write_next ? ~((second_valid_next & near_stuck) | (second_valid_next & far_row)
                                            | (near_stuck & far_row))
                                        : ~second_valid_next & ~((head_valid_next & near_stuck)
                                            | (head_valid_next & far_row) | (near_stuck & far_row));

    always @(posedge clk) begin
        if (rst) begin
            cw_ready <= 1'b0;
            grant_last <= 1'b0;
            partial_last <= 1'b0;
        end else begin
            cw_ready <= grant_next;
            grant_last <= cw_ready;
            partial_last <= arrive_partial;
        end
    end

    // LSU read register
    // It is cleared from a registered copy of the reset, at the second edge
    // of a reset, so that the wide reset tree stays out of this path. The
    // port's output register takes the cleared value one edge later.
    reg  read_clear;
    wire read_clk;

    always @(posedge clk) begin
        read_clear <= rst;
    end

    acu_clock_gate u_read_gate (
        .clk     (clk),
        .en      (read_done | read_clear),
        .test_en (scan_en),
        .gclk    (read_clk)
    );

    generate
        for (group = 0; group < 8; group = group + 1) begin : g_read
            always @(posedge read_clk) begin
                if (read_clear) begin
                    sl_rdata[group*16 +: 16] <= 16'd0;
                end else begin
                    sl_rdata[group*16 +: 16] <= read_half[group] ? ram_read_data[128 + group*16 +: 16]
                                                                 : ram_read_data[group*16 +: 16];
                end
            end
        end
    endgenerate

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
    wire      wait_expired;

    assign wait_expired = head_stays & (&wait_count);

    always @(posedge clk) begin
        if (rst || !head_stays) begin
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
            block_next <= wait_expired & ~head_full;
        end
    end

    // retire event
    // The fields also load from a row that arrives without being written,
    // which keeps the arrival out of the enable.
    always @(posedge clk) begin
        if (rst) begin
            retire_valid <= 1'b0;
            retire_warp <= 6'd0;
            retire_group <= 2'd0;
        end else begin
            retire_valid <= copy_write;
            if (head_write | (cw_valid & ~head_valid)) begin
                retire_warp <= head_valid ? head_warp : cw_warp;
                retire_group <= head_valid ? head_group : cw_group;
            end
        end
    end

endmodule
