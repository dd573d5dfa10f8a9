module host_port
  import wtts_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [31:0] now,
  input  logic [15:0] stall_limit,
  input  logic [31:0] host_rx_data,
  // the first byte of a word is always valid
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  host_rx_keep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        host_rx_last,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [31:0] host_tx_data,
  output logic [3:0]  host_tx_keep,
  output logic        host_tx_last,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,
  output logic        al_req,
  output logic        al_group,
  output logic        al_has_prev,
  output logic [7:0]  al_prev,
  output logic [3:0]  al_count,
  input  logic        al_gnt,
  input  logic        al_ok,
  input  logic [7:0]  al_cell,
  output logic        wr_req,
  output logic [7:0]  wr_cell,
  output logic [3:0]  wr_word,
  output logic [31:0] wr_data,
  input  logic        wr_gnt,
  output logic        cm_req,
  output desc_t       cm_desc,
  input  logic        cm_ack,
  output logic        wch_req,
  output logic [7:0]  wch_head,
  output logic [4:0]  wch_cells,
  output logic [3:0]  wch_dec,
  input  logic        wch_gnt,
  input  logic        enq_valid,
  // the queue keeps only what the stream shows
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t       enq_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  q_space,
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
  output logic        rch_req,
  output logic [7:0]  rch_head,
  output logic [4:0]  rch_cells,
  output logic [3:0]  rch_dec,
  input  logic        rch_gnt,
  output logic        ev_rx_frame,
  output logic        ev_rx_drop,
  output logic        ev_tx_frame,
  output logic        ev_tx_release
);

  localparam int WORDS_MAX = (LEN_MAX + 3) / 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int PREFETCH = 4;

  function automatic logic [8:0] words_of(input logic [10:0] len);
    return 9'((len + 11'd3) >> 2);
  endfunction

  // receive buffer, two words behind the registered ready
  logic [31:0] rx_buffer_data [2];
  logic [3:1]  rx_buffer_keep [2];
  logic        rx_buffer_last [2];
  logic [1:0]  rx_count;
  logic [1:0]  rx_count_next;
  logic        rx_fill;
  logic        rx_push;
  logic        rx_pop;
  logic        rx_head_valid;
  logic [31:0] rx_head_data;
  logic [3:1]  rx_head_keep;
  logic        rx_head_last;

  assign rx_push = host_rx_valid & host_rx_ready;
  assign rx_head_valid = rx_count != 2'd0;
  assign rx_head_data = rx_buffer_data[0];
  assign rx_head_keep = rx_buffer_keep[0];
  assign rx_head_last = rx_buffer_last[0];
  assign rx_fill = rx_count[1] | (rx_count[0] & ~rx_pop);
  assign rx_count_next = rx_count + {1'b0, rx_push} - {1'b0, rx_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_count <= '0;
      host_rx_ready <= 1'b0;
    end else begin
      rx_count <= rx_count_next;
      host_rx_ready <= enable & (rx_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rx_pop) begin
      rx_buffer_data[0] <= rx_buffer_data[1];
      rx_buffer_keep[0] <= rx_buffer_keep[1];
      rx_buffer_last[0] <= rx_buffer_last[1];
    end
    if (rx_push) begin
      rx_buffer_data[rx_fill] <= host_rx_data;
      rx_buffer_keep[rx_fill] <= host_rx_keep[3:1];
      rx_buffer_last[rx_fill] <= host_rx_last;
    end
  end

  // receive frame
  typedef enum logic [2:0] {
    RX_HEADER,
    RX_DATA,
    RX_ALLOCATE,
    RX_COMMIT,
    RX_ACKNOWLEDGE,
    RX_DROP,
    RX_RELEASE,
    RX_DISCARD
  } rx_state_t;

  rx_state_t   rx_state;
  logic [2:0]  frame_class;
  logic [7:0]  frame_mask;
  logic [7:0]  frame_head;
  logic [4:0]  frame_cells;
  logic [10:0] frame_len;
  logic [31:0] frame_stamp;
  logic [8:0]  word_index;
  logic        cell_ready;
  logic        seen_last;
  logic        write_free;
  logic        take_word;

  // header and length checks
  logic [2:0]  header_class;
  logic        header_class_ok;
  logic        header_ok;
  logic [2:0]  tail_bytes;
  logic [10:0] frame_len_next;
  logic        frame_len_ok;

  assign header_class = rx_head_data[18:16];
  assign header_class_ok = (header_class == CLASS_BE) | (header_class == CLASS_RC_LOW)
                         | (header_class == CLASS_RC_HIGH) | (header_class == CLASS_PCF);
  assign header_ok = (rx_head_data[31:24] == HOST_RX_START) & (rx_head_data[23:19] == '0)
                   & header_class_ok & (rx_head_data[15:8] == '0) & (rx_head_data[7:0] != '0);

  always_comb begin
    if (rx_head_keep[3]) begin
      tail_bytes = 3'd4;
    end else if (rx_head_keep[2]) begin
      tail_bytes = 3'd3;
    end else if (rx_head_keep[1]) begin
      tail_bytes = 3'd2;
    end else begin
      tail_bytes = 3'd1;
    end
  end

  assign frame_len_next = {word_index, 2'b00} + 11'(tail_bytes);
  assign frame_len_ok = (frame_len_next >= 11'(LEN_MIN)) & (frame_len_next <= 11'(LEN_MAX));

  // receive sequence
  assign write_free = ~wr_req | wr_gnt;
  assign take_word = (rx_state == RX_DATA) & rx_head_valid & cell_ready & write_free
                   & (word_index != 9'(WORDS_MAX));

  always_comb begin
    case (rx_state)
      RX_HEADER, RX_DISCARD: rx_pop = rx_head_valid;
      RX_DATA: rx_pop = take_word;
      default: rx_pop = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state <= RX_HEADER;
      word_index <= '0;
      cell_ready <= 1'b0;
      seen_last <= 1'b0;
      frame_cells <= '0;
      al_req <= 1'b0;
      al_has_prev <= 1'b0;
      wr_req <= 1'b0;
      cm_req <= 1'b0;
      wch_req <= 1'b0;
      ev_rx_frame <= 1'b0;
      ev_rx_drop <= 1'b0;
    end else begin
      ev_rx_frame <= 1'b0;
      ev_rx_drop <= 1'b0;
      if (wr_gnt) begin
        wr_req <= 1'b0;
      end

      case (rx_state)
        RX_HEADER: begin
          if (rx_head_valid) begin
            word_index <= '0;
            cell_ready <= 1'b0;
            frame_cells <= '0;
            al_has_prev <= 1'b0;
            if (!header_ok || rx_head_last) begin
              ev_rx_drop <= 1'b1;
            end
            if (!rx_head_last) begin
              rx_state <= header_ok ? RX_DATA : RX_DISCARD;
            end
          end
        end

        RX_DATA: begin
          if (rx_head_valid && word_index == 9'(WORDS_MAX)) begin
            ev_rx_drop <= 1'b1;
            seen_last <= 1'b0;
            rx_state <= RX_DROP;
          end else if (rx_head_valid && !cell_ready) begin
            al_req <= 1'b1;
            rx_state <= RX_ALLOCATE;
          end else if (take_word) begin
            word_index <= word_index + 9'd1;
            if (word_index[3:0] == 4'd15) begin
              cell_ready <= 1'b0;
            end
            if (!rx_head_last || frame_len_ok) begin
              wr_req <= 1'b1;
            end
            if (rx_head_last && frame_len_ok) begin
              rx_state <= RX_COMMIT;
            end else if (rx_head_last) begin
              ev_rx_drop <= 1'b1;
              seen_last <= 1'b1;
              rx_state <= RX_DROP;
            end
          end
        end

        RX_ALLOCATE: begin
          if (al_gnt) begin
            al_req <= 1'b0;
            if (al_ok) begin
              al_has_prev <= 1'b1;
              frame_cells <= frame_cells + 5'd1;
              cell_ready <= 1'b1;
              rx_state <= RX_DATA;
            end else begin
              ev_rx_drop <= 1'b1;
              seen_last <= 1'b0;
              rx_state <= RX_DROP;
            end
          end
        end

        RX_COMMIT: begin
          if (write_free) begin
            cm_req <= 1'b1;
            rx_state <= RX_ACKNOWLEDGE;
          end
        end

        RX_ACKNOWLEDGE: begin
          if (cm_ack) begin
            cm_req <= 1'b0;
            ev_rx_frame <= 1'b1;
            rx_state <= RX_HEADER;
          end
        end

        // the last write must land before its cell can be freed
        RX_DROP: begin
          if (write_free && frame_cells != '0) begin
            wch_req <= 1'b1;
            rx_state <= RX_RELEASE;
          end else if (write_free) begin
            rx_state <= seen_last ? RX_HEADER : RX_DISCARD;
          end
        end

        RX_RELEASE: begin
          if (wch_gnt) begin
            wch_req <= 1'b0;
            rx_state <= seen_last ? RX_HEADER : RX_DISCARD;
          end
        end

        RX_DISCARD: begin
          if (rx_head_valid && rx_head_last) begin
            rx_state <= RX_HEADER;
          end
        end
      endcase
    end
  end

  // frame fields
  always_ff @(posedge clk) begin
    if (rx_state == RX_HEADER && rx_head_valid) begin
      frame_class <= header_class;
      frame_mask <= rx_head_data[7:0];
      frame_stamp <= now;
      al_group <= header_class == CLASS_BE;
      al_count <= popcount9({1'b0, rx_head_data[7:0]});
    end
    if (rx_state == RX_ALLOCATE && al_gnt && al_ok) begin
      al_prev <= al_cell;
      if (!al_has_prev) begin
        frame_head <= al_cell;
      end
    end
    if (take_word) begin
      wr_cell <= al_prev;
      wr_word <= word_index[3:0];
      wr_data <= rx_head_data;
      frame_len <= frame_len_next;
    end
  end

  assign cm_desc.class_code = frame_class;
  assign cm_desc.port = 4'(HOST);
  assign cm_desc.flow = '0;
  assign cm_desc.mask = {1'b0, frame_mask};
  assign cm_desc.head = frame_head;
  assign cm_desc.len = frame_len;
  assign cm_desc.stamp = frame_stamp;
  assign cm_desc.window = '0;

  assign wch_head = frame_head;
  assign wch_cells = frame_cells;
  assign wch_dec = al_count;

  // transmit queue
  logic [2:0]  queue_class [QUEUE_DEPTH];
  logic [3:0]  queue_port [QUEUE_DEPTH];
  logic [10:0] queue_len [QUEUE_DEPTH];
  logic [7:0]  queue_head [QUEUE_DEPTH];
  logic [31:0] queue_stamp [QUEUE_DEPTH];
  logic [3:0]  queue_read;
  logic [3:0]  queue_write;
  logic [4:0]  queue_count;
  logic [4:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;
  logic        frame_start;
  logic        flush_taken;
  logic        stall_trigger;
  logic [4:0]  flush_left;

  assign queue_push = enq_valid & enq_desc.mask[HOST] & (queue_count != 5'(QUEUE_DEPTH));
  assign flush_taken = rch_req & rch_gnt;
  assign queue_pop = frame_start | flush_taken;
  assign queue_count_next = queue_count + {4'd0, queue_push} - {4'd0, queue_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      q_space <= '0;
    end else begin
      queue_count <= queue_count_next;
      q_space <= {4{queue_count_next != 5'(QUEUE_DEPTH)}};
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_class[queue_write] <= enq_desc.class_code;
      queue_port[queue_write] <= enq_desc.port;
      queue_len[queue_write] <= enq_desc.len;
      queue_head[queue_write] <= enq_desc.head;
      queue_stamp[queue_write] <= enq_desc.stamp;
    end
  end

  // stall release of the queued frames
  logic [15:0] stall_cycles;

  assign stall_trigger = ~host_tx_ready & (stall_limit != '0) & ((stall_cycles + 16'd1) == stall_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles <= '0;
      flush_left <= '0;
      rch_req <= 1'b0;
      ev_tx_release <= 1'b0;
    end else begin
      ev_tx_release <= flush_taken;
      if (host_tx_ready || stall_trigger || stall_limit == '0) begin
        stall_cycles <= '0;
      end else begin
        stall_cycles <= stall_cycles + 16'd1;
      end

      if (stall_trigger) begin
        flush_left <= queue_count_next;
      end else if (flush_taken) begin
        flush_left <= flush_left - 5'd1;
      end

      if (flush_taken) begin
        rch_req <= 1'b0;
      end else if (!rch_req && flush_left != '0) begin
        rch_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rch_req) begin
      rch_head <= queue_head[queue_read];
      rch_cells <= cells_of(queue_len[queue_read]);
    end
  end

  assign rch_dec = 4'd1;

  // transmit stream
  typedef enum logic [1:0] {
    TX_IDLE,
    TX_STAMP,
    TX_DATA
  } tx_state_t;

  tx_state_t   tx_state;
  logic [31:0] send_stamp;
  logic [3:1]  send_tail_keep;
  logic [3:1]  keep_high;
  logic [8:0]  send_left;
  logic        output_free;
  logic        prefetch_take;
  logic        prefetch_empty;
  logic [31:0] prefetch_head;
  logic [10:0] start_len;

  assign output_free = ~host_tx_valid | host_tx_ready;
  assign frame_start = (tx_state == TX_IDLE) & (queue_count != '0) & (flush_left == '0) & output_free;
  assign prefetch_take = (tx_state == TX_DATA) & output_free & ~prefetch_empty;
  assign start_len = queue_len[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state <= TX_IDLE;
      send_left <= '0;
      host_tx_valid <= 1'b0;
      host_tx_last <= 1'b0;
      ev_tx_frame <= 1'b0;
    end else begin
      ev_tx_frame <= host_tx_valid & host_tx_ready & host_tx_last;
      if (output_free) begin
        host_tx_valid <= 1'b0;
        host_tx_last <= 1'b0;
      end
      if (frame_start) begin
        host_tx_valid <= 1'b1;
        send_left <= words_of(start_len);
        tx_state <= TX_STAMP;
      end else if (tx_state == TX_STAMP && output_free) begin
        host_tx_valid <= 1'b1;
        tx_state <= TX_DATA;
      end else if (prefetch_take) begin
        host_tx_valid <= 1'b1;
        host_tx_last <= send_left == 9'd1;
        send_left <= send_left - 9'd1;
        if (send_left == 9'd1) begin
          tx_state <= TX_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      host_tx_data <= {HOST_TX_START, queue_class[queue_read], queue_port[queue_read], 6'd0, start_len};
      keep_high <= 3'b111;
      send_stamp <= queue_stamp[queue_read];
      case (start_len[1:0])
        2'd1: send_tail_keep <= 3'b000;
        2'd2: send_tail_keep <= 3'b001;
        2'd3: send_tail_keep <= 3'b011;
        default: send_tail_keep <= 3'b111;
      endcase
    end else if (tx_state == TX_STAMP && output_free) begin
      host_tx_data <= send_stamp;
      keep_high <= 3'b111;
    end else if (prefetch_take) begin
      host_tx_data <= prefetch_head;
      keep_high <= (send_left == 9'd1) ? send_tail_keep : 3'b111;
    end
  end

  // a word carries at least its first byte, so bit 0 of the keep is 1 on
  // every word: a constant, not a register that only ever holds 1
  assign host_tx_keep = {keep_high, 1'b1};

  // frame reads, a few words ahead of the stream
  logic [31:0] prefetch_data [PREFETCH];
  logic [2:0]  prefetch_read;
  logic [2:0]  prefetch_write;
  logic [2:0]  slots;
  logic [8:0]  request_left;
  logic [7:0]  request_cell;
  logic [3:0]  request_word;
  logic [7:0]  link_cell;
  logic        link_known;
  logic        last_in_flight;
  logic [8:0]  response_left;
  logic [7:0]  response_cell;
  logic [3:0]  response_word;
  logic        request_cell_last;
  logic        response_cell_last;
  logic        issue;

  assign prefetch_empty = prefetch_read == prefetch_write;
  assign prefetch_head = prefetch_data[prefetch_read[1:0]];
  assign request_cell_last = (request_word == 4'd15) | (request_left == 9'd1);
  assign response_cell_last = (response_word == 4'd15) | (response_left == 9'd1);

  // a cell's last read waits for the release before it, so one release register is enough
  assign issue = (request_left != '0) & ((slots != 3'(PREFETCH)) | prefetch_take) & (~rd_req | rd_gnt)
               & (~request_cell_last | (~last_in_flight & ~rel_req))
               & ((request_word != 4'd15) | link_known | (request_left == 9'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_read <= '0;
      prefetch_write <= '0;
      slots <= '0;
      request_left <= '0;
      response_left <= '0;
      link_known <= 1'b0;
      last_in_flight <= 1'b0;
      rd_req <= 1'b0;
      rel_req <= 1'b0;
    end else begin
      slots <= slots + {2'd0, issue} - {2'd0, prefetch_take};
      if (prefetch_take) begin
        prefetch_read <= prefetch_read + 3'd1;
      end
      if (rel_gnt) begin
        rel_req <= 1'b0;
      end
      if (rd_gnt) begin
        rd_req <= 1'b0;
      end

      // responses
      if (rd_valid) begin
        prefetch_write <= prefetch_write + 3'd1;
        response_left <= response_left - 9'd1;
        if (response_cell == request_cell) begin
          link_known <= 1'b1;
        end
        if (response_cell_last) begin
          last_in_flight <= 1'b0;
          rel_req <= 1'b1;
        end
      end

      // requests
      if (frame_start) begin
        request_left <= words_of(start_len);
        response_left <= words_of(start_len);
        link_known <= 1'b0;
      end else if (issue) begin
        rd_req <= 1'b1;
        request_left <= request_left - 9'd1;
        if (request_cell_last) begin
          last_in_flight <= 1'b1;
        end
        if (request_word == 4'd15) begin
          link_known <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      prefetch_data[prefetch_write[1:0]] <= rd_data;
      response_word <= response_word + 4'd1;
      if (response_cell == request_cell && !link_known) begin
        link_cell <= rd_link;
      end
      if (response_cell_last) begin
        rel_cell <= response_cell;
      end
      if (response_word == 4'd15) begin
        response_cell <= rd_link;
      end
    end
    if (frame_start) begin
      request_cell <= queue_head[queue_read];
      request_word <= '0;
      response_cell <= queue_head[queue_read];
      response_word <= '0;
    end else if (issue) begin
      rd_cell <= request_cell;
      rd_word <= request_word;
      request_word <= request_word + 4'd1;
      if (request_word == 4'd15) begin
        request_cell <= link_cell;
      end
    end
  end

endmodule
