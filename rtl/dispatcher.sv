module dispatcher
  import wtts_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic        enable,
  input  logic [31:0] now,
  input  logic [23:0] pcf_delay,

  // dispatch points
  input  logic        pt_valid,
  output logic        pt_ready,
  input  logic [31:0] pt_time,
  input  logic [8:0]  pt_flow,
  input  logic [31:0] horizon,

  // enqueue bus
  input  logic        enq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t       enq_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  q_space,

  // tt records
  output logic        tt_req,
  output logic [8:0]  tt_flow,
  input  logic        tt_ack,
  input  logic        tt_hit,
  input  logic [7:0]  tt_head,
  input  logic [10:0] tt_len,

  // buffer reads and cell releases
  output logic        rd_req,
  output logic [7:0]  rd_cell,
  output logic [3:0]  rd_word,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic [7:0]  rd_link,
  output logic        rel_req,
  output logic [7:0]  rel_cell,
  input  logic        rel_gnt,

  // chain releases
  output logic        ch_req,
  output logic [7:0]  ch_head,
  output logic [4:0]  ch_cells,
  output logic [3:0]  ch_dec,
  input  logic        ch_gnt,

  // transmit fifo and launch, with frames queued behind whatever the fifo
  // holds, so that its empty flag goes unused
  output logic        txf_wr_en,
  output tx_word_t    txf_wr_data,
  input  logic        txf_full,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        txf_empty,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        launch_toggle,
  input  logic        wire_end,

  // events
  output logic        ev_tx_frame,
  output logic        ev_release,
  output logic        ev_tt_overlong,
  output logic        ev_cut
);

  localparam int QUEUES = 4;
  localparam int QUEUE_BE = 0;
  localparam int QUEUE_RC_LOW = 1;
  localparam int QUEUE_RC_HIGH = 2;
  localparam int QUEUE_PCF = 3;
  localparam int POINTS = 4;

  // port time of a frame beyond 6L, guard band included
  localparam int FRAME_REST = WIRE_LATENCY + 24 * BYTE_CYCLES + GUARD;

  // cycles from the start of a sweep to its choice
  localparam int SWEEP_CYCLES = 3 * QUEUES + 1;
  localparam int SWEEP_LAST = SWEEP_CYCLES - 1;

  // a span is six times the length plus a constant, checked against a
  // distance that is one short for a tt frame and one sweep old for a queue
  localparam int SPAN_MAIN = LAUNCH_DELAY + SWEEP_CYCLES + FRAME_REST;
  localparam int SPAN_TT = FRAME_REST - 1;
  // both are odd: the fit check keeps bit 0 of a span as a constant 1

  // the transmitter reports the last fcs dibit of every frame, and a sweep
  // that starts as the rest runs out toggles its launch 69 to 70 cycles after
  // that dibit, for the port edge two before the end of the 48-cycle gap, so
  // the next frame starts as the gap ends
  localparam logic [3:0] WIRE_REST = 4'd11;

  // residence from the start of the sweep to the delimiter
  // the launch fires two cycles after its count runs out
  localparam int RESIDENCE_BASE = SWEEP_CYCLES + LAUNCH_DELAY + 2 + SFD_LATENCY;
  localparam logic [63:0] RESIDENCE_CLOCK = 64'(RESIDENCE_BASE) * 64'(TC_PER_CYCLE);

  // transparent clock ns to core cycles, 0.075 in units of 2^-16
  localparam logic [19:0] NS_TO_CYCLES = 20'd4915;

  typedef struct packed {
    logic [7:0]  head;
    logic [10:0] len;
  } entry_t;

  typedef enum logic [2:0] {
    MAIN_IDLE,
    MAIN_SWEEP,
    MAIN_PERMANENCE_START,
    MAIN_PERMANENCE,
    MAIN_DROP
  } main_state_t;

  typedef enum logic [3:0] {
    TT_IDLE,
    TT_REQUEST,
    TT_LENGTH,
    TT_SPAN,
    TT_BORROW,
    TT_COPY,
    TT_CHECK,
    TT_READY,
    TT_LAUNCH,
    TT_RELEASE,
    TT_SETTLE
  } tt_state_t;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_RESPONSE,
    READ_LOAD,
    READ_WRITE,
    READ_RELEASE,
    READ_NEXT,
    READ_ABORT
  } read_state_t;

  typedef enum logic [3:0] {
    ADDER_IDLE,
    ADDER_STAMP,
    ADDER_DELAY,
    ADDER_PERMANENCE,
    ADDER_RESIDENCE,
    ADDER_HELD,
    ADDER_FETCH,
    ADDER_OFFSET,
    ADDER_CLOCK
  } adder_state_t;

  // highest queue first
  function automatic logic [1:0] highest(input logic [QUEUES-1:0] bits);
    logic [1:0] index;
    index = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (bits[q]) begin
        index = 2'(q);
      end
    end
    return index;
  endfunction

  // port state
  logic link;
  logic port_up;

  // queues
  entry_t            queue_head [QUEUES];
  logic [QUEUES-1:0] queue_busy;
  logic [QUEUES-1:0] queue_class;
  logic [QUEUES-1:0] queue_push;
  logic [QUEUES-1:0] queue_pop;
  logic [QUEUES-1:0] eligible;
  logic [31:0]       pcf_stamp;
  logic [1:0]        candidate_queue;
  entry_t            candidate;

  // dispatch points
  logic [31:0] point_time [POINTS];
  logic [8:0]  point_flow [POINTS];
  logic [1:0]  point_read;
  logic [1:0]  point_write;
  logic [2:0]  point_count;
  logic [2:0]  point_count_next;
  logic        point_push;
  logic        point_pop;

  // distance to the next point, or from a tt point to the following one
  logic        distance_following;
  logic [1:0]  target_index;
  logic        target_held;
  logic        target_offer;
  logic [31:0] target;
  logic [31:0] base;
  logic [16:0] difference_low;
  logic [15:0] difference_high;
  logic [15:0] distance;
  logic        distance_carry;
  logic        high_negative;
  logic        high_zero;
  logic        high_ones;
  logic        distance_none;
  logic        distance_far;
  logic        point_passed;
  logic        point_late;
  logic        point_due;

  // fit check
  logic [15:0] room;
  logic        room_none;
  logic        room_far;
  logic        room_fits;
  logic        span_tt;
  logic        span_start;
  logic        span_finish;
  logic [10:0] span_len;
  logic [13:0] span;
  logic [13:1] span_high;
  logic        wire_ended;
  logic [1:0]  wire_frames;
  logic [3:0]  wire_wait;
  logic        wire_ready;
  logic        wire_sending;

  // queue service
  main_state_t main_state;
  logic [3:0]  sweep_step;
  logic [1:0]  sweep_phase;
  logic        sweep_run;
  logic        sweep_valid;
  logic        sweep_found;
  logic        sweep_start;
  logic        sweep_abort;
  logic        main_free;
  logic        main_drop;
  logic        main_choose;
  logic        pcf_choose;
  logic        permanence_wanted;
  logic        pre_start;

  // tt service
  tt_state_t   tt_state;
  logic [7:0]  tt_frame_head;
  logic [10:0] tt_frame_len;
  logic        tt_overlong;
  logic        tt_block;
  logic        tt_start;

  // launch
  logic       launch_armed;
  logic       launch_tt;
  logic [6:0] launch_count;
  logic       launch_reached;
  logic       launch_load;
  logic       launch_fire;
  logic       launch_late;
  logic       launch_sent;
  logic       launch_cancel;
  logic       launch_done;
  logic       release_owed;

  // reader
  read_state_t read_state;
  logic        read_pre;
  logic        read_fetch;
  logic        read_pcf;
  logic        read_first_cell;
  logic [8:0]  read_words_left;
  logic [4:0]  read_cells_left;
  logic [1:0]  read_len_low;
  logic [7:0]  read_link;
  logic        read_abort;
  logic        read_stop;
  logic        read_frame;
  logic        read_cell_end;
  logic        clock_wait;
  logic        fetch_done;
  logic [1:0]  load_byte;
  logic        load_last;
  logic        load_shift;
  logic [7:0]  loaded_byte;
  logic        first_written;
  logic        pre_done;
  logic        frame_start;
  entry_t      frame_entry;
  logic [31:0] read_word;

  // permanence point and transparent clock
  adder_state_t adder_state;
  logic [2:0]   adder_byte;
  logic [4:0]   multiply_bit;
  logic         adder_carry;
  logic         adder_step;
  logic         adder_subtract;
  logic         multiplying;
  logic         residence_start;
  logic [19:0]  multiplier;
  logic         multiply_step;
  logic         multiply_end;
  logic [2:0]   word_index;
  logic [31:0]  word_source;
  logic [7:0]   word_byte;
  logic [7:0]   multiplicand_byte;
  logic [7:0]   addend;
  logic [8:0]   adder_sum;
  logic [63:0]  accumulator;
  logic [50:0]  multiplicand;
  logic         pcf_known;
  logic         pcf_passed;

  // chain releases
  logic        serve_owed;
  logic        serve_reader;
  logic        serve_tt;
  logic        serve_main;
  logic [10:0] chain_len;

  // a frame already being read when enable falls is finished and launched,
  // and only a link drop cuts it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link <= 1'b0;
      port_up <= 1'b0;
    end else begin
      link <= link_up;
      port_up <= link_up & enable;
    end
  end

  // enqueue
  always_comb begin
    queue_class = '0;
    case (enq_desc.class_code)
      CLASS_BE: queue_class[QUEUE_BE] = 1'b1;
      CLASS_RC_LOW: queue_class[QUEUE_RC_LOW] = 1'b1;
      CLASS_RC_HIGH: queue_class[QUEUE_RC_HIGH] = 1'b1;
      CLASS_PCF: queue_class[QUEUE_PCF] = 1'b1;
      default: queue_class = '0;
    endcase
  end

  assign queue_push = (enq_valid && enq_desc.mask[PORT]) ? (queue_class & q_space) : '0;

  // queues
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    localparam int DEPTH = (q == QUEUE_BE) ? 8 : ((q == QUEUE_PCF) ? 2 : 4);
    localparam int INDEX = $clog2(DEPTH);

    entry_t           entries [DEPTH];
    logic [INDEX-1:0] read_index;
    logic [INDEX-1:0] write_index;
    logic [INDEX:0]   count;
    logic [INDEX:0]   count_next;
    logic             space;

    assign count_next = count + (INDEX + 1)'(queue_push[q]) - (INDEX + 1)'(queue_pop[q]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_index <= '0;
        write_index <= '0;
        count <= '0;
        space <= 1'b1;
      end else begin
        if (queue_push[q]) begin
          write_index <= write_index + 1'b1;
        end
        if (queue_pop[q]) begin
          read_index <= read_index + 1'b1;
        end
        count <= count_next;
        space <= count_next != (INDEX + 1)'(DEPTH);
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (queue_push[q] && write_index == INDEX'(e)) begin
          entries[e] <= '{head: enq_desc.head, len: enq_desc.len};
        end
      end
    end

    assign queue_head[q] = entries[read_index];
    assign queue_busy[q] = count != '0;
    assign q_space[q] = space;

    if (q == QUEUE_PCF) begin : g_stamp
      logic [31:0] stamps [DEPTH];

      for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        always_ff @(posedge clk) begin
          if (queue_push[q] && write_index == INDEX'(e)) begin
            stamps[e] <= enq_desc.stamp;
          end
        end
      end

      assign pcf_stamp = stamps[read_index];
    end
  end

  assign candidate = queue_head[candidate_queue];
  assign eligible = queue_busy & {pcf_known & pcf_passed, 3'b111};

  // dispatch points, oldest at the read index
  assign point_push = pt_valid & pt_ready;
  assign point_count_next = point_count + 3'(point_push) - 3'(point_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_read <= '0;
      point_write <= '0;
      point_count <= '0;
      pt_ready <= 1'b1;
    end else begin
      if (point_push) begin
        point_write <= point_write + 1'b1;
      end
      if (point_pop) begin
        point_read <= point_read + 1'b1;
      end
      point_count <= point_count_next;
      pt_ready <= point_count_next != 3'(POINTS);
    end
  end

  for (genvar i = 0; i < POINTS; i++) begin : g_point
    always_ff @(posedge clk) begin
      if (point_push && point_write == 2'(i)) begin
        point_time[i] <= pt_time;
        point_flow[i] <= pt_flow;
      end
    end
  end

  // target selection, a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_following <= 1'b0;
      target_index <= '0;
      target_held <= 1'b0;
      target_offer <= 1'b0;
    end else begin
      distance_following <= tt_state == TT_SPAN;
      target_index <= point_read + 2'(point_pop) + 2'(tt_state == TT_SPAN);
      target_held <= point_count_next > 3'(tt_state == TT_SPAN);
      target_offer <= point_count_next == 3'(tt_state == TT_SPAN);
    end
  end

  // an offered point counts as held, since the horizon may already lie
  // beyond it and the offer is taken in this cycle
  always_comb begin
    if (target_held) begin
      target = point_time[target_index];
    end else if (target_offer && pt_valid) begin
      target = pt_time;
    end else begin
      target = horizon;
    end
  end

  assign base = distance_following ? point_time[point_read] : now;

  // the difference is one short, so that a cycle later it is the distance
  // from now, and the high half is summed without the low carry, which then
  // adds one to it
  assign difference_low = {1'b0, target[15:0]} + {1'b0, ~base[15:0]};
  assign difference_high = target[31:16] + ~base[31:16];

  always_ff @(posedge clk) begin
    distance <= difference_low[15:0];
    distance_carry <= difference_low[16];
    high_negative <= difference_high[15];
    high_zero <= difference_high == '0;
    high_ones <= &difference_high[14:0];
  end

  assign distance_none = distance_carry ? (high_negative ^ high_ones) : high_negative;
  assign distance_far = !distance_none && (distance_carry ? !(high_negative && high_ones) : !high_zero);

  assign point_passed = distance_none;
  assign point_late = distance_none || (distance == '0);
  assign point_due = distance_none || (!distance_far && distance <= 16'(PREFETCH_LEAD));

  // fit check
  always_ff @(posedge clk) begin
    if (sweep_start || tt_state == TT_COPY) begin
      room <= distance;
      room_none <= distance_none;
      room_far <= distance_far;
    end
    if (span_start) begin
      span_high <= {1'b0, span_len, 1'b0} + (span_tt ? 13'(SPAN_TT / 2) : 13'(SPAN_MAIN / 2));
    end
    if (span_finish) begin
      span_high <= span_high + {2'd0, span_len};
    end
  end

  // both span constants are odd and the length terms even, so bit 0 of every
  // span is 1: it is a constant, not a register that only ever holds 1
  assign span = {span_high, 1'b1};

  // six times the length in two adds
  assign span_tt = (tt_state == TT_LENGTH) || (tt_state == TT_SPAN);
  assign span_len = span_tt ? tt_frame_len : candidate.len;
  assign span_start = (tt_state == TT_LENGTH) || (sweep_run && sweep_phase == 2'd0);
  assign span_finish = (tt_state == TT_SPAN) || (sweep_run && sweep_phase == 2'd1);
  assign room_fits = room_far || (!room_none && 16'(span) <= room);

  // frames launched and not yet reported, then the rest of the gap; the
  // report is registered once more so that the one a port reset makes is
  // never seen before link falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wire_ended <= 1'b0;
      wire_frames <= '0;
      wire_wait <= '0;
    end else if (!link) begin
      wire_ended <= 1'b0;
      wire_frames <= '0;
      wire_wait <= '0;
    end else begin
      wire_ended <= wire_end;
      if (launch_sent && !wire_ended) begin
        wire_frames <= wire_frames + 1'b1;
      end else if (wire_ended && !launch_sent && wire_frames != '0) begin
        wire_frames <= wire_frames - 1'b1;
      end
      if (wire_ended) begin
        wire_wait <= WIRE_REST;
      end else if (wire_wait != '0) begin
        wire_wait <= wire_wait - 1'b1;
      end
    end
  end

  assign wire_ready = (wire_frames == '0) && (wire_wait == '0);

  // a link drop before the gap of the last frame cuts that frame on the wire
  assign wire_sending = wire_frames != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_cut <= 1'b0;
    end else begin
      ev_cut <= link && !link_up && (wire_sending || launch_armed || (read_state != READ_IDLE));
    end
  end

  // queue service, one head at a time from the pcf down
  assign main_free = port_up && !tt_block && (read_state == READ_IDLE) && !launch_armed
                   && (adder_state == ADDER_IDLE);
  assign permanence_wanted = queue_busy[QUEUE_PCF] && !pcf_known;
  assign main_drop = (main_state == MAIN_IDLE) && !port_up && (queue_busy != '0);
  assign sweep_start = (main_state == MAIN_IDLE) && main_free && !permanence_wanted && wire_ready
                     && (eligible != '0);
  assign sweep_abort = !port_up || tt_block;
  assign sweep_run = (main_state == MAIN_SWEEP) && !sweep_found && (sweep_step != 4'(SWEEP_LAST));
  assign main_choose = (main_state == MAIN_SWEEP) && (sweep_step == 4'(SWEEP_LAST)) && sweep_found
                     && !sweep_abort;
  assign pcf_choose = main_choose && (candidate_queue == 2'(QUEUE_PCF));
  assign pre_start = main_state == MAIN_PERMANENCE_START;
  assign residence_start = sweep_start && eligible[QUEUE_PCF];

  always_comb begin
    queue_pop = '0;
    if (main_choose || serve_main) begin
      queue_pop[candidate_queue] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_state <= MAIN_IDLE;
      candidate_queue <= '0;
      sweep_step <= '0;
      sweep_phase <= '0;
      sweep_valid <= 1'b0;
      sweep_found <= 1'b0;
    end else begin
      case (main_state)
        MAIN_IDLE: begin
          sweep_step <= '0;
          sweep_phase <= '0;
          sweep_found <= 1'b0;
          if (main_drop) begin
            candidate_queue <= highest(queue_busy);
            main_state <= MAIN_DROP;
          end else if (main_free && permanence_wanted) begin
            candidate_queue <= 2'(QUEUE_PCF);
            main_state <= MAIN_PERMANENCE_START;
          end else if (sweep_start) begin
            candidate_queue <= 2'(QUEUE_PCF);
            main_state <= MAIN_SWEEP;
          end
        end
        MAIN_SWEEP: begin
          sweep_step <= sweep_step + 1'b1;
          sweep_phase <= (sweep_phase == 2'd2) ? 2'd0 : sweep_phase + 1'b1;
          if (sweep_phase == 2'd0) begin
            sweep_valid <= eligible[candidate_queue]
                           && (candidate_queue != 2'(QUEUE_PCF) || adder_state == ADDER_RESIDENCE);
          end
          if (sweep_run && sweep_phase == 2'd2) begin
            if (sweep_valid && room_fits) begin
              sweep_found <= 1'b1;
            end else begin
              candidate_queue <= candidate_queue - 1'b1;
            end
          end
          if (sweep_abort || sweep_step == 4'(SWEEP_LAST)) begin
            main_state <= MAIN_IDLE;
          end
        end
        MAIN_PERMANENCE_START: begin
          main_state <= MAIN_PERMANENCE;
        end
        MAIN_PERMANENCE: begin
          if (pcf_known) begin
            main_state <= MAIN_IDLE;
          end
        end
        MAIN_DROP: begin
          if (serve_main) begin
            main_state <= MAIN_IDLE;
          end
        end
        default: begin
          main_state <= MAIN_IDLE;
        end
      endcase
    end
  end

  // tt service
  assign tt_block = (tt_state != TT_IDLE) || (point_count != '0 && point_due);
  assign tt_start = (tt_state == TT_READY) && port_up && !point_late && (read_state == READ_IDLE)
                  && !launch_armed;

  always_comb begin
    case (tt_state)
      TT_IDLE: point_pop = (point_count != '0) && point_passed;
      TT_REQUEST: point_pop = tt_ack && !tt_hit;
      TT_LAUNCH: point_pop = launch_done;
      TT_RELEASE: point_pop = serve_tt;
      default: point_pop = 1'b0;
    endcase
  end

  // the distance runs from the tt point to the following one in TT_BORROW
  // and is copied to the room in TT_COPY, and after a pop it needs TT_SETTLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tt_state <= TT_IDLE;
      tt_req <= 1'b0;
      tt_overlong <= 1'b0;
    end else begin
      case (tt_state)
        TT_IDLE: begin
          if (point_count != '0) begin
            if (point_passed) begin
              tt_state <= TT_SETTLE;
            end else if (point_due) begin
              tt_req <= 1'b1;
              tt_state <= TT_REQUEST;
            end
          end
        end
        TT_REQUEST: begin
          if (tt_ack) begin
            tt_req <= 1'b0;
            tt_state <= tt_hit ? TT_LENGTH : TT_SETTLE;
          end
        end
        TT_LENGTH: begin
          tt_state <= TT_SPAN;
        end
        TT_SPAN: begin
          tt_state <= TT_BORROW;
        end
        TT_BORROW: begin
          tt_state <= TT_COPY;
        end
        TT_COPY: begin
          tt_state <= TT_CHECK;
        end
        TT_CHECK: begin
          tt_overlong <= port_up && !room_fits;
          tt_state <= (port_up && room_fits) ? TT_READY : TT_RELEASE;
        end
        TT_READY: begin
          if (!port_up || point_late) begin
            tt_state <= TT_RELEASE;
          end else if (tt_start) begin
            tt_state <= TT_LAUNCH;
          end
        end
        TT_LAUNCH: begin
          if (launch_done) begin
            tt_state <= TT_SETTLE;
          end
        end
        TT_RELEASE: begin
          if (serve_tt) begin
            tt_state <= TT_SETTLE;
          end
        end
        default: begin
          tt_state <= TT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tt_state == TT_IDLE) begin
      tt_flow <= point_flow[target_index];
    end
    if (tt_state == TT_REQUEST && tt_ack) begin
      tt_frame_head <= tt_head;
      tt_frame_len <= tt_len;
    end
  end

  // launch countdown
  assign launch_load = main_choose || tt_start;
  assign launch_cancel = launch_armed && !link;
  assign launch_fire = launch_armed && launch_reached && link;
  assign launch_late = launch_fire && launch_tt && !first_written;
  assign launch_sent = launch_fire && !launch_late;
  assign launch_done = launch_cancel || launch_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_armed <= 1'b0;
      launch_tt <= 1'b0;
      launch_count <= '0;
      launch_reached <= 1'b0;
      launch_toggle <= 1'b0;
      ev_tx_frame <= 1'b0;
      release_owed <= 1'b0;
    end else begin
      if (main_choose) begin
        launch_count <= 7'(LAUNCH_DELAY - 1);
      end else if (tt_start) begin
        launch_count <= 7'(distance - 1'b1);
      end else if (launch_count != '0) begin
        launch_count <= launch_count - 1'b1;
      end
      launch_reached <= !launch_load && launch_count == '0;
      if (launch_load) begin
        launch_armed <= 1'b1;
        launch_tt <= tt_start;
      end else if (launch_done) begin
        launch_armed <= 1'b0;
      end
      if (launch_sent) begin
        launch_toggle <= !launch_toggle;
      end
      ev_tx_frame <= launch_sent;
      if (launch_cancel || launch_late) begin
        release_owed <= 1'b1;
      end else if (serve_owed) begin
        release_owed <= 1'b0;
      end
    end
  end

  // reader
  assign frame_start = main_choose || tt_start;
  assign frame_entry = tt_start ? '{head: tt_frame_head, len: tt_frame_len} : candidate;
  assign read_frame = (read_state != READ_IDLE) && !read_pre;
  assign read_stop = read_abort || !link || launch_late;
  assign read_cell_end = (rd_word == 4'd15) || (read_words_left == 9'd1);
  assign clock_wait = read_pcf && read_first_cell && (rd_word == 4'd8) && (adder_state != ADDER_IDLE);
  assign load_shift = read_state == READ_LOAD;
  assign load_last = load_byte == ((rd_word == 4'd8) ? 2'd2 : 2'd0);
  assign fetch_done = load_shift && load_last && read_fetch && (rd_word == 4'd8);
  assign loaded_byte = txf_wr_data.data[{load_byte, 3'd0} +: 8];
  assign rel_cell = rd_cell;

  // the transparent clock goes out in place of bytes 34 to 41, and word 8 is
  // not asked for before it is ready
  always_comb begin
    read_word = rd_data;
    if (read_pcf && read_first_cell && !read_fetch) begin
      case (rd_word)
        4'd8: read_word[31:16] = {accumulator[55:48], accumulator[63:56]};
        4'd9: read_word = {accumulator[23:16], accumulator[31:24], accumulator[39:32], accumulator[47:40]};
        4'd10: read_word[15:0] = {accumulator[7:0], accumulator[15:8]};
        default: read_word = rd_data;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      rd_req <= 1'b0;
      rel_req <= 1'b0;
      txf_wr_en <= 1'b0;
      read_pre <= 1'b0;
      read_fetch <= 1'b0;
      read_pcf <= 1'b0;
      read_first_cell <= 1'b0;
      read_abort <= 1'b0;
      first_written <= 1'b0;
      pre_done <= 1'b0;
    end else begin
      txf_wr_en <= 1'b0;
      pre_done <= 1'b0;
      if (frame_start) begin
        read_pcf <= pcf_choose;
        read_fetch <= pcf_choose;
        read_pre <= 1'b0;
        read_first_cell <= 1'b1;
        read_abort <= 1'b0;
        first_written <= 1'b0;
      end else if (pre_start) begin
        read_pre <= 1'b1;
      end else if (read_frame && (!link || launch_late)) begin
        read_abort <= 1'b1;
      end
      if (fetch_done) begin
        read_fetch <= 1'b0;
      end
      if (read_state == READ_RELEASE && rel_gnt) begin
        read_first_cell <= 1'b0;
      end

      case (read_state)
        READ_IDLE: begin
          if (frame_start || pre_start) begin
            rd_req <= 1'b1;
            read_state <= READ_REQUEST;
          end
        end
        READ_REQUEST: begin
          if (rd_gnt) begin
            rd_req <= 1'b0;
            read_state <= READ_RESPONSE;
          end
        end
        READ_RESPONSE: begin
          if (rd_valid) begin
            read_state <= (read_pre || read_fetch) ? READ_LOAD : READ_WRITE;
          end
        end
        READ_LOAD: begin
          if (load_last) begin
            if (read_pre && rd_word == 4'd8) begin
              pre_done <= 1'b1;
              read_state <= READ_IDLE;
            end else begin
              rd_req <= 1'b1;
              read_state <= READ_REQUEST;
            end
          end
        end
        READ_WRITE: begin
          if (read_stop) begin
            read_state <= READ_ABORT;
          end else if (!txf_full) begin
            txf_wr_en <= 1'b1;
            if (read_first_cell && rd_word == '0) begin
              first_written <= 1'b1;
            end
            if (read_cell_end) begin
              rel_req <= 1'b1;
              read_state <= READ_RELEASE;
            end else begin
              read_state <= READ_NEXT;
            end
          end
        end
        READ_RELEASE: begin
          if (rel_gnt) begin
            rel_req <= 1'b0;
            read_state <= READ_NEXT;
          end
        end
        READ_NEXT: begin
          if (read_words_left == '0) begin
            read_state <= READ_IDLE;
          end else if (read_stop) begin
            read_state <= READ_ABORT;
          end else if (!clock_wait) begin
            rd_req <= 1'b1;
            read_state <= READ_REQUEST;
          end
        end
        READ_ABORT: begin
          if (serve_reader) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // the clock bytes 41 down to 34 turn into the accumulator from words 10
  // to 8, fetched before a pcf is read, and bytes 39 to 34 alone for its
  // permanence point
  always_ff @(posedge clk) begin
    if (frame_start) begin
      rd_cell <= frame_entry.head;
      rd_word <= pcf_choose ? 4'd10 : 4'd0;
      read_words_left <= frame_entry.len[10:2] + 9'(frame_entry.len[1:0] != '0);
      read_cells_left <= cells_of(frame_entry.len);
      read_len_low <= frame_entry.len[1:0];
    end else if (pre_start) begin
      rd_cell <= candidate.head;
      rd_word <= 4'd9;
    end

    if (read_state == READ_RESPONSE && rd_valid) begin
      txf_wr_data.data <= read_word;
      read_link <= rd_link;
      load_byte <= (rd_word == 4'd10) ? 2'd1 : 2'd3;
    end
    if (load_shift) begin
      load_byte <= load_byte - 1'b1;
      if (load_last) begin
        rd_word <= fetch_done ? 4'd0 : rd_word - 1'b1;
      end
    end

    if (read_state == READ_WRITE && !read_stop && !txf_full) begin
      txf_wr_data.first <= read_first_cell && rd_word == '0;
      txf_wr_data.last <= read_words_left == 9'd1;
      txf_wr_data.nbytes <= (read_words_left == 9'd1) ? read_len_low - 2'd1 : 2'd3;
      read_words_left <= read_words_left - 1'b1;
      if (!read_cell_end) begin
        rd_word <= rd_word + 1'b1;
      end
    end

    if (read_state == READ_RELEASE && rel_gnt) begin
      rd_cell <= read_link;
      rd_word <= '0;
      read_cells_left <= read_cells_left - 1'b1;
    end
  end

  // permanence point and transparent clock through one byte adder, with the
  // accumulator turned a byte at each add so that its low byte is summed
  assign multiplying = (adder_state == ADDER_PERMANENCE) || (adder_state == ADDER_CLOCK);
  assign adder_subtract = (adder_state == ADDER_STAMP) || (adder_state == ADDER_DELAY)
                        || (adder_state == ADDER_RESIDENCE);
  assign multiplier = (adder_state == ADDER_CLOCK) ? TC_PER_CYCLE : NS_TO_CYCLES;
  assign adder_step = adder_subtract || (adder_state == ADDER_OFFSET)
                    || (multiplying && multiplier[multiply_bit]);
  assign multiply_step = multiplying && (!multiplier[multiply_bit] || adder_byte == 3'd7);
  assign multiply_end = multiply_step && (multiply_bit == ((adder_state == ADDER_CLOCK) ? 5'd19 : 5'd12));

  // stamp, delay and residence are kept at bit 16
  assign word_index = adder_byte - 3'd2;
  assign word_source = (adder_state == ADDER_DELAY) ? {8'd0, pcf_delay} : pcf_stamp;

  always_comb begin
    case (word_index)
      3'd0: word_byte = word_source[7:0];
      3'd1: word_byte = word_source[15:8];
      3'd2: word_byte = word_source[23:16];
      3'd3: word_byte = word_source[31:24];
      default: word_byte = 8'd0;
    endcase
    case (adder_byte)
      3'd0: multiplicand_byte = multiplicand[7:0];
      3'd1: multiplicand_byte = multiplicand[15:8];
      3'd2: multiplicand_byte = multiplicand[23:16];
      3'd3: multiplicand_byte = multiplicand[31:24];
      3'd4: multiplicand_byte = multiplicand[39:32];
      3'd5: multiplicand_byte = multiplicand[47:40];
      3'd6: multiplicand_byte = {5'd0, multiplicand[50:48]};
      default: multiplicand_byte = 8'd0;
    endcase
    if (multiplying) begin
      addend = multiplicand_byte;
    end else if (adder_state == ADDER_OFFSET) begin
      addend = RESIDENCE_CLOCK[{adder_byte, 3'd0} +: 8];
    end else begin
      addend = word_byte;
    end
    if (adder_subtract) begin
      addend = ~addend;
    end
  end

  assign adder_sum = {1'b0, accumulator[7:0]} + {1'b0, addend}
                   + 9'((adder_byte == '0) ? adder_subtract : adder_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adder_state <= ADDER_IDLE;
      adder_byte <= '0;
      multiply_bit <= '0;
      pcf_known <= 1'b0;
      pcf_passed <= 1'b0;
    end else begin
      pcf_passed <= pcf_known && (pcf_passed || $signed(now + accumulator[47:16]) >= 0);
      if (adder_step) begin
        adder_byte <= adder_byte + 1'b1;
      end
      if (multiply_step) begin
        multiply_bit <= multiply_end ? 5'd0 : multiply_bit + 1'b1;
      end

      case (adder_state)
        ADDER_IDLE: begin
          if (pre_done) begin
            adder_state <= ADDER_STAMP;
          end else if (residence_start) begin
            adder_state <= ADDER_RESIDENCE;
          end
        end
        ADDER_STAMP: begin
          if (adder_byte == 3'd7) begin
            adder_state <= ADDER_DELAY;
          end
        end
        ADDER_DELAY: begin
          if (adder_byte == 3'd7) begin
            adder_state <= ADDER_PERMANENCE;
          end
        end
        ADDER_PERMANENCE: begin
          if (multiply_end) begin
            pcf_known <= 1'b1;
            adder_state <= ADDER_IDLE;
          end
        end
        ADDER_RESIDENCE: begin
          if (adder_byte == 3'd7) begin
            adder_state <= ADDER_HELD;
          end
        end
        ADDER_HELD: begin
          if (pcf_choose) begin
            adder_state <= ADDER_FETCH;
          end else if (main_state != MAIN_SWEEP || sweep_step == 4'(SWEEP_LAST)) begin
            adder_state <= ADDER_IDLE;
          end
        end
        ADDER_FETCH: begin
          if (!read_fetch) begin
            adder_state <= ADDER_OFFSET;
          end
        end
        ADDER_OFFSET: begin
          if (adder_byte == 3'd7) begin
            adder_state <= ADDER_CLOCK;
          end
        end
        ADDER_CLOCK: begin
          if (multiply_end) begin
            adder_state <= ADDER_IDLE;
          end
        end
        default: begin
          adder_state <= ADDER_IDLE;
        end
      endcase
      if (queue_pop[QUEUE_PCF]) begin
        pcf_known <= 1'b0;
      end
    end
  end

  // the accumulator is free to build the residence once the permanence point
  // has passed, since a passed point stays passed
  always_ff @(posedge clk) begin
    if (adder_step) begin
      adder_carry <= adder_sum[8];
    end

    // accumulator
    if (pre_done) begin
      accumulator <= '0;
    end
    if (residence_start) begin
      accumulator <= {16'd0, now, 16'd0};
    end
    if (adder_step || load_shift) begin
      accumulator <= {load_shift ? loaded_byte : adder_sum[7:0], accumulator[63:8]};
    end

    // multiplicand
    if (pre_done || pcf_choose) begin
      multiplicand <= {3'd0, pre_done ? accumulator[63:48] : 16'd0, accumulator[47:16]};
    end
    if (multiply_step) begin
      multiplicand <= multiplicand << 1;
    end
  end

  // chain releases and counts
  assign serve_owed = release_owed;
  assign serve_reader = !ch_req && (read_state == READ_ABORT);
  assign serve_tt = !ch_req && !release_owed && !serve_reader && (tt_state == TT_RELEASE);
  assign serve_main = !ch_req && !release_owed && !serve_reader && (tt_state != TT_RELEASE)
                    && (main_state == MAIN_DROP);
  assign chain_len = serve_tt ? tt_frame_len : candidate.len;
  assign ch_dec = 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_req <= 1'b0;
      ev_release <= 1'b0;
      ev_tt_overlong <= 1'b0;
    end else begin
      ev_release <= serve_owed || serve_tt || serve_main;
      ev_tt_overlong <= serve_tt && tt_overlong;
      if (ch_gnt) begin
        ch_req <= 1'b0;
      end else if (serve_reader || serve_tt || serve_main) begin
        ch_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve_reader) begin
      ch_head <= rd_cell;
      ch_cells <= read_cells_left;
    end else if (serve_tt || serve_main) begin
      ch_head <= serve_tt ? tt_frame_head : candidate.head;
      ch_cells <= cells_of(chain_len);
    end
  end

endmodule
