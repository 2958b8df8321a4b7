// ============================================================================
// pfe_test_access.sv     TAP, MBIST and their clock crossings
// ============================================================================

module pfe_test_access (
    input  logic        clk,
    input  logic        rst,
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    input  logic        trst_n,
    output logic        tdo,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        core_idle,
    output logic        mbist_hold,
    output logic        mbist_clear,
    output logic [11:0] bist_bus,
    input  logic [10:0] bist_fail
);

    // ------------------------------------------------------------------------
    // TAP
    // ------------------------------------------------------------------------

    logic        tap_clk;
    logic        tap_request;
    logic        done_ack;
    logic        abort_ack;
    logic        interrupted;
    logic        done_ack_tck;
    logic        abort_ack_tck;
    logic        interrupted_tck;
    logic [10:0] fail_flags;

    pfe_clock_mux u_tap_clock_mux (
        .tck       (tck),
        .clk       (clk),
        .test_mode (test_mode),
        .tap_clk   (tap_clk)
    );

    pfe_tap u_tap (
        .tck           (tck),
        .tms           (tms),
        .tdi           (tdi),
        .trst_n        (trst_n),
        .tdo           (tdo),
        .tap_clk       (tap_clk),
        .mbist_request (tap_request),
        .done_ack      (done_ack_tck),
        .abort_ack     (abort_ack_tck),
        .interrupted   (interrupted_tck),
        .mbist_fail    (fail_flags)
    );

    // ------------------------------------------------------------------------
    // tck to clk
    // ------------------------------------------------------------------------

    logic request_clk;

    // Not reset, because the level belongs to the TAP. A reset here would
    // read as a request that has been dropped and then raised again.
    pfe_sync u_request_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (tap_request),
        .q   (request_clk)
    );

    // ------------------------------------------------------------------------
    // MBIST
    // ------------------------------------------------------------------------

    pfe_mbist u_mbist (
        .clk         (clk),
        .rst         (rst),
        .request     (request_clk),
        .core_idle   (core_idle),
        .mbist_hold  (mbist_hold),
        .mbist_clear (mbist_clear),
        .bist_bus    (bist_bus),
        .bist_fail   (bist_fail),
        .done_ack    (done_ack),
        .abort_ack   (abort_ack),
        .interrupted (interrupted),
        .fail_flags  (fail_flags)
    );

    // ------------------------------------------------------------------------
    // clk to tck
    // ------------------------------------------------------------------------

    // No reset on the tck side, so that no TAP signal gates a synchronizer.
    // The sources are reset flops of the clk domain.
    pfe_sync u_done_sync (
        .clk (tap_clk),
        .rst (1'b0),
        .d   (done_ack),
        .q   (done_ack_tck)
    );

    pfe_sync u_abort_sync (
        .clk (tap_clk),
        .rst (1'b0),
        .d   (abort_ack),
        .q   (abort_ack_tck)
    );

    pfe_sync u_interrupted_sync (
        .clk (tap_clk),
        .rst (1'b0),
        .d   (interrupted),
        .q   (interrupted_tck)
    );

    // scan_en is part of the common test port set but has no use here
    logic unused_scan_en;
    assign unused_scan_en = scan_en;

endmodule
