module frame_buffer_tb;
  import wtts_pkg::*;

  localparam int CHAINS = 2 * SOURCES + 2;
  localparam int LATENCY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] reserve = 8'd32;
  logic [7:0] be_quota = 8'd160;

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
  logic        ch_req [CHAINS];
  logic [7:0]  ch_head [CHAINS];
  logic [4:0]  ch_cells [CHAINS];
  logic [3:0]  ch_dec [CHAINS];
  logic        ch_gnt [CHAINS];
  logic [7:0]  cells_free;

  frame_buffer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reserve     (reserve),
    .be_quota    (be_quota),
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

  always #7 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", cycle, what);
    end
  endtask

  // what the buffer should hold
  logic [31:0] stored [CELLS][16];
  int          stored_link [CELLS];
  bit          held [CELLS];

  // expected read responses per reader
  typedef struct {
    logic [31:0] data;
    int          link;
    int          due;
  } response_t;

  response_t expected [SOURCES][$];

  always @(negedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (rd_valid[s]) begin
        if (expected[s].size() == 0) begin
          fail($sformatf("reader %0d got a response it did not ask for", s));
        end else begin
          response_t want;
          want = expected[s][0];
          expected[s].delete(0);
          if (rd_data !== want.data) begin
            fail($sformatf("reader %0d data %h, expected %h", s, rd_data, want.data));
          end
          if (want.link >= 0 && rd_link !== 8'(want.link)) begin
            fail($sformatf("reader %0d link %0d, expected %0d", s, rd_link, want.link));
          end
          if (cycle != want.due) begin
            fail($sformatf("reader %0d response in cycle %0d, expected %0d", s, cycle, want.due));
          end
        end
      end
    end
  end

  function automatic logic [31:0] pattern(input int cell_number, input int word, input int round);
    return {8'(round), 8'(cell_number), 8'(word), 8'(cell_number) ^ 8'h5A};
  endfunction

  // every task starts just after a falling edge and returns just after one
  task automatic allocate(input int s, input logic group, input logic has_prev,
                          input logic [7:0] prev, input logic [3:0] count,
                          output logic ok, output logic [7:0] cell_number);
    al_req[s] = 1'b1;
    al_group[s] = group;
    al_has_prev[s] = has_prev;
    al_prev[s] = prev;
    al_count[s] = count;
    forever begin
      #6;
      if (al_gnt[s]) begin
        ok = al_ok;
        cell_number = al_cell;
        if (!ok && !group && cells_free != 8'd0) begin
          fail($sformatf("group 0 refused with %0d cells free", cells_free));
        end
        if (ok && has_prev) begin
          stored_link[prev] = int'(al_cell);
        end
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end
    al_req[s] = 1'b0;
  endtask

  task automatic write_word(input int s, input logic [7:0] cell_number, input int word,
                            input logic [31:0] data);
    wr_req[s] = 1'b1;
    wr_cell[s] = cell_number;
    wr_word[s] = 4'(word);
    wr_data[s] = data;
    forever begin
      #6;
      if (wr_gnt[s]) begin
        stored[cell_number][word] = data;
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end
    wr_req[s] = 1'b0;
  endtask

  task automatic read_word(input int s, input logic [7:0] cell_number, input int word);
    rd_req[s] = 1'b1;
    rd_cell[s] = cell_number;
    rd_word[s] = 4'(word);
    forever begin
      #6;
      if (rd_gnt[s]) begin
        response_t want;
        want.data = stored[cell_number][word];
        want.link = stored_link[cell_number];
        want.due = cycle + LATENCY;
        expected[s].push_back(want);
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end
    rd_req[s] = 1'b0;
  endtask

  task automatic release_cell(input int s, input logic [7:0] cell_number);
    rel_req[s] = 1'b1;
    rel_cell[s] = cell_number;
    forever begin
      #6;
      if (rel_gnt[s]) begin
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end
    rel_req[s] = 1'b0;
  endtask

  task automatic release_chain(input int i, input logic [7:0] head, input int cells,
                               input logic [3:0] dec);
    ch_req[i] = 1'b1;
    ch_head[i] = head;
    ch_cells[i] = 5'(cells);
    ch_dec[i] = dec;
    forever begin
      #6;
      if (ch_gnt[i]) begin
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end
    ch_req[i] = 1'b0;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_free(input int count, input string what);
    int waited;
    waited = 0;
    while (int'(cells_free) != count && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (int'(cells_free) != count) begin
      fail($sformatf("%s: %0d cells free, expected %0d", what, cells_free, count));
    end
  endtask

  task automatic wait_responses();
    int waited;
    waited = 0;
    forever begin
      int pending;
      pending = 0;
      for (int s = 0; s < SOURCES; s++) begin
        pending += expected[s].size();
      end
      if (pending == 0 || waited > 100) begin
        if (pending != 0) begin
          fail($sformatf("%0d read responses missing", pending));
        end
        break;
      end
      @(negedge clk);
      waited++;
    end
  endtask

  // allocate a chained run of cells, refusals end the run
  task automatic allocate_run(input int s, input logic group, input int limit,
                              input logic [3:0] count, inout logic [7:0] list [$]);
    logic ok;
    logic [7:0] cell_number;
    logic [7:0] prev;
    prev = (list.size() != 0) ? list[$] : 8'd0;
    for (int i = 0; i < limit; i++) begin
      allocate(s, group, list.size() != 0, prev, count, ok, cell_number);
      if (!ok) begin
        break;
      end
      if (held[cell_number]) begin
        fail($sformatf("cell %0d handed out twice", cell_number));
      end
      held[cell_number] = 1'b1;
      list.push_back(cell_number);
      prev = cell_number;
    end
  endtask

  // release a chained run with chain releases of at most 24 cells
  task automatic release_run(input int i, input logic [3:0] dec, inout logic [7:0] list [$]);
    for (int first = 0; first < list.size(); first += 24) begin
      int cells;
      cells = (list.size() - first < 24) ? list.size() - first : 24;
      release_chain(i, list[first], cells, dec);
    end
    foreach (list[k]) begin
      held[list[k]] = 1'b0;
    end
    list.delete();
  endtask

  logic [7:0] run [$];
  logic [7:0] other [$];
  logic [7:0] old_frame [SOURCES][$];
  logic [7:0] fresh_frame [SOURCES][$];
  logic [7:0] pool [$];
  logic       host_writing = 1'b0;
  int         host_words = 0;
  int         read_wait_max = 0;

  initial begin
    logic ok;
    logic [7:0] cell_number;
    int taken;
    int allocators_left;

    for (int s = 0; s < SOURCES; s++) begin
      al_req[s] = 1'b0;
      al_group[s] = 1'b0;
      al_has_prev[s] = 1'b0;
      al_prev[s] = '0;
      al_count[s] = '0;
      wr_req[s] = 1'b0;
      wr_cell[s] = '0;
      wr_word[s] = '0;
      wr_data[s] = '0;
      rd_req[s] = 1'b0;
      rd_cell[s] = '0;
      rd_word[s] = '0;
      rel_req[s] = 1'b0;
      rel_cell[s] = '0;
    end
    for (int i = 0; i < CHAINS; i++) begin
      ch_req[i] = 1'b0;
      ch_head[i] = '0;
      ch_cells[i] = '0;
      ch_dec[i] = '0;
    end
    for (int c = 0; c < CELLS; c++) begin
      stored_link[c] = -1;
      held[c] = 1'b0;
    end

    settle(3);
    rst_n = 1'b1;
    settle(1);
    if (cells_free != 8'd192) begin
      fail($sformatf("after reset %0d cells free", cells_free));
    end

    // allocation to exhaustion
    allocate_run(0, 1'b0, 192, 4'd1, run);
    if (run.size() != 192) begin
      fail($sformatf("exhaustion after %0d cells", run.size()));
    end
    allocate(3, 1'b0, 1'b1, run[$], 4'd1, ok, cell_number);
    if (ok) begin
      fail("allocation granted with no cell free");
    end
    expect_free(0, "exhausted");

    // every word written and read back
    for (int i = 0; i < 192; i++) begin
      for (int w = 0; w < 16; w++) begin
        write_word((i + w) % SOURCES, run[i], w, pattern(int'(run[i]), w, 1));
      end
    end
    for (int i = 0; i < 192; i++) begin
      for (int w = 0; w < 16; w++) begin
        read_word((i * 16 + w) % SOURCES, run[i], w);
      end
    end
    wait_responses();

    // chain releases from eight requesters at once
    for (int j = 0; j < 8; j++) begin
      fork
        automatic int chunk = j;
        release_chain(chunk * 2, run[24 * chunk], 24, 4'd1);
      join_none
    end
    wait fork;
    foreach (run[k]) begin
      held[run[k]] = 1'b0;
    end
    run.delete();
    expect_free(192, "after chain releases");

    // reference counts: a cell is free only after its last reference
    allocate_run(1, 1'b0, 3, 4'd3, run);
    foreach (run[k]) begin
      release_cell(k % SOURCES, run[k]);
      release_cell((k + 4) % SOURCES, run[k]);
    end
    settle(6);
    expect_free(189, "two of three references taken");
    release_run(5, 4'd1, run);
    expect_free(192, "last reference taken");

    // saturation: an oversized decrement frees once, a further one does nothing
    allocate_run(2, 1'b0, 2, 4'd2, run);
    other = run;
    release_run(18, 4'd9, run);
    expect_free(192, "oversized decrement");
    release_cell(0, other[0]);
    release_run(17, 4'd9, other);
    settle(60);
    expect_free(192, "decrement of a free cell");
    allocate_run(4, 1'b0, 192, 4'd1, run);
    if (run.size() != 192) begin
      fail($sformatf("second exhaustion after %0d cells", run.size()));
    end
    release_run(9, 4'd1, run);
    expect_free(192, "second exhaustion released");

    // quota on group 1
    be_quota = 8'd100;
    reserve = 8'd32;
    allocate_run(5, 1'b1, 192, 4'd1, run);
    if (run.size() != 100) begin
      fail($sformatf("group 1 took %0d cells under a quota of 100", run.size()));
    end
    allocate_run(6, 1'b0, 192, 4'd1, other);
    if (other.size() != 92) begin
      fail($sformatf("group 0 took %0d of the remaining 92", other.size()));
    end
    release_run(10, 4'd1, run);
    expect_free(100, "group 1 released");
    allocate_run(7, 1'b1, 192, 4'd1, run);
    if (run.size() != 68) begin
      fail($sformatf("group 1 took %0d cells above a reserve of 32", run.size()));
    end
    release_run(11, 4'd1, run);
    release_run(12, 4'd1, other);
    expect_free(192, "quota test released");

    // reserve on group 1
    be_quota = 8'd255;
    reserve = 8'd50;
    allocate_run(8, 1'b1, 192, 4'd1, run);
    if (run.size() != 142) begin
      fail($sformatf("group 1 took %0d cells with a reserve of 50", run.size()));
    end
    allocate_run(0, 1'b0, 192, 4'd1, other);
    if (other.size() != 50) begin
      fail($sformatf("group 0 took %0d of the reserved 50", other.size()));
    end
    release_run(13, 4'd1, run);
    release_run(14, 4'd1, other);
    expect_free(192, "reserve test released");
    be_quota = 8'd160;
    reserve = 8'd32;

    // reuse: nine writers fill frames while nine readers read the previous ones
    for (int round = 1; round <= 3; round++) begin
      for (int s = 0; s < SOURCES; s++) begin
        fork
          automatic int source = s;
          automatic int this_round = round;
          begin
            automatic logic [7:0] frame [$];
            allocate_run(source, 1'b0, 3, 4'd1, frame);
            foreach (frame[k]) begin
              for (int w = 0; w < 16; w++) begin
                write_word(source, frame[k], w, pattern(int'(frame[k]), w, this_round + 1));
              end
            end
            fresh_frame[source] = frame;
          end
          foreach (old_frame[source][k]) begin
            for (int w = 0; w < 16; w++) begin
              read_word((source + 3) % SOURCES, old_frame[source][k], w);
            end
          end
        join_none
      end
      wait fork;
      wait_responses();
      for (int s = 0; s < SOURCES; s++) begin
        run = old_frame[s];
        release_run(SOURCES + s, 4'd1, run);
        old_frame[s] = fresh_frame[s];
        fresh_frame[s].delete();
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      foreach (old_frame[s][k]) begin
        release_cell(s, old_frame[s][k]);
        held[old_frame[s][k]] = 1'b0;
      end
    end
    expect_free(192, "reuse test released");

    // allocations racing single releases never hand out a held cell
    taken = 0;
    allocators_left = 0;
    for (int a = 0; a < 3; a++) begin
      fork
        automatic int source = a;
        begin
          allocators_left++;
          for (int n = 0; n < 200; n++) begin
            automatic logic granted;
            automatic logic [7:0] fresh;
            allocate(source, 1'b0, 1'b0, 8'd0, 4'd1, granted, fresh);
            if (granted) begin
              if (held[fresh]) begin
                fail($sformatf("cell %0d handed out while held", fresh));
              end
              held[fresh] = 1'b1;
              pool.push_back(fresh);
              taken++;
            end
          end
          allocators_left--;
        end
      join_none
    end
    for (int r = 0; r < 2; r++) begin
      fork
        automatic int source = r + 3;
        begin
          @(negedge clk);
          while (allocators_left != 0) begin
            if (pool.size() != 0) begin
              automatic int pick;
              automatic logic [7:0] victim;
              pick = $urandom_range(pool.size() - 1);
              victim = pool[pick];
              pool.delete(pick);
              release_cell(source, victim);
              held[victim] = 1'b0;
            end else begin
              @(negedge clk);
            end
          end
        end
      join_none
    end
    wait fork;
    while (pool.size() != 0) begin
      logic [7:0] victim;
      victim = pool.pop_front();
      release_cell(5, victim);
      held[victim] = 1'b0;
    end
    if (taken < 300) begin
      fail($sformatf("only %0d of 600 racing allocations granted", taken));
    end
    expect_free(192, "racing test released");

    // chain walks and single releases on the same cells at once
    allocate_run(0, 1'b0, 48, 4'd2, run);
    for (int j = 0; j < 2; j++) begin
      fork
        automatic int chunk = j;
        release_chain(SOURCES + chunk, run[24 * chunk], 24, 4'd1);
      join_none
    end
    for (int r = 0; r < 3; r++) begin
      fork
        automatic int source = r;
        begin
          automatic int k = source;
          while (k < 48) begin
            release_cell(source, run[k]);
            k += 3;
          end
        end
      join_none
    end
    wait fork;
    foreach (run[k]) begin
      held[run[k]] = 1'b0;
    end
    run.delete();
    expect_free(192, "chain walks beside single releases");

    // a host writing in every cycle leaves the readers of its bank their reads,
    // and a port writing beside them keeps its turn
    allocate_run(0, 1'b0, 40, 4'd1, run);
    for (int k = 1; k < run.size(); k++) begin
      if (run[k][7:5] == run[0][7:5]) begin
        cell_number = run[1];
        run[1] = run[k];
        run[k] = cell_number;
        break;
      end
    end
    if (run[0][7:5] != run[1][7:5]) begin
      fail("bank test cells in two banks");
    end
    for (int w = 0; w < 16; w++) begin
      write_word(1, run[0], w, pattern(int'(run[0]), w, 7));
    end
    host_writing = 1'b1;
    fork
      begin
        int word;
        word = 0;
        while (host_writing) begin
          write_word(HOST, run[1], word, pattern(int'(run[1]), word, 8));
          host_words++;
          word = (word + 1) % 16;
        end
      end
      begin
        for (int r = 0; r < PORTS; r++) begin
          fork
            automatic int reader = r;
            for (int w = 0; w < 16; w++) begin
              automatic int asked;
              asked = cycle;
              read_word(reader, run[0], (w + reader) % 16);
              read_wait_max = (cycle - asked > read_wait_max) ? cycle - asked : read_wait_max;
            end
          join_none
        end
        // the same words again, at the ports' summed line rate
        fork
          for (int n = 0; n < 48; n++) begin
            automatic int asked;
            asked = cycle;
            write_word(2, run[0], n % 16, pattern(int'(run[0]), n % 16, 7));
            if (cycle - asked > 1) begin
              fail($sformatf("port write waited %0d cycles beside the host", cycle - asked));
            end
            settle(2);
          end
        join_none
        wait fork;
        if (read_wait_max > 2 * PORTS) begin
          fail($sformatf("a read waited %0d cycles beside host writes", read_wait_max));
        end
        $display("longest read wait beside host writes %0d cycles", read_wait_max);
        host_words = 0;
        settle(40);
        host_writing = 1'b0;
      end
    join
    if (host_words < 30) begin
      fail($sformatf("host wrote %0d words in 40 free cycles", host_words));
    end
    for (int w = 0; w < 16; w++) begin
      read_word(w % SOURCES, run[1], w);
    end
    wait_responses();
    foreach (run[k]) begin
      release_cell(k % SOURCES, run[k]);
      held[run[k]] = 1'b0;
    end
    run.delete();
    expect_free(192, "bank test released");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL (timeout)");
    $finish;
  end

endmodule
