module frame_buffer
  import wtts_pkg::*;
#(
  localparam int CHAINS = 2 * SOURCES + 2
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
  localparam int SLICE_CELLS = 16;
  localparam int SLICES = CELLS / SLICE_CELLS;

  // ones in every position above the lowest set bit
  function automatic logic [SPAN-1:0] above_lowest(input logic [SPAN-1:0] bits);
    logic [SPAN-1:0] result;
    result[0] = 1'b0;
    for (int i = 1; i < SPAN; i++) begin
      result[i] = result[i-1] | bits[i-1];
    end
    return result;
  endfunction

  // the requests above the last grant, else all requests
  function automatic logic [SPAN-1:0] contenders(input logic [SPAN-1:0] request,
                                                 input logic [SPAN-1:0] after);
    logic [SPAN-1:0] ahead;
    ahead = request & after;
    return (ahead != '0) ? ahead : request;
  endfunction

  // whether a bit is set and the index of the lowest, halving the span at
  // each step
  function automatic logic [5:0] first_set(input logic [SPAN-1:0] bits);
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    logic [1:0]  pair;
    logic [4:0]  index;
    index[4] = (bits[15:0] == '0);
    half = index[4] ? bits[31:16] : bits[15:0];
    index[3] = (half[7:0] == '0);
    quarter = index[3] ? half[15:8] : half[7:0];
    index[2] = (quarter[3:0] == '0);
    eighth = index[2] ? quarter[7:4] : quarter[3:0];
    index[1] = (eighth[1:0] == '0);
    pair = index[1] ? eighth[3:2] : eighth[1:0];
    index[0] = !pair[0];
    return {pair != '0, index};
  endfunction

  function automatic logic [BANKS-1:0] bank_select(input logic [2:0] number);
    logic [BANKS-1:0] bank;
    for (int b = 0; b < BANKS; b++) begin
      bank[b] = (number == 3'(b));
    end
    return bank;
  endfunction

  // one enable per cell, from the bank and the place in the bank
  function automatic logic [CELLS-1:0] cell_select(input logic enable,
                                                  input logic [7:0] cell_number);
    logic [BANKS-1:0]          bank;
    logic [CELLS_PER_BANK-1:0] place;
    logic [CELLS-1:0]          select;
    bank = enable ? bank_select(cell_number[7:5]) : '0;
    for (int i = 0; i < CELLS_PER_BANK; i++) begin
      place[i] = (cell_number[4:0] == 5'(i));
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < CELLS_PER_BANK; i++) begin
        select[CELLS_PER_BANK*b + i] = bank[b] & place[i];
      end
    end
    return select;
  endfunction

  // requests as vectors
  logic [SOURCES-1:0] alloc_request;
  logic [SOURCES-1:0] alloc_group;
  logic [SOURCES-1:0] write_request;
  logic [SOURCES-1:0] read_request;
  logic [SOURCES-1:0] release_request;
  logic [CHAINS-1:0]  chain_request;
  logic               host_yields;

  // a host write gives way to the reads of its bank, since the host can write
  // in every cycle and would hold the bank from the readers. The reads are
  // seen a cycle late to keep them off the grant paths, so the first read of
  // a run can lose one cycle to the host
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_yields <= 1'b0;
    end else begin
      host_yields <= 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        if (rd_req[s] && rd_cell[s][7:5] == wr_cell[HOST][7:5]) begin
          host_yields <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      alloc_request[s] = al_req[s];
      alloc_group[s] = al_group[s];
      write_request[s] = wr_req[s] && !(s == HOST && host_yields);
      read_request[s] = rd_req[s];
      release_request[s] = rel_req[s];
    end
    for (int i = 0; i < CHAINS; i++) begin
      chain_request[i] = ch_req[i];
    end
  end

  // cell tables
  logic [CELLS-1:0] free_map;
  logic [7:0]       link_table [CELLS];
  logic [3:0]       count_table [CELLS];
  logic             group_table [CELLS];
  logic [7:0]       free_count;
  logic [7:0]       group_used;
  logic             clearing;
  logic [7:0]       clear_cell;

  assign cells_free = free_count;

  // counts have no reset, so they are cleared one cell a cycle after reset,
  // while allocations and releases wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_cell <= '0;
    end else if (clearing) begin
      clearing <= (clear_cell != 8'(CELLS - 1));
      clear_cell <= clear_cell + 8'd1;
    end
  end

  // a table read takes two cycles, the place in each slice of sixteen cells
  // first and then the slice, which keeps the read trees small
  logic [7:0] link_index;
  logic [7:0] link_slice [SLICES];
  logic [3:0] link_slice_select;
  logic [7:0] link_value;

  always_ff @(posedge clk) begin
    for (int g = 0; g < SLICES; g++) begin
      link_slice[g] <= link_table[SLICE_CELLS*g + int'(link_index[3:0])];
    end
    link_slice_select <= link_index[7:4];
  end

  assign link_value = link_slice[link_slice_select];

  // write arbiter
  logic [SOURCES-1:0] write_after;
  logic [SOURCES-1:0] write_pool;
  logic [SOURCES-1:0] write_above;
  logic [SOURCES-1:0] write_pick;
  logic               write_any;
  logic [7:0]         write_cell;
  logic [3:0]         write_word;
  logic [31:0]        write_data;

  always_comb begin
    write_pool = SOURCES'(contenders(SPAN'(write_request), SPAN'(write_after)));
    write_above = SOURCES'(above_lowest(SPAN'(write_pool)));
    write_pick = write_pool & ~write_above;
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

  // read arbiter, which waits when a port write takes the same bank or when
  // the walker waits for the link port
  logic               walk_blocked;
  logic [SOURCES-1:0] read_after;
  logic [SOURCES-1:0] read_pool;
  logic [SOURCES-1:0] read_above;
  logic [SOURCES-1:0] read_pick;
  logic               read_go;
  logic [7:0]         read_cell;
  logic [3:0]         read_word;

  always_comb begin
    read_pool = SOURCES'(contenders(SPAN'(read_request), SPAN'(read_after)));
    read_above = SOURCES'(above_lowest(SPAN'(read_pool)));
    read_pick = read_pool & ~read_above;
    read_cell = '0;
    read_word = '0;
    for (int s = 0; s < SOURCES; s++) begin
      read_cell = read_cell | ({8{read_pick[s]}} & rd_cell[s]);
      read_word = read_word | ({4{read_pick[s]}} & rd_word[s]);
    end
    read_go = (read_request != '0)
              && !(write_any && read_cell[7:5] == write_cell[7:5])
              && !walk_blocked;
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
        write_after <= write_above;
      end
      if (read_go) begin
        read_after <= read_above;
      end
    end
  end

  // access registers
  logic [BANKS-1:0]   write_bank;
  logic [8:0]         write_address;
  logic [31:0]        write_word_data;
  logic [BANKS-1:0]   read_bank;
  logic [8:0]         read_address;
  logic               read_issue;
  logic [SOURCES-1:0] read_issue_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
      read_bank <= '0;
      read_issue <= 1'b0;
      read_issue_owner <= '0;
    end else begin
      write_bank <= write_any ? bank_select(write_cell[7:5]) : '0;
      read_bank <= read_go ? bank_select(read_cell[7:5]) : '0;
      read_issue <= read_go;
      read_issue_owner <= read_go ? read_pick : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {write_cell[4:0], write_word};
    write_word_data <= write_data;
    read_address <= {read_cell[4:0], read_word};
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
    read_ready_link <= link_value;
    rd_data <= read_ready_data;
    rd_link <= read_ready_link;
  end

  // free cell search in the first bank with a free cell
  logic [BANKS-1:0]          bank_has_free;
  logic [BANKS-1:0]          search_bank;
  logic [CELLS_PER_BANK-1:0] search_bits;
  logic [2:0]                search_number;
  logic [5:0]                search_first;
  logic                      found;
  logic [7:0]                found_cell;
  logic                      load;
  logic [7:0]                load_cell;
  logic                      candidate_valid;
  logic [7:0]                candidate;

  always_comb begin
    search_bank = bank_has_free & ~BANKS'(above_lowest(SPAN'(bank_has_free)));
    search_bits = '0;
    search_number = '0;
    for (int b = 0; b < BANKS; b++) begin
      search_bits = search_bits | ({CELLS_PER_BANK{search_bank[b]}} & free_map[32*b +: 32]);
      search_number = search_number | ({3{search_bank[b]}} & 3'(b));
    end
    search_first = first_set(search_bits);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_has_free <= '0;
      found <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_has_free[b] <= (free_map[32*b +: 32] != '0);
      end
      found <= search_first[5];
    end
  end

  always_ff @(posedge clk) begin
    found_cell <= {search_number, search_first[4:0]};
  end

  // the search sees the map of the cycle before a load, so a new candidate is
  // loaded only into an empty slot, which is never the cycle after the last
  // load
  assign load = !candidate_valid && found;
  assign load_cell = found_cell;

  // allocation arbiter
  logic [SOURCES-1:0] alloc_after;
  logic [SOURCES-1:0] alloc_pool;
  logic [SOURCES-1:0] alloc_above;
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
    alloc_pool = SOURCES'(contenders(SPAN'(alloc_request), SPAN'(alloc_after)));
    alloc_above = SOURCES'(above_lowest(SPAN'(alloc_pool)));
    alloc_pick = alloc_pool & ~alloc_above;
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
    alloc_go = (alloc_request != '0) && alloc_decided && !clearing;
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
        alloc_after <= alloc_above;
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

  // allocation writes, one cycle after the grant, while the candidate still
  // holds the cell
  logic       alloc_write;
  logic       alloc_write_link;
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
    alloc_write_prev <= alloc_pick_prev;
    alloc_write_count <= alloc_pick_count;
    alloc_write_group <= alloc_pick_group;
  end

  // chain release queue
  logic [CHAINS-1:0] chain_after;
  logic [CHAINS-1:0] chain_pool;
  logic [CHAINS-1:0] chain_above;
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
    chain_pool = CHAINS'(contenders(SPAN'(chain_request), SPAN'(chain_after)));
    chain_above = CHAINS'(above_lowest(SPAN'(chain_pool)));
    chain_pick = chain_pool & ~chain_above;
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
        chain_after <= chain_above;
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
  logic [7:0] walk_next;
  logic [4:0] walk_left;
  logic [3:0] walk_dec;
  logic       walk_fetch;
  logic       walk_ready;
  logic       walk_step;

  assign queue_pop = !walk_busy && (queue_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_left <= '0;
      walk_fetch <= 1'b0;
    end else begin
      if (queue_pop) begin
        walk_busy <= (queue_cells[queue_read] != '0);
        walk_left <= queue_cells[queue_read];
      end else if (walk_step) begin
        walk_busy <= (walk_left != 5'd1);
        walk_left <= walk_left - 5'd1;
      end
      walk_fetch <= walk_step;
    end
  end

  // a step reads its cell's link on the link port and has it a cycle later,
  // before the cell's decrement lands, so the cell cannot yet be free and
  // taken again
  always_comb begin
    if (queue_pop) begin
      walk_next = queue_head[queue_read];
    end else if (walk_fetch) begin
      walk_next = link_value;
    end else begin
      walk_next = walk_cell;
    end
  end

  always_ff @(posedge clk) begin
    walk_cell <= walk_next;
    if (queue_pop) begin
      walk_dec <= queue_dec[queue_read];
    end
  end

  // link port, a read granted now is served next, else the walker
  always_ff @(posedge clk) begin
    link_index <= read_go ? read_cell : walk_next;
  end

  // count arbiter, an allocation write first, then the walker and single
  // releases in turn on contention
  logic [SOURCES-1:0] release_after;
  logic [SOURCES-1:0] release_pool;
  logic [SOURCES-1:0] release_above;
  logic [SOURCES-1:0] release_pick;
  logic               release_any;
  logic               release_go;
  logic [7:0]         release_cell;
  logic               walk_first;

  always_comb begin
    release_pool = SOURCES'(contenders(SPAN'(release_request), SPAN'(release_after)));
    release_above = SOURCES'(above_lowest(SPAN'(release_pool)));
    release_pick = release_pool & ~release_above;
    release_any = (release_request != '0);
    release_cell = '0;
    for (int s = 0; s < SOURCES; s++) begin
      release_cell = release_cell | ({8{release_pick[s]}} & rel_cell[s]);
    end
    walk_ready = walk_busy && !walk_fetch && !read_issue && !alloc_write && !clearing;
    walk_step = walk_ready && (!release_any || walk_first);
    release_go = release_any && !alloc_write && !clearing && !walk_step;
    for (int s = 0; s < SOURCES; s++) begin
      rel_gnt[s] = release_pick[s] && release_go;
    end
  end

  // a walker kept from its step holds off the next read grant, so that the
  // link port is free for it a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_after <= '0;
      walk_first <= 1'b0;
      walk_blocked <= 1'b0;
    end else begin
      if (release_go) begin
        release_after <= release_above;
      end
      if (walk_ready && release_any) begin
        walk_first <= !walk_first;
      end
      walk_blocked <= walk_busy && !walk_fetch && !walk_step;
    end
  end

  // count updates, one cell per cycle over select, read and write
  logic       dec_valid;
  logic       dec_alloc;
  logic [7:0] dec_cell;
  logic [3:0] dec_amount;
  logic       dec_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_alloc <= 1'b0;
    end else begin
      dec_valid <= alloc_write || walk_step || release_go;
      dec_alloc <= alloc_write;
    end
  end

  // an allocation carries its count in the amount
  always_ff @(posedge clk) begin
    if (alloc_write) begin
      dec_cell <= candidate;
      dec_amount <= alloc_write_count;
    end else if (walk_step) begin
      dec_cell <= walk_cell;
      dec_amount <= walk_dec;
    end else begin
      dec_cell <= release_cell;
      dec_amount <= 4'd1;
    end
    dec_group <= alloc_write_group;
  end

  // count read
  logic         update_valid;
  logic         update_alloc;
  logic [7:0]   update_cell;
  logic [3:0]   update_amount;
  logic         update_alloc_group;
  logic [4:0]   update_slice [SLICES];
  logic         update_forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_alloc <= 1'b0;
    end else begin
      update_valid <= dec_valid;
      update_alloc <= dec_alloc;
    end
  end

  always_ff @(posedge clk) begin
    update_cell <= dec_cell;
    update_amount <= dec_amount;
    update_alloc_group <= dec_group;
    for (int g = 0; g < SLICES; g++) begin
      update_slice[g] <= {group_table[SLICE_CELLS*g + int'(dec_cell[3:0])],
                          count_table[SLICE_CELLS*g + int'(dec_cell[3:0])]};
    end
    update_forward <= update_valid && update_cell == dec_cell;
  end

  // count write, saturating at zero, and freeing a cell only on the step that
  // reaches zero
  logic [3:0]       last_count;
  logic             last_group;
  logic [3:0]       update_read;
  logic             update_read_group;
  logic [3:0]       update_old;
  logic [3:0]       update_taken;
  logic             update_group;
  logic [3:0]       update_new;
  logic             update_frees;
  logic [CELLS-1:0] update_select;
  logic [CELLS-1:0] link_select;
  logic [CELLS-1:0] load_select;

  always_comb begin
    {update_read_group, update_read} = update_slice[update_cell[7:4]];
    update_taken = update_amount;
    if (update_alloc) begin
      update_old = update_amount;
      update_taken = 4'd0;
      update_group = update_alloc_group;
    end else if (update_forward) begin
      update_old = last_count;
      update_group = last_group;
    end else begin
      update_old = update_read;
      update_group = update_read_group;
    end
    update_new = (update_old > update_taken) ? update_old - update_taken : 4'd0;
    update_frees = update_valid && (update_old != 4'd0) && (update_old <= update_taken);
    update_select = cell_select(update_valid || clearing, clearing ? clear_cell : update_cell);
    link_select = cell_select(alloc_write_link, alloc_write_prev);
    load_select = cell_select(load, load_cell);
  end

  // the update in flight when the next cell was read
  always_ff @(posedge clk) begin
    last_count <= update_new;
    last_group <= update_group;
  end

  // tables
  always_ff @(posedge clk) begin
    for (int c = 0; c < CELLS; c++) begin
      if (update_select[c]) begin
        count_table[c] <= clearing ? 4'd0 : update_new;
        group_table[c] <= update_group;
      end
      if (link_select[c]) begin
        link_table[c] <= candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= ~load_select & (free_map | (update_select & {CELLS{update_frees}}));
    end
  end

  // counts, a cycle behind the freed cell
  logic freed;
  logic freed_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed <= 1'b0;
      freed_group <= 1'b0;
      free_count <= 8'(CELLS);
      group_used <= '0;
    end else begin
      freed <= update_frees;
      freed_group <= update_frees && update_group;
      unique case ({alloc_taken, freed})
        2'b10: free_count <= free_count - 8'd1;
        2'b01: free_count <= free_count + 8'd1;
        default: ;
      endcase
      unique case ({alloc_taken && alloc_pick_group, freed_group})
        2'b10: group_used <= group_used + 8'd1;
        2'b01: group_used <= group_used - 8'd1;
        default: ;
      endcase
    end
  end

endmodule
