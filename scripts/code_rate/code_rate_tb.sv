`timescale 1ns / 1ps

module code_rate_tb;

    localparam int MAX_BEATS = 1 << 16;
    localparam int CASE_CYCLES = 1 << 20;
    localparam int IDLE_CYCLES = 64;

    logic core_clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 core_clk = ~core_clk;

    // the lane with the chip's resume table and rate table, each served for this lane alone
    logic        lin_valid;
    logic [7:0]  lin_data;
    logic        lin_start;
    logic        lin_end;
    logic        lin_ready;
    logic        rs_req;
    logic        rs_write;
    logic [5:0]  rs_program;
    logic [63:0] rs_wdata;
    logic        rs_ack;
    logic [63:0] rs_rdata;
    logic [7:0]  lout_data;
    logic        lout_valid;
    logic        lout_start;
    logic        lout_end;
    logic        lout_packet_ready;
    logic        rc_req;
    logic        rc_op;
    logic [5:0]  rc_program;
    logic [2:0]  rc_picture_type;
    logic [23:0] rc_bytes;
    logic        rc_ack;
    logic [11:0] rc_threshold;
    logic        rc_emergency;
    logic        st_idle;
    logic        st_syntax_error;
    logic        st_converted;
    logic        st_emergency;
    logic        spi_ack;
    logic [15:0] spi_rdata;
    logic        table_ready;
    logic        scan_out;

    bronzite_lane u_lane (
        .core_clk          (core_clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (1'b0),
        .scan_out          (scan_out),
        .lin_data          (lin_data),
        .lin_valid         (lin_valid),
        .lin_start         (lin_start),
        .lin_end           (lin_end),
        .lin_close         (1'b0),
        .lin_ready         (lin_ready),
        .rs_req            (rs_req),
        .rs_write          (rs_write),
        .rs_program        (rs_program),
        .rs_wdata          (rs_wdata),
        .rs_ack            (rs_ack),
        .rs_rdata          (rs_rdata),
        .lout_data         (lout_data),
        .lout_valid        (lout_valid),
        .lout_start        (lout_start),
        .lout_end          (lout_end),
        .lout_ready        (1'b1),
        .lout_packet_ready (lout_packet_ready),
        .rc_req            (rc_req),
        .rc_op             (rc_op),
        .rc_program        (rc_program),
        .rc_picture_type   (rc_picture_type),
        .rc_bytes          (rc_bytes),
        .rc_ack            (rc_ack),
        .rc_threshold      (rc_threshold),
        .rc_emergency      (rc_emergency),
        .cfg_enable        (1'b1),
        .st_idle           (st_idle),
        .st_syntax_error   (st_syntax_error),
        .st_converted      (st_converted),
        .st_emergency      (st_emergency)
    );

    bronzite_resume #(.NUM_LANES(1)) u_resume (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .rs_req     (rs_req),
        .rs_write   (rs_write),
        .rs_program (rs_program),
        .rs_wdata   (rs_wdata),
        .rs_ack     (rs_ack),
        .rs_rdata   (rs_rdata)
    );

    bronzite_rate #(.NUM_LANES(1)) u_rate (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .hard_rst_n      (rst_n),
        .scan_en         (1'b0),
        .rc_req          (rc_req),
        .rc_op           (rc_op),
        .rc_program      (rc_program),
        .rc_picture_type (rc_picture_type),
        .rc_bytes        (rc_bytes),
        .rc_ack          (rc_ack),
        .rc_threshold    (rc_threshold),
        .rc_emergency    (rc_emergency),
        .spi_req         (1'b0),
        .spi_write       (1'b0),
        .spi_field       (2'd0),
        .spi_program     (6'd0),
        .spi_wdata       (16'd0),
        .spi_ack         (spi_ack),
        .spi_rdata       (spi_rdata),
        .table_ready     (table_ready)
    );

    // input beats, offered in every cycle until the last one is taken
    logic [11:0] beat_word [MAX_BEATS];
    int          beat_count;
    int          beat_next;

    assign lin_valid = running && beat_next < beat_count;
    assign lin_start = beat_word[beat_next][9];
    assign lin_end = beat_word[beat_next][8];
    assign lin_data = beat_word[beat_next][7:0];

    always @(posedge core_clk) begin
        if (lin_valid && lin_ready) begin
            beat_next <= beat_next + 1;
        end
    end

    // parser observation
    `define PARSER u_lane.u_front.u_parser

    string       case_name;
    longint      cycle;
    bit          running;
    int          out_bytes;
    int          syntax_errors;

    wire code = `PARSER.consume != 6'd0;
    wire macroblock_code = code && `PARSER.in_macroblock;
    wire unit_start = code && `PARSER.state_q[`PARSER.START_CODE];

    // stall causes and unit activity, counted with the causes build alone since they name more of the design
`ifdef CODE_RATE_CAUSES
    localparam int CAUSES = 15;
    localparam string CAUSE_NAME [CAUSES] = '{"out_stall", "decider_request", "decider_busy", "output_drain",
                                              "pack_behind", "window", "macroblock_other", "start_code",
                                              "record", "rate", "resume", "slice_header", "slice_end", "copy",
                                              "other"};
    localparam int ACTIVITIES = 17;
    localparam string ACTIVITY_NAME [ACTIVITIES] = '{"decider_busy", "decider_record", "decider_drop",
                                                     "front_request", "record_push", "record_pop", "record_write",
                                                     "record_read", "ring_write", "ring_read", "input_write",
                                                     "prefetch_read", "packer_busy", "fifo_write", "bytes_out",
                                                     "pack_behind", "decider_append"};

    function automatic int cause();
        if (`PARSER.out_stall) return 0;
`ifdef CODE_RATE_R140B
        // release 2.1: the decider's request is the front's, and the macroblock layer waits only for the window
        if (u_lane.u_front.decider_append) return 1;
        if (`PARSER.in_macroblock) begin
            if (`PARSER.state_q[`PARSER.MV_CODE] && `PARSER.hold_q && `PARSER.last_candidate) return 4;
            if (!`PARSER.have_code) return 5;
            return 6;
        end
`else
        if (`PARSER.decider_append) return 1;
        if (`PARSER.in_macroblock) begin
            if (`PARSER.state_q[`PARSER.MB_INCREMENT] && `PARSER.previous_pending_q && `PARSER.decider_busy)
                return 2;
            if (`PARSER.tail_wait) return `PARSER.decider_busy ? 2 : 3;
            if (!`PARSER.have_word) return 5;
            if (`PARSER.state_q[`PARSER.MV_CODE] && `PARSER.hold_q && `PARSER.last_candidate) return 4;
            return 6;
        end
`endif
        if (`PARSER.state_q[`PARSER.SYNC] || `PARSER.state_q[`PARSER.START_CODE]) return 7;
        if (`PARSER.state_q[`PARSER.START_RECORD] || `PARSER.state_q[`PARSER.SLICE_BITS]
            || `PARSER.state_q[`PARSER.PICTURE_START] || `PARSER.state_q[`PARSER.CLOSE_BITS]
            || `PARSER.state_q[`PARSER.CLOSE_END] || `PARSER.state_q[`PARSER.CLOSE_FLUSH]) return 8;
        if (`PARSER.state_q[`PARSER.PICTURE_WAIT] || `PARSER.state_q[`PARSER.PICTURE_REQUEST]) return 9;
        if (`PARSER.state_q[`PARSER.SWITCH] || `PARSER.state_q[`PARSER.RESUME_WRITE]
            || `PARSER.state_q[`PARSER.RESUME_READ] || `PARSER.state_q[`PARSER.RESUME_DONE]) return 10;
        if (`PARSER.state_q[`PARSER.SLICE_QUANTISER] || `PARSER.state_q[`PARSER.SLICE_EXTRA]
            || `PARSER.state_q[`PARSER.SLICE_FLUSH]) return 11;
        if (`PARSER.state_q[`PARSER.SLICE_END]) return 12;
        if (`PARSER.state_q[`PARSER.COPY]) return 13;
        return 14;
    endfunction

    function automatic bit active(int index);
        case (index)
            0: return u_lane.u_front.decider_busy;
            1: return u_lane.u_front.decider_record;
            2: return u_lane.u_front.decider_drop;
            3: return u_lane.u_front.decider_request || u_lane.u_front.parser_request;
            4: return u_lane.rec_valid && u_lane.rec_ready;
            5: return u_lane.head_pop;
            6: return u_lane.u_records.sram_enable && u_lane.u_records.sram_write;
            7: return u_lane.u_records.sram_enable && !u_lane.u_records.sram_write;
            8: return u_lane.u_arbiter.ring_grant;
            9: return u_lane.u_arbiter.packer_grant;
            10: return u_lane.u_arbiter.input_grant;
            11: return u_lane.u_arbiter.prefetch_grant;
            12: return !u_lane.pack_idle;
            13: return u_lane.fifo_write;
            14: return lout_valid;
            15: return u_lane.pack_behind;
            default: return u_lane.u_front.decider_append;
        endcase
    endfunction

    // header latency as the packer's assertion counts it, at each output fifo write that carries a header
    int latency_max;
    int latency_headers;
    always @(posedge core_clk) begin
        if (running && u_lane.u_packer.latency_written != 4'd0) begin
            latency_headers += int'(u_lane.u_packer.latency_written);
            if (int'(u_lane.u_packer.latency[0]) > latency_max) latency_max = int'(u_lane.u_packer.latency[0]);
        end
    end
`else
    localparam int CAUSES = 1;
    localparam string CAUSE_NAME [CAUSES] = '{"stall"};
    localparam int ACTIVITIES = 0;
    localparam string ACTIVITY_NAME [1] = '{""};

    function automatic int cause();
        return 0;
    endfunction

    function automatic bit active(int index);
        return 1'b0;
    endfunction
`endif

    // rows owed by the count behind release 2.3's hold, computed from the lane's observed signals: a macroblock's
    // share from the cycle after its last code until its record is taken or it leaves, then its ring words and
    // header rows through the record store, the packer's step and segments and the assembly
`ifdef CODE_RATE_OWED
    `define DECIDER u_lane.u_front.u_decider
    `define PACKER u_lane.u_packer
    int owed_limit;
    int record_queue [$];
    int owed_sum [4];
    int share_parser;
    int share_decider;
    int slice_last_codes;
    int slice_holds;
    int slice_seen_worst;
    int slice_owed_worst;
    int slice_differ;

    // escape segments ahead of a header: a pair while more than 66 are left, else one while more than 33 are left
    function automatic int escape_takes(int increment);
        return int'(increment > 33) + int'(increment > 99);
    endfunction

    function automatic int record_takes(logic [63:0] data);
        case (data[63:60])
            4'd1: return 1;
            4'd3: return 1 + escape_takes(int'(data[24:13]));
            4'd4: return 1;
            default: return 0;
        endcase
    endfunction

    // a tail segment's words are ring words
    function automatic int segment_takes(logic [1:0] kind);
        return (kind == 2'd2) ? 0 : 1;
    endfunction

    function automatic int packer_takes();
        int takes;
        takes = 0;
        if (`PACKER.step_valid) begin
            takes += segment_takes(`PACKER.step_kind);
        end
        if (`PACKER.segment_used != 2'd0) begin
            takes += segment_takes(`PACKER.segment[`PACKER.segment_read].kind);
        end
        if (`PACKER.segment_used == 2'd2) begin
            takes += segment_takes(`PACKER.segment[!`PACKER.segment_read].kind);
        end
        return takes;
    endfunction

    // the head record less the segments that its step loads have staged, and every record behind it
    function automatic int store_takes();
        int takes;
        takes = 0;
        foreach (record_queue[index]) begin
            takes += record_queue[index];
        end
        if (record_queue.size() != 0 && `PACKER.phase == 2'd1) begin
            takes -= record_queue[0] - 1 - escape_takes(int'(`PACKER.increment_left));
        end else if (record_queue.size() != 0 && `PACKER.phase == 2'd2) begin
            takes -= record_queue[0];
        end
        return takes;
    endfunction

    function automatic int share_of_pending();
        int tail;
        int words;
        int increment;
        tail = int'(`DECIDER.tail_bits_q)
            + (u_lane.u_front.u_output.count_tail ? int'(u_lane.u_front.u_output.count_length) : 0);
        words = `PARSER.emergency_q ? 1 : (tail + 31) / 32;
        increment = int'(`PARSER.increment_q)
            + int'((`DECIDER.state_q != 3'd0) ? `DECIDER.total_increment : `DECIDER.skipped_q);
        return (words + 1 + escape_takes(increment) > 7) ? 7 : words + 1 + escape_takes(increment);
    endfunction
`endif

    // a slice's span runs from its first macroblock code to its last, so cycles after a code are held
    // back until the next code of the slice
    int     slice_index;
    int     slice_value;
    bit     slice_open;
    bit     span_open;
    longint span_first;
    longint span_last;
    int     span_codes;
    int     span_bits;
    int     span_cause [CAUSES];
    int     held_cause [CAUSES];
    int     span_activity [ACTIVITIES + 1];
    int     held_activity [ACTIVITIES + 1];

    int     unit_index;
    int     unit_value;
    bit     unit_open;
    longint unit_first;
    int     unit_codes;
    int     unit_bits;
    int     unit_cause [CAUSES];

    function automatic string counts(int values [], int size);
        string text;
        text = "";
        for (int index = 0; index < size; index++) begin
            text = {text, $sformatf(" %0d", values[index])};
        end
        return text;
    endfunction

    task automatic close_slice();
        if (slice_open) begin
            $display("CODE_RATE SLICE %s %0d %02x %0d %0d %0d %0d causes%s activity%s", case_name, slice_index,
                     slice_value, span_open ? span_first : -1, span_open ? span_last : -1, span_codes, span_bits,
                     counts(span_cause, CAUSES), counts(span_activity, ACTIVITIES));
`ifdef CODE_RATE_OWED
            $display("CODE_RATE OWED %s %0d %0d last codes, hold reads at most %0d, %0d held at %0d, %0d rows owed at most, %0d cycles differ",
                     case_name, slice_index, slice_last_codes, slice_seen_worst, slice_holds, owed_limit,
                     slice_owed_worst, slice_differ);
`endif
            slice_index++;
        end
`ifdef CODE_RATE_OWED
        slice_last_codes = 0;
        slice_holds = 0;
        slice_seen_worst = 0;
        slice_owed_worst = 0;
        slice_differ = 0;
`endif
        slice_open = 1'b0;
    endtask

    task automatic close_unit();
        if (unit_open) begin
            $display("CODE_RATE UNIT %s %0d %02x %0d %0d %0d %0d causes%s", case_name, unit_index, unit_value,
                     unit_first, cycle, unit_codes, unit_bits, counts(unit_cause, CAUSES));
            unit_index++;
        end
        unit_open = 1'b0;
    endtask

    always @(posedge core_clk) begin
        if (running) begin
            cycle++;
            if (lout_valid) out_bytes++;
            if (st_syntax_error) syntax_errors++;

            // a new unit closes the last one, and a new slice the last slice
            if (unit_start) begin
                close_slice();
                close_unit();
                unit_open = 1'b1;
                unit_value = `PARSER.start_value;
                unit_first = cycle;
                unit_codes = 0;
                unit_bits = 0;
                foreach (unit_cause[index]) unit_cause[index] = 0;
            end
            if (unit_open) begin
                if (code) begin
                    unit_codes++;
                    unit_bits += `PARSER.consume;
                end else begin
                    unit_cause[cause()]++;
                end
            end

            if (`PARSER.slice_begin) begin
                close_slice();
                slice_open = 1'b1;
                slice_value = unit_value;
                span_open = 1'b0;
                span_codes = 0;
                span_bits = 0;
                foreach (span_cause[index]) span_cause[index] = 0;
                foreach (span_activity[index]) span_activity[index] = 0;
            end
            if (slice_open) begin
                if (macroblock_code) begin
                    if (!span_open) begin
                        span_open = 1'b1;
                        span_first = cycle;
                    end else begin
                        foreach (span_cause[index]) span_cause[index] += held_cause[index];
                        foreach (span_activity[index]) span_activity[index] += held_activity[index];
                    end
                    span_last = cycle;
                    span_codes++;
                    span_bits += `PARSER.consume;
                    foreach (held_cause[index]) held_cause[index] = 0;
                    foreach (held_activity[index]) held_activity[index] = 0;
                end else if (span_open) begin
                    held_cause[cause()]++;
                end
                if (span_open) begin
                    for (int index = 0; index < ACTIVITIES; index++) begin
                        if (active(index)) held_activity[index]++;
                    end
                end
            end
        end
    end

`ifdef CODE_RATE_OWED
    always @(posedge core_clk) begin
        int sum;
        int share;
        if (!running) begin
            record_queue.delete();
            share_parser = 0;
            share_decider = 0;
            foreach (owed_sum[index]) owed_sum[index] = 0;
        end else begin
            // the sum of this cycle's registers, saturated as the count is
            sum = share_parser + share_decider + int'(u_lane.ring_words) - int'(u_lane.u_ring.copied) + store_takes()
                + packer_takes();
            if (sum > 15) sum = 15;
            for (int step = 3; step > 0; step--) owed_sum[step] = owed_sum[step - 1];
            owed_sum[0] = sum;
            // the lane's own count is the sum of the cycle before, saturated
            if (slice_open && int'(`PACKER.owed_q) != owed_sum[1]) slice_differ++;

            // the hold of a last code reads the sum of two cycles before, and the rows owed ahead of it are the sum
            // of its own cycle, which does not yet hold its share
            if (u_lane.mb_last && slice_open) begin
                slice_last_codes++;
                if (owed_sum[2] > slice_seen_worst) slice_seen_worst = owed_sum[2];
                if (owed_sum[2] > owed_limit) slice_holds++;
                if (sum > slice_owed_worst) slice_owed_worst = sum;
            end

            // register updates at this edge
            share = `PARSER.previous_pending_q ? share_of_pending() : 0;
            // a conversion owes no rows from its decision on
            if (`DECIDER.finish || (`DECIDER.mb_done && !`DECIDER.mb_emitted)) begin
                share_decider = 0;
            end
            if (`PARSER.previous_pending_q && `PARSER.decide && `DECIDER.state_q == 3'd0) begin
                share_decider = share;
                share_parser = 0;
            end else begin
                share_parser = share;
            end
            if (u_lane.u_records.accept) begin
                record_queue.push_back(record_takes(u_lane.rec_data));
            end
            if (u_lane.head_pop) begin
                void'(record_queue.pop_front());
            end
        end
    end
`endif

    // each case from reset, with the lane's input full and its output never held
    initial begin
        string list;
        string path;
        int    file;
        int    status;
        int    idle;

        if (!$value$plusargs("cases=%s", list)) begin
            $display("CODE_RATE FAIL no +cases=FILE");
            $finish;
        end
        file = $fopen(list, "r");
        if (file == 0) begin
            $display("CODE_RATE FAIL cannot read %s", list);
            $finish;
        end
`ifdef CODE_RATE_OWED
        if (!$value$plusargs("owed_limit=%d", owed_limit)) begin
            $display("CODE_RATE FAIL no +owed_limit=N");
            $finish;
        end
`endif
        $display("CODE_RATE CAUSES%s", names(CAUSE_NAME, CAUSES));
        $display("CODE_RATE ACTIVITIES%s", names(ACTIVITY_NAME, ACTIVITIES));
        while ($fscanf(file, "%s %s\n", case_name, path) == 2) begin
            foreach (beat_word[index]) beat_word[index] = 'x;
            beat_count = 0;
            $readmemh(path, beat_word);
            while (beat_count < MAX_BEATS && !$isunknown(beat_word[beat_count])) beat_count++;
            if (beat_count == 0 || beat_count == MAX_BEATS) begin
                $display("CODE_RATE FAIL %s holds no beats or too many", path);
            end

            rst_n = 1'b0;
            beat_next = 0;
            repeat (4) @(posedge core_clk);
            @(negedge core_clk);
            rst_n = 1'b1;
            wait (table_ready);
            @(negedge core_clk);

            cycle = 0;
            out_bytes = 0;
            syntax_errors = 0;
            slice_index = 0;
            slice_open = 1'b0;
            unit_index = 0;
            unit_open = 1'b0;
`ifdef CODE_RATE_CAUSES
            latency_max = 0;
            latency_headers = 0;
`endif
            running = 1'b1;
            $display("CODE_RATE CASE %s %0d beats", case_name, beat_count);
            idle = 0;
            while (idle < IDLE_CYCLES && cycle < CASE_CYCLES) begin
                @(negedge core_clk);
                idle = (beat_next == beat_count && st_idle && !lout_valid) ? idle + 1 : 0;
            end
            running = 1'b0;
            close_slice();
            close_unit();
            if (cycle >= CASE_CYCLES) begin
                $display("CODE_RATE FAIL %s did not finish in %0d cycles", case_name, CASE_CYCLES);
            end
`ifdef CODE_RATE_CAUSES
            $display("CODE_RATE LATENCY %s %0d headers %0d cycles at most", case_name, latency_headers, latency_max);
`endif
            $display("CODE_RATE END %s %0d cycles %0d beats taken %0d bytes out %0d syntax errors", case_name,
                     cycle, beat_next, out_bytes, syntax_errors);
        end
        $fclose(file);
        $display("CODE_RATE DONE");
        $finish;
    end

    function automatic string names(string values [], int size);
        string text;
        text = "";
        for (int index = 0; index < size; index++) begin
            text = {text, " ", values[index]};
        end
        return text;
    endfunction

endmodule
