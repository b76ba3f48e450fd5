// Unknown-value checks on the SRAM wrapper

module imb_sram_x_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        read,
  input logic        write,
  input logic [7:0]  address,
  input logic [31:0] write_data,
  input logic [31:0] read_data,
  input logic        bist_select,
  input logic        bist_read,
  input logic        bist_write,
  input logic [7:0]  bist_address,
  input logic [31:0] bist_write_data
);

  // Arm once reset has been seen low. The wrapper's clock is gated and may not run during
  // reset, so watch the reset itself.
  logic armed = 1'b0;
  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      armed = 1'b1;
    end
  end

  // Check the enables and the read data register always, addresses and data with an access
  always @(negedge clk) begin
    if (armed) begin
      assert (!$isunknown({read, write, bist_select, bist_read, bist_write}))
        else x_error($sformatf("X on SRAM enables: read %b write %b test %b %b %b", read, write,
                               bist_select, bist_read, bist_write));
      assert (!(read || write) || !$isunknown(address))
        else x_error($sformatf("X on SRAM address %h", address));
      assert (!write || !$isunknown(write_data))
        else x_error($sformatf("X on SRAM write data %h", write_data));
      assert (!(bist_select && (bist_read || bist_write)) || !$isunknown(bist_address))
        else x_error($sformatf("X on SRAM test address %h", bist_address));
      assert (!(bist_select && bist_write) || !$isunknown(bist_write_data))
        else x_error($sformatf("X on SRAM test write data %h", bist_write_data));
      assert (!$isunknown(read_data))
        else x_error($sformatf("X on SRAM read data register %h", read_data));
    end
  end

  function automatic void x_error(string text);
    imb_bench_pkg::bound_errors++;
    $error("%s", text);
  endfunction

endmodule
