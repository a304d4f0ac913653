// Receive FIFO beside one partition. Every word that arrives is written. The
// partition sends only against credits, so the FIFO is never full when a word
// comes, and each word read returns one credit as an out_credit pulse.
module fcg_rx_fifo #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        part_valid,
  input  logic [15:0] part_i,
  input  logic [15:0] part_q,
  input  logic [8:0]  part_index,
  output logic        part_credit,

  output logic        word_valid,
  output logic [15:0] word_i,
  output logic [15:0] word_q,
  output logic [8:0]  word_index,
  input  logic        pop,
  output logic        holds_word
);

  localparam int DEPTH = 8 * LANES;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    arrived_valid;
  logic [40:0]             arrived_word;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [40:0]             entries [DEPTH];

  // Boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
      part_credit <= 1'b0;
    end else begin
      arrived_valid <= part_valid;
      part_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    arrived_word <= {part_index, part_i, part_q};
  end

  // Storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [40:0] stored;

    fcg_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (arrived_valid & write_pointer == POINTER_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arrived_word;
    end

    assign entries[entry] = stored;
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (arrived_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(arrived_valid) - (POINTER_BITS+1)'(pop);
    end
  end

  assign word_valid = count != '0;
  assign {word_index, word_i, word_q} = entries[read_pointer];
  assign holds_word = word_valid | arrived_valid;

endmodule
