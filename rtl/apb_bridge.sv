module apb_bridge (
  // apb side
  input  logic        clk_apb,
  input  logic        apb_rst_n,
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
  input  logic        core_rst_n,
  output logic        closed,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        done,
  input  logic        err,
  input  logic [31:0] rdata
);

  // apb side, reset by the apb reset alone
  logic        apb_req;
  logic        apb_closed;
  logic        apb_write_hold;
  logic [13:0] apb_addr_hold;
  logic [31:0] apb_wdata_hold;
  logic        ack_seen;
  logic        core_reset_seen;
  logic        core_down_seen;
  logic        core_closed_seen;
  logic        access;
  logic        start;
  logic        answer;
  logic        refuse;

  // core side, reset by the core reset alone
  logic        core_req;
  logic        core_ack;
  logic        core_in_reset;
  logic        core_down;
  logic        core_closed;
  logic        core_err_hold;
  logic [31:0] core_rdata_hold;
  logic        req_seen;
  logic        apb_closed_seen;
  logic        accept;

  // each side learns of the other's reset only through these synchronizers
  sync_2ff u_ack_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  sync_2ff u_in_reset_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  sync_2ff u_down_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (core_down),
    .q     (core_down_seen)
  );

  sync_2ff u_closed_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     (core_closed),
    .q     (core_closed_seen)
  );

  sync_2ff u_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (apb_req),
    .q     (req_seen)
  );

  sync_2ff u_link_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (apb_closed),
    .q     (apb_closed_seen)
  );

  // apb handshake
  assign access = psel & penable & ~pready;
  assign answer = apb_req & ack_seen;
  assign refuse = access & core_reset_seen & ~answer;
  assign start = access & ~apb_req & ~apb_closed & ~core_closed_seen & ~core_down_seen & ~core_reset_seen
                 & ~ack_seen;

  always_ff @(posedge clk_apb) begin
    if (start) begin
      apb_write_hold <= pwrite;
      apb_addr_hold <= paddr[15:2];
      apb_wdata_hold <= pwdata;
    end
  end

  // the link closes while the core is down and opens again once the core
  // has closed its own side, so no request from before either reset survives
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_closed <= 1'b1;
    end else begin
      apb_closed <= core_down_seen | (apb_closed & ~core_closed_seen);
    end
  end

  // a request standing when the core goes down is withdrawn, and made again
  // once the link is open unless the core is seen in reset first
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_req <= 1'b0;
    end else if (answer | refuse | core_down_seen) begin
      apb_req <= 1'b0;
    end else if (start) begin
      apb_req <= 1'b1;
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (answer) begin
      pready <= 1'b1;
      pslverr <= core_err_hold;
      prdata <= core_rdata_hold;
    end else if (refuse) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
  end

  // core link
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // after its reset the core stays down until it sees the apb side closed,
  // which the apb side holds until it has seen the core down
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_down <= 1'b1;
    end else if (apb_closed_seen) begin
      core_down <= 1'b0;
    end
  end

  // an access taken before an apb reset is finished before the side opens
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_closed <= 1'b1;
    end else if (apb_closed_seen) begin
      core_closed <= 1'b1;
    end else if (~core_down & ~core_req & ~core_ack) begin
      core_closed <= 1'b0;
    end
  end

  // core handshake
  assign accept = req_seen & ~core_closed & ~core_req & ~core_ack;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_req <= 1'b0;
      core_ack <= 1'b0;
    end else if (accept) begin
      core_req <= 1'b1;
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

  assign closed = core_closed;
  assign req = core_req;
  assign req_write = apb_write_hold;
  assign req_addr = {apb_addr_hold, 2'b00};
  assign req_wdata = apb_wdata_hold;

endmodule
