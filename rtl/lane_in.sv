// =============================================================================
// lane_in.sv    Lane input register, half pairing and commit
// =============================================================================

module lane_in (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic         rd_valid,
    input  logic         rd_half,
    input  logic [255:0] rd_data,
    input  logic [11:0]  rd_bx,
    input  logic [2:0]   rd_flags,
    input  logic         fifo_full,
    input  logic         fifo_run,
    output logic         commit,
    output logic [526:0] commit_data
);

    logic         input_valid;
    logic         input_half;
    logic [255:0] input_data;
    logic [11:0]  input_bx;
    logic [2:0]   input_flags;
    logic         first_load;
    logic         first_clock;
    logic [255:0] first_data;
    logic         first_held;

    // -------------------------------------------------------------------------
    // Input register
    // -------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= rd_valid;
        end
    end

    // Qualified by input_valid
    always_ff @(posedge core_clk) begin
        input_half  <= rd_half;
        input_data  <= rd_data;
        input_bx    <= rd_bx;
        input_flags <= rd_flags;
    end

    // -------------------------------------------------------------------------
    // First-half holder
    // -------------------------------------------------------------------------

    assign first_load = input_valid && !input_half;

    clock_gate u_first_gate (
        .clk     (core_clk),
        .enable  (first_load),
        .scan_en (scan_en),
        .gclk    (first_clock)
    );

    always_ff @(posedge first_clock) begin
        first_data <= input_data;
    end

    // A new first half replaces a held one, so a cut pair is dropped whole
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            first_held <= 1'b0;
        end else if (input_valid) begin
            first_held <= !input_half;
        end
    end

    // -------------------------------------------------------------------------
    // Commit
    // -------------------------------------------------------------------------

    assign commit      = input_valid && input_half && first_held && fifo_run && !fifo_full;
    assign commit_data = {input_flags, input_bx, input_data, first_data};

endmodule
