// Fading-coefficient generator, four partitions around the spine logic
module fcg_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_sync,

  output logic        coef_valid,
  output logic [15:0] coef_i,
  output logic [15:0] coef_q,
  output logic [8:0]  coef_index,
  input  logic        coef_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]  scan_out
);

  // Must equal the LANES default of fcg_partition.
  localparam int LANES = 1;

  logic core_rst_n;
  logic ring_node_rst_n;
  logic ring_core_rst_n;

  logic        request_shift;
  logic        request_done;
  logic        answer_valid;
  logic [1:0]  answer_status;
  logic [15:0] answer_addr;
  logic [31:0] answer_data;

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  logic [23:0][15:0] gain;
  logic              enable;
  logic              overrun_clear;
  logic              count_clear;
  logic              busy;
  logic              overrun;
  logic [3:0]        part_overrun_seen;
  logic [15:0]       overrun_count;

  logic [3:0]        part_cfg_valid;
  logic [3:0]        part_cfg_write;
  logic [3:0][11:0]  part_cfg_addr;
  logic [3:0][31:0]  part_cfg_wdata;
  logic [3:0]        part_cfg_done;
  logic [3:0]        part_cfg_error;
  logic [3:0][31:0]  part_cfg_rdata;
  logic              part_start;
  logic [3:0]        part_busy;
  logic [3:0]        part_overrun;
  logic [3:0]        part_valid;
  logic [3:0][15:0]  part_i;
  logic [3:0][15:0]  part_q;
  logic [3:0][8:0]   part_index;
  logic [3:0]        part_credit;

  logic [3:0]        word_valid;
  logic [3:0][15:0]  word_i;
  logic [3:0][15:0]  word_q;
  logic [3:0][8:0]   word_index;
  logic [3:0]        pop;
  logic [3:0]        fifo_holds_word;

  logic              advance;
  logic              merged_valid;
  logic [15:0]       merged_i;
  logic [15:0]       merged_q;
  logic [8:0]        merged_index;
  logic              scaled_valid;
  logic [15:0]       scaled_i;
  logic [15:0]       scaled_q;
  logic [8:0]        scaled_index;

  // Resets
  fcg_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  fcg_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_node_rst_n)
  );

  fcg_reset_sync u_ring_core_reset (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_core_rst_n)
  );

  // Register ring
  fcg_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_node_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .request_shift  (request_shift),
    .request_done   (request_done),
    .answer_valid   (answer_valid),
    .answer_status  (answer_status),
    .answer_addr    (answer_addr),
    .answer_data    (answer_data)
  );

  fcg_cfg_bridge u_cfg_bridge (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_node_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .request_byte    (ring_in_data),
    .request_shift   (request_shift),
    .request_done    (request_done),
    .answer_valid    (answer_valid),
    .answer_status   (answer_status),
    .answer_addr     (answer_addr),
    .answer_data     (answer_data),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata)
  );

  fcg_cfg_master #(
    .LANES (LANES)
  ) u_cfg_master (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .part_cfg_valid (part_cfg_valid),
    .part_cfg_write (part_cfg_write),
    .part_cfg_addr  (part_cfg_addr),
    .part_cfg_wdata (part_cfg_wdata),
    .part_cfg_done  (part_cfg_done),
    .part_cfg_error (part_cfg_error),
    .part_cfg_rdata (part_cfg_rdata),
    .gain           (gain),
    .enable         (enable),
    .overrun_clear  (overrun_clear),
    .count_clear    (count_clear),
    .overrun        (overrun),
    .busy           (busy),
    .part_overrun   (part_overrun_seen),
    .overrun_count  (overrun_count)
  );

  // Update start
  fcg_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .update_sync       (update_sync),
    .enable            (enable),
    .fifo_holds_word   (fifo_holds_word),
    .overrun_clear     (overrun_clear),
    .count_clear       (count_clear),
    .part_start        (part_start),
    .part_busy         (part_busy),
    .part_overrun      (part_overrun),
    .busy              (busy),
    .overrun           (overrun),
    .part_overrun_seen (part_overrun_seen),
    .overrun_count     (overrun_count)
  );

  // Partitions
  fcg_partition u_part0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .inst_id     (2'd0),
    .cfg_valid   (part_cfg_valid[0]),
    .cfg_write   (part_cfg_write[0]),
    .cfg_addr    (part_cfg_addr[0]),
    .cfg_wdata   (part_cfg_wdata[0]),
    .cfg_done    (part_cfg_done[0]),
    .cfg_error   (part_cfg_error[0]),
    .cfg_rdata   (part_cfg_rdata[0]),
    .upd_start   (part_start),
    .upd_busy    (part_busy[0]),
    .upd_overrun (part_overrun[0]),
    .out_valid   (part_valid[0]),
    .out_i       (part_i[0]),
    .out_q       (part_q[0]),
    .out_index   (part_index[0]),
    .out_credit  (part_credit[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  fcg_partition u_part1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .inst_id     (2'd1),
    .cfg_valid   (part_cfg_valid[1]),
    .cfg_write   (part_cfg_write[1]),
    .cfg_addr    (part_cfg_addr[1]),
    .cfg_wdata   (part_cfg_wdata[1]),
    .cfg_done    (part_cfg_done[1]),
    .cfg_error   (part_cfg_error[1]),
    .cfg_rdata   (part_cfg_rdata[1]),
    .upd_start   (part_start),
    .upd_busy    (part_busy[1]),
    .upd_overrun (part_overrun[1]),
    .out_valid   (part_valid[1]),
    .out_i       (part_i[1]),
    .out_q       (part_q[1]),
    .out_index   (part_index[1]),
    .out_credit  (part_credit[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  fcg_partition u_part2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .inst_id     (2'd2),
    .cfg_valid   (part_cfg_valid[2]),
    .cfg_write   (part_cfg_write[2]),
    .cfg_addr    (part_cfg_addr[2]),
    .cfg_wdata   (part_cfg_wdata[2]),
    .cfg_done    (part_cfg_done[2]),
    .cfg_error   (part_cfg_error[2]),
    .cfg_rdata   (part_cfg_rdata[2]),
    .upd_start   (part_start),
    .upd_busy    (part_busy[2]),
    .upd_overrun (part_overrun[2]),
    .out_valid   (part_valid[2]),
    .out_i       (part_i[2]),
    .out_q       (part_q[2]),
    .out_index   (part_index[2]),
    .out_credit  (part_credit[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  fcg_partition u_part3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .inst_id     (2'd3),
    .cfg_valid   (part_cfg_valid[3]),
    .cfg_write   (part_cfg_write[3]),
    .cfg_addr    (part_cfg_addr[3]),
    .cfg_wdata   (part_cfg_wdata[3]),
    .cfg_done    (part_cfg_done[3]),
    .cfg_error   (part_cfg_error[3]),
    .cfg_rdata   (part_cfg_rdata[3]),
    .upd_start   (part_start),
    .upd_busy    (part_busy[3]),
    .upd_overrun (part_overrun[3]),
    .out_valid   (part_valid[3]),
    .out_i       (part_i[3]),
    .out_q       (part_q[3]),
    .out_index   (part_index[3]),
    .out_credit  (part_credit[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // The flow stitches the top's own chains 8 and 9.
  assign scan_out[9:8] = 2'b00;

  // Receive FIFOs
  for (genvar part = 0; part < 4; part++) begin : g_rx
    fcg_rx_fifo #(
      .LANES (LANES)
    ) u_rx_fifo (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode),
      .part_valid  (part_valid[part]),
      .part_i      (part_i[part]),
      .part_q      (part_q[part]),
      .part_index  (part_index[part]),
      .part_credit (part_credit[part]),
      .word_valid  (word_valid[part]),
      .word_i      (word_i[part]),
      .word_q      (word_q[part]),
      .word_index  (word_index[part]),
      .pop         (pop[part]),
      .holds_word  (fifo_holds_word[part])
    );
  end

  // Coefficient path
  fcg_merge u_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .advance    (advance),
    .word_valid (word_valid),
    .word_i     (word_i),
    .word_q     (word_q),
    .word_index (word_index),
    .pop        (pop),
    .out_valid  (merged_valid),
    .out_i      (merged_i),
    .out_q      (merged_q),
    .out_index  (merged_index)
  );

  fcg_gain u_gain (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .advance   (advance),
    .gain      (gain),
    .in_valid  (merged_valid),
    .in_i      (merged_i),
    .in_q      (merged_q),
    .in_index  (merged_index),
    .out_valid (scaled_valid),
    .out_i     (scaled_i),
    .out_q     (scaled_q),
    .out_index (scaled_index)
  );

  fcg_out u_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .advance    (advance),
    .in_valid   (scaled_valid),
    .in_i       (scaled_i),
    .in_q       (scaled_q),
    .in_index   (scaled_index),
    .coef_valid (coef_valid),
    .coef_i     (coef_i),
    .coef_q     (coef_q),
    .coef_index (coef_index),
    .coef_ready (coef_ready)
  );

endmodule
