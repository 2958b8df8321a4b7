// ============================================================================
// pfe_config.sv          Configuration registers and event counters
// ============================================================================

module pfe_config #(
    parameter int IFT_ENTRIES = 32,
    parameter int RET_CREDITS = 8
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        request,
    input  logic [1:0]  request_op,
    input  logic [3:0]  request_index,
    /* verilator lint_off UNUSEDSIGNAL */
    // CTRL bits 3:1 are reserved
    input  logic [7:0]  request_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]  request_id,

    input  logic [6:0]  credits,
    input  logic [5:0]  inflight_used,
    input  logic [6:0]  open_requests,

    input  logic        demand_read,
    input  logic        buffer_hit,
    input  logic        spec_read,
    input  logic        dropped_beat,

    output logic        prefetch_enable,
    output logic [3:0]  prefetch_depth,
    output logic        flush,

    output logic        answer_push,
    output logic [7:0]  answer_id,
    output logic [1:0]  answer_status,
    output logic [31:0] answer_data
);

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ  = 2'd2;
    localparam logic [1:0] OP_ERROR = 2'd3;

    localparam logic [3:0] REG_CTRL          = 4'd0;
    localparam logic [3:0] REG_FLUSH         = 4'd1;
    localparam logic [3:0] REG_STATUS        = 4'd2;
    localparam logic [3:0] REG_PARAMS        = 4'd3;
    localparam logic [3:0] REG_DEMAND_READS  = 4'd4;
    localparam logic [3:0] REG_BUFFER_HITS   = 4'd5;
    localparam logic [3:0] REG_SPEC_READS    = 4'd6;
    localparam logic [3:0] REG_DROPPED_BEATS = 4'd7;
    localparam logic [3:0] REG_MALFORMED     = 4'd8;

    localparam logic [31:0] PARAMS_VALUE = {16'h4750, 8'(RET_CREDITS), 8'(IFT_ENTRIES)};

    // ------------------------------------------------------------------------
    // Control and flush
    // ------------------------------------------------------------------------

    logic write_ctrl;
    logic write_flush;

    assign write_ctrl  = request & (request_op == OP_WRITE) & (request_index == REG_CTRL);
    assign write_flush = request & (request_op == OP_WRITE) & (request_index == REG_FLUSH);

    always_ff @(posedge clk) begin
        if (rst) begin
            prefetch_enable <= 1'b1;
            prefetch_depth  <= 4'd4;
            flush           <= 1'b0;
        end else begin
            if (write_ctrl) begin
                prefetch_enable <= request_data[0];
                prefetch_depth  <= request_data[7:4];
            end
            flush <= write_flush;
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    logic        demand_read_seen;
    logic        buffer_hit_seen;
    logic        spec_read_seen;
    logic        dropped_beat_seen;
    logic [31:0] demand_reads;
    logic [31:0] buffer_hits;
    logic [31:0] spec_reads;
    logic [31:0] dropped_beats;
    logic [31:0] malformed;

    // Events are counted one cycle late, so that the lookup decision does
    // not reach the counter carry chains.
    always_ff @(posedge clk) begin
        if (rst) begin
            demand_read_seen  <= 1'b0;
            buffer_hit_seen   <= 1'b0;
            spec_read_seen    <= 1'b0;
            dropped_beat_seen <= 1'b0;
        end else begin
            demand_read_seen  <= demand_read;
            buffer_hit_seen   <= buffer_hit;
            spec_read_seen    <= spec_read;
            dropped_beat_seen <= dropped_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            demand_reads  <= '0;
            buffer_hits   <= '0;
            spec_reads    <= '0;
            dropped_beats <= '0;
            malformed     <= '0;
        end else begin
            if (demand_read_seen) begin
                demand_reads <= demand_reads + 32'd1;
            end
            if (buffer_hit_seen) begin
                buffer_hits <= buffer_hits + 32'd1;
            end
            if (spec_read_seen) begin
                spec_reads <= spec_reads + 32'd1;
            end
            if (dropped_beat_seen) begin
                dropped_beats <= dropped_beats + 32'd1;
            end
            if (request && (request_op == OP_ERROR)) begin
                malformed <= malformed + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Answers
    // ------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        case (request_index)
            REG_CTRL:          read_value = {24'b0, prefetch_depth, 3'b000, prefetch_enable};
            REG_STATUS:        read_value = {9'b0, open_requests, 2'b00, inflight_used, 1'b0, credits};
            REG_PARAMS:        read_value = PARAMS_VALUE;
            REG_DEMAND_READS:  read_value = demand_reads;
            REG_BUFFER_HITS:   read_value = buffer_hits;
            REG_SPEC_READS:    read_value = spec_reads;
            REG_DROPPED_BEATS: read_value = dropped_beats;
            REG_MALFORMED:     read_value = malformed;
            default:           read_value = '0;
        endcase
    end

    // The status code of an answer equals the operation code
    assign answer_push   = request;
    assign answer_id     = request_id;
    assign answer_status = request_op;
    assign answer_data   = (request_op == OP_READ) ? read_value : '0;

endmodule
