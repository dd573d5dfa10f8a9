module host_port_tb;

  import wtts_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic [31:0] now = '0;
  logic [15:0] stall_limit = '0;
  logic [31:0] host_rx_data = '0;
  logic [3:0]  host_rx_keep = '0;
  logic        host_rx_last = 1'b0;
  logic        host_rx_valid = 1'b0;
  logic        host_rx_ready;
  logic [31:0] host_tx_data;
  logic [3:0]  host_tx_keep;
  logic        host_tx_last;
  logic        host_tx_valid;
  logic        host_tx_ready = 1'b0;
  logic        al_req;
  logic        al_group;
  logic        al_has_prev;
  logic [7:0]  al_prev;
  logic [3:0]  al_count;
  logic        al_gnt;
  logic        al_ok;
  logic [7:0]  al_cell;
  logic        wr_req;
  logic [7:0]  wr_cell;
  logic [3:0]  wr_word;
  logic [31:0] wr_data;
  logic        wr_gnt;
  logic        cm_req;
  desc_t       cm_desc;
  logic        cm_ack = 1'b0;
  logic        wch_req;
  logic [7:0]  wch_head;
  logic [4:0]  wch_cells;
  logic [3:0]  wch_dec;
  logic        wch_gnt;
  logic        enq_valid = 1'b0;
  desc_t       enq_desc = '0;
  logic [3:0]  q_space;
  logic        rd_req;
  logic [7:0]  rd_cell;
  logic [3:0]  rd_word;
  logic        rd_gnt;
  logic        rd_valid = 1'b0;
  logic [31:0] rd_data = '0;
  logic [7:0]  rd_link = '0;
  logic        rel_req;
  logic [7:0]  rel_cell;
  logic        rel_gnt;
  logic        rch_req;
  logic [7:0]  rch_head;
  logic [4:0]  rch_cells;
  logic [3:0]  rch_dec;
  logic        rch_gnt;
  logic        ev_rx_frame;
  logic        ev_rx_drop;
  logic        ev_tx_frame;
  logic        ev_tx_release;

  always #5 clk = ~clk;

  host_port u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .now           (now),
    .stall_limit   (stall_limit),
    .host_rx_data  (host_rx_data),
    .host_rx_keep  (host_rx_keep),
    .host_rx_last  (host_rx_last),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_keep  (host_tx_keep),
    .host_tx_last  (host_tx_last),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .al_req        (al_req),
    .al_group      (al_group),
    .al_has_prev   (al_has_prev),
    .al_prev       (al_prev),
    .al_count      (al_count),
    .al_gnt        (al_gnt),
    .al_ok         (al_ok),
    .al_cell       (al_cell),
    .wr_req        (wr_req),
    .wr_cell       (wr_cell),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .wr_gnt        (wr_gnt),
    .cm_req        (cm_req),
    .cm_desc       (cm_desc),
    .cm_ack        (cm_ack),
    .wch_req       (wch_req),
    .wch_head      (wch_head),
    .wch_cells     (wch_cells),
    .wch_dec       (wch_dec),
    .wch_gnt       (wch_gnt),
    .enq_valid     (enq_valid),
    .enq_desc      (enq_desc),
    .q_space       (q_space),
    .rd_req        (rd_req),
    .rd_cell       (rd_cell),
    .rd_word       (rd_word),
    .rd_gnt        (rd_gnt),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_link       (rd_link),
    .rel_req       (rel_req),
    .rel_cell      (rel_cell),
    .rel_gnt       (rel_gnt),
    .rch_req       (rch_req),
    .rch_head      (rch_head),
    .rch_cells     (rch_cells),
    .rch_dec       (rch_dec),
    .rch_gnt       (rch_gnt),
    .ev_rx_frame   (ev_rx_frame),
    .ev_rx_drop    (ev_rx_drop),
    .ev_tx_frame   (ev_tx_frame),
    .ev_tx_release (ev_tx_release)
  );

  int failures = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 12) begin
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // buffer model
  logic [31:0] memory [CELLS][16];
  logic [7:0]  link [CELLS];
  int          refs [CELLS];
  int          alloc_fail_percent = 0;
  logic        grant_al = 1'b0;
  logic        grant_wr = 1'b0;
  logic        grant_rd = 1'b0;
  logic        grant_rel = 1'b0;
  logic        grant_wch = 1'b0;
  logic        grant_rch = 1'b0;
  logic        offer_ok = 1'b0;
  logic [7:0]  offer_cell = '0;

  assign al_gnt = al_req & grant_al;
  assign al_ok = offer_ok;
  assign al_cell = offer_cell;
  assign wr_gnt = wr_req & grant_wr;
  assign rd_gnt = rd_req & grant_rd;
  assign rel_gnt = rel_req & grant_rel;
  assign wch_gnt = wch_req & grant_wch;
  assign rch_gnt = rch_req & grant_rch;

  function automatic int free_cells();
    int count = 0;
    for (int c = 0; c < CELLS; c++) begin
      if (refs[c] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int pick_free(input int except);
    int start = $urandom_range(CELLS - 1);
    for (int i = 0; i < CELLS; i++) begin
      if (refs[(start + i) % CELLS] == 0 && (start + i) % CELLS != except) begin
        return (start + i) % CELLS;
      end
    end
    return -1;
  endfunction

  task automatic chain_release(input string who, input logic [7:0] head, input int cells, input int dec);
    logic [7:0] cell_id = head;
    for (int i = 0; i < cells; i++) begin
      if (refs[cell_id] < dec) begin
        fail($sformatf("%s release of cell %0d with %0d references", who, cell_id, refs[cell_id]));
      end else begin
        refs[cell_id] -= dec;
      end
      cell_id = link[cell_id];
    end
  endtask

  // frames into the core
  typedef struct {
    logic [31:0] header;
    int          len;
    bit          good;
    logic [31:0] words [$];
    logic [31:0] accepted_at;
  } rx_frame_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
    int          frame;
    bit          header;
  } rx_word_t;

  rx_frame_t rx_frames [$];
  rx_word_t  rx_stream [$];
  bit        rx_doomed [int];
  int        rx_headers_taken = 0;
  int        rx_next_commit = 0;
  int        rx_committed = 0;
  int        rx_expected_drops = 0;
  int        rx_drop_events = 0;
  int        rx_frame_events = 0;
  int        rx_alloc_failures = 0;
  int        rx_valid_percent = 80;

  function automatic logic [3:0] keep_of(input int bytes);
    case (bytes % 4)
      1: return 4'b0001;
      2: return 4'b0011;
      3: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  task automatic add_rx_frame(input logic [31:0] header, input int len, input bit good);
    rx_frame_t frame;
    int        words;
    int        index;
    index = rx_frames.size();
    frame.header = header;
    frame.len = len;
    frame.good = good;
    frame.accepted_at = '0;
    words = (len + 3) / 4;
    for (int w = 0; w < words; w++) begin
      frame.words.push_back($urandom());
    end
    rx_frames.push_back(frame);
    rx_stream.push_back('{header, 4'b1111, words == 0, index, 1'b1});
    for (int w = 0; w < words; w++) begin
      rx_stream.push_back('{frame.words[w], (w == words - 1) ? keep_of(len) : 4'b1111, w == words - 1, index, 1'b0});
    end
    if (!good) begin
      rx_expected_drops++;
    end
  endtask

  function automatic logic [31:0] good_header(input logic [2:0] class_code, input logic [7:0] mask);
    return {HOST_RX_START, 5'd0, class_code, 8'd0, mask};
  endfunction

  function automatic logic [2:0] random_class();
    logic [2:0] classes [4] = '{CLASS_BE, CLASS_RC_LOW, CLASS_RC_HIGH, CLASS_PCF};
    return classes[$urandom_range(3)];
  endfunction

  // frames out of the core
  typedef struct {
    desc_t      desc;
    logic [7:0] chain [$];
    int         words;
    int         serial;
    logic [31:0] data [$];
  } tx_frame_t;

  tx_frame_t tx_queued [$];
  tx_frame_t tx_sending [$];
  tx_frame_t tx_reading [$];
  int        tx_serial = 0;
  int        reads_of [int];
  int        responses_of [int];
  int        releases_of [int];
  int        tx_sent = 0;
  int        tx_released = 0;
  int        tx_frame_events = 0;
  int        tx_release_events = 0;
  int        tx_pushed = 0;
  int        tx_refused = 0;
  int        tx_word_index = 0;
  int        tx_ready_percent = 80;
  bit        tx_hold = 1'b0;
  logic [31:0] held_data;
  logic [3:0]  held_keep;
  logic        held_last;

  typedef struct {
    logic [7:0]  cell_id;
    logic [3:0]  word;
    logic [31:0] due;
    int          serial;
  } read_t;

  read_t reads [$];

  function automatic logic [31:0] tx_word(input tx_frame_t frame, input int index, output logic [3:0] keep,
                                          output logic last);
    keep = 4'b1111;
    last = 1'b0;
    if (index == 0) begin
      return {HOST_TX_START, frame.desc.class_code, frame.desc.port, 6'd0, frame.desc.len};
    end else if (index == 1) begin
      return frame.desc.stamp;
    end
    last = index == frame.words + 1;
    if (last) begin
      keep = keep_of(int'(frame.desc.len));
    end
    return frame.data[index - 2];
  endfunction

  task automatic make_tx_frame(output tx_frame_t frame, input int len);
    int cells;
    frame.chain.delete();
    cells = (len + 63) / 64;
    for (int c = 0; c < cells; c++) begin
      int cell_id = pick_free(offer_ok ? int'(offer_cell) : -1);
      refs[cell_id] = 1;
      if (c > 0) begin
        link[frame.chain[c - 1]] = 8'(cell_id);
      end
      link[cell_id] = 8'($urandom_range(CELLS - 1));
      frame.chain.push_back(8'(cell_id));
      for (int w = 0; w < 16; w++) begin
        memory[cell_id][w] = $urandom();
      end
    end
    frame.words = (len + 3) / 4;
    frame.data.delete();
    for (int w = 0; w < frame.words; w++) begin
      frame.data.push_back(memory[frame.chain[w / 16]][w % 16]);
    end
    frame.desc = '0;
    frame.desc.class_code = random_class();
    frame.desc.port = 4'($urandom_range(7));
    frame.desc.flow = 9'($urandom_range(511));
    frame.desc.mask = {1'b1, 8'($urandom_range(255))};
    frame.desc.head = frame.chain[0];
    frame.desc.len = 11'(len);
    frame.desc.stamp = $urandom();
  endtask

  // cycle by cycle checks against the models
  int     commit_wait = 0;
  bit     commit_seen = 1'b0;
  desc_t  commit_first;
  logic   last_tx_valid = 1'b0;
  logic   last_tx_ready = 1'b0;
  int     idle_enable = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      rx_drop_events += int'(ev_rx_drop);
      rx_frame_events += int'(ev_rx_frame);
      tx_frame_events += int'(ev_tx_frame);
      tx_release_events += int'(ev_tx_release);

      // ready follows enable
      if (idle_enable > 1 && host_rx_ready) begin
        fail("host_rx_ready while disabled");
      end
      idle_enable = enable ? 0 : idle_enable + 1;

      // host stream in
      if (host_rx_valid && host_rx_ready) begin
        automatic rx_word_t word = rx_stream.pop_front();
        if (word.data != host_rx_data) begin
          fail("stream driver out of step");
        end
        if (word.header) begin
          rx_frames[word.frame].accepted_at = now;
        end
      end
      if (u_dut.rx_state == 3'd0 && u_dut.rx_head_valid) begin
        rx_headers_taken++;
      end

      // allocation
      if (al_gnt) begin
        if (al_group != (rx_frames[rx_headers_taken - 1].header[18:16] == CLASS_BE)) begin
          fail("al_group");
        end
        if (al_count != popcount9({1'b0, rx_frames[rx_headers_taken - 1].header[7:0]})) begin
          fail("al_count");
        end
        if (al_ok) begin
          if (refs[al_cell] != 0) begin
            fail("allocation of a taken cell");
          end
          refs[al_cell] = int'(al_count);
          if (al_has_prev) begin
            link[al_prev] = al_cell;
          end
        end else begin
          rx_alloc_failures++;
          if (rx_frames[rx_headers_taken - 1].good && !rx_doomed.exists(rx_headers_taken - 1)) begin
            rx_doomed[rx_headers_taken - 1] = 1'b1;
            rx_expected_drops++;
          end
        end
      end
      if (wr_gnt) begin
        if (refs[wr_cell] == 0) begin
          fail($sformatf("write to free cell %0d", wr_cell));
        end
        memory[wr_cell][wr_word] = wr_data;
      end
      if (wch_gnt) begin
        if (wch_dec != al_count) begin
          fail("wch_dec");
        end
        chain_release("writer", wch_head, int'(wch_cells), int'(wch_dec));
      end

      // commit, checked against the frame and then taken over
      if (cm_req && !commit_seen && !cm_ack) begin
        commit_seen = 1'b1;
        commit_first = cm_desc;
        commit_wait = $urandom_range(6);
      end
      if (cm_req && cm_desc != commit_first) begin
        fail("commit payload moved");
      end
      cm_ack <= 1'b0;
      if (cm_req && commit_seen && !cm_ack) begin
        if (commit_wait == 0) begin
          cm_ack <= 1'b1;
          check_commit(cm_desc);
          commit_seen = 1'b0;
        end else begin
          commit_wait--;
        end
      end

      // pushes into the host queue
      if (enq_valid) begin
        if (enq_desc.mask[HOST] && q_space[0]) begin
          tx_pushed++;
        end else begin
          tx_refused++;
          chain_release("refused", enq_desc.head, int'(cells_of(enq_desc.len)), 1);
          void'(tx_queued.pop_back());
        end
      end
      if (q_space != {4{q_space[0]}}) begin
        fail("q_space bits differ");
      end

      // frames leave the queue from the head
      if (u_dut.frame_start) begin
        if (tx_queued.size() == 0) begin
          fail("frame started from an empty queue");
        end else begin
          automatic tx_frame_t frame = tx_queued.pop_front();
          frame.serial = tx_serial++;
          reads_of[frame.serial] = 0;
          responses_of[frame.serial] = 0;
          releases_of[frame.serial] = 0;
          tx_sending.push_back(frame);
          tx_reading.push_back(frame);
        end
      end
      if (rch_gnt) begin
        if (tx_queued.size() == 0) begin
          fail("release from an empty queue");
        end else begin
          automatic tx_frame_t frame = tx_queued.pop_front();
          if (rch_head != frame.desc.head || rch_cells != cells_of(frame.desc.len) || rch_dec != 4'd1) begin
            fail("queue release payload");
          end
          chain_release("queue", rch_head, int'(rch_cells), int'(rch_dec));
          tx_released++;
        end
      end

      // reads of the frame on the stream
      if (rd_gnt) begin
        if (tx_reading.size() == 0) begin
          fail("read with no frame");
        end else begin
          automatic tx_frame_t frame = tx_reading[tx_reading.size() - 1];
          automatic int        index = reads_of[frame.serial];
          if (index >= frame.words || frame.chain[index / 16] != rd_cell || 4'(index % 16) != rd_word) begin
            fail($sformatf("read %0d.%0d out of order", rd_cell, rd_word));
          end
          if (refs[rd_cell] == 0) begin
            fail("read of a free cell");
          end
          reads_of[frame.serial] = index + 1;
          reads.push_back('{rd_cell, rd_word, now + 32'($urandom_range(4, 1)), frame.serial});
        end
      end
      if (rel_gnt) begin
        if (tx_reading.size() == 0) begin
          fail("release with no frame");
        end else begin
          automatic tx_frame_t frame = tx_reading[0];
          automatic int        index = releases_of[frame.serial];
          automatic int        last_word = (index + 1) * 16 < frame.words ? (index + 1) * 16 : frame.words;
          if (rel_cell != frame.chain[index] || responses_of[frame.serial] < last_word) begin
            fail($sformatf("release of cell %0d early or out of order", rel_cell));
          end
          chain_release("reader", rel_cell, 1, 1);
          releases_of[frame.serial] = index + 1;
          if (index + 1 == frame.chain.size()) begin
            void'(tx_reading.pop_front());
          end
        end
      end

      // host stream out, held until taken
      if (last_tx_valid && !last_tx_ready) begin
        if (!host_tx_valid || host_tx_data != held_data || host_tx_keep != held_keep || host_tx_last != held_last) begin
          fail("host_tx word not held");
        end
      end
      last_tx_valid = host_tx_valid;
      last_tx_ready = host_tx_ready;
      held_data = host_tx_data;
      held_keep = host_tx_keep;
      held_last = host_tx_last;
      if (host_tx_valid && host_tx_ready) begin
        if (tx_sending.size() == 0) begin
          fail("word out with no frame");
        end else begin
          logic [3:0]  keep;
          logic        last;
          logic [31:0] data;
          data = tx_word(tx_sending[0], tx_word_index, keep, last);
          if (data != host_tx_data || keep != host_tx_keep || last != host_tx_last) begin
            fail($sformatf("host_tx word %0d: %h %b %b, expected %h %b %b", tx_word_index, host_tx_data,
                           host_tx_keep, host_tx_last, data, keep, last));
          end
          tx_word_index++;
          if (last) begin
            tx_word_index = 0;
            tx_sent++;
            void'(tx_sending.pop_front());
          end
        end
      end
    end
  end

  // read responses in order after a random latency
  always @(posedge clk) begin
    rd_valid <= 1'b0;
    if (reads.size() > 0 && $signed(now - reads[0].due) >= 0) begin
      automatic read_t response = reads.pop_front();
      rd_valid <= 1'b1;
      rd_data <= memory[response.cell_id][response.word];
      rd_link <= link[response.cell_id];
      responses_of[response.serial]++;
    end
  end

  task automatic check_commit(input desc_t desc);
    rx_frame_t  frame;
    logic [7:0] cell_id;
    int         cells;
    while (rx_next_commit < rx_frames.size()
           && (!rx_frames[rx_next_commit].good || rx_doomed.exists(rx_next_commit))) begin
      rx_next_commit++;
    end
    if (rx_next_commit >= rx_frames.size()) begin
      fail("commit with no good frame");
      return;
    end
    frame = rx_frames[rx_next_commit];
    rx_next_commit++;
    rx_committed++;
    if (desc.class_code != frame.header[18:16] || desc.mask != {1'b0, frame.header[7:0]}
        || desc.port != 4'(HOST) || desc.flow != '0 || desc.window != '0 || int'(desc.len) != frame.len) begin
      fail($sformatf("commit descriptor %p for frame %0d", desc, rx_next_commit - 1));
    end
    if ($signed(desc.stamp - frame.accepted_at) < 0 || $signed(now - desc.stamp) < 0) begin
      fail("commit stamp");
    end
    cells = (frame.len + 63) / 64;
    cell_id = desc.head;
    for (int w = 0; w < frame.words.size(); w++) begin
      logic [31:0] mask;
      mask = (w == frame.words.size() - 1) ? {{8{keep_of(frame.len)[3]}}, {8{keep_of(frame.len)[2]}},
                                               {8{keep_of(frame.len)[1]}}, 8'hff} : 32'hffff_ffff;
      if (((memory[cell_id][w % 16] ^ frame.words[w]) & mask) != '0) begin
        fail($sformatf("frame %0d word %0d stored wrong", rx_next_commit - 1, w));
        break;
      end
      if (w % 16 == 15) begin
        cell_id = link[cell_id];
      end
    end
    cell_id = desc.head;
    for (int c = 0; c < cells; c++) begin
      if (refs[cell_id] != int'(popcount9(desc.mask))) begin
        fail("committed cell references");
      end
      cell_id = link[cell_id];
    end
    chain_release("policer", desc.head, cells, int'(popcount9(desc.mask)));
  endtask

  // drivers
  always @(negedge clk) begin
    int offer;
    now <= now + 32'd1;
    grant_al <= $urandom_range(99) < 60;
    grant_wr <= $urandom_range(99) < 70;
    grant_rd <= $urandom_range(99) < 70;
    grant_rel <= $urandom_range(99) < 50;
    grant_wch <= $urandom_range(99) < 50;
    grant_rch <= $urandom_range(99) < 50;
    offer = pick_free(-1);
    if (offer >= 0 && $urandom_range(99) >= alloc_fail_percent) begin
      offer_ok = 1'b1;
      offer_cell = 8'(offer);
    end else begin
      offer_ok = 1'b0;
      offer_cell = 8'($urandom_range(CELLS - 1));
    end
    if (!tx_hold) begin
      host_tx_ready <= $urandom_range(99) < tx_ready_percent;
    end else begin
      host_tx_ready <= 1'b0;
    end
  end

  // a word offered stays until taken
  logic rx_taken = 1'b0;

  always @(posedge clk) begin
    rx_taken <= host_rx_valid & host_rx_ready;
  end

  always @(negedge clk) begin
    if (!host_rx_valid || rx_taken) begin
      if (rst_n && rx_stream.size() > 0 && $urandom_range(99) < rx_valid_percent) begin
        host_rx_valid <= 1'b1;
        host_rx_data <= rx_stream[0].data;
        host_rx_keep <= rx_stream[0].keep;
        host_rx_last <= rx_stream[0].last;
      end else begin
        host_rx_valid <= 1'b0;
      end
    end
  end

  task automatic enqueue(input int len, input bit for_host, input bit ignore_space);
    tx_frame_t frame;
    while (free_cells() < (len + 63) / 64 + 30) begin
      @(negedge clk);
    end
    while (!ignore_space && q_space[0] == 1'b0) begin
      @(negedge clk);
    end
    make_tx_frame(frame, len);
    frame.desc.mask[HOST] = for_host;
    tx_queued.push_back(frame);
    @(negedge clk);
    enq_valid = 1'b1;
    enq_desc = frame.desc;
    @(negedge clk);
    enq_valid = 1'b0;
  endtask

  function automatic int random_len();
    int lengths [8] = '{60, 61, 62, 63, 64, 1514, 1024, 65};
    return ($urandom_range(3) == 0) ? lengths[$urandom_range(7)] : $urandom_range(1514, 60);
  endfunction

  // rx traffic
  task automatic rx_traffic(input int frames);
    for (int i = 0; i < frames; i++) begin
      int kind = $urandom_range(99);
      logic [31:0] header = good_header(random_class(), 8'($urandom_range(255, 1)));
      if (kind < 70) begin
        add_rx_frame(header, random_len(), 1'b1);
      end else if (kind < 75) begin
        add_rx_frame(header, $urandom_range(59, 1), 1'b0);
      end else if (kind < 80) begin
        add_rx_frame(header, $urandom_range(1600, 1515), 1'b0);
      end else if (kind < 82) begin
        add_rx_frame(header, 0, 1'b0);
      end else begin
        case ($urandom_range(5))
          0: header[31:24] = HOST_TX_START;
          1: header[23:19] = 5'($urandom_range(31, 1));
          2: header[18:16] = 3'(CLASS_TT);
          3: header[18:16] = 3'($urandom_range(7, 5));
          4: header[15:8] = 8'($urandom_range(255, 1));
          default: header[7:0] = 8'd0;
        endcase
        add_rx_frame(header, $urandom_range(200), 1'b0);
      end
    end
  endtask

  task automatic wait_rx_drained();
    int guard = 0;
    while ((rx_stream.size() > 0 || u_dut.rx_state != 3'd0 || host_rx_valid) && guard < 400000) begin
      @(negedge clk);
      guard++;
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic wait_tx_drained();
    int guard = 0;
    while ((tx_queued.size() > 0 || tx_sending.size() > 0 || tx_reading.size() > 0) && guard < 400000) begin
      @(negedge clk);
      guard++;
    end
    repeat (20) @(negedge clk);
  endtask

  // a run that does not finish fails
  initial begin
    repeat (2000000) @(posedge clk);
    $display("FAIL host_port: time-out");
    $finish;
  end

  int boundary_lengths [12] = '{1, 59, 60, 61, 62, 63, 64, 1024, 1513, 1514, 1515, 1516};

  // full rate at the end
  int rate_cycles = 0;
  int rate_rx_words = 0;
  int rate_tx_words = 0;
  bit rate_on = 1'b0;

  always @(posedge clk) begin
    if (rate_on) begin
      rate_cycles++;
      rate_rx_words += int'(host_rx_valid && host_rx_ready);
      rate_tx_words += int'(host_tx_valid && host_tx_ready);
    end
  end

  initial begin
    for (int c = 0; c < CELLS; c++) begin
      refs[c] = 0;
      link[c] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // a word before any header is discarded to its last
    add_rx_frame(32'h1234_5678, 40, 1'b0);
    repeat (30) @(negedge clk);
    if (host_rx_ready) begin
      fail("ready while disabled");
    end
    enable = 1'b1;
    foreach (boundary_lengths[i]) begin
      add_rx_frame(good_header(random_class(), 8'($urandom_range(255, 1))), boundary_lengths[i],
                   boundary_lengths[i] >= LEN_MIN && boundary_lengths[i] <= LEN_MAX);
    end
    rx_traffic(150);

    // the transmit side at the same time
    fork
      begin
        for (int i = 0; i < 120; i++) begin
          enqueue(random_len(), $urandom_range(9) != 0, 1'b0);
          repeat ($urandom_range(300)) @(negedge clk);
        end
      end
      begin
        wait_rx_drained();
      end
    join
    wait_tx_drained();

    // no cell for some frames
    alloc_fail_percent = 4;
    rx_traffic(80);
    wait_rx_drained();
    alloc_fail_percent = 0;

    // a full queue refuses, a slow host stalls and the queue is released
    stall_limit = 16'd0;
    tx_ready_percent = 100;
    tx_hold = 1'b1;
    for (int i = 0; i < 18; i++) begin
      enqueue(60 + 64 * (i % 4), 1'b1, 1'b1);
    end
    stall_limit = 16'd40;
    repeat (400) @(negedge clk);
    if (tx_queued.size() != 0 || tx_sending.size() != 1) begin
      fail($sformatf("stall left %0d queued, %0d presented", tx_queued.size(), tx_sending.size()));
    end
    tx_hold = 1'b0;
    for (int i = 0; i < 60; i++) begin
      tx_hold = $urandom_range(3) == 0;
      enqueue(random_len(), 1'b1, 1'b0);
      repeat ($urandom_range(100)) @(negedge clk);
    end
    tx_hold = 1'b0;
    wait_tx_drained();

    // at full rate both ways
    stall_limit = 16'd0;
    rx_valid_percent = 100;
    tx_ready_percent = 100;
    rx_traffic(40);
    rate_on = 1'b1;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          enqueue(1514, 1'b1, 1'b0);
        end
      end
      begin
        wait_rx_drained();
      end
    join
    wait_tx_drained();
    rate_on = 1'b0;

    // everything taken is given back
    for (int c = 0; c < CELLS; c++) begin
      if (refs[c] != 0) begin
        fail($sformatf("cell %0d left with %0d references", c, refs[c]));
      end
    end
    if (rx_committed != rx_frame_events || rx_expected_drops != rx_drop_events
        || rx_committed + rx_expected_drops != rx_frames.size()) begin
      fail($sformatf("rx counts: %0d committed, %0d events, %0d drops expected, %0d drop events, %0d frames",
                     rx_committed, rx_frame_events, rx_expected_drops, rx_drop_events, rx_frames.size()));
    end
    if (tx_sent != tx_frame_events || tx_released != tx_release_events || tx_sent + tx_released != tx_pushed) begin
      fail($sformatf("tx counts: %0d sent, %0d events, %0d released, %0d events, %0d pushed", tx_sent,
                     tx_frame_events, tx_released, tx_release_events, tx_pushed));
    end
    if (rx_alloc_failures == 0 || tx_released == 0 || tx_refused == 0 || rx_committed < 100 || tx_sent < 100) begin
      fail($sformatf("too little exercised: %0d cell failures, %0d released, %0d refused, %0d committed, %0d sent",
                     rx_alloc_failures, tx_released, tx_refused, rx_committed, tx_sent));
    end
    if (failures == 0) begin
      $display("PASS host_port: %0d frames in, %0d dropped, %0d frames out, %0d released, %0d refused",
               rx_committed, rx_expected_drops, tx_sent, tx_released, tx_refused);
      $display("full rate: %0d words in, %0d words out in %0d cycles", rate_rx_words, rate_tx_words, rate_cycles);
    end else begin
      $display("FAIL host_port: %0d failures", failures);
    end
    $finish;
  end

endmodule
