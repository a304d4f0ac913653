// Register ring node. A frame whose first byte is not our address is passed
// to ring_out one cycle later. Bytes 1 to 7 of our own frame are shifted into
// the bridge's request register, and once the bridge has an answer we send the
// 8-byte response. From the first byte of our frame until the last response
// byte has left, ring_in is ignored.
module fcg_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        request_shift,
  output logic        request_done,
  input  logic        answer_valid,
  input  logic [1:0]  answer_status,
  input  logic [15:0] answer_addr,
  input  logic [31:0] answer_data
);

  localparam logic [7:0] NODE_ADDRESS = 8'h21;
  localparam logic [7:0] ANSWER_HEADER = 8'hA1;

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    RECEIVE,
    WAIT,
    ANSWER
  } state_t;

  state_t     state;
  logic [2:0] byte_count;
  logic       frame_before;
  logic       frame_start;
  logic       forward;
  logic [7:0] answer_byte;

  // This flop has no reset and keeps sampling during reset, so that a frame
  // already running when the node leaves reset is not mistaken for a new one.
  always_ff @(posedge ring_clk) begin
    frame_before <= ring_in_frame;
  end

  assign frame_start = ring_in_frame & ~frame_before;

  assign forward = ring_in_frame & ((state == FORWARD) | (state == IDLE & frame_start & ring_in_data != NODE_ADDRESS));

  assign request_shift = (state == RECEIVE) & ring_in_frame;

  // Response bytes
  always_comb begin
    case (byte_count)
      3'd0: answer_byte = ANSWER_HEADER;
      3'd1: answer_byte = {6'd0, answer_status};
      3'd2: answer_byte = answer_addr[15:8];
      3'd3: answer_byte = answer_addr[7:0];
      3'd4: answer_byte = answer_data[31:24];
      3'd5: answer_byte = answer_data[23:16];
      3'd6: answer_byte = answer_data[15:8];
      default: answer_byte = answer_data[7:0];
    endcase
  end

  // Frame state
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      byte_count <= 3'd1;
      request_done <= 1'b0;
    end else begin
      request_done <= 1'b0;
      case (state)
        IDLE: begin
          byte_count <= 3'd1;
          if (frame_start & ring_in_data == NODE_ADDRESS) begin
            state <= RECEIVE;
          end else if (forward) begin
            state <= FORWARD;
          end
        end
        FORWARD: begin
          if (!ring_in_frame) begin
            state <= IDLE;
          end
        end
        RECEIVE: begin
          byte_count <= byte_count + 3'd1;
          if (!ring_in_frame) begin
            state <= IDLE;
          end else if (byte_count == 3'd7) begin
            state <= WAIT;
            request_done <= 1'b1;
          end
        end
        WAIT: begin
          if (answer_valid) begin
            state <= ANSWER;
          end
        end
        default: begin
          byte_count <= byte_count + 3'd1;
          if (byte_count == 3'd7) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Output byte
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= forward | (state == ANSWER);
      if (forward) begin
        ring_out_data <= ring_in_data;
      end else if (state == ANSWER) begin
        ring_out_data <= answer_byte;
      end else begin
        ring_out_data <= 8'd0;
      end
    end
  end

endmodule
