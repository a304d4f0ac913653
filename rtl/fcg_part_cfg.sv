// Configuration slave. A request is held until its answer; register accesses
// answer at once, factor and coefficient accesses wait for the end of the RAM
// init and then for the first cycle in which no other unit uses the RAM.
module fcg_part_cfg #(
    parameter int LANES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [1:0]  inst_id,

    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_done,
    output logic        cfg_error,
    output logic [31:0] cfg_rdata,

    input  logic        busy,
    input  logic        init_active,
    input  logic        overrun,
    output logic        overrun_clear,
    input  logic [1:0]  lane_overflow,
    output logic [5:0]  hold,

    output logic        factor_request,
    output logic        factor_ram,
    output logic [7:0]  factor_address,
    output logic [63:0] factor_mask,
    input  logic        factor_grant,
    input  logic [63:0] factor0_word,
    input  logic [63:0] factor1_word,

    output logic        coef_request,
    output logic [7:0]  coef_address,
    input  logic        coef_grant,
    input  logic [23:0] coef_word,

    output logic        ram_write,
    output logic [31:0] ram_data
);

    // Boundary registers
    logic        request_valid;
    logic        request_write;
    logic [11:0] request_address;
    logic [31:0] request_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_write <= cfg_write;
        request_address <= cfg_addr;
        request_data <= cfg_wdata;
    end

    // Held request
    logic        held_clk;
    logic        held_write;
    logic [11:0] held_address;
    logic [31:0] held_data;

    fcg_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (request_valid),
        .test_mode (test_mode),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_write <= request_write;
        held_address <= request_address;
        held_data <= request_data;
    end

    // Decode
    logic [2:0] tap;
    logic       is_factor;
    logic       is_coef;
    logic       is_id;
    logic       is_status;
    logic       is_hold;
    logic       is_ram;
    logic       refused;
    logic [7:0] factor_base;

    assign tap = held_address[10:8];
    assign is_factor = !held_address[11] && (tap <= 3'd5) && (held_address[7:0] <= 8'd135);
    assign is_coef = (held_address[11:8] == 4'h6) && (held_address[7:4] <= 4'd5) && (held_address[3:0] <= 4'd9);
    assign is_id = (held_address == 12'h700);
    assign is_status = (held_address == 12'h701);
    assign is_hold = (held_address == 12'h702);
    assign is_ram = is_factor || is_coef;
    assign refused = !(is_ram || is_id || is_status || is_hold) || (is_id && held_write);

    // Factor word 68 * (t mod 3) + e / 2, coefficient word 192 + 10 t + c
    always_comb begin
        case (tap)
            3'd1, 3'd4: factor_base = 8'd68;
            3'd2, 3'd5: factor_base = 8'd136;
            default:    factor_base = 8'd0;
        endcase
    end

    assign factor_ram = (tap >= 3'd3);
    assign factor_address = factor_base + {1'b0, held_address[7:1]};
    assign factor_mask = held_address[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    assign coef_address = 8'd192 + {1'b0, held_address[6:4], 3'b000} + {3'b000, held_address[6:4], 1'b0}
                        + {4'b0000, held_address[3:0]};
    assign ram_write = held_write;
    assign ram_data = is_coef ? {8'd0, held_data[23:0]} : held_data;

    // Access state
    logic pending;
    logic ram_issued;
    logic read_wait [2];
    logic granted;
    logic register_answer;
    logic ram_answer;
    logic answer;

    assign factor_request = pending && is_factor && !ram_issued && !init_active;
    assign coef_request = pending && is_coef && !ram_issued && !init_active;
    assign granted = (factor_request && factor_grant) || (coef_request && coef_grant);
    assign register_answer = pending && !is_ram;
    assign ram_answer = (granted && held_write) || read_wait[1];
    assign answer = register_answer || ram_answer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            ram_issued <= 1'b0;
            read_wait[0] <= 1'b0;
            read_wait[1] <= 1'b0;
        end else begin
            read_wait[0] <= granted && !held_write;
            read_wait[1] <= read_wait[0];
            if (granted) begin
                ram_issued <= 1'b1;
            end
            if (answer) begin
                pending <= 1'b0;
                ram_issued <= 1'b0;
            end
            if (request_valid) begin
                pending <= 1'b1;
            end
        end
    end

    // Registers
    logic [1:0] overflow;

    assign overrun_clear = register_answer && is_status && held_write && held_data[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 6'd0;
            overflow <= 2'b00;
        end else begin
            if (register_answer && is_hold && held_write) begin
                hold <= held_data[5:0];
            end
            for (int lane = 0; lane < 2; lane++) begin
                if (lane_overflow[lane]) begin
                    overflow[lane] <= 1'b1;
                end else if (register_answer && is_status && held_write && held_data[8 + lane]) begin
                    overflow[lane] <= 1'b0;
                end
            end
        end
    end

    // Answer
    logic [31:0] read_data;
    logic [31:0] factor_word;
    logic [31:0] factor_entry;
    logic        answer_clk;

    assign factor_word = factor_ram ? factor1_word[63:32] : factor0_word[63:32];
    assign factor_entry = held_address[0] ? factor_word
                        : (factor_ram ? factor1_word[31:0] : factor0_word[31:0]);

    always_comb begin
        read_data = 32'd0;
        if (is_factor) begin
            read_data = factor_entry;
        end else if (is_coef) begin
            read_data = {{8{coef_word[23]}}, coef_word};
        end else if (is_id) begin
            read_data[1:0] = inst_id;
            read_data[5:4] = 2'(LANES);
        end else if (is_status) begin
            read_data[0] = busy;
            read_data[1] = !init_active;
            read_data[2] = overrun;
            read_data[9:8] = overflow;
        end else if (is_hold) begin
            read_data[5:0] = hold;
        end
    end

    fcg_clock_gate u_answer_gate (
        .clk       (clk),
        .enable    (answer),
        .test_mode (test_mode),
        .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_error <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_error <= refused;
            cfg_rdata <= (refused || held_write) ? 32'd0 : read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_done <= 1'b0;
        end else begin
            cfg_done <= answer;
        end
    end

endmodule
