`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real CORE_PERIOD = 8.474;
    localparam real IF_PERIOD = 20.0;
    localparam int  MAX_BEATS = 1 << 16;
    localparam int  LANES = 3;

    logic [7:0] in_data;
    logic       in_valid;
    logic       in_start;
    logic       in_end;
    wire        in_ready;
    wire  [7:0] out_data;
    wire        out_valid;
    wire        out_start;
    wire        out_end;
    logic       out_ready;
    logic       core_clk;
    logic       if_clk;
    logic       rst_n;
    logic       spi_sck;
    logic       spi_cs_n;
    logic       spi_mosi;
    wire        spi_miso;
    wire        irq;
    logic       scan_en;
    logic       test_mode;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    bronzite_chip dut (.*);

    // lane outputs, one bit a lane
`ifdef RESET_XCHECK_NETLIST
    // the final netlist keeps each lane instance under its flat name and has no lane vectors
    wire [LANES-1:0] lin_ready = {dut.\g_lane[2].u_lane .lin_ready, dut.\g_lane[1].u_lane .lin_ready, dut.\g_lane[0].u_lane .lin_ready};
    wire [LANES-1:0] lout_valid = {dut.\g_lane[2].u_lane .lout_valid, dut.\g_lane[1].u_lane .lout_valid, dut.\g_lane[0].u_lane .lout_valid};
    wire [LANES-1:0] lout_packet_ready = {dut.\g_lane[2].u_lane .lout_packet_ready, dut.\g_lane[1].u_lane .lout_packet_ready,
                                    dut.\g_lane[0].u_lane .lout_packet_ready};
    wire [LANES-1:0] rs_req = {dut.\g_lane[2].u_lane .rs_req, dut.\g_lane[1].u_lane .rs_req, dut.\g_lane[0].u_lane .rs_req};
    wire [LANES-1:0] rc_req = {dut.\g_lane[2].u_lane .rc_req, dut.\g_lane[1].u_lane .rc_req, dut.\g_lane[0].u_lane .rc_req};
    wire [LANES-1:0] st_idle = {dut.\g_lane[2].u_lane .st_idle, dut.\g_lane[1].u_lane .st_idle, dut.\g_lane[0].u_lane .st_idle};
    wire [LANES-1:0] st_syntax_error = {dut.\g_lane[2].u_lane .st_syntax_error, dut.\g_lane[1].u_lane .st_syntax_error,
                                  dut.\g_lane[0].u_lane .st_syntax_error};
    wire [LANES-1:0] st_converted = {dut.\g_lane[2].u_lane .st_converted, dut.\g_lane[1].u_lane .st_converted,
                               dut.\g_lane[0].u_lane .st_converted};
    wire [LANES-1:0] st_emergency = {dut.\g_lane[2].u_lane .st_emergency, dut.\g_lane[1].u_lane .st_emergency,
                               dut.\g_lane[0].u_lane .st_emergency};
`else
    wire [LANES-1:0] lin_ready = dut.lin_ready;
    wire [LANES-1:0] lout_valid = dut.lout_valid;
    wire [LANES-1:0] lout_packet_ready = dut.lout_packet_ready;
    wire [LANES-1:0] rs_req = dut.rs_req;
    wire [LANES-1:0] rc_req = dut.rc_req;
    wire [LANES-1:0] st_idle = dut.st_idle;
    wire [LANES-1:0] st_syntax_error = dut.st_syntax_error;
    wire [LANES-1:0] st_converted = dut.st_converted;
    wire [LANES-1:0] st_emergency = dut.st_emergency;
`endif

    // functional mode, SPI idle
    initial begin
        core_clk = 1'b0;
        if_clk = 1'b0;
        spi_sck = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        out_ready = 1'b1;
        in_valid = 1'b0;
        in_start = 1'b0;
        in_end = 1'b0;
        in_data = '0;
    end

    // the two clocks start out of phase, so that no edges meet
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(3.1);
        forever #(IF_PERIOD / 2) if_clk = ~if_clk;
    end

    int  core_cycles = 4000;
    int  reset_cycles = 8;
    bit  released;
    int  core_samples;
    int  if_samples;
    int  unknowns;
    int  beats_out;
    bit  traffic;
    bit  miso_released;
    int  miso_floating;
    int  miso_driven;
    int  miso_wrong;

    task automatic report_unknown(input string name, input string value);
        unknowns++;
        if (unknowns <= 20) begin
            $display("X at %0t: %s = %s", $realtime, name, value);
        end
    endtask

    // with the tri-state pad, spi_miso floats while spi_cs_n is high and shows the shift logic's reset value
    // once it falls
    task automatic check_miso();
        logic expected;
        expected = spi_cs_n ? 1'bz : 1'b0;
        if (spi_cs_n) miso_floating++;
        else miso_driven++;
        if (spi_miso !== expected) begin
            miso_wrong++;
            if (miso_wrong <= 20) begin
                $display("spi_miso at %0t: %b with spi_cs_n at %b, %b expected", $realtime, spi_miso, spi_cs_n, expected);
            end
        end
    endtask

    // chip and lane outputs of the core_clk domain
    always @(posedge core_clk) begin
        if (released) begin
            core_samples++;
            if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq));
            if (miso_released) check_miso();
            else if (spi_cs_n && $isunknown(spi_miso)) report_unknown("spi_miso", $sformatf("%b", spi_miso));
            if (!test_mode && $isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
            if ($isunknown(lin_ready)) report_unknown("lin_ready", $sformatf("%b", lin_ready));
            if ($isunknown(lout_valid)) report_unknown("lout_valid", $sformatf("%b", lout_valid));
            if ($isunknown(lout_packet_ready)) begin
                report_unknown("lout_packet_ready", $sformatf("%b", lout_packet_ready));
            end
            if ($isunknown(rs_req)) report_unknown("rs_req", $sformatf("%b", rs_req));
            if ($isunknown(rc_req)) report_unknown("rc_req", $sformatf("%b", rc_req));
            if ($isunknown(st_idle)) report_unknown("st_idle", $sformatf("%b", st_idle));
            if ($isunknown(st_syntax_error)) begin
                report_unknown("st_syntax_error", $sformatf("%b", st_syntax_error));
            end
            if ($isunknown(st_converted)) report_unknown("st_converted", $sformatf("%b", st_converted));
            if ($isunknown(st_emergency)) report_unknown("st_emergency", $sformatf("%b", st_emergency));
        end
    end

    // chip outputs of the if_clk domain
    always @(posedge if_clk) begin
        if (released) begin
            if_samples++;
            if ($isunknown(in_ready)) report_unknown("in_ready", $sformatf("%b", in_ready));
            if ($isunknown(out_valid)) report_unknown("out_valid", $sformatf("%b", out_valid));
            if ($isunknown(out_start)) report_unknown("out_start", $sformatf("%b", out_start));
            if ($isunknown(out_end)) report_unknown("out_end", $sformatf("%b", out_end));
            if (out_valid === 1'b1 && out_ready) beats_out++;
        end
    end

    // input beats from a test case, offered from the release on
    logic [11:0] beat_word [MAX_BEATS];
    int          beat_index;
    int          beats_sent;
    logic        in_ready_seen;

    always @(posedge if_clk) begin
        in_ready_seen <= in_ready === 1'b1;
    end

    always @(negedge if_clk) begin
        if (released && in_valid && in_ready_seen) begin
            beat_index++;
            beats_sent++;
        end
        if (released && beat_index < MAX_BEATS && !$isunknown(beat_word[beat_index])) begin
            {in_start, in_end, in_data} = {beat_word[beat_index][9], beat_word[beat_index][8], beat_word[beat_index][7:0]};
            in_valid = 1'b1;
        end else begin
            in_valid = 1'b0;
        end
    end

    // out_ready drops now and then to hold the egress
    always @(negedge if_clk) begin
        out_ready = ($urandom % 8) != 0;
    end

    initial begin
        string beats;

        released = 1'b0;
        core_samples = 0;
        if_samples = 0;
        unknowns = 0;
        beats_out = 0;
        miso_floating = 0;
        miso_driven = 0;
        miso_wrong = 0;
        miso_released = $test$plusargs("spi_miso_released");
        $timeformat(-9, 1, " ns", 0);
        beat_index = 0;
        beats_sent = 0;
        traffic = $value$plusargs("beats=%s", beats);
        if (traffic) begin
            $readmemh(beats, beat_word);
        end
        void'($value$plusargs("core_cycles=%d", core_cycles));

        // rst_n asserted from the start for a few cycles of the slower clock
        rst_n = 1'b0;
        repeat (reset_cycles) @(posedge if_clk);
        #(1.3) rst_n = 1'b1;
        released = 1'b1;

        // an empty frame over the middle third of the run, spi_sck idle
        if (miso_released) begin
            repeat (core_cycles / 3) @(posedge core_clk);
            @(negedge core_clk) spi_cs_n = 1'b0;
            repeat (core_cycles / 3) @(posedge core_clk);
            @(negedge core_clk) spi_cs_n = 1'b1;
            repeat (core_cycles - 2 * (core_cycles / 3)) @(posedge core_clk);
        end else begin
            repeat (core_cycles) @(posedge core_clk);
        end

        $display("sampled %0d core_clk edges and %0d if_clk edges, %0d beats in and %0d out", core_samples, if_samples,
                 beats_sent, beats_out);
        if (miso_released) begin
            $display("sampled spi_miso %0d times with spi_cs_n high and %0d times with it low, %0d wrong", miso_floating,
                     miso_driven, miso_wrong);
        end
        if (unknowns == 0 && core_samples > 0 && if_samples > 0 && (!traffic || beats_out > 0) &&
            (!miso_released || (miso_wrong == 0 && miso_floating > 0 && miso_driven > 0))) begin
            $display("RESET XCHECK PASS");
        end else begin
            $display("RESET XCHECK FAIL: %0d unknown samples, %0d beats out", unknowns, beats_out);
        end
        $finish;
    end

endmodule
