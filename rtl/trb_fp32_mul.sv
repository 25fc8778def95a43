// FP32 multiplier, three pipeline stages, flush-to-zero and round to nearest even
module trb_fp32_mul (
  input  logic        clk,
  input  logic        scan_en,
  // load[0] takes the inputs into stage 1, load[1] stage 2, load[2] the product
  input  logic [2:0]  load,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // Unpack
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  logic [23:0] a_man;
  logic [23:0] b_man;

  assign a_man = {1'b1, a[22:0]};
  assign b_man = {1'b1, b[22:0]};

  // Two partial products of 24 x 12 bits
  logic [35:0] part_low;
  logic [35:0] part_high;

  assign part_low  = a_man * b_man[11:0];
  assign part_high = a_man * b_man[23:12];

  // Exponent of the product with the binary point after bit 46
  logic signed [9:0] exp_sum;

  assign exp_sum = $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;

  // Stage clock gates
  logic [2:0] stage_clk;

  for (genvar stage = 0; stage < 3; stage++) begin : gen_stage_gate
    trb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // Stage 1 registers
  logic [35:0]       s1_part_low;
  logic [35:0]       s1_part_high;
  logic signed [9:0] s1_exp;
  logic              s1_sign;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_zero;

  always_ff @(posedge stage_clk[0]) begin
    s1_part_low  <= part_low;
    s1_part_high <= part_high;
    s1_exp       <= exp_sum;
    s1_sign      <= a[31] ^ b[31];
    s1_nan       <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    s1_inf       <= a_inf || b_inf;
    s1_zero      <= a_zero || b_zero;
  end

  // Full product
  logic [47:0] full_product;

  assign full_product = {12'd0, s1_part_low} + {s1_part_high, 12'd0};

  // Stage 2 registers
  logic [47:0]       s2_product;
  logic signed [9:0] s2_exp;
  logic              s2_sign;
  logic              s2_nan;
  logic              s2_inf;
  logic              s2_zero;

  always_ff @(posedge stage_clk[1]) begin
    s2_product <= full_product;
    s2_exp     <= s1_exp;
    s2_sign    <= s1_sign;
    s2_nan     <= s1_nan;
    s2_inf     <= s1_inf;
    s2_zero    <= s1_zero;
  end

  // Normalise by one place at most
  logic [22:0] norm_frac;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded_frac;

  // The hidden bit is dropped, so a carry out of the fraction means 2.0
  assign norm_frac    = s2_product[47] ? s2_product[46:24] : s2_product[45:23];
  assign guard        = s2_product[47] ? s2_product[23] : s2_product[22];
  assign sticky       = (s2_product[21:0] != 22'd0) || (s2_product[47] && s2_product[22]);
  assign round_up     = guard && (sticky || norm_frac[0]);
  assign rounded_frac = {1'b0, norm_frac} + 24'(round_up);

  logic signed [9:0] result_exp;

  assign result_exp = s2_exp + $signed({9'd0, s2_product[47]}) + $signed({9'd0, rounded_frac[23]});

  // Pack
  logic [31:0] result;

  always_comb begin
    if (s2_nan) begin
      result = trb_pkg::FP32_QNAN;
    end else if (s2_inf) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero) begin
      result = {s2_sign, 31'd0};
    end else if (result_exp >= 10'sd255) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else if (result_exp <= 10'sd0) begin
      result = {s2_sign, 31'd0};
    end else begin
      result = {s2_sign, result_exp[7:0], rounded_frac[22:0]};
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    product <= result;
  end

endmodule
