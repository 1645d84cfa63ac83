// =============================================================================
// shift_exit_tb.sv    Playback across scan shift mode, on the netlists
// =============================================================================

`timescale 1ns/1ps

module shift_exit_tb;

  import injector_tb_pkg::*;

  `include "shift_chains.svh"

  // ===========================================================================
  // Clocks, resets and the design
  // ===========================================================================

  logic        core_clk;
  logic        pclk;
  logic [7:0]  tx_clk;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic        core_rst_n;
  logic        presetn;
  logic [7:0]  tx_rst_n;

  logic        ld_valid;
  logic [11:0] ld_addr;
  logic [255:0] ld_data;
  logic        ld_ready;
  logic        ttc_orbit;
  logic        ttc_bx_reset;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [79:0] phy_data [8];

  tb_clock u_core_clock (.index(0), .clk(core_clk));
  tb_clock u_pclk_clock (.index(1), .clk(pclk));

  for (genvar i = 0; i < 8; i++) begin : g_lane
    tb_clock u_tx_clock (.index(2 + i), .clk(tx_clk[i]));

    phy_monitor u_monitor (
      .lane     (i),
      .tx_clk   (tx_clk[i]),
      .tx_rst_n (tx_rst_n[i]),
      .phy_data (phy_data[i])
    );
  end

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
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  load_driver u_load (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ld_valid   (ld_valid),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .ld_ready   (ld_ready)
  );

  ttc_driver u_ttc (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ttc_orbit    (ttc_orbit),
    .ttc_bx_reset (ttc_bx_reset)
  );

  // ===========================================================================
  // Plan and register mirror
  // ===========================================================================

  localparam int       ROWS           = 64;
  localparam int       PRESET         = 300;
  localparam int       OUTSIDE        = 3;
  localparam bit [2:0] PLAY           = 3'b001;
  localparam bit [2:0] LOAD           = 3'b010;
  localparam bit [2:0] TAG_CHECK      = 3'b100;
  localparam bit [2:0] CTRL_PLAN      = PLAY | LOAD | TAG_CHECK;
  localparam real      SCAN_PERIOD_NS = 10.0;
  localparam real      MODE_STEP_NS   = 5.0;
  localparam int       REGISTERS      = 48;

  real crossing_ns;
  int  depth = 16;
  int  offset_plan [8];
  int  delay_plan [8];

  bit [2:0] ctrl_reg;
  int       window_reg;
  int       preset_reg;
  int       offset_reg [8];
  int       delay_reg [8];

  function automatic int clamp_bx(input bit [31:0] value);
    return value[11:0] > 3563 ? 3563 : value[11:0];
  endfunction

  function automatic int clamp_delay(input bit [31:0] value);
    return value[4:0] > depth ? depth : value[4:0];
  endfunction

  function automatic void push_core_config(input real from_ns, input real sure_ns);
    board.add_core_config(from_ns, sure_ns, window_reg, offset_reg, ctrl_reg[0], ctrl_reg[2]);
  endfunction

  function automatic void mirror_write(input bit [11:0] address, input bit [31:0] data, input real from_ns);
    real sure_ns;
    sure_ns = $realtime + CONFIG_LATENCY_NS + 30.0;
    if (address == CTRL) begin
      ctrl_reg = data[2:0];
      push_core_config(from_ns, sure_ns);
    end else if (address == WINDOW_START) begin
      window_reg = clamp_bx(data);
      push_core_config(from_ns, sure_ns);
    end else if (address == BX_PRESET) begin
      preset_reg = clamp_bx(data);
    end else if (address >= OFFSET0 && address < OFFSET0 + 32 && address[1:0] == 0) begin
      offset_reg[(address - OFFSET0) / 4] = clamp_bx(data);
      push_core_config(from_ns, sure_ns);
    end else if (address >= WORD_DELAY0 && address < WORD_DELAY0 + 32 && address[1:0] == 0) begin
      delay_reg[(address - WORD_DELAY0) / 4] = clamp_delay(data);
      board.add_delay((address - WORD_DELAY0) / 4, from_ns, sure_ns, clamp_delay(data));
    end
  endfunction

  function automatic void mirror_reset(input real from_ns, input real sure_ns);
    ctrl_reg   = 0;
    window_reg = 0;
    preset_reg = 0;
    for (int lane = 0; lane < 8; lane++) begin
      offset_reg[lane] = 0;
      delay_reg[lane]  = 0;
      board.add_delay(lane, from_ns, sure_ns, 0);
    end
    push_core_config(from_ns, sure_ns);
  endfunction

  // ===========================================================================
  // APB access
  // ===========================================================================

  function automatic bit unmapped(input bit [11:0] address);
    return address >= 12'h0C0;
  endfunction

  initial begin
    apb_request_t request;
    bit [31:0]    data;
    bit           error;
    real          start_ns;
    forever begin
      wait (bench_steps::requests.size() > 0);
      request  = bench_steps::requests.pop_front();
      start_ns = $realtime;
      u_apb.transfer(request.write, request.address, request.data, request.now, data, error);
      if (error !== unmapped(request.address))
        tb_fail($sformatf("APB %0s of %03h gave pslverr %b", request.write ? "write" : "read", request.address,
                          error));
      if (request.write && presetn)
        mirror_write(request.address, request.data, start_ns);
      bench_steps::read_data = data;
      bench_steps::completed++;
    end
  end

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bench_steps::apb(1, address, data, 0, unused);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bench_steps::apb(0, address, 0, 0, data);
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data != expected)
      tb_fail($sformatf("%0s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic write_plan(input bit [2:0] ctrl);
    apb_write(BX_PRESET, PRESET);
    apb_write(WINDOW_START, PRESET + OUTSIDE);
    for (int lane = 0; lane < 8; lane++) begin
      apb_write(OFFSET0 + 4 * lane, offset_plan[lane]);
      apb_write(WORD_DELAY0 + 4 * lane, delay_plan[lane]);
    end
    apb_write(CTRL, ctrl);
  endtask

  task automatic wait_loaded(input string what);
    bit [31:0] status;
    real       start_ns;
    start_ns = $realtime;
    forever begin
      apb_read(STATUS, status);
      if (status == 32'h0000_FF01)
        break;
      if ($realtime - start_ns > 2000.0) begin
        tb_fail($sformatf("%0s: STATUS %08h, configuration not loaded after 2 us", what, status));
        break;
      end
      #(40.0);
    end
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================

  function automatic void set_strict(input bit on);
    for (int lane = 0; lane < 8; lane++)
      board.strict[lane] = on;
  endfunction

  function automatic void set_awaiting();
    for (int lane = 0; lane < 8; lane++)
      board.awaiting_first[lane] = 1;
  endfunction

  function automatic void load_window();
    for (int row = 0; row < ROWS; row++)
      for (int link = 0; link < 8; link++)
        loads.push_pair(link, row, row);
  endfunction

  // BX reset, then play from the start of the window
  task automatic play(input string what);
    u_ttc.preset = preset_reg;
    u_ttc.pulse(1);
    #(2.0 * crossing_ns);
    set_awaiting();
    apb_write(CTRL, CTRL_PLAN);
    bench_steps::frames(3, what);
    set_strict(1);
  endtask

  // ===========================================================================
  // Shift mode
  // ===========================================================================

  bit  clocks_held = 0;
  int  stray_edges = 0;
  real entry_ns;
  real exit_ns;
  int  shifted_bits = 0;
  int  checked_bits = 0;
  int  missed_bits = 0;
  int  stuck_chain = -1;

  // Every functional clock input stays low from the stop to the exit
  always @(posedge core_clk or posedge pclk or posedge tx_clk[0] or posedge tx_clk[1] or posedge tx_clk[2]
           or posedge tx_clk[3] or posedge tx_clk[4] or posedge tx_clk[5] or posedge tx_clk[6] or posedge tx_clk[7])
    if (clocks_held)
      stray_edges++;

  // apb_pready stays low while presetn is asserted outside test mode
  bit check_pready = 0;

  always @(posedge pclk)
    if (check_pready && !presetn && !test_mode && apb_pready !== 1'b0)
      tb_fail($sformatf("apb_pready is %b at a pclk edge during presetn", apb_pready));

  // Every reset asserted with the clocks running, then the clocks stopped
  // low, then test_mode and scan_en in that order.  tb_clock finishes the
  // period it is in, so the clocks are taken as stopped two pclk periods on.
  task automatic enter_shift_mode();
    set_strict(0);
    for (int lane = 0; lane < 8; lane++)
      board.tx_reset(lane);
    board.core_reset($realtime);
    u_load.core_low_ns = $realtime;
    entry_ns   = $realtime;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    tx_rst_n   = '0;
    #(RESET_MIN_NS);

    for (int i = 0; i < 10; i++)
      clock_enable[i] = 0;
    #(2.0 * clock_period_ns[1]);
    if (core_clk !== 1'b0 || pclk !== 1'b0 || tx_clk !== 8'h00 || scan_clk !== 1'b0)
      tb_fail("shift entry: a clock input is not low after the stop");
    clocks_held = 1;
    for (int lane = 0; lane < 8; lane++)
      monitor_on[lane] = 0;

    #(MODE_STEP_NS);
    test_mode = 1'b1;
    #(MODE_STEP_NS);
    scan_en = 1'b1;
    #(MODE_STEP_NS);
  endtask

  // Random patterns through every chain; each output must be its input
  // delayed by the chain's length, inverted where the chain inverts
  task automatic shift_chains();
    logic [SHIFT_CYCLES-1:0] pattern [36];
    int misses [36];
    int first [36];
    chain_patterns(pattern);
    for (int chain = 0; chain < 36; chain++) begin
      misses[chain] = 0;
      first[chain]  = -1;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < 36; chain++)
        scan_in[chain] = chain == stuck_chain ? 1'b0 : pattern[chain][cycle];
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(1.0);
      for (int chain = 0; chain < 36; chain++)
        if (cycle >= CHAIN_LENGTH[chain] - 1) begin
          checked_bits++;
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTED[chain])) begin
            if (first[chain] < 0)
              first[chain] = cycle;
            misses[chain]++;
          end
        end
      #(SCAN_PERIOD_NS / 2.0 - 1.0);
      scan_clk = 1'b0;
    end
    shifted_bits = 36 * SHIFT_CYCLES;

    for (int chain = 0; chain < 36; chain++) begin
      missed_bits += misses[chain];
      $display("CHAIN %0d length %0d inverted %0d checked %0d misses %0d", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain], SHIFT_CYCLES - CHAIN_LENGTH[chain] + 1, misses[chain]);
      if (misses[chain] > 0)
        tb_fail($sformatf("chain %0d of %0d flops: %0d of %0d bits missed, first at scan_clk cycle %0d", chain,
                          CHAIN_LENGTH[chain], misses[chain], SHIFT_CYCLES - CHAIN_LENGTH[chain] + 1,
                          first[chain]));
    end
  endtask

  // scan_en falls, then test_mode, with every clock stopped and every reset
  // asserted.  The monitors restart with the clocks, so every PHY word from
  // the first functional tx_clk edge on is checked.
  task automatic leave_shift_mode();
    #(MODE_STEP_NS);
    scan_en = 1'b0;
    #(MODE_STEP_NS);
    test_mode = 1'b0;
    #(MODE_STEP_NS);
    if (stray_edges != 0)
      tb_fail($sformatf("shift mode: %0d functional clock edges while the clocks were held", stray_edges));
    clocks_held = 0;
    exit_ns     = $realtime;
    for (int lane = 0; lane < 8; lane++)
      monitor_on[lane] = 1;
    for (int i = 0; i < 10; i++)
      clock_enable[i] = 1;
  endtask

  // ===========================================================================
  // Checks after the exit
  // ===========================================================================

  // Every mapped register at its reset value, read with presetn released and
  // the core and transmit resets still held, so that no snapshot or
  // configuration transfer can have changed a status copy
  task automatic check_reset_values();
    for (int i = 0; i < REGISTERS; i++)
      apb_expect(12'(4 * i), i == 0 ? ID_VALUE : 0, "register map after the exit");
  endtask

  // Counts up to the exit, taken off those compared with the registers,
  // which restart with the resets
  int frames_at_exit [8];
  int missed_at_exit [8];
  int pairs_at_exit;
  int alone_at_exit;

  function automatic int missed(input int lane);
    return board.drops_resync[lane] + board.drops_steady[lane];
  endfunction

  task automatic check_counters(input string what);
    bit [31:0] sent;
    bit [31:0] drop;
    bit [31:0] data;
    apb_write(CTRL, CTRL_PLAN & ~PLAY);
    set_strict(0);
    #(300.0 + STATUS_LATENCY_NS + 100.0);
    for (int lane = 0; lane < 8; lane++) begin
      apb_read(TX_SENT0 + 4 * lane, sent);
      apb_read(TX_DROP0 + 4 * lane, drop);
      if (sent != board.frames[lane] - frames_at_exit[lane])
        tb_fail($sformatf("%0s: lane %0d TX_SENT %0d, but %0d frames were seen", what, lane, sent,
                          board.frames[lane] - frames_at_exit[lane]));
      if (drop != missed(lane) - missed_at_exit[lane])
        tb_fail($sformatf("%0s: lane %0d TX_DROP %08h, but %0d frames were missed", what, lane, drop,
                          missed(lane) - missed_at_exit[lane]));
      apb_expect(SLIP0 + 4 * lane, 0, what);
    end
    apb_read(LOAD_COUNT, data);
    if (data[15:0] != board.book.pairs - pairs_at_exit || data[31:16] != board.book.alone - alone_at_exit)
      tb_fail($sformatf("%0s: LOAD_COUNT pairs %0d alone %0d, expected %0d and %0d", what, data[15:0], data[31:16],
                        board.book.pairs - pairs_at_exit, board.book.alone - alone_at_exit));
    apb_read(SYNC_COUNT, data);
    if (data[15:0] != u_ttc.slips || data[31:16] != u_ttc.bx_resets)
      tb_fail($sformatf("%0s: SYNC_COUNT slips %0d BX resets %0d, expected %0d and %0d", what, data[15:0],
                        data[31:16], u_ttc.slips, u_ttc.bx_resets));
  endtask

  task automatic check_readback(input string what);
    apb_expect(ID, ID_VALUE, what);
    apb_expect(CTRL, ctrl_reg, what);
    apb_expect(WINDOW_START, window_reg, what);
    apb_expect(BX_PRESET, preset_reg, what);
    for (int lane = 0; lane < 8; lane++) begin
      apb_expect(OFFSET0 + 4 * lane, offset_reg[lane], what);
      apb_expect(WORD_DELAY0 + 4 * lane, delay_reg[lane], what);
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  int phase_start = 0;

  function automatic void phase_end(input string name, input string detail);
    if (failures == phase_start)
      $display("PASS %0s %0s", name, detail);
    else
      $display("FAIL %0s %0d failed checks", name, failures - phase_start);
    phase_start = failures;
  endfunction

  function automatic int chain_flops();
    int total = 0;
    for (int chain = 0; chain < 36; chain++)
      total += CHAIN_LENGTH[chain];
    return total;
  endfunction

  function automatic int phy_words();
    return g_lane[0].u_monitor.words + g_lane[1].u_monitor.words + g_lane[2].u_monitor.words
         + g_lane[3].u_monitor.words + g_lane[4].u_monitor.words + g_lane[5].u_monitor.words
         + g_lane[6].u_monitor.words + g_lane[7].u_monitor.words;
  endfunction

  function automatic int frames_total(input int count [8]);
    int total = 0;
    for (int lane = 0; lane < 8; lane++)
      total += count[lane];
    return total;
  endfunction

  initial begin
    bit [31:0] data;
    bit        skip_reload;
    real       released_ns;
    int        words_at_exit;
    int        outside;
    int        outside_at_exit;

    core_rst_n = 1'b0;
    presetn    = 1'b0;
    tx_rst_n   = '0;
    skip_reload = $test$plusargs("skip_reload");
    if (!$value$plusargs("stuck_chain=%d", stuck_chain))
      stuck_chain = -1;

    crossing_ns = SLOTS * core_period_ns;
    board = new();
    loads = new();
    line_code::build();
    crc32::build();

    // Clocks at nominal periods, every lane at one phase
    clock_period_ns[0] = core_period_ns;
    clock_period_ns[1] = 10.0;
    clock_phase_ns[0]  = 0.3;
    clock_phase_ns[1]  = 1.7;
    for (int lane = 0; lane < 8; lane++) begin
      clock_period_ns[2 + lane] = 2.495;
      clock_phase_ns[2 + lane]  = 0.5;
      board.tx_period_ns[lane]  = 2.495;
      offset_plan[lane]         = lane % 4;
      delay_plan[lane]          = (lane * 5) % 9;
    end
    for (int i = 0; i < 10; i++)
      clock_enable[i] = 1;

    // Power-up reset from the netlist's random state
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    tx_rst_n   = '1;
    board.core_release($realtime);
    mirror_reset(0.0, $realtime + CONFIG_LATENCY_NS);
    repeat (4)
      @(posedge pclk);
    for (int lane = 0; lane < 8; lane++)
      monitor_on[lane] = 1;
    u_load.check_ready = 1;
    check_pready = 1;

    // Configuration, window and playback
    apb_write(WORD_DELAY0, 31);
    apb_read(WORD_DELAY0, data);
    depth = data;
    if (depth < 6 || depth > 16)
      tb_fail($sformatf("WORD_DELAY_DEPTH reads back as %0d, outside 6 to 16", depth));
    write_plan(CTRL_PLAN & ~PLAY);
    wait_loaded("bring-up");
    load_window();
    u_load.drain(40.0 * ROWS * crossing_ns);
    play("playback before shift mode");
    bench_steps::frames(6, "playback before shift mode");
    phase_end("playback_before", $sformatf("%0d frames on 8 lanes, %0d rows of each link loaded",
                                            frames_total(board.frames), ROWS));

    // Entry four words into a frame of lane 0
    while (g_lane[0].u_monitor.position != 1)
      @(negedge tx_clk[0]);
    repeat (4)
      @(posedge tx_clk[0]);
    enter_shift_mode();
    phase_end("shift_entry", $sformatf("at %0.3f ns, resets asserted, clocks stopped low, test_mode, then scan_en",
                                       entry_ns));

    shift_chains();
    phase_end("chains", $sformatf("36 chains of %0d flops, %0d bits shifted, %0d checked, %0d missed", chain_flops(),
                                  shifted_bits, checked_bits, missed_bits));

    // Exit, then the functional clocks for RESET_MIN with every reset held.
    // A read started during presetn must wait for its release.
    leave_shift_mode();
    words_at_exit   = phy_words();
    pairs_at_exit   = board.book.pairs;
    alone_at_exit   = board.book.alone;
    outside_at_exit = 0;
    for (int lane = 0; lane < 8; lane++) begin
      frames_at_exit[lane] = board.frames[lane];
      missed_at_exit[lane] = missed(lane);
      outside_at_exit     += board.outside_frames[lane];
    end
    fork
      begin
        #(20.0);
        apb_expect(ID, ID_VALUE, "read started during presetn");
      end
      begin
        #(RESET_MIN_NS + 10.0);
        presetn = 1'b1;
        mirror_reset(entry_ns, $realtime + CONFIG_LATENCY_NS + 30.0);
      end
    join
    check_reset_values();

    // Plan written, load beats offered and a BX reset sent, all during the
    // core reset.  None may take effect before its release.
    write_plan(CTRL_PLAN & ~PLAY);
    if (!skip_reload)
      load_window();
    u_ttc.pulse(1);
    #(20.0 * core_period_ns);
    core_rst_n = 1'b1;
    tx_rst_n   = '1;
    released_ns = $realtime;
    board.core_release(released_ns);
    phase_end("shift_exit", $sformatf("scan_en, then test_mode, resets released %0.0f ns on, %0d registers at reset",
                                      released_ns - exit_ns, REGISTERS));

    wait_loaded("after the exit");
    u_load.drain(40.0 * ROWS * crossing_ns);
    play("playback after the exit");
    bench_steps::frames(30, "playback after the exit");
    outside = -outside_at_exit;
    for (int lane = 0; lane < 8; lane++)
      outside += board.outside_frames[lane];
    phase_end("playback_after", $sformatf("%0d PHY words and %0d frames (%0d outside the window), %0d pairs reloaded",
                                          phy_words() - words_at_exit,
                                          frames_total(board.frames) - frames_total(frames_at_exit), outside,
                                          board.book.pairs - pairs_at_exit));

    check_counters("after the exit");
    check_readback("after the exit");
    phase_end("counters_after", "TX_SENT, TX_DROP, SLIP, LOAD_COUNT, SYNC_COUNT and read-back against the testbench");

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks, first: %0s", failures, first_failure);
    $finish;
  end

  initial begin
    #(200.0e3);
    tb_fail("watchdog: run still going at 200 us");
    $display("BENCH FAIL %0d failed checks, first: %0s", failures, first_failure);
    $finish;
  end

endmodule
