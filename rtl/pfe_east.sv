// ============================================================================
// pfe_east.sv            East read requests, credits and landing
// ============================================================================

module pfe_east #(
    parameter int RET_CREDITS = 8
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    output logic         e_req_valid,
    output logic [41:0]  e_req_addr,
    output logic [5:0]   e_req_tag,
    input  logic         e_req_credit,
    input  logic         e_ret_valid,
    input  logic [255:0] e_ret_data,
    input  logic [5:0]   e_ret_tag,
    input  logic         e_ret_beat,
    output logic         e_ret_credit,
    output logic         e_active,

    input  logic         send,
    input  logic         lookup_valid,
    input  logic [41:0]  send_la,
    input  logic [5:0]   send_tag,
    output logic         credit_avail,
    output logic [6:0]   credits,

    output logic         land_valid,
    output logic [5:0]   land_tag,
    output logic         land_beat,
    output logic [255:0] land_data
);

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            e_active <= 1'b0;
        end else begin
            e_active <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Read request register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            e_req_valid <= 1'b0;
        end else begin
            e_req_valid <= send;
        end
    end

    // Address and tag follow every lookup, so that the send decision
    // reaches only the valid bit and the credit counter.
    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            e_req_addr <= send_la;
            e_req_tag  <= send_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Request credits
    // ------------------------------------------------------------------------

    logic credit_grant;

    assign credit_grant = e_req_credit & e_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            credits <= '0;
        end else if (credit_grant && !send) begin
            credits <= credits + 7'd1;
        end else if (send && !credit_grant) begin
            credits <= credits - 7'd1;
        end
    end

    assign credit_avail = (credits != '0);

    // ------------------------------------------------------------------------
    // Landing register
    // ------------------------------------------------------------------------

    logic landing_clock;

    pfe_clock_gate u_landing_gate (
        .clk         (clk),
        .enable      (e_ret_valid),
        .test_enable (scan_en),
        .gated_clk   (landing_clock)
    );

    always_ff @(posedge landing_clock) begin
        land_tag  <= e_ret_tag;
        land_beat <= e_ret_beat;
        land_data <= e_ret_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            land_valid <= 1'b0;
        end else begin
            land_valid <= e_ret_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Return credits
    // ------------------------------------------------------------------------

    // Credits owed: RET_CREDITS from reset, plus one per landed beat. One
    // is paid per cycle once e_active is high, so a beat is credited two
    // cycles after it is on the port.
    function automatic int count_width(input int largest);
        int width;
        width = 1;
        while ((1 << width) <= largest) begin
            width = width + 1;
        end
        return width;
    endfunction

    localparam int OWED_BITS = count_width(RET_CREDITS + 1);

    logic [OWED_BITS-1:0] owed;
    logic [OWED_BITS-1:0] owed_total;
    logic                 pay;

    assign owed_total = owed + OWED_BITS'(land_valid);
    assign pay        = e_active & (owed_total != '0);

    always_ff @(posedge clk) begin
        if (rst) begin
            owed         <= OWED_BITS'(RET_CREDITS);
            e_ret_credit <= 1'b0;
        end else begin
            owed         <= owed_total - OWED_BITS'(pay);
            e_ret_credit <= pay;
        end
    end

endmodule
