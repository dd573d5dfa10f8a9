`timescale 1ns / 1ps

module policer_tb;

  import wtts_pkg::*;

  localparam logic [31:0] MARKER = 32'h0300_0000;
  localparam logic [31:0] CYCLE_START = 32'd1_000_000;
  localparam logic [19:0] CYCLE_LEN = 20'd75_000;
  localparam int SERVICE_LIMIT = 12;
  // the longest wait of eight tt headers with 16-window searches, below the
  // 192 cycles of words that the receive side holds at depth 4
  localparam int TT_WAIT_LIMIT = 177;

  // flows
  localparam logic [15:0] FLOW_PCF = 16'h0010;
  localparam logic [15:0] FLOW_RC = 16'h0221;
  localparam logic [15:0] FLOW_RC_SHORT = 16'h0022;
  localparam logic [15:0] FLOW_TT = 16'h0040;
  localparam logic [15:0] FLOW_TT_OVERLAP = 16'h0042;
  localparam logic [15:0] FLOW_WRONG_TAG = 16'h0241;
  localparam logic [15:0] FLOW_ABSENT = 16'h0050;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] now = '0;
  logic [31:0] cycle_start = CYCLE_START;
  logic [31:0] prev_start = CYCLE_START - 32'(CYCLE_LEN);
  logic [19:0] cycle_len = CYCLE_LEN;
  logic [31:0] ct_marker = MARKER;
  logic [8:0]  be_mask [PORTS];
  logic [15:0] rc_tolerance = 16'd32;
  logic [7:0]  window_widen = 8'd4;
  logic        active_half = 1'b0;

  logic        hdr_req [PORTS];
  logic [47:0] hdr_da [PORTS];
  logic [31:0] hdr_stamp [PORTS];
  logic        hdr_gnt [PORTS];
  logic        vd_valid [PORTS];
  verdict_t    vd;
  logic        cm_req [SOURCES];
  desc_t       cm_desc [SOURCES];
  logic        cm_ack [SOURCES];
  logic        enq_valid;
  desc_t       enq_desc;
  logic [3:0]  q_space [SOURCES];
  logic        ch_req;
  logic [7:0]  ch_head;
  logic [4:0]  ch_cells;
  logic [3:0]  ch_dec;
  logic        ch_gnt;
  logic        viol_valid;
  logic [2:0]  viol_port;
  logic        ev_enq_drop;

  logic        cfg_rd_req;
  logic [8:0]  cfg_rd_addr;
  logic        cfg_rd_valid;
  logic [63:0] cfg_rd_data;
  logic        sched_p_req;
  logic [8:0]  sched_p_addr;
  logic        sched_p_valid;
  logic [31:0] sched_p_data;
  logic        sched_w_req = 1'b0;
  logic [8:0]  sched_w_addr = '0;
  logic        sched_w_gnt;
  logic        sched_w_valid;
  logic [31:0] sched_w_data;
  logic        st_req;
  logic [1:0]  st_op;
  logic [8:0]  st_flow;
  logic [31:0] st_wdata;
  logic [31:0] st_min_delta;
  logic        st_ack;
  logic        st_pass;
  logic [31:0] st_rdata;
  logic        tt_req [PORTS];
  logic [8:0]  tt_flow [PORTS];
  logic        tt_ack [PORTS];
  logic        tt_hit;
  logic [7:0]  tt_head;
  logic [10:0] tt_len;
  logic        tables_busy;
  logic        table_ch_req;
  logic        tb_req = 1'b0;
  logic        tb_write = 1'b0;
  logic [13:0] tb_addr = '0;
  logic [31:0] tb_wdata = '0;
  logic        tb_ack;
  logic        tb_err;
  logic [31:0] tb_rdata;

  logic [3:0]  threshold = 4'd3;
  logic [7:0]  guard_clear = '0;
  logic [7:0]  blocked;
  logic [7:0]  ev_violation;
  logic [7:0]  ev_block;

  always #6.6665 clk = ~clk;

  always @(posedge clk) begin
    now <= now + 32'd1;
  end

  policer u_policer (
    .clk          (clk),
    .rst_n        (rst_n),
    .now          (now),
    .cycle_start  (cycle_start),
    .prev_start   (prev_start),
    .cycle_len    (cycle_len),
    .ct_marker    (ct_marker),
    .be_mask      (be_mask),
    .rc_tolerance (rc_tolerance),
    .window_widen (window_widen),
    .active_half  (active_half),
    .hdr_req      (hdr_req),
    .hdr_da       (hdr_da),
    .hdr_stamp    (hdr_stamp),
    .hdr_gnt      (hdr_gnt),
    .vd_valid     (vd_valid),
    .vd           (vd),
    .cm_req       (cm_req),
    .cm_desc      (cm_desc),
    .cm_ack       (cm_ack),
    .enq_valid    (enq_valid),
    .enq_desc     (enq_desc),
    .q_space      (q_space),
    .cfg_rd_req   (cfg_rd_req),
    .cfg_rd_addr  (cfg_rd_addr),
    .cfg_rd_valid (cfg_rd_valid),
    .cfg_rd_data  (cfg_rd_data),
    .sched_req    (sched_p_req),
    .sched_addr   (sched_p_addr),
    .sched_valid  (sched_p_valid),
    .sched_data   (sched_p_data),
    .st_req       (st_req),
    .st_op        (st_op),
    .st_flow      (st_flow),
    .st_wdata     (st_wdata),
    .st_min_delta (st_min_delta),
    .st_ack       (st_ack),
    .st_pass      (st_pass),
    .st_rdata     (st_rdata),
    .ch_req       (ch_req),
    .ch_head      (ch_head),
    .ch_cells     (ch_cells),
    .ch_dec       (ch_dec),
    .ch_gnt       (ch_gnt),
    .viol_valid   (viol_valid),
    .viol_port    (viol_port),
    .ev_enq_drop  (ev_enq_drop)
  );

  flow_tables u_flow_tables (
    .clk           (clk),
    .rst_n         (rst_n),
    .now           (now),
    .stage_clear   (1'b0),
    .busy          (tables_busy),
    .cfg_rd_req    (cfg_rd_req),
    .cfg_rd_addr   (cfg_rd_addr),
    .cfg_rd_valid  (cfg_rd_valid),
    .cfg_rd_data   (cfg_rd_data),
    .sched_p_req   (sched_p_req),
    .sched_p_addr  (sched_p_addr),
    .sched_p_valid (sched_p_valid),
    .sched_p_data  (sched_p_data),
    .sched_w_req   (sched_w_req),
    .sched_w_addr  (sched_w_addr),
    .sched_w_gnt   (sched_w_gnt),
    .sched_w_valid (sched_w_valid),
    .sched_w_data  (sched_w_data),
    .st_req        (st_req),
    .st_op         (st_op),
    .st_flow       (st_flow),
    .st_wdata      (st_wdata),
    .st_min_delta  (st_min_delta),
    .st_ack        (st_ack),
    .st_pass       (st_pass),
    .st_rdata      (st_rdata),
    .tt_req        (tt_req),
    .tt_flow       (tt_flow),
    .tt_ack        (tt_ack),
    .tt_hit        (tt_hit),
    .tt_head       (tt_head),
    .tt_len        (tt_len),
    .ch_req        (table_ch_req),
    .ch_head       (),
    .ch_cells      (),
    .ch_dec        (),
    .ch_gnt        (table_ch_req),
    .tb_req        (tb_req),
    .tb_write      (tb_write),
    .tb_addr       (tb_addr),
    .tb_wdata      (tb_wdata),
    .tb_ack        (tb_ack),
    .tb_err        (tb_err),
    .tb_rdata      (tb_rdata)
  );

  guardian u_guardian (
    .clk          (clk),
    .rst_n        (rst_n),
    .threshold    (threshold),
    .clear        (guard_clear),
    .viol_valid   (viol_valid),
    .viol_port    (viol_port),
    .blocked      (blocked),
    .ev_violation (ev_violation),
    .ev_block     (ev_block)
  );

  int failures = 0;

  function automatic void fail(input string what);
    $display("FAIL %s at %0d", what, now);
    failures++;
  endfunction

  // the chain release is granted at random
  logic grant_open = 1'b1;

  assign ch_gnt = ch_req & grant_open;

  typedef struct {
    logic [7:0] head;
    logic [4:0] cells;
    logic [3:0] dec;
  } release_t;

  release_t releases [$];
  desc_t    enqueued [$];
  logic [8:0] enqueued_room [$];
  int       violations [PORTS];
  int       header_violations [PORTS];
  int       enqueue_drops = 0;
  logic     enq_last = 1'b0;
  logic [7:0] violation_last = '0;

  // a release is taken on the edge that sees its grant
  always @(posedge clk) begin
    if (ch_req && ch_gnt) begin
      releases.push_back('{ch_head, ch_cells, ch_dec});
    end
  end

  always @(negedge clk) begin
    grant_open = ($urandom_range(0, 2) != 0);
    if (enq_valid) begin
      logic [8:0] room;
      logic [1:0] queue;
      queue = (enq_desc.class_code == CLASS_PCF) ? 2'd3 : enq_desc.class_code[1:0];
      for (int s = 0; s < SOURCES; s++) begin
        room[s] = q_space[s][queue];
      end
      enqueued.push_back(enq_desc);
      enqueued_room.push_back(room);
      if (enq_last) begin
        fail("enqueue in two cycles running");
      end
    end
    enq_last = enq_valid;
    if (ev_enq_drop) begin
      enqueue_drops++;
    end
    if (ev_violation !== violation_last) begin
      fail("guardian event not a cycle after its violation");
    end
    violation_last = viol_valid ? 8'(1 << viol_port) : '0;
    if (viol_valid) begin
      violations[viol_port]++;
    end
  end

  // verdicts go to one port at a time, and a header violation comes with its verdict
  always @(negedge clk) begin
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (vd_valid[p]) begin
        count++;
        if (vd.violation !== !vd.accept) begin
          fail("violation bit");
        end
        if (vd.violation) begin
          header_violations[p]++;
          if (!viol_valid || viol_port !== 3'(p)) begin
            fail("header violation not reported");
          end
        end
      end
    end
    if (count > 1) begin
      fail("two verdicts in one cycle");
    end
  end

  task automatic table_write(input logic [13:0] addr, input logic [31:0] data);
    @(negedge clk);
    tb_req = 1'b1;
    tb_write = 1'b1;
    tb_addr = addr;
    tb_wdata = data;
    do begin
      @(negedge clk);
    end while (!tb_ack);
    if (tb_err) begin
      fail($sformatf("table write to %h refused", addr));
    end
    @(negedge clk);
    tb_req = 1'b0;
  endtask

  task automatic write_entry(input logic [15:0] flow, input logic [2:0] class_code, input logic [8:0] mask,
                             input logic [31:0] high);
    int entry;
    entry = int'(flow[8:0]);
    table_write(14'h1000 + 14'(2 * entry), {3'd0, mask, 1'b1, class_code, flow});
    table_write(14'h1000 + 14'(2 * entry + 1), high);
  endtask

  int window_open [2][64];
  int window_close [2][64];

  task automatic write_window(input int half, input int window, input int open, input int close);
    table_write(14'h1400 + 14'(256 * half + 2 * window), 32'(open));
    table_write(14'h1400 + 14'(256 * half + 2 * window + 1), 32'(close));
    window_open[half][window] = open;
    window_close[half][window] = close;
  endtask

  // the acceptance rule, searched from the start window on both cycles around the stamp
  function automatic void tt_rule(input int first, input int last, input int start, input logic [31:0] stamp,
                                  output logic accept, output logic [3:0] next);
    logic [31:0] base;
    logic [31:0] earlier;
    logic [31:0] open_extended;
    logic [31:0] close_extended;
    int          window;
    int          half;
    half = int'(active_half);
    if ($signed(stamp - cycle_start) >= 0) begin
      base = cycle_start;
      earlier = prev_start;
    end else begin
      base = prev_start;
      earlier = prev_start - 32'(cycle_len);
    end
    accept = 1'b0;
    next = '0;
    for (int k = 0; k <= last; k++) begin
      window = (start + k) % (last + 1);
      open_extended = 32'(window_open[half][first + window]) - 32'(window_widen);
      close_extended = 32'(window_close[half][first + window]) + 32'(window_widen);
      if (window_close[half][first + window] < window_open[half][first + window]) begin
        close_extended = close_extended + 32'(cycle_len);
      end
      if (($signed(stamp - (base + open_extended)) >= 0 && $signed(base + close_extended - stamp) >= 0)
          || ($signed(stamp - (earlier + open_extended)) >= 0 && $signed(earlier + close_extended - stamp) >= 0)) begin
        accept = 1'b1;
        next = (window == last) ? 4'd0 : 4'(window + 1);
        return;
      end
    end
  endfunction

  // a header from its request to its verdict
  task automatic timed_header(input int port, input logic [47:0] da, input logic [31:0] stamp,
                              output verdict_t verdict, output int waited);
    int asked;
    @(negedge clk);
    hdr_req[port] = 1'b1;
    hdr_da[port] = da;
    hdr_stamp[port] = stamp;
    asked = now;
    do begin
      @(negedge clk);
    end while (!hdr_gnt[port]);
    hdr_req[port] = 1'b0;
    do begin
      @(negedge clk);
    end while (!vd_valid[port]);
    verdict = vd;
    waited = now - asked;
  endtask

  int tt_wait_max = 0;
  int burst_done = 0;

  // eight ports at once, each with a tt header of its own flow and stamp
  task automatic tt_burst(input string what, input logic [15:0] flows [PORTS], input logic [31:0] stamps [PORTS],
                          input int firsts [PORTS], input int lasts [PORTS], input int starts [PORTS]);
    tt_wait_max = 0;
    burst_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          verdict_t verdict;
          int       waited;
          logic     accept;
          logic [3:0] next;
          tt_rule(firsts[port], lasts[port], starts[port], stamps[port], accept, next);
          timed_header(port, critical(flows[port]), stamps[port], verdict, waited);
          if (waited > tt_wait_max) begin
            tt_wait_max = waited;
          end
          if (verdict.accept !== accept
              || (accept && (verdict.class_code !== CLASS_TT || verdict.window !== next
                             || verdict.flow !== flows[port][8:0]))) begin
            fail($sformatf("%s: port %0d verdict %0b window %0d, rule %0b window %0d", what, port, verdict.accept,
                           verdict.window, accept, next));
          end
          burst_done++;
        end
      join_none
    end
    wait (burst_done == PORTS);
  endtask

  task automatic send_header(input int port, input logic [47:0] da, input logic [31:0] stamp,
                             output verdict_t verdict, output int service);
    int granted;
    @(negedge clk);
    hdr_req[port] = 1'b1;
    hdr_da[port] = da;
    hdr_stamp[port] = stamp;
    do begin
      @(negedge clk);
    end while (!hdr_gnt[port]);
    granted = now;
    hdr_req[port] = 1'b0;
    do begin
      @(negedge clk);
    end while (!vd_valid[port]);
    verdict = vd;
    service = now - granted;
  endtask

  function automatic logic [47:0] critical(input logic [15:0] flow);
    return {MARKER, flow};
  endfunction

  task automatic expect_verdict(input string what, input int port, input logic [47:0] da, input logic [31:0] stamp,
                                input logic accept, input logic [2:0] class_code, input logic [8:0] mask,
                                input logic [3:0] window);
    verdict_t verdict;
    int       service;
    send_header(port, da, stamp, verdict, service);
    if (verdict.accept !== accept) begin
      fail($sformatf("%s: accept %0b", what, verdict.accept));
    end else if (accept && (verdict.class_code !== class_code || verdict.mask !== mask
                            || verdict.window !== window || verdict.flow !== (da[8:0] & {9{da[47:16] == MARKER}}))) begin
      fail($sformatf("%s: verdict class %0d mask %h window %0d flow %h", what, verdict.class_code, verdict.mask,
                     verdict.window, verdict.flow));
    end
  endtask

  task automatic send_commit(input int source, input desc_t desc);
    @(negedge clk);
    cm_req[source] = 1'b1;
    cm_desc[source] = desc;
    do begin
      @(negedge clk);
    end while (!cm_ack[source]);
    @(negedge clk);
    cm_req[source] = 1'b0;
    if (cm_ack[source]) begin
      fail("commit answer longer than one cycle");
    end
  endtask

  function automatic desc_t frame(input logic [2:0] class_code, input int port, input logic [15:0] flow,
                                  input logic [8:0] mask, input logic [7:0] head, input logic [10:0] len,
                                  input logic [31:0] stamp, input logic [3:0] window);
    desc_t desc;
    desc.class_code = class_code;
    desc.port = 4'(port);
    desc.flow = flow[8:0];
    desc.mask = mask;
    desc.head = head;
    desc.len = len;
    desc.stamp = stamp;
    desc.window = window;
    return desc;
  endfunction

  task automatic expect_release(input string what, input logic [7:0] head, input logic [4:0] cells,
                                input logic [3:0] dec);
    release_t seen;
    if (releases.size() != 1) begin
      fail($sformatf("%s: %0d releases", what, releases.size()));
    end else begin
      seen = releases.pop_front();
      if (seen.head !== head || seen.cells !== cells || seen.dec !== dec) begin
        fail($sformatf("%s: release %0d %0d %0d", what, seen.head, seen.cells, seen.dec));
      end
    end
    releases.delete();
  endtask

  task automatic expect_no_release(input string what);
    if (releases.size() != 0) begin
      fail($sformatf("%s: unexpected release", what));
    end
    releases.delete();
  endtask

  task automatic expect_enqueue(input string what, input desc_t desc);
    desc_t seen;
    if (enqueued.size() != 1) begin
      fail($sformatf("%s: %0d enqueues", what, enqueued.size()));
    end else begin
      seen = enqueued.pop_front();
      if (seen !== desc) begin
        fail($sformatf("%s: enqueued descriptor", what));
      end
    end
    enqueued.delete();
    enqueued_room.delete();
  endtask

  task automatic set_state(input logic [15:0] flow, input logic [31:0] word);
    table_write(14'h1800 + 14'(flow[8:0]), word);
  endtask

  // dispatchers keep the state engine busy on flows of their own
  logic load_running = 1'b0;

  task automatic dispatcher_load(input int port);
    while (load_running) begin
      @(negedge clk);
      tt_req[port] = 1'b1;
      tt_flow[port] = 9'(400 + port);
      do begin
        @(negedge clk);
      end while (!tt_ack[port]);
      if (tt_hit) begin
        fail("load flow hit");
      end
      @(negedge clk);
      tt_req[port] = 1'b0;
      repeat ($urandom_range(0, 30)) @(negedge clk);
    end
  endtask

  int committed = 0;
  int service_max = 0;
  int served = 0;

  task automatic header_load(input int port, input int rounds);
    verdict_t verdict;
    int       service;
    int       choice;
    logic [47:0] da;
    for (int i = 0; i < rounds; i++) begin
      choice = $urandom_range(0, 3);
      case (choice)
        0: da = 48'h0100_5E00_0001;
        1: da = critical(FLOW_PCF);
        2: da = critical(FLOW_RC_SHORT);
        default: da = critical(FLOW_ABSENT);
      endcase
      send_header(port, da, now, verdict, service);
      served++;
      if (service > service_max) begin
        service_max = service;
      end
      if (verdict.accept !== (choice != 3)) begin
        fail($sformatf("load verdict %0d on port %0d", choice, port));
      end
    end
  endtask

  desc_t   desc;
  logic [31:0] stamp;
  logic [15:0] burst_flows [PORTS];
  logic [31:0] burst_stamps [PORTS];
  int          burst_firsts [PORTS];
  int          burst_lasts [PORTS];
  int          burst_starts [PORTS];
  logic [15:0] random_flows [PORTS];
  int          random_firsts [PORTS];
  int          random_lasts [PORTS];
  int          random_starts [PORTS];
  int          tt_random_wait;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      hdr_req[p] = 1'b0;
      hdr_da[p] = '0;
      hdr_stamp[p] = '0;
      be_mask[p] = 9'(1 << ((p + 1) % PORTS)) | 9'h100;
      tt_req[p] = 1'b0;
      tt_flow[p] = '0;
      violations[p] = 0;
      header_violations[p] = 0;
    end
    for (int s = 0; s < SOURCES; s++) begin
      cm_req[s] = 1'b0;
      cm_desc[s] = '0;
      q_space[s] = 4'hF;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (tables_busy) begin
      @(negedge clk);
    end

    // tables
    write_entry(FLOW_PCF, CLASS_PCF, 9'h105, 32'd0);
    write_entry(FLOW_RC, CLASS_RC_LOW, 9'h0F0, 32'd1000);
    write_entry(FLOW_RC_SHORT, CLASS_RC_HIGH, 9'h003, 32'd10);
    write_entry(FLOW_TT, CLASS_TT, 9'h13C, {22'd0, 4'd2, 6'd2});
    write_entry(FLOW_TT_OVERLAP, CLASS_TT, 9'h00C, {22'd0, 4'd1, 6'd5});
    write_entry(16'h0041, CLASS_PCF, 9'h001, 32'd0);
    write_window(0, 2, 1000, 1100);
    write_window(0, 3, 5000, 5200);
    write_window(0, 4, 70000, 300);
    write_window(0, 5, 20000, 20100);
    write_window(0, 6, 20050, 20200);
    write_window(1, 2, 40000, 40100);
    write_window(1, 3, 41000, 41100);
    write_window(1, 4, 42000, 42100);

    // best effort and lookups that find no entry
    expect_verdict("be", 3, 48'h0100_5E00_0001, now, 1'b1, CLASS_BE, be_mask[3], 4'd0);
    expect_verdict("marker prefix only", 4, {MARKER[31:8], 8'h01, FLOW_PCF}, now, 1'b1, CLASS_BE, be_mask[4], 4'd0);
    expect_verdict("wrong tag", 4, critical(FLOW_WRONG_TAG), now, 1'b0, 3'd0, 9'd0, 4'd0);
    expect_verdict("absent", 0, critical(FLOW_ABSENT), now, 1'b0, 3'd0, 9'd0, 4'd0);
    expect_verdict("pcf", 1, critical(FLOW_PCF), now, 1'b1, CLASS_PCF, 9'h105, 4'd0);
    if (blocked[0]) begin
      fail("blocked before the threshold");
    end

    // rc gap: 1000 less a tolerance of 32
    stamp = 32'h8000_1000;
    expect_verdict("rc first", 2, critical(FLOW_RC), stamp, 1'b1, CLASS_RC_LOW, 9'h0F0, 4'd0);
    desc = frame(CLASS_RC_LOW, 2, FLOW_RC, 9'h0F0, 8'd20, 11'd100, stamp, 4'd0);
    send_commit(2, desc);
    expect_enqueue("rc commit", desc);
    expect_no_release("rc commit");
    expect_verdict("rc close", 2, critical(FLOW_RC), stamp + 32'd967, 1'b0, 3'd0, 9'd0, 4'd0);
    expect_verdict("rc at the gap", 5, critical(FLOW_RC), stamp + 32'd968, 1'b1, CLASS_RC_LOW, 9'h0F0, 4'd0);
    expect_verdict("rc behind", 5, critical(FLOW_RC), stamp - 32'd5, 1'b0, 3'd0, 9'd0, 4'd0);
    expect_verdict("rc short gap", 5, critical(FLOW_RC_SHORT), stamp, 1'b1, CLASS_RC_HIGH, 9'h003, 4'd0);

    // an rc commit that lost the race to a closer frame of its flow
    desc = frame(CLASS_RC_LOW, 6, FLOW_RC, 9'h0B0, 8'd33, 11'd130, stamp + 32'd100, 4'd0);
    send_commit(6, desc);
    if (enqueued.size() != 0) begin
      fail("failed rc commit enqueued");
    end
    expect_release("failed rc commit", 8'd33, 5'd3, 4'd3);
    if (violations[6] != 1) begin
      fail("failed rc commit not a violation");
    end

    // the guardian blocks port 0 at its third violation
    expect_verdict("absent again", 0, critical(FLOW_ABSENT), now, 1'b0, 3'd0, 9'd0, 4'd0);
    if (blocked[0]) begin
      fail("blocked after two violations");
    end
    fork
      begin
        expect_verdict("absent third", 0, critical(FLOW_ABSENT), now, 1'b0, 3'd0, 9'd0, 4'd0);
      end
      begin
        int blocks;
        blocks = 0;
        repeat (40) begin
          @(negedge clk);
          if (ev_block[0]) begin
            blocks++;
          end
        end
        if (blocks != 1) begin
          fail($sformatf("%0d block events", blocks));
        end
      end
    join
    if (!blocked[0]) begin
      fail("not blocked at the threshold");
    end
    expect_verdict("absent fourth", 0, critical(FLOW_ABSENT), now, 1'b0, 3'd0, 9'd0, 4'd0);
    @(negedge clk);
    guard_clear = 8'h01;
    @(negedge clk);
    guard_clear = 8'h00;
    @(negedge clk);
    if (blocked[0]) begin
      fail("still blocked after the clear");
    end
    expect_verdict("absent after clear", 0, critical(FLOW_ABSENT), now, 1'b0, 3'd0, 9'd0, 4'd0);
    if (blocked[0]) begin
      fail("count not cleared");
    end
    threshold = 4'd0;
    repeat (20) expect_verdict("never blocked", 7, critical(FLOW_ABSENT), now, 1'b0, 3'd0, 9'd0, 4'd0);
    if (blocked[7]) begin
      fail("threshold 0 blocked");
    end

    // tt windows, searched from the next window in the flow state
    expect_verdict("tt first window", 1, critical(FLOW_TT), CYCLE_START + 32'd1050, 1'b1, CLASS_TT, 9'h03C, 4'd1);
    expect_verdict("tt widened open", 1, critical(FLOW_TT), CYCLE_START + 32'd996, 1'b1, CLASS_TT, 9'h03C, 4'd1);
    expect_verdict("tt widened close", 1, critical(FLOW_TT), CYCLE_START + 32'd1104, 1'b1, CLASS_TT, 9'h03C, 4'd1);
    expect_verdict("tt before open", 1, critical(FLOW_TT), CYCLE_START + 32'd995, 1'b0, 3'd0, 9'd0, 4'd0);
    expect_verdict("tt after close", 1, critical(FLOW_TT), CYCLE_START + 32'd1105, 1'b0, 3'd0, 9'd0, 4'd0);
    expect_verdict("tt second window", 1, critical(FLOW_TT), CYCLE_START + 32'd5100, 1'b1, CLASS_TT, 9'h03C, 4'd2);
    expect_verdict("tt spanning, early part", 1, critical(FLOW_TT), CYCLE_START + 32'd200, 1'b1, CLASS_TT, 9'h03C, 4'd0);
    expect_verdict("tt spanning, late part", 1, critical(FLOW_TT), CYCLE_START + 32'd71000, 1'b1, CLASS_TT, 9'h03C, 4'd0);
    expect_verdict("tt spanning, widened end", 1, critical(FLOW_TT), CYCLE_START + 32'd304, 1'b1, CLASS_TT, 9'h03C, 4'd0);
    expect_verdict("tt spanning, past end", 1, critical(FLOW_TT), CYCLE_START + 32'd305, 1'b0, 3'd0, 9'd0, 4'd0);
    @(negedge clk);
    prev_start = CYCLE_START - 32'(CYCLE_LEN) + 32'd10;
    expect_verdict("tt spanning after an offset step", 1, critical(FLOW_TT), CYCLE_START + 32'd314, 1'b1, CLASS_TT,
                   9'h03C, 4'd0);
    expect_verdict("tt spanning after an offset step, past end", 1, critical(FLOW_TT), CYCLE_START + 32'd315, 1'b0,
                   3'd0, 9'd0, 4'd0);
    @(negedge clk);
    prev_start = CYCLE_START - 32'(CYCLE_LEN);
    expect_verdict("tt stamp in the previous cycle", 1, critical(FLOW_TT), CYCLE_START - 32'd2000, 1'b1, CLASS_TT,
                   9'h03C, 4'd0);
    expect_verdict("tt stamp early in the previous cycle", 1, critical(FLOW_TT), CYCLE_START - 32'd73950, 1'b1,
                   CLASS_TT, 9'h03C, 4'd1);
    expect_verdict("tt overlap from window 0", 2, critical(FLOW_TT_OVERLAP), CYCLE_START + 32'd20075, 1'b1, CLASS_TT,
                   9'h00C, 4'd1);
    set_state(FLOW_TT_OVERLAP, 32'd1);
    expect_verdict("tt overlap from window 1", 2, critical(FLOW_TT_OVERLAP), CYCLE_START + 32'd20075, 1'b1,
                   CLASS_TT, 9'h00C, 4'd0);
    set_state(FLOW_TT_OVERLAP, 32'd6);
    expect_verdict("tt next window beyond the count", 2, critical(FLOW_TT_OVERLAP), CYCLE_START + 32'd20075, 1'b1,
                   CLASS_TT, 9'h00C, 4'd1);
    set_state(FLOW_TT_OVERLAP, 32'd7);
    expect_verdict("tt next window beyond the count, odd", 2, critical(FLOW_TT_OVERLAP), CYCLE_START + 32'd20075,
                   1'b1, CLASS_TT, 9'h00C, 4'd0);
    @(negedge clk);
    active_half = 1'b1;
    expect_verdict("tt other half", 3, critical(FLOW_TT), CYCLE_START + 32'd41050, 1'b1, CLASS_TT, 9'h03C, 4'd2);
    expect_verdict("tt other half, old window", 3, critical(FLOW_TT), CYCLE_START + 32'd1050, 1'b0, 3'd0, 9'd0,
                   4'd0);
    @(negedge clk);
    active_half = 1'b0;

    // tt commits replace the buffered frame and release it for every port still pending
    desc = frame(CLASS_TT, 1, FLOW_TT, 9'h03C, 8'd10, 11'd100, CYCLE_START + 32'd1050, 4'd1);
    send_commit(1, desc);
    expect_no_release("first tt commit");
    if (enqueued.size() != 0) begin
      fail("tt commit enqueued");
    end
    expect_verdict("tt from window 1", 1, critical(FLOW_TT), CYCLE_START + 32'd5100, 1'b1, CLASS_TT, 9'h03C, 4'd2);
    @(negedge clk);
    tt_req[3] = 1'b1;
    tt_flow[3] = FLOW_TT[8:0];
    do begin
      @(negedge clk);
    end while (!tt_ack[3]);
    if (!tt_hit || tt_head !== 8'd10 || tt_len !== 11'd100) begin
      fail("dispatcher missed the tt frame");
    end
    @(negedge clk);
    tt_req[3] = 1'b0;
    desc = frame(CLASS_TT, 1, FLOW_TT, 9'h03C, 8'd11, 11'd1514, CYCLE_START + 32'd5100, 4'd2);
    send_commit(1, desc);
    expect_release("tt replaced", 8'd10, 5'd2, 4'd3);
    desc = frame(CLASS_TT, 1, FLOW_TT, 9'h004, 8'd12, 11'd60, CYCLE_START + 32'd5100, 4'd2);
    send_commit(1, desc);
    expect_release("tt replaced again", 8'd11, 5'd24, 4'd4);

    // enqueue to the destinations with room
    desc = frame(CLASS_PCF, 4, FLOW_PCF, 9'h105, 8'd40, 11'd64, now, 4'd0);
    q_space[2] = 4'b0111;
    q_space[8] = 4'b0000;
    q_space[1] = 4'b1000;
    send_commit(4, desc);
    expect_enqueue("pcf", desc);
    expect_release("pcf with full queues", 8'd40, 5'd1, 4'd2);
    if (enqueue_drops != 1) begin
      fail("enqueue drop not counted once");
    end
    desc = frame(CLASS_BE, 5, 16'd0, 9'h006, 8'd41, 11'd65, now, 4'd0);
    send_commit(5, desc);
    expect_enqueue("be", desc);
    expect_release("be with a full queue", 8'd41, 5'd2, 4'd1);
    q_space[1] = 4'hF;
    q_space[2] = 4'hF;
    q_space[8] = 4'hF;
    send_commit(5, desc);
    expect_enqueue("be with room", desc);
    expect_no_release("be with room");

    // host frames of any class are enqueued as they are, from port 8
    desc = frame(CLASS_RC_HIGH, 0, 16'd0, 9'h0FF, 8'd50, 11'd300, now, 4'd0);
    send_commit(HOST, desc);
    desc.port = 4'd8;
    expect_enqueue("host rc", desc);
    expect_no_release("host rc");

    // commits from all sources at once are each answered
    fork
      for (int s = 0; s < SOURCES; s++) begin
        automatic int source = s;
        fork
          begin
            send_commit(source, frame(CLASS_BE, source, 16'd0, 9'h001, 8'(60 + source), 11'd60, now, 4'd0));
            committed++;
          end
        join_none
      end
    join
    wait (committed == SOURCES);
    repeat (4) @(negedge clk);
    if (enqueued.size() != SOURCES) begin
      fail($sformatf("%0d of the parallel commits enqueued", enqueued.size()));
    end
    enqueued.delete();
    enqueued_room.delete();

    // service time with all ports waiting and dispatchers on the state engine
    load_running = 1'b1;
    fork
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          dispatcher_load(port);
        join_none
      end
    join
    fork
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          header_load(port, 40);
        join_none
      end
    join
    wait (served == PORTS * 40);
    load_running = 1'b0;
    repeat (80) @(negedge clk);
    if (service_max > SERVICE_LIMIT) begin
      fail($sformatf("service time %0d", service_max));
    end
    $display("longest service %0d cycles", service_max);

    // eight tt headers at once, each searching 16 windows from window 0 to
    // its last, on flows that share their windows
    for (int w = 0; w < 16; w++) begin
      write_window(0, 48 + w, 30000 + 2000 * w, 31999 + 2000 * w);
    end
    for (int p = 0; p < PORTS; p++) begin
      burst_flows[p] = 16'h0060 + 16'(p);
      write_entry(burst_flows[p], CLASS_TT, 9'(1 << p), {22'd0, 4'd15, 6'd48});
      burst_stamps[p] = CYCLE_START + 32'd61000 + 32'(p);
      burst_firsts[p] = 48;
      burst_lasts[p] = 15;
      burst_starts[p] = 0;
    end
    tt_burst("shared windows", burst_flows, burst_stamps, burst_firsts, burst_lasts, burst_starts);
    $display("eight 16-window searches on shared windows: longest wait %0d cycles", tt_wait_max);
    if (tt_wait_max > TT_WAIT_LIMIT) begin
      fail($sformatf("shared windows: a header waited %0d cycles", tt_wait_max));
    end

    // random windows, flows and stamps against the rule
    for (int w = 0; w < 64; w++) begin
      int open;
      open = $urandom_range(0, int'(CYCLE_LEN) - 1);
      write_window(0, w, open, (open + $urandom_range(20, 6000)) % int'(CYCLE_LEN));
    end
    for (int p = 0; p < PORTS; p++) begin
      random_flows[p] = 16'h0070 + 16'(p);
      random_lasts[p] = $urandom_range(0, 15);
      random_firsts[p] = $urandom_range(0, 63 - random_lasts[p]);
      random_starts[p] = $urandom_range(0, 15);
      write_entry(random_flows[p], CLASS_TT, 9'hFF, {22'd0, 4'(random_lasts[p]), 6'(random_firsts[p])});
      set_state(random_flows[p], 32'(random_starts[p]));
      random_starts[p] = random_starts[p] % (random_lasts[p] + 1);
    end
    tt_random_wait = 0;
    for (int round = 0; round < 60; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        int pick;
        int window;
        pick = $urandom_range(0, PORTS - 1);
        burst_flows[p] = random_flows[pick];
        burst_firsts[p] = random_firsts[pick];
        burst_lasts[p] = random_lasts[pick];
        burst_starts[p] = random_starts[pick];
        window = burst_firsts[p] + $urandom_range(0, burst_lasts[p]);
        case ($urandom_range(0, 3))
          0: burst_stamps[p] = CYCLE_START + 32'($urandom_range(0, int'(CYCLE_LEN) - 1));
          1: burst_stamps[p] = CYCLE_START + 32'(window_open[0][window]) - 32'($urandom_range(0, 6));
          2: burst_stamps[p] = CYCLE_START + 32'(window_close[0][window]) + 32'($urandom_range(0, 6));
          default: burst_stamps[p] = CYCLE_START - 32'(CYCLE_LEN) + 32'(window_close[0][window])
                                   + 32'($urandom_range(0, 6));
        endcase
      end
      tt_burst("random", burst_flows, burst_stamps, burst_firsts, burst_lasts, burst_starts);
      if (tt_wait_max > tt_random_wait) begin
        tt_random_wait = tt_wait_max;
      end
    end
    $display("random tt bursts: longest wait %0d cycles", tt_random_wait);

    // the whole half in 16-window ranges, two flows on each, every stamp in
    // the last window of its range
    for (int w = 0; w < 64; w++) begin
      write_window(0, w, 1000 + 1100 * w, 1999 + 1100 * w);
    end
    for (int p = 0; p < PORTS; p++) begin
      burst_flows[p] = 16'h0060 + 16'(p);
      burst_firsts[p] = 16 * (p % 4);
      burst_lasts[p] = 15;
      burst_starts[p] = 0;
      write_entry(burst_flows[p], CLASS_TT, 9'(1 << p), {22'd0, 4'd15, 6'(burst_firsts[p])});
      burst_stamps[p] = CYCLE_START + 32'(1500 + 1100 * (burst_firsts[p] + 15));
    end
    tt_burst("whole half", burst_flows, burst_stamps, burst_firsts, burst_lasts, burst_starts);
    $display("eight 16-window searches over the whole half: longest wait %0d cycles", tt_wait_max);
    if (tt_wait_max > TT_WAIT_LIMIT) begin
      fail($sformatf("whole half: a header waited %0d cycles", tt_wait_max));
    end

    for (int p = 0; p < PORTS; p++) begin
      if (violations[p] < header_violations[p]) begin
        fail("violation count");
      end
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
