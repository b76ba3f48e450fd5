// Lane packet unit

module lane_packet
  import imb_pkg::*;
(
  input  logic                       gated_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // packet in the port register, then in the input register
  input  logic                       port_packet,
  input  logic [31:0]                word_data,

  // events and status
  input  logic                       slot_error,
  input  logic                       sample_drop,
  input  logic [CHANNELS-1:0]        window_full,
  input  logic                       mbist_busy,

  // global register requests to the top
  output logic                       cfg_req_valid,
  output logic                       cfg_req_write,
  output logic [ADDRESS_WIDTH-1:0]   cfg_req_addr,
  output logic [15:0]                cfg_req_data,
  input  logic                       cfg_rsp_valid,
  input  logic                       cfg_rsp_error,
  input  logic [15:0]                cfg_rsp_data,

  // detector settings
  output logic [CHANNELS-1:0][7:0]   mag_scale,
  output logic [CHANNELS-1:0][7:0]   diff_scale,

  // response queue head
  input  logic                       response_taken,
  output logic                       response_valid,
  output logic [31:0]                response_data,
  output logic                       pending
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [2:0] QUEUE_FULL = 3'(QUEUE_DEPTH);

  logic [2:0]                outstanding;
  logic                      accept;
  logic                      accepted;
  logic                      dropped;

  logic                      packet_write;
  logic                      packet_global;
  logic [ADDRESS_WIDTH-1:0]  packet_address;
  logic [15:0]               packet_value;
  logic                      local_access;
  logic                      local_error;
  logic                      local_write;
  logic [15:0]               read_value;
  logic [15:0]               answer;

  logic [15:0]               slot_errors;
  logic [15:0]               sample_drops;
  logic [15:0]               packet_drops;
  logic [16:0]               slot_errors_next;
  logic [16:0]               sample_drops_next;
  logic [16:0]               packet_drops_next;

  logic                      first_valid;
  logic                      first_global;
  logic [31:0]               first_word;
  logic                      second_valid;
  logic                      second_global;
  logic [31:0]               second_word;
  logic                      global_error;
  logic [31:0]               queue_word;

  logic [QUEUE_DEPTH-1:0][31:0] queue;
  logic [1:0]                queue_head;
  logic [1:0]                queue_tail;
  logic [2:0]                queue_count;

  logic                      scale_clk;
  logic                      counter_clk;
  logic                      queue_clk;

  // accept while fewer than four responses are owed, counted after the packet's edge
  assign accept = port_packet & (outstanding != QUEUE_FULL);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      accepted <= 1'b0;
      dropped <= 1'b0;
    end else begin
      outstanding <= outstanding + {2'd0, accept} - {2'd0, response_taken};
      accepted <= accept;
      dropped <= port_packet & ~accept;
    end
  end

  assign pending = outstanding != 3'd0;

  // decode the packet
  assign packet_write = word_data[PACKET_WRITE_BIT];
  assign packet_global = word_data[PACKET_TARGET_BIT];
  assign packet_address = word_data[28:16];
  assign packet_value = word_data[15:0];
  assign local_access = accepted & ~packet_global;
  assign local_error = (packet_address > LANE_PACKET_DROPS)
                     | (packet_write & (packet_address == LANE_STATUS));
  assign local_write = local_access & packet_write & ~local_error;

  always_comb begin
    case (packet_address)
      13'h000: read_value = {8'd0, mag_scale[0]};
      13'h001: read_value = {8'd0, mag_scale[1]};
      13'h002: read_value = {8'd0, mag_scale[2]};
      13'h003: read_value = {8'd0, mag_scale[3]};
      13'h004: read_value = {8'd0, diff_scale[0]};
      13'h005: read_value = {8'd0, diff_scale[1]};
      13'h006: read_value = {8'd0, diff_scale[2]};
      13'h007: read_value = {8'd0, diff_scale[3]};
      LANE_STATUS: read_value = {11'd0, mbist_busy, window_full};
      LANE_SLOT_ERRORS: read_value = slot_errors;
      LANE_SAMPLE_DROPS: read_value = sample_drops;
      LANE_PACKET_DROPS: read_value = packet_drops;
      default: read_value = 16'd0;
    endcase
  end

  always_comb begin
    if (packet_global || packet_write) begin
      answer = packet_value;
    end else begin
      answer = read_value;
    end
  end

  // write the scales
  clock_gate u_scale_gate (
    .clk(gated_clk),
    .enable(local_write),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_scale <= {CHANNELS{SCALE_RESET}};
      diff_scale <= {CHANNELS{SCALE_RESET}};
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (local_write && packet_address == LANE_MAG_SCALE + 13'(c)) begin
          mag_scale[c] <= packet_value[7:0];
        end
        if (local_write && packet_address == LANE_DIFF_SCALE + 13'(c)) begin
          diff_scale[c] <= packet_value[7:0];
        end
      end
    end
  end

  // count errors and drops
  // A write clears a counter and wins over an event in the same cycle.
  clock_gate u_counter_gate (
    .clk(gated_clk),
    .enable(local_write | slot_error | sample_drop | dropped),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // The carry out of each increment marks a full counter.
  assign slot_errors_next = {1'b0, slot_errors} + 17'd1;
  assign sample_drops_next = {1'b0, sample_drops} + 17'd1;
  assign packet_drops_next = {1'b0, packet_drops} + 17'd1;

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_errors <= 16'd0;
      sample_drops <= 16'd0;
      packet_drops <= 16'd0;
    end else begin
      if (local_write && packet_address == LANE_SLOT_ERRORS) begin
        slot_errors <= 16'd0;
      end else if (slot_error && !slot_errors_next[16]) begin
        slot_errors <= slot_errors_next[15:0];
      end

      if (local_write && packet_address == LANE_SAMPLE_DROPS) begin
        sample_drops <= 16'd0;
      end else if (sample_drop && !sample_drops_next[16]) begin
        sample_drops <= sample_drops_next[15:0];
      end

      if (local_write && packet_address == LANE_PACKET_DROPS) begin
        packet_drops <= 16'd0;
      end else if (dropped && !packet_drops_next[16]) begin
        packet_drops <= packet_drops_next[15:0];
      end
    end
  end

  // forward global packets to the top
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req_valid <= 1'b0;
      cfg_req_write <= 1'b0;
      cfg_req_addr <= '0;
      cfg_req_data <= 16'd0;
    end else begin
      cfg_req_valid <= accepted & packet_global;
      if (accepted && packet_global) begin
        cfg_req_write <= packet_write;
        cfg_req_addr <= packet_address;
        cfg_req_data <= packet_value;
      end
    end
  end

  // carry the response to the queue at edge p + 4
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_global <= 1'b0;
      first_word <= 32'd0;
      second_valid <= 1'b0;
      second_global <= 1'b0;
      second_word <= 32'd0;
    end else begin
      first_valid <= accepted;
      if (accepted) begin
        first_global <= packet_global;
        first_word <= {packet_write, packet_global, local_access & local_error, packet_address,
                       (local_access & local_error) ? 16'd0 : answer};
      end

      second_valid <= first_valid;
      if (first_valid) begin
        second_global <= first_global;
        second_word <= first_word;
      end
    end
  end

  // An unanswered global request is refused like one that the top rejects.
  assign global_error = cfg_rsp_error | ~cfg_rsp_valid;

  always_comb begin
    queue_word = second_word;
    if (second_global) begin
      queue_word[PACKET_ERROR_BIT] = global_error;
      if (global_error) begin
        queue_word[15:0] = 16'd0;
      end else if (!second_word[PACKET_WRITE_BIT]) begin
        queue_word[15:0] = cfg_rsp_data;
      end
    end
  end

  // queue the responses
  clock_gate u_queue_gate (
    .clk(gated_clk),
    .enable(second_valid),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else begin
      queue[queue_tail] <= queue_word;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (second_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (response_taken) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, second_valid} - {2'd0, response_taken};
    end
  end

  assign response_valid = queue_count != 3'd0;
  assign response_data = queue[queue_head];

endmodule
