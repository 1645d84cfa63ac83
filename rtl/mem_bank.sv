// =============================================================================
// mem_bank.sv    Playback SRAM bank with read gate
// =============================================================================

module mem_bank (
    input  logic         clk,
    input  logic         test_mode,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);

    logic         sram_ce;
    logic [255:0] sram_rdata;
    logic         read_q;

    // Chip enable off in scan shift
    assign sram_ce = ce & ~test_mode;

    fakeram7_256x256 u_sram (
        .rd_out  (sram_rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (sram_ce)
    );

    // Read gate
    // The macro's output is undefined after an idle or write cycle, so it is
    // passed on only in the cycle after a read of this bank.
    always_ff @(posedge clk) begin
        read_q <= sram_ce & ~we;
    end

    assign rdata = sram_rdata & {256{read_q}};

endmodule
