// ============================================================================
// pfe_split_tracker.sv   Open requests, line pointers and ID order
// ============================================================================

module pfe_split_tracker (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        alloc,
    input  logic [7:0]  alloc_id,
    input  logic [1:0]  alloc_length,
    output logic [5:0]  free_slot,

    input  logic        lookup_done,
    input  logic [5:0]  lookup_slot,
    input  logic [2:0]  lookup_half,
    input  logic        lookup_last,
    input  logic [5:0]  lookup_line,

    input  logic [63:0] line_valid,
    input  logic        complete,
    input  logic [5:0]  complete_line,

    output logic [63:0] eligible,
    input  logic        select,
    input  logic [5:0]  select_index,
    output logic [5:0]  select_line0,
    output logic [5:0]  select_line1,
    output logic [7:0]  select_id,
    output logic        select_final,

    input  logic        mbist_clear,

    input  logic [11:0] bist_bus,
    output logic        bist_fail
);

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    // Each slot walks its 128 B lines in order. line_ptr holds the two
    // 64 B halves of the current line, have and ready say which of them
    // are known and landed.
    logic [63:0] slot_valid;
    logic [7:0]  slot_id        [64];
    logic [1:0]  slot_length    [64];
    logic [5:0]  slot_pred      [64];
    logic [63:0] slot_pred_valid;
    logic [63:0] slot_has_succ;
    logic [63:0] slot_looked_up;
    logic [1:0]  slot_line      [64];
    logic [5:0]  slot_ptr0      [64];
    logic [5:0]  slot_ptr1      [64];
    logic [1:0]  slot_have      [64];
    logic [1:0]  slot_ready     [64];

    // ------------------------------------------------------------------------
    // Allocation and predecessor
    // ------------------------------------------------------------------------

    // The predecessor is the open slot of the same ID that has no
    // successor yet. A slot freed in this cycle does not count.
    logic [63:0] select_slot;
    logic [63:0] slot_offer;
    logic [63:0] slot_load;
    logic [63:0] slot_clock;
    logic [63:0] slot_free_now;
    logic [63:0] tail_match;
    logic        pred_found;
    logic [5:0]  pred_slot;

    always_comb begin
        free_slot = '0;
        for (int s = 63; s >= 0; s--) begin
            if (!slot_valid[s]) begin
                free_slot = 6'(s);
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 64; s++) begin
            select_slot[s] = select & (select_index == 6'(s));
        end
    end

    always_comb begin
        pred_slot = '0;
        for (int s = 0; s < 64; s++) begin
            slot_offer[s]    = ~slot_valid[s] & (free_slot == 6'(s));
            slot_load[s]     = alloc & slot_offer[s];
            slot_free_now[s] = select_slot[s] & select_final;
            tail_match[s]    = slot_valid[s] & ~slot_has_succ[s] & ~slot_free_now[s] & (slot_id[s] == alloc_id);
            pred_slot        = pred_slot | ({6{tail_match[s]}} & 6'(s));
        end
    end

    assign pred_found = |tail_match;

    // The slot that the next request would take loads in every cycle, so
    // the gate enable does not wait for the ingress decode.
    for (genvar s = 0; s < 64; s++) begin : g_slot
        pfe_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_offer[s]),
            .test_enable (scan_en),
            .gated_clk   (slot_clock[s])
        );

        logic [7:0] id_stored;
        logic [1:0] length_stored;
        logic [5:0] pred_stored;

        always_ff @(posedge slot_clock[s]) begin
            id_stored     <= alloc_id;
            length_stored <= alloc_length;
            pred_stored   <= pred_slot;
        end

        assign slot_id[s]     = id_stored;
        assign slot_length[s] = length_stored;
        assign slot_pred[s]   = pred_stored;
    end

    // ------------------------------------------------------------------------
    // Lookup write-back
    // ------------------------------------------------------------------------

    // One masked row write per lookup, of its own pointer. Row bits 6h+5:6h
    // hold half h. The ID and length stay in the slot flops, which the
    // predecessor search and the last-line check read.
    logic        write_valid;
    logic [5:0]  write_slot;
    logic [2:0]  write_half;
    logic        write_last;
    logic [5:0]  write_line;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= lookup_done;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_done) begin
            write_slot   <= lookup_slot;
            write_half   <= lookup_half;
            write_last   <= lookup_last;
            write_line   <= lookup_line;
        end
    end

    assign write_data = {16'b0, {8{write_line}}};

    always_comb begin
        write_mask = '0;
        for (int h = 0; h < 8; h++) begin
            if (write_half == 3'(h)) begin
                write_mask[6*h +: 6] = 6'b111111;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pointer fetch
    // ------------------------------------------------------------------------

    // Line 0 pointers come straight from the write-back. A later line is
    // read from the macro once every lookup of its slot has been written,
    // so a row is never read in the cycle it is written.
    logic [63:0] fetch_wanted;
    logic        fetch_read;
    logic [5:0]  fetch_slot;
    logic        fetch_pending;
    logic [5:0]  fetch_pending_slot;
    logic [1:0]  fetch_pending_line;
    logic [63:0] fetch_row;
    logic [5:0]  fetch_ptr0;
    logic [5:0]  fetch_ptr1;

    always_comb begin
        fetch_slot = '0;
        for (int s = 63; s >= 0; s--) begin
            fetch_wanted[s] = slot_valid[s] & slot_looked_up[s] & (slot_line[s] != 2'd0) & (slot_have[s] == 2'b00)
                            & ~(fetch_pending & (fetch_pending_slot == 6'(s)));
            if (fetch_wanted[s]) begin
                fetch_slot = 6'(s);
            end
        end
    end

    assign fetch_read = |fetch_wanted;

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_pending <= 1'b0;
        end else begin
            fetch_pending <= fetch_read;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_read) begin
            fetch_pending_slot <= fetch_slot;
            fetch_pending_line <= slot_line[fetch_slot];
        end
    end

    always_comb begin
        fetch_ptr0 = '0;
        fetch_ptr1 = '0;
        for (int l = 1; l < 4; l++) begin
            if (fetch_pending_line == 2'(l)) begin
                fetch_ptr0 = fetch_row[12*l +: 6];
                fetch_ptr1 = fetch_row[12*l + 6 +: 6];
            end
        end
    end

    pfe_sram_64x64 u_tracker_ram (
        .clk       (clk),
        .rd_en     (fetch_read),
        .rd_addr   (fetch_slot),
        .rd_data   (fetch_row),
        .wr_en     (write_valid),
        .wr_addr   (write_slot),
        .wr_data   (write_data),
        .wr_mask   (write_mask),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Line readiness
    // ------------------------------------------------------------------------

    // A pointer is ready when its line is VALID, or completes in this
    // cycle. A held line cannot be replaced, so ready never falls.
    function automatic logic line_landed(input logic [5:0] line);
        line_landed = line_valid[line] | (complete & (complete_line == line));
    endfunction

    logic [63:0] write_here;
    logic [63:0] fetch_here;
    logic [63:0] advance_here;
    logic        slot_freed;

    assign slot_freed = select & select_final;

    always_comb begin
        for (int s = 0; s < 64; s++) begin
            write_here[s]   = write_valid & (write_slot == 6'(s));
            fetch_here[s]   = fetch_pending & (fetch_pending_slot == 6'(s));
            advance_here[s] = select_slot[s] & ~select_final;
            eligible[s]     = slot_valid[s] & ~slot_pred_valid[s] & (slot_have[s] == 2'b11) & (slot_ready[s] == 2'b11);
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 64; s++) begin
            if (rst || mbist_clear) begin
                slot_valid[s] <= 1'b0;
            end else if (slot_load[s]) begin
                slot_valid[s] <= 1'b1;
            end else if (slot_free_now[s]) begin
                slot_valid[s] <= 1'b0;
            end

            if (slot_load[s]) begin
                slot_pred_valid[s] <= pred_found;
                slot_has_succ[s]   <= 1'b0;
                slot_looked_up[s]  <= 1'b0;
                slot_line[s]       <= 2'd0;
                slot_have[s]       <= 2'b00;
                slot_ready[s]      <= 2'b00;
            end else begin
                if (slot_freed && (slot_pred[s] == select_index)) begin
                    slot_pred_valid[s] <= 1'b0;
                end
                if (tail_match[s] && alloc) begin
                    slot_has_succ[s] <= 1'b1;
                end
                if (write_here[s] && write_last) begin
                    slot_looked_up[s] <= 1'b1;
                end

                // Later assignments win: a new pointer replaces the
                // completion check of the old one.
                if (advance_here[s]) begin
                    slot_line[s]  <= slot_line[s] + 2'd1;
                    slot_have[s]  <= 2'b00;
                    slot_ready[s] <= 2'b00;
                end else begin
                    if (slot_have[s][0] && complete && (slot_ptr0[s] == complete_line)) begin
                        slot_ready[s][0] <= 1'b1;
                    end
                    if (slot_have[s][1] && complete && (slot_ptr1[s] == complete_line)) begin
                        slot_ready[s][1] <= 1'b1;
                    end
                    if (fetch_here[s]) begin
                        slot_ptr0[s]  <= fetch_ptr0;
                        slot_ptr1[s]  <= fetch_ptr1;
                        slot_have[s]  <= 2'b11;
                        slot_ready[s] <= {line_landed(fetch_ptr1), line_landed(fetch_ptr0)};
                    end
                    if (write_here[s] && (write_half == 3'd0)) begin
                        slot_ptr0[s]     <= write_line;
                        slot_have[s][0]  <= 1'b1;
                        slot_ready[s][0] <= line_landed(write_line);
                    end
                    if (write_here[s] && (write_half == 3'd1)) begin
                        slot_ptr1[s]     <= write_line;
                        slot_have[s][1]  <= 1'b1;
                        slot_ready[s][1] <= line_landed(write_line);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Selected slot
    // ------------------------------------------------------------------------

    always_comb begin
        select_line0 = '0;
        select_line1 = '0;
        select_id    = '0;
        select_final = 1'b0;
        for (int s = 0; s < 64; s++) begin
            select_line0 = select_line0 | ({6{select_slot[s]}} & slot_ptr0[s]);
            select_line1 = select_line1 | ({6{select_slot[s]}} & slot_ptr1[s]);
            select_id    = select_id | ({8{select_slot[s]}} & slot_id[s]);
            select_final = select_final | (select_slot[s] & (slot_line[s] == slot_length[s]));
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst) begin
            a_alloc_has_slot : assert (!alloc || !(&slot_valid));
            a_row_apart      : assert (!(write_valid && fetch_read && (write_slot == fetch_slot)));
            a_select_head    : assert (!select || |(select_slot & slot_valid & ~slot_pred_valid));
        end
    end

endmodule
