// Unknown-value checks on the top's ports

module imb_x_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         test_clk,
  input logic         test_mode,
  input logic         scan_en,
  input logic [19:0]  scan_in,
  input logic [19:0]  scan_out,
  input logic [127:0] in_data,
  input logic [7:0]   in_slot,
  input logic [3:0]   in_valid,
  input logic [3:0]   in_type,
  input logic [127:0] out_data,
  input logic [7:0]   out_slot,
  input logic [3:0]   out_valid,
  input logic [3:0]   out_type
);

  // Arm once reset has been seen low; the registers clear as soon as it falls
  logic armed = 1'b0;
  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      armed = 1'b1;
    end
  end

  // Check every port in the middle of each cycle
  always @(negedge clk) begin
    if (armed) begin
      assert (!$isunknown({rst_n, test_clk, test_mode, scan_en, scan_in}))
        else x_error($sformatf("X on imb controls: rst_n %b test_clk %b test_mode %b scan_en %b",
                               rst_n, test_clk, test_mode, scan_en));
      assert (!$isunknown({in_data, in_slot, in_valid, in_type}))
        else x_error($sformatf("X on imb lane inputs: data %h slot %b valid %b type %b", in_data,
                               in_slot, in_valid, in_type));
      assert (!$isunknown(scan_out))
        else x_error($sformatf("X on imb scan_out %h", scan_out));
      assert (!$isunknown({out_slot, out_valid, out_type}))
        else x_error($sformatf("X on imb lane outputs: slot %b valid %b type %b", out_slot,
                               out_valid, out_type));
      assert (!$isunknown(out_data))
        else x_error($sformatf("X on imb out_data %h", out_data));
    end
  end

  function automatic void x_error(string text);
    imb_bench_pkg::bound_errors++;
    $error("%s", text);
  endfunction

endmodule
