// Power-virus probes

// A netlist has neither lane_detector nor imb_taper as a module, so these binds find no target there.

// One per partition, in lane_detector, with the window's network and arrays
module imb_virus_window_probe #(
  parameter int CHANNELS = 4,
  parameter int WINDOW_LENGTH = 56,
  parameter int MAGNITUDE_WIDTH = 14,
  parameter int ARRAY_BITS = CHANNELS * WINDOW_LENGTH * MAGNITUDE_WIDTH
) (
  input logic                       clk,
  input logic                       rst_n,
  // update of array c at the next edge, and whether the channel's window is full for it
  input logic [CHANNELS-1:0]        write,
  input logic [CHANNELS-1:0]        leave,
  // the leaving magnitude's thermometer code and the entry that takes the new magnitude
  input logic [WINDOW_LENGTH-1:0]   below_leave,
  input logic [WINDOW_LENGTH-1:0]   take_new,
  // the four sorted arrays
  input logic [ARRAY_BITS-1:0]      entries
);

  string           path = $sformatf("%m");
  int              lane = -1;
  logic            started = 1'b0;
  logic [ARRAY_BITS-1:0] last_entries;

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

  initial begin
    lane = digit_after(path, "u_lane");
    if (lane < 0 || lane >= imb_bench_pkg::VIRUS_LANES ||
        ARRAY_BITS != imb_bench_pkg::VIRUS_ARRAY_BITS) begin
      $display("virus: probe %s has no lane or an array of %0d bits, and is left out", path,
               ARRAY_BITS);
      lane = -1;
    end else begin
      imb_bench_pkg::virus_window_probes++;
      for (int bit_index = 0; bit_index < ARRAY_BITS; bit_index++) begin
        imb_bench_pkg::virus_last_toggle[lane][bit_index] = -1;
      end
    end
  end

  // Judge each update in the middle of the cycle before the edge that writes it
  always @(negedge clk) begin
    if (imb_bench_pkg::virus_on && lane >= 0 && rst_n === 1'b1) begin
      longint edge_now;
      edge_now = imb_bench_pkg::virus_edge;

      // Toggles of the array flops at the edge just passed
      if (started && entries !== last_entries) begin
        logic [ARRAY_BITS-1:0] changed;
        int                    count;
        changed = entries ^ last_entries;
        count = $countones(changed);
        if (count > 0) begin
          imb_bench_pkg::virus_toggles_at[edge_now] += count;
          for (int word = 0; word < ARRAY_BITS / MAGNITUDE_WIDTH; word++) begin
            if (changed[MAGNITUDE_WIDTH*word +: MAGNITUDE_WIDTH] != '0) begin
              for (int b = MAGNITUDE_WIDTH * word; b < MAGNITUDE_WIDTH * (word + 1); b++) begin
                if (changed[b] === 1'b1) begin
                  imb_bench_pkg::virus_last_toggle[lane][b] = edge_now;
                end
              end
            end
          end
        end
      end
      last_entries = entries;
      started = 1'b1;

      // The update of a full window: the leaving copy goes from the lowest entry not below it,
      // and the array keeps its order only where the new magnitude takes that same entry
      for (int c = 0; c < CHANNELS; c++) begin
        if (write[c] === 1'b1 && leave[c] === 1'b1) begin
          int channel;
          int vacated;
          int placed;
          int places;
          channel = CHANNELS * lane + c;
          vacated = WINDOW_LENGTH;
          for (int i = WINDOW_LENGTH - 1; i >= 0; i--) begin
            if (below_leave[i] === 1'b0) begin
              vacated = i;
            end
          end
          placed = -1;
          places = 0;
          for (int i = 0; i < WINDOW_LENGTH; i++) begin
            if (take_new[i] === 1'b1) begin
              placed = i;
              places++;
            end
          end
          imb_bench_pkg::virus_updates[channel]++;
          if (places != 1 || vacated == WINDOW_LENGTH) begin
            imb_bench_pkg::virus_unplaced[channel]++;
          end else if (placed != vacated) begin
            imb_bench_pkg::virus_reorders[channel]++;
            imb_bench_pkg::virus_shift_entries += placed > vacated ? placed - vacated :
                                                                    vacated - placed;
          end
          if (imb_bench_pkg::virus_first_full[channel] < 0) begin
            imb_bench_pkg::virus_first_full[channel] = edge_now + 1;
          end
          imb_bench_pkg::virus_last_update = edge_now + 1;
        end
      end
    end
  end

endmodule

// One at the top, in imb_taper: the gain of each instant, from the cycle after its load edge
module imb_virus_gain_probe #(
  parameter int GAIN_WIDTH = 16
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  load,
  input logic [GAIN_WIDTH-1:0] gain
);

  logic loaded = 1'b0;

  initial begin
    imb_bench_pkg::virus_gain_probes++;
  end

  always @(negedge clk) begin
    if (imb_bench_pkg::virus_on && rst_n === 1'b1 && loaded) begin
      imb_bench_pkg::virus_gains.push_back(gain);
      imb_bench_pkg::virus_gain_edges.push_back(imb_bench_pkg::virus_edge);
    end
    loaded = load === 1'b1 && rst_n === 1'b1;
  end

endmodule
