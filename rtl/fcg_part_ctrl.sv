// Partition control: RAM init after reset, update start, busy and overrun
module fcg_part_ctrl (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       upd_start,
    output logic       upd_busy,
    output logic       upd_overrun,

    input  logic       filter_active,
    input  logic       word_sent,
    input  logic       overrun_clear,

    output logic       init_active,
    output logic [7:0] init_address,
    output logic       update_start,
    output logic [1:0] update_number,
    output logic       busy,
    output logic       overrun
);

    logic start_request;
    logic update_active;
    logic [6:0] words;

    assign busy = init_active || update_active || filter_active;
    assign update_start = start_request && !busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_request <= 1'b0;
            upd_busy <= 1'b1;
            upd_overrun <= 1'b0;
        end else begin
            start_request <= upd_start;
            upd_busy <= busy || update_start;
            upd_overrun <= overrun;
        end
    end

    // RAM init, one word of all four SRAMs per cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_address <= 8'd0;
        end else if (init_active) begin
            init_address <= init_address + 8'd1;
            if (init_address == 8'd255) begin
                init_active <= 1'b0;
            end
        end
    end

    // Update from start to the 96th word at the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_active <= 1'b0;
            update_number <= 2'd0;
            words <= 7'd0;
        end else if (update_start) begin
            update_active <= 1'b1;
            update_number <= update_number + 2'd1;
            words <= 7'd0;
        end else if (word_sent) begin
            words <= words + 7'd1;
            if (words == 7'd95) begin
                update_active <= 1'b0;
            end
        end
    end

    // A start while busy is ignored and flagged
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 1'b0;
        end else if (start_request && busy) begin
            overrun <= 1'b1;
        end else if (overrun_clear) begin
            overrun <= 1'b0;
        end
    end

endmodule
