// ============================================================================
// capture_tb.sv              Capture cycles with the scan inputs driven
// ============================================================================

`timescale 1ps/1ps

module capture_tb;

    // chain_latency() and chain_inversion(), from the chain definitions
    `include "scan_chains.svh"

    // fill_macros(), from the macro list of the script
    `include "macros.svh"

    localparam int  CHAINS      = 16;
    localparam int  LOAD_LIMIT  = 4096;
    localparam time PERIOD      = 10000;
    localparam time INPUT_DELAY = 4000;
    localparam time SCAN_EN_AT  = 4000;
    localparam time LATE_INPUT  = 8000;
    localparam time STROBE      = 9000;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         tck = 1'b0;
    logic         trst_n = 1'b0;
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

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

    always #(PERIOD / 2) clk = ~clk;

    gauja_pfe dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .w_req_valid  (1'b0),
        .w_req_ready  (w_req_ready),
        .w_req_pkt    (80'b0),
        .w_rsp_valid  (w_rsp_valid),
        .w_rsp_ready  (1'b0),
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
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    string scan_in_mode;
    int    capture_cycles;
    int    scan_en_pulse;
    int    load_seed;
    int    toggle_seed;
    int    macro_seed;

    initial begin
        if (!$value$plusargs("scan_in=%s", scan_in_mode) || (scan_in_mode != "zero" && scan_in_mode != "random")) begin
            $display("ERROR: give +scan_in=zero or +scan_in=random");
            $finish;
        end
        if (!$value$plusargs("capture_cycles=%d", capture_cycles) || capture_cycles < 1) begin
            $display("ERROR: give +capture_cycles=N with N at least 1");
            $finish;
        end
        if (!$value$plusargs("scan_en_pulse=%d", scan_en_pulse)) begin
            scan_en_pulse = -1;
        end
        if (!$value$plusargs("seed=%d", load_seed)) begin
            load_seed = 1;
        end
        toggle_seed = load_seed + 7919;
        macro_seed  = load_seed + 104729;
    end

    // ------------------------------------------------------------------------
    // scan_in changes while scan_en is 0
    // ------------------------------------------------------------------------

    int          idle_changes = 0;
    logic [15:0] scan_in_before = '0;

    always @(scan_in) begin
        if (scan_en === 1'b0) begin
            idle_changes += $countones(scan_in ^ scan_in_before);
        end
        scan_in_before = scan_in;
    end

    // ------------------------------------------------------------------------
    // Load, capture, unload
    // ------------------------------------------------------------------------

    // Cycle c runs from one rising edge of clk to the next. scan_en is set
    // at 40% of cycle c, the end of its budget in the shift mode, for the
    // falling edge in cycle c and the rising edge that ends it. The
    // falling-edge flop at the head of chain 0 is therefore loaded again by
    // the first unload shift before its last capture moves on. Loaded bits
    // enter at 40%. In capture cycles scan_in changes at 40% and at 80%, so
    // both the falling and the rising chain heads see random data.

    int   longest;
    int   load_cycles;
    int   first_capture;
    int   first_unload;
    int   last_cycle;
    int   unknown_bits;
    int   changed [CHAINS];
    logic load_bits [CHAINS][LOAD_LIMIT];
    logic expected;

    initial begin
        #1;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_latency(chain) > longest) begin
                longest = chain_latency(chain);
            end
        end
        load_cycles = longest;
        if (load_cycles >= LOAD_LIMIT) begin
            $display("ERROR: chains of %0d cycles are longer than the bench allows", load_cycles);
            $finish;
        end
        first_capture = load_cycles;
        first_unload  = first_capture + capture_cycles;
        last_cycle    = first_unload + longest + 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle <= load_cycles; cycle++) begin
                load_bits[chain][cycle] = $random(load_seed);
            end
            changed[chain] = 0;
        end
        unknown_bits = 0;

        // Two cycles to open the clock gates
        repeat (2) @(posedge clk);

        for (int cycle = 0; cycle <= last_cycle; cycle++) begin
            logic  capturing;
            logic  pulse;
            string phase;
            capturing = cycle >= first_capture && cycle < first_unload;
            pulse     = cycle == first_capture + scan_en_pulse;

            // The macros read and write unknown data while the chains are
            // still unknown, so they are filled once the load is complete
            if (cycle == first_capture) begin
                #(INPUT_DELAY / 4);
                fill_macros(macro_seed);
                #(INPUT_DELAY - INPUT_DELAY / 4);
            end else begin
                #(INPUT_DELAY);
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle <= load_cycles) begin
                    scan_in[chain] = load_bits[chain][cycle];
                end else if (cycle <= first_unload && scan_in_mode == "random") begin
                    scan_in[chain] = $random(toggle_seed);
                end else begin
                    scan_in[chain] = 1'b0;
                end
            end

            #(SCAN_EN_AT - INPUT_DELAY);
            if (cycle == first_unload) begin
                scan_in = '0;
            end
            scan_en = !capturing || pulse;

            #(LATE_INPUT - SCAN_EN_AT);
            if (capturing) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    scan_in[chain] = scan_in_mode == "random" ? $random(toggle_seed) : 1'b0;
                end
            end

            #(STROBE - LATE_INPUT);
            if (cycle < first_capture) begin
                phase = "load";
            end else if (capturing) begin
                phase = "capture";
            end else begin
                phase = "unload";
            end
            $display("TRACE %0d %s %b", cycle, phase, scan_out);
            if (cycle >= first_capture) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    int index;
                    unknown_bits += $isunknown(scan_out[chain]);
                    // A plain shift would show the loaded bit here
                    index = cycle - chain_latency(chain);
                    if (cycle >= first_unload && index >= 0 && index < load_cycles) begin
                        expected = load_bits[chain][index] ^ chain_inversion(chain);
                        changed[chain] += scan_out[chain] !== expected;
                    end
                end
            end
            @(posedge clk);
        end

        // The captured state must be known and must differ from the load
        // on every chain, or the comparison of two runs proves nothing
        begin
            int unchanged;
            unchanged = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                $display("chain %0d: %0d unloaded bits differ from a plain shift", chain, changed[chain]);
                unchanged += changed[chain] == 0;
            end
            if (unknown_bits > 0) begin
                $display("RESULT FAIL %0d unknown scan_out bits from the first capture cycle on", unknown_bits);
            end else if (unchanged > 0) begin
                $display("RESULT FAIL %0d chains unload exactly what was loaded", unchanged);
            end else begin
                $display("RESULT PASS scan_in %s, %0d load, %0d capture and %0d unload cycles, %0d scan_in changes with scan_en at 0, no unknown bits",
                         scan_in_mode, load_cycles, capture_cycles, last_cycle - first_unload + 1, idle_changes);
            end
        end
        $finish;
    end

endmodule
