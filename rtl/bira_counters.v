// Per-lane event counters and the core side of the counter read handshake
//
// Each lane has four 32-bit wrapping counters: records accepted, results taken,
// and of those the unrepairable and the skipped ones. Results leave one at a
// time, so the three result counters of all lanes share one incrementer each.
// A change of the synchronized request toggle makes the core copy the addressed
// counter into the holding register, or clear every counter, and toggle its
// acknowledge in the cycle after it sees the change. Every event is registered
// before it reaches a clock gate's enable, so it counts in the cycle after it
// is taken at its port.
module bira_counters (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [7:0]  fail_accept,
  input  wire        result_accept,
  input  wire [2:0]  result_lane,
  input  wire [2:0]  result_status,
  input  wire        apb_rst_n,
  input  wire        request_toggle,
  input  wire [4:0]  request_address,
  input  wire        request_clear,
  output reg         ack_toggle,
  output reg         core_ready,
  output reg  [31:0] holding
);

  // APB domain reset and request toggle
  wire apb_running;
  wire request_synced;
  reg  request_last;

  bira_sync u_apb_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (apb_rst_n),
    .q     (apb_running)
  );

  bira_sync u_request_sync (
    .clk   (clk),
    .clear (~apb_running),
    .d     (request_toggle),
    .q     (request_synced)
  );

  // The last value follows the toggle through a core reset as well, so a
  // request that lands during the reset is dropped and never served late.
  always @(posedge clk) begin
    if (!apb_running) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request_synced;
    end
  end

  wire serve = (request_synced ^ request_last) & core_ready & apb_running;
  wire clear = serve & request_clear;

  // Acknowledge and ready flag. The first flop holds the same value as the
  // tile reset flops and is kept so that synthesis does not share one of them.
  reg ack_cleared;

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_cleared <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      ack_cleared <= 1'b1;
      core_ready <= ack_cleared;
    end
  end

  // The acknowledge holds through the core reset, then clears one cycle
  // before the ready flag rises, so the APB side has seen the reset before
  // the cleared value can reach it.
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= ack_toggle;
    end else if (!ack_cleared || !apb_running) begin
      ack_toggle <= 1'b0;
    end else if (serve) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // Events, registered once: a clock gate's enable is timed against the gate's
  // early clock, which the port budgets of fail_valid and res_ready leave no
  // room for within the cycle.
  reg [7:0] fail_event;
  reg       result_event;
  reg [2:0] event_lane;
  reg [2:0] event_status;

  always @(posedge clk) begin
    if (!rst_n) begin
      fail_event <= 8'd0;
      result_event <= 1'b0;
      event_lane <= 3'd0;
      event_status <= 3'd0;
    end else begin
      fail_event <= fail_accept;
      result_event <= result_accept;
      event_lane <= result_lane;
      event_status <= result_status;
    end
  end

  // counter banks
  wire [7:0]   result_hit;
  wire [7:0]   unrep_hit;
  wire [7:0]   skip_hit;
  wire [255:0] fails_all;
  wire [255:0] results_all;
  wire [255:0] unrep_all;
  wire [255:0] skips_all;

  wire unrepairable = (event_status != 3'd0) & (event_status < 3'd4);
  wire skipped = event_status == 3'd4;

  // shared incrementers of the result counters, with the lane picked by an
  // AND-OR over the one-hot hits, which maps far smaller than an indexed select
  reg [31:0] results_current;
  reg [31:0] unrep_current;
  reg [31:0] skips_current;
  integer    index;

  always @(*) begin
    results_current = 32'd0;
    unrep_current = 32'd0;
    skips_current = 32'd0;
    for (index = 0; index < 8; index = index + 1) begin
      results_current = results_current | (results_all[index * 32 +: 32] & {32{result_hit[index]}});
      unrep_current = unrep_current | (unrep_all[index * 32 +: 32] & {32{result_hit[index]}});
      skips_current = skips_current | (skips_all[index * 32 +: 32] & {32{result_hit[index]}});
    end
  end

  wire [31:0] results_next = results_current + 32'd1;
  wire [31:0] unrep_next = unrep_current + 32'd1;
  wire [31:0] skips_next = skips_current + 32'd1;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      reg  [31:0] fails;
      reg  [31:0] results;
      reg  [31:0] unrep;
      reg  [31:0] skips;
      wire        fails_clk;
      wire        results_clk;
      wire        unrep_clk;
      wire        skips_clk;

      // The counters clear one cycle after the core reset or the served clear,
      // from flops of their own beside the lane's gates. The synchronizer also
      // drives the ports, so its clock is balanced late, and its fanout left no
      // time for the gate enables; the served clear, from the ready flag and the
      // request toggles, missed them by 37.2 ps. Events keep rst_n, so no count
      // is lost or gained around a reset.
      // The gate enables have a copy of their own. The counters sit behind the
      // gates, so the clear needs hold buffers that the enables, timed against
      // the gates' early clock, cannot afford.
      reg lane_zero;
      reg gate_zero;

      (* keep *)
      always @(posedge clk) begin
        lane_zero <= clear | ~rst_n;
      end

      (* keep *)
      always @(posedge clk) begin
        gate_zero <= clear | ~rst_n;
      end

      wire zero = lane_zero;

      assign result_hit[lane] = result_event & (event_lane == lane);
      assign unrep_hit[lane] = result_hit[lane] & unrepairable;
      assign skip_hit[lane] = result_hit[lane] & skipped;

      // Each counter is clocked only when it counts or clears. A clear
      // keeps the count of its own cycle.
      bira_clock_gate u_fails_gate (
        .clk         (clk),
        .enable      (fail_event[lane] | gate_zero),
        .test_enable (scan_en),
        .gated_clk   (fails_clk)
      );

      always @(posedge fails_clk) begin
        if (zero) begin
          fails <= {31'd0, fail_event[lane]};
        end else begin
          fails <= fails + 32'd1;
        end
      end

      bira_clock_gate u_results_gate (
        .clk         (clk),
        .enable      (result_hit[lane] | gate_zero),
        .test_enable (scan_en),
        .gated_clk   (results_clk)
      );

      always @(posedge results_clk) begin
        if (zero) begin
          results <= {31'd0, result_hit[lane]};
        end else begin
          results <= results_next;
        end
      end

      bira_clock_gate u_unrep_gate (
        .clk         (clk),
        .enable      (unrep_hit[lane] | gate_zero),
        .test_enable (scan_en),
        .gated_clk   (unrep_clk)
      );

      always @(posedge unrep_clk) begin
        if (zero) begin
          unrep <= {31'd0, unrep_hit[lane]};
        end else begin
          unrep <= unrep_next;
        end
      end

      bira_clock_gate u_skips_gate (
        .clk         (clk),
        .enable      (skip_hit[lane] | gate_zero),
        .test_enable (scan_en),
        .gated_clk   (skips_clk)
      );

      always @(posedge skips_clk) begin
        if (zero) begin
          skips <= {31'd0, skip_hit[lane]};
        end else begin
          skips <= skips_next;
        end
      end

      assign fails_all[lane * 32 +: 32] = fails;
      assign results_all[lane * 32 +: 32] = results;
      assign unrep_all[lane * 32 +: 32] = unrep;
      assign skips_all[lane * 32 +: 32] = skips;
    end
  endgenerate

  // holding register, in APB address order: lane, then counter
  wire [1023:0] counter_map;
  wire [31:0]   read_select;
  reg  [31:0]   read_value;
  wire          holding_clk;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_map
      assign counter_map[lane * 128 +: 32] = fails_all[lane * 32 +: 32];
      assign counter_map[lane * 128 + 32 +: 32] = results_all[lane * 32 +: 32];
      assign counter_map[lane * 128 + 64 +: 32] = unrep_all[lane * 32 +: 32];
      assign counter_map[lane * 128 + 96 +: 32] = skips_all[lane * 32 +: 32];
    end
  endgenerate

  genvar counter;
  generate
    for (counter = 0; counter < 32; counter = counter + 1) begin : g_select
      assign read_select[counter] = request_address == counter;
    end
  endgenerate

  always @(*) begin
    read_value = 32'd0;
    for (index = 0; index < 32; index = index + 1) begin
      read_value = read_value | (counter_map[index * 32 +: 32] & {32{read_select[index]}});
    end
  end

  bira_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (serve & ~request_clear),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always @(posedge holding_clk) begin
    holding <= read_value;
  end

endmodule
