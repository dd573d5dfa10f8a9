module cdc_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_empty,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  input  logic             scan_en
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  // any other depth stops elaboration on a module that does not exist
  if (DEPTH != 4 && DEPTH != 8 && DEPTH != 16) begin : g_depth_check
    cdc_fifo_depth_must_be_4_8_or_16 u_depth_check ();
  end

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_synced;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_synced;
  logic [WIDTH-1:0]    storage [DEPTH];

  // write pointer, cleared with the read side's reset while the synchronizers
  // go on sampling, so each side restarts from the other's reset value
  logic                wr_push;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] rd_gray_wrapped;

  assign wr_push = wr_en & ~wr_full & ~wr_clear;
  assign wr_bin_next = wr_bin + PTR_BITS'(wr_push);
  assign wr_gray_next = to_gray(wr_bin_next);
  assign rd_gray_wrapped = {~rd_gray_synced[PTR_BITS-1:PTR_BITS-2], rd_gray_synced[PTR_BITS-3:0]};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
      wr_empty <= 1'b1;
    end else if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
      wr_empty <= 1'b1;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= (wr_gray_next == rd_gray_wrapped);
      wr_empty <= (wr_gray_next == rd_gray_synced);
    end
  end

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_clock_gate (
      .clk     (wr_clk),
      .enable  (wr_push && (wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign storage[entry] = word;
  end

  // read pointer and head register
  logic                rd_pop;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray_next;

  assign rd_pop = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + PTR_BITS'(rd_pop);
  assign rd_gray_next = to_gray(rd_bin_next);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_empty <= (rd_gray_next == wr_gray_synced);
    end
  end

  // the head register loads every cycle, so a word caught while it was being
  // written is replaced before rd_empty falls
  always_ff @(posedge rd_clk) begin
    rd_data <= storage[rd_bin_next[ADDR_BITS-1:0]];
  end

  // pointer crossings
  sync_2ff #(
    .WIDTH (PTR_BITS)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  sync_2ff #(
    .WIDTH (PTR_BITS)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

endmodule
