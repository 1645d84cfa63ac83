// =============================================================================
// injector_tb.sv    Self-checking top-level testbench of the injector
// =============================================================================

`timescale 1ns/1ps

module injector_tb;

  import injector_tb_pkg::*;

  // ===========================================================================
  // Clocks, resets and the design
  // ===========================================================================

  logic        core_clk;
  logic        pclk;
  logic [7:0]  tx_clk;
  logic        scan_clk;
  logic        scan_follow = 1'b0;
  logic        test_mode = 1'b0;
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
  logic [35:0] scan_out;

  tb_clock u_core_clock (.index(0), .clk(core_clk));
  tb_clock u_pclk_clock (.index(1), .clk(pclk));

  // scan_clk runs only in the test mode step, in step with pclk
  assign scan_clk = scan_follow & pclk;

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
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (36'd0),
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
  // Register mirror and plan
  // ===========================================================================

  string test_name;
  real   crossing_ns;
  real   tx_nominal_ns;
  int    depth = 10;

  bit [2:0] ctrl_reg;
  int       window_reg;
  int       preset_reg;
  int       offset_reg [8];
  int       delay_reg [8];

  // Plan that a recovery writes back
  bit [2:0] ctrl_plan;
  int       window_plan;
  int       preset_plan;
  int       offset_plan [8];
  int       delay_plan [8];
  int       outside_plan;
  int       rows_plan;

  localparam bit [2:0] PLAY      = 3'b001;
  localparam bit [2:0] LOAD      = 3'b010;
  localparam bit [2:0] TAG_CHECK = 3'b100;
  localparam int       DROP_BURST = 33000;

  function automatic int clamp_bx(input bit [31:0] value);
    return value[11:0] > 3563 ? 3563 : value[11:0];
  endfunction

  function automatic int clamp_delay(input bit [31:0] value);
    return value[4:0] > depth ? depth : value[4:0];
  endfunction

  function automatic void push_core_config(input real from_ns, input real sure_ns);
    board.add_core_config(from_ns, sure_ns, window_reg, offset_reg, ctrl_reg[0], ctrl_reg[2]);
  endfunction

  // Effect of a completed write on the mirror and the expected configuration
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

  // One process makes every transfer, so that callers stay small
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
      apb_done(request, data, error, start_ns);
      bench_steps::read_data = data;
      bench_steps::completed++;
    end
  end

  function automatic void apb_done(input apb_request_t request, input bit [31:0] data, input bit error,
                                   input real start_ns);
    if (error !== unmapped(request.address))
      tb_fail($sformatf("APB %0s of %03h gave pslverr %b", request.write ? "write" : "read", request.address, error));
    if (!request.write && unmapped(request.address) && data != 0)
      tb_fail($sformatf("APB read of unmapped %03h returned %08h", request.address, data));
    if (request.write && presetn)
      mirror_write(request.address, request.data, start_ns);
  endfunction

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit now,
                            output bit [31:0] read_data);
    bench_steps::apb(write, address, data, now, read_data);
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    apb_access(1, address, data, 0, unused);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    apb_access(0, address, 0, 0, data);
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                            input string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      tb_fail($sformatf("%0s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected,
                        mask));
  endtask

  // Registers read back equal to the mirror
  task automatic check_readback(input string what);
    bit [11:0] address [$];
    int        expected [$];
    address  = {ID, CTRL, WINDOW_START, BX_PRESET};
    expected = {ID_VALUE, int'(ctrl_reg), window_reg, preset_reg};
    for (int lane = 0; lane < 8; lane++) begin
      address.push_back(OFFSET0 + 4 * lane);
      expected.push_back(offset_reg[lane]);
      address.push_back(WORD_DELAY0 + 4 * lane);
      expected.push_back(delay_reg[lane]);
    end
    foreach (address[i])
      apb_expect(address[i], expected[i], '1, what);
  endtask

  task automatic write_plan(input bit play);
    bit [11:0] address [$];
    int        value [$];
    address = {BX_PRESET, WINDOW_START};
    value   = {preset_plan, window_plan};
    for (int lane = 0; lane < 8; lane++) begin
      address.push_back(OFFSET0 + 4 * lane);
      value.push_back(offset_plan[lane]);
      address.push_back(WORD_DELAY0 + 4 * lane);
      value.push_back(delay_plan[lane]);
    end
    address.push_back(CTRL);
    value.push_back(play ? ctrl_plan : ctrl_plan & ~PLAY);
    foreach (address[i])
      apb_write(address[i], value[i]);
  endtask

  task automatic wait_loaded(input string what);
    bit [31:0] status;
    real       start_ns;
    start_ns = $realtime;
    forever begin
      apb_read(STATUS, status);
      if (status[0] && status[15:8] == 8'hFF)
        break;
      if ($realtime - start_ns > 2000.0) begin
        tb_fail($sformatf("%0s: STATUS %08h, configuration not loaded after 2 us", what, status));
        break;
      end
      #(40.0);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic assert_core_reset(input real length_ns);
    board.core_reset($realtime);
    u_load.core_low_ns = $realtime;
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    board.core_release($realtime);
  endtask

  task automatic assert_tx_reset(input int lane, input real length_ns);
    board.tx_reset(lane);
    tx_rst_n[lane] = 1'b0;
    #(length_ns);
    tx_rst_n[lane] = 1'b1;
  endtask

  task automatic assert_apb_reset(input real length_ns);
    real start_ns;
    start_ns = $realtime;
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
    mirror_reset(start_ns, $realtime + CONFIG_LATENCY_NS + 30.0);
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================

  function automatic int tag_of_row(input int link, input int row, input bit shifted);
    return (shifted && link == 5) ? (row + 253) % 256 : row;
  endfunction

  bit shift_link5 = 0;

  function automatic void load_rows(input int first, input int last);
    for (int row = first; row <= last; row++)
      for (int link = 0; link < 8; link++)
        loads.push_pair(link, row, tag_of_row(link, row, shift_link5));
  endfunction

  // Window index of a BX on a link
  function automatic int index_of(input int link, input int bx);
    return ((bx - window_reg - offset_reg[link]) % BX_COUNT + BX_COUNT) % BX_COUNT;
  endfunction

  // Window index that a link reads now
  function automatic int index_now(input int link);
    int slot;
    int bx;
    if (!u_ttc.schedule_at(u_ttc.edge_count, slot, bx))
      return -1;
    return index_of(link, bx);
  endfunction

  task automatic wait_crossings(input int count);
    #(count * crossing_ns);
  endtask

  function automatic void set_strict(input bit on);
    for (int lane = 0; lane < 8; lane++)
      board.strict[lane] = on;
  endfunction

  function automatic void set_awaiting();
    for (int lane = 0; lane < 8; lane++)
      board.awaiting_first[lane] = 1;
  endfunction

  task automatic wait_frames(input int count, input string what);
    bench_steps::frames(count, what);
  endtask

  // Configuration, window load, phase and play
  task automatic start_traffic(input int rows);
    bit [31:0] data;

    // Depth of the word delay line, from the clamp
    apb_write(WORD_DELAY0, 31);
    apb_read(WORD_DELAY0, data);
    depth = data;
    if (depth < 6 || depth > 16)
      tb_fail($sformatf("WORD_DELAY_DEPTH reads back as %0d, outside 6 to 16", depth));
    delay_reg[0] = depth;
    for (int lane = 0; lane < 8; lane++)
      if (delay_plan[lane] > depth)
        delay_plan[lane] = depth;

    write_plan(0);
    apb_write(CTRL, ctrl_plan & ~PLAY);
    wait_loaded("bring-up");
    u_ttc.preset = preset_reg;

    load_rows(0, rows - 1);
    u_load.drain(40.0 * rows * crossing_ns);

    u_ttc.pulse(1);
    wait_crossings(2);
    set_awaiting();
    apb_write(CTRL, ctrl_plan);
    wait_frames(3, "start of playback");
    set_strict(1);
  endtask

  function automatic void plan_window(input int preset, input int outside, input int rows);
    preset_plan  = preset;
    outside_plan = outside;
    rows_plan    = rows;
    window_plan  = (preset + outside) % BX_COUNT;
  endfunction

  function automatic void latency_snapshot(output real value [8]);
    board.latency_snapshot(value);
  endfunction

  function automatic void latency_compare(input real earlier [8], input string what);
    board.latency_compare(earlier, what);
  endfunction

  // Status counters against the frames seen, with playback stopped
  task automatic check_tx_counters(input string what, input bit drops_exact);
    bit [31:0] sent;
    bit [31:0] drop;
    apb_write(CTRL, ctrl_reg & ~PLAY);
    set_strict(0);
    #(300.0 + STATUS_LATENCY_NS + 100.0);
    for (int lane = 0; lane < 8; lane++) begin
      apb_read(TX_SENT0 + 4 * lane, sent);
      apb_read(TX_DROP0 + 4 * lane, drop);
      if (sent[15:0] != ((board.frames[lane] + drop[31:16]) & 16'hFFFF))
        tb_fail($sformatf("%0s: lane %0d TX_SENT %0d, but %0d frames were seen and %0d replaced", what, lane,
                          sent[15:0], board.frames[lane], drop[31:16]));
      if (drop[31:16] != board.replaced[lane])
        tb_fail($sformatf("%0s: lane %0d TX_DROP.replaced %0d, but %0d frames were replaced on the wire", what, lane,
                          drop[31:16], board.replaced[lane]));
      if (drops_exact && drop[15:0] != board.drops_resync[lane] + board.drops_steady[lane])
        tb_fail($sformatf("%0s: lane %0d TX_DROP.dropped %0d, but %0d frames were missed (%0d resync, %0d steady)",
                          what, lane, drop[15:0], board.drops_resync[lane] + board.drops_steady[lane],
                          board.drops_resync[lane], board.drops_steady[lane]));
    end
  endtask

  task automatic check_load_counts(input string what);
    bit [31:0] data;
    u_load.drain(20000.0);
    #(STATUS_LATENCY_NS + 100.0);
    apb_read(LOAD_COUNT, data);
    if (data[15:0] + board.book.ambiguous < board.book.pairs || data[15:0] > board.book.pairs
        || data[31:16] < board.book.alone || data[31:16] > board.book.alone + 2 * board.book.ambiguous)
      tb_fail($sformatf("%0s: LOAD_COUNT pairs %0d alone %0d, expected pairs %0d alone %0d (%0d undecided)", what,
                        data[15:0], data[31:16], board.book.pairs, board.book.alone, board.book.ambiguous));
  endtask

  // Register map rules: unmapped addresses, read-only writes, clamps and unused bits
  task automatic check_register_map();
    bit [31:0] data;
    apb_read(12'h0C0, data);
    apb_read(12'hFFC, data);
    apb_write(12'h0C4, 32'hFFFFFFFF);
    apb_write(ID, 32'h0);
    apb_expect(ID, ID_VALUE, '1, "write to ID");
    apb_write(STATUS, 32'h0);
    apb_write(WINDOW_START, 32'hFFFF_FFFF);
    apb_expect(WINDOW_START, 3563, '1, "WINDOW_START clamp");
    apb_write(BX_PRESET, 32'h0000_0DEC);
    apb_expect(BX_PRESET, 3563, '1, "BX_PRESET clamp");
    apb_write(OFFSET0 + 20, 32'h0001_0DEB);
    apb_expect(OFFSET0 + 20, 3563, '1, "OFFSET_5 clamp");
    apb_write(CTRL, 32'hFFFF_FFF8 | ctrl_reg);
    apb_expect(CTRL, ctrl_reg, '1, "CTRL unused bits");
    apb_write(WORD_DELAY0 + 28, 32'hFFFF_FFE2);
    apb_expect(WORD_DELAY0 + 28, depth < 2 ? depth : 2, '1, "WORD_DELAY_7 unused bits");
    check_readback("register map");
  endtask

  // BX_NOW follows the schedule within the status latency
  task automatic check_bx_now(input string what);
    bit [31:0] data;
    int        model;
    int        behind;
    apb_read(BX_NOW, data);
    model  = u_ttc.bx_now();
    behind = (model - int'(data[11:0]) + BX_COUNT) % BX_COUNT;
    if (model < 0 || data[31:12] != 0 || behind > int'(STATUS_LATENCY_NS / crossing_ns) + 12)
      tb_fail($sformatf("%0s: BX_NOW reads %0d, the schedule is at BX %0d", what, data, model));
  endtask

  task automatic check_slips(input int expected [8], input string what);
    bit [31:0] data;
    #(STATUS_LATENCY_NS);
    for (int lane = 0; lane < 8; lane++) begin
      apb_read(SLIP0 + 4 * lane, data);
      if (data != expected[lane])
        tb_fail($sformatf("%0s: SLIP_%0d reads %0d, expected %0d", what, lane, data, expected[lane]));
    end
  endtask

  task automatic check_sync_counts(input int slips, input int bx_resets, input string what);
    bit [31:0] data;
    #(STATUS_LATENCY_NS + 50.0);
    apb_read(SYNC_COUNT, data);
    if (data[15:0] != slips || data[31:16] != bx_resets)
      tb_fail($sformatf("%0s: SYNC_COUNT slips %0d BX resets %0d, expected %0d and %0d", what, data[15:0],
                        data[31:16], slips, bx_resets));
  endtask

  function automatic void print_latency_figure();
    if (board.latency_count == 0) begin
      tb_fail("no header latency was measured");
      return;
    end
    $display("header latency over %0d frames: %0.3f to %0.3f ns", board.latency_count, board.latency_min,
             board.latency_max);
    // Edges fall on a 1 ps grid, so two measured edges may each be 1 ps off
    if (board.latency_max - board.latency_min > LATENCY_SPREAD_NS + 0.003)
      tb_fail($sformatf("header latency spread %0.3f ns is over %0.3f ns", board.latency_max - board.latency_min,
                        LATENCY_SPREAD_NS));
    $display("FIGURE header_latency_ns %0.3f", board.latency_max);
  endfunction

  // Background reloads of rows near each link's read pointer
  bit reload_on = 0;
  int reload_ahead = 3;

  task automatic reload_near_pointer();
    int link;
    int idx;
    int row;
    while (reload_on) begin
      if (loads.beats.size() < 4) begin
        link = $urandom % 8;
        idx  = index_now(link);
        if (idx >= 0 && idx < 256 && idx + reload_ahead < rows_plan) begin
          row = (idx + board.slip[link] + $urandom % (reload_ahead + 1)) % 256;
          if (row < rows_plan)
            loads.push_pair(link, row, tag_of_row(link, row, shift_link5));
        end
      end
      @(posedge core_clk);
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic test_workload();
    int lowest;
    int bits;
    plan_window(1200, 8, 150);
    ctrl_plan = PLAY | LOAD | TAG_CHECK;
    for (int lane = 0; lane < 8; lane++) begin
      offset_plan[lane] = (lane * 3) % 8;
      delay_plan[lane]  = 0;
    end
    start_traffic(150);
    board.latency_on = 1;
    for (int lane = 0; lane < 8; lane++)
      board.measure[lane] = 1;

    // Load the rest of the window while playing, with reloads in play
    rows_plan = 216;
    for (int row = 150; row < 216; row++) begin
      load_rows(row, row);
      if (row % 4 == 0) begin
        for (int i = 0; i < 2; i++) begin
          int link = $urandom % 8;
          int idx  = index_now(link);
          if (idx >= 0 && idx < 150)
            loads.push_pair(link, idx + 1, idx + 1);
        end
      end
      while (loads.beats.size() > 16)
        @(posedge core_clk);
    end

    wait_crossings(40);
    for (int lane = 0; lane < 8; lane++)
      board.measure[lane] = 0;

    lowest = 512;
    for (int lane = 0; lane < 8; lane++) begin
      if (board.measured_frames[lane] + board.measured_lost[lane] == 0) begin
        tb_fail($sformatf("workload: lane %0d sent nothing in the measured window", lane));
        lowest = 0;
      end else begin
        bits = 512 * board.measured_frames[lane] / (board.measured_frames[lane] + board.measured_lost[lane]);
        if (bits < lowest)
          lowest = bits;
      end
    end
    $display("FIGURE payload_bits_per_crossing %0d", lowest);
    if (lowest < 512)
      tb_fail($sformatf("workload: %0d payload bits per crossing, below 512", lowest));
    print_latency_figure();

    check_bx_now("workload");
    check_tx_counters("workload", 1);
    check_load_counts("workload");
    check_sync_counts(u_ttc.slips, u_ttc.bx_resets, "workload");
    check_register_map();
  endtask

  // Non-default configuration for the reset runs; lane 3 at delay 10
  function automatic void plan_nondefault();
    plan_window(2000, 6, 256);
    ctrl_plan = PLAY | LOAD | TAG_CHECK;
    for (int lane = 0; lane < 8; lane++) begin
      offset_plan[lane] = 5 + (lane * 7) % 23;
      delay_plan[lane]  = lane == 3 ? 10 : (lane * 5) % 9;
    end
  endfunction

  // Back to steady playback after any reset
  task automatic recover(input bit core, input bit apb, input string what);
    if (apb) begin
      #(20.0);
      set_awaiting();
      write_plan(1);
    end
    wait_loaded(what);
    if (core) begin
      u_ttc.pulse(1);
      wait_crossings(1);
    end
    if (core || apb)
      set_awaiting();
    wait_frames(6, what);
    set_strict(1);
  endtask

  task automatic test_reset_core();
    real earlier [8];
    bit [31:0] unused;
    int length_ns;
    plan_nondefault();
    start_traffic(rows_plan);
    for (int round = 0; round < 3; round++) begin
      string what = $sformatf("core reset %0d", round);
      wait_frames(4, what);
      latency_snapshot(earlier);

      // Loads in flight and waiting through the reset
      for (int i = 0; i < 6; i++) begin
        int link = $urandom % 8;
        int row  = $urandom % rows_plan;
        loads.push_pair(link, row, tag_of_row(link, row, shift_link5));
      end
      #(($urandom % 2495) / 100.0);
      set_strict(0);
      length_ns = 40 + $urandom % 40;
      fork
        assert_core_reset(length_ns);
        begin
          // A core register written during the reset is used after it
          #(5.0);
          if (round == 1)
            apb_write(OFFSET0 + 8, offset_plan[2] + 1);
        end
      join
      offset_plan[2] = offset_reg[2];

      // Load beat, ttc pulse and APB access in the first cycle after the reset
      if (loads.beats.size() == 0)
        loads.push_pair(1, 7, 7);
      fork
        u_ttc.pulse_now(1);
        apb_access(0, STATUS, 0, 1, unused);
      join
      recover(1, 0, what);
      check_sync_counts(0, 1, what);
      check_slips('{default: 0}, what);
      wait_frames(4, what);
      latency_compare(earlier, what);
      check_readback(what);
    end

    pair_cut_cases();
    check_core_latencies();
    check_saturation();
    status_cut_cycles();
  endtask

  // Edges from the first write slot that a pair can take to the slot of its
  // first write, by the position of the former in its group.  A pair needs
  // positions 4 and 5 or 5 and 6.
  function automatic int pair_wait(input int position);
    return (position == 4 || position == 5) ? 0 : (11 - position) % 7;
  endfunction

  function automatic string outcome_name(input int outcome);
    return outcome == 0 ? "old" : outcome == 1 ? "new" : outcome == -1 ? "torn" : "none";
  endfunction

  // Core reset at each edge of a pair's writes
  // The beats transfer at edges a-1 and a into an empty port, so the first
  // write slot open to the pair is accessed at edge a+3.  That slot is placed
  // at each position of a group, which puts the first write at edge a+3 to
  // a+8 and the second one edge later.  The reset falls after each edge from
  // a to the second write.  The row must be sent whole old or whole new, old
  // for the reset after edge a, since the beats are still in the port, and
  // new for the reset after the second write.
  task automatic pair_cut_cases();
    int count;
    int outcome;
    u_load.drain(2000.0);
    count = 0;
    for (int position = 0; position < 7; position++) begin
      int    last;
      int    previous;
      string seen;
      last     = 4 + pair_wait(position);
      previous = 0;
      seen     = "";
      for (int offset = 0; offset <= last; offset++) begin
        pair_cut(position, offset, count % 8, 1 + count % 3, outcome);
        count++;
        seen = {seen, $sformatf(" %0d:%0s", offset, outcome_name(outcome))};
        if (outcome < 0)
          continue;
        if ((offset == 0 && outcome != 0) || (offset == last && outcome != 1) || outcome < previous)
          tb_fail($sformatf("pair cut at slot position %0d: core reset after edge a+%0d gave the %0s row", position,
                            offset, outcome_name(outcome)));
        previous = outcome;
      end
      $display("pair cut, slot position %0d at edge a+3, first write at edge a+%0d: reset after edge a+offset sent%0s",
               position, 3 + pair_wait(position), seen);
    end
  endtask

  // One pair written into a row that holds an older pair, cut by a core reset
  // after edge a+offset.  outcome is 0 for the old row, 1 for the new one, -1
  // for any other and -2 when the row was not played.
  task automatic pair_cut(input int position, input int offset, input int link, input int row, output int outcome);
    string what;
    int    old_version;
    int    new_version;
    int    tag;
    int    accepted;
    int    slot;
    int    bx;
    int    first;
    int    second;
    real   start_ns;
    what = $sformatf("pair cut at slot position %0d, reset after edge a+%0d", position, offset);

    // Old row, accepted over 100 ns before the reset so that the book holds it as written
    tag         = tag_of_row(link, row, shift_link5);
    old_version = next_version();
    loads.push_half(link, 0, row, old_version, tag, 0);
    loads.push_half(link, 1, row, old_version, tag, 0);
    u_load.drain(2000.0);
    #(RESET_MIN_NS + 20.0);

    // Beats at edges a-1 and a, the second and third rising edges after the
    // push, with the slot accessed at edge a+3 at the position
    @(negedge core_clk);
    while (!u_ttc.schedule_at(u_ttc.edge_count + 6, slot, bx) || slot % 7 != position)
      @(negedge core_clk);
    new_version = next_version();
    accepted    = u_load.accepted;
    loads.push_half(link, 0, row, new_version, tag, 0);
    loads.push_half(link, 1, row, new_version, tag, 0);

    // Reset at the falling edge after edge a+offset
    repeat (offset + 3)
      @(posedge core_clk);
    @(negedge core_clk);
    if (u_load.accepted != accepted + 2)
      tb_fail($sformatf("%0s: %0d of the pair's beats transferred by edge a", what, u_load.accepted - accepted));
    set_strict(0);
    assert_core_reset(RESET_MIN_NS);

    // Configuration again, BX reset and the row played
    board.watch(link, $realtime, (window_reg + offset_reg[link] + row) % BX_COUNT);
    recover(1, 0, what);
    start_ns = $realtime;
    while (!board.watched[link] && $realtime - start_ns < 2000.0)
      @(posedge tx_clk[link]);
    if (!board.watched[link]) begin
      tb_fail($sformatf("%0s: link %0d did not play row %0d", what, link, row));
      outcome = -2;
      return;
    end
    outcome = -1;
    first   = board.watched_first_version[link];
    second  = board.watched_second_version[link];
    if (first == old_version && second == old_version)
      outcome = 0;
    else if (first == new_version && second == new_version)
      outcome = 1;
    else
      tb_fail($sformatf("%0s: link %0d row %0d sent versions (%0d, %0d) at %0.3f ns, old %0d and new %0d", what, link,
                        row, first, second, board.watched_ns[link], old_version, new_version));
  endtask

  // Core reset at each core_clk cycle of a status transfer
  // The read that first shows a new BX reset count follows the capture of a
  // snapshot in pclk, and the reset starts a number of core_clk cycles after
  // that read, with the next snapshot on its way.  From the reset on, every
  // read must give the whole old snapshot and then the cleared one, which
  // must arrive within STATUS_LATENCY of the release.
  task automatic status_cut_cycles();
    bit [31:0] data;
    real       start_ns;
    int        cleared;
    assert_core_reset(RESET_MIN_NS);
    #(STATUS_LATENCY_NS);
    for (int cycle = 0; cycle < 112; cycle++) begin
      string what = $sformatf("core reset %0d core_clk cycles after a status snapshot", cycle);
      u_ttc.pulse(1);
      start_ns = $realtime;
      do
        apb_read(SYNC_COUNT, data);
      while (data != 32'h0001_0000 && $realtime - start_ns < STATUS_LATENCY_NS);
      if (data != 32'h0001_0000)
        tb_fail($sformatf("%0s: SYNC_COUNT reads %08h after a BX reset", what, data));
      repeat (cycle)
        @(posedge core_clk);
      cleared  = 0;
      start_ns = $realtime;
      fork
        assert_core_reset(RESET_MIN_NS);
        while (cleared < 3 && $realtime - start_ns < RESET_MIN_NS + STATUS_LATENCY_NS) begin
          apb_read(SYNC_COUNT, data);
          if (data == 0)
            cleared++;
          else if (data != 32'h0001_0000 || cleared > 0)
            tb_fail($sformatf("%0s: SYNC_COUNT reads %08h%0s", what, data, cleared > 0 ? " after 0" : ""));
        end
      join
      if (!cleared)
        tb_fail($sformatf("%0s: SYNC_COUNT not cleared within STATUS_LATENCY of the release", what));
    end
  endtask

  // One transmit reset at a tx cycle of a frame transfer, with recovery checks
  task automatic tx_reset_cycle(input int lane, input int position, input real length_ns, input int new_delay);
    real start_ns;
    int  frames_before;
    real earlier;
    real later;
    bit [31:0] unused;
    earlier = board.latency_last_valid[lane] ? board.latency_last[lane] : -1.0;

    // Position counted from five tx cycles before the next header
    start_ns = board.last_header_ns[lane];
    while (board.last_header_ns[lane] == start_ns)
      @(posedge tx_clk[lane]);
    repeat (5 + position)
      @(posedge tx_clk[lane]);

    board.strict[lane] = 0;
    assert_tx_reset(lane, length_ns);
    if (new_delay >= 0) begin
      apb_access(1, WORD_DELAY0 + 4 * lane, new_delay, 1, unused);
    end

    // Back to frames at the restored delay
    #(CONFIG_LATENCY_NS + 40.0);
    frames_before = board.matched[lane];
    start_ns = $realtime;
    while (board.matched[lane] < frames_before + 3) begin
      @(posedge tx_clk[lane]);
      if ($realtime - start_ns > 2000.0) begin
        tb_fail($sformatf("transmit reset of lane %0d at position %0d: no frames 2 us after release", lane, position));
        break;
      end
    end
    later = board.latency_last_valid[lane] ? board.latency_last[lane] : -1.0;
    if (later < 0.0)
      tb_fail($sformatf("transmit reset of lane %0d: no latency at a known delay after release", lane));
    else if (earlier >= 0.0 && (later - earlier > board.tx_period_ns[lane] + 0.003
             || earlier - later > board.tx_period_ns[lane] + 0.003))
      tb_fail($sformatf("transmit reset of lane %0d at position %0d: latency less delay %0.3f ns, %0.3f ns before",
                        lane, position, later, earlier));
    board.strict[lane] = 1;
  endtask

  // Per-lane workers, so that lanes run their reset steps side by side
  int  lanes_done = 0;
  int  lane_command [8] = '{default: 0};
  real lane_start_ns [8] = '{default: 0.0};
  int  lane_position [8] = '{default: 0};
  real lane_length_ns [8] = '{default: 40.0};
  int  lane_delay [8] = '{default: -1};

  // Transmit reset a number of tx cycles into a delay transfer
  task automatic tx_reset_transfer(input int lane, input int cycle);
    apb_write(WORD_DELAY0 + 4 * lane, 0);
    repeat (cycle)
      @(posedge tx_clk[lane]);
    board.strict[lane] = 0;
    assert_tx_reset(lane, RESET_MIN_NS);
    #(CONFIG_LATENCY_NS + 400.0);
    board.strict[lane] = 1;
  endtask

  for (genvar i = 0; i < 8; i++) begin : g_worker
    initial begin
      forever begin
        wait (lane_command[i] != 0);
        #(lane_start_ns[i]);
        if (lane_command[i] == 1)
          tx_reset_cycle(i, lane_position[i], lane_length_ns[i], lane_delay[i]);
        else
          tx_reset_transfer(i, lane_position[i]);
        lane_command[i] = 0;
        lanes_done++;
      end
    end
  end

  task automatic test_reset_tx();
    plan_nondefault();
    start_traffic(rows_plan);
    wait_frames(4, "reset_tx start");
    for (int round = 0; round < 12; round++) begin
      lanes_done = 0;
      for (int lane = 0; lane < 8; lane++) begin
        lane_start_ns[lane]  = lane * 75.0;
        lane_position[lane]  = (round + lane) % 12;
        lane_length_ns[lane] = 40.0 + $urandom % 25;
        lane_delay[lane]     = (round % 3 == 0) ? (lane == 3 ? 10 : $urandom % (depth + 1)) : -1;
        lane_command[lane]   = 1;
      end
      wait (lanes_done == 8);
    end
    check_tx_latency(2);
    for (int lane = 0; lane < 8; lane++)
      delay_plan[lane] = delay_reg[lane];
    check_readback("reset_tx");
  endtask

  task automatic test_reset_apb();
    real earlier [8];
    bit [31:0] data;
    plan_nondefault();
    start_traffic(rows_plan);
    for (int round = 0; round < 5; round++) begin
      string what = $sformatf("APB reset %0d", round);
      wait_frames(4, what);
      latency_snapshot(earlier);
      #(($urandom % 1000) / 100.0);
      set_strict(0);

      // A read started in reset waits and returns the reset value
      fork
        if (round < 3)
          assert_apb_reset(40.0 + $urandom % 30);
        else if (round == 3)
          apb_reset_over_tx_reset(what);
        else
          apb_reset_inside_tx_reset(what);
        if (round == 0) begin
          #(12.0);
          apb_read(WINDOW_START, data);
          if (data != 0)
            tb_fail($sformatf("%0s: WINDOW_START read through presetn returned %0d", what, data));
        end
      join

      // Access in the first pclk cycle after release
      if (round == 0) begin
        apb_access(0, CTRL, 0, 1, data);
        if (data != 0)
          tb_fail($sformatf("%0s: CTRL reads %0d after presetn", what, data));
        check_readback(what);
      end else if (round == 1) begin
        apb_access(1, WORD_DELAY0 + 12, 5, 1, data);
        delay_plan[3] = 5;
      end else if (round == 2) begin
        // Reset values in use: play at window start 0 and word delay 0
        apb_access(1, CTRL, PLAY | LOAD, 1, data);
        set_awaiting();
        wait_loaded(what);
        wait_frames(6, what);
        latency_compare(earlier, {what, ", reset values in use"});
        delay_plan[3] = 10;
      end

      // Reset values stop playback and loading
      if (round != 2) begin
        #(CONFIG_LATENCY_NS + 100.0);
        if (ld_ready !== 1'b0)
          tb_fail($sformatf("%0s: ld_ready is %b with load_en at its reset value", what, ld_ready));
      end
      recover(0, 1, what);
      wait_frames(4, what);
      #(CONFIG_LATENCY_NS);
      wait_frames(2, what);
      latency_compare(earlier, what);
      check_readback(what);
    end
  endtask

  // presetn held over a transmit reset of every lane
  // No configuration transfer is in flight when presetn asserts, and none
  // starts in reset, so the lanes leave their reset unloaded and must send
  // nothing but idle words until presetn has ended.
  task automatic apb_reset_over_tx_reset(input string what);
    real released_ns;
    fork
      assert_apb_reset(700.0);
      begin
        #(100.0);
        for (int lane = 0; lane < 8; lane++)
          board.tx_reset(lane);
        tx_rst_n = '0;
        #(RESET_MIN_NS);
        tx_rst_n = '1;
        released_ns = $realtime;
        for (int lane = 0; lane < 8; lane++)
          board.watch(lane, released_ns, -1);
      end
    join
    for (int lane = 0; lane < 8; lane++)
      if (board.watched[lane] && board.watched_ns[lane] < $realtime)
        tb_fail($sformatf("%0s: lane %0d sent BX %0d %0.3f ns after its transmit reset, unloaded under presetn", what,
                          lane, board.watched_bx[lane], board.watched_ns[lane] - released_ns));
  endtask

  // presetn inside a transmit reset of every lane
  // The status copies are cleared and the lanes' counters stay cleared, so
  // the transmit counters read 0 until the transmit reset ends.
  task automatic apb_reset_inside_tx_reset(input string what);
    bit [31:0] data;
    for (int lane = 0; lane < 8; lane++)
      board.tx_reset(lane);
    tx_rst_n = '0;
    #(200.0);
    assert_apb_reset(RESET_MIN_NS);
    #(100.0);
    for (int lane = 0; lane < 8; lane++) begin
      apb_expect(TX_SENT0 + 4 * lane, 0, '1, {what, ", lanes in transmit reset"});
      apb_expect(TX_DROP0 + 4 * lane, 0, '1, {what, ", lanes in transmit reset"});
    end
    apb_expect(STATUS, 0, 32'h0000_FF00, {what, ", lanes in transmit reset"});
    tx_rst_n = '1;
  endtask

  // Minimum-length resets, alone, together and against transfers
  task automatic test_reset_min();
    real earlier [8];
    bit [31:0] unused;
    plan_window(700, 4, 256);
    ctrl_plan = PLAY | LOAD | TAG_CHECK;
    for (int lane = 0; lane < 8; lane++) begin
      offset_plan[lane] = lane;
      delay_plan[lane]  = 0;
    end
    start_traffic(rows_plan);
    board.latency_on = 1;

    // Each alone in mid-traffic
    wait_frames(4, "reset_min alone");
    latency_snapshot(earlier);
    set_strict(0);
    assert_core_reset(RESET_MIN_NS);
    recover(1, 0, "core reset at the minimum length");
    wait_frames(4, "core reset at the minimum length");
    latency_compare(earlier, "core reset at the minimum length");

    latency_snapshot(earlier);
    set_strict(0);
    assert_apb_reset(RESET_MIN_NS);
    recover(0, 1, "presetn at the minimum length");
    wait_frames(4, "presetn at the minimum length");
    latency_compare(earlier, "presetn at the minimum length");

    lanes_done = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_start_ns[lane]  = lane * 60.0;
      lane_position[lane]  = $urandom % 10;
      lane_length_ns[lane] = RESET_MIN_NS;
      lane_delay[lane]     = -1;
      lane_command[lane]   = 1;
    end
    wait (lanes_done == 8);

    // Core reset at each tx cycle of a FIFO transfer on lane 0
    for (int position = 0; position < 12; position++) begin
      string what = $sformatf("core reset at the minimum length, tx cycle %0d of a frame", position);
      real start_ns;
      wait_frames(2, what);
      latency_snapshot(earlier);
      start_ns = board.last_header_ns[0];
      while (board.last_header_ns[0] == start_ns)
        @(posedge tx_clk[0]);
      repeat (5 + position)
        @(posedge tx_clk[0]);
      set_strict(0);
      assert_core_reset(RESET_MIN_NS);
      recover(1, 0, what);
      wait_frames(3, what);
      latency_compare(earlier, what);
    end

    // Core reset at each core cycle of a core configuration transfer
    for (int cycle = 0; cycle < 64; cycle++) begin
      string what = $sformatf("core reset at the minimum length, core cycle %0d of a transfer", cycle);
      wait_frames(2, what);
      latency_snapshot(earlier);
      apb_write(OFFSET0 + 4 * (cycle % 8), offset_reg[cycle % 8] ^ 1);
      offset_plan[cycle % 8] = offset_reg[cycle % 8];
      repeat (cycle)
        @(posedge core_clk);
      set_strict(0);
      assert_core_reset(RESET_MIN_NS);
      recover(1, 0, what);
      wait_frames(3, what);
      latency_compare(earlier, what);
    end

    // Transmit reset at each tx cycle of a transmit configuration and status transfer
    for (int round = 0; round < 3; round++) begin
      lanes_done = 0;
      for (int lane = 0; lane < 8; lane++) begin
        lane_start_ns[lane] = lane * 60.0;
        lane_position[lane] = round * 8 + lane;
        lane_command[lane]  = 2;
      end
      wait (lanes_done == 8);
      wait_frames(3, "transmit reset against transfers");
    end

    // presetn at each pclk cycle of a configuration transfer
    for (int cycle = 0; cycle < 6; cycle++) begin
      string what = $sformatf("presetn at the minimum length, pclk cycle %0d of a transfer", cycle);
      wait_frames(2, what);
      latency_snapshot(earlier);
      apb_write(WINDOW_START, window_reg);
      repeat (cycle)
        @(posedge pclk);
      set_strict(0);
      assert_apb_reset(RESET_MIN_NS);
      recover(0, 1, what);
      wait_frames(3, what);
      latency_compare(earlier, what);
    end

    // All together in mid-traffic
    for (int round = 0; round < 2; round++) begin
      string what = $sformatf("all resets together at the minimum length, round %0d", round);
      wait_frames(2, what);
      latency_snapshot(earlier);
      #(($urandom % 2495) / 100.0);
      set_strict(0);
      for (int lane = 0; lane < 8; lane++)
        board.tx_reset(lane);
      fork
        assert_core_reset(RESET_MIN_NS);
        assert_apb_reset(RESET_MIN_NS);
        begin
          tx_rst_n = '0;
          #(RESET_MIN_NS);
          tx_rst_n = '1;
        end
      join
      recover(1, 1, what);
      wait_frames(3, what);
      latency_compare(earlier, what);
    end
    check_readback("reset_min");
    print_latency_figure();
    test_mode_step();
  endtask

  // Test mode with scan_en low, last in the run
  // Every clock of the design is then scan_clk and every reset synchronizer
  // is released, so the APB slave answers on scan_clk and every lane, left
  // sending idle words, changes its PHY word at each scan_clk edge because
  // an idle word reverses the running disparity.  The mode changes at a
  // falling pclk edge, where scan_clk is low, so that no muxed clock gets an
  // extra rising edge on the way in.
  task automatic test_mode_step();
    bit [31:0]  data;
    logic [79:0] previous [8];
    apb_write(CTRL, ctrl_reg & ~PLAY);
    #(CONFIG_LATENCY_NS + 200.0);
    for (int lane = 0; lane < 8; lane++)
      monitor_on[lane] = 0;
    @(negedge pclk);
    scan_follow = 1'b1;
    test_mode   = 1'b1;
    apb_read(ID, data);
    if (data != ID_VALUE)
      tb_fail($sformatf("test mode: ID reads %08h on scan_clk", data));
    apb_read(12'h0C0, data);
    apb_read(ID, data);
    if (data != ID_VALUE)
      tb_fail($sformatf("test mode: ID reads %08h on scan_clk after an unmapped read", data));
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge pclk);
      previous = phy_data;
      @(negedge pclk);
      for (int lane = 0; lane < 8; lane++)
        if (phy_data[lane] === previous[lane])
          tb_fail($sformatf("test mode: phy%0d_data held %020h over a scan_clk edge while sending idle words", lane,
                            phy_data[lane]));
    end
    @(negedge pclk);
    test_mode   = 1'b0;
    scan_follow = 1'b0;
  endtask

  task automatic test_bx_reset_slots();
    real earlier [8];
    plan_window(300, 0, 120);
    ctrl_plan = PLAY | LOAD | TAG_CHECK;
    for (int lane = 0; lane < 8; lane++) begin
      offset_plan[lane] = lane;
      delay_plan[lane]  = 0;
    end
    start_traffic(rows_plan);
    board.latency_on = 1;
    reload_on = 1;
    fork
      reload_near_pointer();
    join_none
    for (int slot = 0; slot < 28; slot++) begin
      string what = $sformatf("BX reset at slot %0d", slot);
      wait_frames(6, what);
      latency_snapshot(earlier);
      set_strict(0);
      u_ttc.pulse_at_slot(1, slot);
      wait_crossings(3);
      wait_frames(3, what);
      set_strict(1);
      wait_frames(2, what);
      latency_compare(earlier, what);
    end
    reload_on = 0;
    print_latency_figure();
    check_sync_counts(0, 29, "bx_reset_slots");
    check_tx_counters("bx_reset_slots", 1);

    apb_write(CTRL, ctrl_plan);
    set_awaiting();
    wait_frames(3, "play after the counter check");
    restart_burst(30);
    check_sync_counts(0, 59, "restart burst");
    check_tx_counters("restart burst", 0);

    apb_write(CTRL, ctrl_plan);
    set_awaiting();
    wait_frames(3, "play before the unloaded burst");
    unloaded_burst(DROP_BURST);
  endtask

  // BX resets from slot 10 of a crossing not at BX_PRESET
  task automatic pulse_burst(input int count, input int spacing);
    int     slot;
    int     bx;
    longint first_edge;
    first_edge = u_ttc.edge_count + 2;
    while (!u_ttc.schedule_at(first_edge, slot, bx) || slot != 10 || bx == preset_reg)
      first_edge++;
    for (int i = 0; i < count; i++) begin
      wait (u_ttc.edge_count >= first_edge + spacing * i - 2);
      u_ttc.request(1, first_edge + spacing * i);
    end
    wait (u_ttc.edge_count >= first_edge + spacing * (count - 1));
  endtask

  // BX resets at every third edge
  // Each restart gives link 0 a new pair three edges after the last, so lane
  // 0's FIFO fills behind the frame on the wire.  The burst starts after that
  // frame's second half and before its header, and uses another BX, so an
  // entry freed before its last payload word is read shows as a mixed frame.
  task automatic restart_burst(input int count);
    board.latency_on = 0;
    board.latency_unknown[0] = 1;
    set_strict(0);
    pulse_burst(count, 3);
    wait_crossings(4);
    wait_frames(3, "after the restart burst");
    board.latency_unknown[0] = 0;
    set_strict(1);
    wait_frames(3, "after the restart burst");
  endtask

  // Lane 0 left unloaded under presetn through a long burst
  // Lane 0 leaves its transmit reset while presetn keeps its configuration
  // back, so it drops and counts every pair of the burst.  The count passes
  // 2^15 and is read after presetn against the pairs sent to link 0.  At one
  // pair per five edges the FIFO never fills, so no pair is lost uncounted.
  task automatic unloaded_burst(input int count);
    bit [31:0] data;
    real       released_ns;
    real       quiet_ns;
    real       burst_ns;
    int        extra;
    set_strict(0);
    burst_ns = 5.0 * core_period_ns * count;
    fork
      assert_apb_reset(400.0 + burst_ns + 200.0);
      begin
        #(100.0);
        assert_tx_reset(0, RESET_MIN_NS);
        released_ns = $realtime;
        board.watch(0, released_ns, -1);
        #(100.0);
        pulse_burst(count, 5);
      end
    join
    quiet_ns = $realtime - released_ns - burst_ns;
    if (board.watched[0] && board.watched_ns[0] < $realtime)
      tb_fail($sformatf("unloaded burst: lane 0 sent BX %0d %0.3f ns after its transmit reset", board.watched_bx[0],
                        board.watched_ns[0] - released_ns));
    #(CONFIG_LATENCY_NS + 3.0 * crossing_ns + STATUS_LATENCY_NS + 100.0);
    apb_read(TX_DROP0, data);
    extra = int'(quiet_ns / crossing_ns) + 8;
    if (data[15:0] < count || data[15:0] > count + extra)
      tb_fail($sformatf("unloaded burst: TX_DROP0.dropped %0d after %0d pairs, expected %0d to %0d", data[15:0],
                        count, count, count + extra));
    $display("unloaded burst: %0d pairs to link 0, TX_DROP0.dropped %0d", count, data[15:0]);
  endtask

  task automatic test_tx_slow();
    plan_window(1500, 300, 100);
    ctrl_plan = PLAY | LOAD | TAG_CHECK;
    for (int lane = 0; lane < 8; lane++) begin
      offset_plan[lane] = lane;
      delay_plan[lane]  = 0;
    end
    start_traffic(rows_plan);
    board.allow_steady_drops = 1;
    wait_crossings(360);
    for (int lane = 0; lane < 8; lane++) begin
      if (board.drops_steady[lane] < 1)
        tb_fail($sformatf("tx_slow: lane %0d dropped no frame in 360 crossings at 0.1%% below 10x bunch", lane));
      if (board.drops_steady[lane] > 4)
        tb_fail($sformatf("tx_slow: lane %0d dropped %0d frames in 360 crossings", lane, board.drops_steady[lane]));
      $display("tx_slow: lane %0d dropped %0d frames in steady state, %0d at restarts", lane,
               board.drops_steady[lane], board.drops_resync[lane]);
    end
    check_tx_counters("tx_slow", 1);
  endtask

  task automatic test_jitter();
    plan_window(2500, 230, 100);
    ctrl_plan = PLAY | LOAD | TAG_CHECK;
    for (int lane = 0; lane < 8; lane++) begin
      offset_plan[lane] = lane;
      delay_plan[lane]  = 0;
    end
    start_traffic(rows_plan);
    for (int lane = 0; lane < 8; lane++)
      board.measure[lane] = 1;
    wait_crossings(300);
    for (int lane = 0; lane < 8; lane++) begin
      board.measure[lane] = 0;
      if (board.measured_lost[lane] != 0)
        tb_fail($sformatf("jitter: lane %0d lost %0d of %0d frames in steady state", lane, board.measured_lost[lane],
                          board.measured_frames[lane] + board.measured_lost[lane]));
    end
    check_tx_counters("jitter", 1);
  endtask

  // One word delay step on every lane, with the loss allowed for each change
  bit  delay_covered [2][10];
  real delay_reference [8];

  task automatic delay_step(input int target [8]);
    int lost_before [8];
    int step_delta [8];
    int position;
    for (int lane = 0; lane < 8; lane++) begin
      position = int'(($realtime - board.last_header_ns[lane]) / tx_nominal_ns) % 10;
      if (target[lane] != delay_reg[lane])
        delay_covered[target[lane] > delay_reg[lane]][position] = 1;
      lost_before[lane] = board.replaced[lane] + board.drops_steady[lane];
      step_delta[lane]  = target[lane] - delay_reg[lane];
      board.replace_mode[lane] = 1;
      board.strict[lane] = 0;
      apb_write(WORD_DELAY0 + 4 * lane, target[lane]);
    end
    wait_crossings(12);
    for (int lane = 0; lane < 8; lane++) begin
      board.replace_mode[lane] = 0;
      board.strict[lane] = 1;
    end
    wait_frames(2, "delay change");
    #(CONFIG_LATENCY_NS);
    wait_frames(2, "delay change");
    for (int lane = 0; lane < 8; lane++) begin
      int lost;
      lost = board.replaced[lane] + board.drops_steady[lane] - lost_before[lane];
      if (step_delta[lane] > 0 && lost != 0)
        tb_fail($sformatf("delay_change: lane %0d lost %0d frames on an increase of %0d words", lane, lost,
                          step_delta[lane]));
      if (step_delta[lane] < 0 && lost > (-step_delta[lane] > 10 ? 2 : 1))
        tb_fail($sformatf("delay_change: lane %0d lost %0d frames on a decrease of %0d words", lane, lost,
                          -step_delta[lane]));
    end
    latency_compare(delay_reference, "delay change");
  endtask

  task automatic test_delay_change();
    int count;
    int steps;
    int target [8];
    plan_window(900, 5, 256);
    ctrl_plan = PLAY | LOAD | TAG_CHECK;
    for (int lane = 0; lane < 8; lane++) begin
      offset_plan[lane] = lane;
      delay_plan[lane]  = 0;
    end
    start_traffic(rows_plan);
    wait_frames(4, "delay_change start");
    latency_snapshot(delay_reference);

    // Random steps until both directions have met every word position
    steps = 0;
    forever begin
      for (int lane = 0; lane < 8; lane++) begin
        target[lane] = $urandom % (depth + 1);
        if (target[lane] == delay_reg[lane])
          target[lane] = (delay_reg[lane] + 1 + $urandom % depth) % (depth + 1);
      end
      delay_step(target);
      steps++;
      count = 0;
      foreach (delay_covered[d, p])
        count += delay_covered[d][p];
      if ((count == 20 && steps >= 8) || steps >= 40)
        break;
    end
    if (count < 20)
      tb_fail($sformatf("delay_change: only %0d of 20 direction and word positions covered in %0d steps", count,
                        steps));

    // Decreases from the full depth, whose skip reaches the last tap
    foreach (target[lane])
      target[lane] = depth;
    delay_step(target);
    for (int round = 0; round < 4; round++) begin
      foreach (target[lane])
        target[lane] = (round * 5 + lane) % depth;
      delay_step(target);
      foreach (target[lane])
        target[lane] = depth;
      delay_step(target);
    end

    for (int lane = 0; lane < 8; lane++) begin
      if (board.drops_steady[lane] != 0)
        tb_fail($sformatf("delay_change: lane %0d lost %0d frames outside a delay decrease", lane,
                          board.drops_steady[lane]));
      $display("delay_change: lane %0d replaced %0d frames", lane, board.replaced[lane]);
    end

    // Playback stopped: changes over idle words replace nothing
    apb_write(CTRL, ctrl_reg & ~PLAY);
    set_strict(0);
    wait_crossings(20);
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 8; lane++)
        apb_write(WORD_DELAY0 + 4 * lane, round % 2 == 0 ? depth : (lane + round) % depth);
      #(CONFIG_LATENCY_NS + 20.0 * tx_nominal_ns);
    end
    check_tx_counters("delay_change", 1);
  endtask

  task automatic test_orbit();
    plan_window(10, 40, 256);
    ctrl_plan = PLAY | LOAD | TAG_CHECK;
    for (int lane = 0; lane < 8; lane++) begin
      offset_plan[lane] = lane;
      delay_plan[lane]  = 0;
    end
    start_traffic(256);
    board.latency_on = 1;

    // BX reset and marker together, then a marker one orbit later
    set_strict(0);
    u_ttc.pulse(3);
    wait_crossings(4);
    wait_frames(3, "orbit: BX reset with marker");
    set_strict(1);
    u_ttc.pulse_at(2, u_ttc.marker_edge(1));
    wait_frames(3, "orbit: first marker");
    if (u_ttc.slips != 0 || u_ttc.expected_markers != 1)
      tb_fail("orbit: the first marker after the BX reset was not at BX 10, slot 0");

    // One real slip, then correct markers
    wait_crossings(50);
    set_strict(0);
    u_ttc.pulse_at(2, u_ttc.edge_count + 5 * SLOTS + 3);
    wait_crossings(4);
    wait_frames(3, "orbit: slip");
    set_strict(1);
    check_sync_counts(1, 2, "orbit after one slip");

    // Case M2: a BX reset sampled at edge n and a marker at the old phase at
    // edge n+j.  The marker counts the pending BX reset, so it is a slip and
    // slot 0 of BX_PRESET is accessed at edge n+j+6.
    for (int j = 1; j <= 5; j++) begin
      string        what = $sformatf("orbit: marker %0d edges after a BX reset", j);
      int           target;
      int           dropped [8];
      int           flags;
      real          from_ns;
      longint       access_edge;
      header_seen_t first [8];
      read_drops(dropped);
      target = (u_ttc.bx_now() + 25) % BX_COUNT;
      apb_write(BX_PRESET, target);
      #(CONFIG_LATENCY_NS + 30.0);
      u_ttc.preset = target;
      access_edge = u_ttc.edge_of(target, 0);
      set_strict(0);
      from_ns = $realtime;
      u_ttc.pulse_pair(1, access_edge - TTC_LATENCY - j, 2, access_edge - TTC_LATENCY);
      wait_crossings(3);
      wait_frames(3, what);
      set_strict(1);
      restart_outcome(what, from_ns, dropped, first);
      for (int lane = 0; lane < 8; lane++) begin
        flags = index_of(lane, first[lane].bx) >= WINDOW ? 3'b101 : 3'b100;
        if (first[lane].flags != flags)
          tb_fail($sformatf("%0s: lane %0d sent BX %0d with flags %03b first after the restarts, expected %03b", what,
                            lane, first[lane].bx, first[lane].flags, flags));
      end
      check_sync_counts(1 + j, 2 + j, what);
    end

    // BX_PRESET back to 10: its next marker is expected, and counts no slip
    apb_write(BX_PRESET, 10);
    #(CONFIG_LATENCY_NS + 30.0);
    u_ttc.preset = 10;
    u_ttc.pulse_at(2, u_ttc.edge_of(10, 0) - TTC_LATENCY);
    wait_frames(3, "orbit: marker at BX 10 after the BX resets");
    if (u_ttc.slips != 6 || u_ttc.expected_markers != 2)
      tb_fail($sformatf("orbit: schedule model counts %0d slips and %0d expected markers", u_ttc.slips,
                        u_ttc.expected_markers));
    check_sync_counts(6, 7, "orbit after the last correct marker");
    check_bx_now("orbit");
    print_latency_figure();
  endtask

  task automatic test_reload();
    plan_window(40, 0, 110);
    ctrl_plan = PLAY | LOAD | TAG_CHECK;
    for (int lane = 0; lane < 8; lane++) begin
      offset_plan[lane] = 0;
      delay_plan[lane]  = 0;
    end
    shift_link5 = 1;
    start_traffic(rows_plan);
    board.latency_on = 1;
    if (board.slip[5] != 3)
      tb_fail($sformatf("reload: link 5 slip is %0d after its shifted rows, expected 3", board.slip[5]));

    // Pairs into rows in play with random gaps
    loads.gap_max     = 12;
    loads.gap_percent = 60;
    reload_on = 1;
    fork
      reload_near_pointer();
    join_none
    wait_crossings(50);
    reload_on = 0;
    u_load.drain(5000.0);

    rewind("reload rewind");

    // Unpaired halves: a first half followed by another beat, a timed-out first half, a lone second half
    for (int i = 0; i < 12; i++) begin
      int link = $urandom % 8;
      int idx  = index_now(link);
      int row;
      if (idx < 0 || idx >= 40)
        idx = 0;
      row = (idx + board.slip[link] + 2) % 256;
      case (i % 3)
        0: begin
          loads.push_half(link, 0, row, next_version(), tag_of_row(link, row, shift_link5), 0);
          loads.push_pair((link + 1) % 8, row, tag_of_row((link + 1) % 8, row, shift_link5));
        end
        1: begin
          loads.push_half(link, 0, row, next_version(), tag_of_row(link, row, shift_link5), 0);
          u_load.drain(200.0);
        end
        default:
          loads.push_half(link, 1, row, next_version(), 0, 0);
      endcase
      wait_crossings(3);
    end
    u_load.drain(2000.0);
    rewind("reload rewind before the pair timeouts");
    pair_timeout_cases();

    // BX reset at each slot around the two writes of a pair into the rows read next
    for (int cycle = 0; cycle < 28; cycle++) begin
      int accepted;
      int link = cycle % 8;
      wait_frames(3, "reload restart");
      set_strict(0);
      accepted = u_load.accepted;
      loads.gap_max = 0;
      loads.push_pair(link, board.slip[link], tag_of_row(link, board.slip[link], shift_link5));
      loads.push_pair((link + 3) % 8, 1 + board.slip[(link + 3) % 8],
                       tag_of_row((link + 3) % 8, 1 + board.slip[(link + 3) % 8], shift_link5));
      wait (u_load.accepted > accepted);
      repeat (cycle)
        @(posedge core_clk);
      u_ttc.pulse(1);
      wait_crossings(3);
      wait_frames(3, "reload restart");
      set_strict(1);
    end
    u_load.drain(2000.0);
    stale_slip_case();
    print_latency_figure();
    check_load_counts("reload");
    check_slips('{board.slip[0], 0, 0, 0, 0, 3, 0, 0}, "reload");
  endtask

  // Back to the start of the window
  task automatic rewind(input string what);
    set_strict(0);
    u_ttc.pulse(1);
    wait_crossings(3);
    wait_frames(3, what);
    set_strict(1);
  endtask

  // A partner that comes after the pair timeout finds its first half already
  // released, so both halves are written alone.  The write slots repeat every
  // seven edges, and the first half is sent at each of those phases.  Last, a
  // first half with no beat after it is written alone.
  task automatic pair_timeout_cases();
    bit [31:0] counts_start;
    bit [31:0] counts_end;
    int        undecided;
    #(STATUS_LATENCY_NS + 50.0);
    apb_read(LOAD_COUNT, counts_start);
    undecided = board.book.ambiguous;
    for (int phase = 0; phase <= 7; phase++) begin
      int link;
      int row;
      int version;
      link = phase % 8;
      row  = index_now(link) + board.slip[link] + 3;
      if (index_now(link) < 0 || row >= rows_plan)
        row = board.slip[link];
      while (u_ttc.slot_now() % 7 != phase % 7)
        @(posedge core_clk);
      version = next_version();
      loads.push_half(link, 0, row, version, tag_of_row(link, row, shift_link5), 0);
      if (phase < 7)
        loads.push_half(link, 1, row, version, 0, PAIR_TIMEOUT + 1);
      u_load.drain(400.0);
    end
    #(STATUS_LATENCY_NS + 50.0);
    apb_read(LOAD_COUNT, counts_end);
    if (counts_end[15:0] != counts_start[15:0] || counts_end[31:16] != counts_start[31:16] + 15)
      tb_fail($sformatf("reload: LOAD_COUNT went from pairs %0d alone %0d to pairs %0d alone %0d over 7 late partners and a timed-out half, expected alone + 15",
                        counts_start[15:0], counts_start[31:16], counts_end[15:0], counts_end[31:16]));
    else
      board.book.settle_alone(board.book.ambiguous - undecided);
  endtask

  // Case M1: link 0's rows rotated by one against its slip, and a BX reset
  // sampled 3 edges before the first half that mismatches.  A BX reset at
  // slot 19 just before makes that mismatching frame the first after a
  // restart, 25 edges behind the frame before it.  Which frames the lanes send
  // and drop follows the start rule, and the first frame that link 0 sends
  // after the second restart must be read whole from the corrected row with
  // only the phase restart flag.
  task automatic stale_slip_case();
    int           old_slip;
    int           corrected;
    int           row;
    int           dropped [8];
    real          from_ns;
    longint       first_edge;
    header_seen_t first [8];
    old_slip = board.slip[0];
    while (index_now(0) < 56)
      wait_crossings(1);
    for (int row = old_slip; row <= old_slip + 50; row++)
      loads.push_pair(0, row % 256, (row - old_slip + 255) % 256);
    u_load.drain(4000.0);
    read_drops(dropped);

    set_strict(0);
    from_ns    = $realtime;
    first_edge = u_ttc.edge_of((u_ttc.bx_now() + 1) % BX_COUNT, 19);
    u_ttc.pulse_pair(1, first_edge, 1, first_edge + 3);
    wait_crossings(3);
    wait_frames(3, "case M1");
    set_strict(1);
    restart_outcome("case M1", from_ns, dropped, first);
    corrected = (old_slip + 1) % 256;
    row       = (index_of(0, first[0].bx) + corrected) % 256;
    if (first[0].flags != 3'b100 || first[0].first_row != row || first[0].second_row != row)
      tb_fail($sformatf("case M1: lane 0 sent BX %0d first after the restarts with flags %03b from rows %0d and %0d, expected flags 100 from row %0d",
                        first[0].bx, first[0].flags, first[0].first_row, first[0].second_row, row));
    if (board.slip[0] != corrected)
      tb_fail($sformatf("case M1: link 0 reads with slip %0d, expected %0d", board.slip[0], corrected));
  endtask

  // TX_DROP.dropped of every lane
  task automatic read_drops(output int dropped [8]);
    bit [31:0] data;
    #(STATUS_LATENCY_NS + 50.0);
    for (int lane = 0; lane < 8; lane++) begin
      apb_read(TX_DROP0 + 4 * lane, data);
      dropped[lane] = data[15:0];
    end
  endtask

  // Frames sent and dropped around restarts as the start rule gives them, and
  // the phase restart flag on the first frame sent from the last restart on
  task automatic restart_outcome(input string what, input real from_ns, input int dropped_before [8],
                                 output header_seen_t first [8]);
    int    dropped_after [8];
    int    drops;
    string outcome;
    read_drops(dropped_after);
    outcome = "";
    for (int lane = 0; lane < 8; lane++) begin
      if (!board.start_rule_check(lane, from_ns, what, drops, first[lane]))
        continue;
      outcome = {outcome, $sformatf(" %0d:%0d/%0d", lane, drops, first[lane].bx)};
      if (((dropped_after[lane] - dropped_before[lane]) & 16'hFFFF) != drops)
        tb_fail($sformatf("%0s: lane %0d TX_DROP.dropped rose by %0d, the start rule drops %0d", what, lane,
                          (dropped_after[lane] - dropped_before[lane]) & 16'hFFFF, drops));
      if (!first[lane].flags[2])
        tb_fail($sformatf("%0s: lane %0d sent BX %0d first after the restarts with no phase restart flag", what, lane,
                          first[lane].bx));
    end
    $display("%0s: lane:drops/first BX sent%0s", what, outcome);
  endtask

  // presetn against a configuration transfer, in each source and destination cycle
  task automatic apb_cut_cycle(input int clock, input int cycle);
    string what;
    real   earlier [8];
    int    lane;
    what = $sformatf("presetn at %0s cycle %0d of a transfer", clock == 0 ? "pclk" : clock == 1 ? "core" : "tx",
                     cycle);
    wait_frames(3, what);
    latency_snapshot(earlier);

    // Written value far from the old and the reset value
    lane = cycle % 8;
    if (clock == 2) begin
      delay_plan[lane] = delay_reg[lane] == 2 ? depth : 2;
      apb_write(WORD_DELAY0 + 4 * lane, delay_plan[lane]);
    end else begin
      // Window placed so that the old, the written and a mixed value read different rows
      window_plan = (u_ttc.bx_now() + BX_COUNT - 100 - (cycle % 2) * 40) % BX_COUNT;
      apb_write(WINDOW_START, window_plan);
    end
    if (clock == 0) begin
      repeat (cycle)
        @(posedge pclk);
    end else if (clock == 1) begin
      repeat (cycle)
        @(posedge core_clk);
    end else begin
      repeat (cycle)
        @(posedge tx_clk[lane]);
    end
    set_strict(0);
    assert_apb_reset(RESET_MIN_NS + $urandom % 10);
    recover(0, 1, what);
    #(CONFIG_LATENCY_NS);
    wait_frames(3, what);
    latency_compare(earlier, what);
    check_readback(what);
  endtask

  task automatic test_apb_cut();
    plan_window(1000, 5, 256);
    ctrl_plan = PLAY | LOAD | TAG_CHECK;
    for (int lane = 0; lane < 8; lane++) begin
      offset_plan[lane] = lane;
      delay_plan[lane]  = 4;
    end
    start_traffic(256);
    for (int cycle = 0; cycle < 8; cycle++)
      apb_cut_cycle(0, cycle);
    for (int cycle = 0; cycle < 60; cycle += 3)
      apb_cut_cycle(1, cycle);
    for (int cycle = 0; cycle < 28; cycle += 2)
      apb_cut_cycle(2, cycle);
  endtask

  // SYNC_COUNT fields held at their top value
  localparam int COUNT_TOP = 16'hFFFF;
  localparam int SLIP_LAG  = 400;

  function automatic int saturated(input int count);
    return count > COUNT_TOP ? COUNT_TOP : count;
  endfunction

  // BX resets at even edges and markers at the odd edges between them
  // A one-cycle pulse needs a low cycle after it, so each input pulses at
  // most every second edge.  A marker one edge after a BX reset is a slip
  // because that restart has not yet moved the counters, and a marker alone
  // is a slip because the last restart put the expected one an orbit later.
  task automatic sync_burst(input int resets, input int markers);
    longint first_edge;
    int     steps;
    steps      = resets > markers ? resets : markers;
    first_edge = u_ttc.edge_count + 4;
    for (int i = 0; i < steps; i++) begin
      wait (u_ttc.edge_count >= first_edge + 2 * i - 2);
      if (i < resets)
        u_ttc.request(1, first_edge + 2 * i);
      if (i < markers)
        u_ttc.request(2, first_edge + 2 * i + 1);
    end
    wait (u_ttc.edge_count >= first_edge + 2 * steps + 1);
  endtask

  // Schedule model against the planned totals, then SYNC_COUNT held at the top
  task automatic check_saturated(input int slips, input int bx_resets, input string what);
    if (u_ttc.slips != slips || u_ttc.bx_resets != bx_resets || u_ttc.expected_markers != 0)
      tb_fail($sformatf("%0s: schedule model counts %0d slips, %0d BX resets and %0d expected markers, planned %0d, %0d and 0",
                        what, u_ttc.slips, u_ttc.bx_resets, u_ttc.expected_markers, slips, bx_resets));
    check_sync_counts(saturated(slips), saturated(bx_resets), what);
  endtask

  // SYNC_COUNT read back to back while watch_on is set
  // Fields in the mask must read as expected at every read, and the others
  // must never fall.
  bit watch_on = 0;

  task automatic watch_sync_count(input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] data;
    bit [31:0] previous;
    int        reads;
    previous = 0;
    reads    = 0;
    while (watch_on) begin
      apb_read(SYNC_COUNT, data);
      reads++;
      if ((data & mask) != (expected & mask))
        tb_fail($sformatf("%0s: SYNC_COUNT reads %08h at read %0d, expected %08h (mask %08h)", what, data, reads,
                          expected, mask));
      if (data[15:0] < previous[15:0] || data[31:16] < previous[31:16])
        tb_fail($sformatf("%0s: SYNC_COUNT fell from %08h to %08h", what, previous, data));
      previous = data;
    end
    if (reads < 3)
      tb_fail($sformatf("%0s: only %0d reads of SYNC_COUNT", what, reads));
  endtask

  task automatic burst_watched(input int resets, input int markers, input bit [31:0] expected,
                               input bit [31:0] mask, input string what);
    watch_on = 1;
    fork
      watch_sync_count(expected, mask, what);
      begin
        sync_burst(resets, markers);
        watch_on = 0;
      end
    join
  endtask

  // A counter change reads back within STATUS_LATENCY, so a snapshot is sent
  // at least that often and three latencies of reads span several of them.
  task automatic hold_watched(input bit [31:0] expected, input string what);
    #(STATUS_LATENCY_NS + 50.0);
    watch_on = 1;
    fork
      watch_sync_count(expected, '1, what);
      begin
        #(3.0 * STATUS_LATENCY_NS);
        watch_on = 0;
      end
    join
  endtask

  // presetn stops playback and loading, and the core reset clears both fields
  task automatic check_saturation();
    bit [31:0] data;
    int        slips;
    int        bx_resets;
    set_strict(0);

    // ID in the first pclk cycle after presetn
    assert_apb_reset(RESET_MIN_NS);
    apb_access(0, ID, 0, 1, data);
    if (data != ID_VALUE)
      tb_fail($sformatf("saturate: ID reads %08h in the first pclk cycle after presetn, expected %08h", data,
                        ID_VALUE));
    assert_core_reset(RESET_MIN_NS);
    wait_loaded("saturate bring-up");
    check_sync_counts(0, 0, "saturate bring-up");

    // Both fields one below the top, slips behind
    slips     = COUNT_TOP - 1 - SLIP_LAG;
    bx_resets = COUNT_TOP - 1;
    sync_burst(bx_resets, slips);
    check_saturated(slips, bx_resets, "saturate: BX resets one below the top");

    // BX resets reach the top
    sync_burst(1, 0);
    bx_resets++;
    check_saturated(slips, bx_resets, "saturate: BX resets at the top");

    // BX resets held while slips count on
    burst_watched(SLIP_LAG, SLIP_LAG, {16'hFFFF, 16'h0}, 32'hFFFF_0000, "saturate: BX resets past the top");
    bx_resets += SLIP_LAG;
    slips     += SLIP_LAG;
    check_saturated(slips, bx_resets, "saturate: BX resets past the top");
    hold_watched({16'hFFFF, 16'(slips)}, "saturate: BX resets held over snapshots");

    // Slips reach the top
    sync_burst(0, 1);
    slips++;
    check_saturated(slips, bx_resets, "saturate: slips at the top");

    // Both held
    burst_watched(SLIP_LAG, SLIP_LAG, '1, '1, "saturate: both past the top");
    bx_resets += SLIP_LAG;
    slips     += SLIP_LAG;
    check_saturated(slips, bx_resets, "saturate: both past the top");
    hold_watched('1, "saturate: both held over snapshots");

    // Pre-reset values until a snapshot after the core reset arrives
    fork
      assert_core_reset(RESET_MIN_NS);
      begin
        #(20.0);
        apb_expect(SYNC_COUNT, '1, '1, "saturate: SYNC_COUNT during core_rst_n");
      end
    join
    check_saturated(0, 0, "saturate: after core_rst_n");

    // Counting again from 0
    #(200.0);
    sync_burst(1, 1);
    check_saturated(1, 1, "saturate: one BX reset and one slip after core_rst_n");
    $display("saturate: %0d BX resets and %0d slips before core_rst_n", bx_resets, slips);
  endtask

  // ===========================================================================
  // Synchronizer latencies
  // ===========================================================================

  // Last rising core_clk edge, for the phase of other clocks against it
  real core_edge_ns = 0.0;

  always @(posedge core_clk)
    core_edge_ns = $realtime;

  // Index of the first core_clk edge more than after_ns from now
  function automatic longint core_edge_after(input real after_ns);
    return u_ttc.edge_count + longint'($ceil(($realtime + after_ns - core_edge_ns) / core_period_ns - 0.001));
  endfunction

  // Time from after_ns past now to the next core_clk edge
  function automatic real lead_at(input real after_ns);
    real lead;
    lead = core_edge_ns + core_period_ns - ($realtime + after_ns);
    return lead - core_period_ns * $floor(lead / core_period_ns);
  endfunction

  // Core reset whose edge r is the first core_clk edge more than after_ns
  // past a pclk edge, lying early_ns to late_ns beyond that point
  task automatic core_reset_placed(input real after_ns, input real early_ns, input real late_ns,
                                   output longint release_edge, output real lead_ns);
    int edges;

    // Asserted at a falling core_clk edge, away from the end of the last APB
    // transfer.  Asserted in that time step, ld_ready stayed high at the next
    // core_clk edge in the RTL as the mutant check reads it, though not in
    // the RTL itself.
    @(negedge core_clk);
    board.core_reset($realtime);
    u_load.core_low_ns = $realtime;
    core_rst_n = 1'b0;
    #(RESET_MIN_NS);
    edges = 0;
    forever begin
      @(posedge pclk);
      lead_ns = lead_at(after_ns);
      edges++;
      if (lead_ns >= early_ns && lead_ns <= late_ns)
        break;
      if (edges > 40) begin
        tb_fail($sformatf("no pclk edge with a core_clk edge %0.3f to %0.3f ns after %0.3f ns", early_ns, late_ns,
                          after_ns));
        break;
      end
    end
    #(after_ns + lead_ns - core_period_ns / 2.0);
    core_rst_n = 1'b1;
    board.core_release($realtime);
    release_edge = u_ttc.edge_count + 1;
  endtask

  // STATUS or SYNC_COUNT read whose setup phase is pclk edge `setup` after the release edge
  task automatic read_at_edge(input int setup, input bit [11:0] address, output bit [31:0] data);
    repeat (setup - 1)
      @(posedge pclk);
    apb_access(0, address, 0, 1, data);
  endtask

  // Playback switched on by a CTRL write that completes two pclk edges on.
  // The write is placed so that slot 0 of a crossing is accessed `distance`
  // core_clk edges after the first core_clk edge following its completion.
  // played is that distance for the first crossing sent.
  task automatic play_probe(input int distance, input real early_ns, input real late_ns, output int played,
                            output real lead_ns);
    longint    first_edge;
    longint    access;
    int        slot;
    int        bx;
    int        access_slot;
    int        access_bx;
    int        edges;
    real       start_ns;
    bit [31:0] unused;
    apb_write(CTRL, ctrl_reg & ~PLAY);
    #(CONFIG_LATENCY_NS + 100.0);
    set_awaiting();
    edges = 0;
    forever begin
      @(posedge pclk);
      edges++;
      lead_ns    = lead_at(2.0 * clock_period_ns[1]);
      first_edge = core_edge_after(2.0 * clock_period_ns[1]);
      if (u_ttc.schedule_at(first_edge, slot, bx) && (SLOTS - slot) % SLOTS == distance % SLOTS
          && lead_ns >= early_ns && lead_ns <= late_ns)
        break;
      if (edges > 3000) begin
        tb_fail($sformatf("play probe: no write phase for distance %0d", distance));
        played = -1;
        return;
      end
    end
    access = first_edge + (SLOTS - slot) % SLOTS;
    void'(u_ttc.schedule_at(access, access_slot, access_bx));
    for (int lane = 0; lane < 8; lane++)
      board.watch(lane, $realtime, -1);
    apb_access(1, CTRL, ctrl_reg | PLAY, 1, unused);
    start_ns = $realtime;
    while (!board.watched[0] && $realtime - start_ns < 1000.0)
      @(posedge tx_clk[0]);
    if (!board.watched[0]) begin
      tb_fail("play probe: no frame 1 us after playback was switched on");
      played = -1;
      return;
    end
    played = access - first_edge + SLOTS * ((board.watched_bx[0] - access_bx + BX_COUNT) % BX_COUNT);
  endtask

  // Transmit reset of one lane, released 10 ps after a tx_clk edge whose
  // next core_clk edge lies early_ns to late_ns after the following tx_clk
  // edge.  A BX reset during the transmit reset places the link's second-half
  // read `distance` core_clk edges after that core_clk edge.  sent is that
  // distance for the first frame that the lane sends.
  task automatic tx_release_probe(input int lane, input int distance, input real early_ns, input real late_ns,
                                  output int sent, output real lead_ns);
    real    period;
    real    edge_ns;
    real    release_ns;
    longint first_edge;
    longint access;
    longint restart_edge;
    int     slot;
    int     bx;
    int     second;
    int     count;
    real    start_ns;
    period = clock_period_ns[2 + lane];
    second = u_ttc.first_slot(lane) + 2;
    board.strict[lane] = 0;
    board.tx_reset(lane);
    tx_rst_n[lane] = 1'b0;
    @(posedge tx_clk[lane]);

    // tx_clk edge of the release, from the ideal grids
    count = 45;
    forever begin
      edge_ns = $realtime + count * period;
      lead_ns = core_edge_ns + core_period_ns - (edge_ns + period);
      lead_ns = lead_ns - core_period_ns * $floor(lead_ns / core_period_ns);
      if (lead_ns >= early_ns && lead_ns <= late_ns)
        break;
      count++;
      if (count > 200) begin
        tb_fail($sformatf("transmit release probe: no tx_clk edge with a core_clk edge %0.3f to %0.3f ns after it",
                          early_ns, late_ns));
        break;
      end
    end
    first_edge = u_ttc.edge_count
                 + longint'($ceil((edge_ns + period - core_edge_ns) / core_period_ns - 0.001));
    restart_edge = first_edge + distance - second - TTC_LATENCY - 4 * SLOTS;
    while (restart_edge < u_ttc.edge_count + 4)
      restart_edge += SLOTS;
    u_ttc.request(1, restart_edge);
    repeat (count)
      @(posedge tx_clk[lane]);
    #(0.01);
    tx_rst_n[lane] = 1'b1;
    release_ns = $realtime;
    board.watch(lane, release_ns, -1);

    // The restart came during the reset, so the lane's next BX is free
    board.bx_free_until_ns[lane] = release_ns + 150.0;
    if (!u_ttc.schedule_at(first_edge, slot, bx) || (second - slot + SLOTS) % SLOTS != distance % SLOTS)
      tb_fail($sformatf("transmit release probe: schedule at edge %0d is not %0d edges from the second half", first_edge,
                        distance));
    access = first_edge + (second - slot + SLOTS) % SLOTS;
    void'(u_ttc.schedule_at(access, slot, bx));
    start_ns = $realtime;
    while (!board.watched[lane] && $realtime - start_ns < 1000.0)
      @(posedge tx_clk[lane]);
    if (!board.watched[lane]) begin
      tb_fail($sformatf("transmit release probe: lane %0d sent nothing 1 us after its reset", lane));
      sent = -1;
    end else begin
      sent = access - first_edge + SLOTS * ((board.watched_bx[lane] - bx + BX_COUNT) % BX_COUNT);
    end
  endtask

  // Figures of the three-stage core_clk synchronizers at the ports, found by
  // these probes at the nominal clocks.  Each is one core_clk edge later than
  // with two stages, so a two-stage synchronizer fails its check.
  localparam int PLAY_EDGES     = 20;
  localparam int LOADED_SETUP   = 4;
  localparam int SNAPSHOT_LAST  = 107;
  localparam int RESTART_FIRST  = 2;
  localparam int TX_FIRST_EDGES = 6;

  task automatic check_core_latencies();
    longint    release_edge;
    real       lead;
    bit [31:0] data;
    int        played;
    set_strict(0);

    // Playback start against the crossing boundary
    for (int distance = PLAY_EDGES - 1; distance <= PLAY_EDGES; distance++) begin
      play_probe(distance, 0.25, 0.80, played, lead);
      if (played != (distance < PLAY_EDGES ? distance + SLOTS : distance))
        tb_fail($sformatf("CTRL write %0d core_clk edges before slot 0 (core_clk edge %0.3f ns after pclk): first crossing played at %0d edges",
                          distance, lead, played));
    end
    $display("latency: playback starts at slot 0 of a crossing %0d or more core_clk edges after the CTRL write",
             PLAY_EDGES);

    // Edge r+1 after a core reset ignored, edge r+2 honoured
    for (int edge_offset = RESTART_FIRST - 1; edge_offset <= RESTART_FIRST; edge_offset++) begin
      core_reset_placed(1.0, 0.03, 0.86, release_edge, lead);
      u_ttc.request(1, release_edge + edge_offset);
      #(STATUS_LATENCY_NS + 100.0);
      apb_read(SYNC_COUNT, data);
      if (data[31:16] != (edge_offset >= RESTART_FIRST))
        tb_fail($sformatf("BX reset at edge r+%0d after core_rst_n: SYNC_COUNT counts %0d BX resets", edge_offset,
                          data[31:16]));
    end
    $display("latency: first BX reset honoured at edge r+%0d after core_rst_n", RESTART_FIRST);

    // Core loaded flag, rising just after a pclk edge
    for (int setup = LOADED_SETUP - 1; setup <= LOADED_SETUP; setup++) begin
      core_reset_placed(10.0 - 3.0 * core_period_ns, 0.10, 0.80, release_edge, lead);
      read_at_edge(setup, STATUS, data);
      if (data[0] != (setup >= LOADED_SETUP))
        tb_fail($sformatf("STATUS read at pclk edge %0d after core_rst_n (edge r %0.3f ns past 7.33 ns) reads core loaded %0d",
                          setup, lead, data[0]));
    end
    $display("latency: STATUS.core_loaded reads 1 from pclk edge %0d after core_rst_n", LOADED_SETUP);

    // Second status snapshot after a core reset
    for (int edge_offset = SNAPSHOT_LAST; edge_offset <= SNAPSHOT_LAST + 1; edge_offset++) begin
      core_reset_placed(1.0, 0.30, 0.80, release_edge, lead);
      u_ttc.request(1, release_edge + edge_offset);
      read_at_edge(16, SYNC_COUNT, data);
      if (data[31:16] != (edge_offset <= SNAPSHOT_LAST))
        tb_fail($sformatf("BX reset at edge r+%0d after core_rst_n: SYNC_COUNT read at pclk edge 16 counts %0d",
                          edge_offset, data[31:16]));
    end
    $display("latency: the second status snapshot after core_rst_n holds a BX reset sampled at edge r+%0d",
             SNAPSHOT_LAST);
  endtask

  // First frame after a transmit reset against the FIFO clear handshake
  task automatic check_tx_latency(input int lane);
    real lead;
    int  sent;
    set_strict(0);
    for (int distance = TX_FIRST_EDGES - 1; distance <= TX_FIRST_EDGES; distance++) begin
      tx_release_probe(lane, distance, 0.10, 0.50, sent, lead);
      if (sent != (distance < TX_FIRST_EDGES ? distance + SLOTS : distance))
        tb_fail($sformatf("lane %0d released %0d core_clk edges before its second-half read: first frame read %0d edges after",
                          lane, distance, sent));
      #(300.0);
    end
    $display("latency: lane %0d sends the first frame whose second half is read %0d or more core_clk edges after its release",
             lane, TX_FIRST_EDGES);
    wait_frames(3, "after the transmit release probes");
    set_strict(1);
  endtask

  // ===========================================================================
  // Codec check against the reference vectors
  // ===========================================================================

  task automatic check_codec_vectors();
    int        file;
    int        fields;
    int        count;
    bit [7:0]  value;
    int        k;
    int        rd_in;
    bit [9:0]  code;
    int        rd_out;
    bit [9:0]  mine;
    bit        my_rd;
    string     line;

    file = $fopen("tests/cases/encode_vectors.txt", "r");
    if (file == 0) begin
      tb_fail("tests/cases/encode_vectors.txt cannot be read");
      return;
    end
    count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 4 || line.substr(0, 0) == "#")
        continue;
      fields = $sscanf(line, "%h %d %d %h %d", value, k, rd_in, code, rd_out);
      if (fields != 5)
        continue;
      mine = line_code::encode(value, k[0], rd_in[0], my_rd);
      if (mine != code || my_rd != rd_out[0])
        tb_fail($sformatf("8b/10b of %02h k %0d rd %0d is %03h rd %0d here, %03h rd %0d in the vectors", value, k,
                          rd_in, mine, my_rd, code, rd_out));
      count++;
    end
    $fclose(file);
    if (count < 500)
      tb_fail($sformatf("only %0d 8b/10b vectors read", count));
  endtask

  function automatic void check_crc_known();
    bit [31:0] crc;
    string     text;
    text = "123456789";
    crc  = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc32::update(crc, text[i]);
    if (~crc != 32'hCBF43926)
      tb_fail($sformatf("CRC-32 of 123456789 is %08h, not cbf43926", ~crc));
  endfunction

  // ===========================================================================
  // Run control
  // ===========================================================================

  task automatic power_up(input real length_ns);
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    tx_rst_n   = '0;
    #(length_ns);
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
  endtask

  task automatic finish_run();
    int total [6];
    for (int lane = 0; lane < 8; lane++) begin
      total[0] += board.frames[lane];
      total[1] += board.outside_frames[lane];
      total[2] += board.realigned_frames[lane];
      total[3] += board.restart_flags[lane];
      total[4] += board.drops_resync[lane] + board.drops_steady[lane];
      total[5] += board.replaced[lane];
    end
    $display("%0s: %0d frames checked (%0d outside the window, %0d realigned, %0d phase restarts), %0d dropped, %0d replaced",
             test_name, total[0], total[1], total[2], total[3], total[4], total[5]);
    $display("%0s: %0d load beats, %0d pairs, %0d halves alone, %0d BX resets and %0d slips in the schedule model",
             test_name, u_load.accepted, board.book.pairs, board.book.alone, u_ttc.bx_resets, u_ttc.slips);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks, first: %0s", failures, first_failure);
    $finish;
  endtask

  initial begin
    real period;
    real start_length;

    core_rst_n = 1'b0;
    presetn    = 1'b0;
    tx_rst_n   = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    crossing_ns   = SLOTS * core_period_ns;
    tx_nominal_ns = 2.495 * core_period_ns / 0.8911;

    board = new();
    loads = new();
    line_code::build();
    crc32::build();
    check_crc_known();
    check_codec_vectors();

    // Clocks: lanes share one phase, which keeps the number of time steps low
    clock_period_ns[0] = core_period_ns;
    clock_period_ns[1] = 10.0 * core_period_ns / 0.8911;
    clock_phase_ns[0]  = 0.3;
    clock_phase_ns[1]  = 1.7;
    for (int lane = 0; lane < 8; lane++) begin
      clock_period_ns[2 + lane] = tx_nominal_ns;
      clock_phase_ns[2 + lane]  = 0.5;
    end
    if (test_name == "tx_slow")
      for (int lane = 0; lane < 8; lane++)
        clock_period_ns[2 + lane] = crossing_ns / 10.0 * 1.001;
    if (test_name == "jitter" || test_name == "apb_cut")
      for (int lane = 0; lane < 8; lane++)
        clock_period_ns[2 + lane] = crossing_ns / 10.0;
    if (test_name == "jitter")
      for (int lane = 0; lane < 8; lane++)
        clock_jitter_ns[2 + lane] = 0.020;
    for (int lane = 0; lane < 8; lane++)
      board.tx_period_ns[lane] = clock_period_ns[2 + lane];
    for (int i = 0; i < 10; i++)
      clock_enable[i] = 1;

    // Random start state for the minimum-length run
    start_length = 60.0;
    if (test_name == "reset_min") begin
      core_rst_n = 1'b1;
      presetn    = 1'b1;
      tx_rst_n   = '1;
      #(50.0 + $urandom % 100);
      start_length = RESET_MIN_NS;
    end
    power_up(start_length);

    case (test_name)
      "workload":       test_workload();
      "reset_core":     test_reset_core();
      "reset_tx":       test_reset_tx();
      "reset_apb":      test_reset_apb();
      "reset_min":      test_reset_min();
      "bx_reset_slots": test_bx_reset_slots();
      "tx_slow":        test_tx_slow();
      "jitter":         test_jitter();
      "delay_change":   test_delay_change();
      "orbit":          test_orbit();
      "reload":         test_reload();
      "apb_cut":        test_apb_cut();
      default:          tb_fail($sformatf("unknown run %0s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #(2.0e6);
    tb_fail($sformatf("watchdog: run %0s still going at 2 ms", test_name));
    finish_run();
  end

endmodule
