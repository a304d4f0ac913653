// Doppler filter. In update u it steps the 48 streams with s mod 4 = u mod 4,
// tap by tap, through one pipelined 24x24 multiplier (two with two lanes) with
// an adder behind each. Every step issues its nine products on a fixed slot
// schedule, and each product's sum goes to a holding register, to ya or to a
// new state. The next step's states and noise sample are fetched while the
// current one issues, so the steps of a tap follow each other without a gap.
module fcg_filter #(
    parameter int LANES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        start,
    input  logic [1:0]  update_number,
    input  logic [5:0]  hold,

    output logic        noise_take,
    input  logic [15:0] noise_sample,

    output logic        fs_request,
    output logic        fs_write,
    output logic [7:0]  fs_address,
    output logic [47:0] fs_write_data,
    input  logic [47:0] fs_word,

    output logic        ss_request,
    output logic        ss_write,
    output logic [7:0]  ss_address,
    output logic [63:0] ss_write_data,
    input  logic        ss_grant,
    input  logic [47:0] ss_word,

    output logic [1:0]  update,
    output logic [5:0]  reads,
    output logic [5:0]  writes,
    output logic        active
);

    // Slot schedule. The state registers are free for the next step from
    // FS_SLOT and SS_SLOT on, and the noise register from NOISE_SLOT on.
    localparam int PERIOD = (LANES == 1) ? 9 : 6;
    localparam int FS_SLOT = 1;
    localparam int SS_SLOT = (LANES == 1) ? 2 : 1;
    localparam int NOISE_SLOT = (LANES == 1) ? 6 : 1;
    localparam logic [5:0] STEPS = 6'd48;

    // Products of a step. The feedback coefficients are held negated, 25 bits
    // wide, so every sum is a plain addition:
    //   1 b0a*x     2 b1a*x     3 b2a*x     4 -a1b*yb   5 -a2b*yb
    //   6 -a1a*ya   7 -a2a*ya   8 b1b*ya    9 b2b*ya
    //   ya = 1 + s1a      s1a' = (2 + s2a) + 6    s2a' = 3 + 7
    //   s1b' = (4 + s2b) + 8                      s2b' = 5 + 9
    function automatic logic [3:0] coefficient_index(input logic [3:0] product);
        case (product)
            4'd1:    return 4'd0;
            4'd2:    return 4'd1;
            4'd3:    return 4'd2;
            4'd4:    return 4'd7;
            4'd5:    return 4'd8;
            4'd6:    return 4'd3;
            4'd7:    return 4'd4;
            4'd8:    return 4'd5;
            default: return 4'd6;
        endcase
    endfunction

    // Round and saturate a sum to a 24-bit state; the sums carry the rounding
    // constant 2^21 from their first term.
    function automatic logic [23:0] saturate(input logic [26:0] shifted);
        if ((&shifted[26:23]) || !(|shifted[26:23])) begin
            return shifted[23:0];
        end
        return shifted[26] ? 24'h800000 : 24'h7FFFFF;
    endfunction

    // Q1.15 output of a state
    function automatic logic [15:0] output_round(input logic [23:0] state);
        logic [16:0] rounded;
        rounded = 17'((25'(signed'(state)) + 25'sd128) >>> 8);
        return (rounded[16:15] == 2'b01) ? 16'h7FFF : rounded[15:0];
    endfunction

    // Step control
    logic [5:0] next_step;
    logic [2:0] step_tap;
    logic       step_parity;
    logic [5:0] fs_writes;
    logic       issuing;
    logic [3:0] slot;
    logic       remaining;
    logic       fs_requested;
    logic       fs_loaded;
    logic       ss_loaded;
    logic       noise_loaded;
    logic       coef_valid;
    logic       coef_loading;
    logic [2:0] coef_tap;
    logic [3:0] coef_count;
    logic       coef_match;
    logic       begin_step;
    logic       fs_ready;
    logic       fs_parity;
    logic [1:0] ss_ready;

    assign remaining = (next_step != STEPS);
    assign coef_match = coef_valid && (coef_tap == next_step[5:3]);
    assign active = (writes != STEPS) || (fs_writes != STEPS);

    // Fetch tags, two cycles from the read to R1
    logic       fs_tag_valid [2];
    logic       fs_tag_coef [2];
    logic [3:0] fs_tag_index [2];
    logic       ss_tag_valid [2];
    logic       fs_landing;
    logic       coef_landing;
    logic       ss_landing;

    assign fs_landing = fs_tag_valid[1] && !fs_tag_coef[1];
    assign coef_landing = fs_tag_valid[1] && fs_tag_coef[1];
    assign ss_landing = ss_tag_valid[1];

    // u_fs_ram: write-back first, then the state fetch, then coefficients
    logic       fs_fetch;
    logic       fs_coef;
    logic [7:0] coef_address;

    assign fs_fetch = !fs_ready && remaining && !fs_requested && (!issuing || slot >= 4'(FS_SLOT));
    assign fs_coef = !fs_ready && !fs_fetch && coef_loading && (coef_count != 4'd9);
    assign coef_address = 8'd192 + {2'b00, coef_tap, 3'b000} + {4'b0000, coef_tap, 1'b0} + {4'b0000, coef_count};
    assign fs_request = fs_ready || fs_fetch || fs_coef;
    assign fs_write = fs_ready;

    always_comb begin
        if (fs_ready) begin
            fs_address = {fs_writes, update};
        end else if (fs_fetch) begin
            fs_address = {next_step, update};
        end else begin
            fs_address = coef_address;
        end
    end

    // u_ss_ram: the state fetch first, then write-back
    logic ss_fetch;
    logic ss_writeback;

    assign ss_fetch = remaining && (reads == next_step) && (!issuing || slot >= 4'(SS_SLOT));
    assign ss_writeback = ss_ready[writes[0]];
    assign ss_request = ss_fetch || ss_writeback;
    assign ss_write = !ss_fetch;
    assign ss_address = ss_fetch ? {next_step, update} : {writes, update};

    // Noise sample for the next step
    assign noise_take = remaining && !noise_loaded && (!issuing || slot >= 4'(NOISE_SLOT));

    // Next step may issue once its operands are in, and while at most one
    // earlier step still waits for its u_ss_ram write-back.
    logic [6:0] write_room;

    assign write_room = 7'(writes) + 7'd1;
    assign begin_step = remaining && coef_match
                     && (fs_loaded || fs_landing) && (ss_loaded || ss_landing) && noise_loaded
                     && (write_room >= 7'(next_step))
                     && (!issuing || slot == 4'(PERIOD - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update <= 2'd3;
            next_step <= STEPS;
            step_tap <= 3'd0;
            step_parity <= 1'b0;
            reads <= STEPS;
            writes <= STEPS;
            fs_writes <= STEPS;
            issuing <= 1'b0;
            slot <= 4'd0;
            fs_requested <= 1'b0;
            fs_loaded <= 1'b0;
            ss_loaded <= 1'b0;
            noise_loaded <= 1'b0;
            coef_valid <= 1'b0;
            coef_loading <= 1'b0;
            coef_tap <= 3'd0;
            coef_count <= 4'd0;
        end else begin
            if (fs_ready) begin
                fs_writes <= fs_writes + 6'd1;
            end
            if (fs_fetch) begin
                fs_requested <= 1'b1;
            end
            if (fs_landing) begin
                fs_loaded <= 1'b1;
            end
            if (ss_request && ss_grant) begin
                if (ss_fetch) begin
                    reads <= reads + 6'd1;
                end else begin
                    writes <= writes + 6'd1;
                end
            end
            if (ss_landing) begin
                ss_loaded <= 1'b1;
            end
            if (noise_take) begin
                noise_loaded <= 1'b1;
            end

            // Coefficients of the next step's tap, loaded once no step issues
            if (!issuing && remaining && !coef_match && !coef_loading) begin
                coef_loading <= 1'b1;
                coef_valid <= 1'b0;
                coef_tap <= next_step[5:3];
                coef_count <= 4'd0;
            end
            if (fs_coef) begin
                coef_count <= coef_count + 4'd1;
            end
            if (coef_landing && fs_tag_index[1] == 4'd8) begin
                coef_loading <= 1'b0;
                coef_valid <= 1'b1;
            end

            if (begin_step) begin
                issuing <= 1'b1;
                slot <= 4'd0;
                step_tap <= next_step[5:3];
                step_parity <= next_step[0];
                next_step <= next_step + 6'd1;
                fs_requested <= 1'b0;
                fs_loaded <= 1'b0;
                ss_loaded <= 1'b0;
                noise_loaded <= 1'b0;
            end else if (issuing) begin
                slot <= slot + 4'd1;
                if (slot == 4'(PERIOD - 1)) begin
                    issuing <= 1'b0;
                end
            end

            if (start) begin
                update <= update_number;
                next_step <= 6'd0;
                reads <= 6'd0;
                writes <= 6'd0;
                fs_writes <= 6'd0;
                coef_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fs_tag_valid[0] <= 1'b0;
            fs_tag_valid[1] <= 1'b0;
            ss_tag_valid[0] <= 1'b0;
            ss_tag_valid[1] <= 1'b0;
        end else begin
            fs_tag_valid[0] <= fs_fetch || fs_coef;
            fs_tag_valid[1] <= fs_tag_valid[0];
            ss_tag_valid[0] <= ss_fetch && ss_grant;
            ss_tag_valid[1] <= ss_tag_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        fs_tag_coef[0] <= fs_coef;
        fs_tag_index[0] <= coef_count;
        fs_tag_coef[1] <= fs_tag_coef[0];
        fs_tag_index[1] <= fs_tag_index[0];
    end

    // Coefficient registers
    logic [24:0] coefficient [9];

    for (genvar index = 0; index < 9; index++) begin : g_coefficient
        logic coefficient_clk;

        fcg_clock_gate u_gate (
            .clk       (clk),
            .enable    (coef_landing && (fs_tag_index[1] == 4'(index))),
            .test_mode (test_mode),
            .gated_clk (coefficient_clk)
        );

        logic [24:0] value;

        always_ff @(posedge coefficient_clk) begin
            if (index == 3 || index == 4 || index == 7 || index == 8) begin
                value <= 25'd0 - 25'(signed'(fs_word[23:0]));
            end else begin
                value <= 25'(signed'(fs_word[23:0]));
            end
        end

        assign coefficient[index] = value;
    end

    // State registers of the next step
    logic        fs_state_clk;
    logic        ss_state_clk;
    logic [23:0] s1a;
    logic [23:0] s2a;
    logic [23:0] s1b;
    logic [23:0] s2b;
    logic [15:0] noise;

    fcg_clock_gate u_fs_state_gate (
        .clk       (clk),
        .enable    (fs_landing),
        .test_mode (test_mode),
        .gated_clk (fs_state_clk)
    );

    fcg_clock_gate u_ss_state_gate (
        .clk       (clk),
        .enable    (ss_landing),
        .test_mode (test_mode),
        .gated_clk (ss_state_clk)
    );

    always_ff @(posedge fs_state_clk) begin
        s1a <= fs_word[47:24];
        s2a <= fs_word[23:0];
    end

    always_ff @(posedge ss_state_clk) begin
        s1b <= ss_word[47:24];
        s2b <= ss_word[23:0];
    end

    always_ff @(posedge clk) begin
        if (noise_take) begin
            noise <= noise_sample;
        end
    end

    // Per-step values kept for the write-back, indexed by step parity
    logic [15:0] yp_result [2];
    logic        hold_result [2];

    always_ff @(posedge clk) begin
        if (issuing && slot == 4'd0) begin
            yp_result[step_parity] <= output_round(s1b);
            hold_result[step_parity] <= hold[step_tap];
        end
    end

    // Issue slots. A product that reads ya comes at least four slots after
    // product 1, and one that reads a holding sum at least two slots after
    // the product that forms it.
    logic [3:0] issue_product [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            issue_product[lane] = 4'd0;
        end
        if (issuing) begin
            if (LANES == 1) begin
                case (slot)
                    4'd0:    issue_product[0] = 4'd1;
                    4'd1:    issue_product[0] = 4'd2;
                    4'd2:    issue_product[0] = 4'd4;
                    4'd3:    issue_product[0] = 4'd5;
                    4'd4:    issue_product[0] = 4'd6;
                    4'd5:    issue_product[0] = 4'd8;
                    4'd6:    issue_product[0] = 4'd3;
                    4'd7:    issue_product[0] = 4'd9;
                    default: issue_product[0] = 4'd7;
                endcase
            end else begin
                case (slot)
                    4'd0: begin
                        issue_product[0] = 4'd1;
                        issue_product[LANES - 1] = 4'd2;
                    end
                    4'd1: begin
                        issue_product[0] = 4'd3;
                        issue_product[LANES - 1] = 4'd4;
                    end
                    4'd2: begin
                        issue_product[LANES - 1] = 4'd5;
                    end
                    4'd4: begin
                        issue_product[0] = 4'd8;
                        issue_product[LANES - 1] = 4'd9;
                    end
                    4'd5: begin
                        issue_product[0] = 4'd6;
                        issue_product[LANES - 1] = 4'd7;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Holding sums, ya and the new states. Rounded sums keep only bits 48 to
    // 22 and are saturated where they are read, which keeps the adder stage
    // short.
    logic [48:0] hold_sum [4];
    logic [26:0] ya;
    logic [26:0] s1a_result;
    logic [26:0] s2a_result;
    logic [26:0] s1b_result [2];
    logic [26:0] s2b_result [2];

    // Multipliers: operands, three partial products, product, sum
    logic [3:0]  ac_product [LANES];
    logic        ac_parity [LANES];
    logic [48:0] ac_sum [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_multiplier
        logic [3:0]         op_product;
        logic               op_parity;
        logic signed [24:0] op_coefficient;
        logic signed [23:0] op_data;
        logic [3:0]         ma_product;
        logic               ma_parity;
        logic signed [33:0] ma_low;
        logic signed [33:0] ma_middle;
        logic signed [32:0] ma_high;
        logic [48:0]        addend;
        logic [3:0]         mb_product;
        logic               mb_parity;
        logic [48:0]        mb_addend;
        logic signed [47:0] mb_value;
        logic [3:0]         product;

        assign product = issue_product[lane];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                op_product <= 4'd0;
                ma_product <= 4'd0;
                mb_product <= 4'd0;
            end else begin
                op_product <= product;
                ma_product <= op_product;
                mb_product <= ma_product;
            end
        end

        // The schedule leaves a holding sum at least one cycle in its
        // register before the product that reads it reaches this stage.
        always_comb begin
            case (ma_product)
                4'd1:    addend = {{3{s1a[23]}}, s1a, 1'b1, 21'd0};
                4'd2:    addend = {{3{s2a[23]}}, s2a, 1'b1, 21'd0};
                4'd4:    addend = {{3{s2b[23]}}, s2b, 1'b1, 21'd0};
                4'd6:    addend = hold_sum[0];
                4'd7:    addend = hold_sum[1];
                4'd8:    addend = hold_sum[2];
                4'd9:    addend = hold_sum[3];
                default: addend = 49'd1 << 21;
            endcase
        end

        always_ff @(posedge clk) begin
            op_parity <= step_parity;
            op_coefficient <= coefficient[coefficient_index(product)];
            if (product <= 4'd3) begin
                op_data <= {noise, 8'd0};
            end else if (product <= 4'd5) begin
                op_data <= s1b;
            end else begin
                op_data <= saturate(ya);
            end
            ma_parity <= op_parity;
            ma_low <= op_coefficient * signed'({1'b0, op_data[7:0]});
            ma_middle <= op_coefficient * signed'({1'b0, op_data[15:8]});
            ma_high <= op_coefficient * signed'(op_data[23:16]);
            mb_parity <= ma_parity;
            mb_addend <= addend;
            mb_value <= (48'(ma_high) <<< 16) + (48'(ma_middle) <<< 8) + 48'(ma_low);
        end

        assign ac_sum[lane] = mb_addend + 49'(mb_value);
        assign ac_product[lane] = mb_product;
        assign ac_parity[lane] = mb_parity;
    end

    // Holding sums for products 2 to 5, each under its own clock gate
    for (genvar index = 0; index < 4; index++) begin : g_hold_sum
        logic        hold_clk;
        logic        load;
        logic [48:0] value;
        logic [48:0] stored;

        always_comb begin
            load = 1'b0;
            value = ac_sum[0];
            for (int lane = 0; lane < LANES; lane++) begin
                if (ac_product[lane] == 4'(index + 2)) begin
                    load = 1'b1;
                    value = ac_sum[lane];
                end
            end
        end

        fcg_clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .test_mode (test_mode),
            .gated_clk (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            stored <= value;
        end

        assign hold_sum[index] = stored;
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            case (ac_product[lane])
                4'd1:    ya <= ac_sum[lane][48:22];
                4'd6:    s1a_result <= ac_sum[lane][48:22];
                4'd7:    s2a_result <= ac_sum[lane][48:22];
                4'd8:    s1b_result[ac_parity[lane]] <= ac_sum[lane][48:22];
                4'd9:    s2b_result[ac_parity[lane]] <= ac_sum[lane][48:22];
                default: ;
            endcase
        end
    end

    // Write-back flags: s2a' and s2b' are the last sums of their groups
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fs_ready <= 1'b0;
            fs_parity <= 1'b0;
            ss_ready <= 2'b00;
        end else begin
            fs_ready <= 1'b0;
            if (ss_request && ss_grant && !ss_fetch) begin
                ss_ready[writes[0]] <= 1'b0;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (ac_product[lane] == 4'd7) begin
                    fs_ready <= 1'b1;
                    fs_parity <= ac_parity[lane];
                end
                if (ac_product[lane] == 4'd9) begin
                    ss_ready[ac_parity[lane]] <= 1'b1;
                end
            end
        end
    end

    // Write data. A held step zeroes the states but keeps yp', so that x of a
    // stepping stream is the same before and after its write-back.
    assign fs_write_data = hold_result[fs_parity] ? 48'd0 : {saturate(s1a_result), saturate(s2a_result)};
    assign ss_write_data = {hold_result[writes[0]] ? 48'd0
                               : {saturate(s1b_result[writes[0]]), saturate(s2b_result[writes[0]])},
                            yp_result[writes[0]]};

endmodule
