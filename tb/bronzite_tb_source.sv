module bronzite_tb_source (
  input  logic       if_clk,
  input  logic       in_ready,
  output logic [7:0] in_data,
  output logic       in_valid,
  output logic       in_start,
  output logic       in_end
);

  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_PACKETS = 1 << 14;
  localparam int NONE = -1;

  // a variable bound keeps the simulator from unrolling the program loops
  int program_total = 64;

  // beats as in input.hex (start, end, data)
  logic [11:0] beat_word [MAX_BEATS];
  int beat_count;

  // packets of a well-formed beat list
  int packet_first [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  int packet_program [MAX_PACKETS];
  bit packet_opens_unit [MAX_PACKETS];
  logic [7:0] packet_unit [MAX_PACKETS];
  bit packet_picture [MAX_PACKETS];
  int packet_count;
  bit well_formed;
  bit [63:0] programs_present;
  int program_packets [64][$];

  // scheduling, set by the test
  bit scheduled;
  int offer_percent;
  int lane_of [64];
  int move_to [64];
  int open_on_lane [8];
  bit [63:0] paused;
  bit [63:0] send_mask;
  bit stop_request;
  bit cut_on_stall;

  // results
  bit busy;
  bit was_cut;
  longint accepted_beats;
  longint sent_packets [64];
  longint pictures_sent [64];
  realtime first_accept_ns;
  realtime last_accept_ns;
  bit stalled;
  realtime stall_ns;
  longint accepted_at_stall;
  int errors;

  realtime aligned_at;
  string recent_packets [$];
  int random_seed;
  int unsigned random_state;

  initial begin
    in_data = 8'h00;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_end = 1'b0;
    beat_count = 0;
    packet_count = 0;
    well_formed = 1'b1;
    programs_present = '0;
    scheduled = 1'b0;
    offer_percent = 100;
    paused = '0;
    send_mask = '1;
    stop_request = 1'b0;
    cut_on_stall = 1'b0;
    busy = 1'b0;
    was_cut = 1'b0;
    errors = 0;
    aligned_at = -1.0;
    for (int lane = 0; lane < 8; lane++)
      open_on_lane[lane] = NONE;
    for (int p = 0; p < program_total; p++) begin
      lane_of[p] = p % 4;
      move_to[p] = NONE;
      sent_packets[p] = 0;
      pictures_sent[p] = 0;
    end
    clear_statistics();
    random_seed = 1;
    void'($value$plusargs("seed=%d", random_seed));
    random_state = 32'h9e3779b9 ^ 32'(random_seed);
  end

  // a generator of its own, so that +seed alone sets the traffic in every simulator
  function automatic int unsigned random_below(input int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % bound;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ns source: %s", $realtime / 1.0ns, text);
  endfunction

  function automatic void clear_statistics();
    accepted_beats = 0;
    first_accept_ns = 0.0;
    last_accept_ns = 0.0;
    stalled = 1'b0;
    stall_ns = 0.0;
    accepted_at_stall = 0;
  endfunction

  function automatic void clear();
    beat_count = 0;
    packet_count = 0;
    well_formed = 1'b1;
    programs_present = '0;
    for (int p = 0; p < program_total; p++)
      program_packets[p].delete();
  endfunction

  function automatic void append(input bit start, input bit last, input logic [7:0] data);
    beat_word[beat_count] = {2'b00, start, last, data};
    beat_count++;
  endfunction

  // load a case's beats, adding offset to every program number
  task automatic load(input string path, input int offset);
    int file;

    clear();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < MAX_BEATS; i++)
      beat_word[i] = 12'hfff;
    $readmemh(path, beat_word);
    while (beat_count < MAX_BEATS && beat_word[beat_count] != 12'hfff)
      beat_count++;
    for (int i = 0; i < beat_count; i++)
      if (beat_word[i][9] && beat_word[i][7:6] == 2'b00)
        beat_word[i][5:0] = 6'((int'(beat_word[i][5:0]) + offset) % 64);
    index_packets();
  endtask

  // split the beats into packets and note where units begin
  function automatic void index_packets();
    logic [7:0] history [64][3];
    int b;

    packet_count = 0;
    well_formed = 1'b1;
    programs_present = '0;
    for (int p = 0; p < program_total; p++) begin
      program_packets[p].delete();
      history[p][0] = 8'hff;
      history[p][1] = 8'hff;
      history[p][2] = 8'hff;
    end

    for (int i = 0; i < beat_count; i++)
      if (beat_word[i][9] && beat_word[i][7:6] == 2'b00)
        programs_present[beat_word[i][5:0]] = 1'b1;

    b = 0;
    while (b < beat_count) begin
      int first;
      int program_number;
      logic [7:0] unit;

      if (!beat_word[b][9] || beat_word[b][8] || beat_word[b][7:6] != 2'b00 || packet_count >= MAX_PACKETS) begin
        well_formed = 1'b0;
        return;
      end
      first = b;
      program_number = int'(beat_word[b][5:0]);
      b++;
      while (b < beat_count && !beat_word[b][9] && !beat_word[b][8])
        b++;
      if (b >= beat_count || beat_word[b][9]) begin
        well_formed = 1'b0;
        return;
      end
      b++;

      packet_first[packet_count] = first;
      packet_length[packet_count] = b - first;
      packet_program[packet_count] = program_number;
      packet_opens_unit[packet_count] = (b - first >= 4)
        && beat_word[first + 1][7:0] == 8'h00
        && beat_word[first + 2][7:0] == 8'h00
        && beat_word[first + 3][7:0] == 8'h01;
      unit = history[program_number][2];
      packet_picture[packet_count] = 1'b0;
      for (int i = first + 1; i < b; i++) begin
        if (history[program_number][0] == 8'h00 && history[program_number][1] == 8'h00 && history[program_number][2] == 8'h01) begin
          unit = beat_word[i][7:0];
          if (beat_word[i][7:0] == 8'h00)
            packet_picture[packet_count] = 1'b1;
        end
        history[program_number][0] = history[program_number][1];
        history[program_number][1] = history[program_number][2];
        history[program_number][2] = beat_word[i][7:0];
      end
      packet_unit[packet_count] = unit;
      program_packets[program_number].push_back(packet_count);
      programs_present[program_number] = 1'b1;
      packet_count++;
    end
  endfunction

  function automatic int remaining_packets(input int program_number);
    return program_packets[program_number].size();
  endfunction

  function automatic bit next_opens_unit(input int program_number);
    if (program_packets[program_number].size() == 0)
      return 1'b1;
    return packet_opens_unit[program_packets[program_number][0]];
  endfunction

  // start code value of the unit open after the last packet sent of a program
  function automatic logic [7:0] unit_after_last_sent(input int program_number);
    int total;
    int sent;

    total = 0;
    for (int n = 0; n < packet_count; n++)
      if (packet_program[n] == program_number)
        total++;
    sent = total - program_packets[program_number].size();
    for (int n = 0; n < packet_count; n++)
      if (packet_program[n] == program_number) begin
        sent--;
        if (sent == 0)
          return packet_unit[n];
      end
    return 8'hff;
  endfunction

  function automatic bit lane_free_for_switch(input int lane);
    int owner;

    owner = open_on_lane[lane];
    if (owner == NONE)
      return 1'b1;
    if (!send_mask[owner])
      return 1'b1;
    return next_opens_unit(owner);
  endfunction

  function automatic bit lane_listed(input int lanes [$], input int lane);
    foreach (lanes[i])
      if (lanes[i] == lane)
        return 1'b1;
    return 1'b0;
  endfunction

  // next packet in random lane order, switching a lane's program only where both
  // programs stand at a unit boundary. Returns -1 when none may go now and -2 when done.
  function automatic int pick_packet();
    int option_program [$];
    int option_lane [$];
    int lanes [$];
    int lane;
    int choice;
    int chosen [$];
    bit any_left;

    any_left = 1'b0;
    for (int p = 0; p < program_total; p++) begin
      int next;
      int target;

      if (program_packets[p].size() == 0 || !send_mask[p])
        continue;
      any_left = 1'b1;
      if (paused[p])
        continue;
      next = program_packets[p][0];
      target = lane_of[p];
      if (move_to[p] != NONE && packet_opens_unit[next])
        target = move_to[p];
      if (open_on_lane[target] == p || (packet_opens_unit[next] && lane_free_for_switch(target))) begin
        option_program.push_back(p);
        option_lane.push_back(target);
        if (!lane_listed(lanes, target))
          lanes.push_back(target);
      end
    end
    if (!any_left)
      return -2;
    if (option_program.size() == 0)
      return -1;

    lane = lanes[random_below(lanes.size())];
    foreach (option_program[i])
      if (option_lane[i] == lane)
        chosen.push_back(i);
    choice = chosen[random_below(chosen.size())];

    begin
      int p;
      int packet;

      p = option_program[choice];
      packet = program_packets[p].pop_front();
      if (lane != lane_of[p]) begin
        if (open_on_lane[lane_of[p]] == p)
          open_on_lane[lane_of[p]] = NONE;
        lane_of[p] = lane;
        move_to[p] = NONE;
      end
      open_on_lane[lane] = p;
      recent_packets.push_back($sformatf("program %0d to lane %0d, %0d beats%s", p, lane, packet_length[packet],
                                         packet_opens_unit[packet] ? ", opens a unit" : ""));
      if (recent_packets.size() > 6)
        void'(recent_packets.pop_front());
      return packet;
    end
  endfunction

  task automatic drive_idle();
    in_valid = 1'b0;
    in_start = 1'b0;
    in_end = 1'b0;
    in_data = 8'h00;
  endtask

  // drive 5 ns after the rising edge, as the FPGA's registered outputs do
  task automatic next_edge();
    @(posedge if_clk);
    if (busy && in_ready !== 1'b1 && !stalled) begin
      stalled = 1'b1;
      stall_ns = $realtime / 1.0ns;
      accepted_at_stall = accepted_beats;
    end
    if (cut_on_stall && in_ready !== 1'b1)
      was_cut = 1'b1;
  endtask

  task automatic settle();
    #5ns;
    aligned_at = $realtime;
  endtask

  task automatic idle_cycle();
    drive_idle();
    next_edge();
    settle();
  endtask

  // offer one beat until it is taken or the test stops the source
  task automatic offer(input logic [11:0] word, output bit taken);
    while (offer_percent < 100 && random_below(100) >= offer_percent && !stop_request && !was_cut)
      idle_cycle();
    taken = 1'b0;
    if (stop_request || was_cut)
      return;
    in_valid = 1'b1;
    in_start = word[9];
    in_end = word[8];
    in_data = word[7:0];
    forever begin
      next_edge();
      if (in_ready === 1'b1) begin
        taken = 1'b1;
        if (accepted_beats == 0)
          first_accept_ns = $realtime / 1.0ns;
        last_accept_ns = $realtime / 1.0ns;
        accepted_beats++;
        settle();
        return;
      end
      if (stop_request || was_cut) begin
        settle();
        drive_idle();
        return;
      end
    end
  endtask

  // the sending process, started by start or send
  bit go;

  initial begin
    go = 1'b0;
    forever begin
      wait (go);
      run();
      go = 1'b0;
    end
  end

  task automatic start();
    busy = 1'b1;
    go = 1'b1;
  endtask

  task automatic send();
    start();
    wait (!go);
  endtask

  task automatic run();
    bit taken;
    int stuck_cycles;

    busy = 1'b1;
    was_cut = 1'b0;
    if ($realtime != aligned_at) begin
      @(posedge if_clk);
      settle();
    end

    if (!scheduled || !well_formed) begin
      for (int b = 0; b < beat_count; b++) begin
        offer(beat_word[b], taken);
        if (!taken)
          break;
      end
    end else begin
      stuck_cycles = 0;
      forever begin
        int packet;

        if (stop_request || was_cut)
          break;
        packet = pick_packet();
        if (packet == -2)
          break;
        if (packet == -1) begin
          stuck_cycles++;
          if (stuck_cycles == 200000)
            fail("no packet may be sent under the unit-boundary rule");
          idle_cycle();
          continue;
        end
        stuck_cycles = 0;
        sent_packets[packet_program[packet]]++;
        if (packet_picture[packet])
          pictures_sent[packet_program[packet]]++;
        for (int b = 0; b < packet_length[packet]; b++) begin
          offer(beat_word[packet_first[packet] + b], taken);
          if (!taken) begin
            if (b != 0)
              $display("source: packet %0d of program %0d cut after %0d of %0d beats",
                       sent_packets[packet_program[packet]], packet_program[packet], b, packet_length[packet]);
            break;
          end
        end
      end
    end

    drive_idle();
    busy = 1'b0;
  endtask

endmodule
