// ============================================================================
// pfe_reset_sync.sv      clk domain reset synchronizer
// ============================================================================

module pfe_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst
);

    logic reset_meta;
    logic reset_synced;

    // Plain flops so that both stages go on the scan chains
    always_ff @(posedge clk) begin
        reset_meta   <= ~rst_n;
        reset_synced <= reset_meta;
    end

    // Scan controls the reset directly from the pin
    assign rst = test_mode ? ~rst_n : reset_synced;

endmodule
