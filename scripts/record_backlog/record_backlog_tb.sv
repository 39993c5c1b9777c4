`timescale 1ns / 1ps

module record_backlog_tb;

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
    logic        out_ready;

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
        .lout_ready        (out_ready),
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
    bit          running;

    assign lin_valid = running && beat_next < beat_count;
    assign lin_start = beat_word[beat_next][9];
    assign lin_end = beat_word[beat_next][8];
    assign lin_data = beat_word[beat_next][7:0];

    always @(posedge core_clk) begin
        if (lin_valid && lin_ready) begin
            beat_next <= beat_next + 1;
        end
    end

    // the parser, the packer and the pins of the 256x32, observed
    `define FRONT u_lane.u_front
    `define PACKER u_lane.u_packer
    `define MACRO u_lane.u_records.u_sram

    localparam logic [3:0] KIND_MB = 4'd3;

    bit     take_held;
    int     first_slice;
    int     slice_count;
    int     span_after;
    int     span_every;
    int     span_count;
    int     span_cycles;

    longint cycle;
    int     slice_index;
    int     slice_macroblocks;
    int     slice_spans;
    int     syntax_errors;
    int     spans_done;
    bit     spanning;
    int     span_left;
    int     span_slice;
    bit     measuring;
    longint release_cycle;
    int     release_slice;
    int     release_macroblock;
    int     stored_most;
    int     span_held;

    // words of the 256x32 tagged with their record at the write, so that every read is charged to its record
    bit     word_macroblock [256];
    bit     word_last [256];
    bit     second_due;
    bit     second_macroblock;
    int     stored_records;
    int     stored_words;
    int     macroblock_records;
    int     other_records;
    int     macroblock_writes;
    int     macroblock_reads;
    int     other_writes;
    int     other_reads;

    assign out_ready = !(spanning && !take_held);

    always @(posedge core_clk) begin
        if (running) begin
            cycle++;
            if (st_syntax_error) syntax_errors++;

            // port cycles of the 256x32 by record kind
            // A word with bit 31 set is a one-word macroblock record. Any other first word carries its record's kind
            // in bits 31 to 28 and is followed by the record's second word.
            if (`MACRO.enable && `MACRO.write) begin
                if (second_due) begin
                    word_macroblock[`MACRO.addr] = second_macroblock;
                    word_last[`MACRO.addr] = 1'b1;
                    second_due = 1'b0;
                end else begin
                    word_macroblock[`MACRO.addr] = `MACRO.wdata[31] || `MACRO.wdata[31:28] == KIND_MB;
                    word_last[`MACRO.addr] = `MACRO.wdata[31];
                    second_due = !`MACRO.wdata[31];
                    second_macroblock = word_macroblock[`MACRO.addr];
                    stored_records++;
                    if (word_macroblock[`MACRO.addr]) macroblock_records++;
                    else other_records++;
                end
                stored_words++;
                if (word_macroblock[`MACRO.addr]) macroblock_writes++;
                else other_writes++;
            end
            if (`MACRO.enable && !`MACRO.write) begin
                if (word_macroblock[`MACRO.addr]) macroblock_reads++;
                else other_reads++;
                if (word_last[`MACRO.addr]) stored_records--;
                stored_words--;
            end
            if (stored_records > stored_most) stored_most = stored_records;

            // slices counted from the first, the macroblocks of each by their last codes
            if (`FRONT.u_parser.slice_begin) begin
                if (measuring) begin
                    close_release("LEFT");
                end
                if (slice_spans != 0) begin
                    $display("BACKLOG SLICE_END slice %0d macroblocks %0d stored %0d", slice_index - 1,
                             slice_macroblocks, stored_records);
                end
                slice_macroblocks = 0;
                slice_spans = 0;
                slice_index++;
            end
            if (`FRONT.mb_last) begin
                slice_macroblocks++;
                if (!spanning && slice_index - 1 >= first_slice && slice_index - 1 < first_slice + slice_count
                    && slice_spans < span_count && slice_macroblocks >= span_after + slice_spans * span_every) begin
                    start_span();
                end
            end

            // a span of record takes or the output held back, then released with the backlog that it left
            if (spanning) begin
                if (u_lane.pack_behind) span_held++;
                span_left--;
                if (span_left == 0) begin
                    if (take_held) begin
                        release `PACKER.head_valid;
                        release `PACKER.fifo_full;
                    end
                    spanning = 1'b0;
                    spans_done++;
                    measuring = 1'b1;
                    release_cycle = cycle;
                    release_slice = slice_index - 1;
                    release_macroblock = slice_macroblocks;
                    $display("BACKLOG RELEASE slice %0d macroblock %0d stored %0d words %0d most %0d held %0d",
                             release_slice, release_macroblock, stored_records, stored_words, stored_most, span_held);
                end
            end else if (measuring && stored_records == 0 && stored_words == 0) begin
                close_release("DRAINED");
            end
        end
    end

    // The packer is shown a full output FIFO and an empty record head, so it stops taking records with its own
    // pipeline empty. The record store, the ring and the parser's hold see the packer's stop under output
    // backpressure, and the header latency count pauses as it does there, but records collect behind the head
    // buffer instead of in the packer until pack_behind holds the parser.
    task automatic start_span();
        if (measuring) begin
            close_release("LEFT");
        end
        spanning = 1'b1;
        span_left = span_cycles;
        span_slice = slice_index - 1;
        stored_most = stored_records;
        span_held = 0;
        slice_spans++;
        if (take_held) begin
            force `PACKER.head_valid = 1'b0;
            force `PACKER.fifo_full = 1'b1;
        end
        $display("BACKLOG SPAN slice %0d macroblock %0d cycles %0d", span_slice, slice_macroblocks, span_cycles);
    endtask

    task automatic close_release(string verdict);
        $display("BACKLOG %s cycles %0d macroblocks %0d stored %0d", verdict, cycle - release_cycle,
                 release_slice == slice_index - 1 ? slice_macroblocks - release_macroblock : -1, stored_records);
        measuring = 1'b0;
    endtask

    // one case from reset, the input full, record takes or the output held in some slices
    initial begin
        string path;
        string hold;
        int    idle;

        running = 1'b0;
        spanning = 1'b0;
        measuring = 1'b0;
        if (!$value$plusargs("beats=%s", path) || !$value$plusargs("hold=%s", hold)
            || !$value$plusargs("slice=%d", first_slice) || !$value$plusargs("slices=%d", slice_count)
            || !$value$plusargs("after=%d", span_after) || !$value$plusargs("every=%d", span_every)
            || !$value$plusargs("spans=%d", span_count) || !$value$plusargs("span=%d", span_cycles)
            || !(hold == "take" || hold == "output") || span_cycles < 1) begin
            $display("BACKLOG FAIL give +beats=FILE +hold=take|output +slice=N +slices=K +after=M +every=E +spans=S",
                     " +span=CYCLES");
            $finish;
        end
        take_held = hold == "take";
        foreach (beat_word[index]) beat_word[index] = 'x;
        beat_count = 0;
        $readmemh(path, beat_word);
        while (beat_count < MAX_BEATS && !$isunknown(beat_word[beat_count])) beat_count++;
        if (beat_count == 0 || beat_count == MAX_BEATS) begin
            $display("BACKLOG FAIL %s holds no beats or too many", path);
            $finish;
        end

        rst_n = 1'b0;
        beat_next = 0;
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        rst_n = 1'b1;
        wait (table_ready);
        @(negedge core_clk);

        cycle = 0;
        slice_index = 0;
        slice_spans = 0;
        syntax_errors = 0;
        spans_done = 0;
        second_due = 1'b0;
        stored_records = 0;
        stored_words = 0;
        macroblock_records = 0;
        other_records = 0;
        macroblock_writes = 0;
        macroblock_reads = 0;
        other_writes = 0;
        other_reads = 0;
        running = 1'b1;
        $display("BACKLOG CASE %s %0d beats %s held", path, beat_count, hold);
        idle = 0;
        while (idle < IDLE_CYCLES && cycle < CASE_CYCLES) begin
            @(negedge core_clk);
            idle = (beat_next == beat_count && st_idle && !lout_valid && !spanning) ? idle + 1 : 0;
        end
        running = 1'b0;
        if (measuring) begin
            close_release("LEFT");
        end
        if (slice_spans != 0) begin
            $display("BACKLOG SLICE_END slice %0d macroblocks %0d stored %0d", slice_index - 1, slice_macroblocks,
                     stored_records);
        end
        $display("BACKLOG RECORDS macroblock %0d other %0d stored %0d words %0d", macroblock_records, other_records,
                 stored_records, stored_words);
        $display("BACKLOG PORT macroblock %0d writes %0d reads other %0d writes %0d reads", macroblock_writes,
                 macroblock_reads, other_writes, other_reads);
        $display("BACKLOG END %0d cycles %0d of %0d beats %0d syntax errors %0d spans", cycle, beat_next, beat_count,
                 syntax_errors, spans_done);
        $finish;
    end

endmodule
