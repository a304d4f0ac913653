// Interpolator. It fills the x buffers one tap ahead of the lanes, in the
// order in which the lanes use them, from the stored words of the tap's 32
// streams in u_ss_ram. For update v a stream that last stepped d updates ago
// gives x = y1 + ((d * (y0 - y1)) >>> 2). A stream that steps in v itself
// counts as d = 4 before its write-back and d = 0 after it, and its word is
// never read between the filter's read and write-back.
module fcg_interp #(
    parameter int LANES = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             init_done,

    output logic             ss_read,
    output logic [7:0]       ss_address,
    input  logic [23:0]      stored_state,
    input  logic [15:0]      stored_output,

    input  logic [1:0]       filter_update,
    input  logic [5:0]       filter_reads,
    input  logic [5:0]       filter_writes,
    input  logic             filter_request,

    input  logic [LANES-1:0] fill_ready,
    output logic [LANES-1:0] x_write,
    output logic [LANES-1:0] fill_done,
    output logic [3:0]       x_index,
    output logic [31:0]      x_data
);

    // Fill sequence
    logic [1:0] update;
    logic [2:0] tap;
    logic       lane;
    logic       reading;
    logic [4:0] position;
    logic       read_last;
    logic [3:0] column;
    logic       part;
    logic       last;
    logic       target_ready;

    assign column = position[4:1];
    assign part = position[0];
    assign last = (position == 5'd31);
    assign target_ready = |(fill_ready & (LANES'(1) << lane));
    assign ss_address = {tap, position};

    // Age of the stream's newest output, and the interlock with the filter.
    // The filter is either in the update being filled or one behind it.
    logic [1:0] phase;
    logic [5:0] step;
    logic [1:0] age;
    logic       stepping;
    logic       hazard;
    logic [2:0] weight;

    assign phase = {column[0], part};
    assign step = {tap, column[3:1]};
    assign age = update - phase;
    assign stepping = (age == 2'd0);

    always_comb begin
        hazard = 1'b0;
        weight = {1'b0, age};
        if (filter_update == update) begin
            if (stepping) begin
                if (step < filter_writes) begin
                    weight = 3'd0;
                end else if (step < filter_reads) begin
                    hazard = 1'b1;
                end else begin
                    weight = 3'd4;
                end
            end
        end else begin
            hazard = (filter_writes[5:3] <= tap);
            if (stepping) begin
                weight = 3'd4;
            end
        end
    end

    // The filter gets every second cycle while it waits for u_ss_ram, which
    // bounds its wait to one cycle and keeps its steps on schedule.
    assign ss_read = reading && init_done && target_ready && !hazard && !(read_last && filter_request);

    logic fill_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update <= 2'd0;
            tap <= 3'd0;
            reading <= 1'b1;
            position <= 5'd0;
            read_last <= 1'b0;
        end else begin
            read_last <= ss_read;
            if (ss_read) begin
                position <= position + 5'd1;
                if (last) begin
                    reading <= 1'b0;
                end
            end
            if (fill_end) begin
                reading <= 1'b1;
                if (tap == 3'd5) begin
                    tap <= 3'd0;
                    update <= update + 2'd1;
                end else if (LANES == 1) begin
                    tap <= tap + 3'd1;
                end else if (!lane) begin
                    tap <= tap + 3'd3;
                end else begin
                    tap <= tap - 3'd2;
                end
            end
        end
    end

    // With two lanes the fills alternate: lane 0 takes taps 0 to 2, lane 1
    // taps 3 to 5.
    if (LANES == 1) begin : g_one_lane
        assign lane = 1'b0;
    end else begin : g_two_lanes
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane <= 1'b0;
            end else if (fill_end) begin
                lane <= !lane;
            end
        end
    end

    // Read in flight
    logic       fetch_valid [2];
    logic [2:0] fetch_weight [2];
    logic       fetch_lane [2];
    logic [3:0] fetch_column [2];
    logic       fetch_part [2];
    logic       fetch_last [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid[0] <= 1'b0;
            fetch_valid[1] <= 1'b0;
        end else begin
            fetch_valid[0] <= ss_read;
            fetch_valid[1] <= fetch_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        fetch_weight[0] <= weight;
        fetch_lane[0] <= lane;
        fetch_column[0] <= column;
        fetch_part[0] <= part;
        fetch_last[0] <= last;
        fetch_weight[1] <= fetch_weight[0];
        fetch_lane[1] <= fetch_lane[0];
        fetch_column[1] <= fetch_column[0];
        fetch_part[1] <= fetch_part[0];
        fetch_last[1] <= fetch_last[0];
    end

    // Stage 1: the two newest outputs
    logic signed [23:0] newest_state;
    logic signed [16:0] rounded;
    logic               s1_valid;
    logic [2:0]         s1_weight;
    logic               s1_lane;
    logic [3:0]         s1_column;
    logic               s1_part;
    logic               s1_last;
    logic signed [15:0] s1_y0;
    logic signed [15:0] s1_y1;

    assign newest_state = stored_state;
    assign rounded = 17'((25'(newest_state) + 25'sd128) >>> 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= fetch_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        s1_weight <= fetch_weight[1];
        s1_lane <= fetch_lane[1];
        s1_column <= fetch_column[1];
        s1_part <= fetch_part[1];
        s1_last <= fetch_last[1];
        s1_y0 <= (rounded[16:15] == 2'b01) ? 16'sh7FFF : rounded[15:0];
        s1_y1 <= stored_output;
    end

    // Stage 2: weighted difference
    logic signed [16:0] difference;
    logic signed [18:0] scaled;

    assign difference = 17'(s1_y0) - 17'(s1_y1);

    always_comb begin
        case (s1_weight)
            3'd1:    scaled = 19'(difference);
            3'd2:    scaled = 19'(difference) <<< 1;
            3'd3:    scaled = 19'(difference) + (19'(difference) <<< 1);
            3'd4:    scaled = 19'(difference) <<< 2;
            default: scaled = 19'sd0;
        endcase
    end

    logic               s2_valid;
    logic               s2_lane;
    logic [3:0]         s2_column;
    logic               s2_part;
    logic               s2_last;
    logic signed [15:0] s2_base;
    logic signed [18:0] s2_scaled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        s2_lane <= s1_lane;
        s2_column <= s1_column;
        s2_part <= s1_part;
        s2_last <= s1_last;
        s2_base <= s1_y1;
        s2_scaled <= scaled;
    end

    // Stage 3: x value, the real part waits for its imaginary part
    logic [15:0] x_value;
    logic [15:0] x_real;
    logic        complete;

    assign x_value = 16'(17'(s2_base) + 17'(s2_scaled >>> 2));
    assign complete = s2_valid && s2_part;
    assign fill_end = complete && s2_last;
    assign x_index = s2_column;
    assign x_data = {x_value, x_real};
    assign x_write = complete ? (LANES'(1) << s2_lane) : '0;
    assign fill_done = fill_end ? (LANES'(1) << s2_lane) : '0;

    always_ff @(posedge clk) begin
        if (s2_valid && !s2_part) begin
            x_real <= x_value;
        end
    end

endmodule
