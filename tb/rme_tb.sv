// Self-checking top-level testbench of rme
module rme_tb;
  import rme_pkg::*;
  import rme_tb_pkg::*;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    lite_phase;
  logic                    scan_en = 1'b0;
  logic [7:0]              scan_in = 8'h00;
  logic [7:0]              scan_out;

  logic                    host_req_valid;
  logic                    host_req_ready;
  logic [ADDR_W-1:0]       host_req_addr;
  logic [TAG_W-1:0]        host_req_tag;
  logic [OP_W-1:0]         host_req_opcode;
  logic [DATA_W-1:0]       host_req_data;
  logic [BE_W-1:0]         host_req_be;

  logic                    media_req_valid;
  logic                    media_req_resolved;
  logic [1:0]              media_req_status;
  logic                    media_req_target;
  logic [DADDR_W-1:0]      media_req_addr;
  logic [TAG_W-1:0]        media_req_tag;
  logic [OP_W-1:0]         media_req_opcode;
  logic [DATA_W-1:0]       media_req_data;
  logic [BE_W-1:0]         media_req_be;
  logic                    media_req_credit;
  logic                    media_cpl_valid;
  logic                    media_cpl_ready;
  logic [TAG_W-1:0]        media_cpl_tag;
  logic [1:0]              media_cpl_status;
  logic                    media_cpl_target;
  logic [DADDR_W-1:0]      media_cpl_addr;
  logic                    media_cpl_fill;
  logic [DADDR_W-1:0]      media_cpl_fill_addr;
  logic                    media_merge_valid;
  logic                    media_merge_ready;
  logic                    media_merge_release;
  logic [CTX_W-1:0]        media_merge_id;
  logic [FPAGE_W-1:0]      media_merge_flash_page;
  logic [FRAME_W-1:0]      media_merge_frame;
  logic [LINES-1:0]        media_merge_map;
  logic                    media_mdone_valid;
  logic                    media_mdone_ready;
  logic [CTX_W-1:0]        media_mdone_id;
  logic [FPAGE_W-1:0]      media_mdone_flash_page;
  logic                    media_mdone_error;

  logic                    dram_awvalid;
  logic                    dram_awready;
  logic [AXI_ID_W-1:0]     dram_awid;
  logic [ADDR_W-1:0]       dram_awaddr;
  logic [7:0]              dram_awlen;
  logic [2:0]              dram_awsize;
  logic [1:0]              dram_awburst;
  logic                    dram_wvalid;
  logic                    dram_wready;
  logic [AXI_DATA_W-1:0]   dram_wdata;
  logic [AXI_DATA_W/8-1:0] dram_wstrb;
  logic                    dram_wlast;
  logic                    dram_bvalid;
  logic                    dram_bready;
  logic [AXI_ID_W-1:0]     dram_bid;
  logic [1:0]              dram_bresp;
  logic                    dram_arvalid;
  logic                    dram_arready;
  logic [AXI_ID_W-1:0]     dram_arid;
  logic [ADDR_W-1:0]       dram_araddr;
  logic [7:0]              dram_arlen;
  logic [2:0]              dram_arsize;
  logic [1:0]              dram_arburst;
  logic                    dram_rvalid;
  logic                    dram_rready;
  logic [AXI_ID_W-1:0]     dram_rid;
  logic [AXI_DATA_W-1:0]   dram_rdata;
  logic [1:0]              dram_rresp;
  logic                    dram_rlast;

  logic                    ctl_aresetn = 1'b0;
  logic                    ctl_awvalid;
  logic                    ctl_awready;
  logic [11:0]             ctl_awaddr;
  logic                    ctl_wvalid;
  logic                    ctl_wready;
  logic [31:0]             ctl_wdata;
  logic [3:0]              ctl_wstrb;
  logic                    ctl_bvalid;
  logic                    ctl_bready;
  logic [1:0]              ctl_bresp;
  logic                    ctl_arvalid;
  logic                    ctl_arready;
  logic [11:0]             ctl_araddr;
  logic                    ctl_rvalid;
  logic                    ctl_rready;
  logic [31:0]             ctl_rdata;
  logic [1:0]              ctl_rresp;
  logic                    ctl_irq;

  rme dut (.*);

  // While a netlist shifts, its outputs come from the chains, so the models of the neighbours are held in reset
  // from the scan run's first shift to the end of the reset after its last.
  bit   scan_window = 0;
  logic models_rst_n;

  assign models_rst_n = rst_n && !scan_window;

  scan_en_shift_only: assert property (@(posedge clk) scan_en === 1'b0 || scan_window)
    else $error("scan_en is high outside the scan run");

  rme_tb_host  u_host (.rst_n(models_rst_n), .*);
  rme_tb_media u_media (.rst_n(models_rst_n), .*);
  rme_tb_dram  u_dram (.rst_n(models_rst_n), .*);
  rme_tb_lite  u_lite (.rst_n(models_rst_n), .*);

  // In function mode scan_in changes every cycle and must be ignored, and every scan_out is 0 once a reset has acted.
  longint unsigned scan_in_count = 0;
  bit              scan_out_judged = 0;

  always @(negedge clk)
    if (!scan_window) begin
      scan_in <= 8'(bench::mix64(scan_in_count));
      scan_in_count++;
    end

  always @(posedge clk)
    if (scan_out_judged && !scan_window && scan_out !== 8'h00)
      bench::error($sformatf("scan_out is %02h in function mode", scan_out));

  // clock, cycle count and watchdog
  longint unsigned cycle_limit = 200000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(negedge clk)
    cycle++;

  always @(posedge clk) begin
    if (cycle == cycle_limit) begin
      bench::error($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
      hung = 1;
    end
    if (hung) begin
      rme_tb_score::scoreboard::report_outstanding();
      bench::note($sformatf("%0d DRAM bursts outstanding, host_req_ready %0d", dram_outstanding, host_req_ready));
      report();
    end
  end

  function automatic void phase(string text);
    bench::note({"-- ", text});
  endfunction

  // lite_phase marks every other core cycle outside rst_n, and in a shift whether or not rst_n is low
  longint unsigned lite_phase_since = 0;
  logic            lite_phase_last = '0;

  always @(posedge clk) begin
    if (!rst_n && !scan_en)
      lite_phase_since = cycle;
    else if (cycle > lite_phase_since + 4 && lite_phase == lite_phase_last)
      bench::error($sformatf("lite_phase stayed %0d for two cycles", lite_phase));
    lite_phase_last = lite_phase;
  end

  // run state: resets, firmware set-up, background threads
  longint unsigned   reset_release = 0;
  int                reset_count = 0;
  int                ready_noted = -1;
  bit                configured = 0;
  bit                keep_frames = 1;
  bit                restocking = 0;
  bit                traffic_running = 0;
  logic [PAGE_W-1:0] case_pages [string];
  int                case_next_line [string];
  int                case_last_line [string];
  int                cases_read = 0;
  longint unsigned   writes_released_at = 0;
  int unsigned       case_dram_delay_min = 0;
  int unsigned       case_dram_delay_max = 0;

  // longest fence once DRAM answers again
  localparam int     FENCE_LIFT_CYCLES = 1200;

  // longest that firmware retries a refused MERGE, which covers the slowest merge of any run
  localparam int     MERGE_RETRY_CYCLES = 20000;

  // the page tables and the working set
  logic [ADDR_W-1:0] l1_base = '0;
  logic [13:0]       l1_index [5];
  logic [PAGE_W-1:0] working [$];
  logic [PAGE_W-1:0] unmapped [$];
  bit                set_taken [logic [9:0]];
  logic [FPAGE_W-1:0] next_flash_page = 29'h0100_0000;
  logic [FRAME_W-1:0] next_table_frame = 28'h840_0000;
  int                next_mark = 1;
  logic [3:0]        irq_enable = 4'hF;

  function automatic logic [PAGE_W-1:0] pick_page(int bank, int slot, bit own_set);
    logic [PAGE_W-1:0] page;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      page = {l1_index[slot], 14'(bench::random64())};
      page[1:0] = page[1:0] ^ bench::page_bank(page) ^ 2'(bank);
      if (rme_tb_score::pages.exists(page))
        continue;
      if (own_set && set_taken.exists({2'(bank), bench::page_set(page)}))
        continue;
      set_taken[{2'(bank), bench::page_set(page)}] = 1;
      return page;
    end
    bench::error("bench: no free page left");
    return page;
  endfunction

  // line_zero chooses where line 0 of a split page is: 1 in the frame, 0 in flash, -1 at random
  function automatic logic [PAGE_W-1:0] make_page(int bank, bit split, int slot = -1, bit own_set = 1,
                                                  int line_zero = -1);
    logic [PAGE_W-1:0]  page;
    logic [LINES-1:0]   map;
    logic [FRAME_W-1:0] frame;
    page = pick_page(bank, slot < 0 ? bench::random_below(4) : slot, own_set);
    map = bench::random64() & bench::random64();
    if (line_zero >= 0)
      map[0] = 1'(line_zero);
    if (map == '0)
      map[1] = 1'b1;
    frame = '0;
    if (split) begin
      frame = next_table_frame;
      next_table_frame++;
    end
    next_flash_page = next_flash_page + FPAGE_W'(1 + bench::random_below(5));
    rme_tb_score::scoreboard::add_page(page, 1'b1, next_flash_page, split, frame, map);
    return page;
  endfunction

  // pages of one bank that share one cache set
  // A shared group takes the set even if other pages of the bench map to it, and leaves it to them.
  function automatic void make_set_group(int bank, int count, int split_percent, ref logic [PAGE_W-1:0] group[$],
                                         input int set_index = -1, input bit shared = 0);
    logic [PAGE_W-1:0] page;
    logic [7:0]        set;
    logic [LINES-1:0]  map;
    bit                split;
    set = set_index < 0 ? 8'(bench::random64()) : 8'(set_index);
    for (int tries = 0; tries < 256 && !shared && set_taken.exists({2'(bank), set}); tries++)
      set = set + 8'd1;
    if (!shared && set_taken.exists({2'(bank), set})) begin
      bench::error($sformatf("bench: every set of bank %0d is taken", bank));
      return;
    end
    if (!shared)
      set_taken[{2'(bank), set}] = 1;
    while (group.size() < count) begin
      page = {l1_index[bench::random_below(4)], 6'(bench::random64()), set};
      page[9:8] = page[9:8] ^ bench::page_bank(page) ^ 2'(bank);
      if (rme_tb_score::pages.exists(page))
        continue;
      split = bench::chance(split_percent);
      map = bench::random64() | 64'h1;
      next_flash_page = next_flash_page + FPAGE_W'(1);
      rme_tb_score::scoreboard::add_page(page, 1'b1, next_flash_page, split, split ? next_table_frame : '0, map);
      if (split)
        next_table_frame++;
      group.push_back(page);
    end
  endfunction

  // With mirror set the level-1 table is also at address 0, where L1_BASE points after rst_n.
  task automatic build_world(int per_bank, int split_percent, bit mirror = 0);
    logic [PAGE_W-1:0] page;
    l1_base = 40'h10_0000_0000 + (ADDR_W'(bench::random_below(64)) << 20);
    rme_tb_score::l1_base = l1_base;
    rme_tb_score::l1_mirror = mirror;
    for (int slot = 0; slot < 5; slot++) begin
      bit fresh;
      do begin
        l1_index[slot] = 14'(bench::random64());
        fresh = 1;
        for (int other = 0; other < slot; other++)
          if (l1_index[other] == l1_index[slot])
            fresh = 0;
      end while (!fresh);
      rme_tb_score::scoreboard::add_l1(l1_index[slot], slot < 4, 40'h20_0000_0000 + (ADDR_W'(l1_index[slot]) << 16),
                           40'h30_0000_0000 + (ADDR_W'(l1_index[slot]) << 18));
    end
    for (int frame = 0; frame < 2048; frame++)
      rme_tb_score::frame_state[28'h800_0000 + FRAME_W'(frame)] = rme_tb_score::FRAME_SPARE;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int count = 0; count < per_bank; count++)
        working.push_back(make_page(bank, bench::chance(split_percent)));

    // unmapped: level-1 entry absent, and page entry with the mapped bit clear
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      page = pick_page(bank, 4, 1);
      rme_tb_score::scoreboard::add_page(page, 1'b0, '0, 1'b0, '0, '0);
      unmapped.push_back(page);
      page = pick_page(bank, bench::random_below(4), 1);
      rme_tb_score::scoreboard::add_page(page, 1'b0, 29'h1234, 1'b0, '0, '0);
      unmapped.push_back(page);
    end
    check_mapping_vectors();
  endtask

  // the bench's mapping rules against vectors from the reference model
  task automatic check_mapping_vectors();
    int                 file;
    int                 count;
    int                 fields;
    logic [PAGE_W-1:0]  page;
    logic [LINE_W-1:0]  line;
    logic [FPAGE_W-1:0] flash_page;
    logic [FRAME_W-1:0] frame;
    logic [LINES-1:0]   map;
    logic [ADDR_W-1:0]  base;
    logic [ADDR_W-1:0]  l2_base;
    logic [ADDR_W-1:0]  lm_base;
    logic [1:0]         bank;
    logic [ADDR_W-1:0]  l1_address;
    logic [ADDR_W-1:0]  pe_address;
    logic [ADDR_W-1:0]  lm_address;
    logic [63:0]        l1_word;
    logic [31:0]        pe_word;
    logic [127:0]       lm_word;
    logic [DADDR_W-1:0] flash_byte;
    logic [DADDR_W-1:0] dram_byte;
    string              text;
    file = $fopen("tests/cases/mapping_vectors.txt", "r");
    if (file == 0) begin
      bench::error("tests/cases/mapping_vectors.txt cannot be read");
      return;
    end
    count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", page, line, flash_page, frame, map,
                       base, l2_base, lm_base, bank, l1_address, pe_address, lm_address, l1_word, pe_word, lm_word,
                       flash_byte, dram_byte);
      if (fields != 17) begin
        void'($fgets(text, file));
        continue;
      end
      count++;
      if (bench::page_bank(page) != bank
          || bench::l1_entry_address(base, page) != l1_address
          || bench::page_entry_address(l2_base, page) != pe_address
          || bench::line_map_address(lm_base, page) != lm_address
          || bench::l1_entry(l2_base, lm_base, 1'b1) != l1_word
          || bench::page_entry(flash_page, 1'b1, page[0]) != pe_word
          || bench::line_map_record(map, frame) != lm_word
          || bench::flash_address(flash_page, line) != flash_byte
          || bench::dram_address(frame, line) != dram_byte)
        bench::error($sformatf("bench mapping rules disagree with the reference model for page %07h", page));
    end
    $fclose(file);
    if (count < 16)
      bench::error($sformatf("tests/cases/mapping_vectors.txt holds %0d vectors", count));
  endtask

  // host requests
  function automatic int new_mark();
    next_mark++;
    return next_mark;
  endfunction

  function automatic logic [BE_W-1:0] random_be();
    case (bench::random_below(8))
      0: return bench::random64();
      1: return 64'hFF << (8 * bench::random_below(8));
      2: return 64'h1 << bench::random_below(64);
      default: return '1;
    endcase
  endfunction

  function automatic void send(logic [PAGE_W-1:0] page, int line, bit write, int gap = 0, int mark = 0,
                               logic [BE_W-1:0] be = '1, int window = 0);
    host_item_t item;
    item.page = page;
    item.line = LINE_W'(line);
    item.write = write;
    item.op_high = 3'(bench::random_below(8));
    item.be = be;
    item.data = bench::random_line();
    item.gap = 8'(gap);
    item.window = 8'(window);
    item.mark = 16'(mark);
    host_queue.push_back(item);
  endfunction

  function automatic bit is_split(logic [PAGE_W-1:0] page);
    return rme_tb_score::pages[page].split && !rme_tb_score::pages[page].merging
        && !rme_tb_score::merge_open.exists(page);
  endfunction

  // a line held in the page's frame, or -1
  function automatic int frame_line(logic [PAGE_W-1:0] page);
    logic [LINES-1:0] map;
    int               start;
    if (!is_split(page))
      return -1;
    map = rme_tb_score::pages[page].map;
    start = bench::random_below(LINES);
    for (int i = 0; i < LINES; i++)
      if (map[(start + i) % LINES])
        return (start + i) % LINES;
    return -1;
  endfunction

  // a line still in flash
  function automatic int flash_line(logic [PAGE_W-1:0] page);
    logic [LINES-1:0] map;
    int               start;
    map = rme_tb_score::pages[page].split ? rme_tb_score::pages[page].map : '0;
    start = bench::random_below(LINES);
    for (int i = 0; i < LINES; i++)
      if (!map[(start + i) % LINES])
        return (start + i) % LINES;
    return -1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (host_queue.size() > 0 || host_presenting)
      @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    longint unsigned start;
    start = cycle;
    while (((host_queue.size() > 0 && !host_paused) || host_presenting || rme_tb_score::requests.size() > 0)
           && cycle - start < limit)
      @(posedge clk);
    if (cycle - start >= limit) begin
      bench::error($sformatf("%0d requests still outstanding after %0d cycles", rme_tb_score::requests.size(), limit));
      hung = 1;
    end
  endtask

  task automatic wait_executed(int mark, int limit = 20000);
    longint unsigned start;
    start = cycle;
    while (!rme_tb_score::mark_executed.exists(mark) && cycle - start < limit)
      @(posedge clk);
    if (!rme_tb_score::mark_executed.exists(mark))
      bench::error($sformatf("marked request %0d not executed after %0d cycles", mark, limit));
  endtask

  task automatic wait_page(logic [PAGE_W-1:0] page, int limit = 4000);
    longint unsigned start;
    bit              busy;
    wait_sent();
    start = cycle;
    do begin
      busy = 0;
      foreach (rme_tb_score::requests[tag])
        if (rme_tb_score::requests[tag].page == page)
          busy = 1;
      if (busy)
        @(posedge clk);
    end while (busy && cycle - start < limit);
    if (busy)
      bench::error($sformatf("requests of page %07h still outstanding after %0d cycles", page, limit));
  endtask

  task automatic wait_merge_command(logic [PAGE_W-1:0] page, int limit = 4000);
    longint unsigned start;
    start = cycle;
    while (!rme_tb_score::merge_command_at.exists(page) && cycle - start < limit)
      @(posedge clk);
    if (!rme_tb_score::merge_command_at.exists(page))
      bench::error($sformatf("no merge command for page %07h in %0d cycles", page, limit));
  endtask

  // control registers
  task automatic lite_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                               output logic [31:0] rdata, output logic [1:0] resp, output bit aborted);
    lite_op_t op;
    int       ticket;
    ticket = int'(lite_pushed);
    lite_pushed++;
    op.ticket = 32'(ticket);
    op.write = write;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    lite_queue.push_back(op);
    while (!lite_resp.exists(ticket))
      @(posedge clk);
    rdata = lite_rdata[ticket];
    resp = lite_resp[ticket];
    aborted = lite_aborted[ticket];
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    bit          aborted;
    lite_transfer(1'b1, address, data, strobe, unused, resp, aborted);
  endtask

  task automatic reg_set(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    reg_write(address, data, resp);
    if (resp != 2'b00)
      bench::error($sformatf("register write to %03h answered %0d", address, resp));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit         aborted;
    lite_transfer(1'b0, address, '0, 4'h0, data, resp, aborted);
    if (resp != 2'b00)
      bench::error($sformatf("register read of %03h answered %0d", address, resp));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != value)
      bench::error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value,
                             mask));
  endtask

  // A refused push is expected only when the block can count a full list against it.
  // A frame on its way is marked, so two pushing threads never take the same one.
  task automatic take_spare_frame(output logic [FRAME_W-1:0] frame, output bit found);
    found = 0;
    foreach (rme_tb_score::frame_state[candidate])
      if (!found && rme_tb_score::frame_state[candidate] == rme_tb_score::FRAME_SPARE) begin
        frame = candidate;
        found = 1;
      end
    if (found)
      rme_tb_score::frame_state[frame] = rme_tb_score::FRAME_MAYBE;
    else
      bench::error("bench: no spare frame left to push");
  endtask

  task automatic push_frames(int count);
    logic [FRAME_W-1:0] frame;
    logic [1:0]         resp;
    int                 resets_before;
    int                 counted;
    bit                 found;
    resets_before = reset_count;
    for (int i = 0; i < count && reset_count == resets_before; i++) begin
      take_spare_frame(frame, found);
      if (!found)
        return;
      counted = rme_tb_score::scoreboard::frames_counted() - 1;
      reg_write(REG_FRAME_PUSH, 32'(frame), resp);
      if (reset_count != resets_before || rme_tb_score::frame_state[frame] != rme_tb_score::FRAME_MAYBE)
        continue;
      if (resp == 2'b00) begin
        rme_tb_score::frame_state[frame] = rme_tb_score::FRAME_FREE;
      end else begin
        rme_tb_score::frame_state[frame] = rme_tb_score::FRAME_SPARE;
        if (counted < FFL_DEPTH && rme_tb_score::scoreboard::frames_counted() < FFL_DEPTH)
          bench::error($sformatf("push of frame %07h answered %0d with at most %0d frames in or out of the list",
                                 frame, resp, counted));
      end
    end
  endtask

  // firmware tops the list up to a level, counting frames that merges bring back
  task automatic restock(int level = 16);
    int on_hand;
    on_hand = rme_tb_score::scoreboard::frames_on_hand();
    if (on_hand < level / 2)
      push_frames(level - on_hand);
  endtask

  // A MERGE is refused while another merge runs or another context owns the page, and firmware tries again
  // until the block takes it.
  task automatic request_merge(logic [PAGE_W-1:0] page, output bit taken);
    logic [1:0]      resp;
    longint unsigned start;
    taken = 0;
    start = cycle;
    while (!taken && cycle - start < MERGE_RETRY_CYCLES) begin
      rme_tb_score::merge_open[page] = 1;
      reg_write(REG_MERGE, 32'(page), resp);
      if (resp == 2'b00)
        taken = 1;
      else begin
        rme_tb_score::merge_open.delete(page);
        wait_cycles(40);
      end
    end
    if (!taken)
      bench::error($sformatf("merge of page %07h refused for %0d cycles", page, MERGE_RETRY_CYCLES));
  endtask

  // a merge the block accepts and ends without a command; SLVERR only while another merge runs
  task automatic merge_without_command(logic [PAGE_W-1:0] page, string what);
    logic [1:0]      resp;
    longint unsigned start;
    start = cycle;
    while (cycle - start < MERGE_RETRY_CYCLES) begin
      reg_write(REG_MERGE, 32'(page), resp);
      if (resp == 2'b00)
        return;
      wait_cycles(40);
    end
    bench::error($sformatf("merge of %s refused for %0d cycles", what, MERGE_RETRY_CYCLES));
  endtask

  task automatic wait_merge(logic [PAGE_W-1:0] page, int limit = 8000);
    longint unsigned start;
    start = cycle;
    while (rme_tb_score::merge_open.exists(page) && cycle - start < limit)
      @(posedge clk);
    if (rme_tb_score::merge_open.exists(page)) begin
      bench::error($sformatf("merge of page %07h not finished after %0d cycles", page, limit));
      rme_tb_score::merge_open.delete(page);
    end
  endtask

  // the specification's reset-to-ready time, counted from the first edge with rst_n high
  task automatic wait_block_ready();
    while (!host_req_ready && cycle - reset_release <= 300)
      @(posedge clk);
    if (!host_req_ready && cycle - reset_release <= 302)
      bench::error("host_req_ready still low 300 cycles after rst_n");
    while (!host_req_ready)
      @(posedge clk);
    if (ready_noted != reset_count)
      bench::note($sformatf("host_req_ready high %0d cycles after the reset", cycle - reset_release));
    ready_noted = reset_count;
  endtask

  // L1_BASE is written in two halves, so no walk may run meanwhile: the host pauses until all is done
  task automatic bring_up(int frames);
    wait_block_ready();
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.READY after reset");
    reg_set(REG_IRQ_ENABLE, 32'(irq_enable));
    push_frames(frames);
    configured = 1;
    host_paused = 1;
    wait_idle();
    reg_set(REG_L1_BASE_LO, l1_base[31:0]);
    reg_set(REG_L1_BASE_HI, 32'(l1_base[39:32]));
    host_paused = 0;
  endtask

  // firmware keeps the free-frame list stocked unless a run counts frames itself
  initial forever begin
    wait_cycles(64);
    if (configured && keep_frames && rst_n && ctl_aresetn && lite_queue.size() == 0) begin
      restocking = 1;
      restock();
      restocking = 0;
    end
  end

  task automatic expect_irq(bit level, string what);
    wait_cycles(6);
    if (ctl_irq !== level)
      bench::error($sformatf("%s: ctl_irq is %0d, expected %0d", what, ctl_irq, level));
  endtask

  // resets

  // the AXI4-Lite master is reset too: operations not yet started are dropped
  function automatic void drop_register_operations();
    foreach (lite_queue[i]) begin
      lite_rdata[int'(lite_queue[i].ticket)] = '0;
      lite_resp[int'(lite_queue[i].ticket)] = 2'b11;
      lite_aborted[int'(lite_queue[i].ticket)] = 1;
    end
    lite_queue.delete();
  endfunction

  task automatic check_core_reset_quiet();
    if (host_req_ready || ctl_awready || ctl_wready || ctl_arready || media_mdone_ready || dram_bready || dram_rready)
      bench::error($sformatf("a ready is high in the last cycle of rst_n: host %0d ctl %0d%0d%0d mdone %0d dram %0d%0d",
                      host_req_ready, ctl_awready, ctl_wready, ctl_arready, media_mdone_ready, dram_bready,
                      dram_rready));
    if (media_req_valid || media_cpl_valid || media_merge_valid || dram_awvalid || dram_wvalid || dram_arvalid
        || ctl_bvalid || ctl_rvalid)
      bench::error("a valid is high in the last cycle of rst_n");
    if (ctl_irq !== 1'b0 || lite_phase !== 1'b1)
      bench::error($sformatf("in the last cycle of rst_n ctl_irq is %0d and lite_phase %0d", ctl_irq, lite_phase));
  endtask

  task automatic core_reset(bit with_control);
    @(negedge clk);
    rst_n = 1'b0;
    configured = 0;
    reset_count++;
    drop_register_operations();
    if (with_control)
      ctl_aresetn = 1'b0;
    @(negedge clk);
    rme_tb_score::scoreboard::system_reset();
    repeat (7) @(posedge clk);
    check_core_reset_quiet();
    @(negedge clk);
    if (host_queue.size() == 0)
      send(working[bench::random_below(working.size())], bench::random_below(LINES), 1'b0);
    rst_n = 1'b1;
    ctl_aresetn = 1'b1;
    reset_release = cycle;
    bench::note(bench::choice(with_control, "rst_n and ctl_aresetn released together", "rst_n released"));
  endtask

  task automatic control_reset();
    int edges;
    @(negedge clk);
    ctl_aresetn = 1'b0;
    reset_count++;
    drop_register_operations();
    edges = 0;
    while (edges < 2) begin
      @(posedge clk);
      if (lite_phase)
        edges++;
    end
    if (ctl_awready || ctl_wready || ctl_arready || ctl_bvalid || ctl_rvalid)
      bench::error("ctl_ ready or valid high in the last clk_lite cycle of ctl_aresetn");
    @(negedge clk);
    ctl_aresetn = 1'b1;
    bench::note("ctl_aresetn released");

    // the slave's readies within two clk_lite cycles of the first edge out of reset
    edges = 0;
    while (edges < 3) begin
      @(posedge clk);
      if (lite_phase)
        edges++;
    end
    if (!ctl_awready || !ctl_wready || !(ctl_arready || ctl_rvalid))
      bench::error($sformatf("ctl_ readies (aw %0d w %0d ar %0d) low two clk_lite cycles after ctl_aresetn",
                             ctl_awready, ctl_wready, ctl_arready));
  endtask

  // registers after a reset; ctl_aresetn keeps L1_BASE, STATUS.FAILED and FAILED_PAGE
  task automatic check_control_defaults(string what, bit control_only = 0);
    reg_expect(REG_ID, '1, ID_VALUE, what);
    reg_expect(REG_IRQ_STATUS, '1, '0, what);
    reg_expect(REG_IRQ_ENABLE, '1, '0, what);
    reg_expect(REG_L1_BASE_LO, '1, control_only ? l1_base[31:0] : '0, what);
    reg_expect(REG_L1_BASE_HI, '1, control_only ? 32'(l1_base[39:32]) : '0, what);
    if (!control_only)
      reg_expect(REG_FAILED_PAGE, '1, '0, what);
    reg_expect(REG_ECC_INJECT, '1, '0, what);
    reg_expect(REG_ECC_SINGLE, '1, '0, what);
    reg_expect(REG_ECC_DOUBLE, '1, '0, what);
    reg_expect(REG_READ_ERRORS, '1, '0, what);
    if (ctl_irq !== 1'b0)
      bench::error($sformatf("%s: ctl_irq high", what));
  endtask

  // throughput windows
  function automatic real window_rate(int window);
    longint unsigned span;
    if (!rme_tb_score::window_first.exists(window))
      return 0.0;
    span = rme_tb_score::window_last[window] - rme_tb_score::window_first[window] + 1;
    return real'(rme_tb_score::window_hits[window]) * 64.0 / (real'(span) * period_ns);
  endfunction

  function automatic void window_note(int window, string what);
    longint unsigned span;
    span = rme_tb_score::window_last[window] - rme_tb_score::window_first[window] + 1;
    bench::note($sformatf("%s: %0d requests, %0d resolved, in %0d cycles: %.2f GB/s", what,
                   rme_tb_score::window_requests[window], rme_tb_score::window_hits[window], span,
                   window_rate(window)));
  endfunction

  // random traffic over the working set, with a few hot pages
  task automatic random_traffic(int count, int write_percent, logic [PAGE_W-1:0] hot[$], int hot_percent,
                                int gap_max = 0);
    logic [PAGE_W-1:0] page;
    int                line;
    bit                write;
    for (int i = 0; i < count; i++) begin
      if (hot.size() > 0 && bench::chance(hot_percent)) begin
        page = hot[bench::random_below(hot.size())];
        line = bench::random_below(6);
      end else if (bench::chance(3)) begin
        page = unmapped[bench::random_below(unmapped.size())];
        line = bench::random_below(LINES);
      end else begin
        page = working[bench::random_below(working.size())];
        line = bench::random_below(LINES);
      end
      write = bench::chance(write_percent);
      send(page, line, write, bench::chance(80) ? 0 : bench::random_below(gap_max + 1), 0, write ? random_be() : '1);
      while (host_queue.size() > 4)
        @(posedge clk);
    end
  endtask

  task automatic drain(int limit = 40000);
    longint unsigned start;
    start = cycle;
    wait_idle(limit);
    while ((rme_tb_score::merge_open.size() > 0 || rme_tb_score::merges.size() > 0 || dram_outstanding > 0
            || cycle - dram_last_activity < 300 || cycle - rme_tb_score::last_east_activity < 100
            || lite_queue.size() > 0) && cycle - start < limit)
      @(posedge clk);
    if (cycle - start >= limit)
      bench::error($sformatf("the block did not go quiet in %0d cycles (%0d merges open, %0d DRAM bursts)", limit,
                      rme_tb_score::merge_open.size(), dram_outstanding));
  endtask

  // summary and verdict
  task automatic report();
    bench::note($sformatf("%0d requests: %0d resolved, %0d unresolved, %0d completions, %0d reads checked",
                          rme_tb_score::accepted_count, rme_tb_score::resolved_count, rme_tb_score::unresolved_count,
                          rme_tb_score::completion_count, rme_tb_score::reads_checked));
    bench::note($sformatf("%0d merges, %0d releases, %0d error statuses, %0d lines taken over after rst_n",
                          rme_tb_score::merge_count, rme_tb_score::release_count, rme_tb_score::error_status_count,
                          rme_tb_score::adopted_lines));
    for (int bank = 0; bank < NUM_BANKS; bank++)
      if (rme_tb_score::bank_latency_max[bank] > 0)
        bench::note($sformatf("bank %0d latency %0d to %0d cycles", bank, rme_tb_score::bank_latency_min[bank],
                       rme_tb_score::bank_latency_max[bank]));
    $display("FIGURE latency_cycles %0d", rme_tb_score::latency_max);
    if (error_count == 0 && rme_tb_score::accepted_count > 0) begin
      $display("BENCH PASS");
    end else begin
      if (rme_tb_score::accepted_count == 0)
        bench::error("no request was accepted");
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // runs
  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    ctl_aresetn = 1'b1;
    reset_release = cycle;
  endtask

  // pages of one bank, cached (or cold) before the test touches them
  task automatic fresh_pages(int count, int bank, int split_percent, bit warm, ref logic [PAGE_W-1:0] pages[$]);
    for (int i = 0; i < count; i++)
      pages.push_back(make_page(bank < 0 ? i % NUM_BANKS : bank, bench::chance(split_percent)));
    if (warm) begin
      foreach (pages[i])
        send(pages[i], bench::random_below(LINES), 1'b0);
      settle();
    end
  endtask

  // every request done and the walk engine's last updates made (it retires a fill's entry after its completions)
  task automatic settle();
    wait_idle();
    while (cycle - dram_last_activity < 60 || cycle - rme_tb_score::last_east_activity < 40)
      @(posedge clk);
  endtask

  task automatic run_workload();
    logic [PAGE_W-1:0] loaded [$];
    logic [PAGE_W-1:0] bank0 [$];
    logic [PAGE_W-1:0] page;
    int                line;
    int                splits_before;
    real               rate;
    build_world(40, 30);
    release_reset();
    bring_up(24);

    phase("warm every page, then a window of hits at one request per cycle over all banks");
    foreach (working[i])
      send(working[i], bench::random_below(LINES), 1'b0);
    drain();
    for (int i = 0; i < 4000; i++) begin
      page = working[bench::random_below(working.size())];
      line = frame_line(page);
      if (line >= 0 && bench::chance(30))
        send(page, line, 1'b1, 0, 0, random_be(), 1);
      else
        send(page, bench::random_below(LINES), 1'b0, 0, 0, '1, 1);
    end
    wait_idle();
    window_note(1, "hit window, every bank");

    phase("bank 0 with open splits held in its pending table (write acknowledgements held back)");
    foreach (working[i])
      if (bench::page_bank(working[i]) == 0)
        bank0.push_back(working[i]);
    fresh_pages(14, 0, 0, 1, loaded);
    drain();
    dram_hold_writes = 1;
    splits_before = int'(rme_tb_score::writes_done);
    foreach (loaded[i])
      send(loaded[i], bench::random_below(LINES), 1'b1);
    for (int wait_count = 0; wait_count < 3000 && int'(rme_tb_score::writes_done) < splits_before + 11; wait_count++)
      @(posedge clk);
    wait_cycles(100);
    bench::note($sformatf("bank 0 holds %0d splits with their table writes unacknowledged",
                   int'(rme_tb_score::writes_done) - splits_before));
    for (int i = 0; i < 2000; i++) begin
      page = bank0[bench::random_below(bank0.size())];
      line = frame_line(page);
      if (line >= 0 && bench::chance(30))
        send(page, line, 1'b1, 0, 0, '1, 2);
      else
        send(page, bench::random_below(LINES), 1'b0, 0, 0, '1, 2);
    end
    wait_sent();
    wait_cycles(LATENCY + 4);
    dram_hold_writes = 0;
    wait_idle();
    window_note(2, "hit window, bank 0 with a loaded pending table");
    drain();

    rate = window_rate(1);
    if (window_rate(2) < rate)
      rate = window_rate(2);
    $display("FIGURE hit_gbytes_per_s %.3f", rate);
    $display("FIGURE hit_window_start_ns %.1f", (real'(rme_tb_score::window_start[1]) + 0.5) * period_ns);
    $display("FIGURE hit_window_end_ns %.1f", (real'(rme_tb_score::window_last[1]) + 0.5) * period_ns);
  endtask

  // one ECC_INJECT case: a fill writes a damaged word, one lookup finds it
  task automatic ecc_case(int bank, bit double_error, bit line_map, bit phase);
    logic [PAGE_W-1:0] pair [$];
    logic [PAGE_W-1:0] page;
    int                line;
    int                mark;
    string             what;
    what = $sformatf("%s error in the %s word of bank %0d", bench::choice(double_error, "double", "single"),
                     bench::choice(line_map, "line-map", "page-entry"), bank);
    // The line-map injection flips the map bits of lines 0 and 1, so only line 0 shows a failed correction.
    // Half of the page-entry cases cache another page of the set first, so the damaged fill lands in way 1.
    if (!line_map && (bank + int'(double_error)) % 2 == 1) begin
      pair.delete();
      make_set_group(bank, 2, 0, pair);
      send(pair[1], 0, 1'b0);
      settle();
      send(pair[1], 1, 1'b0);
      page = pair[0];
    end else begin
      page = make_page(bank, line_map, -1, 1, bank % 2 == 0 ? int'(double_error) : int'(!double_error));
    end
    line = line_map ? 0 : bench::random_below(LINES);
    reg_set(REG_ECC_SINGLE, 0);
    reg_set(REG_ECC_DOUBLE, 0);
    reg_set(REG_IRQ_STATUS, 32'hF);
    reg_set(REG_ECC_INJECT, {26'b0, 2'(bank), 1'b0, line_map, double_error, 1'b1});
    mark = new_mark();
    send(page, line, 1'b0, 0, mark);
    wait_executed(mark);
    wait_cycles(20);
    reg_expect(REG_ECC_INJECT, 32'h1, 32'h0, {what, ": ARM after the fill"});

    // the lookup that reads the damaged word, in the chosen clk_lite phase
    do
      @(posedge clk);
    while (lite_phase != phase);
    mark = new_mark();
    send(page, line, 1'b0, 0, mark);
    wait_executed(mark);
    if (!double_error && !rme_tb_score::mark_resolved[mark])
      bench::error({what, ": the lookup did not resolve with the corrected word"});
    if (double_error && rme_tb_score::mark_resolved[mark])
      bench::error({what, ": the lookup resolved from the damaged word"});
    wait_cycles(60);
    reg_expect(REG_ECC_SINGLE, 32'hFFFF, double_error ? 0 : 1, {what, ": ECC_SINGLE"});
    reg_expect(REG_ECC_DOUBLE, 32'hFFFF, double_error ? 1 : 0, {what, ": ECC_DOUBLE"});
    reg_expect(REG_IRQ_STATUS, 32'hC, double_error ? 32'h4 : 32'h8, {what, ": IRQ_STATUS"});
    expect_irq(1'b1, what);
    reg_set(REG_IRQ_STATUS, 32'hC);
    expect_irq(1'b0, {what, " after IRQ_STATUS cleared"});

    // the page reads back correctly once the word is scrubbed
    for (int i = 0; i < 4; i++)
      send(page, i == 0 ? line : bench::random_below(LINES), 1'b0);
    wait_idle();

    // Only the damaged word is written invalid, so the set's other way still hits, and the refilled word
    // counts no more errors.
    wait_cycles(60);
    reg_set(REG_ECC_SINGLE, 0);
    reg_set(REG_ECC_DOUBLE, 0);
    if (pair.size() > 0) begin
      mark = new_mark();
      send(pair[1], 1, 1'b0, 0, mark);
      wait_executed(mark);
      if (!rme_tb_score::mark_resolved[mark])
        bench::error({what, ": the other way of the set was lost with the scrub"});
    end
    for (int i = 0; i < 3; i++)
      send(page, line, 1'b0);
    wait_idle();
    wait_cycles(60);
    reg_expect(REG_ECC_SINGLE, 32'hFFFF, 0, {what, ": ECC_SINGLE after the scrub"});
    reg_expect(REG_ECC_DOUBLE, 32'hFFFF, 0, {what, ": ECC_DOUBLE after the scrub"});
    reg_set(REG_IRQ_STATUS, 32'hC);
  endtask

  // The victim of a full set is its least recently used way. In half of the sets of every bank, two pages are
  // filled and one of them read again, so a third page must evict the other. Banks 0 and 2 take the even sets
  // and banks 1 and 3 the odd ones, and the two banks of a set index keep opposite pages. It runs while the
  // caches hold nothing else, so it can use sets that other pages map to.
  task automatic lru_sweep();
    logic [PAGE_W-1:0] group [$];
    logic [PAGE_W-1:0] first [$];
    logic [PAGE_W-1:0] second [$];
    logic [PAGE_W-1:0] third [$];
    logic [PAGE_W-1:0] kept [$];
    logic [PAGE_W-1:0] evicted [$];
    int                hits [$];
    int                misses [$];
    int                mark;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int set = bank % 2; set < 256; set += 2) begin
        group.delete();
        make_set_group(bank, 3, 0, group, set, 1);
        first.push_back(group[0]);
        second.push_back(group[1]);
        third.push_back(group[2]);
        kept.push_back(group[(set / 2 + bank / 2) % 2]);
        evicted.push_back(group[1 - (set / 2 + bank / 2) % 2]);
      end
    bench::note($sformatf("%0d sets", first.size()));

    foreach (first[i])
      send(first[i], 0, 1'b0);
    settle();
    foreach (second[i])
      send(second[i], 0, 1'b0);
    settle();
    foreach (kept[i]) begin
      mark = new_mark();
      hits.push_back(mark);
      send(kept[i], 1, 1'b0, 0, mark);
    end
    settle();
    foreach (third[i])
      send(third[i], 2, 1'b0);
    settle();
    foreach (kept[i]) begin
      mark = new_mark();
      hits.push_back(mark);
      send(kept[i], 3, 1'b0, 0, mark);
      mark = new_mark();
      hits.push_back(mark);
      send(third[i], 3, 1'b0, 0, mark);
      mark = new_mark();
      misses.push_back(mark);
      send(evicted[i], 3, 1'b0, 0, mark);
    end
    settle();

    foreach (hits[i])
      if (!rme_tb_score::mark_resolved.exists(hits[i]) || !rme_tb_score::mark_resolved[hits[i]]) begin
        bench::error($sformatf("LRU sweep: checked read %0d of a page that must still be cached did not resolve", i));
        break;
      end
    foreach (misses[i])
      if (!rme_tb_score::mark_resolved.exists(misses[i]) || rme_tb_score::mark_resolved[misses[i]]) begin
        bench::error($sformatf("LRU sweep: page %07h stayed cached although it was used least recently", evicted[i]));
        break;
      end
  endtask

  task automatic run_banks();
    logic [PAGE_W-1:0] pages [$];
    logic [PAGE_W-1:0] page;
    logic [1:0]        resp;
    logic [31:0]       data;
    int                mark;
    int                line;
    build_world(24, 30);
    release_reset();
    bring_up(16);

    phase("the least recently used way of every set, in two banks");
    lru_sweep();

    phase("each bank: misses, then hits back to back, reads and frame writes");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      pages.delete();
      fresh_pages(6, bank, 50, 1, pages);
      for (int i = 0; i < 48; i++) begin
        page = pages[bench::random_below(pages.size())];
        line = frame_line(page);
        send(page, line >= 0 && bench::chance(40) ? line : bench::random_below(LINES), line >= 0 && bench::chance(40));
      end
      wait_idle();
    end
    for (int bank = 0; bank < NUM_BANKS; bank++)
      if (rme_tb_score::bank_latency_max[bank] == 0)
        bench::error($sformatf("no request went through bank %0d", bank));

    phase("unmapped pages, read and written twice");
    for (int round = 0; round < 2; round++)
      foreach (unmapped[i]) begin
        send(unmapped[i], bench::random_below(LINES), 1'b0);
        send(unmapped[i], bench::random_below(LINES), 1'b1);
      end
    wait_idle();

    phase("register map");
    reg_expect(REG_ID, '1, ID_VALUE, "ID");
    reg_write(12'h004, 32'h1, resp);
    if (resp != 2'b10)
      bench::error($sformatf("write to an undefined address answered %0d, expected SLVERR", resp));
    begin
      bit aborted;
      lite_transfer(1'b0, 12'h03C, '0, 4'h0, data, resp, aborted);
      if (resp != 2'b10 || data != 0)
        bench::error($sformatf("read of an undefined address answered %0d with %08h", resp, data));
    end
    reg_write(REG_ID, 32'h0, resp);
    if (resp != 2'b00)
      bench::error("write to the read-only ID register was not answered OKAY");
    reg_expect(REG_ID, '1, ID_VALUE, "ID after a write");
    reg_write(REG_FRAME_PUSH, 32'h800_01FF, resp, 4'h3);
    if (resp != 2'b10)
      bench::error("partial write to FRAME_PUSH was not refused");
    reg_write(REG_MERGE, 32'(working[0]), resp, 4'h7);
    if (resp != 2'b10)
      bench::error("partial write to MERGE was not refused");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0005, resp, 4'h1);
    reg_expect(REG_IRQ_ENABLE, 32'hF, 32'h5, "IRQ_ENABLE byte write");
    reg_set(REG_IRQ_ENABLE, 32'(irq_enable));

    phase("ECC_INJECT in every bank, both words, both error kinds, both clk_lite phases");
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int kind = 0; kind < 4; kind++)
        ecc_case(bank, kind[0], kind[1], 1'((bank + kind) % 2));

    // Two damaged words are read back to back, so both scrubs wait in the walk engine's queue of two.
    phase("two scrubs queued at once");
    pages.delete();
    for (int bank = 0; bank < 2; bank++) begin
      fresh_pages(1, bank, 0, 0, pages);
      reg_set(REG_ECC_INJECT, {26'b0, 2'(bank), 3'b000, 1'b1});
      mark = new_mark();
      send(pages[bank], 3, 1'b0, 0, mark);
      wait_executed(mark);
      wait_cycles(20);
      reg_expect(REG_ECC_INJECT, 32'h1, 32'h0, "ARM after the fill");
    end
    reg_set(REG_ECC_SINGLE, 0);
    send(pages[0], 3, 1'b0);
    send(pages[1], 3, 1'b0);
    wait_idle();
    wait_cycles(60);
    reg_set(REG_ECC_SINGLE, 0);
    for (int i = 0; i < 4; i++)
      send(pages[i % 2], 3, 1'b0);
    wait_idle();
    wait_cycles(60);
    reg_expect(REG_ECC_SINGLE, 32'hFFFF, 0, "ECC_SINGLE once both scrubs are done");
    reg_set(REG_IRQ_STATUS, 32'hF);

    phase("a scrub racing a commit of the same page");
    for (int gap = 0; gap < 12; gap += 3) begin
      page = make_page(gap % NUM_BANKS, 1'b0);
      reg_set(REG_ECC_INJECT, {26'b0, 2'(gap % NUM_BANKS), 3'b000, 1'b1});
      mark = new_mark();
      send(page, 7, 1'b0, 0, mark);
      wait_executed(mark);
      wait_cycles(10);
      send(page, 7, 1'b0, gap);
      send(page, 7, 1'b1);
      send(page, 7, 1'b0);
      send(page, 8, 1'b0);
      wait_idle();
      wait_cycles(150);
      for (int i = 0; i < 16; i++)
        send(page, i < 2 ? 7 : bench::random_below(LINES), 1'b0);
      wait_idle();
    end
    reg_set(REG_IRQ_STATUS, 32'hF);
    drain();
  endtask

  // The first count walk contexts split a page each and then wait for their held table writes.
  task automatic occupy_contexts(int count, ref logic [PAGE_W-1:0] pages[$]);
    pages.delete();
    fresh_pages(count, -1, 0, 1, pages);
    dram_hold_writes = 1;
    foreach (pages[i])
      send(pages[i], 0, 1'b1);
    wait_idle();
    wait_cycles(40);
  endtask

  task automatic release_contexts();
    dram_hold_writes = 0;
    settle();
  endtask

  task automatic run_walks();
    logic [PAGE_W-1:0] cold [$];
    logic [PAGE_W-1:0] group [$];
    logic [PAGE_W-1:0] pair [$];
    logic [PAGE_W-1:0] page;
    int                line;
    build_world(24, 30);
    release_reset();
    bring_up(24);

    phase("many walks at once: cold pages, slow DRAM");
    dram_delay_min = 100;
    dram_delay_max = 120;
    dram_ready_percent = 70;
    fresh_pages(32, -1, 30, 0, cold);
    foreach (cold[i])
      send(cold[i], bench::random_below(LINES), 1'b0);
    wait_idle();
    bench::note($sformatf("at most %0d table reads outstanding", u_dram.reads_outstanding_max));
    // one context is kept for merges
    if (u_dram.reads_outstanding_max < NUM_CTX - 1)
      bench::error($sformatf("only %0d walks were reading the tables at once", u_dram.reads_outstanding_max));
    dram_delay_min = 2;
    dram_delay_max = 12;

    phase("a read stream to cold pages across the fill bubble");
    cold.delete();
    fresh_pages(3, -1, 30, 0, cold);
    for (int i = 0; i < 60; i++)
      send(cold[i % 6 < 4 ? 0 : (i % 2) + 1], bench::random_below(LINES), 1'b0);
    wait_idle();

    // Contexts are taken lowest first, so holding the ones below puts the walk in each context in turn.
    phase("a cold page read at one request per cycle becomes a hit, in every walk context");
    for (int held = 0; held < NUM_CTX - 1; held++) begin
      occupy_contexts(held, group);
      cold.delete();
      fresh_pages(1, held % NUM_BANKS, 30, 0, cold);
      for (int i = 0; i < 400; i++)
        send(cold[0], bench::random_below(LINES), 1'b0, 0, 0, '1, i < 250 ? 0 : 10 + held);
      wait_idle();
      if (!rme_tb_score::window_hits.exists(10 + held) || rme_tb_score::window_hits[10 + held] == 0)
        bench::error($sformatf("page %07h read at one request per cycle in walk context %0d never resolved from the cache",
                               cold[0], held));

      // A split commits while its table writes are held, then a write to another line and a stream of reads
      // of that line follow across the release, and the page entry must still reach the table.
      line = bench::random_below(LINES);
      send(cold[0], line, 1'b1);
      for (int i = 0; i < 30; i++)
        send(cold[0], line, 1'b0);
      wait_cycles(100);
      line = (line + 1) % LINES;
      send(cold[0], line, 1'b1);
      for (int i = 0; i < 60; i++)
        send(cold[0], line, 1'b0, 1);
      wait_cycles(40);
      release_contexts();
    end
    group.delete();

    phase("read then write of a cold page");
    for (int gap = 0; gap < 4; gap++) begin
      cold.delete();
      fresh_pages(1, gap, 30, 0, cold);
      line = bench::random_below(LINES);
      send(cold[0], line, 1'b0, gap);
      send(cold[0], line, 1'b1);
      send(cold[0], line, 1'b0);
    end
    wait_idle();

    phase("a write miss, then reads of the same line across the fill; a read miss, then a write of its line");
    for (int offset = 0; offset < 12; offset += 2) begin
      cold.delete();
      fresh_pages(1, offset % NUM_BANKS, 30, 0, cold);
      line = bench::random_below(LINES);
      send(cold[0], line, offset % 4 == 0, offset);
      for (int i = 0; i < 24; i++)
        send(cold[0], i % 3 == 0 ? line : bench::random_below(LINES), offset % 4 != 0 && i == 12);
    end
    wait_idle();

    phase("two split pages in one set of one bank, taken in turn");
    make_set_group(2, 2, 100, pair);
    for (int i = 0; i < 64; i++) begin
      page = pair[i % 2];
      line = bench::chance(50) ? frame_line(page) : bench::random_below(LINES);
      if (line < 0)
        line = bench::random_below(LINES);
      send(page, line, bench::chance(25), bench::random_below(2));
    end
    wait_idle();

    phase("more pages in a set than it has ways: evictions and refills");
    make_set_group(1, 5, 40, group);
    for (int i = 0; i < 400; i++)
      send(group[bench::random_below(group.size())], bench::random_below(LINES), bench::chance(30),
           bench::chance(70) ? 0 : bench::random_below(4), 0, random_be());
    wait_idle();

    phase("walks under back-pressure on every DRAM channel");
    dram_ready_percent = 40;
    dram_delay_max = 40;
    cpl_ready_percent = 60;
    random_traffic(800, 30, group, 30, 3);
    wait_idle();
    drain();
  endtask

  task automatic run_splits();
    logic [PAGE_W-1:0] pages [$];
    logic [PAGE_W-1:0] hot [$];
    logic [PAGE_W-1:0] page;
    int                line;
    int                other;
    int                mark;
    build_world(24, 30);
    release_reset();
    bring_up(30);

    phase("a read right behind a write to the same line, 1 to 12 cycles, media_cpl_ready held low");
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 1; offset <= 12; offset++) begin
        pages.delete();
        fresh_pages(1, offset % NUM_BANKS, kind == 1 ? 100 : 0, kind != 2, pages);
        page = pages[0];
        line = kind == 1 ? flash_line(page) : bench::random_below(LINES);
        cpl_stall_until = cycle + 30;
        send(page, line, 1'b1, offset - 1);
        send(page, line, 1'b0);
        wait_idle();
        restock(24);
      end

    phase("second accesses at 1 to 30 cycles after the write that opens a split");
    for (int offset = 1; offset <= 30; offset++) begin
      pages.delete();
      fresh_pages(1, offset % NUM_BANKS, 0, 1, pages);
      page = pages[0];
      line = bench::random_below(LINES);
      other = (line + 1 + bench::random_below(LINES - 1)) % LINES;
      send(page, line, 1'b1, offset - 1);
      send(page, other, 1'b1);
      send(page, other, 1'b0);
      send(page, line, 1'b0);
      wait_idle();
      if (offset % 8 == 0)
        restock(24);
    end

    phase("two writes to line 5 just before a split commits, then a read");
    for (int delay = 0; delay <= 8; delay++) begin
      pages.delete();
      fresh_pages(1, delay % NUM_BANKS, 0, 1, pages);
      page = pages[0];
      mark = new_mark();
      send(page, 3, 1'b1, 0, mark);
      wait_executed(mark);
      wait_cycles(delay);
      send(page, 5, 1'b1);
      send(page, 5, 1'b1, bench::random_below(3));
      send(page, 5, 1'b0);
      wait_idle();
    end
    restock(24);

    phase("writes entering just before a split opens, read while their completions are stalled");
    for (int delay = 1; delay <= 10; delay++) begin
      pages.delete();
      fresh_pages(1, delay % NUM_BANKS, 0, 1, pages);
      page = pages[0];
      cpl_stall_until = cycle + 60;
      send(page, 3, 1'b1, delay - 1);
      send(page, 5, 1'b1);
      send(page, 9, 1'b1);
      wait_cycles(35);
      send(page, 5, 1'b0);
      send(page, 9, 1'b0);
      send(page, 3, 1'b0);
      wait_idle();
      send(page, 5, 1'b0);
      send(page, 9, 1'b0);
      wait_idle();
    end
    restock(24);

    phase("every line of a page written in sequence, cached and cold, then read back");
    for (int kind = 0; kind < 2; kind++) begin
      pages.delete();
      fresh_pages(1, kind + 1, 0, kind == 0, pages);
      for (int i = 0; i < LINES; i++)
        send(pages[0], i, 1'b1, 0, 0, random_be());
      for (int i = 0; i < LINES; i++)
        send(pages[0], i, 1'b0);
      wait_idle();
    end

    phase("a write to a new line between a commit and its acknowledgement");
    pages.delete();
    fresh_pages(1, 3, 0, 1, pages);
    page = pages[0];
    dram_hold_writes = 1;
    mark = new_mark();
    send(page, 3, 1'b1, 0, mark);
    wait_executed(mark);
    wait_cycles(30);
    send(page, 7, 1'b1);
    send(page, 7, 1'b0);
    send(page, 3, 1'b0);
    send(page, 9, 1'b1);
    wait_cycles(60);
    dram_hold_writes = 0;
    wait_idle();
    for (int i = 0; i < 12; i++)
      send(page, i, 1'b0);
    wait_idle();
    restock(24);

    // Changes to pages of one bank, whose table writes are held, take entries 0 to used - 1, so the walk of a
    // cold page opens entry used. Each line of that page is written, and read two requests later, so every
    // read must wait on its line's bit in the entry's wait mask, set by the open or by the write.
    phase("every line of a cold page written and read back, its walk opening each of entries 0 to 10");
    for (int used = 0; used < NUM_CTX - 1; used++) begin
      pages.delete();
      fresh_pages(used, used % NUM_BANKS, 0, 1, pages);
      dram_hold_writes = 1;
      foreach (pages[i])
        send(pages[i], 0, 1'b1);
      wait_idle();
      wait_cycles(40);
      page = make_page(used % NUM_BANKS, 1'b0);
      for (int i = 0; i < LINES; i++) begin
        send(page, i, 1'b1, 0, 0, random_be());
        if (i > 0)
          send(page, i - 1, 1'b0);
      end
      send(page, LINES - 1, 1'b0);
      wait_idle();
      dram_hold_writes = 0;
      settle();
      restock(24);
    end

    phase("partial writes to lines in flash, read back whole");
    for (int i = 0; i < 8; i++) begin
      pages.delete();
      fresh_pages(1, i % NUM_BANKS, i < 4 ? 0 : 100, 1, pages);
      line = flash_line(pages[0]);
      send(pages[0], line, 1'b1, 0, 0, i % 2 ? 64'hFF : random_be());
      send(pages[0], line, 1'b0, 4);
      send(pages[0], line, 1'b0);
    end
    wait_idle();

    phase("races on a few hot pages with completions stalled at random");
    cpl_ready_percent = 60;
    fresh_pages(6, -1, 50, 1, hot);
    restock(24);
    random_traffic(900, 50, hot, 70, 2);
    wait_idle();
    drain();
  endtask

  task automatic run_merges();
    logic [PAGE_W-1:0] writers [$];
    logic [PAGE_W-1:0] pages [$];
    logic [PAGE_W-1:0] page;
    logic [1:0]        resp;
    logic [31:0]       status;
    int                line;
    int                done_before;
    bit                taken;
    int                offset;
    build_world(24, 50);
    keep_frames = 0;
    release_reset();
    bring_up(0);

    phase("no free frame: writes to unsplit pages wait, then a merge frees one");
    fresh_pages(16, -1, 0, 1, writers);
    pages.delete();
    fresh_pages(1, 0, 100, 1, pages);
    done_before = int'(rme_tb_score::writes_done);
    foreach (writers[i])
      send(writers[i], bench::random_below(LINES), 1'b1);
    wait_cycles(400);
    request_merge(pages[0], taken);
    for (int count = 0; count < 4000 && int'(rme_tb_score::writes_done) == done_before; count++)
      @(posedge clk);
    if (int'(rme_tb_score::writes_done) == done_before)
      bench::error("no waiting write went ahead after a merge returned a frame");
    push_frames(24);
    keep_frames = 1;
    wait_idle();
    wait_merge(pages[0]);

    phase("writes to frame lines in the cycles around the merge start");
    for (offset = -12; offset <= 24; offset += 3) begin
      pages.delete();
      fresh_pages(1, (offset + 12) % NUM_BANKS, 100, 1, pages);
      page = pages[0];
      fork
        begin
          if (offset < 0)
            wait_cycles(-offset);
          request_merge(page, taken);
        end
        begin
          if (offset > 0)
            wait_cycles(offset);
          for (int i = 0; i < 8; i++) begin
            line = frame_line(page);
            if (line < 0)
              line = bench::random_below(LINES);
            send(page, line, i % 4 != 3);
          end
        end
      join
      wait_idle();
      wait_merge(page);
      for (int i = 0; i < LINES; i++)
        send(page, i, 1'b0);
      wait_idle();
    end

    // A split in the same bank holds entry 0 with its table writes held back, so the merge's entry is the
    // second one of the bank, and the merge done is late so that the writes meet the merge entry.
    phase("writes to frame lines during a merge whose pending entry is the second in its bank");
    mdone_delay_min = 150;
    mdone_delay_max = 200;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      writers.delete();
      fresh_pages(1, bank, 0, 1, writers);
      pages.delete();
      fresh_pages(1, bank, 100, 1, pages);
      page = pages[0];
      dram_hold_writes = 1;
      send(writers[0], 0, 1'b1);
      wait_idle();
      wait_cycles(40);
      line = frame_line(page);
      fork
        request_merge(page, taken);
        begin
          wait_merge_command(page);
          for (int i = 0; i < 6; i++)
            send(page, line, i % 2 == 0);
        end
      join
      wait_cycles(100);
      dram_hold_writes = 0;
      wait_idle();
      wait_merge(page);
      settle();
    end
    mdone_delay_min = 4;
    mdone_delay_max = 20;

    phase("reads of a page racing the end of its merge");
    merge_ready_percent = 50;
    for (int round = 0; round < 3; round++) begin
      pages.delete();
      fresh_pages(1, round, 100, 1, pages);
      drain();
      page = pages[0];
      fork
        request_merge(page, taken);
        begin
          int              line_next;
          longint unsigned start;
          line_next = 0;
          start = cycle;
          while ((rme_tb_score::merge_open.exists(page) || line_next < 8) && cycle - start < 3000) begin
            send(page, line_next % LINES, 1'b0, 2 * round);
            line_next++;
            while (host_queue.size() > 2)
              @(posedge clk);
          end
          if (rme_tb_score::merge_open.exists(page))
            bench::error($sformatf("merge of page %07h not finished after 3000 cycles of reads to the page", page));
          for (int i = 0; i < 20; i++)
            send(page, bench::random_below(LINES), 1'b0);
        end
      join
      wait_idle();
      wait_merge(page);
    end
    merge_ready_percent = 100;

    phase("a merge, writes that wait during it and split the page again, a second merge");
    pages.delete();
    fresh_pages(1, 3, 100, 1, pages);
    page = pages[0];
    request_merge(page, taken);
    send(page, 1, 1'b1);
    send(page, 2, 1'b1, 0, 0, 64'hF0);
    send(page, 1, 1'b0);
    wait_idle();
    wait_merge(page);
    for (int i = 0; i < 4; i++)
      send(page, i, 1'b0);
    wait_idle();
    if (!rme_tb_score::pages[page].split)
      send(page, 5, 1'b1);
    wait_idle();
    request_merge(page, taken);
    wait_merge(page);
    for (int i = 0; i < 8; i++)
      send(page, i, 1'b0);
    wait_idle();

    phase("a merge done with an error leaves the page as it was; merges of pages that are not split do nothing");
    pages.delete();
    fresh_pages(1, 2, 100, 1, pages);
    mdone_failures = 1;
    request_merge(pages[0], taken);
    wait_cycles(200);
    for (int i = 0; i < LINES; i += 4)
      send(pages[0], i, i % 8 == 4);
    wait_idle();
    if (rme_tb_score::merge_open.exists(pages[0]))
      bench::error("a merge answered with an error did not end");
    rme_tb_score::merge_open.delete(pages[0]);
    request_merge(pages[0], taken);
    wait_merge(pages[0]);
    writers.delete();
    fresh_pages(1, 0, 0, 1, writers);
    merge_without_command(writers[0], "an unsplit page");
    merge_without_command(unmapped[0], "an unmapped page");
    merge_without_command(unmapped[1], "a page whose level-1 entry is absent");
    wait_cycles(200);
    for (int i = 0; i < 8; i++)
      send(writers[0], i, 1'b0);
    wait_idle();

    phase("a full free-frame list: pushes refused, a merge still returns its frame");
    keep_frames = 0;
    drain();
    reg_read(REG_STATUS, status);
    for (int i = int'(status[13:8]); i < FFL_DEPTH; i++)
      push_frames(1);
    reg_expect(REG_STATUS, 32'h3F00, 32'(FFL_DEPTH) << 8, "FREE_FRAMES with the list filled");
    foreach (rme_tb_score::frame_state[frame])
      if (rme_tb_score::frame_state[frame] == rme_tb_score::FRAME_SPARE) begin
        reg_write(REG_FRAME_PUSH, 32'(frame), resp);
        if (resp != 2'b10)
          bench::error("frame push with the free-frame list full was not refused");
        if (resp == 2'b00)
          rme_tb_score::frame_state[frame] = rme_tb_score::FRAME_FREE;
        break;
      end
    pages.delete();
    fresh_pages(1, 1, 100, 1, pages);
    request_merge(pages[0], taken);
    foreach (rme_tb_score::frame_state[frame])
      if (rme_tb_score::frame_state[frame] == rme_tb_score::FRAME_SPARE) begin
        reg_write(REG_FRAME_PUSH, 32'(frame), resp);
        if (resp != 2'b10)
          bench::error("frame push with a merge in flight and no room for its frame was not refused");
        if (resp == 2'b00)
          rme_tb_score::frame_state[frame] = rme_tb_score::FRAME_FREE;
        break;
      end
    writers.delete();
    fresh_pages(1, 2, 0, 1, writers);
    send(writers[0], 4, 1'b1);
    wait_idle();
    wait_merge(pages[0]);
    drain();
    reg_expect(REG_STATUS, 32'h3F00, 32'(FFL_DEPTH) << 8, "FREE_FRAMES after a split and a merge on a full list");
    keep_frames = 1;

    phase("merges during random traffic");
    cpl_ready_percent = 70;
    merge_ready_percent = 60;
    push_frames(4);
    fork
      random_traffic(600, 40, writers, 10, 2);
      for (int i = 0; i < 4; i++) begin
        wait_cycles(100);
        page = working[bench::random_below(working.size())];
        if (is_split(page))
          request_merge(page, taken);
      end
    join
    wait_idle();
    drain();
  endtask

  task automatic run_errors();
    logic [PAGE_W-1:0] pages [$];
    logic [PAGE_W-1:0] others [$];
    logic [PAGE_W-1:0] page;
    logic [13:0]       index;
    int                errors_before;
    int                line;
    build_world(20, 30, 1);
    release_reset();
    bring_up(16);

    // The last kind is a write to a cached page, whose hold entry the failed walk retires while more accesses
    // to the page arrive.
    phase("SLVERR on a table read: the page entry, the line-map record, the level-1 entry, under a hold entry");
    for (int kind = 0; kind < 4; kind++) begin
      pages.delete();
      fresh_pages(1, kind, kind == 1 ? 100 : 0, kind == 3, pages);
      page = pages[0];
      index = bench::page_l1_index(page);
      case (kind)
        0: read_error_address = bench::page_entry_address(rme_tb_score::l2_base_of[index], page);
        1: read_error_address = bench::line_map_address(rme_tb_score::lm_base_of[index], page);
        2: read_error_address = bench::l1_entry_address(l1_base, page);
        default: read_error_address = bench::page_entry_address(rme_tb_score::l2_base_of[index], page);
      endcase
      read_error_count = 1;
      rme_tb_score::pages[page].error_allowed = 1;
      errors_before = int'(rme_tb_score::error_status_count);
      line = kind == 1 ? frame_line(page) : bench::random_below(LINES);
      send(page, line, kind == 3);
      send(page, (line + 1) % LINES, 1'b0);
      send(page, (line + 2) % LINES, 1'b1);
      if (kind == 3)
        for (int i = 0; i < 24; i++)
          send(page, (line + i) % LINES, i % 2 == 0);
      wait_idle();
      if (read_error_count != 0)
        bench::error($sformatf("the walk never read table address %010h", read_error_address));
      if (int'(rme_tb_score::error_status_count) == errors_before)
        bench::error("a failed table read gave no request an error status");
      reg_expect(REG_READ_ERRORS, 32'hFFFF, 32'(kind + 1), "READ_ERRORS");
      reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.READ_ERROR");
      expect_irq(1'b1, "read error");
      reg_set(REG_IRQ_STATUS, 32'h2);
      expect_irq(1'b0, "read error cleared");
      rme_tb_score::pages[page].error_allowed = 0;
      for (int i = 0; i < 4; i++)
        send(page, (line + i) % LINES, 1'b0);
      wait_idle();
    end

    phase("SLVERR on a table read in every walk context");
    for (int held = 0; held < NUM_CTX - 1; held++) begin
      occupy_contexts(held, pages);
      reg_set(REG_READ_ERRORS, 0);
      pages.delete();
      fresh_pages(1, held % NUM_BANKS, 0, 0, pages);
      page = pages[0];
      read_error_address = bench::page_entry_address(rme_tb_score::l2_base_of[bench::page_l1_index(page)], page);
      read_error_count = 1;
      rme_tb_score::pages[page].error_allowed = 1;
      errors_before = int'(rme_tb_score::error_status_count);
      send(page, held, 1'b0);
      send(page, held + 1, 1'b1);
      wait_idle();
      if (int'(rme_tb_score::error_status_count) != errors_before + 2)
        bench::error($sformatf("a failed table read in walk context %0d gave %0d of its 2 requests an error status", held,
                               int'(rme_tb_score::error_status_count) - errors_before));
      reg_expect(REG_READ_ERRORS, 32'hFFFF, 32'h1, $sformatf("READ_ERRORS after a failed read in walk context %0d",
                                                             held));
      rme_tb_score::pages[page].error_allowed = 0;
      release_contexts();
    end
    reg_set(REG_IRQ_STATUS, 32'h2);

    phase("SLVERR once on a table write: the retry succeeds");
    pages.delete();
    fresh_pages(1, 1, 0, 1, pages);
    page = pages[0];
    write_error_address = bench::page_entry_address(rme_tb_score::l2_base_of[bench::page_l1_index(page)], page);
    write_error_count = 1;
    send(page, 4, 1'b1);
    send(page, 4, 1'b0);
    wait_idle();
    drain();
    if (write_error_count != 0)
      bench::error("the split never wrote its page entry");
    reg_expect(REG_STATUS, 32'h2, 32'h0, "STATUS.FAILED after one retried table write");
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS.WRITE_FAIL after one retried table write");

    // The failing walk runs in the first walk context, then with ten contexts held in the last one, and the
    // block is reset after each.
    for (int round = 0; round < 2; round++) begin
      phase("SLVERR on every attempt: the entry keeps forwarding and the block reports the page");
      occupy_contexts(round == 0 ? 0 : NUM_CTX - 2, others);
      pages.delete();
      fresh_pages(1, 2, 0, 1, pages);
      page = pages[0];
      write_error_address = bench::page_entry_address(rme_tb_score::l2_base_of[bench::page_l1_index(page)], page);
      write_error_count = 1 + TABLE_RETRIES;
      rme_tb_score::pages[page].failed = 1;
      send(page, 6, 1'b1);
      wait_idle();
      release_contexts();
      drain();
      if (write_error_count != 0)
        bench::error($sformatf("the table write was tried %0d times, expected %0d", 1 + TABLE_RETRIES - write_error_count,
                        1 + TABLE_RETRIES));
      write_error_count = 0;
      reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.FAILED");
      reg_expect(REG_FAILED_PAGE, 32'h0FFF_FFFF, 32'(page), "FAILED_PAGE");
      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.WRITE_FAIL");
      expect_irq(1'b1, "table write failure");
      for (int i = 0; i < 8; i++)
        send(page, i < 4 ? 6 : bench::random_below(LINES), i == 2);
      wait_idle();

      // a write to a new line of the failed page is a record, and it completes with an error
      rme_tb_score::pages[page].error_allowed = 1;
      errors_before = int'(rme_tb_score::error_status_count);
      send(page, 9, 1'b1);
      wait_idle();
      if (int'(rme_tb_score::error_status_count) != errors_before + 1)
        bench::error("a write to a new line of a page whose table write failed did not complete with STATUS_ERROR");

      phase("firmware resets the block");
      core_reset(1'b0);
      wait_block_ready();
      check_control_defaults("after rst_n");
      reg_expect(REG_STATUS, 32'h2, 32'h0, "STATUS.FAILED after rst_n");
      reg_expect(REG_FAILED_PAGE, '1, '0, "FAILED_PAGE after rst_n");
      bring_up(16);
    end
    random_traffic(400, 40, pages, 20, 2);
    wait_idle();
    drain();
  endtask

  // traffic in the background while a reset lands
  task automatic background_traffic(int count);
    logic [PAGE_W-1:0] none [$];
    traffic_running = 1;
    fork
      begin
        random_traffic(count, 40, none, 0, 2);
        traffic_running = 0;
      end
    join_none
  endtask

  task automatic wait_traffic();
    while (traffic_running)
      @(posedge clk);
  endtask

  task automatic first_register_read(string what);
    fork
      reg_expect(REG_ID, '1, ID_VALUE, what);
    join_none
  endtask

  task automatic run_resets();
    logic [PAGE_W-1:0] pages [$];
    logic [31:0]       status;
    logic [31:0]       status_after;
    logic [1:0]        resp;
    logic [31:0]       unused;
    logic [FRAME_W-1:0] frame;
    lite_op_t          op;
    int                ticket;
    longint unsigned   handshake;
    build_world(20, 30, 1);
    release_reset();
    bring_up(16);

    phase("rst_n alone in mid-traffic, from random states");
    for (int round = 0; round < 3; round++) begin
      background_traffic(300);
      wait_cycles(bench::random_range(20, 200));
      core_reset(1'b0);
      first_register_read("ID in the first cycle after rst_n");
      wait_block_ready();
      check_control_defaults("after rst_n");
      reg_expect(REG_STATUS, 32'h3F02, 32'h0, "STATUS after rst_n");
      bring_up(16);
      wait_traffic();
      wait_idle();
    end

    phase("rst_n with table reads outstanding");
    dram_delay_min = 80;
    dram_delay_max = 150;
    pages.delete();
    fresh_pages(8, -1, 30, 0, pages);
    foreach (pages[i])
      send(pages[i], bench::random_below(LINES), 1'b0);
    for (int count = 0; count < 400 && dram_outstanding < 4; count++)
      @(posedge clk);
    if (dram_outstanding < 4)
      bench::error("no table reads outstanding to reset");
    core_reset(1'b0);
    dram_delay_min = 2;
    dram_delay_max = 12;
    bring_up(16);
    foreach (pages[i])
      send(pages[i], bench::random_below(LINES), 1'b0);
    wait_idle();

    phase("ctl_aresetn alone in mid-traffic");
    for (int round = 0; round < 3; round++) begin
      background_traffic(300);
      wait_cycles(bench::random_range(20, 100));
      reg_read(REG_STATUS, status);
      control_reset();
      first_register_read("ID in the first cycle after ctl_aresetn");
      check_control_defaults("after ctl_aresetn", 1);
      reg_read(REG_STATUS, status_after);
      if (!status_after[0])
        bench::error("STATUS.READY fell with ctl_aresetn");
      reg_set(REG_IRQ_ENABLE, 32'(irq_enable));
      wait_traffic();
      wait_idle();
    end

    phase("both together, released on one edge");
    background_traffic(300);
    wait_cycles(bench::random_range(20, 100));
    core_reset(1'b1);
    first_register_read("ID in the first cycle after both resets");
    wait_block_ready();
    check_control_defaults("after both resets");
    bring_up(16);
    wait_traffic();
    wait_idle();

    phase("each reset in each cycle of a frame push crossing to the core clock");
    keep_frames = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        drain();
        reg_read(REG_STATUS, status);
        frame = '0;
        foreach (rme_tb_score::frame_state[candidate])
          if (rme_tb_score::frame_state[candidate] == rme_tb_score::FRAME_SPARE) begin
            frame = candidate;
            break;
          end
        ticket = int'(lite_pushed);
        lite_pushed++;
        op.ticket = 32'(ticket);
        op.write = 1'b1;
        op.address = REG_FRAME_PUSH;
        op.data = 32'(frame);
        op.strobe = 4'hF;
        handshake = lite_write_cycle;
        lite_queue.push_back(op);
        while (lite_write_cycle == handshake)
          @(posedge clk);
        wait_cycles(offset);
        if (kind == 1)
          control_reset();
        else
          core_reset(kind == 2);
        while (!lite_resp.exists(ticket))
          @(posedge clk);
        if (kind != 1) begin
          wait_block_ready();
          reg_expect(REG_STATUS, 32'h3F00, 32'h0, "FREE_FRAMES after rst_n during a frame push");
          bring_up(8);
        end else begin
          reg_read(REG_STATUS, status_after);
          if (status_after[13:8] == status[13:8] + 6'd1)
            rme_tb_score::frame_state[frame] = rme_tb_score::FRAME_FREE;
          else if (status_after[13:8] != status[13:8])
            bench::error($sformatf("FREE_FRAMES went from %0d to %0d over one frame push and ctl_aresetn", status[13:8],
                            status_after[13:8]));
          reg_set(REG_IRQ_ENABLE, 32'(irq_enable));
        end
        push_frames(3);
        pages.delete();
        fresh_pages(3, -1, 0, 0, pages);
        foreach (pages[i])
          send(pages[i], bench::random_below(LINES), 1'b1);
        wait_idle();
      end
    keep_frames = 1;

    phase("ctl_aresetn in each cycle of a merge request crossing to the core clock");
    for (int offset = 0; offset < 8; offset++) begin
      drain();
      pages.delete();
      fresh_pages(1, offset % NUM_BANKS, 100, 1, pages);
      rme_tb_score::merge_open[pages[0]] = 1;
      ticket = int'(lite_pushed);
      lite_pushed++;
      op.ticket = 32'(ticket);
      op.write = 1'b1;
      op.address = REG_MERGE;
      op.data = 32'(pages[0]);
      op.strobe = 4'hF;
      handshake = lite_write_cycle;
      lite_queue.push_back(op);
      while (lite_write_cycle == handshake)
        @(posedge clk);
      wait_cycles(offset);
      control_reset();
      while (!lite_resp.exists(ticket))
        @(posedge clk);
      for (int count = 0; count < 2000 && rme_tb_score::merge_open.exists(pages[0]); count++)
        @(posedge clk);
      if (rme_tb_score::merge_open.exists(pages[0])) begin
        if (lite_aborted[ticket] && rme_tb_score::merge_count == rme_tb_score::release_count)
          rme_tb_score::merge_open.delete(pages[0]);
        else
          bench::error($sformatf("merge of page %07h not finished after ctl_aresetn", pages[0]));
      end
      reg_set(REG_IRQ_ENABLE, 32'(irq_enable));
      for (int i = 0; i < 8; i++)
        send(pages[0], bench::random_below(LINES), bench::chance(30));
      wait_idle();
    end
    drain();
  endtask

  // Shift on chains 5 to 7, then resets with ones in their tail registers. The same run must pass on the RTL, where
  // each chain is its head and tail register, and on the netlists, where chains 5 and 6 are about 3,805 stages on
  // clk and chain 7 is 232 on clk_lite. The flush and the bounds therefore cover the netlists with some margin, and
  // a marker is found by a change from the flushed level, since every scan flip-flop of a netlist inverts. Chains
  // 0 to 4 pass through the partitions, whose RTL drives scan_out low, so their scan_in stays low.
  localparam int SCAN_CLK_STAGES  = 4400;
  localparam int SCAN_LITE_STAGES = 300;

  task automatic run_scan();
    logic [2:0] level;
    int         edges [3];
    int         stages [3];
    int         width [3];
    int         arrived [3];
    bit         done;
    bit         lite_edge;
    int         longest;
    int         lite_edges;
    build_world(8, 30);
    scan_window = 1;
    @(negedge clk);

    phase("chains 5 to 7 flushed with zeros, rst_n high");
    scan_in = 8'h00;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ctl_aresetn = 1'b1;
    repeat (SCAN_CLK_STAGES) @(negedge clk);
    level = scan_out[7:5];
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      if (scan_out[7:5] !== level)
        bench::error($sformatf("scan_out[7:5] still moves after %0d cycles of zeros: %b, then %b", SCAN_CLK_STAGES,
                               level, scan_out[7:5]));
    end

    // Chain 7 moves at clk_lite edges, which come at every other clk edge in a shift, so its marker is held for
    // two cycles.
    phase("a marker on chains 5 to 7");
    scan_in[7:5] = 3'b111;
    for (int i = 0; i < 3; i++) begin
      edges[i] = 0;
      width[i] = 0;
      stages[i] = 0;
      arrived[i] = 0;
    end
    done = 0;
    for (int cycles = 1; cycles <= SCAN_CLK_STAGES + 8 && !done; cycles++) begin
      lite_edge = lite_phase;
      @(negedge clk);
      if (cycles == 1)
        scan_in[6:5] = 2'b00;
      if (cycles == 2)
        scan_in[7] = 1'b0;
      done = 1;
      for (int i = 0; i < 3; i++) begin
        if (i < 2 || lite_edge) begin
          edges[i]++;
          if (scan_out[5 + i] !== level[i]) begin
            if (width[i] == 0) begin
              stages[i] = edges[i];
              arrived[i] = cycles;
            end
            width[i]++;
          end
        end
        if (width[i] == 0 || edges[i] < stages[i] + 2)
          done = 0;
      end
    end

    // The head and tail registers do not invert, so a chain with nothing between them keeps the level.
    for (int i = 0; i < 3; i++) begin
      if (width[i] == 0) begin
        bench::error($sformatf("no marker from scan_out[%0d] within %0d stages", 5 + i,
                               i < 2 ? SCAN_CLK_STAGES : SCAN_LITE_STAGES));
        continue;
      end
      bench::note($sformatf("chain %0d: the marker came out after %0d stages, %0d cycles", 5 + i, stages[i],
                            arrived[i]));
      if (stages[i] < 2 || stages[i] > (i < 2 ? SCAN_CLK_STAGES : SCAN_LITE_STAGES))
        bench::error($sformatf("chain %0d is %0d stages long", 5 + i, stages[i]));
      if (width[i] != 1)
        bench::error($sformatf("the marker lasted %0d stages on scan_out[%0d], not 1", width[i], 5 + i));
      if (stages[i] == 2 && level[i] !== 1'b0)
        bench::error($sformatf("chain %0d holds only its head and tail register and inverts", 5 + i));
    end

    // Each chain shifts out the inverse of its flushed level from the inverse input on.
    phase("ones shifted into the tail registers");
    longest = 0;
    foreach (arrived[i])
      if (arrived[i] > longest)
        longest = arrived[i];
    longest += 4;
    scan_in[7:5] = ~level;
    repeat (longest) @(negedge clk);
    if (scan_out[7:5] !== 3'b111)
      bench::error($sformatf("scan_out[7:5] is %b after %0d cycles of ones", scan_out[7:5], longest));

    // rst_n has not passed the reset stages at chain 7's first clk_lite edge, so ctl_aresetn alone clears it.
    // Chains 5 and 6 take rst_n after the stages, by the fourth edge.
    phase("scan_en low, rst_n and ctl_aresetn together");
    scan_en = 1'b0;
    rst_n = 1'b0;
    ctl_aresetn = 1'b0;
    lite_edges = 0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      lite_edge = lite_phase;
      @(negedge clk);
      lite_edges += int'(lite_edge);
      if (lite_edges >= 1 && scan_out[7] !== 1'b0)
        bench::error($sformatf("scan_out[7] is %b after the first clk_lite edge with ctl_aresetn low", scan_out[7]));
      if (edge_count >= 4 && scan_out[6:0] !== 7'h00)
        bench::error($sformatf("scan_out[6:0] is %02h at edge %0d of rst_n", scan_out[6:0], edge_count));
    end
    check_core_reset_quiet();

    phase("a second shift, under rst_n alone");
    ctl_aresetn = 1'b1;
    scan_en = 1'b1;
    repeat (longest) @(negedge clk);
    if (scan_out[7:5] !== 3'b111)
      bench::error($sformatf("scan_out[7:5] is %b after %0d cycles of ones under rst_n", scan_out[7:5], longest));
    scan_en = 1'b0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(negedge clk);
      if (edge_count >= 4 && scan_out[6:0] !== 7'h00)
        bench::error($sformatf("scan_out[6:0] is %02h at edge %0d of rst_n after a shift", scan_out[6:0],
                               edge_count));
      if (edge_count >= 5 && scan_out[7] !== 1'b0)
        bench::error($sformatf("scan_out[7] is %b at edge %0d of rst_n after a shift", scan_out[7], edge_count));
    end
    check_core_reset_quiet();
    scan_window = 0;

    phase("traffic after the shift");
    release_reset();
    bring_up(16);
    foreach (working[i])
      send(working[i], bench::random_below(LINES), bench::chance(30));
    wait_idle();
    drain();
  endtask

  task automatic run_random();
    logic [PAGE_W-1:0] hot [$];
    logic [PAGE_W-1:0] page;
    bit                heavy;
    bit                taken;
    logic [31:0]       status;
    int                count;
    heavy = $test$plusargs("heavy");
    build_world(32, 35);
    make_set_group(1, 4, 50, hot);
    make_set_group(3, 4, 50, hot);
    cpl_ready_percent = heavy ? 40 : 75;
    merge_ready_percent = heavy ? 30 : 70;
    credit_delay_max = heavy ? 12 : 3;
    dram_ready_percent = heavy ? 40 : 70;
    dram_delay_max = heavy ? 80 : 20;
    lite_ready_percent = heavy ? 40 : 80;
    mdone_delay_max = heavy ? 80 : 30;
    release_reset();
    bring_up(20);
    count = heavy ? 2500 : 3500;
    traffic_running = 1;
    fork
      begin
        random_traffic(count, 45, hot, 40, heavy ? 4 : 1);
        traffic_running = 0;
      end
      begin
        while (traffic_running) begin
          wait_cycles(bench::random_range(150, 400));
          case (bench::random_below(4))
            0, 1: begin
              if (bench::chance(50))
                page = hot[bench::random_below(hot.size())];
              else
                page = working[bench::random_below(working.size())];
              if (is_split(page))
                request_merge(page, taken);
            end
            2: reg_set(REG_ECC_INJECT, {26'b0, 2'(bench::random_below(4)), 1'b0, 1'(bench::random_below(2)),
                                        1'(bench::random_below(2)), 1'b1});
            default: reg_read(REG_STATUS, status);
          endcase
          restock();
        end
      end
    join
    wait_idle();
    drain();
  endtask

  // Firmware stops topping the list up, and writes to new pages split them until the list holds count frames.
  task automatic leave_frames(int count);
    logic [PAGE_W-1:0] fillers [$];
    logic [31:0]       status;
    keep_frames = 0;
    while (restocking)
      @(posedge clk);
    drain();
    reg_read(REG_STATUS, status);
    if (int'(status[13:8]) < count) begin
      push_frames(count - int'(status[13:8]));
    end else if (int'(status[13:8]) > count) begin
      fresh_pages(int'(status[13:8]) - count, -1, 0, 1, fillers);
      foreach (fillers[i])
        send(fillers[i], 0, 1'b1);
      drain();
    end
    reg_expect(REG_STATUS, 32'h3F00, 32'(count) << 8, "FREE_FRAMES after splits used the rest");
  endtask

  // directed cases from files, one command per line; +cases names the first file

  function automatic int case_line(string name, string text);
    if (!case_pages.exists(name)) begin
      bench::error($sformatf("case file names page %s, which no page command made", name));
      return 0;
    end
    if (text == "same")
      return case_last_line.exists(name) ? case_last_line[name] : 0;
    if (text == "frame")
      case_last_line[name] = frame_line(case_pages[name]) < 0 ? 0 : frame_line(case_pages[name]);
    else if (text == "flash")
      case_last_line[name] = flash_line(case_pages[name]) < 0 ? 0 : flash_line(case_pages[name]);
    else if (text == "next") begin
      if (!case_next_line.exists(name))
        case_next_line[name] = 0;
      case_last_line[name] = case_next_line[name];
      case_next_line[name] = (case_next_line[name] + 1) % LINES;
    end else
      case_last_line[name] = text.atoi();
    return case_last_line[name];
  endfunction

  function automatic bit read_lines(string path, ref string lines[$]);
    int    file;
    string text;
    file = $fopen(path, "r");
    if (file == 0) begin
      bench::error($sformatf("case file %s cannot be read", path));
      return 0;
    end
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      lines.push_back(text);
    end
    $fclose(file);
    return 1;
  endfunction

  // a line's words, with empty words after the last so that optional arguments read as empty
  function automatic void split_words(string text, ref string word[$]);
    string item;
    word.delete();
    item = "";
    for (int i = 0; i < text.len(); i++)
      if (text[i] inside {" ", "\t", "\n", "\r"}) begin
        if (item != "")
          word.push_back(item);
        item = "";
      end else begin
        item = {item, string'(text[i])};
      end
    if (item != "")
      word.push_back(item);
    while (word.size() < 8)
      word.push_back("");
  endfunction

  // Included files are spliced into the list in place, since the simulators disagree on recursive tasks.
  task automatic run_case_file(string path);
    string             lines [$];
    string             included [$];
    int                index;
    int                includes;
    int                count;
    string             text;
    string             word [$];
    string             rest;
    logic [PAGE_W-1:0] group [$];
    logic [BE_W-1:0]   be;
    bit                taken;
    bit                busy;
    int                mark;
    logic [31:0]       status;
    if (!read_lines(path, lines))
      return;
    index = 0;
    includes = 0;
    while (index < lines.size()) begin
      text = lines[index];
      index++;
      split_words(text, word);
      count = 0;
      foreach (word[i])
        if (word[i] != "")
          count = i + 1;
      if (count == 0 || word[0].substr(0, 0) == "#")
        continue;
      case (word[0])
        "repeat": begin
          included.delete();
          rest = "";
          for (int i = 2; i < count; i++)
            if (word[i] == ";") begin
              included.push_back(rest);
              rest = "";
            end else begin
              rest = {rest, word[i], " "};
            end
          included.push_back(rest);
          for (int i = 0; i < word[1].atoi(); i++)
            for (int j = included.size() - 1; j >= 0; j--)
              lines.insert(index, included[j]);
        end
        "resolves": begin
          mark = new_mark();
          send(case_pages[word[2]], case_line(word[2], word[3]), word[1] == "write", 0, mark);
          for (int i = 0; i < 2000 && !rme_tb_score::mark_resolved.exists(mark); i++)
            @(posedge clk);
          if (!rme_tb_score::mark_resolved.exists(mark) || !rme_tb_score::mark_resolved[mark])
            bench::error($sformatf("case file %s: %s of page %s line %s did not leave resolved", path, word[1], word[2],
                                   word[3]));
        end
        "check":
          if (word[1] == "waiting") begin
            busy = 0;
            foreach (rme_tb_score::requests[tag])
              if (rme_tb_score::requests[tag].page == case_pages[word[2]])
                busy = 1;
            if (!busy)
              bench::error($sformatf("case file %s: no request to page %s is waiting", path, word[2]));
          end else if (word[1] == "fence") begin
            wait_cycles(20);
            reg_read(REG_STATUS, status);
            if (status[16 + word[2].atoi()] != (word[3] == "on"))
              bench::error($sformatf("case file %s: STATUS %08h, bank %s should be %s", path, status, word[2],
                                     bench::choice(word[3] == "on", "fenced", "unfenced")));
          end else if (word[1] == "held") begin
            busy = host_presenting && u_host.item.page == case_pages[word[2]];
            foreach (host_queue[i])
              if (host_queue[i].page == case_pages[word[2]])
                busy = 1;
            if (!busy)
              bench::error($sformatf("case file %s: every request to page %s has been taken", path, word[2]));
            else if (host_presenting)
              bench::note($sformatf("the request presented has waited %0d cycles for host_req_ready",
                                    cycle - u_host.presented_at));
          end else if (word[1] == "frames") begin
            reg_read(REG_STATUS, status);
            if (int'(status[13:8]) != word[2].atoi())
              bench::error($sformatf("case file %s: FREE_FRAMES is %0d, expected %s", path, status[13:8], word[2]));
          end else begin
            bench::error($sformatf("case file %s: unknown check %s", path, word[1]));
          end
        "include": begin
          included.delete();
          includes++;
          if (includes > 64)
            bench::error($sformatf("case file %s: more than 64 includes", path));
          else if (read_lines(word[1], included))
            for (int i = included.size() - 1; i >= 0; i--)
              lines.insert(index, included[i]);
        end
        "case": begin
          keep_frames = 1;
          drain();
          // names and cache sets are the case's own, and the last case's pages are never used again
          foreach (case_pages[name])
            set_taken.delete({bench::page_bank(case_pages[name]), bench::page_set(case_pages[name])});
          case_pages.delete();
          case_next_line.delete();
          case_last_line.delete();
          dram_delay_min = case_dram_delay_min;
          dram_delay_max = case_dram_delay_max;
          mdone_held_until = 0;
          phase({"case ", word[1]});
          cases_read++;
        end
        "page": begin
          group.delete();
          fresh_pages(1, word[2].atoi(), word[3] == "split" ? 100 : 0, word[4] != "cold", group);
          case_pages[word[1]] = group[0];
        end
        "group": begin
          group.delete();
          make_set_group(word[1].atoi(), count - 3, word[2] == "split" ? 100 : 0, group);
          for (int i = 3; i < count; i++)
            case_pages[word[i]] = group[i - 3];
        end
        "read":
          send(case_pages[word[1]], case_line(word[1], word[2]), 1'b0, word[3].atoi());
        "write": begin
          be = '1;
          if (word[4] != "")
            void'($sscanf(word[4], "%h", be));
          send(case_pages[word[1]], case_line(word[1], word[2]), 1'b1, word[3].atoi(), 0, be);
        end
        "merge":
          if (word[2] == "once" && word[3] == "nowait")
            fork
              merge_once(case_pages[word[1]], word[1]);
            join_none
          else if (word[2] == "once")
            merge_once(case_pages[word[1]], word[1]);
          else
            fork
              request_merge(case_pages[word[1]], taken);
            join_none
        "from":
          case_next_line[word[1]] = word[2].atoi() % LINES;
        "frames":
          if (word[1] == "left")
            leave_frames(word[2].atoi());
          else
            push_frames(word[1].atoi());
        "stall":
          if (word[1] == "cpl")
            cpl_stall_until = cycle + longint'(word[2].atoi());
          else
            merge_stall_until = cycle + longint'(word[2].atoi());
        "fail":
          if (word[1] == "read") begin
            read_error_address = bench::page_entry_address(
                rme_tb_score::l2_base_of[bench::page_l1_index(case_pages[word[2]])], case_pages[word[2]]);
            read_error_count = 1;
            rme_tb_score::pages[case_pages[word[2]]].error_allowed = 1;
          end else begin
            bench::error($sformatf("case file %s: unknown failure %s", path, word[1]));
          end
        "dram": begin
          dram_delay_min = word[1].atoi();
          dram_delay_max = word[1].atoi();
        end
        "hold":
          if (word[1] == "done")
            mdone_held_until = '1;
          else
            dram_hold_writes = 1;
        "push":
          if (word[1] == "after" && word[2] == "done")
            push_after_done(word[3].atoi(), path);
          else
            bench::error($sformatf("case file %s: unknown push %s %s", path, word[1], word[2]));
        "release": begin
          dram_hold_writes = 0;
          writes_released_at = cycle;
        end
        "wait":
          if (word[1] == "sent")
            wait_sent();
          else if (word[1] == "idle")
            wait_idle();
          else if (word[1] == "page")
            wait_page(case_pages[word[2]]);
          else if (word[1] == "merge")
            wait_merge_command(case_pages[word[2]]);
          else if (word[1] == "unfence")
            wait_unfence(word[2].atoi());
          else
            wait_cycles(word[1].atoi());
        "reset":
          if (word[1] == "control") begin
            control_reset();
          end else begin
            if (word[2] != "") begin
              keep_frames = 0;
              while (restocking)
                @(posedge clk);
            end
            core_reset(word[1] == "both");
            bring_up(word[2] == "" ? 16 : word[2].atoi());
          end
        "end": begin
          wait_idle();
          foreach (case_pages[name])
            wait_merge(case_pages[name]);
          drain();
          reg_expect(REG_STATUS, 32'hF_0000, 32'h0, "STATUS.FENCED with the block quiet");
        end
        default:
          bench::error($sformatf("case file %s: unknown command %s", path, word[0]));
      endcase
    end
  endtask

  // one MERGE write, whichever way the block answers it
  task automatic merge_once(logic [PAGE_W-1:0] page, string name);
    logic [1:0] resp;
    string      answer;
    reg_write(REG_MERGE, 32'(page), resp);
    answer = $sformatf("response %0d", resp);
    if (resp == 2'b00)
      answer = "OKAY";
    else if (resp == 2'b10)
      answer = "SLVERR";
    bench::note($sformatf("MERGE of page %s (%07h) answered %s", name, page, answer));
  endtask

  // The held merge done is taken at edge done_edge, and a FRAME_PUSH offers its address and data first at
  // done_edge + offset. The merge's frame counts once against the push both before and after its done, so the
  // push is taken at every offset while the list has room for it and that frame.
  task automatic push_after_done(int offset, string path);
    logic [FRAME_W-1:0] frame;
    logic [1:0]         resp;
    longint unsigned    done_edge;
    bit                 found;
    if (mdone_held_until != '1 || rme_tb_score::merges.size() != 1) begin
      bench::error($sformatf("case file %s: push after done needs one merge command out and its done held", path));
      return;
    end
    while (lite_queue.size() > 0 || u_lite.busy)
      @(posedge clk);
    take_spare_frame(frame, found);
    if (!found)
      return;

    // Both planned edges lie at least 32 cycles ahead, and each model reads its knob at a rising edge, so the
    // knobs are set one edge before the push is queued.
    done_edge = cycle + 32 + longint'(offset < 0 ? -offset : 0);
    mdone_held_until = done_edge;
    lite_start_at = done_edge + longint'(offset);
    @(posedge clk);
    lite_start_ticket = int'(lite_pushed);
    reg_write(REG_FRAME_PUSH, 32'(frame), resp);
    rme_tb_score::frame_state[frame] = resp == 2'b00 ? rme_tb_score::FRAME_FREE : rme_tb_score::FRAME_SPARE;
    while (mdone_taken_at < done_edge && cycle < done_edge + 1000)
      @(posedge clk);

    bench::note($sformatf("FRAME_PUSH offered %0d cycles after the merge done answered %s", offset,
                          bench::choice(resp == 2'b00, "OKAY", "SLVERR")));
    if (lite_started_at != done_edge + longint'(offset) || mdone_taken_at != done_edge)
      bench::error($sformatf("bench: push offered at edge %0d and done taken at edge %0d, planned %0d and %0d",
                             lite_started_at, mdone_taken_at, done_edge + longint'(offset), done_edge));
    if (resp != 2'b00)
      bench::error($sformatf("case file %s: FRAME_PUSH offered %0d cycles after a merge done was refused (%0d)", path,
                             offset, resp));
  endtask

  // Within the bound after the write responses resume, a STATUS read must show the bank unfenced and
  // host_req_ready must be high. A fence that lifts can come back at once when more changes are admitted, so each
  // is watched on its own and the first time counts.
  task automatic wait_unfence(int bank);
    logic [31:0]     status;
    longint unsigned ready_at;
    longint unsigned unfenced_at;
    ready_at = 0;
    unfenced_at = 0;
    fork
      while (ready_at == 0 && cycle - writes_released_at < FENCE_LIFT_CYCLES) begin
        @(posedge clk);
        if (host_req_ready)
          ready_at = cycle;
      end
      while (unfenced_at == 0 && cycle - writes_released_at < FENCE_LIFT_CYCLES) begin
        reg_read(REG_STATUS, status);
        if (!status[16 + bank])
          unfenced_at = cycle;
      end
    join
    if (unfenced_at == 0 || unfenced_at - writes_released_at > FENCE_LIFT_CYCLES)
      bench::error($sformatf("bank %0d still fenced %0d cycles after the write responses resumed", bank,
                             FENCE_LIFT_CYCLES));
    else if (ready_at == 0)
      bench::error($sformatf("host_req_ready still low %0d cycles after the write responses resumed",
                             FENCE_LIFT_CYCLES));
    else
      bench::note($sformatf("bank %0d read unfenced %0d cycles and host_req_ready rose %0d cycles after the release",
                            bank, unfenced_at - writes_released_at, ready_at - writes_released_at));
  endtask

  task automatic run_cases();
    string path;
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/cases.txt";
    build_world(16, 30, 1);
    release_reset();
    bring_up(16);
    case_dram_delay_min = dram_delay_min;
    case_dram_delay_max = dram_delay_max;
    run_case_file(path);
    if (cases_read == 0)
      bench::error($sformatf("%s holds no case", path));
    drain();
  endtask

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench::seed_random(longint'(seed));
    bench::note($sformatf("test %s seed %0d", test, seed));

    phase("power-on reset, both domains");
    repeat (8) @(posedge clk);
    scan_out_judged = 1;
    check_core_reset_quiet();
    @(negedge clk);

    case (test)
      "workload": run_workload();
      "banks":    run_banks();
      "walks":    run_walks();
      "splits":   run_splits();
      "merges":   run_merges();
      "errors":   run_errors();
      "resets":   run_resets();
      "random":   run_random();
      "scan":     run_scan();
      "cases":    run_cases();
      default:    bench::error($sformatf("no run named %s", test));
    endcase

    rme_tb_score::scoreboard::final_check();
    report();
  end

endmodule
