module bronzite_chip #(
    parameter int NUM_LANES = 3
) (
    input  logic [7:0] in_data,
    input  logic       in_valid,
    input  logic       in_start,
    input  logic       in_end,
    output logic       in_ready,

    output logic [7:0] out_data,
    output logic       out_valid,
    output logic       out_start,
    output logic       out_end,
    input  logic       out_ready,

    input  logic       core_clk,
    input  logic       if_clk,
    input  logic       rst_n,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq,

    input  logic       scan_en,
    input  logic       test_mode,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out
);

    // pad-side signals
    logic [7:0] pad_in_data;
    logic       pad_in_valid;
    logic       pad_in_start;
    logic       pad_in_end;
    logic       pad_in_ready;
    logic [7:0] pad_out_data;
    logic       pad_out_valid;
    logic       pad_out_start;
    logic       pad_out_end;
    logic       pad_out_ready;
    logic       pad_core_clk;
    logic       pad_if_clk;
    logic       pad_rst_n;
    logic       pad_spi_sck;
    logic       pad_spi_cs_n;
    logic       pad_spi_mosi;
    logic       pad_spi_miso;
    logic       pad_irq;
    logic       pad_scan_en;
    logic       pad_test_mode;
    logic [3:0] pad_scan_in;
    logic [3:0] pad_scan_out;

    // west pads, north to south
    sg13g2_IOPadVdd u_pad_west_vdd_0 ();

    bronzite_pad_out_fast u_pad_in_ready (.core(pad_in_ready), .pad(in_ready));
    bronzite_pad_in u_pad_in_valid (.pad(in_valid), .core(pad_in_valid));
    bronzite_pad_in u_pad_in_start (.pad(in_start), .core(pad_in_start));
    bronzite_pad_in u_pad_in_end (.pad(in_end), .core(pad_in_end));

    for (genvar bit_index = 7; bit_index >= 4; bit_index--) begin : g_pad_in_data_high
        bronzite_pad_in u_pad (.pad(in_data[bit_index]), .core(pad_in_data[bit_index]));
    end

    sg13g2_IOPadIOVdd u_pad_west_iovdd_0 ();

    for (genvar bit_index = 3; bit_index >= 0; bit_index--) begin : g_pad_in_data_low
        bronzite_pad_in u_pad (.pad(in_data[bit_index]), .core(pad_in_data[bit_index]));
    end

    sg13g2_IOPadVss u_pad_west_vss_0 ();

    // east pads, north to south
    sg13g2_IOPadVdd u_pad_east_vdd_0 ();

    bronzite_pad_in u_pad_out_ready (.pad(out_ready), .core(pad_out_ready));
    bronzite_pad_out_fast u_pad_out_valid (.core(pad_out_valid), .pad(out_valid));
    bronzite_pad_out_fast u_pad_out_start (.core(pad_out_start), .pad(out_start));
    bronzite_pad_out_fast u_pad_out_end (.core(pad_out_end), .pad(out_end));

    for (genvar bit_index = 7; bit_index >= 4; bit_index--) begin : g_pad_out_data_high
        bronzite_pad_out_fast u_pad (.core(pad_out_data[bit_index]), .pad(out_data[bit_index]));
    end

    sg13g2_IOPadIOVdd u_pad_east_iovdd_0 ();

    for (genvar bit_index = 3; bit_index >= 0; bit_index--) begin : g_pad_out_data_low
        bronzite_pad_out_fast u_pad (.core(pad_out_data[bit_index]), .pad(out_data[bit_index]));
    end

    sg13g2_IOPadIOVss u_pad_east_iovss_0 ();

    // north pads, west to east
    sg13g2_IOPadVdd u_pad_north_vdd_0 ();
    sg13g2_IOPadVss u_pad_north_vss_0 ();
    sg13g2_IOPadIOVdd u_pad_north_iovdd_0 ();
    sg13g2_IOPadIOVss u_pad_north_iovss_0 ();

    bronzite_pad_in u_pad_spi_sck (.pad(spi_sck), .core(pad_spi_sck));
    bronzite_pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(pad_spi_cs_n));
    bronzite_pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(pad_spi_mosi));
    bronzite_pad_out_fast u_pad_spi_miso (.core(pad_spi_miso), .pad(spi_miso));
    bronzite_pad_in u_pad_rst_n (.pad(rst_n), .core(pad_rst_n));
    bronzite_pad_out_fast u_pad_irq (.core(pad_irq), .pad(irq));
    bronzite_pad_in u_pad_if_clk (.pad(if_clk), .core(pad_if_clk));
    bronzite_pad_in u_pad_core_clk (.pad(core_clk), .core(pad_core_clk));

    sg13g2_IOPadVdd u_pad_north_vdd_1 ();
    sg13g2_IOPadVss u_pad_north_vss_1 ();
    sg13g2_IOPadIOVss u_pad_north_iovss_1 ();

    // south pads, west to east
    sg13g2_IOPadVss u_pad_south_vss_0 ();

    bronzite_pad_in u_pad_scan_en (.pad(scan_en), .core(pad_scan_en));
    bronzite_pad_in u_pad_test_mode (.pad(test_mode), .core(pad_test_mode));

    for (genvar chain = 0; chain < 4; chain++) begin : g_pad_scan_in
        bronzite_pad_in u_pad (.pad(scan_in[chain]), .core(pad_scan_in[chain]));
    end

    sg13g2_IOPadVdd u_pad_south_vdd_0 ();
    sg13g2_IOPadIOVdd u_pad_south_iovdd_0 ();
    sg13g2_IOPadIOVss u_pad_south_iovss_0 ();

    for (genvar chain = 0; chain < 4; chain++) begin : g_pad_scan_out
        bronzite_pad_out u_pad (.core(pad_scan_out[chain]), .pad(scan_out[chain]));
    end

    sg13g2_IOPadVss u_pad_south_vss_1 ();

    // clocks, with every tree on the core_clk pad in test mode
    logic if_clock;
    logic spi_clock;

    bronzite_clock_mux u_if_clock_mux (
        .clk       (pad_if_clk),
        .test_clk  (pad_core_clk),
        .test_mode (pad_test_mode),
        .clk_out   (if_clock)
    );

    bronzite_clock_mux u_spi_clock_mux (
        .clk       (pad_spi_sck),
        .test_clk  (pad_core_clk),
        .test_mode (pad_test_mode),
        .clk_out   (spi_clock)
    );

    // resets
    logic core_hard_rst_n;
    logic core_rst_n;
    logic if_rst_n;
    logic core_soft_start;
    logic if_soft_toggle;

    bronzite_reset_control u_reset (
        .core_clk        (pad_core_clk),
        .if_clk          (if_clock),
        .rst_n           (pad_rst_n),
        .test_mode       (pad_test_mode),
        .core_soft_start (core_soft_start),
        .if_soft_toggle  (if_soft_toggle),
        .core_hard_rst_n (core_hard_rst_n),
        .core_rst_n      (core_rst_n),
        .if_rst_n        (if_rst_n)
    );

    // lane ports
    logic [NUM_LANES-1:0]       lin_valid;
    logic [7:0]                 lin_data;
    logic                       lin_start;
    logic                       lin_end;
    logic                       lin_close;
    logic [NUM_LANES-1:0]       lin_ready;
    logic [NUM_LANES-1:0]       rs_req;
    logic [NUM_LANES-1:0]       rs_write;
    logic [NUM_LANES-1:0][5:0]  rs_program;
    logic [NUM_LANES-1:0][63:0] rs_wdata;
    logic [NUM_LANES-1:0]       rs_ack;
    logic [63:0]                rs_rdata;
    logic [NUM_LANES-1:0][7:0]  lout_data;
    logic [NUM_LANES-1:0]       lout_valid;
    logic [NUM_LANES-1:0]       lout_start;
    logic [NUM_LANES-1:0]       lout_end;
    logic [NUM_LANES-1:0]       lout_ready;
    logic [NUM_LANES-1:0]       lout_packet_ready;
    logic [NUM_LANES-1:0]       rc_req;
    logic [NUM_LANES-1:0]       rc_op;
    logic [NUM_LANES-1:0][5:0]  rc_program;
    logic [NUM_LANES-1:0][2:0]  rc_picture_type;
    logic [NUM_LANES-1:0][23:0] rc_bytes;
    logic [NUM_LANES-1:0]       rc_ack;
    logic [11:0]                rc_threshold;
    logic                       rc_emergency;
    logic [NUM_LANES-1:0]       st_idle;
    logic [NUM_LANES-1:0]       st_syntax_error;
    logic [NUM_LANES-1:0]       st_converted;
    logic [NUM_LANES-1:0]       st_emergency;
    logic [NUM_LANES-1:0]       lane_scan_in;
    logic [NUM_LANES-1:0]       lane_scan_out;
    logic                       enable;

    // ingress
    logic       beat_valid;
    logic [7:0] beat_data;
    logic       beat_start;
    logic       beat_end;
    logic       beat_ready;
    logic       beat_active;

    bronzite_ingress u_ingress (
        .scan_en     (pad_scan_en),
        .test_mode   (pad_test_mode),
        .if_clk      (if_clock),
        .if_rst_n    (if_rst_n),
        .in_data     (pad_in_data),
        .in_valid    (pad_in_valid),
        .in_start    (pad_in_start),
        .in_end      (pad_in_end),
        .in_ready    (pad_in_ready),
        .core_clk    (pad_core_clk),
        .core_rst_n  (core_rst_n),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_start  (beat_start),
        .beat_end    (beat_end),
        .beat_ready  (beat_ready),
        .beat_active (beat_active)
    );

    // dispatcher
    logic [5:0]       lookup_program;
    logic [2:0]       lookup_lane;
    logic             lookup_valid;
    logic             move_pending;
    logic [5:0]       move_program;
    logic             move_done;
    logic             err_header;
    logic             err_framing;
    logic             err_switch;
    logic             err_map;

    bronzite_dispatcher #(.NUM_LANES(NUM_LANES)) u_dispatcher (
        .clk            (pad_core_clk),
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
        .st_idle        (st_idle),
        .move_pending   (move_pending),
        .move_program   (move_program),
        .move_done      (move_done),
        .err_header     (err_header),
        .err_framing    (err_framing),
        .err_switch     (err_switch),
        .err_map        (err_map)
    );

    // resume table
    bronzite_resume #(.NUM_LANES(NUM_LANES)) u_resume (
        .clk        (pad_core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (pad_scan_en),
        .rs_req     (rs_req),
        .rs_write   (rs_write),
        .rs_program (rs_program),
        .rs_wdata   (rs_wdata),
        .rs_ack     (rs_ack),
        .rs_rdata   (rs_rdata)
    );

    // rate table
    logic        rate_req;
    logic        rate_write;
    logic [1:0]  rate_field;
    logic [5:0]  rate_program;
    logic [15:0] rate_wdata;
    logic        rate_ack;
    logic [15:0] rate_rdata;
    logic        rate_ready;

    bronzite_rate #(.NUM_LANES(NUM_LANES)) u_rate (
        .clk             (pad_core_clk),
        .rst_n           (core_rst_n),
        .hard_rst_n      (core_hard_rst_n),
        .scan_en         (pad_scan_en),
        .rc_req          (rc_req),
        .rc_op           (rc_op),
        .rc_program      (rc_program),
        .rc_picture_type (rc_picture_type),
        .rc_bytes        (rc_bytes),
        .rc_ack          (rc_ack),
        .rc_threshold    (rc_threshold),
        .rc_emergency    (rc_emergency),
        .spi_req         (rate_req),
        .spi_write       (rate_write),
        .spi_field       (rate_field),
        .spi_program     (rate_program),
        .spi_wdata       (rate_wdata),
        .spi_ack         (rate_ack),
        .spi_rdata       (rate_rdata),
        .table_ready     (rate_ready)
    );

    // egress
    bronzite_egress #(.NUM_LANES(NUM_LANES)) u_egress (
        .scan_en           (pad_scan_en),
        .test_mode         (pad_test_mode),
        .core_clk          (pad_core_clk),
        .core_rst_n        (core_rst_n),
        .lout_data         (lout_data),
        .lout_valid        (lout_valid),
        .lout_start        (lout_start),
        .lout_end          (lout_end),
        .lout_ready        (lout_ready),
        .lout_packet_ready (lout_packet_ready),
        .if_clk            (if_clock),
        .if_rst_n          (if_rst_n),
        .out_data          (pad_out_data),
        .out_valid         (pad_out_valid),
        .out_start         (pad_out_start),
        .out_end           (pad_out_end),
        .out_ready         (pad_out_ready)
    );

    // spi and registers
    logic        cmd_valid;
    logic        cmd_write;
    logic [14:0] cmd_addr;
    logic [15:0] cmd_wdata;
    logic        rsp_valid;
    logic [15:0] rsp_rdata;

    bronzite_spi u_spi (
        .spi_sck    (spi_clock),
        .spi_cs_n   (pad_spi_cs_n),
        .spi_mosi   (pad_spi_mosi),
        .spi_miso   (pad_spi_miso),
        .test_mode  (pad_test_mode),
        .scan_en    (pad_scan_en),
        .core_clk   (pad_core_clk),
        .core_rst_n (core_hard_rst_n),
        .cmd_valid  (cmd_valid),
        .cmd_write  (cmd_write),
        .cmd_addr   (cmd_addr),
        .cmd_wdata  (cmd_wdata),
        .rsp_valid  (rsp_valid),
        .rsp_rdata  (rsp_rdata)
    );

    bronzite_registers #(.NUM_LANES(NUM_LANES)) u_registers (
        .clk             (pad_core_clk),
        .rst_n           (core_hard_rst_n),
        .scan_en         (pad_scan_en),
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
        .rate_ack        (rate_ack),
        .rate_rdata      (rate_rdata),
        .rate_ready      (rate_ready),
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
        .st_syntax_error (st_syntax_error),
        .st_converted    (st_converted),
        .st_emergency    (st_emergency),
        .irq             (pad_irq)
    );

    // lanes, with a fifth lane on chain 0 behind lane 0
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
        if (lane < 4) begin : g_first
            assign lane_scan_in[lane] = pad_scan_in[lane];
        end else begin : g_second
            assign lane_scan_in[lane] = lane_scan_out[lane - 4];
        end

        bronzite_lane u_lane (
            .core_clk          (pad_core_clk),
            .rst_n             (core_rst_n),
            .test_mode         (pad_test_mode),
            .scan_en           (pad_scan_en),
            .scan_in           (lane_scan_in[lane]),
            .scan_out          (lane_scan_out[lane]),
            .lin_data          (lin_data),
            .lin_valid         (lin_valid[lane]),
            .lin_start         (lin_start),
            .lin_end           (lin_end),
            .lin_close         (lin_close),
            .lin_ready         (lin_ready[lane]),
            .rs_req            (rs_req[lane]),
            .rs_write          (rs_write[lane]),
            .rs_program        (rs_program[lane]),
            .rs_wdata          (rs_wdata[lane]),
            .rs_ack            (rs_ack[lane]),
            .rs_rdata          (rs_rdata),
            .lout_data         (lout_data[lane]),
            .lout_valid        (lout_valid[lane]),
            .lout_start        (lout_start[lane]),
            .lout_end          (lout_end[lane]),
            .lout_ready        (lout_ready[lane]),
            .lout_packet_ready (lout_packet_ready[lane]),
            .rc_req            (rc_req[lane]),
            .rc_op             (rc_op[lane]),
            .rc_program        (rc_program[lane]),
            .rc_picture_type   (rc_picture_type[lane]),
            .rc_bytes          (rc_bytes[lane]),
            .rc_ack            (rc_ack[lane]),
            .rc_threshold      (rc_threshold),
            .rc_emergency      (rc_emergency),
            .cfg_enable        (enable),
            .st_idle           (st_idle[lane]),
            .st_syntax_error   (st_syntax_error[lane]),
            .st_converted      (st_converted[lane]),
            .st_emergency      (st_emergency[lane])
        );
    end

    // scan outputs show only in test mode
    // a chain without a lane runs straight from its input here, and the chip's own flops are stitched into it
    // in layout
    for (genvar chain = 0; chain < 4; chain++) begin : g_scan_out
        if (chain + 4 < NUM_LANES) begin : g_two
            assign pad_scan_out[chain] = pad_test_mode & lane_scan_out[chain + 4];
        end else if (chain < NUM_LANES) begin : g_one
            assign pad_scan_out[chain] = pad_test_mode & lane_scan_out[chain];
        end else begin : g_none
            assign pad_scan_out[chain] = pad_test_mode & pad_scan_in[chain];
        end
    end

endmodule
