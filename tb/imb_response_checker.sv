// Packet response checker

module imb_response_checker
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
  output int           responses,
  output int           drops,
  output int           outstanding
);

  localparam int REPORT_LIMIT = 10;
  localparam int QUEUE_LIMIT = 4;

  // A response enters the queue at edge p + 4 and leaves the top 5 edges later at the earliest.
  localparam int DECISION_DELAY = 4;
  localparam int EARLIEST_RESPONSE = 9;

  typedef struct packed {
    longint      entered;
    logic [31:0] word;
    logic        decided;
    logic        reported;
    logic [31:0] expected;
    logic [15:0] known_bits;
  } packet_t;

  packet_t     pending [LANES][$];
  longint      edge_number;
  longint      release_edge;
  logic        in_reset;
  logic        reset_seen;
  logic [1:0]  next_slot [LANES];
  logic [7:0]  scale [LANES][8];
  logic [4:0]  vote;
  logic [6:0]  pre_guard;
  logic [6:0]  post_guard;
  logic [6:0]  taper_length;
  logic        taper_length_known;
  logic [15:0] taper [TAPER_ENTRIES];

  initial begin
    edge_number = 0;
    release_edge = 0;
    in_reset = 1'b1;
    reset_seen = 1'b0;
    errors = 0;
    checks = 0;
    responses = 0;
    drops = 0;
    outstanding = 0;
    reset_registers();
  end

  function automatic void reset_registers();
    for (int lane = 0; lane < LANES; lane++) begin
      pending[lane].delete();
      next_slot[lane] = 2'd0;
      for (int i = 0; i < 8; i++) begin
        scale[lane][i] = SCALE_RESET;
      end
    end
    vote = VOTE_RESET;
    pre_guard = GUARD_RESET;
    post_guard = GUARD_RESET;
    taper_length = TAPER_LENGTH_RESET;
    taper_length_known = 1'b1;
    for (int i = 0; i < TAPER_ENTRIES; i++) begin
      taper[i] = TAPER_RESET[i];
    end
  endfunction

  // Collect the packets that the lanes accept
  always @(posedge clk) begin
    edge_number = edge_number + 1;
    if (rst_n !== 1'b1) begin
      in_reset = 1'b1;
      reset_seen = reset_seen | (rst_n === 1'b0);
      reset_registers();
    end else begin
      if (in_reset) begin
        release_edge = edge_number;
      end
      in_reset = 1'b0;
      if (edge_number >= release_edge + 2) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [1:0] slot;
          logic       rotation_break;
          slot = in_slot[2*lane +: 2];
          rotation_break = edge_number > release_edge + 2 && slot != next_slot[lane];
          next_slot[lane] = slot + 2'd1;
          if (!rotation_break && in_valid[lane] && in_type[lane]) begin
            packet_t packet;
            packet = '0;
            packet.entered = edge_number;
            packet.word = in_data[32*lane +: 32];
            pending[lane].push_back(packet);
          end
        end
      end
    end
  end

  // Match each response with the oldest accepted packet of its lane
  always @(negedge clk) begin
    if (reset_seen && rst_n === 1'b1 && !in_reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] word;
        word = out_data[32*lane +: 32];
        if (out_valid[lane] === 1'b1 && out_type[lane] === 1'b1) begin
          checks++;
          responses++;
          if (pending[lane].size() == 0 || !pending[lane][0].decided) begin
            report(lane, "response without a packet", 32'h0, word);
          end else begin
            packet_t packet;
            packet = pending[lane].pop_front();
            if (edge_number < packet.entered + EARLIEST_RESPONSE) begin
              report(lane, "response too early", packet.expected, word);
            end
            if (word[31:16] !== packet.expected[31:16] ||
                (word[15:0] & packet.known_bits) !==
                (packet.expected[15:0] & packet.known_bits)) begin
              report(lane, $sformatf("response to packet %08h of edge %0d", packet.word,
                                     packet.entered), packet.expected, word);
            end
          end
        end else if (out_valid[lane] !== 1'b1) begin
          checks++;
          if (pending[lane].size() > 0 && pending[lane][0].decided && !pending[lane][0].reported &&
              edge_number >= pending[lane][0].entered + EARLIEST_RESPONSE) begin
            pending[lane][0].reported = 1'b1;
            report(lane, $sformatf("response to packet of edge %0d held back in a free cycle",
                                   pending[lane][0].entered), pending[lane][0].expected, word);
          end
        end
        decide(lane);
      end
    end
    outstanding = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      outstanding += pending[lane].size();
    end
  end

  // Accept or drop the packet that entered 4 edges ago
  function automatic void decide(int lane);
    int accepted;
    accepted = 0;
    for (int i = 0; i < pending[lane].size(); i++) begin
      if (pending[lane][i].decided) begin
        accepted++;
      end else if (pending[lane][i].entered + DECISION_DELAY <= edge_number) begin
        if (accepted < QUEUE_LIMIT) begin
          pending[lane][i].decided = 1'b1;
          expect_response(lane, pending[lane][i]);
          accepted++;
        end else begin
          pending[lane].delete(i);
          drops++;
          i--;
        end
      end
    end
  endfunction

  // Decode a packet and apply its write to the copies of the plain registers
  function automatic void expect_response(int lane, inout packet_t packet);
    logic        write;
    logic        target;
    logic [12:0] address;
    logic [15:0] data;
    logic        decoded;
    logic        read_only;
    logic [15:0] value;
    logic [15:0] known;
    write = packet.word[PACKET_WRITE_BIT];
    target = packet.word[PACKET_TARGET_BIT];
    address = packet.word[28:16];
    data = packet.word[15:0];
    decoded = 1'b1;
    read_only = 1'b0;
    value = 16'h0;
    known = 16'hffff;
    if (!target) begin
      if (address < LANE_MAG_SCALE + 8) begin
        value = {8'h0, scale[lane][address[2:0]]};
        if (write) begin
          scale[lane][address[2:0]] = data[7:0];
        end
      end else if (address == LANE_STATUS) begin
        read_only = 1'b1;
        known = 16'hffe0;
      end else if (address == LANE_SLOT_ERRORS || address == LANE_SAMPLE_DROPS ||
                   address == LANE_PACKET_DROPS) begin
        known = 16'h0000;
      end else begin
        decoded = 1'b0;
      end
    end else if (lane != 0) begin
      decoded = 1'b0;
    end else begin
      case (address)
        TOP_VOTE: begin
          value = {11'h0, vote};
          if (write) begin
            vote = data[4:0];
          end
        end
        TOP_PRE_GUARD: begin
          value = {9'h0, pre_guard};
          if (write) begin
            pre_guard = data[6:0];
          end
        end
        TOP_POST_GUARD: begin
          value = {9'h0, post_guard};
          if (write) begin
            post_guard = data[6:0];
          end
        end
        TOP_TAPER_LENGTH: begin
          value = {9'h0, taper_length};
          known = taper_length_known ? 16'hffff : 16'hff80;
          if (write) begin
            taper_length = data[6:0] > TAPER_ENTRIES ? 7'(TAPER_ENTRIES) : data[6:0];
            taper_length_known = data[15:7] == '0;
          end
        end
        TOP_MBIST_CONTROL: begin
          known = 16'hfffe;
        end
        TOP_MBIST_STATUS: begin
          read_only = 1'b1;
          known = 16'hfffc;
        end
        TOP_MBIST_FAIL: begin
          read_only = 1'b1;
          known = 16'h0000;
        end
        default: begin
          if (address >= TOP_TAPER_TABLE && address < TOP_TAPER_TABLE + TAPER_ENTRIES) begin
            value = taper[address - TOP_TAPER_TABLE];
            if (write) begin
              taper[address - TOP_TAPER_TABLE] = data;
            end
          end else begin
            decoded = 1'b0;
          end
        end
      endcase
    end
    if (!decoded || (write && read_only)) begin
      packet.expected = {write, target, 1'b1, address, 16'h0};
      packet.known_bits = 16'hffff;
    end else if (write) begin
      packet.expected = {write, target, 1'b0, address, data};
      packet.known_bits = 16'hffff;
    end else begin
      packet.expected = {write, target, 1'b0, address, value};
      packet.known_bits = known;
    end
  endfunction

  task automatic report(int lane, string what, logic [31:0] expected, logic [31:0] got);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s: edge %0d lane %0d expected %08h got %08h", what, edge_number, lane,
               expected, got);
    end
  endtask

endmodule
