// =============================================================================
// xcheck_tb.sv    Unknown control outputs after reset, four states
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam realtime CORE_HALF  = 0.8911ns / 2;
    localparam realtime TX_HALF    = 2.4950ns / 2;
    localparam realtime APB_HALF   = 5.0ns;
    localparam realtime RESET_END  = 100ns;
    localparam realtime RUN_END    = 3000ns;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    logic       core_clk = 1'b0;
    logic       pclk     = 1'b0;
    logic [7:0] tx_clk   = '0;
    logic       core_rst_n = 1'b0;
    logic       presetn    = 1'b0;
    logic [7:0] tx_rst_n   = '0;

    always #(CORE_HALF) core_clk = !core_clk;
    always #(APB_HALF)  pclk     = !pclk;

    // Each lane's clock starts at its own phase, as the serializers are free
    for (genvar lane = 0; lane < 8; lane++) begin : g_tx_clock
        initial begin
            #(0.29ns * lane);
            forever #(TX_HALF) tx_clk[lane] = !tx_clk[lane];
        end
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    logic         ld_valid = 1'b0;
    logic [11:0]  ld_addr  = '0;
    logic [255:0] ld_data  = '0;
    logic         ttc_orbit    = 1'b0;
    logic         ttc_bx_reset = 1'b0;
    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [11:0]  apb_paddr   = '0;
    logic [31:0]  apb_pwdata  = '0;

    logic         ld_ready;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [79:0]  phy_data [8];
    logic [35:0]  scan_out;

    injector dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .pclk         (pclk),
        .presetn      (presetn),
        .tx_clk0      (tx_clk[0]),
        .tx_clk1      (tx_clk[1]),
        .tx_clk2      (tx_clk[2]),
        .tx_clk3      (tx_clk[3]),
        .tx_clk4      (tx_clk[4]),
        .tx_clk5      (tx_clk[5]),
        .tx_clk6      (tx_clk[6]),
        .tx_clk7      (tx_clk[7]),
        .tx_rst0_n    (tx_rst_n[0]),
        .tx_rst1_n    (tx_rst_n[1]),
        .tx_rst2_n    (tx_rst_n[2]),
        .tx_rst3_n    (tx_rst_n[3]),
        .tx_rst4_n    (tx_rst_n[4]),
        .tx_rst5_n    (tx_rst_n[5]),
        .tx_rst6_n    (tx_rst_n[6]),
        .tx_rst7_n    (tx_rst_n[7]),
        .ld_valid     (ld_valid),
        .ld_addr      (ld_addr),
        .ld_data      (ld_data),
        .ld_ready     (ld_ready),
        .ttc_orbit    (ttc_orbit),
        .ttc_bx_reset (ttc_bx_reset),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .phy0_data    (phy_data[0]),
        .phy1_data    (phy_data[1]),
        .phy2_data    (phy_data[2]),
        .phy3_data    (phy_data[3]),
        .phy4_data    (phy_data[4]),
        .phy5_data    (phy_data[5]),
        .phy6_data    (phy_data[6]),
        .phy7_data    (phy_data[7]),
        .scan_clk     (1'b0),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      ('0),
        .scan_out     (scan_out)
    );

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------
    // Each output is checked on every edge of its own clock from the end of
    // its own domain's reset, and scan_out from the end of the last reset.

    int unknowns = 0;
    int checks   = 0;
    bit core_running = 1'b0;
    bit apb_running  = 1'b0;
    bit all_running  = 1'b0;
    bit [7:0] tx_running = '0;

    task automatic check(input string name, input logic [79:0] value);
        checks++;
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= 20) begin
                $error("XCHECK %s unknown at %0.3f ns: %b", name, $realtime, value);
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (core_running) begin
            check("ld_ready", ld_ready);
        end
        if (all_running) begin
            check("scan_out", scan_out);
        end
    end

    always @(negedge pclk) begin
        if (apb_running) begin
            check("apb_pready", apb_pready);
            check("apb_pslverr", apb_pslverr);
        end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_phy_check
        always @(negedge tx_clk[lane]) begin
            if (tx_running[lane]) begin
                check($sformatf("phy%0d_data", lane), phy_data[lane]);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(posedge pclk);
        apb_psel   <= 1'b1;
        apb_pwrite <= write;
        apb_paddr  <= address;
        apb_pwdata <= data;
        @(posedge pclk);
        apb_penable <= 1'b1;
        do @(posedge pclk); while (apb_pready !== 1'b1);
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic load_beat(input logic [11:0] address);
        @(posedge core_clk);
        ld_valid <= 1'b1;
        ld_addr  <= address;
        ld_data  <= {8{address, 20'h5a5a5}};
        @(posedge core_clk);
        ld_valid <= 1'b0;
    endtask

    // The resets end a few ns apart, in the order the chip releases them
    initial begin
        #(RESET_END);
        presetn = 1'b1;
        #1ns;
        apb_running = 1'b1;
        #2ns;
        core_rst_n = 1'b1;
        #1ns;
        core_running = 1'b1;
        for (int lane = 0; lane < 8; lane++) begin
            #0.7ns;
            tx_rst_n[lane] = 1'b1;
            #1ns;
            tx_running[lane] = 1'b1;
        end
        all_running = 1'b1;
    end

    // Playback stays off, so the lanes send idle words and no unwritten
    // memory row reaches a PHY port.
    initial begin
        #(RESET_END + 50ns);
        apb_access(1'b0, 12'h000, '0);
        apb_access(1'b1, 12'h004, 32'h2);
        apb_access(1'b1, 12'h030, 32'h3);
        apb_access(1'b1, 12'h00C, 32'd10);
        apb_access(1'b0, 12'h050, '0);
        apb_access(1'b0, 12'h0C0, '0);
    end

    initial begin
        #(RESET_END + 400ns);
        for (int beat = 0; beat < 8; beat++) begin
            load_beat(12'(beat * 256 + beat));
        end
        @(posedge core_clk);
        ttc_bx_reset <= 1'b1;
        @(posedge core_clk);
        ttc_bx_reset <= 1'b0;
    end

    initial begin
        #(RUN_END);
        $display("XCHECK %0d checks, %0d unknown", checks, unknowns);
        if (checks == 0) begin
            $error("XCHECK no output was checked");
        end else if (unknowns == 0) begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
