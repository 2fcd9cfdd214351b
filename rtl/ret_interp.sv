// Edge interpolator

module ret_interp #(
  parameter int REACH = 32,
  localparam int RUN_BITS = $clog2(REACH + 1),
  localparam int LENGTH_BITS = RUN_BITS + 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                select_valid,
  input  logic                select_pixel,
  input  logic                select_plain,
  input  logic [1:0]          select_phase,
  input  logic [RUN_BITS-1:0] select_before,
  input  logic [RUN_BITS-1:0] select_after,
  input  logic [1:0]          select_end_before,
  input  logic [1:0]          select_end_after,
  input  logic                cfg_enable,
  input  logic [63:0]         cfg_table,
  output logic [5:0]          out_code,
  output logic                out_valid
);

  localparam logic [1:0] END_OPEN = 2'b00;
  localparam logic [1:0] END_INTO_P = 2'b01;
  localparam logic [1:0] END_INTO_Q = 2'b10;

  // Step length and the near halves of both ends
  logic [LENGTH_BITS-1:0] step_length;
  logic [LENGTH_BITS-1:0] near_before;
  logic [LENGTH_BITS-1:0] near_after;
  logic before_not_longer;
  logic after_not_longer;

  assign step_length = LENGTH_BITS'(select_before) + LENGTH_BITS'(select_after) + 1'b1;
  assign near_before = {select_before, 1'b1};
  assign near_after = {select_after, 1'b1};
  assign before_not_longer = select_before <= select_after;
  assign after_not_longer = select_after <= select_before;

  // Choose the coverage fraction by the end types
  // A plain pixel and every other pair of ends use 8 * L / L, so that the quotient is 8.
  logic [LENGTH_BITS-1:0] numerator;
  logic quarter;

  always_comb begin
    case ({select_plain, select_end_before, select_end_after})
      {1'b0, END_INTO_P, END_INTO_Q}: begin
        numerator = before_not_longer ? near_before : step_length;
        quarter = 1'b0;
      end
      {1'b0, END_INTO_Q, END_INTO_P}: begin
        numerator = after_not_longer ? near_after : step_length;
        quarter = 1'b0;
      end
      {1'b0, END_INTO_P, END_OPEN}: begin
        numerator = near_before;
        quarter = 1'b1;
      end
      {1'b0, END_OPEN, END_INTO_P}: begin
        numerator = near_after;
        quarter = 1'b1;
      end
      {1'b0, END_INTO_P, END_INTO_P}: begin
        numerator = before_not_longer ? near_before : near_after;
        quarter = 1'b0;
      end
      default: begin
        numerator = step_length;
        quarter = 1'b0;
      end
    endcase
  end

  // Register the fraction as dividend and divisor
  localparam int DIVIDEND_BITS = LENGTH_BITS + 3;

  logic                     fraction_valid;
  logic                     fraction_pixel;
  logic                     fraction_blank;
  logic [1:0]               fraction_phase;
  logic [DIVIDEND_BITS-1:0] fraction_dividend;
  logic [LENGTH_BITS-1:0]   fraction_divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_valid <= 1'b0;
      fraction_pixel <= 1'b0;
      fraction_blank <= 1'b0;
      fraction_phase <= '0;
      fraction_dividend <= '0;
      fraction_divisor <= '0;
    end else begin
      fraction_valid <= select_valid;
      fraction_pixel <= select_pixel;
      fraction_blank <= select_plain & ~select_pixel;
      fraction_phase <= select_phase;
      fraction_dividend <= quarter ? {1'b0, numerator, 2'b00} : {numerator, 3'b000};
      fraction_divisor <= step_length;
    end
  end

  // Divide for quotient bits 3 and 2
  logic [DIVIDEND_BITS:0] trial_eight;
  logic [DIVIDEND_BITS-1:0] remainder_eight;
  logic [DIVIDEND_BITS:0] trial_four;
  logic quotient_eight;
  logic quotient_four;

  assign trial_eight = {1'b0, fraction_dividend} - {1'b0, fraction_divisor, 3'b000};
  assign quotient_eight = ~trial_eight[DIVIDEND_BITS];
  assign remainder_eight = quotient_eight ? trial_eight[DIVIDEND_BITS-1:0] : fraction_dividend;
  assign trial_four = {1'b0, remainder_eight} - {2'b00, fraction_divisor, 2'b00};
  assign quotient_four = ~trial_four[DIVIDEND_BITS];

  logic                     divide_valid;
  logic                     divide_pixel;
  logic                     divide_blank;
  logic [1:0]               divide_phase;
  logic [1:0]               divide_quotient;
  logic [LENGTH_BITS+1:0]   divide_remainder;
  logic [LENGTH_BITS-1:0]   divide_divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid <= 1'b0;
      divide_pixel <= 1'b0;
      divide_blank <= 1'b0;
      divide_phase <= '0;
      divide_quotient <= '0;
      divide_remainder <= '0;
      divide_divisor <= '0;
    end else begin
      divide_valid <= fraction_valid;
      divide_pixel <= fraction_pixel;
      divide_blank <= fraction_blank;
      divide_phase <= fraction_phase;
      divide_quotient <= {quotient_eight, quotient_four};
      divide_remainder <= quotient_four ? trial_four[LENGTH_BITS+1:0] : remainder_eight[LENGTH_BITS+1:0];
      divide_divisor <= fraction_divisor;
    end
  end

  // Divide for quotient bits 1 and 0
  logic [LENGTH_BITS+2:0] trial_two;
  logic [LENGTH_BITS+1:0] remainder_two;
  logic [LENGTH_BITS+2:0] trial_one;
  logic quotient_two;
  logic quotient_one;
  logic [3:0] quotient;

  assign trial_two = {1'b0, divide_remainder} - {1'b0, divide_divisor, 1'b0};
  assign quotient_two = ~trial_two[LENGTH_BITS+2];
  assign remainder_two = quotient_two ? trial_two[LENGTH_BITS+1:0] : divide_remainder;
  assign trial_one = {1'b0, remainder_two} - {3'b000, divide_divisor};
  assign quotient_one = ~trial_one[LENGTH_BITS+2];
  assign quotient = {divide_quotient, quotient_two, quotient_one};

  // Map the quotient to the ink coverage index
  logic [3:0] coverage;
  logic [3:0] width;

  assign coverage = !divide_pixel ? 4'd8 - quotient : quotient[3] ? 4'd15 : {1'b1, quotient[2:0]};

  assign width = cfg_table[4*coverage +: 4];

  // Register the code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_code <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= divide_valid;
      if (cfg_enable && !divide_blank && width != 4'd0) begin
        out_code <= {divide_phase, width};
      end else begin
        out_code <= '0;
      end
    end
  end

endmodule
