// ============================================================================
// pfe_pbuf.sv            Prefetch buffer, lookup and line holding
// ============================================================================

module pfe_pbuf (
    input  logic         clk,
    input  logic         rst,

    input  logic         tag_read,
    input  logic [4:0]   tag_read_set,

    input  logic         lookup_valid,
    input  logic [41:0]  lookup_la,
    input  logic         lookup_demand,

    input  logic         inflight_match,
    input  logic [5:0]   inflight_line,
    input  logic         inflight_free,
    input  logic         credit_avail,

    output logic         stall,
    output logic         send,
    output logic [5:0]   result_line,
    output logic         demand_done,
    output logic         demand_hit,
    output logic         spec_sent,

    input  logic         flush,
    input  logic         mbist_clear,

    input  logic         data_write,
    input  logic [6:0]   data_row,
    input  logic [255:0] land_data,
    input  logic         complete,
    input  logic [5:0]   complete_line,

    input  logic         copy_read,
    input  logic [6:0]   copy_row,
    output logic [255:0] copy_data,
    input  logic         release_valid,
    input  logic [5:0]   release_line,

    output logic [63:0]  line_valid,

    input  logic [11:0]  bist_bus,
    output logic [5:0]   bist_fail
);

    // ------------------------------------------------------------------------
    // Tag macros, one per way
    // ------------------------------------------------------------------------

    // Entry layout {3'b0, line[5:0], tag[36:0]}
    logic [4:0]  lookup_set;
    logic [36:0] lookup_tag;
    logic        victim_way;
    logic        tag_write;
    logic [45:0] tag_entry;
    logic [45:0] tag_read_data [2];

    assign lookup_set = lookup_la[4:0];
    assign lookup_tag = lookup_la[41:5];
    assign tag_entry  = {3'b000, result_line, lookup_tag};
    assign tag_write  = send;

    // The way written in this cycle is not read, because the bypass below
    // supplies its entry. No row is read and written at the same edge.
    logic       same_set_write;
    logic [1:0] way_read;

    assign same_set_write = tag_write & (tag_read_set == lookup_set);
    assign way_read[0]    = tag_read & ~(same_set_write & ~victim_way);
    assign way_read[1]    = tag_read & ~(same_set_write & victim_way);

    pfe_sram_32x46 u_tag_ram0 (
        .clk       (clk),
        .rd_en     (way_read[0]),
        .rd_addr   (tag_read_set),
        .rd_data   (tag_read_data[0]),
        .wr_en     (tag_write & ~victim_way),
        .wr_addr   (lookup_set),
        .wr_data   (tag_entry),
        .wr_mask   ({46{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[4])
    );

    pfe_sram_32x46 u_tag_ram1 (
        .clk       (clk),
        .rd_en     (way_read[1]),
        .rd_addr   (tag_read_set),
        .rd_data   (tag_read_data[1]),
        .wr_en     (tag_write & victim_way),
        .wr_addr   (lookup_set),
        .wr_data   (tag_entry),
        .wr_mask   ({46{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[5])
    );

    // ------------------------------------------------------------------------
    // Tag write bypass
    // ------------------------------------------------------------------------

    // The tag write made at the edge of each read is kept and replaces
    // the macro data of its way in lookup.
    logic        bypass_valid;
    logic [4:0]  bypass_set;
    logic        bypass_way;
    logic [42:0] bypass_entry;

    always_ff @(posedge clk) begin
        if (rst) begin
            bypass_valid <= 1'b0;
        end else if (tag_read) begin
            bypass_valid <= tag_write;
        end
    end

    always_ff @(posedge clk) begin
        if (tag_read) begin
            bypass_set   <= lookup_set;
            bypass_way   <= victim_way;
            bypass_entry <= tag_entry[42:0];
        end
    end

    // ------------------------------------------------------------------------
    // Tag valid bits and replacement
    // ------------------------------------------------------------------------

    logic [63:0] tag_valid;
    logic [31:0] replace_way;
    logic [1:0]  set_valid;

    assign set_valid[0] = tag_valid[{lookup_set, 1'b0}];
    assign set_valid[1] = tag_valid[{lookup_set, 1'b1}];

    always_comb begin
        if (!set_valid[0]) begin
            victim_way = 1'b0;
        end else if (!set_valid[1]) begin
            victim_way = 1'b1;
        end else begin
            victim_way = replace_way[lookup_set];
        end
    end

    // ------------------------------------------------------------------------
    // Tag compare
    // ------------------------------------------------------------------------

    logic [5:0]  way_line [2];
    logic [36:0] way_tag  [2];
    logic [1:0]  way_hit;
    logic        tag_hit;
    logic [5:0]  hit_line;

    for (genvar w = 0; w < 2; w++) begin : g_compare
        logic use_bypass;

        assign use_bypass  = bypass_valid && (bypass_set == lookup_set) && (bypass_way == 1'(w));
        assign way_line[w] = use_bypass ? bypass_entry[42:37] : tag_read_data[w][42:37];
        assign way_tag[w]  = use_bypass ? bypass_entry[36:0] : tag_read_data[w][36:0];
        assign way_hit[w]  = set_valid[w] && (way_tag[w] == lookup_tag);
    end

    assign tag_hit  = |way_hit;
    assign hit_line = way_hit[0] ? way_line[0] : way_line[1];

    // ------------------------------------------------------------------------
    // Line state
    // ------------------------------------------------------------------------

    // A line is FREE (busy 0), PENDING (busy 1, ready 0) or VALID (busy 1,
    // ready 1). The back pointer names the tag entry that points at it.
    logic [63:0] line_busy;
    logic [63:0] line_ready;
    logic [2:0]  line_count [64];
    logic [63:0] line_demand;
    logic [63:0] line_tagged;
    logic [5:0]  line_back  [64];
    logic [63:0] line_free;
    logic [63:0] line_spare;
    logic        any_full;

    assign line_valid = line_ready;

    // A hit waits while any line holds 7 copies. Checking every line keeps
    // the found line's count out of the stall path, and such a line belongs
    // to older reads that drain without this one.
    always_comb begin
        any_full = 1'b0;
        for (int i = 0; i < 64; i++) begin
            any_full = any_full | (line_count[i] == 3'd7);
        end
    end

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            line_free[i]  = ~line_busy[i];
            line_spare[i] = line_ready[i] & (line_count[i] == 3'd0) & ~line_demand[i];
        end
    end

    // ------------------------------------------------------------------------
    // Line choice
    // ------------------------------------------------------------------------

    // Free lines are taken before unused speculative ones, so that
    // prefetched data is replaced last.
    logic [5:0] free_pick;
    logic [5:0] spare_pick;
    logic       line_avail;
    logic       reuse_spare;
    logic [5:0] chosen_line;

    always_comb begin
        free_pick  = '0;
        spare_pick = '0;
        for (int i = 63; i >= 0; i--) begin
            if (line_free[i]) begin
                free_pick = 6'(i);
            end
            if (line_spare[i]) begin
                spare_pick = 6'(i);
            end
        end
    end

    assign line_avail  = |line_free || |line_spare;
    assign reuse_spare = ~|line_free;
    assign chosen_line = reuse_spare ? spare_pick : free_pick;

    // ------------------------------------------------------------------------
    // Lookup decision
    // ------------------------------------------------------------------------

    logic       found;
    logic [5:0] found_line;
    logic       can_allocate;

    assign found        = inflight_match | tag_hit;
    assign found_line   = inflight_match ? inflight_line : hit_line;
    assign can_allocate = line_avail & inflight_free & credit_avail;

    assign stall       = lookup_valid & lookup_demand & (found ? any_full : ~can_allocate);
    assign send        = lookup_valid & ~found & can_allocate;
    assign demand_done = lookup_valid & lookup_demand & ~stall;
    assign demand_hit  = demand_done & found;
    assign spec_sent   = send & ~lookup_demand;
    assign result_line = found ? found_line : chosen_line;

    // ------------------------------------------------------------------------
    // Line state update
    // ------------------------------------------------------------------------

    logic [5:0]  replaced_index;
    logic        reused_tagged;
    logic [5:0]  reused_back;
    logic [2:0]  release_count;
    logic        release_ends;
    logic        released_tagged;
    logic [5:0]  released_back;
    logic [63:0] allocate_here;
    logic [63:0] add_here;
    logic [63:0] release_here;
    logic [63:0] untag_here;
    logic [63:0] complete_here;
    logic [63:0] drop_here;
    logic [2:0]  count_next [64];
    logic        victim_named;
    logic [5:0]  victim_line;

    // A valid tag entry names exactly the line whose back pointer names the
    // entry, so the replaced line is taken from the entry itself.
    assign victim_named    = send & set_valid[victim_way];
    assign victim_line     = way_line[victim_way];
    assign replaced_index  = {lookup_set, victim_way};
    assign reused_tagged   = send & reuse_spare & line_tagged[chosen_line];
    assign reused_back     = line_back[chosen_line];
    assign release_count   = line_count[release_line];
    assign release_ends    = release_valid & (release_count == 3'd1) & ~(demand_hit & (found_line == release_line));
    assign released_tagged = release_ends & line_tagged[release_line];
    assign released_back   = line_back[release_line];

    // A replaced tag leaves its line untagged. An unused VALID line that
    // loses its tag, by replacement or flush, is freed at once.
    always_comb begin
        for (int i = 0; i < 64; i++) begin
            allocate_here[i] = send & (chosen_line == 6'(i));
            add_here[i]      = demand_hit & (found_line == 6'(i));
            release_here[i]  = release_valid & (release_line == 6'(i));
            untag_here[i]    = flush | (victim_named & (victim_line == 6'(i)));
            complete_here[i] = complete & (complete_line == 6'(i));

            if (add_here[i] && !release_here[i]) begin
                count_next[i] = line_count[i] + 3'd1;
            end else if (release_here[i] && !add_here[i]) begin
                count_next[i] = line_count[i] - 3'd1;
            end else begin
                count_next[i] = line_count[i];
            end

            drop_here[i] = (release_here[i] | untag_here[i]) & line_ready[i] & (count_next[i] == 3'd0);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 64; i++) begin
            if (rst || mbist_clear) begin
                line_busy[i]   <= 1'b0;
                line_ready[i]  <= 1'b0;
                line_count[i]  <= 3'd0;
                line_demand[i] <= 1'b0;
                line_tagged[i] <= 1'b0;
            end else if (allocate_here[i]) begin
                line_busy[i]   <= 1'b1;
                line_ready[i]  <= 1'b0;
                line_count[i]  <= {2'b00, lookup_demand};
                line_demand[i] <= lookup_demand;
                line_tagged[i] <= 1'b1;
                line_back[i]   <= replaced_index;
            end else begin
                line_count[i] <= count_next[i];
                if (add_here[i]) begin
                    line_demand[i] <= 1'b1;
                end
                if (drop_here[i]) begin
                    line_busy[i]   <= 1'b0;
                    line_ready[i]  <= 1'b0;
                    line_tagged[i] <= 1'b0;
                end else begin
                    if (complete_here[i]) begin
                        line_ready[i] <= 1'b1;
                    end
                    if (untag_here[i]) begin
                        line_tagged[i] <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tag valid update
    // ------------------------------------------------------------------------

    // The new tag wins over every clear in the same cycle.
    always_ff @(posedge clk) begin
        for (int j = 0; j < 64; j++) begin
            if (rst || mbist_clear) begin
                tag_valid[j] <= 1'b0;
            end else if (send && (replaced_index == 6'(j))) begin
                tag_valid[j] <= 1'b1;
            end else if (flush) begin
                tag_valid[j] <= 1'b0;
            end else if (reused_tagged && (reused_back == 6'(j))) begin
                tag_valid[j] <= 1'b0;
            end else if (released_tagged && (released_back == 6'(j))) begin
                tag_valid[j] <= 1'b0;
            end
        end
    end

    // The way used last is kept, the other is the next victim
    always_ff @(posedge clk) begin
        if (rst) begin
            replace_way <= '0;
        end else if (send) begin
            replace_way[lookup_set] <= ~victim_way;
        end else if (demand_hit && tag_hit) begin
            replace_way[lookup_set] <= way_hit[0];
        end
    end

    // ------------------------------------------------------------------------
    // Data macros
    // ------------------------------------------------------------------------

    // Row = line * 2 + beat. Macro k holds bits 64k+63:64k of a beat.
    pfe_sram_128x64 u_data_ram0 (
        .clk       (clk),
        .rd_en     (copy_read),
        .rd_addr   (copy_row),
        .rd_data   (copy_data[63:0]),
        .wr_en     (data_write),
        .wr_addr   (data_row),
        .wr_data   (land_data[63:0]),
        .wr_mask   ({64{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[0])
    );

    pfe_sram_128x64 u_data_ram1 (
        .clk       (clk),
        .rd_en     (copy_read),
        .rd_addr   (copy_row),
        .rd_data   (copy_data[127:64]),
        .wr_en     (data_write),
        .wr_addr   (data_row),
        .wr_data   (land_data[127:64]),
        .wr_mask   ({64{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[1])
    );

    pfe_sram_128x64 u_data_ram2 (
        .clk       (clk),
        .rd_en     (copy_read),
        .rd_addr   (copy_row),
        .rd_data   (copy_data[191:128]),
        .wr_en     (data_write),
        .wr_addr   (data_row),
        .wr_data   (land_data[191:128]),
        .wr_mask   ({64{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[2])
    );

    pfe_sram_128x64 u_data_ram3 (
        .clk       (clk),
        .rd_en     (copy_read),
        .rd_addr   (copy_row),
        .rd_data   (copy_data[255:192]),
        .wr_en     (data_write),
        .wr_addr   (data_row),
        .wr_data   (land_data[255:192]),
        .wr_mask   ({64{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[3])
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst) begin
            a_data_row_apart : assert (!(data_write && copy_read && (data_row == copy_row)));
            a_one_place      : assert (!(lookup_valid && inflight_match && tag_hit) || (inflight_line == hit_line));
            a_release_held   : assert (!release_valid || ((release_count != 3'd0) && line_ready[release_line]));
            a_found_busy     : assert (!(lookup_valid && found) || line_busy[found_line]);
        end
    end

endmodule
