// Scoreboard of rme_tb: golden host memory, the mapping as the media front end sees it, and every check
package rme_tb_score;
  import rme_pkg::*;
  import rme_tb_pkg::*;

  typedef logic [PAGE_W+LINE_W-1:0] line_key_t;

  // page tables as firmware wrote them
  logic [ADDR_W-1:0] l1_base = '0;
  bit                l1_mirror = 0;
  logic [ADDR_W-1:0] l2_base_of [logic [13:0]];
  logic [ADDR_W-1:0] lm_base_of [logic [13:0]];

  // The mapping of each page changes in the order things leave the block, which is the order the media front
  // end executes them in. After a merge's done the old mapping stays readable until its release message.
  typedef struct packed {
    logic               mapped;
    logic [FPAGE_W-1:0] flash_page;
    logic               split;
    logic [FRAME_W-1:0] frame;
    logic [LINES-1:0]   map;
    logic               merging;
    logic               old_valid;
    logic [FPAGE_W-1:0] old_flash_page;
    logic               old_split;
    logic [FRAME_W-1:0] old_frame;
    logic [LINES-1:0]   old_map;
    logic               failed;
    logic               error_allowed;
  } page_t;

  page_t pages [logic [PAGE_W-1:0]];

  // golden host memory, in the order the block took the requests
  logic [DATA_W-1:0] golden [line_key_t];
  logic [DATA_W-1:0] golden_before [line_key_t];
  bit                unknown [line_key_t];

  // frames and flash pages
  typedef enum logic [2:0] {FRAME_SPARE, FRAME_FREE, FRAME_MAYBE, FRAME_OWNED, FRAME_RETIRING} frame_state_t;

  frame_state_t       frame_state [logic [FRAME_W-1:0]];
  logic [PAGE_W-1:0]  frame_owner [logic [FRAME_W-1:0]];
  logic [PAGE_W-1:0]  flash_owner [logic [FPAGE_W-1:0]];
  bit                 flash_released [logic [FPAGE_W-1:0]];
  logic [FPAGE_W-1:0] next_merge_page = 29'h1F00_0000;

  // requests by tag
  typedef struct packed {
    int unsigned       seq;
    logic [PAGE_W-1:0] page;
    logic [LINE_W-1:0] line;
    logic              write;
    logic [OP_W-1:0]   opcode;
    logic [DATA_W-1:0] data;
    logic [BE_W-1:0]   be;
    logic [DATA_W-1:0] expected;
    logic              expected_known;
    longint unsigned   accepted;
    longint unsigned   left;
    logic              unresolved;
    logic [7:0]        window;
    logic [15:0]       mark;
  } request_t;

  request_t    requests [int];
  int          in_flight [$];
  int unsigned next_seq = 0;
  int          credits_in_use = 0;

  // marked requests, for runs that wait on one of them
  longint unsigned mark_accepted [int];
  longint unsigned mark_executed [int];
  bit              mark_resolved [int];

  // merges
  typedef struct packed {
    logic [PAGE_W-1:0]  page;
    logic [FPAGE_W-1:0] new_page;
  } merge_t;

  int unsigned     merge_fence [logic [PAGE_W-1:0]];
  longint unsigned merge_written = 0;
  longint unsigned merge_command_at [logic [PAGE_W-1:0]];
  bit          merge_open [logic [PAGE_W-1:0]];
  merge_t      merges [int];

  // figures
  int              latency_first = -1;
  int              latency_max = 0;
  int              bank_latency_min [4] = '{1000, 1000, 1000, 1000};
  int              bank_latency_max [4] = '{0, 0, 0, 0};
  bit              latency_reported = 0;
  longint unsigned window_first [int];
  longint unsigned window_last [int];
  longint unsigned window_start [int];
  int unsigned     window_hits [int];
  int unsigned     window_requests [int];

  int unsigned     accepted_count = 0;
  int unsigned     resolved_count = 0;
  int unsigned     unresolved_count = 0;
  int unsigned     completion_count = 0;
  int unsigned     reads_checked = 0;
  int unsigned     writes_done = 0;
  int unsigned     merge_count = 0;
  int unsigned     release_count = 0;
  int unsigned     error_status_count = 0;
  int unsigned     adopted_lines = 0;
  longint unsigned last_east_activity = 0;

  class scoreboard;

    static function line_key_t key_of(logic [PAGE_W-1:0] page, logic [LINE_W-1:0] line);
      return {page, line};
    endfunction

    // table set-up
    static function void add_l1(logic [13:0] index, bit present, logic [ADDR_W-1:0] l2_base,
                                logic [ADDR_W-1:0] lm_base);
      logic [63:0] entry;
      entry = bench::l1_entry(l2_base, lm_base, present);
      bench::table_write(bench::l1_entry_address(l1_base, {index, 14'b0}), 128'(entry), 8);
      if (l1_mirror)
        bench::table_write(bench::l1_entry_address('0, {index, 14'b0}), 128'(entry), 8);
      if (present) begin
        l2_base_of[index] = l2_base;
        lm_base_of[index] = lm_base;
      end
    endfunction

    static function void add_page(logic [PAGE_W-1:0] page, bit mapped, logic [FPAGE_W-1:0] flash_page, bit split,
                                  logic [FRAME_W-1:0] frame, logic [LINES-1:0] map);
      page_t       entry;
      logic [13:0] index;
      index = bench::page_l1_index(page);
      entry = '0;
      entry.mapped = mapped && l2_base_of.exists(index);
      entry.flash_page = flash_page;
      entry.split = split;
      entry.frame = frame;
      entry.map = split ? map : '0;
      pages[page] = entry;
      if (l2_base_of.exists(index)) begin
        bench::table_write(bench::page_entry_address(l2_base_of[index], page),
                           128'(bench::page_entry(flash_page, mapped, split)), 4);
        bench::table_write(bench::line_map_address(lm_base_of[index], page), bench::line_map_record(map, frame), 16);
      end
      if (!entry.mapped)
        return;
      flash_owner[flash_page] = page;
      if (split) begin
        frame_state[frame] = FRAME_OWNED;
        frame_owner[frame] = page;
      end
      for (int line = 0; line < LINES; line++)
        if (split && map[line])
          golden[key_of(page, LINE_W'(line))] = bench::dram_read(frame, LINE_W'(line));
        else
          golden[key_of(page, LINE_W'(line))] = bench::flash_read(flash_page, LINE_W'(line));
    endfunction

    // the walk engine writes page entries and line-map records, never level-1 entries
    static function bit table_write_allowed(logic [ADDR_W-1:0] address);
      foreach (l2_base_of[index]) begin
        if (address >= l2_base_of[index] && address < l2_base_of[index] + 40'h1_0000)
          return 1;
        if (address >= lm_base_of[index] && address < lm_base_of[index] + 40'h4_0000)
          return 1;
      end
      return 0;
    endfunction

    // A page entry, or the line-map record of a page whose entry says split, is in use. The record of an
    // unsplit page is dead and may be written with the same bytes when the page splits again.
    static function bit record_in_use(logic [ADDR_W-1:0] address);
      logic [31:0] entry_word;
      foreach (l2_base_of[index]) begin
        if (address >= l2_base_of[index] && address < l2_base_of[index] + 40'h1_0000)
          return 1;
        if (address >= lm_base_of[index] && address < lm_base_of[index] + 40'h4_0000) begin
          entry_word = 32'(bench::table_read(l2_base_of[index] + ((address - lm_base_of[index]) >> 2), 4));
          return entry_word[29] && entry_word[30];
        end
      end
      return 0;
    endfunction

    static function string describe(page_t entry, logic [LINE_W-1:0] line);
      string text;
      string old_place;
      if (entry.split && entry.map[line])
        text = $sformatf("frame %07h", entry.frame);
      else
        text = $sformatf("flash page %08h", entry.flash_page);
      if (!entry.old_valid)
        return text;
      if (entry.old_split && entry.old_map[line])
        old_place = $sformatf("frame %07h", entry.old_frame);
      else
        old_place = "flash";
      return {text, $sformatf(" (or %s until flash page %08h is released)", old_place, entry.old_flash_page)};
    endfunction

    // host side: the block takes a request
    static function void accept(int tag, host_item_t item, logic [OP_W-1:0] opcode);
      request_t  request;
      line_key_t key;
      key = key_of(item.page, item.line);
      if (requests.exists(tag))
        bench::error($sformatf("bench: tag %03h reused while outstanding", tag));
      if (!pages.exists(item.page))
        bench::error($sformatf("bench: page %07h has no table entry", item.page));
      request = '0;
      next_seq++;
      request.seq = next_seq;
      request.page = item.page;
      request.line = item.line;
      request.write = item.write;
      request.opcode = opcode;
      request.data = item.data;
      request.be = item.be;
      request.accepted = cycle;
      request.window = item.window;
      request.mark = item.mark;
      if (pages[item.page].mapped) begin
        if (item.write) begin
          golden_before[key] = golden[key];
          golden[key] = bench::merge_bytes(golden[key], item.data, item.be);
        end else begin
          request.expected = golden[key];
          request.expected_known = !unknown.exists(key);
        end
      end
      requests[tag] = request;
      in_flight.push_back(tag);
      accepted_count++;

      credits_in_use++;
      if (credits_in_use > MEDIA_CREDITS)
        bench::error($sformatf("request taken with %0d media requests uncredited, the block has %0d credits",
                               credits_in_use - 1, MEDIA_CREDITS));
      if (item.mark != 0)
        mark_accepted[item.mark] = cycle;
      if (item.window != 0 && !window_start.exists(item.window))
        window_start[item.window] = cycle;
    endfunction

    static function void credit_returned();
      credits_in_use--;
    endfunction

    static function void note_latency(int latency, int bank);
      if (latency_first < 0)
        latency_first = latency;
      if (latency != latency_first && !latency_reported) begin
        bench::error($sformatf("latency %0d cycles through bank %0d, earlier requests took %0d", latency, bank,
                               latency_first));
        latency_reported = 1;
      end
      if (latency != LATENCY && !latency_reported) begin
        bench::error($sformatf("latency %0d cycles, the specification's is %0d", latency, LATENCY));
        latency_reported = 1;
      end
      if (latency > latency_max)
        latency_max = latency;
      if (latency > bank_latency_max[bank])
        bank_latency_max[bank] = latency;
      if (latency < bank_latency_min[bank])
        bank_latency_min[bank] = latency;
    endfunction

    // media side: a request leaves the block
    static function void media_request(logic resolved, logic [1:0] status, logic target, logic [DADDR_W-1:0] address,
                                       logic [TAG_W-1:0] tag, logic [OP_W-1:0] opcode, logic [DATA_W-1:0] data,
                                       logic [BE_W-1:0] be);
      int       oldest;
      request_t request;
      last_east_activity = cycle;
      if (in_flight.size() == 0) begin
        bench::error($sformatf("media request tag %03h with no host request in flight", tag));
        return;
      end

      // requests leave in the order they were taken, a fixed number of cycles later
      oldest = in_flight.pop_front();
      request = requests[oldest];
      if (int'(tag) != oldest)
        bench::error($sformatf("media request tag %03h, the oldest request in flight is tag %03h", tag, oldest));
      note_latency(int'(cycle - 1 - request.accepted), bench::page_bank(request.page));
      if (opcode != request.opcode)
        bench::error($sformatf("tag %03h opcode %h, the host sent %h", oldest, opcode, request.opcode));
      if (be != request.be)
        bench::error($sformatf("tag %03h byte enables %h, the host sent %h", oldest, be, request.be));
      if (request.write && data != request.data)
        bench::error($sformatf("tag %03h write data differs from the host's", oldest));
      request.left = cycle;
      if (request.mark != 0)
        mark_resolved[request.mark] = resolved;

      // throughput windows
      if (request.window != 0) begin
        if (!window_first.exists(request.window)) begin
          window_first[request.window] = cycle;
          window_hits[request.window] = 0;
          window_requests[request.window] = 0;
        end
        window_last[request.window] = cycle;
        window_requests[request.window]++;
        if (resolved)
          window_hits[request.window]++;
      end

      // status, target and address of the request itself
      if (!resolved && status != STATUS_OK)
        bench::error($sformatf("tag %03h leaves unresolved with status %0d", oldest, status));
      if (resolved && status == STATUS_ERROR)
        bench::error($sformatf("tag %03h leaves resolved with STATUS_ERROR", oldest));
      if (!(resolved && status == STATUS_OK) && (target != 1'b0 || address != '0))
        bench::error($sformatf("tag %03h (resolved %0d, status %0d) carries target %0d address %011h, not zero", oldest,
                               resolved, status, target, address));

      if (!resolved) begin
        request.unresolved = 1;
        requests[oldest] = request;
        unresolved_count++;
        return;
      end
      requests[oldest] = request;
      resolved_count++;
      execute(oldest, status, target, address, 1'b0, '0, 0);
    endfunction

    // media side: a completion leaves the block
    static function void media_completion(logic [TAG_W-1:0] tag, logic [1:0] status, logic target,
                                          logic [DADDR_W-1:0] address, logic fill, logic [DADDR_W-1:0] fill_address);
      last_east_activity = cycle;
      completion_count++;
      if (!requests.exists(int'(tag))) begin
        bench::error($sformatf("completion for tag %03h, which has no unresolved request", tag));
        return;
      end
      if (!requests[int'(tag)].unresolved) begin
        if (requests[int'(tag)].left == 0)
          bench::error($sformatf("completion for tag %03h before its request left the block", tag));
        else
          bench::error($sformatf("completion for tag %03h, whose request left resolved", tag));
        return;
      end
      foreach (requests[other])
        if (requests[other].unresolved && requests[other].page == requests[int'(tag)].page
            && requests[other].seq < requests[int'(tag)].seq) begin
          bench::error($sformatf("completion for tag %03h leaves ahead of tag %03h, taken earlier for the same page",
                                 tag, other));
          break;
        end
      execute(int'(tag), status, target, address, fill, fill_address, 1);
    endfunction

    static function void execute(int tag, logic [1:0] status, logic target, logic [DADDR_W-1:0] address,
                                 logic fill, logic [DADDR_W-1:0] fill_address, bit completion);
      request_t  request;
      page_t     entry;
      line_key_t key;
      string     what;
      request = requests[tag];
      requests.delete(tag);
      entry = pages[request.page];
      key = key_of(request.page, request.line);
      what = $sformatf("%s tag %03h (page %07h line %0d, bank %0d)", bench::choice(request.write, "write", "read"),
                       tag, request.page, request.line, bench::page_bank(request.page));
      if (request.mark != 0)
        mark_executed[request.mark] = cycle;

      // status
      if (!entry.mapped) begin
        if (status != STATUS_UNMAPPED)
          bench::error($sformatf("%s of an unmapped page has status %0d", what, status));
        return;
      end
      if (status == STATUS_ERROR && entry.error_allowed) begin
        error_status_count++;
        if (request.write)
          unknown[key] = 1;
        return;
      end
      if (status != STATUS_OK) begin
        bench::error($sformatf("%s of a mapped page has status %0d", what, status));
        if (request.write)
          unknown[key] = 1;
        return;
      end
      if (address[5:0] != 6'b0 || address[11:6] != request.line)
        bench::error($sformatf("%s address %011h does not name its line", what, address));

      if (request.write)
        execute_write(request, entry, target, address, fill, fill_address, completion, what);
      else
        execute_read(request, entry, target, address, fill, what);
    endfunction

    static function void execute_read(request_t request, page_t entry, logic target, logic [DADDR_W-1:0] address,
                                      logic fill, string what);
      logic [DATA_W-1:0]  value;
      logic [FPAGE_W-1:0] flash_page;
      logic [FRAME_W-1:0] frame;
      logic [LINE_W-1:0]  line;
      line_key_t          key;
      bit                 allowed;
      line = request.line;
      key = key_of(request.page, line);
      if (fill)
        bench::error($sformatf("%s: the completion of a read sets fill", what));

      // the address against the page's mapping
      if (target == TARGET_FLASH) begin
        flash_page = address[40:12];
        allowed = (flash_page == entry.flash_page && !(entry.split && entry.map[line]))
               || (entry.old_valid && flash_page == entry.old_flash_page
                   && !(entry.old_split && entry.old_map[line]));
        if (flash_released.exists(flash_page))
          bench::error($sformatf("%s reads flash page %08h, which was released", what, flash_page));
        else if (!allowed)
          bench::error($sformatf("%s resolved to flash page %08h, the line is in %s", what, flash_page,
                                 describe(entry, line)));
        value = bench::flash_read(flash_page, line);
      end else begin
        frame = address[39:12];
        allowed = (entry.split && frame == entry.frame && entry.map[line])
               || (entry.old_valid && entry.old_split && frame == entry.old_frame && entry.old_map[line]
                   && frame_owner.exists(frame) && frame_owner[frame] == request.page);
        if (address[40])
          bench::error($sformatf("%s DRAM address %011h has bit 40 set", what, address));
        if (!allowed)
          bench::error($sformatf("%s resolved to frame %07h, the line is in %s", what, frame, describe(entry, line)));
        value = bench::dram_read(frame, line);
      end

      // the data against the newest write taken before the read
      if (!request.expected_known || unknown.exists(key))
        return;
      reads_checked++;
      if (value == request.expected)
        return;
      if (golden_before.exists(key) && value == golden_before[key])
        bench::error($sformatf("%s returned stale data, the line's value before its newest write", what));
      else if (value == golden[key])
        bench::error($sformatf("%s returned the data of a write taken after it", what));
      else
        bench::error($sformatf("%s returned data that no write to the line left (%h...)", what, value[63:0]));
    endfunction

    static function void claim_frame(logic [FRAME_W-1:0] frame, logic [PAGE_W-1:0] page, string what);
      if (!frame_state.exists(frame) || frame_state[frame] == FRAME_SPARE)
        bench::error($sformatf("%s uses frame %07h, which firmware never pushed", what, frame));
      else if (frame_state[frame] == FRAME_OWNED)
        bench::error($sformatf("%s uses frame %07h, which belongs to page %07h", what, frame, frame_owner[frame]));
      frame_state[frame] = FRAME_OWNED;
      frame_owner[frame] = page;
    endfunction

    static function void execute_write(request_t request, page_t entry, logic target, logic [DADDR_W-1:0] address,
                                       logic fill, logic [DADDR_W-1:0] fill_address, bit completion, string what);
      logic [FRAME_W-1:0] frame;
      logic [LINE_W-1:0]  line;
      logic [DATA_W-1:0]  base;
      line = request.line;
      if (target == TARGET_FLASH) begin
        bench::error($sformatf("%s resolved to flash address %011h", what, address));
        unknown[key_of(request.page, line)] = 1;
        return;
      end
      frame = address[39:12];
      if (address[40])
        bench::error($sformatf("%s DRAM address %011h has bit 40 set", what, address));
      if (entry.merging)
        bench::error($sformatf("%s executed while its page's merge command is out", what));

      // a resolved write goes only to a line already in the frame
      if (!completion) begin
        if (!(entry.split && frame == entry.frame && entry.map[line]))
          bench::error($sformatf("%s resolved to frame %07h, the line is in %s", what, frame, describe(entry, line)));
        if (fill)
          bench::error($sformatf("%s: a resolved request carries a fill", what));
      end

      // a completion may split the page, and moves a line from flash with its fill
      if (completion) begin
        if (!entry.split) begin
          claim_frame(frame, request.page, what);
          entry.split = 1;
          entry.frame = frame;
          entry.map = '0;
        end else if (frame != entry.frame) begin
          bench::error($sformatf("%s completes to frame %07h, the page's frame is %07h", what, frame, entry.frame));
        end
        if (entry.map[line]) begin
          if (fill)
            bench::error($sformatf("%s fills a line that is already in the frame", what));
        end else if (!fill) begin
          bench::error($sformatf("%s moves a line from flash without the flash line (fill clear)", what));
        end else if (fill_address != bench::flash_address(entry.flash_page, line)) begin
          bench::error($sformatf("%s fills from %011h, the line is at %011h", what, fill_address,
                                 bench::flash_address(entry.flash_page, line)));
        end else if (flash_released.exists(fill_address[40:12])) begin
          bench::error($sformatf("%s fills from released flash page %08h", what, fill_address[40:12]));
        end
      end

      if (fill)
        base = bench::flash_read(fill_address[40:12], fill_address[11:6]);
      else
        base = bench::dram_read(frame, line);
      dram_lines[{frame, line}] = bench::merge_bytes(base, request.data, request.be);
      entry.map[line] = 1'b1;
      pages[request.page] = entry;
      writes_done++;
    endfunction

    // media side: a merge command leaves; the new flash page is written at once
    static function logic [FPAGE_W-1:0] media_merge(logic [CTX_W-1:0] id, logic [FPAGE_W-1:0] flash_page,
                                                    logic [FRAME_W-1:0] frame, logic [LINES-1:0] map);
      logic [PAGE_W-1:0]  page;
      logic [FPAGE_W-1:0] new_page;
      page_t              entry;
      merge_t             record;
      last_east_activity = cycle;
      merge_count++;
      new_page = next_merge_page;
      next_merge_page++;
      if (!flash_owner.exists(flash_page)) begin
        bench::error($sformatf("merge command names flash page %08h, which holds no page", flash_page));
        return new_page;
      end
      page = flash_owner[flash_page];
      entry = pages[page];
      if (entry.merging)
        bench::error($sformatf("merge command for page %07h while its earlier merge is out", page));
      if (flash_page != entry.flash_page)
        bench::error($sformatf("merge command for page %07h names flash page %08h, the page uses %08h", page,
                               flash_page, entry.flash_page));
      if (!entry.split)
        bench::error($sformatf("merge command for page %07h, which is not split", page));
      else if (frame != entry.frame || map != entry.map)
        bench::error($sformatf("merge command for page %07h names frame %07h map %016h, the page has %07h map %016h",
                               page, frame, map, entry.frame, entry.map));
      if (merges.exists(int'(id)))
        bench::error($sformatf("merge command id %0d is still in use", id));
      if (id >= NUM_CTX)
        bench::error($sformatf("merge command id %0d is not a walk context", id));

      // every request taken before firmware asked for the merge has left already
      if (merge_fence.exists(page)) begin
        foreach (in_flight[i])
          if (requests[in_flight[i]].seq <= merge_fence[page]) begin
            bench::error($sformatf("merge command for page %07h left before tag %03h, taken ahead of the request",
                                   page, in_flight[i]));
            break;
          end
        merge_fence.delete(page);
      end

      for (int line = 0; line < LINES; line++)
        if (map[line])
          flash_lines[{new_page, LINE_W'(line)}] = bench::dram_read(frame, LINE_W'(line));
        else
          flash_lines[{new_page, LINE_W'(line)}] = bench::flash_read(flash_page, LINE_W'(line));
      flash_owner[new_page] = page;
      merge_command_at[page] = cycle;
      entry.merging = 1;
      pages[page] = entry;
      record.page = page;
      record.new_page = new_page;
      merges[int'(id)] = record;
      return new_page;
    endfunction

    // media side: the block takes a merge done; after an error the page keeps its mapping
    static function void media_mdone(logic [CTX_W-1:0] id, logic failed);
      merge_t record;
      page_t  entry;
      if (!merges.exists(int'(id))) begin
        bench::error($sformatf("bench: merge done for id %0d with no merge", id));
        return;
      end
      record = merges[int'(id)];
      merges.delete(int'(id));
      entry = pages[record.page];
      entry.merging = 0;
      if (failed) begin
        pages[record.page] = entry;
        merge_open.delete(record.page);
        return;
      end
      entry.old_valid = 1;
      entry.old_flash_page = entry.flash_page;
      entry.old_split = entry.split;
      entry.old_frame = entry.frame;
      entry.old_map = entry.map;
      if (entry.split && frame_state.exists(entry.frame) && frame_state[entry.frame] == FRAME_OWNED)
        frame_state[entry.frame] = FRAME_RETIRING;
      entry.flash_page = record.new_page;
      entry.split = 0;
      entry.map = '0;
      pages[record.page] = entry;
    endfunction

    // media side: a release message leaves
    static function void media_release(logic [FPAGE_W-1:0] flash_page);
      logic [PAGE_W-1:0] page;
      page_t             entry;
      last_east_activity = cycle;
      release_count++;
      if (!flash_owner.exists(flash_page)) begin
        bench::error($sformatf("release of flash page %08h, which holds no page", flash_page));
        return;
      end
      page = flash_owner[flash_page];
      entry = pages[page];
      if (!(entry.old_valid && entry.old_flash_page == flash_page)) begin
        bench::error($sformatf("release of flash page %08h, which page %07h still uses", flash_page, page));
        return;
      end
      flash_released[flash_page] = 1;
      entry.old_valid = 0;
      pages[page] = entry;
      merge_open.delete(page);
    endfunction

    // firmware side
    static function void note_merge_request(logic [PAGE_W-1:0] page);
      merge_fence[page] = next_seq;
      merge_written = cycle;
    endfunction

    static function int frames_in_state(frame_state_t state);
      int count;
      count = 0;
      foreach (frame_state[frame])
        if (frame_state[frame] == state)
          count++;
      return count;
    endfunction

    // frames that firmware may push against: free in the block, or brought back by a merge
    static function int frames_on_hand();
      return frames_in_state(FRAME_FREE) + frames_in_state(FRAME_MAYBE) + frames_in_state(FRAME_RETIRING);
    endfunction

    // The most frames that the block can count against a push. Frames in the list and those held by a context are
    // free here until a completion names them. The merge context counts one while it may be busy, which lasts at
    // most until its release, or a short while after a merge request for a page that turns out not to be split.
    static function int frames_counted();
      int merge_busy;
      merge_busy = merge_open.size() > 0 || merges.size() > 0 || (merge_written != 0 && cycle < merge_written + 2000);
      return frames_on_hand() + merge_busy;
    endfunction

    // rst_n drops all work in flight, and the mapping is read back from the tables. A line whose table mapping
    // is the one the bench expects must hold its newest data; any other line is taken as it is.
    static function void system_reset();
      bit                 pending [line_key_t];
      logic [31:0]        entry_word;
      logic [127:0]       record;
      logic [FPAGE_W-1:0] table_page;
      logic               table_split;
      logic [FRAME_W-1:0] table_frame;
      logic [LINES-1:0]   table_map;
      logic [DATA_W-1:0]  value;
      logic [13:0]        index;
      page_t              entry;
      page_t              fresh;
      bit                 same_place;
      bit                 old_place;
      line_key_t          key;

      foreach (requests[tag])
        if (requests[tag].write)
          pending[key_of(requests[tag].page, requests[tag].line)] = 1;
      requests.delete();
      in_flight.delete();
      merges.delete();
      merge_fence.delete();
      merge_open.delete();
      credits_in_use = 0;
      foreach (frame_state[frame])
        if (frame_state[frame] != FRAME_SPARE) begin
          frame_state[frame] = FRAME_SPARE;
          frame_owner.delete(frame);
        end

      foreach (pages[page]) begin
        entry = pages[page];
        if (!entry.mapped)
          continue;
        index = bench::page_l1_index(page);
        entry_word = 32'(bench::table_read(bench::page_entry_address(l2_base_of[index], page), 4));
        record = bench::table_read(bench::line_map_address(lm_base_of[index], page), 16);
        table_page = entry_word[28:0];
        table_split = entry_word[30];
        table_map = record[63:0];
        table_frame = record[91:64];
        if (!entry_word[29])
          bench::error($sformatf("after rst_n the table shows page %07h unmapped", page));
        if (flash_released.exists(table_page))
          bench::error($sformatf("after rst_n the table points page %07h at released flash page %08h", page,
                                 table_page));
        else if (table_page != entry.flash_page && !(entry.old_valid && table_page == entry.old_flash_page))
          bench::error($sformatf("after rst_n the table points page %07h at flash page %08h, not its own", page,
                                 table_page));
        if (table_split) begin
          if (frame_state.exists(table_frame) && frame_state[table_frame] == FRAME_OWNED)
            bench::error($sformatf("after rst_n the tables give frame %07h to pages %07h and %07h", table_frame,
                                   frame_owner[table_frame], page));
          frame_state[table_frame] = FRAME_OWNED;
          frame_owner[table_frame] = page;
        end

        for (int line = 0; line < LINES; line++) begin
          key = key_of(page, LINE_W'(line));
          if (table_split && table_map[line]) begin
            value = bench::dram_read(table_frame, LINE_W'(line));
            same_place = entry.split && entry.frame == table_frame && entry.map[line];
            old_place = entry.old_valid && entry.old_split && entry.old_frame == table_frame && entry.old_map[line];
            if (!same_place && !old_place && !entry.failed)
              bench::error($sformatf("after rst_n the table maps page %07h line %0d to frame %07h before its write",
                                     page, line, table_frame));
          end else begin
            value = bench::flash_read(table_page, LINE_W'(line));
            same_place = table_page == entry.flash_page && !(entry.split && entry.map[line]);
            old_place = entry.old_valid && table_page == entry.old_flash_page
                     && !(entry.old_split && entry.old_map[line]);
          end
          if ((same_place || old_place) && !pending.exists(key) && !unknown.exists(key) && !entry.failed) begin
            if (value != golden[key])
              bench::error($sformatf("after rst_n page %07h line %0d holds other data than its newest write", page,
                                     line));
          end else if (value != golden[key]) begin
            adopted_lines++;
          end
          golden[key] = value;
          unknown.delete(key);
        end

        fresh = '0;
        fresh.mapped = 1;
        fresh.flash_page = table_page;
        fresh.split = table_split;
        fresh.frame = table_frame;
        fresh.map = table_split ? table_map : '0;
        pages[page] = fresh;
      end
    endfunction

    // what is still outstanding, for a run that hangs
    static function void report_outstanding();
      int shown;
      shown = 0;
      bench::note($sformatf("outstanding: %0d requests (%0d before the media port), %0d merges, %0d credits in use",
                            requests.size(), in_flight.size(), merges.size(), credits_in_use));
      foreach (requests[tag]) begin
        if (shown == 8)
          break;
        bench::note($sformatf("  tag %03h %s page %07h line %0d bank %0d, taken at %0d, %s", tag,
                              bench::choice(requests[tag].write, "write", "read"), requests[tag].page,
                              requests[tag].line, bench::page_bank(requests[tag].page), requests[tag].accepted,
                              bench::choice(requests[tag].unresolved, "waiting for its completion",
                                            "in the pipeline")));
        shown++;
      end
    endfunction

    // end of a run: every request done, every merge released, every table as the mapping says
    static function void final_check();
      logic [31:0]  entry_word;
      logic [127:0] record;
      logic [13:0]  index;
      int           reported;
      reported = 0;
      foreach (requests[tag]) begin
        if (reported < 5)
          bench::error($sformatf("tag %03h (%s of page %07h line %0d) never %s", tag,
                                 bench::choice(requests[tag].write, "write", "read"), requests[tag].page,
                                 requests[tag].line,
                                 bench::choice(requests[tag].unresolved, "completed", "left the block")));
        reported++;
      end
      foreach (merges[id])
        bench::error($sformatf("merge id %0d of page %07h never done", id, merges[id].page));
      foreach (merge_open[page])
        bench::error($sformatf("merge of page %07h never released its old flash page", page));
      foreach (pages[page]) begin
        if (!pages[page].mapped || pages[page].failed || merge_open.exists(page))
          continue;
        if (pages[page].old_valid) begin
          bench::error($sformatf("page %07h: old flash page %08h never released", page, pages[page].old_flash_page));
          continue;
        end
        index = bench::page_l1_index(page);
        entry_word = 32'(bench::table_read(bench::page_entry_address(l2_base_of[index], page), 4));
        record = bench::table_read(bench::line_map_address(lm_base_of[index], page), 16);
        if (entry_word != bench::page_entry(pages[page].flash_page, 1'b1, pages[page].split))
          bench::error($sformatf("page %07h: table entry %08h, expected %08h", page, entry_word,
                                 bench::page_entry(pages[page].flash_page, 1'b1, pages[page].split)));
        else if (pages[page].split && (record[63:0] != pages[page].map || record[91:64] != pages[page].frame))
          bench::error($sformatf("page %07h: line-map record frame %07h map %016h, expected frame %07h map %016h",
                                 page, record[91:64], record[63:0], pages[page].frame, pages[page].map));
      end
    endfunction

  endclass

endpackage
