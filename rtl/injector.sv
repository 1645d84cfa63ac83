// =============================================================================
// injector.sv    Orbit-synchronous playback injector, top level
// =============================================================================

module injector #(
    parameter int WORD_DELAY_DEPTH = 16
) (
    // Clocks and resets
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         tx_clk0,
    input  logic         tx_clk1,
    input  logic         tx_clk2,
    input  logic         tx_clk3,
    input  logic         tx_clk4,
    input  logic         tx_clk5,
    input  logic         tx_clk6,
    input  logic         tx_clk7,
    input  logic         tx_rst0_n,
    input  logic         tx_rst1_n,
    input  logic         tx_rst2_n,
    input  logic         tx_rst3_n,
    input  logic         tx_rst4_n,
    input  logic         tx_rst5_n,
    input  logic         tx_rst6_n,
    input  logic         tx_rst7_n,

    // Load port
    input  logic         ld_valid,
    input  logic [11:0]  ld_addr,
    input  logic [255:0] ld_data,
    output logic         ld_ready,

    // Timing inputs
    input  logic         ttc_orbit,
    input  logic         ttc_bx_reset,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // PHY
    output logic [79:0]  phy0_data,
    output logic [79:0]  phy1_data,
    output logic [79:0]  phy2_data,
    output logic [79:0]  phy3_data,
    output logic [79:0]  phy4_data,
    output logic [79:0]  phy5_data,
    output logic [79:0]  phy6_data,
    output logic [79:0]  phy7_data,

    // Test
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [35:0]  scan_in,
    output logic [35:0]  scan_out
);


    // -------------------------------------------------------------------------
    // Clock muxes and reset synchronizers
    // -------------------------------------------------------------------------

    logic       core_clock;
    logic       apb_clock;
    logic [7:0] tx_clock;
    logic       core_reset_n;
    logic       apb_reset_n;

    clock_mux u_core_clock_mux (
        .clk       (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clock)
    );

    clock_mux u_apb_clock_mux (
        .clk       (pclk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (apb_clock)
    );

    clock_mux u_tx_clock_mux0 (
        .clk       (tx_clk0),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (tx_clock[0])
    );

    clock_mux u_tx_clock_mux1 (
        .clk       (tx_clk1),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (tx_clock[1])
    );

    clock_mux u_tx_clock_mux2 (
        .clk       (tx_clk2),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (tx_clock[2])
    );

    clock_mux u_tx_clock_mux3 (
        .clk       (tx_clk3),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (tx_clock[3])
    );

    clock_mux u_tx_clock_mux4 (
        .clk       (tx_clk4),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (tx_clock[4])
    );

    clock_mux u_tx_clock_mux5 (
        .clk       (tx_clk5),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (tx_clock[5])
    );

    clock_mux u_tx_clock_mux6 (
        .clk       (tx_clk6),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (tx_clock[6])
    );

    clock_mux u_tx_clock_mux7 (
        .clk       (tx_clk7),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (tx_clock[7])
    );

    reset_sync #(
        .STAGES (3)
    ) u_core_reset (
        .clk       (core_clock),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    reset_sync u_apb_reset (
        .clk       (apb_clock),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_reset_n)
    );

    // -------------------------------------------------------------------------
    // APB slave and core configuration
    // -------------------------------------------------------------------------

    logic         config_req;
    logic [122:0] config_held;
    logic         config_ack;
    logic         core_loaded;
    logic         status_req;
    logic [139:0] status_held;
    logic         status_ack;
    logic [39:0]  lane_delay;
    logic [7:0]   lane_config_req;
    logic [7:0]   lane_config_ack;
    logic [7:0]   lane_loaded;
    logic [383:0] lane_status_data;
    logic [7:0]   lane_status_req;
    logic [7:0]   lane_status_ack;

    apb_regs #(
        .WORD_DELAY_DEPTH (WORD_DELAY_DEPTH)
    ) u_apb_regs (
        .clk              (apb_clock),
        .rst_n            (apb_reset_n),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .config_req       (config_req),
        .config_held      (config_held),
        .config_ack       (config_ack),
        .core_loaded      (core_loaded),
        .status_req       (status_req),
        .status_held      (status_held),
        .status_ack       (status_ack),
        .lane_delay       (lane_delay),
        .lane_config_req  (lane_config_req),
        .lane_config_ack  (lane_config_ack),
        .lane_loaded      (lane_loaded),
        .lane_status_data (lane_status_data),
        .lane_status_req  (lane_status_req),
        .lane_status_ack  (lane_status_ack)
    );

    logic        boundary;
    logic        play_enable;
    logic        load_enable;
    logic        tag_check_enable;
    logic [11:0] window_start;
    logic [11:0] bx_preset;
    logic [11:0] orbit_bx;
    logic [95:0] offsets;
    logic [95:0] offsets_pending;
    logic        apply;
    logic [15:0] slip_count;
    logic [15:0] bx_reset_count;
    logic [15:0] pair_count;
    logic [15:0] alone_count;
    logic [11:0] bx_now;
    logic [63:0] slips;

    core_cfg u_core_cfg (
        .clk              (core_clock),
        .rst_n            (core_reset_n),
        .config_req       (config_req),
        .config_held      (config_held),
        .config_ack       (config_ack),
        .loaded           (core_loaded),
        .boundary         (boundary),
        .play_enable      (play_enable),
        .load_enable      (load_enable),
        .tag_check_enable (tag_check_enable),
        .window_start     (window_start),
        .bx_preset        (bx_preset),
        .orbit_bx         (orbit_bx),
        .offsets          (offsets),
        .offsets_pending  (offsets_pending),
        .apply            (apply),
        .slip_count       (slip_count),
        .bx_reset_count   (bx_reset_count),
        .pair_count       (pair_count),
        .alone_count      (alone_count),
        .bx_now           (bx_now),
        .slips            (slips),
        .status_req       (status_req),
        .status_held      (status_held),
        .status_ack       (status_ack)
    );

    // -------------------------------------------------------------------------
    // Load port and slot scheduler
    // -------------------------------------------------------------------------

    logic         write_request;
    logic         write_pair;
    logic [11:0]  write_address;
    logic [255:0] write_data;
    logic         write_grant;
    logic         write_second;

    load_port u_load_port (
        .clk           (core_clock),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .ld_valid      (ld_valid),
        .ld_addr       (ld_addr),
        .ld_data       (ld_data),
        .ld_ready      (ld_ready),
        .load_enable   (load_enable),
        .write_request (write_request),
        .write_pair    (write_pair),
        .write_address (write_address),
        .write_data    (write_data),
        .write_grant   (write_grant),
        .write_second  (write_second),
        .pair_count    (pair_count),
        .alone_count   (alone_count)
    );

    logic [15:0]   address_enable;
    logic          address_write;
    logic [7:0]    address_row;
    logic [63:0]   even_tags;
    logic          redirect_select;
    logic [7:0]    redirect_row;
    logic [7:0]    read_valid;
    logic          read_half;
    logic [11:0]   read_bx;
    logic [2:0]    read_flags;

    slot_sched u_slot_sched (
        .clk              (core_clock),
        .rst_n            (core_reset_n),
        .ttc_orbit        (ttc_orbit),
        .ttc_bx_reset     (ttc_bx_reset),
        .play_enable      (play_enable),
        .tag_check_enable (tag_check_enable),
        .window_start     (window_start),
        .bx_preset        (bx_preset),
        .orbit_bx         (orbit_bx),
        .offsets          (offsets),
        .offsets_pending  (offsets_pending),
        .apply            (apply),
        .boundary         (boundary),
        .write_request    (write_request),
        .write_pair       (write_pair),
        .write_address    (write_address),
        .write_grant      (write_grant),
        .address_enable   (address_enable),
        .address_write    (address_write),
        .address_row      (address_row),
        .even_tags        (even_tags),
        .redirect_select  (redirect_select),
        .redirect_row     (redirect_row),
        .read_valid       (read_valid),
        .read_half        (read_half),
        .read_bx          (read_bx),
        .read_flags       (read_flags),
        .slip_count       (slip_count),
        .bx_reset_count   (bx_reset_count),
        .bx_now           (bx_now),
        .slips            (slips)
    );

    // -------------------------------------------------------------------------
    // Playback memory
    // -------------------------------------------------------------------------

    logic [15:0]   bank_enable;
    logic [15:0]   bank_write;
    logic [127:0]  bank_address;
    logic [4095:0] bank_wdata;
    logic [4095:0] bank_rdata;
    logic [255:0]  read_data;

    mem_write_bus u_mem_write_bus (
        .clk             (core_clock),
        .rst_n           (core_reset_n),
        .address_enable  (address_enable),
        .address_write   (address_write),
        .pair_second     (write_second),
        .address_row     (address_row),
        .write_data      (write_data),
        .redirect_select (redirect_select),
        .redirect_row    (redirect_row),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_address    (bank_address),
        .bank_data       (bank_wdata)
    );

    mem_bank u_bank0 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[0]),
        .we        (bank_write[0]),
        .addr      (bank_address[7:0]),
        .wdata     (bank_wdata[255:0]),
        .rdata     (bank_rdata[255:0])
    );

    mem_bank u_bank1 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[1]),
        .we        (bank_write[1]),
        .addr      (bank_address[15:8]),
        .wdata     (bank_wdata[511:256]),
        .rdata     (bank_rdata[511:256])
    );

    mem_bank u_bank2 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[2]),
        .we        (bank_write[2]),
        .addr      (bank_address[23:16]),
        .wdata     (bank_wdata[767:512]),
        .rdata     (bank_rdata[767:512])
    );

    mem_bank u_bank3 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[3]),
        .we        (bank_write[3]),
        .addr      (bank_address[31:24]),
        .wdata     (bank_wdata[1023:768]),
        .rdata     (bank_rdata[1023:768])
    );

    mem_bank u_bank4 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[4]),
        .we        (bank_write[4]),
        .addr      (bank_address[39:32]),
        .wdata     (bank_wdata[1279:1024]),
        .rdata     (bank_rdata[1279:1024])
    );

    mem_bank u_bank5 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[5]),
        .we        (bank_write[5]),
        .addr      (bank_address[47:40]),
        .wdata     (bank_wdata[1535:1280]),
        .rdata     (bank_rdata[1535:1280])
    );

    mem_bank u_bank6 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[6]),
        .we        (bank_write[6]),
        .addr      (bank_address[55:48]),
        .wdata     (bank_wdata[1791:1536]),
        .rdata     (bank_rdata[1791:1536])
    );

    mem_bank u_bank7 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[7]),
        .we        (bank_write[7]),
        .addr      (bank_address[63:56]),
        .wdata     (bank_wdata[2047:1792]),
        .rdata     (bank_rdata[2047:1792])
    );

    mem_bank u_bank8 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[8]),
        .we        (bank_write[8]),
        .addr      (bank_address[71:64]),
        .wdata     (bank_wdata[2303:2048]),
        .rdata     (bank_rdata[2303:2048])
    );

    mem_bank u_bank9 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[9]),
        .we        (bank_write[9]),
        .addr      (bank_address[79:72]),
        .wdata     (bank_wdata[2559:2304]),
        .rdata     (bank_rdata[2559:2304])
    );

    mem_bank u_bank10 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[10]),
        .we        (bank_write[10]),
        .addr      (bank_address[87:80]),
        .wdata     (bank_wdata[2815:2560]),
        .rdata     (bank_rdata[2815:2560])
    );

    mem_bank u_bank11 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[11]),
        .we        (bank_write[11]),
        .addr      (bank_address[95:88]),
        .wdata     (bank_wdata[3071:2816]),
        .rdata     (bank_rdata[3071:2816])
    );

    mem_bank u_bank12 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[12]),
        .we        (bank_write[12]),
        .addr      (bank_address[103:96]),
        .wdata     (bank_wdata[3327:3072]),
        .rdata     (bank_rdata[3327:3072])
    );

    mem_bank u_bank13 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[13]),
        .we        (bank_write[13]),
        .addr      (bank_address[111:104]),
        .wdata     (bank_wdata[3583:3328]),
        .rdata     (bank_rdata[3583:3328])
    );

    mem_bank u_bank14 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[14]),
        .we        (bank_write[14]),
        .addr      (bank_address[119:112]),
        .wdata     (bank_wdata[3839:3584]),
        .rdata     (bank_rdata[3839:3584])
    );

    mem_bank u_bank15 (
        .clk       (core_clock),
        .test_mode (test_mode),
        .ce        (bank_enable[15]),
        .we        (bank_write[15]),
        .addr      (bank_address[127:120]),
        .wdata     (bank_wdata[4095:3840]),
        .rdata     (bank_rdata[4095:3840])
    );

    // Tag bytes of the first-half banks

    assign even_tags[7:0] = bank_rdata[255:248];
    assign even_tags[15:8] = bank_rdata[767:760];
    assign even_tags[23:16] = bank_rdata[1279:1272];
    assign even_tags[31:24] = bank_rdata[1791:1784];
    assign even_tags[39:32] = bank_rdata[2303:2296];
    assign even_tags[47:40] = bank_rdata[2815:2808];
    assign even_tags[55:48] = bank_rdata[3327:3320];
    assign even_tags[63:56] = bank_rdata[3839:3832];

    mem_read_bus u_mem_read_bus (
        .clk       (core_clock),
        .bank_data (bank_rdata),
        .read_data (read_data)
    );

    // -------------------------------------------------------------------------
    // Read-bus distribution and lanes
    // -------------------------------------------------------------------------

    logic [7:0]   lane_valid;
    logic [255:0] west_data;
    logic         west_half;
    logic [11:0]  west_bx;
    logic [2:0]   west_flags;
    logic [255:0] east_data;
    logic         east_half;
    logic [11:0]  east_bx;
    logic [2:0]   east_flags;

    lane_bus u_lane_bus (
        .clk        (core_clock),
        .rst_n      (core_reset_n),
        .read_data  (read_data),
        .read_valid (read_valid),
        .read_half  (read_half),
        .read_bx    (read_bx),
        .read_flags (read_flags),
        .lane_valid (lane_valid),
        .west_data  (west_data),
        .west_half  (west_half),
        .west_bx    (west_bx),
        .west_flags (west_flags),
        .east_data  (east_data),
        .east_half  (east_half),
        .east_bx    (east_bx),
        .east_flags (east_flags)
    );

    lane u_lane0 (
        .core_clk   (core_clock),
        .core_rst_n (core_reset_n),
        .tx_clk     (tx_clock[0]),
        .tx_rst_n   (tx_rst0_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4]),
        .rd_valid   (lane_valid[0]),
        .rd_half    (west_half),
        .rd_data    (west_data),
        .rd_bx      (west_bx),
        .rd_flags   (west_flags),
        .cfg_delay  (lane_delay[4:0]),
        .cfg_req    (lane_config_req[0]),
        .cfg_ack    (lane_config_ack[0]),
        .cfg_loaded (lane_loaded[0]),
        .sts_data   (lane_status_data[47:0]),
        .sts_req    (lane_status_req[0]),
        .sts_ack    (lane_status_ack[0]),
        .phy_data   (phy0_data)
    );

    lane u_lane1 (
        .core_clk   (core_clock),
        .core_rst_n (core_reset_n),
        .tx_clk     (tx_clock[1]),
        .tx_rst_n   (tx_rst1_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8]),
        .rd_valid   (lane_valid[1]),
        .rd_half    (west_half),
        .rd_data    (west_data),
        .rd_bx      (west_bx),
        .rd_flags   (west_flags),
        .cfg_delay  (lane_delay[9:5]),
        .cfg_req    (lane_config_req[1]),
        .cfg_ack    (lane_config_ack[1]),
        .cfg_loaded (lane_loaded[1]),
        .sts_data   (lane_status_data[95:48]),
        .sts_req    (lane_status_req[1]),
        .sts_ack    (lane_status_ack[1]),
        .phy_data   (phy1_data)
    );

    lane u_lane2 (
        .core_clk   (core_clock),
        .core_rst_n (core_reset_n),
        .tx_clk     (tx_clock[2]),
        .tx_rst_n   (tx_rst2_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12]),
        .rd_valid   (lane_valid[2]),
        .rd_half    (west_half),
        .rd_data    (west_data),
        .rd_bx      (west_bx),
        .rd_flags   (west_flags),
        .cfg_delay  (lane_delay[14:10]),
        .cfg_req    (lane_config_req[2]),
        .cfg_ack    (lane_config_ack[2]),
        .cfg_loaded (lane_loaded[2]),
        .sts_data   (lane_status_data[143:96]),
        .sts_req    (lane_status_req[2]),
        .sts_ack    (lane_status_ack[2]),
        .phy_data   (phy2_data)
    );

    lane u_lane3 (
        .core_clk   (core_clock),
        .core_rst_n (core_reset_n),
        .tx_clk     (tx_clock[3]),
        .tx_rst_n   (tx_rst3_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[19:16]),
        .scan_out   (scan_out[19:16]),
        .rd_valid   (lane_valid[3]),
        .rd_half    (west_half),
        .rd_data    (west_data),
        .rd_bx      (west_bx),
        .rd_flags   (west_flags),
        .cfg_delay  (lane_delay[19:15]),
        .cfg_req    (lane_config_req[3]),
        .cfg_ack    (lane_config_ack[3]),
        .cfg_loaded (lane_loaded[3]),
        .sts_data   (lane_status_data[191:144]),
        .sts_req    (lane_status_req[3]),
        .sts_ack    (lane_status_ack[3]),
        .phy_data   (phy3_data)
    );

    lane u_lane4 (
        .core_clk   (core_clock),
        .core_rst_n (core_reset_n),
        .tx_clk     (tx_clock[4]),
        .tx_rst_n   (tx_rst4_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[23:20]),
        .scan_out   (scan_out[23:20]),
        .rd_valid   (lane_valid[4]),
        .rd_half    (east_half),
        .rd_data    (east_data),
        .rd_bx      (east_bx),
        .rd_flags   (east_flags),
        .cfg_delay  (lane_delay[24:20]),
        .cfg_req    (lane_config_req[4]),
        .cfg_ack    (lane_config_ack[4]),
        .cfg_loaded (lane_loaded[4]),
        .sts_data   (lane_status_data[239:192]),
        .sts_req    (lane_status_req[4]),
        .sts_ack    (lane_status_ack[4]),
        .phy_data   (phy4_data)
    );

    lane u_lane5 (
        .core_clk   (core_clock),
        .core_rst_n (core_reset_n),
        .tx_clk     (tx_clock[5]),
        .tx_rst_n   (tx_rst5_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[27:24]),
        .scan_out   (scan_out[27:24]),
        .rd_valid   (lane_valid[5]),
        .rd_half    (east_half),
        .rd_data    (east_data),
        .rd_bx      (east_bx),
        .rd_flags   (east_flags),
        .cfg_delay  (lane_delay[29:25]),
        .cfg_req    (lane_config_req[5]),
        .cfg_ack    (lane_config_ack[5]),
        .cfg_loaded (lane_loaded[5]),
        .sts_data   (lane_status_data[287:240]),
        .sts_req    (lane_status_req[5]),
        .sts_ack    (lane_status_ack[5]),
        .phy_data   (phy5_data)
    );

    lane u_lane6 (
        .core_clk   (core_clock),
        .core_rst_n (core_reset_n),
        .tx_clk     (tx_clock[6]),
        .tx_rst_n   (tx_rst6_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[31:28]),
        .scan_out   (scan_out[31:28]),
        .rd_valid   (lane_valid[6]),
        .rd_half    (east_half),
        .rd_data    (east_data),
        .rd_bx      (east_bx),
        .rd_flags   (east_flags),
        .cfg_delay  (lane_delay[34:30]),
        .cfg_req    (lane_config_req[6]),
        .cfg_ack    (lane_config_ack[6]),
        .cfg_loaded (lane_loaded[6]),
        .sts_data   (lane_status_data[335:288]),
        .sts_req    (lane_status_req[6]),
        .sts_ack    (lane_status_ack[6]),
        .phy_data   (phy6_data)
    );

    lane u_lane7 (
        .core_clk   (core_clock),
        .core_rst_n (core_reset_n),
        .tx_clk     (tx_clock[7]),
        .tx_rst_n   (tx_rst7_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[35:32]),
        .scan_out   (scan_out[35:32]),
        .rd_valid   (lane_valid[7]),
        .rd_half    (east_half),
        .rd_data    (east_data),
        .rd_bx      (east_bx),
        .rd_flags   (east_flags),
        .cfg_delay  (lane_delay[39:35]),
        .cfg_req    (lane_config_req[7]),
        .cfg_ack    (lane_config_ack[7]),
        .cfg_loaded (lane_loaded[7]),
        .sts_data   (lane_status_data[383:336]),
        .sts_req    (lane_status_req[7]),
        .sts_ack    (lane_status_ack[7]),
        .phy_data   (phy7_data)
    );

    // The top's own chains are stitched after synthesis
    assign scan_out[3:0] = 4'd0;

endmodule
