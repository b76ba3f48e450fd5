// Release 1.4 and 1.5 SRAM wrappers side by side

module eco3_harness
  import imb_pkg::*;
(
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      mbist_start,
  input  logic                      read,
  input  logic                      write,
  input  logic [7:0]                address,
  input  logic [31:0]               write_data,
  input  logic [CHANNELS-1:0][31:0] capture_data
);

  // Every input is free at every solver step, which is half a clock cycle.

  logic        clk;
  logic        first_step;
  logic        owns_memory;
  logic        bist_select;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [31:0] bist_write_data;
  logic [31:0] read_data_release14;
  logic [31:0] read_data_release15;

  proof_clock u_clock (
    .clk(clk),
    .first_step(first_step)
  );

  // start both releases from one reset
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  lane_mbist u_mbist (
    .gated_clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mbist_start(mbist_start),
    .mbist_done(),
    .mbist_fail(),
    .busy(),
    .owns_memory(owns_memory),
    .finish(),
    .bist_select(bist_select),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_capture(),
    .capture_data(capture_data)
  );

  // The rest of the partition needs no proof, because its text differs between the releases only
  // in the new port connection, so with equal wrapper outputs its ports and registers are equal.
  // The four wrappers share the BIST inputs and have free functional inputs, so one pair covers
  // each of them.
  sram_256x32_release14 u_release14 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .read(read),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data_release14),
    .bist_select(bist_select),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  sram_256x32 u_release15 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .read(read),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data_release15),
    .bist_select(bist_select),
    .bist_owns_memory(owns_memory),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  // gather each macro's input pins
  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [31:0] din;
    logic        dly;
    logic [31:0] bm;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [31:0] bist_din;
    logic [31:0] bist_bm;
  } pins_t;

  pins_t pins_release14;
  pins_t pins_release15;

  assign pins_release14 = '{u_release14.u_macro.A_MEN, u_release14.u_macro.A_WEN,
    u_release14.u_macro.A_REN, u_release14.u_macro.A_ADDR, u_release14.u_macro.A_DIN,
    u_release14.u_macro.A_DLY, u_release14.u_macro.A_BM, u_release14.u_macro.A_BIST_EN,
    u_release14.u_macro.A_BIST_MEN, u_release14.u_macro.A_BIST_WEN, u_release14.u_macro.A_BIST_REN,
    u_release14.u_macro.A_BIST_ADDR, u_release14.u_macro.A_BIST_DIN, u_release14.u_macro.A_BIST_BM};
  assign pins_release15 = '{u_release15.u_macro.A_MEN, u_release15.u_macro.A_WEN,
    u_release15.u_macro.A_REN, u_release15.u_macro.A_ADDR, u_release15.u_macro.A_DIN,
    u_release15.u_macro.A_DLY, u_release15.u_macro.A_BM, u_release15.u_macro.A_BIST_EN,
    u_release15.u_macro.A_BIST_MEN, u_release15.u_macro.A_BIST_WEN, u_release15.u_macro.A_BIST_REN,
    u_release15.u_macro.A_BIST_ADDR, u_release15.u_macro.A_BIST_DIN, u_release15.u_macro.A_BIST_BM};

  // Sample at each clock edge the pins and whether each macro's gate passes the edge. While the
  // clock is low, the gate's latch holds the enable that decides the coming edge.
  logic  edge_release14 = 1'b0;
  logic  edge_release15 = 1'b0;
  pins_t edge_pins_release14 = '0;
  pins_t edge_pins_release15 = '0;

  always_ff @(posedge clk) begin
    edge_release14 <= u_release14.u_gate.u_cell.enable_latch;
    edge_release15 <= u_release15.u_gate.u_cell.enable_latch;
    edge_pins_release14 <= pins_release14;
    edge_pins_release15 <= pins_release15;
  end

  // engine states in the order of the engine's type
  localparam logic [2:0] ENGINE_TAKE = 3'd2;
  localparam logic [2:0] ENGINE_RUN = 3'd3;
  localparam logic [2:0] ENGINE_DRAIN = 3'd4;

  logic [2:0] engine_state;

  assign engine_state = u_mbist.state;

  always_comb begin
    if (!first_step) begin
      // check the wrapper's output and registers
      read_data_equal: assert (read_data_release14 == read_data_release15);
      select_hold_equal: assert (u_release14.select_hold == u_release15.select_hold);
      read_pending_equal: assert (u_release14.read_pending == u_release15.read_pending);
      observe_equal: assert (u_release14.observe == u_release15.observe);
      read_gate_equal: assert (u_release14.u_read_gate.u_cell.enable_latch
                               == u_release15.u_read_gate.u_cell.enable_latch);

      // check the macro edges
      edges_kept: assert (!edge_release14 || edge_release15);
      edge_pins_equal: assert (!(edge_release14 || edge_release15)
                               || edge_pins_release14 == edge_pins_release15);
      extra_edges_idle: assert (!(edge_release15 && !edge_release14)
                                || (!edge_pins_release15.men && !edge_pins_release15.bist_men
                                    && !edge_pins_release15.bist_en));

      // check the supporting invariants: equal macro outputs and contents, and a gate in
      // release 1.5 that is open whenever release 1.4's is
      macro_output_equal: assert (u_release14.macro_data == u_release15.macro_data);
      macro_history_equal: assert (u_release14.u_macro.history == u_release15.u_macro.history);
      gate_wider: assert (!u_release14.u_gate.u_cell.enable_latch
                          || u_release15.u_gate.u_cell.enable_latch);

      // check the engine: a BIST access comes with the select, and the engine owns the memory from
      // TAKE to DRAIN
      access_selected: assert (!(bist_read || bist_write) || bist_select);
      owns_from_take_to_drain: assert (owns_memory
                                       == (engine_state inside {ENGINE_TAKE, ENGINE_RUN, ENGINE_DRAIN}));

      // Show that release 1.5's gate needs no select term: the select is high only while the engine
      // owns the memory or in the edge after, when the wrapper's hold still has it. A mutant that
      // drops the term from the gate's enable is therefore equivalent.
      select_covered: assert (!bist_select || owns_memory || u_release15.select_hold);

      // reach an extra idle edge, a BIST access and a functional read
      extra_edge: cover (edge_release15 && !edge_release14);
      bist_access: cover (edge_release14 && edge_pins_release14.bist_men);
      read_data_loaded: cover (read_data_release14 != 32'd0);
    end
  end

endmodule
