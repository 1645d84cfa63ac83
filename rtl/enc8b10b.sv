// =============================================================================
// enc8b10b.sv    8b/10b encoder for one byte
// =============================================================================

// code[0] is bit a and code[9] is bit j. Tables hold the code for negative
// running disparity as abcdei and fghj; the positive code is the complement
// wherever the table gives two codes.

module enc8b10b (
    input  logic [7:0] data,
    input  logic       control,
    input  logic       disparity_in,
    output logic [9:0] code,
    output logic       unbalanced
);

    logic [4:0] low;
    logic [2:0] high;
    logic [5:0] six;
    logic [2:0] six_weight;
    logic       six_alternate;
    logic       six_neutral;
    logic       disparity_middle;
    logic [3:0] four;
    logic       four_alternate;
    logic       four_neutral;
    logic       use_a7;
    logic [5:0] six_out;
    logic [3:0] four_out;

    assign low  = data[4:0];
    assign high = data[7:5];

    // -------------------------------------------------------------------------
    // 5b/6b
    // -------------------------------------------------------------------------

    always_comb begin
        case (low)
            5'd0:    six = 6'b100111;
            5'd1:    six = 6'b011101;
            5'd2:    six = 6'b101101;
            5'd3:    six = 6'b110001;
            5'd4:    six = 6'b110101;
            5'd5:    six = 6'b101001;
            5'd6:    six = 6'b011001;
            5'd7:    six = 6'b111000;
            5'd8:    six = 6'b111001;
            5'd9:    six = 6'b100101;
            5'd10:   six = 6'b010101;
            5'd11:   six = 6'b110100;
            5'd12:   six = 6'b001101;
            5'd13:   six = 6'b101100;
            5'd14:   six = 6'b011100;
            5'd15:   six = 6'b010111;
            5'd16:   six = 6'b011011;
            5'd17:   six = 6'b100011;
            5'd18:   six = 6'b010011;
            5'd19:   six = 6'b110010;
            5'd20:   six = 6'b001011;
            5'd21:   six = 6'b101010;
            5'd22:   six = 6'b011010;
            5'd23:   six = 6'b111010;
            5'd24:   six = 6'b110011;
            5'd25:   six = 6'b100110;
            5'd26:   six = 6'b010110;
            5'd27:   six = 6'b110110;
            5'd28:   six = control ? 6'b001111 : 6'b001110;
            5'd29:   six = 6'b101110;
            5'd30:   six = 6'b011110;
            default: six = 6'b101011;
        endcase
    end

    // D.07 is the one balanced group with two codes
    assign six_weight       = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
    assign six_neutral      = six_weight == 3'd3;
    assign six_alternate    = !six_neutral || low == 5'd7;
    assign six_out          = (disparity_in && six_alternate) ? ~six : six;
    assign disparity_middle = disparity_in ^ !six_neutral;

    // -------------------------------------------------------------------------
    // 3b/4b
    // -------------------------------------------------------------------------

    // D.x.A7 avoids a run of five equal bits after x = 17, 18, 20 or 11, 13, 14
    assign use_a7 = (!disparity_middle && (low == 5'd17 || low == 5'd18 || low == 5'd20))
                 || (disparity_middle && (low == 5'd11 || low == 5'd13 || low == 5'd14));

    always_comb begin
        if (control) begin
            case (high)
                3'd0:    four = 4'b1011;
                3'd1:    four = 4'b0110;
                3'd2:    four = 4'b1010;
                3'd3:    four = 4'b1100;
                3'd4:    four = 4'b1101;
                3'd5:    four = 4'b0101;
                3'd6:    four = 4'b1001;
                default: four = 4'b0111;
            endcase
        end else begin
            case (high)
                3'd0:    four = 4'b1011;
                3'd1:    four = 4'b1001;
                3'd2:    four = 4'b0101;
                3'd3:    four = 4'b1100;
                3'd4:    four = 4'b1101;
                3'd5:    four = 4'b1010;
                3'd6:    four = 4'b0110;
                default: four = use_a7 ? 4'b0111 : 4'b1110;
            endcase
        end
    end

    assign four_neutral   = high != 3'd0 && high != 3'd4 && high != 3'd7;
    assign four_alternate = control || !four_neutral || high == 3'd3;
    assign four_out       = (disparity_middle && four_alternate) ? ~four : four;

    // Set when the code group flips the running disparity. It depends on the
    // data alone, so a word's disparity chain can be a prefix XOR.
    assign unbalanced = six_neutral ^ four_neutral;

    // -------------------------------------------------------------------------
    // Code group, bit a first
    // -------------------------------------------------------------------------

    assign code = {four_out[0], four_out[1], four_out[2], four_out[3],
                   six_out[0], six_out[1], six_out[2], six_out[3], six_out[4], six_out[5]};

endmodule
