// Four-state reset check of fcg_top
`timescale 1ns / 1ps

module fcg_top_reset_tb;

  localparam real PERIOD = 7.14;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_NS = 200.0;
  localparam int CYCLES = 1000;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        update_sync = 1'b0;
  logic        coef_ready = 1'b1;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = 10'd0;

  logic        coef_valid;
  logic [15:0] coef_i;
  logic [15:0] coef_q;
  logic [8:0]  coef_index;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [9:0]  scan_out;

  fcg_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .update_sync    (update_sync),
    .coef_valid     (coef_valid),
    .coef_i         (coef_i),
    .coef_q         (coef_q),
    .coef_index     (coef_index),
    .coef_ready     (coef_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  // The ring clock starts a quarter period late so that its edges never meet the core's.
  initial begin
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Sampling
  int  core_samples = 0;
  int  ring_samples = 0;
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
        $display("FAIL %s is X or Z at %0.2f ns (rst_n %b, ring_rst_n %b)", name, $realtime, rst_n, ring_rst_n);
      end
      unknown_counts[found]++;
    end
  endtask

  // Core side, with the control signals at each partition's boundary
  task automatic sample_core();
    core_samples++;
    expect_known("coef_valid", coef_valid);
    for (int part = 0; part < 4; part++) begin
      expect_known($sformatf("u_part%0d cfg_valid", part), dut.part_cfg_valid[part]);
      expect_known($sformatf("u_part%0d upd_start", part), dut.part_start);
      expect_known($sformatf("u_part%0d out_credit", part), dut.part_credit[part]);
      expect_known($sformatf("u_part%0d cfg_done", part), dut.part_cfg_done[part]);
      expect_known($sformatf("u_part%0d cfg_error", part), dut.part_cfg_error[part]);
      expect_known($sformatf("u_part%0d upd_busy", part), dut.part_busy[part]);
      expect_known($sformatf("u_part%0d upd_overrun", part), dut.part_overrun[part]);
      expect_known($sformatf("u_part%0d out_valid", part), dut.part_valid[part]);
    end
  endtask

  // Ring side. ring_out_data is 0 between frames, so it is held like the frame marker.
  task automatic sample_ring();
    ring_samples++;
    expect_known("ring_out_frame", ring_out_frame);
    expect_known("ring_out_data", ring_out_data);
  endtask

  always @(negedge clk) begin
    if (armed) begin
      sample_core();
    end
  end

  always @(negedge ring_clk) begin
    if (armed) begin
      sample_ring();
    end
  end

  // Reset sequence
  // Both resets are asserted together, away from either clock's edges, after a few cycles with unknown state.
  initial begin
    repeat (3) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Both resets are asynchronous, so every control signal must be known before the next clock edge.
    #0.1;
    sample_core();
    sample_ring();
    armed = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (CYCLES) @(posedge clk);
    @(negedge clk);

    // Every partition's RAM init must be over, or the window did not cover the first cycles of operation.
    if (dut.busy !== 1'b0) begin
      $display("FAIL STATUS.busy is %b after %0d cycles, so the RAM init has not finished", dut.busy, CYCLES);
      unknowns++;
    end

    foreach (unknown_names[index]) begin
      $display("FAIL %s unknown in %0d samples", unknown_names[index], unknown_counts[index]);
    end
    $display("fcg_top: %0d core and %0d ring samples, %0d unknown values", core_samples, ring_samples, unknowns);
    if (unknowns == 0 && core_samples > CYCLES && ring_samples > CYCLES * PERIOD / RING_PERIOD) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
