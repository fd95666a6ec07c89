// Self-checking testbench of rme_walk at its own ports
module rme_walk_tb;
  import rme_pkg::*;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     scan_en = 1'b0;
  logic                     scan_in = 1'b0;
  logic                     scan_out;

  logic                     miss_valid = 1'b0;
  logic [BANK_W-1:0]        miss_bank = '0;
  logic [2:0]               miss_kind = '0;
  logic [TAG_W-1:0]         miss_tag = '0;
  logic [PAGE_W-1:0]        miss_page = '0;
  logic [LINE_W-1:0]        miss_line = '0;
  logic                     miss_write = 1'b0;
  logic                     miss_way = 1'b0;
  logic                     miss_hit = 1'b0;
  logic                     miss_ok = 1'b0;
  logic                     miss_alloc = 1'b0;
  logic [WSEQ_W-1:0]        miss_wseq = '0;
  logic [RSEQ_W-1:0]        miss_seq = '0;
  logic [2:0]               miss_scrub = '0;
  logic [CTX_W-1:0]         miss_ctx = '0;
  logic [MQ_ROOM_W-1:0]     miss_room;

  logic                     up_valid;
  logic                     up_credit = 1'b0;
  logic [BANK_W-1:0]        up_bank;
  logic [CTX_W-1:0]         up_ctx;
  logic [2:0]               up_op;
  logic [PAGE_W-1:0]        up_page;
  logic [1:0]               up_wr_pe;
  logic                     up_pe_valid;
  logic [PE_W-1:0]          up_entry;
  logic                     up_wr_lm;
  logic                     up_lm_valid;
  logic [LINES-1:0]         up_map;
  logic [FRAME_W-1:0]       up_frame;
  logic [RSEQ_W-1:0]        up_seq;
  logic [WSEQ_W-1:0]        up_wseq;

  logic                     cpl_valid;
  logic                     cpl_credit = 1'b0;
  logic [TAG_W-1:0]         cpl_tag;
  logic [1:0]               cpl_status;
  logic                     cpl_target;
  logic [DADDR_W-1:0]       cpl_addr;
  logic                     cpl_fill;
  logic [DADDR_W-1:0]       cpl_fill_addr;

  logic                     merge_valid;
  logic                     merge_credit = 1'b0;
  logic                     merge_release;
  logic [CTX_W-1:0]         merge_id;
  logic [FPAGE_W-1:0]       merge_flash_page;
  logic [FRAME_W-1:0]       merge_frame;
  logic [LINES-1:0]         merge_map;

  logic                     mdone_valid = 1'b0;
  logic [CTX_W-1:0]         mdone_id = '0;
  logic [FPAGE_W-1:0]       mdone_flash_page = '0;
  logic                     mdone_error = 1'b0;

  logic                     dram_awvalid;
  logic                     dram_awready = 1'b0;
  logic [AXI_ID_W-1:0]      dram_awid;
  logic [ADDR_W-1:0]        dram_awaddr;
  logic [7:0]               dram_awlen;
  logic [2:0]               dram_awsize;
  logic [1:0]               dram_awburst;
  logic                     dram_wvalid;
  logic                     dram_wready = 1'b0;
  logic [AXI_DATA_W-1:0]    dram_wdata;
  logic [AXI_DATA_W/8-1:0]  dram_wstrb;
  logic                     dram_wlast;
  logic                     dram_bvalid = 1'b0;
  logic                     dram_bready;
  logic [AXI_ID_W-1:0]      dram_bid = '0;
  logic [1:0]               dram_bresp = '0;
  logic                     dram_arvalid;
  logic                     dram_arready = 1'b0;
  logic [AXI_ID_W-1:0]      dram_arid;
  logic [ADDR_W-1:0]        dram_araddr;
  logic [7:0]               dram_arlen;
  logic [2:0]               dram_arsize;
  logic [1:0]               dram_arburst;
  logic                     dram_rvalid = 1'b0;
  logic                     dram_rready;
  logic [AXI_ID_W-1:0]      dram_rid = '0;
  logic [AXI_DATA_W-1:0]    dram_rdata = '0;
  logic [1:0]               dram_rresp = '0;
  logic                     dram_rlast = 1'b0;

  logic [ADDR_W-1:0]        cfg_l1_base;
  logic                     cfg_merge_valid = 1'b0;
  logic [PAGE_W-1:0]        cfg_merge_page = '0;
  logic                     frame_valid = 1'b0;
  logic [FRAME_W-1:0]       frame_number = '0;

  logic                     stat_ready;
  logic                     stat_frame_done;
  logic                     stat_frame_ok;
  logic                     stat_merge_done;
  logic                     stat_merge_ok;
  logic                     stat_write_fail;
  logic [PAGE_W-1:0]        stat_fail_page;
  logic                     stat_read_error;
  logic [5:0]               stat_frames;

  rme_walk dut (.*);

  // Device table: the level-1 entry of region 0 covers the pages below 2^14
  // and that of region 1 the next 2^14, with table bases that differ in
  // every bit. Level-1 entries of higher regions are not present.
  localparam logic [ADDR_W-1:0] L1_BASE = 40'h00_0100_0000;
  localparam logic [ADDR_W-1:0] L2_BASE = 40'h00_0200_0000;
  localparam logic [ADDR_W-1:0] LM_BASE = 40'h00_0400_0000;
  localparam logic [ADDR_W-1:0] L2_BASE_1 = 40'hFF_FDFF_0000;
  localparam logic [ADDR_W-1:0] LM_BASE_1 = 40'hFF_FBFC_0000;

  // A lookup or update that enters E1 at one edge is seen on miss_ from the
  // E6 register five edges later.
  localparam int PIPE_DELAY   = 5;
  localparam int DRAM_LATENCY = 6;
  localparam int CPL_RETURN   = 2;
  localparam int MDONE_DELAY  = 12;
  localparam int ADMIT_WINDOW = 10;
  localparam int CPL_CREDITS  = 4;
  localparam int MERGE_CREDITS = 2;

  // context numbers that the walk engine's own updates carry
  localparam logic [CTX_W-1:0] SCRUB_CTX = 4'd14;
  localparam logic [CTX_W-1:0] MERGE_CTX = CTX_W'(NUM_CTX - 1);

  // Firmware waits this long for the answer to a MERGE write, and tries a
  // refused one again after the gap until the limit.
  localparam int MERGE_ANSWER_CYCLES = 50;
  localparam int MERGE_RETRY_GAP     = 16;
  localparam int MERGE_RETRY_CYCLES  = 3000;

  // Requests admitted up to this many cycles after a bank fences still meet
  // the fence, as at the top, where host_req_ready falls two cycles after
  // st_fenced and the pipeline holds the rest.
  localparam int FENCE_LAG    = 6;

  // miss_room with the queue empty: the 16 waiting pages, fewer than the
  // 64 record slots
  localparam int ROOM_EMPTY   = 16;

  // Resets. The partition captures rst_n at its edge like every other port,
  // so its outputs reach their reset levels by the second edge with rst_n
  // low, and its logic leaves reset one edge after the first edge with
  // rst_n high, together with control at the top.
  localparam int RESET_CYCLES      = 8;
  localparam int LITE_RESET_CYCLES = 4;
  localparam int RESET_OUTPUT_EDGE = 2;
  localparam int READY_CYCLES      = 300;

  // clock, cycle count and watchdog
  real             period_ns;
  longint          cycle = 0;
  longint          cycle_limit = 40000;
  int              error_count = 0;
  string           test;
  int              seed;
  bit              trace;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(negedge clk)
    cycle++;

  always @(posedge clk)
    if (cycle == cycle_limit) begin
      error($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
      finish();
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

  // ------------------------------------------------------------------
  // Bank model: caches, pending tables and the E1 to E6 pipeline
  // ------------------------------------------------------------------

  typedef struct packed {
    logic              valid;
    logic [PAGE_W-1:0] page;
    logic [PE_W-1:0]   entry;
  } way_t;

  typedef struct packed {
    logic               valid;
    logic [PAGE_W-1:0]  page;
    logic [LINES-1:0]   map;
    logic [FRAME_W-1:0] frame;
  } lm_word_t;

  typedef struct {
    logic [1:0]         state;
    logic [LINES-1:0]   mask;
    logic [WSEQ_W-1:0]  count;
    logic [RSEQ_W-1:0]  seq;
    logic [PE_W-1:0]    entry;
    logic [LINES-1:0]   map;
  } pending_t;

  typedef struct {
    bit                 valid;
    logic [BANK_W-1:0]  bank;
    logic [2:0]         kind;
    logic [TAG_W-1:0]   tag;
    logic [PAGE_W-1:0]  page;
    logic [LINE_W-1:0]  line;
    bit                 write;
    bit                 way;
    bit                 hit;
    bit                 ok;
    bit                 alloc;
    logic [WSEQ_W-1:0]  wseq;
    logic [RSEQ_W-1:0]  seq;
    logic [CTX_W-1:0]   ctx;
    logic [2:0]         op;
    logic [2:0]         scrub;
  } item_t;

  typedef struct {
    logic [BANK_W-1:0]  bank;
    logic [CTX_W-1:0]   ctx;
    logic [2:0]         op;
    logic [PAGE_W-1:0]  page;
    logic [1:0]         wr_pe;
    bit                 pe_valid;
    logic [PE_W-1:0]    entry;
    bit                 wr_lm;
    bit                 lm_valid;
    logic [LINES-1:0]   map;
    logic [FRAME_W-1:0] frame;
    logic [RSEQ_W-1:0]  seq;
    logic [WSEQ_W-1:0]  wseq;
    longint             number;
  } update_t;

  typedef struct {
    logic [PAGE_W-1:0]  page;
    logic [LINE_W-1:0]  line;
    bit                 write;
    logic [2:0]         scrub;
  } lookup_t;

  typedef struct {
    logic [PAGE_W-1:0]  page;
    logic [LINE_W-1:0]  line;
    bit                 write;
    longint             arrival;
  } record_t;

  typedef struct {
    bit                 mapped;
    bit                 split;
    logic [FPAGE_W-1:0] fpage;
    logic [FRAME_W-1:0] frame;
    logic [LINES-1:0]   map;
  } mapping_t;

  way_t      ways [NUM_BANKS][256][2];
  bit        lru  [NUM_BANKS][256];
  lm_word_t  lms  [NUM_BANKS][256];
  pending_t  pending [logic [PAGE_W-1:0]];
  bit        fenced_bank [NUM_BANKS];
  int        fenced_hits [NUM_BANKS];
  longint    fence_rise = 0;
  int        fences_raised = 0;
  int        opens_refused = 0;
  int        unfences_refused = 0;
  item_t     scheduled [longint];
  update_t   up_queue [$];
  lookup_t   lookups [$];
  longint    entered [$];
  // Admission closes at a drain's push until an update pushed after it
  // enters E1; updates queued ahead of the drain do not reopen it.
  bit        drain_closed = 0;
  longint    pushes_made = 0;
  longint    drain_number = 0;
  logic [TAG_W-1:0] next_tag = '0;

  // lookups that must enter E1 in a given cycle, ahead of the others
  lookup_t   timed [longint];

  // A write that enters E1 in the cycle a page's open is pushed, so the open
  // follows it into the pipeline, and a read of another page some cycles
  // later.
  typedef struct {
    logic [LINE_W-1:0] line;
    logic [PAGE_W-1:0] late_page;
    int                delay;
  } fence_plan_t;

  fence_plan_t fence_on_open [logic [PAGE_W-1:0]];
  longint    late_entered = 0;

  function automatic int free_entries(logic [BANK_W-1:0] bank);
    int used = 0;
    foreach (pending[page])
      if (bank_of(page) == bank)
        used++;
    return PT_DEPTH - used;
  endfunction

  function automatic int way_of(logic [PAGE_W-1:0] page);
    logic [BANK_W-1:0] bank = bank_of(page);
    for (int w = 0; w < 2; w++)
      if (ways[bank][page[7:0]][w].valid && ways[bank][page[7:0]][w].page == page)
        return w;
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // Expected view of the table, and the walk engine's records
  // ------------------------------------------------------------------

  mapping_t  mapping [logic [PAGE_W-1:0]];
  record_t   records [logic [TAG_W-1:0]];
  bit        free_frames [logic [FRAME_W-1:0]];
  bit        miss_seen [logic [PAGE_W-1:0]];
  int        known_way [logic [PAGE_W-1:0]];
  logic [1:0] ways_named [logic [PAGE_W-1:0]];
  bit        merging [logic [PAGE_W-1:0]];
  logic [FPAGE_W-1:0] released_page [logic [PAGE_W-1:0]];
  bit        error_pages [logic [PAGE_W-1:0]];

  // a write that follows a page's next commit or retire into the pipeline
  logic [LINE_W-1:0] chase_line [logic [PAGE_W-1:0]];
  logic [LINE_W-1:0] chase_retire [logic [PAGE_W-1:0]];
  logic [LINE_W-1:0] chase_read [logic [PAGE_W-1:0]];
  lookup_t           chased [$];

  // scrubs reported on miss_, in order; one reported while two are queued
  // may be dropped
  typedef struct {
    logic [BANK_W-1:0] bank;
    logic [PAGE_W-1:0] page;
    logic [2:0]        bits;
    bit                must;
  } scrub_t;

  scrub_t    scrubs_due [$];
  int        scrubs_seen = 0;

  // batch rule: serving that starts after an open or a refused commit
  // ends in a commit or drain before any later record is served
  bit        batch_armed [logic [PAGE_W-1:0]];
  longint    batch_start [logic [PAGE_W-1:0]];

  // drain rule: records ahead of the drain's echo are served before the commit
  bit        drain_active [logic [PAGE_W-1:0]];
  bit        drain_owed [logic [TAG_W-1:0]];

  // what the tests wait for
  int        opens_entered [logic [PAGE_W-1:0]];
  int        commits_entered [logic [PAGE_W-1:0]];
  int        commits_refused [logic [PAGE_W-1:0]];
  longint    refused_at [logic [PAGE_W-1:0]];
  longint    first_cpl_after_refusal [logic [PAGE_W-1:0]];
  int        drains_pushed [logic [PAGE_W-1:0]];
  int        releases_seen [logic [PAGE_W-1:0]];
  bit        open_hit_seen [logic [PAGE_W-1:0]];
  bit        held_credit [logic [TAG_W-1:0]];
  int        credits_held = 0;
  logic [PAGE_W-1:0] merge_page = '0;

  // completions and merge messages not yet credited back
  int  cpl_out = 0;
  int  merge_out = 0;

  // strobes from control waiting for their answers, in order
  logic [FRAME_W-1:0] frame_asks [$];
  logic [PAGE_W-1:0]  merge_asks [$];
  bit  frame_outstanding = 0;
  bit  merge_outstanding = 0;
  bit  merge_busy = 0;
  int  merges_done = 0;

  // Answers to merge requests. merge_page is the page of the last merge
  // taken, and context 11 works on no other. A merge of a split page holds
  // context 11 from its answer until its retire's echo, and a walk context
  // owns a page from its open's echo until its retire's echo, so a request
  // in either span must be refused.
  bit     merge_taken = 0;
  bit     merge_last_ok = 0;
  bit     merge_in_flight = 0;
  longint merge_taken_at = 0;
  longint merge_closed_at = 0;
  int     merges_refused = 0;
  int     merge_tries = 0;
  int     merge_commands [logic [PAGE_W-1:0]];
  logic [CTX_W-1:0] walk_owner [logic [PAGE_W-1:0]];

  bit  frames_taken [logic [FRAME_W-1:0]];

  bit  in_reset = 0;
  int  resets_seen = 0;

  // pages that a record or a merge request has named since rst_n
  bit  page_seen [logic [PAGE_W-1:0]];

  // ------------------------------------------------------------------
  // Device DRAM
  // ------------------------------------------------------------------

  logic [7:0] memory [logic [ADDR_W-1:0]];
  bit         read_held [logic [ADDR_W-1:0]];

  function automatic logic [ADDR_W-1:0] pe_addr(logic [PAGE_W-1:0] page);
    return (page[14] ? L2_BASE_1 : L2_BASE) + ADDR_W'({page[13:0], 2'b00});
  endfunction

  function automatic logic [ADDR_W-1:0] lm_addr(logic [PAGE_W-1:0] page);
    return (page[14] ? LM_BASE_1 : LM_BASE) + ADDR_W'({page[13:0], 4'b0000});
  endfunction

  // The page whose page entry or line-map record lies at addr, in the level-2
  // and line-map tables of regions 0 and 1
  function automatic bit table_page(logic [ADDR_W-1:0] addr, output logic [PAGE_W-1:0] page);
    page = '0;
    if (addr >= L2_BASE && addr < L2_BASE + 40'h1_0000)
      page = PAGE_W'((addr - L2_BASE) >> 2);
    else if (addr >= L2_BASE_1 && addr < L2_BASE_1 + 40'h1_0000)
      page = PAGE_W'((addr - L2_BASE_1) >> 2) | PAGE_W'(28'h000_4000);
    else if (addr >= LM_BASE && addr < LM_BASE + 40'h4_0000)
      page = PAGE_W'((addr - LM_BASE) >> 4);
    else if (addr >= LM_BASE_1 && addr < LM_BASE_1 + 40'h4_0000)
      page = PAGE_W'((addr - LM_BASE_1) >> 4) | PAGE_W'(28'h000_4000);
    else
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void store(logic [ADDR_W-1:0] addr, int bytes, logic [127:0] value);
    for (int i = 0; i < bytes; i++)
      memory[addr + ADDR_W'(i)] = value[i*8 +: 8];
  endfunction

  function automatic logic [127:0] load(logic [ADDR_W-1:0] addr, int bytes);
    logic [127:0] value = '0;
    for (int i = 0; i < bytes; i++)
      if (memory.exists(addr + ADDR_W'(i)))
        value[i*8 +: 8] = memory[addr + ADDR_W'(i)];
    return value;
  endfunction

  function automatic void write_l1();
    logic [63:0] entry = '0;
    entry[L1_L2BASE_LSB +: 24] = L2_BASE[39:16];
    entry[L1_LMBASE_LSB +: 22] = LM_BASE[39:18];
    entry[L1_PRESENT]          = 1'b1;
    store(L1_BASE, 8, 128'(entry));
    entry[L1_L2BASE_LSB +: 24] = L2_BASE_1[39:16];
    entry[L1_LMBASE_LSB +: 22] = LM_BASE_1[39:18];
    store(L1_BASE + 40'd8, 8, 128'(entry));
  endfunction

  function automatic void set_page(logic [PAGE_W-1:0] page, bit split, logic [FPAGE_W-1:0] fpage,
                                   logic [LINES-1:0] map, logic [FRAME_W-1:0] frame);
    mapping_t m;
    m.mapped = 1'b1;
    m.split  = split;
    m.fpage  = fpage;
    m.frame  = split ? frame : '0;
    m.map    = split ? map : '0;
    mapping[page] = m;
    store(pe_addr(page), 4, 128'({1'b0, split, 1'b1, fpage}));
    store(lm_addr(page), 16, 128'({frame, map}));
  endfunction

  function automatic void set_unmapped(logic [PAGE_W-1:0] page);
    mapping_t m = '{default: 0};
    mapping[page] = m;
    store(pe_addr(page), 4, '0);
  endfunction

  function automatic void cache_page(logic [PAGE_W-1:0] page, bit way);
    logic [BANK_W-1:0] bank = bank_of(page);
    mapping_t m = mapping[page];
    ways[bank][page[7:0]][way] = '{1'b1, page, {1'b0, m.split, m.mapped, m.fpage}};
    if (m.split)
      lms[bank][page[7:0]] = '{1'b1, page, m.map, m.frame};
  endfunction

  // Pages of a region share its level-1 entry; the six bits above the set
  // pick among the 16 pages of one bank and set.
  function automatic logic [PAGE_W-1:0] page_in(logic [BANK_W-1:0] bank, logic [7:0] set, int index,
                                                int region = 0);
    int found = 0;
    for (int upper = 0; upper < 64; upper++) begin
      logic [PAGE_W-1:0] page = PAGE_W'({region[13:0], upper[5:0], set});
      if (bank_of(page) == bank) begin
        if (found == index)
          return page;
        found++;
      end
    end
    return '0;
  endfunction

  // ------------------------------------------------------------------
  // Lookups and updates at E1
  // ------------------------------------------------------------------

  function automatic void enter_lookup(lookup_t l);
    logic [BANK_W-1:0] bank = bank_of(l.page);
    logic [7:0]        set = l.page[7:0];
    int                hit_way = way_of(l.page);
    bit                change = 1'b0;
    item_t             r = '{default: 0};

    r.bank  = bank;
    r.tag   = next_tag;
    r.page  = l.page;
    r.line  = l.line;
    r.write = l.write;
    r.hit   = hit_way >= 0;
    r.way   = hit_way == 1;
    r.kind  = REC_NONE;
    r.scrub = l.scrub;
    next_tag++;

    if (hit_way >= 0)
      lru[bank][set] = ~hit_way[0];

    if (pending.exists(l.page)) begin
      pending_t p = pending[l.page];
      bit in_frame = p.entry[PE_SPLIT] & p.map[l.line];
      if (p.mask[l.line] || (l.write && p.state != PS_COMMITTED)) begin
        if (l.write)
          p.mask[l.line] = 1'b1;
        p.count++;
        r.kind = REC_WAIT;
        r.wseq = p.count;
      end
      else if (p.state == PS_COMMITTED && l.write && !in_frame) begin
        p.mask[l.line] = 1'b1;
        p.count++;
        r.kind  = REC_CHANGE;
        r.alloc = 1'b1;
        r.wseq  = p.count;
      end
      pending[l.page] = p;
    end
    else if (fenced_bank[bank]) begin
      // a fenced bank answers every lookup without a pending entry as a miss
      r.kind = REC_MISS;
      if (hit_way < 0)
        r.way = !ways[bank][set][0].valid ? 1'b0 : !ways[bank][set][1].valid ? 1'b1 : lru[bank][set];
      else
        fenced_hits[bank] = (fenced_hits[bank] + 1) % 256;
    end
    else if (hit_way >= 0) begin
      logic [PE_W-1:0] entry = ways[bank][set][hit_way].entry;
      lm_word_t        lm = lms[bank][set];
      if (!entry[PE_MAPPED])
        ;
      else if (!entry[PE_SPLIT])
        change = l.write;
      else if (lm.valid && lm.page == l.page)
        change = l.write & ~lm.map[l.line];
      else
        r.kind = REC_MISSLM;
      if (change && free_entries(bank) < 3) begin
        if (!any_fenced())
          fence_rise = cycle;
        fenced_bank[bank] = 1'b1;
        fences_raised++;
        r.kind = REC_CHANGE;
      end
      else if (change) begin
        pending_t p;
        p.state = PS_HOLD;
        p.mask  = LINES'(1) << l.line;
        p.count = 1;
        p.seq   = '0;
        p.entry = entry;
        p.map   = lm.map;
        pending[l.page] = p;
        r.kind  = REC_CHANGE;
        r.alloc = 1'b1;
        r.wseq  = 1;
      end
    end
    else begin
      r.kind = REC_MISS;
      r.way  = !ways[bank][set][0].valid ? 1'b0 : !ways[bank][set][1].valid ? 1'b1 : lru[bank][set];
    end

    if (r.kind != REC_NONE) begin
      record_t rec;
      rec.page    = l.page;
      rec.line    = l.line;
      rec.write   = l.write;
      rec.arrival = cycle + PIPE_DELAY;
      records[r.tag] = rec;
      if (r.kind == REC_MISS || r.kind == REC_MISSLM)
        miss_seen[l.page] = 1'b1;
    end
    if (r.kind != REC_NONE || r.scrub != 3'b000) begin
      r.valid = 1'b1;
      scheduled[cycle + PIPE_DELAY] = r;
    end
  endfunction

  function automatic bit any_fenced();
    foreach (fenced_bank[b])
      if (fenced_bank[b])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void enter_update(update_t u);
    logic [7:0] set = u.page[7:0];
    int         hit_way = way_of(u.page);
    item_t      e = '{default: 0};
    pending_t   p;

    e.valid = 1'b1;
    e.kind  = REC_ECHO;
    e.bank  = u.bank;
    e.page  = u.page;
    e.ctx   = u.ctx;
    e.op    = u.op;

    case (u.op)
      PT_OPEN_SPLIT,
      PT_OPEN_MERGE: begin
        e.hit = hit_way >= 0;
        e.way = hit_way == 1;
        opens_entered[u.page] = opens_entered.exists(u.page) ? opens_entered[u.page] + 1 : 1;
        if (pending.exists(u.page)) begin
          p = pending[u.page];
          e.ok = 1'b1;
        end
        else if (free_entries(u.bank) >= (u.seq[0] ? 1 : 2)) begin
          p.mask  = u.op == PT_OPEN_SPLIT ? '1 : '0;
          p.count = '0;
          p.seq   = '0;
          e.ok    = 1'b1;
          e.alloc = 1'b1;
        end
        if (e.ok) begin
          p.state = u.op == PT_OPEN_SPLIT ? PS_SPLIT : PS_MERGE;
          p.entry = u.entry;
          p.map   = u.map;
          pending[u.page] = p;
          e.wseq = p.count;
          e.seq  = p.seq;
        end
      end
      PT_COMMIT: begin
        commits_entered[u.page] = commits_entered.exists(u.page) ? commits_entered[u.page] + 1 : 1;
        if (!pending.exists(u.page))
          error($sformatf("commit of page %h, which has no pending entry", u.page));
        else begin
          p = pending[u.page];
          p.seq++;
          p.entry = u.entry;
          p.map   = u.map;
          if (p.count == u.wseq) begin
            p.mask  = '0;
            p.state = PS_COMMITTED;
            e.ok    = 1'b1;
          end
          pending[u.page] = p;
          e.wseq = p.count;
          e.seq  = p.seq;
        end
      end
      PT_RETIRE: begin
        if (pending.exists(u.page)) begin
          p = pending[u.page];
          e.ok   = p.seq == u.seq && p.count == u.wseq;
          e.wseq = p.count;
          e.seq  = p.seq;
          if (e.ok)
            pending.delete(u.page);
        end
      end
      PT_UNFENCE: begin
        if (!fenced_bank[u.bank])
          error($sformatf("unfence of bank %0d, which is not fenced", u.bank));
        e.ok = fenced_hits[u.bank] == int'(u.wseq);
        if (e.ok) begin
          fenced_bank[u.bank] = 1'b0;
          fenced_hits[u.bank] = 0;
        end
        else begin
          unfences_refused++;
          note($sformatf("unfence of bank %0d refused: it carries %0d fenced hits and the bank has counted %0d",
                         u.bank, u.wseq, fenced_hits[u.bank]));
        end
      end
      default: ;
    endcase

    for (int w = 0; w < 2; w++)
      if (u.wr_pe[w])
        ways[u.bank][set][w] = '{u.pe_valid, u.page, u.entry};
    if (u.wr_lm)
      lms[u.bank][set] = '{u.lm_valid, u.page, u.map, u.frame};

    scheduled[cycle + PIPE_DELAY] = e;
  endfunction

  // Checks on each update as it is pushed
  function automatic void check_update(update_t u);
    bit engine = u.ctx >= CTX_W'(NUM_CTX);

    if (u.ctx == SCRUB_CTX) begin
      while (scrubs_due.size() != 0 && !scrubs_due[0].must &&
             !(scrubs_due[0].page == u.page && scrubs_due[0].bank == u.bank && scrubs_due[0].bits == {u.wr_lm, u.wr_pe}))
        void'(scrubs_due.pop_front());
      if (scrubs_due.size() == 0)
        error($sformatf("scrub of page %h in bank %0d, which no record reported", u.page, u.bank));
      else begin
        scrub_t s = scrubs_due.pop_front();
        scrubs_seen++;
        if (u.op != PT_NONE || u.page != s.page || u.bank != s.bank || {u.wr_lm, u.wr_pe} != s.bits ||
            u.pe_valid || u.lm_valid)
          error($sformatf("scrub op %0d of page %h bank %0d writes %b valid %0d%0d; reported page %h bank %0d words %b",
                          u.op, u.page, u.bank, {u.wr_lm, u.wr_pe}, u.lm_valid, u.pe_valid, s.page, s.bank, s.bits));
      end
    end
    else if (engine && u.op != PT_UNFENCE)
      error($sformatf("update from context %0d with op %0d", u.ctx, u.op));

    if (u.ctx == MERGE_CTX && !(merge_taken && u.page == merge_page))
      error($sformatf("update op %0d of page %h from context 11, but the last merge taken since rst_n is %s", u.op,
                      u.page, merge_taken ? $sformatf("of %h", merge_page) : "none"));

    if (!engine && !page_seen.exists(u.page))
      error($sformatf("update op %0d of page %h, which no record or merge request has named since rst_n", u.op,
                      u.page));

    if (!engine && u.bank != bank_of(u.page))
      error($sformatf("update of page %h names bank %0d, not %0d", u.page, u.bank, bank_of(u.page)));

    // A commit writes the way that the open reported, else the way that a
    // miss record named. With neither, it has no way to write.
    if (u.op == PT_COMMIT && !merging.exists(u.page)) begin
      if (known_way.exists(u.page)) begin
        if (u.wr_pe != (2'b01 << known_way[u.page]))
          error($sformatf("commit of page %h writes ways %b, but the page is held in way %0d",
                          u.page, u.wr_pe, known_way[u.page]));
      end
      else if (ways_named.exists(u.page)) begin
        if (u.wr_pe == 2'b00 || (u.wr_pe & ~ways_named[u.page]) != 2'b00)
          error($sformatf("commit of page %h writes ways %b, but its open found no way and its miss records named %b",
                          u.page, u.wr_pe, ways_named[u.page]));
      end
      else if (!miss_seen.exists(u.page) && u.wr_pe != 2'b00)
        error($sformatf("commit of page %h writes ways %b, but its open found no way and no miss record named one",
                        u.page, u.wr_pe));
      if (known_way.exists(u.page) || u.wr_pe != 2'b00)
        known_way[u.page] = u.wr_pe[1];
    end

    // Opens carry the mapping read from the table, and commits the mapping
    // after the completions served.
    if (!engine && (u.op == PT_OPEN_SPLIT || u.op == PT_OPEN_MERGE || u.op == PT_COMMIT)) begin
      mapping_t m = mapping.exists(u.page) ? mapping[u.page] : '{default: 0};
      if (u.entry != {1'b0, m.split, m.mapped, m.fpage} || (m.split && (u.map != m.map || u.frame != m.frame)))
        error($sformatf("update op %0d of page %h carries entry %h map %h frame %h; the table holds %h map %h frame %h",
                        u.op, u.page, u.entry, u.map, u.frame, {1'b0, m.split, m.mapped, m.fpage}, m.map, m.frame));
    end

    if ((u.op == PT_COMMIT || u.op == PT_DRAIN) && batch_armed.exists(u.page))
      batch_armed.delete(u.page);

    if ((u.op == PT_COMMIT || u.op == PT_RETIRE) && drain_active.exists(u.page)) begin
      int owed = 0;
      foreach (drain_owed[tag])
        if (records.exists(tag) && records[tag].page == u.page)
          owed++;
      if (owed != 0)
        error($sformatf("%s of page %h pushed after its drain with %0d records from before the drain's echo not served",
                        u.op == PT_COMMIT ? "commit" : "retire", u.page, owed));
      drain_active.delete(u.page);
    end

    if (u.op == PT_DRAIN)
      drains_pushed[u.page] = drains_pushed.exists(u.page) ? drains_pushed[u.page] + 1 : 1;

    if (u.op == PT_COMMIT && chase_line.exists(u.page)) begin
      chased.push_back('{u.page, chase_line[u.page], 1'b1, 3'b000});
      chase_read[u.page] = chase_line[u.page];
      chase_line.delete(u.page);
    end
    if (u.op == PT_RETIRE && chase_retire.exists(u.page)) begin
      chased.push_back('{u.page, chase_retire[u.page], 1'b1, 3'b000});
      chase_retire.delete(u.page);
    end

    if (u.op == PT_OPEN_SPLIT && fence_on_open.exists(u.page)) begin
      fence_plan_t plan = fence_on_open[u.page];
      timed[cycle] = '{u.page, plan.line, 1'b1, 3'b000};
      timed[cycle + plan.delay] = '{plan.late_page, '0, 1'b0, 3'b000};
      fence_on_open.delete(u.page);
    end
  endfunction

  // Echoes as the walk engine sees them, in pipeline order with the records
  function automatic void deliver_echo(item_t e);
    if ((e.op == PT_OPEN_SPLIT || e.op == PT_OPEN_MERGE) && !e.ok)
      opens_refused++;
    if (e.op == PT_OPEN_SPLIT && e.ok && e.ctx < MERGE_CTX)
      walk_owner[e.page] = e.ctx;
    if (e.op == PT_RETIRE && e.ok && walk_owner.exists(e.page) && walk_owner[e.page] == e.ctx)
      walk_owner.delete(e.page);
    if (e.op == PT_RETIRE && e.ok && e.ctx == MERGE_CTX && merge_in_flight && e.page == merge_page) begin
      merge_in_flight = 1'b0;
      merge_closed_at = cycle;
    end
    if (e.op == PT_OPEN_SPLIT && e.ok) begin
      batch_armed[e.page] = 1'b1;
      batch_start[e.page] = 0;
      open_hit_seen[e.page] = e.hit;
      if (e.hit)
        known_way[e.page] = e.way;
      else if (known_way.exists(e.page))
        known_way.delete(e.page);
    end
    if (e.op == PT_COMMIT && !e.ok && !merging.exists(e.page)) begin
      batch_armed[e.page] = 1'b1;
      batch_start[e.page] = 0;
      commits_refused[e.page] = commits_refused.exists(e.page) ? commits_refused[e.page] + 1 : 1;
      refused_at[e.page] = cycle;
      first_cpl_after_refusal[e.page] = 0;
    end
    if (e.op == PT_DRAIN) begin
      drain_active[e.page] = 1'b1;
      foreach (records[tag])
        if (records[tag].page == e.page)
          drain_owed[tag] = 1'b1;
    end
    if (e.op == PT_RETIRE && e.ok && known_way.exists(e.page))
      known_way.delete(e.page);
    if (e.op == PT_RETIRE && e.ok && ways_named.exists(e.page))
      ways_named.delete(e.page);
  endfunction

  // ------------------------------------------------------------------
  // Completions and merges
  // ------------------------------------------------------------------

  longint cpl_returns [$];
  longint merge_returns [$];

  // a frame push followed in the next cycle by one held completion credit
  bit                 paired_push = 0;
  bit                 paired_sent = 0;
  logic [FRAME_W-1:0] paired_frame;

  function automatic logic [DADDR_W-1:0] flash_line(logic [FPAGE_W-1:0] fpage, logic [LINE_W-1:0] line);
    return {fpage, line, 6'b0};
  endfunction

  function automatic logic [DADDR_W-1:0] frame_line(logic [FRAME_W-1:0] frame, logic [LINE_W-1:0] line);
    return {1'b0, frame, line, 6'b0};
  endfunction

  function automatic void take_completion();
    record_t  rec;
    mapping_t m;
    string    what;

    if (!records.exists(cpl_tag)) begin
      error($sformatf("completion of tag %h, which has no record outstanding", cpl_tag));
      return;
    end
    rec  = records[cpl_tag];
    m    = mapping[rec.page];
    what = $sformatf("completion of tag %h (page %h line %0d)", cpl_tag, rec.page, rec.line);
    if (rec.write)
      what = {what, " of a write"};

    foreach (records[tag])
      if (records[tag].page == rec.page && records[tag].arrival < rec.arrival)
        error($sformatf("%s leaves ahead of tag %h of the same page", what, tag));

    if (error_pages.exists(rec.page)) begin
      if (cpl_status != STATUS_ERROR)
        error($sformatf("%s has status %0d, not error", what, cpl_status));
    end
    else if (!m.mapped) begin
      if (cpl_status != STATUS_UNMAPPED)
        error($sformatf("%s has status %0d, not unmapped", what, cpl_status));
    end
    else if (cpl_status != STATUS_OK)
      error($sformatf("%s has status %0d", what, cpl_status));
    else if (!rec.write || (m.split && m.map[rec.line])) begin
      logic [DADDR_W-1:0] want = (m.split && m.map[rec.line]) ? frame_line(m.frame, rec.line)
                                                             : flash_line(m.fpage, rec.line);
      logic               target = m.split && m.map[rec.line];
      if (cpl_target != target || cpl_addr != want || cpl_fill)
        error($sformatf("%s goes to %0d:%h fill %0d, not %0d:%h", what, cpl_target, cpl_addr, cpl_fill,
                        target, want));
    end
    else begin
      logic [FRAME_W-1:0] frame = cpl_addr[LINE_W+6 +: FRAME_W];
      if (!cpl_fill || cpl_fill_addr != flash_line(m.fpage, rec.line))
        error($sformatf("%s fills from %h (fill %0d), not flash line %h", what, cpl_fill_addr, cpl_fill,
                        flash_line(m.fpage, rec.line)));
      if (cpl_target != TARGET_DRAM || cpl_addr != frame_line(frame, rec.line))
        error($sformatf("%s goes to %0d:%h, not a line %0d of a frame", what, cpl_target, cpl_addr, rec.line));
      if (!m.split) begin
        if (!free_frames.exists(frame))
          error($sformatf("%s splits into frame %h, which is not free", what, frame));
        else
          free_frames.delete(frame);
        m.split = 1'b1;
        m.frame = frame;
      end
      else if (frame != m.frame)
        error($sformatf("%s goes to frame %h, but the page is split into %h", what, frame, m.frame));
      m.map[rec.line] = 1'b1;
      mapping[rec.page] = m;
    end

    if (batch_armed.exists(rec.page)) begin
      if (batch_start[rec.page] == 0)
        batch_start[rec.page] = cycle;
      else if (rec.arrival >= batch_start[rec.page])
        error($sformatf("%s arrived after serving began and is served before the batch's commit", what));
    end
    if (refused_at.exists(rec.page) && first_cpl_after_refusal[rec.page] == 0)
      first_cpl_after_refusal[rec.page] = cycle;
    if (drain_owed.exists(cpl_tag))
      drain_owed.delete(cpl_tag);

    if (chase_read.exists(rec.page) && rec.write && rec.line == chase_read[rec.page]) begin
      lookups.push_back('{rec.page, chase_read[rec.page], 1'b0, 3'b000});
      chase_read.delete(rec.page);
    end

    if (held_credit.exists(cpl_tag))
      credits_held++;
    else
      cpl_returns.push_back(cycle + CPL_RETURN);
    records.delete(cpl_tag);
  endfunction

  function automatic void take_merge();
    mapping_t m = mapping[merge_page];

    if (!merge_taken)
      error("merge message with no merge taken since rst_n");
    if (merge_id != MERGE_CTX)
      error($sformatf("merge message of page %h carries id %0d, not 11", merge_page, merge_id));
    merge_returns.push_back(cycle + 2);
    if (!merge_release) begin
      merge_commands[merge_page] = merge_commands.exists(merge_page) ? merge_commands[merge_page] + 1 : 1;
      if (merge_flash_page != m.fpage || merge_frame != m.frame || merge_map != m.map)
        error($sformatf("merge command of page %h names %h, frame %h, map %h; the page is in %h, frame %h, map %h",
                        merge_page, merge_flash_page, merge_frame, merge_map, m.fpage, m.frame, m.map));
      merging[merge_page] = 1'b1;
      mdone_due     = cycle + MDONE_DELAY;
      mdone_pending = 1'b1;
      mdone_ctx     = merge_id;
    end
    else begin
      if (!released_page.exists(merge_page) || merge_flash_page != released_page[merge_page])
        error($sformatf("release of flash page %h does not name the old page of %h", merge_flash_page, merge_page));
      releases_seen[merge_page] = releases_seen.exists(merge_page) ? releases_seen[merge_page] + 1 : 1;
      merging.delete(merge_page);
      merge_busy = 1'b0;
      merges_done++;
    end
  endfunction

  longint             mdone_due = 0;
  bit                 mdone_pending = 0;
  bit                 mdone_fail = 0;
  logic [CTX_W-1:0]   mdone_ctx = '0;

  // ------------------------------------------------------------------
  // Edge process: the crossbar and banks, DRAM, completions and merges
  // ------------------------------------------------------------------

  typedef struct {
    logic [AXI_ID_W-1:0] id;
    logic [ADDR_W-1:0]   addr;
    longint              due;
    logic [1:0]          resp;
  } burst_t;

  // DRAM faults and stalls that tests set up
  int  read_fails [logic [ADDR_W-1:0]];
  int  write_fails [logic [ADDR_W-1:0]];
  bit  write_hold = 0;
  bit  dram_stall = 0;
  int  read_error_pulses = 0;
  int  write_fail_pulses = 0;
  logic [PAGE_W-1:0] failed_page_seen;

  always @(posedge clk)
    if (rst_n) begin
      if (stat_read_error)
        read_error_pulses++;
      if (stat_write_fail) begin
        write_fail_pulses++;
        failed_page_seen = stat_fail_page;
      end
    end

  burst_t            dram_reads [$];
  burst_t            dram_writes [$];
  bit                aw_taken = 0;
  bit                w_taken = 0;
  logic [AXI_ID_W-1:0] aw_id;
  logic [ADDR_W-1:0] aw_addr;
  logic [AXI_DATA_W-1:0] w_data;
  logic [AXI_DATA_W/8-1:0] w_strb;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // rst_n is also the reset of the banks, the crossbar, the media front end
  // and the DRAM port, so everything in flight is dropped on both sides.
  // The table in DRAM is then the only mapping left.
  function automatic void drop_on_reset();
    if (resets_seen != 0)
      note($sformatf("rst_n drops %0d records, %0d pending entries, %0d lookups in flight, %0d table reads and %0d writes, %0d strobes unanswered, merge %0d",
                     records.num(), pending.num(), scheduled.num(), dram_reads.size(), dram_writes.size(),
                     frame_asks.size() + merge_asks.size(), merge_busy || merging.num() != 0));
    foreach (lru[b, s]) begin
      lru[b][s]     = 1'b0;
      ways[b][s][0] = '0;
      ways[b][s][1] = '0;
      lms[b][s]     = '0;
    end
    pending.delete();
    foreach (fenced_bank[b]) begin
      fenced_bank[b] = 1'b0;
      fenced_hits[b] = 0;
    end
    scheduled.delete();
    up_queue.delete();
    lookups.delete();
    timed.delete();
    entered.delete();
    chased.delete();
    drain_closed = 1'b0;

    records.delete();
    free_frames.delete();
    miss_seen.delete();
    known_way.delete();
    ways_named.delete();
    merging.delete();
    released_page.delete();
    error_pages.delete();
    chase_line.delete();
    chase_retire.delete();
    chase_read.delete();
    scrubs_due.delete();
    batch_armed.delete();
    batch_start.delete();
    drain_active.delete();
    drain_owed.delete();
    fence_on_open.delete();
    held_credit.delete();
    credits_held = 0;
    cpl_returns.delete();
    merge_returns.delete();
    paired_push = 1'b0;
    paired_sent = 1'b0;
    mdone_pending = 1'b0;
    mdone_fail = 1'b0;
    cpl_out = 0;
    merge_out = 0;

    dram_reads.delete();
    dram_writes.delete();
    aw_taken = 1'b0;
    w_taken  = 1'b0;

    frame_asks.delete();
    merge_asks.delete();
    page_seen.delete();
    frame_outstanding = 1'b0;
    merge_outstanding = 1'b0;
    merge_busy = 1'b0;
    merge_taken = 1'b0;
    merge_in_flight = 1'b0;
    walk_owner.delete();

    foreach (mapping[page]) begin
      logic [63:0]     l1 = 64'(load(L1_BASE + ADDR_W'({page[PAGE_W-1:14], 3'b000}), 8));
      logic [PE_W-1:0] entry = PE_W'(load(pe_addr(page), 4));
      logic [127:0]    lm = load(lm_addr(page), 16);
      mapping_t        m = '{default: 0};
      if (l1[L1_PRESENT] && entry[PE_MAPPED]) begin
        m.mapped = 1'b1;
        m.split  = entry[PE_SPLIT];
        m.fpage  = entry[FPAGE_W-1:0];
        if (m.split) begin
          m.map   = lm[LINES-1:0];
          m.frame = lm[LINES +: FRAME_W];
        end
      end
      mapping[page] = m;
    end
  endfunction

  // Outputs at their reset levels from the second edge with rst_n low
  int  low_edges = 0;

  always @(posedge clk) begin
    if (low_edges >= RESET_OUTPUT_EDGE &&
        (up_valid || cpl_valid || merge_valid || dram_awvalid || dram_wvalid || dram_arvalid || dram_bready ||
         dram_rready || stat_ready || stat_frame_done || stat_merge_done || stat_write_fail || stat_read_error))
      error($sformatf("%0d edges into rst_n: up %0d cpl %0d merge %0d aw %0d w %0d ar %0d bready %0d rready %0d ready %0d frame_done %0d merge_done %0d write_fail %0d read_error %0d",
                      low_edges, up_valid, cpl_valid, merge_valid, dram_awvalid, dram_wvalid, dram_arvalid,
                      dram_bready, dram_rready, stat_ready, stat_frame_done, stat_merge_done, stat_write_fail,
                      stat_read_error));
    low_edges = rst_n ? 0 : low_edges + 1;
  end

  // After rst_n nothing of the old traffic may come back: until a record,
  // a strobe or a DRAM answer comes in, the walk engine drives nothing, its
  // free-frame list is empty and its queue has all its room.
  bit  quiet = 0;
  int  high_edges = 0;

  always @(posedge clk)
    if (!rst_n) begin
      quiet      = 1'b1;
      high_edges = 0;
    end
    else if (quiet) begin
      if (miss_valid || frame_valid || cfg_merge_valid || mdone_valid || dram_rvalid || dram_bvalid)
        quiet = 1'b0;
      else begin
        if (up_valid || cpl_valid || merge_valid || dram_awvalid || dram_wvalid || dram_arvalid || stat_frame_done ||
            stat_merge_done || stat_write_fail || stat_read_error)
          error($sformatf("output after rst_n before any input: up %0d cpl %0d merge %0d aw %0d w %0d ar %0d frame_done %0d merge_done %0d write_fail %0d read_error %0d",
                          up_valid, cpl_valid, merge_valid, dram_awvalid, dram_wvalid, dram_arvalid,
                          stat_frame_done, stat_merge_done, stat_write_fail, stat_read_error));
        if (high_edges >= 2 && (stat_frames != 6'd0 || int'(miss_room) != ROOM_EMPTY))
          error($sformatf("after rst_n the list holds %0d frames and miss_room is %0d", stat_frames, miss_room));
      end
      high_edges++;
    end

  // A merge is taken only with context 11 free and no walk context on the
  // page. Context 11 then works on that page alone until its next merge.
  function automatic void take_merge_answer(logic [PAGE_W-1:0] page, bit ok);
    merge_last_ok = ok;
    if (!ok) begin
      merges_refused++;
      return;
    end
    if (merge_in_flight)
      error($sformatf("merge of %h taken while context 11 still works on the merge of %h taken in cycle %0d",
                      page, merge_page, merge_taken_at));
    if (walk_owner.exists(page))
      error($sformatf("merge of %h taken while walk context %0d owns the page", page, walk_owner[page]));
    merge_taken     = 1'b1;
    merge_page      = page;
    merge_taken_at  = cycle;
    merge_in_flight = mapping.exists(page) && mapping[page].mapped && mapping[page].split;
  endfunction

  // Strobes from control and their answers. A strobe seen in a reset cycle
  // is dropped with everything else.
  always @(posedge clk)
    if (rst_n) begin
      if (stat_frame_done) begin
        if (frame_asks.size() == 0)
          error("stat_frame_done without a frame push");
        else begin
          logic [FRAME_W-1:0] number;
          number = frame_asks.pop_front();
          if (stat_frame_ok)
            free_frames[number] = 1'b1;
          frames_taken[number] = stat_frame_ok;
        end
        frame_outstanding = 1'b0;
      end
      if (frame_valid) begin
        if (frame_asks.size() != 0)
          error("test plan: a frame push before the last one was answered");
        frame_asks.push_back(frame_number);
      end
      if (stat_merge_done) begin
        if (merge_asks.size() == 0)
          error("stat_merge_done without a merge request");
        else begin
          take_merge_answer(merge_asks.pop_front(), stat_merge_ok);
          if (stat_merge_ok && merge_outstanding)
            merge_busy = 1'b1;
        end
        merge_outstanding = 1'b0;
      end
      if (cfg_merge_valid) begin
        if (merge_asks.size() != 0)
          error("test plan: a merge request before the last one was answered");
        merge_asks.push_back(cfg_merge_page);
        page_seen[cfg_merge_page] = 1'b1;
      end
    end

  always @(posedge clk) begin
    update_t pushed [$];

    if (!rst_n) begin
      if (!in_reset) begin
        drop_on_reset();
        resets_seen++;
      end
      in_reset = 1'b1;
      miss_valid    <= 1'b0;
      miss_scrub    <= 3'b000;
      up_credit     <= 1'b0;
      cpl_credit    <= 1'b0;
      merge_credit  <= 1'b0;
      mdone_valid   <= 1'b0;
      dram_arready  <= 1'b0;
      dram_awready  <= 1'b0;
      dram_wready   <= 1'b0;
      dram_rvalid   <= 1'b0;
      dram_bvalid   <= 1'b0;
    end
    else begin
      in_reset = 1'b0;

      // pushes from the walk engine enter from the next edge on
      pushed.delete();
      if (up_valid) begin
        update_t u;
        u.bank     = up_bank;
        u.ctx      = up_ctx;
        u.op       = up_op;
        u.page     = up_page;
        u.wr_pe    = up_wr_pe;
        u.pe_valid = up_pe_valid;
        u.entry    = up_entry;
        u.wr_lm    = up_wr_lm;
        u.lm_valid = up_lm_valid;
        u.map      = up_map;
        u.frame    = up_frame;
        u.seq      = up_seq;
        u.wseq     = up_wseq;
        u.number   = ++pushes_made;
        if (trace)
          note($sformatf("update ctx %0d op %0d page %h ways %b lm %0d seq %0d wseq %0d", u.ctx, u.op, u.page,
                         u.wr_pe, u.wr_lm, u.seq, u.wseq));
        check_update(u);
        pushed.push_back(u);
        if (u.op == PT_DRAIN) begin
          drain_closed = 1'b1;
          drain_number = u.number;
        end
        if (up_queue.size() + pushed.size() > 2)
          error("the walk engine pushed an update without a credit");
      end

      // One item enters E1, an update ahead of any lookup. As at the top, a
      // lookup needs miss_room above everything in flight, since a record
      // counts against the room only some cycles after its E1.
      while (entered.size() != 0 && entered[0] < cycle - ADMIT_WINDOW)
        void'(entered.pop_front());
      up_credit <= 1'b0;
      if (up_queue.size() != 0) begin
        update_t u;
        u = up_queue.pop_front();
        enter_update(u);
        entered.push_back(cycle);
        up_credit <= 1'b1;
        if (u.number > drain_number)
          drain_closed = 1'b0;
      end
      else if ((timed.num() != 0 || lookups.size() != 0) && !drain_closed && int'(miss_room) > entered.size() &&
               !(any_fenced() && cycle > fence_rise + FENCE_LAG)) begin
        longint due;
        if (timed.first(due) && due <= cycle) begin
          lookup_t l;
          l = timed[due];
          timed.delete(due);
          if (due != cycle)
            late_entered++;
          enter_lookup(l);
          entered.push_back(cycle);
        end
        else if (lookups.size() != 0) begin
          enter_lookup(lookups.pop_front());
          entered.push_back(cycle);
        end
      end
      foreach (pushed[i])
        up_queue.push_back(pushed[i]);

      // a chasing write enters behind the commit that started it
      foreach (chased[i])
        lookups.push_back(chased[i]);
      chased.delete();

      // records and echoes leave E6
      if (scheduled.exists(cycle)) begin
        item_t r;
        r = scheduled[cycle];
        scheduled.delete(cycle);
        miss_valid <= 1'b1;
        miss_bank  <= r.bank;
        miss_kind  <= r.kind;
        miss_tag   <= r.tag;
        miss_page  <= r.page;
        miss_line  <= r.line;
        miss_write <= r.write;
        miss_way   <= r.way;
        miss_hit   <= r.hit;
        miss_ok    <= r.ok;
        miss_alloc <= r.alloc;
        miss_wseq  <= r.wseq;
        miss_seq   <= r.seq;
        miss_ctx   <= r.ctx;
        miss_scrub <= r.scrub;
        if (r.kind != REC_ECHO && r.kind != REC_NONE)
          page_seen[r.page] = 1'b1;
        if (r.scrub != 3'b000)
          scrubs_due.push_back('{r.bank, r.page, r.scrub, scrubs_due.size() < 2});
        if (trace)
          note($sformatf("miss_ kind %0d page %h tag %h ok %0d alloc %0d hit %0d way %0d wseq %0d seq %0d ctx %0d",
                         r.kind, r.page, r.tag, r.ok, r.alloc, r.hit, r.way, r.wseq, r.seq, r.ctx));
        if (r.kind == REC_ECHO)
          deliver_echo(r);
        if (r.kind == REC_MISS || r.kind == REC_MISSLM)
          ways_named[r.page] = (ways_named.exists(r.page) ? ways_named[r.page] : 2'b00) | (2'b01 << r.way);
      end
      else begin
        miss_valid <= 1'b0;
        miss_scrub <= 3'b000;
      end

      // completions, with credits back after a short delay
      if (cpl_valid && trace)
        note($sformatf("completion tag %h status %0d target %0d addr %h fill %0d", cpl_tag, cpl_status, cpl_target,
                       cpl_addr, cpl_fill));
      if (cpl_valid) begin
        if (cpl_out >= CPL_CREDITS)
          error("a completion was pushed without a credit");
        cpl_out++;
        take_completion();
      end
      if (cpl_credit)
        cpl_out--;
      cpl_credit <= 1'b0;
      if (cpl_returns.size() != 0 && cpl_returns[0] <= cycle) begin
        void'(cpl_returns.pop_front());
        cpl_credit <= 1'b1;
      end
      if (paired_push) begin
        frame_valid  <= 1'b1;
        frame_number <= paired_frame;
        paired_push = 1'b0;
        paired_sent = 1'b1;
      end
      else if (paired_sent) begin
        frame_valid <= 1'b0;
        cpl_credit  <= 1'b1;
        credits_held--;
        paired_sent = 1'b0;
      end

      // merge commands, releases and merge done
      if (merge_valid) begin
        if (merge_out >= MERGE_CREDITS)
          error("a merge message was pushed without a credit");
        merge_out++;
        take_merge();
      end
      if (merge_credit)
        merge_out--;
      merge_credit <= 1'b0;
      if (merge_returns.size() != 0 && merge_returns[0] <= cycle) begin
        void'(merge_returns.pop_front());
        merge_credit <= 1'b1;
      end
      mdone_valid <= 1'b0;
      if (mdone_pending && cycle >= mdone_due) begin
        mapping_t           m;
        logic [FPAGE_W-1:0] fresh;
        m     = mapping[merge_page];
        fresh = m.fpage ^ FPAGE_W'(29'h0100_000);
        mdone_pending    = 1'b0;
        mdone_valid      <= 1'b1;
        mdone_id         <= mdone_ctx;
        mdone_flash_page <= fresh;
        mdone_error      <= mdone_fail;
        if (mdone_fail)
          mdone_fail = 1'b0;
        else begin
          released_page[merge_page] = m.fpage;
          free_frames[m.frame] = 1'b1;
          m.split = 1'b0;
          m.fpage = fresh;
          m.map   = '0;
          m.frame = '0;
          mapping[merge_page] = m;
        end
      end

      // DRAM read channel
      dram_arready <= !dram_stall || $urandom_range(0, 2) != 0;
      if (dram_arvalid && dram_arready) begin
        logic [1:0]        resp;
        logic [PAGE_W-1:0] page;
        resp = 2'b00;
        if (dram_arlen != 8'd0 || dram_arburst != 2'b01 || dram_araddr[1:0] != 2'b00)
          error($sformatf("table read at %h is not a single aligned INCR beat", dram_araddr));
        if (table_page(dram_araddr, page) && !page_seen.exists(page))
          error($sformatf("table read at %h for page %h, which no record or merge request has named since rst_n",
                          dram_araddr, page));
        if (dram_arid == MERGE_CTX && table_page(dram_araddr, page) && !(merge_taken && page == merge_page))
          error($sformatf("table read at %h for page %h by context 11, which has taken no merge of it", dram_araddr,
                          page));
        if (read_fails.exists(dram_araddr) && read_fails[dram_araddr] > 0) begin
          resp = 2'b10;
          read_fails[dram_araddr]--;
        end
        dram_reads.push_back('{dram_arid, dram_araddr, cycle + DRAM_LATENCY + (dram_stall ? $urandom_range(0, 6) : 0),
                               resp});
        if (trace)
          note($sformatf("table read id %0d at %h", dram_arid, dram_araddr));
      end
      if (!dram_rvalid || dram_rready) begin
        int pick;
        pick = -1;
        foreach (dram_reads[i])
          if (pick < 0 && dram_reads[i].due <= cycle && !read_held.exists(dram_reads[i].addr))
            pick = i;
        dram_rvalid <= pick >= 0;
        if (pick >= 0) begin
          logic [ADDR_W-1:0] block;
          block = {dram_reads[pick].addr[ADDR_W-1:5], 5'b0};
          dram_rid   <= dram_reads[pick].id;
          dram_rdata <= AXI_DATA_W'(load(block + 40'd16, 16)) << 128 | AXI_DATA_W'(load(block, 16));
          dram_rresp <= dram_reads[pick].resp;
          dram_rlast <= 1'b1;
          dram_reads.delete(pick);
        end
      end

      // DRAM write channels
      dram_awready <= !dram_stall || $urandom_range(0, 2) != 0;
      dram_wready  <= !dram_stall || $urandom_range(0, 2) != 0;
      if (dram_awvalid && dram_awready) begin
        logic [PAGE_W-1:0] page;
        if (dram_awlen != 8'd0 || dram_awburst != 2'b01 || dram_awaddr[1:0] != 2'b00)
          error($sformatf("table write at %h is not a single aligned INCR beat", dram_awaddr));
        if (!table_page(dram_awaddr, page) || !page_seen.exists(page))
          error($sformatf("table write at %h for page %h, which no record or merge request has named since rst_n",
                          dram_awaddr, page));
        else if (dram_awid == MERGE_CTX && !(merge_taken && page == merge_page))
          error($sformatf("table write at %h for page %h by context 11, which has taken no merge of it", dram_awaddr,
                          page));
        aw_taken = 1'b1;
        aw_id    = dram_awid;
        aw_addr  = dram_awaddr;
      end
      if (dram_wvalid && dram_wready) begin
        if (!dram_wlast)
          error("table write data without wlast");
        w_taken = 1'b1;
        w_data  = dram_wdata;
        w_strb  = dram_wstrb;
      end
      if (aw_taken && w_taken) begin
        logic [ADDR_W-1:0] block;
        logic [1:0]        resp;
        block = {aw_addr[ADDR_W-1:5], 5'b0};
        resp  = 2'b00;
        if (write_fails.exists(aw_addr) && write_fails[aw_addr] > 0) begin
          resp = 2'b10;
          write_fails[aw_addr]--;
        end
        else
          for (int i = 0; i < 32; i++)
            if (w_strb[i])
              memory[block + ADDR_W'(i)] = w_data[i*8 +: 8];
        dram_writes.push_back('{aw_id, aw_addr, cycle + DRAM_LATENCY, resp});
        aw_taken = 1'b0;
        w_taken  = 1'b0;
      end
      if (!dram_bvalid || dram_bready) begin
        dram_bvalid <= 1'b0;
        if (!write_hold && dram_writes.size() != 0 && dram_writes[0].due <= cycle) begin
          burst_t b;
          b = dram_writes.pop_front();
          dram_bvalid <= 1'b1;
          dram_bid    <= b.id;
          dram_bresp  <= b.resp;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Traffic at the walk engine's ports, for the workload's figures
  // ------------------------------------------------------------------

  longint count_records [8];
  longint count_updates [8];
  longint count_way_writes = 0;
  longint count_lm_writes = 0;
  longint count_completions = 0;
  longint count_fills = 0;
  longint count_commands = 0;
  longint count_releases = 0;
  longint count_mdone = 0;
  longint count_pushes = 0;
  longint count_pushes_taken = 0;
  longint count_merge_asks = 0;
  longint count_reads = 0;
  longint count_writes = 0;
  longint count_busy = 0;
  longint window_records = 0;
  longint window_start = 0;
  longint peak_records = 0;

  initial
    for (int i = 0; i < 8; i++) begin
      count_records[i] = 0;
      count_updates[i] = 0;
    end

  always @(posedge clk)
    if (rst_n) begin
      if (miss_valid)
        count_records[miss_kind]++;
      if (miss_valid && miss_kind != REC_ECHO)
        window_records++;
      if (cycle - window_start >= 1000) begin
        if (window_records > peak_records)
          peak_records = window_records;
        window_records = 0;
        window_start   = cycle;
      end
      if (up_valid) begin
        count_updates[up_op]++;
        if (up_wr_pe != 2'b00)
          count_way_writes++;
        if (up_wr_lm)
          count_lm_writes++;
      end
      if (cpl_valid) begin
        count_completions++;
        if (cpl_fill)
          count_fills++;
      end
      if (merge_valid && merge_release)
        count_releases++;
      else if (merge_valid)
        count_commands++;
      if (mdone_valid)
        count_mdone++;
      if (frame_valid)
        count_pushes++;
      if (stat_frame_done && stat_frame_ok)
        count_pushes_taken++;
      if (cfg_merge_valid)
        count_merge_asks++;
      if (dram_arvalid && dram_arready)
        count_reads++;
      if (dram_awvalid && dram_awready)
        count_writes++;
      if (miss_valid || up_valid || cpl_valid || merge_valid || dram_arvalid || dram_awvalid || dram_rvalid ||
          dram_bvalid)
        count_busy++;
    end

  task automatic print_figures(longint first_cycle);
    longint records;
    longint span;
    records = count_records[REC_MISS] + count_records[REC_MISSLM] + count_records[REC_CHANGE] +
              count_records[REC_WAIT];
    span    = cycle - first_cycle;
    $display("FIGURE cycles %0d", span);
    $display("FIGURE walk_records %0d", records);
    $display("FIGURE walk_misses %0d", count_records[REC_MISS]);
    $display("FIGURE walk_partial_misses %0d", count_records[REC_MISSLM]);
    $display("FIGURE walk_changes %0d", count_records[REC_CHANGE]);
    $display("FIGURE walk_waits %0d", count_records[REC_WAIT]);
    $display("FIGURE walk_echoes %0d", count_records[REC_ECHO]);
    $display("FIGURE walk_records_per_kcycle %.1f", 1000.0 * real'(records) / real'(span));
    $display("FIGURE walk_peak_records_per_kcycle %0d", peak_records);
    $display("FIGURE walk_updates %0d", count_updates[PT_OPEN_SPLIT] + count_updates[PT_OPEN_MERGE] +
                                       count_updates[PT_COMMIT] + count_updates[PT_RETIRE] +
                                       count_updates[PT_UNFENCE] + count_updates[PT_DRAIN] +
                                       count_updates[PT_NONE]);
    $display("FIGURE walk_opens %0d", count_updates[PT_OPEN_SPLIT] + count_updates[PT_OPEN_MERGE]);
    $display("FIGURE walk_commits %0d", count_updates[PT_COMMIT]);
    $display("FIGURE walk_retires %0d", count_updates[PT_RETIRE]);
    $display("FIGURE walk_drains %0d", count_updates[PT_DRAIN]);
    $display("FIGURE walk_scrubs %0d", count_updates[PT_NONE]);
    $display("FIGURE walk_cache_way_writes %0d", count_way_writes);
    $display("FIGURE walk_cache_line_map_writes %0d", count_lm_writes);
    $display("FIGURE walk_completions %0d", count_completions);
    $display("FIGURE walk_split_completions %0d", count_fills);
    $display("FIGURE walk_merge_commands %0d", count_commands);
    $display("FIGURE walk_releases %0d", count_releases);
    $display("FIGURE walk_frame_pushes %0d", count_pushes);
    $display("FIGURE walk_frame_pushes_taken %0d", count_pushes_taken);
    $display("FIGURE walk_table_reads %0d", count_reads);
    $display("FIGURE walk_table_writes %0d", count_writes);
    $display("FIGURE walk_busy_cycles %0d", count_busy);
  endtask

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic lookup(logic [PAGE_W-1:0] page, int line, bit write, logic [2:0] scrub = 3'b000);
    lookups.push_back('{page, LINE_W'(line), write, scrub});
  endtask

  task automatic push_frame(logic [FRAME_W-1:0] number, output bit ok);
    frame_valid  <= 1'b1;
    frame_number <= number;
    @(posedge clk);
    frame_valid <= 1'b0;
    await_frame_answer(number, ok);
  endtask

  task automatic await_frame_answer(logic [FRAME_W-1:0] number, output bit ok);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!stat_frame_done && waited < 50);
    ok = stat_frame_done && stat_frame_ok;
    if (!stat_frame_done)
      error($sformatf("push of frame %h was never answered", number));
    if (ok)
      free_frames[number] = 1'b1;
  endtask

  task automatic push_frames(int count, logic [FRAME_W-1:0] first);
    bit ok;
    for (int i = 0; i < count; i++) begin
      push_frame(first + FRAME_W'(i), ok);
      require(ok, $sformatf("push of frame %h was refused", first + FRAME_W'(i)));
    end
  endtask

  // One MERGE write and the walk engine's answer
  task automatic try_merge(logic [PAGE_W-1:0] page, output bit ok);
    int waited = 0;
    cfg_merge_valid <= 1'b1;
    cfg_merge_page  <= page;
    @(posedge clk);
    cfg_merge_valid <= 1'b0;
    do begin
      @(posedge clk);
      waited++;
    end while (!stat_merge_done && waited < MERGE_ANSWER_CYCLES);
    ok = stat_merge_done && stat_merge_ok;
    if (!stat_merge_done)
      error($sformatf("merge request of page %h was not answered within %0d cycles", page, MERGE_ANSWER_CYCLES));
  endtask

  // Firmware writes MERGE again after a refusal until the merge is taken.
  // merge_tries counts the writes.
  task automatic request_merge(logic [PAGE_W-1:0] page);
    longint first = cycle;
    bit     ok = 1'b0;
    merge_tries = 0;
    while (!ok && cycle - first < MERGE_RETRY_CYCLES) begin
      if (merge_tries != 0)
        cycles(MERGE_RETRY_GAP);
      try_merge(page, ok);
      merge_tries++;
    end
    if (!ok)
      error($sformatf("merge of page %h was refused %0d times over %0d cycles", page, merge_tries, cycle - first));
  endtask

  // Waits for every record, pending entry and transfer to be done, then
  // checks the table in DRAM against the completions.
  task automatic settle(int limit);
    int quiet = 0;
    int waited = 0;
    while (quiet < 40 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (lookups.size() == 0 && records.num() == 0 && pending.num() == 0 && scheduled.num() == 0 &&
          up_queue.size() == 0 && dram_reads.size() == 0 && dram_writes.size() == 0 && !mdone_pending &&
          !up_valid && !cpl_valid && !merge_valid && !dram_arvalid && !dram_awvalid)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 40) begin
      error($sformatf("the walk engine did not settle within %0d cycles: %0d records, %0d pending entries, %0d lookups waiting",
                      limit, records.num(), pending.num(), lookups.size()));
      foreach (records[tag])
        note($sformatf("outstanding tag %h: page %h line %0d", tag, records[tag].page, records[tag].line));
      return;
    end
    foreach (mapping[page]) begin
      mapping_t         m = mapping[page];
      logic [PE_W-1:0]  entry = PE_W'(load(pe_addr(page), 4));
      logic [127:0]     lm = load(lm_addr(page), 16);
      if (entry != {1'b0, m.split, m.mapped, m.fpage})
        error($sformatf("page entry of %h reads %h after the walks, not %h", page, entry, {1'b0, m.split, m.mapped, m.fpage}));
      if (m.split && (lm[LINES-1:0] != m.map || lm[LINES +: FRAME_W] != m.frame))
        error($sformatf("line map of %h reads map %h frame %h, not map %h frame %h", page, lm[LINES-1:0],
                        lm[LINES +: FRAME_W], m.map, m.frame));
    end
    if (stat_write_fail || stat_read_error)
      error("a table access failed");
    if (frame_asks.size() != 0 || merge_asks.size() != 0)
      error($sformatf("%0d frame pushes and %0d merge requests were never answered", frame_asks.size(),
                      merge_asks.size()));
    foreach (scrubs_due[i])
      if (scrubs_due[i].must)
        error($sformatf("scrub of page %h in bank %0d was reported and never written", scrubs_due[i].page,
                        scrubs_due[i].bank));
    scrubs_due.delete();
    if (any_fenced())
      error("a bank is still fenced after the walks");
  endtask

  // Sustained traffic over all four banks, for throughput and power. Cold
  // walks of flash, split and unmapped pages, three pages to a set so that
  // fills evict, writes that split or set map bits, reads that wait behind
  // them, scrubs, merges and frame pushes, with DRAM stalling its ready
  // signals and answers, all checked against the model.
  task automatic test_workload();
    logic [PAGE_W-1:0]  pool [$];
    logic [PAGE_W-1:0]  written_page [$];
    logic [LINE_W-1:0]  written_line [$];
    logic [FRAME_W-1:0] next_frame = 28'h000_1000;
    longint             start_cycle;
    bit                 streaming = 1'b1;
    int                 merges_asked = 0;

    for (int index = 0; index < 3; index++)
      for (int s = 0; s < 64; s++)
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          logic [PAGE_W-1:0] page = page_in(BANK_W'(bank), 8'(s * 4 + bank), index == 2 ? 0 : index, index == 2);
          int                i = pool.size();
          if (index == 2 && s % 8 == 3) begin
            page = page_in(BANK_W'(bank), 8'(s * 4 + bank), 0, 2 + s);
            mapping[page] = '{default: 0};
          end
          else if (i % 8 == 5)
            set_unmapped(page);
          else if (i % 4 == 1)
            set_page(page, 1, FPAGE_W'(29'h0010_000 + i), {$urandom, $urandom}, FRAME_W'(28'h000_0800 + i));
          else
            set_page(page, 0, FPAGE_W'(29'h0010_000 + i), '0, '0);
          if (index == 0 && i % 8 != 5)
            cache_page(page, 0);
          pool.push_back(page);
        end
    push_frames(8, next_frame);
    next_frame += FRAME_W'(8);
    start_cycle = cycle;
    dram_stall  = 1'b1;

    fork
      // host side: one lookup at a time, a third of them writes
      begin
        for (int n = 0; n < 2000; n++) begin
          logic [PAGE_W-1:0] page;
          int                line;
          bit                write;
          int                pick;
          while (lookups.size() != 0)
            @(posedge clk);
          cycles($urandom_range(0, 3));
          pick = $urandom_range(0, 99);
          if (pick < 15 && written_page.size() != 0) begin
            int k = $urandom_range(0, written_page.size() - 1);
            page  = written_page[k];
            line  = written_line[k];
            write = 1'b0;
          end
          else begin
            page  = pool[$urandom_range(0, pool.size() - 1)];
            line  = $urandom_range(0, LINES - 1);
            write = pick >= 67 && free_entries(bank_of(page)) >= 6;
          end
          lookup(page, line, write, $urandom_range(0, 99) < 3 ? 3'($urandom_range(1, 7)) : 3'b000);
          if (write) begin
            written_page.push_back(page);
            written_line.push_back(LINE_W'(line));
            if (written_page.size() > 8) begin
              void'(written_page.pop_front());
              void'(written_line.pop_front());
            end
          end
        end
        streaming = 1'b0;
      end

      // firmware side: frames kept in the list, and a merge every 700 cycles
      begin
        longint last_merge = cycle;
        while (streaming) begin
          bit ok;
          if (stat_frames < 6'd12) begin
            push_frame(next_frame, ok);
            require(ok, $sformatf("push of frame %h was refused", next_frame));
            next_frame++;
          end
          else if (cycle - last_merge >= 700 && (merges_asked == 0 || releases_seen.exists(merge_page))) begin
            logic [PAGE_W-1:0] page = pool[$urandom_range(0, pool.size() - 1)];
            if (mapping[page].mapped && mapping[page].split && !merging.exists(page)) begin
              if (releases_seen.exists(page))
                releases_seen.delete(page);
              request_merge(page);
              merges_asked++;
              last_merge = cycle;
            end
          end
          @(posedge clk);
        end
      end
    join
    settle(6000);
    dram_stall = 1'b0;
    require(merges_asked >= 4, $sformatf("only %0d merges were asked for", merges_asked));
    print_figures(start_cycle);
  endtask

  // A bank fences when its pending table is full, here each bank in turn.
  // Two cold pages of the bank wait for their page entries in contexts 0
  // and 1. Writes to 14 cached pages of the bank then take hold entries and
  // keep them while DRAM holds back the write responses, with contexts 2 to
  // 10 waiting on their table writes and five pages in the queue. One of
  // them is a split page with no context, so its merge is taken at the
  // first request and takes over its records. The next change finds two
  // entries free and fences the bank. The lookups admitted behind it meet
  // the fence: a read of the fencing page joins its waiting page as a miss,
  // and hits are counted. There are more of them than admission lets in
  // before it closes, so some wait for the unfence.
  // When the page entries come, the first cold page takes an entry and the
  // second one's open is refused until a retire. Once DRAM answers the
  // writes, every exposed page is opened and the unfence carries the number
  // of fenced hits.
  task automatic fence_bank(logic [BANK_W-1:0] bank);
    logic [PAGE_W-1:0] pages [20];
    logic [PAGE_W-1:0] cold = page_in(bank, 8'd99, 3);
    logic [PAGE_W-1:0] other = page_in(bank + 2'd1, 8'd99, 0);
    logic [PAGE_W-1:0] first = page_in(bank, 8'd98, 0);
    logic [PAGE_W-1:0] second = page_in(bank, 8'd97, 0);
    int                waited = 0;
    int                refused = 0;
    int                fences = fences_raised;
    longint            unfences = count_updates[PT_UNFENCE];

    for (int i = 0; i < 20; i++) begin
      pages[i] = page_in(bank, 8'(60 + i), 0);
      if (i == 12)
        set_page(pages[i], 1, FPAGE_W'(29'h0004_000 + i), 64'hFF00_0000_0000_0000, FRAME_W'(28'h000_0b00 + bank));
      else
        set_page(pages[i], 0, FPAGE_W'(29'h0004_000 + i), '0, '0);
      cache_page(pages[i], 0);
    end
    set_page(cold, 0, 29'h0004_100, '0, '0);
    set_page(other, 0, 29'h0004_101, '0, '0);
    set_page(first, 0, 29'h0004_102, '0, '0);
    set_page(second, 0, 29'h0004_103, '0, '0);
    cache_page(other, 0);
    push_frames(24 - int'(stat_frames), FRAME_W'(28'h000_0a00 + 32 * bank));

    read_held[pe_addr(first)]  = 1'b1;
    read_held[pe_addr(second)] = 1'b1;
    lookup(first, 0, 0);
    lookup(second, 0, 0);
    cycles(30);
    write_hold = 1'b1;
    for (int i = 0; i < 14; i++) begin
      lookup(pages[i], i, 1);
      cycles(2);
    end
    while (!(dram_writes.size() >= 9 && free_entries(bank) == 2) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    require(free_entries(bank) == 2 && dram_writes.size() >= 9,
            $sformatf("bank %0d has %0d free entries and %0d table writes held", bank, free_entries(bank),
                      dram_writes.size()));

    request_merge(pages[12]);
    require(merge_tries == 1, $sformatf("the merge of the waiting split page took %0d requests", merge_tries));
    cycles(40);
    require(fences_raised == fences, "the bank fenced before the change that should fence it");

    lookup(pages[14], 3, 1);
    lookup(pages[14], 5, 0);
    lookup(pages[15], 1, 0);
    lookup(pages[16], 2, 1);
    lookup(cold, 0, 0);
    lookup(other, 0, 0);
    lookup(pages[17], 4, 0);
    lookup(pages[18], 6, 0);
    cycles(60);
    require(fenced_bank[bank] && fences_raised == fences + 1, "the fifteenth change did not fence the bank");
    require(fenced_hits[bank] >= 3, $sformatf("only %0d fenced hits were seen", fenced_hits[bank]));
    require(lookups.size() != 0, "admission did not close while the bank was fenced");

    refused = opens_refused;
    read_held.delete(pe_addr(first));
    read_held.delete(pe_addr(second));
    cycles(100);
    require(opens_refused > refused, "no open was refused while the bank had one free entry");
    write_hold = 1'b0;
    settle(8000);
    require(count_updates[PT_UNFENCE] > unfences && !fenced_bank[bank], "the bank was never unfenced");
    note($sformatf("bank %0d fenced and lifted: %0d opens refused, %0d unfences refused so far", bank, opens_refused,
                   unfences_refused));
    require(releases_seen.exists(pages[12]), "the merge of the waiting split page sent no release");
  endtask

  task automatic test_fence();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      fence_bank(BANK_W'(bank));
  endtask

  // Table errors and odd mappings, one page at a time. A failed read at each
  // level completes the page's records with an error status, also the hold
  // entry of a cached page, and the next walk of the page succeeds. Writes
  // that fail once or twice are retried and land. A merge done with an error
  // keeps the old mapping and sends no release, and a merge of an unsplit
  // page sends nothing. A page past the level-1 entry is unmapped. Three
  // scrubs reported back to back leave two in the queue. Last, a table write
  // that fails four times marks its page failed for good.
  task automatic test_errors();
    logic [PAGE_W-1:0] flash = page_in(0, 8'd20, 0);
    logic [PAGE_W-1:0] split = page_in(1, 8'd21, 0);
    logic [PAGE_W-1:0] partial = page_in(2, 8'd22, 0);
    logic [PAGE_W-1:0] cached = page_in(3, 8'd23, 0);
    logic [PAGE_W-1:0] retried = page_in(0, 8'd24, 0);
    logic [PAGE_W-1:0] merged = page_in(1, 8'd25, 0);
    logic [PAGE_W-1:0] unsplit = page_in(2, 8'd26, 0);
    logic [PAGE_W-1:0] outside = PAGE_W'(28'h00_4000) | PAGE_W'(page_in(3, 8'd27, 0));
    logic [PAGE_W-1:0] doomed = page_in(3, 8'd28, 0);
    longint            commands;
    longint            releases;
    int                scrubs;

    set_page(flash, 0, 29'h0005_000, '0, '0);
    set_page(split, 1, 29'h0005_001, 64'h0000_0000_FFFF_0000, 28'h000_0c01);
    set_page(partial, 1, 29'h0005_002, 64'h0000_0000_0000_00F0, 28'h000_0c02);
    set_page(cached, 0, 29'h0005_003, '0, '0);
    set_page(retried, 0, 29'h0005_004, '0, '0);
    set_page(merged, 1, 29'h0005_005, 64'h0F00_0000_0000_0000, 28'h000_0c05);
    set_page(unsplit, 0, 29'h0005_006, '0, '0);
    set_page(doomed, 0, 29'h0005_008, '0, '0);
    mapping[outside] = '{default: 0};
    cache_page(cached, 0);
    cache_page(retried, 1);
    cache_page(merged, 0);
    cache_page(doomed, 0);
    cache_page(partial, 1);
    lms[2][22] = '{1'b0, '0, '0, '0};
    push_frames(6, 28'h000_0d00);

    // failed reads of the level-1 entry, the page entry and the line map
    read_fails[L1_BASE] = 1;
    error_pages[flash] = 1'b1;
    lookup(flash, 3, 0);
    lookup(flash, 4, 1);
    settle(2000);
    error_pages.delete(flash);
    lookup(flash, 3, 0);
    settle(2000);

    read_fails[pe_addr(split)] = 1;
    error_pages[split] = 1'b1;
    lookup(split, 17, 0);
    lookup(split, 2, 1);
    settle(2000);
    error_pages.delete(split);
    lookup(split, 17, 0);
    settle(2000);

    read_fails[lm_addr(partial)] = 1;
    error_pages[partial] = 1'b1;
    lookup(partial, 5, 0);
    settle(2000);
    error_pages.delete(partial);
    lookup(partial, 5, 1);
    settle(2000);

    read_fails[pe_addr(cached)] = 1;
    error_pages[cached] = 1'b1;
    lookup(cached, 9, 1);
    lookup(cached, 9, 0);
    settle(2000);
    error_pages.delete(cached);
    lookup(cached, 9, 1);
    settle(2000);
    require(read_error_pulses == 4, $sformatf("stat_read_error pulsed %0d times for 4 failed reads", read_error_pulses));

    // table writes retried
    write_fails[lm_addr(retried)] = 1;
    write_fails[pe_addr(retried)] = 2;
    lookup(retried, 6, 1);
    settle(2000);
    require(write_fails[lm_addr(retried)] == 0 && write_fails[pe_addr(retried)] == 0,
            "the failing table writes of the split were not all tried");

    // merges that change nothing
    commands   = count_commands;
    releases   = count_releases;
    mdone_fail = 1'b1;
    request_merge(merged);
    settle(3000);
    require(!mdone_fail && count_commands == commands + 1 && count_releases == releases,
            "a merge done with an error sent a release or no command");
    merging.delete(merged);
    lookup(merged, 56, 0);
    lookup(merged, 1, 1);
    settle(2000);
    request_merge(unsplit);
    settle(2000);
    require(count_commands == commands + 1 && count_releases == releases, "a merge of an unsplit page sent a command");

    // unmapped past the level-1 entry
    lookup(outside, 0, 0);
    lookup(outside, 1, 1);
    settle(2000);

    // scrubs, spaced and back to back
    scrubs = scrubs_seen;
    lookup(cached, 1, 0, 3'b001);
    cycles(30);
    lookup(merged, 2, 0, 3'b110);
    cycles(30);
    lookup(flash, 3, 0, 3'b010);
    lookup(split, 4, 0, 3'b100);
    lookup(doomed, 5, 0, 3'b011);
    settle(2000);
    require(scrubs_seen == scrubs + 4, $sformatf("%0d scrubs written for 5 reported, 3 of them back to back",
                                                 scrubs_seen - scrubs));

    // a table write that fails on every try
    write_fails[lm_addr(doomed)] = 4;
    lookup(doomed, 7, 1);
    cycles(300);
    require(write_fail_pulses == 1 && failed_page_seen == doomed,
            $sformatf("stat_write_fail pulsed %0d times, last for page %h", write_fail_pulses, failed_page_seen));
    require(pending.exists(doomed), "the failed page's entry was retired");
    error_pages[doomed] = 1'b1;
    lookup(doomed, 8, 1);
    cycles(100);
    require(records.num() == 0, "a record of the failed page was not completed");
    require(pending.exists(doomed), "the failed page's entry was retired");
  endtask

  // Every walk context in turn. Eleven cold pages, one for each of contexts
  // 0 to 10, are read in rotation, one lookup per cycle, so records arrive
  // while each context serves a batch. Eleven pages whose level-1 entry is
  // not present then come after them in the same contexts. Last, eleven
  // other cold pages are written while DRAM holds back write responses. The
  // first table write of each fails once and is retried, a write to a
  // second line follows each page's first commit, and a read of that line
  // follows the write's completion, so the second commit is refused while
  // the first commit's page entry is still to be written. A write to a
  // third line follows the retire, so its record reaches the context in
  // the cycle after the retire's echo, as the context would close.
  task automatic test_contexts();
    logic [PAGE_W-1:0] pages [11];
    int                waited = 0;

    for (int c = 0; c < 11; c++) begin
      pages[c] = page_in(BANK_W'(c % 4), 8'(120 + c), 0, c % 2);
      set_page(pages[c], c % 3 == 0, FPAGE_W'(29'h0006_000 + c), 64'h00FF_0000_FF00_00FF, FRAME_W'(28'h000_0e00 + c));
    end
    for (int n = 0; n < 440; n++) begin
      lookup(pages[n % 11], (n * 7) % LINES, 1'b0);
      @(posedge clk);
    end
    settle(3000);

    for (int c = 0; c < 11; c++) begin
      pages[c] = page_in(BANK_W'(c % 4), 8'(130 + c), 0, 5 + c);
      mapping[pages[c]] = '{default: 0};
      lookup(pages[c], c, c % 2);
    end
    settle(3000);

    push_frames(12, 28'h000_0f00);
    for (int c = 0; c < 11; c++) begin
      pages[c] = page_in(BANK_W'(c % 4), 8'(140 + c), 0, c % 2);
      set_page(pages[c], 0, FPAGE_W'(29'h0006_100 + c), '0, '0);
      write_fails[lm_addr(pages[c])] = 1;
      chase_line[pages[c]]   = 6'd2;
      chase_retire[pages[c]] = 6'd3;
    end
    write_hold = 1'b1;
    for (int c = 0; c < 11; c++)
      lookup(pages[c], 1, 1'b1);
    while (chase_line.num() != 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    require(chase_line.num() == 0, $sformatf("%0d pages never committed", chase_line.num()));
    cycles(60);
    write_hold = 1'b0;
    settle(4000);
    foreach (pages[c])
      require(write_fails[lm_addr(pages[c])] == 0, $sformatf("the failing table write of %h was never made", pages[c]));
    require(chase_read.num() == 0 && chase_retire.num() == 0,
            $sformatf("%0d chased writes never completed, %0d pages never retired", chase_read.num(),
                      chase_retire.num()));
    require(write_fail_pulses == 0, "a table write that failed once marked its page failed");
  endtask

  // A merge that finds its page mapped but not split hands the page back to
  // the miss queue, because the page's writes need a frame and the merge
  // context never waits for one. With the list empty, writes of eleven cold
  // pages hold walk contexts 0 to 10, each waiting for a frame. Then (a) a
  // write of u waits in the miss queue and the merge of u takes it over, and
  // (b) the merge of v is taken while its page entry read is held and a
  // write of v arrives meanwhile. Reads of twelve other cold pages, one a
  // cycle, start 6 cycles before the read's release, so that the hand-back
  // meets arriving records, each the first of a new waiting page. After each, the merge of a split page (m1,
  // then m2) must be taken at its first request and send its release, and a
  // waiting walk must take the frame that it returns. Pushed frames then let
  // every write complete, and the tables must read as the model says. Pages
  // u and v lie in banks 2 and 3, so that a handed-back page's bank has
  // both bits set.
  task automatic test_handback();
    logic [PAGE_W-1:0] hold [11];
    logic [PAGE_W-1:0] others [12];
    logic [PAGE_W-1:0] u  = page_in(2, 8'd190, 0);
    logic [PAGE_W-1:0] v  = page_in(3, 8'd191, 0);
    logic [PAGE_W-1:0] m1 = page_in(0, 8'd192, 0);
    logic [PAGE_W-1:0] m2 = page_in(1, 8'd193, 0);
    bit                ok;
    bit                found;
    int                waited;

    set_page(u, 0, 29'h0007_200, '0, '0);
    set_page(v, 0, 29'h0007_201, '0, '0);
    set_page(m1, 1, 29'h0007_202, 64'h0000_0000_0000_0F00, 28'h000_1400);
    set_page(m2, 1, 29'h0007_203, 64'h0000_0000_00F0_0000, 28'h000_1401);
    cache_page(u, 0);
    cache_page(v, 0);
    cache_page(m1, 0);
    cache_page(m2, 0);
    for (int c = 0; c < 11; c++) begin
      hold[c] = page_in(BANK_W'(c % 4), 8'(200 + c), 0);
      set_page(hold[c], 0, FPAGE_W'(29'h0007_300 + c), '0, '0);
      lookup(hold[c], 0, 1'b1);
    end
    cycles(1500);
    require(stat_frames == 6'd0, $sformatf("the list holds %0d frames, not 0", stat_frames));

    // (a) the merge takes over a waiting write
    lookup(u, 7, 1'b1);
    cycles(300);
    try_merge(u, ok);
    require(ok, "the merge of u was refused with context 11 free");
    cycles(500);
    try_merge(m1, ok);
    require(ok, "the merge of m1 was refused after the merge of u, which took over a write of the unsplit page");
    waited = 0;
    while (!releases_seen.exists(m1) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    require(releases_seen.exists(m1), "the merge of m1 sent no release");
    cycles(200);
    require(stat_frames == 6'd0, "no waiting walk took the frame that the merge of m1 returned");

    // (b) a write joins the merge while it reads the page entry
    read_held[pe_addr(v)] = 1'b1;
    try_merge(v, ok);
    require(ok, "the merge of v was refused with context 11 free");
    waited = 0;
    found  = 1'b0;
    while (!found && waited < 200) begin
      @(posedge clk);
      waited++;
      foreach (dram_reads[i])
        if (dram_reads[i].addr == pe_addr(v))
          found = 1'b1;
    end
    require(found, "the merge of v is not waiting for its page entry");
    lookup(v, 7, 1'b1);
    cycles(50);
    for (int i = 0; i < 12; i++) begin
      others[i] = page_in(BANK_W'(i % 4), 8'(220 + i), 0);
      set_page(others[i], 0, FPAGE_W'(29'h0007_400 + i), '0, '0);
      lookup(others[i], 3, 1'b0);
    end
    cycles(6);
    read_held.delete(pe_addr(v));
    cycles(500);
    try_merge(m2, ok);
    require(ok, "the merge of m2 was refused after the merge of v, which a write of the unsplit page joined");
    waited = 0;
    while (!releases_seen.exists(m2) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    require(releases_seen.exists(m2), "the merge of m2 sent no release");
    cycles(200);
    require(stat_frames == 6'd0, "no waiting walk took the frame that the merge of m2 returned");

    push_frames(16, 28'h000_1500);
    settle(6000);
  endtask

  // Every place of the miss queue's waiting pages takes a hand-back. Sixteen
  // merges in a row, each of a cached unsplit page of bank 2 or 3 that no
  // walk holds, are taken while their page entry read is held, and a write
  // of the page joins each. Each merge hands its page back as a new waiting
  // page, which takes the next place, and a free walk context then serves
  // the write with a pushed frame; the tables must read as the model says.
  task automatic test_handback_places();
    bit   ok;
    bit   found;
    int   waited;

    push_frames(16, 28'h000_1600);
    for (int k = 0; k < 16; k++) begin
      logic [PAGE_W-1:0] page = page_in(BANK_W'(2 + k % 2), 8'(230 + k), 0);
      set_page(page, 0, FPAGE_W'(29'h0007_500 + k), '0, '0);
      cache_page(page, 0);
      read_held[pe_addr(page)] = 1'b1;
      try_merge(page, ok);
      require(ok, $sformatf("merge %0d of the unsplit page %h was refused with context 11 free", k, page));
      waited = 0;
      found  = 1'b0;
      while (!found && waited < 200) begin
        @(posedge clk);
        waited++;
        foreach (dram_reads[i])
          if (dram_reads[i].addr == pe_addr(page))
            found = 1'b1;
      end
      require(found, $sformatf("merge %0d is not waiting for its page entry", k));
      lookup(page, 5, 1'b1);
      cycles(30);
      read_held.delete(pe_addr(page));
      settle(3000);
    end
  endtask

  // The three answers to a merge request. A walk context waits for the page
  // entry of page c, so the merge of c is refused. The merge of a is taken
  // and then waits in context 11 for its page entry, so the merges of b and c
  // are refused meanwhile. Once a has been released and c's walk has closed,
  // the merges of b and c are taken at their first request. Each page gets
  // exactly one merge command, so the refused requests left nothing behind.
  task automatic test_answers();
    logic [PAGE_W-1:0] a = page_in(1, 8'd185, 0);
    logic [PAGE_W-1:0] b = page_in(2, 8'd186, 0);
    logic [PAGE_W-1:0] c = page_in(3, 8'd187, 0);
    longint            commands = count_commands;
    int                refused = merges_refused;
    int                waited = 0;
    bit                ok;

    set_page(a, 1, 29'h0007_100, 64'h0000_0000_00F0_0000, 28'h000_1300);
    set_page(b, 1, 29'h0007_101, 64'h0000_0F00_0000_0000, 28'h000_1301);
    set_page(c, 1, 29'h0007_102, 64'h0000_0000_0000_000F, 28'h000_1302);
    cache_page(a, 0);
    cache_page(b, 0);

    // owned by a walk context
    read_held[pe_addr(c)] = 1'b1;
    lookup(c, 2, 0);
    while (!(dram_reads.size() == 1 && dram_reads[0].addr == pe_addr(c)) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    require(dram_reads.size() == 1 && dram_reads[0].addr == pe_addr(c), "c's walk is not waiting for its page entry");
    try_merge(c, ok);
    if (ok)
      error("the merge of c was taken while a walk context owned the page");

    // context 11 busy
    read_held[pe_addr(a)] = 1'b1;
    try_merge(a, ok);
    if (!ok)
      error("the merge of a was refused with context 11 free and no context on the page");
    waited = 0;
    while (dram_reads.size() != 2 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    require(dram_reads.size() == 2, "the merge of a is not waiting for its page entry");
    try_merge(b, ok);
    if (ok)
      error("the merge of b was taken while context 11 served the merge of a");
    try_merge(c, ok);
    if (ok)
      error("the merge of c was taken while context 11 served the merge of a and a walk context owned c");
    cycles(40);
    require(merges_refused == refused + 3, $sformatf("%0d of 3 merge requests were refused", merges_refused - refused));
    if (opens_entered.exists(b) || merging.exists(b) || merging.exists(c) || dram_reads.size() != 2)
      error("a refused merge request opened its page, read the table or sent a command");

    // both free again
    read_held.delete(pe_addr(a));
    read_held.delete(pe_addr(c));
    waited = 0;
    while (!releases_seen.exists(a) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    require(releases_seen.exists(a), "the merge of a sent no release");
    settle(3000);
    for (int i = 0; i < 2; i++) begin
      logic [PAGE_W-1:0] page = i == 0 ? b : c;
      try_merge(page, ok);
      if (!ok)
        error($sformatf("the merge of %h was refused with context 11 free and no context on the page", page));
      waited = 0;
      while (!releases_seen.exists(page) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      require(releases_seen.exists(page), $sformatf("the merge of %h sent no release", page));
      settle(3000);
    end
    if (count_commands != commands + 3 || merge_commands[a] != 1 || merge_commands[b] != 1 || merge_commands[c] != 1)
      error($sformatf("%0d merge commands for the 3 merges taken, %0d of a, %0d of b and %0d of c",
                      count_commands - commands, merge_commands[a], merge_commands[b], merge_commands[c]));
  endtask

  // A commit with no way reported by its open and no miss record must not
  // write a way. Page p is changed while cached, and q, a miss of the same
  // set, fills p's way before p's walk opens, so p's open finds no way. Page
  // p is the fifteenth page to wait since reset, so it takes the last but one
  // waiting-page slot of the queue.
  task automatic test_fill();
    logic [PAGE_W-1:0] p = page_in(1, 8'd40, 1);
    logic [PAGE_W-1:0] q = page_in(1, 8'd40, 2);
    logic [PAGE_W-1:0] r = page_in(1, 8'd40, 0);
    int                waited = 0;

    set_page(r, 0, 29'h0000_100, '0, '0);
    set_page(p, 0, 29'h0000_200, '0, '0);
    set_page(q, 0, 29'h0000_300, '0, '0);
    cache_page(r, 0);
    cache_page(p, 1);
    lru[1][40] = 1'b1;
    push_frames(4, 28'h000_0040);

    for (int i = 0; i < 13; i++) begin
      logic [PAGE_W-1:0] page = page_in(BANK_W'(i), 8'(100 + i), 0);
      set_page(page, 0, FPAGE_W'(29'h0001_000 + i), '0, '0);
      lookup(page, i, 0);
      cycles(12);
    end
    settle(2000);

    read_held[pe_addr(p)] = 1'b1;
    lookup(q, 3, 0);
    lookup(p, 5, 1);
    while (!(commits_entered.exists(q) && records.num() == 1) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    require(way_of(p) < 0 && way_of(q) == 1, "q's fill did not take p's way before p's open");
    read_held.delete(pe_addr(p));
    settle(2000);
    require(opens_entered.exists(p) && !open_hit_seen[p], "p's open found p in the cache");
  endtask

  // A frame held by a walk context counts against firmware pushes. Walks of
  // seven cold pages wait for their page entries in contexts 0 to 6, so the
  // write that splits page p runs in context 7. A push that lands while it
  // holds the frame it popped from a full list must be refused.
  task automatic test_frames();
    logic [PAGE_W-1:0] p = page_in(2, 8'd77, 0);
    logic [PAGE_W-1:0] cold [7];
    int                waited = 0;
    bit                ok;

    set_page(p, 0, 29'h0000_500, '0, '0);
    cache_page(p, 0);
    push_frames(32, 28'h000_0100);
    require(stat_frames == 6'd32, $sformatf("the list holds %0d frames, not 32", stat_frames));

    for (int i = 0; i < 7; i++) begin
      cold[i] = page_in(BANK_W'(i), 8'(10 + i), 0);
      set_page(cold[i], 0, FPAGE_W'(29'h0002_000 + i), '0, '0);
      read_held[pe_addr(cold[i])] = 1'b1;
      lookup(cold[i], 1, 0);
      cycles(3);
    end
    cycles(60);
    require(dram_reads.size() == 7, "the seven cold walks are not all waiting for their page entries");

    lookup(p, 4, 1);
    while (stat_frames != 6'd31 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    require(stat_frames == 6'd31, "the split of p took no frame");
    frame_valid  <= 1'b1;
    frame_number <= 28'h000_0200;
    @(posedge clk);
    frame_valid <= 1'b0;
    await_frame_answer(28'h000_0200, ok);
    if (ok)
      error("a push was taken while 31 frames were in the list and a walk context held one");

    waited = 0;
    while (records.num() != 7 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    require(records.num() == 7 && stat_frames == 6'd31, "p's write did not complete with the frame it took");
    push_frame(28'h000_0201, ok);
    if (!ok)
      error("a push was refused with 31 frames in the list and none held");
    foreach (cold[i])
      read_held.delete(pe_addr(cold[i]));
    settle(3000);
  endtask

  // The merge context serves the records listed when serving starts and
  // then commits, even while a page is read in every cycle. Four merges
  // start their read streams at different offsets, so the batches differ in
  // length.
  task automatic test_batches();
    push_frames(4, 28'h000_0300);
    for (int k = 0; k < 4; k++) begin
      logic [PAGE_W-1:0] m = page_in(BANK_W'(k), 8'(150 + k), 0);
      int                line = 0;
      int                waited = 0;

      set_page(m, 1, FPAGE_W'(29'h0003_000 + k), 64'h0000_00F0_0000_0F0F, FRAME_W'(28'h000_0500 + k));
      cache_page(m, 0);
      request_merge(m);
      while (!opens_entered.exists(m) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      cycles(k);
      while (!drains_pushed.exists(m) && line < 400) begin
        if (lookups.size() == 0) begin
          lookup(m, line % LINES, 0);
          line++;
        end
        @(posedge clk);
      end
      require(drains_pushed.exists(m), $sformatf("the read stream of %h never drained", m));
      waited = 0;
      while (!releases_seen.exists(m) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      require(releases_seen.exists(m), $sformatf("the merge of %h sent no release", m));
      settle(3000);
    end
  endtask

  // After a drain the context serves every record ahead of the drain's
  // echo before it commits. Page p's commits are refused twice under a read
  // stream, and a read v and a write w of a flash line arrive after the
  // third batch begins, so they are served after the drain. The list is
  // empty, so w waits for a frame with its commit wanted, held back only
  // by v's completion credit. The credit returns in the cycle after the
  // frame push, so the frame is in the list before the commit can go.
  task automatic test_drain();
    logic [PAGE_W-1:0] p = page_in(3, 8'd200, 0);
    logic [TAG_W-1:0]  v_tag;
    logic [TAG_W-1:0]  w_tag;
    int                line = 1;
    int                waited = 0;
    bit                ok;

    set_page(p, 0, 29'h0000_700, '0, '0);
    lookup(p, 0, 0);
    while (!opens_entered.exists(p) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    while (!(commits_refused.exists(p) && commits_refused[p] >= 2 && first_cpl_after_refusal[p] != 0) &&
           waited < 3000) begin
      if (lookups.size() == 0) begin
        lookup(p, line, 0);
        line = line % 60 + 1;
      end
      @(posedge clk);
      waited++;
    end
    require(commits_refused.exists(p) && commits_refused[p] >= 2, "p's commits were not refused twice");

    while (lookups.size() != 0)
      @(posedge clk);
    v_tag = next_tag;
    w_tag = next_tag + TAG_W'(1);
    held_credit[v_tag] = 1'b1;
    lookup(p, 2, 0);
    lookup(p, 9, 1);

    waited = 0;
    while (!(drain_active.exists(p) && records.exists(w_tag) && !records.exists(v_tag)) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    require(drains_pushed.exists(p) && credits_held == 1, "v was not served after p's drain");
    cycles(20);
    require(records.exists(w_tag) && records.num() == 1, "w is not the only record left waiting for a frame");

    require(cpl_returns.size() == 0, "completion credits other than v's are still due");
    paired_frame = 28'h000_0600;
    paired_push  = 1'b1;
    while (paired_push)
      @(posedge clk);
    await_frame_answer(28'h000_0600, ok);
    require(ok, "the frame for w was refused");
    settle(3000);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic [PAGE_W-1:0]  reset_pool [$];
  logic [FRAME_W-1:0] reset_frame = 28'h000_2000;
  bit                 lite_quiet = 0;

  task automatic strobe_frame();
    frame_outstanding = 1'b1;
    frame_valid  <= 1'b1;
    frame_number <= reset_frame;
    reset_frame++;
  endtask

  task automatic strobe_merge(logic [PAGE_W-1:0] page);
    merge_outstanding = 1'b1;
    if (releases_seen.exists(page))
      releases_seen.delete(page);
    cfg_merge_valid <= 1'b1;
    cfg_merge_page  <= page;
  endtask

  // a split page of the pool that no merge holds, or -1
  function automatic int split_page();
    for (int tries = 0; tries < 64; tries++) begin
      int k = $urandom_range(0, reset_pool.size() - 1);
      if (mapping[reset_pool[k]].mapped && mapping[reset_pool[k]].split && !merging.exists(reset_pool[k]))
        return k;
    end
    return -1;
  endfunction

  // a split page of the pool that no merge holds and no walk works on, or -1
  function automatic int idle_split_page();
    for (int tries = 0; tries < 64; tries++) begin
      int                k = $urandom_range(0, reset_pool.size() - 1);
      logic [PAGE_W-1:0] page = reset_pool[k];
      bit                busy = merging.exists(page) || pending.exists(page) || walk_owner.exists(page);
      foreach (records[tag])
        if (records[tag].page == page)
          busy = 1'b1;
      foreach (lookups[i])
        if (lookups[i].page == page)
          busy = 1'b1;
      if (mapping[page].mapped && mapping[page].split && !busy)
        return k;
    end
    return -1;
  endfunction

  // Lookups over the pool, a third of them writes, with frames kept in the
  // list and a merge now and then. Strobes pause while lite_quiet is set.
  task automatic reset_traffic(int length);
    for (int n = 0; n < length; n++) begin
      if (lookups.size() == 0 && $urandom_range(0, 2) == 0) begin
        logic [PAGE_W-1:0] page = reset_pool[$urandom_range(0, reset_pool.size() - 1)];
        lookup(page, $urandom_range(0, LINES - 1), $urandom_range(0, 2) == 0 && free_entries(bank_of(page)) >= 6);
      end
      if (!lite_quiet) begin
        frame_valid     <= 1'b0;
        cfg_merge_valid <= 1'b0;
        if (!frame_outstanding && !merge_outstanding && stat_ready) begin
          if (stat_frames < 6'd12 && $urandom_range(0, 3) == 0)
            strobe_frame();
          else if (!merge_busy && $urandom_range(0, 99) == 0) begin
            int k = split_page();
            if (k >= 0)
              strobe_merge(reset_pool[k]);
          end
        end
      end
      @(posedge clk);
    end
    if (!lite_quiet) begin
      frame_valid     <= 1'b0;
      cfg_merge_valid <= 1'b0;
    end
  endtask

  task automatic begin_reset();
    rst_n <= 1'b0;
  endtask

  // Control is reset with rst_n, so its registers read zero. They change at
  // the falling edge, because in the final netlist's simulation a register
  // fed straight from a port sees a change that the test makes at a rising
  // edge in that same edge, while its strobe is taken a cycle later.
  always @(negedge clk)
    if (!rst_n) begin
      cfg_l1_base    <= '0;
      cfg_merge_page <= '0;
    end

  // Ends a reset after `remaining` more edges with rst_n low. Control, out of
  // reset with the walk engine's logic, sends no strobe for lite_extra more
  // cycles (a longer ctl_aresetn). The access in the first cycle after the
  // reset is a lookup that enters as soon as miss_room lets it and, once
  // control may strobe, a frame push or the merge of merge_next.
  task automatic end_reset(int remaining, int lite_extra, int access, logic [PAGE_W-1:0] merge_next = '0);
    longint released;

    repeat (remaining) @(posedge clk);
    rst_n <= 1'b1;
    if (access != 0)
      lookup(reset_pool[$urandom_range(0, reset_pool.size() - 1)], $urandom_range(0, LINES - 1),
             $urandom_range(0, 1));
    @(posedge clk);
    released = cycle;
    cfg_l1_base <= L1_BASE;
    repeat (lite_extra) @(posedge clk);
    if (access == 1)
      strobe_frame();
    else if (access == 2)
      strobe_merge(merge_next);
    @(posedge clk);
    frame_valid     <= 1'b0;
    cfg_merge_valid <= 1'b0;

    // control strobes again only after the answer
    await_strobes();
    while (!stat_ready && cycle - released < READY_CYCLES)
      @(posedge clk);
    if (!stat_ready)
      error($sformatf("stat_ready still low %0d cycles after rst_n", READY_CYCLES));
  endtask

  task automatic walk_reset(int length, int lite_extra, int access);
    begin_reset();
    end_reset(length, lite_extra, access);
  endtask

  task automatic await_strobes();
    int waited = 0;
    while ((frame_outstanding || merge_outstanding) && waited < 50) begin
      @(posedge clk);
      waited++;
    end
    if (frame_outstanding || merge_outstanding)
      error("a strobe after the reset was never answered");
  endtask

  task automatic refill_frames();
    bit ok;
    while (stat_frames < 6'd12) begin
      push_frame(reset_frame, ok);
      require(ok, $sformatf("push of frame %h was refused", reset_frame));
      reset_frame++;
    end
  endtask

  // rst_n in each cycle of a frame push and its answer, from the cycle of
  // the strobe on: the frame is dropped with the list, and the push in the
  // first cycle after the reset is the only frame in it.
  task automatic frame_push_reset(int offset);
    logic [FRAME_W-1:0] lost = reset_frame;

    strobe_frame();
    if (offset == 0)
      begin_reset();
    @(posedge clk);
    frame_valid <= 1'b0;
    if (offset == 0)
      end_reset(RESET_CYCLES - 1, 0, 1);
    else begin
      repeat (offset - 1) @(posedge clk);
      walk_reset(RESET_CYCLES, 0, 1);
    end
    await_strobes();
    cycles(4);
    if (stat_frames != 6'd1)
      error($sformatf("with rst_n %0d cycles after the push of frame %h, the list holds %0d frames after one more push",
                      offset, lost, stat_frames));
    settle(3000);
  endtask

  // rst_n in each cycle of a merge request and its answer, or some cycles
  // after the merge command has left, before its done: nothing of the merge
  // comes back, and a merge requested in the first cycle after the reset
  // runs to its release.
  task automatic merge_reset(int offset, bit after_command);
    int                k = split_page();
    int                n;
    logic [PAGE_W-1:0] next;
    int                waited = 0;

    require(k >= 0, "no split page to merge");
    strobe_merge(reset_pool[k]);
    if (offset == 0 && !after_command)
      begin_reset();
    @(posedge clk);
    cfg_merge_valid <= 1'b0;
    if (after_command) begin
      while (!merging.exists(reset_pool[k]) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      require(merging.exists(reset_pool[k]), "the merge sent no command");
    end
    if (offset == 0 && !after_command)
      n = RESET_CYCLES - 1;
    else begin
      repeat (offset - 1) @(posedge clk);
      begin_reset();
      n = RESET_CYCLES;
    end

    // the page to merge next, from the table as the reset leaves it
    repeat (n) @(posedge clk);
    n = split_page();
    require(n >= 0, "no split page to merge after the reset");
    next = reset_pool[n];
    end_reset(0, 0, 2, next);
    await_strobes();

    // The lookup in the first cycle may give the page a walk, and then the
    // merge is refused and asked for again.
    if (!merge_last_ok)
      request_merge(next);
    waited = 0;
    while (!releases_seen.exists(next) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!releases_seen.exists(next))
      error($sformatf("the merge of %h requested after rst_n sent no release", next));
    settle(3000);
  endtask

  // ctl_aresetn alone, in mid-traffic, in each cycle of a frame push or a
  // merge request and its answer. The walk engine is not reset: the strobe
  // takes effect although control loses the answer, MERGE_PAGE may change
  // under the request, and a push in the first cycle after the reset is
  // answered as usual. The merge is of a page with no walk, once context 11
  // has been idle for a while, and taken tells whether the walk engine took
  // it. A merge refused all the same must leave nothing behind.
  task automatic lite_reset(int offset, bit merge, ref logic [FRAME_W-1:0] frames [$],
                            ref logic [PAGE_W-1:0] pages [$], output bit taken);
    logic [PAGE_W-1:0] asked;
    int                waited = 0;

    taken = 1'b0;
    lite_quiet = 1'b1;
    @(posedge clk);
    frame_valid     <= 1'b0;
    cfg_merge_valid <= 1'b0;
    while ((frame_outstanding || merge_outstanding ||
            (merge && (merge_busy || merge_in_flight || cycle < merge_closed_at + 20))) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    require(!frame_outstanding && !merge_outstanding && !(merge && (merge_busy || merge_in_flight)),
            "the strobes never went quiet");
    if (merge) begin
      int k = idle_split_page();
      require(k >= 0, "no split page without a walk to merge");
      asked = reset_pool[k];
      strobe_merge(asked);
    end
    else begin
      frames.push_back(reset_frame);
      strobe_frame();
    end
    @(posedge clk);
    frame_valid     <= 1'b0;
    cfg_merge_valid <= 1'b0;
    repeat (offset) @(posedge clk);

    @(negedge clk);
    cfg_merge_page <= '0;
    repeat (LITE_RESET_CYCLES) @(posedge clk);

    // control sends the next strobe only after the walk engine's answer
    waited = 0;
    while (merge_outstanding && waited < MERGE_ANSWER_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (merge_outstanding)
      error($sformatf("the merge request of %h around ctl_aresetn was not answered", asked));
    else if (merge) begin
      taken = merge_last_ok;
      if (taken)
        pages.push_back(asked);
      else
        note($sformatf("merge of %h around ctl_aresetn %0d cycles after it refused", asked, offset));
    end

    frames.push_back(reset_frame);
    strobe_frame();
    @(posedge clk);
    frame_valid <= 1'b0;
    lite_quiet = 1'b0;
    cycles($urandom_range(5, 30));
  endtask

  task automatic lite_resets();
    logic [FRAME_W-1:0] frames [$];
    logic [PAGE_W-1:0]  pages [$];
    bit                 running = 1'b1;
    bit                 taken;

    fork
      while (running)
        reset_traffic(1);
      begin
        cycles(60);
        for (int offset = 0; offset <= 5; offset++)
          lite_reset(offset, 1'b0, frames, pages, taken);
        for (int offset = 0; offset <= 3; offset++) begin
          taken = 1'b0;
          for (int tries = 0; tries < 4 && !taken; tries++)
            lite_reset(offset, 1'b1, frames, pages, taken);
          require(taken, $sformatf("no merge was taken in 4 requests with ctl_aresetn %0d cycles after each", offset));
        end
        running = 1'b0;
      end
    join
    settle(4000);
    foreach (frames[i])
      if (!(frames_taken.exists(frames[i]) && frames_taken[frames[i]]))
        error($sformatf("frame %h pushed around ctl_aresetn was not taken", frames[i]));
    foreach (pages[i])
      if (!releases_seen.exists(pages[i]))
        error($sformatf("the merge of %h taken around ctl_aresetn sent no release", pages[i]));
  endtask

  // Every reset at its minimum length, alone and together, in mid-traffic
  // from random states and in each cycle of the strobes from control. DRAM
  // stalls throughout, and some resets meet table writes held back.
  task automatic test_resets();
    int earlier = resets_seen;

    for (int s = 0; s < 16; s++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        for (int index = 0; index < 2; index++) begin
          logic [PAGE_W-1:0] page = page_in(BANK_W'(bank), 8'(s * 8 + bank), index);
          int                i = reset_pool.size();
          if (i % 8 == 5)
            set_unmapped(page);
          else if (i % 4 == 1)
            set_page(page, 1, FPAGE_W'(29'h0009_000 + i), {$urandom, $urandom}, FRAME_W'(28'h000_1800 + i));
          else
            set_page(page, 0, FPAGE_W'(29'h0009_000 + i), '0, '0);
          if (index == 0 && i % 8 != 5)
            cache_page(page, 0);
          reset_pool.push_back(page);
        end
    refill_frames();
    dram_stall = 1'b1;

    // rst_n in mid-traffic: at its minimum length, once longer, once with
    // ctl_aresetn released on the same edge and once released four cycles
    // later, and once with the first input well after the reset
    for (int trial = 0; trial < 6; trial++) begin
      write_hold = trial % 3 == 1;
      reset_traffic($urandom_range(60, 250));
      write_hold = 1'b0;
      walk_reset(trial == 2 ? RESET_CYCLES + $urandom_range(1, 24) : RESET_CYCLES,
                 trial == 4 ? LITE_RESET_CYCLES : 0, trial == 5 ? 0 : 1);
      if (trial == 5)
        cycles(20);
      refill_frames();
      reset_traffic(200);
      settle(4000);
    end

    note("rst_n in each cycle of a frame push");
    for (int offset = 0; offset <= 5; offset++)
      frame_push_reset(offset);

    note("rst_n in each cycle of a merge request, and once between its command and its done");
    refill_frames();
    for (int offset = 0; offset <= 3; offset++)
      merge_reset(offset, 1'b0);
    merge_reset($urandom_range(1, MDONE_DELAY), 1'b1);

    note("ctl_aresetn in each cycle of a frame push and of a merge request");
    refill_frames();
    lite_resets();

    dram_stall = 1'b0;
    require(resets_seen - earlier == 17, $sformatf("%0d resets of rst_n, not 17", resets_seen - earlier));
    require(merges_done >= 9, $sformatf("only %0d merges ran to their release", merges_done));
  endtask

  // ------------------------------------------------------------------
  // Refused unfence
  // ------------------------------------------------------------------

  // The merge context's open of split page p is pushed in the cycle a write
  // to a flash line of p enters the pipeline. The write finds two entries
  // free and fences the bank, and the open follows it, so the fencing page
  // is opened as soon as the walk engine sees the fence. Fourteen hold
  // entries, whose walks wait for their page entries in every walk context,
  // keep the table at two free entries. A read of cached page q enters
  // `delay` cycles after the write, while admission still lets it in, and
  // meets the fence. An unfence pushed before q's record arrives carries one
  // fenced hit too few and must be refused. Once the walks go on, q is
  // opened and the unfence is pushed again.
  task automatic unfence_case(int trial, logic [BANK_W-1:0] bank, int delay);
    logic [7:0]        base = 8'(20 * trial);
    logic [PAGE_W-1:0] p = page_in(bank, base, 0);
    logic [PAGE_W-1:0] q = page_in(bank, base + 8'd1, 0);
    logic [PAGE_W-1:0] held [14];
    int                refused = unfences_refused;
    int                fences = fences_raised;
    longint            unfences = count_updates[PT_UNFENCE];
    longint            late = late_entered;
    int                waited = 0;
    bit                ok;
    string             what;

    set_page(p, 1, FPAGE_W'(29'h000a_000 + trial), 64'h0000_0000_0000_00F0, FRAME_W'(28'h000_1c00 + trial));
    set_page(q, 0, FPAGE_W'(29'h000a_100 + trial), '0, '0);
    cache_page(p, 0);
    cache_page(q, 0);
    for (int i = 0; i < 14; i++) begin
      held[i] = page_in(bank, base + 8'(2 + i), 0);
      set_page(held[i], 0, FPAGE_W'(29'h000a_200 + 16 * trial + i), '0, '0);
      cache_page(held[i], 0);
      read_held[pe_addr(held[i])] = 1'b1;
    end
    while (stat_frames < 6'd16) begin
      push_frame(reset_frame, ok);
      require(ok, $sformatf("push of frame %h was refused", reset_frame));
      reset_frame++;
    end

    for (int i = 0; i < 14; i++) begin
      lookup(held[i], i, 1);
      cycles(2);
    end
    while (!(free_entries(bank) == 2 && dram_reads.size() == 11) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    require(free_entries(bank) == 2 && dram_reads.size() == 11,
            $sformatf("bank %0d has %0d free entries and %0d walks wait for their page entries", bank,
                      free_entries(bank), dram_reads.size()));

    fence_on_open[p] = '{6'd2, q, delay};
    request_merge(p);
    waited = 0;
    while (count_updates[PT_UNFENCE] == unfences && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    cycles(PIPE_DELAY + 2);
    require(fences_raised == fences + 1 && fenced_hits[bank] == 1 && late_entered == late,
            $sformatf("the write to p did not fence the bank, or the read of q did not meet the fence in its cycle (%0d fences, %0d fenced hits)",
                      fences_raised - fences, fenced_hits[bank]));
    if (unfences_refused > refused)
      what = "refused";
    else if (count_updates[PT_UNFENCE] > unfences)
      what = "taken";
    else
      what = "not pushed while q waits";
    note($sformatf("bank %0d, read of q %0d cycles behind the fencing write: first unfence %s", bank, delay, what));

    foreach (held[i])
      read_held.delete(pe_addr(held[i]));
    settle(6000);
    require(releases_seen.exists(p), "the merge of p sent no release");
    require(!fenced_bank[bank], "the bank is still fenced");
    if (unfences_refused > refused)
      require(count_updates[PT_UNFENCE] >= unfences + 2, "the refused unfence was not pushed again");
    note($sformatf("bank %0d lifted after %0d unfences", bank, count_updates[PT_UNFENCE] - unfences));
  endtask

  task automatic test_unfence();
    for (int delay = 2; delay <= FENCE_LAG; delay++)
      unfence_case(delay - 2, BANK_W'(delay), delay);
    require(unfences_refused != 0, "no unfence was refused");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "fill";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    write_l1();
    foreach (lru[b, s]) begin
      lru[b][s]     = 1'b0;
      ways[b][s][0] = '0;
      ways[b][s][1] = '0;
      lms[b][s]     = '0;
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    cfg_l1_base <= L1_BASE;
    while (!stat_ready)
      @(posedge clk);
    cycles(4);

    case (test)
      "workload": test_workload();
      "fence":   test_fence();
      "errors":  test_errors();
      "contexts": test_contexts();
      "merges": begin
        test_handback();
        test_handback_places();
        test_answers();
      end
      "fill":    test_fill();
      "frames":  test_frames();
      "batches": test_batches();
      "drain":   test_drain();
      "resets":  test_resets();
      "unfence": test_unfence();
      default:   error({"no test named ", test});
    endcase
    finish();
  end

endmodule
