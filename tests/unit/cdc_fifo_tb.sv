`timescale 1ns / 1ps

module cdc_fifo_tb;

  localparam int WIDTH = 36;
  localparam int WORDS = 3000;

  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic rst_n = 1'b0;

  always #6.6665 clk_fast = ~clk_fast;
  always #10 clk_slow = ~clk_slow;

  int   failures = 0;
  logic done [6];
  int   progress [6];

  // a port reset pin pulsed while both sides run, and the count of pulses
  logic port_pin_n = 1'b1;
  int   epoch = 0;

  // each depth in both directions, fast to slow and slow to fast
  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    localparam int DEPTH = 4 << (lane / 2);
    localparam bit FAST_WRITER = (lane % 2) == 0;

    logic             wr_clk;
    logic             rd_clk;
    logic             slow_early_n;
    logic             slow_rst_n;
    logic             link_up;
    logic             wr_up;
    logic             rd_up;
    logic             wr_en = 1'b0;
    logic [WIDTH-1:0] wr_data = '0;
    logic             wr_full;
    logic             wr_empty;
    logic             rd_en = 1'b0;
    logic [WIDTH-1:0] rd_data;
    logic             rd_empty;

    assign wr_clk = FAST_WRITER ? clk_fast : clk_slow;
    assign rd_clk = FAST_WRITER ? clk_slow : clk_fast;

    // the slow side is reset as the port side of the design, and the fast
    // side sees that reset as link_up and clears its own side while it is low
    reset_sync u_slow_rst_sync (
      .clk       (clk_slow),
      .rst_in_n  (rst_n & port_pin_n),
      .test_mode (1'b0),
      .rst_out_n (slow_early_n)
    );

    reset_sync u_slow_hold_rst_sync (
      .clk       (clk_slow),
      .rst_in_n  (slow_early_n),
      .test_mode (1'b0),
      .rst_out_n (slow_rst_n)
    );

    sync_2ff #(
      .WIDTH (1)
    ) u_link_up_sync (
      .clk   (clk_fast),
      .rst_n (rst_n),
      .d     (slow_rst_n),
      .q     (link_up)
    );

    // the enables of the slow side fall with its reset, as the registers that
    // drive them in the design do
    assign wr_up = FAST_WRITER ? link_up : slow_rst_n;
    assign rd_up = FAST_WRITER ? slow_rst_n : link_up;

    cdc_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_fifo (
      .wr_clk   (wr_clk),
      .wr_rst_n (FAST_WRITER ? rst_n : slow_rst_n),
      .wr_clear (FAST_WRITER ? !link_up : 1'b0),
      .wr_en    (wr_en && (FAST_WRITER || slow_rst_n)),
      .wr_data  (wr_data),
      .wr_full  (wr_full),
      .wr_empty (wr_empty),
      .rd_clk   (rd_clk),
      .rd_rst_n (FAST_WRITER ? slow_rst_n : rst_n),
      .rd_clear (FAST_WRITER ? 1'b0 : !link_up),
      .rd_en    (rd_en && (!FAST_WRITER || slow_rst_n)),
      .rd_data  (rd_data),
      .rd_empty (rd_empty),
      .scan_en  (1'b0)
    );

    int pushed = 0;
    int popped = 0;
    int fill_count = -1;
    int read_percent = 0;
    int write_percent = 100;

    function automatic logic [WIDTH-1:0] pattern(input int index);
      return {4'(index * 7), 32'(index) ^ 32'h5A5A_0000};
    endfunction

    // the writer fills the fifo with the reader stopped, then runs at random
    // rates; a side that goes down restarts its sequence at the epoch's base
    always @(posedge wr_clk) begin
      if (rst_n && !wr_up) begin
        pushed = 100000 * epoch;
        wr_en <= 1'b0;
      end else if (rst_n) begin
        if (wr_en && !wr_full) begin
          pushed = pushed + 1;
        end
        if (wr_full && fill_count < 0) begin
          fill_count = pushed;
        end
        if ((pushed < WORDS || epoch != 0) && ($urandom_range(99) < write_percent)) begin
          wr_en <= 1'b1;
          wr_data <= pattern(pushed);
        end else begin
          wr_en <= 1'b0;
        end
      end
    end

    // the reader checks order and content of every word taken
    always @(posedge rd_clk) begin
      if (rst_n && !rd_up) begin
        popped = 100000 * epoch;
        rd_en <= 1'b0;
      end else if (rst_n) begin
        if (rd_en && !rd_empty) begin
          if (rd_data !== pattern(popped)) begin
            $display("FAIL depth %0d lane %0d word %0d got %h expected %h", DEPTH, lane, popped, rd_data, pattern(popped));
            failures = failures + 1;
          end
          popped = popped + 1;
        end
        rd_en <= ($urandom_range(99) < read_percent);
      end
    end

    initial begin
      done[lane] = 1'b0;
      wait (rst_n);
      wait (fill_count >= 0);
      repeat (20) @(posedge wr_clk);
      if (fill_count != DEPTH || pushed != DEPTH) begin
        $display("FAIL depth %0d lane %0d filled %0d words, %0d accepted", DEPTH, lane, fill_count, pushed);
        failures = failures + 1;
      end
      read_percent = 100;
      write_percent = 30;
      wait (pushed > WORDS / 3);
      read_percent = 30;
      write_percent = 100;
      wait (pushed > 2 * WORDS / 3);
      read_percent = 70;
      write_percent = 70;
      wait (popped == WORDS);
      repeat (10) @(posedge wr_clk);
      if (!rd_empty || !wr_empty || wr_full) begin
        $display("FAIL depth %0d lane %0d flags after drain: rd_empty %b wr_empty %b wr_full %b", DEPTH, lane, rd_empty, wr_empty, wr_full);
        failures = failures + 1;
      end
      read_percent = 70;
      write_percent = 70;
      done[lane] = 1'b1;
    end

    assign progress[lane] = popped - 100000 * epoch;
  end

  initial begin
    repeat (3) @(posedge clk_slow);
    rst_n = 1'b1;
    fork
      begin
        wait (done[0] && done[1] && done[2] && done[3] && done[4] && done[5]);

        // port resets of random phase and width with words in flight: no side
        // may take a stale word, and both must restart from an empty fifo
        for (int pulse = 0; pulse < 60; pulse++) begin
          #($urandom_range(3000, 1500) * 1ns);
          #($urandom_range(19999) * 1ps);
          epoch = epoch + 1;
          port_pin_n = 1'b0;
          #($urandom_range(30000, 200) * 1ps);
          port_pin_n = 1'b1;
          #2us;
          for (int lane = 0; lane < 6; lane++) begin
            if (progress[lane] < 20) begin
              $display("FAIL lane %0d read %0d words after port reset %0d", lane, progress[lane], pulse);
              failures = failures + 1;
            end
          end
        end
      end
      begin
        #4ms;
        $display("FAIL timeout");
        failures = failures + 1;
      end
    join_any
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
