// Partition of the fading-coefficient generator: local taps 0 to 5 of all 16
// links. On each update start the lanes run through the taps, the filter steps
// a quarter of the streams and the interpolator fills the x buffers one tap
// ahead of the lanes, all three sharing the four SRAMs below. The SRAMs give
// their read data to one R1 register each, which every reader takes from.
module fcg_partition #(
    parameter int LANES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  inst_id,

    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_done,
    output logic        cfg_error,
    output logic [31:0] cfg_rdata,

    input  logic        upd_start,
    output logic        upd_busy,
    output logic        upd_overrun,

    output logic        out_valid,
    output logic [15:0] out_i,
    output logic [15:0] out_q,
    output logic [8:0]  out_index,
    input  logic        out_credit,

    input  logic        test_mode,
    // Scan inputs reach the flip-flops only after scan insertion
    // verilator lint_off UNUSEDSIGNAL
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [1:0]  scan_out
);

    // The flow replaces the flip-flops by scan flip-flops and stitches the chains
    assign scan_out = 2'b00;

    // Strap, registered like the other ports
    logic [1:0] instance_id;

    always_ff @(posedge clk) begin
        instance_id <= inst_id;
    end

    // Control and configuration
    logic       init_active;
    logic [7:0] init_address;
    logic       update_start;
    logic [1:0] update_number;
    logic       busy;
    logic       overrun;
    logic       overrun_clear;
    logic       filter_active;
    logic [5:0] hold;
    logic [1:0] lane_overflow;

    fcg_part_ctrl u_ctrl (
        .clk           (clk),
        .rst_n         (rst_n),
        .upd_start     (upd_start),
        .upd_busy      (upd_busy),
        .upd_overrun   (upd_overrun),
        .filter_active (filter_active),
        .word_sent     (out_valid),
        .overrun_clear (overrun_clear),
        .init_active   (init_active),
        .init_address  (init_address),
        .update_start  (update_start),
        .update_number (update_number),
        .busy          (busy),
        .overrun       (overrun)
    );

    logic        cfg_factor_request;
    logic        cfg_factor_ram;
    logic [7:0]  cfg_factor_address;
    logic [63:0] cfg_factor_mask;
    logic        cfg_factor_grant;
    logic        cfg_coef_request;
    logic [7:0]  cfg_coef_address;
    logic        cfg_coef_grant;
    logic        cfg_ram_write;
    logic [31:0] cfg_ram_data;
    logic [63:0] factor0_word;
    logic [63:0] factor1_word;
    logic [47:0] fs_word;
    logic [63:0] ss_word;

    fcg_part_cfg #(
        .LANES (LANES)
    ) u_cfg (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .inst_id        (instance_id),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_done       (cfg_done),
        .cfg_error      (cfg_error),
        .cfg_rdata      (cfg_rdata),
        .busy           (busy),
        .init_active    (init_active),
        .overrun        (overrun),
        .overrun_clear  (overrun_clear),
        .lane_overflow  (lane_overflow),
        .hold           (hold),
        .factor_request (cfg_factor_request),
        .factor_ram     (cfg_factor_ram),
        .factor_address (cfg_factor_address),
        .factor_mask    (cfg_factor_mask),
        .factor_grant   (cfg_factor_grant),
        .factor0_word   (factor0_word),
        .factor1_word   (factor1_word),
        .coef_request   (cfg_coef_request),
        .coef_address   (cfg_coef_address),
        .coef_grant     (cfg_coef_grant),
        .coef_word      (fs_word[23:0]),
        .ram_write      (cfg_ram_write),
        .ram_data       (cfg_ram_data)
    );

    // Noise, filter and interpolator
    logic        noise_take;
    logic [15:0] noise_sample;

    fcg_noise u_noise (
        .clk       (clk),
        .seed_load (init_active),
        .inst_id   (instance_id),
        .take      (noise_take),
        .sample    (noise_sample)
    );

    logic        filter_fs_request;
    logic        filter_fs_write;
    logic [7:0]  filter_fs_address;
    logic [47:0] filter_fs_data;
    logic        filter_ss_request;
    logic        filter_ss_write;
    logic [7:0]  filter_ss_address;
    logic [63:0] filter_ss_data;
    logic        filter_ss_grant;
    logic [1:0]  filter_update;
    logic [5:0]  filter_reads;
    logic [5:0]  filter_writes;

    fcg_filter #(
        .LANES (LANES)
    ) u_filter (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .start         (update_start),
        .update_number (update_number),
        .hold          (hold),
        .noise_take    (noise_take),
        .noise_sample  (noise_sample),
        .fs_request    (filter_fs_request),
        .fs_write      (filter_fs_write),
        .fs_address    (filter_fs_address),
        .fs_write_data (filter_fs_data),
        .fs_word       (fs_word),
        .ss_request    (filter_ss_request),
        .ss_write      (filter_ss_write),
        .ss_address    (filter_ss_address),
        .ss_write_data (filter_ss_data),
        .ss_grant      (filter_ss_grant),
        .ss_word       (ss_word[63:16]),
        .update        (filter_update),
        .reads         (filter_reads),
        .writes        (filter_writes),
        .active        (filter_active)
    );

    logic             interp_read;
    logic [7:0]       interp_address;
    logic [LANES-1:0] fill_ready;
    logic [LANES-1:0] x_write;
    logic [LANES-1:0] fill_done;
    logic [3:0]       x_index;
    logic [31:0]      x_data;

    fcg_interp #(
        .LANES (LANES)
    ) u_interp (
        .clk            (clk),
        .rst_n          (rst_n),
        .init_done      (!init_active),
        .ss_read        (interp_read),
        .ss_address     (interp_address),
        .stored_state   (ss_word[63:40]),
        .stored_output  (ss_word[15:0]),
        .filter_update  (filter_update),
        .filter_reads   (filter_reads),
        .filter_writes  (filter_writes),
        .filter_request (filter_ss_request),
        .fill_ready     (fill_ready),
        .x_write        (x_write),
        .fill_done      (fill_done),
        .x_index        (x_index),
        .x_data         (x_data)
    );

    // Lanes with their x buffers. With two lanes, lane 0 serves taps 0 to 2
    // from u_factor_ram0 and lane 1 taps 3 to 5 from u_factor_ram1.
    logic [LANES-1:0]       lane_read;
    logic [LANES-1:0]       lane_ram;
    logic [LANES-1:0][7:0]  lane_address;
    logic [LANES-1:0]       slot_take;
    logic [LANES-1:0]       slot_free;
    logic [LANES-1:0]       word_valid;
    logic [LANES-1:0][15:0] word_i;
    logic [LANES-1:0][15:0] word_q;
    logic [LANES-1:0][2:0]  word_tap;
    logic [LANES-1:0][3:0]  word_row;
    logic [LANES-1:0]       overflow;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam logic [2:0] TAP_FIRST = (LANES == 1) ? 3'd0 : 3'(3 * lane);
        localparam logic [2:0] TAP_LAST = TAP_FIRST + ((LANES == 1) ? 3'd5 : 3'd2);
        localparam logic       RAM1_ONLY = (LANES == 2) && (lane == 1);
        localparam logic       RAM0_ONLY = (LANES == 2) && (lane == 0);

        logic [1:0]  x_full;
        logic        x_bank;
        logic [3:0]  x_read_index;
        logic [31:0] x_read_data;
        logic        x_release;

        fcg_xbuf u_xbuf (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_mode   (test_mode),
            .write       (x_write[lane]),
            .write_index (x_index),
            .write_data  (x_data),
            .fill_done   (fill_done[lane]),
            .fill_ready  (fill_ready[lane]),
            .read_bank   (x_bank),
            .read_index  (x_read_index),
            .read_data   (x_read_data),
            .read_done   (x_release),
            .full        (x_full)
        );

        fcg_lane u_lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .start        (update_start),
            .tap_first    (TAP_FIRST),
            .tap_last     (TAP_LAST),
            .read         (lane_read[lane]),
            .read_ram     (lane_ram[lane]),
            .read_address (lane_address[lane]),
            .factor0_word (RAM1_ONLY ? factor1_word : factor0_word),
            .factor1_word (RAM0_ONLY ? factor0_word : factor1_word),
            .x_full       (x_full),
            .x_bank       (x_bank),
            .x_index      (x_read_index),
            .x_data       (x_read_data),
            .x_release    (x_release),
            .slot_free    (slot_free[lane]),
            .slot_take    (slot_take[lane]),
            .word_valid   (word_valid[lane]),
            .word_i       (word_i[lane]),
            .word_q       (word_q[lane]),
            .word_tap     (word_tap[lane]),
            .word_row     (word_row[lane]),
            .overflow     (overflow[lane])
        );
    end

    assign lane_overflow = 2'(overflow);

    fcg_part_out #(
        .LANES (LANES)
    ) u_out (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .inst_id    (instance_id),
        .word_valid (word_valid),
        .word_i     (word_i),
        .word_q     (word_q),
        .word_tap   (word_tap),
        .word_row   (word_row),
        .slot_take  (slot_take),
        .slot_free  (slot_free),
        .out_valid  (out_valid),
        .out_i      (out_i),
        .out_q      (out_q),
        .out_index  (out_index),
        .out_credit (out_credit)
    );

    // Factor RAMs: init, then lane reads, then configuration
    logic factor0_lane;
    logic factor1_lane;
    logic cfg_factor0;
    logic cfg_factor1;

    always_comb begin
        factor0_lane = 1'b0;
        factor1_lane = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_read[lane] && lane_ram[lane]) begin
                factor1_lane = 1'b1;
            end
            if (lane_read[lane] && !lane_ram[lane]) begin
                factor0_lane = 1'b1;
            end
        end
    end

    assign cfg_factor0 = cfg_factor_request && !cfg_factor_ram && !factor0_lane;
    assign cfg_factor1 = cfg_factor_request && cfg_factor_ram && !factor1_lane;
    assign cfg_factor_grant = cfg_factor0 || cfg_factor1;

    logic        factor0_enable;
    logic        factor0_write;
    logic [7:0]  factor0_address;
    logic        factor1_enable;
    logic        factor1_write;
    logic [7:0]  factor1_address;
    logic [63:0] factor_data;
    logic [63:0] factor_mask;
    logic [63:0] factor0_read_data;
    logic [63:0] factor1_read_data;

    assign factor0_enable = init_active || factor0_lane || cfg_factor0;
    assign factor0_write = init_active || (cfg_factor0 && cfg_ram_write);
    assign factor1_enable = init_active || factor1_lane || cfg_factor1;
    assign factor1_write = init_active || (cfg_factor1 && cfg_ram_write);
    assign factor_data = init_active ? 64'd0 : {cfg_ram_data, cfg_ram_data};
    assign factor_mask = init_active ? {64{1'b1}} : cfg_factor_mask;

    always_comb begin
        if (init_active) begin
            factor0_address = init_address;
            factor1_address = init_address;
        end else begin
            factor0_address = factor0_lane ? lane_address[0] : cfg_factor_address;
            factor1_address = factor1_lane ? lane_address[LANES - 1] : cfg_factor_address;
        end
    end

    fcg_sram_256x64 u_factor_ram0 (
        .clk        (clk),
        .enable     (factor0_enable),
        .write      (factor0_write),
        .address    (factor0_address),
        .write_data (factor_data),
        .bit_mask   (factor_mask),
        .read_data  (factor0_read_data)
    );

    fcg_sram_256x64 u_factor_ram1 (
        .clk        (clk),
        .enable     (factor1_enable),
        .write      (factor1_write),
        .address    (factor1_address),
        .write_data (factor_data),
        .bit_mask   (factor_mask),
        .read_data  (factor1_read_data)
    );

    // u_fs_ram: init, then filter, then configuration
    logic        fs_enable;
    logic        fs_write;
    logic [7:0]  fs_address;
    logic [47:0] fs_data;
    logic [47:0] fs_read_data;

    assign cfg_coef_grant = cfg_coef_request && !filter_fs_request;
    assign fs_enable = init_active || filter_fs_request || cfg_coef_grant;

    always_comb begin
        if (init_active) begin
            fs_write = 1'b1;
            fs_address = init_address;
            fs_data = 48'd0;
        end else if (filter_fs_request) begin
            fs_write = filter_fs_write;
            fs_address = filter_fs_address;
            fs_data = filter_fs_data;
        end else begin
            fs_write = cfg_ram_write;
            fs_address = cfg_coef_address;
            fs_data = {16'd0, cfg_ram_data};
        end
    end

    fcg_sram_256x48 u_fs_ram (
        .clk        (clk),
        .enable     (fs_enable),
        .write      (fs_write),
        .address    (fs_address),
        .write_data (fs_data),
        .bit_mask   ({48{1'b1}}),
        .read_data  (fs_read_data)
    );

    // u_ss_ram: init, then interpolator, then filter
    logic        ss_enable;
    logic        ss_write;
    logic [7:0]  ss_address;
    logic [63:0] ss_data;
    logic [63:0] ss_read_data;

    assign filter_ss_grant = filter_ss_request && !interp_read && !init_active;
    assign ss_enable = init_active || interp_read || filter_ss_request;
    assign ss_data = init_active ? 64'd0 : filter_ss_data;

    always_comb begin
        if (init_active) begin
            ss_write = 1'b1;
            ss_address = init_address;
        end else if (interp_read) begin
            ss_write = 1'b0;
            ss_address = interp_address;
        end else begin
            ss_write = filter_ss_write;
            ss_address = filter_ss_address;
        end
    end

    fcg_sram_256x64 u_ss_ram (
        .clk        (clk),
        .enable     (ss_enable),
        .write      (ss_write),
        .address    (ss_address),
        .write_data (ss_data),
        .bit_mask   ({64{1'b1}}),
        .read_data  (ss_read_data)
    );

    // R1: the only load on each SRAM output, clocked after every read
    logic factor0_read;
    logic factor1_read;
    logic fs_read;
    logic ss_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor0_read <= 1'b0;
            factor1_read <= 1'b0;
            fs_read <= 1'b0;
            ss_read <= 1'b0;
        end else begin
            factor0_read <= factor0_enable && !factor0_write;
            factor1_read <= factor1_enable && !factor1_write;
            fs_read <= fs_enable && !fs_write;
            ss_read <= ss_enable && !ss_write;
        end
    end

    logic factor0_clk;
    logic factor1_clk;
    logic fs_clk;
    logic ss_clk;

    fcg_clock_gate u_factor0_gate (
        .clk       (clk),
        .enable    (factor0_read),
        .test_mode (test_mode),
        .gated_clk (factor0_clk)
    );

    fcg_clock_gate u_factor1_gate (
        .clk       (clk),
        .enable    (factor1_read),
        .test_mode (test_mode),
        .gated_clk (factor1_clk)
    );

    fcg_clock_gate u_fs_gate (
        .clk       (clk),
        .enable    (fs_read),
        .test_mode (test_mode),
        .gated_clk (fs_clk)
    );

    fcg_clock_gate u_ss_gate (
        .clk       (clk),
        .enable    (ss_read),
        .test_mode (test_mode),
        .gated_clk (ss_clk)
    );

    always_ff @(posedge factor0_clk) begin
        factor0_word <= factor0_read_data;
    end

    always_ff @(posedge factor1_clk) begin
        factor1_word <= factor1_read_data;
    end

    always_ff @(posedge fs_clk) begin
        fs_word <= fs_read_data;
    end

    always_ff @(posedge ss_clk) begin
        ss_word <= ss_read_data;
    end

endmodule
