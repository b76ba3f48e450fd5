// Partition testbench

module lane_tb;
  import imb_pkg::TAPER_RESET;

  localparam int CHANNELS = 4;
  localparam int LANES = 4;
  localparam int LATENCY = 796;
  localparam int RELEASE_EDGES = 4;
  localparam int PROGRESS_EDGES = 2000;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int RESPONSE_TIMEOUT = 2000;
  localparam int MBIST_TIMEOUT = 8000;
  localparam int POLL_EDGES = 200;
  localparam int STEADY_MARGIN = 64;
  localparam int SLEEP_EDGES = 806;
  localparam int RESET_IDLE_EDGES = 860;
  localparam int REPORT_LIMIT = 20;
  localparam logic [31:0] GENERATOR_SEED = 32'h2545f491;
  localparam logic [31:0] RANDOM_SEED = 32'h1f2e3d4c;

  // Answers of the bench's top to global requests
  localparam int ANSWER = 0;
  localparam int REFUSE = 1;
  localparam int SILENT = 2;

  // Partition and global registers
  localparam logic [12:0] MAG_SCALE = 13'h000;
  localparam logic [12:0] DIFF_SCALE = 13'h004;
  localparam logic [12:0] STATUS = 13'h008;
  localparam logic [12:0] SLOT_ERRORS = 13'h009;
  localparam logic [12:0] SAMPLE_DROPS = 13'h00a;
  localparam logic [12:0] PACKET_DROPS = 13'h00b;
  localparam logic [12:0] VOTE = 13'h000;
  localparam logic [12:0] PRE_GUARD = 13'h001;
  localparam logic [12:0] POST_GUARD = 13'h002;
  localparam logic [12:0] TAPER_LENGTH = 13'h003;
  localparam logic [12:0] MBIST_CONTROL = 13'h004;
  localparam logic [12:0] MBIST_STATUS = 13'h005;
  localparam logic [12:0] MBIST_FAIL = 13'h006;
  localparam logic [12:0] TAPER_TABLE = 13'h040;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [31:0] in_data;
  logic [1:0]  in_slot;
  logic        in_valid;
  logic        in_type;
  logic [31:0] out_data;
  logic [1:0]  out_slot;
  logic        out_valid;
  logic        out_type;
  logic [3:0]  flag;
  logic        flag_valid;
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [12:0] cfg_req_addr;
  logic [15:0] cfg_req_data;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_error;
  logic [15:0] cfg_rsp_data;
  logic        mbist_start;
  logic        mbist_done;
  logic [3:0]  mbist_fail;
  logic        active;

  imb_lane dut (.*);

  // Unknown-value checks on the ports
  imb_lane_x_checks u_x_checks (.*);

  // Reference of every output port
  logic [3:0] fault_mask;
  int         board_errors;
  int         board_checks;
  int         samples_out;
  int         responses_out;
  int         flags_raised;
  int         sleeps;
  int         wakes;
  int         mbist_runs;

  lane_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_slot(in_slot),
    .in_valid(in_valid),
    .in_type(in_type),
    .out_data(out_data),
    .out_slot(out_slot),
    .out_valid(out_valid),
    .out_type(out_type),
    .flag(flag),
    .flag_valid(flag_valid),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_error(cfg_rsp_error),
    .cfg_rsp_data(cfg_rsp_data),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .active(active),
    .fault_mask(fault_mask),
    .errors(board_errors),
    .checks(board_checks),
    .samples_out(samples_out),
    .responses_out(responses_out),
    .flags_raised(flags_raised),
    .sleeps(sleeps),
    .wakes(wakes),
    .mbist_runs(mbist_runs)
  );

  // Bench state
  string       test_name;
  real         period_ns;
  real         drive_delay;
  longint      edge_number;
  longint      deadline;
  int          errors;
  int          test_checks;
  logic        reset_seen;
  logic [1:0]  slot_counter;
  logic        host_rst_n;
  logic [1:0]  host_history;
  logic [31:0] random_state;
  logic [31:0] responses [$];
  int          answer_mode;

  initial begin
    test_name = "";
    edge_number = 0;
    deadline = WATCHDOG_MARGIN;
    errors = 0;
    test_checks = 0;
    reset_seen = 1'b0;
    slot_counter = 2'd0;
    host_rst_n = 1'b1;
    host_history = 2'b11;
    random_state = RANDOM_SEED;
    answer_mode = ANSWER;
    clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_data = '0;
    in_slot = '0;
    in_valid = 1'b0;
    in_type = 1'b0;
  end

  // Clock at the period given on the command line
  initial begin
    period_ns = 6.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns * 0.75;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_number = edge_number + 1;
  end

  // Mark the first reset for the bench and the SRAM models
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    imb_bench_pkg::reset_applied = 1'b1;
  end

  function automatic void bench_error(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %s at edge %0d", text, edge_number);
    end
  endfunction

  // Draw the bench's own random words
  function automatic logic [31:0] next_random();
    logic [31:0] state;
    state = random_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state = state;
    return state;
  endfunction

  // The top's global registers
  // The bench stands in for the top. It answers global requests one edge after they leave, raises
  // mbist_start one edge after a write of MBIST_CONTROL and holds it until mbist_done. It takes
  // the partition's outputs in the middle of each cycle and answers at the next edge, as the
  // top's registers do.
  logic [15:0] top_registers [128];
  logic        top_running;
  logic        top_done;
  logic        top_pass;
  logic [3:0]  top_fail;
  logic        start_request;
  int          start_extra;
  int          start_hold;
  logic        request_seen;
  logic        request_write;
  logic [12:0] request_address;
  logic [15:0] request_data;
  logic        done_seen;
  logic [3:0]  fail_seen;

  function automatic void reset_top();
    for (int address = 0; address < 128; address++) begin
      top_registers[address] = 16'h0000;
    end
    top_registers[VOTE] = 16'd2;
    top_registers[PRE_GUARD] = 16'd4;
    top_registers[POST_GUARD] = 16'd4;
    top_registers[TAPER_LENGTH] = 16'd64;
    for (int entry = 0; entry < 64; entry++) begin
      top_registers[TAPER_TABLE + entry] = TAPER_RESET[entry];
    end
    top_running = 1'b0;
    top_done = 1'b0;
    top_pass = 1'b0;
    top_fail = 4'h0;
    start_request = 1'b0;
    start_hold = 0;
  endfunction

  initial begin
    reset_top();
    start_extra = 0;
    request_seen = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    done_seen = 1'b0;
    fail_seen = '0;
    cfg_rsp_valid = 1'b0;
    cfg_rsp_error = 1'b0;
    cfg_rsp_data = '0;
    mbist_start = 1'b0;
  end

  always @(negedge clk) begin
    request_seen = cfg_req_valid === 1'b1;
    request_write = cfg_req_write === 1'b1;
    request_address = cfg_req_addr;
    request_data = cfg_req_data;
    done_seen = mbist_done === 1'b1;
    fail_seen = mbist_fail;
  end

  // Decode a global request and return error and read data
  function automatic void top_access(logic write, logic [12:0] address, logic [15:0] value,
                                     output logic error, output logic [15:0] data);
    error = 1'b0;
    data = 16'h0000;
    if (address >= TAPER_TABLE && address < TAPER_TABLE + 13'd64) begin
      if (write) begin
        top_registers[address[6:0]] = value;
      end else begin
        data = top_registers[address[6:0]];
      end
    end else if (address <= TAPER_LENGTH) begin
      if (write) begin
        case (address)
          VOTE: top_registers[address[6:0]] = {11'h000, value[4:0]};
          TAPER_LENGTH: top_registers[address[6:0]] = value[6:0] > 7'd64 ? 16'd64
                                                                         : {9'h000, value[6:0]};
          default: top_registers[address[6:0]] = {9'h000, value[6:0]};
        endcase
      end else begin
        data = top_registers[address[6:0]];
      end
    end else if (address == MBIST_CONTROL) begin
      if (write && value[0] && !top_running && !done_seen && !mbist_start) begin
        top_running = 1'b1;
        top_done = 1'b0;
        top_pass = 1'b0;
        start_request = 1'b1;
      end
      data = {15'h0000, top_running};
    end else if (address == MBIST_STATUS || address == MBIST_FAIL) begin
      error = write;
      data = address == MBIST_STATUS ? {14'h0000, top_pass, top_done} : {12'h000, top_fail};
    end else begin
      error = 1'b1;
    end
    if (write || error) begin
      data = 16'h0000;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_top();
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_data <= '0;
      mbist_start <= 1'b0;
    end else begin
      logic        error;
      logic [15:0] data;

      // hold mbist_start as a level until mbist_done, and start_extra edges longer
      if (start_request) begin
        start_request = 1'b0;
        mbist_start <= 1'b1;
      end else if (mbist_start && done_seen) begin
        if (top_running) begin
          top_running = 1'b0;
          top_done = 1'b1;
          top_pass = fail_seen == 4'h0;
          top_fail = fail_seen;
        end
        if (start_hold >= start_extra) begin
          mbist_start <= 1'b0;
          start_hold = 0;
        end else begin
          start_hold++;
        end
      end

      // answer the request of the last edge
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_data <= '0;
      if (request_seen && answer_mode != SILENT) begin
        top_access(request_write, request_address, request_data, error, data);
        cfg_rsp_valid <= 1'b1;
        cfg_rsp_error <= error || answer_mode == REFUSE;
        cfg_rsp_data <= data;
      end
    end
  end

  // Collect the responses for the bench's own requests
  always @(negedge clk) begin
    if (out_valid === 1'b1 && out_type === 1'b1) begin
      responses.push_back(out_data);
    end
  end

  // Power-virus samples of the "g" words, drawn for every lane of a case line in turn, so that
  // lane 0 carries the words it carries under the top's bench
  localparam int VIRUS_LEVELS = 176;
  localparam int VIRUS_PERIOD = 2 * VIRUS_LEVELS;
  localparam int VIRUS_PHASE = 22;
  localparam int BURST_PERIOD = 48;
  localparam int MAGNITUDE_FULL = 11264;
  localparam int COMPONENT_FULL = 32768;

  logic [31:0] generator_state;
  int          generated_count [LANES*CHANNELS];

  initial begin
    generator_state = GENERATOR_SEED;
    generated_count = '{default: 0};
  end

  function automatic logic [31:0] generated_sample(int channel);
    logic [31:0] state;
    int          count;
    int          burst;
    int          position;
    int          level;
    int          magnitude;
    int          high;
    int          low;
    int          larger;
    int          smaller;
    int          first;
    int          second;

    // advance the random state
    state = generator_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    generator_state = state;

    // pick the level, or the far end of the scale on a burst sample
    count = generated_count[channel];
    generated_count[channel] = count + 1;
    position = (count + VIRUS_PHASE * channel) % VIRUS_PERIOD;
    level = position < VIRUS_LEVELS ? position : VIRUS_PERIOD - 1 - position;
    magnitude = 128 * (level / 2) + 63 + level % 2;
    burst = count % BURST_PERIOD;
    if (burst == 0 || burst == 8 || burst == 20) begin
      magnitude = magnitude < MAGNITUDE_FULL / 2 ? MAGNITUDE_FULL : 0;
    end

    // split the magnitude into a larger and a smaller component
    high = 4 * magnitude < COMPONENT_FULL ? 4 * magnitude : COMPONENT_FULL;
    low = (32 * magnitude + 26) / 11;
    low = low < high ? low : high;
    larger = low + int'(state[23:0]) % (high - low + 1);
    smaller = 8 * ((4 * magnitude - larger + 2) / 3);

    // draw the signs and the order of I and Q
    if (state[24]) begin
      larger = -larger;
    end
    if (state[25]) begin
      smaller = -smaller;
    end
    first = state[26] ? smaller : larger;
    second = state[26] ? larger : smaller;
    return {16'(first), 16'(second)};
  endfunction

  // Drive the words of the next edge
  // The partition's rst_n follows the top's as the top's reset synchronizer passes it on. It falls
  // at once and rises two edges after the top's rst_n. Words are set late in the cycle, after the
  // scoreboard has judged the outputs of the last edge.
  task automatic drive_edge(logic level, logic valid, logic kind, logic [31:0] data, int slot);
    @(posedge clk);
    #(drive_delay);
    rst_n = level && host_history[0] && host_history[1];
    host_history = {host_history[0], level};
    host_rst_n = level;
    in_valid = valid;
    in_type = kind;
    in_data = data;
    in_slot = slot < 0 ? slot_counter : 2'(slot);
    slot_counter = in_slot + 2'd1;
  endtask

  task automatic idle(int count);
    repeat (count) begin
      drive_edge(host_rst_n, 1'b0, 1'b0, next_random(), -1);
    end
  endtask

  task automatic send_sample(logic [31:0] data);
    drive_edge(host_rst_n, 1'b1, 1'b0, data, -1);
  endtask

  task automatic send_packet(logic [31:0] word);
    drive_edge(host_rst_n, 1'b1, 1'b1, word, -1);
  endtask

  function automatic logic [31:0] packet(logic write, logic target, logic [12:0] address,
                                         logic [15:0] data);
    return {write, target, 1'b0, address, data};
  endfunction

  // Hold the top's rst_n low for length edges, with idle words
  task automatic reset_host(int length);
    $display("reset for %0d edges from edge %0d", length, edge_number + 1);
    repeat (length) begin
      drive_edge(1'b0, 1'b0, 1'b0, 32'h0, -1);
    end
    host_rst_n = 1'b1;
  endtask

  task automatic align();
    while (slot_counter != 2'd0) begin
      idle(1);
    end
  endtask

  // Samples in every slot, random or with magnitudes up to limit
  task automatic stream(int count, int limit = 32768);
    repeat (count) begin
      logic [31:0] word;
      word = next_random();
      if (limit < 32768) begin
        word = {16'(int'($signed(word[31:16])) % limit), 16'(int'($signed(word[15:0])) % limit)};
      end
      send_sample(word);
    end
  endtask

  // Send one packet and wait for a response
  task automatic request(logic write, logic target, logic [12:0] address, logic [15:0] data,
                         output logic [31:0] response);
    int waited;
    responses.delete();
    send_packet(packet(write, target, address, data));
    waited = 0;
    while (responses.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      idle(1);
      waited++;
    end
    if (responses.size() == 0) begin
      bench_error($sformatf("no response to packet %08h", packet(write, target, address, data)));
      response = '0;
    end else begin
      response = responses.pop_front();
    end
  endtask

  function automatic void allow_edges(longint count);
    deadline = edge_number + count + WATCHDOG_MARGIN;
  endfunction

  // Stop a run that outlives the edges its current step allows
  always @(negedge clk) begin
    if (edge_number > deadline) begin
      $display("BENCH FAIL watchdog: run %s still going at edge %0d", test_name, edge_number);
      $fatal(1, "watchdog");
    end
  end

  // Print progress while a run goes on
  always @(negedge clk) begin
    if (edge_number % PROGRESS_EDGES == 0 && edge_number > 0) begin
      $display("edge %0d: %0d samples and %0d responses out, %0d flags raised, %0d errors",
               edge_number, samples_out, responses_out, flags_raised, total_errors());
    end
  end

  function automatic int total_errors();
    return errors + board_errors + imb_bench_pkg::bound_errors;
  endfunction

  // Case files
  // A case line holds a repeat count, the top's rst_n and one word per lane. Lane 0's column
  // drives the partition, and the other columns only advance the virus generator.
  typedef struct {
    int          count;
    logic        level;
    logic [3:0]  generated;
    logic [3:0]  set_slot;
    logic [7:0]  slots;
    logic        valid;
    logic        kind;
    logic [31:0] data;
  } case_line_t;

  case_line_t case_lines [$];

  function automatic void fail_file(string file, int line_number, string text);
    $display("BENCH FAIL %s line %0d cannot be read: '%s'", file, line_number, text);
    $fatal(1, "case file error");
  endfunction

  function automatic void parse_word(string token, string file, int line_number, int lane,
                                     ref case_line_t line);
    int at;
    at = -1;
    for (int i = 0; i < token.len(); i++) begin
      if (token.getc(i) == "@") begin
        at = i;
      end
    end
    if (at >= 0) begin
      if (at + 2 != token.len() || token.getc(at + 1) < "0" || token.getc(at + 1) > "3") begin
        fail_file(file, line_number, token);
      end
      line.set_slot[lane] = 1'b1;
      line.slots[2*lane +: 2] = 2'(token.getc(at + 1) - "0");
      token = token.substr(0, at - 1);
    end
    case (token.getc(0))
      "-": begin
        if (token.len() != 1) fail_file(file, line_number, token);
      end
      "g": begin
        if (token.len() != 1) fail_file(file, line_number, token);
        line.generated[lane] = 1'b1;
        if (lane == 0) begin
          line.valid = 1'b1;
        end
      end
      "s", "p": begin
        if (token.len() != 9) fail_file(file, line_number, token);
        if (lane == 0) begin
          line.valid = 1'b1;
          line.kind = token.getc(0) == "p";
          line.data = 32'(token.substr(1, 8).atohex());
        end
      end
      default: fail_file(file, line_number, token);
    endcase
  endfunction

  function automatic void load_case(string file);
    int    handle;
    int    line_number;
    string text;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail_file(file, 0, "missing");
    end
    case_lines.delete();
    line_number = 0;
    while (!$feof(handle)) begin
      int         count;
      int         level;
      string      tokens [LANES];
      case_line_t line;
      text = "";
      void'($fgets(text, handle));
      line_number++;
      if (text.len() == 0 || text.getc(0) == "#" || text.getc(0) == "\n") begin
        continue;
      end
      if ($sscanf(text, "%d %d %s %s %s %s", count, level, tokens[0], tokens[1], tokens[2],
                  tokens[3]) != 6 || count < 1 || level < 0 || level > 1) begin
        fail_file(file, line_number, text);
      end
      line.count = count;
      line.level = level[0];
      line.generated = '0;
      line.set_slot = '0;
      line.slots = '0;
      line.valid = 1'b0;
      line.kind = 1'b0;
      line.data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        parse_word(tokens[lane], file, line_number, lane, line);
      end
      case_lines.push_back(line);
    end
    $fclose(handle);
    if (case_lines.size() == 0) begin
      fail_file(file, line_number, "no lines");
    end
  endfunction

  // Play lane 0 of a case from the next edge on, starting in slot 0
  task automatic play_case(string name);
    logic [1:0] case_slots [LANES];
    longint     edges;
    load_case({"tests/cases/", name, ".stim"});
    edges = 0;
    foreach (case_lines[i]) begin
      edges += case_lines[i].count;
    end
    $display("case %s: %0d lines, %0d edges from edge %0d", name, case_lines.size(), edges,
             edge_number + 1);
    allow_edges(edges + 16);
    align();
    case_slots = '{default: 2'd0};
    foreach (case_lines[i]) begin
      for (int repeat_index = 0; repeat_index < case_lines[i].count; repeat_index++) begin
        logic [31:0] data;
        int          slot;
        data = case_lines[i].data;
        for (int lane = 0; lane < LANES; lane++) begin
          logic [1:0] lane_slot;
          lane_slot = repeat_index == 0 && case_lines[i].set_slot[lane] ?
                      case_lines[i].slots[2*lane +: 2] : case_slots[lane];
          case_slots[lane] = lane_slot + 2'd1;
          if (case_lines[i].generated[lane]) begin
            logic [31:0] word;
            word = generated_sample(CHANNELS * lane + int'(lane_slot));
            if (lane == 0) begin
              data = word;
            end
          end
        end
        slot = repeat_index == 0 && case_lines[i].set_slot[0] ? int'(case_lines[i].slots[1:0])
                                                             : -1;
        drive_edge(case_lines[i].level, case_lines[i].valid, case_lines[i].kind,
                   case_lines[i].valid ? data : 32'h0, slot);
      end
    end
    $display("case %s: done at edge %0d", name, edge_number + 1);
  endtask

  // Throughput and latency of the workload
  // Output samples are counted on every edge after the first reset. Each channel's latency runs
  // from its first sample in to its first sample out.
  longint first_in [CHANNELS];
  longint first_out [CHANNELS];
  int     samples_at_edge [$];
  real    time_at_edge [$];
  logic   figures_on;

  initial begin
    figures_on = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      first_in[channel] = -1;
      first_out[channel] = -1;
    end
  end

  always @(negedge clk) begin
    if (figures_on && reset_seen && rst_n === 1'b1) begin
      if (in_valid === 1'b1 && in_type === 1'b0 && first_in[in_slot] < 0) begin
        first_in[in_slot] = edge_number;
      end
      if (out_valid === 1'b1 && out_type === 1'b0 && first_out[out_slot] < 0) begin
        first_out[out_slot] = edge_number;
      end
      samples_at_edge.push_back(out_valid === 1'b1 && out_type === 1'b0 ? 1 : 0);
      time_at_edge.push_back($realtime);
    end
  end

  function automatic void print_figures();
    int     first;
    int     last;
    longint count;
    longint latency;
    real    elapsed_ns;
    first = -1;
    last = -1;
    foreach (samples_at_edge[i]) begin
      if (samples_at_edge[i] > 0) begin
        if (first < 0) begin
          first = i;
        end
        last = i;
      end
    end
    first = first + STEADY_MARGIN;
    last = last - STEADY_MARGIN;
    if (first < STEADY_MARGIN || last <= first + 1) begin
      bench_error("no steady output stream to measure");
      return;
    end
    count = 0;
    for (int i = first; i <= last; i++) begin
      count += samples_at_edge[i];
    end
    elapsed_ns = time_at_edge[last + 1] - time_at_edge[first];
    $display("FIGURE throughput_msps %0.1f", real'(count) / (elapsed_ns / 1000.0));
    latency = first_out[0] - first_in[0];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      test_checks++;
      if (first_in[channel] < 0 || first_out[channel] < 0) begin
        bench_error($sformatf("channel %0d has no sample through the partition", channel));
      end else if (first_out[channel] - first_in[channel] != latency) begin
        bench_error($sformatf("channel %0d latency %0d differs from channel 0's %0d", channel,
                              first_out[channel] - first_in[channel], latency));
      end
    end
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LATENCY) begin
      bench_error($sformatf("latency %0d, specified %0d", latency, LATENCY));
    end
  endfunction

  // Register access from the bench, answered by the partition or the bench's top
  task automatic read_register(logic target, logic [12:0] address, output logic [15:0] value);
    logic [31:0] response;
    request(1'b0, target, address, 16'h0000, response);
    value = response[15:0];
  endtask

  task automatic write_register(logic target, logic [12:0] address, logic [15:0] value);
    logic [31:0] response;
    request(1'b1, target, address, value, response);
  endtask

  // Wait for the end of a memory test by polling MBIST_STATUS
  task automatic wait_mbist_done();
    logic [15:0] status;
    int          waited;
    status = '0;
    waited = 0;
    while (!status[0] && waited < MBIST_TIMEOUT) begin
      idle(POLL_EDGES);
      waited += POLL_EDGES;
      read_register(1'b1, MBIST_STATUS, status);
    end
    if (!status[0]) begin
      bench_error($sformatf("memory test not done after %0d edges", waited));
    end
  endtask

  // Check that the scoreboard saw at least the memory tests expected so far
  task automatic expect_mbist_runs(int count);
    test_checks++;
    if (mbist_runs < count) begin
      bench_error($sformatf("%0d memory tests seen, expected %0d", mbist_runs, count));
    end
  endtask

  // Memory test started by a packet from sleep, then the case with a start in traffic
  task automatic run_mbist();
    logic [15:0] value;
    $display("mbist: reset and 1200 idle edges");
    allow_edges(1200 + MBIST_TIMEOUT + 8 * RESPONSE_TIMEOUT);
    reset_host(8);
    idle(1200);
    test_checks++;
    if (active !== 1'b0) begin
      bench_error("partition awake after 1200 idle edges");
    end
    write_register(1'b1, MBIST_CONTROL, 16'h0001);
    idle(POLL_EDGES);
    read_register(1'b1, MBIST_CONTROL, value);
    read_register(1'b0, STATUS, value);
    write_register(1'b1, MBIST_CONTROL, 16'h0001);
    wait_mbist_done();
    read_register(1'b1, MBIST_FAIL, value);
    read_register(1'b0, STATUS, value);
    read_register(1'b0, SAMPLE_DROPS, value);
    expect_mbist_runs(1);
    play_case("mbist");
    expect_mbist_runs(2);
  endtask

  // Sleep and wake
  // Each episode ends its traffic with a STATUS read or with samples, sleeps for at least 300
  // edges, and wakes with one word in the next slot. The scoreboard judges active at every edge.
  task automatic sleep_episodes();
    for (int episode = 0; episode < 4; episode++) begin
      if (episode % 2 == 1) begin
        send_packet(packet(1'b0, 1'b0, STATUS, 16'h0000));
      end
      stream(8);
      if (episode % 2 == 0) begin
        send_packet(packet(1'b0, 1'b0, STATUS, 16'h0000));
      end
      idle(SLEEP_EDGES + 300);
      while (slot_counter != 2'(episode + 1)) begin
        idle(1);
      end
      $display("sleep: waking word in slot %0d at edge %0d", slot_counter, edge_number + 1);
      if (episode == 3) begin
        send_packet(packet(1'b0, 1'b0, MAG_SCALE + 13'(episode), 16'h0000));
      end else begin
        send_sample(next_random());
      end
      idle(4);
    end
  endtask

  // Reset in mid-traffic, with a valid word in the input register as rst_n falls, then idle
  // words. Active must fall 800 edges after the first edge at which the partition's rst_n is
  // high, which is also the first edge at which it accepts a word.
  longint fall_watch;
  longint fall_edge;

  initial begin
    fall_watch = -1;
    fall_edge = -1;
  end

  always @(negedge clk) begin
    if (fall_watch >= 0 && fall_edge < 0 && edge_number > fall_watch && active === 1'b0) begin
      fall_edge = edge_number;
    end
  end

  task automatic reset_in_traffic(int length);
    stream(40);
    reset_host(length);
    fall_watch = edge_number + 4;
    fall_edge = -1;
    idle(RESET_IDLE_EDGES);
    test_checks++;
    if (fall_edge != fall_watch + 800) begin
      bench_error($sformatf("active fell at edge %0d after a reset in traffic, expected %0d",
                            fall_edge, fall_watch + 800));
    end else begin
      $display("sleep: active fell at edge %0d, 800 after the first accepted edge %0d",
               fall_edge, fall_watch);
    end
    fall_watch = -1;
  endtask

  task automatic run_sleep();
    logic [15:0] value;
    allow_edges(30000);
    reset_host(4);
    sleep_episodes();

    // reset while asleep, then a packet in the first accepted cycle
    stream(8);
    idle(SLEEP_EDGES + 300);
    reset_host(4);
    send_packet(packet(1'b0, 1'b0, DIFF_SCALE, 16'h0000));
    idle(SLEEP_EDGES + 16);

    // resets in traffic, one in each slot phase
    for (int phase = 0; phase < 4; phase++) begin
      while (slot_counter != 2'(phase)) begin
        idle(1);
      end
      reset_in_traffic(4 + phase);
    end

    // a rotation error on an idle word while asleep, which wakes and restarts the partition
    drive_edge(1'b1, 1'b0, 1'b0, 32'h0, int'(slot_counter + 2'd2));
    idle(SLEEP_EDGES + 40);
    read_register(1'b0, SLOT_ERRORS, value);
    idle(SLEEP_EDGES + 40);

    // a global request while asleep
    read_register(1'b1, TAPER_LENGTH, value);
    idle(SLEEP_EDGES + 40);

    // memory test from sleep, with mbist_start held 40 edges past mbist_done
    start_extra = 40;
    write_register(1'b1, MBIST_CONTROL, 16'h0001);
    wait_mbist_done();
    idle(SLEEP_EDGES + 80);
    start_extra = 0;
    expect_mbist_runs(1);

    test_checks++;
    if (sleeps < 14 || wakes < 10) begin
      bench_error($sformatf("%0d sleeps and %0d wakes, expected at least 14 and 10", sleeps,
                            wakes));
    end
    $display("sleep: %0d sleeps and %0d wakes", sleeps, wakes);
  endtask

  // Registers, requests and the response queue
  task automatic run_requests();
    logic [15:0] value;
    allow_edges(40000);
    reset_host(4);
    idle(8);

    // every partition register, with bits above the scales and reserved packet bits set
    for (int address = 0; address < 8; address++) begin
      write_register(1'b0, 13'(address), 16'(next_random()));
    end
    for (int address = 0; address < 12; address++) begin
      read_register(1'b0, 13'(address), value);
    end
    send_packet(packet(1'b0, 1'b0, MAG_SCALE + 13'd2, 16'h0000) | 32'h2000_0000);
    send_packet(packet(1'b1, 1'b0, STATUS, 16'h001f));
    for (int address = 12; address < 16; address++) begin
      send_packet(packet(1'(address % 2), 1'b0, 13'(address), 16'h5555));
      idle(6);
    end
    send_packet(packet(1'b0, 1'b0, 13'h1fff, 16'h0000));
    idle(20);

    // global requests answered, refused and left unanswered
    for (int entry = 0; entry < 8; entry++) begin
      write_register(1'b1, TAPER_TABLE + 13'(entry * 7), 16'(next_random()));
      read_register(1'b1, TAPER_TABLE + 13'(entry * 7), value);
    end
    write_register(1'b1, TAPER_LENGTH, 16'h0050);
    read_register(1'b1, TAPER_LENGTH, value);
    read_register(1'b1, MBIST_FAIL, value);
    write_register(1'b1, MBIST_STATUS, 16'h0003);
    read_register(1'b1, 13'h0100, value);
    answer_mode = REFUSE;
    write_register(1'b1, VOTE, 16'h0005);
    read_register(1'b1, VOTE, value);
    answer_mode = SILENT;
    write_register(1'b1, PRE_GUARD, 16'h0007);
    read_register(1'b1, PRE_GUARD, value);
    answer_mode = ANSWER;
    read_register(1'b1, PRE_GUARD, value);

    // Send six packets in a row on an idle lane and again while the lane streams. Four are
    // answered each time, and the other two are dropped and counted.
    for (int index = 0; index < 6; index++) begin
      send_packet(packet(1'b0, index % 2 == 1, MAG_SCALE + 13'(index % 4), 16'h0000));
    end
    idle(40);
    read_register(1'b0, PACKET_DROPS, value);
    stream(400);
    for (int index = 0; index < 6; index++) begin
      send_packet(packet(1'b1, 1'b0, DIFF_SCALE + 13'(index % 4), 16'(next_random())));
    end
    stream(300);
    for (int index = 0; index < 3; index++) begin
      send_packet(packet(1'b0, 1'b1, TAPER_TABLE + 13'(index), 16'h0000));
      stream(3);
    end
    stream(1000);
    read_register(1'b0, PACKET_DROPS, value);
    write_register(1'b0, PACKET_DROPS, 16'hffff);
    read_register(1'b0, PACKET_DROPS, value);

    // rotation errors on samples, packets and idle words, read and cleared
    for (int index = 0; index < 9; index++) begin
      stream(6);
      if (index % 3 == 0) begin
        drive_edge(1'b1, 1'b1, 1'b0, next_random(), int'(slot_counter + 2'(1 + index % 3)));
      end else if (index % 3 == 1) begin
        drive_edge(1'b1, 1'b1, 1'b1, packet(1'b1, 1'b0, MAG_SCALE, 16'h0001),
                   int'(slot_counter + 2'(1 + index % 3)));
      end else begin
        drive_edge(1'b1, 1'b0, 1'b0, 32'h0, int'(slot_counter + 2'(1 + index % 3)));
      end
    end
    idle(20);
    read_register(1'b0, SLOT_ERRORS, value);
    read_register(1'b0, MAG_SCALE, value);
    write_register(1'b0, SLOT_ERRORS, 16'h0000);
    read_register(1'b0, SLOT_ERRORS, value);

    // Run a memory test in unbroken traffic. Samples that meet the run are dropped, the run ends
    // with samples arriving, and the partition restarts. A second start while it runs does
    // nothing, and scale writes and reads go on during the run.
    stream(300);
    send_packet(packet(1'b1, 1'b1, MBIST_CONTROL, 16'h0001));
    stream(600);
    send_packet(packet(1'b1, 1'b1, MBIST_CONTROL, 16'h0001));
    stream(50);
    send_packet(packet(1'b1, 1'b0, MAG_SCALE + 13'd1, 16'h0033));
    stream(50);
    send_packet(packet(1'b0, 1'b0, STATUS, 16'h0000));
    stream(50);
    send_packet(packet(1'b0, 1'b0, SAMPLE_DROPS, 16'h0000));
    stream(2400, 3000);
    send_packet(packet(1'b0, 1'b0, SAMPLE_DROPS, 16'h0000));
    stream(200, 3000);
    send_packet(packet(1'b0, 1'b0, STATUS, 16'h0000));
    stream(1200, 3000);
    send_packet(packet(1'b1, 1'b0, SAMPLE_DROPS, 16'h0000));
    stream(4);
    send_packet(packet(1'b0, 1'b0, SAMPLE_DROPS, 16'h0000));
    send_packet(packet(1'b0, 1'b0, STATUS, 16'h0000));
    stream(LATENCY + 40);
    idle(LATENCY + 40);
    expect_mbist_runs(1);
  endtask

  initial begin
    int fault;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    fault_mask = 4'h0;
    if ($value$plusargs("sram_fault=%d", fault)) begin
      fault_mask = 4'(1 << (fault % CHANNELS));
    end
    $display("run %s at %0.3f ns, faulty SRAMs %b", test_name, period_ns, fault_mask);

    // Let rst_n stand high before the first reset, so that its fall clears every register from
    // any start state
    idle(RELEASE_EDGES);
    case (test_name)
      "workload": begin
        figures_on = 1'b1;
        play_case("workload");
        figures_on = 1'b0;
        print_figures();
      end
      "mbist": begin
        run_mbist();
      end
      "counters": begin
        play_case("counters");
        expect_mbist_runs(1);
      end
      "virus", "idle", "resets", "packets", "slot_error", "corners", "detector": begin
        play_case(test_name);
      end
      "sleep": begin
        run_sleep();
      end
      "requests": begin
        run_requests();
      end
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        $fatal(1, "unknown run");
      end
    endcase
    finish_run();
  end

  // Judge the run
  task automatic finish_run();
    allow_edges(32);
    idle(16);
    imb_bench_pkg::run_ending = 1'b1;
    idle(2);
    $display("summary: %0d edges, %0d scoreboard checks, %0d host checks, %0d samples and %0d responses out",
             edge_number, board_checks, test_checks, samples_out, responses_out);
    $display("summary: %0d flags raised, %0d sleeps, %0d wakes, %0d memory tests", flags_raised,
             sleeps, wakes, mbist_runs);
    if (!reset_seen || board_checks == 0) begin
      bench_error("the scoreboard judged nothing");
    end
    if (test_name != "sleep" && test_name != "idle" && test_name != "requests" &&
        samples_out == 0) begin
      bench_error("no sample left the partition");
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
      $fatal(1, "bench failed");
    end
  endtask

endmodule
