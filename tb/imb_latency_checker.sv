// Output valid and latency checker

module imb_latency_checker
  import imb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_slot,
  input  logic [3:0]   in_valid,
  input  logic [3:0]   in_type,
  input  logic [127:0] out_data,
  input  logic [3:0]   out_valid,
  input  logic [3:0]   out_type,
  output int           errors,
  output int           checks,
  output int           samples_out
);

  localparam int REPORT_LIMIT = 10;
  localparam int RING = 1024;

  // Words due at an output edge near a restart may still leave, so they are not judged.
  localparam int RESTART_MARGIN = 20;

  typedef enum logic [1:0] {
    DUE_NONE,
    DUE_SAMPLE,
    DUE_EITHER
  } due_t;

  longint     edge_number;
  longint     release_edge;
  logic       in_reset;
  logic       reset_seen;
  logic       mbist_running;
  longint     mbist_start_edge;
  due_t       due [LANES][RING];
  logic [1:0] next_slot [LANES];
  logic       word_left [LANES];

  initial begin
    edge_number = 0;
    release_edge = 0;
    in_reset = 1'b1;
    reset_seen = 1'b0;
    mbist_running = 1'b0;
    mbist_start_edge = 0;
    errors = 0;
    checks = 0;
    samples_out = 0;
    clear_all();
  end

  function automatic void clear_all();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < RING; i++) begin
        due[lane][i] = DUE_NONE;
      end
      next_slot[lane] = 2'd0;
      word_left[lane] = 1'b0;
    end
  endfunction

  // Forget the samples that entered at or before an edge, except those due within the margin
  function automatic void flush(int lane, longint restart_edge, int margin);
    for (longint t = restart_edge - LATENCY + 1; t <= restart_edge; t++) begin
      if (t > 0 && due[lane][t % RING] == DUE_SAMPLE) begin
        due[lane][t % RING] = (t + LATENCY <= restart_edge + margin) ? DUE_EITHER : DUE_NONE;
      end
    end
  endfunction

  // Record what each input word should give 800 edges later
  always @(posedge clk) begin
    edge_number = edge_number + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      due[lane][edge_number % RING] = DUE_NONE;
    end
    if (rst_n !== 1'b1) begin
      in_reset = 1'b1;
      reset_seen = reset_seen | (rst_n === 1'b0);
      mbist_running = 1'b0;
      clear_all();
    end else begin
      if (in_reset) begin
        release_edge = edge_number;
      end
      in_reset = 1'b0;
      if (edge_number >= release_edge + 2) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [1:0]  slot;
          logic [31:0] word;
          logic        rotation_break;
          slot = in_slot[2*lane +: 2];
          word = in_data[32*lane +: 32];
          rotation_break = edge_number > release_edge + 2 && slot != next_slot[lane];
          next_slot[lane] = slot + 2'd1;
          if (rotation_break) begin
            flush(lane, edge_number, RESTART_MARGIN);
          end else if (in_valid[lane] && !in_type[lane]) begin
            if (!mbist_running) begin
              due[lane][edge_number % RING] = DUE_SAMPLE;
            end
          end else if (in_valid[lane] && in_type[lane] && lane == 0 && starts_mbist(word)) begin
            if (!mbist_running) begin
              mbist_running = 1'b1;
              mbist_start_edge = edge_number;
              for (int each = 0; each < LANES; each++) begin
                flush(each, edge_number, RESTART_MARGIN);
              end
            end
          end
        end
      end
    end
  end

  // A read of MBIST_STATUS that shows done ends the run. Reads sent in the first edges of a run
  // may still show the previous run's done, so answers that soon are not taken.
  localparam int MBIST_STATUS_SETTLE = 32;

  function automatic logic ends_mbist(logic [31:0] word);
    return mbist_running && edge_number >= mbist_start_edge + MBIST_STATUS_SETTLE &&
           word[31:16] == {3'b010, TOP_MBIST_STATUS} && word[0];
  endfunction

  function automatic logic starts_mbist(logic [31:0] word);
    return word[PACKET_WRITE_BIT] && word[PACKET_TARGET_BIT] && word[28:16] == TOP_MBIST_CONTROL &&
           word[0];
  endfunction

  // Judge the word leaving at each edge
  always @(negedge clk) begin
    if (reset_seen) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic        valid;
        logic        kind;
        logic [31:0] data;
        valid = out_valid[lane];
        kind = out_type[lane];
        data = out_data[32*lane +: 32];
        checks++;
        if (rst_n !== 1'b1 || in_reset || edge_number < release_edge + 2) begin
          if (valid !== 1'b0 || kind !== 1'b0 || data !== '0) begin
            report(lane, "word in reset", valid, kind, data);
          end
          word_left[lane] = 1'b0;
        end else begin
          longint entered;
          due_t   expected;
          entered = edge_number - LATENCY;
          expected = entered > release_edge + 1 ? due[lane][entered % RING] : DUE_NONE;
          if (expected == DUE_SAMPLE && !(valid === 1'b1 && kind === 1'b0)) begin
            report(lane, "sample missing", valid, kind, data);
          end else if (expected == DUE_NONE && valid === 1'b1 && kind === 1'b0) begin
            report(lane, "sample not expected", valid, kind, data);
          end
          if (!word_left[lane] && valid !== 1'b1 && (data !== '0 || kind !== 1'b0)) begin
            report(lane, "idle word before the first word after reset", valid, kind, data);
          end
          if (valid === 1'b1) begin
            word_left[lane] = 1'b1;
          end
          if (valid === 1'b1 && kind === 1'b0) begin
            samples_out++;
          end
          if (lane == 0 && valid === 1'b1 && kind === 1'b1 && ends_mbist(data)) begin
            mbist_running = 1'b0;
          end
        end
      end
    end
  end

  task automatic report(int lane, string what, logic valid, logic kind, logic [31:0] data);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s: edge %0d lane %0d got valid %b type %b data %08h", what, edge_number,
               lane, valid, kind, data);
    end
  endtask

endmodule
