module bronzite_front (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,
    input  logic        cfg_enable,

    input  logic        pf_valid,
    input  logic [31:0] pf_data,
    input  logic [2:0]  pf_bytes,
    output logic        pf_ready,

    output logic        ring_wr_valid,
    output logic [31:0] ring_wr_data,
    input  logic        ring_wr_ready,
    output logic        ring_mark,
    output logic        ring_drop,

    output logic        rec_valid,
    output logic [63:0] rec_data,
    input  logic        rec_ready,

    input  logic        pack_idle,
    input  logic        pack_behind,

    output logic        mb_last,
    output logic        mb_done,
    output logic        mb_emitted,

    output logic        pic_req,
    output logic [5:0]  pic_program,
    output logic [2:0]  pic_type,
    input  logic        pic_ack,
    input  logic [11:0] pic_threshold,
    input  logic        pic_emergency,

    output logic        rs_req,
    output logic        rs_write,
    output logic [5:0]  rs_program,
    output logic [63:0] rs_wdata,
    input  logic        rs_ack,
    input  logic [63:0] rs_rdata,

    output logic        front_idle,
    output logic        st_syntax_error,
    output logic        st_converted,
    output logic        st_emergency
);

    // bit window
    logic [63:0] window;
    logic        have_word;
    logic        have_byte;
    logic [6:0]  valid_bits;
    logic [2:0]  bit_phase;
    logic [5:0]  consume;
    logic [4:0]  zeros_before;

    bronzite_extractor u_extractor (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .pf_valid     (pf_valid),
        .pf_data      (pf_data),
        .pf_bytes     (pf_bytes),
        .pf_ready     (pf_ready),
        .consume      (consume),
        .window       (window),
        .have_word    (have_word),
        .have_byte    (have_byte),
        .valid_bits   (valid_bits),
        .bit_phase    (bit_phase),
        .zeros_before (zeros_before)
    );

    // parser
    logic        out_stall;
    logic        out_drained;
    logic [5:0]  parser_length;
    logic        parser_append;
    logic        parser_tail;
    logic        parser_residual;
    logic        parser_flush;
    logic        parser_clear;
    logic        parser_mark;
    logic        parser_record;
    logic [2:0]  parser_kind;
    logic [44:0] parser_payload;
    logic        parser_drop;
    logic        parser_record_taken;
    logic        parser_drop_taken;
    logic        decider_record_taken;
    logic        decider_drop_taken;
    logic        decider_busy;
    logic        decide;
    logic        decide_last;
    logic        slice_begin;
    logic        slice_abort;
    logic [2:0]  picture_type;
    logic        field_picture;
    logic        bottom_field;
    logic        frame_pred_frame_dct;
    logic        emergency;
    logic [11:0] threshold;
    logic [11:0] mb_increment;
    logic        mb_first;
    logic        mb_quant;
    logic        mb_forward;
    logic        mb_backward;
    logic        mb_pattern;
    logic        mb_intra;
    logic [5:0]  mb_code;
    logic [2:0]  mb_code_length;
    logic [1:0]  mb_motion_type;
    logic        mb_motion_present;
    logic        mb_dct_type;
    logic        mb_dct_present;
    logic [4:0]  mb_quantiser;
    logic        mb_single;
    logic        mb_select_match;
    logic        mb_forward_still;
    logic        mb_backward_still;
    logic        mb_marked;
    logic        tracker_valid;
    logic        tracker_vector_index;
    logic        tracker_vertical;
    logic        tracker_negative;
    logic [4:0]  tracker_magnitude;
    logic [7:0]  tracker_residual;
    logic [3:0]  tracker_residual_size;
    logic        tracker_halve;
    logic        tracker_copy;
    logic        tracker_reset;
    logic        tracker_begin;
    logic        parser_waiting;

    logic [5:0]  count_length;
    logic        count_tail;
    logic        count_residual;
    logic [5:0]  decider_length;
    logic        decider_append;
    logic [31:0] decider_data;
    logic        decider_flush;
    logic        decider_record;
    logic [44:0] decider_payload;
    logic        decider_drop;

    logic vector_nonzero;
    logic predictors_zero;

    bronzite_parser u_parser (
        .core_clk             (core_clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .cfg_enable           (cfg_enable),
        .window               (window),
        .have_word            (have_word),
        .have_byte            (have_byte),
        .valid_bits           (valid_bits),
        .bit_phase            (bit_phase),
        .consume              (consume),
        .out_stall            (out_stall),
        .out_drained          (out_drained),
        .zeros_before         (zeros_before),
        .req_length           (parser_length),
        .req_append           (parser_append),
        .req_tail             (parser_tail),
        .req_residual         (parser_residual),
        .req_flush            (parser_flush),
        .req_clear            (parser_clear),
        .req_mark             (parser_mark),
        .rec_request          (parser_record),
        .rec_kind             (parser_kind),
        .rec_payload          (parser_payload),
        .rec_taken            (parser_record_taken),
        .drop_request         (parser_drop),
        .drop_taken           (parser_drop_taken),
        .pack_idle            (pack_idle),
        .pack_behind          (pack_behind),
        .decider_busy         (decider_busy),
        .decider_append       (decider_append),
        .decide               (decide),
        .decide_last          (decide_last),
        .last_code            (mb_last),
        .slice_begin          (slice_begin),
        .slice_abort          (slice_abort),
        .picture_type         (picture_type),
        .field_picture        (field_picture),
        .bottom_field         (bottom_field),
        .frame_pred_frame_dct (frame_pred_frame_dct),
        .emergency            (emergency),
        .threshold            (threshold),
        .mb_increment         (mb_increment),
        .mb_first             (mb_first),
        .mb_quant             (mb_quant),
        .mb_forward           (mb_forward),
        .mb_backward          (mb_backward),
        .mb_pattern           (mb_pattern),
        .mb_intra             (mb_intra),
        .mb_code              (mb_code),
        .mb_code_length       (mb_code_length),
        .mb_motion_type       (mb_motion_type),
        .mb_motion_present    (mb_motion_present),
        .mb_dct_type          (mb_dct_type),
        .mb_dct_present       (mb_dct_present),
        .mb_quantiser         (mb_quantiser),
        .mb_single            (mb_single),
        .mb_select_match      (mb_select_match),
        .mb_forward_still     (mb_forward_still),
        .mb_backward_still    (mb_backward_still),
        .mb_marked            (mb_marked),
        .tracker_valid            (tracker_valid),
        .tracker_vector_index     (tracker_vector_index),
        .tracker_vertical         (tracker_vertical),
        .tracker_negative         (tracker_negative),
        .tracker_magnitude        (tracker_magnitude),
        .tracker_residual         (tracker_residual),
        .tracker_residual_size    (tracker_residual_size),
        .tracker_halve            (tracker_halve),
        .tracker_copy             (tracker_copy),
        .tracker_reset            (tracker_reset),
        .tracker_begin            (tracker_begin),
        .rs_req               (rs_req),
        .rs_write             (rs_write),
        .rs_program           (rs_program),
        .rs_wdata             (rs_wdata),
        .rs_ack               (rs_ack),
        .rs_rdata             (rs_rdata),
        .pic_req              (pic_req),
        .pic_program          (pic_program),
        .pic_type             (pic_type),
        .pic_ack              (pic_ack),
        .pic_threshold        (pic_threshold),
        .pic_emergency        (pic_emergency),
        .waiting              (parser_waiting),
        .st_syntax_error      (st_syntax_error),
        .st_emergency         (st_emergency)
    );

    // predictor tracker
    bronzite_tracker u_tracker (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .component_valid  (tracker_valid),
        .vector_index     (tracker_vector_index),
        .vertical         (tracker_vertical),
        .negative         (tracker_negative),
        .magnitude        (tracker_magnitude),
        .residual         (tracker_residual),
        .residual_size    (tracker_residual_size),
        .halve            (tracker_halve),
        .copy             (tracker_copy),
        .reset_predictors (tracker_reset),
        .macroblock_begin (tracker_begin),
        .vector_nonzero   (vector_nonzero),
        .predictors_zero  (predictors_zero)
    );

    // skip decider
    bronzite_decider u_decider (
        .core_clk             (core_clk),
        .rst_n                (rst_n),
        .port_rst_n           (port_rst_n),
        .scan_en              (scan_en),
        .decide               (decide),
        .decide_last          (decide_last),
        .slice_begin          (slice_begin),
        .slice_abort          (slice_abort),
        .busy                 (decider_busy),
        .picture_type         (picture_type),
        .field_picture        (field_picture),
        .bottom_field         (bottom_field),
        .frame_pred_frame_dct (frame_pred_frame_dct),
        .emergency            (emergency),
        .threshold            (threshold),
        .mb_increment         (mb_increment),
        .mb_first             (mb_first),
        .mb_quant             (mb_quant),
        .mb_forward           (mb_forward),
        .mb_backward          (mb_backward),
        .mb_pattern           (mb_pattern),
        .mb_intra             (mb_intra),
        .mb_code              (mb_code),
        .mb_code_length       (mb_code_length),
        .mb_motion_type       (mb_motion_type),
        .mb_motion_present    (mb_motion_present),
        .mb_dct_type          (mb_dct_type),
        .mb_dct_present       (mb_dct_present),
        .mb_quantiser         (mb_quantiser),
        .mb_single            (mb_single),
        .mb_select_match      (mb_select_match),
        .mb_forward_still     (mb_forward_still),
        .mb_backward_still    (mb_backward_still),
        .mb_marked            (mb_marked),
        .count_length         (count_length),
        .count_tail           (count_tail),
        .count_residual       (count_residual),
        .vector_nonzero       (vector_nonzero),
        .predictors_zero      (predictors_zero),
        .out_stall            (out_stall),
        .req_length           (decider_length),
        .req_append           (decider_append),
        .req_data             (decider_data),
        .req_flush            (decider_flush),
        .rec_request          (decider_record),
        .rec_payload          (decider_payload),
        .rec_taken            (decider_record_taken),
        .drop_request         (decider_drop),
        .drop_taken           (decider_drop_taken),
        .st_converted         (st_converted),
        .mb_done              (mb_done),
        .mb_emitted           (mb_emitted)
    );

    // bit packing and ring words
    // the parser and the decider never request in the same cycle
    logic decider_request;
    logic parser_request;

    assign decider_request = decider_append || decider_flush;
    assign parser_request = parser_append || parser_flush || parser_clear || parser_mark;

    bronzite_front_output u_output (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .port_rst_n     (port_rst_n),
        .scan_en        (scan_en),
        .req_length     (decider_request ? decider_length : parser_length),
        .req_append     (parser_append || decider_append),
        .req_tail       (parser_tail),
        .req_residual   (parser_residual),
        .req_data       (decider_request ? decider_data : window[63:32]),
        .req_flush      (parser_flush || decider_flush),
        .req_clear      (parser_clear),
        .req_mark       (parser_mark),
        .count_length   (count_length),
        .count_tail     (count_tail),
        .count_residual (count_residual),
        .stall          (out_stall),
        .drained        (out_drained),
        .ring_wr_valid  (ring_wr_valid),
        .ring_wr_data   (ring_wr_data),
        .ring_wr_ready  (ring_wr_ready),
        .ring_mark      (ring_mark)
    );

    // drops and the parser's records leave only after every earlier ring word
    // a macroblock record goes ahead of its last tail words, which the packer reads only after taking the record
    assign rec_valid = decider_record || (out_drained && parser_record);
    assign rec_data = decider_record ? {4'd3, 15'd0, decider_payload} : {1'b0, parser_kind, 15'd0, parser_payload};
    assign decider_record_taken = decider_record && rec_ready;
    assign parser_record_taken = out_drained && parser_record && !decider_record && rec_ready;
    assign ring_drop = out_drained && (parser_drop || decider_drop);
    assign decider_drop_taken = out_drained && decider_drop;
    assign parser_drop_taken = out_drained && parser_drop && !decider_drop;

    assign front_idle = parser_waiting && !pf_valid && out_drained && !decider_busy && !rs_req && !pic_req;

    always_ff @(posedge core_clk) begin
        if (rst_n && port_rst_n) begin
            assert (!(decider_request && parser_request)) else $error("front output requested twice in one cycle");
            assert (!(decider_record && parser_record)) else $error("front records requested twice in one cycle");
        end
    end

endmodule
