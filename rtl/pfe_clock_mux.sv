// ============================================================================
// pfe_clock_mux.sv       TAP register clock select
// ============================================================================

module pfe_clock_mux (
    input  logic tck,
    input  logic clk,
    input  logic test_mode,
    output logic tap_clk
);

    logic functional_mode;

    // Kit cells keep the mux as one clock path through synthesis
    INVx1_ASAP7_75t_L u_select_inv (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_L u_select (
        .A1 (tck),
        .A2 (functional_mode),
        .B1 (clk),
        .B2 (test_mode),
        .Y  (tap_clk)
    );

endmodule
