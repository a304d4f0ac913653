// Four-state reset check of fcg_partition
`timescale 1ns / 1ps

module fcg_partition_reset_tb;

  localparam real PERIOD = 7.14;
  localparam real RESET_NS = 200.0;
  localparam int CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [1:0]  inst_id = 2'd2;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = 12'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        upd_start = 1'b0;
  logic        out_credit = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = 2'b00;

  logic        cfg_done;
  logic        cfg_error;
  logic [31:0] cfg_rdata;
  logic        upd_busy;
  logic        upd_overrun;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [8:0]  out_index;
  logic [1:0]  scan_out;

  fcg_partition dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .inst_id     (inst_id),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_error   (cfg_error),
    .cfg_rdata   (cfg_rdata),
    .upd_start   (upd_start),
    .upd_busy    (upd_busy),
    .upd_overrun (upd_overrun),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_index   (out_index),
    .out_credit  (out_credit),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  // Sampling
  int  samples = 0;
  int  unknowns = 0;
  bit  armed = 1'b0;

  // Each signal is reported at its first unknown sample and counted at every one.
  string unknown_names[$];
  int    unknown_counts[$];

  task automatic expect_known(string name, logic [31:0] value);
    int found = -1;
    if ($isunknown(value)) begin
      unknowns++;
      foreach (unknown_names[index]) begin
        if (unknown_names[index] == name) begin
          found = index;
        end
      end
      if (found < 0) begin
        found = unknown_names.size();
        unknown_names.push_back(name);
        unknown_counts.push_back(0);
        $display("FAIL %s is X or Z at %0.2f ns (rst_n %b)", name, $realtime, rst_n);
      end
      unknown_counts[found]++;
    end
  endtask

  // The partition documents no reset value for cfg_rdata or the out_* data, so only its control outputs are held.
  task automatic sample();
    samples++;
    expect_known("cfg_done", cfg_done);
    expect_known("cfg_error", cfg_error);
    expect_known("upd_busy", upd_busy);
    expect_known("upd_overrun", upd_overrun);
    expect_known("out_valid", out_valid);
  endtask

  always @(negedge clk) begin
    if (armed) begin
      sample();
    end
  end

  // Reset sequence
  // Reset is asserted away from a clock edge after a few cycles with unknown state, as at power-up.
  initial begin
    repeat (3) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b0;

    // The reset is asynchronous, so every control output must be known before the next clock edge.
    #0.1;
    sample();
    armed = 1'b1;
    #(RESET_NS) rst_n = 1'b1;
    repeat (CYCLES) @(posedge clk);
    @(negedge clk);

    // The RAM init must be over, or the window did not cover the first cycles of operation.
    if (upd_busy !== 1'b0) begin
      $display("FAIL upd_busy is %b after %0d cycles, so the RAM init has not finished", upd_busy, CYCLES);
      unknowns++;
    end

    foreach (unknown_names[index]) begin
      $display("FAIL %s unknown in %0d samples", unknown_names[index], unknown_counts[index]);
    end
    $display("fcg_partition: %0d samples, %0d unknown values", samples, unknowns);
    if (unknowns == 0 && samples > CYCLES) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
