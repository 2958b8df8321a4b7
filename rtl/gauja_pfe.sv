// ============================================================================
// gauja_pfe.sv           Gauja-PFE read prefetch and split engine
// ============================================================================

module gauja_pfe #(
    parameter int IFT_ENTRIES = 48,
    parameter int RET_CREDITS = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         w_req_valid,
    output logic         w_req_ready,
    input  logic [79:0]  w_req_pkt,
    output logic         w_rsp_valid,
    input  logic         w_rsp_ready,
    output logic [255:0] w_rsp_data,
    output logic [7:0]   w_rsp_id,
    output logic [1:0]   w_rsp_beat,
    output logic         w_rsp_last,
    output logic [1:0]   w_rsp_status,

    output logic         e_req_valid,
    output logic [41:0]  e_req_addr,
    output logic [5:0]   e_req_tag,
    input  logic         e_req_credit,
    input  logic         e_ret_valid,
    input  logic [255:0] e_ret_data,
    input  logic [5:0]   e_ret_tag,
    input  logic         e_ret_beat,
    output logic         e_ret_credit,
    output logic         e_active,

    input  logic         tck,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,
    input  logic         trst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan insertion connects the chains on the placed netlist
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Reset and test access
    // ------------------------------------------------------------------------

    logic        rst;
    logic        core_idle;
    logic        mbist_hold;
    logic        mbist_clear;
    logic [11:0] bist_bus;
    logic [10:0] bist_fail;

    pfe_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    pfe_test_access u_test_access (
        .clk         (clk),
        .rst         (rst),
        .tck         (tck),
        .tms         (tms),
        .tdi         (tdi),
        .trst_n      (trst_n),
        .tdo         (tdo),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .core_idle   (core_idle),
        .mbist_hold  (mbist_hold),
        .mbist_clear (mbist_clear),
        .bist_bus    (bist_bus),
        .bist_fail   (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Ingress and configuration
    // ------------------------------------------------------------------------

    logic        read_valid;
    logic        read_ready;
    logic [41:0] read_la;
    logic [7:0]  read_id;
    logic [1:0]  read_length;
    logic        config_request;
    logic [1:0]  config_op;
    logic [3:0]  config_index;
    logic [7:0]  config_data;
    logic        answer_ready;
    logic        ingress_idle;
    logic [6:0]  open_reads;
    logic        read_answered;

    pfe_ingress u_ingress (
        .clk            (clk),
        .rst            (rst),
        .w_req_valid    (w_req_valid),
        .w_req_ready    (w_req_ready),
        .w_req_pkt      (w_req_pkt),
        .mbist_hold     (mbist_hold),
        .read_answered  (read_answered),
        .open_reads     (open_reads),
        .read_valid     (read_valid),
        .read_ready     (read_ready),
        .read_la        (read_la),
        .read_id        (read_id),
        .read_length    (read_length),
        .config_request (config_request),
        .config_ready   (answer_ready),
        .config_op      (config_op),
        .config_index   (config_index),
        .config_data    (config_data),
        .idle           (ingress_idle)
    );

    logic        prefetch_enable;
    logic [3:0]  prefetch_depth;
    logic        flush;
    logic        answer_push;
    logic [7:0]  answer_id;
    logic [1:0]  answer_status;
    logic [31:0] answer_data;
    logic [6:0]  credits;
    logic [5:0]  inflight_used;
    logic        demand_done;
    logic        demand_hit;
    logic        spec_sent;
    logic        dropped;

    pfe_config #(
        .IFT_ENTRIES (IFT_ENTRIES),
        .RET_CREDITS (RET_CREDITS)
    ) u_config (
        .clk             (clk),
        .rst             (rst),
        .request         (config_request),
        .request_op      (config_op),
        .request_index   (config_index),
        .request_data    (config_data),
        .request_id      (read_id),
        .credits         (credits),
        .inflight_used   (inflight_used),
        .open_requests   (open_reads),
        .demand_read     (demand_done),
        .buffer_hit      (demand_hit),
        .spec_read       (spec_sent),
        .dropped_beat    (dropped),
        .prefetch_enable (prefetch_enable),
        .prefetch_depth  (prefetch_depth),
        .flush           (flush),
        .answer_push     (answer_push),
        .answer_id       (answer_id),
        .answer_status   (answer_status),
        .answer_data     (answer_data)
    );

    // ------------------------------------------------------------------------
    // Splitter and tracker
    // ------------------------------------------------------------------------

    logic [5:0]  free_slot;
    logic        demand_ready;
    logic        demand_valid;
    logic [41:0] demand_la;
    logic [5:0]  demand_slot;
    logic [2:0]  demand_half;
    logic        demand_last;
    logic        splitter_idle;

    pfe_splitter u_splitter (
        .clk            (clk),
        .rst            (rst),
        .request_valid  (read_valid),
        .request_ready  (read_ready),
        .request_la     (read_la),
        .request_length (read_length),
        .free_slot      (free_slot),
        .demand_ready   (demand_ready),
        .demand_valid   (demand_valid),
        .demand_la      (demand_la),
        .demand_slot    (demand_slot),
        .demand_half    (demand_half),
        .demand_last    (demand_last),
        .idle           (splitter_idle)
    );

    logic        lookup_valid;
    logic [41:0] lookup_la;
    logic        lookup_demand;
    logic [5:0]  lookup_slot;
    logic [2:0]  lookup_half;
    logic        lookup_last;
    logic [5:0]  result_line;
    logic [63:0] line_valid;
    logic        complete;
    logic [5:0]  complete_line;
    logic [63:0] eligible;
    logic        select;
    logic [5:0]  select_index;
    logic [5:0]  select_line0;
    logic [5:0]  select_line1;
    logic [7:0]  select_id;
    logic        select_final;

    pfe_split_tracker u_tracker (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .alloc         (read_valid & read_ready),
        .alloc_id      (read_id),
        .alloc_length  (read_length),
        .free_slot     (free_slot),
        .lookup_done   (demand_done),
        .lookup_slot   (lookup_slot),
        .lookup_half   (lookup_half),
        .lookup_last   (lookup_last),
        .lookup_line   (result_line),
        .line_valid    (line_valid),
        .complete      (complete),
        .complete_line (complete_line),
        .eligible      (eligible),
        .select        (select),
        .select_index  (select_index),
        .select_line0  (select_line0),
        .select_line1  (select_line1),
        .select_id     (select_id),
        .select_final  (select_final),
        .mbist_clear   (mbist_clear),
        .bist_bus      (bist_bus),
        .bist_fail     (bist_fail[0])
    );

    // ------------------------------------------------------------------------
    // Stride detector and arbitration
    // ------------------------------------------------------------------------

    logic        spec_valid;
    logic [41:0] spec_la;
    logic        spec_take;

    pfe_stride u_stride (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .train         (read_valid & read_ready),
        .train_address (read_la[41:1]),
        .train_length  (read_length),
        .depth         (prefetch_depth),
        .spec_valid    (spec_valid),
        .spec_la       (spec_la),
        .spec_take     (spec_take)
    );

    logic        stall;
    logic        advance;
    logic [41:0] winner_la;
    logic        tag_read;
    logic [4:0]  tag_read_set;
    logic        arb_idle;

    pfe_read_arb u_read_arb (
        .clk             (clk),
        .rst             (rst),
        .demand_valid    (demand_valid),
        .demand_ready    (demand_ready),
        .demand_la       (demand_la),
        .demand_slot     (demand_slot),
        .demand_half     (demand_half),
        .demand_last     (demand_last),
        .spec_valid      (spec_valid),
        .spec_la         (spec_la),
        .spec_take       (spec_take),
        .prefetch_enable (prefetch_enable),
        .mbist_hold      (mbist_hold),
        .stall           (stall),
        .advance         (advance),
        .winner_la       (winner_la),
        .tag_read        (tag_read),
        .tag_read_set    (tag_read_set),
        .lookup_valid    (lookup_valid),
        .lookup_la       (lookup_la),
        .lookup_demand   (lookup_demand),
        .lookup_slot     (lookup_slot),
        .lookup_half     (lookup_half),
        .lookup_last     (lookup_last),
        .idle            (arb_idle)
    );

    // ------------------------------------------------------------------------
    // Lookup: in-flight table, prefetch buffer and east port
    // ------------------------------------------------------------------------

    logic         inflight_match;
    logic [5:0]   inflight_line;
    logic         inflight_free;
    logic [5:0]   free_tag;
    logic         send;
    logic         land_valid;
    logic [5:0]   land_tag;
    logic         land_beat;
    logic [255:0] land_data;
    logic         data_write;
    logic [6:0]   data_row;
    logic         inflight_empty;
    logic         credit_avail;

    pfe_inflight #(
        .ENTRIES (IFT_ENTRIES + 2)
    ) u_inflight (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .winner_la     (winner_la),
        .advance       (advance),
        .lookup_la     (lookup_la),
        .match         (inflight_match),
        .match_line    (inflight_line),
        .free_avail    (inflight_free),
        .free_tag      (free_tag),
        .alloc         (send),
        .alloc_line    (result_line),
        .flush         (flush),
        .mbist_clear   (mbist_clear),
        .land_valid    (land_valid),
        .land_tag      (land_tag),
        .land_beat     (land_beat),
        .data_write    (data_write),
        .data_row      (data_row),
        .complete      (complete),
        .complete_line (complete_line),
        .dropped       (dropped),
        .used          (inflight_used),
        .empty         (inflight_empty)
    );

    logic         copy_read;
    logic [6:0]   copy_row;
    logic [255:0] copy_data;
    logic         release_valid;
    logic [5:0]   release_line;

    pfe_pbuf u_pbuf (
        .clk            (clk),
        .rst            (rst),
        .tag_read       (tag_read),
        .tag_read_set   (tag_read_set),
        .lookup_valid   (lookup_valid),
        .lookup_la      (lookup_la),
        .lookup_demand  (lookup_demand),
        .inflight_match (inflight_match),
        .inflight_line  (inflight_line),
        .inflight_free  (inflight_free),
        .credit_avail   (credit_avail),
        .stall          (stall),
        .send           (send),
        .result_line    (result_line),
        .demand_done    (demand_done),
        .demand_hit     (demand_hit),
        .spec_sent      (spec_sent),
        .flush          (flush),
        .mbist_clear    (mbist_clear),
        .data_write     (data_write),
        .data_row       (data_row),
        .land_data      (land_data),
        .complete       (complete),
        .complete_line  (complete_line),
        .copy_read      (copy_read),
        .copy_row       (copy_row),
        .copy_data      (copy_data),
        .release_valid  (release_valid),
        .release_line   (release_line),
        .line_valid     (line_valid),
        .bist_bus       (bist_bus),
        .bist_fail      (bist_fail[6:1])
    );

    pfe_east #(
        .RET_CREDITS (RET_CREDITS)
    ) u_east (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .e_req_valid  (e_req_valid),
        .e_req_addr   (e_req_addr),
        .e_req_tag    (e_req_tag),
        .e_req_credit (e_req_credit),
        .e_ret_valid  (e_ret_valid),
        .e_ret_data   (e_ret_data),
        .e_ret_tag    (e_ret_tag),
        .e_ret_beat   (e_ret_beat),
        .e_ret_credit (e_ret_credit),
        .e_active     (e_active),
        .send         (send),
        .lookup_valid (lookup_valid),
        .send_la      (lookup_la),
        .send_tag     (free_tag),
        .credit_avail (credit_avail),
        .credits      (credits),
        .land_valid   (land_valid),
        .land_tag     (land_tag),
        .land_beat    (land_beat),
        .land_data    (land_data)
    );

    // ------------------------------------------------------------------------
    // Response path
    // ------------------------------------------------------------------------

    logic              staging_room;
    logic              copy_data_valid;
    logic              sched_idle;
    logic [6:0]        staging_write_row;
    logic              staging_read;
    logic [5:0]        staging_read_row;
    logic [255:0]      staging_read_data;
    logic [15:0][7:0]  meta_id;
    logic [15:0]       meta_last;
    logic              rsp_idle;

    pfe_rsp_sched u_rsp_sched (
        .clk             (clk),
        .rst             (rst),
        .eligible        (eligible),
        .staging_room    (staging_room),
        .select          (select),
        .select_index    (select_index),
        .select_line0    (select_line0),
        .select_line1    (select_line1),
        .copy_read       (copy_read),
        .copy_row        (copy_row),
        .copy_data_valid (copy_data_valid),
        .release_valid   (release_valid),
        .release_line    (release_line),
        .idle            (sched_idle)
    );

    pfe_staging u_staging (
        .clk          (clk),
        .rst          (rst),
        .reserve      (select),
        .reserve_id   (select_id),
        .reserve_last (select_final),
        .write        (copy_data_valid),
        .write_data   (copy_data),
        .write_row    (staging_write_row),
        .read_row     (staging_read_row),
        .read         (staging_read),
        .read_data    (staging_read_data),
        .meta_id      (meta_id),
        .meta_last    (meta_last),
        .bist_bus     (bist_bus),
        .bist_fail    (bist_fail[10:7])
    );

    pfe_rsp_out u_rsp_out (
        .clk           (clk),
        .rst           (rst),
        .w_rsp_valid   (w_rsp_valid),
        .w_rsp_ready   (w_rsp_ready),
        .w_rsp_data    (w_rsp_data),
        .w_rsp_id      (w_rsp_id),
        .w_rsp_beat    (w_rsp_beat),
        .w_rsp_last    (w_rsp_last),
        .w_rsp_status  (w_rsp_status),
        .reserve       (select),
        .staging_room  (staging_room),
        .write_row     (staging_write_row),
        .meta_id       (meta_id),
        .meta_last     (meta_last),
        .read          (staging_read),
        .read_row      (staging_read_row),
        .read_data     (staging_read_data),
        .bypass_valid  (copy_data_valid),
        .bypass_data   (copy_data),
        .answer_push   (answer_push),
        .answer_id     (answer_id),
        .answer_status (answer_status),
        .answer_data   (answer_data),
        .answer_ready  (answer_ready),
        .read_answered (read_answered),
        .idle          (rsp_idle)
    );

    // ------------------------------------------------------------------------
    // Idle for memory test
    // ------------------------------------------------------------------------

    // Registered, and only true with w_req_ready already low, so that no
    // packet is taken in the cycle the test starts.
    always_ff @(posedge clk) begin
        if (rst) begin
            core_idle <= 1'b0;
        end else begin
            core_idle <= ~w_req_ready & ingress_idle & splitter_idle & arb_idle & (open_reads == '0)
                       & inflight_empty & sched_idle & rsp_idle;
        end
    end

endmodule
