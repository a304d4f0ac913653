// Output stage. Two pipeline stages run along the east channel to a skid
// buffer at the ports. The skid buffer's spare entry catches the word that is
// already on its way when the port stalls, so coef_ready only reaches the
// port flops and advance, the stall of everything upstream, is a flop output.
module fcg_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        advance,

  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [8:0]  in_index,

  output logic        coef_valid,
  output logic [15:0] coef_i,
  output logic [15:0] coef_q,
  output logic [8:0]  coef_index,
  input  logic        coef_ready
);

  logic        first_valid;
  logic        first_clk;
  logic [40:0] first_word;
  logic        second_valid;
  logic        second_clk;
  logic [40:0] second_word;
  logic        spare_valid;
  logic [40:0] spare_word;
  logic        accept;
  logic        port_free;

  assign advance = ~spare_valid;

  // Channel stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= in_valid;
      second_valid <= first_valid;
    end
  end

  fcg_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (advance & in_valid),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= {in_index, in_i, in_q};
  end

  fcg_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (advance & first_valid),
    .test_mode (test_mode),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_word <= first_word;
  end

  // Skid buffer
  assign accept = advance & second_valid;
  assign port_free = ~coef_valid | coef_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      spare_valid <= 1'b0;
      {coef_index, coef_i, coef_q} <= 41'd0;
    end else if (port_free) begin
      coef_valid <= spare_valid | accept;
      spare_valid <= 1'b0;
      if (spare_valid) begin
        {coef_index, coef_i, coef_q} <= spare_word;
      end else if (accept) begin
        {coef_index, coef_i, coef_q} <= second_word;
      end
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_free & accept) begin
      spare_word <= second_word;
    end
  end

endmodule
