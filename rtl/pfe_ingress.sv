// ============================================================================
// pfe_ingress.sv         West request buffer, decode and field checks
// ============================================================================

module pfe_ingress (
    input  logic        clk,
    input  logic        rst,

    input  logic        w_req_valid,
    output logic        w_req_ready,
    input  logic [79:0] w_req_pkt,

    input  logic        mbist_hold,
    input  logic        read_answered,
    output logic [6:0]  open_reads,

    output logic        read_valid,
    input  logic        read_ready,
    output logic [41:0] read_la,
    output logic [7:0]  read_id,
    output logic [1:0]  read_length,

    output logic        config_request,
    input  logic        config_ready,
    output logic [1:0]  config_op,
    output logic [3:0]  config_index,
    output logic [7:0]  config_data,

    output logic        idle
);

    // ------------------------------------------------------------------------
    // Two-entry buffer
    // ------------------------------------------------------------------------

    // w_req_ready is a register, so a packet can arrive in the cycle after
    // the decode stage stops taking them. The second entry holds it.
    logic        head_valid;
    logic [79:0] head_pkt;
    logic        skid_valid;
    logic [79:0] skid_pkt;
    logic        push;
    logic        pop;
    logic        head_valid_next;
    logic        skid_valid_next;

    assign push = w_req_valid & w_req_ready;

    always_comb begin
        if (pop) begin
            head_valid_next = skid_valid | push;
            skid_valid_next = skid_valid & push;
        end else begin
            head_valid_next = head_valid | push;
            skid_valid_next = skid_valid | (head_valid & push);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (pop && skid_valid) begin
            head_pkt <= skid_pkt;
        end else if ((pop || !head_valid) && push) begin
            head_pkt <= w_req_pkt;
        end
        if (push && head_valid && !(pop && !skid_valid)) begin
            skid_pkt <= w_req_pkt;
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // A read is open from its acceptance by the splitter until its last
    // response beat is sent, so lines waiting in staging still count.
    // Every buffered packet is counted as a read as well, so that at most
    // 64 reads are ever open.
    logic       read_accept;
    logic [7:0] reads_reserved;

    assign read_accept = read_valid & read_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            open_reads <= '0;
        end else if (read_accept && !read_answered) begin
            open_reads <= open_reads + 7'd1;
        end else if (read_answered && !read_accept) begin
            open_reads <= open_reads - 7'd1;
        end
    end

    assign reads_reserved = {1'b0, open_reads} + 8'(read_accept) + 8'(head_valid_next) + 8'(skid_valid_next);

    always_ff @(posedge clk) begin
        if (rst) begin
            w_req_ready <= 1'b0;
        end else begin
            w_req_ready <= ~skid_valid_next & (reads_reserved < 8'd64) & ~mbist_hold;
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic [1:0]  opcode;
    logic [7:0]  offset;
    logic        reserved_clear;
    logic        is_read;
    logic        is_config;
    logic        read_ok;
    logic        offset_ok;
    logic        config_ok;

    assign opcode         = head_pkt[1:0];
    assign offset         = head_pkt[19:12];
    assign reserved_clear = (head_pkt[79:60] == '0);
    assign is_read        = (opcode == 2'd0);
    assign is_config      = (opcode == 2'd1) | (opcode == 2'd2);

    // Offsets 0x00 to 0x20, word aligned. Only CTRL and FLUSH are writable.
    assign read_ok   = is_read & reserved_clear & (head_pkt[18:12] == '0);
    assign offset_ok = (offset[1:0] == 2'b00) & ((offset[7:5] == 3'b000) | (offset == 8'h20));
    assign config_ok = is_config & reserved_clear & offset_ok & ~((opcode == 2'd1) & (offset[5:2] > 4'd1));

    assign read_valid  = head_valid & read_ok;
    assign read_la     = head_pkt[59:18];
    assign read_id     = head_pkt[11:4];
    assign read_length = head_pkt[3:2];

    assign config_request = head_valid & ~read_ok & config_ready;
    assign config_op      = config_ok ? opcode : 2'd3;
    assign config_index   = offset[5:2];
    assign config_data    = head_pkt[27:20];

    assign pop  = read_accept | config_request;
    assign idle = ~head_valid & ~skid_valid;

endmodule
