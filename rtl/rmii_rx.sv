module rmii_rx
  import wtts_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] rxd,
  input  logic       crs_dv,
  input  logic       rx_er,
  output logic       fifo_wr_en,
  output rx_word_t   fifo_data,
  input  logic       fifo_full,
  output logic       sfd_toggle
);

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [1:0]  DIBIT_PREAMBLE = 2'b01;
  localparam logic [1:0]  DIBIT_SFD = 2'b11;
  localparam logic [10:0] FRAME_BYTES_MIN = 11'd64;
  localparam logic [10:0] FRAME_BYTES_MAX = 11'd1518;

  // 0xc704dd7b as it stands in the reflected register
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [1:0] {
    HUNT,
    PREAMBLE,
    DATA
  } state_t;

  function automatic logic [31:0] crc_dibit(input logic [31:0] crc, input logic [1:0] dibit);
    logic [31:0] next;
    next = crc;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      if (next[0] ^ dibit[bit_index]) begin
        next = (next >> 1) ^ CRC_POLY;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // pin registers
  logic [1:0] rxd_q;
  logic       crs_dv_q;
  logic       rx_er_q;

  always_ff @(posedge clk) begin
    rxd_q <= rxd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crs_dv_q <= 1'b0;
      rx_er_q <= 1'b0;
    end else begin
      crs_dv_q <= crs_dv;
      rx_er_q <= rx_er;
    end
  end

  // delimiter search
  state_t state;
  logic   sfd;
  logic   dibit_valid;
  logic   frame_end;

  assign sfd = (state == PREAMBLE) && crs_dv_q && (rxd_q == DIBIT_SFD);
  assign dibit_valid = (state == DATA) && crs_dv_q;
  assign frame_end = (state == DATA) && !crs_dv_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
    end else begin
      case (state)
        HUNT: begin
          if (crs_dv_q && rxd_q == DIBIT_PREAMBLE) begin
            state <= PREAMBLE;
          end
        end
        PREAMBLE: begin
          if (sfd) begin
            state <= DATA;
          end else if (!crs_dv_q || rxd_q != DIBIT_PREAMBLE) begin
            state <= HUNT;
          end
        end
        default: begin
          if (frame_end) begin
            state <= HUNT;
          end
        end
      endcase
    end
  end

  // delimiter toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfd_toggle <= 1'b0;
    end else if (sfd) begin
      sfd_toggle <= ~sfd_toggle;
    end
  end

  // byte assembly and crc
  logic [1:0]  dibit_count;
  logic [5:0]  byte_shift;
  logic [10:0] byte_count;
  logic [31:0] crc;
  logic        byte_done;
  logic [7:0]  byte_value;

  assign byte_done = dibit_valid && (dibit_count == 2'd3);
  assign byte_value = {rxd_q, byte_shift};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dibit_count <= '0;
      byte_count <= '0;
    end else if (sfd) begin
      dibit_count <= '0;
      byte_count <= '0;
    end else if (dibit_valid) begin
      dibit_count <= dibit_count + 2'd1;
      if (byte_done && byte_count != '1) begin
        byte_count <= byte_count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sfd) begin
      crc <= '1;
    end else if (dibit_valid) begin
      crc <= crc_dibit(crc, rxd_q);
    end
  end

  always_ff @(posedge clk) begin
    if (dibit_valid) begin
      byte_shift <= byte_value[7:2];
    end
  end

  // fcs delay line, oldest byte on top
  logic [31:0] delay;
  logic [7:0]  frame_byte;
  logic        frame_byte_valid;

  assign frame_byte = delay[31:24];
  assign frame_byte_valid = byte_done && (byte_count[10:2] != '0);

  always_ff @(posedge clk) begin
    if (byte_done) begin
      delay <= {delay[23:0], byte_value};
    end
  end

  // word packing
  logic [31:0] word;
  logic [2:0]  word_bytes;
  logic        word_due;

  assign word_due = frame_byte_valid && (word_bytes == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_bytes <= '0;
    end else if (sfd) begin
      word_bytes <= '0;
    end else if (frame_byte_valid) begin
      if (word_due) begin
        word_bytes <= 3'd1;
      end else begin
        word_bytes <= word_bytes + 3'd1;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_hit;

    assign lane_hit = word_due ? (lane == 0) : (word_bytes[1:0] == 2'(lane));

    always_ff @(posedge clk) begin
      if (frame_byte_valid && lane_hit) begin
        word[8*lane +: 8] <= frame_byte;
      end
    end
  end

  // frame errors
  logic rx_er_seen;
  logic overflow;
  logic hold;
  logic word_lost;
  logic frame_err;

  // a final word refused by a full fifo is offered again, and any other refused
  // word is lost
  assign hold = fifo_wr_en && fifo_full && fifo_data.last;
  assign word_lost = (fifo_wr_en && fifo_full && !fifo_data.last) || (hold && word_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_er_seen <= 1'b0;
      overflow <= 1'b0;
    end else if (sfd) begin
      rx_er_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (dibit_valid && rx_er_q) begin
        rx_er_seen <= 1'b1;
      end
      if (word_lost) begin
        overflow <= 1'b1;
      end
    end
  end

  // a frame without frame bytes is always short, so its empty final word has err
  assign frame_err = (crc != CRC_RESIDUE)
                   || rx_er_seen
                   || (dibit_count != 2'd0)
                   || (byte_count < FRAME_BYTES_MIN)
                   || (byte_count > FRAME_BYTES_MAX)
                   || overflow
                   || word_lost;

  // fifo write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_en <= 1'b0;
    end else if (!hold) begin
      fifo_wr_en <= word_due || frame_end;
    end
  end

  // a final word due while the previous one is still held belongs to a frame
  // whose words were all lost, and it is dropped with them
  always_ff @(posedge clk) begin
    if (!hold) begin
      if (frame_end) begin
        fifo_data.err <= frame_err;
        fifo_data.last <= 1'b1;
        fifo_data.nbytes <= 2'(word_bytes - 3'd1);
        fifo_data.data <= word;
      end else if (word_due) begin
        fifo_data.err <= 1'b0;
        fifo_data.last <= 1'b0;
        fifo_data.nbytes <= 2'd3;
        fifo_data.data <= word;
      end
    end
  end

endmodule
