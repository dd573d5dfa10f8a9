module schedule_walker
  import wtts_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [31:0] now,
  input  logic [31:0] cycle_start,
  input  logic [31:0] next_start,
  input  logic [31:0] after_start,
  input  logic [19:0] cycle_len,
  input  logic        cycle_wrap,
  input  logic        active_half,
  input  logic        next_half,
  input  logic [7:0]  dispatch_count [2],
  output logic        sched_req,
  output logic [8:0]  sched_addr,
  input  logic        sched_gnt,
  input  logic        sched_valid,
  input  logic [31:0] sched_data,
  output logic        pt_valid [PORTS],
  input  logic        pt_ready [PORTS],
  output logic [31:0] pt_time [PORTS],
  output logic [8:0]  pt_flow [PORTS],
  output logic [31:0] horizon [PORTS]
);

  localparam int LOOKAHEAD = 32768;
  localparam int LATE_MARGIN = 2;

  typedef enum logic [1:0] {
    POSITION_FETCH,
    POSITION_HOLD,
    POSITION_OFFER,
    POSITION_WAIT
  } position_state_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_LOOK,
    WALK_REQUEST,
    WALK_READ,
    WALK_DISTANCE,
    WALK_DECIDE
  } walk_state_t;

  // read positions, one per port
  position_state_t position_state [PORTS];
  logic [7:0]      entry_index [PORTS];
  logic            ahead [PORTS];
  logic            restart [PORTS];
  logic            follow_now [PORTS];

  // shared walk
  walk_state_t walk_state;
  logic        running;
  logic        cancel;
  logic [2:0]  selected;
  logic [31:0] entry_time;
  logic [31:0] entry_distance;
  logic        entry_mine;
  logic [8:0]  entry_flow;

  logic        run_request;
  logic        start;
  logic [31:0] idle_horizon;
  logic        schedule_empty;
  logic [31:0] empty_horizon;
  logic        work [PORTS];
  logic        pick_found;
  logic [2:0]  pick;
  logic [2:0]  candidate;

  assign run_request = enable & (cycle_len != '0);
  assign start = run_request & ~running;
  // one ahead, since the horizon is seen a cycle later
  assign idle_horizon = now + 32'(LOOKAHEAD + 1);
  assign schedule_empty = (dispatch_count[0] == '0) & (dispatch_count[1] == '0);
  // an empty half looks no further than the end of its cycle while the other
  // half holds entries, since the cycle after it may use that half
  assign empty_horizon = (!schedule_empty && $signed(after_start - idle_horizon) < 0) ? after_start : idle_horizon;

  for (genvar p = 0; p < PORTS; p++) begin : g_work
    assign work[p] = running & ((position_state[p] == POSITION_FETCH) | (position_state[p] == POSITION_HOLD));
    assign pt_time[p] = horizon[p];
  end

  // round robin over ports with work
  always_comb begin
    pick_found = 1'b0;
    pick = selected;
    candidate = selected;
    for (int step = 0; step < PORTS; step++) begin
      candidate = candidate + 3'd1;
      if (!pick_found && work[candidate]) begin
        pick_found = 1'b1;
        pick = candidate;
      end
    end
  end

  // selected position, taken at the pick
  logic        look_ahead;
  logic        look_restart;
  logic        look_hold;
  logic [7:0]  look_index;
  logic        look_half;
  logic [7:0]  look_count;
  logic        look_at_end;
  logic [31:0] look_base;
  logic [7:0]  selected_index;
  logic [19:0] entry_offset;

  assign look_half = look_ahead ? next_half : active_half;
  assign look_count = dispatch_count[look_half];
  assign look_at_end = look_index >= look_count;
  assign look_base = look_ahead ? next_start : cycle_start;
  assign selected_index = entry_index[selected];
  assign entry_offset = sched_data[19:0];

  // late and far entries
  logic late;
  logic far;

  assign late = $signed(entry_distance) < LATE_MARGIN;
  assign far = $signed(entry_distance) > LOOKAHEAD;

  // write back to the selected position
  logic            write_request;
  logic            write_restart;
  logic            write_enable;
  position_state_t write_state;
  logic [7:0]      write_index;
  logic            write_ahead;
  logic [31:0]     write_horizon;
  logic            write_follow;
  logic            write_offer;
  logic            write_flow;

  always_comb begin
    write_request = 1'b0;
    write_restart = 1'b0;
    write_state = POSITION_FETCH;
    write_index = selected_index;
    write_ahead = ahead[selected];
    write_horizon = entry_time;
    write_follow = 1'b0;
    write_offer = 1'b0;
    write_flow = 1'b0;
    if (walk_state == WALK_LOOK) begin
      if (look_restart) begin
        write_request = 1'b1;
        write_restart = 1'b1;
        write_index = '0;
        write_ahead = 1'b0;
        write_horizon = cycle_start;
      end else if (!look_hold && look_at_end) begin
        write_request = 1'b1;
        if (!look_ahead) begin
          write_index = '0;
          write_ahead = 1'b1;
          write_horizon = next_start;
        end else begin
          write_state = POSITION_WAIT;
          write_horizon = (look_count == '0) ? empty_horizon : after_start;
          write_follow = look_count == '0;
        end
      end
    end else if (walk_state == WALK_DECIDE) begin
      write_request = 1'b1;
      if (entry_mine && !late && !far) begin
        write_state = POSITION_OFFER;
        write_offer = 1'b1;
        write_flow = 1'b1;
      end else if (entry_mine && !late) begin
        write_state = POSITION_HOLD;
        write_flow = 1'b1;
      end else begin
        write_index = selected_index + 8'd1;
      end
    end
  end

  // a write that meets a boundary is dropped and the step is done again
  assign write_enable = write_request & running & ~cancel & ~cycle_wrap & (write_restart | ~restart[selected]);

  // walk sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      running <= 1'b0;
      cancel <= 1'b0;
      selected <= 3'(PORTS - 1);
      sched_req <= 1'b0;
      sched_addr <= '0;
    end else begin
      running <= run_request;
      if (!running && walk_state != WALK_IDLE) begin
        cancel <= 1'b1;
      end
      case (walk_state)
        WALK_IDLE: begin
          cancel <= 1'b0;
          if (pick_found && !cycle_wrap) begin
            selected <= pick;
            walk_state <= WALK_LOOK;
          end
        end
        WALK_LOOK: begin
          if (cycle_wrap || !running || look_restart) begin
            walk_state <= WALK_IDLE;
          end else if (look_hold) begin
            walk_state <= WALK_DISTANCE;
          end else if (look_at_end) begin
            walk_state <= WALK_IDLE;
          end else begin
            sched_req <= 1'b1;
            sched_addr <= {look_half, 1'b1, look_index[6:0]};
            walk_state <= WALK_REQUEST;
          end
        end
        WALK_REQUEST: begin
          if (sched_gnt) begin
            sched_req <= 1'b0;
            walk_state <= WALK_READ;
          end
        end
        WALK_READ: begin
          if (sched_valid) begin
            walk_state <= WALK_DISTANCE;
          end
        end
        WALK_DISTANCE: begin
          walk_state <= WALK_DECIDE;
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  // a pick is not made at a boundary, which would change the position under it
  always_ff @(posedge clk) begin
    if (walk_state == WALK_IDLE && pick_found && !cycle_wrap) begin
      look_ahead <= ahead[pick];
      look_restart <= restart[pick];
      look_hold <= position_state[pick] == POSITION_HOLD;
      look_index <= entry_index[pick];
    end
  end

  // entry time and its distance from now
  always_ff @(posedge clk) begin
    if (walk_state == WALK_LOOK) begin
      entry_time <= look_hold ? horizon[selected] : look_base;
      entry_mine <= 1'b1;
      entry_flow <= pt_flow[selected];
    end else if (walk_state == WALK_READ && sched_valid) begin
      entry_time <= entry_time + 32'(entry_offset);
      entry_mine <= sched_data[31:29] == selected;
      entry_flow <= sched_data[28:20];
    end

    // now moves on by one before the decision
    if (walk_state == WALK_DISTANCE) begin
      entry_distance <= entry_time + ~now;
    end
  end

  // positions
  for (genvar p = 0; p < PORTS; p++) begin : g_position
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position_state[p] <= POSITION_FETCH;
        entry_index[p] <= '0;
        ahead[p] <= 1'b0;
        restart[p] <= 1'b0;
        follow_now[p] <= 1'b0;
        pt_valid[p] <= 1'b0;
        horizon[p] <= '0;
      end else if (!running) begin
        position_state[p] <= POSITION_FETCH;
        entry_index[p] <= '0;
        ahead[p] <= 1'b0;
        restart[p] <= 1'b0;
        follow_now[p] <= 1'b0;
        pt_valid[p] <= 1'b0;
        // at a start no entry has been read yet, so nothing later than now is promised
        horizon[p] <= start ? now : idle_horizon;
      end else begin
        if (write_enable && selected == 3'(p)) begin
          position_state[p] <= write_state;
          entry_index[p] <= write_index;
          ahead[p] <= write_ahead;
          follow_now[p] <= write_follow;
          pt_valid[p] <= write_offer;
          horizon[p] <= write_horizon;
          if (write_restart) begin
            restart[p] <= 1'b0;
          end
        end

        // point taken
        if (pt_valid[p] && pt_ready[p]) begin
          pt_valid[p] <= 1'b0;
          position_state[p] <= POSITION_FETCH;
          if (!restart[p]) begin
            entry_index[p] <= entry_index[p] + 8'd1;
          end
        end

        // the next cycle becomes current and the old one is abandoned
        if (cycle_wrap) begin
          if (ahead[p]) begin
            ahead[p] <= 1'b0;
            if (position_state[p] == POSITION_WAIT) begin
              position_state[p] <= POSITION_FETCH;
              follow_now[p] <= 1'b0;
            end
          end else begin
            restart[p] <= 1'b1;
            if (position_state[p] == POSITION_HOLD) begin
              position_state[p] <= POSITION_FETCH;
            end
          end
        end

        // a waiting position follows a step or length written after it stopped
        if (position_state[p] == POSITION_WAIT) begin
          horizon[p] <= follow_now[p] ? empty_horizon : after_start;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_enable && write_flow && selected == 3'(p)) begin
        pt_flow[p] <= entry_flow;
      end
    end
  end

endmodule
