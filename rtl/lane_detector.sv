// Burst detector of one lane

module lane_detector
  import imb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 restart,

  // word in the input register
  input  logic [1:0]                           word_slot,
  input  logic                                 sample_valid,
  input  logic [31:0]                          sample_data,

  // sample leaving the window, from the delay line
  input  logic                                 leave_valid,
  input  logic [1:0]                           leave_channel,
  input  logic [31:0]                          leave_data,

  // scales, unsigned 4.4
  input  logic [CHANNELS-1:0][SCALE_WIDTH-1:0] mag_scale,
  input  logic [CHANNELS-1:0][SCALE_WIDTH-1:0] diff_scale,

  output logic [CHANNELS-1:0]                  instant_flag,
  output logic [CHANNELS-1:0]                  window_full
);

  localparam int FILL_WIDTH = $clog2(WINDOW_LENGTH + 1);

  logic valid_2;
  logic restart_2;
  logic [1:0] slot_2;
  logic [CHANNELS-1:0] channel_2;
  logic restart_3;
  logic [1:0] slot_3;
  logic [CHANNELS-1:0] write_3;
  logic [CHANNELS-1:0] read_3;
  logic [CHANNELS-1:0] leave_3;
  logic [MAGNITUDE_WIDTH-1:0] magnitude_3;
  logic [1:0] slot_4;
  logic armed_4;
  logic [CHANNELS-1:0] tap_4;
  logic [MAGNITUDE_WIDTH-1:0] magnitude_4;
  logic [MAGNITUDE_WIDTH-1:0] difference_4;
  logic [MAGNITUDE_WIDTH-1:0] median;

  logic [CHANNELS-1:0] empty;
  logic [CHANNELS-1:0][FILL_WIDTH-1:0] fill;

  logic leave_arrived;
  logic [1:0] leave_arrived_channel;
  logic [CHANNELS-1:0] leave_ready;
  logic [MAGNITUDE_WIDTH-1:0] leave_ready_magnitude;
  logic [CHANNELS-1:0][MAGNITUDE_WIDTH-1:0] leave_held;
  logic [CHANNELS-1:0][MAGNITUDE_WIDTH-1:0] leave_current;
  logic [MAGNITUDE_WIDTH-1:0] leave_magnitude;

  // magnitude of the new sample, edges 2 and 3
  lane_magnitude u_sample_magnitude (
    .clk(clk),
    .rst_n(rst_n),
    .data(sample_data),
    .magnitude(magnitude_3)
  );

  // word control, edge 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      restart_2 <= 1'b0;
      slot_2 <= '0;
    end else begin
      valid_2 <= sample_valid;
      restart_2 <= restart;
      slot_2 <= word_slot;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_2[c] = valid_2 & (slot_2 == 2'(c));
    end
  end

  // Decode the update at edge 3. A word behind a restart reads no array, previous magnitude or
  // leaving magnitude, since the restart clears them only as it passes edge 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_3 <= 1'b0;
      slot_3 <= '0;
      write_3 <= '0;
      read_3 <= '0;
      leave_3 <= '0;
    end else begin
      restart_3 <= restart_2;
      slot_3 <= slot_2;
      write_3 <= channel_2;
      read_3 <= channel_2 & ~empty & {CHANNELS{~restart_2 & ~restart_3}};
      leave_3 <= channel_2 & window_full & {CHANNELS{~restart_2 & ~restart_3}};
    end
  end

  // Mark every window empty at a restart. An empty window is read as zeros by its next update,
  // which writes it whole, so the restart itself touches no array.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= '1;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_3[c]) begin
          empty[c] <= 1'b0;
        end else if (restart_3) begin
          empty[c] <= 1'b1;
        end
      end
    end
  end

  // count samples since the restart up to the window length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (restart_3) begin
          fill[c] <= FILL_WIDTH'(write_3[c]);
        end else if (write_3[c] & ~window_full[c]) begin
          fill[c] <= fill[c] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      window_full[c] = fill[c] == FILL_WIDTH'(WINDOW_LENGTH);
    end
  end

  // magnitude of the leaving sample, two edges after it arrives
  lane_magnitude u_leave_magnitude (
    .clk(clk),
    .rst_n(rst_n),
    .data(leave_data),
    .magnitude(leave_ready_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_arrived <= 1'b0;
      leave_arrived_channel <= '0;
      leave_ready <= '0;
    end else begin
      leave_arrived <= leave_valid;
      leave_arrived_channel <= leave_channel;
      for (int c = 0; c < CHANNELS; c++) begin
        leave_ready[c] <= leave_arrived & (leave_arrived_channel == 2'(c));
      end
    end
  end

  // Hold each channel's leaving magnitude until its next sample. That sample may meet it in the
  // cycle it becomes ready, so the update reads the holding registers' inputs.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      leave_current[c] = leave_ready[c] ? leave_ready_magnitude : leave_held[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_held <= '0;
    end else begin
      leave_held <= leave_current;
    end
  end

  // pick the leaving magnitude, 0 until the window is full
  always_comb begin
    leave_magnitude = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      leave_magnitude = leave_magnitude | ({MAGNITUDE_WIDTH{leave_3[c]}} & leave_current[c]);
    end
  end

  // window update, edge 4
  lane_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write_3),
    .read_select(read_3),
    .new_magnitude(magnitude_3),
    .leave_magnitude(leave_magnitude),
    .tap_select(tap_4),
    .median(median)
  );

  // first difference, edge 4
  lane_difference u_difference (
    .clk(clk),
    .rst_n(rst_n),
    .write(write_3),
    .read_select(read_3),
    .magnitude(magnitude_3),
    .difference(difference_4)
  );

  // carry the sample to the threshold, edge 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_4 <= '0;
      armed_4 <= 1'b0;
      tap_4 <= '0;
      magnitude_4 <= '0;
    end else begin
      slot_4 <= slot_3;
      armed_4 <= |leave_3;
      tap_4 <= write_3;
      magnitude_4 <= magnitude_3;
    end
  end

  // thresholds at edges 5 and 6, flag at edge 7
  lane_threshold u_threshold (
    .clk(clk),
    .rst_n(rst_n),
    .select(tap_4),
    .slot(slot_4),
    .armed(armed_4),
    .median(median),
    .magnitude(magnitude_4),
    .difference(difference_4),
    .mag_scale(mag_scale),
    .diff_scale(diff_scale),
    .flag(instant_flag)
  );

endmodule
