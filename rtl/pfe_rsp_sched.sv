// ============================================================================
// pfe_rsp_sched.sv       Line selection and copy into staging
// ============================================================================

module pfe_rsp_sched (
    input  logic        clk,
    input  logic        rst,

    input  logic [63:0] eligible,
    input  logic        staging_room,
    output logic        select,
    output logic [5:0]  select_index,
    input  logic [5:0]  select_line0,
    input  logic [5:0]  select_line1,

    output logic        copy_read,
    output logic [6:0]  copy_row,
    output logic        copy_data_valid,
    output logic        release_valid,
    output logic [5:0]  release_line,

    output logic        idle
);

    // ------------------------------------------------------------------------
    // Round-robin choice
    // ------------------------------------------------------------------------

    // Slots above the last one served go first, so that no head waits for
    // ever behind lower slots. Order within an ID is kept by the tracker.
    logic [5:0]  last_index;
    logic [63:0] above_last;
    logic [63:0] eligible_above;
    logic [5:0]  pick_above;
    logic [5:0]  pick_any;
    logic        choose;
    logic        engine_ready;

    always_comb begin
        pick_above = '0;
        pick_any   = '0;
        for (int s = 63; s >= 0; s--) begin
            above_last[s]     = (6'(s) > last_index);
            eligible_above[s] = eligible[s] & above_last[s];
            if (eligible_above[s]) begin
                pick_above = 6'(s);
            end
            if (eligible[s]) begin
                pick_any = 6'(s);
            end
        end
    end

    assign choose = engine_ready & staging_room & (|eligible);

    // ------------------------------------------------------------------------
    // Selection register
    // ------------------------------------------------------------------------

    // The choice is registered. In the next cycle the tracker gives the
    // slot's pointers and applies its advance or free, and the engine
    // loads. A choice at beat 2 or 3 keeps the copies back to back.
    always_ff @(posedge clk) begin
        if (rst) begin
            select     <= 1'b0;
            last_index <= '0;
        end else begin
            select <= choose;
            if (choose) begin
                last_index <= (|eligible_above) ? pick_above : pick_any;
            end
        end
    end

    assign select_index = last_index;

    // ------------------------------------------------------------------------
    // Copy engine
    // ------------------------------------------------------------------------

    // Four prefetch rows per 128 B line, one per cycle: line0 beats 0 and
    // 1, then line1 beats 0 and 1.
    logic       active;
    logic [1:0] beat;
    logic [5:0] line0;
    logic [5:0] line1;

    assign engine_ready = ~select & (~active | beat[1]);

    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            beat   <= 2'd0;
        end else if (select) begin
            active <= 1'b1;
            beat   <= 2'd0;
        end else if (active) begin
            active <= (beat != 2'd3);
            beat   <= beat + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (select) begin
            line0 <= select_line0;
            line1 <= select_line1;
        end
    end

    assign copy_read     = active;
    assign copy_row      = {beat[1] ? line1 : line0, beat[0]};
    assign release_valid = active & beat[0];
    assign release_line  = beat[1] ? line1 : line0;

    always_ff @(posedge clk) begin
        if (rst) begin
            copy_data_valid <= 1'b0;
        end else begin
            copy_data_valid <= copy_read;
        end
    end

    assign idle = ~select & ~active & ~copy_data_valid;

endmodule
