// Correlator lane. For each of its taps the lane reads the factor row by row,
// one 64-bit word of two entries every other cycle, and multiplies each entry
// by its x value, so one complex product enters the 38-bit accumulator every
// cycle. At the end of a row acc[30:15] of both parts goes to the output
// register. A word that closes a row is read only after a slot in the output
// FIFO has been taken for its result, so nothing behind the read ever stalls.
module fcg_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [2:0]  tap_first,
    input  logic [2:0]  tap_last,

    output logic        read,
    output logic        read_ram,
    output logic [7:0]  read_address,
    input  logic [63:0] factor0_word,
    input  logic [63:0] factor1_word,

    input  logic [1:0]  x_full,
    output logic        x_bank,
    output logic [3:0]  x_index,
    input  logic [31:0] x_data,
    output logic        x_release,

    input  logic        slot_free,
    output logic        slot_take,

    output logic        word_valid,
    output logic [15:0] word_i,
    output logic [15:0] word_q,
    output logic [2:0]  word_tap,
    output logic [3:0]  word_row,
    output logic        overflow
);

    // Read stage
    logic       running;
    logic [2:0] tap;
    logic       bank;
    logic [7:0] address;
    logic [3:0] row;
    logic [3:0] column;
    logic       read_last;
    logic       even_end;
    logic       odd_end;
    logic       tap_end;
    logic [3:0] odd_row;
    logic [3:0] odd_column;
    logic [3:0] next_row;
    logic [3:0] next_column;

    assign even_end = (column == row);
    assign odd_row = even_end ? row + 4'd1 : row;
    assign odd_column = even_end ? 4'd0 : column + 4'd1;
    assign odd_end = (odd_column == odd_row);
    assign next_row = odd_end ? odd_row + 4'd1 : odd_row;
    assign next_column = odd_end ? 4'd0 : odd_column + 4'd1;
    assign tap_end = (row == 4'd15) && (column == 4'd14);

    assign read = running && !read_last && x_full[bank] && (slot_free || !(even_end || odd_end));
    assign slot_take = read && (even_end || odd_end);
    assign read_ram = (tap >= 3'd3);
    assign read_address = address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            read_last <= 1'b0;
            bank <= 1'b0;
            tap <= 3'd0;
            address <= 8'd0;
            row <= 4'd0;
            column <= 4'd0;
        end else begin
            read_last <= read;
            if (start) begin
                running <= 1'b1;
                tap <= tap_first;
                address <= 8'd0;
                row <= 4'd0;
                column <= 4'd0;
            end else if (read) begin
                if (tap_end) begin
                    running <= (tap != tap_last);
                    tap <= tap + 3'd1;
                    bank <= !bank;
                    address <= (tap == 3'd2) ? 8'd0 : address + 8'd1;
                    row <= 4'd0;
                    column <= 4'd0;
                end else begin
                    address <= address + 8'd1;
                    row <= next_row;
                    column <= next_column;
                end
            end
        end
    end

    // Word in flight through the SRAM and R1
    logic       fetch_valid [2];
    logic       fetch_ram [2];
    logic       fetch_bank [2];
    logic [2:0] fetch_tap [2];
    logic [3:0] fetch_row [2];
    logic [3:0] fetch_column [2];
    logic       fetch_tap_end [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid[0] <= 1'b0;
            fetch_valid[1] <= 1'b0;
        end else begin
            fetch_valid[0] <= read;
            fetch_valid[1] <= fetch_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        fetch_ram[0] <= read_ram;
        fetch_bank[0] <= bank;
        fetch_tap[0] <= tap;
        fetch_row[0] <= row;
        fetch_column[0] <= column;
        fetch_tap_end[0] <= tap_end;
        fetch_ram[1] <= fetch_ram[0];
        fetch_bank[1] <= fetch_bank[0];
        fetch_tap[1] <= fetch_tap[0];
        fetch_row[1] <= fetch_row[0];
        fetch_column[1] <= fetch_column[0];
        fetch_tap_end[1] <= fetch_tap_end[0];
    end

    // R2: entry and x select
    // R1 is shared with configuration reads, so the high entry is copied out
    // in the same cycle as the low one.
    logic [63:0] word;
    logic        high_valid;
    logic [31:0] high_entry;
    logic [2:0]  high_tap;
    logic [3:0]  high_row;
    logic [3:0]  high_column;
    logic        high_tap_end;
    logic [31:0] entry;
    logic [3:0]  entry_row;
    logic [3:0]  entry_column;
    logic [2:0]  entry_tap;

    assign word = fetch_ram[1] ? factor1_word : factor0_word;

    always_comb begin
        if (fetch_valid[1]) begin
            entry = word[31:0];
            entry_row = fetch_row[1];
            entry_column = fetch_column[1];
            entry_tap = fetch_tap[1];
        end else begin
            entry = high_entry;
            entry_row = high_row;
            entry_column = high_column;
            entry_tap = high_tap;
        end
    end

    // The x select is registered a cycle ahead, so the wide read mux of the
    // x buffer starts from flip-flops.
    always_ff @(posedge clk) begin
        if (fetch_valid[0]) begin
            x_bank <= fetch_bank[0];
            x_index <= fetch_column[0];
        end else begin
            x_bank <= fetch_bank[1];
            x_index <= (fetch_column[1] == fetch_row[1]) ? 4'd0 : fetch_column[1] + 4'd1;
        end
    end

    assign x_release = high_valid && high_tap_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_valid <= 1'b0;
        end else begin
            high_valid <= fetch_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_valid[1]) begin
            high_entry <= word[63:32];
            high_tap <= fetch_tap[1];
            high_tap_end <= fetch_tap_end[1];
            if (fetch_column[1] == fetch_row[1]) begin
                high_row <= fetch_row[1] + 4'd1;
                high_column <= 4'd0;
            end else begin
                high_row <= fetch_row[1];
                high_column <= fetch_column[1] + 4'd1;
            end
        end
    end

    logic        r2_valid;
    logic [31:0] r2_factor;
    logic [31:0] r2_x;
    logic        r2_first;
    logic        r2_last;
    logic [3:0]  r2_row;
    logic [2:0]  r2_tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r2_valid <= 1'b0;
        end else begin
            r2_valid <= fetch_valid[1] || high_valid;
        end
    end

    always_ff @(posedge clk) begin
        r2_factor <= entry;
        r2_x <= x_data;
        r2_first <= (entry_column == 4'd0);
        r2_last <= (entry_column == entry_row);
        r2_row <= entry_row;
        r2_tap <= entry_tap;
    end

    // M1: each 16x16 product as two partial products, split on the x operand
    logic signed [15:0] factor_real;
    logic signed [15:0] factor_imag;
    logic signed [7:0]  x_real_high;
    logic signed [8:0]  x_real_low;
    logic signed [7:0]  x_imag_high;
    logic signed [8:0]  x_imag_low;

    assign factor_real = r2_factor[15:0];
    assign factor_imag = r2_factor[31:16];
    assign x_real_high = r2_x[15:8];
    assign x_real_low = {1'b0, r2_x[7:0]};
    assign x_imag_high = r2_x[31:24];
    assign x_imag_low = {1'b0, r2_x[23:16]};

    logic               m1_valid;
    logic               m1_first;
    logic               m1_last;
    logic [3:0]         m1_row;
    logic [2:0]         m1_tap;
    logic signed [23:0] ac_high;
    logic signed [23:0] ac_low;
    logic signed [23:0] bd_high;
    logic signed [23:0] bd_low;
    logic signed [23:0] ad_high;
    logic signed [23:0] ad_low;
    logic signed [23:0] bc_high;
    logic signed [23:0] bc_low;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_valid <= 1'b0;
        end else begin
            m1_valid <= r2_valid;
        end
    end

    always_ff @(posedge clk) begin
        m1_first <= r2_first;
        m1_last <= r2_last;
        m1_row <= r2_row;
        m1_tap <= r2_tap;
        ac_high <= factor_real * x_real_high;
        ac_low <= 24'(factor_real * x_real_low);
        bd_high <= factor_imag * x_imag_high;
        bd_low <= 24'(factor_imag * x_imag_low);
        ad_high <= factor_real * x_imag_high;
        ad_low <= 24'(factor_real * x_imag_low);
        bc_high <= factor_imag * x_real_high;
        bc_low <= 24'(factor_imag * x_real_low);
    end

    // M2: real and imaginary sums
    logic signed [32:0] product_real;
    logic signed [32:0] product_imag;

    assign product_real = ((33'(ac_high) - 33'(bd_high)) <<< 8) + 33'(ac_low) - 33'(bd_low);
    assign product_imag = ((33'(ad_high) + 33'(bc_high)) <<< 8) + 33'(ad_low) + 33'(bc_low);

    logic               m2_valid;
    logic               m2_first;
    logic               m2_last;
    logic [3:0]         m2_row;
    logic [2:0]         m2_tap;
    logic signed [32:0] m2_real;
    logic signed [32:0] m2_imag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m2_valid <= 1'b0;
        end else begin
            m2_valid <= m1_valid;
        end
    end

    always_ff @(posedge clk) begin
        m2_first <= m1_first;
        m2_last <= m1_last;
        m2_row <= m1_row;
        m2_tap <= m1_tap;
        m2_real <= product_real;
        m2_imag <= product_imag;
    end

    // ACC: one-cycle accumulate loop
    logic               acc_last;
    logic [3:0]         acc_row;
    logic [2:0]         acc_tap;
    logic signed [37:0] acc_real;
    logic signed [37:0] acc_imag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_last <= 1'b0;
        end else begin
            acc_last <= m2_valid && m2_last;
        end
    end

    always_ff @(posedge clk) begin
        if (m2_valid) begin
            acc_real <= (m2_first ? 38'sd0 : acc_real) + 38'(m2_real);
            acc_imag <= (m2_first ? 38'sd0 : acc_imag) + 38'(m2_imag);
            acc_row <= m2_row;
            acc_tap <= m2_tap;
        end
    end

    // OUT: slice, overflow check and output register
    logic [15:0] slice_real;
    logic [15:0] slice_imag;
    logic        wide_real;
    logic        wide_imag;

    assign slice_real = acc_real[30:15];
    assign slice_imag = acc_imag[30:15];
    assign wide_real = !((&acc_real[37:30]) || !(|acc_real[37:30]));
    assign wide_imag = !((&acc_imag[37:30]) || !(|acc_imag[37:30]));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            overflow <= 1'b0;
        end else begin
            word_valid <= acc_last;
            overflow <= acc_last && (wide_real || wide_imag);
        end
    end

    always_ff @(posedge clk) begin
        if (acc_last) begin
            word_i <= slice_real;
            word_q <= slice_imag;
            word_tap <= acc_tap;
            word_row <= acc_row;
        end
    end

endmodule
