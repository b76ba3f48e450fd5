// Output slot rotation checker

module imb_slot_checker
  import imb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] in_slot,
  input  logic [7:0] out_slot,
  output int         errors,
  output int         checks
);

  // A rotation error lets the output slot break once within this many edges.
  localparam int BREAK_WINDOW = 8;

  // The top's out_slot follows the rotation from edge r + 6, r being the first edge with rst_n high.
  localparam int SLOT_START = 6;
  localparam int REPORT_LIMIT = 10;

  longint     edge_number;
  longint     release_edge;
  logic       in_reset;
  logic       reset_seen;
  logic [1:0] slot_at_edge [LANES];
  logic       break_at_edge [LANES];
  logic [1:0] next_slot [LANES];
  logic [1:0] last_out_slot [LANES];
  longint     break_edge [LANES];
  logic       break_used [LANES];

  initial begin
    edge_number = 0;
    release_edge = 0;
    in_reset = 1'b1;
    reset_seen = 1'b0;
    errors = 0;
    checks = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot_at_edge[lane] = 2'd0;
      break_at_edge[lane] = 1'b0;
      next_slot[lane] = 2'd0;
      last_out_slot[lane] = 2'd0;
      break_edge[lane] = -1000;
      break_used[lane] = 1'b1;
    end
  end

  // Capture the input rotation at each edge
  always @(posedge clk) begin
    edge_number = edge_number + 1;
    if (rst_n !== 1'b1) begin
      in_reset = 1'b1;
      reset_seen = reset_seen | (rst_n === 1'b0);
    end else begin
      if (in_reset) begin
        release_edge = edge_number;
      end
      in_reset = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot_at_edge[lane] = in_slot[2*lane +: 2];
        break_at_edge[lane] = edge_number > release_edge + 2 &&
                              slot_at_edge[lane] != next_slot[lane];
        next_slot[lane] = slot_at_edge[lane] + 2'd1;
      end
    end
  end

  // Compare the slot leaving at each edge with the slot entering at it
  always @(negedge clk) begin
    if (reset_seen) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] got;
        got = out_slot[2*lane +: 2];
        checks++;
        if (rst_n !== 1'b1 || in_reset || edge_number < release_edge + SLOT_START) begin
          if (got !== 2'd0) begin
            report(lane, "slot in reset", 2'd0, got);
          end
          break_edge[lane] = -1000;
        end else begin
          if (break_at_edge[lane]) begin
            break_edge[lane] = edge_number;
            break_used[lane] = 1'b0;
          end
          if (edge_number - break_edge[lane] <= BREAK_WINDOW) begin
            if (got === last_out_slot[lane] + 2'd1) begin
            end else if (!break_used[lane] && got === slot_at_edge[lane]) begin
              break_used[lane] = 1'b1;
            end else begin
              report(lane, "slot after a rotation error", slot_at_edge[lane], got);
            end
          end else if (got !== slot_at_edge[lane]) begin
            report(lane, "slot", slot_at_edge[lane], got);
          end
        end
        last_out_slot[lane] = got;
      end
    end
  end

  task automatic report(int lane, string what, logic [1:0] expected, logic [1:0] got);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s: edge %0d lane %0d expected %0d got %0d", what, edge_number, lane,
               expected, got);
    end
  endtask

endmodule
