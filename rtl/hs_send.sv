// =============================================================================
// hs_send.sv    Source side of a held-word transfer
// =============================================================================

module hs_send #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic [WIDTH-1:0] data,
    output logic             busy,
    output logic             req,
    output logic [WIDTH-1:0] held,
    input  logic             ack_in
);

    logic ack_sync;

    sync_bit #(.WIDTH(1)) u_sync_ack (
        .clk (clk),
        .d   (ack_in),
        .q   (ack_sync)
    );

    assign busy = req | ack_sync;

    // Four-phase request
    // A reset never cuts a transfer in flight: the held word and the request
    // stay as they are until the acknowledge has come and gone, so the far
    // side always takes a word that was written.
    always_ff @(posedge clk) begin
        if (!rst_n && !busy) begin
            req  <= 1'b0;
            held <= '0;
        end else if (req && ack_sync) begin
            req <= 1'b0;
        end else if (rst_n && !busy && start) begin
            req  <= 1'b1;
            held <= data;
        end
    end

endmodule
