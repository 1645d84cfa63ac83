// =============================================================================
// crc32_word.sv    CRC-32 update over one 64-bit word
// =============================================================================

// Reflected IEEE 802.3 polynomial, byte 0 and bit 0 first, as zlib

module crc32_word (
    input  logic [31:0] crc_in,
    input  logic [63:0] data,
    output logic [31:0] crc_out
);

    localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

    always_comb begin
        crc_out = crc_in;
        for (int index = 0; index < 64; index++) begin
            crc_out = (crc_out >> 1) ^ ((crc_out[0] ^ data[index]) ? POLYNOMIAL : 32'd0);
        end
    end

endmodule
