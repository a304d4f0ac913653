// Configuration master. It decodes each access from the bridge, serves the
// top registers in the same cycle and passes partition addresses to one of
// the four partition buses. A partition access is a one-cycle cfg_valid, and
// the next access waits for its cfg_done. Every configuration port of the
// partitions is registered here with no logic between the flop and the pin.
module fcg_cfg_master #(
  parameter int LANES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             access_valid,
  input  logic             access_write,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic             access_error,
  output logic [31:0]      access_rdata,

  output logic [3:0]       part_cfg_valid,
  output logic [3:0]       part_cfg_write,
  output logic [3:0][11:0] part_cfg_addr,
  output logic [3:0][31:0] part_cfg_wdata,
  input  logic [3:0]       part_cfg_done,
  input  logic [3:0]       part_cfg_error,
  input  logic [3:0][31:0] part_cfg_rdata,

  output logic [23:0][15:0] gain,
  output logic             enable,
  output logic             overrun_clear,
  output logic             count_clear,
  input  logic             overrun,
  input  logic             busy,
  input  logic [3:0]       part_overrun,
  input  logic [15:0]      overrun_count
);

  localparam logic [31:0] CAPABILITY = {8'd0, 8'd16, 8'd24, 4'd4, 4'(LANES)};

  logic [1:0]        part_select;
  logic              part_hit;
  logic              gain_hit;
  logic              register_hit;
  logic [4:0]        tap;
  logic [15:0]       gain_read;
  logic              top_error;
  logic [31:0]       top_rdata;
  logic              top_write;
  logic              waiting;
  logic              part_done;
  logic [3:0]        done_seen;
  logic [3:0]        error_seen;
  logic [3:0][31:0]  rdata_seen;

  // Address decode
  assign part_select = access_addr[13:12];
  assign part_hit = access_addr[15:14] == 2'b00;
  assign gain_hit = access_addr[15:5] == 11'h200 & access_addr[4:3] != 2'b11;
  assign register_hit = access_addr[15:2] == 14'h1040;
  assign tap = access_addr[4:0];
  assign top_error = ~gain_hit & ~register_hit | register_hit & access_addr[1:0] == 2'd3 & access_write;
  assign top_write = access_valid & ~part_hit & ~top_error & access_write;

  // Top register read
  assign gain_read = gain[tap];

  always_comb begin
    top_rdata = 32'd0;
    if (gain_hit) begin
      top_rdata = {{16{gain_read[15]}}, gain_read};
    end else if (register_hit) begin
      case (access_addr[1:0])
        2'd0: top_rdata = {31'd0, enable};
        2'd1: top_rdata = {24'd0, part_overrun, 2'd0, busy, overrun};
        2'd2: top_rdata = {16'd0, overrun_count};
        default: top_rdata = CAPABILITY;
      endcase
    end
  end

  // Gain registers. Their gates stay open during reset, because a simulated
  // reset that starts low has no edge and needs a clock to load 0x7FFF.
  for (genvar index = 0; index < 24; index++) begin : g_gain
    logic        gain_clk;
    logic [15:0] value;

    fcg_clock_gate u_gain_gate (
      .clk       (clk),
      .enable    (top_write & gain_hit & tap == 5'(index) | ~rst_n),
      .test_mode (test_mode),
      .gated_clk (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'h7FFF;
      end else begin
        value <= access_wdata[15:0];
      end
    end

    assign gain[index] = value;
  end

  // Control, status and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (top_write & register_hit & access_addr[1:0] == 2'd0) begin
      enable <= access_wdata[0];
    end
  end

  assign overrun_clear = top_write & register_hit & access_addr[1:0] == 2'd1 & access_wdata[0];
  assign count_clear = top_write & register_hit & access_addr[1:0] == 2'd2;

  // Partition buses
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic        issue;
    logic        issue_clk;
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;

    assign issue = access_valid & part_hit & part_select == 2'(part);

    fcg_clock_gate u_issue_gate (
      .clk       (clk),
      .enable    (issue),
      .test_mode (test_mode),
      .gated_clk (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      write <= access_write;
      addr <= access_addr[11:0];
      wdata <= access_wdata;
    end

    assign part_cfg_write[part] = write;
    assign part_cfg_addr[part] = addr;
    assign part_cfg_wdata[part] = wdata;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_cfg_valid[part] <= 1'b0;
        done_seen[part] <= 1'b0;
      end else begin
        part_cfg_valid[part] <= issue;
        done_seen[part] <= part_cfg_done[part];
      end
    end

    always_ff @(posedge clk) begin
      error_seen[part] <= part_cfg_error[part];
      rdata_seen[part] <= part_cfg_rdata[part];
    end
  end

  // One partition access outstanding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (access_valid & part_hit) begin
      waiting <= 1'b1;
    end else if (part_done) begin
      waiting <= 1'b0;
    end
  end

  assign part_done = waiting & done_seen[part_select];

  // Answer
  assign access_done = part_done | access_valid & ~part_hit;
  assign access_error = part_done ? error_seen[part_select] : top_error;
  assign access_rdata = part_done ? rdata_seen[part_select] : top_rdata;

endmodule
