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
  logic [CHANNELS-1:0] read_2;
  logic [CHANNELS-1:0] leave_2;
  logic [MAGNITUDE_WIDTH-1:0] magnitude_2;
  logic [CHANNELS-1:0] write_3;
  logic [CHANNELS-1:0] leave_3;
  logic [MAGNITUDE_WIDTH-1:0] magnitude_3;
  logic [1:0] slot_4;
  logic armed_4;
  logic [CHANNELS-1:0] median_tap_4;
  logic [CHANNELS-1:0] scale_tap_4;
  logic [MAGNITUDE_WIDTH-1:0] magnitude_4;
  logic [MAGNITUDE_WIDTH-1:0] difference_4;
  logic [MAGNITUDE_WIDTH-1:0] median;

  logic [CHANNELS-1:0] empty;
  logic [CHANNELS-1:0][FILL_WIDTH-1:0] fill;

  logic leave_arrived;
  logic [1:0] leave_arrived_channel;
  logic [CHANNELS-1:0] leave_arriving;
  logic [CHANNELS-1:0] leave_ready;
  logic [MAGNITUDE_WIDTH-1:0] leave_ready_magnitude_next;
  logic [MAGNITUDE_WIDTH-1:0] leave_ready_magnitude;
  logic [CHANNELS-1:0][MAGNITUDE_WIDTH-1:0] leave_held;
  logic [CHANNELS-1:0][MAGNITUDE_WIDTH-1:0] leave_current;
  logic [MAGNITUDE_WIDTH-1:0] leave_next;

  // magnitude of the new sample, edges 2 and 3
  lane_magnitude u_sample_magnitude (
    .clk(clk),
    .rst_n(rst_n),
    .data(sample_data),
    .magnitude(magnitude_3),
    .magnitude_next(magnitude_2)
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
  // leaving magnitude, since the restart clears them only as it passes edge 4. The window and the
  // difference register their own copies of the read select.
  assign read_2 = channel_2 & ~empty & {CHANNELS{~restart_2 & ~restart_3}};
  assign leave_2 = channel_2 & window_full & {CHANNELS{~restart_2 & ~restart_3}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_3 <= 1'b0;
      slot_3 <= '0;
      write_3 <= '0;
      leave_3 <= '0;
    end else begin
      restart_3 <= restart_2;
      slot_3 <= slot_2;
      write_3 <= channel_2;
      leave_3 <= leave_2;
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
    .magnitude(leave_ready_magnitude),
    .magnitude_next(leave_ready_magnitude_next)
  );

  // decode the channel of the leaving sample that arrives
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      leave_arriving[c] = leave_arrived & (leave_arrived_channel == 2'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_arrived <= 1'b0;
      leave_arrived_channel <= '0;
      leave_ready <= '0;
    end else begin
      leave_arrived <= leave_valid;
      leave_arrived_channel <= leave_channel;
      leave_ready <= leave_arriving;
    end
  end

  // Hold each channel's leaving magnitude until its next sample. That sample may meet it in the
  // cycle it becomes ready, so the pick below reads the holding registers' inputs.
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

  // Pick the leaving magnitude of the next update, 0 until the window is full. It is the value
  // that the channel's leave_current takes at the next edge, so the window can register it.
  always_comb begin
    leave_next = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      leave_next = leave_next
                 | ({MAGNITUDE_WIDTH{leave_2[c] & leave_arriving[c]}} & leave_ready_magnitude_next)
                 | ({MAGNITUDE_WIDTH{leave_2[c] & ~leave_arriving[c]}} & leave_current[c]);
    end
  end

  // window update, edge 4
  lane_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write_3),
    .read_next(read_2),
    .new_next(magnitude_2),
    .leave_next(leave_next),
    .tap_select(median_tap_4),
    .median(median)
  );

  // first difference, edge 4
  lane_difference u_difference (
    .clk(clk),
    .rst_n(rst_n),
    .write(write_3),
    .read_next(read_2),
    .magnitude(magnitude_3),
    .difference(difference_4)
  );

  // Carry the sample to the threshold, edge 4. The median tap and the scale picks each have their
  // own copy of the channel select, since one register driving both delays the multiply.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_4 <= '0;
      armed_4 <= 1'b0;
      median_tap_4 <= '0;
      scale_tap_4 <= '0;
      magnitude_4 <= '0;
    end else begin
      slot_4 <= slot_3;
      armed_4 <= |leave_3;
      median_tap_4 <= write_3;
      scale_tap_4 <= write_3;
      magnitude_4 <= magnitude_3;
    end
  end

  // thresholds at edges 5 and 6, flag at edge 7
  lane_threshold u_threshold (
    .clk(clk),
    .rst_n(rst_n),
    .select(scale_tap_4),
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
