// Output stage. The lanes' words queue in a FIFO and leave through the output
// register, one per cycle at most and only against a credit from the top's
// receive FIFO. A lane takes a FIFO slot before it reads the factor word that
// closes a row, and the slot returns when the word leaves the FIFO.
module fcg_part_out #(
    parameter int LANES = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic [1:0]            inst_id,

    input  logic [LANES-1:0]      word_valid,
    input  logic [LANES-1:0][15:0] word_i,
    input  logic [LANES-1:0][15:0] word_q,
    input  logic [LANES-1:0][2:0] word_tap,
    input  logic [LANES-1:0][3:0] word_row,
    input  logic [LANES-1:0]      slot_take,
    output logic [LANES-1:0]      slot_free,

    output logic                  out_valid,
    output logic [15:0]           out_i,
    output logic [15:0]           out_q,
    output logic [8:0]            out_index,
    input  logic                  out_credit
);

    localparam int DEPTH = 8 * LANES;
    localparam int POINTER = (LANES == 1) ? 3 : 4;
    localparam int COUNT = POINTER + 1;

    // Slots not yet promised to a lane
    logic [COUNT-1:0] slots;
    logic [COUNT-1:0] slots_taken;
    logic             pop;

    always_comb begin
        slots_taken = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            slots_taken = slots_taken + COUNT'(slot_take[lane]);
        end
    end

    // Lane 1 asks for two free slots, so the lanes never need each other's
    // request in the same cycle.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
        assign slot_free[lane] = (slots > COUNT'(lane));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slots <= COUNT'(DEPTH);
        end else begin
            slots <= slots - slots_taken + COUNT'(pop);
        end
    end

    // FIFO, written by up to LANES words a cycle
    logic [38:0]        entries [DEPTH];
    logic [POINTER-1:0] write_pointer;
    logic [POINTER-1:0] read_pointer;
    logic [COUNT-1:0]   count;
    logic [COUNT-1:0]   writes;
    logic [38:0]        word [LANES];

    always_comb begin
        writes = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            word[lane] = {word_tap[lane], word_row[lane], word_q[lane], word_i[lane]};
            writes = writes + COUNT'(word_valid[lane]);
        end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic               entry_clk;
        logic               load;
        logic [38:0]        value;
        logic [38:0]        stored;
        logic [POINTER-1:0] offset;

        // Lane 1 writes behind lane 0 when both have a word
        assign offset = POINTER'(index) - write_pointer;

        always_comb begin
            load = 1'b0;
            value = word[0];
            if (word_valid[0] && offset == '0) begin
                load = 1'b1;
            end
            if (LANES == 2 && word_valid[LANES - 1] && offset == POINTER'(word_valid[0])) begin
                load = 1'b1;
                value = word[LANES - 1];
            end
        end

        fcg_clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= value;
        end

        assign entries[index] = stored;
    end

    // Credits from the top's receive FIFO
    logic             credit_return;
    logic [COUNT-1:0] credits;

    assign pop = (count != '0) && (credits != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            credit_return <= 1'b0;
            credits <= COUNT'(8 * LANES);
        end else begin
            write_pointer <= write_pointer + POINTER'(writes);
            read_pointer <= read_pointer + POINTER'(pop);
            count <= count + writes - COUNT'(pop);
            credit_return <= out_credit;
            credits <= credits - COUNT'(pop) + COUNT'(credit_return);
        end
    end

    // Output register; the index is 16 * (6k + t) + row
    logic [38:0] head;
    logic [4:0]  tap;

    assign head = entries[read_pointer];
    assign tap = {inst_id, 2'b00} + {1'b0, inst_id, 1'b0} + {2'b00, head[38:36]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_i <= 16'd0;
            out_q <= 16'd0;
            out_index <= 9'd0;
        end else begin
            out_valid <= pop;
            if (pop) begin
                out_i <= head[15:0];
                out_q <= head[31:16];
                out_index <= {tap, head[35:32]};
            end
        end
    end

endmodule
