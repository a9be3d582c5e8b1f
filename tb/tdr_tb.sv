// Self-checking testbench of the refiner top level, one test a run.
module tdr_tb;

  import tdr_pkg::*;
  import tdr_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clock periods and reset offsets come from plusargs and random numbers.
  // verilator lint_off ZERODLY

  localparam int DEPTH = 32768;
  localparam int MAX_REGS = 256;
  localparam int MAX_TILES = 1024;
  localparam real RING_HALF = 2.5;
  localparam real RING_PHASE = 1.37;
  localparam real RING_LEAD = 0.2;
  localparam real EDGE_GUARD = 0.1;
  localparam longint IDLE_LIMIT = 20000;
  localparam int DROP_BEATS = 65540;
  localparam int DROP_SLACK = 5;    // core cycles between the issue edge and the read, either way
  localparam int TAIL_BEATS = 8;
  // Rising edges of ring_clk that the ring slave stays in reset after
  // ring_rst_n rises (its two-stage synchronizer and the register after it).
  localparam int RING_RELEASE_EDGES = 3;
  localparam logic [31:0] TEMP_PROBE = 32'h0000_5A3C;
  localparam logic [31:0] FILTER_PROBE = 32'h0ABC_00F1;
  localparam int TILE_BUDGET = 5440;
  localparam int THREE_LANE_PERIOD = 2050;
  localparam int THREE_LANE_MEAN = 2049;
  localparam logic [15:0] SWEEP_LAMBDA = 16'h03E8;
  localparam logic [31:0] SWEEP_TEMP = 32'h0000_1450;
  localparam logic [31:0] OLD_ROUND = 32'h0000_0105;
  localparam logic [31:0] NEW_ROUND = 32'h0000_0005;
  localparam int WATCHED = 3;
  localparam int NEW_WINDOW = 256;
  localparam int PROBE_STEP = 64;
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST = 8;
  localparam int SWEEP_TRIES = 32;
  // Ring cycles from the end of a core reset between cases to the first
  // access, beyond the 36 ns after which a request is always accepted.
  localparam int CORE_RELEASE_WAIT = 10;

  // CLOCKS
  real period_ns;
  real core_high;
  real core_low;
  logic core_clk;
  logic ring_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    core_high = real'(int'(period_ns * 500.0)) / 1000.0;
    core_low = period_ns - core_high;
    core_clk = 1'b0;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // The phase offset keeps the ring edges off the core edges. A test may set
  // ring_shift to k. The high phase after the next rising edge then grows so
  // that later rising edges fall RING_LEAD after a core rising edge and k
  // core periods later, and ring_shift reads -1 again.
  int ring_shift;
  realtime core_rise;

  always @(posedge core_clk)
    core_rise = $realtime;

  function automatic real ring_stretch(input int periods);
    longint period_ps;
    longint phase_ps;
    longint lead_ps;
    period_ps = longint'((core_low + core_high) * 1000.0);
    phase_ps = longint'(($realtime - core_rise + 2.0 * RING_HALF) * 1000.0) % period_ps;
    lead_ps = longint'(RING_LEAD * 1000.0);
    return real'((lead_ps - phase_ps + period_ps) % period_ps + longint'(periods) * period_ps) / 1000.0;
  endfunction

  initial begin
    real stretch;
    ring_clk = 1'b0;
    ring_shift = -1;
    #(RING_PHASE);
    forever begin
      #(RING_HALF) ring_clk = 1'b1;
      stretch = 0.0;
      if (ring_shift >= 0) begin
        stretch = ring_stretch(ring_shift);
        ring_shift = -1;
      end
      #(RING_HALF + stretch) ring_clk = 1'b0;
    end
  end

  // DESIGN
  logic core_rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic match_valid;
  logic match_ready;
  logic match_sof;
  logic [75:0] match_data;
  logic flow_valid;
  logic flow_ready;
  logic flow_sof;
  logic [95:0] flow_data;
  logic prev_valid;
  logic prev_ready;
  logic prev_sof;
  logic [75:0] prev_data;
  logic out_valid;
  logic out_ready;
  logic [75:0] out_data;
  logic [21:0] out_tag;
  logic [7:0] ring_in;
  logic [7:0] ring_out;

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  havelock_tdr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_sof(match_sof),
    .match_data(match_data),
    .flow_valid(flow_valid),
    .flow_ready(flow_ready),
    .flow_sof(flow_sof),
    .flow_data(flow_data),
    .prev_valid(prev_valid),
    .prev_ready(prev_ready),
    .prev_sof(prev_sof),
    .prev_data(prev_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // BENCH COMPONENTS
  tdr_stream_source #(.WIDTH(76), .DEPTH(DEPTH)) u_match (
    .clk(core_clk),
    .ready(match_ready),
    .valid(match_valid),
    .sof(match_sof),
    .data(match_data)
  );

  tdr_stream_source #(.WIDTH(96), .DEPTH(DEPTH)) u_flow (
    .clk(core_clk),
    .ready(flow_ready),
    .valid(flow_valid),
    .sof(flow_sof),
    .data(flow_data)
  );

  tdr_stream_source #(.WIDTH(76), .DEPTH(DEPTH)) u_prev (
    .clk(core_clk),
    .ready(prev_ready),
    .valid(prev_valid),
    .sof(prev_sof),
    .data(prev_data)
  );

  tdr_out_checker #(.DEPTH(DEPTH)) u_out (
    .clk(core_clk),
    .valid(out_valid),
    .ready(out_ready),
    .data(out_data),
    .tag(out_tag)
  );

  tdr_ring_master #(.NODE(RING_NODE)) u_ring (
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_name;
  int unsigned seed;
  int unsigned random_state;

  function automatic int unsigned random_below(input int unsigned bound);
    return next_random(random_state) % bound;
  endfunction

  // Delay in ns between low and high, in whole picoseconds.
  function automatic real random_delay(input real low, input real high);
    int unsigned span;
    span = int'((high - low) * 1000.0);
    return low + real'(random_below(span + 1)) / 1000.0;
  endfunction

  // CASE VECTORS
  logic [32:0] counts [16];
  logic [32:0] counts2 [16];
  logic [40:0] regs [MAX_REGS];
  logic [40:0] regs2 [MAX_REGS];
  logic [40:0] reads [MAX_REGS];
  logic [40:0] reads2 [MAX_REGS];
  logic [32:0] tiles [MAX_TILES];
  int match_count;
  int flow_count;
  int prev_count;
  int out_count;
  int reg_count;
  int read_count;
  int tile_count;
  int frame_count;
  int reg2_count;
  int read2_count;
  int match_second_frame;           // index of the second frame's first match beat
  int first_frame_beats;            // output beats of the first frame

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_counts(input string path);
    int found;
    for (int i = 0; i < 16; i++)
      counts[i] = {1'b1, 32'h0};
    found = 0;
    if (!file_exists(path)) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $readmemh(path, counts);
    while (found < 16 && !counts[found][32])
      found++;
    if (found < 8)
      fail($sformatf("%s holds %0d words, expected 8", path, found));
  endtask

  task automatic read_entries(input string path, input int expected, ref logic [40:0] table_entries [MAX_REGS]);
    int found;
    for (int i = 0; i < MAX_REGS; i++)
      table_entries[i] = {1'b1, 40'h0};
    if (expected > MAX_REGS) begin
      fail($sformatf("%s: %0d entries do not fit the bench", path, expected));
      return;
    end
    if (!file_exists(path)) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $readmemh(path, table_entries);
    found = 0;
    while (found < MAX_REGS && !table_entries[found][40])
      found++;
    if (expected > 0 && found != expected)
      fail($sformatf("%s holds %0d entries, the counts say %0d", path, found, expected));
  endtask

  function automatic int entries_in(ref logic [40:0] table_entries [MAX_REGS]);
    int found;
    found = 0;
    while (found < MAX_REGS && !table_entries[found][40])
      found++;
    return found;
  endfunction

  // Output beats of the first frame, from the last GEOMETRY write of regs.hex.
  function automatic int first_frame_output();
    logic [31:0] geometry;
    geometry = GEOMETRY_RESET;
    for (int i = 0; i < reg_count; i++) begin
      if (regs[i][39:32] == ADDR_GEOMETRY)
        geometry = regs[i][31:0];
    end
    return int'(geometry[15:8]) * 16 * (int'(geometry[27:16]) / 4);
  endfunction

  task automatic load_case(input string name);
    string folder;
    int unsigned failures_before;
    folder = {"tests/cases/", name, "/"};

    // Only a failure of this load stops it. A failure of an earlier case of
    // the run would otherwise leave that case's vectors in the sources.
    failures_before = failures;
    read_counts({folder, "counts.hex"});
    match_count = int'(counts[0][31:0]);
    flow_count = int'(counts[1][31:0]);
    prev_count = int'(counts[2][31:0]);
    out_count = int'(counts[3][31:0]);
    reg_count = int'(counts[4][31:0]);
    read_count = int'(counts[5][31:0]);
    tile_count = int'(counts[6][31:0]);
    frame_count = int'(counts[7][31:0]);
    if (failures > failures_before)
      return;

    read_entries({folder, "regs.hex"}, reg_count, regs);
    read_entries({folder, "reads.hex"}, read_count, reads);
    u_match.load("match", {folder, "match.hex"}, match_count);
    u_flow.load("flow", {folder, "flow.hex"}, flow_count);
    u_prev.load("prev", {folder, "prev.hex"}, prev_count);
    // The down pass rounds at group boundaries, so the output follows the lane count.
    u_out.load({folder, (LANES == 2) ? "out.hex" : $sformatf("out_lanes%0d.hex", LANES)}, out_count);

    for (int i = 0; i < MAX_TILES; i++)
      tiles[i] = {1'b1, 32'h0};
    if (tile_count > MAX_TILES)
      fail($sformatf("%0d tiles do not fit the bench", tile_count));
    else if (!file_exists({folder, "tiles.hex"}))
      fail($sformatf("cannot open %stiles.hex", folder));
    else
      $readmemh({folder, "tiles.hex"}, tiles);
    for (int i = 0; i < tile_count && i < MAX_TILES; i++) begin
      if (tiles[i][32] || int'(tiles[i][31:0]) >= out_count) begin
        fail($sformatf("tiles.hex entry %0d is missing or past the output", i));
        break;
      end
    end

    // A second frame waits for its settings after the first frame's output.
    reg2_count = 0;
    match_second_frame = match_count;
    first_frame_beats = out_count;
    if (frame_count == 2 && file_exists({folder, "regs2.hex"})) begin
      for (int i = 0; i < 16; i++)
        counts2[i] = {1'b1, 32'h0};
      if (file_exists({folder, "counts2.hex"})) begin
        $readmemh({folder, "counts2.hex"}, counts2);
        reg2_count = int'(counts2[4][31:0]);
      end
      read_entries({folder, "regs2.hex"}, reg2_count, regs2);
      if (reg2_count == 0) begin
        while (reg2_count < MAX_REGS && !regs2[reg2_count][40])
          reg2_count++;
      end
      for (int i = 1; i < match_count; i++) begin
        if (u_match.beats[i][76]) begin
          match_second_frame = i;
          break;
        end
      end
      first_frame_beats = first_frame_output();
    end
    $display("case %s: %0d match, %0d flow, %0d prev, %0d out beats, %0d tiles, %0d frames",
             name, match_count, flow_count, prev_count, out_count, tile_count, frame_count);
  endtask

  // WATCHDOGS
  longint cycle;
  longint cycle_limit;
  bit traffic;

  task automatic abandon(input string reason);
    fail(reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    cycle = 0;
    cycle_limit = 200000;
    traffic = 1'b0;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > cycle_limit)
      abandon($sformatf("watchdog: run limit of %0d core cycles reached", cycle_limit));
    if (traffic && u_out.index < u_out.count && cycle - u_out.progress_cycle > IDLE_LIMIT)
      abandon($sformatf("watchdog: no output beat for %0d core cycles, %0d of %0d received",
                        IDLE_LIMIT, u_out.index, u_out.count));
  end

  // PORT CHECKS
  // From the first core edge after core_rst_n falls until START is written
  // again, no ready and no out_valid may be high.
  bit ports_closed;
  bit powered;
  int ring_reset_edges;

  initial begin
    ports_closed = 1'b0;
    powered = 1'b0;
    ring_reset_edges = 0;
  end

  always @(posedge core_clk) begin
    if (ports_closed && (match_ready || flow_ready || prev_ready || out_valid))
      fail($sformatf("port open while it must be closed: ready match %b flow %b prev %b, out_valid %b",
                     match_ready, flow_ready, prev_ready, out_valid));
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n)
      ring_reset_edges = 0;
    else
      ring_reset_edges++;
  end

  // At power-on the synchronizer itself needs an edge before it resets
  // ring_out, so the check starts one edge later.
  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_reset_edges > (powered ? 0 : 1) && ring_out !== 8'h00)
      fail($sformatf("ring_out is %h during the ring reset", ring_out));
  end

  // RESETS
  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(random_delay(0.05, 0.7));
    core_rst_n = 1'b1;
    @(posedge ring_clk);
    #(random_delay(0.2, 2.0));
    ring_rst_n = 1'b1;
    repeat (RING_RELEASE_EDGES + 2) @(posedge ring_clk);
    u_ring.start_checking();
    ports_closed = 1'b1;
    powered = 1'b1;
    u_out.armed = 1'b1;
  endtask

  task automatic rewind_streams();
    u_match.rewind();
    u_flow.rewind();
    u_prev.rewind();
    u_out.restart();
  endtask

  // Asserts core_rst_n away from any edge; the streams restart from their
  // first beat at the next falling edge.
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    ports_closed = 1'b1;
    @(negedge core_clk);
    rewind_streams();
  endtask

  // REGISTERS
  function automatic bit sets_start(input logic [40:0] entry);
    return entry[39:32] == ADDR_CONTROL && entry[0];
  endfunction

  task automatic apply_register(input logic [40:0] entry);
    if (sets_start(entry))
      ports_closed = 1'b0;
    u_ring.write(entry[39:32], entry[31:0]);
  endtask

  task automatic compare_reads();
    for (int i = 0; i < read_count; i++)
      u_ring.expect_read(reads[i][39:32], reads[i][31:0], $sformatf("reads.hex entry %0d", i));
  endtask

  // TRAFFIC
  int match_junk;
  int flow_junk;
  int prev_junk;

  initial begin
    match_junk = 0;
    flow_junk = 0;
    prev_junk = 0;
  end

  task automatic configure_stalls(input bit stalls);
    u_match.configure(stalls, seed_for(seed, 1));
    u_flow.configure(stalls, seed_for(seed, 2));
    u_prev.configure(stalls, seed_for(seed, 3));
    u_out.configure(stalls, seed_for(seed, 4));
  endtask

  // Flow and prev junk goes out only once the frame has started, where the
  // block drops it until each stream's own sof.
  task automatic open_streams();
    u_match.add_junk(match_junk);
    u_match.open(match_second_frame);
    if (flow_junk == 0 && prev_junk == 0) begin
      u_flow.open(flow_count);
      u_prev.open(prev_count);
    end else begin
      fork
        begin
          wait (u_match.sof_transfers > 0);
          @(negedge core_clk);
          u_flow.add_junk(flow_junk);
          u_flow.open(flow_count);
          if (prev_count > 0)
            u_prev.add_junk(prev_junk);
          u_prev.open(prev_count);
        end
      join_none
    end
    u_out.restart();
    traffic = 1'b1;
  endtask

  // Programs regs.hex and lets the streams go; they are offered before
  // START whenever START is the last write, to show that nothing moves early.
  task automatic start_traffic();
    bit early;
    early = reg_count > 0 && sets_start(regs[reg_count - 1]);
    if (early)
      open_streams();
    for (int i = 0; i < reg_count; i++)
      apply_register(regs[i]);
    if (!early)
      open_streams();
  endtask

  // True when the last stripe lies wholly beyond W. Such a stripe sends no
  // beats, so the frame ends only after phase A has taken its tiles.
  function automatic bit last_stripe_empty();
    logic [31:0] geometry;
    geometry = regs_value(ADDR_GEOMETRY, GEOMETRY_RESET);
    return int'(geometry[27:16]) <= KEPT_COLS * (int'(geometry[4:0]) - 1);
  endfunction

  task automatic wait_frame_end();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_ring.read(ADDR_STATUS, status);
      polls++;
    end while (status[0] === 1'b1 && polls < 200);
    $display("frame ended %0d STATUS polls after its last output beat", polls);
  endtask

  task automatic finish_traffic();
    if (reg2_count > 0) begin
      wait (u_out.index >= first_frame_beats);
      for (int i = 0; i < reg2_count; i++)
        apply_register(regs2[i]);
      $display("settings of the second frame applied after %0d output beats", u_out.index);
    end
    u_match.open(match_count);
    wait (u_out.index >= out_count);
    if (frame_count == 1 && last_stripe_empty())
      wait_frame_end();
    repeat (400) @(posedge core_clk);
    if (u_out.index != out_count)
      fail($sformatf("out: %0d beats received, %0d expected", u_out.index, out_count));
    if (u_match.transfers != match_count + match_junk)
      fail($sformatf("match: %0d beats taken, %0d offered", u_match.transfers, match_count + match_junk));
    if (u_flow.transfers != flow_count + flow_junk)
      fail($sformatf("flow: %0d beats taken, %0d offered", u_flow.transfers, flow_count + flow_junk));
    if (u_prev.transfers != prev_count + (prev_count > 0 ? prev_junk : 0))
      fail($sformatf("prev: %0d beats taken, %0d offered", u_prev.transfers, prev_count));
  endtask

  task automatic check_status(input int frames_done);
    logic [31:0] dropped;
    dropped = {16'(prev_count > 0 ? prev_junk : 0), 16'(match_junk + flow_junk)};
    u_ring.expect_read(ADDR_STATUS, {16'(frames_done), 16'h0000}, "status after the traffic");
    u_ring.expect_read(ADDR_DROPPED, dropped, "dropped beats after the traffic");
  endtask

  // Settings written in mid-frame act from the next frame, so the rest of
  // this frame must still match.
  task automatic mid_frame_writes();
    wait (u_out.index >= out_count / 2);
    u_ring.expect_read(ADDR_STATUS, 32'h0000_0001, "status in mid-frame");
    u_ring.write(ADDR_GEOMETRY, GEOMETRY_RESET);
    u_ring.write(ADDR_FILTER, 32'h0FFF_00FF);
    u_ring.write(ADDR_CONTROL, regs_value(ADDR_CONTROL, 32'h1) ^ 32'h2);
  endtask

  // Only the first case of a run prints FIGURE lines, which sign-off reads.
  task automatic print_figures(input bit steady_rate, input bit figures);
    longint first;
    longint last;
    first = u_match.first_sof_cycle;
    last = u_out.beat_cycle[out_count - 1];
    if (!figures) begin
      $display("case %s: %0d cycles from the first match sof to the last output beat", case_name, last - first);
      return;
    end
    $display("FIGURE cycles %0d", last - first);
    if (steady_rate) begin
      longint third_tile;
      longint final_tile;
      longint intervals;
      if (tile_count < 4) begin
        fail($sformatf("cycles_per_tile needs at least 4 tiles, the case has %0d", tile_count));
        return;
      end
      // Tiles are timed by their first beats, because a tile's last beat
      // moves with the number of strips that the frame width leaves it.
      third_tile = u_out.beat_cycle[tiles[1][31:0] + 1];
      final_tile = u_out.beat_cycle[tiles[tile_count - 2][31:0] + 1];
      intervals = longint'(tile_count) - 3;
      $display("FIGURE cycles_per_tile %0d", (final_tile - third_tile + intervals / 2) / intervals);
      $display("FIGURE lanes %0d", LANES);
    end
  endtask

  // Tiles leave phase B at most 5,440/L cycles apart. Three lanes are held
  // instead to the 2,048 and 2,050 cycles that they sustain on a full
  // stripe, because they do not meet 5,440/3.
  task automatic check_tile_periods();
    longint period;
    longint total;
    longint limit;
    longint periods;
    if (tile_count < 2 || u_out.index < out_count) begin
      fail($sformatf("tile periods need every beat of at least 2 tiles, %0d of %0d beats in %0d tiles",
                     u_out.index, out_count, tile_count));
      return;
    end
    limit = (LANES == 3) ? longint'(THREE_LANE_PERIOD) : longint'(TILE_BUDGET) / longint'(LANES);

    // Periods by last beats
    total = 0;
    for (int i = 1; i < tile_count; i++) begin
      period = u_out.beat_cycle[tiles[i][31:0]] - u_out.beat_cycle[tiles[i - 1][31:0]];
      total += period;
      $display("tile %0d ended %0d cycles after tile %0d, limit %0d", i, period, i - 1, limit);
      if (period > limit)
        fail($sformatf("tile %0d ended %0d cycles after tile %0d, more than %0d for L = %0d",
                       i, period, i - 1, limit, LANES));
    end

    // Mean at three lanes
    if (LANES == 3) begin
      periods = longint'(tile_count) - 1;
      $display("tile periods average %0.2f cycles, limit %0d", real'(total) / real'(periods),
               THREE_LANE_MEAN);
      if (total > longint'(THREE_LANE_MEAN) * periods)
        fail($sformatf("tile periods average %0.2f cycles, more than %0d for L = 3",
                       real'(total) / real'(periods), THREE_LANE_MEAN));
    end
  endtask

  // TESTS
  task automatic test_frames(input bit stalls, input bit steady_rate, input bit paced, input bit figures = 1'b1);
    configure_stalls(stalls);
    if (stalls) begin
      match_junk = 3;
      flow_junk = 2;
      prev_junk = 4;
    end
    cycle_limit = cycle + longint'(40000 + 8000 * tile_count);

    // Trailing beats on flow and prev, never to be taken
    u_flow.add_tail(TAIL_BEATS);
    u_prev.add_tail(TAIL_BEATS);
    start_traffic();
    if (frame_count == 1)
      mid_frame_writes();
    finish_traffic();
    check_status(frame_count);
    compare_reads();
    print_figures(steady_rate, figures);
    if (paced)
      check_tile_periods();
  endtask

  // A core reset between two cases of one run, so that the second starts as
  // it would in a run of its own. Its vectors load while the core is held.
  task automatic next_case(input string name);
    int failures_before;
    $display("core reset before case %s", name);
    core_reset_begin();
    case_name = name;
    failures_before = failures;
    load_case(name);
    if (failures > failures_before)
      abandon($sformatf("the vectors of case %s could not be read", name));
    repeat (5 + random_below(5)) @(posedge core_clk);
    #(random_delay(0.05, 0.75));
    core_rst_n = 1'b1;
    repeat (CORE_RELEASE_WAIT) @(posedge ring_clk);
  endtask

  // Every read-write register after a core reset, with the one write that
  // may have gone through right after it.
  task automatic check_reset_values(input logic [31:0] filter_value);
    u_ring.expect_read(ADDR_ID, ID_VALUE, "after the core reset");
    u_ring.expect_read(ADDR_CONTROL, 32'h0, "after the core reset");
    u_ring.expect_read(ADDR_GEOMETRY, GEOMETRY_RESET, "after the core reset");
    u_ring.expect_read(ADDR_FILTER, filter_value, "after the core reset");
    u_ring.expect_read(ADDR_STATUS, 32'h0, "after the core reset");
    u_ring.expect_read(ADDR_DROPPED, 32'h0, "after the core reset");
    u_ring.expect_read(ADDR_MON_CTRL, 32'h0, "after the core reset");
    u_ring.expect_read(ADDR_MON_TEMP, MON_TEMP_RESET, "after the core reset");
    u_ring.expect_read(ADDR_MON_LAMBDA, 32'h0, "after the core reset");
    u_ring.expect_read(ADDR_MON_LAMBDA + 8'd15, 32'h0, "after the core reset");
  endtask

  // A write right after a core reset may fail with an error, but then it
  // must not act, and if it is acknowledged it must act.
  task automatic probe_write(input int id, input logic [31:0] probe, output logic [31:0] filter_value);
    logic [31:0] echo;
    logic [7:0] status;
    bit cut;
    u_ring.collect(id, echo, status, cut);
    if (status === STATUS_OK) begin
      filter_value = probe;
      $display("write right after the core reset: acknowledged");
    end else if (status[STATUS_ERROR_BIT] === 1'b1 && status[7:2] === 6'b0) begin
      filter_value = FILTER_RESET;
      $display("write right after the core reset: error status");
    end else begin
      filter_value = FILTER_RESET;
      fail($sformatf("write after the core reset gave status %h", status));
    end
  endtask

  // Returns on the rising ring edge that samples the given symbol of a frame.
  task automatic wait_symbol_sampled(input int id, input int symbol);
    do
      @(posedge ring_clk);
    while (u_ring.frame_start(id) < 0 || u_ring.tick <= u_ring.frame_start(id) + longint'(symbol));
  endtask

  // The request toggle starts at 0 from power-on, when both sides are reset,
  // and every access answered 0x01 flips it. A read of ID goes first when
  // the write alone would leave the other value.
  task automatic last_write(input bit toggle, input logic [7:0] address, input logic [31:0] value);
    if (1'(u_ring.accepted + 1) != toggle)
      u_ring.expect_read(ADDR_ID, ID_VALUE, "before the reset");
    u_ring.write(address, value);
    if (1'(u_ring.accepted) != toggle)
      fail($sformatf("request toggle is %0d before the reset, expected %0d", 1'(u_ring.accepted), toggle));
  endtask

  // Posts an access so that its S0 leaves at the next falling ring edge and
  // returns its answer.
  task automatic first_access(input bit is_write, input logic [7:0] address, input logic [31:0] value,
                              input string after, output logic [31:0] read_value,
                              output logic [7:0] status);
    longint release_tick;
    int id;
    bit cut;
    release_tick = u_ring.tick;
    u_ring.post(is_write, RING_NODE, address, value, id);
    u_ring.collect(id, read_value, status, cut);
    if (cut || u_ring.frame_start(id) != release_tick)
      fail($sformatf("the %s after the %s did not start in the first ring cycle",
                     is_write ? "write" : "read", after));
  endtask

  // Core reset alone in mid-frame, right after a write, at the given request
  // toggle. The first access goes out in the first ring cycle after
  // core_rst_n rises: a read must fail and a write must act. The write
  // before the reset must not be performed again.
  task automatic core_reset_after_write(input bit toggle, input bit write_first);
    int target;
    logic [31:0] value;
    logic [7:0] status;
    start_traffic();
    target = out_count / 8 + int'(random_below(out_count / 4 + 1));
    wait (u_out.index >= target);
    last_write(toggle, ADDR_MON_TEMP, TEMP_PROBE);

    // Six idle symbols by the release, so that the next frame starts at once
    repeat (4) @(posedge ring_clk);
    #(random_delay(0.05, 0.75));
    if (u_out.index >= out_count)
      fail("the frame ended before the core reset");
    $display("core reset alone at request toggle %0d after %0d of %0d output beats", toggle,
             u_out.index, out_count);
    core_reset_begin();
    repeat (5 + random_below(5)) @(posedge core_clk);
    #(random_delay(0.05, 0.75));
    core_rst_n = 1'b1;

    if (write_first) begin
      first_access(1'b1, ADDR_FILTER, FILTER_PROBE, "core reset", value, status);
      if (status !== STATUS_OK)
        fail($sformatf("write in the first ring cycle after the core reset gave status %h", status));
      check_reset_values(FILTER_PROBE);
      u_ring.write(ADDR_FILTER, FILTER_RESET);
    end else begin
      first_access(1'b0, ADDR_ID, 32'h0, "core reset", value, status);
      if (status[STATUS_ERROR_BIT] !== 1'b1 || status[7:2] !== 6'b0 || value !== 32'h0)
        fail($sformatf("read in the first ring cycle after the core reset gave status %h data %h, expected an error and 0",
                       status, value));
      check_reset_values(FILTER_RESET);
    end
  endtask

  task automatic test_core_reset();
    int target;
    int id;
    int probe_id;
    logic [31:0] value;
    logic [7:0] status;
    logic [31:0] filter_value;
    bit cut;
    configure_stalls(1'b0);
    cycle_limit = 60000 + 5 * 8000 * tile_count;

    // Core reset alone after a write, at both request toggle values
    core_reset_after_write(1'b1, 1'b0);
    core_reset_after_write(1'b0, 1'b1);

    // Reset in mid-frame with a read outstanding. The frame of case long has
    // 65 tiles, so that the last tile number needs bit 6, and the case holds
    // only its first tiles.
    load_case("long");
    if (frame_count != 0)
      fail("case long must hold the start of a frame, with 0 frames in counts.hex");
    cycle_limit += 8000 * tile_count;
    start_traffic();
    target = out_count / 4 + int'(random_below(out_count / 4 + 1));
    wait (u_out.index >= target);
    u_ring.write(ADDR_MON_TEMP, 32'h0000_2A15);
    u_ring.post(1'b0, RING_NODE, ADDR_GEOMETRY, 32'h0, id);
    wait_symbol_sampled(id, 1);
    #(random_delay(0.05, 0.75));
    $display("core reset in mid-frame after %0d of %0d output beats", u_out.index, out_count);
    core_reset_begin();
    load_case(case_name);
    repeat (5 + random_below(5)) @(posedge core_clk);
    #(random_delay(0.05, 0.75));
    core_rst_n = 1'b1;
    u_ring.post(1'b1, RING_NODE, ADDR_FILTER, 32'h0ABC_00F1, probe_id);
    u_ring.collect(id, value, status, cut);
    if (status[STATUS_ERROR_BIT] !== 1'b1 || status[7:2] !== 6'b0 || value !== 32'h0)
      fail($sformatf("read cut by the core reset gave status %h data %h, expected an error and 0",
                     status, value));
    probe_write(probe_id, 32'h0ABC_00F1, filter_value);
    check_reset_values(filter_value);

    // Replay from the first beat
    start_traffic();
    finish_traffic();
    check_status(1);

    // Reset between frames, right after a write that must not come back.
    // A write sent during the reset must fail and stay undone, and a read
    // goes out in the first ring cycle after the reset.
    u_ring.write(ADDR_MON_TEMP, 32'h0000_2A15);
    repeat (random_below(40)) @(posedge core_clk);
    #(random_delay(0.05, 0.75));
    $display("core reset between frames");
    core_reset_begin();
    u_ring.expect_error(1'b1, ADDR_MON_TEMP, 32'h0000_3C3C, "write during the core reset");
    repeat (3) @(posedge ring_clk);
    #(random_delay(0.1, 2.0));
    core_rst_n = 1'b1;
    u_ring.access(1'b0, RING_NODE, ADDR_ID, 32'h0, value, status);
    if (status === STATUS_OK && value === ID_VALUE)
      $display("read in the first ring cycle after the core reset: acknowledged");
    else if (status[STATUS_ERROR_BIT] === 1'b1 && status[7:2] === 6'b0 && value === 32'h0)
      $display("read in the first ring cycle after the core reset: error status");
    else
      fail($sformatf("read in the first ring cycle after the core reset gave status %h data %h",
                     status, value));
    check_reset_values(FILTER_RESET);
    start_traffic();
    finish_traffic();
    check_status(1);
  endtask

  // Pulses ring_rst_n for 7 to 10 ring cycles and returns when the next
  // falling edge sends the first symbol that the slave looks at again.
  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    u_ring.stop_checking();
    u_ring.abort();
    repeat (7 + random_below(4)) @(posedge ring_clk);
    #(random_delay(0.1, 2.2));
    ring_rst_n = 1'b1;
    repeat (RING_RELEASE_EDGES) @(posedge ring_clk);
    u_ring.start_checking();
  endtask

  // Ring reset alone in mid-frame, right after a write, at the given request
  // toggle. The first access goes out in the first ring cycle after the
  // reset ends and must work: a read returns the value of the last write
  // and a write acts.
  task automatic ring_reset_after_write(input bit toggle, input bit write_first);
    logic [31:0] value;
    logic [7:0] status;
    logic [31:0] filter_value;
    last_write(toggle, ADDR_MON_TEMP, TEMP_PROBE ^ 32'(toggle));
    @(posedge ring_clk);
    #(random_delay(0.1, 2.2));
    if (u_out.index >= out_count)
      fail("the frame ended before the ring reset");
    $display("ring reset alone at request toggle %0d after %0d of %0d output beats", toggle,
             u_out.index, out_count);
    ring_reset_pulse();

    filter_value = regs_value(ADDR_FILTER, FILTER_RESET);
    if (write_first) begin
      first_access(1'b1, ADDR_FILTER, FILTER_PROBE, "ring reset", value, status);
      if (status !== STATUS_OK)
        fail($sformatf("write in the first ring cycle after the ring reset gave status %h", status));
      u_ring.expect_read(ADDR_FILTER, FILTER_PROBE, "written right after the ring reset");
      u_ring.write(ADDR_FILTER, filter_value);
    end else begin
      first_access(1'b0, ADDR_MON_TEMP, 32'h0, "ring reset", value, status);
      if (status !== STATUS_OK || value !== (TEMP_PROBE ^ 32'(toggle)))
        fail($sformatf("read in the first ring cycle after the ring reset gave status %h data %h, expected %h",
                       status, value, TEMP_PROBE ^ 32'(toggle)));
    end
    u_ring.expect_read(ADDR_MON_TEMP, TEMP_PROBE ^ 32'(toggle), "after the ring reset");
    u_ring.expect_read(ADDR_FILTER, filter_value, "after the ring reset");
    u_ring.expect_read(ADDR_GEOMETRY, regs_value(ADDR_GEOMETRY, GEOMETRY_RESET), "after the ring reset");
  endtask

  // A write, a core reset alone that undoes it, then a ring reset alone. A
  // ring reset that made a toggle edge would have the core perform the
  // held write again, and FILTER would lose its reset value.
  task automatic ring_reset_after_core_reset(input bit toggle);
    logic [31:0] value;
    logic [7:0] status;
    last_write(toggle, ADDR_FILTER, FILTER_PROBE);
    repeat (2) @(posedge ring_clk);
    #(random_delay(0.05, 0.75));
    $display("core reset and then ring reset alone at request toggle %0d", toggle);
    core_reset_begin();
    repeat (5 + random_below(5)) @(posedge core_clk);
    #(random_delay(0.05, 0.75));
    core_rst_n = 1'b1;

    // The ring side sees the core released 36 ns after the pin rises.
    repeat (9) @(posedge ring_clk);
    #(random_delay(0.1, 2.2));
    ring_reset_pulse();
    first_access(1'b0, ADDR_FILTER, 32'h0, "ring reset", value, status);
    if (status !== STATUS_OK || value !== FILTER_RESET)
      fail($sformatf("FILTER read after a core reset and a ring reset gave status %h data %h, expected %h",
                     status, value, FILTER_RESET));
    u_ring.expect_read(ADDR_MON_TEMP, MON_TEMP_RESET, "after a core reset and a ring reset");
  endtask

  task automatic test_ring_reset();
    int target;
    int id;
    logic [31:0] value;
    logic [7:0] status;
    configure_stalls(1'b0);
    cycle_limit = 40000 + 8000 * tile_count;

    // Before any traffic, a core reset before the ring reset
    ring_reset_after_core_reset(1'b1);
    ring_reset_after_core_reset(1'b0);

    // Ring reset alone after a write, at both request toggle values
    start_traffic();
    wait (u_out.index >= out_count / 8);
    ring_reset_after_write(1'b1, 1'b0);
    ring_reset_after_write(1'b0, 1'b1);

    // Reset with a read outstanding
    target = out_count / 4 + int'(random_below(out_count / 4 + 1));
    wait (u_out.index >= target);
    u_ring.post(1'b0, RING_NODE, ADDR_GEOMETRY, 32'h0, id);
    wait_symbol_sampled(id, 2);
    #(random_delay(0.1, 2.2));
    $display("ring reset after %0d of %0d output beats", u_out.index, out_count);
    ring_reset_pulse();

    // First frame once the synchronizer has let go
    u_ring.access(1'b0, RING_NODE, ADDR_FILTER, 32'h0, value, status);
    if (status !== STATUS_OK || value !== regs_value(ADDR_FILTER, FILTER_RESET))
      fail($sformatf("read in the first ring cycle after the ring reset gave status %h data %h",
                     status, value));
    u_ring.expect_read(ADDR_GEOMETRY, regs_value(ADDR_GEOMETRY, GEOMETRY_RESET), "after the ring reset");
    u_ring.expect_read(ADDR_CONTROL, regs_value(ADDR_CONTROL, 32'h0), "after the ring reset");
    finish_traffic();
    check_status(1);
  endtask

  function automatic logic [31:0] regs_value(input logic [7:0] address, input logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int i = 0; i < reg_count; i++) begin
      if (regs[i][39:32] == address)
        value = regs[i][31:0];
    end
    return value;
  endfunction

  // Read-write registers with the bits that read back.
  typedef struct {
    logic [7:0] address;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } register_t;

  task automatic test_ring();
    register_t rw [21];
    logic [7:0] ro [20];
    logic [7:0] unmapped [12];
    logic [31:0] patterns [3];
    logic [31:0] value;
    logic [31:0] returned;
    logic [7:0] status;
    int ids [8];
    longint starts [8];
    bit cut;
    int dropped_at_issue;

    rw[0] = '{ADDR_CONTROL, 32'h0000_0003, 32'h0};
    rw[1] = '{ADDR_GEOMETRY, 32'h0FFF_FF1F, GEOMETRY_RESET};
    rw[2] = '{ADDR_FILTER, 32'h0FFF_00FF, FILTER_RESET};
    rw[3] = '{ADDR_MON_CTRL, 32'h0000_0F06, 32'h0};
    rw[4] = '{ADDR_MON_TEMP, 32'h0000_FFFF, MON_TEMP_RESET};
    for (int i = 0; i < 16; i++)
      rw[5 + i] = '{ADDR_MON_LAMBDA + 8'(i), 32'h0000_FFFF, 32'h0};
    ro[0] = ADDR_ID;
    ro[1] = ADDR_STATUS;
    ro[2] = ADDR_DROPPED;
    ro[3] = ADDR_MON_STATUS;
    for (int i = 0; i < 8; i++) begin
      ro[4 + i] = ADDR_MON_RAW + 8'(i);
      ro[12 + i] = ADDR_MON_CORR + 8'(i);
    end
    unmapped = '{8'h06, 8'h07, 8'h0B, 8'h0F, 8'h30, 8'h3F, 8'h41, 8'h42, 8'h80, 8'h81, 8'hC3, 8'hFF};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A4, 32'h5A5A_5A5A};

    // Identity and reset values
    u_ring.expect_read(ADDR_ID, ID_VALUE, "identity");
    foreach (rw[i])
      u_ring.expect_read(rw[i].address, rw[i].reset_value, "reset value");
    foreach (ro[i])
      u_ring.expect_read(ro[i], ro[i] == ADDR_ID ? ID_VALUE : 32'h0, "reset value");

    // Read-write registers; MEASURE stays clear so that no round starts
    ports_closed = 1'b0;
    foreach (patterns[p]) begin
      foreach (rw[i]) begin
        value = patterns[p] ^ 32'(i * 32'h0101_0101);
        if (rw[i].address == ADDR_MON_CTRL)
          value[0] = 1'b0;
        u_ring.write(rw[i].address, value);
      end
      foreach (rw[i]) begin
        value = patterns[p] ^ 32'(i * 32'h0101_0101);
        u_ring.expect_read(rw[i].address, value & rw[i].mask, "write and read back");
      end
    end

    // Read-only registers ignore writes
    foreach (ro[i])
      u_ring.write(ro[i], 32'hFFFF_FFFF);
    foreach (ro[i])
      u_ring.expect_read(ro[i], ro[i] == ADDR_ID ? ID_VALUE : 32'h0, "read-only after a write");

    // Unmapped addresses answer with an error and change nothing
    foreach (rw[i])
      u_ring.write(rw[i].address, rw[i].reset_value);
    foreach (unmapped[i]) begin
      u_ring.expect_error(1'b0, unmapped[i], 32'h0, "unmapped address");
      u_ring.expect_error(1'b1, unmapped[i], 32'hFFFF_FFFE, "unmapped address");
    end
    foreach (rw[i])
      u_ring.expect_read(rw[i].address, rw[i].reset_value, "after unmapped writes");

    // Frames for other nodes pass unchanged
    foreach (rw[i]) begin
      logic [5:0] node;
      node = RING_NODE ^ (6'd1 << (i % 6));
      u_ring.access(1'b1, node, rw[i].address, 32'hFFFF_FFFE, returned, status);
      u_ring.access(1'b0, node, rw[i].address, 32'h0, returned, status);
    end
    foreach (rw[i])
      u_ring.expect_read(rw[i].address, rw[i].reset_value, "after frames for other nodes");

    // Back-to-back frames with exactly six idles between them
    u_ring.set_gap(6);
    u_ring.post(1'b1, RING_NODE, ADDR_FILTER, 32'h0155_0033, ids[0]);
    u_ring.post(1'b0, RING_NODE, ADDR_FILTER, 32'h0, ids[1]);
    u_ring.post(1'b1, RING_NODE ^ 6'd2, ADDR_FILTER, 32'h0FFF_00FF, ids[2]);
    u_ring.post(1'b0, RING_NODE, ADDR_ID, 32'h0, ids[3]);
    u_ring.post(1'b1, RING_NODE, ADDR_GEOMETRY, 32'h0190_0602, ids[4]);
    u_ring.post(1'b0, RING_NODE, ADDR_GEOMETRY, 32'h0, ids[5]);
    u_ring.post(1'b0, RING_NODE, 8'h06, 32'h0, ids[6]);
    u_ring.post(1'b0, RING_NODE, ADDR_FILTER, 32'h0, ids[7]);
    foreach (ids[i]) begin
      u_ring.collect(ids[i], returned, status, cut);
      starts[i] = u_ring.frame_start(ids[i]);
      case (i)
        0, 4: value = 32'h0;
        1, 7: value = 32'h0155_0033;
        2: value = 32'h0FFF_00FF;
        3: value = ID_VALUE;
        5: value = 32'h0190_0602;
        default: value = 32'h0;
      endcase
      if (i == 6) begin
        if (status[STATUS_ERROR_BIT] !== 1'b1 || returned !== 32'h0)
          fail($sformatf("back-to-back frame %0d: status %h data %h, expected an error", i, status, returned));
      end else if (i == 2) begin
        if (status !== 8'h00 || returned !== 32'h0FFF_00FF)
          fail($sformatf("back-to-back frame %0d for another node came back changed", i));
      end else if (status !== STATUS_OK || (i != 0 && i != 4 && returned !== value)) begin
        fail($sformatf("back-to-back frame %0d: status %h data %h, expected data %h", i, status,
                       returned, value));
      end
      if (i > 0 && starts[i] - starts[i - 1] != 16)
        fail($sformatf("back-to-back frame %0d started %0d ring cycles after the one before, not 16",
                       i, starts[i] - starts[i - 1]));
    end

    // A read that follows a write's S9 with no idle symbol is issued 3 ring
    // cycles after the write, while the write is still outstanding, and must
    // be refused. One idle symbol later it must be taken.
    for (int idles = 0; idles < 2; idles++) begin
      value = idles == 0 ? 32'h0123_0045 : 32'h0155_0033;
      u_ring.set_gap(idles);
      u_ring.post(1'b1, RING_NODE, ADDR_FILTER, value, ids[0]);
      u_ring.post(1'b0, RING_NODE, ADDR_FILTER, 32'h0, ids[1]);
      u_ring.collect(ids[0], returned, status, cut);
      if (status !== STATUS_OK)
        fail($sformatf("write followed by a read after %0d idles gave status %h", idles, status));
      u_ring.collect(ids[1], returned, status, cut);
      if (u_ring.frame_start(ids[1]) - u_ring.frame_start(ids[0]) != 10 + idles)
        fail($sformatf("read after a write started %0d ring cycles after it, not %0d",
                       u_ring.frame_start(ids[1]) - u_ring.frame_start(ids[0]), 10 + idles));
      if (idles == 0 && (status[STATUS_ERROR_BIT] !== 1'b1 || status[7:2] !== 6'b0 || returned !== 32'h0))
        fail($sformatf("read with the write before it outstanding gave status %h data %h, expected an error and 0",
                       status, returned));
      if (idles == 1 && (status !== STATUS_OK || returned !== value))
        fail($sformatf("read one idle after a write gave status %h data %h, expected %h", status, returned, value));
      u_ring.set_gap(6);
      u_ring.expect_read(ADDR_FILTER, value, "after a write followed by a read");
    end
    u_ring.write(ADDR_FILTER, FILTER_RESET);

    // Dropped match beats past the 16-bit count. A read of DROPPED while a
    // beat is dropped in every cycle must return the count of the core cycle
    // that performs it, a few cycles after the issue edge, and not a later
    // one.
    u_ring.write(ADDR_CONTROL, 32'h0000_0001);
    u_match.add_junk(DROP_BEATS);
    wait (u_match.junk_transfers >= 1000);
    u_ring.post(1'b0, RING_NODE, ADDR_DROPPED, 32'h0, ids[0]);
    wait_symbol_sampled(ids[0], 2);
    dropped_at_issue = u_match.junk_transfers;
    u_ring.collect(ids[0], returned, status, cut);
    $display("DROPPED read %0d with %0d beats dropped at the issue edge", returned, dropped_at_issue);
    if (status !== STATUS_OK || returned[31:16] !== 16'h0 ||
        int'(returned[15:0]) < dropped_at_issue - DROP_SLACK || int'(returned[15:0]) > dropped_at_issue + DROP_SLACK)
      fail($sformatf("DROPPED read during drops gave status %h data %h, with %0d beats dropped at the issue edge",
                     status, returned, dropped_at_issue));
    wait (u_match.junk == 0);
    u_ring.expect_read(ADDR_DROPPED, 32'h0000_FFFF, $sformatf("after %0d dropped beats", DROP_BEATS));
    u_ring.write(ADDR_CONTROL, 32'h0);
  endtask

  // The second round of regs2.hex is abandoned by clearing ENABLE once the
  // first entry of reads2.hex reads its value.
  task automatic abandon_round();
    string folder;
    logic [31:0] control;
    logic [31:0] value;
    int polls;
    folder = {"tests/cases/", case_name, "/"};
    read_entries({folder, "regs2.hex"}, 0, regs2);
    read_entries({folder, "reads2.hex"}, 0, reads2);
    reg2_count = entries_in(regs2);
    read2_count = entries_in(reads2);
    if (reg2_count == 0 || read2_count == 0 || regs2[reg2_count - 1][39:32] != ADDR_MON_CTRL ||
        !regs2[reg2_count - 1][0] || !regs2[reg2_count - 1][2]) begin
      fail("regs2.hex and reads2.hex of the monitor case must start a second round and give its reads");
      return;
    end
    for (int i = 0; i < reg2_count; i++)
      apply_register(regs2[i]);
    control = regs2[reg2_count - 1][31:0];
    polls = 0;
    do begin
      u_ring.read(reads2[0][39:32], value);
      polls++;
      if (polls > 1000)
        abandon("second monitor round did not reach its first result in 1000 polls");
    end while (value !== reads2[0][31:0]);
    u_ring.write(ADDR_MON_CTRL, control & ~32'h0000_0005);
    $display("second monitor round abandoned after %0d polls", polls);
    u_ring.expect_read(ADDR_MON_STATUS, 32'h0000_0100, "after the abandoned round");
    u_ring.expect_read(ADDR_MON_CTRL, control & 32'h0000_0F02, "after the abandoned round");
    for (int i = 0; i < read2_count; i++)
      u_ring.expect_read(reads2[i][39:32], reads2[i][31:0], $sformatf("reads2.hex entry %0d", i));
  endtask

  task automatic test_monitor();
    logic [31:0] status;
    logic [31:0] temperatures;
    bit measuring;
    int polls;
    cycle_limit = 300000;
    u_ring.write(ADDR_MON_CTRL, 32'h0000_0001);
    u_ring.expect_read(ADDR_MON_STATUS, 32'h0, "MEASURE without ENABLE");
    u_ring.expect_read(ADDR_MON_CTRL, 32'h0, "MEASURE without ENABLE");
    for (int i = 0; i < reg_count; i++)
      apply_register(regs[i]);
    measuring = reg_count > 0 && regs[reg_count - 1][39:32] == ADDR_MON_CTRL &&
                regs[reg_count - 1][0] && regs[reg_count - 1][2];
    temperatures = regs_value(ADDR_MON_TEMP, MON_TEMP_RESET);
    if (!measuring)
      fail("regs.hex of the monitor case does not end by starting a round");
    polls = 0;
    do begin
      u_ring.read(ADDR_MON_STATUS, status);
      if (polls == 0 && status[0] !== 1'b1)
        fail($sformatf("MON_STATUS is %h right after MEASURE, expected busy", status));
      // The address of a read stays on the core side, so MON_TEMP is read
      // during the round and after it to show that a read writes nothing.
      if (polls == 0) begin
        u_ring.expect_read(ADDR_MON_CTRL, regs[reg_count - 1][31:0] & 32'h0000_0F07, "MEASURE while busy");
        u_ring.expect_read(ADDR_MON_TEMP, temperatures, "during the round");
      end
      polls++;
      if (polls > 1000)
        abandon("monitor round still busy after 1000 polls");
    end while (status[0] !== 1'b0);
    if (status !== 32'h0000_0100)
      fail($sformatf("MON_STATUS is %h after the round, expected one round and not busy", status));
    $display("monitor round done after %0d polls", polls);
    u_ring.expect_read(ADDR_MON_CTRL, regs[reg_count - 1][31:0] & 32'h0000_0F06, "MEASURE after the round");
    u_ring.expect_read(ADDR_MON_TEMP, temperatures, "after the round");
    compare_reads();
    abandon_round();
  endtask

  // Expected results from the monitor model's count, cycles * (24 + osc_sel) / 16,
  // and the correction of the specification (Monitor correction).
  function automatic logic [15:0] model_raw(input int oscillator, input int exponent);
    longint count;
    count = ((longint'(256) << exponent) * (longint'(24) + longint'(oscillator))) >> 4;
    return (count > 65535) ? 16'hFFFF : 16'(count);
  endfunction

  function automatic logic [15:0] model_corrected(input logic [15:0] raw, input logic [15:0] lambda_value,
                                                   input logic [31:0] temperatures);
    shortint lambda;
    byte temperature;
    byte reference;
    longint value;
    lambda = lambda_value;
    temperature = temperatures[7:0];
    reference = temperatures[15:8];
    value = longint'(raw) + ((longint'(lambda) * (longint'(temperature) - longint'(reference)) + 128) >>> 8);
    return (value < 0) ? 16'h0 : (value > 65535) ? 16'hFFFF : 16'(value);
  endfunction

  // MONITOR ROUNDS
  logic [15:0] new_raw [8];
  logic [15:0] new_corrected [8];
  logic [15:0] old_raw [8];
  logic [15:0] old_corrected [8];
  logic [15:0] read_raw [8];
  logic [15:0] read_corrected [8];
  int rounds_done;

  task automatic wait_round();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_ring.read(ADDR_MON_STATUS, status);
      polls++;
      if (polls > 1000)
        abandon("monitor round still busy after 1000 polls");
    end while (status[0] !== 1'b0);
    rounds_done++;
    if (status !== {16'h0, 8'(rounds_done), 8'h00})
      fail($sformatf("MON_STATUS is %h after round %0d", status, rounds_done));
  endtask

  task automatic read_results();
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      u_ring.read(ADDR_MON_RAW + 8'(i), value);
      read_raw[i] = value[15:0];
      if (value[31:16] !== 16'h0)
        fail($sformatf("MON_RAW[%0d] reads %h, upper half not 0", i, value));
      u_ring.read(ADDR_MON_CORR + 8'(i), value);
      read_corrected[i] = value[15:0];
      if (value[31:16] !== 16'h0)
        fail($sformatf("MON_CORR[%0d] reads %h, upper half not 0", i, value));
    end
  endtask

  task automatic shift_ring(input int periods);
    ring_shift = periods;
    wait (ring_shift < 0);
  endtask

  // Writes MON_CTRL with S0 at the given ring tick, or at once for -1, and
  // returns the core cycle of the rising edge after S9 is sent. Two writes
  // reach the core that many cycles apart while no ring edge lies near a
  // core edge.
  task automatic control_write(input logic [31:0] value, input longint at_tick, output longint start_tick,
                               output longint issue_cycle);
    logic [31:0] echo;
    logic [7:0] status;
    realtime phase;
    int id;
    bit cut;
    if (at_tick > u_ring.tick)
      wait (u_ring.tick >= at_tick);
    u_ring.post(1'b1, RING_NODE, ADDR_MON_CTRL, value, id);
    wait (u_ring.started > id);
    start_tick = u_ring.frame_start(id);
    wait (u_ring.tick > start_tick + 9);
    @(posedge ring_clk);
    issue_cycle = cycle;
    phase = $realtime - core_rise;
    if (phase < EDGE_GUARD || phase > core_low + core_high - EDGE_GUARD)
      fail($sformatf("write of %h to MON_CTRL issued %0.3f ns after a core edge, too close to know its cycle",
                     value, phase));
    u_ring.collect(id, echo, status, cut);
    if (cut || status !== STATUS_OK)
      fail($sformatf("write of %h to MON_CTRL gave status %h", value, status));
    if (at_tick >= 0 && start_tick != at_tick)
      fail($sformatf("write of %h to MON_CTRL left at ring cycle %0d, not %0d", value, start_tick, at_tick));
  endtask

  // Returns the core cycles from the new round's write to its abandon.
  task automatic abandon_try(input int gap, input int stretch, output longint cycles);
    longint start_tick;
    longint start_cycle;
    longint abandon_tick;
    longint abandon_cycle;

    // Old round
    u_ring.write(ADDR_MON_CTRL, OLD_ROUND);
    wait_round();

    // New round and its abandon
    shift_ring(0);
    control_write(NEW_ROUND, -1, start_tick, start_cycle);
    shift_ring(stretch);
    if (u_ring.tick + 8 > start_tick + longint'(gap))
      abandon($sformatf("a gap of %0d ring cycles is too short for the abandon", gap));
    control_write(32'h0, start_tick + longint'(gap), abandon_tick, abandon_cycle);
    cycles = abandon_cycle - start_cycle;

    // Results
    u_ring.expect_read(ADDR_MON_STATUS, {16'h0, 8'(rounds_done), 8'h00}, "after the abandoned round");
    read_results();
  endtask

  function automatic string cycle_name(input longint offset);
    return $sformatf("C%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic test_monitor_abandon(input int rounds_before);
    longint delay [SWEEP_TRIES];
    int order [SWEEP_TRIES];
    int gaps [SWEEP_TRIES];
    int stretches [SWEEP_TRIES];
    logic [15:0] raws [SWEEP_TRIES][8];
    logic [15:0] corrections [SWEEP_TRIES][8];
    longint lead;
    longint earliest;
    longint low;
    longint high;
    longint count_cycle;
    longint target;
    longint offset;
    int tries;
    int covered;
    bit found;
    bit done;
    cycle_limit = cycle + longint'(60000 + SWEEP_TRIES * 9000);

    // The expected pairs come from the monitor model's count and the
    // correction formula. A whole round at e = 0 must give the new ones.
    for (int i = 0; i < 16; i++)
      u_ring.write(ADDR_MON_LAMBDA + 8'(i), {16'h0, SWEEP_LAMBDA});
    u_ring.write(ADDR_MON_TEMP, SWEEP_TEMP);
    for (int i = 0; i < 8; i++) begin
      new_raw[i] = model_raw(i, 0);
      new_corrected[i] = model_corrected(new_raw[i], SWEEP_LAMBDA, SWEEP_TEMP);
      old_raw[i] = model_raw(i, 1);
      old_corrected[i] = model_corrected(old_raw[i], SWEEP_LAMBDA, SWEEP_TEMP);
    end
    rounds_done = rounds_before;
    u_ring.write(ADDR_MON_CTRL, NEW_ROUND);
    wait_round();
    read_results();
    for (int i = 0; i < 8; i++) begin
      if (read_raw[i] !== new_raw[i] || read_corrected[i] !== new_corrected[i])
        fail($sformatf("whole round at e = 0: oscillator %0d reads %0d and %0d, expected %0d and %0d",
                       i, read_raw[i], read_corrected[i], new_raw[i], new_corrected[i]));
    end

    // An abandon within four windows of 256 cycles leaves oscillator 3's old
    // count. The probes step out from there and then halve the interval to
    // the first abandon that leaves the new count. C is the cycle before it,
    // and the sweep then fills the window around C.
    low = (longint'(WATCHED) + 1) * longint'(NEW_WINDOW);
    earliest = low;
    high = -1;
    lead = 0;
    tries = 0;
    done = 1'b0;
    while (!done) begin
      if (high < 0) begin
        target = low + longint'(PROBE_STEP);
      end else if (high - low > 1) begin
        target = (low + high) / 2;
      end else begin
        target = -1;
        for (longint o = longint'(SWEEP_LAST); o >= longint'(SWEEP_FIRST); o--) begin
          found = 1'b0;
          for (int t = 0; t < tries; t++) begin
            if (delay[t] == high - 1 + o)
              found = 1'b1;
          end
          if (!found)
            target = high - 1 + o;
        end
        if (target < 0) begin
          done = 1'b1;
          continue;
        end
      end
      if (tries >= SWEEP_TRIES) begin
        fail($sformatf("the abandon sweep did not settle in %0d tries", SWEEP_TRIES));
        break;
      end

      // The ring drifts only 2 ps a cycle against the core, so a whole
      // number of ring cycles would always hit one core-cycle phase. A
      // stretch of 0 to 5 core periods reaches the others.
      gaps[tries] = int'((target - lead) / 6);
      stretches[tries] = int'((target - lead) % 6);
      abandon_try(gaps[tries], stretches[tries], delay[tries]);
      raws[tries] = read_raw;
      corrections[tries] = read_corrected;
      $display("abandon try %0d: gap %0d, stretch %0d, %0d cycles after the round's write, MON_RAW[%0d] %0d, MON_CORR[%0d] %0d",
               tries, gaps[tries], stretches[tries], delay[tries], WATCHED, read_raw[WATCHED], WATCHED,
               read_corrected[WATCHED]);
      lead = delay[tries] - 6 * longint'(gaps[tries]) - longint'(stretches[tries]);
      if (read_raw[WATCHED] === new_raw[WATCHED]) begin
        if (high < 0 || delay[tries] < high)
          high = delay[tries];
      end else if (delay[tries] > low) begin
        low = delay[tries];
      end
      if (high < 0 && low > earliest + 8 * longint'(PROBE_STEP))
        abandon($sformatf("no abandon left oscillator %0d's new count", WATCHED));
      tries++;
    end
    count_cycle = high - 1;
    $display("C is %0d cycles after the round's write, the last cycle at which an abandon keeps oscillator %0d's old count",
             count_cycle, WATCHED);

    // Pairs in cycle order
    for (int t = 0; t < tries; t++)
      order[t] = t;
    for (int t = 1; t < tries; t++) begin
      for (int u = t; u > 0 && delay[order[u]] < delay[order[u - 1]]; u--) begin
        int swap;
        swap = order[u];
        order[u] = order[u - 1];
        order[u - 1] = swap;
      end
    end
    for (int k = 0; k < tries; k++) begin
      int t;
      t = order[k];
      offset = delay[t] - count_cycle;
      $display("abandon at %s (try %0d): MON_RAW[%0d] %0d, MON_CORR[%0d] %0d", cycle_name(offset), t, WATCHED,
               raws[t][WATCHED], WATCHED, corrections[t][WATCHED]);
      for (int i = 0; i < 8; i++) begin
        bit is_new;
        bit is_old;
        is_new = raws[t][i] === new_raw[i] && corrections[t][i] === new_corrected[i];
        is_old = raws[t][i] === old_raw[i] && corrections[t][i] === old_corrected[i];
        if (!is_new && !is_old)
          fail($sformatf("abandon at %s: oscillator %0d reads %0d and %0d, not the new pair %0d and %0d nor the old pair %0d and %0d",
                         cycle_name(offset), i, raws[t][i], corrections[t][i], new_raw[i], new_corrected[i],
                         old_raw[i], old_corrected[i]));
        else if (i < WATCHED && !is_new)
          fail($sformatf("abandon at %s: oscillator %0d kept the old pair", cycle_name(offset), i));
        else if (i > WATCHED && !is_old)
          fail($sformatf("abandon at %s: oscillator %0d took the abandoned round's pair", cycle_name(offset), i));
        if (i == WATCHED && offset > 0 && raws[t][i] !== new_raw[i])
          fail($sformatf("abandon at %s: oscillator %0d lost the count that an earlier abandon kept",
                         cycle_name(offset), i));
      end
    end

    // Coverage of the window
    covered = 0;
    for (longint o = longint'(SWEEP_FIRST); o <= longint'(SWEEP_LAST); o++) begin
      found = 1'b0;
      for (int t = 0; t < tries; t++) begin
        if (delay[t] == count_cycle + o)
          found = 1'b1;
      end
      if (found)
        covered++;
      else
        fail($sformatf("no abandon reached the core at %s", cycle_name(o)));
    end
    $display("abandon sweep: %0d tries, %0d of the %0d cycles from %s to %s reached", tries, covered,
             SWEEP_LAST - SWEEP_FIRST + 1, cycle_name(longint'(SWEEP_FIRST)), cycle_name(longint'(SWEEP_LAST)));
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed_for(seed, 0);
    case (test_name)
      "core_reset", "ring_reset": case_name = "resets";
      "ring", "monitor_abandon": case_name = "";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, seed %0d, core period %0.3f ns", test_name, case_name, seed, period_ns);

    reg_count = 0;
    read_count = 0;
    tile_count = 0;
    frame_count = 0;
    out_count = 0;
    if (case_name != "")
      load_case(case_name);
    if (failures > 0)
      abandon("the case vectors could not be read");
    power_on();

    case (test_name)
      "workload": test_frames(1'b0, 1'b1, 1'b1);
      "stalls": test_frames(1'b1, 1'b0, 1'b0);
      "clamps", "first_frame", "divide", "flat": test_frames(1'b0, 1'b0, 1'b0);
      "geometry": begin
        test_frames(1'b0, 1'b0, 1'b0);
        next_case("narrow");
        test_frames(1'b0, 1'b0, 1'b1, 1'b0);
        next_case("padflow_32");
        test_frames(1'b0, 1'b0, 1'b1, 1'b0);
        next_case("padflow_4");
        test_frames(1'b0, 1'b0, 1'b1, 1'b0);
        next_case("padflow_lines");
        test_frames(1'b0, 1'b0, 1'b1, 1'b0);
      end
      "narrow": test_frames(1'b0, 1'b0, 1'b1);
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "monitor": begin
        test_monitor();
        test_monitor_abandon(1);
      end
      "monitor_abandon": test_monitor_abandon(0);
      default: abandon($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge ring_clk);
    if (u_out.mismatches > 0)
      $display("%0d output beats mismatched in all", u_out.mismatches);
    $display("test %s done after %0d core cycles, %0d failures", test_name, cycle, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
