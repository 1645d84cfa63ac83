// =============================================================================
// mem_write_bus.sv    Bank address, enable and write data registers
// =============================================================================

module mem_write_bus (
    input  logic          clk,
    input  logic          rst_n,
    input  logic [15:0]   address_enable,
    input  logic          address_write,
    input  logic          pair_second,
    input  logic [7:0]    address_row,
    input  logic [255:0]  write_data,
    input  logic          redirect_select,
    input  logic [7:0]    redirect_row,
    output logic [15:0]   bank_enable,
    output logic [15:0]   bank_write,
    output logic [127:0]  bank_address,
    output logic [4095:0] bank_data
);

    // Copy 0 drives banks 0 to 7 and copy 1 banks 8 to 15, one SRAM row each
    logic [15:0]  enable_q;
    logic [7:0]   row_q   [2];
    logic         write_q [2];
    logic [255:0] data_q  [2];

    // Chip enables
    // The second write of a pair is made at the first edge in reset, so that
    // a reset never leaves a row with one new half.
    always_ff @(posedge clk) begin
        if (!rst_n && !(address_write && pair_second)) begin
            enable_q <= '0;
        end else begin
            enable_q <= address_enable;
        end
    end

    // Row, write enable and data copies
    always_ff @(posedge clk) begin
        for (int copy = 0; copy < 2; copy++) begin
            row_q[copy]   <= address_row;
            write_q[copy] <= address_write;
            data_q[copy]  <= write_data;
        end
    end

    // Fan-out to the banks
    // The odd banks take the loop's row whenever a second half is checked,
    // which is the same row when the tag matched.
    always_comb begin
        for (int bank = 0; bank < 16; bank++) begin
            bank_enable[bank]          = enable_q[bank];
            bank_write[bank]           = write_q[bank / 8];
            bank_data[256*bank +: 256] = data_q[bank / 8];
            if (bank % 2 == 1 && redirect_select) begin
                bank_address[8*bank +: 8] = redirect_row;
            end else begin
                bank_address[8*bank +: 8] = row_q[bank / 8];
            end
        end
    end

endmodule
