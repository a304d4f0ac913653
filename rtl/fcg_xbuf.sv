// x buffer of one lane: two banks of 16 complex values, one filled while the
// other is read. The interpolator fills the banks in turn and marks each one
// full; the lane releases a bank when its last x of the tap has been read.
module fcg_xbuf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        write,
    input  logic [3:0]  write_index,
    input  logic [31:0] write_data,
    input  logic        fill_done,
    output logic        fill_ready,

    input  logic        read_bank,
    input  logic [3:0]  read_index,
    output logic [31:0] read_data,
    input  logic        read_done,
    output logic [1:0]  full
);

    logic fill_bank;

    assign fill_ready = !full[fill_bank];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bank <= 1'b0;
            full <= 2'b00;
        end else begin
            if (read_done) begin
                full[read_bank] <= 1'b0;
            end
            if (fill_done) begin
                full[fill_bank] <= 1'b1;
                fill_bank <= !fill_bank;
            end
        end
    end

    // Banks, one clock gate per complex entry; entry 16 b + j is x_j of bank b
    logic [31:0] entries [32];

    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        logic        entry_clk;
        logic [31:0] value;

        fcg_clock_gate u_gate (
            .clk       (clk),
            .enable    (write && ({fill_bank, write_index} == 5'(entry))),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= write_data;
        end

        assign entries[entry] = value;
    end

    assign read_data = entries[{read_bank, read_index}];

endmodule
