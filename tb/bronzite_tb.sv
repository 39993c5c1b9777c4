module bronzite_tb;

  // delays below are set at run time and are never zero
  // verilator lint_off ZERODLY

  localparam int NONE = -1;
  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_CONFIG = 15'h0001;
  localparam logic [14:0] ADDR_CONTROL = 15'h0002;
  localparam logic [14:0] ADDR_STATUS = 15'h0003;
  localparam logic [14:0] ADDR_IRQ_STATUS = 15'h0004;
  localparam logic [14:0] ADDR_IRQ_MASK = 15'h0005;
  localparam logic [14:0] ADDR_COUNTERS = 15'h0010;
  localparam logic [14:0] ADDR_MAP = 15'h0100;
  localparam logic [14:0] ADDR_RATE = 15'h0200;
  localparam int COUNTER_EMERGENCIES = 6;

  // a variable bound keeps the simulator from unrolling the program loops
  int program_total = 64;

  logic core_clk;
  logic if_clk;
  logic rst_n;
  logic [7:0] in_data;
  logic in_valid;
  logic in_start;
  logic in_end;
  logic in_ready;
  logic [7:0] out_data;
  logic out_valid;
  logic out_start;
  logic out_end;
  logic out_ready;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic checking;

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
    .out_ready (out_ready),
    .core_clk  (core_clk),
    .if_clk    (if_clk),
    .rst_n     (rst_n),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bronzite_tb_source u_source (
    .if_clk   (if_clk),
    .in_ready (in_ready),
    .in_data  (in_data),
    .in_valid (in_valid),
    .in_start (in_start),
    .in_end   (in_end)
  );

  bronzite_tb_sink u_sink (
    .if_clk    (if_clk),
    .enabled   (checking),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_end   (out_end),
    .out_ready (out_ready)
  );

  bronzite_tb_spi u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // clocks, unrelated in phase
  real period_ns;
  int unsigned core_half_ps;

  initial begin
    period_ns = 8.474;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ps = int'(period_ns * 500.0);
    core_clk = 1'b0;
    #1.3ns;
    forever begin
      #(core_half_ps * 1ps);
      core_clk = ~core_clk;
    end
  end

  // test mode clocks the interface registers from core_clk, so the source and sink follow it there
  initial begin
    if_clk = 1'b0;
    #7.7ns;
    forever begin
      if (test_mode === 1'b1) begin
        @(core_clk);
        if_clk = core_clk;
      end else begin
        #10ns;
        if_clk = ~if_clk;
      end
    end
  end

  // bench state
  string test_name;
  string case_root;
  int num_lanes;
  int errors;
  longint registers_compared;
  int cases_checked;
  int random_seed;

  logic [15:0] shadow_map [64];
  logic [15:0] shadow_budget [64];
  logic [15:0] shadow_size [64];
  logic [15:0] shadow_base [64];
  logic [15:0] shadow_control;
  logic [15:0] shadow_irq_mask;
  bit counters_zero;

  // the case in hand
  logic [31:0] config_word [4096];
  int config_count;
  logic [15:0] expected_count [7];
  bit [63:0] case_programs;
  int case_lane [64];
  logic [15:0] expected_word [1 << 18];
  logic [15:0] model_fullness [64];

  // reset and ready observation
  bit reset_seen;
  int ready_low_run;
  bit capture_rise;
  int valid_low_run;
  int longest_valid_low;
  realtime captured_rise_ns;
  int captured_low_run;

  // rst_n starts high so that its first assertion is an edge: a flop behind a
  // clock gate that is closed at a random start only sees its reset on that edge
  initial begin
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'h0;
    checking = 1'b0;
    errors = 0;
    registers_compared = 0;
    cases_checked = 0;
    num_lanes = 4;
    config_count = 0;
    case_programs = '0;
    counters_zero = 1'b1;
    reset_seen = 1'b0;
    ready_low_run = 0;
    capture_rise = 1'b0;
    valid_low_run = 0;
    longest_valid_low = 0;
    captured_rise_ns = 0.0;
    captured_low_run = 0;
    for (int i = 0; i < 7; i++)
      expected_count[i] = 16'h0000;
    reset_shadow();
    random_seed = 1;
    void'($value$plusargs("seed=%d", random_seed));
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t ns: %s", $realtime / 1.0ns, text);
  endfunction

  function automatic int total_errors();
    return errors + u_source.errors + u_sink.errors + u_spi.errors;
  endfunction

  task automatic finish_run();
    checking = 1'b0;
    $display("compared %0d output bytes (%0d loose) in %0d packets, %0d input beats accepted",
             u_sink.bytes_compared, u_sink.bytes_loose, u_sink.packets_seen, u_source.accepted_beats);
    $display("compared %0d register reads over %0d SPI frames, %0d cases checked in full",
             registers_compared, u_spi.frames, cases_checked);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog over the whole run
  initial begin
    int limit_us;

    limit_us = 30000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: run did not end within %0d us", limit_us));
    finish_run();
  end

  // reset and handshake observation on if_clk
  always @(posedge if_clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1)
      counters_zero = 1'b0;
    valid_low_run = (out_valid === 1'b0) ? valid_low_run + 1 : 0;
    if (capture_rise && valid_low_run > longest_valid_low)
      longest_valid_low = valid_low_run;
    if (in_ready === 1'b1) begin
      if (ready_low_run != 0 && capture_rise) begin
        capture_rise = 1'b0;
        captured_low_run = ready_low_run;
        captured_rise_ns = $realtime / 1.0ns;
      end
      ready_low_run = 0;
    end else
      ready_low_run++;
    if (checking) begin
      if ($isunknown(in_ready))
        fail("in_ready is unknown");
      if ($isunknown(irq))
        fail("irq is unknown");
      if (test_mode === 1'b0 && scan_out !== 4'h0)
        fail($sformatf("scan_out is %b outside test mode", scan_out));
      if (reset_seen && rst_n === 1'b0) begin
        if (in_ready !== 1'b0)
          fail("in_ready is high while rst_n is asserted");
        if (out_valid !== 1'b0)
          fail("out_valid is high while rst_n is asserted");
        if (irq !== 1'b0)
          fail("irq is high while rst_n is asserted");
      end
    end
  end

  // registers

  function automatic void reset_shadow();
    for (int p = 0; p < program_total; p++) begin
      shadow_map[p] = 16'(p % num_lanes);
      shadow_budget[p] = 16'h0000;
      shadow_size[p] = 16'h0000;
      shadow_base[p] = 16'h0000;
    end
    shadow_control = 16'h0001;
    shadow_irq_mask = 16'h0000;
    counters_zero = 1'b1;
  endfunction

  task automatic reg_write(input logic [14:0] addr, input logic [15:0] data);
    int index;

    u_spi.write(addr, data);
    index = int'(addr);
    if (addr >= ADDR_MAP && addr < ADDR_MAP + 64)
      shadow_map[index - 'h100] = data & 16'h0007;
    else if (addr >= ADDR_RATE && addr < ADDR_RATE + 256) begin
      case (addr[1:0])
        2'd0: shadow_budget[(index - 'h200) >> 2] = data;
        2'd1: shadow_size[(index - 'h200) >> 2] = data;
        2'd2: shadow_base[(index - 'h200) >> 2] = data & 16'h00ff;
        default: ;
      endcase
    end else if (addr == ADDR_CONTROL)
      shadow_control = data & 16'h0001;
    else if (addr == ADDR_IRQ_MASK)
      shadow_irq_mask = data & 16'h007f;
  endtask

  task automatic reg_read(input logic [14:0] addr, output logic [15:0] data);
    u_spi.read(addr, data);
  endtask

  task automatic reg_check(input logic [14:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] value;

    u_spi.read(addr, value);
    registers_compared++;
    if (value !== expected)
      fail($sformatf("%s (0x%04h) reads 0x%04h, expected 0x%04h", what, addr, value, expected));
  endtask

  // a write only where the register does not already hold the value
  task automatic reg_update(input logic [14:0] addr, input logic [15:0] data);
    int index;

    index = int'(addr);
    if (addr >= ADDR_MAP && addr < ADDR_MAP + 64 && shadow_map[index - 'h100] == (data & 16'h0007))
      return;
    if (addr >= ADDR_RATE && addr < ADDR_RATE + 256) begin
      int p;

      p = (index - 'h200) >> 2;
      if (addr[1:0] == 2'd0 && shadow_budget[p] == data)
        return;
      if (addr[1:0] == 2'd1 && shadow_size[p] == data)
        return;
      if (addr[1:0] == 2'd2 && shadow_base[p] == (data & 16'h00ff))
        return;
    end
    if (addr == ADDR_CONTROL && shadow_control == data)
      return;
    if (addr == ADDR_IRQ_MASK && shadow_irq_mask == data)
      return;
    reg_write(addr, data);
  endtask

  task automatic apply_reset(input int length_ns);
    reset_seen = 1'b1;
    rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
    reset_shadow();
  endtask

  task automatic read_lane_count();
    logic [15:0] value;

    reg_read(ADDR_CONFIG, value);
    registers_compared++;
    if (value[15:3] != 0 || value[2:0] < 3 || value[2:0] > 5) begin
      fail($sformatf("CONFIG reads 0x%04h, expected a lane count of 3 to 5", value));
      num_lanes = 4;
    end else
      num_lanes = int'(value[2:0]);
    for (int p = 0; p < program_total; p++)
      shadow_map[p] = 16'(p % num_lanes);
  endtask

  // event counters, cleared where they may be nonzero
  task automatic clear_events();
    if (!counters_zero)
      for (int i = 0; i < 7; i++)
        reg_write(ADDR_COUNTERS + 15'(i), 16'hffff);
    reg_write(ADDR_IRQ_STATUS, 16'h007f);
    counters_zero = 1'b1;
  endtask

  task automatic check_counts(input string what, input bit move_done);
    logic [15:0] value;
    logic [6:0] irq_expected;
    string names [7];

    names = '{"ERR_HEADER", "ERR_FRAMING", "ERR_SWITCH", "ERR_SYNTAX", "ERR_MAP", "CONVERTED", "EMERGENCIES"};
    irq_expected = {move_done, 6'b000000};
    for (int i = 0; i < 7; i++) begin
      reg_read(ADDR_COUNTERS + 15'(i), value);
      registers_compared++;
      if (value !== expected_count[i])
        fail($sformatf("%s: %s reads %0d, expected %0d", what, names[i], value, expected_count[i]));
      if (value != 0)
        counters_zero = 1'b0;
      if (i < 5 && expected_count[i] != 0)
        irq_expected[i] = 1'b1;
      if (i == COUNTER_EMERGENCIES && expected_count[i] != 0)
        irq_expected[5] = 1'b1;
    end
    reg_read(ADDR_IRQ_STATUS, value);
    registers_compared++;
    if (value !== {9'b0, irq_expected})
      fail($sformatf("%s: IRQ_STATUS reads 0x%04h, expected 0x%04h", what, value, {9'b0, irq_expected}));
  endtask

  // case files

  function automatic bit file_exists(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  function automatic bit case_exists(input string name);
    return file_exists({case_root, "/", name, "/input.hex"});
  endfunction

  function automatic string choose_case(input string first, input string second);
    string name;

    if ($value$plusargs("case=%s", name))
      return name;
    if (case_exists(first) || second == "")
      return first;
    return second;
  endfunction

  function automatic int relabel(input int program_number, input int offset);
    return (program_number + offset) % 64;
  endfunction

  function automatic bit [63:0] relabel_set(input bit [63:0] programs, input int offset);
    bit [63:0] result;

    result = '0;
    for (int p = 0; p < program_total; p++)
      if (programs[p])
        result[relabel(p, offset)] = 1'b1;
    return result;
  endfunction

  // smallest offset that moves a set of programs clear of those in use
  function automatic int free_offset(input bit [63:0] programs, input bit [63:0] used);
    for (int offset = 1; offset < program_total; offset++)
      if ((relabel_set(programs, offset) & used) == '0)
        return offset;
    return NONE;
  endfunction

  function automatic int free_program(input bit [63:0] used);
    for (int p = program_total - 1; p >= 0; p--)
      if (!used[p])
        return p;
    return NONE;
  endfunction

  // beats go to the source, expected bytes to the sink, config and counts stay here
  task automatic load_case(input string name, input int offset, input bit [63:0] mask);
    string path;
    int file;

    path = {case_root, "/", name};
    $display("case %s, programs offset by %0d", name, offset);
    u_source.load({path, "/input.hex"}, offset);
    case_programs = '0;
    for (int p = 0; p < program_total; p++)
      if (u_source.programs_present[relabel(p, offset)] && mask[p])
        case_programs[p] = 1'b1;
    for (int p = 0; p < program_total; p++)
      if (u_sink.mode[p] == 1)
        u_sink.forget_program(p);
    for (int p = 0; p < program_total; p++)
      if (case_programs[p])
        u_sink.expect_program(relabel(p, offset));
    u_sink.load({path, "/expected.hex"}, offset, mask);
    u_source.send_mask = relabel_set(mask, offset);

    for (int i = 0; i < 4096; i++)
      config_word[i] = 32'hffffffff;
    config_count = 0;
    file = $fopen({path, "/config.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({path, "/config.hex"}, config_word);
      while (config_count < 4096 && config_word[config_count] != 32'hffffffff)
        config_count++;
    end

    for (int i = 0; i < 7; i++)
      expected_count[i] = 16'hffff;
    file = $fopen({path, "/counts.hex"}, "r");
    if (file == 0)
      fail($sformatf("cannot open %s/counts.hex", path));
    else begin
      $fclose(file);
      $readmemh({path, "/counts.hex"}, expected_count);
    end

    for (int p = 0; p < program_total; p++)
      case_lane[p] = p % num_lanes;
    for (int i = 0; i < config_count; i++) begin
      int addr;

      addr = int'(config_word[i][31:16]);
      if (addr >= 'h100 && addr < 'h140)
        case_lane[addr - 'h100] = int'(config_word[i][2:0]);
    end
  endtask

  // the case's register writes, relabelled, with lanes from lane_choice where it is set
  task automatic apply_config(input int offset, input bit [63:0] mask, input int lane_choice [64]);
    for (int i = 0; i < config_count; i++) begin
      logic [15:0] addr;
      logic [15:0] data;

      addr = config_word[i][31:16];
      data = config_word[i][15:0];
      if (addr >= 16'h0100 && addr < 16'h0140)
        continue;
      if (addr >= 16'h0200 && addr < 16'h0300) begin
        int p;

        p = (int'(addr) - 'h200) >> 2;
        if (!mask[p])
          continue;
        addr = 16'h0200 + 16'(relabel(p, offset) * 4) + (addr & 16'h0003);
      end
      reg_update(addr[14:0], data);
    end
    for (int p = 0; p < program_total; p++)
      if (case_programs[p]) begin
        int lane;

        lane = (lane_choice[p] == NONE) ? case_lane[p] : lane_choice[p];
        reg_update(ADDR_MAP + 15'(relabel(p, offset)), 16'(lane));
      end
    for (int p = 0; p < program_total; p++) begin
      u_source.lane_of[p] = int'(shadow_map[p]);
      u_source.move_to[p] = NONE;
    end
  endtask

  function automatic void no_lane_choice(output int lane_choice [64]);
    for (int p = 0; p < program_total; p++)
      lane_choice[p] = NONE;
  endfunction

  // wait for every checked byte, and fail when nothing moves for stall_us
  task automatic wait_drained(input string what, input int stall_us);
    longint progress;
    longint last_progress;
    int quiet_us;

    last_progress = -1;
    quiet_us = 0;
    while (u_source.busy || u_sink.pending() != 0) begin
      #1us;
      progress = u_source.accepted_beats + u_sink.beats_seen;
      if (progress == last_progress)
        quiet_us++;
      else
        quiet_us = 0;
      last_progress = progress;
      if (quiet_us >= stall_us) begin
        fail($sformatf("%s: no transfer for %0d us, %0d bytes outstanding, source %s, in_ready %b, out_valid %b",
                       what, stall_us, u_sink.pending(), u_source.busy ? "busy" : "done", in_ready, out_valid));
        report_outstanding();
        finish_run();
      end
    end
    #2us;
    u_sink.check_complete();
  endtask

  task automatic report_outstanding();
    foreach (u_source.recent_packets[i])
      $display("  sent %s", u_source.recent_packets[i]);
    for (int p = 0; p < program_total; p++)
      if (u_sink.mode[p] == 1 && u_sink.expected_byte[p].size() != 0)
        $display("  program %0d: %0d of %0d bytes received, %0d of its packets sent",
                 p, u_sink.matched[p], u_sink.matched[p] + longint'(u_sink.expected_byte[p].size()),
                 u_source.sent_packets[p]);
  endtask

  // a unit that a lane outputs at once (sequence_end_code)
  task automatic load_probe(input int program_number, input bit [1:0] header_bits);
    u_source.clear();
    add_probe(program_number, header_bits);
  endtask

  task automatic add_probe(input int program_number, input bit [1:0] header_bits);
    u_source.append(1'b1, 1'b0, {header_bits, 6'(program_number)});
    u_source.append(1'b0, 1'b0, 8'h00);
    u_source.append(1'b0, 1'b0, 8'h00);
    u_source.append(1'b0, 1'b0, 8'h01);
    u_source.append(1'b0, 1'b1, 8'hb7);
    u_source.index_packets();
    u_source.scheduled = 1'b0;
    u_source.offer_percent = 100;
    u_source.send_mask = '1;
    if (header_bits == 2'b00) begin
      u_sink.expect_program(program_number);
      u_sink.push_expected(program_number, 8'h00);
      u_sink.push_expected(program_number, 8'h00);
      u_sink.push_expected(program_number, 8'h01);
      u_sink.push_expected(program_number, 8'hb7);
    end
  endtask

  // a probe per lane closes whatever unit a reset left open there
  task automatic load_probes(input int programs [8]);
    u_source.clear();
    for (int lane = 0; lane < num_lanes; lane++)
      add_probe(programs[lane], 2'b00);
    u_source.index_packets();
  endtask

  task automatic send_beats(input int count, input logic [11:0] beats [8]);
    u_source.clear();
    for (int i = 0; i < count; i++)
      u_source.append(beats[i][9], beats[i][8], beats[i][7:0]);
    u_source.index_packets();
    u_source.scheduled = 1'b0;
    u_source.send();
  endtask

  // the expected fullness of a program after its whole output, by the rate rules
  function automatic logic [23:0] expected_fullness(input int program_number, input logic [15:0] budget);
    longint fullness;
    longint unit_bytes;
    logic [7:0] history [3];
    bit in_unit;
    int i;

    fullness = 0;
    unit_bytes = 0;
    in_unit = 1'b0;
    history = '{8'hff, 8'hff, 8'hff};
    i = 0;
    while (i < (1 << 18) && expected_word[i] != 16'hffff) begin
      if (int'(expected_word[i][13:8]) == program_number) begin
        logic [7:0] data;

        data = expected_word[i][7:0];
        if (history[0] == 8'h00 && history[1] == 8'h00 && history[2] == 8'h01) begin
          // the unit before this start code ends three bytes back
          if (in_unit && budget != 0)
            fullness = (fullness + unit_bytes - 3 > 64'hffffff) ? 64'hffffff : fullness + unit_bytes - 3;
          in_unit = 1'b1;
          unit_bytes = 3;
          if (data == 8'h00 && budget != 0)
            fullness = (fullness > 8 * budget) ? fullness - 8 * budget : 0;
        end
        unit_bytes++;
        history[0] = history[1];
        history[1] = history[2];
        history[2] = data;
      end
      i++;
    end
    if (in_unit && budget != 0)
      fullness = (fullness + unit_bytes > 64'hffffff) ? 64'hffffff : fullness + unit_bytes;
    return 24'(fullness);
  endfunction

  task automatic start_of_run();
    checking = 1'b0;
    #1ns;
    apply_reset(200);
    checking = 1'b1;
    #200ns;
  endtask

  // runs

  task automatic run_case_in_full(input string name, input bit scheduled, input int ready_pattern);
    int lanes [64];

    read_lane_count();
    load_case(name, 0, '1);
    no_lane_choice(lanes);
    apply_config(0, '1, lanes);
    clear_events();
    u_source.scheduled = scheduled;
    u_source.offer_percent = 100;
    u_sink.ready_pattern = ready_pattern;
    u_source.send();
    wait_drained(name, 200);
    check_counts(name, 1'b0);
    cases_checked++;
  endtask

  task automatic run_workload();
    real mbps;

    run_case_in_full(choose_case("workload", ""), 1'b1, 0);
    if (u_source.accepted_beats < 2)
      fail("workload accepted too few beats to measure");
    else begin
      mbps = 8000.0 * real'(u_source.accepted_beats) / (u_source.last_accept_ns - u_source.first_accept_ns);
      $display("workload: %0d beats accepted from %0.1f ns to %0.1f ns", u_source.accepted_beats,
               u_source.first_accept_ns, u_source.last_accept_ns);
      $display("FIGURE input_mbps %0.1f", mbps);
    end
  endtask

  // each lane alone takes every program of the case, relabelled onto free
  // program numbers for each lane after the first
  task automatic run_saturate();
    string name;
    int lanes [64];
    bit [63:0] chosen;
    bit [63:0] used;
    real least;

    name = choose_case("saturate", "workload");
    read_lane_count();
    load_case(name, 0, '1);
    chosen = case_programs;
    used = '0;
    least = 1.0e9;
    for (int lane = 0; lane < num_lanes; lane++) begin
      int offset;
      real beats;
      real span_ns;
      real bits_per_cycle;

      offset = (lane == 0) ? 0 : free_offset(chosen, used);
      if (offset == NONE) begin
        fail("no free program numbers for the saturate passes");
        break;
      end
      used |= relabel_set(chosen, offset);
      load_case(name, offset, chosen);
      for (int p = 0; p < program_total; p++)
        lanes[p] = lane;
      apply_config(offset, chosen, lanes);
      clear_events();
      u_source.scheduled = 1'b1;
      u_source.offer_percent = 100;
      u_source.clear_statistics();
      u_sink.ready_pattern = 0;
      u_source.send();
      wait_drained($sformatf("saturate lane %0d", lane), 200);
      cases_checked++;

      if (u_source.stalled) begin
        beats = real'(u_source.accepted_beats - u_source.accepted_at_stall);
        span_ns = u_source.last_accept_ns - u_source.stall_ns;
      end else begin
        beats = real'(u_source.accepted_beats - 1);
        span_ns = u_source.last_accept_ns - u_source.first_accept_ns;
        $display("note: lane %0d never stopped the input, so its figure is the link rate", lane);
      end
      bits_per_cycle = (span_ns > 0.0) ? 8.0 * beats * period_ns / span_ns : 0.0;
      $display("saturate: lane %0d took %0.0f beats in %0.1f ns after the input first stalled, %0.3f bits per cycle",
               lane, beats, span_ns, bits_per_cycle);
      if (bits_per_cycle < least)
        least = bits_per_cycle;
    end
    $display("FIGURE lane_bits_per_cycle %0.3f", least);
  endtask

  // every program once on each lane, relabelled onto free program numbers after the first pass
  task automatic run_streams();
    string name;
    int lanes [64];
    bit [63:0] chosen;
    bit [63:0] used;

    name = choose_case("streams", "");
    run_case_in_full(name, 1'b1, 2);
    chosen = case_programs;
    used = case_programs;
    for (int shift = 1; shift < num_lanes; shift++) begin
      int offset;

      offset = free_offset(chosen, used);
      if (offset == NONE) begin
        fail("no free program numbers for the rotated streams passes");
        break;
      end
      used |= relabel_set(chosen, offset);
      load_case(name, offset, chosen);
      for (int p = 0; p < program_total; p++)
        lanes[p] = (case_lane[p] + shift) % num_lanes;
      apply_config(offset, chosen, lanes);
      clear_events();
      u_source.scheduled = 1'b1;
      u_source.offer_percent = 100;
      u_sink.ready_pattern = 2;
      u_source.send();
      wait_drained($sformatf("streams shifted by %0d lanes", shift), 200);
      check_counts($sformatf("streams shifted by %0d lanes", shift), 1'b0);
      cases_checked++;
    end

    // header timing cases, in the generator's packet order
    if (case_exists("burst"))
      run_case_in_full("burst", 1'b0, 2);
    if (case_exists("start_tail"))
      run_case_in_full("start_tail", 1'b0, 0);
  endtask

  task automatic run_emergency();
    run_case_in_full(choose_case("emergency", ""), 1'b1, 0);
    if (case_exists("disabled")) begin
      run_case_in_full("disabled", 1'b1, 0);
      reg_write(ADDR_CONTROL, 16'h0001);
    end
  endtask

  // pause a program once it has sent share_percent of its packets and stands
  // inside a unit, or at a unit boundary where at_boundary is set
  task automatic pause_program(input int program_number, input int share_percent, input bit at_boundary,
                               output bit found);
    int total;
    longint last_accepted;
    int quiet_cycles;

    total = u_source.remaining_packets(program_number);
    found = 1'b0;
    last_accepted = -1;
    quiet_cycles = 0;
    while (u_source.busy && u_source.remaining_packets(program_number) != 0) begin
      @(posedge if_clk);
      quiet_cycles = (u_source.accepted_beats == last_accepted) ? quiet_cycles + 1 : 0;
      last_accepted = u_source.accepted_beats;
      if (quiet_cycles == 10000) begin
        fail($sformatf("input stopped for 200 us while waiting for program %0d to stand inside a unit",
                       program_number));
        report_outstanding();
        finish_run();
      end
      if (u_source.remaining_packets(program_number) * 100 <= total * (100 - share_percent)
          && u_source.next_opens_unit(program_number) == at_boundary
          && u_source.open_on_lane[u_source.lane_of[program_number]] == program_number) begin
        u_source.paused[program_number] = 1'b1;
        found = 1'b1;
        return;
      end
    end
  endtask

  task automatic move_program(input int program_number, input int lane, input string what);
    logic [7:0] unit;

    unit = u_source.unit_after_last_sent(program_number);
    $display("move: program %0d from lane %0d to lane %0d inside unit 0x%02h (%s), %0d packets left",
             program_number, u_source.lane_of[program_number], lane, unit, what, u_source.remaining_packets(program_number));
    reg_write(ADDR_MAP + 15'(program_number), 16'(lane));
    #1us;
    u_source.move_to[program_number] = lane;
    u_source.paused[program_number] = 1'b0;
  endtask

  // out_ready is held low from a fifth of the program's remaining packets until
  // 5 us after its move, at most 25 us, so that its old lane still holds a
  // backlog when the next unit goes to an idle lane and the move must wait
  task automatic backlog_move(input int program_number, input int lane, input string what, output bit moved);
    int total;
    realtime moved_at_ns;

    total = u_source.remaining_packets(program_number);
    while (u_source.busy && u_source.remaining_packets(program_number) * 5 > total * 4)
      @(posedge if_clk);
    u_sink.ready_pattern = 1;
    moved_at_ns = 0.0;
    moved = 1'b0;
    fork
      begin
        for (int i = 0; i < 1250 && (moved_at_ns == 0.0 || $realtime / 1.0ns < moved_at_ns + 5000.0); i++)
          @(posedge if_clk);
        u_sink.ready_pattern = 0;
      end
      begin
        pause_program(program_number, 15, 1'b0, moved);
        if (moved) begin
          move_program(program_number, lane, what);
          for (int i = 0; i < 1500 && u_source.lane_of[program_number] != lane; i++)
            @(posedge if_clk);
        end
        moved_at_ns = $realtime / 1.0ns;
        $display("remap: program %0d on lane %0d at %0.0f ns", program_number, u_source.lane_of[program_number],
                 moved_at_ns);
      end
    join
  endtask

  task automatic run_remap();
    string name;
    int lanes [64];
    int shared_program;
    int lone_program;
    int third_program;
    int third_lane;
    int count;
    bit found_shared;
    bit found_lone;
    bit found_back;
    bit found_third;
    logic [15:0] value;

    name = choose_case("remap", "workload");
    found_third = 1'b0;
    read_lane_count();
    load_case(name, 0, '1);

    // lane 0 carries one program alone, the others share lanes 1 to N-2, and the
    // last lane stays free until the lone program moves there
    lone_program = NONE;
    shared_program = NONE;
    count = 0;
    for (int p = 0; p < program_total; p++)
      if (case_programs[p]) begin
        if (lone_program == NONE) begin
          lone_program = p;
          lanes[p] = 0;
        end else begin
          lanes[p] = 1 + count % (num_lanes - 2);
          if (shared_program == NONE)
            shared_program = p;
          count++;
        end
      end else
        lanes[p] = NONE;
    if (shared_program == NONE) begin
      fail($sformatf("case %s needs two programs for the remap run", name));
      return;
    end

    // a third program moves from a unit boundary once another program has opened its old lane
    third_program = NONE;
    for (int p = 0; p < program_total; p++)
      for (int q = 0; q < program_total; q++)
        if (case_programs[p] && case_programs[q] && p != q && p != shared_program && p != lone_program
            && q != lone_program && lanes[p] == lanes[q] && third_program == NONE)
          third_program = p;
    apply_config(0, '1, lanes);
    clear_events();
    u_source.scheduled = 1'b1;
    u_source.offer_percent = 100;
    u_sink.ready_pattern = 0;

    u_source.start();
    #100ns;

    $display("remap: program %0d alone on lane %0d, program %0d shares lane %0d",
             lone_program, u_source.lane_of[lone_program], shared_program, u_source.lane_of[shared_program]);
    backlog_move(lone_program, num_lanes - 1, "alone on its lane, to the free lane", found_lone);
    if (!found_lone)
      fail($sformatf("program %0d never stood inside a unit", lone_program));
    backlog_move(lone_program, 0, "off the last lane, back to its own lane", found_back);
    if (!found_back)
      fail($sformatf("program %0d never stood inside a unit on the last lane", lone_program));

    if (third_program != NONE) begin
      pause_program(third_program, 10, 1'b1, found_third);
      if (found_third) begin
        third_lane = u_source.lane_of[third_program];
        reg_write(ADDR_MAP + 15'(third_program), 16'h0000);
        #1us;
        u_source.move_to[third_program] = 0;
        for (int i = 0; i < 1500 && u_source.open_on_lane[third_lane] == third_program; i++)
          @(posedge if_clk);
        $display("remap: program %0d moves from lane %0d at a unit boundary, the lane now open for program %0d",
                 third_program, third_lane, u_source.open_on_lane[third_lane]);
        u_source.paused[third_program] = 1'b0;
      end else
        $display("remap: program %0d ended before a move from a unit boundary", third_program);
    end

    backlog_move(shared_program, num_lanes - 1, "from a shared lane, to the lane left free", found_shared);
    if (!found_shared)
      fail($sformatf("program %0d never stood inside a unit", shared_program));
    wait_drained("remap", 200);
    check_counts(name, found_lone || found_shared || found_third);
    reg_read(ADDR_STATUS, value);
    registers_compared++;
    if (value[0] !== 1'b0)
      fail($sformatf("STATUS reads 0x%04h with a move pending after all traffic", value));
    cases_checked++;
    if (case_exists("reopen"))
      run_reopen();
  endtask

  // program 0 leaves lane 0 inside a unit after lane 0 has switched between its two programs, and takes
  // lane 1. The other program of lane 0 waits until program 0 has passed a picture header on lane 1 and lane 1
  // has switched away from it, so that lane 0 opens again only after program 0's newer resume record is
  // written, and program 0 then opens on lane 1 once more.
  task automatic run_reopen();
    int lanes [64];
    int mover;
    int partner;
    bit found;
    bit partner_seen;
    longint pictures;
    int cycles;

    read_lane_count();
    load_case("reopen", 0, '1);
    no_lane_choice(lanes);
    apply_config(0, '1, lanes);
    clear_events();
    u_source.scheduled = 1'b1;
    u_source.offer_percent = 100;
    u_sink.ready_pattern = 0;
    mover = 0;
    partner = num_lanes;
    partner_seen = 1'b0;
    u_source.start();
    #100ns;

    for (cycles = 0; cycles < 20000 && u_source.busy && !partner_seen; cycles++) begin
      @(posedge if_clk);
      partner_seen = u_source.open_on_lane[0] == partner;
    end
    found = 1'b0;
    if (partner_seen)
      pause_program(mover, 20, 1'b0, found);
    if (!found)
      fail($sformatf("program %0d never stood inside a unit on lane 0 after program %0d had opened it", mover, partner));
    else begin
      u_source.paused[partner] = 1'b1;
      pictures = u_source.pictures_sent[mover];
      move_program(mover, 1, "after switches on lane 0, to lane 1");
      for (cycles = 0; cycles < 20000 && u_source.busy && u_source.remaining_packets(mover) != 0
           && !(u_source.lane_of[mover] == 1 && u_source.pictures_sent[mover] > pictures
                && u_source.open_on_lane[1] != mover); cycles++)
        @(posedge if_clk);
      #5us;
      $display("reopen: program %0d on lane %0d after %0d pictures, lane 1 open for program %0d, program %0d resumes",
               mover, u_source.lane_of[mover], u_source.pictures_sent[mover] - pictures, u_source.open_on_lane[1],
               partner);
      if (u_source.lane_of[mover] != 1 || u_source.open_on_lane[1] == mover)
        fail($sformatf("program %0d did not pass a picture on lane 1 before lane 1 switched away", mover));
      u_source.paused[partner] = 1'b0;
    end
    wait_drained("reopen", 200);
    check_counts("reopen", found);
    cases_checked++;
  endtask

  task automatic run_egress();
    string name;
    int lanes [64];
    int paused_program;
    int mover;
    bit found;

    name = choose_case("egress", "workload");
    read_lane_count();
    load_case(name, 0, '1);
    no_lane_choice(lanes);
    apply_config(0, '1, lanes);
    clear_events();
    u_source.scheduled = 1'b1;
    u_source.offer_percent = 100;

    paused_program = NONE;
    for (int p = 0; p < program_total && paused_program == NONE; p++)
      if (case_programs[p])
        paused_program = p;

    // one program pauses inside a unit, out_ready is held low, then toggles
    u_sink.ready_pattern = 2;
    u_sink.ready_percent = 50;
    u_source.start();
    pause_program(paused_program, 25, 1'b0, found);
    if (!found)
      fail($sformatf("program %0d never stood inside a unit", paused_program));
    $display("egress: program %0d paused inside a unit, out_ready held low", paused_program);
    u_sink.ready_pattern = 1;
    #40us;
    $display("egress: after 40 us with out_ready low, in_ready is %b and %0d beats are accepted",
             in_ready, u_source.accepted_beats);

    // a program of the last lane moves to lane 1 while its old lane still holds a full input buffer, so that
    // its next unit may start on lane 1 only once the old lane has parsed and sent all that it holds
    mover = NONE;
    for (int p = 0; p < program_total && mover == NONE; p++)
      if (case_programs[p] && p != paused_program && u_source.lane_of[p] == num_lanes - 1)
        mover = p;
    if (mover == NONE)
      fail("the egress case has no program on the last lane to move");
    else
      move_program(mover, 1, "out_ready low, the old lane full");
    u_sink.ready_pattern = 3;
    #20us;
    u_sink.ready_pattern = 2;
    u_sink.ready_percent = 30;
    #20us;
    $display("egress: program %0d resumes", paused_program);
    u_source.paused[paused_program] = 1'b0;
    u_sink.ready_percent = 70;
    wait_drained("egress", 200);
    u_sink.ready_pattern = 0;
    $display("egress: program %0d on lane %0d", mover, mover == NONE ? NONE : u_source.lane_of[mover]);
    check_counts(name, mover != NONE);
    cases_checked++;
  endtask

  // a reset in mid-traffic, a probe packet in the first cycle after it, then a fresh case
  task automatic run_reset(input string kind);
    string name;
    string second;
    int lanes [64];
    bit [63:0] first_programs;
    bit [63:0] second_programs;
    int offset;
    int probe_program [8];
    bit [63:0] probes;
    int spare_program;
    longint beats_total;
    longint trigger_beats;
    logic [15:0] value;
    int minimum_low;

    // the second case is the first relabelled where the model gives none
    name = choose_case("reset", "workload");
    second = case_exists("reset_second") ? "reset_second" : name;
    read_lane_count();
    no_lane_choice(lanes);
    load_case(name, 0, '1);
    first_programs = case_programs;
    offset = (second == name) ? free_offset(first_programs, first_programs) : 0;
    if (offset == NONE) begin
      fail("the reset case uses too many programs");
      return;
    end
    load_case(second, offset, '1);
    second_programs = relabel_set(case_programs, offset);
    if ((first_programs & second_programs) != '0)
      fail($sformatf("cases %s and %s share programs", name, second));
    // one probe program per lane, on the reset map
    probes = '0;
    for (int lane = 0; lane < num_lanes; lane++) begin
      probe_program[lane] = NONE;
      for (int p = program_total - 1; p >= 0 && probe_program[lane] == NONE; p--)
        if (!first_programs[p] && !second_programs[p] && p % num_lanes == lane) begin
          probe_program[lane] = p;
          probes[p] = 1'b1;
          reg_update(ADDR_MAP + 15'(p), 16'(lane));
        end
    end
    spare_program = free_program(first_programs | second_programs | probes);

    // the second case's settings survive a soft reset
    if (kind != "rst_n")
      apply_config(offset, '1, lanes);
    load_case(name, 0, '1);
    apply_config(0, '1, lanes);
    clear_events();

    // traffic light enough that in_ready falls only for the reset
    u_source.scheduled = 1'b1;
    u_source.offer_percent = 30;
    u_sink.ready_pattern = 0;
    beats_total = 0;
    for (int n = 0; n < u_source.packet_count; n++)
      beats_total += longint'(u_source.packet_length[n]);
    u_source.start();
    trigger_beats = (beats_total * 2 / 5 < 2000) ? beats_total * 2 / 5 : 2000;
    wait (u_source.accepted_beats >= trigger_beats || !u_source.busy);
    if (!u_source.busy)
      fail("the first case ended before the reset");
    for (int p = 0; p < program_total; p++)
      if (first_programs[p])
        u_sink.release_program(p);

    if (kind == "rst_n") begin
      $display("%s: asserted after %0d beats", kind, u_source.accepted_beats);
      // the probe waits on in_ready from inside the reset
      u_source.stop_request = 1'b1;
      #3ns;
      reset_seen = 1'b1;
      rst_n = 1'b0;
      wait (!u_source.busy);
      u_source.stop_request = 1'b0;
      load_probes(probe_program);
      u_source.clear_statistics();
      capture_rise = 1'b1;
      u_source.start();
      #250ns;
      rst_n = 1'b1;
      reset_shadow();
      // the synchroniser holds the ingress in reset for two more edges
      repeat (2) begin
        @(posedge if_clk);
        if (in_ready !== 1'b0)
          fail("in_ready is high within two if_clk edges of the removal of rst_n");
      end
      // the first frame after rst_n writes a rate register, which waits for the table walk
      reg_write(ADDR_RATE + 15'(4 * spare_program), 16'h5a3c);
      reg_check(ADDR_RATE + 15'(4 * spare_program), 16'h5a3c, "RATE_BUDGET after rst_n");
      wait (!u_source.busy);
      $display("%s: in_ready rose at %0.1f ns, probe accepted at %0.1f ns", kind, captured_rise_ns, u_source.first_accept_ns);
      if (u_source.first_accept_ns != captured_rise_ns)
        fail("the probe was not taken in the first cycle after rst_n");
    end else begin
      value = (kind == "core_reset") ? 16'h0101 : 16'h0201;
      minimum_low = (kind == "core_reset") ? int'($floor(16.0 * period_ns / 20.0)) : 16;
      $display("%s: requested after %0d beats", kind, u_source.accepted_beats);
      // the source stops at the first edge with in_ready low after the 40th bit
      // out_ready is held low for the last 2 us of the frame, so that the egress
      // stands inside a packet when the reset lands
      fork
        u_spi.write(ADDR_CONTROL, value | shadow_control);
      join_none
      wait (spi_cs_n === 1'b0);
      #1950ns;
      u_sink.ready_pattern = 1;
      #2000ns;
      u_source.cut_on_stall = 1'b1;
      longest_valid_low = 0;
      capture_rise = 1'b1;
      repeat (150) begin
        if (!u_source.busy)
          break;
        @(posedge if_clk);
      end
      u_source.cut_on_stall = 1'b0;
      u_sink.ready_pattern = 0;
      if (u_source.busy) begin
        fail($sformatf("in_ready did not fall within 3 us of the %s", kind));
        u_source.stop_request = 1'b1;
        wait (!u_source.busy);
        u_source.stop_request = 1'b0;
      end
      load_probes(probe_program);
      u_source.clear_statistics();
      u_source.send();
      wait (!u_spi.busy);
      $display("%s: in_ready low for %0d if_clk cycles until %0.1f ns, probe accepted at %0.1f ns",
               kind, captured_low_run, captured_rise_ns, u_source.first_accept_ns);
      if (captured_low_run < minimum_low)
        fail($sformatf("in_ready was low for %0d cycles during the %s, at least %0d expected", captured_low_run, kind, minimum_low));
      if (longest_valid_low < minimum_low)
        fail($sformatf("out_valid was low for only %0d cycles during the %s, at least %0d expected",
                       longest_valid_low, kind, minimum_low));
      if (u_source.first_accept_ns != captured_rise_ns)
        fail("the probe was not taken in the first cycle after the reset");
      reg_check(ADDR_CONTROL, shadow_control, "CONTROL after the soft reset");
    end

    // let the interrupted programs settle before counting afresh
    u_source.clear_statistics();
    wait_drained($sformatf("%s probe", kind), 200);
    #20us;

    load_case(second, offset, '1);
    apply_config(offset, '1, lanes);
    clear_events();
    u_source.scheduled = 1'b1;
    u_source.offer_percent = 100;
    u_sink.ready_pattern = 2;
    u_sink.ready_percent = 80;
    u_source.send();
    wait_drained($sformatf("%s fresh case", kind), 200);
    check_counts($sformatf("%s fresh case", kind), 1'b0);
    cases_checked++;

    // test_mode bypasses the synchronisers, so the ingress leaves reset with rst_n
    if (kind == "rst_n") begin
      test_mode = 1'b1;
      #100ns;
      apply_reset(200);
      #1us;
      registers_compared++;
      if (in_ready !== 1'b1)
        fail($sformatf("in_ready is %b 1 us after rst_n in test mode", in_ready));
      if (out_valid !== 1'b0 || irq !== 1'b0)
        fail($sformatf("out_valid is %b and irq %b 1 us after rst_n in test mode", out_valid, irq));

      // a probe on every lane must pass through in test mode
      u_sink.ready_pattern = 0;
      load_probes('{0, 1, 2, 3, 4, 5, 6, 7});
      u_source.send();
      wait_drained("probes in test mode", 50);
      test_mode = 1'b0;
      #100ns;
      apply_reset(200);
      #1us;
      registers_compared++;
      if (in_ready !== 1'b1)
        fail($sformatf("in_ready is %b 1 us after rst_n", in_ready));
    end
  endtask

  task automatic inject(input int count, input logic [11:0] beats [8]);
    send_beats(count, beats);
    #2us;
  endtask

  task automatic check_irq_pin(input logic expected, input string what);
    #200ns;
    registers_compared++;
    if (irq !== expected)
      fail($sformatf("irq is %b, expected %b, %s", irq, expected, what));
  endtask

  task automatic run_spi();
    logic [11:0] beats [8];
    int p;

    // first frames after rst_n
    reg_write(ADDR_IRQ_MASK, 16'h002a);
    reg_check(ADDR_IRQ_MASK, 16'h002a, "IRQ_MASK, first frames after rst_n");
    reg_check(ADDR_ID, 16'h4254, "ID");
    read_lane_count();

    // every writable kind, with patterns that set and clear each bit
    for (int pattern = 0; pattern < 2; pattern++) begin
      logic [15:0] bits;

      bits = pattern == 0 ? 16'ha5c3 : 16'h5a3c;
      reg_write(ADDR_IRQ_MASK, bits);
      reg_check(ADDR_IRQ_MASK, bits & 16'h007f, "IRQ_MASK");
      for (int k = 0; k < 3; k++) begin
        p = (pattern * 29 + k * 21) % 64;
        reg_write(ADDR_MAP + 15'(p), bits >> k);
        reg_check(ADDR_MAP + 15'(p), (bits >> k) & 16'h0007, $sformatf("MAP[%0d]", p));
        reg_write(ADDR_RATE + 15'(4 * p), bits ^ 16'(p));
        reg_write(ADDR_RATE + 15'(4 * p + 1), ~bits);
        reg_write(ADDR_RATE + 15'(4 * p + 2), bits);
        reg_check(ADDR_RATE + 15'(4 * p), bits ^ 16'(p), $sformatf("RATE_BUDGET[%0d]", p));
        reg_check(ADDR_RATE + 15'(4 * p + 1), ~bits, $sformatf("RATE_SIZE[%0d]", p));
        reg_check(ADDR_RATE + 15'(4 * p + 2), bits & 16'h00ff, $sformatf("RATE_BASE[%0d]", p));
      end
    end
    reg_write(ADDR_CONTROL, 16'h0000);
    reg_check(ADDR_CONTROL, 16'h0000, "CONTROL with enable cleared");
    reg_write(ADDR_CONTROL, 16'h0001);
    reg_check(ADDR_CONTROL, 16'h0001, "CONTROL with enable set");

    // read-only and unmapped addresses
    u_spi.write(ADDR_ID, 16'h0000);
    reg_check(ADDR_ID, 16'h4254, "ID after a write");
    u_spi.write(ADDR_RATE + 15'(4 * 5 + 3), 16'hffff);
    reg_check(ADDR_RATE + 15'(4 * 5 + 3), 16'h0000, "RATE_FULLNESS[5] after a write");
    reg_check(ADDR_STATUS, 16'h8000, "STATUS when idle");
    for (int i = 0; i < 6; i++) begin
      logic [14:0] unmapped [6];

      unmapped = '{15'h0006, 15'h000f, 15'h0017, 15'h0140, 15'h0300, 15'h7fff};
      u_spi.write(unmapped[i], 16'hffff);
      reg_check(unmapped[i], 16'h0000, "an unmapped address");
    end

    // frames cut short and frames too long
    u_spi.write_bits(ADDR_IRQ_MASK, 16'h0055, 37);
    reg_check(ADDR_IRQ_MASK, shadow_irq_mask, "IRQ_MASK after a frame cut in the data");
    u_spi.write_bits(ADDR_MAP + 15'd7, 16'h0002, 13);
    reg_check(ADDR_MAP + 15'd7, shadow_map[7], "MAP[7] after a frame cut in the address");
    u_spi.read_bits(ADDR_ID, 30);
    u_spi.write_bits(ADDR_IRQ_MASK, 16'h0041, 48);
    shadow_irq_mask = 16'h0041;
    reg_check(ADDR_IRQ_MASK, 16'h0041, "IRQ_MASK after a frame of 48 bits");

    // interrupt status set by events and cleared by writing ones
    foreach (beats[i])
      beats[i] = 12'h000;
    reg_write(ADDR_IRQ_MASK, 16'h0000);
    beats[0] = {2'b00, 1'b1, 1'b0, 8'h40 | 8'(num_lanes)};
    beats[1] = {2'b00, 1'b0, 1'b1, 8'h00};
    inject(2, beats);
    beats[0] = {2'b00, 1'b0, 1'b0, 8'h12};
    inject(1, beats);
    reg_check(ADDR_IRQ_STATUS, 16'h0003, "IRQ_STATUS after a header and a framing error");
    check_irq_pin(1'b0, "with IRQ_MASK clear");
    reg_write(ADDR_IRQ_MASK, 16'h0002);
    check_irq_pin(1'b1, "with the framing bit set and unmasked");
    reg_write(ADDR_IRQ_STATUS, 16'h0000);
    reg_check(ADDR_IRQ_STATUS, 16'h0003, "IRQ_STATUS after writing zeros");
    reg_write(ADDR_IRQ_STATUS, 16'h0002);
    reg_check(ADDR_IRQ_STATUS, 16'h0001, "IRQ_STATUS after clearing the framing bit");
    check_irq_pin(1'b0, "with only a masked bit set");
    reg_write(ADDR_IRQ_MASK, 16'h0001);
    check_irq_pin(1'b1, "with the header bit set and unmasked");
    reg_write(ADDR_IRQ_STATUS, 16'h0001);
    check_irq_pin(1'b0, "after clearing the header bit");
    reg_check(ADDR_IRQ_STATUS, 16'h0000, "IRQ_STATUS after clearing both bits");
    reg_check(ADDR_COUNTERS, 16'h0001, "ERR_HEADER");
    reg_check(ADDR_COUNTERS + 15'd1, 16'h0001, "ERR_FRAMING");
    u_spi.write(ADDR_COUNTERS, 16'h0000);
    reg_check(ADDR_COUNTERS, 16'h0000, "ERR_HEADER after a write");
    reg_check(ADDR_COUNTERS + 15'd1, 16'h0001, "ERR_FRAMING after a write to ERR_HEADER");

    // settings and rate entries kept across soft resets
    p = 21;
    reg_write(ADDR_CONTROL, 16'h0101);
    reg_check(ADDR_RATE + 15'(4 * p), shadow_budget[p], "RATE_BUDGET just after a core soft reset");
    reg_check(ADDR_RATE + 15'(4 * p + 3), 16'h0000, "RATE_FULLNESS just after a core soft reset");
    reg_write(ADDR_MAP + 15'(p), 16'h0002);
    reg_check(ADDR_MAP + 15'(p), 16'h0002, "MAP written just after a core soft reset");
    reg_check(ADDR_CONTROL, 16'h0001, "CONTROL after a core soft reset");
    reg_check(ADDR_IRQ_MASK, shadow_irq_mask, "IRQ_MASK after a core soft reset");
    reg_check(ADDR_COUNTERS + 15'd1, 16'h0001, "ERR_FRAMING after a core soft reset");
    reg_write(ADDR_CONTROL, 16'h0201);
    reg_check(ADDR_RATE + 15'(4 * p + 2), shadow_base[p], "RATE_BASE just after an interface soft reset");
    reg_check(ADDR_CONTROL, 16'h0001, "CONTROL after an interface soft reset");
    reg_check(ADDR_STATUS, 16'h8000, "STATUS after the soft resets");

    // the path still works after both
    load_probe(3, 2'b00);
    u_source.send();
    wait_drained("spi probe", 100);
  endtask

  task automatic run_errors();
    string name;
    logic [11:0] beats [8];
    bit [63:0] used;
    int program_number;
    logic [15:0] value;

    name = choose_case("errors", "");
    run_case_in_full(name, 1'b0, 0);

    used = case_programs;
    program_number = free_program(used);
    clear_events();
    for (int i = 0; i < 7; i++)
      expected_count[i] = 16'h0000;
    foreach (beats[i])
      beats[i] = 12'h000;

    // header error
    load_probe(program_number, 2'b10);
    u_source.send();
    #2us;
    expected_count[0]++;

    // framing errors
    beats[0] = {2'b00, 1'b0, 1'b0, 8'h00};
    inject(1, beats);
    beats[0] = {2'b00, 1'b1, 1'b1, 8'(program_number)};
    inject(1, beats);
    expected_count[1] += 2;

    // switch errors, one with only two stream bytes
    beats[0] = {2'b00, 1'b1, 1'b0, 8'(program_number)};
    beats[1] = {2'b00, 1'b0, 1'b0, 8'h12};
    beats[2] = {2'b00, 1'b0, 1'b0, 8'h34};
    beats[3] = {2'b00, 1'b0, 1'b1, 8'h56};
    inject(4, beats);
    beats[1] = {2'b00, 1'b0, 1'b0, 8'h00};
    beats[2] = {2'b00, 1'b0, 1'b1, 8'h00};
    inject(3, beats);
    expected_count[2] += 2;

    // map error, then the last lane itself
    reg_write(ADDR_MAP + 15'(program_number), 16'(num_lanes));
    load_probe(program_number, 2'b00);
    u_sink.forget_program(program_number);
    u_sink.expect_program(program_number);
    u_source.send();
    #2us;
    expected_count[4]++;
    reg_write(ADDR_MAP + 15'(program_number), 16'(num_lanes - 1));
    load_probe(program_number, 2'b00);
    u_source.send();
    wait_drained("probe on the last lane", 100);

    // move to lane 0
    reg_write(ADDR_MAP + 15'(program_number), 16'h0000);
    load_probe(program_number, 2'b00);
    u_source.send();
    wait_drained("probe after a move", 100);
    check_counts("injected errors", 1'b1);

    // each interrupt bit alone
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (bit_index == 3 || bit_index == 5)
        continue;
      reg_write(ADDR_IRQ_MASK, 16'(1 << bit_index));
      check_irq_pin(1'b1, $sformatf("with IRQ bit %0d unmasked", bit_index));
      reg_write(ADDR_IRQ_STATUS, 16'(1 << bit_index));
      check_irq_pin(1'b0, $sformatf("after clearing IRQ bit %0d", bit_index));
    end
    reg_check(ADDR_IRQ_STATUS, 16'h0000, "IRQ_STATUS after clearing each bit");
    reg_write(ADDR_IRQ_MASK, 16'h0000);
    for (int i = 0; i < 5; i++) begin
      u_spi.write(ADDR_COUNTERS + 15'(i), 16'h0001);
      reg_check(ADDR_COUNTERS + 15'(i), 16'h0000, "a counter after a write");
    end
    reg_read(ADDR_STATUS, value);
    registers_compared++;
    if (value[0] !== 1'b0)
      fail($sformatf("STATUS reads 0x%04h with a move pending", value));
  endtask

  task automatic run_rate();
    string name;

    name = choose_case("rate", "workload");
    run_case_in_full(name, 1'b1, 0);
    for (int i = 0; i < (1 << 18); i++)
      expected_word[i] = 16'hffff;
    $readmemh({case_root, "/", name, "/expected.hex"}, expected_word);
    for (int p = 0; p < program_total; p++)
      model_fullness[p] = 16'hffff;
    if (file_exists({case_root, "/", name, "/fullness.hex"}))
      $readmemh({case_root, "/", name, "/fullness.hex"}, model_fullness);
    else
      fail($sformatf("case %s has no fullness.hex", name));

    // fullness follows the case's unit sizes and the picture drains
    for (int p = 0; p < program_total; p++)
      if (case_programs[p]) begin
        logic [23:0] fullness;

        fullness = expected_fullness(p, shadow_budget[p]);
        if (fullness[21:6] != model_fullness[p])
          $display("note: program %0d, the rate rules give fullness 0x%04h from the expected bytes, the model 0x%04h",
                   p, fullness[21:6], model_fullness[p]);
        reg_check(ADDR_RATE + 15'(4 * p + 3), model_fullness[p], $sformatf("RATE_FULLNESS[%0d]", p));
        reg_check(ADDR_RATE + 15'(4 * p), shadow_budget[p], $sformatf("RATE_BUDGET[%0d]", p));
        reg_check(ADDR_RATE + 15'(4 * p + 1), shadow_size[p], $sformatf("RATE_SIZE[%0d]", p));
        reg_check(ADDR_RATE + 15'(4 * p + 2), shadow_base[p], $sformatf("RATE_BASE[%0d]", p));
      end

    // a core soft reset clears fullness and keeps the settings
    reg_write(ADDR_CONTROL, 16'h0100 | shadow_control);
    for (int p = 0; p < program_total; p++)
      if (case_programs[p]) begin
        reg_check(ADDR_RATE + 15'(4 * p + 3), 16'h0000, $sformatf("RATE_FULLNESS[%0d] after a core soft reset", p));
        reg_check(ADDR_RATE + 15'(4 * p), shadow_budget[p], $sformatf("RATE_BUDGET[%0d] after a core soft reset", p));
      end
  endtask

  // each run is a process of its own, started once the common reset is done
  bit started;
  int test_index;
  string test_names [12] = '{"workload", "saturate", "streams", "emergency", "remap", "egress",
                             "core_reset", "if_reset", "rst_n", "spi", "errors", "rate"};

  initial begin
    started = 1'b0;
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, random_seed, period_ns);
    test_index = NONE;
    foreach (test_names[i])
      if (test_names[i] == test_name)
        test_index = i;
    if (test_index == NONE) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    start_of_run();
    started = 1'b1;
  end

  initial begin
    wait (started && test_index == 0);
    run_workload();
    finish_run();
  end

  initial begin
    wait (started && test_index == 1);
    run_saturate();
    finish_run();
  end

  initial begin
    wait (started && test_index == 2);
    run_streams();
    finish_run();
  end

  initial begin
    wait (started && test_index == 3);
    run_emergency();
    finish_run();
  end

  initial begin
    wait (started && test_index == 4);
    run_remap();
    finish_run();
  end

  initial begin
    wait (started && test_index == 5);
    run_egress();
    finish_run();
  end

  initial begin
    wait (started && test_index == 6);
    run_reset("core_reset");
    finish_run();
  end

  initial begin
    wait (started && test_index == 7);
    run_reset("if_reset");
    finish_run();
  end

  initial begin
    wait (started && test_index == 8);
    run_reset("rst_n");
    finish_run();
  end

  initial begin
    wait (started && test_index == 9);
    run_spi();
    finish_run();
  end

  initial begin
    wait (started && test_index == 10);
    run_errors();
    finish_run();
  end

  initial begin
    wait (started && test_index == 11);
    run_rate();
    finish_run();
  end

endmodule
