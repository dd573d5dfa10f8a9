module dispatcher_tb;
  import wtts_pkg::*;

  localparam int FIFO_WORDS = 4;
  localparam int FRAMES = 256;
  localparam int RANDOM_FIRST = 130;
  localparam int RANDOM_FRAMES = 120;
  localparam int RANDOM_POINTS = 40;
  localparam int RANDOM_FLOW = 300;

  // the pcf carries 2^32 (65,536 ns or 4,915 cycles) and is stamped at
  // 36,000, and a 300-byte tt frame leaves at 40,000, so the pcf's launch
  // time is 40,000 + 324 x 6 = 41,944; its toggle flips two cycles later and
  // it resides 41,946 + 52 - 36,000 = 5,998 cycles
  localparam logic [31:0] PCF_STAMP = 32'd36000;
  localparam logic [63:0] PCF_CLOCK_IN = 64'h0000_0001_0000_0000;
  localparam int          PCF_LAUNCH = 41944;
  localparam logic [63:0] PCF_CLOCK_OUT = 64'h0000_0002_3865_4D86;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  int failures = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL at %0d: %s", now, message);
    end
  endfunction

  // dut
  logic [31:0] now = '0;
  logic        link_up = 1'b0;
  logic        enable = 1'b0;
  logic        pt_valid = 1'b0;
  logic        pt_ready;
  logic [31:0] pt_time = '0;
  logic [8:0]  pt_flow = '0;
  logic [31:0] horizon = '0;
  logic        enq_valid = 1'b0;
  desc_t       enq_desc = '0;
  logic [3:0]  q_space;
  logic        tt_req;
  logic [8:0]  tt_flow;
  logic        tt_ack = 1'b0;
  logic        tt_hit = 1'b0;
  logic [7:0]  tt_head = '0;
  logic [10:0] tt_len = '0;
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
  logic        ch_req;
  logic [7:0]  ch_head;
  logic [4:0]  ch_cells;
  logic [3:0]  ch_dec;
  logic        ch_gnt;
  logic        txf_wr_en;
  tx_word_t    txf_wr_data;
  logic        txf_full = 1'b0;
  logic        launch_toggle;
  logic        wire_end = 1'b0;
  logic        ev_tx_frame;
  logic        ev_release;
  logic        ev_tt_overlong;

  dispatcher #(
    .PORT (0)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_up        (link_up),
    .enable         (enable),
    .now            (now),
    .pcf_delay      (24'd7500),
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready),
    .pt_time        (pt_time),
    .pt_flow        (pt_flow),
    .horizon        (horizon),
    .enq_valid      (enq_valid),
    .enq_desc       (enq_desc),
    .q_space        (q_space),
    .tt_req         (tt_req),
    .tt_flow        (tt_flow),
    .tt_ack         (tt_ack),
    .tt_hit         (tt_hit),
    .tt_head        (tt_head),
    .tt_len         (tt_len),
    .rd_req         (rd_req),
    .rd_cell        (rd_cell),
    .rd_word        (rd_word),
    .rd_gnt         (rd_gnt),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_link        (rd_link),
    .rel_req        (rel_req),
    .rel_cell       (rel_cell),
    .rel_gnt        (rel_gnt),
    .ch_req         (ch_req),
    .ch_head        (ch_head),
    .ch_cells       (ch_cells),
    .ch_dec         (ch_dec),
    .ch_gnt         (ch_gnt),
    .txf_wr_en      (txf_wr_en),
    .txf_wr_data    (txf_wr_data),
    .txf_full       (txf_full),
    .txf_empty      (1'b0),
    .launch_toggle  (launch_toggle),
    .wire_end       (wire_end),
    .ev_tx_frame    (ev_tx_frame),
    .ev_release     (ev_release),
    .ev_tt_overlong (ev_tt_overlong)
  );

  always @(posedge clk) begin
    now <= now + 1;
  end

  // frames numbered in byte 0
  int          frame_len [FRAMES];
  logic [7:0]  frame_head [FRAMES];
  logic [31:0] frame_stamp [FRAMES];
  logic [63:0] frame_clock [FRAMES];
  bit          frame_pcf [FRAMES];

  function automatic logic [7:0] frame_byte(input int id, input int index);
    if (index == 0) begin
      return 8'(id);
    end
    if (frame_pcf[id] && index >= 34 && index <= 41) begin
      return frame_clock[id][8 * (41 - index) +: 8];
    end
    return 8'(id * 37 + index * 11 + (index >> 8));
  endfunction

  // buffer cells, links and reference counts
  logic [31:0] memory [192][16];
  logic [7:0]  link [192];
  int          references [192];

  task automatic store(input int id, input int len);
    int cells;
    int cell_index;
    int previous;
    cells = (len + 63) / 64;
    previous = -1;
    for (int c = 0; c < cells; c++) begin
      cell_index = -1;
      for (int k = 0; k < 192 && cell_index < 0; k++) begin
        if (references[k] == 0) begin
          cell_index = k;
        end
      end
      references[cell_index] = 1;
      link[cell_index] = 8'hFF;
      if (previous < 0) begin
        frame_head[id] = 8'(cell_index);
      end else begin
        link[previous] = 8'(cell_index);
      end
      for (int w = 0; w < 16; w++) begin
        for (int b = 0; b < 4; b++) begin
          memory[cell_index][w][8 * b +: 8] = frame_byte(id, 64 * c + 4 * w + b);
        end
      end
      previous = cell_index;
    end
    frame_len[id] = len;
  endtask

  function automatic void release_cells(input logic [7:0] head, input int cells);
    logic [7:0] cell_index;
    cell_index = head;
    for (int c = 0; c < cells; c++) begin
      check(references[cell_index] > 0, $sformatf("chain release of free cell %0d", cell_index));
      references[cell_index]--;
      cell_index = link[cell_index];
    end
  endfunction

  // buffer ports with withheld grants and late responses
  logic        gate_read = 1'b0;
  bit          hold_reads = 1'b0;
  logic        gate_release = 1'b0;
  logic        gate_chain = 1'b0;
  int          answer_due [$];
  logic [7:0]  answer_cell [$];
  logic [3:0]  answer_word [$];
  int          chain_releases = 0;

  assign rd_gnt = rd_req && gate_read;
  assign rel_gnt = rel_req && gate_release;
  assign ch_gnt = ch_req && gate_chain;

  always @(posedge clk) begin
    gate_read <= !hold_reads && ($urandom_range(3) != 0);
    gate_release <= ($urandom_range(3) != 0);
    gate_chain <= ($urandom_range(3) != 0);

    if (rd_gnt) begin
      check(references[rd_cell] > 0, $sformatf("read of free cell %0d", rd_cell));
      answer_due.push_back(int'(now) + 1 + $urandom_range(3));
      answer_cell.push_back(rd_cell);
      answer_word.push_back(rd_word);
    end
    rd_valid <= 1'b0;
    if (answer_due.size() != 0 && answer_due[0] <= int'(now)) begin
      rd_valid <= 1'b1;
      rd_data <= memory[answer_cell[0]][answer_word[0]];
      rd_link <= link[answer_cell[0]];
      void'(answer_due.pop_front());
      void'(answer_cell.pop_front());
      void'(answer_word.pop_front());
    end

    if (rel_gnt) begin
      check(references[rel_cell] > 0, $sformatf("release of free cell %0d", rel_cell));
      references[rel_cell]--;
    end
    if (ch_gnt) begin
      check(ch_dec == 4'd1, "chain release takes more than one reference");
      release_cells(ch_head, int'(ch_cells));
      chain_releases++;
    end
  end

  // walker with its horizon at the first point not handed over
  int   point_times [$];
  int   point_flows [$];

  always @(posedge clk) begin
    if (pt_valid && pt_ready) begin
      void'(point_times.pop_front());
      void'(point_flows.pop_front());
    end
    if (point_times.size() != 0) begin
      pt_valid <= 1'b1;
      pt_time <= 32'(point_times[0]);
      pt_flow <= 9'(point_flows[0]);
      horizon <= 32'(point_times[0]);
    end else begin
      pt_valid <= 1'b0;
      horizon <= now + 32'd32768;
    end
  end

  // tt records answered after three cycles
  int tt_record [512];
  int tt_countdown = 0;

  initial begin
    for (int f = 0; f < 512; f++) begin
      tt_record[f] = -1;
    end
  end

  always @(posedge clk) begin
    tt_ack <= 1'b0;
    if (tt_countdown > 0) begin
      tt_countdown--;
      if (tt_countdown == 0) begin
        tt_ack <= 1'b1;
        tt_hit <= tt_record[tt_flow] >= 0;
        if (tt_record[tt_flow] >= 0) begin
          tt_head <= frame_head[tt_record[tt_flow]];
          tt_len <= 11'(frame_len[tt_record[tt_flow]]);
        end
        tt_record[tt_flow] = -1;
      end
    end else if (tt_req && !tt_ack) begin
      tt_countdown = 3;
    end
  end

  // the wire takes a launch when idle, then the first word 48 cycles later
  // and one every 24 cycles, and reports the frame's end WIRE_REPORT cycles
  // before its gap is over, as the transmitter's end toggle arrives through
  // its synchronizer; wire_stretch lengthens every frame as a slow port clock
  // does
  localparam int WIRE_REPORT = 69;

  tx_word_t fifo [$];
  int       wire_stretch = 0;
  int       report_at = -1;
  bit       toggle_seen = 1'b0;
  bit       sending = 1'b0;
  int       take_at = 0;
  int       wire_idle_at = 0;
  int       launch_now = 0;
  logic [7:0] bytes [$];
  int       sent_ids [$];
  int       sent_at [$];
  logic [63:0] sent_clock [$];
  int       tx_events = 0;
  int       releases = 0;
  int       overlongs = 0;

  always @(posedge clk) begin
    wire_end <= 1'b0;
    if (!link_up) begin
      fifo.delete();
      sending = 1'b0;
      report_at = -1;
      toggle_seen = launch_toggle;
    end else begin
      if (int'(now) == report_at) begin
        wire_end <= 1'b1;
      end
      if (launch_toggle != toggle_seen) begin
        toggle_seen = launch_toggle;
        check(!sending && int'(now) >= wire_idle_at, "launch while the wire is busy");
        sending = 1'b1;
        launch_now = int'(now);
        take_at = int'(now) + 48;
        bytes.delete();
      end
      if (sending && int'(now) == take_at) begin
        check(fifo.size() != 0, "transmit underrun");
        if (fifo.size() != 0) begin
          check(fifo[0].first == (bytes.size() == 0), "first flag out of place");
          for (int b = 0; b <= (fifo[0].last ? int'(fifo[0].nbytes) : 3); b++) begin
            bytes.push_back(fifo[0].data[8 * b +: 8]);
          end
          if (fifo[0].last) begin
            sending = 1'b0;
            wire_idle_at = launch_now + (bytes.size() + 24) * BYTE_CYCLES + wire_stretch;
            report_at = wire_idle_at - WIRE_REPORT;
            finish_frame();
          end
          void'(fifo.pop_front());
        end
        take_at = take_at + 24;
      end
    end
    if (txf_wr_en && link_up) begin
      check(fifo.size() < FIFO_WORDS, "transmit fifo overflow");
      fifo.push_back(txf_wr_data);
    end
    txf_full <= link_up && fifo.size() >= FIFO_WORDS;
    if (ev_tx_frame) begin
      tx_events++;
    end
    if (ev_release) begin
      releases++;
    end
    if (ev_tt_overlong) begin
      overlongs++;
    end
  end

  task automatic finish_frame();
    int id;
    logic [63:0] clock_out;
    id = int'(bytes[0]);
    check(bytes.size() == frame_len[id], $sformatf("frame %0d length %0d", id, bytes.size()));
    clock_out = '0;
    for (int k = 0; k < bytes.size() && k < frame_len[id]; k++) begin
      if (frame_pcf[id] && k >= 34 && k <= 41) begin
        clock_out[8 * (41 - k) +: 8] = bytes[k];
      end else if (bytes[k] != frame_byte(id, k)) begin
        check(1'b0, $sformatf("frame %0d byte %0d", id, k));
      end
    end
    sent_ids.push_back(id);
    sent_at.push_back(launch_now);
    sent_clock.push_back(clock_out);
  endtask

  // stimulus between clock edges
  task automatic wait_until(input int time_now);
    while (int'(now) < time_now) begin
      @(negedge clk);
    end
  endtask

  task automatic enqueue(input int id, input logic [2:0] class_code, input int len,
                         input logic [31:0] stamp, input logic [63:0] clock, output bit taken);
    frame_pcf[id] = class_code == CLASS_PCF;
    frame_stamp[id] = stamp;
    frame_clock[id] = clock;
    store(id, len);
    @(negedge clk);
    enq_valid = 1'b1;
    enq_desc = '{class_code: class_code, port: 4'd1, flow: '0, mask: 9'h001,
                 head: frame_head[id], len: 11'(len), stamp: stamp, window: '0};
    taken = q_space[class_code == CLASS_PCF ? 3 : int'(class_code[1:0])];
    @(negedge clk);
    enq_valid = 1'b0;
    if (!taken) begin
      release_cells(frame_head[id], (len + 63) / 64);
    end
  endtask

  task automatic send(input int id, input logic [2:0] class_code, input int len);
    bit taken;
    enqueue(id, class_code, len, now, '0, taken);
    check(taken, $sformatf("frame %0d refused", id));
  endtask

  task automatic tt_frame(input int id, input int flow, input int len);
    frame_pcf[id] = 1'b0;
    store(id, len);
    tt_record[flow] = id;
  endtask

  task automatic point(input int time_point, input int flow);
    point_times.push_back(time_point);
    point_flows.push_back(flow);
  endtask

  function automatic int sent_index(input int id);
    for (int i = 0; i < sent_ids.size(); i++) begin
      if (sent_ids[i] == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int launched(input int id);
    int index;
    index = sent_index(id);
    check(index >= 0, $sformatf("frame %0d not sent", id));
    return index >= 0 ? sent_at[index] : 0;
  endfunction

  // residence recovered from the outgoing clock
  function automatic void check_clock(input int id);
    logic [63:0] residence;
    int          index;
    index = sent_index(id);
    residence = (sent_clock[index] - frame_clock[id]) / 64'(TC_PER_CYCLE);
    check(residence * 64'(TC_PER_CYCLE) == sent_clock[index] - frame_clock[id],
          $sformatf("pcf %0d clock not a whole residence", id));
    check(int'(frame_stamp[id]) + int'(residence) - SFD_LATENCY <= sent_at[index]
          && int'(frame_stamp[id]) + int'(residence) - SFD_LATENCY >= sent_at[index] - 3,
          $sformatf("pcf %0d residence %0d against launch %0d", id, residence, sent_at[index]));
  endfunction

  // random traffic, with tt frames at spaced points
  bit random_taken [FRAMES];
  bit random_tt [FRAMES];
  int random_point [FRAMES];
  int random_point_time [RANDOM_POINTS];
  int random_releases;
  int random_unsent;
  int fixed_overlongs;

  function automatic int free_cells();
    int count;
    count = 0;
    for (int c = 0; c < 192; c++) begin
      if (references[c] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic random_traffic();
    int          len;
    int          point_next;
    int          point_index;
    logic [2:0]  class_code;
    logic [63:0] clock;
    bit          taken_here;
    release_start = releases;

    // the points are handed over first, since a frame already chosen against
    // the horizon must never find a point placed before it
    point_next = int'(now) + 3000;
    for (int k = 0; k < RANDOM_POINTS; k++) begin
      random_point_time[k] = point_next;
      point(point_next, RANDOM_FLOW + k);
      point_next = point_next + 2000 + $urandom_range(1500);
    end
    point_index = 0;
    for (int id = RANDOM_FIRST; id < RANDOM_FIRST + RANDOM_FRAMES; id++) begin
      wait_until(int'(now) + 200 + $urandom_range(2000));
      len = 60 + $urandom_range(540);
      while (free_cells() < 40) begin
        @(negedge clk);
      end
      while (point_index < RANDOM_POINTS && random_point_time[point_index] < int'(now) + 200) begin
        point_index++;
      end
      if (point_index < RANDOM_POINTS && random_point_time[point_index] < int'(now) + 2000) begin
        tt_frame(id, RANDOM_FLOW + point_index, len);
        random_tt[id] = 1'b1;
        random_point[id] = random_point_time[point_index];
        point_index++;
      end else begin
        case ($urandom_range(3))
          0: class_code = CLASS_BE;
          1: class_code = CLASS_RC_LOW;
          2: class_code = CLASS_RC_HIGH;
          default: class_code = CLASS_PCF;
        endcase
        clock = {24'd0, 40'($urandom()) << 8};
        enqueue(id, class_code, len, now - $urandom_range(200), clock, taken_here);
        random_taken[id] = taken_here;
      end
    end
    wait_until(int'(now) + 100000);
    random_releases = releases - release_start;
  endtask

  int order_start;
  int release_start;
  int down_releases;
  int late_releases;
  int disable_releases;
  int armed_releases;
  int train_start;
  int train_point;
  int train_index;
  bit taken;

  initial begin
    for (int c = 0; c < 192; c++) begin
      references[c] = 0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    check(q_space == 4'hF, "queues not free after reset");
    wait_until(20);
    link_up = 1'b1;
    enable = 1'b1;

    // priority order behind a long be frame
    wait_until(100);
    send(1, CLASS_BE, 1000);
    wait_until(200);
    send(2, CLASS_BE, 64);
    send(3, CLASS_RC_LOW, 64);
    send(4, CLASS_RC_HIGH, 64);
    enqueue(5, CLASS_PCF, 64, now, 64'h0000_0FFF_0000_0000, taken);

    // timely block before two tt points
    wait_until(10000);
    tt_frame(10, 5, 200);
    point(13000, 5);
    point(19000, 6);
    wait_until(10100);
    send(11, CLASS_BE, 1500);
    send(12, CLASS_RC_LOW, 100);

    // transparent clock against the hand-computed value
    wait_until(30000);
    tt_frame(20, 7, 300);
    point(40000, 7);
    wait_until(39950);
    enqueue(21, CLASS_PCF, 100, PCF_STAMP, PCF_CLOCK_IN, taken);

    // pcf waiting for its permanence point
    wait_until(45000);
    enqueue(30, CLASS_PCF, 80, 32'd45000, '0, taken);
    wait_until(45020);
    send(31, CLASS_RC_HIGH, 64);

    // tt frame too long for its slot
    wait_until(55000);
    tt_frame(40, 9, 1000);
    point(60000, 9);
    point(63000, 10);

    // queue limits behind a long be frame, pcf first once passed
    wait_until(65000);
    send(50, CLASS_BE, 1500);
    for (int i = 0; i < 8; i++) begin
      send(51 + i, CLASS_BE, 60);
    end
    for (int i = 0; i < 4; i++) begin
      send(60 + i, CLASS_RC_HIGH, 60);
      send(65 + i, CLASS_RC_LOW, 60);
    end
    enqueue(100, CLASS_PCF, 100, now, '0, taken);
    check(taken, "frame 100 refused");
    enqueue(101, CLASS_PCF, 100, now, '0, taken);
    check(taken, "frame 101 refused");
    @(negedge clk);
    check(q_space == 4'h0, $sformatf("queues full but q_space %b", q_space));
    enqueue(59, CLASS_BE, 60, now, '0, taken);
    check(!taken, "be queue took a ninth frame");
    enqueue(64, CLASS_RC_HIGH, 60, now, '0, taken);
    check(!taken, "rc high queue took a fifth frame");
    enqueue(69, CLASS_RC_LOW, 60, now, '0, taken);
    check(!taken, "rc low queue took a fifth frame");
    enqueue(102, CLASS_PCF, 100, now, '0, taken);
    check(!taken, "pcf queue took a third frame");

    // link down with frames on the wire, queued, at a tt point and owed a launch
    wait_until(95000);
    send(70, CLASS_BE, 1500);
    wait_until(95500);
    send(71, CLASS_RC_LOW, 200);
    send(72, CLASS_BE, 100);
    tt_frame(73, 11, 100);
    point(96100, 11);
    release_start = releases;
    wait_until(96000);
    link_up = 1'b0;
    wait_until(96300);
    link_up = 1'b1;
    wait_until(96400);
    send(74, CLASS_BE, 64);
    wait_until(98000);
    send(75, CLASS_BE, 300);
    wait_until(98010);
    link_up = 1'b0;
    wait_until(98100);
    link_up = 1'b1;

    // tt frame not read by its point
    wait_until(100000);
    down_releases = releases - release_start;
    tt_frame(80, 12, 400);
    point(101000, 12);
    release_start = releases;
    wait_until(100930);
    hold_reads = 1'b1;
    wait_until(101010);
    hold_reads = 1'b0;
    wait_until(103000);
    late_releases = releases - release_start;

    // enable falls while a frame is read, with frames queued and a tt point
    // to come; the frame is finished and the rest released
    wait_until(115000);
    send(110, CLASS_BE, 1500);
    wait_until(115100);
    send(111, CLASS_RC_LOW, 200);
    send(112, CLASS_BE, 100);
    tt_frame(113, 13, 100);
    point(116000, 13);
    release_start = releases;
    wait_until(115500);
    enable = 1'b0;
    wait_until(126000);
    disable_releases = releases - release_start;
    enable = 1'b1;
    send(114, CLASS_BE, 64);

    // enable falls between the choice and the launch
    wait_until(127000);
    send(115, CLASS_BE, 300);
    wait_until(127020);
    enable = 1'b0;
    release_start = releases;
    send(116, CLASS_BE, 64);
    wait_until(130000);
    armed_releases = releases - release_start;
    enable = 1'b1;
    // a train of maximum frames on a slow wire, a pcf inside it and a tt
    // point that the train's last frame no longer fits before
    wait_until(131000);
    wire_stretch = 5;
    for (int i = 0; i < 6; i++) begin
      send(117 + i, CLASS_BE, 1500);
    end
    wait_until(131300);
    train_start = launch_now;
    enqueue(123, CLASS_PCF, 100, now - 10000, 64'h0000_0123_0000_0000, taken);
    tt_frame(124, 14, 60);
    train_point = train_start + 6 * (1500 + 24) * BYTE_CYCLES + (100 + 24) * BYTE_CYCLES
                + WIRE_LATENCY + GUARD + 3;
    point(train_point, 14);
    wait_until(train_point + 10000);
    wire_stretch = 0;
    fixed_overlongs = overlongs;
    random_traffic();

    // results
    order_start = sent_index(1);
    check(order_start >= 0 && sent_ids.size() >= order_start + 5, "priority frames missing");
    if (order_start >= 0 && sent_ids.size() >= order_start + 5) begin
      check(sent_ids[order_start + 1] == 5 && sent_ids[order_start + 2] == 4
            && sent_ids[order_start + 3] == 3 && sent_ids[order_start + 4] == 2,
            "priority order");
      check(sent_at[order_start + 1] - sent_at[order_start] == (1000 + 24) * BYTE_CYCLES,
            $sformatf("frames not back to back, %0d apart", sent_at[order_start + 1] - sent_at[order_start]));
      check_clock(5);
    end

    check(launched(12) < 13000, "short rc frame not sent before the tt point");
    check(launched(10) >= 13000 && launched(10) <= 13003, "tt launch not within 3 cycles of its point");
    check(launched(11) > 19000 - PREFETCH_LEAD, "long be frame not held for the tt points");

    check(launched(21) >= PCF_LAUNCH && launched(21) <= PCF_LAUNCH + 3, $sformatf("pcf launch time %0d", launched(21)));
    check(sent_clock[sent_index(21)] == PCF_CLOCK_OUT,
          $sformatf("pcf transparent clock %h", sent_clock[sent_index(21)]));

    check(launched(31) < launched(30), "rc frame did not pass the waiting pcf");
    check(launched(30) >= 45000 + 7500 && launched(30) <= 45000 + 7500 + 60, "pcf not sent at its permanence");
    check_clock(30);

    check(sent_index(40) < 0 && fixed_overlongs == 1, "overlong tt frame");
    for (int i = 50; i <= 68; i++) begin
      if (i != 59 && i != 64) begin
        check(sent_index(i) >= 0, $sformatf("frame %0d lost", i));
      end
    end
    check(sent_index(100) >= 0 && sent_index(101) >= 0, "pcf frames lost");
    check(sent_index(59) < 0 && sent_index(64) < 0 && sent_index(69) < 0 && sent_index(102) < 0,
          "refused frame sent");
    check(launched(101) < launched(60) && launched(63) < launched(65) && launched(68) < launched(51),
          "class order after the long frame");
    check_clock(100);
    check_clock(101);

    check(sent_index(71) < 0 && sent_index(72) < 0 && sent_index(73) < 0,
          "frames sent while the link was down");
    check(down_releases == 4, $sformatf("%0d releases at link down", down_releases));
    check(late_releases == 1 && sent_index(80) < 0, "late tt frame not released");
    check(sent_index(74) >= 0 && sent_index(75) < 0, "frames around the second link drop");
    check(sent_index(110) >= 0, "frame being read when enable fell not finished");
    check(sent_index(111) < 0 && sent_index(112) < 0 && sent_index(113) < 0, "frames sent while disabled");
    check(disable_releases == 3, $sformatf("%0d releases while disabled", disable_releases));
    check(sent_index(114) >= 0, "frame after enable rose");
    check(sent_index(115) >= 0 && launched(115) < 127100, "chosen frame not launched when enable fell");
    check(sent_index(116) < 0 && armed_releases == 1, "frame queued behind the chosen one");

    // each frame of the train follows the reported end of the one before
    train_index = sent_index(117);
    check(train_index >= 0 && sent_ids.size() > train_index + 7, "train frames missing");
    if (train_index >= 0 && sent_ids.size() > train_index + 7) begin
      check(sent_ids[train_index + 1] == 123 && sent_ids[train_index + 6] == 124, "train order");
      for (int i = train_index; i < train_index + 5; i++) begin
        check(sent_at[i + 1] - sent_at[i] == (frame_len[sent_ids[i]] + 24) * BYTE_CYCLES + 5,
              $sformatf("train frame %0d launched %0d after frame %0d", sent_ids[i + 1],
                        sent_at[i + 1] - sent_at[i], sent_ids[i]));
      end
    end
    check(launched(124) >= train_point && launched(124) <= train_point + 3,
          $sformatf("tt frame after the train launched at %0d for %0d", launched(124), train_point));
    check(launched(122) > train_point, "last train frame sent over the tt point");
    check_clock(123);
    random_unsent = 0;
    for (int id = RANDOM_FIRST; id < RANDOM_FIRST + RANDOM_FRAMES; id++) begin
      if (random_tt[id]) begin
        if (sent_index(id) >= 0) begin
          check(launched(id) >= random_point[id] && launched(id) <= random_point[id] + 3,
                $sformatf("tt frame %0d launched at %0d for %0d", id, launched(id), random_point[id]));
        end else begin
          random_unsent++;
        end
      end else if (random_taken[id]) begin
        check(sent_index(id) >= 0, $sformatf("random frame %0d lost", id));
        if (frame_pcf[id] && sent_index(id) >= 0) begin
          check_clock(id);
        end
      end
    end
    check(random_unsent == random_releases && random_releases == overlongs - fixed_overlongs,
          $sformatf("%0d tt frames unsent, %0d released", random_unsent, random_releases));
    check(tx_events == sent_ids.size() + 1, "launch count");
    for (int c = 0; c < 192; c++) begin
      check(references[c] == 0, $sformatf("cell %0d keeps %0d references", c, references[c]));
    end

    if (failures == 0) begin
      $display("PASS dispatcher_tb: %0d frames sent, %0d released, %0d chain releases",
               sent_ids.size(), releases, chain_releases);
    end else begin
      $display("FAIL dispatcher_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
