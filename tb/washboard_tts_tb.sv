`timescale 1ns / 1ps

module washboard_tts_tb;
  import wtts_model_pkg::*;

  logic clk_core;
  logic rst_core_n;
  logic clk_port;
  logic rst_port_n;
  logic clk_apb;
  logic rst_apb_n;
  logic [15:0] rmii_rxd;
  logic [7:0] rmii_crs_dv;
  logic [7:0] rmii_rx_er;
  logic [15:0] rmii_txd;
  logic [7:0] rmii_tx_en;
  logic [31:0] host_rx_data;
  logic [3:0] host_rx_keep;
  logic host_rx_last;
  logic host_rx_valid;
  logic host_rx_ready;
  logic [31:0] host_tx_data;
  logic [3:0] host_tx_keep;
  logic host_tx_last;
  logic host_tx_valid;
  logic host_tx_ready;
  logic host_irq;
  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  washboard_tts dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_port      (clk_port),
    .rst_port_n    (rst_port_n),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .rmii_rxd      (rmii_rxd),
    .rmii_crs_dv   (rmii_crs_dv),
    .rmii_rx_er    (rmii_rx_er),
    .rmii_txd      (rmii_txd),
    .rmii_tx_en    (rmii_tx_en),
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
    .host_irq      (host_irq),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name;
  realtime core_period;
  realtime port_period;
  realtime apb_period;
  realtime port_phase;
  int phase_ps;
  int seed;
  int watchdog_us;

  wtts_time clock = new(13.333);
  wtts_model model = new();
  wtts_scoreboard scoreboard;
  bit bench_ready = 0;
  bit started = 0;
  int serial_next = 0;

  // clocks, each edge placed on an absolute time so that no rounding adds up
  task automatic run_core_clock(realtime first_edge);
    longint edges;
    edges = 0;
    forever begin
      #(first_edge + real'(edges) * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
      edges++;
    end
  endtask

  task automatic run_port_clock(realtime first_edge);
    longint edges;
    edges = 0;
    forever begin
      #(first_edge + real'(edges) * port_period / 2.0 - $realtime);
      clk_port = ~clk_port;
      edges++;
    end
  endtask

  task automatic run_apb_clock(realtime first_edge);
    longint edges;
    edges = 0;
    forever begin
      #(first_edge + real'(edges) * apb_period / 2.0 - $realtime);
      clk_apb = ~clk_apb;
      edges++;
    end
  endtask

  // the local count is 1 after the third rising clk_core edge that follows the rise of rst_core_n
  longint local_now = 0;
  int edges_after_release = 0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      edges_after_release = 0;
      local_now = 0;
      clock.aligned = 0;
    end
    else begin
      edges_after_release++;
      if (edges_after_release >= 3)
        local_now++;
      if (edges_after_release == 3) begin
        clock.anchor_time = $realtime;
        clock.aligned = 1;
      end
    end
  end

  // rmii senders and receivers
  longint port_cycle = 0;
  realtime port_first_edge = 0.0;
  wtts_frame send_queue[8][$];
  wtts_frame sending[8];
  int send_position[8] = '{default: 0};
  int send_dibits[8] = '{default: 0};
  int send_idle[8] = '{default: 0};
  logic [1:0] drive_dibit[8] = '{default: 2'b00};
  logic drive_valid[8] = '{default: 1'b0};
  logic drive_error[8] = '{default: 1'b0};
  bit out_active[8] = '{default: 0};
  bit out_seen[8] = '{default: 0};
  bit out_good_preamble[8] = '{default: 0};
  int out_count[8] = '{default: 0};
  int out_idle[8] = '{default: 0};
  bit [7:0] out_byte[8] = '{default: 0};
  bit [7:0] out_bytes[8][$];
  realtime out_rise[8] = '{default: 0.0};
  realtime out_sfd[8] = '{default: 0.0};

  function automatic void send_step(int port);
    wtts_frame frame;
    int position;
    int offset;
    int first_data;
    drive_dibit[port] = 2'b00;
    drive_valid[port] = 1'b0;
    drive_error[port] = 1'b0;
    frame = sending[port];
    if (frame == null) begin
      if (send_queue[port].size() > 0 && send_idle[port] >= send_queue[port][0].gap_cycles &&
          port_cycle >= send_queue[port][0].start_cycle) begin
        frame = send_queue[port].pop_front();
        if (frame.exact && port_cycle > frame.start_cycle)
          scoreboard.error($sformatf("bench: %s started %0d port cycles late", frame.name(),
                             port_cycle - frame.start_cycle));
        frame.make_wire();
        send_dibits[port] = frame.preamble_dibits + 1 + 4 * frame.wire_data.size() + (frame.odd_dibit ? 1 : 0);
        send_position[port] = 0;
        frame.t_start = $realtime;
        sending[port] = frame;
      end
      else begin
        send_idle[port]++;
        return;
      end
    end
    position = send_position[port];
    first_data = frame.preamble_dibits + 1;

    // the switch samples the last delimiter dibit at this edge
    if (position == first_data) begin
      frame.stamp = local_now;
      frame.t_sfd = $realtime;
    end
    if (position == send_dibits[port]) begin
      frame.t_end = $realtime;
      frame.end_count = local_now;
      sending[port] = null;
      send_idle[port] = 1;
      scoreboard.ingress_done(frame);
      return;
    end
    drive_valid[port] = 1'b1;
    if (position < first_data - 1) begin
      drive_dibit[port] = 2'b01;
    end
    else if (position == first_data - 1) begin
      drive_dibit[port] = 2'b11;
    end
    else begin
      offset = position - first_data;
      if (offset / 4 < frame.wire_data.size())
        drive_dibit[port] = frame.wire_data[offset / 4][2 * (offset % 4) +: 2];
      else
        drive_dibit[port] = 2'b10;
      drive_error[port] = frame.rx_error_byte == offset / 4;
    end
    send_position[port] = position + 1;
  endfunction

  function automatic void frame_out(int port);
    byte_queue_t bytes;
    bit [31:0] fcs;
    realtime finish;
    string problem;
    finish = $realtime - port_period;
    bytes = out_bytes[port];
    problem = "";
    if (!out_good_preamble[port]) begin
      problem = "a bad preamble or delimiter";
    end
    else if ((out_count[port] - 32) % 4 != 0) begin
      problem = "a dibit that does not complete a byte";
    end
    else if (bytes.size() < 64 || bytes.size() > 1518) begin
      problem = $sformatf("%0d bytes", bytes.size());
    end
    else begin
      fcs = {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]};
      repeat (4)
        void'(bytes.pop_back());
      if (crc32(bytes) != fcs)
        problem = "a bad FCS";
    end
    if (problem != "") begin
      scoreboard.open_valid[port] = 0;
      if (scoreboard.cut_allowed(out_rise[port], finish))
        scoreboard.frames_cut[port]++;
      else
        scoreboard.error($sformatf("port %0d: frame from %0.1f ns with %s", port, out_rise[port], problem));
      return;
    end
    scoreboard.tx_frame(port, bytes, out_rise[port], out_sfd[port], finish);
  endfunction

  function automatic void receive_step(int port);
    logic enable;
    logic [1:0] dibit;
    int count;
    enable = rmii_tx_en[port];
    dibit = rmii_txd[2 * port +: 2];
    if (enable === 1'b1) begin
      if (!out_active[port]) begin
        out_active[port] = 1;
        out_count[port] = 0;
        out_good_preamble[port] = 1;
        out_bytes[port].delete();
        out_rise[port] = $realtime - port_period;
        if (scoreboard.verbose)
          $display("%0.1f ns: port %0d idle for %0d port cycles", $realtime, port, out_idle[port]);
        if (out_seen[port] && out_idle[port] < 48 && !scoreboard.cut_allowed(out_rise[port], out_rise[port]))
          scoreboard.error($sformatf("port %0d: gap of %0d port cycles before the frame at %0.1f ns", port,
                             out_idle[port], out_rise[port]));
        scoreboard.tx_start(port, out_rise[port], out_seen[port] ? out_idle[port] : -1);
      end
      count = out_count[port];
      if (count < 31) begin
        if (dibit !== 2'b01)
          out_good_preamble[port] = 0;
      end
      else if (count == 31) begin
        if (dibit !== 2'b11)
          out_good_preamble[port] = 0;
        out_sfd[port] = $realtime;
      end
      else begin
        out_byte[port][2 * ((count - 32) % 4) +: 2] = dibit;
        if ((count - 32) % 4 == 3)
          out_bytes[port].push_back(out_byte[port]);
      end
      out_count[port] = count + 1;
    end
    else if (out_active[port]) begin
      out_active[port] = 0;
      out_idle[port] = 1;
      out_seen[port] = 1;
      frame_out(port);
    end
    else begin
      out_idle[port]++;
    end
  endfunction

  always @(posedge clk_port) begin
    port_cycle++;
    if (port_cycle == 1)
      port_first_edge = $realtime;
    if (bench_ready) begin
      for (int port = 0; port < 8; port++) begin
        receive_step(port);
        send_step(port);
      end
      scoreboard.judge_points($realtime);
    end
    for (int port = 0; port < 8; port++) begin
      rmii_rxd[2 * port +: 2] <= bench_ready ? drive_dibit[port] : 2'b00;
      rmii_crs_dv[port] <= bench_ready ? drive_valid[port] : 1'b0;
      rmii_rx_er[port] <= bench_ready ? drive_error[port] : 1'b0;
    end
  end

  // host streams
  wtts_frame host_queue[$];
  wtts_frame host_current;
  int host_word = 0;
  int host_words = 0;
  int host_ready_mode = 0;
  bit [31:0] host_header[2] = '{default: 0};
  int host_out_words = 0;
  bit [7:0] host_bytes[$];
  bit host_hold = 0;
  logic [36:0] host_previous = '0;
  logic [31:0] host_drive_data = '0;
  logic [3:0] host_drive_keep = '0;
  logic host_drive_last = 1'b0;
  logic host_drive_valid = 1'b0;
  logic host_drive_ready = 1'b0;

  function automatic void host_send_step();
    int index;
    host_drive_data = '0;
    host_drive_keep = '0;
    host_drive_last = 1'b0;
    host_drive_valid = 1'b0;
    if (host_rx_valid === 1'b1 && host_rx_ready === 1'b1 && host_current != null) begin
      host_word++;
      if (host_word == host_words) begin
        host_current.t_end = $realtime;
        host_current.end_count = local_now;
        scoreboard.ingress_done(host_current);
        host_current = null;
      end
    end
    if (host_current == null && host_queue.size() > 0) begin
      host_current = host_queue.pop_front();
      host_word = 0;
      host_words = 1 + (host_current.data.size() + 3) / 4;
      host_current.t_start = $realtime;
      host_current.stamp = local_now;
    end
    if (host_current == null)
      return;
    host_drive_valid = 1'b1;
    if (host_word == 0) begin
      host_drive_data = {host_current.host_start, 5'd0, 3'(host_current.host_class), 8'd0, host_current.host_mask};
      host_drive_keep = 4'hF;
      host_drive_last = host_words == 1;
      return;
    end
    for (int i = 0; i < 4; i++) begin
      index = 4 * (host_word - 1) + i;
      if (index < host_current.data.size()) begin
        host_drive_data[8 * i +: 8] = host_current.data[index];
        host_drive_keep[i] = 1'b1;
      end
    end
    host_drive_last = host_word == host_words - 1;
  endfunction

  function automatic void host_receive_step();
    if (host_tx_valid === 1'b1 && host_tx_ready === 1'b1) begin
      if (host_out_words < 2) begin
        host_header[host_out_words] = host_tx_data;
      end
      else begin
        for (int i = 0; i < 4; i++)
          if (host_tx_last !== 1'b1 || host_tx_keep[i])
            host_bytes.push_back(host_tx_data[8 * i +: 8]);
      end
      host_out_words++;
      if (host_tx_last === 1'b1) begin
        if (host_out_words < 3)
          scoreboard.error($sformatf("host_tx: frame of %0d words", host_out_words));
        else if (!(host_tx_keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
          scoreboard.error($sformatf("host_tx: keep %04b on the last word", host_tx_keep));
        else
          scoreboard.host_frame(host_header[0], host_header[1], host_bytes);
        host_out_words = 0;
        host_bytes.delete();
      end
    end

    // a presented word stays until it moves
    if (host_hold && rst_core_n === 1'b1 &&
        (host_tx_valid !== 1'b1 || {host_tx_data, host_tx_keep, host_tx_last} !== host_previous))
      scoreboard.error("host_tx: a word was changed or withdrawn before it moved");
    host_hold = host_tx_valid === 1'b1 && host_tx_ready !== 1'b1 && rst_core_n === 1'b1;
    host_previous = {host_tx_data, host_tx_keep, host_tx_last};
  endfunction

  function automatic void host_receiver_clear();
    host_out_words = 0;
    host_bytes.delete();
    host_hold = 0;
  endfunction

  always @(posedge clk_core) begin
    if (bench_ready) begin
      host_receive_step();
      host_send_step();
    end
    case (host_ready_mode)
      0: host_drive_ready = 1'b1;
      1: host_drive_ready = ($urandom % 4) != 0;
      default: host_drive_ready = 1'b0;
    endcase
    host_rx_data <= bench_ready ? host_drive_data : 32'd0;
    host_rx_keep <= bench_ready ? host_drive_keep : 4'd0;
    host_rx_last <= bench_ready && host_drive_last;
    host_rx_valid <= bench_ready && host_drive_valid;
    host_tx_ready <= host_drive_ready;
  end

  // apb master, one process serving the requests of all callers in order
  class apb_request;
    bit write = 0;
    logic [15:0] address = '0;
    logic [31:0] write_data = '0;
    logic [31:0] read_data = '0;
    bit error = 0;
    bit aborted = 0;
    bit done = 0;
  endclass

  apb_request apb_requests[$];
  longint apb_start_count = 0;
  longint apb_end_count = 0;

  initial begin : apb_master
    apb_request request;
    int waited;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    forever begin
      @(posedge clk_apb);
      if (apb_requests.size() == 0)
        continue;
      request = apb_requests.pop_front();
      apb_start_count = local_now;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= request.write;
      apb_paddr <= request.address;
      apb_pwdata <= request.write_data;
      @(posedge clk_apb);
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge clk_apb);
        if (rst_apb_n !== 1'b1) begin
          request.aborted = 1;
          break;
        end
        if (apb_pready === 1'b1)
          break;
        waited++;
        if (waited > 20000) begin
          scoreboard.error($sformatf("APB access to %04h never ended", request.address));
          request.aborted = 1;
          break;
        end
      end
      apb_end_count = local_now;
      request.read_data = apb_prdata;
      request.error = apb_pslverr === 1'b1;
      request.done = 1;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  end

  // the setup phase starts at the first clk_apb edge after the call
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    apb_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.write_data = write_data;
    apb_requests.push_back(request);
    while (!request.done)
      @(posedge clk_apb);
    read_data = request.read_data;
    error = request.error;
    aborted = request.aborted;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, value, error, aborted);
    if (error || aborted)
      scoreboard.error($sformatf("APB read of %04h ended with pslverr", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, value, ignored, error, aborted);
    if (error || aborted)
      scoreboard.error($sformatf("APB write of %08h to %04h ended with pslverr", value, address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      scoreboard.error($sformatf("%s (%04h) reads %08h, expected %08h", what, address, value, expected));
  endtask

  // register writes, mirrored in the model
  task automatic set_register(input logic [15:0] address, input logic [31:0] value);
    reg_write(address, value);
    case (address)
      REG_CT_MARKER: model.ct_marker = value;
      REG_CYCLE_LEN: model.timeline.cycle_length = longint'(value[19:0]);
      REG_RC_TOLERANCE: model.rc_tolerance = int'(value[15:0]);
      REG_WINDOW_WIDEN: model.window_widen = int'(value[7:0]);
      REG_PCF_DELAY: model.pcf_delay = longint'(value[23:0]);
      REG_GUARD_THRESHOLD: model.guard_threshold = int'(value[3:0]);
      REG_OFFSET_STEP: model.timeline.write_step(local_now, int'($signed(value[15:0])));
      REG_SCHEDULE: model.timeline.request_half(local_now, int'(value[8]));
      REG_DISPATCH_COUNT: begin
        model.timeline.dispatch_count[0] = int'(value[7:0]);
        model.timeline.dispatch_count[1] = int'(value[15:8]);
        model.timeline.version++;
      end
      default: begin
        if (address >= REG_BE_MASK && address < REG_BE_MASK + 16'd32)
          model.be_mask[(address - REG_BE_MASK) / 4] = value[8:0];
      end
    endcase
  endtask

  function automatic bit [31:0] flow_word(int tag, int class_code, bit [8:0] mask);
    return {3'b000, mask, 1'b1, 3'(class_code), 16'(tag)};
  endfunction

  function automatic bit [31:0] tt_high(int first_window, int window_count);
    return {22'd0, 4'(window_count - 1), 6'(first_window)};
  endfunction

  task automatic set_flow(int entry, bit [31:0] low, bit [31:0] high);
    reg_write(FLOW_CONFIG_BASE + 16'(8 * entry), low);
    reg_write(FLOW_CONFIG_BASE + 16'(8 * entry + 4), high);
    model.write_flow(entry, low, high, apb_start_count, apb_end_count);
  endtask

  task automatic set_schedule_word(int half, int word, bit [31:0] value);
    reg_write(SCHEDULE_BASE + 16'(1024 * half + 4 * word), value);
    model.timeline.schedule[half][word] = value;
    model.timeline.version++;
  endtask

  task automatic set_window(int half, int window, int open, int close);
    set_schedule_word(half, 2 * window, 32'(open));
    set_schedule_word(half, 2 * window + 1, 32'(close));
  endtask

  task automatic set_point(int half, int index, int port, int entry, int offset);
    set_schedule_word(half, 128 + index, {3'(port), 9'(entry), 20'(offset)});
  endtask

  task automatic enable_switch(bit schedule);
    logic [31:0] value;
    longint write_from;
    longint write_to;
    longint start;
    set_register(REG_PORT_ENABLE, 32'hFF);
    set_register(REG_CONTROL, schedule ? 32'h3 : 32'h1);
    write_from = apb_start_count;
    write_to = apb_end_count;
    if (!schedule)
      return;
    reg_read(REG_CYCLE_START, value);
    start = longint'(value);
    if (start < write_from || start > write_to)
      scoreboard.error($sformatf("CYCLE_START %0d is not a count during the enabling write (%0d to %0d)", start,
                         write_from, write_to));
    reg_read(REG_SCHEDULE, value);
    model.timeline.enable(start, int'(value[0]));
    $display("schedule enabled, cluster cycle 0 starts at %0d, half %0d", start, value[0]);
  endtask

  // frames
  function automatic wtts_frame make_frame(int source, int intent, int flow_id, int length,
                                           longint transparent_clock = 0);
    wtts_frame frame;
    frame = new();
    serial_next++;
    frame.serial = serial_next;
    frame.source = source;
    frame.intent = intent;
    frame.flow_id = flow_id;
    frame.tc_in = transparent_clock;
    if (intent == CLASS_BE)
      frame.build(length, {8'h02, 8'h00, 8'h5E, 8'h00, 8'(source), 8'(serial_next)}, 'h0800);
    else
      frame.build(length, {model.ct_marker, 16'(flow_id)}, intent == CLASS_PCF ? 'h891D : 'h88D7);
    return frame;
  endfunction

  function automatic void send(int port, wtts_frame frame, longint start_cycle = 0, bit exact = 0,
                               int gap = 48);
    frame.start_cycle = start_cycle;
    frame.exact = exact;
    frame.gap_cycles = gap;
    scoreboard.add(frame);
    send_queue[port].push_back(frame);
  endfunction

  function automatic void host_send(wtts_frame frame, int host_class, bit [7:0] mask);
    frame.host_class = host_class;
    frame.host_mask = mask;
    scoreboard.add(frame);
    host_queue.push_back(frame);
  endfunction

  function automatic realtime port_edge_time(longint cycle);
    return port_first_edge + real'(cycle - 1) * port_period;
  endfunction

  // start of a frame whose delimiter is sampled at the count given or at the one before it
  function automatic longint start_for(longint count);
    realtime limit;
    limit = clock.time_of(count + 1);
    return longint'($ceil((limit - port_first_edge) / port_period - 1.0e-6)) - 32;
  endfunction

  function automatic longint stamp_of(longint start_cycle);
    return clock.count_at(port_edge_time(start_cycle + 32));
  endfunction

  function automatic longint cycle_start(int cycle);
    while (model.timeline.starts.size() <= cycle)
      model.timeline.extend(model.timeline.starts[model.timeline.starts.size() - 1]);
    return model.timeline.starts[cycle];
  endfunction

  function automatic wtts_frame send_at(int port, int intent, int flow_id, int length, int cycle, int offset);
    wtts_frame frame;
    frame = make_frame(port, intent, flow_id, length);
    send(port, frame, start_for(cycle_start(cycle) + offset), 1);
    return frame;
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic wait_until(longint count);
    while (local_now < count)
      @(posedge clk_core);
  endtask

  task automatic wait_port_done(int port);
    while (send_queue[port].size() > 0 || sending[port] != null)
      wait_cycles(20);
  endtask

  task automatic wait_senders();
    for (int port = 0; port < 8; port++)
      wait_port_done(port);
    while (host_queue.size() > 0 || host_current != null)
      wait_cycles(20);
  endtask

  // keep register writes that act at a boundary clear of it
  task automatic wait_clear_of_boundary(longint margin);
    while (model.timeline.boundary_distance(local_now) < margin)
      wait_cycles(10);
  endtask

  task automatic drain(realtime limit_ns);
    realtime deadline;
    wait_senders();
    deadline = $realtime + limit_ns;
    while (scoreboard.outstanding() > 0 && $realtime < deadline)
      wait_cycles(100);
    wait_cycles(200);
  endtask

  // start-up and common checks
  task automatic start_up();
    rst_core_n = 1'b0;
    rst_port_n = 1'b0;
    rst_apb_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4)
      @(posedge clk_port);
    #(port_period / 3.0);
    rst_port_n = 1'b1;
    @(posedge clk_apb);
    #(apb_period / 3.0);
    rst_apb_n = 1'b1;
    @(posedge clk_core);
    #(core_period / 2.0);
    rst_core_n = 1'b1;
    wait_cycles(4);
    bench_ready = 1;
  endtask

  task automatic check_alignment(string when);
    logic [31:0] value;
    reg_read(REG_LOCAL_TIME, value);
    if (longint'(value) < apb_start_count || longint'(value) > apb_end_count)
      scoreboard.error($sformatf("%s: LOCAL_TIME reads %0d, the bench counted %0d to %0d during the read", when, value,
                         apb_start_count, apb_end_count));
    else
      $display("%s: LOCAL_TIME %0d read while the bench counted %0d to %0d", when, value, apb_start_count,
               apb_end_count);
  endtask

  task automatic check_reset_values();
    reg_expect(REG_ID, 32'h57A5_0001, "ID");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL");
    reg_expect(REG_PORT_ENABLE, 32'h0, "PORT_ENABLE");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    reg_expect(REG_BLOCKED, 32'h0, "BLOCKED");
    reg_expect(REG_GUARD_THRESHOLD, 32'h4, "GUARD_THRESHOLD");
    reg_expect(REG_CT_MARKER, 32'h0300_0000, "CT_MARKER");
    reg_expect(REG_CYCLE_LEN, 32'd75000, "CYCLE_LEN");
    reg_expect(REG_SCHEDULE, 32'h0, "SCHEDULE");
    reg_expect(REG_DISPATCH_COUNT, 32'h0, "DISPATCH_COUNT");
    reg_expect(REG_RC_TOLERANCE, 32'd32, "RC_TOLERANCE");
    reg_expect(REG_WINDOW_WIDEN, 32'd4, "WINDOW_WIDEN");
    reg_expect(REG_BUFFER, 32'h00C0_A020, "BUFFER");
    reg_expect(REG_HOST_STALL, 32'h0, "HOST_STALL");
    reg_expect(REG_PCF_DELAY, 32'd7500, "PCF_DELAY");
    reg_expect(REG_BE_MASK, 32'h0, "BE_MASK 0");
  endtask

  task automatic read_counter(int port, int offset, output logic [31:0] value);
    reg_read(REG_PORT_COUNTERS + 16'(32 * port + offset), value);
  endtask

  task automatic read_host_counter(int offset, output logic [31:0] value);
    reg_read(REG_HOST_COUNTERS + 16'(offset), value);
  endtask

  task automatic expect_range(string what, longint value, longint low, longint high);
    if (value < low || value > high) begin
      if (low == high)
        scoreboard.error($sformatf("%s is %0d, expected %0d", what, value, low));
      else
        scoreboard.error($sformatf("%s is %0d, expected %0d to %0d", what, value, low, high));
    end
  endtask

  task automatic dump_counters();
    logic [31:0] value;
    string line;
    for (int port = 0; port < 8; port++) begin
      line = $sformatf("port %0d counters:", port);
      for (int offset = 0; offset < 32; offset += 4) begin
        read_counter(port, offset, value);
        line = {line, $sformatf(" %0d", value)};
      end
      $display("%s", line);
    end
    line = "host counters:";
    for (int offset = 0; offset < 20; offset += 4) begin
      read_host_counter(offset, value);
      line = {line, $sformatf(" %0d", value)};
    end
    $display("%s", line);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    int unseen;
    if (scoreboard.verbose)
      dump_counters();
    for (int port = 0; port < 8; port++) begin
      unseen = scoreboard.unseen_may(port);
      read_counter(port, COUNT_RECEIVED, value);
      expect_range($sformatf("frames received on port %0d", port), value,
                   scoreboard.frames_in[port] - model.rx_errors[port] - model.policing_drops[port] - unseen,
                   scoreboard.frames_in[port]);
      read_counter(port, COUNT_RX_ERRORS, value);
      expect_range($sformatf("receive errors on port %0d", port), value, model.rx_errors[port],
                   model.rx_errors[port]);
      read_counter(port, COUNT_DROPPED, value);
      expect_range($sformatf("frames dropped on port %0d", port), value, unseen,
                   unseen + model.policing_drops[port]);
      read_counter(port, COUNT_SENT, value);
      expect_range($sformatf("frames sent on port %0d", port), value, scoreboard.frames_out[port], scoreboard.frames_out[port]);
      read_counter(port, COUNT_TOO_LONG, value);
      expect_range($sformatf("TT frames too long on port %0d", port), value, scoreboard.too_long[port],
                   scoreboard.too_long[port]);
      read_counter(port, COUNT_VIOLATIONS, value);
      expect_range($sformatf("policing violations on port %0d", port), value, model.unknown_flows[port],
                   model.policing_drops[port]);
    end
    unseen = scoreboard.unseen_may(HOST);
    read_host_counter(HOST_COUNT_DROPPED, value);
    expect_range("host frames dropped", value, model.host_drops, model.host_drops + unseen);
    read_host_counter(HOST_COUNT_SENT, value);
    expect_range("frames sent to the host", value, scoreboard.frames_out[HOST], scoreboard.frames_out[HOST]);
  endtask

  task automatic report();
    $display("FIGURE frames_lost %0d", scoreboard.frames_lost);
    if (scoreboard.tt_frames_sent > 0)
      $display("FIGURE tt_dispatch_latency_ns %0.2f", scoreboard.latency_max);
    $display("%0d TT frames sent, %0d frames lost, %0d errors", scoreboard.tt_frames_sent, scoreboard.frames_lost,
             scoreboard.error_count);
    if (scoreboard.error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("reason: %s", scoreboard.first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic finish_run(bit counters, realtime drain_ns = 200000.0);
    logic [31:0] value;
    drain(drain_ns);
    reg_read(REG_BUFFER, value);
    if (value[23:16] != 8'd192)
      scoreboard.error($sformatf("%0d cells free at the end, expected 192", value[23:16]));
    if (counters)
      check_counters();
    scoreboard.final_check();
  endtask

  // all eight ports at line rate with minimum frames, TT on ports 0 to 3
  task automatic test_workload();
    int egress[8];
    bit used[longint];
    longint first;
    longint start;
    longint stamp;
    longint offset;
    int cycle;
    int point;
    bit tt_slot;
    wtts_frame frame;
    realtime busy;
    realtime span;

    check_reset_values();
    check_alignment("after reset");
    for (int port = 0; port < 8; port++) begin
      egress[port] = (port + 3) % 8;
      set_register(REG_BE_MASK + 16'(4 * port), 32'(1 << egress[port]));
      set_flow(16 + port, flow_word('h0A10 + port, port % 2 ? CLASS_RC_HIGH : CLASS_RC_LOW, 9'(1 << egress[port])),
               32'd1500);
    end
    for (int tt_egress = 0; tt_egress < 4; tt_egress++)
      set_flow('h120 + tt_egress, flow_word('h0B20 + tt_egress, CLASS_TT, 9'(1 << tt_egress)),
               tt_high(4 * tt_egress, 4));

    // four points a cycle on each TT port, each with a window ending 750 cycles before it
    for (int quarter = 0; quarter < 4; quarter++)
      for (int tt_egress = 0; tt_egress < 4; tt_egress++) begin
        point = 1700 + 4096 * quarter + 150 * tt_egress;
        set_window(0, 4 * tt_egress + quarter, point - 1400, point - 750);
        set_point(0, 4 * quarter + tt_egress, tt_egress, 'h120 + tt_egress, point);
      end
    set_register(REG_CYCLE_LEN, 32'd16384);
    set_register(REG_DISPATCH_COUNT, 32'd16);
    enable_switch(1);

    // back-to-back slots of 336 port cycles, a TT frame in every slot that lies in a free window
    first = port_cycle + 100;
    for (int port = 0; port < 8; port++) begin
      for (int slot = 0; slot < 40; slot++) begin
        start = first + 7 * port + 336 * slot;
        stamp = stamp_of(start);
        tt_slot = 0;
        if (egress[port] < 4) begin
          cycle = model.timeline.cycle_of(stamp);
          offset = stamp - cycle_start(cycle);
          for (int quarter = 0; quarter < 4; quarter++) begin
            point = 1700 + 4096 * quarter + 150 * egress[port];
            if (offset >= point - 1388 && offset <= point - 762 && !used.exists(8 * (4 * cycle + quarter) + port)) begin
              used[8 * (4 * cycle + quarter) + port] = 1;
              tt_slot = 1;
            end
          end
        end
        if (tt_slot)
          frame = make_frame(port, CLASS_TT, 'h0B20 + egress[port], 60);
        else if (slot % 4 == 1)
          frame = make_frame(port, port % 2 ? CLASS_RC_HIGH : CLASS_RC_LOW, 'h0A10 + port, 60);
        else
          frame = make_frame(port, CLASS_BE, 0, 60);
        send(port, frame, start, 1);
      end
    end
    finish_run(1);

    // ports 4 to 7 have no dispatch points, so the timely block leaves them no idle time
    busy = 0.0;
    span = 0.0;
    for (int port = 0; port < 8; port++) begin
      $display("port %0d sent %0d frames at %0.2f%% of line rate", port, scoreboard.frames_out[port],
               100.0 * real'(scoreboard.wire_cycles[port]) * port_period / (scoreboard.rate_end[port] - scoreboard.first_rise[port]));
      if (port >= 4) begin
        busy += real'(scoreboard.wire_cycles[port]) * port_period;
        span += scoreboard.rate_end[port] - scoreboard.first_rise[port];
      end
    end
    $display("FIGURE egress_line_rate_pct %0.2f", 100.0 * busy / span);
  endtask

  // continuous minimum frames from a port, with a random spacing
  function automatic void background(int port, int count, int extra_gap);
    wtts_frame frame;
    for (int i = 0; i < count; i++) begin
      frame = make_frame(port, CLASS_BE, 0, 60 + ($urandom % 40));
      send(port, frame, 0, 0, 48 + ($urandom % (extra_gap + 1)));
    end
  endfunction

  task automatic configure_resets();
    for (int port = 0; port < 8; port++)
      set_register(REG_BE_MASK + 16'(4 * port), 32'(1 << ((port + 3) % 8)) | (port == 1 ? 32'h100 : 32'h0));
    set_flow('h131, flow_word('h0B31, CLASS_TT, 9'h040), tt_high(0, 1));
    set_flow('h132, flow_word('h0B32, CLASS_TT, 9'h010), tt_high(1, 1));
    set_flow('h150, flow_word('h0C50, CLASS_RC_LOW, 9'h001), 32'd1000);
    set_window(0, 0, 300, 1100);
    set_window(0, 1, 300, 900);
    set_point(0, 0, 4, 'h132, 1375);
    set_point(0, 1, 6, 'h131, 1900);
    set_register(REG_CYCLE_LEN, 32'd3000);
    set_register(REG_DISPATCH_COUNT, 32'd2);
    enable_switch(1);
  endtask

  function automatic void tt_frames_for_resets(int first_cycle, int last_cycle);
    for (int cycle = first_cycle; cycle <= last_cycle; cycle++) begin
      void'(send_at(4, CLASS_TT, 'h0B31, 60, cycle, 700));
      void'(send_at(7, CLASS_TT, 'h0B32, 60, cycle, 500));
    end
  endfunction

  // each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] old_low;
    logic [31:0] old_high;
    logic [31:0] ignored;
    bit error;
    bit aborted;
    bit [7:0] sending_out;
    bit [7:0] receiving_in;
    bit [7:0] cut_ports;
    int sent_whole;
    longint release_count;
    realtime reset_start;
    wtts_frame frame;
    wtts_frame cut_host;
    logic [31:0] cut_before[8];
    logic [31:0] released_before;
    int cut_expected;
    int started_before;

    check_reset_values();
    check_alignment("after reset");
    configure_resets();
    host_ready_mode = 1;
    for (int port = 0; port < 8; port++)
      if (port != 4 && port != 7)
        background(port, 12, 150);
    tt_frames_for_resets(1, 1);
    frame = make_frame(HOST, CLASS_BE, 0, 200);
    host_send(frame, CLASS_BE, 8'h04);

    // port reset in cycle 1 after both TT frames are committed, clear of the point at 1900 and while port 4
    // holds the frame for its point at 1375, read and waiting for its launch
    wait_until(cycle_start(1) + 1350);
    @(posedge clk_port);
    #(port_period / 2.0);
    sending_out = rmii_tx_en;
    receiving_in = '0;
    for (int port = 0; port < 8; port++)
      if (sending[port] != null && send_position[port] > 32 + 64 && send_position[port] < send_dibits[port] - 8)
        receiving_in[port] = 1;
    reset_start = $realtime;
    rst_port_n = 1'b0;
    scoreboard.reset_window(reset_start, reset_start);
    scoreboard.reset_hit(0, 9'h0FF);
    #(1000.0);
    rst_port_n = 1'b1;
    scoreboard.extend_reset_window($realtime);
    $display("port reset from %0.1f to %0.1f ns, sending %08b, receiving %08b", reset_start, $realtime,
             sending_out, receiving_in);

    // a frame from the first port cycle after the reset ends is received whole
    frame = make_frame(7, CLASS_BE, 0, 60);
    send(7, frame, port_cycle + 2, 1, 0);
    wait_cycles(200);
    cut_ports = sending_out | receiving_in | 8'h10;
    reg_read(REG_IRQ_STATUS, value);
    for (int port = 0; port < 8; port++)
      if (cut_ports[port] && !value[8 + port])
        scoreboard.error($sformatf("IRQ_STATUS %08h does not record the frame cut on port %0d", value, port));
    for (int port = 0; port < 8; port++)
      if (cut_ports[port]) begin
        read_counter(port, COUNT_CUT, value);
        if (value == 0)
          scoreboard.error($sformatf("no frame counted as cut on port %0d", port));
      end
    reg_expect(REG_LINK, 32'h1, "LINK after the port reset");

    // the launch cut on port 4 is not a frame sent
    sent_whole = scoreboard.frames_out[4];
    read_counter(4, COUNT_SENT, value);
    wait_cycles(20);
    expect_range("frames sent on port 4 after its launch was cut", value, sent_whole, scoreboard.frames_started[4]);
    reg_write(REG_IRQ_STATUS, 32'h0000_FF00);
    reg_read(REG_IRQ_STATUS, value);
    if (value[15:8] != 0)
      scoreboard.error($sformatf("IRQ_STATUS %08h after writing 1 to bits 15:8", value));

    // core reset once the TT frame of cycle 1 has left at its point, while a host frame is half taken
    wait_until(cycle_start(1) + 2600);
    cut_host = make_frame(HOST, CLASS_BE, 0, 1000);
    host_send(cut_host, CLASS_BE, 8'h04);
    frame = make_frame(HOST, CLASS_BE, 0, 120);
    host_send(frame, CLASS_BE, 8'h04);
    while (host_current != cut_host || host_word < 60)
      wait_cycles(1);
    #(core_period / 3.0);
    reset_start = $realtime;
    rst_core_n = 1'b0;

    // the window stays open until the switch is configured again
    scoreboard.reset_window(reset_start, 1.0e15);
    scoreboard.reset_hit(1, 9'h1FF);
    model.reset_core();
    host_receiver_clear();
    scoreboard.restart_points();
    wait_cycles(3);
    if (host_rx_ready !== 1'b0 || host_tx_valid !== 1'b0 || rmii_tx_en !== 8'h00)
      scoreboard.error($sformatf("during the core reset host_rx_ready %b, host_tx_valid %b, tx_en %08b", host_rx_ready,
                         host_tx_valid, rmii_tx_en));
    apb_transfer(1'b0, REG_CONTROL, '0, value, error, aborted);
    if (!error || aborted)
      scoreboard.error("an APB read during the core reset ended without pslverr");
    apb_transfer(1'b1, REG_IRQ_ENABLE, 32'h1, value, error, aborted);
    if (!error || aborted)
      scoreboard.error("an APB write during the core reset ended without pslverr");
    wait_cycles(40);
    @(posedge clk_apb);
    #(apb_period / 2.0);
    rst_core_n = 1'b1;

    // a register access in the first APB cycle after the reset ends has its effect in full or not at all
    @(posedge clk_apb);
    #(apb_period / 3.0);
    apb_transfer(1'b1, REG_IRQ_ENABLE, 32'h0002_0000, ignored, error, aborted);
    reg_read(REG_IRQ_ENABLE, value);
    if (error && value != 0)
      scoreboard.error($sformatf("IRQ_ENABLE reads %08h after a write that ended with pslverr", value));
    if (!error && value != 32'h0002_0000)
      scoreboard.error($sformatf("IRQ_ENABLE reads %08h after a write of 00020000 without pslverr", value));
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // a table access abandoned by an APB reset while it waits for the sweep, whose answer is dropped
    fork
      apb_transfer(1'b0, FLOW_CONFIG_BASE + 16'h0A80, '0, value, error, aborted);
      begin
        repeat (6)
          @(posedge clk_apb);
        #(apb_period / 3.0);
        rst_apb_n = 1'b0;
        repeat (3)
          @(posedge clk_apb);
        #(apb_period / 3.0);
        rst_apb_n = 1'b1;
      end
    join
    if (!aborted)
      scoreboard.error("the table access cut by the APB reset was not seen aborted by the bench");
    @(posedge clk_apb);
    #(apb_period / 3.0);

    // a table access waits for the sweep
    release_count = local_now;
    reg_read(FLOW_STATE_BASE + 16'd20, value);
    if (value != 0)
      scoreboard.error($sformatf("flow state 5 reads %08h after the sweep", value));
    if (apb_end_count < 512)
      scoreboard.error($sformatf("a flow-state read ended at count %0d, within the sweep", apb_end_count));
    check_alignment("after the core reset");
    check_reset_values();
    configure_resets();
    scoreboard.extend_reset_window($realtime);
    tt_frames_for_resets(1, 2);

    // apb reset while a low word is staged
    wait_cycles(300);
    reg_read(FLOW_CONFIG_BASE + 16'h0A80, old_low);
    reg_read(FLOW_CONFIG_BASE + 16'h0A84, old_high);
    reg_write(FLOW_CONFIG_BASE + 16'h0A80, flow_word('h0C50, CLASS_RC_HIGH, 9'h002));
    @(posedge clk_apb);
    #(apb_period / 3.0);
    rst_apb_n = 1'b0;
    repeat (4)
      @(posedge clk_apb);
    #(apb_period / 3.0);
    rst_apb_n = 1'b1;
    @(posedge clk_apb);
    #(apb_period / 3.0);
    apb_transfer(1'b1, FLOW_CONFIG_BASE + 16'h0A84, 32'd2000, ignored, error, aborted);
    if (!error || aborted)
      scoreboard.error("a high-word write after the APB reset found the stage kept");
    reg_expect(FLOW_CONFIG_BASE + 16'h0A80, old_low, "flow entry 336 low word after the APB reset");
    reg_expect(FLOW_CONFIG_BASE + 16'h0A84, old_high, "flow entry 336 high word after the APB reset");

    // apb reset in the middle of an access
    fork
      apb_transfer(1'b0, REG_LOCAL_TIME, '0, value, error, aborted);
      begin
        repeat (3)
          @(posedge clk_apb);
        #(apb_period / 3.0);
        rst_apb_n = 1'b0;
        repeat (3)
          @(posedge clk_apb);
        #(apb_period / 3.0);
        rst_apb_n = 1'b1;
      end
    join
    if (!aborted)
      scoreboard.error("the access cut by the APB reset was not seen aborted by the bench");
    @(posedge clk_apb);
    #(apb_period / 3.0);
    reg_expect(REG_ID, 32'h57A5_0001, "ID after an access cut by the APB reset");
    check_alignment("after the APB reset");

    // a port reset while port 2 both receives and sends a frame cuts two frames there, and one on port 5, which
    // sends a host frame with another queued behind it. The frames are kept short to fit within any horizon of a
    // 3,000-cycle cluster cycle.
    wait_senders();
    wait_cycles(1000);
    for (int port = 0; port < 8; port++)
      read_counter(port, COUNT_CUT, cut_before[port]);
    read_counter(5, COUNT_RELEASED, released_before);
    send(7, make_frame(7, CLASS_BE, 0, 400));
    wait_port_done(7);
    send(2, make_frame(2, CLASS_BE, 0, 400));
    started_before = scoreboard.frames_started[5];
    host_send(make_frame(HOST, CLASS_BE, 0, 400), CLASS_BE, 8'h20);
    host_send(make_frame(HOST, CLASS_BE, 0, 400), CLASS_BE, 8'h20);
    while (sending[2] == null || send_position[2] < 32 + 300 || rmii_tx_en[2] !== 1'b1 || out_count[2] < 300 ||
           rmii_tx_en[5] !== 1'b1)
      @(posedge clk_port);
    if (host_queue.size() > 0 || host_current != null || scoreboard.frames_started[5] != started_before + 1)
      scoreboard.error("bench: the second host frame for port 5 was not queued behind the first at the port reset");
    #(port_period / 2.0);
    reset_start = $realtime;
    rst_port_n = 1'b0;
    scoreboard.reset_window(reset_start, reset_start);
    scoreboard.reset_hit(0, 9'h0FF);
    #(1000.0);
    rst_port_n = 1'b1;
    scoreboard.extend_reset_window($realtime);
    wait_cycles(200);
    for (int port = 0; port < 8; port++) begin
      cut_expected = port == 2 ? 2 : (port == 5 ? 1 : 0);
      read_counter(port, COUNT_CUT, value);
      if (value - cut_before[port] != cut_expected)
        scoreboard.error($sformatf("frames cut on port %0d went from %0d to %0d over a port reset that cut %0d, %s",
                                   port, cut_before[port], value, cut_expected,
                                   "but a frame cut on reception and one cut on the wire are two events"));
    end
    read_counter(5, COUNT_RELEASED, value);
    if (value - released_before != 1)
      scoreboard.error($sformatf("frames released unsent on port 5 went from %0d to %0d over a port reset %s",
                                 released_before, value, "that found one frame queued"));

    // the queued frame's cells are free again, and so are those of the frame cut while it was read. The rest of
    // the frame cut on port 2 still comes in and may take cells until it ends.
    wait_port_done(2);
    wait_cycles(200);
    reg_read(REG_BUFFER, value);
    if (value[23:16] != 8'd192)
      scoreboard.error($sformatf("%0d cells free after the port reset released every frame, expected 192",
                                 value[23:16]));
    finish_run(0);
  endtask

  // RC gap at its limit, a stale stamp cleared by the scan, one flow on two ports
  task automatic test_rc();
    logic [31:0] value;
    logic [31:0] stale;
    logic [31:0] sync_time;
    longint planned;
    longint step_written;
    int cycle;
    wtts_frame frame;
    wtts_frame overlap[2];
    int gaps[5];

    check_reset_values();
    check_alignment("after reset");
    set_flow(1, flow_word('h0C01, CLASS_RC_HIGH, 9'h010), 32'd3000);
    set_flow(0, flow_word('h0400, CLASS_RC_LOW, 9'h020), 32'd75000);
    set_flow(3, flow_word('h0C03, CLASS_RC_LOW, 9'h040), 32'd75000);
    set_flow(4, flow_word('h0C04, CLASS_RC_LOW, 9'h080), 32'd20000);
    set_register(REG_CYCLE_LEN, 32'd2000);
    enable_switch(1);

    // a stamp 2^30 cycles old looks like a future one until the scan clears it
    stale = {1'b1, 31'(local_now - (longint'(1) << 30))};
    reg_write(FLOW_STATE_BASE, stale);
    model.rc_valid[0] = 1;
    model.rc_stamp[0] = stale[30:0];
    if (local_now > 2500)
      scoreboard.error($sformatf("bench: the stale stamp was written at %0d, too late for the scan", local_now));
    frame = make_frame(1, CLASS_RC_LOW, 'h0400, 60);
    send(1, frame, start_for(3000), 1);

    // one flow on two ports 50 us apart against a gap of 1 ms
    frame = make_frame(2, CLASS_RC_LOW, 'h0C03, 60);
    send(2, frame, start_for(3500), 1);
    frame = make_frame(3, CLASS_RC_LOW, 'h0C03, 60);
    send(3, frame, start_for(3500 + 3750), 1);

    // one flow on two ports 10 port cycles apart, so that both headers pass and the longer frame, which
    // commits second, is rejected at its commit
    overlap[0] = make_frame(4, CLASS_RC_LOW, 'h0C04, 60);
    send(4, overlap[0], start_for(4000), 1);
    overlap[1] = make_frame(5, CLASS_RC_LOW, 'h0C04, 300);
    send(5, overlap[1], start_for(4000) + 10, 1);

    // gap 3000 against senders 200 ppm apart, the last one 52 cycles short of it
    gaps[0] = 3000 - 1 - 7;
    gaps[1] = 3000 + 1;
    gaps[2] = 3000 - 1;
    gaps[3] = 3000 - 32 - 20;
    gaps[4] = 3000 + 3000;
    planned = 2000;
    frame = make_frame(0, CLASS_RC_HIGH, 'h0C01, 60);
    send(0, frame, start_for(planned), 1);
    for (int i = 0; i < 5; i++) begin
      planned = planned + gaps[i];
      if (i == 4)
        planned = planned - gaps[3];
      frame = make_frame(0, CLASS_RC_HIGH, 'h0C01, 60);
      send(0, frame, start_for(planned), 1);
    end

    // the scan visits entry 0 4096 cycles after the sweep
    wait_until(5300);
    reg_read(FLOW_STATE_BASE, value);
    if (value[31])
      scoreboard.error($sformatf("flow state 0 reads %08h after the scan, the stale stamp was not cleared", value));
    model.rc_valid[0] = 0;
    frame = make_frame(1, CLASS_RC_LOW, 'h0400, 60);
    send(1, frame);

    // host frames of both RC classes carry no flow and are not policed, whatever entry 0 holds
    host_send(make_frame(HOST, CLASS_BE, 0, 80), CLASS_RC_LOW, 8'h04);
    host_send(make_frame(HOST, CLASS_BE, 0, 64), CLASS_RC_HIGH, 8'h04);

    // an offset step between the second and third frames
    wait_until(2000 + gaps[0] + 600);
    wait_clear_of_boundary(150);
    reg_read(REG_SYNC_TIME, sync_time);
    reg_read(REG_LOCAL_TIME, value);
    expect_range("SYNC_TIME less LOCAL_TIME before the step", longint'(sync_time) - longint'(value), -60, 0);
    set_register(REG_OFFSET_STEP, 32'd500);
    step_written = local_now;
    cycle = model.timeline.cycle_of(step_written);
    wait_until(cycle_start(cycle + 2) + 200);
    wait_clear_of_boundary(150);
    reg_read(REG_SYNC_TIME, sync_time);
    reg_read(REG_LOCAL_TIME, value);
    expect_range("SYNC_TIME less LOCAL_TIME after a step of 500", longint'(sync_time) - longint'(value), 440, 500);
    reg_read(REG_CYCLE_START, value);
    cycle = model.timeline.cycle_of(apb_end_count);
    expect_range("CYCLE_START after the step", longint'(value), cycle_start(cycle), cycle_start(cycle));
    expect_range("length of the cycle that took the step", cycle_start(model.timeline.cycle_of(step_written) + 2) -
                 cycle_start(model.timeline.cycle_of(step_written) + 1), 2500, 2500);
    finish_run(1);
    if (!overlap[0].seen[7] || overlap[1].seen[7])
      scoreboard.error($sformatf("of two frames of flow 0C04 that overlapped, port 7 saw %09b and %09b",
                         overlap[0].seen, overlap[1].seen));
    read_counter(5, COUNT_VIOLATIONS, value);
    expect_range("policing violations on port 5", value, 1, 1);
  endtask

  // three windows a cycle, both ends of a window, a window across the boundary, a step
  task automatic test_tt_windows();
    logic [31:0] value;
    wtts_frame first;
    int entry;

    check_reset_values();
    check_alignment("after reset");
    entry = 'h105;
    set_flow(entry, flow_word('h0D05, CLASS_TT, 9'h002), tt_high(0, 3));
    set_window(0, 0, 900, 1300);
    set_window(0, 1, 2300, 2700);
    set_window(0, 2, 3900, 60);
    set_point(0, 0, 1, entry, 760);
    set_point(0, 1, 1, entry, 2000);
    set_point(0, 2, 1, entry, 3400);

    // six windows of 200 cycles from window 8 for entry 0x106, sent on port 5
    set_flow('h106, flow_word('h0D06, CLASS_TT, 9'h020), tt_high(8, 6));
    for (int window = 0; window < 6; window++)
      set_window(0, 8 + window, 150 + 500 * window, 350 + 500 * window);
    set_point(0, 3, 5, 'h106, 4100);
    set_register(REG_BE_MASK + 16'd12, 32'h002);
    set_register(REG_CYCLE_LEN, 32'd4500);
    set_register(REG_DISPATCH_COUNT, 32'd4);
    enable_switch(1);
    background(3, 12, 400);

    // searches of entry 0x106 from its next window, over window 4 and across the wrap to window 0
    void'(send_at(4, CLASS_TT, 'h0D06, 60, 0, 750));
    void'(send_at(4, CLASS_TT, 'h0D06, 60, 0, 2750));
    void'(send_at(4, CLASS_TT, 'h0D06, 60, 1, 2250));

    // in cycle 0 the opening edge, between windows, the closing edge and before the boundary
    first = send_at(0, CLASS_TT, 'h0D05, 60, 0, 901);
    void'(send_at(0, CLASS_TT, 'h0D05, 60, 0, 1800));
    void'(send_at(0, CLASS_TT, 'h0D05, 60, 0, 2700));
    void'(send_at(0, CLASS_TT, 'h0D05, 60, 0, 4000));

    // in cycle 1 after the boundary, just outside both edges and inside each window
    void'(send_at(0, CLASS_TT, 'h0D05, 60, 1, 30));
    void'(send_at(2, CLASS_TT, 'h0D05, 60, 1, 891));
    void'(send_at(0, CLASS_TT, 'h0D05, 60, 1, 1200));
    void'(send_at(0, CLASS_TT, 'h0D05, 60, 1, 2400));
    void'(send_at(2, CLASS_TT, 'h0D05, 60, 1, 2710));
    void'(send_at(0, CLASS_TT, 'h0D05, 60, 1, 4100));

    // the record of the first frame while it waits for its point
    wait_until(cycle_start(0) + 1600);
    reg_read(FLOW_STATE_BASE + 16'(4 * entry), value);
    if (!value[31] || value[30:23] != 8'h02 || value[14:4] != 11'd60 || value[3:0] != 4'd1)
      scoreboard.error($sformatf("flow state of entry %0d reads %08h while %s waits", entry, value, first.name()));

    // a step written in cycle 0 moves the start of cycle 2, under the frame waiting across that boundary
    wait_until(cycle_start(0) + 3300);
    set_register(REG_OFFSET_STEP, 32'd300);
    if (model.timeline.cycle_of(apb_start_count) != 0 || model.timeline.cycle_of(apb_end_count) != 0)
      scoreboard.error("bench: the step was not written in cycle 0");
    void'(send_at(0, CLASS_TT, 'h0D05, 60, 2, 1000));
    void'(send_at(4, CLASS_TT, 'h0D06, 60, 2, 1750));

    // a next window beyond the window count of entry 0x106, as a flow changed without clearing its state
    // leaves it. The frame lies in window 3 alone, so a search over the flow's windows finds it from any start.
    wait_until(cycle_start(2) + 300);
    reg_write(FLOW_STATE_BASE + 16'(4 * 'h106), 32'd9);
    model.tt_next['h106] = 9;
    wait_until(cycle_start(2) + 2300);
    reg_read(FLOW_STATE_BASE + 16'(4 * 'h106), value);
    if (!value[31] || value[30:23] != 8'h20 || value[3:0] != 4'd4)
      scoreboard.error($sformatf("flow state of entry 262 reads %08h after a hit in window 3", value));
    finish_run(1);
  endtask

  // multicast, a bad CRC, a newer frame against a started prefetch, an overlong frame
  task automatic test_tt_multicast();
    wtts_frame frame;

    check_reset_values();
    check_alignment("after reset");
    set_flow(6, flow_word('h0E06, CLASS_TT, 9'h044), tt_high(0, 1));
    set_flow(7, flow_word('h0E07, CLASS_TT, 9'h008), tt_high(1, 1));
    set_flow(8, flow_word('h0E08, CLASS_TT, 9'h020), tt_high(2, 1));
    set_flow(9, flow_word('h0E09, CLASS_TT, 9'h080), tt_high(3, 1));
    set_flow(10, flow_word('h0E0A, CLASS_TT, 9'h080), tt_high(4, 1));
    set_flow(11, flow_word('h0E0B, CLASS_TT, 9'h011), tt_high(5, 1));
    set_window(0, 0, 300, 800);
    set_window(0, 1, 900, 1300);
    set_window(0, 2, 200, 3200);
    set_window(0, 3, 100, 1000);
    set_window(0, 4, 1400, 2050);
    set_window(0, 5, 200, 1000);
    set_point(0, 0, 0, 11, 600);
    set_point(0, 1, 2, 6, 1500);
    set_point(0, 2, 6, 6, 1700);
    set_point(0, 3, 7, 9, 2000);
    set_point(0, 4, 3, 7, 2100);
    set_point(0, 5, 7, 10, 2750);
    set_point(0, 6, 4, 11, 3000);
    set_point(0, 7, 5, 8, 3500);
    set_register(REG_BE_MASK + 16'd28, 32'h044);
    set_register(REG_CYCLE_LEN, 32'd4000);
    set_register(REG_DISPATCH_COUNT, 32'd8);
    enable_switch(1);
    background(7, 14, 1200);

    // to ports 2 and 6 in every cycle but 2, whose frame is lost upstream
    void'(send_at(4, CLASS_TT, 'h0E06, 60, 0, 500));
    void'(send_at(4, CLASS_TT, 'h0E06, 60, 1, 500));
    void'(send_at(4, CLASS_TT, 'h0E06, 60, 3, 500));
    void'(send_at(4, CLASS_TT, 'h0E06, 60, 4, 500));

    // the frame of cycle 1 has a bad CRC, so nothing leaves at its point
    void'(send_at(5, CLASS_TT, 'h0E07, 60, 0, 1000));
    frame = send_at(5, CLASS_TT, 'h0E07, 60, 1, 1000);
    frame.bad_crc = 1;
    frame.rx_error = 1;

    // in cycle 1 the newer frame ends after the prefetch for 3500 began, in cycle 3 about when it begins
    void'(send_at(0, CLASS_TT, 'h0E08, 60, 1, 500));
    void'(send_at(1, CLASS_TT, 'h0E08, 60, 1, 3100));
    void'(send_at(0, CLASS_TT, 'h0E08, 60, 3, 500));
    void'(send_at(1, CLASS_TT, 'h0E08, 60, 3, 2952));

    // 1514 bytes for a slot of 64, with the next point of port 7 750 cycles later
    void'(send_at(6, CLASS_TT, 'h0E09, 1514, 0, 200));
    for (int cycle = 0; cycle < 4; cycle++)
      void'(send_at(3, CLASS_TT, 'h0E0A, 60, cycle, 1600));

    // a newer frame for ports 0 and 4 commits while port 0 still sends the older one, which keeps its cells
    // for port 0 alone, and a host frame then takes the free cells
    void'(send_at(2, CLASS_TT, 'h0E0B, 500, 0, 300));
    void'(send_at(2, CLASS_TT, 'h0E0B, 60, 1, 700));
    wait_until(cycle_start(1) + 1400);
    host_send(make_frame(HOST, CLASS_BE, 0, 1000), CLASS_BE, 8'h02);

    wait_until(cycle_start(4) + 3600);
    finish_run(1);
    if (scoreboard.too_long[7] != 1)
      scoreboard.error($sformatf("%0d TT frames judged too long on port 7, expected 1", scoreboard.too_long[7]));
  endtask

  // a BE flood beside TT and RC, a buffer filled with maximum frames, a host queue released
  task automatic test_buffer();
    logic [31:0] value;
    int flood[5];
    int point;
    int free_cells;
    int minimum_free;
    int seen;
    bit busy;
    longint start;
    wtts_frame frame;
    wtts_frame filled[$];
    wtts_frame stalled[$];

    check_reset_values();
    check_alignment("after reset");
    flood = '{0, 1, 2, 3, 6};
    set_flow('h121, flow_word('h0F21, CLASS_TT, 9'h080), tt_high(0, 8));
    set_flow('h122, flow_word('h0F22, CLASS_RC_HIGH, 9'h080), 32'd1500);
    for (int window = 0; window < 8; window++) begin
      point = 1500 + 2048 * window;
      set_window(0, window, point - 1400, point - 750);
      set_point(0, window, 7, 'h121, point);
    end
    foreach (flood[i])
      set_register(REG_BE_MASK + 16'(4 * flood[i]), 32'h080);
    set_register(REG_CYCLE_LEN, 32'd16384);
    set_register(REG_DISPATCH_COUNT, 32'd8);
    enable_switch(1);

    // five ports at line rate into port 7, which also carries a TT and an RC flow
    start = port_cycle + 50;
    foreach (flood[i])
      for (int slot = 0; slot < 8; slot++) begin
        frame = make_frame(flood[i], CLASS_BE, 0, 60);
        frame.may_drop = 1;
        send(flood[i], frame, start + 336 * slot);
      end
    for (int window = 1; window < 6; window++)
      void'(send_at(4, CLASS_TT, 'h0F21, 60, 0, 1500 + 2048 * window - 1075));
    for (int i = 0; i < 5; i++) begin
      frame = make_frame(5, CLASS_RC_HIGH, 'h0F22, 60);
      send(5, frame, start_for(cycle_start(0) + 1200 + 2000 * i), 1);
    end
    foreach (flood[i])
      wait_port_done(flood[i]);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[18])
      scoreboard.error($sformatf("IRQ_STATUS %08h does not record a frame not queued for a full egress queue", value));
    wait_port_done(4);
    wait_port_done(5);

    // one maximum frame from every port to the stalled host, and one from the host
    host_ready_mode = 2;
    for (int port = 0; port < 8; port++)
      set_register(REG_BE_MASK + 16'(4 * port), 32'h100);
    start = port_cycle + 50;
    for (int port = 0; port < 8; port++) begin
      frame = make_frame(port, CLASS_BE, 0, 1514);
      frame.may_drop = 1;
      filled.push_back(frame);
      send(port, frame, start + 250 * port);
    end
    frame = make_frame(HOST, CLASS_BE, 0, 1514);
    frame.may_drop = 1;
    host_send(frame, CLASS_BE, 8'h01);
    minimum_free = 192;
    do begin
      reg_read(REG_BUFFER, value);
      free_cells = int'(value[23:16]);
      if (free_cells < minimum_free)
        minimum_free = free_cells;

      // BE takes a cell only while more than the reserve is free, and a TT record may hold one more
      if (free_cells < 31)
        scoreboard.error($sformatf("%0d cells free while BE frames fill the buffer, below the reserve", free_cells));
      wait_cycles(300);
      busy = 0;
      for (int port = 0; port < 8; port++)
        if (send_queue[port].size() > 0 || sending[port] != null)
          busy = 1;
    end while (busy);
    $display("buffer filled down to %0d free cells", minimum_free);
    if (minimum_free > 60)
      scoreboard.error($sformatf("the buffer never filled, %0d cells stayed free", minimum_free));
    wait_cycles(1000);
    host_ready_mode = 1;
    drain(200000.0);
    wait_cycles(4000);
    seen = 0;
    foreach (filled[i])
      if (filled[i].seen[HOST])
        seen++;
    $display("%0d of 8 maximum frames reached the host", seen);
    if (seen > 6)
      scoreboard.error($sformatf("%0d maximum BE frames were stored, more than the quota of 160 cells holds", seen));

    // recovery
    reg_read(REG_BUFFER, value);
    if (value[23:16] != 8'd192)
      scoreboard.error($sformatf("%0d cells free after the fill drained, expected 192", value[23:16]));
    for (int port = 0; port < 8; port++)
      send(port, make_frame(port, CLASS_BE, 0, 60));
    drain(100000.0);

    // the host queue is released after HOST_STALL cycles of host_tx_ready low
    set_register(REG_HOST_STALL, 32'd1500);
    host_ready_mode = 2;
    wait_cycles(5);
    for (int port = 0; port < 4; port++) begin
      frame = make_frame(port, CLASS_BE, 0, 60);
      frame.may_drop = 1;
      frame.released = 1;
      stalled.push_back(frame);
      send(port, frame);
    end
    wait_cycles(3500);
    host_ready_mode = 1;
    wait_cycles(1000);
    seen = 0;
    foreach (stalled[i])
      if (stalled[i].seen[HOST])
        seen++;
    read_host_counter(HOST_COUNT_RELEASED, value);
    $display("host stall: %0d frames delivered, %0d released", seen, value);
    if (seen + int'(value) != 4 || value == 0 || seen == 0)
      scoreboard.error($sformatf("host stall: %0d frames delivered and %0d released of 4", seen, value));
    reg_read(REG_IRQ_STATUS, value);
    if (!value[17])
      scoreboard.error($sformatf("IRQ_STATUS %08h does not record the host queue released", value));
    set_register(REG_HOST_STALL, 32'd0);
    finish_run(1);
  endtask

  // PCF behind a maximum BE frame, its transparent clock, permanence point and host copy
  task automatic test_pcf();
    wtts_frame big;
    wtts_frame pcf;
    wtts_frame idle[4];
    wtts_frame frame;
    int big_index;
    int pcf_index;
    longint stamp;
    longint permanence;

    check_reset_values();
    check_alignment("after reset");
    set_register(REG_PCF_DELAY, 32'd1500);
    set_flow('h111, flow_word('h0F11, CLASS_PCF, 9'h108), 32'd0);
    set_flow('h112, flow_word('h0F12, CLASS_PCF, 9'h140), 32'd0);
    set_flow('h113, flow_word('h0F13, CLASS_PCF, 9'h1B7), 32'd0);
    set_register(REG_BE_MASK, 32'h008);
    set_register(REG_BE_MASK + 16'd8, 32'h008);
    enable_switch(0);
    host_ready_mode = 1;
    big = make_frame(0, CLASS_BE, 0, 1514);
    send(0, big);

    // to an idle port, with no transparent clock and with 1000 ns of it
    idle[0] = make_frame(5, CLASS_PCF, 'h0F12, 64, 0);
    send(5, idle[0]);
    idle[1] = make_frame(5, CLASS_PCF, 'h0F12, 64, 64'd65536 * 1000);
    send(5, idle[1], 0, 0, 400);

    // to the other six idle ports, so that every dispatcher waits for a permanence point
    idle[2] = make_frame(6, CLASS_PCF, 'h0F13, 64, 64'd65536 * 300);
    send(6, idle[2]);
    idle[3] = make_frame(6, CLASS_PCF, 'h0F13, 90, 0);
    send(6, idle[3], 0, 0, 600);

    // BE frames queue behind the big one, and the PCF reaches its permanence point while it is sent
    while (!big.ingress_done)
      wait_cycles(10);
    wait_cycles(100);
    for (int i = 0; i < 4; i++)
      send(2, make_frame(2, CLASS_BE, 0, 60));
    wait_cycles(1500);
    pcf = make_frame(1, CLASS_PCF, 'h0F11, 64, 64'd65536 * 100);
    send(1, pcf);
    finish_run(1);

    big_index = scoreboard.position_of(3, big.serial);
    pcf_index = scoreboard.position_of(3, pcf.serial);
    if (big_index < 0 || pcf_index != big_index + 1)
      scoreboard.error($sformatf("port 3 sent the maximum BE frame as frame %0d and the PCF as frame %0d", big_index,
                         pcf_index));

    // the BE frames waiting behind the PCF follow it back to back
    for (int i = pcf_index + 1; i <= pcf_index + 4 && i < scoreboard.order_seen[3].size(); i++) begin
      frame = scoreboard.frames[scoreboard.order_seen[3][i]];
      if (frame.gap_before[3] > BACK_TO_BACK_GAP)
        scoreboard.error($sformatf("port 3 sent %s after %0d idle port cycles, although it was waiting",
                           frame.name(), frame.gap_before[3]));
    end

    // on an idle port a PCF leaves soon after its permanence point
    foreach (idle[i]) begin
      stamp = idle[i].host_stamp_known ? idle[i].host_stamp : idle[i].stamp;
      permanence = model.permanence_point(stamp, idle[i].tc_in);
      for (int port = 0; port < 8; port++)
        if (port != 3 && idle[i].seen[port] && idle[i].pcf_rise[port] > clock.time_of(permanence + 150))
          scoreboard.error($sformatf("%s left idle port %0d at %0.1f ns, its permanence point was at %0.1f ns",
                             idle[i].name(), port, idle[i].pcf_rise[port], clock.time_of(permanence)));
    end
  endtask

  // the inactive half rewritten during traffic and taken, then a dense schedule beside maximum frames
  task automatic test_schedule();
    wtts_frame frame;
    int enable_at;
    int lone_point;
    int late_point;
    longint late_count;
    longint length;
    longint start;
    longint visit;
    logic [31:0] stale;
    logic [31:0] value;
    int index;

    check_reset_values();
    check_alignment("after reset");
    set_flow('h141, flow_word('h0D41, CLASS_TT, 9'h020), tt_high(0, 1));
    set_flow('h142, flow_word('h0D42, CLASS_TT, 9'h040), tt_high(1, 1));
    set_window(0, 0, 200, 700);
    set_window(0, 1, 800, 1300);
    set_point(0, 0, 5, 'h141, 1500);
    set_register(REG_BE_MASK + 16'd4, 32'h060);
    set_register(REG_CYCLE_LEN, 32'd3000);
    set_register(REG_DISPATCH_COUNT, 32'd1);
    enable_switch(1);
    background(1, 14, 250);
    for (int cycle = 0; cycle < 4; cycle++)
      void'(send_at(2, CLASS_TT, 'h0D41, 60, cycle, 400));
    for (int cycle = 1; cycle < 4; cycle++)
      void'(send_at(3, CLASS_TT, 'h0D42, 60, cycle, 1000));

    set_window(1, 0, 200, 700);
    set_window(1, 1, 800, 1300);
    set_point(1, 0, 5, 'h141, 2100);
    set_point(1, 1, 6, 'h142, 2500);
    set_register(REG_DISPATCH_COUNT, 32'h0201);
    wait_clear_of_boundary(150);
    if (model.timeline.cycle_of(local_now) != 0)
      scoreboard.error("bench: half 1 was not requested in cycle 0");
    set_register(REG_SCHEDULE, 32'h100);
    wait_until(cycle_start(2) + 100);
    reg_expect(REG_SCHEDULE, 32'h101, "SCHEDULE in cycle 2");
    wait_until(cycle_start(3) + 2700);
    wait_port_done(1);

    // a point every 20 us on port 4 in a cycle of 1 ms, and single points on ports 6 and 5, each the only one
    // its dispatcher holds, the one of port 5 just after the local count passes 65,536
    set_register(REG_CONTROL, 32'h1);
    model.timeline.clear();
    enable_at = 15000;
    lone_point = 40250;
    late_point = 65536 + 300 - enable_at;
    set_register(REG_CYCLE_LEN, 32'd75000);
    set_flow('h143, flow_word('h0D43, CLASS_TT, 9'h010), tt_high(2, 3));
    set_flow('h144, flow_word('h0D44, CLASS_TT, 9'h020), tt_high(5, 1));
    set_flow('h145, flow_word('h0D45, CLASS_TT, 9'h040), tt_high(6, 1));
    set_flow('h146, flow_word('h0D46, CLASS_PCF, 9'h040), 32'd0);
    set_flow('h147, flow_word('h0D47, CLASS_PCF, 9'h080), 32'd0);
    for (int entry = 12; entry < 15; entry++)
      set_flow(entry, flow_word('h0C00 + entry, CLASS_RC_LOW, 9'h080), 32'd1000);
    set_window(1, 2, 2700, 3250);
    set_window(1, 3, 4200, 4750);
    set_window(1, 4, 5700, 6250);
    set_window(1, 5, late_point - 1500, late_point - 700);
    set_window(1, 6, lone_point - 1500, lone_point - 700);
    index = 0;
    for (int point = 1000; point < 75000; point += 1500) begin
      if (point > lone_point && point - 1500 < lone_point) begin
        set_point(1, index, 6, 'h145, lone_point);
        index++;
      end
      if (point > late_point && point - 1500 < late_point) begin
        set_point(1, index, 5, 'h144, late_point);
        index++;
      end
      set_point(1, index, 4, 'h143, point);
      index++;
    end
    set_register(REG_DISPATCH_COUNT, {16'd0, 8'(index), 8'd1});
    set_register(REG_BE_MASK + 16'd4, 32'h040);
    set_register(REG_BE_MASK + 16'd8, 32'h010);
    set_register(REG_BE_MASK + 16'd12, 32'h080);
    set_register(REG_BE_MASK + 16'd16, 32'h020);
    wait_until(enable_at);
    enable_switch(1);
    late_count = cycle_start(0) + late_point;
    if (late_count < 65536 + 100 || late_count > 65536 + 1000)
      scoreboard.error($sformatf("bench: the point of port 5 lies at %0d, not just after 65536", late_count));

    // port 7 has no points and the one of port 6 is 40,000 cycles out, so maximum frames go
    send(1, make_frame(1, CLASS_BE, 0, 1514));
    send(3, make_frame(3, CLASS_BE, 0, 1514));
    for (int i = 0; i < 6; i++)
      send(2, make_frame(2, CLASS_BE, 0, 60), 0, 0, 700);
    for (int window = 0; window < 3; window++)
      void'(send_at(0, CLASS_TT, 'h0D43, 60, 0, 2975 + 1500 * window));
    void'(send_at(7, CLASS_TT, 'h0D45, 60, 0, lone_point - 1100));
    void'(send_at(6, CLASS_TT, 'h0D44, 60, 0, late_point - 1100));

    // a PCF long past its permanence point ends 82 cycles ahead of the point of port 6, so that the dispatcher
    // still works out that point when the TT frame is ready, and the TT frame goes first
    frame = make_frame(5, CLASS_PCF, 'h0D46, 64, 64'd65536 * 200000);
    length = longint'(real'(4 * frame.wire_length()) * port_period / core_period);
    send(5, frame, start_for(cycle_start(0) + lone_point - 82 - length), 1);

    // stale stamps in entries 12 to 14, each cleared by the scan in the cycle in which the header of a PCF,
    // 88 cycles after its delimiter, reads the configuration
    for (int entry = 12; entry < 15; entry++) begin
      stale = {1'b1, 31'(local_now - (longint'(1) << 25))};
      reg_write(FLOW_STATE_BASE + 16'(4 * entry), stale);
      visit = SWEEP_CYCLES + SCAN_INTERVAL * (entry + 1);
      if (local_now > visit - 1000)
        scoreboard.error($sformatf("bench: the stale stamp of entry %0d was written too late", entry));
      send(3, make_frame(3, CLASS_PCF, 'h0D47, 64), start_for(visit - 87 - entry % 3), 1);
    end

    // two frames of 300 bytes for port 5 from 4,500 cycles before its point, the second too late to end before
    // it, while the point lies across a multiple of 65,536 from the local count
    start = start_for(late_count - 4500);
    for (int i = 0; i < 2; i++)
      send(4, make_frame(4, CLASS_BE, 0, 300), start);
    for (int entry = 12; entry < 15; entry++) begin
      wait_until(SWEEP_CYCLES + SCAN_INTERVAL * (entry + 1) + 200);
      reg_read(FLOW_STATE_BASE + 16'(4 * entry), value);
      if (value[31])
        scoreboard.error($sformatf("flow state %0d reads %08h after the scan, the stale stamp was not cleared", entry,
                           value));
    end
    finish_run(1);
  endtask

  // port quiet for the gap and guard band ahead of a point
  task automatic expect_quiet_before(int port, longint point, string cause);
    wait_until(point - 60);
    while (local_now < point) begin
      @(posedge clk_port);
      if (rmii_tx_en[port] === 1'b1) begin
        scoreboard.error($sformatf("port %0d sends at count %0d, within the gap and guard band of point %0d (%s), %s",
                                   port, local_now, point, cause,
                                   "but a frame other than TT must end with both before the next point"));
        return;
      end
    end
  endtask

  task automatic expect_cycle_start(int cycle);
    logic [31:0] value;
    wait_until(cycle_start(cycle) + 100);
    reg_read(REG_CYCLE_START, value);
    if (longint'(value) != cycle_start(cycle))
      scoreboard.error($sformatf("CYCLE_START reads %0d in cycle %0d, expected %0d", value, cycle,
                         cycle_start(cycle)));
  endtask

  // a pending negative step shortens the next cycle under a port whose horizon is the end of that cycle
  task automatic test_horizon();
    int step;
    longint point;

    check_reset_values();
    check_alignment("after reset");
    step = -14000;
    set_flow('h161, flow_word('h0D61, CLASS_TT, 9'h004), tt_high(0, 1));
    set_flow('h162, flow_word('h0D62, CLASS_TT, 9'h002), tt_high(1, 1));
    set_window(0, 0, 900, 1500);
    set_window(1, 0, 900, 1500);
    set_point(0, 0, 1, 'h162, 1800);
    set_point(1, 0, 2, 'h161, 300);
    set_register(REG_BE_MASK, 32'h004);
    set_register(REG_CYCLE_LEN, 32'd16400);
    set_register(REG_DISPATCH_COUNT, 32'h0101);
    enable_switch(1);

    // cycle 1 is 2,400 cycles long and in half 0, which holds no point of port 2, so in cycle 0 port 2 waits at
    // the end of the list. Its next point is at 300 in cycle 2, and a 600-byte frame that is ready 700 cycles
    // before cycle 1 ends would run past it.
    wait_until(cycle_start(0) + 500);
    set_register(REG_OFFSET_STEP, 32'(step) & 32'hFFFF);
    set_register(REG_SCHEDULE, 32'h100);
    send(0, make_frame(0, CLASS_BE, 0, 600), start_for(cycle_start(1) - 4474), 1);
    void'(send_at(3, CLASS_TT, 'h0D61, 60, 1, 1000));
    expect_cycle_start(2);
    point = cycle_start(2) + 300;
    expect_quiet_before(2, point, $sformatf("offset 300 of a cycle moved by a pending step of %0d", step));

    // the same with half 0 emptied, so that in cycle 3 port 2 waits in a half with DISPATCH_COUNT 0
    wait_until(cycle_start(2) + 1000);
    set_register(REG_DISPATCH_COUNT, 32'h0100);
    set_register(REG_SCHEDULE, 32'h000);
    wait_until(cycle_start(3) + 1000);
    set_register(REG_OFFSET_STEP, 32'(step) & 32'hFFFF);
    set_register(REG_SCHEDULE, 32'h100);
    send(0, make_frame(0, CLASS_BE, 0, 600), start_for(cycle_start(4) - 4474), 1);
    void'(send_at(3, CLASS_TT, 'h0D61, 60, 4, 1000));
    expect_cycle_start(5);
    point = cycle_start(5) + 300;
    expect_quiet_before(2, point, $sformatf("offset 300 after a cycle of %0d in a half with DISPATCH_COUNT 0",
                                            cycle_start(5) - cycle_start(4)));
    wait_until(point + 5000);
    finish_run(1);
  endtask

  function automatic wtts_frame faulty(int port, int length);
    wtts_frame frame;
    frame = make_frame(port, CLASS_BE, 0, length);
    frame.rx_error = 1;
    return frame;
  endfunction

  // one byte after a one-dibit preamble, a frame every 8 port cycles, so that a receive error counter sees
  // several errors before each turn at the shared adder
  function automatic void runts(int port, int count);
    wtts_frame frame;
    for (int i = 0; i < count; i++) begin
      frame = new();
      serial_next++;
      frame.serial = serial_next;
      frame.source = port;
      frame.data.push_back(8'h55);
      frame.runt = 1;
      frame.preamble_dibits = 1;
      frame.rx_error = 1;
      send(port, frame, 0, 0, 2);
    end
  endfunction

  task automatic police(int port, int flow_id);
    wtts_frame frame;
    frame = make_frame(port, CLASS_RC_LOW, flow_id, 60);
    send(port, frame);
    while (!frame.ingress_done)
      wait_cycles(10);
    wait_cycles(300);
  endtask

  // receive errors, host stream errors, tag mismatch, unknown flows and the guardian
  task automatic test_policing();
    logic [31:0] value;
    logic [31:0] old_word;
    bit error;
    bit aborted;
    int host_taken;
    wtts_frame frame;

    check_reset_values();
    check_alignment("after reset");
    apb_transfer(1'b0, UNMAPPED_ADDRESS, '0, value, error, aborted);
    if (!error)
      scoreboard.error("a read of an unmapped address ended without pslverr");
    reg_read(FLOW_CONFIG_BASE + 16'h0184, old_word);
    apb_transfer(1'b1, FLOW_CONFIG_BASE + 16'h0184, 32'd77, value, error, aborted);
    if (!error)
      scoreboard.error("a high-word write with no staged low word ended without pslverr");
    reg_expect(FLOW_CONFIG_BASE + 16'h0184, old_word, "flow entry 48 high word after a write with no stage");

    set_flow('h021, flow_word('h0221, CLASS_RC_LOW, 9'h040), 32'd100);
    for (int id = 'h333; id <= 'h339; id++)
      set_flow(id % 512, 32'h0, 32'h0);
    set_register(REG_IRQ_ENABLE, 32'h0001_0008);
    set_register(REG_BE_MASK + 16'd20, 32'h004);
    set_register(REG_BE_MASK + 16'd24, 32'h002);
    set_register(REG_BE_MASK + 16'd28, 32'h001);
    enable_switch(0);

    // a write sets a counter to 0
    frame = make_frame(7, CLASS_BE, 0, 60);
    send(7, frame);
    while (!frame.ingress_done)
      wait_cycles(10);
    wait_cycles(200);
    read_counter(7, COUNT_RECEIVED, value);
    expect_range("frames received on port 7", value, 1, 1);
    reg_write(REG_PORT_COUNTERS + 16'(32 * 7 + COUNT_RECEIVED), 32'h1234);
    read_counter(7, COUNT_RECEIVED, value);
    expect_range("frames received on port 7 after a write", value, 0, 0);
    scoreboard.frames_in[7]--;

    // errors on the wire on port 5, frames of the boundary sizes on ports 5 and 6
    send(6, make_frame(6, CLASS_BE, 0, 1514));
    frame = faulty(5, 60);
    frame.bad_crc = 1;
    send(5, frame);
    frame = faulty(5, 60);
    frame.rx_error_byte = 20;
    send(5, frame);
    frame = faulty(5, 60);
    frame.odd_dibit = 1;
    send(5, frame);
    send(5, faulty(5, 59));
    send(5, faulty(5, 1515));
    send(5, faulty(5, 2000));
    frame = faulty(5, 60);
    frame.data = frame.data[0:9];
    frame.runt = 1;
    send(5, frame);
    send(5, make_frame(5, CLASS_BE, 0, 60));

    // runts on every port, back to back
    for (int port = 0; port < 8; port++)
      runts(port, 40);

    // host frames with a wrong start code, a TT class, no mask, 59 and 1515 bytes, then a good one
    frame = make_frame(HOST, CLASS_BE, 0, 60);
    frame.host_start = 8'h5A;
    host_send(frame, CLASS_BE, 8'h02);
    host_send(make_frame(HOST, CLASS_BE, 0, 60), CLASS_TT, 8'h02);
    host_send(make_frame(HOST, CLASS_BE, 0, 60), CLASS_BE, 8'h00);
    host_send(make_frame(HOST, CLASS_BE, 0, 59), CLASS_BE, 8'h02);
    host_send(make_frame(HOST, CLASS_BE, 0, 1515), CLASS_BE, 8'h02);
    host_send(make_frame(HOST, CLASS_BE, 0, 60), CLASS_BE, 8'h02);

    // a header that is also the last word, and a frame longer than any stored one, each followed by a good frame
    frame = make_frame(HOST, CLASS_BE, 0, 60);
    frame.data.delete();
    host_send(frame, CLASS_BE, 8'h02);
    host_send(make_frame(HOST, CLASS_BE, 0, 60), CLASS_BE, 8'h02);
    host_send(make_frame(HOST, CLASS_BE, 0, 2000), CLASS_BE, 8'h02);
    host_send(make_frame(HOST, CLASS_BE, 0, 64), CLASS_BE, 8'h02);

    // a tag mismatch and three unknown flows reach the threshold of 4 on port 3
    police(3, 'h0421);
    police(3, 'h0333);
    police(3, 'h0334);
    police(3, 'h0335);
    reg_expect(REG_BLOCKED, 32'h08, "BLOCKED after four violations");
    reg_read(REG_IRQ_STATUS, value);
    if (!value[3])
      scoreboard.error($sformatf("IRQ_STATUS %08h does not record port 3 blocked", value));
    if (host_irq !== 1'b1)
      scoreboard.error("host_irq is low with port 3 blocked and its interrupt enabled");
    police(3, 'h0221);

    // the host unblocks the port, which clears its count
    reg_write(REG_BLOCKED, 32'h08);
    model.blocked[3] = 0;
    model.violations[3] = 0;
    reg_expect(REG_BLOCKED, 32'h0, "BLOCKED after writing 1");
    reg_write(REG_IRQ_STATUS, 32'h08);
    police(3, 'h0221);
    police(3, 'h0337);
    police(3, 'h0338);
    police(3, 'h0339);
    reg_expect(REG_BLOCKED, 32'h0, "BLOCKED after three violations on a cleared count");
    police(3, 'h0221);
    police(4, 'h0336);

    wait_senders();
    wait_cycles(300);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[16])
      scoreboard.error($sformatf("IRQ_STATUS %08h does not record the host frames dropped", value));
    if (host_irq !== 1'b1)
      scoreboard.error("host_irq is low with host frames dropped and their interrupt enabled");
    reg_write(REG_IRQ_STATUS, 32'h0001_0000);
    wait_cycles(10);
    if (host_irq !== 1'b0)
      scoreboard.error("host_irq stays high after IRQ_STATUS was cleared");
    host_taken = 0;
    foreach (scoreboard.frames[serial])
      if (scoreboard.frames[serial].source == HOST && scoreboard.frames[serial].verdict == "host frame")
        host_taken++;
    read_host_counter(HOST_COUNT_RECEIVED, value);
    expect_range("host frames received", value, host_taken, host_taken);
    read_host_counter(HOST_COUNT_DROPPED, value);
    expect_range("host frames dropped", value, model.host_drops, model.host_drops);

    finish_run(1);
  endtask

  // a field written with a pattern reads back as expected, then takes the value given
  task automatic field_check(input logic [15:0] address, input logic [31:0] pattern, input logic [31:0] expected,
                             input logic [31:0] restore, input string what);
    reg_write(address, pattern);
    reg_expect(address, expected, what);
    reg_write(address, restore);
  endtask

  // every RW field and both schedule halves read back, then the policing and buffer settings moved from reset
  task automatic test_settings();
    logic [31:0] value;
    longint planned;
    wtts_frame frame;
    wtts_frame dropped[$];
    wtts_frame cut[$];
    longint start;
    realtime reset_start;
    int gaps[3];

    check_reset_values();
    check_alignment("after reset");

    // fields not named read 0, RO fields ignore writes
    field_check(REG_ID, 32'h0, 32'h57A5_0001, 32'h0, "ID after a write");
    field_check(REG_CONTROL, 32'hFFFF_FFFC, 32'h0, 32'h0, "CONTROL");
    field_check(REG_PORT_ENABLE, 32'hFFFF_FFFF, 32'h0000_00FF, 32'h0, "PORT_ENABLE");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0007_FFFF, "IRQ_ENABLE");
    if (host_irq !== 1'b0)
      scoreboard.error("host_irq is high with every interrupt enabled and none pending");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    field_check(REG_BLOCKED, 32'hFFFF_FFFF, 32'h0, 32'h0, "BLOCKED");
    field_check(REG_GUARD_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_000F, 32'h4, "GUARD_THRESHOLD");
    field_check(REG_CT_MARKER, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0300_0000, "CT_MARKER");
    field_check(REG_CYCLE_LEN, 32'hFFFF_FFFF, 32'h000F_FFFF, 32'd75000, "CYCLE_LEN");
    field_check(REG_SCHEDULE, 32'hFFFF_FEFF, 32'h0, 32'h0, "SCHEDULE");
    field_check(REG_DISPATCH_COUNT, 32'hFFFF_8080, 32'h0000_8080, 32'h0, "DISPATCH_COUNT");
    field_check(REG_RC_TOLERANCE, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'd32, "RC_TOLERANCE");
    field_check(REG_WINDOW_WIDEN, 32'hFFFF_FFFF, 32'h0000_00FF, 32'd4, "WINDOW_WIDEN");
    field_check(REG_BUFFER, 32'hFFFF_FFFF, 32'h00C0_FFFF, 32'h0000_A020, "BUFFER");
    field_check(REG_HOST_STALL, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0, "HOST_STALL");
    field_check(REG_PCF_DELAY, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'd7500, "PCF_DELAY");
    for (int port = 0; port < 8; port++)
      field_check(REG_BE_MASK + 16'(4 * port), 32'hFFFF_FFFF, 32'h0000_01FF, 32'h0, $sformatf("BE_MASK %0d", port));
    check_reset_values();

    // schedule words at both ends of both halves
    set_schedule_word(0, 126, 32'h000F_FFFF);
    set_schedule_word(0, 127, 32'h0005_A5A5);
    set_schedule_word(0, 255, {3'd7, 9'h1FF, 20'hFFFFF});
    set_schedule_word(1, 0, 32'h000A_5A5A);
    set_schedule_word(1, 1, 32'h0001_2345);
    set_schedule_word(1, 128, {3'd2, 9'h0AA, 20'h55555});
    set_schedule_word(1, 255, {3'd5, 9'h155, 20'hAAAAA});
    foreach (model.timeline.schedule[half, word])
      if ((half == 0 && word inside {126, 127, 255}) || (half == 1 && word inside {0, 1, 128, 255}))
        reg_expect(SCHEDULE_BASE + 16'(1024 * half + 4 * word), model.timeline.schedule[half][word],
                   $sformatf("schedule half %0d word %0d", half, word));

    set_flow('h021, flow_word('h0C21, CLASS_RC_LOW, 9'h020), 32'd0);
    set_flow('h022, flow_word('h0C22, CLASS_RC_HIGH, 9'h020), 32'd2000);
    set_flow('h1D0, 32'h0, 32'h0);
    set_register(REG_BE_MASK, 32'h010);
    set_register(REG_BE_MASK + 16'd4, 32'h004);
    set_register(REG_BE_MASK + 16'd16, 32'h001);
    set_register(REG_BE_MASK + 16'd28, 32'h002);
    enable_switch(0);

    // with CT_MARKER moved the old marker is an ordinary address
    set_register(REG_CT_MARKER, 32'h0300_00FF);
    frame = make_frame(0, CLASS_BE, 0, 60);
    frame.build(60, {32'h0300_0000, 16'h0C21}, 'h88D7);
    send(0, frame);
    send(0, make_frame(0, CLASS_RC_LOW, 'h0C21, 60));

    // RC_TOLERANCE of 400 against a gap of 2000, so 1700 passes and 1500 does not
    set_register(REG_RC_TOLERANCE, 32'd400);
    gaps = '{1700, 1500, 1750};
    planned = local_now + 600;
    send(1, make_frame(1, CLASS_RC_HIGH, 'h0C22, 60), start_for(planned), 1);
    foreach (gaps[i]) begin
      planned += gaps[i];
      send(1, make_frame(1, CLASS_RC_HIGH, 'h0C22, 60), start_for(planned), 1);
    end
    drain(100000.0);

    // GUARD_THRESHOLD at 0 never blocks, at 1 the next violation does
    set_register(REG_GUARD_THRESHOLD, 32'd0);
    for (int i = 0; i < 17; i++)
      send(7, make_frame(7, CLASS_RC_LOW, 'h0DD0, 60));
    wait_port_done(7);
    wait_cycles(300);
    reg_expect(REG_BLOCKED, 32'h0, "BLOCKED after 17 violations with GUARD_THRESHOLD at 0");
    read_counter(7, COUNT_VIOLATIONS, value);
    expect_range("policing violations on port 7", value, 17, 17);
    set_register(REG_GUARD_THRESHOLD, 32'd1);
    police(7, 'h0DD0);
    reg_expect(REG_BLOCKED, 32'h80, "BLOCKED after one violation with GUARD_THRESHOLD at 1");
    reg_read(REG_IRQ_STATUS, value);
    if (!value[7])
      scoreboard.error($sformatf("IRQ_STATUS %08h does not record port 7 blocked", value));
    frame = make_frame(7, CLASS_BE, 0, 60);
    send(7, frame);
    while (!frame.ingress_done)
      wait_cycles(10);
    wait_cycles(300);
    reg_write(REG_BLOCKED, 32'h80);
    model.blocked[7] = 0;
    model.violations[7] = 0;
    reg_write(REG_IRQ_STATUS, 32'h80);
    set_register(REG_GUARD_THRESHOLD, 32'd4);
    send(7, make_frame(7, CLASS_BE, 0, 60));

    // a quota of 8 cells stops a BE frame of 11 cells but no critical one
    set_register(REG_BUFFER, 32'h0000_0820);
    frame = make_frame(4, CLASS_BE, 0, 700);
    frame.may_drop = 1;
    dropped.push_back(frame);
    send(4, frame);
    send(4, make_frame(4, CLASS_BE, 0, 400));
    send(4, make_frame(4, CLASS_RC_LOW, 'h0C21, 700));
    drain(100000.0);

    // a reserve of 190 cells leaves BE two of them
    set_register(REG_BUFFER, 32'h0000_A0BE);
    reg_expect(REG_BUFFER, 32'h00C0_A0BE, "BUFFER with every cell free");
    send(4, make_frame(4, CLASS_BE, 0, 60));
    frame = make_frame(4, CLASS_BE, 0, 300);
    frame.may_drop = 1;
    dropped.push_back(frame);
    send(4, frame);
    send(4, make_frame(4, CLASS_RC_LOW, 'h0C21, 300));
    drain(100000.0);

    // a quota of 0 leaves BE and host-bound frames no cell, from a port or from the host
    set_register(REG_BUFFER, 32'h0000_0020);
    frame = make_frame(4, CLASS_BE, 0, 60);
    frame.may_drop = 1;
    dropped.push_back(frame);
    send(4, frame);
    frame = make_frame(3, CLASS_RC_LOW, 'h0C21, 60);
    send(3, frame);
    frame = make_frame(HOST, CLASS_BE, 0, 60);
    frame.may_drop = 1;
    dropped.push_back(frame);
    host_send(frame, CLASS_BE, 8'h01);
    host_send(make_frame(HOST, CLASS_BE, 0, 60), CLASS_RC_LOW, 8'h01);
    drain(100000.0);
    set_register(REG_BUFFER, 32'h0000_A020);
    foreach (dropped[i])
      if (dropped[i].seen != 0)
        scoreboard.error($sformatf("%s reached %09b past the BUFFER limits", dropped[i].name(), dropped[i].seen));
    read_host_counter(HOST_COUNT_DROPPED, value);
    expect_range("host frames dropped for want of a cell", value, 1, 1);

    // a port reset while the ports are from 12 to 75 port cycles past their delimiters, port 0 draining a frame
    // with no destination, held until every frame has ended on the wire
    for (int port = 0; port < 8; port++)
      set_register(REG_BE_MASK + 16'(4 * port), port == 0 ? 32'h0 : 32'(1 << ((port + 1) % 8)));
    start = port_cycle + 40;
    for (int port = 0; port < 8; port++) begin
      frame = make_frame(port, CLASS_BE, 0, 60);
      cut.push_back(frame);
      send(port, frame, start + 9 * port, 1);
    end
    while (port_cycle < start + 32 + 75)
      @(posedge clk_port);
    #(port_period / 2.0);
    reset_start = $realtime;
    rst_port_n = 1'b0;
    scoreboard.reset_window(reset_start, reset_start);
    scoreboard.reset_hit(0, 9'h0FF);
    #(6000.0);
    rst_port_n = 1'b1;
    scoreboard.extend_reset_window($realtime);
    foreach (cut[i])
      if (!cut[i].ingress_done || cut[i].t_end > $realtime)
        scoreboard.error($sformatf("bench: %s had not ended when the port reset did", cut[i].name()));
      else
        scoreboard.frames_in[cut[i].source]--;
    wait_cycles(300);
    reg_expect(REG_LINK, 32'h1, "LINK after the port reset");
    reg_expect(REG_BUFFER, 32'h00C0_A020, "BUFFER after the port reset cut eight frames");

    // ports 0 and 1 were more than 64 port cycles into their frames
    reg_read(REG_IRQ_STATUS, value);
    if (value[9:8] != 2'b11)
      scoreboard.error($sformatf("IRQ_STATUS %08h does not record the frames cut on ports 0 and 1", value));
    for (int port = 0; port < 2; port++) begin
      read_counter(port, COUNT_CUT, value);
      expect_range($sformatf("frames cut on port %0d", port), value, 1, 1);
    end
    reg_write(REG_IRQ_STATUS, 32'h0000_FF00);
    for (int port = 1; port < 8; port++)
      send(port, make_frame(port, CLASS_BE, 0, 60));
    drain(100000.0);

    // windows widened by 100 cycles, one across the boundary, on a cycle of 5000
    set_flow('h1C1, flow_word('h0DC1, CLASS_TT, 9'h040), tt_high(0, 2));
    set_window(0, 0, 1000, 1500);
    set_window(0, 1, 4800, 200);
    set_point(0, 0, 6, 'h1C1, 2500);
    set_register(REG_WINDOW_WIDEN, 32'd100);
    set_register(REG_CYCLE_LEN, 32'd5000);
    set_register(REG_DISPATCH_COUNT, 32'd1);
    enable_switch(1);

    // inside the widened open of window 0, in window 1 just ahead of the boundary, inside the widened close of
    // window 0, inside the widened close of window 1, then outside both widened edges of window 0
    void'(send_at(0, CLASS_TT, 'h0DC1, 60, 0, 930));
    void'(send_at(0, CLASS_TT, 'h0DC1, 60, 0, 4970));
    void'(send_at(0, CLASS_TT, 'h0DC1, 60, 2, 1580));
    void'(send_at(0, CLASS_TT, 'h0DC1, 60, 3, 250));
    void'(send_at(0, CLASS_TT, 'h0DC1, 60, 3, 880));
    void'(send_at(0, CLASS_TT, 'h0DC1, 60, 3, 1650));
    wait_until(cycle_start(3) + 3000);
    finish_run(1);
    if (scoreboard.tt_frames_sent != 4)
      scoreboard.error($sformatf("%0d TT frames sent on widened windows, expected 4", scoreboard.tt_frames_sent));
  endtask


  // rising clk_core edges since the start, read at falling edges, where they are settled
  longint core_edges = 0;

  always @(posedge clk_core)
    core_edges++;

  task automatic wait_edges(longint count);
    while (core_edges < count)
      @(negedge clk_core);
  endtask

  // the rising clk_core edge at which host_irq is first seen high, or 0 when it is not within the limit
  task automatic wait_irq(longint limit, output longint seen);
    seen = 0;
    while (host_irq !== 1'b1 && core_edges < limit)
      @(negedge clk_core);
    if (host_irq === 1'b1)
      seen = core_edges;
  endtask

  // a guardian threshold of 1 and every port enabled, as after a core reset
  task automatic arm_guardian();
    set_register(REG_GUARD_THRESHOLD, 32'd1);
    enable_switch(0);
  endtask

  // a frame of a flow that no entry serves on the trigger port, and the same on the target port 60 port cycles
  // (90 core cycles) later, so that both cross into the core alike and their block events lie a fixed number of
  // core cycles apart
  task automatic violate_pair(int trigger, int target);
    longint start;
    start = port_cycle + 4;
    send(trigger, make_frame(trigger, CLASS_RC_LOW, 'h0E55, 60), start, 1);
    send(target, make_frame(target, CLASS_RC_LOW, 'h0E55, 60), start + 60, 1);
  endtask

  // with test_mode high the core reset bypasses its synchronizer, so a pulse shorter than a clk_core cycle resets
  // every core register: none of the block events around it may be left in IRQ_STATUS or BLOCKED. The pulses are
  // aimed from the rise of host_irq for the trigger port's block event, at the cycle before, of and after the
  // target port's.
  task automatic test_scan_reset();
    logic [31:0] value;
    longint limit;
    longint trigger_edge;
    longint target_edge;
    longint distance;
    realtime reset_start;
    int trigger;
    bit [7:0] receiving;

    check_reset_values();
    set_flow('h055, 32'h0, 32'h0);

    // test_mode rises with every reset released, so no reset moves
    @(negedge clk_core);
    test_mode = 1'b1;
    arm_guardian();
    for (int target = 0; target < 8; target++) begin
      trigger = (target + 4) % 8;

      // the distance between the two block events, from host_irq with the trigger's interrupt enabled, then the
      // target's
      reg_write(REG_IRQ_ENABLE, 32'(1 << trigger));
      limit = core_edges + 2000;
      violate_pair(trigger, target);
      wait_irq(limit, trigger_edge);
      reg_write(REG_IRQ_ENABLE, 32'(1 << target));
      while (host_irq !== 1'b0 && core_edges < limit)
        @(negedge clk_core);
      wait_irq(limit, target_edge);
      if (trigger_edge == 0 || target_edge == 0 || target_edge >= limit) begin
        scoreboard.error($sformatf("no interrupt for the block events on ports %0d and %0d", trigger, target));
        return;
      end
      distance = target_edge - trigger_edge;
      $display("ports %0d and %0d: block events %0d core cycles apart", trigger, target, distance);
      if (distance < 4) begin
        scoreboard.error($sformatf("block events on ports %0d and %0d only %0d cycles apart, too close to aim at",
                                   trigger, target, distance));
        return;
      end
      reg_expect(REG_BLOCKED, 32'(1 << trigger | 1 << target), "BLOCKED after a violation on two ports");
      wait_senders();
      reg_write(REG_BLOCKED, 32'(1 << trigger | 1 << target));
      model.blocked[trigger] = 0;
      model.violations[trigger] = 0;
      model.blocked[target] = 0;
      model.violations[target] = 0;
      reg_write(REG_IRQ_STATUS, 32'h0007_FFFF);

      for (int aim = -1; aim <= 1; aim++) begin
        reg_write(REG_IRQ_ENABLE, 32'(1 << trigger));
        limit = core_edges + 2000;
        violate_pair(trigger, target);
        wait_irq(limit, trigger_edge);
        if (trigger_edge == 0) begin
          scoreboard.error($sformatf("no interrupt for the block event on port %0d", trigger));
          return;
        end

        // host_irq rises two edges after the block event, one into IRQ_STATUS and one into host_irq; the pulse
        // falls in the cycle after the edge aimed at
        wait_edges(trigger_edge + distance - 2 + aim);
        receiving = '0;
        for (int port = 0; port < 8; port++)
          receiving[port] = sending[port] != null;
        reset_start = $realtime;
        rst_core_n = 1'b0;
        #(core_period / 4.0);
        rst_core_n = 1'b1;
        scoreboard.reset_window(reset_start, $realtime);
        scoreboard.reset_hit(1, 9'h1FF);
        model.reset_core();
        host_receiver_clear();
        scoreboard.restart_points();
        wait_cycles(4);
        if (host_irq !== 1'b0)
          scoreboard.error("host_irq is high after a core reset");
        reg_read(REG_IRQ_STATUS, value);
        if (value[7:0] != 0 || value[18:16] != 0 || (value[15:8] & ~receiving) != 0)
          scoreboard.error($sformatf("IRQ_STATUS %08h after a core reset of %0.3f ns %0d cycles from %s %0d",
                                     value, core_period / 4.0, aim, "the block event on port", target));
        reg_expect(REG_BLOCKED, 32'h0, "BLOCKED after a core reset");
        reg_expect(REG_GUARD_THRESHOLD, 32'h4, "GUARD_THRESHOLD after a core reset");
        reg_write(REG_IRQ_STATUS, 32'h0007_FFFF);
        arm_guardian();
        wait_senders();
        wait_cycles(600);
      end
    end
    @(negedge clk_core);
    test_mode = 1'b0;
    finish_run(0);
  endtask

  // host frames for all eight ports with host_rx_valid high in every cycle
  task automatic test_host_rate();
    check_reset_values();
    check_alignment("after reset");
    enable_switch(0);
    for (int i = 0; i < 6; i++)
      host_send(make_frame(HOST, CLASS_BE, 0, 228), CLASS_BE, 8'hFF);
    drain(200000.0);

    // frames of 60 to 1310 bytes, which take 340 us on each port
    for (int i = 0; i < 6; i++)
      host_send(make_frame(HOST, CLASS_BE, 0, 60 + 250 * i), CLASS_BE, 8'hFF);
    finish_run(1, 500000.0);
  endtask

  // eight flows of one or two windows, then eight flows of 16 windows with each frame stamped in the last window
  // while the search starts at the first
  task automatic test_search();
    int egress;
    int point;
    int first_window[8] = '{15, 0, 31, 16, 47, 32, 15, 48};

    check_reset_values();
    check_alignment("after reset");
    set_register(REG_WINDOW_WIDEN, 32'd0);
    set_register(REG_GUARD_THRESHOLD, 32'd0);
    for (int window = 0; window < 16; window++)
      set_window(0, 48 + window, 1000 + 2000 * window, 2999 + 2000 * window);
    foreach (first_window[port])
      if (first_window[port] < 48)
        set_window(0, first_window[port], 1000, 2999);
    for (int port = 0; port < 8; port++) begin
      egress = (port + 1) % 8;
      set_flow('h1C0 + port, flow_word('h0FC0 + port, CLASS_TT, 9'(1 << egress)),
               tt_high(first_window[port], port % 2 ? 1 : 2));
      set_point(0, port, egress, 'h1C0 + port, 10000 + 100 * port);
      point = 36000 + 100 * port;
      set_flow('h180 + port, flow_word('h0F80 + port, CLASS_TT, 9'(1 << egress)), tt_high(48, 16));
      set_point(0, 8 + port, egress, 'h180 + port, point);
    end
    set_register(REG_CYCLE_LEN, 32'd40000);
    set_register(REG_DISPATCH_COUNT, 32'd16);
    enable_switch(1);

    // all eight delimiters in one port cycle, first in windows of one or two, then in the middle of window 63. The
    // headers are searched in port order, and the window of each odd port lies 16 windows from the last window of
    // the port before it, whose reads are still on their way when its own search starts.
    for (int port = 0; port < 8; port++)
      send(port, make_frame(port, CLASS_TT, 'h0FC0 + port, 60), start_for(cycle_start(0) + 2000), 1);
    for (int port = 0; port < 8; port++)
      send(port, make_frame(port, CLASS_TT, 'h0F80 + port, 60), start_for(cycle_start(0) + 32000), 1);
    wait_until(cycle_start(1) + 1000);
    finish_run(1);
    if (scoreboard.tt_frames_sent != 16)
      scoreboard.error($sformatf("%0d of 16 TT frames sent after searches over one, two and 16 windows",
                                 scoreboard.tt_frames_sent));
  endtask

  // a TT flow state that holds a frame, cleared by the host before the frame's point
  task automatic test_state_clear();
    logic [31:0] value;
    int entry;
    wtts_frame cleared;

    check_reset_values();
    check_alignment("after reset");
    entry = 'h171;
    set_flow(entry, flow_word('h0F71, CLASS_TT, 9'h020), tt_high(0, 1));
    set_window(0, 0, 300, 900);
    set_point(0, 0, 5, entry, 5000);
    set_register(REG_CYCLE_LEN, 32'd6000);
    set_register(REG_DISPATCH_COUNT, 32'd1);
    enable_switch(1);
    cleared = send_at(0, CLASS_TT, 'h0F71, 258, 0, 400);

    // the frame waits for its point at 5000
    wait_until(cycle_start(0) + 3000);
    reg_read(FLOW_STATE_BASE + 16'(4 * entry), value);
    if (!value[31] || value[30:23] != 8'h20 || value[14:4] != 11'd258)
      scoreboard.error($sformatf("flow state of entry %0d reads %08h while %s waits", entry, value, cleared.name()));
    reg_read(REG_BUFFER, value);
    if (value[23:16] != 8'd187)
      scoreboard.error($sformatf("%0d cells free while %s waits, expected 187", value[23:16], cleared.name()));
    reg_write(FLOW_STATE_BASE + 16'(4 * entry), 32'h0);
    model.clear_tt_state(entry);
    reg_expect(FLOW_STATE_BASE + 16'(4 * entry), 32'h0, "flow state after a write of 0");

    // at rest three cluster cycles later, then a later frame of the flow
    wait_until(cycle_start(3) + 1000);
    reg_read(REG_BUFFER, value);
    if (value[23:16] != 8'd192)
      scoreboard.error($sformatf("%0d cells free at rest after the host cleared a TT flow state that held %s, %s",
                                 value[23:16], cleared.name(), "expected 192"));
    void'(send_at(1, CLASS_TT, 'h0F71, 258, 4, 400));
    wait_until(cycle_start(5));
    finish_run(1);
    if (scoreboard.tt_frames_sent != 1)
      scoreboard.error($sformatf("%0d TT frames sent, expected 1", scoreboard.tt_frames_sent));
  endtask

  // one window at 2000 to 2400 and one point at 12000 in both halves, in cluster cycles of 20000
  task automatic configure_flow_change(int entry, int tag, int port);
    set_register(REG_GUARD_THRESHOLD, 32'd0);
    set_flow(entry, flow_word(tag, CLASS_TT, 9'(1 << port)), tt_high(0, 1));
    set_window(0, 0, 2000, 2400);
    set_point(0, 0, port, entry, 12000);
    set_point(1, 0, port, entry, 12000);
    set_register(REG_CYCLE_LEN, 32'd20000);
    set_register(REG_DISPATCH_COUNT, 32'h0101);
    enable_switch(1);
  endtask

  // a TT flow state that holds a frame, cleared by the host after the flow's entry was changed, first to RC high
  // and then to valid 0
  task automatic test_flow_change();
    logic [31:0] value;
    bit [31:0] tt_low;
    bit [31:0] tt_word;
    int entry;
    int tag;
    int cycle;
    int free_before;
    string change;
    wtts_frame held;

    check_reset_values();
    check_alignment("after reset");
    entry = 'h174;
    tag = 'h0F74;
    tt_low = flow_word(tag, CLASS_TT, 9'h040);
    tt_word = tt_high(0, 1);
    configure_flow_change(entry, tag, 6);
    for (int variant = 0; variant < 2; variant++) begin
      cycle = 1 + 3 * variant;
      if (variant == 1)
        set_flow(entry, tt_low, tt_word);
      reg_read(REG_BUFFER, value);
      free_before = int'(value[23:16]);
      held = send_at(2, CLASS_TT, tag, 258, cycle, 2200);

      // buffered for the point at 12000
      wait_until(cycle_start(cycle) + 6000);
      reg_read(FLOW_STATE_BASE + 16'(4 * entry), value);
      if (!value[31] || value[30:23] != 8'h40 || value[14:4] != 11'd258)
        scoreboard.error($sformatf("flow state of entry %0d reads %08h while %s waits, expected %s", entry, value,
                                   held.name(), "bit 31, mask 40 and 258 bytes"));
      reg_read(REG_BUFFER, value);
      if (int'(value[23:16]) != free_before - 5)
        scoreboard.error($sformatf("%0d cells free while %s waits, expected %0d", value[23:16], held.name(),
                                   free_before - 5));

      // entry first, flow state second
      if (variant == 0) begin
        change = "class RC high";
        set_flow(entry, flow_word(tag, CLASS_RC_HIGH, 9'h040), 32'd1500);
      end
      else begin
        change = "valid 0";
        set_flow(entry, tt_low & ~32'h0008_0000, tt_word);
      end
      reg_write(FLOW_STATE_BASE + 16'(4 * entry), 32'h0);
      model.clear_tt_state(entry);
      reg_expect(FLOW_STATE_BASE + 16'(4 * entry), 32'h0, "flow state after a write of 0");

      // at rest two cluster cycles later
      wait_until(cycle_start(cycle + 2) + 6000);
      reg_read(REG_BUFFER, value);
      if (value[23:16] != 8'd192)
        scoreboard.error($sformatf("%0d cells free at rest after entry %0d took %s and then its flow state, %s %s",
                                   value[23:16], entry, change, $sformatf("which held %s, was cleared,", held.name()),
                                   $sformatf("expected 192 (%0d before the frame)", free_before)));
    end
    finish_run(1);
    if (scoreboard.frames_out[6] != 0)
      scoreboard.error($sformatf("%0d frames sent on port 6 after its TT flow was cleared, expected none",
                                 scoreboard.frames_out[6]));
  endtask

  // a maximum TT frame whose entry is changed to RC high after its header was accepted and before its end
  task automatic test_flow_change_commit();
    logic [31:0] value;
    int entry;
    int tag;
    wtts_frame changed;

    check_reset_values();
    check_alignment("after reset");
    entry = 'h175;
    tag = 'h0F75;
    configure_flow_change(entry, tag, 3);
    changed = send_at(5, CLASS_TT, tag, 1514, 1, 2200);

    // the frame runs from 2200 to about 11300
    wait_until(cycle_start(1) + 6000);
    if (sending[5] != changed)
      scoreboard.error($sformatf("bench: %s is not arriving when its entry is to be changed", changed.name()));
    set_flow(entry, flow_word(tag, CLASS_RC_HIGH, 9'h008), 32'd1500);
    if (changed.ingress_done)
      scoreboard.error($sformatf("bench: %s ended before its entry was changed", changed.name()));

    // read between the commit and the point's read at 11936
    while (!changed.ingress_done)
      wait_cycles(10);
    wait_cycles(100);
    reg_read(FLOW_STATE_BASE + 16'(4 * entry), value);
    if (value[31])
      scoreboard.error($sformatf("flow state of entry %0d reads %08h after %s ended under the RC high entry, %s",
                                 entry, value, changed.name(), "expected bit 31 clear"));

    wait_until(cycle_start(3));
    reg_read(REG_BUFFER, value);
    if (value[23:16] != 8'd192)
      scoreboard.error($sformatf("%0d cells free two cluster cycles after %s, whose entry became RC high %s",
                                 value[23:16], changed.name(), "while it arrived, expected 192"));
    read_counter(5, COUNT_VIOLATIONS, value);
    if (value != 1)
      scoreboard.error($sformatf("%0d policing violations on port 5 after %s, whose entry became RC high %s",
                                 value, changed.name(), "while it arrived, expected 1"));
    finish_run(1);
    if (scoreboard.frames_out[3] != 0)
      scoreboard.error($sformatf("%0d frames sent on port 3 after its TT entry became RC high, expected none",
                                 scoreboard.frames_out[3]));
  endtask

  // port 3 kept busy by maximum frames while clk_port runs slow, with PCFs in the train and a TT frame at the point
  // that ends it. The train starts at an unused point, and the TT point lies 3 cycles past the end of fourteen
  // maximum frames and four PCFs in the dispatcher's arithmetic, which counts 6 core cycles a byte.
  task automatic test_drift();
    int first_point;
    int span;
    int pcf_at[4];
    wtts_frame frame;

    check_reset_values();
    check_alignment("after reset");
    first_point = 20000;
    span = 14 * 9228 + 4 * 528 + 18;
    pcf_at = '{5000, 35000, 65000, 95000};
    set_register(REG_PCF_DELAY, 32'd0);
    set_register(REG_BUFFER, 32'h0000_C000);
    set_flow('h1A2, flow_word('h0FA2, CLASS_PCF, 9'h008), 32'd0);
    set_flow('h1A3, flow_word('h0FA3, CLASS_TT, 9'h008), tt_high(0, 1));
    set_flow('h1A4, flow_word('h0FA4, CLASS_TT, 9'h008), tt_high(1, 1));
    set_window(0, 0, first_point + span - 20000, first_point + span - 10000);
    set_window(0, 1, 1000, 2000);
    set_point(0, 0, 3, 'h1A4, first_point);
    set_point(0, 1, 3, 'h1A3, first_point + span);
    set_register(REG_BE_MASK, 32'h008);
    set_register(REG_BE_MASK + 16'd4, 32'h008);
    set_register(REG_CYCLE_LEN, 32'(first_point + span + 30000));
    set_register(REG_DISPATCH_COUNT, 32'd2);
    enable_switch(1);
    scoreboard.gap_to_point = 1;

    // port 0 at line rate and three more frames from port 1 keep a queue, and the first frames are stored
    // shortly before the first point, too late to fit ahead of it
    for (int i = 0; i < 11; i++)
      send(0, make_frame(0, CLASS_BE, 0, 1514), i == 0 ? start_for(cycle_start(0) + first_point - 12200) : 0, i == 0);
    for (int i = 0; i < 3; i++)
      send(1, make_frame(1, CLASS_BE, 0, 1514), i == 0 ? start_for(cycle_start(0) + first_point - 11200) : 0, i == 0);
    foreach (pcf_at[i])
      send(2, make_frame(2, CLASS_PCF, 'h0FA2, 64, 0), start_for(cycle_start(0) + first_point + pcf_at[i]), 1);
    void'(send_at(2, CLASS_TT, 'h0FA3, 60, 0, first_point + span - 15000));
    wait_until(cycle_start(0) + first_point + span + 2000);
    while ($realtime < scoreboard.last_rise[3] + 12000.0 * core_period)
      wait_cycles(1000);
    finish_run(1);
    if (scoreboard.tt_frames_sent != 1)
      scoreboard.error($sformatf("%0d TT frames sent, expected 1", scoreboard.tt_frames_sent));
  endtask

  // the first frame still expected somewhere, for a report
  function automatic string first_outstanding();
    foreach (scoreboard.frames[serial])
      if ((scoreboard.frames[serial].must & ~scoreboard.frames[serial].seen) != 0)
        return $sformatf("%s for %09b, seen at %09b", scoreboard.frames[serial].name(),
                         scoreboard.frames[serial].must, scoreboard.frames[serial].seen);
    return "none";
  endfunction

  // rounds of a minimum host frame for all eight ports, chosen by every dispatcher at once, followed by a host
  // frame for port 0 whose writes hold the same bank for one word longer in each round, so that the first word
  // reaches each transmit FIFO at every distance from the launch. Each round is left to drain.
  task automatic test_launch();
    int rounds;
    longint deadline;
    realtime reset_start;

    check_reset_values();
    check_alignment("after reset");
    enable_switch(0);
    rounds = 25;
    for (int round = 0; round < rounds; round++) begin
      host_send(make_frame(HOST, CLASS_BE, 0, 60), CLASS_BE, 8'hFF);
      host_send(make_frame(HOST, CLASS_BE, 0, 100 + 4 * round), CLASS_BE, 8'h01);
      wait_senders();
      deadline = local_now + 10000;
      while (scoreboard.outstanding() > 0 && local_now < deadline)
        wait_cycles(20);
      if (scoreboard.outstanding() > 0) begin
        scoreboard.error($sformatf("round %0d: %s, still queued 10000 cycles after the round", round,
                                   first_outstanding()));
        finish_run(1, 20000.0);
        return;
      end
      wait_cycles(100);
    end

    // after an odd number of launches on ports 1 to 7 a port reset leaves their launch toggles unmatched, and no
    // frame may start on that alone, so each TT frame leaves at its point
    wait_cycles(500);
    @(posedge clk_port);
    #(port_period / 2.0);
    reset_start = $realtime;
    rst_port_n = 1'b0;
    scoreboard.reset_window(reset_start, reset_start);
    scoreboard.reset_hit(0, 9'h0FF);
    #(1000.0);
    rst_port_n = 1'b1;
    scoreboard.extend_reset_window($realtime);
    wait_cycles(200);
    reg_expect(REG_LINK, 32'h1, "LINK after the port reset");
    set_flow('h1B1, flow_word('h0FB1, CLASS_TT, 9'h0FF), tt_high(0, 1));
    set_window(0, 0, 300, 900);
    for (int port = 0; port < 8; port++)
      set_point(0, port, port, 'h1B1, 2000 + 200 * port);
    set_register(REG_CYCLE_LEN, 32'd4000);
    set_register(REG_DISPATCH_COUNT, 32'd8);
    enable_switch(1);
    void'(send_at(0, CLASS_TT, 'h0FB1, 60, 1, 500));
    wait_until(cycle_start(2));
    finish_run(1, 20000.0);
    if (scoreboard.tt_frames_sent != 8)
      scoreboard.error($sformatf("%0d TT frames sent after the port reset, expected 8", scoreboard.tt_frames_sent));
  endtask

  // flow state of a TT flow once its frame has left every port of its mask
  task automatic test_state_sent();
    logic [31:0] value;

    check_reset_values();
    check_alignment("after reset");
    set_flow('h172, flow_word('h0F72, CLASS_TT, 9'h040), tt_high(0, 1));
    set_flow('h173, flow_word('h0F73, CLASS_TT, 9'h00C), tt_high(1, 1));
    set_window(0, 0, 300, 900);
    set_window(0, 1, 300, 900);
    set_point(0, 0, 6, 'h172, 2500);
    set_point(0, 1, 2, 'h173, 2600);
    set_point(0, 2, 3, 'h173, 2900);
    set_register(REG_CYCLE_LEN, 32'd4000);
    set_register(REG_DISPATCH_COUNT, 32'd3);
    enable_switch(1);
    void'(send_at(1, CLASS_TT, 'h0F72, 60, 0, 400));
    void'(send_at(4, CLASS_TT, 'h0F73, 60, 0, 500));

    // buffered, then sent
    wait_until(cycle_start(0) + 2000);
    reg_read(FLOW_STATE_BASE + 16'(4 * 'h172), value);
    if (!value[31] || value[30:23] != 8'h40)
      scoreboard.error($sformatf("flow state of entry 370 reads %08h while its frame waits", value));
    reg_read(FLOW_STATE_BASE + 16'(4 * 'h173), value);
    if (!value[31] || value[30:23] != 8'h0C)
      scoreboard.error($sformatf("flow state of entry 371 reads %08h while its frame waits", value));
    wait_until(cycle_start(0) + 3700);
    reg_read(FLOW_STATE_BASE + 16'(4 * 'h172), value);
    if (value[31] || value[30:23] != 0 || value[3:0] != 4'(model.tt_next['h172]))
      scoreboard.error($sformatf("flow state of entry 370 reads %08h after its frame left port 6, %s", value,
                                 "but bit 31 means a frame is buffered"));
    reg_read(FLOW_STATE_BASE + 16'(4 * 'h173), value);
    if (value[31] || value[30:23] != 0 || value[3:0] != 4'(model.tt_next['h173]))
      scoreboard.error($sformatf("flow state of entry 371 reads %08h after its frame left ports 2 and 3, %s", value,
                                 "but bit 31 means a frame is buffered"));
    finish_run(1);
    if (scoreboard.tt_frames_sent != 3)
      scoreboard.error($sformatf("%0d TT frames sent, expected 3", scoreboard.tt_frames_sent));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 13.333;
    if (!$value$plusargs("phase_ps=%d", phase_ps))
      phase_ps = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = test_name == "drift" ? 4000 : test_name == "flow_change" ? 2500 : 1500;
    void'($urandom(seed));

    // the drift run has clk_port 195 ppm slow against clk_core, within the 200 ppm allowed
    if (!$value$plusargs("port_period_ns=%f", port_period))
      port_period = test_name == "drift" ? 20.0034 : 20.0;
    apb_period = 25.0;
    port_phase = real'(phase_ps) / 1000.0;
    clock.core_period = core_period;
    scoreboard = new(model, clock, port_period);
    void'($value$plusargs("errors=%d", scoreboard.error_limit));
    scoreboard.verbose = $test$plusargs("verbose");
    clk_core = 1'b0;
    clk_port = 1'b0;
    clk_apb = 1'b0;
    $display("test %s, clk_core %0.3f ns, clk_port %0.3f ns, clk_apb %0.3f ns, port phase %0.3f ns", test_name,
             core_period, port_period, apb_period, port_phase);
    fork
      run_core_clock(2.0);
      run_port_clock(2.0 + port_phase);
      run_apb_clock(3.1);
    join_none
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        $display("reason: watchdog, the run did not end within %0d us", watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    start_up();
    if (!(test_name inside {"workload", "resets", "rc", "tt_windows", "tt_multicast", "buffer", "pcf", "schedule",
                            "policing", "settings", "horizon", "scan_reset", "host_rate", "search", "state_clear",
                            "state_sent", "drift", "launch", "flow_change", "flow_change_commit"})) begin
      scoreboard.error($sformatf("no test named %s", test_name));
      report();
    end
    started = 1;
  end

  // one process for each run keeps each compiled process small
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "rc") begin
      test_rc();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "tt_windows") begin
      test_tt_windows();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "tt_multicast") begin
      test_tt_multicast();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "buffer") begin
      test_buffer();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "pcf") begin
      test_pcf();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "schedule") begin
      test_schedule();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "policing") begin
      test_policing();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "settings") begin
      test_settings();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "horizon") begin
      test_horizon();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "scan_reset") begin
      test_scan_reset();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "host_rate") begin
      test_host_rate();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "search") begin
      test_search();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "state_clear") begin
      test_state_clear();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "state_sent") begin
      test_state_sent();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "flow_change") begin
      test_flow_change();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "flow_change_commit") begin
      test_flow_change_commit();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "drift") begin
      test_drift();
      report();
    end
  end

  initial begin
    wait (started);
    if (test_name == "launch") begin
      test_launch();
      report();
    end
  end

endmodule
