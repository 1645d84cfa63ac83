// =============================================================================
// lane_bus.sv    Read-bus distribution registers for the lanes
// =============================================================================

module lane_bus (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [255:0] read_data,
    input  logic [7:0]   read_valid,
    input  logic         read_half,
    input  logic [11:0]  read_bx,
    input  logic [2:0]   read_flags,
    output logic [7:0]   lane_valid,
    output logic [255:0] west_data,
    output logic         west_half,
    output logic [11:0]  west_bx,
    output logic [2:0]   west_flags,
    output logic [255:0] east_data,
    output logic         east_half,
    output logic [11:0]  east_bx,
    output logic [2:0]   east_flags
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= '0;
        end else begin
            lane_valid <= read_valid;
        end
    end

    // West copy for lanes 0 to 3
    always_ff @(posedge clk) begin
        west_data  <= read_data;
        west_half  <= read_half;
        west_bx    <= read_bx;
        west_flags <= read_flags;
    end

    // East copy for lanes 4 to 7
    always_ff @(posedge clk) begin
        east_data  <= read_data;
        east_half  <= read_half;
        east_bx    <= read_bx;
        east_flags <= read_flags;
    end

endmodule
