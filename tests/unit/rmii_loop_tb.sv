`timescale 1ns / 1ps

module rmii_loop_tb;
  import wtts_pkg::*;

  localparam int GAP_CYCLES = 48;

  logic clk_core = 1'b0;
  logic clk_port = 1'b0;
  logic rst_in_n = 1'b0;
  logic port_pin_n = 1'b1;
  logic core_rst_n;
  logic port_early_n;
  logic port_rst_n;
  logic link_up;

  always #6.6665 clk_core = ~clk_core;
  always #10 clk_port = ~clk_port;

  int failures = 0;

  task automatic fail(input string message);
    $display("FAIL %0t %s", $time, message);
    failures = failures + 1;
  endtask

  reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // the port side as the design resets it, seen by the core as link_up
  reset_sync u_port_rst_sync (
    .clk       (clk_port),
    .rst_in_n  (rst_in_n & port_pin_n),
    .test_mode (1'b0),
    .rst_out_n (port_early_n)
  );

  reset_sync u_port_hold_rst_sync (
    .clk       (clk_port),
    .rst_in_n  (port_early_n),
    .test_mode (1'b0),
    .rst_out_n (port_rst_n)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_link_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (port_rst_n),
    .q     (link_up)
  );

  // transmit path: core writer, fifo, launch crossing, transmitter
  logic     txf_wr_en = 1'b0;
  tx_word_t txf_wr_data = '0;
  logic     txf_wr_full;
  logic     txf_wr_empty;
  logic     txf_rd_en;
  tx_word_t txf_rd_data;
  logic     txf_rd_empty;
  logic     launch_toggle = 1'b0;
  logic     launch_pulse;
  logic [1:0] txd;
  logic     tx_en;
  logic     end_toggle;

  cdc_fifo #(
    .WIDTH (36),
    .DEPTH (8)
  ) u_tx_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n),
    .wr_clear (!link_up),
    .wr_en    (txf_wr_en),
    .wr_data  (txf_wr_data),
    .wr_full  (txf_wr_full),
    .wr_empty (txf_wr_empty),
    .rd_clk   (clk_port),
    .rd_rst_n (port_rst_n),
    .rd_clear (1'b0),
    .rd_en    (txf_rd_en),
    .rd_data  (txf_rd_data),
    .rd_empty (txf_rd_empty),
    .scan_en  (1'b0)
  );

  toggle_sync #(
    .PRIME (1'b1)
  ) u_launch_sync (
    .clk    (clk_port),
    .rst_n  (port_rst_n),
    .toggle (launch_toggle),
    .pulse  (launch_pulse)
  );

  rmii_tx u_rmii_tx (
    .clk        (clk_port),
    .rst_n      (port_rst_n),
    .launch     (launch_pulse),
    .fifo_rd_en (txf_rd_en),
    .fifo_data  (txf_rd_data),
    .fifo_empty (txf_rd_empty),
    .txd        (txd),
    .tx_en      (tx_en),
    .end_toggle (end_toggle)
  );

  // the wire, with a bit flip or a directly driven frame in place of the transmitter
  logic       inject = 1'b0;
  logic [1:0] inject_rxd = 2'b00;
  logic       inject_crs_dv = 1'b0;
  logic       inject_rx_er = 1'b0;
  logic [1:0] flip = 2'b00;
  logic [1:0] rxd;
  logic       crs_dv;
  logic       rx_er;

  assign rxd = inject ? inject_rxd : (txd ^ flip);
  assign crs_dv = inject ? inject_crs_dv : tx_en;
  assign rx_er = inject_rx_er;

  // receive path: receiver, fifo and delimiter crossing to the core
  logic     rxf_wr_en;
  rx_word_t rxf_wr_data;
  logic     rxf_wr_full;
  logic     rxf_rd_en = 1'b0;
  rx_word_t rxf_rd_data;
  logic     rxf_rd_empty;
  logic     sfd_toggle;
  logic     sfd_pulse;

  rmii_rx u_rmii_rx (
    .clk        (clk_port),
    .rst_n      (port_rst_n),
    .rxd        (rxd),
    .crs_dv     (crs_dv),
    .rx_er      (rx_er),
    .fifo_wr_en (rxf_wr_en),
    .fifo_data  (rxf_wr_data),
    .fifo_full  (rxf_wr_full),
    .sfd_toggle (sfd_toggle)
  );

  cdc_fifo #(
    .WIDTH (36),
    .DEPTH (8)
  ) u_rx_fifo (
    .wr_clk   (clk_port),
    .wr_rst_n (port_rst_n),
    .wr_clear (1'b0),
    .wr_en    (rxf_wr_en),
    .wr_data  (rxf_wr_data),
    .wr_full  (rxf_wr_full),
    .wr_empty (),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .rd_clear (!link_up),
    .rd_en    (rxf_rd_en),
    .rd_data  (rxf_rd_data),
    .rd_empty (rxf_rd_empty),
    .scan_en  (1'b0)
  );

  toggle_sync u_sfd_sync (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .toggle (sfd_toggle),
    .pulse  (sfd_pulse)
  );

  // reference crc, reflected
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ value[i]) begin
        next = (next >> 1) ^ 32'hEDB8_8320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // expected frames at the core side of the receiver
  logic [7:0] expect_bytes [$];
  int         expect_length [$];
  bit         expect_err [$];
  int         frames_received = 0;
  int         sfd_pulses = 0;

  // expected frames on the transmit pins
  logic [7:0] wire_bytes [$];
  int         wire_length [$];
  bit         wire_abort [$];
  int         frames_on_wire = 0;

  // core writer into the transmit fifo
  tx_word_t tx_queue [$];

  always @(posedge clk_core) begin
    if (core_rst_n && !link_up) begin
      tx_queue.delete();
      txf_wr_en <= 1'b0;
    end else if (core_rst_n) begin
      if (txf_wr_en && !txf_wr_full) begin
        void'(tx_queue.pop_front());
      end
      if (tx_queue.size() > 0) begin
        txf_wr_en <= 1'b1;
        txf_wr_data <= tx_queue[0];
      end else begin
        txf_wr_en <= 1'b0;
      end
    end
  end

  // core reader of the receive fifo
  bit         rx_read = 1'b1;
  logic [7:0] rx_frame [$];

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      // a port reset returns the toggle to 0, a pulse while the link is down
      if (sfd_pulse && link_up) begin
        sfd_pulses = sfd_pulses + 1;
      end
      if (rxf_rd_en && !rxf_rd_empty) begin
        for (int i = 0; i <= (rxf_rd_data.last ? int'(rxf_rd_data.nbytes) : 3); i++) begin
          rx_frame.push_back(rxf_rd_data.data[8*i +: 8]);
        end
        if (rxf_rd_data.last) begin
          check_received(rxf_rd_data.err);
          rx_frame.delete();
        end
      end
      rxf_rd_en <= rx_read;
    end
  end

  task automatic check_received(input bit err);
    int  length;
    bit  expected_err;
    frames_received = frames_received + 1;
    if (expect_length.size() == 0) begin
      fail($sformatf("unexpected frame of %0d bytes", rx_frame.size()));
      return;
    end
    length = expect_length.pop_front();
    expected_err = expect_err.pop_front();
    if (err != expected_err) begin
      fail($sformatf("frame %0d err %0d expected %0d", frames_received, err, expected_err));
    end
    if (!expected_err && rx_frame.size() != length) begin
      fail($sformatf("frame %0d has %0d bytes, expected %0d", frames_received, rx_frame.size(), length));
    end
    for (int i = 0; i < length; i++) begin
      logic [7:0] value;
      value = expect_bytes.pop_front();
      if (!expected_err && i < rx_frame.size() && rx_frame[i] !== value) begin
        fail($sformatf("frame %0d byte %0d is %h, expected %h", frames_received, i, rx_frame[i], value));
      end
    end
  endtask

  // transmit pins: framing, fcs, gap and launch latency
  logic [1:0] wire_dibits [$];
  logic       tx_en_last = 1'b0;
  int         idle_run = 0;
  int         last_gap = 0;
  bit         launch_check = 1'b1;
  bit         start_due = 1'b0;
  int         launches = 0;
  int         frames_started = 0;
  logic       end_last = 1'b0;
  bit         end_flipped = 1'b0;

  // every frame starts on a launch of its own, and the end toggle flips with
  // the last fcs dibit
  always @(posedge clk_port) begin
    if (!port_rst_n) begin
      end_last = end_toggle;
      start_due <= 1'b0;
    end else begin
      if (start_due && !tx_en) begin
        fail("launch did not start the frame on the next edge");
      end
      start_due <= launch_check && launch_pulse && !tx_en && (idle_run + 1 >= GAP_CYCLES);
      if (end_flipped && tx_en) begin
        fail("end toggle flipped before the last dibit");
      end
      if (tx_en_last && !tx_en && !end_flipped) begin
        fail("frame ended without its end toggle");
      end
      end_flipped = end_toggle != end_last;
      if (end_flipped && !tx_en) begin
        fail("end toggle flipped outside a frame");
      end
      end_last = end_toggle;
      if (tx_en) begin
        if (!tx_en_last) begin
          frames_started = frames_started + 1;
          if (frames_started > launches) begin
            fail($sformatf("frame %0d started with %0d launches given", frames_started, launches));
          end
          last_gap = idle_run;
          if (frames_on_wire > 0 && idle_run < GAP_CYCLES) begin
            fail($sformatf("gap of %0d cycles", idle_run));
          end
        end
        wire_dibits.push_back(txd);
        idle_run = 0;
      end else begin
        idle_run = idle_run + 1;
        if (tx_en_last) begin
          check_wire();
          wire_dibits.delete();
        end
      end
      tx_en_last <= tx_en;
    end
  end

  task automatic check_wire();
    logic [7:0]  frame [$];
    logic [31:0] crc;
    int          length;
    bit          aborted;
    frames_on_wire = frames_on_wire + 1;
    if (wire_dibits.size() % 4 != 0) begin
      fail($sformatf("wire frame of %0d dibits", wire_dibits.size()));
      return;
    end
    for (int i = 0; i < wire_dibits.size(); i += 4) begin
      frame.push_back({wire_dibits[i+3], wire_dibits[i+2], wire_dibits[i+1], wire_dibits[i]});
    end
    for (int i = 0; i < 8; i++) begin
      if (frame[i] != ((i == 7) ? 8'hD5 : 8'h55)) begin
        fail($sformatf("preamble byte %0d is %h", i, frame[i]));
      end
    end
    if (wire_length.size() == 0) begin
      fail("unexpected frame on the wire");
      return;
    end
    length = wire_length.pop_front();
    aborted = wire_abort.pop_front();
    if (frame.size() != length + 12) begin
      fail($sformatf("wire frame of %0d bytes, expected %0d", frame.size() - 12, length));
    end
    crc = '1;
    for (int i = 8; i < frame.size(); i++) begin
      crc = crc_byte(crc, frame[i]);
    end
    if ((crc == 32'hDEBB_20E3) == aborted) begin
      fail($sformatf("wire fcs residue %h for a frame with abort %0d", crc, aborted));
    end
    for (int i = 0; i < length; i++) begin
      logic [7:0] value;
      value = wire_bytes.pop_front();
      if (i + 8 < frame.size() && frame[i+8] != value) begin
        fail($sformatf("wire byte %0d is %h, expected %h", i, frame[i+8], value));
      end
    end
  endtask

  // delimiter toggle one edge after the edge that samples the delimiter's last dibit
  logic [1:0] sampled_rxd = 2'b00;
  logic       sampled_crs_dv = 1'b0;
  bit         in_frame = 1'b0;
  bit         sfd_history [2] = '{1'b0, 1'b0};
  logic       toggle_sample = 1'b0;
  int         sfd_seen = 0;

  always @(posedge clk_port) begin
    bit sfd_now;
    if (!port_rst_n) begin
      toggle_sample = sfd_toggle;
    end else begin
      sfd_now = !in_frame && crs_dv && rxd == 2'b11 && sampled_crs_dv && sampled_rxd == 2'b01;
      if (sfd_now) begin
        sfd_seen = sfd_seen + 1;
      end
      in_frame = crs_dv && (in_frame || sfd_now);
      if ((sfd_toggle != toggle_sample) != sfd_history[1]) begin
        fail("sfd_toggle not one cycle after the delimiter");
      end
      sfd_history[1] = sfd_history[0];
      sfd_history[0] = sfd_now;
      toggle_sample = sfd_toggle;
      sampled_rxd = rxd;
      sampled_crs_dv = crs_dv;
    end
  end

  // frame building
  logic [7:0] payload [$];

  task automatic make_payload(input int length, input int seed);
    payload.delete();
    for (int i = 0; i < length; i++) begin
      payload.push_back(8'((i * 37 + seed * 11 + (i >> 3)) ^ seed));
    end
  endtask

  task automatic queue_words(input int first_word, input int word_count);
    int length;
    length = payload.size();
    for (int w = first_word; w < first_word + word_count; w++) begin
      tx_word_t word;
      word.first = (w == 0);
      word.last = (4 * w + 4 >= length);
      word.nbytes = word.last ? 2'(length - 4 * w - 1) : 2'd3;
      word.data = '0;
      for (int k = 0; k < 4 && 4 * w + k < length; k++) begin
        word.data[8*k +: 8] = payload[4*w+k];
      end
      tx_queue.push_back(word);
    end
  endtask

  task automatic expect_received(input bit err);
    expect_err.push_back(err);
    expect_length.push_back(payload.size());
    foreach (payload[i]) begin
      expect_bytes.push_back(payload[i]);
    end
  endtask

  task automatic expect_wire(input int bytes_sent, input bit aborted);
    wire_length.push_back(bytes_sent);
    wire_abort.push_back(aborted);
    for (int i = 0; i < bytes_sent; i++) begin
      wire_bytes.push_back(payload[i]);
    end
  endtask

  task automatic expect_frame(input bit err, input int bytes_sent, input bit aborted);
    expect_received(err);
    expect_wire(bytes_sent, aborted);
  endtask

  task automatic launch();
    @(negedge clk_core);
    launch_toggle = ~launch_toggle;
    launches = launches + 1;
  endtask

  task automatic wait_head();
    while (txf_rd_empty) begin
      @(posedge clk_port);
    end
    repeat (2) @(posedge clk_port);
  endtask

  task automatic wait_idle();
    do begin
      @(posedge clk_port);
    end while (tx_en || idle_run < GAP_CYCLES + 4 || tx_queue.size() > 0 || !txf_rd_empty);
  endtask

  task automatic send(input int length, input int seed);
    make_payload(length, seed);
    expect_frame(length < 60 || length > 1514, length, 1'b0);
    queue_words(0, (length + 3) / 4);
    wait_head();
    launch();
    wait_idle();
  endtask

  task automatic drive_dibits(input logic [1:0] dibits [$], input int error_at);
    foreach (dibits[i]) begin
      @(negedge clk_port);
      inject = 1'b1;
      inject_crs_dv = 1'b1;
      inject_rxd = dibits[i];
      inject_rx_er = (i == error_at);
    end
    @(negedge clk_port);
    inject_crs_dv = 1'b0;
    inject_rxd = 2'b00;
    inject_rx_er = 1'b0;
    repeat (GAP_CYCLES) @(negedge clk_port);
    inject = 1'b0;
  endtask

  // preamble dibits, the payload, odd dibits covered by the fcs, the fcs, then
  // odd dibits after it
  task automatic drive_raw(input int leading_zero, input int preamble, input int odd_before_fcs,
                           input int odd_after_fcs, input int error_at);
    logic [1:0]  dibits [$];
    logic [31:0] crc;
    int          covered_from;
    for (int i = 0; i < leading_zero; i++) begin
      dibits.push_back(2'b00);
    end
    for (int i = 0; i < preamble; i++) begin
      dibits.push_back(2'b01);
    end
    dibits.push_back(2'b11);
    covered_from = dibits.size();
    foreach (payload[i]) begin
      for (int k = 0; k < 4; k++) begin
        dibits.push_back(payload[i][2*k +: 2]);
      end
    end
    for (int i = 0; i < odd_before_fcs; i++) begin
      dibits.push_back(2'b10);
    end
    crc = '1;
    for (int i = covered_from; i < dibits.size(); i++) begin
      for (int k = 0; k < 2; k++) begin
        if (crc[0] ^ dibits[i][k]) begin
          crc = (crc >> 1) ^ 32'hEDB8_8320;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      dibits.push_back(~crc[2*i +: 2]);
    end
    for (int i = 0; i < odd_after_fcs; i++) begin
      dibits.push_back(2'b10);
    end
    drive_dibits(dibits, error_at);
  endtask

  logic [1:0] no_delimiter [$];

  initial begin
    int frames_before;

    repeat (3) @(negedge clk_port);
    rst_in_n = 1'b1;
    repeat (8) @(posedge clk_port);

    // lengths around both limits and tiny frames
    send(60, 1);
    send(61, 2);
    send(62, 3);
    send(63, 4);
    send(64, 5);
    send(127, 6);
    send(1514, 7);
    send(59, 8);
    send(1515, 9);
    send(1, 10);
    send(4, 11);
    send(5, 12);

    // a launch during a frame is held and starts right after the gap
    make_payload(200, 13);
    expect_frame(1'b0, 200, 1'b0);
    queue_words(0, 50);
    make_payload(90, 14);
    expect_frame(1'b0, 90, 1'b0);
    queue_words(0, 23);
    wait_head();
    launch();
    repeat (300) @(posedge clk_port);
    launch();
    wait_idle();
    if (last_gap != GAP_CYCLES) begin
      fail($sformatf("held launch started after a gap of %0d", last_gap));
    end

    // a launch with nothing at the head waits for its first word
    frames_before = frames_on_wire;
    launch_check = 1'b0;
    launch();
    repeat (200) @(posedge clk_port);
    if (frames_on_wire != frames_before || tx_en) begin
      fail("launch without a first word started a frame");
    end
    make_payload(70, 15);
    expect_frame(1'b0, 70, 1'b0);
    queue_words(0, 18);
    wait (!txf_rd_empty);
    repeat (3) @(posedge clk_port);
    if (!tx_en) begin
      fail("held launch did not start the frame when its first word arrived");
    end
    wait_idle();

    // a launch that flips with the push of the first word, or a core cycle
    // later, at each phase of the two clocks
    launch_check = 1'b0;
    for (int phase = 0; phase < 6; phase++) begin
      frames_before = frames_started;
      @(posedge clk_port);
      #(phase * 3ns);
      make_payload(64 + phase, 30 + phase);
      expect_frame(1'b0, 64 + phase, 1'b0);
      queue_words(0, 16 + (phase + 3) / 4);
      @(posedge clk_core iff (txf_wr_en && !txf_wr_full && txf_wr_data.first));
      repeat (phase % 2) @(posedge clk_core);
      launch_toggle <= ~launch_toggle;
      launches = launches + 1;
      repeat (200) @(posedge clk_port);
      if (frames_started != frames_before + 1) begin
        fail($sformatf("launch with the first word's push at phase %0d lost", phase));
      end
      wait_idle();
    end
    launch_check = 1'b1;

    // a port reset alone with the core's launch toggle at 1 makes no launch
    if (!launch_toggle) begin
      send(70, 15);
    end
    frames_before = frames_on_wire;
    @(posedge clk_port);
    #3ns;
    port_pin_n = 1'b0;
    #5ns;
    port_pin_n = 1'b1;
    wait (!link_up);
    wait (link_up);
    make_payload(72, 24);
    expect_frame(1'b0, 72, 1'b0);
    queue_words(0, 18);
    repeat (300) @(posedge clk_port);
    if (frames_on_wire != frames_before || tx_en) begin
      fail("a port reset made a launch");
    end
    launch();
    wait_idle();
    if (frames_on_wire != frames_before + 1) begin
      fail("no frame after the port reset");
    end
    send(70, 15);

    // fifo underrun ends the frame with a bad fcs, and the rest is dropped
    make_payload(100, 16);
    expect_frame(1'b1, 12, 1'b1);
    queue_words(0, 3);
    wait_head();
    launch();
    wait_idle();
    queue_words(3, 22);
    repeat (100) @(posedge clk_port);
    send(66, 17);

    // a frame abandoned after three words is cut at the next frame's first word
    make_payload(100, 22);
    expect_frame(1'b1, 12, 1'b1);
    queue_words(0, 3);
    make_payload(75, 23);
    expect_frame(1'b0, 75, 1'b0);
    queue_words(0, 19);
    wait_head();
    launch();
    repeat (300) @(posedge clk_port);
    launch();
    wait_idle();

    // a flipped bit on the wire
    make_payload(80, 18);
    expect_frame(1'b1, 80, 1'b0);
    queue_words(0, 20);
    wait_head();
    launch();
    repeat (32 + 4 * 40) @(negedge clk_port);
    flip = 2'b01;
    @(negedge clk_port);
    flip = 2'b00;
    wait_idle();

    // receiver alone: short preamble, leading zeros, rx_er, odd endings
    make_payload(64, 19);
    expect_received(1'b0);
    drive_raw(0, 1, 0, 0, -1);
    expect_received(1'b0);
    drive_raw(5, 27, 0, 0, -1);
    expect_received(1'b0);
    drive_raw(0, 31, 0, 0, 10);
    expect_received(1'b1);
    drive_raw(0, 31, 0, 0, 40);
    expect_received(1'b1);
    drive_raw(0, 31, 0, 1, -1);
    expect_received(1'b1);
    drive_raw(0, 31, 0, 3, -1);
    expect_received(1'b1);
    drive_raw(0, 31, 1, 0, -1);
    expect_received(1'b1);
    drive_raw(0, 31, 3, 0, -1);

    // carrier without a delimiter gives no frame
    no_delimiter.delete();
    for (int i = 0; i < 40; i++) begin
      no_delimiter.push_back((i < 4) ? 2'b00 : 2'b01);
    end
    drive_dibits(no_delimiter, -1);

    // a full receive fifo loses words, and the final word waits and has err
    rx_read = 1'b0;
    make_payload(200, 20);
    expect_frame(1'b1, 200, 1'b0);
    queue_words(0, 50);
    wait_head();
    launch();
    wait_idle();
    rx_read = 1'b1;
    send(68, 21);

    repeat (100) @(posedge clk_core);
    if (expect_length.size() != 0 || wire_length.size() != 0) begin
      fail($sformatf("%0d frames not received, %0d not sent", expect_length.size(), wire_length.size()));
    end
    if (sfd_pulses != sfd_seen || sfd_seen != frames_received) begin
      fail($sformatf("%0d delimiters on the wire, %0d pulses, %0d frames", sfd_seen, sfd_pulses, frames_received));
    end
    if (failures == 0) begin
      $display("PASS %0d frames", frames_received);
    end else begin
      $display("FAIL %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
