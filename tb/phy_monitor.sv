// =============================================================================
// phy_monitor.sv    Decoder and frame parser of one PHY port
// =============================================================================

`timescale 1ns/1ps

module phy_monitor (
  input  int          lane,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic [79:0] phy_data
);

  import injector_tb_pkg::*;

  real       edge_ns = 0.0;
  real       reset_low_ns = -1.0;
  real       reset_high_ns = -1.0e9;
  bit        rd = 1'b0;
  bit        rd_known = 1'b0;
  int        position = 0;      // 0 outside a frame, else words of the frame seen
  real       header_ns;
  int        header_bx;
  bit [3:0]  header_flags;
  bit [31:0] crc;
  bit [511:0] payload;
  int        words = 0;
  int        idle_words = 0;
  int        cut_frames = 0;
  int        code_errors = 0;

  always @(posedge tx_clk)
    edge_ns = $realtime;

  always @(negedge tx_rst_n)
    reset_low_ns = $realtime;

  always @(posedge tx_rst_n)
    reset_high_ns = $realtime;

  // Transmit reset window: disparity may restart and a frame may be cut
  function automatic bit in_reset_window();
    return !tx_rst_n || edge_ns < reset_high_ns + 4.0 * board.tx_period_ns[lane];
  endfunction

  always @(negedge tx_clk) begin
    bit [7:0]  bytes [8];
    bit [7:0]  k_flags;
    bit [7:0]  value;
    bit        k;
    bit        ok;
    bit        is_idle;
    bit        is_header;
    bit [31:0] final_crc;

    if (!monitor_on[lane]) begin
      rd_known = 0;
      position = 0;
    end else if ($isunknown(phy_data)) begin
      tb_fail($sformatf("lane %0d: phy_data has unknown bits %020h", lane, phy_data));
    end else begin
      words++;

      // Running disparity: take the first word's from its first code group
      if (!rd_known) begin
        rd       = line_code::valid_at(phy_data[9:0], 1'b1);
        rd_known = 1;
      end

      ok = 1;
      for (int i = 0; i < 8; i++) begin
        if (!line_code::decode(phy_data[10*i +: 10], rd, value, k)) begin
          if (in_reset_window() && line_code::valid_at(phy_data[10*i +: 10], !rd)) begin
            rd = !rd;
            void'(line_code::decode(phy_data[10*i +: 10], rd, value, k));
          end else begin
            code_errors++;
            ok = 0;
            tb_fail($sformatf("lane %0d: code group %0d %03h invalid at %0s disparity (word %020h)", lane, i,
                              phy_data[10*i +: 10], rd ? "positive" : "negative", phy_data));
            rd_known = 0;
            break;
          end
        end
        bytes[i]   = value;
        k_flags[i] = k;
      end

      if (ok) begin
        is_idle   = k_flags == 8'h03 && bytes[0] == 8'hBC && bytes[1] == 8'h1C && bytes[2] == 0 && bytes[3] == 0
                 && bytes[4] == 0 && bytes[5] == 0 && bytes[6] == 0 && bytes[7] == 0;
        is_header = k_flags == 8'h01 && bytes[0] == 8'hBC && bytes[3] == 0 && bytes[4] == 0 && bytes[5] == 0
                 && bytes[6] == 0 && bytes[7] == 0;
        if (is_idle)
          idle_words++;

        // Idle from the first edge after a transmit reset asserts
        if (!tx_rst_n && edge_ns > reset_low_ns && !is_idle)
          tb_fail($sformatf("lane %0d: word %020h during transmit reset is not idle", lane, phy_data));

        if (k_flags != 0 && !is_idle && !is_header)
          tb_fail($sformatf("lane %0d: control characters %02h in a word that is neither idle nor header", lane,
                            k_flags));

        if (position == 0) begin
          if (is_header) begin
            position     = 1;
            header_ns    = edge_ns;
            header_bx    = {bytes[2][3:0], bytes[1]};
            header_flags = bytes[2][7:4];
            crc          = 32'hFFFFFFFF;
            for (int i = 0; i < 8; i++)
              crc = crc32::update(crc, bytes[i]);
          end else if (!is_idle && k_flags == 0) begin
            tb_fail($sformatf("lane %0d: data word %020h outside a frame", lane, phy_data));
          end
        end else if (is_idle || is_header) begin
          // A frame cut short is only allowed at a transmit reset
          cut_frames++;
          if (!in_reset_window())
            tb_fail($sformatf("lane %0d: frame BX %0d cut after %0d words by %0s", lane, header_bx, position,
                              is_idle ? "an idle word" : "a header"));
          board.cut(lane, header_bx);
          position = 0;
          if (is_header)
            tb_fail($sformatf("lane %0d: header inside frame BX %0d", lane, header_bx));
        end else if (position <= 8) begin
          for (int i = 0; i < 8; i++) begin
            payload[64*(position-1) + 8*i +: 8] = bytes[i];
            crc = crc32::update(crc, bytes[i]);
          end
          position++;
        end else begin
          // Trailer
          final_crc = ~crc;
          if ({bytes[3], bytes[2], bytes[1], bytes[0]} != final_crc || bytes[4] != 0 || bytes[5] != 0
              || bytes[6] != 0 || bytes[7] != 0)
            tb_fail($sformatf("lane %0d: frame BX %0d trailer %02h%02h%02h%02h%02h%02h%02h%02h, CRC should be %08h",
                              lane, header_bx, bytes[7], bytes[6], bytes[5], bytes[4], bytes[3], bytes[2], bytes[1],
                              bytes[0], final_crc));
          else
            board.frame(lane, header_ns, header_bx, header_flags, payload);
          position = 0;
        end
      end else begin
        position = 0;
      end
    end
  end

endmodule
