// ============================================================================
// pfe_inflight.sv        In-flight read table with one-cycle merge
// ============================================================================

module pfe_inflight #(
    parameter int ENTRIES = 34
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic [41:0] winner_la,
    input  logic        advance,
    input  logic [41:0] lookup_la,
    output logic        match,
    output logic [5:0]  match_line,
    output logic        free_avail,
    output logic [5:0]  free_tag,

    input  logic        alloc,
    input  logic [5:0]  alloc_line,

    input  logic        flush,
    input  logic        mbist_clear,

    input  logic        land_valid,
    input  logic [5:0]  land_tag,
    input  logic        land_beat,
    output logic        data_write,
    output logic [6:0]  data_row,
    output logic        complete,
    output logic [5:0]  complete_line,
    output logic        dropped,

    output logic [5:0]  used,
    output logic        empty
);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0] entry_valid;
    logic [ENTRIES-1:0] entry_mergeable;
    logic [1:0]         entry_landed [ENTRIES];
    logic [41:0]        entry_la     [ENTRIES];
    logic [5:0]         entry_line   [ENTRIES];
    logic [ENTRIES-1:0] entry_offer;
    logic [ENTRIES-1:0] entry_load;
    logic [ENTRIES-1:0] entry_clock;

    // Line address and line pointer load in the entry that the next
    // allocation would take, whether or not it is taken. A free entry
    // holds nothing, and the gate enable stays out of the lookup decision.
    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
        pfe_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_offer[k]),
            .test_enable (scan_en),
            .gated_clk   (entry_clock[k])
        );

        logic [41:0] la_stored;
        logic [5:0]  line_stored;

        always_ff @(posedge entry_clock[k]) begin
            la_stored   <= lookup_la;
            line_stored <= alloc_line;
        end

        assign entry_la[k]   = la_stored;
        assign entry_line[k] = line_stored;
    end

    // ------------------------------------------------------------------------
    // Match against every entry
    // ------------------------------------------------------------------------

    // The read that wins arbitration is compared with every entry in that
    // cycle, and the result enters lookup with it. An entry given out again
    // at that edge is masked, because it now holds another line. The line
    // allocated at that edge is found by the lookup through the tag write
    // bypass of the prefetch buffer, as its tag is written at the same
    // edge. A stalled read keeps its vector up to date.
    logic [ENTRIES-1:0] winner_match;
    logic [ENTRIES-1:0] stored_match;
    logic               previous_alloc;
    logic [5:0]         previous_tag;
    logic [ENTRIES-1:0] previous_select;
    logic [ENTRIES-1:0] lookup_match;
    logic [ENTRIES-1:0] entry_hit;

    always_comb begin
        for (int k = 0; k < ENTRIES; k++) begin
            winner_match[k]    = (entry_la[k] == winner_la);
            previous_select[k] = previous_alloc & (previous_tag == 6'(k));
        end
    end

    assign lookup_match = stored_match & ~previous_select;
    assign entry_hit    = lookup_match & entry_valid & entry_mergeable;

    always_ff @(posedge clk) begin
        if (rst) begin
            previous_alloc <= 1'b0;
        end else begin
            previous_alloc <= alloc;
        end
    end

    always_ff @(posedge clk) begin
        previous_tag <= free_tag;
        if (advance) begin
            stored_match <= winner_match;
        end else begin
            stored_match <= lookup_match;
        end
    end

    // At most one mergeable entry holds a line address, because an entry is
    // allocated only when no mergeable entry matches.
    always_comb begin
        match_line = '0;
        for (int k = 0; k < ENTRIES; k++) begin
            match_line = match_line | ({6{entry_hit[k]}} & entry_line[k]);
        end
    end

    assign match = |entry_hit;

    // ------------------------------------------------------------------------
    // Free entry
    // ------------------------------------------------------------------------

    // When no entry is free, the one whose read completes in this cycle is
    // given out again at the same edge. Its line is VALID from that edge,
    // so a later lookup finds it in the buffer. This takes one cycle off
    // the time an entry is held.
    logic [5:0] lowest_free;
    logic       any_free;

    always_comb begin
        lowest_free = '0;
        for (int k = ENTRIES - 1; k >= 0; k--) begin
            if (!entry_valid[k]) begin
                lowest_free = 6'(k);
            end
        end
    end

    assign any_free   = ~&entry_valid;
    assign free_avail = any_free | complete;
    assign free_tag   = any_free ? lowest_free : land_tag;

    always_comb begin
        for (int k = 0; k < ENTRIES; k++) begin
            entry_offer[k] = free_avail & (free_tag == 6'(k));
            entry_load[k]  = alloc & entry_offer[k];
        end
    end

    // ------------------------------------------------------------------------
    // Return beats
    // ------------------------------------------------------------------------

    // A beat is presented one cycle after it was at the port, when the
    // entry that the lookup of that cycle allocated is already valid. Its
    // read reaches the port only now, so that entry is masked, as in the
    // merge compare, and the beat is dropped.
    logic [ENTRIES-1:0] land_select;
    logic               land_entry_valid;
    logic [1:0]         land_landed;
    logic [5:0]         land_line;
    logic               land_accept;

    always_comb begin
        land_entry_valid = 1'b0;
        land_landed      = '0;
        land_line        = '0;
        for (int k = 0; k < ENTRIES; k++) begin
            land_select[k]   = (land_tag == 6'(k));
            land_entry_valid = land_entry_valid | (land_select[k] & entry_valid[k] & ~previous_select[k]);
            land_landed      = land_landed | ({2{land_select[k]}} & entry_landed[k]);
            land_line        = land_line | ({6{land_select[k]}} & entry_line[k]);
        end
    end

    assign land_accept   = land_valid & land_entry_valid & ~land_landed[land_beat];
    assign data_write    = land_accept;
    assign data_row      = {land_line, land_beat};
    assign complete      = land_accept & land_landed[~land_beat];
    assign complete_line = land_line;
    assign dropped       = land_valid & ~land_accept;

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------

    // An entry is freed in the cycle its second beat is written, so the
    // line is VALID in the buffer from the same edge. A new allocation of
    // the same entry at that edge wins.
    always_ff @(posedge clk) begin
        for (int k = 0; k < ENTRIES; k++) begin
            if (rst || mbist_clear) begin
                entry_valid[k] <= 1'b0;
            end else if (entry_load[k]) begin
                entry_valid[k]     <= 1'b1;
                entry_mergeable[k] <= 1'b1;
                entry_landed[k]    <= 2'b00;
            end else begin
                if (land_accept && land_select[k]) begin
                    entry_landed[k][land_beat] <= 1'b1;
                    if (complete) begin
                        entry_valid[k] <= 1'b0;
                    end
                end
                if (flush) begin
                    entry_mergeable[k] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst || mbist_clear) begin
            used <= '0;
        end else if (alloc && !complete) begin
            used <= used + 6'd1;
        end else if (complete && !alloc) begin
            used <= used - 6'd1;
        end
    end

    assign empty = (used == '0);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst) begin
            a_alloc_has_entry : assert (!alloc || free_avail);
            a_one_match       : assert ((entry_hit & (entry_hit - 1'b1)) == '0);
        end
    end

endmodule
