// Self-checking testbench of rme_bank at its own ports
module rme_bank_tb;
  import rme_pkg::*;
  import rme_bank_tb_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 scan_in = 1'b0;
  logic                 scan_out;

  logic                 lk_valid = 1'b0;
  logic [PAGE_W-1:0]    lk_page = '0;
  logic [LINE_W-1:0]    lk_line = '0;
  logic                 lk_write = 1'b0;

  logic                 up_valid = 1'b0;
  logic [2:0]           up_op = '0;
  logic [PAGE_W-1:0]    up_page = '0;
  logic [1:0]           up_wr_pe = '0;
  logic                 up_pe_valid = 1'b0;
  logic [PE_W-1:0]      up_entry = '0;
  logic                 up_wr_lm = 1'b0;
  logic                 up_lm_valid = 1'b0;
  logic [LINES-1:0]     up_map = '0;
  logic [FRAME_W-1:0]   up_frame = '0;
  logic [RSEQ_W-1:0]    up_seq = '0;
  logic [WSEQ_W-1:0]    up_wseq = '0;
  logic [1:0]           up_inject = '0;
  logic                 up_inject_lm = 1'b0;

  logic                 rs_valid;
  logic                 rs_echo;
  logic                 rs_resolved;
  logic [1:0]           rs_status;
  logic                 rs_target;
  logic [FPAGE_W-1:0]   rs_base;
  logic [2:0]           rs_kind;
  logic                 rs_way;
  logic                 rs_hit;
  logic                 rs_ok;
  logic                 rs_alloc;
  logic [WSEQ_W-1:0]    rs_wseq;
  logic [RSEQ_W-1:0]    rs_seq;
  logic [2:0]           rs_scrub;

  logic                 st_ready;
  logic                 st_fenced;
  logic                 st_ecc_single;
  logic                 st_ecc_double;

  rme_bank dut (.*);

  // clock, cycle count and watchdog
  real             period_ns;
  longint unsigned cycle = 0;
  longint unsigned cycle_limit = 60000;
  int              error_count = 0;
  string           test;
  int              seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == cycle_limit) begin
      error($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
      finish();
    end
  end

  function automatic void error(string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count == 10)
      finish();
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  // Checks of the test's own plan, so a test cannot drift into a weaker case
  function automatic void require(bit condition, string text);
    if (!condition)
      error({"test plan: ", text});
  endfunction

  // Expected views, four cycles after the item drives the ports
  localparam int RESULT_DELAY = 4;

  bank_model  model = new();
  bank_view_t expect_view[8];
  bank_view_t expect_care[8];
  bit         expect_item[8];
  string      expect_what[8];
  bit         fenced_now = 0;
  bit         fenced_model = 0;
  bit         checking = 0;
  bit         ready_held = 0;
  bank_view_t last_view;

  // The crossbar holds each field between items, so a lookup meets the last
  // update's fields. The random run scrambles them instead, because the bank
  // must ignore every field of a port whose valid is low.
  bit         hold_fields = 1;

  // item counts for the summary
  int kind_count[8];
  int ok_count = 0;
  int alloc_count = 0;
  int fence_count = 0;
  int error_views = 0;

  function automatic void post(bank_view_t view, bank_view_t care, string what);
    int slot;
    kind_count[view.kind]++;
    ok_count += int'(view.ok);
    alloc_count += int'(view.alloc);
    fence_count += int'(view.fenced && !fenced_model);
    fenced_model = view.fenced;
    error_views += int'(view.ecc_single || view.ecc_double);
    slot = int'((cycle + RESULT_DELAY) % 8);
    expect_view[slot] = view;
    expect_care[slot] = care;
    expect_item[slot] = 1;
    expect_what[slot] = what;
  endfunction

  function automatic void compare_field(string what, string field, logic [31:0] actual, logic [31:0] expected,
                                        logic [31:0] care);
    if (((actual ^ expected) & care) != 0)
      error($sformatf("%s: %s is %0h, expected %0h", what, field, actual, expected));
  endfunction

  function automatic void compare(bank_view_t actual, bank_view_t expected, bank_view_t care, string what);
    compare_field(what, "rs_valid", 32'(actual.valid), 32'(expected.valid), 32'(care.valid));
    compare_field(what, "rs_echo", 32'(actual.echo), 32'(expected.echo), 32'(care.echo));
    compare_field(what, "rs_resolved", 32'(actual.resolved), 32'(expected.resolved), 32'(care.resolved));
    compare_field(what, "rs_status", 32'(actual.status), 32'(expected.status), 32'(care.status));
    compare_field(what, "rs_target", 32'(actual.target), 32'(expected.target), 32'(care.target));
    compare_field(what, "rs_base", 32'(actual.base), 32'(expected.base), 32'(care.base));
    if (((actual.kind ^ expected.kind) & care.kind) != 0)
      error($sformatf("%s: rs_kind is %s, expected %s", what, kind_name(actual.kind), kind_name(expected.kind)));
    compare_field(what, "rs_way", 32'(actual.way), 32'(expected.way), 32'(care.way));
    compare_field(what, "rs_hit", 32'(actual.hit), 32'(expected.hit), 32'(care.hit));
    compare_field(what, "rs_ok", 32'(actual.ok), 32'(expected.ok), 32'(care.ok));
    compare_field(what, "rs_alloc", 32'(actual.alloc), 32'(expected.alloc), 32'(care.alloc));
    compare_field(what, "rs_wseq", 32'(actual.wseq), 32'(expected.wseq), 32'(care.wseq));
    compare_field(what, "rs_seq", 32'(actual.seq), 32'(expected.seq), 32'(care.seq));
    compare_field(what, "rs_scrub", 32'(actual.scrub), 32'(expected.scrub), 32'(care.scrub));
    compare_field(what, "st_fenced", 32'(actual.fenced), 32'(expected.fenced), 32'(care.fenced));
    compare_field(what, "st_ecc_single", 32'(actual.ecc_single), 32'(expected.ecc_single), 32'(care.ecc_single));
    compare_field(what, "st_ecc_double", 32'(actual.ecc_double), 32'(expected.ecc_double), 32'(care.ecc_double));
  endfunction

  // output check in every cycle
  always @(negedge clk) begin
    int         slot;
    bank_view_t actual;
    bank_view_t idle_view;

    slot = int'(cycle % 8);
    actual = {rs_valid, rs_echo, rs_resolved, rs_status, rs_target, rs_base, rs_kind, rs_way, rs_hit, rs_ok,
              rs_alloc, rs_wseq, rs_seq, rs_scrub, st_fenced, st_ecc_single, st_ecc_double};
    if (checking) begin
      if (expect_item[slot]) begin
        compare(actual, expect_view[slot], expect_care[slot], expect_what[slot]);
        fenced_now = expect_view[slot].fenced;
        expect_item[slot] = 0;
      end else begin
        idle_view = '0;
        idle_view.fenced = fenced_now;
        compare(actual, idle_view, '1, "cycle without an item");
      end
    end
    if (ready_held && st_ready !== 1'b1)
      error("st_ready fell without a reset");
  end

  // drivers, one item per cycle
  function automatic void scramble_lookup();
    lk_page = PAGE_W'($urandom());
    lk_line = LINE_W'($urandom());
    lk_write = 1'($urandom());
  endfunction

  function automatic void scramble_update();
    up_op = 3'($urandom());
    up_page = PAGE_W'($urandom());
    up_wr_pe = 2'($urandom());
    up_pe_valid = 1'($urandom());
    up_entry = PE_W'($urandom());
    up_wr_lm = 1'($urandom());
    up_lm_valid = 1'($urandom());
    up_map = {$urandom(), $urandom()};
    up_frame = FRAME_W'($urandom());
    up_seq = RSEQ_W'($urandom());
    up_wseq = WSEQ_W'($urandom());
    up_inject = 2'($urandom());
    up_inject_lm = 1'($urandom());
  endfunction

  task automatic idle(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      lk_valid = 1'b0;
      up_valid = 1'b0;
      if (!hold_fields) begin
        scramble_lookup();
        scramble_update();
      end
    end
  endtask

  task automatic lookup(logic [PAGE_W-1:0] page, int line, bit write);
    bank_view_t view;
    bank_view_t care;
    @(negedge clk);
    lk_valid = 1'b1;
    lk_page = page;
    lk_line = LINE_W'(line);
    lk_write = write;
    up_valid = 1'b0;
    if (hold_fields)
      up_page = page;
    else
      scramble_update();
    model.lookup(page, LINE_W'(line), write, view, care);
    last_view = view;
    post(view, care, $sformatf("%s of page %h line %0d", write ? "write" : "read", page, line));
  endtask

  task automatic read(logic [PAGE_W-1:0] page, int line);
    lookup(page, line, 0);
  endtask

  task automatic write(logic [PAGE_W-1:0] page, int line);
    lookup(page, line, 1);
  endtask

  task automatic update(update_t item);
    bank_view_t view;
    bank_view_t care;
    @(negedge clk);
    up_valid = 1'b1;
    {up_op, up_page, up_wr_pe, up_pe_valid, up_entry, up_wr_lm, up_lm_valid, up_map, up_frame, up_seq,
     up_wseq, up_inject, up_inject_lm} = item;
    lk_valid = 1'b0;
    if (hold_fields)
      lk_page = item.page;
    else
      scramble_lookup();
    model.update(item, view, care);
    post(view, care, $sformatf("%s of page %h", op_name(item.op), item.page));
  endtask

  // reset at its minimum length, then the sweep
  task automatic reset_bank(int length = 8);
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    lk_valid = 1'b0;
    up_valid = 1'b0;
    checking = 0;
    ready_held = 0;
    repeat (length - 1)
      @(negedge clk);

    // Items in flight may still leave in the first cycles of the reset, so
    // the outputs are checked only from the bank's reset stage and E2 to E5 on.
    for (int slot = 0; slot < 8; slot++)
      expect_item[slot] = 0;
    fenced_now = 0;
    fenced_model = 0;
    model.clear();
    checking = 1;
    @(negedge clk);
    rst_n = 1'b1;
    if (st_ready !== 1'b0)
      error("st_ready is high at the end of the reset");

    // the sweep writes one set per cycle
    waited = 0;
    while (st_ready !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (waited < SWEEP_SETS || waited > SWEEP_SETS + 7)
      error($sformatf("st_ready rose %0d cycles after rst_n, expected %0d to %0d", waited, SWEEP_SETS,
                      SWEEP_SETS + 7));
    else
      note($sformatf("st_ready rose %0d cycles after rst_n", waited));
    ready_held = 1;
  endtask

  // updates as the walk engine builds them
  function automatic update_t new_update(logic [2:0] op, logic [PAGE_W-1:0] page);
    update_t item;
    item = '0;
    item.op = op;
    item.page = page;
    return item;
  endfunction

  task automatic fill_way(logic [PAGE_W-1:0] page, int way, logic [PE_W-1:0] entry, logic [1:0] inject = 0);
    update_t item;
    item = new_update(PT_NONE, page);
    item.wr_pe = 2'b01 << way;
    item.pe_valid = 1'b1;
    item.entry = entry;
    item.inject = inject;
    update(item);
  endtask

  task automatic fill_split(logic [PAGE_W-1:0] page, int way, logic [FPAGE_W-1:0] flash, logic [FRAME_W-1:0] frame,
                            logic [LINES-1:0] map);
    update_t item;
    item = new_update(PT_NONE, page);
    item.wr_pe = 2'b01 << way;
    item.pe_valid = 1'b1;
    item.entry = page_entry(1, 1, flash);
    item.wr_lm = 1'b1;
    item.lm_valid = 1'b1;
    item.map = map;
    item.frame = frame;
    update(item);
  endtask

  task automatic fill_map(logic [PAGE_W-1:0] page, logic [FRAME_W-1:0] frame, logic [LINES-1:0] map,
                          logic [1:0] inject = 0);
    update_t item;
    item = new_update(PT_NONE, page);
    item.wr_lm = 1'b1;
    item.lm_valid = 1'b1;
    item.map = map;
    item.frame = frame;
    item.inject = inject;
    item.inject_lm = inject != 0;
    update(item);
  endtask

  task automatic scrub_words(logic [PAGE_W-1:0] page, logic [1:0] ways, bit line_map);
    update_t item;
    item = new_update(PT_NONE, page);
    item.wr_pe = ways;
    item.wr_lm = line_map;
    update(item);
  endtask

  task automatic open(logic [PAGE_W-1:0] page, bit merge, logic [PE_W-1:0] entry, logic [FRAME_W-1:0] frame,
                      logic [LINES-1:0] map, bit last_entry = 0);
    update_t item;
    item = new_update(merge ? PT_OPEN_MERGE : PT_OPEN_SPLIT, page);
    item.entry = entry;
    item.frame = frame;
    item.map = map;
    item.seq = RSEQ_W'(last_entry);
    update(item);
  endtask

  task automatic commit(logic [PAGE_W-1:0] page, logic [WSEQ_W-1:0] wseq, logic [PE_W-1:0] entry,
                        logic [FRAME_W-1:0] frame, logic [LINES-1:0] map, logic [1:0] ways = 0, bit line_map = 0);
    update_t item;
    item = new_update(PT_COMMIT, page);
    item.entry = entry;
    item.frame = frame;
    item.map = map;
    item.wseq = wseq;
    item.wr_pe = ways;
    item.pe_valid = 1'b1;
    item.wr_lm = line_map;
    item.lm_valid = entry[PE_SPLIT];
    update(item);
  endtask

  task automatic retire(logic [PAGE_W-1:0] page, logic [RSEQ_W-1:0] seq, logic [WSEQ_W-1:0] wseq);
    update_t item;
    item = new_update(PT_RETIRE, page);
    item.seq = seq;
    item.wseq = wseq;
    update(item);
  endtask

  task automatic unfence(logic [WSEQ_W-1:0] count);
    update_t item;
    item = new_update(PT_UNFENCE, PAGE_W'($urandom()));
    item.wseq = count;
    update(item);
  endtask

  function automatic int entry_of(logic [PAGE_W-1:0] page);
    int index;
    index = model.find(page);
    require(index >= 0, $sformatf("page %h has no pending entry", page));
    return index < 0 ? 0 : index;
  endfunction

  function automatic logic [WSEQ_W-1:0] waits_of(logic [PAGE_W-1:0] page);
    return model.entries[entry_of(page)].waits;
  endfunction

  function automatic logic [RSEQ_W-1:0] seq_of(logic [PAGE_W-1:0] page);
    return model.entries[entry_of(page)].seq;
  endfunction

  function automatic void require_free(int count, string when);
    require(model.free_count() == count, $sformatf("%0d free entries %s, planned %0d", model.free_count(), when,
                                                     count));
  endfunction

  // Pages of one test, each in its own set. Lines 0 to 15 of a split page are
  // in its frame, so line_in and line_out name one line of each kind.
  localparam int PAGES = 20;

  function automatic logic [PAGE_W-1:0] page_at(int index, int salt = 0);
    logic [CTAG_W-1:0] tag;
    tag = CTAG_W'(32'h5A3C1 + index * 32'h1F3 + salt * 32'h2B047);
    return {tag, SET_W'(index * 37 + salt * 11 + 5)};
  endfunction

  function automatic logic [FPAGE_W-1:0] flash_at(int index, int salt = 0);
    return FPAGE_W'(32'h0123_4000 + index * 32'h10_0101 + salt * 32'h0202_0001);
  endfunction

  function automatic logic [FRAME_W-1:0] frame_at(int index, int salt = 0);
    return FRAME_W'(32'h0A5_0000 + index * 32'h3_0011 + salt * 32'h40_0007);
  endfunction

  function automatic logic [LINES-1:0] map_at(int index);
    return {16'h0, 32'(index) * 32'h9E37_79B9, 16'hFFFF};
  endfunction

  function automatic int line_in(int index);
    return index % 16;
  endfunction

  function automatic int line_out(int index);
    return 48 + index % 16;
  endfunction

  // every pending entry through its operations
  task automatic run_table();
    logic [PAGE_W-1:0] page[PAGES];
    logic [PE_W-1:0]   split_entry[PAGES];
    logic [LINES-1:0]  grown_map[PAGES];
    logic [WSEQ_W-1:0] waits;

    for (int i = 0; i < PAGES; i++) begin
      page[i] = page_at(i);
      split_entry[i] = page_entry(1, 1, flash_at(i));
      grown_map[i] = map_at(i) | (LINES'(1) << line_out(i));
      fill_split(page[i], i % 2, flash_at(i), frame_at(i), map_at(i));
    end
    for (int i = 0; i < PAGES; i++) begin
      read(page[i], line_in(i));
      read(page[i], line_out(i));
      write(page[i], line_in(i));
    end

    note("split opens to a full table");
    for (int i = 0; i < PT_DEPTH - 1; i++)
      open(page[i], 0, split_entry[i], frame_at(i), map_at(i));
    require_free(1, "after fifteen opens");
    open(page[15], 0, split_entry[15], frame_at(15), map_at(15));
    require_free(1, "after an open without up_seq bit 0");
    open(page[15], 0, split_entry[15], frame_at(15), map_at(15), 1);
    require_free(0, "after the last entry's open");
    open(page[16], 0, split_entry[16], frame_at(16), map_at(16), 1);
    open(page[16], 1, split_entry[16], frame_at(16), map_at(16), 1);

    // a change with no room fences the bank
    write(page[17], line_out(17));
    read(page[18], line_in(18));
    write(page[19], line_out(19));
    read(page[16], 0);
    read(page_at(0, 3), 1);
    require(model.fenced && model.fenced_hits == 3, "three fenced hits");
    unfence(2);
    unfence(3);
    require(!model.fenced, "the fence is lifted");

    update(new_update(PT_DRAIN, page[3]));
    read(page[3], line_in(3));
    read(page[17], line_in(17));

    note("waits and refused commits on every entry");
    for (int i = 0; i < PT_DEPTH; i++) begin
      read(page[i], line_in(i));
      write(page[i], line_out(i));
    end
    for (int i = 0; i < PT_DEPTH; i++)
      commit(page[i], waits_of(page[i]) + 1, split_entry[i], frame_at(i), map_at(i));
    for (int i = 0; i < PT_DEPTH; i++)
      read(page[i], line_in(i));
    for (int i = 0; i < PT_DEPTH; i++)
      commit(page[i], waits_of(page[i]) - 1, split_entry[i], frame_at(i), map_at(i));
    for (int i = 0; i < PT_DEPTH; i++)
      read(page[i], 20 + i);

    note("clean commits and forwarding");
    for (int i = 0; i < PT_DEPTH; i++)
      commit(page[i], waits_of(page[i]), split_entry[i], frame_at(i), map_at(i), 2'b01 << (i % 2), 1);
    for (int i = 0; i < PT_DEPTH; i++) begin
      require(model.entries[entry_of(page[i])].state == PS_COMMITTED, "committed");
      read(page[i], line_in(i));
      read(page[i], line_out(i));
      write(page[i], line_in(i));
    end
    for (int i = 0; i < PT_DEPTH; i++) begin
      write(page[i], line_out(i));
      write(page[i], line_out(i));
      read(page[i], line_out(i));
      read(page[i], line_out(i) - 1);
    end

    note("refused retires keep every entry");
    for (int i = 0; i < PT_DEPTH; i++)
      retire(page[i], seq_of(page[i]) + 1 + RSEQ_W'(i % 15), waits_of(page[i]));
    for (int i = 0; i < PT_DEPTH; i++)
      read(page[i], line_out(i));
    for (int i = 0; i < PT_DEPTH; i++)
      retire(page[i], seq_of(page[i]), waits_of(page[i]) + 1);
    for (int i = 0; i < PT_DEPTH; i++)
      write(page[i], line_out(i));
    for (int i = 0; i < PT_DEPTH; i++)
      retire(page[i], seq_of(page[i]), waits_of(page[i]) - 1 - WSEQ_W'(i % 3));
    for (int i = 0; i < PT_DEPTH; i++)
      read(page[i], line_out(i));
    require_free(0, "after the refused retires");

    note("sequence numbers through a wrap");
    for (int i = 0; i < PT_DEPTH; i++)
      commit(page[i], waits_of(page[i]), split_entry[i], frame_at(i), grown_map[i], 2'b01 << (i % 2), 1);
    for (int i = 0; i < PT_DEPTH; i++) begin
      read(page[i], line_out(i));
      write(page[i], line_out(i));
    end
    for (int round = 0; round < 14; round++)
      for (int i = 0; i < PT_DEPTH; i++)
        commit(page[i], waits_of(page[i]), split_entry[i], frame_at(i), grown_map[i]);
    for (int i = 0; i < PT_DEPTH; i++)
      retire(page[i], seq_of(page[i]), waits_of(page[i]));
    require_free(PT_DEPTH, "after the retires");
    for (int i = 0; i < PT_DEPTH; i++) begin
      read(page[i], line_out(i));
      write(page[i], line_out(i));
      read(page[i], 17 + i);
    end

    note("merge opens to a full table");
    for (int i = 0; i < PT_DEPTH; i++)
      open(page[i], 1, split_entry[i], frame_at(i), grown_map[i], i == PT_DEPTH - 1);
    require_free(0, "after the merge opens");
    for (int i = 0; i < PT_DEPTH; i++) begin
      read(page[i], line_in(i));
      read(page[i], 40);
      write(page[i], line_in(i));
      read(page[i], line_in(i));
    end
    for (int i = 0; i < PT_DEPTH; i++) begin
      waits = waits_of(page[i]);
      commit(page[i], waits, page_entry(1, 0, flash_at(i, 1)), '0, '0, 2'b01 << (i % 2), 1);
    end
    for (int i = 0; i < PT_DEPTH; i++) begin
      read(page[i], line_in(i));
      write(page[i], line_in(i));
      write(page[i], 40);
    end

    note("opens of entries in use");
    for (int i = 0; i < PT_DEPTH; i++)
      open(page[i], i % 2, split_entry[i], frame_at(i, 2), map_at(i));
    for (int i = 0; i < PT_DEPTH; i++) begin
      read(page[i], line_in(i));
      read(page[i], line_out(i));
      read(page[i], 40);
    end
    for (int i = 0; i < PT_DEPTH; i++)
      retire(page[i], seq_of(page[i]) ^ 4'b0100, waits_of(page[i]));
    for (int i = 0; i < PT_DEPTH; i++)
      read(page[i], 40);
    for (int i = 0; i < PT_DEPTH; i++)
      retire(page[i], seq_of(page[i]), waits_of(page[i]));
    require_free(PT_DEPTH, "at the end");
    for (int i = 0; i < PT_DEPTH; i++)
      read(page[i], 40);
    idle(8);
  endtask

  // hold entries, the fence and its count
  task automatic run_fence();
    logic [PAGE_W-1:0] page[PAGES];
    logic [PAGE_W-1:0] other[4];

    for (int i = 0; i < PAGES; i++) begin
      page[i] = page_at(i, 1);
      fill_way(page[i], (i / 3) % 2, page_entry(1, 0, flash_at(i, 1)));
    end
    for (int i = 0; i < 4; i++) begin
      other[i] = page_at(i, 2);
      fill_split(other[i], i % 2, flash_at(i, 2), frame_at(i, 2), map_at(i));
    end

    note("hold entries to the limit");
    for (int i = 0; i < PT_DEPTH - 2; i++)
      write(page[i], i);
    require_free(2, "after the hold entries");
    write(page[14], 14);
    require(model.fenced, "the change with two free entries fences");
    for (int i = 0; i < PT_DEPTH - 2; i++) begin
      read(page[i], i);
      read(page[i], i + 1);
      write(page[i], i + 2);
    end
    write(page[15], 3);
    read(page[14], 14);
    read(page_at(30, 1), 0);
    write(page_at(31, 1), 0);

    note("fenced hits through a wrap of the count");
    for (int i = 0; i < 300; i++)
      lookup(other[i % 4], i % 64, i % 3 == 0);
    require(model.fenced_hits == 8'((2 + 300) % 256), "fenced hits counted");
    unfence(model.fenced_hits - 1);
    unfence(model.fenced_hits + 1);
    unfence(model.fenced_hits ^ 8'h80);
    read(other[0], 0);
    unfence(model.fenced_hits);
    require(!model.fenced, "the fence is lifted");
    for (int i = 0; i < 4; i++) begin
      read(other[i], line_in(i));
      read(other[i], line_out(i));
      write(other[i], line_in(i));
    end
    write(page[16], 0);
    require(model.fenced, "a change with two free entries fences again");
    read(other[1], 0);
    write(other[2], 0);
    unfence(2);

    note("hold entries refuse wrong retires");
    for (int i = 0; i < PT_DEPTH - 2; i++)
      retire(page[i], 1 + RSEQ_W'(i), waits_of(page[i]));
    for (int i = 0; i < PT_DEPTH - 2; i++)
      write(page[i], i);
    for (int i = 0; i < PT_DEPTH - 2; i++)
      retire(page[i], 0, waits_of(page[i]) + 1);
    for (int i = 0; i < PT_DEPTH - 2; i++)
      read(page[i], i);
    retire(page[0], 0, waits_of(page[0]));
    require_free(3, "after one hold retired");
    write(page[17], 17);
    require_free(2, "after a hold in the freed entry");

    note("opens of hold entries");
    for (int i = 0; i < PAGES; i++)
      if (model.find(page[i]) >= 0 || i == 0)
        open(page[i], 0, page_entry(1, 1, flash_at(i, 1)), frame_at(i, 1), map_at(i));
    require_free(1, "after the opens");
    open(page[18], 0, page_entry(1, 1, flash_at(18, 1)), frame_at(18, 1), map_at(18));
    open(page[18], 0, page_entry(1, 1, flash_at(18, 1)), frame_at(18, 1), map_at(18), 1);
    require_free(0, "after the last entry's open");
    for (int i = 0; i < PAGES; i++) begin
      read(page[i], i);
      read(page[i], line_in(i + 1));
      read(page[i], line_out(i));
    end
    for (int i = 0; i < PAGES; i++)
      if (model.find(page[i]) >= 0)
        commit(page[i], waits_of(page[i]), page_entry(1, 1, flash_at(i, 1)), frame_at(i, 1),
               map_at(i) | (LINES'(1) << i), 2'b01 << ((i / 3) % 2), 1);
    for (int i = 0; i < PAGES; i++)
      if (model.find(page[i]) >= 0) begin
        require(seq_of(page[i]) == 1, "one commit");
        read(page[i], i);
        write(page[i], line_out(i));
      end
    for (int i = 0; i < PAGES; i++)
      if (model.find(page[i]) >= 0)
        retire(page[i], 0, waits_of(page[i]));
    for (int i = 0; i < PAGES; i++)
      if (model.find(page[i]) >= 0)
        read(page[i], line_out(i));
    for (int i = 0; i < PAGES; i++)
      if (model.find(page[i]) >= 0)
        commit(page[i], waits_of(page[i]), page_entry(1, 1, flash_at(i, 1)), frame_at(i, 1),
               map_at(i) | (LINES'(1) << i) | (LINES'(1) << line_out(i)), 2'b01 << ((i / 3) % 2), 1);
    for (int i = 0; i < PAGES; i++)
      if (model.find(page[i]) >= 0)
        retire(page[i], seq_of(page[i]), waits_of(page[i]));
    require_free(PT_DEPTH, "at the end");
    for (int i = 0; i < PAGES; i++) begin
      read(page[i], i);
      write(page[i], line_out(i));
    end
    idle(8);
  endtask

  // cache words, LRU, line maps and ECC
  task automatic run_cache();
    logic [PAGE_W-1:0] first;
    logic [PAGE_W-1:0] second;
    logic [PAGE_W-1:0] third;
    logic [LINES-1:0]  map;

    note("both ways and the LRU bit of every set");
    for (int set = 0; set < SWEEP_SETS; set++) begin
      first = {CTAG_W'(32'hA0001 + set * 32'h1111), SET_W'(set)};
      second = {~first[PAGE_W-1:SET_W], SET_W'(set)};
      third = {first[PAGE_W-1:SET_W] ^ CTAG_W'(32'h8_0421), SET_W'(set)};
      read(first, set % 64);
      fill_way(second, 1, page_entry(1, 0, FPAGE_W'(32'h1555_0000 ^ (set << 9) ^ set)));
      read(first, 1);
      fill_way(first, 0, page_entry(1, 0, FPAGE_W'(32'h0AAA_0000 ^ (set << 13) ^ (set << 1))));
      read(first, set % 64);
      read(third, 2);
      read(second, 63 - set % 64);
      read(third, 3);
      write(third, 4);
      read(first, 5);
      read(third, 6);
    end

    note("line maps of every set");
    for (int set = 0; set < SWEEP_SETS; set++) begin
      first = {CTAG_W'(32'hA0001 + set * 32'h1111), SET_W'(set)};
      map = {$urandom(), $urandom()};
      map[set % 64] = 1'b1;
      map[(set + 32) % 64] = 1'b0;
      fill_split(first, 0, FPAGE_W'(set * 32'h0101_0101), FRAME_W'(~(set * 32'h0041_0041)), map);
      read(first, set % 64);
      read(first, (set + 32) % 64);
      write(first, set % 64);
    end

    note("partial misses, unmapped pages and changes");
    for (int i = 0; i < 8; i++) begin
      first = page_at(i, 4);
      second = {~first[PAGE_W-1:SET_W], first[SET_W-1:0]};
      fill_split(first, i % 2, flash_at(i, 4), frame_at(i, 4), map_at(i));
      read(first, line_in(i));
      fill_map(second, frame_at(i, 5), '1);
      read(first, line_in(i));
      write(first, line_out(i));
      read(second, 0);
      fill_way(second, 1 - i % 2, page_entry(0, i % 2, flash_at(i, 5)));
      read(second, 0);
      write(second, 1);
      fill_map(first, frame_at(i, 4), map_at(i));
      write(first, line_out(i));
      read(first, line_out(i));
      read(first, line_out(i) + 1);
      retire(first, 0, waits_of(first));
      scrub_words(first, 2'b00, 1);
      read(first, line_in(i));
      write(first, line_in(i));
      fill_map(first, frame_at(i, 4), '0);
      write(first, line_in(i));
      retire(first, 0, waits_of(first));
      fill_way(first, i % 2, page_entry(1, 0, flash_at(i, 6)));
      write(first, 9);
      write(first, 9);
      retire(first, 0, waits_of(first));
      require_free(PT_DEPTH, "after the changes");
    end

    note("single and double errors in every word");
    for (int i = 0; i < 6; i++) begin
      first = page_at(i, 6);
      second = {first[PAGE_W-1:SET_W] ^ CTAG_W'(32'h33), first[SET_W-1:0]};
      fill_way(first, i % 2, page_entry(1, 1, flash_at(i, 6)), 1);
      fill_way(second, 1 - i % 2, page_entry(1, 0, flash_at(i, 7)), 2);
      fill_map(first, frame_at(i, 6), 64'h3, i % 3 == 2 ? 2 : 1);
      read(first, 0);
      read(first, 1);
      read(first, 2);
      read(second, 0);
      write(second, 5);
      read(first, 0);
      scrub_words(second, 2'b01 << (1 - i % 2), 0);
      read(first, 0);
      read(second, 0);
      scrub_words(first, 2'b00, 1);
      read(first, 0);
      scrub_words(first, 2'b01 << (i % 2), 0);
      read(first, 0);
      read(second, 1);
    end

    note("errors in both ways at once and under a pending entry");
    for (int i = 0; i < 4; i++) begin
      update_t item;
      first = page_at(i, 8);
      item = new_update(PT_NONE, first);
      item.wr_pe = 2'b11;
      item.pe_valid = 1'b1;
      item.entry = page_entry(1, 0, flash_at(i, 8));
      item.inject = 2;
      update(item);
      read(first, 4);
      write(first, 4);
      open(first, 0, page_entry(1, 1, flash_at(i, 9)), frame_at(i, 9), map_at(i));
      read(first, 5);
      commit(first, waits_of(first), page_entry(1, 1, flash_at(i, 9)), frame_at(i, 9), map_at(i));
      read(first, line_in(i));
      read(first, line_out(i));
      write(first, line_in(i));
      retire(first, seq_of(first), waits_of(first));
      scrub_words(first, 2'b11, 1);
      read(first, line_in(i));
    end
    idle(8);
  endtask

  // resets alone and in mid-traffic
  task automatic run_reset();
    logic [PAGE_W-1:0] page[PAGES];

    for (int i = 0; i < PAGES; i++) begin
      page[i] = page_at(i, 9);
      fill_split(page[i], i % 2, flash_at(i, 9), frame_at(i, 9), map_at(i));
    end
    for (int i = 0; i < 10; i++)
      open(page[i], 0, page_entry(1, 1, flash_at(i, 9)), frame_at(i, 9), map_at(i));
    for (int i = 10; i < 15; i++)
      write(page[i], line_out(i));
    require(model.fenced, "fenced before the reset");

    note("reset with items in flight");
    for (int i = 0; i < 6; i++)
      read(page[i], i);
    reset_bank();
    for (int i = 0; i < PAGES; i++) begin
      read(page[i], line_in(i));
      write(page[i], line_out(i));
    end
    require(!model.fenced && model.free_count() == PT_DEPTH, "the reset cleared the table and the fence");
    for (int i = 0; i < PT_DEPTH; i++)
      open(page[i], 0, page_entry(1, 1, flash_at(i, 9)), frame_at(i, 9), map_at(i), i == PT_DEPTH - 1);
    require_free(0, "every entry opened after the reset");

    note("reset with every entry in use, then an item in the first cycle");
    reset_bank();
    read(page[0], 0);
    for (int i = 0; i < PAGES; i++) begin
      fill_split(page[i], 1 - i % 2, flash_at(i, 10), frame_at(i, 10), map_at(i));
      read(page[i], line_in(i));
    end
    reset_bank();
    fill_way(page[1], 0, page_entry(1, 0, flash_at(1, 11)));
    read(page[1], 1);
    read(page[2], 1);
    idle(8);
  endtask

  // Every line of every entry's wait mask, and lookups that meet the fields
  // of a refused retire. The crossbar holds the update fields between
  // updates, so a lookup right behind a retire carries its op, sequence
  // number and wait count into the table.
  task automatic run_masks();
    logic [PAGE_W-1:0] page[PT_DEPTH];
    logic [PAGE_W-1:0] stranger;
    logic [PE_W-1:0]   split_entry[PT_DEPTH];
    int                written[PT_DEPTH];

    for (int i = 0; i < PT_DEPTH; i++) begin
      page[i] = page_at(i, 12);
      split_entry[i] = page_entry(1, 1, flash_at(i, 12));
      fill_split(page[i], i % 2, flash_at(i, 12), frame_at(i, 12), map_at(i));
    end
    stranger = page_at(PT_DEPTH, 12);

    note("new splits mask every line");
    for (int i = 0; i < PT_DEPTH; i++)
      open(page[i], 0, split_entry[i], frame_at(i, 12), map_at(i), i == PT_DEPTH - 1);
    require_free(0, "after the opens");
    for (int line = 0; line < LINES; line++)
      for (int i = 0; i < PT_DEPTH; i++)
        read(page[i], line);

    note("clean commits clear every line");
    for (int i = 0; i < PT_DEPTH; i++)
      commit(page[i], waits_of(page[i]), split_entry[i], frame_at(i, 12), map_at(i));
    for (int line = 0; line < LINES; line++)
      for (int i = 0; i < PT_DEPTH; i++)
        read(page[i], line);
    for (int i = 0; i < PT_DEPTH; i++)
      retire(page[i], seq_of(page[i]), waits_of(page[i]));
    require_free(PT_DEPTH, "after the retires");

    note("hold entries mask only the written line");
    for (int i = 0; i < PT_DEPTH - 2; i++) begin
      written[i] = line_out(i);
      write(page[i], written[i]);
    end
    require_free(2, "after the hold entries");
    for (int line = 0; line < LINES; line++)
      for (int i = 0; i < PT_DEPTH - 2; i++)
        read(page[i], line);

    note("a refused retire's fields held into the next lookups");
    for (int i = 0; i < PT_DEPTH - 2; i++) begin
      retire(stranger, seq_of(page[i]), waits_of(page[i]));
      read(page[i], line_in(i));
      read(page[i], written[i]);
      read(page[i], written[i]);
    end
    for (int i = 0; i < PT_DEPTH - 2; i++) begin
      retire(page[i], seq_of(page[i]) + 1, waits_of(page[i]));
      read(page[i], written[i]);
      retire(page[i], seq_of(page[i]), waits_of(page[i]) + 1);
      read(page[i], written[i]);
    end
    require_free(2, "after the refused retires");
    for (int i = 0; i < PT_DEPTH - 2; i++)
      retire(page[i], seq_of(page[i]), waits_of(page[i]));
    require_free(PT_DEPTH, "at the end");
    for (int i = 0; i < PT_DEPTH - 2; i++)
      read(page[i], written[i]);
    idle(8);
  endtask

  // Activity at the ports, counted from the pins once the sweep has ended.
  // The outputs mean nothing before the reset has acted, and a gate-level
  // run starts them at random.
  int              port_lookups = 0;
  int              port_writes = 0;
  int              port_updates = 0;
  int              port_way_writes = 0;
  int              port_map_writes = 0;
  int              port_results = 0;
  int              port_resolved = 0;
  int              port_to_dram = 0;
  int              port_misses = 0;
  int              port_changes = 0;
  int              port_waits = 0;
  int              port_echo_ok = 0;
  longint unsigned input_toggles = 0;
  longint unsigned output_toggles = 0;
  logic [255:0]    inputs_before = '0;
  bank_view_t      outputs_before = '0;
  bit              recent_lookup[1000];
  int              recent_lookups = 0;
  int              peak_lookups = 0;

  always @(posedge clk) begin
    logic [255:0] inputs_now;
    bank_view_t   outputs_now;
    int           slot;
    bit           taken;

    inputs_now = {lk_valid, lk_page, lk_line, lk_write, up_valid, up_op, up_page, up_wr_pe, up_pe_valid, up_entry,
                  up_wr_lm, up_lm_valid, up_map, up_frame, up_seq, up_wseq, up_inject, up_inject_lm};
    outputs_now = {rs_valid, rs_echo, rs_resolved, rs_status, rs_target, rs_base, rs_kind, rs_way, rs_hit, rs_ok,
                   rs_alloc, rs_wseq, rs_seq, rs_scrub, st_fenced, st_ecc_single, st_ecc_double};
    if (ready_held) begin
      input_toggles += $countones(inputs_now ^ inputs_before);
      output_toggles += $countones(outputs_now ^ outputs_before);
    end
    inputs_before = inputs_now;
    outputs_before = outputs_now;

    taken = ready_held && lk_valid && !up_valid;
    port_lookups += int'(taken);
    port_writes += int'(taken && lk_write);
    if (ready_held && up_valid) begin
      port_updates++;
      port_way_writes += $countones(up_wr_pe);
      port_map_writes += int'(up_wr_lm);
    end
    if (ready_held && rs_valid && !rs_echo) begin
      port_results++;
      port_resolved += int'(rs_resolved);
      port_to_dram += int'(rs_resolved && rs_status == STATUS_OK && rs_target == TARGET_DRAM);
      port_misses += int'(rs_kind == REC_MISS || rs_kind == REC_MISSLM);
      port_changes += int'(rs_kind == REC_CHANGE);
      port_waits += int'(rs_kind == REC_WAIT);
    end
    port_echo_ok += int'(ready_held && rs_valid && rs_echo && rs_ok);

    slot = int'(cycle % 1000);
    recent_lookups += int'(taken) - int'(recent_lookup[slot]);
    recent_lookup[slot] = taken;
    if (recent_lookups > peak_lookups)
      peak_lookups = recent_lookups;
  end

  // Sustained traffic of one bank. A walk (a fill after a miss, or a split
  // after a change) takes three update slots, open, commit and retire, each
  // about one DRAM access after the last, as the walk engine sends them.
  typedef struct {
    logic [PAGE_W-1:0]  page;
    int                 step;
    longint unsigned    due;
    int                 way;
    logic [PE_W-1:0]    entry;
    logic [FRAME_W-1:0] frame;
    logic [LINES-1:0]   map;
    bit                 hold;
  } walk_t;

  localparam int WALK_STEP_CYCLES = 24;

  logic [PAGE_W-1:0]  work_pages[$];
  logic [PAGE_W-1:0]  held_pages[$];
  bit                 work_busy[logic [PAGE_W-1:0]];
  bit                 work_shared[logic [PAGE_W-1:0]];
  int                 work_way[logic [PAGE_W-1:0]];
  logic [PE_W-1:0]    work_entry[logic [PAGE_W-1:0]];
  logic [FRAME_W-1:0] work_frame[logic [PAGE_W-1:0]];
  logic [LINES-1:0]   work_map[logic [PAGE_W-1:0]];
  walk_t              walks[$];
  int                 cold_sets = 0;
  int                 frames_used = 0;

  function automatic logic [FRAME_W-1:0] new_frame();
    frames_used++;
    return FRAME_W'(32'h0C0_0000 + frames_used * 32'h1_0203);
  endfunction

  // Cold pages take sets that no page of the warm set uses (4k + 2, then
  // 4k + 1 and 4k + 3)
  function automatic logic [PAGE_W-1:0] cold_page();
    int offset[3] = '{2, 1, 3};
    int set;
    set = 4 * (cold_sets % 64) + offset[(cold_sets / 64) % 3];
    cold_sets++;
    return {CTAG_W'($urandom()), SET_W'(set)};
  endfunction

  function automatic int frame_line(logic [PAGE_W-1:0] page);
    int line;
    if (!work_entry[page][PE_SPLIT] || work_map[page] == '0)
      return -1;
    do
      line = $urandom_range(LINES - 1);
    while (!work_map[page][line]);
    return line;
  endfunction

  function automatic int flash_line(logic [PAGE_W-1:0] page);
    int line;
    if (work_map[page] == '1)
      return -1;
    do
      line = $urandom_range(LINES - 1);
    while (work_entry[page][PE_SPLIT] && work_map[page][line]);
    return line;
  endfunction

  function automatic void start_walk(logic [PAGE_W-1:0] page, int way, logic [PE_W-1:0] entry,
                                     logic [FRAME_W-1:0] frame, logic [LINES-1:0] map, bit hold = 0);
    walk_t walk;
    walk.page = page;
    walk.step = 0;
    walk.due = cycle + WALK_STEP_CYCLES;
    walk.way = way;
    walk.entry = entry;
    walk.frame = frame;
    walk.map = map;
    walk.hold = hold;
    work_busy[page] = 1;
    walks.push_back(walk);
  endfunction

  // a cold page, split one time in three
  task automatic miss_page(logic [PAGE_W-1:0] page, int way, bit split, bit hold = 0);
    logic [LINES-1:0] map;
    map = split ? LINES'({$urandom(), $urandom()} & {$urandom(), $urandom()}) : '0;
    read(page, $urandom_range(LINES - 1));
    require(last_view.kind == REC_MISS, $sformatf("cold page %h misses", page));
    start_walk(page, way, page_entry(1, split, FPAGE_W'($urandom())), split ? new_frame() : '0, map, hold);
  endtask

  // the oldest walk's next update
  task automatic walk_step();
    walk_t walk;
    walk = walks.pop_front();
    case (walk.step)
      0: open(walk.page, 0, walk.entry, walk.frame, walk.map);
      1: commit(walk.page, waits_of(walk.page), walk.entry, walk.frame, walk.map, 2'b01 << walk.way,
                walk.entry[PE_SPLIT]);
      default: retire(walk.page, seq_of(walk.page), waits_of(walk.page));
    endcase
    if (walk.step == 1) begin
      if (!work_entry.exists(walk.page))
        work_pages.push_back(walk.page);
      work_way[walk.page] = walk.way;
      work_entry[walk.page] = walk.entry;
      work_frame[walk.page] = walk.frame;
      work_map[walk.page] = walk.map;
      if (!work_shared.exists(walk.page))
        work_shared[walk.page] = 0;
    end
    if (walk.step == 1 && walk.hold) begin
      work_busy[walk.page] = 0;
      held_pages.push_back(walk.page);
    end else if (walk.step == 2) begin
      work_busy[walk.page] = 0;
    end else begin
      walk.step++;
      walk.due = cycle + WALK_STEP_CYCLES;
      walks.push_back(walk);
    end
  endtask

  // One item per cycle: a due walk update in the bubble, else a lookup.
  // Writes go to frame lines of split pages, as most host writes do, and a
  // few write a flash line, which opens a split.
  task automatic traffic(int count, int cold_per_mille, int change_per_mille);
    logic [PAGE_W-1:0] page;
    int                line;
    int                issued;

    issued = 0;
    while (issued < count) begin
      if (walks.size() > 0 && walks[0].due <= cycle) begin
        walk_step();
        continue;
      end
      page = work_pages[$urandom_range(work_pages.size() - 1)];
      if (work_busy[page]) begin
        idle();
        continue;
      end
      issued++;
      if ($urandom_range(999) < cold_per_mille && walks.size() < 8 && model.free_count() >= 4) begin
        miss_page(cold_page(), $urandom_range(1), $urandom_range(2) == 0);
      end else if ($urandom_range(999) < change_per_mille && !work_shared[page] && flash_line(page) >= 0
                   && model.find(page) < 0 && model.free_count() >= 4) begin
        line = flash_line(page);
        write(page, line);
        require(last_view.kind == REC_CHANGE && last_view.alloc, $sformatf("a write of page %h opens a split",
                                                                             page));
        start_walk(page, work_way[page], page_entry(1, 1, work_entry[page][PE_FPAGE_LSB +: FPAGE_W]),
                   work_entry[page][PE_SPLIT] ? work_frame[page] : new_frame(),
                   (work_entry[page][PE_SPLIT] ? work_map[page] : '0) | (LINES'(1) << line));
      end else begin
        line = frame_line(page);
        if (line >= 0 && $urandom_range(99) < 30)
          write(page, line);
        else
          read(page, $urandom_range(LINES - 1));
      end
    end
  endtask

  // the walk engine's contexts and the table's free entries bound the walks open
  task automatic make_room(int walk_limit);
    while (walks.size() >= walk_limit || model.free_count() < 4)
      if (walks[0].due <= cycle)
        walk_step();
      else
        idle();
  endtask

  task automatic finish_walks();
    while (walks.size() > 0)
      if (walks[0].due <= cycle)
        walk_step();
      else
        idle();
  endtask

  // The top's workload run, measured at u_bank0's ports, sets the floor of
  // every figure here: 3,069 lookups in 10,008 cycles, 1,000 in the busiest
  // 1,000, 8.3% writes, 97.8% resolved, 11.9% to DRAM, 54 misses, 14 changes,
  // 204 updates with 68 way and 24 line-map writes, and 9.81 input and 2.36
  // output bits toggling per cycle.
  task automatic run_workload();
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] loaded[12];
    int                line;
    real               cycles;
    real               lookups;

    note("warm 64 pages in 48 sets, 16 sets with both ways");
    for (int k = 0; k < 48; k++)
      for (int way = 0; way < (k < 16 ? 2 : 1); way++) begin
        page = {CTAG_W'($urandom()), SET_W'(4 * k)};
        work_shared[page] = k < 16;
        make_room(8);
        miss_page(page, way, way == 0 && k % 3 == 0);
      end
    finish_walks();
    require(work_pages.size() == 64, "64 pages warm");

    note("hit window at one lookup per cycle");
    traffic(5000, 5, 4);
    finish_walks();

    note("12 pages held in the pending table with their retires withheld");
    for (int i = 0; i < 12; i++) begin
      loaded[i] = cold_page();
      work_shared[loaded[i]] = 0;
      make_room(8);
      miss_page(loaded[i], i % 2, 0);
    end
    finish_walks();
    foreach (loaded[i]) begin
      line = flash_line(loaded[i]);
      write(loaded[i], line);
      require(last_view.kind == REC_CHANGE, "a write to a held page opens a split");
      start_walk(loaded[i], work_way[loaded[i]], page_entry(1, 1, work_entry[loaded[i]][PE_FPAGE_LSB +: FPAGE_W]),
                 new_frame(), LINES'(1) << line, 1);
    end
    finish_walks();
    require_free(4, "with 12 entries held");

    note("hit window with a loaded pending table");
    traffic(2500, 0, 0);
    foreach (held_pages[i])
      retire(held_pages[i], seq_of(held_pages[i]), waits_of(held_pages[i]));
    require_free(PT_DEPTH, "after the held retires");
    idle(8);

    // figures of the run, from the ports
    cycles = real'(cycle);
    lookups = real'(port_lookups);
    $display("FIGURE workload_cycles %0d", cycle);
    $display("FIGURE lookups_per_kcycle %.1f", 1000.0 * lookups / cycles);
    $display("FIGURE peak_lookups_per_kcycle %0d", peak_lookups);
    $display("FIGURE write_percent %.1f", 100.0 * port_writes / lookups);
    $display("FIGURE resolved_percent %.2f", 100.0 * port_resolved / real'(port_results));
    $display("FIGURE dram_target_percent %.1f", 100.0 * port_to_dram / lookups);
    $display("FIGURE misses %0d", port_misses);
    $display("FIGURE changes %0d", port_changes);
    $display("FIGURE updates_per_kcycle %.1f", 1000.0 * port_updates / cycles);
    $display("FIGURE way_writes %0d", port_way_writes);
    $display("FIGURE line_map_writes %0d", port_map_writes);
    $display("FIGURE input_toggles_per_cycle %.2f", real'(input_toggles) / cycles);
    $display("FIGURE output_toggles_per_cycle %.2f", real'(output_toggles) / cycles);
    note($sformatf("at the ports: %0d lookups, %0d writes, %0d resolved, %0d to DRAM", port_lookups, port_writes,
                   port_resolved, port_to_dram));
    note($sformatf("at the ports: %0d misses, %0d changes, %0d waits", port_misses, port_changes, port_waits));
    note($sformatf("at the ports: %0d updates, %0d echoes with rs_ok, %0d way writes, %0d line-map writes",
                   port_updates, port_echo_ok, port_way_writes, port_map_writes));

    require(port_results == port_lookups, "every lookup has its result");
    require(1000.0 * lookups / cycles >= 306.7, "lookup rate no lower than the top's workload");
    require(peak_lookups >= 1000, "a stretch at one lookup per cycle");
    require(100.0 * port_writes / lookups >= 8.3, "write share no lower than the top's workload");
    require(100.0 * port_resolved / real'(port_results) >= 97.78, "resolved share no lower");
    require(100.0 * port_to_dram / lookups >= 11.9, "DRAM share no lower");
    require(port_misses >= 54 && port_changes >= 14, "no fewer misses and changes");
    require(1000.0 * port_updates / cycles >= 20.4, "update rate no lower");
    require(port_way_writes >= 68 && port_map_writes >= 24, "no fewer cache writes");
    require(real'(input_toggles) / cycles >= 9.81, "input activity no lower");
    require(real'(output_toggles) / cycles >= 2.36, "output activity no lower");
  endtask

  // The way that holds the page, else either, so no page is ever in both ways
  function automatic int way_for(logic [PAGE_W-1:0] page);
    for (int w = 0; w < 2; w++)
      if (model.ways[w][page[SET_W-1:0]].valid && model.ways[w][page[SET_W-1:0]].tag == page[PAGE_W-1:SET_W])
        return w;
    return $urandom_range(1);
  endfunction

  // random items on a few crowded sets
  task automatic run_random();
    logic [PAGE_W-1:0] pool[24];
    int                count;
    int                pick;
    int                choice;
    update_t           item;
    logic [PAGE_W-1:0] page;

    hold_fields = 0;
    for (int i = 0; i < 24; i++)
      pool[i] = {CTAG_W'($urandom()), SET_W'(8'h40 + i % 4)};
    count = 6000;
    for (int step = 0; step < count; step++) begin
      pick = $urandom_range(23);
      page = pool[pick];
      choice = $urandom_range(99);
      if (choice < 45) begin
        lookup(page, $urandom_range(7) * 9 % 64, $urandom_range(2) == 0);
      end else if (choice < 55) begin
        idle($urandom_range(2) + 1);
      end else if (choice < 65) begin
        // fill a way or the line map, with an error now and then
        item = new_update(PT_NONE, page);
        item.entry = page_entry($urandom_range(9) != 0, $urandom_range(1), FPAGE_W'($urandom()));
        item.pe_valid = $urandom_range(7) != 0;
        item.map = {$urandom(), $urandom()};
        item.frame = FRAME_W'($urandom());
        item.lm_valid = $urandom_range(5) != 0;
        if ($urandom_range(2) != 0)
          item.wr_pe = 2'b01 << way_for(page);
        item.wr_lm = item.wr_pe == 2'b00 || $urandom_range(1) == 0;
        if ($urandom_range(7) == 0 && item.pe_valid && item.lm_valid) begin
          item.inject = $urandom_range(1) + 1;
          item.inject_lm = item.wr_lm && (item.wr_pe == 2'b00 || $urandom_range(1) == 0);
        end
        update(item);
      end else if (choice < 72) begin
        item = new_update($urandom_range(1) ? PT_OPEN_SPLIT : PT_OPEN_MERGE, page);
        item.entry = page_entry(1, $urandom_range(3) != 0, FPAGE_W'($urandom()));
        item.map = {$urandom(), $urandom()};
        item.frame = FRAME_W'($urandom());
        item.seq = RSEQ_W'($urandom_range(3) == 0);
        update(item);
      end else if (choice < 82) begin
        if (model.find(page) >= 0) begin
          item = new_update(PT_COMMIT, page);
          item.entry = page_entry(1, $urandom_range(3) != 0, FPAGE_W'($urandom()));
          item.map = {$urandom(), $urandom()};
          item.frame = FRAME_W'($urandom());
          item.wseq = waits_of(page) - ($urandom_range(3) == 0 ? WSEQ_W'($urandom_range(2)) : '0);
          if ($urandom_range(1)) begin
            item.wr_pe = 2'b01 << way_for(page);
            item.pe_valid = 1'b1;
            item.wr_lm = item.entry[PE_SPLIT];
            item.lm_valid = 1'b1;
          end
          update(item);
        end
      end else if (choice < 93) begin
        item = new_update(PT_RETIRE, page);
        if (model.find(page) >= 0) begin
          item.seq = seq_of(page) ^ ($urandom_range(3) == 0 ? RSEQ_W'(1 << $urandom_range(3)) : '0);
          item.wseq = waits_of(page) ^ ($urandom_range(3) == 0 ? WSEQ_W'(1 << $urandom_range(7)) : '0);
        end else begin
          item.seq = RSEQ_W'($urandom());
          item.wseq = WSEQ_W'($urandom());
        end
        update(item);
      end else if (choice < 96) begin
        if (model.fenced)
          unfence(model.fenced_hits ^ ($urandom_range(2) == 0 ? WSEQ_W'(1 << $urandom_range(7)) : '0));
      end else if (choice < 98) begin
        item = new_update(PT_DRAIN, page);
        update(item);
      end else begin
        item = new_update(PT_NONE, page);
        item.wr_pe = 2'($urandom());
        item.wr_lm = $urandom_range(1);
        update(item);
      end
    end
    idle(8);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "table";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    reset_bank();
    case (test)
      "workload": run_workload();
      "table":  run_table();
      "masks":  run_masks();
      "fence":  run_fence();
      "cache":  run_cache();
      "reset":  run_reset();
      "random": run_random();
      default:  error($sformatf("unknown test %s", test));
    endcase
    note($sformatf("test %s ended: %0d hits, %0d misses, %0d partial misses, %0d changes, %0d waits, %0d echoes",
                   test, kind_count[REC_NONE], kind_count[REC_MISS], kind_count[REC_MISSLM], kind_count[REC_CHANGE],
                   kind_count[REC_WAIT], kind_count[REC_ECHO]));
    note($sformatf("%0d echoes with rs_ok, %0d items with rs_alloc, %0d fences, %0d items that saw an ECC error",
                   ok_count, alloc_count, fence_count, error_views));
    finish();
  end

endmodule
