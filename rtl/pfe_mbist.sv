// ============================================================================
// pfe_mbist.sv           March C- controller for all macros
// ============================================================================

module pfe_mbist (
    input  logic        clk,
    input  logic        rst,
    input  logic        request,
    input  logic        core_idle,
    output logic        mbist_hold,
    output logic        mbist_clear,
    output logic [11:0] bist_bus,
    input  logic [10:0] bist_fail,
    output logic        done_ack,
    output logic        abort_ack,
    output logic        interrupted,
    output logic [10:0] fail_flags
);

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    localparam logic [2:0] UNARMED   = 3'd0;
    localparam logic [2:0] IDLE      = 3'd1;
    localparam logic [2:0] WAIT_IDLE = 3'd2;
    localparam logic [2:0] RUN       = 3'd3;
    localparam logic [2:0] CLEAR     = 3'd4;
    localparam logic [2:0] DONE      = 3'd5;
    localparam logic [2:0] ABORT     = 3'd6;

    // March elements in order, then a drain for the last compares
    localparam logic [2:0] FILL_ZERO    = 3'd0;
    localparam logic [2:0] UP_ONE       = 3'd1;
    localparam logic [2:0] UP_ZERO      = 3'd2;
    localparam logic [2:0] DOWN_ONE     = 3'd3;
    localparam logic [2:0] DOWN_ZERO    = 3'd4;
    localparam logic [2:0] CHECK_ZERO   = 3'd5;
    localparam logic [2:0] DRAIN        = 3'd6;
    localparam logic [6:0] DRAIN_CYCLES = 7'd4;

    logic [2:0]   state;
    logic [2:0]   state_next;
    logic [2:0]   element;
    logic [6:0]   address;
    logic         write_phase;
    logic         march_end;
    logic [1:0]   settle_count;
    logic         settled;

    // core_idle is registered in the core and a transfer can still be taken
    // in the cycle in which mbist_hold rises, so it is trusted only from the
    // fourth cycle of WAIT_IDLE.
    always_ff @(posedge clk) begin
        if (state != WAIT_IDLE) begin
            settle_count <= 2'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 2'd1;
        end
    end

    assign settled = (settle_count == 2'd3);

    // After a reset the request may still be high from before it. UNARMED
    // answers such a level with an abort and runs nothing until the request
    // has been seen low. UNARMED and ABORT share the default arm.
    always_comb begin
        state_next = state;
        case (state)
            IDLE:      state_next = request ? WAIT_IDLE : IDLE;
            WAIT_IDLE: begin
                if (!request) begin
                    state_next = IDLE;
                end else if (settled && core_idle) begin
                    state_next = RUN;
                end
            end
            RUN:       state_next = (!request || march_end) ? CLEAR : RUN;
            CLEAR:     state_next = (interrupted || !request) ? IDLE : DONE;
            DONE:      state_next = request ? DONE : IDLE;
            default:   state_next = request ? ABORT : IDLE;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state       <= UNARMED;
            mbist_hold  <= 1'b0;
            mbist_clear <= 1'b0;
            done_ack    <= 1'b0;
            abort_ack   <= 1'b0;
            interrupted <= 1'b0;
        end else begin
            state       <= state_next;
            mbist_hold  <= (state_next == WAIT_IDLE) | (state_next == RUN) | (state_next == CLEAR);
            mbist_clear <= (state_next == CLEAR);
            done_ack    <= (state_next == DONE);
            abort_ack   <= (state_next == ABORT);
            if (state == IDLE && request) begin
                interrupted <= 1'b0;
            end else if ((state == WAIT_IDLE || state == RUN) && !request) begin
                interrupted <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // March sequence
    // ------------------------------------------------------------------------

    logic two_phase;
    logic descending;
    logic read_op;
    logic write_op;
    logic write_value;
    logic read_value;
    logic last_address;
    logic step;

    assign two_phase    = (element >= UP_ONE) && (element <= DOWN_ZERO);
    assign descending   = (element == DOWN_ONE) || (element == DOWN_ZERO);
    assign read_op      = (two_phase && !write_phase) || (element == CHECK_ZERO);
    assign write_op     = (two_phase && write_phase) || (element == FILL_ZERO);
    assign write_value  = (element == UP_ONE) || (element == DOWN_ONE);
    assign read_value   = (element == UP_ZERO) || (element == DOWN_ZERO);
    assign last_address = descending ? (address == 7'd0) : (address == 7'd127);
    assign step         = !two_phase || write_phase;
    assign march_end    = (element == DRAIN) && (address == DRAIN_CYCLES - 7'd1);

    always_ff @(posedge clk) begin
        if (state != RUN) begin
            element     <= FILL_ZERO;
            address     <= 7'd0;
            write_phase <= 1'b0;
        end else if (element == DRAIN) begin
            address <= address + 7'd1;
        end else begin
            write_phase <= two_phase && !write_phase;
            if (step) begin
                if (last_address) begin
                    element <= element + 3'd1;
                    address <= (element == UP_ZERO || element == DOWN_ONE) ? 7'd127 : 7'd0;
                end else begin
                    address <= descending ? address - 7'd1 : address + 7'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bus and fail flags
    // ------------------------------------------------------------------------

    // bist_bus: [11:5] address, [4] expected read bit, [3] write bit,
    // [2] read, [1] write, [0] BIST owns the macros
    always_ff @(posedge clk) begin
        if (rst || state != RUN) begin
            bist_bus <= 12'b0;
        end else if (element == DRAIN) begin
            bist_bus <= 12'b1;
        end else begin
            bist_bus <= {address, read_value, write_value, read_op, write_op, 1'b1};
        end
    end

    // Held data for the TAP, so not reset. The flags change only while a
    // test runs and are read only after done_ack has been synchronized.
    always_ff @(posedge clk) begin
        if (state == WAIT_IDLE) begin
            fail_flags <= 11'b0;
        end else if (state == RUN || state == CLEAR) begin
            fail_flags <= fail_flags | bist_fail;
        end
    end

endmodule
