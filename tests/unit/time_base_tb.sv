module time_base_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] cycle_len = 20'd0;
  logic        schedule_enable = 1'b0;
  logic [15:0] offset_step = 16'd0;
  logic        offset_step_valid = 1'b0;
  logic        half_request = 1'b0;
  logic [31:0] now;
  logic [31:0] cycle_start;
  logic [31:0] next_start;
  logic [31:0] prev_start;
  logic        cycle_wrap;
  logic        active_half;
  logic        next_half;
  logic [31:0] sync_time;

  always #5 clk = ~clk;

  time_base u_dut (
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
    .prev_start        (prev_start),
    .cycle_wrap        (cycle_wrap),
    .active_half       (active_half),
    .next_half         (next_half),
    .sync_time         (sync_time)
  );

  // reference, written from the plain rules
  logic [31:0] model_now = '0;
  logic        model_running = 1'b0;
  logic [31:0] model_cycle_start = '0;
  logic [31:0] model_next_start = '0;
  logic [31:0] model_prev_start = '0;
  logic        model_wrap = 1'b0;
  logic        model_active_half = 1'b0;
  logic        model_next_half = 1'b0;
  logic [31:0] model_pending = '0;
  logic [31:0] model_scheduled = '0;
  logic [31:0] model_step_sum = '0;

  int failures = 0;
  int boundaries = 0;
  int stepped_boundaries = 0;
  int starts = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      failures++;
      if (failures < 10) begin
        $display("FAIL %s at %0t: %h, expected %h", what, $time, seen, expected);
      end
    end
  endtask

  always @(posedge clk) begin
    logic        run_request;
    logic [31:0] now_next;
    logic [31:0] length;
    if (rst_n) begin
      check("now", now, model_now);
      check("cycle_start", cycle_start, model_cycle_start);
      check("next_start", next_start, model_next_start);
      check("prev_start", prev_start, model_prev_start);
      check("cycle_wrap", {31'd0, cycle_wrap}, {31'd0, model_wrap});
      check("active_half", {31'd0, active_half}, {31'd0, model_active_half});
      check("next_half", {31'd0, next_half}, {31'd0, model_next_half});
      check("sync_time", sync_time, model_now + model_step_sum);
      if (cycle_wrap && now != cycle_start) begin
        failures++;
        $display("FAIL wrap off the start at %0t", $time);
      end

      run_request = schedule_enable && cycle_len != 0;
      now_next = model_now + 1;
      length = {12'd0, cycle_len};
      model_wrap = 1'b0;
      if (run_request && !model_running) begin
        starts++;
        model_cycle_start = now_next;
        model_prev_start = now_next - length;
        model_next_start = now_next + length;
        model_active_half = half_request;
        model_next_half = half_request;
        model_scheduled = '0;
      end else if (model_running && now_next == model_next_start) begin
        boundaries++;
        if (model_scheduled != 0) begin
          stepped_boundaries++;
        end
        model_wrap = 1'b1;
        model_step_sum = model_step_sum + model_scheduled;
        model_prev_start = model_cycle_start;
        model_cycle_start = model_next_start;
        model_next_start = model_next_start + length + model_pending;
        model_active_half = model_next_half;
        model_next_half = half_request;
        model_scheduled = model_pending;
        model_pending = '0;
      end
      if (offset_step_valid) begin
        model_pending = {{16{offset_step[15]}}, offset_step};
      end
      model_running = run_request;
      model_now = now_next;
    end
  end

  // stimulus
  task automatic run_random(input int cycles, input int length_low, input int length_high, input int step_limit);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      offset_step_valid = 1'b0;
      if ($urandom_range(999) < 3) begin
        cycle_len = 20'($urandom_range(length_high, length_low));
      end
      if ($urandom_range(999) < 2) begin
        schedule_enable = ~schedule_enable;
      end
      if ($urandom_range(99) < 3) begin
        half_request = ~half_request;
      end
      if ($urandom_range(99) < 2) begin
        offset_step = 16'($signed($urandom_range(2 * step_limit)) - step_limit);
        offset_step_valid = 1'b1;
      end
    end
    @(negedge clk);
    offset_step_valid = 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // cycle length 1 and 2 take a boundary every cycle or every other one
    cycle_len = 20'd1;
    schedule_enable = 1'b1;
    repeat (20) @(negedge clk);
    cycle_len = 20'd2;
    repeat (20) @(negedge clk);
    schedule_enable = 1'b0;
    repeat (5) @(negedge clk);

    // steps and half switches on short cycles
    cycle_len = 20'd40;
    schedule_enable = 1'b1;
    run_random(60000, 8, 80, 6);

    // a cycle_len of 0 stops the boundaries
    cycle_len = 20'd0;
    repeat (200) @(negedge clk);
    if (cycle_wrap) begin
      failures++;
    end
    cycle_len = 20'd300;
    schedule_enable = 1'b1;
    run_random(60000, 200, 2000, 150);

    repeat (10) @(negedge clk);
    if (boundaries < 500 || stepped_boundaries < 50 || starts < 5) begin
      failures++;
      $display("FAIL too little exercised: %0d boundaries, %0d stepped, %0d starts",
               boundaries, stepped_boundaries, starts);
    end
    if (failures == 0) begin
      $display("PASS time_base: %0d boundaries, %0d stepped, %0d starts", boundaries, stepped_boundaries, starts);
    end else begin
      $display("FAIL time_base: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
