// ============================================================================
// pfe_splitter.sv        Request split into 64 B demand reads
// ============================================================================

module pfe_splitter (
    input  logic        clk,
    input  logic        rst,

    input  logic        request_valid,
    output logic        request_ready,
    input  logic [41:0] request_la,
    input  logic [1:0]  request_length,
    input  logic [5:0]  free_slot,

    input  logic        demand_ready,
    output logic        demand_valid,
    output logic [41:0] demand_la,
    output logic [5:0]  demand_slot,
    output logic [2:0]  demand_half,
    output logic        demand_last,

    output logic        idle
);

    // ------------------------------------------------------------------------
    // Current request
    // ------------------------------------------------------------------------

    // The first read leaves in the cycle the request is taken, the others
    // follow one per cycle. Every request has at least two halves.
    logic        active;
    logic [41:0] next_la;
    logic [2:0]  next_half;
    logic [5:0]  slot;
    logic [1:0]  length;
    logic        emit_last;

    assign request_ready = demand_ready & ~active;
    assign emit_last     = (next_half == {length, 1'b1});

    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
        end else if (request_valid && request_ready) begin
            active <= 1'b1;
        end else if (demand_ready && emit_last) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request_valid && request_ready) begin
            next_la   <= request_la + 42'd1;
            next_half <= 3'd1;
            slot      <= free_slot;
            length    <= request_length;
        end else if (active && demand_ready) begin
            next_la   <= next_la + 42'd1;
            next_half <= next_half + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Demand read
    // ------------------------------------------------------------------------

    assign demand_valid  = active ? demand_ready : (request_valid & request_ready);
    assign demand_la     = active ? next_la : request_la;
    assign demand_slot   = active ? slot : free_slot;
    assign demand_half   = active ? next_half : 3'd0;
    assign demand_last   = active & emit_last;

    assign idle = ~active;

endmodule
