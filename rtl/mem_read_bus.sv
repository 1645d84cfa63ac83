// =============================================================================
// mem_read_bus.sv    Gather of the bank outputs into the read register
// =============================================================================

module mem_read_bus (
    input  logic          clk,
    input  logic [4095:0] bank_data,
    output logic [255:0]  read_data
);

    logic [255:0] gathered;

    // Each bank gates its own output with the registered select of its read,
    // so at most one term is nonzero and an OR completes the one-hot gather.
    always_comb begin
        gathered = '0;
        for (int bank = 0; bank < 16; bank++) begin
            gathered = gathered | bank_data[256*bank +: 256];
        end
    end

    always_ff @(posedge clk) begin
        read_data <= gathered;
    end

endmodule
