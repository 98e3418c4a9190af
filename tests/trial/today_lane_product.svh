// ----------------------------------------------------------------------------
// today_lane_product.svh : release 1.3 lane product functions
// ----------------------------------------------------------------------------

// product_parts and product_sum of rtl/lane.sv at commit 69c1ffa (release
// 1.3), kept for the product trial. The file is included inside a module.

  function automatic logic [49:0] product_parts(input logic [31:0] a, input logic [17:0] b);
    logic signed [33:0] high;
    logic signed [34:0] low;
    high = signed'(a[31:16]) * signed'(b);
    low  = signed'({1'b0, a[15:0]}) * signed'(b);
    return {high[31:0], low[33:16]};
  endfunction

  function automatic logic [31:0] product_sum(input logic [49:0] parts);
    return parts[49:18] + {{14{parts[17]}}, parts[17:0]};
  endfunction
