module bronzite_parser (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_enable,

    input  logic [63:0] window,
    input  logic        have_word,
    input  logic        have_byte,
    input  logic [6:0]  valid_bits,
    input  logic [2:0]  bit_phase,
    output logic [5:0]  consume,

    input  logic        out_stall,
    input  logic        out_drained,
    input  logic [4:0]  zeros_before,
    output logic [5:0]  req_length,
    output logic        req_append,
    output logic        req_tail,
    output logic        req_residual,
    output logic        req_flush,
    output logic        req_clear,
    output logic        req_mark,
    output logic        rec_request,
    output logic [2:0]  rec_kind,
    output logic [44:0] rec_payload,
    input  logic        rec_taken,
    output logic        drop_request,
    input  logic        drop_taken,

    input  logic        pack_idle,
    input  logic        pack_behind,

    input  logic        decider_busy,
    input  logic        decider_append,
    output logic        decide,
    output logic        decide_last,
    output logic        last_code,
    output logic        slice_begin,
    output logic        slice_abort,

    output logic [2:0]  picture_type,
    output logic        field_picture,
    output logic        bottom_field,
    output logic        frame_pred_frame_dct,
    output logic        emergency,
    output logic [11:0] threshold,

    output logic [11:0] mb_increment,
    output logic        mb_first,
    output logic        mb_quant,
    output logic        mb_forward,
    output logic        mb_backward,
    output logic        mb_pattern,
    output logic        mb_intra,
    output logic [5:0]  mb_code,
    output logic [2:0]  mb_code_length,
    output logic [1:0]  mb_motion_type,
    output logic        mb_motion_present,
    output logic        mb_dct_type,
    output logic        mb_dct_present,
    output logic [4:0]  mb_quantiser,
    output logic        mb_single,
    output logic        mb_select_match,
    output logic        mb_forward_still,
    output logic        mb_backward_still,
    output logic        mb_marked,

    output logic        tracker_valid,
    output logic        tracker_vector_index,
    output logic        tracker_vertical,
    output logic        tracker_negative,
    output logic [4:0]  tracker_magnitude,
    output logic [7:0]  tracker_residual,
    output logic [3:0]  tracker_residual_size,
    output logic        tracker_halve,
    output logic        tracker_copy,
    output logic        tracker_reset,
    output logic        tracker_begin,

    output logic        rs_req,
    output logic        rs_write,
    output logic [5:0]  rs_program,
    output logic [63:0] rs_wdata,
    input  logic        rs_ack,
    input  logic [63:0] rs_rdata,

    output logic        pic_req,
    output logic [5:0]  pic_program,
    output logic [2:0]  pic_type,
    input  logic        pic_ack,
    input  logic [11:0] pic_threshold,
    input  logic        pic_emergency,

    output logic        waiting,
    output logic        st_syntax_error,
    output logic        st_emergency
);

    localparam int SYNC = 0;
    localparam int START_CODE = 1;
    localparam int SWITCH = 2;
    localparam int RESUME_WRITE = 3;
    localparam int RESUME_READ = 4;
    localparam int PICTURE_WAIT = 5;
    localparam int PICTURE_REQUEST = 6;
    localparam int PICTURE_START = 7;
    localparam int COPY = 8;
    localparam int CLOSE_BITS = 9;
    localparam int CLOSE_END = 10;
    localparam int SLICE_QUANTISER = 11;
    localparam int SLICE_EXTRA = 12;
    localparam int SLICE_FLUSH = 13;
    localparam int MB_INCREMENT = 14;
    localparam int MB_TYPE = 15;
    localparam int MB_FIELDS = 16;
    localparam int MV_SELECT = 17;
    localparam int MV_CODE = 18;
    localparam int MV_RESIDUAL = 19;
    localparam int MV_DMV = 20;
    localparam int MARKER = 21;
    localparam int PATTERN = 22;
    localparam int BLOCK_DC = 23;
    localparam int BLOCK_FIRST = 24;
    localparam int BLOCK_COEFFICIENT = 25;
    localparam int ABORT = 26;
    localparam int SLICE_END = 27;
    localparam int START_RECORD = 28;
    localparam int CLOSE_FLUSH = 29;
    localparam int SLICE_BITS = 30;
    localparam int ABORT_DROP = 31;
    localparam int RESUME_DONE = 32;
    localparam int STATES = 33;

    localparam logic [2:0] KIND_START = 3'd1;
    localparam logic [2:0] KIND_BITS = 3'd2;
    localparam logic [2:0] KIND_END = 3'd4;

    localparam logic [12:0] COPY_CHUNK = 13'd1024;

    // state
    logic [STATES-1:0] state_q;
    logic [STATES-1:0] state_d;

    // program
    logic        open_q;
    logic [5:0]  program_q;
    logic        read_after_q;
    logic [2:0]  coding_type_q;
    logic [3:0]  f_code_00_q;
    logic [3:0]  f_code_01_q;
    logic [3:0]  f_code_10_q;
    logic [3:0]  f_code_11_q;
    logic [1:0]  intra_dc_precision_q;
    logic [1:0]  picture_structure_q;
    logic        top_field_first_q;
    logic        frame_pred_frame_dct_q;
    logic        concealment_vectors_q;
    logic        q_scale_type_q;
    logic        intra_vlc_format_q;
    logic        alternate_scan_q;
    logic        pce_valid_q;
    logic [6:0]  mb_width_q;
    logic        emergency_q;
    logic [11:0] threshold_q;
    logic        rs_req_q;
    logic        pic_req_q;

    // unit
    logic [7:0]  unit_value_q;
    logic        copy_first_q;
    logic [12:0] unit_bits_q;

    // macroblock
    logic        first_mb_q;
    logic        is_first_q;
    logic        previous_pending_q;
    logic        escaped_q;
    logic [11:0] increment_q;
    logic        quant_q;
    logic        forward_q;
    logic        backward_q;
    logic        pattern_q;
    logic        intra_q;
    logic [5:0]  code_q;
    logic [2:0]  code_length_q;
    logic [1:0]  motion_type_q;
    logic        motion_present_q;
    logic        dct_type_q;
    logic        dct_present_q;
    logic [4:0]  quantiser_q;
    logic        single_q;
    logic        count_two_q;
    logic        field_format_q;
    logic        dual_prime_q;
    logic        direction_q;
    logic        vector_q;
    logic        component_q;
    logic        negative_q;
    logic [4:0]  magnitude_q;
    logic        select_match_q;
    logic        forward_still_q;
    logic        backward_still_q;
    logic [2:0]  blocks_left_q;
    logic [2:0]  block_index_q;
    logic [6:0]  position_q;
    logic        marked_q;
    logic        tail_first_q;
    logic        hold_q;
    logic        value_next_q;

    // next values
    logic        open_d;
    logic [5:0]  program_d;
    logic        read_after_d;
    logic [2:0]  coding_type_d;
    logic [3:0]  f_code_00_d;
    logic [3:0]  f_code_01_d;
    logic [3:0]  f_code_10_d;
    logic [3:0]  f_code_11_d;
    logic [1:0]  intra_dc_precision_d;
    logic [1:0]  picture_structure_d;
    logic        top_field_first_d;
    logic        frame_pred_frame_dct_d;
    logic        concealment_vectors_d;
    logic        q_scale_type_d;
    logic        intra_vlc_format_d;
    logic        alternate_scan_d;
    logic        pce_valid_d;
    logic [6:0]  mb_width_d;
    logic        emergency_d;
    logic [11:0] threshold_d;
    logic        rs_req_d;
    logic        pic_req_d;
    logic [7:0]  unit_value_d;
    logic        copy_first_d;
    logic [12:0] unit_bits_d;
    logic        first_mb_d;
    logic        is_first_d;
    logic        previous_pending_d;
    logic        escaped_d;
    logic [11:0] increment_d;
    logic        quant_d;
    logic        forward_d;
    logic        backward_d;
    logic        pattern_d;
    logic        intra_d;
    logic [5:0]  code_d;
    logic [2:0]  code_length_d;
    logic [1:0]  motion_type_d;
    logic        motion_present_d;
    logic        dct_type_d;
    logic        dct_present_d;
    logic [4:0]  quantiser_d;
    logic        single_d;
    logic        count_two_d;
    logic        field_format_d;
    logic        dual_prime_d;
    logic        direction_d;
    logic        vector_d;
    logic        component_d;
    logic        negative_d;
    logic [4:0]  magnitude_d;
    logic        select_match_d;
    logic        forward_still_d;
    logic        backward_still_d;
    logic [2:0]  blocks_left_d;
    logic [2:0]  block_index_d;
    logic [6:0]  position_d;
    logic        marked_d;
    logic        tail_first_d;
    logic        value_next_d;

    // picture parameters
    logic        field_structure;
    logic        parity;
    logic        rewrite_on;

    assign field_structure = (picture_structure_q != 2'd3);
    assign parity = (picture_structure_q == 2'd2);
    assign rewrite_on = cfg_enable && pce_valid_q && (coding_type_q != 3'd0) && (coding_type_q <= 3'd3);

    // leading-bit decoders, all in parallel
    logic [3:0] increment_length;
    logic [5:0] increment_value;
    logic       increment_escape;
    logic       increment_invalid;
    logic [2:0] type_length;
    logic       type_quant;
    logic       type_forward;
    logic       type_backward;
    logic       type_pattern;
    logic       type_intra;
    logic       type_invalid;
    logic [3:0] motion_length;
    logic [4:0] motion_magnitude;
    logic       motion_negative;
    logic       motion_invalid;
    logic [3:0] pattern_length;
    logic [2:0] pattern_blocks;
    logic       pattern_invalid;
    logic [4:0] dc_length;
    logic [4:0] coefficient_length;
    logic       coefficient_end;
    logic       coefficient_escape;
    logic [5:0] coefficient_run;
    logic       coefficient_invalid;
    logic       coefficient_first;
    logic       coefficient_table_one;

    bronzite_vlc_increment u_increment (
        .bits    (window[63:53]),
        .length  (increment_length),
        .value   (increment_value),
        .escape  (increment_escape),
        .invalid (increment_invalid)
    );

    bronzite_vlc_mb_type u_mb_type (
        .bits         (window[63:58]),
        .picture_type (coding_type_q),
        .length       (type_length),
        .quant        (type_quant),
        .forward      (type_forward),
        .backward     (type_backward),
        .pattern      (type_pattern),
        .intra        (type_intra),
        .invalid      (type_invalid)
    );

    bronzite_vlc_motion u_motion (
        .bits      (window[63:53]),
        .length    (motion_length),
        .magnitude (motion_magnitude),
        .negative  (motion_negative),
        .invalid   (motion_invalid)
    );

    bronzite_vlc_pattern u_pattern (
        .bits    (window[63:55]),
        .length  (pattern_length),
        .blocks  (pattern_blocks),
        .invalid (pattern_invalid)
    );

    bronzite_vlc_dc u_dc (
        .bits   (window[63:54]),
        .chroma (block_index_q[2]),
        .length (dc_length)
    );

    assign coefficient_first = state_q[BLOCK_FIRST];
    assign coefficient_table_one = intra_q && intra_vlc_format_q;

    bronzite_vlc_coefficient u_coefficient (
        .bits         (window[63:48]),
        .table_one    (coefficient_table_one),
        .first        (coefficient_first),
        .length       (coefficient_length),
        .end_of_block (coefficient_end),
        .escape       (coefficient_escape),
        .run          (coefficient_run),
        .invalid      (coefficient_invalid)
    );

    // byte scan for start codes
    logic       start_top;
    logic       start_next;
    logic [5:0] safe_bits;
    logic [5:0] align_bits;
    logic       zero_run;

    logic       byte_aligned;

    assign byte_aligned = (bit_phase == 3'd0);
    assign start_top = byte_aligned && (window[63:40] == 24'h000001);
    assign start_next = (window[55:32] == 24'h000001);
    assign zero_run = (window[63:41] == 23'd0);
    assign align_bits = 6'd8 - {3'd0, bit_phase};

    // a start code whose first zeros are already consumed, as after a truncated macroblock
    logic       start_crossed;
    logic [4:0] crossed_prefix;
    logic [4:0] leading_zeros;
    logic [2:0] phase_sum;
    logic [5:0] zero_run_sum;

    always_comb begin
        leading_zeros = 5'd23;
        for (int e = 22; e >= 0; e--) begin
            if (window[63 - e]) begin
                leading_zeros = 5'(e);
            end
        end
    end

    assign phase_sum = leading_zeros[2:0] + bit_phase;
    assign zero_run_sum = {1'b0, leading_zeros} + {1'b0, zeros_before};
    assign start_crossed = (leading_zeros != 5'd23) && (phase_sum == 3'd7) && (zero_run_sum >= 6'd23);
    assign crossed_prefix = leading_zeros + 5'd1;

    logic       start_inside;
    logic       crossed_ready;

    assign start_inside = start_top || start_crossed;

    // the input may end right after such a start code, so it is acted on with fewer than 32 bits
    assign crossed_ready = start_crossed && (valid_bits >= 7'(leading_zeros) + 7'd9);

    logic [7:0] start_value;
    assign start_value = value_next_q ? window[63:56] : window[39:32];

    always_comb begin
        if (start_next) begin
            safe_bits = 6'd8;
        end else if (window[47:32] == 16'd0) begin
            safe_bits = 6'd16;
        end else if (window[39:32] == 8'd0) begin
            safe_bits = 6'd24;
        end else begin
            safe_bits = 6'd32;
        end
    end

    // field offsets of the macroblock modes
    logic       motion_type_needed;
    logic       dct_needed;
    logic [3:0] fields_length;
    logic [1:0] fields_motion_type;
    logic       fields_dct_type;
    logic [4:0] fields_quantiser;
    logic [1:0] dct_offset;
    logic [2:0] quantiser_offset;

    assign motion_type_needed = (type_forward || type_backward) && (field_structure || !frame_pred_frame_dct_q);
    assign dct_needed = !field_structure && !frame_pred_frame_dct_q && (type_intra || type_pattern);
    assign dct_offset = motion_present_q ? 2'd2 : 2'd0;
    assign quantiser_offset = 3'(dct_offset) + 3'(dct_present_q);
    assign fields_length = 4'(dct_offset) + 4'(dct_present_q) + (quant_q ? 4'd5 : 4'd0);
    assign fields_motion_type = window[63:62];
    assign fields_dct_type = window[6'd63 - 6'(dct_offset)];
    assign fields_quantiser = window[6'd63 - 6'(quantiser_offset) -: 5];

    // residual sizes
    logic [3:0] f_code;
    logic [3:0] residual_size;
    logic [7:0] residual_value;
    logic       select_needed;

    always_comb begin
        case ({direction_q, component_q})
            2'b00:   f_code = f_code_00_q;
            2'b01:   f_code = f_code_01_q;
            2'b10:   f_code = f_code_10_q;
            default: f_code = f_code_11_q;
        endcase
    end

    assign residual_size = (f_code > 4'd9) ? 4'd8 : ((f_code == 4'd0) ? 4'd0 : f_code - 4'd1);
    assign residual_value = window[63:56] >> (4'd8 - residual_size);
    assign select_needed = count_two_q || (field_format_q && !dual_prime_q);

    // escape level
    logic level_invalid;
    assign level_invalid = coefficient_escape && ((window[51:40] == 12'h000) || (window[51:40] == 12'h800));

    // coefficient position
    logic [6:0] position_next;
    assign position_next = position_q + 7'(coefficient_run);

    // the decision needs only the bits that tell a start code from the next increment, so it does not wait for a full word
    // no increment code starts with more than seven zeros, so eight valid zeros already end the slice, and the decision
    // does not wait for input when a packet is cut inside the next start code
    logic decide_ready;
    assign decide_ready = previous_pending_q && !decider_busy && !start_crossed && ((leading_zeros != 5'd23) || (valid_bits >= 7'd8));

    // hold of the last code while the packer is behind
    logic last_candidate;
    assign last_candidate = (state_q[BLOCK_COEFFICIENT] && (blocks_left_q == 3'd1))
                         || (state_q[PATTERN] && (pattern_blocks == 3'd0))
                         || ((state_q[MV_CODE] || state_q[MV_RESIDUAL] || state_q[MV_DMV])
                             && !pattern_q && !intra_q && component_q
                             && (!count_two_q || vector_q) && (direction_q || !backward_q));

    // resume record
    logic [63:0] record_out;
    assign record_out = {14'd0, threshold_q, emergency_q, mb_width_q, pce_valid_q, alternate_scan_q,
                         intra_vlc_format_q, q_scale_type_q, concealment_vectors_q, frame_pred_frame_dct_q, top_field_first_q, picture_structure_q,
                         intra_dc_precision_q, f_code_11_q, f_code_10_q, f_code_01_q, f_code_00_q, coding_type_q};

    logic go;
    logic go_bits;
    logic in_tail;
    logic in_macroblock;
    logic tail_wait;
    logic fault;
    logic overflow;
    logic mb_end;
    logic after_component;
    logic suppress;

    assign go = !out_stall && !decider_append;
    assign go_bits = go && have_word;
    assign suppress = emergency_q;
    assign in_tail = state_q[MV_SELECT] || state_q[MV_CODE] || state_q[MV_RESIDUAL] || state_q[MV_DMV]
                  || state_q[MARKER] || state_q[PATTERN] || state_q[BLOCK_DC] || state_q[BLOCK_FIRST] || state_q[BLOCK_COEFFICIENT];
    // the first tail code writes the rollback mark, which must follow every word of the previous macroblock
    assign tail_wait = in_tail && tail_first_q && (decider_busy || !out_drained);
    assign in_macroblock = in_tail || state_q[MB_INCREMENT] || state_q[MB_TYPE] || state_q[MB_FIELDS];

    always_comb begin
        state_d = state_q;
        consume = 6'd0;
        req_length = 6'd0;
        req_append = 1'b0;
        req_tail = 1'b0;
        req_residual = 1'b0;
        req_flush = 1'b0;
        req_clear = 1'b0;
        req_mark = 1'b0;
        rec_request = 1'b0;
        rec_kind = 3'd0;
        rec_payload = 45'd0;
        drop_request = 1'b0;
        decide = 1'b0;
        decide_last = 1'b0;
        slice_begin = 1'b0;
        slice_abort = 1'b0;
        fault = 1'b0;
        overflow = 1'b0;
        mb_end = 1'b0;
        after_component = 1'b0;

        open_d = open_q;
        program_d = program_q;
        read_after_d = read_after_q;
        coding_type_d = coding_type_q;
        f_code_00_d = f_code_00_q;
        f_code_01_d = f_code_01_q;
        f_code_10_d = f_code_10_q;
        f_code_11_d = f_code_11_q;
        intra_dc_precision_d = intra_dc_precision_q;
        picture_structure_d = picture_structure_q;
        top_field_first_d = top_field_first_q;
        frame_pred_frame_dct_d = frame_pred_frame_dct_q;
        concealment_vectors_d = concealment_vectors_q;
        q_scale_type_d = q_scale_type_q;
        intra_vlc_format_d = intra_vlc_format_q;
        alternate_scan_d = alternate_scan_q;
        pce_valid_d = pce_valid_q;
        mb_width_d = mb_width_q;
        emergency_d = emergency_q;
        threshold_d = threshold_q;
        rs_req_d = rs_req_q;
        pic_req_d = pic_req_q;
        unit_value_d = unit_value_q;
        copy_first_d = copy_first_q;
        unit_bits_d = unit_bits_q;
        first_mb_d = first_mb_q;
        is_first_d = is_first_q;
        previous_pending_d = previous_pending_q;
        escaped_d = escaped_q;
        increment_d = increment_q;
        quant_d = quant_q;
        forward_d = forward_q;
        backward_d = backward_q;
        pattern_d = pattern_q;
        intra_d = intra_q;
        code_d = code_q;
        code_length_d = code_length_q;
        motion_type_d = motion_type_q;
        motion_present_d = motion_present_q;
        dct_type_d = dct_type_q;
        dct_present_d = dct_present_q;
        quantiser_d = quantiser_q;
        single_d = single_q;
        count_two_d = count_two_q;
        field_format_d = field_format_q;
        dual_prime_d = dual_prime_q;
        direction_d = direction_q;
        vector_d = vector_q;
        component_d = component_q;
        negative_d = negative_q;
        magnitude_d = magnitude_q;
        select_match_d = select_match_q;
        forward_still_d = forward_still_q;
        backward_still_d = backward_still_q;
        blocks_left_d = blocks_left_q;
        block_index_d = block_index_q;
        position_d = position_q;
        marked_d = marked_q;
        tail_first_d = tail_first_q;
        value_next_d = value_next_q;

        // priority rather than unique, because the state is not one-hot before the first reset
        priority case (1'b1)
            state_q[SYNC]: begin
                if (go && value_next_q) begin
                    state_d = '0;
                    state_d[START_CODE] = 1'b1;
                end else if (go_bits) begin
                    if (!byte_aligned) begin
                        consume = align_bits;
                    end else if (start_top) begin
                        state_d = '0;
                        state_d[START_CODE] = 1'b1;
                    end else begin
                        consume = safe_bits;
                    end
                end
            end

            // after a crossed start code only its value byte is left in the window
            state_q[START_CODE]: begin
                if (go && (value_next_q ? have_byte : have_word)) begin
                    consume = value_next_q ? 6'd8 : 6'd32;
                    value_next_d = 1'b0;
                    state_d = '0;
                    if (start_value == 8'hB1) begin
                        state_d[SWITCH] = 1'b1;
                    end else if (start_value == 8'hB0) begin
                        if (open_q) begin
                            read_after_d = 1'b0;
                            rs_req_d = 1'b1;
                            state_d[RESUME_WRITE] = 1'b1;
                        end else begin
                            state_d[SYNC] = 1'b1;
                        end
                    end else if (!open_q) begin
                        state_d[SYNC] = 1'b1;
                    end else if (start_value == 8'h00) begin
                        pce_valid_d = 1'b0;
                        state_d[PICTURE_WAIT] = 1'b1;
                    end else begin
                        unit_value_d = start_value;
                        state_d[START_RECORD] = 1'b1;
                    end
                end
            end

            state_q[START_RECORD]: begin
                rec_request = 1'b1;
                rec_kind = KIND_START;
                rec_payload = {23'd0, program_q, 8'd0, unit_value_q};
                if (rec_taken) begin
                    unit_bits_d = 13'd0;
                    state_d = '0;
                    if (unit_value_q == 8'hB7) begin
                        state_d[CLOSE_END] = 1'b1;
                    end else if ((unit_value_q >= 8'h01) && (unit_value_q <= 8'hAF) && rewrite_on) begin
                        state_d[SLICE_QUANTISER] = 1'b1;
                    end else begin
                        copy_first_d = 1'b1;
                        state_d[COPY] = 1'b1;
                    end
                end
            end

            state_q[SWITCH]: begin
                if (go_bits) begin
                    rs_req_d = 1'b1;
                    state_d = '0;
                    if (open_q) begin
                        read_after_d = 1'b1;
                        state_d[RESUME_WRITE] = 1'b1;
                    end else begin
                        state_d[RESUME_READ] = 1'b1;
                    end
                end
            end

            state_q[RESUME_WRITE]: begin
                if (rs_ack) begin
                    rs_req_d = 1'b0;
                    open_d = 1'b0;
                    state_d = '0;
                    if (read_after_q) begin
                        state_d[RESUME_READ] = 1'b1;
                    end else begin
                        state_d[SYNC] = 1'b1;
                    end
                end
            end

            state_q[RESUME_READ]: begin
                // a request that follows a write back waits one cycle with req low
                if (!rs_req_q && !rs_ack) begin
                    rs_req_d = 1'b1;
                end
                if (rs_ack) begin
                    rs_req_d = 1'b0;
                    open_d = 1'b1;
                    program_d = window[61:56];
                    coding_type_d = rs_rdata[2:0];
                    f_code_00_d = rs_rdata[6:3];
                    f_code_01_d = rs_rdata[10:7];
                    f_code_10_d = rs_rdata[14:11];
                    f_code_11_d = rs_rdata[18:15];
                    intra_dc_precision_d = rs_rdata[20:19];
                    picture_structure_d = rs_rdata[22:21];
                    top_field_first_d = rs_rdata[23];
                    frame_pred_frame_dct_d = rs_rdata[24];
                    concealment_vectors_d = rs_rdata[25];
                    q_scale_type_d = rs_rdata[26];
                    intra_vlc_format_d = rs_rdata[27];
                    alternate_scan_d = rs_rdata[28];
                    pce_valid_d = rs_rdata[29];
                    mb_width_d = rs_rdata[36:30];
                    emergency_d = rs_rdata[37];
                    threshold_d = rs_rdata[49:38];
                    state_d = '0;
                    state_d[RESUME_DONE] = 1'b1;
                end
            end

            state_q[RESUME_DONE]: begin
                if (go_bits) begin
                    consume = 6'd8;
                    state_d = '0;
                    state_d[SYNC] = 1'b1;
                end
            end

            state_q[PICTURE_WAIT]: begin
                if (go_bits && out_drained && pack_idle && !decider_busy) begin
                    coding_type_d = window[53:51];
                    pic_req_d = 1'b1;
                    state_d = '0;
                    state_d[PICTURE_REQUEST] = 1'b1;
                end
            end

            state_q[PICTURE_REQUEST]: begin
                if (pic_ack) begin
                    pic_req_d = 1'b0;
                    threshold_d = pic_threshold;
                    emergency_d = pic_emergency && cfg_enable && (coding_type_q == 3'd3);
                    state_d = '0;
                    state_d[PICTURE_START] = 1'b1;
                end
            end

            state_q[PICTURE_START]: begin
                rec_request = 1'b1;
                rec_kind = KIND_START;
                rec_payload = {23'd0, program_q, 8'd0, 8'h00};
                if (rec_taken) begin
                    unit_bits_d = 13'd0;
                    unit_value_d = 8'h00;
                    copy_first_d = 1'b0;
                    state_d = '0;
                    state_d[COPY] = 1'b1;
                end
            end

            state_q[COPY]: begin
                if (go_bits) begin
                    if (start_top) begin
                        state_d = '0;
                        if (unit_bits_q != 13'd0) begin
                            state_d[CLOSE_FLUSH] = 1'b1;
                        end else begin
                            state_d[CLOSE_END] = 1'b1;
                        end
                    end else if (unit_bits_q >= COPY_CHUNK) begin
                        state_d = '0;
                        state_d[CLOSE_FLUSH] = 1'b1;
                    end else begin
                        consume = safe_bits;
                        req_length = safe_bits;
                        req_append = 1'b1;
                        unit_bits_d = unit_bits_q + 13'(safe_bits);
                        copy_first_d = 1'b0;
                        if (copy_first_q && (unit_value_q == 8'hB3)) begin
                            mb_width_d = 7'((window[63:52] + 12'd15) >> 4);
                        end
                        if (copy_first_q && (unit_value_q == 8'hB5) && (window[63:60] == 4'b1000)) begin
                            f_code_00_d = window[59:56];
                            f_code_01_d = window[55:52];
                            f_code_10_d = window[51:48];
                            f_code_11_d = window[47:44];
                            intra_dc_precision_d = window[43:42];
                            picture_structure_d = window[41:40];
                            top_field_first_d = window[39];
                            frame_pred_frame_dct_d = window[38];
                            concealment_vectors_d = window[37];
                            q_scale_type_d = window[36];
                            intra_vlc_format_d = window[35];
                            alternate_scan_d = window[34];
                            pce_valid_d = 1'b1;
                        end
                    end
                end
            end

            state_q[CLOSE_FLUSH]: begin
                if (go) begin
                    req_flush = 1'b1;
                    state_d = '0;
                    state_d[CLOSE_BITS] = 1'b1;
                end
            end

            state_q[CLOSE_BITS]: begin
                rec_request = 1'b1;
                rec_kind = KIND_BITS;
                rec_payload = {32'd0, unit_bits_q};
                if (rec_taken) begin
                    unit_bits_d = 13'd0;
                    state_d = '0;
                    state_d[COPY] = 1'b1;
                end
            end

            state_q[CLOSE_END]: begin
                rec_request = !decider_busy;
                rec_kind = KIND_END;
                rec_payload = {23'd0, program_q, 13'd0, coding_type_q};
                if (rec_taken) begin
                    state_d = '0;
                    state_d[SYNC] = 1'b1;
                end
            end

            // a slice that ends at its start code keeps no header bits
            state_q[SLICE_QUANTISER]: begin
                if (go_bits) begin
                    state_d = '0;
                    if (start_top) begin
                        state_d[SLICE_BITS] = 1'b1;
                    end else if (window[58]) begin
                        consume = 6'd14;
                        state_d[SLICE_EXTRA] = 1'b1;
                    end else begin
                        consume = 6'd6;
                        state_d[SLICE_FLUSH] = 1'b1;
                    end
                    req_length = consume;
                    req_append = !start_top;
                    unit_bits_d = unit_bits_q + 13'(consume);
                end
            end

            state_q[SLICE_EXTRA]: begin
                if (go_bits) begin
                    if (window[63]) begin
                        consume = 6'd9;
                    end else begin
                        consume = 6'd1;
                        state_d = '0;
                        state_d[SLICE_FLUSH] = 1'b1;
                    end
                    req_length = consume;
                    req_append = 1'b1;
                    unit_bits_d = unit_bits_q + 13'(consume);
                end
            end

            state_q[SLICE_FLUSH]: begin
                if (go && !decider_busy) begin
                    req_flush = 1'b1;
                    state_d = '0;
                    state_d[SLICE_BITS] = 1'b1;
                end
            end

            state_q[SLICE_BITS]: begin
                rec_request = unit_bits_q != 13'd0;
                rec_kind = KIND_BITS;
                rec_payload = {32'd0, unit_bits_q};
                if (rec_taken || (unit_bits_q == 13'd0)) begin
                    slice_begin = 1'b1;
                    first_mb_d = 1'b1;
                    previous_pending_d = 1'b0;
                    escaped_d = 1'b0;
                    state_d = '0;
                    state_d[MB_INCREMENT] = 1'b1;
                end
            end

            // the decider takes one macroblock at a time
            state_q[MB_INCREMENT]: begin
                if (go_bits && start_crossed) begin
                    fault = 1'b1;
                end else begin
                    if (decide_ready) begin
                        decide = 1'b1;
                        decide_last = zero_run;
                        previous_pending_d = 1'b0;
                        marked_d = 1'b0;
                    end
                    if (decide_ready && zero_run) begin
                        state_d = '0;
                        state_d[SLICE_END] = 1'b1;
                    end else if (go_bits && !(previous_pending_q && decider_busy)) begin
                        if (increment_escape) begin
                            consume = 6'd11;
                            increment_d = (escaped_q ? increment_q : 12'd0) + 12'd33;
                            escaped_d = 1'b1;
                        end else if (increment_invalid) begin
                            fault = 1'b1;
                        end else begin
                            consume = 6'(increment_length);
                            increment_d = (escaped_q ? increment_q : 12'd0) + 12'(increment_value);
                            escaped_d = 1'b0;
                            is_first_d = first_mb_q;
                            state_d = '0;
                            state_d[MB_TYPE] = 1'b1;
                        end
                    end
                end
            end

            state_q[MB_TYPE]: begin
                if (go_bits) begin
                    if (start_inside || type_invalid) begin
                        fault = 1'b1;
                    end else begin
                        consume = 6'(type_length);
                        quant_d = type_quant;
                        forward_d = type_forward;
                        backward_d = type_backward;
                        pattern_d = type_pattern;
                        intra_d = type_intra;
                        code_d = window[63:58] >> (3'd6 - type_length);
                        code_length_d = type_length;
                        motion_present_d = motion_type_needed;
                        dct_present_d = dct_needed;
                        motion_type_d = 2'd0;
                        dct_type_d = 1'b0;
                        quantiser_d = 5'd0;
                        select_match_d = 1'b1;
                        forward_still_d = 1'b1;
                        backward_still_d = 1'b1;
                        marked_d = 1'b0;
                        tail_first_d = 1'b1;
                        // frame motion in frame pictures with frame_pred_frame_dct, and concealment vectors
                        count_two_d = 1'b0;
                        field_format_d = field_structure;
                        dual_prime_d = 1'b0;
                        single_d = !field_structure;
                        state_d = '0;
                        if (motion_type_needed || dct_needed || type_quant) begin
                            state_d[MB_FIELDS] = 1'b1;
                        end else if (type_forward || (type_intra && concealment_vectors_q)) begin
                            direction_d = 1'b0;
                            vector_d = 1'b0;
                            component_d = 1'b0;
                            state_d[field_structure ? MV_SELECT : MV_CODE] = 1'b1;
                        end else if (type_backward) begin
                            direction_d = 1'b1;
                            vector_d = 1'b0;
                            component_d = 1'b0;
                            state_d[field_structure ? MV_SELECT : MV_CODE] = 1'b1;
                        end else if (type_pattern) begin
                            state_d[PATTERN] = 1'b1;
                        end else begin
                            blocks_left_d = 3'd6;
                            block_index_d = 3'd0;
                            state_d[BLOCK_DC] = 1'b1;
                        end
                    end
                end
            end

            state_q[MB_FIELDS]: begin
                if (go_bits) begin
                    if (start_inside || (motion_present_q && (fields_motion_type == 2'b00))) begin
                        fault = 1'b1;
                    end else begin
                        consume = 6'(fields_length);
                        if (motion_present_q) begin
                            motion_type_d = fields_motion_type;
                            if (field_structure) begin
                                count_two_d = (fields_motion_type == 2'b10);
                                field_format_d = 1'b1;
                                dual_prime_d = (fields_motion_type == 2'b11);
                                single_d = (fields_motion_type == 2'b01);
                            end else begin
                                count_two_d = (fields_motion_type == 2'b01);
                                field_format_d = (fields_motion_type != 2'b10);
                                dual_prime_d = (fields_motion_type == 2'b11);
                                single_d = (fields_motion_type == 2'b10);
                            end
                        end
                        if (dct_present_q) begin
                            dct_type_d = fields_dct_type;
                        end
                        if (quant_q) begin
                            quantiser_d = fields_quantiser;
                        end
                        state_d = '0;
                        if (forward_q || (intra_q && concealment_vectors_q)) begin
                            direction_d = 1'b0;
                            vector_d = 1'b0;
                            component_d = 1'b0;
                            if (motion_present_q ? (field_structure ? (fields_motion_type != 2'b11) : (fields_motion_type == 2'b01)) : field_structure) begin
                                state_d[MV_SELECT] = 1'b1;
                            end else begin
                                state_d[MV_CODE] = 1'b1;
                            end
                        end else if (backward_q) begin
                            direction_d = 1'b1;
                            vector_d = 1'b0;
                            component_d = 1'b0;
                            if (motion_present_q ? (field_structure ? (fields_motion_type != 2'b11) : (fields_motion_type == 2'b01)) : field_structure) begin
                                state_d[MV_SELECT] = 1'b1;
                            end else begin
                                state_d[MV_CODE] = 1'b1;
                            end
                        end else if (pattern_q) begin
                            state_d[PATTERN] = 1'b1;
                        end else begin
                            blocks_left_d = 3'd6;
                            block_index_d = 3'd0;
                            state_d[BLOCK_DC] = 1'b1;
                        end
                    end
                end
            end

            state_q[MV_SELECT]: begin
                if (go_bits && !tail_wait) begin
                    if (start_inside) begin
                        fault = 1'b1;
                    end else begin
                        consume = 6'd1;
                        if (window[63] != parity) begin
                            select_match_d = 1'b0;
                        end
                        state_d = '0;
                        state_d[MV_CODE] = 1'b1;
                    end
                end
            end

            state_q[MV_CODE]: begin
                if (go_bits && !tail_wait && !(hold_q && last_candidate)) begin
                    if (start_inside || motion_invalid) begin
                        fault = 1'b1;
                    end else begin
                        consume = 6'(motion_length);
                        negative_d = motion_negative;
                        magnitude_d = motion_magnitude;
                        if (motion_magnitude != 5'd0) begin
                            if (direction_q) begin
                                backward_still_d = 1'b0;
                            end else begin
                                forward_still_d = 1'b0;
                            end
                        end
                        if ((motion_magnitude != 5'd0) && (residual_size != 4'd0)) begin
                            state_d = '0;
                            state_d[MV_RESIDUAL] = 1'b1;
                        end else begin
                            after_component = 1'b1;
                        end
                    end
                end
            end

            state_q[MV_RESIDUAL]: begin
                if (go_bits && !(hold_q && last_candidate)) begin
                    if (start_inside) begin
                        fault = 1'b1;
                    end else begin
                        consume = 6'(residual_size);
                        after_component = 1'b1;
                    end
                end
            end

            state_q[MV_DMV]: begin
                if (go_bits && !(hold_q && last_candidate)) begin
                    if (start_inside) begin
                        fault = 1'b1;
                    end else begin
                        consume = window[63] ? 6'd2 : 6'd1;
                        if (!component_q) begin
                            component_d = 1'b1;
                            state_d = '0;
                            state_d[MV_CODE] = 1'b1;
                        end else begin
                            component_d = 1'b0;
                            state_d = '0;
                            if (backward_q && !direction_q && !intra_q) begin
                                direction_d = 1'b1;
                                state_d[MV_CODE] = 1'b1;
                            end else if (pattern_q) begin
                                state_d[PATTERN] = 1'b1;
                            end else begin
                                mb_end = 1'b1;
                            end
                        end
                    end
                end
            end

            state_q[MARKER]: begin
                if (go_bits && !tail_wait) begin
                    if (start_inside || !window[63]) begin
                        fault = 1'b1;
                    end else begin
                        consume = 6'd1;
                        blocks_left_d = 3'd6;
                        block_index_d = 3'd0;
                        state_d = '0;
                        state_d[BLOCK_DC] = 1'b1;
                    end
                end
            end

            state_q[PATTERN]: begin
                if (go_bits && !tail_wait && !(hold_q && last_candidate)) begin
                    if (start_inside || pattern_invalid) begin
                        fault = 1'b1;
                    end else begin
                        consume = 6'(pattern_length);
                        req_residual = 1'b1;
                        blocks_left_d = pattern_blocks;
                        position_d = 7'd0;
                        state_d = '0;
                        if (pattern_blocks == 3'd0) begin
                            mb_end = 1'b1;
                        end else begin
                            state_d[BLOCK_FIRST] = 1'b1;
                        end
                    end
                end
            end

            state_q[BLOCK_DC]: begin
                if (go_bits && !tail_wait) begin
                    if (start_inside) begin
                        fault = 1'b1;
                    end else begin
                        consume = 6'(dc_length);
                        req_residual = 1'b1;
                        position_d = 7'd1;
                        state_d = '0;
                        state_d[BLOCK_COEFFICIENT] = 1'b1;
                    end
                end
            end

            state_q[BLOCK_FIRST]: begin
                if (go_bits) begin
                    if (start_inside || coefficient_invalid || level_invalid) begin
                        fault = 1'b1;
                    end else begin
                        consume = 6'(coefficient_length);
                        req_residual = 1'b1;
                        position_d = position_next + 7'd1;
                        overflow = position_next[6];
                        state_d = '0;
                        state_d[BLOCK_COEFFICIENT] = 1'b1;
                    end
                end
            end

            state_q[BLOCK_COEFFICIENT]: begin
                if (go_bits && !(hold_q && last_candidate)) begin
                    if (start_inside || coefficient_invalid || level_invalid) begin
                        fault = 1'b1;
                    end else begin
                        consume = 6'(coefficient_length);
                        req_residual = 1'b1;
                        if (coefficient_end) begin
                            blocks_left_d = blocks_left_q - 3'd1;
                            block_index_d = block_index_q + 3'd1;
                            state_d = '0;
                            if (blocks_left_q == 3'd1) begin
                                mb_end = 1'b1;
                            end else if (intra_q) begin
                                state_d[BLOCK_DC] = 1'b1;
                            end else begin
                                position_d = 7'd0;
                                state_d[BLOCK_FIRST] = 1'b1;
                            end
                        end else begin
                            position_d = position_next + 7'd1;
                            overflow = position_next[6];
                        end
                    end
                end
            end

            state_q[ABORT]: begin
                if (go && !decider_busy) begin
                    req_clear = 1'b1;
                    slice_abort = 1'b1;
                    state_d = '0;
                    state_d[ABORT_DROP] = 1'b1;
                end
            end

            state_q[ABORT_DROP]: begin
                drop_request = marked_q;
                if (drop_taken || !marked_q) begin
                    marked_d = 1'b0;
                    state_d = '0;
                    state_d[SLICE_END] = 1'b1;
                end
            end

            state_q[SLICE_END]: begin
                if (go && crossed_ready) begin
                    consume = 6'(crossed_prefix);
                    value_next_d = 1'b1;
                    state_d = '0;
                    state_d[CLOSE_END] = 1'b1;
                end else if (go_bits) begin
                    if (start_crossed) begin
                        consume = 6'(crossed_prefix);
                        value_next_d = 1'b1;
                        state_d = '0;
                        state_d[CLOSE_END] = 1'b1;
                    end else if (!byte_aligned) begin
                        consume = align_bits;
                    end else if (start_top) begin
                        state_d = '0;
                        state_d[CLOSE_END] = 1'b1;
                    end else begin
                        consume = safe_bits;
                    end
                end
            end

            default: begin
                state_d = '0;
                state_d[SYNC] = 1'b1;
            end
        endcase

        if (in_macroblock && go && crossed_ready && !have_word) begin
            fault = 1'b1;
        end

        // vector sequencing after a motion code and its residual
        if (after_component) begin
            state_d = '0;
            if (dual_prime_q) begin
                state_d[MV_DMV] = 1'b1;
            end else if (!component_q) begin
                component_d = 1'b1;
                state_d[MV_CODE] = 1'b1;
            end else if (count_two_q && !vector_q) begin
                component_d = 1'b0;
                vector_d = 1'b1;
                state_d[MV_SELECT] = 1'b1;
            end else begin
                component_d = 1'b0;
                vector_d = 1'b0;
                if (backward_q && !direction_q && !intra_q) begin
                    direction_d = 1'b1;
                    state_d[select_needed ? MV_SELECT : MV_CODE] = 1'b1;
                end else if (intra_q) begin
                    state_d[MARKER] = 1'b1;
                end else if (pattern_q) begin
                    state_d[PATTERN] = 1'b1;
                end else begin
                    mb_end = 1'b1;
                end
            end
        end

        // tail bits and the rollback mark
        if (in_tail && (consume != 6'd0)) begin
            req_length = consume;
            req_tail = 1'b1;
            req_append = !suppress;
            if (tail_first_q) begin
                tail_first_d = 1'b0;
                req_mark = !suppress;
                marked_d = !suppress;
            end
        end

        if (mb_end) begin
            state_d = '0;
            state_d[MB_INCREMENT] = 1'b1;
            req_flush = !suppress;
            previous_pending_d = 1'b1;
            first_mb_d = 1'b0;
            escaped_d = 1'b0;
        end

        if (fault || overflow) begin
            consume = fault ? 6'd0 : consume;
            req_length = fault ? 6'd0 : req_length;
            req_append = fault ? 1'b0 : req_append;
            req_tail = fault ? 1'b0 : req_tail;
            req_residual = fault ? 1'b0 : req_residual;
            req_mark = fault ? 1'b0 : req_mark;
            req_flush = 1'b0;
            previous_pending_d = 1'b0;
            state_d = '0;
            state_d[ABORT] = 1'b1;
        end
    end

    // picture coding extension fields, loaded from a resume record or a copied extension
    logic extension_load;
    logic extension_clk;

    assign extension_load = (state_q[RESUME_READ] && rs_ack) || (state_q[COPY] && copy_first_q && (unit_value_q == 8'hB5));

    // the gate stays open in reset, so that these registers also clear on a clock edge when
    // the reset was already low at power-up and never had a falling edge
    bronzite_clock_gate u_extension_gate (
        .clk         (core_clk),
        .enable      (extension_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (extension_clk)
    );

    always_ff @(posedge extension_clk or negedge rst_n) begin
        if (!rst_n) begin
            f_code_00_q <= 4'd0;
            f_code_01_q <= 4'd0;
            f_code_10_q <= 4'd0;
            f_code_11_q <= 4'd0;
            intra_dc_precision_q <= 2'd0;
            picture_structure_q <= 2'd3;
            top_field_first_q <= 1'b0;
            frame_pred_frame_dct_q <= 1'b0;
            concealment_vectors_q <= 1'b0;
            q_scale_type_q <= 1'b0;
            intra_vlc_format_q <= 1'b0;
            alternate_scan_q <= 1'b0;
        end else begin
            f_code_00_q <= f_code_00_d;
            f_code_01_q <= f_code_01_d;
            f_code_10_q <= f_code_10_d;
            f_code_11_q <= f_code_11_d;
            intra_dc_precision_q <= intra_dc_precision_d;
            picture_structure_q <= picture_structure_d;
            top_field_first_q <= top_field_first_d;
            frame_pred_frame_dct_q <= frame_pred_frame_dct_d;
            concealment_vectors_q <= concealment_vectors_d;
            q_scale_type_q <= q_scale_type_d;
            intra_vlc_format_q <= intra_vlc_format_d;
            alternate_scan_q <= alternate_scan_d;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= STATES'(1);
            open_q <= 1'b0;
            program_q <= 6'd0;
            read_after_q <= 1'b0;
            coding_type_q <= 3'd0;
            pce_valid_q <= 1'b0;
            mb_width_q <= 7'd0;
            emergency_q <= 1'b0;
            threshold_q <= 12'd0;
            rs_req_q <= 1'b0;
            pic_req_q <= 1'b0;
            unit_value_q <= 8'd0;
            copy_first_q <= 1'b0;
            unit_bits_q <= 13'd0;
            first_mb_q <= 1'b0;
            is_first_q <= 1'b0;
            previous_pending_q <= 1'b0;
            escaped_q <= 1'b0;
            increment_q <= 12'd0;
            quant_q <= 1'b0;
            forward_q <= 1'b0;
            backward_q <= 1'b0;
            pattern_q <= 1'b0;
            intra_q <= 1'b0;
            code_q <= 6'd0;
            code_length_q <= 3'd0;
            motion_type_q <= 2'd0;
            motion_present_q <= 1'b0;
            dct_type_q <= 1'b0;
            dct_present_q <= 1'b0;
            quantiser_q <= 5'd0;
            single_q <= 1'b0;
            count_two_q <= 1'b0;
            field_format_q <= 1'b0;
            dual_prime_q <= 1'b0;
            direction_q <= 1'b0;
            vector_q <= 1'b0;
            component_q <= 1'b0;
            negative_q <= 1'b0;
            magnitude_q <= 5'd0;
            select_match_q <= 1'b1;
            forward_still_q <= 1'b1;
            backward_still_q <= 1'b1;
            blocks_left_q <= 3'd0;
            block_index_q <= 3'd0;
            position_q <= 7'd0;
            marked_q <= 1'b0;
            tail_first_q <= 1'b0;
            hold_q <= 1'b0;
            value_next_q <= 1'b0;
        end else begin
            state_q <= state_d;
            open_q <= open_d;
            program_q <= program_d;
            read_after_q <= read_after_d;
            coding_type_q <= coding_type_d;
            pce_valid_q <= pce_valid_d;
            mb_width_q <= mb_width_d;
            emergency_q <= emergency_d;
            threshold_q <= threshold_d;
            rs_req_q <= rs_req_d;
            pic_req_q <= pic_req_d;
            unit_value_q <= unit_value_d;
            copy_first_q <= copy_first_d;
            unit_bits_q <= unit_bits_d;
            first_mb_q <= first_mb_d;
            is_first_q <= is_first_d;
            previous_pending_q <= previous_pending_d;
            escaped_q <= escaped_d;
            increment_q <= increment_d;
            quant_q <= quant_d;
            forward_q <= forward_d;
            backward_q <= backward_d;
            pattern_q <= pattern_d;
            intra_q <= intra_d;
            code_q <= code_d;
            code_length_q <= code_length_d;
            motion_type_q <= motion_type_d;
            motion_present_q <= motion_present_d;
            dct_type_q <= dct_type_d;
            dct_present_q <= dct_present_d;
            quantiser_q <= quantiser_d;
            single_q <= single_d;
            count_two_q <= count_two_d;
            field_format_q <= field_format_d;
            dual_prime_q <= dual_prime_d;
            direction_q <= direction_d;
            vector_q <= vector_d;
            component_q <= component_d;
            negative_q <= negative_d;
            magnitude_q <= magnitude_d;
            select_match_q <= select_match_d;
            forward_still_q <= forward_still_d;
            backward_still_q <= backward_still_d;
            blocks_left_q <= blocks_left_d;
            block_index_q <= block_index_d;
            position_q <= position_d;
            marked_q <= marked_d;
            tail_first_q <= tail_first_d;
            hold_q <= pack_behind;
            value_next_q <= value_next_d;
        end
    end

    assign last_code = mb_end && !fault && !overflow;

    // tracker strobes, forward vectors and concealment vectors only
    assign tracker_valid = after_component && !direction_q;
    assign tracker_vector_index = vector_q;
    assign tracker_vertical = component_q;
    assign tracker_negative = state_q[MV_RESIDUAL] ? negative_q : motion_negative;
    assign tracker_magnitude = state_q[MV_RESIDUAL] ? magnitude_q : motion_magnitude;
    assign tracker_residual = state_q[MV_RESIDUAL] ? residual_value : 8'd0;
    assign tracker_residual_size = residual_size;
    assign tracker_halve = !field_structure && field_format_q && component_q;
    assign tracker_copy = !count_two_q;
    assign tracker_reset = slice_begin
                    || (state_q[MB_INCREMENT] && go_bits && !(previous_pending_q && decider_busy) && !start_crossed && !increment_escape && !increment_invalid && !(previous_pending_q && zero_run)
                        && (coding_type_q == 3'd2) && !first_mb_q && (escaped_q || (increment_value != 6'd1)))
                    || (state_q[MB_TYPE] && go_bits && !start_inside && !type_invalid
                        && ((type_intra && !concealment_vectors_q) || ((coding_type_q == 3'd2) && !type_forward && !type_intra)));
    assign tracker_begin = state_q[MB_TYPE] && go_bits && !start_inside && !type_invalid;

    // pulses
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            st_syntax_error <= 1'b0;
            st_emergency <= 1'b0;
        end else begin
            st_syntax_error <= fault || overflow;
            st_emergency <= state_q[PICTURE_REQUEST] && pic_ack && pic_emergency && cfg_enable && (coding_type_q == 3'd3);
        end
    end

    assign picture_type = coding_type_q;
    assign field_picture = field_structure;
    assign bottom_field = parity;
    assign frame_pred_frame_dct = frame_pred_frame_dct_q;
    assign emergency = emergency_q;
    assign threshold = threshold_q;

    assign mb_increment = increment_q;
    assign mb_first = is_first_q;
    assign mb_quant = quant_q;
    assign mb_forward = forward_q;
    assign mb_backward = backward_q;
    assign mb_pattern = pattern_q;
    assign mb_intra = intra_q;
    assign mb_code = code_q;
    assign mb_code_length = code_length_q;
    assign mb_motion_type = motion_type_q;
    assign mb_motion_present = motion_present_q;
    assign mb_dct_type = dct_type_q;
    assign mb_dct_present = dct_present_q;
    assign mb_quantiser = quantiser_q;
    assign mb_single = single_q;
    assign mb_select_match = select_match_q;
    assign mb_forward_still = forward_still_q;
    assign mb_backward_still = backward_still_q;
    assign mb_marked = marked_q;

    assign rs_req = rs_req_q;
    assign rs_write = state_q[RESUME_WRITE];
    assign rs_program = state_q[RESUME_WRITE] ? program_q : window[61:56];
    assign rs_wdata = record_out;

    assign pic_req = pic_req_q;
    assign pic_program = program_q;
    assign pic_type = coding_type_q;

    // nothing to do until more input arrives
    assign waiting = (!have_word && (((state_q[SYNC] || state_q[START_CODE]) && !value_next_q) || state_q[SWITCH] || state_q[RESUME_DONE]
                                     || state_q[PICTURE_WAIT] || state_q[COPY] || state_q[SLICE_QUANTISER] || state_q[SLICE_EXTRA]
                                     || ((in_macroblock || state_q[SLICE_END]) && !crossed_ready)))
                  || (state_q[START_CODE] && value_next_q && !have_byte);

endmodule
