module policer
  import wtts_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // every check works on arrival stamps
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] now,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cycle_start,
  input  logic [31:0] prev_start,
  input  logic [19:0] cycle_len,
  input  logic [31:0] ct_marker,
  input  logic [8:0]  be_mask [PORTS],
  input  logic [15:0] rc_tolerance,
  input  logic [7:0]  window_widen,
  input  logic        active_half,

  input  logic        hdr_req [PORTS],
  input  logic [47:0] hdr_da [PORTS],
  input  logic [31:0] hdr_stamp [PORTS],
  output logic        hdr_gnt [PORTS],
  output logic        vd_valid [PORTS],
  output verdict_t    vd,

  input  logic        cm_req [SOURCES],
  // the source index stands in for the port
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t       cm_desc [SOURCES],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cm_ack [SOURCES],
  output logic        enq_valid,
  output desc_t       enq_desc,
  input  logic [3:0]  q_space [SOURCES],

  output logic        cfg_rd_req,
  output logic [8:0]  cfg_rd_addr,
  input  logic        cfg_rd_valid,
  // top bits of both entry words are free
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cfg_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        sched_req,
  output logic [8:0]  sched_addr,
  input  logic        sched_valid,
  // windows are 20-bit offsets
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] sched_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        st_req,
  output logic [1:0]  st_op,
  output logic [8:0]  st_flow,
  output logic [31:0] st_wdata,
  output logic [31:0] st_min_delta,
  input  logic        st_ack,
  input  logic        st_pass,
  input  logic [31:0] st_rdata,

  output logic        ch_req,
  output logic [7:0]  ch_head,
  output logic [4:0]  ch_cells,
  output logic [3:0]  ch_dec,
  input  logic        ch_gnt,

  output logic        viol_valid,
  output logic [2:0]  viol_port,
  output logic        ev_enq_drop,
  output logic [8:0]  ev_queue_drop
);

  typedef enum logic [2:0] {
    HEADER_IDLE,
    HEADER_TAKE,
    HEADER_LOOKUP,
    HEADER_REDUCE,
    HEADER_SEARCH
  } header_state_t;

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_START,
    COMMIT_CONFIG,
    COMMIT_CONFIG_WAIT,
    COMMIT_STATE,
    COMMIT_STATE_WAIT,
    COMMIT_ENQUEUE,
    COMMIT_RELEASE
  } commit_state_t;

  // header
  header_state_t header_state;
  logic [3:0]  header_last;
  logic [2:0]  header_port;
  logic [8:0]  header_waiting;
  logic [3:0]  header_choice;
  logic [47:0] take_da;
  logic [31:0] take_stamp;
  logic        take_critical;
  logic [15:0] header_tag;
  logic [31:0] header_stamp;
  logic [31:0] header_base;
  logic [31:0] header_before;
  logic        stamp_in_cycle;
  logic        header_cfg_done;
  logic        header_served;
  logic [2:0]  header_class;
  logic [8:0]  header_mask;
  logic [23:0] header_min_delta;
  logic [5:0]  header_first;
  logic [3:0]  header_last_window;
  logic        header_st_pending;
  logic        header_st_done;
  logic        header_stamp_valid;
  logic [3:0]  header_window;
  logic [30:0] header_diff;
  logic        header_ready;
  logic        header_is_rc;
  logic        rc_accept;

  // window search
  logic        search_half;
  logic [4:0]  issue_left;
  logic [3:0]  issue_window;
  logic        issue_phase;
  logic [6:0]  issue_pair;
  logic        return_phase;
  logic [3:0]  return_window;
  logic [3:0]  return_count;
  logic [19:0] open_offset;
  logic [19:0] close_offset;
  logic        span_valid;
  logic [3:0]  span_window;
  logic        span_last;
  logic        span_wraps;
  logic [20:0] span_open;
  logic [20:0] span_close;
  logic [21:0] span_close_wrapped;
  logic [31:0] open_extended;
  logic [31:0] close_extended;
  logic        bound_valid;
  logic [3:0]  bound_window;
  logic        bound_last;
  logic [31:0] bound_open_current;
  logic [31:0] bound_close_current;
  logic [31:0] bound_open_before;
  logic [31:0] bound_close_before;
  logic        window_hit;

  // verdict
  logic        emit;
  logic        emit_accept;
  logic [2:0]  emit_class;
  logic [8:0]  emit_mask;
  logic [8:0]  emit_flow;
  logic [3:0]  emit_window;

  // commit
  commit_state_t commit_state;
  logic [3:0]  commit_last;
  logic [3:0]  commit_source;
  logic [8:0]  commit_waiting;
  logic [3:0]  commit_choice;
  desc_t       take_frame;
  desc_t       commit_frame;
  logic        commit_is_tt;
  logic [23:0] commit_min_delta;
  logic [1:0]  commit_queue;
  logic [8:0]  commit_room;
  logic [8:0]  commit_lost;
  logic        commit_done;
  logic        commit_violation;
  logic        viol_pending;
  logic [2:0]  viol_pending_port;

  // shared ports
  logic        header_cfg_issue;
  logic        commit_cfg_issue;
  logic [2:0]  cfg_owner;
  logic        header_cfg_return;
  logic        commit_cfg_return;
  logic        st_free;
  logic        header_st_want;
  logic        header_st_issue;
  logic        commit_st_issue;
  logic        st_for_commit;
  logic        header_st_return;
  logic        commit_st_return;

  function automatic logic [3:0] round_robin(input logic [8:0] requests, input logic [3:0] last);
    logic [3:0] choice;
    choice = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (requests[i]) begin
        choice = 4'(i);
      end
    end
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (requests[i] && 4'(i) > last) begin
        choice = 4'(i);
      end
    end
    return choice;
  endfunction

  function automatic logic not_before(input logic [31:0] time_a, input logic [31:0] time_b);
    return $signed(time_a - time_b) >= 0;
  endfunction

  function automatic logic [23:0] min_delta(input logic [23:0] gap, input logic [15:0] tolerance);
    logic [24:0] difference;
    difference = {1'b0, gap} - {9'd0, tolerance};
    return difference[24] ? '0 : difference[23:0];
  endfunction

  // header arbiter
  for (genvar p = 0; p < PORTS; p++) begin : g_header_waiting
    assign header_waiting[p] = hdr_req[p];
  end
  assign header_waiting[HOST] = 1'b0;
  assign header_choice = round_robin(header_waiting, header_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_last <= 4'(PORTS - 1);
      header_port <= '0;
      for (int p = 0; p < PORTS; p++) begin
        hdr_gnt[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        hdr_gnt[p] <= (header_state == HEADER_IDLE) & (|header_waiting) & (header_choice == 4'(p));
      end
      if (header_state == HEADER_IDLE && (|header_waiting)) begin
        header_last <= header_choice;
        header_port <= header_choice[2:0];
      end
    end
  end

  // header capture
  assign take_da = hdr_da[header_port];
  assign take_stamp = hdr_stamp[header_port];
  assign take_critical = take_da[47:16] == ct_marker;

  always_ff @(posedge clk) begin
    if (header_state == HEADER_TAKE) begin
      header_tag <= take_da[15:0];
      header_stamp <= take_stamp;
    end
  end

  // cluster cycles around the stamp
  assign stamp_in_cycle = not_before(header_stamp, cycle_start);

  always_ff @(posedge clk) begin
    if (header_state == HEADER_LOOKUP) begin
      header_base <= stamp_in_cycle ? cycle_start : prev_start;
      header_before <= stamp_in_cycle ? prev_start : prev_start - {12'd0, cycle_len};
    end
  end

  // configuration port
  assign header_cfg_issue = (header_state == HEADER_TAKE) & take_critical;
  assign commit_cfg_issue = (commit_state == COMMIT_CONFIG) & ~header_cfg_issue;
  assign header_cfg_return = cfg_rd_valid & ~cfg_owner[2];
  assign commit_cfg_return = cfg_rd_valid & cfg_owner[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rd_req <= 1'b0;
      cfg_owner <= '0;
    end else begin
      cfg_rd_req <= header_cfg_issue | commit_cfg_issue;
      cfg_owner <= {cfg_owner[1:0], commit_cfg_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (header_cfg_issue) begin
      cfg_rd_addr <= take_da[8:0];
    end else if (commit_cfg_issue) begin
      cfg_rd_addr <= commit_frame.flow;
    end
  end

  // state port
  assign st_free = ~st_req | st_ack;
  assign header_st_want = ((header_state == HEADER_TAKE) & take_critical) | header_st_pending;
  assign header_st_issue = st_free & header_st_want;
  assign commit_st_issue = st_free & ~header_st_want & (commit_state == COMMIT_STATE);
  assign header_st_return = st_ack & ~st_for_commit;
  assign commit_st_return = st_ack & st_for_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_req <= 1'b0;
      st_for_commit <= 1'b0;
      header_st_pending <= 1'b0;
    end else begin
      if (header_st_issue | commit_st_issue) begin
        st_req <= 1'b1;
        st_for_commit <= commit_st_issue;
      end else if (st_ack) begin
        st_req <= 1'b0;
      end
      header_st_pending <= header_st_want & ~header_st_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (header_st_issue) begin
      st_op <= ST_READ;
      st_flow <= (header_state == HEADER_TAKE) ? take_da[8:0] : header_tag[8:0];
    end else if (commit_st_issue) begin
      st_op <= commit_is_tt ? ST_COMMIT_TT : ST_COMMIT_RC;
      st_flow <= commit_frame.flow;
      if (commit_is_tt) begin
        st_wdata <= {1'b1, commit_frame.mask[7:0], commit_frame.head, commit_frame.len, commit_frame.window};
      end else begin
        st_wdata <= commit_frame.stamp;
      end
      st_min_delta <= {8'd0, commit_min_delta};
    end
  end

  // entry and flow state of the header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_cfg_done <= 1'b0;
      header_st_done <= 1'b0;
    end else if (header_state == HEADER_TAKE) begin
      header_cfg_done <= 1'b0;
      header_st_done <= 1'b0;
    end else begin
      if (header_cfg_return) begin
        header_cfg_done <= 1'b1;
      end
      if (header_st_return) begin
        header_st_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_cfg_return) begin
      header_served <= cfg_rd_data[19]
                     & (cfg_rd_data[15:0] == header_tag)
                     & (cfg_rd_data[18:16] inside {CLASS_RC_LOW, CLASS_RC_HIGH, CLASS_TT, CLASS_PCF});
      header_class <= cfg_rd_data[18:16];
      header_mask <= cfg_rd_data[28:20];
      header_min_delta <= min_delta(cfg_rd_data[55:32], rc_tolerance);
      header_first <= cfg_rd_data[37:32];
      header_last_window <= cfg_rd_data[41:38];
    end
  end

  always_ff @(posedge clk) begin
    if (header_st_return) begin
      header_stamp_valid <= st_rdata[31];
      header_window <= st_rdata[3:0];
      header_diff <= header_stamp[30:0] - st_rdata[30:0];
    end else if (header_state == HEADER_REDUCE && header_window > header_last_window) begin
      header_window <= header_window - header_last_window - 4'd1;
    end
  end

  assign header_ready = header_cfg_done & header_st_done;
  assign header_is_rc = (header_class == CLASS_RC_LOW) | (header_class == CLASS_RC_HIGH);
  assign rc_accept = ~header_stamp_valid
                   | (~header_diff[30] & ((|header_diff[29:24]) | (header_diff[23:0] >= header_min_delta)));

  // header sequence
  // a next window at or above the count is brought below it one subtraction a
  // cycle, which only a table written from outside can cause
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_state <= HEADER_IDLE;
    end else begin
      case (header_state)
        HEADER_IDLE: begin
          if (|header_waiting) begin
            header_state <= HEADER_TAKE;
          end
        end
        HEADER_TAKE: begin
          header_state <= take_critical ? HEADER_LOOKUP : HEADER_IDLE;
        end
        HEADER_LOOKUP: begin
          if (header_ready) begin
            if (header_served && header_class == CLASS_TT) begin
              header_state <= HEADER_REDUCE;
            end else begin
              header_state <= HEADER_IDLE;
            end
          end
        end
        HEADER_REDUCE: begin
          if (header_window <= header_last_window) begin
            header_state <= HEADER_SEARCH;
          end
        end
        HEADER_SEARCH: begin
          if (bound_valid && (window_hit || bound_last)) begin
            header_state <= HEADER_IDLE;
          end
        end
        default: begin
          header_state <= HEADER_IDLE;
        end
      endcase
    end
  end

  // window reads
  assign issue_pair = {1'b0, header_first} + {3'd0, issue_window};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_req <= 1'b0;
      issue_left <= '0;
      issue_phase <= 1'b0;
    end else if (header_state == HEADER_REDUCE) begin
      sched_req <= 1'b0;
      issue_left <= {1'b0, header_last_window} + 5'd1;
      issue_phase <= 1'b0;
    end else if (header_state == HEADER_SEARCH && issue_left != 5'd0) begin
      sched_req <= 1'b1;
      issue_phase <= ~issue_phase;
      if (issue_phase) begin
        issue_left <= issue_left - 5'd1;
      end
    end else begin
      sched_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_state == HEADER_REDUCE) begin
      search_half <= active_half;
      issue_window <= header_window;
    end else if (header_state == HEADER_SEARCH && issue_left != 5'd0) begin
      sched_addr <= {search_half, issue_pair, issue_phase};
      if (issue_phase) begin
        issue_window <= (issue_window == header_last_window) ? 4'd0 : issue_window + 4'd1;
      end
    end
  end

  // window returns
  // reads still in flight after a verdict return before the next search starts,
  // and are ignored outside the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_phase <= 1'b0;
      span_valid <= 1'b0;
      bound_valid <= 1'b0;
    end else if (header_state != HEADER_SEARCH) begin
      return_phase <= 1'b0;
      span_valid <= 1'b0;
      bound_valid <= 1'b0;
    end else begin
      if (sched_valid) begin
        return_phase <= ~return_phase;
      end
      span_valid <= sched_valid & return_phase;
      bound_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (header_state == HEADER_REDUCE) begin
      return_window <= header_window;
      return_count <= '0;
    end else if (sched_valid && return_phase) begin
      return_window <= (return_window == header_last_window) ? 4'd0 : return_window + 4'd1;
      return_count <= return_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sched_valid && !return_phase) begin
      open_offset <= sched_data[19:0];
    end
  end

  // window spans
  assign close_offset = sched_data[19:0];

  always_ff @(posedge clk) begin
    if (sched_valid && return_phase) begin
      span_window <= return_window;
      span_last <= return_count == header_last_window;
      span_wraps <= close_offset < open_offset;
      span_open <= {1'b0, open_offset} - {13'd0, window_widen};
      span_close <= {1'b0, close_offset} + {13'd0, window_widen};
      span_close_wrapped <= {2'd0, close_offset} + {14'd0, window_widen} + {2'd0, cycle_len};
    end
  end

  // window bounds, registered ahead of the compare
  assign open_extended = {{11{span_open[20]}}, span_open};
  assign close_extended = span_wraps ? {10'd0, span_close_wrapped} : {11'd0, span_close};

  always_ff @(posedge clk) begin
    if (span_valid) begin
      bound_window <= span_window;
      bound_last <= span_last;
      bound_open_current <= header_base + open_extended;
      bound_close_current <= header_base + close_extended;
      bound_open_before <= header_before + open_extended;
      bound_close_before <= header_before + close_extended;
    end
  end

  // stamp against the bounds
  assign window_hit = (not_before(header_stamp, bound_open_current) & not_before(bound_close_current, header_stamp))
                    | (not_before(header_stamp, bound_open_before) & not_before(bound_close_before, header_stamp));

  // verdict
  always_comb begin
    emit = 1'b0;
    emit_accept = 1'b0;
    emit_class = header_class;
    emit_mask = '0;
    emit_flow = header_tag[8:0];
    emit_window = '0;
    case (header_state)
      HEADER_TAKE: begin
        if (!take_critical) begin
          emit = 1'b1;
          emit_accept = 1'b1;
          emit_class = CLASS_BE;
          emit_mask = be_mask[header_port];
          emit_flow = '0;
        end
      end
      HEADER_LOOKUP: begin
        if (header_ready) begin
          if (!header_served) begin
            emit = 1'b1;
          end else if (header_class == CLASS_PCF) begin
            emit = 1'b1;
            emit_accept = 1'b1;
            emit_mask = header_mask;
          end else if (header_is_rc) begin
            emit = 1'b1;
            emit_accept = rc_accept;
            emit_mask = rc_accept ? header_mask : '0;
          end
        end
      end
      HEADER_SEARCH: begin
        if (bound_valid && window_hit) begin
          emit = 1'b1;
          emit_accept = 1'b1;
          emit_mask = {1'b0, header_mask[7:0]};
          emit_window = (bound_window == header_last_window) ? 4'd0 : bound_window + 4'd1;
        end else if (bound_valid && bound_last) begin
          emit = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        vd_valid[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        vd_valid[p] <= emit & (header_port == 3'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      vd.accept <= emit_accept;
      vd.violation <= ~emit_accept;
      vd.class_code <= emit_class;
      vd.mask <= emit_mask;
      vd.flow <= emit_flow;
      vd.window <= emit_window;
    end
  end

  // violations
  // a commit violation waits one cycle when a verdict violation is sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      viol_valid <= 1'b0;
      viol_port <= '0;
      viol_pending <= 1'b0;
      viol_pending_port <= '0;
    end else begin
      if (emit && !emit_accept) begin
        viol_valid <= 1'b1;
        viol_port <= header_port;
      end else if (viol_pending) begin
        viol_valid <= 1'b1;
        viol_port <= viol_pending_port;
      end else begin
        viol_valid <= 1'b0;
      end
      if (commit_violation) begin
        viol_pending <= 1'b1;
        viol_pending_port <= commit_source[2:0];
      end else if (!(emit && !emit_accept)) begin
        viol_pending <= 1'b0;
      end
    end
  end

  // commit arbiter
  for (genvar s = 0; s < SOURCES; s++) begin : g_commit_waiting
    assign commit_waiting[s] = cm_req[s] & ~cm_ack[s];
  end
  assign commit_choice = round_robin(commit_waiting, commit_last);

  // commit capture
  always_comb begin
    take_frame = cm_desc[commit_source];
    take_frame.port = commit_source;
  end

  always_ff @(posedge clk) begin
    if (commit_state == COMMIT_START) begin
      commit_frame <= take_frame;
      commit_is_tt <= take_frame.class_code == CLASS_TT;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_cfg_return) begin
      commit_min_delta <= min_delta(cfg_rd_data[55:32], rc_tolerance);
    end
  end

  // destinations with room
  assign commit_queue = (commit_frame.class_code == CLASS_PCF) ? 2'd3 : commit_frame.class_code[1:0];

  for (genvar s = 0; s < SOURCES; s++) begin : g_commit_room
    assign commit_room[s] = q_space[s][commit_queue];
  end

  assign commit_lost = commit_frame.mask & ~commit_room;

  // commit sequence
  assign commit_done = ((commit_state == COMMIT_STATE_WAIT) & commit_st_return & commit_is_tt
                        & ~(st_rdata[31] & (|st_rdata[30:23])))
                     | ((commit_state == COMMIT_ENQUEUE) & ~(|commit_lost))
                     | ((commit_state == COMMIT_RELEASE) & ch_gnt);
  assign commit_violation = (commit_state == COMMIT_STATE_WAIT) & commit_st_return & ~commit_is_tt & ~st_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
      commit_last <= 4'(SOURCES - 1);
      commit_source <= '0;
      enq_valid <= 1'b0;
      ch_req <= 1'b0;
      ev_enq_drop <= 1'b0;
      ev_queue_drop <= '0;
      for (int s = 0; s < SOURCES; s++) begin
        cm_ack[s] <= 1'b0;
      end
    end else begin
      enq_valid <= 1'b0;
      ev_enq_drop <= 1'b0;
      ev_queue_drop <= '0;
      for (int s = 0; s < SOURCES; s++) begin
        cm_ack[s] <= commit_done & (commit_source == 4'(s));
      end
      case (commit_state)
        COMMIT_IDLE: begin
          if (|commit_waiting) begin
            commit_source <= commit_choice;
            commit_last <= commit_choice;
            commit_state <= COMMIT_START;
          end
        end
        COMMIT_START: begin
          if (commit_source != 4'(HOST) && take_frame.class_code == CLASS_TT) begin
            commit_state <= COMMIT_STATE;
          end else if (commit_source != 4'(HOST)
                       && (take_frame.class_code == CLASS_RC_LOW || take_frame.class_code == CLASS_RC_HIGH)) begin
            commit_state <= COMMIT_CONFIG;
          end else begin
            enq_valid <= 1'b1;
            commit_state <= COMMIT_ENQUEUE;
          end
        end
        COMMIT_CONFIG: begin
          if (commit_cfg_issue) begin
            commit_state <= COMMIT_CONFIG_WAIT;
          end
        end
        COMMIT_CONFIG_WAIT: begin
          if (commit_cfg_return) begin
            commit_state <= COMMIT_STATE;
          end
        end
        COMMIT_STATE: begin
          if (commit_st_issue) begin
            commit_state <= COMMIT_STATE_WAIT;
          end
        end
        COMMIT_STATE_WAIT: begin
          if (commit_st_return) begin
            if (commit_done) begin
              commit_state <= COMMIT_IDLE;
            end else if (!commit_is_tt && st_pass) begin
              enq_valid <= 1'b1;
              commit_state <= COMMIT_ENQUEUE;
            end else begin
              ch_req <= 1'b1;
              commit_state <= COMMIT_RELEASE;
            end
          end
        end
        COMMIT_ENQUEUE: begin
          if (commit_done) begin
            commit_state <= COMMIT_IDLE;
          end else begin
            ch_req <= 1'b1;
            ev_enq_drop <= 1'b1;
            ev_queue_drop[commit_source] <= (commit_lost == commit_frame.mask);
            commit_state <= COMMIT_RELEASE;
          end
        end
        COMMIT_RELEASE: begin
          if (ch_gnt) begin
            ch_req <= 1'b0;
            commit_state <= COMMIT_IDLE;
          end
        end
        default: begin
          commit_state <= COMMIT_IDLE;
        end
      endcase
    end
  end

  // enqueue and release payloads
  assign enq_desc = commit_frame;

  always_ff @(posedge clk) begin
    if (commit_state == COMMIT_STATE_WAIT && commit_is_tt) begin
      ch_head <= st_rdata[22:15];
      ch_cells <= cells_of(st_rdata[14:4]);
      ch_dec <= popcount9({1'b0, st_rdata[30:23]});
    end else if (commit_state == COMMIT_STATE_WAIT) begin
      ch_head <= commit_frame.head;
      ch_cells <= cells_of(commit_frame.len);
      ch_dec <= popcount9(commit_frame.mask);
    end else if (commit_state == COMMIT_ENQUEUE) begin
      ch_head <= commit_frame.head;
      ch_cells <= cells_of(commit_frame.len);
      ch_dec <= popcount9(commit_lost);
    end
  end

endmodule
