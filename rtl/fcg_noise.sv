// Noise source: xorshift32 and the scaled sum of four signed 16-bit halves
module fcg_noise (
    input  logic        clk,
    input  logic        seed_load,
    input  logic [1:0]  inst_id,
    input  logic        take,
    output logic [15:0] sample
);

    logic [31:0]        state;
    logic [31:0]        seed;
    logic [31:0]        word1;
    logic [31:0]        word2;
    logic signed [17:0] sum;

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] mixed;
        mixed = value ^ (value << 13);
        mixed = mixed ^ (mixed >> 17);
        mixed = mixed ^ (mixed << 5);
        return mixed;
    endfunction

    always_comb begin
        case (inst_id)
            2'd0:    seed = 32'h6A09E667;
            2'd1:    seed = 32'hBB67AE85;
            2'd2:    seed = 32'h3C6EF372;
            default: seed = 32'hA54FF53A;
        endcase
    end

    // Two steps per sample
    assign word1 = xorshift(state);
    assign word2 = xorshift(word1);

    assign sum = 18'(signed'(word1[31:16])) + 18'(signed'(word1[15:0]))
               + 18'(signed'(word2[31:16])) + 18'(signed'(word2[15:0]));
    assign sample = 16'(sum >>> 3);

    // The seed is loaded during the RAM init that follows every reset, so the
    // strap is read through its boundary register.
    always_ff @(posedge clk) begin
        if (seed_load) begin
            state <= seed;
        end else if (take) begin
            state <= word2;
        end
    end

endmodule
