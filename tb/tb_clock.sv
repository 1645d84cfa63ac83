// =============================================================================
// tb_clock.sv    Clock source with period, phase and edge jitter
// =============================================================================

`timescale 1ns/1ps

module tb_clock (
  input  int   index,
  output logic clk
);

  import injector_tb_pkg::*;

  real ideal_ns;
  real rise_ns;
  real jitter;
  int  draw;

  initial begin
    clk = 1'b0;
    #0;
    ideal_ns = clock_phase_ns[index];
    forever begin
      if (!clock_enable[index]) begin
        clk = 1'b0;
        wait (clock_enable[index]);
        ideal_ns = $realtime + clock_phase_ns[index];
      end

      // Edges follow an ideal grid so that jitter never accumulates
      jitter = 0.0;
      if (clock_jitter_ns[index] > 0.0) begin
        draw   = $urandom % 2001;
        jitter = clock_jitter_ns[index] * (draw - 1000) / 1000.0;
      end
      rise_ns = ideal_ns + jitter;
      if (rise_ns > $realtime)
        #(rise_ns - $realtime);
      clk = 1'b1;
      if (ideal_ns + clock_period_ns[index] / 2.0 > $realtime)
        #(ideal_ns + clock_period_ns[index] / 2.0 - $realtime);
      clk = 1'b0;
      ideal_ns += clock_period_ns[index];
    end
  end

endmodule
