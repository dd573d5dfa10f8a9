`timescale 1ns / 1ps

module flow_tables_tb;

  import wtts_pkg::*;

  localparam int RANDOM_FLOWS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] now = '0;
  logic        stage_clear = 1'b0;
  logic        busy;

  logic        cfg_rd_req = 1'b0;
  logic [8:0]  cfg_rd_addr = '0;
  logic        cfg_rd_valid;
  logic [63:0] cfg_rd_data;
  logic        sched_p_req = 1'b0;
  logic [8:0]  sched_p_addr = '0;
  logic        sched_p_valid;
  logic [31:0] sched_p_data;
  logic        sched_w_req = 1'b0;
  logic [8:0]  sched_w_addr = '0;
  logic        sched_w_gnt;
  logic        sched_w_valid;
  logic [31:0] sched_w_data;
  logic        st_req = 1'b0;
  logic [1:0]  st_op = '0;
  logic [8:0]  st_flow = '0;
  logic [31:0] st_wdata = '0;
  logic [31:0] st_min_delta = '0;
  logic        st_ack;
  logic        st_pass;
  logic [31:0] st_rdata;
  logic        tt_req [PORTS];
  logic [8:0]  tt_flow [PORTS];
  logic        tt_ack [PORTS];
  logic        tt_hit;
  logic [7:0]  tt_head;
  logic [10:0] tt_len;
  logic        ch_req;
  logic [7:0]  ch_head;
  logic [4:0]  ch_cells;
  logic [3:0]  ch_dec;
  logic        ch_gnt;
  logic        tb_req = 1'b0;
  logic        tb_write = 1'b0;
  logic [13:0] tb_addr = '0;
  logic [31:0] tb_wdata = '0;
  logic        tb_ack;
  logic        tb_err;
  logic [31:0] tb_rdata;

  always #6.6665 clk = ~clk;

  always @(posedge clk) begin
    now <= now + 32'd1;
  end

  flow_tables u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .now           (now),
    .stage_clear   (stage_clear),
    .busy          (busy),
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
    .ch_req        (ch_req),
    .ch_head       (ch_head),
    .ch_cells      (ch_cells),
    .ch_dec        (ch_dec),
    .ch_gnt        (ch_gnt),
    .tb_req        (tb_req),
    .tb_write      (tb_write),
    .tb_addr       (tb_addr),
    .tb_wdata      (tb_wdata),
    .tb_ack        (tb_ack),
    .tb_err        (tb_err),
    .tb_rdata      (tb_rdata)
  );

  int          failures = 0;
  logic [31:0] shadow [RANDOM_FLOWS];
  logic        flow_tt [RANDOM_FLOWS];
  int          answers = 0;
  int          rc_passes = 0;
  int          rc_fails = 0;
  int          tt_hits = 0;
  int          sweep_end = 0;

  function automatic void fail(input string what);
    $display("FAIL %s at %0d", what, now);
    failures++;
  endfunction

  // releases of buffered tt frames, granted when open
  logic        release_open = 1'b1;
  logic [16:0] releases [$];

  assign ch_gnt = ch_req & release_open;

  always @(posedge clk) begin
    if (ch_req && ch_gnt) begin
      releases.push_back({ch_head, ch_cells, ch_dec});
    end
  end

  function automatic logic [16:0] release_of(input logic [31:0] old, input logic [31:0] word);
    logic [7:0] dropped;
    dropped = old[30:23] & ~((word[31] && word[22:15] == old[22:15]) ? word[30:23] : 8'd0);
    if (!old[31] || dropped == '0) begin
      return '0;
    end
    return {old[22:15], cells_of(old[14:4]), popcount9({1'b0, dropped})};
  endfunction

  function automatic void check_release(input string what, input logic [16:0] expected);
    if (expected == '0) begin
      if (releases.size() != 0) begin
        fail($sformatf("%s: release %h", what, releases[0]));
      end
    end else if (releases.size() != 1 || releases[0] !== expected) begin
      fail($sformatf("%s: %0d releases, expected %h", what, releases.size(), expected));
    end
    releases.delete();
  endfunction

  // expected results, taken in the order the engine answers
  function automatic void check_read(input int flow, input logic [31:0] word);
    answers++;
    if (word !== shadow[flow]) begin
      fail($sformatf("read of %0d gave %h, expected %h", flow, word, shadow[flow]));
    end
  endfunction

  // a commit is refused while its entry is not a valid tt entry
  function automatic void check_commit_tt(input int flow, input logic [31:0] value, input logic [31:0] old,
                                          input logic pass);
    check_read(flow, old);
    if (pass !== flow_tt[flow]) begin
      fail($sformatf("tt commit of %0d passed %0b, expected %0b", flow, pass, flow_tt[flow]));
    end
    if (flow_tt[flow]) begin
      shadow[flow] = value;
    end
  endfunction

  function automatic void check_commit_rc(input int flow, input logic [31:0] value, input logic [31:0] min_delta,
                                          input logic [31:0] old, input logic pass);
    logic [30:0] delta;
    logic        expected;
    check_read(flow, old);
    delta = value[30:0] - shadow[flow][30:0];
    expected = ~flow_tt[flow] & (~shadow[flow][31] | (~delta[30] & ({1'b0, delta} >= min_delta)));
    if (pass !== expected) begin
      fail($sformatf("rc commit of %0d passed %0b, expected %0b", flow, pass, expected));
    end
    if (expected) begin
      shadow[flow] = {1'b1, value[30:0]};
      rc_passes++;
    end else begin
      rc_fails++;
    end
  endfunction

  function automatic void check_tt(input int port, input int flow, input logic hit, input logic [7:0] head,
                                   input logic [10:0] len);
    logic expected;
    answers++;
    expected = shadow[flow][31] & shadow[flow][23 + port];
    if (hit !== expected) begin
      fail($sformatf("tt hit of port %0d on %0d was %0b", port, flow, hit));
    end else if (hit && (head !== shadow[flow][22:15] || len !== shadow[flow][14:4])) begin
      fail($sformatf("tt frame of port %0d on %0d", port, flow));
    end
    if (expected) begin
      shadow[flow][23 + port] = 1'b0;
      shadow[flow][31] = |shadow[flow][30:23];
      tt_hits++;
    end
  endfunction

  // the requesters hold their request through the answer cycle, as a registered source does
  task automatic table_access(input logic write, input logic [13:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output logic err);
    @(negedge clk);
    tb_req = 1'b1;
    tb_write = write;
    tb_addr = addr;
    tb_wdata = data;
    do begin
      @(negedge clk);
    end while (!tb_ack);
    rdata = tb_rdata;
    err = tb_err;
    @(negedge clk);
    tb_req = 1'b0;
    if (tb_ack) begin
      fail("table answer longer than one cycle");
    end
  endtask

  task automatic table_write(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    table_access(1'b1, addr, data, rdata, err);
    if (err) begin
      fail($sformatf("table write to %h refused", addr));
    end
  endtask

  task automatic table_expect(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    table_access(1'b0, addr, '0, rdata, err);
    if (err || rdata !== data) begin
      fail($sformatf("table read of %h gave %h err %0b, expected %h", addr, rdata, err, data));
    end
  endtask

  task automatic table_refused(input logic write, input logic [13:0] addr);
    logic [31:0] rdata;
    logic        err;
    table_access(write, addr, 32'hDEAD_BEEF, rdata, err);
    if (!err) begin
      fail($sformatf("table access to %h not refused", addr));
    end
  endtask

  task automatic write_entry(input int entry, input logic [31:0] low, input logic [31:0] high);
    table_write(14'h1000 + 14'(2 * entry), low);
    table_write(14'h1000 + 14'(2 * entry + 1), high);
  endtask

  task automatic state_op(input logic [1:0] op, input logic [8:0] flow, input logic [31:0] value,
                          input logic [31:0] min_delta, output logic [31:0] rdata, output logic pass);
    @(negedge clk);
    st_req = 1'b1;
    st_op = op;
    st_flow = flow;
    st_wdata = value;
    st_min_delta = min_delta;
    do begin
      @(negedge clk);
    end while (!st_ack);
    rdata = st_rdata;
    pass = st_pass;
    @(negedge clk);
    st_req = 1'b0;
  endtask

  task automatic tt_op(input int port, input logic [8:0] flow, output logic hit, output logic [7:0] head,
                       output logic [10:0] len);
    @(negedge clk);
    tt_req[port] = 1'b1;
    tt_flow[port] = flow;
    do begin
      @(negedge clk);
    end while (!tt_ack[port]);
    hit = tt_hit;
    head = tt_head;
    len = tt_len;
    @(negedge clk);
    tt_req[port] = 1'b0;
  endtask

  // random requesters on a few shared flows
  task automatic policer_agent(input int rounds);
    logic [31:0] rdata;
    logic        pass;
    logic [31:0] value;
    logic [31:0] min_delta;
    int          flow;
    int          choice;
    for (int i = 0; i < rounds; i++) begin
      flow = $urandom_range(0, RANDOM_FLOWS - 1);
      choice = $urandom_range(0, 9);
      min_delta = $urandom_range(0, 3000);
      if (choice < 3) begin
        state_op(ST_READ, 9'(flow), '0, '0, rdata, pass);
        check_read(flow, rdata);
      end else if (choice < 6) begin
        value = {1'b1, 8'($urandom), 8'($urandom), 11'($urandom), 4'($urandom)};
        state_op(ST_COMMIT_TT, 9'(flow), value, '0, rdata, pass);
        check_commit_tt(flow, value, rdata, pass);
      end else begin
        if (choice == 9) begin
          value = {1'b0, shadow[flow][30:0] - 31'($urandom_range(1, 100))};
        end else begin
          value = {1'b0, shadow[flow][30:0] + 31'($urandom_range(0, 4000))};
        end
        state_op(ST_COMMIT_RC, 9'(flow), value, min_delta, rdata, pass);
        check_commit_rc(flow, value, min_delta, rdata, pass);
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
  endtask

  task automatic dispatcher_agent(input int port, input int rounds);
    logic        hit;
    logic [7:0]  head;
    logic [10:0] len;
    int          flow;
    for (int i = 0; i < rounds; i++) begin
      flow = $urandom_range(0, RANDOM_FLOWS - 1);
      tt_op(port, 9'(flow), hit, head, len);
      check_tt(port, flow, hit, head, len);
      repeat ($urandom_range(0, 12)) @(negedge clk);
    end
  endtask

  task automatic host_agent(input int rounds);
    logic [31:0] rdata;
    logic        err;
    logic [31:0] value;
    int          flow;
    for (int i = 0; i < rounds; i++) begin
      flow = $urandom_range(0, RANDOM_FLOWS - 1);
      if ($urandom_range(0, 1) == 0) begin
        table_access(1'b0, 14'h1800 + 14'(flow), '0, rdata, err);
        check_read(flow, rdata);
      end else begin
        value = $urandom;
        if ($urandom_range(0, 3) == 0) begin
          value[22:15] = shadow[flow][22:15];
        end
        table_access(1'b1, 14'h1800 + 14'(flow), value, rdata, err);
        answers++;
        check_release("host write in the random phase", flow_tt[flow] ? release_of(shadow[flow], value) : '0);
        shadow[flow] = value;
      end
      if (err) begin
        fail("state access refused");
      end
      repeat ($urandom_range(0, 20)) @(negedge clk);
    end
  endtask

  // policer configuration reads, one a cycle
  logic [63:0] cfg_expected [$];
  logic [1:0]  cfg_sent;

  always @(negedge clk) begin
    if (cfg_rd_valid) begin
      if (cfg_expected.size() == 0) begin
        fail("configuration answer without a read");
      end else if (cfg_rd_data !== cfg_expected.pop_front()) begin
        fail("configuration answer");
      end
    end
  end

  always @(posedge clk) begin
    cfg_sent <= {cfg_sent[0], cfg_rd_req};
  end

  always @(negedge clk) begin
    if (cfg_rd_valid !== cfg_sent[1]) begin
      fail("configuration answer not two cycles after its read");
    end
  end

  // schedule answers two cycles after a read or a grant
  logic [1:0]  sched_p_sent;
  logic [1:0]  sched_w_sent;
  logic [31:0] sched_model [512];

  always @(posedge clk) begin
    sched_p_sent <= {sched_p_sent[0], sched_p_req};
    sched_w_sent <= {sched_w_sent[0], sched_w_req & sched_w_gnt};
  end

  always @(negedge clk) begin
    if (sched_p_valid !== sched_p_sent[1] || sched_w_valid !== sched_w_sent[1]) begin
      fail("schedule answer not two cycles after its read");
    end
    if (sched_w_gnt && sched_p_req) begin
      fail("walker granted over the policer");
    end
  end

  logic [8:0] sched_p_trail [2];
  logic [8:0] sched_w_trail [2];

  always @(posedge clk) begin
    sched_p_trail[1] <= sched_p_trail[0];
    sched_p_trail[0] <= sched_p_addr;
    sched_w_trail[1] <= sched_w_trail[0];
    sched_w_trail[0] <= sched_w_addr;
  end

  always @(negedge clk) begin
    if (sched_p_valid && sched_p_data !== sched_model[sched_p_trail[1]]) begin
      fail("policer schedule data");
    end
    if (sched_w_valid && sched_w_data !== sched_model[sched_w_trail[1]]) begin
      fail("walker schedule data");
    end
  end

  // one-cycle answers
  always @(negedge clk) begin
    if (st_ack && !st_req) begin
      fail("state answer without a request");
    end
  end

  logic [31:0] value;
  logic [31:0] stale_word;
  logic [31:0] rdata;
  logic        err;
  logic        pass;
  int          start;
  int          waited;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      tt_req[p] = 1'b0;
      tt_flow[p] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // sweep
    start = now;
    while (busy) begin
      @(negedge clk);
    end
    if (now - start < 511 || now - start > 514) begin
      fail($sformatf("sweep took %0d cycles", now - start));
    end
    sweep_end = now;

    // configuration entries, the stage and refusals
    write_entry(3, 32'h1234_B003, 32'h00AB_CDEF);
    table_expect(14'h1006, 32'h1234_B003);
    table_expect(14'h1007, 32'h00AB_CDEF);
    table_refused(1'b1, 14'h1007);
    table_write(14'h1008, 32'h5555_5555);
    @(negedge clk);
    stage_clear = 1'b1;
    @(negedge clk);
    stage_clear = 1'b0;
    table_refused(1'b1, 14'h1009);
    table_expect(14'h1009, 32'd0);
    table_write(14'h100A, 32'h0000_1111);
    table_write(14'h100B, 32'h0000_2222);
    table_expect(14'h100A, 32'h0000_1111);
    table_expect(14'h100B, 32'h0000_2222);
    table_refused(1'b0, 14'h0FFF);
    table_refused(1'b0, 14'h1600);
    table_refused(1'b1, 14'h17FF);
    table_refused(1'b0, 14'h1A00);
    table_refused(1'b0, 14'h2000);

    // schedule words
    for (int i = 0; i < 512; i += 37) begin
      sched_model[i] = 32'hA000_0000 + 32'(i * 3);
      table_write(14'h1400 + 14'(i), sched_model[i]);
    end
    for (int i = 0; i < 512; i += 37) begin
      table_expect(14'h1400 + 14'(i), sched_model[i]);
    end

    // the datapath goes first on every memory
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          @(negedge clk);
          cfg_rd_req = 1'b1;
          cfg_rd_addr = 9'(3 + (i % 3) * 2);
          cfg_expected.push_back((i % 3 == 0) ? 64'h00AB_CDEF_1234_B003
                               : (i % 3 == 1) ? 64'h0000_2222_0000_1111 : 64'h0);
          sched_p_req = (i % 2) == 0;
          sched_p_addr = 9'(37 * (i % 13));
          sched_w_req = (i % 5) != 4;
          sched_w_addr = 9'(37 * ((i + 4) % 13));
        end
        @(negedge clk);
        cfg_rd_req = 1'b0;
        sched_p_req = 1'b0;
        sched_w_req = 1'b0;
      end
      begin
        @(negedge clk);
        start = now;
        table_expect(14'h1400 + 14'd74, sched_model[74]);
        if (now - start < 9) begin
          fail("table read went ahead of the schedule readers");
        end
        table_expect(14'h100B, 32'h0000_2222);
        waited = now - start;
        if (waited < 40) begin
          fail($sformatf("table read went ahead of the policer after %0d cycles", waited));
        end
      end
    join
    repeat (4) @(negedge clk);
    if (cfg_expected.size() != 0) begin
      fail("configuration reads unanswered");
    end

    // rc stamps: a clear word passes, a close stamp fails, a wrapped stamp fails
    state_op(ST_READ, 9'd9, '0, '0, rdata, pass);
    if (rdata !== 32'd0) begin
      fail("state not swept");
    end
    state_op(ST_COMMIT_RC, 9'd9, 32'h0000_1000, 32'd500, rdata, pass);
    if (!pass) fail("first rc stamp refused");
    state_op(ST_COMMIT_RC, 9'd9, 32'h0000_11F3, 32'd500, rdata, pass);
    if (pass || rdata !== 32'h8000_1000) fail("close rc stamp accepted");
    state_op(ST_COMMIT_RC, 9'd9, 32'h0000_11F4, 32'd500, rdata, pass);
    if (!pass) fail("rc stamp at the gap refused");
    state_op(ST_COMMIT_RC, 9'd9, 32'h8000_0FF0, 32'd0, rdata, pass);
    if (pass) fail("rc stamp behind the last accepted");
    state_op(ST_COMMIT_RC, 9'd9, 32'h4000_11F4, 32'd0, rdata, pass);
    if (pass) fail("rc stamp 2^30 ahead accepted");
    state_op(ST_COMMIT_RC, 9'd9, 32'h4000_11F3, 32'd0, rdata, pass);
    if (!pass) fail("rc stamp just under 2^30 ahead refused");
    state_op(ST_READ, 9'd9, '0, '0, rdata, pass);
    if (rdata !== 32'hC000_11F3) fail("rc stamp not stored");

    // tt record cleared bit by bit
    write_entry(10, {3'd0, 9'd0, 1'b1, CLASS_TT, 16'd10}, 32'd0);
    value = {1'b1, 8'b1000_0101, 8'd77, 11'd1200, 4'd2};
    state_op(ST_COMMIT_TT, 9'd10, value, '0, rdata, pass);
    begin
      logic        hit;
      logic [7:0]  head;
      logic [10:0] len;
      tt_op(2, 9'd10, hit, head, len);
      if (!hit || head !== 8'd77 || len !== 11'd1200) fail("tt hit on port 2");
      tt_op(2, 9'd10, hit, head, len);
      if (hit) fail("tt hit twice on port 2");
      tt_op(1, 9'd10, hit, head, len);
      if (hit) fail("tt hit without a pending bit");
    end
    state_op(ST_READ, 9'd10, '0, '0, rdata, pass);
    if (rdata !== {1'b1, 8'b1000_0001, 8'd77, 11'd1200, 4'd2}) fail("tt pending bits");
    check_release("tt operations", '0);

    // a table write over a tt frame gives back the references still pending,
    // and the write answers once the release is taken
    write_entry(10, {3'd0, 9'd0, 1'b1, CLASS_TT, 16'd10}, 32'd0);
    check_release("tt entry written again", '0);
    table_expect(14'h180A, {1'b1, 8'b1000_0001, 8'd77, 11'd1200, 4'd2});
    write_entry(9, {3'd0, 9'd0, 1'b1, CLASS_RC_LOW, 16'd9}, 32'd1000);
    table_write(14'h180A, {1'b1, 8'b1000_0001, 8'd77, 11'd1200, 4'd5});
    check_release("same frame kept", '0);
    table_write(14'h180A, {1'b1, 8'b0000_0001, 8'd77, 11'd1200, 4'd5});
    check_release("one port dropped", {8'd77, 5'd19, 4'd1});
    release_open = 1'b0;
    fork
      begin
        repeat (12) @(negedge clk);
        if (releases.size() != 0 || tb_req !== 1'b1) begin
          fail("state write answered before its release");
        end
        release_open = 1'b1;
      end
      table_write(14'h180A, 32'd0);
    join
    check_release("state cleared", {8'd77, 5'd19, 4'd1});
    table_expect(14'h180A, 32'd0);
    table_write(14'h180A, {1'b1, 8'b0110_0000, 8'd90, 11'd60, 4'd0});
    check_release("no frame before", '0);
    table_write(14'h180A, {1'b1, 8'b0110_0000, 8'd91, 11'd60, 4'd0});
    check_release("another frame written", {8'd90, 5'd1, 4'd2});
    table_write(14'h180A, 32'd0);
    check_release("cleared again", {8'd91, 5'd1, 4'd2});
    table_write(14'h1809, 32'd0);
    check_release("rc stamp cleared", '0);
    state_op(ST_COMMIT_RC, 9'd9, 32'h4000_11F3, 32'd0, rdata, pass);
    table_write(14'h180B, {1'b1, 8'hFF, 8'd3, 11'd100, 4'd0});
    table_write(14'h180B, 32'd0);
    check_release("invalid entry", '0);

    // an entry that stops being a valid tt entry gives back its frame and
    // clears its state, before any later state write
    write_entry(12, {3'd0, 9'd0, 1'b1, CLASS_TT, 16'd12}, 32'd0);
    state_op(ST_COMMIT_TT, 9'd12, {1'b1, 8'b0001_0010, 8'd40, 11'd258, 4'd1}, '0, rdata, pass);
    if (!pass) fail("tt commit on a tt entry refused");
    check_release("tt commit", '0);
    write_entry(12, {3'd0, 9'd0, 1'b1, CLASS_RC_HIGH, 16'd12}, 32'd100);
    check_release("tt entry changed to rc", {8'd40, 5'd5, 4'd2});
    table_expect(14'h180C, 32'd0);
    table_write(14'h180C, 32'd0);
    check_release("state cleared after the change", '0);
    write_entry(12, {3'd0, 9'd0, 1'b1, CLASS_TT, 16'd12}, 32'd0);
    state_op(ST_COMMIT_TT, 9'd12, {1'b1, 8'b1000_0000, 8'd41, 11'd64, 4'd0}, '0, rdata, pass);
    write_entry(12, {3'd0, 9'd0, 1'b0, CLASS_TT, 16'd12}, 32'd0);
    check_release("tt entry made invalid", {8'd41, 5'd1, 4'd1});
    table_expect(14'h180C, 32'd0);

    // a commit that finds its entry of another class is refused
    state_op(ST_COMMIT_TT, 9'd12, {1'b1, 8'b1000_0000, 8'd42, 11'd64, 4'd0}, '0, rdata, pass);
    if (pass) fail("tt commit on an invalid entry passed");
    table_expect(14'h180C, 32'd0);
    write_entry(12, {3'd0, 9'd0, 1'b1, CLASS_TT, 16'd12}, 32'd0);
    state_op(ST_COMMIT_RC, 9'd12, 32'h0000_1000, 32'd0, rdata, pass);
    if (pass) fail("rc commit on a tt entry passed");
    table_expect(14'h180C, 32'd0);

    // an rc stamp is cleared, with nothing given back, when its entry
    // becomes a tt entry
    write_entry(13, {3'd0, 9'd0, 1'b1, CLASS_RC_LOW, 16'd13}, 32'd0);
    state_op(ST_COMMIT_RC, 9'd13, 32'h7FFF_FFFF, 32'd0, rdata, pass);
    if (!pass) fail("rc commit on an rc entry refused");
    write_entry(13, {3'd0, 9'd0, 1'b1, CLASS_RC_HIGH, 16'd13}, 32'd0);
    table_expect(14'h180D, 32'hFFFF_FFFF);
    write_entry(13, {3'd0, 9'd0, 1'b1, CLASS_TT, 16'd13}, 32'd0);
    check_release("rc entry changed to tt", '0);
    table_expect(14'h180D, 32'd0);

    // scan entries: rc stale, rc fresh, tt stale, rc high stale
    write_entry(5, {3'd0, 9'd0, 1'b1, CLASS_RC_LOW, 16'd5}, 32'd1000);
    write_entry(6, {3'd0, 9'd0, 1'b1, CLASS_RC_LOW, 16'd6}, 32'd1000);
    write_entry(7, {3'd0, 9'd0, 1'b1, CLASS_TT, 16'd7}, 32'd0);
    write_entry(8, {3'd0, 9'd0, 1'b1, CLASS_RC_HIGH, 16'd8}, 32'd1000);
    stale_word = {1'b1, 31'(now - 32'h0100_0000)};
    table_write(14'h1805, stale_word);
    table_write(14'h1806, {1'b1, now[30:0]});
    table_write(14'h1807, {1'b1, 31'(now - 32'h0200_0000)});
    table_write(14'h1808, {1'b1, 31'(now - 32'h0300_0000)});

    // random phase on flows the scan leaves alone
    for (int f = 0; f < RANDOM_FLOWS; f++) begin
      flow_tt[f] = f < RANDOM_FLOWS / 2;
      write_entry(f, {3'd0, 9'd0, 1'b1, flow_tt[f] ? CLASS_TT : CLASS_RC_LOW, 16'(f)}, 32'd0);
      state_op(ST_READ, 9'(f), '0, '0, rdata, pass);
      shadow[f] = rdata;
    end
    fork
      policer_agent(300);
      host_agent(60);
      dispatcher_agent(0, 60);
      dispatcher_agent(1, 60);
      dispatcher_agent(2, 60);
      dispatcher_agent(3, 60);
      dispatcher_agent(4, 60);
      dispatcher_agent(5, 60);
      dispatcher_agent(6, 60);
      dispatcher_agent(7, 60);
    join
    if (rc_passes == 0 || rc_fails == 0 || tt_hits == 0) begin
      fail($sformatf("random phase too narrow: %0d %0d %0d", rc_passes, rc_fails, tt_hits));
    end
    if (now - sweep_end > 4096 * 6 - 200) begin
      fail("random phase ran into the scan checks");
    end

    // entry 5 is visited 4096 * 6 cycles after the sweep
    while (now - sweep_end < 4096 * 6 - 40) begin
      @(negedge clk);
    end
    table_expect(14'h1805, stale_word);
    while (now - sweep_end < 4096 * 9 + 40) begin
      @(negedge clk);
    end
    table_expect(14'h1805, 32'd0);
    table_expect(14'h1808, 32'd0);
    begin
      logic [31:0] word;
      logic        refused;
      table_access(1'b0, 14'h1806, '0, word, refused);
      if (!word[31]) fail("fresh rc stamp cleared");
      table_access(1'b0, 14'h1807, '0, word, refused);
      if (!word[31]) fail("tt record cleared by the scan");
    end

    // a second reset sweeps the state and empties the stage
    table_write(14'h1800 + 14'd77, 32'hFFFF_FFFF);
    table_write(14'h1805, 32'h8765_4321);
    table_write(14'h1006, 32'h0BAD_0BAD);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    if (!busy) fail("busy low after reset");
    while (busy) begin
      @(negedge clk);
    end
    table_expect(14'h1800 + 14'd77, 32'd0);
    table_expect(14'h1805, 32'd0);
    table_refused(1'b1, 14'h1007);

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", failures);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
