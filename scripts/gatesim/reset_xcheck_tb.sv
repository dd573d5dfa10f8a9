`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real ASSERT_NS = 50.0;
  localparam real CHECK_NS = 300.0;
  localparam real RELEASE_NS = 553.0;
  localparam real READY_NS = 2053.0;
  localparam real END_NS = 3553.0;
  localparam [31:0] ID_VALUE = 32'h57A5_0001;

  logic clk_core = 1'b0;
  logic clk_port = 1'b0;
  logic clk_apb = 1'b0;
  always #6.6665 clk_core = ~clk_core;
  always #10.0 clk_port = ~clk_port;
  always #12.5 clk_apb = ~clk_apb;

  // the state is unknown before the resets are asserted
  logic rst_core_n = 1'b1;
  logic rst_port_n = 1'b1;
  logic rst_apb_n = 1'b1;

  // the host holds off until well after the release, so that a flop that holds
  // its value while the host is not ready shows an unknown start
  logic host_tx_ready = 1'b0;
  initial #(READY_NS) host_tx_ready = 1'b1;

  logic [15:0] apb_paddr = 16'h0000;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;

  wire [15:0] rmii_txd;
  wire [7:0] rmii_tx_en;
  wire host_rx_ready;
  wire [31:0] host_tx_data;
  wire [3:0] host_tx_keep;
  wire host_tx_last;
  wire host_tx_valid;
  wire host_irq;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  washboard_tts dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_port      (clk_port),
    .rst_port_n    (rst_port_n),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .rmii_rxd      (16'h0000),
    .rmii_crs_dv   (8'h00),
    .rmii_rx_er    (8'h00),
    .rmii_txd      (rmii_txd),
    .rmii_tx_en    (rmii_tx_en),
    .host_rx_data  (32'h0000_0000),
    .host_rx_keep  (4'h0),
    .host_rx_last  (1'b0),
    .host_rx_valid (1'b0),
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
    .apb_pwdata    (32'h0000_0000),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // flops with and without a reset pin, listed from the netlist
  `include "flop_lists.svh"

  // every bit here is checked at each sample, rmii_txd too because RMII idles it at 00.
  // host_tx_data and host_tx_keep are free while host_tx_valid is low, apb_prdata
  // outside the cycle that ends a read, and scan_out in functional mode.
  localparam int CONTROL_COUNT = 30;
  wire [CONTROL_COUNT-1:0] control = {rmii_tx_en, rmii_txd, host_rx_ready, host_tx_valid,
                                      host_tx_last, host_irq, apb_pready, apb_pslverr};
  string control_names [CONTROL_COUNT];

  initial begin
    for (int port = 0; port < 8; port++) begin
      control_names[22 + port] = $sformatf("rmii_tx_en[%0d]", port);
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      control_names[6 + bit_index] = $sformatf("rmii_txd[%0d]", bit_index);
    end
    control_names[5] = "host_rx_ready";
    control_names[4] = "host_tx_valid";
    control_names[3] = "host_tx_last";
    control_names[2] = "host_irq";
    control_names[1] = "apb_pready";
    control_names[0] = "apb_pslverr";
  end

  int samples = 0;
  int failures = 0;
  int valid_samples = 0;

  task automatic report(input string what);
    failures++;
    if (failures <= 10) $display("FAIL %0.1f ns: %s", $realtime, what);
  endtask

  initial begin
    #(CHECK_NS + 0.5);
    forever begin
      samples++;
      if (^control === 1'bx) begin
        for (int index = 0; index < CONTROL_COUNT; index++) begin
          if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
            report($sformatf("%s is %b", control_names[index], control[index]));
          end
        end
      end
      if (host_tx_valid === 1'b1) begin
        valid_samples++;
        if (^{host_tx_data, host_tx_keep} === 1'bx) report("host_tx_data or host_tx_keep unknown while valid");
      end
      #1.0;
    end
  end

  int reset_flops_unknown = 0;
  int plain_flops_unknown = 0;

  function automatic int unknown_count(input logic [RESET_FLOP_COUNT+PLAIN_FLOP_COUNT-1:0] bits, input int width);
    int count = 0;
    for (int index = 0; index < width; index++) begin
      if (bits[index] !== 1'b0 && bits[index] !== 1'b1) count++;
    end
    return count;
  endfunction

  // the name of a reset flop from the list written beside the include
  function automatic string reset_flop_name(input int index);
    string path;
    int handle;
    reg [8*1024-1:0] line;
    if (!$value$plusargs("reset_flop_names=%s", path)) return $sformatf("number %0d", index);
    handle = $fopen(path, "r");
    if (handle == 0) return $sformatf("number %0d", index);
    for (int line_index = 0; line_index <= index; line_index++) void'($fgets(line, handle));
    $fclose(handle);
    return $sformatf("%0s", line[8*1024-1:8]);
  endfunction

  // one register read after the release, which moves apb_pready and apb_prdata
  logic [31:0] id_read = 32'hxxxx_xxxx;
  int read_cycles = 0;

  initial begin
    #(ASSERT_NS - 1.0);
    if (^control !== 1'bx) report("every control output is known before the first reset, the state did not start unknown");
    #1.0;
    rst_core_n = 1'b0;
    rst_port_n = 1'b0;
    rst_apb_n = 1'b0;

    // every flop with a reset pin is cleared by the time the resets rise
    #(RELEASE_NS - ASSERT_NS - 1.0);
    reset_flops_unknown = unknown_count(reset_flops, RESET_FLOP_COUNT);
    if (reset_flops_unknown > 0) begin
      int shown = 0;
      for (int index = 0; index < RESET_FLOP_COUNT && shown < 5; index++) begin
        if (reset_flops[index] !== 1'b0 && reset_flops[index] !== 1'b1) begin
          report($sformatf("flop %s is unknown at the end of the reset",
                           reset_flop_name(RESET_FLOP_COUNT - 1 - index)));
          shown++;
        end
      end
      report($sformatf("%0d of %0d flops with a reset are unknown at the end of the reset",
                       reset_flops_unknown, RESET_FLOP_COUNT));
    end
    #1.0;
    rst_core_n = 1'b1;
    rst_port_n = 1'b1;
    rst_apb_n = 1'b1;

    repeat (20) @(posedge clk_apb);
    #1.0;
    apb_paddr = 16'h0000;
    apb_psel = 1'b1;
    @(posedge clk_apb);
    #1.0;
    apb_penable = 1'b1;
    do begin
      @(posedge clk_apb);
      read_cycles++;
    end while (apb_pready !== 1'b1 && read_cycles < 64);
    if (apb_pready !== 1'b1) report("no apb_pready within 64 cycles of a read of ID");
    else if (apb_pslverr !== 1'b0 || apb_prdata !== ID_VALUE)
      report($sformatf("read of ID gave %h with apb_pslverr %b", apb_prdata, apb_pslverr));
    id_read = apb_prdata;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  initial begin
    #(END_NS);
    plain_flops_unknown = unknown_count(plain_flops, PLAIN_FLOP_COUNT);
    if (failures > 0) begin
      $display("FAIL reset check: %0d unknown or wrong values in %0d samples", failures, samples);
    end else begin
      $display("PASS reset check: %0d output bits known at %0d samples from %0.0f to %0.0f ns (release at %0.0f ns, %0d core cycles after it), %0d flops with reset all known at the release, %0d of %0d flops without reset still unknown at the end, ID read %h after %0d access cycles, host_tx_valid high in %0d samples",
               CONTROL_COUNT, samples, CHECK_NS, END_NS, RELEASE_NS,
               int'((END_NS - RELEASE_NS) / 13.333), RESET_FLOP_COUNT, plain_flops_unknown, PLAIN_FLOP_COUNT,
               id_read, read_cycles, valid_samples);
    end
    $finish;
  end

endmodule
