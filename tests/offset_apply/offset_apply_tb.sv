// =============================================================================
// offset_apply_tb.sv    Offset writes applied at restart boundaries
// =============================================================================

`timescale 1ns/1ps

module offset_apply_tb;

  import injector_tb_pkg::*;

  // ===========================================================================
  // Clocks, resets and the design
  // ===========================================================================

  logic        core_clk;
  logic        pclk;
  logic [7:0]  tx_clk;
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

  for (genvar i = 0; i < 8; i++) begin : g_lane
    tb_clock u_tx_clock (.index(2 + i), .clk(tx_clk[i]));

    phy_monitor u_monitor (
      .lane     (i),
      .tx_clk   (tx_clk[i]),
      .tx_rst_n (tx_rst_n[i]),
      .phy_data (phy_data[i])
    );

    // The monitor hands each good frame to the scoreboard at a falling edge
    // and keeps its fields until the next header, so they are taken here at
    // the rising edge after the scoreboard's count moves.
    int taken = 0;

    // Every read of the run is of one BX, and the scoreboard gives a frame
    // the oldest read of its BX.  Until the lane's first frame, a read is
    // therefore dropped from the scoreboard once a later read is too old
    // for any frame still to come.
    always @(posedge tx_clk[i]) begin
      while (board.frames[i] == 0 && board.expected[i].size() > 1
             && board.expected[i][1].read_ns < $realtime - LATENCY_MAX_NS)
        void'(board.expected[i].pop_front());
      if (board.frames[i] != taken) begin
        taken = board.frames[i];
        check_frame(i, u_monitor.header_ns, u_monitor.header_bx, u_monitor.header_flags, u_monitor.payload);
      end
    end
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
    .scan_clk     (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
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
  // Plan
  // ===========================================================================

  localparam bit [2:0] PLAY = 3'b001;
  localparam bit [2:0] LOAD = 3'b010;

  localparam int PRESET     = 1000;
  localparam int MAX_COPIES = 64;

  // Every offset and window start keeps each link inside the window.  No
  // offset used is another one shifted right by a bit, so that a read with
  // a shifted offset lands on a row of no copy.
  int start_offset [8] = '{99, 20, 55, 12, 180, 45, 140, 230};
  int start_window     = 745;

  typedef struct {
    bit [11:0] address;
    int        value;
  } write_t;

  write_t writes [$];

  function automatic void add_write(input bit [11:0] address, input int value);
    write_t entry;
    entry.address = address;
    entry.value   = value;
    writes.push_back(entry);
  endfunction

  function automatic void plan_writes();
    add_write(OFFSET0,      37);
    add_write(OFFSET0 + 12, 88);
    add_write(OFFSET0,      150);
    add_write(WINDOW_START, 750);
    add_write(OFFSET0,      61);
    add_write(OFFSET0 + 24, 7);
    add_write(OFFSET0,      203);
    add_write(WINDOW_START, 745);
    add_write(OFFSET0 + 20, 120);
    add_write(OFFSET0,      99);
    add_write(OFFSET0 + 12, 12);
    add_write(WINDOW_START, 750);
    add_write(OFFSET0,      37);
    add_write(OFFSET0 + 24, 140);
    add_write(OFFSET0,      203);
    add_write(WINDOW_START, 745);
    add_write(OFFSET0,      150);
    add_write(OFFSET0,      61);
    add_write(OFFSET0,      99);
  endfunction

  string test_name;
  real   crossing_ns;
  real   pclk_edge_ns;

  always @(posedge pclk)
    pclk_edge_ns = $realtime;

  // ===========================================================================
  // Core copies of the configuration
  // ===========================================================================

  // Copy k is the register state after the k-th core write.  It can be in
  // use from the write's completing pclk edge and must be by sure_ns.
  typedef struct {
    real from_ns;
    real sure_ns;
    bit  play;
    int  window_start;
    int  offset [8];
  } copy_t;

  copy_t copies [$];

  function automatic void add_copy(input real from_ns, input bit play, input int window_start, input int offset [8]);
    copy_t entry;
    entry.from_ns      = from_ns;
    entry.sure_ns      = from_ns + CONFIG_LATENCY_NS + crossing_ns;
    entry.play         = play;
    entry.window_start = window_start;
    entry.offset       = offset;
    if (copies.size() >= MAX_COPIES)
      tb_fail($sformatf("more than %0d core copies to track", MAX_COPIES));
    copies.push_back(entry);

    // The scoreboard judges by read time, so it gets one more crossing
    board.add_core_config(from_ns, entry.sure_ns + crossing_ns, window_start, offset, play, 0);
  endfunction

  // Copies that may be in use at a crossing boundary
  function automatic bit [MAX_COPIES-1:0] candidates(input real boundary_ns);
    bit [MAX_COPIES-1:0] mask;
    mask = '0;
    for (int k = copies.size() - 1; k >= 0; k--) begin
      if (copies[k].from_ns <= boundary_ns)
        mask[k] = 1;
      if (copies[k].sure_ns <= boundary_ns)
        break;
    end
    return mask;
  endfunction

  function automatic int index_of(input int copy, input int link, input int bx);
    return ((bx - copies[copy].window_start - copies[copy].offset[link]) % BX_COUNT + BX_COUNT) % BX_COUNT;
  endfunction

  function automatic string copy_list(input bit [MAX_COPIES-1:0] mask);
    string text;
    text = "";
    for (int k = 0; k < copies.size(); k++)
      if (mask[k])
        text = {text, text == "" ? "" : ", ", $sformatf("%0d", k)};
    return text == "" ? "none" : text;
  endfunction

  // ===========================================================================
  // APB access
  // ===========================================================================

  int  mirror_window;
  int  mirror_offset [8];
  bit  mirror_play;
  real last_write_ns;

  task automatic write_register(input bit [11:0] address, input int value);
    bit [31:0] unused;
    bit        error;
    u_apb.transfer(1, address, value, 0, unused, error);
    if (error)
      tb_fail($sformatf("APB write of %03h gave pslverr", address));
    last_write_ns = pclk_edge_ns;

    // Core registers start a new copy
    if (address == CTRL || address == WINDOW_START || (address >= OFFSET0 && address < OFFSET0 + 32)) begin
      if (address == CTRL)
        mirror_play = value[0];
      else if (address == WINDOW_START)
        mirror_window = value;
      else
        mirror_offset[(address - OFFSET0) / 4] = value;
      add_copy(last_write_ns, mirror_play, mirror_window, mirror_offset);
    end
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    bit error;
    u_apb.transfer(0, address, 0, 0, data, error);
    if (error)
      tb_fail($sformatf("APB read of %03h gave pslverr", address));
  endtask

  task automatic wait_loaded();
    bit [31:0] status;
    real       start_ns;
    start_ns = $realtime;
    forever begin
      read_register(STATUS, status);
      if (status[0] && status[15:8] == 8'hFF)
        break;
      if ($realtime - start_ns > 2000.0) begin
        tb_fail($sformatf("STATUS %08h, configuration not loaded after 2 us", status));
        break;
      end
      #(40.0);
    end
  endtask

  // ===========================================================================
  // Crossings
  // ===========================================================================

  // Core edges are numbered as the timing driver numbers them
  longint core_edges = 0;
  real    edge_ns [$];

  initial
    edge_ns.push_back(0.0);

  always @(posedge core_clk) begin
    core_edges++;
    edge_ns.push_back($realtime);
  end

  // The first BX reset is sampled at first_pulse_edge and the k-th after it
  // 28 edges later, so crossing k starts with slot 0 at its restart edge
  bit     phase_set = 0;
  longint first_pulse_edge;
  int     restarts = 0;
  bit     restarts_on = 0;

  function automatic int first_slot(input int link);
    return 7 * (link / 2) + link % 2;
  endfunction

  function automatic longint boundary_edge(input int crossing);
    return first_pulse_edge + TTC_LATENCY + longint'(SLOTS) * crossing;
  endfunction

  function automatic real read_ns(input int link, input int crossing);
    return edge_ns[boundary_edge(crossing) + first_slot(link)];
  endfunction

  function automatic bit edge_passed(input longint at_edge);
    return at_edge < edge_ns.size();
  endfunction

  // Latest crossing whose first-half read of the link lies 4 ns or more
  // before the header, or -1
  function automatic int crossing_of(input int link, input real header_ns);
    int crossing;
    if (!phase_set || !edge_passed(boundary_edge(0) + first_slot(link)) || read_ns(link, 0) > header_ns - 4.0)
      return -1;
    crossing = int'($floor((header_ns - 4.0 - read_ns(link, 0)) / crossing_ns));
    if (crossing < 0)
      crossing = 0;
    while (crossing > 0 && (!edge_passed(boundary_edge(crossing) + first_slot(link))
                            || read_ns(link, crossing) > header_ns - 4.0))
      crossing--;
    while (edge_passed(boundary_edge(crossing + 1) + first_slot(link)) && read_ns(link, crossing + 1) <= header_ns - 4.0)
      crossing++;
    return crossing;
  endfunction

  function automatic int bx_of(input int crossing);
    if (crossing < restarts)
      return PRESET;
    return (PRESET + crossing - restarts + 1) % BX_COUNT;
  endfunction

  // Copies that fit every frame of an open crossing so far, and its lanes seen
  bit [MAX_COPIES-1:0] crossing_copies [int];
  bit [7:0]            crossing_lanes [int];
  int                  evaluated = 0;
  int                  floor_copy = 0;
  bit                  evaluate_on = 0;

  // Counts
  int frames_checked [8];
  int crossings_played = 0;
  bit offset0_seen [int];

  function automatic void open_crossing(input int crossing);
    if (!crossing_copies.exists(crossing)) begin
      crossing_copies[crossing] = candidates(edge_ns[boundary_edge(crossing)]);
      crossing_lanes[crossing]  = '0;
    end
  endfunction

  // ===========================================================================
  // Frame check
  // ===========================================================================

  function automatic string rows_of(input bit [MAX_COPIES-1:0] mask, input int link, input int bx);
    string text;
    int    idx;
    text = "";
    for (int k = 0; k < copies.size(); k++)
      if (mask[k]) begin
        idx  = index_of(k, link, bx);
        text = {text, text == "" ? "" : ", ",
                copies[k].play ? (idx < WINDOW ? $sformatf("row %0d", idx) : "outside") : "no play",
                $sformatf(" (copy %0d, OFFSET_%0d %0d)", k, link, copies[k].offset[link])};
      end
    return text;
  endfunction

  // Offset that maps the BX to a row under a copy's window start
  function automatic int offset_for(input int copy, input int row, input int bx);
    return ((bx - copies[copy].window_start - row) % BX_COUNT + BX_COUNT) % BX_COUNT;
  endfunction

  function automatic void check_frame(input int lane, input real header_ns, input int bx, input bit [3:0] flags,
                                      input bit [511:0] payload);
    int  crossing;
    int  newest;
    bit [MAX_COPIES-1:0] possible;
    bit [MAX_COPIES-1:0] matching;
    int  first_link, first_row, first_half, first_version, first_tag;
    int  second_link, second_row, second_half, second_version, second_tag;
    bit  first_ok;
    bit  second_ok;
    int  idx;
    int  value;
    bit  one_value;
    string where;

    frames_checked[lane]++;
    crossing = crossing_of(lane, header_ns);
    if (crossing < 0) begin
      tb_fail($sformatf("link %0d: frame BX %0d at %0.3f ns follows no read of the schedule", lane, bx, header_ns));
      return;
    end
    where = $sformatf("link %0d crossing %0d (BX %0d, header at %0.3f ns)", lane, crossing, bx, header_ns);
    if (header_ns - read_ns(lane, crossing) > LATENCY_MAX_NS)
      tb_fail($sformatf("%0s: header %0.3f ns after the nearest read", where, header_ns - read_ns(lane, crossing)));
    if (crossing < evaluated) begin
      tb_fail($sformatf("%0s: frame arrived after its crossing was closed", where));
      return;
    end
    open_crossing(crossing);
    if (crossing_lanes[crossing][lane]) begin
      tb_fail($sformatf("%0s: second frame for one crossing", where));
      return;
    end
    crossing_lanes[crossing][lane] = 1;

    if (bx != bx_of(crossing))
      tb_fail($sformatf("%0s: header BX %0d, expected %0d", where, bx, bx_of(crossing)));
    if (crossing < restarts && flags[2] != 1)
      tb_fail($sformatf("%0s: no phase restart flag on the first frame after a restart", where));
    if (flags[1] || flags[3])
      tb_fail($sformatf("%0s: header flags %b with tag checking off", where, flags));

    possible = candidates(edge_ns[boundary_edge(crossing)]);
    matching = '0;

    // Frame outside the window
    if (flags[0]) begin
      if (payload != '0)
        tb_fail($sformatf("%0s: outside-window frame with a payload that is not zero", where));
      for (int k = 0; k < copies.size(); k++)
        if (possible[k] && copies[k].play && index_of(k, lane, bx) >= WINDOW)
          matching[k] = 1;
      if (matching == '0) begin
        tb_fail($sformatf("%0s: outside-window frame, the copies in use give %0s", where, rows_of(possible, lane, bx)));
        return;
      end
    end else begin

      // Both halves recorded halves of this link, from one row and one load
      first_ok  = half_data::parse(payload[255:0], first_link, first_row, first_half, first_version, first_tag);
      second_ok = half_data::parse(payload[511:256], second_link, second_row, second_half, second_version, second_tag);
      if (!first_ok || first_link != lane || first_half != 0) begin
        tb_fail($sformatf("%0s: first half is not a recorded first half of link %0d (bytes 7:0 %016h)", where, lane,
                          payload[63:0]));
        return;
      end
      if (!second_ok || second_link != lane || second_half != 1) begin
        tb_fail($sformatf("%0s: second half is not a recorded second half of link %0d (bytes 7:0 %016h)", where, lane,
                          payload[319:256]));
        return;
      end
      newest = 0;
      for (int k = 0; k < copies.size(); k++)
        if (possible[k])
          newest = k;
      if (first_row != second_row) begin
        tb_fail($sformatf("%0s: halves from two rows, first half row %0d (offset %0d), second half row %0d (offset %0d); copies in use give %0s",
                          where, first_row, offset_for(newest, first_row, bx), second_row,
                          offset_for(newest, second_row, bx), rows_of(possible, lane, bx)));
        return;
      end
      if (first_version != second_version)
        tb_fail($sformatf("%0s: row %0d halves from loads %0d and %0d", where, first_row, first_version,
                          second_version));

      for (int k = 0; k < copies.size(); k++)
        if (possible[k] && copies[k].play) begin
          idx = index_of(k, lane, bx);
          if (idx < WINDOW && idx == first_row)
            matching[k] = 1;
        end
      if (matching == '0) begin
        tb_fail($sformatf("%0s: row %0d (offset %0d) is from no copy in use, which give %0s", where, first_row,
                          offset_for(newest, first_row, bx), rows_of(possible, lane, bx)));
        return;
      end
    end

    // One copy for every link of the crossing
    if ((crossing_copies[crossing] & matching) == '0) begin
      tb_fail($sformatf("%0s: mixes copies, this link fits copies %0s and the links before it copies %0s", where,
                        copy_list(matching), copy_list(crossing_copies[crossing])));
      return;
    end
    crossing_copies[crossing] &= matching;

    if (lane == 0) begin
      one_value = 1;
      value     = -1;
      for (int k = 0; k < copies.size(); k++)
        if (matching[k]) begin
          if (value >= 0 && copies[k].offset[0] != value)
            one_value = 0;
          value = copies[k].offset[0];
        end
      if (one_value && value >= 0)
        offset0_seen[value] = 1;
    end
  endfunction

  // A crossing is closed once every frame it can give is on the port.  A lane
  // with no frame leaves only copies that do not play, and the crossing may
  // not use an older copy than the one before it.
  function automatic void close_crossing(input int crossing);
    bit [MAX_COPIES-1:0] possible;
    bit [MAX_COPIES-1:0] quiet;
    bit [MAX_COPIES-1:0] newer;
    int                  bx;
    open_crossing(crossing);
    possible = candidates(edge_ns[boundary_edge(crossing)]);
    bx    = bx_of(crossing);
    quiet = '0;
    newer = '0;
    for (int k = 0; k < copies.size(); k++) begin
      if (!copies[k].play)
        quiet[k] = 1;
      if (k >= floor_copy)
        newer[k] = 1;
    end
    for (int lane = 0; lane < 8; lane++)
      if (!crossing_lanes[crossing][lane]) begin
        if ((crossing_copies[crossing] & quiet) == '0 && (possible & quiet) != '0)
          tb_fail($sformatf("link %0d crossing %0d (BX %0d): mixes copies, no frame as with copies %0s, while other links played copies %0s",
                            lane, crossing, bx, copy_list(possible & quiet), copy_list(crossing_copies[crossing])));
        else if ((crossing_copies[crossing] & quiet) == '0)
          tb_fail($sformatf("link %0d crossing %0d (BX %0d): no frame, read at %0.3f ns with copies %0s in use",
                            lane, crossing, bx, read_ns(lane, crossing), copy_list(crossing_copies[crossing])));
        else
          crossing_copies[crossing] &= quiet;
      end
    if (crossing_lanes[crossing] == 8'hFF)
      crossings_played++;
    if ((crossing_copies[crossing] & newer) == '0)
      tb_fail($sformatf("crossing %0d (BX %0d) fits copies %0s, older than copy %0d of an earlier crossing", crossing,
                        bx, copy_list(crossing_copies[crossing]), floor_copy));
    else begin
      crossing_copies[crossing] &= newer;
      for (int k = copies.size() - 1; k >= 0; k--)
        if (crossing_copies[crossing][k])
          floor_copy = k;
    end
    crossing_copies.delete(crossing);
    crossing_lanes.delete(crossing);
  endfunction

  // Closed 50 edges after the next boundary, well past the last header
  always @(posedge core_clk)
    if (evaluate_on && phase_set && core_edges >= boundary_edge(evaluated + 1) + 50) begin
      close_crossing(evaluated);
      evaluated++;
    end

  // ===========================================================================
  // Run steps
  // ===========================================================================

  task automatic power_up();
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    tx_rst_n   = '0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    tx_rst_n   = '1;
    board.core_release($realtime);
    for (int lane = 0; lane < 8; lane++) begin
      mirror_offset[lane] = 0;
      board.add_delay(lane, 0.0, 0.0, 0);
    end
    mirror_window = 0;
    mirror_play   = 0;
    add_copy(0.0, 0, 0, mirror_offset);
    repeat (4)
      @(posedge pclk);
    for (int lane = 0; lane < 8; lane++)
      monitor_on[lane] = 1;
    u_load.check_ready = 1;
  endtask

  task automatic load_window();
    for (int row = 0; row < WINDOW; row++)
      for (int link = 0; link < 8; link++)
        loads.push_pair(link, row, row);
    u_load.drain(40.0 * WINDOW * crossing_ns);
  endtask

  // BX resets at slot 0 of the phase that the first one sets
  task automatic run_restarts();
    first_pulse_edge = core_edges + 4;
    phase_set        = 1;
    restarts_on      = 1;
    for (int k = 0; restarts_on; k++) begin
      u_ttc.pulse_at(1, first_pulse_edge + longint'(SLOTS) * k);
      restarts = k + 1;
    end
  endtask

  task automatic wait_in_use();
    #(CONFIG_LATENCY_NS + crossing_ns - ($realtime - last_write_ns));
  endtask

  // Each write starts at its own slot of a crossing
  task automatic offset_writes();
    int slot;
    plan_writes();
    foreach (writes[i]) begin
      slot = (11 * i) % SLOTS;
      while ((core_edges - boundary_edge(0)) % SLOTS != slot)
        @(posedge core_clk);
      write_register(writes[i].address, writes[i].value);
      wait_in_use();
      #(4.0 * crossing_ns);
    end
  endtask

  task automatic check_counters();
    bit [31:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      read_register(TX_SENT0 + 4 * lane, data);
      if (data[15:0] != board.frames[lane])
        tb_fail($sformatf("lane %0d: TX_SENT %0d, but %0d frames were seen", lane, data[15:0], board.frames[lane]));
      read_register(TX_DROP0 + 4 * lane, data);
      if (data != 0)
        tb_fail($sformatf("lane %0d: TX_DROP %0d dropped and %0d replaced, expected none", lane, data[15:0],
                          data[31:16]));
      read_register(SLIP0 + 4 * lane, data);
      if (data != 0)
        tb_fail($sformatf("link %0d: SLIP %0d with tag checking off", lane, data));
    end
    read_register(SYNC_COUNT, data);
    if (data[15:0] != 0 || data[31:16] != restarts)
      tb_fail($sformatf("SYNC_COUNT slips %0d BX resets %0d, expected 0 and %0d", data[15:0], data[31:16], restarts));
  endtask

  task automatic check_values_seen();
    foreach (writes[i])
      if (writes[i].address == OFFSET0 && !offset0_seen.exists(writes[i].value))
        tb_fail($sformatf("OFFSET_0 value %0d was never seen in a frame of link 0", writes[i].value));
  endtask

  task automatic print_latency();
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
  endtask

  task automatic finish_run();
    int total;
    total = 0;
    for (int lane = 0; lane < 8; lane++)
      total += frames_checked[lane];
    $display("%0s: %0d frames checked, %0d crossings closed (%0d played on all lanes), %0d core copies, %0d BX resets",
             test_name, total, evaluated, crossings_played, copies.size(), restarts);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks, first: %0s", failures, first_failure);
    $finish;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    real period;

    core_rst_n = 1'b0;
    presetn    = 1'b0;
    tx_rst_n   = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    crossing_ns = SLOTS * core_period_ns;

    board = new();
    loads = new();
    line_code::build();
    crc32::build();

    // Clocks at nominal periods, every lane at one phase
    clock_period_ns[0] = core_period_ns;
    clock_period_ns[1] = 10.0 * core_period_ns / 0.8911;
    clock_phase_ns[0]  = 0.3;
    clock_phase_ns[1]  = 1.7;
    for (int lane = 0; lane < 8; lane++) begin
      clock_period_ns[2 + lane] = 2.495 * core_period_ns / 0.8911;
      clock_phase_ns[2 + lane]  = 0.5;
      board.tx_period_ns[lane]  = clock_period_ns[2 + lane];
    end
    for (int i = 0; i < 10; i++)
      clock_enable[i] = 1;

    if (test_name != "offset_apply") begin
      tb_fail($sformatf("unknown run '%0s', this testbench has only offset_apply", test_name));
      finish_run();
    end

    power_up();

    // Configuration with playback off, then the window
    write_register(BX_PRESET, PRESET);
    write_register(WINDOW_START, start_window);
    for (int lane = 0; lane < 8; lane++) begin
      write_register(OFFSET0 + 4 * lane, start_offset[lane]);
      write_register(WORD_DELAY0 + 4 * lane, 0);
    end
    write_register(CTRL, LOAD);
    wait_loaded();
    u_ttc.preset = PRESET;
    load_window();

    // Restarts at every boundary, then playback
    fork
      run_restarts();
    join_none
    do
      @(posedge core_clk);
    while (!phase_set || core_edges < boundary_edge(2));
    evaluate_on = 1;
    for (int lane = 0; lane < 8; lane++) begin
      board.awaiting_first[lane] = 1;
      board.strict[lane]         = 1;
    end
    board.latency_on = 1;
    write_register(CTRL, PLAY | LOAD);
    wait_in_use();
    #(4.0 * crossing_ns);

    offset_writes();

    // Playback off, restarts stopped, then the counters
    write_register(CTRL, LOAD);
    wait_in_use();
    #(4.0 * crossing_ns);
    restarts_on = 0;
    #(4.0 * crossing_ns);
    evaluate_on = 0;
    #(STATUS_LATENCY_NS + 50.0);
    check_counters();
    check_values_seen();
    print_latency();
    finish_run();
  end

  // Watchdog
  initial begin
    #(200.0e3);
    tb_fail("watchdog: run still going at 200 us");
    finish_run();
  end

endmodule
