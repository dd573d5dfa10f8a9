module rmii_tx
  import wtts_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       launch,
  output logic       fifo_rd_en,
  input  tx_word_t   fifo_data,
  input  logic       fifo_empty,
  output logic [1:0] txd,
  output logic       tx_en,
  output logic       end_toggle
);

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [1:0]  DIBIT_PREAMBLE = 2'b01;
  localparam logic [1:0]  DIBIT_SFD = 2'b11;
  localparam logic [5:0]  PREAMBLE_LAST = 6'd31;
  localparam logic [5:0]  FCS_LAST = 6'd15;
  localparam logic [5:0]  GAP_CYCLES = 6'd48;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FCS,
    GAP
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

  state_t      state;
  logic [5:0]  count;
  logic        pending;
  logic        abort;
  logic        opening;
  logic [31:0] crc;
  logic [31:0] word_data;
  logic        word_last;
  logic [1:0]  word_nbytes;

  // start and launch hold
  logic head_first;
  logic gap_done;
  logic start;

  assign head_first = !fifo_empty && !fifo_rd_en && fifo_data.first;
  assign gap_done = (state == GAP) && (count == GAP_CYCLES);
  assign start = ((state == IDLE) || gap_done) && (launch || pending) && head_first;

  // a launch waits for its first word at the head, which crosses on its own
  // synchronizer and can arrive a port cycle after the launch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (launch) begin
      pending <= 1'b1;
    end
  end

  // word boundaries
  logic       take;
  logic       underrun;
  logic [3:0] word_last_dibit;
  logic       word_done;

  // a first word in the middle of a frame means the rest was abandoned, so the
  // frame is cut as on an empty fifo and the new frame waits for its launch
  assign take = (state == DATA) && (count == '0) && !fifo_empty && (opening || !fifo_data.first);
  assign underrun = (state == DATA) && (count == '0) && !take;
  assign word_last_dibit = word_last ? {word_nbytes, 2'b11} : 4'hF;
  assign word_done = (state == DATA) && (count != '0) && (count[3:0] == word_last_dibit);

  // frame sequence, count is the dibit about to be driven
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      abort <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREAMBLE;
            count <= 6'd1;
          end
        end
        PREAMBLE: begin
          if (count == PREAMBLE_LAST) begin
            state <= DATA;
            count <= '0;
          end else begin
            count <= count + 6'd1;
          end
        end
        DATA: begin
          if (underrun) begin
            state <= FCS;
            count <= 6'd1;
            abort <= 1'b1;
          end else if (word_done && word_last) begin
            state <= FCS;
            count <= '0;
            abort <= 1'b0;
          end else if (word_done) begin
            count <= '0;
          end else begin
            count <= count + 6'd1;
          end
        end
        FCS: begin
          if (count == FCS_LAST) begin
            state <= GAP;
            count <= '0;
          end else begin
            count <= count + 6'd1;
          end
        end
        default: begin
          if (start) begin
            state <= PREAMBLE;
            count <= 6'd1;
          end else if (gap_done) begin
            state <= IDLE;
            count <= '0;
          end else begin
            count <= count + 6'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREAMBLE) begin
      opening <= 1'b1;
    end else if (take) begin
      opening <= 1'b0;
    end
  end

  // frame end report, flipped with the last fcs dibit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_toggle <= 1'b0;
    end else if (state == FCS && count == FCS_LAST) begin
      end_toggle <= !end_toggle;
    end
  end

  // head pops, and words left behind by an underrun are dropped between frames
  logic flush;

  assign flush = ((state == IDLE) || (state == GAP)) && !fifo_empty && !fifo_rd_en && !fifo_data.first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_rd_en <= 1'b0;
    end else begin
      fifo_rd_en <= take || flush;
    end
  end

  // word being sent
  always_ff @(posedge clk) begin
    if (take) begin
      word_data <= {2'b00, fifo_data.data[31:2]};
      word_last <= fifo_data.last;
      word_nbytes <= fifo_data.nbytes;
    end else if (state == DATA) begin
      word_data <= {2'b00, word_data[31:2]};
    end
  end

  // crc over the frame bytes, then shifted out as the fcs
  logic [1:0] data_dibit;

  assign data_dibit = take ? fifo_data.data[1:0] : word_data[1:0];

  always_ff @(posedge clk) begin
    if (state == PREAMBLE) begin
      crc <= '1;
    end else if (state == DATA && !underrun) begin
      crc <= crc_dibit(crc, data_dibit);
    end else if (state == DATA || state == FCS) begin
      crc <= crc >> 2;
    end
  end

  // an underrun sends the crc uninverted, so the fcs is wrong in every bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_en <= 1'b0;
      txd <= 2'b00;
    end else begin
      case (state)
        PREAMBLE: begin
          tx_en <= 1'b1;
          txd <= (count == PREAMBLE_LAST) ? DIBIT_SFD : DIBIT_PREAMBLE;
        end
        DATA: begin
          tx_en <= 1'b1;
          txd <= underrun ? crc[1:0] : data_dibit;
        end
        FCS: begin
          tx_en <= 1'b1;
          txd <= abort ? crc[1:0] : ~crc[1:0];
        end
        default: begin
          tx_en <= start;
          txd <= start ? DIBIT_PREAMBLE : 2'b00;
        end
      endcase
    end
  end

endmodule
