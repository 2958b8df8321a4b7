// ============================================================================
// pfe_stride.sv          Stride streams and speculative reads
// ============================================================================

module pfe_stride (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        train,
    input  logic [40:0] train_address,
    input  logic [1:0]  train_length,

    input  logic [3:0]  depth,
    output logic        spec_valid,
    output logic [41:0] spec_la,
    input  logic        spec_take
);

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------

    // Addresses are in 128 B units. next is last + stride, kept so that a
    // match needs no adder. A stride is learnt only inside a 4 MB region.
    localparam int STREAMS = 16;

    logic [STREAMS-1:0] stream_valid;
    logic [40:0]        stream_last   [STREAMS];
    logic [40:0]        stream_next   [STREAMS];
    logic [15:0]        stream_stride [STREAMS];
    logic [1:0]         stream_length [STREAMS];
    logic [1:0]         stream_confidence [STREAMS];
    logic [3:0]         stream_issued [STREAMS];
    logic [3:0]         stream_age    [STREAMS];

    // ------------------------------------------------------------------------
    // Training input register
    // ------------------------------------------------------------------------

    // The demand request that trains the streams is registered before the
    // match. Taken straight from the splitter, the ingress head, the match
    // against all 16 streams and the select of the target stream's fields
    // made one path that missed setup at the slow corner by 15.4 ps (sign-off
    // run full-1, u_ingress.head_pkt to u_stride.update_last).
    logic        match;
    logic [40:0] match_address;
    logic [1:0]  match_length;

    always_ff @(posedge clk) begin
        if (rst) begin
            match <= 1'b0;
        end else begin
            match <= train;
        end
    end

    always_ff @(posedge clk) begin
        if (train) begin
            match_address <= train_address;
            match_length  <= train_length;
        end
    end

    // ------------------------------------------------------------------------
    // Training match
    // ------------------------------------------------------------------------

    logic [STREAMS-1:0] exact_match;
    logic [STREAMS-1:0] region_match;
    logic [STREAMS-1:0] oldest;
    logic [3:0]         exact_index;
    logic [3:0]         region_index;
    logic [3:0]         oldest_index;
    logic [3:0]         target;
    logic               target_exact;
    logic               target_region;

    always_comb begin
        exact_index  = '0;
        region_index = '0;
        oldest_index = '0;
        for (int i = STREAMS - 1; i >= 0; i--) begin
            exact_match[i]  = stream_valid[i] & (stream_stride[i] != '0) & (stream_next[i] == match_address);
            region_match[i] = stream_valid[i] & (stream_last[i][40:15] == match_address[40:15]);
            oldest[i]       = (stream_age[i] == 4'd15);
            if (exact_match[i]) begin
                exact_index = 4'(i);
            end
            if (region_match[i]) begin
                region_index = 4'(i);
            end
            if (oldest[i]) begin
                oldest_index = 4'(i);
            end
        end
    end

    assign target_exact  = |exact_match;
    assign target_region = ~target_exact & (|region_match);

    always_comb begin
        if (target_exact) begin
            target = exact_index;
        end else if (target_region) begin
            target = region_index;
        end else begin
            target = oldest_index;
        end
    end

    // ------------------------------------------------------------------------
    // Training register
    // ------------------------------------------------------------------------

    // The match and the target stream's fields are registered, and the
    // stream is written in the next cycle, two cycles after the request was
    // taken. The splitter takes a request at most every second cycle, so the
    // next request's match, one cycle after it is taken, sees the written
    // stream.
    logic        update;
    logic [40:0] update_address;
    logic [1:0]  update_length;
    logic [3:0]  update_target;
    logic        update_exact;
    logic        update_region;
    logic [40:0] update_last;
    logic [15:0] update_stride;
    logic [1:0]  update_confidence;

    always_ff @(posedge clk) begin
        if (rst) begin
            update <= 1'b0;
        end else begin
            update <= match;
        end
    end

    always_ff @(posedge clk) begin
        if (match) begin
            update_address    <= match_address;
            update_length     <= match_length;
            update_target     <= target;
            update_exact      <= target_exact;
            update_region     <= target_region;
            update_last       <= stream_last[target];
            update_stride     <= stream_stride[target];
            update_confidence <= stream_confidence[target];
        end
    end

    // ------------------------------------------------------------------------
    // New stream values
    // ------------------------------------------------------------------------

    // A learnt stride gives next = 2 * address - last, one subtraction
    // instead of a subtraction and an addition in series.
    logic [15:0] learnt_stride;
    logic [40:0] exact_next;
    logic [40:0] learnt_next;
    logic [15:0] new_stride;
    logic [1:0]  new_confidence;
    logic [40:0] new_next;

    assign learnt_stride = {1'b0, update_address[14:0]} - {1'b0, update_last[14:0]};
    assign exact_next    = update_address + {{25{update_stride[15]}}, update_stride};
    assign learnt_next   = {update_address[39:0], 1'b0} - update_last;

    always_comb begin
        if (update_exact) begin
            new_stride     = update_stride;
            new_confidence = (update_confidence == 2'd3) ? 2'd3 : update_confidence + 2'd1;
            new_next       = exact_next;
        end else if (update_region) begin
            new_stride     = learnt_stride;
            new_confidence = {1'b0, learnt_stride != '0};
            new_next       = learnt_next;
        end else begin
            new_stride     = '0;
            new_confidence = 2'd0;
            new_next       = update_address;
        end
    end

    // ------------------------------------------------------------------------
    // Stream update
    // ------------------------------------------------------------------------

    logic [STREAMS-1:0] stream_load;
    logic [STREAMS-1:0] stream_clock;
    logic [STREAMS-1:0] issue_here;
    logic [3:0]         issue_index;

    for (genvar i = 0; i < STREAMS; i++) begin : g_stream
        pfe_clock_gate u_stream_gate (
            .clk         (clk),
            .enable      (stream_load[i]),
            .test_enable (scan_en),
            .gated_clk   (stream_clock[i])
        );

        logic [40:0] last_stored;
        logic [40:0] next_stored;
        logic [15:0] stride_stored;
        logic [1:0]  length_stored;

        always_ff @(posedge stream_clock[i]) begin
            last_stored   <= update_address;
            next_stored   <= new_next;
            stride_stored <= new_stride;
            length_stored <= update_length;
        end

        assign stream_last[i]   = last_stored;
        assign stream_next[i]   = next_stored;
        assign stream_stride[i] = stride_stored;
        assign stream_length[i] = length_stored;
    end

    always_comb begin
        for (int i = 0; i < STREAMS; i++) begin
            stream_load[i] = update & (update_target == 4'(i));
            issue_here[i]  = spec_take & (issue_index == 4'(i));
        end
    end

    // Least recently used: the trained stream goes to age 0 and every
    // younger one ages by one, so ages stay a permutation of 0 to 15.
    always_ff @(posedge clk) begin
        for (int i = 0; i < STREAMS; i++) begin
            if (rst) begin
                stream_valid[i] <= 1'b0;
                stream_age[i]   <= 4'(i);
            end else if (stream_load[i]) begin
                stream_valid[i]      <= 1'b1;
                stream_age[i]        <= 4'd0;
                stream_confidence[i] <= new_confidence;
                stream_issued[i]     <= 4'd0;
            end else begin
                if (update && (stream_age[i] < stream_age[update_target])) begin
                    stream_age[i] <= stream_age[i] + 4'd1;
                end
                if (issue_here[i]) begin
                    stream_issued[i] <= stream_issued[i] + 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Speculative reads
    // ------------------------------------------------------------------------

    // A trained stream reads the 64 B lines of the request it predicts,
    // at most depth of them, and starts again at each demand request.
    logic [STREAMS-1:0] stream_ready;
    logic [3:0]         ready_index;
    logic               candidate_clear;

    always_comb begin
        ready_index = '0;
        for (int i = STREAMS - 1; i >= 0; i--) begin
            stream_ready[i] = stream_valid[i] & (stream_confidence[i] == 2'd3)
                            & (stream_issued[i] < depth) & (stream_issued[i][3] == 1'b0)
                            & (stream_issued[i][2:0] <= {stream_length[i], 1'b1});
            if (stream_ready[i]) begin
                ready_index = 4'(i);
            end
        end
    end

    // The candidate is registered. It is withdrawn for one cycle after it
    // is taken or its stream is written, so that the next one is computed
    // from the updated stream. At most one speculative read leaves every
    // second cycle.
    assign candidate_clear = spec_take | update;

    always_ff @(posedge clk) begin
        if (rst) begin
            spec_valid <= 1'b0;
        end else begin
            spec_valid <= (|stream_ready) & ~candidate_clear;
        end
    end

    always_ff @(posedge clk) begin
        issue_index <= ready_index;
        spec_la     <= {stream_next[ready_index], 1'b0} + {38'b0, stream_issued[ready_index]};
    end

endmodule
