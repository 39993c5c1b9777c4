module bronzite_decider (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    input  logic        decide,
    input  logic        decide_last,
    input  logic        slice_begin,
    input  logic        slice_abort,
    output logic        busy,

    input  logic [2:0]  picture_type,
    input  logic        field_picture,
    input  logic        bottom_field,
    input  logic        frame_pred_frame_dct,
    input  logic        emergency,
    input  logic [11:0] threshold,

    input  logic [11:0] mb_increment,
    input  logic        mb_first,
    input  logic        mb_quant,
    input  logic        mb_forward,
    input  logic        mb_backward,
    input  logic        mb_pattern,
    input  logic        mb_intra,
    input  logic [5:0]  mb_code,
    input  logic [2:0]  mb_code_length,
    input  logic [1:0]  mb_motion_type,
    input  logic        mb_motion_present,
    input  logic        mb_dct_type,
    input  logic        mb_dct_present,
    input  logic [4:0]  mb_quantiser,
    input  logic        mb_single,
    input  logic        mb_select_match,
    input  logic        mb_forward_still,
    input  logic        mb_backward_still,
    input  logic        mb_marked,

    input  logic [5:0]  count_length,
    input  logic        count_tail,
    input  logic        count_residual,

    input  logic        vector_nonzero,
    input  logic        predictors_zero,

    input  logic        out_stall,
    output logic [5:0]  req_length,
    output logic        req_append,
    output logic [31:0] req_data,
    output logic        req_flush,
    output logic        rec_request,
    output logic [44:0] rec_payload,
    input  logic        rec_taken,
    output logic        drop_request,
    input  logic        drop_taken,

    output logic        st_converted,
    output logic        mb_done,
    output logic        mb_emitted
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] DECIDE = 3'd1;
    localparam logic [2:0] SYNTH = 3'd2;
    localparam logic [2:0] ISSUE = 3'd3;

    logic [2:0]  state_q;
    logic        convert_q;
    logic        move_q;

    // macroblock under decision
    logic        first_q;
    logic        last_q;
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
    logic        select_match_q;
    logic        forward_still_q;
    logic        backward_still_q;
    logic        marked_q;

    // slice state
    logic [11:0] skipped_q;
    logic        pending_valid_q;
    logic [4:0]  pending_code_q;
    logic        skip_valid_q;
    logic        skip_forward_q;
    logic        skip_backward_q;

    // lengths measured from the parsed bits
    logic [12:0] tail_bits_q;
    logic [12:0] residual_bits_q;

    assign busy = (state_q != IDLE);

    // conversion rule
    logic within_threshold;
    logic inner;
    logic convert_p;
    logic convert_b;
    logic convert;
    logic same_kind;

    assign within_threshold = (residual_bits_q <= {1'b0, threshold});
    assign inner = !first_q && !last_q;
    assign same_kind = single_q && select_match_q;
    assign convert_p = inner && !intra_q && within_threshold && (!forward_q || (same_kind && !vector_nonzero));
    assign convert_b = inner && !intra_q && within_threshold && skip_valid_q && same_kind
                    && (forward_q == skip_forward_q) && (backward_q == skip_backward_q)
                    && (!forward_q || forward_still_q) && (!backward_q || backward_still_q);

    always_comb begin
        if (emergency) begin
            convert = inner;
        end else if (picture_type == 3'd2) begin
            convert = convert_p;
        end else if (picture_type == 3'd3) begin
            convert = convert_b;
        end else begin
            convert = 1'b0;
        end
    end

    // quantiser move into the next coded macroblock
    logic        move;
    logic [5:0]  variant_code;
    logic [2:0]  variant_length;

    assign move = !quant_q && (intra_q || pattern_q) && pending_valid_q;

    // an emitted macroblock of an emergency picture issues its record with its tail bits
    logic issue;
    logic finish;
    assign issue = (state_q == ISSUE) || ((state_q == SYNTH) && !out_stall);
    assign finish = issue && (convert_q ? (drop_taken || !marked_q) : rec_taken);

    always_comb begin
        variant_code = 6'b000001;
        variant_length = 3'd6;
        if (intra_q) begin
            if (picture_type == 3'd1) begin
                variant_code = 6'b000001;
                variant_length = 3'd2;
            end
        end else if (picture_type == 3'd2) begin
            variant_code = forward_q ? 6'b000010 : 6'b000001;
            variant_length = 3'd5;
        end else if (forward_q && backward_q) begin
            variant_code = 6'b000010;
            variant_length = 3'd5;
        end else if (backward_q) begin
            variant_code = 6'b000010;
            variant_length = 3'd6;
        end else begin
            variant_code = 6'b000011;
            variant_length = 3'd6;
        end
    end

    // records
    logic [11:0] total_increment;
    logic [44:0] coded_record;
    logic [44:0] emergency_record;
    logic [1:0]  emergency_motion;
    logic        emergency_motion_present;
    logic [12:0] emergency_tail;

    assign total_increment = skipped_q + increment_q;
    assign coded_record = {quant_q || move_q,
                           move_q ? pending_code_q : quantiser_q,
                           dct_present_q, dct_type_q,
                           motion_present_q, motion_type_q,
                           move_q ? variant_length : code_length_q,
                           move_q ? variant_code : code_q,
                           total_increment,
                           tail_bits_q};

    assign emergency_motion = field_picture ? 2'b01 : 2'b10;
    assign emergency_motion_present = field_picture || !frame_pred_frame_dct;
    assign emergency_tail = field_picture ? 13'd3 : 13'd2;
    assign emergency_record = {1'b0, 5'd0, 1'b0, 1'b0,
                               emergency_motion_present, emergency_motion,
                               3'd3, 6'b000010,
                               total_increment,
                               emergency_tail};

    always_comb begin
        req_length = 6'(emergency_tail);
        req_append = 1'b0;
        req_data = field_picture ? {bottom_field, 2'b11, 29'd0} : {2'b11, 30'd0};
        req_flush = 1'b0;
        if ((state_q == SYNTH) && !out_stall) begin
            req_append = 1'b1;
            req_flush = 1'b1;
        end
    end

    // the decision comes two cycles after the last code unless the bits that follow it are still missing
    assign mb_done = (state_q == DECIDE);
    assign mb_emitted = (state_q == DECIDE) && !convert;

    assign rec_request = issue && !convert_q;
    assign rec_payload = emergency ? emergency_record : coded_record;
    assign drop_request = issue && convert_q && marked_q;

    // taken from the parser when a macroblock comes up for decision
    logic mb_clk;

    // the gate stays open in reset, so that these registers also clear on a clock edge when
    // the reset was already low at power-up and never had a falling edge
    bronzite_clock_gate u_mb_gate (
        .clk         (core_clk),
        .enable      (((state_q == IDLE) && decide) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (mb_clk)
    );

    always_ff @(posedge mb_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= 1'b0;
            last_q <= 1'b0;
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
            select_match_q <= 1'b0;
            forward_still_q <= 1'b0;
            backward_still_q <= 1'b0;
            marked_q <= 1'b0;
        end else begin
            first_q <= mb_first;
            last_q <= decide_last;
            increment_q <= mb_increment;
            quant_q <= mb_quant;
            forward_q <= mb_forward;
            backward_q <= mb_backward;
            pattern_q <= mb_pattern;
            intra_q <= mb_intra;
            code_q <= mb_code;
            code_length_q <= mb_code_length;
            motion_type_q <= mb_motion_type;
            motion_present_q <= mb_motion_present;
            dct_type_q <= mb_dct_type;
            dct_present_q <= mb_dct_present;
            quantiser_q <= mb_quantiser;
            single_q <= mb_single;
            select_match_q <= mb_select_match;
            forward_still_q <= mb_forward_still;
            backward_still_q <= mb_backward_still;
            marked_q <= mb_marked;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            convert_q <= 1'b0;
            move_q <= 1'b0;
            skipped_q <= 12'd0;
            pending_valid_q <= 1'b0;
            pending_code_q <= 5'd0;
            skip_valid_q <= 1'b0;
            skip_forward_q <= 1'b0;
            skip_backward_q <= 1'b0;
            tail_bits_q <= 13'd0;
            residual_bits_q <= 13'd0;
            st_converted <= 1'b0;
        end else begin
            st_converted <= 1'b0;

            if (count_tail) begin
                tail_bits_q <= tail_bits_q + 13'(count_length);
            end
            if (count_residual) begin
                residual_bits_q <= (residual_bits_q > 13'd8100) ? residual_bits_q : residual_bits_q + 13'(count_length);
            end

            case (state_q)
                IDLE: begin
                    if (decide) begin
                        state_q <= DECIDE;
                    end
                end

                // the tracker and the counters are final here, and the vector flag clears soon after
                DECIDE: begin
                    convert_q <= convert;
                    move_q <= move;
                    state_q <= (emergency && !convert) ? SYNTH : ISSUE;
                end

                SYNTH: begin
                    if (!out_stall) begin
                        state_q <= ISSUE;
                    end
                end

                ISSUE: ;

                default: state_q <= IDLE;
            endcase

            if (finish) begin
                state_q <= IDLE;
                tail_bits_q <= 13'd0;
                residual_bits_q <= 13'd0;
                if (convert_q) begin
                    st_converted <= 1'b1;
                    skipped_q <= total_increment;
                    if (quant_q && !emergency) begin
                        pending_valid_q <= 1'b1;
                        pending_code_q <= quantiser_q;
                    end
                end else begin
                    skipped_q <= 12'd0;
                    if (quant_q || move_q) begin
                        pending_valid_q <= 1'b0;
                    end
                    skip_valid_q <= !intra_q && same_kind;
                    skip_forward_q <= forward_q;
                    skip_backward_q <= backward_q;
                end
            end

            if (slice_begin || slice_abort) begin
                skipped_q <= 12'd0;
                pending_valid_q <= 1'b0;
                skip_valid_q <= 1'b0;
                tail_bits_q <= 13'd0;
                residual_bits_q <= 13'd0;
            end
        end
    end

    // a converted macroblock leaves the decoder with the predictors of the input stream
    always_ff @(posedge core_clk) begin
        if (rst_n && port_rst_n && (state_q == DECIDE) && convert && !emergency && (picture_type == 3'd2)) begin
            assert (predictors_zero) else $error("predictors differ after a converted P macroblock");
        end
    end

endmodule
