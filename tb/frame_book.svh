// =============================================================================
// frame_book.svh    History of rows written through the load port
// =============================================================================

typedef struct {
  int  mask;          // 1 first half, 2 second half, 3 pair
  int  version_first;
  int  version_second;
  real accepted_ns;
  bit  uncertain;
} load_event_t;

class frame_book;

  load_event_t events [2048][$];
  int          tag_of [int];

  // Pairing as the load port applies it, judged from accepted beats
  bit     held_valid;
  int     held_key;
  int     held_version;
  longint held_edge;
  real    held_ns;

  int  pairs;
  int  alone;
  int  ambiguous;
  real stale_ns = 150.0;

  function void push(input int key, input int mask, input int version_first, input int version_second,
                     input real accepted_ns);
    load_event_t entry;
    entry.mask           = mask;
    entry.version_first  = version_first;
    entry.version_second = version_second;
    entry.accepted_ns    = accepted_ns;
    entry.uncertain      = 0;
    events[key].push_back(entry);
  endfunction

  function void release_held();
    if (!held_valid)
      return;
    push(held_key, 1, held_version, 0, held_ns);
    alone++;
    held_valid = 0;
  endfunction

  function void accepted(input bit [11:0] address, input int version, input int tag, input longint at_edge,
                         input real now_ns);
    int key;
    int half;
    longint gap;
    key  = address[11:9] * 256 + address[7:0];
    half = address[8];
    if (half == 0)
      tag_of[key * 65536 + version] = tag;

    if (held_valid) begin
      gap = at_edge - held_edge;
      if (half == 1 && key == held_key && gap <= 24) begin
        push(key, 3, held_version, version, now_ns);
        pairs++;
        held_valid = 0;
        return;
      end
      if (half == 1 && key == held_key && gap <= 34) begin
        release_held();
        push(key, 2, 0, version, now_ns);
        ambiguous++;
        return;
      end
      release_held();
    end

    if (half == 0) begin
      held_valid   = 1;
      held_key     = key;
      held_version = version;
      held_edge    = at_edge;
      held_ns      = now_ns;
    end else begin
      push(key, 2, 0, version, now_ns);
      alone++;
    end
  endfunction

  // A held first half with no beat after the pair timeout is written alone
  function void tick(input longint at_edge);
    if (held_valid && at_edge - held_edge > 34)
      release_held();
  endfunction

  // Undecided partners that a run has read back as lone writes
  function void settle_alone(input int count);
    ambiguous -= count;
    alone     += count;
  endfunction

  // Beats near a core reset may be lost
  function void uncertain_since(input real since_ns);
    if (held_valid) begin
      release_held();
      alone--;
    end
    for (int key = 0; key < 2048; key++)
      for (int i = 0; i < events[key].size(); i++)
        if (events[key][i].accepted_ns >= since_ns)
          events[key][i].uncertain = 1;
  endfunction

  function bit loaded(input int key);
    return events[key].size() > 0;
  endfunction

  // Whether (first, second) is a state of the row at a header time; a version of -1 is not compared
  function bit state_ok(input int key, input int version_first, input int version_second, input real header_ns,
                        output string why);
    int count;
    int shortest;
    int longest;
    int first;
    int second;
    count = events[key].size();

    // Events that may be in memory by the header, and those that must be
    shortest = 0;
    longest  = 0;
    for (int i = 0; i < count; i++) begin
      if (events[key][i].accepted_ns < header_ns)
        longest = i + 1;
      if (!events[key][i].uncertain && header_ns - events[key][i].accepted_ns >= stale_ns)
        shortest = i + 1;
    end
    for (int k = shortest; k <= longest; k++)
      if (prefix_ok(key, k, version_first, version_second))
        return 1;

    first  = -1;
    second = -1;
    for (int i = 0; i < count; i++) begin
      if (events[key][i].mask[0])
        first = events[key][i].version_first;
      if (events[key][i].mask[1])
        second = events[key][i].version_second;
    end
    why = $sformatf("link %0d row %0d holds versions (%0d, %0d), not the state sent", key / 256, key % 256,
                    first, second);
    if (count == 0)
      why = $sformatf("link %0d row %0d was never loaded", key / 256, key % 256);
    return 0;
  endfunction

  // Whether the first k events leave (first, second) when some of the
  // uncertain ones are lost.  A lost pair loses both halves, so a half can
  // come from an event only if every later write of that half can be lost,
  // and the event that gives the other half is not one of those.
  function bit prefix_ok(input int key, input int k, input int version_first, input int version_second);
    int firsts [$];
    int seconds [$];
    if (version_first < 0)
      firsts.push_back(-1);
    if (version_second < 0)
      seconds.push_back(-1);

    // Last writes of each half that the state can show
    for (int i = k - 1; i >= 0; i--) begin
      if (version_first >= 0 && events[key][i].mask[0]) begin
        if (events[key][i].version_first == version_first)
          firsts.push_back(i);
        if (!events[key][i].uncertain)
          break;
      end
    end
    for (int i = k - 1; i >= 0; i--) begin
      if (version_second >= 0 && events[key][i].mask[1]) begin
        if (events[key][i].version_second == version_second)
          seconds.push_back(i);
        if (!events[key][i].uncertain)
          break;
      end
    end

    foreach (firsts[f])
      foreach (seconds[s]) begin
        if (firsts[f] < 0 || seconds[s] < 0)
          return 1;
        if (seconds[s] > firsts[f] && events[key][seconds[s]].mask[0])
          continue;
        if (firsts[f] > seconds[s] && events[key][firsts[f]].mask[1])
          continue;
        return 1;
      end
    return 0;
  endfunction

  function int tag_for(input int key, input int version);
    if (!tag_of.exists(key * 65536 + version))
      return -1;
    return tag_of[key * 65536 + version];
  endfunction

endclass
