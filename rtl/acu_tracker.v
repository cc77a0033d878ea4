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

    // event stage
    reg         token_q;
    reg  [5:0]  token_warp_q;
    reg  [1:0]  token_group_q;
    reg         wait_q;
    reg  [5:0]  wait_warp_q;
    reg  [1:0]  wait_count_q;
    reg         issue_q;
    reg  [5:0]  issue_warp_q;
    reg  [1:0]  issue_group_q;
    reg         done_q;
    reg  [5:0]  done_warp_q;
    reg  [1:0]  done_group_q;
    reg         beat_q;
    reg  [5:0]  beat_warp_q;
    reg  [1:0]  beat_group_q;
    reg  [3:0]  beat_writes_q;
    reg         beat_final_q;
    reg  [7:0]  retire_q;
    reg  [47:0] retire_warp_q;
    reg  [15:0] retire_group_q;

    always @(posedge clk) begin
        if (rst) begin
            token_q  <= 1'b0;
            wait_q   <= 1'b0;
            issue_q  <= 1'b0;
            done_q   <= 1'b0;
            beat_q   <= 1'b0;
            retire_q <= 8'd0;
        end else begin
            token_q  <= token_valid;
            wait_q   <= wait_valid;
            issue_q  <= issue_valid;
            done_q   <= done_valid;
            beat_q   <= beat_valid;
            retire_q <= retire_valid;
        end
    end

    always @(posedge clk) begin
        token_warp_q   <= token_warp;
        token_group_q  <= token_group;
        wait_warp_q    <= wait_warp;
        wait_count_q   <= wait_count;
        issue_warp_q   <= issue_warp;
        issue_group_q  <= issue_group;
        done_warp_q    <= done_warp;
        done_group_q   <= done_group;
        beat_warp_q    <= beat_warp;
        beat_group_q   <= beat_group;
        beat_writes_q  <= beat_writes;
        beat_final_q   <= beat_final;
        retire_warp_q  <= retire_warp;
        retire_group_q <= retire_group;
    end

    // per warp: counters, oldest pointer, pending wait
    genvar w;
    genvar g;
    genvar b;
    generate
        for (w = 0; w < 48; w = w + 1) begin : g_warp
            wire        token_warp_hit  = token_q & (token_warp_q == w);
            wire        issue_warp_hit  = issue_q & (issue_warp_q == w);
            wire        done_warp_hit   = done_q & (done_warp_q == w);
            wire        beat_warp_hit   = beat_q & (beat_warp_q == w);
            wire        wait_hit        = wait_q & (wait_warp_q == w);
            wire [7:0]  retire_warp_hit;

            for (b = 0; b < 8; b = b + 1) begin : g_bank
                assign retire_warp_hit[b] = retire_q[b] & (retire_warp_q[b*6 +: 6] == w);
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
                    assign retire_hit[b] = retire_warp_hit[b] & (retire_group_q[b*2 +: 2] == g);
                end

                wire       token_hit = token_warp_hit & (token_group_q == g);
                wire       issue_hit = issue_warp_hit & (issue_group_q == g);
                wire       done_hit  = done_warp_hit & (done_group_q == g);
                wire       beat_hit  = beat_warp_hit & (beat_group_q == g);

                wire [3:0] retire_sum = {3'd0, retire_hit[0]} + {3'd0, retire_hit[1]}
                                      + {3'd0, retire_hit[2]} + {3'd0, retire_hit[3]}
                                      + {3'd0, retire_hit[4]} + {3'd0, retire_hit[5]}
                                      + {3'd0, retire_hit[6]} + {3'd0, retire_hit[7]};
                wire [3:0] plus  = {3'd0, token_hit} + {3'd0, issue_hit}
                                 + (beat_hit ? beat_writes_q : 4'd0);
                wire [3:0] minus = retire_sum + {3'd0, done_hit} + {3'd0, beat_hit & beat_final_q};
                wire [COUNT_W+1:0] total = {2'b00, count} + {{(COUNT_W-2){1'b0}}, plus}
                                         - {{(COUNT_W-2){1'b0}}, minus};

                // Never below zero, so a stray event after a reset cannot
                // leave a group that never completes.
                always @(posedge count_clk) begin
                    if (rst) begin
                        count <= {COUNT_W{1'b0}};
                    end else if (total[COUNT_W+1]) begin
                        count <= {COUNT_W{1'b0}};
                    end else begin
                        count <= total[COUNT_W-1:0];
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
