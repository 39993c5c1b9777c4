`timescale 1ns / 1ps

module program_map_tb;

    localparam int MAX_BEATS = 1 << 19;
    localparam int MAX_WRITES = 128;
    localparam int MAX_EXPECTED = 1 << 19;
    localparam int LANES = 3;
    localparam int SEGMENTS = 4;
    localparam int QUIET_US = 200;

    // a variable bound keeps the simulator from unrolling the program loops
    int program_total = 64;

    logic       core_clk;
    logic       if_clk;
    logic       rst_n;
    logic [7:0] in_data;
    logic       in_valid;
    logic       in_start;
    logic       in_end;
    logic       in_ready;
    logic [7:0] out_data;
    logic       out_valid;
    logic       out_start;
    logic       out_end;
    logic       spi_sck;
    logic       spi_cs_n;
    logic       spi_mosi;
    logic       spi_miso;
    logic       irq;
    logic [3:0] scan_out;

    bronzite_chip dut (
        .in_data   (in_data),
        .in_valid  (in_valid),
        .in_start  (in_start),
        .in_end    (in_end),
        .in_ready  (in_ready),
        .out_data  (out_data),
        .out_valid (out_valid),
        .out_start (out_start),
        .out_end   (out_end),
        .out_ready (1'b1),
        .core_clk  (core_clk),
        .if_clk    (if_clk),
        .rst_n     (rst_n),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (4'h0),
        .scan_out  (scan_out)
    );

    bronzite_tb_spi u_spi (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    // clocks, unrelated in phase
    real period_ns;

    initial begin
        period_ns = 7.142;
        void'($value$plusargs("period_ns=%f", period_ns));
        core_clk = 1'b0;
        #1.3ns;
        forever begin
            #(period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        if_clk = 1'b0;
        #7.7ns;
        forever begin
            #10ns;
            if_clk = ~if_clk;
        end
    end

    // the run in hand
    string       run_name;
    logic [11:0] beat_word [MAX_BEATS];
    int          beat_count;
    logic [31:0] config_word [MAX_WRITES];
    int          config_count;
    logic [15:0] expected_word [MAX_EXPECTED];
    int          expected_count;
    int          mark [SEGMENTS + 1];

    int          expected_first [64];
    int          expected_length [64];
    int          seen [64];

    // source: every beat offered 5 ns after the rising edge until it is taken
    int          beat_next;
    realtime     mark_ns [SEGMENTS + 1];
    longint      ready_low [SEGMENTS];
    longint      stream_bytes [SEGMENTS];
    longint      lane_bytes [LANES];

    // the window runs from the beat at the first mark to the beat at the last, in equal segments
    task automatic send_beats();
        int quiet;
        int segment;

        quiet = 0;
        segment = -1;
        beat_next = 0;
        while (beat_next < beat_count) begin
            in_valid = 1'b1;
            in_start = beat_word[beat_next][9];
            in_end = beat_word[beat_next][8];
            in_data = beat_word[beat_next][7:0];
            @(posedge if_clk);
            if (in_ready === 1'b1) begin
                if (segment >= 0 && segment < SEGMENTS && !beat_word[beat_next][9]) begin
                    stream_bytes[segment]++;
                    lane_bytes[beat_word[beat_next][11:10]]++;
                end
                if (segment + 1 <= SEGMENTS && beat_next == mark[segment + 1]) begin
                    mark_ns[segment + 1] = $realtime;
                    segment++;
                end
                beat_next++;
                quiet = 0;
            end else begin
                if (segment >= 0 && segment < SEGMENTS)
                    ready_low[segment]++;
                quiet++;
                if (quiet == QUIET_US * 50) begin
                    $display("PROGRAM_MAP FAIL %s: no beat taken for %0d us at beat %0d of %0d", run_name, QUIET_US,
                             beat_next, beat_count);
                    $finish;
                end
            end
            #5ns;
        end
        in_valid = 1'b0;
        in_start = 1'b0;
        in_end = 1'b0;
        in_data = 8'h00;
    endtask

    // sink: out_ready always high, every stream byte against its program's expected bytes
    int     out_program;
    longint compared;
    longint mismatches;
    longint bytes_out;

    always @(posedge if_clk) begin
        if (rst_n && out_valid === 1'b1) begin
            bytes_out++;
            if (out_start) begin
                out_program = int'(out_data[5:0]);
                if (out_data[7:6] != 2'b00)
                    mismatches++;
            end else if (seen[out_program] >= expected_length[out_program]) begin
                mismatches++;
            end else begin
                if (expected_word[expected_first[out_program] + seen[out_program]][7:0] != out_data)
                    mismatches++;
                seen[out_program]++;
                compared++;
            end
        end
    end

    function automatic longint missing_bytes();
        longint total;

        total = 0;
        for (int p = 0; p < program_total; p++)
            total += expected_length[p] - seen[p];
        return total;
    endfunction

    task automatic load_run(input string beats_path, input string config_path, input string expected_path);
        int program_number;

        $readmemh(beats_path, beat_word, 0, beat_count - 1);
        if (config_count > 0)
            $readmemh(config_path, config_word, 0, config_count - 1);
        $readmemh(expected_path, expected_word, 0, expected_count - 1);
        for (int p = 0; p < program_total; p++) begin
            expected_first[p] = 0;
            expected_length[p] = 0;
            seen[p] = 0;
        end
        for (int index = expected_count - 1; index >= 0; index--) begin
            program_number = int'(expected_word[index][13:8]);
            expected_first[program_number] = index;
            expected_length[program_number]++;
        end
    endtask

    task automatic run_one();
        longint last_out;
        int     quiet;

        rst_n = 1'b0;
        #200ns;
        rst_n = 1'b1;
        #200ns;
        for (int index = 0; index < config_count; index++)
            u_spi.write(config_word[index][30:16], config_word[index][15:0]);

        compared = 0;
        mismatches = 0;
        bytes_out = 0;
        for (int index = 0; index < SEGMENTS; index++) begin
            ready_low[index] = 0;
            stream_bytes[index] = 0;
        end
        for (int lane = 0; lane < LANES; lane++)
            lane_bytes[lane] = 0;
        $display("PROGRAM_MAP RUN %s %0d beats", run_name, beat_count);
        send_beats();

        // drain: every expected byte out, or nothing out for a while
        quiet = 0;
        last_out = bytes_out;
        while (missing_bytes() > 0 && quiet < QUIET_US) begin
            #1us;
            quiet = (bytes_out == last_out) ? quiet + 1 : 0;
            last_out = bytes_out;
        end
        for (int index = 0; index < SEGMENTS; index++)
            $display("PROGRAM_MAP SEGMENT %0d %0.3f %0.3f %0d %0d %0d", index, mark_ns[index], mark_ns[index + 1],
                     mark[index + 1] - mark[index], stream_bytes[index], ready_low[index]);
        $display("PROGRAM_MAP LANES %0d %0d %0d", lane_bytes[0], lane_bytes[1], lane_bytes[2]);
        $display("PROGRAM_MAP END %s %0d %0d %0d %0d", run_name, beat_next, compared, mismatches, missing_bytes());
    endtask

    initial begin
        string list;
        string beats_path;
        string config_path;
        string expected_path;
        int    file;

        rst_n = 1'b1;
        in_valid = 1'b0;
        in_start = 1'b0;
        in_end = 1'b0;
        in_data = 8'h00;
        out_program = 0;
        for (int p = 0; p < 64; p++) begin
            expected_length[p] = 0;
            seen[p] = 0;
        end
        if (!$value$plusargs("runs=%s", list)) begin
            $display("PROGRAM_MAP FAIL no +runs=FILE");
            $finish;
        end
        file = $fopen(list, "r");
        if (file == 0) begin
            $display("PROGRAM_MAP FAIL cannot read %s", list);
            $finish;
        end
        #1ns;
        while ($fscanf(file, "%s %s %d %s %d %s %d %d %d %d %d %d\n", run_name, beats_path, beat_count,
                       config_path, config_count, expected_path, expected_count, mark[0], mark[1], mark[2], mark[3],
                       mark[4]) == 12) begin
            if (beat_count > MAX_BEATS || config_count > MAX_WRITES || expected_count > MAX_EXPECTED) begin
                $display("PROGRAM_MAP FAIL %s is larger than the bench holds", run_name);
                $finish;
            end
            load_run(beats_path, config_path, expected_path);
            run_one();
        end
        $fclose(file);
        $display("PROGRAM_MAP DONE");
        $finish;
    end

endmodule
