module bronzite_packer (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    input  logic        head_valid,
    input  logic [63:0] head_data,
    output logic        head_pop,
    input  logic        records_empty,
    input  logic [7:0]  records_pending,
    input  logic [9:0]  ring_words,

    input  logic        word_valid,
    input  logic [31:0] word_data,
    output logic        word_pop,

    input  logic        fifo_full,
    output logic        fifo_write,
    output logic        fifo_partial,
    output logic [31:0] fifo_data,
    output logic [1:0]  fifo_count,
    output logic        fifo_end,
    output logic [5:0]  fifo_program,

    output logic        report_request,
    output logic [5:0]  report_program,
    output logic [23:0] report_bytes,
    input  logic        report_ack,

    input  logic        mb_last,
    input  logic        mb_done,
    input  logic        mb_emitted,

    output logic        pack_idle,
    output logic        pack_behind
);

    localparam logic [3:0] KIND_START = 4'd1;
    localparam logic [3:0] KIND_BITS = 4'd2;
    localparam logic [3:0] KIND_MB = 4'd3;
    localparam logic [3:0] KIND_END = 4'd4;

    localparam logic [1:0] STEP_RAW = 2'd0;
    localparam logic [1:0] STEP_HEADER = 2'd1;
    localparam logic [1:0] STEP_TAIL = 2'd2;
    localparam logic [1:0] STEP_END = 2'd3;

    localparam logic [1:0] PHASE_RECORD = 2'd0;
    localparam logic [1:0] PHASE_INCREMENT = 2'd1;
    localparam logic [1:0] PHASE_TAIL = 2'd2;

    localparam logic [31:0] ESCAPE_CODE = 32'h0100_0000;
    localparam logic [31:0] ESCAPE_PAIR = 32'h0100_2000;

    // record decode
    logic [1:0]  phase;
    logic [11:0] increment_left;
    logic [3:0]  kind;
    logic [11:0] increment;
    logic [12:0] length;
    logic [7:0]  length_final_word;
    logic [5:0]  length_final_bits;
    logic [5:0]  increment_small;
    logic [14:0] code_entry;
    logic [10:0] code_left;
    logic [3:0]  code_length;
    logic [2:0]  type_length;
    logic [5:0]  type_left;

    logic        step_load;
    logic        step_valid;
    logic [1:0]  step_kind;
    logic        step_first;
    logic        step_start;
    logic [5:0]  step_program;
    logic [7:0]  step_value;
    logic [1:0]  step_escapes;
    logic [7:0]  step_final_word;
    logic [5:0]  step_final_bits;
    logic [31:0] step_header;
    logic [5:0]  step_header_length;
    logic        step_clk;

    logic        next_valid;
    logic [1:0]  next_kind;
    logic        next_first;
    logic        next_start;
    logic [5:0]  next_program;
    logic [7:0]  next_final_word;
    logic [5:0]  next_final_bits;
    logic [1:0]  next_escapes;
    logic [3:0]  offset_dct;
    logic [3:0]  offset_quant;
    logic [4:0]  fields_length;
    logic [31:0] fields;
    logic [5:0]  header_length;

    // segment queue
    typedef struct packed {
        logic [1:0]  kind;
        logic        first;
        logic        start;
        logic [5:0]  program_number;
        logic [31:0] data;
        logic [5:0]  length;
    } segment_t;

    segment_t    segment [2];
    segment_t    segment_in;
    segment_t    head;
    logic [1:0]  segment_clk;
    logic [1:0]  segment_used;
    logic        segment_write;
    logic        segment_read;
    logic        segment_load;
    logic        segment_push;
    logic        segment_pop;
    logic        head_direct;
    logic        head_present;
    logic [31:0] header_data;

    // bit assembly
    logic [63:0] assembly;
    logic        assembly_clk;
    logic [6:0]  fill;
    logic [6:0]  fill_padded;
    logic [6:0]  fill_after;
    logic [63:0] assembly_after;
    logic        end_at_head;
    logic        write_full;
    logic        write_last;
    logic        write_partial;
    logic        header_top;
    logic        header_second;
    logic [7:0]  tail_done;
    logic        tail_final;
    logic [7:0]  head_final_word;
    logic [5:0]  head_final_bits;
    logic        take;
    logic [31:0] take_data;
    logic [63:0] take_shift_low;
    logic [63:0] take_shifted;
    logic [5:0]  take_length;
    logic [31:0] tail_mask;
    logic [2:0]  packet_words;
    logic [5:0]  program_number;
    logic [21:0] unit_words;
    logic        counted_full;
    logic [2:0]  last_bytes;
    logic        report_ready;
    logic [2:0]  write_bytes;
    logic        unit_open;
    logic [1:0]  report_used;
    logic        report_write;
    logic        report_read;
    logic        report_push;
    logic [29:0] report_entry [2];

    assign kind = head_data[63:60];
    assign increment = (phase == PHASE_INCREMENT) ? increment_left : head_data[24:13];
    assign length = head_data[12:0];
    assign length_final_word = 8'((length - 13'd1) >> 5);
    assign length_final_bits = (length[4:0] == 5'd0) ? 6'd32 : {1'b0, length[4:0]};
    assign increment_small = increment[5:0];
    assign type_length = head_data[33:31];

    // table B-1, codes left-aligned in eleven bits
    always_comb begin
        code_entry = {11'b00000001000, 4'd11};
        case (increment_small)
            6'd1: code_entry = {11'b10000000000, 4'd1};
            6'd2: code_entry = {11'b01100000000, 4'd3};
            6'd3: code_entry = {11'b01000000000, 4'd3};
            6'd4: code_entry = {11'b00110000000, 4'd4};
            6'd5: code_entry = {11'b00100000000, 4'd4};
            6'd6: code_entry = {11'b00011000000, 4'd5};
            6'd7: code_entry = {11'b00010000000, 4'd5};
            6'd8: code_entry = {11'b00001110000, 4'd7};
            6'd9: code_entry = {11'b00001100000, 4'd7};
            6'd10: code_entry = {11'b00001011000, 4'd8};
            6'd11: code_entry = {11'b00001010000, 4'd8};
            6'd12: code_entry = {11'b00001001000, 4'd8};
            6'd13: code_entry = {11'b00001000000, 4'd8};
            6'd14: code_entry = {11'b00000111000, 4'd8};
            6'd15: code_entry = {11'b00000110000, 4'd8};
            6'd16: code_entry = {11'b00000101110, 4'd10};
            6'd17: code_entry = {11'b00000101100, 4'd10};
            6'd18: code_entry = {11'b00000101010, 4'd10};
            6'd19: code_entry = {11'b00000101000, 4'd10};
            6'd20: code_entry = {11'b00000100110, 4'd10};
            6'd21: code_entry = {11'b00000100100, 4'd10};
            6'd22: code_entry = {11'b00000100011, 4'd11};
            6'd23: code_entry = {11'b00000100010, 4'd11};
            6'd24: code_entry = {11'b00000100001, 4'd11};
            6'd25: code_entry = {11'b00000100000, 4'd11};
            6'd26: code_entry = {11'b00000011111, 4'd11};
            6'd27: code_entry = {11'b00000011110, 4'd11};
            6'd28: code_entry = {11'b00000011101, 4'd11};
            6'd29: code_entry = {11'b00000011100, 4'd11};
            6'd30: code_entry = {11'b00000011011, 4'd11};
            6'd31: code_entry = {11'b00000011010, 4'd11};
            6'd32: code_entry = {11'b00000011001, 4'd11};
            6'd33: code_entry = {11'b00000011000, 4'd11};
            default: ;
        endcase
    end

    assign code_left = code_entry[14:4];
    assign code_length = code_entry[3:0];

    assign type_left = head_data[30:25] << (3'd6 - type_length);

    // record to step
    always_comb begin
        next_valid = 1'b0;
        next_kind = STEP_RAW;
        next_first = 1'b0;
        next_start = 1'b0;
        next_program = head_data[21:16];
        next_final_word = length_final_word;
        next_final_bits = length_final_bits;
        next_escapes = 2'd0;
        head_pop = 1'b0;
        if (head_valid && step_load) begin
            next_valid = 1'b1;
            if (phase == PHASE_TAIL) begin
                next_kind = STEP_TAIL;
                head_pop = 1'b1;
            end else if (kind == KIND_MB) begin
                next_first = phase == PHASE_RECORD;
                if (increment > 12'd66) begin
                    next_kind = STEP_RAW;
                    next_escapes = 2'd2;
                end else if (increment > 12'd33) begin
                    next_kind = STEP_RAW;
                    next_escapes = 2'd1;
                end else begin
                    next_kind = STEP_HEADER;
                    head_pop = length == 13'd0;
                end
            end else if (kind == KIND_START) begin
                next_kind = STEP_RAW;
                next_start = 1'b1;
                head_pop = 1'b1;
            end else if (kind == KIND_BITS) begin
                next_valid = length != 13'd0;
                next_kind = STEP_TAIL;
                head_pop = 1'b1;
            end else if (kind == KIND_END) begin
                next_kind = STEP_END;
                head_pop = 1'b1;
            end else begin
                next_valid = 1'b0;
                head_pop = 1'b1;
            end
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_RECORD;
            increment_left <= '0;
        end else if (head_valid && step_load && kind == KIND_MB) begin
            if (phase == PHASE_TAIL) begin
                phase <= PHASE_RECORD;
            end else if (increment > 12'd66) begin
                phase <= PHASE_INCREMENT;
                increment_left <= increment - 12'd66;
            end else if (increment > 12'd33) begin
                phase <= PHASE_INCREMENT;
                increment_left <= increment - 12'd33;
            end else begin
                phase <= (length == 13'd0) ? PHASE_RECORD : PHASE_TAIL;
            end
        end
    end

    // step register
    assign step_load = !step_valid || segment_load;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else if (step_load) begin
            step_valid <= next_valid;
        end
    end

    bronzite_clock_gate u_step_gate (
        .clk         (core_clk),
        .enable      (step_load && next_valid),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    // header fields placed at their offsets before the step register, so that the step can go straight to the assembly
    // the fields after the increment code are packed first, so that only one shift waits for the code's length
    assign offset_dct = {1'b0, type_length} + (head_data[36] ? 4'd2 : 4'd0);
    assign offset_quant = offset_dct + {3'd0, head_data[38]};
    assign fields_length = {1'b0, offset_quant} + (head_data[44] ? 5'd5 : 5'd0);

    always_comb begin
        fields = {type_left, 26'd0};
        if (head_data[36]) begin
            fields = fields | ({head_data[35:34], 30'd0} >> type_length);
        end
        if (head_data[38]) begin
            fields = fields | ({head_data[37], 31'd0} >> offset_dct);
        end
        if (head_data[44]) begin
            fields = fields | ({head_data[43:39], 27'd0} >> offset_quant);
        end
    end

    assign header_data = {code_left, 21'd0} | (fields >> code_length);
    assign header_length = {2'b00, code_length} + {1'b0, fields_length};

    always_ff @(posedge step_clk) begin
        step_kind <= next_kind;
        step_first <= next_first;
        step_start <= next_start;
        step_program <= next_program;
        step_value <= head_data[7:0];
        step_escapes <= next_escapes;
        step_final_word <= next_final_word;
        step_final_bits <= next_final_bits;
        step_header <= header_data;
        step_header_length <= header_length;
    end

    always_comb begin
        segment_in.kind = step_kind;
        segment_in.first = step_first;
        segment_in.start = step_start;
        segment_in.program_number = step_program;
        case (step_kind)
            STEP_HEADER: begin
                segment_in.data = step_header;
                segment_in.length = step_header_length;
            end
            STEP_TAIL: begin
                segment_in.data = {18'd0, step_final_word, step_final_bits};
                segment_in.length = 6'd32;
            end
            default: begin
                case (step_escapes)
                    2'd2: begin
                        segment_in.data = ESCAPE_PAIR;
                        segment_in.length = 6'd22;
                    end
                    2'd1: begin
                        segment_in.data = ESCAPE_CODE;
                        segment_in.length = 6'd11;
                    end
                    default: begin
                        segment_in.data = {24'h000001, step_value};
                        segment_in.length = 6'd32;
                    end
                endcase
            end
        endcase
    end

    // the step waits for a free entry even when the head pops, which keeps the pop out of the record path
    // with the queue empty the step is the head, and it is written to the free entry anyway, which is only
    // counted when the step was not taken
    assign head_direct = segment_used == 2'd0;
    assign head_present = !head_direct || step_valid;
    assign segment_load = step_valid && segment_used != 2'd2;
    assign segment_push = segment_load && !(head_direct && segment_pop);

    for (genvar i = 0; i < 2; i++) begin : g_segment
        bronzite_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (segment_load && segment_write == i[0]),
            .test_enable (scan_en),
            .gated_clk   (segment_clk[i])
        );

        segment_t value;

        always_ff @(posedge segment_clk[i]) begin
            value <= segment_in;
        end

        assign segment[i] = value;
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_used <= '0;
            segment_write <= 1'b0;
            segment_read <= 1'b0;
        end else begin
            segment_used <= segment_used - {1'b0, segment_pop && !head_direct} + {1'b0, segment_push};
            if (segment_push) begin
                segment_write <= !segment_write;
            end
            if (segment_pop && !head_direct) begin
                segment_read <= !segment_read;
            end
        end
    end

    assign head = head_direct ? segment_in : segment[segment_read];

    // word writes to the output fifo
    // an end segment stays at the head until the unit's last word is written
    assign end_at_head = head_present && head.kind == STEP_END;
    assign fill_padded = (fill + 7'd7) & 7'h78;
    assign write_full = !fifo_full && (end_at_head ? fill_padded > 7'd32 : fill > 7'd32);
    assign write_last = !fifo_full && end_at_head && fill_padded <= 7'd32 && fill_padded != 7'd0 && {1'b0, report_used} + {2'b00, report_ready} < 3'd2;
    assign fifo_write = write_full || write_last || write_partial;
    assign fifo_partial = write_partial;
    assign write_bytes = write_last ? fill_padded[5:3] : 3'd4;
    assign fifo_data = assembly[63:32];
    assign fifo_count = 2'(write_bytes - 3'd1);
    assign fifo_end = write_last || packet_words == 3'd7;
    assign fifo_program = program_number;

    always_comb begin
        fill_after = fill;
        assembly_after = assembly;
        if (write_full) begin
            fill_after = fill - 7'd32;
            assembly_after = {assembly[31:0], 32'd0};
        end else if (write_last) begin
            fill_after = '0;
            assembly_after = '0;
        end
    end

    // segment intake
    // the intake shift uses the fill before the word write, whose low five bits it leaves unchanged
    assign take_shift_low = {take_data, 32'd0} >> fill[4:0];
    assign take_shifted = (fill[4:0] == 5'd0 && fill != 7'd0) ? {32'd0, take_shift_low[63:32]} : take_shift_low;

    // a tail segment carries the index and bit count of its last word in place of data
    assign head_final_word = head.data[13:6];
    assign head_final_bits = head.data[5:0];
    assign tail_final = tail_done == head_final_word;
    assign tail_mask = (tail_final && head_final_bits != 6'd32) ? ~(32'hFFFF_FFFF >> head_final_bits) : 32'hFFFF_FFFF;

    always_comb begin
        take = 1'b0;
        segment_pop = 1'b0;
        word_pop = 1'b0;
        take_data = head.data;
        take_length = head.length;
        if (end_at_head) begin
            segment_pop = write_last || fill == 7'd0;
        end else if (head_present && (write_full || fill <= 7'd32)) begin
            case (head.kind)
                STEP_TAIL: begin
                    take_data = word_data & tail_mask;
                    take_length = tail_final ? head_final_bits : 6'd32;
                    if (word_valid) begin
                        take = 1'b1;
                        word_pop = 1'b1;
                        segment_pop = tail_final;
                    end
                end
                default: begin
                    take = 1'b1;
                    segment_pop = 1'b1;
                end
            endcase
        end
    end

    // a row that holds a new header is written at once and written again as it fills, so that the header does
    // not wait in the assembly for the tail words behind it; the fifo counts the row only when it is full or ends
    // a unit
    assign write_partial = header_top && !fifo_full && !write_full && !write_last;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_top <= 1'b0;
            header_second <= 1'b0;
        end else begin
            header_top <= (write_full ? header_second : header_top && !write_partial && !write_last)
                || (take && head.first && fill_after < 7'd32);
            header_second <= (header_second && !write_full && !write_last) || (take && head.first && fill_after == 7'd32);
        end
    end

    // the gate stays open in reset, so that these registers also clear on a clock edge when
    // the reset was already low at power-up and never had a falling edge
    bronzite_clock_gate u_assembly_gate (
        .clk         (core_clk),
        .enable      (take || write_full || write_last || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
    );

    always_ff @(posedge assembly_clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly <= '0;
        end else if (take) begin
            assembly <= assembly_after | take_shifted;
        end else begin
            assembly <= assembly_after;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= '0;
            tail_done <= '0;
            packet_words <= '0;
            program_number <= '0;
            unit_words <= '0;
            counted_full <= 1'b0;
            last_bytes <= '0;
            report_ready <= 1'b0;
            unit_open <= 1'b0;
        end else begin
            if (take) begin
                fill <= fill_after + {1'b0, take_length};
            end else begin
                fill <= fill_after;
            end

            if (word_pop) begin
                tail_done <= tail_final ? 8'd0 : tail_done + 8'd1;
            end

            if (take && head.start) begin
                program_number <= head.program_number;
                unit_open <= 1'b1;
            end

            if (write_full || write_last) begin
                packet_words <= fifo_end ? 3'd0 : packet_words + 3'd1;
            end

            // full words are counted a cycle late, which the report allows for
            counted_full <= write_full;
            if (take && head.start) begin
                unit_words <= '0;
            end else if (counted_full) begin
                unit_words <= unit_words + 22'd1;
            end
            report_ready <= write_last && unit_open;
            if (write_last) begin
                last_bytes <= write_bytes;
            end

            if (write_last) begin
                unit_open <= 1'b0;
            end
        end
    end

    // unit reports wait here for the rate port
    assign report_push = report_ready;

    for (genvar i = 0; i < 2; i++) begin : g_report
        logic        row_clk;
        logic [29:0] value;

        bronzite_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (report_push && report_write == i[0]),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            value <= {program_number, {unit_words, 2'b00} + {21'd0, last_bytes}};
        end

        assign report_entry[i] = value;
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            report_used <= '0;
            report_write <= '0;
            report_read <= '0;
        end else begin
            report_used <= report_used + {1'b0, report_push} - {1'b0, report_ack};
            if (report_push) begin
                report_write <= !report_write;
            end
            if (report_ack) begin
                report_read <= !report_read;
            end
        end
    end

    assign report_request = report_used != 2'd0;
    assign report_program = report_entry[report_read][29:24];
    assign report_bytes = report_entry[report_read][23:0];

    // output rows owed ahead of the next record: ring words, records and the rows staged here
    logic [2:0] rows_staged;
    logic [9:0] backlog;

    assign rows_staged = {2'b00, step_valid} + {1'b0, segment_used} + {2'b00, fill > 7'd32};
    assign backlog = ring_words + {2'b00, records_pending} + {7'd0, rows_staged};
    assign pack_behind = backlog > 10'd4;

    assign pack_idle = records_empty && phase == PHASE_RECORD && !step_valid && segment_used == 2'd0 && report_used == 2'd0 && !report_ready;

    // header latency check
    // a macroblock is counted from the cycle that consumed its last code, joins the queue at its decision when it
    // is emitted, and leaves at the first output fifo write that carries bits of its header
    logic [4:0] latency_pending;
    logic       latency_waiting;
    logic [4:0] latency [8];
    logic [7:0] latency_second;
    logic [3:0] latency_used;
    logic [3:0] latency_taken;
    logic       latency_push;
    logic       latency_take;
    logic [3:0] latency_written;
    logic [3:0] latency_used_after_write;
    logic [3:0] latency_taken_after_write;

    assign latency_push = mb_done && mb_emitted && latency_waiting;

    // headers in the assembly leave with the next row write, except one taken behind a full word, which moves up
    // with the next full word
    always_comb begin
        latency_written = '0;
        if (fifo_write) begin
            for (int i = 0; i < 8; i++) begin
                if (4'(i) < latency_taken && !latency_second[i]) begin
                    latency_written = 4'(i + 1);
                end
            end
        end
    end

    assign latency_used_after_write = latency_used - latency_written;
    assign latency_taken_after_write = latency_taken - latency_written;
    assign latency_take = take && head.first && latency_taken_after_write < latency_used_after_write;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_pending <= '0;
            latency_waiting <= 1'b0;
            latency_used <= '0;
            latency_taken <= '0;
            latency_second <= '0;
            for (int i = 0; i < 8; i++) begin
                latency[i] <= '0;
            end
        end else begin
            if (mb_last) begin
                latency_pending <= '0;
                latency_waiting <= 1'b1;
            end else begin
                if (mb_done) begin
                    latency_waiting <= 1'b0;
                end
                if (!fifo_full && latency_pending != 5'd31) begin
                    latency_pending <= latency_pending + 5'd1;
                end
            end

            for (int i = 0; i < 8; i++) begin
                if (i + int'(latency_written) < 8) begin
                    latency[i] <= latency[i + int'(latency_written)]
                        + {4'd0, !fifo_full && latency[i + int'(latency_written)] != 5'd31};
                    latency_second[i] <= latency_second[i + int'(latency_written)] && !write_full;
                end
                if (latency_take && latency_taken_after_write == 4'(i)) begin
                    latency_second[i] <= fill_after == 7'd32;
                end
                if (latency_push && latency_used_after_write == 4'(i)) begin
                    latency[i] <= latency_pending + {4'd0, !fifo_full && latency_pending != 5'd31};
                    latency_second[i] <= 1'b0;
                end
            end
            latency_used <= latency_used_after_write + {3'd0, latency_push};
            latency_taken <= latency_taken_after_write + {3'd0, latency_take};
        end
    end

    // the count holds the counted cycles before this one, and the fifo is never full in a write cycle, so the
    // write adds one
    assert property (@(posedge core_clk) disable iff (!rst_n || !port_rst_n)
        latency_used != 4'd0 |-> latency[0] <= 5'd10 && !(latency_written != 4'd0 && latency[0] == 5'd10))
        else $error("macroblock header written to the output fifo later than 10 cycles after its last code");

    assert property (@(posedge core_clk) disable iff (!rst_n || !port_rst_n)
        !(latency_push && latency_used_after_write == 4'd8))
        else $error("more than eight macroblock headers awaited");

    assert property (@(posedge core_clk) disable iff (!rst_n || !port_rst_n)
        !(mb_done && mb_emitted && !latency_waiting))
        else $error("macroblock decided without its last code");

endmodule
