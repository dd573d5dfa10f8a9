module apb_bridge (
  // apb side
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        bridge_apb_rst_n,
  // only word accesses exist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core side
  input  logic        clk_core,
  input  logic        bridge_core_rst_n,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        done,
  input  logic        err,
  input  logic [31:0] rdata
);

  // apb handshake
  logic        apb_req;
  logic        apb_toggle;
  logic        apb_write_hold;
  logic [13:0] apb_addr_hold;
  logic [31:0] apb_wdata_hold;
  logic        ack_seen;
  logic        ack_toggle_seen;

  // core handshake
  logic        core_req;
  logic        core_ack;
  logic        core_toggle;
  logic        core_err_hold;
  logic [31:0] core_rdata_hold;
  logic        req_seen;
  logic        toggle_seen;

  // apb side
  logic bridge_up;
  logic access;
  logic start;
  logic answer;

  // the reset is copied into a flop so that it is never used as data
  always_ff @(posedge clk_apb or negedge bridge_apb_rst_n) begin
    if (!bridge_apb_rst_n) begin
      bridge_up <= 1'b0;
    end else begin
      bridge_up <= 1'b1;
    end
  end

  assign access = psel & penable & ~pready;
  assign start = access & bridge_up & ~apb_req & ~ack_seen;
  assign answer = apb_req & ack_seen & (ack_toggle_seen == apb_toggle);

  sync_2ff u_ack_sync (
    .clk   (clk_apb),
    .rst_n (bridge_apb_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // core_toggle changes at least three core cycles before core_ack rises, so
  // the two bits are synchronized apart
  sync_2ff u_ack_toggle_sync (
    .clk   (clk_apb),
    .rst_n (bridge_apb_rst_n),
    .d     (core_toggle),
    .q     (ack_toggle_seen)
  );

  always_ff @(posedge clk_apb) begin
    if (start) begin
      apb_write_hold <= pwrite;
      apb_addr_hold <= paddr[15:2];
      apb_wdata_hold <= pwdata;
    end
  end

  always_ff @(posedge clk_apb or negedge bridge_apb_rst_n) begin
    if (!bridge_apb_rst_n) begin
      apb_req <= 1'b0;
      apb_toggle <= 1'b0;
    end else if (start) begin
      apb_req <= 1'b1;
      apb_toggle <= ~apb_toggle;
    end else if (answer) begin
      apb_req <= 1'b0;
    end
  end

  // a reset of either side ends the access at once with an error
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (access & ~bridge_up) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
    end else if (answer) begin
      pready <= 1'b1;
      pslverr <= core_err_hold;
      prdata <= core_rdata_hold;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
  end

  // core side
  sync_2ff u_req_sync (
    .clk   (clk_core),
    .rst_n (bridge_core_rst_n),
    .d     (apb_req),
    .q     (req_seen)
  );

  sync_2ff u_toggle_sync (
    .clk   (clk_core),
    .rst_n (bridge_core_rst_n),
    .d     (apb_toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge clk_core or negedge bridge_core_rst_n) begin
    if (!bridge_core_rst_n) begin
      core_req <= 1'b0;
      core_ack <= 1'b0;
      core_toggle <= 1'b0;
    end else if (~core_req & ~core_ack & req_seen & (toggle_seen != core_toggle)) begin
      core_req <= 1'b1;
      core_toggle <= toggle_seen;
    end else if (core_req & done) begin
      core_req <= 1'b0;
      core_ack <= 1'b1;
    end else if (core_ack & ~req_seen) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_req & done) begin
      core_err_hold <= err;
      core_rdata_hold <= rdata;
    end
  end

  assign req = core_req;
  assign req_write = apb_write_hold;
  assign req_addr = {apb_addr_hold, 2'b00};
  assign req_wdata = apb_wdata_hold;

endmodule
