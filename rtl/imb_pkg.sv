// Thimbleweed-IMB package

package imb_pkg;

  // sizes
  localparam int WINDOW_LENGTH = 56;
  localparam int LANES = 4;
  localparam int CHANNELS = 4;
  localparam int MAGNITUDE_WIDTH = 14;
  localparam int SCALE_WIDTH = 8;
  localparam int GAIN_WIDTH = 16;
  localparam int TAPER_ENTRIES = 64;
  localparam int GUARD_WIDTH = 7;

  // latency, input ports to output ports
  localparam int LATENCY = 800;
  localparam int LANE_LATENCY = 796;
  localparam int IDLE_CYCLES_TO_SLEEP = 800;

  // packet fields
  localparam int PACKET_WRITE_BIT = 31;
  localparam int PACKET_TARGET_BIT = 30;
  localparam int PACKET_ERROR_BIT = 29;
  localparam int ADDRESS_WIDTH = 13;

  // partition registers
  localparam logic [12:0] LANE_MAG_SCALE = 13'h000;
  localparam logic [12:0] LANE_DIFF_SCALE = 13'h004;
  localparam logic [12:0] LANE_STATUS = 13'h008;
  localparam logic [12:0] LANE_SLOT_ERRORS = 13'h009;
  localparam logic [12:0] LANE_SAMPLE_DROPS = 13'h00a;
  localparam logic [12:0] LANE_PACKET_DROPS = 13'h00b;
  localparam logic [7:0] SCALE_RESET = 8'h40;

  // global registers
  localparam logic [12:0] TOP_VOTE = 13'h000;
  localparam logic [12:0] TOP_PRE_GUARD = 13'h001;
  localparam logic [12:0] TOP_POST_GUARD = 13'h002;
  localparam logic [12:0] TOP_TAPER_LENGTH = 13'h003;
  localparam logic [12:0] TOP_MBIST_CONTROL = 13'h004;
  localparam logic [12:0] TOP_MBIST_STATUS = 13'h005;
  localparam logic [12:0] TOP_MBIST_FAIL = 13'h006;
  localparam logic [12:0] TOP_TAPER_TABLE = 13'h040;
  localparam logic [4:0] VOTE_RESET = 5'd2;
  localparam logic [6:0] GUARD_RESET = 7'd4;
  localparam logic [6:0] TAPER_LENGTH_RESET = 7'd64;

  // reset taper, 64-point raised cosine in Q1.15 from scripts/gen_taper_table.py
  localparam logic [15:0] TAPER_RESET [TAPER_ENTRIES] = '{
    16'h0013, 16'h004c, 16'h00ac, 16'h0131, 16'h01dc, 16'h02ac, 16'h03a1, 16'h04ba,
    16'h05f6, 16'h0755, 16'h08d5, 16'h0a77, 16'h0c39, 16'h0e1a, 16'h1018, 16'h1234,
    16'h146a, 16'h16bb, 16'h1924, 16'h1ba5, 16'h1e3b, 16'h20e6, 16'h23a3, 16'h2671,
    16'h294e, 16'h2c39, 16'h2f30, 16'h3231, 16'h353a, 16'h3849, 16'h3b5d, 16'h3e74,
    16'h418c, 16'h44a3, 16'h47b7, 16'h4ac6, 16'h4dcf, 16'h50d0, 16'h53c7, 16'h56b2,
    16'h598f, 16'h5c5d, 16'h5f1a, 16'h61c5, 16'h645b, 16'h66dc, 16'h6945, 16'h6b96,
    16'h6dcc, 16'h6fe8, 16'h71e6, 16'h73c7, 16'h7589, 16'h772b, 16'h78ab, 16'h7a0a,
    16'h7b46, 16'h7c5f, 16'h7d54, 16'h7e24, 16'h7ecf, 16'h7f54, 16'h7fb4, 16'h7fed
  };

endpackage
