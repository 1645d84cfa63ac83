// =============================================================================
// mem_loop.sv    Tag gather, compare and redirected row
// =============================================================================

module mem_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] even_tags,
    input  logic        check,
    input  logic [7:0]  index,
    input  logic [7:0]  sum,
    output logic        select,
    output logic [7:0]  row,
    output logic [7:0]  tag,
    output logic        redirect
);

    logic [7:0] gathered;
    logic       check_q;
    logic [7:0] tag_q;
    logic [7:0] index_q;
    logic [7:0] sum_q;

    // Tag byte gather
    // Each even bank's output is zero unless it was read at the last edge,
    // so an OR of the eight tag bytes selects the bank that was read.
    always_comb begin
        gathered = '0;
        for (int bank = 0; bank < 8; bank++) begin
            gathered = gathered | even_tags[8*bank +: 8];
        end
    end

    // Loop registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_q <= 1'b0;
        end else begin
            check_q <= check;
        end
    end

    always_ff @(posedge clk) begin
        tag_q   <= gathered;
        index_q <= index;
        sum_q   <= sum;
    end

    // Compare and redirected row
    // sum_q holds row + index, so sum_q - tag_q is the second-half row in
    // both outcomes: it equals the row itself when the tag matches.  The odd
    // banks' address mux can then select on check_q alone.
    assign select   = check_q;
    assign row      = sum_q - tag_q;
    assign tag      = tag_q;
    assign redirect = check_q & (tag_q != index_q);

endmodule
