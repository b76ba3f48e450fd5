// Unknown-value checks on the partition's ports

module imb_lane_x_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic [3:0]  scan_in,
  input logic [3:0]  scan_out,
  input logic [31:0] in_data,
  input logic [1:0]  in_slot,
  input logic        in_valid,
  input logic        in_type,
  input logic [31:0] out_data,
  input logic [1:0]  out_slot,
  input logic        out_valid,
  input logic        out_type,
  input logic [3:0]  flag,
  input logic        flag_valid,
  input logic        cfg_req_valid,
  input logic        cfg_req_write,
  input logic [12:0] cfg_req_addr,
  input logic [15:0] cfg_req_data,
  input logic        cfg_rsp_valid,
  input logic        cfg_rsp_error,
  input logic [15:0] cfg_rsp_data,
  input logic        mbist_start,
  input logic        mbist_done,
  input logic [3:0]  mbist_fail,
  input logic        active
);

  // Arm once the synchronized reset has been seen low
  logic armed = 1'b0;
  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      armed = 1'b1;
    end
  end

  // Check every port in the middle of each cycle
  always @(negedge clk) begin
    if (armed) begin
      assert (!$isunknown({rst_n, test_mode, scan_en, scan_in, scan_out}))
        else x_error($sformatf("X on imb_lane reset or scan: rst_n %b test_mode %b scan_en %b",
                               rst_n, test_mode, scan_en));
      assert (!$isunknown({in_data, in_slot, in_valid, in_type}))
        else x_error($sformatf("X on imb_lane lane inputs: data %h slot %b valid %b type %b",
                               in_data, in_slot, in_valid, in_type));
      assert (!$isunknown({out_data, out_slot, out_valid, out_type}))
        else x_error($sformatf("X on imb_lane lane outputs: data %h slot %b valid %b type %b",
                               out_data, out_slot, out_valid, out_type));
      assert (!$isunknown({flag, flag_valid}))
        else x_error($sformatf("X on imb_lane flags: flag %b flag_valid %b", flag, flag_valid));
      assert (!$isunknown({cfg_req_valid, cfg_req_write, cfg_req_addr, cfg_req_data}))
        else x_error($sformatf("X on imb_lane requests: valid %b write %b address %h data %h",
                               cfg_req_valid, cfg_req_write, cfg_req_addr, cfg_req_data));
      assert (!$isunknown({cfg_rsp_valid, cfg_rsp_error, cfg_rsp_data}))
        else x_error($sformatf("X on imb_lane answers: valid %b error %b data %h", cfg_rsp_valid,
                               cfg_rsp_error, cfg_rsp_data));
      assert (!$isunknown({mbist_start, mbist_done, mbist_fail}))
        else x_error($sformatf("X on imb_lane memory test: start %b done %b fail %b", mbist_start,
                               mbist_done, mbist_fail));
      assert (!$isunknown(active))
        else x_error("X on imb_lane active");
    end
  end

  function automatic void x_error(string text);
    imb_bench_pkg::bound_errors++;
    $error("%s", text);
  endfunction

endmodule
