// SRAM macro stub for the proof

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // The stub stands for any deterministic macro: a digest of every access since power-up takes
  // the place of the contents, and a read returns a word of it. An edge with the selected port's
  // enable low changes nothing, as in the kit's behavioral model.
  logic [31:0] history = '0;
  logic [31:0] word = '0;
  logic        enable;
  logic        write;
  logic        read;
  logic [7:0]  address;
  logic [31:0] data;
  logic [31:0] mask;
  logic [31:0] access_word;

  // select the port
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign access_word = {history[30:0], history[31]} ^ {address, 22'd0, write, read}
                       ^ (write ? (data & mask) : 32'd0);

  // The wrapper drives both clock pins from one gated clock, so the stub takes A_CLK alone.
  always_comb begin
    one_clock: assert (A_BIST_CLK == A_CLK);
  end

  // take an access
  always_ff @(posedge A_CLK) begin
    if (enable && (write || read)) begin
      history <= access_word;
      if (read) begin
        word <= access_word;
      end
    end
  end

  assign A_DOUT = word;

endmodule
