// Thimbleweed-IMB testbench

module imb_tb;
  import imb_pkg::*;

  localparam int REPORT_LIMIT = 20;
  localparam int HISTORY = 1024;
  localparam int PROGRESS_EDGES = 2000;
  localparam int RESPONSE_TIMEOUT = 2000;
  localparam int MBIST_TIMEOUT = 8000;
  localparam int POLL_EDGES = 200;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int RELEASE_EDGES = 4;
  localparam logic [31:0] GENERATOR_SEED = 32'h2545f491;

  // Steady part of the workload: edges left out at each end of the output stream
  localparam int STEADY_MARGIN = 64;

  // Input and expected words of a case file
  typedef enum logic [2:0] {
    IN_IDLE,
    IN_SAMPLE,
    IN_PACKET,
    IN_GENERATED
  } in_kind_t;

  typedef enum logic [2:0] {
    OUT_IDLE,
    OUT_SAMPLE,
    OUT_PASS,
    OUT_RESPONSE,
    OUT_ANY
  } out_kind_t;

  typedef struct packed {
    in_kind_t    kind;
    logic        set_slot;
    logic [1:0]  slot;
    logic [31:0] data;
  } in_word_t;

  typedef struct packed {
    int                   count;
    logic                 rst_n;
    in_word_t [LANES-1:0] words;
  } in_line_t;

  typedef struct packed {
    out_kind_t   kind;
    logic        type_known;
    logic [31:0] data;
    logic [31:0] mask;
  } out_word_t;

  typedef struct packed {
    int                    count;
    out_word_t [LANES-1:0] words;
  } out_line_t;

  // Design ports
  logic         clk;
  logic         rst_n;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic [127:0] in_data;
  logic [7:0]   in_slot;
  logic [3:0]   in_valid;
  logic [3:0]   in_type;
  logic [127:0] out_data;
  logic [7:0]   out_slot;
  logic [3:0]   out_valid;
  logic [3:0]   out_type;

  imb dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_data(in_data),
    .in_slot(in_slot),
    .in_valid(in_valid),
    .in_type(in_type),
    .out_data(out_data),
    .out_slot(out_slot),
    .out_valid(out_valid),
    .out_type(out_type)
  );

  // Unknown-value checks on the ports
  imb_x_checks u_x_checks (.*);

  // Checkers on the ports
  int   slot_errors;
  int   slot_checks;
  int   latency_errors;
  int   latency_checks;
  int   samples_out;
  int   response_errors;
  int   response_checks;
  int   responses;
  int   packet_drops;
  int   outstanding;

  imb_slot_checker u_slot_checker (
    .clk(clk),
    .rst_n(rst_n),
    .in_slot(in_slot),
    .out_slot(out_slot),
    .errors(slot_errors),
    .checks(slot_checks)
  );

  imb_latency_checker u_latency_checker (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_slot(in_slot),
    .in_valid(in_valid),
    .in_type(in_type),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_type(out_type),
    .errors(latency_errors),
    .checks(latency_checks),
    .samples_out(samples_out)
  );

  imb_response_checker u_response_checker (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_slot(in_slot),
    .in_valid(in_valid),
    .in_type(in_type),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_type(out_type),
    .errors(response_errors),
    .checks(response_checks),
    .responses(responses),
    .drops(packet_drops),
    .outstanding(outstanding)
  );

  // Power-virus monitor: figures of the virus run, printed before the verdict
  imb_virus_monitor u_virus_monitor (
    .clk(clk),
    .out_valid(out_valid),
    .out_type(out_type),
    .out_data(out_data)
  );

  // Bench state
  string       test_name;
  real         period_ns;
  real         drive_delay;
  longint      edge_number;
  int          errors;
  int          test_checks;
  longint      compared;
  logic        host_rst_n;
  logic [1:0]  slot_counter [LANES];
  logic [31:0] packet_queue [LANES][$];
  longint      packet_edge [LANES];
  logic [31:0] response_queue [LANES][$];
  logic [31:0] generator_state;
  logic [31:0] in_history [LANES][HISTORY];

  in_line_t    case_lines [$];
  logic        case_waiting;
  int          case_line;
  int          case_left;
  logic        case_running;
  out_line_t   expect_lines [$];
  int          expect_line;
  int          expect_left;
  logic        expect_running;
  longint      expect_base;

  initial begin
    test_name = "";
    edge_number = 0;
    errors = 0;
    test_checks = 0;
    compared = 0;
    host_rst_n = 1'b1;
    generator_state = GENERATOR_SEED;
    case_line = 0;
    case_left = 0;
    case_waiting = 1'b0;
    case_running = 1'b0;
    expect_line = 0;
    expect_left = 0;
    expect_running = 1'b0;
    expect_base = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot_counter[lane] = 2'd0;
      packet_edge[lane] = 0;
    end
    clk = 1'b0;

    rst_n = 1'b1;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_data = '0;
    in_slot = '0;
    in_valid = '0;
    in_type = '0;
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

  // Count edges and keep the words that entered
  always @(posedge clk) begin
    edge_number = edge_number + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      in_history[lane][edge_number % HISTORY] = in_data[32*lane +: 32];
    end
  end

  // Power-virus samples of the "g" words
  localparam int VIRUS_LEVELS = 176;
  localparam int VIRUS_PERIOD = 2 * VIRUS_LEVELS;
  localparam int VIRUS_PHASE = 22;
  localparam int BURST_PERIOD = 48;
  localparam int MAGNITUDE_FULL = 11264;
  localparam int COMPONENT_FULL = 32768;

  int generated_count [LANES*CHANNELS];

  initial begin
    generated_count = '{default: 0};
  end

  // Sweep each channel up through 176 levels and back down, so that the new magnitude mostly
  // lands at the far end of the window from the leaving one and the whole sorted array shifts.
  // The levels pair 128j + 63 with 128j + 64, so neighbouring entries differ in at least 7 of
  // their 14 bits. Samples 0, 8 and 20 of every 48 jump to the far end of the scale, and they and
  // the samples after them raise the difference flag of all 16 channels. In the virus run on the
  // RTL (make sim-virus) the windows reorder in 96.2% of their updates with a mean shift of 40.4
  // entries, the arrays toggle 0.0996 times per flop per cycle, and 35.9% of the sample instants
  // are blanked and 48.3% tapered, with 192 changes of class.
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

    // Split the magnitude into a larger and a smaller component. The larger is drawn where the
    // smaller stays below it, and the smaller is a multiple of 8, whose quarter and eighth sum to
    // a multiple of 3, so the magnitude comes out exact.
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

  // Set the words that enter at the next edge late in the cycle, after the outputs of this edge
  // have been compared, since a falling rst_n clears them at once
  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      drive_next_edge();
    end
  end

  function automatic void drive_next_edge();
    in_word_t words [LANES];
    logic     reset_level;
    logic     aligned;

    // Start a waiting case when every lane is at slot 0, the slot the reference model starts in
    aligned = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      aligned &= slot_counter[lane] == 2'd0;
    end
    if (case_waiting && aligned) begin
      case_waiting = 1'b0;
      case_running = 1'b1;
      case_line = 0;
      case_left = case_lines[0].count;
      expect_line = 0;
      expect_left = expect_lines[0].count;
      expect_base = edge_number + 1;
      expect_running = 1'b1;
    end

    if (case_running && case_left == 0) begin
      case_line++;
      if (case_line < case_lines.size()) begin
        case_left = case_lines[case_line].count;
      end else begin
        case_running = 1'b0;
      end
    end
    if (case_running) begin
      reset_level = case_lines[case_line].rst_n;
      for (int lane = 0; lane < LANES; lane++) begin
        words[lane] = case_lines[case_line].words[lane];
        if (case_left != case_lines[case_line].count) begin
          words[lane].set_slot = 1'b0;
        end
      end
      case_left--;
    end else begin
      reset_level = host_rst_n;
      for (int lane = 0; lane < LANES; lane++) begin
        words[lane] = '0;
        if (packet_queue[lane].size() > 0) begin
          words[lane].kind = IN_PACKET;
          words[lane].data = packet_queue[lane].pop_front();
          packet_edge[lane] = edge_number + 1;
        end
      end
    end
    rst_n = reset_level;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] slot;
      slot = words[lane].set_slot ? words[lane].slot : slot_counter[lane];
      slot_counter[lane] = slot + 2'd1;
      in_slot[2*lane +: 2] = slot;
      in_valid[lane] = words[lane].kind != IN_IDLE;
      in_type[lane] = words[lane].kind == IN_PACKET;
      case (words[lane].kind)
        IN_SAMPLE, IN_PACKET: in_data[32*lane +: 32] = words[lane].data;
        IN_GENERATED: in_data[32*lane +: 32] = generated_sample(CHANNELS * lane + int'(slot));
        default: in_data[32*lane +: 32] = '0;
      endcase
    end
  endfunction

  function automatic in_word_t parse_in_word(string token, string file, int line_number);
    in_word_t word;
    int       at;
    word = '0;
    at = -1;
    for (int i = 0; i < token.len(); i++) begin
      if (token.getc(i) == "@") begin
        at = i;
      end
    end
    if (at >= 0) begin
      word.set_slot = 1'b1;
      word.slot = 2'(token.substr(at + 1, at + 1).atoi());
      token = token.substr(0, at - 1);
    end
    case (token.getc(0))
      "-": word.kind = IN_IDLE;
      "s": word.kind = IN_SAMPLE;
      "p": word.kind = IN_PACKET;
      "g": word.kind = IN_GENERATED;
      default: fail_file(file, line_number, token);
    endcase
    if (word.kind == IN_SAMPLE || word.kind == IN_PACKET) begin
      if (token.len() != 9) begin
        fail_file(file, line_number, token);
      end
      word.data = 32'(token.substr(1, 8).atohex());
    end
    return word;
  endfunction

  // Expected words: - idle, i idle of type 0, 0 idle of type 0 with data 0, s sample, = the
  // sample as it entered, r response, * anything; a data field may end in /MASK.
  function automatic out_word_t parse_out_word(string token, string file, int line_number);
    out_word_t word;
    int        slash;
    word = '0;
    slash = -1;
    for (int i = 0; i < token.len(); i++) begin
      if (token.getc(i) == "/") begin
        slash = i;
      end
    end
    word.mask = 32'hffffffff;
    if (slash >= 0) begin
      if (token.len() != slash + 9) begin
        fail_file(file, line_number, token);
      end
      word.mask = 32'(token.substr(slash + 1, slash + 8).atohex());
      token = token.substr(0, slash - 1);
    end
    case (token.getc(0))
      "-": begin
        word.kind = OUT_IDLE;
        word.mask = slash >= 0 ? word.mask : '0;
      end
      "i": begin
        word.kind = OUT_IDLE;
        word.type_known = 1'b1;
        word.mask = slash >= 0 ? word.mask : '0;
      end
      "0": begin
        word.kind = OUT_IDLE;
        word.type_known = 1'b1;
      end
      "s": word.kind = OUT_SAMPLE;
      "=": word.kind = OUT_PASS;
      "r": word.kind = OUT_RESPONSE;
      "*": word.kind = OUT_ANY;
      default: fail_file(file, line_number, token);
    endcase
    if (word.kind == OUT_SAMPLE || word.kind == OUT_RESPONSE) begin
      if (token.len() != 9) begin
        fail_file(file, line_number, token);
      end
      word.data = 32'(token.substr(1, 8).atohex());
    end else if (token.len() != 1) begin
      fail_file(file, line_number, token);
    end
    return word;
  endfunction

  function automatic void fail_file(string file, int line_number, string text);
    $display("BENCH FAIL %s line %0d cannot be read: '%s'", file, line_number, text);
    $fatal(1, "case file error");
  endfunction

  // Read a stimulus file (count, reset level and one word per lane on each line)
  function automatic void load_stimulus(string file);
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
      int       count;
      int       level;
      string    tokens [LANES];
      in_line_t line;
      text = "";
      void'($fgets(text, handle));
      line_number++;
      if (text.len() == 0 || text.getc(0) == "#" || text.getc(0) == "\n") begin
        continue;
      end
      if ($sscanf(text, "%d %d %s %s %s %s", count, level, tokens[0], tokens[1], tokens[2],
                  tokens[3]) != 6 || count < 1) begin
        fail_file(file, line_number, text);
      end
      line.count = count;
      line.rst_n = level[0];
      for (int lane = 0; lane < LANES; lane++) begin
        line.words[lane] = parse_in_word(tokens[lane], file, line_number);
      end
      case_lines.push_back(line);
    end
    $fclose(handle);
  endfunction

  // Read an expected file (count and one word per lane on each line)
  function automatic void load_expected(string file);
    int    handle;
    int    line_number;
    string text;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail_file(file, 0, "missing");
    end
    expect_lines.delete();
    line_number = 0;
    while (!$feof(handle)) begin
      int        count;
      string     tokens [LANES];
      out_line_t line;
      text = "";
      void'($fgets(text, handle));
      line_number++;
      if (text.len() == 0 || text.getc(0) == "#" || text.getc(0) == "\n") begin
        continue;
      end
      if ($sscanf(text, "%d %s %s %s %s", count, tokens[0], tokens[1], tokens[2], tokens[3]) != 5 ||
          count < 1) begin
        fail_file(file, line_number, text);
      end
      line.count = count;
      for (int lane = 0; lane < LANES; lane++) begin
        line.words[lane] = parse_out_word(tokens[lane], file, line_number);
      end
      expect_lines.push_back(line);
    end
    $fclose(handle);
  endfunction

  function automatic longint case_edges();
    longint count;
    count = 0;
    foreach (case_lines[i]) begin
      count += case_lines[i].count;
    end
    return count;
  endfunction

  // Play a case from the next edge on and wait until its stimulus and expected words are done
  task automatic play_case(string name);
    string stem;
    stem = {"tests/cases/", name};
    load_stimulus({stem, ".stim"});
    load_expected({stem, ".exp"});
    $display("case %s: %0d stimulus lines, %0d expected lines", name, case_lines.size(),
             expect_lines.size());
    allow_edges(case_edges());
    case_waiting = 1'b1;
    while (case_waiting || case_running || expect_running) begin
      @(negedge clk);
    end
    $display("case %s: edges %0d to %0d done", name, expect_base, edge_number);
  endtask

  always @(negedge clk) begin
    if (expect_running && edge_number >= expect_base) begin
      for (int lane = 0; lane < LANES; lane++) begin
        compare_word(lane, expect_lines[expect_line].words[lane]);
      end
      expect_left--;
      if (expect_left == 0) begin
        expect_line++;
        if (expect_line < expect_lines.size()) begin
          expect_left = expect_lines[expect_line].count;
        end else begin
          expect_running = 1'b0;
        end
      end
    end
  end

  function automatic void compare_word(int lane, out_word_t expected);
    logic        valid;
    logic        kind;
    logic [31:0] data;
    logic [31:0] wanted;
    logic        match;
    string       what;
    valid = out_valid[lane];
    kind = out_type[lane];
    data = out_data[32*lane +: 32];
    wanted = expected.data;
    case (expected.kind)
      OUT_IDLE: begin
        match = valid === 1'b0 && (!expected.type_known || kind === 1'b0);
        what = expected.type_known ? "idle of type 0" : "idle";
      end
      OUT_SAMPLE: begin
        match = valid === 1'b1 && kind === 1'b0;
        what = "sample";
      end
      OUT_PASS: begin
        wanted = in_history[lane][(edge_number - LATENCY) % HISTORY];
        match = valid === 1'b1 && kind === 1'b0;
        what = "sample as it entered";
      end
      OUT_RESPONSE: begin
        match = valid === 1'b1 && kind === 1'b1;
        what = "response";
      end
      default: begin
        return;
      end
    endcase
    match &= (data & expected.mask) === (wanted & expected.mask);
    compared++;
    if (!match) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("MISMATCH model: edge %0d (case edge %0d) lane %0d expected %s %08h/%08h, %s",
                 edge_number, edge_number - expect_base, lane, what, wanted, expected.mask,
                 $sformatf("got valid %b type %b data %08h", valid, kind, data));
      end
    end
  endfunction

  // Collect responses for the requests of the memory test
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_valid[lane] === 1'b1 && out_type[lane] === 1'b1) begin
        response_queue[lane].push_back(out_data[32*lane +: 32]);
      end
    end
  end

  // Time each channel's first sample through the design and count the output samples. Words
  // before the first reset come from the start state and are left out.
  longint first_in [LANES*CHANNELS];
  longint first_out [LANES*CHANNELS];
  longint samples_at_edge [$];
  real    time_at_edge [$];
  logic   figures_on;

  initial begin
    figures_on = 1'b0;
    for (int channel = 0; channel < LANES * CHANNELS; channel++) begin
      first_in[channel] = -1;
      first_out[channel] = -1;
    end
  end

  always @(negedge clk) begin
    if (figures_on && imb_bench_pkg::reset_applied) begin
      int count;
      count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int channel;
        channel = CHANNELS * lane + int'(in_slot[2*lane +: 2]);
        if (in_valid[lane] === 1'b1 && in_type[lane] === 1'b0 && first_in[channel] < 0) begin
          first_in[channel] = edge_number;
        end
        channel = CHANNELS * lane + int'(out_slot[2*lane +: 2]);
        if (out_valid[lane] === 1'b1 && out_type[lane] === 1'b0) begin
          count++;
          if (first_out[channel] < 0) begin
            first_out[channel] = edge_number;
          end
        end
      end
      samples_at_edge.push_back(count);
      time_at_edge.push_back($realtime);
    end
  end

  // Mark the first reset for the checks of the bench and of the SRAM models
  always @(negedge rst_n) begin
    imb_bench_pkg::reset_applied = 1'b1;
  end

  // Keep scan_out known in functional use once reset has been applied
  // Its value is the last flop of each chain and carries no meaning outside scan test.
  always @(negedge clk) begin
    if (imb_bench_pkg::reset_applied) begin
      test_checks++;
      if ($isunknown(scan_out)) begin
        bench_error($sformatf("scan_out %05h unknown in functional use", scan_out));
      end
    end
  end

  // Print progress while a run goes on
  always @(negedge clk) begin
    if (edge_number % PROGRESS_EDGES == 0 && edge_number > 0) begin
      $display("edge %0d: %0d words against the model, %0d samples out, %0d responses, %0d errors",
               edge_number, compared, samples_out, responses, total_errors());
    end
  end

  function automatic int total_errors();
    return errors + slot_errors + latency_errors + response_errors + imb_bench_pkg::bound_errors;
  endfunction

  // Print the throughput and latency of the workload
  function automatic void print_figures();
    longint first;
    longint last;
    longint count;
    longint latency;
    real    elapsed_ns;
    first = -1;
    last = -1;
    for (int i = 0; i < samples_at_edge.size(); i++) begin
      if (samples_at_edge[i] > 0) begin
        if (first < 0) begin
          first = i;
        end
        last = i;
      end
    end
    first = first + STEADY_MARGIN;
    last = last - STEADY_MARGIN;
    if (first < 0 || last <= first + 1) begin
      bench_error("no steady output stream to measure");
      return;
    end
    count = 0;
    for (longint i = first; i <= last; i++) begin
      count += samples_at_edge[i];
    end
    elapsed_ns = time_at_edge[last + 1] - time_at_edge[first];
    $display("FIGURE throughput_msps %0.1f", real'(count) / (elapsed_ns / 1000.0));
    latency = first_out[0] - first_in[0];
    for (int channel = 0; channel < LANES * CHANNELS; channel++) begin
      test_checks++;
      if (first_in[channel] < 0 || first_out[channel] < 0) begin
        bench_error($sformatf("channel %0d has no sample through the design", channel));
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

  function automatic void bench_error(string text);
    errors++;
    $display("ERROR %s at edge %0d", text, edge_number);
  endfunction

  function automatic void check_value(string what, logic [31:0] got, logic [31:0] mask,
                                      logic [31:0] expected);
    test_checks++;
    if ((got & mask) !== (expected & mask)) begin
      bench_error($sformatf("%s: expected %08h (mask %08h), got %08h", what, expected, mask, got));
    end
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  // Send one packet and wait for its response on the same lane
  task automatic request(int lane, logic write, logic target, logic [12:0] address,
                         logic [15:0] data, output logic [31:0] response);
    int waited;
    response_queue[lane].delete();
    packet_queue[lane].push_back({write, target, 1'b0, address, data});
    waited = 0;
    while (response_queue[lane].size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (response_queue[lane].size() == 0) begin
      bench_error($sformatf("no response on lane %0d to packet %08h", lane,
                            {write, target, 1'b0, address, data}));
      response = '0;
    end else begin
      response = response_queue[lane].pop_front();
    end
  endtask

  task automatic read_register(int lane, logic target, logic [12:0] address,
                               output logic [15:0] value);
    logic [31:0] response;
    request(lane, 1'b0, target, address, 16'h0, response);
    check_value($sformatf("response header to read %0d.%03h on lane %0d", target, address, lane),
                response, 32'hffff0000, {1'b0, target, 1'b0, address, 16'h0});
    value = response[15:0];
  endtask

  task automatic write_register(int lane, logic target, logic [12:0] address, logic [15:0] data);
    logic [31:0] response;
    request(lane, 1'b1, target, address, data, response);
    check_value($sformatf("response to write %0d.%03h on lane %0d", target, address, lane),
                response, 32'hffffffff, {1'b1, target, 1'b0, address, data});
  endtask

  task automatic reset_design(int length);
    host_rst_n = 1'b0;
    wait_edges(length);
    host_rst_n = 1'b1;
    wait_edges(4);
  endtask

  // Poll MBIST_STATUS until done and return the edges it took
  task automatic wait_mbist_done(output int waited);
    logic [15:0] status;
    status = '0;
    waited = 0;
    while (!status[0] && waited < MBIST_TIMEOUT) begin
      wait_edges(POLL_EDGES);
      waited += POLL_EDGES;
      read_register(0, 1'b1, TOP_MBIST_STATUS, status);
    end
    if (!status[0]) begin
      bench_error($sformatf("MBIST not done after %0d edges", waited));
    end
  endtask

  // Start MBIST from sleep by packet, poll it and read the result of all 16 SRAMs
  task automatic run_mbist();
    logic [15:0] value;
    int          waited;
    longint      start_edge;
    $display("mbist: reset and 1200 idle edges");
    allow_edges(1200 + MBIST_TIMEOUT + 4 * RESPONSE_TIMEOUT);
    reset_design(8);
    wait_edges(1200);
    write_register(0, 1'b1, TOP_MBIST_CONTROL, 16'h0001);
    start_edge = packet_edge[0];
    $display("mbist: started by the packet of edge %0d", start_edge);
    wait_edges(POLL_EDGES);
    read_register(0, 1'b1, TOP_MBIST_CONTROL, value);
    check_value("MBIST_CONTROL while running", value, 32'hffff, 32'h0001);
    read_register(0, 1'b1, TOP_MBIST_STATUS, value);
    check_value("MBIST_STATUS while running", value, 32'hffff, 32'h0000);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane, 1'b0, LANE_STATUS, value);
      check_value($sformatf("lane %0d STATUS busy bit while running", lane), value, 32'h0010,
                  32'h0010);
    end

    // A second start while running has no effect
    write_register(0, 1'b1, TOP_MBIST_CONTROL, 16'h0001);
    wait_mbist_done(waited);
    $display("mbist: done seen %0d edges after the start", edge_number - start_edge);
    read_register(0, 1'b1, TOP_MBIST_STATUS, value);
    check_value("MBIST_STATUS done and pass", value, 32'hffff, 32'h0003);
    read_register(0, 1'b1, TOP_MBIST_FAIL, value);
    check_value("MBIST_FAIL of the 16 SRAMs", value, 32'hffff, 32'h0000);
    read_register(0, 1'b1, TOP_MBIST_CONTROL, value);
    check_value("MBIST_CONTROL after the run", value, 32'hffff, 32'h0000);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane, 1'b0, LANE_STATUS, value);
      check_value($sformatf("lane %0d STATUS after the run", lane), value, 32'hffff, 32'h0000);
    end

    // Memory test in traffic, against the model
    play_case("mbist");
  endtask

  // Stop a run that outlives the edges its current step allows
  longint deadline;

  initial begin
    deadline = WATCHDOG_MARGIN;
  end

  always @(negedge clk) begin
    if (edge_number > deadline) begin
      $display("BENCH FAIL watchdog: run %s still going at edge %0d", test_name, edge_number);
      $fatal(1, "watchdog");
    end
  end

  function automatic void allow_edges(longint count);
    deadline = edge_number + count + WATCHDOG_MARGIN;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s at %0.3f ns", test_name, period_ns);

    // Let the reset synchronizer release before the first reset, so that its output falls and
    // clears the registers behind closed clock gates from any start state
    wait_edges(RELEASE_EDGES);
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
      "virus", "idle", "resets", "packets", "slot_error", "guards", "taper16", "corners",
      "detector", "counters": begin
        play_case(test_name);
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
    wait_edges(16);
    imb_bench_pkg::run_ending = 1'b1;
    wait_edges(2);
    $display("summary: %0d words against the model, %0d slots, %0d valid words, %0d responses",
             compared, slot_checks, latency_checks, responses);
    $display("summary: %0d response checks, %0d host checks, %0d packets dropped", response_checks,
             test_checks, packet_drops);
    if (outstanding != 0) begin
      bench_error($sformatf("%0d packets still wait for a response", outstanding));
    end
    if (compared == 0) begin
      bench_error("no word was compared with the model");
    end
    errors += u_virus_monitor.report(edge_number);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
      $fatal(1, "bench failed");
    end
  endtask

endmodule
