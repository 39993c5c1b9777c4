`timescale 1ns / 1ps

module latency_tb;

    localparam int MAX_BEATS = 1 << 17;
    localparam int MAX_STOPS = 1 << 14;
    localparam int IDLE_CYCLES = 256;
    localparam int HISTORY = 24;
    localparam int CAUSES = 5;
    localparam int OWED_KEPT = 1024;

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
    logic        lout_ready;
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
        .lout_ready        (lout_ready),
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

    // settings
    string  case_name;
    string  beats_file;
    string  stops_file;
    int     beat_count;
    real    rate;
    int     depth;
    bit     burst_at_release;
    int     hold_cycles;
    int     hold_after_words;
    int     trace_limit;
    longint max_cycles;
    int     stop_at_ends;
    int     take_hold;
    int     take_period;
    string  state_kind;
    int     state_needed;
    int     threshold;

    // owed: last codes with the threshold's rows owed, released by the hold with a full store of beats behind it
    longint behind_fall = -16;
    bit     behind_previous;
    real    fall_tokens;
    int     released_codes;
    longint released_first = -1;
    int     released_at_threshold;
    int     burst_longest;
    int     released_most;
    int     released_bursts;
    // long: emitted headers with an increment above 33, and the rows owed at the two last codes after each
    int     long_headers;
    int     long_largest;
    int     long_follow;
    int     long_owed;
    longint long_first = -1;

    // input beats from a token bucket filled at the beat rate and capped at the burst depth
    // A beat leaves the bucket only when the lane takes it, as the ingress FIFO holds a beat until the dispatcher
    // moves it.
    logic [11:0] beat_word [MAX_BEATS];
    int          beat_next;
    logic [31:0] stop_word [MAX_STOPS];
    int          stop_count;
    int          stop_next;
    int          stop_left;
    real         tokens;
    bit          running;
    bit          withheld;
    longint      cycle;

    // The input is withheld only while the packer is still taking, since a lane whose hold waits for the bits after
    // a last code would otherwise never see them.
    int packer_quiet;

    always @(posedge core_clk) begin
        packer_quiet <= u_lane.u_packer.take ? 0 : packer_quiet + 1;
    end

    assign withheld = burst_at_release && u_lane.pack_behind && packer_quiet < 16;
    assign lin_valid = running && !withheld && stop_left == 0 && tokens >= 1.0 && beat_next < beat_count;
    assign lin_start = beat_word[beat_next][9];
    assign lin_end = beat_word[beat_next][8];
    assign lin_data = beat_word[beat_next][7:0];

    always @(posedge core_clk) begin
        if (running) begin
            cycle <= cycle + 1;
            if (stop_left != 0) begin
                stop_left <= stop_left - 1;
            end
            if (lin_valid && lin_ready) begin
                if (stop_next < stop_count && stop_word[stop_next][31:12] == 20'(beat_next)) begin
                    stop_left <= int'(stop_word[stop_next][11:0]);
                    stop_next <= stop_next + 1;
                end else if (stop_at_ends != 0 && lin_end) begin
                    stop_left <= stop_at_ends;
                end
                beat_next <= beat_next + 1;
                tokens <= (tokens - 1.0 + rate > real'(depth)) ? real'(depth) : tokens - 1.0 + rate;
            end else begin
                tokens <= (tokens + rate > real'(depth)) ? real'(depth) : tokens + rate;
            end
        end
    end

    // output held once, from the first record of a macroblock with a long tail, and then drained at one byte per cycle
    longint hold_end;
    bit     hold_done;

    assign lout_ready = !(running && hold_end != 0 && cycle < hold_end);

    always @(posedge core_clk) begin
        if (running && hold_cycles != 0 && !hold_done) begin
            if (u_lane.record_words_valid && int'(u_lane.record_words) >= hold_after_words) begin
                hold_end <= cycle + 1 + longint'(hold_cycles);
                hold_done <= 1'b1;
                $display("HOLD %s output held from cycle %0d for %0d cycles", case_name, cycle + 1, hold_cycles);
            end
        end
    end

    // record takes held off
    // The record store's start-up flag is forced low for the first take_hold cycles of every take_period, which
    // keeps rec_ready low, so that decided macroblocks wait with their records untaken while the parser goes on.
    always @(posedge core_clk) begin
        if (running && take_hold != 0) begin
            if (cycle % longint'(take_period) < longint'(take_hold)) begin
                force u_lane.u_records.active = 1'b0;
            end else begin
                release u_lane.u_records.active;
            end
        end
    end

    // the drain runs from the end of the hold until the output FIFO is next empty
    bit draining;
    int drain_headers;
    int drain_worst;
    int drain_skipped;

    always @(posedge core_clk) begin
        if (running && hold_end != 0) begin
            if (cycle == hold_end) begin
                draining <= 1'b1;
            end else if (draining && u_lane.u_output_fifo.used == 5'd0) begin
                draining <= 1'b0;
                $display("DRAIN %s %0d headers written while the output FIFO drained, worst %0d cycles, %0d cycles not counted",
                         case_name, drain_headers, drain_worst, drain_skipped);
            end
            if (draining && u_lane.fifo_full) begin
                drain_skipped++;
            end
        end
    end

    // rows owed at each last code: the packer's takes from the cycle of the last code until the header's first
    // segment is taken, each of which fills at most one output row, and the count behind pack_behind in the cycle
    // before. A converted or dropped macroblock has no header and so no figure.
    longint takes_total;
    longint code_takes [$];
    longint code_cycle [$];
    int     code_backlog [$];
    bit     code_released [$];
    bit     code_full [$];
    longint header_takes [$];
    longint header_code [$];
    int     header_backlog [$];
    bit     header_released [$];
    bit     header_full [$];
    int     record_increment [$];
    int     owed_worst;
    int     owed_at [longint];
    int     backlog_at [longint];
    int     owed_over;
    int     backlog_before;

    always @(posedge core_clk) begin
        if (running) begin
            if (behind_previous && !u_lane.pack_behind) begin
                behind_fall = cycle;
                fall_tokens = tokens;
            end
            behind_previous = u_lane.pack_behind;

            if (u_lane.st_syntax_error) begin
                code_takes.delete();
                code_cycle.delete();
                code_backlog.delete();
                code_released.delete();
                code_full.delete();
            end
            if (u_lane.mb_done && code_takes.size() != 0) begin
                if (u_lane.mb_emitted) begin
                    header_takes.push_back(code_takes[0]);
                    header_code.push_back(code_cycle[0]);
                    header_backlog.push_back(code_backlog[0]);
                    header_released.push_back(code_released[0]);
                    header_full.push_back(code_full[0]);
                end
                void'(code_takes.pop_front());
                void'(code_cycle.pop_front());
                void'(code_backlog.pop_front());
                void'(code_released.pop_front());
                void'(code_full.pop_front());
            end
            if (u_lane.mb_last) begin
                code_takes.push_back(takes_total);
                code_cycle.push_back(cycle);
                code_backlog.push_back(backlog_before);
                code_released.push_back(cycle - behind_fall <= 2);
                code_full.push_back(fall_tokens >= real'(depth));
            end
            if (u_lane.rec_valid && u_lane.rec_ready && u_lane.rec_data[63:60] == 4'd3) begin
                record_increment.push_back(int'(u_lane.rec_data[24:13]));
            end

            if (u_lane.u_packer.take && u_lane.u_packer.head.first) begin
                int owed_now;
                int increment;
                increment = record_increment.size() != 0 ? record_increment.pop_front() : 0;
                if (header_takes.size() != 0) begin
                    owed_now = int'(takes_total - header_takes[0]);
                    if (owed_now > owed_worst) owed_worst = owed_now;
                    owed_at[header_code[0]] = owed_now;
                    backlog_at[header_code[0]] = header_backlog[0];
                    if (owed_at.num() > OWED_KEPT) begin
                        longint oldest;
                        void'(owed_at.first(oldest));
                        owed_at.delete(oldest);
                        backlog_at.delete(oldest);
                    end
                    if (owed_now > 4) begin
                        owed_over++;
                        $display("OWE %s last code at cycle %0d, backlog %0d in the cycle before, %0d rows owed", case_name,
                                 header_code[0], header_backlog[0], owed_now);
                    end
                    if (header_released[0]) begin
                        released_codes++;
                        if (owed_now > released_most) released_most = owed_now;
                        if (owed_now == threshold) begin
                            released_at_threshold++;
                            if (header_full[0]) begin
                                released_bursts++;
                                if (released_first < 0) released_first = header_code[0];
                            end
                        end
                    end
                    if (increment > 33) begin
                        long_headers++;
                        if (increment > long_largest) long_largest = increment;
                        if (long_first < 0) long_first = cycle;
                        long_follow = 2;
                    end else if (long_follow > 0) begin
                        long_follow--;
                        if (owed_now > long_owed) long_owed = owed_now;
                    end
                    void'(header_takes.pop_front());
                    void'(header_code.pop_front());
                    void'(header_backlog.pop_front());
                    void'(header_released.pop_front());
                    void'(header_full.pop_front());
                end
            end
            takes_total = takes_total + longint'(u_lane.u_packer.take);
            backlog_before = int'(u_lane.u_packer.backlog);
        end
    end

    // packer cycles lost at the 512x32, in the cycles that the header latency counts
    // 0 read latency: the packer's tail step waits for a word that is in flight
    // 1 ring write, 3 input word, 4 prefetch read: that access is granted the port while the packer requests a read
    // 2 full read buffer: words are owed but the packer's four-word read buffer leaves no room for a read
    longint lost_total [CAUSES];
    int     lost_cause;
    string  cause_name [CAUSES] = '{"read latency", "ring write", "full read buffer", "input word", "prefetch read"};

    always_comb begin
        lost_cause = -1;
        if (u_lane.packer_request && u_lane.u_arbiter.input_grant) begin
            lost_cause = 3;
        end else if (u_lane.packer_request && u_lane.ring_grant) begin
            lost_cause = 1;
        end else if (u_lane.packer_request && u_lane.prefetch_grant) begin
            lost_cause = 4;
        end else if (!u_lane.packer_request && u_lane.u_ring.fetch_budget != 0 && u_lane.u_ring.used != 0
                     && u_lane.u_ring.word_used + u_lane.u_ring.word_in_flight >= 3'd4) begin
            lost_cause = 2;
        end else if (!u_lane.word_valid && u_lane.u_ring.word_in_flight != 0 && u_lane.u_packer.head_present
                     && u_lane.u_packer.head.kind == 2'd2) begin
            lost_cause = 0;
        end
    end

    function automatic string lost_text(input longint lost [CAUSES]);
        string text = "lost cycles:";
        for (int index = 0; index < CAUSES; index++) begin
            text = $sformatf("%s %s %0d%s", text, cause_name[index], lost[index], index + 1 < CAUSES ? "," : "");
        end
        return text;
    endfunction

    // directed states
    // drops: syntax errors, the largest ring drop and the headers emitted after the last error
    int     syntax_errors;
    int     drop_largest;
    int     drops_after_last;
    int     drop_after_largest;
    longint drop_cycle = -1;
    longint error_cycle = -1;
    int     drop_words;
    bit     drop_after;
    int     emitted_after_error;
    bit     last_since_mark;
    int     beat_run;
    // shares: macroblocks past their last code whose records the record store has not taken
    int     shares;
    int     shares_most;
    int     shares_cycles;
    longint shares_first;
    // pending: a macroblock between its last code and its decision with the front idle
    bit     pending_open;
    int     pending_run;
    int     pending_longest;
    int     pending_stops;
    longint pending_first = -1;

    always @(posedge core_clk) begin
        if (running) begin
            // a drop within 4 cycles of a syntax error belongs to it
            if (u_lane.ring_drop) begin
                drop_cycle = cycle;
                drop_words = int'(u_lane.u_ring.since_mark);
                drop_after = last_since_mark;
            end
            if (u_lane.st_syntax_error) begin
                syntax_errors++;
                error_cycle = cycle;
                emitted_after_error = 0;
                shares = 0;
            end
            if ((u_lane.ring_drop || u_lane.st_syntax_error) && drop_cycle >= 0 && error_cycle >= 0
                && drop_cycle - error_cycle <= 4 && error_cycle - drop_cycle <= 4) begin
                if (drop_words > drop_largest) drop_largest = drop_words;
                if (drop_after) begin
                    drops_after_last++;
                    if (drop_words > drop_after_largest) drop_after_largest = drop_words;
                end
                drop_cycle = -1;
                error_cycle = -1;
            end
            if (u_lane.ring_mark) begin
                last_since_mark = 1'b0;
            end
            if (u_lane.mb_last) begin
                last_since_mark = 1'b1;
            end

            if (lin_valid && lin_ready) begin
                beat_run++;
                if (beat_run > burst_longest) burst_longest = beat_run;
            end else begin
                beat_run = 0;
            end

            if (u_lane.mb_done) begin
                if (u_lane.mb_emitted) emitted_after_error++;
                if (!u_lane.mb_emitted && shares > 0) shares--;
            end
            if (u_lane.mb_last) begin
                shares++;
            end
            if (u_lane.rec_valid && u_lane.rec_ready && u_lane.rec_data[63:60] == 4'd3) begin
                if (shares > 0) shares--;
            end
            if (shares > shares_most) begin
                shares_most = shares;
                shares_first = cycle;
            end
            if (shares >= 2) shares_cycles++;

            if (u_lane.mb_done) pending_open = 1'b0;
            if (u_lane.mb_last) pending_open = 1'b1;
            if (pending_open && u_lane.front_idle) begin
                pending_run++;
                if (pending_run > pending_longest) pending_longest = pending_run;
                if (pending_run == 16) begin
                    pending_stops++;
                    if (pending_first < 0) pending_first = cycle - 15;
                end
            end else begin
                pending_run = 0;
            end
        end
    end

    // header latency
    // A cycle is counted unless the output FIFO cannot take the packer's next row write, which with this FIFO
    // is exactly while it holds 16 rows. The count starts at the last code, and again at each cycle in which the
    // bits that show a slice end are missing, and ends at the first row write that carries bits of the header.
    bit     counted;
    longint counted_total;
    longint start_counted;
    longint start_cycle;
    longint header_start [$];
    longint header_cycle [$];
    logic [CAUSES-1:0][63:0] header_lost [$];
    logic [CAUSES-1:0][63:0] header_taken [$];
    logic [CAUSES-1:0][63:0] taken_lost;
    logic [CAUSES-1:0][63:0] start_lost;
    longint worst_lost [CAUSES];
    string  worst_owed;
    int     disagree;
    int     headers;
    int     worst;
    longint worst_cycle;
    int     misses;
    int     traced;
    string  history [HISTORY];
    int     history_next;
    bit     end_unknown;

    assign counted = !u_lane.fifo_full;

`ifdef END_UNKNOWN
    assign end_unknown = u_lane.mb_end_unknown;
`else
    assign end_unknown = 1'b0;
`endif

    always @(posedge core_clk) begin
        if (running) begin
            history[history_next] = $sformatf(
                "TRACE %0d beat %0d words %0d ring_write %0d packer_read %0d prefetch_read %0d ring_words %0d records %0d record_taken %0d behind %0d hold %0d last %0d done %0d emitted %0d row_write %0d counted %0d window %08x",
                cycle, lin_valid && lin_ready, u_lane.input_request, u_lane.ring_grant, u_lane.packer_grant,
                u_lane.prefetch_grant, u_lane.ring_words, u_lane.records_pending, u_lane.record_words_valid, u_lane.pack_behind,
                u_lane.u_front.u_parser.hold_q, u_lane.mb_last, u_lane.mb_done, u_lane.mb_emitted,
                u_lane.fifo_write, counted, u_lane.u_front.u_parser.window[63:32]);
            history_next = (history_next + 1) % HISTORY;

            counted_total = counted_total + longint'(counted);
            if (counted && lost_cause >= 0) begin
                lost_total[lost_cause]++;
            end
            // a held candidate is decided in a cycle that still shows it held, and that cycle is counted
            if (u_lane.mb_done && u_lane.mb_emitted) begin
                header_start.push_back(start_counted);
                header_cycle.push_back(start_cycle);
                header_lost.push_back(start_lost);
            end
            if (u_lane.mb_last || end_unknown) begin
                start_counted = counted_total;
                start_cycle = cycle;
                for (int index = 0; index < CAUSES; index++) begin
                    start_lost[index] = 64'(lost_total[index]);
                end
            end
            for (int index = 0; index < int'(u_lane.u_packer.latency_written); index++) begin
                int latency;
                longint lost [CAUSES];
                if (header_start.size() != 0) begin
                    latency = int'(counted_total - header_start[0]);
                    for (int cause = 0; cause < CAUSES; cause++) begin
                        lost[cause] = header_taken.size() != 0 ? longint'(header_taken[0][cause])
                                                               : lost_total[cause] - longint'(header_lost[0][cause]);
                    end
                    headers++;
                    if (draining) begin
                        drain_headers++;
                        if (latency > drain_worst) drain_worst = latency;
                    end

                    // the packer's own count of the first header written, which must agree
                    // the packer's count stops at 31
                    if (index == 0 && latency != int'(u_lane.u_packer.latency[0]) + 1
                        && !(u_lane.u_packer.latency[0] == 5'd31 && latency > 31)) begin
                        disagree++;
                        $display("DIFFER %s header of the last code at cycle %0d: %0d counted cycles, the packer %0d",
                                 case_name, header_cycle[0], latency, int'(u_lane.u_packer.latency[0]) + 1);
                    end
                    if (latency > worst) begin
                        worst = latency;
                        worst_cycle = header_cycle[0];
                        worst_lost = lost;
                        worst_owed = owed_at.exists(header_cycle[0])
                            ? $sformatf("%0d rows owed at the last code", owed_at[header_cycle[0]])
                            : "counted from the bits that decided it";
                    end
                    if (latency > 10) begin
                        misses++;
                        $display("MISS %s header of the last code at cycle %0d written at cycle %0d, %0d counted cycles%s, %s",
                                 case_name, header_cycle[0], cycle, latency,
                                 owed_at.exists(header_cycle[0])
                                     ? $sformatf(", %0d rows owed at the last code, backlog %0d in the cycle before",
                                                 owed_at[header_cycle[0]], backlog_at[header_cycle[0]])
                                     : ", counted from the bits that decided it", lost_text(lost));
                        if (traced < trace_limit) begin
                            traced++;
                            for (int step = 0; step < HISTORY; step++) begin
                                $display("%s", history[(history_next + step) % HISTORY]);
                            end
                        end
                    end
                    void'(header_start.pop_front());
                    void'(header_cycle.pop_front());
                    void'(header_lost.pop_front());
                    if (header_taken.size() != 0) void'(header_taken.pop_front());
                end
            end

            // a header's lost cycles end when its first segment enters the bit assembly, since the cycles after
            // that wait only for its own tail
            if (u_lane.u_packer.take && u_lane.u_packer.head.first && header_taken.size() < header_lost.size()) begin
                for (int cause = 0; cause < CAUSES; cause++) begin
                    taken_lost[cause] = 64'(lost_total[cause]) - header_lost[header_taken.size()][cause];
                end
                header_taken.push_back(taken_lost);
            end
        end
    end

    initial begin
        int idle;

        if (!$value$plusargs("case=%s", case_name)) case_name = "case";
        if (!$value$plusargs("beats=%s", beats_file) || !$value$plusargs("count=%d", beat_count)) begin
            $display("LATENCY FAIL no +beats=FILE +count=N");
            $finish;
        end
        if (!$value$plusargs("rate=%f", rate)) rate = 1.0;
        if (!$value$plusargs("depth=%d", depth)) depth = 1;
        burst_at_release = $test$plusargs("burst_at_release");
        if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = 0;
        if (!$value$plusargs("hold_after_words=%d", hold_after_words)) hold_after_words = 0;
        if (!$value$plusargs("trace=%d", trace_limit)) trace_limit = 0;
        if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 1 << 22;
        if (!$value$plusargs("stop_at_ends=%d", stop_at_ends)) stop_at_ends = 0;
        if (!$value$plusargs("take_hold=%d", take_hold)) take_hold = 0;
        if (!$value$plusargs("take_period=%d", take_period)) take_period = 1;
        if (!$value$plusargs("state=%s", state_kind)) state_kind = "";
        if (!$value$plusargs("state_needed=%d", state_needed)) state_needed = 1;
        if (!$value$plusargs("threshold=%d", threshold)) threshold = 4;
        worst_owed = "no header";
        $readmemh(beats_file, beat_word, 0, beat_count - 1);
        if ($value$plusargs("stops=%s", stops_file) && $value$plusargs("stop_count=%d", stop_count) && stop_count != 0) begin
            $readmemh(stops_file, stop_word, 0, stop_count - 1);
        end

        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        rst_n = 1'b1;
        wait (table_ready);
        @(negedge core_clk);

        tokens = real'(depth);
        running = 1'b1;
        $display("CASE %s %0d beats, %0.4f beats per cycle, burst %0d%s", case_name, beat_count, rate, depth,
                 burst_at_release ? ", withheld while the packer is behind" : "");
        idle = 0;
        while (idle < IDLE_CYCLES && cycle < max_cycles) begin
            @(negedge core_clk);
            idle = (beat_next == beat_count && st_idle && !lout_valid) ? idle + 1 : 0;
        end
        running = 1'b0;
        $display("HEADERS %s %0d headers, worst %0d cycles (last code at cycle %0d), %0d over 10, %0d counts differ",
                 case_name, headers, worst, worst_cycle, misses, disagree);
        $display("OWED %s at most %0d rows owed at a last code, %0d last codes with more than 4", case_name,
                 owed_worst, owed_over);
        $display("WORST %s %0d cycles, %s, %s", case_name, worst, worst_owed, lost_text(worst_lost));
        case (state_kind)
            "": ;
            "drop": $display("STATE %s drop %0d needed %0d: %0d syntax errors, largest drop at an error %0d ring words, %0d drops at an error after the macroblock's last code (largest %0d words), %0d headers emitted after the last error",
                             case_name, (syntax_errors != 0 && emitted_after_error != 0) ? drop_largest : 0, state_needed,
                             syntax_errors, drop_largest, drops_after_last, drop_after_largest, emitted_after_error);
            "owed": $display("STATE %s owed %0d needed %0d: %0d last codes with %0d rows owed released by the hold as a full store of %0d beats began to arrive (the first at cycle %0d), of %0d released by the hold (%0d with %0d rows owed, at most %0d), longest burst %0d beats",
                             case_name, released_bursts, state_needed, released_bursts, threshold, depth, released_first,
                             released_codes, released_at_threshold, threshold, released_most,
                             burst_longest);
            "shares": $display("STATE %s shares %0d needed %0d: at most %0d macroblocks past their last code with their records untaken (first at cycle %0d), %0d cycles with two or more",
                               case_name, shares_most, state_needed, shares_most, shares_first, shares_cycles);
            "long": $display("STATE %s long %0d needed %0d: %0d emitted headers with an increment above 33 (largest %0d, the first taken at cycle %0d)%s, at most %0d rows owed at the two last codes after them",
                             case_name, hold_done ? long_headers : 0, state_needed, long_headers, long_largest, long_first,
                             hold_done ? " under the held output" : " without the held output", long_owed);
            "pending": $display("STATE %s pending %0d needed %0d: %0d stops of 16 cycles or more with a macroblock between its last code and its decision and the front idle (the first from cycle %0d), longest %0d cycles",
                                case_name, pending_stops, state_needed, pending_stops, pending_first, pending_longest);
            default: $display("LATENCY FAIL no state %s", state_kind);
        endcase
        $display("END %s %0d cycles %0d of %0d beats", case_name, cycle, beat_next, beat_count);
        $finish;
    end

endmodule
