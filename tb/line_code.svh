// =============================================================================
// line_code.svh    8b/10b encoder tables and checking decoder
// =============================================================================

class line_code;

  // Decode table entry: [10] valid, [9] K, [8] running disparity out, [7:0] byte
  static bit [10:0] decode_table [2048];
  static bit        built = 0;

  // 5b/6b and 3b/4b codes for negative disparity, written abcdei and fghj
  static function bit [5:0] code_6b(input int x);
    bit [5:0] table_6b [32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return table_6b[x];
  endfunction

  static function bit [3:0] code_4b(input int y, input bit k);
    bit [3:0] data_4b [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    bit [3:0] control_4b [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
    return k ? control_4b[y] : data_4b[y];
  endfunction

  static function int ones(input bit [5:0] value);
    int count = 0;
    for (int i = 0; i < 6; i++) count += value[i];
    return count;
  endfunction

  // Encode one byte; rd 0 is negative
  static function bit [9:0] encode(input bit [7:0] value, input bit k, input bit rd_in, output bit rd_out);
    bit [5:0] c6;
    bit [3:0] c4;
    bit       rd6;
    bit       alternate;
    int       x;
    int       y;
    x = value[4:0];
    y = value[7:5];

    c6 = (k && x == 28) ? 6'b001111 : code_6b(x);
    if (rd_in && (ones(c6) != 3 || (x == 7 && !k)))
      c6 = ~c6;
    rd6 = rd_in ^ (ones(c6) != 3);

    if (!k && y == 7) begin
      alternate = (!rd6 && (x == 17 || x == 18 || x == 20)) || (rd6 && (x == 11 || x == 13 || x == 14));
      c4 = alternate ? 4'b0111 : 4'b1110;
      if (rd6)
        c4 = ~c4;
    end else begin
      c4 = code_4b(y, k);
      if (rd6 && (k || ones({2'b00, c4}) != 2 || y == 3))
        c4 = ~c4;
    end
    rd_out = rd6 ^ (ones({2'b00, c4}) != 2);

    return {c4[0], c4[1], c4[2], c4[3], c6[0], c6[1], c6[2], c6[3], c6[4], c6[5]};
  endfunction

  static function void add(input bit [7:0] value, input bit k);
    bit [9:0] code;
    bit       rd_out;
    for (int rd = 0; rd < 2; rd++) begin
      code = encode(value, k, rd[0], rd_out);
      if (decode_table[{rd[0], code}][10])
        tb_fail($sformatf("8b/10b table: code %03h used twice", code));
      decode_table[{rd[0], code}] = {1'b1, k, rd_out, value};
    end
  endfunction

  static function void build();
    bit [7:0] control [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
    if (built)
      return;
    for (int i = 0; i < 2048; i++)
      decode_table[i] = '0;
    for (int v = 0; v < 256; v++)
      add(v[7:0], 1'b0);
    foreach (control[i])
      add(control[i], 1'b1);
    built = 1;
  endfunction

  // Decode with disparity check; returns 0 for a code that is invalid at rd
  static function bit decode(input bit [9:0] code, inout bit rd, output bit [7:0] value, output bit k);
    bit [10:0] entry;
    entry = decode_table[{rd, code}];
    value = entry[7:0];
    k     = entry[9];
    if (!entry[10])
      return 0;
    rd = entry[8];
    return 1;
  endfunction

  // Running disparity under which a code is valid, for realignment
  static function bit valid_at(input bit [9:0] code, input bit rd);
    return decode_table[{rd, code}][10];
  endfunction

endclass
