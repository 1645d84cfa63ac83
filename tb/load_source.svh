// =============================================================================
// load_source.svh    Queue of load port beats with random gaps
// =============================================================================

typedef struct {
  bit [11:0]  address;
  bit [255:0] data;
  int         version;
  int         tag;
  int         gap;
} beat_t;

class load_source;

  beat_t beats [$];
  int    gap_max = 3;
  int    gap_percent = 30;

  function int random_gap();
    if (gap_max == 0 || ($urandom % 100) >= gap_percent)
      return 0;
    return 1 + $urandom % gap_max;
  endfunction

  function void push_half(input int link, input int half, input int row, input int version, input int tag,
                          input int gap);
    beat_t beat;
    beat.address = {link[2:0], half[0], row[7:0]};
    beat.data    = half_data::make(link, row, half, version, tag);
    beat.version = version;
    beat.tag     = tag;
    beat.gap     = gap;
    beats.push_back(beat);
  endfunction

  // A recorded frame: the tag is the window index it was recorded for
  function void push_pair(input int link, input int row, input int tag);
    int version;
    version = next_version();
    push_half(link, 0, row, version, tag, random_gap());
    push_half(link, 1, row, version, tag, random_gap());
  endfunction

endclass
