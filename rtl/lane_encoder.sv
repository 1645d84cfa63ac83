// =============================================================================
// lane_encoder.sv    Eight chained 8b/10b encoders and PHY register
// =============================================================================

module lane_encoder (
    input  logic        tx_clk,
    input  logic        tx_rst_n,
    input  logic [63:0] word_data,
    input  logic [7:0]  word_control,
    output logic [79:0] phy_data
);

    // Idle word encoded from positive disparity. It ends negative, so the
    // first word after reset, encoded from negative, keeps the disparity.
    localparam logic [79:0] RESET_WORD = {{6{10'h0B9}}, 10'h0BC, 10'h283};

    logic [7:0]  byte_disparity;
    logic [7:0]  unbalanced;
    logic [79:0] code;
    logic        disparity;
    logic        word_disparity;

    // Byte i starts from the word's disparity flipped by each unbalanced
    // byte before it, a prefix XOR rather than a ripple through the bytes.
    for (genvar index = 0; index < 8; index++) begin : g_byte
        if (index == 0) begin : g_first
            assign byte_disparity[index] = disparity;
        end else begin : g_next
            assign byte_disparity[index] = disparity ^ (^unbalanced[index-1:0]);
        end

        enc8b10b u_encoder (
            .data         (word_data[8 * index +: 8]),
            .control      (word_control[index]),
            .disparity_in (byte_disparity[index]),
            .code         (code[10 * index +: 10]),
            .unbalanced   (unbalanced[index])
        );
    end

    assign word_disparity = disparity ^ (^unbalanced);

    // Running disparity, 1 for positive
    always_ff @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            disparity <= 1'b0;
            phy_data  <= RESET_WORD;
        end else begin
            disparity <= word_disparity;
            phy_data  <= code;
        end
    end

endmodule
