module rx_port
  import wtts_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic        enable,
  input  logic [31:0] now,
  input  logic        sfd_pulse,

  // receive fifo
  output logic        fifo_rd_en,
  input  rx_word_t    fifo_data,
  input  logic        fifo_empty,

  // header and verdict
  output logic        hdr_req,
  output logic [47:0] hdr_da,
  output logic [31:0] hdr_stamp,
  input  logic        hdr_gnt,
  input  logic        vd_valid,
  input  verdict_t    vd,

  // cells and words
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

  // commit or release
  output logic        cm_req,
  output desc_t       cm_desc,
  input  logic        cm_ack,
  output logic        ch_req,
  output logic [7:0]  ch_head,
  output logic [4:0]  ch_cells,
  output logic [3:0]  ch_dec,
  input  logic        ch_gnt,

  // events
  output logic        ev_frame,
  output logic        ev_error,
  output logic        ev_drop,
  output logic        ev_cut
);

  localparam int HOLD_WORDS = 6;

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    VERDICT,
    NEXT,
    ALLOC,
    WRITE,
    FINISH,
    COMMIT,
    RELEASE,
    DRAIN
  } state_t;

  state_t      state;
  logic        frame_open;
  logic        cut;
  logic        cut_now;
  logic        outcome_error;
  logic [8:0]  word_index;
  logic [4:0]  cells_taken;
  logic [7:0]  head_cell;
  logic [7:0]  this_cell;
  logic [31:0] sfd_time;
  logic [31:0] frame_stamp;
  logic [10:0] frame_len;
  logic        frame_err;
  logic        verdict_owed;
  logic [2:0]  frame_class;
  logic [8:0]  frame_flow;
  logic [8:0]  frame_mask;
  logic [3:0]  frame_window;

  // delimiter time, taken from the long now bus without logic in the path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfd_time <= '0;
    end else if (sfd_pulse) begin
      sfd_time <= now;
    end
  end

  // holding queue, the address words and up to four more
  rx_word_t   hold [HOLD_WORDS];
  rx_word_t   hold_above [HOLD_WORDS];
  logic [2:0] hold_count;
  logic [2:0] hold_land;
  logic       hold_pop;

  // a header or write request reads its payload from the head, so after a flush
  // nothing lands there until the request still held is granted
  assign fifo_rd_en = !fifo_empty && (hold_count != 3'(HOLD_WORDS))
                      && !((hdr_req || wr_req) && hold_count == '0);
  assign hold_land = hold_count - 3'(hold_pop);

  always_comb begin
    for (int i = 0; i < HOLD_WORDS - 1; i++) begin
      hold_above[i] = hold[i+1];
    end
    hold_above[HOLD_WORDS-1] = hold[HOLD_WORDS-1];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD_WORDS; i++) begin
      if (fifo_rd_en && hold_land == 3'(i)) begin
        hold[i] <= fifo_data;
      end else if (hold_pop) begin
        hold[i] <= hold_above[i];
      end
    end
  end

  // the fifo shows empty while the link is down, so what is held is flushed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!link_up) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_land + 3'(fifo_rd_en);
    end
  end

  assign cut_now = !link_up && frame_open;

  always_comb begin
    hold_pop = 1'b0;
    if (link_up) begin
      if (state == WRITE) begin
        hold_pop = wr_gnt && !cut;
      end
      if (state == DRAIN) begin
        hold_pop = (hold_count != '0);
      end
    end
  end

  // outputs held in registers
  assign hdr_da = {hold[0].data[7:0], hold[0].data[15:8], hold[0].data[23:16],
                   hold[0].data[31:24], hold[1].data[7:0], hold[1].data[15:8]};
  assign hdr_stamp = frame_stamp;
  assign wr_data = hold[0].data;
  assign al_prev = this_cell;
  assign wr_cell = this_cell;
  assign wr_word = word_index[3:0];
  assign ch_head = head_cell;
  assign ch_cells = cells_taken;
  assign ch_dec = al_count;

  always_comb begin
    cm_desc.class_code = frame_class;
    cm_desc.port = 4'(PORT);
    cm_desc.flow = frame_flow;
    cm_desc.mask = frame_mask;
    cm_desc.head = head_cell;
    cm_desc.len = frame_len;
    cm_desc.stamp = frame_stamp;
    cm_desc.window = frame_window;
  end

  // a verdict owed after a cut is taken and ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_owed <= 1'b0;
    end else if (hdr_req && hdr_gnt) begin
      verdict_owed <= 1'b1;
    end else if (vd_valid) begin
      verdict_owed <= 1'b0;
    end
  end

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame_open <= 1'b0;
      cut <= 1'b0;
      outcome_error <= 1'b0;
      word_index <= '0;
      cells_taken <= '0;
      head_cell <= '0;
      this_cell <= '0;
      frame_stamp <= '0;
      frame_len <= '0;
      frame_err <= 1'b0;
      frame_class <= '0;
      frame_flow <= '0;
      frame_mask <= '0;
      frame_window <= '0;
      hdr_req <= 1'b0;
      al_req <= 1'b0;
      al_group <= 1'b0;
      al_has_prev <= 1'b0;
      al_count <= '0;
      wr_req <= 1'b0;
      cm_req <= 1'b0;
      ch_req <= 1'b0;
      ev_frame <= 1'b0;
      ev_error <= 1'b0;
      ev_drop <= 1'b0;
      ev_cut <= 1'b0;
    end else begin
      ev_frame <= 1'b0;
      ev_error <= 1'b0;
      ev_drop <= 1'b0;
      ev_cut <= !link_up && (frame_open || hold_count != '0);

      if (hdr_gnt) begin
        hdr_req <= 1'b0;
      end
      if (ch_gnt) begin
        ch_req <= 1'b0;
      end
      if (cut_now) begin
        cut <= 1'b1;
        frame_open <= 1'b0;
      end

      unique case (state)
        IDLE: begin
          if (link_up && hold_count != '0 && !hdr_req && !verdict_owed && !ch_req) begin
            frame_stamp <= sfd_time - 32'(STAMP_LATENCY);
            frame_open <= 1'b1;
            cut <= 1'b0;
            outcome_error <= 1'b0;
            word_index <= '0;
            cells_taken <= '0;
            state <= enable ? HEADER : DRAIN;
          end
        end

        // a frame that ends within its address is short, and needs no verdict
        HEADER: begin
          if (cut_now) begin
            state <= RELEASE;
          end else if (hold_count != '0 && hold[0].last) begin
            outcome_error <= 1'b1;
            state <= DRAIN;
          end else if (hold_count >= 3'd2) begin
            if (hold[1].last) begin
              outcome_error <= 1'b1;
              state <= DRAIN;
            end else begin
              hdr_req <= 1'b1;
              state <= VERDICT;
            end
          end
        end

        VERDICT: begin
          if (cut_now) begin
            state <= RELEASE;
          end else if (verdict_owed && vd_valid) begin
            frame_class <= vd.class_code;
            frame_flow <= vd.flow;
            frame_mask <= vd.mask;
            frame_window <= vd.window;
            al_count <= popcount9(vd.mask);
            al_group <= (vd.class_code == CLASS_BE) || vd.mask[8];
            state <= (vd.accept && vd.mask != '0) ? NEXT : DRAIN;
          end
        end

        NEXT: begin
          if (cut_now) begin
            state <= RELEASE;
          end else if (hold_count != '0) begin
            if (word_index[3:0] != '0) begin
              wr_req <= 1'b1;
              state <= WRITE;
            end else if (cells_taken == 5'(FRAME_CELLS_MAX)) begin
              outcome_error <= 1'b1;
              state <= RELEASE;
            end else begin
              al_req <= 1'b1;
              al_has_prev <= (cells_taken != '0);
              state <= ALLOC;
            end
          end
        end

        ALLOC: begin
          if (al_gnt) begin
            al_req <= 1'b0;
            if (al_ok) begin
              this_cell <= al_cell;
              cells_taken <= cells_taken + 5'd1;
              if (cells_taken == '0) begin
                head_cell <= al_cell;
              end
            end
            if (!al_ok || cut || cut_now) begin
              state <= RELEASE;
            end else begin
              wr_req <= 1'b1;
              state <= WRITE;
            end
          end
        end

        WRITE: begin
          if (wr_gnt) begin
            wr_req <= 1'b0;
            if (cut || cut_now) begin
              state <= RELEASE;
            end else if (hold[0].last) begin
              frame_open <= 1'b0;
              frame_len <= {word_index, hold[0].nbytes} + 11'd1;
              frame_err <= hold[0].err;
              state <= FINISH;
            end else begin
              word_index <= word_index + 9'd1;
              state <= NEXT;
            end
          end
        end

        FINISH: begin
          if (frame_err || frame_len < 11'(LEN_MIN) || frame_len > 11'(LEN_MAX)) begin
            outcome_error <= 1'b1;
            state <= RELEASE;
          end else begin
            cm_req <= 1'b1;
            state <= COMMIT;
          end
        end

        COMMIT: begin
          if (cm_ack) begin
            cm_req <= 1'b0;
            ev_frame <= 1'b1;
            state <= IDLE;
          end
        end

        // one chain release for the cells taken, then drain what is left
        RELEASE: begin
          if (cells_taken != '0) begin
            ch_req <= 1'b1;
          end
          if (frame_open && !cut_now) begin
            state <= DRAIN;
          end else begin
            if (!cut && !cut_now) begin
              ev_error <= outcome_error;
              ev_drop <= !outcome_error;
            end
            state <= IDLE;
          end
        end

        DRAIN: begin
          if (cut_now) begin
            state <= IDLE;
          end else if (hold_pop && hold[0].last) begin
            frame_open <= 1'b0;
            ev_error <= outcome_error;
            ev_drop <= !outcome_error;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
