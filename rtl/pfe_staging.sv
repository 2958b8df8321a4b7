// ============================================================================
// pfe_staging.sv         Staging buffer for response lines
// ============================================================================

module pfe_staging (
    input  logic         clk,
    input  logic         rst,

    input  logic         reserve,
    input  logic [7:0]   reserve_id,
    input  logic         reserve_last,

    input  logic         write,
    input  logic [255:0] write_data,
    output logic [6:0]   write_row,

    input  logic [5:0]   read_row,
    input  logic         read,
    output logic [255:0] read_data,
    output logic [15:0][7:0] meta_id,
    output logic [15:0]  meta_last,

    input  logic [11:0]  bist_bus,
    output logic [3:0]   bist_fail
);

    // ------------------------------------------------------------------------
    // Line descriptors
    // ------------------------------------------------------------------------

    // Lines are reserved and written in the same order, so the descriptor
    // of the line at write_row[5:2] was stored at its selection.
    logic [3:0] reserve_line;

    always_ff @(posedge clk) begin
        if (rst) begin
            reserve_line <= '0;
        end else if (reserve) begin
            reserve_line <= reserve_line + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reserve) begin
            meta_id[reserve_line]   <= reserve_id;
            meta_last[reserve_line] <= reserve_last;
        end
    end

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    // Row = line * 4 + beat. Bit 6 tells a full buffer from an empty one.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_row <= '0;
        end else if (write) begin
            write_row <= write_row + 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    pfe_sram_64x64 u_staging_ram0 (
        .clk       (clk),
        .rd_en     (read),
        .rd_addr   (read_row),
        .rd_data   (read_data[63:0]),
        .wr_en     (write),
        .wr_addr   (write_row[5:0]),
        .wr_data   (write_data[63:0]),
        .wr_mask   ({64{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[0])
    );

    pfe_sram_64x64 u_staging_ram1 (
        .clk       (clk),
        .rd_en     (read),
        .rd_addr   (read_row),
        .rd_data   (read_data[127:64]),
        .wr_en     (write),
        .wr_addr   (write_row[5:0]),
        .wr_data   (write_data[127:64]),
        .wr_mask   ({64{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[1])
    );

    pfe_sram_64x64 u_staging_ram2 (
        .clk       (clk),
        .rd_en     (read),
        .rd_addr   (read_row),
        .rd_data   (read_data[191:128]),
        .wr_en     (write),
        .wr_addr   (write_row[5:0]),
        .wr_data   (write_data[191:128]),
        .wr_mask   ({64{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[2])
    );

    pfe_sram_64x64 u_staging_ram3 (
        .clk       (clk),
        .rd_en     (read),
        .rd_addr   (read_row),
        .rd_data   (read_data[255:192]),
        .wr_en     (write),
        .wr_addr   (write_row[5:0]),
        .wr_data   (write_data[255:192]),
        .wr_mask   ({64{1'b1}}),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[3])
    );

endmodule
