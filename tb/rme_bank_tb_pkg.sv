// Reference model of one bank at its ports, for rme_bank_tb
package rme_bank_tb_pkg;
  import rme_pkg::*;

  // Everything the bank shows in one cycle. A care vector of the same type
  // marks the fields that the cycle defines.
  typedef struct packed {
    logic                valid;
    logic                echo;
    logic                resolved;
    logic [1:0]          status;
    logic                target;
    logic [FPAGE_W-1:0]  base;
    logic [2:0]          kind;
    logic                way;
    logic                hit;
    logic                ok;
    logic                alloc;
    logic [WSEQ_W-1:0]   wseq;
    logic [RSEQ_W-1:0]   seq;
    logic [2:0]          scrub;
    logic                fenced;
    logic                ecc_single;
    logic                ecc_double;
  } bank_view_t;

  typedef struct packed {
    logic [2:0]          op;
    logic [PAGE_W-1:0]   page;
    logic [1:0]          wr_pe;
    logic                pe_valid;
    logic [PE_W-1:0]     entry;
    logic                wr_lm;
    logic                lm_valid;
    logic [LINES-1:0]    map;
    logic [FRAME_W-1:0]  frame;
    logic [RSEQ_W-1:0]   seq;
    logic [WSEQ_W-1:0]   wseq;
    logic [1:0]          inject;
    logic                inject_lm;
  } update_t;

  // damage: 0 none, 1 single error, 2 double error
  typedef struct packed {
    logic                valid;
    logic [CTAG_W-1:0]   tag;
    logic [PE_W-1:0]     entry;
    logic [1:0]          damage;
  } way_word_t;

  typedef struct packed {
    logic                valid;
    logic [CTAG_W-1:0]   tag;
    logic [LINES-1:0]    map;
    logic [FRAME_W-1:0]  frame;
    logic [1:0]          damage;
  } map_word_t;

  typedef struct packed {
    logic                used;
    logic [PAGE_W-1:0]   page;
    logic [1:0]          state;
    logic [PE_W-1:0]     entry;
    logic [FRAME_W-1:0]  frame;
    logic [LINES-1:0]    map;
    logic [LINES-1:0]    mask;
    logic [WSEQ_W-1:0]   waits;
    logic [RSEQ_W-1:0]   seq;
  } pending_t;

  function automatic logic [PE_W-1:0] page_entry(input logic mapped, input logic split,
                                                 input logic [FPAGE_W-1:0] flash);
    logic [PE_W-1:0] entry;
    entry = '0;
    entry[PE_FPAGE_LSB +: FPAGE_W] = flash;
    entry[PE_MAPPED] = mapped;
    entry[PE_SPLIT] = split;
    return entry;
  endfunction

  function automatic string kind_name(input logic [2:0] kind);
    case (kind)
      REC_NONE:   return "NONE";
      REC_MISS:   return "MISS";
      REC_MISSLM: return "MISSLM";
      REC_CHANGE: return "CHANGE";
      REC_WAIT:   return "WAIT";
      REC_ECHO:   return "ECHO";
      default:    return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function automatic string op_name(input logic [2:0] op);
    case (op)
      PT_NONE:       return "PT_NONE";
      PT_OPEN_SPLIT: return "PT_OPEN_SPLIT";
      PT_OPEN_MERGE: return "PT_OPEN_MERGE";
      PT_COMMIT:     return "PT_COMMIT";
      PT_RETIRE:     return "PT_RETIRE";
      PT_UNFENCE:    return "PT_UNFENCE";
      PT_DRAIN:      return "PT_DRAIN";
      default:       return $sformatf("op %0d", op);
    endcase
  endfunction

  class bank_model;
    way_word_t  ways[2][SWEEP_SETS];
    map_word_t  maps[SWEEP_SETS];
    bit         lru_known[SWEEP_SETS];
    bit         lru_way[SWEEP_SETS];
    pending_t   entries[PT_DEPTH];
    bit         fenced;
    logic [7:0] fenced_hits;

    // the cache read of the item in hand
    bit         word_hit[2];
    bit         hit;
    bit         hit_way;
    bit         victim_known;
    bit         victim;
    bit         map_hit;
    logic [2:0] scrub;
    bit         any_single;
    bit         any_double;

    function new();
      clear();
    endfunction

    // state after the reset sweep
    function void clear();
      for (int set = 0; set < SWEEP_SETS; set++) begin
        ways[0][set] = '0;
        ways[1][set] = '0;
        maps[set] = '0;
        lru_known[set] = 0;
        lru_way[set] = 0;
      end
      for (int i = 0; i < PT_DEPTH; i++)
        entries[i] = '0;
      fenced = 0;
      fenced_hits = '0;
    endfunction

    function int find(input logic [PAGE_W-1:0] page);
      for (int i = 0; i < PT_DEPTH; i++)
        if (entries[i].used && entries[i].page == page)
          return i;
      return -1;
    endfunction

    function int free_count();
      int count;
      count = 0;
      for (int i = 0; i < PT_DEPTH; i++)
        if (!entries[i].used)
          count++;
      return count;
    endfunction

    function int take_entry(input logic [PAGE_W-1:0] page);
      for (int i = 0; i < PT_DEPTH; i++)
        if (!entries[i].used) begin
          entries[i] = '0;
          entries[i].used = 1;
          entries[i].page = page;
          return i;
        end
      return -1;
    endfunction

    function void read_set(input logic [PAGE_W-1:0] page);
      logic [SET_W-1:0]  set;
      logic [CTAG_W-1:0] tag;
      bit                empty[2];
      set = page[SET_W-1:0];
      tag = page[PAGE_W-1:SET_W];
      for (int w = 0; w < 2; w++) begin
        word_hit[w] = ways[w][set].valid && ways[w][set].tag == tag && ways[w][set].damage != 2;
        empty[w] = !ways[w][set].valid && ways[w][set].damage == 0;
      end
      hit = word_hit[0] || word_hit[1];
      hit_way = !word_hit[0];

      // An invalid way goes first, else the least recently used. With both
      // ways invalid either is right, and a way with a double error counts
      // as neither valid nor invalid.
      victim_known = 0;
      victim = 0;
      if (ways[0][set].damage == 2 || ways[1][set].damage == 2) begin
        victim_known = 0;
      end else if (empty[0] != empty[1]) begin
        victim_known = 1;
        victim = empty[1];
      end else if (!empty[0] && lru_known[set]) begin
        victim_known = 1;
        victim = lru_way[set];
      end

      map_hit = maps[set].valid && maps[set].tag == tag && maps[set].damage != 2;
      scrub = {maps[set].damage != 0, ways[1][set].damage != 0, ways[0][set].damage != 0};
      any_single = ways[0][set].damage == 1 || ways[1][set].damage == 1 || maps[set].damage == 1;
      any_double = ways[0][set].damage == 2 || ways[1][set].damage == 2 || maps[set].damage == 2;
    endfunction

    function void resolve(inout bank_view_t view, input logic [PE_W-1:0] entry, input logic [FRAME_W-1:0] frame,
                          input logic [LINES-1:0] map, input logic [LINE_W-1:0] line);
      view.kind = REC_NONE;
      view.resolved = 1;
      if (!entry[PE_MAPPED]) begin
        view.status = STATUS_UNMAPPED;
      end else if (entry[PE_SPLIT] && map[line]) begin
        view.target = TARGET_DRAM;
        view.base = FPAGE_W'(frame);
      end else begin
        view.target = TARGET_FLASH;
        view.base = entry[PE_FPAGE_LSB +: FPAGE_W];
      end
    endfunction

    // One lookup at E5: the expected view, the fields it defines, and the
    // model's new state.
    function void lookup(input logic [PAGE_W-1:0] page, input logic [LINE_W-1:0] line, input logic write,
                         output bank_view_t view, output bank_view_t care);
      logic [SET_W-1:0] set;
      int               index;
      logic [PE_W-1:0]  entry;
      bit               change;

      set = page[SET_W-1:0];
      read_set(page);
      view = '0;
      care = '1;
      view.valid = 1;
      view.scrub = scrub;
      view.ecc_single = any_single;
      view.ecc_double = any_double;
      view.hit = hit;
      view.way = hit ? hit_way : victim;
      care.way = hit || victim_known;
      care.ok = 0;
      care.seq = 0;
      care.wseq = 0;
      change = 0;

      index = find(page);
      if (index >= 0) begin
        // whether a hit under a pending entry moves the LRU bit is left open
        if (hit)
          lru_known[set] = 0;
        if (entries[index].mask[line] || (write && entries[index].state != PS_COMMITTED)) begin
          view.kind = REC_WAIT;
          if (write)
            entries[index].mask[line] = 1;
          entries[index].waits++;
          view.wseq = entries[index].waits;
          care.wseq = '1;
        end else if (write && !(entries[index].entry[PE_SPLIT] && entries[index].map[line])) begin
          view.kind = REC_CHANGE;
          view.alloc = 1;
          entries[index].mask[line] = 1;
          entries[index].waits++;
          view.wseq = entries[index].waits;
          care.wseq = '1;
        end else if (entries[index].state == PS_HOLD) begin
          if (!hit)
            view.kind = REC_MISS;
          else if (ways[hit_way][set].entry[PE_SPLIT] && ways[hit_way][set].entry[PE_MAPPED] && !map_hit)
            view.kind = REC_MISSLM;
          else
            resolve(view, ways[hit_way][set].entry, maps[set].frame, maps[set].map, line);
        end else begin
          resolve(view, entries[index].entry, entries[index].frame, entries[index].map, line);
        end
      end else if (fenced) begin
        view.kind = REC_MISS;
        if (hit) begin
          fenced_hits++;
          lru_known[set] = 0;
        end
      end else if (hit) begin
        lru_known[set] = 1;
        lru_way[set] = !hit_way;
        entry = ways[hit_way][set].entry;
        if (!entry[PE_MAPPED])
          resolve(view, entry, '0, '0, line);
        else if (!entry[PE_SPLIT])
          if (write)
            change = 1;
          else
            resolve(view, entry, '0, '0, line);
        else if (!map_hit)
          view.kind = REC_MISSLM;
        else if (maps[set].map[line] || !write)
          resolve(view, entry, maps[set].frame, maps[set].map, line);
        else
          change = 1;
      end else begin
        view.kind = REC_MISS;
      end

      if (change) begin
        view.kind = REC_CHANGE;
        if (free_count() >= 3) begin
          index = take_entry(page);
          entries[index].state = PS_HOLD;
          entries[index].mask[line] = 1;
          entries[index].waits = 1;
          view.alloc = 1;
          view.wseq = 1;
          care.wseq = '1;
        end else begin
          fenced = 1;
        end
      end
      // Target and base mean nothing unless the lookup resolves with STATUS_OK
      if (!view.resolved || view.status != STATUS_OK) begin
        care.target = 0;
        care.base = '0;
      end
      view.fenced = fenced;
    endfunction

    // One update at E5
    function void update(input update_t item, output bank_view_t view, output bank_view_t care);
      logic [SET_W-1:0]  set;
      logic [CTAG_W-1:0] tag;
      int                index;
      bit                damaged;

      set = item.page[SET_W-1:0];
      tag = item.page[PAGE_W-1:SET_W];
      read_set(item.page);
      damaged = any_single || any_double;
      view = '0;
      care = '1;
      view.valid = 1;
      view.echo = 1;
      view.kind = REC_ECHO;
      care.hit = 0;
      care.way = 0;
      care.ok = 0;
      care.seq = 0;
      care.wseq = 0;
      if (damaged) begin
        care.ecc_single = 0;
        care.ecc_double = 0;
      end

      index = find(item.page);
      case (item.op)
        PT_OPEN_SPLIT, PT_OPEN_MERGE: begin
          view.hit = hit;
          care.hit = 1;
          view.way = hit_way;
          care.way = hit;
          if (hit)
            lru_known[set] = 0;
          if (index < 0 && free_count() >= (item.seq[0] ? 1 : 2)) begin
            index = take_entry(item.page);
            entries[index].mask = item.op == PT_OPEN_SPLIT ? '1 : '0;
            view.alloc = 1;
          end
          if (index >= 0) begin
            entries[index].state = item.op == PT_OPEN_SPLIT ? PS_SPLIT : PS_MERGE;
            entries[index].entry = item.entry;
            entries[index].frame = item.frame;
            entries[index].map = item.map;
            view.ok = 1;
            view.seq = entries[index].seq;
            view.wseq = entries[index].waits;
            care.seq = '1;
            care.wseq = '1;
          end
          care.ok = 1;
        end
        PT_COMMIT: begin
          if (index >= 0) begin
            entries[index].entry = item.entry;
            entries[index].frame = item.frame;
            entries[index].map = item.map;
            entries[index].seq++;
            if (entries[index].waits == item.wseq) begin
              entries[index].mask = '0;
              entries[index].state = PS_COMMITTED;
              view.ok = 1;
            end
            view.seq = entries[index].seq;
            care.seq = '1;
            care.ok = 1;
          end
        end
        PT_RETIRE: begin
          if (index >= 0 && entries[index].seq == item.seq && entries[index].waits == item.wseq) begin
            entries[index].used = 0;
            view.ok = 1;
          end
          care.ok = 1;
        end
        PT_UNFENCE: begin
          if (fenced) begin
            if (fenced_hits == item.wseq) begin
              fenced = 0;
              fenced_hits = '0;
              view.ok = 1;
            end
            care.ok = 1;
          end
        end
        default: ;
      endcase

      // cache writes
      for (int w = 0; w < 2; w++)
        if (item.wr_pe[w]) begin
          ways[w][set] = {item.pe_valid, tag, item.entry, item.inject_lm ? 2'd0 : item.inject};
          lru_known[set] = 0;
        end
      if (item.wr_lm)
        maps[set] = {item.lm_valid, tag, item.map, item.frame, item.inject_lm ? item.inject : 2'd0};
      view.fenced = fenced;
    endfunction
  endclass

endpackage
