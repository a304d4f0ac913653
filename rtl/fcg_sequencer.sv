// Update sequencer. A rising edge of update_sync starts all four partitions
// together, but only while every partition is idle and every receive FIFO is
// empty. Otherwise the request is dropped for all four and counted as an
// overrun. Each partition's busy is seen four cycles late across the boundary
// registers, so we treat the partitions as busy for four cycles after a start.
module fcg_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        update_sync,
  input  logic        enable,
  input  logic [3:0]  fifo_holds_word,
  input  logic        overrun_clear,
  input  logic        count_clear,

  output logic        part_start,
  input  logic [3:0]  part_busy,
  input  logic [3:0]  part_overrun,

  output logic        busy,
  output logic        overrun,
  output logic [3:0]  part_overrun_seen,
  output logic [15:0] overrun_count
);

  logic       update_now;
  logic       update_before;
  logic       request;
  logic       start;
  logic       ignore;
  logic [3:0] busy_seen;
  logic [3:0] start_window;

  // Port and boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_now <= 1'b0;
      update_before <= 1'b0;
      busy_seen <= 4'd0;
      part_overrun_seen <= 4'd0;
    end else begin
      update_now <= update_sync;
      update_before <= update_now;
      busy_seen <= part_busy;
      part_overrun_seen <= part_overrun;
    end
  end

  // Request decision
  assign busy = |busy_seen | |start_window;
  assign request = enable & update_now & ~update_before;
  assign start = request & ~busy & ~|fifo_holds_word;
  assign ignore = request & ~start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_start <= 1'b0;
      start_window <= 4'd0;
    end else begin
      part_start <= start;
      start_window <= {start_window[2:0], start};
    end
  end

  // Overrun flag and count. An overrun in the same cycle as a clear wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (ignore) begin
      overrun <= 1'b1;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= 16'd0;
    end else if (count_clear) begin
      overrun_count <= {15'd0, ignore};
    end else if (ignore & overrun_count != 16'hFFFF) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

endmodule
