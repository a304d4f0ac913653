// Scan shift of every chain of a stitched netlist, fcg_partition or fcg_top (with FCG_TOP defined)
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef FCG_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif
  // Longest chain that a phase can measure, set by the run script from the traced chains
  localparam int FLUSH = `FLUSH;
  localparam int CYCLES = 3 * FLUSH;
  localparam real PERIOD = 50.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode runs both clocks at 50 ns. Chains never cross a domain, so the two clocks share one waveform.
  always #(PERIOD / 2) clk = !clk;

`ifdef FCG_TOP
  fcg_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .update_sync    (1'b0),
    .coef_valid     (),
    .coef_i         (),
    .coef_q         (),
    .coef_index     (),
    .coef_ready     (1'b0),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  fcg_partition dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .inst_id     (2'd0),
    .cfg_valid   (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .cfg_done    (),
    .cfg_error   (),
    .cfg_rdata   (),
    .upd_start   (1'b0),
    .upd_busy    (),
    .upd_overrun (),
    .out_valid   (),
    .out_i       (),
    .out_q       (),
    .out_index   (),
    .out_credit  (1'b0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // One phase: FLUSH zeros, FLUSH bits of the pattern, FLUSH zeros. At each falling edge the output is
  // sampled and then the next bit is driven, so a chain of L flops returns bit k at sample k + L.
  // Chain c starts its pattern c cycles late, so that two crossed chains come out with the wrong length.
  task automatic shift(input logic [3:0] pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset = cycle - FLUSH - chain;
        sent[cycle][chain] = (offset >= 0 && offset < FLUSH) ? pattern[3 - offset % 4] : 1'b0;
      end
      scan_in = sent[cycle];
    end
  endtask

  // The flush ahead of the pattern leaves zeros wherever the first 1 has not arrived, so its first 1 fixes the length.
  task automatic judge(input logic [3:0] pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_in = -1;
      int first_out = -1;
      int length;
      int errors = 0;
      int first_error = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (first_in < 0 && sent[cycle][chain] === 1'b1) begin
          first_in = cycle;
        end
        if (first_out < 0 && cycle >= FLUSH && seen[cycle][chain] === 1'b1) begin
          first_out = cycle;
        end
      end
      if (first_out < 0) begin
        $display("chain %0d pattern %b length none broken: no 1 came out in %0d cycles", chain, pattern, CYCLES);
        continue;
      end
      length = first_out - first_in;
      if (length < 1 || length > FLUSH) begin
        $display("chain %0d pattern %b length none broken: the first 1 came out %0d cycles after it went in",
                 chain, pattern, length);
        continue;
      end
      for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - length][chain]) begin
          errors++;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end
      if (errors == 0) begin
        $display("chain %0d pattern %b length %0d intact", chain, pattern, length);
      end else begin
        $display("chain %0d pattern %b length %0d broken: %0d bits differ, first at cycle %0d",
                 chain, pattern, length, errors, first_error);
      end
    end
  endtask

  initial begin
    shift(4'b0011);
    judge(4'b0011);
    shift(4'b0101);
    judge(4'b0101);
    $display("scan shift done");
    $finish;
  end

endmodule
