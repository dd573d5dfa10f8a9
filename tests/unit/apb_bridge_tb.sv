`timescale 1ns / 1ps

module apb_bridge_tb;

  import wtts_pkg::*;

  logic clk_apb = 1'b0;
  logic clk_core = 1'b0;
  logic rst_apb_n = 1'b0;
  logic rst_core_n = 1'b0;

  always #12.5 clk_apb = ~clk_apb;
  always #6.6665 clk_core = ~clk_core;

  int failures = 0;
  int checks = 0;

  // resets as in the top, each side on its own
  logic apb_rst_n;
  logic core_rst_n;

  reset_sync u_apb_rst_sync (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // apb master signals
  logic [15:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // bridge to registers
  logic        closed;
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        done;
  logic        err;
  logic [31:0] rdata;

  apb_bridge u_apb_bridge (
    .clk_apb           (clk_apb),
    .apb_rst_n         (apb_rst_n),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .closed            (closed),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .done              (done),
    .err               (err),
    .rdata             (rdata)
  );

  // registers and their surroundings
  logic        tb_req;
  logic        tb_write;
  logic [13:0] tb_addr;
  logic [31:0] tb_wdata;
  logic        tb_ack = 1'b0;
  logic        tb_err = 1'b0;
  logic [31:0] tb_rdata = '0;
  logic        tables_busy = 1'b0;
  logic [31:0] now = '0;
  logic [31:0] sync_time = 32'h1234_0000;
  logic [31:0] cycle_start = 32'hCAFE_0000;
  logic        active_half = 1'b1;
  logic        link_up = 1'b1;
  logic [7:0]  port_blocked = 8'h5A;
  logic [7:0]  cells_free = 8'd191;

  logic [7:0]  port_enable;
  logic        switch_enable;
  logic        schedule_enable;
  logic [31:0] ct_marker;
  logic [8:0]  be_mask [PORTS];
  logic [19:0] cycle_len;
  logic [15:0] offset_step;
  logic        offset_step_valid;
  logic        half_request;
  logic [7:0]  dispatch_count [2];
  logic [15:0] rc_tolerance;
  logic [7:0]  window_widen;
  logic [3:0]  guard_threshold;
  logic [7:0]  guard_clear;
  logic [7:0]  reserve;
  logic [7:0]  be_quota;
  logic [15:0] host_stall;
  logic [23:0] pcf_delay;

  logic [7:0]  ev_rx_frame;
  logic [7:0]  ev_rx_error;
  logic [7:0]  ev_rx_drop;
  logic [7:0]  ev_rx_cut;
  logic [7:0]  ev_tx_frame;
  logic [7:0]  ev_tx_release;
  logic [7:0]  ev_tt_overlong;
  logic [7:0]  ev_violation;
  logic [7:0]  ev_block = '0;
  logic        ev_host_rx_frame = 1'b0;
  logic        ev_host_rx_drop = 1'b0;
  logic        ev_host_tx_frame = 1'b0;
  logic        ev_host_tx_release = 1'b0;
  logic        ev_enq_drop = 1'b0;
  logic        host_irq;

  registers u_registers (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .done               (done),
    .err                (err),
    .rdata              (rdata),
    .tb_req             (tb_req),
    .tb_write           (tb_write),
    .tb_addr            (tb_addr),
    .tb_wdata           (tb_wdata),
    .tb_ack             (tb_ack),
    .tb_err             (tb_err),
    .tb_rdata           (tb_rdata),
    .tables_busy        (tables_busy),
    .now                (now),
    .sync_time          (sync_time),
    .cycle_start        (cycle_start),
    .active_half        (active_half),
    .link_up            (link_up),
    .port_blocked       (port_blocked),
    .cells_free         (cells_free),
    .port_enable        (port_enable),
    .switch_enable      (switch_enable),
    .schedule_enable    (schedule_enable),
    .ct_marker          (ct_marker),
    .be_mask            (be_mask),
    .cycle_len          (cycle_len),
    .offset_step        (offset_step),
    .offset_step_valid  (offset_step_valid),
    .half_request       (half_request),
    .dispatch_count     (dispatch_count),
    .rc_tolerance       (rc_tolerance),
    .window_widen       (window_widen),
    .guard_threshold    (guard_threshold),
    .guard_clear        (guard_clear),
    .reserve            (reserve),
    .be_quota           (be_quota),
    .host_stall         (host_stall),
    .pcf_delay          (pcf_delay),
    .ev_rx_frame        (ev_rx_frame),
    .ev_rx_error        (ev_rx_error),
    .ev_rx_drop         (ev_rx_drop),
    .ev_rx_cut          (ev_rx_cut),
    .ev_tx_frame        (ev_tx_frame),
    .ev_tx_release      (ev_tx_release),
    .ev_tt_overlong     (ev_tt_overlong),
    .ev_violation       (ev_violation),
    .ev_block           (ev_block),
    .ev_host_rx_frame   (ev_host_rx_frame),
    .ev_host_rx_drop    (ev_host_rx_drop),
    .ev_host_tx_frame   (ev_host_tx_frame),
    .ev_host_tx_release (ev_host_tx_release),
    .ev_enq_drop        (ev_enq_drop),
    .host_irq           (host_irq)
  );

  always @(posedge clk_core) begin
    now <= now + 32'd1;
  end

  // table model, answers after table_delay cycles and fails the holes
  int          table_delay = 3;
  int          table_wait = 0;
  int          table_accesses = 0;
  logic [31:0] table_memory [16384];
  logic        table_active = 1'b0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tb_ack <= 1'b0;
      table_active <= 1'b0;
    end else begin
      tb_ack <= 1'b0;
      if (tb_req & ~table_active & ~tb_ack) begin
        table_active <= 1'b1;
        table_wait <= table_delay;
      end else if (table_active & (table_wait > 1)) begin
        table_wait <= table_wait - 1;
      end else if (table_active) begin
        table_active <= 1'b0;
        tb_ack <= 1'b1;
        table_accesses <= table_accesses + 1;
        if ((tb_addr >= 14'h1600) & (tb_addr < 14'h1800)) begin
          tb_err <= 1'b1;
          tb_rdata <= '0;
        end else begin
          tb_err <= 1'b0;
          tb_rdata <= table_memory[tb_addr];
          if (tb_write) begin
            table_memory[tb_addr] <= tb_wdata;
          end
        end
      end
    end
  end

  // interface properties
  logic        req_last = 1'b0;
  logic [48:0] req_payload_last;
  logic        tb_req_last = 1'b0;
  logic [46:0] tb_payload_last;

  always @(posedge clk_core) begin
    req_last <= req;
    req_payload_last <= {req_write, req_addr, req_wdata};
    tb_req_last <= tb_req;
    tb_payload_last <= {tb_write, tb_addr, tb_wdata};
    if (req & req_last & ({req_write, req_addr, req_wdata} != req_payload_last)) begin
      $display("FAIL: req payload changed while req was high");
      failures++;
    end
    if (tb_req & tb_req_last & ({tb_write, tb_addr, tb_wdata} != tb_payload_last)) begin
      $display("FAIL: tb payload changed while tb_req was high");
      failures++;
    end
    if (tb_req & ~tb_req_last & tables_busy) begin
      $display("FAIL: tb_req raised while the tables were busy");
      failures++;
    end
  end

  // bridge signals that running registers read move only at the edges of
  // their own clock, whatever the reset of the other side does
  realtime     core_edge = -1.0;
  realtime     apb_edge = -1.0;
  int          stray_changes = 0;

  always @(posedge clk_core) begin
    core_edge = $realtime;
  end

  always @(posedge clk_apb) begin
    apb_edge = $realtime;
  end

  always @(req or closed or u_apb_bridge.req_seen) begin
    if ((core_rst_n === 1'b1) && ($realtime != core_edge)) begin
      if (stray_changes < 5) begin
        $display("FAIL: core side of the bridge moved at %0t between core clock edges", $realtime);
      end
      stray_changes++;
      failures++;
    end
  end

  always @(u_apb_bridge.apb_req or u_apb_bridge.ack_seen or u_apb_bridge.core_down_seen) begin
    if ((apb_rst_n === 1'b1) && ($realtime != apb_edge)) begin
      if (stray_changes < 5) begin
        $display("FAIL: apb side of the bridge moved at %0t between apb clock edges", $realtime);
      end
      stray_changes++;
      failures++;
    end
  end

  // metastability, where a first stage takes a changed input one edge late
  bit late_capture = 1'b0;
  int late_captures = 0;

`define LATE_CAPTURE(SYNC, CLOCK) \
  logic SYNC``_held; \
  always @(negedge CLOCK) begin \
    release u_apb_bridge.SYNC.stage1_reg; \
    if (late_capture && u_apb_bridge.SYNC.rst_n && \
        (u_apb_bridge.SYNC.d != u_apb_bridge.SYNC.stage1_reg) && ($urandom_range(1) == 0)) begin \
      SYNC``_held = u_apb_bridge.SYNC.stage1_reg; \
      force u_apb_bridge.SYNC.stage1_reg = SYNC``_held; \
      late_captures++; \
    end \
  end

  `LATE_CAPTURE(u_ack_sync, clk_apb)
  `LATE_CAPTURE(u_down_sync, clk_apb)
  `LATE_CAPTURE(u_closed_sync, clk_apb)
  `LATE_CAPTURE(u_req_sync, clk_core)
  `LATE_CAPTURE(u_link_sync, clk_core)

  // pulse watchers
  int          offset_pulses = 0;
  logic [15:0] offset_seen;
  realtime     offset_time;
  realtime     reset_time = 1.0e18;
  int          offset_late = 0;
  int          guard_pulses = 0;
  logic [7:0]  guard_seen;

  always @(posedge clk_core) begin
    if (offset_step_valid) begin
      offset_pulses <= offset_pulses + 1;
      offset_seen <= offset_step;
      offset_time <= $realtime;
      if ($realtime > reset_time) begin
        offset_late <= offset_late + 1;
      end
    end
    if (guard_clear != '0) begin
      guard_pulses <= guard_pulses + 1;
      guard_seen <= guard_clear;
    end
  end

  // apb master
  logic [31:0] read_data;
  logic        read_error;
  int          access_cycles;

  realtime     access_start;

  task automatic apb_begin(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_apb);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge clk_apb);
    #1;
    penable = 1'b1;
    access_start = $realtime;
  endtask

  task automatic apb_end();
    @(posedge clk_apb);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_finish();
    forever begin
      @(negedge clk_apb);
      if (pready) begin
        break;
      end
      if ($realtime - access_start > 75000.0) begin
        $display("FAIL: access to %h never ended", paddr);
        failures++;
        break;
      end
    end
    access_cycles = int'(($realtime - access_start - 12.5) / 25.0) + 1;
    read_data = prdata;
    read_error = pslverr;
  endtask

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    apb_begin(write, address, data);
    apb_finish();
    apb_end();
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      $display("FAIL: %s is %h, expected %h", what, seen, expected);
      failures++;
    end
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    check($sformatf("error of write %h", address), {31'd0, read_error}, 32'd0);
    if (access_cycles < 4) begin
      $display("FAIL: write %h took %0d access cycles", address, access_cycles);
      failures++;
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    apb_access(1'b0, address, 32'd0);
    check($sformatf("error of read %h", address), {31'd0, read_error}, 32'd0);
    check($sformatf("read %h", address), read_data, expected);
    if (access_cycles < 4) begin
      $display("FAIL: read %h took %0d access cycles", address, access_cycles);
      failures++;
    end
  endtask

  task automatic access_error(input logic write, input logic [15:0] address);
    apb_access(write, address, 32'hFFFF_FFFF);
    check($sformatf("error of access %h", address), {31'd0, read_error}, 32'd1);
  endtask

  // port events, by counter offset within the port
  localparam int RX_FRAME = 0;
  localparam int RX_DROP = 2;
  localparam int RX_CUT = 3;
  localparam int TX_RELEASE = 5;
  localparam int VIOLATION = 7;
  localparam int BLOCK = 8;

  logic [7:0] port_event [8];

  assign ev_rx_frame = port_event[0];
  assign ev_rx_error = port_event[1];
  assign ev_rx_drop = port_event[2];
  assign ev_rx_cut = port_event[3];
  assign ev_tx_frame = port_event[4];
  assign ev_tx_release = port_event[5];
  assign ev_tt_overlong = port_event[6];
  assign ev_violation = port_event[7];

  initial begin
    for (int k = 0; k < 8; k++) begin
      port_event[k] = '0;
    end
  end

  task automatic pulse_event(input int kind, input int port, input int count);
    repeat (count) begin
      @(posedge clk_core);
      #1;
      if (kind == BLOCK) begin
        ev_block[port] = 1'b1;
      end else begin
        port_event[kind][port] = 1'b1;
      end
      @(posedge clk_core);
      #1;
      if (kind == BLOCK) begin
        ev_block[port] = 1'b0;
      end else begin
        port_event[kind][port] = 1'b0;
      end
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  // identity and reset values
  task automatic test_reset_values();
    read_expect(16'h0000, 32'h57A5_0001);
    read_expect(16'h0004, 32'd0);
    read_expect(16'h0018, 32'd4);
    read_expect(16'h001C, 32'h0300_0000);
    read_expect(16'h0020, 32'd75000);
    read_expect(16'h0030, 32'd32);
    read_expect(16'h0034, 32'd4);
    read_expect(16'h0038, {8'd0, 8'd191, 8'd160, 8'd32});
    read_expect(16'h003C, 32'd0);
    read_expect(16'h0040, 32'd7500);
    read_expect(16'h0048, 32'h1234_0000);
    read_expect(16'h004C, 32'hCAFE_0000);
    read_expect(16'h0050, 32'd1);
    read_expect(16'h0014, 32'h0000_005A);
    read_expect(16'h0028, 32'h0000_0001);
    read_expect(16'h0003, 32'h57A5_0001);
  endtask

  // local time moves
  task automatic test_local_time();
    apb_access(1'b0, 16'h0044, 32'd0);
    if ((read_data == 32'd0) | (read_data > now)) begin
      $display("FAIL: local time read %h against %h", read_data, now);
      failures++;
    end
  endtask

  // configuration write and read back, with the outputs
  task automatic test_configuration();
    write_ok(16'h0004, 32'hFFFF_FFFF);
    read_expect(16'h0004, 32'd3);
    check("switch_enable", {31'd0, switch_enable}, 32'd1);
    check("schedule_enable", {31'd0, schedule_enable}, 32'd1);
    write_ok(16'h0008, 32'h0000_01A5);
    read_expect(16'h0008, 32'h0000_00A5);
    check("port_enable", {24'd0, port_enable}, 32'hA5);
    write_ok(16'h001C, 32'h1122_3344);
    read_expect(16'h001C, 32'h1122_3344);
    check("ct_marker", ct_marker, 32'h1122_3344);
    write_ok(16'h0020, 32'hFFF1_2345);
    read_expect(16'h0020, 32'h0001_2345);
    check("cycle_len", {12'd0, cycle_len}, 32'h0001_2345);
    write_ok(16'h0028, 32'h0000_0100);
    read_expect(16'h0028, 32'h0000_0101);
    check("half_request", {31'd0, half_request}, 32'd1);
    write_ok(16'h002C, 32'h0000_8040);
    read_expect(16'h002C, 32'h0000_8040);
    check("dispatch_count 0", {24'd0, dispatch_count[0]}, 32'h40);
    check("dispatch_count 1", {24'd0, dispatch_count[1]}, 32'h80);
    write_ok(16'h0038, 32'hFFFF_1020);
    read_expect(16'h0038, {8'd0, 8'd191, 8'h10, 8'h20});
    check("reserve", {24'd0, reserve}, 32'h20);
    check("be_quota", {24'd0, be_quota}, 32'h10);
    write_ok(16'h0040, 32'hFF12_3456);
    read_expect(16'h0040, 32'h0012_3456);
    check("pcf_delay", {8'd0, pcf_delay}, 32'h0012_3456);
    write_ok(16'h003C, 32'h0001_0203);
    read_expect(16'h003C, 32'h0000_0203);
    check("host_stall", {16'd0, host_stall}, 32'h0203);
    write_ok(16'h0000, 32'h0);
    read_expect(16'h0000, 32'h57A5_0001);
    for (int p = 0; p < PORTS; p++) begin
      write_ok(16'h0080 + 16'(4 * p), 32'h0000_0100 | p);
    end
    for (int p = 0; p < PORTS; p++) begin
      read_expect(16'h0080 + 16'(4 * p), 32'h0000_0100 | p);
      check("be_mask", {23'd0, be_mask[p]}, 32'h0000_0100 | p);
    end
  endtask

  // write pulses
  task automatic test_write_pulses();
    write_ok(16'h0024, 32'h0000_FFF0);
    core_cycles(4);
    check("offset pulses", offset_pulses, 1);
    check("offset step", {16'd0, offset_seen}, 32'h0000_FFF0);
    read_expect(16'h0024, 32'h0000_FFF0);
    write_ok(16'h0014, 32'h0000_0081);
    core_cycles(4);
    check("guard pulses", guard_pulses, 1);
    check("guard clear", {24'd0, guard_seen}, 32'h81);
  endtask

  // interrupt
  task automatic test_interrupt();
    pulse_event(RX_CUT, 3, 1);
    pulse_event(BLOCK, 6, 1);
    core_cycles(3);
    check("host_irq while disabled", {31'd0, host_irq}, 32'd0);
    read_expect(16'h000C, 32'h0000_0840);
    write_ok(16'h0010, 32'h0000_0800);
    core_cycles(3);
    check("host_irq enabled", {31'd0, host_irq}, 32'd1);
    write_ok(16'h000C, 32'h0000_0800);
    core_cycles(3);
    check("host_irq after clear", {31'd0, host_irq}, 32'd0);
    read_expect(16'h000C, 32'h0000_0040);
    @(posedge clk_core);
    #1;
    ev_enq_drop = 1'b1;
    @(posedge clk_core);
    #1;
    ev_enq_drop = 1'b0;
    read_expect(16'h000C, 32'h0004_0040);
    write_ok(16'h000C, 32'hFFFF_FFFF);
    read_expect(16'h000C, 32'h0000_0000);
  endtask

  // counters
  task automatic test_counters();
    pulse_event(RX_FRAME, 2, 5);
    pulse_event(VIOLATION, 7, 3);
    pulse_event(TX_RELEASE, 0, 2);
    read_expect(16'h0140, 32'd5);
    read_expect(16'h01FC, 32'd3);
    read_expect(16'h0114, 32'd2);
    read_expect(16'h0100, 32'd0);
    write_ok(16'h0140, 32'hFFFF_FFFF);
    read_expect(16'h0140, 32'd0);
    read_expect(16'h01FC, 32'd3);
    repeat (4) begin
      @(posedge clk_core);
      #1;
      ev_host_tx_release = 1'b1;
      ev_enq_drop = 1'b1;
      @(posedge clk_core);
      #1;
      ev_host_tx_release = 1'b0;
      ev_enq_drop = 1'b0;
    end
    read_expect(16'h020C, 32'd4);
    read_expect(16'h0210, 32'd5);
    read_expect(16'h0200, 32'd0);
  endtask

  // saturation, from a preset near the top given while the counter is at the adder
  task automatic test_saturation();
    @(posedge clk_core);
    #1;
    while (u_registers.head_index != 7'd10) begin
      @(posedge clk_core);
      #1;
    end
    @(posedge clk_core);
    #1;
    force u_registers.stage_value = 32'hFFFF_FFFD;
    @(negedge clk_core);
    release u_registers.stage_value;
    read_expect(16'h0128, 32'hFFFF_FFFD);
    pulse_event(RX_DROP, 1, 4);
    read_expect(16'h0128, 32'hFFFF_FFFF);
    write_ok(16'h0128, 32'd0);
    read_expect(16'h0128, 32'd0);
  endtask

  // unmapped addresses
  task automatic test_unmapped();
    access_error(1'b0, 16'h0054);
    access_error(1'b1, 16'h007C);
    access_error(1'b0, 16'h00A0);
    access_error(1'b0, 16'h0214);
    access_error(1'b0, 16'h0400);
    access_error(1'b1, 16'h3FFC);
    access_error(1'b0, 16'h6800);
    access_error(1'b0, 16'hFFFC);
    check("table accesses for unmapped", table_accesses, 0);
  endtask

  // tables
  task automatic test_tables();
    write_ok(16'h5004, 32'h0123_4567);
    read_expect(16'h5004, 32'h0123_4567);
    read_expect(16'h4008, 32'hDEAD_1002);
    read_expect(16'h67FC, 32'hDEAD_19FF);
    access_error(1'b0, 16'h5800);
    access_error(1'b1, 16'h5FFC);
    check("table accesses", table_accesses, 6);
  endtask

  // back-to-back accesses, each setup phase right after the last ready
  task automatic test_back_to_back();
    logic [31:0] expected [6];
    logic [15:0] address [6];
    logic        write [6];

    address = '{16'h001C, 16'h0000, 16'h001C, 16'h001C, 16'h0000, 16'h001C};
    write = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    expected = '{32'h5555_AAAA, 32'h57A5_0001, 32'h5555_AAAA, 32'hA5A5_5A5A, 32'h57A5_0001, 32'hA5A5_5A5A};
    for (int k = 0; k < 6; k++) begin
      apb_begin(write[k], address[k], expected[k]);
      apb_finish();
      check($sformatf("error of back-to-back access %0d", k), {31'd0, read_error}, 32'd0);
      if (!write[k]) begin
        check($sformatf("back-to-back read %0d", k), read_data, expected[k]);
      end
    end
    apb_end();
  endtask

  // core reset ends a pending access and refuses new ones at once
  task automatic test_core_reset();
    table_delay = 200;
    apb_begin(1'b0, 16'h6010, 32'd0);
    core_cycles(40);
    rst_core_n = 1'b0;
    apb_finish();
    apb_end();
    check("error of access cut by core reset", {31'd0, read_error}, 32'd1);
    apb_access(1'b1, 16'h0004, 32'd1);
    check("error of access in core reset", {31'd0, read_error}, 32'd1);
    if (access_cycles > 2) begin
      $display("FAIL: access in core reset took %0d cycles", access_cycles);
      failures++;
    end
    table_delay = 3;
    tables_busy = 1'b1;
    rst_core_n = 1'b1;
    core_cycles(3);
    read_expect(16'h0004, 32'd0);
    apb_begin(1'b0, 16'h6010, 32'd0);
    core_cycles(100);
    tables_busy = 1'b0;
    apb_finish();
    apb_end();
    check("error of table read after the sweep", {31'd0, read_error}, 32'd0);
    check("table read after the sweep", read_data, 32'hDEAD_1804);
    if (access_cycles < 50) begin
      $display("FAIL: table read did not wait for the sweep");
      failures++;
    end
  endtask

  // apb reset in the middle of a pending write
  task automatic test_apb_reset_table_write();
    table_delay = 150;
    apb_begin(1'b1, 16'h6008, 32'h0BAD_F00D);
    repeat (20) @(posedge clk_apb);
    #1;
    check("pready of the pending write", {31'd0, pready}, 32'd0);
    rst_apb_n = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (3) @(posedge clk_apb);
    #1;
    rst_apb_n = 1'b1;
    repeat (3) @(posedge clk_apb);
    table_delay = 3;
    read_expect(16'h0000, 32'h57A5_0001);
    read_expect(16'h6008, 32'h0BAD_F00D);
    write_ok(16'h600C, 32'h0000_0042);
    read_expect(16'h600C, 32'h0000_0042);
    read_expect(16'h0004, 32'd0);
  endtask

  // apb reset in the middle of a pending register write
  task automatic test_apb_reset_register_write();
    apb_begin(1'b1, 16'h0008, 32'h0000_0033);
    repeat (2) @(posedge clk_apb);
    #1;
    rst_apb_n = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (2) @(posedge clk_apb);
    #1;
    rst_apb_n = 1'b1;
    repeat (3) @(posedge clk_apb);
    apb_access(1'b0, 16'h0008, 32'd0);
    check("error after apb reset", {31'd0, read_error}, 32'd0);
    if ((read_data != 32'h0000_0000) & (read_data != 32'h0000_0033)) begin
      $display("FAIL: port enable read %h after apb reset", read_data);
      failures++;
    end
    write_ok(16'h0008, 32'h0000_0011);
    read_expect(16'h0008, 32'h0000_0011);
  endtask

  // a reset of either side at every phase of an access
  localparam logic [31:0] MARKER = 32'h5A5A_A5A5;
  localparam logic [31:0] MARKER_RESET = 32'h0300_0000;
  localparam int APB_RESET = 0;
  localparam int CORE_RESET = 1;
  localparam int PHASE_STEPS = 130;

  bit      master_cut = 1'b0;
  int      phase_cases = 0;
  int      refused_after_release = 0;

  // the master gives up its access when its own reset is asserted
  always @(negedge rst_apb_n) begin
    master_cut = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
  end

  task automatic cut_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output bit cut);
    master_cut = 1'b0;
    @(posedge clk_apb);
    #1;
    if (!master_cut) begin
      psel = 1'b1;
      pwrite = write;
      paddr = address;
      pwdata = data;
      @(posedge clk_apb);
      #1;
    end
    if (!master_cut) begin
      penable = 1'b1;
      access_start = $realtime;
    end
    while (!master_cut) begin
      @(negedge clk_apb);
      if (master_cut | pready) begin
        break;
      end
      if ($realtime - access_start > 75000.0) begin
        $display("FAIL: access to %h never ended", address);
        failures++;
        break;
      end
    end
    cut = master_cut;
    read_data = prdata;
    read_error = pslverr;
    if (!cut) begin
      apb_end();
    end
  endtask

  task automatic reset_phase_case(input int kind, input int operation, input realtime offset,
                                  input realtime width, input int number);
    logic [31:0] value;
    logic [15:0] address;
    logic        write;
    bit          cut;
    bit          ended;
    int          pulses_before;
    int          pulses;
    int          late_before;
    int          late;
    int          tries;

    value = 32'h0001_0000 | 32'(number);
    case (operation)
      0: begin
        write = 1'b1;
        address = 16'h0024;
      end
      1: begin
        write = 1'b0;
        address = 16'h001C;
      end
      default: begin
        write = 1'b1;
        address = 16'h6000 + 16'(4 * (number % 256));
      end
    endcase

    @(posedge clk_apb);
    #1;
    pulses_before = offset_pulses;
    late_before = offset_late;
    fork
      cut_access(write, address, value, cut);
      begin
        #(offset);
        reset_time = $realtime;
        if (kind == APB_RESET) begin
          rst_apb_n = 1'b0;
        end else begin
          rst_core_n = 1'b0;
        end
        #(width);
        rst_apb_n = 1'b1;
        rst_core_n = 1'b1;
      end
    join
    ended = !cut & !read_error;
    phase_cases++;

    // the access itself
    if (!cut && read_error && kind == APB_RESET) begin
      $display("FAIL: case %0d, access ended with pslverr around an apb reset", number);
      failures++;
    end
    if (ended && operation == 1 && read_data != MARKER && !(kind == CORE_RESET && read_data == MARKER_RESET)) begin
      $display("FAIL: case %0d, marker read %h", number, read_data);
      failures++;
    end

    // accesses after the reset, the first ones refused while the core is seen in reset
    tries = 0;
    do begin
      apb_access(1'b1, 16'h001C, MARKER);
      tries++;
    end while (read_error && kind == CORE_RESET && tries < 20);
    check($sformatf("case %0d, error of the first write after the reset", number), {31'd0, read_error}, 32'd0);
    refused_after_release += tries - 1;
    read_expect(16'h001C, MARKER);

    // the cut write took effect at most once on each side of the reset, after
    // a core reset only if it ended without an error, and after an apb reset
    // only if it was not done before it
    pulses = offset_pulses - pulses_before;
    late = offset_late - late_before;
    reset_time = 1.0e18;
    if (operation == 0) begin
      if (pulses - late > 1 || late > 1 || (kind == APB_RESET && pulses > 1)) begin
        $display("FAIL: case %0d, offset write gave %0d pulses, %0d after the reset", number, pulses, late);
        failures++;
      end
      if (ended && (kind == APB_RESET ? pulses != 1 : late != 1 && pulses != 1)) begin
        $display("FAIL: case %0d, offset write ended with %0d pulses, %0d after the reset", number, pulses, late);
        failures++;
      end
      if (ended && offset_seen != value[15:0]) begin
        $display("FAIL: case %0d, offset step %h after a write of %h", number, offset_seen, value[15:0]);
        failures++;
      end
      if (!cut && read_error && late != 0) begin
        $display("FAIL: case %0d, offset write refused at the core reset but done after it", number);
        failures++;
      end
    end else if (pulses != 0) begin
      $display("FAIL: case %0d, %0d offset pulses without an offset write", number, pulses);
      failures++;
    end
    if (ended && operation == 2 && table_memory[address[15:2]] != value) begin
      $display("FAIL: case %0d, table word %h after a write of %h", number, table_memory[address[15:2]], value);
      failures++;
    end

    // and later ones behave normally
    write_ok(16'h0024, ~value);
    core_cycles(4);
    check($sformatf("case %0d, pulses of the next offset write", number), offset_pulses - pulses_before - pulses, 1);
    check($sformatf("case %0d, next offset step", number), {16'd0, offset_seen}, {16'd0, ~value[15:0]});
  endtask

  task automatic test_reset_phases();
    int number = 0;
    late_capture = 1'b1;
    write_ok(16'h001C, MARKER);
    for (int kind = APB_RESET; kind <= CORE_RESET; kind++) begin
      for (int operation = 0; operation < 3; operation++) begin
        for (int step = 0; step < PHASE_STEPS; step++) begin
          reset_phase_case(kind, operation, 3.1 * step, 1.5, number);
          number++;
          reset_phase_case(kind, operation, 3.1 * step, 140.0, number);
          number++;
        end
      end
    end
    $display("reset phases: %0d cases, %0d accesses refused just after a core reset, %0d late captures",
             phase_cases, refused_after_release, late_captures);
  endtask

  initial begin
    for (int i = 0; i < 16384; i++) begin
      table_memory[i] = 32'hDEAD_0000 | i;
    end

    #100;
    rst_apb_n = 1'b1;
    rst_core_n = 1'b1;
    core_cycles(5);

    test_reset_values();
    test_local_time();
    test_configuration();
    test_write_pulses();
    test_interrupt();
    test_counters();
    test_saturation();
    test_unmapped();
    test_tables();
    test_back_to_back();
    test_core_reset();
    test_apb_reset_table_write();
    test_apb_reset_register_write();
    test_reset_phases();

    if (failures == 0) begin
      $display("PASS: %0d checks", checks);
    end else begin
      $display("FAIL: %0d of %0d checks", failures, checks);
    end
    $finish;
  end

  initial begin
    #40_000_000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
