// Path gain. Each coefficient is multiplied by the gain of its tap
// (index / 16), rounded half to even and saturated to 16 bits. Four stages:
// gain lookup, partial products on the two gain bytes, their sum, rounding.
// All stages hold while advance is low.
module fcg_gain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              advance,
  input  logic [23:0][15:0] gain,

  input  logic              in_valid,
  input  logic [15:0]       in_i,
  input  logic [15:0]       in_q,
  input  logic [8:0]        in_index,

  output logic              out_valid,
  output logic [15:0]       out_i,
  output logic [15:0]       out_q,
  output logic [8:0]        out_index
);

  logic               lookup_valid;
  logic               lookup_clk;
  logic signed [15:0] lookup_i;
  logic signed [15:0] lookup_q;
  logic [15:0]        lookup_gain;
  logic [8:0]         lookup_index;
  logic signed [7:0]  gain_high;
  logic signed [8:0]  gain_low;

  logic               partial_valid;
  logic               partial_clk;
  logic signed [23:0] i_high;
  logic signed [23:0] i_low;
  logic signed [23:0] q_high;
  logic signed [23:0] q_low;
  logic [8:0]         partial_index;

  logic               product_valid;
  logic               product_clk;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic [8:0]         product_index;

  logic               round_clk;

  // Rounds product / 2^15 half to even and clamps to [-32768, 32767]
  function automatic logic [15:0] scale(input logic signed [31:0] product);
    logic signed [16:0] truncated;
    logic               round_up;
    logic signed [16:0] rounded;
    truncated = product[31:15];
    round_up = product[14] & (product[15] | (|product[13:0]));
    rounded = truncated + 17'(round_up);
    if (rounded > 17'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= in_valid;
      partial_valid <= lookup_valid;
      product_valid <= partial_valid;
      out_valid <= product_valid;
    end
  end

  // Gain lookup
  fcg_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (advance & in_valid),
    .test_mode (test_mode),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_i <= in_i;
    lookup_q <= in_q;
    lookup_gain <= gain[in_index[8:4]];
    lookup_index <= in_index;
  end

  // Partial products, split on the gain so that no stage holds a whole 16x16 multiply
  assign gain_high = lookup_gain[15:8];
  assign gain_low = {1'b0, lookup_gain[7:0]};

  fcg_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (advance & lookup_valid),
    .test_mode (test_mode),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    i_high <= lookup_i * gain_high;
    i_low <= 24'(lookup_i * gain_low);
    q_high <= lookup_q * gain_high;
    q_low <= 24'(lookup_q * gain_low);
    partial_index <= lookup_index;
  end

  // Products
  fcg_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (advance & partial_valid),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= (32'(i_high) <<< 8) + 32'(i_low);
    product_q <= (32'(q_high) <<< 8) + 32'(q_low);
    product_index <= partial_index;
  end

  // Rounding and saturation
  fcg_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (advance & product_valid),
    .test_mode (test_mode),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    out_i <= scale(product_i);
    out_q <= scale(product_q);
    out_index <= product_index;
  end

endmodule
