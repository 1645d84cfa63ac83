// =============================================================================
// ICGx1_ASAP7_75t_R.sv    Simulation model of the kit's clock gate
// =============================================================================

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
