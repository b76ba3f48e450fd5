// Lane multiplier

module imb_multiplier
  import imb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [31:0]           word,
  input  logic                  bypass,
  input  logic [GAIN_WIDTH-1:0] gain,
  output logic [31:0]           result
);

  localparam logic [GAIN_WIDTH-1:0] GAIN_UNITY = 16'h8000;
  localparam int DIGITS = GAIN_WIDTH / 2;
  localparam int TERMS = DIGITS + 1;
  localparam int ROWS = TERMS + 2 * (TERMS - 2);
  localparam int ROW_WIDTH = 18;
  localparam int PRODUCT_WIDTH = 32;
  localparam int ROUND_SHIFT = 15;
  localparam int KEPT_WIDTH = PRODUCT_WIDTH - ROUND_SHIFT;
  localparam int SPLIT = 23;

  typedef struct packed {
    logic negative;
    logic twice;
    logic once;
  } digit_t;

  logic [GAIN_WIDTH-1:0] factor;
  digit_t [DIGITS-1:0]   digits;

  // recode into radix-4 digits
  function automatic digit_t [DIGITS-1:0] recode(input logic [GAIN_WIDTH-1:0] value);
    logic [GAIN_WIDTH:0] padded;
    logic [2:0]          triplet;
    digit_t [DIGITS-1:0] coded;
    padded = {value, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      triplet = padded[2*j +: 3];
      coded[j].negative = triplet[2];
      coded[j].twice = (triplet == 3'b100) || (triplet == 3'b011);
      coded[j].once = triplet[1] ^ triplet[0];
    end
    return coded;
  endfunction

  // Form a row for each digit and a last row that adds the sample once more where the gain's top
  // bit is set, since the top digit takes that bit as a sign. A negative digit inverts its row and
  // adds 1 in the empty low bits of the next row. Constant bits replace the sign extension of each
  // row, and the last row also carries the rounding constant, so no column holds over nine bits.
  function automatic logic [TERMS-1:0][PRODUCT_WIDTH-1:0] form_rows(input logic [15:0]         sample,
                                                                    input digit_t [DIGITS-1:0] coded,
                                                                    input logic                top);
    logic [ROW_WIDTH-1:0]                single;
    logic [ROW_WIDTH-1:0]                multiple;
    logic [ROW_WIDTH-1:0]                row;
    logic                                sign;
    logic [TERMS-1:0][PRODUCT_WIDTH-1:0] placed;
    single = ROW_WIDTH'($signed(sample));
    for (int j = 0; j < DIGITS; j++) begin
      multiple = ({ROW_WIDTH{coded[j].once}} & single)
               | ({ROW_WIDTH{coded[j].twice}} & {single[ROW_WIDTH-2:0], 1'b0});
      row = multiple ^ {ROW_WIDTH{coded[j].negative}};
      sign = row[ROW_WIDTH-1];
      if (j == 0) begin
        placed[j] = PRODUCT_WIDTH'({!sign, sign, sign, row});
      end else begin
        placed[j] = PRODUCT_WIDTH'({1'b1, !sign, row}) << (2 * j);
        placed[j][2*j-2] = coded[j-1].negative;
      end
    end
    placed[DIGITS] = PRODUCT_WIDTH'({{16{top}} & sample, coded[DIGITS-1].negative,
                                     !coded[DIGITS-1].negative}) << (ROUND_SHIFT - 1);
    return placed;
  endfunction

  // Reduce the rows to a sum row and a carry row with carry-save adders, three rows in and two
  // out, taking from the front of the list and adding to its end.
  function automatic logic [1:0][PRODUCT_WIDTH-1:0] reduce(input logic [TERMS-1:0][PRODUCT_WIDTH-1:0] placed);
    logic [ROWS-1:0][PRODUCT_WIDTH-1:0] list;
    logic [PRODUCT_WIDTH-1:0]           a;
    logic [PRODUCT_WIDTH-1:0]           b;
    logic [PRODUCT_WIDTH-1:0]           c;
    list[TERMS-1:0] = placed;
    for (int k = 0; k < TERMS - 2; k++) begin
      a = list[3*k];
      b = list[3*k+1];
      c = list[3*k+2];
      list[TERMS+2*k] = a ^ b ^ c;
      list[TERMS+2*k+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    return {list[ROWS-1], list[ROWS-2]};
  endfunction

  // clamp to 16 bits
  function automatic logic [15:0] saturate(input logic [KEPT_WIDTH-1:0] kept);
    logic [15:0] limited;
    if (kept[KEPT_WIDTH-1] == kept[KEPT_WIDTH-2]) begin
      limited = kept[15:0];
    end else if (kept[KEPT_WIDTH-1]) begin
      limited = 16'h8000;
    end else begin
      limited = 16'h7fff;
    end
    return limited;
  endfunction

  // Responses take a gain of exactly 1.0, which returns every 16-bit value unchanged.
  assign factor = bypass ? GAIN_UNITY : gain;
  assign digits = recode(factor);

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [15:0]                        sample_q;
    digit_t [DIGITS-1:0]                digits_q;
    logic                               top_q;
    logic [1:0][PRODUCT_WIDTH-1:0]      rows;
    logic [ROUND_SHIFT:0]               low_total;
    logic [PRODUCT_WIDTH-1:ROUND_SHIFT] sum_q;
    logic [PRODUCT_WIDTH-1:ROUND_SHIFT] carry_q;
    logic                               low_carry_q;
    logic [SPLIT-ROUND_SHIFT:0]         lower;
    logic [PRODUCT_WIDTH-1:SPLIT]       upper_plain;
    logic [PRODUCT_WIDTH-1:SPLIT]       upper_carried;
    logic [15:0]                        result_plain;
    logic [15:0]                        result_carried;

    // Register the sample and the recoded gain for each half, so that each digit drives the rows
    // of one half only.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_q <= '0;
        digits_q <= '0;
        top_q <= 1'b0;
      end else begin
        sample_q <= word[16*half +: 16];
        digits_q <= digits;
        top_q <= factor[GAIN_WIDTH-1];
      end
    end

    // Form and reduce the rows. Below the rounding point only the carry out of the two rows is
    // kept, which the low columns give early, since they hold few bits.
    assign rows = reduce(form_rows(sample_q, digits_q, top_q));
    assign low_total = {1'b0, rows[0][ROUND_SHIFT-1:0]} + {1'b0, rows[1][ROUND_SHIFT-1:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q <= '0;
        carry_q <= '0;
        low_carry_q <= 1'b0;
      end else begin
        sum_q <= rows[0][PRODUCT_WIDTH-1:ROUND_SHIFT];
        carry_q <= rows[1][PRODUCT_WIDTH-1:ROUND_SHIFT];
        low_carry_q <= low_total[ROUND_SHIFT];
      end
    end

    // Sum and clamp the upper bits both without and with a carry from the lower bits, and let that
    // carry choose. The carried sum is written as the complement of the sum of complements, which
    // synthesis keeps apart from the plain sum instead of chaining the two.
    assign lower = {1'b0, sum_q[SPLIT-1:ROUND_SHIFT]} + {1'b0, carry_q[SPLIT-1:ROUND_SHIFT]}
                 + (SPLIT-ROUND_SHIFT+1)'(low_carry_q);
    assign upper_plain = sum_q[PRODUCT_WIDTH-1:SPLIT] + carry_q[PRODUCT_WIDTH-1:SPLIT];
    assign upper_carried = ~(~sum_q[PRODUCT_WIDTH-1:SPLIT] + ~carry_q[PRODUCT_WIDTH-1:SPLIT]);
    assign result_plain = saturate({upper_plain, lower[SPLIT-ROUND_SHIFT-1:0]});
    assign result_carried = saturate({upper_carried, lower[SPLIT-ROUND_SHIFT-1:0]});
    assign result[16*half +: 16] = lower[SPLIT-ROUND_SHIFT] ? result_carried : result_plain;
  end

endmodule
