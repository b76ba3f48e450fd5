// Thresholds and channel flags

module lane_threshold
  import imb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // sample after its window update
  input  logic [CHANNELS-1:0]                  select,
  input  logic [1:0]                           slot,
  input  logic                                 armed,
  input  logic [MAGNITUDE_WIDTH-1:0]           median,
  input  logic [MAGNITUDE_WIDTH-1:0]           magnitude,
  input  logic [MAGNITUDE_WIDTH-1:0]           difference,

  // scales, unsigned 4.4
  input  logic [CHANNELS-1:0][SCALE_WIDTH-1:0] mag_scale,
  input  logic [CHANNELS-1:0][SCALE_WIDTH-1:0] diff_scale,

  output logic [CHANNELS-1:0]                  flag
);

  localparam int PRODUCT_WIDTH = MAGNITUDE_WIDTH + SCALE_WIDTH;
  localparam int THRESHOLD_WIDTH = PRODUCT_WIDTH - 4;
  localparam int NIBBLE_PRODUCT_WIDTH = MAGNITUDE_WIDTH + 4;

  logic [SCALE_WIDTH-1:0] mag_scale_selected;
  logic [SCALE_WIDTH-1:0] diff_scale_selected;
  logic [NIBBLE_PRODUCT_WIDTH-1:0] mag_low_product;
  logic [NIBBLE_PRODUCT_WIDTH-1:0] diff_low_product;
  logic [NIBBLE_PRODUCT_WIDTH-1:0] mag_high_product;
  logic [NIBBLE_PRODUCT_WIDTH-1:0] diff_high_product;
  logic [MAGNITUDE_WIDTH-1:0] mag_low_held;
  logic [MAGNITUDE_WIDTH-1:0] diff_low_held;
  logic [NIBBLE_PRODUCT_WIDTH-1:0] mag_high_held;
  logic [NIBBLE_PRODUCT_WIDTH-1:0] diff_high_held;
  logic [THRESHOLD_WIDTH-1:0] mag_threshold;
  logic [THRESHOLD_WIDTH-1:0] diff_threshold;
  logic [1:0][MAGNITUDE_WIDTH-1:0] magnitude_delay;
  logic [1:0][MAGNITUDE_WIDTH-1:0] difference_delay;
  logic [1:0][1:0] slot_delay;
  logic [1:0] armed_delay;
  logic raised;

  // pick the channel's scales
  always_comb begin
    mag_scale_selected = '0;
    diff_scale_selected = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      mag_scale_selected = mag_scale_selected | ({SCALE_WIDTH{select[c]}} & mag_scale[c]);
      diff_scale_selected = diff_scale_selected | ({SCALE_WIDTH{select[c]}} & diff_scale[c]);
    end
  end

  // multiply the median by each nibble of the scales
  assign mag_low_product = NIBBLE_PRODUCT_WIDTH'(median)
                         * NIBBLE_PRODUCT_WIDTH'(mag_scale_selected[3:0]);
  assign diff_low_product = NIBBLE_PRODUCT_WIDTH'(median)
                          * NIBBLE_PRODUCT_WIDTH'(diff_scale_selected[3:0]);
  assign mag_high_product = NIBBLE_PRODUCT_WIDTH'(median)
                          * NIBBLE_PRODUCT_WIDTH'(mag_scale_selected[7:4]);
  assign diff_high_product = NIBBLE_PRODUCT_WIDTH'(median)
                           * NIBBLE_PRODUCT_WIDTH'(diff_scale_selected[7:4]);

  // Hold the two partial products at edge 5. The four fraction bits of the threshold come from
  // the low product alone, so they are dropped here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_low_held <= '0;
      diff_low_held <= '0;
      mag_high_held <= '0;
      diff_high_held <= '0;
    end else begin
      mag_low_held <= MAGNITUDE_WIDTH'(mag_low_product >> 4);
      diff_low_held <= MAGNITUDE_WIDTH'(diff_low_product >> 4);
      mag_high_held <= mag_high_product;
      diff_high_held <= diff_high_product;
    end
  end

  // add the partial products into the thresholds at edge 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_threshold <= '0;
      diff_threshold <= '0;
    end else begin
      mag_threshold <= THRESHOLD_WIDTH'(mag_high_held) + THRESHOLD_WIDTH'(mag_low_held);
      diff_threshold <= THRESHOLD_WIDTH'(diff_high_held) + THRESHOLD_WIDTH'(diff_low_held);
    end
  end

  // carry the sample beside the multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_delay <= '0;
      difference_delay <= '0;
      slot_delay <= '0;
      armed_delay <= '0;
    end else begin
      magnitude_delay <= {magnitude_delay[0], magnitude};
      difference_delay <= {difference_delay[0], difference};
      slot_delay <= {slot_delay[0], slot};
      armed_delay <= {armed_delay[0], armed};
    end
  end

  // compare, strictly greater
  assign raised = armed_delay[1]
                & ((THRESHOLD_WIDTH'(magnitude_delay[1]) > mag_threshold)
                 | (THRESHOLD_WIDTH'(difference_delay[1]) > diff_threshold));

  // Write the flag of the slot in every cycle, so that a slot without a sample clears its bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (slot_delay[1] == 2'(c)) begin
          flag[c] <= raised;
        end
      end
    end
  end

endmodule
