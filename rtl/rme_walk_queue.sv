// Miss queue, with the record store and the lists that tie records to pages.
// A record joins the list of the context or waiting page that owns its page,
// and a record of an unowned page opens a new waiting page. Waiting pages take
// free walk contexts in the order they arrived, each with its whole list, so
// records of owned pages never stand in front of other pages. A merge takes
// the last context with the list of its page if that page is waiting, and
// that page's place is held until the merge has read the page entry. A merge
// that finds its page not split hands the page back, into the held place or
// else as a new waiting page, which room keeps free for it.
module rme_walk_queue
  import rme_pkg::*;
#(
  parameter int WAITING = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // arrival of a record that needs a slot
  input  logic                        in_valid,
  input  logic [63:0]                 in_record,
  input  logic [PAGE_W-1:0]           in_page,
  input  logic [BANK_W-1:0]           in_bank,
  input  logic                        in_miss,
  input  logic                        in_way,
  input  logic                        in_alloc,
  input  logic                        in_exposed,

  // contexts
  input  logic [NUM_CTX-1:0]          ctx_valid,
  input  logic [NUM_CTX*PAGE_W-1:0]   ctx_page,
  input  logic [NUM_CTX-1:0]          ctx_listed,
  input  logic [NUM_CTX*6-1:0]        ctx_tail,
  output logic [NUM_CTX-1:0]          link,
  output logic [5:0]                  link_slot,

  // a context starts with a waiting page, or the merge context with its page
  output logic [NUM_CTX-1:0]          start,
  output logic [PAGE_W-1:0]           start_page,
  output logic [BANK_W-1:0]           start_bank,
  output logic                        start_listed,
  output logic [5:0]                  start_head,
  output logic [5:0]                  start_tail,
  output logic                        start_fill,
  output logic                        start_fill_way,
  output logic                        start_entry,
  output logic                        start_exposed,
  output logic                        start_merge,

  // merge request, started or refused once its page has been looked up
  input  logic                        merge_valid,
  input  logic [PAGE_W-1:0]           merge_page,
  output logic                        merge_refused,

  // hand-back of the merge context's page
  input  logic                        back_pending,
  input  logic                        back_ask,
  input  logic [5:0]                  back_head,
  input  logic                        back_fill,
  input  logic                        back_fill_way,
  input  logic                        back_entry,
  input  logic                        back_exposed,
  output logic                        back_done,

  // record reads and frees from the action pipeline
  input  logic                        read_en,
  input  logic [5:0]                  read_slot,
  output logic [63:0]                 read_record,
  input  logic                        free_en,
  input  logic [5:0]                  free_slot,
  output logic [5:0]                  free_next,

  output logic [MQ_ROOM_W-1:0]        room,
  output logic [NUM_BANKS-1:0]        exposed_banks
);

  localparam int WAIT_W   = 4;
  localparam int MERGE_CTX = NUM_CTX - 1;

  // waiting pages, a ring in arrival order
  logic [WAITING-1:0]       wait_valid;
  logic [WAITING-1:0][PAGE_W-1:0] wait_page;
  logic [WAITING-1:0][BANK_W-1:0] wait_bank;
  logic [WAITING-1:0][5:0]        wait_head;
  logic [WAITING-1:0][5:0]        wait_tail;
  logic [WAITING-1:0]       wait_fill;
  logic [WAITING-1:0]       wait_fill_way;
  logic [WAITING-1:0]       wait_entry;
  logic [WAITING-1:0]       wait_exposed;
  logic [WAIT_W-1:0]        wait_first;
  logic [WAIT_W-1:0]        wait_next;
  logic [WAIT_W:0]          wait_used;

  // free slots
  logic [63:0]              slot_free;
  logic [5:0]               slot_take;
  logic [6:0]               slot_count;
  logic [5:0]               next_slot [64];

  // page match, against the arrival or else the waiting merge
  logic [PAGE_W-1:0]        compare_page;
  logic [NUM_CTX-1:0]       ctx_hit;
  logic [WAITING-1:0]       wait_hit;
  logic                     any_ctx;
  logic                     any_wait;
  logic [WAITING-1:0]       wait_link;
  logic                     new_page;

  // merge start
  logic                     probe_free;
  logic                     probe_wait;
  logic [WAIT_W-1:0]        probe_index;
  logic                     merge_go;
  logic                     merge_takes;
  logic                     merge_hit;
  logic [WAITING-1:0]       first_moves;

  // place of the waiting page that the merge took
  logic                     held_valid;
  logic [WAIT_W-1:0]        held_index;
  logic                     held_first;
  logic                     back_new;
  logic                     back_held;
  logic                     held_drop;
  logic [WAIT_W-1:0]        back_index;

  assign compare_page = in_valid ? in_page : merge_page;

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_ctx_hit
    assign ctx_hit[c] = ctx_valid[c] & (ctx_page[c*PAGE_W +: PAGE_W] == compare_page);
  end

  for (genvar w = 0; w < WAITING; w++) begin : g_wait_hit
    assign wait_hit[w] = wait_valid[w] & (wait_page[w] == compare_page);
  end

  assign any_ctx   = |ctx_hit;
  assign any_wait  = |wait_hit;
  assign link      = in_valid ? ctx_hit : '0;
  assign wait_link = (in_valid && !any_ctx) ? wait_hit : '0;
  assign new_page  = in_valid & ~any_ctx & ~any_wait & ~(merge_go & merge_hit);
  assign link_slot = slot_take;

  // A merge page is looked up in a cycle without an arrival, and the
  // merge starts in the next cycle, or is refused if a context owns the page.
  // Only an arrival in that cycle can give the page an owner meanwhile, and
  // such a record joins the merge as it starts. A waiting page that moves to
  // a context in the lookup cycle is neither taken nor refused, and the next
  // lookup finds its owner.
  logic probe_owned;

  always_ff @(posedge clk)
    if (!rst_n) begin
      probe_free  <= 1'b0;
      probe_wait  <= 1'b0;
      probe_owned <= 1'b0;
    end
    else begin
      probe_free  <= merge_valid & ~in_valid & ~any_ctx & ~any_wait;
      probe_wait  <= merge_valid & ~in_valid & ~any_ctx & |(wait_hit & ~first_moves);
      probe_owned <= merge_valid & ~in_valid & any_ctx;
    end

  always_ff @(posedge clk)
    for (int w = 0; w < WAITING; w++)
      if (wait_hit[w])
        probe_index <= WAIT_W'(w);

  assign merge_takes   = probe_wait;
  assign merge_go      = merge_valid & ~ctx_valid[MERGE_CTX] & (probe_free | merge_takes);
  assign merge_refused = merge_valid & probe_owned;
  assign merge_hit     = in_valid & (in_page == merge_page);

  // tail of the list that the record joins
  logic [5:0] join_tail;
  logic       join_listed;

  always_comb begin
    join_tail   = '0;
    join_listed = 1'b0;
    for (int c = 0; c < NUM_CTX; c++)
      if (ctx_hit[c]) begin
        join_tail   = join_tail | ctx_tail[c*6 +: 6];
        join_listed = join_listed | ctx_listed[c];
      end
    for (int w = 0; w < WAITING; w++)
      if (wait_link[w]) begin
        join_tail   = join_tail | wait_tail[w];
        join_listed = 1'b1;
      end
  end

  // The next pointer is written one cycle late, off the page match, and a
  // pop in that cycle takes it from the pending write.
  logic       next_write;
  logic [5:0] next_addr;
  logic [5:0] next_value;

  always_ff @(posedge clk)
    if (!rst_n)
      next_write <= 1'b0;
    else
      next_write <= in_valid & join_listed;

  always_ff @(posedge clk) begin
    next_addr  <= join_tail;
    next_value <= slot_take;
    if (next_write)
      next_slot[next_addr] <= next_value;
  end

  assign free_next = (next_write && next_addr == free_slot) ? next_value : next_slot[free_slot];

  // record store
  rme_regfile_64x64 u_records (
    .clk        (clk),
    .read       (read_en),
    .read_addr  (read_slot),
    .read_data  (read_record),
    .write      (in_valid),
    .write_addr (slot_take),
    .write_data (in_record),
    .write_mask ({64{1'b1}})
  );

  // free slot for the next record, lowest first in two steps of eight
  // A slot freed in this cycle is offered from the next cycle on.
  logic [63:0] slot_free_next;
  logic [63:0] slot_open;
  logic [7:0]  group_open;
  logic [2:0]  group;
  logic [7:0]  group_slots;
  logic [2:0]  member;

  always_comb begin
    slot_free_next = slot_free;
    slot_open      = slot_free;
    if (in_valid) begin
      slot_free_next[slot_take] = 1'b0;
      slot_open[slot_take]      = 1'b0;
    end
    if (free_en)
      slot_free_next[free_slot] = 1'b1;
  end

  always_comb begin
    for (int g = 0; g < 8; g++)
      group_open[g] = |slot_open[g*8 +: 8];
    group = '0;
    for (int g = 7; g >= 0; g--)
      if (group_open[g])
        group = 3'(g);
    group_slots = slot_open[group*8 +: 8];
    member = '0;
    for (int m = 7; m >= 0; m--)
      if (group_slots[m])
        member = 3'(m);
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_free  <= '1;
      slot_take  <= '0;
      slot_count <= 7'd64;
    end
    else begin
      slot_free  <= slot_free_next;
      slot_take  <= {group, member};
      slot_count <= slot_count - 7'(in_valid) + 7'(free_en);
    end

  // promotion of the oldest waiting page
  logic [NUM_CTX-1:0] free_ctx;
  logic               promote;
  logic               skip;
  logic [WAIT_W-1:0]  source;

  always_comb begin
    free_ctx = '0;
    for (int c = MERGE_CTX - 1; c >= 0; c--)
      if (!ctx_valid[c])
        free_ctx = NUM_CTX'(1) << c;
  end

  // the front page is not kept for a merge when it moves in the same cycle
  assign first_moves = promote ? (WAITING'(1) << wait_first) : '0;

  // The held place stays valid, so it is neither promoted nor passed over,
  // and records of its page join the merge context, which matches first. A
  // hand-back takes a cycle without an arrival, so no record joins the page
  // as it moves. It goes into the held place, or else to the next place,
  // which room has kept free.
  assign held_first = held_valid & (held_index == wait_first);
  assign back_held  = back_ask & ~in_valid & held_valid;
  assign back_new   = back_ask & ~in_valid & ~held_valid;
  assign back_done  = back_held | back_new;
  assign held_drop  = held_valid & ~back_pending & ~back_held;
  assign back_index = held_valid ? held_index : wait_next;

  always_ff @(posedge clk)
    if (!rst_n)
      held_valid <= 1'b0;
    else if (merge_go && merge_takes)
      held_valid <= 1'b1;
    else if (back_held || held_drop)
      held_valid <= 1'b0;

  always_ff @(posedge clk)
    if (merge_go && merge_takes)
      held_index <= probe_index;

  // A waiting page that a merge took leaves a gap, passed over at the front.
  // A record that joins the page as it starts is handed on with it.
  logic joining;
  logic from_wait;

  assign promote = wait_valid[wait_first] & ~held_first & (|free_ctx) & ~merge_go;
  assign skip    = ~wait_valid[wait_first] & (wait_used != '0);
  assign source  = merge_go ? probe_index : wait_first;

  always_comb begin
    if (merge_go && !merge_takes)
      joining = merge_hit;
    else
      joining = |(wait_link & (WAITING'(1) << source));
  end

  always_comb begin
    start = promote ? free_ctx : '0;
    if (merge_go)
      start[MERGE_CTX] = 1'b1;
  end

  assign start_merge    = merge_go;
  assign start_listed   = promote | (merge_go & (merge_takes | merge_hit));
  assign start_page     = merge_go ? merge_page : wait_page[source];
  assign start_bank     = merge_go ? bank_of(merge_page) : wait_bank[source];
  assign start_head     = (merge_go && !merge_takes) ? slot_take : wait_head[source];
  assign start_tail     = joining ? slot_take : wait_tail[source];
  assign from_wait      = promote | (merge_go & merge_takes);
  assign start_fill     = (wait_fill[source] & from_wait) | (joining & in_miss);
  assign start_fill_way = (wait_fill[source] & from_wait) ? wait_fill_way[source] : in_way;
  assign start_entry    = (wait_entry[source] & from_wait) | (joining & in_alloc);
  assign start_exposed  = (wait_exposed[source] & from_wait) | (joining & in_exposed);

  always_ff @(posedge clk)
    if (!rst_n) begin
      wait_valid <= '0;
      wait_first <= '0;
      wait_next  <= '0;
      wait_used  <= '0;
    end
    else begin
      if (new_page || back_new) begin
        wait_valid[wait_next] <= 1'b1;
        wait_next             <= wait_next + WAIT_W'(1);
      end
      if (promote)
        wait_valid[wait_first] <= 1'b0;
      if (held_drop)
        wait_valid[held_index] <= 1'b0;
      if (promote || skip)
        wait_first <= wait_first + WAIT_W'(1);
      wait_used <= wait_used + (WAIT_W+1)'(new_page | back_new) - (WAIT_W+1)'(promote | skip);
    end

  // The next free waiting page takes every arriving record's page, whether or
  // not it opens, so the page match only decides its valid bit.
  for (genvar w = 0; w < WAITING; w++) begin : g_wait
    logic take;

    assign take = in_valid & ~wait_valid[w] & (wait_next == WAIT_W'(w));

    always_ff @(posedge clk)
      if (back_done && back_index == WAIT_W'(w)) begin
        wait_page[w]     <= ctx_page[MERGE_CTX*PAGE_W +: PAGE_W];
        wait_bank[w]     <= bank_of(ctx_page[MERGE_CTX*PAGE_W +: PAGE_W]);
        wait_head[w]     <= back_head;
        wait_tail[w]     <= ctx_tail[MERGE_CTX*6 +: 6];
        wait_fill[w]     <= back_fill;
        wait_fill_way[w] <= back_fill_way;
        wait_entry[w]    <= back_entry;
        wait_exposed[w]  <= back_exposed;
      end
      else if (take) begin
        wait_page[w]     <= in_page;
        wait_bank[w]     <= in_bank;
        wait_head[w]     <= slot_take;
        wait_tail[w]     <= slot_take;
        wait_fill[w]     <= in_miss;
        wait_fill_way[w] <= in_way;
        wait_entry[w]    <= in_alloc;
        wait_exposed[w]  <= in_exposed;
      end
      else if (wait_link[w]) begin
        wait_tail[w] <= slot_take;
        if (in_miss && !wait_fill[w]) begin
          wait_fill[w]     <= 1'b1;
          wait_fill_way[w] <= in_way;
        end
        if (in_alloc)
          wait_entry[w] <= 1'b1;
        if (in_exposed)
          wait_exposed[w] <= 1'b1;
      end
  end

  // Room counts a record only where both a slot and a waiting page are free,
  // because any record may be the first of a new page. A merge that did not
  // take a waiting page keeps one place free from its first record on, for
  // a hand-back: that record was counted as a new page when it was let in.
  logic [WAIT_W:0] wait_free;
  logic            back_keep;

  assign back_keep = back_pending & ctx_listed[MERGE_CTX] & ~held_valid;
  assign wait_free = (WAIT_W+1)'(WAITING) - wait_used - (WAIT_W+1)'(back_keep);

  always_ff @(posedge clk)
    if (!rst_n)
      room <= '0;
    else if (slot_count < 7'(wait_free))
      room <= MQ_ROOM_W'(slot_count);
    else
      room <= MQ_ROOM_W'(wait_free);

  always_comb begin
    exposed_banks = '0;
    for (int w = 0; w < WAITING; w++)
      if (wait_valid[w] && wait_exposed[w])
        exposed_banks[wait_bank[w]] = 1'b1;
  end

endmodule
