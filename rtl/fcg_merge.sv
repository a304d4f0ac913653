// Round-robin merge of the four receive FIFOs, one word per cycle
module fcg_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            advance,

  input  logic [3:0]       word_valid,
  input  logic [3:0][15:0] word_i,
  input  logic [3:0][15:0] word_q,
  input  logic [3:0][8:0]  word_index,
  output logic [3:0]       pop,

  output logic            out_valid,
  output logic [15:0]     out_i,
  output logic [15:0]     out_q,
  output logic [8:0]      out_index
);

  logic [1:0] last;
  logic [1:0] grant;
  logic [1:0] candidate;
  logic       grant_valid;
  logic       take;
  logic       load_clk;

  // Round-robin grant. The loop runs backwards so that the FIFO nearest after
  // the last one served wins.
  always_comb begin
    grant = last;
    grant_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (word_valid[candidate]) begin
        grant = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  assign take = advance & grant_valid;

  for (genvar part = 0; part < 4; part++) begin : g_pop
    assign pop[part] = take & grant == 2'(part);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd3;
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= grant_valid;
      if (grant_valid) begin
        last <= grant;
      end
    end
  end

  // Output word
  fcg_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    out_i <= word_i[grant];
    out_q <= word_q[grant];
    out_index <= word_index[grant];
  end

endmodule
