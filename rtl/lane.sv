// =============================================================================
// lane.sv    Transmit lane from read bus to PHY word
// =============================================================================

module lane #(
    parameter int WORD_DELAY_DEPTH = 16
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         tx_clk,
    input  logic         tx_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    // Read bus
    input  logic         rd_valid,
    input  logic         rd_half,
    input  logic [255:0] rd_data,
    input  logic [11:0]  rd_bx,
    input  logic [2:0]   rd_flags,

    // Configuration and status
    input  logic [4:0]   cfg_delay,
    input  logic         cfg_req,
    output logic         cfg_ack,
    output logic         cfg_loaded,
    output logic [47:0]  sts_data,
    output logic         sts_req,
    input  logic         sts_ack,

    // PHY
    output logic [79:0]  phy_data
);

    logic         fifo_full;
    logic         fifo_run;
    logic         commit;
    logic [526:0] commit_data;

    logic         tx_reset_n;
    logic [4:0]   target_delay;
    logic         config_strobe;
    logic         tx_run;
    logic         head_visible;
    logic         head_waited;
    logic         head_late;
    logic [14:0]  head_meta;
    logic         head_start;
    logic         head_drop;
    logic         reading;
    logic [2:0]   payload_index;
    logic [63:0]  payload_word;
    logic         next_boundary;
    logic [63:0]  frame_data;
    logic [7:0]   frame_control;
    logic [63:0]  delayed_data;
    logic [7:0]   delayed_control;
    logic [15:0]  sent_count;
    logic [15:0]  dropped_count;
    logic [15:0]  replaced_count;
    logic         status_busy;

    // Chains are stitched after placement
    assign scan_out = 4'd0;

    // =========================================================================
    // Core side
    // =========================================================================

    lane_in u_in (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .scan_en     (scan_en),
        .rd_valid    (rd_valid),
        .rd_half     (rd_half),
        .rd_data     (rd_data),
        .rd_bx       (rd_bx),
        .rd_flags    (rd_flags),
        .fifo_full   (fifo_full),
        .fifo_run    (fifo_run),
        .commit      (commit),
        .commit_data (commit_data)
    );

    lane_fifo u_fifo (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .commit        (commit),
        .commit_data   (commit_data),
        .full          (fifo_full),
        .core_run      (fifo_run),
        .tx_clk        (tx_clk),
        .tx_rst_n      (tx_reset_n),
        .tx_run        (tx_run),
        .head_visible  (head_visible),
        .head_waited   (head_waited),
        .head_late     (head_late),
        .head_meta     (head_meta),
        .head_start    (head_start),
        .head_drop     (head_drop),
        .reading       (reading),
        .payload_index (payload_index),
        .payload_word  (payload_word)
    );

    // =========================================================================
    // Transmit side
    // =========================================================================

    reset_sync u_tx_reset (
        .clk       (tx_clk),
        .rst_n_in  (tx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (tx_reset_n)
    );

    // Configuration receive
    hs_receive #(
        .WIDTH       (5),
        .RESET_VALUE (5'd0)
    ) u_config_receive (
        .clk     (tx_clk),
        .rst_n   (tx_reset_n),
        .req_in  (cfg_req),
        .held_in (cfg_delay),
        .ack     (cfg_ack),
        .data    (target_delay),
        .strobe  (config_strobe)
    );

    always_ff @(posedge tx_clk) begin
        if (!tx_reset_n) begin
            cfg_loaded <= 1'b0;
        end else if (config_strobe) begin
            cfg_loaded <= 1'b1;
        end
    end

    lane_framer u_framer (
        .tx_clk        (tx_clk),
        .tx_rst_n      (tx_reset_n),
        .loaded        (cfg_loaded),
        .tx_run        (tx_run),
        .head_visible  (head_visible),
        .head_waited   (head_waited),
        .head_late     (head_late),
        .head_meta     (head_meta),
        .head_start    (head_start),
        .head_drop     (head_drop),
        .reading       (reading),
        .payload_index (payload_index),
        .payload_word  (payload_word),
        .next_boundary (next_boundary),
        .word_data     (frame_data),
        .word_control  (frame_control),
        .sent_count    (sent_count),
        .dropped_count (dropped_count)
    );

    word_delay #(
        .DEPTH (WORD_DELAY_DEPTH)
    ) u_delay (
        .tx_clk         (tx_clk),
        .tx_rst_n       (tx_reset_n),
        .target_delay   (target_delay),
        .next_boundary  (next_boundary),
        .in_data        (frame_data),
        .in_control     (frame_control),
        .out_data       (delayed_data),
        .out_control    (delayed_control),
        .replaced_count (replaced_count)
    );

    lane_encoder u_encoder (
        .tx_clk       (tx_clk),
        .tx_rst_n     (tx_reset_n),
        .word_data    (delayed_data),
        .word_control (delayed_control),
        .phy_data     (phy_data)
    );

    // Status snapshots, one after another
    // Guard of three pclk cycles in tx cycles, plus the way back
    hs_send #(
        .WIDTH (48),
        .GUARD (16)
    ) u_status_send (
        .clk    (tx_clk),
        .rst_n  (tx_reset_n),
        .start  (!status_busy),
        .data   ({replaced_count, dropped_count, sent_count}),
        .busy   (status_busy),
        .req    (sts_req),
        .held   (sts_data),
        .ack_in (sts_ack)
    );

endmodule
