// ============================================================================
// pfe_sram_32x46.sv      32x46 register file with BIST access
// ============================================================================

module pfe_sram_32x46 (
    input  logic         clk,
    input  logic         rd_en,
    input  logic [4:0]   rd_addr,
    output logic [45:0]  rd_data,
    input  logic         wr_en,
    input  logic [4:0]   wr_addr,
    input  logic [45:0]  wr_data,
    input  logic [45:0]  wr_mask,
    input  logic [11:0]  bist_bus,
    output logic         bist_fail
);

    localparam int ADDR_BITS  = 5;
    localparam int DATA_BITS  = 46;
    localparam int GROUP_BITS = 23;
    localparam int GROUPS     = (DATA_BITS + GROUP_BITS - 1) / GROUP_BITS;

    // ------------------------------------------------------------------------
    // BIST multiplexers
    // ------------------------------------------------------------------------

    logic                 bist_mode;
    logic                 bist_write;
    logic                 bist_read;
    logic                 bist_in_range;
    logic [ADDR_BITS-1:0] bist_row;

    // Rows past the end of this macro are skipped, because the controller
    // walks the 128 rows of the largest macro.
    assign bist_mode     = bist_bus[0];
    assign bist_in_range = (bist_bus[11:5+ADDR_BITS] == '0);
    assign bist_row      = bist_bus[5 +: ADDR_BITS];
    assign bist_write    = bist_bus[1] & bist_in_range;
    assign bist_read     = bist_bus[2] & bist_in_range;

    logic                 macro_ren;
    logic [ADDR_BITS-1:0] macro_raddr;
    logic                 macro_wen;
    logic [ADDR_BITS-1:0] macro_waddr;
    logic [DATA_BITS-1:0] macro_wdata;
    logic [DATA_BITS-1:0] macro_wmask;

    assign macro_ren   = bist_mode ? bist_read  : rd_en;
    assign macro_raddr = bist_mode ? bist_row   : rd_addr;
    assign macro_wen   = bist_mode ? bist_write : wr_en;
    assign macro_waddr = bist_mode ? bist_row   : wr_addr;
    assign macro_wdata = bist_mode ? {DATA_BITS{bist_bus[3]}} : wr_data;
    assign macro_wmask = bist_mode ? {DATA_BITS{1'b1}}        : wr_mask;

    fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rd_data),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  (macro_wmask)
    );

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    // Only an XOR and a 23-bit OR follow the macro output in the read
    // cycle, so the BIST adds little to the core's read path.
    logic              compare_valid;
    logic              compare_value;
    logic [GROUPS-1:0] group_mismatch;

    always_ff @(posedge clk) begin
        compare_valid <= bist_read;
        compare_value <= bist_bus[4];
    end

    always_ff @(posedge clk) begin
        for (int group = 0; group < GROUPS; group++) begin
            group_mismatch[group] <= compare_valid &
                |(rd_data[group*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{compare_value}});
        end
        bist_fail <= |group_mismatch;
    end

    // ------------------------------------------------------------------------
    // Access rule
    // ------------------------------------------------------------------------

    // The core never reads a row in the cycle in which it writes it
    always_ff @(posedge clk) begin
        if (!bist_mode && rd_en && wr_en) begin
            assert (rd_addr != wr_addr)
                else $error("%m: row %0d read and written in one cycle", rd_addr);
        end
    end

endmodule
