// Lane memory test engine

module lane_mbist
  import imb_pkg::*;
(
  input  logic                      gated_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      mbist_start,
  output logic                      mbist_done,
  output logic [CHANNELS-1:0]       mbist_fail,
  output logic                      busy,
  output logic                      owns_memory,
  output logic                      finish,

  // BIST ports of the four SRAMs
  output logic                      bist_select,
  output logic                      bist_read,
  output logic                      bist_write,
  output logic [7:0]                bist_address,
  output logic [31:0]               bist_write_data,
  output logic                      bist_capture,
  input  logic [CHANNELS-1:0][31:0] capture_data
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    TAKE,
    RUN,
    DRAIN,
    RELEASE,
    DONE
  } state_t;

  // March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The engine waits this many cycles before it takes the SRAMs, so that the leave reads of
  // samples taken before the start still reach the detector.
  localparam logic [7:0] SETTLE_CYCLES = 8'd5;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       engine_clk;

  logic       pair;
  logic       descending;
  logic       address_last;
  logic       march_end;
  logic       op_read;
  logic       op_write;
  logic       op_bit;
  logic       read_expect;
  logic       next_descending;

  logic [3:0] check_valid;
  logic [3:0] check_bit;

  // hold the engine's clock while it rests
  clock_gate u_engine_gate (
    .clk(gated_clk),
    .enable(mbist_start | (state != IDLE)),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  // decode the element
  assign pair = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign address_last = descending ? (address == 8'd0) : (address == 8'hff);
  assign march_end = (element == LAST_ELEMENT) && address_last;
  assign op_read = (element != 3'd0) && !second;
  assign op_write = (element == 3'd0) || second;
  assign op_bit = (element == 3'd1) || (element == 3'd3);
  assign read_expect = (element == 3'd2) || (element == 3'd4);

  // step through the elements
  // The busy and memory flags are registers of their own, because they fan out to the whole
  // delay line.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      owns_memory <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_start) begin
            state <= SETTLE;
            busy <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
          end
        end
        SETTLE: begin
          if (address == SETTLE_CYCLES - 8'd1) begin
            state <= TAKE;
            owns_memory <= 1'b1;
            address <= 8'd0;
          end else begin
            address <= address + 8'd1;
          end
        end

        // Leave the SRAMs an idle edge on each side of the BIST select change, since the
        // macro allows no access in the cycle before or after A_BIST_EN changes. The select
        // rises on the second edge here, after the delay line's last request has been served.
        TAKE: begin
          if (address == 8'd1) begin
            state <= RUN;
            address <= 8'd0;
          end else begin
            address <= address + 8'd1;
          end
        end
        RUN: begin
          if (pair && !second) begin
            second <= 1'b1;
          end else if (!address_last) begin
            second <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (!march_end) begin
            second <= 1'b0;
            element <= element + 3'd1;
            address <= next_descending ? 8'hff : 8'd0;
          end else begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (check_valid == 4'd0) begin
            state <= RELEASE;
            owns_memory <= 1'b0;
            address <= 8'd0;
          end
        end

        RELEASE: begin
          if (address == 8'd1) begin
            state <= DONE;
            busy <= 1'b0;
            address <= 8'd0;
          end else begin
            address <= address + 8'd1;
          end
        end
        default: begin
          if (!mbist_start) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Register the BIST port signals. Each write data bit has its own register, since one
  // register would drive the data pins of all four SRAMs across the partition.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= 8'd0;
      bist_write_data <= 32'd0;
    end else begin
      bist_select <= owns_memory && !(state == TAKE && address == 8'd0);
      bist_read <= (state == RUN) && op_read;
      bist_write <= (state == RUN) && op_write;
      bist_address <= address;
      bist_write_data <= {32{op_bit}};
    end
  end

  // follow each read to its capture register, three edges after the request
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 4'd0;
      check_bit <= 4'd0;
    end else begin
      check_valid <= {check_valid[2:0], (state == RUN) && op_read};
      check_bit <= {check_bit[2:0], read_expect};
    end
  end

  assign bist_capture = check_valid[2];

  // compare the captured words
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else if (state == IDLE && mbist_start) begin
      mbist_fail <= '0;
    end else if (check_valid[3]) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (capture_data[c] != {32{check_bit[3]}}) begin
          mbist_fail[c] <= 1'b1;
        end
      end
    end
  end

  // report the end and restart the partition
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      finish <= 1'b0;
    end else begin
      mbist_done <= (state == DONE && mbist_start) || (state == RELEASE && address == 8'd1);
      finish <= (state == RELEASE) && (address == 8'd1);
    end
  end

endmodule
