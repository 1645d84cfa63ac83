// =============================================================================
// load_driver.sv    Load port source with random ld_valid gaps
// =============================================================================

`timescale 1ns/1ps

module load_driver (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         ld_valid,
  output logic [11:0]  ld_addr,
  output logic [255:0] ld_data,
  input  logic         ld_ready
);

  import injector_tb_pkg::*;

  longint edge_count = 0;
  int     accepted = 0;
  bit     check_ready = 0;
  real    core_low_ns = 0.0;

  initial begin
    ld_valid = 1'b0;
    ld_addr  = '0;
    ld_data  = '0;
  end

  always @(posedge core_clk) begin
    edge_count++;

    // Ready is gated by the reset from the moment it asserts
    if (check_ready && ld_ready !== 1'b0 && !core_rst_n && $realtime > core_low_ns + 0.05)
      tb_fail($sformatf("ld_ready is %b at a core_clk edge %0.3f ns after core_rst_n fell", ld_ready,
                        $realtime - core_low_ns));
    if (check_ready && $isunknown(ld_ready))
      tb_fail("ld_ready is unknown");

    if (ld_valid && ld_ready === 1'b1) begin
      board.book.accepted(loads.beats[0].address, loads.beats[0].version, loads.beats[0].tag, edge_count, $realtime);
      void'(loads.beats.pop_front());
      accepted++;
    end
    board.book.tick(edge_count);

    if (ld_valid && ld_ready !== 1'b1) begin
      // Held until accepted
    end else if (loads.beats.size() == 0) begin
      ld_valid <= 1'b0;
    end else if (loads.beats[0].gap > 0) begin
      loads.beats[0].gap--;
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= 1'b1;
      ld_addr  <= loads.beats[0].address;
      ld_data  <= loads.beats[0].data;
    end
  end

  task automatic drain(input real limit_ns);
    real start_ns;
    start_ns = $realtime;
    while (loads.beats.size() > 0 || ld_valid) begin
      @(posedge core_clk);
      if ($realtime - start_ns > limit_ns) begin
        tb_fail($sformatf("load port took no beat for %0.0f ns with %0d beats waiting", limit_ns, loads.beats.size()));
        break;
      end
    end
    repeat (2 * PAIR_TIMEOUT + LOAD_LATENCY) @(posedge core_clk);
  endtask

endmodule
