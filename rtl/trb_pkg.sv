// Shared constants and FP32 ordering helpers
package trb_pkg;

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

  // Key for the total order: negative values inverted, positive values with the top bit set
  function automatic logic [31:0] fp32_key(input logic [31:0] a);
    if (a[31]) begin
      return ~a;
    end
    return {1'b1, a[30:0]};
  endfunction

  function automatic logic fp32_less(input logic [31:0] a, input logic [31:0] b);
    return fp32_key(a) < fp32_key(b);
  endfunction

endpackage
