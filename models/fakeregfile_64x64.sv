// ============================================================================
// fakeregfile_64x64.sv   Two-port simulation model of the 64x64 macro
// ============================================================================

module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    localparam int ROWS      = 64;
    localparam int FAULT_BIT = 5;

    logic [63:0] memory [0:ROWS-1];
    logic [63:0] read_word;
    logic        faulty;

    // ------------------------------------------------------------------------
    // Fault injection
    // ------------------------------------------------------------------------

    // +sram_fault=NAME holds read bit 5 at 1 in every model whose path
    // contains NAME
    initial begin
        string fault_name;
        string path;
        faulty = 1'b0;
        path   = $sformatf("%m");
        if ($value$plusargs("sram_fault=%s", fault_name) && fault_name.len() > 0) begin
            for (int start = 0; start + fault_name.len() <= path.len(); start++) begin
                if (path.substr(start, start + fault_name.len() - 1) == fault_name) begin
                    faulty = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // Nonblocking writes make a read of the row being written return the
    // old content. An unknown enable or address reads unknown data.
    always @(posedge rclk) begin
        if ($isunknown(ren_in)) begin
            read_word <= 'x;
        end else if (ren_in) begin
            if ($isunknown(raddr_in)) begin
                read_word <= 'x;
            end else begin
                read_word <= memory[raddr_in];
            end
        end
    end

    assign rdata_out = faulty ? (read_word | (64'd1 << FAULT_BIT)) : read_word;

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    // wmask_in bit 1 writes that bit. An unknown enable corrupts the row, and
    // an unknown address with a possible write corrupts every row.
    always @(posedge wclk) begin
        if (wen_in !== 1'b0) begin
            if ($isunknown(waddr_in)) begin
                for (int row = 0; row < ROWS; row++) begin
                    memory[row] <= 'x;
                end
            end else if (wen_in === 1'b1) begin
                memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            end else begin
                memory[waddr_in] <= 'x;
            end
        end
    end

endmodule
