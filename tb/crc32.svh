// =============================================================================
// crc32.svh    Reflected CRC-32 of IEEE 802.3, byte-wise table
// =============================================================================

class crc32;

  static bit [31:0] table_crc [256];
  static bit        built = 0;

  static function void build();
    bit [31:0] value;
    if (built)
      return;
    for (int i = 0; i < 256; i++) begin
      value = i;
      for (int b = 0; b < 8; b++)
        value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
      table_crc[i] = value;
    end
    built = 1;
  endfunction

  // Start from 32'hFFFFFFFF and invert the result
  static function bit [31:0] update(input bit [31:0] crc, input bit [7:0] value);
    return table_crc[(crc[7:0] ^ value)] ^ (crc >> 8);
  endfunction

endclass
