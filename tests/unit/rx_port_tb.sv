module rx_port_tb;
  import wtts_pkg::*;

  localparam int PORT = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_up = 1'b1;
  logic        enable = 1'b1;
  logic [31:0] now = '0;
  logic        sfd_pulse = 1'b0;
  logic        fifo_rd_en;
  rx_word_t    fifo_data = '0;
  logic        fifo_empty = 1'b1;
  logic        hdr_req;
  logic [47:0] hdr_da;
  logic [31:0] hdr_stamp;
  logic        hdr_gnt = 1'b0;
  logic        vd_valid = 1'b0;
  verdict_t    vd = '0;
  logic        al_req;
  logic        al_group;
  logic        al_has_prev;
  logic [7:0]  al_prev;
  logic [3:0]  al_count;
  logic        al_gnt = 1'b0;
  logic        al_ok = 1'b0;
  logic [7:0]  al_cell = '0;
  logic        wr_req;
  logic [7:0]  wr_cell;
  logic [3:0]  wr_word;
  logic [31:0] wr_data;
  logic        wr_gnt = 1'b0;
  logic        cm_req;
  desc_t       cm_desc;
  logic        cm_ack = 1'b0;
  logic        ch_req;
  logic [7:0]  ch_head;
  logic [4:0]  ch_cells;
  logic [3:0]  ch_dec;
  logic        ch_gnt = 1'b0;
  logic        ev_frame;
  logic        ev_error;
  logic        ev_drop;
  logic        ev_cut;

  rx_port #(
    .PORT (PORT)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_up     (link_up),
    .enable      (enable),
    .now         (now),
    .sfd_pulse   (sfd_pulse),
    .fifo_rd_en  (fifo_rd_en),
    .fifo_data   (fifo_data),
    .fifo_empty  (fifo_empty),
    .hdr_req     (hdr_req),
    .hdr_da      (hdr_da),
    .hdr_stamp   (hdr_stamp),
    .hdr_gnt     (hdr_gnt),
    .vd_valid    (vd_valid),
    .vd          (vd),
    .al_req      (al_req),
    .al_group    (al_group),
    .al_has_prev (al_has_prev),
    .al_prev     (al_prev),
    .al_count    (al_count),
    .al_gnt      (al_gnt),
    .al_ok       (al_ok),
    .al_cell     (al_cell),
    .wr_req      (wr_req),
    .wr_cell     (wr_cell),
    .wr_word     (wr_word),
    .wr_data     (wr_data),
    .wr_gnt      (wr_gnt),
    .cm_req      (cm_req),
    .cm_desc     (cm_desc),
    .cm_ack      (cm_ack),
    .ch_req      (ch_req),
    .ch_head     (ch_head),
    .ch_cells    (ch_cells),
    .ch_dec      (ch_dec),
    .ch_gnt      (ch_gnt),
    .ev_frame    (ev_frame),
    .ev_error    (ev_error),
    .ev_drop     (ev_drop),
    .ev_cut      (ev_cut)
  );

  always #7 clk = ~clk;

  always @(posedge clk) begin
    now <= now + 32'd1;
  end

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("error at %0d: %s", now, what);
    end
  endtask

  // receive fifo, first word at the head
  rx_word_t fifo_queue [$];
  int       fifo_pops = 0;

  always @(posedge clk) begin
    if (fifo_rd_en && !fifo_empty) begin
      fifo_queue.delete(0);
      fifo_pops++;
    end
    fifo_empty <= (fifo_queue.size() == 0) || !link_up;
    fifo_data <= (fifo_queue.size() != 0) ? fifo_queue[0] : '0;
  end

  task automatic link_down();
    link_up = 1'b0;
    fifo_queue.delete();
    fifo_empty = 1'b1;
  endtask

  // policer: grants after a random wait, verdicts after a scripted delay
  verdict_t verdicts [$];
  int       verdict_delays [$];
  logic [47:0] header_da [$];
  logic [31:0] header_stamp [$];
  int       verdict_due = -1;
  verdict_t verdict_next;
  int       hold_grant = 0;

  always @(negedge clk) begin
    hdr_gnt = 1'b0;
    vd_valid = 1'b0;
    vd = '0;
    if (hdr_req && hold_grant == 0 && verdict_due < 0 && $urandom_range(2) == 0) begin
      hdr_gnt = 1'b1;
    end
    if (verdict_due >= 0 && int'(now) >= verdict_due) begin
      vd_valid = 1'b1;
      vd = verdict_next;
      verdict_due = -1;
    end
  end

  always @(posedge clk) begin
    if (hdr_req && hdr_gnt) begin
      header_da.push_back(hdr_da);
      header_stamp.push_back(hdr_stamp);
      if (verdicts.size() == 0) begin
        fail("header request with no verdict scripted");
        verdict_next = '0;
        verdict_due = int'(now) + 3;
      end else begin
        verdict_next = verdicts[0];
        verdicts.delete(0);
        verdict_due = int'(now) + verdict_delays[0];
        verdict_delays.delete(0);
      end
    end
  end

  // buffer: allocations, writes and releases
  bit          alloc_answers [$];
  logic [7:0]  next_cell = 8'd10;
  logic [7:0]  alloc_cells [$];
  logic        alloc_has_prev [$];
  logic [7:0]  alloc_prev [$];
  logic [3:0]  alloc_count [$];
  logic        alloc_group [$];
  logic [7:0]  write_cells [$];
  logic [3:0]  write_words [$];
  logic [31:0] write_data [$];
  logic [7:0]  release_heads [$];
  logic [4:0]  release_cells [$];
  logic [3:0]  release_decs [$];
  desc_t       commits [$];
  int          commit_wait = 0;
  int          hold_release = 0;

  always @(negedge clk) begin
    al_gnt = 1'b0;
    wr_gnt = 1'b0;
    ch_gnt = 1'b0;
    cm_ack = 1'b0;
    if (al_req && $urandom_range(1) == 0) begin
      al_gnt = 1'b1;
      al_ok = (alloc_answers.size() != 0) ? alloc_answers[0] : 1'b1;
      al_cell = next_cell;
    end
    if (wr_req && $urandom_range(2) != 0) begin
      wr_gnt = 1'b1;
    end
    if (ch_req && hold_release == 0 && $urandom_range(3) == 0) begin
      ch_gnt = 1'b1;
    end
    if (cm_req) begin
      commit_wait++;
      if (commit_wait > 3) begin
        cm_ack = 1'b1;
        commit_wait = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (al_req && al_gnt) begin
      if (alloc_answers.size() != 0) begin
        alloc_answers.delete(0);
      end
      alloc_has_prev.push_back(al_has_prev);
      alloc_prev.push_back(al_prev);
      alloc_count.push_back(al_count);
      alloc_group.push_back(al_group);
      alloc_cells.push_back(al_ok ? al_cell : 8'hFF);
      if (al_ok) begin
        next_cell = (next_cell == 8'd191) ? 8'd0 : next_cell + 8'd1;
      end
    end
    if (wr_req && wr_gnt) begin
      write_cells.push_back(wr_cell);
      write_words.push_back(wr_word);
      write_data.push_back(wr_data);
    end
    if (ch_req && ch_gnt) begin
      release_heads.push_back(ch_head);
      release_cells.push_back(ch_cells);
      release_decs.push_back(ch_dec);
    end
    if (cm_req && cm_ack) begin
      commits.push_back(cm_desc);
    end
  end

  // a request keeps its payload until its grant
  logic         header_held = 1'b0;
  logic [79:0]  header_payload;
  logic         alloc_held = 1'b0;
  logic [13:0]  alloc_payload;
  logic         write_held = 1'b0;
  logic [43:0]  write_payload;
  logic         release_held = 1'b0;
  logic [16:0]  release_payload;
  logic         commit_held = 1'b0;
  desc_t        commit_payload;

  always @(posedge clk) begin
    if (hdr_req && header_held && {hdr_da, hdr_stamp} !== header_payload) begin
      fail("header payload changed while held");
    end
    if (al_req && alloc_held && {al_group, al_has_prev, al_prev, al_count} !== alloc_payload) begin
      fail("allocation payload changed while held");
    end
    if (wr_req && write_held && {wr_cell, wr_word, wr_data} !== write_payload) begin
      fail("write payload changed while held");
    end
    if (ch_req && release_held && {ch_head, ch_cells, ch_dec} !== release_payload) begin
      fail("release payload changed while held");
    end
    if (cm_req && commit_held && cm_desc !== commit_payload) begin
      fail("commit payload changed while held");
    end
    header_held <= hdr_req && !hdr_gnt;
    header_payload <= {hdr_da, hdr_stamp};
    alloc_held <= al_req && !al_gnt;
    alloc_payload <= {al_group, al_has_prev, al_prev, al_count};
    write_held <= wr_req && !wr_gnt;
    write_payload <= {wr_cell, wr_word, wr_data};
    release_held <= ch_req && !ch_gnt;
    release_payload <= {ch_head, ch_cells, ch_dec};
    commit_held <= cm_req && !cm_ack;
    commit_payload <= cm_desc;
  end

  // events
  typedef enum int {FRAME, ERROR, DROP, CUT} outcome_t;
  outcome_t events [$];

  always @(posedge clk) begin
    if (ev_frame) events.push_back(FRAME);
    if (ev_error) events.push_back(ERROR);
    if (ev_drop) events.push_back(DROP);
    if (ev_cut) events.push_back(CUT);
    if (int'(ev_frame) + int'(ev_error) + int'(ev_drop) + int'(ev_cut) > 1) begin
      fail("two events in one cycle");
    end
  end

  // frames
  function automatic logic [7:0] frame_byte(input int seed, input int index);
    return 8'(seed * 37 + index * 11 + (index >> 5));
  endfunction

  function automatic logic [31:0] frame_word(input int seed, input int word);
    return {frame_byte(seed, 4 * word + 3), frame_byte(seed, 4 * word + 2),
            frame_byte(seed, 4 * word + 1), frame_byte(seed, 4 * word)};
  endfunction

  function automatic int words_of(input int length);
    return (length + 3) / 4;
  endfunction

  int sent_stamps [$];
  bit sending = 1'b0;

  // the delimiter, then one word every few cycles
  task automatic send_frame(input int seed, input int length, input bit err, input int spacing);
    @(negedge clk);
    sfd_pulse = 1'b1;
    sent_stamps.push_back(int'(now) - STAMP_LATENCY);
    @(negedge clk);
    sfd_pulse = 1'b0;
    repeat (2) @(negedge clk);
    for (int w = 0; w < words_of(length); w++) begin
      rx_word_t word;
      word.data = frame_word(seed, w);
      word.last = (w == words_of(length) - 1);
      word.err = word.last && err;
      word.nbytes = word.last ? 2'(length - 1) : 2'd3;
      if (link_up) begin
        fifo_queue.push_back(word);
      end
      repeat (spacing) @(negedge clk);
    end
  endtask

  task automatic script_verdict(input logic accept, input logic [2:0] class_code,
                                input logic [8:0] mask, input int delay);
    verdict_t verdict;
    verdict = '0;
    verdict.accept = accept;
    verdict.class_code = class_code;
    verdict.mask = mask;
    verdict.flow = 9'(mask * 3 + 1);
    verdict.window = 4'(mask);
    verdicts.push_back(verdict);
    verdict_delays.push_back(delay);
  endtask

  task automatic wait_quiet(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk);
      quiet = (fifo_queue.size() == 0 && dut.hold_count == '0 && !hdr_req && !dut.verdict_owed
               && !al_req && !wr_req && !cm_req && !ch_req) ? quiet + 1 : 0;
    end
  endtask

  task automatic expect_event(input outcome_t outcome, input string what);
    if (events.size() == 0) begin
      fail($sformatf("%s: no event", what));
    end else begin
      if (events[0] != outcome) begin
        fail($sformatf("%s: event %s, expected %s", what, events[0].name(), outcome.name()));
      end
      events.delete(0);
    end
  endtask

  task automatic expect_header(input int seed, input string what);
    logic [47:0] da;
    da = {frame_byte(seed, 0), frame_byte(seed, 1), frame_byte(seed, 2),
          frame_byte(seed, 3), frame_byte(seed, 4), frame_byte(seed, 5)};
    if (header_da.size() == 0) begin
      fail($sformatf("%s: no header request", what));
      return;
    end
    if (header_da[0] !== da) begin
      fail($sformatf("%s: header %h, expected %h", what, header_da[0], da));
    end
    if (int'(header_stamp[0]) != sent_stamps[0]) begin
      fail($sformatf("%s: header stamp %0d, expected %0d", what, header_stamp[0], sent_stamps[0]));
    end
    header_da.delete(0);
    header_stamp.delete(0);
  endtask

  // allocations and writes of a frame, up to the words and cells it stored
  task automatic expect_cells(input int seed, input int cells, input int words, input int refused,
                              input logic [3:0] count, input logic group, input string what,
                              output logic [7:0] head);
    logic [7:0] taken [$];
    head = 8'hFF;
    for (int k = 0; k < cells + refused; k++) begin
      if (alloc_cells.size() == 0) begin
        fail($sformatf("%s: allocation %0d missing", what, k));
        return;
      end
      if (alloc_has_prev[0] != (k != 0) || (k != 0 && alloc_prev[0] != taken[k-1])) begin
        fail($sformatf("%s: allocation %0d links %b %0d", what, k, alloc_has_prev[0], alloc_prev[0]));
      end
      if (alloc_count[0] != count || alloc_group[0] != group) begin
        fail($sformatf("%s: allocation count %0d group %b", what, alloc_count[0], alloc_group[0]));
      end
      if (k < cells) begin
        taken.push_back(alloc_cells[0]);
      end else if (alloc_cells[0] != 8'hFF) begin
        fail($sformatf("%s: refused allocation was taken", what));
      end
      alloc_cells.delete(0);
      alloc_has_prev.delete(0);
      alloc_prev.delete(0);
      alloc_count.delete(0);
      alloc_group.delete(0);
    end
    if (cells != 0) begin
      head = taken[0];
    end
    for (int w = 0; w < words; w++) begin
      if (write_cells.size() == 0) begin
        fail($sformatf("%s: write %0d missing", what, w));
        return;
      end
      if (write_cells[0] != taken[w / 16] || write_words[0] != 4'(w % 16)
          || write_data[0] != frame_word(seed, w)) begin
        fail($sformatf("%s: write %0d to %0d.%0d of %h", what, w, write_cells[0], write_words[0],
                       write_data[0]));
      end
      write_cells.delete(0);
      write_words.delete(0);
      write_data.delete(0);
    end
  endtask

  task automatic expect_release(input logic [7:0] head, input int cells, input logic [3:0] dec,
                                input string what);
    if (release_heads.size() == 0) begin
      fail($sformatf("%s: no release", what));
      return;
    end
    if (release_heads[0] != head || int'(release_cells[0]) != cells || release_decs[0] != dec) begin
      fail($sformatf("%s: release %0d x%0d by %0d, expected %0d x%0d by %0d", what,
                     release_heads[0], release_cells[0], release_decs[0], head, cells, dec));
    end
    release_heads.delete(0);
    release_cells.delete(0);
    release_decs.delete(0);
  endtask

  task automatic expect_commit(input int length, input logic [2:0] class_code, input logic [8:0] mask,
                               input logic [7:0] head, input string what);
    desc_t desc;
    if (commits.size() == 0) begin
      fail($sformatf("%s: no commit", what));
      return;
    end
    desc = commits[0];
    commits.delete(0);
    if (int'(desc.len) != length || desc.class_code != class_code || desc.mask != mask
        || desc.head != head || desc.port != 4'(PORT) || desc.flow != 9'(mask * 3 + 1)
        || desc.window != 4'(mask) || int'(desc.stamp) != sent_stamps[0]) begin
      fail($sformatf("%s: commit %p", what, desc));
    end
  endtask

  // one frame with its whole expected trace
  task automatic good_frame(input int seed, input int length, input logic [2:0] class_code,
                            input logic [8:0] mask, input string what);
    logic [7:0] head;
    logic group;
    group = (class_code == CLASS_BE) || mask[8];
    script_verdict(1'b1, class_code, mask, 6);
    send_frame(seed, length, 1'b0, 3);
    wait_quiet(5);
    expect_header(seed, what);
    expect_cells(seed, (length + 63) / 64, words_of(length), 0, popcount9(mask), group, what, head);
    expect_commit(length, class_code, mask, head, what);
    expect_event(FRAME, what);
    void'(sent_stamps.pop_front());
  endtask

  task automatic check_logs_empty(input string what);
    if (alloc_cells.size() != 0 || write_cells.size() != 0 || release_heads.size() != 0
        || commits.size() != 0 || events.size() != 0 || header_da.size() != 0
        || verdicts.size() != 0) begin
      fail($sformatf("%s: unexpected %0d allocations, %0d writes, %0d releases, %0d commits, %0d events, %0d headers, %0d verdicts left",
                     what, alloc_cells.size(), write_cells.size(), release_heads.size(), commits.size(),
                     events.size(), header_da.size(), verdicts.size()));
    end
  endtask

  initial begin
    logic [7:0] head;
    int pops_before;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // good frames of every shape
    good_frame(1, 64, CLASS_RC_HIGH, 9'h003, "minimum-plus frame");
    good_frame(2, 100, CLASS_BE, 9'h004, "two-cell BE frame");
    good_frame(3, 1514, CLASS_RC_LOW, 9'h100, "maximum host frame");
    good_frame(4, 60, CLASS_PCF, 9'h0FF, "minimum frame");
    good_frame(5, 1023, CLASS_TT, 9'h081, "odd TT frame");
    check_logs_empty("good frames");

    // short after the verdict: taken and released
    script_verdict(1'b1, CLASS_RC_HIGH, 9'h006, 4);
    send_frame(6, 59, 1'b0, 3);
    wait_quiet(5);
    expect_header(6, "short frame");
    expect_cells(6, 1, 15, 0, 4'd2, 1'b0, "short frame", head);
    expect_release(head, 1, 4'd2, "short frame");
    expect_event(ERROR, "short frame");
    void'(sent_stamps.pop_front());

    // receive error at the end
    script_verdict(1'b1, CLASS_BE, 9'h00F, 4);
    send_frame(7, 200, 1'b1, 3);
    wait_quiet(5);
    expect_header(7, "errored frame");
    expect_cells(7, 4, 50, 0, 4'd4, 1'b1, "errored frame", head);
    expect_release(head, 4, 4'd4, "errored frame");
    expect_event(ERROR, "errored frame");
    void'(sent_stamps.pop_front());

    // refused and empty verdicts
    script_verdict(1'b0, CLASS_RC_LOW, 9'h001, 4);
    send_frame(8, 64, 1'b0, 3);
    script_verdict(1'b1, CLASS_RC_LOW, 9'h000, 4);
    send_frame(9, 64, 1'b0, 3);
    wait_quiet(5);
    expect_header(8, "refused frame");
    void'(sent_stamps.pop_front());
    expect_event(DROP, "refused frame");
    expect_header(9, "frame with no egress");
    void'(sent_stamps.pop_front());
    expect_event(DROP, "frame with no egress");
    check_logs_empty("refused frames");

    // no cell for the third and for the first cell
    script_verdict(1'b1, CLASS_BE, 9'h010, 4);
    alloc_answers = {1'b1, 1'b1, 1'b0};
    send_frame(10, 300, 1'b0, 3);
    wait_quiet(5);
    expect_header(10, "third cell refused");
    expect_cells(10, 2, 32, 1, 4'd1, 1'b1, "third cell refused", head);
    expect_release(head, 2, 4'd1, "third cell refused");
    expect_event(DROP, "third cell refused");
    void'(sent_stamps.pop_front());
    script_verdict(1'b1, CLASS_BE, 9'h010, 4);
    alloc_answers = {1'b0};
    send_frame(11, 300, 1'b0, 3);
    wait_quiet(5);
    expect_header(11, "first cell refused");
    expect_cells(11, 0, 0, 1, 4'd1, 1'b1, "first cell refused", head);
    expect_event(DROP, "first cell refused");
    void'(sent_stamps.pop_front());
    check_logs_empty("refused cells");

    // disabled port: drained without a header
    enable = 1'b0;
    send_frame(12, 64, 1'b0, 3);
    wait_quiet(5);
    enable = 1'b1;
    expect_event(DROP, "disabled port");
    void'(sent_stamps.pop_front());
    check_logs_empty("disabled port");

    // runts that end inside the address
    send_frame(13, 3, 1'b1, 3);
    send_frame(14, 7, 1'b1, 3);
    wait_quiet(5);
    expect_event(ERROR, "one-word runt");
    expect_event(ERROR, "two-word runt");
    void'(sent_stamps.pop_front());
    void'(sent_stamps.pop_front());
    check_logs_empty("runts");

    // too long for 24 cells
    script_verdict(1'b1, CLASS_RC_HIGH, 9'h001, 4);
    send_frame(15, 1600, 1'b0, 2);
    wait_quiet(5);
    expect_header(15, "overlong frame");
    expect_cells(15, 24, 384, 0, 4'd1, 1'b0, "overlong frame", head);
    expect_release(head, 24, 4'd1, "overlong frame");
    expect_event(ERROR, "overlong frame");
    void'(sent_stamps.pop_front());
    check_logs_empty("overlong frame");

    // one byte over the maximum, within 24 cells
    script_verdict(1'b1, CLASS_RC_HIGH, 9'h001, 4);
    send_frame(24, 1515, 1'b0, 2);
    wait_quiet(5);
    expect_header(24, "frame of 1515 bytes");
    expect_cells(24, 24, 379, 0, 4'd1, 1'b0, "frame of 1515 bytes", head);
    expect_release(head, 24, 4'd1, "frame of 1515 bytes");
    expect_event(ERROR, "frame of 1515 bytes");
    void'(sent_stamps.pop_front());
    check_logs_empty("frame of 1515 bytes");

    // a slow verdict: the address words and four more are held
    script_verdict(1'b1, CLASS_RC_LOW, 9'h002, 120);
    pops_before = fifo_pops;
    fork
      begin
        sending = 1'b1;
        send_frame(16, 120, 1'b0, 4);
        sending = 1'b0;
      end
    join_none
    wait (verdict_due >= 0);
    wait (int'(now) == verdict_due - 1);
    if (fifo_pops - pops_before != 6) begin
      fail($sformatf("%0d words held while the verdict was owed", fifo_pops - pops_before));
    end
    wait (!sending);
    wait_quiet(5);
    expect_header(16, "slow verdict");
    expect_cells(16, 2, 30, 0, 4'd1, 1'b0, "slow verdict", head);
    expect_commit(120, CLASS_RC_LOW, 9'h002, head, "slow verdict");
    expect_event(FRAME, "slow verdict");
    void'(sent_stamps.pop_front());
    check_logs_empty("slow verdict");

    // back to back frames
    script_verdict(1'b1, CLASS_RC_HIGH, 9'h001, 3);
    script_verdict(1'b1, CLASS_RC_HIGH, 9'h002, 3);
    send_frame(17, 80, 1'b0, 1);
    send_frame(18, 70, 1'b0, 1);
    wait_quiet(5);
    expect_header(17, "first of a pair");
    expect_cells(17, 2, 20, 0, 4'd1, 1'b0, "first of a pair", head);
    expect_commit(80, CLASS_RC_HIGH, 9'h001, head, "first of a pair");
    expect_event(FRAME, "first of a pair");
    void'(sent_stamps.pop_front());
    expect_header(18, "second of a pair");
    expect_cells(18, 2, 18, 0, 4'd1, 1'b0, "second of a pair", head);
    expect_commit(70, CLASS_RC_HIGH, 9'h002, head, "second of a pair");
    expect_event(FRAME, "second of a pair");
    void'(sent_stamps.pop_front());
    check_logs_empty("pair");

    // cut while writing
    script_verdict(1'b1, CLASS_RC_HIGH, 9'h007, 3);
    fork
      begin
        sending = 1'b1;
        send_frame(19, 400, 1'b0, 3);
        sending = 1'b0;
      end
    join_none
    wait (write_cells.size() == 40);
    @(negedge clk);
    link_down();
    wait (!sending);
    repeat (10) @(negedge clk);
    link_up = 1'b1;
    wait_quiet(5);
    expect_header(19, "cut while writing");
    begin
      int written;
      int cells;
      written = write_cells.size();
      cells = alloc_cells.size();
      if (cells != (written + 15) / 16 && cells != written / 16 + 1) begin
        fail($sformatf("cut while writing: %0d cells for %0d words", cells, written));
      end
      expect_cells(19, cells, written, 0, 4'd3, 1'b0, "cut while writing", head);
      expect_release(head, cells, 4'd3, "cut while writing");
    end
    expect_event(CUT, "cut while writing");
    void'(sent_stamps.pop_front());
    check_logs_empty("cut while writing");

    // cut while the verdict is owed: the verdict is taken and ignored
    script_verdict(1'b1, CLASS_RC_HIGH, 9'h001, 40);
    fork
      begin
        sending = 1'b1;
        send_frame(20, 200, 1'b0, 3);
        sending = 1'b0;
      end
    join_none
    wait (verdict_due >= 0);
    @(negedge clk);
    link_down();
    wait (!sending);
    link_up = 1'b1;
    script_verdict(1'b1, CLASS_RC_LOW, 9'h001, 6);
    send_frame(21, 64, 1'b0, 3);
    wait_quiet(5);
    expect_header(20, "cut with the verdict owed");
    expect_event(CUT, "cut with the verdict owed");
    void'(sent_stamps.pop_front());
    expect_header(21, "frame after an owed verdict");
    expect_cells(21, 1, 16, 0, 4'd1, 1'b0, "frame after an owed verdict", head);
    expect_commit(64, CLASS_RC_LOW, 9'h001, head, "frame after an owed verdict");
    expect_event(FRAME, "frame after an owed verdict");
    void'(sent_stamps.pop_front());
    check_logs_empty("cut with the verdict owed");

    // cut while the header waits for its grant, with the next frame arriving meanwhile
    hold_grant = 1;
    script_verdict(1'b1, CLASS_RC_HIGH, 9'h001, 5);
    fork
      begin
        sending = 1'b1;
        send_frame(22, 64, 1'b0, 3);
        sending = 1'b0;
      end
    join_none
    wait (hdr_req);
    repeat (3) @(negedge clk);
    link_down();
    wait (!sending);
    repeat (5) @(negedge clk);
    link_up = 1'b1;
    script_verdict(1'b1, CLASS_RC_LOW, 9'h001, 6);
    fork
      begin
        sending = 1'b1;
        send_frame(23, 64, 1'b0, 3);
        sending = 1'b0;
      end
    join_none
    repeat (30) @(negedge clk);
    hold_grant = 0;
    wait (!sending);
    wait_quiet(10);
    expect_event(CUT, "cut before the header grant");
    expect_header(22, "cut before the header grant");
    void'(sent_stamps.pop_front());
    expect_header(23, "frame after a cut header");
    expect_cells(23, 1, 16, 0, 4'd1, 1'b0, "frame after a cut header", head);
    expect_commit(64, CLASS_RC_LOW, 9'h001, head, "frame after a cut header");
    expect_event(FRAME, "frame after a cut header");
    void'(sent_stamps.pop_front());
    check_logs_empty("cut header");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL (timeout)");
    $finish;
  end

endmodule
