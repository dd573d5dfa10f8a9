module washboard_tts
  import wtts_pkg::*;
#(
  parameter int FIFO_DEPTH = 4
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_port,
  input  logic        rst_port_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,

  // rmii, port i on bits 2i+1:2i
  input  logic [15:0] rmii_rxd,
  input  logic [7:0]  rmii_crs_dv,
  input  logic [7:0]  rmii_rx_er,
  output logic [15:0] rmii_txd,
  output logic [7:0]  rmii_tx_en,

  // host stream into the core
  input  logic [31:0] host_rx_data,
  input  logic [3:0]  host_rx_keep,
  input  logic        host_rx_last,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,

  // host stream out of the core
  output logic [31:0] host_tx_data,
  output logic [3:0]  host_tx_keep,
  output logic        host_tx_last,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,
  output logic        host_irq,

  // apb3
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;
  logic link_port_early_n;
  logic link_up;

  // the port reset is also data, to the core's link_up synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic link_port_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_rst_sync (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // the port side restarts with either reset, released through four flops so
  // that the core has cleared its side of the crossings and sent its last
  // launch before the port side samples them again
  logic link_rst_n;
  assign link_rst_n = rst_core_n & rst_port_n;

  reset_sync u_link_port_rst_sync (
    .clk       (clk_port),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_port_early_n)
  );

  reset_sync u_link_port_hold_rst_sync (
    .clk       (clk_port),
    .rst_in_n  (link_port_early_n),
    .test_mode (test_mode),
    .rst_out_n (link_port_rst_n)
  );

  // the core sees the port reset as data, through its own synchronizer
  sync_2ff #(
    .WIDTH (1)
  ) u_link_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (link_port_rst_n),
    .q     (link_up)
  );

  // the core side of the apb link, closed from an apb reset until the access
  // it cut has ended
  logic bridge_closed;

  // time base
  logic [31:0] now;
  logic [31:0] cycle_start;
  logic [31:0] next_start;
  logic [31:0] after_start;
  logic [31:0] prev_start;
  logic        cycle_wrap;
  logic        active_half;
  logic        next_half;
  logic [31:0] sync_time;

  // configuration from the registers
  logic [7:0]  cfg_port_enable;
  logic        cfg_switch_enable;
  logic        cfg_schedule_enable;
  logic [31:0] cfg_ct_marker;
  logic [8:0]  cfg_be_mask [PORTS];
  logic [19:0] cfg_cycle_len;
  logic [15:0] cfg_offset_step;
  logic        cfg_offset_step_valid;
  logic        cfg_half_request;
  logic [7:0]  cfg_dispatch_count [2];
  logic [23:0] cfg_pcf_delay;
  logic [15:0] cfg_rc_tolerance;
  logic [7:0]  cfg_window_widen;
  logic [3:0]  cfg_guard_threshold;
  logic [7:0]  cfg_guard_clear;
  logic [7:0]  cfg_reserve;
  logic [7:0]  cfg_be_quota;
  logic [15:0] cfg_host_stall;

  time_base u_time_base (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cycle_len         (cfg_cycle_len),
    .schedule_enable   (cfg_schedule_enable),
    .offset_step       (cfg_offset_step),
    .offset_step_valid (cfg_offset_step_valid),
    .half_request      (cfg_half_request),
    .now               (now),
    .cycle_start       (cycle_start),
    .next_start        (next_start),
    .after_start       (after_start),
    .prev_start        (prev_start),
    .cycle_wrap        (cycle_wrap),
    .active_half       (active_half),
    .next_half         (next_half),
    .sync_time         (sync_time)
  );

  // receive side crossings
  logic     rx_sfd_toggle [PORTS];
  logic     rx_sfd_pulse [PORTS];
  logic     rxf_wr_en [PORTS];
  rx_word_t rxf_wr_data [PORTS];
  logic     rxf_wr_full [PORTS];
  logic     rxf_rd_en [PORTS];
  rx_word_t rxf_rd_data [PORTS];
  logic     rxf_rd_empty [PORTS];

  // transmit side crossings
  logic     tx_launch_toggle [PORTS];
  logic     tx_launch_pulse [PORTS];
  logic     tx_end_toggle [PORTS];
  logic     tx_end_pulse [PORTS];
  logic     txf_wr_en [PORTS];
  tx_word_t txf_wr_data [PORTS];
  logic     txf_wr_full [PORTS];
  logic     txf_wr_empty [PORTS];
  logic     txf_rd_en [PORTS];
  tx_word_t txf_rd_data [PORTS];
  logic     txf_rd_empty [PORTS];

  // header requests and verdicts
  logic        hdr_req [PORTS];
  logic [47:0] hdr_da [PORTS];
  logic [31:0] hdr_stamp [PORTS];
  logic        hdr_gnt [PORTS];
  logic        vd_valid [PORTS];
  verdict_t    vd;

  // commits, ports and the host
  logic        cm_req [SOURCES];
  desc_t       cm_desc [SOURCES];
  logic        cm_ack [SOURCES];

  // enqueue bus to the egress queues
  logic        enq_valid;
  desc_t       enq_desc;
  logic [3:0]  q_space [SOURCES];

  // buffer writers: ports and the host
  logic        al_req [SOURCES];
  logic        al_group [SOURCES];
  logic        al_has_prev [SOURCES];
  logic [7:0]  al_prev [SOURCES];
  logic [3:0]  al_count [SOURCES];
  logic        al_gnt [SOURCES];
  logic        al_ok;
  logic [7:0]  al_cell;
  logic        wr_req [SOURCES];
  logic [7:0]  wr_cell [SOURCES];
  logic [3:0]  wr_word [SOURCES];
  logic [31:0] wr_data [SOURCES];
  logic        wr_gnt [SOURCES];

  // buffer readers: dispatchers and the host
  logic        rd_req [SOURCES];
  logic [7:0]  rd_cell [SOURCES];
  logic [3:0]  rd_word [SOURCES];
  logic        rd_gnt [SOURCES];
  logic        rd_valid [SOURCES];
  logic [31:0] rd_data;
  logic [7:0]  rd_link;
  logic        rel_req [SOURCES];
  logic [7:0]  rel_cell [SOURCES];
  logic        rel_gnt [SOURCES];

  // chain releases: writers, readers, the policer, then the flow tables
  localparam int CHAINS = 2 * SOURCES + 2;
  logic        ch_req [CHAINS];
  logic [7:0]  ch_head [CHAINS];
  logic [4:0]  ch_cells [CHAINS];
  logic [3:0]  ch_dec [CHAINS];
  logic        ch_gnt [CHAINS];

  // table access
  logic        cfg_rd_req;
  logic [8:0]  cfg_rd_addr;
  logic        cfg_rd_valid;
  logic [63:0] cfg_rd_data;
  logic        sched_p_req;
  logic [8:0]  sched_p_addr;
  logic        sched_p_valid;
  logic [31:0] sched_p_data;
  logic        sched_w_req;
  logic [8:0]  sched_w_addr;
  logic        sched_w_gnt;
  logic        sched_w_valid;
  logic [31:0] sched_w_data;
  logic        st_req;
  logic [1:0]  st_op;
  logic [8:0]  st_flow;
  logic [31:0] st_wdata;
  logic [31:0] st_min_delta;
  logic        st_ack;
  logic        st_pass;
  logic [31:0] st_rdata;
  logic        tt_req [PORTS];
  logic [8:0]  tt_flow [PORTS];
  logic        tt_ack [PORTS];
  logic        tt_hit;
  logic [7:0]  tt_head;
  logic [10:0] tt_len;
  logic        tables_busy;

  // register access into the tables
  logic        tb_req;
  logic        tb_write;
  logic [13:0] tb_addr;
  logic [31:0] tb_wdata;
  logic        tb_ack;
  logic        tb_err;
  logic [31:0] tb_rdata;

  // schedule walker to dispatchers
  logic        pt_valid [PORTS];
  logic        pt_ready [PORTS];
  logic [31:0] pt_time [PORTS];
  logic [8:0]  pt_flow [PORTS];
  logic [31:0] horizon [PORTS];

  // guardian
  logic        viol_valid;
  logic [2:0]  viol_port;
  logic [7:0]  port_blocked;
  logic [7:0]  guard_event;

  // events for the counters
  logic [7:0]  ev_rx_frame;
  logic [7:0]  ev_rx_error;
  logic [7:0]  ev_rx_drop;
  logic [7:0]  ev_rx_cut;
  logic [7:0]  ev_tx_cut;
  logic [7:0]  ev_tx_frame;
  logic [7:0]  ev_tx_release;
  logic [7:0]  ev_tt_overlong;
  logic [7:0]  ev_violation;
  logic        ev_host_rx_frame;
  logic        ev_host_rx_drop;
  logic        ev_host_tx_frame;
  logic        ev_host_tx_release;
  logic        ev_enq_drop;
  logic [8:0]  ev_queue_drop;
  logic [7:0]  cells_free;

  // port slices
  for (genvar p = 0; p < PORTS; p++) begin : g_port

    rmii_rx u_rmii_rx (
      .clk        (clk_port),
      .rst_n      (link_port_rst_n),
      .rxd        (rmii_rxd[2*p+1:2*p]),
      .crs_dv     (rmii_crs_dv[p]),
      .rx_er      (rmii_rx_er[p]),
      .fifo_wr_en (rxf_wr_en[p]),
      .fifo_data  (rxf_wr_data[p]),
      .fifo_full  (rxf_wr_full[p]),
      .sfd_toggle (rx_sfd_toggle[p])
    );

    cdc_fifo #(
      .WIDTH (36),
      .DEPTH (FIFO_DEPTH)
    ) u_rx_fifo (
      .wr_clk   (clk_port),
      .wr_rst_n (link_port_rst_n),
      .wr_clear (1'b0),
      .wr_en    (rxf_wr_en[p]),
      .wr_data  (rxf_wr_data[p]),
      .wr_full  (rxf_wr_full[p]),
      .wr_empty (),
      .rd_clk   (clk_core),
      .rd_rst_n (core_rst_n),
      .rd_clear (!link_up),
      .rd_en    (rxf_rd_en[p]),
      .rd_data  (rxf_rd_data[p]),
      .rd_empty (rxf_rd_empty[p]),
      .scan_en  (scan_en)
    );

    toggle_sync u_sfd_sync (
      .clk    (clk_core),
      .rst_n  (core_rst_n),
      .toggle (rx_sfd_toggle[p]),
      .pulse  (rx_sfd_pulse[p])
    );

    rx_port #(
      .PORT (p)
    ) u_rx_port (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .link_up      (link_up),
      .enable       (cfg_switch_enable & cfg_port_enable[p] & ~port_blocked[p] & ~tables_busy),
      .now          (now),
      .sfd_pulse    (rx_sfd_pulse[p]),
      .fifo_rd_en   (rxf_rd_en[p]),
      .fifo_data    (rxf_rd_data[p]),
      .fifo_empty   (rxf_rd_empty[p]),
      .hdr_req      (hdr_req[p]),
      .hdr_da       (hdr_da[p]),
      .hdr_stamp    (hdr_stamp[p]),
      .hdr_gnt      (hdr_gnt[p]),
      .vd_valid     (vd_valid[p]),
      .vd           (vd),
      .al_req       (al_req[p]),
      .al_group     (al_group[p]),
      .al_has_prev  (al_has_prev[p]),
      .al_prev      (al_prev[p]),
      .al_count     (al_count[p]),
      .al_gnt       (al_gnt[p]),
      .al_ok        (al_ok),
      .al_cell      (al_cell),
      .wr_req       (wr_req[p]),
      .wr_cell      (wr_cell[p]),
      .wr_word      (wr_word[p]),
      .wr_data      (wr_data[p]),
      .wr_gnt       (wr_gnt[p]),
      .cm_req       (cm_req[p]),
      .cm_desc      (cm_desc[p]),
      .cm_ack       (cm_ack[p]),
      .ch_req       (ch_req[p]),
      .ch_head      (ch_head[p]),
      .ch_cells     (ch_cells[p]),
      .ch_dec       (ch_dec[p]),
      .ch_gnt       (ch_gnt[p]),
      .ev_frame     (ev_rx_frame[p]),
      .ev_error     (ev_rx_error[p]),
      .ev_drop      (ev_rx_drop[p]),
      .ev_cut       (ev_rx_cut[p])
    );

    dispatcher #(
      .PORT (p)
    ) u_dispatcher (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .link_up        (link_up),
      .enable         (cfg_switch_enable & cfg_port_enable[p]),
      .now            (now),
      .pcf_delay      (cfg_pcf_delay),
      .pt_valid       (pt_valid[p]),
      .pt_ready       (pt_ready[p]),
      .pt_time        (pt_time[p]),
      .pt_flow        (pt_flow[p]),
      .horizon        (horizon[p]),
      .enq_valid      (enq_valid),
      .enq_desc       (enq_desc),
      .q_space        (q_space[p]),
      .tt_req         (tt_req[p]),
      .tt_flow        (tt_flow[p]),
      .tt_ack         (tt_ack[p]),
      .tt_hit         (tt_hit),
      .tt_head        (tt_head),
      .tt_len         (tt_len),
      .rd_req         (rd_req[p]),
      .rd_cell        (rd_cell[p]),
      .rd_word        (rd_word[p]),
      .rd_gnt         (rd_gnt[p]),
      .rd_valid       (rd_valid[p]),
      .rd_data        (rd_data),
      .rd_link        (rd_link),
      .rel_req        (rel_req[p]),
      .rel_cell       (rel_cell[p]),
      .rel_gnt        (rel_gnt[p]),
      .ch_req         (ch_req[SOURCES+p]),
      .ch_head        (ch_head[SOURCES+p]),
      .ch_cells       (ch_cells[SOURCES+p]),
      .ch_dec         (ch_dec[SOURCES+p]),
      .ch_gnt         (ch_gnt[SOURCES+p]),
      .txf_wr_en      (txf_wr_en[p]),
      .txf_wr_data    (txf_wr_data[p]),
      .txf_full       (txf_wr_full[p]),
      .txf_empty      (txf_wr_empty[p]),
      .launch_toggle  (tx_launch_toggle[p]),
      .wire_end       (tx_end_pulse[p]),
      .ev_tx_frame    (ev_tx_frame[p]),
      .ev_release     (ev_tx_release[p]),
      .ev_tt_overlong (ev_tt_overlong[p]),
      .ev_cut         (ev_tx_cut[p])
    );

    cdc_fifo #(
      .WIDTH (36),
      .DEPTH (FIFO_DEPTH)
    ) u_tx_fifo (
      .wr_clk   (clk_core),
      .wr_rst_n (core_rst_n),
      .wr_clear (!link_up),
      .wr_en    (txf_wr_en[p]),
      .wr_data  (txf_wr_data[p]),
      .wr_full  (txf_wr_full[p]),
      .wr_empty (txf_wr_empty[p]),
      .rd_clk   (clk_port),
      .rd_rst_n (link_port_rst_n),
      .rd_clear (1'b0),
      .rd_en    (txf_rd_en[p]),
      .rd_data  (txf_rd_data[p]),
      .rd_empty (txf_rd_empty[p]),
      .scan_en  (scan_en)
    );

    // the dispatcher's toggle is not reset with the port
    toggle_sync #(
      .PRIME (1'b1)
    ) u_launch_sync (
      .clk    (clk_port),
      .rst_n  (link_port_rst_n),
      .toggle (tx_launch_toggle[p]),
      .pulse  (tx_launch_pulse[p])
    );

    rmii_tx u_rmii_tx (
      .clk          (clk_port),
      .rst_n        (link_port_rst_n),
      .launch       (tx_launch_pulse[p]),
      .fifo_rd_en   (txf_rd_en[p]),
      .fifo_data    (txf_rd_data[p]),
      .fifo_empty   (txf_rd_empty[p]),
      .txd          (rmii_txd[2*p+1:2*p]),
      .tx_en        (rmii_tx_en[p]),
      .end_toggle   (tx_end_toggle[p])
    );

    toggle_sync u_end_sync (
      .clk    (clk_core),
      .rst_n  (core_rst_n),
      .toggle (tx_end_toggle[p]),
      .pulse  (tx_end_pulse[p])
    );

  end

  // ingress header arbiter, lookup, verdict and commit
  policer u_policer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .now           (now),
    .cycle_start   (cycle_start),
    .prev_start    (prev_start),
    .cycle_len     (cfg_cycle_len),
    .ct_marker     (cfg_ct_marker),
    .be_mask       (cfg_be_mask),
    .rc_tolerance  (cfg_rc_tolerance),
    .window_widen  (cfg_window_widen),
    .active_half   (active_half),
    .hdr_req       (hdr_req),
    .hdr_da        (hdr_da),
    .hdr_stamp     (hdr_stamp),
    .hdr_gnt       (hdr_gnt),
    .vd_valid      (vd_valid),
    .vd            (vd),
    .cm_req        (cm_req),
    .cm_desc       (cm_desc),
    .cm_ack        (cm_ack),
    .enq_valid     (enq_valid),
    .enq_desc      (enq_desc),
    .q_space       (q_space),
    .cfg_rd_req    (cfg_rd_req),
    .cfg_rd_addr   (cfg_rd_addr),
    .cfg_rd_valid  (cfg_rd_valid),
    .cfg_rd_data   (cfg_rd_data),
    .sched_req     (sched_p_req),
    .sched_addr    (sched_p_addr),
    .sched_valid   (sched_p_valid),
    .sched_data    (sched_p_data),
    .st_req        (st_req),
    .st_op         (st_op),
    .st_flow       (st_flow),
    .st_wdata      (st_wdata),
    .st_min_delta  (st_min_delta),
    .st_ack        (st_ack),
    .st_pass       (st_pass),
    .st_rdata      (st_rdata),
    .ch_req        (ch_req[2*SOURCES]),
    .ch_head       (ch_head[2*SOURCES]),
    .ch_cells      (ch_cells[2*SOURCES]),
    .ch_dec        (ch_dec[2*SOURCES]),
    .ch_gnt        (ch_gnt[2*SOURCES]),
    .viol_valid    (viol_valid),
    .viol_port     (viol_port),
    .ev_enq_drop   (ev_enq_drop),
    .ev_queue_drop (ev_queue_drop)
  );

  guardian u_guardian (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .threshold  (cfg_guard_threshold),
    .clear      (cfg_guard_clear),
    .viol_valid (viol_valid),
    .viol_port  (viol_port),
    .blocked    (port_blocked),
    .ev_violation (ev_violation),
    .ev_block   (guard_event)
  );

  frame_buffer u_frame_buffer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .reserve     (cfg_reserve),
    .be_quota    (cfg_be_quota),
    .al_req      (al_req),
    .al_group    (al_group),
    .al_has_prev (al_has_prev),
    .al_prev     (al_prev),
    .al_count    (al_count),
    .al_gnt      (al_gnt),
    .al_ok       (al_ok),
    .al_cell     (al_cell),
    .wr_req      (wr_req),
    .wr_cell     (wr_cell),
    .wr_word     (wr_word),
    .wr_data     (wr_data),
    .wr_gnt      (wr_gnt),
    .rd_req      (rd_req),
    .rd_cell     (rd_cell),
    .rd_word     (rd_word),
    .rd_gnt      (rd_gnt),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_link     (rd_link),
    .rel_req     (rel_req),
    .rel_cell    (rel_cell),
    .rel_gnt     (rel_gnt),
    .ch_req      (ch_req),
    .ch_head     (ch_head),
    .ch_cells    (ch_cells),
    .ch_dec      (ch_dec),
    .ch_gnt      (ch_gnt),
    .cells_free  (cells_free)
  );

  flow_tables u_flow_tables (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .now            (now),
    .stage_clear    (bridge_closed),
    .busy           (tables_busy),
    .cfg_rd_req     (cfg_rd_req),
    .cfg_rd_addr    (cfg_rd_addr),
    .cfg_rd_valid   (cfg_rd_valid),
    .cfg_rd_data    (cfg_rd_data),
    .sched_p_req    (sched_p_req),
    .sched_p_addr   (sched_p_addr),
    .sched_p_valid  (sched_p_valid),
    .sched_p_data   (sched_p_data),
    .sched_w_req    (sched_w_req),
    .sched_w_addr   (sched_w_addr),
    .sched_w_gnt    (sched_w_gnt),
    .sched_w_valid  (sched_w_valid),
    .sched_w_data   (sched_w_data),
    .st_req         (st_req),
    .st_op          (st_op),
    .st_flow        (st_flow),
    .st_wdata       (st_wdata),
    .st_min_delta   (st_min_delta),
    .st_ack         (st_ack),
    .st_pass        (st_pass),
    .st_rdata       (st_rdata),
    .tt_req         (tt_req),
    .tt_flow        (tt_flow),
    .tt_ack         (tt_ack),
    .tt_hit         (tt_hit),
    .tt_head        (tt_head),
    .tt_len         (tt_len),
    .ch_req         (ch_req[2*SOURCES+1]),
    .ch_head        (ch_head[2*SOURCES+1]),
    .ch_cells       (ch_cells[2*SOURCES+1]),
    .ch_dec         (ch_dec[2*SOURCES+1]),
    .ch_gnt         (ch_gnt[2*SOURCES+1]),
    .tb_req         (tb_req),
    .tb_write       (tb_write),
    .tb_addr        (tb_addr),
    .tb_wdata       (tb_wdata),
    .tb_ack         (tb_ack),
    .tb_err         (tb_err),
    .tb_rdata       (tb_rdata)
  );

  schedule_walker u_schedule_walker (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .enable          (cfg_schedule_enable),
    .now             (now),
    .cycle_start     (cycle_start),
    .next_start      (next_start),
    .after_start     (after_start),
    .cycle_len       (cfg_cycle_len),
    .cycle_wrap      (cycle_wrap),
    .active_half     (active_half),
    .next_half       (next_half),
    .dispatch_count  (cfg_dispatch_count),
    .sched_req       (sched_w_req),
    .sched_addr      (sched_w_addr),
    .sched_gnt       (sched_w_gnt),
    .sched_valid     (sched_w_valid),
    .sched_data      (sched_w_data),
    .pt_valid        (pt_valid),
    .pt_ready        (pt_ready),
    .pt_time         (pt_time),
    .pt_flow         (pt_flow),
    .horizon         (horizon)
  );

  host_port u_host_port (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .enable          (cfg_switch_enable & ~tables_busy),
    .now             (now),
    .stall_limit     (cfg_host_stall),
    .host_rx_data    (host_rx_data),
    .host_rx_keep    (host_rx_keep),
    .host_rx_last    (host_rx_last),
    .host_rx_valid   (host_rx_valid),
    .host_rx_ready   (host_rx_ready),
    .host_tx_data    (host_tx_data),
    .host_tx_keep    (host_tx_keep),
    .host_tx_last    (host_tx_last),
    .host_tx_valid   (host_tx_valid),
    .host_tx_ready   (host_tx_ready),
    .al_req          (al_req[HOST]),
    .al_group        (al_group[HOST]),
    .al_has_prev     (al_has_prev[HOST]),
    .al_prev         (al_prev[HOST]),
    .al_count        (al_count[HOST]),
    .al_gnt          (al_gnt[HOST]),
    .al_ok           (al_ok),
    .al_cell         (al_cell),
    .wr_req          (wr_req[HOST]),
    .wr_cell         (wr_cell[HOST]),
    .wr_word         (wr_word[HOST]),
    .wr_data         (wr_data[HOST]),
    .wr_gnt          (wr_gnt[HOST]),
    .cm_req          (cm_req[HOST]),
    .cm_desc         (cm_desc[HOST]),
    .cm_ack          (cm_ack[HOST]),
    .wch_req         (ch_req[HOST]),
    .wch_head        (ch_head[HOST]),
    .wch_cells       (ch_cells[HOST]),
    .wch_dec         (ch_dec[HOST]),
    .wch_gnt         (ch_gnt[HOST]),
    .enq_valid       (enq_valid),
    .enq_desc        (enq_desc),
    .q_space         (q_space[HOST]),
    .rd_req          (rd_req[HOST]),
    .rd_cell         (rd_cell[HOST]),
    .rd_word         (rd_word[HOST]),
    .rd_gnt          (rd_gnt[HOST]),
    .rd_valid        (rd_valid[HOST]),
    .rd_data         (rd_data),
    .rd_link         (rd_link),
    .rel_req         (rel_req[HOST]),
    .rel_cell        (rel_cell[HOST]),
    .rel_gnt         (rel_gnt[HOST]),
    .rch_req         (ch_req[SOURCES+HOST]),
    .rch_head        (ch_head[SOURCES+HOST]),
    .rch_cells       (ch_cells[SOURCES+HOST]),
    .rch_dec         (ch_dec[SOURCES+HOST]),
    .rch_gnt         (ch_gnt[SOURCES+HOST]),
    .ev_rx_frame     (ev_host_rx_frame),
    .ev_rx_drop      (ev_host_rx_drop),
    .ev_tx_frame     (ev_host_tx_frame),
    .ev_tx_release   (ev_host_tx_release)
  );

  // apb crossing and registers
  logic        req_core;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_done;
  logic        req_err;
  logic [31:0] req_rdata;

  apb_bridge u_apb_bridge (
    .clk_apb         (clk_apb),
    .apb_rst_n       (apb_rst_n),
    .paddr           (apb_paddr),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .closed          (bridge_closed),
    .req             (req_core),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .done            (req_done),
    .err             (req_err),
    .rdata           (req_rdata)
  );

  registers u_registers (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .req                 (req_core),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .done                (req_done),
    .err                 (req_err),
    .rdata               (req_rdata),
    .tb_req              (tb_req),
    .tb_write            (tb_write),
    .tb_addr             (tb_addr),
    .tb_wdata            (tb_wdata),
    .tb_ack              (tb_ack),
    .tb_err              (tb_err),
    .tb_rdata            (tb_rdata),
    .tables_busy         (tables_busy),
    .now                 (now),
    .sync_time           (sync_time),
    .cycle_start         (cycle_start),
    .active_half         (active_half),
    .link_up             (link_up),
    .port_blocked        (port_blocked),
    .cells_free          (cells_free),
    .port_enable         (cfg_port_enable),
    .switch_enable       (cfg_switch_enable),
    .schedule_enable     (cfg_schedule_enable),
    .ct_marker           (cfg_ct_marker),
    .be_mask             (cfg_be_mask),
    .cycle_len           (cfg_cycle_len),
    .offset_step         (cfg_offset_step),
    .offset_step_valid   (cfg_offset_step_valid),
    .half_request        (cfg_half_request),
    .dispatch_count      (cfg_dispatch_count),
    .rc_tolerance        (cfg_rc_tolerance),
    .window_widen        (cfg_window_widen),
    .guard_threshold     (cfg_guard_threshold),
    .guard_clear         (cfg_guard_clear),
    .reserve             (cfg_reserve),
    .be_quota            (cfg_be_quota),
    .host_stall          (cfg_host_stall),
    .pcf_delay           (cfg_pcf_delay),
    .ev_rx_frame         (ev_rx_frame),
    .ev_rx_error         (ev_rx_error),
    .ev_rx_drop          (ev_rx_drop),
    .ev_rx_cut           (ev_rx_cut),
    .ev_tx_cut           (ev_tx_cut),
    .ev_tx_frame         (ev_tx_frame),
    .ev_tx_release       (ev_tx_release),
    .ev_tt_overlong      (ev_tt_overlong),
    .ev_violation        (ev_violation),
    .ev_block            (guard_event),
    .ev_host_rx_frame    (ev_host_rx_frame),
    .ev_host_rx_drop     (ev_host_rx_drop),
    .ev_host_tx_frame    (ev_host_tx_frame),
    .ev_host_tx_release  (ev_host_tx_release),
    .ev_enq_drop         (ev_enq_drop),
    .ev_queue_drop       (ev_queue_drop),
    .host_irq            (host_irq)
  );

endmodule
