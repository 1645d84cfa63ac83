// =============================================================================
// frame_board.svh    Scoreboard of frames on the eight PHY ports
// =============================================================================

typedef struct {
  real from_ns;       // earliest use
  real sure_ns;       // in use by then
  int  window_start;
  int  offset [8];
  bit  play;
  bit  tag_check;
} core_config_t;

typedef struct {
  real from_ns;
  real sure_ns;
  int  delay;
} delay_config_t;

typedef struct {
  int  bx;
  real read_ns;
  bit  restart;
} read_slot_t;

typedef struct {
  real header_ns;
  int  bx;
  int  flags;
  int  first_row;
  int  second_row;
} header_seen_t;

class frame_board;

  frame_book     book;
  core_config_t  core_configs [$];
  delay_config_t delay_configs [8][$];
  read_slot_t    expected [8][$];

  real tx_period_ns [8];
  int  slip [8];

  // Lane state set by the test
  bit  strict [8];
  bit  awaiting_first [8];
  bit  replace_mode [8];
  bit  measure [8];
  bit  allow_steady_drops;
  bit  latency_unknown [8];  // reads of one BX a few edges apart, too many to tell apart
  bit  core_in_reset;
  real core_reset_ns;
  bit  core_free;          // counters run from a core reset release, phase not yet set
  real core_release_ns;
  real bx_free_until_ns [8];

  // Lane state kept here
  bit  resync [8];
  bit  unseen [8];
  int  last_bx [8];
  bit  last_bx_valid [8];
  real last_header_ns [8];
  int  restart_flags [8];

  // Counts since the last clear
  int  frames [8];
  int  matched [8];
  int  drops_resync [8];
  int  drops_steady [8];
  int  replaced [8];
  int  skipped_free [8];
  int  measured_frames [8];
  int  measured_lost [8];
  int  outside_frames [8];
  int  realigned_frames [8];

  // First frame sent after a given time, with the rows and versions of its halves
  real watch_ns [8];
  int  watch_bx [8];
  bit  watched [8];
  real watched_ns [8];
  int  watched_bx [8];
  int  watched_flags [8];
  int  watched_first_row [8];
  int  watched_second_row [8];
  int  watched_first_version [8];
  int  watched_second_version [8];
  int  passed_first_row;
  int  passed_second_row;

  // Header latency, less the word delay
  bit  latency_on;
  real latency_min;
  real latency_max;
  int  latency_count;
  real latency_last [8];
  bit  latency_last_valid [8];
  real lane_latency_min [8];
  real lane_latency_max [8];

  // Recent reads and headers for the start rule check
  read_slot_t   read_log [8][$];
  header_seen_t header_log [8][$];

  function new();
    book = new();
    for (int lane = 0; lane < 8; lane++) begin
      tx_period_ns[lane] = 2.495;
      watched[lane]      = 1;
      clear_counts(lane);
    end
    latency_min = 1.0e9;
    latency_max = -1.0e9;
  endfunction

  function void clear_counts(input int lane);
    frames[lane]          = 0;
    matched[lane]         = 0;
    drops_resync[lane]    = 0;
    drops_steady[lane]    = 0;
    replaced[lane]        = 0;
    skipped_free[lane]    = 0;
    measured_frames[lane] = 0;
    measured_lost[lane]   = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration history
  // ---------------------------------------------------------------------------

  function void add_core_config(input real from_ns, input real sure_ns, input int window_start, input int offset [8],
                                input bit play, input bit tag_check);
    core_config_t entry;
    entry.from_ns      = from_ns;
    entry.sure_ns      = sure_ns;
    entry.window_start = window_start;
    entry.offset       = offset;
    entry.play         = play;
    entry.tag_check    = tag_check;
    core_configs.push_back(entry);
    while (core_configs.size() > 2 && core_configs[1].sure_ns < from_ns - 2000.0)
      void'(core_configs.pop_front());
  endfunction

  function void add_delay(input int lane, input real from_ns, input real sure_ns, input int delay);
    delay_config_t entry;
    entry.from_ns = from_ns;
    entry.sure_ns = sure_ns;
    entry.delay   = delay;
    delay_configs[lane].push_back(entry);
    while (delay_configs[lane].size() > 2 && delay_configs[lane][1].sure_ns < from_ns - 2000.0)
      void'(delay_configs[lane].pop_front());
  endfunction

  // Configurations that may be in use at a time, newest first
  function void core_candidates(input real at_ns, output int list [$]);
    list.delete();
    for (int i = core_configs.size() - 1; i >= 0; i--) begin
      if (core_configs[i].from_ns <= at_ns)
        list.push_back(i);
      if (core_configs[i].sure_ns <= at_ns)
        break;
    end
  endfunction

  function void delay_candidates(input int lane, input real at_ns, output int list [$]);
    list.delete();
    for (int i = delay_configs[lane].size() - 1; i >= 0; i--) begin
      if (delay_configs[lane][i].from_ns <= at_ns)
        list.push_back(delay_configs[lane][i].delay);
      if (delay_configs[lane][i].sure_ns <= at_ns)
        break;
    end
  endfunction

  function int current_delay(input int lane);
    if (delay_configs[lane].size() == 0)
      return 0;
    return delay_configs[lane][delay_configs[lane].size() - 1].delay;
  endfunction

  // ---------------------------------------------------------------------------
  // Events from the timing model and the test
  // ---------------------------------------------------------------------------

  function void expect_read(input int lane, input int bx, input real read_ns, input bit restart);
    read_slot_t entry;
    entry.bx      = bx;
    entry.read_ns = read_ns;
    entry.restart = restart;
    expected[lane].push_back(entry);
    while (expected[lane].size() > 400)
      void'(expected[lane].pop_front());
    read_log[lane].push_back(entry);
    while (read_log[lane].size() > 64)
      void'(read_log[lane].pop_front());
  endfunction

  function void note_restart(input real now_ns);
    for (int lane = 0; lane < 8; lane++)
      bx_free_until_ns[lane] = now_ns + 150.0;
    core_free = 0;
  endfunction

  function void forget_expected();
    for (int lane = 0; lane < 8; lane++) begin
      expected[lane].delete();
      unseen[lane] = 1;
    end
  endfunction

  function void core_reset(input real now_ns);
    core_in_reset = 1;
    core_reset_ns = now_ns;
    core_free     = 0;
    for (int lane = 0; lane < 8; lane++) begin
      slip[lane]             = 0;
      strict[lane]           = 0;
      unseen[lane]           = 1;
      bx_free_until_ns[lane] = 1.0e18;
    end
    forget_expected();
    book.uncertain_since(now_ns - 100.0);
  endfunction

  function void core_release(input real now_ns);
    core_in_reset   = 0;
    core_free       = 1;
    core_release_ns = now_ns;
    for (int lane = 0; lane < 8; lane++)
      bx_free_until_ns[lane] = 1.0e18;
  endfunction

  function void tx_reset(input int lane);
    strict[lane]             = 0;
    unseen[lane]             = 1;
    resync[lane]             = 1;
    last_bx_valid[lane]      = 0;
    latency_last_valid[lane] = 0;
    clear_counts(lane);
  endfunction

  // ---------------------------------------------------------------------------
  // Frame checks
  // ---------------------------------------------------------------------------

  function void skip(input int lane, input read_slot_t entry);
    unseen[lane] = 1;
    if (measure[lane])
      measured_lost[lane]++;
    if (awaiting_first[lane]) begin
      skipped_free[lane]++;
      return;
    end
    if (entry.restart)
      resync[lane] = 1;
    if (resync[lane]) begin
      drops_resync[lane]++;
      return;
    end
    if (replace_mode[lane]) begin
      replaced[lane]++;
      return;
    end
    drops_steady[lane]++;
    if (strict[lane] && !allow_steady_drops)
      tb_fail($sformatf("lane %0d: frame of BX %0d (read at %0.3f ns) was dropped in steady state", lane, entry.bx,
                        entry.read_ns));
  endfunction

  // Content of one frame against one core configuration
  function bit content_ok(input int lane, input int bx, input bit [3:0] flags, input bit [511:0] payload,
                          input core_config_t config_entry, input real header_ns, output int new_slip,
                          output string why);
    int idx;
    int row;
    int first_link, first_row, first_half, first_version, first_tag;
    int second_link, second_row, second_half, second_version, second_tag;
    int expected_second_row;
    int recorded_tag;
    bit mismatch;
    bit [255:0] first;
    bit [255:0] second;
    string state_why;

    new_slip = slip[lane];
    passed_first_row  = -1;
    passed_second_row = -1;
    if (!config_entry.play) begin
      why = "playback is off in that configuration";
      return 0;
    end
    idx = (bx - config_entry.window_start - config_entry.offset[lane]) % 3564;
    if (idx < 0)
      idx += 3564;

    // Outside the window
    if (idx >= WINDOW) begin
      if (!flags[0] || flags[1] || payload != '0) begin
        why = $sformatf("idx %0d is outside the window but flags are %b and payload is %0s", idx, flags,
                        payload == '0 ? "zero" : "not zero");
        return 0;
      end
      return 1;
    end
    if (flags[0]) begin
      why = $sformatf("idx %0d is inside the window but the outside flag is set", idx);
      return 0;
    end

    // Halves must be intact recorded halves of this link
    first  = payload[255:0];
    second = payload[511:256];
    if (!half_data::parse(first, first_link, first_row, first_half, first_version, first_tag)
        || first_link != lane || first_half != 0) begin
      why = $sformatf("first half is not a recorded half of link %0d (idx %0d, bytes 7:0 %016h)", lane, idx,
                      first[63:0]);
      return 0;
    end
    if (!half_data::parse(second, second_link, second_row, second_half, second_version, second_tag)
        || second_link != lane || second_half != 1) begin
      why = $sformatf("second half is not a recorded half of link %0d (idx %0d, bytes 7:0 %016h)", lane, idx,
                      second[63:0]);
      return 0;
    end
    recorded_tag = book.tag_for(lane * 256 + first_row, first_version);
    if (recorded_tag != first_tag) begin
      why = $sformatf("first half of row %0d version %0d carries tag %0d, loaded %0d", first_row, first_version,
                      first_tag, recorded_tag);
      return 0;
    end

    // Row against the read pointer, allowing a realignment on a frame not seen
    row = (idx + slip[lane]) % 256;
    if (first_row != row) begin
      if (unseen[lane] && config_entry.tag_check && first_tag == idx % 256) begin
        new_slip = (first_row - idx + 256) % 256;
      end else begin
        why = $sformatf("first half read from row %0d, expected row %0d (idx %0d, slip %0d)", first_row, row, idx,
                        slip[lane]);
        return 0;
      end
    end

    // Tag check and redirect of the second half
    mismatch = config_entry.tag_check && first_tag != idx % 256;
    expected_second_row = first_row;
    if (mismatch) begin
      expected_second_row = (first_row + idx - first_tag + 512) % 256;
      new_slip            = (first_row - first_tag + 256) % 256;
    end
    if (flags[1] != mismatch) begin
      why = $sformatf("realigned flag %0d, expected %0d (row %0d tag %0d idx %0d)", flags[1], mismatch, first_row,
                      first_tag, idx);
      return 0;
    end
    if (second_row != expected_second_row) begin
      why = $sformatf("second half read from row %0d, expected row %0d (first row %0d, tag %0d, idx %0d)", second_row,
                      expected_second_row, first_row, first_tag, idx);
      return 0;
    end

    // Versions against the load history
    if (first_row == second_row) begin
      if (!book.state_ok(lane * 256 + first_row, first_version, second_version, header_ns, state_why)) begin
        why = $sformatf("halves are versions (%0d, %0d): %0s", first_version, second_version, state_why);
        return 0;
      end
    end else begin
      if (!book.state_ok(lane * 256 + first_row, first_version, -1, header_ns, state_why)
          || !book.state_ok(lane * 256 + second_row, -1, second_version, header_ns, state_why)) begin
        why = $sformatf("realigned halves are versions (%0d, %0d): %0s", first_version, second_version, state_why);
        return 0;
      end
    end
    passed_first_row  = first_row;
    passed_second_row = second_row;
    return 1;
  endfunction

  // One whole frame with a good CRC from a lane monitor
  function void frame(input int lane, input real header_ns, input int bx, input bit [3:0] flags,
                      input bit [511:0] payload);
    int         position;
    int         found;
    int         delta;
    int         candidates [$];
    int         delays [$];
    int         new_slip;
    int         best_slip;
    bit         passed;
    bit         have_slot;
    real        read_ns;
    real        latency;
    real        adjusted;
    real        estimate;
    string      why;
    string      first_why;
    read_slot_t slot_entry;
    header_seen_t seen;

    frames[lane]++;
    if (measure[lane])
      measured_frames[lane]++;
    if (flags[0])
      outside_frames[lane]++;
    if (flags[1])
      realigned_frames[lane]++;
    if (flags[2])
      restart_flags[lane]++;

    if (bx >= 3564)
      tb_fail($sformatf("lane %0d: header BX %0d is out of range", lane, bx));
    if (flags[3])
      tb_fail($sformatf("lane %0d: header flag 3 is set (BX %0d)", lane, bx));

    // Headers stop during a core reset once the frame in flight is out
    if (core_in_reset && header_ns > core_reset_ns + 25.0 + current_delay(lane) * tx_period_ns[lane])
      tb_fail($sformatf("lane %0d: header BX %0d started %0.3f ns into a core reset", lane, bx,
                        header_ns - core_reset_ns));

    // No repeated or backward BX without a restart
    if (last_bx_valid[lane] && !flags[2] && header_ns > bx_free_until_ns[lane]) begin
      delta = (bx - last_bx[lane] + 3564) % 3564;
      if (delta == 0 || delta > 1500)
        tb_fail($sformatf("lane %0d: BX %0d follows BX %0d with no restart", lane, bx, last_bx[lane]));
    end
    last_bx[lane]        = bx;
    last_bx_valid[lane]  = 1;
    last_header_ns[lane] = header_ns;

    // Counters free-running from a core reset release
    if (core_free && header_ns > core_release_ns) begin
      estimate = (header_ns - core_release_ns) / (28.0 * core_period_ns);
      if (bx > estimate + 2.0 || bx < estimate - 5.0)
        tb_fail($sformatf("lane %0d: BX %0d sent %0.1f crossings after the core reset ended", lane, bx, estimate));
    end

    // Read slot from the timing model
    // Two restarts a few edges apart can leave two reads of one BX, of which
    // the lane sends at most one, so the read whose latency is nearest the
    // lane's last one is taken.
    have_slot = 0;
    found     = -1;
    for (int i = 0; i < expected[lane].size(); i++)
      if (expected[lane][i].bx == bx && expected[lane][i].read_ns < header_ns - 4.0) begin
        if (found < 0)
          found = i;
        else if (latency_last_valid[lane] && expected[lane][i].read_ns - expected[lane][found].read_ns < 30.0
                 && nearness(lane, header_ns - expected[lane][i].read_ns)
                    < nearness(lane, header_ns - expected[lane][found].read_ns))
          found = i;
      end
    if (found >= 0) begin
      for (int i = 0; i < found; i++)
        skip(lane, expected[lane].pop_front());
      slot_entry = expected[lane].pop_front();
      have_slot  = 1;
      matched[lane]++;
      if (slot_entry.restart && !flags[2] && !awaiting_first[lane])
        tb_fail($sformatf("lane %0d: first frame after a restart (BX %0d) has no phase restart flag", lane, bx));
      if (!slot_entry.restart && flags[2] && strict[lane])
        tb_fail($sformatf("lane %0d: phase restart flag on BX %0d with no restart, slip or play start", lane, bx));
    end else if (strict[lane]) begin
      tb_fail($sformatf("lane %0d: BX %0d at %0.3f ns matches no read slot of the schedule", lane, bx, header_ns));
    end
    awaiting_first[lane] = 0;
    resync[lane]         = 0;

    // Content against each configuration that may be in use
    read_ns = have_slot ? slot_entry.read_ns : header_ns - 20.0;
    core_candidates(read_ns, candidates);
    passed = 0;
    foreach (candidates[i]) begin
      if (content_ok(lane, bx, flags, payload, core_configs[candidates[i]], header_ns, new_slip, why)) begin
        passed    = 1;
        best_slip = new_slip;
        break;
      end
      if (i == 0)
        first_why = why;
    end
    if (candidates.size() == 0)
      first_why = "no configuration was written yet";
    if (!passed)
      tb_fail($sformatf("lane %0d: frame BX %0d flags %b at %0.3f ns: %0s", lane, bx, flags, header_ns, first_why));
    else
      slip[lane] = best_slip;
    unseen[lane] = 0;

    seen.header_ns  = header_ns;
    seen.bx         = bx;
    seen.flags      = flags;
    seen.first_row  = passed ? passed_first_row : -1;
    seen.second_row = passed ? passed_second_row : -1;
    header_log[lane].push_back(seen);
    while (header_log[lane].size() > 64)
      void'(header_log[lane].pop_front());

    if (!watched[lane] && header_ns > watch_ns[lane] && (watch_bx[lane] < 0 || watch_bx[lane] == bx)) begin
      watched[lane]                = 1;
      watched_ns[lane]             = header_ns;
      watched_bx[lane]             = bx;
      watched_flags[lane]          = flags;
      watched_first_row[lane]      = passed ? passed_first_row : -1;
      watched_second_row[lane]     = passed ? passed_second_row : -1;
      watched_first_version[lane]  = payload[15:0];
      watched_second_version[lane] = payload[256 +: 16];
    end

    // Header latency, less the word delay
    if (have_slot && !latency_unknown[lane]) begin
      latency = header_ns - slot_entry.read_ns;
      delay_candidates(lane, header_ns, delays);
      if (delays.size() == 1) begin
        adjusted = latency - delays[0] * tx_period_ns[lane];
        latency_last[lane]       = adjusted;
        latency_last_valid[lane] = 1;
        if (adjusted > LATENCY_MAX_NS)
          tb_fail($sformatf("lane %0d: header latency %0.3f ns at word delay %0d is over 30 ns (%0.3f ns less delay)",
                            lane, latency, delays[0], adjusted));
        if (latency_on) begin
          latency_count++;
          if (adjusted < latency_min)
            latency_min = adjusted;
          if (adjusted > latency_max)
            latency_max = adjusted;
          if (adjusted < lane_latency_min[lane] || lane_latency_min[lane] == 0.0)
            lane_latency_min[lane] = adjusted;
          if (adjusted > lane_latency_max[lane])
            lane_latency_max[lane] = adjusted;
        end
      end else begin
        latency_last_valid[lane] = 0;
      end
    end
  endfunction

  // Distance of a latency from the lane's last one, at the current delay
  function real nearness(input int lane, input real latency);
    real difference;
    difference = latency - current_delay(lane) * tx_period_ns[lane] - latency_last[lane];
    return difference < 0.0 ? -difference : difference;
  endfunction

  // Header latency less word delay, per lane
  function void latency_snapshot(output real value [8]);
    for (int lane = 0; lane < 8; lane++)
      value[lane] = latency_last_valid[lane] ? latency_last[lane] : -1.0;
  endfunction

  // Within one word of an earlier snapshot
  function void latency_compare(input real earlier [8], input string what);
    real later [8];
    latency_snapshot(later);
    for (int lane = 0; lane < 8; lane++) begin
      if (later[lane] < 0.0)
        tb_fail($sformatf("%0s: lane %0d has no header latency measured", what, lane));
      else if (earlier[lane] >= 0.0 && (later[lane] - earlier[lane] > tx_period_ns[lane] + 0.003
               || earlier[lane] - later[lane] > tx_period_ns[lane] + 0.003))
        tb_fail($sformatf("%0s: lane %0d header latency %0.3f ns less delay, %0.3f ns before, not within one word",
                          what, lane, later[lane], earlier[lane]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit start rule around a restart
  // ---------------------------------------------------------------------------

  // The ports do not show when a frame becomes visible, so its natural header
  // edge is taken as the first tx_clk edge at least K after its first-half
  // access.  Every frame sent in these runs started at its natural start, so
  // K lies above the longest latency less one word and at most the shortest.
  // A read whose edge falls within 3 ps of either bound meets the
  // synchronizer at the same time as the tx_clk edge, so both outcomes are
  // tried for it.  Reads are replayed from the last frame sent before from_ns
  // through the start rule, one decision per word, and the headers on the
  // port must be exactly the frames that the rule sends, each at its word.
  // The frame sent first from the last restart read on is returned.
  //
  // Reads one crossing apart move against tx_clk by the difference between
  // 28 core_clk cycles and ten words (0.8 ps), so about eight in a row fall
  // in the 6 ps window when their phase passes K.  Along such a run the
  // synchronizer takes the early word up to one read and the late word after
  // it, so each run is tried at every split, not at every mix of outcomes.
  function bit start_rule_check(input int lane, input real from_ns, input string what, output int drops,
                                output header_seen_t first_after);
    real          period;
    real          low;
    real          high;
    real          limit_ns;
    real          reference_ns;
    real          anchor_read_ns;
    int           anchor;
    int           early;
    int           late;
    int           naturals [$];
    int           choices [$];
    int           run_first [$];
    int           run_size [$];
    bit           run_falling [$];
    int           outcomes;
    int           segment;
    int           last_segment;
    real          slack [$];
    real          crossing_ns;
    string        why;
    string        first_why;
    read_slot_t   reads [$];

    drops       = 0;
    first_after = '{default: 0};
    period      = tx_period_ns[lane];
    low         = latency_max - period - 0.003;
    high        = latency_min + 0.003;
    limit_ns    = $realtime - 40.0;
    if (latency_count == 0 || low >= high) begin
      tb_fail($sformatf("%0s: lane %0d has no consistent latency window for the start rule (%0.3f to %0.3f ns)", what,
                        lane, latency_min, latency_max));
      return 0;
    end

    // Last frame sent before the restarts, and its read
    anchor = -1;
    foreach (header_log[lane][i])
      if (header_log[lane][i].header_ns < from_ns)
        anchor = i;
    if (anchor < 0) begin
      tb_fail($sformatf("%0s: lane %0d sent no frame before the restarts", what, lane));
      return 0;
    end
    reference_ns   = header_log[lane][anchor].header_ns;
    anchor_read_ns = -1.0;
    foreach (read_log[lane][i])
      if (read_log[lane][i].bx == header_log[lane][anchor].bx && read_log[lane][i].read_ns < reference_ns - 4.0)
        anchor_read_ns = read_log[lane][i].read_ns;
    if (anchor_read_ns < 0.0) begin
      tb_fail($sformatf("%0s: lane %0d frame of BX %0d before the restarts has no read", what, lane,
                        header_log[lane][anchor].bx));
      return 0;
    end

    // Reads after it whose frames are on the port by now, with their
    // natural header word counted from the anchor's header
    crossing_ns  = SLOTS * core_period_ns;
    segment      = 0;
    last_segment = -1;
    foreach (read_log[lane][i])
      if (read_log[lane][i].read_ns > anchor_read_ns && read_log[lane][i].read_ns < limit_ns) begin
        if (reads.size() > 0) begin
          real spacing = read_log[lane][i].read_ns - reads[reads.size() - 1].read_ns;
          if (spacing - crossing_ns > 0.002 || crossing_ns - spacing > 0.002)
            segment++;
        end
        reads.push_back(read_log[lane][i]);
        early = $ceil((read_log[lane][i].read_ns + low - reference_ns) / period);
        late  = $ceil((read_log[lane][i].read_ns + high - reference_ns) / period);
        if (late - early > 1) begin
          tb_fail($sformatf("%0s: lane %0d latency window %0.3f to %0.3f ns is wider than a word", what, lane,
                            low, high));
          return 0;
        end
        naturals.push_back(late);
        if (late != early) begin
          choices.push_back(naturals.size() - 1);
          slack.push_back(reference_ns + early * period - read_log[lane][i].read_ns);
          if (segment != last_segment) begin
            run_first.push_back(choices.size() - 1);
            run_size.push_back(0);
            last_segment = segment;
          end
          run_size[run_size.size() - 1]++;
        end
      end

    // Runs of races and the end of each that takes the early word
    outcomes = 1;
    foreach (run_first[r]) begin
      run_falling.push_back(slack[run_first[r]] >= slack[run_first[r] + run_size[r] - 1]);
      outcomes *= run_size[r] + 1;
      if (outcomes > 256) begin
        tb_fail($sformatf("%0s: lane %0d has %0d reads at a synchronizer race in %0d runs, too many to replay", what,
                          lane, choices.size(), run_first.size()));
        return 0;
      end
    end

    // Every split of every run, until one matches the port
    for (int outcome = 0; outcome < outcomes; outcome++) begin
      int tried [$];
      int rest;
      int split;
      tried = naturals;
      rest  = outcome;
      foreach (run_first[r]) begin
        split = rest % (run_size[r] + 1);
        rest /= run_size[r] + 1;
        for (int k = 0; k < run_size[r]; k++)
          if (run_falling[r] ? k < split : k >= run_size[r] - split)
            tried[choices[run_first[r] + k]]--;
      end
      if (replay(lane, reads, tried, reference_ns, anchor + 1, limit_ns + low, drops, first_after, why))
        return 1;
      if (outcome == 0)
        first_why = why;
    end
    tb_fail($sformatf("%0s: lane %0d %0s", what, lane, first_why));
    return 0;
  endfunction

  // One replay of the start rule against the headers seen
  function bit replay(input int lane, input read_slot_t reads [$], input int naturals [$], input real reference_ns,
                      input int header_index, input real until_ns, output int drops,
                      output header_seen_t first_after, output string why);
    int           last_restart;
    int           visible;
    int           decided;
    int           start;
    int           last_start;
    int           last_decision;
    int           allowed;
    bit           in_resync;
    bit           found_first;
    bit           matched_header;
    real          predicted_ns;
    header_seen_t header;

    drops         = 0;
    found_first   = 0;
    last_restart  = -1;
    in_resync     = 0;
    last_start    = 0;
    last_decision = -1;
    foreach (reads[i])
      if (reads[i].restart)
        last_restart = i;
    foreach (reads[i]) begin
      if (reads[i].restart)
        in_resync = 1;
      visible = naturals[i] - 1;
      decided = visible > last_decision + 1 ? visible : last_decision + 1;
      start   = decided + 1 > last_start + 10 ? decided + 1 : last_start + 10;
      allowed = in_resync ? 0 : 1;
      if (start - visible - 1 > allowed) begin
        drops++;
        last_decision = decided > visible + allowed + 1 ? decided : visible + allowed + 1;
        continue;
      end
      in_resync     = 0;
      last_start    = start;
      last_decision = start - 1;

      // On the port at that word, with no other header before it
      predicted_ns = reference_ns + start * tx_period_ns[lane];
      if (predicted_ns >= until_ns)
        break;
      matched_header = 0;
      while (header_index < header_log[lane].size()
             && header_log[lane][header_index].header_ns < predicted_ns + 0.004) begin
        header = header_log[lane][header_index++];
        if (header.bx == reads[i].bx && header.header_ns > predicted_ns - 0.004) begin
          matched_header = 1;
          break;
        end
        why = $sformatf("sent BX %0d at %0.3f ns, which the start rule drops or starts at another word", header.bx,
                        header.header_ns);
        return 0;
      end
      if (!matched_header) begin
        why = $sformatf("did not send BX %0d (read at %0.3f ns) at %0.3f ns, where the start rule starts it",
                        reads[i].bx, reads[i].read_ns, predicted_ns);
        return 0;
      end
      if (i >= last_restart && last_restart >= 0 && !found_first) begin
        found_first = 1;
        first_after = header;
      end
    end
    if (header_index < header_log[lane].size() && header_log[lane][header_index].header_ns < until_ns - 0.004) begin
      why = $sformatf("sent BX %0d at %0.3f ns, which the start rule does not send", header_log[lane][header_index].bx,
                      header_log[lane][header_index].header_ns);
      return 0;
    end
    if (!found_first) begin
      why = "sent no frame after the restarts";
      return 0;
    end
    return 1;
  endfunction

  // Record the first frame after a time, of one BX or of any (-1)
  function void watch(input int lane, input real from_ns, input int bx);
    watch_ns[lane] = from_ns;
    watch_bx[lane] = bx;
    watched[lane]  = 0;
  endfunction

  // Frame cut by a transmit reset: its slot is used up
  function void cut(input int lane, input int bx);
    for (int i = 0; i < expected[lane].size(); i++)
      if (expected[lane][i].bx == bx) begin
        for (int j = 0; j <= i; j++)
          void'(expected[lane].pop_front());
        break;
      end
    unseen[lane] = 1;
  endfunction

endclass
