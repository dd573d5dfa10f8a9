module registers
  import wtts_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // access from the bridge
  input  logic        req,
  input  logic        req_write,
  // only word accesses exist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  output logic        done,
  output logic        err,
  output logic [31:0] rdata,

  // table access
  output logic        tb_req,
  output logic        tb_write,
  output logic [13:0] tb_addr,
  output logic [31:0] tb_wdata,
  input  logic        tb_ack,
  input  logic        tb_err,
  input  logic [31:0] tb_rdata,
  input  logic        tables_busy,

  // status
  input  logic [31:0] now,
  input  logic [31:0] sync_time,
  input  logic [31:0] cycle_start,
  input  logic        active_half,
  input  logic        link_up,
  input  logic [7:0]  port_blocked,
  input  logic [7:0]  cells_free,

  // configuration
  output logic [7:0]  port_enable,
  output logic        switch_enable,
  output logic        schedule_enable,
  output logic [31:0] ct_marker,
  output logic [8:0]  be_mask [PORTS],
  output logic [19:0] cycle_len,
  output logic [15:0] offset_step,
  output logic        offset_step_valid,
  output logic        half_request,
  output logic [7:0]  dispatch_count [2],
  output logic [15:0] rc_tolerance,
  output logic [7:0]  window_widen,
  output logic [3:0]  guard_threshold,
  output logic [7:0]  guard_clear,
  output logic [7:0]  reserve,
  output logic [7:0]  be_quota,
  output logic [15:0] host_stall,
  output logic [23:0] pcf_delay,

  // events
  input  logic [7:0]  ev_rx_frame,
  input  logic [7:0]  ev_rx_error,
  input  logic [7:0]  ev_rx_drop,
  input  logic [7:0]  ev_rx_cut,
  input  logic [7:0]  ev_tx_cut,
  input  logic [7:0]  ev_tx_frame,
  input  logic [7:0]  ev_tx_release,
  input  logic [7:0]  ev_tt_overlong,
  input  logic [7:0]  ev_violation,
  input  logic [7:0]  ev_block,
  input  logic        ev_host_rx_frame,
  input  logic        ev_host_rx_drop,
  input  logic        ev_host_tx_frame,
  input  logic        ev_host_tx_release,
  input  logic        ev_enq_drop,
  input  logic [8:0]  ev_queue_drop,
  output logic        host_irq
);

  // word indices
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_PORT_ENABLE = 8'h02;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h03;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] REG_BLOCKED = 8'h05;
  localparam logic [7:0] REG_GUARD_THRESHOLD = 8'h06;
  localparam logic [7:0] REG_CT_MARKER = 8'h07;
  localparam logic [7:0] REG_CYCLE_LEN = 8'h08;
  localparam logic [7:0] REG_OFFSET_STEP = 8'h09;
  localparam logic [7:0] REG_SCHEDULE = 8'h0A;
  localparam logic [7:0] REG_DISPATCH_COUNT = 8'h0B;
  localparam logic [7:0] REG_RC_TOLERANCE = 8'h0C;
  localparam logic [7:0] REG_WINDOW_WIDEN = 8'h0D;
  localparam logic [7:0] REG_BUFFER = 8'h0E;
  localparam logic [7:0] REG_HOST_STALL = 8'h0F;
  localparam logic [7:0] REG_PCF_DELAY = 8'h10;
  localparam logic [7:0] REG_LOCAL_TIME = 8'h11;
  localparam logic [7:0] REG_SYNC_TIME = 8'h12;
  localparam logic [7:0] REG_CYCLE_START = 8'h13;
  localparam logic [7:0] REG_LINK = 8'h14;
  localparam logic [7:0] BE_MASK_BASE = 8'h20;
  localparam logic [7:0] COUNTER_FIRST = 8'h40;
  localparam logic [7:0] COUNTER_LAST = 8'h84;

  localparam logic [31:0] ID_VALUE = 32'h57A5_0001;
  localparam int COUNTERS = 8 * PORTS + 5;
  localparam int IRQ_BITS = 19;

  localparam int RINGS = PORTS + 1;
  localparam int HOST_COUNTERS = 5;

  // each ring has its turn every ninth cycle, so a counter reaches the adder at
  // least once in 72 cycles and seven bits of pending events never overflow
  localparam int PENDING_BITS = 7;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    TABLE,
    WAIT,
    RESULT
  } state_t;

  state_t      state;
  logic        start;
  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic [7:0]  index;
  logic        register_space;
  logic        table_space;
  logic        be_mask_hit;
  logic        counter_hit;
  logic        counter_space;
  logic        register_hit;
  logic        write_enable;
  logic [31:0] read_value;

  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_event;
  logic [IRQ_BITS-1:0] irq_clear;

  logic [PENDING_BITS-1:0] pending [COUNTERS];
  logic [1:0]  counter_event [COUNTERS];
  logic [6:0]  counter_index;
  logic        counter_turn;
  logic        counter_clear;
  logic [3:0]  turn;
  logic [2:0]  lap;
  logic [2:0]  host_position;
  logic        port_first;
  logic        host_first;
  logic        fresh;
  logic [6:0]  head_index;
  logic [31:0] ring_head [RINGS];
  logic [3:0]  stage_turn;
  logic [31:0] stage_value;
  logic [PENDING_BITS-1:0] stage_pending;
  logic [PENDING_BITS:0] low_sum;
  logic [31:PENDING_BITS] high_sum;
  logic        overflow;
  logic [31:0] stage_result;

  // access capture
  assign start = (state == IDLE) & req & ~done;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= req_write;
      access_addr <= req_addr[15:2];
      access_wdata <= req_wdata;
    end
  end

  assign tb_write = access_write;
  assign tb_addr = access_addr;
  assign tb_wdata = access_wdata;

  // address decode
  assign index = access_addr[7:0];
  assign register_space = access_addr[13:8] == 6'd0;
  assign table_space = (access_addr[13:11] == 3'b010) | (access_addr[13:9] == 5'b01100);
  assign counter_index = {index[7], index[5:0]};

  assign be_mask_hit = index[7:3] == BE_MASK_BASE[7:3];
  assign counter_hit = (index >= COUNTER_FIRST) & (index <= COUNTER_LAST);
  assign counter_space = register_space & counter_hit;
  assign register_hit = register_space & ((index <= REG_LINK) | be_mask_hit | counter_hit);

  assign write_enable = (state == ACCESS) & access_write & register_space;

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      err <= 1'b0;
      tb_req <= 1'b0;
    end else begin
      done <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (table_space) begin
            state <= TABLE;
          end else if (counter_space) begin
            err <= 1'b0;
            state <= WAIT;
          end else begin
            done <= 1'b1;
            err <= ~register_hit;
            state <= IDLE;
          end
        end
        WAIT: begin
          if (counter_turn & access_write) begin
            done <= 1'b1;
            state <= IDLE;
          end else if (counter_turn) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          done <= 1'b1;
          state <= IDLE;
        end
        TABLE: begin
          if (tb_ack) begin
            tb_req <= 1'b0;
            done <= 1'b1;
            err <= tb_err;
            state <= IDLE;
          end else if (~tables_busy) begin
            tb_req <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      rdata <= read_value;
    end else if (state == RESULT) begin
      rdata <= stage_result;
    end else if (tb_ack) begin
      rdata <= tb_rdata;
    end
  end

  // read mux
  always_comb begin
    if (be_mask_hit) begin
      read_value = {23'd0, be_mask[index[2:0]]};
    end else begin
      case (index)
        REG_ID: read_value = ID_VALUE;
        REG_CONTROL: read_value = {30'd0, schedule_enable, switch_enable};
        REG_PORT_ENABLE: read_value = {24'd0, port_enable};
        REG_IRQ_STATUS: read_value = {13'd0, irq_status};
        REG_IRQ_ENABLE: read_value = {13'd0, irq_enable};
        REG_BLOCKED: read_value = {24'd0, port_blocked};
        REG_GUARD_THRESHOLD: read_value = {28'd0, guard_threshold};
        REG_CT_MARKER: read_value = ct_marker;
        REG_CYCLE_LEN: read_value = {12'd0, cycle_len};
        REG_OFFSET_STEP: read_value = {16'd0, offset_step};
        REG_SCHEDULE: read_value = {23'd0, half_request, 7'd0, active_half};
        REG_DISPATCH_COUNT: read_value = {16'd0, dispatch_count[1], dispatch_count[0]};
        REG_RC_TOLERANCE: read_value = {16'd0, rc_tolerance};
        REG_WINDOW_WIDEN: read_value = {24'd0, window_widen};
        REG_BUFFER: read_value = {8'd0, cells_free, be_quota, reserve};
        REG_HOST_STALL: read_value = {16'd0, host_stall};
        REG_PCF_DELAY: read_value = {8'd0, pcf_delay};
        REG_LOCAL_TIME: read_value = now;
        REG_SYNC_TIME: read_value = sync_time;
        REG_CYCLE_START: read_value = cycle_start;
        REG_LINK: read_value = {31'd0, link_up};
        default: read_value = '0;
      endcase
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_enable <= 1'b0;
      schedule_enable <= 1'b0;
      port_enable <= '0;
      irq_enable <= '0;
      guard_threshold <= 4'd4;
      ct_marker <= 32'h0300_0000;
      cycle_len <= 20'd75000;
      offset_step <= '0;
      half_request <= 1'b0;
      dispatch_count[0] <= '0;
      dispatch_count[1] <= '0;
      rc_tolerance <= 16'd32;
      window_widen <= 8'd4;
      reserve <= 8'd32;
      be_quota <= 8'd160;
      host_stall <= '0;
      pcf_delay <= 24'd7500;
    end else if (write_enable) begin
      case (index)
        REG_CONTROL: begin
          switch_enable <= access_wdata[0];
          schedule_enable <= access_wdata[1];
        end
        REG_PORT_ENABLE: begin
          port_enable <= access_wdata[7:0];
        end
        REG_IRQ_ENABLE: begin
          irq_enable <= access_wdata[IRQ_BITS-1:0];
        end
        REG_GUARD_THRESHOLD: begin
          guard_threshold <= access_wdata[3:0];
        end
        REG_CT_MARKER: begin
          ct_marker <= access_wdata;
        end
        REG_CYCLE_LEN: begin
          cycle_len <= access_wdata[19:0];
        end
        REG_OFFSET_STEP: begin
          offset_step <= access_wdata[15:0];
        end
        REG_SCHEDULE: begin
          half_request <= access_wdata[8];
        end
        REG_DISPATCH_COUNT: begin
          dispatch_count[0] <= access_wdata[7:0];
          dispatch_count[1] <= access_wdata[15:8];
        end
        REG_RC_TOLERANCE: begin
          rc_tolerance <= access_wdata[15:0];
        end
        REG_WINDOW_WIDEN: begin
          window_widen <= access_wdata[7:0];
        end
        REG_BUFFER: begin
          reserve <= access_wdata[7:0];
          be_quota <= access_wdata[15:8];
        end
        REG_HOST_STALL: begin
          host_stall <= access_wdata[15:0];
        end
        REG_PCF_DELAY: begin
          pcf_delay <= access_wdata[23:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        be_mask[p] <= '0;
      end
    end else if (write_enable & be_mask_hit) begin
      be_mask[index[2:0]] <= access_wdata[8:0];
    end
  end

  // write pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_step_valid <= 1'b0;
      guard_clear <= '0;
    end else begin
      offset_step_valid <= write_enable & (index == REG_OFFSET_STEP);
      guard_clear <= (write_enable & (index == REG_BLOCKED)) ? access_wdata[7:0] : '0;
    end
  end

  // interrupt
  assign irq_event = {ev_enq_drop, ev_host_tx_release, ev_host_rx_drop | ev_queue_drop[HOST], ev_rx_cut | ev_tx_cut, ev_block};
  assign irq_clear = (write_enable & (index == REG_IRQ_STATUS)) ? access_wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      host_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      host_irq <= |(irq_status & irq_enable);
    end
  end

  // counter events
  for (genvar p = 0; p < PORTS; p++) begin : g_port_event
    assign counter_event[8*p+0] = 2'(ev_rx_frame[p]);
    assign counter_event[8*p+1] = 2'(ev_rx_error[p]);
    assign counter_event[8*p+2] = 2'(ev_rx_drop[p] | ev_queue_drop[p]);
    // a frame cut on reception and one cut on the wire in the same cycle count
    // two. Each source pulses at most every other cycle, so the pending count
    // fits its seven bits between visits.
    assign counter_event[8*p+3] = 2'(ev_rx_cut[p]) + 2'(ev_tx_cut[p]);
    assign counter_event[8*p+4] = 2'(ev_tx_frame[p]);
    assign counter_event[8*p+5] = 2'(ev_tx_release[p]);
    assign counter_event[8*p+6] = 2'(ev_tt_overlong[p]);
    assign counter_event[8*p+7] = 2'(ev_violation[p]);
  end

  assign counter_event[8*PORTS+0] = 2'(ev_host_rx_frame);
  assign counter_event[8*PORTS+1] = 2'(ev_host_rx_drop | ev_queue_drop[HOST]);
  assign counter_event[8*PORTS+2] = 2'(ev_host_tx_frame);
  assign counter_event[8*PORTS+3] = 2'(ev_host_tx_release);
  assign counter_event[8*PORTS+4] = 2'(ev_enq_drop);

  // turns
  assign turn = head_index[6:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
      lap <= '0;
      host_position <= '0;
      port_first <= 1'b1;
      host_first <= 1'b1;
    end else if (turn == 4'(RINGS - 1)) begin
      head_index <= {4'd0, lap + 3'd1};
      lap <= lap + 3'd1;
      if (lap == 3'd7) begin
        port_first <= 1'b0;
      end
      if (host_position == 3'(HOST_COUNTERS - 1)) begin
        host_position <= '0;
        host_first <= 1'b0;
      end else begin
        host_position <= host_position + 3'd1;
      end
    end else if (turn == 4'(RINGS - 2)) begin
      head_index <= {4'(RINGS - 1), host_position};
    end else begin
      head_index <= {turn + 4'd1, lap};
    end
  end

  // the counter values have no reset, so until its ring has gone round once
  // after reset the counter at the head is taken as 0
  assign fresh = (turn == 4'(RINGS - 1)) ? host_first : port_first;

  assign counter_turn = (state == WAIT) & (head_index == counter_index);
  assign counter_clear = counter_turn & access_write;

  // pending events
  for (genvar c = 0; c < COUNTERS; c++) begin : g_pending
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[c] <= '0;
      end else if (head_index == 7'(c)) begin
        pending[c] <= PENDING_BITS'(counter_event[c]);
      end else begin
        pending[c] <= pending[c] + PENDING_BITS'(counter_event[c]);
      end
    end
  end

  // the head of the ring whose turn it is goes through the adder and is written
  // to the tail a cycle later, which holds because no ring has two turns in a row
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    localparam int LENGTH = (r < PORTS) ? 8 : HOST_COUNTERS;

    logic [31:0] slot [LENGTH];

    for (genvar k = 0; k < LENGTH - 1; k++) begin : g_slot
      always_ff @(posedge clk) begin
        if (turn == 4'(r)) begin
          slot[k] <= slot[k+1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (stage_turn == 4'(r)) begin
        slot[LENGTH-1] <= stage_result;
      end
    end

    assign ring_head[r] = slot[0];
  end

  // adder input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_turn <= 4'(RINGS - 1);
    end else begin
      stage_turn <= turn;
    end
  end

  always_ff @(posedge clk) begin
    stage_value <= (fresh | counter_clear) ? '0 : ring_head[turn];
    stage_pending <= counter_clear ? '0 : pending[head_index];
  end

  // the pending count reaches the upper bits only as one carry, so the sum
  // overflows just when they are all ones and the lower sum carries
  assign low_sum = {1'b0, stage_value[PENDING_BITS-1:0]} + {1'b0, stage_pending};
  assign high_sum = stage_value[31:PENDING_BITS] + (32 - PENDING_BITS)'(low_sum[PENDING_BITS]);
  assign overflow = low_sum[PENDING_BITS] & (&stage_value[31:PENDING_BITS]);
  assign stage_result = overflow ? '1 : {high_sum, low_sum[PENDING_BITS-1:0]};

endmodule
