module time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] cycle_len,
  input  logic        schedule_enable,
  input  logic [15:0] offset_step,
  input  logic        offset_step_valid,
  input  logic        half_request,
  output logic [31:0] now,
  output logic [31:0] cycle_start,
  output logic [31:0] next_start,
  output logic [31:0] after_start,
  output logic [31:0] prev_start,
  output logic        cycle_wrap,
  output logic        active_half,
  output logic        next_half,
  output logic [31:0] sync_time
);

  logic        running;
  logic        wrap_due;
  logic [15:0] step_pending;
  logic [15:0] step_scheduled;

  logic        run_request;
  logic        start;
  logic        boundary;
  logic        wrap_due_next;
  logic [31:0] now_next;
  logic [31:0] length;
  logic [31:0] pending_wide;
  logic [31:0] scheduled_wide;
  logic [31:0] sync_step;

  assign run_request = schedule_enable & (cycle_len != '0);
  assign start = run_request & ~running;
  assign boundary = wrap_due;
  assign now_next = now + 32'd1;
  assign length = {12'd0, cycle_len};
  assign pending_wide = {{16{step_pending[15]}}, step_pending};
  assign scheduled_wide = {{16{step_scheduled[15]}}, step_scheduled};
  assign sync_step = boundary ? scheduled_wide : '0;

  // boundary one cycle ahead
  always_comb begin
    if (start) begin
      wrap_due_next = cycle_len == 20'd1;
    end else if (boundary) begin
      wrap_due_next = length == (32'd1 - pending_wide);
    end else begin
      wrap_due_next = (now + 32'd2) == next_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      sync_time <= '0;
      running <= 1'b0;
      wrap_due <= 1'b0;
      cycle_wrap <= 1'b0;
      cycle_start <= '0;
      next_start <= '0;
      after_start <= '0;
      prev_start <= '0;
      active_half <= 1'b0;
      next_half <= 1'b0;
      step_pending <= '0;
      step_scheduled <= '0;
    end else begin
      now <= now_next;
      sync_time <= sync_time + 32'd1 + sync_step;
      running <= run_request;
      wrap_due <= run_request & wrap_due_next;
      cycle_wrap <= boundary;

      // cluster cycle
      if (start) begin
        prev_start <= now_next - length;
        cycle_start <= now_next;
        next_start <= now_next + length;
        active_half <= half_request;
        next_half <= half_request;
        step_scheduled <= '0;
      end else if (boundary) begin
        prev_start <= cycle_start;
        cycle_start <= next_start;
        next_start <= next_start + length + pending_wide;
        active_half <= next_half;
        next_half <= half_request;
        step_scheduled <= step_pending;
      end

      // start of the cycle after next with any pending step, a cycle behind its inputs
      after_start <= next_start + length + pending_wide;

      // a write in the last cycle before a boundary waits for the following one
      if (offset_step_valid) begin
        step_pending <= offset_step;
      end else if (boundary) begin
        step_pending <= '0;
      end
    end
  end

endmodule
