// ============================================================================
// pfe_tap.sv             IEEE 1149.1 TAP and MBIST registers
// ============================================================================

module pfe_tap (
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    input  logic        trst_n,
    output logic        tdo,
    input  logic        tap_clk,
    output logic        mbist_request,
    input  logic        done_ack,
    input  logic        abort_ack,
    input  logic        interrupted,
    input  logic [10:0] mbist_fail
);

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------

    localparam logic [3:0] EXIT2_DR   = 4'h0;
    localparam logic [3:0] EXIT1_DR   = 4'h1;
    localparam logic [3:0] SHIFT_DR   = 4'h2;
    localparam logic [3:0] PAUSE_DR   = 4'h3;
    localparam logic [3:0] SELECT_IR  = 4'h4;
    localparam logic [3:0] UPDATE_DR  = 4'h5;
    localparam logic [3:0] CAPTURE_DR = 4'h6;
    localparam logic [3:0] SELECT_DR  = 4'h7;
    localparam logic [3:0] EXIT2_IR   = 4'h8;
    localparam logic [3:0] EXIT1_IR   = 4'h9;
    localparam logic [3:0] SHIFT_IR   = 4'hA;
    localparam logic [3:0] PAUSE_IR   = 4'hB;
    localparam logic [3:0] IDLE       = 4'hC;
    localparam logic [3:0] UPDATE_IR  = 4'hD;
    localparam logic [3:0] CAPTURE_IR = 4'hE;
    localparam logic [3:0] RESET      = 4'hF;

    localparam logic [3:0]  IR_IDCODE       = 4'b0001;
    localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
    localparam logic [31:0] IDCODE_VALUE    = 32'h1475_0001;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    logic [3:0] state;
    logic [3:0] state_next;
    logic       tap_enable;

    always_comb begin
        case (state)
            RESET:      state_next = tms ? RESET     : IDLE;
            IDLE:       state_next = tms ? SELECT_DR : IDLE;
            SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: state_next = tms ? EXIT1_DR  : SHIFT_DR;
            SHIFT_DR:   state_next = tms ? EXIT1_DR  : SHIFT_DR;
            EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:   state_next = tms ? EXIT2_DR  : PAUSE_DR;
            EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:  state_next = tms ? SELECT_DR : IDLE;
            SELECT_IR:  state_next = tms ? RESET     : CAPTURE_IR;
            CAPTURE_IR: state_next = tms ? EXIT1_IR  : SHIFT_IR;
            SHIFT_IR:   state_next = tms ? EXIT1_IR  : SHIFT_IR;
            EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:   state_next = tms ? EXIT2_IR  : PAUSE_IR;
            EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:  state_next = tms ? SELECT_DR : IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= RESET;
        end else begin
            state <= state_next;
        end
    end

    // The registers below are scan flops with no asynchronous reset, so they
    // hold power-up values until tck runs in Test-Logic-Reset. This flop
    // blocks them until one full tck cycle after the state has left
    // Test-Logic-Reset, by which time they have been cleared.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tap_enable <= 1'b0;
        end else begin
            tap_enable <= (state != RESET);
        end
    end

    logic test_logic_reset;
    logic capture_ir;
    logic shift_ir;
    logic update_ir;
    logic capture_dr;
    logic shift_dr;
    logic update_dr;

    assign test_logic_reset = (state == RESET);
    assign capture_ir       = (state == CAPTURE_IR);
    assign shift_ir         = (state == SHIFT_IR);
    assign update_ir        = (state == UPDATE_IR);
    assign capture_dr       = (state == CAPTURE_DR);
    assign shift_dr         = (state == SHIFT_DR);
    assign update_dr        = (state == UPDATE_DR);

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    logic [3:0] ir_shift;
    logic [3:0] ir_hold;
    logic [3:0] instruction;

    always_ff @(posedge tap_clk) begin
        if (capture_ir) begin
            ir_shift <= IR_CAPTURE;
        end else if (shift_ir) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always_ff @(posedge tap_clk) begin
        if (test_logic_reset) begin
            ir_hold <= IR_IDCODE;
        end else if (update_ir) begin
            ir_hold <= ir_shift;
        end
    end

    assign instruction = tap_enable ? ir_hold : IR_IDCODE;

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    // IDCODE, MBIST_STATUS, MBIST_START and BYPASS share one shift
    // register. tdi enters at the top bit of the selected length.
    logic [31:0] dr_shift;
    logic [31:0] dr_capture;
    logic [31:0] dr_shifted;
    logic [15:0] status;

    always_comb begin
        case (instruction)
            IR_IDCODE: begin
                dr_capture = IDCODE_VALUE;
                dr_shifted = {tdi, dr_shift[31:1]};
            end
            IR_MBIST_STATUS: begin
                dr_capture = {16'b0, status};
                dr_shifted = {16'b0, tdi, dr_shift[15:1]};
            end
            default: begin
                dr_capture = 32'b0;
                dr_shifted = {31'b0, tdi};
            end
        endcase
    end

    always_ff @(posedge tap_clk) begin
        if (capture_dr) begin
            dr_shift <= dr_capture;
        end else if (shift_dr) begin
            dr_shift <= dr_shifted;
        end
    end

    // ------------------------------------------------------------------------
    // MBIST request and status
    // ------------------------------------------------------------------------

    logic        request;
    logic        status_done;
    logic        status_aborted;
    logic [10:0] status_fail;
    logic        busy;
    logic        start_write;

    assign busy        = request | done_ack | abort_ack;
    assign start_write = update_dr & (instruction == IR_MBIST_START) & dr_shift[0];

    // mbist_fail is held by the clk side while done_ack is high, so it is
    // sampled only in the cycle in which the synchronized done_ack is seen.
    always_ff @(posedge tap_clk) begin
        if (test_logic_reset) begin
            request        <= 1'b0;
            status_done    <= 1'b0;
            status_aborted <= 1'b0;
            status_fail    <= 11'b0;
        end else if (start_write && !busy) begin
            request        <= 1'b1;
            status_done    <= 1'b0;
            status_aborted <= 1'b0;
            status_fail    <= 11'b0;
        end else if (request && done_ack) begin
            request        <= 1'b0;
            status_done    <= 1'b1;
            status_fail    <= mbist_fail;
        end else if (request && abort_ack) begin
            request        <= 1'b0;
            status_aborted <= 1'b1;
        end else if (!request && interrupted) begin
            status_aborted <= 1'b1;
        end
    end

    assign status        = {2'b00, status_fail, status_aborted, status_done, busy};
    assign mbist_request = request & tap_enable;

    // ------------------------------------------------------------------------
    // Test data out
    // ------------------------------------------------------------------------

    logic tdo_next;
    logic tdo_data;

    always_comb begin
        if (shift_ir) begin
            tdo_next = ir_shift[0];
        end else if (shift_dr) begin
            tdo_next = dr_shift[0];
        end else begin
            tdo_next = 1'b0;
        end
    end

    always_ff @(negedge tap_clk) begin
        tdo_data <= tdo_next;
    end

    assign tdo = tdo_data & tap_enable;

endmodule
