// Mortar-BIRA top-level testbench
module bira_tb;

  localparam int LANES = 8;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_RESULTS = 1024;
  localparam int HISTORY = 1 << 16;
  localparam int HISTORY_MASK = HISTORY - 1;
  localparam int SPEC_LATENCY = 11;
  localparam int ONEFAIL_BUFFERED = 12;
  localparam int RANDOM_PASSES = 2;
  localparam int TURNOVER_WINDOW = 600;
  localparam logic [31:0] END_OF_RECORDS = 32'hffff_ffff;
  localparam logic [63:0] END_OF_RESULTS = 64'hffff_ffff_ffff_ffff;
  localparam logic [31:0] UNREAD32 = 32'hdead_beef;
  localparam logic [63:0] UNREAD64 = 64'hdead_beef_dead_beef;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;

  localparam int FAILS = 0;
  localparam int RESULTS = 1;
  localparam int UNREP = 2;
  localparam int SKIPS = 3;

  localparam int IDLE_FILE = 0;
  localparam int IDLE_LANE = 1;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   fail_valid = '0;
  wire  [7:0]   fail_ready;
  logic [191:0] fail_data = '0;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [63:0]  res_data;
  wire  [2:0]   res_lane;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_clk0 = 1'b0;
  logic         scan_clk1 = 1'b0;
  logic         scan_clk2 = 1'b0;
  logic         scan_clk3 = 1'b0;
  logic [17:0]  scan_in = '0;
  wire  [17:0]  scan_out;

  bira_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fail_valid  (fail_valid),
    .fail_ready  (fail_ready),
    .fail_data   (fail_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_lane    (res_lane),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_clk0   (scan_clk0),
    .scan_clk1   (scan_clk1),
    .scan_clk2   (scan_clk2),
    .scan_clk3   (scan_clk3),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name = "workload";
  string cases_dir = "tests/cases";
  real   clk_period = 0.833;
  real   clk_high;
  real   clk_low;
  real   pclk_period = 10.0;
  real   pclk_phase = 3.3;
  real   scan_quarter = 1.25;
  bit    setup_done = 1'b0;
  logic [31:0] lfsr = 32'h1;
  int    errors = 0;
  real   watchdog_ns = 100000.0;
  bit    trace = 1'b0;

  // clock generators
  bit clk_run = 1'b1;
  bit pclk_run = 1'b1;
  bit scan_run = 1'b0;

  initial begin : core_clock
    wait (setup_done);
    forever begin
      if (!clk_run) wait (clk_run);
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    wait (setup_done);
    #(pclk_phase);
    forever begin
      if (!pclk_run) wait (pclk_run);
      apb_pclk = 1'b1;
      #(pclk_period / 2.0) apb_pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // Group g rises at 1.25 g ns into each 5 ns period, and every quarter has
  // one rising and one falling scan clock.
  initial begin : scan_clocks
    wait (setup_done);
    forever begin
      if (!scan_run) begin
        scan_clk2 = 1'b0;
        #(scan_quarter) scan_clk3 = 1'b0;
        wait (scan_run);
      end
      scan_clk0 = 1'b1;
      scan_clk2 = 1'b0;
      #(scan_quarter);
      scan_clk1 = 1'b1;
      scan_clk3 = 1'b0;
      #(scan_quarter);
      scan_clk0 = 1'b0;
      scan_clk2 = 1'b1;
      #(scan_quarter);
      scan_clk1 = 1'b0;
      scan_clk3 = 1'b1;
      #(scan_quarter);
    end
  end

  // The top's ports belong to group 0, so in test mode they follow scan_clk0.
  wire port_clk = test_mode ? scan_clk0 : clk;
  wire apb_clk = test_mode ? scan_clk0 : apb_pclk;
  real port_period;
  real port_drive;
  real port_guard;
  real apb_period;
  real apb_drive;
  real apb_guard;

  function automatic void set_port_timing();
    if (test_mode) begin
      port_period = 4.0 * scan_quarter;
      port_drive = 0.6;
      port_guard = 0.6;
      apb_period = 4.0 * scan_quarter;
      apb_drive = 0.6;
      apb_guard = 0.6;
    end else begin
      port_period = clk_period;
      port_drive = clk_period / 4.0;
      port_guard = clk_period / 8.0;
      apb_period = pclk_period;
      apb_drive = pclk_period / 4.0;
      apb_guard = pclk_period / 10.0;
    end
  endfunction

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], 1'b0} ^ (lfsr[31] ? 32'h0040_0007 : 32'h0);
    return lfsr;
  endfunction

  // reporting
  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    if (errors >= 12) return;
    errors++;
    $display("BENCH FAIL: %s [run %s, %0.3f ns]", message, test_name, $realtime);
    if (errors == 12) begin
      $display("BENCH FAIL: %0d errors in run %s, stopped", errors, test_name);
      $finish;
    end
  endfunction

  function automatic string describe(logic [63:0] result);
    string text;
    string rows = "";
    string columns = "";
    for (int slot = 0; slot < 3; slot++) begin
      logic [10:0] row;
      logic [6:0] column;
      row = result[53 - 11 * slot -: 11];
      column = result[20 - 7 * slot -: 7];
      if (row[10]) begin
        if (rows.len() > 0) rows = {rows, ","};
        rows = {rows, $sformatf("%0d", row[9:0])};
      end
      if (column[6]) begin
        if (columns.len() > 0) columns = {columns, ","};
        columns = {columns, $sformatf("%0d", column[5:0])};
      end
    end
    if (rows.len() == 0) rows = "-";
    if (columns.len() == 0) columns = "-";
    text = $sformatf("%016h (region 0x%02h status %0d rows %s columns %s)", result, result[63:57],
                     result[56:54], rows, columns);
    return text;
  endfunction

  function automatic string counter_name(int index);
    string names[4] = '{"FAILS", "RESULTS", "UNREP", "SKIPS"};
    return $sformatf("%s lane %0d", names[index % 4], index / 4);
  endfunction

  function automatic logic [11:0] counter_address(int lane, int kind);
    return 12'h100 + 12'(16 * lane + 4 * kind);
  endfunction

  // case data
  logic [31:0] in_mem [LANES][MAX_RECORDS];
  int          in_count [LANES];
  logic [63:0] out_mem [LANES][MAX_RESULTS];
  int          out_count [LANES];
  logic [31:0] expected_counts [32];
  logic [31:0] regions_word;
  string       case_name = "";

  logic [31:0] file32 [MAX_RECORDS + 1];
  logic [63:0] file64 [MAX_RESULTS + 1];

  // lane drivers
  int   lane_index [LANES];
  int   lane_wait [LANES];
  bit   lane_offer [LANES];
  bit   lane_took [LANES];
  bit   lane_run [LANES];
  int   lane_delay [LANES];
  int   lane_idle [LANES];
  int   repeat_index [LANES];
  int   repeat_left [LANES];
  int   repeat_stalls [LANES];
  int   idle_mode = IDLE_FILE;
  int   idle_extra = 0;
  int   ready_mode = READY_HIGH;
  bit   hold_inputs = 1'b1;
  bit   bench_drives = 1'b1;

  // monitor state
  longint core_edge = 0;
  real    edge_time [HISTORY];
  logic [7:0] history_accept [HISTORY];
  logic [7:0] history_result [HISTORY];
  int     out_index [LANES];
  longint lane_first [LANES];
  longint lane_last [LANES];
  longint closing_edge [LANES][MAX_RESULTS];
  int     closing_head [LANES];
  int     closing_tail [LANES];
  bit     result_held = 1'b0;
  logic [63:0] held_data;
  logic [2:0]  held_lane;
  longint shown_edge;
  longint previous_shown;
  int     latency_worst = 0;
  int     latency_best = 1 << 30;
  bit     latency_exact = 1'b0;
  longint last_progress = 0;
  longint stall_edges [LANES];
  longint stall_first [LANES];
  longint stall_last [LANES];
  int     stall_unexplained [LANES];
  int     predicted_stalls [LANES];
  bit     stall_allowed [LANES][MAX_RECORDS];
  bit     count_stalls = 1'b0;
  int     results_taken = 0;
  int     last_grant = -1;
  longint last_take [LANES];

  // reset edge indices: edge 0 is the first edge that samples the new level
  int core_low_index = -1;
  int core_high_index = -1;
  int apb_low_index = -1;
  longint core_reset_edge0 = 0;
  longint core_release_edge0 = 0;
  bit judged = 1'b0;
  bit apb_judged = 1'b0;

  // Results depend only on a lane's own records, so with rotation set each
  // tile takes the stream of the lane that many places further on, and with
  // accumulate set the expected counters add to those of earlier cases.
  task automatic load_case(string name, int rotation = 0, bit accumulate = 1'b0);
    string path;
    // Lanes still point into the previous case until start_lanes.
    for (int tile = 0; tile < LANES; tile++) begin
      lane_run[tile] = 1'b0;
      repeat_index[tile] = -1;
      repeat_left[tile] = 0;
    end
    for (int tile = 0; tile < LANES; tile++) begin
      int lane;
      lane = (tile + rotation) % LANES;
      for (int i = 0; i <= MAX_RECORDS; i++) file32[i] = UNREAD32;
      path = $sformatf("%s/%s/lane%0d_in.hex", cases_dir, name, lane);
      $readmemh(path, file32);
      in_count[tile] = -1;
      for (int i = 0; i <= MAX_RECORDS; i++)
        if (file32[i] == END_OF_RECORDS) begin
          in_count[tile] = i;
          break;
        end
      if (in_count[tile] < 0) begin
        fail($sformatf("cannot read %s (missing or without its terminator)", path));
        finish_run();
      end
      for (int i = 0; i < in_count[tile]; i++) in_mem[tile][i] = file32[i];

      for (int i = 0; i <= MAX_RESULTS; i++) file64[i] = UNREAD64;
      path = $sformatf("%s/%s/lane%0d_out.hex", cases_dir, name, lane);
      $readmemh(path, file64);
      out_count[tile] = -1;
      for (int i = 0; i <= MAX_RESULTS; i++)
        if (file64[i] == END_OF_RESULTS) begin
          out_count[tile] = i;
          break;
        end
      if (out_count[tile] < 0) begin
        fail($sformatf("cannot read %s (missing or without its terminator)", path));
        finish_run();
      end
      for (int i = 0; i < out_count[tile]; i++) out_mem[tile][i] = file64[i];
    end

    for (int i = 0; i < 32; i++) file32[i] = UNREAD32;
    path = $sformatf("%s/%s/counts.hex", cases_dir, name);
    $readmemh(path, file32);
    for (int i = 0; i < 32; i++) begin
      if (file32[i] == UNREAD32) begin
        fail($sformatf("cannot read 32 counters from %s", path));
        finish_run();
      end
    end
    for (int i = 0; i < 32; i++) begin
      logic [31:0] count;
      count = file32[(4 * (i / 4 + rotation) + i % 4) % 32];
      expected_counts[i] = accumulate ? expected_counts[i] + count : count;
    end
    case_name = (rotation == 0) ? name : $sformatf("%s rotated by %0d", name, rotation);
  endtask

  // A case's offers.hex gives each lane one record that is offered that many times in a row.
  task automatic load_offers(string name);
    string path;
    path = $sformatf("%s/%s/offers.hex", cases_dir, name);
    for (int i = 0; i < 2 * LANES; i++) file32[i] = UNREAD32;
    $readmemh(path, file32);
    for (int lane = 0; lane < LANES; lane++) begin
      if (file32[2 * lane] == UNREAD32 || file32[2 * lane + 1] == UNREAD32 || file32[2 * lane] >= in_count[lane]) begin
        fail($sformatf("cannot read the offers of lane %0d from %s", lane, path));
        finish_run();
      end
      repeat_index[lane] = int'(file32[2 * lane]);
      repeat_left[lane] = int'(file32[2 * lane + 1]) - 1;
      repeat_stalls[lane] = 0;
    end
  endtask

  task automatic load_regions();
    file32[0] = UNREAD32;
    $readmemh($sformatf("%s/regions.hex", cases_dir), file32);
    if (file32[0] == UNREAD32) begin
      fail("cannot read regions.hex");
      finish_run();
    end
    regions_word = file32[0];
  endtask

  function automatic int idle_of(int lane, int index);
    case (idle_mode)
      IDLE_LANE: return lane_idle[lane];
      default: return int'(in_mem[lane][index][31:24]) + idle_extra;
    endcase
  endfunction

  function automatic void start_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_index[lane] = 0;
      lane_offer[lane] = 1'b0;
      lane_took[lane] = 1'b0;
      lane_wait[lane] = lane_delay[lane] + ((in_count[lane] > 0) ? idle_of(lane, 0) : 0);
      lane_run[lane] = 1'b1;
      lane_first[lane] = -1;
      lane_last[lane] = -1;
      out_index[lane] = 0;
      stall_edges[lane] = 0;
      stall_first[lane] = -1;
      stall_last[lane] = -1;
      stall_unexplained[lane] = 0;
    end
    last_progress = core_edge;
  endfunction

  function automatic void forget_in_flight();
    for (int lane = 0; lane < LANES; lane++) begin
      closing_head[lane] = 0;
      closing_tail[lane] = 0;
    end
    result_held = 1'b0;
  endfunction

  function automatic bit case_done();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_index[lane] < in_count[lane] || out_index[lane] < out_count[lane]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive_lanes();
    logic [31:0] junk;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_took[lane]) begin
        lane_took[lane] = 1'b0;
        lane_offer[lane] = 1'b0;
        if (lane_index[lane] == repeat_index[lane] && repeat_left[lane] > 0) begin
          repeat_left[lane]--;
          lane_wait[lane] = 0;
        end else begin
          lane_index[lane]++;
          lane_wait[lane] = (lane_index[lane] < in_count[lane]) ? idle_of(lane, lane_index[lane]) : 0;
        end
      end
      if (!lane_run[lane] || lane_index[lane] >= in_count[lane] || !hold_inputs) begin
        lane_offer[lane] = 1'b0;
      end else if (!lane_offer[lane]) begin
        if (lane_wait[lane] > 0) lane_wait[lane]--;
        else lane_offer[lane] = 1'b1;
      end
      fail_valid[lane] = lane_offer[lane];
      junk = next_random();
      fail_data[24 * lane +: 24] = lane_offer[lane] ? in_mem[lane][lane_index[lane]][23:0] : junk[23:0];
    end
  endfunction

  function automatic void drive_ready();
    logic [31:0] draw;
    case (ready_mode)
      READY_HIGH: res_ready = hold_inputs;
      default: begin
        // Phases of 256 edges with light, heavy, even and full back-pressure.
        // After a full hold every lane has a result buffered, so the first
        // grants show the round robin order plainly.
        draw = next_random();
        case ((core_edge >> 8) % 4)
          0: res_ready = hold_inputs && draw[2:0] != 0;
          1: res_ready = hold_inputs && draw[2:0] == 0;
          2: res_ready = hold_inputs && draw[0];
          default: res_ready = 1'b0;
        endcase
      end
    endcase
  endfunction

  function automatic int outstanding(int lane);
    return closing_tail[lane] - closing_head[lane];
  endfunction

  function automatic void take_result(longint at_edge);
    int lane;
    int index;
    int latency;
    lane = int'(res_lane);
    index = out_index[lane];
    if (index >= out_count[lane]) begin
      fail($sformatf("lane %0d: unexpected result %s after all %0d expected results of case %s",
                     lane, describe(res_data), out_count[lane], case_name));
    end else if (res_data !== out_mem[lane][index]) begin
      fail($sformatf("lane %0d result %0d of case %s: expected %s, seen %s", lane, index, case_name,
                     describe(out_mem[lane][index]), describe(res_data)));
    end
    out_index[lane]++;
    results_taken++;
    last_take[lane] = at_edge;
    if (trace) $display("trace edge %0d: lane %0d result taken, shown after edge %0d, %s", at_edge, lane, shown_edge,
                        describe(res_data));
    history_result[at_edge & HISTORY_MASK] = {1'b1, res_data[56:54], 1'b0, res_lane};
    if (outstanding(lane) > 0) begin
      latency = int'(shown_edge - closing_edge[lane][closing_head[lane] % MAX_RESULTS]);
      closing_head[lane]++;
      if (latency > latency_worst) latency_worst = latency;
      if (latency < latency_best) latency_best = latency;
      if (latency_exact && latency != SPEC_LATENCY)
        fail($sformatf("lane %0d result %0d (%s): latency %0d cycles, specified %0d", lane, index,
                       describe(res_data), latency, SPEC_LATENCY));
    end
    last_progress = at_edge;
  endfunction

  // The output stage holds two results, so the result shown now was granted
  // at the earliest when the previous one was shown. A lane whose oldest open
  // result closed 24 edges before that, and whose previous result left 6 edges
  // before it, surely had a result in its top buffer at the grant, so the
  // arbiter may not have passed over it.
  function automatic void check_round_robin(int granted, longint granted_after);
    if (last_grant >= 0 && !test_mode)
      for (int step = 1; step < LANES; step++) begin
        int lane;
        lane = (last_grant + step) % LANES;
        if (lane == granted) break;
        if (outstanding(lane) > 0 && closing_edge[lane][closing_head[lane] % MAX_RESULTS] <= granted_after - 24
            && last_take[lane] <= granted_after - 6)
          fail($sformatf("round robin: lane %0d granted after lane %0d at edge %0d, lane %0d waits since edge %0d",
                         granted, last_grant, core_edge, lane, closing_edge[lane][closing_head[lane] % MAX_RESULTS]));
      end
    last_grant = granted;
  endfunction

  function automatic void sample_ports();
    longint next_edge;
    bit closed;
    next_edge = core_edge + 1;
    history_accept[next_edge & HISTORY_MASK] = '0;
    history_result[next_edge & HISTORY_MASK] = '0;

    // ports across resets and scan shift
    closed = core_low_index >= 1 || core_high_index == 0;
    if (core_low_index >= 1) judged = 1'b1;
    if (judged) begin
      if (closed && (fail_ready != '0 || res_valid))
        fail($sformatf("core reset: fail_ready %02h res_valid %0d before edge %0d of the %s", fail_ready,
                       res_valid, (core_low_index >= 0) ? core_low_index + 1 : 1,
                       period_name(core_low_index >= 0)));
      if (core_high_index == 1 && !scan_en && fail_ready != 8'hff)
        fail($sformatf("fail_ready %02h after edge 1 of the release, all lanes expected ready", fail_ready));
      if (scan_en && (fail_ready != '0 || res_valid))
        fail($sformatf("scan shift: fail_ready %02h res_valid %0d, both must be low", fail_ready, res_valid));
    end
    if (!judged || closed || scan_en) begin
      result_held = 1'b0;
      last_grant = -1;
      for (int lane = 0; lane < LANES; lane++) lane_took[lane] = 1'b0;
      return;
    end

    // result stream
    if (res_valid) begin
      if (!result_held) begin
        previous_shown = shown_edge;
        shown_edge = core_edge;
        if (outstanding(int'(res_lane)) == 0)
          fail($sformatf("res_valid with lane %0d, which has no region closed: %s", res_lane,
                         describe(res_data)));
        check_round_robin(int'(res_lane), previous_shown);
      end else if (res_data !== held_data || res_lane !== held_lane) begin
        fail($sformatf("result changed before res_ready: %s lane %0d became %s lane %0d", describe(held_data),
                       held_lane, describe(res_data), res_lane));
      end
      if (res_ready) begin
        take_result(next_edge);
        result_held = 1'b0;
      end else begin
        result_held = 1'b1;
        held_data = res_data;
        held_lane = res_lane;
      end
    end else begin
      if (result_held) fail($sformatf("res_valid fell before res_ready took %s", describe(held_data)));
      result_held = 1'b0;
    end

    // lanes
    for (int lane = 0; lane < LANES; lane++) begin
      lane_took[lane] = fail_valid[lane] && fail_ready[lane];
      if (fail_valid[lane] && !fail_ready[lane] && lane_index[lane] == repeat_index[lane]) repeat_stalls[lane]++;
      if (fail_valid[lane] && !fail_ready[lane] && count_stalls) begin
        stall_edges[lane]++;
        if (!stall_allowed[lane][lane_index[lane]]) stall_unexplained[lane]++;
        if (stall_first[lane] < 0) stall_first[lane] = next_edge;
        stall_last[lane] = next_edge;
      end
      if (lane_took[lane]) begin
        history_accept[next_edge & HISTORY_MASK][lane] = 1'b1;
        if (lane_first[lane] < 0) lane_first[lane] = next_edge;
        lane_last[lane] = next_edge;
        last_progress = next_edge;
        if (fail_data[24 * lane + 23]) begin
          if (trace) $display("trace edge %0d: lane %0d closes region 0x%02h", next_edge, lane, fail_data[24 * lane + 16 +: 7]);
          closing_edge[lane][closing_tail[lane] % MAX_RESULTS] = next_edge;
          closing_tail[lane]++;
        end
      end
    end
  endfunction

  function automatic void note_core_edge();
    edge_time[core_edge & HISTORY_MASK] = $realtime;
    if (!rst_n) begin
      core_high_index = -1;
      core_low_index++;
      if (core_low_index == 0) core_reset_edge0 = core_edge;
      if (core_low_index == 2) forget_in_flight();
    end else begin
      core_low_index = -1;
      core_high_index++;
      if (core_high_index == 0) core_release_edge0 = core_edge;
    end
  endfunction

  initial begin : port_loop
    wait (setup_done);
    forever begin
      @(posedge port_clk);
      core_edge++;
      note_core_edge();
      #(port_drive);
      if (bench_drives) begin
        drive_lanes();
        drive_ready();
      end
      #(port_period - port_drive - port_guard);
      sample_ports();
    end
  end

  // APB monitor
  initial begin : apb_monitor
    wait (setup_done);
    forever begin
      @(posedge apb_clk);
      if (!apb_presetn) apb_low_index++;
      else apb_low_index = -1;
      #(apb_period - apb_guard);
      if (apb_low_index >= 1) apb_judged = 1'b1;
      if (apb_judged && apb_low_index >= 1 && (apb_pready || apb_pslverr))
        fail($sformatf("APB reset: apb_pready %0d apb_pslverr %0d before edge %0d of the reset", apb_pready,
                       apb_pslverr, apb_low_index + 1));
      if (apb_judged && scan_en && apb_pready) fail("scan shift: apb_pready high");
    end
  end

  // clock steps, leaving time just after the edge
  task automatic core_cycles(int count);
    repeat (count) @(posedge port_clk);
    #(port_drive / 2.0);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
    #(apb_drive / 2.0);
  endtask

  // APB master
  longint apb_window_start;
  longint apb_window_end;

  // One access. With now set the setup phase is driven at once, else just
  // after the next edge. An access is abandoned when apb_presetn falls.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, input bit now, output logic [31:0] rdata,
                            output bit error, output int waits, output bit abandoned);
    logic [31:0] draw;
    abandoned = 1'b0;
    waits = 0;
    rdata = '0;
    error = 1'b0;
    if (!now) begin
      @(posedge apb_clk);
      #(apb_drive);
    end
    draw = next_random();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : draw;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = draw[31:29];
    apb_window_start = core_edge;
    @(posedge apb_clk);
    #(apb_drive);
    if (!apb_presetn) abandoned = 1'b1;
    else apb_penable = 1'b1;
    while (!abandoned) begin
      #(apb_period - apb_drive - apb_guard);
      if (!apb_presetn) begin
        abandoned = 1'b1;
        @(posedge apb_clk);
        #(apb_drive);
      end else if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge apb_clk);
        #(apb_drive);
        break;
      end else begin
        waits++;
        if (waits > 64) begin
          fail($sformatf("APB access (write %0d) to 0x%03h not answered after 64 wait states", write, address));
          finish_run();
        end
        @(posedge apb_clk);
        #(apb_drive);
        if (!apb_presetn) abandoned = 1'b1;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_window_end = core_edge;
    if (!abandoned && waits < 1)
      fail($sformatf("APB access to 0x%03h answered without a wait state", address));
    if (!abandoned && error && !write && rdata !== '0)
      fail($sformatf("APB read of 0x%03h: error response with data %08h, 0 expected", address, rdata));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error,
                          output int waits);
    bit abandoned;
    apb_access(1'b0, address, '0, 4'h0, 1'b0, rdata, error, waits, abandoned);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                           output bit error, output int waits);
    logic [31:0] rdata;
    bit abandoned;
    apb_access(1'b1, address, wdata, strobe, 1'b0, rdata, error, waits, abandoned);
  endtask

  function automatic string period_name(bit low);
    if (low) return "reset";
    return "release";
  endfunction

  function automatic string response(bit error);
    if (error) return "SLVERR";
    return "OKAY";
  endfunction

  function automatic logic [31:0] id_value();
    return {16'hB12A, 8'h01, 4'h0, regions_word[3:0]};
  endfunction

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input bit error_expected,
                             input int waits_expected, input string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_read(address, rdata, error, waits);
    if (error !== error_expected || (!error && rdata !== value))
      fail($sformatf("%s: read of 0x%03h returned %08h %s, expected %08h %s", what, address, rdata,
                     response(error), value, response(error_expected)));
    if (waits_expected >= 0 && waits != waits_expected)
      fail($sformatf("%s: read of 0x%03h took %0d wait states, expected %0d", what, address, waits,
                     waits_expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                              input bit error_expected, input int waits_expected, input string what);
    bit error;
    int waits;
    apb_write(address, wdata, strobe, error, waits);
    if (error !== error_expected)
      fail($sformatf("%s: write of %08h (strobes %b) to 0x%03h answered %s, expected %s", what, wdata, strobe,
                     address, response(error), response(error_expected)));
    if (waits_expected >= 0 && waits != waits_expected)
      fail($sformatf("%s: write to 0x%03h took %0d wait states, expected %0d", what, address, waits,
                     waits_expected));
  endtask

  task automatic wait_core_ready(input bit level);
    logic [31:0] rdata;
    bit error;
    int waits;
    for (int poll = 0; poll < 12; poll++) begin
      apb_read(ADDR_STATUS, rdata, error, waits);
      if (error || rdata[31:1] != '0) fail($sformatf("STATUS read returned %08h %s", rdata, response(error)));
      if (rdata[0] == level) return;
    end
    fail($sformatf("STATUS CORE_READY did not become %0d within 12 reads", level));
    finish_run();
  endtask

  // counters from the transfer history
  function automatic int history_count(int lane, int kind, longint from_edge, longint to_edge);
    int total = 0;
    for (longint e = from_edge; e <= to_edge; e++) begin
      logic [7:0] result;
      if (e < 1) continue;
      result = history_result[e & HISTORY_MASK];
      case (kind)
        FAILS: total += history_accept[e & HISTORY_MASK][lane];
        RESULTS: total += (result[7] && result[2:0] == lane) ? 1 : 0;
        UNREP: total += (result[7] && result[2:0] == lane && result[6:4] inside {3'd1, 3'd2, 3'd3}) ? 1 : 0;
        default: total += (result[7] && result[2:0] == lane && result[6:4] == 3'd4) ? 1 : 0;
      endcase
    end
    return total;
  endfunction

  // The core copies a counter at some edge of the access window, and the
  // copy holds the transfers before that edge. The window is widened by a
  // few edges because the counters may count one edge after the transfer.
  task automatic read_counter_live(input int lane, input int kind, input longint since_first,
                                   input longint since_last, output logic [31:0] value);
    bit error;
    int waits;
    int low;
    int high;
    apb_read(counter_address(lane, kind), value, error, waits);
    low = history_count(lane, kind, since_last, apb_window_start - 4);
    high = history_count(lane, kind, since_first, apb_window_end + 2);
    if (error)
      fail($sformatf("%s: SLVERR on a counter read", counter_name(4 * lane + kind)));
    else if (value < low || value > high)
      fail($sformatf("%s read while counting: %0d, expected %0d to %0d from the transfers seen",
                     counter_name(4 * lane + kind), value, low, high));
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    bit error;
    int waits;
    for (int index = 0; index < 32; index++) begin
      apb_read(counter_address(index / 4, index % 4), value, error, waits);
      if (error) fail($sformatf("%s: %s read answered SLVERR", what, counter_name(index)));
      else if (value !== expected_counts[index])
        fail($sformatf("%s: %s is %0d, expected %0d", what, counter_name(index), value, expected_counts[index]));
    end
  endtask

  // Rule 4 at full rate: the record that opens a region while every analyzer
  // is taken waits until the engine copies a closed one, and is stored at the
  // edge of the copy. The last fail is stored 4 edges after the port takes it,
  // copied at the next edge, or 3 edges after the previous copy, and the
  // analyzer is free for a record stored at the copy edge. A wait in the
  // tile's compare stage reaches the port once the stages in between are
  // full, so a port stall is allowed while the port offers one of the next
  // ten records.
  function automatic void predict_rule4(int lane);
    int regions;
    int state [3];
    int region_of [3];
    longint copy_at [3];
    bit skipped [128];
    longint last_copy = -100;
    longint delay = 0;
    regions = int'(regions_word);
    predicted_stalls[lane] = 0;
    for (int i = 0; i < MAX_RECORDS; i++) stall_allowed[lane][i] = 1'b0;
    for (int a = 0; a < 3; a++) state[a] = 0;
    for (int r = 0; r < 128; r++) skipped[r] = 1'b0;
    for (int i = 0; i < in_count[lane]; i++) begin
      logic [23:0] record;
      int region;
      int hit;
      int closed;
      longint store;
      record = in_mem[lane][i][23:0];
      region = int'(record[22:16]);
      store = i + 4 + delay;
      hit = -1;
      closed = -1;
      for (int a = 0; a < regions; a++)
        if (state[a] == 2 && copy_at[a] <= store) state[a] = 0;
      if (skipped[region]) begin
        if (record[23]) begin
          skipped[region] = 1'b0;
          last_copy = (store + 1 > last_copy + 3) ? store + 1 : last_copy + 3;
        end
        continue;
      end
      for (int a = 0; a < regions; a++)
        if (state[a] == 1 && region_of[a] == region) hit = a;
      if (hit < 0)
        for (int a = regions - 1; a >= 0; a--)
          if (state[a] == 0) hit = a;
      if (hit < 0) begin
        for (int a = 0; a < regions; a++)
          if (state[a] == 2 && (closed < 0 || copy_at[a] < copy_at[closed])) closed = a;
        if (closed < 0) begin
          if (record[23]) last_copy = (store + 1 > last_copy + 3) ? store + 1 : last_copy + 3;
          else skipped[region] = 1'b1;
          continue;
        end
        delay += copy_at[closed] - store;
        predicted_stalls[lane] += int'(copy_at[closed] - store);
        for (int j = i; j < i + 10 && j < MAX_RECORDS; j++) stall_allowed[lane][j] = 1'b1;
        store = copy_at[closed];
        hit = closed;
      end
      state[hit] = 1;
      region_of[hit] = region;
      if (record[23]) begin
        last_copy = (store + 1 > last_copy + 3) ? store + 1 : last_copy + 3;
        state[hit] = 2;
        copy_at[hit] = last_copy;
      end
    end
  endfunction

  task automatic check_stalls(string name);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stall_unexplained[lane] != 0 || stall_edges[lane] > predicted_stalls[lane]
          || stall_edges[lane] < predicted_stalls[lane] - 6)
        fail($sformatf("%s lane %0d: fail_ready low in %0d cycles with fail_valid high (%0d outside a rule 4 wait), rule 4 accounts for %0d; stalls between edges %0d and %0d, lane active %0d to %0d",
                       name, lane, stall_edges[lane], stall_unexplained[lane], predicted_stalls[lane], stall_first[lane],
                       stall_last[lane], lane_first[lane], lane_last[lane]));
      $display("%s lane %0d: %0d stall cycles, %0d from rule 4", name, lane, stall_edges[lane],
               predicted_stalls[lane]);
    end
  endtask

  // case runner
  task automatic wait_case(int limit);
    while (!case_done()) begin
      core_cycles(1);
      if (core_edge - last_progress > limit) begin
        string state = "";
        for (int lane = 0; lane < LANES; lane++)
          state = {state, $sformatf(" lane %0d: %0d/%0d records %0d/%0d results;", lane, lane_index[lane],
                                    in_count[lane], out_index[lane], out_count[lane])};
        fail($sformatf("case %s: no transfer for %0d cycles (fail_ready %02h res_valid %0d):%s", case_name,
                       limit, fail_ready, res_valid, state));
        finish_run();
      end
    end
  endtask

  task automatic drain(int count);
    int saved = ready_mode;
    ready_mode = READY_HIGH;
    core_cycles(count);
    for (int lane = 0; lane < LANES; lane++)
      if (outstanding(lane) != 0)
        fail($sformatf("lane %0d: %0d regions closed without a result", lane, outstanding(lane)));
    ready_mode = saved;
  endtask

  task automatic run_case(string name, int limit);
    load_case(name);
    core_cycles(1);
    start_lanes();
    wait_case(limit);
    drain(40);
  endtask

  // resets and test mode
  task automatic bring_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    hold_inputs = 1'b0;
    apb_cycles(4);
    wait (core_low_index >= 2);
    hold_inputs = 1'b1;
    apb_presetn = 1'b1;
    core_cycles(5);
    rst_n = 1'b1;
  endtask

  // The core edge indices restart with each change of test mode, because the
  // block starts from scan data there.
  task automatic enter_test_mode(bit shift);
    clk_run = 1'b0;
    pclk_run = 1'b0;
    #(pclk_period + 1.0);
    test_mode = 1'b1;
    scan_en = shift;
    set_port_timing();
    core_low_index = -1;
    core_high_index = -1;
    apb_low_index = -1;
    judged = 1'b0;
    apb_judged = 1'b0;
    #2.0;
    scan_run = 1'b1;
  endtask

  task automatic leave_test_mode();
    scan_run = 1'b0;
    #(8.0 * scan_quarter);
    scan_en = 1'b0;
    #2.0;
    test_mode = 1'b0;
    set_port_timing();
    core_low_index = -1;
    core_high_index = -1;
    apb_low_index = -1;
    judged = 1'b0;
    apb_judged = 1'b0;
    #2.0;
    clk_run = 1'b1;
    pclk_run = 1'b1;
  endtask

  // runs
  task automatic run_workload();
    longint window_first;
    longint window_last;
    int window_records;
    real rate;
    bring_up();
    wait_core_ready(1'b1);
    load_case("workload");
    for (int lane = 0; lane < LANES; lane++) predict_rule4(lane);
    core_cycles(1);
    start_lanes();
    count_stalls = 1'b1;
    wait_case(200);
    drain(40);
    count_stalls = 1'b0;
    check_stalls("workload");

    // Lanes end a few records apart, so the rate is taken while all eight
    // lanes still had records to offer.
    window_first = lane_first[0];
    window_last = lane_last[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_first[lane] < window_first) window_first = lane_first[lane];
      if (lane_last[lane] < window_last) window_last = lane_last[lane];
    end
    window_records = 0;
    for (int lane = 0; lane < LANES; lane++)
      window_records += history_count(lane, FAILS, window_first + 1, window_last);
    rate = real'(window_records) / (edge_time[window_last & HISTORY_MASK] - edge_time[window_first & HISTORY_MASK]);
    $display("FIGURE fails_per_ns %0.4f", rate);
    $display("FIGURE traffic_start_ns %0.3f", edge_time[window_first & HISTORY_MASK]);
    $display("FIGURE traffic_end_ns %0.3f", edge_time[window_last & HISTORY_MASK]);
    if (rate < 9.6)
      fail($sformatf("workload rate %0.4f records/ns over edges %0d to %0d, at least 9.6 required", rate,
                     window_first, window_last));
    check_counters("workload counters");
  endtask

  task automatic run_latency();
    bring_up();
    wait_core_ready(1'b1);
    latency_exact = 1'b1;
    run_case("latency", 400);
    latency_exact = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_best != SPEC_LATENCY || latency_worst != SPEC_LATENCY)
      fail($sformatf("latency %0d to %0d cycles, specified %0d", latency_best, latency_worst, SPEC_LATENCY));
    check_counters("latency counters");
  endtask

  task automatic run_directed();
    bring_up();
    wait_core_ready(1'b1);
    run_case("directed", 200);
    check_counters("directed counters");

    // every coverage unit of every tile, deciding regions at each store index
    load_case("units", 0, 1'b1);
    core_cycles(1);
    start_lanes();
    wait_case(200);
    drain(40);
    check_counters("units counters");
  endtask

  task automatic run_stalls();
    int span;
    int steady;
    bring_up();
    wait_core_ready(1'b1);

    // One-fail regions, two lanes at a time so the output port keeps up. The
    // steady part is measured from the 20th record on. At the start the three
    // lane stages, the analyzers and the close queue take up to twelve
    // records at the full rate, two cycles early each.
    load_case("onefail");
    for (int lane = 0; lane < LANES; lane++) lane_delay[lane] = (lane / 2) * 640;
    core_cycles(1);
    start_lanes();
    for (int lane = 0; lane < LANES; lane++) lane_delay[lane] = 0;
    count_stalls = 1'b1;
    wait_case(200);
    drain(40);
    for (int lane = 0; lane < LANES; lane++) begin
      longint edge20 = -1;
      int seen = 0;
      for (longint e = lane_first[lane]; e <= lane_last[lane]; e++)
        if (history_accept[e & HISTORY_MASK][lane]) begin
          if (seen == 20) edge20 = e;
          seen++;
        end
      span = int'(lane_last[lane] - lane_first[lane]);
      steady = int'(lane_last[lane] - edge20);
      if (span < 3 * (in_count[lane] - 1) - 2 * ONEFAIL_BUFFERED || span > 3 * (in_count[lane] - 1) + 6)
        fail($sformatf("onefail lane %0d: %0d records over %0d cycles, one every 3 cycles specified", lane,
                       in_count[lane], span));
      if (steady < 3 * (in_count[lane] - 21) - 3 || steady > 3 * (in_count[lane] - 21) + 3)
        fail($sformatf("onefail lane %0d: records 20 to %0d took %0d cycles, %0d specified", lane,
                       in_count[lane] - 1, steady, 3 * (in_count[lane] - 21)));
    end
    check_counters("onefail counters");

    expect_write(ADDR_CONTROL, 32'h1, 4'h1, 1'b0, -1, "counter clear");
    expect_read(counter_address(0, FAILS), 32'h0, 1'b0, -1, "FAILS lane 0 after clear");
    expect_read(counter_address(7, RESULTS), 32'h0, 1'b0, -1, "RESULTS lane 7 after clear");

    // Two interleaved open regions that close on neighbouring records stall a
    // lane where rule 4 makes the second new region wait.
    load_case("interleave");
    for (int lane = 0; lane < LANES; lane++) predict_rule4(lane);
    core_cycles(1);
    start_lanes();
    wait_case(200);
    drain(40);
    count_stalls = 1'b0;
    check_stalls("interleave");
    check_counters("interleave counters");

    // Two regions of four records are open in turn on one lane, and each new
    // region opens on the record after the other's end. The engine copies the
    // ended region's analyzer at the edge that stores that record, so the lane
    // runs at the full rate.
    load_case("turnover", 0, 1'b1);
    for (int lane = 0; lane < LANES; lane++) predict_rule4(lane);
    core_cycles(1);
    start_lanes();
    count_stalls = 1'b1;
    wait_case(200);
    drain(40);
    count_stalls = 1'b0;
    check_stalls("turnover");

    // rate from the 20th record on
    for (int lane = 0; lane < LANES; lane++) begin
      longint edge20 = -1;
      int seen = 0;
      int taken;
      if (in_count[lane] == 0) continue;
      if (in_count[lane] < 20 + TURNOVER_WINDOW) begin
        fail($sformatf("turnover lane %0d: %0d records, %0d needed for the rate window", lane, in_count[lane],
                       20 + TURNOVER_WINDOW));
        continue;
      end
      for (longint e = lane_first[lane]; e <= lane_last[lane] && edge20 < 0; e++)
        if (history_accept[e & HISTORY_MASK][lane]) begin
          if (seen == 20) edge20 = e;
          seen++;
        end
      taken = history_count(lane, FAILS, edge20, edge20 + TURNOVER_WINDOW - 1);
      $display("turnover lane %0d: %0d records in %0d cycles from edge %0d", lane, taken, TURNOVER_WINDOW, edge20);
      if (taken != TURNOVER_WINDOW)
        fail($sformatf("turnover lane %0d: %0d records in %0d cycles from edge %0d, one a cycle specified", lane,
                       taken, TURNOVER_WINDOW, edge20));
    end
    check_counters("turnover counters");
  endtask

  task automatic run_skip();
    bring_up();
    wait_core_ready(1'b1);
    expect_read(ADDR_ID, id_value(), 1'b0, 1, "ID with REGIONS");
    run_case("skip", 200);
    check_counters("skip counters");
  endtask

  task automatic run_random();
    bring_up();
    wait_core_ready(1'b1);
    ready_mode = READY_RANDOM;
    for (int pass = 0; pass < RANDOM_PASSES; pass++) begin
      load_case("random", 4 * pass, pass > 0);
      core_cycles(1);
      start_lanes();
      wait_case(400);
      drain(40);
    end
    check_counters("random counters");
  endtask

  // Each lane offers one record of a skipped region 2^19 times in a row. The
  // tile drops them at the full rate, and FAILS counts past bit 19. The run
  // takes about 90 s, more than all runs of design.json together may, so the
  // test command runs it on its own.
  task automatic run_count();
    bring_up();
    wait_core_ready(1'b1);
    load_case("count");
    load_offers("count");
    core_cycles(1);
    start_lanes();
    wait_case(200);
    drain(40);
    for (int lane = 0; lane < LANES; lane++)
      if (repeat_stalls[lane] != 0)
        fail($sformatf("count lane %0d: fail_ready low in %0d cycles while the skipped region's record was offered",
                       lane, repeat_stalls[lane]));
    check_counters("count counters");
  endtask

  // Drops rst_n about 2 ns before the APB edge that sees the setup phase of
  // a counter read, so the read is waiting when the APB domain sees the core
  // reset and the core cannot copy for it first.
  task automatic core_reset_under_read(int lane, int kind, string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    bit abandoned;
    bit done = 1'b0;
    fork
      begin
        apb_access(1'b0, counter_address(lane, kind), '0, 4'h0, 1'b0, rdata, error, waits, abandoned);
        done = 1'b1;
      end
    join_none
    wait (apb_psel);
    #(apb_period - apb_drive - 3.0);
    @(posedge clk);
    #(port_drive);
    rst_n = 1'b0;
    wait (done);
    if (!error || rdata !== '0)
      fail($sformatf("%s: counter read waiting at the core reset answered %s with %08h, SLVERR and 0 expected",
                     what, response(error), rdata));
  endtask

  // Drops rst_n 5 ns after the access phase of a counter read is seen, so
  // the core has made its copy and the acknowledge races the core reset
  // across the domains. Either answer is allowed, but an OKAY must carry
  // the copy, here a counter that no longer moves.
  task automatic core_reset_after_copy(int lane, int kind, logic [31:0] expected);
    logic [31:0] rdata;
    bit error;
    int waits;
    bit abandoned;
    bit done = 1'b0;
    fork
      begin
        apb_access(1'b0, counter_address(lane, kind), '0, 4'h0, 1'b0, rdata, error, waits, abandoned);
        done = 1'b1;
      end
    join_none
    wait (apb_penable);
    @(posedge apb_clk);
    #5.0;
    @(posedge clk);
    #(port_drive);
    rst_n = 1'b0;
    wait (done);
    if (error ? rdata !== '0 : rdata !== expected)
      fail($sformatf("%s read racing the core reset answered %s with %08h, expected OKAY with %08h or SLVERR with 0",
                     counter_name(4 * lane + kind), response(error), rdata, expected));
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit error;
    int waits;
    longint edge0;
    longint release0;
    bring_up();
    wait_core_ready(1'b1);

    // Workload regions never stall a lane, so every lane is ready at edges 0
    // and 1 of the reset.
    load_case("workload");
    core_cycles(1);
    start_lanes();
    core_cycles(120);
    read_counter_live(0, FAILS, 1, 1, value);
    read_counter_live(3, FAILS, 1, 1, value);
    read_counter_live(5, RESULTS, 1, 1, value);

    core_reset_under_read(2, FAILS, "after three counter reads");
    edge0 = core_reset_edge0;
    if (history_accept[edge0 & HISTORY_MASK] != 8'hff || history_accept[(edge0 + 1) & HISTORY_MASK] != 8'hff)
      fail($sformatf("core reset: records taken at edges 0 and 1 on lanes %02h and %02h, all lanes expected",
                     history_accept[edge0 & HISTORY_MASK], history_accept[(edge0 + 1) & HISTORY_MASK]));

    // The lanes keep offering, now the first records of the next case.
    wait (core_low_index >= 3);
    core_cycles(1);
    load_case("short");
    start_lanes();

    expect_read(ADDR_ID, id_value(), 1'b0, 1, "ID during the core reset");
    wait_core_ready(1'b0);
    expect_read(counter_address(1, RESULTS), 32'h0, 1'b1, 1, "counter read while the core is seen in reset");
    if (core_low_index < 8) core_cycles(8 - core_low_index);
    rst_n = 1'b1;
    wait (core_high_index >= 3);
    release0 = core_release_edge0;
    if (history_accept[(release0 + 2) & HISTORY_MASK] != 8'hff)
      fail($sformatf("core reset release: records taken at edge 2 on lanes %02h, all lanes expected",
                     history_accept[(release0 + 2) & HISTORY_MASK]));
    wait_case(200);
    drain(40);
    wait_core_ready(1'b1);
    check_counters("short counters after the core reset");

    core_reset_after_copy(3, FAILS, expected_counts[4 * 3 + FAILS]);
    apb_cycles(3);
    core_cycles(1);
    rst_n = 1'b1;
    wait_core_ready(1'b1);

    // two completed reads since that reset, an even count
    expect_read(counter_address(6, FAILS), 32'h0, 1'b0, -1, "FAILS lane 6 after the second core reset");
    expect_read(counter_address(0, RESULTS), 32'h0, 1'b0, -1, "RESULTS lane 0 after the second core reset");
    core_reset_under_read(6, FAILS, "after two counter reads");
    apb_cycles(3);
    core_cycles(1);
    rst_n = 1'b1;
    wait_core_ready(1'b1);
    expect_read(counter_address(6, FAILS), 32'h0, 1'b0, -1, "FAILS lane 6 after the third core reset");
    expect_read(counter_address(3, FAILS), 32'h0, 1'b0, -1, "FAILS lane 3 after the third core reset");
  endtask

  // Drops apb_presetn while a counter read waits for the core, then starts an
  // access at release. With early set the setup phase is driven before edge
  // 0, so the access phase begins at edge 1, otherwise at edge 2.
  task automatic apb_reset_under_read(input int lane, input bit early, input bit core_register,
                                      output logic [31:0] rdata, output bit error, output int waits);
    bit abandoned;
    bit done = 1'b0;
    logic [11:0] address;
    fork
      begin
        logic [31:0] ignored_data;
        bit ignored_error;
        int ignored_waits;
        apb_access(1'b0, counter_address(lane, FAILS), '0, 4'h0, 1'b0, ignored_data, ignored_error,
                   ignored_waits, abandoned);
        done = 1'b1;
      end
    join_none
    wait (apb_penable);
    @(posedge apb_clk);
    #(apb_period / 2.0);
    apb_presetn = 1'b0;
    wait (done);
    if (!abandoned) fail("APB reset: the waiting read ended before the reset was seen");
    wait (apb_low_index >= 4);
    @(posedge apb_clk);
    #(apb_drive);
    apb_presetn = 1'b1;
    address = core_register ? counter_address(lane, RESULTS) : ADDR_ID;
    if (early) begin
      apb_access(1'b0, address, '0, 4'h0, 1'b1, rdata, error, waits, abandoned);
    end else begin
      @(posedge apb_clk);
      #(apb_drive);
      apb_access(1'b0, address, '0, 4'h0, 1'b1, rdata, error, waits, abandoned);
    end
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    bit error;
    int waits;
    bring_up();
    wait_core_ready(1'b1);
    load_case("capture");
    idle_extra = 5;
    ready_mode = READY_RANDOM;
    core_cycles(1);
    start_lanes();
    core_cycles(40);

    // after three completed counter reads
    read_counter_live(0, FAILS, 1, 1, value);
    read_counter_live(1, FAILS, 1, 1, value);
    read_counter_live(2, RESULTS, 1, 1, value);
    apb_reset_under_read(1, 1'b0, 1'b1, value, error, waits);
    if (!error || value !== '0)
      fail($sformatf("counter read with its access phase at edge 2 of the APB release answered %s %08h, SLVERR expected",
                     response(error), value));
    wait_core_ready(1'b1);
    read_counter_live(1, FAILS, 1, 1, value);
    read_counter_live(4, FAILS, 1, 1, value);

    // after two
    apb_reset_under_read(3, 1'b1, 1'b0, value, error, waits);
    if (error || value !== id_value() || waits != 2)
      fail($sformatf("ID read with its access phase at edge 1 of the APB release: %s %08h after %0d wait states, OKAY %08h after 2 expected",
                     response(error), value, waits, id_value()));
    wait_core_ready(1'b1);
    read_counter_live(3, FAILS, 1, 1, value);
    read_counter_live(6, RESULTS, 1, 1, value);
    read_counter_live(7, FAILS, 1, 1, value);

    // after three, with a counter read whose access phase begins at edge 1
    apb_reset_under_read(5, 1'b1, 1'b1, value, error, waits);
    if (!error || value !== '0)
      fail($sformatf("counter read with its access phase at edge 1 of the APB release answered %s %08h, SLVERR expected",
                     response(error), value));
    wait_core_ready(1'b1);
    read_counter_live(5, FAILS, 1, 1, value);

    wait_case(400);
    drain(40);
    check_counters("counters after APB resets");
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [10] = '{12'h00C, 12'h010, 12'h040, 12'h0FC, 12'h180, 12'h184, 12'h1FC, 12'h200,
                                   12'h800, 12'hFFC};
    logic [31:0] value;
    logic [31:0] seen [32];
    bit error;
    int waits;
    longint clear_first;
    longint clear_last;
    longint now_edge;
    int fails_clear;
    int results_clear;
    bring_up();
    wait_core_ready(1'b1);

    // identification and status
    expect_read(ADDR_ID, id_value(), 1'b0, 1, "ID");
    expect_read(ADDR_ID | 12'h003, id_value(), 1'b0, 1, "ID with address bits 1:0 set");
    expect_read(ADDR_STATUS, 32'h1, 1'b0, 1, "STATUS");
    expect_read(ADDR_CONTROL, 32'h0, 1'b0, -1, "CONTROL read");
    expect_read(counter_address(0, FAILS), 32'h0, 1'b0, -1, "FAILS lane 0 after reset");
    expect_read(counter_address(7, SKIPS) | 12'h002, 32'h0, 1'b0, -1, "SKIPS lane 7 after reset");

    // error responses
    foreach (unmapped[i]) expect_read(unmapped[i], 32'h0, 1'b1, -1, "unmapped address");
    expect_write(12'h00C, 32'h1, 4'hF, 1'b1, -1, "unmapped address");
    expect_write(12'h180, 32'h1, 4'hF, 1'b1, -1, "unmapped address");
    expect_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 1'b1, -1, "unmapped address");
    expect_write(ADDR_ID, 32'h0, 4'hF, 1'b1, -1, "write to ID");
    expect_write(ADDR_STATUS, 32'h0, 4'hF, 1'b1, -1, "write to STATUS");
    expect_read(ADDR_ID, id_value(), 1'b0, 1, "ID after a write");
    expect_read(ADDR_STATUS, 32'h1, 1'b0, 1, "STATUS after a write");

    // Counter writes and CONTROL writes that must not clear go in while lanes
    // count, and the counters read back show they had no effect.
    load_case("capture");
    idle_mode = IDLE_LANE;
    lane_idle = '{0, 1, 2, 3, 1, 0, 3, 2};
    ready_mode = READY_RANDOM;
    core_cycles(1);
    start_lanes();
    core_cycles(20);
    expect_write(counter_address(2, FAILS), 32'h1234, 4'hF, 1'b1, -1, "write to a counter");
    expect_write(counter_address(5, SKIPS), 32'h00AB_CDEF, 4'hF, 1'b1, -1, "write to a counter");
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hE, 1'b0, 1, "CONTROL write with strobe 0 low");
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFE, 4'hF, 1'b0, -1, "CONTROL write of 0");
    read_counter_live(2, FAILS, 1, 1, value);
    read_counter_live(5, SKIPS, 1, 1, value);
    read_counter_live(0, FAILS, 1, 1, value);

    // clear while every lane counts, then a counter read while it counts
    expect_write(ADDR_CONTROL, 32'h1, 4'h1, 1'b0, -1, "counter clear while counting");
    clear_first = apb_window_start - 4;
    clear_last = apb_window_end + 2;
    read_counter_live(0, FAILS, clear_first, clear_last, value);
    read_counter_live(2, FAILS, clear_first, clear_last, value);
    wait_case(400);
    drain(40);
    now_edge = core_edge;

    // One clear edge must explain every counter: the clear acts first, so a
    // counter keeps the count of the clear cycle and nothing before it.
    for (int index = 0; index < 32; index++) begin
      apb_read(counter_address(index / 4, index % 4), seen[index], error, waits);
      if (error) fail($sformatf("%s read answered SLVERR", counter_name(index)));
    end
    fails_clear = -1;
    results_clear = -1;
    for (longint c = clear_first; c <= clear_last; c++) begin
      bit fails_match = 1'b1;
      bit results_match = 1'b1;
      for (int index = 0; index < 32; index++) begin
        bit match;
        match = seen[index] == history_count(index / 4, index % 4, c, now_edge);
        if (index % 4 == FAILS) fails_match &= match;
        else results_match &= match;
      end
      if (fails_match && fails_clear < 0) fails_clear = int'(c);
      if (results_match && results_clear < 0) results_clear = int'(c);
    end
    if (fails_clear < 0 || results_clear < 0) begin
      string values = "";
      string group = "result";
      if (fails_clear < 0) group = "FAILS";
      for (int index = 0; index < 32; index++)
        values = {values, $sformatf(" %s %0d (%0d from edge %0d);", counter_name(index), seen[index],
                                    history_count(index / 4, index % 4, clear_first, now_edge), clear_first)};
      fail($sformatf("no single clear edge in %0d to %0d explains the %s counters:%s", clear_first, clear_last,
                     group, values));
    end

    // clear with the lanes idle
    expect_write(ADDR_CONTROL, 32'h1, 4'hF, 1'b0, -1, "counter clear");
    expect_read(counter_address(0, FAILS), 32'h0, 1'b0, -1, "FAILS lane 0 after the clear");
    expect_read(counter_address(3, RESULTS), 32'h0, 1'b0, -1, "RESULTS lane 3 after the clear");
    expect_read(counter_address(6, UNREP), 32'h0, 1'b0, -1, "UNREP lane 6 after the clear");
    expect_read(counter_address(1, SKIPS), 32'h0, 1'b0, -1, "SKIPS lane 1 after the clear");

    // core registers while the core is seen in reset
    core_cycles(1);
    rst_n = 1'b0;
    wait_core_ready(1'b0);
    expect_read(counter_address(4, FAILS), 32'h0, 1'b1, 1, "counter read while the core is seen in reset");
    expect_write(ADDR_CONTROL, 32'h1, 4'h1, 1'b1, 1, "CONTROL write while the core is seen in reset");
    expect_write(counter_address(4, FAILS), 32'h1, 4'hF, 1'b1, -1, "counter write while the core is seen in reset");
    expect_read(ADDR_ID, id_value(), 1'b0, 1, "ID while the core is seen in reset");
    core_cycles(2);
    rst_n = 1'b1;
    wait_core_ready(1'b1);
    expect_read(counter_address(4, FAILS), 32'h0, 1'b0, -1, "FAILS lane 4 after the core reset");
  endtask

  task automatic run_test_exit();
    bring_up();
    wait_core_ready(1'b1);

    // test setup: resets low and clocks stopped while test_mode changes
    core_cycles(2);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    hold_inputs = 1'b0;
    core_cycles(4);
    enter_test_mode(1'b1);
    scan_in = '1;
    repeat (300) @(posedge scan_clk0);
    leave_test_mode();

    // Both resets stay low for four edges of each clock. The block holds scan
    // data until its reset synchronizers have seen two edges, so res_ready
    // and the lanes wait for that.
    scan_in = '0;
    wait (core_low_index >= 2 && apb_low_index >= 2);
    hold_inputs = 1'b1;
    wait (core_low_index >= 4 && apb_low_index >= 4);
    apb_cycles(1);
    apb_presetn = 1'b1;
    core_cycles(3);
    rst_n = 1'b1;
    core_cycles(60);
    if (results_taken != 0) fail("results appeared after leaving test mode");
    expect_read(ADDR_ID, id_value(), 1'b0, 1, "ID after leaving test mode");
    wait_core_ready(1'b1);
    run_case("short", 200);
    check_counters("short counters after leaving test mode");
  endtask

  task automatic run_capture();
    // test_mode rises before any clock edge, scan_en stays low
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    hold_inputs = 1'b0;
    enter_test_mode(1'b0);
    wait (core_low_index >= 2 && apb_low_index >= 2);
    hold_inputs = 1'b1;
    wait (core_low_index >= 5);
    apb_cycles(1);
    apb_presetn = 1'b1;
    core_cycles(1);
    rst_n = 1'b1;
    wait_core_ready(1'b1);
    expect_read(ADDR_ID, id_value(), 1'b0, 1, "ID in capture mode");
    // The full hold of the random ready phases lasts 256 edges, longer than
    // the usual 200 without a transfer.
    ready_mode = READY_RANDOM;
    run_case("capture", 400);
    check_counters("capture counters");
  endtask

  task automatic run_shift();
    logic [31:0] draw;
    // Functional inputs are held active, so any leak through scan_en shows.
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    hold_inputs = 1'b0;
    enter_test_mode(1'b1);
    repeat (6) @(posedge scan_clk0);
    #(port_drive);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    bench_drives = 1'b0;
    fail_valid = '1;
    fail_data = {8{24'h80_0000}};
    res_ready = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b1;
    apb_paddr = ADDR_ID;

    // Each group's chains change 0.6 ns after that group's own edge.
    repeat (2000) begin
      @(posedge scan_clk0);
      for (int group = 0; group < 4; group++) begin
        #((group == 0) ? 0.6 : scan_quarter);
        draw = next_random();
        for (int chain = 0; chain < 18; chain++)
          if ((chain < 16 && (chain / 2) % 4 == group) || (chain >= 16 && group == 0))
            scan_in[chain] = draw[chain];
      end
    end
    @(posedge scan_clk0);
    #(port_drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    core_cycles(2);
  endtask

  // watchdog
  initial begin : watchdog
    wait (setup_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.833;
    if ($value$plusargs("cases=%s", cases_dir)) ;
    if ($value$plusargs("seed=%d", seed)) lfsr = (seed == 0) ? 32'h1 : 32'(seed);
    trace = $test$plusargs("trace");
    if (test_name == "count") watchdog_ns = 1000000.0;
    clk_high = real'(longint'(clk_period * 500.0 + 0.5)) / 1000.0;
    clk_low = clk_period - clk_high;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_run[lane] = 1'b0;
      lane_delay[lane] = 0;
      lane_idle[lane] = 0;
      repeat_index[lane] = -1;
      repeat_left[lane] = 0;
      in_count[lane] = 0;
      out_count[lane] = 0;
      out_index[lane] = 0;
      last_take[lane] = 0;
      lane_index[lane] = 0;
      lane_took[lane] = 1'b0;
      lane_offer[lane] = 1'b0;
      closing_head[lane] = 0;
      closing_tail[lane] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_accept[i] = '0;
      history_result[i] = '0;
    end
    load_regions();
    set_port_timing();
    if (test_name == "capture" || test_name == "shift") begin
      clk_run = 1'b0;
      pclk_run = 1'b0;
    end
    setup_done = 1'b1;
    $display("run %s, clk period %0.3f ns", test_name, clk_period);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "directed": run_directed();
      "stalls": run_stalls();
      "skip": run_skip();
      "random": run_random();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      "test_exit": run_test_exit();
      "capture": run_capture();
      "shift": run_shift();
      "count": run_count();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("FIGURE cycles %0d", core_edge);
    $display("run %s: %0d results checked, latency %0d to %0d cycles", test_name, results_taken,
             (results_taken > 0) ? latency_best : 0, latency_worst);
    finish_run();
  end

endmodule
