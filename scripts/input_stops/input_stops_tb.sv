`timescale 1ns / 1ps

module input_stops_tb;

    localparam int MAX_BEATS = 1 << 17;
    localparam int MAX_STOPS = 1 << 14;
    localparam int CASE_CYCLES = 1 << 22;
    localparam int IDLE_CYCLES = 256;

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

    // input beats, offered in every cycle, with the input stopped after each listed beat
    logic [11:0] beat_word [MAX_BEATS];
    int          beat_count;
    int          beat_next;
    logic [31:0] stop_word [MAX_STOPS];
    int          stop_next;
    int          stop_left;
    bit          running;
    longint      cycle;

    assign lin_valid = running && stop_left == 0 && beat_next < beat_count;
    assign lin_start = beat_word[beat_next][9];
    assign lin_end = beat_word[beat_next][8];
    assign lin_data = beat_word[beat_next][7:0];

    always @(posedge core_clk) begin
        if (running) begin
            cycle <= cycle + 1;
            if (stop_left != 0) begin
                stop_left <= stop_left - 1;
            end else if (lin_valid && lin_ready) begin
                if (stop_word[stop_next][31:12] == 20'(beat_next)) begin
                    stop_left <= int'(stop_word[stop_next][11:0]);
                    stop_next <= stop_next + 1;
                end
                beat_next <= beat_next + 1;
            end
        end
    end

    // output bytes, each with its packet flags
    string case_name;

    always @(posedge core_clk) begin
        if (running && lout_valid) begin
            $display("OUT %s %0d%0d %02x", case_name, lout_start, lout_end, lout_data);
        end
    end

    // header latency of the patched lane as the packer's assertion counts it, from the last code or from the last
    // cycle in which the bits after it were missing, and whether fewer than 24 bits followed the last code
`ifdef HEADER_LATENCY
    `define FRONT u_lane.u_front
    longint latency_start [$];
    int     latency_kind [$];
    bit     latency_stopped [$];
    longint start_cycle;
    int     kind;
    bit     stopped;

    always @(posedge core_clk) begin
        if (running) begin
            if (`FRONT.mb_last) begin
                start_cycle = cycle;
                stopped = `FRONT.u_parser.valid_bits < 7'd24 + 7'(`FRONT.u_parser.consume);
                kind = 0;
            end
            if (`FRONT.mb_end_unknown) begin
                start_cycle = cycle;
                kind = `FRONT.decider_holding ? 2 : 1;
            end
            if (`FRONT.mb_done && `FRONT.mb_emitted) begin
                latency_start.push_back(start_cycle);
                latency_kind.push_back(kind);
                latency_stopped.push_back(stopped);
            end
            for (int index = 0; index < int'(u_lane.u_packer.latency_written); index++) begin
                if (latency_start.size() != 0) begin
                    $display("LATENCY %s %0d kind %0d stopped %0d", case_name, cycle - latency_start[0],
                             latency_kind[0], latency_stopped[0]);
                    void'(latency_start.pop_front());
                    void'(latency_kind.pop_front());
                    void'(latency_stopped.pop_front());
                end
            end
        end
    end
`endif

    // A stop whose last IDLE_MARGIN cycles find the lane's input buffer and prefetch FIFO empty and no output beat
    // leaving the lane must see st_idle in those cycles, since the lane has then taken all its input and has nothing
    // left to send. A stop that fails is listed with the states that the lane waits in.
`ifdef IDLE_AT_STOPS
    localparam int IDLE_MARGIN = 256;
    localparam string PARSER_STATES [33] = '{"SYNC", "START_CODE", "SWITCH", "RESUME_WRITE", "RESUME_READ",
        "PICTURE_WAIT", "PICTURE_REQUEST", "PICTURE_START", "COPY", "CLOSE_BITS", "CLOSE_END", "SLICE_QUANTISER",
        "SLICE_EXTRA", "SLICE_FLUSH", "MB_INCREMENT", "MB_TYPE", "MB_FIELDS", "MV_SELECT", "MV_CODE", "MV_RESIDUAL",
        "MV_DMV", "MARKER", "PATTERN", "BLOCK_DC", "BLOCK_FIRST", "BLOCK_COEFFICIENT", "ABORT", "SLICE_END",
        "START_RECORD", "CLOSE_FLUSH", "SLICE_BITS", "ABORT_DROP", "RESUME_DONE"};
    localparam string DECIDER_STATES [5] = '{"IDLE", "DECIDE", "SYNTH", "ISSUE", "HOLD"};
    `define IDLE_FRONT u_lane.u_front
    int stop_cycle;
    int quiet_cycle;
    int idle_cycle;
    int stop_beat;
    int idle_judged;
    int idle_failed;
    int idle_slowest;

    function automatic string parser_state();
        string names;

        names = "";
        for (int index = 0; index < 33; index++)
            if (`IDLE_FRONT.u_parser.state_q[index])
                names = {names, names == "" ? "" : "+", PARSER_STATES[index]};
        return names == "" ? "none" : names;
    endfunction

    always @(posedge core_clk) begin
        if (!running) begin
            stop_cycle = 0;
        end else if (stop_left != 0) begin
            if (stop_cycle == 0) begin
                stop_beat = beat_next - 1;
                quiet_cycle = -1;
            end
            stop_cycle++;
            if (!u_lane.input_empty || !u_lane.prefetch_empty || lout_valid) begin
                quiet_cycle = -1;
            end else if (quiet_cycle < 0) begin
                quiet_cycle = stop_cycle;
                idle_cycle = -1;
            end
            if (quiet_cycle >= 0 && idle_cycle < 0 && st_idle)
                idle_cycle = stop_cycle;
            if (stop_left == 1) begin
                if (quiet_cycle >= 0 && stop_cycle - quiet_cycle >= IDLE_MARGIN) begin
                    idle_judged++;
                    if (idle_cycle < 0) begin
                        idle_failed++;
                        $write("STOP %s beat %0d cycles %0d quiet %0d parser %s decider %s ", case_name, stop_beat,
                               stop_cycle, quiet_cycle, parser_state(), DECIDER_STATES[`IDLE_FRONT.u_decider.state_q]);
                        $write("front_idle %0d parser_waiting %0d decider_busy %0d decider_holding %0d ",
                               u_lane.front_idle, `IDLE_FRONT.parser_waiting, `IDLE_FRONT.decider_busy,
                               `IDLE_FRONT.decider_holding);
                        $write("pf_valid %0d out_drained %0d rs_req %0d pic_req %0d ", `IDLE_FRONT.pf_valid,
                               `IDLE_FRONT.out_drained, `IDLE_FRONT.rs_req, `IDLE_FRONT.pic_req);
                        $display("pack_idle %0d lout_packet_ready %0d", u_lane.pack_idle, lout_packet_ready);
                    end else if (idle_cycle - quiet_cycle > idle_slowest) begin
                        idle_slowest = idle_cycle - quiet_cycle;
                    end
                end
                stop_cycle = 0;
            end
        end
    end
`endif

    // each case from reset
    initial begin
        string list;
        string beats;
        string stops;
        int    file;
        int    idle;
        int    stop_count;

        if (!$value$plusargs("cases=%s", list)) begin
            $display("INPUT STOPS FAIL no +cases=FILE");
            $finish;
        end
        file = $fopen(list, "r");
        if (file == 0) begin
            $display("INPUT STOPS FAIL cannot read %s", list);
            $finish;
        end
        while ($fscanf(file, "%s %s %d %s %d\n", case_name, beats, beat_count, stops, stop_count) == 5) begin
            foreach (stop_word[index]) stop_word[index] = '1;
            $readmemh(beats, beat_word, 0, beat_count - 1);
            if (stop_count != 0) begin
                $readmemh(stops, stop_word, 0, stop_count - 1);
            end

            rst_n = 1'b0;
            running = 1'b0;
            beat_next = 0;
            stop_next = 0;
            stop_left = 0;
            cycle = 0;
            repeat (4) @(posedge core_clk);
            @(negedge core_clk);
            rst_n = 1'b1;
            wait (table_ready);
            @(negedge core_clk);

`ifdef IDLE_AT_STOPS
            idle_judged = 0;
            idle_failed = 0;
            idle_slowest = 0;
`endif
            running = 1'b1;
            $display("CASE %s %0d beats", case_name, beat_count);
            idle = 0;
            while (idle < IDLE_CYCLES && cycle < CASE_CYCLES) begin
                @(negedge core_clk);
                idle = (beat_next == beat_count && st_idle && !lout_valid) ? idle + 1 : 0;
            end
            running = 1'b0;
            $display("END %s %0d cycles %0d of %0d beats %0d stops", case_name, cycle, beat_next, beat_count,
                     stop_next);
`ifdef IDLE_AT_STOPS
            $display("IDLE %s judged %0d failed %0d slowest %0d", case_name, idle_judged, idle_failed, idle_slowest);
`endif
        end
        $fclose(file);
        $display("DONE");
        $finish;
    end

endmodule
