module frame_buffer
  import wtts_pkg::*;
#(
  localparam int CHAINS = 2 * SOURCES + 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  reserve,
  input  logic [7:0]  be_quota,

  // allocation
  input  logic        al_req [SOURCES],
  input  logic        al_group [SOURCES],
  input  logic        al_has_prev [SOURCES],
  input  logic [7:0]  al_prev [SOURCES],
  input  logic [3:0]  al_count [SOURCES],
  output logic        al_gnt [SOURCES],
  output logic        al_ok,
  output logic [7:0]  al_cell,

  // word writes
  input  logic        wr_req [SOURCES],
  input  logic [7:0]  wr_cell [SOURCES],
  input  logic [3:0]  wr_word [SOURCES],
  input  logic [31:0] wr_data [SOURCES],
  output logic        wr_gnt [SOURCES],

  // word reads
  input  logic        rd_req [SOURCES],
  input  logic [7:0]  rd_cell [SOURCES],
  input  logic [3:0]  rd_word [SOURCES],
  output logic        rd_gnt [SOURCES],
  output logic        rd_valid [SOURCES],
  output logic [31:0] rd_data,
  output logic [7:0]  rd_link,

  // single releases
  input  logic        rel_req [SOURCES],
  input  logic [7:0]  rel_cell [SOURCES],
  output logic        rel_gnt [SOURCES],

  // chain releases
  input  logic        ch_req [CHAINS],
  input  logic [7:0]  ch_head [CHAINS],
  input  logic [4:0]  ch_cells [CHAINS],
  input  logic [3:0]  ch_dec [CHAINS],
  output logic        ch_gnt [CHAINS],

  output logic [7:0]  cells_free
);

  localparam int SPAN = 32;
  localparam int QUEUE_DEPTH = 4;

  // ones in every position above the lowest set bit
  function automatic logic [SPAN-1:0] above_lowest(input logic [SPAN-1:0] bits);
    logic [SPAN-1:0] result;
    result[0] = 1'b0;
    for (int i = 1; i < SPAN; i++) begin
      result[i] = result[i-1] | bits[i-1];
    end
    return result;
  endfunction

  function automatic logic [SPAN-1:0] lowest(input logic [SPAN-1:0] bits);
    return bits & ~above_lowest(bits);
  endfunction

  // the first request above the last grant, else the first request
  function automatic logic [SPAN-1:0] round_robin(input logic [SPAN-1:0] request,
                                                  input logic [SPAN-1:0] after);
    logic [SPAN-1:0] ahead;
    ahead = request & after;
    return (ahead != '0) ? lowest(ahead) : lowest(request);
  endfunction

  // the positions above the same grant, taken straight from the requests
  function automatic logic [SPAN-1:0] round_robin_next(input logic [SPAN-1:0] request,
                                                       input logic [SPAN-1:0] after);
    logic [SPAN-1:0] ahead;
    ahead = request & after;
    return (ahead != '0) ? above_lowest(ahead) : above_lowest(request);
  endfunction

  function automatic logic [4:0] index_of(input logic [SPAN-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < SPAN; i++) begin
      index = index | ({5{onehot[i]}} & 5'(i));
    end
    return index;
  endfunction

  function automatic logic [BANKS-1:0] bank_select(input logic [2:0] number);
    logic [BANKS-1:0] bank;
    for (int b = 0; b < BANKS; b++) begin
      bank[b] = (number == 3'(b));
    end
    return bank;
  endfunction

  // requests as vectors
  logic [SOURCES-1:0] alloc_request;
  logic [SOURCES-1:0] alloc_group;
  logic [SOURCES-1:0] write_request;
  logic [SOURCES-1:0] read_request;
  logic [SOURCES-1:0] release_request;
  logic [CHAINS-1:0]  chain_request;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      alloc_request[s] = al_req[s];
      alloc_group[s] = al_group[s];
      write_request[s] = wr_req[s];
      read_request[s] = rd_req[s];
      release_request[s] = rel_req[s];
    end
    for (int i = 0; i < CHAINS; i++) begin
      chain_request[i] = ch_req[i];
    end
  end

  // cell tables
  logic [CELLS-1:0] free_map;
  logic [3:0]       count_table [CELLS];
  logic [7:0]       link_table [CELLS];
  logic             group_table [CELLS];
  logic [7:0]       free_count;
  logic [7:0]       group_used;

  assign cells_free = free_count;

  // write arbiter
  logic [SOURCES-1:0] write_after;
  logic [SOURCES-1:0] write_pick;
  logic               write_any;
  logic [7:0]         write_cell;
  logic [3:0]         write_word;
  logic [31:0]        write_data;

  always_comb begin
    write_pick = SOURCES'(round_robin(SPAN'(write_request), SPAN'(write_after)));
    write_any = (write_request != '0);
    write_cell = '0;
    write_word = '0;
    write_data = '0;
    for (int s = 0; s < SOURCES; s++) begin
      write_cell = write_cell | ({8{write_pick[s]}} & wr_cell[s]);
      write_word = write_word | ({4{write_pick[s]}} & wr_word[s]);
      write_data = write_data | ({32{write_pick[s]}} & wr_data[s]);
    end
  end

  // read arbiter, which waits when the write takes the same bank
  logic [SOURCES-1:0] read_after;
  logic [SOURCES-1:0] read_pick;
  logic               read_go;
  logic [7:0]         read_cell;
  logic [3:0]         read_word;

  always_comb begin
    read_pick = SOURCES'(round_robin(SPAN'(read_request), SPAN'(read_after)));
    read_cell = '0;
    read_word = '0;
    for (int s = 0; s < SOURCES; s++) begin
      read_cell = read_cell | ({8{read_pick[s]}} & rd_cell[s]);
      read_word = read_word | ({4{read_pick[s]}} & rd_word[s]);
    end
    read_go = (read_request != '0) && !(write_any && read_cell[7:5] == write_cell[7:5]);
  end

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      wr_gnt[s] = write_pick[s];
      rd_gnt[s] = read_pick[s] && read_go;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_after <= '0;
      read_after <= '0;
    end else begin
      if (write_any) begin
        write_after <= SOURCES'(round_robin_next(SPAN'(write_request), SPAN'(write_after)));
      end
      if (read_go) begin
        read_after <= SOURCES'(round_robin_next(SPAN'(read_request), SPAN'(read_after)));
      end
    end
  end

  // access registers
  logic [BANKS-1:0]   write_bank;
  logic [8:0]         write_address;
  logic [31:0]        write_word_data;
  logic [BANKS-1:0]   read_bank;
  logic [8:0]         read_address;
  logic [7:0]         read_issue_cell;
  logic [SOURCES-1:0] read_issue_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
      read_bank <= '0;
      read_issue_owner <= '0;
    end else begin
      write_bank <= write_any ? bank_select(write_cell[7:5]) : '0;
      read_bank <= read_go ? bank_select(read_cell[7:5]) : '0;
      read_issue_owner <= read_go ? read_pick : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {write_cell[4:0], write_word};
    write_word_data <= write_data;
    read_address <= {read_cell[4:0], read_word};
    read_issue_cell <= read_cell;
  end

  // sram banks
  logic        bank_cs [BANKS];
  logic        bank_we [BANKS];
  logic [8:0]  bank_address [BANKS];
  logic [31:0] bank_rdata [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_cs[b] = write_bank[b] | read_bank[b];
      bank_we[b] = write_bank[b];
      bank_address[b] = write_bank[b] ? write_address : read_address;
    end
  end

  sram_512x32 u_buf_ram0 (
    .clk   (clk),
    .cs    (bank_cs[0]),
    .we    (bank_we[0]),
    .wmask (4'hF),
    .addr  (bank_address[0]),
    .wdata (write_word_data),
    .rdata (bank_rdata[0])
  );

  sram_512x32 u_buf_ram1 (
    .clk   (clk),
    .cs    (bank_cs[1]),
    .we    (bank_we[1]),
    .wmask (4'hF),
    .addr  (bank_address[1]),
    .wdata (write_word_data),
    .rdata (bank_rdata[1])
  );

  sram_512x32 u_buf_ram2 (
    .clk   (clk),
    .cs    (bank_cs[2]),
    .we    (bank_we[2]),
    .wmask (4'hF),
    .addr  (bank_address[2]),
    .wdata (write_word_data),
    .rdata (bank_rdata[2])
  );

  sram_512x32 u_buf_ram3 (
    .clk   (clk),
    .cs    (bank_cs[3]),
    .we    (bank_we[3]),
    .wmask (4'hF),
    .addr  (bank_address[3]),
    .wdata (write_word_data),
    .rdata (bank_rdata[3])
  );

  sram_512x32 u_buf_ram4 (
    .clk   (clk),
    .cs    (bank_cs[4]),
    .we    (bank_we[4]),
    .wmask (4'hF),
    .addr  (bank_address[4]),
    .wdata (write_word_data),
    .rdata (bank_rdata[4])
  );

  sram_512x32 u_buf_ram5 (
    .clk   (clk),
    .cs    (bank_cs[5]),
    .we    (bank_we[5]),
    .wmask (4'hF),
    .addr  (bank_address[5]),
    .wdata (write_word_data),
    .rdata (bank_rdata[5])
  );

  // read response
  logic [BANKS-1:0]   read_wait_bank;
  logic [SOURCES-1:0] read_wait_owner;
  logic [7:0]         read_wait_link;
  logic [BANKS-1:0]   read_ready_bank;
  logic [SOURCES-1:0] read_ready_owner;
  logic [7:0]         read_ready_link;
  logic [31:0]        read_ready_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait_bank <= '0;
      read_wait_owner <= '0;
      read_ready_bank <= '0;
      read_ready_owner <= '0;
      for (int s = 0; s < SOURCES; s++) begin
        rd_valid[s] <= 1'b0;
      end
    end else begin
      read_wait_bank <= read_bank;
      read_wait_owner <= read_issue_owner;
      read_ready_bank <= read_wait_bank;
      read_ready_owner <= read_wait_owner;
      for (int s = 0; s < SOURCES; s++) begin
        rd_valid[s] <= read_ready_owner[s];
      end
    end
  end

  always_comb begin
    read_ready_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_ready_data = read_ready_data | ({32{read_ready_bank[b]}} & bank_rdata[b]);
    end
  end

  always_ff @(posedge clk) begin
    read_wait_link <= link_table[read_issue_cell];
    read_ready_link <= read_wait_link;
    rd_data <= read_ready_data;
    rd_link <= read_ready_link;
  end

  // free cell search, one bank summary per cycle
  logic [BANKS-1:0] bank_has_free;
  logic [4:0]       bank_first_free [BANKS];
  logic [BANKS-1:0] load_bank;
  logic [7:0]       load_cell;
  logic             load;
  logic             candidate_valid;
  logic [7:0]       candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_has_free <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_has_free[b] <= (free_map[32*b +: 32] != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_first_free[b] <= index_of(lowest(free_map[32*b +: 32]));
    end
  end

  // the summary lags the map by a cycle, so a new candidate is loaded only
  // into an empty slot, which is never the cycle after the last load
  always_comb begin
    load_bank = BANKS'(lowest(SPAN'(bank_has_free)));
    load = !candidate_valid && (bank_has_free != '0);
    load_cell = '0;
    for (int b = 0; b < BANKS; b++) begin
      load_cell = load_cell | ({8{load_bank[b]}} & {3'(b), bank_first_free[b]});
    end
  end

  // allocation arbiter
  logic [SOURCES-1:0] alloc_after;
  logic [SOURCES-1:0] alloc_pick;
  logic               alloc_pick_group;
  logic               alloc_pick_has_prev;
  logic [7:0]         alloc_pick_prev;
  logic [3:0]         alloc_pick_count;
  logic               group_room;
  logic               alloc_decided;
  logic               alloc_go;
  logic               alloc_taken;

  always_comb begin
    alloc_pick = SOURCES'(round_robin(SPAN'(alloc_request), SPAN'(alloc_after)));
    alloc_pick_group = (alloc_pick & alloc_group) != '0;
    alloc_pick_has_prev = 1'b0;
    alloc_pick_prev = '0;
    alloc_pick_count = '0;
    for (int s = 0; s < SOURCES; s++) begin
      alloc_pick_has_prev = alloc_pick_has_prev | (alloc_pick[s] & al_has_prev[s]);
      alloc_pick_prev = alloc_pick_prev | ({8{alloc_pick[s]}} & al_prev[s]);
      alloc_pick_count = alloc_pick_count | ({4{alloc_pick[s]}} & al_count[s]);
    end
    group_room = (free_count > reserve) && (group_used < be_quota);
    al_ok = candidate_valid && (!alloc_pick_group || group_room);
    al_cell = candidate;

    // a refused request is answered at once, a granted one waits for a candidate
    alloc_decided = al_ok || (free_count == '0) || (alloc_pick_group && !group_room);
    alloc_go = (alloc_request != '0) && alloc_decided;
    alloc_taken = alloc_go && al_ok;

    for (int s = 0; s < SOURCES; s++) begin
      al_gnt[s] = alloc_pick[s] && alloc_go;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_after <= '0;
      candidate_valid <= 1'b0;
    end else begin
      if (alloc_go) begin
        alloc_after <= SOURCES'(round_robin_next(SPAN'(alloc_request), SPAN'(alloc_after)));
      end
      if (alloc_taken) begin
        candidate_valid <= 1'b0;
      end else if (load) begin
        candidate_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      candidate <= load_cell;
    end
  end

  // allocation writes, one cycle after the grant
  logic       alloc_write;
  logic       alloc_write_link;
  logic [7:0] alloc_write_cell;
  logic [7:0] alloc_write_prev;
  logic [3:0] alloc_write_count;
  logic       alloc_write_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_write <= 1'b0;
      alloc_write_link <= 1'b0;
    end else begin
      alloc_write <= alloc_taken;
      alloc_write_link <= alloc_taken && alloc_pick_has_prev;
    end
  end

  always_ff @(posedge clk) begin
    alloc_write_cell <= candidate;
    alloc_write_prev <= alloc_pick_prev;
    alloc_write_count <= alloc_pick_count;
    alloc_write_group <= alloc_pick_group;
  end

  // chain release queue
  logic [CHAINS-1:0] chain_after;
  logic [CHAINS-1:0] chain_pick;
  logic              chain_go;
  logic [7:0]        chain_head;
  logic [4:0]        chain_cells;
  logic [3:0]        chain_dec;
  logic [7:0]        queue_head [QUEUE_DEPTH];
  logic [4:0]        queue_cells [QUEUE_DEPTH];
  logic [3:0]        queue_dec [QUEUE_DEPTH];
  logic [1:0]        queue_write;
  logic [1:0]        queue_read;
  logic [2:0]        queue_count;
  logic              queue_pop;

  always_comb begin
    chain_pick = CHAINS'(round_robin(SPAN'(chain_request), SPAN'(chain_after)));
    chain_go = (chain_request != '0) && (queue_count != 3'(QUEUE_DEPTH));
    chain_head = '0;
    chain_cells = '0;
    chain_dec = '0;
    for (int i = 0; i < CHAINS; i++) begin
      chain_head = chain_head | ({8{chain_pick[i]}} & ch_head[i]);
      chain_cells = chain_cells | ({5{chain_pick[i]}} & ch_cells[i]);
      chain_dec = chain_dec | ({4{chain_pick[i]}} & ch_dec[i]);
      ch_gnt[i] = chain_pick[i] && chain_go;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_after <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (chain_go) begin
        chain_after <= CHAINS'(round_robin_next(SPAN'(chain_request), SPAN'(chain_after)));
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(chain_go) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (chain_go) begin
      queue_head[queue_write] <= chain_head;
      queue_cells[queue_write] <= chain_cells;
      queue_dec[queue_write] <= chain_dec;
    end
  end

  // chain walker
  logic       walk_busy;
  logic [7:0] walk_cell;
  logic [4:0] walk_left;
  logic [3:0] walk_dec;
  logic       walk_step;

  assign queue_pop = !walk_busy && (queue_count != '0);

  // the next cell is taken from the link before this cell's decrement lands,
  // so the cell cannot yet be free and taken again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_left <= '0;
    end else if (queue_pop) begin
      walk_busy <= (queue_cells[queue_read] != '0);
      walk_left <= queue_cells[queue_read];
    end else if (walk_step) begin
      walk_busy <= (walk_left != 5'd1);
      walk_left <= walk_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      walk_cell <= queue_head[queue_read];
      walk_dec <= queue_dec[queue_read];
    end else if (walk_step) begin
      walk_cell <= link_table[walk_cell];
    end
  end

  // decrement arbiter, the walker and single releases take turns on contention
  logic [SOURCES-1:0] release_after;
  logic [SOURCES-1:0] release_pick;
  logic               release_any;
  logic               release_go;
  logic [7:0]         release_cell;
  logic               walk_first;

  always_comb begin
    release_pick = SOURCES'(round_robin(SPAN'(release_request), SPAN'(release_after)));
    release_any = (release_request != '0);
    release_cell = '0;
    for (int s = 0; s < SOURCES; s++) begin
      release_cell = release_cell | ({8{release_pick[s]}} & rel_cell[s]);
    end
    walk_step = walk_busy && (!release_any || walk_first);
    release_go = release_any && !walk_step;
    for (int s = 0; s < SOURCES; s++) begin
      rel_gnt[s] = release_pick[s] && release_go;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_after <= '0;
      walk_first <= 1'b0;
    end else begin
      if (release_go) begin
        release_after <= SOURCES'(round_robin_next(SPAN'(release_request), SPAN'(release_after)));
      end
      if (walk_busy && release_any) begin
        walk_first <= !walk_first;
      end
    end
  end

  // decrement, one cell per cycle over select, read and update
  logic       dec_valid;
  logic [7:0] dec_cell;
  logic [3:0] dec_amount;
  logic [3:0] dec_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= walk_step || release_go;
    end
  end

  always_ff @(posedge clk) begin
    dec_cell <= walk_step ? walk_cell : release_cell;
    dec_amount <= walk_step ? walk_dec : 4'd1;
  end

  // count read, forwarded from an update of the same cell
  logic       update_valid;
  logic [7:0] update_cell;
  logic [3:0] update_amount;
  logic [3:0] update_old;
  logic       update_group;
  logic [3:0] update_new;
  logic       update_frees;

  // saturate at zero, and free a cell only on the step that reaches zero
  always_comb begin
    update_new = (update_old > update_amount) ? update_old - update_amount : 4'd0;
    update_frees = update_valid && (update_old != 4'd0) && (update_old <= update_amount);
    dec_old = (update_valid && update_cell == dec_cell) ? update_new : count_table[dec_cell];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_cell <= dec_cell;
    update_amount <= dec_amount;
    update_old <= dec_old;
    update_group <= group_table[dec_cell];
  end

  // freed cells
  logic       freed;
  logic [7:0] freed_cell;
  logic       freed_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed <= 1'b0;
    end else begin
      freed <= update_frees;
    end
  end

  always_ff @(posedge clk) begin
    freed_cell <= update_cell;
    freed_group <= update_group;
  end

  // tables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CELLS; c++) begin
        count_table[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        if (alloc_write && alloc_write_cell == 8'(c)) begin
          count_table[c] <= alloc_write_count;
        end else if (update_valid && update_cell == 8'(c)) begin
          count_table[c] <= update_new;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CELLS; c++) begin
      if (alloc_write && alloc_write_cell == 8'(c)) begin
        group_table[c] <= alloc_write_group;
      end
      if (alloc_write_link && alloc_write_prev == 8'(c)) begin
        link_table[c] <= alloc_write_cell;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int c = 0; c < CELLS; c++) begin
        if (load && load_cell == 8'(c)) begin
          free_map[c] <= 1'b0;
        end else if (freed && freed_cell == 8'(c)) begin
          free_map[c] <= 1'b1;
        end
      end
    end
  end

  // counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 8'(CELLS);
      group_used <= '0;
    end else begin
      unique case ({alloc_taken, freed})
        2'b10: free_count <= free_count - 8'd1;
        2'b01: free_count <= free_count + 8'd1;
        default: ;
      endcase
      unique case ({alloc_taken && alloc_pick_group, freed && freed_group})
        2'b10: group_used <= group_used + 8'd1;
        2'b01: group_used <= group_used - 8'd1;
        default: ;
      endcase
    end
  end

endmodule
