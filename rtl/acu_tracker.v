// Commit-group tracker. Each warp has four group counters, charged by copy
// tokens, issued requests and queued row writes and discharged when those
// finish. All events of a cycle are registered, applied to every counter in
// the next cycle, and every warp is judged in the cycle after that: the oldest
// pointer moves past each complete committed group in one step, and a pending
// wait releases once no more than its count of committed groups is left.
module acu_tracker (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // intake
    input  wire         token_valid,
    input  wire [5:0]   token_warp,
    input  wire [1:0]   token_group,
    input  wire         commit_valid,
    input  wire [5:0]   commit_warp,
    input  wire         wait_valid,
    input  wire [5:0]   wait_warp,
    input  wire [1:0]   wait_count,
    input  wire [95:0]  open_group,
    output wire [95:0]  oldest_group,

    // coalescer
    input  wire         issue_valid,
    input  wire [5:0]   issue_warp,
    input  wire [1:0]   issue_group,
    input  wire         done_valid,
    input  wire [5:0]   done_warp,
    input  wire [1:0]   done_group,

    // return unit
    input  wire         beat_valid,
    input  wire [5:0]   beat_warp,
    input  wire [1:0]   beat_group,
    input  wire [3:0]   beat_writes,
    input  wire         beat_final,

    // bank slices
    input  wire [7:0]   retire_valid,
    input  wire [47:0]  retire_warp,
    input  wire [15:0]  retire_group,

    output wire [47:0]  rel_valid
);

    // A group holds at most 256 requests (the tag count at 4 lanes), two
    // copy tokens (one per warp buffer) and the row writes queued in the
    // banks, well under 64, so nine bits never overflow.
    localparam COUNT_W = 9;

    // Counter events are decoded before the event stage: each is kept as a
    // one-hot of warp[5:3] (with its valid), a one-hot of warp[2:0] and a
    // one-hot group, so that a counter finds its events with one AND3.
    function automatic [17:0] decode;
        input       valid;
        input [5:0] warp;
        input [1:0] group;
        begin
            decode = {(6'd1 << warp[5:3]) & {6{valid}}, 8'd1 << warp[2:0], 4'd1 << group};
        end
    endfunction

    // event stage
    reg  [17:0]    token_q;
    reg  [17:0]    issue_q;
    reg  [17:0]    done_q;
    reg  [17:0]    beat_q;
    reg  [8*18-1:0] retire_q;
    reg  [4:0]     beat_change_q;
    reg            wait_q;
    reg  [5:0]     wait_warp_q;
    reg  [1:0]     wait_count_q;

    integer n;
    reg [8*18-1:0] retire_decoded;

    always @(*) begin
        for (n = 0; n < 8; n = n + 1) begin
            retire_decoded[n*18 +: 18] = decode(retire_valid[n], retire_warp[n*6 +: 6], retire_group[n*2 +: 2]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            token_q  <= 18'd0;
            issue_q  <= 18'd0;
            done_q   <= 18'd0;
            beat_q   <= 18'd0;
            retire_q <= {8*18{1'b0}};
            wait_q   <= 1'b0;
        end else begin
            token_q  <= decode(token_valid, token_warp, token_group);
            issue_q  <= decode(issue_valid, issue_warp, issue_group);
            done_q   <= decode(done_valid, done_warp, done_group);
            beat_q   <= decode(beat_valid, beat_warp, beat_group);
            retire_q <= retire_decoded;
            wait_q   <= wait_valid;
        end
    end

    // a beat adds its row writes and, when final, drops its own charge
    always @(posedge clk) begin
        beat_change_q <= {1'b0, beat_writes} - {4'd0, beat_final};
        wait_warp_q   <= wait_warp;
        wait_count_q  <= wait_count;
    end

    // per warp: counters, oldest pointer, pending wait
    genvar w;
    genvar g;
    genvar b;
    generate
        for (w = 0; w < 48; w = w + 1) begin : g_warp
            localparam HIGH = 12 + w / 8;
            localparam LOW  = 4 + w % 8;

            wire        token_warp_hit  = token_q[HIGH] & token_q[LOW];
            wire        issue_warp_hit  = issue_q[HIGH] & issue_q[LOW];
            wire        done_warp_hit   = done_q[HIGH] & done_q[LOW];
            wire        beat_warp_hit   = beat_q[HIGH] & beat_q[LOW];
            wire        wait_hit        = wait_q & (wait_warp_q == w);
            wire [7:0]  retire_warp_hit;

            for (b = 0; b < 8; b = b + 1) begin : g_bank
                assign retire_warp_hit[b] = retire_q[b*18 + HIGH] & retire_q[b*18 + LOW];
            end

            // the counters load only when an event names this warp
            wire warp_event = token_warp_hit | issue_warp_hit | done_warp_hit
                            | beat_warp_hit | (|retire_warp_hit);
            wire count_clk;

            acu_clock_gate u_gate (
                .clk     (clk),
                .en      (warp_event | rst),
                .test_en (scan_en),
                .gclk    (count_clk)
            );

            wire [3:0] zero;

            for (g = 0; g < 4; g = g + 1) begin : g_group
                reg  [COUNT_W-1:0] count;
                wire [7:0] retire_hit;

                for (b = 0; b < 8; b = b + 1) begin : g_bank
                    assign retire_hit[b] = retire_warp_hit[b] & retire_q[b*18 + g];
                end

                wire token_hit = token_warp_hit & token_q[g];
                wire issue_hit = issue_warp_hit & issue_q[g];
                wire done_hit  = done_warp_hit & done_q[g];
                wire beat_hit  = beat_warp_hit & beat_q[g];

                wire [3:0] retire_sum = {3'd0, retire_hit[0]} + {3'd0, retire_hit[1]}
                                      + {3'd0, retire_hit[2]} + {3'd0, retire_hit[3]}
                                      + {3'd0, retire_hit[4]} + {3'd0, retire_hit[5]}
                                      + {3'd0, retire_hit[6]} + {3'd0, retire_hit[7]};
                wire [4:0] beat_change = beat_hit ? beat_change_q : 5'd0;

                // The events are added to the low four bits only, giving -10
                // to 25, and the upper bits take the carry or borrow through
                // increment and decrement terms prepared from the count alone.
                wire [5:0] low_total = {2'b00, count[3:0]} + {beat_change[4], beat_change}
                                     + {5'd0, token_hit} + {5'd0, issue_hit}
                                     - {5'd0, done_hit} - {2'd0, retire_sum};
                wire       carry     = (low_total[5:4] == 2'b01);
                wire       borrow    = low_total[5];
                wire [4:0] high      = count[8:4];
                wire [4:0] high_ones;
                wire [4:0] high_zeros;
                wire [4:0] high_next;

                assign high_ones[0]  = 1'b1;
                assign high_zeros[0] = 1'b1;

                for (b = 1; b < 5; b = b + 1) begin : g_high
                    assign high_ones[b]  = high_ones[b-1] & high[b-1];
                    assign high_zeros[b] = high_zeros[b-1] & ~high[b-1];
                end

                assign high_next = high ^ (({5{carry}} & high_ones) | ({5{borrow}} & high_zeros));

                // Never below zero, so a stray event after a reset cannot
                // leave a group that never completes.
                wire below_zero = borrow & high_zeros[4] & ~high[4];

                always @(posedge count_clk) begin
                    if (rst) begin
                        count <= {COUNT_W{1'b0}};
                    end else if (below_zero) begin
                        count <= {COUNT_W{1'b0}};
                    end else begin
                        count <= {high_next, low_total[3:0]};
                    end
                end

                assign zero[g] = (count == {COUNT_W{1'b0}});
            end

            // in-order completion
            reg  [1:0] oldest;
            wire [1:0] open     = open_group[w*2 +: 2];
            wire [1:0] distance = open - oldest;
            wire [1:0] second   = oldest + 2'd1;
            wire [1:0] third    = oldest + 2'd2;
            wire       done0    = (distance != 2'd0) & zero[oldest];
            wire       done1    = done0 & (distance[1]) & zero[second];
            wire       done2    = done1 & (distance == 2'd3) & zero[third];
            wire [1:0] advance  = {1'b0, done0} + {1'b0, done1} + {1'b0, done2};
            wire [1:0] left     = distance - advance;

            // wait judge; a new wait replaces a pending one
            reg        wait_pending;
            reg  [1:0] wait_limit;
            wire       wait_active = wait_hit | wait_pending;
            wire [1:0] limit       = wait_hit ? wait_count_q : wait_limit;
            wire       release_now = wait_active & (left <= limit);
            reg        release_q;

            always @(posedge clk) begin
                if (rst) begin
                    oldest       <= 2'd0;
                    wait_pending <= 1'b0;
                    wait_limit   <= 2'd0;
                    release_q    <= 1'b0;
                end else begin
                    oldest       <= oldest + advance;
                    wait_pending <= wait_active & ~release_now;
                    wait_limit   <= limit;
                    release_q    <= release_now;
                end
            end

            assign oldest_group[w*2 +: 2] = oldest;
            assign rel_valid[w]           = release_q;
        end
    endgenerate

endmodule
