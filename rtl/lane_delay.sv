// Lane delay line

module lane_delay
  import imb_pkg::*;
(
  input  logic                      gated_clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,

  // restart and wake
  input  logic                      restart,
  input  logic                      mbist_busy,
  input  logic                      mbist_owns_memory,
  input  logic                      resume,

  // port register
  input  logic [1:0]                port_slot,
  input  logic                      port_sample,
  input  logic [31:0]               port_data,

  // leaving sample to the detector
  output logic                      leave_valid,
  output logic [1:0]                leave_channel,
  output logic [31:0]               leave_data,

  // delayed sample to the output stage
  output logic                      sample_due,
  output logic [31:0]               sample_data,

  // memory test access
  input  logic                      bist_select,
  input  logic                      bist_read,
  input  logic                      bist_write,
  input  logic [7:0]                bist_address,
  input  logic [31:0]               bist_write_data,
  input  logic                      bist_capture,
  output logic [CHANNELS-1:0][31:0] capture_data
);

  // sample ring in words 0 to 247, valid ring of eight words from 248
  // The sample ring holds the 198 samples of a channel that can wait for their output read, and
  // the valid ring one bit for each of the last 256 instants.
  localparam int SAMPLE_WORDS = 248;
  localparam logic [4:0] VALID_RING_BASE = 5'b11111;

  // The output read is requested at edge 4 of the channel's instant and reaches the output
  // register four edges later, so a sample is read back REPLAY_DELAY instants after its write.
  localparam int REPLAY_DELAY = (LANE_LATENCY - 8) / 4;
  localparam logic [4:0] REPLAY_OFFSET = 5'(REPLAY_DELAY % 32);

  // Each valid-ring word is read two instants before its first replay, which is the last read that
  // loads the replay word ahead of the plan that needs it.
  localparam logic [7:0] RING_OFFSET = 8'(REPLAY_DELAY - 2);

  localparam int FILL_WIDTH = $clog2(WINDOW_LENGTH + 1);
  localparam logic [FILL_WIDTH-1:0] FILL_FULL = FILL_WIDTH'(WINDOW_LENGTH);

  function automatic logic [7:0] next_word(input logic [7:0] word);
    return (word == 8'(SAMPLE_WORDS - 1)) ? 8'd0 : word + 8'd1;
  endfunction

  logic                             clear;
  logic                             replay_clear;
  logic [7:0]                       instant;
  logic [7:0]                       instant_now;
  logic                             ring_ready;
  logic                             ring_open;
  logic [4:0]                       replay_position;
  logic [7:0]                       ring_index;

  logic [CHANNELS-1:0]              request_read;
  logic [CHANNELS-1:0]              request_write;
  logic [CHANNELS-1:0][7:0]         request_address;
  logic [CHANNELS-1:0][31:0]        request_data;
  logic [CHANNELS-1:0][31:0]        read_data;

  logic [CHANNELS-1:0][7:0]         write_pointer;
  logic [CHANNELS-1:0][7:0]         leave_pointer;
  logic [CHANNELS-1:0][7:0]         output_pointer;
  logic [CHANNELS-1:0][FILL_WIDTH-1:0] fill;
  logic [CHANNELS-1:0][31:0]        collect;
  logic [CHANNELS-1:0][31:0]        replay;

  logic [CHANNELS-1:0]              leave_plan;
  logic [CHANNELS-1:0]              ring_write_plan;
  logic [CHANNELS-1:0]              ring_read_plan;
  logic [CHANNELS-1:0][2:0]         ring_word;
  logic [CHANNELS-1:0]              output_plan;

  logic [CHANNELS-1:0]              leave_issue;
  logic [CHANNELS-1:0]              ring_issue;
  logic [CHANNELS-1:0]              output_issue;

  // reads in flight at the request, macro and wrapper edges
  logic [2:0]                       leave_stage_valid;
  logic [2:0][1:0]                  leave_stage_channel;
  logic [2:0]                       ring_stage_valid;
  logic [2:0][1:0]                  ring_stage_channel;
  logic [2:0]                       output_stage_valid;
  logic [2:0][1:0]                  output_stage_channel;

  logic                             leave_merge_valid;
  logic                             output_merge_valid;

  // A restart clears the ring pointers and the replay. Waking from sleep clears the replay only,
  // because the root gate may have stopped between a channel's plan and its ring access. This is
  // safe since the partition sleeps after 800 idle cycles, so every earlier instant was idle.
  assign clear = restart | mbist_owns_memory;
  assign replay_clear = clear | resume;

  // count instants for the valid ring
  assign instant_now = replay_clear ? 8'd0 : instant;
  assign ring_open = (ring_ready & ~replay_clear) | (instant_now >= RING_OFFSET);
  assign replay_position = instant_now[4:0] - REPLAY_OFFSET;
  assign ring_index = instant_now - RING_OFFSET;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      instant <= 8'd0;
      ring_ready <= 1'b0;
    end else begin
      instant <= instant_now + {7'd0, port_slot == 2'd3};
      ring_ready <= ring_open;
    end
  end

  // per channel: port sequencer, rings and SRAM
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    localparam logic [1:0] CHANNEL = 2'(c);

    logic [1:0]            phase;
    logic [7:0]            write_now;
    logic [FILL_WIDTH-1:0] fill_now;
    logic [31:0]           replay_now;
    logic [31:0]           collect_next;
    logic                  ring_write;
    logic                  ring_load;
    logic                  access_read;
    logic                  access_write;
    logic [7:0]            access_address;
    logic                  bank_enable;
    logic                  bank_clk;

    // Phase 0 writes the sample, 1 reads the leaving sample, 2 serves the valid ring and
    // 3 reads the sample due at the output. Each request reaches the macro one edge later.
    assign phase = port_slot - CHANNEL;
    assign write_now = clear ? 8'd0 : write_pointer[c];
    assign fill_now = clear ? '0 : fill[c];
    assign replay_now = replay_clear ? 32'd0 : replay[c];

    assign leave_issue[c] = (phase == 2'd1) & leave_plan[c] & ~clear;
    assign ring_issue[c] = (phase == 2'd2) & ring_read_plan[c] & ~replay_clear;
    assign ring_write = (phase == 2'd2) & ring_write_plan[c] & ~replay_clear;
    assign output_issue[c] = (phase == 2'd3) & output_plan[c] & ~clear;
    assign ring_load = ring_stage_valid[2] & (ring_stage_channel[2] == CHANNEL);

    // advance the ring pointers
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[c] <= 8'd0;
        fill[c] <= '0;
        leave_pointer[c] <= 8'd0;
        output_pointer[c] <= 8'd0;
      end else begin
        if (phase == 2'd0 && port_sample) begin
          write_pointer[c] <= next_word(write_now);
        end else if (clear) begin
          write_pointer[c] <= 8'd0;
        end

        if (phase == 2'd0 && port_sample && fill_now != FILL_FULL) begin
          fill[c] <= fill_now + 1'b1;
        end else if (clear) begin
          fill[c] <= '0;
        end

        if (clear) begin
          leave_pointer[c] <= 8'd0;
        end else if (leave_issue[c]) begin
          leave_pointer[c] <= next_word(leave_pointer[c]);
        end

        if (clear) begin
          output_pointer[c] <= 8'd0;
        end else if (output_issue[c]) begin
          output_pointer[c] <= next_word(output_pointer[c]);
        end
      end
    end

    // plan the instant's reads when the sample is written
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        leave_plan[c] <= 1'b0;
        ring_write_plan[c] <= 1'b0;
        ring_read_plan[c] <= 1'b0;
        ring_word[c] <= 3'd0;
        output_plan[c] <= 1'b0;
      end else if (phase == 2'd0) begin
        leave_plan[c] <= port_sample & (fill_now >= FILL_FULL - 1'b1);
        ring_write_plan[c] <= instant_now[4:0] == 5'd31;
        ring_read_plan[c] <= ring_open & (ring_index[4:0] == 5'd0);
        ring_word[c] <= (instant_now[4:0] == 5'd31) ? instant_now[7:5] : ring_index[7:5];
        output_plan[c] <= replay_now[replay_position];
      end else begin
        if (clear) begin
          leave_plan[c] <= 1'b0;
        end
        if (replay_clear) begin
          ring_write_plan[c] <= 1'b0;
          ring_read_plan[c] <= 1'b0;
          output_plan[c] <= 1'b0;
        end
      end
    end

    // choose the access of this cycle
    always_comb begin
      case (phase)
        2'd0: begin
          access_read = 1'b0;
          access_write = port_sample;
          access_address = write_now;
        end
        2'd1: begin
          access_read = leave_issue[c];
          access_write = 1'b0;
          access_address = leave_pointer[c];
        end
        2'd2: begin
          access_read = ring_issue[c];
          access_write = ring_write;
          access_address = {VALID_RING_BASE, ring_word[c]};
        end
        default: begin
          access_read = output_issue[c];
          access_write = 1'b0;
          access_address = output_pointer[c];
        end
      endcase
    end

    // register the SRAM request
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_read[c] <= 1'b0;
        request_write[c] <= 1'b0;
        request_address[c] <= 8'd0;
      end else begin
        request_read[c] <= access_read;
        request_write[c] <= access_write;
        if (access_read || access_write) begin
          request_address[c] <= access_address;
        end
      end
    end

    // write data, valid bits and replay word
    assign bank_enable = (phase == 2'd0) | ring_write | ring_load | bist_capture | replay_clear;

    clock_gate u_bank_gate (
      .clk(gated_clk),
      .enable(bank_enable),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_comb begin
      collect_next = replay_clear ? 32'd0 : collect[c];
      if (phase == 2'd0) begin
        collect_next[instant_now[4:0]] = port_sample;
      end
    end

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_data[c] <= 32'd0;
        collect[c] <= 32'd0;
        replay[c] <= 32'd0;
      end else begin
        if (phase == 2'd0 && port_sample) begin
          request_data[c] <= port_data;
        end else if (ring_write) begin
          request_data[c] <= collect[c];
        end

        collect[c] <= collect_next;

        // The replay word doubles as the memory test's read capture.
        if (bist_capture) begin
          replay[c] <= read_data[c];
        end else if (replay_clear) begin
          replay[c] <= 32'd0;
        end else if (ring_load) begin
          replay[c] <= read_data[c];
        end
      end
    end

    assign capture_data[c] = replay[c];

    sram_256x32 u_sram (
      .clk(gated_clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .read(request_read[c]),
      .write(request_write[c]),
      .address(request_address[c]),
      .write_data(request_data[c]),
      .read_data(read_data[c]),
      .bist_select(bist_select),
      .bist_read(bist_read),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_write_data(bist_write_data)
    );
  end

  // follow the reads through the macro and the wrapper register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_stage_valid <= '0;
      leave_stage_channel <= '0;
      output_stage_valid <= '0;
      output_stage_channel <= '0;
    end else if (clear) begin
      leave_stage_valid <= '0;
      output_stage_valid <= '0;
    end else begin
      leave_stage_valid <= {leave_stage_valid[1:0], |leave_issue};
      leave_stage_channel <= {leave_stage_channel[1:0], port_slot - 2'd1};
      output_stage_valid <= {output_stage_valid[1:0], |output_issue};
      output_stage_channel <= {output_stage_channel[1:0], port_slot - 2'd3};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_stage_valid <= '0;
      ring_stage_channel <= '0;
    end else if (replay_clear) begin
      ring_stage_valid <= '0;
    end else begin
      ring_stage_valid <= {ring_stage_valid[1:0], |ring_issue};
      ring_stage_channel <= {ring_stage_channel[1:0], port_slot - 2'd2};
    end
  end

  // merge the four channels
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_merge_valid <= 1'b0;
      leave_channel <= 2'd0;
      leave_data <= 32'd0;
      output_merge_valid <= 1'b0;
      sample_data <= 32'd0;
    end else begin
      leave_merge_valid <= leave_stage_valid[2] & ~clear;
      if (leave_stage_valid[2]) begin
        leave_channel <= leave_stage_channel[2];
        leave_data <= read_data[leave_stage_channel[2]];
      end

      output_merge_valid <= output_stage_valid[2] & ~clear;
      if (output_stage_valid[2]) begin
        sample_data <= read_data[output_stage_channel[2]];
      end
    end
  end

  // A merged read from before a restart is held back in the restart cycle itself. Delayed samples
  // stop as soon as the memory test starts, while its first cycles let the leave reads finish.
  assign leave_valid = leave_merge_valid & ~clear;
  assign sample_due = output_merge_valid & ~clear & ~mbist_busy;

endmodule
