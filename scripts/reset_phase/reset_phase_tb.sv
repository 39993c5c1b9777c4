`timescale 1ns / 1ps

module reset_phase_tb;

    localparam int NUM_LANES = 3;
    localparam logic [14:0] CONTROL = 15'h0002;
    localparam logic [15:0] CORE_SOFT_RESET = 16'h0101;
    localparam logic [15:0] INTERFACE_SOFT_RESET = 16'h0201;
    localparam logic [15:0] BOTH_SOFT_RESETS = 16'h0301;
    localparam realtime PROGRESS_NS = 20000.0;
    localparam int MESSAGES_PER_SIGNAL = 2;

    typedef enum {
        CORE,
        INTERFACE
    } clock_t;

    // settings
    int      seed;
    real     core_period;
    real     if_period;
    real     core_phase;
    real     if_phase;
    int      reset_count;
    bit      capture;
    bit      stall;
    int      offering_mask;
    bit      configured = 1'b0;

    logic core_clk = 1'b0;
    logic if_clk = 1'b0;
    logic rst_n = 1'b0;

    // One generator for every process of the bench, because the simulator's own seed is fixed by the flow and each
    // process would otherwise draw the same values for every seed.
    int unsigned random_state = 1;

    function automatic int unsigned draw(int unsigned low, int unsigned high);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return low + random_state % (high - low + 1);
    endfunction

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("core_period_ns=%f", core_period)) begin
            core_period = 7.142;
        end
        if (!$value$plusargs("if_period_ns=%f", if_period)) begin
            if_period = 20.0;
        end
        if (!$value$plusargs("resets=%d", reset_count)) begin
            reset_count = 24;
        end
        capture = $test$plusargs("capture");
        stall = $test$plusargs("stall");

        // the capture run needs a lane 1 and a lane 2 that take turns
        offering_mask = capture ? 'b110 : (1 << NUM_LANES) - 1;
        random_state = 32'(seed) * 32'd2654435761 + 32'd1;
        core_phase = real'(draw(0, int'(core_period * 1000.0) - 1)) / 1000.0;
        if_phase = real'(draw(0, int'(if_period * 1000.0) - 1)) / 1000.0;
        $display("reset phase, seed %0d, core_clk period %.3f ns, if_clk period %.3f ns, phases %.3f ns and %.3f ns%s",
                 seed, core_period, if_period, core_phase, if_phase,
                 capture ? ", forced capture" : stall ? ", lanes stalled" : "");
        configured = 1'b1;
    end

    initial begin
        wait (configured);
        #(core_phase);
        forever begin
            #(core_period / 2.0) core_clk = ~core_clk;
        end
    end

    initial begin
        wait (configured);
        #(if_phase);
        forever begin
            #(if_period / 2.0) if_clk = ~if_clk;
        end
    end

    // resets and registers
    logic        core_hard_rst_n;
    logic        core_rst_n;
    logic        if_rst_n;
    logic        core_soft_start;
    logic        if_soft_toggle;
    logic        in_hold;
    logic        cmd_valid = 1'b0;
    logic        cmd_write = 1'b0;
    logic [14:0] cmd_addr = '0;
    logic [15:0] cmd_wdata = '0;
    logic        rsp_valid;
    logic [15:0] rsp_rdata;
    logic        rate_req;
    logic        rate_write;
    logic [1:0]  rate_field;
    logic [5:0]  rate_program;
    logic [15:0] rate_wdata;
    logic        enable;
    logic [5:0]  lookup_program;
    logic [2:0]  lookup_lane;
    logic        lookup_valid;
    logic        move_pending;
    logic [5:0]  move_program;
    logic        move_done;
    logic        err_header;
    logic        err_framing;
    logic        err_switch;
    logic        err_map;
    logic        irq;

    bronzite_reset_control u_reset (
        .core_clk        (core_clk),
        .if_clk          (if_clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .core_soft_start (core_soft_start),
        .if_soft_toggle  (if_soft_toggle),
        .core_hard_rst_n (core_hard_rst_n),
        .core_rst_n      (core_rst_n),
        .if_rst_n        (if_rst_n),
        .in_hold         (in_hold)
    );

    bronzite_registers #(.NUM_LANES(NUM_LANES)) u_registers (
        .clk             (core_clk),
        .rst_n           (core_hard_rst_n),
        .scan_en         (1'b0),
        .cmd_valid       (cmd_valid),
        .cmd_write       (cmd_write),
        .cmd_addr        (cmd_addr),
        .cmd_wdata       (cmd_wdata),
        .rsp_valid       (rsp_valid),
        .rsp_rdata       (rsp_rdata),
        .rate_req        (rate_req),
        .rate_write      (rate_write),
        .rate_field      (rate_field),
        .rate_program    (rate_program),
        .rate_wdata      (rate_wdata),
        .rate_ack        (1'b0),
        .rate_rdata      (16'd0),
        .rate_ready      (1'b1),
        .enable          (enable),
        .lookup_program  (lookup_program),
        .lookup_lane     (lookup_lane),
        .lookup_valid    (lookup_valid),
        .core_soft_start (core_soft_start),
        .if_soft_toggle  (if_soft_toggle),
        .move_pending    (move_pending),
        .move_program    (move_program),
        .move_done       (move_done),
        .err_header      (err_header),
        .err_framing     (err_framing),
        .err_switch      (err_switch),
        .err_map         (err_map),
        .st_syntax_error ('0),
        .st_converted    ('0),
        .st_emergency    ('0),
        .irq             (irq)
    );

    // ingress and dispatcher
    logic [7:0]           in_data = '0;
    logic                 in_valid = 1'b0;
    logic                 in_start = 1'b0;
    logic                 in_end = 1'b0;
    logic                 in_ready;
    logic                 beat_valid;
    logic [7:0]           beat_data;
    logic                 beat_start;
    logic                 beat_end;
    logic                 beat_ready;
    logic                 beat_active;
    logic [NUM_LANES-1:0] lin_valid;
    logic [7:0]           lin_data;
    logic                 lin_start;
    logic                 lin_end;
    logic                 lin_close;
    logic [NUM_LANES-1:0] lin_ready = '0;

    bronzite_ingress u_ingress (
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .if_clk      (if_clk),
        .if_rst_n    (if_rst_n),
        .in_hold     (in_hold),
        .in_data     (in_data),
        .in_valid    (in_valid),
        .in_start    (in_start),
        .in_end      (in_end),
        .in_ready    (in_ready),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_start  (beat_start),
        .beat_end    (beat_end),
        .beat_ready  (beat_ready),
        .beat_active (beat_active)
    );

    bronzite_dispatcher #(.NUM_LANES(NUM_LANES)) u_dispatcher (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_start     (beat_start),
        .beat_end       (beat_end),
        .beat_ready     (beat_ready),
        .beat_active    (beat_active),
        .lookup_program (lookup_program),
        .lookup_lane    (lookup_lane),
        .lookup_valid   (lookup_valid),
        .lin_valid      (lin_valid),
        .lin_data       (lin_data),
        .lin_start      (lin_start),
        .lin_end        (lin_end),
        .lin_close      (lin_close),
        .lin_ready      (lin_ready),
        .st_idle        ({NUM_LANES{1'b1}}),
        .move_pending   (move_pending),
        .move_program   (move_program),
        .move_done      (move_done),
        .err_header     (err_header),
        .err_framing    (err_framing),
        .err_switch     (err_switch),
        .err_map        (err_map)
    );

    // egress
    logic [NUM_LANES-1:0][7:0] lout_data = '0;
    logic [NUM_LANES-1:0]      lout_valid = '0;
    logic [NUM_LANES-1:0]      lout_start = '0;
    logic [NUM_LANES-1:0]      lout_end = '0;
    logic [NUM_LANES-1:0]      lout_ready;
    logic [NUM_LANES-1:0]      lout_packet_ready;
    logic [NUM_LANES-1:0]      lane_packet_ready = '0;
    logic                      held_back = 1'b0;
    logic [NUM_LANES-1:0]      offered = '0;
    logic [7:0]                out_data;
    logic                      out_valid;
    logic                      out_start;
    logic                      out_end;
    logic                      out_ready = 1'b0;

    bronzite_egress #(.NUM_LANES(NUM_LANES)) u_egress (
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .lout_data         (lout_data),
        .lout_valid        (lout_valid),
        .lout_start        (lout_start),
        .lout_end          (lout_end),
        .lout_ready        (lout_ready),
        .lout_packet_ready (lout_packet_ready),
        .if_clk            (if_clk),
        .if_rst_n          (if_rst_n),
        .out_data          (out_data),
        .out_valid         (out_valid),
        .out_start         (out_start),
        .out_end           (out_end),
        .out_ready         (out_ready)
    );

    // edge times
    realtime core_edge = -1.0;
    realtime if_edge = -1.0;
    bit      armed = 1'b0;
    int      failures = 0;

    always @(posedge core_clk) begin
        core_edge = $realtime;
    end

    always @(posedge if_clk) begin
        if_edge = $realtime;
    end

    function automatic string clock_name(clock_t clock);
        return clock == CORE ? "core_clk" : "if_clk";
    endfunction

    function automatic void fail(string message);
        failures++;
        $display("FAIL %s", message);
    endfunction

    // A zero-delay run puts every change that a clock edge causes into that edge's own time step, so a change in
    // any other step came from the far clock or from a reset that entered unsynchronised.
    int changes [string];
    int off_edge [string];

    function automatic void watch(string name, clock_t clock, string value);
        realtime own;
        realtime other;
        string where;

        if (!armed) begin
            return;
        end
        own = clock == CORE ? core_edge : if_edge;
        other = clock == CORE ? if_edge : core_edge;
        changes[name] = changes.exists(name) ? changes[name] + 1 : 1;
        if ($realtime == own) begin
            return;
        end
        off_edge[name] = off_edge.exists(name) ? off_edge[name] + 1 : 1;
        failures++;
        if (off_edge[name] > MESSAGES_PER_SIGNAL) begin
            return;
        end
        where = $realtime == other ? (clock == CORE ? "in the time step of an if_clk edge"
                                                    : "in the time step of a core_clk edge")
                                   : "between edges of both clocks";
        $display("FAIL %s changed to %s at %.3f ns, %.3f ns after the %s edge at %.3f ns, %s", name, value, $realtime,
                 $realtime - own, clock_name(clock), own, where);
    endfunction

`define RESET_PHASE_WATCH(SIGNAL, CLOCK) always @(SIGNAL) watch(`"SIGNAL`", CLOCK, $sformatf("%0h", SIGNAL));

    // ingress FIFO and what reads it
    `RESET_PHASE_WATCH(u_ingress.u_fifo.wr_active, INTERFACE)
    `RESET_PHASE_WATCH(u_ingress.u_fifo.wr_count, INTERFACE)
    `RESET_PHASE_WATCH(u_ingress.u_fifo.rd_valid, CORE)
    `RESET_PHASE_WATCH(u_ingress.u_fifo.rd_data, CORE)
    `RESET_PHASE_WATCH(u_ingress.u_fifo.rd_active, CORE)
    `RESET_PHASE_WATCH(u_ingress.in_ready, INTERFACE)
    `RESET_PHASE_WATCH(u_ingress.committed, INTERFACE)
    `RESET_PHASE_WATCH(u_dispatcher.beat_ready, CORE)
    `RESET_PHASE_WATCH(u_dispatcher.take, CORE)
    `RESET_PHASE_WATCH(u_dispatcher.cut, CORE)
    `RESET_PHASE_WATCH(u_dispatcher.state, CORE)
    `RESET_PHASE_WATCH(u_dispatcher.held_count, CORE)
    `RESET_PHASE_WATCH(u_dispatcher.ended, CORE)

    // egress FIFO and what reads it
    `RESET_PHASE_WATCH(u_egress.u_fifo.wr_active, CORE)
    `RESET_PHASE_WATCH(u_egress.u_fifo.wr_count, CORE)
    `RESET_PHASE_WATCH(u_egress.u_fifo.rd_valid, INTERFACE)
    `RESET_PHASE_WATCH(u_egress.u_fifo.rd_data, INTERFACE)
    `RESET_PHASE_WATCH(u_egress.u_fifo.rd_active, INTERFACE)
    `RESET_PHASE_WATCH(u_egress.starting, CORE)
    `RESET_PHASE_WATCH(u_egress.continuing, CORE)
    `RESET_PHASE_WATCH(u_egress.committed, CORE)
    `RESET_PHASE_WATCH(u_egress.g_ready[0].next_ready, CORE)
    `RESET_PHASE_WATCH(u_egress.g_ready[1].next_ready, CORE)
    `RESET_PHASE_WATCH(u_egress.g_ready[2].next_ready, CORE)
    `RESET_PHASE_WATCH(u_egress.busy, CORE)
    `RESET_PHASE_WATCH(u_egress.selected, CORE)
    `RESET_PHASE_WATCH(u_egress.discard, CORE)
    `RESET_PHASE_WATCH(u_egress.lout_ready, CORE)

    // every FIFO output must have been seen to change
    localparam int FIFO_OUTPUTS = 10;
    localparam string FIFO_OUTPUT_NAMES [FIFO_OUTPUTS] = '{
        "u_ingress.u_fifo.wr_active", "u_ingress.u_fifo.wr_count", "u_ingress.u_fifo.rd_valid",
        "u_ingress.u_fifo.rd_data", "u_ingress.u_fifo.rd_active", "u_egress.u_fifo.wr_active",
        "u_egress.u_fifo.wr_count", "u_egress.u_fifo.rd_valid", "u_egress.u_fifo.rd_data",
        "u_egress.u_fifo.rd_active"
    };

    // reset transitions, counted for the output checks
    int reset_epoch = 0;
    int resets_written = 0;

    always @(core_rst_n or if_rst_n) begin
        reset_epoch++;
    end

    // beat source at in_: packets that begin with a start code, for programs 0 to 5, some cut by the next start beat
    int in_taken = 0;
    int in_taken_in_core_reset = 0;
    int in_packet_length = 4;
    int in_position = 0;
    int in_program = 0;

    function automatic logic [7:0] source_byte(int position, int program_number);
        case (position)
            0: return {2'b00, 6'(program_number)};
            1, 2: return 8'h00;
            3: return 8'h01;
            4: return 8'hb3;
            default: return 8'(draw(0, 255));
        endcase
    endfunction

    always @(posedge if_clk) begin
        // with the lanes stalled the source offers a new packet from inside each interface soft reset
        if (stall && !if_rst_n) begin
            in_position = 0;
            in_valid <= 1'b1;
            in_data <= source_byte(0, in_program);
            in_start <= 1'b1;
            in_end <= 1'b0;
        end else begin
            if (in_valid && in_ready) begin
                in_taken++;
                if (!core_rst_n) begin
                    in_taken_in_core_reset++;
                end
                in_position++;
                if (in_position > in_packet_length || in_position > 4 && !stall && draw(0, 39) == 0) begin
                    in_position = 0;
                    in_packet_length = draw(4, 12);
                    in_program = draw(0, 5);
                end
            end
            if (!in_valid || in_ready) begin
                if (draw(0, 9) == 0) begin
                    in_valid <= 1'b0;
                end else begin
                    in_valid <= 1'b1;
                    in_data <= source_byte(in_position, in_program);
                    in_start <= in_position == 0;
                    in_end <= in_position == in_packet_length;
                end
            end
        end
    end

    // no beat at in_ while either side of the ingress FIFO is in reset
    int in_taken_in_fifo_reset = 0;

    function automatic string ingress_sides_in_reset();
        if (!u_ingress.u_fifo.wr_side_rst_n && !u_ingress.u_fifo.rd_side_rst_n) begin
            return "if_clk and core_clk sides";
        end
        return u_ingress.u_fifo.rd_side_rst_n ? "if_clk side" : "core_clk side";
    endfunction

    always @(posedge if_clk) begin
        if (in_valid && in_ready && !(u_ingress.u_fifo.wr_side_rst_n && u_ingress.u_fifo.rd_side_rst_n)) begin
            in_taken_in_fifo_reset++;
            failures++;
            if (in_taken_in_fifo_reset <= MESSAGES_PER_SIGNAL) begin
                $display("FAIL in_ took a beat at %.3f ns with the ingress FIFO's %s in reset", $realtime,
                         ingress_sides_in_reset());
            end
        end
    end

    // lanes at lin_: every packet has its start and its end
    int lin_packets = 0;
    bit stalling = 1'b0;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lin
        bit open = 1'b0;

        always @(posedge core_clk) begin
            lin_ready[lane] <= !stalling && draw(0, 3) != 0;
            if (!core_rst_n) begin
                open = 1'b0;
            end else if (lin_valid[lane] && lin_ready[lane]) begin
                if (!open && !lin_start) begin
                    fail($sformatf("lin_ beat without its start at lane %0d at %.3f ns", lane, $realtime));
                end
                if (open && lin_start) begin
                    fail($sformatf("lin_ start inside an open packet at lane %0d at %.3f ns", lane, $realtime));
                end
                open = !lin_end;
                if (lin_end) begin
                    lin_packets++;
                end
            end
        end
    end

    // lanes at lout_: whole packets of 1 to 4 stream bytes and every eighth of 24 to 26, each byte naming its lane,
    // its packet and its place
    function automatic int stream_bytes(int lane, int packet);
        return packet % 8 == 7 ? 24 + lane : 1 + (packet + lane) % 4;
    endfunction

    function automatic logic [7:0] stream_byte(int lane, int packet, int index);
        return {2'(lane), 4'(packet), 2'(index)};
    endfunction

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lout
        int queued = 0;
        int packet = 0;
        int next_beat = 0;
        int refill = 0;

        always @(posedge core_clk) begin
            if (!core_rst_n) begin
                // buffered packets are lost with the lane's reset
                packet += queued;
                queued = 0;
                next_beat = 0;
                lout_valid[lane] <= 1'b0;
            end else begin
                if (lout_valid[lane] && lout_ready[lane] && lout_end[lane]) begin
                    queued--;
                    packet++;
                    next_beat = 0;
                end
                if (refill != 0) begin
                    refill--;
                end else if (offering_mask[lane] && queued < 2) begin
                    queued++;
                    refill = draw(0, 10);
                end
                if (!lout_valid[lane] || lout_ready[lane]) begin
                    if (queued == 0 || next_beat > stream_bytes(lane, packet)) begin
                        lout_valid[lane] <= 1'b0;
                    end else begin
                        lout_valid[lane] <= 1'b1;
                        lout_data[lane] <= next_beat == 0 ? 8'(lane) : stream_byte(lane, packet, next_beat - 1);
                        lout_start[lane] <= next_beat == 0;
                        lout_end[lane] <= next_beat == stream_bytes(lane, packet);
                        next_beat++;
                    end
                end
            end
            lane_packet_ready[lane] <= core_rst_n && queued != 0;
        end
    end

    // packets offered to the egress
    assign lout_packet_ready = lane_packet_ready & (held_back ? offered : '1);

    // out_: no packet without its start, whole packets as the lanes sent them, at most one cut a reset
    bit out_open = 1'b0;
    int out_lane;
    int out_sequence;
    int out_index;
    int out_start_epoch;
    int out_packets [NUM_LANES];
    int out_last_sequence [NUM_LANES];
    int out_last_epoch [NUM_LANES];
    int out_cuts = 0;
    int out_cut_reset = -1;
    int out_beats = 0;

    initial begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            out_packets[lane] = 0;
            out_last_sequence[lane] = -1;
            out_last_epoch[lane] = 0;
        end
    end

    task automatic out_beat(logic start, logic last, logic [7:0] data);
        out_beats++;
        if (start) begin
            if (out_open) begin
                if (reset_epoch == out_start_epoch) begin
                    fail($sformatf("out_ start at %.3f ns inside a packet of lane %0d that no reset cut", $realtime,
                                   out_lane));
                end else if (out_cut_reset == resets_written) begin
                    fail($sformatf("out_ start at %.3f ns: a second packet cut by the soft reset written last",
                                   $realtime));
                end
                out_cuts++;
                out_cut_reset = resets_written;
            end
            if (data[7:6] != 2'b00 || int'(data) >= NUM_LANES || last) begin
                fail($sformatf("out_ start beat %02h at %.3f ns%s", data, $realtime, last ? " with end" : ""));
                out_open = 1'b0;
                return;
            end
            out_open = 1'b1;
            out_lane = int'(data);
            out_index = 0;
            out_start_epoch = reset_epoch;
            return;
        end

        if (!out_open) begin
            fail($sformatf("out_ beat %02h at %.3f ns outside a packet: a packet without its start", data, $realtime));
            return;
        end
        if (data[7:6] != 2'(out_lane) || data[1:0] != 2'(out_index)
            || (out_index != 0 && data[5:2] != 4'(out_sequence))) begin
            fail($sformatf("out_ byte %02h at %.3f ns is not byte %0d of the packet of lane %0d", data, $realtime,
                           out_index, out_lane));
        end
        if (out_index == 0) begin
            out_sequence = int'(data[5:2]);
            if (out_last_sequence[out_lane] >= 0 && out_sequence != (out_last_sequence[out_lane] + 1) % 16
                && out_last_epoch[out_lane] == out_start_epoch) begin
                fail($sformatf("out_ packet %0d of lane %0d at %.3f ns follows packet %0d with no reset between",
                               out_sequence, out_lane, $realtime, out_last_sequence[out_lane]));
            end
            out_last_sequence[out_lane] = out_sequence;
            out_last_epoch[out_lane] = out_start_epoch;
        end
        if (last != (out_index == stream_bytes(out_lane, out_sequence) - 1)) begin
            fail($sformatf("out_ end %0d at %.3f ns on byte %0d of a packet of %0d stream bytes (lane %0d)", last,
                           $realtime, out_index, stream_bytes(out_lane, out_sequence), out_lane));
        end
        out_index++;
        if (last) begin
            out_open = 1'b0;
            out_packets[out_lane]++;
        end
    endtask

    always @(posedge if_clk) begin
        if (rst_n && out_valid && out_ready) begin
            out_beat(out_start, out_end, out_data);
        end
        out_ready <= draw(0, 9) != 0;
    end

    // Forced capture at a packet start. Where the egress FIFO's wr_active falls off a core_clk edge, the next edge
    // is taken as the one in whose capture window the fall landed. If a packet starts there, busy rises, the bits of
    // selected that rise take the new value and those that fall keep the old, and lout_ready keeps its old value.
    // After lane 1 with lane 2 granted that gives selected = 3, a lane that does not exist.
    int  falls_off_edge = 0;
    int  captures = 0;
    bit  fall_pending = 1'b0;
    bit  stopped = 1'b0;
    logic settle_first = 1'b0;
    logic settle_second = 1'b0;

    always @(posedge core_clk) begin
        settle_first <= ~settle_first;
    end

    always @(settle_first) begin
        settle_second <= ~settle_second;
    end

    always @(negedge u_egress.u_fifo.wr_active) begin
        if (armed && $realtime != core_edge) begin
            falls_off_edge++;
            fall_pending = 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (capture && fall_pending) begin
            logic [2:0] split;

            fall_pending = 1'b0;
            if (!u_egress.busy && u_egress.granted) begin
                split = u_egress.selected | u_egress.grant;
                captures++;
                $display("CAPTURE at %.3f ns: lane %0d served last, lane %0d granted, busy 1 and selected %0d forced",
                         $realtime, u_egress.last, u_egress.grant, split);
                if (int'(split) >= NUM_LANES) begin
                    stopped = 1'b1;
                end

                // the forced values go in after this edge's own updates, in the edge's time step
                @(settle_second);
                force u_egress.busy = 1'b1;
                force u_egress.selected = split;
                @(negedge core_clk);
                release u_egress.busy;
                release u_egress.selected;
            end
        end
    end

    // The capture run holds the lanes back until the egress is idle, and offers one packet at the last core_clk edge
    // before the if_clk edge that starts the interface soft reset, so that the packet starts at the first edge after
    // it. The lane offered is the one that names lane 3 with the lane served last.
    bit      aiming = 1'b0;
    bit      aimed_edge = 1'b0;
    int      aimed = 0;
    int      aimed_starts = 0;
    realtime if_reset_fall;

    always @(negedge if_rst_n) begin
        if_reset_fall = $realtime;
    end

    always @(posedge core_clk) begin
        if (aimed_edge) begin
            aimed_edge = 1'b0;
            aimed_starts += u_egress.starting;
            $display("aimed start at %.3f ns, %.3f ns after if_rst_n fell: starting %0d, wr_active %0d", $realtime,
                     $realtime - if_reset_fall, u_egress.starting, u_egress.wr_active);
        end
        if (aiming && u_reset.if_start && if_edge + if_period < $realtime + core_period) begin
            offered <= NUM_LANES'(1) << (u_egress.last == 3'd1 ? 2 : 1);
            aiming = 1'b0;
            aimed_edge = 1'b1;
            aimed++;
        end
    end

    // the output goes on after each soft reset
    function automatic string holding();
        string lanes = "";

        for (int lane = 0; lane < NUM_LANES; lane++) begin
            if (lout_packet_ready[lane]) begin
                lanes = {lanes, $sformatf(" %0d", lane)};
            end
        end
        return lanes == "" ? " none" : lanes;
    endfunction

    task automatic await_progress(string kind, realtime written);
        int out_before [NUM_LANES];
        int in_before;
        int lin_before;
        bit done;

        out_before = out_packets;
        in_before = in_taken;
        lin_before = lin_packets;
        done = 1'b0;
        while (!done && $realtime - written < PROGRESS_NS) begin
            @(posedge if_clk);
            done = in_taken > in_before && lin_packets > lin_before;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                if (offering_mask[lane] && out_packets[lane] == out_before[lane]) begin
                    done = 1'b0;
                end
            end
        end
        if (done) begin
            return;
        end
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            if (offering_mask[lane] && out_packets[lane] == out_before[lane]) begin
                fail($sformatf({"out_ stopped: no packet of lane %0d in the %.1f us after the %s written at %.3f ns",
                                " (lanes holding packets:%s, egress busy %0d, selected %0d)"}, lane,
                               PROGRESS_NS / 1000.0, kind, written, holding(), u_egress.busy, u_egress.selected));
            end
        end
        if (in_taken == in_before) begin
            fail($sformatf("in_ stopped: no beat taken in the %.1f us after the %s written at %.3f ns",
                           PROGRESS_NS / 1000.0, kind, written));
        end
        if (lin_packets == lin_before) begin
            fail($sformatf("lin_ stopped: no packet ended in the %.1f us after the %s written at %.3f ns",
                           PROGRESS_NS / 1000.0, kind, written));
        end
    endtask

    // the output is counted from the end of the reset, so that packets drained before it do not count
    task automatic await_reset(logic [15:0] value);
        if (value != INTERFACE_SOFT_RESET) begin
            wait (!core_rst_n);
        end
        if (value != CORE_SOFT_RESET) begin
            wait (!if_rst_n);
        end
        wait (core_rst_n && if_rst_n);
    endtask

    task automatic write_control(logic [15:0] value);
        @(posedge core_clk);
        cmd_valid <= 1'b1;
        cmd_write <= 1'b1;
        cmd_addr <= CONTROL;
        cmd_wdata <= value;
        @(posedge core_clk);
        cmd_valid <= 1'b0;
        cmd_write <= 1'b0;
    endtask

    function automatic string reset_name(logic [15:0] value);
        case (value)
            CORE_SOFT_RESET: return "core soft reset";
            INTERFACE_SOFT_RESET: return "interface soft reset";
            default: return "both soft resets";
        endcase
    endfunction

    // A packet that waits for its lane through an interface soft reset ends there with the bytes it holds, a close
    // beat follows it to that lane, and no framing error is counted.
    localparam logic [2:0] DISPATCHER_HEADER = 3'd6;
    localparam int STALL_WAIT_CYCLES = 20000;

    bit watching = 1'b0;
    int watch_lane;
    int watch_stage;
    int watch_bytes;
    int watch_framing;
    int stalled_resets = 0;

    always @(posedge core_clk) begin
        if (watching && err_framing) begin
            watch_framing++;
        end
        if (watching && lin_valid[watch_lane] && lin_ready[watch_lane]) begin
            case (watch_stage)
                0: begin
                    if (lin_start && !lin_close) begin
                        watch_bytes = 0;
                        watch_stage = lin_end ? 2 : 1;
                    end
                end
                1: begin
                    watch_bytes++;
                    if (lin_end) begin
                        watch_stage = 2;
                    end
                end
                2: begin
                    if (!(lin_start && lin_end && lin_close)) begin
                        fail($sformatf("no close beat at lane %0d at %.3f ns after the packet that the reset cut",
                                       watch_lane, $realtime));
                    end
                    watch_stage = 3;
                end
                default: ;
            endcase
        end
    end

    // The lanes stall with one cycle of ready now and then, until the dispatcher waits in HEADER behind the last beat
    // of the packet before. The flag changes on falling edges, away from the lanes' ready registers.
    task automatic stall_before_reset();
        int cycles;

        @(negedge core_clk);
        stalling = 1'b1;
        cycles = 0;
        while (cycles < STALL_WAIT_CYCLES) begin
            repeat (30) @(negedge core_clk);
            cycles += 30;
            if (u_dispatcher.state == DISPATCHER_HEADER) begin
                break;
            end
            stalling = 1'b0;
            @(negedge core_clk);
            stalling = 1'b1;
        end
        if (u_dispatcher.state != DISPATCHER_HEADER) begin
            fail("the dispatcher never waited for a stalled lane");
        end
        watch_lane = int'(u_dispatcher.target);
        watch_stage = 0;
        watch_framing = 0;
        watching = 1'b1;
    endtask

    task automatic check_stalled_packet(realtime written);
        int cycles;

        repeat (20) @(negedge core_clk);
        stalling = 1'b0;
        cycles = 0;
        while (watch_stage != 3 && cycles < STALL_WAIT_CYCLES) begin
            @(negedge core_clk);
            cycles++;
        end
        watching = 1'b0;
        stalled_resets++;
        if (watch_stage != 3) begin
            fail($sformatf("the packet that waited at lane %0d through the reset written at %.3f ns never ended",
                           watch_lane, written));
        end else if (watch_bytes > 3) begin
            fail($sformatf("the packet that waited at lane %0d through the reset written at %.3f ns took %0d bytes",
                           watch_lane, written, watch_bytes));
        end
        if (watch_framing != 0) begin
            fail($sformatf("%0d framing errors counted after the packet that waited at lane %0d through the reset %s",
                           watch_framing, watch_lane, $sformatf("written at %.3f ns", written)));
        end
    endtask

    // soft resets at random times in mid traffic
    int counts [logic [15:0]];

    initial begin
        logic [15:0] value;
        realtime     written;
        int          pick;

        wait (configured);
        #(20.0 * if_period);
        rst_n = 1'b1;
        #2000.0;
        armed = 1'b1;
        #1000.0;

        for (int index = 0; index < reset_count && !stopped; index++) begin
            repeat (draw(0, 200)) @(posedge core_clk);
            pick = draw(0, 19);
            if (capture || stall || index == 0) begin
                value = INTERFACE_SOFT_RESET;
            end else if (index == 1) begin
                value = CORE_SOFT_RESET;
            end else begin
                value = pick < 10 ? INTERFACE_SOFT_RESET : pick < 17 ? CORE_SOFT_RESET : BOTH_SOFT_RESETS;
            end
            if (capture) begin
                @(posedge core_clk);
                held_back <= 1'b1;
                offered <= '0;
                wait (!u_egress.busy);
                repeat (20) @(posedge core_clk);
                aiming = 1'b1;
            end
            if (stall) begin
                stall_before_reset();
            end
            written = $realtime;
            resets_written++;
            $display("soft reset %0d: %s written at %.3f ns", resets_written, reset_name(value), written);
            counts[value] = counts.exists(value) ? counts[value] + 1 : 1;
            write_control(value);
            await_reset(value);
            if (stall) begin
                check_stalled_packet(written);
            end
            if (capture) begin
                aiming = 1'b0;
                @(posedge core_clk);
                held_back <= 1'b0;
            end
            await_progress(reset_name(value), written);
        end

        finish_run();
    end

    task automatic finish_run();
        int seen;

        armed = 1'b0;
        foreach (FIFO_OUTPUT_NAMES[index]) begin
            seen = changes.exists(FIFO_OUTPUT_NAMES[index]) ? changes[FIFO_OUTPUT_NAMES[index]] : 0;
            if (seen == 0) begin
                fail($sformatf("%s never changed, so its check saw nothing", FIFO_OUTPUT_NAMES[index]));
            end
        end
        foreach (changes[name]) begin
            $display("changes of %s: %0d, %0d of them off its own clock's edges", name, changes[name],
                     off_edge.exists(name) ? off_edge[name] : 0);
        end
        $display("soft resets: %0d interface, %0d core, %0d both",
                 counts.exists(INTERFACE_SOFT_RESET) ? counts[INTERFACE_SOFT_RESET] : 0,
                 counts.exists(CORE_SOFT_RESET) ? counts[CORE_SOFT_RESET] : 0,
                 counts.exists(BOTH_SOFT_RESETS) ? counts[BOTH_SOFT_RESETS] : 0);
        $display("out_: %0d beats, packets by lane %0d %0d %0d, %0d cut by a reset", out_beats, out_packets[0],
                 out_packets[1], out_packets[2], out_cuts);
        $display("in_: %0d beats taken, %0d of them while core_rst_n was low; lin_: %0d packets", in_taken,
                 in_taken_in_core_reset, lin_packets);
        $display("beats taken at in_ with a side of the ingress FIFO in reset: %0d", in_taken_in_fifo_reset);
        if (stall) begin
            $display("packets that waited for a stalled lane through an interface soft reset: %0d", stalled_resets);
        end
        if (capture) begin
            $display("packets offered at the edge before an interface soft reset: %0d, %0d of them started", aimed,
                     aimed_starts);
            $display("falls of u_egress.u_fifo.wr_active off a core_clk edge: %0d, captures forced: %0d",
                     falls_off_edge, captures);
        end
        if (failures == 0) begin
            $display("RESET PHASE PASS seed %0d", seed);
        end else begin
            $display("RESET PHASE FAIL seed %0d, %0d failures", seed, failures);
        end
        $finish;
    endtask

endmodule
