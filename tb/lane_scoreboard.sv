// Partition scoreboard

module lane_scoreboard
  import imb_pkg::WINDOW_LENGTH;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_slot,
  input  logic        in_valid,
  input  logic        in_type,
  input  logic [31:0] out_data,
  input  logic [1:0]  out_slot,
  input  logic        out_valid,
  input  logic        out_type,
  input  logic [3:0]  flag,
  input  logic        flag_valid,
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [12:0] cfg_req_addr,
  input  logic [15:0] cfg_req_data,
  input  logic        cfg_rsp_valid,
  input  logic        cfg_rsp_error,
  input  logic [15:0] cfg_rsp_data,
  input  logic        mbist_start,
  input  logic        mbist_done,
  input  logic [3:0]  mbist_fail,
  input  logic        active,
  input  logic [3:0]  fault_mask,
  output int          errors,
  output int          checks,
  output int          samples_out,
  output int          responses_out,
  output int          flags_raised,
  output int          sleeps,
  output int          wakes,
  output int          mbist_runs
);

  localparam int CHANNELS = 4;
  localparam int REPORT_LIMIT = 20;
  localparam int RING = 2048;

  // Edges of the partition's timing
  localparam int LATENCY = 796;
  localparam int AWAKE_EDGES = 800;
  localparam int FLAG_EDGE = 11;
  localparam int REGISTER_EDGE = 2;
  localparam int REQUEST_EDGE = 2;
  localparam int ANSWER_EDGE = 3;
  localparam int QUEUE_ENTRY = 4;
  localparam int QUEUE_LIMIT = 4;
  localparam int SCALE_LEAD = 2;
  localparam int RESTART_FLAG_REACH = 12;

  // Margins where the specification leaves the edge open
  localparam int FULL_SURE = 6;
  localparam int FULL_OPEN = 2;
  localparam int RESTART_BAND = 8;
  localparam int BUSY_BAND = 4;
  localparam int FAIL_CLEAR_BAND = 4;

  // The reference model takes a run to end 2,560 to 2,800 edges after the top's write, which is
  // two edges before the partition sees mbist_start and one before its restart.
  localparam int MBIST_RUN_MIN = 2557;
  localparam int MBIST_RUN_MAX = 2797;

  localparam logic [12:0] STATUS = 13'h008;
  localparam logic [12:0] SLOT_ERRORS = 13'h009;
  localparam logic [12:0] PACKET_DROPS = 13'h00b;
  localparam logic [7:0]  SCALE_RESET = 8'h40;
  localparam int COUNTER_FULL = 65535;

  typedef struct {
    longint      packet_edge;
    logic [31:0] word;
    logic [31:0] mask;
    logic        global_access;
    logic        counter_read;
    int          low;
    int          high;
    logic        status_read;
  } response_t;

  typedef struct {
    longint entry;
    int     channel;
    int     value;
    int     difference;
    int     median;
    logic   armed;
    logic   open;
  } pending_flag_t;

  // Words by the edge at which they entered
  longint      ring_edge [RING];
  logic        ring_valid [RING];
  logic        ring_sample [RING];
  logic [31:0] ring_data [RING];
  logic [1:0]  ring_slot [RING];
  logic [1:0]  ring_flag [RING];
  logic [1:0]  ring_offset [RING];

  // Partition state as the interface describes it
  logic        judging;
  logic        in_reset;
  longint      edge_number;
  longint      first_edge;
  logic        rotation_set;
  logic [1:0]  next_slot;
  logic [1:0]  offset;
  logic        output_started;
  logic        sample_started;
  longint      cuts [$];
  longint      rotation_errors [$];
  longint      conditions [$];
  longint      last_condition;
  logic        awake_before;
  logic        response_left;

  int          history [CHANNELS][$];
  int          previous [CHANNELS];
  int          taken [CHANNELS];
  longint      full_edge [CHANNELS];
  longint      restart_edge;
  pending_flag_t pending [$];
  logic [7:0]  mag_scale [CHANNELS];
  logic [7:0]  diff_scale [CHANNELS];
  int          counter_low [3];
  int          counter_high [3];
  response_t   responses [$];

  logic        mbist_running;
  logic        mbist_ending;
  longint      mbist_begin;
  longint      mbist_end;
  logic [3:0]  fail_result;
  logic        start_before;
  logic        mbist_timeout_seen;

  initial begin
    errors = 0;
    checks = 0;
    samples_out = 0;
    responses_out = 0;
    flags_raised = 0;
    sleeps = 0;
    wakes = 0;
    mbist_runs = 0;
    judging = 1'b0;
    in_reset = 1'b0;
    edge_number = 0;
    start_before = 1'b0;
    for (int i = 0; i < RING; i++) begin
      ring_edge[i] = -1;
      ring_valid[i] = 1'b0;
      ring_sample[i] = 1'b0;
      ring_data[i] = '0;
      ring_slot[i] = '0;
      ring_flag[i] = '0;
      ring_offset[i] = '0;
    end
    clear_state();
  end

  function automatic int index(longint at);
    return int'(at & longint'(RING - 1));
  endfunction

  function automatic void mismatch(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH partition: edge %0d: %s", edge_number, text);
    end
  endfunction

  // empty the partition as a reset does
  function automatic void clear_state();
    first_edge = -1;
    rotation_set = 1'b0;
    next_slot = '0;
    offset = '0;
    output_started = 1'b0;
    sample_started = 1'b0;
    cuts.delete();
    rotation_errors.delete();
    conditions.delete();
    last_condition = edge_number;
    awake_before = 1'b1;
    response_left = 1'b0;
    restart_detector();
    for (int c = 0; c < CHANNELS; c++) begin
      mag_scale[c] = SCALE_RESET;
      diff_scale[c] = SCALE_RESET;
    end
    for (int k = 0; k < 3; k++) begin
      counter_low[k] = 0;
      counter_high[k] = 0;
    end
    responses.delete();
    mbist_running = 1'b0;
    mbist_ending = 1'b0;
    mbist_begin = -1;
    mbist_end = -1;
    fail_result = '0;
    mbist_timeout_seen = 1'b0;
  endfunction

  // empty the windows, fill counts and previous magnitudes
  function automatic void restart_detector();
    for (int c = 0; c < CHANNELS; c++) begin
      history[c].delete();
      previous[c] = 0;
      taken[c] = 0;
      full_edge[c] = -1;
    end
    restart_edge = edge_number;
  endfunction

  // magnitude estimate of a sample
  function automatic int magnitude(logic [31:0] data);
    int i;
    int q;
    int a;
    int b;
    int larger;
    int smaller;
    i = int'($signed(data[31:16]));
    q = int'($signed(data[15:0]));
    a = i < 0 ? -i : i;
    b = q < 0 ? -q : q;
    larger = a > b ? a : b;
    smaller = a > b ? b : a;
    return (larger + (smaller >> 2) + (smaller >> 3)) >> 2;
  endfunction

  // update one window and keep what the flag needs
  function automatic void take_sample(longint entry, int channel, logic [31:0] data, logic open);
    int window [$];
    pending_flag_t item;
    item.entry = entry;
    item.channel = channel;
    item.value = magnitude(data);
    item.armed = history[channel].size() == WINDOW_LENGTH;
    if (item.armed) begin
      void'(history[channel].pop_front());
    end
    history[channel].push_back(item.value);
    item.difference = item.value > previous[channel] ? item.value - previous[channel]
                                                     : previous[channel] - item.value;
    previous[channel] = item.value;
    window = history[channel];
    while (window.size() < WINDOW_LENGTH) begin
      window.push_back(0);
    end
    window.sort();
    item.median = window[WINDOW_LENGTH / 2 - 1];
    item.open = open;
    taken[channel]++;
    if (taken[channel] == WINDOW_LENGTH) begin
      full_edge[channel] = entry;
    end
    pending.push_back(item);
  endfunction

  // Settle the flags two edges after their samples, so that a scale written by a packet up to
  // two edges after the sample applies.
  function automatic void settle_flags();
    while (pending.size() > 0 && pending[0].entry + SCALE_LEAD <= edge_number) begin
      pending_flag_t item;
      int mag_threshold;
      int diff_threshold;
      logic raised;
      item = pending.pop_front();
      mag_threshold = (item.median * int'(mag_scale[item.channel])) >> 4;
      diff_threshold = (item.median * int'(diff_scale[item.channel])) >> 4;
      raised = item.armed && (item.value > mag_threshold || item.difference > diff_threshold);
      if (ring_edge[index(item.entry)] == item.entry) begin
        ring_flag[index(item.entry)] = !raised ? 2'd0 : item.open ? 2'd2 : 2'd1;
      end
    end
  endfunction

  // Count an event of counter 0 (slot errors), 1 (sample drops) or 2 (packet drops)
  function automatic void count_event(int counter, logic sure);
    if (counter_high[counter] < COUNTER_FULL) begin
      counter_high[counter]++;
    end
    if (sure && counter_low[counter] < COUNTER_FULL) begin
      counter_low[counter]++;
    end
  endfunction

  function automatic logic cut_between(longint entry, longint leave);
    foreach (cuts[i]) begin
      if (cuts[i] > entry && cuts[i] < leave) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // window full bits of STATUS for a read whose value is taken after edge read_edge
  function automatic void status_bits(longint read_edge, output logic [3:0] bits,
                                      output logic [3:0] open);
    bits = '0;
    open = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (restart_edge >= read_edge - RESTART_BAND && restart_edge <= read_edge + 1 &&
          restart_edge > first_edge) begin
        open[c] = 1'b1;
      end else if (full_edge[c] >= 0 && full_edge[c] <= read_edge - FULL_SURE) begin
        bits[c] = 1'b1;
      end else if (full_edge[c] >= 0 && full_edge[c] < read_edge - FULL_OPEN) begin
        open[c] = 1'b1;
      end
    end
  endfunction

  // MBIST busy bit of STATUS, judged when the response leaves and the run's ends are known
  function automatic void settle_busy(ref response_t response);
    longint read_edge;
    logic   busy;
    logic   open;
    read_edge = response.packet_edge + REGISTER_EDGE - 1;
    busy = mbist_begin >= 0 && read_edge >= mbist_begin && (mbist_end < mbist_begin ||
                                                            read_edge < mbist_end);
    open = (mbist_begin >= 0 && read_edge >= mbist_begin - BUSY_BAND &&
            read_edge <= mbist_begin + BUSY_BAND) ||
           (mbist_end >= 0 && read_edge >= mbist_end - BUSY_BAND &&
            read_edge <= mbist_end + BUSY_BAND);
    response.word[4] = busy;
    response.mask[4] = !open;
    response.status_read = 1'b0;
  endfunction

  // access a partition register as the packet of this edge does
  function automatic void local_access(ref response_t response, logic write, logic [12:0] address,
                                       logic [15:0] value);
    logic        error;
    logic [15:0] data;
    error = 1'b0;
    data = write ? value : 16'h0;
    if (address < 13'h008) begin
      if (write && address < 13'h004) begin
        mag_scale[address[1:0]] = value[7:0];
      end else if (write) begin
        diff_scale[address[1:0]] = value[7:0];
      end else begin
        data = {8'h00, address < 13'h004 ? mag_scale[address[1:0]] : diff_scale[address[1:0]]};
      end
    end else if (address == STATUS) begin
      if (write) begin
        error = 1'b1;
      end else begin
        logic [3:0] bits;
        logic [3:0] open;
        status_bits(edge_number + REGISTER_EDGE - 1, bits, open);
        data = {11'h000, 1'b0, bits};
        response.mask[3:0] = ~open;
        response.status_read = 1'b1;
      end
    end else if (address <= PACKET_DROPS) begin
      int counter;
      counter = int'(address - SLOT_ERRORS);
      if (write) begin
        counter_low[counter] = 0;
        counter_high[counter] = 0;
      end else begin
        response.counter_read = 1'b1;
        response.mask[15:0] = 16'h0;
        response.low = counter_low[counter];
        response.high = counter_high[counter];
        data = 16'(counter_low[counter]);
      end
    end else begin
      error = 1'b1;
    end
    response.word = {write, 1'b0, error, address, error ? 16'h0 : data};
  endfunction

  // one word on the input port
  function automatic void take_word(logic band);
    longint      now;
    logic [31:0] data;
    now = edge_number;
    data = in_data;
    ring_edge[index(now)] = now;
    ring_valid[index(now)] = in_valid === 1'b1;
    ring_sample[index(now)] = 1'b0;
    ring_data[index(now)] = data;
    ring_slot[index(now)] = in_slot;
    ring_flag[index(now)] = 2'd0;

    // follow the rotation, set by the first word after reset
    if (!rotation_set) begin
      rotation_set = 1'b1;
      offset = 2'(in_slot - 2'(now));
    end else if (in_slot !== next_slot) begin
      offset = 2'(in_slot - 2'(now));
      rotation_error(now);
      next_slot = in_slot + 2'd1;
      ring_offset[index(now)] = offset;
      return;
    end
    next_slot = in_slot + 2'd1;
    ring_offset[index(now)] = offset;

    if (in_valid !== 1'b1) begin
      return;
    end
    if (in_type !== 1'b1) begin
      if (band) begin
        count_event(1, 1'b0);
        take_sample(now, int'(in_slot), data, 1'b1);
      end else if (mbist_running) begin
        count_event(1, 1'b1);
      end else begin
        ring_sample[index(now)] = 1'b1;
        take_sample(now, int'(in_slot), data, 1'b0);
      end
    end else begin
      take_packet(data);
    end
  endfunction

  // Discard the word, count it, restart at the next edge and free the flags that the restart
  // may drop
  function automatic void rotation_error(longint now);
    count_event(0, 1'b1);
    cuts.push_back(now + 1);
    conditions.push_back(now + 2);
    rotation_errors.push_back(now);
    for (longint entry = now - RESTART_FLAG_REACH; entry < now; entry++) begin
      if (ring_edge[index(entry)] == entry && ring_flag[index(entry)] == 2'd1) begin
        ring_flag[index(entry)] = 2'd2;
      end
    end
    foreach (pending[i]) begin
      if (pending[i].entry >= now - RESTART_FLAG_REACH) begin
        pending[i].open = 1'b1;
      end
    end
    restart_detector();
  endfunction

  function automatic void take_packet(logic [31:0] data);
    response_t response;
    logic        write;
    logic        target;
    logic [12:0] address;
    logic [15:0] value;
    write = data[31];
    target = data[30];
    address = data[28:16];
    value = data[15:0];
    if (responses.size() >= QUEUE_LIMIT) begin
      count_event(2, 1'b1);
      return;
    end
    response.packet_edge = edge_number;
    response.mask = '1;
    response.global_access = target;
    response.counter_read = 1'b0;
    response.status_read = 1'b0;
    response.low = 0;
    response.high = 0;
    if (target) begin
      response.word = {write, 1'b1, 1'b0, address, write ? value : 16'h0};
    end else begin
      local_access(response, write, address, value);
    end
    responses.push_back(response);
  endfunction

  // fill in the top's answer to a global request
  function automatic void take_answer();
    foreach (responses[i]) begin
      if (responses[i].global_access && responses[i].packet_edge + ANSWER_EDGE == edge_number) begin
        if (cfg_rsp_valid !== 1'b1 || cfg_rsp_error === 1'b1) begin
          responses[i].word[29] = 1'b1;
          responses[i].word[15:0] = 16'h0;
        end else if (!responses[i].word[31]) begin
          responses[i].word[15:0] = cfg_rsp_data;
        end
      end
    end
  endfunction

  // check the request that leaves just after edge p + 2
  function automatic void check_request();
    logic        expected;
    logic [31:0] word;
    expected = 1'b0;
    foreach (responses[i]) begin
      if (responses[i].global_access && responses[i].packet_edge + REQUEST_EDGE == edge_number) begin
        expected = 1'b1;
        word = responses[i].word;
      end
    end
    checks++;
    if (cfg_req_valid !== expected) begin
      mismatch($sformatf("cfg_req_valid %b, expected %b", cfg_req_valid, expected));
    end else if (expected && (cfg_req_write !== word[31] || cfg_req_addr !== word[28:16] ||
                              (word[31] && cfg_req_data !== word[15:0]))) begin
      mismatch($sformatf("request write %b address %03h data %04h, expected %b %03h %04h",
                         cfg_req_write, cfg_req_addr, cfg_req_data, word[31], word[28:16],
                         word[15:0]));
    end
  endfunction

  // the word that leaves at this edge
  function automatic void check_output();
    longint      entry;
    logic        sample_due;
    checks++;
    response_left = 1'b0;
    entry = edge_number - LATENCY;
    sample_due = entry >= first_edge && ring_edge[index(entry)] == entry &&
                 ring_sample[index(entry)] && !cut_between(entry, edge_number);
    if (sample_due) begin
      logic [31:0] data;
      data = ring_data[index(entry)];
      if (out_valid !== 1'b1 || out_type !== 1'b0 || out_data !== data) begin
        mismatch($sformatf("expected the sample of edge %0d, %08h, got valid %b type %b data %08h",
                           entry, data, out_valid, out_type, out_data));
      end
      samples_out++;
      output_started = 1'b1;
      sample_started = 1'b1;
    end else if (responses.size() > 0 &&
                 responses[0].packet_edge + QUEUE_ENTRY <= edge_number - 1) begin
      response_t response;
      logic      match;
      response = responses.pop_front();
      if (response.status_read) begin
        settle_busy(response);
      end
      match = out_valid === 1'b1 && out_type === 1'b1 &&
              (out_data & response.mask) === (response.word & response.mask);
      if (response.counter_read) begin
        match = match && out_data[31:16] === response.word[31:16] &&
                int'(out_data[15:0]) >= response.low && int'(out_data[15:0]) <= response.high;
      end
      if (!match) begin
        string count;
        count = "";
        if (response.counter_read) begin
          count = $sformatf(" count %0d to %0d", response.low, response.high);
        end
        mismatch($sformatf("expected the response to the packet of edge %0d, %08h/%08h%s, got valid %b type %b data %08h",
                           response.packet_edge, response.word, response.mask, count, out_valid,
                           out_type, out_data));
      end
      responses_out++;
      response_left = 1'b1;
      output_started = 1'b1;
    end else begin
      string what;
      what = output_started ? "an idle word" : "an idle word of data 0";
      if (out_valid !== 1'b0 || (!sample_started && out_type !== 1'b0) ||
          (!output_started && out_data !== 32'h0)) begin
        mismatch($sformatf("expected %s, got valid %b type %b data %08h", what, out_valid,
                           out_type, out_data));
      end
    end
  endfunction

  // slot, flag_valid and the flags of the instant
  function automatic void check_flags(logic awake);
    longint    source;
    logic [1:0] slot;
    logic      presented;
    checks++;
    source = edge_number - 2 > first_edge ? edge_number - 2 : first_edge;
    slot = 2'(edge_number) + ring_offset[index(source)];
    if (out_slot !== slot) begin
      mismatch($sformatf("out_slot %0d, expected %0d", out_slot, slot));
    end
    presented = slot == 2'd3;
    if (flag_valid !== presented) begin
      mismatch($sformatf("flag_valid %b, expected %b", flag_valid, presented));
    end
    if (!awake && flag !== 4'h0) begin
      mismatch($sformatf("flag %b while asleep", flag));
    end
    if (!presented) begin
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      longint entry;
      logic   expected;
      logic   open;
      entry = edge_number - FLAG_EDGE + c;
      expected = 1'b0;
      open = 1'b0;
      if (in_break()) begin
        open = break_flag(c);
      end else if (entry >= first_edge && ring_edge[index(entry)] == entry) begin
        expected = ring_flag[index(entry)] == 2'd1;
        open = ring_flag[index(entry)] == 2'd2;
      end
      if (flag[c] === 1'b1) begin
        flags_raised++;
      end
      if (!open && flag[c] !== expected) begin
        mismatch($sformatf("flag of slot %0d (sample of edge %0d) %b, expected %b", c, entry,
                           flag[c], expected));
      end
    end
  endfunction

  // flags presented within RESTART_FLAG_REACH edges after a rotation error
  function automatic logic in_break();
    foreach (rotation_errors[i]) begin
      if (edge_number > rotation_errors[i] &&
          edge_number <= rotation_errors[i] + RESTART_FLAG_REACH) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic break_flag(int channel);
    foreach (rotation_errors[i]) begin
      longint error_edge;
      error_edge = rotation_errors[i];
      if (edge_number > error_edge && edge_number <= error_edge + RESTART_FLAG_REACH) begin
        for (longint entry = error_edge - RESTART_FLAG_REACH; entry < error_edge; entry++) begin
          if (entry >= first_edge && ring_edge[index(entry)] == entry &&
              ring_slot[index(entry)] == 2'(channel) && ring_flag[index(entry)] != 2'd0) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // memory test handshake and its result
  function automatic void follow_mbist(logic start_sampled);
    if (!mbist_running && !mbist_ending && start_sampled) begin
      mbist_running = 1'b1;
      mbist_begin = edge_number;
      mbist_end = -1;
      mbist_timeout_seen = 1'b0;
      cuts.push_back(edge_number);
      mbist_runs++;
      $display("scoreboard: memory test seen at edge %0d", edge_number);
    end
    checks++;
    if (mbist_running) begin
      if (mbist_done === 1'b1) begin
        longint length;
        length = edge_number - mbist_begin;
        $display("scoreboard: mbist_done at edge %0d, %0d edges after the start, fail %b",
                 edge_number, length, mbist_fail);
        if (length < MBIST_RUN_MIN || length > MBIST_RUN_MAX) begin
          mismatch($sformatf("memory test took %0d edges, expected %0d to %0d", length,
                             MBIST_RUN_MIN, MBIST_RUN_MAX));
        end
        if (mbist_fail !== fault_mask) begin
          mismatch($sformatf("mbist_fail %b at the end of the run, expected %b", mbist_fail,
                             fault_mask));
        end
        mbist_running = 1'b0;
        mbist_ending = 1'b1;
        mbist_end = edge_number;
        fail_result = fault_mask;
      end else if (!mbist_timeout_seen && edge_number - mbist_begin > MBIST_RUN_MAX) begin
        mismatch("no mbist_done by the end of the longest run");
        mbist_timeout_seen = 1'b1;
      end
      if (edge_number > mbist_begin + FAIL_CLEAR_BAND) begin
        if ((mbist_fail & ~fault_mask) !== 4'h0) begin
          mismatch($sformatf("mbist_fail %b during the run, only %b may fail", mbist_fail,
                             fault_mask));
        end
      end else if ((mbist_fail & ~(fault_mask | fail_result)) !== 4'h0) begin
        mismatch($sformatf("mbist_fail %b as the run starts", mbist_fail));
      end
    end else if (mbist_ending) begin
      if (start_sampled && mbist_done !== 1'b1) begin
        mismatch("mbist_done fell while mbist_start is high");
      end
      if (!start_sampled) begin
        if (mbist_done !== 1'b0) begin
          mismatch("mbist_done still high one edge after mbist_start fell");
        end
        mbist_ending = 1'b0;
      end
      if (mbist_fail !== fail_result) begin
        mismatch($sformatf("mbist_fail %b after the run, expected %b held", mbist_fail,
                           fail_result));
      end
    end else begin
      if (mbist_done !== 1'b0) begin
        mismatch("mbist_done high with no run");
      end
      if (mbist_fail !== fail_result) begin
        mismatch($sformatf("mbist_fail %b, expected %b", mbist_fail, fail_result));
      end
    end
  endfunction

  // Follow the root gate. It passes every edge that sees a valid word in the port or input
  // register, an owed response, mbist_start or a pending restart, and 800 edges more, and
  // active shows whether it passed the last edge.
  function automatic logic awake_now(logic start_sampled);
    longint now;
    now = edge_number;
    if (now - 1 >= first_edge && ring_edge[index(now - 1)] == now - 1 && ring_valid[index(now - 1)]) begin
      last_condition = now;
    end
    if (now - 2 >= first_edge && ring_edge[index(now - 2)] == now - 2 && ring_valid[index(now - 2)]) begin
      last_condition = now;
    end
    foreach (responses[i]) begin
      if (responses[i].packet_edge + 2 <= now) begin
        last_condition = now;
      end
    end
    if (response_left || start_sampled) begin
      last_condition = now;
    end
    while (conditions.size() > 0 && conditions[0] <= now) begin
      if (conditions.pop_front() == now) begin
        last_condition = now;
      end
    end
    return now <= last_condition + AWAKE_EDGES;
  endfunction

  function automatic void check_active(logic awake);
    checks++;
    if (active !== awake) begin
      mismatch($sformatf("active %b, expected %b (last busy edge %0d)", active, awake,
                         last_condition));
    end
    if (awake_before && !awake) begin
      sleeps++;
    end
    if (!awake_before && awake) begin
      wakes++;
    end
    awake_before = awake;
  endfunction

  function automatic void check_reset();
    checks++;
    if (active !== 1'b1) begin
      mismatch($sformatf("active %b during reset", active));
    end
    if (out_valid !== 1'b0 || out_type !== 1'b0 || out_data !== 32'h0 || out_slot !== 2'd0) begin
      mismatch($sformatf("lane output valid %b type %b data %08h slot %0d during reset",
                         out_valid, out_type, out_data, out_slot));
    end
    if (flag !== 4'h0 || flag_valid !== 1'b0) begin
      mismatch($sformatf("flag %b flag_valid %b during reset", flag, flag_valid));
    end
    if (cfg_req_valid !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 4'h0) begin
      mismatch($sformatf("cfg_req_valid %b mbist_done %b mbist_fail %b during reset",
                         cfg_req_valid, mbist_done, mbist_fail));
    end
  endfunction

  // Judge each edge in the middle of the cycle after it. The lane inputs still hold the word that
  // entered at the edge, while mbist_start and cfg_rsp_* hold what the top set at it.
  always @(posedge clk) begin
    edge_number = edge_number + 1;
  end

  always @(negedge clk) begin
    logic start_sampled;
    logic awake;
    logic band;
    start_sampled = start_before;
    start_before = mbist_start === 1'b1;
    if (!judging && rst_n === 1'b0) begin
      judging = 1'b1;
    end
    if (judging) begin
      if (rst_n !== 1'b1) begin
        if (!in_reset) begin
          $display("scoreboard: reset at edge %0d", edge_number);
          in_reset = 1'b1;
          clear_state();
        end
        last_condition = edge_number;
        check_reset();
        awake_before = 1'b1;
      end else begin
        if (in_reset) begin
          in_reset = 1'b0;
          first_edge = edge_number;
        end
        check_output();
        follow_mbist(start_sampled);
        band = mbist_end == edge_number;
        take_word(band);
        if (band) begin
          restart_detector();
          cuts.push_back(edge_number + 1);
          conditions.push_back(edge_number + 2);
        end
        take_answer();
        settle_flags();
        check_request();
        awake = awake_now(start_sampled);
        check_flags(awake);
        check_active(awake);
        while (cuts.size() > 0 && cuts[0] < edge_number - 2 * LATENCY) begin
          void'(cuts.pop_front());
        end
        while (rotation_errors.size() > 0 &&
               rotation_errors[0] < edge_number - 2 * RESTART_FLAG_REACH) begin
          void'(rotation_errors.pop_front());
        end
      end
    end
  end

endmodule
