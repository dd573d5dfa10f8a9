module flow_tables
  import wtts_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // stamps keep 31 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] now,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        stage_clear,
  output logic        busy,

  input  logic        cfg_rd_req,
  input  logic [8:0]  cfg_rd_addr,
  output logic        cfg_rd_valid,
  output logic [63:0] cfg_rd_data,

  input  logic        sched_p_req,
  input  logic [8:0]  sched_p_addr,
  output logic        sched_p_valid,
  output logic [31:0] sched_p_data,
  input  logic        sched_w_req,
  input  logic [8:0]  sched_w_addr,
  output logic        sched_w_gnt,
  output logic        sched_w_valid,
  output logic [31:0] sched_w_data,

  input  logic        st_req,
  input  logic [1:0]  st_op,
  input  logic [8:0]  st_flow,
  input  logic [31:0] st_wdata,
  input  logic [31:0] st_min_delta,
  output logic        st_ack,
  output logic        st_pass,
  output logic [31:0] st_rdata,

  input  logic        tt_req [PORTS],
  input  logic [8:0]  tt_flow [PORTS],
  output logic        tt_ack [PORTS],
  output logic        tt_hit,
  output logic [7:0]  tt_head,
  output logic [10:0] tt_len,

  // release of a buffered tt frame that a table write removes
  output logic        ch_req,
  output logic [7:0]  ch_head,
  output logic [4:0]  ch_cells,
  output logic [3:0]  ch_dec,
  input  logic        ch_gnt,

  input  logic        tb_req,
  input  logic        tb_write,
  input  logic [13:0] tb_addr,
  input  logic [31:0] tb_wdata,
  output logic        tb_ack,
  output logic        tb_err,
  output logic [31:0] tb_rdata
);

  localparam int SCAN_PERIOD_BITS = 12;
  localparam logic [30:0] SCAN_AGE_LIMIT = 31'd1 << 24;

  // memory ports
  logic        cfg_cs;
  logic        cfg_we;
  logic [8:0]  cfg_addr;
  logic [31:0] cfg_lo_rdata;
  logic [31:0] cfg_hi_rdata;
  logic        sched_cs;
  logic        sched_we;
  logic [8:0]  sched_addr;
  logic [31:0] sched_rdata;
  logic        state_cs;
  logic        state_we;
  logic [8:0]  state_addr;
  logic [31:0] state_wdata;
  logic [31:0] state_rdata;

  // sweep
  logic [8:0]  sweep_addr;

  // table access
  logic        tb_active;
  logic        tb_is_write;
  logic        tb_high;
  logic [8:0]  tb_index;
  logic [31:0] tb_data;
  logic        tb_cfg_pending;
  logic        tb_sched_pending;
  logic        tb_state_pending;
  logic        tb_class_pending;
  logic        tb_holds_tt;
  logic        tb_is_config;
  logic        tb_makes_tt;
  logic        tb_clear_pending;
  logic        tb_take;
  logic        tb_on_cfg;
  logic        tb_on_sched;
  logic        tb_on_state;
  logic        tb_unmapped;
  logic        tb_unstaged;
  logic        tb_answer_now;
  logic        stage_valid;
  logic [31:0] stage_word;
  logic        cfg_tb_issue;
  logic        sched_tb_issue;
  logic [1:0]  cfg_tb_return;
  logic [1:0]  cfg_class_return;
  logic [1:0]  sched_tb_return;
  logic        tb_state_done;

  // scan
  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_CONFIG,
    SCAN_CONFIG_WAIT,
    SCAN_STATE,
    SCAN_STATE_WAIT
  } scan_state_t;

  scan_state_t scan_state;
  logic [SCAN_PERIOD_BITS-1:0] scan_timer;
  logic [8:0]  scan_entry;
  logic        cfg_scan_issue;
  logic [1:0]  cfg_scan_return;
  logic        scan_is_rc;
  logic        scan_state_done;

  // state engine
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_WAIT,
    ENGINE_EVAL,
    ENGINE_DECIDE
  } engine_state_t;

  typedef enum logic [1:0] {
    KIND_PLAIN,
    KIND_RC,
    KIND_TT,
    KIND_SCAN
  } engine_kind_t;

  engine_state_t engine_state;
  engine_kind_t  engine_kind;
  logic        engine_free;
  logic        engine_write;
  logic        engine_for_tb;
  logic [2:0]  engine_port;
  logic [7:0]  engine_port_bit;
  logic        engine_tt_hit;
  logic [8:0]  engine_addr;
  logic [31:0] engine_wdata;
  logic [31:0] engine_min_delta;
  logic [31:0] engine_old;
  logic [30:0] engine_diff;
  logic [30:0] engine_diff_base;
  logic        engine_write_slot;
  logic [31:0] engine_write_word;
  logic [7:0]  engine_dropped;
  logic        engine_release;
  logic        engine_checks_entry;
  logic        engine_read_go;
  logic        engine_cfg_issue;
  logic        engine_entry_tt;
  logic        engine_entry_tt_held;
  logic        engine_commit_tt;
  logic        engine_policer;
  logic        engine_dispatcher;
  logic        engine_scan;
  logic        engine_tb;
  logic [7:0]  tt_waiting;
  logic [2:0]  tt_choice;
  logic [2:0]  tt_last;
  logic        rc_pass;
  logic        scan_expired;
  logic [1:0]  cfg_valid_pipe;
  logic [1:0]  sched_p_pipe;
  logic [1:0]  sched_w_pipe;

  function automatic logic [2:0] round_robin(input logic [7:0] requests, input logic [2:0] last);
    logic [2:0] choice;
    choice = '0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (requests[i]) begin
        choice = 3'(i);
      end
    end
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (requests[i] && 3'(i) > last) begin
        choice = 3'(i);
      end
    end
    return choice;
  endfunction

  // memories
  sram_512x32 u_cfg_ram_lo (
    .clk   (clk),
    .cs    (cfg_cs),
    .we    (cfg_we),
    .wmask (4'hF),
    .addr  (cfg_addr),
    .wdata (stage_word),
    .rdata (cfg_lo_rdata)
  );

  sram_512x32 u_cfg_ram_hi (
    .clk   (clk),
    .cs    (cfg_cs),
    .we    (cfg_we),
    .wmask (4'hF),
    .addr  (cfg_addr),
    .wdata (tb_data),
    .rdata (cfg_hi_rdata)
  );

  sram_512x32 u_sched_ram (
    .clk   (clk),
    .cs    (sched_cs),
    .we    (sched_we),
    .wmask (4'hF),
    .addr  (sched_addr),
    .wdata (tb_data),
    .rdata (sched_rdata)
  );

  sram_512x32 u_state_ram (
    .clk   (clk),
    .cs    (state_cs),
    .we    (state_we),
    .wmask (4'hF),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  // configuration port
  assign cfg_scan_issue = ~cfg_rd_req & ~engine_cfg_issue & (scan_state == SCAN_CONFIG);
  assign cfg_tb_issue = ~cfg_rd_req & ~engine_cfg_issue & (scan_state != SCAN_CONFIG)
                      & (tb_class_pending | (tb_cfg_pending & ~(|cfg_class_return)));
  assign cfg_cs = cfg_rd_req | engine_cfg_issue | cfg_scan_issue | cfg_tb_issue;
  assign cfg_we = cfg_tb_issue & ~tb_class_pending & tb_cfg_pending & tb_is_write;

  always_comb begin
    if (cfg_rd_req) begin
      cfg_addr = cfg_rd_addr;
    end else if (engine_cfg_issue) begin
      cfg_addr = engine_addr;
    end else if (cfg_scan_issue) begin
      cfg_addr = scan_entry;
    end else begin
      cfg_addr = tb_index;
    end
  end

  assign cfg_rd_data = {cfg_hi_rdata, cfg_lo_rdata};
  assign cfg_rd_valid = cfg_valid_pipe[1];

  // schedule port
  assign sched_w_gnt = sched_w_req & ~sched_p_req;
  assign sched_tb_issue = ~sched_p_req & ~sched_w_req & tb_sched_pending;
  assign sched_cs = sched_p_req | sched_w_req | sched_tb_issue;
  assign sched_we = sched_tb_issue & tb_is_write;

  always_comb begin
    if (sched_p_req) begin
      sched_addr = sched_p_addr;
    end else if (sched_w_req) begin
      sched_addr = sched_w_addr;
    end else begin
      sched_addr = tb_index;
    end
  end

  assign sched_p_data = sched_rdata;
  assign sched_w_data = sched_rdata;
  assign sched_p_valid = sched_p_pipe[1];
  assign sched_w_valid = sched_w_pipe[1];

  // read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_pipe <= '0;
      cfg_scan_return <= '0;
      cfg_tb_return <= '0;
      cfg_class_return <= '0;
      sched_p_pipe <= '0;
      sched_w_pipe <= '0;
      sched_tb_return <= '0;
    end else begin
      cfg_valid_pipe <= {cfg_valid_pipe[0], cfg_rd_req};
      cfg_scan_return <= {cfg_scan_return[0], cfg_scan_issue};
      cfg_tb_return <= {cfg_tb_return[0], cfg_tb_issue & ~tb_class_pending & tb_cfg_pending & ~tb_is_write};
      cfg_class_return <= {cfg_class_return[0], cfg_tb_issue & tb_class_pending};
      sched_p_pipe <= {sched_p_pipe[0], sched_p_req};
      sched_w_pipe <= {sched_w_pipe[0], sched_w_gnt};
      sched_tb_return <= {sched_tb_return[0], sched_tb_issue & ~tb_is_write};
    end
  end

  // state port
  always_comb begin
    if (busy) begin
      state_cs = 1'b1;
      state_we = 1'b1;
      state_addr = sweep_addr;
      state_wdata = '0;
    end else begin
      state_cs = ((engine_state == ENGINE_READ) & engine_read_go) | engine_write_slot;
      state_we = engine_write_slot;
      state_addr = engine_addr;
      state_wdata = engine_write_word;
    end
  end

  // sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
      sweep_addr <= '0;
    end else if (busy) begin
      sweep_addr <= sweep_addr + 9'd1;
      if (sweep_addr == 9'h1FF) begin
        busy <= 1'b0;
      end
    end
  end

  // table access decode
  assign tb_take = tb_req & ~tb_active & ~tb_ack & ~busy;
  assign tb_on_cfg = tb_addr[13:10] == 4'b0100;
  assign tb_on_sched = tb_addr[13:9] == 5'b01010;
  assign tb_on_state = tb_addr[13:9] == 5'b01100;
  assign tb_unmapped = ~tb_on_cfg & ~tb_on_sched & ~tb_on_state;
  assign tb_unstaged = tb_on_cfg & tb_write & tb_addr[0] & ~stage_valid;
  assign tb_answer_now = tb_unmapped | tb_unstaged | (tb_on_cfg & tb_write & ~tb_addr[0]);

  always_ff @(posedge clk) begin
    if (tb_take) begin
      tb_is_write <= tb_write;
      tb_is_config <= tb_on_cfg;
      tb_high <= tb_addr[0];
      tb_index <= tb_on_cfg ? tb_addr[9:1] : tb_addr[8:0];
      tb_data <= tb_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_clear) begin
      stage_valid <= 1'b0;
    end else if (tb_take & tb_on_cfg & tb_write) begin
      stage_valid <= ~tb_addr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (tb_take & tb_on_cfg & tb_write & ~tb_addr[0]) begin
      stage_word <= tb_wdata;
    end
  end

  // a state write first reads its entry, since only a tt state holds cells.
  // An entry write reads the old entry too, and clears the state when the
  // entry starts or stops being a valid tt entry, so that a state never
  // holds a tt frame under an entry of another class.
  always_ff @(posedge clk) begin
    if (cfg_class_return[1]) begin
      tb_holds_tt <= cfg_lo_rdata[19] & (cfg_lo_rdata[18:16] == CLASS_TT);
    end
  end

  assign tb_makes_tt = stage_word[19] & (stage_word[18:16] == CLASS_TT);
  assign tb_clear_pending = cfg_we & (tb_holds_tt != tb_makes_tt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_active <= 1'b0;
      tb_cfg_pending <= 1'b0;
      tb_sched_pending <= 1'b0;
      tb_state_pending <= 1'b0;
      tb_class_pending <= 1'b0;
    end else begin
      if (tb_take & ~tb_answer_now) begin
        tb_active <= 1'b1;
        tb_cfg_pending <= tb_on_cfg;
        tb_sched_pending <= tb_on_sched;
        tb_state_pending <= tb_on_state & ~tb_write;
        tb_class_pending <= (tb_on_state | tb_on_cfg) & tb_write;
      end else begin
        if (cfg_tb_issue & tb_class_pending) begin
          tb_class_pending <= 1'b0;
        end else if (cfg_tb_issue) begin
          tb_cfg_pending <= 1'b0;
        end
        if ((cfg_class_return[1] & ~tb_is_config) | tb_clear_pending) begin
          tb_state_pending <= 1'b1;
        end
        if (sched_tb_issue) begin
          tb_sched_pending <= 1'b0;
        end
        if (engine_tb) begin
          tb_state_pending <= 1'b0;
        end
        if (tb_ack) begin
          tb_active <= 1'b0;
        end
      end
    end
  end

  // table access answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_ack <= 1'b0;
      tb_err <= 1'b0;
    end else begin
      tb_ack <= (tb_take & tb_answer_now)
              | (cfg_we & ~tb_clear_pending)
              | (sched_tb_issue & tb_is_write)
              | cfg_tb_return[1]
              | sched_tb_return[1]
              | tb_state_done;
      tb_err <= tb_take & (tb_unmapped | tb_unstaged);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_tb_return[1]) begin
      tb_rdata <= tb_high ? cfg_hi_rdata : cfg_lo_rdata;
    end else if (sched_tb_return[1]) begin
      tb_rdata <= sched_rdata;
    end else if (tb_state_done) begin
      tb_rdata <= tb_is_write ? '0 : engine_old;
    end else begin
      tb_rdata <= '0;
    end
  end

  // scan timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_timer <= '0;
    end else if (!busy) begin
      scan_timer <= scan_timer + 1'b1;
    end
  end

  // scan visit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_entry <= '0;
    end else begin
      case (scan_state)
        SCAN_IDLE: begin
          if (!busy && (&scan_timer)) begin
            scan_state <= SCAN_CONFIG;
          end
        end
        SCAN_CONFIG: begin
          if (cfg_scan_issue) begin
            scan_state <= SCAN_CONFIG_WAIT;
          end
        end
        SCAN_CONFIG_WAIT: begin
          if (cfg_scan_return[1]) begin
            if (scan_is_rc) begin
              scan_state <= SCAN_STATE;
            end else begin
              scan_state <= SCAN_IDLE;
              scan_entry <= scan_entry + 9'd1;
            end
          end
        end
        SCAN_STATE: begin
          if (engine_scan) begin
            scan_state <= SCAN_STATE_WAIT;
          end
        end
        SCAN_STATE_WAIT: begin
          if (scan_state_done) begin
            scan_state <= SCAN_IDLE;
            scan_entry <= scan_entry + 9'd1;
          end
        end
        default: begin
          scan_state <= SCAN_IDLE;
        end
      endcase
    end
  end

  assign scan_is_rc = cfg_lo_rdata[19] & ((cfg_lo_rdata[18:16] == CLASS_RC_LOW) | (cfg_lo_rdata[18:16] == CLASS_RC_HIGH));

  // state engine sources
  // a requester still holds its request in the cycle of its answer, so that
  // cycle takes nothing new from it. The cycle of a policer answer chooses no
  // one, since the policer may already hold its next request and goes first.
  for (genvar p = 0; p < PORTS; p++) begin : g_tt_waiting
    assign tt_waiting[p] = tt_req[p] & ~tt_ack[p];
  end

  assign tt_choice = round_robin(tt_waiting, tt_last);
  assign engine_free = (engine_state == ENGINE_IDLE) & ~busy & ~st_ack;
  assign engine_policer = engine_free & st_req;
  assign engine_dispatcher = engine_free & ~st_req & (|tt_waiting);
  assign engine_scan = engine_free & ~st_req & ~(|tt_waiting) & (scan_state == SCAN_STATE);
  assign engine_tb = engine_free & ~st_req & ~(|tt_waiting) & (scan_state != SCAN_STATE) & tb_state_pending;

  // state engine sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      tt_last <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_policer | engine_dispatcher | engine_scan | engine_tb) begin
            engine_state <= ENGINE_READ;
          end
          if (engine_dispatcher) begin
            tt_last <= tt_choice;
          end
        end
        ENGINE_READ: begin
          if (engine_read_go) begin
            engine_state <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          engine_state <= ENGINE_EVAL;
        end
        ENGINE_EVAL: begin
          if (engine_kind == KIND_RC || engine_kind == KIND_SCAN) begin
            engine_state <= ENGINE_DECIDE;
          end else begin
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_DECIDE: begin
          engine_state <= ENGINE_IDLE;
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_policer) begin
      engine_kind <= (st_op == ST_COMMIT_RC) ? KIND_RC : KIND_PLAIN;
      engine_write <= st_op == ST_COMMIT_TT;
      engine_for_tb <= 1'b0;
      engine_addr <= st_flow;
      engine_wdata <= st_wdata;
      engine_min_delta <= st_min_delta;
    end else if (engine_dispatcher) begin
      engine_kind <= KIND_TT;
      engine_write <= 1'b0;
      engine_for_tb <= 1'b0;
      engine_port <= tt_choice;
      engine_addr <= tt_flow[tt_choice];
    end else if (engine_scan) begin
      engine_kind <= KIND_SCAN;
      engine_write <= 1'b0;
      engine_for_tb <= 1'b0;
      engine_addr <= scan_entry;
    end else if (engine_tb) begin
      engine_kind <= KIND_PLAIN;
      engine_write <= tb_is_write;
      engine_for_tb <= 1'b1;
      engine_addr <= tb_index;
      engine_wdata <= tb_is_config ? '0 : tb_data;
    end
  end

  // entry check
  // a commit or a scan clear reads the entry with the state, since the host
  // may have changed the entry after the policer or the scan last read it
  assign engine_commit_tt = (engine_kind == KIND_PLAIN) & engine_write & ~engine_for_tb;
  assign engine_checks_entry = engine_commit_tt | (engine_kind == KIND_RC) | (engine_kind == KIND_SCAN);
  assign engine_read_go = ~(engine_checks_entry & cfg_rd_req);
  assign engine_cfg_issue = (engine_state == ENGINE_READ) & engine_checks_entry & ~cfg_rd_req;
  assign engine_entry_tt = cfg_lo_rdata[19] & (cfg_lo_rdata[18:16] == CLASS_TT);

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_EVAL) begin
      engine_entry_tt_held <= engine_entry_tt;
    end
  end

  // old word and stamp age
  assign engine_diff_base = (engine_kind == KIND_SCAN) ? now[30:0] : engine_wdata[30:0];

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_EVAL) begin
      engine_old <= state_rdata;
      engine_diff <= engine_diff_base - state_rdata[30:0];
    end
  end

  assign rc_pass = ~engine_old[31] | (~engine_diff[30] & ({1'b0, engine_diff} >= engine_min_delta));
  assign scan_expired = engine_old[31] & (engine_diff >= SCAN_AGE_LIMIT);

  // pending bit of a dispatcher
  assign engine_port_bit = 8'd1 << engine_port;
  assign engine_tt_hit = state_rdata[31] & (|(state_rdata[30:23] & engine_port_bit));

  // a table write over a tt frame gives back the references of the ports
  // still pending, but for those that the new word keeps on the same frame
  assign engine_dropped = state_rdata[30:23]
                        & ~((engine_wdata[31] && engine_wdata[22:15] == state_rdata[22:15]) ? engine_wdata[30:23] : 8'd0);
  assign engine_release = engine_for_tb & engine_write & tb_holds_tt & state_rdata[31] & (|engine_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_req <= 1'b0;
    end else if ((engine_state == ENGINE_EVAL) & engine_release) begin
      ch_req <= 1'b1;
    end else if (ch_gnt) begin
      ch_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((engine_state == ENGINE_EVAL) & engine_release) begin
      ch_head <= state_rdata[22:15];
      ch_cells <= cells_of(state_rdata[14:4]);
      ch_dec <= popcount9({1'b0, engine_dropped});
    end
  end

  // write back
  // the write goes out in the idle cycle after the answer, while the next
  // operation is chosen, and that operation reads one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_write_slot <= 1'b0;
    end else if (engine_state == ENGINE_EVAL) begin
      case (engine_kind)
        KIND_PLAIN: engine_write_slot <= engine_write & (~engine_commit_tt | engine_entry_tt);
        KIND_TT: engine_write_slot <= engine_tt_hit;
        default: engine_write_slot <= 1'b0;
      endcase
    end else if (engine_state == ENGINE_DECIDE) begin
      engine_write_slot <= ((engine_kind == KIND_RC) ? rc_pass : scan_expired) & ~engine_entry_tt_held;
    end else begin
      engine_write_slot <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_EVAL) begin
      if (engine_kind == KIND_TT) begin
        engine_write_word <= {|(state_rdata[30:23] & ~engine_port_bit), state_rdata[30:23] & ~engine_port_bit,
                              state_rdata[22:0]};
      end else begin
        engine_write_word <= engine_wdata;
      end
    end else if (engine_state == ENGINE_DECIDE) begin
      engine_write_word <= (engine_kind == KIND_RC) ? {1'b1, engine_wdata[30:0]} : '0;
    end
  end

  // answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_ack <= 1'b0;
      tb_state_done <= 1'b0;
      scan_state_done <= 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        tt_ack[p] <= 1'b0;
      end
    end else begin
      st_ack <= ((engine_state == ENGINE_EVAL) & (engine_kind == KIND_PLAIN) & ~engine_for_tb)
              | ((engine_state == ENGINE_DECIDE) & (engine_kind == KIND_RC));
      tb_state_done <= ((engine_state == ENGINE_EVAL) & (engine_kind == KIND_PLAIN) & engine_for_tb & ~engine_release)
                     | (ch_req & ch_gnt);
      scan_state_done <= (engine_state == ENGINE_DECIDE) & (engine_kind == KIND_SCAN);
      for (int p = 0; p < PORTS; p++) begin
        tt_ack[p] <= (engine_state == ENGINE_EVAL) & (engine_kind == KIND_TT) & (engine_port == 3'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_EVAL) begin
      st_rdata <= state_rdata;
      st_pass <= engine_entry_tt;
      tt_hit <= engine_tt_hit;
      tt_head <= state_rdata[22:15];
      tt_len <= state_rdata[14:4];
    end else if (engine_state == ENGINE_DECIDE) begin
      st_rdata <= engine_old;
      st_pass <= rc_pass & ~engine_entry_tt_held;
    end
  end

endmodule
