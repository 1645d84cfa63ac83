// =============================================================================
// word_delay.sv    Programmable word delay ahead of the encoder
// =============================================================================

module word_delay #(
    parameter int DEPTH = 10
) (
    input  logic        tx_clk,
    input  logic        tx_rst_n,
    input  logic [4:0]  target_delay,
    input  logic        next_boundary,
    input  logic [63:0] in_data,
    input  logic [7:0]  in_control,
    output logic [63:0] out_data,
    output logic [7:0]  out_control,
    output logic [15:0] replaced_count
);

    // A word is {control[7:0], data[63:0]}; bit 64 is the K flag of byte 0,
    // set in headers and idle words, and bit 65 is set in idle words only.
    localparam logic [71:0] IDLE_WORD = {8'h03, 64'h0000_0000_0000_1CBC};
    localparam int          BOUNDARY  = 64;
    localparam int          IDLE_FLAG = 65;

    logic [71:0]                  line [DEPTH];
    logic [71:0]                  tap [DEPTH + 1];
    logic [DEPTH:0]               ahead_boundary;
    logic [DEPTH-1:0]             lost_header;
    logic [4:0]                   lost_frames;
    logic [4:0]                   delay;
    logic [4:0]                   insert_count;
    logic                         skipping;
    logic                         change;
    logic                         increase;
    logic [71:0]                  selected;
    logic                         boundary_ahead;
    logic [4:0]                   next_delay;
    logic [4:0]                   next_insert;
    logic                         next_skipping;
    logic                         next_output_boundary;
    logic                         force_idle;

    // -------------------------------------------------------------------------
    // Delay line
    // -------------------------------------------------------------------------

    // Tap k holds the word that entered k edges ago, tap 0 is the bypass
    assign tap[0]            = {in_control, in_data};
    assign ahead_boundary[0] = next_boundary;

    for (genvar index = 0; index < DEPTH; index++) begin : g_tap
        assign tap[index + 1]            = line[index];
        assign ahead_boundary[index + 1] = tap[index][BOUNDARY];
        assign lost_header[index]        = tap[index][BOUNDARY] && !tap[index][IDLE_FLAG];
    end

    // Shifts in reset too, so idle words fill it
    always_ff @(posedge tx_clk) begin
        line[0] <= tap[0];
        for (int index = 1; index < DEPTH; index++) begin
            line[index] <= line[index - 1];
        end
    end

    // -------------------------------------------------------------------------
    // Delay change
    // -------------------------------------------------------------------------

    // Decided one edge ahead, from the word that reaches the output next
    always_comb begin
        boundary_ahead = ahead_boundary[0];
        for (int index = 1; index <= DEPTH; index++) begin
            if (int'(delay) == index) begin
                boundary_ahead = ahead_boundary[index];
            end
        end
    end

    assign change   = target_delay != delay && insert_count == 5'd0 && !skipping && boundary_ahead;
    assign increase = target_delay > delay;

    // A decrease skips the words now in taps target to delay-1
    always_comb begin
        lost_frames = '0;
        for (int index = 0; index < DEPTH; index++) begin
            if (lost_header[index] && index >= int'(target_delay) && index < int'(delay)) begin
                lost_frames = lost_frames + 5'd1;
            end
        end
    end

    assign next_delay = change ? target_delay : delay;

    always_comb begin
        if (change && increase) begin
            next_insert = target_delay - delay;
        end else if (insert_count != 5'd0) begin
            next_insert = insert_count - 5'd1;
        end else begin
            next_insert = 5'd0;
        end
    end

    // After a decrease the rest of a cut frame is replaced until a boundary
    always_comb begin
        if (change && !increase) begin
            next_skipping = 1'b1;
        end else begin
            next_skipping = skipping && !selected[BOUNDARY];
        end
    end

    always_comb begin
        next_output_boundary = ahead_boundary[0];
        for (int index = 1; index <= DEPTH; index++) begin
            if (int'(next_delay) == index) begin
                next_output_boundary = ahead_boundary[index];
            end
        end
    end

    // The idle select is registered a word ahead to keep it off the path
    // from the delay line through the encoders.
    always_ff @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            delay        <= 5'd0;
            insert_count <= 5'd0;
            skipping     <= 1'b0;
            force_idle   <= 1'b0;
        end else begin
            delay        <= next_delay;
            insert_count <= next_insert;
            skipping     <= next_skipping;
            force_idle   <= next_insert != 5'd0 || (next_skipping && !next_output_boundary);
        end
    end

    always_ff @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            replaced_count <= 16'd0;
        end else if (change && !increase) begin
            replaced_count <= replaced_count + 16'(lost_frames);
        end
    end

    // -------------------------------------------------------------------------
    // Output select
    // -------------------------------------------------------------------------

    always_comb begin
        selected = tap[0];
        for (int index = 1; index <= DEPTH; index++) begin
            if (int'(delay) == index) begin
                selected = tap[index];
            end
        end
    end

    assign {out_control, out_data} = force_idle ? IDLE_WORD : selected;

endmodule
