// =============================================================================
// lane_framer.sv    Transmit start rule, word select and CRC stage
// =============================================================================

module lane_framer (
    input  logic        tx_clk,
    input  logic        tx_rst_n,
    input  logic        loaded,
    input  logic        tx_run,
    input  logic        head_visible,
    input  logic        head_waited,
    input  logic        head_late,
    input  logic [14:0] head_meta,
    output logic        head_start,
    output logic        head_drop,
    output logic        reading,
    output logic [2:0]  payload_index,
    input  logic [63:0] payload_word,
    output logic        next_boundary,
    output logic [63:0] word_data,
    output logic [7:0]  word_control,
    output logic [15:0] sent_count,
    output logic [15:0] dropped_count
);

    localparam logic [63:0] IDLE_DATA      = 64'h0000_0000_0000_1CBC;
    localparam logic [7:0]  IDLE_CONTROL   = 8'h03;
    localparam logic [7:0]  HEADER_CONTROL = 8'h01;
    localparam logic [7:0]  COMMA          = 8'hBC;
    localparam logic [3:0]  TRAILER        = 4'd9;

    logic        in_frame;
    logic [3:0]  position;
    logic        resync;
    logic        restart_pending;
    logic        header_restart;
    logic        frame_free;
    logic        head_resync;
    logic        head_refused;
    logic [63:0] header_data;
    logic [63:0] select_data;
    logic [7:0]  select_control;
    logic        select_header;
    logic        select_trailer;
    logic [31:0] crc;
    logic [31:0] crc_seed;
    logic [31:0] crc_next;

    // -------------------------------------------------------------------------
    // Start and drop rule
    // -------------------------------------------------------------------------

    // head_meta is {flags[2:0], bx[11:0]}, flags[2] is the phase restart
    assign frame_free   = !in_frame || position == TRAILER;
    assign head_resync  = resync || head_meta[14];
    assign head_refused = !loaded || head_late || (head_waited && head_resync);
    assign head_start   = tx_run && head_visible && frame_free && !head_refused;
    assign head_drop    = tx_run && head_visible && head_refused;

    // tx_run is low in reset and while the FIFO clears
    always_ff @(posedge tx_clk) begin
        if (!tx_run || !loaded) begin
            resync <= 1'b1;
        end else if (head_start) begin
            resync <= 1'b0;
        end else if (head_drop) begin
            resync <= head_resync;
        end
    end

    // Restart flag kept for the next frame sent
    // The flagged frame itself is usually dropped by the resync rule, so the
    // flag moves on to whichever frame starts first.
    always_ff @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            restart_pending <= 1'b0;
        end else if (head_start) begin
            restart_pending <= 1'b0;
        end else if (head_drop && head_meta[14]) begin
            restart_pending <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Word select
    // -------------------------------------------------------------------------

    assign header_restart = head_meta[14] | restart_pending;
    assign header_data    = {40'd0, 1'b0, header_restart, head_meta[13:12], head_meta[11:8], head_meta[7:0], COMMA};
    assign reading        = in_frame && position != TRAILER;
    assign payload_index  = position[2:0];

    // A frame runs to its trailer once started; only the own reset cuts it
    always_ff @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            in_frame       <= 1'b0;
            position       <= 4'd0;
            select_data    <= IDLE_DATA;
            select_control <= IDLE_CONTROL;
            select_header  <= 1'b0;
            select_trailer <= 1'b0;
        end else if (reading) begin
            position       <= position + 4'd1;
            select_data    <= payload_word;
            select_control <= 8'h00;
            select_header  <= 1'b0;
            select_trailer <= position == TRAILER - 4'd1;
        end else if (head_start) begin
            in_frame       <= 1'b1;
            position       <= 4'd0;
            select_data    <= header_data;
            select_control <= HEADER_CONTROL;
            select_header  <= 1'b1;
            select_trailer <= 1'b0;
        end else begin
            in_frame       <= 1'b0;
            position       <= 4'd0;
            select_data    <= IDLE_DATA;
            select_control <= IDLE_CONTROL;
            select_header  <= 1'b0;
            select_trailer <= 1'b0;
        end
    end

    assign next_boundary = select_control[0];

    // -------------------------------------------------------------------------
    // CRC and trailer stage
    // -------------------------------------------------------------------------

    assign crc_seed = select_header ? 32'hFFFF_FFFF : crc;

    crc32_word u_crc (
        .crc_in  (crc_seed),
        .data    (select_data),
        .crc_out (crc_next)
    );

    // The trailer slot carries a dummy word that the CRC replaces
    always_ff @(posedge tx_clk) begin
        crc          <= crc_next;
        word_data    <= select_trailer ? {32'd0, ~crc} : select_data;
        word_control <= select_control;
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    always_ff @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            sent_count <= 16'd0;
        end else if (head_start) begin
            sent_count <= sent_count + 16'd1;
        end
    end

    always_ff @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            dropped_count <= 16'd0;
        end else if (head_drop) begin
            dropped_count <= dropped_count + 16'd1;
        end
    end

endmodule
