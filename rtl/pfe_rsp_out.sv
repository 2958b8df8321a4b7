// ============================================================================
// pfe_rsp_out.sv         West response register and answer queue
// ============================================================================

module pfe_rsp_out (
    input  logic             clk,
    input  logic             rst,

    output logic             w_rsp_valid,
    input  logic             w_rsp_ready,
    output logic [255:0]     w_rsp_data,
    output logic [7:0]       w_rsp_id,
    output logic [1:0]       w_rsp_beat,
    output logic             w_rsp_last,
    output logic [1:0]       w_rsp_status,

    input  logic             reserve,
    output logic             staging_room,
    input  logic [6:0]       write_row,
    input  logic [15:0][7:0] meta_id,
    input  logic [15:0]      meta_last,
    output logic             read,
    output logic [5:0]       read_row,
    input  logic [255:0]     read_data,

    input  logic             bypass_valid,
    input  logic [255:0]     bypass_data,

    input  logic             answer_push,
    input  logic [7:0]       answer_id,
    input  logic [1:0]       answer_status,
    input  logic [31:0]      answer_data,
    output logic             answer_ready,
    output logic             read_answered,

    output logic             idle
);

    // ------------------------------------------------------------------------
    // Answer queue
    // ------------------------------------------------------------------------

    logic [1:0]  queue_valid;
    logic [7:0]  queue_id     [2];
    logic [1:0]  queue_status [2];
    logic [31:0] queue_data   [2];
    logic        answer_pop;

    assign answer_ready = ~queue_valid[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_valid <= 2'b00;
        end else if (answer_pop) begin
            queue_valid <= {answer_push & queue_valid[1], queue_valid[1] | answer_push};
        end else if (answer_push) begin
            queue_valid <= {queue_valid[0], 1'b1};
        end
    end

    always_ff @(posedge clk) begin
        if (answer_pop) begin
            queue_id[0]     <= queue_valid[1] ? queue_id[1] : answer_id;
            queue_status[0] <= queue_valid[1] ? queue_status[1] : answer_status;
            queue_data[0]   <= queue_valid[1] ? queue_data[1] : answer_data;
        end else if (answer_push && !queue_valid[0]) begin
            queue_id[0]     <= answer_id;
            queue_status[0] <= answer_status;
            queue_data[0]   <= answer_data;
        end
        if (answer_push && (answer_pop ? queue_valid[1] : queue_valid[0])) begin
            queue_id[1]     <= answer_id;
            queue_status[1] <= answer_status;
            queue_data[1]   <= answer_data;
        end
    end

    // ------------------------------------------------------------------------
    // Staging read side
    // ------------------------------------------------------------------------

    // A staging read leaves its row on the macro output until the next
    // read, so the output holds one beat without a flop stage.
    logic [6:0] read_pointer;
    logic       held;
    logic [5:0] held_row;
    logic       unread;
    logic       next_first;
    logic       output_free;
    logic       load_answer;
    logic       load_held;
    logic       load_bypass;
    logic       line_sent;

    assign unread      = (write_row != read_pointer);
    assign next_first  = held ? (held_row[1:0] == 2'd0) : (read_pointer[1:0] == 2'd0);
    assign output_free = ~w_rsp_valid | w_rsp_ready;
    assign load_answer = output_free & queue_valid[0] & next_first;
    assign load_held   = output_free & held & ~load_answer;
    assign load_bypass = output_free & ~held & ~unread & bypass_valid & ~load_answer;
    assign read        = unread & (~held | load_held);
    assign read_row    = read_pointer[5:0];
    assign answer_pop  = load_answer;
    assign line_sent   = (load_held & (held_row[1:0] == 2'd3)) | (load_bypass & (read_pointer[1:0] == 2'd3));

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= '0;
            held         <= 1'b0;
        end else begin
            if (read || load_bypass) begin
                read_pointer <= read_pointer + 7'd1;
            end
            held <= read | (held & ~load_held);
        end
    end

    always_ff @(posedge clk) begin
        if (read) begin
            held_row <= read_pointer[5:0];
        end
    end

    // ------------------------------------------------------------------------
    // Staging space
    // ------------------------------------------------------------------------

    // A line is counted from its selection until its last beat is in the
    // response register, because its descriptor is read until then.
    logic [4:0] lines_held;

    always_ff @(posedge clk) begin
        if (rst) begin
            lines_held <= '0;
        end else if (reserve && !line_sent) begin
            lines_held <= lines_held + 5'd1;
        end else if (line_sent && !reserve) begin
            lines_held <= lines_held - 5'd1;
        end
    end

    assign staging_room = ~lines_held[4];

    // ------------------------------------------------------------------------
    // Response register
    // ------------------------------------------------------------------------

    logic [5:0] beat_row;

    assign beat_row = load_held ? held_row : read_pointer[5:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            w_rsp_valid <= 1'b0;
        end else if (output_free) begin
            w_rsp_valid <= load_answer | load_held | load_bypass;
        end
    end

    always_ff @(posedge clk) begin
        if (load_answer) begin
            w_rsp_data   <= {224'b0, queue_data[0]};
            w_rsp_id     <= queue_id[0];
            w_rsp_beat   <= 2'd0;
            w_rsp_last   <= 1'b1;
            w_rsp_status <= queue_status[0];
        end else if (load_held || load_bypass) begin
            w_rsp_data   <= load_held ? read_data : bypass_data;
            w_rsp_id     <= meta_id[beat_row[5:2]];
            w_rsp_beat   <= beat_row[1:0];
            w_rsp_last   <= meta_last[beat_row[5:2]] & (beat_row[1:0] == 2'd3);
            w_rsp_status <= 2'd0;
        end
    end

    // The last beat of a read, one cycle late to keep w_rsp_ready away
    // from the ingress counter
    always_ff @(posedge clk) begin
        if (rst) begin
            read_answered <= 1'b0;
        end else begin
            read_answered <= w_rsp_valid & w_rsp_ready & w_rsp_last & (w_rsp_status == 2'd0);
        end
    end

    assign idle = ~read_answered & ~w_rsp_valid & ~held & ~unread & (lines_held == '0) & ~queue_valid[0];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst) begin
            a_row_apart : assert (!(read && bypass_valid && (read_row == write_row[5:0])));
        end
    end

endmodule
