// ============================================================================
// xstate_tb.sv               Control outputs after reset, four-state
// ============================================================================

`timescale 1ps/1ps

module xstate_tb;

    localparam int  RESET_CYCLES = 4;
    localparam int  CHECK_CYCLES = 3000;
    localparam int  OPEN_WITHIN  = 16;
    localparam int  RET_CREDITS  = 8;
    localparam time TCK_HALF     = 10000;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         tck = 1'b0;
    logic         trst_n = 1'b0;

    wire          w_req_ready;
    wire          w_rsp_valid;
    wire  [255:0] w_rsp_data;
    wire  [7:0]   w_rsp_id;
    wire  [1:0]   w_rsp_beat;
    wire          w_rsp_last;
    wire  [1:0]   w_rsp_status;
    wire          e_req_valid;
    wire  [41:0]  e_req_addr;
    wire  [5:0]   e_req_tag;
    wire          e_ret_credit;
    wire          e_active;
    wire          tdo;
    wire  [15:0]  scan_out;

    // 1.111 ns, as 555 ps and 556 ps halves
    always begin
        #555 clk = 1'b1;
        #556 clk = 1'b0;
    end

    gauja_pfe dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .w_req_valid  (1'b0),
        .w_req_ready  (w_req_ready),
        .w_req_pkt    (80'b0),
        .w_rsp_valid  (w_rsp_valid),
        .w_rsp_ready  (1'b1),
        .w_rsp_data   (w_rsp_data),
        .w_rsp_id     (w_rsp_id),
        .w_rsp_beat   (w_rsp_beat),
        .w_rsp_last   (w_rsp_last),
        .w_rsp_status (w_rsp_status),
        .e_req_valid  (e_req_valid),
        .e_req_addr   (e_req_addr),
        .e_req_tag    (e_req_tag),
        .e_req_credit (1'b0),
        .e_ret_valid  (1'b0),
        .e_ret_data   (256'b0),
        .e_ret_tag    (6'b0),
        .e_ret_beat   (1'b0),
        .e_ret_credit (e_ret_credit),
        .e_active     (e_active),
        .tck          (tck),
        .tms          (1'b1),
        .tdi          (1'b0),
        .tdo          (tdo),
        .trst_n       (trst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'b0),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Resets and test clock
    // ------------------------------------------------------------------------

    // +tap=running pulses trst_n and runs tck with tms high. +tap=stopped
    // holds tck at 0 and trst_n low throughout, as a board may.
    logic tap_running;
    logic apply_reset;

    initial begin
        tap_running = $test$plusargs("tap=running");
        apply_reset = !$test$plusargs("no_reset");
        if (!tap_running && !$test$plusargs("tap=stopped")) begin
            $display("ERROR: give +tap=running or +tap=stopped");
            $finish;
        end
        if (tap_running) begin
            #(4 * TCK_HALF) trst_n = 1'b1;
        end
    end

    always begin
        #(TCK_HALF) tck = tap_running ? ~tck : 1'b0;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    int   unknown_cycles;
    int   first_unknown;
    int   open_cycle;
    int   closed_after_open;
    int   credits;
    int   active_cycle;
    int   requests;
    int   responses;
    logic [5:0] controls;

    initial begin
        unknown_cycles    = 0;
        first_unknown     = -1;
        open_cycle        = -1;
        closed_after_open = 0;
        credits           = 0;
        active_cycle      = -1;
        requests          = 0;
        responses         = 0;

        if (!apply_reset) begin
            rst_n = 1'b1;
        end
        repeat (RESET_CYCLES) @(posedge clk);
        #100 rst_n = 1'b1;

        // Strobe every output just before each rising edge
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            #500;
            controls = {w_req_ready, w_rsp_valid, e_req_valid, e_ret_credit, e_active, tdo};
            if ($isunknown(controls)) begin
                unknown_cycles++;
                if (first_unknown < 0) begin
                    first_unknown = cycle;
                    $display("cycle %0d: unknown control output, w_req_ready %b w_rsp_valid %b e_req_valid %b e_ret_credit %b e_active %b tdo %b",
                             cycle, w_req_ready, w_rsp_valid, e_req_valid, e_ret_credit, e_active, tdo);
                end
            end
            if (w_req_ready === 1'b1 && open_cycle < 0) begin
                open_cycle = cycle;
            end
            if (w_req_ready !== 1'b1 && open_cycle >= 0) begin
                closed_after_open++;
            end
            if (e_active === 1'b1 && active_cycle < 0) begin
                active_cycle = cycle;
            end
            credits   += (e_ret_credit === 1'b1);
            requests  += (e_req_valid === 1'b1);
            responses += (w_rsp_valid === 1'b1);
        end

        $display("unknown in %0d cycles, w_req_ready from cycle %0d, closed %0d cycles after, e_active from cycle %0d, %0d return credits, %0d reads, %0d responses",
                 unknown_cycles, open_cycle, closed_after_open, active_cycle, credits, requests, responses);
        if (unknown_cycles != 0) begin
            $display("RESULT FAIL a control output is unknown in %0d of %0d cycles after reset, first in cycle %0d",
                     unknown_cycles, CHECK_CYCLES, first_unknown);
        end else if (open_cycle < 0 || open_cycle > OPEN_WITHIN || closed_after_open != 0) begin
            $display("RESULT FAIL w_req_ready opens in cycle %0d and is low in %0d later cycles",
                     open_cycle, closed_after_open);
        end else if (active_cycle < 0 || credits != RET_CREDITS || requests != 0 || responses != 0) begin
            $display("RESULT FAIL idle ports: e_active from cycle %0d, %0d return credits, %0d reads, %0d responses",
                     active_cycle, credits, requests, responses);
        end else begin
            $display("RESULT PASS known for %0d cycles after a %0d-cycle reset, w_req_ready open from cycle %0d and never closed, %0d return credits",
                     CHECK_CYCLES, RESET_CYCLES, open_cycle, credits);
        end
        $finish;
    end

endmodule
