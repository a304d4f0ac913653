// Configuration bridge between ring_clk and clk, a four-phase handshake on
// req and ack with held words. The ring side holds the request and raises req,
// and the core side takes the words once it sees req, performs the access,
// holds the answer and raises ack. Only req and ack cross through
// synchronizers, and each side samples the other's words only when its
// synchronized handshake bit says they are stable. The holding registers have
// no reset, so that a reset of one domain cannot change a word in mid-sample.
module fcg_cfg_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [7:0]  request_byte,
  input  logic        request_shift,
  input  logic        request_done,
  output logic        answer_valid,
  output logic [1:0]  answer_status,
  output logic [15:0] answer_addr,
  output logic [31:0] answer_data,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;

  // Ring side
  logic        request_clk;
  logic [55:0] request_hold;
  logic        command_known;
  logic        command_write;
  logic        core_ready;
  logic        pending;
  logic        req;
  logic        ack_sync;
  logic        answer_take;
  logic        answer_clk;
  logic [31:0] answer_rdata;

  // Core side
  logic        req_sync;
  logic        busy;
  logic        ack;
  logic        dropped;
  logic        take;
  logic        discard;
  logic        take_clk;
  logic        response_load;
  logic        response_clk;
  logic        response_error;
  logic [31:0] response_rdata;

  // Request register, bytes 1 to 7 of the frame
  fcg_clock_gate u_request_gate (
    .clk       (ring_clk),
    .enable    (request_shift),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_hold <= {request_hold[47:0], request_byte};
  end

  assign command_known = request_hold[55:49] == 7'd0;
  assign command_write = request_hold[48];

  // The core reset view falls asynchronously. We sample it once more before
  // the handshake branches on it, so that those flops never disagree.
  always_ff @(posedge ring_clk) begin
    core_ready <= ring_core_rst_n;
  end

  fcg_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign answer_take = pending & core_ready & req & ack_sync;

  // Ring handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      req <= 1'b0;
      answer_valid <= 1'b0;
      answer_status <= STATUS_DONE;
    end else begin
      answer_valid <= 1'b0;
      if (request_done) begin
        if (!core_ready) begin
          answer_valid <= 1'b1;
          answer_status <= STATUS_RESET;
        end else if (!command_known) begin
          answer_valid <= 1'b1;
          answer_status <= STATUS_ERROR;
        end else begin
          pending <= 1'b1;
        end
      end else if (pending) begin
        if (!core_ready) begin
          pending <= 1'b0;
          req <= 1'b0;
          answer_valid <= 1'b1;
          answer_status <= STATUS_RESET;
        end else if (answer_take) begin
          pending <= 1'b0;
          req <= 1'b0;
          answer_valid <= 1'b1;
          answer_status <= response_error ? STATUS_ERROR : STATUS_DONE;
        end else if (!req & !ack_sync) begin
          req <= 1'b1;
        end
      end
    end
  end

  // Read data, taken when the synchronized ack says it is stable
  fcg_clock_gate u_answer_gate (
    .clk       (ring_clk),
    .enable    (answer_take),
    .test_mode (test_mode),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_rdata <= response_rdata;
  end

  assign answer_addr = request_hold[47:32];

  // A write echoes its data, and a read that failed returns zero.
  always_comb begin
    if (command_known & command_write) begin
      answer_data = request_hold[31:0];
    end else if (answer_status == STATUS_DONE) begin
      answer_data = answer_rdata;
    end else begin
      answer_data = 32'd0;
    end
  end

  // Core handshake
  fcg_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign take = req_sync & ~busy & ~ack;
  assign discard = dropped | ~req_sync;
  assign response_load = busy & access_done & ~discard;

  // When req falls during an access the ring side was reset. The access still
  // completes, but its answer is dropped and ack stays low, so that a later
  // request never picks up this answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack <= 1'b0;
      dropped <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
      if (take) begin
        busy <= 1'b1;
        dropped <= 1'b0;
      end else if (busy & access_done) begin
        busy <= 1'b0;
      end else if (busy & !req_sync) begin
        dropped <= 1'b1;
      end
      if (response_load) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Request words, taken when the synchronized req says they are stable
  fcg_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk) begin
    access_write <= command_write;
    access_addr <= request_hold[47:32];
    access_wdata <= request_hold[31:0];
  end

  // Answer
  fcg_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= access_error;
    response_rdata <= access_rdata;
  end

endmodule
