// =============================================================================
// half_data.svh    Self-describing half-frame contents for the load port
// =============================================================================

// Bytes 0-1 version, 2 link, 3 row written, 4 half, 5-30 hash, 31 tag or hash.
class half_data;

  static function bit [31:0] mix(input bit [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  static function bit [255:0] make(input int link, input int row, input int half, input int version, input int tag);
    bit [255:0] data;
    bit [31:0]  state;
    data          = '0;
    data[15:0]    = version[15:0];
    data[23:16]   = link[7:0];
    data[31:24]   = row[7:0];
    data[39:32]   = half[7:0];
    state         = 32'h9E3779B9 ^ {link[3:0], half[0], row[7:0], 3'b000, version[15:0]};
    state         = mix(state ^ 32'h5BD1E995);
    for (int i = 5; i < 32; i++) begin
      state = mix(state);
      data[8*i +: 8] = state[15:8] ^ state[31:24];
    end
    if (half == 0)
      data[255:248] = tag[7:0];
    return data;
  endfunction

  // Fields of a half and whether its hash bytes are intact
  static function bit parse(input bit [255:0] data, output int link, output int row, output int half,
                            output int version, output int tag);
    bit [255:0] expected;
    version = data[15:0];
    link    = data[23:16];
    row     = data[31:24];
    half    = data[39:32];
    tag     = data[255:248];
    if (link > 7 || half > 1)
      return 0;
    expected = make(link, row, half, version, tag);
    return expected == data;
  endfunction

endclass
