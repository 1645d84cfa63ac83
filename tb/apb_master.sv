// =============================================================================
// apb_master.sv    APB3 master with reset-aware access checks
// =============================================================================

`timescale 1ns/1ps

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import injector_tb_pkg::*;

  int  edges_since_release = 0;
  bit  busy = 0;
  int  transfers = 0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // Slave outputs before each rising edge
  // They change only at rising edges, except that pready falls as soon as
  // presetn asserts, so they are taken at the falling edge and pready is
  // cleared with the reset.  Reading them after the rising edge would race
  // with the slave's own registers at that edge.
  logic        ready_before = 1'b0;
  logic [31:0] rdata_before = '0;
  logic        error_before = 1'b0;

  always @(negedge pclk) begin
    ready_before = pready;
    rdata_before = prdata;
    error_before = pslverr;
  end

  always @(negedge presetn)
    ready_before = 1'b0;

  // No transfer completes in reset or at edges r and r+1 after it
  always @(posedge pclk) begin
    if (!presetn)
      edges_since_release <= 0;
    else if (edges_since_release < 1000)
      edges_since_release <= edges_since_release + 1;
    if (psel && penable && ready_before === 1'b1 && (!presetn || edges_since_release < 2))
      tb_fail($sformatf("APB transfer to %03h completed %0d pclk edges after presetn released", paddr,
                        edges_since_release));
  end

  // Drives change a short hold time after the rising edge, never at it.
  // The slave's clock comes through the clock mux, and a change made at the
  // edge itself can reach the slave before that edge in the simulator.
  localparam real HOLD_NS = 0.1;

  // One transfer; now = 1 drives the setup phase at once instead of after an edge
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit now,
                          output bit [31:0] read_data, output bit error);
    int waited;
    wait (!busy);
    busy = 1;
    if (!now)
      @(posedge pclk);
    #(HOLD_NS);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #(HOLD_NS);
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 400) begin
        tb_fail($sformatf("APB transfer to %03h got no pready in 400 cycles", address));
        break;
      end
    end while (ready_before !== 1'b1);
    read_data = rdata_before;
    error     = error_before;
    if ($isunknown(rdata_before) && !write)
      tb_fail($sformatf("APB read of %03h returned unknown bits %08h", address, rdata_before));
    if ($isunknown(error_before))
      tb_fail($sformatf("APB transfer to %03h has an unknown pslverr", address));
    #(HOLD_NS);
    psel    = 1'b0;
    penable = 1'b0;
    transfers++;
    busy = 0;
  endtask

endmodule
