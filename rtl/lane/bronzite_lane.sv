module bronzite_lane (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        scan_in,
    output logic        scan_out,

    input  logic [7:0]  lin_data,
    input  logic        lin_valid,
    input  logic        lin_start,
    input  logic        lin_end,
    input  logic        lin_close,
    output logic        lin_ready,

    output logic        rs_req,
    output logic        rs_write,
    output logic [5:0]  rs_program,
    output logic [63:0] rs_wdata,
    input  logic        rs_ack,
    input  logic [63:0] rs_rdata,

    output logic [7:0]  lout_data,
    output logic        lout_valid,
    output logic        lout_start,
    output logic        lout_end,
    input  logic        lout_ready,
    output logic        lout_packet_ready,

    output logic        rc_req,
    output logic        rc_op,
    output logic [5:0]  rc_program,
    output logic [2:0]  rc_picture_type,
    output logic [23:0] rc_bytes,
    input  logic        rc_ack,
    input  logic [11:0] rc_threshold,
    input  logic        rc_emergency,

    input  logic        cfg_enable,

    output logic        st_idle,
    output logic        st_syntax_error,
    output logic        st_converted,
    output logic        st_emergency
);

    logic        lane_rst_n;

    logic        input_request;
    logic [5:0]  input_address;
    logic [31:0] input_data;
    logic        input_available;
    logic [5:0]  input_read_address;
    logic [1:0]  input_read_count;
    logic        input_empty;

    logic        prefetch_request;
    logic        prefetch_starving;
    logic        prefetch_grant;
    logic        prefetch_return;
    logic [1:0]  prefetch_return_count;
    logic        prefetch_empty;

    logic        ring_request;
    logic        ring_urgent;
    logic [8:0]  ring_address;
    logic [31:0] ring_data;
    logic        ring_grant;
    logic        packer_request;
    logic [8:0]  packer_address;
    logic        packer_grant;
    logic        packer_return;
    logic [31:0] read_data;

    logic        pf_valid;
    logic [31:0] pf_data;
    logic [2:0]  pf_bytes;
    logic        pf_ready;
    logic        ring_wr_valid;
    logic [31:0] ring_wr_data;
    logic        ring_wr_ready;
    logic        ring_mark;
    logic        ring_drop;
    logic        rec_valid;
    logic [63:0] rec_data;
    logic        rec_ready;
    logic        pack_idle;
    logic        pack_behind;
    logic [9:0]  ring_words;
    logic        mb_last;
    logic        mb_done;
    logic        mb_emitted;
    logic        pic_req;
    logic [5:0]  pic_program;
    logic [2:0]  pic_type;
    logic        pic_ack;
    logic        front_idle;

    logic        record_words_valid;
    logic [8:0]  record_words;
    logic        head_valid;
    logic [63:0] head_data;
    logic        head_pop;
    logic        records_empty;
    logic [7:0]  records_pending;
    logic        word_valid;
    logic [31:0] word_data;
    logic        word_pop;

    logic        fifo_full;
    logic        fifo_write;
    logic        fifo_partial;
    logic [31:0] fifo_data;
    logic [1:0]  fifo_count;
    logic        fifo_end;
    logic [5:0]  fifo_program;

    logic        report_request;
    logic [5:0]  report_program;
    logic [23:0] report_bytes;
    logic        report_ack;

    // scan chains are stitched in layout
    assign scan_out = 1'b0;

    // the units' assertions also take rst_n itself, because a simulation that starts with rst_n
    // already low leaves the re-timed reset at its start value until the first clock edge
    bronzite_reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (lane_rst_n)
    );

    bronzite_lane_input u_input (
        .core_clk       (core_clk),
        .rst_n          (lane_rst_n),
        .scan_en        (scan_en),
        .lin_data       (lin_data),
        .lin_valid      (lin_valid),
        .lin_start      (lin_start),
        .lin_end        (lin_end),
        .lin_close      (lin_close),
        .lin_ready      (lin_ready),
        .write_request  (input_request),
        .write_address  (input_address),
        .write_data     (input_data),
        .read_available (input_available),
        .read_address   (input_read_address),
        .read_count     (input_read_count),
        .read_grant     (prefetch_grant),
        .input_empty    (input_empty)
    );

    bronzite_prefetch u_prefetch (
        .core_clk       (core_clk),
        .rst_n          (lane_rst_n),
        .scan_en        (scan_en),
        .read_available (input_available),
        .read_request   (prefetch_request),
        .read_starving  (prefetch_starving),
        .read_grant     (prefetch_grant),
        .return_valid   (prefetch_return),
        .return_data    (read_data),
        .return_count   (prefetch_return_count),
        .pf_valid       (pf_valid),
        .pf_data        (pf_data),
        .pf_bytes       (pf_bytes),
        .pf_ready       (pf_ready),
        .prefetch_empty (prefetch_empty)
    );

    bronzite_lane_arbiter u_arbiter (
        .core_clk              (core_clk),
        .rst_n                 (lane_rst_n),
        .scan_en               (scan_en),
        .input_request         (input_request),
        .input_address         (input_address),
        .input_data            (input_data),
        .prefetch_request      (prefetch_request),
        .prefetch_starving     (prefetch_starving),
        .prefetch_address      (input_read_address),
        .prefetch_count        (input_read_count),
        .prefetch_grant        (prefetch_grant),
        .ring_request          (ring_request),
        .ring_urgent           (ring_urgent),
        .ring_address          (ring_address),
        .ring_data             (ring_data),
        .ring_grant            (ring_grant),
        .packer_request        (packer_request),
        .packer_address        (packer_address),
        .packer_grant          (packer_grant),
        .read_data             (read_data),
        .prefetch_return       (prefetch_return),
        .prefetch_return_count (prefetch_return_count),
        .packer_return         (packer_return)
    );

    bronzite_front u_front (
        .core_clk           (core_clk),
        .rst_n              (lane_rst_n),
        .port_rst_n         (rst_n),
        .scan_en            (scan_en),
        .cfg_enable         (cfg_enable),
        .pf_valid           (pf_valid),
        .pf_data            (pf_data),
        .pf_bytes           (pf_bytes),
        .pf_ready           (pf_ready),
        .ring_wr_valid      (ring_wr_valid),
        .ring_wr_data       (ring_wr_data),
        .ring_wr_ready      (ring_wr_ready),
        .ring_mark          (ring_mark),
        .ring_drop          (ring_drop),
        .rec_valid          (rec_valid),
        .rec_data           (rec_data),
        .rec_ready          (rec_ready),
        .pack_idle          (pack_idle),
        .pack_behind        (pack_behind),
        .mb_last            (mb_last),
        .mb_done            (mb_done),
        .mb_emitted         (mb_emitted),
        .pic_req            (pic_req),
        .pic_program        (pic_program),
        .pic_type           (pic_type),
        .pic_ack            (pic_ack),
        .pic_threshold      (rc_threshold),
        .pic_emergency      (rc_emergency),
        .rs_req             (rs_req),
        .rs_write           (rs_write),
        .rs_program         (rs_program),
        .rs_wdata           (rs_wdata),
        .rs_ack             (rs_ack),
        .rs_rdata           (rs_rdata),
        .front_idle         (front_idle),
        .st_syntax_error    (st_syntax_error),
        .st_converted       (st_converted),
        .st_emergency       (st_emergency)
    );

    bronzite_ring u_ring (
        .core_clk           (core_clk),
        .rst_n              (lane_rst_n),
        .port_rst_n         (rst_n),
        .scan_en            (scan_en),
        .ring_wr_valid      (ring_wr_valid),
        .ring_wr_data       (ring_wr_data),
        .ring_wr_ready      (ring_wr_ready),
        .ring_mark          (ring_mark),
        .ring_drop          (ring_drop),
        .write_request      (ring_request),
        .write_urgent       (ring_urgent),
        .write_address      (ring_address),
        .write_data         (ring_data),
        .write_grant        (ring_grant),
        .read_request       (packer_request),
        .read_address       (packer_address),
        .read_grant         (packer_grant),
        .return_valid       (packer_return),
        .return_data        (read_data),
        .record_words_valid (record_words_valid),
        .record_words       (record_words),
        .word_valid         (word_valid),
        .word_data          (word_data),
        .word_pop           (word_pop),
        .backlog_words      (ring_words)
    );

    bronzite_records u_records (
        .core_clk           (core_clk),
        .rst_n              (lane_rst_n),
        .scan_en            (scan_en),
        .rec_valid          (rec_valid),
        .rec_data           (rec_data),
        .rec_ready          (rec_ready),
        .record_words_valid (record_words_valid),
        .record_words       (record_words),
        .head_valid         (head_valid),
        .head_data          (head_data),
        .head_pop           (head_pop),
        .records_empty      (records_empty),
        .records_pending    (records_pending)
    );

    bronzite_packer u_packer (
        .core_clk        (core_clk),
        .rst_n           (lane_rst_n),
        .port_rst_n      (rst_n),
        .scan_en         (scan_en),
        .head_valid      (head_valid),
        .head_data       (head_data),
        .head_pop        (head_pop),
        .records_empty   (records_empty),
        .records_pending (records_pending),
        .ring_words      (ring_words),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_pop        (word_pop),
        .fifo_full       (fifo_full),
        .fifo_write      (fifo_write),
        .fifo_partial    (fifo_partial),
        .fifo_data       (fifo_data),
        .fifo_count      (fifo_count),
        .fifo_end        (fifo_end),
        .fifo_program    (fifo_program),
        .report_request  (report_request),
        .report_program  (report_program),
        .report_bytes    (report_bytes),
        .report_ack      (report_ack),
        .mb_last         (mb_last),
        .mb_done         (mb_done),
        .mb_emitted      (mb_emitted),
        .pack_idle       (pack_idle),
        .pack_behind     (pack_behind)
    );

    bronzite_output_fifo u_output_fifo (
        .core_clk          (core_clk),
        .rst_n             (lane_rst_n),
        .scan_en           (scan_en),
        .fifo_write        (fifo_write),
        .fifo_partial      (fifo_partial),
        .fifo_data         (fifo_data),
        .fifo_count        (fifo_count),
        .fifo_end          (fifo_end),
        .fifo_program      (fifo_program),
        .fifo_full         (fifo_full),
        .lout_data         (lout_data),
        .lout_valid        (lout_valid),
        .lout_start        (lout_start),
        .lout_end          (lout_end),
        .lout_ready        (lout_ready),
        .lout_packet_ready (lout_packet_ready)
    );

    // rate port for unit reports and picture requests
    // the fields come straight from the report queue and the parser, which hold them until the acknowledge
    always_ff @(posedge core_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            rc_req <= 1'b0;
            rc_op <= 1'b0;
        end else if (rc_req) begin
            if (rc_ack) begin
                rc_req <= 1'b0;
            end
        end else if (report_request) begin
            rc_req <= 1'b1;
            rc_op <= 1'b0;
        end else if (pic_req) begin
            rc_req <= 1'b1;
            rc_op <= 1'b1;
        end
    end

    assign rc_program = !rc_req ? 6'd0 : (rc_op ? pic_program : report_program);
    assign rc_picture_type = pic_type;
    assign rc_bytes = (rc_req && !rc_op) ? report_bytes : 24'd0;
    assign report_ack = rc_req && rc_ack && !rc_op;
    assign pic_ack = rc_req && rc_ack && rc_op;

    // a partial packet of an open unit may stay in the output fifo, since only more input can complete it
    // an idle lane only becomes busy by taking a beat, so the registered flag drops in the cycle after the beat
    always_ff @(posedge core_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            st_idle <= 1'b0;
        end else begin
            st_idle <= input_empty && prefetch_empty && front_idle && pack_idle && !lout_packet_ready && !(lin_valid && lin_ready);
        end
    end

endmodule
