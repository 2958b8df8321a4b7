// ============================================================================
// pfe_read_arb.sv        Read arbitration into the lookup stage
// ============================================================================

module pfe_read_arb (
    input  logic        clk,
    input  logic        rst,

    input  logic        demand_valid,
    output logic        demand_ready,
    input  logic [41:0] demand_la,
    input  logic [5:0]  demand_slot,
    input  logic [2:0]  demand_half,
    input  logic        demand_last,

    input  logic        spec_valid,
    input  logic [41:0] spec_la,
    output logic        spec_take,

    input  logic        prefetch_enable,
    input  logic        mbist_hold,
    input  logic        stall,
    output logic        advance,
    output logic [41:0] winner_la,

    output logic        tag_read,
    output logic [4:0]  tag_read_set,

    output logic        lookup_valid,
    output logic [41:0] lookup_la,
    output logic        lookup_demand,
    output logic [5:0]  lookup_slot,
    output logic [2:0]  lookup_half,
    output logic        lookup_last,

    output logic        idle
);

    // ------------------------------------------------------------------------
    // Demand queue
    // ------------------------------------------------------------------------

    // Two entries with a registered ready, so that a lookup stall reaches
    // only this queue and not the splitter, tracker or ingress.
    localparam int READ_BITS = 42 + 6 + 3 + 1;
    localparam int LA_LOW    = READ_BITS - 42;

    logic                 head_valid;
    logic [READ_BITS-1:0] head_read;
    logic                 skid_valid;
    logic [READ_BITS-1:0] skid_read;
    logic [READ_BITS-1:0] new_read;
    logic                 head_take;
    logic                 skid_valid_next;

    assign new_read = {demand_la, demand_slot, demand_half, demand_last};

    assign skid_valid_next = head_take ? (skid_valid & demand_valid) : (skid_valid | (head_valid & demand_valid));

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid   <= 1'b0;
            skid_valid   <= 1'b0;
            demand_ready <= 1'b0;
        end else begin
            head_valid   <= head_take ? (skid_valid | demand_valid) : (head_valid | demand_valid);
            skid_valid   <= skid_valid_next;
            demand_ready <= ~skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (head_take && skid_valid) begin
            head_read <= skid_read;
        end else if ((head_take || !head_valid) && demand_valid) begin
            head_read <= new_read;
        end
        if (demand_valid && head_valid && !(head_take && !skid_valid)) begin
            skid_read <= new_read;
        end
    end

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    // Demand reads go first. A speculative read goes only in a free cycle.
    logic spec_allowed;

    assign advance      = ~stall;
    assign spec_allowed = spec_valid & prefetch_enable & ~mbist_hold;
    assign head_take    = advance & head_valid;
    assign spec_take    = advance & ~head_valid & spec_allowed;
    assign tag_read     = head_take | spec_take;
    assign winner_la    = head_valid ? head_read[LA_LOW +: 42] : spec_la;
    assign tag_read_set = winner_la[4:0];

    // ------------------------------------------------------------------------
    // Lookup register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_valid <= 1'b0;
        end else if (advance) begin
            lookup_valid <= tag_read;
        end
    end

    always_ff @(posedge clk) begin
        if (tag_read) begin
            lookup_la     <= winner_la;
            lookup_demand <= head_valid;
            {lookup_slot, lookup_half, lookup_last} <= head_read[LA_LOW-1:0];
        end
    end

    assign idle = ~head_valid & ~lookup_valid;

endmodule
