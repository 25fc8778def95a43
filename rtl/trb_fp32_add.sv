// FP32 adder, two pipeline stages, flush-to-zero and round to nearest even
module trb_fp32_add (
  input  logic        clk,
  input  logic        scan_en,
  // load[0] takes the inputs into stage 1, load[1] takes the sum
  input  logic [1:0]  load,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Unpack
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_mag;
  logic [30:0] b_mag;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  // Subnormals read as zero
  assign a_mag = a_zero ? 31'd0 : a[30:0];
  assign b_mag = b_zero ? 31'd0 : b[30:0];

  // Larger magnitude first
  logic        swap;
  logic [7:0]  large_exp;
  logic        large_sign;

  assign swap       = (a_mag < b_mag);
  assign large_exp  = swap ? b[30:23] : a[30:23];
  assign large_sign = swap ? b[31] : a[31];

  // Both alignments are formed while the magnitudes are compared
  logic [23:0] a_man;
  logic [23:0] b_man;
  logic [7:0]  a_exp_diff;
  logic [7:0]  b_exp_diff;
  logic [4:0]  a_shift;
  logic [4:0]  b_shift;

  assign a_man      = {!a_zero, a_mag[22:0]};
  assign b_man      = {!b_zero, b_mag[22:0]};
  assign a_exp_diff = b[30:23] - a[30:23];
  assign b_exp_diff = a[30:23] - b[30:23];
  assign a_shift    = (a_exp_diff > 8'd31) ? 5'd31 : a_exp_diff[4:0];
  assign b_shift    = (b_exp_diff > 8'd31) ? 5'd31 : b_exp_diff[4:0];

  // Alignment with guard, round and sticky
  logic [55:0] a_wide;
  logic [55:0] b_wide;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;

  assign a_wide    = {a_man, 32'd0} >> a_shift;
  assign b_wide    = {b_man, 32'd0} >> b_shift;
  assign a_aligned = {a_wide[55:30], a_wide[29] | (a_wide[28:0] != 29'd0)};
  assign b_aligned = {b_wide[55:30], b_wide[29] | (b_wide[28:0] != 29'd0)};

  logic [26:0] large_man;
  logic [26:0] small_aligned;

  assign large_man     = swap ? {b_man, 3'd0} : {a_man, 3'd0};
  assign small_aligned = swap ? a_aligned : b_aligned;

  // Add or subtract magnitudes
  logic        eff_sub;
  logic [27:0] raw_sum;

  assign eff_sub = a[31] ^ b[31];
  assign raw_sum = {1'b0, large_man} + ({1'b0, small_aligned} ^ {28{eff_sub}}) + 28'(eff_sub);

  // Special results
  logic any_nan;
  logic any_inf;
  logic inf_sign;

  assign any_nan  = a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
  assign any_inf  = a_inf || b_inf;
  assign inf_sign = a_inf ? a[31] : b[31];

  // Stage clock gates
  logic [1:0] stage_clk;

  for (genvar stage = 0; stage < 2; stage++) begin : gen_stage_gate
    trb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // Stage 1 registers
  logic [27:0] s1_sum;
  logic [7:0]  s1_exp;
  logic        s1_sign;
  logic        s1_eff_sub;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge stage_clk[0]) begin
    s1_sum      <= raw_sum;
    s1_exp      <= large_exp;
    s1_sign     <= large_sign;
    s1_eff_sub  <= eff_sub;
    s1_nan      <= any_nan;
    s1_inf      <= any_inf;
    s1_inf_sign <= inf_sign;
  end

  // Leading zero count
  logic [4:0] lead_zeros;

  always_comb begin
    lead_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (s1_sum[i]) begin
        lead_zeros = 5'(27 - i);
      end
    end
  end

  // Normalise
  logic [26:0] norm_sum;
  logic [22:0] norm_frac;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded_frac;

  // The hidden bit is dropped, so a carry out of the fraction means 2.0
  assign norm_sum     = s1_sum[26:0] << lead_zeros;
  assign norm_frac    = norm_sum[26:4];
  assign guard        = norm_sum[3];
  assign sticky       = (norm_sum[2:0] != 3'd0);
  assign round_up     = guard && (sticky || norm_frac[0]);
  assign rounded_frac = {1'b0, norm_frac} + 24'(round_up);

  // Exponent, with the value of bit 27 one above the larger input's exponent
  logic signed [9:0] result_exp;

  assign result_exp = $signed({2'b00, s1_exp}) + 10'sd1 - $signed({5'd0, lead_zeros})
                    + $signed({9'd0, rounded_frac[23]});

  // Pack
  logic        sum_zero;
  logic [31:0] result;

  assign sum_zero = (s1_sum == 28'd0);

  always_comb begin
    if (s1_nan) begin
      result = trb_pkg::FP32_QNAN;
    end else if (s1_inf) begin
      result = {s1_inf_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {s1_sign && !s1_eff_sub, 31'd0};
    end else if (result_exp >= 10'sd255) begin
      result = {s1_sign, 8'hFF, 23'd0};
    end else if (result_exp <= 10'sd0) begin
      result = {s1_sign, 31'd0};
    end else begin
      result = {s1_sign, result_exp[7:0], rounded_frac[22:0]};
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    sum <= result;
  end

endmodule
