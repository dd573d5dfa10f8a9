module schedule_walker_tb;

  import wtts_pkg::*;

  localparam int LOOKAHEAD = 32768;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] cycle_len = 20'd0;
  logic        schedule_enable = 1'b0;
  logic [15:0] offset_step = 16'd0;
  logic        offset_step_valid = 1'b0;
  logic        half_request = 1'b0;
  logic [7:0]  dispatch_count [2];

  logic [31:0] now;
  logic [31:0] cycle_start;
  logic [31:0] next_start;
  logic [31:0] after_start;
  logic [31:0] prev_start;
  logic        cycle_wrap;
  logic        active_half;
  logic        next_half;
  logic [31:0] sync_time;

  logic        sched_req;
  logic [8:0]  sched_addr;
  logic        sched_gnt;
  logic        sched_valid;
  logic [31:0] sched_data;
  logic        pt_valid [PORTS];
  logic        pt_ready [PORTS];
  logic [31:0] pt_time [PORTS];
  logic [8:0]  pt_flow [PORTS];
  logic [31:0] horizon [PORTS];

  always #5 clk = ~clk;

  time_base u_time_base (
    .clk               (clk),
    .rst_n             (rst_n),
    .cycle_len         (cycle_len),
    .schedule_enable   (schedule_enable),
    .offset_step       (offset_step),
    .offset_step_valid (offset_step_valid),
    .half_request      (half_request),
    .now               (now),
    .cycle_start       (cycle_start),
    .next_start        (next_start),
    .after_start       (after_start),
    .prev_start        (prev_start),
    .cycle_wrap        (cycle_wrap),
    .active_half       (active_half),
    .next_half         (next_half),
    .sync_time         (sync_time)
  );

  schedule_walker u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (schedule_enable),
    .now            (now),
    .cycle_start    (cycle_start),
    .next_start     (next_start),
    .after_start    (after_start),
    .cycle_len      (cycle_len),
    .cycle_wrap     (cycle_wrap),
    .active_half    (active_half),
    .next_half      (next_half),
    .dispatch_count (dispatch_count),
    .sched_req      (sched_req),
    .sched_addr     (sched_addr),
    .sched_gnt      (sched_gnt),
    .sched_valid    (sched_valid),
    .sched_data     (sched_data),
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready),
    .pt_time        (pt_time),
    .pt_flow        (pt_flow),
    .horizon        (horizon)
  );

  // schedule memory with a random grant and data two cycles after it
  logic [31:0] schedule [512];
  logic        grant_allow = 1'b0;
  logic        read_pipe [2];
  logic [8:0]  read_addr;
  logic [31:0] read_data;

  assign sched_gnt = sched_req & grant_allow;
  assign sched_valid = read_pipe[1];
  assign sched_data = read_data;

  always @(posedge clk) begin
    read_pipe[0] <= sched_gnt;
    read_pipe[1] <= read_pipe[0];
    read_addr <= sched_addr;
    read_data <= schedule[read_addr];
  end

  // expected points per port
  typedef struct {
    logic [31:0] at;
    logic [8:0]  flow;
    bit          may_skip;
  } point_t;

  point_t      expected [PORTS][$];
  logic [31:0] held [PORTS][$];
  int          failures = 0;
  int          delivered = 0;
  int          skipped = 0;
  int          checks_idle = 0;
  int          held_far = 0;
  int          idle_cycles = 0;
  int          restarts = 0;
  int          holds = 0;
  int          follows = 0;
  int          stale = 0;
  int          dropped = 0;
  int          waits_bounded = 0;
  bit          bound_check = 1'b0;
  bit          stalled [PORTS];
  bit          lenient [PORTS];
  bit          monitor_running = 1'b0;
  bit          generate_both = 1'b0;
  logic [8:0]  last_addr;
  bit          last_waiting = 1'b0;

  task automatic fail(input string what);
    failures++;
    if (failures < 12) begin
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic add_cycle(input logic [31:0] start, input logic half, input bit may_skip);
    int count;
    count = int'(dispatch_count[half]);
    for (int i = 0; i < count; i++) begin
      logic [31:0] word;
      point_t      point;
      word = schedule[256 * int'(half) + 128 + i];
      point.at = start + {12'd0, word[19:0]};
      point.flow = word[28:20];
      point.may_skip = may_skip;
      expected[word[31:29]].push_back(point);
    end
  endtask

  always @(posedge clk) begin
    bit run_request;
    if (rst_n) begin
      run_request = schedule_enable && cycle_len != 0;

      // request held until granted
      if (last_waiting && sched_addr != last_addr) begin
        fail("address moved before the grant");
      end
      last_waiting = sched_req && !sched_gnt;
      last_addr = sched_addr;

      if (generate_both) begin
        add_cycle(cycle_start, active_half, 1'b1);
        add_cycle(next_start, next_half, 1'b0);
        generate_both = 1'b0;
      end else if (monitor_running && cycle_wrap) begin
        add_cycle(next_start, next_half, 1'b0);
      end

      for (int p = 0; p < PORTS; p++) begin
        if (monitor_running) begin
          // points taken must come in order, none missing
          if (pt_valid[p] && pt_ready[p] && lenient[p] && $signed(pt_time[p] - now) < 0) begin
            stale++;
          end else if (pt_valid[p] && pt_ready[p]) begin
            while (lenient[p] && expected[p].size() > 0 && $signed(expected[p][0].at - pt_time[p]) < 0) begin
              void'(expected[p].pop_front());
              dropped++;
            end
            while (expected[p].size() > 0 && expected[p][0].may_skip
                   && (expected[p][0].at != pt_time[p] || expected[p][0].flow != pt_flow[p])
                   && $signed(expected[p][0].at - now) < 2) begin
              void'(expected[p].pop_front());
              skipped++;
            end
            if (expected[p].size() == 0) begin
              fail($sformatf("port %0d point %h not expected", p, pt_time[p]));
            end else if (expected[p][0].at != pt_time[p] || expected[p][0].flow != pt_flow[p]) begin
              fail($sformatf("port %0d point %h flow %0d, expected %h flow %0d", p, pt_time[p], pt_flow[p],
                             expected[p][0].at, expected[p][0].flow));
              void'(expected[p].pop_front());
            end else begin
              if ($signed(pt_time[p] - now) < 0) begin
                fail($sformatf("port %0d point %h taken late at %h", p, pt_time[p], now));
              end
              void'(expected[p].pop_front());
              delivered++;
              held[p].push_back(pt_time[p]);
            end
          end

          // a point is offered within the lookahead
          if (pt_valid[p] && $signed(pt_time[p] - now) > LOOKAHEAD) begin
            fail($sformatf("port %0d point %h offered too early at %h", p, pt_time[p], now));
          end

          // nothing before the horizon is left behind
          if (expected[p].size() > 0 && $signed(horizon[p] - expected[p][0].at) > 0) begin
            if (!expected[p][0].may_skip) begin
              fail($sformatf("port %0d horizon %h past point %h", p, horizon[p], expected[p][0].at));
            end
          end

          // a point whose time passed untaken is missed
          if (expected[p].size() > 0 && $signed(expected[p][0].at - now) < -2) begin
            if (lenient[p]) begin
              dropped++;
            end else if (!expected[p][0].may_skip) begin
              fail($sformatf("port %0d point %h missed", p, expected[p][0].at));
            end else begin
              skipped++;
            end
            void'(expected[p].pop_front());
          end

          // with no step pending the cycle after next starts one length after the next one
          if (bound_check && u_dut.position_state[p] == 2'd3) begin
            if ($signed(horizon[p] - (next_start + {12'd0, cycle_len})) > 0) begin
              fail($sformatf("port %0d waiting horizon %h past the cycle after next at %h", p, horizon[p],
                             next_start + {12'd0, cycle_len}));
            end
            waits_bounded++;
          end

          while (held[p].size() > 0 && $signed(held[p][0] - now) <= 0) begin
            void'(held[p].pop_front());
          end
          if (held[p].size() == 4) begin
            held_far++;
          end
        end else begin
          expected[p].delete();
          held[p].delete();
          if (pt_valid[p] && idle_cycles > 1) begin
            fail("point offered while disabled");
          end
        end

        // the disabled horizon
        if (idle_cycles > 2) begin
          if (horizon[p] != now + LOOKAHEAD) begin
            fail($sformatf("port %0d idle horizon %h at %h", p, horizon[p], now));
          end
          checks_idle++;
        end
      end

      // cases reached inside
      if (u_dut.write_enable && u_dut.write_restart) begin
        restarts++;
      end
      if (u_dut.write_enable && u_dut.write_state == 2'd1) begin
        holds++;
      end
      if (u_dut.write_enable && u_dut.write_follow) begin
        follows++;
      end

      if (run_request && !monitor_running) begin
        generate_both = 1'b1;
      end
      idle_cycles = run_request ? 0 : idle_cycles + 1;
      monitor_running = run_request;
    end
  end

  // dispatchers hold four points and drop each at its time
  always @(negedge clk) begin
    grant_allow <= $urandom_range(99) < 60;
    for (int p = 0; p < PORTS; p++) begin
      pt_ready[p] <= held[p].size() < 4 && $urandom_range(99) < 80 && !stalled[p];
    end
  end

  // schedules
  task automatic fill_half(input int half, input int count, input int length, input int low);
    int offsets [$];
    for (int i = 0; i < count; i++) begin
      int offset;
      do begin
        offset = $urandom_range(length - 1, low);
      end while (offset inside {offsets});
      offsets.push_back(offset);
    end
    offsets.sort();
    for (int i = 0; i < 128; i++) begin
      schedule[256 * half + 128 + i] = '0;
    end
    for (int i = 0; i < count; i++) begin
      logic [2:0] port;
      port = ($urandom_range(99) < 30) ? 3'd5 : 3'($urandom_range(7));
      if (port == 3'd6) begin
        port = 3'd7;
      end
      schedule[256 * half + 128 + i] = {port, 9'($urandom_range(511)), 20'(offsets[i])};
    end
    dispatch_count[half] = 8'(count);
  endtask

  task automatic run(input int cycles, input bit steps, input bit halves, input int stall_port);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      offset_step_valid = 1'b0;
      if (steps && $urandom_range(999) < 2) begin
        offset_step = 16'($urandom_range(60));
        offset_step_valid = 1'b1;
      end
      if (halves && $urandom_range(9999) < 5) begin
        half_request = ~half_request;
      end
      if (stall_port >= 0 && $urandom_range(9999) < 2) begin
        stalled[stall_port] = ~stalled[stall_port];
        lenient[stall_port] = 1'b1;
      end
    end
    @(negedge clk);
    offset_step_valid = 1'b0;
  endtask

  task automatic stop();
    @(negedge clk);
    schedule_enable = 1'b0;
    repeat (40) @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      stalled[p] = 1'b0;
      lenient[p] = 1'b0;
    end
  endtask

  initial begin
    dispatch_count[0] = 8'd0;
    dispatch_count[1] = 8'd0;
    for (int i = 0; i < 512; i++) begin
      schedule[i] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (50) @(negedge clk);

    // short cycles, both halves, steps and switches
    fill_half(0, 20, 4000, 900);
    fill_half(1, 40, 4000, 900);
    cycle_len = 20'd4000;
    schedule_enable = 1'b1;
    run(200000, 1'b1, 1'b1, -1);
    run(200000, 1'b1, 1'b1, 5);
    stop();

    // a full half of 128 entries on the longest walk
    fill_half(0, 128, 30000, 12000);
    fill_half(1, 0, 30000, 12000);
    cycle_len = 20'd30000;
    half_request = 1'b0;
    schedule_enable = 1'b1;
    run(150000, 1'b0, 1'b0, -1);
    half_request = 1'b1;
    run(100000, 1'b0, 1'b0, -1);
    stop();

    // long cycles stop at the lookahead
    fill_half(0, 24, 90000, 3000);
    fill_half(1, 6, 90000, 3000);
    cycle_len = 20'd90000;
    half_request = 1'b0;
    schedule_enable = 1'b1;
    run(400000, 1'b1, 1'b1, -1);
    stop();

    // one empty half on cycles shorter than the lookahead, the halves switching
    for (int round = 0; round < 2; round++) begin
      fill_half(round, 0, 16384, 900);
      fill_half(1 - round, 30, round == 0 ? 16384 : 26000, 900);
      cycle_len = round == 0 ? 20'd16384 : 20'd26000;
      half_request = 1'b0;
      // a step left pending by the runs before would move the bound, so it is written away
      @(negedge clk);
      offset_step = 16'd0;
      offset_step_valid = 1'b1;
      @(negedge clk);
      offset_step_valid = 1'b0;
      schedule_enable = 1'b1;
      bound_check = 1'b1;
      run(120000, 1'b0, 1'b1, -1);
      bound_check = 1'b0;
      stop();
    end

    // no entries at all
    fill_half(0, 0, 90000, 3000);
    fill_half(1, 0, 90000, 3000);
    schedule_enable = 1'b1;
    run(5000, 1'b0, 1'b0, -1);
    for (int p = 0; p < PORTS; p++) begin
      if (horizon[p] != now + LOOKAHEAD) begin
        fail($sformatf("port %0d horizon %h with no entries at %h", p, horizon[p], now));
      end
    end
    stop();

    if (delivered < 2000 || checks_idle < 100 || held_far == 0) begin
      fail($sformatf("too little exercised: %0d delivered, %0d idle checks, %0d full", delivered, checks_idle,
                     held_far));
    end
    if (waits_bounded < 10000) begin
      fail($sformatf("%0d waiting horizons checked against the cycle after next", waits_bounded));
    end
    if (restarts == 0 || holds == 0 || follows == 0) begin
      fail($sformatf("cases not reached: %0d restarts, %0d holds, %0d follows", restarts, holds, follows));
    end
    if (failures == 0 && skipped < 20) begin
      $display("PASS schedule_walker: %0d points, %0d skipped after a start, %0d restarts, %0d holds, %0d stale, %s",
               delivered, skipped, restarts, holds, stale, $sformatf("%0d bounded waits", waits_bounded));
    end else begin
      $display("FAIL schedule_walker: %0d failures, %0d points, %0d skipped", failures, delivered, skipped);
    end
    $finish;
  end

endmodule
