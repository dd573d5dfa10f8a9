`timescale 1ns / 1ps

module sram_512x32_tb;

  logic        clk = 1'b0;
  logic        cs = 1'b0;
  logic        we = 1'b0;
  logic [3:0]  wmask = '0;
  logic [8:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic [31:0] rdata;

  always #6.6665 clk = ~clk;

  sram_512x32 u_dut (
    .clk   (clk),
    .cs    (cs),
    .we    (we),
    .wmask (wmask),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  int          failures = 0;
  logic [31:0] model [512];
  logic        read_issued [3];
  logic [31:0] read_expected [3];

  function automatic logic [31:0] value_of(input int index);
    return 32'h9E37_79B9 * (index + 1);
  endfunction

  // inputs change on the falling edge, and a read driven in cycle c must be
  // in rdata in cycle c + 2
  always @(posedge clk) begin
    if (read_issued[2] && rdata !== read_expected[2]) begin
      $display("FAIL rdata %h expected %h", rdata, read_expected[2]);
      failures = failures + 1;
    end
    read_issued[2] <= read_issued[1];
    read_expected[2] <= read_expected[1];
    read_issued[1] <= read_issued[0];
    read_expected[1] <= read_expected[0];
  end

  task automatic write_word(input int address, input logic [31:0] value, input logic [3:0] mask);
    @(negedge clk);
    cs = 1'b1;
    we = 1'b1;
    wmask = mask;
    addr = 9'(address);
    wdata = value;
    read_issued[0] = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        model[address][8*lane +: 8] = value[8*lane +: 8];
      end
    end
  endtask

  task automatic read_word(input int address);
    @(negedge clk);
    cs = 1'b1;
    we = 1'b0;
    addr = 9'(address);
    read_issued[0] = 1'b1;
    read_expected[0] = model[address];
  endtask

  task automatic idle();
    @(negedge clk);
    cs = 1'b0;
    we = 1'b0;
    read_issued[0] = 1'b0;
  endtask

  initial begin
    for (int i = 0; i < 3; i++) begin
      read_issued[i] = 1'b0;
    end
    @(posedge clk);

    // full words, then back-to-back reads
    for (int i = 0; i < 512; i++) begin
      write_word(i, value_of(i), 4'b1111);
    end
    for (int i = 0; i < 512; i++) begin
      read_word(511 - i);
    end

    // byte masks, reads mixed with writes and idle cycles
    for (int i = 0; i < 64; i++) begin
      write_word(i * 7, ~value_of(i), 4'(i));
      read_word(i * 7);
      idle();
      read_word(i * 7 + 1);
    end
    repeat (4) idle();

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
