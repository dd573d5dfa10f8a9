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

  typedef enum logic [1:0] {
    HEADER_IDLE,
    HEADER_TAKE,
    HEADER_LOOKUP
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
  logic        header_st_pending;
  logic        header_st_done;
  logic        header_stamp_valid;
  logic [3:0]  header_window;
  logic [30:0] header_diff;
  logic        header_ready;
  logic        header_is_rc;
  logic        rc_accept;

  // window search, one slot a port
  localparam int OFFSET_BITS = 23;

  logic [PORTS-1:0]       slot_valid;
  logic [PORTS-1:0]       slot_half;
  logic [PORTS-1:0]       slot_issued;
  logic [PORTS-1:0]       slot_known;
  logic [PORTS-1:0]       slot_asking;
  logic [PORTS-1:0]       slot_ready;
  logic [OFFSET_BITS-1:0] slot_current [PORTS];
  logic [OFFSET_BITS-1:0] slot_before [PORTS];
  logic [5:0]             slot_first [PORTS];
  logic [3:0]             slot_last [PORTS];
  logic [3:0]             slot_start [PORTS];
  logic [8:0]             slot_flow [PORTS];
  logic [7:0]             slot_mask [PORTS];
  logic [15:0]            slot_seen [PORTS];
  logic [15:0]            slot_hit [PORTS];
  logic                   join_search;
  logic [OFFSET_BITS-1:0] join_current;
  logic [OFFSET_BITS-1:0] join_before;
  logic [31:0]            join_distance_current;
  logic [31:0]            join_distance_before;

  // window reads
  logic        issuer_busy;
  logic [2:0]  issuer;
  logic [2:0]  issuer_choice;
  logic        issuer_any;
  logic [15:0] pick_need;
  logic        pick_found;
  logic [3:0]  pick_window;
  logic        pick_now;
  logic        pick_valid;
  logic [2:0]  pick_slot;
  logic [3:0]  pick_rel;
  logic [6:0]  pick_position;
  logic        send_close;
  logic [8:0]  flight [5];
  logic [15:0] flight_bits;
  logic [8:0]  read_trail [2];

  // window returns
  logic [19:0] open_offset;
  logic [19:0] close_offset;
  logic [20:0] open_widened;
  logic        return_close;
  logic        span_valid;
  logic [6:0]  span_position;
  logic        span_half;
  logic [OFFSET_BITS-1:0] span_open;
  logic [OFFSET_BITS-1:0] span_close;

  // decisions
  logic [2:0]  decide_slot;
  logic [2:0]  decide_next;
  logic [15:0] decide_range;
  logic [15:0] decide_later;
  logic [15:0] decide_unseen;
  logic [15:0] decide_hit_later;
  logic [15:0] decide_hit_earlier;
  logic        decide_done;
  logic        decide_accept;
  logic [3:0]  decide_window;
  logic        search_emit;
  logic        front_emit;
  logic [2:0]  emit_port;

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
  logic        front_st_return;
  logic        slot_st_return;
  logic [2:0]  st_port;
  logic        slot_st_want;
  logic        slot_st_issue;
  logic [2:0]  slot_st_choice;
  logic        commit_st_return;
  logic        header_free;
  logic        cfg_served;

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
        hdr_gnt[p] <= header_free & (|header_waiting) & (header_choice == 4'(p));
      end
      if (header_free && (|header_waiting)) begin
        header_last <= header_choice;
        header_port <= header_choice[2:0];
      end
    end
  end

  // header capture
  assign take_da = hdr_da[header_port];
  assign take_stamp = hdr_stamp[header_port];

  // the marker test is made on the chosen header as the choice is taken, so
  // that the verdict does not wait for the header multiplexer and the compare
  always_ff @(posedge clk) begin
    if (header_free && (|header_waiting)) begin
      take_critical <= hdr_da[header_choice[2:0]][47:16] == ct_marker;
    end
  end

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
  assign slot_st_issue = st_free & ~header_st_want & slot_st_want;
  assign commit_st_issue = st_free & ~header_st_want & ~slot_st_want & (commit_state == COMMIT_STATE);
  assign header_st_return = st_ack & ~st_for_commit;

  // a state read answers the header in hand, or the search slot that its
  // header has moved to
  assign front_st_return = header_st_return & (header_state != HEADER_IDLE) & (header_port == st_port);
  assign slot_st_return = header_st_return & ~front_st_return;

  always_ff @(posedge clk) begin
    if (header_st_issue) begin
      st_port <= header_port;
    end else if (slot_st_issue) begin
      st_port <= slot_st_choice;
    end
  end
  assign commit_st_return = st_ack & st_for_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_req <= 1'b0;
      st_for_commit <= 1'b0;
      header_st_pending <= 1'b0;
    end else begin
      if (header_st_issue | slot_st_issue | commit_st_issue) begin
        st_req <= 1'b1;
        st_for_commit <= commit_st_issue;
      end else if (st_ack) begin
        st_req <= 1'b0;
      end
      header_st_pending <= header_st_want & ~header_st_issue & ~join_search;
    end
  end

  always_ff @(posedge clk) begin
    if (header_st_issue) begin
      st_op <= ST_READ;
      st_flow <= (header_state == HEADER_TAKE) ? take_da[8:0] : header_tag[8:0];
    end else if (slot_st_issue) begin
      st_op <= ST_READ;
      st_flow <= slot_flow[slot_st_choice];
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
      if (front_st_return) begin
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
    end
  end

  always_ff @(posedge clk) begin
    if (front_st_return) begin
      header_stamp_valid <= st_rdata[31];
      header_window <= st_rdata[3:0];
      header_diff <= header_stamp[30:0] - st_rdata[30:0];
    end
  end

  assign header_ready = header_cfg_done & header_st_done;
  assign header_is_rc = (header_class == CLASS_RC_LOW) | (header_class == CLASS_RC_HIGH);
  assign rc_accept = ~header_stamp_valid
                   | (~header_diff[30] & ((|header_diff[29:24]) | (header_diff[23:0] >= header_min_delta)));

  // header sequence
  // a served tt header moves to its port's search slot with its entry, and
  // the next header is taken while its state read and search go on
  assign header_free = (header_state == HEADER_IDLE)
                     || ((header_state == HEADER_LOOKUP) && (header_ready || join_search));
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_state <= HEADER_IDLE;
    end else begin
      case (header_state)
        HEADER_IDLE, HEADER_LOOKUP: begin
          if (header_free) begin
            header_state <= (|header_waiting) ? HEADER_TAKE : HEADER_IDLE;
          end
        end
        HEADER_TAKE: begin
          header_state <= take_critical ? HEADER_LOOKUP : HEADER_IDLE;
        end
        default: begin
          header_state <= HEADER_IDLE;
        end
      endcase
    end
  end

  // stamp offsets from the two cycle starts, held at a value beyond every
  // window bound when further away
  function automatic logic [OFFSET_BITS-1:0] offset_of(input logic [31:0] difference);
    if (difference[31:OFFSET_BITS-1] == '0 || difference[31:OFFSET_BITS-1] == '1) begin
      return difference[OFFSET_BITS-1:0];
    end
    return {difference[31], {(OFFSET_BITS-1){~difference[31]}}};
  endfunction

  function automatic logic [3:0] lowest_index(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // bits below the lowest set bit
  function automatic logic [15:0] below_lowest(input logic [15:0] bits);
    return ~bits & (bits - 16'd1);
  endfunction

  function automatic logic [15:0] up_to(input logic [3:0] last);
    logic [15:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[i] = 4'(i) <= last;
    end
    return bits;
  endfunction

  function automatic logic [15:0] from(input logic [3:0] first);
    logic [15:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[i] = 4'(i) >= first;
    end
    return bits;
  endfunction

  // window of a slot's flow at a position of the half, as a one-hot bit
  function automatic logic [15:0] window_bit(input logic [6:0] position, input logic [5:0] first,
                                             input logic [3:0] last);
    logic [6:0] relative;
    relative = position - {1'b0, first};
    if (position < {1'b0, first} || relative[6:4] != '0 || relative[3:0] > last) begin
      return '0;
    end
    return 16'd1 << relative[3:0];
  endfunction

  // slots
  assign cfg_served = cfg_rd_data[19] & (cfg_rd_data[15:0] == header_tag);
  assign join_search = (header_state == HEADER_LOOKUP) && header_cfg_return && cfg_served
                     && (cfg_rd_data[18:16] == CLASS_TT);

  // distances a cycle behind the starts, still ahead of the entry, which
  // comes in the third lookup cycle at the earliest
  always_ff @(posedge clk) begin
    if (header_state == HEADER_LOOKUP) begin
      join_distance_current <= header_stamp - header_base;
      join_distance_before <= header_stamp - header_before;
    end
  end

  assign join_current = offset_of(join_distance_current);
  assign join_before = offset_of(join_distance_before);

  // the start window comes with the state read, before or after the header
  // moves to its slot, and a start at or above the window count is brought
  // below it one subtraction a cycle, which only a table written from outside
  // can cause
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_issued <= '0;
      slot_known <= '0;
      slot_asking <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (join_search && header_port == 3'(p)) begin
          slot_valid[p] <= 1'b1;
          slot_issued[p] <= 1'b0;
          slot_known[p] <= header_st_done | front_st_return;
          slot_asking[p] <= header_st_pending & ~header_st_issue;
        end else begin
          if (slot_st_issue && slot_st_choice == 3'(p)) begin
            slot_asking[p] <= 1'b0;
          end
          if (slot_st_return && st_port == 3'(p)) begin
            slot_known[p] <= 1'b1;
          end
          if (search_emit && decide_slot == 3'(p)) begin
            slot_valid[p] <= 1'b0;
          end
          if (issuer_busy && !pick_valid && !pick_found && issuer == 3'(p)) begin
            slot_issued[p] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (join_search && header_port == 3'(p)) begin
        slot_half[p] <= active_half;
        slot_current[p] <= join_current;
        slot_before[p] <= join_before;
        slot_first[p] <= cfg_rd_data[37:32];
        slot_last[p] <= cfg_rd_data[41:38];
        slot_start[p] <= front_st_return ? st_rdata[3:0] : header_window;
        slot_flow[p] <= header_tag[8:0];
        slot_mask[p] <= cfg_rd_data[27:20];
      end else if (slot_st_return && st_port == 3'(p)) begin
        slot_start[p] <= st_rdata[3:0];
      end else if (slot_known[p] && slot_start[p] > slot_last[p]) begin
        slot_start[p] <= slot_start[p] - slot_last[p] - 4'd1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      slot_ready[p] = slot_valid[p] && slot_known[p] && slot_start[p] <= slot_last[p];
    end
    slot_st_want = slot_asking != '0;
    slot_st_choice = '0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (slot_asking[i]) begin
        slot_st_choice = 3'(i);
      end
    end
  end

  // every slot takes every window read of its half that lies in its flow's
  // windows, so waiting headers share the reads
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (join_search && header_port == 3'(p)) begin
        slot_seen[p] <= '0;
        slot_hit[p] <= '0;
      end else if (span_valid && slot_half[p] == span_half) begin
        logic [15:0] returned;
        logic        held;
        returned = window_bit(span_position, slot_first[p], slot_last[p]);
        held = ($signed(slot_current[p]) >= $signed(span_open) && $signed(span_close) >= $signed(slot_current[p]))
            || ($signed(slot_before[p]) >= $signed(span_open) && $signed(span_close) >= $signed(slot_before[p]));
        slot_seen[p] <= slot_seen[p] | returned;
        slot_hit[p] <= slot_hit[p] | (returned & {16{held}});
      end
    end
  end

  // the issuer reads the windows of one slot that no read has covered, in the
  // order of the search, one window every two cycles
  always_comb begin
    issuer_choice = '0;
    issuer_any = 1'b0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (slot_ready[i] && !slot_issued[i]) begin
        issuer_choice = 3'(i);
        issuer_any = 1'b1;
      end
    end
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (slot_ready[i] && !slot_issued[i] && 3'(i) > issuer) begin
        issuer_choice = 3'(i);
      end
    end
  end

  always_comb begin
    logic [15:0] later;
    pick_need = up_to(slot_last[issuer]) & ~slot_seen[issuer] & ~flight_bits;
    later = from(slot_start[issuer]);
    pick_found = pick_need != '0;
    pick_window = ((pick_need & later) != '0) ? lowest_index(pick_need & later) : lowest_index(pick_need);
    pick_now = issuer_busy && slot_ready[issuer] && !pick_valid && pick_found;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuer_busy <= 1'b0;
      issuer <= '0;
      pick_valid <= 1'b0;
      send_close <= 1'b0;
      sched_req <= 1'b0;
    end else begin
      if (!issuer_busy) begin
        issuer_busy <= issuer_any;
        issuer <= issuer_choice;
      end else if (!slot_ready[issuer] || (!pick_valid && !pick_found)) begin
        issuer_busy <= 1'b0;
      end
      pick_valid <= pick_now;
      send_close <= pick_valid;
      sched_req <= pick_valid | send_close;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now) begin
      pick_slot <= issuer;
      pick_rel <= pick_window;
    end
  end

  assign pick_position = {1'b0, slot_first[pick_slot]} + {3'd0, pick_rel};

  // windows read and not yet compared, kept from being read again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        flight[i] <= '0;
      end
    end else begin
      flight[0] <= {pick_valid, slot_half[pick_slot], pick_position};
      for (int i = 1; i < 5; i++) begin
        flight[i] <= flight[i-1];
      end
    end
  end

  always_comb begin
    flight_bits = '0;
    if (pick_valid && slot_half[pick_slot] == slot_half[issuer]) begin
      flight_bits = window_bit(pick_position, slot_first[issuer], slot_last[issuer]);
    end
    for (int i = 0; i < 5; i++) begin
      if (flight[i][8] && flight[i][7] == slot_half[issuer]) begin
        flight_bits = flight_bits | window_bit(flight[i][6:0], slot_first[issuer], slot_last[issuer]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      sched_addr <= {slot_half[pick_slot], pick_position, 1'b0};
    end else if (send_close) begin
      sched_addr[0] <= 1'b1;
    end
    read_trail[0] <= sched_addr;
    read_trail[1] <= read_trail[0];
  end

  // window returns, the open word and then the close word of each window
  assign return_close = read_trail[1][0];
  assign close_offset = sched_data[19:0];

  always_ff @(posedge clk) begin
    if (sched_valid && !return_close) begin
      open_offset <= sched_data[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= sched_valid & return_close;
    end
  end

  assign open_widened = {1'b0, open_offset} - {13'd0, window_widen};

  // a window whose close is below its open ends in the next cycle
  always_ff @(posedge clk) begin
    if (sched_valid && return_close) begin
      span_position <= read_trail[1][7:1];
      span_half <= read_trail[1][8];
      span_open <= {{(OFFSET_BITS-21){open_widened[20]}}, open_widened};
      if (close_offset < open_offset) begin
        span_close <= {1'b0, {2'd0, close_offset} + {14'd0, window_widen} + {2'd0, cycle_len}};
      end else begin
        span_close <= {2'b0, {1'b0, close_offset} + {13'd0, window_widen}};
      end
    end
  end

  // decisions, one ready slot a cycle in turn: the first window that holds the
  // stamp, counted from the start window, decides once every window before
  // it has been compared, and a miss once every window has
  always_comb begin
    decide_range = up_to(slot_last[decide_slot]);
    decide_later = from(slot_start[decide_slot]);
    decide_unseen = decide_range & ~slot_seen[decide_slot];
    decide_hit_later = slot_hit[decide_slot] & decide_later;
    decide_hit_earlier = slot_hit[decide_slot] & ~decide_later;
    if (decide_hit_later != '0) begin
      decide_done = (decide_unseen & decide_later & below_lowest(decide_hit_later)) == '0;
      decide_accept = 1'b1;
      decide_window = lowest_index(decide_hit_later);
    end else if (decide_hit_earlier != '0) begin
      decide_done = (decide_unseen & decide_later) == '0
                  && (decide_unseen & below_lowest(decide_hit_earlier)) == '0;
      decide_accept = 1'b1;
      decide_window = lowest_index(decide_hit_earlier);
    end else begin
      decide_done = decide_unseen == '0;
      decide_accept = 1'b0;
      decide_window = '0;
    end
    search_emit = slot_ready[decide_slot] && decide_done && !front_emit;
  end

  always_comb begin
    decide_next = decide_slot;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (slot_ready[i]) begin
        decide_next = 3'(i);
      end
    end
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (slot_ready[i] && 3'(i) > decide_slot) begin
        decide_next = 3'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_slot <= '0;
    end else begin
      decide_slot <= decide_next;
    end
  end

  // verdict, the header in hand first
  assign front_emit = ((header_state == HEADER_TAKE) && !take_critical)
                    || ((header_state == HEADER_LOOKUP) && header_ready
                        && (!header_served || header_class == CLASS_PCF || header_is_rc));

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
      default: begin
      end
    endcase
    emit_port = header_port;
    if (search_emit) begin
      emit = 1'b1;
      emit_accept = decide_accept;
      emit_class = CLASS_TT;
      emit_mask = decide_accept ? {1'b0, slot_mask[decide_slot]} : '0;
      emit_flow = slot_flow[decide_slot];
      emit_window = (decide_window == slot_last[decide_slot]) ? 4'd0 : decide_window + 4'd1;
      emit_port = decide_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        vd_valid[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        vd_valid[p] <= emit & (emit_port == 3'(p));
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
        viol_port <= emit_port;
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
  // a tt commit that finds its entry no longer a valid tt entry is refused,
  // and its own cells go back in place of an older frame's
  assign commit_done = ((commit_state == COMMIT_STATE_WAIT) & commit_st_return & commit_is_tt & st_pass
                        & ~(st_rdata[31] & (|st_rdata[30:23])))
                     | ((commit_state == COMMIT_ENQUEUE) & ~(|commit_lost))
                     | ((commit_state == COMMIT_RELEASE) & ch_gnt);
  assign commit_violation = (commit_state == COMMIT_STATE_WAIT) & commit_st_return & ~st_pass;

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
    if (commit_state == COMMIT_STATE_WAIT && commit_is_tt && st_pass) begin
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
