// =============================================================================
// bench_steps.svh    Waiting steps common to the runs
// =============================================================================

typedef struct {
  bit        write;
  bit [11:0] address;
  bit [31:0] data;
  bit        now;
} apb_request_t;

class bench_steps;

  // APB requests, served by one process in the testbench
  static apb_request_t requests [$];
  static int           issued = 0;
  static int           completed = 0;
  static bit [31:0]    read_data = 0;

  static task apb(input bit write, input bit [11:0] address, input bit [31:0] data, input bit now,
                  output bit [31:0] result);
    apb_request_t request;
    int           ticket;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.now     = now;
    ticket          = issued;
    issued++;
    requests.push_back(request);
    wait (completed > ticket);
    result = read_data;
  endtask

  // Every lane has sent a number of frames from the schedule
  static task frames(input int count, input string what);
    int  start [8];
    real start_ns;
    bit  done;
    for (int lane = 0; lane < 8; lane++)
      start[lane] = board.matched[lane];
    start_ns = $realtime;
    forever begin
      done = 1;
      for (int lane = 0; lane < 8; lane++)
        if (board.matched[lane] - start[lane] < count)
          done = 0;
      if (done)
        break;
      if ($realtime - start_ns > 1500.0 + count * 28.0 * core_period_ns) begin
        for (int lane = 0; lane < 8; lane++)
          if (board.matched[lane] - start[lane] < count)
            tb_fail($sformatf("%0s: lane %0d sent %0d of %0d scheduled frames in %0.0f ns", what, lane,
                              board.matched[lane] - start[lane], count, $realtime - start_ns));
        break;
      end
      #(28.0 * core_period_ns);
    end
  endtask

endclass
