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

    // the record store and the parser, observed
    `define FRONT u_lane.u_front
    `define RECORDS u_lane.u_records

    longint cycle;
    int     slice_index;
    int     first_slice;
    int     slice_step;
    int     hold_count;
    int     held_after;
    int     hold_cycles;
    int     holds_done;
    int     slice_macroblocks;
    int     syntax_errors;
    bit     holding;
    bit     measuring;
    bit     drained;
    int     hold_left;
    longint release_cycle;
    int     release_slice;
    int     release_macroblock;
    int     stored_most;
    int     macroblock_records;
    int     other_records;
    int     port_writes;
    int     port_reads;

    assign out_ready = !holding;

    always @(posedge core_clk) begin
        if (running) begin
            cycle++;
            if (st_syntax_error) syntax_errors++;

            // slices counted from the first, the macroblocks of each by their last codes
            if (`FRONT.u_parser.slice_begin) begin
                if (measuring) begin
                    finish_slice();
                end
                slice_macroblocks = 0;
                slice_index++;
            end
            if (`FRONT.mb_last) begin
                slice_macroblocks++;
                if (!holding && holds_done < hold_count && slice_index - 1 == first_slice + holds_done * slice_step
                    && slice_macroblocks == held_after) begin
                    holding = 1'b1;
                    hold_left = hold_cycles;
                    stored_most = 0;
                    $display("BACKLOG HOLD slice %0d after %0d macroblocks for %0d cycles", slice_index - 1,
                             held_after, hold_cycles);
                end
            end

            // records that pass through the 256x32, by kind, and its port cycles
            if (`RECORDS.accept && !`RECORDS.bypass) begin
                if (`RECORDS.rec_data[63:60] == 4'd3) macroblock_records++;
                else other_records++;
            end
            if (`RECORDS.sram_enable && `RECORDS.sram_write) port_writes++;
            if (`RECORDS.sram_enable && !`RECORDS.sram_write) port_reads++;
            if (int'(`RECORDS.stored) > stored_most) stored_most = int'(`RECORDS.stored);

            // the output held, then released with the backlog that it left in the slice being parsed
            if (holding) begin
                hold_left--;
                if (hold_left == 0) begin
                    holding = 1'b0;
                    holds_done++;
                    measuring = 1'b1;
                    drained = 1'b0;
                    release_cycle = cycle;
                    release_slice = slice_index - 1;
                    release_macroblock = slice_macroblocks;
                    $display("BACKLOG RELEASE slice %0d macroblock %0d stored %0d most %0d", release_slice,
                             release_macroblock, `RECORDS.stored, stored_most);
                end
            end else if (measuring && !drained && `RECORDS.stored == '0) begin
                drained = 1'b1;
                $display("BACKLOG DRAINED cycles %0d macroblocks %0d", cycle - release_cycle,
                         slice_macroblocks - release_macroblock);
            end
        end
    end

    // the slice of a release ends at the next slice's start
    task automatic finish_slice();
        $display("BACKLOG SLICE_END slice %0d macroblocks %0d cycles %0d stored %0d", release_slice, slice_macroblocks,
                 cycle - release_cycle, `RECORDS.stored);
        measuring = 1'b0;
    endtask

    // one case from reset, the input full, the output held in some slices
    initial begin
        string path;
        int    idle;

        running = 1'b0;
        holding = 1'b0;
        measuring = 1'b0;
        if (!$value$plusargs("beats=%s", path) || !$value$plusargs("slice=%d", first_slice)
            || !$value$plusargs("step=%d", slice_step) || !$value$plusargs("holds=%d", hold_count)
            || !$value$plusargs("after=%d", held_after) || !$value$plusargs("hold=%d", hold_cycles)) begin
            $display("BACKLOG FAIL give +beats=FILE +slice=N +step=S +holds=K +after=M +hold=CYCLES");
            $finish;
        end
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
        syntax_errors = 0;
        holds_done = 0;
        macroblock_records = 0;
        other_records = 0;
        port_writes = 0;
        port_reads = 0;
        running = 1'b1;
        $display("BACKLOG CASE %s %0d beats", path, beat_count);
        idle = 0;
        while (idle < IDLE_CYCLES && cycle < CASE_CYCLES) begin
            @(negedge core_clk);
            idle = (beat_next == beat_count && st_idle && !lout_valid) ? idle + 1 : 0;
        end
        running = 1'b0;
        if (measuring) begin
            finish_slice();
        end
        $display("BACKLOG RECORDS macroblock %0d other %0d writes %0d reads %0d", macroblock_records, other_records,
                 port_writes, port_reads);
        $display("BACKLOG END %0d cycles %0d of %0d beats %0d syntax errors %0d holds", cycle, beat_next, beat_count,
                 syntax_errors, holds_done);
        $finish;
    end

endmodule
