// SRAM macro model, 256 x 32

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output wire  [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  localparam int WORDS = 256;
  localparam int MARCH_ACCESSES = 10 * WORDS;

  // With +sram_fault=N, SRAM N % 4 of lane N / 4 reads this bit of this word as 1 through the
  // BIST port, so that the memory test must report fail bit N and nothing else. A partition
  // tested alone has no lane in its path, and there SRAM N % 4 takes the fault.
  localparam logic [7:0] FAULT_WORD = 8'ha5;
  localparam int FAULT_BIT = 13;

  logic [31:0] memory [WORDS];
  logic [31:0] read_word;
  string       path = $sformatf("%m");
  logic        fault_on;

  // March C- follower
  logic        march_seen;
  logic        march_on;
  int          march_count;
  realtime     bist_edge;

  // Select change check
  logic        select_seen;
  logic        select_cleared;
  logic        last_select;
  logic        last_read;
  logic        last_write;
  realtime     last_edge;
  realtime     clock_edge;

  assign A_DOUT = read_word;

  // Return the digit that follows key in text, or -1
  function automatic int digit_after(string text, string key);
    for (int i = 0; i + key.len() < text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        byte character;
        character = text.getc(i + key.len());
        if (character >= "0" && character <= "9") begin
          return int'(character) - int'("0");
        end
      end
    end
    return -1;
  endfunction

  // Clear the follower, and find the faulty SRAM by its lane and channel in the instance path
  initial begin
    int number;
    int lane;
    int channel;
    fault_on = 1'b0;
    march_seen = 1'b0;
    march_on = 1'b0;
    march_count = 0;
    bist_edge = -1.0;
    select_seen = 1'b0;
    select_cleared = 1'b0;
    clock_edge = -1.0;
    if ($value$plusargs("sram_fault=%d", number)) begin
      lane = digit_after(path, "u_lane");
      channel = digit_after(path, "channel[");
      if (channel >= 0 && (lane >= 0 ? 4 * lane + channel == number : channel == number % 4)) begin
        fault_on = 1'b1;
        $display("SRAM fault: bit %0d of word %02h reads 1 through the BIST port of %s", FAULT_BIT,
                 FAULT_WORD, path);
      end
    end
  end

  // Do one access and return the word that A_DOUT holds after it. A write with the read enable
  // high is a write-through and shows the word written.
  function automatic logic [31:0] access(logic bist, logic enable, logic write, logic read,
                                         logic [7:0] address, logic [31:0] data,
                                         logic [31:0] mask);
    logic [31:0] word;
    word = read_word;
    if (enable == 1'b1 && write == 1'b1) begin
      memory[address] = (memory[address] & ~mask) | (data & mask);
      if (read == 1'b1) begin
        word = memory[address];
      end
    end else if (enable == 1'b1 && read == 1'b1) begin
      word = memory[address];
      if (bist && fault_on && address == FAULT_WORD) begin
        word[FAULT_BIT] = 1'b1;
      end
    end
    return word;
  endfunction

  // functional port
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b1) begin
      read_word <= access(1'b0, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
    end
  end

  // BIST port
  always @(posedge A_BIST_CLK) begin
    bist_edge = $realtime;
    if (A_BIST_EN === 1'b1) begin
      read_word <= access(1'b1, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN,
                          A_BIST_BM);
      // Follow March C- from the first reset
      if (imb_bench_pkg::reset_applied) begin
        follow_march(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
      end
    end
  end

  // Check the edges on each side of a change of A_BIST_EN. The last edge that samples the old
  // select and the first that samples the new one must make no access on the port that each
  // selects. The ports share one gated clock, so these edges can lie many cycles apart. The check
  // starts at the bench's first reset, because a random start state may break the rule at any
  // edge, and it skips edges with an unknown select.
  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    logic select;
    logic read;
    logic write;
    if ($realtime != clock_edge && imb_bench_pkg::reset_applied &&
        (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1)) begin
      select = A_BIST_EN;
      if (select) begin
        read = A_BIST_MEN === 1'b1 && A_BIST_REN === 1'b1;
        write = A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1;
      end else begin
        read = A_MEN === 1'b1 && A_REN === 1'b1;
        write = A_MEN === 1'b1 && A_WEN === 1'b1;
      end
      if (select_seen && select != last_select) begin
        check_select_change(select, read, write);
      end
      select_seen = 1'b1;
      select_cleared = 1'b0;
      last_select = select;
      last_read = read;
      last_write = write;
      last_edge = $realtime;
    end
    clock_edge = $realtime;
  end

  // Judge both edges of a change. A reset that clears A_BIST_EN between edges is not judged at the
  // last edge before it, because a reset may end a memory test at any edge and no SRAM word is
  // read after a reset before it is written.
  function automatic void check_select_change(logic select, logic read, logic write);
    string change;
    string last_port;
    string port;
    change = select ? "rose" : "fell";
    last_port = "functional";
    port = "BIST";
    if (last_select) begin
      last_port = "BIST";
      port = "functional";
    end
    if ((last_read || last_write) && !select_cleared) begin
      select_error($sformatf("%s access (read %b, write %b) at %0t, the last edge before %s %s",
                             last_port, last_read, last_write, last_edge, "A_BIST_EN", change));
    end else if (read || write) begin
      select_error($sformatf("%s access (read %b, write %b) at the first edge after %s %s",
                             port, read, write, "A_BIST_EN", change));
    end
  endfunction

  // Give access n of March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  function automatic void march_access(int n, output logic write, output logic [7:0] address,
                                       output logic [31:0] data);
    int element;
    int step;
    if (n < WORDS) begin
      element = 0;
      step = n;
      write = 1'b1;
    end else if (n < 9 * WORDS) begin
      element = 1 + (n - WORDS) / (2 * WORDS);
      step = ((n - WORDS) % (2 * WORDS)) / 2;
      write = n % 2 == 1;
    end else begin
      element = 5;
      step = n - 9 * WORDS;
      write = 1'b0;
    end
    address = (element == 3 || element == 4) ? 8'(WORDS - 1 - step) : 8'(step);
    data = (element == 1 || element == 3) ? '1 : '0;
  endfunction

  // Follow a run that begins with a write of zeros to word 0 and stop at any access that March C-
  // does not make
  function automatic void follow_march(logic enable, logic write, logic read,
                                       logic [7:0] address, logic [31:0] data,
                                       logic [31:0] mask);
    logic        expect_write;
    logic [7:0]  expect_address;
    logic [31:0] expect_data;
    logic        match;
    if (enable !== 1'b1 || (write !== 1'b1 && read !== 1'b1)) begin
      return;
    end
    march_access(march_count, expect_write, expect_address, expect_data);
    if (expect_write) begin
      match = write === 1'b1 && read === 1'b0 && data === expect_data && mask === '1;
    end else begin
      match = read === 1'b1 && write === 1'b0;
    end
    match &= address === expect_address;
    if (!march_seen) begin
      march_seen = 1'b1;
      march_on = write === 1'b1 && address === 8'd0 && data === '0 && mask === '1;
    end
    if (march_on && march_count >= MARCH_ACCESSES) begin
      march_error($sformatf("access after the end of March C-: read %b, write %b, address %02h",
                            read, write, address));
    end else if (march_on && !match) begin
      march_error($sformatf("access %0d of March C-: expected %s at %02h, got read %b, write %b, address %02h, data %08h, mask %08h",
                            march_count, expect_write ? "a write" : "a read", expect_address,
                            read, write, address, data, mask));
    end
    march_count++;
  endfunction

  // Check the length of a run when the engine releases the BIST port at a clock edge. A reset
  // releases it between edges and may cut a run short, and marks the release for the select check.
  always @(A_BIST_EN) begin
    if (A_BIST_EN === 1'b1) begin
      march_seen = 1'b0;
      march_on = 1'b0;
      march_count = 0;
    end else begin
      if (march_on && march_count != MARCH_ACCESSES && $realtime == bist_edge) begin
        march_error($sformatf("run ended after %0d of %0d accesses", march_count,
                              MARCH_ACCESSES));
      end
      march_on = 1'b0;
      if (A_BIST_EN === 1'b0 && $realtime != clock_edge) begin
        select_cleared = 1'b1;
      end
    end
  end

  function automatic void select_error(string text);
    $display("SRAM FAIL %s at %0t: %s", path, $realtime, text);
    $fatal(1, "SRAM access beside a change of A_BIST_EN");
  endfunction

  function automatic void march_error(string text);
    $display("SRAM FAIL %s: %s", path, text);
    $fatal(1, "SRAM access outside March C-");
  endfunction

endmodule
